Verification
============

The top-level testbench drives ``sda_top`` through its pins only. Board models
stand in for the two ADCs, the sampling synthesizer, the RGMII PHY and the
configuration flash, and a host model runs the register transport over UDP.
Every record that the host takes from the record log is replayed through the
bit-exact model (DPI-C, ``model/dpi/sda_dpi.h``) with the samples that the ADC
model sent, and the engine's UI and decision streams, the log entry, the swept
eye bins, the stored timestamps and the frozen mask exposures are compared with
the model's. The
testbench runs in Verilator 5 with ``--timing``, ``--x-assign unique`` and
``--x-initial unique``. A short four-state run of the top level in Icarus
Verilog checks the control outputs after reset.

Testbench
---------

==========================  =================================================================
File (``tests/tb/``)        Contents
==========================  =================================================================
``tb.sv``                   top level ``tb``: the device, the board models, engine probes
``tb_pkg.sv``               addresses, transport codes, serial-port command words, the shared
                            sample clock and the Ethernet CRC
``adc_model.sv``            ADC with its LVDS output, SYNC latch, ramp, signal source, sample
                            history and serial-port registers
``synth_model.sv``          sampling synthesizer: serial-port slave, SYNC and lock
``rgmii_phy.sv``            PHY: RGMII receive and transmit, frame checks, MDIO registers
``flash_model.sv``          serial NOR flash on the configuration pins
``host_pkg.sv``             host: Ethernet, ARP, IPv4, ICMP, UDP and the register transport,
                            with injected faults
``bench_pkg.sv``            scoreboard against the model and the register-level test steps
``trigger_reference.sv``    reference of the trigger rule: record starts, trigger counters
``engine_probes.sv``        collection of the engine streams per record
``port_monitor.sv``         monitor of one port against transfers taken while it is in reset
``port_monitors.svh``       the monitors of the register, hand-off, transport and Ethernet
                            buffer ports
``tb_tasks.svh``            result line, time limit and the record-log service
``tests.svh``               the tests, with ``tests_resets.svh`` (resets and the placement of
                            an access at the end of a reset) and ``tests_robustness.svh``
                            (one-cycle stop, noise, saturation, instants that step back)
``tests_trigger.svh``       the trigger tests and the feed of the trigger reference
``tests_flash.svh``         the field-update tests
``dual_boot.svh``           the assumed boot decision of the device, reduced bitstreams and
                            the jump command
``tests_mask.svh``          the mask tests, the mask setup of the full-length list and the
                            placement of a write against a take
``tests_ethernet.svh``      the receive checks on long datagrams
``fourstate_tb.sv``         top level of the four-state run
``dp16kd_tb.sv``            the block RAM model of the netlist build, against its own
                            expectations
``run.py``                  build and parallel run of a test list
``coverage.py``             line coverage of the RTL from the coverage runs
``tests.txt``               CI test list; ``tests_full.txt`` holds the full-length runs and
                            ``tests_gate.txt`` the netlist runs
``known_misses.txt``        tests that fail for a recorded reason
==========================  =================================================================

The host model and the scoreboard are classes, because Verilator inlines a task
at every call site and the frame code would otherwise be copied into every
test. For the same reason each test starts from an initial block of its own,
which runs it when ``+test`` names it. Verilator writes one coroutine for each
initial block, and a coroutine is never split across C++ files. Started from
one case statement, all tests made a single function of 15 MB that one compiler
process took about 25 minutes to build. The record log is served by one process
of the top level, which is also the only place that reads the ADC sample
history.

The testbench reaches into the device at the places below. A change of these
names breaks the build of the testbench, not its results.

=============================================================  ============================================
Hierarchical name                                              Use
=============================================================  ============================================
``u_channel_x.u_engine.u_front.ui_valid``, ``ui_ready``,       UI stream of the record in progress
``ui_tau``, ``ui_index``
``u_channel_x.u_engine.u_back.decision_valid``, ``decision``   decision stream
``u_channel_x.u_engine.record_number``                         record that the streams belong to
``u_control.u_flash.u_usrmclk.MCLK``                           flash clock, which has no top-level port
``rst_eth_rx``                                                 start and end of an Ethernet reset (see Resets)
``rst_control``                                                applies a control-domain reset alone
``clk_control``, ``bus_req``                                   count of register-bus transfers
``transport_reset_request``                                    transport reset at a chosen control cycle
``u_host.u_transport.rx_valid``, ``rx_ready``, ``rx_offset``   first byte of a request at the transport
``clk_engine``, ``cap_a_clk``, ``cap_b_clk``                   clocks of the placed accesses
``rst_engine``, ``rst_datapath_a/b``, ``rst_cap_a/b``          ends of the domain resets
``bus_addr``                                                   the transfer that a placed access makes
``u_control.*_bridge.target_in_reset``                         what a bridge sees of its target's reset
``u_channel_x.u_owner.hold``                                   ends a capture datapath reset at a chosen
                                                               time (forced)
``u_channel_x.u_owner.gearing``                                end of the gearing sequence
``u_channel_x.u_owner.notice_valid``, ``cap_notice_*``,        hand-off ports, for the monitors
``cap_grant_*``, ``cap_link_up``, ``cap_rst_link``,
``grant_send``, ``grant_ready``, ``grant_cancel``, ``rst``
``u_channel_x.u_capture.reg_req``, ``writing``,                capture register port, record in progress,
``record_number``, ``resync_sync.request``                     resync request in flight
``u_channel_x.u_capture.clk``, ``notice_valid``,               start notices, which give each record its ADC
``notice_kind``, ``notice_record``, ``notice_start_time``      epoch
``u_channel_a.u_capture.time_base``, ``trigger_mode``          word entering the delay at a TRIGGER_FIRE
                                                               write, and the mode cleared in a chosen
                                                               cycle after it (review_fire_switch)
``u_channel_x.u_engine.bus_req``, ``state``,                   engine register port, record in progress,
``record_number``, ``nu_start``                                ν at a record start
``u_channel_a.u_engine.u_back.g_eye[e].u_eye.g_bank[b]``       eye cells, preloaded by the saturation test
``.u_bank.cells``
``u_channel_x.u_engine.bus_we``, ``bus_addr``,                 placement of a write against a take: the
``commit_write``, ``full_valid``, ``full_take``,               write at the engine port, the decode of
``release_buffer``, ``store_state``, ``pending``,              COMMIT, a waiting record, the end of a
``engine_enable`` (written)                                    closing sweep, the take held and released
``u_channel_a.u_engine.u_back.u_mask_counts.counts``           mask count memory, preset by mask_saturation
``u_channel_x.u_engine.record_taken``, ``sweep_active``,       generation state at a take, for the probes
``sweep_closing``, ``closing_seen``                            and eye_closing_again
``u_host.u_rx_unpack.state``, ``meta_index``, ``fifo_valid``   last header byte of a datagram
``u_host.request_*``, ``reply_*``, ``response_*``,             Ethernet buffer ports, for the monitors
``rst_eth_rx``, ``rst_eth_tx``, ``clk_eth_tx``, ``rgmii_rxc``
=============================================================  ============================================

Board models
------------

Both ADCs take their sample instants from one function of the sample index,
so they run at the same frequency. The nominal period is 1 ns, and a test can
add a static offset in ppm and a sinusoidal wander of the frequency. Each ADC
adds its own static skew (+0.06 ns for A, −0.09 ns for B). The ADC model sends
each pair of samples as one 2 ns bit time, the even sample on pins 7:0 and the
odd one on pins 15:8, with the forwarded clock edge 1 ns after the data
change. The raw code is the two's complement sample with the MSB inverted.

================================  ====================================================================
ADC model behaviour               Value
================================  ====================================================================
SYNC latch                        on the first sample edge at least 0.15 ns after the SYNC rise;
                                  ``late_latch`` moves it one sample later
ramp start                        48 samples after the latching sample, raw codes 0x00 to 0xFF
output latency                    11 ns from the sample instant
signal                            PRBS7, PRBS15 or 1010 at any bit period, through a first-order
                                  channel, plus Gaussian noise, uniform noise of whole codes
                                  (``noise_uniform``, the half width) and optional sinusoidal
                                  jitter, all evaluated at the real sample instants; or a case file
                                  of two's complement samples, one a line, which no test uses yet
marker pulses                     ``pulse_height`` added to the signal over chosen ranges of samples,
                                  so that it crosses a trigger level at known samples
pattern shift                     ``pattern_shift`` starts the ramp that many samples later, which
                                  puts this channel's time base behind the other's
history                           every sample in the order it was sent, 2^23 deep, indexed by the
                                  time base of the latest ramp before the record, so that a stop
                                  the capture does not see moves the history as it moves the record
clock stop                        clock and data frozen for the given time, restart at an arbitrary
                                  sample phase (0 to 7 samples)
serial port                       16-bit commands, bit 15 read, 14:8 register, 7:0 data, mode 0; a
                                  write to register 0x14 (range) stops the clock for 2 µs with an
                                  arbitrary restart phase, or for the length and phase that a test
                                  sets (``range_stop_ns``, ``range_stop_phase``), starting
                                  ``range_stop_delay_ns`` after the chip select rises
``adc_x_reset_n`` low or          output frozen while asserted
``adc_x_pdn`` high
================================  ====================================================================

The synthesizer model takes the 24-bit SYNC command 0x3E0001 of the control
specification on chip select 2. It raises SYNC half a sample before the first
sample edge that lies 200 ns or more after the command and holds it for 16
samples, so both ADCs latch the same edge. ``synth_lock`` rises 2 µs after
power-on. Any other command to the synthesizer fails the test.

The PHY model runs its own 125 MHz receive clock with the data centred on both
edges, as a PHY with its receive delay on. It samples the transmit side on both
edges of ``rgmii_txc`` and checks preamble, SFD, CRC, the 64-byte minimum, the
12-byte gap and a setup and hold window of 1.0 ns each around every
``rgmii_txc`` edge (an assumed receiver window). Its MDIO registers answer
clause-22 frames at PHY address 1 with the identifier 0x5DA0, 0x0C01. While
``phy_reset_n`` is low the model passes no frame in either direction. A frame
that starts while it is low is dropped whole, and a frame from the device that
overlaps it is counted apart from the frame checks below. The image holds
``phy_reset_n`` low for 10 ms after a control reset, so the testbench sets the
``sda_top`` parameter ``PHY_RESET_CYCLES`` to 250 control cycles (5 µs), and
every test first waits for the PHY to leave reset. The netlist keeps the 10 ms
of the image. The four-state run checks the release of ``phy_reset_n`` itself.

The flash model is a 128 Mbit serial NOR flash with the identification
0x5D4018, a 20 µs block erase and a 5 µs page program. It counts every write
or erase that reaches the golden region, every opcode outside the permitted
list and every command sent while it is busy, and a test fails on any of them.
It refuses writes and erases of the golden region as the flash's block
protection would, unless a test clears ``protect``, which the field-update
tests do so that only the port guards that region.

The boot model (``dual_boot.svh``) applies the rules of the control
specification (Configuration flash, Boot decision) to the contents of the
flash model and returns the pattern that the device would load, with its
USERCODE and the reason for every pattern it passed over. It parses
uncompressed frames only, as the reduced bitstreams of the tests are. A reduced
bitstream has the form ecppack writes: the comment, the preamble, LSC_RESET_CRC,
VERIFY_ID with 0x41113043, control register 0, LSC_INIT_ADDRESS, four frames of
1,136 bits each followed by its CRC and a dummy byte, USERCODE with its CRC and
ISC_PROGRAM_DONE, 675 bytes or three pages in all. The frame contents follow
from the USERCODE, which tells the golden image (0x00010000), an earlier update
(0x00010001) and the new update (0x00020000) apart. The reduced bitstreams
and the jump command were also read by ``scripts/check_flash_image.py``, which
finds the same CRCs good and the same one bad in the corrupt image.

The host sends from 02:00:00:00:00:02, 192.0.2.1, port 0x4000, with UDP
checksums. It waits 60 µs plus 0.4 µs for every word of a read and tries a
request four times with the same sequence number. For the next request it can
lose the request, lose the response, duplicate or delay the request, corrupt
the FCS, the IPv4 or the UDP checksum, raise RX_ER inside the frame, send to
another IPv4 address or UDP port, spoil the magic or the word count, and use a
wrong epoch or sequence number. It can also resend an old request frame
unchanged and send frames of another EtherType.

