`timescale 1ns/1ps

`ifndef TB_INTERVAL_MIN
`define TB_INTERVAL_MIN 64
`endif

module tb;
  import tb_pkg::*;
  import sda_regs_pkg::*;
  import tb_bench::*;

  typedef tb_host::words_t words_t;
  typedef tb_host::bytes_t bytes_t;
  typedef int ints_t[$];

  // the PHY reset of the image lasts 10 ms, which every test would otherwise have to wait out
  localparam int PHY_RESET_CYCLES = 250;

  // board oscillator
  logic clk_ref = 0;
  real ref_half_ns = 20.0;
  initial forever #(ref_half_ns) clk_ref = ~clk_ref;

  wire        adc_a_dclk;
  wire [15:0] adc_a_data;
  wire        adc_a_reset_n;
  wire        adc_a_pdn;
  wire        adc_a_ovr;
  wire        adc_b_dclk;
  wire [15:0] adc_b_data;
  wire        adc_b_reset_n;
  wire        adc_b_pdn;
  wire        adc_b_ovr;
  wire        spi_sclk;
  wire        spi_mosi;
  wire        spi_miso;
  wire [2:0]  spi_cs_n;
  wire        synth_lock;
  wire [3:0]  led;
  wire        rgmii_txc;
  wire [3:0]  rgmii_txd;
  wire        rgmii_tx_ctl;
  wire        rgmii_rxc;
  wire [3:0]  rgmii_rxd;
  wire        rgmii_rx_ctl;
  wire        mdc;
  tri1        mdio;
  wire        phy_reset_n;
  wire        flash_cs_n;
  wire        flash_mosi;
  wire        flash_miso;
  wire        sync;
  wire        miso_a;
  wire        miso_b;
  wire        miso_synth;

  // the synthesized netlist has the image holdoff and PHY reset built in
`ifdef TB_GATE
  sda_top dut (
`else
  sda_top #(
    .RECORD_INTERVAL_MIN(`TB_INTERVAL_MIN),
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES)
  ) dut (
`endif
    .clk_ref(clk_ref),
    .adc_a_dclk(adc_a_dclk), .adc_a_data(adc_a_data), .adc_a_reset_n(adc_a_reset_n),
    .adc_a_pdn(adc_a_pdn), .adc_a_ovr(adc_a_ovr),
    .adc_b_dclk(adc_b_dclk), .adc_b_data(adc_b_data), .adc_b_reset_n(adc_b_reset_n),
    .adc_b_pdn(adc_b_pdn), .adc_b_ovr(adc_b_ovr),
    .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .spi_cs_n(spi_cs_n),
    .synth_lock(synth_lock), .led(led),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso)
  );

  synth_model synth (
    .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_cs_n(spi_cs_n[2]), .spi_miso(miso_synth),
    .sync(sync), .lock(synth_lock)
  );

  adc_model #(.CHANNEL(0), .SKEW_NS(0.06)) adc_a (
    .sync(sync), .reset_n(adc_a_reset_n), .pdn(adc_a_pdn),
    .dclk(adc_a_dclk), .data(adc_a_data), .ovr(adc_a_ovr),
    .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_cs_n(spi_cs_n[0]), .spi_miso(miso_a)
  );

  adc_model #(.CHANNEL(1), .SKEW_NS(-0.09)) adc_b (
    .sync(sync), .reset_n(adc_b_reset_n), .pdn(adc_b_pdn),
    .dclk(adc_b_dclk), .data(adc_b_data), .ovr(adc_b_ovr),
    .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_cs_n(spi_cs_n[1]), .spi_miso(miso_b)
  );

  assign spi_miso = !spi_cs_n[0] ? miso_a : !spi_cs_n[1] ? miso_b : !spi_cs_n[2] ? miso_synth : 1'b0;

`ifdef TB_GATE
  flash_model flash (
    .sclk(tb.dut.\u_control.u_flash.u_usrmclk .MCLK), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
  );
`else
  flash_model flash (
    .sclk(tb.dut.u_control.u_flash.u_usrmclk.MCLK), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
  );
`endif

  rgmii_phy phy (
    .rxc(rgmii_rxc), .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl),
    .txc(rgmii_txc), .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl),
    .mdc(mdc), .mdio(mdio), .reset_n(phy_reset_n)
  );

  tb_host::Host host;
  initial host = bench.host;

`ifdef TB_ENGINE_PROBES
  engine_probes #(.CHANNEL(0)) probes_a (
    .clk(tb.dut.u_channel_a.u_engine.clk),
    .ui_valid(tb.dut.u_channel_a.u_engine.u_front.ui_valid),
    .ui_ready(tb.dut.u_channel_a.u_engine.u_front.ui_ready),
    .ui_tau(tb.dut.u_channel_a.u_engine.u_front.ui_tau),
    .ui_index(tb.dut.u_channel_a.u_engine.u_front.ui_index),
    .decision_valid(tb.dut.u_channel_a.u_engine.u_back.decision_valid),
    .decision(tb.dut.u_channel_a.u_engine.u_back.decision),
    .record_number(tb.dut.u_channel_a.u_engine.record_number),
    .record_taken(tb.dut.u_channel_a.u_engine.record_taken),
    .closing_running(tb.dut.u_channel_a.u_engine.sweep_active && tb.dut.u_channel_a.u_engine.sweep_closing),
    .closing_done(tb.dut.u_channel_a.u_engine.pending && tb.dut.u_channel_a.u_engine.closing_seen),
    .commit(tb.dut.u_channel_a.u_engine.commit_write)
  );

  engine_probes #(.CHANNEL(1)) probes_b (
    .clk(tb.dut.u_channel_b.u_engine.clk),
    .ui_valid(tb.dut.u_channel_b.u_engine.u_front.ui_valid),
    .ui_ready(tb.dut.u_channel_b.u_engine.u_front.ui_ready),
    .ui_tau(tb.dut.u_channel_b.u_engine.u_front.ui_tau),
    .ui_index(tb.dut.u_channel_b.u_engine.u_front.ui_index),
    .decision_valid(tb.dut.u_channel_b.u_engine.u_back.decision_valid),
    .decision(tb.dut.u_channel_b.u_engine.u_back.decision),
    .record_number(tb.dut.u_channel_b.u_engine.record_number),
    .record_taken(tb.dut.u_channel_b.u_engine.record_taken),
    .closing_running(tb.dut.u_channel_b.u_engine.sweep_active && tb.dut.u_channel_b.u_engine.sweep_closing),
    .closing_done(tb.dut.u_channel_b.u_engine.pending && tb.dut.u_channel_b.u_engine.closing_seen),
    .commit(tb.dut.u_channel_b.u_engine.commit_write)
  );
`endif

`include "port_monitors.svh"
`include "tb_tasks.svh"
`include "tests.svh"

endmodule
