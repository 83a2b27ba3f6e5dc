module mask_check (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   start,
  input  logic [5:0]             phase [4],
  input  logic [1:0]             eye_rank [3],
  input  logic [1:0]             decision_rank,
  input  logic [27:0]            limits [4],
  input  logic                   checked,
  input  logic signed [15:0]     amplitude_offset,
  input  logic [3:0]             amplitude_shift,

  input  logic [1:0]             tau_write,
  input  logic [1:0][31:0]       tau_value,
  input  logic [1:0][15:0]       tau_index,

  input  logic                   in_valid,
  input  logic                   in_pair,
  input  logic [1:0]             in_binned,
  input  logic [1:0][15:0]       in_index,
  input  logic [15:0]            in_w [2][4],
  input  logic                   in_end,
  input  logic [6:0]             eye_bin [2][3],
  input  logic                   eye_below [2][3],
  input  logic                   eye_above [2][3],

  output logic                   record_checked,
  output logic [3:0]             slot_used,
  output logic [5:0]             slot_bin [4],
  output logic [15:0]            slot_count [4][3],
  output logic [15:0]            uis_checked,
  output logic [15:0]            uis_failing,
  output logic                   counted,

  output logic [1:0]             fail,
  output logic [1:0][12:0]       fail_index,
  output logic [1:0][7:0]        fail_regions,
  output logic [1:0][19:0]       fail_tau          // by ui parity
);

  // Record constants. Lanes 0 to 2 are the eye instants in phase order, as
  // the equalized eye bins them, and lane 3 is the decision instant. They
  // follow their inputs in every cycle, because the inputs hold from shortly
  // after the start until the record is done, and a load enable would fan out
  // from the setup to every constant.
  logic [27:0] lane_limits [4];
  logic [1:0]  instant_lane [4];
  logic [3:0]  slot_lanes [4];
  logic [1:0]  sample_lane;

  logic       merged;
  logic [1:0] merged_slot;

  always_comb begin
    merged = 1'b0;
    merged_slot = 2'd3;
    for (int j = 0; j < 3; j++) begin
      if (phase[3] == phase[j]) begin
        merged = 1'b1;
        merged_slot = eye_rank[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    record_checked <= checked;
    sample_lane <= decision_rank;
    for (int j = 0; j < 3; j++) begin
      instant_lane[j] <= eye_rank[j];
      slot_bin[eye_rank[j]] <= phase[j];
    end
    for (int p = 0; p < 4; p++) lane_limits[p] <= limits[p];
    instant_lane[3] <= 2'd3;
    slot_bin[3] <= phase[3];

    // where the decision bin equals an eye bin, the decision lane counts
    // into that eye lane's slot and its own slot stays unused
    for (int t = 0; t < 4; t++) begin
      slot_used[t] <= !(merged && t == 3);
      for (int p = 0; p < 3; p++) slot_lanes[t][p] <= p == t;
      slot_lanes[t][3] <= merged_slot == 2'(t);
    end
  end

  // Taus by ui number modulo 64, one bank per parity. At most 52 uis are
  // taken ahead of the ui being checked, so no entry is overwritten before
  // its read, which the simulation check below confirms.
  logic [1:0]       tau_write_q;
  logic [1:0][15:0] tau_index_q;
  logic [1:0][19:0] tau_value_q;
  logic [19:0]      tau_word [2];
  logic [4:0]       tau_read [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) tau_write_q <= 2'b00;
    else tau_write_q <= tau_write;
  end

  always_ff @(posedge clk) begin
    tau_index_q <= tau_index;
    tau_value_q <= {tau_value[1][30:11], tau_value[0][30:11]};
  end

  // stage 1: the decision lane's difference, formed as the eye forms its own
  logic                      m1_end;
  logic [1:0]                m1_valid, m1_checked;
  logic [15:0]               m1_index [2];
  logic signed [16:0]        m1_difference [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      m1_valid <= 2'b00;
      m1_checked <= 2'b00;
      m1_end <= 1'b0;
    end else begin
      m1_valid <= {in_valid && in_pair, in_valid};
      m1_checked <= {in_valid && in_pair, in_valid} & in_binned & {2{record_checked}};
      m1_end <= in_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      m1_index[s] <= in_index[s];
      m1_difference[s] <= 17'($signed(in_w[s][sample_lane])) - 17'(amplitude_offset);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_tau
    logic [19:0] taus [32];
    logic        write_bank;
    logic [4:0]  write_at;
    logic [19:0] write_word;

    logic from_second;

    assign from_second = tau_write_q[1] && tau_index_q[1][0] == 1'(b);
    assign write_bank = from_second || (tau_write_q[0] && tau_index_q[0][0] == 1'(b));
    assign write_at = from_second ? tau_index_q[1][5:1] : tau_index_q[0][5:1];
    assign write_word = from_second ? tau_value_q[1] : tau_value_q[0];

    always_ff @(posedge clk) begin
      if (write_bank) taus[write_at] <= write_word;
    end

    assign tau_read[b] = m1_index[0][0] == 1'(b) ? m1_index[0][5:1] : m1_index[1][5:1];
    assign tau_word[b] = taus[tau_read[b]];

`ifndef SYNTHESIS
    // the ui number beside each tau, to show that no later ui overwrote it
    logic [15:0] owners [32];

    always @(posedge clk) begin
      if (write_bank) owners[write_at] <= from_second ? tau_index_q[1] : tau_index_q[0];
      for (int s = 0; s < 2; s++) begin
        if (!rst && m1_valid[s] && m1_index[s][0] == 1'(b) && owners[m1_index[s][5:1]] != m1_index[s])
          $error("mask_check: tau of ui %0d overwritten by ui %0d before the check", m1_index[s],
                 owners[m1_index[s][5:1]]);
      end
    end
`endif
  end

  // stage 2: the bin clipped to the window, with flags for below and above it;
  // the eye lanes take both from the eye
  logic                      m2_end;
  logic [1:0]                m2_checked;
  logic [12:0]               m2_index [2];
  logic [19:0]               m2_tau [2];
  logic                      m2_below [2][4];
  logic                      m2_above [2][4];
  logic                      m2_decision_below [2], m2_decision_above [2];
  logic [6:0]                m2_decision_bin [2];
  logic [6:0]                m2_bin [2][4];

  for (genvar s = 0; s < 2; s++) begin : g_bins
    for (genvar p = 0; p < 3; p++) begin : g_eye_lane
      assign m2_bin[s][p] = eye_bin[s][p];
      assign m2_below[s][p] = eye_below[s][p];
      assign m2_above[s][p] = eye_above[s][p];
    end
    assign m2_bin[s][3] = m2_decision_bin[s];
    assign m2_below[s][3] = m2_decision_below[s];
    assign m2_above[s][3] = m2_decision_above[s];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      m2_checked <= 2'b00;
      m2_end <= 1'b0;
    end else begin
      m2_checked <= m1_checked;
      m2_end <= m1_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      m2_index[s] <= m1_index[s][12:0];
      m2_tau[s] <= tau_word[s];
      m2_decision_below[s] <= m1_difference[s][16];
      m2_decision_above[s] <= !m1_difference[s][16] && above_window(m1_difference[s][15:0], amplitude_shift);
      m2_decision_bin[s] <= amplitude_bin(m1_difference[s], amplitude_shift);
    end
  end

  // Stage 3: compares with the limits of each lane's time bin. A sample
  // outside the window is an upper or lower hit, which takes priority over an
  // inner hit, so its clipped bin needs no guard in the compares.
  logic                      m3_end;
  logic [1:0]                m3_checked;
  logic [12:0]               m3_index [2];
  logic [19:0]               m3_tau [2];
  logic                      m3_upper [2][4];
  logic                      m3_lower [2][4];
  logic                      m3_inner [2][4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      m3_checked <= 2'b00;
      m3_end <= 1'b0;
    end else begin
      m3_checked <= m2_checked;
      m3_end <= m2_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      m3_index[s] <= m2_index[s];
      m3_tau[s] <= m2_tau[s];
      for (int p = 0; p < 4; p++) begin
        logic [6:0] upper, lower, inner_low, inner_high;
        {inner_high, inner_low, lower, upper} = lane_limits[p];
        m3_upper[s][p] <= m2_above[s][p] || less(upper, m2_bin[s][p]);
        m3_lower[s][p] <= m2_below[s][p] || less(m2_bin[s][p], lower);
        m3_inner[s][p] <= !less(m2_bin[s][p], inner_low) && !less(inner_high, m2_bin[s][p]);
      end
    end
  end

  // stage 4: region codes, upper before lower before inner
  logic                      m4_end;
  logic [1:0]                m4_checked, m4_fail;
  logic [12:0]               m4_index [2];
  logic [19:0]               m4_tau [2];
  logic [1:0]                m4_region [2][4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      m4_checked <= 2'b00;
      m4_fail <= 2'b00;
      m4_end <= 1'b0;
    end else begin
      m4_checked <= m3_checked;
      m4_end <= m3_end;
      for (int s = 0; s < 2; s++) begin
        m4_fail[s] <= 1'b0;
        for (int p = 0; p < 4; p++)
          if (m3_checked[s] && (m3_upper[s][p] || m3_lower[s][p] || m3_inner[s][p])) m4_fail[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      m4_index[s] <= m3_index[s];
      m4_tau[s] <= m3_tau[s];
      for (int p = 0; p < 4; p++) begin
        if (!m3_checked[s]) m4_region[s][p] <= 2'd0;
        else if (m3_upper[s][p]) m4_region[s][p] <= 2'd1;
        else if (m3_lower[s][p]) m4_region[s][p] <= 2'd2;
        else if (m3_inner[s][p]) m4_region[s][p] <= 2'd3;
        else m4_region[s][p] <= 2'd0;
      end
    end
  end

  // stage 5: increments of each slot and region, failing uis to the store
  logic       m5_end;
  logic [2:0] m5_increment [4][3];
  logic [1:0] m5_uis, m5_failing;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      m5_end <= 1'b0;
      m5_uis <= 2'd0;
      m5_failing <= 2'd0;
      fail <= 2'b00;
    end else begin
      m5_end <= m4_end;
      m5_uis <= 2'(m4_checked[0]) + 2'(m4_checked[1]);
      m5_failing <= 2'(m4_fail[0]) + 2'(m4_fail[1]);
      fail <= m4_fail;
    end
  end

  // At most four lanes count into a slot, its own lane of each ui and the
  // decision lane where it is merged, so each increment is a count of four.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int r = 0; r < 3; r++) begin
        logic [3:0] hits;
        hits = '0;
        for (int s = 0; s < 2; s++) begin
          hits[s] = t < 3 && m4_region[s][t] == 2'(r + 1);
          hits[s + 2] = slot_lanes[t][3] && m4_region[s][3] == 2'(r + 1);
        end
        m5_increment[t][r] <= count_four(hits);
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_failing
    always_ff @(posedge clk) begin
      fail_index[s] <= m4_index[s];
      fail_tau[s] <= m4_tau[s];
      fail_regions[s] <= {m4_region[s][instant_lane[3]], m4_region[s][instant_lane[2]],
                          m4_region[s][instant_lane[1]], m4_region[s][instant_lane[0]]};
    end
  end

  // stage 6: the record's counts
  // The counters need no reset of their own, because every record clears
  // them at its start and they are read only after counted. Two counters
  // share each carry chain. A record has at most one ui per sample, so no
  // count reaches 2 x 24,576 and no carry crosses from one to the other.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) counted <= 1'b0;
    else if (start) counted <= 1'b0;
    else counted <= m5_end;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      uis_checked <= '0;
      uis_failing <= '0;
      for (int t = 0; t < 4; t++)
        for (int r = 0; r < 3; r++) slot_count[t][r] <= '0;
    end else begin
      {uis_checked, uis_failing} <= {uis_checked, uis_failing} + {14'd0, m5_uis, 14'd0, m5_failing};
      for (int t = 0; t < 4; t++)
        {slot_count[t][1], slot_count[t][0]} <= {slot_count[t][1], slot_count[t][0]}
                                                + {13'd0, m5_increment[t][1], 13'd0, m5_increment[t][0]};
      for (int t = 0; t < 4; t += 2)
        {slot_count[t + 1][2], slot_count[t][2]} <= {slot_count[t + 1][2], slot_count[t][2]}
                                                    + {13'd0, m5_increment[t + 1][2], 13'd0, m5_increment[t][2]};
    end
  end

`ifndef SYNTHESIS
  // the limits land a few cycles after the start and must hold while samples are checked
  logic [27:0] limits_before [4];

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) limits_before[i] <= limits[i];
    if (!rst && (in_valid || |m1_valid || |m2_checked)
        && (limits[0] != limits_before[0] || limits[1] != limits_before[1] || limits[2] != limits_before[2]
            || limits[3] != limits_before[3]))
      $error("mask_check: limits changed while samples were checked");
  end
`endif

  // compares and counts in logic, since a carry chain of a few bits costs
  // more cells and the chain's output needs a cell of its own
  function automatic logic less(input logic [6:0] a, input logic [6:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 7; i++) result = (!a[i] && b[i]) || (a[i] == b[i] && result);
    return result;
  endfunction

  function automatic logic [2:0] count_four(input logic [3:0] v);
    return {&v, (v[0] && v[1]) ^ (v[2] && v[3]) ^ ((v[0] ^ v[1]) && (v[2] ^ v[3])), ^v};
  endfunction

`include "amplitude_bins.svh"

endmodule
