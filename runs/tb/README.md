# Top-level testbench runs

All runs below were made from a clean export of commit c66f722 (`git archive`) on
this machine (15 cores, shared with other jobs, load about 14), with Verilator 5.046
and Icarus Verilog 13. The commands are given from `tests/tb/`.

## CI list

`./run.py` built the testbench in 162 s and ran the 29 tests of `tests.txt` in
178 s, 340 s in all. 28 passed and `slip` failed:

```
FAIL slip (13 s): one-sample SYNC slip between the ADCs not flagged
testbench: build 162 s, whole run 340 s, logs in .../logs/ci
28 passed, 1 failed
```

With `--known known_misses.txt`, as CI runs it, the same list at commit 8143288
took 3 min 47 s (build 112 s) and ended `known misses: 1 (slip)` and
`28 passed, 0 failed`. The
longest tests are settings_change (162 s), eye_rotation (128 s) and stalls
(124 s). Every record that the host drained was compared with the model: smoke
alone checks 127 records and two sweeps, eye_rotation 229 records.

## Bring-up

The first runs against the design failed in ways that the scoreboard and the
chunk checks pointed at, and the units were changed by their owners. The table
gives the state of the same tests before and after.

| Symptom in the testbench | Cause | After |
|---|---|---|
| chunk 5 of the second sweep reads records 14..13 with 14 binned | the header's first record was read live, after the next exposure had overwritten it | headers latched at the sweep, smoke passes |
| TS_STATUS complete but log flag 9 clear | the timestamp flag was cleared before the log entry was written | flag kept, timestamps passes |
| with random initial values, no record is ever processed | a handshake source still in reset delivered a request from its configuration state, and the capture-to-owner link never came up | smoke_random and reset_engine_random pass |
| after a control reset STATUS shows both channels unsynchronized | the ADC reset pins followed the control reset | pins follow the PLL locks, reset_control passes |
| records of B after a one-cycle stop differ from the model | the testbench looked the samples up by sample index, not in the order the capture received them | history kept in sent order, stop_1 passes |
| one `rgmii_txc` setup violation at time 0 with random initial values | the window check ran before any clock could | checked from 1 µs |

Two testbench faults showed up on the way. Records were lost when the host read
the store faster than it drained the logs (`entries missing`), which set the
CI record interval to 5,000 blocks, and Verilator inlined every task at every
call site until the root module reached 233 MB of C++, which moved the host and
the scoreboard into classes.

## Release runs

Line coverage, `./run.py --variant coverage` then `./coverage.py`: 93.0 % of the
2,148 instrumented RTL lines from 29 runs (target 90 %). The lowest files are
`udp_tx_pack.sv` (78.8 %, the drain paths after a FIFO reset),
`control_bridge.sv` (80.0 %, the orphan and time-out paths) and
`flash_port.sv` (85.1 %).

Full length, `./run.py --variant full --list tests_full.txt`, with
`RECORD_INTERVAL_MIN` at 5,000:

```
channel A: 50 records started and 49 processed in 1994.8 us, 24564 records/s
channel B: 50 records started and 50 processed in 2001.9 us, 24976 records/s
channel A store: 32 chunks checked, 903 records, 1033258 hits
6174 crossings stored from a 24576-sample record
```

Both channels start a 24,576-sample record every 40 µs (25,000 records/s), and
the processed count trails by the record in progress. No start was skipped for
want of a buffer and no record was dropped. The whole store of channel A,
swept at EYE_RECORDS 24 and read by the host while records kept coming, matched
the model bin for bin, and a selected 1010 record at 250 Mb/s + 0.5 % stored all
6,174 crossings without overflow, equal to the model. The two tests simulate
19 ms and 5.3 ms and took 6 min 55 s with the build.

Four-state, `make fourstate`: the control and Ethernet transmit resets are
released at 43.78 µs, and every control output is known on every `clk_ref` edge
of the following 2 µs (PASS in 72 s). Before the default timescale
was given to Icarus the same run did not reach 6 µs in an hour, because the
untimed clock models ran in 1 s units.

