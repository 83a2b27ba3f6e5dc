module equalizer (
  input  logic                      clk,
  input  logic                      rst_in,
  input  logic                      start,

  input  logic signed [15:0]        ffe_pre,
  input  logic signed [15:0]        ffe_main,
  input  logic signed [15:0]        ffe_post,
  input  logic signed [15:0]        dfe1,
  input  logic signed [15:0]        dfe2,
  input  logic signed [15:0]        slicer,

  input  logic                      in_valid,
  input  logic                      in_pair,
  input  logic [15:0]               in_y [2][4],
  input  logic [1:0][15:0]          in_index,
  input  logic [1:0]                in_binned,
  input  logic                      in_end,

  output logic [1:0]                decision_valid,
  output logic [1:0]                decision,

  output logic                      out_valid,
  output logic                      out_pair,
  output logic [1:0][15:0]          out_index,
  output logic [1:0]                out_binned,
  output logic [15:0]               out_y [2][4],
  output logic [15:0]               out_w [2][4],
  output logic                      out_end
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

`include "resampler_coefficients.svh"

  // The lanes round their sums to 16'(sum >>> 5), so y holds Y_WIDTH bits and
  // three products of y and a 16-bit tap hold SUM_WIDTH.
  localparam int Y_WIDTH = RESAMPLER_SUM_WIDTH - 5;
  localparam int SUM_WIDTH = Y_WIDTH + 17;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 12;

  // feedback terms and slicer bounds per pair of earlier decisions
  logic signed [17:0] feedback [4];
  logic signed [18:0] bound [4];
  logic               slicer_floor;

  // The settings hold through a record, so the negated terms and the bounds
  // can follow a cycle behind the sums they come from.
  always_ff @(posedge clk) begin
    feedback[0] <= 18'(dfe1) + 18'(dfe2);
    feedback[1] <= 18'(dfe1) - 18'(dfe2);
    feedback[2] <= 18'(dfe2) - 18'(dfe1);
    feedback[3] <= -feedback[0];
    for (int i = 0; i < 4; i++) bound[i] <= 19'(slicer) - 19'(feedback[i]);
    slicer_floor <= slicer == -16'sd32768;
  end

  // The multipliers are fed so that the three products of a ui come out
  // together: main and post with the beat (post of the ui before it), pre with
  // the beat after it or the end, which is zero.
  logic signed [15:0]     previous_y [4];
  logic signed [15:0]     waiting_y [4];
  logic                   waiting_pair;
  logic signed [15:0]     next_y [4];
  logic signed [15:0]     pre_y [2][4];
  logic signed [15:0]     post_y [2][4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      next_y[p] = in_valid ? $signed(in_y[0][p]) : 16'sd0;
      pre_y[0][p] = waiting_pair ? waiting_y[p] : next_y[p];
      pre_y[1][p] = next_y[p];
      post_y[0][p] = previous_y[p];
      post_y[1][p] = $signed(in_y[0][p]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int p = 0; p < 4; p++) previous_y[p] <= 16'sd0;
    end else if (in_valid) begin
      waiting_pair <= in_pair;
      for (int p = 0; p < 4; p++) begin
        previous_y[p] <= in_pair ? in_y[1][p] : in_y[0][p];
        waiting_y[p] <= in_y[1][p];
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 4; p++)
        if (in_valid && (s == 0 || in_pair) && in_y[s][p][15:Y_WIDTH-1] != {(17 - Y_WIDTH){in_y[s][p][15]}})
          $error("equalizer: y %0d of lane %0d is wider than %0d bits", $signed(in_y[s][p]), p, Y_WIDTH);
  end
`endif

  // products three cycles after their samples, all registers in the multipliers
  logic                   operand_valid, operand_end, raw_valid, raw_end;
  logic                   operand_pair, raw_pair;
  logic [1:0]             operand_binned, raw_binned;
  logic [1:0][15:0]       operand_index, raw_index;
  logic [15:0]            operand_y [2][4];
  logic [15:0]            raw_y [2][4];
  logic signed [15:0]     tap [3];

  logic                   product_valid, product_pair, product_end;
  logic [1:0]             product_binned;
  logic [1:0][15:0]       product_index;
  logic [15:0]            product_y [2][4];
  logic signed [31:0]     product_pre [2][4];
  logic signed [31:0]     product_main [2][4];
  logic signed [31:0]     product_post [2][4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_end <= 1'b0;
      raw_valid <= 1'b0;
      raw_end <= 1'b0;
      product_valid <= 1'b0;
      product_end <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      operand_end <= in_end;
      raw_valid <= operand_valid;
      raw_end <= operand_end;
      product_valid <= raw_valid;
      product_end <= raw_end;
    end
  end

  always_ff @(posedge clk) begin
    operand_pair <= in_pair;
    operand_index <= in_index;
    operand_binned <= in_binned;
    raw_pair <= operand_pair;
    raw_index <= operand_index;
    raw_binned <= operand_binned;
    product_pair <= raw_pair;
    product_index <= raw_index;
    product_binned <= raw_binned;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++) begin
        operand_y[s][p] <= in_y[s][p];
        raw_y[s][p] <= operand_y[s][p];
        product_y[s][p] <= raw_y[s][p];
      end
    end
    tap[0] <= ffe_pre;
    tap[1] <= ffe_main;
    tap[2] <= ffe_post;
  end

  for (genvar s = 0; s < 2; s++) begin : g_sample
    for (genvar p = 0; p < 4; p++) begin : g_position
      registered_product u_pre (.clk, .a(pre_y[s][p]), .b(tap[0]), .p(product_pre[s][p]));
      registered_product u_main (.clk, .a($signed(in_y[s][p])), .b(tap[1]), .p(product_main[s][p]));
      registered_product u_post (.clk, .a(post_y[s][p]), .b(tap[2]), .p(product_post[s][p]));
    end
  end

  // a ui is equalized once the ui after it has arrived
  logic                   current_valid, current_pair;
  logic [1:0]             current_binned;
  logic [1:0][15:0]       current_index;
  logic [15:0]            current_y [2][4];
  logic signed [SUM_WIDTH-1:0] current_partial [2][4];
  logic                   emit;

  assign emit = current_valid && (product_valid || product_end);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b0;
    end else if (product_valid) begin
      current_valid <= 1'b1;
    end else if (product_end) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      current_pair <= product_pair;
      current_index <= product_index;
      current_binned <= product_binned;
      for (int s = 0; s < 2; s++) begin
        for (int p = 0; p < 4; p++) begin
          current_y[s][p] <= product_y[s][p];
          current_partial[s][p] <= SUM_WIDTH'(product_main[s][p]) + SUM_WIDTH'(product_post[s][p]);
        end
      end
    end
  end

  function automatic logic signed [15:0] saturate_rounded(input logic signed [ROUNDED_WIDTH-1:0] value);
    // in range when the bits above bit 15 all copy the sign
    if (value[ROUNDED_WIDTH-1:15] == {(ROUNDED_WIDTH - 15){value[ROUNDED_WIDTH-1]}}) saturate_rounded = value[15:0];
    else saturate_rounded = value[ROUNDED_WIDTH-1] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  function automatic logic signed [15:0] saturate18(input logic signed [17:0] value);
    if (value[17:15] == {3{value[17]}}) saturate18 = value[15:0];
    else saturate18 = value[17] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  // ffe sums, then (sum + 2048) >>> 12 as a floor shift plus the rounding bit
  logic                   sum_valid, sum_pair, sum_end;
  logic [1:0]             sum_binned;
  logic [1:0][15:0]       sum_index;
  logic [15:0]            sum_y [2][4];
  logic signed [SUM_WIDTH-1:0] sum [2][4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_end <= 1'b0;
    end else begin
      sum_valid <= emit;
      sum_end <= product_end;
    end
  end

  always_ff @(posedge clk) begin
    sum_pair <= current_pair;
    sum_index <= current_index;
    sum_binned <= current_binned;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++) begin
        sum_y[s][p] <= current_y[s][p];
        sum[s][p] <= current_partial[s][p] + SUM_WIDTH'(product_pre[s][p]);
      end
    end
  end

  logic                   z_valid, z_pair, z_end;
  logic [1:0]             z_binned;
  logic [1:0][15:0]       z_index;
  logic [15:0]            z_y [2][4];
  logic signed [15:0]     z [2][4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      z_valid <= 1'b0;
      z_end <= 1'b0;
    end else begin
      z_valid <= sum_valid;
      z_end <= sum_end;
    end
  end

  always_ff @(posedge clk) begin
    z_pair <= sum_pair;
    z_index <= sum_index;
    z_binned <= sum_binned;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++) begin
        z_y[s][p] <= sum_y[s][p];
        z[s][p] <= saturate_rounded(ROUNDED_WIDTH'(sum[s][p] >>> 12) + ROUNDED_WIDTH'(sum[s][p][11]));
      end
    end
  end

  // the decision lane is registered in a stage of its own, ahead of the slicer compare
  logic                   select_valid, select_pair, select_end;
  logic [1:0]             select_binned;
  logic [1:0][15:0]       select_index;
  logic [15:0]            select_y [2][4];
  logic signed [15:0]     select_z [2][4];
  logic signed [15:0]     select_decision [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_end <= 1'b0;
    end else begin
      select_valid <= z_valid;
      select_end <= z_end;
    end
  end

  always_ff @(posedge clk) begin
    select_pair <= z_pair;
    select_index <= z_index;
    select_binned <= z_binned;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++) begin
        select_y[s][p] <= z_y[s][p];
        select_z[s][p] <= z[s][p];
      end
      select_decision[s] <= z[s][3];
    end
  end

  // slicer candidates for every pair of earlier decisions
  logic                   compare_valid, compare_pair, compare_end;
  logic [1:0]             compare_binned;
  logic [1:0][15:0]       compare_index;
  logic [15:0]            compare_y [2][4];
  logic signed [15:0]     compare_z [2][4];
  logic [3:0]             compare_first, compare_second;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_end <= 1'b0;
    end else begin
      compare_valid <= select_valid;
      compare_end <= select_end;
    end
  end

  always_ff @(posedge clk) begin
    compare_pair <= select_pair;
    compare_index <= select_index;
    compare_binned <= select_binned;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++) begin
        compare_y[s][p] <= select_y[s][p];
        compare_z[s][p] <= select_z[s][p];
      end
    end
    for (int i = 0; i < 4; i++) begin
      compare_first[i] <= slicer_floor || 19'(select_decision[0]) >= bound[i];
      compare_second[i] <= slicer_floor || 19'(select_decision[1]) >= bound[i];
    end
  end

  // look-ahead decisions, the second ui taking the candidate the first selects
  logic                   sigma1, sigma2;
  logic                   first_decision, second_decision;
  logic                   decide_valid, decide_pair, decide_end;
  logic [1:0]             decide_binned;
  logic [1:0][15:0]       decide_index;
  logic [15:0]            decide_y [2][4];
  logic signed [15:0]     decide_z [2][4];
  logic [1:0]             decide_before;
  logic                   decide_first;

  assign first_decision = compare_first[{sigma1, sigma2}];
  assign second_decision = compare_second[{first_decision, sigma1}];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sigma1 <= 1'b0;
      sigma2 <= 1'b0;
      decide_valid <= 1'b0;
      decide_end <= 1'b0;
      decision_valid <= 2'b00;
      decision <= 2'b00;
    end else begin
      decide_valid <= compare_valid;
      decide_end <= compare_end;
      decision_valid <= {compare_valid && compare_pair, compare_valid};
      decision <= {second_decision, first_decision};
      if (start) begin
        sigma1 <= 1'b0;
        sigma2 <= 1'b0;
      end else if (compare_valid) begin
        sigma1 <= compare_pair ? second_decision : first_decision;
        sigma2 <= compare_pair ? first_decision : sigma1;
      end
    end
  end

  always_ff @(posedge clk) begin
    decide_pair <= compare_pair;
    decide_index <= compare_index;
    decide_binned <= compare_binned;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++) begin
        decide_y[s][p] <= compare_y[s][p];
        decide_z[s][p] <= compare_z[s][p];
      end
    end
    decide_before <= {sigma1, sigma2};
    decide_first <= first_decision;
  end

  // equalized values of every lane
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
    end else begin
      out_valid <= decide_valid;
      out_end <= decide_end;
    end
  end

  always_ff @(posedge clk) begin
    out_pair <= decide_pair;
    out_index <= decide_index;
    out_binned <= decide_binned;
    for (int p = 0; p < 4; p++) begin
      out_y[0][p] <= decide_y[0][p];
      out_y[1][p] <= decide_y[1][p];
      out_w[0][p] <= saturate18(18'(decide_z[0][p]) + feedback[decide_before]);
      out_w[1][p] <= saturate18(18'(decide_z[1][p]) + feedback[{decide_first, decide_before[1]}]);
    end
  end

endmodule
