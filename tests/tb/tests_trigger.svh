  localparam int TRIGGER_INTERVAL = 1000;
  localparam longint HOLDOFF = 8 * TRIGGER_INTERVAL;
  localparam int TRIGGER_LEVEL = 45;
  localparam real PULSE_HEIGHT = 90.0;
  localparam logic [31:0] LEADER = 32'h1;
  localparam logic [31:0] FOLLOWER = 32'h2;
  localparam logic [31:0] EVENT = 32'h4;
  localparam logic [31:0] FALLING = 32'h8;

  tb_trigger::TriggerReference trigger_ref;
  longint feed_sent [2] = '{0, 0};
  int feed_epoch [2] = '{-1, -1};

  function automatic logic [31:0] trigger_ctrl(logic [31:0] mode, int level);
    return mode | {16'h0, 8'(level), 8'h0};
  endfunction

  function automatic int epochs_of(int channel);
    return channel == CH_A ? adc_a.epoch_count : adc_b.epoch_count;
  endfunction

  function automatic longint ramp_start_of(int channel, int epoch);
    return channel == CH_A ? adc_a.ramp_start[epoch] : adc_b.ramp_start[epoch];
  endfunction

  function automatic longint ramp_sent_of(int channel, int epoch);
    return channel == CH_A ? adc_a.ramp_sent[epoch] : adc_b.ramp_sent[epoch];
  endfunction

  function automatic longint timebase_now(int channel);
    return first_sample_after($realtime) - ramp_start_of(channel, epochs_of(channel) - 1);
  endfunction

  task automatic wait_timebase(int channel, longint t);
    wait_sample(ramp_start_of(channel, epochs_of(channel) - 1) + t);
  endtask

  // every sample that the ADC models have sent goes to the reference, by sample index
  function automatic void trigger_feed();
    longint fed;
    longint count;
    longint last;
    int epoch;
    int sample;
    fed = first_sample_after($realtime);
    for (int channel = 0; channel < 2; channel++) begin
      count = channel == CH_A ? adc_a.sent_count : adc_b.sent_count;
      while (feed_sent[channel] < count) begin
        epoch = feed_epoch[channel] + 1;
        if (epoch < epochs_of(channel) && ramp_sent_of(channel, epoch) >= 0
            && feed_sent[channel] >= ramp_sent_of(channel, epoch)) begin
          feed_epoch[channel] = epoch;
          trigger_ref.ramp_seen(channel, ramp_start_of(channel, epoch));
        end
        epoch = feed_epoch[channel];
        if (epoch >= 0) begin
          last = feed_sent[channel] - ramp_sent_of(channel, epoch);
          sample = channel == CH_A ? adc_a.record_sample(epoch, last) : adc_b.record_sample(epoch, last);
          trigger_ref.push(channel, ramp_start_of(channel, epoch) + last, sample);
        end
        feed_sent[channel]++;
      end
      epoch = feed_epoch[channel];
      if (epoch >= 0) last = ramp_start_of(channel, epoch) + count - 1 - ramp_sent_of(channel, epoch);
      else last = first_sample_after($realtime - 20.0) - 2;
      if (last < fed) fed = last;
    end
    trigger_ref.advance(fed);
    bench.sb.take_trigger_errors();
  endfunction

  initial forever begin
    #(500.0);
    if (trigger_ref != null) trigger_feed();
  end

  // a pulse on one ADC's signal, placed by that channel's time base
  function automatic void pulse(int channel, longint t, longint length);
    longint first;
    bit ok;
    first = ramp_start_of(channel, epochs_of(channel) - 1) + t;
    ok = channel == CH_A ? adc_a.add_pulse(first, length) : adc_b.add_pulse(first, length);
    bench.check(ok, $sformatf("pulse of channel %s at time base %0d could not be placed", name_of(channel), t));
  endfunction

  // both channels set up with 64-block records and their trigger modes, then synchronized
  task automatic trigger_setup(int eye_records, int interval, logic [31:0] control_a, logic [31:0] control_b);
    string fault;
    signal_both(PRBS7, 4.0, 30.0, 1.2, 1.0);
    adc_a.pulse_height = PULSE_HEIGHT;
    adc_b.pulse_height = PULSE_HEIGHT;
    trigger_ref = new();
    trigger_ref.interval_min = `TB_INTERVAL_MIN;
    if ($value$plusargs("trigger_fault=%s", fault)) trigger_ref.fault = fault;
    bench.sb.trig = trigger_ref;
    bench.bring_up();
    if ($test$plusargs("mask")) full_mask_setup();
    for (int channel = 0; channel < 2; channel++) begin
      bench.configure(channel, $test$plusargs("full_length") ? 3072 : BLOCKS, interval, ui_of(4.0));
      bench.channel_write(channel, CH_EYE_RECORDS, 32'(eye_records));
      bench.channel_write(channel, CH_SETTLE, 32'd16);
      bench.commit(channel);
    end
    bench.settle_generation(CH_A);
    bench.settle_generation(CH_B);
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, control_a);
    bench.channel_write(CH_B, CH_TRIGGER_CTRL, control_b);
    bench.resync();
  endtask

  // every start predicted so far has its record, and the counters and trigger times agree
  task automatic trigger_checkpoint(string where);
    string names [6] = '{"SKIP_HOLDOFF", "DISCARD_LATE", "DISCARD_EARLY", "DISCARD_UNSYNC", "TRIGGER_NOT_SENT",
                         "TRIGGER_IGNORED"};
    words_t counts;
    int status;
    logic [31:0] low;
    logic [31:0] high;
    longint seen;
    real end_ns;
    end_ns = $realtime + 300000.0;
    if (trigger_ref.fault == "stall") trigger_ref.open(first_sample_after($realtime));
    do begin
      bench.drain_both();
      #(2000.0);
      trigger_feed();
    end while ((trigger_ref.overdue(first_sample_after($realtime) - 20000) > 0
                || trigger_ref.done < first_sample_after($realtime) - 5000) && $realtime < end_ns);
    bench.check(trigger_ref.done >= first_sample_after($realtime) - 5000, $sformatf("%s: the trigger reference stalled at %0d",
                                                                                 where, trigger_ref.done));
    trigger_ref.expect_all_logged(first_sample_after($realtime) - 20000);

    for (int channel = 0; channel < 2; channel++) begin
      host.read(base(channel) + CH_SKIP_HOLDOFF, 6, counts, status);
      bench.check(status == ST_DONE && counts.size() == 6, $sformatf("%s: channel %s trigger counters unreadable, status %0d",
                                                                     where, name_of(channel), status));
      if (counts.size() == 6 && trigger_ref.counters_known[channel])
        for (int k = 0; k < 6; k++)
          bench.check(longint'(counts[k]) == trigger_ref.counter[channel][k],
                      $sformatf("%s: channel %s %s is %0d, predicted %0d", where, name_of(channel), names[k], counts[k],
                                trigger_ref.counter[channel][k]));
      if (trigger_ref.counters_known[channel]) begin
        bench.channel_read(channel, CH_TRIGGER_TIME_LO, low);
        bench.channel_read(channel, CH_TRIGGER_TIME_HI, high);
        seen = longint'({high[15:0], low});
        bench.check(seen >= trigger_ref.time_first[channel] && seen <= trigger_ref.time_last[channel],
                    $sformatf("%s: channel %s TRIGGER_TIME is %0d, predicted %0d", where, name_of(channel), seen,
                              trigger_ref.time_first[channel]));
      end
      bench.expect_counter(channel, CH_SKIP_NO_BUFFER, 32'(trigger_ref.no_buffer[channel]), "SKIP_NO_BUFFER");
    end
    bench.sb.take_trigger_errors();
    for (int channel = 0; channel < 2; channel++)
      $display("[%0t] %s: channel %s %0d starts as predicted, %0d pairs; counters %0d %0d %0d %0d %0d %0d (SKIP_HOLDOFF to TRIGGER_IGNORED)",
               $realtime, where, name_of(channel), trigger_ref.starts_matched[channel], trigger_ref.pairs_matched,
               trigger_ref.counter[channel][0], trigger_ref.counter[channel][1], trigger_ref.counter[channel][2],
               trigger_ref.counter[channel][3], trigger_ref.counter[channel][4], trigger_ref.counter[channel][5]);
  endtask

  // event trigger on the leader, rising then falling, from the free-running mode
  task automatic test_trigger_event(int leader);
    int follower;
    longint free_start;
    longint k;
    logic [31:0] rising;
    logic [31:0] falling;
    follower = 1 - leader;
    rising = trigger_ctrl(LEADER | EVENT, TRIGGER_LEVEL);
    falling = trigger_ctrl(LEADER | EVENT | FALLING, TRIGGER_LEVEL);
    trigger_setup(896, TRIGGER_INTERVAL, leader == CH_A ? 32'h0 : FOLLOWER, leader == CH_A ? FOLLOWER : 32'h0);

    // two free-running records, then the switch to leader between two free-running starts
    free_start = (timebase_now(leader) / HOLDOFF + 2) * HOLDOFF;
    wait_timebase(leader, free_start + HOLDOFF + 1000);
    bench.channel_write(leader, CH_TRIGGER_CTRL, rising);
    k = free_start + 2 * HOLDOFF;

    // the holdoff runs from the last free-running start, one block short and exactly met
    pulse(leader, k - 5, 2);
    pulse(leader, k, 3);
    pulse(follower, k + 2000, 10);
    // two trigger samples in one word, of which the first counts
    pulse(leader, k + 8003, 2);
    pulse(leader, k + 8006, 3);
    pulse(follower, k + 10000, 10);
    pulse(leader, k + 15999, 2);
    pulse(leader, k + 16013, 3);
    if (trigger_ref.fault == "window") pulse(leader, k + 18000, 10);
    // falling edges at k + 24007 (one block inside the holdoff), k + 24012 and k + 32205
    pulse(leader, k + 23990, 17);
    pulse(leader, k + 24009, 3);
    pulse(leader, k + 32100, 105);
    if (trigger_ref.fault == "place") pulse(leader, k + 32150, 10);

    // the slope changes after the start at k + 16008 and keeps it for the holdoff
    wait_timebase(leader, trigger_ref.fault == "late_write" ? k + 23000 : k + 17000);
    bench.channel_write(leader, CH_TRIGGER_CTRL, falling);
    bench.check(timebase_now(leader) < k + 23900, $sformatf("slope change ended at time base %0d, after the next pulse",
                                                           timebase_now(leader)));
    wait_timebase(leader, k + 33000);
    trigger_checkpoint("rising and falling");

    // after a resync the step from the top of the ramp into the signal at 256 must not
    // trigger; back in the free-running mode the multiple of the interval 6,992 samples
    // after a trigger is held off
    bench.resync();
    free_start = (timebase_now(leader) / HOLDOFF + 2) * HOLDOFF;
    if (free_start < 2 * HOLDOFF) free_start = 2 * HOLDOFF;
    k = free_start + 1000;
    pulse(leader, k, 11);
    wait_timebase(leader, k + 1000);
    bench.channel_write(leader, CH_TRIGGER_CTRL, trigger_ctrl(EVENT | FALLING, TRIGGER_LEVEL));
    wait_timebase(leader, free_start + 2 * HOLDOFF + 1000);
    bench.channel_write(leader, CH_TRIGGER_CTRL, falling);
    trigger_checkpoint("after a resync");
    finish();
  endtask

  // two writes of TRIGGER_FIRE back to back, so that the second falls in the holdoff
  task automatic fire_twice(int channel);
    words_t data;
    tb_host::Response answers [$];
    logic [15:0] number;
    longint first;
    real answered_ns;
    int done;
    data.push_back(32'h1);
    number = host.next_sequence;
    first = first_sample_after($realtime) - trigger_ref.entry_lag;
    trigger_ref.open(first);
    host.send_request(OP_WRITE, host.epoch, number, base(channel) + CH_TRIGGER_FIRE, 1, data);
    host.send_request(OP_WRITE, host.epoch, number + 16'd1, base(channel) + CH_TRIGGER_FIRE, 1, data);
    host.collect(10000.0, answers);
    trigger_ref.close(first);
    host.next_sequence = number + 16'd2;
    done = 0;
    answered_ns = $realtime;
    foreach (answers[i])
      if (answers[i].status == ST_DONE && (answers[i].number == number || answers[i].number == number + 16'd1)) begin
        done++;
        answered_ns = answers[i].time_ns;
      end
    trigger_ref.fire(channel, first, first_sample_after(answered_ns));
    trigger_ref.fire(channel, first, first_sample_after(answered_ns));
    bench.check(done == 2, $sformatf("%0d of two back-to-back TRIGGER_FIRE writes done", done));
  endtask

  task automatic test_trigger_software();
    trigger_setup(896, TRIGGER_INTERVAL, LEADER, FOLLOWER);
    for (int i = 0; i < 3; i++) begin
      #(15000.0);
      bench.channel_write(CH_A, CH_TRIGGER_FIRE, 32'h1);
    end
    #(15000.0);
    fire_twice(CH_A);
    #(15000.0);
    // the follower ignores its own software trigger
    bench.channel_write(CH_B, CH_TRIGGER_FIRE, 32'h1);
    #(15000.0);
    bench.channel_write(CH_A, CH_TRIGGER_FIRE, 32'h1);
    #(15000.0);
    trigger_checkpoint("software triggers");
    finish();
  endtask

  // event triggers 1.35 times faster than the image holdoff allows (33.75 kHz against 25 kHz),
  // while sweeps run
  task automatic test_trigger_fast();
    logic [31:0] sweeps [2][2];
    longint period;
    longint first;
    longint starts [$];
    int pulses;
    period = longint'(8.0 * real'(INTERVAL) / 1.35 + 0.5);
    pulses = 28;
    trigger_setup(4, INTERVAL, trigger_ctrl(LEADER | EVENT, TRIGGER_LEVEL), FOLLOWER);
    for (int channel = 0; channel < 2; channel++) bench.channel_read(channel, CH_SWEEPS_DONE, sweeps[channel][0]);
    first = timebase_now(CH_A) + 10000;
    for (int i = 0; i < pulses; i++) pulse(CH_A, first + longint'(i) * period, 50);
    $display("event triggers every %0d samples against a holdoff of %0d", period, 8 * INTERVAL);

    bench.sweep_and_check(CH_A, CHUNKS);
    bench.sweep_and_check(CH_B, CHUNKS);
    if ($test$plusargs("mask")) begin
      full_mask_first();
      full_mask_close();
    end
    wait_timebase(CH_A, first + longint'(pulses) * period + 2000);
    trigger_checkpoint("fast triggers");

    // the close waits for a record, and the triggers may have ended before it was written
    if ($test$plusargs("mask")) begin
      bench.channel_write(CH_A, CH_TRIGGER_FIRE, 32'h1);
      #(20000.0);
      trigger_checkpoint("software trigger behind the mask close");
      full_mask_last();
    end
    for (int channel = 0; channel < 2; channel++) begin
      bench.channel_read(channel, CH_SWEEPS_DONE, sweeps[channel][1]);
      bench.check(sweeps[channel][1] >= sweeps[channel][0] + (trigger_ref.fault == "sweeps" ? 100 : 2), $sformatf("channel %s: SWEEPS_DONE went from %0d to %0d",
                                                                          name_of(channel), sweeps[channel][0], sweeps[channel][1]));
      starts = trigger_ref.logged_starts[channel];
      for (int i = 1; i < starts.size(); i++)
        bench.check(starts[i] - starts[i - 1] >= 8 * INTERVAL * (trigger_ref.fault == "spacing" ? 2 : 1), $sformatf("channel %s records start at %0d and %0d",
                                                                             name_of(channel), starts[i - 1], starts[i]));
      bench.check(starts.size() >= (trigger_ref.fault == "count" ? pulses : pulses / 2 - 1), $sformatf("channel %s: %0d records from %0d triggers", name_of(channel),
                                                             starts.size(), pulses));
      bench.expect_counter(channel, CH_RECORDS_SKIPPED, 0, "RECORDS_SKIPPED");
    end
    bench.no_losses();
    finish();
  endtask

  // A leads while B cannot take its times: records disabled, serial-port write, capture reset,
  // time base far ahead, time base far behind
  task automatic test_trigger_discard();
    logic [31:0] value;
    logic [31:0] rising;
    longint hold_first;
    longint stop_index;
    longint release_first;
    longint read [6];
    words_t counts;
    logic [31:0] low;
    logic [31:0] high;
    int writes;
    int status;
    real end_ns;
    rising = trigger_ctrl(LEADER | EVENT, TRIGGER_LEVEL);
    trigger_setup(896, TRIGGER_INTERVAL, rising, FOLLOWER);
    wait_timebase(CH_A, 20000);
    pulse(CH_A, 30003, 2);
    wait_timebase(CH_A, 31000);

    // records disabled
    bench.records_enable(CH_B, 0);
    pulse(CH_A, timebase_now(CH_A) + HOLDOFF, 2);
    #(10000.0);
    bench.records_enable(CH_B, 1);
    pulse(CH_A, timebase_now(CH_A) + HOLDOFF, 2);
    #(10000.0);
    trigger_checkpoint("records disabled");

    // a serial-port write to ADC B holds its capture for the clock-stop recovery, and
    // leaves it unsynchronized because automatic resync is off
    bench.write_register(REG_SPI_CTRL, 32'h1 | (32'd16 << 8));
    writes = adc_b.spi_writes;
    hold_first = first_sample_after($realtime) - trigger_ref.entry_lag;
    trigger_ref.open(hold_first);
    bench.write_register(REG_SPI_TX, {1'b0, 7'h05, 8'h5A, 16'h0});
    wait (adc_b.spi_writes != writes);
    stop_index = first_sample_after($realtime);
    release_first = stop_index + 9000;
    trigger_ref.open(release_first);
    trigger_ref.change(CH_B, tb_trigger::SET_HELD, 1, trigger_ref.fault == "past" ? 0 : hold_first, stop_index + 2000);
    trigger_ref.close(hold_first);
    trigger_ref.forget_counters(CH_B);
    pulse(CH_A, stop_index + 5000 - ramp_start_of(CH_A, epochs_of(CH_A) - 1), 2);
    status = ST_BUS_ERROR;
    end_ns = $realtime + (trigger_ref.fault == "poll" ? 2000.0 : 100000.0);
    while (status != ST_DONE && $realtime < end_ns) begin
      #(1000.0);
      host.read1(base(CH_B) + CH_ALIGN_STATUS, value, status);
    end
    trigger_ref.change(CH_B, tb_trigger::SET_HELD, 0, release_first, first_sample_after($realtime));
    trigger_ref.change(CH_B, tb_trigger::SET_SYNC, 0, release_first, first_sample_after($realtime));
    trigger_ref.close(release_first);
    bench.check(status == ST_DONE && !value[1], $sformatf("ADC B write: ALIGN_STATUS %h, status %0d", value, status));
    $display("[%0t] capture B held for %0.1f us after the serial-port write", $realtime,
             real'(first_sample_after($realtime) - stop_index) / 1000.0);
    host.read(base(CH_B) + CH_SKIP_HOLDOFF, 6, counts, status);
    bench.channel_read(CH_B, CH_TRIGGER_TIME_LO, low);
    bench.channel_read(CH_B, CH_TRIGGER_TIME_HI, high);
    if (counts.size() == 6) begin
      foreach (read[k]) read[k] = longint'(counts[k]);
      $display("channel B after the clock-stop recovery: counters %0d %0d %0d %0d %0d %0d, TRIGGER_TIME %0d", read[0],
               read[1], read[2], read[3], read[4], read[5], {high[15:0], low});
      trigger_ref.rebase(CH_B, read, longint'({high[15:0], low}));
    end
    pulse(CH_A, timebase_now(CH_A) + HOLDOFF, 2);
    #(10000.0);
    trigger_checkpoint("serial-port write");

    // capture B held in reset, then released with its registers at reset values
    bench.write_register(REG_RESET_CTRL, 32'h2);
    pulse(CH_A, timebase_now(CH_A) + HOLDOFF, 2);
    #(10000.0);
    bench.write_register(REG_RESET_CTRL, 32'h0);
    bench.drain_both();
    bench.sb.restart_numbering(CH_B);
    bench.configure(CH_B, BLOCKS, TRIGGER_INTERVAL, ui_of(4.0));
    bench.channel_write(CH_B, CH_TRIGGER_CTRL, FOLLOWER);
    pulse(CH_A, timebase_now(CH_A) + HOLDOFF, 2);
    #(10000.0);
    trigger_checkpoint("capture reset");

    // B's time base 2,000 samples ahead of A's, so A's times reach B late
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, trigger_ctrl(LEADER, TRIGGER_LEVEL));
    adc_a.pattern_shift = 2000;
    bench.resync();
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, rising);
    pulse(CH_A, timebase_now(CH_A) + HOLDOFF, 2);
    #(10000.0);
    pulse(CH_A, timebase_now(CH_A) + HOLDOFF, 2);
    #(10000.0);
    trigger_checkpoint("time base ahead");

    // B behind by 3,000 samples takes A's times ahead of its own, by 12,000 it discards them
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, trigger_ctrl(LEADER, TRIGGER_LEVEL));
    adc_a.pattern_shift = 0;
    adc_b.pattern_shift = 3000;
    bench.resync();
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, rising);
    pulse(CH_A, timebase_now(CH_A) + HOLDOFF, 2);
    #(16000.0);
    trigger_checkpoint("time base 3,000 behind");
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, trigger_ctrl(LEADER, TRIGGER_LEVEL));
    adc_b.pattern_shift = 12000;
    bench.resync();
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, rising);
    pulse(CH_A, timebase_now(CH_A) + HOLDOFF, 2);
    #(10000.0);
    pulse(CH_A, timebase_now(CH_A) + HOLDOFF, 2);
    // no record of B may start when its time base reaches the discarded times
    #(30000.0);
    trigger_checkpoint("time base 12,000 behind");
    finish();
  endtask

  // a start accepted just before a resync holds off triggers in the new time base, counted
  // in the samples that arrived in between, and the first trigger after it is accepted
  task automatic test_trigger_holdoff_resync();
    logic [31:0] rising;
    longint first;
    longint holdoff_end;
    longint old_ramp;
    int epochs;
    rising = trigger_ctrl(LEADER | EVENT, TRIGGER_LEVEL);
    trigger_setup(896, INTERVAL, rising, FOLLOWER);
    first = timebase_now(CH_A) + 3000;
    pulse(CH_A, first, 2);
    wait_timebase(CH_A, first + 2000);
    old_ramp = ramp_start_of(CH_A, epochs_of(CH_A) - 1);
    epochs = epochs_of(CH_A);
    bench.write_register(REG_RESYNC, 32'h1);
    while (epochs_of(CH_A) <= epochs) #(50.0);
    wait_timebase(CH_A, 300);

    // the holdoff of the start at word(first) ends 40,000 samples later, in the new time base
    holdoff_end = old_ramp + (first - first % 8) + 8 * INTERVAL - ramp_start_of(CH_A, epochs_of(CH_A) - 1);
    $display("[%0t] resync %0d samples after the start, holdoff ends at time base %0d", $realtime,
             ramp_start_of(CH_A, epochs_of(CH_A) - 1) - old_ramp - first, holdoff_end);
    bench.check(holdoff_end > timebase_now(CH_A) + 4000, $sformatf("resync ended at time base %0d, too close to the end of the holdoff at %0d",
                                                                  timebase_now(CH_A), holdoff_end));
    pulse(CH_A, timebase_now(CH_A) + 1500, 2);
    pulse(CH_A, holdoff_end - 1000, 2);
    pulse(CH_A, holdoff_end + 1000, 2);
    pulse(CH_A, holdoff_end + 1000 + 8 * INTERVAL - 500, 2);
    wait_timebase(CH_A, holdoff_end + 8 * INTERVAL + 3000);
    bench.expect_register(REG_STATUS, 32'h18, 32'h18, "both channels synchronized after the resync");
    trigger_checkpoint("holdoff through a resync");
    finish();
  endtask

  // A's engine takes no buffer for a while, so A fills its two buffers and skips the starts
  // after them, which still hold off and still go to the follower
  // with saturate set, SKIP_NO_BUFFER is preloaded through the hierarchy two below its top
  task automatic test_trigger_no_buffer(bit saturate);
    localparam longint SPACING = 3 * HOLDOFF / 2;
    logic [31:0] rising;
    longint first;
    rising = trigger_ctrl(LEADER | EVENT, TRIGGER_LEVEL);
    trigger_setup(896, TRIGGER_INTERVAL, rising, FOLLOWER);
    first = timebase_now(CH_A) + 4000;
    pulse(CH_A, first, 2);
    wait_timebase(CH_A, first + 6000);
    bench.channel_write(CH_A, CH_ENGINE_CTRL, 32'h0);
`ifndef TB_GATE
    if (saturate) begin
      @(negedge dut.u_channel_a.u_capture.clk);
      // SKIP_NO_BUFFER lives in its memory entry, its gathered events and the
      // second stage when that stage holds the entry
      dut.u_channel_a.u_capture.count_memory[CH_SKIP_NO_BUFFER[5:2]] = 32'hFFFF_FFFE;
      dut.u_channel_a.u_capture.count_valid[CH_SKIP_NO_BUFFER[5:2]] = 1'b1;
      dut.u_channel_a.u_capture.count_gathered[CH_SKIP_NO_BUFFER[5:2]] = '0;
      if (dut.u_channel_a.u_capture.count_entry_2 == CH_SKIP_NO_BUFFER[5:2]) begin
        dut.u_channel_a.u_capture.count_base_2 = 32'hFFFF_FFFE;
        dut.u_channel_a.u_capture.count_gathered_2 = '0;
      end
      trigger_ref.no_buffer[CH_A] = 64'hFFFF_FFFE;
    end
`endif

    // two starts fill the buffers, three find none, and a trigger inside the holdoff of a
    // skipped start is held off
    first = timebase_now(CH_A) + 3000;
    for (int i = 0; i < 5; i++) begin
      pulse(CH_A, first + longint'(i) * SPACING, 2);
      if (i == 3) pulse(CH_A, first + 3 * SPACING + HOLDOFF / 2, 2);
    end
    wait_timebase(CH_A, first + 4 * SPACING + 2000);
    bench.channel_write(CH_A, CH_ENGINE_CTRL, 32'h1);
    first = timebase_now(CH_A) + 8000;
    pulse(CH_A, first, 2);
    pulse(CH_A, first + SPACING, 2);
    wait_timebase(CH_A, first + SPACING + 3000);
    trigger_checkpoint("starts without a buffer");
    bench.check(trigger_ref.no_buffer[CH_A] == (saturate ? 64'hFFFF_FFFF : 3),
                $sformatf("the reference predicts SKIP_NO_BUFFER %0d, %0d intended", trigger_ref.no_buffer[CH_A],
                          saturate ? 64'hFFFF_FFFF : 3));
    bench.expect_counter(CH_A, CH_RECORDS_SKIPPED, 0, "RECORDS_SKIPPED");
    finish();
  endtask
