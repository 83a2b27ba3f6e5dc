# Engine front out of context

The engine front is synthesized alone with `synth_ecp5` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static`. `runs/ooc_front/run.sh OUT [SEED] [options]` runs both steps and exits with the status of nextpnr, so it fails while the target is missed. It reads the yosys cell library ahead of the sources, so that the MULT18X18D instances of the loop keep their parameters. `TOP=loop_tracker` or another submodule name runs that submodule alone. The target is 120 MHz. At 785b74d the front meets it on seeds 1 and 2 (120.26 and 120.53 MHz) and misses it on seed 3 (112.25 MHz). Synthesized with `-nowidelut`, as in the whole-device flow and `make ooc`, it closes at 110.52 to 113.84 MHz and misses the target on every seed.

## Result

| Run | Commit | Fmax | LUT4 | CCU2C | PFUMX, L6MUX21 | FF | MULT18X18D | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| seed 2, before the loop change | 4ebbf63 | 63.70 MHz | 4,183 | not recorded | 407, 109 | 3,155 | 9 | 2 | 108 |
| seed 1 | fefaaca | 112.01 MHz | 5,601 | 1,113 | 1,134, 328 | 3,781 | 9 | 2 | 108 |
| seed 2 | fefaaca | 110.47 MHz | same | same | same | same | same | same | same |
| seed 3 | fefaaca | 110.24 MHz | same | same | same | same | same | same | same |
| seed 1 | 794c308 | 111.23 MHz | 5,446 | 1,113 | 976, 297 | 3,781 | 9 | 2 | 108 |
| seed 2 | 794c308 | 105.99 MHz | same | same | same | same | same | same | same |
| seed 3 | 794c308 | 108.78 MHz | same | same | same | same | same | same | same |
| seed 1, `-nowidelut` | 794c308 | 111.83 MHz | 4,663 | 1,114 | none | 3,781 | 9 | 2 | 108 |
| seed 1 | f948b4f | 119.08 MHz | 5,008 | 1,115 | 651, 81 | 3,813 | 9 | 2 | 108 |
| seed 2 | f948b4f | 120.63 MHz | same | same | same | same | same | same | same |
| seed 3 | f948b4f | 114.42 MHz | same | same | same | same | same | same | same |
| seeds 1 to 3, `-nowidelut` | f948b4f | 119.83, 117.00, 106.54 MHz | 4,656 | 1,116 | none | 3,813 | 9 | 2 | 108 |
| seed 1 | d6e2fc4 | 119.60 MHz | 5,205 | 1,142 | 721, 94 | 3,840 | 9 | 2 | 108 |
| seed 2 | d6e2fc4 | 122.28 MHz | same | same | same | same | same | same | same |
| seed 3 | d6e2fc4 | 117.15 MHz | same | same | same | same | same | same | same |
| seed 1 | 785b74d | 120.26 MHz | 5,312 | 1,142 | 788, 114 | 3,840 | 9 | 2 | 108 |
| seed 2 | 785b74d | 120.53 MHz | same | same | same | same | same | same | same |
| seed 3 | 785b74d | 112.25 MHz | same | same | same | same | same | same | same |
| seed 1, `-nowidelut` | 785b74d | 113.84 MHz | 4,848 | 1,143 | none | 3,840 | 9 | 2 | 108 |
| seed 2, `-nowidelut` | 785b74d | 112.75 MHz | same | same | none | same | same | same | same |
| seed 3, `-nowidelut` | 785b74d | 110.52 MHz | same | same | none | same | same | same | same |

794c308 differs from fefaaca only in gating the ν clamp with the update flag, and nextpnr places 8,782 TRELLIS_COMB for it. At 785b74d nextpnr places 8,718 TRELLIS_COMB, and 8,258 with `-nowidelut`. The whole-device flow synthesizes with `-nowidelut`, which cost nothing at 794c308 and costs 6 to 8 MHz at 785b74d. At 794c308 the spread of the seeds was routing around the multipliers (4.3 to 4.9 ns of the path). The units alone at fefaaca close at 113.34 MHz (loop), 140.25 MHz (assignment), 136.93 MHz (emission), 169.95 MHz (edge finder) and 200.84 MHz (gains). With `--placer heap` the front reaches 106.01 and 107.01 MHz on seeds 1 and 2, so the static placer is kept.

## Cause before the multiplier registers

The loop now follows the revised arithmetic, with the period correction entering the phase two pairs late. That removed the ν recursion that limited the previous design to 63.7 MHz. Every seed is now limited by the phase recursion itself, which runs from a coefficient or error register through the multiplier, one carry-save level and one 24-bit chain back into the error register:

```
clk-to-q  0.40  0.40 Source u_loop.coefficient_b_TRELLIS_FF_Q_4.Q
routing   1.20  1.60 Net u_loop.coefficient_b[13] (74,60) -> (74,58)
logic     3.07  4.66 Source u_loop.product_b_MULT18X18D_P9.P20
routing   1.22  5.88 Net u_loop.error_a_next... (74,58) -> (79,59)
logic     0.18  6.06 Source u_loop.error_b_next_CCU2C_S1_2_A1_LUT4_Z.F
routing   1.13  7.19 Net u_loop.error_b_next_CCU2C_S1_2_A1 (79,59) -> (78,57)
logic     0.35  7.55 Source u_loop.error_b_next_CCU2C_S1_2$CCU2_COMB1.FCO
   carry  0.66 (24 bits)
