# Capture unit tests

These testbenches check the synchronizer cells, the models of the ECP5 primitives, the capture channel from capture to the full-buffer queue, and the triggers of capture. Each runs in Icarus Verilog and in Verilator with `--timing`, and each target fails unless the run ends with a line reading `PASS`. Outputs go to `build/capture`.

| Target | Testbench | Run time (Icarus, Verilator) |
|---|---|---|
| `make lint` | every unit alone in Verilator `-Wall`, read_slang and Icarus | 10 s |
| `make cdc` | `cdc_tb.sv`, the cells of `rtl/lib` between an 8 ns and an 11.1 ns clock | 1 s, 10 s |
| `make primitives` | `primitives_tb.sv`, both PLLs, the 90 degree clock and the DDR cell models | 1 s, 10 s |
| `make bringup` | `capture_tb.sv`, two channels with ADC models, owners, buffers and the time-base comparison | 55 s, 30 s |
| `make trigger` | `trigger_tb.sv`, event and software triggers, the holdoff and received trigger times, cycle by cycle | 5 s, 35 s |
| `make trigger-wrong` | the trigger testbench once for every check, each time with that check's expectation wrong | 10 s |
| `make mutants` | the bring-up and trigger testbenches on twenty-one planted faults | 15 min on one core |

## Bring-up testbench

Two ADC models share one sample clock, which wanders by up to 100 ppm, and send 8-bit codes at 500 Mb/s per pair with the forwarded clock centred in the bit. Channel B arrives 0.37 ns after channel A. A resync arms both captures and then starts the ramp pattern in both ADCs on the same sample. Records are 64 blocks every 128 blocks, with `RECORD_INTERVAL_MIN` set to 128. An engine model per channel takes each full buffer at a random moment, reads every block, checks every sample of an unflagged record against the ADC's code at the record's start time, and checks that the start time is a multiple of the interval. The engine model takes read data two engine cycles after its address, as the buffers give it. Every write into the record buffers is checked against the state of that buffer in the ownership table. Register accesses wait up to eight capture cycles for `reg_ack`, which capture raises three cycles after `reg_req`.

| Case | Expected |
|---|---|
| power-on | no unknown control output once the resets are released, register reset values, limits of RECORD_BLOCKS and RECORD_INTERVAL |
| first resync | both channels synchronized, records on both, ALIGN_STATUS reads synchronized |
| interval change on A | starts move to the multiples of the new interval |
| stops of 2, 10 and 75 capture cycles and 50 us on A, while it writes | hold within 0.2 us, an invalid record, release 10.8 us after the clock returns, ALIGN_STATUS bit 8, first register access after the datapath reset answered |
| automatic resync on the 50 us stop | a resync request from A |
| divider restarts of A | no slip, although each restart picks a random CLKDIVF phase |
| one-cycle stop on B | seen as a stop or as a slip, and the spliced record flagged |
| serial-port write to ADC A | a stop with a running clock |
| RESET_CTRL capture A, mid-record | refused while held and in the first cycle after the domain reset, answered in the first cycle after the datapath reset, record handed over, settings back to reset values, B undisturbed |
| RESET_CTRL engine, mid-traffic | no buffer offered or accepted in the first cycle after the reset, alignment kept, records resume on both channels |
| records disabled mid-record | the record handed back aborted and counted in RECORDS_INVALID |

Icarus reports `$isunknown` as true for any concatenation, so the testbench tests for unknown bits with a reduction instead.

The two channels are joined by the trigger handshakes of the top level. They run free-running throughout, and the output of a run is not line for line the same after a change of the design, because the CLKDIVF models and the engine models draw their random numbers in the order in which the simulator schedules them.

## Trigger testbench

