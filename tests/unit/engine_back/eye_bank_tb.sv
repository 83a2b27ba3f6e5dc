`timescale 1ns / 1ps

module eye_bank_tb;

  localparam int MAXIMUM = 18'h3FFFF;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        hit = 1'b0;
  logic        clear = 1'b0;
  logic [10:0] hit_address = '0;
  logic [10:0] clear_address = '0;
  logic        value_valid, value_saturated, saturated;
  logic [17:0] value;

  eye_bank dut (.*);

  // reference counts, and the values the clears must read
  int          counts [2048];
  int          reads [$];
  int          read_cells [$];
  int          passed = 0;
  int          failed = 0;
  int          flagged = 0;
  int          flags_due = 0;
  string       group = "reset sweep";
  int          group_failed = 0;
  logic        checking = 1'b0;

  always @(posedge clk) begin
    if (!rst && value_valid) begin
      if (reads.size() == 0) begin
        failed++;
        $display("  %s: a value without a clear", group);
      end else begin
        int want, entry;
        want = reads.pop_front();
        entry = read_cells.pop_front();
        if (checking) begin
          if (value === 18'(want) && value_saturated === (want == MAXIMUM)) begin
            passed++;
          end else begin
            failed++;
            group_failed++;
            if (group_failed <= 4)
              $display("  %s: cell %0d reads %0d (saturated %b), expected %0d", group, entry, value, value_saturated, want);
          end
        end
      end
    end
    if (!rst && saturated && checking) flagged++;
  end

  // one cycle of requests, applied away from the clock edge
  task automatic drive(input logic do_hit, input int address, input logic do_clear, input int clear_cell);
    @(negedge clk);
    hit = do_hit;
    hit_address = 11'(address);
    clear = do_clear;
    clear_address = 11'(clear_cell);
    if (do_clear) begin
      reads.push_back(counts[clear_cell]);
      read_cells.push_back(clear_cell);
      counts[clear_cell] = 0;
    end else if (do_hit) begin
      if (counts[address] < MAXIMUM) counts[address]++;
      if (counts[address] == MAXIMUM) flags_due++;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 0, 1'b0, 0);
  endtask

  task automatic sweep(input int first, input int last);
    for (int entry = first; entry <= last; entry++) drive(1'b0, 0, 1'b1, entry);
    idle(6);
  endtask

  // every hit and clear so far shows in the cells read back
  task automatic close_group(input int first, input int last);
    idle(6);
    sweep(first, last);
    if (reads.size() != 0) begin
      failed++;
      $display("  %s: %0d clears without a value", group, reads.size());
      reads.delete();
      read_cells.delete();
    end
    if (group_failed == 0) $display("  %s: pass", group);
    else $display("  %s: %0d reads wrong", group, group_failed);
    group_failed = 0;
  endtask

  task automatic open_group(input string name);
    group = name;
    group_failed = 0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // the cells start unknown, so the first sweep only clears them
    sweep(0, 2047);
    for (int entry = 0; entry < 2048; entry++) counts[entry] = 0;
    checking = 1'b1;

    // one cell hit in runs of 1 to 8 cycles, with 0 to 4 idle cycles between runs
    open_group("runs of one cell");
    for (int gap = 0; gap <= 4; gap++) begin
      for (int length = 1; length <= 8; length++) begin
        repeat (length) drive(1'b1, 100 + gap, 1'b0, 0);
        idle(gap);
      end
    end
    close_group(96, 111);

    // a cell hit again 1 to 5 cycles later
    open_group("distance");
    for (int distance = 1; distance <= 5; distance++) begin
      for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
        drive(1'b1, 200 + distance, 1'b0, 0);
        idle(distance - 1);
      end
      idle(4);
    end
    close_group(196, 211);

    // neighbouring cells in turn: a, a + 1; a, a + 1, a + 2; a, a + 1, a, a + 2; three cells
    // with the middle one twice
    open_group("neighbouring cells");
    for (int cycle = 0; cycle < 40; cycle++) drive(1'b1, 300 + (cycle & 1), 1'b0, 0);
    idle(3);
    for (int cycle = 0; cycle < 42; cycle++) drive(1'b1, 310 + cycle % 3, 1'b0, 0);
    idle(3);
    for (int cycle = 0; cycle < 40; cycle++) drive(1'b1, 320 + ((cycle & 1) ? 0 : 1 + ((cycle >> 1) & 1)), 1'b0, 0);
    idle(3);
    for (int cycle = 0; cycle < 48; cycle++) drive(1'b1, 330 + (cycle & 3) - ((cycle & 3) == 3 ? 2 : 0), 1'b0, 0);
    idle(3);
    for (int cycle = 0; cycle < 40; cycle++) drive(1'b1, 340 + (cycle & 1) * 2, 1'b0, 0);
    close_group(296, 351);

    // clears 1 to 4 cycles after and before hits of the same cell
    open_group("hits beside clears");
    for (int distance = 1; distance <= 4; distance++) begin
      repeat (3) drive(1'b1, 400 + distance, 1'b0, 0);
      idle(distance - 1);
      drive(1'b0, 0, 1'b1, 400 + distance);
      idle(distance - 1);
      repeat (2) drive(1'b1, 400 + distance, 1'b0, 0);
      idle(6);
    end
    close_group(396, 411);

    // random hits on eight neighbouring cells, with idle cycles and a clear now and then
    open_group("random");
    for (int cycle = 0; cycle < 20000; cycle++) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (choice < 70) drive(1'b1, 500 + $urandom_range(0, 7), 1'b0, 0);
      else if (choice < 72) drive(1'b0, 0, 1'b1, 500 + $urandom_range(0, 7));
      else if (choice < 74) drive(1'b1, $urandom_range(0, 7), 1'b1, 500 + $urandom_range(0, 7));
      else drive(1'b0, 0, 1'b0, 0);
    end
    close_group(0, 2047);

    // saturation of a cell hit on every cycle, then beside a neighbour
    open_group("saturation");
    for (int cycle = 0; cycle < MAXIMUM + 10; cycle++) drive(1'b1, 700, 1'b0, 0);
    for (int cycle = 0; cycle < MAXIMUM - 3; cycle++) drive(1'b1, 701, 1'b0, 0);
    for (int cycle = 0; cycle < 20; cycle++) drive(1'b1, 700 + (cycle & 1), 1'b0, 0);
    close_group(696, 711);

    group = "saturated flags";
    if (flagged == flags_due && flags_due != 0) begin
      passed++;
    end else begin
      failed++;
      $display("  saturated flag on %0d hits, expected %0d", flagged, flags_due);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