Scoreboard
----------

For every record log entry, in record order, the scoreboard

* checks that the record number follows the previous one of the channel and
  that words 11 to 15 are zero,
* for an invalid or aborted record, calls ``sda_model_skip_record`` and checks
  that the record is not flagged binned,
* otherwise pushes the record's samples (start time to start plus the record
  length, from the ADC history of the epoch noted at the record's start notice,
  which capture offers with the record number and start time) and calls ``sda_model_end_record`` with the
  logged generation and binned flag, then compares log words 4 to 10 and the
  processed, locked and ν-limited flags with the model, the binned flag and
  whether the generation changed with ``sda_model_take_rule`` on the state that
  the probes saw at the record's take (a closing sweep running, a completed
  closing sweep with its generation pending, a COMMIT decoded in the take cycle), the UI stream
  (k and τ of every emitted UI, in order) and the decision stream with
  ``sda_model_ui_index``, ``sda_model_ui_tau`` and ``sda_model_decision``,
* for a record flagged with timestamps, compares the count and both words of
  every entry with ``sda_model_crossing_word``, whether the host read them
  before the entry came or after it (the model's words are kept until then).
  A flagged record whose timestamps are never read fails at the end of the
  test, and so do timestamps read for a record that is not flagged.

For every store that a test reads, it checks each swept chunk header: every
record in the range has been seen, the first and last are binned, the count
equals the binned records in the range, every one of them has the chunk's
generation, and no binned record after the chunk's previous exposure is
missing from this one. Each bin of a checked chunk must equal
``sda_model_bin_range`` over the chunk's range, or read 0x7FFFF where the
model reports saturation. After the first bin that differs, only the headers
of the remaining chunks are checked. A test may check a subset of the 32
chunks to save time, and of a chunk with no records only one of its four rows
is read. resampler_step_back reads only the rows of the phase bins that the
chunk's records hit, and the rows it does not read are compared as 0, which
the model must give there. The scoreboard also counts, in every processed
record, the UIs of the model's stream whose τ lies before the τ of the UI
before them, and keeps the largest such step, which that test reads.

For every frozen mask exposure that a test reads, the scoreboard takes the
header, the 256 count words and the written store entries, and

* finds the exposure's records in the logs: it begins at the first processed
  record after the previous exposure (or after the engine reset), in log order
  and not by number, and holds as many processed records as header words 2 and
  3 add up to, so a record lost between two exposures or counted in both
  fails, and it opens with a record of the header's generation,
* waits until the record whose take closed the exposure is logged, selects the
  exposure in the model by those takes (``sda_model_mask_exposure``) and
  compares header words 0 to 3 and bit 20 with the model's, which applies the
  restart rule of the specification,
* compares every hit count (64 bins by three regions, word 4q + 3 zero) with
  ``sda_model_mask_count`` over the header's range and generation, plus any
  preset, saturated at 0xFFFFFFFF, and the totals of words 5 to 12 with
  ``sda_model_mask_total``, the not-stored count being the failing UIs less the
  stored ones,
* checks the saturation flags, the close flags that the test expects and the
  reserved words and bits,
* checks that the stored UIs are no more than the exposure's own store bank
  takes in the model (``sda_model_mask_exposure_word`` 6), at least the first
  16 of them, which the queue always takes, and exactly that many in tests
  where no burst of failing UIs can end the prefix, and compares every written
  entry with the model's stream for the stored UIs (``sda_model_mask_entries``,
  ``sda_model_mask_entry``).

The record start time of each processed record (log words 1 and 2) goes to the
model with ``sda_model_record_start`` before the record itself. Host writes of
MASK_CTRL and of the MASK region, in one word or a block, reach the model in
the order in which they were sent, like the other settings.

Every test also fails on a frame from the device with a bad CRC, a bad
preamble, RX_ER, fewer than 64 bytes or a gap below 12 bytes, on a setup or
hold violation at ``rgmii_txc`` after the first microsecond, on a response
with a bad IPv4 or UDP checksum, on an ADC serial-port transfer of the wrong
length, on an unknown synthesizer command and on any ``$warning`` or
``$error`` of the design or the testbench (see Running).

Trigger reference
~~~~~~~~~~~~~~~~~

In the trigger tests the scoreboard also checks the start of every record
against ``tb_trigger::TriggerReference``, which runs the rule of the capture
specification (section Triggers) on the samples that the ADC models sent. The
testbench feeds it every sent sample by its index on the shared sample clock,
so that both channels and the register writes share one time axis. A channel's
time base is that index less the first sample of its latest ramp. Every write
of TRIGGER_CTRL, TRIGGER_FIRE, CAP_CTRL, RECORD_INTERVAL, RESET_CTRL and RESYNC
made through the bench reaches the reference with the window of samples in which
it can take effect. From these the reference predicts

* the record starts of each channel, where the start of a software trigger stays
  open inside its window until its record shows it,
* for every start that a follower takes, the leader's record that sent it, so
  that the two records of a pair must have the same start,
* SKIP_HOLDOFF, DISCARD_LATE, DISCARD_EARLY, DISCARD_UNSYNC,
  TRIGGER_NOT_SENT, TRIGGER_IGNORED and TRIGGER_TIME of both channels.

Records are matched to the predictions in order. A record whose start differs
from the next prediction, a prediction left without a record once the logs are
drained, and a pair with different starts are errors. A test calls a checkpoint
after a quiet period, which drains the logs and compares the counters,
TRIGGER_TIME and SKIP_NO_BUFFER.

What the testbench cannot see is taken as a range. A trigger or received time
whose outcome depends on where inside such a range it falls is reported as an
error and not guessed, so every test places its stimulus far from the
boundaries.

=================================================  ===============================================
Quantity                                           Range in the reference
=================================================  ===============================================
word entering the delay when a register write      from 128 samples before the request is sent to
takes effect                                       the sample at which the response arrives
arrival of a leader's start at the follower        0 to 112 samples after the leader's decision
synchronization after the first ramp sample        within 64 samples
=================================================  ===============================================

The reference predicts no start whose word lies before time 256 after a
resync and no event trigger before time 257. It carries the holdoff through a
resync in samples, with a margin of 8 samples on either side for the shift of the
word alignment. A received start holds off by the image minimum of the interval.
The arrival range ends below the late limit of 128 samples, so a time whose
start is in step with the follower is never judged ambiguous. SKIP_NO_BUFFER is
expected to stay at zero, since a buffer is always free at the rates of these
tests. A clock stop does not show in the samples, so a test must give it to the
reference as a change, as trigger_discard does for the serial-port write. The
specification does not say whether the clock-stop recovery clears the trigger
counters and TRIGGER_TIME. The capture clears them, and trigger_discard
continues from the values read after the recovery. TRIGGER_NOT_SENT for a time
that the other channel has not yet taken is not exercised, because the holdoff
is far longer than the handshake. A software trigger in the word of an event
trigger is not modelled, and no test makes one.

A port monitor (``port_monitor.sv``) watches one port on its own clock and
fails the test when the port takes a transfer in a cycle in which the unit copy
of the reset of the logic behind it is asserted (Reset tree in the
specification). It begins at the power-on release, because the state before it is
arbitrary in a run with random initial values. Each monitor keeps the time of
the last release of its reset and the cycle of the first request after it,
which the reset tests read. The monitors cover the four register ports, both
ends of the notices and grants of each buffer owner, the transport's receive
port, the register bus and the ends of the three Ethernet buffers.

Without the model library the testbench builds with ``SDA_NO_MODEL`` and every
comparison fails. Without the engine hierarchy it builds without the probes and
the stream comparison fails.

Running
-------

``tests/tb/run.py`` builds the testbench into ``build/tb/ci`` and runs
``tests/tb/tests.txt`` in parallel, one simulation per test, each with a
limit of simulated time and of wall time. The wall limits are about four
times a test's time on an idle machine, because under a load of 8 to 18 from
other jobs single tests ran past limits of twice that time. It prints one line per test and a
final line ``N passed, N failed``, and exits non-zero on any failure, including
a test that did not build or gave no result line. A test whose log holds a
line of a ``$warning`` or ``$error`` (Verilator prints ``[time] %Warning:`` or
``[time] %Error:``) fails whatever its result line says, because a
``$warning`` does not stop the simulation. With ``--known
tests/tb/known_misses.txt``, which CI uses, a listed test that fails is
reported on a line of its own, counted neither as passed nor as failed, and
does not fail the run. ``make -C tests/tb`` has the targets ``build``,
``coverage``, ``full``, ``gate`` and ``fourstate``.

The tests with the longest wall limits are started first, so that no long test
is left to run alone at the end of the list. The ``build``, ``coverage`` and
``full`` targets verilate first and compile afterwards. A generated C++ file
above 5 MB stops the build before the compiler starts, because such a file
holds one huge function that a single compiler process builds for many
minutes. Where ccache is installed, the testbench compiles through it into
``build/ccache`` (``CCACHE_DIR``), which the copies of the planted faults share,
so a copy recompiles only the files that its fault changes.

The CI build sets the ``sda_top`` parameter ``RECORD_INTERVAL_MIN`` to 64
blocks. Most tests use records of 64 blocks (512 samples) every 5,000 blocks,
the record rate of the image with short records, and eye_rotation and
eye_closing_again run one channel every 2,500 blocks. At that rate
draining both record logs takes about 60 % of the host link. Variables start at
zero unless a test line asks for random initial values
(``+verilator+seed+N +verilator+rand+reset+2``). ``+trace`` prints every host
request, and ``+corrupt=KIND`` gives one check a wrong expected value (KIND is
``ui``, ``decision``, ``log``, ``timestamp``, ``bin``, ``register``, ``crc``,
``mask`` for the first mask count compared or ``mask_entry`` for the first
store entry). ``+mask`` runs the tests of the full-length list with the
compliance mask on, and they check the mask exposure that spans their records
at the end. ``+plant_renumber`` numbers the second COMMIT of mask_commit_take's
last part as a new generation in the model. ``+trigger_fault=KIND`` spoils one prediction of the trigger reference
or one stimulus of a trigger test, as listed under Checks seen to fail.
``+meet_fault=KIND`` moves the stimulus of one meeting test, as listed there
too, and ``+flash_fault=KIND`` spoils the boot model or the field update.

Test plan
---------

