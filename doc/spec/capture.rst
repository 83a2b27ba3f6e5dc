Capture and record buffers
==========================

Input gearing
-------------

Each ADC drives two 8-bit DDR buses of eight LVDS pairs at 500 Mb/s per pair,
with a 250 MHz forwarded clock. Pair i of the even bus (``adc_x_data[i]``,
i = 0 to 7) carries bit i of the even samples, and pair i of the odd bus
(``adc_x_data[8+i]``) bit i of the odd samples. Both buses change together, so
one bit time (2 ns) carries one even and one odd sample. The forwarded clock
drives an ECLKSYNCB and the edge clock (250 MHz) clocks one IDDRX2F per data
pair, which each pair reaches through a fixed input delay (DELAYG,
``ECLK_CENTERED``, see I/O timing). A CLKDIVF divides the edge clock by two to
form the capture clock (125 MHz). Each capture cycle therefore delivers four bits per pair (Q0 first),
which are eight samples in time order: sample 2i of the raw word is Q_i of the
even bus and sample 2i+1 is Q_i of the odd bus. The sample is the raw code with
the MSB inverted.

The CLKDIVF can start in either of two phases. That moves the word boundary by
four samples, so the word is realigned in fabric after every gearing start.

Alignment and time base
-----------------------

A resync is requested by the host through the synthesizer over the serial
port. The synthesizer issues SYNC to both ADCs aligned to the sample clock. Each
ADC then sends the alignment pattern, which starts a fixed number of samples
after SYNC (assumed ADC behaviour). The pattern is a ramp of raw codes 0x00,
0x01, ... 0xFF, one code per sample.

After the host arms alignment (``ALIGN_ARM``), capture searches the last two raw
words (16 samples) for an offset p (0 to 7) at which eight consecutive samples
read 0x00 to 0x07, and confirms it when the next eight samples read 0x08 to
0x0F. It then selects, every cycle, samples p to p+7 of the previous and current
raw words as the aligned word, and sets the time base so that the sample with
raw code 0x00 has time 0. The time base is a 48-bit count of samples, and the
first sample of every aligned word has a time that is a multiple of 8. The
channel is then synchronized. The offset and the pin-to-buffer latency are the
same for both channels after every resync because both ADCs latch the same
SYNC edge and the pattern start is defined in samples, not in capture cycles.

A record that is announced or being written when alignment is armed carries
the resync and unsynchronized flags. Its samples are not defined. The pattern
takes times 0 to 255 of the new time base. Because it crosses every
trigger level, it is kept out of the triggers and record starts (see Triggers).

The aligned samples pass a delay of 32 words (256 samples) before they reach
the record buffer. The delay gives a trigger time from the other channel room to
arrive before its start sample leaves the delay.

Records
-------

A record is L consecutive samples starting at a time base value S that is a
multiple of 8. L is ``RECORD_BLOCKS`` x 8 (24,576 samples at the reset value
3,072). In free-running mode a record starts at every S after time 0 that is a
multiple of the record interval, ``RECORD_INTERVAL`` x 8 samples (40,000 at the
reset value 5,000). The record interval is also the trigger holdoff: values below 5,000
blocks are raised to 5,000, so starts are at least 40,000 samples apart and the
rate never exceeds 25,000 records/s, in every mode. Because both synchronized channels zero
their time bases on the same sample, both start each free-running record on the
same sample without any message between them. Only synchronized channels start
records.

A record that is announced or being written when CAP_CTRL bit 0 is cleared is
aborted and counted in RECORDS_INVALID, unless its last word is written in the
first cycle after the write takes effect.

Every started record is given the next record number of the channel (32 bits,
zero after a capture reset). A start that finds no buffer is skipped and counted
in ``SKIP_NO_BUFFER``, which saturates at 0xFFFFFFFF like the trigger counters.
The host pairs A and B records by start time.

Triggers
--------

