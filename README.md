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

## Release 2.0 (not closed)

Release 2.0 is the update image with the mask test (specification, Mask test),
VERSION 0x00020000, ENGINE_STATUS bit 8 set. Its RTL is that of commit c15a462,
and later commits change documents, run records, the out-of-context scripts, the
testbench (each test from its own initial block, the test `mask_commit_wait`) and
the simulated-time limit of one full-length test. It is not released, because no
placement of it routes (known issue 22). The runs below were made from clean clones
of c15a462 or of later commits with the same RTL, as named.

| Target | Figure | Run |
|---|---|---|
| Every clock and hold met on the committed seed and one of three others | not met: all four seeds stop in routing at the 50-minute limit at 89 % of the logic cells; best clk_engine estimate after placement 83.45 MHz (seeds 2 and 4), cap_a and cap_b below 125 MHz on three seeds. Three attempts (runs 27, 28, 29) acted in turn on the cause named by the run before | `make release` at c15a462, run 30 (`runs/pnr_full`) |
| Loop and DFE hard places with 0.5 ns of setup slack, hard-place table with the mask check | not shown: no routed design; the table has the mask check and mask sets places (`scripts/hard_paths.py`) | run 30 |
| Crossings, I/O cells and bitstream of the update image | not checked: no routed design, no bitstream | run 30 |
| Pins, clocks and floorplan of release 1.0 | kept: the diff of `constraints/`, `flow/floorplan.py` and `flow/partition.py` against 24317f5 is empty | runs 29 and 30 |
| EBR at most 204 | 202 (count banks, failing-UI store and mask sets one EBR each per channel) | run 30, `make area` at c15a462 |
| Loop slack out of context | engine front 131.77, 130.21 and 131.63 MHz at 120 MHz on seeds 1 to 3 (release 1.0: 127.00, 127.26, 129.52) | `runs/ooc_front`, c15a462 |
| Engine back out of context | 124.8 and 129.1 MHz on seeds 1 and 2 against 120 | `runs/ooc_back`, c15a462 |
| Per-unit logic (`make area`) | 75,861 LUTs, 56,103 FF, 202 EBR in the hierarchical synthesis (release 1.0: 70,221, 49,401, 196); table in the Budgets section | c15a462 |
| Top-level testbench with the mask | 69 passed, known miss `slip` only | `make ci` on a clean clone at aad56ef (RTL of c15a462) |
| Full-length runs at 25,000 records/s with the mask on | pass, 3 of 3: records started every 5,000 blocks on both channels, none skipped (24,608 and 25,020 records/s over 2 ms), the last exposure of each channel equal to the model in every count; 6,174 crossings stored and equal to the model; 14 fast-trigger starts per channel as predicted | `tests_full.txt` at c0f713f, `timestamps` again at 7cb7e7a with its limit raised (`runs/tb`) |
| Line coverage at least 90 % | 96.2 % (5,475 of 5,689 lines, 69 runs) | coverage variant at c0f713f |
| Smoke test on the synthesized netlist | pass on run 30's netlist: records checked A 97, B 98, none skipped, both stores equal to the model (build 3,866 s, simulation 3,197 s of its 3,600 s wall limit on a loaded machine) | gate variant, netlist of run 30 |
| No unknown control output after reset (four-state Icarus) | pass, `phy_reset_n` released 1,000 ns after the control reset | `make -C tests/tb fourstate` at 7cb7e7a |
| Murphi models | both pass, nine planted bugs caught | `make model` at 043eb76 |
| Golden and update flash image | not built for the mask design, because `make flash-image` needs the packed update bitstream; the image target and its check were shown on release 1.0 bitstreams (golden rebuilt from 24317f5, equal to run 26's byte for byte) | flow document, Flash image |
| Field update against the assumed boot decision | good update boots, interrupted and corrupted updates boot the golden image, golden region refused and unchanged | `flash_*` tests in CI |

## Status

Figures below name the commit or tree they come from.

| Item | State |
|---|---|
| Specification, interface, review table | written; every review row names its covering test and state, rows M1 to M6 of the mask-test review and M7 to M10 of the review of the mask sets in block RAM included; the interface lists 61 places where requests meet (section Where requests meet), 11 of them not tested with a reason each |
| Bit-exact model | full records of both channels and the mask check, counts and store entries; `make model-test` 92 passed at 694a50a (CI); `make -C model planted` catches 15 errors planted in the mask model (commit 0b1489a) |
| Loop comparison against the floating-point loop | every acceptance limit met on the lagged loop (commit 130d5dc, `runs/model_loop`) |
| Murphi models of the transport | both complete in about 2 minutes, nine planted bugs caught (`make model`, again at 043eb76) |
| RTL | every unit of the requirements built, event and software triggers included |
| Top-level testbench | 69 of the 70 CI tests pass end to end against the model in CI on a clean clone at commit aad56ef (RTL of c15a462), known miss `slip` (known issue 5), `mask_commit_wait` included; the mask tests check every count, header word and stored entry of each frozen exposure against the model. The same list passed at 012a10a and c2ac6b4, the two steps of the mask unit's reduction. The mask sets' own bench (`tests/unit/engine/run.sh`) passes and catches nine planted faults (commit 31dbc81) |
| Release testbench runs (`runs/tb`) | release 1.0 at 24317f5 and release 2.0 on the RTL of c15a462: see the release tables |
| CI (`make ci` on a clean clone, empty HOME) | 1,256 s, 232 passed, 0 failed at aad56ef on an otherwise idle machine; 1,634 s, 231 passed, 0 failed at 694a50a beside a four-seed `make release`, the netlist build and the out-of-context runs (load 15 to 46); 1,206 s at 84e9285 on 8 of the 15 cores (`runs/flow/ci.rst`); 5,859 s at c0c1a39 before the testbench build was split; release 1.0: 1,492 s at 239f1bf |
| Out of context, a third above each clock | capture 178.32, 176.68 and 173.40 MHz on seeds 1 to 3 (target 166, commit de75541, `runs/ooc_capture`; 156.13, 156.45 and 163.69 MHz at e2f61f4); buffer owner 150 MHz (120); whole engine of one channel 121.11, 117.56 and 118.11 MHz on seeds 1 to 3 (120, commit cee2d8c, `runs/ooc_engine`); engine front 131.77, 130.21 and 131.63 MHz (target 120, commits 72936a7 and c15a462, `runs/ooc_front`; 127.00, 127.26 and 129.52 MHz at 52c22da); engine back 124.8 and 129.1 MHz on seeds 1 and 2 with the mask unit (c15a462, `runs/ooc_back`); host 170 to 178 MHz (166); control 116 MHz (67) |
| Whole design after synthesis (wide LUTs) | 49,659 LUT4, 5,758 PFUMX, 8,594 CCU2C, 656 DPR16X4, 54,425 FF, 202 DP16KD, 114 MULT18X18D, 74,806 logic cells (89 %) (commit c15a462, run 30); run 28 at c0c1a39: 52,169 LUT4, 8,790 CCU2C, 880 DPR16X4, 79,268 logic cells; release 1.0: 45,853 LUT4, 7,829 CCU2C, 532 DPR16X4, 47,907 FF, 196 DP16KD, 68,314 logic cells (run 26); per unit in the Budgets section (`make area`, c15a462) |
| I/O timing | a budget for every external interface in the specification, two of them short (known issue 11); `check_io_cells.py` holds the I/O cells in `make pack` and in every place-and-route check, PASS on the pack of commit cb3f7b3 and on seed 1 of run 19 (commit d8ffd22); `make flow-selftest` 33 passed, 0 failed (cb3f7b3); `make faults` 8 passed, 0 failed (694a50a, in CI, the mask unit rows F08 to F10 included) |
| Flash image | `make flash-image` assembles update (0x000000, fast reads at 38.8 MHz), golden image of 24317f5 (0x800000) and jump command (0xFFFF00) with `ecppack` and `scripts/flash_image.py`; the golden rebuild equals run 26's bitstream byte for byte, and `check_flash_image.py` passes with every CRC good (first run 43 min on the tree of bd6c4f8, again at 201766d with every stage up to date); `make flow-selftest` 54 passed, 0 failed with eleven spoiled images (34b8534) |
| Field update and dual boot | boot decision modelled in the testbench as an assumption; good, interrupted and corrupt updates and refused golden-region starts pass (`flash_update_*`, `flash_golden_refused`, commit 49aac74), each seen failing on a planted fault; the whole CI list with them gave 56 passed, 0 failed, known misses `slip` and `meet_sync_start` (`run.py --known`, 8 jobs, 1,354 s, commit e128396, beside other jobs) |
| Full-size place and route | release 1.0: `make release` at 24317f5 (run 26) met every clock, hold included, on seeds 1, 2 and 4. Release 2.0: runs 28 to 30 at 94 % and 89 % of the logic cells, no seed routes (known issue 22). Runs 22 to 30 and their fixes in `runs/pnr_full` |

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
   unit (release 2.0, item 22) the design needs 202 EBR, within the 204 that
   the Budgets section allows, and 74,806 logic cells.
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
   has not closed with it, because runs 28 to 30 (release 2.0 with the mask
   unit) do not route at 94 % and 89 % of the logic cells, so the margins
   above are those of release 1.0.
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
    machine loaded still more can stop a test. The netlist smoke test of release 2.0 took 3,197 s of
    its 3,600 s wall limit beside a four-seed place and route. The netlist build cannot probe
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
22. Release 2.0 does not close, and every target that needs a routed design
    is unmet: every clock and hold, the loop and DFE hard places with 0.5 ns
    of slack, the crossings and I/O cells in the routed delays, the packed
    update bitstream and the flash image of the mask design. The mask unit
    takes the design from release 1.0's 68,314 logic cells (81.7 %) to 74,806
    (89 %, commit c15a462), after a reduction from 79,268 (94 %, commit
    c0c1a39) that moved the mask sets into block RAM and trimmed the check.
    Runs 27, 28 and 29 were three attempts, each acting on the cause that the
    run before it named, and run 30 is the release candidate: at 89 % every
    seed legalises, but the router does not converge within the 50-minute
    limit (a route without timing rip-up did not converge either). The best
    figure is the estimate after placement of run 30, clk_engine 83.45 MHz
    against 90 (seeds 2 and 4), with cap_a and cap_b below 125 MHz on three
    seeds. What limits it is the density: about 5,000 to 6,000 logic cells
    more would have to go to return to run 26's density, from the mask
    unit (check 1,302, store 502 and counts 323 LUTs per channel, exposure
    control and registers about 1,250) or from release 1.0's logic (known
    issue 1). The figures are in `runs/pnr_full`, runs 28 to 30.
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
24. In the full-length runs the failing-UI store of the exposure that the tests
    check holds no entry, because that exposure starts while the store of the
    first one is still frozen, and its failing UIs are counted as not stored
    (`timestamps` at 7cb7e7a: 2,076,535 failing UIs on channel A, 0 stored, as
    the model predicts). Stored entries are compared with the model in the CI
    tests `mask_compliance`, `mask_all_fail` and `mask_slow_reader`, at the
    short record length only.