The last column gives the result on the committed design at the time of the
last run record in ``runs/tb``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 14 8

   * - Test
     - Drives
     - Checks
     - Covers
     - Status
   * - smoke
     - ARP, echo, session-open, ID, VERSION, SCRATCH, EPOCH, STATUS, an MDIO
       read, an ADC register written and read over the serial port, both
       channels configured and resynchronized, PRBS7 at 250 Mb/s
     - 6 records a channel against the model, one sweep a channel with bins,
       no record lost or skipped, records locked, SLIP clear
     - Host interface, Record flow, Exposure and sweep
     - pass
   * - smoke_random
     - smoke with random initial values (seed 1)
     - as smoke
     - Resets
     - pass
   * - stalls
     - EYE_RECORDS 2, the store held for 8 records
     - SWEEP_WAITS counts, ENGINE_STATUS shows the sweep due, the held store and
       the next one against the model
     - Exposure and sweep, review R4
     - pass
   * - store_slow_host
     - EYE_RECORDS 3, every store read with 40 µs pauses while records flow
     - two stores against the model, SWEEP_WAITS counts, no record lost
     - Readout store, review R4
     - pass
   * - errors
     - bad FCS, RX_ER, bad IPv4 and UDP checksums, another IPv4 address and
       UDP port, another EtherType, lost request, lost response, duplicate,
       30 µs delay, wrong epoch, wrong sequence, bad word count, 361-word read,
       read into an unmapped address, ARP for another address, new IPv4 and MAC
       address, transport reset and a stale copy of an old request
     - drop counters, exactly one serial-port write for each executed
       request, status codes and their detail words, replay from the cache, no
       answer to dropped frames, the stale request not executed
     - Register transport, Ethernet, review R9
     - pass
   * - reset_capture_a, reset_capture_b
     - records of 1,024 blocks, the capture domain held by RESET_CTRL while
       it writes a record, then held twice more by the testbench, once ending
       its reset just before a read reaches the bridge and once so that the
       bridge first sees the capture out of reset in the cycle of the read
     - bus error while held, the record aborted once, the read in the first
       cycle after the reset ends with a bus error and reaches no slave, the
       first read the bridge carries out is served with the reset value,
       no hand-off transfer in the first cycle, both buffers granted again,
       the other channel loses nothing, records after resync match the model
     - Resets, review R3
     - pass
   * - reset_engine
     - the engine domain (one reset for both engines) held by RESET_CTRL
       while both engines process a record, then the two placements of
       reset_capture on the register port of each engine
     - bus error while held, capture registers still answer, the placed
       outcomes, settings and counters back at reset values, alignment kept,
       no skipped start and no hand-off transfer in the first cycle after
       the release, records match a fresh model
     - Resets, review R3
     - pass
   * - reset_engine_random
     - reset_engine with random initial values (seed 2)
     - as reset_engine
     - Resets
     - pass
   * - reset_ethernet
     - Ethernet reset by RESET_PULSE bit 3 while records flow, a request sent
       into the reset and one whose preamble is sampled in the first receive
       cycle after it
     - the reset ends by itself after 64 control cycles, one answer in all (an
       epoch error with E + 1 to the second request), neither write executed,
       new session, ARP answered, no record lost
     - Resets
     - pass
   * - reset_transport
     - transport reset through RESET_PULSE bit 8, then a transport reset in the
       cycle before the first byte of a read reaches the transport
     - epoch error with a new epoch, session-open, SCRATCH kept, the placed
       read answered with an epoch error at E + 1 and no bus transfer, no
       record lost
     - Register transport, Resets
     - pass
   * - reset_control
     - control domain held alone while records flow, asserted as capture B's
       automatic resync request leaves after a 200 ns stop, released on a
       control edge with a request arriving
     - the resync request in flight in the first cycle after the reset and
       delivered (one SYNC command, both channels synchronized), an epoch
       error, LEDs and SCRATCH at reset values, epoch moved once, no byte at
       the transport in the first two cycles, channel A loses nothing
     - Resets
     - pass
   * - drift
     - sample clock +150 ppm with a 60 ppm wander, reference +40 ppm, PHY
       receive clock −90 ppm
     - 10 records a channel and a sweep against the model, records locked, no
       ν limit, SLIP clear
     - Engine loop
     - pass
   * - stop_1
     - ADC B stopped for one capture cycle in mid-record
     - B's record invalid or the slip flag set, every record against the model
     - Time-base comparison, review row 15
     - pass
   * - stop_2, stop_10, stop_75, stop_50us
     - ADC B stopped for 2, 10 or 75 capture cycles or 50 µs in mid-record
       while A runs, then a resync
     - B's record invalid (for 2 cycles: invalid or a slip), ALIGN_STATUS shows
       the stop, A loses nothing, records after resync match the model
     - Clock stop and recovery, review R2
     - pass
   * - stop_one_cycle
     - records of 1,024 blocks, a serial-port write to ADC B's range register
       that ends while B writes a record and stops its clock for exactly one
       capture cycle (8 ns), then a resync; repeated with the stop moved by
       2.3 ns against the write until the count of capture cycles misses a
       stop, at most six times
     - in every attempt B's record in progress flagged invalid, ALIGN_STATUS
       and STATUS show B stopped and unsynchronized, SLIP clear, A goes on
       with no invalid, resync or slip flag, records after the resync match
       the model; a stop that the count misses is reached
     - Clock stop and recovery, review R15
     - pass
   * - slip
     - resync with both ADCs latching SYNC on the same sample, then a resync
       with ADC B one sample late
     - the same sample on both channels after the first, SLIP or the record
       slip flag after the second
     - Time-base comparison, review R1
     - fails: not detectable by the specified comparison (known miss)
   * - eye_rotation
     - channel A alone, channel with a 3 ns time constant, FFE post-cursor,
       two DFE taps, records up to number 64 and beyond
     - every record and the sweeps covering m = 43 to 63 against the model
     - Instants, Eye binning, review R6
     - pass
   * - low_rate_25, low_rate_10
     - 25 Mb/s and 10 Mb/s, records of 256 and 512 blocks, the bit grid moved
       against the block grid three times
     - every record and a sweep against the model, no record skipped
     - Throughput, review R7
     - pass
   * - settings_change
     - new FFE taps and COMMIT while an exposure runs
     - the closing sweep, no chunk mixing generations, COMMIT shows generation
       2, later sweeps against the model
     - Settings generations, review R8
     - pass
   * - eye_closing_again
     - channel A alone, records every 2,500 blocks; a COMMIT with the records
       stopped, its closing sweep read and the store freed before a record
       arrives, so a second closing sweep starts with the generation pending
       and the first record is taken during it; then a second COMMIT while
       the store of that sweep is held, with records flowing
     - the first record is taken with the closing sweep running and done,
       switches the generation and is not binned; the three records after the
       second COMMIT keep the old generation and are binned, COMMIT reads
       pending until the closing sweep of its own, that sweep and the next one
       against the model with no chunk mixing generations
     - Exposure and sweep, Settings generations
     - failed on b7186b1 with its ``engine.sv`` and ``eyes.cpp`` lines
       reverted (record 31 after the second COMMIT of generation 3 and
       binned, chunks 0 to 31 of generation 3 hold records 9 to 30 of
       generation 2); passes at b6aceba, 4.8 ms of simulated time. The
       take rule comparison passed on the reverted copy, because it takes
       the generation state from the design, and the model's sweep scheduling
       (``Acquisition``) is not run by the testbench
   * - clock_restart
     - ADC B stopped for 120 ns and restarted at sample phases 1, 2, 4 and 7,
       each followed by a resync
     - both channels start records on the same sample after every restart,
       records match the model
     - Clocks, review R12
     - pass
   * - timestamps
     - 1010 at 250 Mb/s + 0.5 %, TS_SELECT, the entries read in parts with
       the record logs served between them
     - TS_STATUS complete without overflow, every entry against the model,
       the log flag, no log entry dropped
     - Snapshots and timestamps, review R10
     - pass
   * - snapshot
     - ENGINE_CTRL snapshot request during acquisition
     - store words equal the record's samples, no record skipped
     - Snapshots and timestamps, review R11
     - pass
   * - flash
     - identification, write enable, block erase, page program and read-back
       in the update region, program and erase in the golden region, chip
       erase, status-register write, empty page program
     - data read back, refused starts end in a bus error and set FLASH_STATUS
       bit 1, nothing reaches the golden region
     - Configuration flash
     - pass
   * - flash_update_good
     - golden image, jump command and an earlier update loaded into the flash
       model, its protection off; the field update of the control
       specification through the port (identification, block erase, three
       page programs with the first page last, read-back)
     - the earlier update boots before, the new one after (by USERCODE), the
       read-back equals the image, the golden region and jump command
       unchanged, nothing reaches the golden region
     - Configuration flash
     - pass
   * - flash_update_interrupted
     - as flash_update_good, stopped after two of the three page programs
     - the golden image boots (no preamble at 0), golden region unchanged
     - Configuration flash
     - pass
   * - flash_update_corrupt
     - as flash_update_good with one bit of frame 2 flipped after its CRC
     - the read-back equals the image, the golden image boots (CRC error
       after frame 2), golden region unchanged
     - Configuration flash
     - pass
   * - flash_golden_refused
     - after a write enable: page programs at 0x800000 and 0xFFFF00, erases
       of 4 KB at 0x800000, 32 KB at 0xFF8000 and 64 KB at 0xFF0000, chip
       erase (0xC7 and 0x60), status register write; then a page program at
       0x7FFFFF and a block erase at 0
     - every start into the golden region ends with a bus error and sets
       FLASH_STATUS bit 1, the page at 0x7FFFFF wraps within its page, the
       golden region unchanged with the flash's protection off, the earlier
       update boots after the refused starts and the golden image once the
       update is erased
     - Configuration flash
     - pass
   * - transport_cases
     - the transport counterexample cases T1 to T10 except T4: duplicated
       session-open, session-open copies from before a reset, a retried read,
       sequence wrap at 0xFFFF, a retry while a 128-word response is on the
       line, a request behind an 8-word response, a write behind a write to
       the engine bridge, a reset with a read repeated outstanding, a reset at
       each of 57 cycle offsets from the first byte of a session-open
     - the answers, epochs and bus transfers that each case names; all three
       outcomes of the reset sweep occur
     - Register transport, transport model cases
     - pass
   * - registers
     - every staged engine field written and read back, unmapped offsets,
       writes to read-only places, LEDs, SLIP, an MDIO write and read, a
       record interval changed while the channel runs
     - reset values, read-back, bus errors, LED pins, PHY register contents,
       records on multiples of the new interval
     - Register map
     - pass
   * - trigger_event_a, trigger_event_b
     - leader A (or B) free-running for two records at 1,000 blocks, then
       event trigger at level 45, rising: starts one block inside and exactly
       at the holdoff, two trigger samples in one word; then falling with the
       holdoff kept across the slope change; then a resync, whose ramp and
       its step into the signal at 256 must not trigger; then free-running
       again, with the next multiple of the interval 6,992 samples after a
       trigger, which the holdoff skips; pulses on the follower's own signal
     - every start of both channels as predicted and paired, SKIP_HOLDOFF 4,
       TRIGGER_TIME on the trigger sample and on the follower's last start,
       every record against the model
     - Triggers
     - pass at facb0c6
   * - trigger_software
     - TRIGGER_FIRE on leader A 15 µs apart, two writes back to back, one
       write on follower B
     - starts inside each write's window and paired, the second of the two
       skipped (SKIP_HOLDOFF 1), B's own write ignored, TRIGGER_TIME
     - Triggers
     - pass at facb0c6
   * - trigger_fast
     - event triggers every 29,630 samples (33.75 kHz) against the holdoff of
       5,000 blocks (25 kHz), EYE_RECORDS 4
     - starts at least 40,000 samples apart and as predicted, SKIP_HOLDOFF as
       predicted, a sweep of each channel against the model while triggers
       come, SWEEPS_DONE advances by two or more, no record skipped
     - Triggers, review R5
     - pass at facb0c6
   * - trigger_discard
     - A leads while B has its records disabled, after a serial-port write to
       ADC B with automatic resync off, while capture B is held by RESET_CTRL
       and after its release, and with B's time base 2,000 samples ahead and
       3,000 and 12,000 samples behind
     - DISCARD_UNSYNC, TRIGGER_NOT_SENT, DISCARD_LATE and DISCARD_EARLY as
       predicted, A's starts as predicted, B's record 3,000 samples later at
       the same start, no record of B at a discarded time
     - Triggers, review R13
     - pass at facb0c6

   * - noise
     - records of 1,024 blocks, B's NU_LIMIT at 0x8, 24 records of white
       noise around mid-scale (12 codes rms) on B only, then the data again
     - every record against the model, ν at each noise record's end within
       NU_LIMIT, ν at every record start carried from a locked record of the
       same generation and zero otherwise, every noise record processed and
       one record interval after the one before, B locked again after the
       noise, A locked throughout, no start or record skipped
     - Engine loop, review R16
     - pass
   * - saturation
     - every cell of channel A's eyes preloaded through the hierarchy with
       2^18 - 2 before the first record (a backdoor), generation 0 closed by a
       commit after four records
     - bins with a hit in the model read 0x7FFFF and the others 0x7FFFC,
       chunks flagged saturated exactly where the model has hits, both
       saturated flags of ENGINE_STATUS set and still set after the next
       sweep, which matches the model with no chunk flagged
     - Eye binning, review R19
     - pass
   * - meet_stop_write
     - ADC A's clock stopped for 200 ns right after the capture edge on which a
       RECORD_BLOCKS write, a TRIGGER_CTRL write and an ALIGN_STATUS read take
       effect, and a RECORD_BLOCKS write with the stop one edge earlier; each
       stop placed before the next capture edge
     - a bus error for each, then RECORD_BLOCKS and TRIGGER_CTRL with the
       values written, RECORD_BLOCKS unchanged by the write cut before its
       effect, ALIGN_STATUS bit 8 set again, A's records after a resync of the
       new length, B's records throughout against the model
     - Control, Bridges; review row 32; Where requests meet, rows 2 and 7
     - pass
   * - meet_release
     - capture A held by RESET_CTRL, then RESET_CTRL 0 and RESYNC in one
       request
     - one SYNC command, B synchronized, A armed and unsynchronized
       (ALIGN_STATUS bits 1:0 01) after its capture answers, then a RESYNC
       synchronizes A and its records match the model
     - Control, Resync; Where requests meet, rows 41 and 49
     - pass
   * - meet_sync_start
     - two RESYNC writes in back-to-back requests while the serial port is
       idle, the second reaching the control unit after the first SYNC
       command starts and before its edge
     - exactly two SYNC commands, the second starting at least 10 µs after
       the first ends, every SYNC edge of the synthesizer finds both captures
       armed, both channels synchronized, records on the same sample
     - Control, Resync; Where requests meet, row 40
     - pass since commit 6644ad2. It failed before, because the second
       request queued a second SYNC command at once, whose edge found neither
       capture armed
   * - mask_compliance
     - both channels, a first-order channel of 3 ns and noise of 2.5 codes
       rms, FFE and DFE taps, a hexagon mask with upper and lower limits
       written with stray bits in every word, two exposures of noisy records
       each closed by MASK_CLOSE while the records go on, so the second opens
       while the first is frozen and read
     - counts, header and every stored entry against the model, every failing
       UI that fits stored, also in the exposure opened while the first is
       frozen, staging words read back without the stray bits,
       bus errors for reads with nothing frozen, for a store read beyond the
       entries written and for writes to the read-only regions, VERSION,
       ENGINE_STATUS bit 8, MASK_STATUS
     - Mask test, Failing-UI store, Registers and regions
     - pass at adbb282 (6.9 ms); fails on the RTL of 7f019c1, whose frozen
       store refused the second exposure's UIs (0 stored, 413 fit)
   * - mask_slow_reader
     - records at 25,000 records/s, the frozen counts of A read in eight parts
       with pauses (over 80 µs), one MASK_CLOSE before and one during the read
     - the slowly read exposure and the next one against the model, every
       processed record in exactly one of them, MASK_STATUS with a close due,
       MASK_CLOSE_WAITS counts the waiting close once
     - Exposures, review M1
     - pass at dcdeea1 and adbb282; the scoreboard's check of the first 16
       failing UIs fails on the RTL of 7f019c1 (0 stored, 361 fit)
   * - mask_decision_bin
     - channel A every 2,500 blocks up to record 55, every sample at bin 32 a
       hit, other limits at bins 11 and 54, default decision phase
     - exposures closed after records 12, 33 and 55 (m = 11, 32 and 54)
       against the model
     - Checked samples, review M2
     - pass at dcdeea1 and adbb282
   * - mask_staging_commit
     - the staging entries of the next records' bins rewritten one record
       apart before COMMIT, then an engine reset while both engines process a
       record of an open exposure, with accesses at the end of the reset, then
       the reset mask enabled in a window of half a code a bin
     - the exposure of the old mask and the one of the new mask against the
       model; after the reset a bus error in the first cycle, the reset word
       from the first access carried out, every staging word at its reset
       value, MASK_CTRL 0, nothing frozen, no close waits, exposure 0
       unchecked, the reset mask's hits against the model
     - Mask, Engine reset and clock stops, review M3
     - pass at dcdeea1 and adbb282; the scoreboard's check of the first 16
       failing UIs fails on the RTL of 7f019c1, which stored no failing UI in
       any exposure of this test (0 stored, 416 fit)
   * - mask_all_fail
     - 1010 at 250 Mb/s + 0.5 %, every sample a hit, both channels
     - failing UIs equal to the UIs checked, some stored, the stored entries
       equal to the model's stream for that many UIs, the not-stored count
       exact
     - Failing-UI store, review M4
     - pass at dcdeea1 and adbb282
   * - mask_commit_take
     - a COMMIT with a new mask, the engine held from the end of its closing
       sweep, a second COMMIT with another mask placed in the take cycle of
       the first record after the sweep, the store still held at the next
       record; then two COMMITs with different masks while the takes are
       held after the first one's closing sweep
     - that record runs on the old generation, is not binned (log flag,
       RECORDS_UNBINNED up by one, the take rule of the model) and ends the
       old mask exposure unchecked, both mask exposures against the model,
       COMMIT shows the next generation, the eye sweep of the new generation
       holds no record of the old one and its bins equal the model; the
       second pair of COMMITs leaves one generation pending with the replaced
       mask, compared with the model without renumbering
     - Settings generations, Exposure and sweep, reviews M6, M11 and M13
     - failed on the RTL of c15a462 with the testbench of 8ad7257 (the
       deferred record binned into generation 2's eye exposure); passes at
       8ad7257 with the record control d801f3c merged, 7 ms of simulated time,
       and at adbb282 (9.1 ms)
   * - mask_disabled
     - a mask in which every sample hits, written with the enable off
     - every count zero, every record unchecked, a second MASK_RELEASE
       ignored
     - Checked samples
     - pass at dcdeea1 and adbb282
   * - mask_saturation
     - two hit counts of the open bank of A preset through the hierarchy
       (0xFFFFFFC0 where every UI hits, 0x12345678 where none does)
     - the first reads 0xFFFFFFFF with header bit 16 set, the second keeps
       its value, the next exposure starts from zero with the flag clear
     - Checked samples (saturation)
     - pass at dcdeea1 and adbb282
   * - mask_clock_stop
     - ADC B stopped for 600 ns in mid-record twice, each time followed by a
       resync that restarts its record numbers at 0: first with the other
       bank free, then with the bank held by the host, three records
       logged before the release; the records around each close are flat
     - one invalid record per stop; the first restart closes the exposure at
       the take of record 0 (header bit 20, no wait); the second close waits
       (MASK_STATUS, MASK_CLOSE_WAITS up by one), the exposure spans the
       restart with the records after it unchecked and bit 20 set; every
       exposure, the one after the second restart included, against the
       model in counts, header words and stored entries; A unaffected
     - Exposures, Engine reset and clock stops, review M12
     - failed on the RTL of c15a462 with the testbench of 8ad7257 (no close
       at the restart); passes at 8ad7257 with the record control d801f3c
       merged and at adbb282
   * - mask_rate
     - 24,576-sample records every 5,000 blocks at 250 Mb/s + 0.5 % with every
       UI failing, both channels
     - at most 3,600 engine cycles from take to release, no record or start
       skipped, the exposure against the model
     - Throughput, Failing-UI store
     - failed at dcdeea1, where the mask store assertion stopped the run at
       1,511 µs (README known issue 19, fixed at c0c1a39); passes at
       c0c1a39, 694a50a and adbb282
   * - mask_meet
     - writes placed against a take: MASK_CLOSE in the take cycle of a
       generation switch and one cycle before it, MASK_RELEASE in the take
       cycle while a close waits, a staging-mask write in the take cycle of a
       switch; staging writes in the request before and after a COMMIT
     - the close in the take cycle waits for the next take (counted), the one
       before it is merged with the switch, the release in the take cycle
       leaves the close waiting, the staging write at the take reaches the
       staging set only, the write before COMMIT is in the generation and the
       one after it is not; every exposure against the model
     - Exposures, Mask; Where requests meet
     - failed before c0c1a39, where a MASK_CLOSE decoded in the take cycle
       of a switch was done at that take (README known issue 18, fixed);
       passes at c0c1a39, 694a50a and adbb282 (14.9 ms)
   * - mask_commit_wait
     - an engine reset held by the bench until the first of five back-to-back
       requests to channel A reaches the transport: COMMIT, COMMIT written
       with 0, a staging-mask read, a staging-mask write and a read back
     - every request done; the COMMIT reaches the port 2 to 63 engine cycles
       after the end of the reset (measured 42) and is taken 64 to 70 cycles
       after it (measured 66), so it waited for the clear; the read returns
       the reset mask and the read back the written words; exactly one new
       generation, and the next one, with the written words and the mask on,
       against the model
     - Record control, Mask unit; Where requests meet, rows 58 and 61
     - pass at a12d96c and adbb282. The request behind the COMMIT reaches
       the port 146 cycles after the end of the reset, 80 cycles after the
       COMMIT was taken, when its copy has ended, so neither this test nor any
       other top-level test has a request meet a copy. In the coverage build it
       reaches the lines of ``engine.sv`` that hold a COMMIT while the sets
       are busy and take it afterwards, once each
   * - eth_checksum_carry
     - a write of 300 words of 0xFFFFFFFF to FLASH_BUFFER (1,216 bytes of UDP
       payload) and an echo request of 1,400 bytes of 0xFF, both with correct
       checksums
     - the write answered on its first attempt with a bus error at word 128,
       FLASH_BUFFER reads all ones, the echo answered, ETH_RX_GOOD up by
       every frame and no drop counter moved
     - Ethernet, Receive
     - pass (41f168c), failed at 7f019c1
   * - eth_length_after_nibble
     - 360-word writes (IPv4 total length 0x05CC) right after an ARP request,
       a one-word write (total length 0x0030) and a 63-byte runt of zeros,
       then a 1,300-byte echo request (0x0530) right after an ARP request
     - each write answered on its first attempt, the echo answered, ETH_RX_GOOD
       up by every good frame, ETH_DROP_CRC by the runt, ETH_DROP_HEADER
       unchanged
     - Ethernet, Receive
     - pass (41f168c), failed at 7f019c1
   * - sweep_waits_after_switch
     - channel A alone, EYE_RECORDS 896; a COMMIT while records run, the store
       of its closing sweep held across the switch to the new generation; the
       records stopped and a second COMMIT with the store still held
     - the switch to the new generation with the store held, ENGINE_STATUS
       with the sweep due and the store full, SWEEP_WAITS up by one at the
       second COMMIT, both stores against the model, the records of the third
       generation after the release
     - Exposure and sweep
     - pass (41f168c), failed at 7f019c1
   * - snapshot_with_sweeps
     - channel A alone, records of 32 blocks every 5,000, EYE_RECORDS 1;
       ENGINE_CTRL 3 while the store is held, the first full store released
       once a sweep is due, every later one at once
     - the snapshot taken by the first record to end after the first release,
       ENGINE_CTRL bit 1 clear, the log flag, the snapshot equal to the
       record's samples; while it is held the sweep due, SWEEPS_DONE and
       SWEEP_WAITS unchanged since the release; the sweep after its release
       against the model
     - Snapshots and timestamps, Exposure and sweep
     - pass (41f168c), failed at 7f019c1
   * - mask_store_each_exposure
     - channel A, records of 32 blocks with every high bit failing at the
       decision bin (upper limit 64 at bin 32), three exposures each closed
       by MASK_CLOSE, read as soon as it is frozen and released
     - every exposure against the model, each with every failing UI stored
       that fits (none ends the prefix) and at least one
     - Failing-UI store
     - pass (41f168c), failed at 7f019c1
   * - resampler_step_back
     - channel A alone, records of 429 blocks every 5,000 let through one at
       a time, EYE_RECORDS 1, EDGE 0x09F4, SETTLE 5, AMPLITUDE 0x6F7B7; uniform
       noise of ±100 codes at UI_PERIOD 8 samples (KP 0xA465, KI 0x0501961D,
       NU_LIMIT 0xFFFF), an NRZ of ±60 codes in uniform noise of ±80 codes at
       the same settings, the noise at 3 samples (KP 0xA667, KI 0x05019999)
       and at 4 samples with NU_LIMIT 0x4000, each after a COMMIT
     - every log word, the UI and decision streams and every sweep against
       the model (of each chunk the rows of the phase bins its records hit),
       three binned records of each noise setting and two of the NRZ, each of
       the new generation, processed and on the record interval; the model's
       instants step back in every setting and by more than a UI in at
       least one
     - Loop and UI assignment, Instants, Resampler
     - fails at 60373b0 (see Checks seen to fail); 6.3 ms of simulated time,
       119 s of wall time alone and 146 s in the whole list on 10 jobs
   * - full_rate (full-length list)
     - 24,576-sample records every 5,000 blocks on both channels, with the
       image holdoff, EYE_RECORDS 24
     - the record rate of each channel, 50 records a channel plus a whole
       store of 32 chunks read while records flow, against the model; with
       ``+mask`` the compliance mask on and the exposure of every record
       against the model
     - Rates, review R4
     - pass at commit 24317f5, the release (24,608 and 25,020 records/s
       counted over the window, none skipped), and at 4eeab18; at commit 21c874c
       it failed on the earlier limit of 20,000 µs, which the store read now
       passes at 21.9 ms, and the limit is 30,000 µs since commit bf4310e.
       With ``+mask`` at dcdeea1: 24,608 and 25,020 records/s with the mask on
       and the store equal to the model, then the mask check stopped on the
       mask store assertion at the release of exposure 0 (README known issue
       19)
   * - trigger_fast (full-length list)
     - the trigger_fast test on 24,576-sample records; with ``+mask`` a
       MASK_CLOSE after the sweeps and a software trigger after the last
       checkpoint, since the close waits for a record
     - as trigger_fast, and the mask exposure against the model
     - review R5
     - pass; with ``+mask`` pass with the testbench of commit 5895b5a (run
       before its change to the timestamp comparison) and the RTL of 3f34b58
   * - timestamps (full-length list)
     - the timestamps test on a 24,576-sample record; with ``+mask`` the
       first exposure frozen until the end of the test
     - 6,174 crossings stored and equal to the model; with ``+mask`` the
       exposure of every record against the model, some failing UIs stored
       and every stored entry equal to the model (review M14)
     - review R10
     - pass at 5895b5a with 318 and 319 records checked; before it the single
       4.7 ms timestamp read let both record logs overflow, which the test
       did not see because it ended after two more records (18 and 20
       checked). With ``+mask`` it stopped on the mask store assertion at the
       release of exposure 0 (README known issue 19, fixed at c0c1a39); the
       full-length run with the mask passes at 7cb7e7a (``runs/tb``). At
       8ad7257 with the record control d801f3c merged the first exposure is
       released while the records are flat, and the run passes in 361 s of
       wall time and 15 ms of its 18,000 µs limit: 338 records checked on each
       channel, 1,969,568 and 1,969,509 failing UIs, 52 stored in 55 entries on
       each channel (a burst filled the queue) and every entry equal to the
       model. ``full_rate`` and ``trigger_fast`` were not run again. Since
       adbb282 the first exposure stays frozen to the end and the next one
       still stores: with ``+mask`` on short records 52 failing UIs in 55
       entries on each channel, equal to the model. The full-length list was
       not run at adbb282

Transport case T4 needs the epoch at 0xFFFF, which only a power-on count or
65,000 transport resets give, so it is left to the transport's own bench.

Resets
~~~~~~

Each reset is applied alone while its domain works. A capture reset lands
while that capture writes a record and the engine reset while both engines
process one, which the testbench checks at the rising edge of the reset.

An access in the first cycle after a reset cannot be timed over the network,
so the testbench places the end of the reset against the access. It holds the
domain through the source of the port's reset: ``u_clocks.reset_hold`` for the
engine, and the buffer owner's ``hold`` for a capture datapath, which keeps the
datapath in reset past the gearing sequence that restarts its clock. It then
sends a one-word read, takes the control cycle of the first byte at the
transport, and predicts the cycle of its ``bus_req`` from a calibration read
(19 control cycles in the CI build). The port's reset is the unit copy of
the logic behind the port, which ends on the fourth edge of the port's clock
after the hold ends. The hold ends so that the port's reset ends on the last
edge of the port's own clock before that cycle, or so that the bridge first
sees the port out of reset in that cycle. Both clocks are
measured at the boundary, so a capture port is taken in the CLKDIVF phase that
the gearing restart gave it. The testbench then checks from the port monitor
and the bus where the access landed and retries with a corrected prediction,
up to six times. An access that is not placed fails the test. The transport
reset is forced in the cycle before the first payload byte of a datagram is
taken, and the control reset is asserted as capture B's resync request leaves.

A register bridge whose target side takes its reset one copy short sees the
target out of reset one target cycle early. reset_engine finds this on both
engine ports, because the first access that the bridge takes can then no longer
be placed. reset_capture_a does not find it for a capture bridge, because one
capture cycle (8 ns) is less than the control cycle in which the placement is
judged, and the bridge's request synchronizer still delivers the access after
the capture has left reset.

The hand-off ports cannot take a transfer in the first cycle after a reset,
because their sources are reset with the link or withdraw their offer and
wait for the reset-done handshake (Resets in the specification). The tests
check instead that the first notice and grant come later and that both
buffers are granted again.

The Ethernet reset ends by itself, and the reset_ethernet test times its
requests on ``rst_eth_rx`` without forcing anything. It sends the write of
RESET_PULSE bit 3, puts a SCRATCH write on the line as the reset starts, and
queues a second SCRATCH write as the reset ends, so that its preamble is
sampled in the first receive cycle out of reset, which the test checks on the
pins. It then expects exactly the outcomes of the Resets section: one answer in
all, an epoch error with E + 1 to the second write, no frame for the other two
requests, and after a new session SCRATCH unchanged, RESET_CTRL at 0, ARP
answered and no record lost. No register applies a control-domain reset alone,
so reset_control forces ``rst_control``. The control reset also holds the PHY
in reset for 5 µs, during which the PHY model drops the request that arrives
as the reset ends, and the host retries it.

Checks seen to fail
-------------------

==============================  =======================================================  ====================================
Check                           Bad input                                                Result
==============================  =======================================================  ====================================
UI stream                       ``+corrupt=ui``                                          smoke fails at record 0, UI 0
decision stream                 ``+corrupt=decision``                                    smoke fails at record 0, decision 0
log words                       ``+corrupt=log``                                         smoke fails at record 0, word 4
swept bins                      ``+corrupt=bin``                                         smoke fails at chunk 5
timestamps                      ``+corrupt=timestamp``                                   timestamps fails at entry 0
register expectation            ``+corrupt=register``                                    errors fails at its first expectation
frame CRC at the PHY            ``+corrupt=crc``                                         smoke fails, no ARP reply
closing sweep started again     b7186b1 with its two code lines reverted, so a           eye_closing_again: record 31 after
                                sweep's end sets ``closing_seen`` with nothing           the second COMMIT of generation 3,
                                pending                                                  binned; generation 3 chunks hold
                                                                                         generation 2 records
``rgmii_txc`` window            ``+phy_window_ns=3``                                     smoke fails on setup violations
record order                    host too slow for the record logs                        smoke failed with entries missing
record epoch from its start     epoch noted at the first write from ``record_start``,    smoke and trigger_holdoff_resync
notice                          as before commit 747d2c3 (testbench edited by hand)      fail, channel A record 0: no start
                                                                                         notice seen
chunk exposures                 chunk header whose first record was overwritten          smoke failed on the design
timestamp flag                  log entry without flag 9                                 timestamps failed on the design
engine chunk group check        group entry written one place on (RTL edited by hand)    smoke fails at the first sweep
runner                          a testbench that does not build, a wall limit of 1 s     every test fails, the run exits 1
unknown test name               ``+test=nosuch``                                         fails at 2 ns, unknown test nosuch
C++ file size of the build      the dispatch of commit 012a10a, all tests in one case    build stops after verilation, one
                                statement                                                file of 15 MB
coverage report                 no coverage data, coverage below the target              exits non-zero
four-state run                  ``+check_from_us=1``, before the PLLs lock               fails on 504 unknown samples
access at the end of a reset    capture A bridge's target side on ``rst_cap_a``, not     reset_capture_a fails, the access
                                the datapath reset                                       in the first cycle is served
access at the end of a reset    bridge blind to its target's reset                       reset_capture_a and reset_engine
                                (``target_in_reset`` tied low)                           fail the same way
first transfer after a reset    capture slave refusing 16 cycles past its reset          reset_capture_a fails, bus error
port monitor                    engine bridge's target side without a reset              reset_engine fails, engine A
                                                                                         register port took a transfer
same-depth port guard           every bridge's target side one reset copy short          reset_engine fails, the first
                                (commit c01d05f, edited by hand)                         access the bridge takes is never
                                                                                         placed; reset_capture_a passes
placed transport reset          epoch moved by two at a transport reset                  reset_transport fails at both
                                                                                         resets
placement of an access          transport not ready in the cycle after a reset           reset_transport fails, the first
                                                                                         byte is never placed
event across a control reset    ``sync_event`` dropping its request when the             reset_control fails, no SYNC
                                destination resets
buffer grants after a reset     buffer owner granting buffer 0 only                      reset_capture_b fails, no grant
                                                                                         of buffer 1
stopped record invalid          reclaimed record without the invalid flag                stop_one_cycle fails
stop that the count misses      a serial-port write not marking the record               stop_one_cycle fails on the stop
                                (``stop_detected`` without ``write_stop``)               the count missed
ν at a record start             ν carried after every record                             noise fails at record 5
ν within NU_LIMIT               the testbench expecting half the limit                   noise fails at record 4
record starts seen              ν probe removed from the testbench                       noise fails, start not seen
saturated bins                  sweep without the saturation marker                      saturation fails at chunk 5
sticky saturated flags          flags that follow the cells                              saturation fails, ENGINE_STATUS
every check of the new tests    the condition of every check in ``tests_resets.svh``     all 8 tests fail, and every
                                and ``tests_robustness.svh`` inverted                    check is seen failing except
                                                                                         the netlist-only ones

four-state PHY reset            ``PHY_RESET_CYCLES`` of the image (``-P``)               fails, ``phy_reset_n`` not released
reset_ethernet                  the RTL before the pulse (bit 3 held until cleared)      fails on its time limit, waiting for
                                                                                         the reset to end
reset_ethernet pulse length     ``ETH_RESET_CYCLES`` 8 (RTL edited by hand)              fails, reset lasted 174 ns
control unit bench              the RTL before the pulse                                 3 checks fail: bit 3 reads 1, the
                                                                                         reset does not end, no length
block RAM model                 36-bit output halves swapped, 9-bit half at bit 8        ``dp16kd`` fails with 276 and 11
                                (model edited by hand)                                   errors
netlist smoke test              the netlist with the black-box DP16KD                    no ARP reply: the reply has
                                                                                         destination 0 and EtherType 0x0800
capture transfer time           stand-in capture slave answering in the cycle of its     control unit bench fails: 5 cycles
(control unit bench)            ``reg_req``, as capture did before, or in the fourth     idle and 8 chained, or 6 to 7 idle
                                cycle after it                                           and 10 chained
holdoff flags against the       the below-32 flag of a decrement taken from the words    capture trigger bench fails in
holdoff words (assertion)       before it (``< 32`` for ``< 33``, RTL edited by hand,    Verilator at 3,077 ns; in Icarus
                                commit 1ee5aef)                                          330 ERROR lines, which the bench
                                                                                         did not fail on until its Makefile
                                                                                         also looked for them
planted-fault draw pool         ``scripts/faults.py`` of commit 7f019c1, whose pool      fails 15 of 30 marked lines, every
(``faults_selftest.py``)        leaves out comments only                                 ``// out`` line with an operator
                                                                                         drawn into the pool
one's complement sums at        sums of 25 bits (parser of commit cfb3957 edited by      3 checks fail, the all-ones datagram
full length (host unit bench)   hand)                                                    and echo request are dropped as
                                                                                         header errors
