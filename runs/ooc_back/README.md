# Engine back out of context

`engine_back` is synthesized alone with `read_slang` and `synth_ecp5`, with and without `-nowidelut`, and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120 --seed 1`. The target is 120 MHz, a third above the 90 MHz engine clock. `SEED=2 runs/ooc_back/ooc.sh BUILD -nowidelut` repeats a run, and reports and netlists stay in the build folder.

## Result

At commit d332cb3 both variants meet 120 MHz on seed 1 and on seed 2. Seed 3 without wide LUTs misses by 0.01 ns in the scheduler.

| Variant | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- |
| with wide LUTs | 139.5 MHz | 126.7 MHz | not run |
| `-nowidelut` | 127.7 MHz | 128.5 MHz | 119.9 MHz |

| Resource | With wide LUTs | Without |
| --- | --- | --- |
| LUT4 (logic, carry, RAM) | 14,432 (10,406, 3,492, 534) | 14,069 (10,031, 3,504, 534) |
| Flip-flops | 11,977 | 11,977 |
| MULT18X18D | 48 | 48 |
| DP16KD | 52 | 52 |

LUT4 and flip-flops are nextpnr's counts before packing. The 48 multipliers are the 24 resampler products (9-bit tap difference by 12-bit coefficient) and the 24 FFE products (16 by 16), all inferred. The 52 EBR are the two eyes (2 x 8 banks x 2 EBR) and the readout store (4 banks x 5 EBR). The block queue, 64 blocks deep, and the UI queue are in LUT RAM.

The worst paths at d332cb3 are the FFE multiplier (7.2 to 7.9 ns, 3.46 ns of it in the DSP) on seeds 1 and 2 and the scheduler's distance flags (8.34 ns) on seed 3.

At 8d2614c, before the datapath was cut, the worst paths of the four runs were 7.2 to 8.2 ns: the window shift enable with its fan-out, the scheduler from the distance stage or the head pointer to an entry's classification bits, and the eye bank read stage behind the EBR output.

In the first run the whole scheduler recursion sat in one cycle: the distance of every instant went through its classification, the fire and retire decisions and the window advance, and came back through the distance update at 14.5 ns. The fix kept every distance with its classification in registers and formed the classification one block on from the register, so that the advance only selects. Later runs found the same pattern in the loading path and in the fan-out of the advance, which was cut by letting the distance registers lag by the previous advance. The remaining fixes were local: an extra register behind each memory and multiplier, and two-input adds in place of adder trees.

## Datapath reduction

The resampler lanes, the eye banks, the eye binning and the readout store were cut from 11,813 to 7,728 LUT-equivalents per channel (a LUT4 or half a CCU2C or DPR16X4), and the multipliers from 56 to 48. The figures below come from `synth_ecp5 -nowidelut -noflatten` of `engine_back` alone, before at c827c7c (whose engine RTL is that of 8d2614c) and after at d332cb3.

| Unit | Copies | Before, each | After, each | Before, all | After, all |
| --- | --- | --- | --- | --- | --- |
| `resampler_lane` | 8 | 614 | 496 | 4,912 | 3,968 |
| `eye_bank` | 16 | 182 | 89 | 2,912 | 1,424 |
| `eye_memory` | 2 | 310 | 86 | 620 | 172 |
| `eye_sweep` | 1 | 423 | 423 | 423 | 423 |
| `readout_store` | 1 | 603 | 228 | 603 | 228 |
| `engine_back` itself | 1 | 2,343 | 1,513 | 2,343 | 1,513 |
| these units | | | | 11,813 | 7,728 |
| whole engine back | | | | 18,310 | 14,258 |
| Fmax, `-nowidelut`, seeds 1 and 2 | | | | 126.1, 122.6 MHz | 127.7, 128.5 MHz |

An eye bank forwarded the writes of the three hits ahead of a read. Now the compute stage writes the memory directly, so a read misses only the writes of the two hits ahead, and a hit on the cell of one of them is merged into that hit, which adds two or three at once. The hit two cycles ahead is known a cycle early from the eye memory. A saturating add of n equals n saturating increments, and the saturated flag is raised by the add that reaches 2^18 - 1. A bank never merges a hit with a clear, which needs hits and clears of one cell at least three cycles apart. The engine holds that, because a sweep starts only between records, and simulation warns otherwise.

Yosys adds collision logic (about 30 LUTs and 49 flip-flops) to a memory whose read can meet a write of the same address, so that the read returns the old word. The eye banks never use such a read and the readout store is only read by the host, so both memories carry `no_rw_check`. In hardware, a host read of a store entry that a snapshot writes in the same cycle now returns an undefined word instead of the old one.

The taps of every phase sum to 1024, so a lane forms 1024 x1 + h0 (x0 - x1) + h2 (x2 - x1) + h3 (x3 - x1), with three multipliers and no table for h1. The rounding constant rides in the low bits of 1024 x1. The taps are picked from the eleven window samples in three shift steps, and the sums are 19 bits wide, as `gen_coefficients.py` derives from the table. The eye instants are binned in phase order, where rank k sits at lane position k or k + 1, and quarter q takes rank q or q - 1, so the lane choices became 2:1 multiplexers. The amplitude shift keeps only the bits that can reach the bin. The readout store writes a cycle's four entries through one rotation of the banks.

The first version of the setup sorted the phases in front of the scaling adders and fell to 100 to 114 MHz on four seeds, with the worst path inside the scheduler (run 20). The scheduler itself was not changed, and holding the sorted phases from the start brought it back to 122 to 126 MHz, so the longer path in front of the adders had changed how synthesis mapped the rest of the unit.

## Runs

| Run | Commit | Fmax (MHz) | Critical path | LUT4 | FF | MULT18X18D | DP16KD | Change that followed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 48b6530 | 68.9 | instant distance, fit, fire, advance and back to the distance, 14.5 ns | 19,708 | 9,593 | 56 | 54 | classification registered, window shift one cycle after the decision, lane fields registered |
| 2 | before 8b4ad82 | 67.9 | loading an entry: block minus base, limit and classify in series | 18,302 | 10,192 | 56 | 54 | adds of more than two operands split into two-input adds, collector buffer without a memory |
| 3 | 8b4ad82 | 81.8 | eye bank: EBR clock to output 4.26 ns, forwarding mux, incrementer, saturation flag | 19,138 | 10,372 | 56 | 54 | second register behind the eye bank EBR, forwarding from three writes |
| 4 | 8b4ad82 + eye bank read register | 96.3 | count, partial-load decision, beat take and the beat flags | 19,629 | 10,869 | 56 | 54 | beats enter the entries whole |
| 5 | 714eaa3 | 103.7 | block count comparison, advance, distance registers | 18,520 | 10,869 | 56 | 54 | stall test on the previous cycle's fires |
| 6 | 9abe7c2 | 104.1 | block count comparison, advance fan-out of about 290 loads into the distances | 18,742 | 10,870 | 56 | 54 | distances lag by one advance, so the present advance steers only the classification bits |
| 7 | 9abe7c2 + lazy distances | 106.1 | FFE multiplier: 3.19 ns in, 3.07 ns DSP, 2.77 ns out | 18,742 | 10,870 | 56 | 54 | own operand registers and a second product register at every multiplier |
| 7, no wide LUTs | same | 100.6 | clearing, `ui_ready`, UI queue write | 18,314 | 10,870 | 56 | 54 | scheduler enable registered |
| 8 | 647bf72 | 114.9 | head, entry choice, beat distance decrement and classify | 18,681 | 12,652 | 56 | 54 | beat values settled before the entry is chosen |
| 8, no wide LUTs | 647bf72 | 105.8 | same loop | 18,268 | 12,652 | 56 | 54 | as for run 8 |
| 9 | 647bf72 + settled beat | 108.8 | block queue in EBR: its read register is the newest window block, 4.26 ns clock to output and 3.02 ns to the lanes | 18,726 | 12,652 | 56 | 54 | block queue in LUT RAM |
| 9, no wide LUTs | same | 119.6 | block minus base, limit, classify, advance and beat take | 17,940 | 12,652 | 56 | 54 | a distance stage between the instant stage and the beat |
| 10 | toward 52c68fe: distance stage, LUT RAM queue | 116.0 | store read: EBR 4.26 ns, 3.10 ns of routing, bank mux | 19,770 | 12,840 | 56 | 52 | each bank output registered before the bank choice |
| 10, no wide LUTs | same | 99.3 | eye bank forwarding mux and incrementer with 3.44 and 2.33 ns of routing | 18,810 | 12,840 | 56 | 52 | forwarding of the two older writes moved into the read stage |
| 11 | toward 52c68fe: store and eye bank changes | 119.3 | block queue count, full, ready, write, count adder | 19,770 | 12,867 | 56 | 52 | count steps formed ahead and only selected |
| 11, no wide LUTs | same | 118.5 | decision lane choice with 2.45 ns of fan-out, then the 19-bit slicer compare | 18,824 | 12,867 | 56 | 52 | decision lane registered in the z stage |
| 12 | 52c68fe | 127.1 | scheduler: queue and beat control, beat flags, entry flags, 7.87 ns | 20,013 | 12,899 | 56 | 52 | none, target met |
| 12, no wide LUTs | 52c68fe | 123.8 | scheduler: head, fire, distance flags, 8.08 ns | 18,844 | 12,899 | 56 | 52 | none, target met |
| 12, seed 2 | 52c68fe | 115.6 | clear hold from the sweep to `block_ready` and the block queue write, 1.9, 2.4 and 2.3 ns of routing | 20,013 | 12,899 | 56 | 52 | blocks enter the queue through a register, hold registered in the window |
| 12, seed 2, no wide LUTs | 52c68fe | 120.4 | not examined | 18,844 | 12,899 | 56 | 52 | as for run 12, seed 2 |
| 13 | 4e00f8c | 128.9 | window shift enable into the block queue read | 19,281 | 12,901 | 56 | 52 | none |
| 13, no wide LUTs | 4e00f8c | 120.6 | window shift enable and its fan-out, 2.1 and 2.3 ns of routing | 18,888 | 12,901 | 56 | 52 | none |
| 13, seed 2 | 4e00f8c | 125.6 | FFE multiplier: coefficient register 3.61 ns away, 3.07 ns DSP | 19,281 | 12,901 | 56 | 52 | none |
| 13, seed 2, no wide LUTs | 4e00f8c | 120.6 | queue count, fire decisions, entry classification | 18,888 | 12,901 | 56 | 52 | none |

| 14 | 83dcf91 | 120.6 | coefficient table, six LUT levels after the phase register | 20,006 | 12,949 | 56 | 52 | table in two steps |
| 14, no wide LUTs | 83dcf91 | 121.6 | not examined | 18,913 | 12,949 | 56 | 52 | none |
| 14, seed 2 | 83dcf91 | 109.2 | block queue count, crowded comparison on a carry chain, advance, entry flags, 9.15 ns | 20,006 | 12,949 | 56 | 52 | crowded flag registered |
| 14, seed 2, no wide LUTs | 83dcf91 | 120.7 | not examined | 18,913 | 12,949 | 56 | 52 | none |
| 15 | fff32ed | 130.8 | not examined | 20,025 | 12,950 | 56 | 52 | none |
| 15, no wide LUTs | fff32ed | 120.8 | not examined | 18,878 | 12,950 | 56 | 52 | none |
| 15, seed 2 | fff32ed | 134.2 | not examined | 20,025 | 12,950 | 56 | 52 | none |
| 15, seed 2, no wide LUTs | fff32ed | 119.9 | snapshot write strobe through the store write crossbar into the EBR, 2.47 ns of fan-out | 18,878 | 12,950 | 56 | 52 | none taken; passes in run 16 |
| 16 | e9b5f55 | 127.3 | scheduler, UI queue to entry flags, 7.86 ns | 17,967 | 13,806 | 56 | 52 | none |
| 16, no wide LUTs | e9b5f55 | 124.6 | window shift enable, 2.20 and 2.19 ns of routing, 8.03 ns | 17,911 | 13,806 | 56 | 52 | none |
| 16, seed 2 | e9b5f55 | 127.5 | resampler multiplier, 3.56 ns to the DSP, 7.84 ns | 17,967 | 13,806 | 56 | 52 | none |
| 16, seed 2, no wide LUTs | e9b5f55 | 124.0 | FFE sum to the decision-lane register, 8.06 ns | 17,911 | 13,806 | 56 | 52 | store writes registered beside the banks, for the margin lost in run 15 |
| 17 | f7c5e5f | 129.7 | not examined | 19,059 | 13,905 | 56 | 52 | none |
| 17, no wide LUTs | f7c5e5f | 125.5 | not examined | 17,890 | 13,905 | 56 | 52 | none |
| 17, seed 2 | f7c5e5f | 130.0 | not examined | 19,059 | 13,905 | 56 | 52 | none |
| 17, seed 2, no wide LUTs | f7c5e5f | 119.9 | FFE sum, saturation and the decision-lane choice into one register | 17,890 | 13,905 | 56 | 52 | decision lane chosen in a stage of its own |
| 18 | 8d2614c | 127.3 | window shift enable, 7.85 ns | 18,258 | 14,168 | 56 | 52 | none |
| 18, no wide LUTs | 8d2614c | 126.1 | distance stage flags to the distance flags, 7.93 ns | 17,817 | 14,168 | 56 | 52 | none |
| 18, seed 2 | 8d2614c | 139.7 | eye bank read stage behind the EBR output, 7.16 ns | 18,258 | 14,168 | 56 | 52 | none |
| 18, seed 2, no wide LUTs | 8d2614c | 122.6 | head pointer, UI queue, entry flags, 8.16 ns | 17,817 | 14,168 | 56 | 52 | none |
| 19, no wide LUTs | 3ae7b57 | 128.5 | eye bank merge compare, 7.78 ns | 14,639 | 12,369 | 48 | 52 | none |
| 19, seeds 2 and 3, no wide LUTs | 3ae7b57 | 116.3, 129.0 | not examined | 14,639 | 12,369 | 48 | 52 | none |
| 20, seeds 1 to 4, no wide LUTs | 1597f3b | 100.3, 107.7, 108.3, 113.5 | scheduler, head pointer or queue to the distance and entry flags, 8.8 to 10.0 ns | 14,063 | 11,953 | 48 | 52 | sorted phases held from the start |
| 21, seeds 1 to 3, no wide LUTs | 107a66d | 123.9, 125.9, 121.8 | sweep clear into the eye bank merge, 8.08 ns; scheduler; eye memory next hit into the merge, 8.2 ns | 14,118 | 11,977 | 48 | 52 | hit and clear apart in the bank, phases shifted out |
| 22, seeds 1 to 3, no wide LUTs | d332cb3 | 127.7, 128.5, 119.9 | FFE multiplier 7.83 and 7.78 ns; scheduler distance flags 8.34 ns | 14,069 | 11,977 | 48 | 52 | none |
| 22, seeds 1 and 2 | d332cb3 | 139.5, 126.7 | FFE multiplier, 7.17 and 7.89 ns | 14,432 | 11,977 | 48 | 52 | none |

Splitting the coefficient table also took about 2,000 logic LUTs off the unit, because the synthesis no longer shares terms of the six-input table across output bits.

## Not checked

On d332cb3 seeds 1 to 3 were run without wide LUTs and seeds 1 and 2 with them. Seed 3 misses by 0.01 ns in the scheduler, which is outside the datapath and is being reworked. Out of context the ports are not timed, so paths from the front's block and UI registers into the window and the scheduler, and from the store to the register bus, are checked only when the engine is placed as a whole. Hold times were not examined separately. The simulators give a store read that meets a write the old word, so the undefined word of the hardware in that case is not simulated.

## Scheduler and collector cut back

At c827c7c the engine back was far above its share of the device, and much of the excess sat in the instant scheduler, the collector and the block queue. Hierarchical synthesis of `engine_back` (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`) gave these units 4,218 LUTs per channel, counting a CCU2C or a DPR16X4 as two.

