module eye_memory (
  input  logic                   clk,
  input  logic                   rst_in,

  input  logic [3:0]             quarter_used,
  input  logic [3:0]             quarter_lower,
  input  logic [3:0]             quarter_column [4],

  input  logic [1:0]             hit_valid,
  input  logic [1:0]             hit_parity,
  input  logic [6:0]             hit_bin [2][3],

  input  logic                   sweep_clear,
  input  logic [10:0]            sweep_address,

  output logic                   value_valid,
  output logic [17:0]            value [8],
  output logic [7:0]             value_saturated,
  output logic                   saturated
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  // A bank gets at most one hit a cycle, because the uis of a cycle differ in
  // parity and the eye instants of a ui lie in different quarters. The hits
  // come in phase order, so quarter q takes the instant of rank q or q - 1.
  logic [7:0]        next_valid, route_valid;
  logic [10:0]       next_address [8], route_address [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic       first, second;
      logic [1:0] rank;
      first = hit_valid[0] && hit_parity[0] == b[2];
      second = hit_valid[1] && hit_parity[1] == b[2];
      case (b & 3)
        0: rank = 2'd0;
        3: rank = 2'd2;
        default: rank = 2'(b & 3) - 2'(quarter_lower[b & 3]);
      endcase
      next_valid[b] = quarter_used[b & 3] && (first || second);
      next_address[b] = {quarter_column[b & 3], hit_bin[!first][rank]};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) route_valid <= 8'h00;
    else route_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) route_address[b] <= next_address[b];
  end

`ifndef SYNTHESIS
  // the hits of a sweep are checked once a reset has ended, because the state
  // before the first reset is arbitrary
  logic armed;

  initial armed = 1'b0;
  always @(negedge rst) armed <= 1'b1;

  always @(posedge clk) begin
    if (hit_valid == 2'b11 && hit_parity[0] == hit_parity[1])
      $warning("eye_memory: two uis of one parity in a cycle, one is lost");
    if (armed && route_valid != 8'h00 && sweep_clear)
      $warning("eye_memory: hits during a sweep are lost");
  end
`endif

  logic [7:0] bank_value_valid, bank_saturated;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    eye_bank u_bank (
      .clk, .rst,
      .hit(route_valid[b]),
      .hit_address(route_address[b]),
      .clear(sweep_clear),
      .clear_address(sweep_address),
      .value_valid(bank_value_valid[b]),
      .value(value[b]),
      .value_saturated(value_saturated[b]),
      .saturated(bank_saturated[b])
    );
  end

  assign value_valid = &bank_value_valid;
  assign saturated = bank_saturated != 8'h00;

endmodule