packet ends from whole length   ends compared from bytes 18 and 40 (parser of commit     3 checks fail, after an ARP request
fields (host unit bench)        cfb3957 edited by hand)                                  the datagram and echo request of
                                                                                         total length 0x0500 are dropped as
                                                                                         header errors
UDP length within the packet    datagram end of 12 bits (parser of commit cfb3957        both checks fail, UDP lengths 0x0FE0
(host unit bench)               edited by hand)                                          and 0x1010 are accepted, and 27
                                                                                         later checks fail behind them
resampling instants that step   the design of 60373b0                                    resampler_step_back fails in three
back (resampler_step_back)                                                               of its four settings, see below
simulation warning or error     a stand-in simulation printing one ``%Warning`` line     ``run.py`` fails it: 1 simulation
                                and the PASS line, given to ``run_one`` of ``run.py``    warnings or errors
every check of                  the condition of each of its nine checks inverted, in    eight fail in every setting; the
resampler_step_back             a copy of the tree                                       ninth runs only when its polls run
                                                                                         out (see below)
==============================  =======================================================  ====================================

The three host unit bench rows were run with the bench of commit b2e3f84 in
Icarus and Verilator, each change reverted alone. The parser of commit 7f019c1
fails all eight of their checks.

resampler_step_back fails on the design of 60373b0 in the three settings of
noise alone and passes in the NRZ setting. The model steps an instant back by
up to 1.93, 1.26, 2.28 and 0.92 UI in the four settings. In every record the
UI stream (k and τ) equals the model's, and the first differences are