Two captures share one ADC sample clock (channel B 0.37 ns behind) and are aligned to the same ramp, so their time bases agree. Between ramps each ADC sends a level that the test moves in steps placed at chosen sample times, so every trigger sample is known in advance. A model of the buffer owner grants at once and checks every record word against the samples sent, and checks that the first word of every record is written 34 words after its start word entered the delay (272 samples of time base), which is where a free-running record is written. The channels are joined by the two trigger handshakes of the top level, and the input of B can instead be driven directly, one cycle at a time, with a time T against W, B's time base in the cycle the time is taken. `RECORD_INTERVAL_MIN` is 64, records are 16 blocks, and the interval is 64 blocks (512 samples). Counters and TRIGGER_TIME are read through the register port. An access takes effect in the capture cycle after `reg_req`, and the time base of that cycle is the access time from which the software-trigger cases predict their start.

| Check | Drives | Expected |
|---|---|---|
| free_running | both channels free-running, before and after the trigger cases | starts on consecutive multiples of 512, all counts zero |
| record_data, record_latency | every record of the run | every word equal to the samples sent, first word written 272 samples after the start |
| rising, falling | A leader at level 0, an edge at each of the 8 positions of a word, position 0 against the last sample of the word before | a record at the word of the edge, TRIGGER_TIME the edge sample, B free-running ignores the times that A sends and counts them in TRIGGER_IGNORED |
| level_top | level 127, 126 to 127 | a rising trigger |
| level_bottom | level −128, swings from −128 to 127, both slopes | no trigger |
| level_equal | level 10: 9 to 10, then 10 to 11 and back; falling 10 to 9 | a sample equal to the level is at or above it |
| first_of_word | rising samples at positions 2, 5 and 7 of one word | one trigger, t at position 2 |
| software | TRIGGER_FIRE on a leader | a record at W of the write, TRIGGER_TIME W |
| software_ignored | TRIGGER_FIRE free-running and as a follower | no trigger, no start, no count |
| software_switch | TRIGGER_FIRE on a leader, then free-running written in the next access, two cycles later | no start at the trigger's word, TRIGGER_TIME unchanged, TRIGGER_IGNORED 1 |
| holdoff_accept, holdoff_skip | events whose starts are 512 and then 504 samples apart | the first two start, the third is counted in SKIP_HOLDOFF |
| holdoff_consecutive | rising samples in two adjacent words | one start, one skip |
| holdoff_free_running | a free-running start, then leader: TRIGGER_FIRE 44 and then 68 words later | the first skipped, the second started |
| free_running_interval | free-running at 128 blocks, then an interval whose first multiple comes 60 words after the write, then 64 blocks again | no start at that multiple, SKIP_HOLDOFF, the next start one old interval after the last |
| free_running_after_trigger | TRIGGER_FIRE on a leader 20 words before a free-running point, then free-running | the software start, no start at the point, SKIP_HOLDOFF, the next point started |
| received_in_range | T = W | a record at T |
| received_boundary | T = W − 128 | a record at T, written in time |
| notice_lead | every record, and the record of T = W − 128 | the start notice at least 13 cycles before the first write (14 from the announcement), exactly 13 at the limit |
| received_late | T = W − 136, then T = W − 224 (the earlier limit) | two DISCARD_LATE, no start |
| received_far | T = W + 512 | a record at T, 64 words later |
| received_early | T = W + 520 | DISCARD_EARLY |
| received_holdoff | T1 = W, then T1 + 504, then T1 + 512 | starts at T1 and T1 + 512, one SKIP_HOLDOFF |
| received_other_interval | B follower at 128 blocks, T1 = W, then T1 + 512 | starts at both, no SKIP_HOLDOFF: a received start holds off by the image minimum |
| received_unsync | records disabled, then B armed and not yet aligned | two DISCARD_UNSYNC, no start |
| received_ignored | B free-running and leader | TRIGGER_IGNORED counts each time, TRIGGER_TIME unchanged |
| pattern_event | A leader on rising and then on falling events at level 0 through a resync each, whose ramp crosses the level at 128 and steps from its top into the signal at 256 | no start, no count |
| pattern_software, pattern_received | a resync with TRIGGER_FIRE on A leader and a received time T = 8 on B follower while the pattern enters the delay | no start on either, SKIP_HOLDOFF on both |
| counter_saturation | B's six trigger counters and A's TRIGGER_NOT_SENT preset to 0xFFFFFFFF in their memory entries, then a late, an early, a held-off and an unsynchronized time on B and a time not sent from A | every counter still 0xFFFFFFFF |
| ignored_saturation | then a time offered to B free-running | TRIGGER_IGNORED still 0xFFFFFFFF |
| skip_saturation | A free-running with its grants withheld, SKIP_NO_BUFFER forced to 0xFFFFFFFE, then four intervals | SKIP_NO_BUFFER 0xFFFFFFFF |
| pair | A leader, B follower through the handshake, an event on A | both start on the same sample; TRIGGER_TIME t on A and S on B |
| not_sent | B's datapath held in reset, TRIGGER_FIRE on A | A starts, TRIGGER_NOT_SENT on A |
| holdoff_resync | B leader with an interval of 1,024 blocks, a software trigger, B made a follower, a resync, then times whose start words enter 1 µs after the resync, one cycle of B before the end of the holdoff and exactly at it | the first and the last start, two SKIP_HOLDOFF |

