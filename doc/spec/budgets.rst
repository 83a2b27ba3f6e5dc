Budgets
=======

Rates
-----

A record is 24,576 samples, 3,072 blocks or 24.58 µs. At 25,000 records/s the
record period is 40 µs, which is 3,600 cycles of the 90 MHz engine clock. The
capture writes eight samples per 125 MHz cycle (1 GS/s). The engine reads one
block per cycle, at most 720 MS/s against the 614.4 MS/s that 25,000 records/s
need.

At 250 Mb/s + 0.5 % a record holds 24,576 / 4 x 1.005 = 6,175 UIs. When every
pair of UIs takes at most three crossings, as with an NRZ signal whose
hysteresis leaves one crossing at each edge, two UIs per cycle take 3,088
cycles, and the per-record overhead (fill, drain, settings, record log) is at
most 128 cycles, so a record takes at most 3,216 cycles and leaves at least 384
idle cycles in every record period. The design takes 3,168 cycles for a 1010
pattern (Record processing, Throughput), which leaves 432. The trigger holdoff
of 40,000 samples keeps that margin at any trigger rate.

A sweep is 32 chunks, each holding the engine for 137 cycles. A chunk starts
whenever the engine is idle and no record waits, and delays a record that
arrives meanwhile by at most 137 cycles, which 3,216 + 137 = 3,353 cycles
still fit into a record period. With records of at most 3,216 cycles the 384
idle cycles of every record period therefore run at least 384 / 137 = 2.8
chunks on average, and the 4,384 cycles of a sweep complete within 12 records,
far inside the exposure of N = 768 records.

Input with more crossings takes longer. Noise with a hysteresis below its
amplitude gives several crossings in a UI, and every four crossings that a pair
takes add a cycle, up to 9,360 cycles for a full record (Record processing,
Throughput). At 250 Mb/s + 0.5 %, a signal with two crossings in every UI, such
as a clock pattern at twice the set bit rate, takes about 6,176 cycles and the
overhead. Every move of the engine back's window back by d blocks adds about
8 + d cycles.

A record that takes longer than the 3,600 cycles of a record period delays the
takes after it. With a start in every record period, a start that finds both
record buffers held is then skipped and counted in ``SKIP_NO_BUFFER``
(Capture), so fewer records are processed than started. Because a waiting
record goes first, the sweep chunks then run only in the idle cycles that the
skipped starts leave. Once every record takes more than about 5,812 cycles (the
record period and the 2,212 cycles in which the capture writes a record), the
other buffer is always full when the engine frees one, and the engine is never
idle. No sweep then runs, the eyes are not swept into the readout store, and a
pending generation waits for its closing sweep until the starts stop (CAP_CTRL
bit 0 cleared) or the records get shorter. These consequences follow from the
rules above, and no test runs such input.

A sweep of both channels is 2 x 16,384 words of 4 bytes, 128 KB, every 768
records or 30.72 ms, which is 34 Mb/s. A read datagram carries 360 words. Each
word crosses from the engine domain to the control domain through the bridge
handshake. The count from the handshake alone, about 11 control cycles a word,
was too low: the full-length run at commit 21c874c read 128 store words in
50.85 µs, about 18.6 control cycles a word (372 ns), because the engine answers
three to six engine cycles after its request. The transport therefore returns
about 80 Mb/s of store data, still more than twice the 34 Mb/s that the sweeps
need.

Memories
--------

==============================  ==========================  =====  ========
Memory                          Organization                EBR    Copies
==============================  ==========================  =====  ========
record buffers                  2 x 3,072 x 64              24     2
reciprocal table                512 x 16, two read ports    2      2
block store                     512 x 64                    2      2
raw and equalized eyes          2 x 8 x 2,048 x 18          32     2
readout store                   4 x 4,096 x 19              20     2
timestamp store                 2 x 3,584 x 36              14     2
record log                      256 x 32                    1      2
mask count banks                2 x 256 x 36                1      2
failing-UI store                2 x 512 x 36                2      2
mask sets                       3 x 64 x 28                 1      2
packet buffers and replay       receive, transmit, cache    5      1
flash page buffer                                           1      1
total                                                       204
==============================  ==========================  =====  ========

