# Full-size place and route

## Run 1: routing did not converge

The first whole-design run used a netlist synthesized with `synth_ecp5 -nowidelut`
from the tree at commit a10e9d4, with a stand-in for the register transport, which
was not in the tree yet. It was placed and routed with `flow/pnr.sh` (static placer,
router1, seed 1) on LFE5U-85F, CABGA554, speed grade 8.

Synthesis took 8 minutes 12 seconds. Packing reported:

```
Info: 	              DP16KD:     192/    208    92%
Info: 	          MULT18X18D:     130/    156    83%
Info: 	          TRELLIS_FF:   38864/  83640    46%
Info: 	        TRELLIS_COMB:   73487/  83640    87%
Info: 	        TRELLIS_RAMW:     676/  10455     6%
Info: 	          TRELLIS_IO:      70/    365    19%
Info: 	             EHXPLLL:       2/      4    50%
Info: 	                DCCA:       8/     56    14%
```

Placement took about 20 minutes. The timing estimate after placement was:

| Clock | Estimate | Target |
|---|---|---|
| clk_engine | 55.41 MHz | 90 MHz |
| cap_a_clk | 67.77 MHz | 125 MHz |
| cap_b_clk | 112.88 MHz | 125 MHz |
| clk_eth_tx | 68.32 MHz | 125 MHz |
| rgmii_rxc | 69.87 MHz | 125 MHz |
| clk_control | 75.44 MHz | 50 MHz |

The router started with 302,889 arcs. After 31 minutes of routing 153,545 arcs were
still unrouted and a batch of 1,000 iterations had slowed from 2.5 s to 106 s, so the
run was stopped. No routed timing, no bitstream and no placement picture came out of it.

Cause: at 87 % of the device's logic cells the design is too dense for router1 to
converge in useful time, and the placement is not floorplanned, so the estimate for
capture A (68 MHz against 198 MHz out of context) reflects logic placed far from its
bank. The engine estimate also still held the earlier loop, which closed at 63.7 MHz
out of context.

Fixes that followed: the loop was changed so that the period correction enters the
phase two pairs late (the out-of-context front then closes faster), the next run uses
router2, and the logic of the engine back is the first target for area reduction.

## Run 2 and run 3: the two halves do not hold the channels

The netlist was synthesized again from the working tree at commit 111cf46, with the
register transport in place (54,118 LUT4, 7,448 CCU2C, 716 DPR16X4, 45,658 FF, 194
DP16KD, 130 MULT18X18D). `flow/floorplan.py` constrains every logic cell, block RAM and
multiplier of `u_channel_a` to columns 0 to 62 and those of `u_channel_b` to columns
64 to 126 (53,845 and 54,051 cells).

With the static placer (run 2) the strict legalisation of 80,206 cells had not finished
after 15 minutes, and the run was stopped. With the heap placer and router2 (run 3) the
placer gave up:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1566$CCU2_COMB0' of type
'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

Cause: each channel needs about 34,000 logic cells, 82 % of the 41,800 in a half, and
packing pairs LUTs and flip-flops into slices, so a half cannot hold its channel at this
size. The floorplan of the specification is therefore not met until the engine is
smaller. Run 4 drops the regions and keeps router2.

## Run 4: router2 does not converge either

The same netlist was placed with the static placer and no regions, and routed with
router2 (`--router router2 --threads 2`). Placement took about 25 minutes. The estimate
after placement:

| Clock | Estimate | Target |
|---|---|---|
| clk_engine | 60.73 MHz | 90 MHz |
| cap_a_clk | 87.19 MHz | 125 MHz |
| cap_b_clk | 129.25 MHz | 125 MHz |
| clk_eth_tx | 105.43 MHz | 125 MHz |
| rgmii_rxc | 126.02 MHz | 125 MHz |
| clk_control | 90.67 MHz | 50 MHz |

router2 reached its lowest overuse at iteration 7 and then diverged:

```
Info:     iter=7 wires=1502099 overused=29402 overuse=30100 archfail=NA
Info:     iter=11 wires=1536129 overused=31321 overuse=32170 archfail=NA
Info:     iter=15 wires=1573142 overused=41534 overuse=42779 archfail=NA
```

The run was stopped after 40 minutes of routing. `placement_run4.png` (drawn by
`scripts/placement_png.py` from `--placed-svg`) shows the placement: every region of the
device is filled to about the same density, with no room left for the router to spread
into.

Cause and what follows: the design is too large for the device's routing, not for its
logic cells, and no routing option tried changes that. The next step is to cut the
engine back towards its estimate (the eight resampler lanes, the instant scheduler and
the equalizer), which is also what the half-device floorplan needs. The engine front
and back by then closed at 112 and 127 MHz out of context (commits 794c308 and 022fa28),
so the engine estimate above, from an older front, is not their limit.

## Runs 5 to 9: the design cut down until the router nearly converges

These runs used nextpnr-ecp5 0.11.1 with the static placer, router2 and seed 1 unless
stated, on netlists synthesized with `synth_ecp5 -nowidelut`. Runs 5 to 8 were started by
hand with the options of `flow/pnr.sh` and `--router2-heatmap`, whose congestion maps
name the nets on overused wires at each iteration. Run 9 is `make release`. Every run
was stopped once its overuse had risen for several iterations after its lowest point.

| Run | Commit | Logic cells | FF | MULT18X18D | DP16KD | Lowest overuse (iteration) | Then |
|---|---|---|---|---|---|---|---|
| 5 | 22ed4e5 | 75,554 (90.3 %) | 49,278 | 130 | 190 | 24,788 (9) | 33,031 (14) |
| 6 | 278826b | 72,683 (86.9 %) | 47,332 | 130 | 192 | 19,589 (9) | 27,470 (15) |
| 7 | f5996de | 67,980 (81.3 %) | 43,615 | 130 | 196 | 15,677 (11) | 18,550 (14) |
| 8 | 20ddc86 | 61,044 (73.0 %) | 36,593 | 114 | 196 | 4,472 (16) | 7,102 (23) |
| 9, seed 1 | 29dfd10 | 60,181 (72.0 %) | 36,711 | 114 | 196 | 9,186 (10) | 10,349 (15) |
| 9, seed 2 | 29dfd10 | same | | | | 2,449 (23) | 4,959 (38) |
| 9, seed 3 | 29dfd10 | same | | | | 7,532 (16) | 8,714 (19) |
| 9, seed 4 | 29dfd10 | same | | | | 4,159 (17) | 4,610 (24) |

Run 5 repeats the run 4 result on the tree this series starts from. The changes between
the runs, each tested against the model in the unit and top-level testbenches:

* run 6: the engine record control keeps the first record of each sweep chunk per group
  of chunks in distributed RAM instead of a 32 x 32 register array with a 32-way
  multiplexer, and its record log moves into one EBR;
* run 7: the instant scheduler drops a pipeline stage and keeps block numbers instead
  of distances that every window advance decremented, UIs retire in pairs, and the
  block queue moves into two EBR (engine back scheduler, collector and queues from
  4,218 to 1,860 LUTs per channel);
* run 8: the resampler lanes form the sum from the centre tap and three differences, so
  that one coefficient table and one multiplier per lane go; the eye banks merge hits
  on one cell instead of forwarding reads; the FFE and resampler products use the
  multipliers' own input, pipeline and output registers (`registered_product`), which
  removes most of the 7,000 registers that the design loses between runs 7 and 8;
  and the engines register their register requests;
* run 9: the engine front's phase products use the multipliers' input registers.

The congestion maps of runs 6 and 8 rank the same nets first. In run 8 at its lowest
point the equalizers' product outputs (`product_pre`, `product_main`, `product_post`)
held 2,100 of the 9,024 overused wire uses, followed by the loop of channel B (670), the
timestamp and record log block RAMs (about 1,100 together) and the eye banks (600).
The overuse sits in the lower middle of the device, where the multiplier and block RAM
rows of both engines meet:

```
Info:     iter=15 wires=1246907 overused=4671 overuse=4696 archfail=NA
Info:     iter=16 wires=1249195 overused=4472 overuse=4492 archfail=NA
Info:     iter=17 wires=1250969 overused=4563 overuse=4591 archfail=NA
```


The estimates after placement, before routing, for run 9:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_engine | 90 MHz | 56.18 | 61.66 | 57.85 | 64.53 |
| cap_a_clk | 125 MHz | 91.13 | 71.69 | 82.30 | 86.72 |
| cap_b_clk | 125 MHz | 102.87 | 107.68 | 130.29 | 146.78 |
| clk_eth_tx | 125 MHz | 149.34 | 97.30 | 139.16 | 112.98 |
| rgmii_rxc | 125 MHz | 100.18 | 130.07 | 109.72 | 134.32 |
| clk_control | 50 MHz | 102.79 | 88.36 | 79.55 | 85.38 |

No seed of run 9 converged. Further variants on the netlists of runs 8 and 9 did not
either: router2 with `--router2-alt-weights` was still at 6,537 overused wires after 53
iterations and falling by about 50 an iteration, the heap placer gave 14,140 at
iteration 10, router1 still had 233,233 of 273,555 arcs to route after 100,000
iterations, and `--parallel-refine` gave the same course as the static placer. The
floorplan of `flow/floorplan.py` (each channel in its own half, 66 % of a half's logic
cells) again stopped the heap placer with "Unable to find legal placement" for a carry
cell, and the static placer had not finished its strict legalisation after 40 minutes.

## Run 10: the design routes with wide LUTs

The same tree as run 9 was synthesized without `-nowidelut`, so five- and six-input
functions use PFUMX and L6MUX21 inside a slice instead of a third LUT and a route.
Synthesis gave 40,665 LUT4, 5,506 PFUMX, 632 L6MUX21, 7,282 CCU2C and 532 DPR16X4
against 39,032 LUT4 and no wide muxes with `-nowidelut`, and nextpnr counted 61,758
logic cells instead of 60,181. Placed with seed 1, router2 converged in 32 iterations:

```
Info:     iter=16 wires=1170468 overused=601 overuse=604 archfail=NA
Info:     iter=24 wires=1177061 overused=161 overuse=161 archfail=NA
Info:     iter=32 wires=1179447 overused=0 overuse=0 archfail=NA
```

The flow now synthesizes with wide LUTs, and `make release` was run at commit 6ea495d
(run 11).

## Run 11: first routed whole design, `make release` at 6ea495d

Four seeds were placed and routed side by side. Seeds 1 and 4 routed, each in about 20
minutes of placement and 10 of routing. Seed 2 reached 560 overused wires at iteration
15 and then rose to 8,819 by iteration 26, and seed 3 turned upwards after 6,337 at
iteration 15 (both stopped). Seed 1 gives the same result as run 10.

| Resource | Used | Device | Per cent | Requirements' estimate |
|---|---|---|---|---|
| logic cells (TRELLIS_COMB) | 61,758 | 83,640 | 73.8 | 48,500 |
| flip-flops | 36,711 | 83,640 | 43.9 | |
| DP16KD | 196 | 208 | 94.2 | 140 |
| MULT18X18D | 114 | 156 | 73.1 | 88 |
| I/O | 70 | 365 | 19.2 | |
| EHXPLLL | 2 | 4 | 50.0 | |
| global clocks (DCCA) | 8 | 16 | 50.0 | |

Routed Fmax from `scripts/check_timing.py`:

| Clock | Target | Seed 1 | Seed 4 |
|---|---|---|---|
| clk_engine | 90 MHz | 53.78, failed | 53.56, failed |
| cap_a | 125 MHz | 100.29, failed | 116.13, failed |
| cap_b | 125 MHz | 132.49 | 135.34 |
| clk_eth_rx | 125 MHz | 130.01 | 139.04 |
| clk_eth_tx | 125 MHz | 160.88 | 146.41 |
| clk_control | 50 MHz | 82.18 | 92.48 |
| clk_ref | 25 MHz | 304.79 | 315.86 |

