module engine
  import sda_regs_pkg::*;
#(
  parameter logic [31:0] CHANNEL_BASE = CHANNEL_A_BASE,
  parameter logic [31:0] STORE_BASE = STORE_A_BASE
) (
  input  logic        clk,
  input  logic        rst_in,

  // full buffers from buffer_owner
  input  logic        full_valid,
  input  logic        full_buffer,
  input  logic [31:0] full_record,
  input  logic [47:0] full_start_time,
  input  logic [4:0]  full_flags,
  input  logic [11:0] full_blocks,
  output logic        full_take,
  output logic        release_buffer,

  // record buffer read port
  output logic        rd_en,
  output logic        rd_buffer,
  output logic [11:0] rd_addr,
  input  logic [63:0] rd_data,

  // register slave, engine domain
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [31:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  // The register request is taken into local registers first, so that the bus
  // from the bridge ends here. They load only on this engine's own request,
  // and the memories of the timestamps, the record log and the readout store
  // read from copies of their own. Every copy is kept, because synthesis would
  // otherwise merge identical registers, also across the two engines.
  logic        reg_req, reg_we;
  logic [31:0] reg_addr, reg_wdata;
  logic [11:0] ts_read_address;
  logic [3:0]  log_read_word;
  logic [13:0] store_read_address;
  logic [5:0]  mask_entry;
  logic [8:0]  mask_store_entry;
  logic [3:0]  header_select;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) reg_req <= 1'b0;
    else reg_req <= bus_req;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (bus_req) begin
      reg_we <= bus_we;
      reg_addr <= bus_addr;
      reg_wdata <= bus_wdata;
    end
  end

  (* keep *) always_ff @(posedge clk) if (bus_req) ts_read_address <= bus_addr[15:4];
  (* keep *) always_ff @(posedge clk) if (bus_req) log_read_word <= bus_addr[5:2];
  (* keep *) always_ff @(posedge clk) if (bus_req) store_read_address <= bus_addr[15:2];
  (* keep *) always_ff @(posedge clk) if (bus_req) mask_entry <= bus_addr[7:2];
  (* keep *) always_ff @(posedge clk) if (bus_req) mask_store_entry <= bus_addr[11:3];
  (* keep *) always_ff @(posedge clk) if (bus_req) header_select <= bus_addr[5:2];

  localparam int SETTINGS_WIDTH = 24 + 17 + 17 + 4 + 16 + 8 + 7 + 16 + 6 + 16 * 7 + 4 + 11 + 1;

  localparam logic [SETTINGS_WIDTH-1:0] RESET_SET = {
    RESET_UI_PERIOD[23:0], RESET_KP[16:0], RESET_KI[16:0], RESET_KI[27:24], RESET_NU_LIMIT[15:0],
    RESET_EDGE[7:0], RESET_EDGE[14:8], RESET_SETTLE[15:0], RESET_DECISION_PHASE[5:0],
    RESET_FFE_PRE[15:0], RESET_FFE_MAIN[15:0], RESET_FFE_POST[15:0], RESET_DFE1[15:0], RESET_DFE2[15:0],
    RESET_SLICER[15:0], RESET_AMPLITUDE[15:0], RESET_AMPLITUDE[19:16], RESET_EYE_RECORDS[10:0],
    RESET_MASK_CTRL[0]};

  typedef enum logic [2:0] {IDLE, TAKE, START, RUN, LOG, CHUNK_WAIT} state_t;
  typedef enum logic [1:0] {STORE_FREE, STORE_FILLING, STORE_FULL, STORE_SNAPSHOT} store_state_t;

  // settings sets
  logic [SETTINGS_WIDTH-1:0] stage_set, pending_set, active_set;
  logic        pending;
  logic [15:0] generation, pending_generation;
  logic        closing_seen;

  logic [23:0] ui_period;
  logic [16:0] kp, ki_mant;
  logic [3:0]  ki_exp;
  logic [15:0] nu_limit;
  logic signed [7:0]  edge_threshold;
  logic [6:0]  edge_hysteresis;
  logic [15:0] settle;
  logic [5:0]  decision_phase;
  logic signed [15:0] ffe_pre, ffe_main, ffe_post, dfe1, dfe2, slicer, amplitude_offset;
  logic [3:0]  amplitude_shift;
  logic [10:0] eye_records;
  logic        mask_enable;

  assign {ui_period, kp, ki_mant, ki_exp, nu_limit, edge_threshold, edge_hysteresis, settle,
          decision_phase, ffe_pre, ffe_main, ffe_post, dfe1, dfe2, slicer, amplitude_offset,
          amplitude_shift, eye_records, mask_enable} = active_set;

  // control registers
  logic        engine_enable;
  logic        ts_select, snapshot_request;
  logic        commit_write, store_release, log_pop;

  // record in progress
  state_t      state;
  logic [31:0] record_number;
  logic [47:0] record_start;
  logic [4:0]  record_flags;
  logic [11:0] record_blocks;
  logic        record_binned;
  logic        record_dropped;
  logic        front_done_seen, back_done_seen;
  logic signed [35:0] nu_carry, nu_start;
  logic [15:0] carry_generation;
  logic        carry_valid;

  // sweep state
  store_state_t store_state;
  logic        sweep_active, sweep_closing, sweep_due;
  logic [4:0]  sweep_chunk;
  logic [10:0] exposure;
  logic        sweep_wait_counted;
  logic [31:0] binned_total, last_binned;
  logic [5:0]  open_group;
  logic        open_group_used;
  logic [31:0] group_first [32];
  logic [5:0]  chunk_group [32];
  logic [31:0] chunk_saturated_flag, chunk_swept_flag, chunk_history;
  logic [31:0] chunk_last [32];
  logic [31:0] chunk_header_first [32];
  logic [31:0] chunk_count [32];
  logic [15:0] chunk_generation [32];
  logic [31:0] chunk_swept_at [32];

  // counters
  logic [31:0] records_processed, records_unbinned, sweep_waits, sweeps_done, records_skipped;

  // record log
  logic [3:0]  log_word;
  logic [31:0] log_value;
  logic [4:0]  log_count;
  logic [3:0]  log_head, log_tail;
  logic [31:0] log_memory [256];
  logic [31:0] log_read;
  logic        log_read_pending, log_read_empty;
  logic [31:0] log_dropped;
  logic        log_full, log_push, log_pop_now;

  // front
  logic        front_start, front_done;
  logic signed [35:0] nu_end;
  logic        nu_limited, locked;
  logic [15:0] ui_processed, crossing_count, extra_crossings, wide_errors;
  logic [31:0] tau_last;
  logic        block_valid, block_ready;
  logic [63:0] block_data;
  logic [11:0] block_index;
  logic [1:0]  ui_valid;
  logic        ui_ready;
  logic [1:0][31:0] ui_tau;
  logic [1:0][15:0] ui_index;
  logic        ui_last;
  logic [1:0]  cross_valid;
  logic [1:0][22:0] cross_time;
  logic [1:0]  cross_rising;
  logic [1:0][17:0] cross_error;

  // back
  logic        back_start, back_done;
  logic [1:0]  decision_valid, decision;
  logic        chunk_start, chunk_done, chunk_saturated;
  logic [18:0] store_rd_data;
  logic        snapshot_enable;
  logic [1:0]  eye_saturated;

  // mask sets and exposures
  logic        set_switch;
  logic        mask_request, mask_request_write, mask_host_pending, mask_host_done;
  logic        mask_busy, commit_waiting, commit_value;
  logic        close_write, release_write;
  logic [27:0] mask_write_limits, stage_limits, record_limits;
  logic [5:0]  limit_entry;
  logic [3:0]  limit_reading, limit_landing;
  logic [1:0][3:0] limit_flight;
  logic [3:0][27:0] mask_limits;
  logic        record_checked, checked_now, generation_match;
  logic        mask_bank, mask_frozen, clear_pending, close_due, close_by_host, close_by_generation;
  logic        restart_now, restart_seen, close_by_restart;
  logic        wait_counted, exposure_swap;
  logic [31:0] mask_close_waits;
  logic        mask_open, mask_release;
  logic [15:0] open_generation;
  logic        open_has_first, open_hit_saturated, open_count_saturated;
  logic [31:0] open_first, open_last, open_checked, open_unchecked;
  logic [47:0] open_uis, open_failing, open_not_stored;
  logic        open_checked_full, open_unchecked_full, open_uis_full, open_failing_full, open_not_stored_full;
  logic [15:0] open_stored;
  logic [31:0] frozen_header [16];
  logic [15:0] frozen_full;
  logic [31:0] header_view [16];
  logic [9:0]  frozen_entries;
  logic [31:0] header_word;
  logic        count_read, count_read_pending, count_valid;
  logic [8:0]  count_address;
  logic [31:0] count_word;
  logic        mask_read_pending, mask_read_word;
  logic [2:0]  mask_read_delay;
  logic [35:0] mask_entry_word;

  // mask results of the back
  logic [15:0] back_mask_uis, back_mask_failing, back_mask_stored, back_mask_not_stored;
  logic        back_mask_saturated, back_mask_storing, back_mask_cleared, back_count_valid;
  logic [9:0]  back_mask_entries;
  logic [31:0] back_count_data;
  logic [35:0] back_store_data;
  logic [15:0] mask_uis, mask_failing, mask_stored, mask_not_stored;
  logic        mask_saturated, mask_storing, mask_cleared;
  logic [9:0]  mask_entries;

  // crcs
  logic [31:0] decision_crc, tau_crc;
  logic [15:0] ui_emitted;

  // timestamps
  logic        record_ts;
  logic        ts_complete, ts_overflow;
  logic [12:0] ts_count;
  logic [31:0] ts_record;
  logic [35:0] ts_entry [2];
  logic [1:0][11:0] ts_address;
  logic [1:0][35:0] ts_data;
  logic [13:0] ts_total;
  logic        ts_read_wait, ts_read_pending, ts_read_word, ts_read_bank;
  logic        record_snapshot;

  // register decode
  logic [15:0] offset;
  logic        in_channel, in_store, in_timestamps, store_readable;
  logic        record_taken, ts_taken, snapshot_taken;
  logic        store_read, store_read_pending;
  logic [1:0]  store_read_delay;

  logic        record_buffer;
  assign rd_buffer = record_buffer;

  // Each unit takes the settings from a copy of its own, loaded every cycle
  // from the record's set. The set changes one cycle ahead of the start, so
  // every copy holds it when the start arrives, and the copies are kept apart
  // so that each can sit beside its unit.
  logic [11:0]        front_blocks;
  logic [23:0]        front_period;
  logic [16:0]        front_kp, front_ki_mant;
  logic [3:0]         front_ki_exp;
  logic [15:0]        front_nu_limit;
  logic signed [7:0]  front_threshold;
  logic [6:0]         front_hysteresis;
  logic signed [35:0] front_nu_start;

  (* keep *) always_ff @(posedge clk) begin
    front_blocks <= record_blocks;
    front_period <= ui_period;
    front_kp <= kp;
    front_ki_mant <= ki_mant;
    front_ki_exp <= ki_exp;
    front_nu_limit <= nu_limit;
    front_threshold <= edge_threshold;
    front_hysteresis <= edge_hysteresis;
    front_nu_start <= nu_start;
  end

  logic [23:0]        back_period;
  logic [5:0]         back_m, back_decision_phase;
  logic signed [15:0] back_ffe_pre, back_ffe_main, back_ffe_post, back_dfe1, back_dfe2, back_slicer;
  logic signed [15:0] back_amplitude_offset;
  logic [3:0]         back_amplitude_shift;
  logic [15:0]        back_settle;
  logic               back_binned, back_snapshot;

  (* keep *) always_ff @(posedge clk) begin
    back_period <= ui_period;
    back_m <= record_number[5:0];
    back_decision_phase <= decision_phase;
    back_ffe_pre <= ffe_pre;
    back_ffe_main <= ffe_main;
    back_ffe_post <= ffe_post;
    back_dfe1 <= dfe1;
    back_dfe2 <= dfe2;
    back_slicer <= slicer;
    back_amplitude_offset <= amplitude_offset;
    back_amplitude_shift <= amplitude_shift;
    back_settle <= settle;
    back_binned <= record_binned;
    back_snapshot <= snapshot_enable;
  end

  logic               back_mask_checked, back_mask_bank;
  logic [3:0][27:0]   back_mask_limits;
  logic [31:0]        back_mask_record;
  logic [47:0]        back_mask_start;

  (* keep *) always_ff @(posedge clk) begin
    back_mask_checked <= record_checked;
    back_mask_limits <= mask_limits;
    back_mask_record <= record_number;
    back_mask_start <= record_start;
    back_mask_bank <= mask_bank;
  end

  engine_front u_front (
    .clk, .rst_in,
    .start(front_start),
    .record_blocks(front_blocks),
    .ui_period(front_period), .kp(front_kp), .ki_mant(front_ki_mant), .ki_exp(front_ki_exp),
    .nu_limit(front_nu_limit),
    .edge_threshold(front_threshold), .edge_hysteresis(front_hysteresis),
    .nu_start(front_nu_start),
    .done(front_done), .nu_end, .nu_limited, .locked,
    .ui_processed, .crossing_count, .extra_crossings, .wide_errors, .tau_last,
    .rd_en, .rd_addr, .rd_data,
    .block_valid, .block_ready, .block_data, .block_index,
    .ui_valid, .ui_ready, .ui_tau, .ui_index, .ui_last,
    .cross_valid, .cross_time, .cross_rising, .cross_error
  );

  engine_back u_back (
    .clk, .rst_in,
    .start(back_start),
    .ui_period(back_period),
    .record_m(back_m),
    .decision_phase(back_decision_phase),
    .ffe_pre(back_ffe_pre), .ffe_main(back_ffe_main), .ffe_post(back_ffe_post),
    .dfe1(back_dfe1), .dfe2(back_dfe2), .slicer(back_slicer),
    .amplitude_offset(back_amplitude_offset), .amplitude_shift(back_amplitude_shift), .settle(back_settle),
    .bin_enable(back_binned),
    .done(back_done),
    .block_valid, .block_ready, .block_data, .block_index,
    .ui_valid, .ui_ready, .ui_tau, .ui_index, .ui_last,
    .decision_valid, .decision,
    .chunk_start, .chunk(sweep_chunk), .chunk_done, .chunk_saturated,
    .store_rd_en(store_read), .store_rd_addr(store_read_address), .store_rd_data,
    .snapshot_enable(back_snapshot),
    .eye_saturated,
    .mask_checked(back_mask_checked),
    .mask_limits(back_mask_limits),
    .mask_record(back_mask_record),
    .mask_start(back_mask_start),
    .mask_bank(back_mask_bank),
    .mask_open,
    .mask_release,
    .mask_uis(back_mask_uis),
    .mask_failing(back_mask_failing),
    .mask_stored(back_mask_stored),
    .mask_not_stored(back_mask_not_stored),
    .mask_saturated(back_mask_saturated),
    .mask_storing(back_mask_storing),
    .mask_entries(back_mask_entries),
    .mask_cleared(back_mask_cleared),
    .mask_count_read(count_read),
    .mask_count_address(count_address),
    .mask_count_valid(back_count_valid),
    .mask_count_data(back_count_data),
    // The frozen bank joins the entry after the request's own cycle, because a
    // swap in that cycle still lets the read through.
    .mask_store_address({!mask_bank, mask_store_entry}),
    .mask_store_data(back_store_data)
  );

  // The start reaches every register of a unit that a record clears, so each
  // unit and the crcs have a copy of their own, kept apart.
  logic crc_clear;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) front_start <= 1'b0;
    else front_start <= state == START;
  end

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) back_start <= 1'b0;
    else back_start <= state == START;
  end

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) crc_clear <= 1'b0;
    else crc_clear <= state == START;
  end

  // unit outputs, registered at this end
  logic               front_finished, back_finished, chunk_finished, chunk_flagged;
  logic [1:0]         eyes_saturated;
  logic [18:0]        store_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      front_finished <= 1'b0;
      back_finished <= 1'b0;
      chunk_finished <= 1'b0;
      eyes_saturated <= 2'b00;
    end else begin
      front_finished <= front_done;
      back_finished <= back_done;
      chunk_finished <= chunk_done;
      eyes_saturated <= eye_saturated;
    end
  end

  always_ff @(posedge clk) begin
    chunk_flagged <= chunk_saturated;
    store_word <= store_rd_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mask_storing <= 1'b1;
      mask_cleared <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      mask_storing <= back_mask_storing;
      mask_cleared <= back_mask_cleared;
      count_valid <= back_count_valid;
    end
  end

  always_ff @(posedge clk) begin
    mask_uis <= back_mask_uis;
    mask_failing <= back_mask_failing;
    mask_stored <= back_mask_stored;
    mask_not_stored <= back_mask_not_stored;
    mask_saturated <= back_mask_saturated;
    mask_entries <= back_mask_entries;
    count_word <= back_count_data;
    mask_entry_word <= back_store_data;
  end

  // crc of decisions and phases
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic bit_in);
    return (crc >> 1) ^ ((crc[0] ^ bit_in) ? 32'hEDB88320 : 32'h0);
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 32; i++) value = crc_step(value, data[i]);
    return value;
  endfunction

  // The crc is linear, so one word advances the register by a fixed matrix and adds a term of
  // the data alone. Both are written as rows of constant masks, which synthesis maps to
  // balanced xor trees, where the unrolled bit steps gave a chain twenty levels deep.
  function automatic logic [32*32-1:0] advance_rows(input int words);
    logic [32*32-1:0] rows;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      logic [31:0] column;
      column = 32'd1 << i;
      for (int w = 0; w < words; w++) column = crc_word(column, 32'd0);
      for (int j = 0; j < 32; j++) rows[32 * j + i] = column[j];
    end
    return rows;
  endfunction

  function automatic logic [32*64-1:0] term_rows(input int words);
    logic [32*64-1:0] rows;
    rows = '0;
    for (int i = 0; i < 32 * words; i++) begin
      logic [31:0] column;
      column = crc_word(32'd0, 32'd1 << (i % 32));
      if (words == 2 && i < 32) column = crc_word(column, 32'd0);
      for (int j = 0; j < 32; j++) rows[64 * j + i] = column[j];
    end
    return rows;
  endfunction

  localparam logic [32*32-1:0] ADVANCE_ONE = advance_rows(1);
  localparam logic [32*32-1:0] ADVANCE_TWO = advance_rows(2);
  localparam logic [32*64-1:0] TERM_ONE = term_rows(1);
  localparam logic [32*64-1:0] TERM_TWO = term_rows(2);

  // The emitted uis and the decisions are taken into registers before the crcs,
  // because they come from the other units. The record log reads the crcs only
  // after the record has ended.
  logic             emitted_take, emitted_pair, term_valid, term_pair;
  logic [1:0][31:0] emitted_tau;
  logic [31:0]      term;
  logic [1:0]       decided_valid, decided;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      emitted_take <= 1'b0;
      term_valid <= 1'b0;
      decided_valid <= 2'b00;
    end else begin
      emitted_take <= ui_ready && ui_valid[0] && !crc_clear;
      term_valid <= emitted_take && !crc_clear;
      decided_valid <= crc_clear ? 2'b00 : decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    emitted_pair <= ui_valid[1];
    emitted_tau <= ui_tau;
    decided <= decision;
    term_pair <= emitted_pair;
    for (int j = 0; j < 32; j++)
      term[j] <= emitted_pair ? ^(TERM_TWO[64 * j +: 64] & emitted_tau) : ^(TERM_ONE[64 * j +: 32] & emitted_tau[0]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decision_crc <= 32'hFFFFFFFF;
      tau_crc <= 32'hFFFFFFFF;
      ui_emitted <= '0;
    end else if (crc_clear) begin
      decision_crc <= 32'hFFFFFFFF;
      tau_crc <= 32'hFFFFFFFF;
      ui_emitted <= '0;
    end else begin
      if (decided_valid[0]) begin
        decision_crc <= decided_valid[1] ? crc_step(crc_step(decision_crc, decided[0]), decided[1])
                                         : crc_step(decision_crc, decided[0]);
      end
      if (term_valid) begin
        for (int j = 0; j < 32; j++)
          tau_crc[j] <= term[j] ^ (term_pair ? ^(ADVANCE_TWO[32 * j +: 32] & tau_crc) : ^(ADVANCE_ONE[32 * j +: 32] & tau_crc));
        ui_emitted <= ui_emitted + (term_pair ? 16'd2 : 16'd1);
      end
    end
  end

  // sweep scheduling
  assign sweep_due = !sweep_active && (exposure >= eye_records || pending);

  // results of the record, taken from the front's registers once it is done
  logic [31:0]        result_nu_end;
  logic               result_nu_limited, result_locked;
  logic [15:0]        result_processed, result_crossings, result_extra, result_wide;
  logic [31:0]        result_tau_last;

  always_ff @(posedge clk) begin
    if (state == RUN && front_finished) begin
      result_nu_end <= nu_end[35:4];
      result_nu_limited <= nu_limited;
      result_locked <= locked;
      result_processed <= ui_processed;
      result_crossings <= crossing_count;
      result_extra <= extra_crossings;
      result_wide <= wide_errors;
      result_tau_last <= tau_last;
    end
  end

  // record log entry, selected in two halves into registers of their own and joined a cycle
  // later. A single select crossed the channel's half twice, from the state register to the
  // results and back to the log, and missed the engine clock in a full-device run.
  logic [31:0] log_part_record, log_part_result;

  always_ff @(posedge clk) begin
    log_part_record <= 32'h0;
    unique case (log_word)
      4'd0: log_part_record <= record_number;
      4'd1: log_part_record <= record_start[31:0];
      4'd2: log_part_record <= {generation, record_start[47:32]};
      4'd3: log_part_record <= {21'b0,
                                record_snapshot,
                                record_ts,
                                record_binned && !record_dropped,
                                result_nu_limited && !record_dropped,
                                result_locked && !record_dropped,
                                record_flags[4], record_flags[3], record_flags[2], record_flags[1], record_flags[0],
                                !record_dropped};
      default: ;
    endcase

    log_part_result <= 32'h0;
    if (!record_dropped) begin
      unique case (log_word)
        4'd4: log_part_result <= {ui_emitted, result_processed};
        4'd5: log_part_result <= {result_extra, result_crossings};
        4'd6: log_part_result <= {16'h0, result_wide};
        4'd7: log_part_result <= result_nu_end;
        4'd8: log_part_result <= ~decision_crc;
        4'd9: log_part_result <= ~tau_crc;
        4'd10: log_part_result <= result_tau_last;
        default: ;
      endcase
    end
  end

  assign log_value = log_part_record | log_part_result;

  // The words of an entry reach the block ram through registers. An entry is
  // kept or dropped as a whole, on the state of the log at its first word,
  // because a pop in the middle of the entry would otherwise let only its
  // later words in. It is counted as its last word is written.
  logic        log_keep, log_keep_now, log_write;
  logic [7:0]  log_write_address;
  logic [31:0] log_write_data, log_read_data;

  assign log_full = log_count == 5'd16;
  assign log_keep_now = log_word == 4'd0 ? !log_full : log_keep;
  assign log_pop_now = log_pop && log_count != 5'd0;

  logic [7:0] log_stage_address;
  logic       log_stage_write, log_stage_push;

  always_ff @(posedge clk) begin
    if (state == LOG && log_word == 4'd0) log_keep <= !log_full;
    log_stage_address <= {log_tail, log_word};
    log_write_address <= log_stage_address;
    log_write_data <= log_value;
    if (log_write) log_memory[log_write_address] <= log_write_data;
    log_read <= log_memory[{log_head, log_read_word}];
    log_read_data <= log_read;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      log_write <= 1'b0;
      log_push <= 1'b0;
      log_stage_write <= 1'b0;
      log_stage_push <= 1'b0;
      log_head <= '0;
      log_tail <= '0;
      log_count <= '0;
      log_dropped <= '0;
    end else begin
      log_stage_write <= state == LOG && log_keep_now;
      log_stage_push <= state == LOG && log_word == 4'd15 && log_keep_now;
      log_write <= log_stage_write;
      log_push <= log_stage_push;
      if (log_push) log_tail <= log_tail + 4'd1;
      if (state == LOG && log_word == 4'd15 && !log_keep_now) log_dropped <= log_dropped + 32'd1;
      if (log_pop_now) log_head <= log_head + 4'd1;
      log_count <= log_count + {4'b0, log_push} - {4'b0, log_pop_now};
    end
  end

  // timestamp entries, lane 0 is the earlier crossing, registered at this end
  // and again ahead of the block rams
  // error / 8 saturated to 12 bits, from the sign and the bits above the result
  function automatic logic [11:0] error_s47(input logic [17:3] error);
    if (!error[17] && error[16:14] != 3'b000) return 12'h7FF;
    if (error[17] && error[16:14] != 3'b111) return 12'h800;
    return error[14:3];
  endfunction

  // 7168 is 7 x 1024, so the compares with it need only the bits from 10 up
  localparam int TS_ENTRIES = 7168;

  if (TS_ENTRIES % 1024 != 0) begin : g_ts_entries_check
    $error("engine: the timestamp compares need a multiple of 1024 entries");
  end

  function automatic logic ts_below(input logic [12:10] entry);
    return entry < 3'(TS_ENTRIES / 1024);
  endfunction

  logic [1:0]       crossing_valid;
  logic [1:0][22:0] crossing_time;
  logic [1:0]       crossing_rising;
  logic [1:0][17:0] crossing_error;
  logic [1:0]       ts_write_next;
  logic [1:0][11:0] ts_address_next;
  logic [1:0][35:0] ts_data_next;
  logic [35:0]      ts_word_even, ts_word_odd;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) crossing_valid <= 2'b00;
    else crossing_valid <= cross_valid;
  end

  always_ff @(posedge clk) begin
    crossing_time <= cross_time;
    crossing_rising <= cross_rising;
    crossing_error <= cross_error;
  end

  always_comb begin
    ts_write_next = '0;
    ts_address_next = '0;
    ts_data_next = '0;
    for (int lane = 0; lane < 2; lane++) begin
      logic [12:0] entry;
      logic [17:3] error;
      entry = ts_count + ((lane == 1 && crossing_valid[0]) ? 13'd1 : 13'd0);
      error = 15'(crossing_error[lane] >> 3);
      ts_entry[lane] = {crossing_rising[lane], crossing_time[lane], error_s47(error)};
      if (record_ts && crossing_valid[lane] && ts_below(entry[12:10])) begin
        ts_write_next[entry[0]] = 1'b1;
        ts_address_next[entry[0]] = entry[12:1];
        ts_data_next[entry[0]] = ts_entry[lane];
      end
    end
  end

  // Each bank is seven block rams of 512 entries, and each block ram output
  // is registered on its own before the word is chosen, because a block ram
  // output without its own register settles late in the cycle.
  logic [1:0][6:0][35:0]  ts_part_word;

  always_ff @(posedge clk) begin
    ts_address <= ts_address_next;
    ts_data <= ts_data_next;
  end

  for (genvar b = 0; b < 2; b++) begin : g_ts_bank
    for (genvar k = 0; k < 7; k++) begin : g_part
      logic [35:0] entries [512];
      logic [35:0] read_word;
      logic        write_part;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) write_part <= 1'b0;
        else write_part <= ts_write_next[b] && ts_address_next[b][11:9] == 3'(k);
      end

      always_ff @(posedge clk) begin
        if (write_part) entries[ts_address[b][8:0]] <= ts_data[b];
        read_word <= entries[ts_read_address[8:0]];
        ts_part_word[b][k] <= read_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    ts_word_even <= ts_part_word[0][ts_read_address[11:9]];
    ts_word_odd <= ts_part_word[1][ts_read_address[11:9]];
  end

  assign ts_total = {1'b0, ts_count} + {13'b0, crossing_valid[0]} + {13'b0, crossing_valid[1]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ts_count <= '0;
      ts_overflow <= 1'b0;
    end else if (state == TAKE && ts_select) begin
      ts_count <= '0;
      ts_overflow <= 1'b0;
    end else if (record_ts) begin
      if (ts_total[13] || !ts_below(ts_total[12:10]) && ts_total[9:0] != 10'd0) begin
        ts_count <= 13'(TS_ENTRIES);
        ts_overflow <= 1'b1;
      end else begin
        ts_count <= ts_total[12:0];
      end
    end
  end

  // The chunks swept between two binned records form one group, and the first
  // of those records is kept once for the group. A group entry is reused only
  // after 32 later groups have closed, and each needs a chunk swept in between,
  // so the group of a chunk stays readable until the chunk is swept again. A
  // chunk never swept belongs to group 0, the one open after reset.
  logic [5:0]  swept_group;
  logic        swept_seen, group_closing, chunk_swept;
  logic [31:0] swept_first, swept_at;

  assign group_closing = state == START && record_binned && open_group_used;
  assign chunk_swept = state == CHUNK_WAIT && chunk_finished;

  always_ff @(posedge clk) begin
    if (group_closing) group_first[open_group[4:0]] <= record_number;
    if (chunk_swept) chunk_group[sweep_chunk] <= open_group;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open_group <= 6'd0;
      open_group_used <= 1'b1;
    end else if (group_closing) begin
      open_group <= open_group + 6'd1;
      open_group_used <= 1'b0;
    end else if (chunk_swept) begin
      open_group_used <= 1'b1;
    end
  end

  // The header terms of the chunk are read into registers while it is swept,
  // two stages deep, because they come from distributed RAM indexed by the
  // chunk. A chunk runs for more than a hundred cycles with its number, the
  // groups and the counts unchanged, which the check below holds to.
  always_ff @(posedge clk) begin
    swept_seen <= chunk_history[sweep_chunk];
    swept_group <= chunk_history[sweep_chunk] ? chunk_group[sweep_chunk] : 6'd0;
    swept_first <= group_first[swept_group[4:0]];
    swept_at <= chunk_history[sweep_chunk] ? chunk_swept_at[sweep_chunk] : 32'd0;
  end

`ifndef SYNTHESIS
  // the first record of every chunk kept directly, to check the groups against
  logic [31:0] shadow_first [32];
  logic [31:0] shadow_pending;
  int          chunk_cycles;

  always @(posedge clk or posedge rst) begin
    if (rst) chunk_cycles <= 0;
    else begin
      chunk_cycles <= state == CHUNK_WAIT ? chunk_cycles + 1 : 0;
      if (chunk_swept && chunk_cycles < 3)
        $error("engine: chunk %0d swept %0d cycles after its start, before its header terms were read",
               sweep_chunk, chunk_cycles);
    end
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      shadow_pending <= '1;
      for (int c = 0; c < 32; c++) shadow_first[c] <= '0;
    end else if (state == START && record_binned) begin
      for (int c = 0; c < 32; c++) if (shadow_pending[c]) shadow_first[c] <= record_number;
      shadow_pending <= '0;
    end else if (chunk_swept) begin
      shadow_pending[sweep_chunk] <= 1'b1;
      if ((swept_group != open_group ? swept_first : swept_seen ? chunk_header_first[sweep_chunk] : 32'd0)
          != shadow_first[sweep_chunk])
        $error("engine: chunk %0d first record from its group differs from the direct count", sweep_chunk);
    end
  end
`endif

  // chunk headers, one chunk written at a time
  always_ff @(posedge clk) begin
    if (chunk_swept) begin
      if (swept_group != open_group) chunk_header_first[sweep_chunk] <= swept_first;
      else if (!swept_seen) chunk_header_first[sweep_chunk] <= '0;
      chunk_last[sweep_chunk] <= last_binned;
      chunk_count[sweep_chunk] <= binned_total - swept_at;
      chunk_generation[sweep_chunk] <= generation;
      chunk_swept_at[sweep_chunk] <= binned_total;
    end
  end

  // mask sets; the current set's limits of the record's four time bins are
  // read in the four cycles from START and land three cycles later, well
  // before the back takes them at the end of its setup
  logic [2:0] limit_after;

  assign limit_reading = {limit_after, state == START};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      limit_after <= 3'b000;
      limit_flight <= '0;
      limit_landing <= 4'b0000;
    end else begin
      limit_after <= limit_reading[2:0];
      limit_flight <= {limit_flight[0], limit_reading};
      limit_landing <= limit_flight[1];
    end
  end

  // the eye instants in phase order, as the back's lanes take them: m, m + 21
  // and m + 42 below 22, m + 42 first from 22, m + 21 first from 43. They are
  // registered from the record number, which is loaded in IDLE and so has
  // been steady for a cycle when the reads begin in START.
  logic [5:0] instant_entry [3];

  function automatic logic [5:0] instant_of(input logic [5:0] m, input logic [1:0] k);
    logic [5:0] step [3];
    if (m < 6'd22) step = '{6'd0, 6'd21, 6'd42};
    else if (m < 6'd43) step = '{6'd42, 6'd0, 6'd21};
    else step = '{6'd21, 6'd42, 6'd0};
    return m + step[k];
  endfunction

  always_ff @(posedge clk)
    for (int k = 0; k < 3; k++) instant_entry[k] <= instant_of(record_number[5:0], 2'(k));

  always_comb begin
    limit_entry = decision_phase;
    if (limit_reading[0]) limit_entry = instant_entry[0];
    else if (limit_reading[1]) limit_entry = instant_entry[1];
    else if (limit_reading[2]) limit_entry = instant_entry[2];
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    for (int k = 0; k < 3; k++)
      if (!rst && limit_reading[k] && instant_entry[k] != instant_of(record_number[5:0], 2'(k)))
        $error("engine: registered eye instant %0d differs from the record number's", k);
`endif

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) if (limit_landing[i]) mask_limits[i] <= record_limits;
  end

  mask_sets u_mask_sets (
    .clk, .rst,
    .host_request(mask_request),
    .host_write(mask_request_write),
    .host_entry(mask_entry),
    .host_limits(mask_write_limits),
    .host_done(mask_host_done),
    .stage_limits,
    .busy(mask_busy),
    .commit(commit_write),
    .switch_set(set_switch),
    .record_read(|limit_reading),
    .record_entry(limit_entry),
    .record_limits
  );

  // mask exposures
  logic [48:0] next_uis, next_failing, next_not_stored;

  // Take decisions. They are registered in the idle cycle before the take from
  // the values that the take cycle will see, because their enables reach
  // several hundred registers. A commit of the take cycle is known only in
  // that cycle, so it gates the registered terms there.
  logic take_ahead, free_ahead, close_ahead, switch_ahead;
  logic switch_taken, swap_close, swap_switch;
  logic wait_close, wait_switch, close_wait;

  assign take_ahead = state == IDLE && engine_enable && full_valid && !full_flags[0] && !full_flags[1];
  assign free_ahead = !mask_frozen && !(clear_pending && !mask_cleared);
  // the record numbers restart at 0 after a capture reset
  assign close_ahead = close_due || close_write || (open_has_first && full_record <= open_last);
  assign switch_ahead = (pending || commit_write) && closing_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      record_taken <= 1'b0;
      restart_now <= 1'b0;
      switch_taken <= 1'b0;
      swap_close <= 1'b0;
      swap_switch <= 1'b0;
      wait_close <= 1'b0;
      wait_switch <= 1'b0;
    end else begin
      record_taken <= take_ahead;
      restart_now <= take_ahead && open_has_first && full_record <= open_last;
      switch_taken <= take_ahead && switch_ahead;
      swap_close <= take_ahead && free_ahead && close_ahead;
      swap_switch <= take_ahead && free_ahead && switch_ahead;
      wait_close <= take_ahead && !free_ahead && close_ahead;
      wait_switch <= take_ahead && !free_ahead && switch_ahead;
    end
  end

  assign set_switch = switch_taken && !commit_write;
  assign exposure_swap = swap_close || (swap_switch && !commit_write);
  // a close written in the take cycle is seen from the next take
  assign close_wait = wait_close || (wait_switch && !commit_write);

`ifndef SYNTHESIS
  // the registered decisions against the take cycle's own values
  logic take_check, switch_check, restart_check, close_check;

  assign take_check = state == TAKE && !record_flags[0] && !record_flags[1];
  assign switch_check = take_check && pending && closing_seen && !commit_write;
  assign restart_check = take_check && open_has_first && record_number <= open_last;
  assign close_check = take_check && (close_due || switch_check || restart_check);

  always @(posedge clk)
    if (!rst && (record_taken != take_check || set_switch != switch_check || restart_now != restart_check
                 || exposure_swap != (close_check && !mask_frozen && !clear_pending)
                 || close_wait != (close_check && (mask_frozen || clear_pending))))
      $error("engine: take decision %b %b %b %b %b differs from the take cycle's %b %b %b %b %b",
             record_taken, set_switch, restart_now, exposure_swap, close_wait, take_check, switch_check,
             restart_check, close_check && !mask_frozen && !clear_pending, close_check && (mask_frozen || clear_pending));
`endif

  assign checked_now = record_binned && mask_enable && generation_match && !restart_seen;

  // The generations are compared in the take cycle with the values that they
  // take there, since checked_now is only used in the start cycle after it.
  // A swap gives the open exposure the take's own generation.
  always_ff @(posedge clk)
    generation_match <= exposure_swap || (set_switch ? pending_generation : generation) == open_generation;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && state == START && generation_match != (generation == open_generation))
      $error("engine: generation compare made in the take cycle differs from the start cycle's");
`endif

  // The counts wrap, and a sticky flag of each marks it saturated. The header
  // read returns the largest value for a flagged word, so no count needs a
  // saturating adder.
  assign next_uis = {1'b0, open_uis} + 49'(mask_uis);
  assign next_failing = {1'b0, open_failing} + 49'(mask_failing);
  assign next_not_stored = {1'b0, open_not_stored} + 49'(mask_not_stored);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mask_bank <= 1'b0;
      mask_frozen <= 1'b0;
      clear_pending <= 1'b1;
      close_due <= 1'b0;
      close_by_host <= 1'b0;
      close_by_generation <= 1'b0;
      close_by_restart <= 1'b0;
      restart_seen <= 1'b0;
      wait_counted <= 1'b0;
      mask_close_waits <= '0;
      mask_open <= 1'b0;
      mask_release <= 1'b0;
      record_checked <= 1'b0;
      open_generation <= '0;
    end else begin
      mask_open <= exposure_swap;
      mask_release <= release_write && mask_frozen;

      if (mask_cleared) clear_pending <= 1'b0;
      if (release_write && mask_frozen) begin
        mask_frozen <= 1'b0;
        clear_pending <= 1'b1;
      end

      // The close is done at the take of a processed record when the other
      // bank is free; otherwise it stays due and the record stays in the
      // open exposure.
      if (exposure_swap) begin
        mask_bank <= !mask_bank;
        mask_frozen <= 1'b1;
        close_due <= close_write;
        close_by_host <= close_write;
        close_by_generation <= 1'b0;
        close_by_restart <= 1'b0;
        restart_seen <= 1'b0;
        wait_counted <= 1'b0;
        open_generation <= set_switch ? pending_generation : generation;
      end else if (close_wait) begin
        close_due <= 1'b1;
        if (close_write) close_by_host <= 1'b1;
        if (set_switch) close_by_generation <= 1'b1;
        if (restart_now) begin
          close_by_restart <= 1'b1;
          restart_seen <= 1'b1;
        end
        if (!wait_counted) begin
          mask_close_waits <= mask_close_waits + 32'd1;
          wait_counted <= 1'b1;
        end
      end else if (close_write) begin
        close_due <= 1'b1;
        close_by_host <= 1'b1;
      end

      if (state == START) record_checked <= checked_now;
    end
  end

  // frozen header
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frozen_header[0] <= '0;
      frozen_header[1] <= '0;
      frozen_header[2] <= '0;
      frozen_header[3] <= '0;
    end else if (exposure_swap) begin
      frozen_header[0] <= open_first;
      frozen_header[1] <= open_last;
      frozen_header[2] <= open_checked;
      frozen_header[3] <= open_unchecked;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frozen_header[4] <= '0;
      frozen_header[5] <= '0;
      frozen_header[6] <= '0;
      frozen_header[7] <= '0;
      frozen_header[8] <= '0;
      frozen_header[13] <= '0;
      frozen_header[14] <= '0;
      frozen_header[15] <= '0;
      frozen_full <= '0;
      frozen_entries <= '0;
    end else if (exposure_swap) begin
      frozen_header[4] <= {11'b0, close_by_restart || restart_now, close_by_generation || set_switch, close_by_host,
                           open_count_saturated, open_hit_saturated, open_generation};
      frozen_header[5] <= open_uis[31:0];
      frozen_header[6] <= {16'b0, open_uis[47:32]};
      frozen_header[13] <= {6'b0, mask_entries, open_stored};

      // every checked ui has four checked samples, so the samples total is
      // four times the uis total, saturated as if it were summed on its own
      frozen_full <= {3'b000, {2{open_not_stored_full}}, {2{open_failing_full}},
                      {2{open_uis_full || open_uis[47:46] != 2'b00}}, {2{open_uis_full}},
                      1'b0, open_unchecked_full, open_checked_full, 2'b00};
      frozen_entries <= mask_entries;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frozen_header[9] <= '0;
      frozen_header[10] <= '0;
      frozen_header[11] <= '0;
      frozen_header[12] <= '0;
    end else if (exposure_swap) begin
      frozen_header[9] <= open_failing[31:0];
      frozen_header[10] <= {16'b0, open_failing[47:32]};
      frozen_header[11] <= open_not_stored[31:0];
      frozen_header[12] <= {16'b0, open_not_stored[47:32]};
    end
  end

  // The open exposure's counts are cleared by the reset and at the swap alike,
  // which never meets a record start or a record's write-back.
  always_ff @(posedge clk) begin
    if (rst || exposure_swap) begin
      open_has_first <= 1'b0;
      open_checked_full <= 1'b0;
      open_unchecked_full <= 1'b0;
      open_first <= '0;
      open_last <= '0;
      open_checked <= '0;
      open_unchecked <= '0;
    end else if (state == START) begin
      if (checked_now) begin
        if (!open_has_first) open_first <= record_number;
        open_has_first <= 1'b1;
        open_last <= record_number;
        open_checked <= open_checked + 32'd1;
        if (open_checked == 32'hFFFFFFFE) open_checked_full <= 1'b1;
      end else begin
        open_unchecked <= open_unchecked + 32'd1;
        if (open_unchecked == 32'hFFFFFFFE) open_unchecked_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || exposure_swap) begin
      open_hit_saturated <= 1'b0;
      open_count_saturated <= 1'b0;
      open_uis_full <= 1'b0;
      open_failing_full <= 1'b0;
      open_not_stored_full <= 1'b0;
      open_uis <= '0;
      open_failing <= '0;
      open_not_stored <= '0;
      open_stored <= '0;
    end else begin
      if (state == START && (checked_now ? open_checked == 32'hFFFFFFFE : open_unchecked == 32'hFFFFFFFE))
        open_count_saturated <= 1'b1;

      // the checked record's totals, once the back is done with it
      if (state == LOG && log_word == 4'd0 && !record_dropped && record_checked) begin
        open_uis <= next_uis[47:0];
        open_failing <= next_failing[47:0];
        open_not_stored <= next_not_stored[47:0];
        open_stored <= open_stored + mask_stored;
        if (next_uis[48]) open_uis_full <= 1'b1;
        if (next_failing[48]) open_failing_full <= 1'b1;
        if (next_not_stored[48]) open_not_stored_full <= 1'b1;
        if (mask_saturated) open_hit_saturated <= 1'b1;
        if (next_uis[48:46] != 3'b000 || next_failing[48] || next_failing[47:0] == '1
            || next_not_stored[48] || next_not_stored[47:0] == '1)
          open_count_saturated <= 1'b1;
      end
    end
  end

  // record fields, the committed settings and the carried loop state, each
  // read only after its valid (state, pending, carry_valid)
  always_ff @(posedge clk) begin
    if (commit_write) begin
      pending_set <= stage_set;
      if (!pending) pending_generation <= generation + 16'd1;
    end

    if (state == IDLE && engine_enable && full_valid) begin
      record_buffer <= full_buffer;
      record_number <= full_record;
      record_start <= full_start_time;
      record_flags <= full_flags;
      record_blocks <= full_blocks;
    end

    if (state == RUN && (front_done_seen || front_finished) && (back_done_seen || back_finished)) begin
      nu_carry <= nu_end;
      carry_generation <= generation;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) active_set <= RESET_SET;
    else if (set_switch) active_set <= pending_set;
  end

  // record control
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      full_take <= 1'b0;
      release_buffer <= 1'b0;
      chunk_start <= 1'b0;
      record_binned <= 1'b0;
      record_dropped <= 1'b0;
      front_done_seen <= 1'b0;
      back_done_seen <= 1'b0;
      nu_start <= '0;
      carry_valid <= 1'b0;
      pending <= 1'b0;
      closing_seen <= 1'b0;
      generation <= '0;
      store_state <= STORE_FREE;
      sweep_active <= 1'b0;
      sweep_closing <= 1'b0;
      sweep_chunk <= '0;
      exposure <= '0;
      sweep_wait_counted <= 1'b0;
      binned_total <= '0;
      last_binned <= '0;
      chunk_saturated_flag <= '0;
      chunk_swept_flag <= '0;
      chunk_history <= '0;
      records_processed <= '0;
      records_unbinned <= '0;
      sweep_waits <= '0;
      sweeps_done <= '0;
      records_skipped <= '0;
      log_word <= '0;
      snapshot_enable <= 1'b0;
      record_ts <= 1'b0;
      record_snapshot <= 1'b0;
      ts_complete <= 1'b0;
      ts_record <= '0;
    end else begin
      full_take <= 1'b0;
      release_buffer <= 1'b0;
      chunk_start <= 1'b0;

      if (store_release && (store_state == STORE_FULL || store_state == STORE_SNAPSHOT)) begin
        store_state <= STORE_FREE;
        chunk_swept_flag <= '0;
      end

      // one count for each spell of a due sweep that meets a held store
      if (!sweep_due) begin
        sweep_wait_counted <= 1'b0;
      end else if (store_state != STORE_FREE && !sweep_wait_counted) begin
        sweep_waits <= sweep_waits + 32'd1;
        sweep_wait_counted <= 1'b1;
      end

      if (commit_write)
        pending <= 1'b1;

      unique case (state)
        // A due sweep leaves a free store to a waiting snapshot request, which
        // the next record takes. Sweeps that keep falling due would otherwise
        // hold the store at every take and starve the request.
        IDLE: begin
          if (engine_enable && full_valid) begin
            full_take <= 1'b1;
            state <= TAKE;
          end else if (engine_enable
                       && (sweep_active || (sweep_due && store_state == STORE_FREE && !snapshot_request))) begin
            if (!sweep_active) begin
              sweep_active <= 1'b1;
              sweep_closing <= pending;
              sweep_chunk <= '0;
              exposure <= '0;
              store_state <= STORE_FILLING;
            end
            chunk_start <= 1'b1;
            state <= CHUNK_WAIT;
          end
        end

        TAKE: begin
          log_word <= '0;
          if (record_flags[0] || record_flags[1]) begin
            record_dropped <= 1'b1;
            record_binned <= 1'b0;
            record_ts <= 1'b0;
            carry_valid <= 1'b0;
            records_skipped <= records_skipped + 32'd1;
            state <= LOG;
          end else begin
            record_dropped <= 1'b0;
            if (set_switch) begin
              generation <= pending_generation;
              pending <= 1'b0;
              closing_seen <= 1'b0;
              nu_start <= '0;
            end else begin
              nu_start <= (carry_valid && carry_generation == generation) ? nu_carry : '0;
            end
            // A record taken while the new generation waits for a commit of
            // the take cycle has the old settings and is not binned. The pending
            // term is needed, because a closing sweep that was started before
            // the switch leaves closing_seen set with nothing pending.
            record_binned <= !(sweep_active && sweep_closing) && !(closing_seen && pending && !set_switch);
            record_ts <= ts_select;
            if (ts_select) begin
              ts_complete <= 1'b0;
              ts_record <= record_number;
            end
            if (snapshot_request && store_state == STORE_FREE && !sweep_active) begin
              record_snapshot <= 1'b1;
              snapshot_enable <= 1'b1;
              store_state <= STORE_SNAPSHOT;
            end
            state <= START;
          end
        end

        START: begin
          front_done_seen <= 1'b0;
          back_done_seen <= 1'b0;
          if (record_binned) begin
            binned_total <= binned_total + 32'd1;
            last_binned <= record_number;
            if (exposure != 11'h7FF) exposure <= exposure + 11'd1;
          end else begin
            records_unbinned <= records_unbinned + 32'd1;
          end
          state <= RUN;
        end

        RUN: begin
          if (front_finished) front_done_seen <= 1'b1;
          if (back_finished) back_done_seen <= 1'b1;
          if ((front_done_seen || front_finished) && (back_done_seen || back_finished)) begin
            records_processed <= records_processed + 32'd1;
            snapshot_enable <= 1'b0;
            if (record_ts) ts_complete <= 1'b1;
            carry_valid <= locked && !nu_limited;
            state <= LOG;
          end
        end

        LOG: begin
          log_word <= log_word + 4'd1;
          if (log_word == 4'd15) begin
            record_snapshot <= 1'b0;
            release_buffer <= 1'b1;
            state <= IDLE;
          end
        end

        CHUNK_WAIT: begin
          if (chunk_finished) begin
            chunk_saturated_flag[sweep_chunk] <= chunk_flagged;
            chunk_swept_flag[sweep_chunk] <= 1'b1;
            chunk_history[sweep_chunk] <= 1'b1;
            if (sweep_chunk == 5'd31) begin
              sweep_active <= 1'b0;
              sweep_closing <= 1'b0;
              // a generation that switched during this sweep needs no second one
              if (sweep_closing && pending) closing_seen <= 1'b1;
              sweeps_done <= sweeps_done + 32'd1;
              store_state <= STORE_FULL;
            end
            sweep_chunk <= sweep_chunk + 5'd1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // register slave; a request is decoded in the cycle after it is taken and
  // answered from registers in the cycle after that, or later for memories
  assign offset = reg_addr[15:0] - CHANNEL_BASE[15:0];
  assign in_channel = reg_addr[31:16] == CHANNEL_BASE[31:16];
  assign in_store = reg_addr[31:16] == STORE_BASE[31:16];
  assign in_timestamps = reg_addr[31:16] == STORE_BASE[31:16] + 16'd1;
  assign store_readable = store_state == STORE_FULL || store_state == STORE_SNAPSHOT;
  assign ts_taken = record_taken && ts_select;
  assign snapshot_taken = record_taken && snapshot_request && store_state == STORE_FREE && !sweep_active;

  function automatic logic [10:0] limit_records(input logic [31:0] value);
    if (value == 32'd0) return 11'd1;
    if (value > 32'd896) return 11'd896;
    return value[10:0];
  endfunction

  typedef enum logic [3:0] {ACCESS_ERROR, ACCESS_REGISTER, ACCESS_CHUNK, ACCESS_LOG, ACCESS_TIMESTAMP,
                            ACCESS_STORE, ACCESS_MASK, ACCESS_MASK_HEADER, ACCESS_MASK_COUNTS,
                            ACCESS_MASK_STORE} access_t;

  // Every register has a select bit, decoded with the request, so that the
  // read data is an and-or of the selected words
  localparam int REGISTERS = 35;
  localparam logic [REGISTERS*10-1:0] REGISTER_OFFSETS = {
    CH_MASK_CLOSE_WAITS[9:0], CH_MASK_STATUS[9:0], CH_MASK_RELEASE[9:0], CH_MASK_CLOSE[9:0], CH_MASK_CTRL[9:0],
    CH_TS_RECORD[9:0], CH_TS_STATUS[9:0], CH_RECLOG_DROPPED[9:0], CH_RECLOG_POP[9:0], CH_RECLOG_COUNT[9:0],
    CH_STORE_RELEASE[9:0], CH_RECORDS_SKIPPED[9:0], CH_SWEEPS_DONE[9:0], CH_SWEEP_WAITS[9:0],
    CH_RECORDS_UNBINNED[9:0], CH_RECORDS_PROCESSED[9:0], CH_ENGINE_STATUS[9:0], CH_ENGINE_CTRL[9:0],
    CH_COMMIT[9:0], CH_TS_SELECT[9:0], CH_EYE_RECORDS[9:0], CH_AMPLITUDE[9:0], CH_SLICER[9:0], CH_DFE2[9:0],
    CH_DFE1[9:0], CH_FFE_POST[9:0], CH_FFE_MAIN[9:0], CH_FFE_PRE[9:0], CH_DECISION_PHASE[9:0],
    CH_SETTLE[9:0], CH_EDGE[9:0], CH_NU_LIMIT[9:0], CH_KI[9:0], CH_KP[9:0], CH_UI_PERIOD[9:0]};

  logic                  access;
  access_t               access_kind;
  logic [9:0]            access_offset;
  logic                  access_refused;
  logic [REGISTERS-1:0]  access_select, offset_match;
  logic [31:0]           chunk_word, register_word;
  logic [REGISTERS-1:0][31:0] register_value;

  always_comb begin
    for (int i = 0; i < REGISTERS; i++)
      offset_match[i] = offset[15:10] == 6'd0 && offset[9:0] == REGISTER_OFFSETS[10 * i +: 10];
  end

  // The regions are aligned to their sizes, so each is decoded from the high
  // offset bits alone, without a compare chain of its own.
  function automatic logic in_region(input logic [15:0] value, input logic [15:0] base, input int size);
    return ((value ^ base) & ~16'(size - 1)) == 16'd0;
  endfunction

  localparam int LOG_SIZE = 'h40, CHUNK_SIZE = 'h200, MASK_SIZE = 'h100, MASK_HEADER_SIZE = 'h40,
                 MASK_COUNTS_SIZE = 'h400, MASK_STORE_SIZE = 'h1000;

  if (RECLOG_DATA_OFFSET % LOG_SIZE != 0 || CHUNK_OFFSET % CHUNK_SIZE != 0 || MASK_OFFSET % MASK_SIZE != 0
      || MASK_HEADER_OFFSET % MASK_HEADER_SIZE != 0 || MASK_COUNTS_OFFSET % MASK_COUNTS_SIZE != 0
      || MASK_STORE_OFFSET % MASK_STORE_SIZE != 0) begin : g_region_unaligned
    $error("engine: a register region is not aligned to its size");
  end

  // The refusal is an or of one term a region, since the regions never
  // overlap, which keeps the decode of every region in parallel.
  logic refused_now;

  always_comb begin
    logic in_log, in_chunk, in_mask, in_header, in_counts, in_mask_store, in_registers;
    in_log = in_region(offset, RECLOG_DATA_OFFSET[15:0], LOG_SIZE);
    in_chunk = in_region(offset, CHUNK_OFFSET[15:0], CHUNK_SIZE);
    in_mask = in_region(offset, MASK_OFFSET[15:0], MASK_SIZE);
    in_header = in_region(offset, MASK_HEADER_OFFSET[15:0], MASK_HEADER_SIZE);
    in_counts = in_region(offset, MASK_COUNTS_OFFSET[15:0], MASK_COUNTS_SIZE);
    in_mask_store = in_region(offset, MASK_STORE_OFFSET[15:0], MASK_STORE_SIZE);
    in_registers = !(in_log || in_chunk || in_mask || in_header || in_counts || in_mask_store);
    refused_now = (in_timestamps && (reg_we || !ts_complete || reg_addr[15:3] >= ts_count))
                  || (!in_timestamps && in_store && (reg_we || !store_readable))
                  || (!in_timestamps && !in_store && !in_channel)
                  || (!in_timestamps && !in_store && in_channel
                      && ((in_log && reg_we) || (in_chunk && reg_we)
                          || (in_header && (reg_we || !mask_frozen))
                          || (in_counts && (reg_we || !mask_frozen))
                          || (in_mask_store && (reg_we || !mask_frozen || {1'b0, offset[11:3]} >= frozen_entries))
                          || (in_registers && offset_match == '0)));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      access <= 1'b0;
      store_read <= 1'b0;
    end else begin
      access <= reg_req;
      store_read <= reg_req && !reg_we && in_store && store_readable;
    end
  end

  always_ff @(posedge clk) begin
    access_offset <= offset[9:0];
    if (in_timestamps) begin
      access_kind <= ACCESS_TIMESTAMP;
    end else if (in_store) begin
      access_kind <= ACCESS_STORE;
    end else if (!in_channel) begin
      access_kind <= ACCESS_ERROR;
    end else if (in_region(offset, RECLOG_DATA_OFFSET[15:0], LOG_SIZE)) begin
      access_kind <= ACCESS_LOG;
    end else if (in_region(offset, CHUNK_OFFSET[15:0], CHUNK_SIZE)) begin
      access_kind <= ACCESS_CHUNK;
    end else if (in_region(offset, MASK_OFFSET[15:0], MASK_SIZE)) begin
      access_kind <= ACCESS_MASK;
    end else if (in_region(offset, MASK_HEADER_OFFSET[15:0], MASK_HEADER_SIZE)) begin
      access_kind <= ACCESS_MASK_HEADER;
    end else if (in_region(offset, MASK_COUNTS_OFFSET[15:0], MASK_COUNTS_SIZE)) begin
      access_kind <= ACCESS_MASK_COUNTS;
    end else if (in_region(offset, MASK_STORE_OFFSET[15:0], MASK_STORE_SIZE)) begin
      access_kind <= ACCESS_MASK_STORE;
    end else begin
      access_kind <= ACCESS_REGISTER;
    end
    access_refused <= refused_now;
    access_select <= offset_match;

    if (!chunk_history[offset[8:4]]) chunk_word <= '0;
    else begin
      unique case (offset[3:2])
        2'd0: chunk_word <= chunk_header_first[offset[8:4]];
        2'd1: chunk_word <= chunk_last[offset[8:4]];
        2'd2: chunk_word <= chunk_count[offset[8:4]];
        default: chunk_word <= {14'b0, chunk_swept_flag[offset[8:4]], chunk_saturated_flag[offset[8:4]],
                                chunk_generation[offset[8:4]]};
      endcase
    end

    // the word select is a copy of its own taken with the request, which is
    // offset[5:2] because the channel base has those bits clear
    header_word <= header_view[header_select] | (frozen_full[header_select] ? header_full(header_select) : 32'd0);
  end

  if (CHANNEL_BASE[5:0] != 6'd0) begin : g_header_select_base
    $error("engine: the header word select needs a channel base with bits 5 to 0 clear");
  end

  // the samples words are read from the uis words, shifted by two
  always_comb begin
    for (int w = 0; w < 16; w++) header_view[w] = frozen_header[w];
    header_view[7] = {frozen_header[5][29:0], 2'b00};
    header_view[8] = {16'b0, frozen_header[6][13:0], frozen_header[5][31:30]};
  end

  function automatic logic [31:0] header_full(input logic [3:0] word);
    return (word > 4'd5 && !word[0]) ? 32'h0000FFFF : 32'hFFFFFFFF;
  endfunction

  logic [23:0] stage_ui_period;
  logic [16:0] stage_kp, stage_ki_mant;
  logic [3:0]  stage_ki_exp;
  logic [15:0] stage_nu_limit;
  logic [7:0]  stage_edge_threshold;
  logic [6:0]  stage_edge_hysteresis;
  logic [15:0] stage_settle;
  logic [5:0]  stage_decision_phase;
  logic [15:0] stage_ffe_pre, stage_ffe_main, stage_ffe_post, stage_dfe1, stage_dfe2, stage_slicer;
  logic [15:0] stage_amplitude_offset;
  logic [3:0]  stage_amplitude_shift;
  logic [10:0] stage_eye_records;
  logic        stage_mask_enable;

  assign stage_set = {stage_ui_period, stage_kp, stage_ki_mant, stage_ki_exp, stage_nu_limit,
                      stage_edge_threshold, stage_edge_hysteresis, stage_settle, stage_decision_phase,
                      stage_ffe_pre, stage_ffe_main, stage_ffe_post, stage_dfe1, stage_dfe2, stage_slicer,
                      stage_amplitude_offset, stage_amplitude_shift, stage_eye_records, stage_mask_enable};

  // register words in the order of the offsets above; write-only ones read as zero
  assign register_value = {
    mask_close_waits, {28'b0, clear_pending, mask_storing, close_due, mask_frozen}, 32'd0, 32'd0,
    {31'b0, stage_mask_enable},
    ts_record, {17'b0, ts_complete, ts_overflow, ts_count}, log_dropped, 32'd0, {27'b0, log_count},
    32'd0, records_skipped, sweeps_done, sweep_waits,
    records_unbinned, records_processed,
    {23'b0, 1'b1, ts_overflow, eyes_saturated[1], eyes_saturated[0], state != IDLE && state != CHUNK_WAIT, pending, sweep_due,
     store_state},
    {30'b0, snapshot_request, engine_enable},
    {generation, 15'b0, pending}, {31'b0, ts_select}, {21'b0, stage_eye_records},
    {12'b0, stage_amplitude_shift, stage_amplitude_offset}, {16'b0, stage_slicer}, {16'b0, stage_dfe2},
    {16'b0, stage_dfe1}, {16'b0, stage_ffe_post}, {16'b0, stage_ffe_main}, {16'b0, stage_ffe_pre},
    {26'b0, stage_decision_phase},
    {16'b0, stage_settle}, {17'b0, stage_edge_hysteresis, stage_edge_threshold}, {16'b0, stage_nu_limit},
    {4'b0, stage_ki_exp, 7'b0, stage_ki_mant}, {15'b0, stage_kp}, {8'b0, stage_ui_period}};

  // The read select is an and-or over four registered groups and then over the groups, a
  // cycle later, because the single and-or missed the engine clock through one congested
  // route of the select in a full-device run. Register reads answer a cycle later for it.
  localparam int GROUPS = (REGISTERS + 7) / 8;

  logic [GROUPS-1:0][31:0] register_group;
  logic                    register_read_pending;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      register_group[g] <= '0;
      for (int i = 8 * g; i < 8 * g + 8 && i < REGISTERS; i++)
        if (access_select[i]) register_group[g] <= register_value[i];
    end
  end

  always_comb begin
    register_word = '0;
    for (int g = 0; g < GROUPS; g++) register_word |= register_group[g];
  end

  // Read data. The slave answers one transfer at a time, so at most one word
  // is selected in a cycle and the words are or-ed. A refused access outside
  // the registers keeps the word of the last answer.
  logic        rdata_load;
  logic [31:0] rdata_next;

  always_comb begin
    rdata_load = 1'b0;
    rdata_next = '0;
    if (ts_read_pending) begin
      rdata_load = 1'b1;
      if (ts_read_word) rdata_next |= {{20{ts_read_bank ? ts_word_odd[11] : ts_word_even[11]}},
                                       ts_read_bank ? ts_word_odd[11:0] : ts_word_even[11:0]};
      else rdata_next |= ts_read_bank ? {ts_word_odd[35], 8'b0, ts_word_odd[34:12]}
                                      : {ts_word_even[35], 8'b0, ts_word_even[34:12]};
    end
    if (register_read_pending) begin
      rdata_load = 1'b1;
      rdata_next |= register_word;
    end
    if (log_read_pending) begin
      rdata_load = 1'b1;
      if (!log_read_empty) rdata_next |= log_read_data;
    end
    if (count_read_pending && count_valid) begin
      rdata_load = 1'b1;
      rdata_next |= count_word;
    end
    if (commit_waiting && !mask_busy) rdata_load = 1'b1;
    if (mask_host_pending && mask_host_done) begin
      rdata_load = 1'b1;
      if (!mask_request_write)
        rdata_next |= {1'b0, stage_limits[27:21], 1'b0, stage_limits[20:14], 1'b0, stage_limits[13:7],
                       1'b0, stage_limits[6:0]};
    end
    if (mask_read_pending && mask_read_delay == 3'd4) begin
      rdata_load = 1'b1;
      rdata_next |= mask_read_word ? {28'b0, mask_entry_word[35:32]} : mask_entry_word[31:0];
    end
    if (store_read_pending && store_read_delay == 2'd2) begin
      rdata_load = 1'b1;
      rdata_next |= {13'b0, store_word};
    end
    if (access) begin
      if (access_kind == ACCESS_REGISTER && (access_refused || reg_we)) rdata_load = 1'b1;
      if (!access_refused && access_kind == ACCESS_CHUNK) begin
        rdata_load = 1'b1;
        rdata_next |= chunk_word;
      end
      if (!access_refused && access_kind == ACCESS_MASK_HEADER) begin
        rdata_load = 1'b1;
        rdata_next |= header_word;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) reg_rdata <= '0;
    else if (rdata_load) reg_rdata <= rdata_next;
  end

`ifndef SYNTHESIS
  // the or of the answers above is right only while one answer loads at a time
  logic [10:0] answers;

  assign answers = {ts_read_pending, register_read_pending, log_read_pending, count_read_pending && count_valid,
                    commit_waiting && !mask_busy, mask_host_pending && mask_host_done,
                    mask_read_pending && mask_read_delay == 3'd4, store_read_pending && store_read_delay == 2'd2,
                    access && access_kind == ACCESS_REGISTER && (access_refused || reg_we),
                    access && !access_refused && access_kind == ACCESS_CHUNK,
                    access && !access_refused && access_kind == ACCESS_MASK_HEADER};

  always @(posedge clk)
    if (!rst && $countones(answers) > 1)
      $error("engine: %0d answers loaded in one cycle (%b)", $countones(answers), answers);
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      {stage_ui_period, stage_kp, stage_ki_mant, stage_ki_exp, stage_nu_limit,
       stage_edge_threshold, stage_edge_hysteresis, stage_settle, stage_decision_phase,
       stage_ffe_pre, stage_ffe_main, stage_ffe_post, stage_dfe1, stage_dfe2, stage_slicer,
       stage_amplitude_offset, stage_amplitude_shift, stage_eye_records, stage_mask_enable} <= RESET_SET;
      engine_enable <= RESET_ENGINE_CTRL[0];
      ts_select <= 1'b0;
      snapshot_request <= 1'b0;
      commit_write <= 1'b0;
      store_release <= 1'b0;
      log_pop <= 1'b0;
      store_read_pending <= 1'b0;
      store_read_delay <= '0;
      ts_read_wait <= 1'b0;
      ts_read_pending <= 1'b0;
      ts_read_word <= 1'b0;
      ts_read_bank <= 1'b0;
      log_read_pending <= 1'b0;
      log_read_empty <= 1'b0;
      register_read_pending <= 1'b0;
      mask_request <= 1'b0;
      mask_request_write <= 1'b0;
      mask_host_pending <= 1'b0;
      commit_waiting <= 1'b0;
      commit_value <= 1'b0;
      mask_write_limits <= '0;
      mask_read_word <= 1'b0;
      count_address <= '0;
      close_write <= 1'b0;
      release_write <= 1'b0;
      count_read <= 1'b0;
      count_read_pending <= 1'b0;
      mask_read_pending <= 1'b0;
      mask_read_delay <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      commit_write <= 1'b0;
      store_release <= 1'b0;
      log_pop <= 1'b0;
      mask_request <= 1'b0;
      close_write <= 1'b0;
      release_write <= 1'b0;
      count_read <= 1'b0;

      if (ts_taken) ts_select <= 1'b0;
      if (snapshot_taken) snapshot_request <= 1'b0;

      // timestamp words reach this end three cycles after the access, record
      // log words two
      ts_read_wait <= 1'b0;
      if (ts_read_wait) ts_read_pending <= 1'b1;
      if (ts_read_pending) begin
        reg_ack <= 1'b1;
        ts_read_pending <= 1'b0;
      end

      if (register_read_pending) begin
        reg_ack <= 1'b1;
        register_read_pending <= 1'b0;
      end

      if (log_read_pending) begin
        reg_ack <= 1'b1;
        log_read_pending <= 1'b0;
      end

      // mask counts come back when the count memory's read port is free, and
      // store entries four cycles after the access
      if (count_read_pending && count_valid) begin
        reg_ack <= 1'b1;
        count_read_pending <= 1'b0;
      end

      if (commit_waiting && !mask_busy) begin
        reg_ack <= 1'b1;
        commit_write <= commit_value;
        commit_waiting <= 1'b0;
      end

      // the staging mask answers once its access is done
      if (mask_host_pending && mask_host_done) begin
        reg_ack <= 1'b1;
        mask_host_pending <= 1'b0;
      end

      if (mask_read_pending) begin
        mask_read_delay <= mask_read_delay + 3'd1;
        if (mask_read_delay == 3'd4) begin
          reg_ack <= 1'b1;
          mask_read_pending <= 1'b0;
        end
      end

      // store words reach this end three cycles after the access
      if (store_read_pending) begin
        store_read_delay <= store_read_delay + 2'd1;
        if (store_read_delay == 2'd2) begin
          reg_ack <= 1'b1;
          store_read_pending <= 1'b0;
        end
      end

      if (access && access_refused) begin
        reg_ack <= 1'b1;
        reg_err <= 1'b1;
      end else if (access) begin
        unique case (access_kind)
          ACCESS_TIMESTAMP: begin
            ts_read_wait <= 1'b1;
            ts_read_word <= access_offset[2];
            ts_read_bank <= access_offset[3];
          end
          ACCESS_STORE: begin
            store_read_pending <= 1'b1;
            store_read_delay <= '0;
          end
          ACCESS_LOG: begin
            log_read_pending <= 1'b1;
            log_read_empty <= log_count == 5'd0;
          end
          ACCESS_CHUNK: begin
            reg_ack <= 1'b1;
          end
          ACCESS_MASK: begin
            mask_request <= 1'b1;
            mask_request_write <= reg_we;
            mask_host_pending <= 1'b1;
            mask_write_limits <= {reg_wdata[30:24], reg_wdata[22:16], reg_wdata[14:8], reg_wdata[6:0]};
          end
          ACCESS_MASK_HEADER: begin
            reg_ack <= 1'b1;
          end
          ACCESS_MASK_COUNTS: begin
            count_read <= 1'b1;
            count_read_pending <= 1'b1;
            count_address <= {!mask_bank, access_offset[9:2]};
          end
          ACCESS_MASK_STORE: begin
            mask_read_pending <= 1'b1;
            mask_read_delay <= '0;
            mask_read_word <= access_offset[2];
          end
          default: begin
            if (reg_we) begin
              reg_ack <= 1'b1;
              unique case ({22'h0, access_offset})
                CH_UI_PERIOD: stage_ui_period <= reg_wdata[23:0];
                CH_KP: stage_kp <= reg_wdata[16:0];
                CH_KI: begin
                  stage_ki_mant <= reg_wdata[16:0];
                  stage_ki_exp <= reg_wdata[27:24];
                end
                CH_NU_LIMIT: stage_nu_limit <= reg_wdata[15:0];
                CH_EDGE: begin
                  stage_edge_threshold <= reg_wdata[7:0];
                  stage_edge_hysteresis <= reg_wdata[14:8];
                end
                CH_SETTLE: stage_settle <= reg_wdata[15:0];
                CH_DECISION_PHASE: stage_decision_phase <= reg_wdata[5:0];
                CH_FFE_PRE: stage_ffe_pre <= reg_wdata[15:0];
                CH_FFE_MAIN: stage_ffe_main <= reg_wdata[15:0];
                CH_FFE_POST: stage_ffe_post <= reg_wdata[15:0];
                CH_DFE1: stage_dfe1 <= reg_wdata[15:0];
                CH_DFE2: stage_dfe2 <= reg_wdata[15:0];
                CH_SLICER: stage_slicer <= reg_wdata[15:0];
                CH_AMPLITUDE: begin
                  stage_amplitude_offset <= reg_wdata[15:0];
                  stage_amplitude_shift <= reg_wdata[19:16];
                end
                CH_EYE_RECORDS: stage_eye_records <= limit_records(reg_wdata);
                CH_TS_SELECT: ts_select <= reg_wdata[0];
                // a commit waits while the mask sets copy or clear
                CH_COMMIT: begin
                  if (mask_busy) begin
                    reg_ack <= 1'b0;
                    commit_waiting <= 1'b1;
                    commit_value <= reg_wdata[0];
                  end else begin
                    commit_write <= reg_wdata[0];
                  end
                end
                CH_ENGINE_CTRL: begin
                  engine_enable <= reg_wdata[0];
                  snapshot_request <= reg_wdata[1];
                end
                CH_STORE_RELEASE: store_release <= reg_wdata[0];
                CH_RECLOG_POP: log_pop <= reg_wdata[0];
                CH_MASK_CTRL: stage_mask_enable <= reg_wdata[0];
                CH_MASK_CLOSE: close_write <= reg_wdata[0];
                CH_MASK_RELEASE: release_write <= reg_wdata[0];
                default: ;
              endcase
            end else begin
              register_read_pending <= 1'b1;
            end
          end
        endcase
      end
    end
  end

endmodule
