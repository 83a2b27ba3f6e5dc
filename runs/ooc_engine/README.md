# Engine of one channel out of context at 120 MHz

The whole `engine` of one channel (record control, front and back, one clock) is
synthesized with the options of the whole design (wide LUTs, `SYNTH_OPTIONS` empty) and
placed and routed with `make ooc UNIT=engine FREQ=120 SEED=n` for seeds 1, 2 and 3 side
by side (nextpnr-ecp5 0.11.1, static placer, default router, LFE5U-85F, speed grade 8,
CABGA554). `run.sh BUILD [UNIT]` starts the three seeds and prints for each the synthesis
cells, the timing check and the worst paths. nextpnr names one critical path per clock
under cell names that synthesis made up, so `paths.py` reads the routed SDF and the
netlist and lists the worst path to every timing check, grouped by the RTL names of its
first and last register, with logic levels and the split between logic and routing.
Ports are not timed out of context, so the buffer read port and the register bus are
judged only up to the engine's own registers.

## Start

At 934634c (the RTL of 5c3f179) the engine met none of the three seeds:

```
ERROR: Max frequency for clock 'clk': 81.09 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 78.41 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 79.26 MHz (FAIL at 120.00 MHz)
```

553 of 30,789 timing checks of seed 1 were over 8.33 ns. The worst groups were the τ CRC
of the record log (12.33 ns, 19 levels: the unrolled bit steps of two CRC words mapped to a
chain), the emitted UIs from the front's queue into that CRC (11.77 ns), the timestamp
block RAMs through the register read multiplexer (12.14 ns, 4.10 ns of it the block RAM's
clock to output), the chunk header writes from distributed RAM reads indexed by the chunk
(9.91 ns), the back's phase sort ahead of its offsets, the lane tap select and subtraction
into the multiplier rows (8.74 ns), and the loop and crossing recursions of the front with
6 to 7.5 ns of routing each. The units close alone (runs/ooc_front, runs/ooc_back); what
failed was mostly between them and in the record control.

## Cause and fix

Every path between the units now starts and ends at a flip-flop. The front drives its
block and UI ports from registers loaded straight from its queues, the back takes both
streams into skid buffers whose ready is a register, the front's loop results and the
back's chunk requests are registered, and the record control registers every unit output
on arrival. Each unit takes its settings from a copy of its own, loaded every cycle, and
the timestamp, record log and store memories read from register-bus copies of their own.
All copies sit in `(* keep *)` always blocks, because synthesis merges identical registers
otherwise (the merged start of front and back had 1,802 loads).

The τ CRC is a recursion of two constant 32 x 32 xor matrices after a registered word term,
written as rows of masks, which maps to balanced trees (739 LUT4 against 1,139 for the old
form in a separate synthesis). Block RAM writes of the log and timestamps pass registers,
the timestamp banks are seven block RAMs each with its own output register ahead of the
word select, register reads are an and-or of select bits decoded a cycle ahead, and the
chunk header terms are read into registers while the chunk runs (a simulation check holds
that a chunk runs at least three cycles). The lanes register their tap differences and
coefficients in the fabric before the multiplier input registers. In the front the
emission and wide-error tests are registered, the room flag the loop takes on is a
register formed from the count alone, the record constants load every cycle from the
settings (about 650 registers lose their start enable), the crossing assignment chooses
between counts formed ahead, and the head queue registers take the start as their
synchronous clear. The loop's ν clamp lost a redundant update term (a simulation check
holds it), and the phase tree of UI b has its own copy of the λ head.

## Result

| Commit | Step | Seed 1 | Seed 2 | Seed 3 | Logic cells | LUT4 | FF |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 934634c | start | 81.09 | 78.41 | 79.26 | 25,006 | 16,218 | 14,518 |
| d9b2f16 | CRC, port registers, copies, register bus | 111.10 | 117.61 | 117.43 | 26,137 | 17,339 | 16,281 |
| bbdb39a | lane registers, register reads, timestamp banks, ν clamp | 108.75 | 115.15 | 110.60 | 26,386 | 17,588 | 17,367 |
| 1871d0f | emission, scheduler queue word, start copies, record constants | 120.05 | 120.09 | 118.43 | 26,333 | 17,565 | 17,314 |
| f39110a | front port registers from the queues, back phase sort | 119.32 | 106.26 | 117.34 | 25,862 | 17,086 | 17,139 |
| 01eabbc | buffer read enable from a register | 114.89 | stopped | 115.70 | | | |
| 6b0b85f | crossing counts and head queue clear | 118.34 | 115.70 | 120.90 | 25,972 | 17,180 | 17,142 |
| cee2d8c | λ head copy for the phase tree | 121.11 | 117.56 | 118.11 | 25,912 | 17,132 | 17,142 |

Figures are routed Fmax in MHz. Logic cells are nextpnr's TRELLIS_COMB of seed 1, LUT4
and FF the flattened synthesis. Every design has 3,037 to 3,049 CCU2C, 225 TRELLIS_DPR16X4,
71 DP16KD and 57 MULT18X18D. Seed 2 of 01eabbc was stopped while routing (99.24 MHz
estimated after placement). The spread between commits of one seed (106 to 120 MHz on
seed 2) comes from placement, because the worst paths have 5.5 to 7.7 ns of routing.

