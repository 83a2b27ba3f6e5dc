Verification
============

The top-level testbench drives ``sda_top`` through its pins only. Board models
stand in for the two ADCs, the sampling synthesizer, the RGMII PHY and the
configuration flash, and a host model runs the register transport over UDP.
Every record that the host takes from the record log is replayed through the
bit-exact model (DPI-C, ``model/dpi/sda_dpi.h``) with the samples that the ADC
model sent, and the engine's UI and decision streams, the log entry, the swept
eye bins and the stored timestamps are compared with the model's. The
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
``engine_probes.sv``        collection of the engine streams per record
``tb_tasks.svh``            result line, time limit and the record-log service
``tests.svh``               the tests
``fourstate_tb.sv``         top level of the four-state run
``run.py``                  build and parallel run of a test list
``coverage.py``             line coverage of the RTL from the coverage runs
``tests.txt``               CI test list; ``tests_full.txt`` holds the full-length runs
``known_misses.txt``        tests that fail for a recorded reason
==========================  =================================================================

The host model and the scoreboard are classes, because Verilator inlines a task
at every call site and the frame code would otherwise be copied into every
test. The record log is served by one process of the top level, which is also
the only place that reads the ADC sample history.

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
``u_clocks.reset_hold``                                        ends an Ethernet hold (see Resets)
``rst_control``                                                applies a control-domain reset alone
``clk_control``, ``bus_req``                                   count of register-bus transfers
``transport_reset_request``                                    transport reset at a chosen control cycle
``u_host.u_transport.rx_valid``, ``rx_ready``                  first byte of a request at the transport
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
                                  channel, plus Gaussian noise and optional sinusoidal jitter, all
                                  evaluated at the real sample instants; or a case file of two's
                                  complement samples, one a line, which no test uses yet
history                           every sample in the order it was sent, 2^23 deep, indexed by the
                                  time base of the latest ramp before the record, so that a stop
                                  the capture does not see moves the history as it moves the record
clock stop                        clock and data frozen for the given time, restart at an arbitrary
                                  sample phase (0 to 7 samples)
serial port                       16-bit commands, bit 15 read, 14:8 register, 7:0 data, mode 0; a
                                  write to register 0x14 (range) stops the clock for 2 µs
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
clause-22 frames at PHY address 1 with the identifier 0x5DA0, 0x0C01. The
device holds ``phy_reset_n`` low for 10 ms after power-on, which is too long to
simulate in every test, so the model passes frames during that time. The
four-state run checks that ``phy_reset_n`` is driven low after reset.

The flash model is a 128 Mbit serial NOR flash with the identification
0x5D4018, a 20 µs block erase and a 5 µs page program. It counts every write
or erase that reaches the golden region, every opcode outside the permitted
list and every command sent while it is busy, and a test fails on any of them.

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
  length, from the ADC history) and calls ``sda_model_end_record`` with the
  logged generation and binned flag, then compares log words 4 to 10 and the
  processed, locked and ν-limited flags with the model, the UI stream
  (k and τ of every emitted UI, in order) and the decision stream with
  ``sda_model_ui_index``, ``sda_model_ui_tau`` and ``sda_model_decision``,
* for a record whose timestamps the host has read, compares the count and
  both words of every entry with ``sda_model_crossing_word``, and checks the
  log flag.

For every store that a test reads, it checks each swept chunk header: every
record in the range has been seen, the first and last are binned, the count
equals the binned records in the range, every one of them has the chunk's
generation, and no binned record after the chunk's previous exposure is
missing from this one. Each bin of a checked chunk must equal
``sda_model_bin_range`` over the chunk's range, or read 0x7FFFF where the
model reports saturation. A test may check a subset of the 32 chunks to save
time, and of a chunk with no records only one of its four rows is read.

