# petropolis-sda

Shipping image of a two-channel, 1 GS/s serial-data analyzer on an LFE5U-85F
(speed grade 8, CABGA554). Each channel captures one ADC over 16 LVDS pairs,
stores 24,576-sample records in ping-pong buffers and runs an engine that
recovers a host-specified clock with a second-order loop, resamples at the
recovered instants, equalizes (FFE and look-ahead DFE), slices, and builds raw
and equalized eyes of 64 x 128 bins from 25,000 records per second. The host
reaches every register and result over Gigabit Ethernet (RGMII).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, clocks and resets, arithmetic, rules, transport, budgets, assumptions |
| `doc/interface.rst` | ports and pins, register map, host protocol, data formats |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/verification.rst` | the top-level test plan and its state |
| `doc/flow.rst` | build flow, make targets and checks |
| `doc/model.rst` | the bit-exact model, its driver and file formats |
| `runs/` | records of the runs that decided something |

## Build and test

The test command that CI runs through `.ci/run` is

    make ci

It checks the generated register map and pin plan, lints the RTL (Verilator,
slang, Icarus), runs the model's unit tests, the top-level testbench against the
bit-exact model, synthesizes the whole design, packs it for the device, runs the
report checks on spoiled reports and the planted faults. Full-size runs are
outside CI: `make release` (four place-and-route seeds, every check, the
bitstream) and `make model` (the Murphi models of the register transport).

## Status

Figures below name the commit or tree they come from.

| Item | State |
|---|---|
| Specification, interface, review table | written; every review row names its covering test and state |
| Bit-exact model | full records of both channels, 74 unit tests pass |
| Loop comparison against the floating-point loop | every acceptance limit met on the lagged loop (commit 130d5dc, `runs/model_loop`) |
| Murphi models of the transport | both complete in about 2 minutes, nine planted bugs caught (`make model`) |
| RTL of the main path | every unit built at full width and record length, each matching the model in its own bench |
| Top-level testbench | 31 of the 32 CI tests pass end to end against the model, one known miss (`slip`); `run.py --known` at commit e7ea88d on three cores, 176 s. Each reset test places an access at the end of its reset (`runs/tb`) |
| Release testbench runs (commit c66f722, `runs/tb`) | line coverage 93.0 % (target 90 %); full-length records at 25,000 records/s on both channels with the whole store and a 6,174-crossing timestamp record equal to the model; four-state Icarus run clean after reset. Not repeated on the current RTL, except the four-state run and the netlist smoke test, which pass at commit f81f92f |
| CI (`make ci` on a clean clone, empty HOME) | 501 s, 142 passed, 0 failed (commit 1aa6a16; 459 s at dd4e40e) |
| Out of context, a third above each clock | capture 198 MHz (target 166), buffer owner 150 MHz (120), engine back 122.73, 144.82 and 121.68 MHz on seeds 1 to 3 (120, commit 6b0b85f), engine front 119.10, 116.52 and 116.48 MHz (120, commit cee2d8c), whole engine of one channel 121.11, 117.56 and 118.11 MHz (120, commit cee2d8c, `runs/ooc_engine`), all with wide LUTs, host 170 to 178 MHz (166), control 116 MHz (67) |
| Whole design after synthesis (wide LUTs) | 40,665 LUT4, 5,506 PFUMX, 7,282 CCU2C, 532 DPR16X4, 36,711 FF, 196 DP16KD, 114 MULT18X18D (commit 6ea495d) |
| Full-size place and route | routes with wide LUTs on one or two of four seeds. At commit ee6adf5 (`make release`, run 14) seed 1 routed with 61,478 logic cells (73.5 %): clk_engine 55.17 MHz against 90 MHz, cap_a 91.71 MHz against 125 MHz, every other clock met, no hold violation. Best engine figure 60.74 MHz (run 13, commit a1ed1c0, seed 2). Records in `runs/pnr_full` |

The loop lets the period correction reach the phase two pairs late, which was
needed to close the engine clock (63.7 MHz before, 112 MHz after, out of
context). It moves the loop's transfer at high bandwidth, and the gain formulas
of the Numerics section correct for it.

## Known issues

Every missed target, failing test and unbuilt part is listed here with its reason.

1. The whole design takes 73.5 % of the device's logic cells (run 14) against the
   58 % that the requirements' estimate of 48,500 LUTs implies, 196 EBR against
   140 and 114 multipliers against 88. The hierarchical synthesis of `make area`
   at commit 0454faa gives 66,546 LUTs, of which 29,823 are in channel A, 29,613
   in channel B, 6,894 in host and control and 216 outside every unit, and the
   flat synthesis of the same RTL gives 59,139 LUTs. The mask-test upgrade's ten
   more EBR would bring the device to 206 of 208.
2. Routed timing is not met, and the whole design routes on only one or two of
   four seeds. At commit ee6adf5 (run 14) seed 1 routed with clk_engine at 55.17 MHz
   against 90 MHz and cap_a at 91.71 MHz against 125 MHz; the best engine figure so
   far is 60.74 MHz (run 13). The engine's worst paths run through logic of the
   front and the record control spread across the device, with 15 ns of routing
   against 2 to 4 ns of logic; capture A is placed away from its bank. The release
   (every clock met on the committed seed and one other, the bitstream from
   `make release`) is therefore not met.
3. The floorplan of the specification (each channel in its own half) cannot be
   applied: with the halves at 66 % the heap placer finds no legal place for a
   carry cell, and the static placer does not finish its legalisation in 40 minutes.
4. The whole engine of one channel out of context (`runs/ooc_engine`, wide LUTs)
   meets 120 MHz on seed 1 only at commit cee2d8c (121.11, 117.56 and 118.11 MHz on
   seeds 1 to 3; best of the work 121.11, 120.09 and 120.90 MHz), and the engine
   front alone reaches 119.10, 116.52 and 116.48 MHz, against 120 MHz on every seed.
   The misses are the front's recursions (crossing assignment and phase update),
   with 5.5 to 6 ns of routing against 2.7 to 4.3 ns of logic. Every port between
   the engine's units now starts and ends at a register, which costs 906 logic
   cells and 2,624 flip-flops per engine; the whole design was not placed again.
   The record buffers' output select and the eye banks' read-modify-write adder
   still sit at block RAM ports.
5. Top-level test `slip` fails (known miss): a SYNC latched one sample late by
   one ADC is not visible to the word-level time-base comparison. Detecting it
   needs the phase between the two forwarded clocks.
6. The Ethernet receive clock has little margin: met on runs 11 and 14, missed
   on run 12 (105.94 MHz) and run 13 (119.47 MHz) against 125 MHz.
7. Transport case T4 (epoch wrap) runs only in the transport's own bench. The
   smoke test on the synthesized netlist no longer fails: the netlist simulation
   had no block RAM, because the yosys cell library declares DP16KD as an empty
   black box, so every buffer read 0 and the ARP reply left with a zero address.
   With the DP16KD model of commit 6d03f27 the test passes on the netlist of
   commit f81f92f (`runs/tb`). The PHY model drops frames while `phy_reset_n` is
   low since commit 0942565.
8. Event and software triggers are not built; records are free-running only.
   Design-review rows 5 and 13 are therefore untested.
9. The register transport is not proved equivalent to its pipeline model; the
   correspondence rests on code structure, the unit testbench and planted
   faults.
10. Fixed in commit f81f92f: RESET_CTRL bit 3 held the Ethernet domains in reset
    until a control reset, because only Ethernet could clear it. It now resets
    them for 64 control cycles (1.28 µs), and the reset ends by itself.
11. ECP5 dual-boot details and the flash block protection are assumptions.
12. The line coverage and full-length release runs date from commit c66f722 and
    were not repeated after the area cuts of the engine. The four-state run was
    repeated at commit f81f92f and passes.
