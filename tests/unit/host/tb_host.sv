`timescale 1ns/1ps

module tb_host;

  localparam logic [47:0] DEVICE_MAC = 48'h02005DA00001;
  localparam logic [31:0] DEVICE_IP  = 32'hC000020A;
  localparam logic [47:0] HOST_MAC   = 48'h020000000099;
  localparam logic [31:0] HOST_IP    = 32'hC0000201;
  localparam logic [15:0] HOST_PORT  = 16'd40000;
  localparam logic [15:0] PORT       = 16'h5DA0;

  // clocks: receive runs 100 ppm fast against transmit
  logic clk_control = 1'b0, clk_eth_tx = 1'b0, clk_eth_tx90 = 1'b0;
  always #10 clk_control = ~clk_control;
  always #4 clk_eth_tx = ~clk_eth_tx;
  initial begin
    #2;
    forever #4 clk_eth_tx90 = ~clk_eth_tx90;
  end

  logic rst_control = 1'b1, rst_eth_rx = 1'b1, rst_eth_tx = 1'b1;

  logic        rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_rxd, rgmii_txd;
  logic        transport_reset_request = 1'b0;
  logic [15:0] epoch;
  logic        count_read = 1'b0;
  logic [2:0]  count_select = '0;
  logic [31:0] count_value;
  logic        bus_req, bus_we;
  logic [31:0] bus_addr, bus_wdata;

  rgmii_phy #(.PERIOD(7.9992)) phy (.*);

  host dut (
    .clk_control, .rst_control_in(rst_control), .clk_eth_tx, .clk_eth_tx90,
    .rst_eth_tx_in(rst_eth_tx), .rst_eth_rx_in(rst_eth_rx),
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .mac_address(DEVICE_MAC), .ip_address(DEVICE_IP), .transport_reset_request, .epoch, .count_read, .count_select, .count_value,
    .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack(1'b0), .bus_err(1'b0), .bus_rdata(32'h0),
    .bus_stop(1'b0)
  );

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // frame construction in phy.frame
  task automatic put_bytes(input int at, input int count, input logic [63:0] value);
    for (int i = 0; i < count; i++)
      phy.frame[at + i] = value[8 * (count - 1 - i) +: 8];
  endtask

  function automatic logic [15:0] sum_bytes(input int at, input int count, input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i++)
      sum += (i % 2 == 0) ? {16'd0, phy.frame[at + i], 8'd0} : {24'd0, phy.frame[at + i]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  task automatic ethernet(input logic [47:0] destination, input logic [15:0] ethertype);
    put_bytes(0, 6, destination);
    put_bytes(6, 6, HOST_MAC);
    put_bytes(12, 2, ethertype);
  endtask

  task automatic ipv4(input int total, input logic [7:0] protocol, input logic [31:0] destination,
                      input logic [15:0] fragment = 16'h4000);
    put_bytes(14, 2, 16'h4500);
    put_bytes(16, 2, total);
    put_bytes(18, 2, 16'h1234);
    put_bytes(20, 2, fragment);
    put_bytes(22, 2, {8'd64, protocol});
    put_bytes(24, 2, 16'h0000);
    put_bytes(26, 4, HOST_IP);
    put_bytes(30, 4, destination);
    put_bytes(24, 2, ~sum_bytes(14, 20, 0));
  endtask

  // frame length with padding to the minimum
  function automatic int padded(input int length);
    for (int i = length; i < 60; i++) phy.frame[i] = 8'h00;
    return length < 60 ? 60 : length;
  endfunction

  task automatic send_arp(input logic [31:0] target, input logic [15:0] operation = 16'd1);
    ethernet(48'hFFFFFFFFFFFF, 16'h0806);
    put_bytes(14, 8, {48'h000108000604, operation});
    put_bytes(22, 6, HOST_MAC);
    put_bytes(28, 4, HOST_IP);
    put_bytes(32, 6, 48'h0);
    put_bytes(38, 4, target);
    phy.send(padded(42));
  endtask

  // echo data byte i is i * 7 + 3, or fill where it is given
  task automatic send_ping(input int data_length, input logic [7:0] kind = 8'd8,
                           input logic [31:0] destination = DEVICE_IP, input int fill = -1);
    ethernet(DEVICE_MAC, 16'h0800);
    ipv4(28 + data_length, 8'd1, destination);
    put_bytes(34, 4, {kind, 8'd0, 16'h0000});
    put_bytes(38, 4, 32'hBEEF0007);
    for (int i = 0; i < data_length; i++) phy.frame[42 + i] = fill < 0 ? 8'(i * 7 + 3) : 8'(fill);
    put_bytes(36, 2, ~sum_bytes(34, 8 + data_length, 0));
    phy.send(padded(42 + data_length));
  endtask

  // udp request whose payload byte i is seed + i
  task automatic build_udp(input int payload, input logic [7:0] seed, input bit with_checksum = 0,
                           input logic [15:0] port = PORT, input logic [31:0] destination = DEVICE_IP);
    logic [31:0] pseudo;
    ethernet(DEVICE_MAC, 16'h0800);
    ipv4(28 + payload, 8'd17, destination);
    put_bytes(34, 2, HOST_PORT);
    put_bytes(36, 2, port);
    put_bytes(38, 2, 8 + payload);
    put_bytes(40, 2, 16'h0000);
    for (int i = 0; i < payload; i++) phy.frame[42 + i] = seed + 8'(i);
    if (with_checksum) begin
      pseudo = HOST_IP[31:16] + HOST_IP[15:0] + destination[31:16] + destination[15:0] + 17 + 8 + payload;
      put_bytes(40, 2, ~sum_bytes(34, 8 + payload, pseudo));
    end
  endtask

  // payload of one value under a good checksum
  task automatic fill_udp(input int payload, input logic [7:0] value);
    logic [31:0] pseudo;
    logic [15:0] checksum;
    for (int i = 0; i < payload; i++) phy.frame[42 + i] = value;
    put_bytes(40, 2, 16'h0000);
    pseudo   = HOST_IP[31:16] + HOST_IP[15:0] + DEVICE_IP[31:16] + DEVICE_IP[15:0] + 17 + 8 + payload;
    checksum = ~sum_bytes(34, 8 + payload, pseudo);
    put_bytes(40, 2, checksum == 16'h0000 ? 16'hFFFF : checksum);
  endtask

  task automatic send_udp(input int payload, input logic [7:0] seed, input bit with_checksum = 0,
                          input int gap = 12);
    build_udp(payload, seed, with_checksum);
    phy.send(padded(42 + payload), 0, -1, gap);
  endtask

  // received frame access
  function automatic logic [63:0] field(input int frame_number, input int at, input int count);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < count; i++)
      value = {value[55:0], phy.received[frame_number % 16][at + i]};
    return value;
  endfunction

  function automatic logic [15:0] received_sum(input int frame_number, input int at, input int count,
                                               input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i++)
      sum += (i % 2 == 0) ? {16'd0, phy.received[frame_number % 16][at + i], 8'd0}
                          : {24'd0, phy.received[frame_number % 16][at + i]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  task automatic wait_frames(input int count, input int limit_us = 200);
    int waited;
    waited = 0;
    while (phy.received_count < count && waited < limit_us * 100) begin
      #10;
      waited++;
    end
  endtask

  task automatic settle(input int us);
    #(us * 1000);
  endtask

  task automatic check_ipv4(input int n, input logic [7:0] protocol, input int total, input string what);
    check(field(n, 0, 6) == HOST_MAC, {what, ": destination mac"});
    check(field(n, 6, 6) == DEVICE_MAC, {what, ": source mac"});
    check(field(n, 12, 2) == 16'h0800, {what, ": ethertype"});
    check(field(n, 14, 2) == 16'h4500, {what, ": version"});
    check(field(n, 16, 2) == total, {what, ": total length"});
    check(field(n, 23, 1) == protocol, {what, ": protocol"});
    check(received_sum(n, 14, 20, 0) == 16'hFFFF, {what, ": header checksum"});
    check(field(n, 26, 4) == DEVICE_IP && field(n, 30, 4) == HOST_IP, {what, ": addresses"});
  endtask

  // the stub answers with the payload inverted
  function automatic bit answered_payload(input int n, input int payload, input logic [7:0] seed);
    for (int i = 0; i < payload; i++)
      if (phy.received[n % 16][42 + i] != ~(seed + 8'(i))) return 0;
    return 1;
  endfunction

  task automatic check_udp_response(input int n, input int payload, input logic [7:0] seed,
                                    input string what);
    check_ipv4(n, 8'd17, 28 + payload, what);
    check(field(n, 34, 2) == PORT && field(n, 36, 2) == HOST_PORT, {what, ": ports"});
    check(field(n, 38, 2) == 8 + payload, {what, ": udp length"});
    check(answered_payload(n, payload, seed), {what, ": payload"});
  endtask

  int frames, good, bad, sent_before;
  logic [6:0][31:0] counts_before, counts_now;

  // the counts are read through the port that the control registers use,
  // each in a cycle of its own
  task automatic read_counts(output logic [6:0][31:0] counts);
    for (int i = 0; i < 7; i++) begin
      @(negedge clk_control);
      count_read   = 1'b1;
      count_select = 3'(i);
      #1;
      counts[i] = count_value;
    end
    @(negedge clk_control);
    count_read = 1'b0;
  endtask

  initial begin
    #200;
    rst_control = 1'b0;
    rst_eth_rx  = 1'b0;
    rst_eth_tx  = 1'b0;
    settle(2);

    // arp
    frames = phy.received_count;
    send_arp(DEVICE_IP);
    wait_frames(frames + 1);
    check(phy.received_count == frames + 1, "arp: one reply");
    check(phy.received_length[frames % 16] == 60, "arp: padded to 60 bytes");
    check(field(frames, 0, 6) == HOST_MAC && field(frames, 6, 6) == DEVICE_MAC, "arp: macs");
    check(field(frames, 12, 2) == 16'h0806, "arp: ethertype");
    check(field(frames, 14, 8) == 64'h0001080006040002, "arp: reply header");
    check(field(frames, 22, 6) == DEVICE_MAC && field(frames, 28, 4) == DEVICE_IP, "arp: sender");
    check(field(frames, 32, 6) == HOST_MAC && field(frames, 38, 4) == HOST_IP, "arp: target");

    // ping, even and odd data lengths
    for (int k = 0; k < 2; k++) begin
      int data_length;
      data_length = k == 0 ? 56 : 37;
      frames = phy.received_count;
      send_ping(data_length);
      wait_frames(frames + 1);
      check(phy.received_count == frames + 1, "ping: one reply");
      check_ipv4(frames, 8'd1, 28 + data_length, "ping");
      check(field(frames, 34, 2) == 16'h0000, "ping: echo reply type");
      check(received_sum(frames, 34, 8 + data_length, 0) == 16'hFFFF, "ping: icmp checksum");
      check(field(frames, 38, 4) == 32'hBEEF0007, "ping: identifier and sequence");
      good = 1;
      for (int i = 0; i < data_length; i++)
        if (phy.received[frames % 16][42 + i] != 8'(i * 7 + 3)) good = 0;
      check(good, "ping: data");
    end

    // udp round trip through the transport, with and without a checksum
    frames = phy.received_count;
    send_udp(20, 8'h10);
    wait_frames(frames + 1);
    check(phy.received_count == frames + 1, "udp: one response");
    check_udp_response(frames, 20, 8'h10, "udp");
    check(dut.u_transport.datagrams == 1, "udp: transport saw one datagram");

    frames = phy.received_count;
    send_udp(333, 8'h40, 1);
    wait_frames(frames + 1);
    check_udp_response(frames, 333, 8'h40, "udp with checksum");

    // sums past 2^25: 300 words of all ones to the flash buffer, and an echo
    // request of 1,400 bytes of 0xFF
    read_counts(counts_before);
    frames = phy.received_count;
    build_udp(1216, 8'h00);
    fill_udp(1216, 8'hFF);
    phy.send(42 + 1216);
    send_ping(1400, 8'd8, DEVICE_IP, 8'hFF);
    wait_frames(frames + 2);
    settle(2);
    read_counts(counts_now);
    check(counts_now[0] - counts_before[0] == 2 && counts_now[2] == counts_before[2],
          "all-ones datagram and echo request accepted");
    check(phy.received_count == frames + 2, "all-ones datagram and echo request answered");
    good = 0;
    for (int k = 0; k < 2; k++)
      if (field(frames + k, 12, 2) != 16'h0800)
        continue;
      else if (field(frames + k, 23, 1) == 8'd1 && phy.received_length[(frames + k) % 16] == 42 + 1400
          && received_sum(frames + k, 34, 8 + 1400, 0) == 16'hFFFF && field(frames + k, 42, 8) == '1)
        good++;
      else if (field(frames + k, 23, 1) == 8'd17 && field(frames + k, 38, 2) == 8 + 1216
               && field(frames + k, 42, 8) == '0 && field(frames + k, 42 + 1208, 8) == '0)
        good++;
    check(good == 2, "all-ones datagram and echo request: replies");

    // a total length of 0x05xx after a frame whose bytes 16 and 17 end in a
    // zero nibble (arp here) must not end the packet at byte 18
    read_counts(counts_before);
    frames = phy.received_count;
    send_arp(DEVICE_IP);
    send_udp(1252, 8'h5A, 1);
    send_arp(DEVICE_IP);
    send_ping(1252);
    wait_frames(frames + 4);
    settle(2);
    read_counts(counts_now);
    check(counts_now[0] - counts_before[0] == 4 && counts_now[2] == counts_before[2],
          "length 0x0500 after arp: all four frames accepted");
    check(phy.received_count == frames + 4, "length 0x0500 after arp: all four answered");
    good = 0;
    for (int k = 0; k < 4; k++)
      if (field(frames + k, 12, 2) != 16'h0800)
        continue;
      else if (field(frames + k, 23, 1) == 8'd17 && field(frames + k, 38, 2) == 8 + 1252
               && answered_payload(frames + k, 1252, 8'h5A))
        good++;
      else if (field(frames + k, 23, 1) == 8'd1 && field(frames + k, 16, 2) == 1280
               && received_sum(frames + k, 34, 1260, 0) == 16'hFFFF)
        good++;
    check(good == 2, "length 0x0500 after arp: the response and the echo reply");

    // a udp length that wraps the 12-bit end of the datagram
    read_counts(counts_before);
    frames = phy.received_count;
    build_udp(20, 8'h00);
    put_bytes(38, 2, 16'h0FE0);
    phy.send(62);
    build_udp(20, 8'h00);
    put_bytes(38, 2, 16'h1010);
    phy.send(62);
    send_udp(24, 8'h31);
    wait_frames(frames + 1);
    settle(2);
    read_counts(counts_now);
    check(counts_now[2] - counts_before[2] == 2 && counts_now[0] - counts_before[0] == 1,
          "udp length past the packet: dropped as header errors");
    check(phy.received_count == frames + 1 && answered_payload(frames, 24, 8'h31),
          "udp length past the packet: only the next request answered");

    // dropped frames, one of each kind
    settle(2);
    read_counts(counts_before);
    frames = phy.received_count;
    build_udp(20, 8'h00);
    phy.send(62, 1);
    build_udp(20, 8'h00);
    phy.send(62, 0, 30);
    build_udp(20, 8'h00, 1);
    phy.frame[50] = ~phy.frame[50];
    phy.send(62);
    build_udp(20, 8'h00, 0, 16'h5DA1);
    phy.send(62);
    build_udp(20, 8'h00, 0, PORT, 32'hC000020B);
    phy.send(62);
    build_udp(20, 8'h00);
    phy.frame[0] = 8'h04;
    phy.send(62);
    build_udp(20, 8'h00);
    phy.frame[25] = ~phy.frame[25];
    phy.send(62);
    ethernet(DEVICE_MAC, 16'h0800);
    ipv4(48, 8'd17, DEVICE_IP, 16'h2000);
    phy.send(62);
    ethernet(DEVICE_MAC, 16'h86DD);
    phy.send(padded(14));
    send_ping(8, 8'd13);
    send_arp(32'hC000020B);
    send_arp(DEVICE_IP, 16'd2);
    settle(10);
    check(phy.received_count == frames, "drops: nothing answered");
    read_counts(counts_now);
    check(counts_now[1] - counts_before[1] == 2, "drops: crc and receive errors counted");
    check(counts_now[2] - counts_before[2] == 3, "drops: header errors counted");
    check(counts_now[3] - counts_before[3] == 4, "drops: other destinations counted");
    check(counts_now[4] - counts_before[4] == 3, "drops: unknown protocols counted");
    check(counts_now[0] == counts_before[0], "drops: no good frame counted");

    // frame length limits, short preambles and carrier extension between frames
    read_counts(counts_before);
    frames = phy.received_count;
    build_udp(20, 8'h00);
    phy.send(56);
    build_udp(1478, 8'h00);
    phy.send(1520);
    phy.idle(20, 1);
    send_arp(DEVICE_IP);
    ethernet(DEVICE_MAC, 16'h0800);
    ipv4(28 + 10, 8'd1, DEVICE_IP);
    put_bytes(34, 8, {8'd8, 8'd0, 16'h0000, 32'h12340001});
    for (int i = 0; i < 10; i++) phy.frame[42 + i] = 8'(i);
    put_bytes(36, 2, ~sum_bytes(34, 18, 0));
    phy.send(padded(52), 0, -1, 12, 1);
    phy.send(padded(52), 0, -1, 12, 0);
    wait_frames(frames + 3);
    settle(2);
    read_counts(counts_now);
    check(counts_now[1] - counts_before[1] == 2, "runt and oversize frames dropped as errors");
    check(phy.received_count == frames + 3, "arp and two pings with short preambles answered");
    check(counts_now[0] - counts_before[0] == 3, "carrier extension between frames ignored");

    // replies and a long response leave interleaved, none lost
    frames = phy.received_count;
    send_udp(1400, 8'h21);
    phy.idle(200);
    send_ping(30);
    send_arp(DEVICE_IP);
    send_ping(31);
    wait_frames(frames + 4);
    settle(5);
    check(phy.received_count == frames + 4, "response, two echo and one arp reply all sent");
    good = 0;
    for (int k = 0; k < 4; k++)
      if (field(frames + k, 12, 2) == 16'h0800 && field(frames + k, 23, 1) == 8'd17) good++;
    check(good == 1, "exactly one UDP response among them");

    // back-to-back requests held while the transport is busy
    frames = phy.received_count;
    @(negedge clk_control) dut.u_transport.stall = 1'b1;
    for (int k = 0; k < 4; k++) send_udp(100 + k, 8'(k * 16));
    settle(5);
    @(negedge clk_control) dut.u_transport.stall = 1'b0;
    wait_frames(frames + 4);
    check(phy.received_count == frames + 4, "burst: four responses");
    for (int k = 0; k < 4; k++) check_udp_response(frames + k, 100 + k, 8'(k * 16), "burst");

    // largest datagram, and one that finds the request buffer full
    read_counts(counts_before);
    frames = phy.received_count;
    @(negedge clk_control) dut.u_transport.stall = 1'b1;
    send_udp(1472, 8'h77);
    send_udp(1472, 8'h11);
    settle(30);
    read_counts(counts_now);
    check(counts_now[5] - counts_before[5] == 1, "full: second request counted busy");
    @(negedge clk_control) dut.u_transport.stall = 1'b0;
    wait_frames(frames + 1);
    settle(20);
    check(phy.received_count == frames + 1, "full: one response");
    check_udp_response(frames, 1472, 8'h77, "largest");

    // a response to another address is broadcast
    frames = phy.received_count;
    @(negedge clk_control) dut.u_transport.redirect_ip = 32'hC000024D;
    send_udp(30, 8'h20);
    wait_frames(frames + 1);
    check(field(frames, 0, 6) == 48'hFFFFFFFFFFFF, "other peer: broadcast destination");
    check(field(frames, 30, 4) == 32'hC000024D, "other peer: destination ip");
    @(negedge clk_control) dut.u_transport.redirect_ip = '0;

    // ethernet reset in mid-frame, then a request in the first cycle after it
    frames = phy.received_count;
    send_udp(1000, 8'h33);
    #3000;
    rst_eth_rx = 1'b1;
    rst_eth_tx = 1'b1;
    #500;
    while (!phy.drained()) #100;
    @(negedge phy.rgmii_rxc);
    rst_eth_rx = 1'b0;
    rst_eth_tx = 1'b0;
    send_udp(25, 8'h55, 0, 12);
    wait_frames(frames + 1);
    settle(5);
    check(phy.received_count == frames + 1, "Ethernet reset: only the later request answered");
    check_udp_response(frames, 25, 8'h55, "after Ethernet reset");
    check(dut.u_transport.resets == 1, "Ethernet reset: transport reset once");

    // ethernet reset while a buffered request waits for the transport: the
    // datagram is closed towards the transport as bad
    frames = phy.received_count;
    @(negedge clk_control) dut.u_transport.stall = 1'b1;
    send_udp(200, 8'h44);
    settle(4);
    good = dut.u_transport.errors;
    rst_eth_rx = 1'b1;
    rst_eth_tx = 1'b1;
    #200;
    @(negedge clk_control) dut.u_transport.stall = 1'b0;
    #200;
    rst_eth_rx = 1'b0;
    rst_eth_tx = 1'b0;
    settle(4);
    check(dut.u_transport.errors == good + 1, "request cut by an Ethernet reset reaches the transport as bad");
    check(phy.received_count == frames, "the cut request is not answered");

    // ethernet reset while a response is leaving; the cut frame fails its fcs
    bad = phy.bad_frames;
    frames = phy.received_count;
    send_udp(1400, 8'h66);
    wait (phy.collecting);
    #2000;
    rst_eth_tx = 1'b1;
    rst_eth_rx = 1'b1;
    #200;
    rst_eth_tx = 1'b0;
    rst_eth_rx = 1'b0;
    settle(20);
    frames = phy.received_count;
    send_ping(20);
    wait_frames(frames + 1);
    check(phy.received_count == frames + 1, "transmit reset: ping answered afterwards");
    check(phy.bad_frames == bad + 1, "transmit reset: the frame in flight was cut");

    // control reset with a request waiting for the transport
    frames = phy.received_count;
    @(negedge clk_control) dut.u_transport.stall = 1'b1;
    send_udp(64, 8'h01);
    settle(3);
    rst_control = 1'b1;
    #100;
    @(negedge clk_control);
    rst_control = 1'b0;
    sent_before = phy.received_count + phy.bad_frames;
    @(negedge clk_control) dut.u_transport.stall = 1'b0;
    send_udp(48, 8'h02);
    wait_frames(frames + 1);
    settle(5);
    check(phy.received_count == frames + 1, "control reset: only the later request answered");
    check_udp_response(frames, 48, 8'h02, "after control reset");

    check(phy.bad_frames == bad + 1, "no other malformed frame left the device");
    check(phy.shortest_gap >= 12, "inter-frame gap at least 12 bytes");
    read_counts(counts_now);
    check(counts_now[6] == phy.received_count + phy.bad_frames - sent_before,
          "transmitted frames counted since the control reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host testbench failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("0 passed, 1 failed");
    $fatal(1, "time-out");
  end

endmodule
