  localparam int PRBS7 = 0;
  localparam int PRBS15 = 1;
  localparam int CLOCK = 2;
  localparam int BLOCKS = 64;
  localparam int INTERVAL = 5000;
  localparam logic [31:0] CHUNKS = 32'h0400_0020;

  task automatic default_signal();
    signal_both(PRBS7, 4.0, 70.0, 1.2, 1.5);
  endtask

  task automatic standard_start(int eye_records);
    default_signal();
    bench.bring_up();
    bench.start_channels(BLOCKS, INTERVAL, ui_of(4.0), eye_records, 16);
  endtask

  task automatic test_smoke();
    logic [31:0] value;
    logic [31:0] received;
    bit ok;
    default_signal();
    bench.bring_up();
    host.ping(56, ok);
    bench.check(ok, "no ICMP echo reply");
    bench.expect_register(REG_VERSION, '1, RESET_VERSION, "VERSION");
    bench.write_register(REG_SCRATCH, 32'hA55A_0FF0);
    bench.expect_register(REG_SCRATCH, '1, 32'hA55A_0FF0, "SCRATCH");
    bench.expect_register(REG_EPOCH, 32'h0000_FFFF, {16'h0, host.epoch}, "EPOCH");
    bench.expect_register(REG_STATUS, 32'h7, 32'h7, "STATUS locks");

    // PHY identifier over MDIO
    bench.write_register(REG_MDIO_CTRL, 32'h8000_0000 | (32'h1 << 10) | (32'h1 << 5) | 32'h2);
    value = 32'h8000_0000;
    for (int i = 0; i < 50 && value[31]; i++) begin
      #(5000.0);
      bench.read_register(REG_MDIO_DATA, value);
    end
    bench.check(value[31] == 1'b0 && value[15:0] == 16'h5DA0, $sformatf("MDIO read of PHY register 2 gives %h", value));

    // ADC register over the serial port, written and read back
    bench.spi_transfer(0, 16, {16'h0, 1'b0, 7'h05, 8'h3C}, received);
    bench.check(adc_a.register_file[5] == 8'h3C, "serial-port write did not reach ADC A");
    bench.spi_transfer(0, 16, {16'h0, 1'b1, 7'h05, 8'h00}, received);
    bench.check(received[7:0] == 8'h3C, $sformatf("serial-port read of ADC A gives %h", received));

    // an ADC write counts as a clock stop, so channel A recovers before it is set up
    #(30000.0);
    bench.start_channels(BLOCKS, INTERVAL, ui_of(4.0), 4, 16);
    bench.run_records(6, 6, 400000.0);
    bench.sweep_and_check(CH_A, CHUNKS);
    bench.sweep_and_check(CH_B, CHUNKS);
    bench.no_losses();
    bench.check(bench.flag_count[CH_A][6] > 0 && bench.flag_count[CH_B][6] > 0, "no record locked");
    bench.check(bench.invalid_records[CH_A] == 0 && bench.invalid_records[CH_B] == 0, "invalid records without a cause");
    bench.expect_register(REG_SLIP, 32'h1, 32'h0, "SLIP");
    finish();
  endtask

  // the store stays held while sweeps fall due
  task automatic test_stalls();
    logic [31:0] value;
    int records;
    bit ok;
    standard_start(2);
    bench.run_records(2, 2, 200000.0);
    bench.free_store(CH_A);
    bench.wait_store(CH_A, STORE_FULL, 400000.0, ok);
    bench.check(ok, "channel A: first sweep did not fill the store");
    bench.run_records(8, 8, 600000.0);
    bench.channel_read(CH_A, CH_SWEEP_WAITS, value);
    bench.check(value >= 1, "SWEEP_WAITS did not count the held store");
    bench.channel_read(CH_A, CH_ENGINE_STATUS, value);
    bench.check(value[2] && value[1:0] == 2'(STORE_FULL), $sformatf("ENGINE_STATUS %h while the store is held", value));
    bench.check_sweep(CH_A, CHUNKS, 1, records);
    bench.check(records > 0, "held store holds no binned record");
    bench.release_store(CH_A);
    bench.sweep_and_check(CH_A, CHUNKS);
    bench.sweep_and_check(CH_B, CHUNKS);
    bench.no_losses();
    finish();
  endtask

  // every store request is spaced out, with records flowing
  task automatic test_store_slow_host();
    logic [31:0] value;
    int records;
    bit ok;
    standard_start(3);
    bench.run_records(2, 2, 200000.0);
    bench.free_store(CH_A);
    for (int sweep = 0; sweep < 2; sweep++) begin
      bench.wait_store(CH_A, STORE_FULL, 800000.0, ok);
      bench.check(ok, "channel A: no sweep filled the store");
      if (!ok) break;
      bench.drain_both();
      #(40000.0);
      bench.check_sweep(CH_A, CHUNKS | 32'h0000_0100, 1, records);
      #(40000.0);
      bench.drain_both();
      bench.release_store(CH_A);
    end
    bench.channel_read(CH_A, CH_SWEEP_WAITS, value);
    bench.check(value >= 1, "SWEEP_WAITS did not count a sweep behind the slow host");
    bench.no_losses();
    finish();
  endtask

  task automatic test_errors();
    words_t none;
    words_t drops_start;
    words_t drops_end;
    int drained;
    words_t result;
    words_t data;
    bytes_t held_frame;
    int status;
    int writes;
    logic [15:0] answer_epoch;
    logic [15:0] number;
    bit ok;
    bench.bring_up();

    // corrupted frames are dropped and counted, and the retry goes through
    host.read(REG_ETH_DROP_CRC, 4, drops_start, status);
    host.bad_fcs = 1;
    bench.write_register(REG_SCRATCH, 32'h1111_0001);
    host.bad_ip_checksum = 1;
    bench.expect_register(REG_SCRATCH, '1, 32'h1111_0001, "read after a bad IPv4 checksum");
    host.wrong_address = 1;
    bench.expect_register(REG_SCRATCH, '1, 32'h1111_0001, "read after a frame to another address");
    host.bad_udp_checksum = 1;
    bench.expect_register(REG_SCRATCH, '1, 32'h1111_0001, "read after a bad UDP checksum");
    host.udp_port = 16'h5DA1;
    bench.expect_register(REG_SCRATCH, '1, 32'h1111_0001, "read after a datagram to another port");
    host.send_frame(host.udp(host.request(OP_READ, host.epoch, host.next_sequence, REG_SCRATCH, 1, none), host.device_ip), 0, 1);
    host.send_foreign(16'h88B5);
    #(5000.0);
    host.read(REG_ETH_DROP_CRC, 4, drops_end, status);
    bench.check(host.retries == 5, $sformatf("%0d retries for five dropped frames", host.retries));
    bench.check(status == ST_DONE && drops_end.size() == 4 && drops_start.size() == 4, "drop counters unreadable");
    if (drops_end.size() == 4 && drops_start.size() == 4)
      bench.check(drops_end[0] - drops_start[0] == 2 && drops_end[1] - drops_start[1] == 2 && drops_end[2] - drops_start[2] == 2 && drops_end[3] - drops_start[3] == 1,
                  $sformatf("drop counters moved by %0d crc, %0d header, %0d address, %0d protocol",
                            drops_end[0] - drops_start[0], drops_end[1] - drops_start[1], drops_end[2] - drops_start[2], drops_end[3] - drops_start[3]));
    drained = 0;
    host.drain(5000.0, drained);
    bench.check(drained == 0, $sformatf("%0d frames answered a dropped request", drained));

    // new device addresses take effect for the next frame, so the answer to the change itself
    // comes from the new address and is not taken
    host.tries = 1;
    host.write1(REG_ETH_IP, {8'd192, 8'd0, 8'd2, 8'd77}, status);
    if (status == ST_NO_ANSWER) host.next_sequence++;
    host.device_ip = {8'd192, 8'd0, 8'd2, 8'd77};
    host.tries = 4;
    host.arp(ok);
    bench.check(ok, "no ARP reply at the new IPv4 address");
    bench.expect_register(REG_SCRATCH, '1, 32'h1111_0001, "read at the new IPv4 address");
    host.tries = 1;
    host.write1(REG_ETH_MAC_LO, 32'h5DA0_0077, status);
    if (status == ST_NO_ANSWER) host.next_sequence++;
    host.device_mac = 48'h0200_5DA0_0077;
    host.tries = 4;
    bench.expect_register(REG_ETH_MAC_LO, '1, 32'h5DA0_0077, "read at the new MAC address");
    host.tries = 1;
    host.write1(REG_ETH_MAC_LO, 32'h5DA0_0001, status);
    if (status == ST_NO_ANSWER) host.next_sequence++;
    host.device_mac = DEVICE_MAC;
    host.write1(REG_ETH_IP, DEVICE_IP, status);
    if (status == ST_NO_ANSWER) host.next_sequence++;
    host.device_ip = DEVICE_IP;
    host.tries = 4;
    bench.expect_register(REG_ETH_IP, '1, DEVICE_IP, "read at the restored addresses");

    // lost request, lost response and duplicate each execute once; a serial-port write counts executions
    bench.write_register(REG_SPI_CTRL, 32'h0000_1000);
    writes = adc_a.spi_writes;
    host.lose_request = 1;
    bench.write_register(REG_SPI_TX, 32'h0511_0000);
    bench.spi_wait();
    host.lose_response = 1;
    bench.write_register(REG_SPI_TX, 32'h0512_0000);
    bench.spi_wait();
    host.duplicate_request = 1;
    bench.write_register(REG_SPI_TX, 32'h0513_0000);
    bench.spi_wait();
    host.delay_ns = 30000.0;
    bench.write_register(REG_SPI_TX, 32'h0514_0000);
    bench.spi_wait();
    bench.check(adc_a.spi_writes - writes == 4, $sformatf("%0d serial-port writes for four requests", adc_a.spi_writes - writes));
    bench.check(adc_a.register_file[5] == 8'h14, "last serial-port write lost");
    bench.check(host.stale_responses >= 1, "the duplicate was not answered from the replay cache");

    // wrong epoch
    host.epoch_offset = -1;
    host.command(OP_READ, REG_SCRATCH, 1, none, result, status);
    bench.check(status == ST_EPOCH && host.last_epoch == host.epoch, $sformatf("wrong epoch gives status %0d epoch %h", status, host.last_epoch));

    // wrong number number
    number = host.next_sequence;
    host.sequence_offset = 1;
    host.exchange(OP_READ, number, REG_SCRATCH, 1, none, result, status);
    bench.check(status == ST_SEQUENCE && host.last_detail[31:16] == number - 16'd1,
          $sformatf("number %h gives status %0d with X %h", number + 16'd1, status, host.last_detail[31:16]));

    // malformed requests are answered and not executed
    writes = adc_a.spi_writes;
    host.bad_length = 1;
    data.push_back(32'h0515_0000);
    host.command(OP_WRITE, REG_SPI_TX, 1, data, result, status);
    bench.check(status == ST_MALFORMED, $sformatf("count beyond the data gives status %0d", status));
    host.command(OP_READ, REG_SCRATCH, 361, none, result, status);
    bench.check(status == ST_MALFORMED, $sformatf("read of 361 words gives status %0d", status));
    bench.spi_wait();
    bench.check(adc_a.spi_writes == writes, "a malformed write was executed");

    // bus error on an unmapped address, with the index of the failing word
    host.command(OP_READ, REG_SCRATCH, 4, none, result, status);
    bench.check(status == ST_DONE, $sformatf("read of 4 mapped words gives status %0d", status));
    host.command(OP_READ, REG_SLIP, 5, none, result, status);
    bench.check(status == ST_BUS_ERROR && host.last_detail == 32'd4 && result.size() <= 4,
                $sformatf("read from SLIP into the unmapped 0x028 gives status %0d index %0d", status, host.last_detail));

    // no reply to ARP for another address
    host.wrong_address = 1;
    host.timeout_ns = 20000.0;
    host.arp(ok);
    bench.check(!ok, "ARP reply for another address");
    host.timeout_ns = 60000.0;

    // a late copy of a request from before a transport reset is never executed
    bench.write_register(REG_SCRATCH, 32'h2222_0002);
    held_frame = host.last_request;
    host.tries = 1;
    host.write1(REG_RESET_PULSE, 32'h0000_0100, status);
    host.tries = 4;
    bench.check(status == ST_DONE || status == ST_NO_ANSWER, $sformatf("transport reset request gives status %0d", status));
    host.command(OP_READ, REG_SCRATCH, 1, none, result, status);
    bench.check(status == ST_EPOCH, $sformatf("request after a transport reset gives status %0d", status));
    host.epoch = host.last_epoch;
    host.command(OP_READ, REG_SCRATCH, 1, none, result, status);
    bench.check(status == ST_NOT_OPEN, $sformatf("request in a closed session gives status %0d", status));
    host.open_session(ok);
    bench.check(ok, "session-open after a transport reset failed");
    bench.write_register(REG_SCRATCH, 32'h3333_0003);
    host.last_request = held_frame;
    host.replay_last(result, status, answer_epoch);
    bench.check(status == ST_EPOCH, $sformatf("stale request after a transport reset gives status %0d", status));
    bench.expect_register(REG_SCRATCH, '1, 32'h3333_0003, "SCRATCH after a stale retry");
    bench.expect_register(REG_EPOCH, 32'hFFFF, {16'h0, host.epoch}, "EPOCH after a transport reset");
    finish();
  endtask

  // the Ethernet reset ends by itself; a request sent while it lasts is lost, and one that
  // starts on the wire in the first receive cycle after it gets an epoch error with E + 1
  task automatic test_reset_ethernet();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    tb_host::Response answers [$];
    words_t data;
    logic [15:0] old_epoch;
    logic [15:0] number;
    int frames;
    real reset_ns;
    bit ok;
    standard_start(896);
    bench.run_records(2, 2, 300000.0);
    bench.write_register(REG_SCRATCH, 32'h6666_0006);
    old_epoch = host.epoch;
    number = host.next_sequence;
    frames = phy.tx_good;

    // the write that starts the reset is abandoned with the transport
    data = {32'h8};
    host.send_request(OP_WRITE, old_epoch, number, REG_RESET_PULSE, 1, data);
    @(posedge tb.dut.rst_eth_rx);
    reset_ns = $realtime;
    data = {32'h7777_0007};
    host.send_request(OP_WRITE, old_epoch, number + 16'd1, REG_SCRATCH, 1, data);

    // the next request on the first receive cycle out of reset
    @(negedge tb.dut.rst_eth_rx);
    $display("Ethernet reset of %0.0f ns in the receive domain", $realtime - reset_ns);
    bench.check($realtime - reset_ns > 1200.0, $sformatf("Ethernet reset lasted %0.0f ns", $realtime - reset_ns));
    data = {32'h8888_0008};
    host.send_request(OP_WRITE, old_epoch, number + 16'd2, REG_SCRATCH, 1, data);
    @(posedge rgmii_rxc);
    bench.check(rgmii_rx_ctl === 1'b1, "request not on the line in the first receive cycle after the Ethernet reset");
    host.collect(20000.0, answers);
    bench.check(answers.size() == 1 && phy.tx_good == frames + 1,
                $sformatf("%0d answers and %0d frames after the Ethernet reset, one expected", answers.size(), phy.tx_good - frames));
    bench.check(answers_to(answers, number + 16'd2, ST_EPOCH) == 1 && answers[0].epoch == old_epoch + 16'd1,
                "the first request after the Ethernet reset did not get an epoch error with the next epoch");
    host.next_sequence = number + 16'd3;

    // the host opens a new session and finds neither write executed
    host.epoch = old_epoch + 16'd1;
    host.open_session(ok);
    bench.check(ok, "session-open after the Ethernet reset failed");
    bench.expect_register(REG_EPOCH, 32'hFFFF, {16'h0, host.epoch}, "EPOCH after the Ethernet reset");
    bench.expect_register(REG_SCRATCH, '1, 32'h6666_0006, "SCRATCH after requests around the Ethernet reset");
    bench.expect_register(REG_RESET_CTRL, '1, 32'h0, "RESET_CTRL after the Ethernet reset");
    host.arp(ok);
    bench.check(ok, "no ARP reply after the Ethernet reset");
    bench.run_records(3, 3, 300000.0);
    bench.check(bench.invalid_records[CH_A] == 0 && bench.invalid_records[CH_B] == 0, "records lost across the Ethernet reset");
    bench.no_losses();
    finish();
`endif
  endtask

  // sample clock off by 150 ppm with a slow wander, other oscillators off too
  task automatic test_drift();
    sample_ppm = 150.0;
    drift_ppm = 60.0;
    drift_period_samples = 150000.0;
    ref_half_ns = 20.0 * (1.0 + 40.0e-6);
    phy.rx_period_ns = 8.0 * (1.0 - 90.0e-6);
    standard_start(6);
    bench.run_records(10, 10, 600000.0);
    bench.sweep_and_check(CH_A, CHUNKS);
    bench.check(bench.flag_count[CH_A][6] >= 8 && bench.flag_count[CH_B][6] >= 8,
          $sformatf("locked records A %0d B %0d of 10", bench.flag_count[CH_A][6], bench.flag_count[CH_B][6]));
    bench.check(bench.flag_count[CH_A][7] == 0 && bench.flag_count[CH_B][7] == 0, "period correction reached its limit");
    bench.expect_register(REG_SLIP, 32'h1, 32'h0, "SLIP with drifting clocks");
    bench.no_losses();
    finish();
  endtask

  // ADC B stops mid-record while A runs
  task automatic test_stop(real length_ns, bit must_invalidate);
    logic [31:0] value;
    longint invalid_a;
    standard_start(896);
    bench.run_records(3, 3, 300000.0);
    invalid_a = bench.invalid_records[CH_A];
    wait_sample(next_record_middle(CH_B));
    adc_b.stop_clock(length_ns, 3);
    #(length_ns + 30000.0);
    bench.run_records(2, 0, 200000.0);
    bench.drain_both();
    bench.channel_read(CH_B, CH_ALIGN_STATUS, value);
    if (must_invalidate) begin
      bench.check(bench.invalid_records[CH_B] >= 1, "record of the stopped channel not flagged invalid");
      bench.check(value[8] && !value[1], $sformatf("ALIGN_STATUS %h after a stop", value));
    end else begin
      bench.check(bench.invalid_records[CH_B] >= 1 || bench.slip_records[CH_A] + bench.slip_records[CH_B] > 0,
            "short stop neither invalidated the record nor flagged a slip");
    end
    bench.check(bench.invalid_records[CH_A] == invalid_a, "channel A lost records while B stopped");
    bench.sb.restart_numbering(CH_B);
    bench.resync();
    bench.run_records(3, 3, 300000.0);
    bench.check(bench.invalid_records[CH_A] == invalid_a, "channel A lost records across the resync");
    bench.expect_counter(CH_A, CH_RECLOG_DROPPED, 0, "RECLOG_DROPPED");
    finish();
  endtask

  // SYNC latched one sample late by ADC B must not pass unnoticed
  task automatic test_slip();
    logic [31:0] value;
    standard_start(896);
    bench.run_records(2, 2, 300000.0);
    bench.check(adc_a.ramp_of(adc_a.epoch_count - 1) == adc_b.ramp_of(adc_b.epoch_count - 1),
          "ADC models latched the aligned SYNC on different samples");
    bench.expect_register(REG_SLIP, 32'h1, 32'h0, "SLIP after an aligned SYNC");
    adc_b.late_latch = 1;
    bench.resync();
    bench.run_records(3, 3, 300000.0);
    bench.check(adc_b.ramp_of(adc_b.epoch_count - 1) == adc_a.ramp_of(adc_a.epoch_count - 1) + 1,
          "ADC B did not latch one sample late");
    bench.read_register(REG_SLIP, value);
    bench.check(value[0] || bench.slip_records[CH_A] + bench.slip_records[CH_B] > 0, "one-sample SYNC slip between the ADCs not flagged");
    finish();
  endtask

  // eye rotations m = 43 to 63 on a two-tap DFE channel
  task automatic test_eye_rotation();
    adc_a.set_signal(PRBS7, 4.0, 60.0, 3.0, 1.0);
    adc_b.set_signal(PRBS7, 4.0, 60.0, 3.0, 1.0);
    bench.bring_up();
    bench.records_enable(CH_B, 0);
    bench.channel_write(CH_A, CH_DFE1, 32'(16'(11 * 32)));
    bench.channel_write(CH_A, CH_DFE2, 32'(16'(4 * 32)));
    bench.channel_write(CH_A, CH_FFE_POST, 32'(16'(-300)));
    bench.configure(CH_A, BLOCKS, 2500, ui_of(4.0));
    bench.channel_write(CH_A, CH_EYE_RECORDS, 32'd43);
    bench.channel_write(CH_A, CH_SETTLE, 32'd8);
    bench.commit(CH_A);
    bench.settle_generation(CH_A);
    bench.resync();
    bench.run_records(43, 0, 1500000.0);
    bench.sweep_and_check(CH_A, CHUNKS);
    while (bench.sb.last_record[CH_A] < 63 && bench.failures + bench.sb.errors == 0) bench.run_records(1, 0, 100000.0);
    bench.commit(CH_A);
    bench.sweep_and_check(CH_A, CHUNKS | 32'h8000_0001);
    finish();
  endtask

  // long unit intervals at several alignments of the UI grid to the blocks
  task automatic test_low_rate(real bit_ns, int blocks);
    real shift [4] = '{0.0, 3.3, 11.7, 27.1};
    signal_both(PRBS7, bit_ns, 70.0, bit_ns / 8.0, 1.0);
    bench.bring_up();
    bench.start_channels(blocks, INTERVAL, ui_of(bit_ns), 8, 4);
    foreach (shift[i]) begin
      adc_a.bit_start_ns += shift[i];
      adc_b.bit_start_ns += shift[i] * 0.5;
      bench.run_records(2, 2, 300000.0);
    end
    bench.sweep_and_check(CH_A, CHUNKS);
    bench.no_losses();
    finish();
  endtask

  // new FFE taps mid-exposure: the closing sweep keeps generations apart
  task automatic test_settings_change();
    logic [31:0] value;
    int records;
    bit ok;
    standard_start(6);
    bench.run_records(3, 3, 300000.0);
    bench.free_store(CH_A);
    bench.sweep_and_check(CH_A, CHUNKS);
    bench.channel_write(CH_A, CH_FFE_PRE, 32'(16'(-200)));
    bench.channel_write(CH_A, CH_FFE_MAIN, 32'h0000_1200);
    bench.channel_write(CH_A, CH_FFE_POST, 32'(16'(-500)));
    bench.commit(CH_A);

    // stores that were due drops_start the commit come first, the closing sweep last
    for (int i = 0; i < 4; i++) begin
      bench.channel_read(CH_A, CH_COMMIT, value);
      if (!value[0]) break;
      bench.wait_store(CH_A, STORE_FULL, 1000000.0, ok);
      bench.check(ok, "closing sweep did not fill the store");
      if (!ok) break;
      bench.check_sweep(CH_A, CHUNKS, 1, records);
      bench.release_store(CH_A);
      bench.run_records(1, 1, 300000.0);
    end
    bench.channel_read(CH_A, CH_COMMIT, value);
    bench.check(value[31:16] == 16'd2 && !value[0], $sformatf("COMMIT reads %h after the closing sweep", value));
    bench.sweep_and_check(CH_A, CHUNKS);
    bench.channel_read(CH_A, CH_RECORDS_UNBINNED, value);
    $display("records unbinned during the closing sweep: %0d", value);
    bench.sweep_and_check(CH_B, CHUNKS);
    bench.no_losses();
    finish();
  endtask

  // every full store read and released until none is due, with the records stopped
  task automatic drain_sweeps(int channel);
    logic [31:0] value;
    int records;
    for (int i = 0; i < 8; i++) begin
      bench.channel_read(channel, CH_ENGINE_STATUS, value);
      if (value[1:0] == 2'(STORE_FREE) && !value[2]) return;
      if (value[1:0] == 2'(STORE_FULL)) begin
        bench.check_sweep(channel, CHUNKS, 1, records);
        bench.release_store(channel);
      end
      #(20000.0);
    end
    bench.check(0, $sformatf("channel %s: sweeps still due with the records stopped, ENGINE_STATUS %h", name_of(channel), value));
  endtask

`ifndef TB_GATE
  // generation state at the first take of channel A after the call
  task automatic first_take_a(input real limit_ns, output longint record, output bit closing_running, output bit closing_done);
    real end_ns;
    end_ns = $realtime + limit_ns;
    record = -1;
    while (record < 0 && $realtime < end_ns) begin
      @(posedge dut.clk_engine);
      #0.001;
      if (dut.u_channel_a.u_engine.record_taken === 1'b1) begin
        record = longint'(dut.u_channel_a.u_engine.record_number);
        closing_running = dut.u_channel_a.u_engine.sweep_active && dut.u_channel_a.u_engine.sweep_closing;
        closing_done = dut.u_channel_a.u_engine.pending && dut.u_channel_a.u_engine.closing_seen;
      end
    end
  endtask
`endif

  // A COMMIT with the records of A stopped: its closing sweep completes and the store is freed
  // before a record arrives, so a second closing sweep starts with the generation still pending,
  // and the first record, taken during it, switches the generation unbinned. A second COMMIT,
  // written while the store is held, must then wait for a closing sweep of its own, so its
  // records keep the old generation and no eye exposure mixes the two.
  task automatic test_eye_closing_again();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    logic [31:0] value;
    longint again;
    longint after_commit;
    int generation;
    int records;
    bit closing_running;
    bit closing_done;
    bit ok;
    default_signal();
    bench.bring_up();
    bench.records_enable(CH_B, 0);
    bench.configure(CH_A, BLOCKS, 2500, ui_of(4.0));
    bench.channel_write(CH_A, CH_EYE_RECORDS, 32'd4);
    bench.channel_write(CH_A, CH_SETTLE, 32'd16);
    bench.commit(CH_A);
    bench.settle_generation(CH_A);
    bench.resync();
    bench.run_records(6, 0, 400000.0);
    bench.channel_read(CH_A, CH_COMMIT, value);
    generation = int'(value[31:16]);

    // records stopped and every due sweep read, so the closing sweep starts at the COMMIT
    bench.records_enable(CH_A, 0);
    #(30000.0);
    bench.drain_both();
    drain_sweeps(CH_A);
    bench.channel_write(CH_A, CH_FFE_POST, 32'(16'(-300)));
    bench.commit(CH_A);
    bench.wait_store(CH_A, STORE_FULL, 200000.0, ok);
    bench.check(ok, "channel A: the closing sweep did not fill the store");
    bench.expect_register(base(CH_A) + CH_ENGINE_STATUS, 32'hF, 32'hE, "ENGINE_STATUS after the closing sweep, generation pending");
    bench.check_sweep(CH_A, CHUNKS, 1, records);

    // the store freed with no record waiting: the second closing sweep starts, then records
    fork
      first_take_a(400000.0, again, closing_running, closing_done);
      begin
        bench.release_store(CH_A);
        bench.records_enable(CH_A, 1);
      end
    join
    $display("[%0t] channel A: first record %0d taken with closing sweep running %0d, closing sweep done %0d", $realtime,
             again, closing_running, closing_done);
    bench.check(again >= 0 && closing_running && closing_done,
                $sformatf("channel A: record %0d taken with closing sweep running %0d and done %0d, both intended",
                          again, closing_running, closing_done));
    bench.wait_store(CH_A, STORE_FULL, 400000.0, ok);
    bench.check(ok, "channel A: the second closing sweep did not fill the store");
    while (bench.sb.last_record[CH_A] < again + 1 && bench.failures + bench.sb.errors == 0) bench.run_records(1, 0, 100000.0);
    bench.check(bench.entries[CH_A].exists(int'(again)) && int'(bench.entries[CH_A][int'(again)][2][31:16]) == generation + 1
                && !bench.entries[CH_A][int'(again)][3][8],
                $sformatf("channel A: record %0d is not an unbinned record of generation %0d", again, generation + 1));
    bench.expect_register(base(CH_A) + CH_COMMIT, 32'hFFFF_0001, {16'(generation + 1), 16'h0}, "COMMIT after the second closing sweep");
    bench.check_sweep(CH_A, CHUNKS, 1, records);

    // second COMMIT with the store still held: its records keep the old generation and are binned
    bench.run_records(3, 0, 300000.0);
    bench.channel_write(CH_A, CH_FFE_POST, 32'(16'(-500)));
    bench.commit(CH_A);
    first_take_a(100000.0, after_commit, closing_running, closing_done);
    bench.check(after_commit >= 0 && !closing_running, $sformatf("channel A: first take after the second COMMIT, record %0d, %s",
                                                                 after_commit, "not seen with the closing sweep waiting"));
    while (bench.sb.last_record[CH_A] < after_commit + 2 && bench.failures + bench.sb.errors == 0) bench.run_records(1, 0, 100000.0);
    for (longint r = after_commit; r <= after_commit + 2; r++)
      bench.check(bench.entries[CH_A].exists(int'(r)) && int'(bench.entries[CH_A][int'(r)][2][31:16]) == generation + 1
                  && bench.entries[CH_A][int'(r)][3][8],
                  $sformatf("channel A: record %0d after the second COMMIT is of generation %0d binned %0d, %s %0d", r,
                            bench.entries[CH_A].exists(int'(r)) ? int'(bench.entries[CH_A][int'(r)][2][31:16]) : -1,
                            bench.entries[CH_A].exists(int'(r)) ? int'(bench.entries[CH_A][int'(r)][3][8]) : -1,
                            "before a closing sweep of its own; a binned record of generation", generation + 1));
    bench.expect_register(base(CH_A) + CH_COMMIT, 32'hFFFF_0001, {16'(generation + 1), 16'h1}, "COMMIT with the store held");

    // the closing sweep of the second COMMIT holds the records binned before it, then the new generation
    bench.release_store(CH_A);
    bench.wait_store(CH_A, STORE_FULL, 400000.0, ok);
    bench.check(ok, "channel A: the closing sweep of the second COMMIT did not fill the store");
    bench.check_sweep(CH_A, CHUNKS, 1, records);
    bench.check(records > 0, "channel A: the closing sweep of the second COMMIT holds no binned record");
    bench.release_store(CH_A);
    bench.sweep_and_check(CH_A, CHUNKS);
    bench.expect_register(base(CH_A) + CH_COMMIT, 32'hFFFF_0001, {16'(generation + 2), 16'h0}, "COMMIT after the second generation");
    finish();
`endif
  endtask

  // restarts of ADC B at every phase of its forwarded clock, so some land on the other CLKDIVF phase
  task automatic test_clock_restart();
    int phases [4] = '{1, 2, 4, 7};
    standard_start(896);
    bench.run_records(2, 2, 300000.0);
    foreach (phases[i]) begin
      adc_b.stop_clock(120.0, phases[i]);
      #(30000.0);
      bench.drain_both();
      bench.sb.restart_numbering(CH_B);
      bench.resync();
      bench.run_records(2, 2, 300000.0);
      bench.check(adc_a.ramp_of(adc_a.epoch_count - 1) == adc_b.ramp_of(adc_b.epoch_count - 1),
            "channels do not start records on the same sample after a restart");
    end
    finish();
  endtask

  // crossings of a selected 1010 record at 250 Mb/s + 0.5 %
  task automatic test_timestamps();
    logic [31:0] value;
    logic [31:0] record;
    words_t words;
    int status;
    real end_ns;
    int blocks;
    blocks = $test$plusargs("full_length") ? 3072 : BLOCKS;
    signal_both(CLOCK, 4.0 / 1.005, 70.0, 1.0, 1.0);
    bench.bring_up();
    if ($test$plusargs("mask")) full_mask_setup();
    bench.start_channels(blocks, INTERVAL, ui_of(4.0 / 1.005), 896, 16);
    bench.run_records(2, 2, 300000.0);
    bench.channel_write(CH_A, CH_TS_SELECT, 32'h1);
    end_ns = $realtime + 200000.0;
    value = '0;
    while (!value[14] && $realtime < end_ns) begin
      #(2000.0);
      bench.drain_logs(CH_B);
      bench.channel_read(CH_A, CH_TS_STATUS, value);
    end
    bench.check(value[14] && !value[13], $sformatf("TS_STATUS %h", value));
    $display("%0d crossings stored from a %0d-sample record", value[12:0], 8 * blocks);
    bench.channel_read(CH_A, CH_TS_RECORD, record);

    // the record logs are served between the parts of the read, which takes about 4.7 ms at
    // full length and would otherwise overflow both logs
    words = {};
    for (int first = 0; first < 2 * int'(value[12:0]); first += MAX_WORDS) begin
      words_t part;
      int count;
      count = 2 * int'(value[12:0]) - first;
      if (count > MAX_WORDS) count = MAX_WORDS;
      host.read(STORE_A_BASE + TIMESTAMP_OFFSET + 32'(4 * first), count, part, status);
      bench.check(status == ST_DONE, $sformatf("timestamp read at word %0d: status %0d", first, status));
      foreach (part[i]) words.push_back(part[i]);
      bench.drain_both();
    end
    bench.sb.expect_timestamps(CH_A, int'(record), int'(value[12:0]), words);
    bench.run_records(2, 2, 300000.0);
    bench.check(bench.flag_count[CH_A][9] == 1, $sformatf("%0d records flagged with timestamps", bench.flag_count[CH_A][9]));
    // Exposure 0 stays frozen until here, while the next exposure stores into its own bank.
    if ($test$plusargs("mask")) begin
      full_mask_first();
      full_mask_close();
      full_mask_last_stored();
    end
    for (int channel = 0; channel < 2; channel++) bench.expect_counter(channel, CH_RECLOG_DROPPED, 0, "RECLOG_DROPPED");
    finish();
  endtask

  // raw samples of one record copied into the store while both buffers stay in service
  task automatic test_snapshot();
    words_t words;
    int status;
    bit ok;
    standard_start(896);
    bench.run_records(2, 2, 300000.0);
    bench.free_store(CH_A);
    bench.channel_write(CH_A, CH_ENGINE_CTRL, 32'h3);
    bench.wait_store(CH_A, STORE_SNAPSHOT, 200000.0, ok);
    bench.check(ok, "no snapshot in the store");
    bench.drain_both();
    host.read(STORE_A_BASE, 4 * BLOCKS, words, status);
    bench.check(status == ST_DONE, $sformatf("snapshot read: status %0d", status));
    bench.check(bench.snapshot_record >= 0 && bench.snapshot_samples.size() == 8 * BLOCKS, "no record flagged with the snapshot");
    if (bench.snapshot_samples.size() == 8 * BLOCKS && words.size() == 4 * BLOCKS)
      for (int w = 0; w < 4 * BLOCKS; w++)
        if (words[w] != {16'h0, 8'(bench.snapshot_samples[2 * w + 1]), 8'(bench.snapshot_samples[2 * w])}) begin
          bench.check(0, $sformatf("snapshot word %0d is %h", w, words[w]));
          break;
        end
    bench.release_store(CH_A);
    bench.run_records(3, 3, 300000.0);
    bench.no_losses();
    finish();
  endtask

  // Channel A alone with EYE_RECORDS at 896, so that only a new generation makes a sweep due.
  // The store of a closing sweep stays held across the switch to its generation, and a COMMIT
  // written after the switch, with the records stopped, must count a sweep that waits.
  task automatic test_sweep_waits_after_switch();
    logic [31:0] value;
    logic [31:0] waits;
    int generation;
    int records;
    bit ok;
    default_signal();
    bench.bring_up();
    bench.records_enable(CH_B, 0);
    bench.configure(CH_A, BLOCKS, INTERVAL, ui_of(4.0));
    bench.channel_write(CH_A, CH_EYE_RECORDS, 32'd896);
    bench.channel_write(CH_A, CH_SETTLE, 32'd16);
    bench.commit(CH_A);
    bench.settle_generation(CH_A);
    bench.resync();
    bench.run_records(3, 0, 300000.0);
    bench.free_store(CH_A);
    bench.channel_read(CH_A, CH_COMMIT, value);
    generation = int'(value[31:16]);

    // COMMIT with records running; its closing sweep fills the store, which stays held
    bench.channel_write(CH_A, CH_FFE_POST, 32'(16'(-300)));
    bench.commit(CH_A);
    bench.wait_store(CH_A, STORE_FULL, 200000.0, ok);
    bench.check(ok, "channel A: the closing sweep did not fill the store");
    for (int i = 0; i < 4 && bench.sb.previous_generation[CH_A] != generation + 1; i++) bench.run_records(1, 0, 100000.0);
    bench.check(bench.sb.previous_generation[CH_A] == generation + 1,
                $sformatf("channel A: records of generation %0d with the closing sweep's store held, %0d expected",
                          bench.sb.previous_generation[CH_A], generation + 1));
    bench.run_records(2, 0, 200000.0);
    bench.expect_register(base(CH_A) + CH_ENGINE_STATUS, 32'hF, 32'h2, "ENGINE_STATUS after the switch, store held");

    // records stopped, then a COMMIT with the store still held
    bench.records_enable(CH_A, 0);
    #(30000.0);
    bench.drain_both();
    bench.channel_read(CH_A, CH_SWEEP_WAITS, waits);
    bench.channel_write(CH_A, CH_FFE_POST, 32'(16'(-500)));
    bench.commit(CH_A);
    bench.channel_read(CH_A, CH_ENGINE_STATUS, value);
    $display("[%0t] channel A: ENGINE_STATUS %h, SWEEP_WAITS %0d before the COMMIT", $realtime, value, waits);
    bench.check(value[3:0] == 4'hE, $sformatf("channel A: ENGINE_STATUS %h after the COMMIT, sweep due and store held expected", value));
    bench.expect_counter(CH_A, CH_SWEEP_WAITS, waits + 32'd1, "SWEEP_WAITS after a COMMIT with the store held");

    // the held store, then the closing sweep of the second COMMIT at the release
    bench.check_sweep(CH_A, CHUNKS, 1, records);
    bench.check(records > 0, "channel A: the held store holds no binned record");
    bench.release_store(CH_A);
    bench.wait_store(CH_A, STORE_FULL, 200000.0, ok);
    bench.check(ok, "channel A: the waiting closing sweep did not fill the store");
    bench.check_sweep(CH_A, CHUNKS, 1, records);
    bench.check(records > 0, "channel A: the closing sweep of the second COMMIT holds no binned record");
    bench.release_store(CH_A);
    bench.records_enable(CH_A, 1);
    for (int i = 0; i < 4 && bench.sb.previous_generation[CH_A] != generation + 2; i++) bench.run_records(1, 0, 100000.0);
    bench.check(bench.sb.previous_generation[CH_A] == generation + 2,
                $sformatf("channel A: records of generation %0d after the second closing sweep, %0d expected",
                          bench.sb.previous_generation[CH_A], generation + 2));
    bench.expect_counter(CH_A, CH_RECLOG_DROPPED, 0, "RECLOG_DROPPED");
    finish();
  endtask

  // the channel's time base as a store release is sent and as it is answered
  longint released_from = 0;
  longint released_to = 0;

  task automatic release_store_timed(int channel);
    released_from = timebase_now(channel);
    bench.release_store(channel);
    released_to = timebase_now(channel);
  endtask

  // Channel A alone, records of 32 blocks every 5,000 and EYE_RECORDS 1, so a sweep is due after
  // every record. The snapshot request is set while the store is held, and the host releases
  // every full store at once. The first record that starts after the first release must take
  // the snapshot, and the sweep that was due at that release runs after the snapshot is
  // released, counted once in SWEEP_WAITS.
  task automatic test_snapshot_with_sweeps();
    localparam int SHORT = 32;
    logic [31:0] value;
    logic [31:0] sweeps;
    logic [31:0] waits;
    words_t words;
    longint record;
    longint first_end;
    longint snapshot_end;
    int releases;
    int records;
    int status;
    bit ok;
    default_signal();
    bench.bring_up();
    bench.records_enable(CH_B, 0);
    bench.configure(CH_A, SHORT, INTERVAL, ui_of(4.0));
    bench.channel_write(CH_A, CH_EYE_RECORDS, 32'd1);
    bench.channel_write(CH_A, CH_SETTLE, 32'd16);
    bench.commit(CH_A);
    bench.settle_generation(CH_A);
    bench.resync();
    bench.run_records(1, 0, 200000.0);
    bench.free_store(CH_A);
    bench.wait_store(CH_A, STORE_FULL, 200000.0, ok);
    bench.check(ok, "channel A: no sweep filled the store after the first record");
    bench.channel_write(CH_A, CH_ENGINE_CTRL, 32'h3);

    // every full store released at once, until a record takes the snapshot
    releases = 0;
    value = '0;
    while (releases < 10 && bench.failures + bench.sb.errors == 0) begin
      bench.channel_read(CH_A, CH_ENGINE_STATUS, value);
      if (value[1:0] == 2'(STORE_SNAPSHOT)) break;
      if (value[1:0] == 2'(STORE_FULL)) begin
        // the first release waits for a record to make the next sweep due, which is then counted
        for (int i = 0; i < 50 && releases == 0 && !value[2]; i++) begin
          #(2000.0);
          bench.drain_both();
          bench.channel_read(CH_A, CH_ENGINE_STATUS, value);
        end
        if (releases == 0) begin
          bench.check(value[2], $sformatf("channel A: ENGINE_STATUS %h, no sweep due with the store held", value));
          bench.channel_read(CH_A, CH_SWEEPS_DONE, sweeps);
          bench.channel_read(CH_A, CH_SWEEP_WAITS, waits);
        end
        release_store_timed(CH_A);
        bench.sb.lost_exposures(CH_A);
        releases++;
        $display("[%0t] channel A: store released (%0d), time base %0d to %0d", $realtime, releases, released_from,
                 released_to);
      end
      bench.drain_both();
      #(2000.0);
    end
    if (value[1:0] != 2'(STORE_SNAPSHOT)) begin
      bench.channel_read(CH_A, CH_ENGINE_CTRL, value);
      bench.check(0, $sformatf("channel A: no record took the snapshot after %0d releases, ENGINE_CTRL %h", releases, value));
      finish();
      return;
    end
    bench.check(releases == 1, $sformatf("channel A: the snapshot taken after %0d releases, after the first expected", releases));
    bench.expect_register(base(CH_A) + CH_ENGINE_CTRL, 32'h3, 32'h1, "ENGINE_CTRL once the snapshot is taken");

    // the snapshot record is the first to end after the release
    for (int i = 0; i < 50 && bench.snapshot_record < 0; i++) bench.run_records(1, 0, 100000.0);
    record = bench.snapshot_record;
    bench.check(record > 0 && bench.entries[CH_A].exists(int'(record)) && bench.entries[CH_A].exists(int'(record - 1)),
                $sformatf("channel A: snapshot record %0d or the one before it not logged", record));
    if (record > 0 && bench.entries[CH_A].exists(int'(record)) && bench.entries[CH_A].exists(int'(record - 1))) begin
      first_end = longint'({bench.entries[CH_A][int'(record - 1)][2][15:0], bench.entries[CH_A][int'(record - 1)][1]})
                  + 8 * SHORT;
      snapshot_end = longint'({bench.entries[CH_A][int'(record)][2][15:0], bench.entries[CH_A][int'(record)][1]})
                     + 8 * SHORT;
      $display("[%0t] channel A: snapshot of record %0d, which ends at %0d, record %0d at %0d", $realtime, record,
               snapshot_end, record - 1, first_end);
      bench.check(first_end < released_to && snapshot_end > released_from,
                  $sformatf("channel A: snapshot of record %0d, not of the first record to end after the release", record));
    end

    // the due sweep waits for the snapshot
    bench.channel_read(CH_A, CH_ENGINE_STATUS, value);
    bench.check(value[2:0] == 3'b111, $sformatf("channel A: ENGINE_STATUS %h with the snapshot held, a sweep due expected", value));
    bench.expect_counter(CH_A, CH_SWEEPS_DONE, sweeps, "SWEEPS_DONE with the snapshot held");
    bench.expect_counter(CH_A, CH_SWEEP_WAITS, waits, "SWEEP_WAITS with the snapshot held, the sweep due since the first release");
    host.read(STORE_A_BASE, 4 * SHORT, words, status);
    bench.check(status == ST_DONE, $sformatf("snapshot read: status %0d", status));
    bench.check(bench.snapshot_samples.size() == 8 * SHORT, "channel A: no samples of the snapshot record");
    if (bench.snapshot_samples.size() == 8 * SHORT && words.size() == 4 * SHORT)
      for (int w = 0; w < 4 * SHORT; w++)
        if (words[w] != {16'h0, 8'(bench.snapshot_samples[2 * w + 1]), 8'(bench.snapshot_samples[2 * w])}) begin
          bench.check(0, $sformatf("snapshot word %0d is %h", w, words[w]));
          break;
        end

    // the sweep runs once the snapshot is released
    bench.release_store(CH_A);
    bench.wait_store(CH_A, STORE_FULL, 200000.0, ok);
    bench.check(ok, "channel A: the due sweep did not run after the snapshot was released");
    bench.expect_counter(CH_A, CH_SWEEPS_DONE, sweeps + 32'd1, "SWEEPS_DONE after the snapshot");
    bench.check_sweep(CH_A, CHUNKS, 1, records);
    bench.check(records > 0, "channel A: the sweep after the snapshot holds no binned record");
    bench.release_store(CH_A);
    bench.expect_counter(CH_A, CH_RECLOG_DROPPED, 0, "RECLOG_DROPPED");
    bench.expect_counter(CH_A, CH_SKIP_NO_BUFFER, 0, "SKIP_NO_BUFFER");
    finish();
  endtask

  // one command through the flash port; a refused start ends with a bus error
  task automatic flash_command(input logic [7:0] opcode, input int sent, input int received, input bit with_address,
                               input logic [23:0] address, output int status);
    logic [31:0] value;
    int write_status;
    if (with_address) bench.write_register(REG_FLASH_DATA, {8'h0, address});
    host.write1(REG_FLASH_CTRL, (32'h1 << 31) | (32'(with_address) << 28) | (32'(received) << 18)
                | (32'(sent) << 8) | 32'(opcode), status);
    value = 32'h1;
    for (int i = 0; i < 100 && value[0]; i++) begin
      #(2000.0);
      host.read1(REG_FLASH_STATUS, value, write_status);
    end
    bench.check(!value[0], $sformatf("flash command %h still busy after 200 us", opcode));
    bench.check(value[1] == (status != ST_DONE), $sformatf("FLASH_STATUS %h after a start with status %0d", value, status));
  endtask

  task automatic flash_wait_ready();
    words_t words;
    int status;
    for (int i = 0; i < 50; i++) begin
      flash_command(8'h05, 0, 1, 0, 24'h0, status);
      host.read(REG_FLASH_BUFFER, 1, words, status);
      if (status == ST_DONE && words.size() == 1 && !words[0][24]) return;
      #(5000.0);
    end
    bench.check(0, "flash stays busy");
  endtask

  // identification, erase, program and read back in the update region; the golden region is refused
  task automatic test_flash();
    words_t words;
    words_t page;
    int status;
    bench.bring_up();

    flash_command(8'h9F, 0, 3, 0, 24'h0, status);
    bench.check(status == ST_DONE, $sformatf("identification read gives status %0d", status));
    host.read(REG_FLASH_BUFFER, 1, words, status);
    bench.check(status == ST_DONE && words.size() == 1 && words[0] == 32'h5D40_1800,
                $sformatf("identification reads %h", words.size() > 0 ? words[0] : 32'h0));

    flash_command(8'h06, 0, 0, 0, 24'h0, status);
    flash_command(8'hD8, 0, 0, 1, 24'h01_0000, status);
    bench.check(status == ST_DONE, $sformatf("block erase in the update region gives status %0d", status));
    flash_wait_ready();

    for (int w = 0; w < 64; w++) page.push_back(32'h5DA0_0000 ^ (32'(w) * 32'h0101_0101));
    host.write(REG_FLASH_BUFFER, page, status);
    bench.check(status == ST_DONE, $sformatf("buffer write gives status %0d", status));
    flash_command(8'h06, 0, 0, 0, 24'h0, status);
    flash_command(8'h02, 256, 0, 1, 24'h01_0100, status);
    bench.check(status == ST_DONE, $sformatf("page program in the update region gives status %0d", status));
    flash_wait_ready();
    bench.check(flash.programs == 1 && flash.erases == 1, "erase or program did not reach the flash");

    flash_command(8'h03, 0, 256, 1, 24'h01_0100, status);
    host.read(REG_FLASH_BUFFER, 64, words, status);
    bench.check(status == ST_DONE && words.size() == 64, "read-back of the buffer failed");
    foreach (page[i])
      if (i < words.size() && words[i] != page[i]) begin
        bench.check(0, $sformatf("flash word %0d reads back %h, written %h", i, words[i], page[i]));
        break;
      end

    // starts the port must refuse
    flash_command(8'h02, 256, 0, 1, 24'h80_0000, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("page program in the golden region gives status %0d", status));
    flash_command(8'hD8, 0, 0, 1, 24'hFF_0000, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("block erase in the golden region gives status %0d", status));
    flash_command(8'hC7, 0, 0, 0, 24'h0, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("chip erase gives status %0d", status));
    flash_command(8'h01, 1, 0, 0, 24'h0, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("status register write gives status %0d", status));
    flash_command(8'h02, 0, 0, 1, 24'h01_0000, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("page program of no bytes gives status %0d", status));
    bench.check(flash.golden_writes == 0 && flash.refused_opcodes == 0,
                $sformatf("flash saw %0d golden-region writes and %0d refused opcodes", flash.golden_writes, flash.refused_opcodes));
    bench.check(flash.writes_while_busy == 0, "a command reached the flash while it was busy");
    finish();
  endtask

  // full-length records at 25,000 records/s on both channels, with a full store read by a slow host
  task automatic test_full_rate();
    logic [31:0] processed [2][2];
    logic [31:0] started [2][2];
    real start_ns;
    real rate [2];
    default_signal();
    bench.bring_up();
    if ($test$plusargs("mask")) full_mask_setup();
    bench.start_channels(3072, 5000, ui_of(4.0), 24, 64);
    bench.run_records(2, 2, 400000.0);
    bench.free_store(CH_A);
    bench.free_store(CH_B);
    start_ns = $realtime;
    for (int channel = 0; channel < 2; channel++) begin
      bench.channel_read(channel, CH_RECORDS_PROCESSED, processed[channel][0]);
      bench.channel_read(channel, CH_RECORDS_STARTED, started[channel][0]);
    end
    bench.run_records(50, 50, 3000000.0);
    for (int channel = 0; channel < 2; channel++) begin
      bench.channel_read(channel, CH_RECORDS_PROCESSED, processed[channel][1]);
      bench.channel_read(channel, CH_RECORDS_STARTED, started[channel][1]);
      rate[channel] = real'(processed[channel][1] - processed[channel][0]) / (($realtime - start_ns) * 1.0e-9);
      $display("channel %s: %0d records started and %0d processed in %0.1f us, %0.0f records/s", name_of(channel),
               started[channel][1] - started[channel][0], processed[channel][1] - processed[channel][0],
               ($realtime - start_ns) / 1000.0, rate[channel]);
      bench.check(rate[channel] > 24000.0, $sformatf("channel %s processes %0.0f records/s", name_of(channel), rate[channel]));
    end
    bench.sweep_and_check(CH_A, 32'hFFFF_FFFF);
    if ($test$plusargs("mask")) full_mask_check();
    bench.no_losses();
    for (int channel = 0; channel < 2; channel++) bench.expect_counter(channel, CH_RECORDS_SKIPPED, 0, "RECORDS_SKIPPED");
    finish();
  endtask

  // the device epoch, from the error answer to a request with another epoch
  task automatic learn_epoch(output logic [15:0] epoch, output bit ok);
    words_t none;
    tb_host::Response answers [$];
    host.send_request(OP_READ, host.epoch ^ 16'h8000, 16'h0, REG_ID, 1, none);
    host.collect(6000.0, answers);
    ok = answers.size() == 1 && answers[0].status == ST_EPOCH;
    epoch = ok ? answers[0].epoch : 16'h0;
  endtask

  function automatic int answers_to(tb_host::Response answers [$], logic [15:0] number, int status);
    int n;
    n = 0;
    foreach (answers[i]) if (answers[i].number == number && (status < 0 || answers[i].status == status)) n++;
    return n;
  endfunction

  // the counterexamples of the transport models, run through the pins
  task automatic test_transport_cases();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    tb_host::Response answers [$];
    words_t none;
    words_t data;
    words_t result;
    bytes_t held;
    logic [15:0] e;
    logic [15:0] number;
    logic [31:0] value;
    int status;
    int transfers;
    int outcome [3];
    bit ok;
    bench.bring_up();

    // T1, duplicate session-open
    learn_epoch(e, ok);
    number = host.next_sequence;
    host.send_request(OP_OPEN, e, number, 32'h0, 0, none);
    host.send_request(OP_OPEN, e, number, 32'h0, 0, none);
    host.collect(20000.0, answers);
    bench.check(answers.size() == 2 && answers[0].status == ST_DONE && answers[0].epoch == e + 16'd1
                && answers[1].status == ST_EPOCH && answers[1].epoch == e + 16'd1,
                $sformatf("T1: %0d answers to a duplicated session-open", answers.size()));
    host.epoch = e + 16'd1;
    host.next_sequence = number + 16'd1;
    bench.expect_register(REG_EPOCH, 32'hFFFF, {16'h0, e + 16'd1}, "T1 EPOCH");

    // T2, session-open copies from before a transport reset
    host.tries = 1;
    host.write1(REG_RESET_PULSE, 32'h100, status);
    host.tries = 4;
    host.send_request(OP_OPEN, e, number, 32'h0, 0, none);
    host.send_request(OP_OPEN, e + 16'd1, number, 32'h0, 0, none);
    host.send_request(OP_READ, e + 16'd2, number + 16'd5, REG_ID, 1, none);
    host.collect(20000.0, answers);
    bench.check(answers.size() == 3 && answers[0].status == ST_EPOCH && answers[1].status == ST_EPOCH
                && answers[2].status == ST_NOT_OPEN && answers[0].epoch == e + 16'd2,
                "T2: stale session-open copies or a request in the closed session were not refused");
    host.open_session(ok);
    bench.check(ok, "session-open after T2 failed");

    // T3, a retry is answered from the cache with no bus transfer
    bench.write_register(REG_SCRATCH, 32'h7777_0003);
    host.read(REG_SCRATCH, 1, result, status);
    held = host.last_request;
    transfers = bus_transfers;
    host.last_request = held;
    host.replay_last(data, status, e);
    bench.check(status == ST_DONE && data.size() == 1 && data[0] == 32'h7777_0003 && bus_transfers == transfers,
                $sformatf("T3: retry gives status %0d after %0d bus transfers", status, bus_transfers - transfers));

    // T5, sequence number wrap
    host.next_sequence = 16'hFFFE;
    host.open_session(ok);
    bench.check(ok && host.next_sequence == 16'hFFFF, "T5: session-open with number 0xFFFE failed");
    host.read(REG_SCRATCH, 1, result, status);
    held = host.last_request;
    host.read(REG_SCRATCH, 1, result, status);
    bench.check(status == ST_DONE && host.next_sequence == 16'h0001, "T5: requests 0xFFFF and 0x0000 not executed");
    host.last_request = held;
    host.replay_last(data, status, e);
    bench.check(status == ST_SEQUENCE, $sformatf("T5: copy of 0xFFFF after 0x0000 gives status %0d", status));
    bench.check(host.last_detail[31:16] == 16'h0000 || status != ST_SEQUENCE, "T5: sequence error does not carry X = 0");

    // T6, retry of a long read while its response is on the line
    for (int i = 0; i < 128; i++) data.push_back(32'h6000_0000 + 32'(i));
    host.write(REG_FLASH_BUFFER, data, status);
    number = host.next_sequence;
    transfers = bus_transfers;
    host.send_request(OP_READ, host.epoch, number, REG_FLASH_BUFFER, 128, none);
    @(posedge rgmii_tx_ctl);
    host.send_request(OP_READ, host.epoch, number, REG_FLASH_BUFFER, 128, none);
    host.collect(30000.0, answers);
    bench.check(answers.size() == 2 && answers_to(answers, number, ST_DONE) == 2 && answers[0].data == answers[1].data
                && answers[0].data.size() == 128 && answers[0].data[127] == 32'h6000_007F && bus_transfers - transfers == 128,
                $sformatf("T6: %0d answers and %0d transfers for a read retried while it was sent", answers.size(),
                          bus_transfers - transfers));
    host.next_sequence = number + 16'd1;

    // T7, next request behind an 8-word response
    number = host.next_sequence;
    host.send_request(OP_READ, host.epoch, number, REG_FLASH_BUFFER, 8, none);
    host.send_request(OP_READ, host.epoch, number + 16'd1, REG_SCRATCH, 1, none);
    host.collect(20000.0, answers);
    bench.check(answers.size() == 2 && answers[0].number == number && answers[0].data.size() == 8
                && answers[0].data[7] == 32'h6000_0007 && answers[1].number == number + 16'd1 && answers[1].data.size() == 1,
                "T7: responses out of order or damaged");
    host.next_sequence = number + 16'd2;

    // T8, a datagram arriving while a write waits for the slower engine bridge
    number = host.next_sequence;
    data = '{32'h0000_0123, 32'h0000_0456};
    host.send_request(OP_WRITE, host.epoch, number, base(CH_B) + CH_DFE1, 2, data);
    data = '{32'h0000_0789, 32'h0000_0ABC};
    host.send_request(OP_WRITE, host.epoch, number + 16'd1, base(CH_B) + CH_SLICER, 2, data);
    host.collect(20000.0, answers);
    host.next_sequence = number + 16'd2;
    bench.check(answers_to(answers, number, ST_DONE) == 1 && answers_to(answers, number + 16'd1, ST_DONE) == 1,
                "T8: back-to-back writes not both executed");
    host.read(base(CH_B) + CH_DFE1, 2, result, status);
    bench.check(result.size() == 2 && result[0] == 32'h123 && result[1] == 32'h456, "T8: first write lost its data");
    host.read(base(CH_B) + CH_SLICER, 2, result, status);
    bench.check(result.size() == 2 && result[0] == 32'h789 && result[1] == 32'hABC, "T8: second write lost its data");
    data = '{32'h0, 32'h0};
    host.write(base(CH_B) + CH_DFE1, data, status);
    data = '{32'h0, RESET_AMPLITUDE};
    host.write(base(CH_B) + CH_SLICER, data, status);

    // T9, transport reset while a transfer of a read repeated is outstanding
    number = host.next_sequence;
    transfers = bus_transfers;
    host.send_request(OP_REPEAT, host.epoch, number, base(CH_B) + CH_RECORDS_PROCESSED, 2, none);
    wait (bus_transfers > transfers);
    pulse_transport_reset();
    host.collect(10000.0, answers);
    bench.check(answers_to(answers, number, -1) == 0, "T9: the abandoned request was answered");
    bench.check(bus_transfers - transfers <= 2, $sformatf("T9: %0d transfers after the reset", bus_transfers - transfers));
    host.open_session(ok);
    bench.check(ok, "T9: session-open after the reset failed");
    host.read_repeated(base(CH_B) + CH_RECORDS_PROCESSED, 2, result, status);
    bench.check(status == ST_DONE && result.size() == 2, "T9: read repeated after the reset failed");

    // T10, transport reset at every cycle offset from the first byte of a session-open to 40 cycles
    // after its last, so that the reset falls before the decision as well as after the launch
    outcome = '{0, 0, 0};
    for (int offset = 0; offset <= 56; offset++) begin
      learn_epoch(e, ok);
      bench.check(ok, $sformatf("T10: no epoch error before offset %0d", offset));
      number = 16'(offset * 3);
      fork
        host.send_request(OP_OPEN, e, number, 32'h0, 0, none);
        begin
          do @(posedge tb.dut.clk_control);
          while (!(tb.dut.u_host.u_transport.rx_valid && tb.dut.u_host.u_transport.rx_ready));
          repeat (offset) @(posedge tb.dut.clk_control);
          pulse_transport_reset();
        end
      join
      host.collect(6000.0, answers);
      learn_epoch(value[15:0], ok);
      if (host.trace) $display("T10 offset %0d: %0d answers, epoch %h after %h", offset, answers.size(), value[15:0], e);
      if (answers.size() == 1 && answers[0].status == ST_EPOCH) outcome[0]++;
      else if (answers.size() == 0 && value[15:0] == e + 16'd1) outcome[1]++;
      else if (answers.size() == 1 && answers[0].status == ST_DONE && answers[0].epoch == e + 16'd1 && value[15:0] == e + 16'd2)
        outcome[2]++;
      else
        bench.check(0, $sformatf("T10: offset %0d gives %0d answers and epoch %h after a session-open with %h",
                                 offset, answers.size(), value[15:0], e));
    end
    $display("T10 outcomes: %0d epoch errors, %0d unanswered, %0d executed", outcome[0], outcome[1], outcome[2]);
    bench.check(outcome[0] > 0 && outcome[1] > 0 && outcome[2] > 0, "T10: not every outcome of the sweep occurred");
    host.open_session(ok);
    bench.check(ok, "session-open after T10 failed");
    bench.expect_register(REG_EPOCH, 32'hFFFF, {16'h0, host.epoch}, "EPOCH after the transport cases");
    finish();
`endif
  endtask

  // transport case T4 at full size. The first epoch after power-on is taken from a free count,
  // which the bench forces near the top of its range until the transport's first release,
  // because reaching 0xFFFF by transport resets alone would take 65,000 of them.
  task automatic test_epoch_wrap();
`ifdef TB_GATE
    bench.check(0, "needs the RTL hierarchy, not run on the netlist");
    finish();
`else
    tb_host::Response answers [$];
    words_t none;
    words_t data;
    words_t result;
    bytes_t first_open;
    logic [15:0] e;
    logic [15:0] number;
    int status;
    bit ok;
    force dut.u_host.free_count = 16'hFFFB;
    bench.bring_up();
    release dut.u_host.free_count;
    first_open = host.udp(host.request(OP_OPEN, 16'hFFFB, host.next_sequence - 16'd2, 32'h0, 0, none), host.device_ip);
    bench.check(host.epoch == 16'hFFFC, $sformatf("first session-open gives epoch %h, the forced count FFFB plus 1 expected", host.epoch));

    // transport resets and session-opens bring E to 0xFFFF, each moving it by one
    for (int i = 0; i < 2; i++) begin
      host.tries = 1;
      host.write1(REG_RESET_PULSE, 32'h100, status);
      host.tries = 4;
      learn_epoch(e, ok);
      bench.check(ok && e == 16'hFFFD + 16'(2 * i), $sformatf("epoch %h after transport reset %0d, %h expected", e, i + 1,
                                                             16'hFFFD + 16'(2 * i)));
      host.epoch = e;
      if (i == 0) begin
        host.open_session(ok);
        bench.check(ok && host.epoch == 16'hFFFE, $sformatf("session-open gives epoch %h, FFFE expected", host.epoch));
      end
    end

    // the session-open with epoch 0xFFFF is answered with 0x0000
    number = host.next_sequence;
    host.send_request(OP_OPEN, 16'hFFFF, number, 32'h0, 0, none);
    host.collect(20000.0, answers);
    bench.check(answers.size() == 1 && answers[0].status == ST_DONE && answers[0].epoch == 16'h0000,
                $sformatf("T4: session-open with epoch FFFF: %0d answers, status %0d, epoch %h", answers.size(),
                          answers.size() > 0 ? answers[0].status : -1, answers.size() > 0 ? answers[0].epoch : 16'h0));
    host.epoch = 16'h0000;
    host.next_sequence = number + 16'd1;
    host.opened = 1;
    bench.expect_register(REG_EPOCH, 32'hFFFF, 32'h0, "T4: EPOCH after the wrap");

    // requests with epoch 0x0000 execute
    bench.write_register(REG_SCRATCH, 32'h0440_0000);
    bench.expect_register(REG_SCRATCH, '1, 32'h0440_0000, "T4: SCRATCH written with epoch 0");

    // a write and a session-open with epoch 0xFFFF are refused with an epoch error carrying 0x0000
    number = host.next_sequence;
    data = {32'h0440_FFFF};
    host.send_request(OP_WRITE, 16'hFFFF, number, REG_SCRATCH, 1, data);
    host.send_request(OP_OPEN, 16'hFFFF, number, 32'h0, 0, none);
    host.collect(20000.0, answers);
    bench.check(answers.size() == 2 && answers[0].status == ST_EPOCH && answers[0].epoch == 16'h0000
                && answers[1].status == ST_EPOCH && answers[1].epoch == 16'h0000,
                $sformatf("T4: %0d answers to a write and a session-open with epoch FFFF, two epoch errors with 0000 expected",
                          answers.size()));

    // the copy of the first session-open, with epoch 0xFFFB, is refused as well
    host.last_request = first_open;
    host.replay_last(result, status, e);
    bench.check(status == ST_EPOCH && e == 16'h0000, $sformatf("T4: copy of the first session-open gives status %0d epoch %h",
                                                             status, e));
    bench.expect_register(REG_SCRATCH, '1, 32'h0440_0000, "T4: SCRATCH after the refused requests");
    bench.expect_register(REG_EPOCH, 32'hFFFF, 32'h0, "T4: EPOCH after the refused requests");

    // the session goes on past the wrap
    host.tries = 1;
    host.write1(REG_RESET_PULSE, 32'h100, status);
    host.tries = 4;
    host.open_session(ok);
    bench.check(ok && host.epoch == 16'h0002, $sformatf("session-open after one more reset gives epoch %h", host.epoch));
    finish();
`endif
  endtask

  // every register once: staged fields read back, counters move, refusals end in a bus error
  task automatic test_registers();
    logic [31:0] offsets [12] = '{CH_KP, CH_KI, CH_NU_LIMIT, CH_EDGE, CH_SETTLE, CH_DECISION_PHASE, CH_FFE_PRE,
                                  CH_FFE_MAIN, CH_FFE_POST, CH_SLICER, CH_AMPLITUDE, CH_EYE_RECORDS};
    logic [31:0] masks [12] = '{32'h1FFFF, 32'h0F01FFFF, 32'hFFFF, 32'h7FFF, 32'hFFFF, 32'h3F, 32'hFFFF,
                                32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFFF, 32'h7FF};
    logic [31:0] values [12] = '{32'h0A5A5, 32'h0A01A5A5, 32'h5A5A, 32'h5A5A, 32'h5A5A, 32'h25, 32'h5A5A,
                                 32'h5A5A, 32'h5A5A, 32'h5A5A, 32'hA5A5A, 32'h155};
    logic [31:0] resets [12] = '{RESET_KP, RESET_KI, RESET_NU_LIMIT, RESET_EDGE, RESET_SETTLE, RESET_DECISION_PHASE,
                                 RESET_FFE_PRE, RESET_FFE_MAIN, RESET_FFE_POST, RESET_SLICER, RESET_AMPLITUDE,
                                 RESET_EYE_RECORDS};
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] started;
    words_t result;
    int status;
    default_signal();
    bench.bring_up();

    // staged engine fields, written raw so that the model keeps the reset set
    foreach (offsets[i]) begin
      bench.expect_register(base(CH_B) + offsets[i], masks[i], resets[i], "reset value");
      host.write1(base(CH_B) + offsets[i], values[i], status);
      bench.expect_register(base(CH_B) + offsets[i], masks[i], values[i], "staged value");
      host.write1(base(CH_B) + offsets[i], resets[i], status);
    end

    // refusals
    host.read1(base(CH_A) + 32'h300, value, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("unmapped channel offset gives status %0d", status));
    host.read1(32'h0003_0000, value, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("unmapped block gives status %0d", status));
    host.write1(REG_ID, 32'h0, status);
    bench.expect_register(REG_ID, '1, RESET_ID, "ID after a write");
    host.read(base(CH_A) + CHUNK_OFFSET, 1, result, status);
    bench.check(status == ST_DONE, "chunk header read outside a sweep");
    host.write1(base(CH_A) + RECLOG_DATA_OFFSET, 32'h1, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("write to the record log gives status %0d", status));
    host.read1(STORE_A_BASE, value, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("store read while free gives status %0d", status));
    host.read1(STORE_A_BASE + TIMESTAMP_OFFSET, value, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("timestamp read with none stored gives status %0d", status));
    bench.expect_register(REG_ETH_MAC_HI, 32'hFFFF, 32'h0200, "ETH_MAC_HI");

    // LEDs, SLIP clears on a written 1, MDIO write then read of the same PHY register
    bench.write_register(REG_LED, 32'hA);
    #(100.0);
    bench.check(led == 4'hA, $sformatf("LED pins %b", led));
    bench.write_register(REG_SLIP, 32'h1);
    bench.expect_register(REG_SLIP, 32'h1, 32'h0, "SLIP after a clear");
    bench.write_register(REG_MDIO_CTRL, (32'h1 << 5) | 32'h4);
    bench.write_register(REG_MDIO_DATA, 32'h0000_01E1);
    host.write1(REG_MDIO_DATA, 32'h0000_0001, status);
    bench.check(status == ST_BUS_ERROR, $sformatf("MDIO write while busy gives status %0d", status));
    #(40000.0);
    bench.check(phy.mdio_registers[4] == 16'h01E1, $sformatf("PHY register 4 is %h after an MDIO write", phy.mdio_registers[4]));
    bench.write_register(REG_MDIO_CTRL, 32'h8000_0000 | (32'h1 << 10) | (32'h1 << 5) | 32'h4);
    #(40000.0);
    bench.expect_register(REG_MDIO_DATA, 32'h8000_FFFF, 32'h0000_01E1, "MDIO read-back");

    // time base and counters of a running channel, then a new interval while it runs
    bench.start_channels(BLOCKS, INTERVAL, ui_of(4.0), 896, 16);
    bench.run_records(2, 2, 300000.0);
    bench.read_register(base(CH_A) + CH_TIMEBASE_LO, low);
    bench.read_register(base(CH_A) + CH_TIMEBASE_HI, high);
    bench.read_register(base(CH_A) + CH_RECORDS_STARTED, started);
    bench.check({high, low} > 64'd0 && started >= 2, $sformatf("time base %h_%h, %0d records started", high, low, started));
    bench.expect_counter(CH_A, CH_RECORDS_INVALID, 0, "RECORDS_INVALID");
    bench.channel_write(CH_A, CH_RECORD_INTERVAL, 32'd6000);
    bench.run_records(4, 4, 600000.0);
    bench.expect_counter(CH_A, CH_RECORD_INTERVAL, 32'd6000, "RECORD_INTERVAL");
    bench.check(last_start[CH_A] % 48000 == 0, $sformatf("record at %0d after the interval changed to 6,000 blocks", last_start[CH_A]));
    bench.check(last_start[CH_B] % 40000 == 0, $sformatf("channel B record at %0d", last_start[CH_B]));
    bench.no_losses();
    finish();
  endtask

`include "tests_trigger.svh"
`include "tests_resets.svh"
`include "tests_robustness.svh"
`include "tests_meet.svh"
`include "tests_review.svh"
`include "tests_flash.svh"
`include "tests_mask.svh"
`include "tests_ethernet.svh"

  // each test starts from its own initial block, so that Verilator writes one coroutine
  // per test. Called from one case statement, every test was inlined into a single
  // coroutine of about 15 MB of C++, which output splitting cannot divide.
  bit test_found = 0;

  function automatic bit chosen(string name);
    if (name == test_name) test_found = 1;
    return name == test_name;
  endfunction

  initial #1 if (chosen("smoke"))                    test_smoke();
  initial #1 if (chosen("stalls"))                   test_stalls();
  initial #1 if (chosen("store_slow_host"))          test_store_slow_host();
  initial #1 if (chosen("errors"))                   test_errors();
  initial #1 if (chosen("reset_capture_a"))          test_reset_capture(CH_A);
  initial #1 if (chosen("reset_capture_b"))          test_reset_capture(CH_B);
  initial #1 if (chosen("reset_engine"))             test_reset_engine();
  initial #1 if (chosen("reset_ethernet"))           test_reset_ethernet();
  initial #1 if (chosen("reset_transport"))          test_reset_transport();
  initial #1 if (chosen("reset_control"))            test_reset_control();
  initial #1 if (chosen("reset_short"))              test_reset_short();
  initial #1 if (chosen("drift"))                    test_drift();
  initial #1 if (chosen("stop_2"))                   test_stop(16.0, 0);
  initial #1 if (chosen("stop_10"))                  test_stop(80.0, 1);
  initial #1 if (chosen("stop_75"))                  test_stop(600.0, 1);
  initial #1 if (chosen("stop_50us"))                test_stop(50000.0, 1);
  initial #1 if (chosen("slip"))                     test_slip();
  initial #1 if (chosen("eye_rotation"))             test_eye_rotation();
  initial #1 if (chosen("low_rate_25"))              test_low_rate(40.0, 256);
  initial #1 if (chosen("low_rate_10"))              test_low_rate(100.0, 512);
  initial #1 if (chosen("settings_change"))          test_settings_change();
  initial #1 if (chosen("eye_closing_again"))        test_eye_closing_again();
  initial #1 if (chosen("clock_restart"))            test_clock_restart();
  initial #1 if (chosen("timestamps"))               test_timestamps();
  initial #1 if (chosen("snapshot"))                 test_snapshot();
  initial #1 if (chosen("flash"))                    test_flash();
  initial #1 if (chosen("flash_update_good"))        test_flash_update_good();
  initial #1 if (chosen("flash_update_interrupted")) test_flash_update_interrupted();
  initial #1 if (chosen("flash_update_corrupt"))     test_flash_update_corrupt();
  initial #1 if (chosen("flash_golden_refused"))     test_flash_golden_refused();
  initial #1 if (chosen("registers"))                test_registers();
  initial #1 if (chosen("transport_cases"))          test_transport_cases();
  initial #1 if (chosen("epoch_wrap"))               test_epoch_wrap();
  initial #1 if (chosen("stop_1"))                   test_stop(8.0, 0);
  initial #1 if (chosen("stop_one_cycle"))           test_stop_one_cycle();
  initial #1 if (chosen("noise"))                    test_noise();
  initial #1 if (chosen("saturation"))               test_saturation();
  initial #1 if (chosen("full_rate"))                test_full_rate();
  initial #1 if (chosen("trigger_event_a"))          test_trigger_event(CH_A);
  initial #1 if (chosen("trigger_event_b"))          test_trigger_event(CH_B);
  initial #1 if (chosen("trigger_software"))         test_trigger_software();
  initial #1 if (chosen("trigger_fast"))             test_trigger_fast();
  initial #1 if (chosen("trigger_discard"))          test_trigger_discard();
  initial #1 if (chosen("trigger_holdoff_resync"))   test_trigger_holdoff_resync();
  initial #1 if (chosen("trigger_no_buffer"))        test_trigger_no_buffer(0);
  initial #1 if (chosen("meet_control"))             test_meet_control();
  initial #1 if (chosen("meet_settings"))            test_meet_settings();
  initial #1 if (chosen("meet_stores"))              test_meet_stores();
  initial #1 if (chosen("meet_triggers"))            test_meet_triggers();
  initial #1 if (chosen("meet_resync"))              test_meet_resync();
  initial #1 if (chosen("meet_stop_write"))          test_meet_stop_write();
  initial #1 if (chosen("meet_release"))             test_meet_release();
  initial #1 if (chosen("meet_sync_start"))          test_meet_sync_start();
  initial #1 if (chosen("review_late_limit"))        test_review_late_limit();
  initial #1 if (chosen("review_follower_interval")) test_review_follower_interval();
  initial #1 if (chosen("review_reset_pulse"))       test_review_reset_pulse();
  initial #1 if (chosen("review_skip_saturation"))   test_trigger_no_buffer(1);
  initial #1 if (chosen("review_fire_switch"))       test_review_fire_switch();
  initial #1 if (chosen("mask_compliance"))          test_mask_compliance();
  initial #1 if (chosen("mask_slow_reader"))         test_mask_slow_reader();
  initial #1 if (chosen("mask_decision_bin"))        test_mask_decision_bin();
  initial #1 if (chosen("mask_staging_commit"))      test_mask_staging_commit();
  initial #1 if (chosen("mask_all_fail"))            test_mask_all_fail();
  initial #1 if (chosen("mask_commit_take"))         test_mask_commit_take();
  initial #1 if (chosen("mask_disabled"))            test_mask_disabled();
  initial #1 if (chosen("mask_saturation"))          test_mask_saturation();
  initial #1 if (chosen("mask_clock_stop"))          test_mask_clock_stop();
  initial #1 if (chosen("mask_rate"))                test_mask_rate();
  initial #1 if (chosen("mask_meet"))                test_mask_meet();
  initial #1 if (chosen("mask_commit_wait"))         test_mask_commit_wait();
  initial #1 if (chosen("eth_checksum_carry"))       test_eth_checksum_carry();
  initial #1 if (chosen("eth_length_after_nibble"))  test_eth_length_after_nibble();
  initial #1 if (chosen("sweep_waits_after_switch")) test_sweep_waits_after_switch();
  initial #1 if (chosen("snapshot_with_sweeps"))     test_snapshot_with_sweeps();
  initial #1 if (chosen("mask_store_each_exposure")) test_mask_store_each_exposure();
  initial #1 if (chosen("resampler_step_back"))      test_resampler_step_back();

  initial #2 if (!test_found) begin
    bench.check(0, $sformatf("unknown test %s", test_name));
    finish();
  end