## Not checked

The one-sample SYNC slip of `slip` is not flagged, because the specified
comparison resolves whole words. The event and software triggers have no
registers, so review rows R5 and R13 have no test, and transport case T4 (epoch
wrap) is left to the transport's own bench. The PHY model passes frames while
`phy_reset_n` is low, because the device holds it for 10 ms. The smoke test on
the synthesized netlist (`./run.py --variant gate smoke`, netlist of 16:21,
older than c66f722) builds in 16.5 min but fails: the device sends no ARP reply
within 200 µs and no frame at all, with no frame error counted. The cause has
not been looked for.

## Resets placed at their end, one-cycle stop, noise, saturation

`./run.py --known known_misses.txt --jobs 3` at commit e7ea88d ran the 32 tests
of `tests.txt` in 176 s on three cores: 31 passed and `slip` stayed the known
miss. The reworked and new tests took 4 to 27 s each (saturation is the
longest, because every chunk of the preloaded store holds records).

Before, the reset tests sent the releasing write and a read as two frames back
to back and accepted a bus error or a served read, and no top-level test
covered review rows 15, 16 and 19. The testbench now ends each reset itself
against a read whose bus cycle it predicts from the first byte at the
transport, and checks where the read landed:

```
a one-word read reaches the bus 19 control cycles after its first byte
capture B register access, first cycle after the reset, attempt 0: reset ended at 436519.910 ns, bus_req at 436520.000 ns (predicted 436520.000), bridge saw reset 1 then 1, status 1, placed
capture B register access, first cycle the bridge takes, attempt 0: reset ended at 444871.910 ns, bus_req at 444920.000 ns (predicted 444920.000), bridge saw reset 1 then 0, status 0, placed
capture B: the first request reached the slave in capture cycle 10 after the reset
```

| Port | Access in the first cycle after the reset | First transfer carried out |
|---|---|---|
| capture A, B register | bus error, no request at the slave | served, at the slave in capture cycle 10 |
| engine A, B register | bus error, no request at the slave | served, at the slave in engine cycle 9 |
| transport, transport reset | epoch error with E + 1, no bus transfer | |
| capture B resync request, control reset | delivered, one SYNC, both channels synchronized | |
| hand-off, capture or engine reset | none can arrive | first notice in capture cycle 9 or 10, first grant in 17 or 18 |

Every placement landed on its first attempt. The stop test needed three
attempts before the count of capture cycles missed a one-cycle stop (at 4.6 ns
after the write), and each attempt left an invalid record and an unsynchronized
channel B while channel A ran on. With white noise on B and NU_LIMIT 0x8, all 24
noise records ended at the limit (32,768 in units of 2^-28 sample), ν started
from zero in 25 records and was carried into 8, and B locked again on the data.
In the saturation test 24 of the 32 chunks held hits and were flagged, and
both saturated flags of ENGINE_STATUS stayed set after the next sweep.

Not checked: the hand-off ports cannot take a transfer in the first cycle after
a reset, so only their first transfer is checked; the transport after a
control reset likewise (its first byte came 29 control cycles after the end).
Each capture test sees the one CLKDIVF phase that its gearing restart gave.
No test drives a cell to saturation by hits alone. The Ethernet reset test is
unchanged.

not been looked for. Both were resolved later (next section).

## Netlist smoke test and the Ethernet and PHY resets, commits 5c3f179 to f81f92f

Runs on this machine (15 cores shared, load 9 to 15), Verilator 5.046, Icarus
Verilog 13, yosys with read_slang, each testbench built with 3 jobs.

### Netlist smoke test

The netlist of commit 5c3f179 (`make synth`, 3 min) failed the smoke test as
before. The RTL and the netlist were then simulated side by side with a monitor
bound into the testbench that printed the PLL locks, the resets, every receive
byte with its frame flags and buffer commits, and the transmit enable. Both
agree to the nanosecond up to the device's first frame: locks at 2.66 µs,
power-on reset released at 43.74 µs, `rst_eth_rx`, `rst_eth_tx` and
`rst_control` at 43.754, 43.756 and 43.78 µs, the ARP request received and its
reply committed on the same cycles, and a 72-byte frame sent at 46.15 µs. The
frames differ:

