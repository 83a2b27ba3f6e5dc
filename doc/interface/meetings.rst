Where requests meet
===================

Two requests meet when they reach one register, memory or port in the same
cycle, or when the second arrives while the first is still in progress. A
request is a host transfer, a hardware event such as a slip, a clock stop or a
record start, or a trigger. The table gives the outcome of every such meeting
that the host can see. Where the order is free, it says what the host may see
and what it must do. The rule column names the section of the specification
that sets the rule, and the test column the top-level test of
``tests/tb/tests.txt`` or the unit testbench that checks the outcome, or the
reason why none does.

One register transfer is outstanding at a time, so two host transfers never
meet at a register. They meet only in the transport, as requests with the
same sequence number or epoch, and through state that a transfer starts and
hardware finishes (a serial-port transfer, a flash command, a resync, a reset).
A write request that starts at RESET_CTRL reaches only RESYNC, SLIP, LED,
EPOCH and RESET_PULSE, because the address after RESET_PULSE is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 4 16 16 34 14 16

   * - Row
     - Request
     - Meets
     - Outcome
     - Rule
     - Test
   * - 1
     - SLIP written with bit 0 set
     - a slip from the time-base comparison in the same control cycle
     - The slip wins. Bit 0 stays set and bits 15:8 take the new difference.
     - Control, Global registers
     - meet_control
   * - 2
     - ALIGN_STATUS read, which clears bit 8
     - a clock stop of that capture
     - The stop wins. A read whose effect cycle falls in the datapath reset
       ends with a bus error and clears nothing. A read whose effect cycle
       came before the stop clears bit 8 and ends with a bus error as in row
       7, and the stop sets bit 8 again on the first capture edge of its
       datapath reset, so the next read returns 1.
     - Clock and reset plan, Capture ports
     - meet_stop_write
   * - 3
     - TS_SELECT write
     - the engine taking a record, in the same engine cycle
     - The record is taken with TS_SELECT as it was before the write, and the
       written value stays. A 1 written in that cycle selects that record and
       the next one, whose crossings replace the first's. TS_RECORD names the
       record whose crossings are held.
     - Eyes, Snapshots and timestamps
     - Not tested. A host write cannot be placed on one engine cycle, and no
       test forces it.
   * - 4
     - ENGINE_CTRL write
     - the engine taking a record for a snapshot request, in the same engine
       cycle
     - As in row 3 for bit 1. A write with bit 1 clear withdraws a request
       that no record has taken, and a due sweep that the request held back
       can then start (row 63).
     - Eyes, Snapshots and timestamps
     - Not tested, as row 3.
   * - 5
     - RECLOG_POP
     - a new entry of the record log
     - Both take effect. An entry is kept or dropped whole on the count at its
       first word, so a pop during a dropped entry does not save it, and the
       entry is counted in RECLOG_DROPPED.
     - Record processing, Record log
     - Not tested. Every test drains the logs before they fill and expects
       RECLOG_DROPPED to stay 0.
   * - 6
     - STORE_RELEASE
     - a sweep that waits for the store
     - The sweep starts when the engine is next between records, unless a
       snapshot request waits (row 63). It was counted once in SWEEP_WAITS,
       and its chunks hold the exposure that went on meanwhile.
     - Eyes, Exposure and sweep
     - stalls
   * - 7
     - capture register transfer
     - a clock stop, or a serial-port write to that ADC, which resets the
       capture datapath while the transfer is in flight
     - Bus error once the control side sees the reset, at most four control
       cycles later. A transfer whose effect cycle (the second capture edge
       after ``reg_req``) came before the reset has been carried out, so a
       written setting stays and read side effects have happened. One whose
       effect cycle had not come is not carried out. The answer does not tell
       the two apart, so after a bus error from a capture the host reads the
       register back, or writes it again, once the capture answers.
     - Control, Bridges
     - meet_stop_write
   * - 8
     - capture register transfer
     - the first control cycle after the capture datapath reset ends
     - Bus error, and no ``reg_req`` reaches the capture. The first transfer
       that the bridge carries out after the end is answered normally.
     - Resets, End of a reset
     - reset_capture_a, reset_capture_b
   * - 9
     - engine register transfer
     - an engine reset while the transfer is in flight
     - A reset through RESET_CTRL is a transfer itself, so it cannot meet
       another. Only power-on (a PLL out of lock) resets the engine under a
       transfer, and it resets the control domain with it. The request gets
       no response and the next one an epoch error.
     - Resets
     - Not tested. No test takes a PLL out of lock while requests run.
   * - 10
     - engine register transfer
     - the first control cycle after the engine reset ends
     - As row 8.
     - Resets, End of a reset
     - reset_engine
   * - 11
     - request on the wire
     - an Ethernet reset (RESET_PULSE bit 3)
     - The write that starts the reset is carried out and never answered, and
       the words after it are not carried out. A frame that starts while the
       receive side is in reset is dropped. A request that starts in the
       first receive cycle after it is answered with an epoch error carrying
       E + 1.
     - Resets, Ethernet reset
     - reset_ethernet
   * - 12
     - request at the transport
     - a transport reset
     - The request in service is abandoned without a response, after a
       transfer already on the bus has been answered. A request whose first
       byte arrives in the cycle after the reset is decided under the new
       epoch, so an old epoch gets an epoch error with E + 1 and no transfer.
     - Register transport implementation, Stalls and reset rules
     - reset_transport, transport_cases (T9, T10)
   * - 13
     - request, or a resync request of a capture
     - a control reset
     - The request gets no response, and the epoch changes. A resync request
       in flight from a capture is delivered after the reset, and its resync
       runs.
     - Resets, End of a reset
     - reset_control
   * - 14
     - a leader's trigger time
     - the other capture in reset, or still taking the previous time
     - Not sent, and counted in the leader's TRIGGER_NOT_SENT.
     - Capture, Triggers
     - trigger_discard
   * - 15
     - request with the number X of the last executed request and the same
       epoch (a retry or a copy)
     - the executed request X, also while its response is being sent
     - Answered from the replay cache with the whole response of X, after a
       response in flight, and nothing is executed again.
     - Host interface, Register transport
     - transport_cases (T3, T6)
   * - 16
     - a copy of an older request
     - later requests that have been executed
     - Sequence error carrying X, not executed.
     - Host interface, Register transport
     - transport_cases (T5)
   * - 17
     - session-open with epoch E
     - a copy of the same session-open
     - The first is executed and answered with E + 1, the copy gets an epoch
       error carrying E + 1.
     - Host interface, Register transport
     - transport_cases (T1)
   * - 18
     - request or session-open with an epoch from before a transport reset
     - the reset
     - Epoch error carrying the new E, not executed.
     - Host interface, Register transport
     - transport_cases (T2)
   * - 19
     - a different request that carries the number X
     - the executed request X
     - Answered from the cache with the response of X, and nothing is
       executed, because the cache is matched on the number alone. A host
       that numbers its requests consecutively never sends one.
     - Host interface, Register transport
     - Not tested. The testbench host keeps the numbering rule.
   * - 20
     - a request
     - a request that is executed or whose response is being sent
     - Waits in the receive buffer until the request slot is free, and is
       decided once the previous response has been sent. Responses leave in
       request order. A datagram that finds the receive buffer full is dropped
       and counted in ETH_DROP_BUSY, and the host's retry carries it.
     - Register transport implementation, Pipeline
     - transport_cases (T7, T8); the full buffer is not tested
   * - 21
     - engine settings and COMMIT
     - a record processed by that engine
     - The record keeps the generation it started with. The new generation
       takes effect at the first record start after its closing sweep.
     - Record processing, Settings generations
     - meet_settings
   * - 22
     - COMMIT while a generation is pending and its closing sweep has ended
     - the engine taking a record, in the same engine cycle
     - The pending set is replaced and keeps its number, and it is applied one
       record later. The record taken in that cycle runs on the old generation
       and is not binned (RECORDS_UNBINNED), so no eye exposure holds records
       of two generations.
     - Eyes, Exposure and sweep
     - mask_commit_take, which places the COMMIT in the take cycle
   * - 23
     - RECORD_BLOCKS write
     - a record being marked or written
     - The record keeps the length it was marked with. A write whose effect
       cycle is the cycle of the mark leaves the old length to that record.
     - Clock and reset plan, Capture ports
     - meet_settings
   * - 24
     - RECORD_INTERVAL write
     - free-running records
     - The holdoff of the last accepted start is kept. The next start is the
       next multiple of the new interval that passes it.
     - Capture, Triggers
     - registers
   * - 25
     - TRIGGER_CTRL write
     - words being compared, and triggers and received times before their
       decision
     - Takes effect at once and keeps the holdoff of the previous start. The
       level and slope in force when a word enters the delay apply to the
       whole word. A trigger or time that the change of mode drops before its
       decision is counted once in TRIGGER_IGNORED.
     - Capture, Triggers
     - trigger_event_a, trigger_event_b; review_fire_switch for the dropped
       software trigger (known miss)
   * - 26
     - CAP_CTRL write that clears bit 0
     - a record announced or being written
     - The record is aborted and counted in RECORDS_INVALID. A record whose
       last word is written in the first cycle after the write takes effect is
       complete.
     - Capture, Records
     - meet_settings
   * - 27
     - ENGINE_CTRL write that clears bit 0
     - a record processed, or a sweep chunk
     - Both finish. No further record or chunk starts until the bit is set
       again, and capture skips starts for want of a buffer once both buffers
       are full (SKIP_NO_BUFFER).
     - Record processing, Record flow
     - Not tested.
   * - 28
     - a sweep chunk
     - a record binning into the same bins
     - They never overlap. A chunk starts only while no record is processed
       and runs to its end, which delays a waiting record by at most 137
       cycles. A record between two chunks of a sweep counts in the chunks not
       yet swept and in the next exposure of those already swept, as their
       headers state.
     - Eyes, Exposure and sweep
     - store_slow_host
   * - 29
     - a hit on an eye cell
     - a hit on the same cell one, two or three cycles earlier
     - Forwarded, so every hit counts.
     - Eyes, Eye memories
     - eye bank testbench (``make unit-engine-back``)
   * - 30
     - timestamp read
     - the selected record writing its entries
     - Bus error until TS_STATUS shows the store complete.
     - Eyes, Snapshots and timestamps
     - meet_stores
   * - 31
     - timestamp read
     - the engine taking the next selected record
     - Words decoded before the take return entries of the previous record.
       From the take on every word ends with a bus error, which ends the
       request.
     - Eyes, Snapshots and timestamps
     - Not tested.
   * - 32
     - readout store read
     - a sweep filling the store
     - Bus error while the store is free or filling.
     - Eyes, Readout store
     - meet_stores
   * - 33
     - readout store read
     - a snapshot being written into the store
     - The order is free. The store holds the snapshot from the start of the
       record, and reads are served. An entry not yet written returns its
       earlier content, a written one the snapshot word, and a read of the
       entry written in the same cycle an undefined word. The host reads the
       snapshot once the record log holds the entry with flag 10 (snapshot
       taken).
     - Eyes, Snapshots and timestamps
     - Not tested. The simulation models return the old word where the block
       RAM returns an undefined one.
   * - 34
     - flash start, FLASH_CTRL or FLASH_DATA write, FLASH_BUFFER access
     - the port sending a command
     - Bus error, and nothing changes.
     - Control, Configuration flash
     - meet_control
   * - 35
     - read of the golden or update region (0x03, 0x0B)
     - an erase or program still running inside the flash
     - The order is free. The port does not see the flash's own busy time and
       sends the command, which a busy flash answers with undefined bytes. The
       golden region never changes, because no erase or program reaches it.
       The host polls the status register (0x05) until bit 0 is clear before
       any other command.
     - Control, Configuration flash
     - Not tested. The flash model fails a test on any command but a status
       read while it is busy, and the flash test polls as required.
   * - 36
     - event trigger of leader A
     - event trigger of leader B on the same sample
     - Each channel starts its own record at its own trigger and sends its
       time. Each ignores the other's time and counts it in TRIGGER_IGNORED.
     - Capture, Triggers
     - meet_triggers
   * - 37
     - software trigger
     - event trigger in the same word
     - Counted once, with the time of the software trigger.
     - Capture, Triggers
     - Not tested. The trigger reference does not model it.
   * - 38
     - RESYNC
     - a capture writing a record
     - The record is processed and carries the resync and unsynchronized
       flags. The records after the resync start on the same sample in both
       channels.
     - Capture, Alignment and time base
     - meet_resync
   * - 39
     - resync request
     - a SYNC command waiting for the serial port
     - Merged into it, one SYNC.
     - Control, Resync
     - meet_control
   * - 40
     - resync request
     - a SYNC command that starts in the same cycle or is being sent, or the
       10 µs after its chip select rises
     - Held until 10 µs after the chip select of that command rises, with no
       arm pulse. Both captures are then armed and a second SYNC command is
       queued, whose edge finds both armed, so both channels resynchronize
       again. Further requests in the meantime are merged into the held one.
       SPI_STATUS reads busy while it is held.
     - Control, Resync
     - meet_sync_start
   * - 41
     - RESYNC
     - a capture whose datapath is in reset (held, recovering from a stop, or
       released by RESET_CTRL within the monitor window)
     - The SYNC is sent and the other capture aligns. The capture in reset
       takes the arm only when its datapath leaves reset, after the pattern,
       and stays armed and unsynchronized until the next resync. The host
       resyncs once the capture registers answer.
     - Control, Resync
     - meet_release
   * - 42
     - SPI_TX write
     - a transfer that runs, a SYNC command waiting or being sent, or a
       resync request held (row 40)
     - Bus error, and nothing starts.
     - Control, Global registers
     - meet_control, and the control unit testbench for a held request
   * - 43
     - RESYNC
     - a host transfer on the serial port
     - The SYNC command is sent after the transfer. Further requests in the
       meantime are merged into it.
     - Control, Resync
     - meet_control
   * - 44
     - MDIO_CTRL or MDIO_DATA write
     - an MDIO operation that runs
     - Bus error, and nothing changes.
     - Control, Global registers
     - registers
   * - 45
     - serial-port transfer to ADC A or B
     - that channel's capture
     - Taken as a clock stop when the chip select rises: the record being
       written is invalid, the capture is held and restarted, and the channel
       is unsynchronized.
     - Capture, Clock stop and recovery
     - stop_one_cycle
   * - 46
     - RESET_CTRL with bits 2:0 only
     - further words of the same request
     - Carried out after it, in order.
     - Host interface, Frame format
     - meet_control
   * - 47
     - RESET_CTRL with bit 3 or 8 set
     - further words of the same request
     - Bus error, nothing changes, and the request ends at that word.
     - Control, Global registers; Host interface, Frame format
     - review_reset_pulse for the bus error; the words after it are not tested
   * - 48
     - RESET_PULSE with bit 3 or 8 set
     - further words of the same request
     - The pulse is the last word carried out. The request gets no response,
       and the next one an epoch error carrying the new epoch.
     - Register transport implementation, Decisions
     - review_reset_pulse
   * - 49
     - RESET_CTRL that releases a capture
     - RESYNC in the same request
     - As row 41. The capture comes out of reset armed and unsynchronized
       (ALIGN_STATUS bits 1:0 = 01), and the other channel resyncs.
     - Control, Resync
     - meet_release
   * - 50
     - MASK_CLOSE write
     - the take in which a new settings generation takes effect, same engine
       cycle
     - The new generation closes the exposure at that take. The MASK_CLOSE is
       seen from the next cycle, so it closes the next exposure at a later
       take, which waits while the bank frozen at the first swap is held.
     - Mask test, Exposures
     - mask_meet, which places the write in the take cycle and in the cycle
       before it
   * - 51
     - MASK_CLOSE write
     - a close that is already due
     - Merged. One swap serves both, and MASK_CLOSE_WAITS counts the waiting
       close once.
     - Mask test, Exposures
     - mask_slow_reader
   * - 52
     - MASK_RELEASE
     - a take with a close due, in the same cycle or during the clear that
       follows the release
     - The bank is free only after its clear, 256 cycles after the release.
       The close waits, is counted once, and is done at the first take after
       the clear.
     - Mask test, Exposures
     - mask_meet and mask_slow_reader
   * - 53
     - MASK_RELEASE
     - nothing frozen
     - Ignored.
     - Mask test, Exposures
     - mask_slow_reader
   * - 54
     - staging-mask or MASK_CTRL write
     - COMMIT
     - One transfer at a time: a write before the COMMIT is part of the new
       generation and a write after it is not.
     - Mask test, Mask
     - mask_staging_commit
   * - 55
     - staging-mask write
     - the take in which the pending set becomes current, and the load of a
       record's limits
     - No meeting. A write changes only the staging set, and it waits while
       the copy of a COMMIT runs, during which a pending entry not yet copied
       reads through to the staging set, so the order is free.
     - Mask test, Mask
     - mask_meet (a write in the take cycle) and mask_staging_commit
   * - 56
     - read of MASK_COUNTS, MASK_HEADER or MASK_STORE
     - the write-back or store writes of the open exposure
     - No meeting on one word. Reads reach only the frozen count and store
       banks, which take no writes. A read waits for the memory port behind a
       write-back and is answered later.
     - Mask test, Exposures
     - mask_slow_reader
   * - 57
     - a failing UI of the open exposure
     - the closed exposure's store bank frozen and not yet released
     - No meeting. The UI goes to the open exposure's own store bank, which
       was empty when the exposure opened, and is stored unless the queue is
       full or the UI does not fit.
     - Mask test, Failing-UI store
     - mask_compliance, mask_slow_reader
   * - 58
     - engine reset
     - an open exposure, a frozen bank, staged and pending masks
     - All return to their reset values, accesses during the reset end with
       a bus error, and an access in the first cycle after it ends as every
       engine register's does (Resets, End of a reset). The first transfer
       that the bridge carries out waits for the clear of the staging mask,
       at most 64 cycles, and reads the reset mask.
     - Mask test, Engine reset and clock stops
     - mask_staging_commit
   * - 59
     - capture clock stop
     - an open exposure
     - The record being written is invalid, belongs to no exposure, and the
       exposure goes on. The first record after the resync is numbered 0 and
       finds a restart, which closes the exposure at its take when the other
       bank is free (header bit 20).
     - Mask test, Engine reset and clock stops
     - mask_clock_stop
   * - 60
     - COMMIT
     - the take of the first record after a closing sweep, same engine cycle
     - The record keeps the old generation and stays in the old exposure,
       counted as unchecked because it is not binned. The new generation and
       the swap follow at the next take. No eye exposure takes the record.
     - Mask test, Exposures; Eyes, Exposure and sweep
     - mask_commit_take
   * - 61
     - COMMIT, or a staging-mask read or write
     - the copy of the staging mask after an earlier COMMIT, or its clear
       after an engine reset
     - The access waits until the copy or the clear ends, at most 70 cycles,
       and is then done in order. The pending set seen by a record in the
       meantime is the staging set as it was at the earlier COMMIT. A
       staging-mask read that meets the four limit reads of a record start
       waits for them, at most four cycles.
     - Record control, Mask unit
     - mask_commit_wait (a COMMIT that meets the clear), mask_staging_commit
       and the mask sets unit bench. A request from the host reaches the
       engine about 80 cycles after the one before is answered (measured in
       mask_commit_wait), later than a copy ends, so no top-level test has a
       request meet a copy
   * - 62
     - a take that finds a restart of the record numbers
     - a close that is already due, or the other bank frozen or being cleared
     - Merged with the due close. The close waits, is counted once in
       MASK_CLOSE_WAITS, and every record of the open exposure is counted as
       unchecked until it is done. Header bit 20 is set beside bit 18 or 19
       when those closes took part as well.
     - Mask test, Exposures
     - mask_clock_stop (the bank held by the host at the restart); a restart
       at the take of a generation switch is not tested, because no test
       commits while a channel is stopped
   * - 63
     - snapshot request (ENGINE_CTRL bit 1)
     - a due sweep, with the store free or freed by STORE_RELEASE
     - The request goes first. The sweep does not start while the request
       waits and the store is free, the next record takes the snapshot, and
       the sweep waits for the host to free the snapshot, counted once in
       SWEEP_WAITS for as long as it stays due. With no record arriving the
       sweep waits until bit 1 is written 0. A request that reaches the
       engine in the cycle in which a sweep starts, or later, waits for the
       store that this sweep fills to be freed.
     - Eyes, Exposure and sweep; Eyes, Snapshots and timestamps
     - sweep and snapshot bench (``tests/unit/engine/run.sh``). The request
       in the cycle of a sweep start is not tested, because the bench does
       not place a write on one engine cycle

Of the 63 rows, 53 name a test that checks the outcome and 10 are not tested,
each with its reason. Of the 53, rows 20, 47, 62 and 63 leave the part that
they name untested.
