`timescale 1ns / 1ps

module engine_back_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // dut
  logic               start;
  logic [23:0]        ui_period;
  logic [5:0]         record_m, decision_phase;
  logic signed [15:0] ffe_pre, ffe_main, ffe_post, dfe1, dfe2, slicer, amplitude_offset;
  logic [3:0]         amplitude_shift;
  logic [15:0]        settle;
  logic               bin_enable;
  logic               done;
  logic               block_valid, block_ready;
  logic [63:0]        block_data;
  logic [11:0]        block_index;
  logic [1:0]         ui_valid;
  logic               ui_ready;
  logic [1:0][31:0]   ui_tau;
  logic [1:0][15:0]   ui_index;
  logic               ui_last;
  logic [1:0]         decision_valid, decision;
  logic               chunk_start;
  logic [4:0]         chunk;
  logic               chunk_done, chunk_saturated;
  logic               store_rd_en;
  logic [13:0]        store_rd_addr;
  logic [18:0]        store_rd_data;
  logic               snapshot_enable;
  logic [1:0]         eye_saturated;
  logic               mask_checked;
  logic [3:0][27:0]   mask_limits;
  logic [31:0]        mask_record;
  logic [47:0]        mask_start;
  logic               mask_bank, mask_open, mask_release;
  logic [15:0]        mask_uis, mask_failing, mask_stored, mask_not_stored;
  logic               mask_saturated, mask_storing, mask_cleared;
  logic [9:0]         mask_entries;
  logic               mask_count_read, mask_count_valid;
  logic [8:0]         mask_count_address;
  logic [9:0]         mask_store_address;
  logic [31:0]        mask_count_data;
  logic [35:0]        mask_store_data;

  engine_back dut (.*, .rst_in(rst));

  // mask words in the register format, the stored uis of the open and frozen exposures and the
  // entries of the frozen one
  logic [31:0] mask_words [64];
  integer      stored_open, stored_frozen, entries_frozen, cleared_count;

  always @(posedge clk) if (mask_cleared) cleared_count = cleared_count + 1;

  function automatic logic [27:0] limits_of(input logic [31:0] word);
    return {word[30:24], word[22:16], word[14:8], word[6:0]};
  endfunction

  // test controls
  integer     seed = 1;
  integer     block_rate = 100;
  integer     ui_rate = 100;
  integer     lead = 0;
  integer     lookahead = 60;
  integer     single = 25;
  integer     stale = 0;
  integer     stale_left;
  integer     passed = 0;
  integer     failed = 0;
  string      stimulus;

  // one record
  logic [63:0] blocks [3072];
  logic [31:0] taus [16384];
  logic [15:0] indices [16384];
  logic        expected [16384];
  integer      block_count, ui_count, samples_per_ui;
  logic        front_active;

  // front emulation: blocks in order, uis once the front could have found them
  integer block_next, ui_next, decision_next, decision_errors, done_count, cycle_count, last_cycle;
  logic   last_separate, last_sent;

  // the front sends no block more than lookahead blocks past the first tap of a ui it has not emitted
  function automatic logic block_allowed(input integer block, input integer n);
    if (n >= ui_count) block_allowed = 1'b1;
    else block_allowed = block < (integer'(taus[n] >> 16) - 1) / 8 + lookahead;
  endfunction

  function automatic integer ui_due(input integer n);
    integer sample;
    sample = integer'(taus[n] >> 16) + (3 * samples_per_ui) / 2 + 8;
    ui_due = sample / 8 + 1 - lead;
    if (ui_due > block_count) ui_due = block_count;
  endfunction

  always @(posedge clk) begin
    if (!front_active) begin
      block_valid <= 1'b0;
      ui_valid <= 2'b00;
      ui_last <= 1'b0;
    end else begin
      integer sent, ui_next_after;
      logic   stale_sent;
      stale_sent = block_valid && block_ready && stale_left > 0;
      if (stale_sent) stale_left <= stale_left - 1;
      sent = block_next;
      ui_next_after = ui_next;
      if (ui_ready && ui_valid[1]) ui_next_after = ui_next + 2;
      else if (ui_ready && ui_valid[0]) ui_next_after = ui_next + 1;
      if (block_valid && block_ready && !stale_sent) sent = block_next + 1;
      block_next <= sent;
      if (!block_valid || block_ready) begin
        // blocks of an earlier record still in flight, which the back must drop
        if (stale_left > (stale_sent ? 1 : 0)) begin
          block_valid <= 1'b1;
          block_data <= {2{$random(seed)}};
          block_index <= 12'(3000 + stale_left);
        end else if (sent < block_count && block_allowed(sent, ui_next_after) && ($unsigned($random(seed)) % 100) < block_rate) begin
          block_valid <= 1'b1;
          block_data <= blocks[sent];
          block_index <= 12'(sent);
        end else begin
          block_valid <= 1'b0;
        end
      end

      if (!(ui_valid != 2'b00 || ui_last) || ui_ready) begin
        integer next;
        next = ui_next;
        if (ui_ready) begin
          if (ui_valid[1]) next = ui_next + 2;
          else if (ui_valid[0]) next = ui_next + 1;
          if (ui_last) last_sent <= 1'b1;
        end
        ui_next <= next;
        ui_valid <= 2'b00;
        ui_last <= 1'b0;
        if (!(ui_ready && ui_last) && !last_sent && ($unsigned($random(seed)) % 100) < ui_rate) begin
          if (next < ui_count && sent >= ui_due(next)) begin
            ui_valid[0] <= 1'b1;
            ui_tau[0] <= taus[next];
            ui_index[0] <= indices[next];
            if (next + 1 < ui_count && sent >= ui_due(next + 1) && ($unsigned($random(seed)) % 100) >= single) begin
              ui_valid[1] <= 1'b1;
              ui_tau[1] <= taus[next + 1];
              ui_index[1] <= indices[next + 1];
              ui_last <= next + 2 == ui_count && !last_separate;
            end else begin
              ui_last <= next + 1 == ui_count && !last_separate;
            end
          end else if (next >= ui_count && sent >= block_count) begin
            ui_last <= 1'b1;
          end
        end
      end
    end
  end

  // decisions against the model
  always @(posedge clk) begin
    if (decision_valid[0]) begin
      for (int l = 0; l < 2; l++) begin
        if (decision_valid[l]) begin
          if (decision_next >= ui_count) begin
            decision_errors = decision_errors + 1;
            $display("  extra decision after %0d uis", ui_count);
          end else if (decision[l] !== expected[decision_next]) begin
            if (decision_errors < 5)
              $display("  decision of ui %0d (k %0d): %b, model %b", decision_next, indices[decision_next],
                       decision[l], expected[decision_next]);
            decision_errors = decision_errors + 1;
          end
          decision_next = decision_next + 1;
        end
      end
    end
    if (decision_valid == 2'b10) begin
      decision_errors = decision_errors + 1;
      $display("  decision lane 1 without lane 0");
    end
    if (done) done_count = done_count + 1;
    if (front_active && ui_ready && ui_last) last_cycle = cycle_count;
    if (front_active) cycle_count = cycle_count + 1;
  end

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed = passed + 1;
      $display("pass  %s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL  %s", name);
    end
  endtask

  task automatic read_store(input integer entry, output logic [18:0] value);
    @(negedge clk);
    store_rd_en = 1'b1;
    store_rd_addr = 14'(entry);
    @(negedge clk);
    store_rd_en = 1'b0;
    @(negedge clk);
    value = store_rd_data;
  endtask

  // cells are preloaded through the hierarchy so that saturation is reached in a short run
  task automatic preload(input integer eye, input integer bank, input integer location, input integer value);
    case (eye * 8 + bank)
      0:  dut.g_eye[0].u_eye.g_bank[0].u_bank.cells[location] = 18'(value);
      1:  dut.g_eye[0].u_eye.g_bank[1].u_bank.cells[location] = 18'(value);
      2:  dut.g_eye[0].u_eye.g_bank[2].u_bank.cells[location] = 18'(value);
      3:  dut.g_eye[0].u_eye.g_bank[3].u_bank.cells[location] = 18'(value);
      4:  dut.g_eye[0].u_eye.g_bank[4].u_bank.cells[location] = 18'(value);
      5:  dut.g_eye[0].u_eye.g_bank[5].u_bank.cells[location] = 18'(value);
      6:  dut.g_eye[0].u_eye.g_bank[6].u_bank.cells[location] = 18'(value);
      7:  dut.g_eye[0].u_eye.g_bank[7].u_bank.cells[location] = 18'(value);
      8:  dut.g_eye[1].u_eye.g_bank[0].u_bank.cells[location] = 18'(value);
      9:  dut.g_eye[1].u_eye.g_bank[1].u_bank.cells[location] = 18'(value);
      10: dut.g_eye[1].u_eye.g_bank[2].u_bank.cells[location] = 18'(value);
      11: dut.g_eye[1].u_eye.g_bank[3].u_bank.cells[location] = 18'(value);
      12: dut.g_eye[1].u_eye.g_bank[4].u_bank.cells[location] = 18'(value);
      13: dut.g_eye[1].u_eye.g_bank[5].u_bank.cells[location] = 18'(value);
      14: dut.g_eye[1].u_eye.g_bank[6].u_bank.cells[location] = 18'(value);
      default: dut.g_eye[1].u_eye.g_bank[7].u_bank.cells[location] = 18'(value);
    endcase
  endtask

  task automatic read_count(input integer address, output logic [31:0] value);
    integer waited;
    @(negedge clk);
    mask_count_read = 1'b1;
    mask_count_address = 9'(address);
    @(negedge clk);
    mask_count_read = 1'b0;
    waited = 0;
    while (!mask_count_valid && waited < 100) begin
      @(negedge clk);
      waited = waited + 1;
    end
    value = waited < 100 ? mask_count_data : 32'hxxxxxxxx;
  endtask

  task automatic read_entry(input integer entry, output logic [35:0] value);
    @(negedge clk);
    mask_store_address = {!mask_bank, 9'(entry)};
    repeat (6) @(negedge clk);
    value = mask_store_data;
  endtask

  integer file, status, records, sweeps;
  string  word;

  initial begin
    integer number, length, uis, period, phase, pre, main_tap, post, tap1, tap2, threshold, offset, shift;
    integer settle_count, binned, snapshot, exact, reset_at, cycles, limit, errors, value;
    integer checked, uis_checked, uis_failing, count_saturated;
    longint start_time;
    logic [63:0] word64;
    logic [18:0] data;
    integer saturated_bit;

    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      $display("FAIL  no +stimulus file");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("block_rate=%d", block_rate));
    void'($value$plusargs("ui_rate=%d", ui_rate));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("lookahead=%d", lookahead));
    void'($value$plusargs("single=%d", single));
    void'($value$plusargs("stale=%d", stale));

    file = $fopen(stimulus, "r");
    if (file == 0) begin
      $display("FAIL  cannot open %s", stimulus);
      $finish;
    end

    start = 1'b0;
    chunk_start = 1'b0;
    chunk = 5'd0;
    store_rd_en = 1'b0;
    store_rd_addr = 14'd0;
    snapshot_enable = 1'b0;
    front_active = 1'b0;
    bin_enable = 1'b0;
    ui_period = 24'h040000;
    record_m = 6'd0;
    decision_phase = 6'd32;
    {ffe_pre, ffe_main, ffe_post, dfe1, dfe2, slicer, amplitude_offset} = '0;
    amplitude_shift = 4'd0;
    settle = 16'd0;
    mask_checked = 1'b0;
    mask_limits = '0;
    mask_record = '0;
    mask_start = '0;
    mask_bank = 1'b0;
    mask_open = 1'b0;
    mask_release = 1'b0;
    mask_count_read = 1'b0;
    mask_count_address = '0;
    mask_store_address = '0;
    for (int q = 0; q < 64; q++) mask_words[q] = 32'h0000007F;
    stored_open = 0;
    stored_frozen = 0;
    entries_frozen = 0;
    cleared_count = 0;
    records = 0;
    sweeps = 0;

    repeat (4) @(posedge clk);
    rst = 1'b0;
    // the eyes and the store clear themselves after a reset
    repeat (4200) @(posedge clk);

    forever begin
      status = $fscanf(file, "%s", word);
      if (status != 1) begin
        check("stimulus ends with end", 1'b0);
        break;
      end
      if (word == "end") break;

      if (word == "record") begin
        status = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", number, length,
                         uis, period, phase, pre, main_tap, post, tap1, tap2, threshold, offset, shift, settle_count,
                         binned, snapshot, exact, reset_at, checked, start_time, uis_checked, uis_failing,
                         count_saturated);
        block_count = length / 8;
        ui_count = uis;
        samples_per_ui = period >> 16;
        for (int b = 0; b < block_count; b++) status = $fscanf(file, "%h", blocks[b]);
        for (int n = 0; n < ui_count; n++) begin
          integer k, bit_value;
          logic [31:0] tau;
          status = $fscanf(file, "%d %h %d", k, tau, bit_value);
          indices[n] = 16'(k);
          taus[n] = tau;
          expected[n] = bit_value[0];
        end

        @(negedge clk);
        ui_period = 24'(period);
        record_m = 6'(number);
        decision_phase = 6'(phase);
        ffe_pre = 16'(pre);
        ffe_main = 16'(main_tap);
        ffe_post = 16'(post);
        dfe1 = 16'(tap1);
        dfe2 = 16'(tap2);
        slicer = 16'(threshold);
        amplitude_offset = 16'(offset);
        amplitude_shift = 4'(shift);
        settle = 16'(settle_count);
        bin_enable = binned[0];
        snapshot_enable = snapshot[0];
        mask_checked = checked[0];
        // eye limits in phase order, lane p holding the p-th earliest of the bins m, m + 21 and m + 42
        for (int p = 0; p < 3; p++) begin
          int turn;
          turn = number % 64 < 22 ? 0 : number % 64 < 43 ? 1 : 2;
          mask_limits[p] = limits_of(mask_words[(number + 21 * ((p + 3 - turn) % 3)) % 64]);
        end
        mask_limits[3] = limits_of(mask_words[phase]);
        mask_record = 32'(number);
        mask_start = 48'(start_time);
        block_next = 0;
        ui_next = 0;
        decision_next = 0;
        decision_errors = 0;
        done_count = 0;
        cycle_count = 0;
        last_cycle = 0;
        last_sent = 1'b0;
        last_separate = ($unsigned($random(seed)) % 2) == 1;
        stale_left = stale == 0 ? 0 : $unsigned($random(seed)) % (stale + 1);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        front_active = 1'b1;

        // a reset in mid-record: ports refuse work as soon as the unit's own
        // copy of the reset rises and in the first cycle after it falls, a
        // chunk asked for then is held until the eyes and the store are
        // clear, and nothing of the record is left
        if (reset_at != 0) begin
          logic refused;
          repeat (reset_at) @(posedge clk);
          #1 rst = 1'b1;
          @(posedge dut.rst);
          #1 refused = !block_ready && !ui_ready;
          repeat (3) @(posedge clk);
          front_active = 1'b0;
          @(negedge clk);
          rst = 1'b0;
          @(negedge dut.rst);
          @(negedge clk);
          chunk_start = 1'b1;
          chunk = 5'd0;
          #1 refused = refused && !block_ready && !ui_ready;
          @(negedge clk);
          chunk_start = 1'b0;
          cycles = 0;
          while (!chunk_done && cycles < 5000) begin
            @(posedge clk);
            if (cycles < 4000 && (block_ready || ui_ready)) refused = 1'b0;
            cycles = cycles + 1;
          end
          if (!refused || chunk_saturated || eye_saturated != 2'b00)
            $display("  refused %b, chunk saturated %b, eyes saturated %b", refused, chunk_saturated, eye_saturated);
          check($sformatf("record %0d reset after %0d cycles, chunk 0 after %0d", number, reset_at, cycles),
                refused && cycles > 4000 && cycles < 5000 && !chunk_saturated && eye_saturated == 2'b00);
          snapshot_enable = 1'b0;
          records = records + 1;
          mask_bank = 1'b0;
          stored_open = 0;
          continue;
        end

        cycles = 0;
        limit = 40 * block_count + 4 * ui_count + 2000;
        while (done_count == 0 && cycles < limit) begin
          @(posedge clk);
          cycles = cycles + 1;
        end
        // the front keeps sending the rest of the record
        while (block_next < block_count && cycles < limit) begin
          @(posedge clk);
          cycles = cycles + 1;
        end
        repeat (8) @(posedge clk);
        front_active = 1'b0;
        snapshot_enable = 1'b0;
        $display("record %0d: %0d blocks, %0d uis, done after %0d cycles, last ui taken after %0d", number,
                 block_count, ui_count, cycles, last_cycle);
        // exact 2: the values are exact only with the front at full rate
        if (exact == 2 && !(block_rate == 100 && ui_rate == 100 && single == 0 && lead == 0 && stale == 0))
          exact = 0;
        if (exact != 0)
          check($sformatf("record %0d decisions", number),
                cycles < limit && done_count == 1 && decision_next == ui_count && decision_errors == 0);
        else
          check($sformatf("record %0d completes", number), cycles < limit && done_count == 1 &&
                decision_next == ui_count);
        if (checked != 0)
          $display("  mask: %0d uis checked, %0d failing, %0d stored, saturated %b", mask_uis, mask_failing, mask_stored,
                   mask_saturated);
        if (exact != 0 && checked != 0) begin
          if (mask_uis != 16'(uis_checked) || mask_failing != 16'(uis_failing)
              || mask_stored + mask_not_stored != mask_failing)
            $display("  mask: %0d uis checked, %0d failing, %0d stored, %0d not stored; reference %0d and %0d",
                     mask_uis, mask_failing, mask_stored, mask_not_stored, uis_checked, uis_failing);
          check($sformatf("record %0d mask counts", number), mask_uis == 16'(uis_checked)
                && mask_failing == 16'(uis_failing) && mask_stored + mask_not_stored == mask_failing
                && mask_saturated == count_saturated[0]);
        end
        stored_open = stored_open + mask_stored;
        records = records + 1;

        if (snapshot) begin
          errors = 0;
          for (int w = 0; w < length / 2; w++) begin
            read_store(w, data);
            word64 = blocks[w / 4];
            if (data !== {3'd0, word64[16 * (w % 4) +: 16]}) begin
              if (errors < 5) $display("  snapshot word %0d: %h, record %h", w, data, word64[16 * (w % 4) +: 16]);
              errors = errors + 1;
            end
          end
          check($sformatf("record %0d snapshot", number), errors == 0);
        end
      end else if (word == "preload") begin
        integer eye, bank, location;
        status = $fscanf(file, "%d %d %d %d", eye, bank, location, value);
        preload(eye, bank, location, value);
      end else if (word == "sweep") begin
        errors = 0;
        for (int c = 0; c < 32; c++) begin
          status = $fscanf(file, "%d", saturated_bit);
          @(negedge clk);
          chunk_start = 1'b1;
          chunk = 5'(c);
          @(negedge clk);
          chunk_start = 1'b0;
          cycles = 0;
          while (!chunk_done && cycles < 400) begin
            @(posedge clk);
            cycles = cycles + 1;
          end
          if (cycles >= 400 || chunk_saturated !== saturated_bit[0]) begin
            if (errors < 5) $display("  chunk %0d: done after %0d cycles, saturated %b, model %0d", c, cycles,
                                     chunk_saturated, saturated_bit);
            errors = errors + 1;
          end
        end
        for (int entry = 0; entry < 16384; entry++) begin
          logic [18:0] model;
          status = $fscanf(file, "%h", model);
          read_store(entry, data);
          if (data !== model) begin
            if (errors < 8) $display("  store entry %0d (eye %0d q %0d a %0d): %h, model %h", entry, entry >> 13,
                                     (entry >> 7) & 63, entry & 127, data, model);
            errors = errors + 1;
          end
        end
        check($sformatf("sweep %0d", sweeps), errors == 0);
        sweeps = sweeps + 1;
      end else if (word == "mask") begin
        for (int q = 0; q < 64; q++) status = $fscanf(file, "%h", mask_words[q]);
      end else if (word == "countload") begin
        integer address;
        logic [31:0] preset;
        status = $fscanf(file, "%d %d", address, preset);
        dut.u_mask_counts.counts[address] = preset;
      end else if (word == "freeze") begin
        @(negedge clk);
        entries_frozen = int'(mask_entries);
        mask_bank = !mask_bank;
        mask_open = 1'b1;
        @(negedge clk);
        mask_open = 1'b0;
        stored_frozen = stored_open;
        stored_open = 0;
      end else if (word == "release") begin
        @(negedge clk);
        cleared_count = 0;
        mask_release = 1'b1;
        @(negedge clk);
        mask_release = 1'b0;
        cycles = 0;
        while (cleared_count == 0 && cycles < 400) begin
          @(negedge clk);
          cycles = cycles + 1;
        end
        check($sformatf("release cleared after %0d cycles", cycles), cycles > 250 && cycles < 300);
      end else if (word == "counts") begin
        integer strict, model_uis, model_entries, written, ui_entries;
        logic [31:0] count, model_count;
        logic [35:0] entry, model_entry;
        status = $fscanf(file, "%d %d %d", strict, model_uis, model_entries);
        errors = 0;
        for (int i = 0; i < 256; i++) begin
          status = $fscanf(file, "%h", model_count);
          read_count({!mask_bank, 8'(i)}, count);
          if (count !== model_count) begin
            if (errors < 5) $display("  count q %0d region %0d: %0d, reference %0d", i / 4, i % 4, count, model_count);
            errors = errors + 1;
          end
        end
        check("frozen hit counts", errors == 0);

        // the store holds a prefix of the reference's entries that ends with a ui; it is the whole of
        // them when no burst can fill the queue
        errors = 0;
        written = entries_frozen;
        ui_entries = 0;
        for (int i = 0; i < model_entries; i++) begin
          status = $fscanf(file, "%h", model_entry);
          if (i < written) begin
            read_entry(i, entry);
            if (!entry[35]) ui_entries = ui_entries + 1;
            if (entry !== model_entry) begin
              if (errors < 5) $display("  store entry %0d: %h, reference %h", i, entry, model_entry);
              errors = errors + 1;
            end
            if (i == written - 1 && entry[35]) errors = errors + 1;
          end
        end
        $display("  store: %0d entries and %0d uis, reference %0d and %0d", written, stored_frozen, model_entries,
                 model_uis);
        check("failing-ui store", errors == 0 && written <= model_entries && ui_entries == stored_frozen
              && (strict == 0 || (written == model_entries && stored_frozen == model_uis)));
      end else begin
        check($sformatf("stimulus word %s", word), 1'b0);
        break;
      end
    end

    $display("eye saturated flags %b", eye_saturated);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