The scheduler kept a nine-bit distance for every instant in three stages and decremented each one at every window advance. Instants now keep the low eight bits of their first block. Both flags only rise as the window moves on, each at one distance, so an update is an eight-bit subtraction from the base and a compare with a small constant. The beat stage was removed, and entries load from the distance stage. Each UI of a pair travels on the side of its entry's parity (its place in the stream modulo two), so an entry loads from one side without a multiplexer.

UIs now retire in pairs from an even entry. A finished UI waits for its partner, and only the last UI of an odd stream retires alone. The collector therefore reads each side from the two entries of its own parity and no longer holds a lone UI, which removed most of its multiplexers. The block queue moved into two EBR, as the memory budget of the specification plans, with the oldest block in the ram's output register. A block written into an empty queue reaches the window one cycle later than before.

| Unit (LUTs, hierarchical) | c827c7c | e14215f |
| --- | --- | --- |
| `back_scheduler` | 2,855 | 1,519 |
| UI queue (`back_fifo`) | 71 | 71 |
| `back_collect` | 883 | 181 |
| `back_window` | 29 | 29 |
| block queue (`back_fifo`) | 380 | 60 |
| total | 4,218 | 1,860 |
| DP16KD | 0 | 2 |

The out-of-context figures come from `make ooc UNIT=engine_back FREQ=120` for seed 1 and from the same nextpnr command on its netlist for seeds 2 and 3.