* 8 samples a UI: record 1, log word 8 is 77ac94dc where the model gives
  86769176, decision 148 is 1 where the model gives 0, raw eye bin (1, 0)
  holds 54 hits where the model holds 55,
* 3 samples a UI: records 5, 6 and 7, log word 8 e439e9df, 0b0beb74 and
  33b0ccfb where the model gives ba1d3a96, ec5ab519 and 458ff3b4, and raw eye
  bins (5, 1), (48, 0) and (49, 8) one, two and one hit short,
* 4 samples a UI, NU_LIMIT 0x4000: records 8, 9 and 10, every log word equal
  to the model's, and raw eye bins (8, 17), (9, 0) and (10, 4) one hit short.

Every record of the test is logged with flags 0x181 (processed, ν limited,
binned, not locked). The design prints the warning ``engine_back: instant of
ui N fired after its first block left the window`` 168 times, 3 times in the
first setting (from UI 148 of record 1), 144 times in the third and 21 times
in the fourth, and ``run.py`` reports the first difference and the count of
warnings on the test's line.

The check that sweeps are no longer due after the last record fails only when
twelve polls of ENGINE_STATUS find the store still busy. It failed in a first
version of the test that released the closing sweep's store before the first
record of the new generation, so that closing sweeps kept coming (ENGINE_STATUS
0x109).

