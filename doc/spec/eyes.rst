Eyes, sweeps and the readout store
==================================

Eye memories
------------

Each channel has a raw eye and an equalized eye of 64 time by 128 amplitude bins.
Each eye is eight banks of 2,048 cells x 18 bits. The bank of a hit at time bin q
of UI k is ``4 * (k & 1) + (q >> 4)`` and its cell in the bank is
``128 * (q & 15) + amplitude_bin``. Bank 0 to 3 hold even UIs and banks 4 to 7
odd UIs. The three eye instants of one UI fall in different quarters, and the at
most two UIs handled in one cycle differ in parity, so the at most six hits of
one eye in a cycle always go to different banks. Each bank is a read-modify-write
pipeline with registers at both block RAM ports: a cell is read, incremented in
the next cycle and written in the cycle after that. A read therefore misses the
writes of the three hits or clears ahead of it. The hits among those on the same
cell since its newest clear are added to the read result, or to zero when such a
clear was missed, so every hit counts, also on one cell in back-to-back cycles. A cell saturates at 2^18 - 1 and then stays there. The saturated flags of the eyes in
ENGINE_STATUS stay set until an engine reset.

Exposure and sweep
------------------

The records binned since a chunk of the eye was last swept form that chunk's
exposure. A sweep falls due when ``EYE_RECORDS`` (N, reset value 768) records
have been binned since the previous sweep started, or when a new settings
generation is pending. It starts when it is due, the readout store is free, no
snapshot request waits and the engine is between records.

The sweep reads and clears every bin. The value of bin (q, a) is the sum of its
even and odd cells, 19 bits wide. If either cell is saturated the stored value
is 2^19 - 1, which marks the bin saturated. The sweep works in 32 chunks of 512
bins in a fixed order: chunk c covers eye ``c >> 4`` (0 raw, 1 equalized) and
the time bins q with ``q & 15 = c & 15``, all amplitudes. A chunk reads its
bins in 128 cycles (four bins a cycle, one from each quarter) and holds the
engine for 137 cycles from its start until the engine is idle again, with the
read and sum stages of the sweep and the registers at both ends of the chunk
request and its completion. A chunk is started only while no record is being
processed, and once started it completes, so a waiting record is delayed by at
most 137 cycles.

Hits keep being added to chunks not yet swept while a sweep runs. Each chunk
therefore has its own exposure, and its header gives the first and last record
numbers binned into it, the number of records binned, the settings generation
and a saturated flag. No hit is lost or counted twice.

A sweep due to a new settings generation is a closing sweep. While it runs the
engine still processes records with the old settings but bins none of them
(``RECORDS_UNBINNED``), and the new generation takes effect at the first record
start after the closing sweep completes. A COMMIT written while a generation is
pending replaces the pending settings and keeps the pending generation number.
When it is decoded in the take cycle of a record that finds the closing sweep
completed, the switch is deferred by one record. That record is processed with
the old settings and is not binned either, so an exposure holds only records of
its own generation. Being not binned, the record is not checked by the mask and
counts as unchecked in the open mask exposure, which is that of the old
generation and closes at the next take (Mask test, Exposures).

A closing sweep can start again while its generation is still pending, when the
host frees the store before a record arrives, and a record taken during that
sweep then switches to the new generation. That sweep completes no closing
sweep for a later generation, so a COMMIT after it is switched only after a
closing sweep of its own.

A sweep that falls due while the host still holds the store waits
and is counted (``SWEEP_WAITS``). The exposure goes on meanwhile, and a bin that
fills a cell is marked saturated. The count is made once while the sweep stays
due, however often the store is freed and held again in that time. A sweep
stops being due without starting when a record start switches to the pending
generation while fewer than N records have been binned since the previous sweep
started, and a sweep that falls due after that is counted again.

A snapshot request goes before a due sweep. While the request waits and the
store is free, the due sweep does not start, and the next record to start takes
the snapshot. The sweep then waits for the host to free the snapshot and is
counted as any sweep that meets a held store. With no record arriving, the sweep
waits for as long as the request stays set, and a write of 0 to ENGINE_CTRL bit
1 withdraws the request and lets the sweep start. A sweep that has started runs
to its end, and a request made meanwhile waits for the store that it fills to be
freed.

At N = 768 a bin takes at most 36 records x 6,175 UIs = 222,300 hits, and a cell
saturates only after 1,790 records of one exposure at 250 Mb/s + 0.5 %.

Readout store
-------------

The readout store holds 16,384 entries of 19 bits per channel, four banks of
4,096 entries (one bank per time quarter, five EBR each). Entry
``8192 * eye + 128 * q + a`` holds bin (q, a) of the eye. The store is free,
filling, full, or holding a snapshot. The host reads a full store and its chunk
headers at its own pace and frees it with ``STORE_RELEASE``. Host reads of the
store while it is not full or holding a snapshot return a bus error.

Snapshots and timestamps
------------------------

A snapshot copies the raw samples of the next record that the engine reads
into the readout store, two samples per entry, as the engine reads them, so both
record buffers stay in service. The request (ENGINE_CTRL bit 1) is taken by the
first record that starts while the store is free and no sweep is running, and
then clears. A due sweep does not start while the request waits (Exposure and
sweep), so once the host frees the store the next record takes the snapshot.
The store then holds the snapshot until the host frees it, and a sweep that
falls due meanwhile waits. Writing 0 to bit 1 withdraws a request that no
record has taken. The store is in the snapshot state, and
readable, from the start of the record, so a read while the record is processed
returns the earlier content of an entry not yet written, and a read of the
entry written in the same cycle an undefined word, because the store's block
RAM has no read-during-write check. The host reads the snapshot once the record
log holds the entry of that record with flag 10 (snapshot taken). For a record selected by TS_SELECT, every crossing
assigned to a processed UI goes into the channel's timestamp store with its time
(u15.8) and phase error e(k). The store holds 7,168 entries of 36 bits in two
banks of 3,584 (even and odd entry numbers, seven EBR each), because the loop
hands over up to two crossings a cycle. That holds every crossing of a record at
250 Mb/s + 0.5 % with a 1010 pattern (6,175). Further crossings are dropped and
flag overflow. TS_SELECT is taken by the next record that the engine processes
and then clears. The host reads the entries once TS_STATUS shows the store
complete, and reads before that end with a bus error. The store stops being
complete when the next selected record is taken, so a read that meets it ends
with a bus error from the first word decoded after the take, and the words
before it are entries of the previous record.

A write of TS_SELECT, or of ENGINE_CTRL with its snapshot bit, in the cycle in
which the engine takes a record wins over the clearing. The record is taken
with the bit as it was before the write, and the written value stays for the
next record. A 1 written in that cycle therefore selects two records in turn,
and TS_RECORD names the one whose crossings the store holds.