A check that never runs fails the test. In the pair case B takes A's time 6 words after the start word entered its delay. TRIGGER_IGNORED is predicted from the times that reach a channel while the testbench has not made it a follower, plus the own triggers that the test drops on purpose.

The holdoff_resync case starts from an own start of B, because a received start holds off only by the image minimum (64 blocks here), which a resync outlasts. The software case waits one interval before it makes A free-running, so that no free-running point falls inside the holdoff of its start whatever the time the register reads take.

### Checks seen to fail

`make trigger-wrong` runs the testbench once for every check with `+wrong=NAME`, which moves that check's expectation by one (a start by a word, a time or a count by one, a sample by one code), and fails unless every such run fails. On the RTL of commit 6c0730d, whose later changes are comments, all 26 checks of that time failed as they should, and on commit facb0c6 all 32 of the list of that time did, and on the RTL of the commit that added the last five (branch rows) all 37 did, for example:

```
check record_latency: fails, 3029000 ERROR A record at 512 written at time 784, 272 samples after its start
check received_boundary: fails, 61109370 ERROR received_boundary: B record starts at 58480, expected 58488
check received_late: fails, 64145370 ERROR received_late: B started 0 records, expected none
check pattern_event: fails, 107710000 ERROR pattern_event: A started 0 records, expected 1
check counter_saturation: fails, 98565000 ERROR counter_saturation: A record starts at 13320, expected 13328
check notice_lead: fails, 69165370 ERROR notice_lead: B record at 66648 noticed 13 cycles before its first write
check skip_saturation: fails, 138137000 ERROR skip_saturation: A SKIP_NO_BUFFER 4294967295, expected 0
```

### New checks against the RTL before their fixes

Each check below was run once with its expectation right against the capture RTL as it stood before the fix that it covers (the rest of the testbench as committed with the fix), and failed there. The runs used Icarus.

| Check | RTL | First errors |
|---|---|---|
| free_running_interval, free_running_after_trigger | 21c874c | `free_running_interval: A started 1 records, expected 0`, `free_running_after_trigger: A SKIP_HOLDOFF 3, expected 5` |
| holdoff_resync | 2400760 | `holdoff_resync: B record starts at 1752, expected 7016` (the time offered just after the resync was taken) |
| pattern_event, pattern_software, pattern_received | 8d07001 | `pattern_event: A started 1 records, expected 0` (once for each slope), `pattern_software: A started 1 records, expected 0`, `pattern_received: B started 1 records, expected 0` |
| counter_saturation | baaebc4 | `counter_saturation: A TRIGGER_NOT_SENT 0, expected -1`, then the same for SKIP_HOLDOFF, DISCARD_LATE, DISCARD_EARLY and DISCARD_UNSYNC of B (the bench prints 0xFFFFFFFF as -1) |
| pattern_event | fixed RTL with the mask of the first sample after the pattern removed | `pattern_event: A started 1 records, expected 0` on the falling slope only |
| received_late, notice_lead | fixed RTL with the late limit put back to W − 224 (Verilator) | `notice_lead: B record at 68928 noticed 12 cycles before its first write`, `notice_lead: B record at 69848 noticed 1 cycles before its first write`, `received_late: B started 2 records, expected 0` |
| received_other_interval | fixed RTL with a received start holding off by the channel's own interval (Verilator) | `received_other_interval: B started 0 records, expected one at 83712` |
| rising, falling, received_ignored, software_switch | capture RTL of the specification commit (branch rows), with an unused `ignored_triggers` declared so that the testbench builds (Verilator) | `channel A access to 048 refused`, `falling: B TRIGGER_IGNORED 0, expected 16`, `software_switch: A TRIGGER_IGNORED 0, expected 1` |
| skip_saturation | fixed RTL with the SKIP_NO_BUFFER saturation removed (Verilator) | `skip_saturation: A SKIP_NO_BUFFER 2, expected -1` |
| ignored_saturation | fixed RTL with the TRIGGER_IGNORED saturation removed (Verilator) | `ignored_saturation: B TRIGGER_IGNORED 0, expected -1` |

