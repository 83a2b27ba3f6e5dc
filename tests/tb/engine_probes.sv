`timescale 1ns/1ps

module engine_probes #(
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  logic [1:0]       ui_valid,
  input  logic             ui_ready,
  input  logic [1:0][31:0] ui_tau,
  input  logic [1:0][15:0] ui_index,
  input  logic [1:0]       decision_valid,
  input  logic [1:0]       decision,
  input  logic [31:0]      record_number,
  input  logic             record_taken,
  input  logic             closing_running,
  input  logic             closing_done,
  input  logic             commit
);
  import tb_bench::*;

  int record;

  initial bench.sb.probes = 1;

  always @(posedge clk) begin
    record = int'(record_number);
    if (ui_ready && ui_valid[0]) begin
      bench.sb.ui_index_seen[CHANNEL][record].push_back(int'(ui_index[0]));
      bench.sb.ui_tau_seen[CHANNEL][record].push_back(int'(ui_tau[0]));
      if (ui_valid[1]) begin
        bench.sb.ui_index_seen[CHANNEL][record].push_back(int'(ui_index[1]));
        bench.sb.ui_tau_seen[CHANNEL][record].push_back(int'(ui_tau[1]));
      end
    end
    if (decision_valid[0]) bench.sb.decision_seen[CHANNEL][record].push_back(int'(decision[0]));
    if (decision_valid[1]) bench.sb.decision_seen[CHANNEL][record].push_back(int'(decision[1]));

    // generation state at the take, for the take rule
    if (record_taken === 1'b1)
      bench.sb.take_state[CHANNEL][record] = {29'b0, commit === 1'b1, closing_done === 1'b1, closing_running === 1'b1};
  end

endmodule
