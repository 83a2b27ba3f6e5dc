# Out-of-context runs of the capture channel

Capture with its two record buffers (`capture_buffers.sv`, which only joins the two units) was placed and routed out of context at 166.25 MHz, a third above the 125 MHz capture clock, and the buffer owner at 120 MHz, a third above the engine clock. Both used nextpnr-ecp5 0.11 on the LFE5U-85F, CABGA554, speed 8, with the static placer, and `run.sh` repeats them (`SEED=n runs/ooc_capture/run.sh build/capture/ooc`). `scripts/check_timing.py --ooc` judged every run, hold included.

An out-of-context run has no I/O pads, and nextpnr refuses an IDDRX2F whose input is not a pad. The script therefore turns the sixteen IDDRX2F cells, the ECLKSYNCB and the CLKDIVF into ports with `expose -evert` before synthesis. The capture clock then enters as a port, and the paths from the IDDRX2F outputs into the raw-word registers are left to the full design.

## First run

The capture clock reached 105.69 MHz. The critical path ran through three carry chains in series in the record start logic. The phase of the interval was incremented and reduced modulo the interval every cycle, and after an interval change the serial remainder was added to the words that had passed during the division and reduced again:

```
Info: Max frequency for clock         'clk': 105.69 MHz (FAIL at 166.25 MHz)
```

The phase was replaced by a countdown to the next start point, reloaded from a register that holds the interval less one. The division now finds the remainder of the word index 48 words ahead, and the countdown is loaded when that word arrives, so no catch-up sum is needed.

## Second run

The capture clock reached 136.15 MHz. The path now ran from the pattern match registers through the priority encoder of the hit offset into the 8-to-1 selection of the aligned word. The selection was moved one cycle later: it uses the registered offset on a window delayed by two cycles, and the time base is loaded with 8 one cycle after the hit. The bring-up testbench passed unchanged in both simulators after each fix.

## Results

The final runs are of commit 22420c0, after a slip was made to wait 16 cycles for confirmation and full buffers to wait 32 cycles for a late stop or slip.

| Unit | Clock | Target MHz | First | Second | Final, seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| capture and buffers | capture | 166.25 | 105.69 | 136.15 | 198.49 | 193.61 | 183.89 |
| capture and buffers | control | 166.25 | 534.76 | 546.75 | 518.40 | | |
| buffer owner | engine | 120 | 154.30 | 154.30 | 150.26 | 147.49 | 140.94 |
| buffer owner | capture | 120 | 319.39 | 319.39 | 317.76 | 376.93 | 330.03 |
| buffer owner | control | 120 | 524.66 | 524.66 | 531.07 | | |

Every run met hold. The control clock of both units was held to the same target as the unit, well above its 50 MHz.

```
Info: Max frequency for clock         'clk': 198.49 MHz (PASS at 166.25 MHz)
Info: Max frequency for clock         'clk': 150.26 MHz (PASS at 120.00 MHz)
```

| Unit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| capture and buffers | 1,359 | 191 | 1,028 | 34 | 24 |
| buffer owner | 292 | 30 | 409 | 0 | 0 |

The record buffers take exactly 24 DP16KD per channel. The remaining critical paths are the notice selection into the record start enables in capture and the clock monitor window sum into the gearing sequencer in the buffer owner.

## Not checked here

The IDDRX2F-to-register paths and the gearing controls into the I/O cells are timed only in the full design. The record buffer read port drives no register inside this unit, so its paths into the engine are timed with the engine. Paths between clocks are not constrained by nextpnr and were not checked against the crossing list, which needs the routed full design.

## Triggers, `make ooc UNIT=capture FREQ=166`

The event and software triggers, the holdoff and the follower's judgement of received times were added to capture in commits c5a9cfe to 6c0730d. Capture alone was placed and routed with `make ooc UNIT=capture FREQ=166` (static placer, seed 1, wide LUTs), which now turns the gearing cells into ports as `run.sh` does, so its capture clock is reported under the name of the divider output port. Before the triggers, at commit 5c3f179, it reached 189.50 MHz.

