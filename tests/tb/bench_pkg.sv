`timescale 1ns/1ps

package tb_bench;
  import tb_pkg::*;
  import tb_host::*;
  import sda_regs_pkg::*;

  typedef int ints_t[$];

`ifndef SDA_NO_MODEL
  import "DPI-C" function chandle sda_model_create(input int channel);
  import "DPI-C" function void sda_model_write(input chandle m, input int offset, input int value);
  import "DPI-C" function void sda_model_commit(input chandle m, input int replace_pending);
  import "DPI-C" function int sda_model_take_rule(input int closing_sweep_running, input int closing_sweep_done,
                                                  input int commit_at_take);
  import "DPI-C" function void sda_model_push_sample(input chandle m, input int code);
  import "DPI-C" function void sda_model_end_record(input chandle m, input int record_number, input int generation, input int binned);
  import "DPI-C" function void sda_model_skip_record(input chandle m, input int record_number);
  import "DPI-C" function int sda_model_ui_count(input chandle m);
  import "DPI-C" function int sda_model_ui_index(input chandle m, input int i);
  import "DPI-C" function int sda_model_ui_tau(input chandle m, input int i);
  import "DPI-C" function int sda_model_decision(input chandle m, input int i);
  import "DPI-C" function int sda_model_crossing_count(input chandle m);
  import "DPI-C" function int sda_model_crossing_word(input chandle m, input int i, input int word);
  import "DPI-C" function int sda_model_log_word(input chandle m, input int word);
  import "DPI-C" function int sda_model_bin_range(input chandle m, input int eye, input int q, input int a, input int first_record, input int last_record);
  import "DPI-C" function void sda_model_destroy(input chandle m);
  import "DPI-C" function void sda_model_record_start(input chandle m, input int time_lo, input int time_hi);
  import "DPI-C" function int sda_model_mask_count(input chandle m, input int q, input int region, input int first_record,
                                                   input int last_record, input int generation);
  import "DPI-C" function int sda_model_mask_total(input chandle m, input int which, input int word, input int first_record,
                                                   input int last_record, input int generation);
  import "DPI-C" function int sda_model_mask_entries(input chandle m, input int first_record, input int last_record,
                                                     input int generation, input int stored_uis);
  import "DPI-C" function int sda_model_mask_entry(input chandle m, input int i, input int word);
  import "DPI-C" function int sda_model_mask_takes(input chandle m);
  import "DPI-C" function int sda_model_mask_exposure(input chandle m, input int first_take, input int takes, input int generation);
  import "DPI-C" function int sda_model_mask_exposure_word(input chandle m, input int word);
`endif

  class Scoreboard;
`ifndef SDA_NO_MODEL
    chandle model [2];
`endif

    // record starts against the trigger rule, in the tests that set one up
    tb_trigger::TriggerReference trig;

    function new();
`ifndef SDA_NO_MODEL
      model[0] = sda_model_create(0);
      model[1] = sda_model_create(1);
`endif
      new_exposures(0);
      new_exposures(1);
    endfunction

    // log flag bits
    localparam int F_PROCESSED = 0;
    localparam int F_INVALID = 1;
    localparam int F_ABORTED = 2;
    localparam int F_UNSYNCHRONIZED = 3;
    localparam int F_RESYNC = 4;
    localparam int F_SLIP = 5;
    localparam int F_LOCKED = 6;
    localparam int F_NU_LIMITED = 7;
    localparam int F_BINNED = 8;
    localparam int F_TIMESTAMPS = 9;
    localparam int F_SNAPSHOT = 10;
    localparam logic [31:0] MODEL_FLAGS = 32'h0000_00C1;

    int checks = 0;
    int errors = 0;
    string first_error = "";
    string corrupt = "";
    bit host_trace = 0;

    function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      $display("[%0t] scoreboard: %s", $realtime, message);
    endfunction

    // a named check can be given one wrong expected value, to show that it fails
    function int expected(string kind, int value);
      if (corrupt == kind) begin
        corrupt = "";
        return value ^ 1;
      end
      return value;
    endfunction

    // last record of each chunk's previous exposure
    longint covered [2][32];

  // engine streams, collected per record by the probe module
    ints_t ui_index_seen [2][int];
    ints_t ui_tau_seen [2][int];
    ints_t decision_seen [2][int];
    bit probes = 0;
    bit gate = 0;

    // every eye cell of the channel preloaded with this value before the next checked store
    int preloaded [2] = '{0, 0};

    // A test that writes COMMIT while the design holds a pending generation sets this first, and
    // the model then replaces that generation as the design does.
    bit commit_replaces [2] = '{0, 0};

    // settings as written by the host
    function void write_setting(int channel, logic [31:0] offset, logic [31:0] value);
`ifndef SDA_NO_MODEL
      if (offset == CH_COMMIT && value[0] && commit_replaces[channel]) begin
        commit_replaces[channel] = 0;
        sda_model_commit(model[channel], 1);
        return;
      end
      sda_model_write(model[channel], int'(offset), int'(value));
