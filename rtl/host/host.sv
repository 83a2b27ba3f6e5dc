module host
  import eth_pkg::*;
(
  input  logic        clk_control,
  input  logic        rst_control_in,
  input  logic        clk_eth_tx,
  input  logic        clk_eth_tx90,
  input  logic        rst_eth_tx_in,
  input  logic        rst_eth_rx_in,

  // rgmii_rxc is also clk_eth_rx
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,

  // control domain
  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  input  logic        transport_reset_request,
  output logic [15:0] epoch,
  input  logic        count_read,
  input  logic [2:0]  count_select,
  output logic [31:0] count_value,

  output logic        bus_req,
  output logic        bus_we,
  output logic [31:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic        bus_err,
  input  logic [31:0] bus_rdata,
  input  logic        bus_stop
);

  wire clk_eth_rx = rgmii_rxc;

  // unit copies of the region resets, for the registers of this level
  logic rst_control, rst_eth_tx, rst_eth_rx;

  reset_copy control_reset (.clk(clk_control), .rst_in(rst_control_in), .rst(rst_control));

  reset_copy eth_tx_reset (.clk(clk_eth_tx), .rst_in(rst_eth_tx_in), .rst(rst_eth_tx));

  reset_copy #(.ASYNC_ASSERT(1'b1)) eth_rx_reset (.clk(clk_eth_rx), .rst_in(rst_eth_rx_in), .rst(rst_eth_rx));

  // addresses for both ethernet domains
  logic [79:0] rx_settings, tx_settings;
  logic        rx_settings_valid, tx_settings_valid;
  logic [79:0] rx_settings_data, tx_settings_data;
  logic        unused_settings_ready_rx, unused_settings_ready_tx;

  sync_handshake #(.WIDTH(80)) rx_settings_crossing (
    .src_clk(clk_control), .src_rst(rst_control),
    .src_valid(1'b1), .src_ready(unused_settings_ready_rx), .src_data({mac_address, ip_address}),
    .dst_clk(clk_eth_rx), .dst_rst(rst_eth_rx),
    .dst_valid(rx_settings_valid), .dst_ready(1'b1), .dst_data(rx_settings_data)
  );

  sync_handshake #(.WIDTH(80)) tx_settings_crossing (
    .src_clk(clk_control), .src_rst(rst_control),
    .src_valid(1'b1), .src_ready(unused_settings_ready_tx), .src_data({mac_address, ip_address}),
    .dst_clk(clk_eth_tx), .dst_rst(rst_eth_tx),
    .dst_valid(tx_settings_valid), .dst_ready(1'b1), .dst_data(tx_settings_data)
  );

  always_ff @(posedge clk_eth_rx or posedge rst_eth_rx)
    if (rst_eth_rx)
      rx_settings <= {DEFAULT_MAC, DEFAULT_IP};
    else if (rx_settings_valid)
      rx_settings <= rx_settings_data;

  always_ff @(posedge clk_eth_tx or posedge rst_eth_tx)
    if (rst_eth_tx)
      tx_settings <= {DEFAULT_MAC, DEFAULT_IP};
    else if (tx_settings_valid)
      tx_settings <= tx_settings_data;

  // receive
  logic       rx_dv, rx_er;
  logic [7:0] rx_byte;

  rgmii_rx u_rgmii_rx (
    .rgmii_rxc, .rst_in(rst_eth_rx_in), .rgmii_rxd, .rgmii_rx_ctl,
    .rx_dv, .rx_er, .rx_data(rx_byte)
  );

  logic       frame_valid, frame_end, frame_good;
  logic [7:0] frame_data;

  eth_rx_mac u_rx_mac (
    .clk(clk_eth_rx), .rst_in(rst_eth_rx_in), .rx_dv, .rx_er, .rx_data(rx_byte),
    .data_valid(frame_valid), .data(frame_data), .frame_end, .frame_good
  );

  logic        request_wr_en, request_commit;
  logic [10:0] request_wr_offset;
  logic [7:0]  request_wr_data;
  logic [11:0] request_length, request_space;
  logic        reply_wr_en, reply_commit;
  logic [10:0] reply_wr_offset;
  logic [7:0]  reply_wr_data;
  logic [11:0] reply_length, reply_space;
  logic [5:0]  rx_events;

  eth_rx_parse u_rx_parse (
    .clk(clk_eth_rx), .rst_in(rst_eth_rx_in),
    .mac_address(rx_settings[79:32]), .ip_address(rx_settings[31:0]),
    .data_valid(frame_valid), .data(frame_data), .frame_end, .frame_good,
    .request_wr_en, .request_wr_offset, .request_wr_data, .request_commit, .request_length, .request_space,
    .reply_wr_en, .reply_wr_offset, .reply_wr_data, .reply_commit, .reply_length, .reply_space,
    .count_good(rx_events[0]), .count_crc(rx_events[1]), .count_header(rx_events[2]),
    .count_address(rx_events[3]), .count_protocol(rx_events[4]), .count_busy(rx_events[5])
  );

  // buffers between the domains
  logic       request_valid, request_ready, request_reset;
  logic [7:0] request_data;
  logic       unused_request_wr_reset;
  logic [11:0] unused_request_count;

  packet_fifo request_fifo (
    .wr_clk(clk_eth_rx), .wr_rst_in(rst_eth_rx_in),
    .wr_en(request_wr_en), .wr_offset(request_wr_offset), .wr_data(request_wr_data),
    .wr_commit(request_commit), .wr_length(request_length), .wr_space(request_space),
    .wr_reset(unused_request_wr_reset),
    .rd_clk(clk_control), .rd_rst_in(rst_control_in),
    .rd_valid(request_valid), .rd_ready(request_ready), .rd_data(request_data),
    .rd_count(unused_request_count), .rd_reset(request_reset)
  );

  logic       reply_valid, reply_ready;
  logic [7:0] reply_data;
  logic       unused_reply_wr_reset, unused_reply_rd_reset;
  logic [11:0] unused_reply_count;

  packet_fifo reply_fifo (
    .wr_clk(clk_eth_rx), .wr_rst_in(rst_eth_rx_in),
    .wr_en(reply_wr_en), .wr_offset(reply_wr_offset), .wr_data(reply_wr_data),
    .wr_commit(reply_commit), .wr_length(reply_length), .wr_space(reply_space),
    .wr_reset(unused_reply_wr_reset),
    .rd_clk(clk_eth_tx), .rd_rst_in(rst_eth_tx_in),
    .rd_valid(reply_valid), .rd_ready(reply_ready), .rd_data(reply_data),
    .rd_count(unused_reply_count), .rd_reset(unused_reply_rd_reset)
  );

  logic        response_wr_en, response_commit, response_reset;
  logic [10:0] response_wr_offset;
  logic [7:0]  response_wr_data;
  logic [11:0] response_length, response_space;
  logic        response_valid, response_ready;
  logic [7:0]  response_data;
  logic        unused_response_rd_reset;
  logic [11:0] unused_response_count;

  packet_fifo response_fifo (
    .wr_clk(clk_control), .wr_rst_in(rst_control_in),
    .wr_en(response_wr_en), .wr_offset(response_wr_offset), .wr_data(response_wr_data),
    .wr_commit(response_commit), .wr_length(response_length), .wr_space(response_space),
    .wr_reset(response_reset),
    .rd_clk(clk_eth_tx), .rd_rst_in(rst_eth_tx_in),
    .rd_valid(response_valid), .rd_ready(response_ready), .rd_data(response_data),
    .rd_count(unused_response_count), .rd_reset(unused_response_rd_reset)
  );

  // transmit
  logic       out_valid, out_ready, out_last;
  logic [7:0] out_data;
  logic       tx_en, tx_er, frame_sent;
  logic [7:0] tx_byte;

  eth_tx_build u_tx_build (
    .clk(clk_eth_tx), .rst_in(rst_eth_tx_in),
    .mac_address(tx_settings[79:32]), .ip_address(tx_settings[31:0]),
    .reply_valid, .reply_ready, .reply_data,
    .response_valid, .response_ready, .response_data,
    .out_valid, .out_ready, .out_data, .out_last
  );

  eth_tx_mac u_tx_mac (
    .clk(clk_eth_tx), .rst_in(rst_eth_tx_in),
    .in_valid(out_valid), .in_ready(out_ready), .in_data(out_data), .in_last(out_last),
    .tx_en, .tx_er, .tx_data(tx_byte), .frame_sent
  );

  rgmii_tx u_rgmii_tx (
    .clk(clk_eth_tx), .clk90(clk_eth_tx90), .rst_in(rst_eth_tx_in),
    .tx_en, .tx_er, .tx_data(tx_byte),
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl
  );

  // transport side, control domain
  logic        rx_valid, rx_ready, rx_last, rx_error;
  logic [7:0]  rx_data;
  logic [31:0] rx_src_ip;
  logic [15:0] rx_src_port;
  logic [47:0] unused_rx_src_mac;
  logic        peer_valid;
  logic [31:0] peer_ip;
  logic [47:0] peer_mac;

  udp_rx_unpack u_rx_unpack (
    .clk(clk_control), .rst_in(rst_control_in),
    .fifo_valid(request_valid), .fifo_ready(request_ready), .fifo_data(request_data),
    .fifo_reset(request_reset),
    .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_error, .rx_src_ip, .rx_src_port,
    .rx_src_mac(unused_rx_src_mac),
    .peer_valid, .peer_ip, .peer_mac
  );

  logic        tx_valid, tx_ready, tx_last;
  logic [7:0]  tx_data;
  logic [31:0] tx_dst_ip;
  logic [15:0] tx_dst_port;
  logic [10:0] unused_tx_length;

  udp_tx_pack u_tx_pack (
    .clk(clk_control), .rst_in(rst_control_in),
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_dst_ip, .tx_dst_port,
    .peer_valid, .peer_ip, .peer_mac,
    .fifo_wr_en(response_wr_en), .fifo_wr_offset(response_wr_offset), .fifo_wr_data(response_wr_data),
    .fifo_commit(response_commit), .fifo_length(response_length), .fifo_space(response_space),
    .fifo_reset(response_reset)
  );

  // an ethernet reset also resets the transport, once, as it is applied
  logic [1:0] eth_resets_seen;
  logic       eth_in_reset, eth_in_reset_last;

  sync_bits #(.WIDTH(2), .RESET_VALUE(2'b11)) eth_reset_sync (
    .clk(clk_control), .rst(rst_control), .d({rst_eth_rx_in, rst_eth_tx_in}), .q(eth_resets_seen)
  );

  assign eth_in_reset = |eth_resets_seen;

  always_ff @(posedge clk_control or posedge rst_control)
    if (rst_control)
      eth_in_reset_last <= 1'b1;
    else
      eth_in_reset_last <= eth_in_reset;

  wire transport_reset = transport_reset_request || (eth_in_reset && !eth_in_reset_last);

  // the first epoch is taken from this count, which has no reset, so it varies
  // with the lock times of the PLLs
  logic [15:0] free_count;

  initial free_count = '0;

  always_ff @(posedge clk_control)
    free_count <= free_count + 1'b1;

  transport u_transport (
    .clk(clk_control), .rst_in(rst_control_in),
    .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_error, .rx_src_ip, .rx_src_port,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_dst_ip, .tx_dst_port, .tx_length(unused_tx_length),
    .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_err, .bus_rdata, .bus_stop,
    .transport_reset, .epoch, .free_count
  );

  eth_counters u_counters (
    .clk_rx(clk_eth_rx), .rx_event(rx_events),
    .clk_tx(clk_eth_tx), .tx_event(frame_sent),
    .clk(clk_control), .rst_in(rst_control_in), .read(count_read), .select(count_select), .value(count_value)
  );

endmodule
