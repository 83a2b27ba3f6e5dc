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

Superseded by the release runs at 21c874c and bce5be8 (later sections), which
repeat every run below on the frozen RTL.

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
not been looked for. Both were resolved later (section on the netlist smoke test).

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

## Release runs at 21c874c

Every release run was repeated on commit 21c874c, at which the RTL is frozen,
from a worktree of that commit on this machine (15 cores shared with other
jobs, load 2 to 17), with Verilator 5.046, Icarus Verilog 13.0 and yosys 0.69.
Each build went to a folder outside the tree, with three compile jobs (two for
the coverage build). The commands are given from `tests/tb/`.

| Run | Command | Wall time | Result |
|---|---|---|---|
| CI list | `./run.py --known known_misses.txt --jobs 3` | 6 min 14 s, build 130 s | 36 passed, `slip` the known miss |
| Line coverage | `./run.py --variant coverage --known known_misses.txt --jobs 2`, then `./coverage.py` | 8 min 42 s, build 172 s | fails, 89.4 % against 90 % |
| Full length | `./run.py --variant full --list tests_full.txt --jobs 3` | 5 min 49 s, build 131 s | `full_rate` fails on its time limit, the other two pass |
| Four-state | `make fourstate` | 24 s with the Icarus compile | pass |
| Netlist smoke test | `./run.py --variant gate smoke` | 42 min 39 s, build 1,405 s | pass |

### CI list

All 37 tests of `tests.txt` ran, and only the known miss failed:

```
FAIL slip (6 s): one-sample SYNC slip between the ADCs not flagged
testbench: build 130 s, whole run 374 s, logs in .../tb/logs/ci
known misses: 1 (slip)
36 passed, 0 failed
```

The longest tests were settings_change (80 s), stalls (60 s) and eye_rotation
(59 s).

### Line coverage

The coverage build ran the same 37 tests (36 passed, `slip` the known miss)
and wrote 37 coverage files. `coverage.py` then reported a figure below the
target and exited with 1:

```
rtl/engine/resampler_coefficients.svh        0     65     0.0
rtl/engine/eye_bank.sv                       2      5    40.0
rtl/host/eth_rx_mac.sv                      32     43    74.4
...
all RTL                                   2014   2254    89.4
line coverage 89.4 % from 37 runs, target 90 %, annotated sources in .../tb/coverage/annotated
```

The figure is wrong in two ways, both in `coverage.py` and both of the kind
that lowers it. Its pattern for an annotated line takes exactly six digits of
count, so a line executed a million times or more is counted neither as
covered nor at all, while every missed line (`%000000`) is counted. The
coefficient table shows 0 of 65 because its 192 used entries all have counts
of seven digits or more, and only its 64 unused entries and the default were
parsed. In addition, `verilator_coverage --annotate` writes only the files
that have a line below the threshold unless `--annotate-all` is given, so 24
files of `rtl/` with every line covered (among them `sda_top.sv`,
`equalizer.sv` and `readout_store.sv`) are missing from the total. The same
merged data, annotated with `--annotate-all` and parsed with counts of any
width by a one-off script in the build folder (not committed), gives the
following.

| Count | Files | Lines | Covered | Percent |
|---|---|---|---|---|
| `coverage.py` as committed | 25 | 2,254 | 2,014 | 89.4 |
| every annotated file of `rtl/` except `rtl/sim`, counts of any width | 49 | 4,854 | 4,614 | 95.1 |

The 240 missed lines are the same in both counts. Six files of `rtl/` have no
coverage point at all: the two packages, `channel.sv` and
`registered_product.sv`, which hold only assignments and instances, and
`async_fifo.sv` and `sync_pulse.sv`, which nothing instantiates. The release check as run
stayed failed, because the script as committed then gave 89.4 %. Commit bf4310e
corrected the script, which gives 95.1 % on the same coverage data. The figure of 93.0 %
at c66f722 came from the same script and has the same omissions, by an amount
that was not measured. The lowest files in the full count are these.

| File | Percent | Lines not reached |
|---|---|---|
| `resampler_coefficients.svh` | 74.9 | the 64 centre-tap entries and the default, which no lane looks up since the lane forms 1,024 x1 itself (3ae7b57) |
| `eth_rx_mac.sv` | 79.2 | a frame that breaks off in its preamble, RX_ER or another byte before the SFD, and the discard state |
| `udp_tx_pack.sv` | 82.8 | a FIFO reset while a response is packed, a payload at the length limit, and the drain that follows both |
| `control_bridge.sv` | 84.5 | the time-out of a waiting and of a launched transfer, the orphan state, and a target reset while the bridge waits for an answer |
| `flash_port.sv` | 87.1 | refusals while the flash is busy, a receive phase after a send, and the return lines of the opcode check, which Verilator shows unreached although the function ran 45 times |

### Full length

`timestamps` and `trigger_fast` pass on 24,576-sample records, and
`full_rate` fails:

```
PASS trigger_fast (26 s)
PASS timestamps (62 s)
FAIL full_rate (218 s): time limit of 20000 us reached
testbench: build 131 s, whole run 349 s, logs in .../tb/logs/full
2 passed, 1 failed
```

The rate lines of `full_rate`, both above its bound of 24,000 records/s:

```
channel A: 50 records started and 49 processed in 1991.1 us, 24610 records/s
channel B: 49 records started and 50 processed in 1998.2 us, 25023 records/s
```