nextpnr reported no hold violation on either seed. The engine clock misses by far. Its
worst path on both seeds runs inside the UI queue of channel A's front
(`u_emit.beats`, distributed RAM) through about twenty LUT levels, 3.7 ns of logic and
15.0 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_channel_a.u_engine.u_front.u_emit.beats.0.9_DO_2_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_1.Q
Info:      setup  0.00  18.67 Source u_channel_a.u_engine.u_front.u_emit.beats.0.12_DO_TRELLIS_FF_Q.M
Info: 3.67 ns logic, 15.00 ns routing
```

The front alone closes at 113.84 MHz with `-nowidelut` and 120.26 MHz with wide LUTs
(runs/ooc_front), so in the flattened whole design this path is longer than in the unit
alone. It was not traced further. Capture A misses because its logic is placed away
from its bank on the left edge (1.49 ns of logic and 7.12 ns of routing on seed 4), which
the floorplan is meant to prevent.

The bitstream of seed 4 packs (`ecppack --compress`, 1,761,026 bytes). It was not
committed, and the release target stops at the failed timing check before packing.

The crossing check on seed 4 found 2,389 crossing paths, none over its bound, and 15
unlisted paths, all into the near-side reset synchronizers (`near_reset`) of handshake
crossings. Those of the grant channels and of the slip crossing were missing from the
crossing tables, and synthesis had dropped the RTL name of the second stage of the
others. The tables now list them and the reset synchronizer keeps its stage names
(commit 725e22d); the check was run again on seed 1 of that commit (run 12).

`placement_run11.png` shows the placement of seed 1.

## Run 12: crossing check clean, `make pnr` at 725e22d

`make pnr` (seed 1) was run on commit 725e22d, whose netlist differs from run 11 only
by the kept names of the reset synchronizers. It routed with 61,336 logic cells
(73.3 %).

| Clock | Target | Routed Fmax |
|---|---|---|
| clk_engine | 90 MHz | 55.40, failed |
| cap_a | 125 MHz | 110.45, failed |
| clk_eth_rx | 125 MHz | 105.94, failed |
| cap_b | 125 MHz | 133.65 |
| clk_eth_tx | 125 MHz | 147.71 |
| clk_control | 50 MHz | 73.37 |
| clk_ref | 25 MHz | 328.95 |

nextpnr reported no hold violation. The Ethernet receive clock, met on both seeds of
run 11, misses on this placement, so its margin is small. The crossing check passed:
2,389 crossing paths, every one listed in the crossing tables and inside its bound, the
closest being the held notice data of channel B into the engine (6.11 ns against 10 ns).
The bridge answer registers are now found by name (33 paths).

Not run on the routed design: seeds 2 to 4 of this commit, the gate-level smoke test on
this netlist and the routed check against every interface budget. Seed 3 of run 11 was
stopped at iteration 17 with 6,512 overused wires, having reached its lowest, 6,337, at
iteration 15.

## Run 13: the CRC behind a register, `make release` at a1ed1c0

The worst engine path of runs 11 and 12 ran from the front's UI queue into the 64-bit
CRC update of the record log in the engine's record control. Commit a1ed1c0 registers
the emitted UIs ahead of the CRC. Of the four seeds only seed 2 routed (61,034 logic
cells). Seed 1 rose again from 8,827 overused wires at iteration 12, seed 3 from 326 at
iteration 35 and seed 4 from 1,854 at iteration 23, and they were stopped.

| Clock | Target | Seed 2 |
|---|---|---|
| clk_engine | 90 MHz | 60.74, failed |
| cap_a | 125 MHz | 107.10, failed |
| clk_eth_rx | 125 MHz | 119.47, failed |
| cap_b | 125 MHz | 132.68 |
| clk_eth_tx | 125 MHz | 147.06 |
| clk_control | 50 MHz | 82.04 |
| clk_ref | 25 MHz | 387.15 |

The engine's worst path was now the register read of channel A, starting at channel B's
copy of the register address (16.46 ns, 2.21 ns of logic):

```
Info:   clk-to-q  0.40  0.40 Source u_channel_b.u_engine.reg_addr_TRELLIS_FF_Q_10.Q
Info:    routing  4.53  4.92 Net u_channel_a.u_engine.offset[11] (103,57) -> (61,53)
```

Synthesis had merged the two engines' identical copies of the register request, so one
copy served both channels from the right half. Commit ee6adf5 loads each copy only on
its own engine's request, which keeps them apart (run 14).

## Run 14: `make release` at ee6adf5

Seeds 1 and 4 routed, with 61,478 logic cells (73.5 %), 36,711 flip-flops, 196 DP16KD
and 114 MULT18X18D. Seed 2 came within 7 overused wires at iteration 129 and then rose
past 1,000, and seed 3 turned upwards after 287 at iteration 32; both were stopped.

| Clock | Target | Seed 1 | Seed 4 |
|---|---|---|---|
| clk_engine | 90 MHz | 55.17, failed | 59.09, failed |
| cap_a | 125 MHz | 91.71, failed | 105.25, failed |
| cap_b | 125 MHz | 125.98 | 117.47, failed |
| clk_eth_rx | 125 MHz | 130.26 | 114.16, failed |
| clk_eth_tx | 125 MHz | 149.59 | 136.56 |
| clk_control | 50 MHz | 78.63 | 87.23 |
| clk_ref | 25 MHz | 278.55 | 343.17 |

nextpnr reported no hold violation. The crossing check on seed 1 passed: 2,389 crossing
paths, all listed and inside their bounds. The register copies are no longer shared, and
the engine's worst path on seed 1 now runs through the emission tests of channel B's front
into a carry chain, 2.60 ns of logic and 15.53 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_channel_b.u_engine.u_front.u_emit.b1_LUT4_B_Z_CCU2C_A0_COUT_CCU2C_CIN_B1_LUT4_B_A_TRELLIS_FF_Q.Q
Info:    routing  6.85 12.86 Net u_channel_b.u_engine.log_memory.0.0_DIB0_TRELLIS_FF_Q_DI_LUT4_Z_D_PFUMX_Z_C0_LUT4_Z_B_LUT4_C_Z_LUT4_B_Z_LUT4_Z_2_D_...
Info: 2.60 ns logic, 15.53 ns routing
```

Every engine path seen in runs 11 to 14 has most of its delay in routing, because the
placement at 73 % spreads each unit's logic over a wide area; the same front closes at
120 MHz alone. Closing the engine clock therefore needs the floorplan, which the placers
do not yet accept, or a smaller design, as well as the logic fixes made here.

`placement_run14.png` shows the placement of seed 1.

## Whole design with the triggers, seed 1 at 6c0730d (stopped)

The netlist of commit 6c0730d, which adds the event and software triggers to both captures
and the two trigger handshakes, was placed and routed with `flow/pnr.sh` on seed 1 while
the machine ran other place-and-route jobs. It packed into 63,239 logic cells (75.6 %,
1,761 more than run 14) and 38,425 flip-flops. After placement the timing estimate gave
clk_engine 58.98 MHz and cap_a 59.62 MHz, in the range of the earlier runs. Router2 came
down slowly and was stopped after about 65 minutes of routing:

```
Info:     iter=4 wires=1233640 overused=24654 overuse=25438 archfail=NA
Info:     iter=8 wires=1259582 overused=12304 overuse=12575 archfail=NA
Info:     iter=10 wires=1267880 overused=11029 overuse=11247 archfail=NA
```

So the routed timing and the crossing check of the trigger handshakes were not obtained.
Whether another seed or a longer run routes this netlist was not tried.

## Run 15: half regions that the placers accept, `make release` at f7f6b62

`flow/floorplan.py` had constrained every cell whose name starts with `u_channel_a.` or
`u_channel_b.` to its half (runs 2, 3 and 9). Counting the packed cells showed why the
placers refused it. The packer splits every CCU2C into two logic cells named
`$nextpnr_CCU2C_<n>$CCU2_COMB0` and `COMB1`, so about 10,000 carry cells had no channel in
their name and stayed free, while the flip-flops that share their slices and the rest of
their chains were held in a half. A cluster with part of its cells in a region and part free
has no legal place at most of the sites that the legaliser tries:

```
floorplan (by name):  a 25,684 logic cells, b 25,774, without a channel 8,823 carry halves
                      and 1,197 voted to a channel by their nets
```

`flow/partition.py` now sorts every placeable cell. A cell takes its group from its name;
one without a usable name takes the group of most of its neighbours on nets of at most 32
users; the halves of a carry cell, a carry chain, and a flip-flop fed by a lone logic output
are joined into one cluster, which goes whole to the group of most of its members. With this
both placers legalise the half regions in minutes (heap placer 257 s, static placer 311 s
on the netlist of run 14), where before the heap placer failed and the static placer had
not finished after 40 minutes.

On the netlist of run 14, halves that meet at column 63/64 did not route on seed 1 (static
or heap placer; lowest overuse about 2,050 and 8,670). Halves that share a band of 16
columns (columns 0 to 71 and 56 to 126) routed on seed 2 with both capture clocks met for
the first time (cap_a 129.68 MHz, cap_b 128.27 MHz), while seed 1 turned upwards after 1,754
overused wires. The congestion map of seed 1 put the overuse in channel A's engine back
beside the band, on the equalizer products and the resampler lanes as before.

Run 15 then placed the merged design of commit f7f6b62 (engine long paths registered, the
triggers in, 42,786 LUT4 and 43,015 flip-flops, 6,300 flip-flops more than run 14) with that
floorplan on four seeds. The placement estimates of the engine rose (65.78, 55.77, 79.88 and
85.70 MHz) but no seed routed: the lowest overuse was 1,777 (seed 3, iteration 22) and
2,580 (seed 4, iteration 21), and every seed was rising when it was stopped.

## Run 16: capture boxes, and routing comparisons on the netlist of run 15

The same netlist was placed four ways on one core each, with `--router2-heatmap`:

| Variant | Seed | Routed | clk_engine | cap_a | cap_b | clk_eth_rx |
|---|---|---|---|---|---|---|
| no floorplan | 1 | no, 1,970 overused at iteration 30, 10,485 at 49 | (82.29 placed) | (94.53) | (99.98) | (99.45) |
| halves, band 16 columns, capture boxes | 1 | yes, 57 iterations | 72.67 | 113.05 | 105.25 | 137.99 |
| same | 2 | yes, 97 iterations | 69.42 | 123.89 | 124.42 | 145.01 |
| halves, band 32 columns, capture boxes | 1 | yes, 57 iterations | 85.51 | 99.12 | 111.66 | 145.92 |

Targets: clk_engine 90 MHz, cap_a, cap_b and clk_eth_rx 125 MHz. No hold violation was
reported. The capture boxes hold each capture and its record buffers against its ADC's pins
(columns 0 to 22 or 102 to 126, rows 40 to 95, which hold 27 block RAM sites in EBR rows 46,
70 and 82 for the 24 of the buffers); they are groups of their own in the partition, so no
cluster straddles a box. Without a floorplan the two engines overlap in the middle of the
device, where the map of the unplaced run put the overuse (columns 40 to 80, rows 8 to 32).

The engine's worst path in the band-32 run is now the phase tracker's recursion (2.74 ns of
logic and 8.95 ns of routing through the lambda read and its carry chain). The capture
clocks miss on paths from the target side of their register bridges, which the partition
still put with the control unit by name, and on the alignment state into the trigger and
record logic. In the band-16 runs the engine missed on the register read, from an engine
register into `u_control.engine_bridge`: synthesis had named the engine's read logic and
output registers after the bridge's net, so the partition placed them with the control unit.

Fixes for run 17: the bridges' target sides join the capture groups, and a cell named after
a net outside the channels is placed by its neighbours unless its source line lies outside
the channel units too. `placement_run16.png` shows the band-32 run: channel A blue, channel
B orange, capture boxes in deeper shades, host and control green (row 0 at the top, where
the RGMII pins are).

## Run 17: three seeds route, engine at 84 to 87 MHz, `make release` at 7779e1f

The netlist of commit 7779e1f (triggers, the self-timed Ethernet reset, the engine's
boundaries registered and its register reads as and-or terms: 42,615 LUT4, 7,730 CCU2C,
43,673 flip-flops) was placed with the partition of commit a27d9bf, halves sharing 32
columns (`FLOORPLAN_BAND=16`). Seeds 1, 2 and 3 routed (116, 69 and 62 iterations); seed 4
reached 161 overused wires at iteration 41 and then rose to 9,361 by iteration 92, and was
stopped. Two more runs with a band of 16 columns on seeds 1 and 2 routed as well.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Band 16, seed 1 | Band 16, seed 2 |
|---|---|---|---|---|---|---|
| clk_engine | 90 MHz | 87.22 | 84.20 | 86.47 | 85.03 | 86.58 |
| cap_a | 125 MHz | 119.19 | 119.22 | 112.13 | 109.91 | 109.27 |
| cap_b | 125 MHz | 106.35 | 126.09 | 122.62 | 111.21 | 129.08 |
| clk_eth_rx | 125 MHz | 164.93 | 142.71 | 143.47 | 149.39 | 148.59 |
| clk_eth_tx | 125 MHz | 138.24 | 154.42 | 154.75 | 140.21 | 149.45 |
| clk_control | 50 MHz | 84.28 | 82.11 | 80.50 | 76.51 | 57.94 |

`scripts/check_utilization.py` counted 64,848 logic cells (77.5 %), 43,673 flip-flops, 196
DP16KD and 114 MULT18X18D. No hold violation was reported. The crossing check on seed 1
passed with 2,487 crossing paths; the trigger times between the captures reach 2.42 ns
against their 7 ns bound.

The engine misses by 3 to 7 %, now on the phase tracker's own recursion (seed 1: the lambda
head of channel A's loop, 2.96 ns of logic and 8.50 ns of routing; seed 3 `open_b`, 1.88 ns
and 9.69 ns) and on the sweep's cell-valid fan-out into the eyes (seed 2, 1.24 ns and 10.64 ns).
The capture clocks miss by 1 to 15 % on three kinds of path, each with about 7.5 ns of
routing: the register read of capture from the bridge's address through the read multiplexer
(seven levels), the record-start enable (`start_pending`), and, on seed 1, a path from the
synchronized reset of one trigger handshake into the enable of the other's hold register,
which crossed the device twice (the handshake cells were placed beside channel B, synthesis
had merged the two handshakes' identical reset synchronizers, and their users sat beside
channel A).

