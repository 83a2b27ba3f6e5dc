Mask test
=========

The update image (VERSION 0x00020000) checks every equalized sample of each
channel against a mask that the host loads. Bit 8 of ENGINE_STATUS is set in
this image and tells the host that the mask unit is present. The mask unit of a
channel sits in its engine back, beside the equalized eye, and counts the hits
of each time bin and region, counts the checked and failing UIs, and keeps the
first failing UIs of each exposure in a failing-UI store. It reads the
equalized values after the DFE and adds no logic to the loop or the DFE
recursion.

Mask
----

The mask is defined on the grid of the equalized eye. For each of the 64 time
bins q it holds four limits in amplitude bins, each 0 to 127:

============  ======================================================
Limit         Meaning
============  ======================================================
U(q)          upper limit, a sample above it is an upper hit
L(q)          lower limit, a sample below it is a lower hit
A(q), B(q)    inner interval, a sample in A(q) to B(q) is an inner hit
============  ======================================================

The interval is empty when A(q) > B(q). A sample is compared by its unclipped
amplitude bin

* ``β(v) = (v - amplitude_offset) >>> amplitude_shift``, on 17-bit values,

which is the equalized eye's bin before the limit to 0 to 127, so a sample
above or below the eye window is still an upper or lower hit. Each sample has
at most one region, the first that applies in the order

* upper if ``β > U(q)``,
* lower if ``β < L(q)``,
* inner if ``A(q) <= β <= B(q)``.

The region code of a sample is 0 for no hit, 1 upper, 2 lower and 3 inner. The
reset mask (U = 127, L = 0, A = 127, B = 0) has no inner region, so only samples
outside the window hit it.

The mask and its enable (MASK_CTRL bit 0) are engine settings. The host writes
the staging set (the MASK region, one word per time bin, and MASK_CTRL), COMMIT
makes the staged mask and enable part of the pending generation, and the
generation takes effect at a record start exactly as the other settings do. A
write to the staging mask therefore never changes the mask of a record before
COMMIT, and the current mask never changes inside a record. An engine reset
returns the staging, pending and current sets to the reset mask with the enable
off.

Checked samples
---------------

A record is checked when it is binned, the mask enable of its settings is 1,
its settings generation equals the generation of the exposure that it belongs
to, and no restart of the record numbers has been found in that exposure
(Exposures). Each UI of a checked record that enters the equalized eye (an emitted UI
with ``k >= settle_count``) is checked with its four samples: the equalized
values w_j(k) of the eye instants j = 0, 1, 2 at time bins
``q_j = (21 * j + m) mod 64`` and the decision lane's value w_d(k) at the
decision bin q_d. Instant 3 denotes the decision instant. Every sample with a
region adds one to the hit count of its time bin and region, so the decision
sample counts at q_d, also where q_d equals one of the eye bins (m = 32, 11 and
54 at the default decision phase). A UI fails when any of its four samples has
a region.

The unit keeps, for the open exposure, a 32-bit hit count for each time bin and
region (64 x 3), and 48-bit counts of the UIs checked, the samples checked (four
per UI) and the failing UIs. Every count saturates at its largest value and
sets a sticky flag in the exposure's header. A processed record of the exposure
that is not checked is counted as unchecked. A record that is not processed
(invalid or aborted, RECORDS_SKIPPED) belongs to no exposure.

Exposures
---------

The records between two bank swaps form an exposure. The count memory and the
failing-UI store have two banks each, and store bank b belongs to count bank b.
The open exposure counts into one count bank and stores into its store bank
while the other two banks are free or frozen. An exposure is closed at the take
of a processed record, and that record is the first of the next exposure, when
a close is due and the other banks are free. The closed exposure's banks are
then frozen with its counts, header and stored UIs, and the new exposure starts
on the other count bank at zero and the other store bank empty. A close falls
due

