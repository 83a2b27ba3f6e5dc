module eth_rx_parse
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_in,
  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,

  input  logic        data_valid,
  input  logic [7:0]  data,
  input  logic        frame_end,
  input  logic        frame_good,

  // datagrams for the transport
  output logic        request_wr_en,
  output logic [10:0] request_wr_offset,
  output logic [7:0]  request_wr_data,
  output logic        request_commit,
  output logic [11:0] request_length,
  input  logic [11:0] request_space,

  // arp and echo replies for the transmitter
  output logic        reply_wr_en,
  output logic [10:0] reply_wr_offset,
  output logic [7:0]  reply_wr_data,
  output logic        reply_commit,
  output logic [11:0] reply_length,
  input  logic [11:0] reply_space,

  // one pulse per frame
  output logic        count_good,
  output logic        count_crc,
  output logic        count_header,
  output logic        count_address,
  output logic        count_protocol,
  output logic        count_busy
);

  logic rst;

  reset_copy #(.ASYNC_ASSERT(1'b1)) unit_reset (.clk, .rst_in, .rst);

  logic [10:0] position;

  logic       header_part;
  wire [5:0]  at          = position[5:0];
  wire        high_byte   = !position[0];

  // header byte ranges as constant masks
  function automatic logic [63:0] span(input int first, input int last);
    logic [63:0] mask;
    mask = '0;
    for (int i = first; i <= last; i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  function automatic logic in_range(input logic header, input logic [5:0] value,
                                    input int first, input int last);
    logic [63:0] mask;
    mask = span(first, last);
    return header && mask[value];
  endfunction

  // first 64 bytes
  always_ff @(posedge clk or posedge rst)
    if (rst)
      header_part <= 1'b1;
    else if (frame_end)
      header_part <= 1'b1;
    else if (data_valid && position == 11'd63)
      header_part <= 1'b0;

  // header fields, compared whole after the frame
  logic [47:0] destination_mac;
  logic [15:0] ethertype;
  logic [63:0] bytes_14_21;
  logic [7:0]  protocol;
  logic [31:0] destination_ip;
  logic [63:0] bytes_34_41;
  logic [15:0] total_length;
  logic [15:0] udp_length;

  // frame kind, two bytes after its field
  logic is_arp, is_ipv4, is_icmp, is_udp;

  always_ff @(posedge clk) begin
    is_arp  <= ethertype == ETHERTYPE_ARP;
    is_ipv4 <= ethertype == ETHERTYPE_IPV4;
    is_icmp <= ethertype == ETHERTYPE_IPV4 && protocol == PROTOCOL_ICMP;
    is_udp  <= ethertype == ETHERTYPE_IPV4 && protocol == PROTOCOL_UDP;
  end

  // ends of the ipv4 packet and the datagram; flags mark that the last byte has
  // passed, so no byte needs a magnitude compare
  logic [11:0] ip_end, ip_last, udp_last;
  logic [16:0] udp_end;
  logic        ip_done, udp_done;

  // the udp length is not limited ahead of its check, so its end keeps every bit
  always_ff @(posedge clk) begin
    ip_end   <= 12'd14 + total_length[11:0];
    udp_end  <= 17'd34 + 17'(udp_length);
    ip_last  <= 12'd13 + total_length[11:0];
    udp_last <= 12'd33 + udp_length[11:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ip_done  <= 1'b0;
      udp_done <= 1'b0;
    end else begin
      if (frame_end) begin
        ip_done  <= 1'b0;
        udp_done <= 1'b0;
      end else if (data_valid) begin
        // an end takes a cycle after the last byte of its length field, and
        // until then holds part of the last frame's length, so it is compared
        // only from bytes 19 and 41 on
        if ({1'b0, position} == ip_last && !in_range(header_part, at, 0, 18))
          ip_done <= 1'b1;
        if ({1'b0, position} == udp_last && !in_range(header_part, at, 0, 40))
          udp_done <= 1'b1;
      end
    end

  wire before_ip_end  = !ip_done;
  wire before_udp_end = !udp_done;

  wire in_ip_header = in_range(header_part, at, 14, 33);
  wire in_pseudo    = is_udp && in_range(header_part, at, 26, 33);
  wire in_l4        = !in_range(header_part, at, 0, 33)
                      && (is_udp && !in_range(header_part, at, 34, 41) ? before_udp_end : before_ip_end);

  // one's complement sums, folded after the frame
  // largest transport sum 746 words (1,480 bytes and six of the pseudo header)
  localparam int SUM_WORDS = (IP_MTU - 20) / 2 + 6;
  localparam int SUM_WIDTH = $clog2(SUM_WORDS * 65535 + 1);

  logic [SUM_WIDTH-1:0] ip_sum, l4_sum;
  wire  [SUM_WIDTH-1:0] byte_weight = SUM_WIDTH'(high_byte ? {data, 8'd0} : {8'd0, data});

  always_ff @(posedge clk or posedge rst)
    if (rst)
      position <= '0;
    else if (frame_end)
      position <= '0;
    else if (data_valid && position != '1)
      position <= position + 1'b1;

  always_ff @(posedge clk)
    if (!frame_end && data_valid) begin
      if (in_range(header_part, at, 0, 5))   destination_mac <= {destination_mac[39:0], data};
      if (in_range(header_part, at, 12, 13)) ethertype       <= {ethertype[7:0], data};
      if (in_range(header_part, at, 14, 21)) bytes_14_21     <= {bytes_14_21[55:0], data};
      if (in_range(header_part, at, 16, 17)) total_length    <= {total_length[7:0], data};
      if (in_range(header_part, at, 23, 23)) protocol        <= data;
      if (in_range(header_part, at, 30, 33)) destination_ip  <= {destination_ip[23:0], data};
      if (in_range(header_part, at, 34, 41)) bytes_34_41     <= {bytes_34_41[55:0], data};
      if (in_range(header_part, at, 38, 39)) udp_length      <= {udp_length[7:0], data};

      // the sums stay until the next frame, for the checks after frame_end
      if (position == '0) begin
        ip_sum <= '0;
        l4_sum <= '0;
      end
      if (in_ip_header)
        ip_sum <= ip_sum + byte_weight;
      if (in_l4 || in_pseudo)
        l4_sum <= l4_sum + byte_weight;
    end

  // request: requester mac, ip, port, payload length, payload; the bytes arrive
  // in that order, so the offset counts writes
  wire [15:0] payload_length = udp_length - 16'd8;
  wire        request_byte = in_range(header_part, at, 6, 11) || in_range(header_part, at, 26, 29)
                             || in_range(header_part, at, 34, 35) || in_range(header_part, at, 40, 41)
                             || (!in_range(header_part, at, 0, 41) && before_udp_end);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_wr_en     <= 1'b0;
      request_wr_offset <= '0;
    end else begin
      if (data_valid && position == '0)
        request_wr_offset <= '0;
      else if (request_wr_en)
        request_wr_offset <= request_wr_offset + 1'b1;

      request_wr_en <= data_valid && request_byte;
    end

  always_ff @(posedge clk)
    if (in_range(header_part, at, 40, 41))
      request_wr_data <= position[0] ? payload_length[7:0] : payload_length[15:8];
    else
      request_wr_data <= data;

  // reply: kind, requester mac and ip, icmp length, icmp message from its
  // checksum on; an arp request overwrites mac and ip with its sender fields.
  // the writes are three register stages behind the byte
  logic [5:0]  region;
  logic        region_valid;
  logic [10:0] region_position;
  logic [7:0]  region_data;
  logic        reply_pending;
  logic [10:0] reply_position;
  logic [5:0]  reply_base;
  logic [7:0]  reply_data_held;

  wire [15:0] icmp_length = total_length - 16'd20;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      region_valid  <= 1'b0;
      reply_pending <= 1'b0;
      reply_wr_en   <= 1'b0;
    end else begin
      region_valid  <= data_valid;
      reply_pending <= region_valid && region != '0;
      reply_wr_en   <= reply_pending;
    end

  always_ff @(posedge clk) begin
    region_position <= position;
    region_data     <= data;
    region          <= {is_ipv4 && !in_range(header_part, at, 0, 35) && before_ip_end,
                        is_ipv4 && in_range(header_part, at, 26, 29),
                        is_arp && in_range(header_part, at, 22, 31),
                        in_range(header_part, at, 18, 19),
                        in_range(header_part, at, 16, 16),
                        in_range(header_part, at, 6, 11)};

    reply_position  <= region_position;
    reply_data_held <= region_data;
    casez (region)
      6'b?????1: reply_base <= 6'd5;
      6'b????10: begin
        reply_base      <= 6'd16;
        reply_data_held <= is_arp ? REPLY_ARP : REPLY_ICMP;
      end
      6'b???100: begin
        reply_base      <= 6'd7;
        reply_data_held <= is_arp ? 8'd0 : region_position[0] ? icmp_length[7:0] : icmp_length[15:8];
      end
      6'b??1000: reply_base <= 6'd21;
      6'b?10000: reply_base <= 6'd19;
      default:   reply_base <= 6'd23;
    endcase

    reply_wr_data   <= reply_data_held;
    reply_wr_offset <= reply_position - {5'd0, reply_base};
  end

  // a write past the free space loses the packet
  logic request_overflow, reply_overflow;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_overflow <= 1'b0;
      reply_overflow   <= 1'b0;
    end else if (data_valid && position == '0) begin
      request_overflow <= 1'b0;
      reply_overflow   <= 1'b0;
    end else begin
      if (request_wr_en && {1'b0, request_wr_offset} >= request_space)
        request_overflow <= 1'b1;
      if (reply_wr_en && {1'b0, reply_wr_offset} >= reply_space)
        reply_overflow <= 1'b1;
    end

  // checks, pipelined behind the end of the frame
  logic [SUM_WIDTH-1:0] l4_total;
  logic [16:0] ip_partial, l4_partial;
  logic [15:0] ip_folded, l4_folded;
  logic        ip_checksum_ok, l4_checksum_ok;
  logic        mac_ours, mac_broadcast, ip_ours, arp_target_ours;
  logic        arp_format, arp_request, ip_format, ip_length_ok, icmp_echo, icmp_length_ok;
  logic        udp_port_ok, udp_length_ok, udp_unchecked;
  logic [4:0]  end_stage;
  logic        good_stage;
  logic [10:0] received;

  // hardware type 1, protocol ipv4, address lengths 6 and 4, request
  localparam logic [63:0] ARP_REQUEST = 64'h0001080006040001;

  wire [7:0]  icmp_type    = bytes_34_41[63:56];
  wire [7:0]  icmp_code    = bytes_34_41[55:48];
  wire [15:0] udp_port     = bytes_34_41[47:32];
  wire [15:0] udp_checksum = bytes_34_41[15:0];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      end_stage <= '0;
    else
      end_stage <= {end_stage[3:0], frame_end};

  always_ff @(posedge clk) begin
    l4_total        <= l4_sum + (is_udp ? SUM_WIDTH'(udp_length) + SUM_WIDTH'(17) : '0);
    ip_partial      <= {1'b0, ip_sum[15:0]} + 17'(ip_sum[SUM_WIDTH-1:16]);
    l4_partial      <= {1'b0, l4_total[15:0]} + 17'(l4_total[SUM_WIDTH-1:16]);
    ip_folded       <= ip_partial[15:0] + {15'd0, ip_partial[16]};
    l4_folded       <= l4_partial[15:0] + {15'd0, l4_partial[16]};
    ip_checksum_ok  <= ip_folded == 16'hFFFF;
    l4_checksum_ok  <= l4_folded == 16'hFFFF;
    mac_ours        <= destination_mac == mac_address;
    mac_broadcast   <= destination_mac == 48'hFFFFFFFFFFFF;
    ip_ours         <= destination_ip == ip_address;
    arp_target_ours <= bytes_34_41[31:0] == ip_address;
    arp_format      <= bytes_14_21[63:16] == ARP_REQUEST[63:16];
    arp_request     <= bytes_14_21[15:0] == ARP_REQUEST[15:0];
    ip_format       <= bytes_14_21[63:56] == 8'h45 && bytes_14_21[13:0] == '0
                       && total_length >= 16'd20 && total_length <= 16'(IP_MTU);
    ip_length_ok    <= ip_end <= {1'b0, received};
    icmp_echo       <= icmp_type == 8'd8 && icmp_code == 8'd0;
    icmp_length_ok  <= total_length >= 16'd28;
    udp_port_ok     <= udp_port == TRANSPORT_PORT;
    udp_length_ok   <= udp_length > 16'd8 && udp_end <= 17'(ip_end);
    udp_unchecked   <= udp_checksum == 16'd0;
    if (frame_end) begin
      good_stage <= frame_good;
      received   <= position;
    end
  end

  // verdict, per kind of frame and then between them
  typedef enum logic [2:0] {GOOD, CRC, HEADER, ADDRESS, PROTOCOL, BUSY} verdict_t;

  verdict_t arp_verdict, ip_verdict, arp_result, ip_result, verdict;
  logic     arp_commit, ip_commit_request, ip_commit_reply;
  logic     arp_commit_held, ip_request_held, ip_reply_held;

  always_comb begin
    arp_verdict = GOOD;
    arp_commit  = 1'b0;
    if (!arp_format)
      arp_verdict = HEADER;
    else if (!arp_request)
      arp_verdict = PROTOCOL;
    else if (!arp_target_ours)
      arp_verdict = ADDRESS;
    else if (reply_overflow)
      arp_verdict = BUSY;
    else
      arp_commit = 1'b1;
  end

  always_comb begin
    ip_verdict        = GOOD;
    ip_commit_request = 1'b0;
    ip_commit_reply   = 1'b0;
    if (!mac_ours)
      ip_verdict = ADDRESS;
    else if (!ip_format || !ip_length_ok || !ip_checksum_ok)
      ip_verdict = HEADER;
    else if (!ip_ours)
      ip_verdict = ADDRESS;
    else if (is_icmp) begin
      if (!icmp_echo)
        ip_verdict = PROTOCOL;
      else if (!icmp_length_ok || !l4_checksum_ok)
        ip_verdict = HEADER;
      else if (reply_overflow)
        ip_verdict = BUSY;
      else
        ip_commit_reply = 1'b1;
    end else if (is_udp) begin
      if (!udp_port_ok)
        ip_verdict = ADDRESS;
      else if (!udp_length_ok || !(l4_checksum_ok || udp_unchecked))
        ip_verdict = HEADER;
      else if (request_overflow)
        ip_verdict = BUSY;
      else
        ip_commit_request = 1'b1;
    end else
      ip_verdict = PROTOCOL;
  end

  always_ff @(posedge clk) begin
    arp_result      <= arp_verdict;
    ip_result       <= ip_verdict;
    arp_commit_held <= arp_commit;
    ip_request_held <= ip_commit_request;
    ip_reply_held   <= ip_commit_reply;
  end

  wire frame_ours = good_stage && (mac_ours || mac_broadcast);

  always_comb
    if (!good_stage)
      verdict = CRC;
    else if (!mac_ours && !mac_broadcast)
      verdict = ADDRESS;
    else if (is_arp)
      verdict = arp_result;
    else if (is_ipv4)
      verdict = ip_result;
    else
      verdict = PROTOCOL;

  wire decide = end_stage[4];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_commit <= 1'b0;
      reply_commit   <= 1'b0;
      count_good     <= 1'b0;
      count_crc      <= 1'b0;
      count_header   <= 1'b0;
      count_address  <= 1'b0;
      count_protocol <= 1'b0;
      count_busy     <= 1'b0;
    end else begin
      request_commit <= decide && frame_ours && is_ipv4 && ip_request_held;
      reply_commit   <= decide && frame_ours && ((is_arp && arp_commit_held) || (is_ipv4 && ip_reply_held));
      count_good     <= decide && verdict == GOOD;
      count_crc      <= decide && verdict == CRC;
      count_header   <= decide && verdict == HEADER;
      count_address  <= decide && verdict == ADDRESS;
      count_protocol <= decide && verdict == PROTOCOL;
      count_busy     <= decide && verdict == BUSY;
    end

  always_ff @(posedge clk) begin
    request_length <= udp_length[11:0] + 12'd6;
    reply_length   <= is_arp ? 12'(REPLY_META) : total_length[11:0] - 12'd9;
  end

endmodule