Up to the limit 492 records of A and 490 of B were checked against the model
with none skipped, invalid or unlocked. The limit fell while the host was
still reading the store of channel A, so the store comparison, the loss
counters and RECORDS_SKIPPED were not reached. The timestamp test printed
`6174 crossings stored from a 24576-sample record` and matched the model, in
5.41 ms of its 6 ms limit. With full-length records `trigger_fast` gave
`channel A 15 starts as predicted, 15 pairs`, SKIP_HOLDOFF 14 and the sweeps of
both channels against the model, in 2.16 ms of simulated time.

The cause of the failure is the host's read time. The test reads the store in
128 requests of 128 words and drains both record logs between them, which
took 18.997 ms in all at c66f722 (1 ms inside the limit). Both commits were
run again with `+limit_us=40000 +trace` (c66f722 from a `git archive` export
built the same way), and both pass.

| Figure | c66f722 | 21c874c |
|---|---|---|
| read of 128 store words, request to answer | 45.75 µs | 50.85 µs |
| read of 16 record log words | 8.25 µs | 8.85 µs |
| read of one register | 3.55 µs | 3.55 µs |
| simulated time of `full_rate` | 18,997 µs | 21,940 µs |
| host requests | 2,536 | 2,813 |
| store check | 903 records, 1,033,258 hits | 906 records, 1,033,249 hits |
| wall time | 145 s | 231 s |

Each word read from an engine now takes about two control cycles more (372 ns
against 332 ns at the margin, 18.6 control cycles). This is consistent with
the registers that the engine register path gained after c66f722 (requests
registered at each engine's input, decoded a cycle ahead, read data
registered), but the change was not bisected. A 128-word read returns 80.6 Mb/s of store data, well below the
about 144 Mb/s (11 control cycles a word) that the specification's budget
(Budgets, Rates) computes, but still above the 34 Mb/s that a sweep of both
channels needs. The limit of 20,000 µs in `tests_full.txt` is therefore too
short for this design. The test is listed as a known miss, and the limit was
left as committed so that the release runs test the committed list.

### Four-state run

```
resets released at 43.780 us, outputs sampled 100 times up to 46.280 us
unknown bits seen (msb first, adc_a_reset_n ... flash_mosi): 00000000000000000000000000
phy_reset_n released at 44.780 us, 1000 ns after the control reset
PASS fourstate
```

### Netlist smoke test

The netlist is the `make synth` output of 21c874c from the main tree. Its
stage stamp equals the hash of this commit's `flow/rtl_files.f`,
`flow/synth.sh` and synthesis command, so it was made from the frozen RTL. It
was copied into the build folder and given to the runner as `NETLIST_JSON`.
The block RAM model passed its own bench ahead of the build (`PASS dp16kd`).

```
[12323701000] channel A store: 32 chunks checked, 32 records, 664 hits
[14200301000] channel B store: 32 chunks checked, 126 records, 2643 hits
records checked: A 97, B 98; skipped A 0, B 0; locked A 97, B 98
host: 567 requests, 0 retries, 0 stale responses; simulated 14277.9 us
PASS smoke
```

The run simulated 14.28 ms, of which 10 ms wait for the PHY reset of the image,
in 1,153 s (12.4 µs/s). As before, the UI and decision streams are checked on
the netlist only through the CRCs of log words 8 and 9.

### Not checked

The store comparison of `full_rate` passed only in the diagnostic run with a
40 ms limit, not in the listed run. The line coverage of 95.1 % comes from an
uncommitted count and is not the release figure. `timestamps` used 90 % of its
limit of simulated time. The netlist run does not check timing, and only the
smoke test runs on the netlist.

## Full length at 4eeab18, coverage script corrected

`coverage.py` now has `verilator_coverage` annotate every file, accepts counts of any
width and stops on an annotated line it cannot parse. On the coverage data of 21c874c
above it gives 95.1 % (4,614 of 4,854 lines, 37 runs). A stand-in `verilator_coverage`
that writes a line with a five-digit count makes it stop with exit code 1:

```
.../annotated/capture.sv:1: annotated line not understood:  12345   assign x = y;
```

The coverage runs were not repeated on the review fixes of capture (2400760 to
facb0c6), which change only capture's trigger and start rules.

The full-length list was run at commit 4eeab18 (the review fixes in), with the limits
of bf4310e (`full_rate` 30 ms, `timestamps` 8 ms), `--jobs 3`: all three pass in 406 s
with the build of 165 s.

```
channel A: 50 records started and 49 processed in 1991.1 us, 24610 records/s
channel B: 49 records started and 50 processed in 1998.2 us, 25023 records/s
PASS full_rate (241 s)
6174 crossings stored from a 24576-sample record
PASS timestamps (60 s)
PASS trigger_fast (23 s)
```


## Three trigger tests after the three-cycle capture read, commits 747d2c3 to ca9900e

At 3267496 and b0f5fe0, `trigger_holdoff_resync`, `review_follower_interval`
and `review_fire_switch` failed and were listed as known misses. All three
causes were in the testbench. The RTL was not changed.

`trigger_holdoff_resync` failed on the epoch of its records, not on the holdoff.
The record-log service noted each record's ADC epoch from capture's
`record_number` and `record_start` at the rising edge of `writing`. Since
d2f8482 `record_start` holds only while the start notice is offered and then
follows the time base again, so at the first write it read 33 words past the
start:

```
[198480060] probe: channel A record 0 writing, record_start 15984
[300548000] check failed: channel A record 0: no start notice at 15720 seen
[300548000] scoreboard: channel A record 0 log word 7 is 0000000f, model ffffffe1
```