| Engine back | c827c7c | e14215f |
| --- | --- | --- |
| Fmax, seed 1 | 126.1 MHz | 128.1 MHz |
| Fmax, seed 2 | 122.6 MHz | 126.3 MHz |
| Fmax, seed 3 | 126.5 MHz | 123.8 MHz |
| logic cells (`TRELLIS_COMB`) | 18,579 | 16,181 |
| LUT4, CCU2C, DPR16X4 after synthesis | 13,789, 1,747, 89 | 11,935, 1,683, 25 |
| flip-flops | 14,168 | 13,860 |
| DP16KD | 52 | 54 |

The worst paths at e14215f are the sweep's cell counter into `chunk_saturated` (seed 1, 7.80 ns), the FFE multiplier behind its coefficient register (seed 2, 7.92 ns) and the scheduler from `head_pair` through the advance decision into the entry flag enables (seed 3, 8.08 ns, 6.24 ns of it routing). The same scheduler loop limited c208c99 to 114.7 MHz on seed 1, when the head still moved by single UIs. At fb4d008, with the head moving by pairs, the loop took 7.71 ns. Commits ad6ac84 and b3c33c6 add only a simulation check in the collector and give the same netlist as e14215f.

| Run | Commit | Seed 1 | Seed 2 | Seed 3 | Worst path |
| --- | --- | --- | --- | --- | --- |
| 19 | c208c99 | 114.7 | | | scheduler: entry flags, advance, entry flag enables, 8.72 ns |
| 20 | c8344be | 116.0 | 128.6 | 115.7 | FFE multiplier 4.21 ns from its coefficient register (seed 1), eye bank read (seed 3) |
| 21 | fb4d008 | 129.7 | 125.3 | 128.3 | scheduler loop, 7.71 ns (seed 1) |
| 22 | e14215f | 128.1 | 126.3 | 123.8 | as listed above |