The first version with triggers reached 157.58 MHz. Its worst paths, one after the other as each was fixed, ran from the 24-bit start countdowns through the start selection into the write port of the delay memory, from the holdoff compares through the decision into the enables of about 150 registers, and from the choice between an own and a received candidate into the 27-bit holdoff compares (150.47, 143.16 and 141.54 MHz):

```
Info:      logic  0.18  5.63 Source delay_memory.0.33_DI_LUT4_Z.F
Info:      setup  0.00  6.35 Source delay_memory.0.16$DPRAM_COMB0.WD
Info: 1.50 ns logic, 4.84 ns routing
```

The free-running countdown and the count of a waiting start now flag their end a cycle ahead, and the start mark goes through its own 32-entry memory a cycle after its word. The counts, the trigger time and the send follow the decision by a cycle. Own and received candidates share the difference registers, so the holdoff compares read registers directly. The register read data, a case on all twelve offset bits, had also grown to about 900 LUT4, and a separate multiplexer on bits 6:2 of the offset took the unit from 2,395 to 1,824 LUT4.

| Commit | Fmax, seed 1 | TRELLIS_COMB | TRELLIS_FF | LUT4 | CCU2C |
|---|---|---|---|---|---|
| 5c3f179, before the triggers | 189.50 MHz | 1,775 | 1,025 | 1,119 | 191 |
| first version with triggers (not committed) | 157.58 MHz | 2,975 | 1,711 | 1,777 | 414 |
| 6c0730d | 182.48 MHz | 3,041 | 1,727 | 1,845 | 413 |

The run of the last row was repeated on commit dff4ff6, whose capture differs only in a comment, with the same result. The whole design, synthesized with `flow/synth.sh`, went from 40,185 LUT4, 7,302 CCU2C and 36,921 FF at 5c3f179 to 41,008 LUT4, 7,748 CCU2C and 38,425 FF at 6c0730d, about 1,700 logic cells (2 % of the device) for both channels and the two trigger handshakes.

Paths between clocks, the trigger handshakes among them, are not timed out of context; they are judged by the crossing check of a routed whole design.

## Register read over three cycles, `make ooc UNIT=capture FREQ=166`

In the whole design (runs 16 to 19 of `runs/pnr_full`) both capture clocks missed on the register read, from the address held by the bridge's target side through the 17-way read multiplexer of 32 bits into `reg_rdata`, and on the enable of the 48-bit record start time (7.81 ns of routing into it on one seed of run 19). Capture alone at e2f61f4 also missed 166 MHz on every seed, on the start decision into the 46 enables of `record_start`:

```
6.40 ns rtl/capture/capture.sv:876 -> record_start
    4.94 routing  LUT4                                                                   D
    5.12 logic    LUT4                                                                   F
    6.40 routing  record_start                                                           CE
```

Commit d2f8482 takes a register request into local registers first: one copy of the address for the writes and errors, and one per group of four or five read words, each its own kept process so that synthesis does not merge them. The transfer takes effect in the next cycle, where each group forms an and-or of decoded selects into a register, and `reg_ack` follows a cycle later, three capture cycles after `reg_req`. The start time follows its next value until a start notice is pending and holds from four kept copies of `start_pending`, and the counts of started and skipped records count a registered copy of their event. The record buffers register a write enable for each EBR and a copy of the address and data for each column, and choose the read word by an and-or of registered selects into a register. Capture went from 2,400 to 1,906 LUT4 and from 1,731 to 1,923 flip-flops.

The same commit also held the record length from a register. That tree reached 157.75, 164.69 and 164.26 MHz on seeds 1 to 3, with the holdoff comparison of the triggers into its own enables as the worst path on all three (6.07 to 6.34 ns, 23 to 25 levels of carry), against 180.44, 174.13 and 191.31 MHz for the same tree without the hold. Commit de75541 loads the length on the start mark again.