setup     0.00  8.93 Source u_loop.error_b.M
4.66 ns logic, 4.27 ns routing
```

The logic of this path is 4.7 ns and cannot be shortened without changing the integers of the specification. The remaining 4.2 ns is routing into and out of the multiplier. `kernels/kernel_phase.sv`, the same recursion alone, closes at 119.30 MHz, so 120 MHz is out of reach for this path with a combinational multiplier. `kernels/kernel_input_registers.sv` holds the errors in the multiplier input registers instead and closes at 130.43 MHz, because CLK0 to P (3.05 ns) replaces the register's clock-to-output, the route into the multiplier and A to P (3.07 ns). `synth_ecp5` never packs registers into MULT18X18D, so the loop instantiates the multiplier itself.

## Multiplier input registers

Both phase products are MULT18X18D instances in `loop_tracker.sv` with `REG_INPUTA_CLK` and `REG_INPUTB_CLK` on CLK0, the clock enable tied high and `start` on RST0 (`RESETMODE` SYNC), which clears the errors at the start of a record as the fabric registers did. The coefficients are cleared with them, which leaves the products unchanged. The D inputs are the error chains (bits 23:6) and the coefficients of the pair being taken. Since then the phase recursion has limited a run only where a ν multiplier on the same error chain was placed far from it, as described next.

Holding the ν and K1 products in input registers as well was tried first (f948b4f). Each error chain then drove three multipliers, and on some seeds the placer put one of them far from the chain, for example 2.17 ns from `error_a_next[23]` to the ν multiplier (111.94 MHz). At d6e2fc4 those three products take fabric registers again, and the work after them was cut instead. The low bit of the ν shift moved into the coefficient (an 18-bit unsigned B operand), so two shifts are left after the multiplier, and ν is also held with each limit bias added (`nu_over`, `nu_under`), so every ν chain has three operands. The biases have no bits below the floor of the exponent shift, so the floor commutes with them.

The other changes remove a level from paths that came next: the λ head is a register loaded from the update when its entry is pushed in the same cycle, `take` selects after the open-term chains, the first open term subtracts a precomputed sum, the emission count is selected by `push` instead of adding it, the crossing counts of a step are taken in its first half, and the head load of the crossing queue is built from three kept terms two levels after the compares.

At 785b74d seed 3 is limited by the assignment step of the crossings (bank read, compare, complete, head load, limit register):

```
clk-to-q  0.40  0.40 Source u_crossings.bank_read_TRELLIS_FF_Q_15.Q
routing   1.29  3.29 Net u_crossings.bank_data[77]
logic     0.33  4.48 Source u_crossings.bank_read_TRELLIS_FF_Q_1_CE_LUT4_Z_D_LUT4_D_1_Z_...
logic     0.18  5.76 Source u_crossings.complete_LUT4_Z.F
logic     0.18  7.60 Source u_crossings.head_load_LUT4_Z.F
routing   0.86  8.45 Net u_crossings.complete_LUT4_D_Z_L6MUX21_SD_Z_LUT4_B_1_Z[4]
setup     0.00  8.91 Source u_crossings.complete_LUT4_D_Z_L6MUX21_SD_Z_LUT4_B_1_Z_TRELLIS_FF_Q.M
2.67 ns logic, 6.23 ns routing
```

With `-nowidelut` the worst paths are the open term of the loop from the slot read of the crossings (seed 1, 8.78 ns), the base queue read and bound count of the crossings (seed 2, 8.87 ns) and the same assignment step (seed 3, 9.05 ns). Every one of them has more routing than logic.

## Simulation model

`rtl/sim/MULT18X18D.sv` models the input A, B and C registers, the pipeline and the output register. Each register takes its clock (or NONE), enable and reset from the four lines its parameters name, and `RESETMODE` selects a synchronous or an asynchronous reset. A synchronous reset clears its register whether or not the enable is asserted. SIGNEDA and SIGNEDB are registered with their operands, SOURCEA and SOURCEB select the shift inputs ahead of the input registers, and the model stops on bypass, cascade match, the high-speed clock and other B sources. Its registers start unknown, because the global reset is not modelled.

`tests/unit/engine_front/tb_mult18x18d.sv` checks three instances against expected values written out in the testbench: the combinational mode, the input registers on CLK0 with a synchronous reset (as in the loop), and input A, pipeline and output registers on the inverted clock with asynchronous resets, under random enables and resets. `run.py` runs it ahead of the front cases, and `--spoil` runs it once more on a copy of the model whose synchronous registers ignore their enable, which fails 2,478 of 16,000 checks. By hand, an asynchronous reset made synchronous failed 1,012 checks, and SIGNEDA ignored failed 2,310.

## Changes that decided something

Every change keeps the integers of the specification. Each was checked against the model on all committed and generated cases in Verilator (`tests/unit/engine_front/run.py --full`, 72 runs at the time and 79 now with the multiplier model, and `--spoil`). The full set also passes in Icarus at 3cc8f62, 5a750cd, the design before the multiplier registers and 785b74d, and the committed cases at fefaaca. A full record at 250 Mb/s + 0.5 % (6,175 UIs) takes 3,116 cycles after every change, and the 10 Mb/s cases still pass with the 48-block back window of the bench.

| Step | Commit | Front | Unit alone | Critical path afterwards | What followed |
|---|---|---|---|---|---|
| Loop on the revised arithmetic: λ from a per-pair queue, both errors registered, ν updated a cycle after its products | 3cc8f62 | 86.72 MHz | loop 100.52, assignment 86.27 | crossing bank read, compare, window rotation, count, slot write | restructure the assignment |
| Bounds in one fused four-operand stage, assignment data selected a cycle after the pointer step, first crossing through the step register, separate errors for the ν products | not committed | 97.55 MHz | loop 104.85, assignment 103.76 | bank read, compare, popcount, count | per-bank fill |
| Per-bank fill thermometers and a one-hot window start, so a step needs no popcount | not committed | 98.74 MHz | assignment 108.45 | bank read, compare, complete, head load | compares as chains |
| λ head read a cycle early, with a push of that cycle taken from `nu_short` | not committed | | loop 111.63 | λ select, three carry-save levels, two chains | open terms |
| Both λ candidates summed and selected after the chain | not committed | | loop 107.41 | select after the chain is a LUT of its own | reverted |
| Compares written as the sign of a difference (a 24-bit `<=` maps to a LUT tree and closes at 220 MHz alone, the difference at 325 MHz); the loop takes from its own pair register whose crossing terms already contain the step | 5a750cd | 103.42 MHz | loop 109.19, assignment 124.16 | ν update: limit chain, exponent shift, clamp | ν scale |
| ν at the fixed scale 2^15 with the exponent shift on the ν products | not committed | | loop 77.56, then 87.63 with case selects | shift by a register amount before the 58-bit chain | four scales |
| ν at one of four scales (2^3, 2^7, 2^11, 2^15 by ki_exp[3:2]) with the two low exponent bits shifted after the ν multipliers, so the update has no shifter; every bound written to the queue; emission tests as chains | fefaaca | 112.01 MHz | loop 113.34, assignment 140.25 | phase recursion, as above | kernel with input registers |
| Coefficient B fixed for the record and absent errors cleared in their registers instead | not committed | | loop 107.14, 111.84, 111.63 on seeds 1 to 3 (111.41, 114.44, 107.87 before) | phase recursion | dropped |
| Second pair of phase multipliers for the τ tree, so each product feeds only the two error trees | not committed | | loop 111.79, 108.50, 110.16 | phase recursion | dropped |
| Phase products from multiplier input registers, after the model was extended (fd9bba0); figures with `-nowidelut` up to f948b4f | not committed | 109.66, 112.80, 113.26 MHz | | ν product from a side error (seed 1), λ select ahead of two chains into the multiplier (seeds 2, 3) | registers on every product, λ head as a register |
| All five products from input registers, λ head registered | not committed | 117.94, 113.97, 114.31 MHz | | ν update into `nu_short` (seeds 1, 3), crossing assignment (seed 2) | limit biases ahead of the ν chains |
| Limit biases added to the ν terms as they are registered | not committed | 110.35, 98.76, 109.67 MHz | | shift, bias sum and start select after the ν multiplier | shift bit in the coefficient, no start load |
| Shift bit in the coefficient, bias sums without a start load | not committed | 113.80, 115.45, 113.78 MHz | | take through the queue read into the λ head, take into the open terms | |
| Queue read for both outcomes of take, take after the open-term chains, an inverted λ copy for the b chain | not committed | 116.58, 110.16, 116.02 MHz | | λ head from the ν chain, crossing assignment | |
| λ select as an and-or, crossing counts in the first half of the step | not committed | 115.42, 111.62, 111.50 MHz | | λ head from the ν chain, one level more for the inverted copy | copy dropped |
| Without the inverted copy | f948b4f | 119.83, 117.00, 106.54 MHz; 119.08, 120.63, 114.42 MHz without `-nowidelut`, as for every row below | | open term from the slot read, emission count, a ν multiplier far from its error chain | |
| Emission count selected by push, first open term from a precomputed sum | not committed | 111.94, 112.82, 120.41 MHz | | a ν multiplier 2.17 ns from its error chain (seed 1), crossing assignment (seed 2) | ν and K1 products on fabric registers |
| ν and K1 products on fabric registers | not committed | 115.30, 116.13, 114.44 MHz | | ν product, shift and bias sum | ν held with each bias |
| ν held with each limit bias | d6e2fc4 | 119.60, 122.28, 117.15 MHz | | crossing assignment | head load terms |
| Head load from three kept terms | 785b74d | 120.26, 120.53, 112.25 MHz; 113.84, 112.75, 110.52 MHz with `-nowidelut` | | crossing assignment (seed 3) | |
| Terms of the idle open term from registers kept apart, so that the slot read meets one level | not committed | 122.79, 118.36, 119.80 MHz; 115.18, 118.22, 121.98 MHz with `-nowidelut` | | head load into the queue count | counts selected by take and pop |
| Queue and bound counts selected by the take and pop of the head | not committed | 115.55, 113.66, 106.07 MHz; 117.41, 110.78, 113.71 MHz with `-nowidelut` | | bound generation with 2.2 ns routes, head load | both dropped |

## Unit flow at 120 MHz

`make ooc UNIT=engine_front FREQ=120 SEED=n` synthesizes the front from the whole source list, with wide LUTs, and is the figure that counts from here on. At 7f8de94 it missed 120 MHz on seed 2. The worst paths of the three seeds were the crossing assignment from the bank read (seeds 2 and 3) and the error chain of UI b from `lambda_tree` (seed 1, 2.05 ns of routing on its first net):

```
routing  1.22  1.62 Net u_crossings.bank_read[7] (85,50) -> (75,50)
logic    0.18  1.79 Source u_crossings.g_bank[2].memory.0.1$DPRAM_COMB1.F
routing  0.88  2.68 Net u_crossings.bank_data[29] (75,50) -> (74,49)
...
routing  0.95  8.46 Net u_crossings.head_load (82,43) -> (89,44)
2.48 ns logic, 5.98 ns routing
```

The oldest crossing of each bank is now a register, loaded on a take from the entry after it or from the write, so the compares start at a flip-flop. With that alone (not committed) seed 2 reached 117.33 MHz, limited by the slot read of the pairs into the loop's open terms (2.09 ns from `slot_read` to the slot memory), and seed 3 by `take`. The oldest pair now also waits in a register, and `take` is one level over two registers that hold `running && !ending` and `next_valid && !next_end`. That gave 123.87 and 122.70 MHz on seeds 2 and 3, with seed 1 at 119.42 MHz on the UI b chain from `lambda_tree` again (1.97 ns). The netlist showed why: `lambda_head` and `lambda_tree` were one register. Yosys merges a register marked keep with an identical one that is not, so the copy had not existed since it was introduced. Both registers now carry keep, and the netlist has 20 flip-flops of each.

| Run | Commit | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | PFUMX, L6MUX21 | FF |
|---|---|---|---|---|---|---|---|---|
| before | 7f8de94 | 120.93 MHz | 118.22 MHz | 126.02 MHz | 4,969 | 1,126 | 599, 47 | 4,023 |
| bank heads | not committed | 125.31 MHz | 117.33 MHz | 122.96 MHz | | | | |
| and pair head, registered take terms | not committed | 119.42 MHz | 123.87 MHz | 122.70 MHz | | | | |
| and both λ registers kept | b0f5fe0 | 124.41 MHz | 124.41 MHz | 123.92 MHz | 5,047 | 1,128 | 522, 33 | 4,189 |

The multipliers (9), block RAMs (2) and distributed RAMs (108 TRELLIS_DPR16X4) are unchanged. At b0f5fe0 the worst paths are the UI b error chain from `lambda_tree` into the multiplier input (seeds 1 and 3, 8.04 and 8.07 ns with about 5.5 ns of routing) and the phase recursion itself from the multiplier output back to its input (seed 2, 8.04 ns with 4.47 ns of logic). Every change keeps the loop's arithmetic and latency, and `make unit-engine-front` passes all 40 cases at b0f5fe0. A simulation check compares `take` with its original terms, and stops 27 of the 40 runs when the registered pair flag is not cleared by a take. The top-level testbench at b0f5fe0 passes 47 of 50 tests. The failures are the known miss `slip` and three tests of the trigger (`trigger_holdoff_resync`, `review_follower_interval`, `review_fire_switch`), which are open and not yet in the known-miss list. The change does not touch the trigger logic, but the testbench was not run at 7f8de94 for comparison.

In run 21 of the whole device, channel B's loop crossed two nets derived from the λ queue's read pointer, with 157 and 71 loads and 3.5 to 3.6 ns to their far loads: the bypass flag and the queue read were decided from the pointers in the cycle of the update, and spread over every bit of both λ registers. At 52c22da both are decided a cycle ahead for both outcomes of `take`, as registers (the bypass flag and the field selects per scale, and the two queue candidates with their own bypass from `nu_short`), and `take` only picks between them. `make unit-engine-front` passes all 40 cases.

| Run | Commit | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | PFUMX, L6MUX21 | FF |
|---|---|---|---|---|---|---|---|---|
| λ queue read and bypass decided a cycle ahead | 52c22da | 127.00 MHz | 127.26 MHz | 129.52 MHz | 5,310 | 1,128 | 610, 33 | 4,241 |

The worst paths are now the ν update into `lambda_tree` (seed 1, `term_a` to `lambda_tree`, 2.59 ns logic and 5.29 ns routing), the UI b error chain from `lambda_tree` into the multiplier input (seed 2, 2.43 and 5.43 ns) and the phase recursion through the multipliers (seed 3, 4.51 and 3.21 ns).

## ν update of the full device

In run 26 of the whole device (release 1.0, commit 24317f5, whose front is that of 52c22da) seed 3 missed the engine clock on channel B's ν update, and the same recursion had 0.09 ns of slack on seed 1. Out of context at 120 MHz the release front closes at 127.00, 127.26 and 129.52 MHz (`make ooc` at bd6c4f8, the same figures as at 52c22da), and the ν update into the λ registers is the worst path of seed 1 and within 0.35 ns of the worst on seeds 2 and 3. The update reduced ν (held as ν·2^q at one of four scales q = 3 + 4·ki_exp[3:2]) or one of its bias copies and both terms in one carry-save level and a 50-bit chain. After the chain it picked the λ field of the scale, the clamp and the queue entry for the λ head and its tree copy in three more levels, and the two limit tests drove the selects of about 160 registers:

```
7.87 ns u_loop.term_a -> u_loop.lambda_tree        seed 1, RTL of 24317f5
    0.40 clock    u_loop.wide_a                     Q
    1.48 logic    LUT4                              F    carry-save level
         carry    22 cells
    3.89 logic    u_loop.lambda_queue[3]_..._LUT4_  F
    5.36 logic    LUT4                              F    field, queue and clamp selects
    6.32 logic    LUT4                              OFX
    7.50 logic    LUT4                              OFX
    7.68 logic    LUT4                              OFX
    7.87 routing  u_loop.lambda_tree                M
