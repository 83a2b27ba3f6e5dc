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

## Release 2.0 (in progress)

Release 2.0 is the update image with the mask test (specification, Mask test),
VERSION 0x00020000, ENGINE_STATUS bit 8 set. It is not released: the closure
targets are not met. The figures below come from commit c0c1a39, whose RTL,
constraints and flow are those of every later commit listed here.

| Target | Figure | Run |
|---|---|---|
| Every clock and hold met on the committed seed and one of three others | not met: at 94 % of the logic cells no seed closes; before routing clk_engine 49.41 MHz (seed 1) | `make release`, run 28 (`runs/pnr_full`) |
| Pins, clocks and floorplan of release 1.0 | kept: the diff of `constraints/`, `flow/floorplan.py` and `flow/partition.py` against 24317f5 is empty | run 28 |
| EBR at most 204 | 200 (count banks and failing-UI store one EBR each per channel) | synthesis in run 28 and in CI |
| Loop slack | ν update restructured with the same integers (commit 72936a7); engine front out of context 131.77, 130.21 and 131.63 MHz at 120 MHz on seeds 1 to 3 (127.00, 127.26, 129.52 before); the full device did not route, so the 0.5 ns of slack in the loop and DFE places is not shown | `runs/ooc_front` |
| Top-level testbench with the mask | 68 passed, known miss `slip` only, the eleven mask tests and four field-update tests included | `make ci` on a clean clone, c0c1a39 |
| Golden and update flash image | `make flash-image` built a 16 MB image (golden rebuilt from 24317f5, equal byte for byte to run 26's bitstream; update from the tree of that run, whose RTL is release 1.0's); `check_flash_image.py` PASS; eleven spoiled images fail | flow document, Flash image |
| Field update against the assumed boot decision | good update boots, interrupted and corrupted updates boot the golden image, golden region refused and unchanged | `flash_*` tests in CI |
| Release testbench runs with the mask (full length, coverage, netlist smoke) | not run at c0c1a39 | |
| `make area`, engine back and front out of context at the release commit | not run at c0c1a39; engine back 123.8 and 122.0 MHz on seeds 1 and 2 at 3faa089 | `runs/ooc_back` |

## Status

Figures below name the commit or tree they come from.