``TRIGGER_CTRL`` selects how a channel starts its records. Free-running is the
reset mode. A leader starts records at its own triggers and sends each accepted
trigger time to the other channel. A follower starts records only at the trigger
times that it receives from the other channel. A typical setting makes one channel
the leader and the other the follower, so both start every triggered record on
the same sample. A follower holds off received times by the image minimum of
``RECORD_INTERVAL`` (5,000 blocks), not by its own ``RECORD_INTERVAL``, because
the leader has already applied its holdoff to every time it sends (see the
holdoff below). A follower
therefore follows a leader with any ``RECORD_INTERVAL``. Times received by a
channel that is not a follower are ignored and counted in ``TRIGGER_IGNORED``.

A leader has two trigger sources:

* the event trigger, when enabled, on the channel's own samples. With a rising
  slope sample n triggers when sample n−1 is below the level and sample n is at
  or above it; with a falling slope when sample n−1 is at or above the level and
  sample n is below it. Samples are compared as signed 8-bit values (the raw code
  with the MSB inverted), and sample n−1 of the first sample of a word is the last
  sample of the previous word. Of several trigger samples in one word only the
  first counts. The trigger time t is the time of the trigger sample.
* the software trigger. Writing ``TRIGGER_FIRE`` triggers at the time t of the
  word that enters the delay when the write takes effect.

The record of a trigger starts at S = t rounded down to a multiple of 8, the
first sample of the word that holds the trigger sample. ``TRIGGER_TIME`` keeps t
of the last accepted trigger, so the host finds the trigger sample at offset
t − S in the record.

Only a synchronized channel with records enabled triggers, sends or accepts.
The event trigger ignores the alignment pattern. Its first possible trigger
sample after a resync is at time 257, because the sample before time 256 is the
top of the ramp. A resync also holds off every start, free-running, own or
received, whose start word lies before time 256, so a software trigger or a
received time in the pattern is counted in ``SKIP_HOLDOFF``. The first
free-running start after a resync is at the first multiple of the interval
after time 0.
Every free-running start, trigger and received time first passes the holdoff.
A start S is accepted only if it lies at or beyond the holdoff end of the
previous accepted start of the channel, free-running, own or received. A
free-running or own start ends its holdoff ``RECORD_INTERVAL`` x 8 samples after
its S, and a received start the image minimum of ``RECORD_INTERVAL`` (5,000
blocks, 40,000 samples) after its S. A word with a trigger sample, a software
trigger or a received time that fails the holdoff is counted in
``SKIP_HOLDOFF``.
An accepted start counts for the holdoff even when no buffer is free and the
record is skipped, so both channels of a leader and follower pair make the same
holdoff decisions.

A leader sends every accepted start S to the other channel by a four-phase
handshake between the two capture clocks. When the other channel's capture is in
reset, or it has not yet taken the previous time, the time is not sent and is
counted in ``TRIGGER_NOT_SENT``. The handshake takes far less than the holdoff, so
in normal operation this happens only while the other channel is stopped.

A follower judges a received time T against W, the time of the word that enters
its delay in the cycle it takes T, in this order:

1. channel unsynchronized or records disabled: discarded, ``DISCARD_UNSYNC``;
2. T < W − 128, too late for the start to be announced 14 cycles before its
   first write (see Trigger timing): discarded, ``DISCARD_LATE``;
3. T > W + ``RECORD_INTERVAL`` x 8, more than one record interval ahead:
   discarded, ``DISCARD_EARLY``;
4. inside the holdoff of the previous accepted start: ``SKIP_HOLDOFF``;
5. otherwise accepted as the next start.

With both channels synchronized the two time bases agree, and the handshake
delivers a time within a few capture cycles, so a leader's times arrive at
W − 48 to W − 56, 9 to 10 words inside the late limit. A discarded time never
leaves a record waiting.

An accepted start, own or received, takes effect when its start word leaves the
delay, and at most one start is waiting in the delay at a time, because the holdoff
is far longer than the delay. Changing ``TRIGGER_CTRL`` takes effect at once and
keeps the previous accepted start for the holdoff.

