module trigger_tb;

  import sda_regs_pkg::*;

  localparam int INTERVAL_MIN  = 64;
  localparam int BLOCKS        = 16;
  localparam int PATTERN_DELAY = 200;
  localparam int LOW           = -50;
  localparam int HIGH          = 50;

  int errors;

  initial errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 40)
      $display("%0t ERROR %s", $realtime, message);
  endtask

  // one expectation of the named check is moved by +wrong=NAME, so each
  // check can be seen to fail
  string wrong;

  initial
    if (!$value$plusargs("wrong=%s", wrong))
      wrong = "";

  localparam int CHECKS = 37;

  string check_names [CHECKS];
  int    check_runs [CHECKS];

  initial begin
    check_names[0]  = "free_running";
    check_names[1]  = "record_data";
    check_names[2]  = "record_latency";
    check_names[3]  = "rising";
    check_names[4]  = "falling";
    check_names[5]  = "level_top";
    check_names[6]  = "level_bottom";
    check_names[7]  = "level_equal";
    check_names[8]  = "first_of_word";
    check_names[9]  = "software";
    check_names[10] = "software_ignored";
    check_names[11] = "holdoff_accept";
    check_names[12] = "holdoff_skip";
    check_names[13] = "holdoff_consecutive";
    check_names[14] = "holdoff_free_running";
    check_names[15] = "received_in_range";
    check_names[16] = "received_boundary";
    check_names[17] = "received_late";
    check_names[18] = "received_far";
    check_names[19] = "received_early";
    check_names[20] = "received_holdoff";
    check_names[21] = "received_unsync";
    check_names[22] = "received_ignored";
    check_names[23] = "holdoff_resync";
    check_names[24] = "pair";
    check_names[25] = "not_sent";
    check_names[26] = "free_running_interval";
    check_names[27] = "free_running_after_trigger";
    check_names[28] = "pattern_event";
    check_names[29] = "pattern_software";
    check_names[30] = "pattern_received";
    check_names[31] = "counter_saturation";
    check_names[32] = "notice_lead";
    check_names[33] = "software_switch";
    check_names[34] = "received_other_interval";
    check_names[35] = "skip_saturation";
    check_names[36] = "ignored_saturation";
    for (int i = 0; i < CHECKS; i++)
      check_runs[i] = 0;
  end

  function automatic int shift(input string name);
    for (int i = 0; i < CHECKS; i++)
      if (check_names[i] == name)
        check_runs[i]++;
    return wrong == name ? 1 : 0;
  endfunction

  // clocks of the control domain and the ADC pair
  logic clk_control, rst_control;

  initial begin
    clk_control = 1'b0;
    rst_control = 1'b1;
    #100 rst_control = 1'b0;
  end

  always #10 clk_control = !clk_control;

  // ADC pair on one sample clock: ramps for the alignment, otherwise a level
  // that the test moves in steps placed at chosen sample indices
  longint pattern_starts [16];
  int     pattern_count;
  longint step_at [512];
  int     step_value [512];
  int     steps;

  initial begin
    pattern_count = 0;
    steps         = 0;
  end

  function automatic logic [7:0] code_at(input longint n);
    for (int i = pattern_count - 1; i >= 0; i--)
      if (n >= pattern_starts[i] && n < pattern_starts[i] + 256)
        return 8'(n - pattern_starts[i]);
    for (int i = steps - 1; i >= 0; i--)
      if (n >= step_at[i])
        return 8'(step_value[i]) ^ 8'h80;
    return 8'(LOW) ^ 8'h80;
  endfunction

  logic [15:0] adc_a_data, adc_b_data;
  logic        adc_a_dclk, adc_b_dclk;
  longint      bit_index;

  localparam real SKEW_B = 0.37;

  initial begin
    adc_a_dclk = 1'b0;
    adc_b_dclk = 1'b0;
    adc_a_data = '0;
    adc_b_data = '0;
    bit_index  = 0;
  end

  function automatic logic [15:0] bus_word(input longint k);
    return {code_at(2 * k + 1), code_at(2 * k)};
  endfunction

  always begin
    adc_a_data = bus_word(bit_index);
    adc_b_data <= #(SKEW_B) bus_word(bit_index);
    #1.0;
    adc_a_dclk = bit_index % 2 == 0;
    adc_b_dclk <= #(SKEW_B) bit_index % 2 == 0;
    #1.0;
    bit_index = bit_index + 1;
  end

  // gearing and resets as the buffer owner drives them
  logic eclk_stop, divider_reset;
  logic rst_a, rst_b, rst_datapath_a, rst_datapath_b, hold_b;
  logic cap_a_clk, cap_b_clk;

  initial begin
    eclk_stop     = 1'b0;
    divider_reset = 1'b1;
    hold_b        = 1'b0;
    #400 eclk_stop = 1'b1;
    #200 divider_reset = 1'b0;
    #200 eclk_stop = 1'b0;
  end

  initial begin
    rst_a          = 1'b1;
    rst_datapath_a = 1'b1;
    #1200;
    @(negedge cap_a_clk) rst_a = 1'b0;
    @(negedge cap_a_clk) rst_datapath_a = 1'b0;
  end

  initial begin
    rst_b = 1'b1;
    #1200;
    @(negedge cap_b_clk) rst_b = 1'b0;
  end

  always @(negedge cap_b_clk or posedge hold_b)
    if (hold_b)
      rst_datapath_b <= 1'b1;
    else
      rst_datapath_b <= rst_b;

  // captures, joined by the trigger handshakes of the top level; the input
  // of B can instead be driven directly, one cycle at a time
  logic        trigger_a_valid, trigger_a_ready, trigger_b_valid, trigger_b_ready;
  logic        trigger_to_a_valid, trigger_to_b_valid, direct_b, direct_valid;
  logic [47:0] trigger_a_time, trigger_b_time, trigger_to_a_time, trigger_to_b_time, direct_time;
  logic        in_b_valid;
  logic [47:0] in_b_time;

  initial begin
    direct_b     = 1'b0;
    direct_valid = 1'b0;
    direct_time  = '0;
  end

  assign in_b_valid = direct_b ? direct_valid : trigger_to_b_valid;
  assign in_b_time  = direct_b ? direct_time : trigger_to_b_time;

  sync_handshake #(.WIDTH(48)) trigger_to_b (
    .src_clk(cap_a_clk), .src_rst(rst_datapath_a),
    .src_valid(trigger_a_valid), .src_ready(trigger_a_ready), .src_data(trigger_a_time),
    .dst_clk(cap_b_clk), .dst_rst(rst_datapath_b),
    .dst_valid(trigger_to_b_valid), .dst_ready(1'b1), .dst_data(trigger_to_b_time)
  );

  sync_handshake #(.WIDTH(48)) trigger_to_a (
    .src_clk(cap_b_clk), .src_rst(rst_datapath_b),
    .src_valid(trigger_b_valid), .src_ready(trigger_b_ready), .src_data(trigger_b_time),
    .dst_clk(cap_a_clk), .dst_rst(rst_datapath_a),
    .dst_valid(trigger_to_a_valid), .dst_ready(1'b1), .dst_data(trigger_to_a_time)
  );

  logic        align_arm_a, align_arm_b;
  logic        link_up_a, link_up_b;
  logic        notice_valid_a, notice_ready_a, notice_valid_b, notice_ready_b;
  logic [1:0]  notice_kind_a, notice_kind_b;
  logic        notice_buffer_a, notice_buffer_b;
  logic [31:0] notice_record_a, notice_record_b;
  logic [47:0] notice_start_a, notice_start_b;
  logic [4:0]  notice_flags_a, notice_flags_b;
  logic [11:0] notice_blocks_a, notice_blocks_b;
  logic        grant_valid_a, grant_buffer_a, grant_valid_b, grant_buffer_b;
  logic        wr_en_a, wr_buffer_a, wr_en_b, wr_buffer_b;
  logic [11:0] wr_addr_a, wr_addr_b;
  logic [63:0] wr_data_a, wr_data_b;
  logic        reg_req_a, reg_we_a, reg_ack_a, reg_err_a, reg_req_b, reg_we_b, reg_ack_b, reg_err_b;
  logic [31:0] reg_addr_a, reg_wdata_a, reg_rdata_a, reg_addr_b, reg_wdata_b, reg_rdata_b;

  initial begin
    align_arm_a = 1'b0;
    align_arm_b = 1'b0;
    reg_req_a   = 1'b0;
    reg_req_b   = 1'b0;
    reg_we_a    = 1'b0;
    reg_we_b    = 1'b0;
    reg_addr_a  = '0;
    reg_addr_b  = '0;
    reg_wdata_a = '0;
    reg_wdata_b = '0;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  capture #(.RECORD_INTERVAL_MIN(INTERVAL_MIN)) capture_a (
    .adc_dclk(adc_a_dclk), .adc_data(adc_a_data), .eclk_stop(eclk_stop), .divider_reset(divider_reset),
    .clk(cap_a_clk), .rst_in(rst_a), .rst_datapath_in(rst_datapath_a),
    .link_up(link_up_a), .notice_valid(notice_valid_a), .notice_ready(notice_ready_a),
    .notice_kind(notice_kind_a), .notice_buffer(notice_buffer_a), .notice_record(notice_record_a),
    .notice_start_time(notice_start_a), .notice_flags(notice_flags_a), .notice_blocks(notice_blocks_a),
    .grant_valid(grant_valid_a), .grant_buffer(grant_buffer_a),
    .wr_en(wr_en_a), .wr_buffer(wr_buffer_a), .wr_addr(wr_addr_a), .wr_data(wr_data_a),
    .word_count(), .channel_synchronized(),
    .trigger_out_valid(trigger_a_valid), .trigger_out_ready(trigger_a_ready), .trigger_out_time(trigger_a_time),
    .trigger_in_valid(trigger_to_a_valid), .trigger_in_time(trigger_to_a_time),
    .clk_control(clk_control), .rst_control_in(rst_control), .align_arm(align_arm_a), .resync_request(),
    .reg_req(reg_req_a), .reg_we(reg_we_a), .reg_addr(reg_addr_a), .reg_wdata(reg_wdata_a),
    .reg_ack(reg_ack_a), .reg_err(reg_err_a), .reg_rdata(reg_rdata_a)
  );

  capture #(.RECORD_INTERVAL_MIN(INTERVAL_MIN)) capture_b (
    .adc_dclk(adc_b_dclk), .adc_data(adc_b_data), .eclk_stop(eclk_stop), .divider_reset(divider_reset),
    .clk(cap_b_clk), .rst_in(rst_b), .rst_datapath_in(rst_datapath_b),
    .link_up(link_up_b), .notice_valid(notice_valid_b), .notice_ready(notice_ready_b),
    .notice_kind(notice_kind_b), .notice_buffer(notice_buffer_b), .notice_record(notice_record_b),
    .notice_start_time(notice_start_b), .notice_flags(notice_flags_b), .notice_blocks(notice_blocks_b),
    .grant_valid(grant_valid_b), .grant_buffer(grant_buffer_b),
    .wr_en(wr_en_b), .wr_buffer(wr_buffer_b), .wr_addr(wr_addr_b), .wr_data(wr_data_b),
    .word_count(), .channel_synchronized(),
    .trigger_out_valid(trigger_b_valid), .trigger_out_ready(trigger_b_ready), .trigger_out_time(trigger_b_time),
    .trigger_in_valid(in_b_valid), .trigger_in_time(in_b_time),
    .clk_control(clk_control), .rst_control_in(rst_control), .align_arm(align_arm_b), .resync_request(),
    .reg_req(reg_req_b), .reg_we(reg_we_b), .reg_addr(reg_addr_b), .reg_wdata(reg_wdata_b),
    .reg_ack(reg_ack_b), .reg_err(reg_err_b), .reg_rdata(reg_rdata_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the time base epoch of each channel: the ramp that its last alignment found
  longint epoch_a, epoch_b;

  initial begin
    epoch_a = -1;
    epoch_b = -1;
  end

  always @(posedge cap_a_clk)
    if (capture_a.hit)
      epoch_a <= pattern_starts[pattern_count - 1];

  always @(posedge cap_b_clk)
    if (capture_b.hit)
      epoch_b <= pattern_starts[pattern_count - 1];

  function automatic logic [7:0] sample_at(input longint epoch, input longint t);
    return code_at(epoch + t) ^ 8'h80;
  endfunction

  // buffer owners that grant at once and check every record word
  record_check #(.NAME("A"), .CHANNEL_B(1'b0)) owner_a (
    .clk(cap_a_clk), .rst(rst_datapath_a), .link_up(link_up_a),
    .notice_valid(notice_valid_a), .notice_ready(notice_ready_a), .notice_kind(notice_kind_a),
    .notice_buffer(notice_buffer_a), .notice_start(notice_start_a), .notice_flags(notice_flags_a),
    .grant_valid(grant_valid_a), .grant_buffer(grant_buffer_a),
    .wr_en(wr_en_a), .wr_buffer(wr_buffer_a), .wr_addr(wr_addr_a), .wr_data(wr_data_a)
  );

  record_check #(.NAME("B"), .CHANNEL_B(1'b1)) owner_b (
    .clk(cap_b_clk), .rst(rst_datapath_b), .link_up(link_up_b),
    .notice_valid(notice_valid_b), .notice_ready(notice_ready_b), .notice_kind(notice_kind_b),
    .notice_buffer(notice_buffer_b), .notice_start(notice_start_b), .notice_flags(notice_flags_b),
    .grant_valid(grant_valid_b), .grant_buffer(grant_buffer_b),
    .wr_en(wr_en_b), .wr_buffer(wr_buffer_b), .wr_addr(wr_addr_b), .wr_data(wr_data_b)
  );

  // register accesses, driven and sampled on the falling edge; an access
  // takes effect in the cycle after reg_req, whose time base and cycle are kept
  longint access_time, access_cycle, cycles_b;

  initial cycles_b = 0;

  always @(posedge cap_b_clk)
    cycles_b <= cycles_b + 1;

  task automatic register_access(input bit channel_b, input bit write, input logic [31:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    if (!channel_b) begin
      @(negedge cap_a_clk);
      reg_req_a   = 1'b1;
      reg_we_a    = write;
      reg_addr_a  = address;
      reg_wdata_a = data;
      @(negedge cap_a_clk);
      reg_req_a = 1'b0;
      access_time = longint'(capture_a.time_base);
      waited = 0;
      while (!reg_ack_a && waited < 8) begin
        @(negedge cap_a_clk);
        waited++;
      end
      read_data = reg_rdata_a;
      if (!reg_ack_a || reg_err_a)
        fail($sformatf("channel A access to %03h refused", address));
    end else begin
      @(negedge cap_b_clk);
      reg_req_b   = 1'b1;
      reg_we_b    = write;
      reg_addr_b  = address;
      reg_wdata_b = data;
      @(negedge cap_b_clk);
      reg_req_b = 1'b0;
      access_time = longint'(capture_b.time_base);
      access_cycle = cycles_b;
      waited = 0;
      while (!reg_ack_b && waited < 8) begin
        @(negedge cap_b_clk);
        waited++;
      end
      read_data = reg_rdata_b;
      if (!reg_ack_b || reg_err_b)
        fail($sformatf("channel B access to %03h refused", address));
    end
  endtask

  // two writes to channel A whose requests are two cycles apart, closer than
  // the bridge issues them, to place the second before the first's decision
  task automatic write_close_pair(input logic [31:0] first_address, input logic [31:0] first_value,
                                  input logic [31:0] second_address, input logic [31:0] second_value);
    int acks;
    @(negedge cap_a_clk);
    reg_req_a   = 1'b1;
    reg_we_a    = 1'b1;
    reg_addr_a  = first_address;
    reg_wdata_a = first_value;
    @(negedge cap_a_clk);
    reg_req_a = 1'b0;
    access_time = longint'(capture_a.time_base);
    acks = int'(reg_ack_a);
    @(negedge cap_a_clk);
    acks += int'(reg_ack_a);
    reg_req_a   = 1'b1;
    reg_addr_a  = second_address;
    reg_wdata_a = second_value;
    @(negedge cap_a_clk);
    reg_req_a = 1'b0;
    for (int i = 0; i < 8 && acks < 2; i++) begin
      acks += int'(reg_ack_a && !reg_err_a);
      @(negedge cap_a_clk);
    end
    if (acks < 2)
      fail("channel A: a write of the close pair was not answered");
  endtask

  task automatic write_register(input bit channel_b, input logic [31:0] address, input logic [31:0] value);
    logic [31:0] unused;
    register_access(channel_b, 1'b1, address, value, unused);
  endtask

  task automatic read_register(input bit channel_b, input logic [31:0] address, output logic [31:0] value);
    register_access(channel_b, 1'b0, address, '0, value);
  endtask

  // TRIGGER_CTRL: mode, event enable, falling slope, level
  int mode_set [2];

  initial begin
    mode_set[0] = 0;
    mode_set[1] = 0;
  end

  task automatic set_trigger(input bit channel_b, input int mode, input bit event_on, input bit falling,
                             input int level);
    write_register(channel_b, CH_TRIGGER_CTRL, {16'd0, 8'(level), 4'd0, falling, event_on, 2'(mode)});
    mode_set[channel_b] = mode;
  endtask

  // expected counts and their check
  int expected_skip [2], expected_late [2], expected_early [2], expected_unsync [2], expected_unsent [2];
  int expected_ignored [2];

  initial
    for (int i = 0; i < 2; i++) begin
      expected_ignored[i] = 0;
      expected_skip[i]   = 0;
      expected_late[i]   = 0;
      expected_early[i]  = 0;
      expected_unsync[i] = 0;
      expected_unsent[i] = 0;
    end

  // every time delivered to a channel that the bench has not made a
  // follower is ignored and counted, from the base taken when the count
  // was last reset
  int delivered_a, delivered_b, delivered_base [2];

  initial begin
    delivered_a       = 0;
    delivered_b       = 0;
    delivered_base[0] = 0;
    delivered_base[1] = 0;
  end

  always @(posedge cap_b_clk)
    if (in_b_valid && !rst_datapath_b && mode_set[1] != 2)
      delivered_b <= delivered_b + 1;

  always @(posedge cap_a_clk)
    if (trigger_to_a_valid && !rst_datapath_a && mode_set[0] != 2)
      delivered_a <= delivered_a + 1;

  function automatic int ignored_expected(input bit channel_b);
    if (expected_ignored[channel_b] == -1)
      return -1;
    return expected_ignored[channel_b] + (channel_b ? delivered_b : delivered_a) - delivered_base[channel_b];
  endfunction

  task automatic check_count(input bit channel_b, input logic [31:0] address, input string label,
                             input int expected, input string name);
    logic [31:0] value;
    read_register(channel_b, address, value);
    if (value != 32'(expected))
      fail($sformatf("%s: %s %s %0d, expected %0d", name, channel_b ? "B" : "A", label, value, expected));
  endtask

  task automatic check_counts(input bit channel_b, input string name);
    int moved;
    moved = shift(name);
    check_count(channel_b, CH_SKIP_HOLDOFF, "SKIP_HOLDOFF", expected_skip[channel_b]
                + (name != "received_late" && name != "received_early" && name != "received_unsync"
                   && name != "not_sent" && name != "received_ignored" && name != "software_switch"
                   && name != "ignored_saturation" ? moved : 0), name);
    check_count(channel_b, CH_DISCARD_LATE, "DISCARD_LATE", expected_late[channel_b]
                + (name == "received_late" ? moved : 0), name);
    check_count(channel_b, CH_DISCARD_EARLY, "DISCARD_EARLY", expected_early[channel_b]
                + (name == "received_early" ? moved : 0), name);
    check_count(channel_b, CH_DISCARD_UNSYNC, "DISCARD_UNSYNC", expected_unsync[channel_b]
                + (name == "received_unsync" ? moved : 0), name);
    check_count(channel_b, CH_TRIGGER_NOT_SENT, "TRIGGER_NOT_SENT", expected_unsent[channel_b]
                + (name == "not_sent" ? moved : 0), name);
    check_count(channel_b, CH_TRIGGER_IGNORED, "TRIGGER_IGNORED", ignored_expected(channel_b)
                + (name == "received_ignored" || name == "software_switch" || name == "ignored_saturation"
                   ? moved : 0), name);
  endtask

  // every trigger counter of B put at its top, or only TRIGGER_NOT_SENT of
  // A, so the next count shows whether it saturates; a count lives in the
  // memory entry of its address, its gathered events and the second stage
  // when that stage holds the entry
`define PRESET_COUNT(unit, address, value) \
      unit.count_memory[address[5:2]] = value; \
      unit.count_valid[address[5:2]] = 1'b1; \
      unit.count_gathered[address[5:2]] = '0; \
      if (unit.count_entry_2 == address[5:2]) begin \
        unit.count_base_2 = value; \
        unit.count_gathered_2 = '0; \
      end

  task automatic counters_to_top(input bit channel_b);
    if (channel_b) begin
      @(negedge cap_b_clk);
      `PRESET_COUNT(capture_b, CH_SKIP_HOLDOFF, '1)
      `PRESET_COUNT(capture_b, CH_DISCARD_LATE, '1)
      `PRESET_COUNT(capture_b, CH_DISCARD_EARLY, '1)
      `PRESET_COUNT(capture_b, CH_DISCARD_UNSYNC, '1)
      `PRESET_COUNT(capture_b, CH_TRIGGER_NOT_SENT, '1)
      `PRESET_COUNT(capture_b, CH_TRIGGER_IGNORED, '1)
      @(negedge cap_b_clk);
      expected_ignored[1] = -1;
      expected_skip[1]   = -1;
      expected_late[1]   = -1;
      expected_early[1]  = -1;
      expected_unsync[1] = -1;
      expected_unsent[1] = -1;
    end else begin
      @(negedge cap_a_clk);
      `PRESET_COUNT(capture_a, CH_TRIGGER_NOT_SENT, '1)
      @(negedge cap_a_clk);
      expected_unsent[0] = -1;
    end
  endtask

  task automatic check_trigger_time(input bit channel_b, input longint t, input string name);
    logic [31:0] low, high;
    longint      expected;
    expected = t + shift(name);
    read_register(channel_b, CH_TRIGGER_TIME_LO, low);
    read_register(channel_b, CH_TRIGGER_TIME_HI, high);
    if ({high[15:0], low} != 48'(expected))
      fail($sformatf("%s: %s TRIGGER_TIME %0d, expected %0d", name, channel_b ? "B" : "A", {high[15:0], low},
                     expected));
  endtask

  // time bases and record starts
  function automatic longint now(input bit channel_b);
    return channel_b ? longint'(capture_b.time_base) : longint'(capture_a.time_base);
  endfunction

  task automatic wait_until(input bit channel_b, input longint t);
    while (now(channel_b) < t)
      if (channel_b)
        @(posedge cap_b_clk);
      else
        @(posedge cap_a_clk);
  endtask

  function automatic int started(input bit channel_b);
    return channel_b ? owner_b.starts : owner_a.starts;
  endfunction

  function automatic longint start_of(input bit channel_b, input int index);
    return channel_b ? owner_b.start_times[index % 64] : owner_a.start_times[index % 64];
  endfunction

  // the record of a start must begin 34 words after its word entered the
  // delay, so waiting 48 words after S sees it written
  task automatic expect_start(input bit channel_b, input int earlier, input longint start, input string name);
    longint expected;
    expected = start + 8 * shift(name);
    wait_until(channel_b, start + 8 * 48);
    if (started(channel_b) != earlier + 1)
      fail($sformatf("%s: %s started %0d records, expected one at %0d", name, channel_b ? "B" : "A",
                     started(channel_b) - earlier, expected));
    else if (start_of(channel_b, earlier) != expected)
      fail($sformatf("%s: %s record starts at %0d, expected %0d", name, channel_b ? "B" : "A",
                     start_of(channel_b, earlier), expected));
  endtask

  task automatic expect_no_start(input bit channel_b, input int earlier, input string name);
    int expected;
    expected = shift(name);
    if (started(channel_b) != earlier + expected)
      fail($sformatf("%s: %s started %0d records, expected %0d", name, channel_b ? "B" : "A",
                     started(channel_b) - earlier, expected));
  endtask

  // one step of the signal at time t of channel A, whose epoch B shares
  // while both are aligned to the same ramp
  task automatic place(input longint t, input int value);
    longint n;
    n = epoch_a + t;
    if (steps > 0 && n <= step_at[steps - 1])
      fail("signal steps out of order");
    if (n <= 2 * bit_index + 16)
      fail($sformatf("signal step at %0d placed after it was sent", n));
    step_at[steps]    = n;
    step_value[steps] = value;
    steps++;
  endtask

  // alignment of the armed channels to a new ramp
  task automatic resync(input bit arm_a, input bit arm_b);
    @(posedge clk_control);
    align_arm_a <= arm_a;
    align_arm_b <= arm_b;
    @(posedge clk_control);
    align_arm_a <= 1'b0;
    align_arm_b <= 1'b0;
    #500;
    pattern_starts[pattern_count] = 2 * bit_index + PATTERN_DELAY;
    pattern_count++;
    #1000;
    if ((arm_a && !capture_a.channel_synchronized) || (arm_b && !capture_b.channel_synchronized))
      fail("resync: channels not synchronized");
  endtask

  // a received time on B, taken in the cycle in which it is offered;
  // W is the time of the word that enters the delay in that cycle
  longint taken_at, taken_cycle;

  task automatic offer_b(input longint offset);
    @(negedge cap_b_clk);
    taken_at     = now(1'b1);
    taken_cycle  = cycles_b;
    direct_time  = 48'(taken_at + offset);
    direct_valid = 1'b1;
    @(negedge cap_b_clk);
    direct_valid = 1'b0;
  endtask

  // a time whose start word enters B's delay in the given cycle of B
  task automatic offer_b_word(input longint cycle);
    @(negedge cap_b_clk);
    taken_at     = now(1'b1);
    taken_cycle  = cycles_b;
    direct_time  = 48'(taken_at + 8 * (cycle - cycles_b));
    direct_valid = 1'b1;
    @(negedge cap_b_clk);
    direct_valid = 1'b0;
  endtask

  task automatic offer_b_time(input longint time_value);
    @(negedge cap_b_clk);
    taken_at     = now(1'b1);
    direct_time  = 48'(time_value);
    direct_valid = 1'b1;
    @(negedge cap_b_clk);
    direct_valid = 1'b0;
  endtask

  // words from the start word of a time that B takes from the handshake to
  // the word entering B's delay in that cycle
  longint handshake_words;

  initial handshake_words = -1;

  always @(posedge cap_b_clk)
    if (trigger_to_b_valid && !direct_b)
      handshake_words <= (now(1'b1) - longint'(trigger_to_b_time)) / 8;

  // the input takes a time at most every second cycle, as the handshake
  // delivers them
  int since_offer;

  initial since_offer = 8;

  always @(posedge cap_b_clk)
    if (in_b_valid) begin
      if (since_offer < 2)
        fail("received times offered on consecutive cycles");
      since_offer <= 1;
    end else if (since_offer < 8)
      since_offer <= since_offer + 1;

  // an edge of one kind at time t: the samples from t on are at value, and
  // the level before it is set well ahead
  task automatic edge_at(input longint t, input int before_value, input int value);
    place(t - 96, before_value);
    place(t, value);
    place(t + 40, before_value);
  endtask

  longint base, t, s, first, holdoff_end;
  int     before_a, before_b;

  initial begin
    wait (!rst_datapath_a && !rst_datapath_b);
    #200;

    // both channels aligned to one ramp, records of 16 blocks every 64
    for (int channel = 0; channel < 2; channel++) begin
      write_register(channel[0], CH_RECORD_BLOCKS, BLOCKS);
      write_register(channel[0], CH_RECORD_INTERVAL, INTERVAL_MIN);
    end
    resync(1'b1, 1'b1);
    #3000;
    if (epoch_a != epoch_b)
      fail("channels aligned to different ramps");

    // free-running: starts on consecutive multiples of the interval
    before_a = started(1'b0);
    before_b = started(1'b1);
    #4000;
    for (int channel = 0; channel < 2; channel++) begin
      int count;
      count = started(channel[0]) - (channel == 0 ? before_a : before_b);
      if (count < 5)
        fail($sformatf("free-running: %0d records on %s", count, channel == 0 ? "A" : "B"));
      for (int i = (channel == 0 ? before_a : before_b); i < started(channel[0]); i++)
        if (start_of(channel[0], i) % (8 * INTERVAL_MIN) != 8 * shift("free_running")
            || (i > (channel == 0 ? before_a : before_b)
                && start_of(channel[0], i) != start_of(channel[0], i - 1) + 8 * INTERVAL_MIN))
          fail($sformatf("free-running: %s record %0d starts at %0d", channel == 0 ? "A" : "B", i,
                         start_of(channel[0], i)));
    end
    check_counts(1'b0, "free_running");
    check_counts(1'b1, "free_running");
    $display("%0t free-running: A %0d, B %0d records", $realtime, started(1'b0), started(1'b1));

    // A leads on rising events at level 0; B stays free-running and ignores
    // the times that A sends
    set_trigger(1'b0, 1, 1'b1, 1'b0, 0);
    base = (now(1'b0) / 8 + 200) * 8;
    for (int p = 0; p < 8; p++) begin
      t = base + 1024 * p + p;
      edge_at(t, LOW, HIGH);
      before_a = started(1'b0);
      expect_start(1'b0, before_a, t - p, "rising");
      check_trigger_time(1'b0, t, "rising");
    end

    // falling events at each position
    set_trigger(1'b0, 1, 1'b1, 1'b1, 0);
    base = (now(1'b0) / 8 + 200) * 8;
    for (int p = 0; p < 8; p++) begin
      t = base + 1024 * p + p;
      edge_at(t, HIGH, LOW);
      before_a = started(1'b0);
      expect_start(1'b0, before_a, t - p, "falling");
      check_trigger_time(1'b0, t, "falling");
    end
    check_counts(1'b0, "falling");
    check_counts(1'b1, "falling");

    // level at the top code: 126 to 127 triggers a rising event
    set_trigger(1'b0, 1, 1'b1, 1'b0, 127);
    t = (now(1'b0) / 8 + 200) * 8 + 5;
    edge_at(t, 126, 127);
    before_a = started(1'b0);
    expect_start(1'b0, before_a, t - 5, "level_top");
    check_trigger_time(1'b0, t, "level_top");

    // level at the bottom code: no sample is below it, so neither slope
    // ever triggers, whatever the signal does
    for (int falling = 0; falling < 2; falling++) begin
      set_trigger(1'b0, 1, 1'b1, falling[0], -128);
      t = (now(1'b0) / 8 + 200) * 8 + 3;
      before_a = started(1'b0);
      place(t, -128);
      place(t + 11, 127);
      place(t + 13, -128);
      place(t + 600, LOW);
      wait_until(1'b0, t + 1200);
      expect_no_start(1'b0, before_a, "level_bottom");
    end

    // a sample equal to the level counts as at or above it
    set_trigger(1'b0, 1, 1'b1, 1'b0, 10);
    t = (now(1'b0) / 8 + 200) * 8 + 2;
    place(t - 96, 9);
    place(t, 10);
    place(t + 30, 11);
    place(t + 60, 10);
    before_a = started(1'b0);
    expect_start(1'b0, before_a, t - 2, "level_equal");
    wait_until(1'b0, t + 1024);
    expect_no_start(1'b0, before_a + 1, "level_equal");
    set_trigger(1'b0, 1, 1'b1, 1'b1, 10);
    t = (now(1'b0) / 8 + 200) * 8 + 6;
    place(t - 96, 10);
    place(t, 9);
    place(t + 30, 8);
    before_a = started(1'b0);
    expect_start(1'b0, before_a, t - 6, "level_equal");
    check_trigger_time(1'b0, t, "level_equal");

    // of several rising samples in one word the first counts
    set_trigger(1'b0, 1, 1'b1, 1'b0, 0);
    t = (now(1'b0) / 8 + 200) * 8;
    place(t - 96, LOW);
    place(t + 2, HIGH);
    place(t + 3, LOW);
    place(t + 5, HIGH);
    place(t + 6, LOW);
    place(t + 7, HIGH);
    place(t + 40, LOW);
    before_a = started(1'b0);
    expect_start(1'b0, before_a, t, "first_of_word");
    check_trigger_time(1'b0, t + 2, "first_of_word");
    check_counts(1'b0, "first_of_word");

    // software trigger of a leader at the word entering the delay
    set_trigger(1'b0, 1, 1'b0, 1'b0, 0);
    #2000;
    before_a = started(1'b0);
    write_register(1'b0, CH_TRIGGER_FIRE, 32'h1);
    s = access_time;
    expect_start(1'b0, before_a, s, "software");
    check_trigger_time(1'b0, s, "software");
    wait_until(1'b0, s + 8 * INTERVAL_MIN);

    // and none from a free-running channel or a follower
    set_trigger(1'b0, 0, 1'b0, 1'b0, 0);
    #1000;
    write_register(1'b0, CH_TRIGGER_FIRE, 32'h1);
    #1000;
    check_trigger_time(1'b0, s, "software_ignored");
    set_trigger(1'b0, 2, 1'b0, 1'b0, 0);
    #1000;
    before_a = started(1'b0);
    write_register(1'b0, CH_TRIGGER_FIRE, 32'h1);
    #1000;
    expect_no_start(1'b0, before_a, "software_ignored");
    check_trigger_time(1'b0, s, "software_ignored");
    check_counts(1'b0, "software_ignored");

    // a software trigger whose leader leaves leader mode two cycles after
    // the write, before the decision, is counted and not honoured
    set_trigger(1'b0, 1, 1'b0, 1'b0, 0);
    #1000;
    before_a = started(1'b0);
    write_close_pair(CH_TRIGGER_FIRE, 32'h1, CH_TRIGGER_CTRL, 32'h0);
    first = access_time;
    mode_set[0] = 0;
    expected_ignored[0]++;
    #1000;
    for (int i = before_a; i < started(1'b0); i++)
      if (start_of(1'b0, i) == first)
        fail("software_switch: the dropped trigger started a record");
    check_trigger_time(1'b0, s, "software_switch");
    check_counts(1'b0, "software_switch");

    // holdoff: a start exactly one interval after the last is taken, one
    // word less is skipped, and so is a trigger in the next word
    set_trigger(1'b0, 1, 1'b1, 1'b0, 0);
    base = (now(1'b0) / 8 + 200) * 8;
    edge_at(base + 3, LOW, HIGH);
    edge_at(base + 8 * INTERVAL_MIN + 1, LOW, HIGH);
    edge_at(base + 16 * INTERVAL_MIN - 1, LOW, HIGH);
    before_a = started(1'b0);
    expect_start(1'b0, before_a, base, "holdoff_accept");
    expect_start(1'b0, before_a + 1, base + 8 * INTERVAL_MIN, "holdoff_accept");
    wait_until(1'b0, base + 16 * INTERVAL_MIN + 8 * 48);
    expect_no_start(1'b0, before_a + 2, "holdoff_skip");
    expected_skip[0]++;
    check_counts(1'b0, "holdoff_skip");
    check_trigger_time(1'b0, base + 8 * INTERVAL_MIN + 1, "holdoff_skip");

    base = (now(1'b0) / 8 + 200) * 8;
    place(base - 96, LOW);
    place(base + 6, HIGH);
    place(base + 7, LOW);
    place(base + 9, HIGH);
    place(base + 40, LOW);
    before_a = started(1'b0);
    expect_start(1'b0, before_a, base, "holdoff_consecutive");
    expected_skip[0]++;
    check_counts(1'b0, "holdoff_consecutive");
    check_trigger_time(1'b0, base + 6, "holdoff_consecutive");

    // a free-running start holds off the triggers that follow it
    set_trigger(1'b0, 0, 1'b0, 1'b0, 0);
    before_a = started(1'b0);
    while (started(1'b0) == before_a)
      @(posedge cap_a_clk);
    first = start_of(1'b0, before_a);
    set_trigger(1'b0, 1, 1'b0, 1'b0, 0);
    wait_until(1'b0, first + 8 * (INTERVAL_MIN - 20));
    before_a = started(1'b0);
    write_register(1'b0, CH_TRIGGER_FIRE, 32'h1);
    s = access_time;
    if (s >= first + 8 * INTERVAL_MIN)
      fail("holdoff_free_running: the software trigger came too late for the test");
    wait_until(1'b0, first + 8 * (INTERVAL_MIN + 4));
    write_register(1'b0, CH_TRIGGER_FIRE, 32'h1);
    s = access_time;
    expected_skip[0]++;
    expect_start(1'b0, before_a, s, "holdoff_free_running");
    check_counts(1'b0, "holdoff_free_running");

    // free-running starts pass the holdoff: a new interval whose first
    // multiple comes 60 words after the write
    write_register(1'b0, CH_RECORD_INTERVAL, 2 * INTERVAL_MIN);
    #1000;
    set_trigger(1'b0, 0, 1'b0, 1'b0, 0);
    #2000;
    before_a = started(1'b0);
    while (started(1'b0) == before_a)
      @(posedge cap_a_clk);
    first = start_of(1'b0, before_a);
    t = now(1'b0) + 8 * 60;
    write_register(1'b0, CH_RECORD_INTERVAL, 32'(t / 8));
    if (t >= first + 16 * INTERVAL_MIN || t < access_time + 8 * 52)
      fail("free_running_interval: the interval write came too late for the test");
    wait_until(1'b0, t + 16);
    write_register(1'b0, CH_RECORD_INTERVAL, INTERVAL_MIN);
    wait_until(1'b0, t + 8 * 48);
    expect_no_start(1'b0, before_a + 1, "free_running_interval");
    expected_skip[0]++;
    check_counts(1'b0, "free_running_interval");
    expect_start(1'b0, before_a + 1, first + 16 * INTERVAL_MIN, "free_running_interval");

    // and a free-running point 20 words after a leader's own start, with
    // the mode changed once the start is decided
    first = first + 16 * INTERVAL_MIN;
    set_trigger(1'b0, 1, 1'b0, 1'b0, 0);
    wait_until(1'b0, first + 8 * (2 * INTERVAL_MIN - 20));
    before_a = started(1'b0);
    write_register(1'b0, CH_TRIGGER_FIRE, 32'h1);
    s = access_time;
    repeat (6) @(posedge cap_a_clk);
    set_trigger(1'b0, 0, 1'b0, 1'b0, 0);
    if (s < first + 8 * INTERVAL_MIN || access_time >= first + 16 * INTERVAL_MIN - 8)
      fail("free_running_after_trigger: the writes came too late for the test");
    expected_skip[0]++;
    expect_start(1'b0, before_a, s, "free_running_after_trigger");
    wait_until(1'b0, first + 16 * INTERVAL_MIN + 8 * 48);
    expect_no_start(1'b0, before_a + 1, "free_running_after_trigger");
    check_counts(1'b0, "free_running_after_trigger");
    expect_start(1'b0, before_a + 1, first + 24 * INTERVAL_MIN, "free_running_after_trigger");

    // received times on B, offered directly: W is B's time base in the
    // cycle the time is taken
    set_trigger(1'b0, 0, 1'b0, 1'b0, 0);
    set_trigger(1'b1, 2, 1'b0, 1'b0, 0);
    direct_b = 1'b1;
    #2000;

    before_b = started(1'b1);
    offer_b(0);
    expect_start(1'b1, before_b, taken_at, "received_in_range");
    check_trigger_time(1'b1, taken_at, "received_in_range");

    #2000;
    before_b = started(1'b1);
    offer_b(-128);
    expect_start(1'b1, before_b, taken_at - 128, "received_boundary");
    check_trigger_time(1'b1, taken_at - 128, "received_boundary");
    if (owner_b.last_lead != 13 + shift("notice_lead"))
      fail($sformatf("notice_lead: B start at the late limit noticed %0d cycles before its first write, expected 13",
                     owner_b.last_lead));

    // one word past the limit, and the old limit of W - 224
    #2000;
    before_b = started(1'b1);
    offer_b(-136);
    expected_late[1]++;
    #1000;
    offer_b(-224);
    expected_late[1]++;
    #1000;
    expect_no_start(1'b1, before_b, "received_late");
    check_counts(1'b1, "received_late");

    #2000;
    before_b = started(1'b1);
    offer_b(8 * INTERVAL_MIN);
    expect_start(1'b1, before_b, taken_at + 8 * INTERVAL_MIN, "received_far");
    check_trigger_time(1'b1, taken_at + 8 * INTERVAL_MIN, "received_far");

    #2000;
    before_b = started(1'b1);
    offer_b(8 * INTERVAL_MIN + 8);
    expected_early[1]++;
    #2000;
    expect_no_start(1'b1, before_b, "received_early");
    check_counts(1'b1, "received_early");

    // inside the holdoff, then exactly one interval after the last start
    #2000;
    before_b = started(1'b1);
    offer_b(0);
    first = taken_at;
    repeat (20) @(posedge cap_b_clk);
    offer_b_time(first + 8 * INTERVAL_MIN - 8);
    expected_skip[1]++;
    repeat (20) @(posedge cap_b_clk);
    offer_b_time(first + 8 * INTERVAL_MIN);
    expect_start(1'b1, before_b, first, "received_holdoff");
    expect_start(1'b1, before_b + 1, first + 8 * INTERVAL_MIN, "received_holdoff");
    check_counts(1'b1, "received_holdoff");

    // a follower with a longer interval than the leader still takes a time
    // one image minimum after its last received start
    write_register(1'b1, CH_RECORD_INTERVAL, 2 * INTERVAL_MIN);
    #2000;
    before_b = started(1'b1);
    offer_b(0);
    first = taken_at;
    repeat (20) @(posedge cap_b_clk);
    offer_b_time(first + 8 * INTERVAL_MIN);
    expect_start(1'b1, before_b, first, "received_other_interval");
    expect_start(1'b1, before_b + 1, first + 8 * INTERVAL_MIN, "received_other_interval");
    check_counts(1'b1, "received_other_interval");
    write_register(1'b1, CH_RECORD_INTERVAL, INTERVAL_MIN);
    wait_until(1'b1, first + 16 * INTERVAL_MIN);

    // with records disabled, then unsynchronized
    #2000;
    before_b = started(1'b1);
    write_register(1'b1, CH_CAP_CTRL, 32'h0);
    offer_b(0);
    expected_unsync[1]++;
    write_register(1'b1, CH_CAP_CTRL, 32'h1);
    #500;
    @(posedge clk_control) align_arm_b <= 1'b1;
    @(posedge clk_control) align_arm_b <= 1'b0;
    #200;
    offer_b(0);
    expected_unsync[1]++;
    #1000;
    expect_no_start(1'b1, before_b, "received_unsync");
    check_counts(1'b1, "received_unsync");
    resync(1'b1, 1'b1);
    #3000;

    // ignored and counted by a channel that is not a follower
    for (int mode = 0; mode < 2; mode++) begin
      set_trigger(1'b1, mode, 1'b0, 1'b0, 0);
      #1000;
      offer_b(0);
      #1000;
      check_counts(1'b1, "received_ignored");
      check_trigger_time(1'b1, first + 8 * INTERVAL_MIN, "received_ignored");
    end

    // A leads and B follows through the handshake: both start on the
    // sample of A's event
    set_trigger(1'b1, 2, 1'b0, 1'b0, 0);
    direct_b = 1'b0;
    set_trigger(1'b0, 1, 1'b1, 1'b0, 0);
    #2000;
    t = (now(1'b0) / 8 + 200) * 8 + 4;
    edge_at(t, LOW, HIGH);
    before_a = started(1'b0);
    before_b = started(1'b1);
    expect_start(1'b0, before_a, t - 4, "pair");
    expect_start(1'b1, before_b, t - 4, "pair");
    check_trigger_time(1'b0, t, "pair");
    check_trigger_time(1'b1, t - 4, "pair");
    $display("%0t pair: B took the time %0d words after its start word entered the delay", $realtime,
             handshake_words);
    check_counts(1'b0, "pair");
    check_counts(1'b1, "pair");

    // with B's capture in reset the time is not sent, and A still records;
    // then every counter of A at its top, and one more time not sent
    hold_b = 1'b1;
    #500;
    before_a = started(1'b0);
    write_register(1'b0, CH_TRIGGER_FIRE, 32'h1);
    s = access_time;
    expected_unsent[0]++;
    expect_start(1'b0, before_a, s, "not_sent");
    check_counts(1'b0, "not_sent");
    before_a = started(1'b0);
    counters_to_top(1'b0);
    wait_until(1'b0, s + 8 * (INTERVAL_MIN + 8));
    write_register(1'b0, CH_TRIGGER_FIRE, 32'h1);
    expect_start(1'b0, before_a, access_time, "counter_saturation");
    check_counts(1'b0, "counter_saturation");
    hold_b = 1'b0;
    expected_ignored[1] = 0;
    delivered_base[1]   = delivered_b;
    expected_skip[1]   = 0;
    expected_late[1]   = 0;
    expected_early[1]  = 0;
    expected_unsync[1] = 0;
    #1000;
    set_trigger(1'b0, 0, 1'b0, 1'b0, 0);
    resync(1'b1, 1'b1);
    #3000;

    // the pattern never triggers: A leads on rising events at level 0, which
    // the ramp crosses at 128, then on falling ones, which the step from the
    // top of the ramp into the signal makes at 256
    for (int falling = 0; falling < 2; falling++) begin
      set_trigger(1'b0, 1, 1'b1, falling[0], 0);
      #1000;
      before_a = started(1'b0);
      resync(1'b1, 1'b1);
      #1000;
      expect_no_start(1'b0, before_a, "pattern_event");
    end
    check_counts(1'b0, "pattern_event");

    // a software trigger on A and a received time on B in the pattern are
    // held off
    set_trigger(1'b0, 1, 1'b0, 1'b0, 0);
    direct_b = 1'b1;
    #1000;
    before_a = started(1'b0);
    before_b = started(1'b1);
    @(posedge clk_control);
    align_arm_a <= 1'b1;
    align_arm_b <= 1'b1;
    @(posedge clk_control);
    align_arm_a <= 1'b0;
    align_arm_b <= 1'b0;
    #500;
    pattern_starts[pattern_count] = 2 * bit_index + PATTERN_DELAY;
    pattern_count++;
    wait (capture_a.word_valid && capture_b.word_valid);
    write_register(1'b0, CH_TRIGGER_FIRE, 32'h1);
    s = access_time;
    offer_b_time(8);
    if (s >= 248 || taken_at > 232)
      fail("pattern_software: the trigger and the time came too late for the test");
    expected_skip[0]++;
    expected_skip[1]++;
    #2000;
    expect_no_start(1'b0, before_a, "pattern_software");
    expect_no_start(1'b1, before_b, "pattern_received");
    check_counts(1'b0, "pattern_software");
    check_counts(1'b1, "pattern_received");
    set_trigger(1'b0, 0, 1'b0, 1'b0, 0);

    // the holdoff counts on in words across a resync: a long interval on B,
    // a software trigger of B as a leader, B made a follower, a resync, a time
    // at once, then one word before the end of the holdoff and exactly at it,
    // placed by B's cycles
    direct_b = 1'b1;
    write_register(1'b1, CH_RECORD_INTERVAL, 1024);
    set_trigger(1'b1, 1, 1'b0, 1'b0, 0);
    #2000;
    before_b = started(1'b1);
    write_register(1'b1, CH_TRIGGER_FIRE, 32'h1);
    holdoff_end = access_cycle + 1024;
    s = access_time;
    repeat (6) @(posedge cap_b_clk);
    set_trigger(1'b1, 2, 1'b0, 1'b0, 0);
    expect_start(1'b1, before_b, s, "holdoff_resync");
    resync(1'b1, 1'b1);
    #1000;
    before_b = started(1'b1);
    offer_b(0);
    expected_skip[1]++;
    #500;
    offer_b_word(holdoff_end - 1);
    expected_skip[1]++;
    #500;
    offer_b_word(holdoff_end);
    s = longint'(direct_time);
    if (s - taken_at > 8 * 1024)
      fail("holdoff_resync: the last time came too early for the test");
    expect_start(1'b1, before_b, s, "holdoff_resync");
    check_counts(1'b1, "holdoff_resync");

    // every counter of B at its top, then a late, an early, a held-off and
    // an unsynchronized time
    counters_to_top(1'b1);
    offer_b(-136);
    #500;
    offer_b(8 * 1024 + 8);
    #500;
    offer_b(0);
    repeat (20) @(posedge cap_b_clk);
    offer_b(0);
    #500;
    write_register(1'b1, CH_CAP_CTRL, 32'h0);
    offer_b(0);
    write_register(1'b1, CH_CAP_CTRL, 32'h1);
    #1000;
    check_counts(1'b1, "counter_saturation");

    // and a time ignored while B is not a follower
    set_trigger(1'b1, 0, 1'b0, 1'b0, 0);
    offer_b(0);
    #500;
    check_counts(1'b1, "ignored_saturation");
    set_trigger(1'b1, 2, 1'b0, 1'b0, 0);

    // SKIP_NO_BUFFER saturates: A free-running with its grants withheld,
    // the count put just below its top, then at least two skipped starts
    owner_a.withhold = 1'b1;
    wait (!capture_a.holding);
    @(negedge cap_a_clk);
    `PRESET_COUNT(capture_a, CH_SKIP_NO_BUFFER, 32'hFFFFFFFE)
    @(negedge cap_a_clk);
    #(4 * 8 * INTERVAL_MIN * 1ns);
    check_count(1'b0, CH_SKIP_NO_BUFFER, "SKIP_NO_BUFFER", -1 + shift("skip_saturation"), "skip_saturation");
    owner_a.withhold = 1'b0;

    // free-running again on both, once B's holdoff has ended
    wait_until(1'b1, s + 8 * 1024);
    set_trigger(1'b1, 0, 1'b0, 1'b0, 0);
    write_register(1'b1, CH_RECORD_INTERVAL, INTERVAL_MIN);
    #3000;
    before_a = started(1'b0);
    before_b = started(1'b1);
    #4000;
    for (int channel = 0; channel < 2; channel++) begin
      int count;
      count = started(channel[0]) - (channel == 0 ? before_a : before_b);
      if (count < 5)
        fail($sformatf("free-running again: %0d records on %s", count, channel == 0 ? "A" : "B"));
      for (int i = (channel == 0 ? before_a : before_b); i < started(channel[0]); i++)
        if (start_of(channel[0], i) % (8 * INTERVAL_MIN) != 8 * shift("free_running")
            || (i > (channel == 0 ? before_a : before_b)
                && start_of(channel[0], i) != start_of(channel[0], i - 1) + 8 * INTERVAL_MIN))
          fail($sformatf("free-running again: %s record %0d starts at %0d", channel == 0 ? "A" : "B", i,
                         start_of(channel[0], i)));
    end
    check_counts(1'b0, "free_running");
    check_counts(1'b1, "free_running");

    // end
    for (int i = 0; i < CHECKS; i++)
      if (check_runs[i] == 0)
        fail($sformatf("check %s never ran", check_names[i]));
    if (wrong != "" && errors == 0)
      fail($sformatf("+wrong=%s names no check", wrong));
    $display("records A %0d, B %0d, words checked A %0d, B %0d", started(1'b0), started(1'b1), owner_a.words,
             owner_b.words);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule

module record_check #(
  parameter string NAME      = "A",
  parameter bit    CHANNEL_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  output logic        link_up,
  input  logic        notice_valid,
  output logic        notice_ready,
  input  logic [1:0]  notice_kind,
  input  logic        notice_buffer,
  input  logic [47:0] notice_start,
  input  logic [4:0]  notice_flags,
  output logic        grant_valid,
  output logic        grant_buffer,
  input  logic        wr_en,
  input  logic        wr_buffer,
  input  logic [11:0] wr_addr,
  input  logic [63:0] wr_data
);

  localparam logic [1:0] NOTICE_REQUEST = 2'd0;
  localparam logic [1:0] NOTICE_START   = 2'd1;

  // samples from the time base in which the start word enters the delay
  // to the first buffer write
  localparam int WRITE_LATENCY = 8 * 34;

  int     starts, words;
  longint time_now;

  // grants can be withheld, and the cycles from each start notice to the
  // first write of its record are kept
  logic   withhold, pending;
  longint cycles, notice_cycle [2];
  int     last_lead;
  longint start_times [64];
  longint record_start [2];
  longint record_epoch [2];
  logic   next_buffer;

  initial begin
    starts       = 0;
    words        = 0;
    link_up      = 1'b0;
    grant_valid  = 1'b0;
    grant_buffer = 1'b0;
    next_buffer  = 1'b0;
    withhold     = 1'b0;
    pending      = 1'b0;
    cycles       = 0;
    last_lead    = -1;
  end

  always @(posedge clk)
    cycles <= cycles + 1;

  function automatic logic [7:0] expected_sample(input int i);
    return trigger_tb.sample_at(record_epoch[wr_buffer], record_start[wr_buffer] + 8 * wr_addr + i)
           + 8'(trigger_tb.shift("record_data"));
  endfunction

  // every start notice is taken a cycle late, so capture must hold its start
  // time while the notice waits
  logic start_waited;

  assign notice_ready = !(notice_valid && notice_kind == NOTICE_START) || start_waited;
  assign time_now     = CHANNEL_B ? longint'(trigger_tb.capture_b.time_base) : longint'(trigger_tb.capture_a.time_base);

  always @(posedge clk)
    if (rst) begin
      link_up      <= 1'b0;
      grant_valid  <= 1'b0;
      pending      <= 1'b0;
      start_waited <= 1'b0;
    end else begin
      link_up      <= 1'b1;
      grant_valid  <= 1'b0;
      start_waited <= notice_valid && notice_kind == NOTICE_START && !start_waited;
      if (notice_valid && notice_kind == NOTICE_REQUEST)
        pending <= 1'b1;
      if ((pending || (notice_valid && notice_kind == NOTICE_REQUEST)) && !withhold) begin
        pending      <= 1'b0;
        grant_valid  <= 1'b1;
        grant_buffer <= next_buffer;
        next_buffer  <= !next_buffer;
      end
      // the lead counts from the cycle in which the notice is first offered
      if (notice_valid && notice_kind == NOTICE_START && !start_waited)
        notice_cycle[notice_buffer] <= cycles;
      if (notice_valid && notice_ready && notice_kind == NOTICE_START) begin
        start_times[starts % 64]     <= longint'(notice_start);
        starts                       <= starts + 1;
        record_start[notice_buffer] <= longint'(notice_start);
        record_epoch[notice_buffer] <= CHANNEL_B ? trigger_tb.epoch_b : trigger_tb.epoch_a;
      end

      // every word against the samples sent, and the first one written
      // exactly when the start word leaves the delay
      if (wr_en && wr_addr == 0) begin
        last_lead <= int'(cycles - notice_cycle[wr_buffer]);
        if (cycles - notice_cycle[wr_buffer] < longint'(13 + trigger_tb.shift("notice_lead")))
          trigger_tb.fail($sformatf("notice_lead: %s record at %0d noticed %0d cycles before its first write", NAME,
                                    record_start[wr_buffer], cycles - notice_cycle[wr_buffer]));
      end

      if (wr_en) begin
        words <= words + 1;
        for (int i = 0; i < 8; i++)
          if (wr_data[8 * i +: 8] !== expected_sample(i)) begin
            trigger_tb.fail($sformatf("%s record at %0d word %0d sample %0d: %02h, expected %02h", NAME,
                                      record_start[wr_buffer], wr_addr, i, wr_data[8 * i +: 8], expected_sample(i)));
            break;
          end
        if (wr_addr == 0 && time_now - record_start[wr_buffer]
                            != longint'(WRITE_LATENCY + 8 * trigger_tb.shift("record_latency")))
          trigger_tb.fail($sformatf("%s record at %0d written at time %0d, %0d samples after its start", NAME,
                                    record_start[wr_buffer], time_now, time_now - record_start[wr_buffer]));
      end
    end

endmodule