The device has 208 EBR, 104 in each half. A channel needs 99. The mask unit's
count banks and failing-UI store may add a tenth of the eye banks (589,824 bits
in 32 EBR) and the timestamp store (258,048 bits in 14 EBR) of a channel, that
is 58,982 bits, 25,804 bits and 4.6 EBR, 84,787 bits for the two together. The
count banks use 2 x 192 x 32 = 12,288 bits in one EBR and the two store banks
2 x 512 x 36 = 36,864 bits in two, so the counts and the store take 49,152 bits
and 3 EBR per channel, within the limit of 4. The store alone is above a tenth
of the timestamp store (36,864 against 25,804 bits), so the limit in bits holds
only for the counts and the store together. The second store bank takes
the first failing UIs of a new exposure, which arrive within microseconds of
the close, while the closed exposure's bank is frozen (Mask test, Failing-UI
store). The mask
sets take a fourth EBR per channel, because in distributed RAM with valid and
stale bits they cost about 2,100 logic cells per channel (run 28), so the design
uses 204 EBR (``make pack`` at adbb282), at the device's limit of 204. A channel then holds 75 EBR on the
76 sites of its floorplan group. Release 1.0 uses 196.

Multipliers
-----------

A channel uses 4 multipliers in the edge finder (one per crossing slot), 5 in
the loop (A or A1, B, C or D, D and the K1 product for τ(b)), 24 in the
resampler (eight lanes of three taps, because the fourth follows from the sum
of 1024) and 24 in the FFE (eight lanes of three taps), 57 in all. The device
has 156 MULT18X18D, 78 in each half, so each channel fits in its own half.
Hierarchical synthesis at commit c15a462 maps exactly these products to
MULT18X18D, 114 in the whole design.

Logic
-----

The figures below are from a hierarchical synthesis of the whole design with the
options of the real flow (``make area``, ``read_slang --keep-hierarchy`` and
``synth_ecp5 -noflatten`` with wide LUTs) at commit 80e8939, with the mask unit and
the cuts of release 2.0. A LUT is a LUT4 or
one half of a CCU2C or TRELLIS_DPR16X4 cell. PFUMX and L6MUX21 cells join the
outputs of LUTs inside a slice, and are counted in the wide mux column and never
as LUTs. The I/O, clock and configuration cells (DELAYG, IDDRX2F, IDDRX1F,
ODDRX1F, ECLKSYNCB, CLKDIVF, EHXPLLL, USRMCLK and the MDIO tristate buffer) are
not counted.

A cell is counted in the innermost unit that contains it, so the record control
is the engine without its front and back. The other row holds the cells outside
every unit: ``clocks_resets``, ``timebase_compare``, the trigger handshakes and
the glue logic of ``sda_top`` and ``channel``. Where the two copies of a unit
differ, the entry gives channel A and channel B in that order.

===============================================  ===============  =============  ======  ===  ====  ===========  ======
Unit (one copy)                                  LUT              Wide mux       FF      EBR  MULT  Requirement  Copies
===============================================  ===============  =============  ======  ===  ====  ===========  ======
capture                                          2,451 / 2,449    224 / 214      1,772   0    0     1,800        2
buffer owner and record buffers                  695              93             618     24   0     700          2
engine front                                     6,957 / 7,127    747 / 913      3,811   2    9     8,000        2
engine back (resampler, FFE, DFE, eyes)          14,575 / 14,649  2,997 / 3,078  12,594  56   48    11,500       2
engine record control and timestamps             5,293 / 5,342    340 / 357      5,025   16   0                  2
host (MAC, IPv4, UDP, transport)                 4,337            562            3,315   5    0     4,500        1
control                                          1,867            320            1,616   1    0                  1
other (clocks, resets, time-base compare, glue)  216              44             277     0    0                  1
whole design                                     66,653           9,982          52,848  202  114   48,500
===============================================  ===============  =============  ======  ===  ====  ===========  ======

