# Engine back testbench

The testbench drives `engine_back` alone and compares it with the bit-exact model. `back_reference` links the model library and turns a script into a stimulus file: the record samples, the emitted UI stream (k and τ), the decision of every UI, and after each sweep the chunk saturated flags and all 16,384 readout store entries. The UI streams come either from the model loop on a model case file or from a synthetic generator that sets τ directly, so that the back is also tried on streams the loop would not produce. The generator numbers its emitted UIs without gaps, as the loop's stream does. Expected values are formed with the model's own instant limit, resampler, equalizer, slicer, bin and eye functions.

`engine_back_tb.sv` plays the front. Blocks go out in order, and a UI is offered once the blocks that the real front needs to find it have gone out. The front never sends a block more than `lookahead` blocks past the first tap of a UI it has not yet emitted, which is the bound the back relies on. Each record is started with `start`, and `done` must pulse exactly once with one decision per UI. A sweep runs all 32 chunks with `chunk_start`, checks `chunk_saturated` at each `chunk_done`, and reads the store through `store_rd_en` and `store_rd_addr`. A record with its snapshot flag set is read back from the store afterwards and compared with its samples.

## Running

`make` runs the lint, every script under Verilator on seeds 1 and 2, the smoke script under Icarus and the eye bank testbench (`make eye`). `make verilator SEEDS="1 2 3 4 5 6"` widens the front timings. The run prints one line per script and seed and ends with `N passed, N failed`. It fails when a simulator cannot be built, crashes, times out, prints no result line or runs no check. After `make`, `python3 mutants.py --out ../../../build/back/unit` plants the faults listed in the script in copies of the RTL and in the expected results, and fails unless each is caught. Outputs go to `build/back/unit`.

## Front timings

| Seed | Block rate | UI rate | Lead | Lone UIs | Stale blocks |
| --- | --- | --- | --- | --- | --- |
| 1 | 100 % | 100 % | 0 | none | none |
| other | 50, 80 or 95 % | 40, 70 or 100 % | -6, 0, 3 or 12 blocks | 0, 25 or 60 % of beats | 0 to 3 before block 0 |

Lead moves each UI that many blocks earlier against the blocks. Stale blocks carry a nonzero index and must be dropped.

## Scripts

| Script | Content |
| --- | --- |
| smoke | 250 Mb/s with jitter, 250 Mb/s + 0.5 % with FFE, DFE and a snapshot, 10 Mb/s with decision phase 63, sweep |
| rates | UI lengths 2, 2.5, 3.98, 4, 7.3, 10, 12, 25, 40, 100 and 99.9 samples, eye rotations m = 0, 3 to 63, grid offsets, a record without UIs, sweep |
| arithmetic | FFE and DFE taps at both limits, saturated z and w, slicer at -32,768 and 32,767, amplitude shift 0 and 15, an unbinned record, settle past the first UIs, sweep |
| saturation | cells preloaded near 2^18 - 1, constant input that hits one cell per lane and parity in back-to-back cycles, two sweeps |
| cases | records of the committed model cases with the UI streams of the model loop, sweep |
| throughput | full 24,576-sample records at 250 Mb/s + 0.5 %, 250 Mb/s, 500 Mb/s and 10 Mb/s, sweep |
| robust | UI streams out of time order, all exact: wobble and jitter beyond a block, UIs swapped with the UI two ahead, runs of UIs stepping back by 20 to 300 samples, and steps back beyond 128 blocks, which start at that limit |
| mask | a loose mask whose failing UIs come singly, with counts preloaded near 2^32 - 1 in time bin 53, records at m = 32, 11 and 54 where the decision bin equals an eye bin, a record whose pairs start at an odd UI, a store bank filled to its 512 entries, a freeze with a record while that bank is frozen, which stores into the other bank, a release; then a dense mask with every UI failing, so that a burst ends the prefix, and the reset mask |
| resets | resets 25 and 700 cycles into a record: ports refuse work during and right after the reset, a chunk asked for in the first cycle after it waits for the clear of both eyes and the store, and later records and the sweep start from empty eyes |

## Mask

The model has no mask test yet, so `back_reference` holds one of its own, written from the Mask test section of the specification: the unclipped bin of each equalized value, the region codes, the hit counts of both banks with saturation, the UI counts and the failing-UI store under its capacity rule, with the record, start and group markers. The testbench drives the back's mask ports as the record control would. It sets the limits of the record's four time bins, and `freeze` and `release` stand for a swap and a host release. At a freeze the reference sets the open bank's entries aside as the frozen bank's, and the new exposure stores from an empty bank.

