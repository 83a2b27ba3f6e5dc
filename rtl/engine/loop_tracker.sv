module loop_tracker (
  input  logic                   clk,
  input  logic                   rst_in,
  input  logic                   start,
  input  logic [23:0]            ui_period,
  input  logic [3:0]             ki_exp,
  input  logic [15:0]            nu_limit,
  input  logic signed [35:0]     nu_start,

  input  logic                   gains_ready,
  input  logic [16:0]            gain_k1,
  input  logic [16:0]            gain_a,
  input  logic [16:0]            gain_c,
  input  logic [16:0]            gain_d,

  input  logic                   first_valid,
  input  logic [22:0]            first_time,

  input  logic                   pair_valid,
  output logic                   pair_ready,
  input  logic                   pair_end,
  input  logic                   pair_a,
  input  logic                   pair_b,
  input  logic [22:0]            pair_time_a,
  input  logic [22:0]            pair_time_b,
  input  logic                   pair_rising_a,
  input  logic                   pair_rising_b,
  input  logic                   pair_successor,

  output logic                   base_valid,
  output logic [31:0]            base_tau,
  output logic signed [19:0]     base_nu_short,

  input  logic                   result_space,
  output logic                   result_valid,
  output logic                   result_end,
  output logic [15:0]            result_index,
  output logic [31:0]            result_tau_a,
  output logic [31:0]            result_tau_b,
  output logic signed [17:0]     result_error_a,
  output logic                   result_a,
  output logic                   result_b,
  output logic [22:0]            result_time_a,
  output logic [22:0]            result_time_b,
  output logic                   result_rising_a,
  output logic                   result_rising_b,
  output logic                   result_successor,
  output logic [31:0]            result_tau_next,

  output logic signed [35:0]     nu_end,
  output logic                   nu_limited
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  localparam int NU = 33;
  localparam int BIAS = 34;
  localparam int LOW = 10;
  localparam int TERM = 50;
  localparam int SUM = NU + LOW;
  localparam int TEST = 52;

  // A pair is taken one cycle before it advances the phase, and its nu update follows one cycle
  // after that. A cycle without a pair carries zero coefficients and no period step, so the phase
  // state has no enable. nu is held in its own unit of 2^-32 sample, and the exponent shift is
  // taken before the update: each nu product is registered shifted left by 15 - ki_exp, which
  // puts LOW = 10 bits below the unit of nu (the low bit of the shift in the coefficient, the rest
  // a select after the multiplier). The update adds both terms to nu with LOW zero bits appended
  // and drops the low bits of the sum, which is the floor of the shifted sum of the products, as
  // the product sum is shifted exactly before its floor. nu >>> 16 is then a fixed field.

  // record constants
  logic [23:0]            period, period_double, period_triple;
  logic [2:0]             term_shift;
  logic                   fine_shift;
  logic signed [NU-1:0]   limit, limit_negative;
  logic signed [BIAS-1:0] over_low, under_high;

  // The settings hold from before the start until the record is done, so the
  // constants load every cycle and need no start enable.
  always_ff @(posedge clk) begin
    period <= ui_period;
    period_double <= 24'({ui_period, 1'b0});
    period_triple <= 24'(ui_period) + 24'({ui_period, 1'b0});
    term_shift <= ~ki_exp[3:1];
    fine_shift <= ~ki_exp[0];
    limit <= NU'({nu_limit, 16'd0});
    limit_negative <= {-17'(nu_limit), 16'd0};
    over_low <= ~BIAS'({nu_limit, 17'd0});
    under_high <= BIAS'({nu_limit, 17'd0});
  end

  // handshake; the next pair waits in its own register, so the loop reads no slot memory
  logic running, ending, end_pending, advance, update;
  logic take, take_end, refill;
  logic next_valid, next_end, next_a, next_b, next_rising_a, next_rising_b, next_successor;
  logic [22:0] next_time_a, next_time_b;

  // running && !ending and next_valid && !next_end are registers of their own, loaded from the
  // next values of their terms, so that take is one level over registers
  logic armed, next_open;

  assign take = armed && gains_ready && next_open && result_space;
  assign take_end = next_valid && next_end && !ending;
  assign refill = pair_valid && (!next_valid || take || take_end);
  assign pair_ready = refill;

  // lagged period correction: one entry per pair, three of the start value ahead of the first
  // update, so the head is lambda of the pair being taken. The queue read is registered a cycle
  // early, with a flag that says the entry is pushed in that cycle. The head then takes lambda
  // from nu itself or from the read, which keeps the queue read off the errors and the nu update
  // off every select of the head.
  logic signed [19:0] lambda_queue [4];
  logic [1:0]         lambda_read, lambda_write, lambda_read_next;
  logic signed [19:0] lambda_head, lambda_tree, lambda_loop, lambda_queued;
  logic               lambda_fresh;
  logic signed [19:0] nu_short, nu_short_next;

  assign lambda_read_next = lambda_read + 2'(take);

  // loop state and the pair in it
  logic [23:0]          tau_low, step;
  logic [7:0]           tau_high;
  logic signed [NU-1:0] nu;
  logic signed [17:0]   taken_error_a;
  logic [15:0]          index;
  logic                 held_a, held_b, held_rising_a, held_rising_b, held_successor;
  logic [22:0]          held_time_a, held_time_b;

  // products of the errors of the pair taken in the cycle before
  logic signed [35:0] product_a, product_b, product_nu_a, product_nu_b, product_k1;
  logic [23:0]        share_a, share_b;

  assign share_a = product_a[34:11];
  assign share_b = product_b[34:11];

  // carry-save stages, so that each tree ends in one carry chain
  function automatic logic [23:0] save24(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [23:0] carry24(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [SUM-1:0] save_sum(input logic [SUM-1:0] x, input logic [SUM-1:0] y, input logic [SUM-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [SUM-1:0] carry_sum(input logic [SUM-1:0] x, input logic [SUM-1:0] y, input logic [SUM-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [TEST-1:0] save_test(input logic [TEST-1:0] x, input logic [TEST-1:0] y, input logic [TEST-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [TEST-1:0] carry_test(input logic [TEST-1:0] x, input logic [TEST-1:0] y, input logic [TEST-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // phase tree with the errors of the pair being taken; x - a - b is taken as x + ~a + ~b + 2.
  // The open terms hold the crossing times less the step of the cycle they are used in, so only
  // the phase and lambda are left to reduce before the products arrive.
  logic [23:0] open_a, open_b, open_a_next, open_b_next;
  logic [23:0] phase_base, next_a_base, next_b_base;
  logic [23:0] error_a_next, error_b_next, tau_low_next;

  assign phase_base = tau_low + step;
  assign next_a_base = open_a - tau_low;
  assign next_b_base = save24(open_b, ~tau_low, ~24'(lambda_tree)) + carry24(open_b, ~tau_low, ~24'(lambda_tree));
  assign tau_low_next = save24(phase_base, share_a, share_b) + carry24(phase_base, share_a, share_b);
  assign error_a_next = save24(next_a_base, ~share_a, ~share_b) + carry24(next_a_base, ~share_a, ~share_b);
  assign error_b_next = save24(next_b_base, ~share_b, ~share_a) + carry24(next_b_base, ~share_b, ~share_a);

  // The errors and coefficients of the phase and nu products are held in the multiplier input
  // registers, which synthesis does not infer. Their clock-to-output replaces a fabric register
  // and its route into the multiplier, on the phase recursion and ahead of the shift of the nu
  // terms. The K1 product takes fabric registers, so that each error chain drives two
  // multipliers. A cycle without a pair loads zero coefficients.
  logic [4:0][17:0] operand_error, operand_coefficient;
  logic [4:0][35:0] products;
  logic [16:0]      coefficient_a, coefficient_b, coefficient_k1, held_coefficient_k1;
  logic [17:0]      coefficient_nu_a, coefficient_nu_b, gain_c_fine, gain_d_fine;

  assign coefficient_a = take && next_a ? (next_b ? gain_a : gain_k1) : 17'd0;
  assign coefficient_b = take && next_b ? gain_k1 : 17'd0;
  assign gain_c_fine = fine_shift ? {gain_c, 1'b0} : {1'b0, gain_c};
  assign gain_d_fine = fine_shift ? {gain_d, 1'b0} : {1'b0, gain_d};
  assign coefficient_nu_a = take && next_a ? (next_b ? gain_c_fine : gain_d_fine) : 18'd0;
  assign coefficient_nu_b = take && next_b ? gain_d_fine : 18'd0;
  assign coefficient_k1 = take && next_a ? gain_k1 : 17'd0;
  assign operand_error = {taken_error_a, 18'(error_b_next >> 6), 18'(error_a_next >> 6),
                          18'(error_b_next >> 6), 18'(error_a_next >> 6)};
  assign operand_coefficient = {1'b0, held_coefficient_k1, coefficient_nu_b, coefficient_nu_a,
                                1'b0, coefficient_b, 1'b0, coefficient_a};
  assign product_a = products[0];
  assign product_b = products[1];
  assign product_nu_a = products[2];
  assign product_nu_b = products[3];
  assign product_k1 = products[4];

  /* verilator lint_off PINMISSING */
  for (genvar unit = 0; unit < 5; unit++) begin : multiplier
    logic [17:0] a, b;
    logic [35:0] p;

    assign a = operand_error[unit];
    assign b = operand_coefficient[unit];
    assign products[unit] = p;

    MULT18X18D #(
      .REG_INPUTA_CLK(unit < 4 ? "CLK0" : "NONE"), .REG_INPUTA_CE("CE0"), .REG_INPUTA_RST("RST0"),
      .REG_INPUTB_CLK(unit < 4 ? "CLK0" : "NONE"), .REG_INPUTB_CE("CE0"), .REG_INPUTB_RST("RST0"),
      .GSR("DISABLED"), .RESETMODE("SYNC")
    ) u_product (
      .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
      .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]),
      .A0(a[0]), .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]),
      .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]),
      .B1(b[1]), .B0(b[0]), .SIGNEDA(1'b1), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0), .CLK0(clk),
      .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0), .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0), .RST0(start),
      .RST1(1'b0), .RST2(1'b0), .RST3(1'b0), .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]),
      .P30(p[30]), .P29(p[29]), .P28(p[28]), .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]), .P23(p[23]),
      .P22(p[22]), .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]), .P17(p[17]), .P16(p[16]), .P15(p[15]),
      .P14(p[14]), .P13(p[13]), .P12(p[12]), .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]), .P7(p[7]),
      .P6(p[6]), .P5(p[5]), .P4(p[4]), .P3(p[3]), .P2(p[2]), .P1(p[1]), .P0(p[0])
    );
  end
  /* verilator lint_on PINMISSING */

  // the pair in the register next cycle and the step it will see; absent crossings enter as
  // zero, which also keeps unwritten slots out of four-state simulation. The pair is found for
  // both outcomes of take, which then selects only after the chains.
  logic [15:0] taken_a, taken_b, idle_a, idle_b;
  logic        refill_idle;
  logic [23:0] lambda_double, first_period;

  assign refill_idle = pair_valid && (!next_valid || take_end);
  assign taken_a = pair_valid && pair_a ? pair_time_a[15:0] : 16'd0;
  assign taken_b = pair_valid && pair_b ? pair_time_b[15:0] : 16'd0;
  assign idle_a = refill_idle ? (pair_a ? pair_time_a[15:0] : 16'd0)
                              : (next_valid && next_a ? next_time_a[15:0] : 16'd0);
  assign idle_b = refill_idle ? (pair_b ? pair_time_b[15:0] : 16'd0)
                              : (next_valid && next_b ? next_time_b[15:0] : 16'd0);
  assign lambda_double = 24'(lambda_head) << 1;
  assign first_period = period + {first_time[15:0], 8'd0};

  always_comb begin
    if (take) begin
      open_a_next = save24({taken_a, 8'd4}, ~period_double, ~lambda_double)
                    + carry24({taken_a, 8'd4}, ~period_double, ~lambda_double);
      open_b_next = save24({taken_b, 8'd6}, ~period_triple, ~lambda_double)
                    + carry24({taken_b, 8'd6}, ~period_triple, ~lambda_double);
    end else if (first_valid) begin
      open_a_next = {idle_a, 8'd2} - {first_time[15:0], 8'd0};
      open_b_next = {idle_b, 8'd4} - first_period;
    end else begin
      open_a_next = {idle_a, 8'd2};
      open_b_next = {idle_b, 8'd4} - period;
    end
  end

  // nu update from registered terms, limit tests on parallel chains. nu is also held with each
  // limit bias added, which keeps every chain to three operands. The biases have no bits below
  // the unit of nu, so the floor commutes with them. The sum needs no bits above those of nu,
  // since it is replaced by a limit whenever it leaves them, but the tests must see the terms in
  // full.
  //
  // Each chain reads terms of its own, kept, so that a term register feeds one carry-save level
  // rather than three. nu_over and nu_under hold the biased sums as they come, with the limit
  // tests beside them, and the clamp is applied as they are read. That moves the clamp select of
  // both biased copies from behind the limit tests to the front of the next update, so the tests
  // drive only the clamp of nu.
  logic signed [TERM-1:0] term_over_a, term_over_b, term_under_a, term_under_b;
  logic signed [TERM-1:0] shifted_a, shifted_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [TERM-1:0] term_a, term_b;
  logic signed [SUM-1:0]  nu_sum;
  logic signed [TEST-1:0] over_a, over_b, under_a, under_b, over_sum, under_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [BIAS-1:0] nu_over, nu_under, over_held, under_held;
  logic                   over, under, clamp;
  logic [3:0][1:0]        clamped_over, clamped_under;
  logic signed [NU-1:0]   limit_pick, nu_next;

  function automatic logic [TERM-1:0] shift(input logic [35:0] product, input logic [2:0] select);
    return TERM'(signed'(product)) << {select, 1'b0};
  endfunction

  assign shifted_a = shift(product_nu_a, term_shift);
  assign shifted_b = shift(product_nu_b, term_shift);
  (* keep *) always_ff @(posedge clk) begin
    term_a <= start ? '0 : shifted_a;
    term_b <= start ? '0 : shifted_b;
  end

  (* keep *) always_ff @(posedge clk) begin
    term_over_a <= start ? '0 : shifted_a;
    term_over_b <= start ? '0 : shifted_b;
  end

  (* keep *) always_ff @(posedge clk) begin
    term_under_a <= start ? '0 : shifted_a;
    term_under_b <= start ? '0 : shifted_b;
  end

  // biased copies with the clamp of the update before
  // four copies of each, a quarter of the bits each, so that no flag's route
  // to its selects is long
  for (genvar c = 0; c < 4; c++) begin : g_clamped
    (* keep *) always_ff @(posedge clk) clamped_over[c] <= start ? '0 : {over, under};
    (* keep *) always_ff @(posedge clk) clamped_under[c] <= start ? '0 : {over, under};
  end

  for (genvar i = 0; i < BIAS; i++) begin : g_clamp_select
    assign nu_over[i] = clamped_over[i / 9][1] ? 1'b1 : clamped_over[i / 9][0] ? over_low[i] : over_held[i];
    assign nu_under[i] = clamped_under[i / 9][1] ? under_high[i] : !clamped_under[i / 9][0] && under_held[i];
  end

  assign over_a = TEST'(term_over_a);
  assign over_b = TEST'(term_over_b);
  assign under_a = TEST'(term_under_a);
  assign under_b = TEST'(term_under_b);
  assign nu_sum = save_sum({nu, LOW'(0)}, SUM'(term_a), SUM'(term_b))
                  + carry_sum({nu, LOW'(0)}, SUM'(term_a), SUM'(term_b));
  assign over_sum = save_test({(TEST-LOW)'(nu_over), LOW'(0)}, over_a, over_b)
                    + carry_test({(TEST-LOW)'(nu_over), LOW'(0)}, over_a, over_b);
  assign under_sum = save_test({(TEST-LOW)'(nu_under), LOW'(0)}, under_a, under_b)
                     + carry_test({(TEST-LOW)'(nu_under), LOW'(0)}, under_a, under_b);
  assign over = !over_sum[TEST-1];
  assign under = under_sum[TEST-1];
  // The terms are zero outside an update and nu stays inside its limits, so a
  // limit is crossed only in an update. The clamp therefore needs no update
  // term, which leaves one level between the limit tests and the registers.
  assign clamp = over || under;
  assign limit_pick = over ? limit : limit_negative;
  assign nu_next = clamp ? limit_pick : nu_sum[SUM-1:LOW];
  assign nu_short = 20'(nu >>> 16);
  assign nu_short_next = 20'(nu_next >>> 16);

  // The queue read and its bypass are decided a cycle ahead for both outcomes of take: fresh[j]
  // says that the entry j past the read pointer is written in this cycle, so its lambda comes
  // from the update itself. Candidate j is the entry as it stands, taken from nu where the cycle
  // before wrote it. Deciding here from the pointers put one decoded select on every bit of both
  // heads (157 loads, 3.6 ns of routing in the full device), on the loop's path.
  logic [1:0]         lambda_fresh_ahead, lambda_fresh_next;
  logic [1:0]         lambda_hit;
  logic signed [19:0] lambda_entry [2];
  logic signed [19:0] lambda_candidate [2];

  for (genvar j = 0; j < 2; j++) begin : g_candidate
    assign lambda_candidate[j] = lambda_hit[j] ? nu_short : lambda_entry[j];
  end

  for (genvar j = 0; j < 2; j++) begin : g_fresh
    assign lambda_fresh_next[j] = advance && lambda_write + 2'(update) == lambda_read_next + 2'(j);
  end

  assign lambda_fresh = take ? lambda_fresh_ahead[1] : lambda_fresh_ahead[0];
  assign lambda_queued = take ? lambda_candidate[1] : lambda_candidate[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running <= 1'b0;
      ending <= 1'b0;
      end_pending <= 1'b0;
      advance <= 1'b0;
      update <= 1'b0;
      nu_limited <= 1'b0;
      next_valid <= 1'b0;
      armed <= 1'b0;
      next_open <= 1'b0;
      lambda_fresh_ahead <= '0;
    end else if (start) begin
      running <= 1'b0;
      ending <= 1'b0;
      end_pending <= 1'b0;
      advance <= 1'b0;
      update <= 1'b0;
      nu_limited <= 1'b0;
      next_valid <= 1'b0;
      armed <= 1'b0;
      next_open <= 1'b0;
      lambda_fresh_ahead <= '0;
    end else begin
      if (first_valid) running <= 1'b1;
      if (refill) next_valid <= 1'b1;
      else if (take || take_end) next_valid <= 1'b0;
      armed <= (running || first_valid) && !ending && !take_end;
      next_open <= refill ? !pair_end : next_open && !take;
      if (take_end) begin
        ending <= 1'b1;
        end_pending <= 1'b1;
      end else if (end_pending && !advance && !update) begin
        end_pending <= 1'b0;
      end
      advance <= take;
      update <= advance;
      lambda_fresh_ahead <= lambda_fresh_next;
      if (clamp) nu_limited <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // checked from a record start on, because nu is arbitrary before the first
  // and may take a stale term after a reset
  logic started;

  always @(posedge clk or posedge rst) begin
    if (rst) started <= 1'b0;
    else if (start) started <= 1'b1;
    else if (started && !update && clamp) $error("loop_tracker: nu beyond its limit outside an update");
  end

  always @(posedge clk) begin
    if (started && take !== (running && gains_ready && next_valid && !next_end && result_space && !ending))
      $error("loop_tracker: take differs from its terms");
  end
`endif

  // nu and its queue
  always_ff @(posedge clk) begin
    if (start) begin
      nu <= NU'(nu_start);
      over_held <= BIAS'(nu_start) + ~BIAS'({nu_limit, 16'd0});
      under_held <= {18'(nu_start[33:16]) + 18'(nu_limit), nu_start[15:0]};
      for (int i = 0; i < 4; i++) lambda_queue[i] <= 20'(nu_start >>> 16);
      lambda_read <= 2'd0;
      lambda_write <= 2'd3;
      for (int j = 0; j < 2; j++) begin
        lambda_entry[j] <= 20'(nu_start >>> 16);
        lambda_hit[j] <= 1'b0;
      end
    end else begin
      nu <= nu_next;
      over_held <= over_sum[LOW+BIAS-1:LOW];
      under_held <= under_sum[LOW+BIAS-1:LOW];
      if (update) begin
        lambda_queue[lambda_write] <= nu_short_next;
        lambda_write <= lambda_write + 2'd1;
      end
      lambda_read <= lambda_read_next;
      for (int j = 0; j < 2; j++) begin
        lambda_entry[j] <= lambda_queue[lambda_read_next + 2'(j)];
        lambda_hit[j] <= update && lambda_write == lambda_read_next + 2'(j);
      end
    end
  end

  // The phase tree of ui b takes lambda as two registers of its own, of which
  // the one not chosen is cleared, so that the tree sees an or of two registers
  // and the copy of the update has a reset but no select.
  logic               head_fresh;
  logic signed [19:0] head_queued, tree_queued, tree_fresh;

  always_ff @(posedge clk) begin
    if (start) begin
      head_fresh <= 1'b0;
      head_queued <= 20'(nu_start >>> 16);
      tree_queued <= 20'(nu_start >>> 16);
    end else begin
      head_fresh <= lambda_fresh;
      head_queued <= lambda_queued;
      tree_queued <= lambda_fresh ? '0 : lambda_queued;
    end
  end

  always_ff @(posedge clk) begin
    if (start || !lambda_fresh) tree_fresh <= '0;
    else tree_fresh <= nu_short_next;
  end

  assign lambda_head = head_fresh ? nu_short : head_queued;
  assign lambda_tree = tree_fresh | tree_queued;

  // phase and the pair taken; the first crossing enters through the step, which keeps a load mux
  // off the phase recursion
  always_ff @(posedge clk) begin
    if (start) begin
      tau_low <= '0;
      taken_error_a <= '0;
      step <= '0;
      open_a <= '0;
      open_b <= '0;
      lambda_loop <= '0;
    end else begin
      tau_low <= tau_low_next;
      taken_error_a <= take ? 18'(error_a_next >> 6) : 18'd0;
      if (first_valid) step <= {first_time[15:0], 8'd0};
      else step <= take ? period_double + lambda_double : 24'd0;
      open_a <= open_a_next;
      open_b <= open_b_next;
      if (take) lambda_loop <= lambda_head;
    end

    if (refill) begin
      next_end <= pair_end;
      next_a <= pair_a;
      next_b <= pair_b;
      next_time_a <= pair_time_a;
      next_time_b <= pair_time_b;
      next_rising_a <= pair_rising_a;
      next_rising_b <= pair_rising_b;
      next_successor <= pair_successor;
    end

    held_coefficient_k1 <= coefficient_k1;
    if (take) begin
      held_a <= next_a;
      held_b <= next_b;
      held_time_a <= next_time_a;
      held_time_b <= next_time_b;
      held_rising_a <= next_rising_a;
      held_rising_b <= next_rising_b;
      held_successor <= next_successor;
    end
  end

  // stage 1 of the results: the pair that the loop just took through
  logic               valid1, end1, a1, b1, rising_a1, rising_b1, successor1;
  logic [15:0]        index1;
  logic [23:0]        tau_low1;
  logic signed [19:0] lambda1;
  logic signed [17:0] error_a1;
  logic [22:0]        time_a1, time_b1;
  logic [31:0]        step1, share_a1, share_b1, share_k1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid1 <= 1'b0;
      end1 <= 1'b0;
    end else begin
      valid1 <= advance && !start;
      end1 <= end_pending && !advance && !update && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) index <= '0;
    else if (advance) index <= index + 16'd2;
    index1 <= index;
    a1 <= held_a;
    b1 <= held_b;
    rising_a1 <= held_rising_a;
    rising_b1 <= held_rising_b;
    successor1 <= held_successor;
    time_a1 <= held_time_a;
    time_b1 <= held_time_b;
    tau_low1 <= tau_low;
    lambda1 <= lambda_loop;
    error_a1 <= taken_error_a;
    step1 <= advance ? {7'd0, period, 1'b0} + (32'(lambda_loop) << 1) : 32'd0;
    share_a1 <= 32'(product_a >>> 11);
    share_b1 <= 32'(product_b >>> 11);
    share_k1 <= 32'(product_k1 >>> 11);
  end

  // stage 2: high bits of the phase a cycle after the low bits
  logic [31:0] tau_sum1, tau_a1;
  assign tau_sum1 = {8'd0, tau_low1} + step1 + share_a1 + share_b1;
  assign tau_a1 = {tau_high, tau_low1};

  always_ff @(posedge clk) begin
    if (first_valid) tau_high <= {1'b0, first_time[22:16]};
    else tau_high <= tau_high + tau_sum1[31:24];
  end

  // nu of the pair in stage 1 was written by the update of the pair before it
  assign base_valid = valid1;
  assign base_tau = tau_a1;
  assign base_nu_short = nu_short;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_end <= 1'b0;
    end else begin
      result_valid <= (valid1 || end1) && !start;
      result_end <= end1 && !start;
    end
  end

  always_ff @(posedge clk) begin
    result_index <= index1;
    result_tau_a <= tau_a1;
    result_tau_b <= tau_a1 + 32'(period) + 32'(lambda1) + share_k1;
    result_tau_next <= {tau_high + tau_sum1[31:24], tau_sum1[23:0]};
    result_error_a <= error_a1;
    result_a <= a1;
    result_b <= b1;
    result_time_a <= time_a1;
    result_time_b <= time_b1;
    result_rising_a <= rising_a1;
    result_rising_b <= rising_b1;
    result_successor <= successor1;
  end

  assign nu_end = 36'(nu);

endmodule