Fixes for run 18: the trigger handshakes go into a box halfway between the captures, the
capture boxes widen to 31 columns (a third of their logic used), and the crossing assignment
of the loop is shortened again (commits 11c55dc and 6b0b85f). `placement_run17.png` shows
seed 1.

## Run 18: every seed routes, the engine meets 90 MHz on two, `make release` at 21c874c

The netlist of commit 21c874c adds a kept copy of the loop's lambda head beside the phase
tree of UI b and the shorter crossing-assignment recursion (42,525 LUT4, 4,750 PFUMX,
7,728 CCU2C and 43,679 flip-flops after synthesis), and the floorplan of commit 21c874c: halves sharing 16 columns, capture
boxes of 31 columns. A first attempt at this run also put both trigger handshakes in a box
of their own between the captures (columns 56 to 70, rows 60 to 95); the static placer then
did not finish its final strict legalisation on any of the four seeds within 16 minutes,
where run 17 took under two, so the box was dropped and the handshakes are free again.

All four seeds routed (82, 95, 73 and 87 iterations), with 64,752 logic cells (77.4 %),
43,679 flip-flops, 196 DP16KD and 114 MULT18X18D. No hold violation was reported, and the
crossing check passed on every seed with 2,487 crossing paths.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_engine | 90 MHz | 84.82, failed | 67.93, failed | 91.38 | 92.93 |
| cap_a | 125 MHz | 118.48, failed | 127.05 | 101.17, failed | 115.92, failed |
| cap_b | 125 MHz | 126.25 | 130.09 | 113.07, failed | 119.70, failed |
| clk_eth_rx | 125 MHz | 129.52 | 153.54 | 134.30 | 141.02 |
| clk_eth_tx | 125 MHz | 141.40 | 134.50 | 122.87, failed | 145.92 |
| clk_control | 50 MHz | 75.19 | 82.60 | 76.77 | 75.20 |
| clk_ref | 25 MHz | 326.26 | 331.67 | 332.01 | 262.47 |

No seed meets every clock, so the release is not met. The worst paths:

```
seed 1 clk_engine  u_front.u_edge.slot_current4 of channel B      1.84 ns logic,  9.95 ns routing
seed 2 clk_engine  u_front.u_loop.lambda_queue of channel B       2.67 ns logic, 12.05 ns routing
                   (one hop of 6.01 ns, term_a (99,36) -> (95,42))
seed 3 cap_a       bridge address -> capture read multiplexer      1.31 ns logic,  8.58 ns routing
seed 4 cap_b       bridge address -> capture read multiplexer      1.29 ns logic,  7.06 ns routing
seed 1 cap_a       trigger candidate, synchronous reset (LSR)      1.94 ns logic,  6.50 ns routing
seed 3 clk_eth_tx  rst_eth_tx into a reset synchronizer            0.86 ns logic,  7.28 ns routing
```

The engine now meets its clock where the loop and the edge finder of both channels are
placed compactly; on seeds 1 and 2 single routes of 3 to 6 ns inside channel B's front
remain, with the phase tracker's recursion and the edge finder's slot logic at 2 to 3 ns of
logic. The capture clocks miss on the register read of capture: the address bits from the
bridge fan out to the 17-way read multiplexer of 32 bits, and a hop between neighbouring
tiles takes 2.8 to 3.8 ns. That read is a single cycle today; splitting it over two cycles,
with copies of the address per byte, is the next fix, and it was not made in this run. The
Ethernet transmit clock missed once, on the reset of a packet buffer's read side, routed
from row 83 to row 11.

Across runs 16 to 18 the engine went from 69 to 85 MHz (run 16, floorplan), 84 to 87 MHz on
every seed (run 17, registered unit boundaries and the engine's read logic kept in its
channel) and 91.38 and 92.93 MHz on two seeds (run 18, the loop head and the crossing
assignment), against 55 to 61 MHz before. The capture clocks, at 92 to 105 MHz before the
floorplan, reached 99 to 124 MHz with the capture boxes (run 16), 106 to 129 MHz with the
bridges in the boxes (run 17) and 101 to 130 MHz with the wider boxes (run 18).
`placement_run18.png` shows seed 4.

## Run 19: the review fixes in capture, a cluster the partition split, `make release` at d8ffd22

The netlist with the review fixes of capture (commits 2400760 to facb0c6; 42,698 LUT4, 4,718 PFUMX,
7,749 CCU2C and 43,687 flip-flops) stopped the placers with the floorplan of run 18. The static placer did
not finish its final strict legalisation on any of the four seeds within 10 minutes (run 18
had finished it in under two), and a heap placer run on seed 1 said why:

```
ERROR: Unable to find legal placement for cell 'align_arm_a_LUT4_Z' of type 'TRELLIS_COMB'
after 10001 attempts, check constraints and utilisation.
```

The partition joined a flip-flop to the logic cell feeding its data input only when that
output had no other load, but the packer pairs them in one slice also when it has. This
logic cell of the control unit, which also feeds other loads, shares its slice with the
first flip-flop of capture A's alignment-arm crossing, which the partition held in the
capture box. The partition now joins a flip-flop to the logic cell that feeds its data
input for outputs of up to eight loads (commit d8ffd22). With that both placers legalised
seed 1 in the usual time, and the same netlist placed without the capture boxes also
legalised. The trigger-handshake box of the first attempt at run 18 most likely failed
the same way.

`make release` at d8ffd22 (64,977 logic cells, 77.7 %): seeds 1 and 3 routed (64 and 110
iterations). Seeds 2 and 4 legalised, then stopped printing after iteration 5 of the
simulated-annealing refinement and were stopped after 21 minutes without a line; why the
refinement stalls was not found.

| Clock | Target | Seed 1 | Seed 3 |
|---|---|---|---|
| clk_engine | 90 MHz | 79.38, failed | 93.01 |
| cap_a | 125 MHz | 119.12, failed | 109.69, failed |
| cap_b | 125 MHz | 119.79, failed | 101.21, failed |
| clk_eth_rx | 125 MHz | 144.74 | 149.66 |
| clk_eth_tx | 125 MHz | 136.48 | 136.69 |
| clk_control | 50 MHz | 83.79 | 83.11 |
| clk_ref | 25 MHz | 331.67 | 378.93 |

No hold violation was reported, and the crossing check passed on both routed seeds (2,487
crossing paths). The engine's worst path on seed 1 is the engine reset itself, a fabric net
of thousands of synchronous resets routed across the half in one hop:

```
Info:   clk-to-q  0.40  0.40 Source rst_engine_TRELLIS_FF_Q.Q
Info:    routing  11.92  12.31 Net rst_engine (55,74) -> (90,19)
```

A reset tree of registered copies per unit, or fewer synchronous resets on data
registers, is the next fix for the engine; on seed 3 the worst engine path is again in the
edge finder of channel B's front (1.94 ns of logic, 8.81 ns of routing). The capture clocks
miss as in run 18, on the register read of capture and on record-start enables (cap_a 7.81 ns
of routing into `record_start`'s enable on seed 3). `placement_run19.png` shows seed 3.

## Run 20: the reset tree and the three-cycle capture read, without the site regions

`make release` on an integration of the reset tree, the three-cycle capture register
read, the registered eye-bank adder and the per-seed time limit (50 minutes) used
67,042 logic cells (80 %). Seed 1 missed every fast clock (cap_a 108.90, cap_b 110.14,
clk_eth_tx 120.12, clk_eth_rx 116.02, clk_engine 76.00 MHz), seed 2 met cap_b only,
and seed 4 stopped printing in the refinement at iteration 5, as in run 19. The run's
build folder was lost with its machine before its critical paths were read, so this
record keeps only the figures above, which were read from the logs while it ran.

## Run 21: block sites owned by one group, every seed routes, only the engine loop misses, `make release` at 3267496

The refinement of nextpnr swaps a cell with the cell on the site it picks without
checking the second cell's region, so a block RAM could be pushed out of its region
and, with no site of its region within reach, the refinement searched for ever (the
stalls of runs 19 and 20). Every block RAM and multiplier site now belongs to exactly
one group, the engine fronts have boxes beside their multipliers, and the trigger
handshakes are placed by clock with their own capture. The same commit carries the
review-row fixes in capture and control, the input delays and the reset tree.

All four seeds placed and routed, in about 17 minutes each, side by side, with no stall:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 18 best |
|---|---|---|---|---|---|---|
| cap_a | 125 | 125.93 | 136.22 | 125.74 | 125.55 | 127.05 |
| cap_b | 125 | 131.56 | 116.46 | 119.27 | 114.06 | 130.09 |
| clk_engine | 90 | 80.17 | 83.21 | 84.90 | 79.10 | 92.93 |
| clk_eth_rx | 125 | 138.62 | 145.48 | 149.19 | 156.13 | |
| clk_eth_tx | 125 | 156.69 | 153.78 | 162.97 | 145.33 | |
| clk_control | 50 | 91.86 | 82.28 | 88.75 | 85.61 | |

Logic cells 67,582 (80 %), flip-flops 47,091, 196 of 208 EBR, 114 multipliers. No hold
violation; the crossing check passed on all four seeds (2,489 crossing paths each).
Seed 1 meets every clock except the engine. The capture clocks, whose one-cycle
register read limited runs 16 to 19, now miss only on cap_b of seeds 2 to 4, on the
trigger decision (`decision_clear`, a 24-bit compare, into the clock enables of the
buffer owner's notice, 7.3 ns of routing of 8.6 ns on seed 2).

The hard-place table of seed 1 (`scripts/hard_paths.py`, run on the routed delays after
its reading of the floorplan was mended) shows every place met except the loop:

```
  place            ch  clock        setup ns  logic  route levels  hold ns  status
  loop             a   clk_engine      -1.36   2.34  10.13      8     0.36  FAILED
  loop             b   clk_engine      -0.73   2.49   9.35      6     0.36  FAILED
  dfe              a   clk_engine       2.94   1.74   6.43      4     0.36  met
  dfe              b   clk_engine       1.96   1.76   7.39      5     0.36  met
  record reads     a   clk_engine       2.69   4.62   3.80      2     0.36  met
  record reads     b   clk_engine       3.15   1.86   6.10      8     0.36  met
  multipliers      a   clk_engine       1.18   2.32   7.61      6     0.67  met
  multipliers      b   clk_engine       2.29   2.52   6.30      6     0.67  met
  record select    a   clk_engine       2.69   4.62   3.80      2     0.36  met
  record select    b   clk_engine       3.50   4.62   2.99      2     0.36  met
  eye adder        a   clk_engine       7.73   0.57   2.80      0     0.63  met
  eye adder        b   clk_engine       7.18   0.57   3.36      0     0.80  met
```

The engine's worst paths are inside the fronts' recursions on every seed: channel A's
crossing assignment (`bank_read` to `queue_count`, 3.84 ns on one route of `bank_data`
across 19 columns, seed 1) and channel B's loop (`term_b` to `nu_over`, `lambda_tree`
and `nu_under`, seeds 2 to 4). On seed 2 the loop path crosses two nets derived from
the lambda queue's read pointer with 157 and 71 loads and 3.6 and 3.5 ns to their far
loads: the queue select decoded once and spread over every bit of the period
correction. The fix that this names is in the RTL: a registered copy of the decoded
select per group of bits (or the select taken a cycle earlier), and the crossing
assignment's bank data registered beside its loads. Neither was made before this
record. The check of the I/O cells failed on every seed on a merge fault of the
script (an arc list converted twice), which was mended and then passed on the run's
SDF files of seeds 1 and 2.

![placement of seed 1](placement_run21.png)

## Run 22: every seed stops in the final legalisation, `make release` at bce5be8

The first run with the registered bank heads and pair head of the engine front. All
four seeds were stopped by the 35-minute limit in the static placer's strict
legalisation, the step after the analytical placement:

```
Info: overlap: COMB=9.8%, FF=2.5%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 67363 cells...
check_timing: build/pnr/seed1: FAIL: did not finish: stopped at the time limit, in placement, no report
```

The legaliser places the largest clusters first and then rips up and retries, in
ever wider searches, while a region has too few free legal sites for what is left of
it. A count of the logic sites of the floorplan's boxes (a script run before placement
on the same netlist) gave 11,952 logic cells of capture A and front A on the 14,856
sites of their two overlapping boxes (80 %), and 11,802 on 15,744 for channel B
(75 %). The front's registers added since run 21 were a few hundred cells, so run 21
had already been close to the limit. The fix moves the lower edge of both front boxes
from row 40 to row 28, which gives the pair of boxes 18,376 and 19,528 sites (66 % and
61 %), and `flow/floorplan.py` now prints that density before every placement.

## Run 23: front boxes from row 28, every clock met on one seed but cap_a, `make release` at 156d175

