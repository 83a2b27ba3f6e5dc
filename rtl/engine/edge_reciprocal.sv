module edge_reciprocal (
  input  logic        clk,
  input  logic [8:0]  address_a,
  input  logic [8:0]  address_b,
  output logic [15:0] value_a,
  output logic [15:0] value_b
);

  function automatic logic [15:0] reciprocal(input int a);
    int value;
    if (a == 0) return 16'hFFFF;
    value = (65536 + a / 2) / a;
    return value > 65535 ? 16'hFFFF : 16'(value);
  endfunction

  // addressed by the signed step, so the table holds R[|d|] twice
  logic [15:0] table_rom [512];

  initial begin
    for (int a = 0; a < 512; a++) table_rom[a] = reciprocal(a < 256 ? a : 512 - a);
  end

  always_ff @(posedge clk) begin
    value_a <= table_rom[address_a];
    value_b <= table_rom[address_b];
  end

endmodule
