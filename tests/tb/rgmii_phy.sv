`timescale 1ns/1ps

module rgmii_phy #(
  parameter real PERIOD_NS = 8.0,
  parameter real SETUP_NS = 1.0,
  parameter real HOLD_NS = 1.0,
  parameter int  MIN_GAP = 12,
  parameter logic [4:0] PHY_ADDRESS = 5'd1
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       reset_n
);
  import tb_pkg::*;
  import tb_host::*;

  // receive side, one symbol per clock from the host: 9 error, 8 valid, 7:0 data
  real rx_period_ns = PERIOD_NS;

  always @(reset_n) link.in_reset = reset_n !== 1'b1;

  // a frame that starts while the PHY is in reset is dropped whole, also when the
  // reset ends before the frame does
  initial begin
    logic [9:0] symbol;
    bit dropping;
    dropping = 0;
    rxc = 0;
    rxd = '0;
    rx_ctl = 0;
    forever begin
      symbol = '0;
      if (link.rx_symbols.size() > 0) symbol = link.rx_symbols.pop_front();
      if (!symbol[8])
        dropping = 0;
      else if (link.in_reset && !dropping) begin
        link.rx_dropped_in_reset++;
        dropping = 1;
      end
      if (dropping) symbol = '0;
      rxd = symbol[3:0];
      rx_ctl = symbol[8];
      #(rx_period_ns / 4.0) rxc = 1;
      #(rx_period_ns / 4.0);
      rxd = symbol[7:4];
      rx_ctl = symbol[8] ^ symbol[9];
      #(rx_period_ns / 4.0) rxc = 0;
      #(rx_period_ns / 4.0);
    end
  end

  // transmit side, sampled on both edges of rgmii_txc
  bytes_t tx_current;
  bit tx_in_frame = 0;
  bit tx_frame_error = 0;
  bit tx_frame_in_reset = 0;
  logic [3:0] tx_low = '0;
  logic tx_enable = 0;
  int tx_gap = 1000;
  int tx_good = 0;
  int tx_dropped_in_reset = 0;
  int tx_bad_crc = 0;
  int tx_bad_preamble = 0;
  int tx_errors = 0;
  int tx_runts = 0;
  int tx_gap_violations = 0;
  int tx_setup_violations = 0;
  int tx_hold_violations = 0;
  real tx_data_change_ns = -100.0;
  logic [31:0] residue = 32'hDEBB20E3;
  real setup_ns = SETUP_NS;
  real hold_ns = HOLD_NS;
  bit trace = 0;

  // a wrong residue or a wide window shows that the checks can fail
  initial begin
    string corrupt;
    if ($value$plusargs("corrupt=%s", corrupt) && corrupt == "crc") residue ^= 32'h1;
    if ($value$plusargs("phy_window_ns=%f", setup_ns)) hold_ns = setup_ns;
    trace = $test$plusargs("trace");
  end
  real tx_clock_edge_ns = -100.0;

  // the window is checked once the clocks can run; the PLLs lock after 2.5 us at the earliest
  always @(txd or tx_ctl) if ($realtime > 1000.0) begin
    if ((tx_in_frame || tx_ctl === 1'b1) && $realtime - tx_clock_edge_ns < hold_ns) begin
      if (tx_hold_violations == 0) $display("[%0t] rgmii: data changed %0.2f ns after rgmii_txc", $realtime, $realtime - tx_clock_edge_ns);
      tx_hold_violations++;
    end
    tx_data_change_ns = $realtime;
  end

  always @(txc) if ($realtime > 1000.0) begin
    if ((tx_in_frame || tx_ctl === 1'b1) && $realtime - tx_data_change_ns < setup_ns) begin
      if (tx_setup_violations == 0) $display("[%0t] rgmii: rgmii_txc %0.2f ns after a data change", $realtime, $realtime - tx_data_change_ns);
      tx_setup_violations++;
    end
    tx_clock_edge_ns = $realtime;
  end

  always @(posedge txc) begin
    tx_low = txd;
    tx_enable = tx_ctl;
  end

  always @(negedge txc) begin
    logic [7:0] value;
    value = {txd, tx_low};
    if (tx_enable === 1'b1) begin
      if (!tx_in_frame) begin
        if (tx_gap < MIN_GAP) tx_gap_violations++;
        tx_in_frame = 1;
        tx_frame_error = 0;
        tx_frame_in_reset = 0;
        tx_current = {};
      end
      if (link.in_reset) tx_frame_in_reset = 1;
      if ((tx_ctl ^ tx_enable) === 1'b1) tx_frame_error = 1;
      tx_current.push_back(value);
    end else begin
      if (tx_in_frame) finish_frame();
      tx_in_frame = 0;
      if (tx_gap < 1000) tx_gap++;
    end
  end

  function automatic void finish_frame();
    bytes_t body;
    logic [31:0] crc;
    int n;
    tx_gap = 0;
    n = tx_current.size();
    if (trace)
      $display("[%0t] rgmii: frame of %0d bytes from the device%s, %0d bytes of preamble", $realtime, n,
               tx_frame_error ? " with RX_ER" : "", n > 8 ? 8 : n);
    if (trace && n >= 22)
      $display("[%0t] rgmii: %h %h %h", $realtime, {tx_current[8], tx_current[9], tx_current[10], tx_current[11],
               tx_current[12], tx_current[13]}, {tx_current[14], tx_current[15], tx_current[16], tx_current[17],
               tx_current[18], tx_current[19]}, {tx_current[20], tx_current[21]});
    if (tx_frame_in_reset) begin
      tx_dropped_in_reset++;
      return;
    end
    if (tx_frame_error) begin
      tx_errors++;
      return;
    end
    if (n < 12) begin
      tx_bad_preamble++;
      return;
    end
    for (int i = 0; i < 7; i++)
      if (tx_current[i] != 8'h55) begin
        tx_bad_preamble++;
        return;
      end
    if (tx_current[7] != 8'hD5) begin
      tx_bad_preamble++;
      return;
    end
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < n; i++) crc = crc32_byte(crc, tx_current[i]);
    if (crc != residue) begin
      tx_bad_crc++;
      return;
    end
    if (n - 8 < 64) tx_runts++;
    for (int i = 8; i < n - 4; i++) body.push_back(tx_current[i]);
    link.tx_frames.push_back(body);
    link.tx_frame_time.push_back($realtime);
    tx_good++;
  endfunction

  // management registers, clause 22
  logic [15:0] mdio_registers [32];
  logic [5:0] mdio_count = '0;
  logic [31:0] mdio_shift = '0;
  int mdio_ones = 0;
  bit mdio_active = 0;
  bit mdio_read = 0;
  bit mdio_drive = 0;
  logic mdio_out = 1;
  logic [4:0] mdio_register = '0;
  logic [15:0] mdio_data = '0;
  int mdio_reads = 0;
  int mdio_writes = 0;

  assign mdio = mdio_drive ? mdio_out : 1'bz;

  initial begin
    for (int i = 0; i < 32; i++) mdio_registers[i] = '0;
    mdio_registers[0] = 16'h1140;
    mdio_registers[1] = 16'h796D;
    mdio_registers[2] = 16'h5DA0;
    mdio_registers[3] = 16'h0C01;
  end

  // the station samples on the rising edge, so drive read data shortly after it
  always @(posedge mdc) begin
    logic bit_in;
    bit_in = (mdio === 1'b0) ? 1'b0 : 1'b1;
    if (!mdio_active) begin
      if (bit_in) begin
        if (mdio_ones < 32) mdio_ones++;
      end else if (mdio_ones >= 32) begin
        mdio_active = 1;
        mdio_count = 6'd1;
        mdio_shift = 32'd0;
      end else begin
        mdio_ones = 0;
      end
    end else begin
      mdio_shift = {mdio_shift[30:0], bit_in};
      mdio_count++;
      if (mdio_count == 6'd14) begin
        mdio_read = mdio_shift[11:10] == 2'b10;
        mdio_register = mdio_shift[4:0];
        mdio_data = mdio_registers[mdio_register];
      end else if (mdio_count == 6'd15 && mdio_read && mdio_shift[10:6] == PHY_ADDRESS) begin
        mdio_reads++;
        #10;
        mdio_out = 0;
        mdio_drive = 1;
      end else if (mdio_count >= 6'd16 && mdio_count <= 6'd31 && mdio_drive) begin
        #10;
        mdio_out = mdio_data[15];
        mdio_data = {mdio_data[14:0], 1'b0};
      end else if (mdio_count == 6'd32) begin
        #10;
        mdio_drive = 0;
        if (mdio_shift[29:28] == 2'b01 && mdio_shift[27:23] == PHY_ADDRESS) begin
          mdio_registers[mdio_shift[22:18]] = mdio_shift[15:0];
          mdio_writes++;
        end
        mdio_active = 0;
        mdio_ones = 0;
      end
    end
  end

endmodule