The same commit carried the λ queue read decided a cycle ahead (the engine front met
120 MHz out of context at 127.00, 127.26 and 129.52 MHz, `runs/ooc_front`). Every
seed legalised; seeds 1, 2 and 4 routed, and seed 3 was stopped in routing with its
overuse growing again after iteration 61.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| cap_a | 125 | 107.49 | 127.80 | stopped | 130.38 |
| cap_b | 125 | 135.67 | 130.80 | stopped | 114.46 |
| clk_engine | 90 | 91.38 | 79.06 | stopped | 74.33 |
| clk_eth_rx | 125 | 127.29 | 139.33 | stopped | 132.66 |
| clk_eth_tx | 125 | 132.29 | 139.28 | stopped | 141.34 |
| clk_control | 50 | 66.73 | 71.68 | stopped | 80.42 |

Logic cells 68,134, flip-flops 47,527, 196 EBR, 114 multipliers. The crossing check
passed on the three routed seeds. On seed 1 every hard place of the engine was met
(loop setup slack 0.44 and 0.52 ns, the smallest 0.44 ns). The failing paths were
short in logic and long in routing, with detours between close tiles:

```
seed 1 cap_a   holdoff words to their own enable   1.24 ns logic, 8.06 ns routing
               routing 3.48 Net ...decision_clear..._B1[0] (20,93) -> (22,92)
seed 2 engine  access_select to the engine's read word  1.29 ns logic, 11.35 ns routing
               routing 7.68 Net u_channel_a.u_engine.access_select[1] (42,74) -> (41,65)
seed 4 engine  term_a through the ν chain to nu_under   2.48 ns logic, 10.98 ns routing
               routing 4.56 Net ...u_loop.term_a[17] (29,55) -> (30,55)
seed 4 cap_b   holdoff words to their own data input    1.91 ns logic, 6.83 ns routing
```

A second copy of the run without the front boxes (fronts held only in their halves,
seeds 1 and 2) legalised, but neither seed finished routing within the limit, so the
boxes stay. The fixes that followed: router2's timing-driven rip-up (`--tmg-ripup`),
because the router had resolved congestion on nets with no slack to spare; the
holdoff tests of capture as flags loaded with the holdoff words, so that no compare
lies between the words and their own enable; and the engine's register read from
four registered groups, answered a cycle later.

## Run 24: timing-driven rip-up, every clock met on seed 1, `make release` at 4d749b7

Run 23's netlist (same RTL, synthesis stage reused by content) with router2's
timing-driven rip-up and a seed limit of 50 minutes. Seeds 1 and 2 routed; seeds 3
and 4 were stopped in routing, with the overuse rising again after iteration 90 (as
seed 3 of run 23 without the rip-up).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| cap_a | 125 | 131.29 | 127.52 | stopped | stopped |
| cap_b | 125 | 143.97 | 134.35 | stopped | stopped |
| clk_engine | 90 | 90.80 | 89.65 | stopped | stopped |
| clk_eth_rx | 125 | 127.29 | 137.23 | stopped | stopped |
| clk_eth_tx | 125 | 132.29 | 139.28 | stopped | stopped |
| clk_control | 50 | 69.02 | 68.30 | stopped | stopped |

Seed 1 meets every clock, hold included, the first seed of the project to do so, and
the crossing check passed on seeds 1 and 2. Every hard place of seed 1 is met, the
loop with the least slack (0.21 and 0.35 ns setup):

```
  place            ch  clock        setup ns  logic  route levels  hold ns  status
  loop             a   clk_engine       0.21   2.56   8.34      6     0.36  met
  loop             b   clk_engine       0.35   2.49   8.27      6     0.36  met
  dfe              a   clk_engine       1.64   1.99   7.48      5     0.36  met
  multipliers      a   clk_engine       1.30   3.64   6.17      2     0.50  met
  record reads     b   clk_engine       2.38   1.65   7.08      7     0.36  met
```

Seed 2 missed the engine clock by 0.35 MHz on the record log's word select, a
counter of the engine's state machine at row 78 driving a select of results placed
about row 41 and back into the log register at row 74:

```
routing  4.19  4.59 Net u_channel_b.u_engine.log_keep_LUT4_B_Z_LUT4_Z_C[0] (88,78) -> (98,41)
routing  2.72 10.08 Net u_channel_b.u_engine.log_write_data_..._D[3] (108,41) -> (92,74)
1.29 ns logic, 9.86 ns routing
```

The fixes that followed, together with run 23's capture holdoff flags and engine
register read: the log word is selected in two registered halves and joined a cycle
later. The routing of seeds 3 and 4 was not examined beyond the router's overuse
figures.

![placement of seed 1](placement_run24.png)

## Run 25: the holdoff flags, the engine register read and the log select, `make release` at c933aa3

Seeds 2 and 3 routed and met every clock but clk_engine, each by about 0.4 MHz;
seeds 1 and 4 were stopped in routing at the 50-minute limit.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| cap_a | 125 | stopped | 138.91 | 130.34 | stopped |
| cap_b | 125 | stopped | 125.63 | 128.72 | stopped |
| clk_engine | 90 | stopped | 89.60 | 89.53 | stopped |
| clk_eth_rx | 125 | stopped | 142.05 | 142.47 | stopped |
| clk_eth_tx | 125 | stopped | 133.55 | 128.85 | stopped |
| clk_control | 50 | stopped | 81.77 | 83.77 | stopped |

The capture clocks are met on both routed seeds, with the holdoff flags, and neither
capture path of runs 23 and 24 appears. The crossing check passed on both. The two
engine misses are a recursion each, again with most of the delay in routing:

```
seed 2  eye bank forwarding, from_far through the increment to the saturation flag
        routing 4.65 Net ...g_bank[1].u_bank.base_PFUMX_Z_12_C0[2] (37,29) -> (39,26)
        2.16 ns logic, 9.00 ns routing
seed 3  ν update, nu_under through its limit chain to nu_over
        routing 2.95 Net u_channel_b.u_engine.u_front.u_loop.nu_under[9] (85,55) -> (85,56)
        2.83 ns logic, 8.34 ns routing
```

The router's log shows why seeds 1 and 4 did not finish. On seed 1 the overuse fell
to about 30 wires by iteration 177 while the count of nets failing timing rose, and
the timing-driven rip-up then tore up enough routes for the overuse to climb again
(475 at iteration 297, 3,423 at 310). The same happened on seeds 3 and 4 of run 24.
The rip-up closes the detours of a seed whose timing is nearly met and keeps a seed
with many failing nets from converging. The fix that followed acts on seed 2's path:
the eye bank's saturation flag is taken from the base, off the increment's carry chain.
The ν update was not changed.

## Run 26: every clock met on three seeds, `make release` at 24317f5

The eye bank's saturation flag taken from the base was the only change from run 25.
All four seeds routed (27 to 38 minutes each), and seeds 1, 2 and 4 meet every clock,
hold included. `make release` passed every check and packed the bitstream of seed 1.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| cap_a | 125 | 125.74 | 132.00 | 130.63 | 125.93 |
| cap_b | 125 | 128.12 | 139.16 | 131.58 | 125.41 |
| clk_engine | 90 | 90.73 | 91.17 | 89.29 | 90.13 |
| clk_eth_rx | 125 | 137.89 | 130.31 | 129.85 | 129.25 |
| clk_eth_tx | 125 | 134.39 | 139.20 | 129.85 | 139.59 |
| clk_control | 50 | 70.26 | 72.97 | 75.86 | 74.83 |

```
check_timing: runs
  build/pnr/seed1  committed  met
  build/pnr/seed2             met
  build/pnr/seed3             FAILED  missed clk_engine 89.29
  build/pnr/seed4             met
check_timing: 3 of 4 runs met timing, PASS
check_crossings: build/pnr/seed1: 2489 crossing paths, PASS   (and seeds 2 to 4)
check_io_cells: build/pnr/seed1: PASS                         (and seeds 2 to 4)
hard_paths: build/pnr/seed1: PASS
ecppack --compress build/pnr/seed1/sda_top.config build/pnr/seed1/sda_top.bit
```

Logic cells 68,314 (81.7 %), flip-flops 47,907, 196 of 208 EBR, 114 multipliers. The
crossing paths reach at most 6.43 ns (a capture notice into the engine clock, bound
10 ns). The hard places of seed 1, from the routed delays:

```
  place            ch  clock        setup ns  logic  route levels  hold ns  status
  loop             a   clk_engine       0.21   2.66   8.24      6     0.36  met
  loop             b   clk_engine       0.09   2.28   8.74      6     0.36  met
  dfe              a   clk_engine       2.07   1.65   7.39      5     0.36  met
  dfe              b   clk_engine       2.01   1.99   7.11      5     0.36  met
  record reads     a   clk_engine       3.49   4.62   3.00      2     0.36  met
  record reads     b   clk_engine       2.73   1.47   6.91      6     0.36  met
  window to lanes  a   clk_engine       5.31   0.70   5.10      1     0.65  met
  window to lanes  b   clk_engine       5.20   0.95   4.97      3     0.63  met
  multipliers      a   clk_engine       0.66   4.29   6.16      3     0.67  met
  multipliers      b   clk_engine       0.72   3.64   6.75      2     0.49  met
  record select    a   clk_engine       3.49   4.62   3.00      2     0.36  met
  record select    b   clk_engine       3.22   4.62   3.26      2     0.36  met
  eye adder        a   clk_engine       6.95   0.57   3.59      0     0.63  met
  eye adder        b   clk_engine       6.29   0.57   4.25      0     0.67  met
```

The margins are thin. The engine clock is met by 0.13 to 1.17 MHz, the loop of
channel B by 0.09 ns, and cap_b of seed 4 by 0.41 MHz. Seed 3 misses the engine
clock on the ν update of channel B (`term_b` to `nu_scaled`, 2.94 ns logic and
8.26 ns routing), the recursion that also limited seed 3 of run 25. A change
elsewhere in the design can move any of these seeds across the line, as runs 24 and
25 show. The loop's ν update has no slack left to give without a change of the
recursion itself.

Seed 1 before and after the work of runs 22 to 26:

| Clock | Target | Run 21, 3267496 | Run 26, 24317f5 |
|---|---|---|---|
| cap_a | 125 | 125.93 | 125.74 |
| cap_b | 125 | 131.56 | 128.12 |
| clk_engine | 90 | 80.17 | 90.73 |
| clk_eth_rx | 125 | 138.62 | 137.89 |
| clk_eth_tx | 125 | 156.69 | 134.39 |
| clk_control | 50 | 91.86 | 70.26 |
| seeds meeting every clock | | 0 of 4 | 3 of 4 |

This is the release run. It was made with `make release` in a clean clone of
24317f5 with an empty build folder (synthesis, four seeds, every report check and
the bitstream). The release testbench runs of the same commit are recorded in
`runs/tb`, and CI in the README. Not run at the release commit: `make area`
(per-unit logic, last at 0454faa), the out-of-context runs of the units (the engine
front last at 52c22da, the whole engine at cee2d8c), and the I/O cell check on a
packed design outside `make pack`, which CI runs.

![placement of seed 1](placement_run26.png)

## Run 27: the first integration of the mask unit, stopped in placement, `make release` at 8a122c6

The first tree with the mask unit (before its timing and area changes) and the
restructured ν update. Synthesis gave 53,287 LUT4, 8,918 CCU2C, 880
TRELLIS_DPR16X4, 55,465 FF and 200 DP16KD, against 45,853, 7,829, 532,
47,907 and 196 in run 26. The packer then needed 96 % of the logic cells:

```
Info: 	          TRELLIS_FF:   55465/  83640    66%
Info: 	        TRELLIS_COMB:   80710/  83640    96%
Info: overlap: COMB=35.1%, FF=15.7%, RAM=49.2%, MUL=34.2%
```

The run was stopped by hand during the analytical placement of all four seeds,
because a placement this full says nothing about the timing of the final tree
and the seeds held four cores that the unit work needed. Synthesis of the mask
modules alone (yosys `synth_ecp5`, one module as top) gave, per channel, 2,088
LUT4 and 280 CCU2C in the check, 1,506 LUT4 and 112 DPR16X4 in the mask sets,
464 LUT4 in the count banks and 356 LUT4 and 70 CCU2C in the failing-UI store.
The sets' per-set valid bits were dropped afterwards (the reset marks both sets
stale, which reads through to the staging set), and the check now takes the eye
lanes' differences and bins from the equalized eye.

## Run 28: the mask unit at 94 % of the logic cells, no seed closes, `make release` at c0c1a39

The first full run of release 2.0: the mask unit after its timing changes, the
ν update of 72936a7 and the held resync request. Synthesis gave 52,169 LUT4,
8,790 CCU2C, 880 TRELLIS_DPR16X4, 5,981 PFUMX, 54,817 FF, 200 DP16KD and 114
MULT18X18D. The pins, clocks and floorplan regions are those of release 1.0
(`git diff 24317f5 c0c1a39 -- constraints flow/floorplan.py flow/partition.py`
is empty).

