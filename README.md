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
| Top-level testbench | 36 of the 37 CI tests pass end to end against the model, one known miss (`slip`); `run.py --known` at commit 21c874c on three cores, 374 s with a build of 130 s. Each reset test places an access at the end of its reset (`runs/tb`) |
| Release testbench runs (commit 21c874c, `runs/tb`) | smoke test on the synthesized netlist and four-state Icarus run pass; full-length timestamp record (6,174 crossings) and fast-trigger run pass; `full_rate` shows 24,610 and 25,023 records/s but fails on its limit of simulated time; line coverage 89.4 % by `coverage.py` against 90 %, which misses the target (see known issue 12) |
| CI (`make ci` on a clean clone, empty HOME) | 501 s, 142 passed, 0 failed (commit 1aa6a16; 459 s at dd4e40e) |
| Out of context, a third above each clock | capture 198 MHz (target 166), buffer owner 150 MHz (120), engine back 134.93 MHz (120, commit 20ddc86), engine front 113.84 MHz with `-nowidelut` and 120.26 MHz with wide LUTs (120, commit 785b74d), host 170 to 178 MHz (166), control 116 MHz (67) |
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
4. The engine front closes at 113.84 MHz out of context with `-nowidelut` and at
   120.26 and 120.53 MHz with wide LUTs on seeds 1 and 2 (112.25 MHz on seed 3),
   against 120 MHz on every seed.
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
   commit f81f92f and on that of commit 21c874c (`runs/tb`). The PHY model drops frames while `phy_reset_n` is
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
12. Two release testbench runs at commit 21c874c fail. The full-length test
    `full_rate` (known miss) meets both record rates, but the host's read of the
    whole store ends at about 21.9 ms of simulated time, after the list's limit
    of 20 ms, because each word read from an engine takes about two control
    cycles more than at c66f722. Line coverage is 89.4 % by `coverage.py`
    against the target of 90 %. That script parses only six-digit counts and
    reads only the files that `verilator_coverage` writes without
    `--annotate-all`, so it leaves out lines run a million times or more and
    every fully covered file. Counted in full, the same data gives 95.1 %, a
    figure from an uncommitted count (`runs/tb`).
