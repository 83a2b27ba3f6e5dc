module eth_counters #(
  parameter int RX_EVENTS = 6,
  parameter int TX_EVENTS = 1
) (
  input  logic                                 clk_rx,
  input  logic [RX_EVENTS-1:0]                 rx_event,
  input  logic                                 clk_tx,
  input  logic [TX_EVENTS-1:0]                 tx_event,

  input  logic                                 clk,
  input  logic                                 rst_in,
  input  logic                                 read,
  input  logic [2:0]                           select,
  output logic [31:0]                          value
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  localparam int EVENTS = RX_EVENTS + TX_EVENTS;

  // each class keeps a 4-bit count in its own domain and the control side adds
  // the difference; events are a frame apart, so it never falls 16 behind, and
  // the counts have no reset, so an ethernet reset never makes them jump
  logic [EVENTS-1:0][3:0] seen;

  for (genvar i = 0; i < RX_EVENTS; i++) begin : rx_class
    logic [3:0] source;

    initial source = '0;

    always_ff @(posedge clk_rx)
      if (rx_event[i])
        source <= source + 1'b1;

    sync_gray #(.WIDTH(4)) crossing (
      .src_clk(clk_rx), .src_rst(1'b0), .src_count(source),
      .dst_clk(clk), .dst_rst(rst), .dst_count(seen[i])
    );
  end

  for (genvar i = 0; i < TX_EVENTS; i++) begin : tx_class
    logic [3:0] source;

    initial source = '0;

    always_ff @(posedge clk_tx)
      if (tx_event[i])
        source <= source + 1'b1;

    sync_gray #(.WIDTH(4)) crossing (
      .src_clk(clk_tx), .src_rst(1'b0), .src_count(source),
      .dst_clk(clk), .dst_rst(rst), .dst_count(seen[RX_EVENTS + i])
    );
  end

  // after a control reset the first samples only set the reference
  logic [3:0] settle;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      settle <= '0;
    else
      settle <= {settle[2:0], 1'b1};

  // The counts live in distributed memory. Every cycle one class adds the
  // change of its crossed count since its last turn, the class that the bus
  // reads or else the next in turn, so a read returns the count up to the
  // crossing. Each class has a turn every 8 cycles, far more often than
  // frames end, so the 4-bit change never wraps.
  logic [7:0][3:0] crossed, taken;
  logic [2:0]      turn, entry;
  logic [7:0]      valid;
  logic [31:0]     memory [8];
  logic [3:0]      change;

  assign crossed = 32'(seen);
  assign entry   = read ? select : turn;
  assign change  = settle[3] ? crossed[entry] - taken[entry] : '0;
  assign value   = (valid[entry] ? memory[entry] : '0) + 32'(change);

  always_ff @(posedge clk)
    memory[entry] <= value;

  // until the first samples have settled, every class only takes its reference
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      turn  <= '0;
      valid <= '0;
      taken <= '0;
    end else begin
      if (!read)
        turn <= turn + 3'd1;
      if (!settle[3])
        taken <= crossed;
      else begin
        taken[entry] <= crossed[entry];
        valid[entry] <= 1'b1;
      end
    end

endmodule
