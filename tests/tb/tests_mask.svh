`ifndef MASK_COUNT_CELLS_A
`define MASK_COUNT_CELLS_A dut.u_channel_a.u_engine.u_back.u_mask_counts.counts
`endif

  localparam int MASK_BY_HOST = 1;
  localparam int MASK_BY_GENERATION = 2;
  localparam int MASK_EITHER = -1;
  localparam logic [31:0] MASK_RESET_WORD = 32'h007F_007F;
  localparam real MASK_WAIT_NS = 400000.0;

  function automatic logic [31:0] mask_word(int upper, int lower, int inner_low, int inner_high);
    return {1'b0, 7'(inner_high), 1'b0, 7'(inner_low), 1'b0, 7'(lower), 1'b0, 7'(upper)};
  endfunction

  function automatic words_t reset_mask();
    words_t words;
    for (int q = 0; q < 64; q++) words.push_back(MASK_RESET_WORD);
    return words;
  endfunction

  // every sample in the window is an inner hit, every other one an upper or lower hit
  function automatic words_t failing_mask();
    words_t words;
    for (int q = 0; q < 64; q++) words.push_back(mask_word(127, 0, 0, 127));
    return words;
  endfunction

  // Hexagon around the eye centre (bin 64, zero code) from time bin 20 to 44, with upper and lower
  // limits outside the levels. The default window has 2 codes a bin.
  function automatic words_t compliance_mask();
    words_t words;
    int half;
    for (int q = 0; q < 64; q++) begin
      half = q < 20 || q > 44 ? 0 : (q < 26 ? 3 * (q - 19) : (q > 38 ? 3 * (45 - q) : 18));
      if (half == 0) words.push_back(mask_word(93, 35, 127, 0));
      else words.push_back(mask_word(93, 35, 64 - half, 63 + half));
    end
    return words;
  endfunction

  // first-order channel with noise, taps as in eye_rotation
  task automatic compliance_signal(int channel);
    if (channel == CH_A) adc_a.set_signal(PRBS7, 4.0, 60.0, 3.0, 2.5);
    else adc_b.set_signal(PRBS7, 4.0, 60.0, 3.0, 2.5);
  endtask

  // a record without crossings has no UI, so none of its UIs fails
  task automatic flat_signal(int channel);
    if (channel == CH_A) adc_a.set_signal(PRBS7, 4.0, 0.0, 3.0, 0.0);
    else adc_b.set_signal(PRBS7, 4.0, 0.0, 3.0, 0.0);
  endtask

  task automatic compliance_taps(int channel);
    bench.channel_write(channel, CH_DFE1, 32'(16'(11 * 32)));
    bench.channel_write(channel, CH_DFE2, 32'(16'(4 * 32)));
    bench.channel_write(channel, CH_FFE_POST, 32'(16'(-300)));
  endtask

  // The commit of start_channels takes effect at the first record and closes the empty
  // exposure 0, which is checked and released.
  task automatic mask_start(int channels, words_t mask, bit enable, int blocks, int interval, logic [31:0] ui_period,
                            int eye_records);
    int checked;
    bit ok;
    for (int channel = 0; channel < 2; channel++) begin
      if (!channels[channel]) continue;
      bench.write_mask(channel, mask);
      bench.channel_write(channel, CH_MASK_CTRL, {31'h0, enable});
      bench.expect_register(base(channel) + CH_ENGINE_STATUS, 32'h100, 32'h100, "ENGINE_STATUS mask unit present");
    end
    if (channels != 3) bench.records_enable(channels == 1 ? CH_B : CH_A, 0);
    for (int channel = 0; channel < 2; channel++) begin
      if (!channels[channel]) continue;
      bench.configure(channel, blocks, interval, ui_period);
      bench.channel_write(channel, CH_EYE_RECORDS, 32'(eye_records));
      bench.channel_write(channel, CH_SETTLE, 32'd16);
      bench.commit(channel);
    end
    for (int channel = 0; channel < 2; channel++) if (channels[channel]) bench.settle_generation(channel);
    bench.resync();
    for (int channel = 0; channel < 2; channel++) begin
      if (!channels[channel]) continue;
      bench.wait_mask_frozen(channel, MASK_WAIT_NS, ok);
      bench.check(ok, $sformatf("channel %s: the first generation froze no exposure", name_of(channel)));
      if (!ok) continue;
      bench.check_mask(channel, MASK_BY_GENERATION, 0.0, checked);
      bench.check(checked == 0, $sformatf("channel %s: exposure 0 holds %0d checked records", name_of(channel), checked));
    end
  endtask

  task automatic expect_bus_error(logic [31:0] address, bit write, string what);
    logic [31:0] value;
    int status;
    if (write) host.write1(address, 32'h0, status);
    else host.read1(address, value, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("%s: status %0d, a bus error expected", what, status));
  endtask

  task automatic expect_records(int channel, int count);
    if (channel == CH_A) bench.run_records(count, 0, 100000.0 * count);
    else bench.run_records(0, count, 100000.0 * count);
  endtask

  // A compliance mask on records with intersymbol interference and noise, on both channels.
  // Failing UIs are sparse, so no burst fills the store's queue, and every failing UI that fits
  // is stored, also where it arrives while the exposure before is frozen and read.
  task automatic test_mask_compliance();
    words_t mask;
    words_t words;
    int checked;
    int status;
    bit ok;
    flat_signal(CH_A);
    flat_signal(CH_B);
    bench.bring_up();
    bench.expect_register(REG_VERSION, '1, 32'h0002_0000, "VERSION");

    // nothing frozen: reads end with a bus error, a release is ignored
    expect_bus_error(base(CH_A) + MASK_HEADER_OFFSET, 0, "MASK_HEADER read with nothing frozen");
    expect_bus_error(base(CH_A) + MASK_COUNTS_OFFSET + 32'h3FC, 0, "MASK_COUNTS read with nothing frozen");
    expect_bus_error(base(CH_B) + MASK_STORE_OFFSET, 0, "MASK_STORE read with nothing frozen");
    bench.release_mask(CH_A);
    bench.expect_register(base(CH_A) + CH_MASK_STATUS, 32'hF, 32'h4, "MASK_STATUS after a release with nothing frozen");

    // the staging words keep only their limit fields
    mask = compliance_mask();
    foreach (mask[q]) mask[q] |= 32'h8080_8080;
    for (int channel = 0; channel < 2; channel++) compliance_taps(channel);
    mask_start(3, mask, 1, BLOCKS, INTERVAL, ui_of(4.0), 896);
    for (int channel = 0; channel < 2; channel++) begin
      host.read(base(channel) + MASK_OFFSET, 64, words, status);
      bench.check(status == ST_DONE && words.size() == 64, $sformatf("channel %s staging mask read: status %0d", name_of(channel), status));
      foreach (words[q])
        if (words[q] != (mask[q] & 32'h7F7F_7F7F)) begin
          bench.check(0, $sformatf("channel %s staging mask word %0d reads %h, written %h", name_of(channel), q, words[q], mask[q]));
          break;
        end
      bench.expect_register(base(channel) + CH_MASK_CTRL, '1, 32'h1, "MASK_CTRL");
      bench.expect_register(base(channel) + CH_MASK_STATUS, 32'hF, 32'h4, "MASK_STATUS while the exposure stores");
    end

    // two exposures of noisy records, the second opened while the first is frozen
    bench.sb.mask_full_prefix = '{1, 1};
    compliance_signal(CH_A);
    compliance_signal(CH_B);
    for (int exposure = 0; exposure < 2; exposure++) begin
      bench.run_records(5 - exposure, 5 - exposure, 600000.0);
      for (int channel = 0; channel < 2; channel++) begin
        bench.channel_write(channel, CH_MASK_CLOSE, 32'h1);
        bench.wait_mask_frozen(channel, MASK_WAIT_NS, ok);
        bench.check(ok, $sformatf("channel %s: MASK_CLOSE froze no exposure", name_of(channel)));
        if (!ok) continue;
        if (exposure == 1) begin
          logic [31:0] value;
          bench.read_register(base(channel) + MASK_HEADER_OFFSET + 32'h34, value);
          if (value[25:16] < 10'd512)
            expect_bus_error(base(channel) + MASK_STORE_OFFSET + 32'(8 * value[25:16]), 0, "MASK_STORE read beyond the entries written");
          expect_bus_error(base(channel) + MASK_HEADER_OFFSET, 1, "MASK_HEADER write");
          expect_bus_error(base(channel) + MASK_COUNTS_OFFSET, 1, "MASK_COUNTS write");
          expect_bus_error(base(channel) + MASK_STORE_OFFSET, 1, "MASK_STORE write");
        end
        bench.check_mask(channel, MASK_BY_HOST, 0.0, checked);
        bench.check(checked >= 4 - exposure, $sformatf("channel %s: %0d records checked", name_of(channel), checked));
      end
    end
    expect_bus_error(base(CH_B) + MASK_HEADER_OFFSET + 32'h8, 0, "MASK_HEADER read after the release");
    bench.no_losses();
    finish();
  endtask

  // M1: the host reads the frozen counts over more than two record periods while records run,
  // and closes twice meanwhile; the close waits once, and the next exposure loses nothing
  task automatic test_mask_slow_reader();
    words_t header;
    words_t counts;
    words_t store;
    logic [31:0] value;
    int checked;
    bit ok;
    compliance_signal(CH_A);
    compliance_signal(CH_B);
    bench.bring_up();
    for (int channel = 0; channel < 2; channel++) compliance_taps(channel);
    mask_start(3, compliance_mask(), 1, BLOCKS, INTERVAL, ui_of(4.0), 896);
    bench.run_records(4, 4, 400000.0);
    for (int channel = 0; channel < 2; channel++) bench.channel_write(channel, CH_MASK_CLOSE, 32'h1);
    for (int channel = 0; channel < 2; channel++) begin
      bench.wait_mask_frozen(channel, MASK_WAIT_NS, ok);
      bench.check(ok, $sformatf("channel %s: MASK_CLOSE froze no exposure", name_of(channel)));
    end

    // A held: one close before the read, one in the middle of it
    bench.channel_write(CH_A, CH_MASK_CLOSE, 32'h1);
    bench.expect_register(base(CH_A) + CH_MASK_STATUS, 32'h3, 32'h3, "MASK_STATUS with a close due and a bank frozen");
    bench.drain_both();
    bench.read_mask(CH_A, 6000.0, header, counts, store);
    bench.channel_write(CH_A, CH_MASK_CLOSE, 32'h1);
    bench.run_records(2, 2, 300000.0);
    bench.expect_counter(CH_A, CH_MASK_CLOSE_WAITS, 1, "MASK_CLOSE_WAITS after two closes on a held bank");
    bench.expect_register(base(CH_A) + CH_MASK_STATUS, 32'h3, 32'h3, "MASK_STATUS while the close waits");
    bench.drain_both();
    checked = bench.sb.check_mask_exposure(CH_A, header, counts, store, MASK_BY_HOST);
    bench.check(checked >= 4, $sformatf("channel A: %0d records checked in the slowly read exposure", checked));
    bench.release_mask(CH_A);

    // the waiting close is done at a take once the bank is cleared
    bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
    bench.check(ok, "channel A: the waiting close froze no exposure");
    bench.check_mask(CH_A, MASK_BY_HOST, 0.0, checked);
    bench.check(checked >= 2, $sformatf("channel A: %0d records checked in the exposure behind the slow read", checked));
    bench.expect_counter(CH_A, CH_MASK_CLOSE_WAITS, 1, "MASK_CLOSE_WAITS after the waiting close");

    // B read at once, then one more exposure on each channel
    bench.check_mask(CH_B, MASK_BY_HOST, 0.0, checked);
    bench.run_records(3, 3, 400000.0);
    for (int channel = 0; channel < 2; channel++) begin
      bench.close_and_check_mask(channel, MASK_WAIT_NS, checked);
      bench.check(checked >= 2, $sformatf("channel %s: %0d records checked in the last exposure", name_of(channel), checked));
    end
    bench.expect_counter(CH_B, CH_MASK_CLOSE_WAITS, 0, "MASK_CLOSE_WAITS of channel B");
    bench.no_losses();
    finish();
  endtask

  // M2: records with m = 11, 32 and 54, whose decision bin is one of their eye bins at the
  // default decision phase; every sample at bin 32 is a hit
  task automatic test_mask_decision_bin();
    int ends [3] = '{12, 33, 55};
    words_t mask;
    int checked;
    bit ok;
    compliance_signal(CH_A);
    bench.bring_up();
    compliance_taps(CH_A);
    mask = compliance_mask();
    mask[32] = mask_word(127, 0, 0, 127);
    mask[11] = mask_word(90, 40, 127, 0);
    mask[54] = mask_word(95, 35, 60, 68);
    mask_start(1, mask, 1, BLOCKS, 2500, ui_of(4.0), 896);
    bench.expect_register(base(CH_A) + CH_DECISION_PHASE, 32'h3F, 32'd32, "DECISION_PHASE");

    // one exposure up to record 12, one up to 33 and one up to 55
    foreach (ends[i]) begin
      int last;
      last = ends[i];
      while (bench.sb.last_record[CH_A] < last && bench.failures + bench.sb.errors == 0) bench.run_records(1, 0, 100000.0);
      bench.close_and_check_mask(CH_A, MASK_WAIT_NS, checked);
      bench.check(checked > 0, "channel A: no record checked");
    end
    bench.check(bench.sb.mask_after[CH_A] >= 55, $sformatf("channel A: exposures checked up to record %0d", bench.sb.mask_after[CH_A]));
    bench.no_losses();
    finish();
  endtask

  // the next few bins that records of the channel will use, after the given record
  function automatic ints_t coming_bins(longint last_seen, int records);
    ints_t upcoming;
    for (longint r = last_seen + 1; r <= last_seen + records; r++)
      for (int j = 0; j < 3; j++) upcoming.push_back((21 * j + int'(r % 64)) % 64);
    return upcoming;
  endfunction

  // M3: staging mask rewritten before COMMIT while records run, then an engine reset in the
  // middle of an exposure, after which the mask reads and checks with its reset values
  task automatic test_mask_staging_commit();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    words_t words;
    words_t mask;
    ints_t upcoming;
    logic [31:0] value;
    int checked;
    int status;
    int placed_bin;
    bit ok;
    compliance_signal(CH_A);
    compliance_signal(CH_B);
    bench.bring_up();
    for (int channel = 0; channel < 2; channel++) compliance_taps(channel);
    mask_start(3, compliance_mask(), 1, BLOCKS, INTERVAL, ui_of(4.0), 896);
    bench.run_records(2, 2, 300000.0);

    // the staging set rewritten four times between records, each time with every sample a hit
    // at the bins of the next eight records
    for (int i = 0; i < 4; i++) begin
      bench.drain_both();
      upcoming = coming_bins(bench.sb.last_record[CH_A], 8);
      mask = compliance_mask();
      foreach (upcoming[k]) mask[upcoming[k]] = mask_word(127, 0, 0, 127);
      bench.write_mask(CH_A, mask);
      bench.run_records(1, 1, 100000.0);
    end
    bench.run_records(2, 2, 300000.0);
    bench.free_store(CH_A);
    bench.commit(CH_A);

    // the closing sweep, then the new generation closes the exposure of the old mask
    bench.wait_store(CH_A, STORE_FULL, 400000.0, ok);
    bench.check(ok, "channel A: the closing sweep did not fill the store");
    bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
    bench.check(ok, "channel A: the new generation froze no exposure");
    bench.check_mask(CH_A, MASK_BY_GENERATION, 0.0, checked);
    bench.check(checked >= 6, $sformatf("channel A: %0d records checked with the old mask", checked));
    bench.release_store(CH_A);
    bench.run_records(3, 3, 400000.0);
    bench.close_and_check_mask(CH_A, MASK_WAIT_NS, checked);
    bench.check(checked >= 2, $sformatf("channel A: %0d records checked with the new mask", checked));
    bench.close_and_check_mask(CH_B, MASK_WAIT_NS, checked);

    // engine reset while both engines process a record of an open exposure
    bench.run_records(2, 2, 300000.0);
    bench.drain_both();
    do @(posedge dut.clk_engine); while (engine_busy(CH_A) || engine_busy(CH_B));
    do @(posedge dut.clk_engine); while (!(engine_busy(CH_A) && engine_busy(CH_B)));
    bench.write_register(REG_RESET_CTRL, 32'h4);
    bench.check(processing_at_reset[CH_A] && processing_at_reset[CH_B], "the engine reset did not land in mid-record");

    // accesses at the end of the reset: refused in the first cycle after it, the first one the
    // bridge carries out reads the reset word of a rewritten entry
    placed_bin = upcoming[0];
    place_register_access(PORT_ENGINE, AFTER_RELEASE, base(CH_A) + MASK_OFFSET + 32'(4 * placed_bin), status, value);
    bench.check(status == ST_BUS_ERROR, $sformatf("mask access in the first cycle after the reset: status %0d", status));
    hold_port(PORT_ENGINE, 1);
    #(5000.0);
    place_register_access(PORT_ENGINE, FIRST_LAUNCH, base(CH_A) + MASK_OFFSET + 32'(4 * placed_bin), status, value);
    bench.check(status == ST_DONE && value == MASK_RESET_WORD,
                $sformatf("first mask read after the reset: status %0d value %h", status, value));
    bench.write_register(REG_RESET_CTRL, 32'h0);
    free_port(PORT_ENGINE);
    bench.sb.restart_models();

    for (int channel = 0; channel < 2; channel++) begin
      host.read(base(channel) + MASK_OFFSET, 64, words, status);
      bench.check(status == ST_DONE && words.size() == 64, "staging mask read after the reset");
      foreach (words[q])
        if (words[q] != MASK_RESET_WORD) begin
          bench.check(0, $sformatf("channel %s staging mask word %0d reads %h after the reset", name_of(channel), q, words[q]));
          break;
        end
      bench.expect_register(base(channel) + CH_MASK_CTRL, '1, 32'h0, "MASK_CTRL after the reset");
      bench.expect_register(base(channel) + CH_MASK_STATUS, 32'h3, 32'h0, "MASK_STATUS after the reset");
      bench.expect_counter(channel, CH_MASK_CLOSE_WAITS, 0, "MASK_CLOSE_WAITS after the reset");
      expect_bus_error(base(channel) + MASK_HEADER_OFFSET, 0, "MASK_HEADER read after the reset");
    end

    // the reset mask in a window of half a code a bin from -32 codes: both levels lie outside it
    for (int channel = 0; channel < 2; channel++) begin
      bench.channel_write(channel, CH_SETTLE, 32'd16);
      bench.channel_write(channel, CH_AMPLITUDE, 32'h0004_FC00);
      bench.channel_write(channel, CH_MASK_CTRL, 32'h1);
      bench.commit(channel);
    end
    for (int channel = 0; channel < 2; channel++) begin
      bench.wait_mask_frozen(channel, MASK_WAIT_NS, ok);
      bench.check(ok, $sformatf("channel %s: the first generation after the reset froze no exposure", name_of(channel)));
      bench.check_mask(channel, MASK_BY_GENERATION, 0.0, checked);
      bench.check(checked == 0, $sformatf("channel %s: %0d records checked in generation 0", name_of(channel), checked));
    end
    bench.run_records(3, 3, 400000.0);
    for (int channel = 0; channel < 2; channel++) begin
      bench.close_and_check_mask(channel, MASK_WAIT_NS, checked);
      bench.check(checked >= 2, $sformatf("channel %s: %0d records checked with the reset mask", name_of(channel), checked));
    end
    bench.no_losses();
    finish();
`endif
  endtask

  // M4: every UI fails at 250 Mb/s + 0.5 %; the store holds the first failing UIs of the
  // exposure, up to the burst that filled its queue
  task automatic test_mask_all_fail();
    words_t header;
    words_t counts;
    words_t store;
    int checked;
    bit ok;
    flat_signal(CH_A);
    flat_signal(CH_B);
    bench.bring_up();
    mask_start(3, failing_mask(), 1, BLOCKS, INTERVAL, ui_of(4.0 / 1.005), 896);
    signal_both(CLOCK, 4.0 / 1.005, 70.0, 1.0, 1.0);
    bench.run_records(3, 3, 400000.0);
    for (int channel = 0; channel < 2; channel++) begin
      bench.channel_write(channel, CH_MASK_CLOSE, 32'h1);
      bench.wait_mask_frozen(channel, MASK_WAIT_NS, ok);
      bench.check(ok, $sformatf("channel %s: MASK_CLOSE froze no exposure", name_of(channel)));
      if (!ok) continue;
      bench.drain_both();
      bench.read_mask(channel, 0.0, header, counts, store);
      bench.drain_both();
      checked = bench.sb.check_mask_exposure(channel, header, counts, store, MASK_BY_HOST);
      bench.release_mask(channel);
      bench.check(checked >= 3, $sformatf("channel %s: %0d records checked", name_of(channel), checked));
      bench.check(header.size() == 16 && header[13][15:0] > 0 && header[9] == header[5] && header[10] == header[6],
                  $sformatf("channel %s: every UI must fail and some be stored (header words 5, 9 and 13: %h, %h, %h)",
                            name_of(channel), header[5], header[9], header[13]));
    end
    bench.no_losses();
    finish();
  endtask

  // the mask written but not enabled: every count zero, every record unchecked
  task automatic test_mask_disabled();
    words_t header;
    words_t counts;
    words_t store;
    int checked;
    bit ok;
    compliance_signal(CH_A);
    compliance_signal(CH_B);
    bench.bring_up();
    mask_start(3, failing_mask(), 0, BLOCKS, INTERVAL, ui_of(4.0), 896);
    bench.run_records(4, 4, 400000.0);
    for (int channel = 0; channel < 2; channel++) begin
      bench.channel_write(channel, CH_MASK_CLOSE, 32'h1);
      bench.wait_mask_frozen(channel, MASK_WAIT_NS, ok);
      bench.check(ok, $sformatf("channel %s: MASK_CLOSE froze no exposure", name_of(channel)));
      if (!ok) continue;
      bench.drain_both();
      bench.read_mask(channel, 0.0, header, counts, store);
      bench.drain_both();
      checked = bench.sb.check_mask_exposure(channel, header, counts, store, MASK_BY_HOST);
      bench.check(checked == 0 && header[3] >= 4, $sformatf("channel %s: %0d records checked and %0d unchecked with the mask off",
                                                          name_of(channel), checked, header[3]));
      bench.release_mask(channel);
      bench.release_mask(channel);
    end
    bench.run_records(1, 1, 200000.0);
    for (int channel = 0; channel < 2; channel++) begin
      bench.expect_register(base(channel) + CH_MASK_STATUS, 32'h1, 32'h0, "MASK_STATUS after two releases");
      bench.expect_counter(channel, CH_MASK_CLOSE_WAITS, 0, "MASK_CLOSE_WAITS");
    end
    bench.no_losses();
    finish();
  endtask

  // B's frozen exposure read and checked, with the restart bit that the model gives
  task automatic check_restart_exposure(input int channel, input int closed_by, input bit restart, output int checked);
    words_t header;
    words_t counts;
    words_t store;
    bench.drain_both();
    bench.read_mask(channel, 0.0, header, counts, store);
    bench.drain_both();
    checked = bench.sb.check_mask_exposure(channel, header, counts, store, closed_by);
    bench.check(header.size() == 16 && header[4][20] == restart,
                $sformatf("channel %s: header word 4 is %h, restart bit %0d expected", name_of(channel),
                          header.size() == 16 ? header[4] : 32'hX, restart));
    bench.release_mask(channel);
  endtask

  // B stopped in mid-record and resynchronized with automatic resync off, so its records
  // restart at 0; A goes on
  task automatic stop_and_restart_b();
    wait_sample(next_record_middle(CH_B));
    adc_b.stop_clock(600.0, 1);
    #(40000.0);
    bench.run_records(2, 0, 200000.0);
    bench.drain_both();
    bench.sb.restart_numbering(CH_B);
    bench.resync();
  endtask

  // Two capture clock stops of B, each followed by a resync that restarts its record numbers.
  // The invalid record belongs to no exposure. At the first restart the other bank is free, so
  // the take of record 0 closes the exposure (bit 20) and opens the next one. At the second the
  // bank is held, so the close waits, is counted, and the exposure spans the restart with the
  // records after it unchecked until the host releases the bank.
  task automatic test_mask_clock_stop();
    logic [31:0] waits;
    int invalid;
    int checked;
    bit ok;
    compliance_signal(CH_A);
    compliance_signal(CH_B);
    bench.bring_up();
    for (int channel = 0; channel < 2; channel++) compliance_taps(channel);
    mask_start(3, compliance_mask(), 1, BLOCKS, INTERVAL, ui_of(4.0), 896);
    bench.run_records(3, 3, 400000.0);
    flat_signal(CH_B);
    bench.run_records(0, 2, 200000.0);
    bench.close_and_check_mask(CH_B, MASK_WAIT_NS, checked);
    compliance_signal(CH_B);
    bench.run_records(0, 3, 300000.0);

    // first restart, the other bank free: closed at the take of record 0
    invalid = bench.invalid_records[CH_B];
    flat_signal(CH_B);
    stop_and_restart_b();
    bench.wait_mask_frozen(CH_B, MASK_WAIT_NS, ok);
    bench.check(ok, "channel B: the first record after the restart froze no exposure");
    bench.check(bench.invalid_records[CH_B] == invalid + 1, $sformatf("channel B: %0d invalid records after the stop",
                                                                      bench.invalid_records[CH_B] - invalid));
    check_restart_exposure(CH_B, 0, 1, checked);
    bench.check(checked >= 3, $sformatf("channel B: %0d records checked before the first restart", checked));
    bench.expect_counter(CH_B, CH_MASK_CLOSE_WAITS, 0, "MASK_CLOSE_WAITS after a restart with the bank free");

    // the exposure opened by record 0, closed by the host and held
    compliance_signal(CH_B);
    bench.run_records(0, 3, 300000.0);
    flat_signal(CH_B);
    bench.run_records(0, 1, 200000.0);
    bench.channel_write(CH_B, CH_MASK_CLOSE, 32'h1);
    bench.wait_mask_frozen(CH_B, MASK_WAIT_NS, ok);
    bench.check(ok, "channel B: MASK_CLOSE froze no exposure");
    compliance_signal(CH_B);
    bench.run_records(0, 2, 200000.0);

    // second restart, the bank held: the close waits and the exposure spans the restart
    bench.channel_read(CH_B, CH_MASK_CLOSE_WAITS, waits);
    flat_signal(CH_B);
    stop_and_restart_b();
    bench.run_records(0, 3, 300000.0);
    bench.expect_register(base(CH_B) + CH_MASK_STATUS, 32'h3, 32'h3, "MASK_STATUS with the restart close waiting");
    bench.expect_counter(CH_B, CH_MASK_CLOSE_WAITS, waits + 1, "MASK_CLOSE_WAITS after a restart with the bank held");
    bench.check_mask(CH_B, MASK_BY_HOST, 0.0, checked);
    bench.check(checked >= 3, $sformatf("channel B: %0d records checked in the exposure after the first restart", checked));
    bench.wait_mask_frozen(CH_B, MASK_WAIT_NS, ok);
    bench.check(ok, "channel B: the waiting restart close froze no exposure");
    check_restart_exposure(CH_B, 0, 1, checked);
    bench.check(checked >= 2, $sformatf("channel B: %0d records checked in the exposure that spans the restart", checked));
    bench.expect_counter(CH_B, CH_MASK_CLOSE_WAITS, waits + 1, "MASK_CLOSE_WAITS after the waiting restart close");

    // the exposure after it, on the new numbering
    compliance_signal(CH_B);
    bench.run_records(0, 3, 300000.0);
    flat_signal(CH_B);
    bench.run_records(0, 1, 200000.0);
    bench.close_and_check_mask(CH_B, MASK_WAIT_NS, checked);
    bench.check(checked >= 3, $sformatf("channel B: %0d records checked after the second restart", checked));
    bench.close_and_check_mask(CH_A, MASK_WAIT_NS, checked);
    bench.check(checked >= 8, $sformatf("channel A: %0d records checked while B stopped", checked));
    bench.expect_counter(CH_A, CH_RECLOG_DROPPED, 0, "RECLOG_DROPPED");
    finish();
  endtask

  // cycles from each take to the release of the buffer, by channel
  int take_cycle [2] = '{-1, -1};
  int record_cycles_max [2] = '{0, 0};
  int engine_cycle = 0;

`ifndef TB_GATE
  always @(posedge dut.clk_engine) begin
    engine_cycle++;
    if (dut.u_channel_a.u_engine.full_take === 1'b1) take_cycle[CH_A] = engine_cycle;
    if (dut.u_channel_b.u_engine.full_take === 1'b1) take_cycle[CH_B] = engine_cycle;
    if (dut.u_channel_a.u_engine.release_buffer === 1'b1 && take_cycle[CH_A] >= 0
        && engine_cycle - take_cycle[CH_A] > record_cycles_max[CH_A])
      record_cycles_max[CH_A] = engine_cycle - take_cycle[CH_A];
    if (dut.u_channel_b.u_engine.release_buffer === 1'b1 && take_cycle[CH_B] >= 0
        && engine_cycle - take_cycle[CH_B] > record_cycles_max[CH_B])
      record_cycles_max[CH_B] = engine_cycle - take_cycle[CH_B];
  end
`endif

  // full-length records at 250 Mb/s + 0.5 % with every UI failing, at 25,000 records/s
  task automatic test_mask_rate();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] processed [2][2];
    logic [31:0] started [2][2];
    int limit;
    int checked;
    limit = 3600;
    if ($value$plusargs("mask_rate_limit=%d", limit)) $display("record limit of %0d engine cycles", limit);
    flat_signal(CH_A);
    flat_signal(CH_B);
    bench.bring_up();
    mask_start(3, failing_mask(), 1, 3072, 5000, ui_of(4.0 / 1.005), 896);
    signal_both(CLOCK, 4.0 / 1.005, 70.0, 1.0, 1.0);
    bench.run_records(1, 1, 200000.0);
    for (int channel = 0; channel < 2; channel++) begin
      record_cycles_max[channel] = 0;
      bench.channel_read(channel, CH_RECORDS_PROCESSED, processed[channel][0]);
      bench.channel_read(channel, CH_RECORDS_STARTED, started[channel][0]);
    end
    bench.run_records(4, 4, 600000.0);
    for (int channel = 0; channel < 2; channel++) begin
      bench.channel_read(channel, CH_RECORDS_PROCESSED, processed[channel][1]);
      bench.channel_read(channel, CH_RECORDS_STARTED, started[channel][1]);
      $display("channel %s: %0d records started, %0d processed, at most %0d engine cycles from take to release",
               name_of(channel), started[channel][1] - started[channel][0], processed[channel][1] - processed[channel][0],
               record_cycles_max[channel]);
      bench.check(record_cycles_max[channel] > 3000 && record_cycles_max[channel] <= limit,
                  $sformatf("channel %s: a record takes %0d engine cycles, the limit is %0d (3,600 a record at 25,000 records/s)",
                            name_of(channel), record_cycles_max[channel], limit));
      bench.check(processed[channel][1] - processed[channel][0] + 1 >= started[channel][1] - started[channel][0],
                  $sformatf("channel %s falls behind the records started", name_of(channel)));
      bench.close_and_check_mask(channel, MASK_WAIT_NS, checked);
      bench.check(checked >= 4, $sformatf("channel %s: %0d records checked", name_of(channel), checked));
    end
    bench.no_losses();
    for (int channel = 0; channel < 2; channel++) bench.expect_counter(channel, CH_RECORDS_SKIPPED, 0, "RECORDS_SKIPPED");
    finish();
`endif
  endtask

`ifndef TB_GATE
  // engine cycles from a write's request at the engine port to its decode, measured on COMMIT
  int decode_cycles = -1;

  function automatic bit engine_write_seen(int channel, logic [31:0] offset);
    if (channel == CH_A)
      return dut.u_channel_a.u_engine.bus_req === 1'b1 && dut.u_channel_a.u_engine.bus_we === 1'b1
             && dut.u_channel_a.u_engine.bus_addr[15:0] == offset[15:0];
    return dut.u_channel_b.u_engine.bus_req === 1'b1 && dut.u_channel_b.u_engine.bus_we === 1'b1
           && dut.u_channel_b.u_engine.bus_addr[15:0] == offset[15:0];
  endfunction

  function automatic bit commit_decoded(int channel);
    return channel == CH_A ? dut.u_channel_a.u_engine.commit_write === 1'b1 : dut.u_channel_b.u_engine.commit_write === 1'b1;
  endfunction

  function automatic bit in_take(int channel);
    return channel == CH_A ? dut.u_channel_a.u_engine.state == 3'd1 : dut.u_channel_b.u_engine.state == 3'd1;
  endfunction

  function automatic bit record_waiting(int channel);
    return channel == CH_A ? dut.u_channel_a.u_engine.full_valid === 1'b1 : dut.u_channel_b.u_engine.full_valid === 1'b1;
  endfunction

  function automatic bit closing_sweep_done(int channel);
    return channel == CH_A ? dut.u_channel_a.u_engine.store_state == 2'd2 && dut.u_channel_a.u_engine.pending === 1'b1
                           : dut.u_channel_b.u_engine.store_state == 2'd2 && dut.u_channel_b.u_engine.pending === 1'b1;
  endfunction

  task automatic set_engine_enable(int channel, bit enable);
    if (channel == CH_A) dut.u_channel_a.u_engine.engine_enable = enable;
    else dut.u_channel_b.u_engine.engine_enable = enable;
  endtask

  // a COMMIT whose decode is timed, for the placements against a take
  task automatic timed_commit(int channel);
    int cycles;
    fork
      bench.commit(channel);
      begin
        cycles = -1;
        for (int i = 0; i < 4000 && cycles < 0; i++) begin
          @(posedge dut.clk_engine);
          #0.001;
          if (engine_write_seen(channel, CH_COMMIT)) cycles = 0;
        end
        while (cycles >= 0 && cycles < 20 && !commit_decoded(channel)) begin
          @(posedge dut.clk_engine);
          #0.001;
          cycles++;
        end
        if (cycles >= 0 && cycles < 20) decode_cycles = cycles;
      end
    join
    $display("[%0t] channel %s: COMMIT decoded %0d engine cycles after its request", $realtime, name_of(channel), decode_cycles);
    bench.check(decode_cycles > 1, $sformatf("channel %s: COMMIT decode not seen", name_of(channel)));
  endtask

  // The takes of the engine are held from the end of a closing sweep, by clearing the enable
  // through the hierarchy in the cycle the sweep completes, because the next record can be
  // waiting already.
  task automatic hold_after_closing_sweep(input int channel, output bit ok);
    ok = 0;
    for (int i = 0; i < 20000 && !ok; i++) begin
      @(posedge dut.clk_engine);
      #0.001;
      if (closing_sweep_done(channel)) begin
        set_engine_enable(channel, 0);
        ok = 1;
      end
    end
  endtask

  // a COMMIT with its decode timed, and the takes held from the end of its closing sweep; the
  // store must be free, and ENGINE_CTRL is written once the COMMIT is answered, since the host
  // takes one request at a time
  task automatic commit_and_hold(int channel);
    bit ok;
    bench.free_store(channel);
    fork
      timed_commit(channel);
      hold_after_closing_sweep(channel, ok);
    join
    bench.check(ok, $sformatf("channel %s: the closing sweep did not complete", name_of(channel)));
    bench.channel_write(channel, CH_ENGINE_CTRL, 32'h0);
  endtask

  // A write to the engine placed against the take of a waiting record: the take falls `shift`
  // engine cycles after the write's decode (0 is the take cycle, 1 a decode in the cycle before
  // the take, -1 in the cycle after it), by setting the enable through the hierarchy. Returns
  // the number of the record taken.
  task automatic place_at_take(input int channel, input logic [31:0] offset, input logic [31:0] value, input int shift,
                               output bit placed, output longint record);
    bit seen;
    placed = 0;
    record = -1;
    if (decode_cycles < 0) begin
      bench.check(0, "no COMMIT decode timed before a placement");
      return;
    end
    for (int i = 0; i < 20000 && !record_waiting(channel); i++) @(posedge dut.clk_engine);
    bench.check(record_waiting(channel), $sformatf("channel %s: no record waiting for the placement", name_of(channel)));
    fork
      bench.channel_write(channel, offset, value);
      begin
        seen = 0;
        for (int i = 0; i < 4000 && !seen; i++) begin
          @(posedge dut.clk_engine);
          #0.001;
          seen = engine_write_seen(channel, offset);
        end
        if (seen) begin
          repeat (decode_cycles + shift - 1) @(posedge dut.clk_engine);
          #0.001;
          set_engine_enable(channel, 1);
          @(posedge dut.clk_engine);
          #0.001;
          placed = in_take(channel);
          record = longint'(channel == CH_A ? dut.u_channel_a.u_engine.record_number : dut.u_channel_b.u_engine.record_number);
          if (offset == CH_COMMIT) placed = placed && (commit_decoded(channel) == (shift == 0));
        end
      end
    join
    $display("[%0t] channel %s: write of %h at offset %h placed %0d cycles from the take of record %0d: %s", $realtime,
             name_of(channel), value, offset, shift, record, placed ? "placed" : "missed");
    bench.check(placed, $sformatf("channel %s: the write at offset %h missed the take", name_of(channel), offset));
    bench.channel_write(channel, CH_ENGINE_CTRL, 32'h1);
  endtask
`endif

  // M6: a COMMIT in the take cycle of the first record after a closing sweep defers the new
  // generation by one record. That record runs on the old settings, is not binned and counts as
  // unchecked in the old mask exposure, whose close follows at the next take, so the eye exposure
  // of the new generation holds none of its records. Then two COMMITs before a record: the
  // second replaces the pending settings and keeps the number, in the design and in the model.
  task automatic test_mask_commit_take();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    words_t mask;
    logic [31:0] value;
    logic [31:0] unbinned [2];
    longint record;
    int generation;
    int checked;
    bit placed;
    bit ok;
    compliance_signal(CH_A);
    compliance_signal(CH_B);
    bench.bring_up();
    compliance_taps(CH_A);
    mask_start(3, compliance_mask(), 1, BLOCKS, INTERVAL, ui_of(4.0), 896);
    bench.run_records(3, 3, 400000.0);
    bench.channel_read(CH_A, CH_COMMIT, value);
    generation = int'(value[31:16]);

    // first commit: a new mask at some bins, then the closing sweep; the engine is held after it
    mask = compliance_mask();
    for (int q = 0; q < 64; q += 3) mask[q] = mask_word(127, 0, 0, 127);
    bench.write_mask(CH_A, mask);
    bench.channel_write(CH_A, CH_EYE_RECORDS, 32'd3);
    commit_and_hold(CH_A);
    bench.channel_read(CH_A, CH_RECORDS_UNBINNED, unbinned[0]);

    // second commit in the take cycle of the first record after the sweep, with other bins; it
    // replaces the pending generation
    mask = compliance_mask();
    for (int q = 1; q < 64; q += 3) mask[q] = mask_word(127, 0, 0, 127);
    bench.write_mask(CH_A, mask);
    bench.sb.commit_replaces[CH_A] = 1;
    place_at_take(CH_A, CH_COMMIT, 32'h1, 0, placed, record);

    // the store still holds the closing sweep when the next record starts
    while (bench.sb.last_record[CH_A] < record + 2 && bench.failures + bench.sb.errors == 0) bench.run_records(1, 0, 100000.0);
    bench.check(bench.entries[CH_A].exists(int'(record)) && int'(bench.entries[CH_A][int'(record)][2][31:16]) == generation
                && !bench.entries[CH_A][int'(record)][3][8]
                && bench.entries[CH_A].exists(int'(record) + 1)
                && int'(bench.entries[CH_A][int'(record) + 1][2][31:16]) == generation + 1
                && bench.entries[CH_A][int'(record) + 1][3][8],
                $sformatf("channel A: record %0d is not the last of generation %0d, unbinned, before a binned record of %0d",
                          record, generation, generation + 1));
    bench.channel_read(CH_A, CH_RECORDS_UNBINNED, unbinned[1]);
    bench.check(unbinned[1] == unbinned[0] + 1, $sformatf("channel A: RECORDS_UNBINNED went from %0d to %0d, one record expected",
                                                          unbinned[0], unbinned[1]));
    bench.check(bench.sb.take_rule_checks[CH_A] > 0, "channel A: no take compared with the take rule");
    bench.expect_register(base(CH_A) + CH_COMMIT, 32'hFFFF_0001, {16'(generation + 1), 16'h0}, "COMMIT after the deferred generation");

    // the mask exposure of the old generation holds the deferred record unchecked and closes at the next take
    bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
    bench.check(ok, "channel A: the deferred generation froze no exposure");
    bench.check_mask(CH_A, MASK_BY_GENERATION, 0.0, checked);
    bench.check(bench.sb.mask_after[CH_A] == record, $sformatf("channel A: the old exposure ends at record %0d, not at the deferred record %0d",
                                                               bench.sb.mask_after[CH_A], record));
    bench.run_records(3, 3, 400000.0);
    bench.close_and_check_mask(CH_A, MASK_WAIT_NS, checked);
    bench.check(checked >= 3, $sformatf("channel A: %0d records checked in the new generation", checked));

    // eyes: the closing sweep, then the exposure of the new generation, which must not hold the
    // deferred record (the store check fails on a record of another generation)
    bench.check_sweep(CH_A, CHUNKS, 1, checked);
    bench.release_store(CH_A);
    bench.sweep_and_check(CH_A, CHUNKS);
    mask_quiesce(CH_A);

    // two COMMITs before a record, the engine held after the first one's closing sweep
    bench.channel_read(CH_A, CH_COMMIT, value);
    generation = int'(value[31:16]);
    mask = compliance_mask();
    for (int q = 0; q < 64; q += 4) mask[q] = mask_word(127, 0, 0, 127);
    bench.write_mask(CH_A, mask);
    commit_and_hold(CH_A);
    mask = compliance_mask();
    for (int q = 2; q < 64; q += 4) mask[q] = mask_word(127, 0, 0, 127);
    bench.write_mask(CH_A, mask);
    if (!$test$plusargs("plant_renumber")) bench.sb.commit_replaces[CH_A] = 1;
    bench.commit(CH_A);
    bench.expect_register(base(CH_A) + CH_COMMIT, 32'hFFFF_0001, {16'(generation), 16'h1}, "COMMIT with the replaced generation pending");
    bench.release_store(CH_A);
    bench.channel_write(CH_A, CH_ENGINE_CTRL, 32'h1);
    bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
    bench.check(ok, "channel A: the replaced generation froze no exposure");
    bench.check_mask(CH_A, MASK_BY_GENERATION, 0.0, checked);
    bench.run_records(4, 0, 400000.0);
    bench.expect_register(base(CH_A) + CH_COMMIT, 32'hFFFF_0001, {16'(generation + 1), 16'h0}, "COMMIT after the replaced generation");
    bench.close_and_check_mask(CH_A, MASK_WAIT_NS, checked);
    bench.check(checked >= 3, $sformatf("channel A: %0d records checked with the replaced mask", checked));
    bench.close_and_check_mask(CH_B, MASK_WAIT_NS, checked);
    bench.no_losses();
    finish();
`endif
  endtask

  // nothing frozen and no close due: a frozen exposure is checked and released, a due close is
  // waited for
  task automatic mask_quiesce(int channel);
    logic [31:0] value;
    int checked;
    bit ok;
    for (int i = 0; i < 4; i++) begin
      bench.channel_read(channel, CH_MASK_STATUS, value);
      if (value[0]) bench.check_mask(channel, MASK_EITHER, 0.0, checked);
      else if (value[1]) bench.wait_mask_frozen(channel, MASK_WAIT_NS, ok);
      else return;
    end
    bench.check(0, $sformatf("channel %s: MASK_STATUS %h, the exposures do not settle", name_of(channel), value));
  endtask

  // Requests against the take: a MASK_CLOSE in the take cycle of a generation switch and one
  // cycle before it, a MASK_RELEASE in the take cycle while a close waits, a staging-mask write
  // in the take cycle of a generation switch, and staging-mask writes in the requests right
  // before and after a COMMIT. Each case starts with nothing frozen and no close due.
  task automatic test_mask_meet();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] addresses [$];
    words_t values [$];
    int statuses [$];
    words_t mask;
    words_t earlier;
    words_t later;
    words_t header;
    words_t counts;
    words_t store;
    logic [31:0] value;
    logic [31:0] waits;
    longint record;
    int first_bin;
    int checked;
    bit placed;
    bit ok;
    compliance_signal(CH_A);
    compliance_signal(CH_B);
    bench.bring_up();
    compliance_taps(CH_A);
    mask_start(3, compliance_mask(), 1, BLOCKS, INTERVAL, ui_of(4.0), 896);
    bench.run_records(2, 2, 300000.0);

    // MASK_CLOSE in the take cycle of a generation switch: the switch closes the exposure, and
    // the host close is taken by the next take, which finds the bank frozen and waits
    bench.channel_read(CH_A, CH_MASK_CLOSE_WAITS, waits);
    bench.channel_write(CH_A, CH_FFE_POST, 32'(16'(-320)));
    commit_and_hold(CH_A);
    bench.release_store(CH_A);
    place_at_take(CH_A, CH_MASK_CLOSE, 32'h1, 0, placed, record);
    bench.run_records(2, 0, 200000.0);
    bench.expect_register(base(CH_A) + CH_MASK_STATUS, 32'h3, 32'h3, "MASK_STATUS after a close in the take cycle of a switch");
    bench.expect_counter(CH_A, CH_MASK_CLOSE_WAITS, waits + 1, "MASK_CLOSE_WAITS after a close in the take cycle of a switch");
    bench.check_mask(CH_A, MASK_BY_GENERATION, 0.0, checked);
    bench.check(bench.sb.mask_after[CH_A] == record - 1, $sformatf("channel A: the switch at record %0d closed after record %0d",
                                                                   record, bench.sb.mask_after[CH_A]));
    mask_quiesce(CH_A);

    // MASK_RELEASE in the take cycle of a record while a close waits: it still waits
    bench.channel_write(CH_A, CH_MASK_CLOSE, 32'h1);
    bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
    bench.check(ok, "channel A: MASK_CLOSE froze no exposure");
    bench.drain_both();
    bench.read_mask(CH_A, 0.0, header, counts, store);
    bench.drain_both();
    checked = bench.sb.check_mask_exposure(CH_A, header, counts, store, MASK_BY_HOST);
    bench.channel_read(CH_A, CH_MASK_CLOSE_WAITS, waits);
    bench.channel_write(CH_A, CH_MASK_CLOSE, 32'h1);
    bench.run_records(2, 0, 200000.0);
    bench.expect_counter(CH_A, CH_MASK_CLOSE_WAITS, waits + 1, "MASK_CLOSE_WAITS with a close on a held bank");
    bench.channel_write(CH_A, CH_ENGINE_CTRL, 32'h0);
    place_at_take(CH_A, CH_MASK_RELEASE, 32'h1, 0, placed, record);
    bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
    bench.check(ok, "channel A: the close behind the release froze no exposure");
    bench.check_mask(CH_A, MASK_BY_HOST, 0.0, checked);
    bench.check(bench.sb.mask_after[CH_A] >= record, $sformatf("channel A: a close was done at the take of record %0d, in whose cycle the bank was released",
                                                               record));
    bench.expect_counter(CH_A, CH_MASK_CLOSE_WAITS, waits + 1, "MASK_CLOSE_WAITS after the release in the take cycle");
    mask_quiesce(CH_A);

    // MASK_CLOSE decoded one cycle before the take of a switch: both closes done at once
    bench.channel_read(CH_A, CH_MASK_CLOSE_WAITS, waits);
    bench.channel_write(CH_A, CH_FFE_POST, 32'(16'(-300)));
    commit_and_hold(CH_A);
    bench.release_store(CH_A);
    place_at_take(CH_A, CH_MASK_CLOSE, 32'h1, 1, placed, record);
    bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
    bench.check(ok, "channel A: the switch froze no exposure");
    bench.check_mask(CH_A, 3, 0.0, checked);
    bench.check(bench.sb.mask_after[CH_A] == record - 1, $sformatf("channel A: the switch at record %0d closed after record %0d",
                                                                   record, bench.sb.mask_after[CH_A]));
    bench.expect_counter(CH_A, CH_MASK_CLOSE_WAITS, waits, "MASK_CLOSE_WAITS after a close merged with a switch");
    mask_quiesce(CH_A);

    // a staging-mask write in the take cycle of a switch changes the staging set only
    mask = compliance_mask();
    for (int q = 0; q < 64; q += 2) mask[q] = mask_word(127, 0, 0, 127);
    bench.write_mask(CH_A, mask);
    commit_and_hold(CH_A);
    bench.release_store(CH_A);
    for (int i = 0; i < 20000 && !record_waiting(CH_A); i++) @(posedge dut.clk_engine);
    value = 32'(dut.u_channel_a.u_engine.full_record % 64);
    place_at_take(CH_A, MASK_OFFSET + 4 * value, value[0] ? mask_word(127, 0, 0, 127) : MASK_RESET_WORD, 0, placed, record);
    bench.check(record % 64 == longint'(value), $sformatf("channel A: record %0d taken, the write was to bin %0d", record, value));
    bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
    bench.check(ok, "channel A: the switch froze no exposure");
    bench.check_mask(CH_A, MASK_BY_GENERATION, 0.0, checked);
    bench.run_records(3, 0, 300000.0);
    bench.close_and_check_mask(CH_A, MASK_WAIT_NS, checked);
    bench.check(checked >= 3, $sformatf("channel A: %0d records checked after the staging write at the take", checked));
    mask_quiesce(CH_A);

    // staging writes right before and after a COMMIT: the first is in the generation, the
    // second in the staging set only
    bench.free_store(CH_A);
    bench.drain_both();
    first_bin = int'((bench.sb.last_record[CH_A] + 3) % 64);
    if (first_bin > 58) first_bin = 0;
    record = bench.sb.last_record[CH_A] + longint'((first_bin + 5 - int'(bench.sb.last_record[CH_A] % 64) + 64) % 64);
    addresses = {base(CH_A) + MASK_OFFSET + 32'(4 * first_bin), base(CH_A) + CH_COMMIT, base(CH_A) + MASK_OFFSET + 32'(4 * first_bin)};
    earlier = {};
    later = {};
    for (int q = 0; q < 6; q++) begin
      earlier.push_back(mask_word(127, 0, 0, 127));
      later.push_back(mask_word(100, 20, 127, 0));
    end
    values = {};
    values.push_back(earlier);
    values.push_back(word_list(32'h1));
    values.push_back(later);
    send_back_to_back(addresses, values, statuses);
    foreach (addresses[i]) begin
      bench.check(statuses[i] == ST_DONE, $sformatf("request %0d of a staging write, COMMIT and staging write: status %0d", i, statuses[i]));
      earlier = values[i];
      foreach (earlier[k]) bench.sb.write_setting(CH_A, {16'h0, addresses[i][15:0]} + 32'(4 * k), earlier[k]);
    end
    bench.expect_register(base(CH_A) + MASK_OFFSET + 32'(4 * first_bin), '1, mask_word(100, 20, 127, 0), "staging word after the COMMIT");
    bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
    bench.check(ok, "channel A: the generation of the back-to-back COMMIT froze no exposure");
    bench.check_mask(CH_A, MASK_BY_GENERATION, 0.0, checked);
    while (bench.sb.last_record[CH_A] < record && bench.failures + bench.sb.errors == 0) bench.run_records(1, 0, 100000.0);
    bench.close_and_check_mask(CH_A, MASK_WAIT_NS, checked);
    bench.close_and_check_mask(CH_B, MASK_WAIT_NS, checked);
    bench.no_losses();
    finish();
`endif
  endtask

`ifndef TB_GATE
  // requests at engine A's port and the end of its reset, in engine cycles
  int port_cycle = 0;
  int reset_end_cycle = -1;
  int commit_cycles [$];
  logic [31:0] commit_values [$];
  int staging_cycles [$];
  int commit_write_cycles [$];
  logic port_request_before = 1'b0;
  logic port_reset_before = 1'b0;

  always @(posedge dut.clk_engine) begin
    port_cycle++;
    if (dut.u_channel_a.u_engine.rst_in !== 1'b1 && port_reset_before === 1'b1) reset_end_cycle = port_cycle;
    if (dut.u_channel_a.u_engine.bus_req === 1'b1 && port_request_before !== 1'b1) begin
      if (dut.u_channel_a.u_engine.bus_we === 1'b1 && dut.u_channel_a.u_engine.bus_addr[15:0] == CH_COMMIT[15:0]) begin
        commit_cycles.push_back(port_cycle);
        commit_values.push_back(dut.u_channel_a.u_engine.bus_wdata);
      end
      if (dut.u_channel_a.u_engine.bus_addr[15:0] >= MASK_OFFSET[15:0]
          && dut.u_channel_a.u_engine.bus_addr[15:0] < MASK_OFFSET[15:0] + 16'h100)
        staging_cycles.push_back(port_cycle);
    end
    if (dut.u_channel_a.u_engine.commit_write === 1'b1) commit_write_cycles.push_back(port_cycle);
    port_request_before = dut.u_channel_a.u_engine.bus_req;
    port_reset_before = dut.u_channel_a.u_engine.rst_in;
  end

  function automatic void clear_port_cycles();
    commit_cycles = {};
    commit_values = {};
    staging_cycles = {};
    commit_write_cycles = {};
  endfunction

  // the requests of a packet that ended done, in order, to the model
  task automatic model_back_to_back(logic [31:0] addresses [$], words_t values [$], int statuses [$]);
    words_t words;
    foreach (addresses[i]) begin
      if (statuses[i] != ST_DONE || addresses[i] < base(CH_A) || addresses[i] >= base(CH_A) + 32'h1_0000) continue;
      words = values[i];
      foreach (words[k]) bench.sb.write_setting(CH_A, {16'h0, addresses[i][15:0]} + 32'(4 * k), words[k]);
    end
  endtask

  function automatic bit words_equal(words_t got, words_t want);
    if (got.size() != want.size()) return 0;
    foreach (want[i]) if (got[i] !== want[i]) return 0;
    return 1;
  endfunction
`endif

  // A COMMIT right behind the end of an engine reset meets the clear of the staging mask and
  // waits for it. Behind it come a COMMIT written with bit 0 clear, which commits nothing, so the
  // model can follow, and staging-mask accesses. The engine reset is held by the bench and ends
  // when the first request reaches the transport, and no record starts meanwhile. The next
  // request reaches the port about 80 engine cycles after the answer to the one before, when the
  // copy of the waiting COMMIT has ended, so no request from the host meets a copy.
  task automatic test_mask_commit_wait();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] addresses [$];
    words_t values [$];
    words_t replies [$];
    int read_counts [$];
    int statuses [$];
    words_t written;
    real first_ns;
    int commit_gap;
    int effect_gap;
    int checked;
    bit ok;
    compliance_signal(CH_A);
    compliance_signal(CH_B);
    bench.bring_up();
    compliance_taps(CH_A);
    mask_start(3, compliance_mask(), 1, BLOCKS, INTERVAL, ui_of(4.0), 896);
    bench.run_records(2, 2, 300000.0);

    // engine reset with the records stopped
    for (int channel = 0; channel < 2; channel++) bench.records_enable(channel, 0);
    #(40000.0);
    bench.drain_both();
    bench.write_register(REG_RESET_CTRL, 32'h4);
    hold_port(PORT_ENGINE, 1);
    bench.write_register(REG_RESET_CTRL, 32'h0);
    #(2000.0);

    // COMMIT, COMMIT of 0, staging read, staging write and read back
    written = reset_mask();
    for (int q = 0; q < 64; q += 2) written[q] = mask_word(127, 0, 0, 127);
    addresses = {base(CH_A) + CH_COMMIT, base(CH_A) + CH_COMMIT, base(CH_A) + MASK_OFFSET, base(CH_A) + MASK_OFFSET,
                 base(CH_A) + MASK_OFFSET};
    values = {};
    values.push_back(word_list(32'h1));
    values.push_back(word_list(32'h0));
    values.push_back(word_list(32'h0, 1));
    values.push_back(written);
    values.push_back(word_list(32'h0, 1));
    read_counts = {0, 0, 64, 0, 64};
    clear_port_cycles();
    fork
      send_back_to_back_replies(addresses, values, read_counts, statuses, replies);
      begin
        wait_first_byte(20000.0, first_ns);
        hold_port(PORT_ENGINE, 0);
      end
    join
    free_port(PORT_ENGINE);
    bench.sb.restart_models();
    foreach (addresses[i]) bench.check(statuses[i] == ST_DONE, $sformatf("request %0d behind the reset: status %0d", i, statuses[i]));
    model_back_to_back(addresses, values, statuses);
    bench.check(words_equal(replies[2], reset_mask()), "the staging read behind the COMMITs is not the reset mask");
    bench.check(words_equal(replies[4], written), "the staging read after the write differs from the words written");

    // The clear writes a word a cycle, so a COMMIT at the port within 64 cycles of the end of the
    // reset meets it, and its copy must not start before the 64th cycle.
    foreach (commit_cycles[i])
      $display("[%0t] COMMIT of %h at engine A's port %0d cycles after the end of the reset", $realtime, commit_values[i],
               commit_cycles[i] - reset_end_cycle);
    foreach (commit_write_cycles[i])
      $display("[%0t] COMMIT taken %0d cycles after the end of the reset", $realtime, commit_write_cycles[i] - reset_end_cycle);
    if (staging_cycles.size() > 0)
      $display("[%0t] first staging read at the port %0d cycles after the end of the reset", $realtime, staging_cycles[0] - reset_end_cycle);
    commit_gap = commit_cycles.size() == 2 ? commit_cycles[0] - reset_end_cycle : -1;
    effect_gap = commit_write_cycles.size() == 1 ? commit_write_cycles[0] - reset_end_cycle : -1;
    bench.check(commit_gap > 1 && commit_gap < 64,
                $sformatf("the COMMIT reached the port %0d cycles after the end of the reset, 2 to 63 expected", commit_gap));
    bench.check(commit_write_cycles.size() == 1 && effect_gap >= 64 && effect_gap <= 70,
                $sformatf("%0d COMMITs taken, the first %0d cycles after the end of the reset; one expected, 64 to 70 cycles after it",
                          commit_write_cycles.size(), effect_gap));
    for (int channel = 0; channel < 2; channel++) bench.records_enable(channel, 1);

    // exactly one new generation, of the reset settings with the mask off
    bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
    bench.check(ok, "the COMMIT behind the reset froze no exposure");
    bench.check_mask(CH_A, MASK_BY_GENERATION, 0.0, checked);
    bench.check(checked == 0, $sformatf("channel A: %0d records checked in generation 0", checked));
    bench.expect_register(base(CH_A) + CH_COMMIT, 32'hFFFF_0001, 32'h0001_0000, "COMMIT of channel A after the clear");

    // the words written behind the COMMIT join the next generation, with the mask on
    bench.free_store(CH_A);
    for (int channel = 0; channel < 2; channel++) begin
      bench.channel_write(channel, CH_SETTLE, 32'd16);
      bench.channel_write(channel, CH_MASK_CTRL, 32'h1);
      bench.commit(channel);
    end
    for (int channel = 0; channel < 2; channel++) begin
      bench.wait_mask_frozen(channel, MASK_WAIT_NS, ok);
      bench.check(ok, $sformatf("channel %s: the generation with the mask on froze no exposure", name_of(channel)));
      bench.check_mask(channel, MASK_BY_GENERATION, 0.0, checked);
      bench.check(checked == 0, $sformatf("channel %s: %0d records checked with the mask off", name_of(channel), checked));
    end
    bench.run_records(3, 3, 400000.0);
    bench.expect_register(base(CH_A) + CH_COMMIT, 32'hFFFF_0001, 32'h0002_0000, "COMMIT of channel A after the next generation");
    for (int channel = 0; channel < 2; channel++) begin
      bench.close_and_check_mask(channel, MASK_WAIT_NS, checked);
      bench.check(checked >= 2, $sformatf("channel %s: %0d records checked after the reset", name_of(channel), checked));
    end
    bench.no_losses();
    finish();
`endif
  endtask

  // Hit counts of the open exposure preset through the hierarchy, in the count memory cell
  // 256 * bank + 4q + r of channel A, while its records are flat and add nothing. Exposure 1 is
  // in bank 1. The decision sample at bin 32 hits in every UI, so the preset below the top
  // saturates within the first record; the upper count of bin 0 gets no hit and keeps its preset.
  task automatic test_mask_saturation();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    words_t header;
    words_t counts;
    words_t store;
    int checked;
    bit ok;
    flat_signal(CH_A);
    bench.bring_up();
    mask_start(1, failing_mask(), 1, BLOCKS, INTERVAL, ui_of(4.0), 896);
    bench.run_records(1, 0, 200000.0);
    `MASK_COUNT_CELLS_A[256 + 4 * 32 + 2] = 32'hFFFF_FFC0;
    `MASK_COUNT_CELLS_A[256 + 4 * 0 + 0] = 32'h1234_5678;
    bench.sb.mask_preset[CH_A][4 * 32 + 2] = 64'hFFFF_FFC0;
    bench.sb.mask_preset[CH_A][4 * 0 + 0] = 64'h1234_5678;
    $display("[%0t] preset: %h %h", $realtime, `MASK_COUNT_CELLS_A[256 + 4 * 32 + 2], `MASK_COUNT_CELLS_A[256 + 4 * 0 + 0]);
    adc_a.set_signal(PRBS7, 4.0, 70.0, 1.2, 1.5);
    bench.run_records(3, 0, 400000.0);
    $display("[%0t] preset cells: %h %h", $realtime, `MASK_COUNT_CELLS_A[256 + 4 * 32 + 2], `MASK_COUNT_CELLS_A[256 + 4 * 0 + 0]);
    bench.channel_write(CH_A, CH_MASK_CLOSE, 32'h1);
    bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
    bench.check(ok, "channel A: MASK_CLOSE froze no exposure");
    if (ok) begin
      bench.drain_both();
      bench.read_mask(CH_A, 0.0, header, counts, store);
      bench.drain_both();
      checked = bench.sb.check_mask_exposure(CH_A, header, counts, store, MASK_BY_HOST);
      bench.release_mask(CH_A);
      bench.check(header.size() == 16 && header[4][16] && counts.size() == 256 && counts[4 * 32 + 2] == 32'hFFFF_FFFF
                  && counts[0] == 32'h1234_5678, "channel A: the preset counts did not saturate and keep their values");
    end

    // the next exposure, in the cleared bank 0, starts again from zero with the flag clear
    bench.run_records(2, 0, 300000.0);
    bench.close_and_check_mask(CH_A, MASK_WAIT_NS, checked);
    bench.no_losses();
    finish();
`endif
  endtask

  // the mask of the full-length list: checked once at the end of the test
  task automatic full_mask_setup();
    for (int channel = 0; channel < 2; channel++) begin
      bench.write_mask(channel, compliance_mask());
      bench.channel_write(channel, CH_MASK_CTRL, 32'h1);
    end
  endtask

  // the empty exposure 0, frozen at the first record, holds the bank until it is released
  task automatic full_mask_first();
    int checked;
    bit ok;
    for (int channel = 0; channel < 2; channel++) begin
      bench.wait_mask_frozen(channel, MASK_WAIT_NS, ok);
      bench.check(ok, $sformatf("channel %s: the first generation froze no exposure", name_of(channel)));
      if (ok) bench.check_mask(channel, MASK_BY_GENERATION, 0.0, checked);
    end
  endtask

  task automatic full_mask_close();
    for (int channel = 0; channel < 2; channel++) bench.channel_write(channel, CH_MASK_CLOSE, 32'h1);
  endtask

  task automatic full_mask_last();
    int checked;
    bit ok;
    for (int channel = 0; channel < 2; channel++) begin
      bench.wait_mask_frozen(channel, 2.0 * MASK_WAIT_NS, ok);
      bench.check(ok, $sformatf("channel %s: MASK_CLOSE froze no exposure", name_of(channel)));
      checked = 0;
      if (ok) bench.check_mask(channel, MASK_BY_HOST, 0.0, checked);
      bench.check(checked > 0, $sformatf("channel %s: no record checked by the mask", name_of(channel)));
    end
  endtask

  // the exposure after exposure 0 stores its first failing UIs, compared with the model
  task automatic full_mask_last_stored();
    words_t header;
    words_t counts;
    words_t store;
    int checked;
    bit ok;
    for (int channel = 0; channel < 2; channel++) begin
      bench.wait_mask_frozen(channel, 2.0 * MASK_WAIT_NS, ok);
      bench.check(ok, $sformatf("channel %s: MASK_CLOSE froze no exposure", name_of(channel)));
      if (!ok) continue;
      bench.drain_both();
      bench.read_mask(channel, 0.0, header, counts, store);
      bench.drain_both();
      checked = bench.sb.check_mask_exposure(channel, header, counts, store, MASK_BY_HOST);
      bench.release_mask(channel);
      bench.check(checked > 0, $sformatf("channel %s: no record checked by the mask", name_of(channel)));
      bench.check(header.size() == 16 && header[13][15:0] > 0 && store.size() == 2 * int'(header[13][25:16]),
                  $sformatf("channel %s: no failing UI stored (header word 13 %h, %0d store words read)", name_of(channel),
                            header.size() == 16 ? header[13] : 32'hX, store.size()));
      $display("[%0t] channel %s: %0d failing UIs stored in %0d entries, compared with the model", $realtime, name_of(channel),
               header[13][15:0], header[13][25:16]);
    end
  endtask

  task automatic full_mask_check();
    full_mask_first();
    full_mask_close();
    full_mask_last();
  endtask

  // Channel A with every high bit failing at the decision bin (32, the default decision phase),
  // so every record has failing UIs, also while the previous exposure is frozen. Each exposure
  // is closed by MASK_CLOSE, read as soon as it is frozen and released, and must store the first
  // failing UIs of its records in its own bank. Records of 32 blocks keep the reads short,
  // and each read sets the length of the next exposure.
  task automatic test_mask_store_each_exposure();
    words_t mask;
    words_t header;
    words_t counts;
    words_t store;
    int checked;
    bit ok;
    default_signal();
    bench.bring_up();
    mask = reset_mask();
    mask[32] = mask_word(64, 0, 127, 0);
    mask_start(1, mask, 1, 32, INTERVAL, ui_of(4.0), 896);
    bench.sb.mask_full_prefix[CH_A] = 1;
    for (int exposure = 1; exposure <= 3; exposure++) begin
      bench.run_records(2, 0, 200000.0);
      bench.channel_write(CH_A, CH_MASK_CLOSE, 32'h1);
      bench.wait_mask_frozen(CH_A, MASK_WAIT_NS, ok);
      bench.check(ok, $sformatf("channel A: MASK_CLOSE froze no exposure %0d", exposure));
      if (!ok) break;
      bench.read_mask(CH_A, 0.0, header, counts, store);
      bench.release_mask(CH_A);
      bench.drain_both();
      checked = bench.sb.check_mask_exposure(CH_A, header, counts, store, MASK_BY_HOST);
      bench.check(checked >= 2, $sformatf("channel A: %0d records checked in exposure %0d", checked, exposure));
      bench.check(header.size() == 16 && header[9] > 0 && header[13][15:0] > 0,
                  $sformatf("channel A: exposure %0d stores none of its failing UIs (header words 9 and 13: %h, %h)",
                            exposure, header.size() == 16 ? header[9] : 32'hX, header.size() == 16 ? header[13] : 32'hX));
    end
    bench.no_losses();
    finish();
  endtask