After every checked record the UIs checked and failing, the record's saturated flag and the sum of stored and not-stored UIs are compared. `counts` reads the 256 words of the frozen bank through the host port and the frozen store bank through its own port, with the entry count taken at the freeze. The store must be a prefix of the reference's entries that ends with a UI entry and holds as many UIs as the back reported stored. Where no burst can fill the queue (`exact=1`) it must be the whole of them. After a release the bank must be cleared in 250 to 300 cycles.


`eye_bank_tb.sv` drives one `eye_bank` alone. The testbench keeps the count of every cell and reads the cells back through the clear port, which returns a cell's value and clears it. The first sweep after the reset only clears the cells, whose start values are unknown.

| Group | Requests |
| --- | --- |
| runs of one cell | hits of one cell in runs of 1 to 8 cycles, 0 to 4 idle cycles between runs |
| distance | a cell hit again 1 to 5 cycles later |
| neighbouring cells | cells a and a + 1 in turn; a, a + 1, a + 2 in turn; a, a + 1, a, a + 2; a and a + 2 in turn |
| hits beside clears | a clear 1 to 4 cycles after hits of its cell and hits 1 to 4 cycles after the clear |
| random | 20,000 cycles of hits, clears and a hit with a clear in one cycle on eight neighbouring cells |
| saturation | a cell hit 2^18 + 9 times in back-to-back cycles, its neighbour brought to 2^18 - 4, then both in turn |

Every value read is compared, together with the flag that marks a value of 2^18 - 1, and the saturated flags are counted against the hits that leave a cell at 2^18 - 1 (2,958 checks). `mutants.py` builds the testbench on seven copies of the bank with a fault in the counting of missed updates or in a flag, and each fails (commit 235b70c):

| Fault | Failed checks |
| --- | --- |
| no missed update counted, every update from the memory | 715 |
| the update one cycle ahead not counted | 510 |
| the update two cycles ahead not counted | 515 |
| the update three cycles ahead not counted | 497 |
| the update three cycles ahead counted for its neighbouring cell as well | 489 |
| saturated flag raised one count early | 1 |
| saturated flag of a cleared value stuck at zero | 2 |

## Results

At commit 3faa089 seeds 1 and 2 give 213 passed and 0 failed under Verilator, and the smoke script passes under Icarus. With the front at full rate the back finishes a record this many cycles after `start` (records without the mask check):

| Record | UIs | Cycles at 3faa089 | Cycles before the mask unit |
| --- | --- | --- | --- |
| 24,576 samples, 250 Mb/s + 0.5 % | 6,173 | 3,134 | 3,129 |
| 24,576 samples, 250 Mb/s | 6,142 | 3,118 | 3,112 |
| 24,576 samples, 500 Mb/s | 12,285 | 6,189 | 6,184 |
| 24,576 samples, 10 Mb/s | 244 | 3,128 | 3,124 |

In the first three `done` follows the acceptance of the last UI by 35 or 36 cycles, which is the back's share of the fixed per-record overhead. The 10 Mb/s record is limited by the blocks, one a cycle. A checked record adds the write-back of its twelve count words, 18 cycles in the engine record-time bench.

The planted faults of the mask are the upper compare taken as `>=`, a decision lane that keeps its own slot where its bin equals an eye bin (so its hits are never written back), the τ of the second UI of a pair read from the first UI's entry, the group marker of the first UI of a pair left out, the count read data taken a cycle early (the fault that the first run of the mask script found in the RTL), the write-back without saturation and the room of the store not restored when an exposure opens on the other bank, which is the single frozen store's rule. The last fails one check of the mask script (commit adbb282, run by hand on the mask store faults only). The group marker fault no longer finds its text, since the group compare was formed ahead at commit 14982a2.

All twenty-three planted faults are caught, the six of the mask and the forward of the update a cycle ahead (by the saturation script), the five forwarding faults of the eye bank testbench, cell saturation, the clear after a reset, the second look-ahead decision, the resampler's rounding constant, lane sharing, snapshot word order, the chunk saturated flag, `done`, and wrong decisions, store entries and flags in the expected results.

The robust script shows the limit of exactness. A UI stream in which instants run more than about two blocks against time order gives wrong values, flagged by a simulation warning, but every record still ends with `done`. The lane-sharing records are exact only with the front at full rate, because their disorder is beyond what the window bound assumes, and are checked for completion otherwise.

Not covered here: the real front, resets of other domains, and store reads while a sweep writes.
