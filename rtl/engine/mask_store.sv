module mask_store (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic             open,
  input  logic             bank,
  input  logic             empty,
  input  logic [31:0]      record_number,
  input  logic [47:0]      record_start,

  // failing uis, lane 0 earlier, and their taus by ui parity
  input  logic [1:0]       fail,
  input  logic [1:0][12:0] fail_index,
  input  logic [1:0][7:0]  fail_regions,
  input  logic [1:0][19:0] fail_tau,

  output logic             idle,
  output logic             storing,
  output logic [9:0]       entries,
  output logic [15:0]      stored,
  output logic [15:0]      not_stored,

  // the frozen bank's entries
  input  logic [9:0]       read_entry,
  output logic [35:0]      read_data
);

  localparam int DEPTH = 16;
  localparam logic [9:0] CAPACITY = 10'd512;

  // failing uis, registered at this end
  logic [1:0]       in_fail;
  logic [12:0]      in_index [2];
  logic [7:0]       in_regions [2];
  logic [19:0]      in_tau [2];
  logic             same_group;

  // The group of each ui is compared here, a cycle ahead, with each value
  // that the last group can take in the next cycle: the last group now or
  // the group of either ui now. The decision then picks one of the three
  // results by where the last group came from, so no compare of the last
  // group sits in the loop from one decision to the next.
  localparam logic [1:0] FROM_LAST = 2'd0, FROM_FIRST = 2'd1, FROM_SECOND = 2'd2;

  logic [5:0] last_group;
  logic [1:0] group_from, group_from_after;
  logic [1:0] same_as_last, same_as_first, same_as_second;
  logic       differ_first, differ_second;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_fail <= 2'b00;
    else in_fail <= fail;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      in_index[s] <= fail_index[s];
      in_regions[s] <= fail_regions[s];
      in_tau[s] <= fail_tau[s];
    end
    same_group <= fail_index[1][12:7] == fail_index[0][12:7];
    same_as_last <= {fail_index[1][12:7] == last_group, fail_index[0][12:7] == last_group};
    same_as_first <= {fail_index[1][12:7] == in_index[0][12:7], fail_index[0][12:7] == in_index[0][12:7]};
    same_as_second <= {fail_index[1][12:7] == in_index[1][12:7], fail_index[0][12:7] == in_index[1][12:7]};
  end

  // A ui is taken only while its whole prefix was taken, the queue has room
  // and its entries with their markers still fit.
  // The entries are counted here as they are promised, so the writer behind
  // the queue never runs out of room. The room left is kept as registered
  // flags for one to six entries, and the second ui of a pair is decided for
  // both outcomes of the first at once, so that neither an adder nor the
  // first decision sits in front of the second.
  logic       record_open, full, push, ready;
  logic [9:0] room;
  logic [6:1] fits;
  logic [4:0] queued;
  logic [1:0] taken, refused, record_markers, group_markers;
  logic       storing_after, open_after;
  logic [5:0] group_after;
  logic [12:1] room_at_least;
  logic [3:0] room_low_less [7];
  logic [6:0] room_borrow;
  logic [5:0] room_high_less;
  logic [6:1]  fits_after, fits_if_first, fits_if_alone, fits_if_pair;
  logic [9:0]  room_after, room_if_first, room_if_alone, room_if_pair;

  // the queue holds at most DEPTH pairs, so its top bit marks it full
  assign full = queued[4];
  assign ready = storing && !full;

  always_comb begin
    logic [2:0] need_first, need_after, need_alone, pair_need;
    logic       after_group, alone_group, fits_after_first, fits_alone;
    unique case (group_from)
      FROM_FIRST: {differ_second, differ_first} = ~same_as_first;
      FROM_SECOND: {differ_second, differ_first} = ~same_as_second;
      default: {differ_second, differ_first} = ~same_as_last;
    endcase
    need_first = !record_open ? 3'd4 : differ_first ? 3'd2 : 3'd1;

    // the second ui behind a taken first one, or as the first of the cycle
    after_group = !same_group;
    need_after = after_group ? 3'd2 : 3'd1;
    alone_group = !record_open || differ_second;
    need_alone = !record_open ? 3'd4 : differ_second ? 3'd2 : 3'd1;
    pair_need = sum(need_first, need_after);
    fits_after_first = fits[pair_need];
    fits_alone = fits[need_alone];

    // fits is a thermometer and a pair needs more than its first ui, so the
    // second ui is decided without the first decision
    taken[0] = in_fail[0] && ready && fits[need_first];
    refused[0] = in_fail[0] && !taken[0];
    taken[1] = in_fail[1] && ready && (in_fail[0] ? fits_after_first : fits_alone);
    refused[1] = in_fail[1] && !taken[1];

    // the second ui's markers matter only when it is taken, and then the
    // first is taken exactly when it failed
    record_markers[0] = !record_open;
    group_markers[0] = !record_open || differ_first;
    record_markers[1] = !in_fail[0] && !record_open;
    group_markers[1] = in_fail[0] ? after_group : alone_group;

    storing_after = storing && !refused[0] && !refused[1];
    open_after = record_open || taken[0] || taken[1];
    group_after = taken[1] ? in_index[1][12:7] : taken[0] ? in_index[0][12:7] : last_group;
    group_from_after = taken[1] ? FROM_SECOND : taken[0] ? FROM_FIRST : FROM_LAST;

    // The room after each outcome comes from the needs alone, beside the
    // decision, which then only picks one of them.
    for (int k = 1; k <= 12; k++) room_at_least[k] = room[9:4] != 6'd0 || !below(room[3:0], 4'(k));
    for (int k = 1; k <= 6; k++) begin
      fits_if_first[k] = room_at_least[k + 32'(need_first)];
      fits_if_alone[k] = room_at_least[k + 32'(need_alone)];
      fits_if_pair[k] = room_at_least[k + 32'(pair_need)];
    end
    room_if_first = {room_borrow[need_first] ? room_high_less : room[9:4], room_low_less[need_first]};
    room_if_alone = {room_borrow[need_alone] ? room_high_less : room[9:4], room_low_less[need_alone]};
    room_if_pair = {room_borrow[pair_need] ? room_high_less : room[9:4], room_low_less[pair_need]};

    unique case ({taken[1], taken[0]})
      2'b01: {room_after, fits_after} = {room_if_first, fits_if_first};
      2'b10: {room_after, fits_after} = {room_if_alone, fits_if_alone};
      2'b11: {room_after, fits_after} = {room_if_pair, fits_if_pair};
      default: {room_after, fits_after} = {room, room_at_least[6:1]};
    endcase
  end

  assign push = |taken;

  // queue of pairs
  localparam int ITEM_WIDTH = 2 + 2 + 2 + 2 * (13 + 8 + 20);

  logic [ITEM_WIDTH-1:0] queue [DEPTH];
  logic [3:0]            write_pointer, read_pointer;
  logic [4:0]            fill;
  logic                  pop;
  logic [ITEM_WIDTH-1:0] head;

  // The free slot at the write pointer is written in every cycle that the
  // queue is not full, so the decision reaches the queue's data but not its
  // write enable. A slot is only read once the pointer has passed it.
  always_ff @(posedge clk) begin
    if (!full) queue[write_pointer] <= {taken, record_markers, group_markers, in_index[1], in_index[0], in_regions[1],
                                        in_regions[0], in_tau[1], in_tau[0]};
  end

  assign head = queue[read_pointer];

  // writer, one entry a cycle: record, start and group markers, then the ui
  logic                  current_valid, last_item;
  logic [1:0][3:0]       items;
  logic [12:0]           current_index [2];
  logic [7:0]            current_regions [2];
  logic [19:0]           current_tau [2];
  logic                  pick_ui;
  logic [1:0]            pick_kind;
  logic [7:0]            remaining;

  always_comb begin
    logic [7:0] flat;
    flat = {items[1], items[0]};
    pick_ui = 1'b0;
    pick_kind = 2'd0;
    remaining = flat;
    for (int i = 7; i >= 0; i--) begin
      if (flat[i]) begin
        pick_ui = 1'(i / 4);
        pick_kind = 2'(i % 4);
      end
    end
    remaining[{pick_ui, pick_kind}] = 1'b0;
  end

  assign last_item = current_valid && remaining == 8'd0;
  assign pop = fill != 5'd0 && (!current_valid || last_item);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      current_valid <= 1'b0;
      items <= '0;
    end else if (pop) begin
      logic [1:0] head_taken, head_records, head_groups;
      {head_taken, head_records, head_groups} = head[ITEM_WIDTH-1 -: 6];
      current_valid <= 1'b1;
      for (int s = 0; s < 2; s++)
        items[s] <= {head_taken[s], head_taken[s] && head_groups[s], head_taken[s] && head_records[s],
                     head_taken[s] && head_records[s]};
    end else if (current_valid) begin
      current_valid <= !last_item;
      {items[1], items[0]} <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) {current_index[1], current_index[0], current_regions[1], current_regions[0], current_tau[1],
              current_tau[0]} <= head[ITEM_WIDTH-7:0];
  end

  // entry bits 35:33 name a marker, 100 record, 101 start, 110 group
  logic        write_enable;
  logic [9:0]  write_address;
  logic [35:0] write_word;
  logic [9:0]  written;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_enable <= 1'b0;
      written <= '0;
    end else begin
      write_enable <= current_valid;
      if (open) written <= '0;
      else if (current_valid) written <= written + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {bank, written[8:0]};
    unique case (pick_kind)
      2'd0: write_word <= {4'b1000, record_number};
      2'd1: write_word <= {4'b1010, record_start[31:0]};
      2'd2: write_word <= {3'b110, 11'd0, current_index[pick_ui][12:7], record_start[47:32]};
      default: write_word <= {1'b0, current_index[pick_ui][6:0], current_regions[pick_ui],
                              current_tau[current_index[pick_ui][0]]};
    endcase
  end

  // one bank of 512 entries for each count bank
  (* no_rw_check *) logic [35:0] store [1024];
  logic [35:0] read_word;

  always_ff @(posedge clk) begin
    if (write_enable) store[write_address] <= write_word;
    read_word <= store[read_entry];
    read_data <= read_word;
  end

  // queue pointers and the exposure's prefix; the uis are counted a cycle
  // after their decision. The room and the queued count take sums made from
  // their registers alone, so the decision reaches a select and no carry
  // chain.
  logic [1:0] counted_taken, counted_refused;
  logic [4:0] queued_up, queued_down;

  always_comb begin
    for (int k = 0; k <= 6; k++) begin
      room_low_less[k] = room[3:0] - 4'(k);
      room_borrow[k] = below(room[3:0], 4'(k));
    end
    room_high_less = room[9:4] - 6'd1;
    queued_up = queued + 5'd1;
    queued_down = queued - 5'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      queued <= '0;
      storing <= 1'b1;
      room <= CAPACITY;
      fits <= '1;
      record_open <= 1'b0;
      last_group <= '0;
      group_from <= FROM_LAST;
      counted_taken <= 2'b00;
      counted_refused <= 2'b00;
    end else begin
      if (push) write_pointer <= write_pointer + 4'd1;
      if (pop) read_pointer <= read_pointer + 4'd1;
      fill <= fill + 5'(push) - 5'(pop);
      unique case ({push, last_item})
        2'b10: queued <= queued_up;
        2'b01: queued <= queued_down;
        default: ;
      endcase

      if (open) begin
        storing <= 1'b1;
        record_open <= 1'b0;
        group_from <= FROM_LAST;
      end else if (start) begin
        record_open <= 1'b0;
        group_from <= FROM_LAST;
      end else begin
        storing <= storing_after;
        record_open <= open_after;
        last_group <= group_after;
        group_from <= group_from_after;
      end

      if (open) begin
        room <= CAPACITY;
        fits <= '1;
      end else if (!start) begin
        room <= room_after;
        fits <= fits_after;
      end

      counted_taken <= taken;
      counted_refused <= refused;
    end
  end

  // Cleared by every record start before they are read. Both counts share
  // one carry chain, and none crosses into not_stored because stored never
  // passes the 512 entries.
  always_ff @(posedge clk) begin
    if (start) {not_stored, stored} <= '0;
    else {not_stored, stored} <= {not_stored, stored} + {14'd0, pair_count(counted_refused), 14'd0,
                                                         pair_count(counted_taken)};
  end

  assign entries = written;
  assign idle = fill == 5'd0 && !current_valid && !write_enable && in_fail == 2'b00 && counted_taken == 2'b00
                && counted_refused == 2'b00;

`ifndef SYNTHESIS
  // the bank that is not open is held from the open to its release
  logic held;

  always @(posedge clk or posedge rst)
    if (rst) held <= 1'b0;
    else if (open) held <= 1'b1;
    else if (empty) held <= 1'b0;

  always @(posedge clk) begin
    if (!rst && (open || start) && (in_fail != 2'b00 || !idle))
      $error("mask_store: exposure or record changed with failing uis on the way");

    // the host reads the frozen bank until its release, so no write may reach it
    if (!rst && held && write_enable && write_address[9] == read_entry[9])
      $error("mask_store: write into the frozen bank");
    if (!rst && open && held)
      $error("mask_store: exposure opened on a bank that is still held");
    if (!rst && current_valid && written >= 10'(CAPACITY))
      $error("mask_store: entry beyond the capacity");
    if (!rst && fits != (fits | (fits >> 1)))
      $error("mask_store: room flags are not a thermometer");
    if (!rst && queued > 5'(DEPTH))
      $error("mask_store: more pairs queued than the queue holds");
    // the picked compare must be the compare with the last group
    if (!rst && ({differ_second, differ_first}
            != {in_index[1][12:7] != last_group, in_index[0][12:7] != last_group}))
      $error("mask_store: group compare made ahead differs from the last group");
  end
`endif

  // small compares and sums in logic, since a carry chain costs more cells
  function automatic logic below(input logic [3:0] a, input logic [3:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 4; i++) result = (!a[i] && b[i]) || (a[i] == b[i] && result);
    return result;
  endfunction

  function automatic logic [1:0] pair_count(input logic [1:0] v);
    return {&v, ^v};
  endfunction

  function automatic logic [2:0] sum(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] result;
    logic       carry;
    carry = 1'b0;
    for (int i = 0; i < 3; i++) begin
      result[i] = a[i] ^ b[i] ^ carry;
      carry = (a[i] && b[i]) || (carry && (a[i] ^ b[i]));
    end
    return result;
  endfunction

endmodule
