`timescale 1ns / 1ps

module tb_sweep_snapshot;
  import sda_regs_pkg::*;

  `include "engine_harness.svh"

  // a 1010 pattern of 8 samples a UI in both buffers
  always_ff @(posedge clk) begin
    if (rd_en) rd_data <= {8{rd_addr[0] ? 8'h20 : 8'hE0}};
  end

  task automatic write_channel(input logic [31:0] offset, input logic [31:0] data);
    logic [31:0] value;
    bus_access(1'b1, CHANNEL_A_BASE + offset, data, value);
  endtask

  task automatic read_channel(input logic [31:0] offset, output logic [31:0] value);
    bus_access(1'b0, CHANNEL_A_BASE + offset, 32'd0, value);
  endtask

  // Records of 32 blocks. Each one is offered once the previous is freed and
  // either the bench has granted it or, with spacing set, that many cycles have
  // passed since the previous take.
  int cycle = 0;
  int taken = 0;
  int freed = 0;
  int granted = 0;
  int spacing = 0;
  int last_take = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (full_take) begin
      taken <= taken + 1;
      last_take <= cycle;
    end
    if (release_buffer) freed <= freed + 1;
  end

  assign full_valid = taken == freed && (taken < granted || (spacing != 0 && cycle - last_take >= spacing));
  assign full_buffer = taken[0];
  assign full_record = 32'(taken);
  assign full_start_time = 48'(taken) * 48'd40000;
  assign full_flags = 5'd0;
  assign full_blocks = 12'd32;

  int failed = 0;

  task automatic confirm(input bit ok, input string what);
    if (!ok) begin
      $display("FAIL %s", what);
      failed++;
    end
  endtask

  task automatic wait_store(input logic [1:0] state, input int cycles, output logic [31:0] status);
    int start = cycle;
    do read_channel(CH_ENGINE_STATUS, status);
    while (status[1:0] != state && cycle - start < cycles);
  endtask

  task automatic one_record();
    granted++;
    while (freed < granted) @(negedge clk);
  endtask

  // record log entries: the snapshot flag of each, then popped
  task automatic drain_log(inout int snapshot_record);
    logic [31:0] count, number, flags;
    read_channel(CH_RECLOG_COUNT, count);
    repeat (count) begin
      read_channel(RECLOG_DATA_OFFSET, number);
      read_channel(RECLOG_DATA_OFFSET + 32'd12, flags);
      if (flags[10]) snapshot_record = int'(number);
      write_channel(CH_RECLOG_POP, 32'd1);
    end
  endtask

  // closing sweep of generation 1 with no record, the store left full
  task automatic first_sweep(input logic [31:0] eye_records);
    logic [31:0] status;
    write_channel(CH_EYE_RECORDS, eye_records);
    write_channel(CH_COMMIT, 32'd1);
    wait_store(2'd2, 20000, status);
    if (status[1:0] != 2'd2) begin
      $display("FAIL ENGINE_STATUS %h, the closing sweep did not fill the store", status);
      $finish;
    end
  endtask

  // A due sweep that finds the store held is counted once, also when an
  // earlier due sweep met the same held store and ended by a generation switch.
  task automatic sweep_waits();
    logic [31:0] status, waits, earlier;
    first_sweep(32'd768);
    one_record();
    read_channel(CH_SWEEP_WAITS, earlier);
    write_channel(CH_SLICER, 32'd16);
    write_channel(CH_COMMIT, 32'd1);
    repeat (20) @(negedge clk);
    read_channel(CH_ENGINE_STATUS, status);
    read_channel(CH_SWEEP_WAITS, waits);
    $display("SWEEP_WAITS %0d before the COMMIT, %0d after, ENGINE_STATUS %h", earlier, waits, status);
    confirm(status == 32'h10E && waits == earlier + 1,
            $sformatf("ENGINE_STATUS %h and SWEEP_WAITS %0d after the COMMIT, 0x10e and %0d expected", status, waits,
                      earlier + 1));
  endtask

  // N = 1 and records every 3,600 cycles, a sweep due after each of them. The
  // host frees every full store, and the snapshot must come before the sweep.
  task automatic snapshot_first();
    logic [31:0] status, seen, waits, later, at_release;
    bit          due_at_release;
    int          releases, snapshot_record, held_from, expected;
    first_sweep(32'd1);
    write_channel(CH_STORE_RELEASE, 32'd1);
    one_record();
    spacing = 3600;
    write_channel(CH_ENGINE_CTRL, 32'h3);
    snapshot_record = -1;
    releases = 0;
    status = '0;
    at_release = '0;
    due_at_release = 1'b0;
    while (releases < 10 && status[1:0] != 2'd3) begin
      // the count and the due flag of one moment
      do begin
        read_channel(CH_ENGINE_STATUS, seen);
        read_channel(CH_SWEEP_WAITS, waits);
        read_channel(CH_ENGINE_STATUS, status);
      end while (seen[2:0] != status[2:0]);
      if (status[1:0] == 2'd2) begin
        at_release = waits;
        due_at_release = status[2];
        write_channel(CH_STORE_RELEASE, 32'd1);
        releases++;
      end
      drain_log(snapshot_record);
    end
    $display("%0d releases, the last with a sweep due %0d and SWEEP_WAITS %0d, then ENGINE_STATUS %h", releases,
             due_at_release, at_release, status);
    confirm(status[1:0] == 2'd3, $sformatf("no snapshot after %0d releases", releases));
    if (status[1:0] != 2'd3) return;

    // the due sweep waits behind the held snapshot and is counted once
    held_from = taken;
    while (freed < held_from) drain_log(snapshot_record);
    drain_log(snapshot_record);
    confirm(snapshot_record == held_from - 1, $sformatf("snapshot flag on record %0d, record %0d took it",
                                                      snapshot_record, held_from - 1));
    read_channel(CH_SWEEP_WAITS, waits);
    while (freed < held_from + 2) drain_log(snapshot_record);
    read_channel(CH_ENGINE_STATUS, status);
    read_channel(CH_SWEEP_WAITS, later);
    expected = int'(at_release) + (due_at_release ? 0 : 1);
    $display("SWEEP_WAITS %0d and %0d with the snapshot held, ENGINE_STATUS %h", waits, later, status);
    confirm(status[2:0] == 3'b111, $sformatf("ENGINE_STATUS %h with the snapshot held, a due sweep expected", status));
    confirm(waits == expected && later == waits,
            $sformatf("SWEEP_WAITS %0d then %0d with the snapshot held, %0d expected", waits, later, expected));
    write_channel(CH_STORE_RELEASE, 32'd1);
    wait_store(2'd2, 20000, status);
    confirm(status[1:0] == 2'd2, $sformatf("ENGINE_STATUS %h, no sweep after the snapshot was freed", status));
    spacing = 0;
  endtask

  // with no record coming, a due sweep waits while the request is set and
  // starts once ENGINE_CTRL bit 1 is written 0
  task automatic snapshot_withdrawn();
    logic [31:0] status, control;
    first_sweep(32'd1);
    one_record();
    write_channel(CH_ENGINE_CTRL, 32'h3);
    write_channel(CH_STORE_RELEASE, 32'd1);
    repeat (6000) @(negedge clk);
    read_channel(CH_ENGINE_STATUS, status);
    confirm(status[2:0] == 3'b100, $sformatf("ENGINE_STATUS %h with the request set, a waiting sweep expected", status));
    write_channel(CH_ENGINE_CTRL, 32'h1);
    read_channel(CH_ENGINE_CTRL, control);
    wait_store(2'd2, 20000, status);
    confirm(control == 32'h1 && status[1:0] == 2'd2,
            $sformatf("ENGINE_CTRL %h and ENGINE_STATUS %h after the withdrawal, 1 and a full store expected", control,
                      status));
  endtask

  initial begin
    string name;
    bus_req = 1'b0;
    bus_we = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;
    if (!$value$plusargs("case=%s", name)) name = "waits";
    repeat (4) @(negedge clk);
    rst = 1'b0;
    write_channel(CH_UI_PERIOD, 32'(8 << 16));
    if (name == "waits") sweep_waits();
    else if (name == "snapshot") snapshot_first();
    else if (name == "withdrawn") snapshot_withdrawn();
    else confirm(0, $sformatf("unknown case %s", name));
    if (failed == 0) $display("PASS sweep and snapshot %s", name);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time limit");
    $finish;
  end

endmodule