2.59 ns logic, 5.29 ns routing
```

Commit 72936a7 makes three changes, each of which keeps the integers of the specification:

1. ν is held in its own unit of 2^-32 sample (33 bits, the bias copies 34 bits), and the exponent shift moves onto the registered terms. Each ν product is registered shifted left by 15 - ki_exp, which leaves 10 bits below the unit of ν (the low bit of the shift is in the coefficient as before, the rest an eight-way select after the multiplier). The update adds both terms to ν with ten zero bits appended and drops them. That is the floor of the shifted product sum, as the old mask of the low q bits of ν·2^q was, because the sum of the shifted products is exact before its floor. The λ field is then fixed and the field select leaves the update. The sum needs only the 43 bits of ν and its fraction, since a limit replaces it whenever it leaves them, and the limit tests take the terms in full (52 bits).
2. The update no longer writes the λ head or its tree copy. The queue read and the flag that its entry is pushed in the same cycle are registered, and the head takes λ from ν itself or from that read in the take cycle, where the open terms and the step have room. The tree takes the or of two registers, a copy of the update's λ field cleared when the read is chosen and the read cleared otherwise, so the phase recursion sees one level as before and the copy has a synchronous reset but no select.
3. The ν multipliers take their operands in their input registers, as the phase multipliers do, which pays for the eight-way shift select after them. The K1 product keeps fabric registers.

| Run | Commit | Seed 1 | Seed 2 | Seed 3 | Worst ν update path, seeds 1 to 3 | LUT4 | CCU2C | PFUMX, L6MUX21 | FF | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|---|---|
| release 1.0 front | bd6c4f8 | 127.00 MHz | 127.26 MHz | 129.52 MHz | 7.87, 7.51, 7.72 ns | 5,310 | 1,128 | 610, 33 | 4,241 | 8,702 |
| shift on the terms, products from fabric registers | not committed | 123.93 MHz | 120.08 MHz | 118.79 MHz | 7.17, 7.55, 7.21 ns | | | | | |
| and ν products from input registers, head and tree choosing between ν and the read | not committed | 123.85 MHz | 126.77 MHz | 121.08 MHz | 7.13, 7.00, 7.17 ns | | | | | |
| and the tree as an or of two cleared registers | 72936a7 | 131.77 MHz | 130.21 MHz | 131.63 MHz | 7.15, 7.22, 6.93 ns | 4,598 | 1,108 | 371, 15 | 3,993 | 7,940 |

The multipliers (9), block RAMs (2) and distributed RAMs (108 TRELLIS_DPR16X4) are unchanged. With the shift select alone, the path from the ν multiplier through three levels of select into the terms became the worst (8.07 to 8.42 ns). With the tree choosing between its copy and the read, the phase recursion started at ν itself, with which synthesis had merged the copy, and had one level more (8.07 to 8.26 ns). Two further steps were measured and dropped: start values entering the update a cycle after the start in place of ν, which removes the load select from the ν registers but puts one flag on the inputs of every carry-save level (126.31, 125.41 and 124.33 MHz), and queue entries answered from the start value until written (127.00, 131.35 and 130.34 MHz).

At 72936a7 the worst path of every seed is the phase recursion, from a multiplier output or the phase through the error chain into a multiplier input. The worst ν update path is 0.29 to 0.79 ns shorter than before and 0.44 to 0.67 ns below the worst path of its seed. It now ends in the λ queue, with the clamp select and the start select after the limit test's chain, and the path into the tree copy is 6.75 to 6.99 ns (0.52 to 1.01 ns below the old path into the λ registers):

```
7.68 ns u_loop.share_a -> u_loop.products          seed 2, worst path
    3.04 clock    u_loop.share_a                    P17
    4.24 logic    LUT4                              F
         carry    15 cells
    6.38 logic    u_loop.error_a_next_CCU2C_S1_7    F
    7.64 routing  u_loop.products                   A15
