module capture
  import sda_regs_pkg::*;
#(
  parameter int RECORD_INTERVAL_MIN = 5000
) (
  // pins
  input  logic        adc_dclk,
  input  logic [15:0] adc_data,

  // gearing, from the buffer owner
  input  logic        eclk_stop,
  input  logic        divider_reset,

  // capture clock and resets
  output logic        clk,
  input  logic        rst_in,
  input  logic        rst_datapath_in,

  // link to the buffer owner
  input  logic        link_up,
  output logic        notice_valid,
  input  logic        notice_ready,
  output logic [1:0]  notice_kind,
  output logic        notice_buffer,
  output logic [31:0] notice_record,
  output logic [47:0] notice_start_time,
  output logic [4:0]  notice_flags,
  output logic [11:0] notice_blocks,
  input  logic        grant_valid,
  input  logic        grant_buffer,

  // record buffer write port
  output logic        wr_en,
  output logic        wr_buffer,
  output logic [11:0] wr_addr,
  output logic [63:0] wr_data,

  // time base for the comparison
  output logic [7:0]  word_count,
  output logic        channel_synchronized,

  // trigger times to and from the other channel
  output logic        trigger_out_valid,
  input  logic        trigger_out_ready,
  output logic [47:0] trigger_out_time,
  input  logic        trigger_in_valid,
  input  logic [47:0] trigger_in_time,

  // control domain events
  input  logic        clk_control,
  input  logic        rst_control_in,
  input  logic        align_arm,
  output logic        resync_request,

  // register slave
  input  logic        reg_req,
  input  logic        reg_we,
  // the bridge routes by the upper address bits, so only the offset in the
  // channel block is decoded here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata
);

  // unit copies of the region resets; the capture clock stops, so its copies
  // assert at once
  logic rst, rst_control;
  // the datapath reset is also sampled, to refuse register accesses and to
  // see a clock stop begin
  /* verilator lint_off SYNCASYNCNET */
  logic rst_datapath;
  /* verilator lint_on SYNCASYNCNET */

  reset_copy #(.ASYNC_ASSERT(1'b1)) settings_reset (.clk, .rst_in, .rst);

  reset_copy #(.ASYNC_ASSERT(1'b1)) datapath_reset (.clk, .rst_in(rst_datapath_in), .rst(rst_datapath));

  reset_copy control_reset (.clk(clk_control), .rst_in(rst_control_in), .rst(rst_control));

  localparam logic [1:0] NOTICE_REQUEST = 2'd0;
  localparam logic [1:0] NOTICE_START   = 2'd1;
  localparam logic [1:0] NOTICE_END     = 2'd2;

  localparam int FLAG_ABORTED        = 1;
  localparam int FLAG_UNSYNCHRONIZED = 2;
  localparam int FLAG_RESYNC         = 3;

  localparam int DELAY_WORDS = 32;

  // a received start word more than this many words behind the word that
  // enters the delay at the window compare is late: its record could not be
  // announced 14 cycles before its first write
  localparam int LATE_WORDS = 18;

  // the start of a record is decided where a word enters the delay, and
  // at most one start may be in the delay at a time
  if (RECORD_INTERVAL_MIN < 64) begin : interval_check
    $error("capture: RECORD_INTERVAL_MIN must be at least 64");
  end

  // input gearing
  logic edge_clock;

  ECLKSYNCB edge_sync (
    .ECLKI(adc_dclk),
    .STOP(eclk_stop),
    .ECLKO(edge_clock)
  );

  CLKDIVF #(
    .DIV("2.0"),
    .GSR("DISABLED")
  ) divider (
    .CLKI(edge_clock),
    .RST(divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX(clk)
  );

  logic [15:0][3:0] pair_bits;

  for (genvar pair = 0; pair < 16; pair++) begin : lane
    logic       delayed;
    logic [3:0] bits;

    // the data is delayed by the edge clock's insertion delay, which the
    // setup and hold figures of the gearing assume
    DELAYG #(
      .DEL_MODE("ECLK_CENTERED")
    ) input_delay (
      .A(adc_data[pair]),
      .Z(delayed)
    );

    IDDRX2F #(
      .GSR("DISABLED")
    ) deserializer (
      .D(delayed),
      .SCLK(clk),
      .ECLK(edge_clock),
      .RST(divider_reset),
      .ALIGNWD(1'b0),
      .Q0(bits[0]),
      .Q1(bits[1]),
      .Q2(bits[2]),
      .Q3(bits[3])
    );

    assign pair_bits[pair] = bits;
  end

  // raw word, sample 2i from the even bus and 2i+1 from the odd bus
  logic [7:0][7:0] raw_next;

  for (genvar i = 0; i < 4; i++) begin : sample_pair
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : code_bit
      assign raw_next[2 * i][bit_index]     = pair_bits[bit_index][i];
      assign raw_next[2 * i + 1][bit_index] = pair_bits[8 + bit_index][i];
    end
  end

  logic [7:0][7:0] raw, raw_previous;

  always_ff @(posedge clk) begin
    raw          <= raw_next;
    raw_previous <= raw;
  end

  // pattern search over the last two raw words
  logic [15:0][7:0] window, window_delayed;
  logic [7:0]       found, confirmed;

  assign window = {raw, raw_previous};

  always_comb
    for (int p = 0; p < 8; p++) begin
      found[p]     = 1'b1;
      confirmed[p] = 1'b1;
      for (int i = 0; i < 8; i++) begin
        found[p]     = found[p] && window[p + i] == 8'(i);
        confirmed[p] = confirmed[p] && window[p + i] == 8'(8 + i);
      end
    end

  logic [7:0] found_1, found_2, confirmed_1;

  always_ff @(posedge clk) begin
    window_delayed <= window;
    found_1        <= found;
    found_2        <= found_1;
    confirmed_1    <= confirmed;
  end

  logic [7:0] hits;
  logic       hit;
  logic [2:0] hit_offset;

  always_comb begin
    hits       = found_2 & confirmed_1;
    hit_offset = '0;
    for (int p = 7; p >= 0; p--)
      if (hits[p])
        hit_offset = 3'(p);
  end

  // alignment state
  logic       armed, armed_event;
  logic [2:0] offset;

  assign hit = armed && (hits != '0);

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      armed        <= 1'b0;
      channel_synchronized <= 1'b0;
      offset       <= '0;
    end else if (armed_event) begin
      armed        <= 1'b1;
      channel_synchronized <= 1'b0;
    end else if (hit) begin
      armed        <= 1'b0;
      channel_synchronized <= 1'b1;
      offset       <= hit_offset;
    end

  // aligned word, with the msb of each code inverted; it is taken from the
  // windows two cycles back, so the word that confirms the pattern (codes
  // 8 to 15) is selected with the new offset one cycle after the hit and
  // gets time 8
  logic [15:0][7:0] window_delayed_2;
  logic [7:0][7:0]  aligned;
  logic [47:0]      time_base;
  logic             hit_1;

  always_ff @(posedge clk) begin
    window_delayed_2 <= window_delayed;
    for (int i = 0; i < 8; i++)
      aligned[i] <= window_delayed_2[4'(offset) + 4'(i)] ^ 8'h80;
  end

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      hit_1     <= 1'b0;
      time_base <= '0;
    end else begin
      hit_1 <= hit;
      if (hit_1)
        time_base <= 48'd8;
      else
        time_base <= time_base + 48'd8;
    end

  assign word_count = time_base[10:3];

  // settings
  logic        records_enabled, auto_resync;
  logic [11:0] record_blocks;
  logic [23:0] record_interval;
  logic [1:0]  trigger_mode;
  logic        event_enabled, falling_slope;
  logic [7:0]  trigger_level;

  // words to the next start point, a multiple of the interval in the time
  // base; an interval change finds the remainder of a word index 48 words
  // ahead by serial division and loads the count when that word arrives
  localparam int DIVIDE_LEAD = 48;

  logic        interval_changed;
  logic [23:0] interval_less_one, interval_less_two;
  logic        phase_valid;
  logic [23:0] countdown;
  logic        countdown_zero;
  logic        dividing;
  logic [5:0]  divide_step;
  logic [44:0] dividend;
  logic [23:0] remainder;
  logic [24:0] remainder_shifted;
  logic [23:0] remainder_next;
  logic [23:0] reload;

  assign remainder_shifted = {remainder, dividend[44]};
  assign remainder_next    = 24'(remainder_shifted >= 25'(record_interval) ? remainder_shifted - 25'(record_interval)
                                                                           : remainder_shifted);

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      phase_valid <= 1'b0;
      countdown   <= '0;
      countdown_zero <= 1'b1;
      dividing    <= 1'b0;
      divide_step <= '0;
      dividend    <= '0;
      remainder   <= '0;
      reload      <= '0;
    end else if (hit_1) begin
      phase_valid <= 1'b1;
      countdown   <= interval_less_one;
      countdown_zero <= interval_less_one == '0;
      dividing    <= 1'b0;
    end else if (interval_changed && channel_synchronized) begin
      phase_valid <= 1'b0;
      dividing    <= 1'b1;
      divide_step <= '0;
      dividend    <= time_base[47:3] + 45'(DIVIDE_LEAD);
      remainder   <= '0;
    end else if (dividing) begin
      divide_step <= divide_step + 6'd1;
      if (divide_step < 6'd45) begin
        dividend  <= dividend << 1;
        remainder <= remainder_next;
      end
      if (divide_step == 6'd45)
        reload <= remainder == '0 ? '0 : record_interval - remainder;
      if (divide_step == 6'(DIVIDE_LEAD - 2)) begin
        dividing    <= 1'b0;
        phase_valid <= 1'b1;
        countdown   <= reload;
        countdown_zero <= reload == '0;
      end
    end else if (phase_valid) begin
      countdown      <= countdown == '0 ? interval_less_one : countdown - 24'd1;
      countdown_zero <= countdown == '0 ? interval_less_one == '0 : countdown == 24'd1;
    end

  // a word has a valid time from the second cycle after the alignment hit.
  // The flag is loaded from the hit and the arm event that set
  // channel_synchronized and hit_1, so the many trigger and start enables that
  // read it start at a register.
  logic word_valid, word_valid_1, triggers_allowed;

  assign triggers_allowed = word_valid && records_enabled;

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      word_valid   <= 1'b0;
      word_valid_1 <= 1'b0;
    end else begin
      word_valid   <= channel_synchronized && !armed_event && !hit;
      word_valid_1 <= word_valid;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst_datapath && word_valid !== (channel_synchronized && !hit_1))
      $error("capture: the word valid flag differs from the alignment state");
`endif

  // free-running start marks, taken where the word enters the delay; a
  // point inside the holdoff is skipped, which only a change of the interval
  // or of the mode can cause
  logic free_running, leader, follower;
  logic free_point, holdoff_passed, start_mark, free_skip;
  logic signed [26:0] holdoff_words;

  assign leader       = trigger_mode == 2'd1;
  assign follower     = trigger_mode == 2'd2;
  assign free_running = !leader && !follower;

  assign free_point = free_running && triggers_allowed && phase_valid && countdown_zero;
  logic holdoff_below;

  assign start_mark     = free_point && holdoff_passed;
  assign free_skip      = free_point && !holdoff_passed;

  // the alignment pattern (times 0 to 255) never triggers, and neither does
  // the first sample after it, whose sample before is the top of the ramp
  logic pattern_last, pattern_passed, pattern_first;

  assign pattern_last = time_base[47:3] == 45'd31;

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      pattern_passed <= 1'b0;
      pattern_first  <= 1'b0;
    end else begin
      pattern_first <= pattern_last && !hit && !hit_1;
      if (hit || hit_1)
        pattern_passed <= 1'b0;
      else if (pattern_last)
        pattern_passed <= 1'b1;
    end

  // event trigger: level compare of the word entering the delay, then the
  // first crossing against the sample before it; the sample before is
  // compared again with the level of the new word, so a change of the level
  // makes no crossing
  logic [7:0]  level_reached, level_reached_1, level_before, crossing;
  logic [7:0]  last_sample;
  logic        last_level_reached;
  logic        event_armed_1, first_armed_1, fire_1, fire_request;
  logic [44:0] own_time_1;
  logic [2:0]  first_crossing;
  logic        own_next;

  always_comb
    for (int i = 0; i < 8; i++)
      level_reached[i] = $signed(aligned[i]) >= $signed(trigger_level);

  assign level_before = {level_reached_1[6:0], last_level_reached};
  assign crossing     = (falling_slope ? level_before & ~level_reached_1 : ~level_before & level_reached_1)
                        & {7'h7F, first_armed_1};

  always_comb begin
    first_crossing = '0;
    for (int i = 7; i >= 0; i--)
      if (crossing[i])
        first_crossing = 3'(i);
  end

  assign own_next = leader && (fire_1 || (event_armed_1 && crossing != '0));

  always_ff @(posedge clk) begin
    level_reached_1    <= level_reached;
    last_sample        <= aligned[7];
    last_level_reached <= $signed(last_sample) >= $signed(trigger_level);
    own_time_1         <= time_base[47:3];
  end

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      event_armed_1 <= 1'b0;
      first_armed_1 <= 1'b0;
      fire_1        <= 1'b0;
    end else begin
      event_armed_1 <= leader && event_enabled && triggers_allowed && word_valid_1 && pattern_passed;
      first_armed_1 <= !pattern_first;
      fire_1        <= leader && triggers_allowed && fire_request;
    end

  // one candidate a cycle, own or received, as the words from the word that
  // enters the delay in the next cycle to its start word; a received time
  // less that word is split so that each carry chain is about half the
  // width, and an own start, whose word entered two cycles earlier, is put
  // in the same form
  logic [47:0] received_time, candidate_time;
  logic        received_1, received_allowed_1;
  logic        candidate_valid, candidate_own, candidate_taken_allowed;
  logic        low_carry;
  logic [23:0] low_sum;
  logic        difference_borrow;
  logic [23:0] difference_low;
  logic [20:0] difference_high;

  assign {low_carry, low_sum} = {1'b0, received_time[26:3]} + {1'b0, ~time_base[26:3]};

  always_ff @(posedge clk) begin
    if (trigger_in_valid)
      received_time <= trigger_in_time;
    if (own_next) begin
      candidate_time    <= {own_time_1, first_crossing & {3{!fire_1}}};
      difference_borrow <= 1'b1;
      difference_low    <= 24'hFFFFFE;
      difference_high   <= '0;
    end else begin
      candidate_time    <= received_time;
      difference_borrow <= !low_carry;
      difference_low    <= low_sum;
      difference_high   <= received_time[47:27] - time_base[47:27];
    end
  end

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      received_1              <= 1'b0;
      received_allowed_1      <= 1'b0;
      candidate_valid         <= 1'b0;
      candidate_own           <= 1'b0;
      candidate_taken_allowed <= 1'b0;
    end else begin
      received_1              <= trigger_in_valid;
      received_allowed_1      <= triggers_allowed;
      candidate_valid         <= own_next || (received_1 && follower);
      candidate_own           <= own_next;
      candidate_taken_allowed <= own_next || received_allowed_1;
    end

  // the candidate's words from the word entering the delay now; inside the
  // window the high part less the borrow is 0 or -1, so its sign is bit 0
  // against the borrow, and outside it the time is discarded and the words
  // do not matter
  localparam logic [26:0] HOLDOFF_FLOOR = 27'h4000000;

  logic              high_zero, high_ones, candidate_negative, candidate_sign;
  logic              candidate_late, candidate_early, candidate_allowed;
  logic signed [26:0] candidate_words;

  assign high_zero          = difference_borrow ? difference_high == 21'd1 : difference_high == '0;
  assign high_ones          = difference_borrow ? difference_high == '0 : difference_high == '1;
  assign candidate_negative = difference_high[20] ^ (difference_borrow && difference_high[19:0] == '0);
  assign candidate_sign     = difference_high[0] ^ difference_borrow;
  assign candidate_words    = {{3{candidate_sign}}, difference_low};

  assign candidate_late    = candidate_negative
                             && !(high_ones && candidate_words[23:5] == '1
                                  && candidate_words[4:0] >= 5'(32 - LATE_WORDS));
  assign candidate_early   = !candidate_negative && !(high_zero && candidate_words[23:0] < interval_less_one);
  assign candidate_allowed = candidate_taken_allowed && triggers_allowed;

  // the judgement in the order of the specification; the holdoff is judged
  // for both outcomes of the decision that is being made now. A received
  // start holds off by the image minimum, because the leader has already
  // applied its own interval to the times it sends.
  localparam logic [23:0] RECEIVED_REACH = 24'(RECORD_INTERVAL_MIN - 2);

  logic              decision_valid, decision_own, decision_go, decision_unsync, decision_late, decision_early;
  logic              decision_inside, decision_clear, decision_clear_after;
  logic [23:0]       decision_words;
  logic signed [26:0] decision_reach;
  logic [47:0]       decision_time;

  always_ff @(posedge clk) begin
    decision_own         <= candidate_own;
    decision_go          <= candidate_allowed && !candidate_late && !candidate_early;
    decision_unsync      <= !candidate_allowed;
    decision_late        <= candidate_allowed && candidate_late;
    decision_early       <= candidate_allowed && !candidate_late && candidate_early;
    decision_inside      <= candidate_sign || candidate_words[23:1] == '0;
    decision_clear       <= candidate_words >= holdoff_words;
    decision_clear_after <= candidate_words > decision_reach;
    decision_words       <= candidate_words[23:0];
    decision_reach       <= candidate_words + $signed({3'd0, candidate_own ? interval_less_two : RECEIVED_REACH});
    decision_time        <= candidate_time;
  end

  // decision; its counts, the trigger time and the send follow a cycle later
  logic judged, accepted_last, holdoff_clear, accept;
  logic sending, skipped, free_skipped, discarded_unsync, discarded_late, discarded_early;
  logic [47:0] decided_time;

  // times and own triggers that the mode drops, up to three in one cycle
  logic       received_ignored, own_dropped, decision_dropped;
  logic [1:0] ignored;

  assign judged           = decision_valid && (decision_own ? leader : follower);
  assign received_ignored = received_1 && !follower;
  assign own_dropped      = !leader && (fire_1 || (event_armed_1 && crossing != '0));
  assign decision_dropped = decision_valid && !judged;
  assign holdoff_clear = accepted_last ? decision_clear_after : decision_clear;
  assign accept        = judged && decision_go && holdoff_clear;

  assign trigger_out_valid = sending;
  assign trigger_out_time  = {decided_time[47:3], 3'd0};

  always_ff @(posedge clk)
    decided_time <= decision_time;

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      sending          <= 1'b0;
      ignored          <= '0;
      skipped          <= 1'b0;
      free_skipped     <= 1'b0;
      discarded_unsync <= 1'b0;
      discarded_late   <= 1'b0;
      discarded_early  <= 1'b0;
    end else begin
      sending          <= accept && decision_own;
      ignored          <= 2'(received_ignored) + 2'(own_dropped) + 2'(decision_dropped);
      skipped          <= judged && decision_go && !holdoff_clear;
      free_skipped     <= free_skip;
      discarded_unsync <= judged && !decision_own && decision_unsync;
      discarded_late   <= judged && decision_late;
      discarded_early  <= judged && decision_early;
    end

  // holdoff end in words from the word entering now; it rests at the floor
  // once far in the past. It counts on through a resync, because a start
  // written before the resync still fills the buffer, and only a datapath
  // reset clears it. A resync holds off at least to the end of the pattern
  // (word 32), which the word after the alignment hit sees as 31.
  // The tests of the holdoff (at most 0, below 32) are flags loaded with the words, each
  // from the source that the words take, so that no compare of the words lies between the
  // words and their own enable. Compared at the words, the recursion missed the capture clock
  // through congested routes in full-device runs.
  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      decision_valid <= 1'b0;
      accepted_last  <= 1'b0;
      holdoff_words  <= HOLDOFF_FLOOR;
      holdoff_passed <= 1'b1;
      holdoff_below  <= 1'b1;
    end else begin
      decision_valid <= candidate_valid;
      accepted_last  <= accept;
      if (accept) begin
        holdoff_words  <= decision_reach;
        holdoff_passed <= decision_reach <= 27'sd0;
        holdoff_below  <= decision_reach < 27'sd32;
      end else if (start_mark) begin
        holdoff_words  <= $signed({3'd0, interval_less_one});
        holdoff_passed <= interval_less_one == '0;
        holdoff_below  <= interval_less_one < 24'd32;
      end else if (hit_1 && holdoff_below) begin
        holdoff_words  <= 27'sd31;
        holdoff_passed <= 1'b0;
        holdoff_below  <= 1'b1;
      end else if (holdoff_words[26:25] != 2'b10) begin
        holdoff_words  <= holdoff_words - 27'sd1;
        holdoff_passed <= holdoff_words <= 27'sd1;
        holdoff_below  <= holdoff_words < 27'sd33;
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst_datapath && (holdoff_passed !== (holdoff_words <= 27'sd0) || holdoff_below !== (holdoff_words < 27'sd32)))
      $error("capture: holdoff flags differ from the holdoff words");
`endif

  // accepted start waiting for its word: a word already inside the delay
  // begins by count, and a later word is marked when it enters, as a
  // free-running start is
  logic        inside_new, inside_armed, inside_begin;
  logic [4:0]  inside_count;
  logic        future_armed;
  logic [23:0] future_count;
  logic        future_due, inside_mark, entry_mark, trigger_mark;

  assign inside_mark  = inside_new && records_enabled;
  assign entry_mark   = future_due && word_valid && records_enabled;
  assign trigger_mark = inside_mark || entry_mark;

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      inside_new   <= 1'b0;
      inside_armed <= 1'b0;
      inside_count <= '0;
      inside_begin <= 1'b0;
      future_armed <= 1'b0;
      future_count <= '0;
      future_due   <= 1'b0;
    end else begin
      inside_new   <= accept && decision_inside;
      inside_begin <= inside_armed && inside_count == '0;
      if (accept && decision_inside) begin
        inside_armed <= 1'b1;
        inside_count <= decision_words[4:0] + 5'd30;
      end else if (inside_armed) begin
        inside_count <= inside_count - 5'd1;
        if (inside_count == '0)
          inside_armed <= 1'b0;
      end

      // the word enters when the count reaches 2, flagged a cycle ahead
      if (accept && !decision_inside) begin
        future_armed <= 1'b1;
        future_count <= decision_words[23:0];
        future_due   <= decision_words[23:0] == 24'd2;
      end else if (!word_valid || future_due) begin
        future_armed <= 1'b0;
        future_due   <= 1'b0;
      end else begin
        future_count <= future_count - 24'd1;
        future_due   <= future_armed && future_count == 24'd3;
      end
    end

  // trigger time
  logic [47:0] trigger_time;

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath)
      trigger_time <= '0;
    else if (accepted_last)
      trigger_time <= decided_time;

  // buffer held and record being written; a record is announced when its
  // start is marked, so the owner knows of it before the first word is
  // written, and writing begins when the marked word leaves the delay
  logic        holding, requested, announced, writing;
  logic        buffer;
  logic [11:0] write_address;
  logic [31:0] record_number;
  logic [47:0] record_start;
  logic [11:0] record_length, last_address;
  logic        write_last;
  logic [4:0]  record_flags;
  logic        start_pending, end_pending;
  logic        record_marks, record_begins, record_ends, record_aborts;
  logic        skip_start;
  logic        announced_inside;
  logic        delayed_start;
  logic [63:0] delayed_word;

  assign record_marks  = (start_mark || trigger_mark) && link_up && holding && !announced && !writing && !end_pending;
  assign skip_start    = (start_mark || trigger_mark) && !record_marks;
  assign record_begins = announced && (announced_inside ? inside_begin : delayed_start);
  assign record_ends   = writing && write_last;
  assign record_aborts = writing && !records_enabled && !record_ends;

  // Delay line in distributed memory, two halves of 16 words in series,
  // each read before it is written. The second half reads the entry after
  // the one it writes, which it wrote 15 cycles before, so a word leaves 32
  // cycles after it entered without a multiplexer between the halves.
  logic [63:0] delay_first [DELAY_WORDS / 2];
  logic [63:0] delay_second [DELAY_WORDS / 2];
  logic [63:0] delay_middle;
  logic [4:0]  delay_index;
  logic [3:0]  delay_ahead;

  // marks left in the memory from before a reset are ignored until it has
  // been written round once
  logic delay_filled;

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      delay_index  <= '0;
      delay_ahead  <= 4'd1;
      delay_filled <= 1'b0;
    end else begin
      delay_index <= delay_index + 5'd1;
      delay_ahead <= delay_ahead + 4'd1;
      if (delay_index == 5'(DELAY_WORDS - 1))
        delay_filled <= 1'b1;
    end

  always_ff @(posedge clk) begin
    delay_first[delay_index[3:0]]  <= aligned;
    delay_middle                   <= delay_first[delay_index[3:0]];
    delay_second[delay_index[3:0]] <= delay_middle;
    delayed_word                   <= delay_second[delay_ahead];
  end

  // the start mark is registered and written a cycle after its word, into
  // the entry that the word took, to keep the mark logic off the memory's
  // write port; it is still read 32 cycles after the word entered
  logic       mark_memory [DELAY_WORDS];
  logic       mark_1;
  logic [4:0] mark_index;

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      mark_1     <= 1'b0;
      mark_index <= '0;
    end else begin
      mark_1     <= record_marks && !inside_mark;
      mark_index <= delay_index;
    end

  always_ff @(posedge clk)
    mark_memory[mark_index] <= mark_1;

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath)
      delayed_start <= 1'b0;
    else
      delayed_start <= delay_filled && mark_memory[delay_index];

  // notices, in the order start, end, request
  always_comb begin
    notice_valid      = 1'b0;
    notice_kind       = NOTICE_REQUEST;
    if (start_pending) begin
      notice_valid = link_up;
      notice_kind  = NOTICE_START;
    end else if (end_pending) begin
      notice_valid = link_up;
      notice_kind  = NOTICE_END;
    end else if (link_up && !holding && !requested) begin
      notice_valid = 1'b1;
      notice_kind  = NOTICE_REQUEST;
    end
  end

  assign notice_buffer     = buffer;
  assign notice_record     = record_number;
  assign notice_start_time = record_start;
  assign notice_flags      = record_flags;
  assign notice_blocks     = record_length;

  wire notice_sent = notice_valid && notice_ready;

  logic count_start, count_skip;

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      holding         <= 1'b0;
      requested       <= 1'b0;
      announced       <= 1'b0;
      announced_inside <= 1'b0;
      writing         <= 1'b0;
      buffer          <= 1'b0;
      write_address   <= '0;
      record_number   <= '0;
      record_length   <= '0;
      last_address    <= '0;
      write_last      <= 1'b0;
      record_flags    <= '0;
      start_pending   <= 1'b0;
      end_pending     <= 1'b0;
      count_start     <= 1'b0;
      count_skip      <= 1'b0;
    end else begin
      // both counts follow their event by a cycle, to keep the start
      // decision off their enables
      count_start <= record_marks;
      count_skip  <= skip_start;

      if (!link_up) begin
        // the owner frees every buffer, so the record is dropped
        holding       <= 1'b0;
        requested     <= 1'b0;
        announced     <= 1'b0;
        writing       <= 1'b0;
        start_pending <= 1'b0;
        end_pending   <= 1'b0;
      end else begin
        if (notice_sent && notice_kind == NOTICE_REQUEST)
          requested <= 1'b1;

        if (grant_valid) begin
          holding   <= 1'b1;
          requested <= 1'b0;
          buffer    <= grant_buffer;
        end

        if (record_marks) begin
          announced       <= 1'b1;
          announced_inside <= inside_mark;
          record_length   <= record_blocks;
          last_address    <= record_blocks - 12'd2;
          record_flags    <= '0;
          start_pending   <= 1'b1;
        end

        // the last write is flagged a cycle ahead, so the end of a record
        // reaches its many enables and the aborted count from a register
        if (record_begins) begin
          announced     <= 1'b0;
          writing       <= 1'b1;
          write_address <= 12'd1;
          write_last    <= last_address == '0;
        end else if (writing) begin
          write_address <= write_address + 12'd1;
          write_last    <= write_address == last_address;
        end

        if ((announced || writing) && armed_event)
          record_flags <= record_flags | 5'(1 << FLAG_RESYNC) | 5'(1 << FLAG_UNSYNCHRONIZED);

        if (record_ends || record_aborts) begin
          writing     <= 1'b0;
          end_pending <= 1'b1;
          if (record_aborts)
            record_flags <= record_flags | 5'(1 << FLAG_ABORTED);
        end

        if (notice_sent && notice_kind == NOTICE_START)
          start_pending <= 1'b0;

        if (notice_sent && notice_kind == NOTICE_END) begin
          end_pending   <= 1'b0;
          holding       <= 1'b0;
          record_number <= record_number + 32'd1;
        end
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst_datapath && writing && write_last !== (write_address + 12'd1 == record_length))
      $error("capture: the last write flag differs from the write address");
`endif

  // The start time follows the start of the current word until a start notice
  // is pending, and holds until the notice is sent, which is the only time it
  // is read. Each group of its bits is enabled by a kept copy of start_pending,
  // so that the start decision reaches no wide enable.
  localparam int START_GROUPS = 4;

  logic                    start_next;
  logic [START_GROUPS-1:0] start_hold;
  logic [47:0]             start_value;

  assign start_next  = link_up && !(notice_sent && notice_kind == NOTICE_START) && (record_marks || start_pending);
  assign start_value = inside_mark ? {decided_time[47:3], 3'd0} : time_base;


  for (genvar g = 0; g < START_GROUPS; g++) begin : start_copy
    (* keep *) always_ff @(posedge clk or posedge rst_datapath)
      if (rst_datapath)
        start_hold[g] <= 1'b0;
      else
        start_hold[g] <= start_next;

    always_ff @(posedge clk or posedge rst_datapath)
      if (rst_datapath)
        record_start[12 * g +: 12] <= '0;
      else if (!start_hold[g])
        record_start[12 * g +: 12] <= start_value[12 * g +: 12];
  end

  // buffer write port
  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath)
      wr_en <= 1'b0;
    else
      wr_en <= link_up && (record_begins || (writing && !record_aborts));

  always_ff @(posedge clk) begin
    wr_buffer <= buffer;
    wr_addr   <= record_begins ? 12'd0 : write_address;
    wr_data   <= delayed_word;
  end

  // control domain events
  logic leaving_reset, resync_event;


  sync_event arm_sync (
    .src_clk(clk_control), .src_rst(rst_control), .src_pulse(align_arm),
    .dst_clk(clk), .dst_rst(rst_datapath), .dst_pulse(armed_event)
  );

  // the previous state of the datapath reset; it starts high so that the
  // first start after the domain reset is not taken for a clock stop
  logic datapath_was_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      datapath_was_reset <= 1'b1;
    else
      datapath_was_reset <= rst_datapath;

  assign leaving_reset = datapath_was_reset && !rst_datapath;
  assign resync_event  = leaving_reset && auto_resync;

  sync_event resync_sync (
    .src_clk(clk), .src_rst(rst), .src_pulse(resync_event),
    .dst_clk(clk_control), .dst_rst(rst_control), .dst_pulse(resync_request)
  );

  // registers
  logic        clock_stopped;
  logic [15:0] time_high, trigger_time_high;
  logic [11:0] blocks_limited;
  logic [23:0] interval_raised;
  logic        access, refused;

  // A request is first taken into local registers: one copy of the address
  // for the writes and the errors, and one per group of read words. The
  // transfer takes effect in the next cycle, where each group forms an and-or
  // of its words, and the answer follows a cycle later.
  localparam int READ_GROUPS = 2;

  logic                        request, request_write, request_held;
  logic [11:0]                 request_address;
  logic [23:0]                 request_data;
  logic [READ_GROUPS-1:0]      read_request;
  logic [READ_GROUPS-1:0][4:0] read_offset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request      <= 1'b0;
      request_held <= 1'b0;
    end else begin
      request      <= reg_req;
      request_held <= reg_req && rst_datapath;
    end

  (* keep *) always_ff @(posedge clk) begin
    request_write   <= reg_we;
    request_address <= reg_addr[11:0];
    request_data    <= reg_wdata[23:0];
  end

  // kept one per group, because synthesis would otherwise merge the copies
  for (genvar g = 0; g < READ_GROUPS; g++) begin : read_copy
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst)
        read_request[g] <= 1'b0;
      else
        read_request[g] <= reg_req && !reg_we && reg_addr[11:7] == '0 && reg_addr[1:0] == '0;

    (* keep *) always_ff @(posedge clk)
      read_offset[g] <= reg_addr[6:2];
  end

  assign refused        = request && (request_held || rst_datapath);
  assign access         = request && !refused;
  assign blocks_limited = request_data[11:0] < 12'd16 ? 12'd16
                          : request_data[11:0] > 12'd3072 ? 12'd3072 : request_data[11:0];
  assign interval_raised = request_data[23:0] < 24'(RECORD_INTERVAL_MIN) ? 24'(RECORD_INTERVAL_MIN)
                                                                        : request_data[23:0];
  assign fire_request   = access && request_write && request_address == CH_TRIGGER_FIRE[11:0] && request_data[0];

  // read words by group; offsets outside the block read 0
  function automatic logic [31:0] pick(input logic selected, input logic [31:0] value);
    return selected ? value : 32'd0;
  endfunction

  logic [READ_GROUPS-1:0][31:0] read_term;

  always_ff @(posedge clk) begin
    read_term[0] <= pick(read_request[0] && read_offset[0] == CH_CAP_CTRL[6:2],
                         {30'd0, auto_resync, records_enabled})
                  | pick(read_request[0] && read_offset[0] == CH_ALIGN_STATUS[6:2],
                         {23'd0, clock_stopped, 1'b0, offset, 2'd0, channel_synchronized, armed})
                  | pick(read_request[0] && read_offset[0] == CH_RECORD_BLOCKS[6:2], {20'd0, record_blocks})
                  | pick(read_request[0] && read_offset[0] == CH_RECORD_INTERVAL[6:2], {8'd0, record_interval})
                  | pick(read_request[0] && read_offset[0] == CH_TRIGGER_CTRL[6:2],
                         {16'd0, trigger_level, 4'd0, falling_slope, event_enabled, trigger_mode});

    read_term[1] <= pick(read_request[1] && read_offset[1] == CH_TIMEBASE_LO[6:2], time_base[31:0])
                  | pick(read_request[1] && read_offset[1] == CH_TIMEBASE_HI[6:2], {16'd0, time_high})
                  | pick(read_request[1] && read_offset[1] == CH_TRIGGER_TIME_LO[6:2], trigger_time[31:0])
                  | pick(read_request[1] && read_offset[1] == CH_TRIGGER_TIME_HI[6:2], {16'd0, trigger_time_high});
  end

  // Event counts, one memory entry each at bits 5:2 of its address. Each
  // count gathers its events in a small count of its own, which is added to
  // the entry every 16 cycles in turn, and in the cycle after a host read,
  // so a read returns every event up to the access. A skip can come in
  // every word, so the skip and trigger counts saturate at 0xFFFFFFFF.
  localparam logic [15:0] COUNT_SATURATING = 16'(1) << CH_SKIP_NO_BUFFER[5:2] | 16'(1) << CH_SKIP_HOLDOFF[5:2]
                                             | 16'(1) << CH_DISCARD_LATE[5:2] | 16'(1) << CH_DISCARD_EARLY[5:2]
                                             | 16'(1) << CH_DISCARD_UNSYNC[5:2]
                                             | 16'(1) << CH_TRIGGER_NOT_SENT[5:2]
                                             | 16'(1) << CH_TRIGGER_IGNORED[5:2];
  localparam logic [15:0] COUNT_USED = COUNT_SATURATING | 16'(1) << CH_RECORDS_STARTED[5:2]
                                       | 16'(1) << CH_RECORDS_INVALID[5:2];
  localparam int GATHER_WIDTH = 7;

  function automatic logic counted(input logic [4:0] word);
    case (7'({word, 2'b00}))
      CH_RECORDS_STARTED[6:0], CH_SKIP_NO_BUFFER[6:0], CH_RECORDS_INVALID[6:0], CH_SKIP_HOLDOFF[6:0],
      CH_DISCARD_LATE[6:0], CH_DISCARD_EARLY[6:0], CH_DISCARD_UNSYNC[6:0], CH_TRIGGER_NOT_SENT[6:0],
      CH_TRIGGER_IGNORED[6:0]:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // written out bit by bit, so the small counts stay in LUTs; only the
  // ignored count takes more than one event a cycle and more than 5 bits
  function automatic logic [GATHER_WIDTH-1:0] gather(input logic [GATHER_WIDTH-1:0] value, input logic [1:0] step,
                                                     input logic wide);
    logic [GATHER_WIDTH-1:0] sum;
    logic                    carry;
    sum[0] = value[0] ^ step[0];
    carry  = value[0] & step[0];
    sum[1] = value[1] ^ step[1] ^ carry;
    carry  = (value[1] & step[1]) | (carry & (value[1] ^ step[1]));
    for (int i = 2; i < GATHER_WIDTH; i++) begin
      sum[i] = value[i] ^ carry;
      carry  = value[i] & carry;
    end
    return wide ? sum : {2'b00, sum[4:0]};
  endfunction

  logic [15:0][1:0]              count_event;
  logic [15:0][GATHER_WIDTH-1:0] count_gathered;
  logic [3:0]                    count_turn, count_entry, count_entry_2;
  logic                          count_asked, count_read, count_read_2;
  logic                          count_live, count_repeat, count_store;
  logic [15:0]                   count_valid;
  logic [31:0]                   count_memory [16];
  logic [31:0]                   count_base_2, count_sum, count_result;
  logic [GATHER_WIDTH-1:0]       count_gathered_2;
  logic                          count_saturating_2, count_carry;

  always_comb begin
    count_event = '0;
    count_event[CH_RECORDS_STARTED[5:2]]  = {1'b0, count_start};
    count_event[CH_SKIP_NO_BUFFER[5:2]]   = {1'b0, count_skip};
    count_event[CH_RECORDS_INVALID[5:2]]  = {1'b0, link_up && record_aborts};
    count_event[CH_SKIP_HOLDOFF[5:2]]     = {1'b0, skipped || free_skipped};
    count_event[CH_DISCARD_LATE[5:2]]     = {1'b0, discarded_late};
    count_event[CH_DISCARD_EARLY[5:2]]    = {1'b0, discarded_early};
    count_event[CH_DISCARD_UNSYNC[5:2]]   = {1'b0, discarded_unsync};
    count_event[CH_TRIGGER_NOT_SENT[5:2]] = {1'b0, sending && !trigger_out_ready};
    count_event[CH_TRIGGER_IGNORED[5:2]]  = ignored;
  end

  // entry of the next cycle, a host read first
  assign count_asked = reg_req && !reg_we && reg_addr[11:7] == '0 && reg_addr[1:0] == '0 && counted(reg_addr[6:2]);

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      count_turn  <= '0;
      count_entry <= '0;
    end else if (count_asked)
      count_entry <= reg_addr[5:2];
    else begin
      count_entry <= count_turn;
      count_turn  <= count_turn + 4'd1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_read   <= 1'b0;
      count_read_2 <= 1'b0;
    end else begin
      count_read   <= count_asked;
      count_read_2 <= count_read;
    end

  // gathered events, taken by the entry's turn
  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath)
      count_gathered <= '0;
    else
      for (int e = 0; e < 16; e++)
        if (COUNT_USED[e])
          count_gathered[e] <= gather(count_entry == 4'(e) ? '0 : count_gathered[e], count_event[e],
                                      4'(e) == CH_TRIGGER_IGNORED[5:2]);

  // first stage reads the entry and takes its events. An entry taken in two
  // cycles in a row is not written by the first, whose events pass to the
  // second, because the memory is read before it is written.
  assign count_repeat = count_live && count_entry == count_entry_2;
  assign count_store  = count_live && !count_repeat;

  always_ff @(posedge clk) begin
    count_entry_2      <= count_entry;
    count_saturating_2 <= COUNT_SATURATING[count_entry];
    // masked rather than selected, so that the valid bit reaches the data
    // inputs and not a synchronous reset
    count_base_2       <= count_memory[count_entry] & {32{count_valid[count_entry]}};
    count_gathered_2   <= count_gathered[count_entry] + (count_repeat ? count_gathered_2 : '0);
  end

  // second stage adds and writes back; an entry is zero until its first
  // write after a datapath reset
  assign {count_carry, count_sum} = {1'b0, count_base_2} + 33'(count_gathered_2);
  assign count_result             = count_carry && count_saturating_2 ? '1 : count_sum;

  always_ff @(posedge clk)
    if (count_store)
      count_memory[count_entry_2] <= count_result;

  always_ff @(posedge clk or posedge rst_datapath)
    if (rst_datapath) begin
      count_live  <= 1'b0;
      count_valid <= '0;
    end else begin
      count_live <= 1'b1;
      if (count_store)
        count_valid[count_entry_2] <= 1'b1;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst_datapath)
      for (int e = 0; e < 16; e++)
        if (COUNT_USED[e] && count_entry != 4'(e)
            && int'(count_gathered[e]) + int'(count_event[e]) >= (4'(e) == CH_TRIGGER_IGNORED[5:2] ? 128 : 32))
          $error("capture: the gathered events of count %0d overflow", e);
`endif

  // writes, read side effects and the answer
  logic answer, answer_error, answer_refused;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      records_enabled  <= RESET_CAP_CTRL[0];
      auto_resync      <= RESET_CAP_CTRL[1];
      record_blocks    <= RESET_RECORD_BLOCKS[11:0];
      record_interval  <= RESET_RECORD_INTERVAL[23:0] < 24'(RECORD_INTERVAL_MIN) ? 24'(RECORD_INTERVAL_MIN)
                                                                               : RESET_RECORD_INTERVAL[23:0];
      trigger_mode     <= RESET_TRIGGER_CTRL[1:0];
      event_enabled    <= RESET_TRIGGER_CTRL[2];
      falling_slope    <= RESET_TRIGGER_CTRL[3];
      trigger_level    <= RESET_TRIGGER_CTRL[15:8];
      interval_changed <= 1'b0;
      interval_less_one <= '0;
      interval_less_two <= '0;
      clock_stopped    <= 1'b0;
      time_high        <= '0;
      trigger_time_high <= '0;
      answer           <= 1'b0;
      answer_error     <= 1'b0;
      answer_refused   <= 1'b0;
      reg_ack          <= 1'b0;
      reg_err          <= 1'b0;
      reg_rdata        <= '0;
    end else begin
      interval_changed  <= 1'b0;
      interval_less_one <= record_interval - 24'd1;
      interval_less_two <= record_interval - 24'd2;
      if (rst_datapath && !datapath_was_reset)
        clock_stopped <= 1'b1;

      answer         <= request;
      answer_error   <= refused;
      answer_refused <= refused;
      reg_ack        <= answer;
      reg_err        <= answer_error;
      reg_rdata      <= answer_refused ? '0 : read_term[0] | read_term[1] | (count_read_2 ? count_result : '0);

      if (access)
        case (request_address)
          CH_CAP_CTRL[11:0]:
            if (request_write) begin
              records_enabled <= request_data[0];
              auto_resync     <= request_data[1];
            end
          CH_ALIGN_STATUS[11:0]:
            if (!request_write)
              clock_stopped <= 1'b0;
          CH_RECORD_BLOCKS[11:0]:
            if (request_write)
              record_blocks <= blocks_limited;
          CH_RECORD_INTERVAL[11:0]:
            if (request_write) begin
              record_interval  <= interval_raised;
              interval_changed <= 1'b1;
            end
          CH_TIMEBASE_LO[11:0]:
            if (!request_write)
              time_high <= time_base[47:32];
          CH_TRIGGER_CTRL[11:0]:
            if (request_write) begin
              trigger_mode  <= request_data[1:0];
              event_enabled <= request_data[2];
              falling_slope <= request_data[3];
              trigger_level <= request_data[15:8];
            end
          CH_TRIGGER_TIME_LO[11:0]:
            if (!request_write)
              trigger_time_high <= trigger_time[47:32];
          CH_TIMEBASE_HI[11:0], CH_RECORDS_STARTED[11:0], CH_SKIP_NO_BUFFER[11:0], CH_RECORDS_INVALID[11:0],
          CH_TRIGGER_FIRE[11:0], CH_TRIGGER_TIME_HI[11:0], CH_SKIP_HOLDOFF[11:0], CH_DISCARD_LATE[11:0],
          CH_DISCARD_EARLY[11:0], CH_DISCARD_UNSYNC[11:0], CH_TRIGGER_NOT_SENT[11:0],
          CH_TRIGGER_IGNORED[11:0]: ;
          default:
            answer_error <= 1'b1;
        endcase
    end

endmodule
