module edge_finder (
  input  logic                   clk,
  input  logic                   rst_in,
  input  logic signed [7:0]      threshold,
  input  logic [6:0]             hysteresis,

  input  logic                   in_valid,
  input  logic [63:0]            in_data,
  input  logic [11:0]            in_index,
  input  logic                   in_last,

  output logic                   out_valid,
  output logic [11:0]            out_index,
  output logic                   out_last,
  output logic [2:0]             out_count,
  output logic [2:0]             out_dropped,
  output logic [3:0][22:0]       out_time,
  output logic [3:0]             out_rising
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  // band limits
  logic signed [9:0] band_high, band_low, level;

  always_ff @(posedge clk) begin
    band_high <= 10'(threshold) + 10'(signed'({1'b0, hysteresis}));
    band_low <= 10'(threshold) - 10'(signed'({1'b0, hysteresis}));
    level <= 10'(threshold);
  end

  // stage 1: block registers
  logic                  valid1, first1, last1;
  logic [11:0]           index1;
  logic signed [7:0]     x1 [8];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid1 <= 1'b0;
    else valid1 <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int i = 0; i < 8; i++) x1[i] <= in_data[8*i +: 8];
      index1 <= in_index;
      first1 <= in_index == 12'd0;
      last1 <= in_last;
    end
  end

  // stage 2: band comparisons
  logic                  valid2, first2, last2, above2;
  logic [11:0]           index2;
  logic [7:0]            high2, low2;
  logic signed [7:0]     x2 [8];
  logic signed [7:0]     before2, tail;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid2 <= 1'b0;
    else valid2 <= valid1;
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      for (int i = 0; i < 8; i++) begin
        high2[i] <= 10'(x1[i]) >= band_high;
        low2[i] <= 10'(x1[i]) <= band_low;
        x2[i] <= x1[i];
      end
      above2 <= 10'(x1[0]) >= level;
      before2 <= tail;
      tail <= x1[7];
      index2 <= index1;
      first2 <= first1;
      last2 <= last1;
    end
  end

  // stage 3: hysteresis state and crossings
  logic                  valid3, last3, carry_state;
  logic [11:0]           index3;
  logic [7:0]            cross3, state3;
  logic signed [7:0]     x3 [8];
  logic signed [7:0]     before3;
  logic [7:0]            state2;
  logic                  entry2;

  // the first sample of a record starts from its own comparison with the threshold
  assign entry2 = first2 ? above2 : carry_state;

  always_comb begin
    logic previous;
    previous = entry2;
    for (int i = 0; i < 8; i++) begin
      state2[i] = high2[i] | (previous & ~low2[i]);
      previous = state2[i];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid3 <= 1'b0;
    else valid3 <= valid2;
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      carry_state <= state2[7];
      state3 <= state2;
      cross3 <= state2 ^ {state2[6:0], entry2};
      for (int i = 0; i < 8; i++) x3[i] <= x2[i];
      before3 <= before2;
      index3 <= index2;
      last3 <= last2;
    end
  end

  // stage 4: the first four crossings of the block
  logic                  valid4, last4;
  logic [11:0]           index4;
  logic [3:0]            slot_rising4;
  logic [3:0][2:0]       slot_position4;
  logic                  borrow4;
  logic signed [7:0]     x4 [8];
  logic signed [7:0]     before4;
  logic [7:0]            slot_select4 [4];
  logic [3:0]            total4;

  logic [2:0]            rank3 [8];
  logic [3:0]            total3;

  always_comb begin
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      rank3[i] = count[2:0];
      count = count + 4'(cross3[i]);
    end
    total3 = count;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid4 <= 1'b0;
    else valid4 <= valid3;
  end

  logic [3:0]            rising3;
  logic [3:0][2:0]       position3;
  logic [7:0]            select3 [4];

  // The one-hot select of each slot is registered here, and the samples around a crossing are
  // selected with it in the next stage, which keeps the rank decode and the select of the
  // samples out of one cycle.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      rising3[q] = 1'b0;
      position3[q] = '0;
      select3[q] = '0;
      // slot q takes a crossing at sample q or later, and each crossing has one rank, so the
      // selects exclude each other and merge by or
      for (int i = q; i < 8; i++) begin
        if (cross3[i] && rank3[i] == 3'(q)) begin
          rising3[q] |= state3[i];
          position3[q] |= 3'(i);
          select3[q][i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      for (int i = 0; i < 8; i++) x4[i] <= x3[i];
      before4 <= before3;
      for (int q = 0; q < 4; q++) slot_select4[q] <= select3[q];
      slot_rising4 <= rising3;
      slot_position4 <= position3;
      borrow4 <= cross3[0];
      total4 <= total3;
      index4 <= index3;
      last4 <= last3;
    end
  end

  // stage 5: step and numerator
  logic                  valid5, last5;
  logic [11:0]           index5;
  logic [3:0]            total5;
  logic [3:0]            slot_rising5;
  logic [3:0][2:0]       slot_position5;
  logic                  borrow5;
  logic [3:0][8:0]       step5;
  logic signed [8:0]     numerator5 [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid5 <= 1'b0;
    else valid5 <= valid4;
  end

  // samples around each crossing; a slot without a crossing takes zeros
  logic signed [7:0]     slot_previous4 [4];
  logic signed [7:0]     slot_current4 [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      slot_current4[q] = '0;
      slot_previous4[q] = '0;
      for (int i = q; i < 8; i++) begin
        if (slot_select4[q][i]) begin
          slot_current4[q] |= x4[i];
          slot_previous4[q] |= (i == 0) ? before4 : x4[i - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid4) begin
      for (int q = 0; q < 4; q++) begin
        logic signed [8:0] difference;
        difference = 9'(slot_current4[q]) - 9'(slot_previous4[q]);
        step5[q] <= difference;
        numerator5[q] <= slot_rising4[q] ? 9'(level) - 9'(slot_previous4[q])
                                         : 9'(slot_previous4[q]) - 9'(level);
      end
      slot_rising5 <= slot_rising4;
      slot_position5 <= slot_position4;
      borrow5 <= borrow4;
      total5 <= total4;
      index5 <= index4;
      last5 <= last4;
    end
  end

  // stage 6: reciprocal table
  logic [3:0][15:0]      reciprocal6;

  edge_reciprocal u_reciprocal_low (
    .clk,
    .address_a(step5[0]), .address_b(step5[1]),
    .value_a(reciprocal6[0]), .value_b(reciprocal6[1])
  );

  edge_reciprocal u_reciprocal_high (
    .clk,
    .address_a(step5[2]), .address_b(step5[3]),
    .value_a(reciprocal6[2]), .value_b(reciprocal6[3])
  );

  logic                  valid6, last6;
  logic [11:0]           index6;
  logic [3:0]            total6;
  logic [3:0]            slot_rising6;
  logic [3:0][2:0]       slot_position6;
  logic                  borrow6;
  logic signed [8:0]     numerator6 [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid6 <= 1'b0;
    else valid6 <= valid5;
  end

  always_ff @(posedge clk) begin
    slot_rising6 <= slot_rising5;
    slot_position6 <= slot_position5;
    borrow6 <= borrow5;
    for (int q = 0; q < 4; q++) numerator6[q] <= numerator5[q];
    total6 <= total5;
    index6 <= index5;
    last6 <= last5;
  end

  // stage 7: operands, registered away from the table output
  logic                  valid7, last7;
  logic [11:0]           index7;
  logic [3:0]            total7;
  logic [3:0]            slot_rising7, negative7;
  logic [3:0][2:0]       slot_position7;
  logic                  borrow7;
  logic [3:0][7:0]       numerator7;
  logic [3:0][15:0]      reciprocal7;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid7 <= 1'b0;
    else valid7 <= valid6;
  end

  always_ff @(posedge clk) begin
    slot_rising7 <= slot_rising6;
    slot_position7 <= slot_position6;
    borrow7 <= borrow6;
    for (int q = 0; q < 4; q++) begin
      negative7[q] <= numerator6[q][8];
      numerator7[q] <= numerator6[q][7:0];
    end
    reciprocal7 <= reciprocal6;
    total7 <= total6;
    index7 <= index6;
    last7 <= last6;
  end

  // stage 8: products
  logic                  valid8, last8;
  logic [11:0]           index8;
  logic [3:0]            total8;
  logic [3:0]            slot_rising8, negative8;
  logic [3:0][2:0]       slot_position8;
  logic                  borrow8;
  logic [23:0]           product8 [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid8 <= 1'b0;
    else valid8 <= valid7;
  end

  always_ff @(posedge clk) begin
    slot_rising8 <= slot_rising7;
    slot_position8 <= slot_position7;
    borrow8 <= borrow7;
    negative8 <= negative7;
    for (int q = 0; q < 4; q++) product8[q] <= numerator7[q] * reciprocal7[q];
    total8 <= total7;
    index8 <= index7;
    last8 <= last7;
  end

  // stage 9: crossing times
  always_ff @(posedge clk or posedge rst) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= valid8;
  end

  logic [3:0][7:0]       fraction8;
  logic [3:0][14:0]      sample8;
  logic [11:0]           block8;

  // only the first slot can hold sample 0, whose time starts in the block before
  assign block8 = borrow8 ? index8 - 12'd1 : index8;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (negative8[q]) fraction8[q] = '0;
      else if (product8[q][23:16] != 8'd0) fraction8[q] = 8'hFF;
      else fraction8[q] = product8[q][15:8];
      sample8[q] = {q == 0 ? block8 : index8, slot_position8[q] - 3'd1};
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) out_time[q] <= {sample8[q], fraction8[q]};
    out_rising <= slot_rising8;
    out_count <= total8 > 4'd4 ? 3'd4 : total8[2:0];
    out_dropped <= total8 > 4'd4 ? 3'(total8 - 4'd4) : 3'd0;
    out_index <= index8;
    out_last <= last8;
  end

endmodule