Free-running starts pass the holdoff too. A free-running start that fails it is
skipped and counted in ``SKIP_HOLDOFF``, and the next one is due at the next
multiple of the interval. Steady free-running starts are exactly one interval
apart, so they always pass. Only a change of ``RECORD_INTERVAL`` or of the mode
can put one inside the holdoff, for example a new interval whose next multiple
follows the last start by less than the old interval, or a leader's start just
before the switch to free-running. The end of the holdoff is fixed when a start is
accepted, from ``RECORD_INTERVAL`` at that time, or from the image minimum for a
received start.

Because every time a leader sends is at least its own ``RECORD_INTERVAL``, and so
at least 5,000 blocks, after the previous one, a follower accepts every time of a
leader whose earlier times it accepted, whatever the two intervals are. A
received time can fail the holdoff only when the follower's previous start was
its own, a free-running start or a trigger from before a switch to follower
mode, and such a time is counted in the follower's ``SKIP_HOLDOFF``. The record
of the leader then has no partner. The follower's ``RECORD_INTERVAL`` still sets
its early limit (judgement 3).

The holdoff is kept as a count of words from the word entering the delay, not as
a time, so a resync neither ends nor moves it. A start accepted a few
microseconds before a resync still holds off every start up to one record
interval later, counted in the samples that arrived in between, although the
resync has zeroed the time base. Only a reset of the capture datapath (a clock
stop or a capture reset) clears the holdoff, and the first start after it
passes.

Times are compared modulo 2^48, and the times that a leader sends are multiples
of 8. A follower's ``TRIGGER_TIME`` keeps the last received time that it
accepted.

The level and the slope in force when a word enters the delay apply to all its
samples and to the sample before it, so a change of ``TRIGGER_CTRL`` never makes
a crossing by itself. A software trigger and an event trigger in the same word
count once, with the t of the software trigger. A received time is judged only if
the channel is a follower both in the cycle after it is taken and in the cycle of
the decision, and an own trigger only if the channel is a leader from the cycle
its word enters the delay to the decision. A time or an own trigger that a change
of the mode drops in between is not judged and is counted once in
``TRIGGER_IGNORED``. This includes a software trigger whose channel leaves
leader mode before its decision, three cycles after the write, which is counted
and not honoured. A ``TRIGGER_FIRE`` write to a
channel that is not a leader, not synchronized or has records disabled does
nothing and is not counted.

Trigger timing
--------------

The decision is pipelined. Cycle 0 below is the cycle in which a follower takes
T, or in which the word of an own trigger enters the delay.

=====  ==================================================  ==========================================
Cycle  Received time                                       Own trigger
=====  ==================================================  ==========================================
0      T taken, W is the time of the word entering         samples compared with the level
1      T less the time of the word entering in cycle 2     first crossing, or the software trigger
2      window and holdoff compares                         holdoff compares
3      decision                                            decision
4      start announced, counts updated                     start announced, counts updated, time sent
=====  ==================================================  ==========================================

A start is announced to the buffer owner in cycle 4, and the first word of every
record is written 34 cycles after its start word entered the delay, two cycles
after the word is read from it. The start word of a received T = W − 128 entered
the delay in cycle −16, so its first word is written in cycle 18, 14 cycles after
the announcement. A start whose word enters the delay after cycle 3 is announced
when its word enters, as a free-running start is, 34 cycles before its first
write.

The late limit comes from the race between the start notice and a clock stop. A
clock that stops after the first word is written must find the owner holding the
start notice, so that the owner hands the record back invalid (or aborted, see
Clock stop and recovery). Otherwise the datapath reset drops the record unseen and
clears the counters, while the leader's record of the pair is valid. With the
capture cycle Tc = 8 ns and the engine cycle Te = 11.1 ns:

* The notice is raised in the cycle after the announcement (cycle a + 1), and the
  handshake request rises at the end of that cycle. The owner samples it on its
  next edge, within Te, takes one more edge if the first stage goes metastable,
  passes it through the second stage and registers the buffer as written on the
  following edge. It takes the notice at most 4 Te after the request rises.
