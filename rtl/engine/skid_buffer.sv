module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             hold,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Both sides see only flip-flops. The spare word takes the transfer that is
  // already under way when the receiver stalls, so the ready to the sender can
  // be a register. hold must come from a register as well.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             load;

  assign in_ready = !spare_valid && !hold;
  assign load = !out_valid || out_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load) begin
      out_valid <= spare_valid || (in_valid && in_ready);
      spare_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) out_data <= spare_valid ? spare_data : in_data;
    if (!load && !spare_valid) spare_data <= in_data;
  end

endmodule
