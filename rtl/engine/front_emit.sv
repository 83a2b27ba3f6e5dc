module front_emit (
  input  logic                   clk,
  input  logic                   rst_in,
  input  logic                   start,
  input  logic [11:0]            record_blocks,
  input  logic [23:0]            ui_period,

  input  logic                   result_valid,
  input  logic                   result_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            result_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            result_tau_a,
  input  logic [31:0]            result_tau_b,
  input  logic signed [17:0]     result_error_a,
  input  logic                   result_a,
  input  logic                   result_b,
  input  logic [22:0]            result_time_a,
  input  logic [22:0]            result_time_b,
  input  logic                   result_rising_a,
  input  logic                   result_rising_b,
  input  logic                   result_successor,
  input  logic [31:0]            result_tau_next,
  output logic                   result_space,

  output logic [1:0]             ui_valid,
  input  logic                   ui_ready,
  output logic [1:0][31:0]       ui_tau,
  output logic [1:0][15:0]       ui_index,
  output logic                   ui_last,
  output logic                   ui_done,

  output logic [1:0]             cross_valid,
  output logic [1:0][22:0]       cross_time,
  output logic [1:0]             cross_rising,
  output logic [1:0][17:0]       cross_error,

  output logic [15:0]            ui_processed,
  output logic [15:0]            crossing_count,
  output logic [15:0]            wide_errors,
  output logic [31:0]            tau_last
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  localparam int DEPTH = 16;

  // limits of the emitted range; the last instant a ui may start at is held less one period
  logic [33:0] emit_last;
  logic [15:0] wide_limit;

  always_ff @(posedge clk) begin
    emit_last <= {3'd0, {record_blocks, 3'd0} - 15'd3, 16'd0} - 34'(ui_period);
    wide_limit <= ui_period[23:8];
  end

  // compares as the sign of a difference, which maps to one carry chain
  function automatic logic emitted(input logic [31:0] tau, input logic [33:0] last);
    logic [33:0] room;
    room = last - 34'(tau);
    return tau[31:16] != 16'd0 && (room >> 33) == 34'd0;
  endfunction

  // |e| > limit as one difference: with m = e or ~e by the sign, 2 limit + (e >= 0) - 2 m - 1 is
  // negative exactly for a wide error
  function automatic logic wide(input logic signed [17:0] error, input logic [15:0] limit);
    logic [16:0] magnitude;
    logic [18:0] room;
    magnitude = error[17] ? ~error[16:0] : error[16:0];
    room = {2'd0, limit, !error[17]} - {1'b0, magnitude, 1'b1};
    return (room >> 18) != 19'd0;
  endfunction

  // stage 1: error of ui b and the emission tests, both registered here
  logic               valid1, end1, a1, b1, rising_a1, rising_b1, successor1;
  logic               emit_a, emit_b, emit_next;
  logic [14:0]        pair_index1;
  logic [31:0]        tau_a1, tau_b1;
  logic signed [17:0] error_a1, error_b1;
  logic [22:0]        time_a1, time_b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid1 <= 1'b0;
    else valid1 <= result_valid && !start;
  end

  always_ff @(posedge clk) begin
    end1 <= result_end;
    a1 <= result_a;
    b1 <= result_b;
    rising_a1 <= result_rising_a;
    rising_b1 <= result_rising_b;
    pair_index1 <= result_index[15:1];
    tau_a1 <= result_tau_a;
    tau_b1 <= result_tau_b;
    successor1 <= result_successor;
    error_a1 <= result_error_a;
    error_b1 <= result_b ? 18'(({1'b0, result_time_b, 8'd0} - result_tau_b) >> 6) : '0;
    time_a1 <= result_time_a;
    time_b1 <= result_time_b;
    emit_a <= emitted(result_tau_a, emit_last);
    emit_b <= emitted(result_tau_b, emit_last);
    emit_next <= emitted(result_tau_next, emit_last);
  end

  // stage 2: crossings out, counters and the held ui beat
  logic               pair1;
  assign pair1 = valid1 && !end1;

  // the wide-error tests are registered before they are counted, because the
  // error of ui b comes from a chain of its own
  logic wide_a, wide_b;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wide_a <= 1'b0;
      wide_b <= 1'b0;
    end else begin
      wide_a <= pair1 && !start && a1 && wide(error_a1, wide_limit);
      wide_b <= pair1 && !start && b1 && wide(error_b1, wide_limit);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cross_valid <= '0;
      ui_processed <= '0;
      crossing_count <= '0;
      wide_errors <= '0;
      tau_last <= '0;
    end else if (start) begin
      cross_valid <= '0;
      ui_processed <= '0;
      crossing_count <= '0;
      wide_errors <= '0;
      tau_last <= '0;
    end else begin
      cross_valid <= '0;
      wide_errors <= wide_errors + 16'(wide_a) + 16'(wide_b);
      if (pair1) begin
        cross_valid <= {a1 && b1, a1 || b1};
        ui_processed <= ui_processed + 16'd2;
        crossing_count <= crossing_count + 16'(a1) + 16'(b1);
        tau_last <= tau_b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cross_time[0] <= a1 ? time_a1 : time_b1;
    cross_rising[0] <= a1 ? rising_a1 : rising_b1;
    cross_error[0] <= a1 ? error_a1 : error_b1;
    cross_time[1] <= time_b1;
    cross_rising[1] <= rising_b1;
    cross_error[1] <= error_b1;
  end

  // the beat of a pair is held until a later ui is known to be emitted, so that the last ui
  // of the record carries ui_last; the next start state tells that one pair early
  logic               held_valid, held_sure;
  logic [1:0]         held_lanes;
  logic [1:0][31:0]   held_tau;
  // a pair starts at an even ui, so each index is the pair and whether lane 0 holds ui b
  logic [14:0]        held_pair;
  logic               held_first_b;
  logic [1:0]         new_lanes;
  logic [1:0][31:0]   new_tau;

  // The stream ends at the first ui that is not emitted after an emitted one,
  // so that it has no gap in k and the two uis of a beat differ in parity.
  logic               stream_started, stream_ended;
  logic               out_a, out_b, ended_after_a, started_after_a, ended_after_b;

  always_comb begin
    out_a = emit_a && !stream_ended;
    ended_after_a = stream_ended || (stream_started && !emit_a);
    started_after_a = stream_started || out_a;
    out_b = emit_b && !ended_after_a;
    ended_after_b = ended_after_a || (started_after_a && !emit_b);
    new_lanes = {out_a && out_b, out_a || out_b};
    new_tau[0] = out_a ? tau_a1 : tau_b1;
    new_tau[1] = tau_b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stream_started <= 1'b0;
      stream_ended <= 1'b0;
    end else if (start) begin
      stream_started <= 1'b0;
      stream_ended <= 1'b0;
    end else if (pair1) begin
      stream_started <= started_after_a || out_b;
      stream_ended <= ended_after_b;
    end
  end

  logic               push;
  logic               push_last;
  logic [1:0]         push_lanes;
  logic               take_new;

  assign take_new = pair1 && new_lanes[0];

  always_comb begin
    push = 1'b0;
    push_last = 1'b0;
    push_lanes = held_lanes;
    if (valid1 && end1) begin
      push = 1'b1;
      push_last = 1'b1;
      if (!held_valid) push_lanes = '0;
    end else if (held_valid && (take_new || held_sure)) begin
      push = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (start || (valid1 && end1)) begin
      held_valid <= 1'b0;
    end else if (take_new) begin
      held_valid <= 1'b1;
    end else if (push) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_new) begin
      held_sure <= successor1 && emit_next && !ended_after_b;
      held_lanes <= new_lanes;
      held_tau <= new_tau;
      held_pair <= pair_index1;
      held_first_b <= !out_a;
    end
  end

  // beats to the back; push comes late from the emission tests, so it selects between two
  // counts instead of entering the adder
  localparam int BEAT = 1 + 2 + 64 + 16;
  logic [BEAT-1:0]    beats [DEPTH];
  logic [3:0]         write_pointer, read_pointer;
  logic [4:0]         count;
  logic               pop;

  always_ff @(posedge clk) begin
    if (push) beats[write_pointer] <= {push_last, push_lanes, held_tau, held_pair, held_first_b};
  end

  // the port registers load straight from the queue
  logic               out_valid, out_last, out_first_b;
  logic [1:0]         out_lanes;
  logic [14:0]        out_pair;

  assign pop = count != 5'd0 && (!out_valid || ui_ready);

  always_ff @(posedge clk) begin
    if (pop) {out_last, out_lanes, ui_tau, out_pair, out_first_b} <= beats[read_pointer];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) out_valid <= 1'b0;
    else if (start) out_valid <= 1'b0;
    else if (!out_valid || ui_ready) out_valid <= count != 5'd0;
  end

  assign ui_index = {{out_pair, 1'b1}, {out_pair, out_first_b}};
  assign ui_last = out_valid && out_last;
  assign ui_valid = out_valid ? out_lanes : 2'b00;

  // room for every pair already inside the loop and this unit, kept as a
  // register beside the count and formed from the count alone, because the
  // loop takes its pairs on it and push comes late
  logic [4:0] count_next;

  assign count_next = push ? count + 5'd1 - 5'(pop) : count - 5'(pop);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      result_space <= 1'b1;
      ui_done <= 1'b0;
    end else if (start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      result_space <= 1'b1;
      ui_done <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 4'd1;
      if (pop) read_pointer <= read_pointer + 4'd1;
      count <= count_next;
      result_space <= push && !pop ? count < 5'd7 : !push && pop ? count < 5'd9 : count < 5'd8;
      if (ui_ready && ui_last) ui_done <= 1'b1;
    end
  end

endmodule