Every test also fails on a frame from the device with a bad CRC, a bad
preamble, RX_ER, fewer than 64 bytes or a gap below 12 bytes, on a setup or
hold violation at ``rgmii_txc`` after the first microsecond, on a response
with a bad IPv4 or UDP checksum, on an ADC serial-port transfer of the wrong
length and on an unknown synthesizer command.

Without the model library the testbench builds with ``SDA_NO_MODEL`` and every
comparison fails. Without the engine hierarchy it builds without the probes and
the stream comparison fails.

Running
-------

``tests/tb/run.py`` builds the testbench into ``build/tb/ci`` and runs
``tests/tb/tests.txt`` in parallel, one simulation per test, each with a
limit of simulated time and of wall time. It prints one line per test and a
final line ``N passed, N failed``, and exits non-zero on any failure, including
a test that did not build or gave no result line. With ``--known
tests/tb/known_misses.txt``, which CI uses, a listed test that fails is
reported on a line of its own, counted neither as passed nor as failed, and
does not fail the run. ``make -C tests/tb`` has the targets ``build``,
``coverage``, ``full``, ``gate`` and ``fourstate``.

The CI build sets the ``sda_top`` parameter ``RECORD_INTERVAL_MIN`` to 64
blocks. Most tests use records of 64 blocks (512 samples) every 5,000 blocks,
the record rate of the image with short records, and eye_rotation runs one
channel every 2,500 blocks. At that rate
draining both record logs takes about 60 % of the host link. Variables start at
zero unless a test line asks for random initial values
(``+verilator+seed+N +verilator+rand+reset+2``). ``+trace`` prints every host
request, and ``+corrupt=KIND`` gives one check a wrong expected value (KIND is
``ui``, ``decision``, ``log``, ``timestamp``, ``bin``, ``register`` or
``crc``).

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
     - capture domain held in mid-record, then released with a register read
       right behind the release
     - bus error while held, the read gives a bus error or zero, the other
       channel loses nothing, records after resync match the model
     - Resets, review R3
     - pass
   * - reset_engine
     - engine domain held in mid-record, released with a read right behind
     - bus error while held, capture registers still answer, settings back at
       reset values, alignment kept, records after release match a fresh model
     - Resets, review R3
     - pass
   * - reset_engine_random
     - reset_engine with random initial values (seed 2)
     - as reset_engine
     - Resets
     - pass
   * - reset_ethernet
     - Ethernet domains held by RESET_CTRL bit 3 in mid-traffic, the hold ended
       by the testbench with an ARP request on the line
     - no answer while held, answers after, new epoch, no record lost
     - Resets
     - pass
   * - reset_transport
     - transport reset through RESET_CTRL bit 8
     - epoch error with a new epoch, session-open, SCRATCH kept, no record lost
     - Register transport, Resets
     - pass
   * - reset_control
     - control domain held alone, a request arriving as it ends
     - epoch or not-open answer, LEDs and SCRATCH at reset values, new epoch,
       alignment kept, no record lost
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
   * - clock_restart
     - ADC B stopped for 120 ns and restarted at sample phases 1, 2, 4 and 7,
       each followed by a resync
     - both channels start records on the same sample after every restart,
       records match the model
     - Clocks, review R12
     - pass
   * - timestamps
     - 1010 at 250 Mb/s + 0.5 %, TS_SELECT
     - TS_STATUS complete without overflow, every entry against the model,
       the log flag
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
   * - full_rate (full-length list)
     - 24,576-sample records every 5,000 blocks on both channels, with the
       image holdoff, EYE_RECORDS 24
     - the record rate of each channel, 50 records a channel plus a whole
       store of 32 chunks read while records flow, against the model
     - Rates, review R4
     - pass
   * - timestamps (full-length list)
     - the timestamps test on a 24,576-sample record
     - 6,174 crossings stored and equal to the model
     - review R10
     - pass

The event trigger and the software trigger of the plan have no registers in
the register map, so review rows R5 and R13 have no test. Transport case T4
needs the epoch at 0xFFFF, which only a power-on count or 65,000 transport
resets give, so it is left to the transport's own bench.

