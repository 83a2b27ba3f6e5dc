`timescale 1ns/1ps

module tb_control;

  import sda_regs_pkg::*;

  localparam logic [31:0] ETH_MAC_HI   = 32'h00000400;
  localparam logic [31:0] ETH_MAC_LO   = 32'h00000404;
  localparam logic [31:0] ETH_IP       = 32'h00000408;
  localparam logic [31:0] ETH_COUNTERS = 32'h00000420;
  localparam logic [31:0] FLASH_BUFFER = 32'h00001000;

  logic clk = 1'b0, clk_cap_a = 1'b0, clk_cap_b = 1'b0, clk_engine = 1'b0;
  always #10 clk = ~clk;
  always #4 clk_cap_a = ~clk_cap_a;
  always #4.003 clk_cap_b = ~clk_cap_b;
  always #5.556 clk_engine = ~clk_engine;

  logic rst = 1'b1, rst_cap_a = 1'b1, rst_cap_b = 1'b1, rst_engine = 1'b1;

  logic        bus_req = 1'b0, bus_we = 1'b0;
  logic [31:0] bus_addr = '0, bus_wdata = '0;
  logic        bus_ack, bus_err, bus_stop;
  logic [31:0] bus_rdata;

  logic        cap_a_reg_req, cap_a_reg_we, cap_a_reg_ack, cap_a_reg_err;
  logic [31:0] cap_a_reg_addr, cap_a_reg_wdata, cap_a_reg_rdata;
  logic        cap_b_reg_req, cap_b_reg_we, cap_b_reg_ack, cap_b_reg_err;
  logic [31:0] cap_b_reg_addr, cap_b_reg_wdata, cap_b_reg_rdata;
  logic        engine_a_reg_req, engine_b_reg_req, engine_reg_we;
  logic [31:0] engine_reg_addr, engine_reg_wdata;
  logic        engine_a_reg_ack, engine_a_reg_err, engine_b_reg_ack, engine_b_reg_err;
  logic [31:0] engine_a_reg_rdata, engine_b_reg_rdata;

  logic [3:0]  reset_hold, led;
  logic        transport_reset_request;
  logic [15:0] epoch = 16'hBEEF;
  logic        engine_pll_locked = 1'b1, eth_pll_locked = 1'b0, synth_lock = 1'b1;
  logic        cap_a_synchronized = 1'b0, cap_b_synchronized = 1'b1;
  logic        slip_event = 1'b0;
  logic [7:0]  slip_difference = '0;
  logic [1:0]  resync_request = '0;
  logic        align_arm_a, align_arm_b;
  logic [1:0]  adc_write_stop;
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic        count_read;
  logic [2:0]  count_select;
  logic [31:0] count_value;
  logic        spi_sclk, spi_mosi, spi_miso;
  logic [2:0]  spi_cs_n;
  logic        mdc, mdio_out, mdio_oe, phy_reset_n;
  logic        flash_cs_n, flash_mosi, flash_miso;
  logic        phy_drive, phy_value;
  wire         mdio = mdio_oe ? mdio_out : phy_drive ? phy_value : 1'b1;

  // the counts of the host, each a fixed value
  assign count_value = 32'h1000 * (32'(count_select) + 1) + 32'd7;

  control #(.PHY_RESET_CYCLES(200)) dut (
    .clk, .rst_in(rst), .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_err, .bus_rdata, .bus_stop,
    .clk_cap_a, .rst_cap_a, .cap_a_reg_req, .cap_a_reg_we, .cap_a_reg_addr, .cap_a_reg_wdata,
    .cap_a_reg_ack, .cap_a_reg_err, .cap_a_reg_rdata,
    .clk_cap_b, .rst_cap_b, .cap_b_reg_req, .cap_b_reg_we, .cap_b_reg_addr, .cap_b_reg_wdata,
    .cap_b_reg_ack, .cap_b_reg_err, .cap_b_reg_rdata,
    .clk_engine, .rst_engine_in(rst_engine), .engine_a_reg_req, .engine_b_reg_req, .engine_reg_we, .engine_reg_addr,
    .engine_reg_wdata, .engine_a_reg_ack, .engine_a_reg_err, .engine_a_reg_rdata,
    .engine_b_reg_ack, .engine_b_reg_err, .engine_b_reg_rdata,
    .reset_hold, .transport_reset_request, .epoch, .engine_pll_locked, .eth_pll_locked, .synth_lock,
    .cap_a_synchronized, .cap_b_synchronized, .slip_event, .slip_difference, .resync_request,
    .align_arm_a, .align_arm_b, .adc_write_stop, .led, .mac_address, .ip_address, .count_read, .count_select, .count_value,
    .spi_sclk, .spi_mosi, .spi_miso, .spi_cs_n, .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio), .phy_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso
  );

  reg_slave cap_a (.clk(clk_cap_a), .rst(rst_cap_a), .reg_req(cap_a_reg_req), .reg_we(cap_a_reg_we),
                   .reg_addr(cap_a_reg_addr), .reg_wdata(cap_a_reg_wdata), .reg_ack(cap_a_reg_ack),
                   .reg_err(cap_a_reg_err), .reg_rdata(cap_a_reg_rdata));
  reg_slave cap_b (.clk(clk_cap_b), .rst(rst_cap_b), .reg_req(cap_b_reg_req), .reg_we(cap_b_reg_we),
                   .reg_addr(cap_b_reg_addr), .reg_wdata(cap_b_reg_wdata), .reg_ack(cap_b_reg_ack),
                   .reg_err(cap_b_reg_err), .reg_rdata(cap_b_reg_rdata));
  reg_slave engine_a (.clk(clk_engine), .rst(rst_engine), .reg_req(engine_a_reg_req), .reg_we(engine_reg_we),
                      .reg_addr(engine_reg_addr), .reg_wdata(engine_reg_wdata), .reg_ack(engine_a_reg_ack),
                      .reg_err(engine_a_reg_err), .reg_rdata(engine_a_reg_rdata));
  reg_slave engine_b (.clk(clk_engine), .rst(rst_engine), .reg_req(engine_b_reg_req), .reg_we(engine_reg_we),
                      .reg_addr(engine_reg_addr), .reg_wdata(engine_reg_wdata), .reg_ack(engine_b_reg_ack),
                      .reg_err(engine_b_reg_err), .reg_rdata(engine_b_reg_rdata));

  spi_devices spi (.*);
  mdio_phy phy (.mdc, .mdio, .drive(phy_drive), .value(phy_value));
  spi_flash flash (.sclk(dut.u_flash.flash_sclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  int passed = 0, failed = 0;

  realtime eth_reset_rise = 0.0, eth_reset_fall = 0.0;

  always @(posedge reset_hold[3]) eth_reset_rise = $realtime;
  always @(negedge reset_hold[3]) eth_reset_fall = $realtime;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // one register transfer; latency in control cycles from request to answer
  logic [31:0] rdata;
  logic        err;
  int          latency;

  task automatic access(input logic we, input logic [31:0] address, input logic [31:0] wdata = '0);
    @(negedge clk);
    bus_req   = 1'b1;
    bus_we    = we;
    bus_addr  = address;
    bus_wdata = wdata;
    @(negedge clk);
    bus_req   = 1'b0;
    bus_addr  = 32'hDEADBEEF;
    bus_wdata = 32'hDEADBEEF;
    latency   = 1;
    while (!bus_ack && latency < 5000) begin
      @(negedge clk);
      latency++;
    end
    if (!bus_ack) begin
      rdata = 'x;
      err   = 1'bx;
    end else begin
      rdata = bus_rdata;
      err   = bus_err;
    end
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] wdata);
    access(1'b1, address, wdata);
  endtask

  task automatic read(input logic [31:0] address);
    access(1'b0, address);
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] value, input string what);
    read(address);
    check(err === 1'b0 && rdata === value, $sformatf("%s: read %h err %b, expected %h", what, rdata, err, value));
  endtask

  task automatic wait_idle(input logic [31:0] status, input logic [31:0] mask);
    int tries;
    tries = 0;
    do begin
      read(status);
      tries++;
    end while ((rdata & mask) != 0 && tries < 2000);
  endtask

  // exactly one bus answer per request
  int answers = 0, requests = 0, stops = 0;
  always @(posedge clk) begin
    if (bus_req) requests++;
    if (bus_ack) answers++;
    if (bus_stop && bus_ack) stops++;
    if (bus_stop && !bus_ack) begin
      failed++;
      $display("FAIL %0t: bus_stop without bus_ack", $time);
    end
  end

  int arms_a = 0, arms_b = 0, stops_a = 0, stops_b = 0, transport_resets = 0;
  always @(posedge clk) if (align_arm_a) arms_a++;
  always @(posedge clk) if (align_arm_b) arms_b++;

  realtime last_arm = 0.0, sync_end = 0.0;
  always @(posedge clk) if (align_arm_a) last_arm = $realtime;
  always @(posedge clk) begin
    if (adc_write_stop[0]) stops_a++;
    if (adc_write_stop[1]) stops_b++;
    if (transport_reset_request) transport_resets++;
  end

  int phy_reset_cycles = 0;
  // counted from the release of the control unit's own copy of the reset
  always @(posedge clk) if (!dut.rst && !phy_reset_n) phy_reset_cycles++;

  int selects;
  int idle_shortest, idle_longest, chained_longest;

  initial begin
    #100;
    @(negedge clk) rst = 1'b0;
    #50 rst_cap_a = 1'b0;
    rst_cap_b = 1'b0;
    rst_engine = 1'b0;
    #200;

    // global registers
    expect_read(REG_ID, RESET_ID, "ID");
    expect_read(REG_VERSION, RESET_VERSION, "VERSION");
    write(REG_SCRATCH, 32'h12345678);
    check(latency == 1 && !err, "SCRATCH write answered in the next cycle");
    expect_read(REG_SCRATCH, 32'h12345678, "SCRATCH");
    write(REG_ID, 32'h0);
    expect_read(REG_ID, RESET_ID, "ID ignores writes");
    expect_read(REG_STATUS, 32'h00000015, "STATUS from the status inputs");
    expect_read(REG_EPOCH, 32'h0000BEEF, "EPOCH");
    write(REG_LED, 32'hFFFFFFFA);
    check(led == 4'hA, "LED drives the pins");
    expect_read(REG_LED, 32'h0000000A, "LED reads back");
    write(REG_RESET_CTRL, 32'h00000004);
    #30;
    check(!err && reset_hold == 4'h4 && stops == 0, "RESET_CTRL holds the engine");
    write(REG_RESET_CTRL, 32'h0000010B);
    #30;
    check(err === 1'b1, "a RESET_CTRL write with bit 3 or 8 set is a bus error");
    check(reset_hold == 4'h4 && transport_resets == 0 && stops == 0,
          "a refused RESET_CTRL write changes nothing");
    write(REG_RESET_PULSE, 32'h00000108);
    #30;
    check(!err && stops == 1, "RESET_PULSE bits 3 and 8 answered with bus_stop");
    check(reset_hold == 4'hC, "RESET_PULSE resets Ethernet and keeps the engine held");
    check(transport_resets == 1, "RESET_PULSE bit 8 resets the transport once");
    expect_read(REG_RESET_CTRL, 32'h00000004, "RESET_CTRL reads the hold bits only");
    expect_read(REG_RESET_PULSE, 32'h00000000, "RESET_PULSE reads 0");
    #2000;
    check(reset_hold == 4'h4, "the Ethernet reset ends by itself");
    check(eth_reset_fall - eth_reset_rise == 1280.0,
          $sformatf("the Ethernet reset lasts %0.1f ns, not 64 control cycles", eth_reset_fall - eth_reset_rise));
    write(REG_RESET_PULSE, 32'h00000100);
    #30;
    check(!err && stops == 2 && transport_resets == 2 && reset_hold == 4'h4, "RESET_PULSE bit 8 alone");
    write(REG_RESET_PULSE, 32'hFFFFFEF7);
    #30;
    check(!err && stops == 2 && transport_resets == 2 && reset_hold == 4'h4,
          "RESET_PULSE ignores every other bit and raises no bus_stop");
    write(REG_RESET_CTRL, 32'h0);
    check(reset_hold == 4'h0, "RESET_CTRL releases the engine");
    read(32'h00000028);
    check(err === 1'b1, "unmapped global address is a bus error");
    read(32'h00000002);
    check(err === 1'b1, "misaligned address is a bus error");
    read(32'h00500000);
    check(err === 1'b1, "address outside every region is a bus error");
    read(REG_RESYNC);
    check(err === 1'b0 && rdata == 0, "RESYNC reads 0");

    // ethernet addresses and counters
    check(mac_address == 48'h02005DA00001 && ip_address == 32'hC000020A, "Ethernet addresses reset");
    write(ETH_MAC_HI, 32'h00000A0B);
    write(ETH_MAC_LO, 32'h0C0D0E0F);
    write(ETH_IP, 32'hC0A80105);
    check(mac_address == 48'h0A0B0C0D0E0F && ip_address == 32'hC0A80105, "Ethernet addresses written");
    for (int i = 0; i < 7; i++)
      expect_read(ETH_COUNTERS + 4 * i, 32'h1000 * (i + 1) + 7, $sformatf("Ethernet counter %0d", i));
    read(ETH_COUNTERS + 28);
    check(err === 1'b1, "address after the counters is a bus error");

    // slip from the engine domain
    @(posedge clk_engine) begin slip_event <= 1'b1; slip_difference <= 8'h04; end
    repeat (40) @(posedge clk_engine) slip_difference <= 8'h05;
    @(posedge clk_engine) slip_event <= 1'b0;
    #200;
    expect_read(REG_SLIP, 32'h00000501, "SLIP sticky with its difference");
    expect_read(REG_STATUS, 32'h00000035, "STATUS shows the slip");
    write(REG_SLIP, 32'h1);
    expect_read(REG_SLIP, 32'h00000500, "SLIP cleared by writing 1");

    // bridges: capture A, capture B, both engines
    write(CHANNEL_A_BASE + 32'h8, 32'h00000123);
    check(!err && cap_a.words[2] == 32'h123 && cap_a.last_addr == CHANNEL_A_BASE + 32'h8, "capture A write");
    expect_read(CHANNEL_A_BASE + 32'h8, 32'h00000123 ^ 32'h01000000, "capture A read");
    write(CHANNEL_B_BASE + 32'hC, 32'h00000456);
    check(!err && cap_b.words[3] == 32'h456, "capture B write");
    expect_read(CHANNEL_B_BASE + 32'hC, 32'h00000456 ^ 32'h02000000, "capture B read");
    read(CHANNEL_A_BASE + 32'hFC);
    check(!err && cap_a.last_addr == CHANNEL_A_BASE + 32'hFC, "capture region ends at 0xFC");
    read(CHANNEL_A_BASE + 32'h100);
    check(engine_a.last_addr == CHANNEL_A_BASE + 32'h100, "engine region starts at 0x100");
    write(CHANNEL_B_BASE + 32'h104, 32'h777);
    check(engine_b.words[1] == 32'h777 && engine_a.words[1] != 32'h777, "engine B register");
    read(STORE_A_BASE + 32'h10);
    check(!err && engine_a.last_addr == STORE_A_BASE + 32'h10, "store A goes to engine A");
    read(STORE_B_BASE + TIMESTAMP_OFFSET + 32'h20);
    check(!err && engine_b.last_addr == STORE_B_BASE + TIMESTAMP_OFFSET + 32'h20, "timestamps B go to engine B");
    read(CHANNEL_A_BASE + 32'h900);
    check(err === 1'b1, "an error of the engine slave is passed on");

    // target in reset: an immediate bus error and no request reaches it
    rst_cap_a = 1'b1;
    #100;
    selects = cap_a.requests;
    read(CHANNEL_A_BASE + 32'h4);
    check(err === 1'b1 && latency <= 2, "capture A in reset answers a bus error at once");
    check(cap_a.requests == selects, "capture A in reset sees no request");
    @(negedge clk_cap_a) rst_cap_a = 1'b0;
    read(CHANNEL_A_BASE + 32'h4);
    check(err === 1'b1 || rdata === (32'hA5A50001 ^ 32'h01000000),
          "access in the first cycle after the capture reset is refused or done");
    #100;
    expect_read(CHANNEL_A_BASE + 32'h4, 32'hA5A50001 ^ 32'h01000000, "capture A after its reset");

    // reset in the middle of a transfer
    cap_b.delay = 200;
    fork
      read(CHANNEL_B_BASE + 32'h10);
      begin
        #300;
        rst_cap_b = 1'b1;
        #200;
        rst_cap_b = 1'b0;
      end
    join
    check(err === 1'b1, "capture B reset mid-transfer ends it with a bus error");
    cap_b.delay = 2;
    #200;
    selects = cap_b.requests;
    expect_read(CHANNEL_B_BASE + 32'h10, 32'hA5A50004 ^ 32'h02000000, "capture B after a reset mid-transfer");
    check(cap_b.requests == selects + 1, "the transfer cut by the reset was not carried out again");

    // transfer time through a capture bridge, the slave answering as capture
    // does, in the third cycle after its reg_req; capture B's clock drifts
    // against the control clock, so the reads meet every phase
    idle_shortest = 1000;
    idle_longest = 0;
    chained_longest = 0;
    for (int i = 0; i < 300; i++) begin
      if (i % 3 == 0) repeat (10) @(negedge clk);
      read(CHANNEL_B_BASE + 32'h4);
      if (i % 3 == 0) begin
        idle_shortest = latency < idle_shortest ? latency : idle_shortest;
        idle_longest = latency > idle_longest ? latency : idle_longest;
      end else
        chained_longest = latency > chained_longest ? latency : chained_longest;
    end
    $display("capture B transfers: %0d to %0d control cycles from idle, up to %0d chained",
             idle_shortest, idle_longest, chained_longest);
    check(idle_shortest == 6 && idle_longest == 6 && chained_longest == 9,
          "capture transfers take 6 control cycles from idle and at most 9 chained");

    // no answer: bus error after 1,024 cycles, and the late answer is not taken for the next one
    engine_a.delay = 3000;
    read(CHANNEL_A_BASE + 32'h110);
    check(err === 1'b1 && latency == 1024, $sformatf("slow engine times out after %0d cycles", latency));
    engine_a.delay = 2;
    read(CHANNEL_A_BASE + 32'h114);
    check(err === 1'b0 && latency < 1024 && rdata == (32'hA5A50005 ^ 32'h01000000),
          "a transfer behind an orphaned one is carried out once the late answer has come");
    #40000;
    selects = engine_a.requests;
    expect_read(CHANNEL_A_BASE + 32'h118, 32'hA5A50006 ^ 32'h01000000, "engine answers again after the orphan");
    check(engine_a.requests == selects + 1, "exactly one request reached the engine");

    // a target that never answers blocks its bridge until the target domain is reset
    engine_a.silent = 1;
    read(CHANNEL_A_BASE + 32'h11C);
    check(err === 1'b1 && latency == 1024, "silent engine times out");
    engine_a.silent = 0;
    read(CHANNEL_B_BASE + 32'h11C);
    check(err === 1'b1 && latency == 1024, "the engine bridge waits for the lost answer");
    rst_engine = 1'b1;
    #200;
    rst_engine = 1'b0;
    #200;
    expect_read(CHANNEL_B_BASE + 32'h11C, 32'hA5A50007 ^ 32'h02000000, "an engine reset frees the bridge");

    // serial port
    write(REG_SPI_CTRL, 32'h00001000);
    expect_read(REG_SPI_CTRL, 32'h00001000, "SPI_CTRL");
    write(REG_SPI_TX, 32'hABCD0000);
    check(!err, "SPI_TX starts a transfer");
    expect_read(REG_SPI_STATUS, 32'h1, "SPI_STATUS busy");
    write(REG_SPI_TX, 32'h0);
    check(err === 1'b1, "SPI_TX while busy is a bus error");
    wait_idle(REG_SPI_STATUS, 32'h1);
    check(spi.last_bits[0] == 16 && spi.last_word[0][15:0] == 16'hABCD, "ADC A got 16 bits MSB first");
    expect_read(REG_SPI_RX, 32'h0000C3A5, "SPI_RX right aligned");
    check(stops_a == 1 && stops_b == 0, "a write to ADC A is a clock stop of A");
    check(spi.shortest_period > 199.0 && spi.shortest_period < 201.0,
          $sformatf("serial clock period %0.1f ns", spi.shortest_period));
    write(REG_SPI_CTRL, 32'h00002001);
    write(REG_SPI_TX, 32'h80000001);
    wait_idle(REG_SPI_STATUS, 32'h1);
    check(spi.last_bits[1] == 32 && spi.last_word[1][31:0] == 32'h80000001 && stops_b == 1, "ADC B 32 bits");
    write(REG_SPI_CTRL, 32'h00000803);
    write(REG_SPI_TX, 32'h0);
    check(err === 1'b1, "target 3 is a bus error");
    write(REG_SPI_CTRL, 32'h00000002);
    write(REG_SPI_TX, 32'h0);
    check(err === 1'b1, "length 0 is a bus error");
    write(REG_SPI_CTRL, 32'h00002102);
    write(REG_SPI_TX, 32'h0);
    check(err === 1'b1, "length 33 is a bus error");

    // resync: both captures armed, then the SYNC command to the synthesizer after a busy port
    write(REG_SPI_CTRL, 32'h00000800);
    write(REG_SPI_TX, 32'h5A000000);
    selects = spi.transfers[2];
    write(REG_RESYNC, 32'h1);
    #200;
    check(arms_a == 1 && arms_b == 1, "RESYNC arms both captures");
    wait_idle(REG_SPI_STATUS, 32'h1);
    check(spi.transfers[2] == selects + 1 && spi.last_bits[2] == 24 && spi.last_word[2][23:0] == 24'h3E0001,
          "SYNC command sent to the synthesizer");
    expect_read(REG_SPI_RX, 32'h000000C3, "the SYNC transfer leaves SPI_RX alone");
    check(stops_a == 2 && stops_b == 1, "the SYNC write is no clock stop");
    @(posedge clk) resync_request <= 2'b10;
    @(posedge clk) resync_request <= 2'b00;
    #300;
    wait_idle(REG_SPI_STATUS, 32'h1);
    check(arms_a == 2 && arms_b == 2 && spi.transfers[2] == selects + 2, "automatic resync from channel B");

    // a request while the sync command is sent is held, and armed only when the guard after the command ends
    #10000;
    write(REG_RESYNC, 32'h1);
    // the arm leaves from a register, a cycle after the write is taken
    repeat (2) @(posedge clk);
    check(arms_a == 3 && arms_b == 3, "RESYNC arms both captures");
    wait (spi_cs_n[2] === 1'b0);
    #2000;
    @(posedge clk) resync_request <= 2'b01;
    @(posedge clk) resync_request <= 2'b00;
    #200;
    check(arms_a == 3 && arms_b == 3, "a request while the SYNC command is sent arms at once");
    @(posedge spi_cs_n[2]);
    sync_end = $realtime;
    #2000;
    write(REG_SPI_TX, 32'h5A000000);
    check(err === 1'b1, "SPI_TX while a resync request is held is a bus error");
    expect_read(REG_SPI_STATUS, 32'h1, "SPI_STATUS busy while a resync request is held");
    check(arms_a == 3 && spi.transfers[2] == selects + 3, "a held request armed or sent within 2 us of the SYNC command");
    wait_idle(REG_SPI_STATUS, 32'h1);
    check(arms_a == 4 && arms_b == 4 && spi.transfers[2] == selects + 4,
          $sformatf("%0d arms and %0d SYNC commands for a held request, 1 each expected",
                    arms_a - 3, spi.transfers[2] - selects - 3));
    check(last_arm - sync_end > 9999.0 && last_arm - sync_end < 10100.0,
          $sformatf("held request armed %0.0f ns after the SYNC command ended, 10,000 to 10,100 expected",
                    last_arm - sync_end));

    // mdio
    check(phy_reset_cycles == 200 && phy_reset_n,
          $sformatf("PHY reset held for %0d cycles after reset", phy_reset_cycles));
    write(REG_MDIO_CTRL, {21'd0, 1'b0, 5'd3, 5'd9});
    write(REG_MDIO_DATA, 32'h0000BEEF);
    read(REG_MDIO_DATA);
    check(rdata[31], "MDIO busy");
    write(REG_MDIO_DATA, 32'h1);
    check(err === 1'b1, "MDIO_DATA while busy is a bus error");
    wait_idle(REG_MDIO_DATA, 32'h80000000);
    check(phy.writes == 1 && phy.registers[9] == 16'hBEEF, "MDIO write");
    write(REG_MDIO_CTRL, {1'b1, 20'd0, 1'b1, 5'd3, 5'd2});
    wait_idle(REG_MDIO_DATA, 32'h80000000);
    check(rdata[15:0] == 16'h1002 && phy.reads == 1, $sformatf("MDIO read %h", rdata[15:0]));
    write(REG_MDIO_CTRL, {1'b1, 20'd0, 1'b1, 5'd3, 5'd9});
    wait_idle(REG_MDIO_DATA, 32'h80000000);
    check(rdata[15:0] == 16'hBEEF, "MDIO read back");
    check(phy.shortest_period > 399.0 && phy.shortest_period < 401.0,
          $sformatf("MDC period %0.1f ns", phy.shortest_period));

    // flash: identification, write enable, page program, read back, erase
    write(FLASH_BUFFER, 32'h11223344);
    write(FLASH_BUFFER + 4, 32'h55667788);
    expect_read(FLASH_BUFFER + 4, 32'h55667788, "flash buffer");
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b0, 10'd3, 10'd0, 8'h9F});
    check(!err, "read identification accepted");
    write(REG_FLASH_CTRL, 32'h0);
    check(err === 1'b1, "FLASH_CTRL while busy is a bus error");
    read(FLASH_BUFFER);
    check(err === 1'b1, "buffer while busy is a bus error");
    wait_idle(REG_FLASH_STATUS, 32'h1);
    expect_read(FLASH_BUFFER, 32'hEF401800, "identification in the buffer, the rest of the word cleared");
    write(REG_FLASH_DATA, 32'h00012340);
    expect_read(REG_FLASH_DATA, 32'h00012340, "FLASH_DATA holds the address");
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b0, 10'd0, 10'd0, 8'h06});
    wait_idle(REG_FLASH_STATUS, 32'h1);
    write(REG_FLASH_BUFFER_WORD(0), 32'h11223344);
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b1, 10'd0, 10'd8, 8'h02});
    check(!err, "page program in the update region accepted");
    wait_idle(REG_FLASH_STATUS, 32'h1);
    check(flash.programs == 1 && flash.memory[20'h12340] == 8'h11 && flash.memory[20'h12347] == 8'h88,
          "page programmed");
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b1, 10'd6, 10'd0, 8'h03});
    wait_idle(REG_FLASH_STATUS, 32'h1);
    expect_read(FLASH_BUFFER, 32'h11223344, "read back word 0");
    expect_read(FLASH_BUFFER + 4, 32'h55660000, "read back a partial word");
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b0, 10'd0, 10'd0, 8'h06});
    wait_idle(REG_FLASH_STATUS, 32'h1);
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b1, 10'd0, 10'd0, 8'h20});
    wait_idle(REG_FLASH_STATUS, 32'h1);
    check(flash.erases == 1 && flash.memory[20'h12340] == 8'hFF, "sector erased");

    // refused commands never select the flash
    selects = flash.selects;
    write(REG_FLASH_DATA, 32'h00800000);
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b1, 10'd0, 10'd4, 8'h02});
    check(err === 1'b1, "page program at the golden region is refused");
    expect_read(REG_FLASH_STATUS, 32'h2, "FLASH_STATUS shows the refusal");
    write(REG_FLASH_DATA, 32'h00FFFF00);
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b1, 10'd0, 10'd0, 8'hD8});
    check(err === 1'b1, "block erase of the jump sector is refused");
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b0, 10'd0, 10'd0, 8'hC7});
    check(err === 1'b1, "chip erase is refused");
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b0, 10'd2, 10'd0, 8'h01});
    check(err === 1'b1, "status register write is refused");
    write(REG_FLASH_DATA, 32'h00001000);
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b0, 10'd0, 10'd7, 8'h02});
    check(err === 1'b1, "page program without the address phase is refused");
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b1, 10'd0, 10'd257, 8'h02});
    check(err === 1'b1, "page program longer than a page is refused");
    #2000;
    check(flash.selects == selects, "no refused command reached the flash");
    check(flash.protected_attempts == 0 && flash.other == 0,
          $sformatf("the flash saw no other command (%0d, first %h %h %h %h %h)", flash.other,
                    flash.opcodes[0], flash.opcodes[1], flash.opcodes[2], flash.opcodes[3], flash.opcodes[4]));
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b0, 10'd1, 10'd0, 8'h05});
    wait_idle(REG_FLASH_STATUS, 32'h1);
    expect_read(REG_FLASH_STATUS, 32'h0, "an accepted command clears the refusal");

    // control reset in mid-traffic: a serial transfer, a flash command and a
    // bridge transfer are cut, and an access in the first cycle after it works
    write(REG_SCRATCH, 32'h55AA55AA);
    write(REG_LED, 32'h5);
    write(REG_SPI_CTRL, 32'h00002000);
    write(REG_SPI_TX, 32'h12345678);
    write(REG_FLASH_CTRL, {1'b1, 2'b00, 1'b0, 10'd0, 10'd100, 8'h03});
    cap_a.delay = 20;
    fork
      begin
        @(negedge clk);
        bus_req  = 1'b1;
        bus_we   = 1'b0;
        bus_addr = CHANNEL_A_BASE + 32'h10;
        @(negedge clk);
        bus_req  = 1'b0;
      end
      begin
        #100;
        // the control unit's copy of the reset follows one edge later, and
        // the access comes in the first cycle after that copy falls
        @(negedge clk) rst = 1'b1;
        @(negedge clk);
        check(spi_cs_n == 3'b111 && flash_cs_n && !phy_reset_n && reset_hold == 4'h0 && led == 4'h0,
              "control reset returns the pins and outputs to idle");
        rst = 1'b0;
        @(negedge dut.rst);
        @(negedge clk);
        bus_req  = 1'b1;
        bus_we   = 1'b0;
        bus_addr = REG_SCRATCH;
        @(negedge clk);
        bus_req  = 1'b0;
        check(bus_ack && !bus_err && bus_rdata == 32'h0, "access in the first cycle after the control reset");
      end
    join
    // the transfer cut by the reset is never answered, and the transport that
    // asked for it is reset with the control domain
    requests--;
    selects = cap_a.requests;
    read(CHANNEL_A_BASE + 32'h14);
    check(err === 1'b0 && rdata == (32'hA5A50005 ^ 32'h01000000),
          "bridge access right after the control reset gets its own answer");
    check(cap_a.requests == selects + 1, "the bridge carried out the new transfer once");
    cap_a.delay = 2;
    expect_read(REG_SPI_STATUS, 32'h0, "serial port idle after the control reset");
    expect_read(REG_FLASH_STATUS, 32'h0, "flash port idle after the control reset");

    #1000;
    check(answers == requests, $sformatf("%0d requests, %0d answers", requests, answers));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "control testbench failed");
    $finish;
  end

  function automatic logic [31:0] REG_FLASH_BUFFER_WORD(input int i);
    return FLASH_BUFFER + 4 * i;
  endfunction

  initial begin
    #20ms;
    $display("0 passed, 1 failed");
    $fatal(1, "time-out");
  end

endmodule