No noted epoch matched a logged start after d2f8482, and every record fell back
to the latest epoch whose history covered it. This test logs records that
started before a resync, so they were replayed from the new ramp (record 0 of
both channels, and record 1 through the period correction that the model
carries over). The other tests pass with either choice of epoch. The epoch is now noted from the start notice on
capture's notice port, which the specification defines to carry the record
number and start time, and a logged record without a noted notice fails the
test. The first two lines above come from a copy with the old probe, in which
that check also fails smoke.

`review_follower_interval` let follower B run free at RECORD_INTERVAL 1,500
blocks, which only the CI build's holdoff of 64 blocks admits. B then started a
64-block record every 12 µs (83,333 records/s against the image's 25,000),
while the host takes 12.4 µs per log entry (a 16-word read in 8.85 µs and the
pop in 3.55 µs). B's log count rose at every drain (4, 5, 6, 7), the
checkpoint reached its 300 µs limit, and the starts from 468000 to 528000 were
reported without a record. B's interval is now 7,500 blocks, still longer
than A's 1,000 blocks and than the 9,000-sample spacing of A's triggers. The
second checkpoint now also waits for B's first free-running start.

`review_fire_switch` cleared the mode through the hierarchy in the cycle after
`reg_req`, which became the effect cycle of the FIRE write with the
three-cycle read. The write then found a channel that was not a leader, and
by the specification it does nothing and is not counted, which is what the
device did (SKIP_HOLDOFF 0, TRIGGER_IGNORED 0). The test now counts from the
effect cycle. It clears the mode in cycles 1, 2 and 3, each dropped and
counted, and in cycle 4, where the trigger is already decided and must start
a pair, followed by a free-running start skipped in its holdoff.

| Test | b0f5fe0 | ca9900e |
|---|---|---|
| trigger_holdoff_resync | fails, A record 0 log word 7 0000000f, model ffffffe1 | passes, 2 starts of each channel as predicted |
| review_follower_interval | fails, B start 468000 without a record | passes, B 5 starts (4 received, 1 free-running), TRIGGER_IGNORED 2 |
| review_fire_switch | fails, SKIP_HOLDOFF and TRIGGER_IGNORED 0 and 0 | passes, TRIGGER_IGNORED 1 to 3 after cycles 1 to 3, a pair after cycle 4 |

The bad inputs of the new checks are in the verification document (Checks seen
to fail): the old probe, and `+trigger_fault=fire_early`, `fire_late` and
`free_wait`.

`make tb` at ca9900e, with the testbench built from that tree, gave these
results on this machine. Other jobs were running at the same time, with a load
between 8 and 18.

| Run | Result |
|---|---|
| `make tb` | 49 passed, `slip` the known miss, saturation stopped at its wall limit of 180 s |
| `make tb` | 49 passed, `slip` the known miss, smoke stopped at its wall limit of 240 s |
| `make tb` with `--jobs 8` | 50 passed, 0 failed, `slip` the known miss, 312 s |
| `make tb`, at f80f982 (documents only) | 50 passed, 0 failed, `slip` the known miss, 307 s, exit code 0 |

The same binary ran saturation alone in 85 s. A copy with the old probe ran it
in 92 s, so the new notice process does not slow the simulation. The two
time-outs come from the load, and the wall limits of `tests.txt` were not
changed. At 0256a86, before the last change to `review_follower_interval`,
`make tb` gave 50 passed, 0 failed, with `slip` the known miss.

Not run: the coverage build, the full-length list, the netlist smoke test and
the unit benches, because only the top-level testbench changed. On the netlist
the start notices cannot be probed, so the record epoch there still falls back
to the latest epoch that covers the record, without a check.

## Release runs at bce5be8

Every release run was made again on commit bce5be8, from a worktree of that
commit with no local change and the build folder outside the tree, on this
machine (15 cores, shared with a four-seed place and route and other testbench
builds, load 6 to 26), with Verilator 5.046, Icarus Verilog 13.0, yosys 0.69
and rumur 2025.02.02 (Debian package, installed for this run). Each testbench
build had three compile jobs (two for coverage). The commands are given from
the top of the tree. All five pass.

| Run | Command | Wall time | Result |
|---|---|---|---|
| Full length | `tests/tb/run.py --variant full --list tests/tb/tests_full.txt --jobs 3` | 19 min 46 s, build 550 s | pass, 3 of 3 |
| Line coverage | `tests/tb/run.py --variant coverage --known tests/tb/known_misses.txt --jobs 2`, then `tests/tb/coverage.py` | 30 min 38 s, build 677 s, report 1.3 s | pass, 95.6 % of 4,864 lines |
| Netlist smoke test | `make synth`, then `tests/tb/run.py --variant gate smoke` | synthesis 8 min 22 s, then 1 h 51 min 16 s, build 3,555 s | pass |
| Four-state | `make -C tests/tb fourstate` | 78 s with the Icarus compile | pass |
| Murphi models | `RUMUR_THREADS=2 make model` | 109 s | pass, nine mutants caught |

### Full length

```
channel A: 50 records started and 49 processed in 1991.1 us, 24610 records/s
channel B: 49 records started and 50 processed in 1998.2 us, 25023 records/s
[21833701000] channel A store: 32 chunks checked, 906 records, 1033295 hits
records checked: A 540, B 541; skipped A 0, B 0; locked A 540, B 541
PASS full_rate (636 s)
6172 crossings stored from a 24576-sample record
PASS timestamps (174 s)
PASS trigger_fast (66 s)
```

`full_rate` read the whole store of channel A against the model inside its
limit (21.94 ms of 30 ms simulated), with no record skipped, invalid or
unlocked. The selected timestamp record held 6,172 crossings, equal to the
model and without overflow, in 5.41 ms of the 8 ms limit. At 4eeab18 the
record that the select landed on held 6,174. The count depends on which record
is selected and where the pattern lies in it, and the cause of the difference
was not traced. `trigger_fast` on full-length records gave 14 starts as
predicted on each channel and both stores equal to the model.

Each test took about 2.6 times the wall time of the run at 4eeab18 (`full_rate`
636 s against 241 s), with the same simulated time, because the machine was
shared. Verilator reported 34.6 µs of simulated time a second for `full_rate`.

### Line coverage

The 51 tests of `tests.txt` ran with coverage, 47 passed and the four known
misses failed as listed (`slip`, `trigger_holdoff_resync`,
`review_follower_interval`, `review_fire_switch`). Their coverage files are
counted with the others, as at 21c874c.

```
rtl/engine/resampler_coefficients.svh      194    259    74.9
rtl/host/eth_rx_mac.sv                      42     53    79.2
rtl/host/udp_tx_pack.sv                     52     63    82.5
rtl/host/udp_rx_unpack.sv                   41     47    87.2
rtl/control/control_bridge.sv               86     97    88.7
rtl/control/flash_port.sv                  167    186    89.8
...
all RTL                                   4649   4864    95.6
line coverage 95.6 % from 51 runs, target 90 %, annotated sources in .../build/tb/coverage/annotated
```

| Count | Commit | Runs | Lines | Covered | Percent |
|---|---|---|---|---|---|
| corrected script on the data of 21c874c | 21c874c | 37 | 4,854 | 4,614 | 95.1 |
| `coverage.py` as committed | bce5be8 | 51 | 4,864 | 4,649 | 95.6 |

The 215 lines not reached lie mostly in error paths that no top-level test
drives: a frame that breaks off before its SFD or carries RX_ER
(`eth_rx_mac.sv`), a FIFO reset while a response is packed or a request is
unpacked (`udp_tx_pack.sv`, `udp_rx_unpack.sv`), the time-out and orphan
states of `control_bridge.sv`, flash writes while busy and a receive phase
after a send (`flash_port.sv`), and the 64 centre-tap entries of the
coefficient table, which no lane looks up. Four files have no coverage point
and are not counted: the two packages, `channel.sv` and
`registered_product.sv`, which hold only assignments and instances.

### Netlist smoke test

The netlist is the `make synth` output of this commit in the build folder
(stamp `3936191c`), which the runner takes by default. The block RAM model
passed its bench ahead of the build (`PASS dp16kd`).

```
[12323901000] channel A store: 32 chunks checked, 32 records, 659 hits
[14200501000] channel B store: 32 chunks checked, 126 records, 2628 hits
records checked: A 97, B 98; skipped A 0, B 0; locked A 97, B 98
host: 567 requests, 0 retries, 0 stale responses; simulated 14278.2 us
PASS smoke
```

The run simulated 14.28 ms in 3,120 s (4.6 µs/s against 12.4 µs/s at
21c874c), so it used 87 % of its wall limit of 3,600 s in `tests_gate.txt`. A
more heavily shared machine can stop it on that limit before it ends. One
translation unit of the netlist build compiled alone for about 45 minutes.

### Four-state run

```
resets released at 43.780 us, outputs sampled 100 times up to 46.280 us
unknown bits seen (msb first, adc_a_reset_n ... flash_mosi): 00000000000000000000000000
phy_reset_n released at 44.820 us, 1000 ns after the control reset
PASS fourstate
```

`phy_reset_n` rises 40 ns later than at 21c874c. The control unit now takes
its reset through registered copies of the reset tree, released two control
cycles after `rst_control`, and the PHY reset counts from that release.

### Murphi models

rumur was not installed on this machine and was installed from the Debian
package. The models ran with two threads instead of the default four, because
the machine was shared.

```
pass: transport_messages, 713248 states, 4958272 rules fired in 23 s
pass: transport_pipeline, 58336 states, 609004 rules fired in 8 s
caught: messages_epoch_wrap, assertion request executed twice, 284 states, 920 rules fired
caught: pipeline_overlap_execute, invariant "frame in flight is intact" failed, 114611 states, 1137381 rules fired
```

All nine mutants were caught with the failure that each expects.

### Not checked

The four known misses of the CI list stay open. The netlist run does not
check timing, and only the smoke test runs on the netlist. The wall limit of
the netlist smoke test leaves little margin on a shared machine. The
difference of two crossings in the timestamp record was not traced. This
record covers the testbench runs and the Murphi models only, and no place and
route or bitstream was run for it.

## Release runs on the RTL of c933aa3

Run in a clean clone of commit c933aa3, whose RTL, constraints and flow are those of
full-size run 25, beside that run and other jobs on the same machine. The
testbench is that of c933aa3, before the three trigger tests were corrected, so
the coverage run still had five known misses.

| Run | Command | Time | Result |
|---|---|---|---|
| Full length | `tests/tb/run.py --variant full --list tests/tb/tests_full.txt --jobs 3` | 21 min 21 s, build 741 s | pass, 3 of 3 |
| Line coverage | `tests/tb/run.py --variant coverage --known tests/tb/known_misses.txt --jobs 3`, then `tests/tb/coverage.py` | 22 min 18 s, build 747 s | 49 passed, 5 known misses; 95.6 % of 4,915 lines (4,700) from 54 runs |
| Four-state | `make -C tests/tb fourstate` | 1 min 33 s | pass, `phy_reset_n` released 1,000 ns after the control reset |
| Murphi models | `RUMUR_THREADS=2 make model` | 2 min 43 s | both models pass, nine mutants caught |

```
channel A: 50 records started and 49 processed in 1991.2 us, 24608 records/s
channel B: 49 records started and 50 processed in 1998.4 us, 25020 records/s
6174 crossings stored from a 24576-sample record
fast triggers: channel A 14 starts as predicted, 14 pairs
line coverage 95.6 % from 54 runs, target 90 %
```

The netlist smoke test of this commit is recorded below once it has finished.

The netlist smoke test of c933aa3 passed: `tests/tb/run.py --variant gate smoke`,
build 1,932 s, simulation 2,600 s of its 3,600 s wall limit, 75 min 33 s in all.

## Release runs at 24317f5

Run in a clean clone of commit 24317f5, the commit of full-size run 26, whose only
RTL change from c933aa3 is the eye bank's saturation flag. The netlist is run 26's
synthesis, reused by content.

| Run | Command | Time | Result |
|---|---|---|---|
| Full length | `tests/tb/run.py --variant full --list tests/tb/tests_full.txt --jobs 3` | 21 min 11 s | pass, 3 of 3 |
| Line coverage | `tests/tb/run.py --variant coverage --known tests/tb/known_misses.txt --jobs 4`, then `tests/tb/coverage.py` | 20 min 15 s | 52 passed, known misses `slip` and `meet_sync_start`; 95.6 % of 4,915 lines (4,700) from 54 runs |
| Four-state | `make -C tests/tb fourstate` | about 1 min | pass, `phy_reset_n` released 1,000 ns after the control reset |
| Murphi models | `RUMUR_THREADS=2 make model` | about 2 min | both models pass, nine mutants caught |
| Netlist smoke test | `tests/tb/run.py --variant gate smoke --jobs 1` | 71 min 57 s, build 2,150 s, simulation 2,166 s | pass: records checked A 97, B 98, none skipped, both stores equal to the model |

```
channel A: 50 records started and 49 processed in 1991.2 us, 24608 records/s
channel B: 49 records started and 50 processed in 1998.4 us, 25020 records/s
6174 crossings stored from a 24576-sample record
fast triggers: channel A 14 starts as predicted, 14 pairs; counters 14 0 0 0 0 0
fast triggers: channel B 14 starts as predicted, 14 pairs; counters 0 0 0 0 0 0
line coverage 95.6 % from 54 runs, target 90 %
```

Records start every 5,000 blocks (40 µs) on both channels and RECORDS_SKIPPED stays
0, so every record is processed at 25,000 records/s. The two figures below 25,000
and above it come from counting whole records over a window of about 2 ms.

## Held resync request, commits 6644ad2 and 9d7bda6

`meet_sync_start` had been a known miss since it was written. Its second RESYNC
write reached the control unit 800 ns after the first, while the first SYNC
command was on the serial port. The control unit pulsed both arms at once and
queued a second SYNC command, but the arm was already set, and the first pattern
cleared it, so the second edge found neither capture armed:

```
[343139500] SYNC 3: capture A armed 0, capture B armed 0
[395751000] RESYNC write 1 at 333700 ns
[395751000] SYNC command 0 from 332920 ns to 337820 ns, edge at 338020 ns
[395751000] SYNC command 1 from 338040 ns to 342940 ns, edge at 343140 ns
```

Commit 6644ad2 holds such a request, with no arm pulse, until 500 control cycles
after the chip select of the command rises, and then arms both captures and
queues a SYNC command of its own. Commit 9d7bda6 adds the test's checks for that
rule: the second write placed between the first command's start and its edge,
two SYNC commands, and at least 10 µs between them. After the fix:

```
[395751000] SYNC command 0 from 332920 ns to 337820 ns, edge at 338020 ns
[395751000] SYNC command 1 from 347880 ns to 352780 ns, edge at 352980 ns
records checked: A 5, B 5; skipped A 0, B 0; locked A 5, B 5
PASS meet_sync_start
```

| Run | bd6c4f8 | 9d7bda6 |
|---|---|---|
| `meet_sync_start` | fails, 1 of 2 SYNC edges unarmed | pass, second command 10,060 ns after the first |
| `run.py --known known_misses.txt --jobs 3` | 52 passed, known misses `slip` and `meet_sync_start` (CI at 239f1bf, same RTL) | 53 passed, 0 failed, known miss `slip`, 592 s on a built testbench |
| control unit testbench | 116 passed (Icarus, its own bench); with the bench of 6644ad2, 120 passed, 3 failed | 123 passed in Icarus and Verilator, `make unit-host` 6 of 6 |
| `make -C tests/tb fourstate` | pass | pass, `phy_reset_n` released 1,000 ns after the control reset |

`make lint` and `make unit-capture` (6 of 6 benches) pass at 9d7bda6. `make
synth` of 6644ad2 gives 45,866 LUT4 and 47,917 FF against 45,853 and 47,907 for
the same RTL before the fix (run 26), the guard counter and the held flag being
10 of the flip-flops. The coverage, full-length and netlist variants, `make ci`
as a whole and place and route were not run on these commits.

## Release runs of release 2.0 on the RTL of c15a462

Run in clean clones. The coverage and full-length runs used commit c0f713f, whose
testbench starts each test from an initial block of its own, the netlist smoke test
and the first four-state run the earlier dispatch (commits c15a462 and 043eb76), and
run 30's synthesis of c15a462 is the netlist.

| Run | Command | Time | Result |
|---|---|---|---|
| Full length | `tests/tb/run.py --variant full --list tests/tb/tests_full.txt --jobs 3` | 20 min 27 s, build 232 s | 2 of 3: `timestamps` stopped at its simulated-time limit of 14,000 us |
| `timestamps` again | `tests/tb/run.py --variant full --list tests/tb/tests_full.txt --no-build timestamps` at 7cb7e7a, limit 18,000 us | 407 s | pass, 14,604 us simulated |
| Line coverage | `tests/tb/run.py --variant coverage --known tests/tb/known_misses.txt --jobs 4`, then `tests/tb/coverage.py` | 19 min 8 s, build 139 s | 68 passed, known miss `slip`; 96.2 % of 5,689 lines (5,475) from 69 runs |
| Four-state | `make -C tests/tb fourstate` at 043eb76 and at 7cb7e7a | about 1 min | pass, `phy_reset_n` released 1,000 ns after the control reset |
| Murphi models | `RUMUR_THREADS=2 make model` at 043eb76 | about 2 min | both models pass, nine mutants caught |
| Netlist smoke test | `NETLIST_JSON=<run 30>/synth/sda_top.json tests/tb/run.py --variant gate smoke --jobs 1` | 117 min 44 s, build 3,866 s, simulation 3,197 s of its 3,600 s wall limit, beside run 30 and the other runs | pass: records checked A 97, B 98, none skipped, both stores equal to the model |

```
channel A: 50 records started and 49 processed in 1991.2 us, 24608 records/s
channel B: 49 records started and 50 processed in 1998.4 us, 25020 records/s
channel A mask exposure of generation 1 (records 0..558, 559 checked, 0 unchecked): hits upper 4108474, lower 4488619, inner 0; model 4108474, 4488619, 0; 0 counts differ
6174 crossings stored from a 24576-sample record
fast triggers: channel A 14 starts as predicted, 14 pairs; counters 14 0 0 0 0 0
line coverage 96.2 % from 69 runs, target 90 %
```

`timestamps` with the mask on had read and compared its 6,174-crossing record and
was checking channel B's mask exposures at 13.79 ms when its 14,000 us limit stopped
it: the timestamp record is read in parts between the record logs (about 4.7 ms at
full length), and the mask checks follow. The limit was raised to 18,000 us (commit
7cb7e7a) and the test passes. The four mask files are covered in every line
(`mask_check`, `mask_counts`, `mask_sets`, `mask_store`), and the lowest files are
`eth_rx_mac.sv` (79.2 %), `udp_tx_pack.sv` (82.5 %) and `udp_rx_unpack.sv` (87.2 %).
The lines of `engine.sv` that hold a COMMIT while the mask sets copy or clear were
not reached by any test of this run.

## Release runs of release 2.0 at 80e8939

Run in clean clones of commit 80e8939, the RTL after the cuts to 66,051 logic
cells and the mask defect fixes, beside run 31 and a CI run. The netlist smoke
test was not run at this commit (about two hours), and `make model` was not run
again, because the transport has not changed since 043eb76.

| Run | Command | Time | Result |
|---|---|---|---|
| Full length | `tests/tb/run.py --variant full --list tests/tb/tests_full.txt --jobs 3` | 885 s, build 146 s | 3 of 3 pass: `full_rate` 738 s, `timestamps` 505 s, `trigger_fast` 145 s |
| Line coverage | `tests/tb/run.py --variant coverage --known tests/tb/known_misses.txt --jobs 3`, then `tests/tb/coverage.py` | 1,307 s, build 203 s | 69 passed, known miss `slip`; 94.1 % of 5,854 lines (5,510) from 70 runs |
| Four-state | `make -C tests/tb fourstate` | about 1 min | pass, `phy_reset_n` released 1,000 ns after the control reset |

```
channel A: 50 records started and 49 processed in 1991.2 us, 24608 records/s
channel B: 49 records started and 50 processed in 1998.4 us, 25020 records/s
channel A: 52 failing UIs stored in 55 entries, compared with the model
channel B: 52 failing UIs stored in 55 entries, compared with the model
6174 crossings stored from a 24576-sample record
fast triggers: channel A 14 starts as predicted, 14 pairs; counters 14 0 0 0 0 0
line coverage 94.1 % from 70 runs, target 90 %
```

`timestamps` now reads and releases the first mask exposure while records run,
as a host would, so its next exposure stores failing UIs (52 in 55 entries per
channel, each equal to the model) where the run at c15a462 stored none. The
lowest file is the folded coefficient table of the resampler lanes,
`resampler_coefficients.svh` (40.5 % of its 326 lines), then `eth_rx_mac.sv`
(79.2 %), `udp_tx_pack.sv` (82.5 %) and `udp_rx_unpack.sv` (87.2 %). The
coverage run predates `eye_closing_again`.

## Release testbench runs at f00edaf (RTL of f1148ba)

After the closure changes of runs 32 to 36, from the main tree at f00edaf:

```
PASS full_rate (471 s)    channel A 24608 records/s, channel B 25020 records/s
PASS timestamps (323 s)   6174 crossings; channel A exposure of generation 1: 52 stored in 55 entries
PASS trigger_fast (63 s)
line coverage 94.3 % from 71 runs, target 90 %
PASS fourstate
```

The full-length list also passed at 51485fc (3 of 3). `make model` passed with every
planted bug caught. The netlist smoke test was not run at any release 2.0 commit.

## Release testbench runs at 8170019 (RTL of 99a8480)

With the receive parser, record control and failing-UI store fixes, from a clean
clone of 8170019:

```
PASS full_rate (534 s)    channel A 24608 records/s, channel B 25020 records/s
PASS timestamps (344 s)   6174 crossings; exposure 1 of each channel: 52 failing UIs stored in 55 entries, compared with the model
PASS trigger_fast (68 s)  14 starts as predicted on each channel
line coverage 94.3 % from 76 runs (5,640 of 5,982 lines), target 90 %, 75 passed, known miss slip
PASS fourstate
make model: both models pass, nine planted bugs caught
```

`timestamps` with the mask on holds exposure 0 frozen to its end, and the next
exposure stores into its own bank. Its 52 stored UIs end where a burst fills the
queue in front of the store, as the specification allows. The lowest files are
as before: `resampler_coefficients.svh` (40.5 %), `eth_rx_mac.sv` (79.2 %),
`udp_tx_pack.sv` (82.5 %) and `udp_rx_unpack.sv` (87.2 %). The runs shared the
machine with place-and-route runs 38 and 39.

## Netlist smoke test at 8170019 (netlist of runs 38 and 39)

`tests/tb/run.py --variant gate` on the synthesized netlist of 99a8480 (md5 2d1cee52,
the netlist that runs 38 and 39 placed), beside the release place and route:

```
records checked: A 97, B 98; skipped A 0, B 0; locked A 97, B 98
channel B store: 32 chunks checked, 126 records, 2640 hits
PASS smoke (1894 s)
testbench: build 1823 s, whole run 3717 s
```

The smoke test does not write the flash buffer, so the buffer without its read
bypass is still checked in RTL simulation only.

## Instants that step back, testbench of 48f3671 on the RTL of 60373b0

`resampler_step_back` was added to the CI list to show the engine resampling at
the instants of the Engine section when the loop steps τ back. It was run on the
RTL of 60373b0, which it was written to fail, from a clean export of 48f3671 with
the command that CI uses for the list:

```
python3 tests/tb/run.py --variant ci --known tests/tb/known_misses.txt resampler_step_back
FAIL resampler_step_back (125 s): channel A record 1 log word 8 is 77ac94dc, model 86769176; 168 simulation warnings or errors, the first: back_scheduler.sv:475: tb.dut.u_channel_a.u_engine.u_back.u_scheduler.unnamedblk24.unnamedblk25: engine_back: instant of ui 148 fired after its first block left the window
testbench: build 73 s, whole run 198 s, logs in .../build/tb/logs/ci
0 passed, 1 failed
```

The test simulates 6.3 ms. Of the log, per setting:

```
case 1, noise, 8 samples a UI: records 0 to 2, 3 binned; the model steps an instant back 56 times, at most by 1.926 UI
case 2, NRZ in noise, 8 samples a UI: records 3 to 4, 2 binned; the model steps an instant back 25 times, at most by 1.256 UI
case 3, noise, 3 samples a UI: records 5 to 7, 3 binned; the model steps an instant back 143 times, at most by 2.279 UI
case 4, noise, 4 samples a UI: records 8 to 10, 3 binned; the model steps an instant back 104 times, at most by 0.920 UI
scoreboard: channel A record 1 log word 8 is 77ac94dc, model 86769176
scoreboard: channel A record 1 decision 148 is 1, model 0
scoreboard: channel A chunk 1 bin (1, 0) is 54, model 55 over records 1..1
scoreboard: channel A record 5 log word 8 is e439e9df, model ba1d3a96
scoreboard: channel A chunk 5 bin (5, 1) is 18, model 19 over records 5..5
scoreboard: channel A record 6 log word 8 is 0b0beb74, model ec5ab519
scoreboard: channel A chunk 0 bin (48, 0) is 129, model 131 over records 6..6
scoreboard: channel A record 7 log word 8 is 33b0ccfb, model 458ff3b4
scoreboard: channel A chunk 1 bin (49, 8) is 7, model 8 over records 7..7
scoreboard: channel A chunk 8 bin (8, 17) is 7, model 8 over records 8..8
scoreboard: channel A chunk 9 bin (9, 0) is 92, model 93 over records 9..9
scoreboard: channel A chunk 10 bin (10, 4) is 12, model 13 over records 10..10
```

Every record is logged with flags 0x181 and its UI stream equals the model's. The
NRZ setting passes on this RTL, and the warnings fall in the other three (3, 144
and 21). A first version of the test read the whole store after free-running
records and ran out of its 20,000 µs: a 128-word row takes about 55 µs on the
host link, so a full store takes about 7.5 ms, while records kept coming every
40 µs. The test now lets one record through at a time (CAP_CTRL) and reads only
the rows that its records hit.

The whole CI list on the same tree (`run.py --known known_misses.txt --jobs 10`,
the testbench already built, beside other jobs at a load of about 6) took 417 s:
75 passed, `slip` a known miss, `resampler_step_back` failed as above in 146 s.
No other test's log holds a `%Warning` or `%Error` line, so the rule of
`run.py` on them changes no other result. `mask_meet` was the longest at 356 s.

| Check | Bad input | Result |
|---|---|---|
| the test's nine checks | each condition inverted in a copy of the tree | eight fail in every setting; the check of sweeps still due after the last record runs only when its polls run out, and it failed in the first version, which released the closing sweep's store before a record (ENGINE_STATUS 0x109) |
| `run.py` on a `$warning` | a stand-in simulation printing one `%Warning` line and `PASS`, given to `run_one` | fails: `1 simulation warnings or errors, the first: ...` |

The coverage, full-length and netlist variants were not run, and `make ci` was
not run as a whole. The ADC model's uniform noise was compiled in Icarus as part
of the four-state sources but the four-state run itself was not made. The test
has not yet been seen to pass, since no engine RTL with the instants fixed was
available.

## Release testbench runs at eabf917

The RTL of eabf917 has the engine back's block store with moves back, the instant
limit on whole blocks and the stream that ends at the first UI left out. The runs
were made from a clean clone of eabf917, beside place-and-route run 41.

| Run | Command | Time | Result |
|---|---|---|---|
| CI list | `make ci` on a clean clone, empty HOME | 936 s for all of CI, testbench 410 s | 76 passed, known miss `slip`; `resampler_step_back` passes (it failed at 60373b0) |
| Full-length | `run.py --variant full --list tests_full.txt --jobs 3` | 537 s | 3 of 3 pass: 24,608 and 25,020 records/s over 2 ms; `timestamps` stores 52 failing UIs in 55 entries on each channel and `trigger_fast`'s exposure 53 in 56 on channel A and 52 in 55 on B, each equal to the model; 14 fast-trigger starts per channel as predicted |
| Coverage | `run.py --variant coverage --jobs 5`, `coverage.py` | 881 s | 94.4 % (5,794 of 6,135 lines, 77 runs); `back_scheduler.sv` 308 of 310, `back_window.sv`, `engine_back.sv` and `front_emit.sv` every line; `slip` fails there as in CI |
| Four-state | `make -C tests/tb fourstate` | | pass |

Channel A's exposure in `trigger_fast` holds one failing UI more than at 8170019 (53
against 52); the count follows the model, whose stream and instants changed with the
instant limit and the end of the stream. The netlist smoke test was not run on the
netlist of eabf917 (its build and run take about 75 minutes), and `make model` (the
transport's Murphi models, whose RTL did not change) was not run again.

## Release testbench runs at b5860da and a646ac1

b5860da registers the scheduler's move-back target a cycle earlier, and a646ac1 has
the RTL of bc0fd20 (the scheduler's flags formed from the base every cycle and the
registered wait on the shared lanes) with a simulation check of that wait. The runs
were made from clean clones beside place-and-route runs 42 and 43; the netlist smoke
test took the netlist of each run, which the clone's own synthesis would give (the
check is outside synthesis).

