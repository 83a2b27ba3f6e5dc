`timescale 1ns/1ps

module port_monitor #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic rst,
  input logic request,
  input logic accept
);
  import tb_bench::*;

  // the state before the first release is the configuration state, and arbitrary in a run
  // with random initial values, so checks begin at the power-on release
  bit  armed = 0;
  int  requests_in_reset = 0;
  int  accepted_in_reset = 0;
  int  releases = 0;
  real release_ns = -1.0;
  int  cycles_out = -1;
  int  first_request_cycle = -1;
  real first_request_ns = -1.0;

  always @(negedge rst) begin
    release_ns = $realtime;
    releases++;
    armed = 1;
  end

  // a transfer taken while in reset fails the test; cycles_out is 1 in the first cycle after a release
  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      cycles_out = -1;
      if (armed && request === 1'b1) requests_in_reset++;
      if (armed && accept === 1'b1) begin
        accepted_in_reset++;
        if (accepted_in_reset == 1)
          bench.check(0, $sformatf("%s: transfer accepted while the port is in reset", NAME));
      end
    end else begin
      if (cycles_out < 0) begin
        cycles_out = 0;
        first_request_cycle = -1;
        first_request_ns = -1.0;
      end
      cycles_out++;
      if (request === 1'b1 && first_request_cycle < 0) begin
        first_request_cycle = cycles_out;
        first_request_ns = $realtime;
      end
    end
  end

endmodule
