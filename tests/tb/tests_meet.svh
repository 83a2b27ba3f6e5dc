  localparam int MEET_BLOCKS = 1024;

`ifndef TB_GATE
  // the control edge after which the bus offers a write to the address, with the bus request
  // high in the cycle that follows
  task automatic wait_bus_write(input logic [31:0] address, input real limit_ns, output bit seen);
    real end_ns;
    end_ns = $realtime + limit_ns;
    seen = 0;
    while ($realtime < end_ns) begin
      @(posedge dut.clk_control);
      #0.001;
      if (dut.bus_req === 1'b1 && dut.bus_we === 1'b1 && dut.bus_addr == address) begin
        seen = 1;
        return;
      end
    end
  endtask

  // last edges of the serial-port chip selects
  real cs_rise_ns [3] = '{-1.0, -1.0, -1.0};
  real cs_fall_ns [3] = '{-1.0, -1.0, -1.0};

  always @(posedge spi_cs_n[0]) cs_rise_ns[0] = $realtime;
  always @(posedge spi_cs_n[1]) cs_rise_ns[1] = $realtime;
  always @(posedge spi_cs_n[2]) cs_rise_ns[2] = $realtime;
  always @(negedge spi_cs_n[0]) cs_fall_ns[0] = $realtime;
  always @(negedge spi_cs_n[1]) cs_fall_ns[1] = $realtime;
  always @(negedge spi_cs_n[2]) cs_fall_ns[2] = $realtime;

  function automatic words_t word_list(logic [31:0] value, bit empty = 0);
    words_t words;
    if (!empty) words.push_back(value);
    return words;
  endfunction

  // requests sent back to back, so that each executes right behind the one before
  task automatic send_back_to_back(input logic [31:0] addresses [$], input words_t values [$],
                                   output int statuses [$]);
    words_t replies [$];
    int read_counts [$];
    send_back_to_back_replies(addresses, values, read_counts, statuses, replies);
  endtask

  // the same, with reads of the given lengths (one word where none is given) and the data of
  // each answer
  task automatic send_back_to_back_replies(input logic [31:0] addresses [$], input words_t values [$],
                                           input int read_counts [$], output int statuses [$], output words_t replies [$]);
    tb_host::Response answers [$];
    logic [15:0] number;
    number = host.next_sequence;
    foreach (addresses[i])
      host.send_request(values[i].size() > 0 ? OP_WRITE : OP_READ, host.epoch, number + 16'(i), addresses[i],
                        values[i].size() > 0 ? values[i].size() : (i < read_counts.size() ? read_counts[i] : 1), values[i]);
    host.collect(30000.0, answers);
    statuses = {};
    replies = {};
    foreach (addresses[i]) begin
      int status;
      words_t data;
      status = ST_NO_ANSWER;
      data = {};
      foreach (answers[k])
        if (answers[k].number == number + 16'(i)) begin
          status = answers[k].status;
          data = answers[k].data;
        end
      statuses.push_back(status);
      replies.push_back(data);
    end
    host.next_sequence = number + 16'(addresses.size());
  endtask
`endif

  // control-domain registers where a host request meets hardware or another request
  task automatic test_meet_control();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] addresses [$];
    words_t values [$];
    int statuses [$];
    logic [31:0] value;
    words_t words;
    real transfer_end_ns;
    real sync_start_ns;
    int writes;
    int syncs;
    int erases;
    int commands;
    int status;
    bit seen;
    default_signal();
    bench.bring_up();

    // a write of 1 to SLIP bit 0 in the cycle in which a slip arrives: the slip stays
    bench.expect_register(REG_SLIP, 32'hFFFF, 32'h0, "SLIP before the slip");
    fork
      bench.write_register(REG_SLIP, 32'h1);
      begin
        wait_bus_write(REG_SLIP, 20000.0, seen);
        if (seen) begin
          force dut.u_control.slip_arrived = 1'b1;
          force dut.u_control.slip_arrived_difference = 8'h5C;
          @(posedge dut.clk_control);
          #0.001;
          release dut.u_control.slip_arrived;
          release dut.u_control.slip_arrived_difference;
        end
      end
    join
    bench.check(seen, "the write of SLIP was not seen on the bus");
    bench.expect_register(REG_SLIP, 32'hFFFF, 32'h5C01, "SLIP after a clear in the cycle of a slip");
    bench.expect_register(REG_STATUS, 32'h20, 32'h20, "STATUS slip bit after a clear in the cycle of a slip");
    bench.write_register(REG_SLIP, 32'h1);
    bench.expect_register(REG_SLIP, 32'hFFFF, 32'h5C00, "SLIP after a clear alone");

    // SPI_TX while a transfer runs: a bus error, and nothing starts
    bench.write_register(REG_SPI_CTRL, 32'h0 | (32'd16 << 8));
    writes = adc_a.spi_writes;
    addresses = {REG_SPI_TX, REG_SPI_TX};
    values = {};
    values.push_back(word_list(32'h0521_0000));
    values.push_back(word_list(32'h0522_0000));
    send_back_to_back(addresses, values, statuses);
    bench.spi_wait();
    bench.check(statuses[0] == ST_DONE && statuses[1] == ST_BUS_ERROR,
                $sformatf("two SPI_TX writes back to back give status %0d and %0d, done and a bus error expected",
                          statuses[0], statuses[1]));
    bench.check(adc_a.spi_writes == writes + 1 && adc_a.register_file[5] == 8'h21,
                $sformatf("%0d serial-port writes for a transfer and a refused one, register 5 is %h",
                          adc_a.spi_writes - writes, adc_a.register_file[5]));

    // RESYNC twice while a transfer runs: one SYNC command, after the transfer
    #(30000.0);
    syncs = synth.syncs;
    writes = adc_a.spi_writes;
    addresses = {REG_SPI_TX, REG_RESYNC, REG_RESYNC};
    values = {};
    values.push_back(word_list(32'h0523_0000));
    values.push_back(word_list(32'h1));
    values.push_back(word_list(32'h1));
    send_back_to_back(addresses, values, statuses);
    #(20000.0);
    transfer_end_ns = cs_rise_ns[0];
    sync_start_ns = cs_fall_ns[2];
    bench.check(statuses.size() == 3 && statuses[0] == ST_DONE && statuses[1] == ST_DONE && statuses[2] == ST_DONE,
                "SPI_TX and two RESYNC writes back to back not all done");
    bench.check(synth.syncs == syncs + 1 && adc_a.spi_writes == writes + 1,
                $sformatf("%0d SYNC commands and %0d ADC writes for two RESYNC writes behind a transfer, one each expected",
                          synth.syncs - syncs, adc_a.spi_writes - writes));
    bench.check(transfer_end_ns > 0.0 && sync_start_ns > transfer_end_ns,
                $sformatf("SYNC command at %0.0f ns, the transfer ended at %0.0f ns", sync_start_ns, transfer_end_ns));

    // SPI_TX while the SYNC command of a RESYNC is waiting or running: a bus error
    #(30000.0);
    syncs = synth.syncs;
    writes = adc_a.spi_writes;
    addresses = {REG_RESYNC, REG_SPI_TX};
    values = {};
    values.push_back(word_list(32'h1));
    values.push_back(word_list(32'h0524_0000));
    send_back_to_back(addresses, values, statuses);
    bench.spi_wait();
    bench.check(statuses[0] == ST_DONE && statuses[1] == ST_BUS_ERROR,
                $sformatf("RESYNC and SPI_TX back to back give status %0d and %0d, done and a bus error expected",
                          statuses[0], statuses[1]));
    bench.check(synth.syncs == syncs + 1 && adc_a.spi_writes == writes, "a SPI_TX behind a RESYNC reached the port");

    // RESET_CTRL with bits 2:0 only is an ordinary word: the RESYNC after it in the request runs
    #(30000.0);
    syncs = synth.syncs;
    words = {32'h0, 32'h1};
    host.write(REG_RESET_CTRL, words, status);
    bench.check(status == ST_DONE, $sformatf("RESET_CTRL 0 and RESYNC in one request: status %0d", status));
    #(20000.0);
    bench.check(synth.syncs == syncs + 1, $sformatf("%0d SYNC commands after RESET_CTRL 0 and RESYNC in one request",
                                                    synth.syncs - syncs));

    // a flash start, and a buffer access, while the port sends a command: bus errors, nothing changes
    erases = flash.erases;
    commands = flash.commands;
    bench.write_register(REG_FLASH_DATA, 32'h0001_0000);
    addresses = {REG_FLASH_CTRL, REG_FLASH_CTRL, REG_FLASH_BUFFER};
    values = {};
    values.push_back(word_list((32'h1 << 31) | (32'h1 << 28) | (32'd16 << 18) | 32'h03));
    values.push_back(word_list((32'h1 << 31) | (32'h1 << 28) | 32'hD8));
    values.push_back(word_list(32'h0, 1));
    send_back_to_back(addresses, values, statuses);
    bench.check(statuses[0] == ST_DONE && statuses[1] == ST_BUS_ERROR && statuses[2] == ST_BUS_ERROR,
                $sformatf("read start, erase start and buffer read back to back give status %0d, %0d and %0d",
                          statuses[0], statuses[1], statuses[2]));
    value = 32'h1;
    for (int i = 0; i < 50 && value[0]; i++) begin
      #(2000.0);
      host.read1(REG_FLASH_STATUS, value, status);
    end
    bench.check(value[1:0] == 2'b00, $sformatf("FLASH_STATUS %h after a start refused while busy", value));
    bench.check(flash.erases == erases && flash.commands == commands + 1 && flash.writes_while_busy == 0,
                $sformatf("the flash saw %0d commands and %0d erases for a read and a start refused while busy",
                          flash.commands - commands, flash.erases - erases));
    host.read(REG_FLASH_BUFFER, 1, words, status);
    bench.check(status == ST_DONE, $sformatf("buffer read after the command: status %0d", status));
    finish();
`endif
  endtask

  // host writes of settings while a record is processed or written with them
  task automatic test_meet_settings();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] value;
    longint record;
    int generation;
    int invalid;
    bit seen;
    bit busy;
    bit writing;
    bit ok;
    default_signal();
    bench.bring_up();
    bench.start_channels(MEET_BLOCKS, INTERVAL, ui_of(4.0), 896, 16);
    bench.run_records(2, 2, 400000.0);
    bench.drain_both();

    // new taps and COMMIT while engine A processes a record: that record keeps its generation
    bench.channel_read(CH_A, CH_COMMIT, value);
    generation = int'(value[31:16]);
    bench.channel_write(CH_A, CH_FFE_POST, 32'(16'(-400)));
    do @(posedge dut.clk_engine); while (engine_busy(CH_A));
    do @(posedge dut.clk_engine); while (!engine_busy(CH_A));
    record = longint'(dut.u_channel_a.u_engine.record_number);
    fork
      bench.commit(CH_A);
      begin
        wait_bus_write(base(CH_A) + CH_COMMIT, 20000.0, seen);
        busy = engine_busy(CH_A) && longint'(dut.u_channel_a.u_engine.record_number) == record;
      end
    join
    bench.check(seen && busy, $sformatf("COMMIT did not reach the bus while engine A processed record %0d", record));
    bench.wait_store(CH_A, STORE_FULL, 400000.0, ok);
    bench.check(ok, "channel A: the closing sweep did not fill the store");
    bench.release_store(CH_A);
    bench.run_records(2, 0, 400000.0);
    bench.drain_both();
    bench.check(bench.entries[CH_A].exists(int'(record)) && int'(bench.entries[CH_A][int'(record)][2][31:16]) == generation,
                $sformatf("channel A record %0d, processed during the COMMIT, is not of generation %0d", record, generation));
    bench.expect_register(base(CH_A) + CH_COMMIT, 32'hFFFF_0001, {16'(generation + 1), 16'h0}, "COMMIT after the closing sweep");

    // RECORD_BLOCKS while capture B writes a record: that record keeps its length
    wait (dut.u_channel_b.u_capture.writing === 1'b0);
    wait (dut.u_channel_b.u_capture.writing === 1'b1);
    record = longint'(dut.u_channel_b.u_capture.record_number);
    fork
      bench.channel_write(CH_B, CH_RECORD_BLOCKS, 32'd512);
      begin
        @(posedge dut.u_channel_b.u_capture.reg_req);
        writing = dut.u_channel_b.u_capture.writing === 1'b1 && longint'(dut.u_channel_b.u_capture.record_number) == record;
      end
    join
    bench.check(writing, $sformatf("RECORD_BLOCKS did not reach capture B while it wrote record %0d", record));
    bench.record_blocks[CH_B] = MEET_BLOCKS;
    while (bench.sb.last_record[CH_B] < record && bench.failures + bench.sb.errors == 0) bench.run_records(0, 1, 100000.0);
    bench.record_blocks[CH_B] = 512;
    bench.run_records(0, 2, 400000.0);
    bench.check(bench.entries[CH_B].exists(int'(record) + 1)
                && bench.entries[CH_B][int'(record) + 1][4][15:0] < bench.entries[CH_B][int'(record)][4][15:0],
                "channel B records after the new length do not have fewer UIs");

    // records disabled while capture B writes a record: that record is aborted
    invalid = bench.invalid_records[CH_B];
    wait (dut.u_channel_b.u_capture.writing === 1'b0);
    wait (dut.u_channel_b.u_capture.writing === 1'b1);
    record = longint'(dut.u_channel_b.u_capture.record_number);
    fork
      bench.records_enable(CH_B, 0);
      begin
        @(posedge dut.u_channel_b.u_capture.reg_req);
        writing = dut.u_channel_b.u_capture.writing === 1'b1 && longint'(dut.u_channel_b.u_capture.record_number) == record;
      end
    join
    bench.check(writing, $sformatf("CAP_CTRL did not reach capture B while it wrote record %0d", record));
    #(100000.0);
    bench.drain_both();
    bench.check(bench.entries[CH_B].exists(int'(record)) && bench.entries[CH_B][int'(record)][3][2]
                && bench.invalid_records[CH_B] == invalid + 1 && bench.sb.last_record[CH_B] == record,
                $sformatf("channel B record %0d, written when records were disabled, is not the last and aborted", record));
    bench.expect_counter(CH_B, CH_RECORDS_INVALID, 32'(invalid + 1), "RECORDS_INVALID");
    bench.records_enable(CH_B, 1);
    bench.run_records(2, 2, 400000.0);
    bench.expect_counter(CH_A, CH_RECLOG_DROPPED, 0, "RECLOG_DROPPED");
    finish();
`endif
  endtask

  // reads of the timestamp store and the readout store while the engine writes them
  task automatic test_meet_stores();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] value;
    logic [31:0] record;
    words_t words;
    longint processing;
    real edge_ns;
    bit seen_before;
    bit seen_at;
    int status;
    bit busy;
    bit ok;
    // records far apart, so that the logs do not fill while the timestamps are read
    default_signal();
    bench.bring_up();
    bench.start_channels(MEET_BLOCKS, 4 * INTERVAL, ui_of(4.0), 896, 16);
    bench.run_records(2, 2, 400000.0);
    bench.drain_both();

    // a timestamp read while the selected record is processed: a bus error
    bench.channel_write(CH_A, CH_TS_SELECT, 32'h1);
    do @(posedge dut.clk_engine); while (engine_busy(CH_A));
    do @(posedge dut.clk_engine); while (!engine_busy(CH_A));
    processing = longint'(dut.u_channel_a.u_engine.record_number);
    fork
      host.read1(STORE_A_BASE + TIMESTAMP_OFFSET, value, status);
      begin
        watch_bus(STORE_A_BASE + TIMESTAMP_OFFSET, PORT_ENGINE, 20000.0, edge_ns, seen_before, seen_at);
        busy = engine_busy(CH_A) && longint'(dut.u_channel_a.u_engine.record_number) == processing;
      end
    join
    bench.check(busy, $sformatf("the timestamp read did not reach the bus while record %0d was processed", processing));
    bench.check(status == ST_BUS_ERROR, $sformatf("timestamp read while the selected record is processed: status %0d", status));
    value = '0;
    for (int i = 0; i < 50 && !value[14]; i++) begin
      #(2000.0);
      bench.channel_read(CH_A, CH_TS_STATUS, value);
    end
    bench.channel_read(CH_A, CH_TS_RECORD, record);
    bench.check(value[14] && longint'(record) == processing, $sformatf("TS_STATUS %h, TS_RECORD %0d, record %0d selected",
                                                                      value, record, processing));
    host.read(STORE_A_BASE + TIMESTAMP_OFFSET, 2 * int'(value[12:0]), words, status);
    bench.check(status == ST_DONE, $sformatf("timestamp read once complete: status %0d", status));
    bench.sb.expect_timestamps(CH_A, int'(record), int'(value[12:0]), words);

    // a store read while a sweep fills it: a bus error
    bench.free_store(CH_A);
    bench.commit(CH_A);
    value = '0;
    for (int i = 0; i < 100 && int'(value[1:0]) != STORE_FILLING; i++) bench.channel_read(CH_A, CH_ENGINE_STATUS, value);
    bench.check(int'(value[1:0]) == STORE_FILLING, $sformatf("ENGINE_STATUS %h: the closing sweep was not seen filling the store", value));
    host.read1(STORE_A_BASE, value, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("store read while a sweep fills it: status %0d", status));
    bench.channel_read(CH_A, CH_ENGINE_STATUS, value);
    bench.check(int'(value[1:0]) == STORE_FILLING, $sformatf("ENGINE_STATUS %h: the sweep ended before the read", value));
    bench.wait_store(CH_A, STORE_FULL, 400000.0, ok);
    bench.check(ok, "channel A: the closing sweep did not fill the store");
    host.read1(STORE_A_BASE, value, status);
    bench.check(status == ST_DONE, $sformatf("store read once full: status %0d", status));
    bench.release_store(CH_A);
    bench.run_records(2, 2, 400000.0);
    bench.check(bench.flag_count[CH_A][9] == 1, $sformatf("%0d records flagged with timestamps", bench.flag_count[CH_A][9]));
    finish();
`endif
  endtask

  // both channels lead and trigger on the same sample: each starts its own record and
  // ignores the other's time
  task automatic test_meet_triggers();
    logic [31:0] rising;
    longint first;
    rising = trigger_ctrl(LEADER | EVENT, TRIGGER_LEVEL);
    trigger_setup(896, TRIGGER_INTERVAL, rising, rising);
    first = timebase_now(CH_A) + 4000;
    for (int i = 0; i < 3; i++) begin
      pulse(CH_A, first + longint'(i) * 2 * HOLDOFF, 2);
      pulse(CH_B, first + longint'(i) * 2 * HOLDOFF, 2);
    end
    wait_timebase(CH_A, first + 5 * HOLDOFF);
    trigger_checkpoint("triggers of both leaders on one sample");
    for (int channel = 0; channel < 2; channel++)
      bench.check(trigger_ref.starts_matched[channel] == 3, $sformatf("channel %s: %0d starts, 3 expected", name_of(channel),
                                                                     trigger_ref.starts_matched[channel]));
    finish();
  endtask

  // a RESYNC while both channels write a record: those records carry the resync and
  // unsynchronized flags, and the records after it start on the same sample
  task automatic test_meet_resync();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] flags;
    int record [2];
    int resyncs [2];
    bit writing [2];
    default_signal();
    bench.bring_up();
    bench.start_channels(MEET_BLOCKS, INTERVAL, ui_of(4.0), 896, 16);
    bench.run_records(2, 2, 400000.0);
    bench.drain_both();
    resyncs = bench.resync_records;

    // the RESYNC reaches the captures late in the record, so that the new alignment, about
    // 5 us later, comes after the record's last word has entered the delay
    wait (dut.u_channel_a.u_capture.writing === 1'b0);
    wait (dut.u_channel_a.u_capture.writing === 1'b1);
    #(5000.0);
    fork
      bench.resync();
      begin
        @(posedge dut.u_channel_a.u_capture.armed);
        writing[CH_A] = dut.u_channel_a.u_capture.writing === 1'b1;
        writing[CH_B] = dut.u_channel_b.u_capture.writing === 1'b1;
        record[CH_A] = int'(dut.u_channel_a.u_capture.record_number);
        record[CH_B] = int'(dut.u_channel_b.u_capture.record_number);
      end
    join
    bench.check(writing[CH_A] && writing[CH_B], $sformatf("the resync armed the captures while A %s and B %s",
                                                          writing[CH_A] ? "wrote" : "did not write",
                                                          writing[CH_B] ? "wrote" : "did not write"));
    bench.run_records(2, 2, 400000.0);
    bench.drain_both();
    for (int channel = 0; channel < 2; channel++) begin
      bench.check(bench.entries[channel].exists(record[channel]), $sformatf("channel %s record %0d not logged",
                                                                          name_of(channel), record[channel]));
      if (!bench.entries[channel].exists(record[channel])) continue;
      flags = bench.entries[channel][record[channel]][3];
      bench.check(flags[4] && flags[3] && flags[0], $sformatf("channel %s record %0d, written during the resync, flags %h",
                                                              name_of(channel), record[channel], flags));
      bench.check(bench.resync_records[channel] == resyncs[channel] + 1,
                  $sformatf("channel %s: %0d records with the resync flag, one expected", name_of(channel),
                            bench.resync_records[channel] - resyncs[channel]));
    end
    bench.check(adc_a.ramp_of(adc_a.epoch_count - 1) == adc_b.ramp_of(adc_b.epoch_count - 1)
                && last_start[CH_A] == last_start[CH_B], "the channels do not start records on the same sample after the resync");
    bench.no_losses();
    finish();
`endif
  endtask

`ifndef TB_GATE
  localparam real MEET_STOP_NS = 200.0;

  // faults of the meeting tests, for showing that their checks fail
  function automatic string meet_fault();
    string kind;
    if (!$value$plusargs("meet_fault=%s", kind)) kind = "";
    return kind;
  endfunction

  int cap_a_edges = 0;
  always @(posedge dut.cap_a_clk) cap_a_edges++;

  // a capture A transfer whose clock stops after the given number of capture edges: the edge
  // that takes reg_req is the first, and the transfer takes effect on the second
  task automatic stop_in_transfer(input logic [31:0] offset, input bit write, input logic [31:0] value,
                                  input int edges, output int status);
    logic [31:0] read_value;
    int edges_at_stop;
    bit placed;
    placed = 0;
    fork
      if (write) host.write1(base(CH_A) + offset, value, status);
      else host.read1(base(CH_A) + offset, read_value, status);
      begin
        do begin
          @(posedge dut.cap_a_clk);
          #0.001;
        end while (!(dut.u_channel_a.u_capture.reg_req === 1'b1 && dut.u_channel_a.u_capture.reg_we === write
                     && dut.u_channel_a.u_capture.reg_addr[11:0] == offset[11:0]));
        repeat (edges) @(posedge dut.cap_a_clk);
        #0.001;
        adc_a.stop_clock(MEET_STOP_NS, 0);
        edges_at_stop = cap_a_edges;
        wait (dut.rst_datapath_a === 1'b1);
        placed = cap_a_edges == edges_at_stop;
      end
    join
    bench.check(placed, $sformatf("capture A offset %h: a capture edge came between the stop and the datapath reset", offset));
  endtask

  // capture A answers again once the owner has released its datapath
  task automatic wait_capture_back(input logic [31:0] offset, output bit back);
    logic [31:0] value;
    int status;
    back = 0;
    for (int i = 0; i < 50 && !back; i++) begin
      #(2000.0);
      host.read1(base(CH_A) + offset, value, status);
      back = status == ST_DONE;
    end
  endtask
`endif

  // capture register transfers that a clock stop cuts between their effect and their answer:
  // a bus error for a write that took effect, and for one that did not
  task automatic test_meet_stop_write();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] value;
    int effect_edges;
    int status;
    bit back;
    effect_edges = meet_fault() == "early" ? 1 : 2;
    default_signal();
    bench.bring_up();
    bench.start_channels(MEET_BLOCKS, INTERVAL, ui_of(4.0), 896, 16);
    bench.run_records(2, 2, 400000.0);
    bench.drain_both();

    // RECORD_BLOCKS and TRIGGER_CTRL written, then the clock stops before the answer
    stop_in_transfer(CH_RECORD_BLOCKS, 1, 32'd512, effect_edges, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("RECORD_BLOCKS stopped after its effect: status %0d, a bus error expected", status));
    wait_capture_back(CH_RECORD_INTERVAL, back);
    bench.check(back, "capture A did not answer within 100 us of the stop");
    bench.expect_register(base(CH_A) + CH_RECORD_BLOCKS, '1, 32'd512, "RECORD_BLOCKS written before the stop");
    bench.drain_both();

    stop_in_transfer(CH_TRIGGER_CTRL, 1, 32'h0000_2D08, effect_edges, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("TRIGGER_CTRL stopped after its effect: status %0d, a bus error expected", status));
    wait_capture_back(CH_RECORD_INTERVAL, back);
    bench.check(back, "capture A did not answer within 100 us of the stop");
    bench.expect_register(base(CH_A) + CH_TRIGGER_CTRL, '1, 32'h0000_2D08, "TRIGGER_CTRL written before the stop");
    bench.drain_both();

    // the clock stops before the effect edge: the register keeps its value
    stop_in_transfer(CH_RECORD_BLOCKS, 1, 32'd256, 1, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("RECORD_BLOCKS stopped before its effect: status %0d, a bus error expected", status));
    wait_capture_back(CH_RECORD_INTERVAL, back);
    bench.check(back, "capture A did not answer within 100 us of the stop");
    bench.expect_register(base(CH_A) + CH_RECORD_BLOCKS, '1, 32'd512, "RECORD_BLOCKS after a write cut before its effect");
    bench.drain_both();

    // a read of ALIGN_STATUS that clears bit 8, then the stop sets it again
    bench.channel_read(CH_A, CH_ALIGN_STATUS, value);
    bench.expect_register(base(CH_A) + CH_ALIGN_STATUS, 32'h100, 32'h0, "ALIGN_STATUS bit 8 after a read");
    stop_in_transfer(CH_ALIGN_STATUS, 0, 32'h0, effect_edges, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("ALIGN_STATUS read stopped after its effect: status %0d, a bus error expected", status));
    wait_capture_back(CH_RECORD_INTERVAL, back);
    bench.check(back, "capture A did not answer within 100 us of the stop");
    bench.expect_register(base(CH_A) + CH_ALIGN_STATUS, 32'h103, 32'h100, "ALIGN_STATUS after a read cut by a stop");

    // records of A resume after a resync with the length written, B went on throughout
    bench.channel_write(CH_A, CH_TRIGGER_CTRL, 32'h0);
    bench.record_blocks[CH_A] = 512;
    bench.drain_both();
    bench.sb.restart_numbering(CH_A);
    bench.resync();
    bench.run_records(2, 2, 400000.0);
    bench.check(bench.entries[CH_A].exists(int'(bench.sb.last_record[CH_A]))
                && bench.entries[CH_A][int'(bench.sb.last_record[CH_A])][4][15:0] < 16'd1536,
                "channel A records after the resync are not of the shorter length");
    for (int channel = 0; channel < 2; channel++)
      bench.expect_counter(channel, CH_RECLOG_DROPPED, 0, "RECLOG_DROPPED");
    finish();
`endif
  endtask

  // RESET_CTRL releasing capture A and RESYNC in one request: the arm waits for the datapath,
  // which the owner holds through its monitor window, so A misses the pattern and stays armed
  task automatic test_meet_release();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] value;
    words_t words;
    int syncs;
    int status;
    bit back;
    default_signal();
    bench.bring_up();
    bench.start_channels(MEET_BLOCKS, INTERVAL, ui_of(4.0), 896, 16);
    bench.run_records(2, 2, 400000.0);
    bench.drain_both();

    bench.write_register(REG_RESET_CTRL, 32'h1);
    #(5000.0);
    syncs = synth.syncs;
    if (meet_fault() == "release") begin
      bench.write_register(REG_RESET_CTRL, 32'h0);
      wait_capture_back(CH_RECORD_INTERVAL, back);
      words = {32'h1};
      host.write(REG_RESYNC, words, status);
    end else begin
      words = {32'h0, 32'h1};
      host.write(REG_RESET_CTRL, words, status);
    end
    bench.check(status == ST_DONE, $sformatf("RESET_CTRL 0 and RESYNC in one request: status %0d", status));
    wait_capture_back(CH_RECORD_INTERVAL, back);
    bench.check(back, "capture A did not answer within 100 us of its release");
    #(30000.0);
    bench.check(synth.syncs == syncs + 1, $sformatf("%0d SYNC commands for one RESYNC", synth.syncs - syncs));
    bench.expect_register(REG_STATUS, 32'h18, 32'h10, "STATUS after the release and RESYNC in one request");
    bench.expect_register(base(CH_A) + CH_ALIGN_STATUS, 32'h3, 32'h1, "capture A ALIGN_STATUS, armed and not synchronized");

    // a RESYNC once capture A answers synchronizes it, and its records resume
    bench.drain_both();
    bench.sb.restart_numbering(CH_A);
    bench.channel_write(CH_A, CH_RECORD_BLOCKS, 32'(MEET_BLOCKS));
    bench.channel_write(CH_A, CH_RECORD_INTERVAL, 32'(INTERVAL));
    bench.resync();
    bench.run_records(2, 2, 400000.0);
    bench.no_losses();
    finish();
`endif
  endtask

`ifndef TB_GATE
  // captures armed at each SYNC edge of the synthesizer
  int sync_edges = 0;
  int unarmed_syncs = 0;
  real sync_edge_ns [$];

  always @(posedge sync) begin
    sync_edges++;
    sync_edge_ns.push_back($realtime);
    if (!(dut.u_channel_a.u_capture.armed === 1'b1 && dut.u_channel_b.u_capture.armed === 1'b1)) begin
      unarmed_syncs++;
      $display("[%0t] SYNC %0d: capture A armed %b, capture B armed %b", $realtime, sync_edges,
               dut.u_channel_a.u_capture.armed, dut.u_channel_b.u_capture.armed);
    end
  end

  // SYNC commands on the serial port and RESYNC writes at the control unit
  real sync_command_start_ns [$];
  real sync_command_end_ns [$];
  real resync_write_ns [$];

  always @(negedge spi_cs_n[2]) sync_command_start_ns.push_back($realtime);
  always @(posedge spi_cs_n[2]) sync_command_end_ns.push_back($realtime);
  always @(posedge dut.clk_control) if (dut.u_control.resync_write === 1'b1) resync_write_ns.push_back($realtime);
`endif

  // two RESYNC writes back to back while the serial port is idle: the second reaches the control
  // unit while the SYNC command of the first is sent, and is held until the guard after it ends
  localparam real SYNC_GUARD_NS = 10000.0;

  task automatic test_meet_sync_start();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] addresses [$];
    words_t values [$];
    int statuses [$];
    int syncs;
    int unarmed;
    default_signal();
    bench.bring_up();
    bench.start_channels(MEET_BLOCKS, INTERVAL, ui_of(4.0), 896, 16);
    bench.run_records(2, 2, 400000.0);
    bench.drain_both();

    syncs = synth.syncs;
    unarmed = unarmed_syncs;
    sync_edge_ns = {};
    sync_command_start_ns = {};
    sync_command_end_ns = {};
    resync_write_ns = {};
    if (meet_fault() == "spaced") begin
      bench.write_register(REG_RESYNC, 32'h1);
      #(30000.0);
      bench.write_register(REG_RESYNC, 32'h1);
    end else begin
      addresses = {REG_RESYNC, REG_RESYNC};
      values = {};
      values.push_back(word_list(32'h1));
      values.push_back(word_list(32'h1));
      send_back_to_back(addresses, values, statuses);
      bench.check(statuses[0] == ST_DONE && statuses[1] == ST_DONE,
                  $sformatf("two RESYNC writes give status %0d and %0d", statuses[0], statuses[1]));
    end
    #(30000.0);
    $display("[%0t] %0d SYNC commands for two RESYNC writes", $realtime, synth.syncs - syncs);
    foreach (resync_write_ns[i]) $display("[%0t] RESYNC write %0d at %0.0f ns", $realtime, i, resync_write_ns[i]);
    foreach (sync_command_start_ns[i])
      $display("[%0t] SYNC command %0d from %0.0f ns to %0.0f ns, edge at %0.0f ns", $realtime, i,
               sync_command_start_ns[i], i < sync_command_end_ns.size() ? sync_command_end_ns[i] : -1.0,
               i < sync_edge_ns.size() ? sync_edge_ns[i] : -1.0);

    // the meeting: the second write arrives after the first command starts and before its SYNC edge
    bench.check(resync_write_ns.size() == 2 && sync_command_start_ns.size() >= 1 && sync_edge_ns.size() >= 1
                && resync_write_ns[1] >= sync_command_start_ns[0] && resync_write_ns[1] < sync_edge_ns[0],
                "the second RESYNC write did not reach the control unit between the first SYNC command's start and its edge");

    // the held request gets a SYNC command of its own, after the guard
    bench.check(synth.syncs == syncs + 2 && sync_command_start_ns.size() == 2 && sync_command_end_ns.size() == 2,
                $sformatf("%0d SYNC commands for two RESYNC writes, 2 expected", synth.syncs - syncs));
    if (sync_command_start_ns.size() == 2 && sync_command_end_ns.size() == 2)
      bench.check(sync_command_start_ns[1] >= sync_command_end_ns[0] + SYNC_GUARD_NS,
                  $sformatf("second SYNC command %0.0f ns after the first ended, at least %0.0f ns expected",
                            sync_command_start_ns[1] - sync_command_end_ns[0], SYNC_GUARD_NS));
    bench.check(unarmed_syncs == unarmed, $sformatf("%0d of %0d SYNC edges found a capture unarmed",
                                                    unarmed_syncs - unarmed, synth.syncs - syncs));
    bench.expect_register(REG_STATUS, 32'h18, 32'h18, "STATUS after two RESYNC writes");
    bench.run_records(2, 2, 400000.0);
    bench.check(adc_a.ramp_of(adc_a.epoch_count - 1) == adc_b.ramp_of(adc_b.epoch_count - 1)
                && last_start[CH_A] == last_start[CH_B], "the channels do not start records on the same sample");
    bench.no_losses();
    finish();
`endif
  endtask