The trigger checks were given their bad inputs with ``+trigger_fault=KIND`` at
commit c45d9a3, except the last two rows, which failed on the design and
the testbench before the capture had its triggers. With the late limit of 128
samples the ``late`` fault was widened from ten to twenty times the limit,
because ten times no longer reached the 2,000-sample offset of trigger_discard
(the test passed with it). It was run again after that change and fails as
shown, and ``holdoff``, ``short`` and ``pair`` were run again on trigger_event_a
with the received holdoff of the image minimum and still fail. ``fire_early``,
``fire_late`` and ``free_wait`` were run at commits 0256a86 and ca9900e on the test that they
spoil. With ``fire_early`` every check of review_fire_switch fails except the two that
``fire_late`` fails (a start of follower B and a record of A at a dropped trigger).

==============================  ==========================================  =============================================================
Check                           Bad input (``+trigger_fault=``)             Result
==============================  ==========================================  =============================================================
record start                    holdoff one block long (``holdoff``)        trigger_event_a: record at 40000, predicted 48000
predicted start without record  holdoff one block short (``short``)         trigger_event_a: predicted start 39992 has no record
starts of a pair                follower's start one block on (``pair``)    trigger_event_a: A record 4 at 40000, B predicted 40008
trigger slope                   slope inverted (``slope``)                  trigger_event_a: predicted start 56000 has no record
first trigger sample of a word  every trigger sample taken (``word``)       trigger_event_a: SKIP_HOLDOFF 3, predicted 4
TRIGGER_TIME                    word time taken (``time``)                  trigger_event_a: 72205, predicted 72200
TRIGGER_TIME of a follower      not updated (``follower_time``)             trigger_event_a: B at 72200, predicted 0
DISCARD_LATE                    late limit twenty times (``late``)          trigger_discard: 2, predicted 0
DISCARD_EARLY                   early limit doubled (``early``)             trigger_discard: 2, predicted 0
DISCARD_UNSYNC                  not counted (``unsync``)                    trigger_discard: 1, predicted 0
TRIGGER_NOT_SENT                not counted (``not_sent``)                  trigger_discard: 1, predicted 0
stimulus inside a write window  pulse during the slope change (``window``)  trigger_event_a: trigger at 58010 reported in a change window
slope change before the pulses  write delayed by 6 µs (``late_write``)      trigger_event_a: change ended at 66550
pulse placement                 overlapping pulse (``place``)               trigger_event_a: pulse at 72150 not placed
reference horizon               a write window left open (``stall``)        trigger_event_a: reference stalled
change in order                 change dated at sample 0 (``past``)         trigger_discard: change after the reference passed it
capture B released              2 µs of polling (``poll``)                  trigger_discard: ALIGN_STATUS read with a bus error
start spacing                   twice the holdoff required (``spacing``)    trigger_fast: starts at 168 and 42032
SWEEPS_DONE                     100 sweeps required (``sweeps``)            trigger_fast: from 1 to 4
records of fast triggers        a record per trigger required (``count``)   trigger_fast: 15 records from 28 triggers
free-running start of B         no wait for it (``free_wait``)              review_follower_interval: B has 4 starts, 5 intended
mode switch after a FIRE write  switch a cycle early (``fire_early``)       review_fire_switch: cycle 0, TRIGGER_IGNORED 0, 1 expected
mode switch after a FIRE write  switch a cycle late (``fire_late``)         review_fire_switch: cycle 4, follower B took a start
trigger counters readable       capture without the trigger registers       every trigger test: bus error
back-to-back TRIGGER_FIRE       answers collected for 2 µs only             trigger_software: none of two writes done
==============================  ==========================================  =============================================================

The rules of the reference that hold off free-running starts, carry the
holdoff through a resync and keep the alignment pattern out of the triggers
were run against the capture RTL of commit 21c874c, from before those rules,
with the testbench of commit facb0c6. Four of the five trigger tests failed and
trigger_software passed, as it makes no start that the rules change:

=================  ==============================================================
Test               First error
=================  ==============================================================
trigger_event_a    channel B record 5 starts at 256, no start predicted (the
                   step from the ramp into the signal taken as a falling trigger)
trigger_event_a    channel A record 11 starts at 48000, predicted 56000 (a
                   free-running start 6,992 samples after a trigger)
trigger_discard    channel B record 0 starts at 168, no start predicted (the ramp
                   taken as a rising trigger)
trigger_fast       channel B record 0 starts at 168, no start predicted
=================  ==============================================================

The bad inputs from the access at the end of a reset onward were planted in
copies of the tree at commit e7ea88d, in the RTL or, where the table says so,
in the testbench, and each copy ran only the tests named.

==============================  =======================================================  ====================================
Check                           Bad input                                                Result
==============================  =======================================================  ====================================
engine chunk header check       chunk completion taken from its start (RTL edited)       smoke and store_slow_host stop at
                                                                                         chunk 0, swept one cycle after start
loop clamp check                upper ν bias with the limit added instead of subtracted  39 of 40 front bench runs stop on
                                (RTL edited)                                             the check
scheduler lone-UI check         UIs refused while a lone UI is held (RTL edited)         8 of 8 engine back scripts stop on
                                                                                         the check (seed 2)
eye bank missed updates         missed updates not counted, each of the three updates    eye bank testbench fails 715, 510,
                                ahead left out or counted for the neighbouring cell,     515, 497, 489 and 1 of 2,958 checks
                                saturated flag a count early (``mutants.py``)            (commit 3e8020d)
eye bank saturated value flag   flag of a cleared value stuck at zero (``mutants.py``),  eye bank testbench fails 2 and 1 of
                                or raised one count early (RTL edited)                   2,958 checks (commit 235b70c)
loop take check                 the registered pair flag of take not cleared by a take   27 of 40 front bench runs stop on
                                (RTL edited)                                             the check
engine record time              ``+limit=3160``                                          fails at 3,168 cycles
loop against release 1.0        update rounding the exponent shift instead of its floor  480,140 of 995,618 cycles differ
                                (``--spoil``)                                            (seed 1)
engine record time, mask        frozen header word 7 taken from the UI count             fails on the header check
                                (RTL edited, commit 3f34b58)
staging word read-back          lower limit written from bits 15:9 (RTL edited, commit   fails, word 1 reads 552a194c
                                ca82ca8)
mask sets bench                 nine faults planted by ``run.sh`` (section Engine        each caught at commit 6e25b98
                                record time)
equalizer sample width check    bound set six bits short (RTL edited, commit 9a759d6)    smoke seed 1 stops on the check at
                                                                                         y -2392 of lane 0
resampler table reversal check  phase 40 of the designed table changed by one            the generator stops, phase 24 is not
                                (``check_table`` called on the copy, commit 7ce201e)     phase 40 reversed
mask store group compare        the group of a taken second UI recorded as the first's   engine back ``mask`` script seed 1
                                (RTL edited, commit ac0008e)                             stops at 63,905 ns
mask store room thermometer     room flag for three entries held at zero (RTL edited,    engine back ``mask`` script seed 1
                                commit a6d8be6)                                          stops at 55,000 ns
mask store write into the       write bank of the store tied to 0 (RTL edited, commit    engine back ``mask`` script seed 1
frozen bank                     adbb282)                                                 stops at 134,795 ns
mask store open on a held bank  the ``mask`` script with its first release left out      engine back ``mask`` script seed 1
                                (commit adbb282)                                         stops at 145,285 ns
store of an exposure opened     room not restored at the open, the single store's rule   engine back ``mask`` script fails 1
beside a frozen one             (``mutants.py``, commit adbb282)                         check
first 16 failing UIs stored     the RTL of 7f019c1, testbench of adbb282                 mask_slow_reader and
                                                                                         mask_staging_commit fail, 0 stored,
                                                                                         361 and 416 fit
every fitting UI stored in an   the RTL of 7f019c1, testbench of adbb282                 mask_compliance fails, 0 stored, 413
exposure opened while one is                                                             fit
frozen
failing UIs stored behind an    the RTL of 7f019c1, timestamps with ``+mask`` on short   no failing UI stored on channel A
exposure frozen to the end      records (testbench of adbb282)
record control read answers     a timestamp answer raised with every register read       registers stops at 62,238 ns, two
                                (RTL edited, commit ac0008e)                             answers in one cycle
record control take decisions   COMMIT gate left out of the swap decided a cycle ahead   mask_commit_take stops, decision
                                (RTL edited, commit c2b0015)                             1 0 0 1 0 against the take cycle's
                                                                                         1 0 0 0 0
record control generation       the swap term left out of the compare made in the take   mask_compliance and mask_commit_take
compare                         cycle (RTL edited, commit ff81afe)                       stop on the check (channel B)
record control eye instants     the instants registered from the next record number      mask_compliance stops on the check
                                (RTL edited, commit f1148ba)                             at 327,493 ns (channel B)
capture last write flag         flag set one address early (RTL edited, commit 83c4f6e)  capture bring-up bench stops on the
                                                                                         check
capture word valid flag         flag loaded without the arm event (RTL edited, commit    capture bring-up bench stops on the
                                83c4f6e)                                                 check
sweep wait count (sweep and     the record control of commit 7f019c1, before the fix     ``waits`` fails, ENGINE_STATUS
snapshot bench)                                                                          0000010e and SWEEP_WAITS 1 after
                                                                                         the COMMIT, 2 expected
snapshot before a due sweep     the record control of commit 7f019c1, before the fix     ``snapshot`` fails, no snapshot
(sweep and snapshot bench)                                                               after 10 releases, and
                                                                                         ``withdrawn`` fails, ENGINE_STATUS
                                                                                         00000102 with the request set
snapshot flag (sweep and        log flag 10 tied to 0 (RTL edited, commit 23206f9)       ``snapshot`` fails, the flag on no
snapshot bench)                                                                          record
one count behind a snapshot     wait flag also cleared while the store is free (RTL      ``snapshot`` fails, SWEEP_WAITS 3,
(sweep and snapshot bench)      edited, commit 23206f9)                                  2 expected
held snapshot (sweep and        due sweep also started over a held snapshot (RTL         ``snapshot`` fails, ENGINE_STATUS
snapshot bench)                 edited, commit 23206f9)                                  00000106 with the snapshot held
sweep after a freed snapshot    STORE_RELEASE freeing only a full store (RTL edited,     ``snapshot`` fails, ENGINE_STATUS
(sweep and snapshot bench)      commit 23206f9)                                          00000107 after the release
withdrawn request (sweep and    ENGINE_CTRL bit 1 only set by writes (RTL edited,        ``withdrawn`` fails, ENGINE_CTRL
snapshot bench)                 commit 23206f9)                                          00000003 and no sweep
first closing sweep (sweep      request term of the sweep start inverted (RTL edited,    every case stops, ENGINE_STATUS
and snapshot bench)             commit 23206f9)                                          0000010c
model sweep wait count          flag cleared only at a sweep start (planted error of     ``acquisition_sweep_waits`` fails
                                ``make -C model planted``)
==============================  =======================================================  ====================================