```
Info: 	        TRELLIS_COMB:   79268/  83640    94%
Info: Strict legalising 78496 cells...
Info: HPWL after legalise: 820363.000000 (delta: 279127.812500)
Info: Max frequency for clock              '$glbnet$clk_engine': 49.41 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock               '$glbnet$cap_b_clk': 110.34 MHz (FAIL at 125.00 MHz)
```

All four seeds stopped at the 50-minute limit (`check_timing: 0 of 4 runs met
timing, FAIL`). Seeds 3 and 4 stopped in the static placer's strict
legalisation, the failure of run 22 at 80 % box density. Seeds 1 and 2
left it, but the legaliser moved cells far enough to add half of the wire
length (541,000 to 820,000), and before routing clk_engine reached 49.41 and
48.50 MHz and the capture clocks 110 to 124 MHz. The router started with
about 24,000 and 17,000 overused wires and 6,800 and 8,000 nets failing timing,
and stopped at the limit after 16 and 19 iterations with 37,060 and 33,386
overused wires and 12,269 and 13,000 failing nets, so no report was written and
the crossing, I/O cell and hard-place checks had no routed design to read.
The cause is the size of the design, not a single path: 94 % of the logic
cells, against 81.7 % in run 26, leaves the boxes of the floorplan too full to
legalise near the analytical placement.

| | Run 26 (24317f5) | Run 28 (c0c1a39) |
|---|---|---|
| logic cells | 68,314 (81.7 %) | 79,268 (94 %) |
| FF | 47,907 | 54,817 |
| EBR | 196 | 200 |
| clk_engine, seed 1 | 90.73 MHz routed | 49.41 MHz before routing |
| seeds meeting every clock | 1, 2, 4 | none |

The next run needs the logic back near the 80 % of run 26, about 11,000 logic
cells fewer, before a seed can close. The mask unit takes about 5,500 of them
per channel, so the fix is in its structure (the mask sets' flags and read
paths, the check's eight barrel shifts and compares, the per-record slot
counters) and in logic that release 1.0 spends elsewhere (known issue 1). No
placement picture is kept of this run.

## Run 29: the mask sets in block RAM, 89 % of the logic cells, stopped in routing, `make release` at c2ac6b4

Run 28 named the size of the mask unit as the cause. Commits 012a10a and c2ac6b4
moved the three mask sets into one EBR per channel (copy at COMMIT, no valid or
stale flags), dropped the asynchronous reset of counters that every record start
clears, derived the samples total from the UI total, had the engine read the limits
in lane order and the equalized eye hand its window flags to the check, and wrote the
check's short compares and slot increments as logic. Synthesis gave 49,654 LUT4,
8,586 CCU2C, 656 TRELLIS_DPR16X4, 5,789 PFUMX, 54,425 FF, 202 DP16KD and 116
MULT18X18D. Two of the multipliers were not meant: the lane order of the limit reads,
written as `21 * ((p + 3 - turn) % 3)`, became a multiplier and a modulo on each
channel's mask-set read address (fixed at c15a462 with a table of steps). The pins,
clocks and floorplan regions are those of release 1.0 (`git diff 24317f5 c2ac6b4 --
constraints flow/floorplan.py flow/partition.py` is empty).

```
Info: 	        TRELLIS_COMB:   74777/  83640    89%
Info: Max frequency for clock              '$glbnet$clk_engine': 73.56 MHz (FAIL at 90.00 MHz)
Info:     iter=40 wires=1513967 overused=415 overuse=416 tmgfail=578 archfail=NA
Info:     iter=72 wires=1568751 overused=16997 overuse=17330 tmgfail=9467 archfail=NA
```

Every seed left the static placer's legalisation this time (two of run 28's did
not), and the wire length after refinement was 546,000 to 557,000 against 503,000 in
run 26. Before routing clk_engine reached 73.56, 71.20, 74.08 and 71.48 MHz on seeds
1 to 4 (88.53 MHz on seed 1 of run 26, which routed at 90.73), and cap_a of seeds 3
and 4 110.20 and 123.73 MHz. The router brought the overused wires down to 415, 253,
1,261 and 1,627 (iterations 40, 56, 26 and 23), and from there the timing-driven
rip-up, with 2,000 to 9,000 nets failing timing, raised them again to 16,997, 5,823,
19,012 and 19,841 at the 50-minute limit. No seed wrote a report, so the crossing,
I/O cell and hard-place checks had nothing to read (`check_timing: 0 of 4 runs met
timing, FAIL`).

| | Run 26 (24317f5) | Run 28 (c0c1a39) | Run 29 (c2ac6b4) |
|---|---|---|---|
| logic cells | 68,314 (81.7 %) | 79,268 (94 %) | 74,777 (89 %) |
| FF | 47,907 | 54,817 | 54,425 |
| EBR | 196 | 200 | 202 |
| seeds through legalisation | 4 | 2 | 4 |
| clk_engine before routing, seed 1 | 88.53 MHz | 49.41 MHz | 73.56 MHz |
| seeds meeting every clock | 1, 2, 4 | none | none |

The cause is still the size: at 89 % of the logic cells the placement gives the
engine's paths about 72 MHz, and the router's timing rip-up does not converge with
thousands of failing nets. A further 5,000 to 6,000 logic cells would have to go to
reach run 26's density. The unintended multiplier was removed before the next run.

## Run 30: the release candidate of release 2.0, stopped in routing, `make release` at c15a462

The only RTL change from run 29 is the table of steps for the lane order of the
limit reads, which took the two unintended multipliers out. Synthesis gave 49,659
LUT4, 8,594 CCU2C, 656 TRELLIS_DPR16X4, 5,758 PFUMX, 142 L6MUX21, 54,425 FF, 202
DP16KD and 114 MULT18X18D. `git diff 24317f5 c15a462 -- constraints flow/floorplan.py
flow/partition.py` is empty. The run shared the machine with the release testbench
builds, the out-of-context runs and a CI run (load 15 to 46 on 15 cores), so each
seed got less of a core than in run 29 and reached fewer router iterations.

```
Info: 	        TRELLIS_COMB:   74806/  83640    89%
Info: Max frequency for clock              '$glbnet$clk_engine': 83.45 MHz (FAIL at 90.00 MHz)
check_timing: 0 of 4 runs met timing, FAIL
```

| Seed | clk_engine before routing | cap_a, cap_b before routing | fewest overused wires | at the limit |
|---|---|---|---|---|
| 1 | 64.71 MHz | 116.50, 114.21 MHz | 969 (iteration 33) | 7,118, 3,918 nets failing timing |
| 2 | 83.45 MHz | 123.55, 123.12 MHz | 1,166 (27) | 6,539, 3,339 |
| 3 | 72.43 MHz | 119.16, 122.79 MHz | 455 (45) | 6,908, 5,936 |
| 4 | 83.45 MHz | 130.68, 124.81 MHz | 1,314 (33) | 6,161, 2,748 |

Every seed legalised and stopped at the 50-minute limit in routing, as in run 29,
so no report, crossing, I/O cell or hard-place check could be made and no bitstream
was packed. The estimates of seeds 2 and 4, 83.45 MHz, are the best clk_engine
figures of release 2.0, still 6.55 MHz below the target, and cap_a and cap_b miss
125 MHz before routing on three seeds.

A diagnostic route of run 29's seed 2 without the timing-driven rip-up (nextpnr run
by hand with the flags of `flow/pnr.sh` less `--tmg-ripup`, 100-minute limit) did
not converge either: the overused wires fell to 167 at iteration 61, rose again from
iteration 70 on and reached 27,811 at iteration 124, when it was stopped. The
congestion at 89 % of the logic cells is therefore the limit, not the rip-up.

Runs 27, 28 and 29 were three attempts, each acting on the cause that the run
before it named (the first integration, the timing changes of the mask unit, and
the reduction of the mask unit by 4,500 logic cells), and run 30 is the release
candidate. Every clock target of release 2.0 stays unmet, and the cause is the
density of the design. No placement of release 2.0 has closed the engine clock.

## Run 31: release 2.0 at 79 % of the logic cells, routed to zero overuse but not ended, `make release` at 80e8939

Runs 28 to 30 named the density as the cause. Commit 80e8939 cuts the design by
8,755 logic cells with every result kept (Budgets section, Logic cells) and
fixes the mask defects of known issues 16, 20, 21 and 24. Synthesis gave 43,378
LUT4, 7,647 CCU2C, 634 TRELLIS_DPR16X4, 4,430 PFUMX, 56 L6MUX21, 50,528 FF, 202
DP16KD and 114 MULT18X18D. `git diff 24317f5 80e8939 -- constraints
flow/floorplan.py flow/partition.py` is empty. The run shared the machine with
the golden rebuild, the release testbench runs and a CI run (load 10 to 16).

```
Info: 	        TRELLIS_COMB:   66051/  83640    78%
floorplan: capture and front a, 10239 logic cells on 18376 sites (56 %)
Info: Max frequency for clock              '$glbnet$clk_engine': 84.77 MHz (FAIL at 90.00 MHz)
Info:     iter=767 wires=1356502 overused=0 overuse=0 tmgfail=275 archfail=NA
check_timing: 0 of 4 runs met timing, FAIL
```

| Seed | clk_engine before routing | cap_a, cap_b before routing | fewest overused wires | at the limit |
|---|---|---|---|---|
| 1 | 84.77 MHz | 112.01, 122.19 MHz | 33 (iteration 130) | 11,151 overused, 12,754 nets failing timing |
| 2 | 76.34 MHz | 114.55, 109.72 MHz | 1 (113) | 1 overused, 272 failing |
| 3 | 77.37 MHz | 108.39, 114.82 MHz | 0 (147) | 0 overused, 275 failing |
| 4 | 72.25 MHz | 109.79, 116.88 MHz | 0 | 0 overused, 234 failing |

| | Run 26 (24317f5) | Run 30 (c15a462) | Run 31 (80e8939) |
|---|---|---|---|
| logic cells | 68,314 (81.7 %) | 74,806 (89 %) | 66,051 (79.0 %) |
| FF | 47,907 | 54,425 | 50,528 |
| EBR | 196 | 202 | 202 |
| wire length after refinement, seed 1 | 503,000 | | 507,585 |
| clk_engine before routing, best seed | 88.53 MHz | 83.45 MHz | 84.77 MHz |
| fewest overused wires | 0 | 455 | 0 |
| seeds meeting every clock | 1, 2, 4 | none | none |

The density is no longer the limit: the capture and front boxes hold 56 % and
52 % against 67 % and 61 % in run 26, three seeds route to one overused wire or
none, and the wire length is that of run 26. What keeps the router going is
timing: router2 with `--tmg-ripup` rips up the nets that fail timing in every
iteration and does not end while 234 to 275 nets fail, so every seed was stopped
at the 50-minute limit without a report and no crossing, I/O cell or hard-place
check could be made, nor a bitstream packed. Before routing the engine clock is
5 to 18 MHz short on every seed and cap_a and cap_b 3 to 17 MHz short, where
release 1.0 was 1.5 MHz short before routing and met after it.

To name the failing paths, seeds 3 and 4 were placed and routed again by hand
with the flags of `flow/pnr.sh` less `--tmg-ripup` (same netlist, seeds and
floorplan, 50-minute limit, not a release run). Both routed to zero overused
wires (iterations 110 and 84) and wrote their reports:

```
seed 3: clk_engine 71.43 MHz, cap_a 98.15 MHz, cap_b 114.47 MHz (FAIL)
seed 4: clk_engine 76.24 MHz, cap_a 116.25 MHz, cap_b 115.41 MHz (FAIL)
clk_eth_rx 150.67 / 145.94, clk_eth_tx 149.45 / 147.97, clk_control 74.61 / 71.28 MHz (PASS)
```

| Clock | Worst path (seeds 3 and 4) | Delay | Routing |
|---|---|---|---|
| clk_engine | channel A's mask store `group_markers` through the store's frozen and room logic to the record control's `mask_release` | 14.00 and 13.12 ns | 10.74 and 9.67 ns |
| cap_a | `write_address` through `resync_event` to `decision_unsync` (record flags) | 10.19 and 8.60 ns | 7.69 and 6.11 ns |
| cap_b | `request_write` and `level_reached` through `own_next` to the reset of `candidate_time` (trigger) | 8.74 and 8.67 ns | 6.61 and 6.54 ns |

The engine path is the one that the engine back out of context already showed as
its worst (7.91 and 8.09 ns at 120 MHz): a flag of the mask store, a chain of
about ten LUTs, into the record control's release logic, placed across the
channel's half, so three quarters of it is routing. The capture paths are
control paths of the triggers and record flags that the capture cuts left
unregistered. The next run acts on these: register the mask store's release and
frozen flags at the record control's end (a cycle more from MASK_RELEASE to
the clear, which goes through the specification and the model), and register the trigger
and resync decisions of the capture ahead of their loads. Without the rip-up the
routes end, so the timing-driven rip-up is not what stops the design; the paths
above are.

## Run 32: every seed routes, each misses by at most 1.7 MHz, `make release` at a2072b4