`endif
    endfunction

    // generation state at each take from the probes: bit 0 a closing sweep running, bit 1 the
    // closing sweep done with the generation pending, bit 2 a COMMIT decoded in the take cycle
    int take_state [2][int];
    int previous_generation [2] = '{-1, -1};
    int take_rule_checks [2] = '{0, 0};

    // processed records in log order, as the model numbers its takes
    int take_numbers [2][$];
    int take_generations [2][$];

    // records handed to the model, for the chunk checks
    int record_generation [2][int];
    bit record_binned [2][int];
    bit record_processed [2][int];
    longint last_record [2] = '{-1, -1};
    bit restart_expected [2] = '{0, 0};
    int records_checked [2] = '{0, 0};
    int records_skipped [2] = '{0, 0};
    int records_locked [2] = '{0, 0};

    // edge instants of the model's UI stream that lie before the instant of the UI before them
    int step_backs [2] = '{0, 0};
    longint step_back_most [2] = '{0, 0};

    // timestamps read by the host for a selected record
    words_t timestamp_words [2][int];
    int timestamp_count [2][int];

    // model crossings of selected records whose log entry came before the host read them
    words_t timestamp_model [2][int];

    function void expect_timestamps(int channel, int record, int count, words_t words);
      words_t model_words;
      string where;
      if (!timestamp_model[channel].exists(record)) begin
        timestamp_words[channel][record] = words;
        timestamp_count[channel][record] = count;
        return;
      end
      where = $sformatf("channel %s record %0d", channel == 0 ? "A" : "B", record);
      model_words = timestamp_model[channel][record];
      timestamp_model[channel].delete(record);
      if (2 * count != model_words.size() || words.size() != 2 * count) begin
        fail($sformatf("%s: %0d timestamps stored, model %0d", where, count, model_words.size() / 2));
        return;
      end
      foreach (model_words[k])
        if (words[k] != 32'(expected("timestamp", int'(model_words[k])))) begin
          fail($sformatf("%s timestamp %0d word %0d is %h, model %h", where, k / 2, k % 2, words[k], model_words[k]));
          return;
        end
    endfunction

    function void unread_timestamps();
      foreach (timestamp_model[channel])
        foreach (timestamp_model[channel][record])
          fail($sformatf("channel %s record %0d timestamp flag 1 but timestamps not read", channel == 0 ? "A" : "B", record));
    endfunction

    function void take_trigger_errors();
      if (trig == null) return;
      while (trig.messages.size() > 0) fail(trig.messages.pop_front());
    endfunction

    function void forget_streams(int channel, int record);
      if (ui_index_seen[channel].exists(record)) ui_index_seen[channel].delete(record);
      if (ui_tau_seen[channel].exists(record)) ui_tau_seen[channel].delete(record);
      if (decision_seen[channel].exists(record)) decision_seen[channel].delete(record);
    endfunction

    // one record log entry; samples are the record as sent by the ADC model
    function void check_record(int channel, words_t entry, ints_t samples);
      int record;
      int generation;
      logic [31:0] flags;
      bit skip;
      string where;
      record = int'(entry[0]);
      generation = int'(entry[2][31:16]);
      flags = entry[3];
      where = $sformatf("channel %s record %0d", channel == 0 ? "A" : "B", record);
      checks++;

      // a capture reset restarts the numbering at a time the log service can't know
      if (restart_expected[channel] && record == 0) begin
        restart_expected[channel] = 0;
        last_record[channel] = -1;
        new_exposures(channel);
      end
      if (last_record[channel] >= 0 && longint'(record) != last_record[channel] + 1)
        fail($sformatf("%s follows record %0d, entries missing", where, last_record[channel]));
      last_record[channel] = longint'(record);
      for (int w = 11; w < 16; w++)
        if (entry[w] != 0) fail($sformatf("%s log word %0d is %h, not 0", where, w, entry[w]));

      skip = flags[F_INVALID] || flags[F_ABORTED];
      if (skip == flags[F_PROCESSED]) fail($sformatf("%s flags %h: processed and invalid disagree", where, flags));
      record_generation[channel][record] = generation;
      record_binned[channel][record] = flags[F_BINNED];
      record_processed[channel][record] = !skip;
      if (trig != null) begin
        trig.log_start(channel, record, longint'({entry[2][15:0], entry[1]}), first_sample_after($realtime));
        take_trigger_errors();
      end

`ifdef SDA_NO_MODEL
      fail($sformatf("%s: reference model not linked", where));