| Item | State |
|---|---|
| Specification, interface, review table | written; every review row names its covering test and state, rows M1 to M6 of the mask-test review included; the interface lists 60 places where requests meet (section Where requests meet), 11 of them not tested with a reason each |
| Bit-exact model | full records of both channels and the mask check, counts and store entries; `make model-test` 92 passed at c0c1a39 (CI); `make -C model planted` catches 15 errors planted in the mask model (commit 0b1489a) |
| Loop comparison against the floating-point loop | every acceptance limit met on the lagged loop (commit 130d5dc, `runs/model_loop`) |
| Murphi models of the transport | both complete in about 2 minutes, nine planted bugs caught (`make model`) |
| RTL | every unit of the requirements built, event and software triggers included |
| Top-level testbench | 68 of the 69 CI tests pass end to end against the model in CI on a clean clone at commit c0c1a39, known miss `slip` (known issue 5); the mask tests check every count, header word and stored entry of each frozen exposure against the model. After the merge of the full-length testbench fixes (commit b0381d7, same RTL) `timestamps`, `snapshot`, `meet_stores`, `trigger_fast`, `mask_compliance` and `mask_rate` pass; the rest of the default list was not run again at that commit |
| Release testbench runs (`runs/tb`) | at commit 24317f5, the release: see the release table. At c933aa3 (RTL one line before it) the same runs and the netlist smoke test pass |
| CI (`make ci` on a clean clone, empty HOME) | 5,859 s, 231 passed, 0 failed at commit c0c1a39, beside a four-seed `make release` and other testbench builds on the same machine (known issue 23); release 1.0: 1,492 s at 239f1bf |
| Out of context, a third above each clock | capture 178.32, 176.68 and 173.40 MHz on seeds 1 to 3 (target 166, commit de75541, `runs/ooc_capture`; 156.13, 156.45 and 163.69 MHz at e2f61f4); buffer owner 150 MHz (120); whole engine of one channel 121.11, 117.56 and 118.11 MHz on seeds 1 to 3 (120, commit cee2d8c, `runs/ooc_engine`); engine front 131.77, 130.21 and 131.63 MHz (target 120, commit 72936a7, `runs/ooc_front`; 127.00, 127.26 and 129.52 MHz at 52c22da); engine back 122.73, 144.82 and 121.68 MHz (6b0b85f); host 170 to 178 MHz (166); control 116 MHz (67) |
| Whole design after synthesis (wide LUTs) | 52,169 LUT4, 5,981 PFUMX, 8,790 CCU2C, 880 DPR16X4, 54,817 FF, 200 DP16KD, 114 MULT18X18D (commit c0c1a39, run 28); release 1.0: 45,853 LUT4, 7,829 CCU2C, 532 DPR16X4, 47,907 FF, 196 DP16KD (run 26); per unit in the Budgets section (`make area`, commit 0454faa, not rerun) |
| I/O timing | a budget for every external interface in the specification, two of them short (known issue 11); `check_io_cells.py` holds the I/O cells in `make pack` and in every place-and-route check, PASS on the pack of commit cb3f7b3 and on seed 1 of run 19 (commit d8ffd22); `make flow-selftest` 33 passed, 0 failed (cb3f7b3); `make faults` 8 passed, 0 failed (c0c1a39, in CI, the mask unit rows F08 to F10 included) |
| Flash image | `make flash-image` assembles update (0x000000, fast reads at 38.8 MHz), golden image of 24317f5 (0x800000) and jump command (0xFFFF00) with `ecppack` and `scripts/flash_image.py`; the golden rebuild equals run 26's bitstream byte for byte, and `check_flash_image.py` passes with every CRC good (first run 43 min on the tree of bd6c4f8, again at 201766d with every stage up to date); `make flow-selftest` 54 passed, 0 failed with eleven spoiled images (34b8534) |
| Field update and dual boot | boot decision modelled in the testbench as an assumption; good, interrupted and corrupt updates and refused golden-region starts pass (`flash_update_*`, `flash_golden_refused`, commit 49aac74), each seen failing on a planted fault; the whole CI list with them gave 56 passed, 0 failed, known misses `slip` and `meet_sync_start` (`run.py --known`, 8 jobs, 1,354 s, commit e128396, beside other jobs) |
| Full-size place and route | release 1.0: `make release` at 24317f5 (run 26) met every clock, hold included, on seeds 1, 2 and 4. Release 2.0: run 28 at c0c1a39 needs 94 % of the logic cells and no seed closes (known issue 22). Runs 22 to 28 and their fixes in `runs/pnr_full` |

The loop lets the period correction reach the phase two pairs late, which was
needed to close the engine clock (63.7 MHz before, 112 MHz after, out of
context). It moves the loop's transfer at high bandwidth, and the gain formulas
of the Numerics section correct for it.

## Known issues

Every missed target, failing test and unbuilt part is listed here with its reason.

1. The whole design takes 81.7 % of the device's logic cells (run 26) against the
   58 % that the requirements' estimate of 48,500 LUTs implies, 196 EBR against
   140 and 114 multipliers against 88. The hierarchical synthesis of `make area`
   at commit 0454faa gives 66,546 LUTs, of which 29,823 are in channel A, 29,613
   in channel B, 6,894 in host and control and 216 outside every unit, and the
   flat synthesis of the same RTL gives 59,139 LUTs. Registering every port
   between the engine's units added about 900 logic cells and 2,600 flip-flops per
   engine, and the triggers about 1,300 logic cells per capture. With the mask
   unit (release 2.0, item 22) the flat synthesis grows to 200 EBR, within the
   204 that the Budgets section allows.
2. Routed timing is met with thin margins. In run 26 (commit 24317f5) seeds 1, 2
   and 4 meet every clock, hold included, with clk_engine at 90.73, 91.17 and
   90.13 MHz against 90 and cap_b of seed 4 at 125.41 MHz against 125. Seed 3
   misses clk_engine (89.29 MHz) on channel B's ν update, the recursion with
   the least slack on seed 1 as well (0.09 ns). Runs 24 and 25 show that a small
   change elsewhere moves a seed across the line, and that the timing-driven
   rip-up of router2, which the flow needs to close the detours of runs 23 and
   earlier, stops a seed with many failing nets at the time limit (two of four
   seeds in each of those runs). Commit 72936a7 restructures the ν update
   (ν held unscaled with the exponent shift on its terms, the λ registers
   written off the update). Out of context its worst path is 0.29 to 0.79 ns
   shorter on seeds 1 to 3 and no longer the worst path of the engine front,
   but it leads the phase recursion by only 0.44 to 0.67 ns. The full device
   has not closed with it, because run 28 (release 2.0 with the mask unit)
   does not route at 94 % of the logic cells, so the margins above are those
   of release 1.0.
