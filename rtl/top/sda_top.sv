module sda_top #(
  parameter int RECORD_INTERVAL_MIN = 5000,
  parameter int PHY_RESET_CYCLES    = 500_000
) (
  input  logic        clk_ref,

  input  logic        adc_a_dclk,
  input  logic [15:0] adc_a_data,
  output logic        adc_a_reset_n,
  output logic        adc_a_pdn,
  /* verilator lint_off UNUSEDSIGNAL */
  // over-range is placed and constrained but not used by this image
  input  logic        adc_a_ovr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        adc_b_dclk,
  input  logic [15:0] adc_b_data,
  output logic        adc_b_reset_n,
  output logic        adc_b_pdn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        adc_b_ovr,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        spi_sclk,
  output logic        spi_mosi,
  input  logic        spi_miso,
  output logic [2:0]  spi_cs_n,
  input  logic        synth_lock,
  output logic [3:0]  led,

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  import sda_regs_pkg::*;

  // clocks and resets
  logic        clk_engine, clk_eth_tx, clk_eth_tx90, clk_control;
  logic        engine_locked, eth_locked;
  logic        rst_control, rst_engine, rst_engine_power, rst_eth_tx, rst_eth_rx, rst_cap_a, rst_cap_b;
  logic        cap_a_clk, cap_b_clk;
  logic        rst_datapath_a, rst_datapath_b;
  logic [3:0]  reset_hold;

  clocks_resets u_clocks (
    .clk_ref, .cap_a_clk, .cap_b_clk, .clk_eth_rx(rgmii_rxc),
    .reset_hold,
    .clk_engine, .clk_eth_tx, .clk_eth_tx90, .clk_control,
    .engine_locked, .eth_locked,
    .rst_control, .rst_engine, .rst_engine_power, .rst_eth_tx, .rst_eth_rx, .rst_cap_a, .rst_cap_b
  );

  // region copies of the domain resets for host, control and the units between the channels;
  // each channel makes its own
  logic        control_rst, engine_rst, eth_tx_rst, eth_rx_rst, trigger_a_rst, trigger_b_rst;

  reset_copy control_reset_region (.clk(clk_control), .rst_in(rst_control), .rst(control_rst));

  reset_copy engine_reset_region (.clk(clk_engine), .rst_in(rst_engine), .rst(engine_rst));

  reset_copy eth_tx_reset_region (.clk(clk_eth_tx), .rst_in(rst_eth_tx), .rst(eth_tx_rst));

  // the PHY's receive clock stops while the PHY is in reset or without a link
  reset_copy #(.ASYNC_ASSERT(1'b1)) eth_rx_reset_region (.clk(rgmii_rxc), .rst_in(rst_eth_rx), .rst(eth_rx_rst));

  // unit copies of the capture datapath resets for the trigger handshakes
  reset_copy #(.ASYNC_ASSERT(1'b1)) trigger_reset_a (.clk(cap_a_clk), .rst_in(rst_datapath_a), .rst(trigger_a_rst));

  reset_copy #(.ASYNC_ASSERT(1'b1)) trigger_reset_b (.clk(cap_b_clk), .rst_in(rst_datapath_b), .rst(trigger_b_rst));

  // register bus
  logic        bus_req, bus_we, bus_ack, bus_err, bus_stop;
  logic [31:0] bus_addr, bus_wdata, bus_rdata;

  logic        cap_a_reg_req, cap_a_reg_we, cap_a_reg_ack, cap_a_reg_err;
  logic [31:0] cap_a_reg_addr, cap_a_reg_wdata, cap_a_reg_rdata;
  logic        cap_b_reg_req, cap_b_reg_we, cap_b_reg_ack, cap_b_reg_err;
  logic [31:0] cap_b_reg_addr, cap_b_reg_wdata, cap_b_reg_rdata;
  logic        engine_a_reg_req, engine_b_reg_req, engine_reg_we;
  logic [31:0] engine_reg_addr, engine_reg_wdata;
  logic        engine_a_reg_ack, engine_a_reg_err, engine_b_reg_ack, engine_b_reg_err;
  logic [31:0] engine_a_reg_rdata, engine_b_reg_rdata;

  // control events
  logic        align_arm_a, align_arm_b;
  logic [1:0]  resync_request, adc_write_stop;
  logic        transport_reset_request;
  logic [15:0] epoch;
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic        count_read;
  logic [2:0]  count_select;
  logic [31:0] count_value;
  logic        mdio_out, mdio_oe;

  // time bases
  logic [7:0]  word_count_a, word_count_b;
  logic        synchronized_a, synchronized_b, seen_synchronized_a, seen_synchronized_b;
  logic        slip_record;
  logic [7:0]  slip_difference;

  // trigger times between the capture domains
  logic        trigger_a_valid, trigger_a_ready, trigger_b_valid, trigger_b_ready;
  logic        trigger_to_a_valid, trigger_to_b_valid;
  logic [47:0] trigger_a_time, trigger_b_time, trigger_to_a_time, trigger_to_b_time;

  channel #(
    .CHANNEL_BASE(CHANNEL_A_BASE), .STORE_BASE(STORE_A_BASE), .RECORD_INTERVAL_MIN(RECORD_INTERVAL_MIN)
  ) u_channel_a (
    .adc_dclk(adc_a_dclk), .adc_data(adc_a_data),
    .cap_clk(cap_a_clk), .cap_rst(rst_cap_a), .cap_rst_datapath(rst_datapath_a),
    .clk_engine, .rst_engine, .rst_engine_power,
    .clk_control, .rst_control, .align_arm(align_arm_a), .resync_request(resync_request[0]),
    .adc_write_stop(adc_write_stop[0]),
    .word_count(word_count_a), .channel_synchronized(synchronized_a), .slip_record,
    .trigger_out_valid(trigger_a_valid), .trigger_out_ready(trigger_a_ready), .trigger_out_time(trigger_a_time),
    .trigger_in_valid(trigger_to_a_valid), .trigger_in_time(trigger_to_a_time),
    .cap_reg_req(cap_a_reg_req), .cap_reg_we(cap_a_reg_we), .cap_reg_addr(cap_a_reg_addr),
    .cap_reg_wdata(cap_a_reg_wdata), .cap_reg_ack(cap_a_reg_ack), .cap_reg_err(cap_a_reg_err),
    .cap_reg_rdata(cap_a_reg_rdata),
    .engine_reg_req(engine_a_reg_req), .engine_reg_we(engine_reg_we), .engine_reg_addr(engine_reg_addr),
    .engine_reg_wdata(engine_reg_wdata), .engine_reg_ack(engine_a_reg_ack), .engine_reg_err(engine_a_reg_err),
    .engine_reg_rdata(engine_a_reg_rdata)
  );

  channel #(
    .CHANNEL_BASE(CHANNEL_B_BASE), .STORE_BASE(STORE_B_BASE), .RECORD_INTERVAL_MIN(RECORD_INTERVAL_MIN)
  ) u_channel_b (
    .adc_dclk(adc_b_dclk), .adc_data(adc_b_data),
    .cap_clk(cap_b_clk), .cap_rst(rst_cap_b), .cap_rst_datapath(rst_datapath_b),
    .clk_engine, .rst_engine, .rst_engine_power,
    .clk_control, .rst_control, .align_arm(align_arm_b), .resync_request(resync_request[1]),
    .adc_write_stop(adc_write_stop[1]),
    .word_count(word_count_b), .channel_synchronized(synchronized_b), .slip_record,
    .trigger_out_valid(trigger_b_valid), .trigger_out_ready(trigger_b_ready), .trigger_out_time(trigger_b_time),
    .trigger_in_valid(trigger_to_b_valid), .trigger_in_time(trigger_to_b_time),
    .cap_reg_req(cap_b_reg_req), .cap_reg_we(cap_b_reg_we), .cap_reg_addr(cap_b_reg_addr),
    .cap_reg_wdata(cap_b_reg_wdata), .cap_reg_ack(cap_b_reg_ack), .cap_reg_err(cap_b_reg_err),
    .cap_reg_rdata(cap_b_reg_rdata),
    .engine_reg_req(engine_b_reg_req), .engine_reg_we(engine_reg_we), .engine_reg_addr(engine_reg_addr),
    .engine_reg_wdata(engine_reg_wdata), .engine_reg_ack(engine_b_reg_ack), .engine_reg_err(engine_b_reg_err),
    .engine_reg_rdata(engine_b_reg_rdata)
  );

  // each receiving capture takes a time in the cycle it is offered
  sync_handshake #(.WIDTH(48)) u_trigger_to_b (
    .src_clk(cap_a_clk), .src_rst(trigger_a_rst),
    .src_valid(trigger_a_valid), .src_ready(trigger_a_ready), .src_data(trigger_a_time),
    .dst_clk(cap_b_clk), .dst_rst(trigger_b_rst),
    .dst_valid(trigger_to_b_valid), .dst_ready(1'b1), .dst_data(trigger_to_b_time)
  );

  sync_handshake #(.WIDTH(48)) u_trigger_to_a (
    .src_clk(cap_b_clk), .src_rst(trigger_b_rst),
    .src_valid(trigger_b_valid), .src_ready(trigger_b_ready), .src_data(trigger_b_time),
    .dst_clk(cap_a_clk), .dst_rst(trigger_a_rst),
    .dst_valid(trigger_to_a_valid), .dst_ready(1'b1), .dst_data(trigger_to_a_time)
  );

  // the sticky slip is kept in the control domain, so the compare's own copy is left open
  /* verilator lint_off PINCONNECTEMPTY */
  timebase_compare u_compare (
    .clk(clk_engine), .rst_in(engine_rst),
    .cap_a_clk, .cap_a_rst_in(rst_datapath_a), .cap_a_word_count(word_count_a), .cap_a_synchronized(synchronized_a),
    .cap_b_clk, .cap_b_rst_in(rst_datapath_b), .cap_b_word_count(word_count_b), .cap_b_synchronized(synchronized_b),
    .slip_clear(1'b0), .slip(), .slip_record, .difference(slip_difference),
    .synchronized_a(seen_synchronized_a), .synchronized_b(seen_synchronized_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // host interface
  host u_host (
    .clk_control, .rst_control_in(control_rst), .clk_eth_tx, .clk_eth_tx90,
    .rst_eth_tx_in(eth_tx_rst), .rst_eth_rx_in(eth_rx_rst),
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .mac_address, .ip_address, .transport_reset_request, .epoch, .count_read, .count_select, .count_value,
    .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_err, .bus_rdata, .bus_stop
  );

  control #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_control (
    .clk(clk_control), .rst_in(control_rst),
    .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_err, .bus_rdata, .bus_stop,
    .clk_cap_a(cap_a_clk), .rst_cap_a(rst_datapath_a),
    .cap_a_reg_req, .cap_a_reg_we, .cap_a_reg_addr, .cap_a_reg_wdata,
    .cap_a_reg_ack, .cap_a_reg_err, .cap_a_reg_rdata,
    .clk_cap_b(cap_b_clk), .rst_cap_b(rst_datapath_b),
    .cap_b_reg_req, .cap_b_reg_we, .cap_b_reg_addr, .cap_b_reg_wdata,
    .cap_b_reg_ack, .cap_b_reg_err, .cap_b_reg_rdata,
    .clk_engine, .rst_engine_in(engine_rst),
    .engine_a_reg_req, .engine_b_reg_req, .engine_reg_we, .engine_reg_addr, .engine_reg_wdata,
    .engine_a_reg_ack, .engine_a_reg_err, .engine_a_reg_rdata,
    .engine_b_reg_ack, .engine_b_reg_err, .engine_b_reg_rdata,
    .reset_hold, .transport_reset_request, .epoch,
    .engine_pll_locked(engine_locked), .eth_pll_locked(eth_locked), .synth_lock,
    .cap_a_synchronized(seen_synchronized_a), .cap_b_synchronized(seen_synchronized_b),
    .slip_event(slip_record), .slip_difference, .resync_request,
    .align_arm_a, .align_arm_b, .adc_write_stop, .led,
    .mac_address, .ip_address, .count_read, .count_select, .count_value,
    .spi_sclk, .spi_mosi, .spi_miso, .spi_cs_n,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio), .phy_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // ADC control pins; a reset of the control domain alone must not reset the ADCs
  assign adc_a_reset_n = engine_locked && eth_locked;
  assign adc_b_reset_n = engine_locked && eth_locked;
  assign adc_a_pdn = 1'b0;
  assign adc_b_pdn = 1'b0;

endmodule