`else
      if (skip) begin
        sda_model_skip_record(model[channel], record);
        records_skipped[channel]++;
        if (flags[F_BINNED]) fail($sformatf("%s is skipped but flagged binned", where));
        forget_streams(channel, record);
        return;
      end

      if (samples.size() == 0) begin
        fail($sformatf("%s: samples of the record are not in the ADC history", where));
        sda_model_skip_record(model[channel], record);
        forget_streams(channel, record);
        return;
      end
      sda_model_record_start(model[channel], int'(entry[1]), int'(entry[2][15:0]));
      foreach (samples[i]) sda_model_push_sample(model[channel], samples[i]);
      sda_model_end_record(model[channel], record, generation, int'(flags[F_BINNED]));
      take_numbers[channel].push_back(record);
      take_generations[channel].push_back(generation);
      if (flags[F_LOCKED]) records_locked[channel]++;

      // binned flag and generation switch against the model's take rule
      if (take_state[channel].exists(record)) begin
        int state;
        int rule;
        state = take_state[channel][record];
        take_state[channel].delete(record);
        rule = sda_model_take_rule(state & 1, (state >> 1) & 1, (state >> 2) & 1);
        take_rule_checks[channel]++;
        if (flags[F_BINNED] != rule[0])
          fail($sformatf("%s binned %0d, the take rule gives %0d (closing sweep running %0d, done %0d, COMMIT at the take %0d)",
                         where, flags[F_BINNED], rule[0], state & 1, (state >> 1) & 1, (state >> 2) & 1));
        if (previous_generation[channel] >= 0 && (generation != previous_generation[channel]) != rule[1])
          fail($sformatf("%s of generation %0d after %0d, the take rule gives switch %0d", where, generation,
                         previous_generation[channel], rule[1]));
      end else if (probes) begin
        fail($sformatf("%s: no take seen by the probes", where));
      end
      previous_generation[channel] = generation;

      // log words against the model
      if (((flags ^ 32'(sda_model_log_word(model[channel], 3))) & MODEL_FLAGS) != 0)
        fail($sformatf("%s flags %h, model %h", where, flags, sda_model_log_word(model[channel], 3)));
      for (int w = 4; w <= 10; w++)
        if (entry[w] != 32'(expected("log", sda_model_log_word(model[channel], w))))
          fail($sformatf("%s log word %0d is %h, model %h", where, w, entry[w], sda_model_log_word(model[channel], w)));

      for (int i = 1; i < sda_model_ui_count(model[channel]); i++) begin
        longint back;
        back = unsigned_word(sda_model_ui_tau(model[channel], i - 1)) - unsigned_word(sda_model_ui_tau(model[channel], i));
        if (back > 0) step_backs[channel]++;
        if (back > step_back_most[channel]) step_back_most[channel] = back;
      end

      // UI and decision streams
      if (!probes && gate) begin
        if (records_checked[channel] == 0)
          $display("netlist run: the UI and decision streams are checked through the CRCs of log words 8 and 9 only");
      end else if (!probes) begin
        fail($sformatf("%s: engine probes not compiled in", where));
      end else begin
        int n;
        int got;
        n = sda_model_ui_count(model[channel]);
        got = ui_index_seen[channel].exists(record) ? ui_index_seen[channel][record].size() : 0;
        if (got != n) begin
          fail($sformatf("%s: %0d UIs emitted, model %0d", where, got, n));
        end else begin
          for (int i = 0; i < n; i++) begin
            if (ui_index_seen[channel][record][i] != expected("ui", sda_model_ui_index(model[channel], i))
                || ui_tau_seen[channel][record][i] != sda_model_ui_tau(model[channel], i)) begin
              fail($sformatf("%s UI %0d: k %0d tau %h, model k %0d tau %h", where, i,
                             ui_index_seen[channel][record][i], ui_tau_seen[channel][record][i],
                             sda_model_ui_index(model[channel], i), sda_model_ui_tau(model[channel], i)));
              break;
            end
          end
        end
        got = decision_seen[channel].exists(record) ? decision_seen[channel][record].size() : 0;
        if (got != n) begin
          fail($sformatf("%s: %0d decisions, model %0d", where, got, n));
        end else begin
          for (int i = 0; i < n; i++)
            if (decision_seen[channel][record][i] != expected("decision", sda_model_decision(model[channel], i))) begin
              fail($sformatf("%s decision %0d is %0d, model %0d", where, i, decision_seen[channel][record][i],
                             sda_model_decision(model[channel], i)));
              break;
            end
        end
      end

      // timestamps of a selected record; those that the host reads later are compared then
      if (!flags[F_TIMESTAMPS] && timestamp_count[channel].exists(record))
        fail($sformatf("%s timestamp flag 0 but timestamps read", where));
      if (flags[F_TIMESTAMPS] && !timestamp_count[channel].exists(record)) begin
        words_t model_words;
        for (int i = 0; i < sda_model_crossing_count(model[channel]); i++)
          for (int w = 0; w < 2; w++) model_words.push_back(32'(sda_model_crossing_word(model[channel], i, w)));
        timestamp_model[channel][record] = model_words;
      end
      if (timestamp_count[channel].exists(record)) begin
        int n;
        n = sda_model_crossing_count(model[channel]);
        if (timestamp_count[channel][record] != n) begin
          fail($sformatf("%s: %0d timestamps stored, model %0d", where, timestamp_count[channel][record], n));
        end else begin
          for (int i = 0; i < n; i++)
            for (int w = 0; w < 2; w++)
              if (timestamp_words[channel][record][2 * i + w] != 32'(expected("timestamp", sda_model_crossing_word(model[channel], i, w)))) begin
                fail($sformatf("%s timestamp %0d word %0d is %h, model %h", where, i, w,
                               timestamp_words[channel][record][2 * i + w], sda_model_crossing_word(model[channel], i, w)));
                i = n;
                break;
              end
        end
        timestamp_count[channel].delete(record);
        timestamp_words[channel].delete(record);
      end
`endif
      records_checked[channel]++;
      forget_streams(channel, record);
    endfunction

    // a full readout store with its chunk headers
    // returns the number of records binned into the checked chunks
    function int check_store(int channel, words_t headers, words_t store, logic [31:0] mask);
      string where;
      int swept;
      int hits;
      int records;
      bit differ;
      swept = 0;
      hits = 0;
      records = 0;
      differ = 0;
      checks++;
      if (headers.size() != 128 || store.size() != 16384) begin
        fail($sformatf("channel %0d store read incomplete (%0d headers, %0d words)", channel, headers.size(), store.size()));
        return 0;
      end
      for (int c = 0; c < 32; c++) begin
        int first;
        int last;
        int count;
        int generation;
        int binned;
        first = int'(headers[4 * c]);
        last = int'(headers[4 * c + 1]);
        count = int'(headers[4 * c + 2]);
        generation = int'(headers[4 * c + 3][15:0]);
        where = $sformatf("channel %s chunk %0d", channel == 0 ? "A" : "B", c);
        if (!headers[4 * c + 3][17]) continue;
        swept++;
        if (mask[c]) records += count;
        $display("[%0t] %s: records %0d..%0d, %0d binned, generation %0d", $realtime, where, first, last, count, generation);

        // the chunk's own exposure
        binned = 0;
        if (count > 0) begin
          for (int r = first; r <= last; r++) begin
            if (!record_generation[channel].exists(r)) begin
              fail($sformatf("%s covers record %0d, which the host has not seen", where, r));
              return records;
            end
            if (record_binned[channel][r]) begin
              binned++;
              if (record_generation[channel][r] != generation) begin
                fail($sformatf("%s of generation %0d holds record %0d of generation %0d", where, generation, r,
                               record_generation[channel][r]));
              end
            end
          end
          if (!record_binned[channel][first] || !record_binned[channel][last])
            fail($sformatf("%s range %0d..%0d does not start and end on binned records", where, first, last));
          if (covered[channel][c] >= -1)
            for (longint r = covered[channel][c] + 1; r < longint'(first); r++)
              if (record_binned[channel].exists(int'(r)) && record_binned[channel][int'(r)]) begin
                fail($sformatf("%s: binned record %0d is in no exposure of the chunk (records %0d..%0d)", where, r, first, last));
                break;
              end
          covered[channel][c] = longint'(last);
        end
        if (binned != count) fail($sformatf("%s counts %0d records, %0d binned in %0d..%0d", where, count, binned, first, last));

        // after the first bin that differs only the headers are checked, which keeps the chunk exposures followed
        if (!mask[c] || differ) continue;

`ifdef SDA_NO_MODEL
        fail($sformatf("%s: reference model not linked", where));
        return records;
`else
        for (int j = 0; j < 4 && !differ; j++) begin
          int q;
          q = (c & 15) + 16 * j;
          for (int a = 0; a < 128 && !differ; a++) begin
            int want;
            int got;
            want = (count == 0) ? 0 : sda_model_bin_range(model[channel], c >> 4, q, a, first, last);
            if (preloaded[channel] != 0) want = want > 0 ? 32'h7FFFF : 2 * preloaded[channel];
            got = int'(store[8192 * (c >> 4) + 128 * q + a][18:0]);
            hits += got;
            if (store[8192 * (c >> 4) + 128 * q + a][31:19] != 0)
              fail($sformatf("%s bin (%0d, %0d) has upper bits set", where, q, a));
            if (got != expected("bin", want) && !(want >= 32'h3FFFF && got == 32'h7FFFF)) begin
              fail($sformatf("%s bin (%0d, %0d) is %0d, model %0d over records %0d..%0d", where, q, a, got, want, first, last));
              differ = 1;
            end
          end
        end
`endif
      end
      if (host_trace) for (int c = 0; c < 32; c++) $display("chunk %0d header %h %h %h %h", c, headers[4*c], headers[4*c+1], headers[4*c+2], headers[4*c+3]);
      if (swept == 0) fail($sformatf("channel %0d store full but no chunk is marked swept", channel));
      $display("[%0t] channel %s store: %0d chunks checked, %0d records, %0d hits", $realtime,
               channel == 0 ? "A" : "B", swept, records, hits);
      return records;
    endfunction

    // Mask exposures. mask_after is the number of the last record of the exposure before the open
    // one, -1 while none has closed since the engine reset, and mask_next_take the open exposure's
    // first take in log order.
    longint mask_after [2] = '{-1, -1};
    int mask_next_take [2] = '{0, 0};
    int mask_exposures [2] = '{0, 0};

    // every failing UI that fits must be stored, in tests where no burst can end the prefix
    bit mask_full_prefix [2] = '{0, 0};

    // counts preset through the hierarchy in the bank of the next exposure checked, by word 4q + r
    longint mask_preset [2][int];

    function longint unsigned_word(int value);
      return longint'(value) & 64'hFFFF_FFFF;
    endfunction

    // The frozen exposure against the model. closed_by is the expected value of header bits
    // 19:18, or -1 where either close may apply. Returns the records checked.
    function int check_mask_exposure(int channel, words_t header, words_t counts, words_t store, int closed_by);
      string where;
      int first;
      int last;
      int checked;
      int unchecked;
      int generation;
      int stored;
      int entries;
      int capacity;
      int processed;
      int start;
      longint want;
      longint got;
      longint total [3];
      longint sum_seen [3];
      longint sum_model [3];
      longint preset [int];
      int mismatches;
      int restart;
      bit saturated;
      if (header.size() != 16 || counts.size() != 256) begin
        fail($sformatf("channel %s mask exposure: %0d header and %0d count words read", (channel == 0 ? "A" : "B"),
                       header.size(), counts.size()));
        return 0;
      end
      first = int'(header[0]);
      last = int'(header[1]);
      checked = int'(header[2]);
      unchecked = int'(header[3]);
      generation = int'(header[4][15:0]);
            stored = int'(header[13][15:0]);
      entries = int'(header[13][25:16]);
      mask_exposures[channel]++;
      where = $sformatf("channel %s mask exposure of generation %0d (records %0d..%0d, %0d checked, %0d unchecked)",
                        (channel == 0 ? "A" : "B"), generation, first, last, checked, unchecked);
      $display("[%0t] %s: header %p", $realtime, where, header);
      if (header[14] != 0 || header[15] != 0 || header[4][31:21] != 0 || header[13][31:26] != 0 || header[6][31:16] != 0
          || header[8][31:16] != 0 || header[10][31:16] != 0 || header[12][31:16] != 0)
        fail($sformatf("%s: reserved header bits set", where));
      if (checked == 0 && (first != 0 || last != 0))
        fail($sformatf("%s: no record checked but the range is not 0..0", where));

      // The exposure's records from the logs: it starts at the first processed record after the
      // previous one and holds as many processed records as it counts. The model applies the rules
      // of its takes to them, the record-number restart included, and gives header words 0 to 3
      // and bit 20; the take after them closed it.
      start = mask_next_take[channel];
      processed = checked + unchecked;
      if (longint'(start) + longint'(processed) > longint'(take_numbers[channel].size())) begin
        fail($sformatf("%s: %0d processed records logged since the exposure opened, %0d counted", where,
                       take_numbers[channel].size() - start, processed));
        return checked;
      end
`ifndef SDA_NO_MODEL
      void'(sda_model_mask_exposure(model[channel], start, processed, generation));
      for (int w = 0; w < 4; w++)
        if (header[w] != 32'(sda_model_mask_exposure_word(model[channel], w)))
          fail($sformatf("%s: header word %0d is %0d, model %0d", where, w, header[w],
                         sda_model_mask_exposure_word(model[channel], w)));
      restart = sda_model_mask_exposure_word(model[channel], 4);
      if (sda_model_mask_exposure_word(model[channel], 5) == 0)
        fail($sformatf("%s: the record whose take closed it is not logged", where));
      else if (int'(header[4][20]) != restart)
        fail($sformatf("%s: restart bit %0d, model %0d", where, header[4][20], restart));
`endif
      if (processed > 0) begin
        mask_after[channel] = longint'(take_numbers[channel][start + processed - 1]);
        $display("[%0t] %s: records %0d..%0d of the logs (takes %0d to %0d)%s", $realtime, where,
                 take_numbers[channel][start], mask_after[channel], start, start + processed - 1,
                 header[4][20] ? ", closed with a restart" : "");
        if (take_generations[channel][start] != generation)
          fail($sformatf("%s opens at record %0d of generation %0d", where, take_numbers[channel][start],
                         take_generations[channel][start]));
      end
      mask_next_take[channel] = start + processed;

`ifdef SDA_NO_MODEL
      fail($sformatf("%s: reference model not linked", where));
`else
      // hit counts
      saturated = 0;
      mismatches = 0;
      preset = mask_preset[channel];
      mask_preset[channel].delete();
      for (int region = 0; region < 3; region++) begin
        sum_seen[region] = 0;
        sum_model[region] = 0;
      end
      for (int q = 0; q < 64; q++) begin
        for (int region = 0; region < 3; region++) begin
          want = checked == 0 ? 0 : unsigned_word(sda_model_mask_count(model[channel], q, region, first, last, generation));
          if (preset.exists(4 * q + region)) want += preset[4 * q + region];
          if (want >= 64'hFFFF_FFFF) begin
            want = 64'hFFFF_FFFF;
            saturated = 1;
          end
          want = unsigned_word(expected("mask", int'(want)));
          sum_seen[region] += longint'(counts[4 * q + region]);
          sum_model[region] += want;
          if (longint'(counts[4 * q + region]) != want) begin
            mismatches++;
            if (mismatches == 1)
              fail($sformatf("%s: count of bin %0d region %0d is %0d, model %0d", where, q, region, counts[4 * q + region], want));
            else if (mismatches <= 16)
              $display("[%0t] %s: count of bin %0d region %0d is %0d, model %0d", $realtime, where, q, region,
                       counts[4 * q + region], want);
          end
        end
        if (counts[4 * q + 3] != 0) fail($sformatf("%s: count word %0d is %h, not 0", where, 4 * q + 3, counts[4 * q + 3]));
      end
      $display("[%0t] %s: hits upper %0d, lower %0d, inner %0d; model %0d, %0d, %0d; %0d counts differ", $realtime, where,
               sum_seen[0], sum_seen[1], sum_seen[2], sum_model[0], sum_model[1], sum_model[2], mismatches);

      // totals and flags
      for (int which = 0; which < 3; which++) begin
        total[which] = checked == 0 ? 0 : unsigned_word(sda_model_mask_total(model[channel], which, 0, first, last, generation))
                       | (unsigned_word(sda_model_mask_total(model[channel], which, 1, first, last, generation)) << 32);
        got = longint'(header[5 + 2 * which]) | (longint'(header[6 + 2 * which]) << 32);
        if (got != total[which])
          fail($sformatf("%s: header words %0d and %0d give %0d, model %0d", where, 5 + 2 * which, 6 + 2 * which, got,
                         total[which]));
      end
      want = checked == 0 ? 0 : unsigned_word(sda_model_mask_total(model[channel], 3, 0, first, last, generation));
      if (longint'(checked) != want) fail($sformatf("%s: the model checks %0d records in the range", where, want));
      got = longint'(header[11]) | (longint'(header[12]) << 32);
      if (got != total[2] - longint'(stored))
        fail($sformatf("%s: %0d failing UIs not stored, %0d failing and %0d stored", where, got, total[2], stored));
      if (header[4][16] != saturated) fail($sformatf("%s: hit saturation flag %0d, expected %0d", where, header[4][16], saturated));
      if (header[4][17]) fail($sformatf("%s: count saturation flag set", where));
      if (closed_by >= 0 && int'(header[4][19:18]) != closed_by)
        fail($sformatf("%s: closed by %b, expected %b", where, header[4][19:18], 2'(closed_by)));

      // Failing-UI store: a prefix of the exposure's failing UIs, in the model's coding. The
      // exposure's own bank is empty at its open, and its queue of 16 pairs is empty then, so
      // only a burst after the first 16 failing UIs can end the prefix before the bank is full.
      capacity = sda_model_mask_exposure_word(model[channel], 6);
      $display("[%0t] %s: %0d failing UIs, %0d stored in %0d entries, %0d would fit", $realtime, where, total[2], stored,
               entries, capacity);
      if (stored > capacity || longint'(stored) > total[2])
        fail($sformatf("%s: %0d failing UIs stored, at most %0d fit", where, stored, capacity));
      else if (mask_full_prefix[channel] && stored != capacity)
        fail($sformatf("%s: %0d failing UIs stored, %0d fit and no burst ends the prefix", where, stored, capacity));
      else if (stored < (capacity < 16 ? capacity : 16))
        fail($sformatf("%s: %0d failing UIs stored, %0d fit and the queue takes the first 16", where, stored, capacity));
      if (checked == 0) begin
        if (entries != 0) fail($sformatf("%s: %0d store entries without a checked record", where, entries));
      end else begin
        int n;
        n = sda_model_mask_entries(model[channel], first, last, generation, stored);
        if (n != entries) fail($sformatf("%s: %0d store entries, model %0d for %0d UIs", where, entries, n, stored));
        if (store.size() < 2 * entries) begin
          fail($sformatf("%s: %0d store words read for %0d entries", where, store.size(), entries));
        end else begin
          for (int i = 0; i < entries && i < n; i++) begin
            logic [35:0] entry;
            logic [35:0] model_entry;
            entry = {store[2 * i + 1][3:0], store[2 * i]};
            model_entry = {4'(sda_model_mask_entry(model[channel], i, 1)),
                           32'(expected("mask_entry", sda_model_mask_entry(model[channel], i, 0)))};
            if (entry != model_entry || store[2 * i + 1][31:4] != 0) begin
              fail($sformatf("%s: store entry %0d is %h_%h, model %h", where, i, store[2 * i + 1], store[2 * i], model_entry));
              break;
            end
          end
        end
      end
`endif
      return checked;
    endfunction

    // an engine reset returns the settings to reset values and empties the logs
    // -1 when nothing has been binned yet, -2 when an exposure went by unread
    function void new_exposures(int channel);
      for (int c = 0; c < 32; c++) covered[channel][c] = -1;
    endfunction

    function void lost_exposures(int channel);
      for (int c = 0; c < 32; c++) covered[channel][c] = -2;
    endfunction

    function void restart_models();
`ifndef SDA_NO_MODEL
      for (int channel = 0; channel < 2; channel++) begin
        sda_model_destroy(model[channel]);
        model[channel] = sda_model_create(channel);
      end
`endif
      for (int channel = 0; channel < 2; channel++) begin
        last_record[channel] = -1;
        new_exposures(channel);
        ui_index_seen[channel].delete();
        ui_tau_seen[channel].delete();
        decision_seen[channel].delete();
        record_generation[channel].delete();
        record_binned[channel].delete();
        record_processed[channel].delete();
        mask_after[channel] = -1;
        mask_next_take[channel] = 0;
        mask_preset[channel].delete();
        take_numbers[channel].delete();
        take_generations[channel].delete();
        take_state[channel].delete();
        previous_generation[channel] = -1;
        commit_replaces[channel] = 0;
      end
    endfunction

    // record numbers start again after a capture reset
    function void restart_numbering(int channel);
      last_record[channel] = -1;
      new_exposures(channel);
    endfunction

    function void expect_restart(int channel);
      restart_expected[channel] = 1;
    endfunction
  endclass

  localparam int CH_A = 0;
  localparam int CH_B = 1;
  localparam int STORE_FREE = 0;
  localparam int STORE_FILLING = 1;
  localparam int STORE_FULL = 2;
  localparam int STORE_SNAPSHOT = 3;

  function automatic string name_of(int channel);
    return channel == CH_A ? "A" : "B";
  endfunction

  function automatic logic [31:0] base(int channel);
    return channel == CH_A ? CHANNEL_A_BASE : CHANNEL_B_BASE;
  endfunction

  function automatic logic [31:0] store_base(int channel);
    return channel == CH_A ? STORE_A_BASE : STORE_B_BASE;
  endfunction

  function automatic logic [31:0] ui_of(real bit_ns);
    return 32'($rtoi(bit_ns * 65536.0 + 0.5));
  endfunction

  // test steps over the host link; the testbench module serves the record logs
  class Bench;
    Host host;
    Scoreboard sb;

    string failure = "";
    int failures = 0;
    bit stop = 0;
    int record_blocks [2] = '{3072, 3072};
    int record_interval [2] = '{5000, 5000};
    int records_seen [2] = '{0, 0};
    int flag_count [2][16];
    int invalid_records [2] = '{0, 0};
    int resync_records [2] = '{0, 0};
    int slip_records [2] = '{0, 0};
    words_t entries [2][int];
    longint snapshot_record = -1;
    ints_t snapshot_samples;

    int drain_channel = 0;
    bit drain_busy = 0;

    function new();
      host = new();
      sb = new();
    endfunction

    function void check(bit ok, string message);
      if (ok) return;
      failures++;
      if (failures == 1) failure = message;
      $display("[%0t] check failed: %s", $realtime, message);
    endfunction

    // ends the test at once; the testbench module prints the result
    task abort(string message);
      check(0, message);
      stop = 1;
      wait (0);
    endtask

    // registers
    task write_register(logic [31:0] address, logic [31:0] value);
      int status;
      int channel;
      logic [31:0] offset;
      bit watched;
      longint first;
      watched = sb.trig != null && sb.trig.watches(address);
      first = 0;
      if (watched) begin
        first = first_sample_after($realtime) - sb.trig.entry_lag;
        sb.trig.open(first);
      end
      host.write1(address, value, status);
      if (watched) begin
        sb.trig.close(first);
        if (status == ST_DONE) sb.trig.register_write(address, value, first, first_sample_after($realtime));
      end
      check(status == ST_DONE, $sformatf("write %h = %h: status %0d", address, value, status));
      if (status != ST_DONE) return;
      if (address[31:16] == 16'h0001 || address[31:16] == 16'h0002) begin
        channel = int'(address[17]);
        offset = {16'h0, address[15:0]};
        if ((offset >= CH_UI_PERIOD && offset <= CH_COMMIT) || offset == CH_MASK_CTRL
            || (offset >= MASK_OFFSET && offset < MASK_OFFSET + 32'h100))
          sb.write_setting(channel, offset, value);
        if (offset == CH_RECORD_BLOCKS) begin
          record_blocks[channel] = int'(value[11:0]);
          if (record_blocks[channel] < 16) record_blocks[channel] = 16;
          if (record_blocks[channel] > 3072) record_blocks[channel] = 3072;
        end
        if (offset == CH_RECORD_INTERVAL) record_interval[channel] = int'(value[23:0]);
      end
    endtask

    task read_register(input logic [31:0] address, output logic [31:0] value);
      int status;
      host.read1(address, value, status);
      check(status == ST_DONE, $sformatf("read %h: status %0d", address, status));
    endtask

    task expect_register(logic [31:0] address, logic [31:0] mask, logic [31:0] want, string what);
      logic [31:0] value;
      read_register(address, value);
      want = 32'(sb.expected("register", int'(want)));
      check((value & mask) == (want & mask),
            $sformatf("%s: %h reads %h, expected %h under mask %h", what, address, value, want, mask));
    endtask

    task channel_write(int channel, logic [31:0] offset, logic [31:0] value);
      write_register(base(channel) + offset, value);
    endtask

    task channel_read(input int channel, input logic [31:0] offset, output logic [31:0] value);
      read_register(base(channel) + offset, value);
    endtask

    task expect_counter(int channel, logic [31:0] offset, logic [31:0] want, string what);
      expect_register(base(channel) + offset, '1, want, $sformatf("channel %s %s", name_of(channel), what));
    endtask

    // the device answers ARP once its clocks and resets are up and its PHY is out of
    // reset, which the netlist holds for the 10 ms of the image
    task bring_up();
      bit ok;
      logic [31:0] value;
      real saved;
      for (int i = 0; i < 20000 && link.in_reset; i++) #(1000.0);
      if (link.in_reset) abort("phy_reset_n still low 20 ms after power-on");
      saved = host.timeout_ns;
      host.timeout_ns = 5000.0;
      ok = 0;
      for (int i = 0; i < 40 && !ok; i++) host.arp(ok);
      host.timeout_ns = saved;
      if (!ok) abort("no ARP reply within 200 us of the PHY reset");
      host.open_session(ok);
      if (!ok) abort($sformatf("session-open failed, status %0d", host.last_status));
      read_register(REG_ID, value);
      if (value != RESET_ID) abort($sformatf("ID reads %h", value));
    endtask

    // serial port through SPI_CTRL and SPI_TX
    task spi_wait();
      logic [31:0] value;
      value = 32'h1;
      for (int i = 0; i < 100 && value[0]; i++) begin
        #(2000.0);
        read_register(REG_SPI_STATUS, value);
      end
      check(!value[0], "serial port still busy after 200 us");
    endtask

    task spi_transfer(input int target, input int bits, input logic [31:0] word, output logic [31:0] received);
      write_register(REG_SPI_CTRL, 32'(target) | (32'(bits) << 8));
      write_register(REG_SPI_TX, word << (32 - bits));
      spi_wait();
      read_register(REG_SPI_RX, received);
    endtask

    // record logs, drained by the testbench module
    task drain_logs(int channel);
      wait (!drain_busy);
      drain_channel = channel;
      drain_busy = 1;
      wait (!drain_busy);
    endtask

    task drain_both();
      drain_logs(CH_A);
      drain_logs(CH_B);
    endtask

    function void take_entry(int channel, words_t entry, ints_t samples);
      for (int b = 0; b < 16; b++) if (entry[3][b]) flag_count[channel][b]++;
      if (entry[3][1] || entry[3][2]) invalid_records[channel]++;
      if (entry[3][4]) resync_records[channel]++;
      if (entry[3][5]) slip_records[channel]++;
      if (entry[3][10] && channel == CH_A) begin
        snapshot_record = longint'(entry[0]);
        snapshot_samples = samples;
      end
      records_seen[channel] = records_seen[channel] + 1;
      entries[channel][int'(entry[0])] = entry;
      sb.check_record(channel, entry, samples);
    endfunction

    // wait until each channel has logged some more records
    task run_records(int count_a, int count_b, real limit_ns);
      int target_a;
      int target_b;
      real end_ns;
      target_a = records_seen[CH_A] + count_a;
      target_b = records_seen[CH_B] + count_b;
      end_ns = $realtime + limit_ns;
      while ((records_seen[CH_A] < target_a || records_seen[CH_B] < target_b) && $realtime < end_ns) begin
        drain_both();
        #(1000.0);
      end
      check(records_seen[CH_A] >= target_a && records_seen[CH_B] >= target_b,
            $sformatf("records logged A %0d of %0d, B %0d of %0d", records_seen[CH_A], target_a,
                      records_seen[CH_B], target_b));
    endtask

    // engine settings and the readout store
    task commit(int channel);
      channel_write(channel, CH_COMMIT, 32'h1);
    endtask

    task wait_store(input int channel, input int state, input real limit_ns, output bit ok);
      logic [31:0] value;
      real end_ns;
      end_ns = $realtime + limit_ns;
      ok = 0;
      while ($realtime < end_ns) begin
        channel_read(channel, CH_ENGINE_STATUS, value);
        if (int'(value[1:0]) == state) begin
          ok = 1;
          return;
        end
        drain_both();
        #(2000.0);
      end
    endtask

    task release_store(int channel);
      channel_write(channel, CH_STORE_RELEASE, 32'h1);
    endtask

    // a pending generation keeps closing sweeps coming until a record starts, so release until it is applied
    task free_store(int channel);
      logic [31:0] value;
      for (int i = 0; i < 6; i++) begin
        channel_read(channel, CH_ENGINE_STATUS, value);
        if (value[1:0] == 2'(STORE_FULL) || value[1:0] == 2'(STORE_SNAPSHOT)) begin
          release_store(channel);
          sb.lost_exposures(channel);
        end
        if (!value[3]) return;
        drain_both();
        #(60000.0);
      end
      check(0, $sformatf("channel %s: generation still pending, ENGINE_STATUS %h", name_of(channel), value));
    endtask

    // after a commit with no records the closing sweep runs at once
    task settle_generation(int channel);
      bit ok;
      wait_store(channel, STORE_FULL, 200000.0, ok);
      check(ok, $sformatf("channel %s: closing sweep did not fill the store", name_of(channel)));
      release_store(channel);
    endtask

    task configure(int channel, int blocks, int interval, logic [31:0] ui_period);
      channel_write(channel, CH_RECORD_BLOCKS, 32'(blocks));
      channel_write(channel, CH_RECORD_INTERVAL, 32'(interval));
      channel_write(channel, CH_UI_PERIOD, ui_period);
    endtask

    task resync();
      logic [31:0] value;
      real end_ns;
      write_register(REG_RESYNC, 32'h1);
      end_ns = $realtime + 300000.0;
      value = '0;
      while ($realtime < end_ns) begin
        read_register(REG_STATUS, value);
        if (value[4:3] == 2'b11) break;
        drain_both();
        #(2000.0);
      end
      check(value[4:3] == 2'b11, $sformatf("channels not synchronized 300 us after RESYNC, STATUS %h", value));
    endtask

    // both channels configured, committed and synchronized
    task start_channels(int blocks, int interval, logic [31:0] ui_period, int eye_records, int settle);
      for (int channel = 0; channel < 2; channel++) begin
        configure(channel, blocks, interval, ui_period);
        channel_write(channel, CH_EYE_RECORDS, 32'(eye_records));
        channel_write(channel, CH_SETTLE, 32'(settle));
        commit(channel);
      end
      settle_generation(CH_A);
      settle_generation(CH_B);
      resync();
    endtask

    // chunk headers and the bins of the chunks set in chunk_mask; of an empty chunk one row is read
    task check_sweep(input int channel, input logic [31:0] chunk_mask, input bit logs_between, output int records);
      words_t headers;
      words_t store;
      words_t part;
      int status;
      int index;
      int rows;
      logic [31:0] address;
      drain_both();
      host.read(base(channel) + CHUNK_OFFSET, 128, headers, status);
      check(status == ST_DONE && headers.size() == 128,
            $sformatf("channel %s chunk headers: status %0d", name_of(channel), status));
      records = 0;
      if (headers.size() != 128) return;
      for (int i = 0; i < 16384; i++) store.push_back(32'h0);
      for (int c = 0; c < 32; c++) begin
        if (!chunk_mask[c]) continue;
        rows = (headers[4 * c + 2] == 0) ? 1 : 4;
        for (int j = 0; j < rows; j++) begin
          address = 32'(8192 * (c >> 4) + 128 * ((c & 15) + 16 * j));
          host.read(store_base(channel) + 4 * address, 128, part, status);
          check(status == ST_DONE && part.size() == 128,
                $sformatf("channel %s store read at %0d: status %0d", name_of(channel), address, status));
          index = int'(address);
          for (int i = 0; i < part.size(); i++) store[index + i] = part[i];
          if (logs_between) drain_both();
        end
      end
      records = sb.check_store(channel, headers, store, chunk_mask);
    endtask

    // every full store is checked and released until one holds binned records
    task sweep_and_check(int channel, logic [31:0] chunk_mask);
      bit ok;
      int records;
      records = 0;
      for (int i = 0; i < 4 && records == 0; i++) begin
        wait_store(channel, STORE_FULL, 2000000.0, ok);
        check(ok, $sformatf("channel %s: no sweep filled the store", name_of(channel)));
        if (!ok) return;
        check_sweep(channel, chunk_mask, 1, records);
        release_store(channel);
      end
      check(records > 0, $sformatf("channel %s: four sweeps without a binned record", name_of(channel)));
      drain_both();
    endtask

    task no_losses();
      for (int channel = 0; channel < 2; channel++) begin
        expect_counter(channel, CH_RECLOG_DROPPED, 0, "RECLOG_DROPPED");
        expect_counter(channel, CH_SKIP_NO_BUFFER, 0, "SKIP_NO_BUFFER");
      end
    endtask

    // staging mask of a channel in one request, each word passed to the model
    task write_mask(int channel, words_t words);
      int status;
      host.write(base(channel) + MASK_OFFSET, words, status);
      check(status == ST_DONE, $sformatf("channel %s staging mask write: status %0d", name_of(channel), status));
      if (status != ST_DONE) return;
      foreach (words[q]) sb.write_setting(channel, MASK_OFFSET + 32'(4 * q), words[q]);
    endtask

    task wait_mask_frozen(input int channel, input real limit_ns, output bit ok);
      logic [31:0] value;
      real end_ns;
      end_ns = $realtime + limit_ns;
      ok = 0;
      while ($realtime < end_ns) begin
        channel_read(channel, CH_MASK_STATUS, value);
        if (value[0]) begin
          ok = 1;
          return;
        end
        drain_both();
        #(2000.0);
      end
    endtask

    // header, counts and the written store entries of the frozen exposure; a slow read spreads
    // the counts over eight requests with the record logs served between them
    task read_mask(input int channel, input real pause_ns, output words_t header, output words_t counts,
                   output words_t store);
      words_t part;
      int status;
      int entries;
      host.read(base(channel) + MASK_HEADER_OFFSET, 16, header, status);
      check(status == ST_DONE, $sformatf("channel %s mask header read: status %0d", name_of(channel), status));

      // the record whose take closed the exposure is processed by now, and its entry shows a restart
      if (header.size() == 16) begin
        real end_ns;
        end_ns = $realtime + 400000.0;
        drain_both();
        while (longint'(sb.take_numbers[channel].size()) <= longint'(sb.mask_next_take[channel]) + longint'(header[2])
                                                             + longint'(header[3]) && $realtime < end_ns) begin
          #(1000.0);
          drain_both();
        end
      end
      counts = {};
      if (pause_ns == 0.0) begin
        host.read(base(channel) + MASK_COUNTS_OFFSET, 256, counts, status);
        check(status == ST_DONE, $sformatf("channel %s mask count read: status %0d", name_of(channel), status));
      end
      for (int i = 0; i < 8 && pause_ns > 0.0; i++) begin
        host.read(base(channel) + MASK_COUNTS_OFFSET + 32'(128 * i), 32, part, status);
        check(status == ST_DONE, $sformatf("channel %s mask count read at word %0d: status %0d", name_of(channel), 32 * i, status));
        foreach (part[k]) counts.push_back(part[k]);
        drain_both();
        #(pause_ns);
      end
      // A full store is 1,024 words, about 400 us of reads, so the record logs are served
      // between parts of 128 words.
      store = {};
      entries = header.size() == 16 ? int'(header[13][25:16]) : 0;
      drain_both();
      for (int first = 0; first < 2 * entries; first += 128) begin
        int count;
        count = 2 * entries - first < 128 ? 2 * entries - first : 128;
        host.read(base(channel) + MASK_STORE_OFFSET + 32'(4 * first), count, part, status);
        check(status == ST_DONE, $sformatf("channel %s mask store read of %0d words at word %0d: status %0d",
                                           name_of(channel), count, first, status));
        foreach (part[k]) store.push_back(part[k]);
        drain_both();
      end
    endtask

    task release_mask(int channel);
      channel_write(channel, CH_MASK_RELEASE, 32'h1);
    endtask

    // the frozen exposure against the model, then released
    task check_mask(input int channel, input int closed_by, input real pause_ns, output int checked);
      words_t header;
      words_t counts;
      words_t store;
      drain_both();
      read_mask(channel, pause_ns, header, counts, store);
      drain_both();
      checked = sb.check_mask_exposure(channel, header, counts, store, closed_by);
      release_mask(channel);
    endtask

    // a host close, waited for and checked
    task close_and_check_mask(input int channel, input real limit_ns, output int checked);
      bit ok;
      channel_write(channel, CH_MASK_CLOSE, 32'h1);
      wait_mask_frozen(channel, limit_ns, ok);
      check(ok, $sformatf("channel %s: MASK_CLOSE froze no exposure", name_of(channel)));
      checked = 0;
      if (ok) check_mask(channel, 1, 0.0, checked);
    endtask

    task records_enable(int channel, bit enable);
      channel_write(channel, CH_CAP_CTRL, {31'h0, enable});
    endtask
  endclass

  Bench bench = new();

endpackage