## Planted faults

`make mutants` plants each fault in a copy of the RTL and runs the testbench named for it. On the same RTL all twenty were caught (one core, 16 minutes). Two of the faults were rewritten at commit facb0c6 to follow their lines (the free-running mark is now `free_point`, and the TRIGGER_NOT_SENT count has a saturation term), and `make mutants` has not been run since. Those two were planted by hand in the RTL of that commit and run in the trigger testbench under Icarus alone, and each was caught as the table states. The late-limit fault was rewritten again with the limit of W − 128 (it now moves `32 - LATE_WORDS` to `33 - LATE_WORDS`) and was planted by hand and run in the trigger testbench under Verilator alone: `received_boundary: B started 0 records, expected one at 66648`.

When the event counts moved into distributed memory, the TRIGGER_NOT_SENT fault was rewritten to drop `!trigger_out_ready` from that count's event, and a fault was added that drops the events passed on when one entry is taken in two cycles in a row. Only these two were run (Verilator, trigger testbench). The first is caught (`falling: A TRIGGER_NOT_SENT 16, expected 0`). The second is not caught, so `make mutants` fails on it: no testbench reads a count in the cycle after its turn while events of that count are waiting, and the path is checked only by reasoning. In simulation capture also stops with an error if the gathered events of a count would wrap before its turn; with the limit lowered to one event the trigger testbench (Icarus) reported it for RECORDS_STARTED, so the check is live.

| Fault | Testbench | Caught by |
|---|---|---|
| aligned word one sample late | bring-up | sample check of the first record |
| record one block short | bring-up | sample check of the last block |
| RECORD_BLOCKS lower limit lost | bring-up | register read after a write of 5 |
| no invalid flag on a record cut by a stop | bring-up | invalid count after the 16 ns stop |
| clock monitor never in range | bring-up | time-out, the channel stays held |
| grant always of buffer 0 | bring-up | sample check, records overwritten |
| learned range closed at its top | bring-up | records flagged as slipped, too few checked |
| handshake delivers a transfer twice | bring-up | too few records after the first resync |
| T = W − 128 taken as late | trigger | received_boundary, no record |
| T = W + 520 taken as in range | trigger | received_early, a record started |
| a start exactly one interval after the last held off | trigger | holdoff_accept, no record |
| the last rising sample of a word counted, not the first | trigger | first_of_word, TRIGGER_TIME |
| sample 0 compared with sample 7 of its own word | trigger | rising at position 0, no record |
| a sample equal to the level taken as below it | trigger | level_top, no record |
| the count to the delay output one cycle long | trigger | record_latency, 280 samples |
| no holdoff against a start accepted in the cycle before | trigger | two starts in the delay, record data |
| every sent time counted in TRIGGER_NOT_SENT | trigger | falling, 16 counted |
| DISCARD_UNSYNC never counted | trigger | received_unsync |
| free-running starts kept in leader mode | trigger | rising, 4 records |
| the trigger sample time sent instead of S | trigger | pair, TRIGGER_TIME of B |

The handshake fault had not followed a rewrite of its line (the `src_in_reset` term), so the script stopped at it; it now names the line as it stands.

A fault that raises `reclaim_done` without waiting for `alive` was not caught. It opens a race between a late notice and the reclaim that these runs do not reach.
