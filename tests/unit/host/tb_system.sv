`timescale 1ns/1ps

module tb_system;

  import sda_regs_pkg::*;

  localparam logic [47:0] DEVICE_MAC = 48'h02005DA00001;
  localparam logic [31:0] DEVICE_IP  = 32'hC000020A;
  localparam logic [47:0] HOST_MAC   = 48'h020000000099;
  localparam logic [31:0] HOST_IP    = 32'hC0000201;
  localparam logic [15:0] HOST_PORT  = 16'd40000;

  logic clk_control = 1'b0, clk_eth_tx = 1'b0, clk_eth_tx90 = 1'b0, clk_cap = 1'b0, clk_engine = 1'b0;
  always #10 clk_control = ~clk_control;
  always #4 clk_eth_tx = ~clk_eth_tx;
  initial begin
    #2;
    forever #4 clk_eth_tx90 = ~clk_eth_tx90;
  end
  always #4.01 clk_cap = ~clk_cap;
  always #5.556 clk_engine = ~clk_engine;

  // the resets rise just after time 0, so that every asynchronous reset sees an edge
  logic rst_control = 1'b0, rst_eth_rx = 1'b0, rst_eth_tx = 1'b0, rst_cap = 1'b0, rst_engine = 1'b0;

  initial begin
    #1;
    rst_control = 1'b1;
    rst_eth_rx  = 1'b1;
    rst_eth_tx  = 1'b1;
    rst_cap     = 1'b1;
    rst_engine  = 1'b1;
  end

  logic        rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_rxd, rgmii_txd;
  logic        transport_reset_request;
  logic [15:0] epoch;
  logic        count_read;
  logic [2:0]  count_select;
  logic [31:0] count_value;
  logic        bus_req, bus_we, bus_ack, bus_err, bus_stop;
  logic [31:0] bus_addr, bus_wdata, bus_rdata;
  logic [47:0] mac_address;
  logic [3:0]  reset_hold, led;
  logic [31:0] ip_address;

  rgmii_phy #(.PERIOD(8.0008)) phy (.*);

  // the Ethernet reset pulse of the control unit reaches the host as the
  // reset sequencer would pass it
  host dut_host (
    .clk_control, .rst_control_in(rst_control), .clk_eth_tx, .clk_eth_tx90,
    .rst_eth_tx_in(rst_eth_tx || reset_hold[3]), .rst_eth_rx_in(rst_eth_rx || reset_hold[3]),
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .mac_address, .ip_address, .transport_reset_request, .epoch, .count_read, .count_select, .count_value,
    .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_err, .bus_rdata, .bus_stop
  );

  logic        cap_reg_req, cap_reg_we, cap_reg_ack, cap_reg_err;
  logic [31:0] cap_reg_addr, cap_reg_wdata, cap_reg_rdata;
  logic        unused_b_req, unused_b_we;
  logic [31:0] unused_b_addr, unused_b_wdata;
  logic        engine_a_reg_req, engine_b_reg_req, engine_reg_we;
  logic [31:0] engine_reg_addr, engine_reg_wdata;
  logic        engine_a_reg_ack, engine_a_reg_err, engine_b_reg_ack, engine_b_reg_err;
  logic [31:0] engine_a_reg_rdata, engine_b_reg_rdata;
  logic        align_arm_a, align_arm_b;
  logic [1:0]  adc_write_stop;
  logic        spi_sclk, spi_mosi, spi_miso;
  logic [2:0]  spi_cs_n;
  logic        mdc, mdio_out, mdio_oe, phy_reset_n, flash_cs_n, flash_mosi;

  control #(.PHY_RESET_CYCLES(100)) dut_control (
    .clk(clk_control), .rst_in(rst_control),
    .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_err, .bus_rdata, .bus_stop,
    .clk_cap_a(clk_cap), .rst_cap_a(rst_cap), .cap_a_reg_req(cap_reg_req), .cap_a_reg_we(cap_reg_we),
    .cap_a_reg_addr(cap_reg_addr), .cap_a_reg_wdata(cap_reg_wdata), .cap_a_reg_ack(cap_reg_ack),
    .cap_a_reg_err(cap_reg_err), .cap_a_reg_rdata(cap_reg_rdata),
    .clk_cap_b(clk_cap), .rst_cap_b(1'b1), .cap_b_reg_req(unused_b_req), .cap_b_reg_we(unused_b_we),
    .cap_b_reg_addr(unused_b_addr), .cap_b_reg_wdata(unused_b_wdata), .cap_b_reg_ack(1'b0),
    .cap_b_reg_err(1'b0), .cap_b_reg_rdata(32'h0),
    .clk_engine, .rst_engine_in(rst_engine), .engine_a_reg_req, .engine_b_reg_req, .engine_reg_we, .engine_reg_addr,
    .engine_reg_wdata, .engine_a_reg_ack, .engine_a_reg_err, .engine_a_reg_rdata,
    .engine_b_reg_ack, .engine_b_reg_err, .engine_b_reg_rdata,
    .reset_hold, .transport_reset_request, .epoch, .engine_pll_locked(1'b1), .eth_pll_locked(1'b1),
    .synth_lock(1'b1), .cap_a_synchronized(1'b1), .cap_b_synchronized(1'b0), .slip_event(1'b0),
    .slip_difference(8'h0), .resync_request(2'b00), .align_arm_a, .align_arm_b, .adc_write_stop, .led,
    .mac_address, .ip_address, .count_read, .count_select, .count_value,
    .spi_sclk, .spi_mosi, .spi_miso(1'b0), .spi_cs_n, .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1), .phy_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso(1'b0)
  );

  reg_slave capture (.clk(clk_cap), .rst(rst_cap), .reg_req(cap_reg_req), .reg_we(cap_reg_we),
                     .reg_addr(cap_reg_addr), .reg_wdata(cap_reg_wdata), .reg_ack(cap_reg_ack),
                     .reg_err(cap_reg_err), .reg_rdata(cap_reg_rdata));
  reg_slave engine_a (.clk(clk_engine), .rst(rst_engine), .reg_req(engine_a_reg_req), .reg_we(engine_reg_we),
                      .reg_addr(engine_reg_addr), .reg_wdata(engine_reg_wdata), .reg_ack(engine_a_reg_ack),
                      .reg_err(engine_a_reg_err), .reg_rdata(engine_a_reg_rdata));
  reg_slave engine_b (.clk(clk_engine), .rst(rst_engine), .reg_req(engine_b_reg_req), .reg_we(engine_reg_we),
                      .reg_addr(engine_reg_addr), .reg_wdata(engine_reg_wdata), .reg_ack(engine_b_reg_ack),
                      .reg_err(engine_b_reg_err), .reg_rdata(engine_b_reg_rdata));

  int passed = 0, failed = 0;

  // transfers to the word after RESET_PULSE
  int after_pulse = 0;

  always @(posedge clk_control)
    if (bus_req && bus_addr == REG_RESET_PULSE + 32'd4)
      after_pulse++;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic put_bytes(input int at, input int count, input logic [63:0] value);
    for (int i = 0; i < count; i++)
      phy.frame[at + i] = value[8 * (count - 1 - i) +: 8];
  endtask

  function automatic logic [15:0] sum_bytes(input int at, input int count);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i++)
      sum += (i % 2 == 0) ? {16'd0, phy.frame[at + i], 8'd0} : {24'd0, phy.frame[at + i]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // one transport request; write data words follow the header
  logic [15:0] sequence_number = 16'd100;
  logic [15:0] host_epoch = 16'd0;
  logic [31:0] words [360];

  task automatic request(input logic [7:0] opcode, input int count, input logic [31:0] address,
                         input int data_words = 0);
    int payload;
    payload = 16 + 4 * data_words;
    put_bytes(0, 6, DEVICE_MAC);
    put_bytes(6, 6, HOST_MAC);
    put_bytes(12, 2, 16'h0800);
    put_bytes(14, 8, {16'h4500, 16'(28 + payload), 16'h0001, 16'h4000});
    put_bytes(22, 4, {8'd64, 8'd17, 16'h0000});
    put_bytes(26, 4, HOST_IP);
    put_bytes(30, 4, DEVICE_IP);
    put_bytes(24, 2, ~sum_bytes(14, 20));
    put_bytes(34, 8, {HOST_PORT, 16'h5DA0, 16'(8 + payload), 16'h0000});
    put_bytes(42, 8, {16'h5DA1, 8'd1, opcode, host_epoch, sequence_number});
    put_bytes(50, 8, {16'(count), 16'h0000, address});
    for (int i = 0; i < data_words; i++) put_bytes(58 + 4 * i, 4, words[i]);
    for (int i = 42 + payload; i < 60; i++) phy.frame[i] = 8'h00;
    phy.send(42 + payload < 60 ? 60 : 42 + payload);
  endtask

  // the response frame, from the UDP payload
  int          frame_number;
  logic [15:0] response_status, response_epoch, response_sequence;
  logic [7:0]  response_opcode;
  logic [31:0] response [364];
  logic [47:0] destination;

  task automatic answer(input string what);
    int waited;
    waited = 0;
    while (phy.received_count <= frame_number && waited < 20000) begin
      #10;
      waited++;
    end
    check(phy.received_count > frame_number, {what, ": answered"});
    for (int i = 0; i < 364; i++)
      for (int b = 0; b < 4; b++)
        response[i] = {response[i][23:0], phy.received[frame_number % 16][42 + 4 * i + b]};
    response_opcode   = response[0][7:0];
    response_epoch    = response[1][31:16];
    response_sequence = response[1][15:0];
    response_status   = response[2][15:0];
    check(response[0][31:8] == 24'h5DA101, {what, ": magic and version"});
    for (int b = 0; b < 6; b++)
      destination = {destination[39:0], phy.received[frame_number % 16][b]};
    check(destination == HOST_MAC, {what, ": sent to the requester's MAC"});
    frame_number++;
  endtask

  initial begin
    #200;
    rst_control = 1'b0;
    rst_eth_rx  = 1'b0;
    rst_eth_tx  = 1'b0;
    rst_cap     = 1'b0;
    rst_engine  = 1'b0;
    #3000;
    frame_number = phy.received_count;

    // a status request with a guessed epoch learns the device's epoch
    request(8'd5, 0, 32'h0);
    answer("epoch probe");
    check(response_status == 16'd2 && response_epoch == epoch, "epoch error carries the epoch");
    host_epoch = response_epoch;

    request(8'd1, 0, 32'h0);
    answer("session-open");
    check(response_status == 16'd0 && response_opcode == 8'h81, "session opened");
    host_epoch = response_epoch;

    sequence_number++;
    request(8'd2, 3, REG_ID);
    answer("read ID, VERSION, SCRATCH");
    check(response_status == 16'd0 && response[4] == RESET_ID, "ID read through the transport");
    check(response[5] == RESET_VERSION && response[6] == 32'h0, "VERSION and SCRATCH");

    sequence_number++;
    words[0] = 32'hCAFEF00D;
    request(8'd3, 1, REG_SCRATCH, 1);
    answer("write SCRATCH");
    check(response_status == 16'd0, "SCRATCH written");

    sequence_number++;
    request(8'd2, 2, CHANNEL_A_BASE + 32'h8);
    answer("read capture A through its bridge");
    check(response_status == 16'd0 && response[4] == (32'hA5A50002 ^ 32'h01000000), "capture register");

    sequence_number++;
    request(8'd2, 2, CHANNEL_B_BASE + 32'h8);
    answer("read capture B, held in reset");
    check(response_status == 16'd1 && response[3] == 32'd0, "bus error at word 0");

    sequence_number++;
    request(8'd2, 1, REG_SCRATCH);
    answer("read SCRATCH back");
    check(response_status == 16'd0 && response[4] == 32'hCAFEF00D, "SCRATCH read back");

    // a retry of the same number is answered from the cache
    request(8'd2, 1, REG_SCRATCH);
    answer("retry");
    check(response_status == 16'd0 && response[4] == 32'hCAFEF00D && response_sequence == sequence_number,
          "retry answered from the cache");

    // ethernet reset: the epoch moves on and the host must open again
    rst_eth_rx = 1'b1;
    rst_eth_tx = 1'b1;
    #500;
    rst_eth_rx = 1'b0;
    rst_eth_tx = 1'b0;
    #2000;
    sequence_number++;
    request(8'd2, 1, REG_SCRATCH);
    answer("after an Ethernet reset");
    check(response_status == 16'd2 && response_epoch != host_epoch, "epoch error after the reset");
    host_epoch = response_epoch;
    request(8'd1, 0, 32'h0);
    answer("session-open again");
    check(response_status == 16'd0, "session opened again");
    host_epoch = response_epoch;

    // an Ethernet reset written in a request of two words: the word after it
    // is never issued and the request is never answered
    sequence_number++;
    words[0] = 32'h00000008;
    words[1] = 32'h00000001;
    request(8'd3, 2, REG_RESET_PULSE, 2);
    #20000;
    check(phy.received_count == frame_number, "reset write: no response");
    check(after_pulse == 0, "reset write: no word issued after it");
    sequence_number++;
    request(8'd2, 1, REG_SCRATCH);
    answer("after a reset write");
    check(response_status == 16'd2 && response_epoch == host_epoch + 16'd1, "epoch error after the reset write");
    host_epoch = response_epoch;
    request(8'd1, 0, 32'h0);
    answer("session-open after the reset write");
    check(response_status == 16'd0, "session opened after the reset write");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "system testbench failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("0 passed, 1 failed");
    $fatal(1, "time-out");
  end

endmodule