3. The floorplan holds each channel in its own half and capture against its pins,
   but it depends on `flow/partition.py` finding every cluster that the packer
   makes: a cluster it splits between two regions stops the placers (runs 18 and
   19, fixed for the case found). The static placer's final legalisation also
   needs the front and capture boxes of a channel well below full: at 80 % every
   seed of run 22 stopped there, and the boxes hold 67 % and 61 % in run 26.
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
16. A COMMIT in the engine cycle that takes the first record after a closing
    sweep defers the new generation by one record, and that old-generation
    record is binned into the eye exposure of the new generation, as the
    specification (Eyes, Exposure and sweep) says. The top-level test
    `mask_commit_take` places the COMMIT in that cycle and passes: the record
    runs on the old generation and is binned into all 32 chunk exposures of
    the new one, while the mask counts it in the exposure of the old
    generation, whose close follows at the next take. The eyes keep this
    weakness of release 1.0.
17. The wall-time limits of the top-level tests were tight on a shared machine:
    with the testbench of ca9900e, two of four `make tb` runs under a load of
    8 to 18 from other jobs each stopped one test at its wall limit
    (saturation, then smoke), and the other two passed every test but `slip`
    (`runs/tb`). The limits were doubled at commit 02e2523; a
    machine loaded still more can stop a test. The netlist build cannot probe
    the start notices, so there a record's ADC epoch is still the latest one
    that covers it, unchecked.
18. Fixed at commit c0c1a39. The first mask RTL did a MASK_CLOSE written in
    the take cycle of a generation switch at that take (header bits 19:18
    read 11), where the specification (Mask test, Exposures) has it taken by
    the next take, which then waits for the frozen bank. `mask_meet` found it
    and passes since.
19. Fixed at commit c0c1a39. The mask store's simulation assertion stopped
    the run when a MASK_RELEASE emptied the store while failing UIs of the open
    exposure arrived (`mask_rate`, `mask_decision_bin`). Those UIs are refused
    by the frozen store, as specified, so the assertion now requires only the
    queue and the writer to be empty at a release. `full_rate` and
    `timestamps` of the full-length list with the mask on had stopped on it at
    the release of exposure 0 (commit 4f45c78), after `full_rate` had kept
    24,608 and 25,020 records/s with the mask on.
20. The model's DPI-C interface has no way to replace a pending generation:
    every COMMIT written to the model numbers a new one. The testbench
    renumbers the model's generations where a test knows that a COMMIT
    replaced a pending one (`mask_commit_take`); any other test that commits
    twice before a record would compare with the wrong settings.
21. After a capture clock stop and resync the record numbers of that channel
    start again at 0 while the mask exposure goes on, so an exposure that
    spans the restart would have a header range whose first record is above
    its last, and the model's range selection could not pick its records
    (reasoned, not run).
    `mask_clock_stop` therefore checks only the exposure that ends before the
    first record after the restart.
22. The mask unit is large. The flat synthesis at commit c0c1a39 grows from
    release 1.0's 45,853 LUT4, 7,829 CCU2C and 532 DPR16X4 to about 53,000
    LUT4, 8,800 CCU2C and 880 DPR16X4, and from 47,907 to about 55,400 FF
    (the ν update of 72936a7 gave back about 1,350 LUT4). Most of it is the
    mask check of eight lanes a cycle, the per-record slot counters and the
    mask sets with their valid and stale flags (about 1,700 LUTs per channel
    in the sets alone). A placement of the first integration (run 27, commit
    8a122c6) needed 96 % of the logic cells and was stopped; see the release
    2.0 table for the closure run.
23. CI takes far longer than twenty minutes: 5,859 s at commit c0c1a39 on a
    loaded machine, of which 1,641 s is the Verilator build of the top-level
    testbench and 3,578 s the planted faults. With the mask unit, Verilator
    writes one 15 MB C++ file that a single compiler process takes about 25
    minutes to build (`--output-split-cfuncs` did not split it), and the three
    mask fault rows (F08 to F10, caught by `make tb-mask`) each build it again.
    The engine bench `tests/unit/engine/run.sh` builds in about two minutes and
    catches F08 and F10 but not F09, so it cannot replace the top-level tests
    for those rows yet.