The engine back testbench passes 520 of 520 checks on seeds 1 to 8 and the Icarus smoke run, and catches all 13 of its planted faults. The full records finish in 3,127, 3,111, 6,182 and 3,124 cycles against 3,129, 3,112, 6,184 and 3,124 before. The robust script still warns of instants that fire after their first block left the window in its completion-only records (696 on seed 1 as before, 768 on seed 2 against 795). The top-level testbench passes 28 tests with the known miss `slip`.

Packed for the device with `make pack`, the whole design drops from 75,554 to 70,559 LUTs (90.3 % to 84.4 % of the device) and rises from 190 to 194 EBR of 208. It was not placed and routed, so the effect on the full-size run and on the engine's routed timing is not known.

## Products in the multipliers' own registers

After both cuts were merged, the FFE products (commit 4492eef) and then the resampler
lane products (commit 20ddc86) were moved into the input, pipeline and output registers
of MULT18X18D through `rtl/engine/registered_product.sv`, because `synth_ecp5` keeps
those registers in the fabric. Latency and results are unchanged (engine back bench 130
passed, top-level testbench 28 passed with the known miss `slip`). `runs/ooc_back/ooc.sh`,
seed 1, 120 MHz, default synthesis options:

| Commit | Fmax | Logic cells | FF | MULT18X18D | DP16KD |
| --- | --- | --- | --- | --- | --- |
| 4492eef, FFE only | 135.35 MHz | 19,480 | 12,584 | 56 | 52 |
| 20ddc86, merged, FFE and lanes | 134.93 MHz | 12,696 | 8,765 | 48 | 54 |

