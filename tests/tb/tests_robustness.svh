  localparam int ROBUST_BLOCKS = 1024;
  localparam logic [31:0] SATURATION_PRELOAD = 32'h3FFFE;

`ifndef TB_GATE
  // capture B's state when its forwarded clock stops, and whether the count of capture
  // cycles alone shows the stop in the engine cycles after it
  bit b_writing_at_stop = 0;
  int b_record_at_stop = -1;
  bit b_stop_counted = 0;

  always @(posedge adc_b.stopped) begin
    b_writing_at_stop = dut.u_channel_b.u_capture.writing;
    b_record_at_stop = int'(dut.u_channel_b.u_capture.record_number);
    b_stop_counted = 0;
    repeat (40) begin
      @(posedge dut.clk_engine);
      if (dut.u_channel_b.u_owner.stopped) b_stop_counted = 1;
    end
  end

  // ν at each record start, by channel and record number
  longint nu_start_seen [2][int];

  always @(posedge dut.clk_engine) begin
    if (dut.u_channel_a.u_engine.state == 3'd2)
      nu_start_seen[CH_A][int'(dut.u_channel_a.u_engine.record_number)] = longint'(dut.u_channel_a.u_engine.nu_start);
    if (dut.u_channel_b.u_engine.state == 3'd2)
      nu_start_seen[CH_B][int'(dut.u_channel_b.u_engine.record_number)] = longint'(dut.u_channel_b.u_engine.nu_start);
  end
`endif

  // edges of capture B's clock and of the engine clock, for placing a stop against the count
  real cap_b_edge_ns = -1.0;
  real cap_b_gap_ns = 0.0;
  real engine_edge_ns = -1.0;

  always @(posedge dut.cap_b_clk) begin
    if (cap_b_edge_ns >= 0.0 && $realtime - cap_b_edge_ns > cap_b_gap_ns) cap_b_gap_ns = $realtime - cap_b_edge_ns;
    cap_b_edge_ns = $realtime;
  end

  always @(posedge dut.clk_engine) engine_edge_ns = $realtime;

  // A stop of one capture cycle leaves a gap of about 16 ns between two capture edges. The count
  // sees it only if two engine edges fall inside the gap, so the stop starts just after a capture
  // edge whose next engine edge is 1.0 to 2.5 ns away (seen) or 9.3 to 10.7 ns away (missed).
  task automatic place_one_cycle_stop(input bit missed, input real engine_period, input real limit_ns,
                                      output real offset, output bit placed);
    real end_ns;
    end_ns = $realtime + limit_ns;
    placed = 0;
    while ($realtime < end_ns) begin
      @(posedge dut.cap_b_clk);
      offset = engine_edge_ns + engine_period - $realtime;
      if (missed ? (offset >= 9.3 && offset <= 10.7) : (offset >= 1.0 && offset <= 2.5)) begin
        cap_b_gap_ns = 0.0;
        adc_b.stop_clock(8.0, 0);
        placed = 1;
        return;
      end
    end
  endtask

  // A range write to ADC B in mid-record, followed by a stop of its clock for exactly one
  // capture cycle, placed once where the count of capture cycles sees it and once where it
  // misses it, which is the case of review row 15. Both records must be invalid.
  task automatic test_stop_one_cycle();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] value;
    logic [31:0] flags;
    real control_period;
    real engine_period;
    real cs_ns;
    real offset;
    int invalid_a;
    int seen_a;
    int slips_a;
    int resyncs_a;
    int stops;
    int record;
    bit writing;
    bit placed;
    default_signal();
    bench.bring_up();
    bench.start_channels(ROBUST_BLOCKS, INTERVAL, ui_of(4.0), 896, 16);
    bench.run_records(3, 3, 400000.0);
    bench.drain_both();
    invalid_a = bench.invalid_records[CH_A];
    adc_b.range_stop_by_test = 1;
    bench.write_register(REG_SPI_CTRL, 32'h1 | (32'd16 << 8));
    clock_periods(PORT_ENGINE, control_period, engine_period);

    for (int attempt = 0; attempt < 2; attempt++) begin
      wait (dut.u_channel_b.u_capture.writing === 1'b0);
      wait (dut.u_channel_b.u_capture.writing === 1'b1);
      #(500.0);
      stops = adc_b.stops;
      seen_a = bench.records_seen[CH_A];
      slips_a = bench.slip_records[CH_A];
      resyncs_a = bench.resync_records[CH_A];
      fork
        bench.write_register(REG_SPI_TX, 32'({1'b0, ADC_RANGE_REGISTER, 8'h01}) << 16);
        begin
          @(posedge spi_cs_n[1]);
          cs_ns = $realtime;
          writing = dut.u_channel_b.u_capture.writing;
          record = int'(dut.u_channel_b.u_capture.record_number);
          place_one_cycle_stop(attempt == 1, engine_period, 200.0, offset, placed);
        end
      join
      #(1000.0);
      $display("[%0t] range write to ADC B, %s: stop %0.1f ns after the chip select in record %0d, next engine edge %0.2f ns after the last capture edge, capture gap %0.2f ns, %s by the count",
               $realtime, attempt == 1 ? "missed" : "seen", adc_b.stop_rise_ns - cs_ns, record, offset, cap_b_gap_ns,
               b_stop_counted ? "seen" : "missed");
      bench.check(writing && placed && adc_b.stops == stops + 1 && adc_b.stop_rise_ns - cs_ns < 200.0,
                  $sformatf("attempt %0d: the one-cycle stop of ADC B was not placed within 200 ns of a write in mid-record", attempt));
      bench.check(b_stop_counted == (attempt == 0), $sformatf("attempt %0d: the count %s the stop, placed to %s it", attempt,
                                                             b_stop_counted ? "saw" : "missed", attempt == 0 ? "see" : "miss"));

      // B is held until its clock has been in range for a monitor window, A runs on
      #(30000.0);
      bench.run_records(2, 0, 200000.0);
      bench.drain_both();
      bench.check(bench.entries[CH_B].exists(record), $sformatf("channel B record %0d, written during the stop, was not logged", record));
      if (bench.entries[CH_B].exists(record)) begin
        flags = bench.entries[CH_B][record][3];
        bench.check(flags[1] && !flags[0], $sformatf("channel B record %0d flags %h: not invalid", record, flags));
      end
      bench.channel_read(CH_B, CH_ALIGN_STATUS, value);
      bench.check(value[8] && !value[1], $sformatf("ALIGN_STATUS of B %h after the stop", value));
      bench.expect_register(REG_STATUS, 32'h18, 32'h08, "A synchronized and B not after the stop");
      bench.expect_register(REG_SLIP, 32'h1, 32'h0, "SLIP after a stop of one channel");
      bench.check(bench.records_seen[CH_A] >= seen_a + 2 && bench.invalid_records[CH_A] == invalid_a,
                  "channel A did not carry on while B was held");
      bench.check(bench.slip_records[CH_A] == slips_a && bench.resync_records[CH_A] == resyncs_a,
                  "channel A records flagged by the stop of B");

      // records of B resume after a resync, and match the model
      bench.sb.restart_numbering(CH_B);
      bench.resync();
      bench.run_records(2, 2, 400000.0);
    end
    bench.check(bench.invalid_records[CH_A] == invalid_a, "channel A lost records across the resyncs");
    bench.expect_counter(CH_A, CH_RECLOG_DROPPED, 0, "RECLOG_DROPPED");
    finish();
`endif
  endtask

  // white noise around mid-scale on B only, then the data again
  task automatic test_noise();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] value;
    logic [31:0] flags;
    logic [31:0] previous_flags;
    longint limit;
    longint nu_end;
    longint previous_nu_end;
    int first_noise;
    int last_noise;
    longint largest;
    int carried;
    int restarted;
    int locked_after;
    int limited;
    int unlocked;
    localparam int NOISE_RECORDS = 24;
    localparam logic [31:0] NOISE_NU_LIMIT = 32'h8;
    default_signal();
    bench.bring_up();
    bench.channel_write(CH_B, CH_NU_LIMIT, NOISE_NU_LIMIT);
    bench.start_channels(ROBUST_BLOCKS, INTERVAL, ui_of(4.0), 896, 16);
    bench.run_records(3, 3, 400000.0);
    bench.drain_both();
    first_noise = int'(bench.sb.last_record[CH_B]) + 2;
    adc_b.set_signal(PRBS7, 4.0, 0.0, 0.0, 12.0);
    bench.run_records(0, NOISE_RECORDS + 1, 2000000.0);
    bench.drain_both();
    last_noise = int'(bench.sb.last_record[CH_B]);
    adc_b.set_signal(PRBS7, 4.0, 70.0, 1.2, 1.5);
    bench.run_records(0, 6, 600000.0);
    bench.drain_both();

    // every noise record against the loop rules of the specification
    limit = longint'(NOISE_NU_LIMIT[15:0]) << 12;
    limited = 0;
    unlocked = 0;
    largest = 0;
    for (int r = first_noise; r <= last_noise; r++) begin
      if (!bench.entries[CH_B].exists(r) || !bench.entries[CH_B].exists(r - 1) || !nu_start_seen[CH_B].exists(r)) begin
        bench.check(0, $sformatf("channel B record %0d: log entry or record start not seen", r));
        continue;
      end
      flags = bench.entries[CH_B][r][3];
      previous_flags = bench.entries[CH_B][r - 1][3];
      nu_end = longint'($signed(bench.entries[CH_B][r][7]));
      previous_nu_end = longint'($signed(bench.entries[CH_B][r - 1][7]));
      if (!flags[6]) unlocked++;
      if (nu_end > largest) largest = nu_end;
      if (-nu_end > largest) largest = -nu_end;
      if (flags[7]) limited++;
      bench.check(flags[0], $sformatf("channel B noise record %0d not processed, flags %h", r, flags));
      bench.check(nu_end <= limit && nu_end >= -limit,
                  $sformatf("channel B record %0d ends with nu %0d beyond the limit %0d", r, nu_end, limit));
      bench.check({bench.entries[CH_B][r][2][15:0], bench.entries[CH_B][r][1]}
                  - {bench.entries[CH_B][r - 1][2][15:0], bench.entries[CH_B][r - 1][1]} == 48'(8 * INTERVAL),
                  $sformatf("channel B record %0d does not start one record interval after the one before", r));
    end
    $display("channel B noise records %0d to %0d: %0d not locked, %0d nu limited, largest |nu| at an end %0d of %0d",
             first_noise, last_noise, unlocked, limited, largest, limit);
    bench.check(unlocked >= NOISE_RECORDS / 2, $sformatf("only %0d of the noise records did not lock", unlocked));

    // the carry rule over every record of B, before, during and after the noise
    carried = 0;
    restarted = 0;
    for (int r = 1; r <= int'(bench.sb.last_record[CH_B]); r++) begin
      if (!bench.entries[CH_B].exists(r) || !bench.entries[CH_B].exists(r - 1) || !nu_start_seen[CH_B].exists(r)) continue;
      previous_flags = bench.entries[CH_B][r - 1][3];
      previous_nu_end = longint'($signed(bench.entries[CH_B][r - 1][7]));
      if (previous_flags[0] && previous_flags[6] && !previous_flags[7]
          && bench.entries[CH_B][r - 1][2][31:16] == bench.entries[CH_B][r][2][31:16]) begin
        carried++;
        bench.check((nu_start_seen[CH_B][r] >>> 4) == previous_nu_end,
                    $sformatf("channel B record %0d starts with nu %0d, the locked record before it ended with %0d",
                              r, nu_start_seen[CH_B][r] >>> 4, previous_nu_end));
      end else begin
        restarted++;
        bench.check(nu_start_seen[CH_B][r] == 0,
                    $sformatf("channel B record %0d starts with nu %0d after a record that did not lock (flags %h)",
                              r, nu_start_seen[CH_B][r], previous_flags));
      end
    end
    $display("channel B: nu carried into %0d records, started from zero in %0d", carried, restarted);
    bench.check(carried > 0 && restarted >= NOISE_RECORDS, "the carry rule was not exercised both ways");

    locked_after = 0;
    largest = 0;
    for (int r = 0; r <= int'(bench.sb.last_record[CH_B]); r++) begin
      if (r >= first_noise - 1 && r <= last_noise + 1) continue;
      if (!bench.entries[CH_B].exists(r)) continue;
      nu_end = longint'($signed(bench.entries[CH_B][r][7]));
      if (nu_end > largest) largest = nu_end;
      if (-nu_end > largest) largest = -nu_end;
      if (r > last_noise && bench.entries[CH_B][r][3][6]) locked_after++;
    end
    $display("channel B data records: largest |nu| at an end %0d, %0d locked after the noise", largest, locked_after);
    bench.check(locked_after > 0, "channel B did not lock again after the data returned");
    bench.check(bench.flag_count[CH_A][6] == bench.records_seen[CH_A], "channel A lost lock while B saw noise");
    bench.expect_counter(CH_B, CH_RECORDS_SKIPPED, 0, "RECORDS_SKIPPED");
    bench.no_losses();
    finish();
`endif
  endtask

  // eye cells driven to saturation: every cell of channel A's eyes is preloaded through the
  // hierarchy (a backdoor) with 2^18 - 2 before the first record, so one hit saturates it
  task automatic test_saturation();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] value;
    words_t headers;
    int status;
    int records;
    int saturated_chunks;
    bit ok;
    default_signal();
    bench.bring_up();

    // generation 0 keeps its reset settings, so no closing sweep clears the cells before the
    // first record; the commit afterwards closes its exposure
    for (int channel = 0; channel < 2; channel++) begin
      bench.channel_write(channel, CH_RECORD_BLOCKS, 32'(BLOCKS));
      bench.channel_write(channel, CH_RECORD_INTERVAL, 32'(INTERVAL));
      bench.channel_write(channel, CH_EYE_RECORDS, 32'd4);
    end
    preload_eyes(SATURATION_PRELOAD[17:0]);
    bench.sb.preloaded[CH_A] = int'(SATURATION_PRELOAD);
    bench.resync();
    bench.run_records(4, 4, 400000.0);
    bench.commit(CH_A);
    bench.commit(CH_B);
    bench.wait_store(CH_A, STORE_FULL, 2000000.0, ok);
    bench.check(ok, "channel A: the closing sweep did not fill the store");
    bench.check_sweep(CH_A, CHUNKS, 1, records);
    bench.check(records > 0, "the preloaded exposure holds no binned record");
    host.read(base(CH_A) + CHUNK_OFFSET, 128, headers, status);
    saturated_chunks = 0;
    for (int c = 0; c < 32 && headers.size() == 128; c++) begin
      bench.check(headers[4 * c + 3][16] == chunk_hit(CH_A, c, headers),
                  $sformatf("chunk %0d saturated flag %0d, model hits %0d", c, headers[4 * c + 3][16], chunk_hit(CH_A, c, headers)));
      if (headers[4 * c + 3][16]) saturated_chunks++;
    end
    $display("%0d chunks flagged saturated", saturated_chunks);
    bench.channel_read(CH_A, CH_ENGINE_STATUS, value);
    bench.check(value[5] && value[6], $sformatf("ENGINE_STATUS %h: eyes not flagged saturated", value));
    bench.sb.preloaded[CH_A] = 0;
    bench.release_store(CH_A);

    // the sweep cleared the cells, the flags stay
    bench.sweep_and_check(CH_A, CHUNKS);
    host.read(base(CH_A) + CHUNK_OFFSET, 128, headers, status);
    for (int c = 0; c < 32 && headers.size() == 128; c++)
      bench.check(!headers[4 * c + 3][16], $sformatf("chunk %0d still flagged saturated after its cells were cleared", c));
    bench.channel_read(CH_A, CH_ENGINE_STATUS, value);
    bench.check(value[5] && value[6], $sformatf("ENGINE_STATUS %h: saturated flags did not stay set", value));
    bench.expect_register(base(CH_B) + CH_ENGINE_STATUS, 32'h60, 32'h0, "channel B saturated flags");
    bench.no_losses();
    finish();
`endif
  endtask

  // whether the model puts a hit into a chunk over the records of its header
  function automatic bit chunk_hit(int channel, int c, words_t headers);
`ifdef SDA_NO_MODEL
    return 0;
`else
    if (headers[4 * c + 2] == 0) return 0;
    for (int j = 0; j < 4; j++)
      for (int a = 0; a < 128; a++)
        if (sda_model_bin_range(bench.sb.model[channel], c >> 4, (c & 15) + 16 * j, a,
                                int'(headers[4 * c]), int'(headers[4 * c + 1])) > 0) return 1;
    return 0;
`endif
  endfunction

`ifndef TB_GATE
`define PRELOAD_BANK(eye, bank) \
    for (int i = 0; i < 2048; i++) dut.u_channel_a.u_engine.u_back.g_eye[eye].u_eye.g_bank[bank].u_bank.cells[i] = value;

  task automatic preload_eyes(logic [17:0] value);
    `PRELOAD_BANK(0, 0)
    `PRELOAD_BANK(0, 1)
    `PRELOAD_BANK(0, 2)
    `PRELOAD_BANK(0, 3)
    `PRELOAD_BANK(0, 4)
    `PRELOAD_BANK(0, 5)
    `PRELOAD_BANK(0, 6)
    `PRELOAD_BANK(0, 7)
    `PRELOAD_BANK(1, 0)
    `PRELOAD_BANK(1, 1)
    `PRELOAD_BANK(1, 2)
    `PRELOAD_BANK(1, 3)
    `PRELOAD_BANK(1, 4)
    `PRELOAD_BANK(1, 5)
    `PRELOAD_BANK(1, 6)
    `PRELOAD_BANK(1, 7)
  endtask

`undef PRELOAD_BANK
`endif

  // Loop settings under which an edge instant τ(k+1) can lie before τ(k), by more than a UI at
  // times: the gains of the 1/20, 2 dB setting or higher and crossings of noise or of a noisy NRZ
  // far from the grid. Channel A alone, records of 429 blocks let through one at a time, and a
  // sweep after every record.
  localparam int STEP_BLOCKS = 429;

  // largest step back of the model's instants over the cases, in 2^-16 UI
  longint step_back_ui = 0;

  // A full store of A against the model, then released. Of each chunk only the rows of the
  // phase bins that its records hit (Instants) are read, because the host link takes about
  // 50 us a row. The rows not read are compared as 0, which the model must give there.
  task automatic check_step_store();
    words_t headers;
    words_t store;
    words_t part;
    int status;
    int address;
    bit hit;
    bench.drain_both();
    host.read(base(CH_A) + CHUNK_OFFSET, 128, headers, status);
    bench.check(status == ST_DONE && headers.size() == 128, $sformatf("channel A chunk headers: status %0d", status));
    if (headers.size() != 128) return;
    for (int i = 0; i < 16384; i++) store.push_back(32'h0);
    for (int c = 0; c < 32; c++) begin
      if (!headers[4 * c + 3][17] || headers[4 * c + 2] == 0) continue;
      for (int q = c & 15; q < 64; q += 16) begin
        hit = 0;
        for (longint m = longint'(headers[4 * c]); m <= longint'(headers[4 * c + 1]) && !hit; m++)
          for (int j = 0; j < 3; j++) if ((longint'(21 * j) + m) % 64 == longint'(q)) hit = 1;
        if (!hit) continue;
        address = 8192 * (c >> 4) + 128 * q;
        host.read(STORE_A_BASE + 32'(4 * address), 128, part, status);
        bench.check(status == ST_DONE && part.size() == 128, $sformatf("channel A store read at %0d: status %0d", address, status));
        for (int i = 0; i < part.size(); i++) store[address + i] = part[i];
        bench.drain_both();
      end
    end
    void'(bench.sb.check_store(CH_A, headers, store, 32'hFFFF_FFFF));
    bench.release_store(CH_A);
  endtask

  // records enabled for the next record start of A only
  task automatic one_step_record();
    bench.records_enable(CH_A, 1);
    wait_sample(next_record_middle(CH_A) + longint'(4 * STEP_BLOCKS) + 800);
    bench.records_enable(CH_A, 0);
  endtask

  // every full store read until none is due
  task automatic drain_step_stores(string name);
    logic [31:0] value;
    for (int i = 0; i < 12; i++) begin
      bench.channel_read(CH_A, CH_ENGINE_STATUS, value);
      if (value[1:0] == 2'(STORE_FREE) && !value[2]) return;
      if (value[1:0] == 2'(STORE_FULL)) check_step_store();
      else #(10000.0);
    end
    bench.check(0, $sformatf("case %s: sweeps still due with the records stopped, ENGINE_STATUS %h", name, value));
  endtask

  task automatic step_back_case(string name, int records, logic [31:0] ui_period, logic [31:0] kp, logic [31:0] ki,
                                logic [31:0] nu_limit, int amplitude, int noise);
    logic [31:0] value;
    logic [31:0] flags;
    int generation;
    int first;
    int binned;
    int steps;
    bit ok;
    $display("[%0t] case %s: UI_PERIOD %h, KP %h, KI %h, NU_LIMIT %h, NRZ of %0d codes, uniform noise of %0d codes",
             $realtime, name, ui_period, kp, ki, nu_limit, amplitude, noise);
    adc_a.set_signal(PRBS7, real'(ui_period) / 65536.0, real'(amplitude), 0.0, 0.0);
    adc_a.noise_uniform = noise;
    bench.channel_read(CH_A, CH_COMMIT, value);
    generation = int'(value[31:16]) + 1;
    bench.channel_write(CH_A, CH_UI_PERIOD, ui_period);
    bench.channel_write(CH_A, CH_KP, kp);
    bench.channel_write(CH_A, CH_KI, ki);
    bench.channel_write(CH_A, CH_NU_LIMIT, nu_limit);
    bench.channel_write(CH_A, CH_EDGE, 32'h0000_09F4);
    bench.channel_write(CH_A, CH_SETTLE, 32'd5);
    bench.channel_write(CH_A, CH_AMPLITUDE, 32'h0006_F7B7);
    bench.channel_write(CH_A, CH_EYE_RECORDS, 32'd1);
    bench.commit(CH_A);

    // The store of the closing sweep is held until the first record has started, which then
    // switches to the new generation. Released earlier, it would fill again and again.
    bench.wait_store(CH_A, STORE_FULL, 200000.0, ok);
    bench.check(ok, $sformatf("case %s: the closing sweep did not fill the store", name));

    // one record at a time, each followed by its sweep
    first = int'(bench.sb.last_record[CH_A]) + 1;
    steps = bench.sb.step_backs[CH_A];
    bench.sb.step_back_most[CH_A] = 0;
    binned = 0;
    for (int i = 0; i < 2 * records && binned < records; i++) begin
      one_step_record();
      bench.run_records(1, 0, 200000.0);
      drain_step_stores(name);
      binned = 0;
      for (int r = first; r <= int'(bench.sb.last_record[CH_A]); r++)
        if (bench.entries[CH_A].exists(r) && bench.entries[CH_A][r][3][8]) binned++;
    end

    // log words 0 to 3 of the case's records; words 4 to 10 are the scoreboard's
    for (int r = first; r <= int'(bench.sb.last_record[CH_A]); r++) begin
      bench.check(bench.entries[CH_A].exists(r), $sformatf("case %s: record %0d not logged", name, r));
      if (!bench.entries[CH_A].exists(r)) continue;
      flags = bench.entries[CH_A][r][3];
      bench.check(int'(bench.entries[CH_A][r][2][31:16]) == generation && flags[0] && (flags & 32'hFFFF_FE3E) == 0
                  && {bench.entries[CH_A][r][2][15:0], bench.entries[CH_A][r][1]} % 48'(8 * INTERVAL) == 0,
                  $sformatf("case %s: record %0d of generation %0d, flags %h, start %0d", name, r,
                            bench.entries[CH_A][r][2][31:16], flags, {bench.entries[CH_A][r][2][15:0], bench.entries[CH_A][r][1]}));
    end
    $display("[%0t] case %s: records %0d to %0d, %0d binned; the model steps an instant back %0d times, at most by %0.3f UI",
             $realtime, name, first, bench.sb.last_record[CH_A], binned, bench.sb.step_backs[CH_A] - steps,
             real'(bench.sb.step_back_most[CH_A]) / real'(ui_period));
    bench.check(binned >= records, $sformatf("case %s: %0d records binned, %0d intended", name, binned, records));
    bench.check(bench.sb.step_backs[CH_A] > steps, $sformatf("case %s: no instant of the model steps back", name));
    if ((bench.sb.step_back_most[CH_A] << 16) / longint'(ui_period) > step_back_ui)
      step_back_ui = (bench.sb.step_back_most[CH_A] << 16) / longint'(ui_period);
  endtask

  task automatic test_resampler_step_back();
    bench.bring_up();
    for (int channel = 0; channel < 2; channel++) bench.records_enable(channel, 0);
    bench.channel_write(CH_A, CH_RECORD_BLOCKS, 32'(STEP_BLOCKS));
    bench.channel_write(CH_A, CH_RECORD_INTERVAL, 32'(INTERVAL));
    bench.resync();
    step_back_case("1, noise, 8 samples a UI", 3, 32'h0008_0000, 32'h0000_A465, 32'h0501_961D, 32'h0000_FFFF, 0, 100);
    step_back_case("2, NRZ in noise, 8 samples a UI", 2, 32'h0008_0000, 32'h0000_A465, 32'h0501_961D, 32'h0000_FFFF, 60, 80);
    step_back_case("3, noise, 3 samples a UI", 3, 32'h0003_0000, 32'h0000_A667, 32'h0501_9999, 32'h0000_FFFF, 0, 100);
    step_back_case("4, noise, 4 samples a UI", 3, 32'h0004_0000, 32'h0000_A465, 32'h0501_961D, 32'h0000_4000, 0, 100);
    bench.check(step_back_ui > 32'h1_0000, "no instant of the model steps back by more than a UI");
    bench.no_losses();
    finish();
  endtask
