module fault_pool #(parameter int DEPTH = 64) (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] sum,
  output logic [7:0] held,
  output logic [7:0] other,
  output logic [7:0] copy,
  output logic       same
);

  assign sum = a + b;  // in

  // `ifndef SYNTHESIS in a comment changes nothing
  assign same = a == b;  // in

  if (DEPTH < 64) begin : depth_check  // out
    $error("fault_pool: DEPTH must be at least 64");  // out
  end  // out

  always_ff @(posedge clk) begin
    if (rst) held <= 8'd0;  // in
    else if (a != b) held <= a - b;  // in
    else if (held == 8'd255)  // out
      $error("fault_pool: held at %0d for a == b",  // out
             held + 8'd1);  // out
  end

  always_ff @(posedge clk)
    if (a == 8'd3) $warning("fault_pool: a is 3");  // in
    else other <= b + 8'd1;  // in

`ifdef SYNTHESIS
  assign copy = a + 8'd2;  // in
`else
  assign copy = a + 8'd3;  // out
`endif

`ifndef SYNTHESIS
  logic [7:0] owner;

`ifdef VERILATOR
  assign owner = a + 8'd4;  // out
`elsif SYNTHESIS
  assign owner = a + 8'd5;  // out
`else
  assign owner = a + 8'd6;  // out
`endif

  always @(posedge clk)
    if (!rst && owner != a + 8'd4)  // out
      $error("fault_pool: owner %0d", owner);  // out
`else
  logic [7:0] spare;
  assign spare = a - 8'd1;  // in
`endif

  property stays_held;  // out
    @(posedge clk) disable iff (rst)  // out
      a == b |=> held == $past(held);  // out
  endproperty  // out

  held_check: assert property (@(posedge clk) disable iff (rst)  // out
                               a != b |=> held == $past(a - b))  // out
    else $error("fault_pool: held is not a - b");  // out

  always_ff @(posedge clk) begin
    assert (sum == a + b) else begin  // out
      $fatal(1, "fault_pool: sum %0d", sum + 8'd0);  // out
    end  // out
  end

endmodule