The meeting tests were given their bad inputs with ``+meet_fault=KIND`` at
commit 2ef7c7d, each run once on its own. meet_sync_start was run again with
its present checks (commit 9d7bda6) on the control unit of commit 6644ad2, on
that of commit bd6c4f8 (before the held request) and on a copy of 6644ad2
that never holds a request (RTL edited by hand). On the design it passes, and
the second SYNC command starts 10,060 ns after the first ends. The control
unit testbench was run on the same two control units and on two more copies
of 6644ad2 that leave the held request out of SPI_STATUS or out of the SPI_TX
refusal.

==========================  ==============================================  ===========================================
Check                       Bad input (``+meet_fault=`` or RTL)             Result
==========================  ==============================================  ===========================================
write kept behind a bus     stop one capture edge early, before the effect  meet_stop_write: RECORD_BLOCKS reads
error                       edge (``early``)                                00000400, expected 00000200; TRIGGER_CTRL
                                                                            reads 0; records not of the new length
capture released and        RESYNC written only once capture A answers      meet_release: STATUS 0000001f, expected A
RESYNC in one request       (``release``)                                   unsynchronized; ALIGN_STATUS 00000012
second write within the     the two RESYNC writes 30 µs apart               meet_sync_start fails: the second RESYNC
first SYNC command          (``spaced``)                                    write did not reach the control unit
                                                                            between the first SYNC command's start
                                                                            and its edge
SYNC edges with both        the control unit of commit bd6c4f8              meet_sync_start fails: second SYNC command
captures armed, guard                                                       220 ns after the first ended; 1 of 2 SYNC
                                                                            edges found a capture unarmed
one SYNC command per held   a request in flight dropped instead of held     meet_sync_start fails: 1 SYNC commands for
request                                                                     two RESYNC writes, 2 expected
held request (control unit  the control unit of commit bd6c4f8              3 checks fail: arms at once, a second SYNC
testbench)                                                                  within 2 µs, armed 2,880 ns before the
                                                                            command ended
SPI_STATUS and SPI_TX       held request left out of SPI_STATUS, or out     each fails its check: SPI_STATUS reads 0;
while held (control unit    of the SPI_TX refusal                           SPI_TX is no bus error
testbench)
==========================  ==============================================  ===========================================

The ALIGN_STATUS check of meet_stop_write expects bit 8 set whether or not
the read took effect before the stop, so no bad input makes it fail. It shows
only that the stop wins over the clearing read.

The field-update tests were given their bad inputs with ``+flash_fault=KIND``
on the testbench of commit 49aac74, each run once on its own, and the port's
guard was removed in a copy of the tree (``below`` of ``permitted`` in
``rtl/control/flash_port.sv`` tied to 1, RTL edited by hand).

The mask tests were given their bad inputs in a copy of the RTL of commit
3f34b58 in the build tree, with each fault behind a plusarg of
its own, and through plusargs of the testbench. The copy also had the release
left out of the mask store's assertion (README known issue 19). Each row was
run once on the test named.

==========================  ==============================================  ===========================================
Check                       Bad input                                       Result
==========================  ==============================================  ===========================================
CRC of the update           boot model ignoring CRCs (``crc``)              flash_update_corrupt: the update boots
                                                                            with USERCODE 00020000
fallback to the jump        no jump when the update has no preamble         flash_update_interrupted: nothing boots
command                     (``no_jump``)
IDCODE                      boot model expecting 0x41112043 (``idcode``)    flash_update_good: nothing boots before
                                                                            the update
block erase before the      field update without the erase                  flash_update_good: update byte 000041
pages                       (``no_erase``)                                  reads back 80, written c2; the golden
                                                                            image boots (CRC error after frame 0)
golden region refused by    port permitting program and erase at any        flash_golden_refused: five starts into the
the port                    address                                         golden region answered, the golden region
                                                                            changed at 800000, nothing boots once the
                                                                            update is erased; flash fails too
decision bin shared with    decision lane always in a slot of its own       mask_decision_bin: bin 32 inner count 1741,
an eye bin (M2)             (RTL, ``+plant_decision``)                      model 1850, in records 1 to 16
frozen bank (M1)            bank pointer not flipped at the swap (RTL,      mask_slow_reader: bin 25 inner count 0,
                            ``+plant_bank``)                                model 42
staging set before COMMIT   COMMIT copied into the current set, not the     mask_staging_commit: bin 0 region 0 count
(M3)                        pending one (RTL edited at commit c6b5002; the  215, model 0; mask_commit_take and
                            hand-over of the earlier sets was planted with  mask_compliance fail as well
                            ``+plant_stale``)
unbroken prefix (M4)        storing goes on after a refused UI (RTL,        mask_all_fail: store entry 56 differs from
                            ``+plant_thin``)                                the model's, 510 entries for 492 UIs on B
COMMIT in the take cycle    switch also in the cycle of a COMMIT (RTL,      mask_commit_take: record 21 is not the last
(M6)                        ``+plant_take``, the set assertion off)         of generation 1, the old exposure ends at
                                                                            record 20, no eye exposure mixes the two
count saturation            counts wrap (RTL, ``+plant_wrap``)              mask_saturation: the preset count did not
                                                                            saturate
mask enable                 enable ignored (RTL, ``+plant_enable``)         mask_disabled: 20 records checked with the
                                                                            mask off
invalid record in no        dropped record counted unchecked (RTL,          mask_clock_stop: record 31 not seen, 10 of
exposure                    ``+plant_invalid``)                             11 processed records found
record time                 ``+mask_rate_limit=3000``                       mask_rate: a record takes 3,187 cycles
stored entries              ``+corrupt=mask_entry``                         mask_compliance: store entry 0 differs
hit counts                  ``+corrupt=mask``                               mask_meet: count of bin 0 upper in
                                                                            exposure 0
close in the take cycle     the design                                      mask_meet: closed by 11, expected 10
COMMIT waits for the clear  ``mask_busy`` ignored where COMMIT is written   mask_commit_wait: COMMIT taken 45 cycles
                            (RTL of a12d96c, ``engine.sv`` edited by hand)  after the end of the reset, 64 to 70
                                                                            expected; with the ``mask_sets``
                                                                            assertion on, the run stops on "commit
                                                                            while the sets are busy"
take rule (M11)             the RTL of c15a462, which bins the record of a  mask_commit_take: record 22 binned 1, the
                            COMMIT in the take cycle (testbench of          take rule gives 0; chunks 0 to 31 of
                            8ad7257)                                        generation 2 hold record 22
restart close (M12)         the RTL of c15a462, no close at a restart       mask_clock_stop: header words 1 to 3 and
                            (testbench of 8ad7257)                          bit 20 differ from the model, the first
                                                                            restart froze no exposure
replacing COMMIT (M13)      ``+plant_renumber`` (8ad7257 with d801f3c)      mask_commit_take: exposure of generation
                                                                            3, count of bin 0 region 2 is 0, model
                                                                            110
stored entries at full      ``+plant_late_release``, timestamps with        no failing UI stored on channel A
length (M14)                ``+mask`` on short records (8ad7257)
==========================  ==============================================  ===========================================

The five tests below were run once each on the design of commit 7f019c1,
which breaks the rule that each of them checks.

==========================  ==============================================  ===========================================
Check                       Bad input                                       Result at 7f019c1
==========================  ==============================================  ===========================================
write answered, echo        datagrams of all ones                           eth_checksum_carry: no answer to 4 tries of
answered, no header drop                                                    the write, FLASH_BUFFER word 0 reads 0, no
                                                                            echo reply, ETH_DROP_HEADER up by 5
write answered on the       360-word writes and an echo request after an    eth_length_after_nibble: each write
first attempt               ARP request, a one-word write and a runt        answered after 1 retry, no echo reply,
                                                                            ETH_DROP_HEADER up by 4
SWEEP_WAITS at a COMMIT     COMMIT after the switch with the store of the   sweep_waits_after_switch: ENGINE_STATUS
with the store held         closing sweep held                              0x10E, SWEEP_WAITS 3 before and after
snapshot among due sweeps   EYE_RECORDS 1, the store released at once       snapshot_with_sweeps: no record took the
                                                                            snapshot after 10 releases, ENGINE_CTRL 3
failing UIs stored in each  records failing while the previous exposure     mask_store_each_exposure: 0 of 167, 141
exposure                    is frozen                                       and 139 failing UIs stored, all of them
                                                                            fit
==========================  ==============================================  ===========================================

The region check of the flow (flow document, section Regions) was run on the netlist of
f1148ba, synthesized at commit 7f019c1, with the script of commit a761163. Its cases on
the stand-in top level are in ``make flow-selftest``.

==========================  ==============================================  ===========================================
Check                       Bad input                                       Result
==========================  ==============================================  ===========================================
region check, clusters      ``flow/partition.py`` of full-size run 36       fails: the LUT5 pair of ``u_control.arm``
                            (commit 7f019c1)                                split between capture_a and capture_b, no
                                                                            common tile, and two flip-flop pairs
                                                                            split between a half and its front box
region check, site counts   capture A's box cut to rows 40 to 53 in a copy  fails: capture_a, 3,339 TRELLIS_COMB cells
                            of ``flow/floorplan.py``                        on 3,016 sites
==========================  ==============================================  ===========================================

The engine back bench (``tests/unit/engine_back``) was run with the ``robust`` script
and reference of commit b7a0a4f on the RTL of c721ed4, whose window let a block go once
the next UI known did not need it, and with the mutants of the move back in
``mutants.py`` on the RTL of 322afae (28 of its 30 faults caught; the stale mask
store fault is not found, and the flags kept for the cycle after a move back are
equivalent, because every flag is formed from the base again in the next cycle,
while the window still refills, and at most repeats the same move back). At eabf917
the same script caught 28 of 29, the kept flags among them.

==========================  ==============================================  ===========================================
Check                       Bad input                                       Result
==========================  ==============================================  ===========================================
robust, streams out of      RTL of c721ed4                                  seed 1: records 5, 6, 10, 11 and 12 differ
order                                                                       (7 passed, 5 failed); seed 2: 4 passed,
                                                                            8 failed
move back                   no move back requested                          caught by robust
flags after a move back     entry flags kept for the cycle after a move     equivalent at 322afae (caught at eabf917,
                            back                                            where flags were only moved on)
move-back target            target's nine-bit span not sign-extended        caught by robust (the window's assertion
                                                                            on a move back to a block not stored)
registered wait check       wait register loaded from the present head      stops the bench on smoke: "registered
                            instead of the next one (a646ac1)               wait of entry 0 differs from its pending
                                                                            flags"
held distance check         base moved on by 255 blocks at an advance       stops the bench on smoke: "ui 2 held
                            (322afae)                                       -254 blocks from the window"
instant limit               first UI of a pair not limited                  caught by robust (the window's assertion
                                                                            on a move back before the kept block)
stream without a gap        model driver of c721ed4 on                      ``stream_without_gap`` fails: the stream
                            ``stream_gap_at_end.case``                      ends with UIs 700, 701 and 703
==========================  ==============================================  ===========================================

Engine record time
------------------

``tests/unit/engine/run.sh`` (``make unit-engine``) drives the ``engine`` of one channel alone, with a
record buffer model and its register bus. It writes a UI period and COMMIT,
waits for the closing sweep, then offers full records of 3,072 blocks back to
back, each as soon as the previous one is freed. The signal is a 1010 pattern
at exactly the written period, at 250 Mb/s + 0.5 % (period 0x3FAE8) and at
25 Mb/s. For every record it reads the UI counts from the record log and
prints the cycles from ``full_take`` to ``release_buffer``, and for the
chunks of the sweep after the first the cycles from the chunk start until the
engine is idle again. It fails when a record of the new generation takes more
than 3,216 cycles, more than 128 cycles above ``max(L / 8, U / 2)``, or when
the records do not carry the new generation. Its signal has one crossing in
every UI, the case for which Record processing, Throughput states that bound,
and no run of the bench gives a pair four crossings or more.

A third run enables the mask with an upper limit of 0 in every time bin, so
that every UI fails. Before that it reads two staging words back after writing
all ones and 0x55AA33CC, which must read 0x7F7F7F7F and 0x552A334C. The closing sweep's generation closes the empty exposure 0
at the take of record 0, which the bench releases at once. A MASK_CLOSE after
record 1 closes the exposure at a later take, and the bench reads the header,
the 256 count words and the first store entry and checks them against each
other: the first and last record numbers, the records checked, four samples per
UI, every UI failing, stored and not-stored UIs adding up, the upper counts
against the samples, and three markers ahead of the stored UIs. It then
releases the exposure and expects MASK_STATUS to show the clear.

