Data formats
============

Record log entry
----------------

=====  ==================================================================================
Word   Contents
=====  ==================================================================================
0      record number
1      start time, bits 31:0
2      15:0 start time bits 47:32, 31:16 settings generation
3      flags: 0 processed, 1 invalid, 2 aborted, 3 unsynchronized, 4 resync, 5 slip,
       6 locked, 7 ν limited, that is ``|ν + step|`` exceeded the limit in some
       update (the clamp acted), 8 binned, 9 timestamps stored, 10 snapshot taken
4      15:0 UIs processed, 31:16 UIs emitted
5      15:0 UIs that took a crossing, 31:16 crossings dropped beyond four a block
       (anywhere in the record) or beyond the first of a UI; the crossings kept
       after the loop's last pair count in neither
6      15:0 wide errors
7      ν at the record end, bits 35:4 (s4.28)
8      CRC-32 of the decisions of the emitted UIs, in order
9      CRC-32 of τ(k) of the emitted UIs, in order
10     τ of the last processed UI (u16.16)
11-15  0
=====  ==================================================================================

Words 4 to 10 are 0 for a record that is not processed.

The CRCs are the Ethernet CRC-32 in its reflected form: the register starts at
0xFFFFFFFF, each bit b is taken as ``crc = (crc >> 1) ^ (((crc ^ b) & 1) ? 0xEDB88320 : 0)``,
and the result is complemented. The decision CRC takes one bit per UI. The τ CRC takes the 32 bits
of τ(k), least significant bit first, for each UI.

Sweep chunk header
------------------

Chunk c (0 to 31) has four words at channel base + 0x800 + 16c. It describes
store entries of eye ``c >> 4`` with ``q & 15 = c & 15``.

====  ==================================================================
Word  Contents
====  ==================================================================
0     number of the first record of the chunk's exposure
1     number of the last record of the chunk's exposure
2     number of records in the chunk's exposure
3     15:0 settings generation, 16 a bin of the chunk is saturated,
      17 the chunk has been swept since the store was last freed
====  ==================================================================

The chunk's exposure is the records binned since the chunk was last swept,
whether or not a record hit the chunk's bins. Words 0 and 1 are undefined when
word 2 is 0.

Readout store entry
-------------------

Each store word holds one bin in bits 18:0 (bits 31:19 read 0). The value
0x7FFFF marks a saturated bin. For a snapshot, word w holds samples 2w (bits 7:0)
and 2w + 1 (bits 15:8) of the record, as two's complement codes.

Timestamp entry
---------------

Entry i (0 to 7,167) of the timestamp store is two words at the timestamp base + 8i. Word 0
holds the crossing time t (u15.8) in bits 22:0 and the polarity (1 rising) in
bit 31. Word 1 holds the phase error e(k), shifted right by three bits and
saturated to s4.7, in bits 11:0, sign extended to 32 bits.