Run 31 stopped every seed on timing without a report. Routes of seed 3 without the
timing rip-up (`PNR_TMG_RIPUP=0`, diagnostic only) and `scripts/timing_paths.py`, which
lists every failing endpoint of a routed run by where its path starts and ends, gave 187
failing clk_engine endpoints, 11 of cap_a and 6 of cap_b. Commit a2072b4 acts on each
group: the mask store's decision loop (14 levels, the second UI decided without the
first, no carry chain or write enable after the decision), the record control's take
decisions registered a cycle ahead and its header select from its own copy, the loop's
limit sums held unclamped with the clamp applied on reading them, kept limit copies in
the crossings and one-hot slot selects in the edge finder, and the capture's record end
and word valid flags from registers. The flash buffer lost its read bypass, because the
capture change had moved it into a capture group by the partition's vote (25 EBR in
24 sites, the floorplan stopped). `git diff 24317f5 a2072b4 -- constraints
flow/floorplan.py flow/partition.py` is empty.

```
Info: 	        TRELLIS_COMB:   66263/  83640    79%
check_timing: 0 of 4 runs met timing, FAIL
check_crossings: build/pnr/seed1: 2489 crossing paths, PASS   (seeds 2 to 4 alike)
check_io_cells: build/pnr/seed1: PASS                          (seeds 2 to 4 alike)
```

| Seed | clk_engine before routing | clk_engine | cap_a | cap_b | clk_control | routing ended at |
|---|---|---|---|---|---|---|
| 1 | 76.70 | 88.29 | 132.59 | 124.39 | 59.06 | iteration 113 |
| 2 | 82.60 | 86.60 | 129.58 | 128.42 | 69.08 | iteration 298 |
| 3 | 83.02 | 87.37 | 126.39 | 137.67 | 66.96 | iteration 142 |
| 4 | 83.89 | 90.03 | 124.16 | 131.72 | 66.62 | iteration 145 |

Every seed finished with zero overused wires and no net failing in the router's view,
so the rip-up ended on each, and every check ran. The Ethernet clocks met on all
seeds and no hold path was reported. What is left is a few endpoints a seed:

| Seed | Failing groups (setup slack) |
|---|---|
| 1 | loop B `clamped_over` to `lambda_queue` and `nu` (-0.21, -0.08 ns, 8 levels, 8.16 ns routing); `reg_addr` to `access_refused` (-0.17 ns, 10 levels); `open_generation` to the `open_first` enables (-0.07 ns, 8 levels); cap_b `count_entry` to the synchronous reset of `count_base_2` (-0.04 ns, 4.42 ns of it one route) |
| 2 | loop A and B `clamped_over` to `lambda_queue` (-0.44 to -0.02 ns) |
| 3 | channel B's mask store decision (-0.33 ns, 13 levels); loop `clamped_over` and `clamped_under` to `lambda_queue` and `nu` (-0.29 to -0.10 ns) |
| 4 | cap_a `level_reached_1` through `own_next` to the synchronous reset of `candidate_time` (-0.05 ns) |

Hard places of seed 1: loop A 0.39 ns and loop B -0.21 ns (target 0.5 ns), DFE 1.95
and 1.39 ns, multipliers 0.39 and 0.06 ns, mask check 1.84 and 0.21 ns, hold 0.32 ns or
more. The first hop of the worst loop path is the 1.47 ns route from `clamped_over` to
the 34 selects of the biased limit, where each flag drives every bit.

| | Run 26 (24317f5) | Run 31 (80e8939) | Run 32 (a2072b4) |
|---|---|---|---|
| logic cells | 68,314 (81.7 %) | 66,051 (79.0 %) | 66,263 (79.2 %) |
| seeds that finish routing | 4 | 0 | 4 |
| best clk_engine | 91.17 MHz | none reported | 90.03 MHz (seed 4) |
| seeds meeting every clock | 1, 2, 4 | none | none |

The next run acts on these: four copies of each clamp flag, a quarter of the bits each;
the count base and the own candidate time masked instead of selected, so that their
valid and fire terms reach data inputs instead of a synchronous reset; and the
generation compare of the record control made in the take cycle. The mask store's
decision and the register decode were not changed again.

## Run 33: one seed meets clk_engine, every seed misses one clock by less than 2.7 MHz, `make release` at ff81afe

Commit ff81afe acts on run 32's reports: four copies of each clamp flag of the loop, the
capture's count base and own candidate time masked instead of selected (no synchronous
reset on their deep terms), and the record control's generation compare made in the
take cycle. Synthesis gave 66,164 logic cells in `make pack`. CI passed at ff81afe
(249 passed, 0 failed, 774 s) beside the run.

| Seed | clk_engine before routing | clk_engine | cap_a | cap_b | clk_control | routing ended at |
|---|---|---|---|---|---|---|
| 1 | 80.94 | 87.57 | 141.36 | 133.30 | 50.33 | iteration 155 |
| 2 | 80.13 | 87.47 | 125.64 | 124.94 | 52.88 | iteration 164 |
| 3 | 76.70 | 89.40 | 124.78 | 143.78 | 50.20 | iteration 138 |
| 4 | 80.53 | 90.42 | 126.61 | 132.68 | 49.47 | iteration 96 |

Every seed routed and reported, crossings (2,489 paths) and I/O cells pass on all four,
no hold path failed. The loop paths of run 32 are gone (loop B 0.26 ns on seed 1), and
the failing groups are now spread over many places, each within 0.35 ns:

| Seed | Failing groups (setup slack) |
|---|---|
| 1 | edge finder A `cross3` through the rank decode to the synchronous reset of `slot_position4` (-0.31 ns, 12 levels); loop A multiplier 0 to multiplier 3 (-0.03 ns, the phase recursion) |
| 2 | engine back B scheduler `head_pair` to `distance_fit` and `entry_fit` (-0.32 to -0.09 ns, 10 and 11 levels); mask store B decision (-0.00 ns, 14 levels); cap_b count read (-0.00 ns) |
| 3 | mask store A decision (-0.07 ns, 14 levels); edge finder B (-0.07 ns); `reg_addr` to `access_refused` (-0.06 ns, 13 levels); cap_a `hit` to `aligned` (-0.01 ns) |
| 4 | clk_control: the host bus address through the RESYNC decode and the arm to the arm synchronizer of capture B (-0.21 ns, 9 levels, 17.76 ns of routing across the device) |

clk_control had 9 to 19 MHz of margin in run 32 and the same logic; its one path
crosses from the host to a capture's synchronizer, so its length follows where the
placer puts the two ends. Hard places of seed 1: loop and multipliers A -0.03 ns, loop B
0.26 ns, DFE 2.47 and 0.37 ns, mask check 0.46 and 1.08 ns. The mask store's decision
and the register refusal were already changed for the next run when this one ended
(commit 14982a2, run 34).

## Run 34: clk_engine within 0.02 MHz on seed 4, `make release` at 14982a2

Commit 14982a2 acts on the mask store's decision, the most frequent failing group of
runs 32 and 33: the room and its flags after each outcome (first UI, lone UI, pair) are
made from the needs beside the decision, which then only picks one (the decision no
longer the worst path of the store out of context, 164.47 MHz against 120), and the
register refusal becomes an or of one term a region. `make pack` gave 66,409 logic
cells. CI passed at 14982a2 (249 passed, 0 failed, 759 s).

| Seed | clk_engine before routing | clk_engine | cap_a | cap_b | clk_control | routing |
|---|---|---|---|---|---|---|
| 1 | 74.23 | 88.27 | 139.35 | 138.97 | 65.30 | ended, iteration 184 |
| 2 | 73.22 | - | - | - | - | diverged, 7,929 overused wires at iteration 107, stopped at the limit |
| 3 | 70.04 | 88.53 | 140.96 | 124.92 | 64.01 | ended, iteration 199 |
| 4 | 73.22 | 89.98 | 139.86 | 143.08 | 56.44 | ended, iteration 258 |

Before routing the engine clock reads 6 to 10 MHz lower than in run 33, but after
routing the routed seeds come out as high or higher. Seed 4 fails on one endpoint by
0.00 ns (a register of channel B's mask store through 12 levels), every other clock met.
Seed 1 fails on channel A's mask store decision (-0.22 ns, 11 levels, 8.99 ns of
routing) and on channel B's window shift into the scheduler's distance stage
(-0.05 ns, 13 levels); seed 3 on `back_start` fanning out across channel A (-0.18 ns,
one level, 10.72 ns of routing) and on a capture B register read (-0.01 ns). Hard places
of seed 1: loop 0.60 and 0.02 ns, DFE 3.15 and 1.92 ns, multipliers 0.60 and 0.02 ns,
mask check -0.22 and 0.73 ns. Crossings (2,489 paths) and I/O cells pass on seeds 1, 3
and 4.

