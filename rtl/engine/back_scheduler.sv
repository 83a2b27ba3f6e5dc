module back_scheduler #(
  parameter int UI_DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_in,

  input  logic                     start,
  input  logic                     enable,
  input  logic signed [24:0]       offset [4],

  input  logic [1:0]               ui_valid,
  output logic                     ui_ready,
  input  logic [1:0][31:0]         ui_tau,
  input  logic [1:0][15:0]         ui_index,
  input  logic                     ui_last,
  output logic                     accepting,

  input  logic                     window_ready,
  input  logic                     block_available,
  input  logic                     crowded,
  output logic                     advance,
  output logic                     rewind,
  output logic [11:0]              rewind_block,
  output logic                     retain_valid,
  output logic [11:0]              retain_block,
  output logic                     finished,

  output logic [7:0]               lane_fire,
  output logic [5:0]               lane_phase [8],
  output logic [4:0]               lane_offset [8],
  output logic [1:0]               lane_entry [8],

  output logic [1:0]               retire_valid,
  output logic [1:0]               retire_entry [2],
  output logic [15:0]              retire_index [2]
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  localparam int QUEUE_WIDTH = 99;

  logic                      running, last_seen, ended, advance_now;
  logic                      queue_write, queue_read, queue_empty, queue_full;
  logic [$clog2(UI_DEPTH):0] queue_count;
  logic [QUEUE_WIDTH-1:0]    queue_in, queue_data, queue_out;
  logic                      write_odd, read_odd;

  // instant stage
  logic                      instant_valid, instant_last, instant_take, instant_first;
  logic [1:0]                instant_ui;
  logic [15:0]               instant_index [2];
  logic [11:0]               instant_block [2][4];
  logic [2:0]                instant_sample [2][4];
  logic [5:0]                instant_phase [2][4];

  // distance stage, from the window base
  logic                      distance_valid, distance_last, distance_take, distance_done, distance_first;
  logic [1:0]                distance_ui;
  logic [15:0]               distance_index [2];
  logic [8:0]                distance_block [2][4];
  logic [11:0]               distance_first_block [2];
  logic [2:0]                distance_sample [2][4];
  logic [5:0]                distance_phase [2][4];
  logic [3:0]                distance_low [2];

  // entries, a ring of four uis in stream order
  logic [3:0]                entry_valid;
  logic [15:0]               entry_index [4];
  logic [3:0]                entry_pending [4];
  logic [8:0]                entry_block [4][4];
  logic [11:0]               entry_first_block [4];
  logic [2:0]                entry_sample [4][4];
  logic [5:0]                entry_phase [4][4];
  logic [3:0]                entry_behind [4];
  logic [3:0]                entry_low [4];
  logic [3:0]                entry_fit [4];
  logic [1:0]                head;
  logic                      head_pair;
  logic [2:0]                count;
  logic [11:0]               base;

  // Behind means that the first tap lies before the oldest window block, low
  // that it lies in the oldest block or before it, and fit that every tap is
  // in the window, for the window as it is or moved on by one block. Distances
  // are taken in nine bits, which hold every distance that the block store and
  // the instant limit allow.
  function automatic logic [2:0] classify(input logic [8:0] distance, input logic [2:0] sample, input logic moved);
    logic straddle, behind;
    logic [3:0] at;
    straddle = sample >= 3'd5;
    for (int k = 0; k < 4; k++) at[k] = distance == 9'(k);
    if (moved) begin
      behind = distance[8] || at[0];
      classify = {behind, behind || at[1], at[1] || at[2] || (at[3] && !straddle)};
    end else begin
      behind = distance[8];
      classify = {behind, behind || at[0], at[0] || at[1] || (at[2] && !straddle)};
    end
  endfunction

  // The queue holds pairs, so that lone uis from the front cost no load slot.
  // A lone ui waits for the next one, for the end of the stream, or until the
  // scheduler runs dry.
  logic        accept, held_valid, flush_pending, starving;
  logic [31:0] held_tau;
  logic [15:0] held_index;

  logic enabled;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) enabled <= 1'b0;
    else enabled <= enable;
  end

  assign accepting = running && enabled && !last_seen;
  assign ui_ready = accepting && !queue_full;
  assign starving = queue_empty && !instant_valid && !distance_valid;
  assign accept = ui_ready && (ui_valid[0] || ui_last);

  // The word is chosen without the handshake, which only decides the write,
  // so the queue count and the stage flags stay off the data of the queue
  // memory. A lone held ui is written for want of work only when no ui is
  // offered, which the check below holds to.
  always_comb begin
    queue_write = 1'b0;
    if (flush_pending) begin
      queue_write = !queue_full;
    end else if (accept) begin
      queue_write = held_valid || ui_valid[1] || ui_last;
    end else if (held_valid && starving) begin
      queue_write = 1'b1;
    end

    queue_in = {ui_last, ui_valid, ui_index[1], ui_index[0], ui_tau[1], ui_tau[0]};
    if (flush_pending) queue_in = {1'b1, 1'b0, held_valid, 16'd0, held_index, 32'd0, held_tau};
    else if (held_valid && ui_valid[0]) queue_in = {ui_last && !ui_valid[1], 2'b11, ui_index[0], held_index, ui_tau[0], held_tau};
    else if (held_valid) queue_in = {ui_last, 2'b01, 16'd0, held_index, 32'd0, held_tau};
  end

`ifndef SYNTHESIS
  // checked once a reset has been seen, because the state before it is arbitrary
  logic reset_seen;

  always @(posedge clk or posedge rst) begin
    if (rst) reset_seen <= 1'b1;
    else if (reset_seen && !flush_pending && !accept && held_valid && starving && (ui_valid[0] || ui_last))
      $error("back_scheduler: a lone ui written for want of work while a ui is offered");
  end
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_valid <= 1'b0;
      flush_pending <= 1'b0;
    end else if (start) begin
      held_valid <= 1'b0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      if (!queue_full) begin
        held_valid <= 1'b0;
        flush_pending <= 1'b0;
      end
    end else if (accept) begin
      if (held_valid && ui_valid[0]) begin
        held_valid <= ui_valid[1];
        flush_pending <= ui_valid[1] && ui_last;
      end else if (held_valid) begin
        held_valid <= 1'b0;
      end else if (ui_valid[0] && !ui_valid[1] && !ui_last) begin
        held_valid <= 1'b1;
      end
    end else if (starving) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !flush_pending) begin
      if (held_valid && ui_valid[1]) begin
        held_tau <= ui_tau[1];
        held_index <= ui_index[1];
      end else if (!held_valid) begin
        held_tau <= ui_tau[0];
        held_index <= ui_index[0];
      end
    end
  end

  // Each ui of a pair sits on the side of its entry's parity, so that an entry
  // loads from one side only. The entry of a ui is its place in the stream
  // modulo four.
  assign queue_data = write_odd ? {queue_in[98], queue_in[96], queue_in[97], queue_in[79:64], queue_in[95:80],
                                    queue_in[31:0], queue_in[63:32]}
                                : queue_in;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_odd <= 1'b0;
      read_odd <= 1'b0;
    end else if (start) begin
      write_odd <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      if (queue_write && queue_in[97:96] == 2'b01) write_odd <= !write_odd;
      if (queue_read && queue_out[97] != queue_out[96]) read_odd <= !read_odd;
    end
  end

  back_fifo #(.WIDTH(QUEUE_WIDTH), .DEPTH(UI_DEPTH)) u_queue (
    .clk, .rst,
    .flush(start),
    .write(queue_write),
    .write_data(queue_data),
    .read(queue_read),
    .read_data(queue_out),
    .empty(queue_empty),
    .count(queue_count)
  );

  assign queue_full = queue_count == ($clog2(UI_DEPTH)+1)'(UI_DEPTH);

  assign head = {head_pair, 1'b0};

  // firing
  logic [3:0] fire [4];
  logic [3:0] remaining [4];
  logic [3:0] blocked [4];
  logic [3:0] complete;
  logic       any_fire, fired, need, low_waiting, future_clear, idle, stalled, parked;
  logic       rewind_request, rewinding, recompute;
  logic [1:0] rewind_step;
  logic [3:0] rewind_want [4];
  logic [8:0] rewind_target, rewind_pick;
  logic [8:0] rewind_span;
  logic [11:0] rewind_full;
  logic [1:0] newest;
  logic [1:0] retired;
  logic [2:0] loaded;
  logic [1:0] distance_left;

  always_comb begin
    any_fire = 1'b0;
    need = 1'b0;
    low_waiting = 1'b0;
    rewind_request = 1'b0;
    for (int e = 0; e < 4; e++) begin
      for (int p = 0; p < 4; p++) begin
        fire[e][p] = window_ready && entry_pending[e][p] && entry_fit[e][p] && !blocked[e][p];
        remaining[e][p] = entry_pending[e][p] && !fire[e][p];
        need |= entry_pending[e][p] && !entry_fit[e][p];
        low_waiting |= entry_pending[e][p] && entry_low[e][p] && blocked[e][p];
        rewind_want[e][p] = entry_pending[e][p] && entry_behind[e][p] && !blocked[e][p];
        rewind_request |= rewind_want[e][p];
      end
      complete[e] = entry_valid[e] && remaining[e] == 4'b0000;
      any_fire |= fire[e] != 4'b0000;
    end

    // The oldest block leaves as soon as nothing can need it. Later uis start
    // no earlier than the earliest instant, in any lane, of the next ui known
    // here, and once the block queue is nearly full with no ui waiting, the
    // oldest block is older than any ui the front can still emit.
    newest = head + count[1:0] - 2'd1;
    parked = count == 3'd1 && entry_pending[head] == 4'b0000;
    if (ended) future_clear = 1'b1;
    else if (distance_ui != 2'b00) future_clear = distance_low[distance_first] == 4'b0000;
    else future_clear = count != 3'd0 && !parked && entry_low[newest] == 4'b0000;
    idle = queue_empty && !instant_valid && distance_ui == 2'b00 && !held_valid;
    // The window is forced on when nothing fired last cycle and nothing can
    // fire before it moves. Only instants more than two blocks out of order
    // get here, and an instant that it leaves behind moves it back later.
    stalled = need && !fired && (count >= 3'd3 || ended);
    advance_now = window_ready && block_available && !rewinding &&
                  ((!low_waiting && (future_clear || (crowded && idle))) || stalled);

    // Uis retire in pairs from an even entry, so that each side of the
    // collector reads one parity. A finished ui waits parked for the next one,
    // and only the last ui of the stream retires alone, after which the head
    // no longer matters.
    retired[0] = complete[head] && (complete[head + 2'd1] || (ended && count == 3'd1));
    retired[1] = complete[head] && complete[head + 2'd1];
  end

  // Moving back takes four cycles: the target is picked, it is formed in
  // whole blocks, the base moves, and then the flags, which follow the base a
  // cycle late, are formed from the moved base while the window starts to
  // reload. The window is not ready in that last cycle, so nothing fires on
  // the old flags, and entries are not loaded in it. The whole target is
  // registered before it reaches the base to keep its two carry chains off
  // the base's path.
  assign rewinding = rewind_step != 2'd0;
  assign recompute = rewind_step == 2'd3;

  // the first wanting instant in entry and lane order, chosen in parallel
  // rather than through a chain of sixteen muxes
  always_comb begin
    logic [15:0] want, first;
    for (int e = 0; e < 4; e++) want[4 * e +: 4] = rewind_want[e];
    first = want & ~(want - 16'd1);
    rewind_target = '0;
    for (int i = 0; i < 16; i++) rewind_target |= first[i] ? entry_block[i >> 2][i & 3] : 9'd0;
  end

  // the target in whole blocks, from the nine low bits that the entries keep
  assign rewind_span = rewind_pick - base[8:0];
  assign rewind_full = base + {{3{rewind_span[8]}}, rewind_span};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rewind_step <= 2'd0;
      rewind <= 1'b0;
    end else if (start) begin
      rewind_step <= 2'd0;
      rewind <= 1'b0;
    end else begin
      rewind <= rewind_step == 2'd2;
      if (rewind_step != 2'd0 || rewind_request) rewind_step <= rewind_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rewinding) rewind_pick <= rewind_target;
    if (rewind_step == 2'd1) rewind_block <= rewind_full;
  end

  // Blocks that a ui can still need. Every ui after the retired ones starts
  // no earlier than 128 blocks before the block of the latest retired ui's
  // tau, which lies at most a period (up to 32 blocks) before its first lane
  // instant, so 163 blocks before the latest retired first lane instant are
  // kept, with the first tap and the roundings.
  logic [11:0] retired_block;
  logic [11:0] retire_first [2];
  logic        retired_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      retired_seen <= 1'b0;
      retain_valid <= 1'b0;
      retired_block <= 12'd0;
    end else if (start) begin
      retired_seen <= 1'b0;
      retain_valid <= 1'b0;
      retired_block <= 12'd0;
    end else begin
      if (retire_valid[0]) retired_seen <= 1'b1;
      retain_valid <= retired_seen;
      // the largest of three, chosen from compares that run side by side
      if (retire_valid[1] && retire_first[1] > retired_block && retire_first[1] >= retire_first[0])
        retired_block <= retire_first[1];
      else if (retire_valid[0] && retire_first[0] > retired_block)
        retired_block <= retire_first[0];
    end
  end

  always_ff @(posedge clk) begin
    retire_first[0] <= entry_first_block[head];
    retire_first[1] <= entry_first_block[head + 2'd1];
    retain_block <= retired_block >= 12'd163 ? retired_block - 12'd163 : 12'd0;
  end

  // registered to the lanes and the window, which both act a cycle later
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lane_fire <= 8'h00;
      advance <= 1'b0;
      retire_valid <= 2'b00;
      fired <= 1'b0;
    end else begin
      fired <= any_fire;
      for (int l = 0; l < 8; l++) lane_fire[l] <= fire[l >> 2][l & 3] || fire[(l >> 2) + 2][l & 3];
      advance <= advance_now && !start;
      retire_valid <= start ? 2'b00 : retired;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      logic [1:0] e;
      logic [1:0] p;
      p = 2'(l);
      e = {fire[(l >> 2) + 2][p], 1'(l >> 2)};
      lane_entry[l] <= e;
      lane_phase[l] <= entry_phase[e][p];
      lane_offset[l] <= {entry_block[e][p][1:0] - base[1:0], entry_sample[e][p]};
    end
    retire_entry[0] <= head;
    retire_entry[1] <= head + 2'd1;
    retire_index[0] <= entry_index[head];
    retire_index[1] <= entry_index[head + 2'd1];
  end

  // loading
  // a pair goes into the entries whole, so the take depends on the count alone
  assign distance_left = distance_ui[0] && distance_ui[1] ? 2'd2 : (distance_ui != 2'b00 ? 2'd1 : 2'd0);
  assign distance_done = distance_valid && !recompute && (distance_ui == 2'b11 ? count <= 3'd2 : count <= 3'd3);
  assign loaded = distance_done ? 3'(distance_left) : 3'd0;
  assign distance_take = !distance_valid || distance_done;
  assign instant_take = !instant_valid || distance_take;
  assign queue_read = instant_take && !queue_empty && running;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running <= 1'b0;
      last_seen <= 1'b0;
      ended <= 1'b0;
      finished <= 1'b0;
      instant_valid <= 1'b0;
      instant_last <= 1'b0;
      instant_ui <= 2'b00;
      instant_first <= 1'b0;
      distance_valid <= 1'b0;
      distance_last <= 1'b0;
      distance_ui <= 2'b00;
      distance_first <= 1'b0;
      entry_valid <= 4'b0000;
      for (int e = 0; e < 4; e++) entry_pending[e] <= 4'b0000;
      head_pair <= 1'b0;
      count <= 3'd0;
      base <= 12'd0;
    end else if (start) begin
      running <= 1'b1;
      last_seen <= 1'b0;
      ended <= 1'b0;
      finished <= 1'b0;
      instant_valid <= 1'b0;
      instant_last <= 1'b0;
      instant_ui <= 2'b00;
      instant_first <= 1'b0;
      distance_valid <= 1'b0;
      distance_last <= 1'b0;
      distance_ui <= 2'b00;
      distance_first <= 1'b0;
      entry_valid <= 4'b0000;
      for (int e = 0; e < 4; e++) entry_pending[e] <= 4'b0000;
      head_pair <= 1'b0;
      count <= 3'd0;
      base <= 12'd0;
    end else begin
      finished <= 1'b0;
      if (queue_write && queue_in[98]) last_seen <= 1'b1;

      // retire and fire
      for (int e = 0; e < 4; e++) entry_pending[e] <= remaining[e];
      if (retired[0]) entry_valid[head] <= 1'b0;
      if (retired[1]) entry_valid[head + 2'd1] <= 1'b0;
      if (retired[1]) head_pair <= !head_pair;
      if (advance_now) base <= base + 12'd1;
      else if (rewind_step == 2'd2) base <= rewind_block;

      // load
      if (loaded != 3'd0) begin
        logic [1:0] tail;
        tail = head + count[1:0];
        entry_valid[tail] <= 1'b1;
        entry_pending[tail] <= 4'b1111;
        if (loaded == 3'd2) begin
          entry_valid[tail + 2'd1] <= 1'b1;
          entry_pending[tail + 2'd1] <= 4'b1111;
        end
      end
      count <= count + loaded - 3'(retired[0]) - 3'(retired[1]);

      if (distance_done && distance_last) ended <= 1'b1;
      if (distance_take) begin
        distance_valid <= instant_valid;
        distance_ui <= instant_valid ? instant_ui : 2'b00;
        distance_last <= instant_valid && instant_last;
        distance_first <= instant_first;
      end
      if (instant_take) begin
        instant_valid <= queue_read;
        instant_ui <= queue_read ? queue_out[97:96] : 2'b00;
        instant_last <= queue_read && queue_out[98];
        instant_first <= read_odd;
      end

      if (ended && count == 3'd0 && running) begin
        running <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  // Every flag is formed from its block and the base, for the base as it is
  // and moved on by one block, and the advance, which comes last, picks one.
  logic [2:0] distance_kept [2][4];
  logic [2:0] distance_moved [2][4];

  always_comb begin
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 4; p++) begin
        logic [8:0] ahead;
        ahead = distance_block[s][p] - base[8:0];
        distance_kept[s][p] = classify(ahead, distance_sample[s][p], 1'b0);
        distance_moved[s][p] = classify(ahead, distance_sample[s][p], 1'b1);
      end
  end

  // A ui shares its lanes with the ui two places ahead of it. Whether it
  // waits for that ui is registered from the next pending flags and head.
  logic       head_next;
  logic [3:0] pending_next [4];

  always_comb begin
    head_next = head_pair ^ retired[1];
    for (int e = 0; e < 4; e++) pending_next[e] = remaining[e];
    if (loaded != 3'd0) begin
      pending_next[head + count[1:0]] = 4'b1111;
      if (loaded == 3'd2) pending_next[head + count[1:0] + 2'd1] = 4'b1111;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int e = 0; e < 4; e++) blocked[e] <= 4'b0000;
    end else if (start) begin
      for (int e = 0; e < 4; e++) blocked[e] <= 4'b0000;
    end else begin
      for (int e = 0; e < 4; e++)
        blocked[e] <= (2'(e) - {head_next, 1'b0}) >= 2'd2 ? pending_next[e ^ 2] : 4'b0000;
    end
  end

  // entry data
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      logic load;
      logic source;
      load = loaded != 3'd0 && (2'(e) == head + count[1:0] || (loaded == 3'd2 && 2'(e) == head + count[1:0] + 2'd1));
      source = e[0];
      for (int p = 0; p < 4; p++) begin
        logic [2:0] kept, moved;
        logic [8:0] ahead;
        ahead = entry_block[e][p] - base[8:0];
        if (load) begin
          kept = distance_kept[source][p];
          moved = distance_moved[source][p];
        end else begin
          kept = classify(ahead, entry_sample[e][p], 1'b0);
          moved = classify(ahead, entry_sample[e][p], 1'b1);
        end
        {entry_behind[e][p], entry_low[e][p], entry_fit[e][p]} <= advance_now ? moved : kept;
        if (load) begin
          entry_block[e][p] <= distance_block[source][p];
          if (p == 0) entry_first_block[e] <= distance_first_block[source];
          entry_sample[e][p] <= distance_sample[source][p];
          entry_phase[e][p] <= distance_phase[source][p];
        end
      end
      if (load) entry_index[e] <= distance_index[source];
    end
  end

  // distance stage data, measured from the present base
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++) begin
        logic [8:0] ahead;
        logic [1:0] low;
        ahead = instant_block[s][p][8:0] - base[8:0];
        low = distance_take ? {ahead[8] || ahead == 9'd0 || ahead == 9'd1, ahead[8] || ahead == 9'd0}
                            : {distance_moved[s][p][1], distance_kept[s][p][1]};
        distance_low[s][p] <= advance_now ? low[1] : low[0];
        if (distance_take) begin
          distance_block[s][p] <= instant_block[s][p][8:0];
          distance_sample[s][p] <= instant_sample[s][p];
          distance_phase[s][p] <= instant_phase[s][p];
        end
      end
      if (distance_take) begin
        distance_index[s] <= instant_index[s];
        distance_first_block[s] <= instant_block[s][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (instant_take && queue_read) begin
      for (int s = 0; s < 2; s++) begin
        logic [31:0] tau;
        tau = queue_out[32 * s +: 32];
        instant_index[s] <= queue_out[64 + 16 * s +: 16];
        for (int p = 0; p < 4; p++) begin
          logic [20:0] instant;
          instant = 21'((tau + 32'(offset[p])) >> 10);
          instant_block[s][p] <= instant[20:9];
          instant_sample[s][p] <= instant[8:6];
          instant_phase[s][p] <= instant[5:0];
        end
      end
    end
  end

`ifndef SYNTHESIS
  function automatic logic signed [12:0] from_base(input logic [11:0] block);
    from_base = $signed({1'b0, block}) - $signed({1'b0, base});
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 4; p++)
        if (!rst && distance_take && instant_valid && instant_ui[s]
            && (from_base(instant_block[s][p]) > 13'sd255 || from_base(instant_block[s][p]) < -13'sd256))
          $error("engine_back: instant of ui %0d lies %0d blocks from the window, beyond nine bits", instant_index[s],
                 from_base(instant_block[s][p]));
    for (int e = 0; e < 4; e++)
      if (!rst && blocked[e] != ((2'(e) - head) >= 2'd2 ? entry_pending[e ^ 2] : 4'b0000))
        $error("engine_back: registered wait of entry %0d differs from its pending flags", e);
    // the flags are formed from nine-bit distances, which must not wrap while a ui is held
    for (int e = 0; e < 4; e++)
      if (!rst && entry_valid[e]
          && (from_base(entry_first_block[e]) > 13'sd200 || from_base(entry_first_block[e]) < -13'sd200))
        $error("engine_back: ui %0d held %0d blocks from the window", entry_index[e], from_base(entry_first_block[e]));
    if (loaded != 3'd0 && (head[0] ^ count[0]) != distance_first)
      $error("engine_back: pair of uis on the wrong sides for its entries");
    for (int e = 0; e < 4; e++)
      for (int p = 0; p < 4; p++)
        if (fire[e][p] && $signed(entry_block[e][p] - base[8:0]) < 0)
          $error("engine_back: instant of ui %0d fired after its first block left the window", entry_index[e]);
  end
`endif

endmodule