Resets
~~~~~~

RESET_CTRL bit 3 also cuts the path that would clear it, so only a control
reset ends it. The reset_ethernet test therefore forces ``u_clocks.reset_hold``
to zero once the hold has been seen, clears the register over the restored
link and releases the force. No register applies a control-domain reset alone,
so reset_control forces ``rst_control``. An access in the first cycle after a
reset cannot be timed over the network, so the tests send the releasing write
and the access as two frames back to back, which the transport executes one
after the other within a few control cycles.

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
``rgmii_txc`` window            ``+phy_window_ns=3``                                     smoke fails on setup violations
record order                    host too slow for the record logs                        smoke failed with entries missing
chunk exposures                 chunk header whose first record was overwritten          smoke failed on the design
timestamp flag                  log entry without flag 9                                 timestamps failed on the design
engine chunk group check        group entry written one place on (RTL edited by hand)    smoke fails at the first sweep
runner                          a testbench that does not build, a wall limit of 1 s     every test fails, the run exits 1
coverage report                 no coverage data, coverage below the target              exits non-zero
four-state run                  ``+check_from_us=1``, before the PLLs lock               fails on 504 unknown samples
engine chunk header check       chunk completion taken from its start (RTL edited)       smoke and store_slow_host stop at
                                                                                         chunk 0, swept one cycle after start
loop clamp check                upper ν bias with the limit added instead of subtracted  39 of 40 front bench runs stop on
                                (RTL edited)                                             the check
scheduler lone-UI check         UIs refused while a lone UI is held (RTL edited)         8 of 8 engine back scripts stop on
                                                                                         the check (seed 2)
engine record time              ``+limit=3160``                                          fails at 3,168 cycles
==============================  =======================================================  ====================================

Engine record time
------------------

``tests/unit/engine/run.sh`` drives the ``engine`` of one channel alone, with a
record buffer model and its register bus. It writes a UI period and COMMIT,
waits for the closing sweep, then offers full records of 3,072 blocks back to
back, each as soon as the previous one is freed. The signal is a 1010 pattern
at exactly the written period, at 250 Mb/s + 0.5 % (period 0x3FAE8) and at
25 Mb/s. For every record it reads the UI counts from the record log and
prints the cycles from ``full_take`` to ``release_buffer``, and for the
chunks of the sweep after the first the cycles from the chunk start until the
engine is idle again. It fails when a record of the new generation takes more
than 3,216 cycles, more than 128 cycles above ``max(L / 8, U / 2)``, or when
the records do not carry the new generation.

Release runs
------------

``run.py --variant coverage`` builds with ``--coverage-line`` and writes one
coverage file per test, and ``coverage.py`` merges them and reports the line
coverage of every file under ``rtl/`` except the simulation models, with a
target of 90 %. ``run.py --variant full --list tests/tb/tests_full.txt`` builds
with ``RECORD_INTERVAL_MIN`` at its image value of 5,000 and runs the
full-length tests. ``make -C tests/tb fourstate`` simulates the top level in
Icarus with the ADCs idle and checks every control output on both edges of
``clk_ref`` for 2 µs, starting 0.5 µs after the control and Ethernet transmit
resets are released. Its command file gives files without a timescale
1 ns units, since Icarus would otherwise run the clock models in seconds.
``FOURSTATE_ARGS`` passes ``+adc_running``, ``+check_us`` or
``+check_from_us``.

``run.py --variant gate smoke`` runs the smoke test on the synthesized netlist
(``NETLIST_JSON``, by default ``build/synth/sda_top.json``), written out by
yosys and simulated with its ECP5 cell models and the models of
``flow/sim_files.f``. The netlist has the image holdoff, and the UI and
decision streams are checked only through the CRCs of log words 8 and 9,
because the engine probes need the RTL hierarchy. Tests that force or probe
internal signals fail on the netlist. The results are in ``runs/tb``.
