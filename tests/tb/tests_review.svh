  // A's time base 136 samples behind B's, so that A's times reach follower B at about
  // W - 186: between the late limit of W - 128 and the former one of W - 224
  task automatic test_review_late_limit();
    logic [31:0] rising;
    rising = trigger_ctrl(LEADER | EVENT, TRIGGER_LEVEL);
    trigger_setup(896, TRIGGER_INTERVAL, rising, FOLLOWER);
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, trigger_ctrl(LEADER, TRIGGER_LEVEL));
    adc_a.pattern_shift = 136;
    bench.resync();
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, rising);
    for (int i = 0; i < 3; i++) begin
      pulse(CH_A, timebase_now(CH_A) + HOLDOFF, 2);
      #(10000.0);
    end
    trigger_checkpoint("times at W - 186");
    bench.check(trigger_ref.counter[CH_B][tb_trigger::DISCARD_LATE] == 3,
                $sformatf("the reference predicts %0d late times, 3 intended", trigger_ref.counter[CH_B][tb_trigger::DISCARD_LATE]));
    finish();
  endtask

  // follower B with a longer RECORD_INTERVAL than leader A takes every time of A, and B left
  // free-running counts A's times as ignored. B runs free in the second part, so its interval
  // stays above the image holdoff: at 1,500 blocks it started a record every 12 us, and the
  // host, which drains a log entry in about 12.4 us, fell further behind with every record.
  task automatic test_review_follower_interval();
    localparam int FOLLOWER_INTERVAL = 3 * INTERVAL / 2;
    logic [31:0] rising;
    longint first;
    longint next;
    rising = trigger_ctrl(LEADER | EVENT, TRIGGER_LEVEL);
    trigger_setup(896, TRIGGER_INTERVAL, rising, FOLLOWER);
    bench.channel_write(CH_B, CH_RECORD_INTERVAL, 32'(FOLLOWER_INTERVAL));
    first = timebase_now(CH_A) + 3000;
    for (int i = 0; i < 4; i++) pulse(CH_A, first + longint'(i) * (HOLDOFF + 1000), 2);
    wait_timebase(CH_A, first + 3 * (HOLDOFF + 1000) + 3000);
    trigger_checkpoint("follower with a longer interval");
    bench.check(trigger_ref.starts_matched[CH_B] == 4, $sformatf("follower B took %0d of 4 times", trigger_ref.starts_matched[CH_B]));

    // B free-running from just after one of its multiples
    next = (timebase_now(CH_B) / (8 * FOLLOWER_INTERVAL) + 1) * (8 * FOLLOWER_INTERVAL);
    wait_timebase(CH_B, next + 500);
    bench.channel_write(CH_B, CH_TRIGGER_CTRL, 32'h0);
    first = timebase_now(CH_A) + 2000;
    pulse(CH_A, first, 2);
    pulse(CH_A, first + HOLDOFF + 1000, 2);
    wait_timebase(CH_A, first + 2 * HOLDOFF + 3000);
    if (trigger_ref.fault != "free_wait") wait_timebase(CH_B, next + 8 * FOLLOWER_INTERVAL + 3000);
    trigger_checkpoint("times ignored by a free-running channel");
    bench.check(trigger_ref.counter[CH_B][tb_trigger::IGNORED] == 2,
                $sformatf("the reference predicts %0d ignored times, 2 intended", trigger_ref.counter[CH_B][tb_trigger::IGNORED]));
    bench.check(trigger_ref.starts_matched[CH_B] == 5, $sformatf("B has %0d starts, 4 received and 1 free-running intended",
                                                                trigger_ref.starts_matched[CH_B]));
    finish();
  endtask

`ifndef TB_GATE
  // addresses of the register-bus transfers while the list is open
  bit bus_listing = 0;
  logic [31:0] bus_listed [$];

  always @(posedge dut.clk_control) if (bus_listing && dut.bus_req === 1'b1) bus_listed.push_back(dut.bus_addr);
`endif

  // the held resets and the pulses apart: a RESET_CTRL write with bit 3 or 8 is refused, an
  // Ethernet reset leaves a held capture held, and no word follows a pulse in its request
  task automatic test_review_reset_pulse();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    tb_host::Response answers [$];
    logic [31:0] value;
    logic [15:0] e;
    logic [15:0] old_epoch;
    logic [15:0] number;
    logic [31:0] pulses [2] = '{32'h100, 32'h8};
    words_t data;
    int status;
    bit ok;
    default_signal();
    bench.bring_up();

    // capture A held, then RESET_CTRL writes with a pulse bit are refused and change nothing
    bench.write_register(REG_RESET_CTRL, 32'h1);
    old_epoch = host.epoch;
    foreach (pulses[i]) begin
      host.tries = 1;
      host.write1(REG_RESET_CTRL, 32'h1 | pulses[i], status);
      host.tries = 4;
      bench.check(status == ST_BUS_ERROR, $sformatf("RESET_CTRL write of %h: status %0d, a bus error expected", 32'h1 | pulses[i], status));
      if (status == ST_NO_ANSWER) begin
        learn_epoch(e, ok);
        host.epoch = e;
        host.open_session(ok);
      end
    end
    bench.check(host.epoch == old_epoch, $sformatf("epoch %h after the refused writes, %h before", host.epoch, old_epoch));
    bench.expect_register(REG_RESET_CTRL, '1, 32'h1, "RESET_CTRL after the refused writes");

    // an Ethernet reset through RESET_PULSE keeps capture A held
    number = host.next_sequence;
    data = {32'h8};
    host.send_request(OP_WRITE, host.epoch, number, REG_RESET_PULSE, 1, data);
    host.collect(10000.0, answers);
    bench.check(answers.size() == 0, $sformatf("%0d answers to the write of RESET_PULSE bit 3", answers.size()));
    host.next_sequence = number + 16'd1;
    learn_epoch(e, ok);
    bench.check(ok && e == old_epoch + 16'd1, $sformatf("epoch %h after the Ethernet reset, %h before", e, old_epoch));
    host.epoch = e;
    host.open_session(ok);
    bench.check(ok, "session-open after the Ethernet reset failed");
    bench.expect_register(REG_RESET_CTRL, '1, 32'h1, "RESET_CTRL after the Ethernet reset");
    host.read1(base(CH_A) + CH_RECORD_BLOCKS, value, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("capture A register after the Ethernet reset: status %0d, still held expected", status));
    bench.write_register(REG_RESET_CTRL, 32'h0);
    #(30000.0);
    bench.expect_register(base(CH_A) + CH_RECORD_BLOCKS, '1, RESET_RECORD_BLOCKS, "capture A released");

    // LED, EPOCH, RESET_PULSE and one word more in one request: the pulse is the last word issued
    foreach (pulses[i]) begin
      old_epoch = host.epoch;
      number = host.next_sequence;
      data = {32'h5 << i, 32'h0, pulses[i], 32'h0};
      bus_listed = {};
      bus_listing = 1;
      host.send_request(OP_WRITE, host.epoch, number, REG_LED, 4, data);
      host.collect(10000.0, answers);
      bus_listing = 0;
      host.next_sequence = number + 16'd1;
      bench.check(answers.size() == 0, $sformatf("pulse %h: %0d answers to the request", pulses[i], answers.size()));
      bench.check(bus_listed.size() == 3 && bus_listed[2] == REG_RESET_PULSE,
                  $sformatf("pulse %h: %0d bus transfers, the last at %h; LED, EPOCH and RESET_PULSE expected", pulses[i],
                            bus_listed.size(), bus_listed.size() > 0 ? bus_listed[bus_listed.size() - 1] : 32'h0));
      bench.check(led == 4'(32'h5 << i), $sformatf("pulse %h: LED pins %b, the word before the pulse not carried out", pulses[i], led));
      learn_epoch(e, ok);
      bench.check(ok && e == old_epoch + 16'd1, $sformatf("pulse %h: epoch %h after the request, %h before", pulses[i], e, old_epoch));
      host.epoch = e;
      host.open_session(ok);
      bench.check(ok, "session-open after the pulse failed");
    end
    finish();
`endif
  endtask

  // A software trigger is judged from the cycle in which its write takes effect (cycle 0, the
  // cycle after reg_req) to its decision in cycle 3. The host cannot place a mode change within
  // a few capture cycles of a TRIGGER_FIRE write, because two transfers through the capture
  // bridge are at least eight control cycles apart, so the bench clears the mode register
  // through the hierarchy in the chosen cycle and then writes the same mode over the bus.
`ifndef TB_GATE
  task automatic fire_and_switch(input int cycle, output longint fire_time, output bit placed);
    placed = 0;
    fire_time = -1;
    fork
      bench.channel_write(CH_A, CH_TRIGGER_FIRE, 32'h1);
      begin
        do begin
          @(posedge dut.cap_a_clk);
          #0.001;
        end while (!(dut.u_channel_a.u_capture.reg_req === 1'b1 && dut.u_channel_a.u_capture.reg_we === 1'b1
                     && dut.u_channel_a.u_capture.reg_addr[11:0] == CH_TRIGGER_FIRE[11:0]));
        @(posedge dut.cap_a_clk);
        #0.001;
        fire_time = longint'(dut.u_channel_a.u_capture.time_base);
        repeat (cycle) @(posedge dut.cap_a_clk);
        #0.001;
        dut.u_channel_a.u_capture.trigger_mode = 2'd0;
        placed = 1;
      end
    join
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, 32'h0);
    bench.check(placed, "the TRIGGER_FIRE write was not seen at capture A");
  endtask
`endif

  // a switch out of leader mode in cycles 1 to 3 drops the trigger and counts it in
  // TRIGGER_IGNORED; in cycle 4 the trigger has been decided and starts a pair
  task automatic test_review_fire_switch();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    words_t counts;
    longint fire_time;
    longint start;
    longint partner;
    int shift;
    int cycle;
    int seen_b;
    int status;
    int skips;
    bit placed;
    bit found;
    string fault;
    // bad inputs: the switch a cycle early or a cycle late
    shift = 0;
    if ($value$plusargs("trigger_fault=%s", fault)) shift = fault == "fire_early" ? -1 : fault == "fire_late" ? 1 : 0;
    default_signal();
    bench.bring_up();
    for (int channel = 0; channel < 2; channel++) begin
      bench.configure(channel, BLOCKS, INTERVAL, ui_of(4.0));
      bench.channel_write(channel, CH_EYE_RECORDS, 32'd896);
      bench.channel_write(channel, CH_SETTLE, 32'd16);
      bench.commit(channel);
    end
    bench.settle_generation(CH_A);
    bench.settle_generation(CH_B);
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, LEADER);
    bench.channel_write(CH_B, CH_TRIGGER_CTRL, FOLLOWER);
    bench.resync();

    // one software trigger honoured, which starts a pair
    bench.channel_write(CH_A, CH_TRIGGER_FIRE, 32'h1);
    #(50000.0);
    bench.drain_both();
    bench.check(bench.records_seen[CH_A] == 1 && bench.records_seen[CH_B] == 1,
                $sformatf("%0d and %0d records after a software trigger, a pair expected", bench.records_seen[CH_A],
                          bench.records_seen[CH_B]));

    // dropped in cycles 1 to 3; A runs free between the triggers and leads again a holdoff
    // before the next one
    for (int k = 1; k <= 3; k++) begin
      cycle = k + shift;
      if (k > 1) begin
        bench.channel_write(CH_A, CH_TRIGGER_CTRL, LEADER);
        #(50000.0);
      end
      bench.drain_both();
      seen_b = bench.records_seen[CH_B];
      fire_and_switch(cycle, fire_time, placed);
      #(20000.0);
      bench.drain_both();
      bench.check(bench.records_seen[CH_B] == seen_b, $sformatf("switch in cycle %0d: follower B took %0d starts", cycle,
                                                                bench.records_seen[CH_B] - seen_b));
      foreach (bench.entries[CH_A][r]) begin
        start = longint'({bench.entries[CH_A][r][2][15:0], bench.entries[CH_A][r][1]});
        bench.check(start < fire_time - 2000 || start > fire_time + 2000,
                    $sformatf("switch in cycle %0d: channel A record %0d starts at %0d, at the dropped trigger of %0d",
                              cycle, r, start, fire_time));
      end
      host.read(base(CH_A) + CH_SKIP_HOLDOFF, 6, counts, status);
      bench.check(status == ST_DONE && counts.size() == 6 && counts[0] == 0 && counts[5] == k,
                  $sformatf("switch in cycle %0d: channel A SKIP_HOLDOFF and TRIGGER_IGNORED: status %0d, %0d and %0d, 0 and %0d expected",
                            cycle, status, counts.size() == 6 ? counts[0] : 32'hx, counts.size() == 6 ? counts[5] : 32'hx, k));
    end

    // A goes on free-running on multiples of the interval
    bench.run_records(2, 0, 200000.0);
    bench.check(last_start[CH_A] % (8 * INTERVAL) == 0, $sformatf("channel A record at %0d, not on the interval", last_start[CH_A]));

    // decided in cycle 3, so a switch in cycle 4 leaves a pair at the trigger; the next
    // free-running start falls inside its holdoff unless the trigger word is itself a multiple
    // of the interval
    cycle = 4 + shift;
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, LEADER);
    #(50000.0);
    bench.drain_both();
    seen_b = bench.records_seen[CH_B];
    fire_and_switch(cycle, fire_time, placed);
    #(100000.0);
    bench.drain_both();
    found = 0;
    foreach (bench.entries[CH_A][r])
      if (longint'({bench.entries[CH_A][r][2][15:0], bench.entries[CH_A][r][1]}) == fire_time) found = 1;
    bench.check(found, $sformatf("switch in cycle %0d: no channel A record at the trigger of %0d", cycle, fire_time));
    partner = -1;
    foreach (bench.entries[CH_B][r])
      if (r >= seen_b) partner = longint'({bench.entries[CH_B][r][2][15:0], bench.entries[CH_B][r][1]});
    bench.check(bench.records_seen[CH_B] == seen_b + 1 && partner == fire_time,
                $sformatf("switch in cycle %0d: follower B took %0d starts, the last at %0d, one at %0d expected", cycle,
                          bench.records_seen[CH_B] - seen_b, partner, fire_time));
    skips = fire_time % (8 * INTERVAL) == 0 ? 0 : 1;
    host.read(base(CH_A) + CH_SKIP_HOLDOFF, 6, counts, status);
    bench.check(status == ST_DONE && counts.size() == 6 && counts[0] == skips && counts[5] == 3,
                $sformatf("switch in cycle %0d: channel A SKIP_HOLDOFF and TRIGGER_IGNORED: status %0d, %0d and %0d, %0d and 3 expected",
                          cycle, status, counts.size() == 6 ? counts[0] : 32'hx, counts.size() == 6 ? counts[5] : 32'hx, skips));
    finish();
`endif
  endtask