4.30 ns logic, 3.34 ns routing

7.22 ns u_loop.term_b -> lambda queue register      seed 2, worst ν update path
    0.40 clock    u_loop.term_b                     Q
    1.45 logic    LUT4                              F    carry-save level
         carry    45 cells
    4.65 logic    u_loop.nu_next_..._CCU2C          F    limit test
    6.12 logic    u_loop.nu_next                    F    clamp select
    7.10 logic    LUT4                              F    start select
    7.22 routing  TRELLIS_FF                        DI
2.85 ns logic, 4.37 ns routing
```

At c15a462, the release candidate of release 2.0, whose front RTL is that of 72936a7, `runs/ooc_front/run.sh` (with the reset copies added to its sources) gives the same 131.77, 130.21 and 131.63 MHz on seeds 1 to 3.

`make unit-engine-front` passes all 40 cases at 72936a7, and every intermediate step passed it before it was measured. `make unit-loop-equivalence` (commit 8c4547d) runs the tracker of 72936a7 beside that of 24317f5 on random records and finds no difference in eight seeds of 10^6 cycles. The whole design synthesized at 5fef3ac (RTL of 72936a7, `make synth` and `make pack`) has 44,505 LUT4, 7,791 CCU2C, 5,118 PFUMX, 57 L6MUX21 and 47,393 flip-flops against 45,853, 7,829, 5,389, 65 and 47,907 at 24317f5, and packs into 66,874 logic cells (80.0 %) against 68,314 (81.7 %) in run 26. The top-level testbench (`tests/tb/run.py --known tests/tb/known_misses.txt`, three jobs, 1,346 s) passes 52 tests at 8c4547d, with the known misses `slip` and `meet_sync_start`.

## Area cut

The front logic was cut without changing its results or its record lengths. The end test of a pair is decided by the sample field of bound b, the base queue holds tau + 17 nu so that both bounds are short sums, the early bound b is bound a plus one step, and the record constants lost an adder and their unused width (crossings). The reciprocal table is addressed by the signed step and only the first slot forms the block index less one (edge finder). The UI indices are held as the pair index and a lane bit, and the wide test is one difference (emission). The gain products run from the low end, and the tracker forms its record limits and start biases without full-width negations, off the recursion.

| Measure | 0fcc839 | 593b38e |
|---|---|---|
| `modarea.py` flattened, logic cells | 7,920 | 7,109 |
| `modarea.py` with hierarchy, logic cells | 8,612 | 8,162 |
| `make ooc` seed 1 | 131.77 MHz | 127.40 MHz |
| `make ooc` seed 2 | 130.21 MHz | 129.80 MHz |
| `make ooc` seed 3 | 131.63 MHz | 127.06 MHz |

At 593b38e nextpnr packs 7,189 TRELLIS_COMB out of context, and every seed is limited by the phase recursion (multiplier output, error chain, multiplier input register, 7.70 to 7.87 ns of which 3.31 to 3.51 ns routing), which the cut did not touch. With the hierarchy kept, abc9 maps the edge finder alone for its own depth and duplicates logic, so its figure moves by up to 400 cells from one formulation to the next (1,695 at 0fcc839, 1,932 at 593b38e). The whole device synthesizes flattened, so the flattened figure is the one that follows `make pack`. The TRELLIS_COMB count of 0fcc839 out of context was not rerun.

The whole design at 593b38e (`make pack`) packs 72,814 TRELLIS_COMB against 74,806 at 0fcc839, with 202 DP16KD and 114 MULT18X18D as before.

## Front paths of the full device

A diagnostic route of the whole device at ac0008e gives clk_engine 71.43 MHz. The front's failing groups there are the ν update (term registers through the carry-save level and the 52-bit limit tests into the clamp select of ν, ν_over and ν_under, -2.77 ns, 6 levels, 9 to 11.4 ns of routing), the rank decode of the edge finder into the slot registers (-0.45 ns, 7 to 9 levels) and the bound of ui b into the queue count of the crossings (-0.16 ns, 7 levels). Out of context none of them is critical, so each change was judged by its `make ooc` seeds and by the endpoint list of `scripts/timing_paths.py` on an out-of-context route of seed 1 with the net and placement exports.

The first attempt added the two ν products before their shift and registered one term, which made every limit test a two-operand chain of 42 bits and cut 384 logic cells a channel. The sum then sits behind the multiplier output (3.05 ns) with the shift select after it, and that stage became the critical path of every seed (79b11b0). Splitting the clamp decision into one copy for each biased register added three term registers on the same select and made it worse (5680391). Both were replaced by f45783c, which keeps the registered shifted terms. The biased copies hold their sums unclamped with the clamp flags of the update before and apply the clamp as they are read, so the limit tests drive only the clamp of ν, and every chain reads kept term registers of its own.

| Commit | Seed 1 | Seed 2 | Seed 3 | Logic cells a channel | Limited by |
|---|---|---|---|---|---|
| ac0008e | 127.40 MHz | 129.80 MHz | 127.06 MHz | 6,763 | phase recursion |
| 79b11b0 | 122.13 MHz | 116.82 MHz | 119.57 MHz | 6,379 | product sum and shift into the term |
| 5680391 | 111.15 MHz | 111.87 MHz | 114.23 MHz | 6,569 | the same, into three term copies |
| f45783c | 126.53 MHz | 122.29 MHz | 125.11 MHz | 6,793 | phase recursion |
| a35c406 | 127.99 MHz | 127.10 MHz | 127.98 MHz | 6,730 | phase recursion |
| c08a5f8 | 126.31 MHz | 126.42 MHz | 126.41 MHz | 6,747 | phase recursion (seeds 1, 3), ν update from the clamp flags (seed 2) |

Logic cells are LUT4 + 2 x CCU2C + 6 x DPR16X4 of the `make ooc` synthesis. c08a5f8 differs from a35c406 only in holding the slot selects as unpacked arrays, which Icarus needs, and in the lint waiver of the unused high bits of the ν terms. At a35c406 the crossings compare against five kept copies of the bound of ui b and the edge finder registers a one-hot select of each slot, so the samples are selected in the next stage. On seed 1 out of context, the rank decode and the bound of ui b no longer have an endpoint within 1.5 ns of the target (1.30 and 1.39 ns of slack at ac0008e). The ν update now runs from the clamp flags through the read select, the carry-save level and the test chain into ν and the `nu_limited` enable (6 levels, 1.18 to 1.38 ns of slack, against 1.29 ns from the terms at ac0008e), and the term stage with its copies has 0.91 ns (1.26 ns at ac0008e). 200 endpoints are within 1.5 ns of the target, against 135 at ac0008e, most of them the term copies.

## Not met or not checked

At 72936a7 the ν update is 0.29 to 0.79 ns shorter out of context, not the 1.5 ns that was aimed at, and it leads the phase recursion by less than the spread between seeds. The whole device was not placed with it, so its effect on run 26's margins is not known, and the whole engine out of context was not run either. Seed 4, `run.sh` and `-nowidelut` were not run at 72936a7, and hold was not examined. The equivalence with release 1.0 rests on the random co-simulation and the model benches, not on a proof.

At b0f5fe0 `make ooc` meets 120 MHz on seeds 1 to 3 with 3.9 to 4.4 MHz to spare, which is less than the spread between seeds seen above, so another seed can still miss. Seed 4, `run.sh` and `-nowidelut` were not run at b0f5fe0. Other registers in the design that are marked keep were not checked for a twin without the mark. Up to 785b74d, the 120 MHz target was met on seeds 1 and 2 as `run.sh` synthesizes, and missed on seed 3 and on every seed with `-nowidelut`. The same logic placed with another seed moves by up to 13 MHz, more than most of the last changes gained. The kept idle terms raised the mean of the three seeds in both syntheses, but lost seed 2 without `-nowidelut`, so they were not committed. The front logic was not reduced: 785b74d places 8,718 TRELLIS_COMB against 8,782 before, above the estimate of 8,000 per channel. The top-level testbench passes at 785b74d (28 tests, with the known miss `slip`), but nothing here was placed in the full device. Only the setup figure of nextpnr is recorded, and hold was not examined. Whether nextpnr times the RST0 input of the multiplier against CLK0 was not checked. The registered modes of the model follow the primitive's parameters and the usual register behaviour of the family, and were not compared with the device or the vendor's simulation library. The kernels are measurement aids and are not part of the design. `kernels/mult18x18d_stub.sv` only declares the primitive for `read_slang`.

Here the whole device was not placed, so the effect of the ν update, edge finder and crossing changes on the failing paths of the diagnostic route is not known. The term stage lost 0.35 ns out of context to its kept copies, and the phase recursion groups of the diagnostic route (open terms, τ and the products into the multiplier inputs) were not changed. Seed 4, `run.sh`, hold and the whole engine out of context were not run.

At 51485fc, after the clamp flags of the loop were split into four copies (ff81afe),
`make ooc UNIT=engine_front FREQ=120` gives 127.47, 125.74 and 129.10 MHz on seeds 1 to
3 (4,198 LUT4, 953 CCU2C, 105 DPR16X4, 4,123 FF, seed 1). The worst path is the phase
recursion on every seed: `tau_low` into multiplier 1 (seeds 1 and 3, 7.84 and 7.74 ns)
and multiplier 1's output into multiplier 2 (seed 2, 7.95 ns).
