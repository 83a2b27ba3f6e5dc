Record processing
=================

Settings generations
--------------------

The engine settings (UI_PERIOD to EYE_RECORDS, MASK_CTRL and the MASK region in
the register map) are written into a staging set. Reads of these registers
return the staging set. Writing COMMIT makes the staging set the pending
generation, numbered one above the current generation. A pending generation
takes effect at a record start, and only after the closing sweep of the current
generation has completed (see Exposure and sweep). Every record uses exactly one
generation, and its record log entry carries the generation number. A second
COMMIT while one is pending replaces the pending set and keeps its number.

A COMMIT that reaches the engine in the cycle in which it takes a record
defers the pending generation by one record, so that the set being replaced is
never applied. That record runs on the old settings and is not binned (see
Exposure and sweep).

Record flow
-----------

The engine takes the full buffers in order. For each record it

1. drops the record without processing if it is invalid or aborted, counts it in
   RECORDS_SKIPPED, clears the carried ν and frees the buffer,
2. applies a pending generation when its closing sweep is done,
3. forms the loop coefficients and the instant offsets, reads the record once,
   block by block, and runs the edge finder, loop, resampler, equalizer, slicer
   and eyes on it,
4. writes the record log entry and frees the buffer.

A record is binned into the eyes unless a closing sweep is in progress or a
COMMIT in its take cycle deferred the pending generation (above). Between
records the engine runs sweep chunks. While ENGINE_CTRL bit 0 is clear the
engine takes no record and starts no chunk, but it finishes the record or chunk
in progress.

Throughput
----------

The edge finder takes one block per cycle and keeps at most four crossings of
it. The crossing assignment (Engine, Loop and UI assignment) handles one pair of
UIs at a time. In each cycle it compares the four oldest crossings not yet
taken with the pair's bound, so a pair to whose two UIs n crossings are
assigned (the extra ones included) needs at most ``1 + floor(n / 4)`` cycles,
and exactly that many whenever a crossing after the pair has been found. The
crossings after the last pair are taken four a cycle. The loop takes one pair
per cycle, and the resampler eight instants (two UIs) per cycle while the
instants move forward. The record reader waits while the crossing buffer (64
crossings) has no room for four crossings of every block in flight, and the
assignment waits for crossings that the edge finder has not yet found, so the
reader and the assignment overlap only as far as that buffer allows.

With ``S`` the sum of ``1 + floor(n / 4)`` over the pairs of a record, a record
of L samples with U UIs takes at least ``max(L / 8, U / 2)`` and at most
``L / 8 + S`` cycles, plus a fixed overhead of at most 128 cycles and about
8 + d cycles for every move of the engine back's window back by d blocks (Units,
Engine back), whatever the alignment of the UI grid to the block grid. The edge
finder keeps at most ``L / 2`` crossings, so S is at most ``U / 2 + L / 8``, and
a full record at 250 Mb/s + 0.5 % takes at most 3,088 + 2 x 3,072 + 128 = 9,360
cycles without moves back.

Where every pair takes at most three crossings, as with an NRZ signal whose
hysteresis leaves one crossing at each edge, S is ``U / 2``. Every pair then
takes one cycle and spans about two UI periods, so the slower of the two units
sets the pace over the whole record, and a record takes ``max(L / 8, U / 2)``
cycles plus the overhead. At 250 Mb/s + 0.5 % a full record is 6,175 UIs and
then takes at most 3,088 + 128 = 3,216 cycles of the 3,600 in a record period at
25,000 records/s.

More crossings, such as noise with a hysteresis below its amplitude gives, add
a cycle for every four crossings that a pair takes. The crossing buffer lets
the reader and the assignment overlap, so a record normally takes
``max(L / 8, S)`` cycles plus the overhead. Only where the lead between them
changes over spans shorter than the buffer can it take longer, up to
``L / 8 + S``. A record that takes longer than a record period delays the takes
after it, and starts that then find no buffer are skipped and counted in
``SKIP_NO_BUFFER`` (Budgets, Rates).

The overhead is the latency from the first block read to the last eye hit and
the record control around it: the cycles that take the buffer and start the
units, the registers at both ends of every port between the units (two more
cycles on the block and UI streams than a direct connection), the tail of the
equalizer and the eyes, and the 16 cycles of the record log entry. The engine
record-time bench measures 3,168 cycles from taking the buffer to freeing it
for a full record of 6,174 UIs at 250 Mb/s + 0.5 %, which is 81 cycles above
``U / 2``, and 77 cycles above ``L / 8`` at 25 Mb/s (commit 5162272; 77 and
73 cycles at commit 5c3f179, before the port registers).

Record log
----------

Every processed or dropped record adds one entry to the channel's record log
(16 entries). The host reads the oldest entry at RECLOG_DATA and removes it with
RECLOG_POP. An entry that finds the log full at its first word is dropped whole
and counted in RECLOG_DROPPED, even if a pop frees a place while its later
words are written. The entry format is given in the interface description.
