Design review
=============

The architecture was reviewed against the requirements before design work by
working concrete cases through it. Each fault below was shown with a failing
case, and the design was changed as stated unless the row says otherwise.
Rows 1 to 13 come from the first review of the plan, rows 14 to 19 from a second
one, rows 20 to 29 from a review of the later changes: the trigger and
record-start rules, the self-timed Ethernet reset and the floorplan. Rows 30 to 35
come from a review of the reset tree of registered copies, the three-cycle
capture register read, the two-cycle buffer read, the registered eye-bank update
and the fixed input delays, worked from the RTL at commit 7f8de94. A row of that
review that found no fault says what shows that the case holds. The last column names
the test or run that covers the row and its state, as run at commit 6ea495d
(top-level testbench in CI) unless the row names another run. A row without a passing test is also listed in the known
issues of the README. Rows M1 to M6 come from a review of the mask-test upgrade
against the requirements and the released specification, and rows M7 to M10
from a review of the mask sets' move into block RAM, worked from the
specification of commit 9d8a7ed through a take in every cycle of a copy,
COMMITs in quick succession, resets in a copy and in a host access, and the
landing time of the limits. Rows M11 to M14 record the fixes of four
weaknesses of the mask test that were listed in the known issues of the
README. Row 36 records the move of the engine back's window to a block store
that keeps the blocks behind the window, and row 37 a fault found by a review
of that change, worked from the RTL at commit 361e463 through step-back
streams, resets inside a move back, the first and last UIs of a record and the
retention bound.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - SYNC launched from the 50 MHz control clock reaches the two ADCs with
       0.2 ns of skew, so about one resync in five latches one sample apart.
       Each capture zeroes its time base at its own pattern and the 1 ns error
       cannot be seen.
     - high
     - The synthesizer issues SYNC on request over the serial port, aligned to
       the sample clock. The time bases are compared continuously and a slip is
       flagged. SYNC setup and hold at the ADCs are assumed figures of the
       ADC SYNC budget (I/O timing), which leaves 0.18 ns each side.
     - Top-level test ``slip``: fails. The time-base comparison resolves whole
       words, so a SYNC latched one sample late by one ADC is not seen (known
       issue). Resyncs with SYNC on the sample clock pass in every other test.
   * - 2
     - A 600 ns stop of an ADC clock passes a 1 µs watchdog, so the record
       holds a splice and the time base falls behind with no flag.
     - high
     - A stop of two capture cycles is detected in the engine domain from a
       Gray count. Every stop invalidates the record, restarts the gearing and
       clears the synchronized state.
     - Top-level tests ``stop_2``, ``stop_10``, ``stop_75`` and ``stop_50us``
       (pass); capture bring-up bench with the same stops (pass).
   * - 3
     - An engine reset while it holds a buffer leaves capture counting it as
       taken. A capture reset during a snapshot writes into a held buffer.
     - high
     - Ownership is kept only in the engine domain, with a reset-done handshake
       in both directions. Snapshots copy into the readout store instead of
       holding a buffer.
     - Top-level tests ``reset_capture_a``, ``reset_capture_b`` and
       ``reset_engine``: each domain reset alone while it writes or processes a
       record, a register access placed in the first cycle after the reset and
       one in the first cycle the bridge takes, the aborted record logged once,
       both buffers granted again and every later record equal to the model
       (pass, CI list at commit e7ea88d). ``reset_transport``,
       ``reset_control`` and ``reset_ethernet`` (pass); port monitors on every
       register and hand-off port in every test; unit benches of capture,
       engine back, host and control reset each side in mid-traffic (pass).
   * - 4
     - A 128 KB sweep must leave in seven records through 6 EBR of buffering. A
       host-paced sweep takes about 230 records, so late bins count 22 % more
       records and cells can saturate.
     - high
     - A 16,384-entry readout store per channel is filled at engine speed in
       idle cycles, read at the host's pace, and freed by the host. Each chunk
       states its own record range.
     - Top-level test ``store_slow_host`` on short records (pass); full-length
       release run at 25,000 records/s with the whole store read while records
       keep coming (pass at commit 24317f5, the release; at commit 21c874c it
       failed on the list's limit of simulated time, which was raised at
       bf4310e).
   * - 5
     - An event trigger at 33.75 kHz keeps a full buffer waiting, so the engine
       never idles and the sweep never runs.
     - high
     - Record starts are at least 40,000 samples apart (the holdoff), which
       leaves at least 384 idle engine cycles per record of at most 3,216
       cycles (Budgets, Rates). Input with many crossings takes longer, and
       above about 5,812 cycles a record the engine is never idle again
       (README known issue 44, not tested).
     - Top-level test ``trigger_fast``: event triggers at 33.75 kHz against the
       holdoff of 5,000 blocks, starts at least 40,000 samples apart, every
       skipped trigger counted, sweeps complete against the model (pass at
       commit 21c874c), and the same test on full-length records in the
       full list (pass at commit 21c874c).
   * - 6
     - Eye phases j/3 + m/64 pass the end of the UI for 63 of 192 instants,
       which then get the DFE correction of the wrong bit. The model reproduces
       the fault, so an RTL against model comparison cannot find it.
     - high
     - Eye instants are at phase bins (21j + m) mod 64, so every instant lies in
       its own UI.
     - Model against a floating-point eye with a two-tap DFE channel over all
       64 values of m (pass, loop comparison run record); top-level test
       ``eye_rotation`` over m = 43 to 63 (pass).
   * - 7
     - At 25 Mb/s one UI's instants and taps span 30 samples, more than a
       three-block window, and the engine deadlocks.
     - high
     - Instants are scheduled in time order against a block window, each tagged
       with its UI. The lowest supported rate is 10 Mb/s (T = 100 samples).
     - Top-level tests ``low_rate_25`` and ``low_rate_10`` (pass); engine
       front bench at 10 to 250 Mb/s and several grid phases (pass).
   * - 8
     - A change of FFE taps during a sweep adds new-generation hits to bins not
       yet swept, with nothing to show it.
     - medium
     - A new generation closes the exposure and takes effect only after the
       closing sweep. Every chunk states its generation and record range.
     - Top-level test ``settings_change`` (pass).
   * - 9
     - After a transport reset the last executed number is undefined, so the
       device either locks the host out or executes a stale retry twice.
     - medium
     - A session epoch in every response, and after a reset only a session-open
       is accepted.
     - Murphi message model with transport resets (pass); transport unit
       cases T1 to T10 (pass); top-level test ``reset_transport`` (pass).
   * - 10
     - A selected 250 Mb/s record with a 1010 pattern has 6,175 crossings, and
       8 EBR of 36-bit entries hold 4,096.
     - medium
     - The timestamp store holds 6,656 entries of 36 bits (13 EBR), and
       overflow is flagged.
     - Top-level test ``timestamps`` on short records (pass); full-length
       release run with a selected 1010 record at 250 Mb/s + 0.5 %, 6,174
       crossings stored and equal to the model (pass, commits 21c874c and
       24317f5).
   * - 11
     - A snapshot held a record buffer, so the channel ran on one buffer at
       about 16,600 records/s.
     - medium
     - The snapshot is copied into the readout store while the engine reads the
       record, so both buffers stay in service.
     - Top-level test ``snapshot`` on short records (pass).
   * - 12
     - The capture clocks were taken as fixed-phase, but each CLKDIVF restart
       can move one by half a period.
     - medium
     - Every pair of clocks is asynchronous, and trigger times cross by
       handshake.
     - Top-level test ``clock_restart`` (pass). Routed crossing check of the
       whole design with the trigger handshakes, all four seeds of run 18 at
       commit 21c874c: 2,487 crossing paths, every path between the two capture
       clocks through a listed synchronizer of ``u_trigger_to_a`` or
       ``u_trigger_to_b`` (worst held data 2.46 ns against 7 ns), all inside
       their bounds (pass, full-size run record).
   * - 13
     - With host-controlled resync a trigger time from a synchronized channel
       leaves an unsynchronized one waiting for a time far ahead.
     - medium
     - A stopped or unsynchronized channel neither sends nor accepts trigger
       times, and out-of-window times are discarded and counted.
     - Top-level test ``trigger_discard``: A leads while B has records
       disabled, is unsynchronized after a serial-port write with automatic
       resync off, is held in reset, and has its time base far ahead and far
       behind. Every time is discarded and counted as predicted, A's records
       keep their starts, and no record of B starts at a discarded time (pass
       at commit c45d9a3).
   * - 14
     - Generation 8 takes effect at record 1000 while the sweep that closes
       generation 7 still needs several idle gaps, so records 1000 to 1004 add
       generation 8 hits to unswept bins.
     - high
     - The pending generation takes effect only after its closing sweep has
       completed, and records processed during a closing sweep are not binned
       (RECORDS_UNBINNED).
     - Top-level test ``settings_change``: records unbinned during the
       closing sweep, generation 2 only after it (pass).
   * - 15
     - A forwarded-clock stop of one capture cycle is not always seen by the
       stop detector and lies within the time-base comparison's spread, so the
       channels end up 8 ns apart with valid records.
     - high
     - Every serial-port write to an ADC is handled as a clock stop of that
       channel. The slip check learns the spread after each resync and flags
       any value outside it, which a one-word slip always produces.
     - Top-level test ``stop_one_cycle``: serial-port writes to ADC B's range
       register that stop its clock for exactly one capture cycle in
       mid-record, repeated until the count of capture cycles misses a stop;
       each record is invalid, B unsynchronized, A unaffected, and records
       resume after a resync (pass, CI list at commit e7ea88d). Top-level test
       ``stop_1``, the one-cycle stop alone, flagged invalid or as a slip
       (pass). Capture bring-up bench (pass).
   * - 16
     - With the probe unplugged, noise crossings drive ν in a random walk that
       is carried from record to record, reaching 40 % of T in one second.
     - medium
     - ν is limited to NU_LIMIT and restarts from zero after a settings change
       or after a record that did not lock.
     - Top-level test ``noise``: 24 records of white noise on one channel, ν
       within NU_LIMIT, zero at every start after a record that did not lock,
       no record skipped, lock regained when the data returns, every record
       equal to the model (pass, CI list at commit e7ea88d). Model unit test
       ``carried_nu`` and the engine front bench case that drives ν to its
       limit (pass).
   * - 17
     - An update that erases the running image and then loses power leaves no
       bootable image, and a wrong host address can do the same.
     - high
     - A write-protected golden image, a separate update region, the dual-boot
       fallback, and a flash port that erases and programs only the update
       region.
     - Top-level test ``flash``: erase and program starts in the golden region
       refused (pass); control unit bench (pass).
   * - 18
     - Session-open 100 and request 101 are resent and the late copies wait in
       the network. After a transport reset the late session-open is accepted
       and the late request 101 runs a second time.
     - high
     - Every request, session-open included, carries the epoch, and a request
       with another epoch is refused. Each accepted session-open changes the
       epoch.
     - Murphi message model and its planted bug that accepts any epoch (pass);
       transport unit case T2 (pass).
   * - 19
     - A sweep delayed to 1,024 records of a 1010 pattern gives a bin 296,400
       hits. Neither parity cell saturates, and their sum wraps in an 18-bit
       store.
     - medium
     - The sum and the readout store are 19 bits wide. A bin with a saturated
       cell is stored as 0x7FFFF.
     - Top-level test ``saturation``: every eye cell preloaded through the
       hierarchy one below the cell maximum, so a hit saturates it; the store
       shows 0x7FFFF for each hit bin and the unwrapped 19-bit sum 0x7FFFC for
       the others, and ENGINE_STATUS keeps its saturated flags (pass, CI list
       at commit e7ea88d). A cell is not driven to saturation by hits alone,
       which takes 1,790 full records. Model unit tests of the sweep sum and
       saturation marker (pass).
   * - 20
     - Free-running at RECORD_INTERVAL 5,000, the host writes 5,100 during a
       record, and the next multiple of the new interval comes 8,000 samples
       after the last start. A leader's start decided just before the switch to
       free-running is followed 40 samples later by a free-running start, so
       two starts wait in the delay.
     - high
     - Free-running starts pass the holdoff. One that fails is skipped and
       counted in SKIP_HOLDOFF. Steady free-running starts are one interval
       apart and still pass.
     - Capture trigger testbench, checks free_running_interval and
       free_running_after_trigger (pass at commit facb0c6, both seen failing
       on the RTL before the fix). Top-level trigger_event_a and
       trigger_event_b, whose free-running start 6,992 samples after a trigger
       is now skipped (pass at commit facb0c6).
   * - 21
     - A resync a few microseconds after a start zeroes the time bases, and
       the first trigger after it passes the holdoff while the earlier record
       is still being written.
     - high
     - The holdoff is kept as a count of words from the word entering the
       delay and runs on through a resync. Only a datapath reset clears it.
     - Capture trigger testbench, check holdoff_resync, which places times one
       cycle before and exactly at the end of the holdoff after a resync (pass
       at commit facb0c6, seen failing before the fix). Top-level
       trigger_holdoff_resync (pass at commit ca9900e).
   * - 22
     - The alignment ramp (times 0 to 255) crosses every trigger level, so a
       leader with the event trigger on starts a record on it after every
       resync, and a free-running start at time 0 lands on it.
     - medium
     - No event trigger before time 257, and a resync holds off every start
       whose word lies before time 256. The ramp length is an ADC assumption.
     - Capture trigger testbench, checks pattern_event, pattern_software and
       pattern_received (pass at commit facb0c6, seen failing before the
       fix). Top-level trigger_event_a and trigger_event_b resync with the
       falling trigger armed, trigger_discard and trigger_fast with the rising
       one (pass at commit facb0c6, all four seen failing before the fix).
   * - 23
     - SKIP_HOLDOFF counts up to 125 million words a second, so a 32-bit count
       wraps in 34 s.
     - low
     - Every trigger counter saturates at 0xFFFFFFFF.
     - Capture trigger testbench, check counter_saturation, with the counters
       forced to their top (pass at commit facb0c6, seen failing before the
       fix).
   * - 24
     - A follower takes a time at T = W − 224 and announces its record two
       capture cycles before the first write. A clock stop in those two cycles
       drops the record without an invalid hand-back, and the datapath reset
       clears the counters, while the leader's record of the pair is valid.
     - low
     - The late limit is W − 128. Every start is announced at least 14 capture
       cycles before its first write, against the 3 that the stop detection and
       the notice crossing need (capture specification, Trigger timing). Normal
       arrivals at W − 48 to W − 56 stay clear of it.
     - Capture trigger testbench, checks received_boundary (T = W − 128
       taken, its notice 13 cycles before the first write), received_late
       (W − 136 and W − 224 discarded) and notice_lead on every record (pass
       at commit f719134; received_late and notice_lead seen failing with the
       old limit). Top-level review_late_limit, times at W − 186 discarded
       (pass at commit ca9900e); trigger_discard passes with the new limit at
       commit 5e869ef.
   * - 25
     - Leader A at RECORD_INTERVAL 5,000 and follower B at 6,000: A accepts
       triggers at 0, 45,000 and 90,000, B holds off the one at 45,000, and
       A's record there has no partner. A channel left free-running ignores the
       leader's times without counting them.
     - low
     - A follower holds received times off by the image minimum of the
       interval, not by its own, so it follows a leader with any
       RECORD_INTERVAL. A received time inside the holdoff of the follower's own
       earlier start is counted in its SKIP_HOLDOFF. Times that a channel
       ignores, and own triggers that a mode change drops, are counted in the
       new TRIGGER_IGNORED.
     - Capture trigger testbench, checks received_other_interval,
       received_ignored, software_switch and ignored_saturation (pass at
       commit f719134, each seen failing before the fix). Top-level
       review_follower_interval (follower B at 7,500 blocks takes every time
       of leader A at 1,000, then ignores and counts them running free) and
       review_fire_switch (a mode change in cycles 1 to 3 after a FIRE write
       drops and counts it, one in cycle 4 leaves a pair), both pass at commit
       ca9900e.
   * - 26
     - One write request of two words, RESET_CTRL = 0x8 and then RESYNC = 1. The
       transport reset lands two or three control cycles after the first
       word's acknowledge, and the second word's bus request is issued in the
       second of those cycles, so the resync runs on some runs and not on others.
     - low
     - The Ethernet and transport resets are bits 3 and 8 of RESET_PULSE. The
       control unit acknowledges a write that sets either with ``bus_stop``, and
       the transport issues no further word and waits for its reset. The later
       words are never carried out, the request gets no response and the next
       one an epoch error.
     - Transport bench, a three-word write whose second word is acknowledged
       with ``bus_stop`` and the reset 0 to 3 cycles later, and the host
       system bench with RESET_PULSE driving the Ethernet resets (pass at
       commit 5d1c251; the transport before the fix issued the third word
       at a delay of 3). Top-level review_reset_pulse (pass at commit
       ca9900e).
   * - 27
     - RESET_CTRL is read-write, so writing 0x8 to reset Ethernet also writes
       bits 2 to 0 and releases a capture or engine reset that the host holds.
     - low
     - The pulses are in the write-only RESET_PULSE, and RESET_CTRL holds bits
       2 to 0 only. A RESET_CTRL write with bit 3 or 8 set ends with a bus error
       and changes nothing.
     - Control unit bench: RESET_CTRL refuses bits 3 and 8, RESET_PULSE
       resets Ethernet while the engine stays held (pass at commit 5d1c251,
       9 checks seen failing on the control unit before the fix). Top-level
       review_reset_pulse (pass at commit ca9900e).
   * - 28
     - The trigger handshakes are left free. In run 17 (seed 1) their cells
       were placed beside channel B while the users of their merged reset
       synchronizer sat beside channel A, and a path crossed the device twice
       (cap_a 119.19 MHz, cap_b 106.35 MHz). A box between the captures stopped
       the placer's final legalisation.
     - medium
     - Fixed since run 21: the floorplan places every handshake register by
       its clock, the source side in the sending capture's box and the
       destination side in the receiving one's, with the reset synchronizers
       of the two directions kept apart (floorplan specification).
     - Full-size runs 21 to 24 (run record). In run 24 (commit 4d749b7) the
       trigger crossings reach 4.13 to 5.27 ns against 7 ns on seeds 1 and 2,
       cap_a and cap_b are met on both (127.52 to 143.97 MHz), and the worst
       capture paths of seed 1 lie inside each capture's trigger decision, not
       through a handshake. Only the worst path of each clock was read.
   * - 29
     - The floorplan table gave each capture box no multiplier, where each
       holds 12 sites of row 58, and its logic as a quarter where capture and
       buffers take about 31 %. The floorplan as committed had not been routed.
     - low
     - Table and text corrected. Run 18 routed the committed floorplan on all
       four seeds.
     - Full-size run 18 (pass for routing; timing in the known issues).
   * - 30
     - A port guard released a cycle before the logic behind it would take a
       transfer into logic still in reset. Worked for every guard: the capture
       bridge target side (channel datapath region copy, then the bridge's own
       copy) against capture (the same region copy, then ``datapath_reset``),
       the engine bridge target side (top engine region copy, then its own)
       against each engine unit (channel engine region copy, then the unit
       copy), the trigger handshakes and the time-base comparison against
       capture.
     - none
     - No fault. Every guard and the logic behind it are two register stages
       after the same synchronizer and leave reset on the same edge. The
       bridge target side then first sees the request low (one cycle) before
       it raises ``reg_req`` (the next), so the first request reaches capture
       two capture cycles after the release.
     - Reasoning above. Top-level tests ``reset_capture_a``,
       ``reset_capture_b`` and ``reset_engine`` and the port monitors were not
       run again at commit 7f8de94.
   * - 31
     - Capture register read over three cycles, worked cycle by cycle.
       ``reg_req`` is taken on edge 0, the transfer takes effect on edge 1
       (every read group samples its words on the same edge) and ``reg_ack``
       and ``reg_rdata`` leave on edge 2. A read of ALIGN_STATUS in the cycle
       in which a clock stop begins, a read of TIMEBASE_LO (high word latched on
       edge 1 with the low word), and a write of RECORD_BLOCKS in the cycle of a
       record mark.
     - none
     - No fault. The answer follows in the third capture cycle (24 ns), as the
       interface states. In the first cycle of a stop the datapath reset is
       high, so the access is refused and cannot clear ``clock_stopped`` on
       the edge that sets it. A mark on edge 1 takes the old RECORD_BLOCKS into
       ``record_length``, which alone feeds the notice and ``write_last``. The
       start time loads until the mark and holds from the next cycle until
       its start notice is sent.
     - Reasoning above. Capture unit benches (``make unit-capture``: cdc,
       bring-up and trigger) pass at commit 7f8de94, run for this review.
   * - 32
     - A write to RECORD_BLOCKS or TRIGGER_CTRL takes effect on edge 1, and
       the capture clock stops before the bridge's answer reaches the control
       side (from edge 1 to about two control cycles after edge 2, some 50 to
       70 ns). The datapath reset clears the bridge target side, the control
       side answers with a bus error, and the written value stays, because a
       datapath reset leaves the capture settings alone. The host sees an error
       for a write that took effect. The control specification says only that
       such a transfer is not carried out after the reset.
     - low
     - None in the RTL. The interface states the outcome (Where requests
       meet, row 7) and the control specification the rule (Bridges): a
       transfer answered with a bus error for a target reset may have taken
       effect, so the host reads the register back, or writes it again, once
       the capture answers. Every capture read side effect is safe on repeat
       (``clock_stopped`` is set again by the stop on edge 2).
     - Top-level test ``meet_stop_write`` (pass at commit 2ef7c7d): the ADC
       clock stopped after edge 1 of a RECORD_BLOCKS, a TRIGGER_CTRL write and
       an ALIGN_STATUS read gives a bus error with the value written and bit 8
       set, and after edge 0 a bus error with RECORD_BLOCKS unchanged. The
       host sees an error for a write that took effect (known issue).
   * - 33
     - Engine front buffer read in two cycles: a request in cycle t puts its
       address on ``rd_addr``, the buffer registers the word and its select on
       edge t, ``rd_data`` is registered on edge t + 1 and taken with
       ``read_valid`` on edge t + 2. Four block slots, with two reads in flight
       and the slots full.
     - none
     - No fault. ``read_index`` follows the same two registers as the data.
       A request is issued only while ``block_count`` + ``read_valid`` +
       ``read_issued`` is below 4, so the new read and those in flight always
       have a slot, even with no pop.
     - Reasoning above. ``make unit-engine-front`` was not run at commit
       7f8de94.
   * - 34
     - Eye bank update with the registered adder: hits on one cell 1, 2, 3 and
       4 cycles apart, and hits during the clearing after an engine reset.
     - none
     - No fault. At distances 1, 2 and 3 the read stage matches the compute,
       write and written stages and the compute stage takes ``write_data``,
       ``written_data`` and ``older_data``, which then hold the earlier
       update. At distance 4 the memory read is on the edge after the write.
       The back holds the scheduler while the sweep clears after a reset, so
       no hit meets the clear that drops it.
     - Reasoning above. Engine back unit benches (``make unit-engine-back``,
       with the eye bank bench) pass at commit 7f8de94, run for this review.
       Commit 3e8020d replaced the forwarding select by a count of the hits
       on the cell among the three updates ahead, added to the read value in
       the compute stage. The same distances pass the eye bank bench (2,958
       checks) with its seven planted faults caught at commit 0d55ce0; the
       change was not reviewed again by reasoning.
   * - 35
     - Input delays: the ADC data and RGMII receive budgets recomputed from
       their tables (ADC 0.320 ns each side against 0.500 ns of valid data;
       RGMII requirement at the pins -0.419 + 0.975 = 0.556 ns and
       1.571 - 0.975 = 0.596 ns against 1.100 ns).
     - low
     - No arithmetic fault. The RGMII budget gives the 39-tap delay no spread,
       while it gives the input buffer and the clock insertion one, so its
       margins hold only while the delay stays within 0.50 ns of 0.975 ns. The
       ADC figure includes the centred delay, so it needs no such term. The
       tap spread should be added to the RGMII table as an assumed figure.
     - Not tested. The taps are checked on the packed design only
       (``check_io_cells``), which was not run for this review.
   * - 36
     - With a ν limit that is wide against T (for example 0xFFFF at 8 samples per
       UI and the 1/20 gains, on noise), τ steps back by up to 12.8 samples, and
       a later UI's instant lies in a block that has already left the
       three-block window. It is resampled from other samples, so the decision
       CRC and eye hits differ from the arithmetic.
     - high
     - The block store keeps 512 blocks and the window moves back to a block
       behind it when a UI needs one. Instants start no earlier than 128
       blocks before the block of the largest τ of the stream (Engine,
       Instants), and a
       block is overwritten only once it lies before every block that a UI can
       still need (Units, Engine back).
     - Top-level test ``resampler_step_back``; engine back bench script
       ``robust`` (step-back streams, and steps beyond 1,024 samples), exact
       on seeds 1 to 6 at eabf917 and again at 322afae; mutants of the
       move-back request, the move-back target and the instant limit in
       ``mutants.py``.
   * - 37
     - The loop leaves a UI out of the emitted range after the record end and
       steps the next one back into it (T = 4.118 samples, K1 = 0.35, ν limit
       0xFFFF, on noise: UIs 700, 701, 703). UIs 701 and 703 meet in one beat
       with the same parity, the eye memory drops a hit and the mask check
       loses a τ. 66 of 3,000 loop records on noise had such a gap.
     - medium
     - The stream ends at the first UI that is not emitted after an emitted one
       (Engine, Instants), in the model and in the front, so the stream has no
       gap in k.
     - Model test ``stream_without_gap`` on ``tests/cases/stream_gap_at_end.case``
       (fails on the model of c721ed4, whose stream ends 700, 701, 703); the
       engine front bench runs the case against the front.
   * - M1
     - The host reads about 200 count words in place over 40 to 74 µs while
       records, every 40 µs, add their counts back. A read that has passed bins
       0 to 30 when a record with m = 20 writes back bins 20, 41, 62 and 32
       returns counts of two record ranges, the release then clears hits never
       read, and a read in the cycle of a write-back returns an undefined word.
       The failing-UI store has the same race.
     - serious
     - Two count banks, swapped at a record take when the exposure closes
       (new settings generation or MASK_CLOSE). The host reads and releases the
       frozen bank, a close that finds it held waits and is counted, and the
       store freezes with it (Mask test, Exposures).
     - Top-level test ``mask_slow_reader``: passes in CI at commit c0c1a39.
   * - M2
     - At the default decision phase the decision bin equals eye bin q0, q1 or
       q2 in records with m = 32, 11 and 54. Two register sets then hold bin
       32, and the second write-back overwrites the first, losing one
       instant's hits for the record.
     - serious
     - The decision bin is compared with the eye bins at the record start and
       its hits go to the matching set (Mask test, Exposures).
     - Top-level test ``mask_decision_bin``: passes in CI at commit c0c1a39.
   * - M3
     - One mask memory serving as staging and current set lets a host rewrite
       before COMMIT change the limits of the next record with that bin, which
       is then counted under the old generation, and an engine reset leaves the
       old mask in distributed RAM.
     - serious
     - Staging, pending and current mask sets like every engine setting, each
       entry with a valid bit that the engine reset clears (Mask test, Mask).
     - Top-level test ``mask_staging_commit``, with the reset part and an
       access in the first cycle after the reset: passes in CI at commit
       c0c1a39.
   * - M4
     - A failing-UI entry of about 109 bits takes four block RAM words, one
       entry every four cycles, so with half the UIs failing three of four are
       dropped while the store fills, which leaves a thinned sample.
     - minor
     - Entries of 36 bits with record, start and group markers, one entry per
       cycle, and an unbroken prefix: after the first failing UI not stored,
       none of the exposure is stored. The counts stay exact (Mask test,
       Failing-UI store).
     - Top-level test ``mask_all_fail``: passes in CI at commit c0c1a39.
   * - M5
     - The plan allowed five EBR per channel (206 for the device), but a
       tenth of the 46 EBR of eyes and timestamp store is 4.6 per channel.
     - minor
     - At most 4 EBR per channel and 204 for the device. The design uses one
       for the count banks and one for the store, 200 in all (Budgets,
       Memories).
     - Synthesis in CI and in run 28 (commit c0c1a39): 200 EBR. ``make area``
       was not run at that commit.
   * - M6
     - A COMMIT in the engine's take cycle after a closing sweep keeps the old
       generation for that record, which is binned into the new eye exposure,
       so its hits against the old mask would be counted under the new one.
     - minor
     - The mask exposure closes at the take in which the new generation takes
       effect, and a record is checked only when its generation is the
       exposure's (Mask test, Checked samples and Exposures).
     - Top-level test ``mask_commit_take``: passes in CI at commit c0c1a39.
   * - M7
     - The mask sets in distributed RAM, with a valid bit for every staging
       entry and a stale bit for every entry of the two sets behind it, take
       about 2,100 logic cells per channel, and with them the design needs
       94 % of the logic cells, at which no seed of run 28 legalised or routed.
     - serious
     - The three sets in one EBR per channel. COMMIT copies the staging set
       into the pending set, host accesses and a further COMMIT wait while the
       copy runs, and a pending entry not yet copied reads through to the
       staging set. The reset clears the staging set and marks both sets empty
       (Record control, Mask unit). The device uses 204 EBR with the
       failing-UI store banks (99a8480), within the 204 of the Budgets section.
     - Top-level tests ``mask_staging_commit``, ``mask_commit_take`` and
       ``mask_meet``: pass with the rest of the list at commit 012a10a (68
       passed, known miss ``slip``). Mask sets bench (``tests/unit/engine/run.sh``):
       passes with nine planted faults caught at commit 31dbc81. Runs 29
       and 30: 74,777 and 74,806 logic cells (89 %), down from 79,268, and
       still no seed routes.
   * - M8
     - A COMMIT at cycle C and a record start at C + 20: the record's four
       limit reads take the read port first, so the copy ends at C + 70, not
       C + 66 as first written, and a staging read that meets the four reads
       waits for them.
     - minor
     - The specification gives 70 cycles and the wait of a staging read
       (Record control, Mask unit; interface row 61).
     - Mask sets bench: longest busy 150 cycles with resets and reads in
       the copy, at most 200 allowed (commit 31dbc81).
   * - M9
     - Interface row 58 said that an access in the first cycle after an engine
       reset is answered, while the engine bridge ends a request in its first
       cycle with a bus error (Resets, End of a reset).
     - minor
     - Row 58 follows the bridge's rule, and the first transfer that the
       bridge carries out waits for the clear and reads the reset mask.
     - Top-level test ``mask_staging_commit`` (access after the reset): passes
       at commit 012a10a.
   * - M10
     - The port list of the engine back still said that the mask constants
       hold from seven cycles after START, while the last limit reaches the
       back's port registers nine cycles after START. A back built to the
       port list would check the first records with the previous record's
       limits.
     - minor
     - The port list says nine cycles. The back's lane constants follow their
       inputs every cycle, and ``mask_check`` asserts that the limits hold
       while samples are checked.
     - The assertion in every top-level mask test and in the engine back
       bench (``make unit-engine-back``, 208 passed at commit c2ac6b4).
   * - M11
     - A COMMIT decoded in the take cycle of the first record after a closing
       sweep defers the new generation by one record, and that record of the
       old generation was binned into the eye exposure of the new one. With
       the store still held at the next record, every chunk header of the next
       sweep named the new generation over a record of the old one.
     - minor
     - The deferred record is processed with the old settings and is not
       binned (RECORDS_UNBINNED), so it is unchecked in the open mask exposure
       of the old generation, which closes at the next take (Eyes, Exposure and
       sweep). The model's take rule gives binned and switch for every take.
     - Top-level test ``mask_commit_take``: fails on the RTL of c15a462 (record
       22 binned, the eye chunks of generation 2 hold it), passes at 8ad7257
       with the record control d801f3c, and so does the CI list (69 passed,
       known miss ``slip``). Model tests ``take_rule`` and
       ``acquisition_commit_take``.
   * - M12
     - After a capture clock stop and resync the record numbers of a channel
       start again at 0 while the mask exposure goes on, so an exposure that
       spans the restart has header words 0 and 1 that do not name its
       checked records (first above last), and a store's record markers
       repeat numbers. The same holds after the wrap at 2^32.
     - minor
     - A take whose number is not above the exposure's last checked record
       (unsigned) makes a close due. It is done as any close, and until it is
       done every record of the open exposure is unchecked. Header bit 20
       marks a restart in the close (Mask test, Exposures and Exposure header).
     - Top-level test ``mask_clock_stop`` (a restart with the bank free and one
       with the bank held): fails on the RTL of c15a462, where no close falls
       due at the restart, passes at 8ad7257 with d801f3c. Model tests
       ``mask_restart_exposure`` and ``mask_restart_dpi``.
   * - M13
     - The model's DPI-C layer numbered a new generation at every COMMIT, while
       the design keeps the number of a pending generation that a COMMIT
       replaces. The testbench renumbered the model's generations by hand in
       ``mask_commit_take``, and any other test that committed twice before a
       record would have compared against the wrong settings.
     - minor
     - ``sda_model_commit(m, 1)`` replaces the pending generation and keeps its
       number, and the testbench passes a COMMIT that way where the test knows
       that a generation is pending. No test renumbers by hand.
     - Model test ``commit_replaces_pending`` and the second part of
       ``mask_commit_take``, which commits twice with the takes held; with the
       second COMMIT numbered as a new generation (``+plant_renumber``) the
       exposure of the replaced mask differs from the model.
   * - M14
     - In the full-length runs the exposure that the tests check started while
       the store of the first exposure was still frozen, so its failing UIs
       were counted as not stored and no stored entry was compared at full
       length.
     - minor
     - The store has a bank for each count bank, so a new exposure stores
       into an empty bank while the closed one is frozen (Mask test,
       Failing-UI store). The ``timestamps`` test with ``+mask`` keeps the
       first exposure frozen to its end and checks that the next one stores
       failing UIs.
     - ``timestamps`` with ``+mask``; on short records the check fails on the
       RTL of 7f019c1, whose single store refused the next exposure's UIs
       while the first was frozen (0 failing UIs stored), and passes at
       adbb282. At 8ad7257 with d801f3c, with the first exposure released on
       flat records, the full-length run passed with 52 failing UIs stored in
       55 entries on each channel, each equal to the model; the full-length
       run was not repeated at adbb282.
