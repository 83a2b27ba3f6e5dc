`timescale 1ns / 1ps

module tb_record_time;
  import sda_regs_pkg::*;

  `include "engine_harness.svh"

  // both record buffers hold the same signal
  logic [63:0] record_memory [3072];

  always_ff @(posedge clk) begin
    if (rd_en) rd_data <= record_memory[rd_addr];
  end

  // UI period in 2^-16 sample and the number of records, from plusargs
  int unsigned period;
  int          records, limit, mask;
  real         ui;

  initial begin
    if (!$value$plusargs("period=%d", period)) period = 32'h3FAE8;
    if (!$value$plusargs("mask=%d", mask)) mask = 0;
    if (!$value$plusargs("records=%d", records)) records = 4;
    if (!$value$plusargs("limit=%d", limit)) limit = 3216;
    ui = real'(period) / 65536.0;
    for (int b = 0; b < 3072; b++) begin
      for (int s = 0; s < 8; s++) begin
        real    angle;
        integer code;
        angle = 3.14159265358979 * (real'(8 * b + s) + 0.3) / ui;
        code = $rtoi(100.0 * $sin(angle));
        record_memory[b][8 * s +: 8] = 8'(code) ^ 8'h80;
      end
    end
  end

  // records are offered back to back, each as soon as the last one is freed
  int cycle = 0;
  int take_cycle [64];
  int free_cycle [64];
  int taken = 0;
  int freed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (full_take) begin
      take_cycle[taken] <= cycle;
      taken <= taken + 1;
    end
    if (release_buffer) begin
      free_cycle[freed] <= cycle;
      freed <= freed + 1;
    end
  end

  logic offer;

  assign full_valid = offer && taken == freed && taken < records;

  // a chunk of the sweep holds the engine from its start until it is idle
  // again; the first chunk after the reset also waits for the eyes to clear
  int   chunk_began = 0;
  int   chunk_longest = 0;
  int   chunks = 0;
  logic in_chunk = 1'b0;

  always @(posedge clk) begin
    if (dut.chunk_start) begin
      in_chunk <= 1'b1;
      chunk_began <= cycle;
    end else if (in_chunk && dut.state == 3'd0) begin
      in_chunk <= 1'b0;
      chunks <= chunks + 1;
      if (chunks != 0 && cycle - chunk_began > chunk_longest) chunk_longest <= cycle - chunk_began;
    end
  end
  assign full_buffer = taken[0];
  assign full_record = 32'(taken);
  assign full_start_time = 48'(taken) * 48'd40000;
  assign full_flags = 5'd0;
  assign full_blocks = 12'd3072;

  initial begin
    logic [31:0] value;
    int          failed, uis, emitted, cycles, overhead, generation;
    bus_req = 1'b0;
    bus_we = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // the new period takes effect at the first record after the closing sweep
    offer = 1'b0;
    bus_access(1'b1, CHANNEL_A_BASE + CH_UI_PERIOD, period, value);
    // with the mask, every sample lies above an upper limit of 0, so every ui fails
    if (mask != 0) begin
      bus_access(1'b1, CHANNEL_A_BASE + MASK_OFFSET, 32'hFFFFFFFF, value);
      bus_access(1'b0, CHANNEL_A_BASE + MASK_OFFSET, 32'd0, value);
      if (value != 32'h7F7F7F7F) begin
        $display("FAIL staging word 0 reads %h after writing ones", value);
        $finish;
      end
      bus_access(1'b1, CHANNEL_A_BASE + MASK_OFFSET + 32'd4, 32'h55AA33CC, value);
      bus_access(1'b0, CHANNEL_A_BASE + MASK_OFFSET + 32'd4, 32'd0, value);
      if (value != 32'h552A334C) begin
        $display("FAIL staging word 1 reads %h after writing 55aa33cc", value);
        $finish;
      end
      for (int q = 0; q < 64; q++) bus_access(1'b1, CHANNEL_A_BASE + MASK_OFFSET + 32'(4 * q), 32'h007F0000, value);
      bus_access(1'b0, CHANNEL_A_BASE + MASK_OFFSET + 32'd252, 32'd0, value);
      if (value != 32'h007F0000) begin
        $display("FAIL staging word 63 reads %h", value);
        $finish;
      end
      bus_access(1'b1, CHANNEL_A_BASE + CH_MASK_CTRL, 32'd1, value);
    end
    bus_access(1'b1, CHANNEL_A_BASE + CH_COMMIT, 32'd1, value);
    do bus_access(1'b0, CHANNEL_A_BASE + CH_ENGINE_STATUS, 32'd0, value);
    while (value[1:0] != 2'd2);
    offer = 1'b1;

    // The new generation closes the empty exposure 0 at the take of record 0.
    // It is released at once, before the first failing ui, so that the open
    // exposure stores.
    if (mask != 0) begin
      do bus_access(1'b0, CHANNEL_A_BASE + CH_MASK_STATUS, 32'd0, value);
      while (!value[0]);
      bus_access(1'b1, CHANNEL_A_BASE + CH_MASK_RELEASE, 32'd1, value);
    end
    $display("sweep chunks after the first hold the engine for at most %0d cycles", chunk_longest);

    failed = 0;
    for (int r = 0; r < records; r++) begin
      while (freed <= r) @(negedge clk);
      bus_access(1'b0, CHANNEL_A_BASE + RECLOG_DATA_OFFSET + 32'd16, 32'd0, value);
      emitted = int'(value[31:16]);
      uis = int'(value[15:0]);
      bus_access(1'b0, CHANNEL_A_BASE + RECLOG_DATA_OFFSET + 32'd8, 32'd0, value);
      generation = int'(value[31:16]);
      bus_access(1'b1, CHANNEL_A_BASE + CH_RECLOG_POP, 32'd1, value);
      cycles = free_cycle[r] - take_cycle[r] + 1;
      overhead = cycles - (uis > 6144 ? (uis + 1) / 2 : 3072);
      $display("record %0d: generation %0d, %0d uis, %0d emitted, %0d cycles from take to free, %0d above max(L / 8, U / 2)",
               r, generation, uis, emitted, cycles, overhead);
      if (generation != 1 || cycles > limit || overhead > 128) failed++;
      if (mask != 0 && r == 1) bus_access(1'b1, CHANNEL_A_BASE + CH_MASK_CLOSE, 32'd1, value);
    end
    if (mask != 0) check_exposure(failed);
    if (failed != 0) $display("FAIL record time above %0d cycles, overhead above 128 cycles or old settings", limit);
    else $display("PASS record time");
    $finish;
  end

  // The close written after record 1 is read freezes the records up to the
  // one in progress then. The header must agree with itself and with the counts.
  task automatic check_exposure(inout int failed);
    logic [31:0] header [16];
    logic [31:0] value;
    longint      upper, others;
    bus_access(1'b0, CHANNEL_A_BASE + CH_MASK_STATUS, 32'd0, value);
    $display("MASK_STATUS %h", value);
    if (value[0] != 1'b1) failed++;
    for (int w = 0; w < 16; w++) bus_access(1'b0, CHANNEL_A_BASE + MASK_HEADER_OFFSET + 32'(4 * w), 32'd0, header[w]);
    upper = 0;
    others = 0;
    for (int i = 0; i < 256; i++) begin
      bus_access(1'b0, CHANNEL_A_BASE + MASK_COUNTS_OFFSET + 32'(4 * i), 32'd0, value);
      if (i % 4 == 0) upper += longint'(value);
      else others += longint'(value);
    end
    $display("header: records %0d to %0d, %0d checked, %0d unchecked, word 4 %h, %0d uis, %0d samples, %0d failing, %0d not stored, word 13 %h",
             header[0], header[1], header[2], header[3], header[4], header[5], header[7], header[9], header[11],
             header[13]);
    $display("counts: %0d upper, %0d other", upper, others);
    // An upper limit of 0 leaves out the samples at bin 0 and below. Every ui
    // fails, so the burst fills the store's queue early in record 0, in ui
    // group 0, and the store holds three markers and the uis before the burst.
    if (header[0] != 0 || header[1] + 1 != header[2] || header[2] < 2 || header[3] != 0
        || header[4] != 32'h00040001 || header[5] == 0 || header[7] != 4 * header[5] || header[9] != header[5]
        || header[11] + header[13][15:0] != header[9] || upper + others > longint'(header[7])
        || upper < longint'(header[7]) * 99 / 100 || header[13][15:0] == 0
        || header[13][25:16] != 10'(header[13][15:0] + 3))
      failed++;
    bus_access(1'b0, CHANNEL_A_BASE + MASK_STORE_OFFSET, 32'd0, value);
    $display("store entry 0 %h", value);
    if (value != 32'd0) failed++;
    bus_access(1'b0, CHANNEL_A_BASE + MASK_STORE_OFFSET + 32'd4, 32'd0, value);
    if (value != 32'h8) failed++;
    bus_access(1'b1, CHANNEL_A_BASE + CH_MASK_RELEASE, 32'd1, value);
    bus_access(1'b0, CHANNEL_A_BASE + CH_MASK_STATUS, 32'd0, value);
    $display("MASK_STATUS after the release %h", value);
    if (value[0] != 1'b0 || value[3] != 1'b1) failed++;
  endtask

  initial begin
    #20ms;
    $display("FAIL time limit");
    $finish;
  end

endmodule