* The owner sees a stop when two successive samples of the capture cycle count
  agree. Let e1 be the first engine edge after the last capture edge, which can
  come at once. The final count passes the two synchronizer stages and the
  Gray-to-binary register by e3, and its one-cycle copy by e4, so the owner acts
  on the stop at e5 at the earliest. The record is marked if the notice was
  taken on e4 or earlier, which is guaranteed up to 3 Te after the last capture
  edge.
* The notice wins if the last capture edge comes at least Te after the request
  rises, that is two capture edges. A clock that writes the first word has run
  to the end of the write cycle w, so the condition is w ≥ a + 3: at least three
  cycles between the announcement and the first write.

The late limit W − 128 gives 14 cycles, 11 more than the minimum. The margin
covers a start notice that waits behind the return to zero of the buffer
request when its start comes just after a grant (about six capture cycles,
reasoned from the handshake stages, not simulated) and keeps every normal
arrival (W − 48 to W − 56) clear of the limit. In the judgement the limit is a
start word more than 18 words behind the word that enters the delay in cycle 2.
A clock stop before the notice has been taken drops a start of any kind, but then
no word of the record has been written.

Record buffers and ownership
----------------------------

Each channel has two record buffers of 3,072 words x 64 bits (12 EBR each),
written by capture at 125 MHz and read by the engine at 90 MHz. Word w of a
buffer holds samples 8w to 8w+7 of the record, sample 8w+i in bits 8i+7:8i.

Buffer ownership is kept only in the engine domain. A buffer is free, granted
(to capture), full (waiting for the engine) or busy (being read by the engine).

1. Capture requests a buffer whenever it holds none. The engine grants the
   lowest-numbered free buffer.
2. At a record start capture writes the record into its granted buffer. When the
   record is complete it hands the buffer back with the record descriptor (record
   number, start time, flags). An aborted record is handed back with the aborted
   flag, and the engine frees it.
3. The engine takes full buffers in the order they were handed back, reads the
   record, and frees the buffer.

Requests, grants and hand-backs cross between the domains by four-phase
handshakes, each carrying its data in registers that are stable while the
request is asserted.

A reset of either side runs a reset-done handshake. While capture is in reset,
the engine frees every buffer granted to capture, and only then raises
``reclaim_done``. Capture, leaving reset, waits for ``reclaim_done`` before its
first request. While the engine is in reset every buffer is free, and capture
aborts its record and drops its grant. It requests again only after the engine
has left reset. A buffer is therefore never lost and never written twice, and no
request is accepted while the logic behind it is in reset.

Clock stop and recovery
-----------------------

Each capture domain sends a 3-bit Gray count of its cycles to the engine domain.
The engine samples it every cycle, and a sample equal to the previous one means
that the capture clock has stopped for at least two capture cycles (a running
125 MHz count advances at least once in every 11.1 ns engine cycle). Every
detected stop

* holds that capture domain in reset, asserted asynchronously,
* marks the record being written invalid,
* clears the channel's synchronized state,
* and, after the clock has run in range for 10 µs (1,250 ± 4 counts in 900
  engine cycles), restarts the gearing with the ECLKSYNCB stop and CLKDIVF reset
  sequence and releases the capture reset.

A stop of one capture cycle is not always seen by the count. Because the
forwarded clock stops only during ADC range changes, every serial-port write to
an ADC is treated as a clock stop of that channel, whether or not the count
shows one. Records of the channel carry the unsynchronized flag until the next
resync. ``AUTO_RESYNC`` selects whether capture requests a resync by itself
after recovery or leaves it to the host. Records of the other channel that
overlap a resync carry the resync flag.

Time-base comparison
--------------------

The engine domain of channel A receives both time bases through Gray-coded
crossings of their word counts (the time base divided by 8, low 8 bits) and
forms the observed difference every engine cycle. Sampling two asynchronous
counts gives a spread of one or two adjacent values. While both channels are
synchronized, the range of differences seen in the first 1,024 cycles after
the later synchronization is learned, and any later difference outside that
range is a slip. A slip sets ``SLIP`` and the slip flag of the current record of
both channels. A slip of one word is always seen because it moves the whole
spread by one value.
