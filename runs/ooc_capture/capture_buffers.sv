module capture_buffers #(
  parameter int RECORD_INTERVAL_MIN = 5000
) (
  input  logic        adc_dclk,
  input  logic [15:0] adc_data,
  input  logic        eclk_stop,
  input  logic        divider_reset,
  output logic        clk,
  input  logic        rst,
  input  logic        rst_datapath,
  input  logic        link_up,
  output logic        notice_valid,
  input  logic        notice_ready,
  output logic [1:0]  notice_kind,
  output logic        notice_buffer,
  output logic [31:0] notice_record,
  output logic [47:0] notice_start_time,
  output logic [4:0]  notice_flags,
  output logic [11:0] notice_blocks,
  input  logic        grant_valid,
  input  logic        grant_buffer,
  output logic [7:0]  word_count,
  output logic        channel_synchronized,
  output logic        trigger_out_valid,
  input  logic        trigger_out_ready,
  output logic [47:0] trigger_out_time,
  input  logic        trigger_in_valid,
  input  logic [47:0] trigger_in_time,
  input  logic        clk_control,
  input  logic        rst_control,
  input  logic        align_arm,
  output logic        resync_request,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [31:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic        rd_buffer,
  input  logic [11:0] rd_addr,
  output logic [63:0] rd_data
);

  logic        wr_en, wr_buffer;
  logic [11:0] wr_addr;
  logic [63:0] wr_data;

  capture #(.RECORD_INTERVAL_MIN(RECORD_INTERVAL_MIN)) capture (.*);

  record_buffers buffers (
    .wr_clk(clk), .wr_en(wr_en), .wr_buffer(wr_buffer), .wr_addr(wr_addr), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_en(rd_en), .rd_buffer(rd_buffer), .rd_addr(rd_addr), .rd_data(rd_data)
  );

endmodule
