module resampler_lane (
  input  logic                     clk,
  input  logic                     rst_in,

  input  logic                     fire,
  input  logic [5:0]               phase,
  input  logic [4:0]               offset,
  input  logic [1:0]               entry,
  input  logic [2:0][63:0]         window,

  output logic                     y_valid,
  output logic signed [15:0]       y,
  output logic [1:0]               y_entry
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

`include "resampler_coefficients.svh"

  // The taps of every phase sum to 1024, so the sum is formed as
  // 1024 x1 + h0 (x0 - x1) + h2 (x2 - x1) + h3 (x3 - x1), which needs no
  // table for h1 and one multiplier less. Index n of the outer arrays is tap
  // 0, 2 or 3.
  localparam int WIDTH = RESAMPLER_SUM_WIDTH;

  // own copy of the eleven window samples that can hold the taps, and the
  // coefficients of h2 for the four phases that share the low phase bits, so
  // that the table costs one lut level and one 4:1 mux
  logic                     group_valid;
  logic [1:0]               group_high;
  logic signed [11:0]       candidate [4];

  // Phase 64 - m has the taps of phase m reversed, so h0 and h3 come from a
  // table of phases 1 to 32, indexed by the folded phase. A reversed phase
  // takes h0 (x3 - x1) + h3 (x0 - x1) instead, which swaps two slopes.
  logic [4:0]               group_fold;
  logic                     group_mirror, group_zero;
  logic [2:0]               group_offset;
  logic [1:0]               group_entry;
  logic [10:0][7:0]         group;

  // tap select in three shift steps
  logic [6:0][7:0]          by_four;
  logic [4:0][7:0]          by_two;
  logic [3:0][7:0]          taps;

  // center tap, tap differences and coefficients, registered in the fabric
  // and again at the multiplier inputs, because the multipliers sit in their
  // own rows away from the lane
  logic                     tap_valid, operand_valid;
  logic [1:0]               tap_entry, operand_entry;
  logic signed [7:0]        center [4];
  logic signed [8:0]        slope [3];
  logic signed [8:0]        difference [4];
  logic signed [11:0]       coefficient [3];

  // products and sums, as wide as the table lets them grow
  logic                     raw_valid, product_valid, pair_valid;
  logic [1:0]               raw_entry, product_entry, pair_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0]       full_product [3];
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [WIDTH-1:0]  product [3];
  logic signed [WIDTH-1:0]  pair_sum [2];
  logic signed [WIDTH-1:0]  sum;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_valid <= 1'b0;
      tap_valid <= 1'b0;
      operand_valid <= 1'b0;
      raw_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      group_valid <= fire;
      tap_valid <= group_valid;
      operand_valid <= tap_valid;
      raw_valid <= operand_valid;
      product_valid <= raw_valid;
      pair_valid <= product_valid;
      y_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_high <= phase[5:4];
    for (int h = 0; h < 4; h++) candidate[h] <= resampler_coefficient({2'(h), phase[3:0]}, 2'd2);
    for (int i = 0; i < 5; i++) group_fold[i] <= phase[i] ^ (phase[5] && (phase & ~(6'h3F << i)) != 6'd0);
    group_mirror <= phase[5];
    group_zero <= phase == 6'd0;
    group_offset <= offset[2:0];
    group_entry <= entry;
    case (offset[4:3])
      2'd0: group <= {window[1][23:0], window[0]};
      2'd1: group <= {window[2][23:0], window[1]};
      default: group <= {24'd0, window[2]};
    endcase

    tap_entry <= group_entry;
    center[0] <= taps[1];
    slope[0] <= group_mirror ? difference[3] : difference[0];
    slope[1] <= difference[2];
    slope[2] <= group_mirror ? difference[0] : difference[3];
    coefficient[0] <= group_zero ? 12'sd0 : resampler_outer_coefficient(group_fold, 1'b0);
    coefficient[1] <= candidate[group_high];
    coefficient[2] <= group_zero ? 12'sd0 : resampler_outer_coefficient(group_fold, 1'b1);

    operand_entry <= tap_entry;
    center[1] <= center[0];
    raw_entry <= operand_entry;
    center[2] <= center[1];
    product_entry <= raw_entry;
    center[3] <= center[2];

    // the rounding constant of (sum + 16) >>> 5 rides in the low bits of 1024 x1
    pair_entry <= product_entry;
    pair_sum[0] <= product[0] + product[1];
    pair_sum[1] <= product[2] + WIDTH'($signed({center[3], 10'd16}));

    y_entry <= pair_entry;
    y <= 16'(sum >>> 5);
  end

  assign by_four = group_offset[2] ? group[10:4] : group[6:0];
  assign by_two = group_offset[1] ? by_four[6:2] : by_four[4:0];
  assign taps = group_offset[0] ? by_two[4:1] : by_two[3:0];

  assign sum = pair_sum[0] + pair_sum[1];

  always_comb begin
    difference[1] = 9'sd0;
    for (int i = 0; i < 4; i++) if (i != 1) difference[i] = 9'($signed(taps[i])) - 9'($signed(taps[1]));
  end

  for (genvar n = 0; n < 3; n++) begin : g_product
    assign product[n] = WIDTH'(full_product[n]);

    registered_product #(.A_WIDTH(9), .B_WIDTH(12)) u_product (
      .clk, .a(slope[n]), .b(coefficient[n]), .p(full_product[n])
    );
  end

endmodule
