`timescale 1ns / 1ps

// mask_sets against three plain arrays that copy on commit and on the switch
module mask_sets_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        host_request, host_write, host_done;
  logic [5:0]  host_entry, record_entry;
  logic [27:0] host_limits, stage_limits, record_limits;
  logic        busy, commit, switch_set, record_read;

  mask_sets dut (.*);

  localparam logic [27:0] RESET_LIMITS = {7'd0, 7'd127, 7'd0, 7'd127};
  localparam int BUSY_LIMIT = 200;
  localparam int ACCESS_LIMIT = 1000;

  // model
  logic [27:0] staging [64];
  logic [27:0] pending_set [64];
  logic [27:0] current_set [64];
  logic        pending, committed;

  // record reads in flight, by cycle mod 4
  logic        read_due [4];
  logic [5:0]  read_entry [4];
  logic [27:0] read_expected [4];
  logic        read_switch [4];

  // host access in flight
  logic        outstanding, access_write;
  logic [5:0]  access_entry;
  logic [27:0] access_limits;
  int          access_start;

  int seed, cycles, trace_from, trace_to;
  logic apart;
  int errors, switch_misses, host_reads, host_writes, host_wait, commits, switches, record_checks;
  int busy_reads, host_records, after_reads, busy_switches, host_switches, read_switches;
  int resets, copy_resets, clear_resets, host_resets, early_accesses, early_reads;
  int busy_run, busy_longest;
  string short;

  function automatic logic [5:0] pick_entry();
    return 6'($urandom() % 8 + (($urandom() % 4 == 0) ? $urandom() % 64 : 0));
  endfunction

  function automatic int pick_rate(input int low, input int middle, input int high);
    case ($urandom() % 3)
      0: return low;
      1: return middle;
      default: return high;
    endcase
  endfunction

  task automatic reset_model();
    for (int e = 0; e < 64; e++) begin
      staging[e] = RESET_LIMITS;
      pending_set[e] = RESET_LIMITS;
      current_set[e] = RESET_LIMITS;
    end
    for (int s = 0; s < 4; s++) read_due[s] = 1'b0;
    pending = 1'b0;
    committed = 1'b0;
    outstanding = 1'b0;
    busy_run = 0;
  endtask

  task automatic need(input int count, input int minimum, input string name);
    if (count < minimum) short = {short, ", ", name};
  endtask

  task automatic fail(input int n, input string message);
    if (errors < 20) $display("cycle %0d: %s", n, message);
    errors++;
  endtask

  initial begin
    int reset_left, reset_at, reset_kind, burst_left, next_record;
    int host_rate, commit_rate, switch_rate, read_rate;
    logic first_cycle, active, read_before, switch_before, fire;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400000;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    apart = $test$plusargs("apart");
    void'($urandom(seed));
    {host_request, host_write, commit, switch_set, record_read} = '0;
    host_entry = '0;
    host_limits = '0;
    record_entry = '0;
    {errors, switch_misses, host_reads, host_writes, host_wait, commits, switches, record_checks} = '0;
    {busy_reads, host_records, after_reads, busy_switches, host_switches, read_switches} = '0;
    {resets, copy_resets, clear_resets, host_resets, early_accesses, early_reads} = '0;
    busy_longest = 0;
    reset_model();
    reset_left = 2;
    reset_at = 3000;
    reset_kind = 0;
    burst_left = 0;
    next_record = 100;
    read_before = 1'b0;
    switch_before = 1'b0;
    {host_rate, commit_rate, switch_rate, read_rate} = '0;

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      {host_request, commit, switch_set, record_read} = '0;
      host_write = 1'($urandom());
      host_entry = 6'($urandom());
      host_limits = 28'($urandom());
      record_entry = 6'($urandom());
      first_cycle = 1'b0;
      active = 1'b1;

      // rates change every 4,096 cycles
      if (n % 4096 == 0) begin
        host_rate = pick_rate(5, 30, 80);
        commit_rate = pick_rate(5, 30, 200);
        switch_rate = pick_rate(5, 40, 300);
        read_rate = pick_rate(2, 10, 30);
      end

      // reset, held for one to four cycles
      if (rst) begin
        if (reset_left > 0) begin
          reset_left--;
          read_before = 1'b0;
          active = 1'b0;
        end else begin
          rst = 1'b0;
          first_cycle = 1'b1;
        end
      end else begin
        fire = 1'b0;
        if (n >= reset_at)
          case (reset_kind)
            0: fire = 1'b1;
            1: fire = busy && committed;
            2: fire = outstanding && n > access_start;
            default: fire = busy && !committed;
          endcase
        if (fire || n >= reset_at + 3000) begin
          resets++;
          if (busy && committed) copy_resets++;
          if (busy && !committed) clear_resets++;
          if (outstanding) host_resets++;
          rst = 1'b1;
          reset_left = $urandom_range(0, 3);
          reset_kind = $urandom() % 4;
          reset_at = reset_kind == 3 ? n + reset_left + 1 + $urandom_range(0, 40) : n + $urandom_range(1000, 6000);
          reset_model();
          read_before = 1'b0;
          switch_before = 1'b0;
          burst_left = 0;
          active = 1'b0;
        end
      end

      if (active) begin
        // host access
        if (!outstanding && (first_cycle ? $urandom() % 2 == 0 : $urandom() % 100 < host_rate)) begin
          host_request = 1'b1;
          outstanding = 1'b1;
          access_start = n;
          access_write = host_write;
          access_entry = pick_entry();
          access_limits = host_limits;
          host_entry = access_entry;
          if (first_cycle) early_accesses++;
        end

        // commit only while the sets are idle and no host access is open
        if (!busy && !outstanding && $urandom() % 1000 < commit_rate) commit = 1'b1;

        // record reads in bursts of one to four, a record start every 100 to 400 cycles
        if (burst_left == 0 && !read_before) begin
          if (n >= next_record) begin
            burst_left = 4;
            next_record = n + $urandom_range(100, 400);
          end else if ($urandom() % 100 < read_rate || (first_cycle && $urandom() % 2 == 0)) begin
            burst_left = $urandom_range(1, 4);
          end
          if (first_cycle && burst_left > 0) early_reads++;
        end
        read_before = burst_left > 0;
        if (burst_left > 0) begin
          record_read = 1'b1;
          record_entry = pick_entry();
          burst_left--;
        end

        // switch, which +apart keeps out of the cycles of record reads as the engine does
        if (pending && !commit && !(apart && record_read) && $urandom() % 1000 < switch_rate) switch_set = 1'b1;

        #4;
        if (n >= trace_from && n <= trace_to)
          $display("cycle %0d: busy %b, request %b write %b entry %0d limits %h, done %b stage %h, commit %b switch %b, read %b entry %0d, record %h",
                   n, busy, host_request, host_write, host_entry, host_limits, host_done, stage_limits, commit, switch_set,
                   record_read, record_entry, record_limits);

        // record limits three cycles after the read
        if (read_due[n % 4]) begin
          record_checks++;
          if (record_limits !== read_expected[n % 4] && read_switch[n % 4]) begin
            switch_misses++;
            fail(n, $sformatf("record limits of entry %0d read in cycle %0d with a switch are %h, model %h",
                              read_entry[n % 4], n - 3, record_limits, read_expected[n % 4]));
          end else if (record_limits !== read_expected[n % 4]) begin
            fail(n, $sformatf("record limits of entry %0d read in cycle %0d are %h, model %h", read_entry[n % 4], n - 3,
                              record_limits, read_expected[n % 4]));
          end
          read_due[n % 4] = 1'b0;
        end

        // exactly one done per host access
        if (host_done === 1'b1) begin
          if (!outstanding) begin
            fail(n, "host done without an open access");
          end else begin
            if (access_write) begin
              staging[access_entry] = access_limits;
              host_writes++;
            end else begin
              host_reads++;
              if (stage_limits !== staging[access_entry])
                fail(n, $sformatf("staging entry %0d reads %h, model %h (request in cycle %0d)", access_entry,
                                  stage_limits, staging[access_entry], access_start));
            end
            if (n - access_start > host_wait) host_wait = n - access_start;
            outstanding = 1'b0;
          end
        end else if (host_done !== 1'b0) begin
          fail(n, "host done unknown");
        end else if (outstanding && n - access_start >= ACCESS_LIMIT) begin
          fail(n, $sformatf("no host done %0d cycles after the request in cycle %0d", ACCESS_LIMIT, access_start));
          outstanding = 1'b0;
        end

        // busy falls within its limit
        if (busy === 1'b1) begin
          busy_run++;
          if (busy_run > busy_longest) busy_longest = busy_run;
          if (busy_run == BUSY_LIMIT + 1) fail(n, $sformatf("busy for more than %0d cycles", BUSY_LIMIT));
        end else if (busy === 1'b0) begin
          busy_run = 0;
        end else begin
          fail(n, "busy unknown");
        end

        if (commit) begin
          for (int e = 0; e < 64; e++) pending_set[e] = staging[e];
          pending = 1'b1;
          committed = 1'b1;
          commits++;
        end
        if (switch_set) begin
          for (int e = 0; e < 64; e++) current_set[e] = pending_set[e];
          pending = 1'b0;
          switches++;
          if (busy) busy_switches++;
          if (outstanding) host_switches++;
        end

        // model, a read sees a switch in its own cycle
        if (record_read) begin
          read_due[(n + 3) % 4] = 1'b1;
          read_entry[(n + 3) % 4] = record_entry;
          read_expected[(n + 3) % 4] = current_set[record_entry];
          read_switch[(n + 3) % 4] = switch_set;
          if (busy) busy_reads++;
          if (outstanding) host_records++;
          if (switch_set) read_switches++;
          if (switch_before) after_reads++;
        end
        switch_before = switch_set;
      end
    end

    $display("host: %0d reads, %0d writes, longest wait %0d cycles, %0d accesses in the first cycle after a reset",
             host_reads, host_writes, host_wait, early_accesses);
    $display("%0d commits, %0d switches (%0d while busy, %0d during a host access, %0d with a record read)", commits,
             switches, busy_switches, host_switches, read_switches);
    $display("%0d record reads compared (%0d while busy, %0d during a host access, %0d in the cycle after a switch, %0d bursts in the first cycle after a reset)",
             record_checks, busy_reads, host_records, after_reads, early_reads);
    $display("%0d resets (%0d while copying, %0d while clearing, %0d during a host access), longest busy %0d cycles",
             resets, copy_resets, clear_resets, host_resets, busy_longest);
    short = "";
    need(host_reads, 5000, "host reads");
    need(host_writes, 5000, "host writes");
    need(commits, 500, "commits");
    need(switches, 500, "switches");
    need(busy_reads, 10000, "record reads while busy");
    need(host_records, 10000, "record reads during a host access");
    need(after_reads, 100, "record reads after a switch");
    need(busy_switches, 300, "switches while busy");
    need(host_switches, 300, "switches during a host access");
    if (apart && read_switches != 0) short = {short, ", switches with a record read under +apart"};
    if (!apart) need(read_switches, 50, "switches with a record read");
    need(copy_resets, 20, "resets while copying");
    need(clear_resets, 10, "resets while clearing");
    need(host_resets, 20, "resets during a host access");
    need(early_accesses, 20, "host accesses after a reset");
    need(early_reads, 20, "record reads after a reset");
    if (errors == 0 && short == "") $display("PASS mask sets");
    else if (errors == 0) $display("FAIL mask sets: too few %s", short.substr(2, short.len() - 1));
    else $display("FAIL mask sets: %0d errors, %0d of them reads with a switch in their cycle", errors, switch_misses);
    $finish;
  end

endmodule