| Run | Commit | Command | Time | Result |
|---|---|---|---|---|
| Full-length | b5860da | `run.py --variant full --list tests_full.txt --jobs 3` | 531 s | 3 of 3 pass, every figure as at eabf917 |
| Netlist smoke test | b5860da, netlist of run 42 (md5 1c6c119e) | `run.py --variant gate --jobs 1` | build 1,281 s, whole run 2,710 s | pass: records checked A 97, B 98, none skipped, both stores equal to the model |
| Full-length | a646ac1 | `run.py --variant full --list tests_full.txt --jobs 3` | 678 s | 3 of 3 pass: 24,608 and 25,020 records/s over 2 ms; `timestamps` stores 52 failing UIs in 55 entries on each channel, equal to the model; 14 fast-trigger starts per channel as predicted |
| Coverage | a646ac1 | `run.py --variant coverage --jobs 5`, `coverage.py` | 1,016 s | 94.4 % (5,796 of 6,137 lines, 77 runs); `back_scheduler.sv` 310 of 312, `back_window.sv`, `engine_back.sv` and `front_emit.sv` every line; `slip` fails there as in CI |
| Four-state | a646ac1 | `make -C tests/tb fourstate` | | pass |
| Murphi models | a646ac1 | `make model` | | both pass, every planted bug caught |