`make ooc UNIT=capture FREQ=166`, static placer, wide LUTs, worst paths named by `runs/ooc_engine/paths.py`:

| Seed | e2f61f4 | Worst path at e2f61f4 | de75541 | Worst path at de75541 |
|---|---|---|---|---|
| 1 | 156.13 MHz | settings to `record_start` enable, 6.40 ns, 5 levels | 178.32 MHz | settings to `record_length` enable, 5.61 ns, 4 levels |
| 2 | 156.45 MHz | settings to `record_start` enable, 6.39 ns, 5 levels | 176.68 MHz | settings to `record_length` enable, 5.66 ns, 4 levels |
| 3 | 163.69 MHz | `channel_synchronized` to `record_start` enable, 6.11 ns, 5 levels | 173.40 MHz | `hit_1` to the record state, 5.77 ns, 4 levels |

The read stage of de75541 (`read_offset` to `read_term`) takes 4.58 to 5.16 ns at 4 levels. The start decision now ends at the four copies of `start_pending`, 5.44, 5.01 and 5.44 ns.

A run of capture alone leaves the bridge's address as input ports, so the read path from the bridge is not timed in it. `run_bridge.sh` places capture with its `control_bridge` (`capture_bridge.sv`), every clock at 166 MHz, and was run on both trees:

| Seed | e2f61f4 | Bridge address to `reg_rdata` | de75541 | Worst path from the bridge's target side |
|---|---|---|---|---|
| 1 | 163.19 MHz | 6.05 ns, 7 levels | 176.03 MHz | 3.07 ns, 2 levels |
| 2 | 167.87 MHz | 5.81 ns, 6 levels | 170.07 MHz | 2.50 ns, 1 level |
| 3 | 167.03 MHz | 5.99 ns, 7 levels | 177.40 MHz | 2.60 ns, 1 level |

At de75541 the worst paths of these runs are the start decision into the record length and state (5.64 to 5.88 ns), and the read stage takes 4.90 to 5.36 ns. A first version of the wrapper that also held the record buffers did not finish the static placer's analytic placement within 20 minutes (block RAM overlap stayed at 16.7 %), so the buffers were left out. Their new read register (engine clock) and write registers were therefore not placed out of context, and no run of the whole design was made with these changes.

## The record end and word valid flags from registers, commit 83c4f6e

A diagnostic route of the whole design at 80e8939 (seed 3, without the timing rip-up) missed cap_a by 2.19 ns and cap_b by 0.26 ns. The failing capture paths started at `write_address` and ran through the record end compare (`write_address + 1 == record_length`) and about ten levels into the event counts, the owner's notice request and the flag enables, or from `hit_1` through the word valid logic into the holdoff compare and `start_hold`. Commit 83c4f6e loads `write_last` a cycle ahead from `write_address == last_address` and `word_valid` from `channel_synchronized && !armed_event && !hit`, with the same results in the same cycles. `make ooc UNIT=capture FREQ=166`:

| Seed | ac0008e | 83c4f6e | Worst path at 83c4f6e |
|---|---|---|---|
| 1 | 169.69 MHz | 190.99 MHz | `decision_clear` chain into the holdoff registers, 5.24 ns |
| 2 | 151.58 MHz | 175.47 MHz | `level_reached_1` through `own_next` to `candidate_time`, 5.70 ns |
| 3 | 157.53 MHz | 184.26 MHz | `confirmed_1` through `hit` to `word_valid`, 5.43 ns |

Before it, the worst path of every seed ran from the alignment and settings registers through `record_marks` and `start_next` to `start_hold`, 5 levels. `make pack` grew by 115 logic cells for both channels. Two further steps were tried and left out: finding the event crossing a cycle ahead put the level compare's chain in front of it (143 to 153 MHz), and a `point_due` flag for the start mark gave 189.97, 187.02 and 180.15 MHz at 163 logic cells. Paths of 5 levels remain through `accept` and `own_next`.