The configuration of seed 1, packed for the update slot by hand (1,867,017 bytes) with
the golden image rebuilt in this clone (1,850,968 bytes, equal to run 26's), assembles
into a flash image that `check_flash_image.py` passes. It is not a release image.

## Run 35: seed 2 meets every clock, `make release` at 51485fc

Commit 51485fc adds one change to run 34's tree: the capture arm leaves the control
unit from a register (run 33 seed 4 missed clk_control on it). `make pack` gave 66,393
logic cells, and CI passed at 51485fc (249 passed, 0 failed, 725 s).

```
check_timing: runs
  build/pnr/seed1  committed  FAILED  missed clk_engine 89.14
  build/pnr/seed2             met
  build/pnr/seed3             FAILED  missed clk_engine 89.21
  build/pnr/seed4             FAILED  missed clk_engine 89.95
check_timing: 1 of 4 runs met timing, FAIL
```

| Seed | clk_engine before routing | clk_engine | cap_a | cap_b | clk_control | routing ended at |
|---|---|---|---|---|---|---|
| 1 | 80.53 | 89.14 | 134.66 | 135.17 | 68.99 | iteration 83 |
| 2 | 74.58 | 90.03 | 132.42 | 137.21 | 72.87 | iteration 134 |
| 3 | 77.07 | 89.21 | 138.70 | 136.39 | 71.25 | iteration 106 |
| 4 | 73.56 | 89.95 | 133.56 | 137.95 | 70.67 | iteration 99 |

Seed 2 is the first placement of release 2.0 that meets every clock (clk_eth_rx 130.99,
clk_eth_tx 155.06 MHz), with no hold violation, crossings and I/O cells passing. Every
seed routed and passes the crossing (2,489 paths) and I/O cell checks. Each of the other
seeds misses clk_engine on a single group:

| Seed | Failing group |
|---|---|
| 1 | `record_number` to the mask sets' `record_at`, one endpoint, -0.11 ns (8 levels, 8.70 ns of routing): the eye instants of the mask limit reads computed from the record number in the read cycle |
| 3 | channel A's mask store decision from the registered open flag, six endpoints, -0.10 ns (10 levels) |
| 4 | loop A's phase tree (`tree_fresh`) into multiplier 3, one endpoint, -0.01 ns |

Hard places of seed 1: loop 0.23 and 0.15 ns (target 0.5 ns, not met), DFE 2.36 and
1.69 ns, multipliers 0.23 and 0.15 ns, mask check 0.99 and 1.84 ns. The next run
registers the three eye instants from the record number, which is steady for a cycle
before the reads begin (commit f1148ba).

## Run 36: every seed stops in the final legalisation, `make release` at f1148ba

Commit f1148ba registers the three eye instants of the mask limit reads from the record
number (run 35 seed 1's one failing endpoint); `make pack` gave 66,323 logic cells and
the partition the same groups and EBR counts as run 35 (replayed by hand on the packed
netlist). CI passed at e9e74e2 with this RTL (249 passed, 0 failed, 828 s).

```
check_timing: runs
  build/pnr/seed1  committed  FAILED  did not finish: stopped at the time limit, in placement, no report
  build/pnr/seed2             FAILED  did not finish: stopped at the time limit, in placement, no report
  build/pnr/seed3             FAILED  did not finish: stopped at the time limit, in placement, no report
  build/pnr/seed4             FAILED  did not finish: stopped at the time limit, in placement, no report
```

All four seeds finished the static placer's analytic iterations at about the overlap of
run 35 (COMB 9.9 to 10.0 %, FF 2.8 to 3.1 %) and then stayed in `Strict legalising 70066
cells` from about six minutes after their start to the 50-minute limit; in run 35 that
step took a small part of a 20-minute run. The capture and front boxes held 56 % and
52 %, as in run 35. This is the stall of run 22 and known issue 3, at far lower box
density, so its cause is not the density of the boxes; this run gives no timing figure
for f1148ba, and no fix of the stall was made. The run shared the machine with the
coverage and full-length runs, the CI run and `make area` (load up to 23 at the start
of its placement).

## Run 37: the stall of runs 22 and 36 was a LUT5 pair split between the capture boxes

Every seed of run 36 stayed in the static placer's strict legalisation because one
cluster of the packer had no legal place. The partition had put the two LUTs of a LUT5
in the control unit's arm logic into capture A and capture B, whose boxes have no tile
in common. nextpnr places a cluster whole with every cell in its own region, and the
static placer's strict legalisation retries a cluster without any attempt limit, so it
searched without end and printed nothing. The heap placer, run with the same floorplan
on the same netlist, has a limit and names the cell; on the netlist of 51485fc it
placed in 526 s.

```
Info: Strict legalising 70066 cells...        (static, seed 1, last line for 11 minutes)
ERROR: Unable to find legal placement for cell 'u_control.arm_LUT4_C_Z_TRELLIS_FF_CE_Q_PFUMX_Z_BLUT_LUT4_Z'
       of type 'TRELLIS_COMB' after 148314281 attempts           (heap, f1148ba)
```

The partition's cluster rule took the ports of nextpnr's former slice cell (`FXA`,
`FXB`, `OFX0`, `OFX1` as driver ports). The packed cells of nextpnr 0.11 join the two
LUTs of a LUT5 at `F1` and a wider mux at `FXA` and `FXB`, so no such cluster was ever
joined. The two cells of this pair have only the yosys cell library as source line, so
each took the group of its neighbours: capture A's resync acknowledge for one, logic
voted into capture B for the other. Synthesis maps the logic around the arm differently
at 51485fc, where this pair does not exist. The netlist of bce5be8, synthesized again,
has two LUT5 pairs of the engine reset split the same way, so run 22 stopped on this
fault as well and not on the 80 % of its boxes: with the mended partition, seed 1 of
that netlist with the floorplan of bce5be8 passed `Strict legalising 67363 cells` (the
count of run 22's log) in its eighth minute, and was then stopped by hand in the
refinement.

Commit 6eb2cfb joins clusters by the inputs that the packer connects only inside one
(`FCI`, `F1`, `FXA`, `FXB`, the `DI` of a paired flip-flop and the write ports of
distributed RAM) and by the names of a carry cell's and a distributed RAM's parts.
Commit a761163 adds `scripts/check_regions.py`, which replays the floorplan on the
packed netlist before placement (flow document, section Regions):

| Netlist, partition | Clusters split between regions | With free cells | Check |
|---|---|---|---|
| bce5be8 (run 22), its own | 4, two with no common tile | 22 | FAIL |
| 51485fc (run 35), 7f019c1 | 2, both between a half and its front box | 3 | FAIL |
| f1148ba (run 36), 7f019c1 | 3, `u_control.arm` with no common tile | 11 | FAIL |
| f1148ba, 6eb2cfb | 0 | 0 | PASS, about 80 s |

With the partition of 6eb2cfb, `make pnr` ran seeds 1 to 4 of f1148ba's netlist, two
and two side by side. Every seed passed the strict legalisation within six minutes of
its start, against none of four in run 36:

| Seed | Legalisation | Routing | cap_a | clk_engine | Other clocks |
|---|---|---|---|---|---|
| 1 | passed | stopped at the 50-minute limit, overuse 30 at iteration 91, 18,382 at 183 | - | - | - |
| 2 | passed | ended, 24 minutes | 124.02 | 89.77 | met |
| 3 | passed | stopped at the 50-minute limit, no overuse from iteration 200 on, 330 to 550 nets failing timing to iteration 1,040 | - | - | - |
| 4 | passed | stopped at the 50-minute limit, overuse 43 at iteration 73, 16,126 at 179 | - | - | - |

Seed 2 misses each clock on one endpoint: cap_a by 0.06 ns from capture A's
`count_entry` to `decision_early` (6.59 ns of routing), and clk_engine by 0.03 ns from
loop A's multiplier 3 to `term_b` (the phase recursion, hard places loop and multipliers
A). Crossings (2,489 paths) and I/O cells pass on it. Seeds 1 and 4 diverged under the
timing-driven rip-up, as seeds of runs 24, 25 and 34 did, and seed 3 routed without
overuse but the rip-up did not end while nets failed timing (known issue 2). Seeds 3
and 4 ran beside seed 1 and the region check. These are `make pnr` runs, not a release
run, the timing of seeds 1, 3 and 4 was not read, and no bitstream was packed.

## Run 38: four of fourteen seeds meet every clock at 99a8480

Commit 99a8480 carries the five RTL fixes of the receive parser, the record control
and the failing-UI store (a second store block RAM in each channel, 204 EBR) with the
partition of 6eb2cfb. `make release` ran seeds 1 to 4 from a clean clone, and `make pnr`
seeds 5 to 14 from a second clean clone of the same commit (the same netlist, md5
2d1cee52). `make pack` in CI at 41f168c (same RTL) gave 66,450 logic cells (79.4 %),
204 DP16KD and 114 MULT18X18D, and the region check passed with 75 EBR on the 76 sites
of each channel. Every seed passed the placer's legalisation.

| Seed | cap_a | cap_b | clk_engine | clk_eth_rx | clk_eth_tx | clk_control | Checks |
|---|---|---|---|---|---|---|---|
| 1 | 130.09 | 136.31 | 89.81 | 139.45 | 149.84 | 69.79 | clk_engine, one endpoint |
| 2 | 133.35 | 140.65 | 89.06 | 134.86 | 148.48 | 66.76 | clk_engine, one endpoint |
| 3 | 127.83 | 136.67 | 87.89 | 133.92 | 150.49 | 69.49 | clk_engine, two endpoints |
| 4 | 130.96 | 129.25 | 89.14 | 135.83 | 153.63 | 68.86 | clk_engine, two endpoints |
| 5 | 128.25 | 127.31 | 88.03 | 124.75 | 139.35 | 69.94 | clk_engine, clk_eth_rx |
| 6 | 140.21 | 123.56 | 90.76 | 146.35 | 166.00 | 66.36 | cap_b, one endpoint |
| 7 | 133.37 | 127.67 | 90.45 | 141.40 | 142.61 | 71.43 | pass |
| 8 | 127.99 | 148.54 | 90.02 | 136.78 | 158.68 | 65.30 | pass |
| 9 | 138.10 | 128.92 | 89.98 | 129.75 | 164.45 | 66.57 | clk_engine |
| 10 | 141.06 | 132.84 | 90.88 | 129.92 | 157.43 | 70.26 | pass |
| 11 | - | - | - | - | - | - | stopped at the limit in routing, 38 nets failing timing at iteration 325 |
| 12 | 123.96 | 133.89 | 89.69 | 135.89 | 161.84 | 68.59 | cap_a, clk_engine |
| 13 | 130.72 | 130.99 | 90.59 | 137.91 | 150.08 | 64.87 | pass |
| 14 | 131.35 | 132.80 | 89.56 | 138.77 | 146.09 | 66.65 | clk_engine |

Seeds 7, 8, 10 and 13 pass every check: setup and hold of every clock, 2,489 crossing
paths, the I/O cells and the hard-place table. The seeds that miss do so by up to 0.27
ns on one to seven endpoints, each in a group named by earlier runs
(`scripts/timing_paths.py`):

```
seed 1  -0.02 ns  u_channel_b.u_engine.u_front.u_loop.nu[32] -> open_a[19]   route 9.39 levels 6 (loop B)
seed 2  -0.12 ns  u_channel_b.u_engine.reg_addr[13] -> access_refused        route 9.39 levels 8
seed 3  -0.27 ns  u_channel_b.u_engine.reg_addr[14] -> access_refused        route 9.35 levels 9
seed 4  -0.11 ns  channel A back_window fetch -> back scheduler running      route 8.84 levels 11
seed 5  -0.25 ns  channel B mask_store same_as_first -> same_as_second tree  route 8.91 levels 11
seed 6  -0.09 ns  cap_b count_gathered_2[4] -> reg_rdata[18]                 route 5.91 levels 4
```

The hard places of the four passing seeds (setup slack in ns, loop A/B, DFE A/B):
seed 7 0.46/0.06, 1.95/1.18; seed 8 0.02/0.46, 0.57/2.59; seed 10 0.42/0.11,
2.42/1.88; seed 13 0.47/0.07, 2.32/2.44. No seed gives the loop 0.5 ns on both
channels. Hold slack is 0.36 ns or more on every hard place.

Seed 1, the committed seed until then, misses by one endpoint. Seed 10, the passing
seed with the highest clk_engine, became the committed seed, and the three other seeds
of the release, 15, 16 and 17, were fixed before any of them ran (run 39), so that the
other seeds of the release are not chosen from results. Seeds 1 to 4 ran beside
seeds 5 to 7, the CI run and the full-length testbench runs, seeds 8 to 14 beside the
coverage run. The placement picture is seed 10's.

## Run 39: release run at 6bae34d, the committed seed and two of the three others meet every clock

`make release` from a clean clone of 6bae34d (RTL of 99a8480, committed seed 10, other
seeds 15, 16 and 17 fixed before they ran), with `make golden` beside it and
`make flash-image` after both. Synthesis gave the netlist of run 38 (md5 2d1cee52), and
seed 10 repeated run 38's placement and timing exactly (same refinement figures, same
Fmax), so the flow is repeatable from the committed files.

```
check_timing: runs
  build/pnr/seed10  committed  met
  build/pnr/seed15             FAILED  missed clk_engine 89.89
  build/pnr/seed16             met
  build/pnr/seed17             met
check_timing: 3 of 4 runs met timing, PASS
check_crossings: 2489 crossing paths, PASS (every seed)
check_io_cells: PASS (every seed)
hard_paths: build/pnr/seed10: PASS
check_flash_image: PASS
```

| Seed | cap_a | cap_b | clk_engine | clk_eth_rx | clk_eth_tx | clk_control |
|---|---|---|---|---|---|---|
| 10 (committed) | 141.06 | 132.84 | 90.88 | 129.92 | 157.43 | 70.26 |
| 15 | 129.84 | 126.01 | 89.89 | 134.32 | 157.78 | 64.24 |
| 16 | 140.85 | 131.87 | 91.81 | 132.94 | 159.74 | 63.68 |
| 17 | 127.45 | 126.73 | 90.16 | 144.01 | 157.70 | 71.12 |

Seed 15 misses clk_engine by 0.01 ns on four endpoints, channel B's `access_kind` to the
enables of the staged FFE settings (9.47 ns of routing). No hold violation on any seed.
On seed 10 the loop hard places have 0.42 and 0.11 ns of setup slack, below the 0.5 ns
target, the DFE 2.42 and 1.88 ns, the mask check 0.54 and 1.18 ns, and every hard place
0.36 ns of hold slack or more. The bitstream of seed 10 packs (1,875,808 bytes
compressed), and the flash image holds it in the update slot with fast reads at 38.8 MHz
(1,875,812 bytes), the golden image of 24317f5 rebuilt by `make golden` (1,850,968 bytes,
the size of run 26's) and the jump command; `check_flash_image.py` reads both slots back
with every CRC good. The placement is that of run 38 seed 10. The run shared the machine
with the netlist build of the smoke test.

## Run 40: no seed routes at 85.8 % of the logic cells, `make release` at c3ec484

Commit c3ec484 carries the engine back's block store with moves back, the instant limit
and the stream that ends at the first UI left out, with the timing fixes of the
out-of-context runs B1 to B14 (`runs/ooc_back`). `make pack` in CI gave 71,734
TRELLIS_COMB (85.8 %, against 66,450 at 99a8480), 204 DP16KD and 114 MULT18X18D. CI
passed at c3ec484 (297 passed, 0 failed, 931 s).

```
check_timing: runs
  build/pnr/seed10  committed  FAILED  did not finish: stopped at the time limit, in routing, no report
  build/pnr/seed15             FAILED  did not finish: stopped at the time limit, in routing, no report
  build/pnr/seed16             FAILED  did not finish: stopped at the time limit, in routing, no report
  build/pnr/seed17             FAILED  did not finish: stopped at the time limit, in routing, no report
check_timing: 0 of 4 runs met timing, FAIL
```

Every seed placed and the router came down to about 1,000 overused wires by its 30th
iteration (seed 10: 104,239 at iteration 1, 1,418 at 20, 1,001 at 30), then rose again as
the timing-driven rip-up took over (6,835 at 50, 27,722 at 65) and was still rising at
the 50-minute limit (26,000 to 31,000 on the four seeds). Seeds 1 to 6, run beside it
from a second clone on the same netlist with `make pnr`, showed the same curve and were
stopped by hand at 11,000 to 19,000. Runs 28 to 31 at 89 % did not route either, and
runs 32 to 39 at 79 % did, so the cells the fix added are the cause. The scheduler alone
had grown from 1,113 LUT4 at c721ed4 to 2,898: its distances had become equalities with
copies of the base for timing (B10 to B13), which cost about 1,200 LUT4 a channel. The
fix that followed, eabf917, takes the distances in nine bits by subtraction again and
works the instant limit on whole blocks: the scheduler takes 1,636 LUT4, `make pack`
68,482 TRELLIS_COMB (81.9 %), and the engine back out of context 132.05, 125.44, 132.73
and 127.98 MHz on seeds 1 to 4.

## Run 41: routes at 81.9 %, one of seventeen seeds meets every clock, `make release` at eabf917

`make release` from a clean clone of eabf917 (seeds 10, 15, 16 and 17), `make golden`
beside it, and `make pnr` of seeds 1 to 9 and 11 to 13 from a second clean clone on the
same netlist (md5 01adcde5 in both). `make pack` gave 68,482 TRELLIS_COMB (81.9 %).

```
check_timing: runs
  build/pnr/seed10  committed  FAILED  missed clk_engine 89.76
  build/pnr/seed15             FAILED  missed clk_engine 89.40
  build/pnr/seed16             FAILED  did not finish: stopped at the time limit, in routing, no report
  build/pnr/seed17             FAILED  missed clk_engine 89.99
check_crossings: 2489 crossing paths, PASS (seeds 10, 15 and 17)
check_io_cells: PASS (seeds 10, 15 and 17)
hard_paths: build/pnr/seed10: FAIL (loop b -0.03 ns)
```

| Seed | cap_a | cap_b | clk_engine | clk_eth_rx | clk_eth_tx | clk_control |
|---|---|---|---|---|---|---|
| 9 | 146.33 | 139.35 | 90.74 | 141.00 | 161.58 | 57.53 |
| 10 | 136.48 | 125.75 | 89.76 | 129.48 | 155.69 | 57.16 |
| 15 | 132.08 | 143.97 | 89.40 | 134.07 | 130.92 | 58.35 |
| 16 | stopped at the 50-minute limit in routing (6,806 overused wires at iteration 142) | | | | | |
| 17 | 131.08 | 138.48 | 89.99 | 130.60 | 143.74 | 57.54 |

Every seed routed down to a few overused wires within about 30 iterations, unlike run
40. Seed 10 misses on one endpoint, channel B's loop recursion (`tree_fresh` into a
multiplier input, 8.84 ns of routing); seeds 15 and 17 miss on channel B's scheduler,
the move-back target into the base (13 levels, 8.3 to 8.4 ns of routing), and seed 15
also on channel A's loop products. Of the other seeds, 5, 6, 7, 8 and 11 miss
clk_engine at 86.45 to 88.97 MHz (seed 11 also cap_a at 124.73), 1 to 4 were still in
timing-driven routing at the limit, and 12 and 13 were stopped by the limit. Seed 9
meets every clock and hold, its 2,489 crossing paths, I/O cells and hard-place table
pass (loops 0.22 and 0.09 ns, DFE 2.87 and 1.72 ns, every hold 0.36 ns or more), and it
became the committed seed, taken from these results; 15, 16 and 17 stay the three
others, none of which meets every clock. With the committed seed given on the command
line (`make flash-image SEED=9`, seed 9's stage copied from the second clone, every
stage up to date), the bitstream packs (1,899,166 bytes), the update is packed with
fast reads at 38.8 MHz, the golden image of 24317f5 is rebuilt by `make golden` (equal
to run 39's, md5 1a7968aa) and `check_flash_image.py` passes with every CRC good. The
runs shared the machine with the CI run, the release testbench runs and each other.

## Run 42: no routed seed meets clk_engine with the move-back target registered, `make release` at b5860da

Commit b5860da registers the scheduler's move-back target in whole blocks a cycle
before it reaches the base, the path on which seeds 15 and 17 of run 41 missed.
`make release` ran from a clean clone of b5860da (seeds 9, 15, 16 and 17) and `make pnr`
of seeds 1 to 8 from a second clean clone on the same netlist (md5 1c6c119e in both).
The floorplan's region check counts 68,496 logic cells (62,511 of them in the regions).
The golden stage was taken up to date from run 41's rebuild, since `flow/golden.sh` did
not change.

```
check_timing: runs
  build/pnr/seed9   committed  FAILED  did not finish: stopped at the time limit, in routing, no report
  build/pnr/seed15             FAILED  missed clk_engine 87.89
  build/pnr/seed16             FAILED  did not finish: stopped at the time limit, in routing, no report
  build/pnr/seed17             FAILED  missed clk_engine 88.89
check_timing: 0 of 4 runs met timing, FAIL
```

| Seed | cap_a | cap_b | clk_engine | clk_eth_rx | clk_eth_tx | clk_control | Worst clk_engine endpoint |
|---|---|---|---|---|---|---|---|
| 2 | 124.10 | 131.89 | 88.54 | 144.28 | 164.26 | 67.64 | channel A scheduler, entry flag to entry flag, 10 levels |
| 3 | 124.83 | 126.79 | 88.10 | 132.42 | 147.80 | 68.49 | channel A mask store, group compare to the fill count, 11 levels |
| 5 | 128.49 | 133.87 | 89.55 | 129.75 | 155.30 | 63.06 | channel B loop, τ into a multiplier |
| 6 | 126.82 | 127.55 | 88.72 | 138.58 | 143.60 | 69.46 | channel B loop, `head_fresh` |
| 8 | 123.93 | 127.40 | 88.27 | 140.33 | 159.36 | 65.56 | channel A scheduler, head to the flags, 13 levels |
| 15 | 127.86 | 131.68 | 87.89 | 138.37 | 128.63 | 67.34 | channel B scheduler, head to the distance flags, 11 levels |
| 17 | 141.04 | 126.61 | 88.89 | 136.86 | 151.06 | 67.07 | channel A loop, `next_end` into `open_b` |

Seeds 1, 4, 7, 9 and 16 were stopped at the 50-minute limit in routing: each came down
to 44 to 119 overused wires within 50 to 180 iterations and then climbed to tens of
thousands while the timing rip-up worked on thousands of failing nets. The registered
target is gone from the failing paths, but the scheduler's own decision now leads on
three seeds: from the head (`head_pair`) or an entry flag through the lane-sharing test,
the wait for low instants and the advance into the flags of the entries and the distance
stage, 10 to 13 levels with 8.6 to 9.0 ns of routing. The loop and the mask store miss
on the others by 0.06 to 0.24 ns.

Fix that followed (bc0fd20): whether a UI waits for the UI two places ahead is a
register formed from the next pending flags and head, and every flag is classified from
its nine-bit distance for the base as it is and moved on, so that the advance chooses
between two values formed from registers. Out of context at 120 MHz the engine back
then gives 132.05, 131.56 and 129.27 MHz on seeds 2 to 4 (124.55, 129.22 and 127.40 at
b5860da). No bitstream or flash image was made of run 42. `placement_run42.png` shows
seed 15.

## Run 43: the committed seed 10 meets every clock, none of the three others, `make release` at bc0fd20

Commit bc0fd20 registers the scheduler's test of the lane shared with the UI two
places ahead and forms every flag from its distance, the fixes that followed run 42.
`make release` ran from a clean clone of bc0fd20 (seeds 9, 15, 16 and 17) and `make pnr`
of seeds 1 to 8 and 10 from a second clean clone on the same netlist (md5 d2859d3f in
both). The region check counts 68,293 logic cells (203 fewer than at b5860da).

```
check_timing: runs
  build/pnr/seed10  committed  met
  build/pnr/seed15             FAILED  did not finish: stopped at the time limit, in routing, no report
  build/pnr/seed16             FAILED  missed clk_engine 88.80
  build/pnr/seed17             FAILED  missed clk_engine 89.36
check_timing: 1 of 4 runs met timing, FAIL
```

| Seed | cap_a | cap_b | clk_engine | clk_eth_rx | clk_eth_tx | clk_control | Worst clk_engine endpoint |
|---|---|---|---|---|---|---|---|
| 1 | 139.90 | 133.87 | 88.85 | 136.24 | 148.77 | 63.49 | channel B scheduler, entry block through the sixteen-mux move-back pick, 12 levels |
| 2 | 145.84 | 130.82 | 89.21 | 131.65 | 140.31 | 61.85 | channel A loop, `clamped_over` |
| 3 | 128.44 | 133.82 | 89.78 | 125.23 | 167.67 | 59.90 | channel B loop, multiplier into multiplier |
| 4 | 133.60 | 132.19 | 88.79 | 130.17 | 142.80 | 65.27 | channel A loop, `term_under_b` |
| 5 | 126.04 | 136.84 | 89.34 | 132.28 | 150.58 | 61.55 | channel A scheduler base into a flag, and the front's read pointer |
| 8 | 135.21 | 140.43 | 88.83 | 131.37 | 149.63 | 60.38 | channel B scheduler, the distance take through the low flag's subtraction, 10 levels |
| 10 | 125.63 | 132.33 | 90.39 | 143.74 | 150.42 | 60.07 | meets every clock |
| 16 | 138.16 | 136.99 | 88.80 | 140.71 | 165.40 | 64.70 | channel B scheduler from the head (9 levels), and channel A window's fetchable flag (13 levels) |
| 17 | 134.30 | 132.63 | 89.36 | 138.83 | 157.08 | 59.26 | channel A loop, τ into a multiplier |

Seeds 6, 7, 9 and 15 were stopped at the 50-minute limit in routing, after coming down
to 53 to 261 overused wires. Every routed seed but 10 misses clk_engine by 0.02 to
0.15 ns, half of them in the loop (the recursion of known issue 2) and half in the
scheduler and window. Seed 10 meets every clock and hold, its 2,489 crossing paths,
I/O cells and hard-place table pass (loop A 0.05 ns, loop B 0.13 ns, hold 0.36 ns), and
it became the committed seed (3e2da03), taken from these results; 15, 16 and 17 stay
the three others, none of which meets every clock. The committed seed together with
the three others (`check_timing.py` over seeds 10, 15, 16 and 17) gives 1 of 4.
`make flash-image SEED=10` in the release clone packs seed 10 (1,896,227 bytes) and
`check_flash_image.py` passes with every CRC good.

Fix that followed (322afae): the scheduler's move-back pick is the lowest wanting
instant chosen in parallel, the distance stage's low flag is formed from both
subtractions and chosen by the take and the advance, and the window compares both
fetch pointers with the write pointer and lets the fetch choose. `placement_run43.png`
shows seed 10.

## Run 44: the committed seed 9 meets every clock, the three others stop at the limit, `make release` at 985e4d7

Commit 322afae chooses the scheduler's move-back pick in parallel and forms the
distance stage's low flag and the window's fetchable flag from both outcomes of the
late choice, the fixes that followed run 43. The first `make release` at 322afae
stopped in the region check before placement:

```
floorplan: ERROR: too few sites for a_capture DP16KD, 25 cells and 24 sites
check_regions: FAIL
```

The six block RAMs outside the channels (the flash page buffer, the three packet
FIFOs and the transport's two RAMs) have their source line in the cell library, so the
partition placed them by the vote of their neighbours, and on this netlist one of them
went to capture A's box. A block RAM is named after the memory it holds, so 985e4d7
places it by its name (known issue 3). The region check then passes (six block RAMs in
the rest, 6 of 8 sites) and counts 68,054 logic cells. `make release` ran again from the
same clone, now at 985e4d7 (seeds 10, 15, 16 and 17), with synthesis up to date (netlist
md5 ee1e5b3e), and `make pnr` of seeds 1 to 9 from a second clean clone on the same
netlist. The CI run and a netlist smoke test shared the machine for most of the run.

```
check_timing: runs
  build/pnr/seed10  committed  FAILED  missed clk_engine 89.70
  build/pnr/seed15             FAILED  did not finish: stopped at the time limit, in routing, no report
  build/pnr/seed16             FAILED  did not finish: stopped at the time limit, in routing, no report
  build/pnr/seed17             FAILED  did not finish: stopped at the time limit, in routing, no report
check_timing: 0 of 4 runs met timing, FAIL
```

| Seed | cap_a | cap_b | clk_engine | clk_eth_rx | clk_eth_tx | clk_control | Worst clk_engine endpoint |
|---|---|---|---|---|---|---|---|
| 6 | 126.44 | 140.04 | 89.94 | 133.24 | 138.70 | 61.03 | channel B DFE, `sigma1` with 9.20 ns of routing |
| 9 | 132.45 | 130.86 | 90.33 | 129.38 | 162.07 | 62.08 | meets every clock |
| 10 | 139.30 | 140.59 | 89.70 | 131.27 | 158.78 | 62.49 | loop multiplier into multiplier, both channels |

Seeds 1 to 5, 7, 8, 15, 16 and 17 were stopped at the 50-minute limit in routing. Each
came down to between 0 and 314 overused wires (seed 3 to none at iteration 370, seed 17
to 21) and then climbed to thousands while the timing rip-up worked on the failing nets.
No scheduler or window path is among the worst of the three routed seeds. Seed 9 meets
every clock and hold, its 2,489 crossing paths, I/O cells and hard-place table pass
(loop A 0.04 ns, loop B 0.08 ns, DFE 2.10 and 1.57 ns, hold 0.36 ns), and it became the
committed seed (b301f07), taken from these results; 15, 16 and 17 stay the three
others. With the committed seed given on the command line (`make flash-image SEED=9`
in the release clone, seed 9's stage copied from the second clone, every stage up to
date), the bitstream packs (1,889,491 bytes), the update is packed with fast reads at
38.8 MHz, the golden image of 24317f5 (run 41's rebuild, md5 1a7968aa, taken up to
date) is added with the jump command, and `check_flash_image.py` passes with every CRC
good. Runs 41 to 44 are four attempts at the committed seed and one of the three
others, each with a fix from the report of the one before; every one closed the
committed seed and none of the three others. `placement_run44.png` shows seed 9.
