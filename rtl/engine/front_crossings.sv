module front_crossings (
  input  logic                   clk,
  input  logic                   rst_in,
  input  logic                   start,
  input  logic [11:0]            record_blocks,
  input  logic [23:0]            ui_period,
  input  logic signed [19:0]     nu_start_short,

  // crossings of each block, in block order
  input  logic                   edge_valid,
  input  logic [11:0]            edge_index,
  input  logic                   edge_last,
  input  logic [2:0]             edge_count,
  input  logic [2:0]             edge_dropped,
  input  logic [3:0][22:0]       edge_time,
  input  logic [3:0]             edge_rising,
  output logic [6:0]             level,

  // start state of every pair the loop takes
  input  logic                   base_valid,
  input  logic [31:0]            base_tau,
  input  logic signed [19:0]     base_nu_short,

  output logic                   first_valid,
  output logic [22:0]            first_time,

  output logic                   pair_valid,
  input  logic                   pair_ready,
  output logic                   pair_end,
  output logic                   pair_a,
  output logic                   pair_b,
  output logic [22:0]            pair_time_a,
  output logic [22:0]            pair_time_b,
  output logic                   pair_rising_a,
  output logic                   pair_rising_b,
  output logic                   pair_successor,

  output logic [15:0]            extra_crossings,
  output logic                   finished
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  typedef enum logic [1:0] {WAIT_FIRST, ASSIGN, FLUSH, FINISHED} phase_t;
  phase_t phase;

  // crossing buffer, four interleaved banks of sixteen; each bank keeps its fill as a
  // thermometer and the oldest crossing's bank is one-hot, so a step needs no counts
  logic [5:0]  write_pointer;
  logic [3:0]  window_start;
  logic [3:0]  bank_read [4];
  logic [15:0] bank_fill [4];
  logic [3:0]  bank_write, bank_valid, take_now;
  logic [6:0]  count;
  logic        writing, empty, few;
  logic [23:0] bank_data [4];

  assign writing = edge_valid && phase != FINISHED;

  function automatic logic [3:0] bank_address(input logic [5:0] pointer, input logic [1:0] bank);
    return pointer[5:2] + 4'(bank < pointer[1:0]);
  endfunction

  // The oldest crossing of each bank waits in a register, so that the assignment compares start
  // at a flip-flop. A take loads it from the entry after it, or from the write when the bank
  // holds one crossing or none.
  for (genvar z = 0; z < 4; z++) begin : g_bank
    logic [23:0] memory [16];
    logic [1:0]  write_slot;
    logic [3:0]  write_address;
    logic [23:0] write_value, following, head;

    assign write_slot = 2'(z) - write_pointer[1:0];
    assign write_address = bank_address(write_pointer, 2'(z));
    assign write_value = {edge_rising[write_slot], edge_time[write_slot]};

    assign bank_write[z] = writing && 3'(write_slot) < edge_count;

    always_ff @(posedge clk) begin
      if (bank_write[z]) memory[write_address] <= write_value;
    end

    assign following = memory[bank_read[z] + 4'd1];

    always_ff @(posedge clk) begin
      if (take_now[z]) head <= bank_fill[z][1] ? following : write_value;
      else if (!bank_fill[z][0]) head <= write_value;
    end

    assign bank_data[z] = head;
    assign bank_valid[z] = bank_fill[z][0];
  end

  assign empty = bank_valid == 4'd0;
  assign few = !(bank_fill[0][1] || bank_fill[1][1] || bank_fill[2][1] || bank_fill[3][1]);

  // the level lags the takes by a cycle, which only holds the reader back a little longer
  assign level = count;

  // coverage of the edge finder, in crossing time units
  logic        covered_all;
  logic [22:0] covered_time;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      covered_all <= 1'b0;
      covered_time <= '0;
    end else if (start) begin
      covered_all <= 1'b0;
      covered_time <= '0;
    end else if (edge_valid) begin
      covered_all <= edge_last;
      covered_time <= {edge_index, 3'b111, 8'b0};
    end
  end

  // Bounds of each pair are W - 1 in 2^-16 sample, and x - H - 1 is taken as x + ~H. The
  // record constants follow the settings, which hold from before the start until the record is
  // done, and settle a few cycles after the start, long before the first crossing. 18 T is
  // below 2^29 and T + nu below 2^25, which sets their widths.
  logic [14:0]        end_sample;
  logic [29:0]        half_inverse, late_a, late_b;
  logic signed [25:0] first_step, early_a;

  always_ff @(posedge clk) begin
    end_sample <= {record_blocks - 12'd1, 3'b111};
    half_inverse <= ~30'(ui_period >> 1);
    first_step <= 26'(ui_period) + 26'(nu_start_short);
    late_a <= 30'({ui_period, 4'd0}) + 30'(ui_period) + half_inverse;
    late_b <= late_a + 30'(ui_period);
    early_a <= first_step + signed'(26'(half_inverse));
  end

  // start state of every pair, kept until the pair eight later is bounded; the queue holds
  // tau + 17 nu, which the bounds of both uis share
  logic [3:0]         base_count, base_read, base_write;
  logic signed [33:0] base_start_queue [16];
  logic signed [19:0] base_nu_queue [16];

  always_ff @(posedge clk) begin
    if (base_valid) begin
      base_start_queue[base_write] <= 34'(base_tau) + (34'(base_nu_short) <<< 4) + 34'(base_nu_short);
      base_nu_queue[base_write] <= base_nu_short;
    end
  end

  // pairs below 8 step from the record start, later pairs take 17 and 18 periods from their base
  logic [3:0]         early_pairs;
  logic               generate_go, early;
  logic signed [35:0] first_a;
  logic signed [35:0] queue_start, queue_nu;
  logic               bound_valid;
  logic signed [27:0] bound_a, bound_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] first_b, late_bound_a, late_bound_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         bounds_load;

  assign early = !early_pairs[3];
  assign queue_start = 36'(base_start_queue[base_read]);
  assign queue_nu = 36'(base_nu_queue[base_read]);
  assign late_bound_a = queue_start + 36'(late_a);
  assign late_bound_b = queue_start + 36'(late_b) + queue_nu;
  assign first_b = first_a + 36'(first_step);

  always_ff @(posedge clk) begin
    if (phase == WAIT_FIRST) begin
      first_a <= 36'({bank_data[0][22:0], 8'd0}) + 36'(early_a);
    end else if (generate_go && early) begin
      first_a <= first_a + (36'(first_step) <<< 1);
    end

    if (early) begin
      bound_a <= first_a[35:8];
      bound_b <= first_b[35:8];
    end else begin
      bound_a <= late_bound_a[35:8];
      bound_b <= late_bound_b[35:8];
    end
  end

  // bounds into the queue or straight to its head
  logic               push_end;
  logic signed [27:0] push_time_a, push_time_b;
  logic signed [27:0] queue_time_a [8];
  logic signed [27:0] queue_time_b [8];
  logic [7:0]         queue_end;
  logic [2:0]         queue_read, queue_write;
  logic [3:0]         queue_count;
  logic               head_valid, head_end, head_pop, head_load, head_free, queue_ready;
  logic signed [23:0] limit_a, limit_b_next;
  logic [4:0][23:0]   limit_b;
  logic               queue_write_enable;

  // crossing times are 23 bits, so a limit is clamped to -1 ... 2^23 - 1 for a short compare
  function automatic logic signed [23:0] clamp_limit(input logic signed [27:0] x);
    if (x[27]) return -24'sd1;
    if (x[26:23] != 4'd0) return 24'sh7FFFFF;
    return x[23:0];
  endfunction

  // W(2j+2) <= 2^16 * (L - 1) has no bits below the sample on its right, so the sample field of
  // bound b alone decides the end test
  assign push_time_a = bound_a;
  assign push_time_b = bound_b;
  assign push_end = signed'(bound_b[27:8]) >= signed'(20'(end_sample));

  // every bound is written, and a bound that goes straight to the head is skipped in the queue,
  // which keeps the pop of the head out of the write enables
  assign queue_write_enable = bound_valid;

  always_ff @(posedge clk) begin
    if (queue_write_enable) begin
      queue_time_a[queue_write] <= push_time_a;
      queue_time_b[queue_write] <= push_time_b;
      queue_end[queue_write] <= push_end;
    end
    if (head_load) begin
      if (queue_count != 4'd0) begin
        limit_a <= clamp_limit(queue_time_a[queue_read]);
        head_end <= queue_end[queue_read];
      end else begin
        limit_a <= clamp_limit(push_time_a);
        head_end <= push_end;
      end
    end
  end

  // Each compare with the bound of ui b reads a copy of the limit of its own (four banks and the
  // covered time), because one register fanned out to five chains across the assignment. The
  // copies carry keep, because synthesis merges identical registers.
  assign limit_b_next = clamp_limit(queue_count != 4'd0 ? queue_time_b[queue_read] : push_time_b);

  for (genvar z = 0; z < 5; z++) begin : g_limit_b
    (* keep *) always_ff @(posedge clk) if (head_load) limit_b[z] <= limit_b_next;
  end

  assign generate_go = phase == ASSIGN && 4'(bounds_load) < 4'd8 && (early || base_count != 4'd0);

  // Both counts are kept, because synthesis would otherwise share one adder
  // behind the select and put the late head load in front of it.
  (* keep *) logic [3:0] queue_kept, queue_taken, bounds_kept, bounds_popped;

  assign queue_kept = queue_count + 4'(queue_write_enable);
  assign queue_taken = queue_count + 4'(queue_write_enable) - 4'(queue_ready);
  assign bounds_kept = bounds_load + 4'(generate_go);
  assign bounds_popped = bounds_load + 4'(generate_go) - 4'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bound_valid <= 1'b0;
      early_pairs <= '0;
      base_count <= '0;
      base_read <= '0;
      base_write <= '0;
    end else if (start) begin
      bound_valid <= 1'b0;
      early_pairs <= '0;
      base_count <= '0;
      base_read <= '0;
      base_write <= '0;
    end else begin
      bound_valid <= generate_go;
      if (generate_go && early) early_pairs <= early_pairs + 4'd1;
      if (base_valid) base_write <= base_write + 4'd1;
      if (generate_go && !early) base_read <= base_read + 4'd1;
      base_count <= base_count + 4'(base_valid) - 4'(generate_go && !early);
    end
  end

  // The head and its queue act only while the phase is ASSIGN, which a reset
  // leaves, so the start alone clears them. Without the reset the start
  // becomes the registers' own synchronous clear, and the late head load and
  // pop only choose between counts formed ahead.
  always_ff @(posedge clk) begin
    if (start) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
      head_valid <= 1'b0;
      bounds_load <= '0;
    end else begin
      if (queue_write_enable) queue_write <= queue_write + 3'd1;
      if (head_load) queue_read <= queue_read + 3'(queue_ready);
      queue_count <= head_load ? queue_taken : queue_kept;
      if (head_load) head_valid <= queue_ready;
      bounds_load <= head_pop ? bounds_popped : bounds_kept;
    end
  end

  // assignment: which crossings the head pair takes, compared in bank order; the times are
  // sorted, so a bank is taken exactly when it is valid and below the bound of ui b
  logic [3:0]  below_a_bank, below_b_bank, take_bank, a_bank;
  logic        beyond, complete, covered_b;
  logic        flushing, stepping;
  logic        pair_space, assign_step, pair_out, end_out;

  logic [3:0]  take_before;

  assign flushing = phase == FLUSH;
  assign stepping = assign_step || flushing;
  assign take_before = {take_now[2:0], take_now[3]};

  // compares as the sign of a difference, which maps to one carry chain
  // the limit is at least -1, so the difference fits 24 bits
  function automatic logic not_after(input logic [22:0] time_value, input logic signed [23:0] limit);
    logic [23:0] difference;
    difference = limit - {1'b0, time_value};
    return (difference >> 23) == 24'd0;
  endfunction

  always_comb begin
    for (int z = 0; z < 4; z++) begin
      below_a_bank[z] = not_after(bank_data[z][22:0], limit_a);
      below_b_bank[z] = not_after(bank_data[z][22:0], signed'(limit_b[z]));
      a_bank[z] = bank_valid[z] && below_a_bank[z];
      take_bank[z] = bank_valid[z] && (flushing || below_b_bank[z]);
      take_now[z] = stepping && take_bank[z];
    end
    beyond = |(bank_valid & ~below_b_bank);
    complete = beyond || (few && covered_b);
  end

  assign covered_b = covered_all || !not_after(covered_time, signed'(limit_b[4]));

  // The head load is built from three kept terms over the compares, so that synthesis does not
  // derive it from the shared complete flag, which costs levels.
  (* keep *) logic [2:0] load_term;

  assign load_term[0] = |({2{assign_step}} & bank_valid[1:0] & ~below_b_bank[1:0]);
  assign load_term[1] = |({2{assign_step}} & bank_valid[3:2] & ~below_b_bank[3:2]);
  assign load_term[2] = assign_step && few && covered_b;

  // the selection of the crossing data runs a cycle later, out of the pointer recursion
  logic [2:0]  slot_count;
  logic        step_valid, step_complete, step_end, step_successor, step_write;
  logic [1:0]  step_rotation;
  logic [2:0]  step_count_a, step_count_all;
  logic [23:0] step_data [4];

  assign pair_space = 3'(slot_count) + 3'(step_write) <= 3'd2;
  assign assign_step = phase == ASSIGN && head_valid && !head_end && pair_space;
  assign pair_out = assign_step && complete;
  assign end_out = (phase == ASSIGN && head_valid && head_end && pair_space)
                   || (phase == WAIT_FIRST && empty && covered_all && pair_space);
  assign head_free = !head_valid || (phase == ASSIGN && head_end && pair_space);
  assign head_load = head_free || |load_term;
  assign queue_ready = queue_count != 4'd0 || bound_valid;
  assign head_pop = pair_out || (phase == ASSIGN && head_valid && head_end && pair_space);

  // a pair's successor is known when the next bounds wait behind the head
  logic successor_now;
  assign successor_now = (queue_count != 4'd0 && !queue_end[queue_read]) || (bound_valid && !push_end);

  logic [3:0]  step_taken;

  always_ff @(posedge clk) begin
    step_rotation <= {window_start[3] || window_start[2], window_start[3] || window_start[1]};
    step_count_a <= 3'(a_bank[0]) + 3'(a_bank[1]) + 3'(a_bank[2]) + 3'(a_bank[3]);
    step_count_all <= 3'(take_bank[0]) + 3'(take_bank[1]) + 3'(take_bank[2]) + 3'(take_bank[3]);
    for (int z = 0; z < 4; z++) step_data[z] <= bank_data[z];
    step_complete <= complete;
    step_successor <= successor_now;
  end

  // crossing data of the step in window order; the counts do not depend on the order, so they
  // are taken in the first half
  logic [2:0]  taken_a, taken_all, taken_b;
  logic        got_a, got_b, first_a_is_new, first_b_is_new;
  logic [23:0] held_a, held_b, window_first, window_second, next_a, next_b;
  logic [2:0]  extra_now;
  logic [50:0] slot_in;

  always_comb begin
    taken_a = step_count_a;
    taken_all = step_count_all;
    taken_b = taken_all - taken_a;
    window_first = step_data[step_rotation];
    window_second = step_data[2'(step_rotation + taken_a[1:0])];
    first_a_is_new = !got_a && taken_a != 3'd0;
    first_b_is_new = !got_b && taken_b != 3'd0;
    next_a = first_a_is_new ? window_first : held_a;
    next_b = first_b_is_new ? window_second : held_b;
    extra_now = taken_all - 3'(first_a_is_new) - 3'(first_b_is_new);
    slot_in = step_end ? {1'b1, 50'd0}
                       : {1'b0, got_a || taken_a != 3'd0, got_b || taken_b != 3'd0, next_a, next_b};
  end

  // pairs to the loop, through slots so that the loop's take is off the assignment path; the
  // oldest pair waits in a register, loaded like the heads of the crossing banks
  logic [1:0]  slot_read, slot_write;
  logic [51:0] slots [4];
  logic [51:0] slot_head;
  logic        pair_pop;

  assign pair_pop = pair_valid && pair_ready;

  always_ff @(posedge clk) begin
    if (step_write) slots[slot_write] <= {step_successor, slot_in};
    if (pair_pop) slot_head <= slot_count[2:1] != 2'd0 ? slots[slot_read + 2'd1] : {step_successor, slot_in};
    else if (slot_count == 3'd0) slot_head <= {step_successor, slot_in};
  end

  assign pair_valid = slot_count != 3'd0;
  assign {pair_successor, pair_end, pair_a, pair_b, pair_rising_a, pair_time_a, pair_rising_b, pair_time_b}
         = slot_head;

  logic [2:0]  extra_taken;
  logic [2:0]  dropped_taken;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase <= FINISHED;
      write_pointer <= '0;
      window_start <= 4'b0001;
      for (int z = 0; z < 4; z++) begin
        bank_read[z] <= '0;
        bank_fill[z] <= '0;
      end
      step_taken <= '0;
      count <= '0;
      got_a <= 1'b0;
      got_b <= 1'b0;
      first_valid <= 1'b0;
      step_valid <= 1'b0;
      step_end <= 1'b0;
      step_write <= 1'b0;
      slot_count <= '0;
      slot_read <= '0;
      slot_write <= '0;
      extra_taken <= '0;
      dropped_taken <= '0;
      extra_crossings <= '0;
    end else if (start) begin
      phase <= WAIT_FIRST;
      write_pointer <= '0;
      window_start <= 4'b0001;
      for (int z = 0; z < 4; z++) begin
        bank_read[z] <= '0;
        bank_fill[z] <= '0;
      end
      step_taken <= '0;
      count <= '0;
      got_a <= 1'b0;
      got_b <= 1'b0;
      first_valid <= 1'b0;
      step_valid <= 1'b0;
      step_end <= 1'b0;
      step_write <= 1'b0;
      slot_count <= '0;
      slot_read <= '0;
      slot_write <= '0;
      extra_taken <= '0;
      dropped_taken <= '0;
      extra_crossings <= '0;
    end else begin
      // buffer pointers; the window starts after the last bank taken, or stays where it was
      if (writing) write_pointer <= write_pointer + 6'(edge_count);
      for (int z = 0; z < 4; z++) begin
        if (take_now[z]) bank_read[z] <= bank_read[z] + 4'd1;
        if (bank_write[z] && !take_now[z]) bank_fill[z] <= {bank_fill[z][14:0], 1'b1};
        else if (!bank_write[z] && take_now[z]) bank_fill[z] <= {1'b0, bank_fill[z][15:1]};
      end
      window_start <= (take_before & ~take_now) | (window_start & ~(take_now ^ take_before));
      step_taken <= take_now;
      count <= count + (writing ? 7'(edge_count) : 7'd0)
               - 7'(step_taken[0]) - 7'(step_taken[1]) - 7'(step_taken[2]) - 7'(step_taken[3]);

      // second half of the step
      step_valid <= assign_step;
      step_end <= end_out;
      step_write <= pair_out || end_out;
      if (step_valid) begin
        if (step_complete) begin
          got_a <= 1'b0;
          got_b <= 1'b0;
        end else begin
          got_a <= got_a || taken_a != 3'd0;
          got_b <= got_b || taken_b != 3'd0;
        end
      end

      // extra crossings, added a cycle later
      extra_taken <= step_valid ? extra_now : 3'd0;
      dropped_taken <= writing ? edge_dropped : 3'd0;
      extra_crossings <= extra_crossings + 16'(extra_taken) + 16'(dropped_taken);

      if (pair_pop) slot_read <= slot_read + 2'd1;
      if (step_write) slot_write <= slot_write + 2'd1;
      slot_count <= slot_count + 3'(step_write) - 3'(pair_pop);

      first_valid <= 1'b0;
      case (phase)
        WAIT_FIRST: begin
          if (!empty) begin
            first_valid <= 1'b1;
            first_time <= bank_data[0][22:0];
            phase <= ASSIGN;
          end else if (end_out) begin
            phase <= FLUSH;
          end
        end
        ASSIGN: begin
          if (head_pop && !pair_out) phase <= FLUSH;
        end
        FLUSH: begin
          if (covered_all && empty && !edge_valid) phase <= FINISHED;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid && !step_complete) begin
      held_a <= next_a;
      held_b <= next_b;
    end
  end

  assign finished = phase == FINISHED && !step_write && extra_taken == 3'd0 && dropped_taken == 3'd0;

endmodule
