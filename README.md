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
| `doc/specification.rst` | design, clocks and resets, arithmetic, rules, transport, budgets, I/O timing, assumptions |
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
bitstream), `make flash-image` (the update bitstream of the committed seed, the
golden bitstream of release 1.0 rebuilt by `make golden` in its own worktree,
both in one 16 MB flash image with the jump command, and the image read back)
and `make model` (the Murphi models of the register transport).

## Release 1.0

Release 1.0 is commit 24317f5, whose RTL, constraints and flow are those of every
figure below; later commits change documents only. The VERSION register reads
0x00010000. The runs were made from clean clones of that commit.

| Target of the specification | Figure | Run |
|---|---|---|
| cap_a and cap_b 125 MHz, clk_engine 90 MHz, clk_eth_rx and clk_eth_tx 125 MHz, clk_control 50 MHz, hold met, on the committed seed and one of three others, all four reported | met on seeds 1 (committed), 2 and 4; seed 3 misses clk_engine at 89.29 MHz; no hold violation; seed 1: 125.74, 128.12, 90.73, 137.89, 134.39 and 70.26 MHz | `make release`, run 26 (`runs/pnr_full`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | 2,489 crossing paths on each of the four seeds, worst 6.43 ns against 10 ns | run 26 |
| Every port with its pin and I/O standard | 70 ports located, bank VCCIO consistent; I/O cells held to the I/O timing table on all four seeds | run 26 |
| Each external interface with a timing budget, assumed figures marked | written in the specification (I/O timing); two budgets rest on fixed input delays and assumed figures (known issue 11) | |
| Bitstream packs | `ecppack --compress` of seed 1 | run 26 |
| 25,000 records/s per channel in full-length Verilator runs, timestamps and fast trigger equal to the model | records started every 5,000 blocks (25,000 records/s) on both channels and every one processed, none skipped, the whole store of channel A equal to the model (24,608 and 25,020 records/s counted over a 2 ms window); 6,174-crossing timestamp record equal to the model; 14 fast-trigger starts on each channel as predicted | `tests_full.txt` (`runs/tb`) |
| Line coverage of the RTL at least 90 % | 95.6 % (4,700 of 4,915 lines, 54 runs) | coverage variant (`runs/tb`) |
| Smoke test on the synthesized netlist | pass on run 26's netlist: records checked A 97, B 98, none skipped, both stores equal to the model (build 2,150 s, simulation 2,166 s of its 3,600 s limit) | gate variant (`runs/tb`) |
| No unknown control output after reset (four-state Icarus) | pass, `phy_reset_n` released 1,000 ns after the control reset | `make -C tests/tb fourstate` |
| Murphi models of the register transport | both pass, nine planted bugs caught | `make model` |
| Top-level testbench in CI | 52 passed, known misses `slip` and `meet_sync_start`; CI 182 passed, 0 failed in 1,492 s at commit 239f1bf (same RTL) | `make ci` on a clean clone, empty HOME |

## Release 2.0

Release 2.0 is the update image with the mask test (specification, Mask test),
VERSION 0x00020000, ENGINE_STATUS bit 8 set. Its RTL is that of commit 322afae:
the cuts of 80e8939, the closure changes of runs 32 to 36, the five fixes of
99a8480 (the receive parser's checksum width and length compare, SWEEP_WAITS
after a due sweep that ended without starting, a snapshot request going before a
due sweep, and a failing-UI store bank for each count bank), and the engine
back's block store, which moves its window back to instants that the loop steps
back, with the instant limit and the stream that ends at the first UI left out
(Engine, Instants), each with a test that failed before it, and the scheduler
paths cut after runs 41 to 43. The partition of the floorplan joins the packer's
clusters since 6eb2cfb and places the block RAMs outside the channels by name since
985e4d7 (known issue 3). Later commits change the committed seed, documents and run
records only. Run 44 (`make release` at 985e4d7 and `make pnr` of seeds 1 to 9 on
the same netlist) meets every clock and hold on seed 9, which became the committed
seed, but on none of the three others (known issue 2), and packs the update
bitstream and the flash image. The runs below were made from clean clones of the
named commits.

| Target | Figure | Run |
|---|---|---|
| At most 66,900 logic cells (80 %) in `make pack`, EBR at most 204, multipliers unchanged | not met: 68,054 TRELLIS_COMB (81.4 %), 204 DP16KD, 114 MULT18X18D at 985e4d7 (RTL of 322afae, known issue 1); the figure of each earlier commit is in the specification (Budgets, Logic cells) | `make pack` in CI and in run 44 |
| Every clock and hold met on the committed seed and one of three others | not met after four attempts (runs 41 to 44, known issue 2). Run 44 (985e4d7, RTL of 322afae): committed seed 9 cap_a 132.45, cap_b 130.86, clk_engine 90.33, clk_eth_rx 129.38, clk_eth_tx 162.07, clk_control 62.08 MHz, no hold violation; seeds 15, 16 and 17 stopped at the 50-minute limit in routing. Seed 9 was taken from the results of seeds 1 to 10 on that netlist, of which it alone met every clock; seeds 15 to 17 were fixed before any of them ran | `make release` and `make pnr`, runs 41 to 44 (`runs/pnr_full`) |
| Loop and DFE hard places with 0.5 ns of setup slack, hard-place table with the mask check | not met: committed seed 9 of run 44 gives loop A 0.04 ns and loop B 0.08 ns (DFE 2.10 and 1.57 ns, hold 0.36 ns or more); the table passes with every place met | run 44 |
| Every crossing listed, synchronized and bounded in the routed delays | met on every routed seed of runs 32 to 39 and 41 to 44: 2,489 crossing paths | runs 32 to 44 |
| Every port with its pin and standard, I/O cells held to the I/O timing table | met on every routed seed of runs 32 to 39 and 41 to 44 | runs 32 to 44 |
| Pins, clocks and floorplan of release 1.0 | kept: the diff of `constraints/` and `flow/floorplan.py` (the regions) against 24317f5 is empty; `flow/partition.py`, which sorts the cells into the regions, joins the packer's clusters by the inputs of nextpnr 0.11 since 6eb2cfb (known issue 3) | runs 31 to 37 |
| Update bitstream and flash image | met: seed 9 of run 44 packs (1,889,491 bytes), and `make flash-image SEED=9` at 985e4d7 assembles the update (fast reads at 38.8 MHz), the golden image of 24317f5 (rebuilt by `make golden` for run 41, equal to run 39's, md5 1a7968aa, and taken up to date since `flow/golden.sh` is unchanged) and the jump command; `check_flash_image.py` passes with every CRC good | run 44 |
| Per-unit logic (`make area`) | 67,378 LUTs, 8,700 wide muxes, 54,198 FF, 204 EBR at b5860da (not run again at bc0fd20 or 322afae); 65,973 LUTs, 9,067 wide muxes, 53,540 FF, 204 EBR in the hierarchical synthesis at adbb282 (RTL of 99a8480 but for the receive parser and record control fixes); 65,766 LUTs at f1148ba | `make area` |
| Engine front out of context, 120 MHz | 125.94, 127.34 and 125.94 MHz on seeds 1 to 3 with the end of the stream (seed 1 at 668fae2, seeds 2 and 3 at a646ac1, same front RTL); 127.47, 125.74 and 129.10 MHz on seeds 1 to 3 at 51485fc | `make ooc` (`runs/ooc_front`) |
| Engine back out of context, 120 MHz | 129.12 and 129.20 MHz on seeds 1 and 2 at 322afae (run B18; seeds 3 and 4 not run); 122.40, 132.05, 131.56 and 129.27 MHz on seeds 1 to 4 at bc0fd20 (B17); 132.05, 125.44, 132.73 and 127.98 MHz on seeds 1 to 4 with the block store (eabf917, runs B1 to B15); 144.86 MHz on seed 1 with the store banks (adbb282); 135.10, 138.24 and 135.80 MHz on seeds 1 to 3 at 51485fc | `make ooc` (`runs/ooc_back`) |
| Capture out of context, 166 MHz | 190.99, 175.47 and 184.26 MHz on seeds 1 to 3 | `runs/ooc_capture`, 83c4f6e |
| Top-level testbench | 76 of the 77 CI tests pass end to end against the model, known miss `slip` (known issue 5); CI on a clean clone with empty HOME: 297 passed, 0 failed at b301f07 (1,021 s beside the netlist smoke test) | `make ci` |
| Full-length runs at 25,000 records/s with the mask on | pass, 3 of 3: 24,608 and 25,020 records/s over 2 ms, none skipped; `timestamps` holds exposure 0 frozen while exposure 1 stores 52 failing UIs in 55 entries on each channel, each equal to the model; 14 fast-trigger starts per channel as predicted | `tests_full.txt` at b301f07 (RTL of 322afae) |
| Line coverage at least 90 % | met: 94.4 % (5,799 of 6,140 lines, 77 runs) | coverage variant at b301f07 |
| Smoke test on the synthesized netlist | pass on run 44's netlist (md5 ee1e5b3e): records checked A 97, B 98, none skipped, both stores equal to the model (build 1,939 s, simulation 2,019 s of its 3,600 s limit); also on run 42's netlist at b5860da | gate variant at b301f07 |
| No unknown control output after reset (four-state Icarus) | pass | `make -C tests/tb fourstate` at b301f07 |
| Murphi models | both pass, nine planted bugs caught (the transport is unchanged since) | `make model` at a646ac1 |
| Field update against the assumed boot decision | good update boots, interrupted and corrupted updates boot the golden image, golden region refused and unchanged | `flash_*` tests in CI |

## Status

Figures below name the commit or tree they come from.

| Item | State |
|---|---|
| Specification, interface, review table | written; every review row names its covering test and state, rows M1 to M6 of the mask-test review, M7 to M10 of the review of the mask sets in block RAM and M11 to M14 of the mask defects fixed at 80e8939 and rows 36 and 37 of the engine back's block store and the stream's end included; the interface lists 63 places where requests meet (section Where requests meet), 10 of them not tested with a reason each |
| Bit-exact model | full records of both channels and the mask check, counts and store entries, the take rule of a COMMIT in the take cycle, the record-number restart of the mask exposures and the replacement of a pending generation through the DPI-C interface; `make model-test` 108 passed (b301f07 in CI, as at eabf917; the instant limit and the end of the stream at the first UI left out included) and `make -C model planted` 25 of 25 planted errors caught (commit 99a8480), the count of waiting sweeps and the store bank of each exposure included; the model has no snapshots |
| Loop comparison against the floating-point loop | every acceptance limit met on the lagged loop (commit 130d5dc, `runs/model_loop`) |
| Murphi models of the transport | both complete in about 2 minutes, nine planted bugs caught (`make model` at a646ac1, again at 043eb76) |
| RTL | every unit of the requirements built, event and software triggers included |
| Top-level testbench | 76 of the 77 CI tests pass end to end against the model in CI on a clean clone at b301f07 (RTL of 322afae), known miss `slip` (known issue 5); a simulation warning or error fails a test; `resampler_step_back` (loops that step τ back by up to 2.3 UI) failed at 60373b0 on log word 8, the decisions and eye bins; the five tests of the fixes of 99a8480 (`eth_checksum_carry`, `eth_length_after_nibble`, `sweep_waits_after_switch`, `snapshot_with_sweeps`, `mask_store_each_exposure`) each failed at 7f019c1; the mask tests check every count, header word and stored entry of each frozen exposure against the model. The engine's own benches run with `make unit-engine` |
| Release testbench runs (`runs/tb`) | release 1.0 at 24317f5 and release 2.0 at b301f07 (full-length, coverage, four-state, and the netlist smoke test on run 44's netlist): see the release tables |
| CI (`make ci` on a clean clone, empty HOME) | 770 s, 297 passed, 0 failed at a781f00 (RTL of 322afae, documents changed since 5e03c67) on an otherwise idle machine; 877 s, 297 passed, 0 failed at 5e03c67 (RTL of 322afae) on an otherwise idle machine; 1,021 s, 297 passed, 0 failed at b301f07 beside the netlist smoke test; at 5c43a89 (RTL of 322afae before the partition fix) the planted-fault stage stopped on its baseline `make pack`, whose region check failed as in run 44, and the run was ended; 792 s, 297 passed, 0 failed at 4cb7443 (RTL of eabf917); 936 s, 297 passed, 0 failed at eabf917 beside place-and-route run 41; 931 s, 297 passed, 0 failed at c3ec484 beside run 40; 864 s, 294 passed, 0 failed at af1f7f9 (RTL of 99a8480) beside the netlist smoke test; 1,146 s, 294 passed, 0 failed at 41f168c (RTL of 99a8480) beside place-and-route run 38; 583 s, 249 passed, 0 failed at dd653dd (RTL of f1148ba) on an otherwise idle machine; 725 s, 249 passed, 0 failed at 51485fc beside runs 34 and 35 (also 759 s at 14982a2 and 774 s at ff81afe); 1,648 s, 249 passed, 0 failed at 95c30c1 beside the release testbench runs and run 31's routing (load 10 to 16); 1,256 s, 232 passed, 0 failed at aad56ef on an otherwise idle machine; 1,634 s, 231 passed, 0 failed at 694a50a beside a four-seed `make release`, the netlist build and the out-of-context runs (load 15 to 46); 1,206 s at 84e9285 on 8 of the 15 cores (`runs/flow/ci.rst`); 5,859 s at c0c1a39 before the testbench build was split; release 1.0: 1,492 s at 239f1bf |
| Out of context, a third above each clock | engine back at 322afae 129.12 and 129.20 MHz on seeds 1 and 2 (B18), at bc0fd20 122.40, 132.05, 131.56 and 129.27 MHz (B17), at b5860da 124.70, 124.55, 129.22 and 127.40 MHz (B16); engine front 127.34 and 125.94 MHz on seeds 2 and 3 at a646ac1; engine back with the block store: 132.05, 125.44, 132.73 and 127.98 MHz on seeds 1 to 4 (120, eabf917, `runs/ooc_back`, runs B1 to B15); engine front with the end of the stream 125.94 MHz on seed 1 (120, 668fae2); after the closure changes: engine front 127.47, 125.74 and 129.10 MHz and engine back 135.10, 138.24 and 135.80 MHz on seeds 1 to 3 (120, 51485fc), capture 190.99, 175.47 and 184.26 MHz (166, 83c4f6e), mask store alone 164.47 MHz (120, 14982a2); after the cuts of release 2.0: engine front 127.40, 129.80 and 127.06 MHz on seeds 1 to 3 (120, 593b38e), engine back 126.41 and 123.64 MHz on seeds 1 and 2 (120, 7d02a47, before the mask and eye cuts), capture 169.69 MHz on seed 1 (166, efd1d78); the record control, eyes and mask unit not run after their cuts (known issue 29). Earlier: capture 178.32, 176.68 and 173.40 MHz on seeds 1 to 3 (target 166, commit de75541, `runs/ooc_capture`; 156.13, 156.45 and 163.69 MHz at e2f61f4); buffer owner 150 MHz (120); whole engine of one channel 121.11, 117.56 and 118.11 MHz on seeds 1 to 3 (120, commit cee2d8c, `runs/ooc_engine`); engine front 131.77, 130.21 and 131.63 MHz (target 120, commits 72936a7 and c15a462, `runs/ooc_front`; 127.00, 127.26 and 129.52 MHz at 52c22da); engine back 124.8 and 129.1 MHz on seeds 1 and 2 with the mask unit (c15a462, `runs/ooc_back`); host 170 to 178 MHz (166); control 116 MHz (67) |
| Whole design after synthesis (wide LUTs) | 68,054 logic cells (81.4 %) in `make pack` at b301f07 (RTL of 322afae, netlist md5 ee1e5b3e as in run 44), 204 DP16KD, 114 MULT18X18D (known issue 1); the figure of each earlier commit and the cells of each unit are in the specification (Budgets, Logic cells); release 1.0 took 68,314 logic cells (run 26) |
| I/O timing | a budget for every external interface in the specification, two of them short (known issue 11); `check_io_cells.py` holds the I/O cells in `make pack` and in every place-and-route check, PASS on the pack of commit cb3f7b3 and on seed 1 of run 19 (commit d8ffd22); `make flow-selftest` 6, 30 and 60 passed, 0 failed (b301f07 in CI, the region check and the fault pool included); `make faults` 8 passed, 0 failed (b301f07 in CI; 9608aed, 556 s on 4 cores, `runs/flow/faults.rst`), the mask unit rows F09, F10 and F11 included, F11 caught only by the write-back assertion of `mask_counts` (with that assertion not stopping the run, the three mask tests pass against the model); F08 changes no design logic and is listed as equivalent; the draw pool's own check in `make flow-selftest` 30 passed, 0 failed (9608aed) |
| Flash image | `make flash-image` assembles update (0x000000, fast reads at 38.8 MHz), golden image of 24317f5 (0x800000) and jump command (0xFFFF00) with `ecppack` and `scripts/flash_image.py`; the golden rebuild equals run 26's bitstream byte for byte, and `check_flash_image.py` passes with every CRC good (first run 43 min on the tree of bd6c4f8, again at 201766d with every stage up to date); `make flow-selftest` 54 passed, 0 failed with eleven spoiled images (34b8534) |
| Field update and dual boot | boot decision modelled in the testbench as an assumption; good, interrupted and corrupt updates and refused golden-region starts pass (`flash_update_*`, `flash_golden_refused`, commit 49aac74), each seen failing on a planted fault; the whole CI list with them gave 56 passed, 0 failed, known misses `slip` and `meet_sync_start` (`run.py --known`, 8 jobs, 1,354 s, commit e128396, beside other jobs) |
| Full-size place and route | release 1.0: `make release` at 24317f5 (run 26) met every clock, hold included, on seeds 1, 2 and 4. Release 2.0: run 44 (`make release` at 985e4d7, RTL of 322afae, 81.4 %) meets every clock and hold on the committed seed 9 and on none of seeds 15, 16 and 17 (known issue 2). Runs 22 to 44 and the fix that followed each are in `runs/pnr_full` |

The loop lets the period correction reach the phase two pairs late, which was
needed to close the engine clock (63.7 MHz before, 112 MHz after, out of
context). It moves the loop's transfer at high bandwidth, and the gain formulas
of the Numerics section correct for it.

## Known issues

Every missed target, failing test and unbuilt part is listed here with its reason.

1. The whole design takes 81.4 % of the device's logic cells (68,054 in `make
   pack` at 985e4d7), above release 2.0's limit of 80 % (66,900) and against the
   58 % that the requirements' estimate of 48,500 LUTs implies, 204 EBR (the
   device's limit of 204, 208 sites) against 140 and 114 multipliers against 88. Release 1.0
   took 68,314 (81.7 %, run 26) and release 2.0 before its cuts 74,806 (89 %,
   commit 0fcc839). The Budgets section (specification) gives the cell count
   per unit against the estimate and the cuts of each unit. Registering every
   port between the engine's units added about 900 logic cells and 2,600
   flip-flops per engine, and the triggers about 1,300 logic cells per capture.
   The engine back's block store with moves back and the instant limit add
   about 1,000 logic cells per channel (66,450 at 99a8480, run 38); at 71,734
   (85.8 %, c3ec484, run 40) no seed routed. The scheduler cuts of runs 42 to 44
   took off about 430 of them. No cut that keeps every result and brings the
   design under the limit was found within the scheduler, the largest single
   growth, and cuts elsewhere were not made.
2. Release 2.0 misses its routed-timing target, every clock and hold on the
   committed seed and one of three others, after four attempts (runs 41 to 44
   in `runs/pnr_full`, each with a fix of the paths that the run before named).
   The best figure is run 44 on the netlist of 322afae: the committed seed 9
   meets every clock and hold (clk_engine 90.33 MHz, loop hard places 0.04 ns on
   channel A and 0.08 ns on channel B, DFE 2.10 and 1.57 ns), and seeds 15, 16
   and 17 stopped at the 50-minute limit in routing. Routed seeds that miss
   clk_engine do so by 0.01 to 0.27 ns, in the loop recursion and the DFE as
   often as in the engine back's scheduler, and most other seeds stop at the
   time limit when their overuse climbs again under the timing rip-up, which
   the flow needs to close the long detours. The cause is the density above
   80 % (known issue 1). Under the requirements' rule for a target that three
   well-founded attempts have missed, it stays listed and the release goes on.
3. The floorplan holds each channel in its own half and capture against its pins,
   and it depends on `flow/partition.py` giving every cluster of the packer whole
   to one group: a cluster split between two boxes with no common tile keeps the
   static placer's final legalisation searching until the time limit, without a
   message. Until commit 6eb2cfb the partition found clusters by the ports of
   nextpnr's former slice cell, so no LUT5 pair and no wider mux was joined. Cells
   whose only source line is in the yosys cell library are placed by the vote of
   their neighbours, and at f1148ba one LUT5 pair of the control unit's arm logic
   went half to capture A and half to capture B, which stopped every seed of
   run 36. The netlist of bce5be8 has two such pairs, so run 22 stopped on the same
   fault and not on the 80 % density of its boxes (with the partition mended, that
   netlist passes the legalisation at 80 %). The partition now joins clusters by
   the inputs that only a cluster uses, and `scripts/check_regions.py` fails before
   placement (`make pack`, `make pnr`, `make release`) on a split cluster, a region
   with more cells than sites, too few tiles for the flip-flops' clocks and resets,
   or a carry chain longer than its region is wide (run 37). It does not model the
   DSP blocks' shared control inputs or the slice positions of wide muxes. Cells
   placed by their neighbours can still move between groups with a change elsewhere
   (a block RAM outside the channels in a capture group at 83c4f6e and again at
   322afae, 25 EBR in 24 sites), and the check reports such a move on the packed
   netlist. Block RAMs are placed by their names since 985e4d7, so only logic
   cells are still voted.
4. The whole engine of one channel out of context (`runs/ooc_engine`, wide LUTs)
   meets 120 MHz on seed 1 only at commit cee2d8c (121.11, 117.56 and 118.11 MHz on
   seeds 1 to 3) and was not run again since. The engine front alone meets 120 MHz
   on seeds 1 to 3 since commit b0f5fe0 (127.00, 127.26 and 129.52 MHz at 52c22da,
   131.77, 130.21 and 131.63 MHz at 72936a7), with about 10 MHz to spare, less
   than the spread of up to 13 MHz seen between seeds. Its worst path is now the
   phase recursion through the multipliers on every seed.
5. Top-level test `slip` fails (known miss): a SYNC latched one sample late by
   one ADC is not visible to the word-level time-base comparison. Detecting it
   needs the phase between the two forwarded clocks. What keeps it from
   happening is the ADC SYNC budget of the specification (I/O timing, section
   ADC SYNC): 0.18 ns of setup and of hold margin at each ADC, on assumed
   synthesizer, ADC and board figures, with SYNC and the sample clock matched
   within 0.05 ns at each ADC.
6. Design-review rows 24 to 27 are fixed in the design and pass their unit
   benches and their top-level tests (`review_*`) since commit 0256a86. The
   capture trigger bench's software-switch case writes FIRE and the mode two
   capture cycles apart, closer than the bridge issues them, and the top-level
   `review_fire_switch` clears the mode through the hierarchy for the same
   reason. Row 28 is closed on the figures of full-size run 24.
7. The gaps of the earlier test plan have top-level tests that pass at commit
   ca9900e (`make tb`: 50 passed, known miss `slip`): the epoch wrap
   (T4), SKIP_NO_BUFFER predicted non-zero, the one-cycle stop placed against
   the engine clock, the bridges' guard with the shortest reset of any source,
   the `meet_*` tests of requests that meet, and the holdoff carried through a
   resync (`trigger_holdoff_resync`). The interface's section Where requests
   meet lists 60 meetings, of which 11 are not tested, each with its reason.
   The DP16KD simulation model's 9-bit and 4-bit bit
   placement and its read-during-write behaviour are assumptions checked only
   by its own bench and the netlist smoke test.
8. The register transport is not proved equivalent to its pipeline model; the
   correspondence rests on code structure, the unit testbench and planted
   faults.
9. ECP5 dual-boot details and the flash block protection are assumptions.
   The testbench checks the field update against a model of the boot
   decision (control specification, Configuration flash), not against the
   device, and the model reads uncompressed frames only, while the images
   of the flash are compressed; those are read by `check_flash_image.py`
   and `ecpunpack` instead. The update's fast reads at 38.8 MHz rest on an
   assumed flash, and no image has been loaded into a device.
10. The receive copies of ETH_MAC and ETH_IP return to their defaults at an
    Ethernet reset and are sent again within about 80 ns of its end, before a
    frame's destination address is compared (112 ns); this was reasoned, not tested
    with a changed address.
11. The ADC data and RGMII receive budgets (specification, I/O timing) are met
    only through their fixed input delays (DELAYG, 11 and 39 taps, hold margin
    0.180 and 0.504 ns, -0.095 and -0.471 ns without them), and both rest on
    assumed figures, because the data sheet's switching tables were not
    available: a delay tap of 25 ps, and for RGMII a receive clock insertion
    delay of 1.6 to 2.2 ns. nextpnr cannot time these pins, so the I/O cell
    check holds only the cells, clocks and delay taps to the specification's
    table, and the taps only on the packed design. The simulation model of
    DELAYG has no delay, so no testbench exercises the taps.
12. The reset tree of registered copies (commit c01d05f) replaces the single
    reset nets of runs 18 and 19 (5,310 loads on `rst_engine` before, at most
    1,158 on one copy after), and run 21 (commit 3267496) routed it on four seeds with
    no reset among the worst paths of any clock; clk_eth_tx is met on all four
    seeds (145.33 to 162.97 MHz). It adds 121 control sets (1,231 in all). The capture datapath still
    resets its record fields and its interval divider (about 150 flip-flops per
    channel), which are only read under their valid bits.
13. Design-review row 32: a capture register write that takes effect in the
    cycle before the capture clock stops is answered with a bus error, and the
    written setting stays, because a datapath reset leaves the capture settings
    alone. The interface states it and `meet_stop_write` checks it; the host
    reads back or writes again after such an error.
14. Design-review row 35: the RGMII receive budget gives its 39-tap input delay
    no spread, so its margins hold only while that delay stays within 0.50 ns
    of 0.975 ns.
15. Fixed at commit 6644ad2. A resync request that meets a SYNC command in
    flight is now held until 10 µs after that command's chip select rises
    and then gets a SYNC command of its own, which finds both captures armed
    (specification, section Resync). `meet_sync_start` passes and is no
    longer a known miss. The 10 µs guard rests on assumed bounds, the SYNC
    edge within 5 µs of the chip select and the ramp within 1 µs of SYNC.
16. Fixed at commit d801f3c (record control) with the specification, model
    and tests of 601de34 and 8ad7257. A record taken in the cycle of a COMMIT
    that defers the new generation runs on the old settings and is not binned
    (RECORDS_UNBINNED), so no eye exposure holds records of two generations,
    and it counts as unchecked in the old generation's mask exposure.
    `mask_commit_take` failed on c15a462 (the record binned into all 32 chunks
    of the new generation) and passes since. Commit b7186b1 fixes a second way
    to the same fault, found by reasoning: a closing sweep started again while
    its generation was pending left `closing_seen` set with nothing pending,
    so a later COMMIT switched without a closing sweep. `eye_closing_again`
    failed on the tree without b7186b1 and passes since.
17. The wall-time limits of the top-level tests were tight on a shared machine:
    with the testbench of ca9900e, two of four `make tb` runs under a load of
    8 to 18 from other jobs each stopped one test at its wall limit
    (saturation, then smoke), and the other two passed every test but `slip`
    (`runs/tb`). The limits were doubled at commit 02e2523; a
    machine loaded still more can stop a test. The netlist smoke test of release 2.0 took 3,197 s of
    its 3,600 s wall limit beside a four-seed place and route. The netlist build cannot probe
    the start notices, so there a record's ADC epoch is still the latest one
    that covers it, unchecked.
18. Fixed at commit c0c1a39. The first mask RTL did a MASK_CLOSE written in
    the take cycle of a generation switch at that take (header bits 19:18
    read 11), where the specification (Mask test, Exposures) has it taken by
    the next take, which then waits for the frozen bank. `mask_meet` found it
    and passes since.
19. Fixed at commit c0c1a39, and the rule behind it changed at adbb282. The
    mask store's simulation assertion had stopped the run when a MASK_RELEASE
    emptied the store while failing UIs of the open exposure arrived
    (`mask_rate`, `mask_decision_bin`). Since adbb282 each count bank has a
    failing-UI store bank of its own, the open exposure's bank is never frozen,
    and the assertions check that no write reaches the bank the host holds and
    that no exposure opens on a held bank (both seen failing in the engine back
    bench).
20. Fixed at commit 601de34. The model's DPI-C interface replaces a pending
    generation and keeps its number, as the design does, and no test renumbers
    generations by hand. `mask_commit_take` commits twice with the takes held
    and fails when the second COMMIT is numbered as a new generation
    (`+plant_renumber`).
21. Fixed for the mask at commit d801f3c with model 601de34 and tests
    8ad7257. A take whose record number is not above the open exposure's last
    checked one (after a capture clock stop the record numbers start again at
    0) makes a close due, the records stay unchecked until it is done, and
    header word 4 bit 20 marks it, so the header names the exposure's records
    without ambiguity. `mask_clock_stop` checks an exposure closed at the
    restart and one that spans it with the bank held, and failed on the tree
    before the fix. The eye chunk headers keep the ambiguity (known issue 25).
22. The loop hard places of release 2.0 keep less than the 0.5 ns of setup
    slack that the hard-place table asks for on the committed seed, so a small
    change elsewhere can move that seed across the line. Its figures are in
    known issue 2.
23. Fixed at commit 84e9285. CI took 5,859 s at c0c1a39, mostly the Verilator
    build of the testbench, whose dispatch of every test from one initial
    block became one coroutine of 15 MB that a single compiler process built
    in about 25 minutes, once more for each fault row of the mask unit. Each
    test now starts from an initial block of its own, the build fails on a
    C++ file over 5 MB, the fault rows share a compiler cache and run beside
    the checks of the unchanged copy. The testbench builds in about 130 s and
    CI took 1,206 s on 8 of the 15 cores of a loaded machine (`runs/flow/ci.rst`),
    now led by synthesis. At commit aad56ef CI took 1,256 s on an otherwise idle
    machine, 232 passed, 0 failed.
24. Fixed at commit 8ad7257, changed with the store banks at adbb282. The
    full-length `timestamps` test with the mask on holds exposure 0 frozen
    until its end, while the next exposure stores into its own bank, and
    checks every stored entry against the model. Its figures at the current
    RTL are in the release 2.0 table.
25. The eye chunk headers keep the ambiguity of known issue 21: the eyes do not
    close at a record-number restart, so a chunk exposure that spans a capture
    clock stop and resync can have its first record number above its last
    (reasoned, not run). The testbench's store check walks records by number
    and would misjudge such a chunk.
26. The saturation of the mask header's counts (words 2, 3 and 5 to 12) is not
    reached by any test. Commit 1239c3f lets those totals wrap behind sticky
    flags, and the header read returns the largest value of a flagged word;
    that path was checked by reading only.
27. The capture event counts (commit 9d4e1c4) gather events in short local
    counts added into distributed memory every 16 cycles. The case of a host
    read in the cycle after a counter's own update is reached by no testbench,
    and a mutant planted there is not caught, so `make -C tests/unit/capture
    mutants` fails on it (listed in the capture test README); the path rests on
    reasoning.
28. Some cuts rest on bounds that only simulation checks: the equalizer's
    narrower sums need 14-bit samples from the lanes (a simulation check
    stops otherwise), the mask check's tau tables need at most 52 UIs in
    flight (measured by a monitor, guarded by the owners assertion), and its
    shared counter chains need at most 65,535 UIs per record, which holds for
    at most one UI per sample but is not enforced by a floor on UI_PERIOD.
29. Timing of the units out of context was checked only in part after the
    closure changes: the engine front at 51485fc (127.47, 125.74 and 129.10 MHz on seeds 1 to 3), the capture at
    83c4f6e (190.99, 175.47 and 184.26 MHz against 166) and the mask store
    alone at 14982a2 (164.47 MHz against 120, seed 1). The engine back ran at
    51485fc (135.10, 138.24 and 135.80 MHz) and with the store banks at adbb282
    (144.86 MHz, seed 1 only); the record control, the eyes and the whole engine
    not since their cuts, and the host not with the make target (known issue 39).
    The netlist smoke test passes on the netlist of 99a8480.
30. The eye bank of commit 3e8020d adds the count of the updates that a read
    misses instead of forwarding their values. It passes the eye bank bench and
    its planted faults, but it was not reviewed again by reasoning (design
    review row 34).
31. Rows of the planted-fault table give the line number of their draw, and
    those of F01, F02, F07, F09 and F10 no longer match (`scripts/faults.py`
    finds their lines by text). Rows F03 and F06 have never built (status
    left) and F08 changes no design logic (status equivalent), so eight rows
    are active. The model half of
    commit b7186b1 is reached by no test, because the testbench does not use
    the model's sweep scheduling, and the model unit tests have no case of a
    closing sweep that starts again.
32. The record control's take decisions made a cycle ahead (commit c2b0015)
    are compared with the take cycle's own expressions in simulation, but no
    test reaches some of their terms: with the `clear_pending` term of the free
    prediction, or either full flag of the take prediction, left out, the check
    stayed silent in `mask_slow_reader`, `mask_compliance` and
    `mask_clock_stop`, and a close request or COMMIT in the cycle just before a
    take is not exercised. One lookup table still drives about 340 and 240
    enables of the swap and the set switch.
33. The closure changes of release 2.0 rest on simulation checks and unit
    benches, not on proofs: the mask store's thermometer of room flags and its
    ahead-of-time group compare, the capture's registered record end and word
    valid, the generation compare of the take cycle and the one-hot read
    answers each have a simulation check seen failing once (Verification,
    Checks seen to fail). The loop's clamp copies and limit copies and the
    crossings' limit copies rely on `(* keep *)` on their processes, checked
    only by flip-flop counts. The flash buffer's missing bypass rests on the
    argument that a read follows only a read cycle (commit 0dc62f8); simulation
    cannot show it, because the attribute changes synthesis only, and the
    netlist smoke test, which passes on the netlist of 99a8480, does not write
    the flash buffer.
34. The control bench's second RESYNC check waits two clock cycles after the
    write since commit 51485fc, because the arm now leaves from a register (the
    specification, Control, Resync, states the cycle). It failed on the
    registered arm before the wait was added (122 passed, 1 failed).
35. The golden image (release 1.0, commit 24317f5) keeps six defects that the
    update image fixes, because the golden region is never rewritten: the
    receive parser's 25-bit one's-complement sums drop a UDP datagram or echo
    request of about 1,000 bytes or more of all-ones data, the receive parser
    compares a packet end formed from the previous frame's length byte, so a
    datagram of IPv4 total length 0x0500 to 0x05FF after a frame whose length
    field ends in a zero nibble is dropped once (a retry passes), SWEEP_WAITS
    misses a wait after a due sweep that ended without starting, and a snapshot
    request is never taken while a due sweep starts at every release of the
    store, and the engine back lets a block leave its window while a later UI
    that the loop has stepped back still needs it, so with a ν limit that is
    wide against T (for example NU_LIMIT 0xFFFF at 8 samples a UI and the 1/20
    gains, on noise) decisions and eye hits differ from the arithmetic, and a
    loop that steps τ back into the emitted range after the record end leaves a
    gap in the stream, so two UIs of one parity meet in the eye memory and a
    hit is lost. The golden image runs only when an update is bad.
36. Out of the five defects fixed in the RTL of 99a8480, the failing-UI store
    banks change the architecture and were not given a separate design review;
    design review row M14 is updated with them. The store alone (2 x 512 x 36 =
    36,864 bits a channel) is above a tenth of the timestamp store (25,804
    bits); the counts and the store together (49,152 bits, 3 EBR) are within a
    tenth of the eye banks and the timestamp store together (84,787 bits, 4.6
    EBR), which is how the Budgets section reads the requirement.
37. Under the rule that a waiting snapshot request goes before a due sweep, a
    request left set while no record arrives holds back every sweep, the
    closing sweep of a COMMIT included, until the host withdraws it (ENGINE_CTRL
    bit 1 written 0) or a record takes it. `snapshot_with_sweeps` does not
    write the withdrawal, and a request that arrives in the cycle in which a
    sweep starts (Where requests meet, row 63) is not tested at the top level.
    The model has no snapshots, and its SWEEP_WAITS is compared with the RTL
    by no test; it also misses the count after a closing sweep whose store the
    host still holds when a record comes next.
38. Register fields that the register map does not state exactly: EYE_RECORDS
    is limited from the whole written word in the RTL (a write of 0x1000 reads
    896) and from bits 10:0 in the model (1), a difference no test reaches;
    FLASH_CTRL keeps bits 30:29 as written; MDIO_CTRL bit 31 reads the busy
    flag; SPI_CTRL takes lengths 0 and 33 to 63 without limiting them.
39. `make ooc UNIT=host` stops in packing (the DDR output cells are not made
    ports) and `runs/ooc_host/run.sh` lacks a file, so the host was not timed out
    of context with the make target. A private copy of the script with both
    fixed gave clk_eth_rx 159.77 to 165.21 MHz at 7f019c1 against the 166 MHz
    target (seeds 1 to 3), on the packet buffer's Gray decode into its free
    space, and 161.26 to 162.31 MHz with the receive parser fixes. The four-state
    Icarus run sends no Ethernet frame, so it cannot see the parser's compares
    go unknown.
40. The engine back's mutant script (`tests/unit/engine_back/mutants.py`) has a
    mask store mutant whose text is not found since commit 14982a2, so that
    script counts it as missed.
41. A move of the engine back's window by d blocks costs about 8 + d cycles,
    so a record whose loop steps τ back often takes longer: in the engine back
    bench at eabf917 a record whose UIs swing 48 samples either way took about
    2,300 cycles against about 560, and ten moves of 1,024 samples in a full record
    would pass the 3,600 cycles of a record period. The records-per-second
    targets are met for loops that converge (full-length runs);
    `resampler_step_back` processes every record of its cases, at one record
    per 5,000 blocks. The record time with moves back and with dense crossings
    is given in the specification (Record processing, Throughput) and known
    issue 44.
42. The block store is overwritten only past a bound formed from the latest
    retired UI (Units, Engine back). Before the first UI of a record retires,
    and when the window moves on with the block queue nearly full and no UI
    waiting, the bound rests on the front's lead over the back (at most 60
    blocks past a UI's first tap), as the window did before; an RTL assertion
    stops a simulation that moves the window back before the kept blocks. A
    UI stream that jumps forward by about 2,800 samples at once, which the
    loop cannot give, holds the front back for good (engine back bench,
    synthetic stream).
43. Not run on the RTL of 322afae: `make area` (last at b5860da, 67,378 LUTs)
    and the engine back out of context on seeds 3 and 4. The engine back's
    mutant script, run by hand at 322afae, catches 28 of 30: it misses the
    stale mask store mutant of known issue 40, and the mutant that keeps the
    flags for the cycle after a move back is equivalent since the flags are
    formed from the base every cycle (it was caught at eabf917).
44. Input with many crossings takes longer than a record period. The crossing
    assignment takes a cycle more for every four crossings that a pair of UIs
    takes (specification, Record processing, Throughput), so noise with a
    hysteresis below its amplitude, or a signal with two crossings a UI such as
    a clock pattern at twice the set bit rate, can take up to 9,360 cycles for
    a full record at 250 Mb/s against the 3,600 of a record period. Starts that
    find no buffer are then skipped and counted in `SKIP_NO_BUFFER`, so fewer
    than 25,000 records/s are processed. NRZ input whose hysteresis leaves one
    crossing at each edge keeps the 3,216 cycles of the Budgets section. Once
    every record takes more than about 5,812 cycles with free-running starts,
    the engine is never idle, so no sweep runs and a COMMIT takes effect only
    after the host stops the starts (specification, Budgets, Rates). The fix of
    design-review row 5, at least 384 idle cycles in every record period, holds
    only for records of at most 3,216 cycles. The rule is read from the RTL of
    322afae (the front's crossing assignment and record reader), and the
    skipped starts and the engine without idle cycles follow from it. No test
    runs input with more than three crossings a pair or measures its record
    time. The NRZ links of the requirements keep 25,000 records/s.