Sweeps and snapshots
~~~~~~~~~~~~~~~~~~~~

``tb_sweep_snapshot.sv``, run by the same script, drives the same ``engine``
with records of 32 blocks and runs three cases (``+case=``). Each starts from a
reset with a closing sweep that must fill the store, or the case stops:

=============  ==============================================================  ==============================================
Case           Drives                                                          Checks
=============  ==============================================================  ==============================================
``waits``      the store left full, one record that switches the generation,   ENGINE_STATUS 0x10E and SWEEP_WAITS one higher
               then a setting and COMMIT with no record                        than before the COMMIT
``snapshot``   EYE_RECORDS 1, a record every 3,600 cycles, ENGINE_CTRL 3, the  the store holds a snapshot within 10 releases,
               host freeing every full store                                   the log flags the record that took it, the due
                                                                               sweep waits, SWEEP_WAITS stays at its value of
                                                                               the last release if a sweep was due then and
                                                                               one higher if not, also over the next two
                                                                               records, and a sweep fills the store once the
                                                                               snapshot is freed
``withdrawn``  EYE_RECORDS 1, the store full with a sweep due, ENGINE_CTRL 3,  the sweep waits with the store free for 6,000
               the store freed, no record                                      cycles, and fills the store once ENGINE_CTRL
                                                                               is written 1, which then reads 1
=============  ==============================================================  ==============================================

All three cases pass on the record control of commit 23206f9. On that of
commit 7f019c1 every case fails, and on that of commit 3502fab ``waits``
passes and the other two fail (Checks seen to fail).

Mask sets
~~~~~~~~~

``mask_sets_tb.sv``, run by the same script, drives ``mask_sets`` alone through
its host, commit, switch and record ports and compares every host read and
every record read with three plain arrays. A commit copies the staging array
into the pending one, a switch copies the pending array into the current one,
and a reset sets all three to the reset word {0, 127, 0, 127}. A host write
takes effect at its done, and a host read must return the staging word in the
cycle of its done. A record read must return the current word three cycles
after the read, with a switch in the cycle of the read already seen.

The bench keeps to the port rules of the sets. A host request comes at the
earliest in the cycle after the previous done, and the entry, data and write
flag are random in every other cycle. A commit is given only while ``busy`` is
low and no host access is open, and never with a switch. A switch is given
only while a committed set is pending, also in mid-copy and during a host
access. Three of four host accesses and record reads address entries 0 to 7,
so that entries are rewritten around every commit and switch. Record reads
come in bursts of one to four with an idle cycle between bursts, and a burst of
four starts every 100 to 400 cycles as at a record start. The rates of
accesses, commits, switches and reads change every 4,096 cycles.

A reset of one to four cycles is due 1,000 to 6,000 cycles after the previous
one and is given at the first cycle of its kind from then on: in a copy, in a
host access, or in any cycle. A fourth kind is due 0 to 40 cycles after the
previous reset ends and is given in its clear. A reset whose cycle does not
come within 3,000 cycles is given anyway. In the first cycle after a reset a
host request and a burst of record reads each follow in half the cases.

=================  ==========================================================
Check              Fails when
=================  ==========================================================
host read          ``stage_limits`` in the done cycle differs from the model
record read        ``record_limits`` three cycles after the read differs from
                   the model
host done          a done comes without an open access, or none within 1,000
                   cycles of the request
busy               ``busy`` is high for more than 200 cycles in a row
four-state         ``host_done`` or ``busy`` is unknown (Icarus only)
events             any count of the table below is short
=================  ==========================================================

A run of 400,000 cycles needs at least the counts below.

===================================================  =======
Event                                                Minimum
===================================================  =======
host reads, host writes                              5,000
commits, switches                                    500
record reads while busy, during a host access        10,000
record reads in the cycle after a switch             100
switches while busy, during a host access            300
switches in the cycle of a record read, no +apart    50
resets while copying, during a host access           20
resets while clearing                                10
host requests, read bursts in the first cycle after  20
a reset
===================================================  =======

With ``+apart`` no switch is given in the cycle of a record read, as in the
engine, where ``switch_set`` comes in TAKE and the limits are read from START
on, and the bench then fails if any such switch occurs. ``+seed=N`` and
``+cycles=N`` set the seed and the length, and ``+trace_from=N +trace_to=N``
print the ports in every cycle of that range. The script runs the bench three
times on the design, in Verilator without and with ``+apart`` and in Icarus
Verilog with ``+apart``. The figures below are from
``tests/unit/engine/run.sh`` at commit 6e25b98 (seed 1), whose model had a
read in a switch cycle see the set before the switch.

========================================  =============  =============  =============
Count                                     full           ``+apart``     four-state
========================================  =============  =============  =============
host reads / writes                       15,491/15,462  15,491/15,462  18,692/18,963
longest host wait (cycles)                153            153            148
commits / switches                        1,852/1,693    1,852/1,680    2,045/1,532
switches while busy                       1,520          1,495          1,409
switches in the cycle of a record read    539            0              0
record reads compared                     103,817        103,817        100,127
record reads while busy                   55,565         55,565         49,832
record reads in the cycle after a switch  508            317            234
resets (while copying / clearing)         167 (76/48)    167 (76/48)    146 (63/39)
resets during a host access               136            136            113
longest busy (cycles)                     150            150            146
result                                    FAIL (first    PASS           PASS
                                          model)
========================================  =============  =============  =============

The full run failed at commit 6e25b98, because a record read in the cycle of
``switch_set`` returns the set after the switch, and the bench's first model
expected the set before it. 204 of the 539 such reads differed, the others read
equal words in both sets, and every difference of the run was of this kind. The
first was at cycle 1,077 (the bench's cycle n ends at the clock edge at
10n + 15 ns): entry 5 was written 0x3104C08 in a request of cycle 1,039, COMMIT
came in cycle 1,058, and in cycle 1,077, during the copy, ``switch_set`` and a
record read of entry 5 came together. ``record_limits`` in cycle 1,080 read
0x3104C08, the word of the new set. The engine never reads in the cycle of a
switch, because ``switch_set`` comes in TAKE and the reads from START on, so
either rule serves it. The specification takes the rule of the design (Record
control, Mask unit), and the bench's model follows it since; the full run then
passes (commit 31dbc81, 103,817 reads compared, seed 1).

The faults below are planted by the script with ``sed`` in copies of
``mask_sets.sv`` and run with ``+apart``. A run that an assertion of the RTL
stops counts as caught only when the bench has already reported a finding.

=================================================  ===========  ====================================
Fault                                              Check        Result at commit 6e25b98
=================================================  ===========  ====================================
read-through only above the copy pointer           record read  252 errors, the first at cycle
(``> sweep``)                                                   13,415
copy written at the address of the next read       record read  78,690 errors from cycle 198
(``copy_read`` for ``copy_at``)
clear ended after 32 words                         host read    11,551 errors, staging entry 34 reads
                                                                0 at cycle 245
empty sets not read as the reset word              record read  5,312 errors from cycle 5
a second done when a host read is issued           host done    done without an access at cycle 76,
                                                                then the RTL's assertion stops the
                                                                run
copy never ended (``sweep == 127``)                busy         busy above 200 cycles at cycle 384,
                                                                no done for the request of cycle
                                                                188, then the assertion stops
request ignored while clearing                     host done    118 errors, the first a request of
                                                                cycle 2 without done
``host_done`` left out of the reset (Icarus)       four-state   ``host_done`` unknown in cycle 2,
                                                                41 errors
``clearing`` left out of the reset (Icarus)        four-state   ``busy`` unknown from cycle 2
=================================================  ===========  ====================================

The event minimums were seen to fail on a run of 40,000 cycles
(``+cycles=40000 +apart``), which is short of 14 of the counts, and the
``+apart`` guard on a copy of the bench that switched in read cycles under
``+apart``.

Loop tracker against release 1.0
--------------------------------

``make unit-loop-equivalence`` (``tests/unit/loop_equivalence/run.py``) runs the
loop tracker beside the tracker of release 1.0 (commit 24317f5, taken from git
and renamed ``loop_tracker_release``) on the same random inputs and compares
every output of the two in every cycle. The ν update of the release holds ν
scaled by one of four powers of two and is the form that the unit benches
checked against the model. The current one holds ν unscaled with the shift on
its terms, so the two must agree cycle for cycle.

Records of 20 to 900 cycles follow each other, each with a random UI period,
``ki_exp``, ν limit (small, full or random), gains (full scale, small or
random) and a carried ν inside its limit, and a third of them with small
integral gains so that ν moves without reaching the limit. Pairs, their
crossings, the result space, the first crossing and the gains' ready flag are
random, and a reset of the unit comes about every 50,000 cycles. The settings
change two cycles ahead of a start, as from the shadow set, and the outputs are
compared from the cycle after each start until the next change, because in
between the release tracker reads its scaled ν under the new exponent. A run
fails on any difference, when fewer than half of its cycles were compared or
when no update reached the limit. Eight seeds of 10^6 cycles run by default;
each gives about 2,200 records, 270,000 ν updates and 110,000 clamped ones.
``--spoil`` runs once more on a copy whose update rounds the exponent shift
instead of taking its floor, which must fail. ``--simulator icarus`` runs the
same bench in Icarus Verilog.

This is a bounded check on random inputs, not a proof. A sequential
equivalence proof of the tracker of commit 72936a7 with ABC (``dprove`` on a
yosys miter of the two trackers) did not finish. On the plain miter it stopped
undecided after 26 minutes. With the two copies of each multiplier given one
free product and ``ki_exp`` fixed at 5 it stopped undecided after 2.5 minutes,
and bounded model checking of that miter reached 6 cycles in 10 minutes. The
miter was not kept.

Release runs
------------

``run.py --variant coverage`` builds with ``--coverage-line`` and writes one
coverage file per test, and ``coverage.py`` merges them and reports the line
coverage of every file under ``rtl/`` except the simulation models, with a
target of 90 %. It has ``verilator_coverage`` annotate every file
(``--annotate-all``), reads counts of any width and stops on an annotated line
that it cannot parse. Before commit bf4310e it read only six-digit counts and
only the files with a missed line, which left out every line run a million times
or more and every fully covered file (89.4 % instead of 95.1 % on the data of
commit 21c874c). The corrected script was seen to stop, with exit code 1, on an
annotated line with a five-digit count written by a stand-in for
``verilator_coverage``.
``run.py --variant full --list tests/tb/tests_full.txt`` builds with
``RECORD_INTERVAL_MIN`` at its image value of 5,000 and runs the full-length
tests. ``make -C tests/tb fourstate`` simulates the top level in
Icarus with the ADCs idle and checks every control output on both edges of
``clk_ref`` for 2 µs, starting 0.5 µs after the control and Ethernet transmit
resets are released. It sets ``PHY_RESET_CYCLES`` to 50 and checks that
``phy_reset_n`` is low in that window and rises 50 control cycles (1 µs, within
one cycle) after the control reset. Its command file gives files without a
timescale 1 ns units, since Icarus would otherwise run the clock models in
seconds. ``FOURSTATE_ARGS`` passes ``+adc_running``, ``+check_us`` or
``+check_from_us``.

``run.py --variant gate smoke`` runs the smoke test of ``tests_gate.txt`` on
the synthesized netlist (``NETLIST_JSON``, by default
``build/synth/sda_top.json``), written out by yosys and simulated with the
models of the yosys ECP5 cell library and of ``flow/sim_files.f``. The
library's ``cells_sim.v`` is not read, because it declares DP16KD as an empty
black box, which left every block RAM of the netlist reading 0. The files that
it includes are read instead, DP16KD comes from ``rtl/sim``, and
``dp16kd_tb.sv`` runs in Icarus ahead of every netlist build (``make -C
tests/tb dp16kd``). It checks each width that synthesis uses (4, 9, 18 and 36
bits) against its own array: 200 random writes through port A read back
through port B, the old word on port A while it writes, nine-bit byte enables
and the INITVAL layout of the reciprocal table. The netlist has the image
holdoff and the 10 ms PHY reset of the image, which the test waits out, and
the UI and decision streams are checked only through the CRCs of log words 8
and 9, because the engine probes need the RTL hierarchy. Tests that force or
probe internal signals fail on the netlist. The results are in ``runs/tb``.