The eabf917 record above first gave the `trigger_fast` counts as those of
`timestamps`; the logs of both commits show `timestamps` at 52 in 55 on each channel.

## Release testbench runs at b301f07

b301f07 has the RTL of 322afae, the release 2.0 RTL laid out in place-and-route run 44.
The runs were made from a clean clone of b301f07; the netlist smoke test took run 44's
netlist (md5 ee1e5b3e, the one that CI's synthesis of b301f07 also gives).

| Run | Command | Time | Result |
|---|---|---|---|
| CI | `make ci` on a clean clone, empty HOME | 1,021 s, testbench 421 s | 297 passed, 0 failed; testbench 76 passed, known miss `slip` |
| Full-length | `run.py --variant full --list tests_full.txt --jobs 3` | 661 s | 3 of 3 pass: 24,608 and 25,020 records/s over 2 ms; `timestamps` 52 failing UIs in 55 entries on each channel, `trigger_fast` 53 in 56 on A and 52 in 55 on B, each equal to the model; 14 fast-trigger starts per channel as predicted |
| Coverage | `run.py --variant coverage --jobs 5`, `coverage.py` | 936 s | 94.4 % (5,799 of 6,140 lines, 77 runs); `back_scheduler.sv` 312 of 314, `back_window.sv`, `engine_back.sv` and `front_emit.sv` every line; `slip` fails there as in CI |
| Four-state | `make -C tests/tb fourstate` | | pass |
| Netlist smoke test | `run.py --variant gate --jobs 1` | build 1,939 s, simulation 2,019 s of its 3,600 s limit | pass: records checked A 97, B 98, none skipped, both stores equal to the model |

Two runs beside place-and-route run 44 failed on their wall-time limits, not on a
check, and were not counted: the netlist smoke test of run 43's netlist at a646ac1,
started at the lowest priority, did not finish within its 3,600 s (build 2,413 s), and
a CI run at 985e4d7 at a lowered priority had nine testbench tests stopped at their
wall-time limits of 480 to 1,000 s. Both were made again on a machine without the
place-and-route seeds (the CI row above; the smoke test on run 44's netlist instead,
since run 44 holds the release).