* at the take in which a new settings generation takes effect (the closing
  sweep's record start),
* when the host writes 1 to MASK_CLOSE bit 0, and
* at the take of a processed record when the open exposure has a checked record
  and the taken record's number is not above the number of the exposure's last
  checked record, both taken as unsigned 32-bit numbers (a restart).

A due close stays due until it is done, and a second close that falls due
meanwhile is merged with it. The new exposure has the settings generation of
the record that opens it. A close that finds the other bank frozen or being
cleared waits for a later take and is counted once in MASK_CLOSE_WAITS.
Meanwhile the exposure goes on, and records of a newer generation are counted as
unchecked. A MASK_CLOSE write is seen by the takes from the cycle after its
decode, so a write in the take cycle is taken by the next take. The close waits
for a record. With the engine idle, it is done at the next record.

The record numbers of a channel start again at 0 after a capture reset (for
example after a clock stop and the resync that follows it) and wrap after
2^32, which the third case above finds. The close that a restart makes due is
done like any other: at that take if the other bank is free, and the record then
opens the next exposure and is checked there as usual, otherwise at a later take,
and it is counted once in MASK_CLOSE_WAITS like any waiting close. From the take
that finds the restart until the close is done, every record of the open
exposure is counted as unchecked. The checked records of an exposure therefore
always have rising numbers, and header words 0 and 1 name them without
ambiguity.

The host reads the frozen counts, header and failing-UI store at its own pace
and writes MASK_RELEASE bit 0 to free them. The released count bank is then
cleared in 256 cycles (MASK_STATUS bit 3), its store bank is empty, and both
are free afterwards. A MASK_RELEASE with nothing frozen is ignored. Reads of
the counts, the header or the store while nothing is frozen end with a bus
error. The open exposure writes only its own count and store banks, so a host
read never meets a write of the bank that it reads, and a failing UI of the
open exposure never meets the frozen store.

After an engine reset, exposure 0 opens with generation 0 in bank 0, nothing is
frozen, both count banks are cleared in 512 cycles, and both store banks are
empty. The write-back of a record that ends before the clear waits for it.

Per record, the hits go first into registers for the record's own time bins,
one set for each eye bin and one for the decision bin when it differs from all
three. Where the decision bin equals an eye bin its hits go to that bin's set,
so no record has two sets for one bin. After the record's last UI the registers
are added into the open bank (read, add with saturation, write) before the
engine reports the record done. At each record start the limits of the
record's four time bins are loaded from the current set into registers, so the
check on each lane is a registered comparison.

Exposure header
---------------

The header of the frozen exposure is the MASK_HEADER region.

======  ===========================================================================
Word    Contents
======  ===========================================================================
0       number of the first checked record (0 if none)
1       number of the last checked record (0 if none)
2       records checked
3       records unchecked
4       15:0 settings generation of the exposure, 16 a hit count saturated, 17 a
        count of words 2, 3, 5 to 12 saturated, 18 closed by MASK_CLOSE, 19 closed
        by a new settings generation, 20 a restart of the record numbers took part
        in the close
5, 6    UIs checked, bits 31:0 and 47:32
7, 8    samples checked, bits 31:0 and 47:32
9, 10   failing UIs, bits 31:0 and 47:32
11, 12  failing UIs not stored, bits 31:0 and 47:32
13      15:0 failing UIs stored, 25:16 store entries written (0 to 512)
14-15   0
======  ===========================================================================

Word 11 and 12 equal words 9 and 10 less the stored UIs, saturated like the
counts. Words 2 and 3 saturate at 0xFFFFFFFF. Closes that fall due before the
swap are merged into it, so more than one of bits 18 to 20 can be set.

Failing-UI store
----------------

Each channel has two store banks of 512 entries of 36 bits, in two block RAMs,
one bank for each count bank (Exposures). The open exposure's bank takes one
entry per cycle, starting at entry 0. A failing UI is written as one UI entry,
preceded by marker entries that give its record and the high bits of its UI
number when these differ from those of the UI stored before it in the
exposure.

===========  =====================================================================
Entry bits   UI entry (bit 35 = 0)
===========  =====================================================================
34:28        UI number k, bits 6:0
27:20        region code of each instant, instant i in bits 21 + 2i to 20 + 2i
             (i = 0 to 2 the eye instants j, 3 the decision instant)
19:0         recovered instant τ(k), bits 30:11 (u15.5 samples from the record's
             first sample)
===========  =====================================================================

===========  =====================================================================
Bits 35:33   Marker entry
===========  =====================================================================
100          record marker, 31:0 record number
101          start marker, 31:0 record start time bits 31:0
110          group marker, 21:16 UI number bits 12:7, 15:0 record start time
             bits 47:32
111          not used
===========  =====================================================================

The first stored UI of a record is preceded by a record, a start and a group
marker, in that order. A later stored UI of the same record is preceded by a
group marker when bits 12:7 of its UI number differ from those of the UI stored
before it. The time of a failing UI on the channel's time base is the record
start time plus bits 19:0 of its entry in 1/32 sample.

The store bank of an exposure holds an unbroken prefix of the exposure's
failing UIs, in UI order. A failing UI is not stored when the queue in front of
the store is full or when it does not fit with its markers into the entries
left in the bank, and then no later failing UI of the exposure is stored. The
queue holds 16 pairs of UIs. Up to two UIs fail in a cycle and the store takes
one entry a cycle, so a burst of failing UIs that lasts longer than the queue
ends the prefix before the bank is full, and only then does the length of the
prefix depend on cycle timing. The queue is empty when an exposure opens and
before the engine reports a record done, so an exposure stores at least its
first 16 failing UIs, or all of them that fit when fewer fit. The counts stay
exact either way. The bank freezes with the count bank at the close, and the
host reads it (MASK_STORE) until MASK_RELEASE. The failing UIs of the new
exposure go to its own bank, so what an exposure stores does not depend on
when the host releases the exposure before it.

Registers and regions
---------------------

The registers are listed in the register map. The regions are:

===========  ==================  ============  ==============================================
Region       Channel offset      Size          Contents
===========  ==================  ============  ==============================================
MASK         0x400               64 words      staging mask, word q: 6:0 U, 14:8 L, 22:16 A,
                                               30:24 B, other bits read 0 (RW)
MASK_HEADER  0x500               16 words      header of the frozen exposure (RO)
MASK_COUNTS  0xC00               256 words     frozen hit counts, word 4q + r for region r
                                               (0 upper, 1 lower, 2 inner), word 4q + 3
                                               reads 0 (RO)
MASK_STORE   0x1000              1,024 words   frozen store bank, entry i in words 2i (bits
                                               31:0) and 2i + 1 (bits 35:32 in 3:0) (RO)
===========  ==================  ============  ==============================================

A read of MASK_STORE beyond the entries written ends with a bus error. Writes
to the RO regions end with a bus error.

Engine reset and clock stops
----------------------------

An engine reset alone returns the three mask sets, the enable, both count
banks, both store banks, the headers and MASK_CLOSE_WAITS to their reset
values, and drops the open exposure. The register port refuses every access
while the engine is in reset, as for every engine register. A capture clock stop during an exposure
makes the record invalid. That record is not processed and belongs to no
exposure, so the exposure goes on with the next valid record and its counts
are those of its checked records. The capture reset of the recovery restarts the
record numbers at 0, so the first record after the resync finds a restart when
the exposure has a checked record, and the exposure closes as Exposures states.