At cee2d8c seed 1 meets 120 MHz and seeds 2 and 3 miss it by 0.18 and 0.14 ns:

```
Info: Max frequency for clock 'clk': 121.11 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 117.56 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 118.11 MHz (FAIL at 120.00 MHz)
```

| Seed | Worst path (`paths.py`) | ns | Logic | Routing | Levels |
| --- | --- | --- | --- | --- | --- |
| 1 | `u_crossings.bank_read -> u_crossings.bounds_load` | 8.26 | 2.66 | 5.60 | 27 |
| 2 | `u_crossings.bank_read -> u_crossings.queue_count` and 99 unnamed registers | 8.51 | 2.77 | 5.73 | 31 |
| 3 | `u_loop.share_b -> u_loop.share_a` (phase recursion through the multiplier) | 8.47 | 4.19 | 4.24 | 13 |

Levels count each half of a carry cell. The groups over 8.33 ns on seed 2 are the
crossing assignment into its step and queue registers, the slot read of the crossings into
the loop's open terms (8.44 ns), the ν update into the λ head (8.37 ns) and one register
read of the record control (a register of the slave into `reg_rdata`, 8.37 ns, five levels
and 7.13 ns of routing); on seed 3 only the phase recursion is over.

The best figure of each seed over the work is 121.11 MHz (seed 1, cee2d8c), 120.09 MHz (seed 2, 1871d0f) and 120.90 MHz (seed 3, 6b0b85f).

## The hard places

Figures are from the three seeds of cee2d8c.

The phase tracker's loop: the phase recursion through the multiplier
(`share_b -> share_a`, `share_b -> share_b`) takes 8.22 to 8.47 ns, 4.19 to 4.30 ns of it
logic (3.05 ns of it the multiplier from its input registers), and is the worst path of
seed 3. Its logic cannot be shortened without changing the integers of the
specification. The λ path into the same tree, 8.45 ns on seed 1 of 6b0b85f with 1.96 ns
from a λ head placed 18 rows away, takes at most 8.02 ns (seed 3) from the tree's own copy.
The ν update into the λ copies takes up to 8.37 ns (seed 2).

The DFE slicer deciding two UIs per clock: the decision recursion (`sigma2 -> sigma1`)
takes 3.84 to 5.43 ns with four or five levels.

The wide record reads fanning out to the eight lanes: the block queue RAM to the window
register takes 5.63 to 5.92 ns, of it 4.26 ns the block RAM's clock to output; the window
and lane offsets into the eight lanes' tap groups at most 4.62 ns with one or two levels;
the tap select and subtraction into the fabric operand registers at most 6.87 ns.

## Record time and units

The engine record-time bench (tests/unit/engine) measures 3,168 cycles from taking the
buffer to freeing it for a full record of 6,174 UIs at 250 Mb/s + 0.5 %, 81 cycles above
U / 2, against 3,164 (77) at 5c3f179, and 137 cycles for a sweep chunk against 135. The
specification's Record processing, Eyes and Budgets sections carry the arithmetic.

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 | Logic cells | Worst path |
| --- | --- | --- | --- | --- | --- | --- |
| engine_front | 6b0b85f | 113.70 | 118.95 | 120.96 | 8,432 | crossing assignment, 8.79 ns (seed 1) |
| engine_front | cee2d8c | 119.10 | 116.52 | 116.48 | 8,408 | crossing assignment 8.58 ns (seed 2), emission count into the λ head 8.58 ns (seed 3) |
| engine_back | 6b0b85f | 122.73 | 144.82 | 121.68 | 13,086 | scheduler entry flags, 8.15 ns (seed 1) |

The back's RTL is the same at 6b0b85f and cee2d8c, so its runs were not repeated.

## Not met or not checked

`engine` meets 120 MHz on seed 1 only at the final commit cee2d8c, and on two seeds at 1871d0f; the target is not met on every seed. The front alone misses it on all three seeds at cee2d8c. The remaining worst paths are the two recursions of the front: the crossing
assignment (bank pointer, distributed RAM read, 25-bit compare chain, four levels of head
load, 2.6 to 2.8 ns of logic against 5.5 to 6 ns of routing) and the phase update above.
Out of context the back's scheduler advance loop (entry flags through the advance decision
into 48 flag enables, seven levels, 6.6 to 7.7 ns of routing) reached 9.41 ns on seed 2 of
f39110a and is the next limit. A bank head register ahead of the compare, which would take
the distributed RAM read out of the crossing recursion, was not tried.

The engine was not placed in the whole device, so the effect on runs/pnr_full is not
known; the routes there between the engine, the record buffers and the register bridge are
not judged here. The record buffers still choose between their block RAM outputs before
the front's registers, and the eye banks keep their read-modify-write adder ahead of their
block RAM write, so two block RAM ports are not registered at both ends. Hold times were
not examined. The answer times of the register bus in the Control section are computed,
not measured. An engine takes 906 logic cells (3.6 %) and 2,624 flip-flops more than at the start,
mostly registers and the skid buffers, which the known issue on area does not yet count.
