Budgets
=======

Rates
-----

A record is 24,576 samples, 3,072 blocks or 24.58 µs. At 25,000 records/s the
record period is 40 µs, which is 3,600 cycles of the 90 MHz engine clock. The
capture writes eight samples per 125 MHz cycle (1 GS/s). The engine reads one
block per cycle, at most 720 MS/s against the 614.4 MS/s that 25,000 records/s
need.

At 250 Mb/s + 0.5 % a record holds 24,576 / 4 x 1.005 = 6,175 UIs. Two UIs per
cycle take 3,088 cycles, and the per-record overhead (fill, drain, settings,
record log) is at most 128 cycles, so a record takes at most 3,216 cycles and
leaves at least 384 idle cycles in every record period. The design takes
3,168 cycles (Record processing), which leaves 432. The trigger holdoff of
40,000 samples keeps that margin at any trigger rate.

A sweep is 32 chunks, each holding the engine for 137 cycles. A chunk starts
whenever the engine is idle and no record waits, and delays a record that
arrives meanwhile by at most 137 cycles, which 3,216 + 137 = 3,353 cycles
still fit into a record period. The 384 idle cycles of every record period
therefore run at least 384 / 137 = 2.8 chunks on average, and the 4,384 cycles
of a sweep complete within 12 records, far inside the exposure of N = 768
records.

A sweep of both channels is 2 x 16,384 words of 4 bytes, 128 KB, every 768
records or 30.72 ms, which is 34 Mb/s. A read datagram carries 360 words. Each
word crosses from the engine domain to the control domain through the bridge
handshake in about 11 control cycles (222 ns: about 10 cycles for the
handshake and 2 engine cycles of registers on the store read path), so one
datagram takes about 80 µs of bus time and the transport can return about
144 Mb/s of store data.

Memories
--------

==============================  ==========================  =====  ========
Memory                          Organization                EBR    Copies
==============================  ==========================  =====  ========
record buffers                  2 x 3,072 x 64              24     2
reciprocal table                255 x 16, two read ports    2      2
block window                    64 x 64                     2      2
raw and equalized eyes          2 x 8 x 2,048 x 18          32     2
readout store                   4 x 4,096 x 19              20     2
timestamp store                 2 x 3,584 x 36              14     2
record log                      256 x 32                    1      2
packet buffers and replay       receive, transmit, cache    5      1
flash page buffer                                           1      1
total                                                       196
==============================  ==========================  =====  ========

The device has 208 EBR, 104 in each half. A channel needs 95, and the
mask-test upgrade adds at most a tenth of the eye and timestamp stores, five
EBR per channel, which brings the device to 206. Synthesis at commit 29dfd10
uses the 196 EBR of the table.

Multipliers
-----------

A channel uses 4 multipliers in the edge finder (one per crossing slot), 5 in
the loop (A or A1, B, C or D, D and the K1 product for τ(b)), 24 in the
resampler (eight lanes of three taps, because the fourth follows from the sum
of 1024) and 24 in the FFE (eight lanes of three taps), 57 in all. The device
has 156 MULT18X18D, 78 in each half, so each channel fits in its own half.

Logic
-----

The figures below are from hierarchical synthesis of the whole design
(``read_slang --keep-hierarchy``, ``synth_ecp5 -nowidelut -noflatten``) at commit
29dfd10. A LUT is a LUT4 or one half of a CCU2C or DPR16X4 cell.

========================================  ======  ============  =========
Unit (one copy)                           LUT     Requirement   Copies
========================================  ======  ============  =========
capture                                   1,540   1,800         2
buffer owner and record buffers           680     700           2
engine front                              7,420   8,000         2
engine back (resampler, FFE, DFE, eyes)   11,870  11,500        2
engine record control and timestamps      3,460                 2
host (MAC, IPv4, UDP, transport)          4,260   4,500         1
control                                   1,840                 1
whole design                              56,220  48,500
whole design (nextpnr logic cells)        60,181
========================================  ======  ============  =========

The requirement column is the requirements' estimate for the matching units,
halved where it covers both copies, and the host row carries the whole estimate
for Ethernet, register bus, framing and configuration. The engine back holds
the eight resampler lanes (about 500 LUTs each), the instant scheduler, the
equalizer and both eyes with their sweep and readout store. The record control
holds the timestamp store, the record log, the settings and the engine's
registers, which the estimate places with the eyes and the register bus. The
whole design fills 72 % of the device's 83,640 logic cells against the 58 % that
the requirements' estimate implies. This is listed as a known issue.