With every unused multiplier input tied to a constant, the first version of 4492eef did
not route out of context ("Failed to find a route for arc 571 of net
$PACKER_GND_NET"). The inputs that `synth_ecp5`'s own mapping leaves open are now left
open as well.

## Mask unit

The mask check, the count memory and the failing-UI store sit in the engine back, so `make ooc UNIT=engine_back FREQ=120` covers them. Before the mask unit, at ca76a0b, seed 1 reached 137.0 MHz. The first runs with the mask missed 120 MHz on paths of the mask unit and then, once those were cut, on the scheduler's fire and distance loop, whose routing grew from about 4 to 6.7 ns as the unit took room beside it.

The store decided the second UI of a pair behind the first, with two capacity adds and compares in series and the room update behind them. The room is now kept as registered flags for one to six entries, and the second UI is decided for both outcomes of the first at once. The write-back took its slot and region from the item number by a division by three, which became a carry chain in front of the increment select, and now counts slot and region apart. The lane constants of a record were loaded with an enable decoded from the setup step, which fanned out to every constant (7.75 ns of routing), and now follow their inputs in every cycle. Sharing the equalized eye's differences and bins also took six subtractors and six bin shifters out of the check.

| Run | Code | Seed | Fmax (MHz) | Critical path | LUT4 | FF | DPR16X4 | DP16KD | Change that followed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| M0 | ca76a0b | 1 | 137.0 | not examined | 9,673 | 10,915 | 25 | 54 | none, before the mask unit |
| M1 | 669b4c2 | 1 | 67.7 | store decision: capacity add, compare, second UI, add, compare, room update, 14.8 ns | | | | 56 | room flags |
| M2 | 3f34b58 | 1 | 114.2 | scheduler head pair, fire, distance take, any fire, distance fit, 6.7 ns routing | 11,619 | 13,207 | 87 | 56 | τ written at the port, tried in a copy |
| M2 | 3f34b58 | 2 | 117.9 | scheduler any fire, fire, distance take | 11,619 | 13,207 | 87 | 56 | as above |
| M3 | M2 with τ at the port | 1 | 117.6 | scheduler, as M2 | | | | 56 | none |
| M3 | M2 with τ at the port | 2 | 116.7 | store: second UI's group marker, decision, storing and not-stored count | | | | 56 | second UI decided for both outcomes, counts a cycle later |
| M4 | M3 with both decisions | 1 | 104.2 | write-back item divided by three into the increment select | | | | 56 | slot and region counters |
| M4 | M3 with both decisions | 2 | 124.7 | not examined | | | | 56 | none |
| M5 | M4 with the counters | 1 | 107.0 | setup step decode, load enable of the lane limits, 7.75 ns routing | | | | 56 | constants without enable, eye differences and bins shared |
| M6 | 3faa089 | 1 | 123.8 | window shift into the scheduler's distance take, 6.05 ns routing | 11,254 | 13,051 | 87 | 56 | none, target met |
| M6 | 3faa089 | 2 | 122.0 | window shift into the scheduler's distance take, 6.17 ns routing | 11,254 | 13,051 | 87 | 56 | none, target met |
| M7 | c15a462 | 1 | 124.8 | store: the take decision of a pair into the room count, 8.01 ns | 10,894 | 13,051 | 87 | 56 | none, target met |
| M7 | c15a462 | 2 | 129.1 | window into the scheduler's distance take, 7.74 ns | 10,894 | 13,051 | 87 | 56 | none, target met |

LUT4 and flip-flops are from the synthesis statistics of the run. The unit adds 1,581 LUT4, 318 CCU2C, 62 DPR16X4, 2,136 flip-flops and 2 DP16KD to the back (M6 against M0). M7 is the release candidate of release 2.0, after the compares and slot increments of the check were written as logic and the eye lanes' window flags came from the eye: 360 LUT4 fewer than M6 and 1,907 CCU2C. Seeds 3 and 4 were not run.


## Equalizer, lanes and lane order cut for the 80 % target

The equalizer now feeds its multipliers so that the three products of a UI leave them in one cycle, and its sums are 31 bits wide, as the 14-bit samples of the lanes allow. The lanes take h0 and h3 from a table of 32 folded phases, the instant offsets are scaled from the low phase bit up, and the decision instant sits on lane 3 in every record, so no lane choice follows the lanes. `make ooc UNIT=engine_back FREQ=120` at commit 7d02a47, seeds 1 and 2:

| Run | Commit | Fmax (MHz) | Critical path | TRELLIS_COMB | LUT4 | CCU2C | FF | MULT18X18D | DP16KD |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| C1 | 7d02a47 | 126.41 | mask store, `mask_open` through a carry chain into a flag, 3.22 ns logic and 4.69 ns routing (7.91 ns) | 14,992 | 9,928 | 1,828 | 12,240 | 48 | 56 |
| C1, seed 2 | 7d02a47 | 123.64 | mask store, the same flag, 2.93 ns logic and 5.16 ns routing (8.09 ns) | 14,992 | 9,928 | 1,828 | 12,240 | 48 | 56 |

Synthesis of `engine_back` alone (`read_slang` and `synth_ecp5`, flattened, cells counted as LUT4 + 2 CCU2C + 6 DPR16X4 + 4 per carry chain) went from 16,116 cells at 0fcc839 to 14,990 at 7d02a47. Seeds 3 and 4 were not run, and the DFE and window-to-lane places were not timed with `scripts/hard_paths.py`, which needs the routed whole design. The look-ahead recursion (`sigma1`, `sigma2`, the candidate choice) is unchanged in the RTL, and the decision lane choice ahead of the compare is gone.

## Failing-UI store in two banks

Commit adbb282 gives the failing-UI store a bank for each count bank, one 1,024 x 36 memory in two DP16KD, and drops the frozen term from the store's take decision. `make ooc UNIT=engine_back FREQ=120 SEED=1`, against the same run at 7f019c1:

| Run | Commit | Fmax (MHz) | Critical path | TRELLIS_COMB | LUT4 | PFUMX, L6MUX21 | FF | DP16KD |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| S0 | 7f019c1 | 135.10 | scheduler distance flag into an entry enable, 1.61 ns logic and 5.79 ns routing | 13,962 | 9,152 | 1,482, 72 | 11,678 | 56 |
| S1 | adbb282 | 144.86 | scheduler running flag into the UI queue, 1.51 ns logic and 5.39 ns routing | 14,163 | 9,353 | 1,601, 134 | 11,679 | 57 |

The store adds one flip-flop, the bank bit of its write address, and one DP16KD. The 201 LUT4 more of S1 are within the spread of the mapping: `mask_store` synthesized alone with `synth_ecp5` takes 570 LUT4 at 7f019c1 and 487 at adbb282, and in the hierarchical `make area` its two copies take 464 and 470 LUT4 at 7f019c1 against 534 and 491 at adbb282, while `back_scheduler`, which did not change, moved by +212 and -64. Neither the synthesis log nor the flip-flop count shows a read bypass on the store. Seeds 2 and 3 were not run.

## Block store and moves back

The block window became a 512-block store with moves back, a τ limit stage ahead of the scheduler and a third flag per instant. `make ooc UNIT=engine_back FREQ=120`, each row a commit of that change and the fix that followed from its report:

| Run | Commit | Seeds 1, 2, 3, 4 (MHz) | Critical path | Fix in the next run |
| --- | --- | --- | --- | --- |
| B1 | 0966022 | 101.55, 101.72 | latest τ through the limit's subtraction and compares into the queue write | limit in a register stage of its own |
| B2 | b7a0a4f | 100.64, 106.86 | the fetch compare of the store and the move-back request in the advance decision | fetchable as a register, no request term in the advance |
| B3 | 361e463 | 110.16, 114.84 | flag update mux after the advance; retire into a 12-bit compare | both outcomes formed ahead of the advance, retired block from registered retire outputs |
| B4 | 47c7bc9 | 112.35, 92.76, 114.14 | store lookahead subtraction into the block port's ready; two carry chains of the limit in a row | full flag as a register, limit compares side by side |
| B5 | f8e80bb | -, 107.71 | full flag update chain (adder, subtraction, compare) | lookahead counter |
| B6 | d0efa6c | 91.20, 88.65, 92.40 | latest τ: compare, mux, compare, subtraction | latest τ and its floor from side-by-side compares |
| B7 | 308da2b | 124.33, 120.90, 124.69 | fire into the distance take | (15,794 TRELLIS_COMB) |
| B8 | 5209a76 | 123.43, 113.40, 120.34 | fire through the move-back gate into the distance take | window not ready during a move back instead of a fire term |
| B9 | 2a68b46 | 119.55, 118.02, 121.43 | 12-bit subtraction of the flag move | (full flag exact again, B10) |
| B10 | 668fae2 | 118.96, 121.26, 117.83 | the same subtraction | equalities with registered copies of the base |
| B11 | 5f967da | 116.52, 113.35, 120.25 | subtraction of the flags formed anew after a move back | one compare and the same equalities |
| B12 | 3f8ebad | 127.84, 112.13, 116.18, 107.17 | 13-bit subtraction of the distance stage's classify | the same equalities |
| B13 | c57e81e | 119.53, 116.25, 115.94, 120.86 | retired block, two compares in a row (seed 1); advance into the distance flags | side-by-side compares |
| B14 | ebb0360 | 131.51, 125.96, 120.26, 134.14 | seed 3: the scheduler's running flag through the advance into a distance flag, 1.24 ns logic and 6.67 ns routing | target met on every seed; cells cut after run 40 did not route |
| B15 | eabf917 | 132.05, 125.44, 132.73, 127.98 | seed 2: the block port's ready into the input register of the block port (15,218 TRELLIS_COMB) | none, target met on every seed |
| B16 | b5860da | 124.70, 124.55, 129.22, 127.40 | seed 2: an entry flag through the firing and the advance into the base's enable; seed 1: the retire into the head (15,304 TRELLIS_COMB) | target met; full-size run 42 missed on the same advance, see below |
| B17 | bc0fd20 | 122.40, 132.05, 131.56, 129.27 | seed 1: the distance stage's nine-bit subtraction through its classify into an entry flag on a load, 2.07 ns logic and 6.10 ns routing (15,149 TRELLIS_COMB) | none, target met on every seed |
| B18 | 322afae | 129.12, 129.20, -, - | seed 1: the distance stage's nine-bit subtraction of the base into its low flag, 2.00 ns logic and 5.74 ns routing; seed 2: the instant limit's floor subtraction into the limited τ register's reset (15,174 TRELLIS_COMB) | none, target met on seeds 1 and 2 (3 and 4 not run) |

B14 is the RTL of full-size run 40, which did not route at 85.8 % of the logic cells. It takes 16,697 TRELLIS_COMB against 14,163 at adbb282 (S1), of which about 1,600 came with the store, the move back and the limit (B7) and about 900 with the equalities and side-by-side compares of B8 to B14. B15, the RTL of run 41, takes the distances in nine bits by subtraction again, without the copies of the base, and works the instant limit on whole blocks (tau bits 31:19); the scheduler alone takes 1,636 LUT4 against 2,898 at B14 and 1,113 at c721ed4. The spread between seeds is wide (B12: 107 to 128 MHz), so each fix was judged on the path its report named, not on one seed's figure. Seed 3 was first run at B4 and seed 4 at B12. B16 registers the move-back target in whole blocks before it reaches the base, the path on which seeds 15 and 17 of full-size run 41 missed. In full-size run 42 (B16) the scheduler's own decision led on three seeds, from the head or a flag through the lane-sharing test and the advance into the flags. B17 registers that test and forms every flag from its distance for the base as it is and moved on, so the advance picks between two values formed from registers; its seeds 2 to 4 are 1.3 to 7.5 MHz faster than B16's, and seed 1, 2.3 MHz slower, ends on a path that does not pass the advance. B18 follows full-size run 43, where the move-back pick, the distance stage's low flag and the window's fetchable flag led on three seeds; seed 1 gains 6.7 MHz over B17.