Release 1.0 (commit 24317f5) gives 70,221 LUTs, 12,249 wide muxes, 49,401 FF and
196 EBR in the same synthesis, and commit c15a462, with the mask unit before the
cuts, 75,861 LUTs, 12,695 wide muxes, 56,103 FF and 202 EBR. The mask unit adds to the engine back its check,
counts and store, and to the record control its sets, exposures and registers.
Its modules took, per channel, at c15a462:

===============  =====  ========  ===  ===
Module           LUT    Wide mux  FF   EBR
===============  =====  ========  ===  ===
``mask_check``   1,302  216       883  0
``mask_counts``  323    24        267  1
``mask_store``   502    63        346  1
``mask_sets``    115    13        102  1
===============  =====  ========  ===  ===

The exposure control, header and registers of the mask add about 1,250 LUTs to
the record control of each channel (5,754 against 4,388 in release 1.0, less the
sets).

The requirement column is the requirements' estimate for the matching units,
halved where it covers both copies, and the host row carries the whole estimate
for Ethernet, register bus, framing and configuration. The engine back holds
the eight resampler lanes, the instant scheduler, the equalizer and both eyes
with their sweep and readout store, and the mask check, counts and store. The record control holds the timestamp
store, the record log, the settings and the engine's registers, which the
estimate places with the eyes and the register bus.

The two channels have the same RTL apart from the register bases of the engine,
yet synthesis maps some identical modules differently in the two copies (the
back scheduler takes 1,609 LUTs in channel A and 1,535 in channel B at commit
1c1d386), so a difference of this size between the copies is not a design
difference.

A hierarchical synthesis keeps every port, so no logic is shared or removed
across a module boundary. The flat synthesis of ``make synth`` on the same RTL
(commit 80e8939, run 31) gives 43,378 LUT4, 7,647 CCU2C and 634
TRELLIS_DPR16X4 (59,940 LUTs), 4,486 wide muxes and 50,528 FF, which is 10 %
fewer LUTs than the whole-design row. The logic cells that the whole design takes after placement
are given in the full-size place-and-route run record. The whole design exceeds
the requirements' estimate of 48,500 LUTs, which is listed as a known issue.

Logic cells
-----------

The device figure that limits placement is the number of logic cells, nextpnr's
TRELLIS_COMB, of which the LFE5U-85F has 83,640. A LUT4 takes one, a CCU2C two and
a TRELLIS_DPR16X4 six (four RAM and two write-port LUTs). nextpnr also adds a
feed-in and a feed-out CCU2C to every carry chain, so each adder, counter or
comparator that becomes a chain costs four cells beyond its own. The sum
reproduces ``make pack`` within 20 cells: at commit 0fcc839 the flat netlist has
49,659 LUT4, 8,594 CCU2C in 1,002 chains and 656 TRELLIS_DPR16X4, which gives
74,791 against the 74,806 that ``make pack`` reports (89 %). PFUMX and L6MUX21 take
no cell of their own.

The placer and router need the design well below full. Release 1.0 routed at
68,314 cells (81.7 %), and no seed of release 2.0 routed at 74,806 (89 %), so the
limit for release 2.0 is 80 %, 66,900 cells in ``make pack``, with every function
and result kept. The same synthesis with the hierarchy kept gives about 10 % more
cells, because no logic is shared across a module boundary. Per unit it ranks as
follows at commit 0fcc839, with the share of the cut that each unit is budgeted to
give (hierarchical cells, one copy):

