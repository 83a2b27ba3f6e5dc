module engine_back (
  input  logic                   clk,
  input  logic                   rst_in,

  input  logic                   start,
  input  logic [23:0]            ui_period,
  input  logic [5:0]             record_m,
  input  logic [5:0]             decision_phase,
  input  logic signed [15:0]     ffe_pre,
  input  logic signed [15:0]     ffe_main,
  input  logic signed [15:0]     ffe_post,
  input  logic signed [15:0]     dfe1,
  input  logic signed [15:0]     dfe2,
  input  logic signed [15:0]     slicer,
  input  logic signed [15:0]     amplitude_offset,
  input  logic [3:0]             amplitude_shift,
  input  logic [15:0]            settle,
  input  logic                   bin_enable,
  output logic                   done,

  input  logic                   block_valid,
  output logic                   block_ready,
  input  logic [63:0]            block_data,
  input  logic [11:0]            block_index,

  input  logic [1:0]             ui_valid,
  output logic                   ui_ready,
  input  logic [1:0][31:0]       ui_tau,
  input  logic [1:0][15:0]       ui_index,
  input  logic                   ui_last,

  output logic [1:0]             decision_valid,
  output logic [1:0]             decision,

  input  logic                   chunk_start,
  input  logic [4:0]             chunk,
  output logic                   chunk_done,
  output logic                   chunk_saturated,

  input  logic                   store_rd_en,
  input  logic [13:0]            store_rd_addr,
  output logic [18:0]            store_rd_data,

  input  logic                   snapshot_enable,
  output logic [1:0]             eye_saturated,

  // mask test; the record's constants hold from a few cycles after start until done
  input  logic                   mask_checked,
  input  logic [3:0][27:0]       mask_limits,
  input  logic [31:0]            mask_record,
  input  logic [47:0]            mask_start,
  input  logic                   mask_bank,
  input  logic                   mask_open,
  input  logic                   mask_release,
  output logic [15:0]            mask_uis,
  output logic [15:0]            mask_failing,
  output logic [15:0]            mask_stored,
  output logic [15:0]            mask_not_stored,
  output logic                   mask_saturated,
  output logic                   mask_storing,
  output logic [9:0]             mask_entries,
  output logic                   mask_cleared,
  input  logic                   mask_count_read,
  input  logic [8:0]             mask_count_address,
  output logic                   mask_count_valid,
  output logic [31:0]            mask_count_data,
  input  logic [9:0]             mask_store_address,
  output logic [35:0]            mask_store_data
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  // phases of the eye instants and of the decision instant, held from the start
  logic [5:0] phase_in [4];
  logic [5:0] phase [4];

  assign phase_in[0] = record_m;
  assign phase_in[1] = record_m + 6'd21;
  assign phase_in[2] = record_m + 6'd42;
  assign phase_in[3] = decision_phase;

  // record setup
  logic               setup_busy, setup_done;
  logic [3:0]         setup_step;
  logic signed [25:0] scaled [4];
  logic [1:0]         rank [4];
  logic [1:0]         phase_rank [4];
  logic [5:0]         sorted_phase [4], setup_phase [4];
  logic signed [24:0] sorted_offset [4];
  logic [1:0]         eye_rank [3];
  logic [3:0]         quarter_used, quarter_lower;
  logic [3:0]         quarter_column [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (j != i && (phase[j] < phase[i] || (phase[j] == phase[i] && j < i))) rank[i] = rank[i] + 2'd1;
      end
    end
    for (int i = 0; i < 3; i++) eye_rank[i] = phase_rank[i] - 2'(phase_rank[3] < phase_rank[i]);
    for (int k = 0; k < 3; k++) begin
      sorted_phase[k] = phase[0];
      for (int i = 1; i < 3; i++) if (eye_rank[i] == 2'(k)) sorted_phase[k] = phase[i];
    end
    sorted_phase[3] = phase[3];
  end

  // The phases are held at the start and ranked in the first step, sorted in
  // the second, and shifted out from the top in the six after it, so that
  // neither the sort nor a bit select sits in front of the adders.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      setup_busy <= 1'b0;
      setup_done <= 1'b0;
      setup_step <= 4'd0;
    end else if (start) begin
      setup_busy <= 1'b1;
      setup_done <= 1'b0;
      setup_step <= 4'd0;
    end else if (setup_busy) begin
      setup_step <= setup_step + 4'd1;
      if (setup_step == 4'd8) begin
        setup_busy <= 1'b0;
        setup_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 4; k++) phase[k] <= phase_in[k];
    end
    for (int k = 0; k < 4; k++) phase_rank[k] <= rank[k];

    // Each step halves the sum, from the low phase bit up, which gives
    // floor(phase x period / 64). The start value takes off the one sample
    // (2^16 after the halving) by which the offsets are kept short.
    if (setup_busy && setup_step == 4'd1) begin
      for (int k = 0; k < 4; k++) begin
        scaled[k] <= -26'sh0400000;
        setup_phase[k] <= sorted_phase[k];
      end
    end else if (setup_busy && setup_step >= 4'd2 && setup_step <= 4'd7) begin
      for (int k = 0; k < 4; k++) begin
        logic signed [25:0] total;
        total = scaled[k] + (setup_phase[k][0] ? $signed({2'd0, ui_period}) : 26'sd0);
        scaled[k] <= total >>> 1;
        setup_phase[k] <= {1'b0, setup_phase[k][5:1]};
      end
    end

    // The eye instants take lanes 0 to 2 in phase order and the decision
    // instant lane 3, so no lane choice follows the lanes. The offsets are
    // kept one sample short, so that tau plus an offset gives the first tap.
    if (setup_busy && setup_step == 4'd8) begin
      for (int k = 0; k < 4; k++) sorted_offset[k] <= 25'(scaled[k]);
      quarter_used <= 4'b0000;
      for (int j = 0; j < 3; j++) begin
        quarter_used[phase[j][5:4]] <= 1'b1;
        quarter_lower[phase[j][5:4]] <= eye_rank[j] != phase[j][5:4];
        quarter_column[phase[j][5:4]] <= phase[j][3:0];
      end
    end
  end

  // block window and instant scheduling
  logic             clearing;
  logic             advance, finished, window_ready, block_available, crowded, record_block;
  logic             rewind, retain_valid;
  logic [11:0]      rewind_block, retain_block;
  logic [63:0]      arrived_data;
  logic [11:0]      arrived_index;
  logic [2:0][63:0] window;
  logic [7:0]       lane_fire;
  logic [5:0]       lane_phase [8];
  logic [4:0]       lane_offset [8];
  logic [1:0]       lane_entry [8];
  logic [1:0]       retire_valid;
  logic [1:0]       retire_entry [2];
  logic [15:0]      retire_index [2];

  back_window u_window (
    .clk, .rst_in,
    .start,
    .finished,
    .hold(clearing),
    .block_valid, .block_ready, .block_data, .block_index,
    .record_block, .arrived_data, .arrived_index,
    .advance,
    .rewind, .rewind_block,
    .retain_valid, .retain_block,
    .window_ready,
    .block_available,
    .crowded,
    .window
  );

  // uis enter through a register stage at the port
  logic             accepting, taken_valid, taken_ready, taken_last, scheduler_ready, scheduler_running;
  logic [1:0]       taken_lanes;
  logic [1:0][31:0] taken_tau;
  logic [1:0][15:0] taken_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) accepting <= 1'b0;
    else accepting <= scheduler_running;
  end

  skid_buffer #(.WIDTH(1 + 2 + 64 + 32)) u_ui_in (
    .clk, .rst,
    .flush(start),
    .hold(!accepting),
    .in_valid(ui_valid[0] || ui_last),
    .in_ready(ui_ready),
    .in_data({ui_last, ui_valid, ui_tau, ui_index}),
    .out_valid(taken_valid),
    .out_ready(taken_ready),
    .out_data({taken_last, taken_lanes, taken_tau, taken_index})
  );

  // The instants of a ui start no earlier than the block 128 blocks before the
  // block of the latest tau of the stream, which bounds the blocks the window
  // keeps. The limit works on blocks (tau bits 31:19), and the limited uis
  // pass through a register stage of their own, so that the compares stay off
  // the scheduler's queue. The mask check takes the bits it keeps of each ui's
  // own tau behind that stage, which keeps its count of uis in flight as it
  // was.
  localparam logic [12:0] REACH = 13'd128;

  logic             limited_valid, limited_last;
  logic [1:0]       limited_lanes;
  logic [1:0][31:0] limited_tau;
  logic [1:0][19:0] limited_own_tau;
  logic [1:0][15:0] limited_index;
  logic [12:0]      first_block, second_block, latest_block, floor_latest, floor_first, floor_second;
  logic [1:0][31:0] clamped_tau;
  logic             first_low, second_low, second_far, first_latest, second_below;

  // the compares run side by side from registers, the floor of the latest block kept beside it
  assign first_block = taken_tau[0][31:19];
  assign second_block = taken_tau[1][31:19];
  assign floor_first = first_block >= REACH ? first_block - REACH : '0;
  assign floor_second = second_block >= REACH ? second_block - REACH : '0;
  assign second_below = second_block < first_block;
  assign first_low = first_block < floor_latest;
  assign second_low = second_block < floor_latest;
  assign second_far = second_block < floor_first;
  assign first_latest = first_block > latest_block;

  always_comb begin
    clamped_tau[0] = first_low ? {floor_latest, 19'd0} : taken_tau[0];
    clamped_tau[1] = taken_tau[1];
    if (second_low || second_far) clamped_tau[1] = {first_latest ? floor_first : floor_latest, 19'd0};
  end

  always_ff @(posedge clk) begin
    if (start) begin
      latest_block <= '0;
      floor_latest <= '0;
    end else if (taken_valid && taken_ready) begin
      // the largest of three, chosen from compares that run side by side
      if (taken_lanes[1] && second_block > latest_block && !second_below) begin
        latest_block <= second_block;
        floor_latest <= floor_second;
      end else if (taken_lanes[0] && first_latest) begin
        latest_block <= first_block;
        floor_latest <= floor_first;
      end
    end
  end

  assign taken_ready = !limited_valid || scheduler_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) limited_valid <= 1'b0;
    else if (start) limited_valid <= 1'b0;
    else if (taken_ready) limited_valid <= taken_valid;
  end

  always_ff @(posedge clk) begin
    if (taken_ready) begin
      limited_last <= taken_last;
      limited_lanes <= taken_lanes;
      limited_tau <= clamped_tau;
      limited_own_tau <= {taken_tau[1][30:11], taken_tau[0][30:11]};
      limited_index <= taken_index;
    end
  end

  back_scheduler u_scheduler (
    .clk, .rst_in,
    .start,
    .enable(setup_done && !clearing),
    .offset(sorted_offset),
    .ui_valid(limited_valid ? limited_lanes : 2'b00), .ui_ready(scheduler_ready), .ui_tau(limited_tau),
    .ui_index(limited_index), .ui_last(limited_valid && limited_last), .accepting(scheduler_running),
    .window_ready,
    .block_available,
    .crowded,
    .advance,
    .rewind, .rewind_block,
    .retain_valid, .retain_block,
    .finished,
    .lane_fire, .lane_phase, .lane_offset, .lane_entry,
    .retire_valid, .retire_entry, .retire_index
  );

  // resampler lanes
  logic [7:0]       y_valid;
  logic [15:0]      y [8];
  logic [1:0]       y_entry [8];

  for (genvar l = 0; l < 8; l++) begin : g_lane
    resampler_lane u_lane (
      .clk, .rst_in,
      .fire(lane_fire[l]),
      .phase(lane_phase[l]),
      .offset(lane_offset[l]),
      .entry(lane_entry[l]),
      .window,
      .y_valid(y_valid[l]),
      .y(y[l]),
      .y_entry(y_entry[l])
    );
  end

  // uis back in stream order, in pairs
  logic                  beat_valid, beat_pair, beat_end;
  logic [15:0]           beat_y [2][4];
  logic [15:0]           beat_index [2];
  logic [1:0]            beat_binned;

  back_collect u_collect (
    .clk, .rst_in,
    .start,
    .settle, .bin_enable,
    .lane_valid(y_valid), .lane_y(y), .lane_entry(y_entry),
    .retire_valid, .retire_entry, .retire_index,
    .finished,
    .beat_valid, .beat_pair, .beat_y, .beat_index, .beat_binned, .beat_end
  );

  // ffe, dfe and slicer
  logic                  equalized_valid, equalized_pair, equalized_end;
  logic [1:0]            equalized_parity, equalized_binned;
  logic [1:0][15:0]      equalized_index;
  logic [15:0]           equalized_y [2][4];
  logic [15:0]           equalized_w [2][4];

  equalizer u_equalizer (
    .clk, .rst_in,
    .start,
    .ffe_pre, .ffe_main, .ffe_post, .dfe1, .dfe2, .slicer,
    .in_valid(beat_valid),
    .in_pair(beat_pair),
    .in_y(beat_y),
    .in_index({beat_index[1], beat_index[0]}),
    .in_binned(beat_binned),
    .in_end(beat_end),
    .decision_valid, .decision,
    .out_valid(equalized_valid),
    .out_pair(equalized_pair),
    .out_index(equalized_index),
    .out_binned(equalized_binned),
    .out_y(equalized_y),
    .out_w(equalized_w),
    .out_end(equalized_end)
  );

  assign equalized_parity = {equalized_index[1][0], equalized_index[0][0]};

  // hits of a pair of uis
  logic [1:0] difference_hit, bin_hit;
  logic [1:0] difference_parity, bin_parity;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      difference_hit <= 2'b00;
      bin_hit <= 2'b00;
    end else begin
      difference_hit[0] <= equalized_valid && equalized_binned[0];
      difference_hit[1] <= equalized_valid && equalized_pair && equalized_binned[1];
      bin_hit <= difference_hit;
    end
  end

  always_ff @(posedge clk) begin
    difference_parity <= equalized_parity;
    bin_parity <= difference_parity;
  end

  // raw eye from y, equalized eye from w
  logic [1:0]  sweep_clear;
  logic [10:0] sweep_address;
  logic [1:0]  value_valid;
  logic [17:0] raw_value [8];
  logic [17:0] equalized_value [8];
  logic [7:0]  value_saturated [2];
  logic [1:0]  saturated;

  // bins of the equalized eye and their window relation, which the mask check shares
  logic [6:0]         eye_bin [2][3];
  logic               eye_below [2][3], eye_above [2][3];

  // The eye instants are binned in phase order (eye rank k) from lane k. The
  // rank of each quarter is then q or q - 1, because three instants 21 bins
  // apart fall in three different quarters in phase order.
  for (genvar e = 0; e < 2; e++) begin : g_eye
    logic signed [16:0] difference [2][3];
    logic [6:0]         bin [2][3];
    logic [17:0]        value [8];

    always_ff @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 3; k++) begin
          logic [15:0] sample;
          sample = e == 0 ? equalized_y[s][k] : equalized_w[s][k];
          difference[s][k] <= 17'($signed(sample)) - 17'(amplitude_offset);
          bin[s][k] <= amplitude_bin(difference[s][k], amplitude_shift);
        end
      end
    end

    if (e == 1) begin : g_share
      for (genvar s = 0; s < 2; s++) begin : g_ui
        for (genvar k = 0; k < 3; k++) begin : g_rank
          always_ff @(posedge clk) begin
            eye_below[s][k] <= difference[s][k][16];
            eye_above[s][k] <= !difference[s][k][16] && above_window(difference[s][k][15:0], amplitude_shift);
          end

          assign eye_bin[s][k] = bin[s][k];
        end
      end
    end

    eye_memory u_eye (
      .clk, .rst_in,
      .quarter_used, .quarter_lower, .quarter_column,
      .hit_valid(bin_hit),
      .hit_parity(bin_parity),
      .hit_bin(bin),
      .sweep_clear(sweep_clear[e]),
      .sweep_address,
      .value_valid(value_valid[e]),
      .value,
      .value_saturated(value_saturated[e]),
      .saturated(saturated[e])
    );

    for (genvar b = 0; b < 8; b++) begin : g_value
      if (e == 0) begin : g_raw
        assign raw_value[b] = value[b];
      end else begin : g_equalized
        assign equalized_value[b] = value[b];
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) eye_saturated <= 2'b00;
    else eye_saturated <= eye_saturated | saturated;
  end

  logic        sweep_write;
  logic [13:0] sweep_entry [4];
  logic [18:0] sweep_data [4];

  // chunk requests, registered at this end
  logic       chunk_request;
  logic [4:0] chunk_number;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) chunk_request <= 1'b0;
    else chunk_request <= chunk_start;
  end

  always_ff @(posedge clk) begin
    chunk_number <= chunk;
  end

  eye_sweep u_sweep (
    .clk, .rst_in,
    .chunk_start(chunk_request), .chunk(chunk_number), .chunk_done, .chunk_saturated,
    .clearing,
    .clear(sweep_clear),
    .clear_address(sweep_address),
    .value_valid, .raw_value, .equalized_value,
    .raw_saturated(value_saturated[0]), .equalized_saturated(value_saturated[1]),
    .store_write(sweep_write),
    .store_entry(sweep_entry),
    .store_data(sweep_data)
  );

  // snapshot words
  logic             snapshot_write;
  logic [11:0]      snapshot_block;
  logic [63:0]      snapshot_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) snapshot_write <= 1'b0;
    else snapshot_write <= record_block && snapshot_enable;
  end

  always_ff @(posedge clk) begin
    snapshot_block <= arrived_index;
    snapshot_data <= arrived_data;
  end

  logic        store_write;
  logic [13:0] store_entry [4];
  logic [18:0] store_data [4];

  assign store_write = sweep_write || snapshot_write;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (!sweep_write) begin
        store_entry[i] = {snapshot_block, 2'(i)};
        store_data[i] = {3'd0, snapshot_data[16 * i +: 16]};
      end else begin
        store_entry[i] = sweep_entry[i];
        store_data[i] = sweep_data[i];
      end
    end
  end

  readout_store u_store (
    .clk, .rst_in,
    .write(store_write),
    .write_entry(store_entry),
    .write_data(store_data),
    .read(store_rd_en),
    .read_entry(store_rd_addr),
    .read_data(store_rd_data)
  );

  // mask inputs, registered at this end
  logic               load_checked, load_bank, open_exposure, release_exposure;
  logic [3:0][27:0]   load_limits;
  logic [27:0]        instant_limits [4];
  logic [31:0]        load_record;
  logic [47:0]        load_start;
  logic               count_read;
  logic [8:0]         count_address;
  logic [9:0]         store_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open_exposure <= 1'b0;
      release_exposure <= 1'b0;
      count_read <= 1'b0;
    end else begin
      open_exposure <= mask_open;
      release_exposure <= mask_release;
      count_read <= mask_count_read;
    end
  end

  always_ff @(posedge clk) begin
    load_checked <= mask_checked;
    load_limits <= mask_limits;
    load_record <= mask_record;
    load_start <= mask_start;
    load_bank <= mask_bank;
    count_address <= mask_count_address;
    store_address <= mask_store_address;
  end

  for (genvar i = 0; i < 4; i++) begin : g_instant_limits
    assign instant_limits[i] = load_limits[i];
  end

  // mask check beside the equalized eye
  logic             record_checked, counted;
  logic [3:0]       slot_used;
  logic [5:0]       slot_bin [4];
  logic [15:0]      slot_count [4][3];
  logic [15:0]      uis_checked, uis_failing;
  logic [1:0]       fail;
  logic [1:0][12:0] fail_index;
  logic [1:0][7:0]  fail_regions;
  logic [1:0][19:0] fail_tau;

  mask_check u_mask_check (
    .clk, .rst,
    .start,
    .phase,
    .eye_rank,
    .decision_rank(2'd3),
    .limits(instant_limits),
    .checked(load_checked),
    .amplitude_offset, .amplitude_shift,
    .tau_write(scheduler_ready && limited_valid && limited_lanes[0] ? limited_lanes : 2'b00),
    .tau_value({{1'b0, limited_own_tau[1], 11'd0}, {1'b0, limited_own_tau[0], 11'd0}}),
    .tau_index(limited_index),
    .in_valid(equalized_valid),
    .in_pair(equalized_pair),
    .in_binned(equalized_binned),
    .in_index(equalized_index),
    .in_w(equalized_w),
    .in_end(equalized_end),
    .eye_bin,
    .eye_below,
    .eye_above,
    .record_checked,
    .slot_used, .slot_bin, .slot_count,
    .uis_checked, .uis_failing,
    .counted,
    .fail, .fail_index, .fail_regions, .fail_tau
  );

  // hit counts, written back after the record's last ui
  logic        write_back, written, counts_saturated, count_valid, cleared;
  logic [31:0] count_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_back <= 1'b0;
    else write_back <= counted && record_checked;
  end

  mask_counts u_mask_counts (
    .clk, .rst,
    .write_back,
    .bank(load_bank),
    .slot_used, .slot_bin, .slot_count,
    .written,
    .saturated(counts_saturated),
    .clear(release_exposure),
    .cleared,
    .read(count_read),
    .read_address(count_address),
    .read_valid(count_valid),
    .read_data(count_data)
  );

  // failing-ui store
  logic        store_idle, storing;
  logic [9:0]  entries;
  logic [15:0] stored, not_stored;
  logic [35:0] store_word;

  mask_store u_mask_store (
    .clk, .rst,
    .start,
    .open(open_exposure),
    .bank(load_bank),
    .empty(release_exposure),
    .record_number(load_record),
    .record_start(load_start),
    .fail, .fail_index, .fail_regions, .fail_tau,
    .idle(store_idle),
    .storing,
    .entries,
    .stored, .not_stored,
    .read_entry(store_address),
    .read_data(store_word)
  );

  // The record is done once the last hit of the eyes is written, the hit
  // counts are written back and the queue of the store is empty.
  logic [6:0] end_delay;
  logic       record_active, eyes_written, counts_written, mask_finished;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) end_delay <= 7'd0;
    else if (start) end_delay <= 7'd0;
    else end_delay <= {end_delay[5:0], equalized_end};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      record_active <= 1'b0;
      eyes_written <= 1'b0;
      counts_written <= 1'b0;
      mask_finished <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      record_active <= 1'b1;
      eyes_written <= 1'b0;
      counts_written <= 1'b0;
      mask_finished <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (end_delay[6]) eyes_written <= 1'b1;
      if ((counted && !record_checked) || written) counts_written <= 1'b1;
      if (counts_written && store_idle) mask_finished <= 1'b1;
      if (record_active && eyes_written && mask_finished) begin
        record_active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // mask results, registered at this end; the record's counts are read after done
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mask_saturated <= 1'b0;
      mask_storing <= 1'b1;
      mask_entries <= '0;
      mask_cleared <= 1'b0;
      mask_count_valid <= 1'b0;
    end else begin
      if (start) mask_saturated <= 1'b0;
      else if (written) mask_saturated <= counts_saturated;
      mask_storing <= storing;
      mask_entries <= entries;
      mask_cleared <= cleared;
      mask_count_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    mask_uis <= uis_checked;
    mask_failing <= uis_failing;
    mask_stored <= stored;
    mask_not_stored <= not_stored;
    mask_count_data <= count_data;
    mask_store_data <= store_word;
  end

`include "amplitude_bins.svh"

endmodule