```
RTL      [46746000] rgmii: 020000000002 02005da00001 0806
netlist  [46746000] rgmii: 000000000000 02005da00001 0800
```

The netlist's reply had a zero destination and EtherType, so the host counted it
as a foreign frame. The transmitter builds the reply from what the parser wrote
into the reply buffer, and every block RAM of the netlist read 0: `cells_sim.v`
of the yosys ECP5 library declares DP16KD as an empty black box, whose undriven
outputs Verilator reads as 0, and the build, which turns lint warnings off,
said nothing. Synthesis maps 196 block RAMs in four configurations (52 of 18
bits, four of them the reciprocal tables with INITVAL, 67 of 9, 40 of 4 and 37
of 36). The receive path and the frame timing involve none of them, which is
why they matched while the frame content did not.

Commit 6d03f27 adds a DP16KD model to `rtl/sim`, its bench `dp16kd_tb.sv`, and a
netlist build that reads the files that `cells_sim.v` includes instead of that
file. The reply buffer of the same netlist then read 01, 02 and so on, and the
reply went to 02:00:00:00:00:02.

| Run | Netlist | Result |
|---|---|---|
| black-box DP16KD, bench of 5c3f179 | 5c3f179 | no ARP reply within 200 µs, 254 µs simulated in 9.6 s |
| DP16KD model, bench of 5c3f179 | 5c3f179 | PASS, records A 91 and B 92 against the model, sweeps of 31 and 118 records (661 and 2,528 hits); 4.02 ms in 298 s (13.5 µs/s) |
| DP16KD model, bench of f81f92f (PHY reset honoured) | f81f92f | PASS, records A 90 and B 91, sweeps of 31 and 117 records (666 and 2,541 hits); 13.98 ms simulated, of which 10 ms wait for the PHY reset of the image, in 1,094 s (12.8 µs/s), build 1,257 s |

The model's bench failed, as it should, with the two output halves of the
36-bit port swapped (276 errors) and with the 9-bit half placed at bit 8
(11 errors).

### Ethernet and PHY resets

On the RTL before commit f81f92f, where RESET_CTRL bit 3 held the Ethernet
domains until cleared, the new `reset_ethernet` waited for the end of the reset
until its time limit (`time limit of 3000 us reached`). With the 64-cycle pulse
it passes: the reset lasted 1,294 ns in the receive domain, the request on the
first receive cycle after it was answered with an epoch error and E + 1, and
nothing else was answered. With the pulse cut to 8 cycles by hand it failed on
`Ethernet reset lasted 174 ns`. The control unit bench measures the pulse at
exactly 1,280 ns (107 checks pass in Icarus and Verilator) and failed three
checks on the earlier RTL.

With the PHY model dropping frames while `phy_reset_n` is low, `reset_control`
passes with one retry: its request arrives inside the 5 µs PHY reset that the
control reset starts. The four-state run (`make fourstate`, commit f81f92f)
releases the resets at 43.78 µs and `phy_reset_n` 1,000 ns after the control
reset, with no unknown control output; with the image's 500,000 cycles (`-P`)
it fails on `phy_reset_n not released`.

The CI list at commit a99b506 (`run.py --known known_misses.txt --jobs 3`):
build 71 s, whole run 217 s, `known misses: 1 (slip)`, `28 passed, 0 failed`.
The netlist run was `run.py --variant gate smoke` with `NETLIST_JSON` set to the
`make synth` output of commit f81f92f; commit a99b506 changes only a test that
the netlist build leaves out.

### Not checked

Only the smoke test runs on the netlist; the other tests force or probe RTL
names. The DP16KD model covers the configurations of this netlist and stops on
any other, and a read on port B of the word that port A writes on the same edge
is assumed to return the old word. The netlist run does not check timing.