=============================================  =======  ===========  ======
Unit (one copy)                                Cells    Budget       Copies
=============================================  =======  ===========  ======
engine back: resampler, FFE, DFE, scheduler    11,579   10,500       2
engine front                                   8,546    7,900        2
record control and timestamps                  6,175    4,700        2
engine back: eyes, sweep, readout store        4,617    3,800        2
capture                                        3,229    2,600        2
engine back: mask check, counts, store, sets   2,630    2,000        2
buffer owner and record buffers                716      716          2
host and control                               7,301    6,800        1
other                                          244      244          1
whole design, hierarchical                     82,529   71,476
=============================================  =======  ===========  ======

At the flat synthesis's 10 % fewer cells the budgets give about 64,800 cells
(77 %), which leaves about 2,100 cells for cuts that fall short.

The cuts were made unit by unit, each on commits of its own, without a change
of any register, format, width, rule or latency that the specification states.
Each was measured alone on commit 0fcc839 with ``make pack``:

==========================================  ================  ===========  ===============================================
Unit                                        Last commit       make pack    Main cuts
==========================================  ================  ===========  ===============================================
record control                              0d004f0           73,655       region decode from the high offset bits,
                                                                           timestamp compares and error saturation
                                                                           without carry chains, exposure totals that
                                                                           wrap behind sticky flags, read data as an
                                                                           or of the answering words
eyes, sweep, readout store                  0d55ce0           72,893       eye bank adds the count of missed updates
                                                                           in place of a forwarding select, saturated
                                                                           flags from the banks to the sweep, readout
                                                                           store write rotated behind its register
resampler, equalizer, engine back           564aa36           72,504       equalizer products chosen by their inputs,
                                                                           sums as wide as the samples need, folded
                                                                           h0 and h3 table, eye instants on fixed lanes
mask check, store, counts                   3ef1f9e           73,715       tau tables of 32 entries per parity, two
                                                                           counters to a chain, room compares in logic,
                                                                           compares on the clipped bin
capture, host, control                      fdb1476           73,320       event counts in distributed memory with one
                                                                           shared adder, Ethernet counts likewise,
                                                                           delay line in two memories
engine front                                1989ea9           72,814       short bounds and compares in the crossings,
                                                                           reciprocal table by the signed step, gains
                                                                           from the low end, pair-index UI numbers
==========================================  ================  ===========  ===============================================

Per module, the hierarchical figures of a module alone move by up to 400 cells
with the way it is written, because abc maps each module for its own depth, so
the flat figures and ``make pack`` are the ones that count. Added up, the cuts
remove 9,935 cells from the 74,806 of commit 0fcc839. Together, at commit
80e8939, the design packs into 66,051 cells (79.0 %), with 202 EBR and 114
multipliers, 849 cells inside the limit (run 31).

The closure changes of runs 32 to 35 and 41 to 43 add logic back where the
routed paths were too deep, and the fixes of 99a8480 and the engine back's block
store add logic of their own. Measured with ``make pack`` on each integrated
commit:

==========  ============================================  =========
Commit      Change                                        make pack
==========  ============================================  =========
80e8939     cuts                                          66,051
a2072b4     mask store loop, record control, engine       66,263
            front, capture, flash buffer                
ff81afe     clamp copies, masks, generation compare       66,164
14982a2     mask store outcomes, refusal                  66,409
51485fc     capture arm                                   66,393
f1148ba     eye instants of the mask limit reads          66,323
99a8480     receive parser, record control, store banks   66,450
eabf917     block store, moves back, instant limit,       68,482
            end of the stream
b5860da     move-back target registered                   68,496
bc0fd20     registered lane wait, flags from the base     68,293
322afae     move-back pick, low and fetchable flags       68,054
==========  ============================================  =========

Release 2.0 (RTL of 322afae) packs into 68,054 cells (81.4 %), 1,154 cells above
the limit, with 204 EBR and 114 multipliers. The limit is not met, which is
listed as a known issue.
