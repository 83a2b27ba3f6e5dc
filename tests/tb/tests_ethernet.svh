  // ETH_RX_GOOD to ETH_DROP_BUSY in one read
  task automatic eth_counts(output words_t counts);
    int status;
    host.read(REG_ETH_RX_GOOD, 6, counts, status);
    bench.check(status == ST_DONE && counts.size() == 6, $sformatf("Ethernet counters: status %0d", status));
    if (counts.size() != 6) counts = '{0, 0, 0, 0, 0, 0};
  endtask

  // Only the frames the test sends reach the device, so the counters must move by exactly
  // these amounts. The read that takes the second set counts as a good frame as well.
  task automatic expect_eth_counts(words_t start_counts, int good, int crc, string what);
    words_t end_counts;
    words_t moved;
    eth_counts(end_counts);
    foreach (end_counts[i]) moved.push_back(end_counts[i] - start_counts[i]);
    $display("[%0t] %s: good %0d, crc %0d, header %0d, address %0d, protocol %0d, busy %0d", $realtime, what,
             moved[0], moved[1], moved[2], moved[3], moved[4], moved[5]);
    bench.check(moved[2] == 0, $sformatf("%s: %0d frames dropped as header errors", what, moved[2]));
    bench.check(moved[0] == 32'(good + 1) && moved[1] == 32'(crc) && moved[3] == 0 && moved[4] == 0 && moved[5] == 0,
                $sformatf("%s: ETH_RX_GOOD up by %0d and ETH_DROP_CRC by %0d, %0d and %0d expected", what, moved[0],
                          moved[1], good + 1, crc));
  endtask

  // A write of more than 128 words to FLASH_BUFFER, which holds 128, ends with a bus error at word 128
  // and must be answered on the first attempt.
  task automatic flash_buffer_write(words_t data, string what);
    int status;
    int retries;
    retries = host.retries;
    host.write(REG_FLASH_BUFFER, data, status);
    if (status == ST_NO_ANSWER) begin
      bench.check(0, $sformatf("%s: no answer to %0d tries", what, host.retries - retries + 1));
      return;
    end
    bench.check(host.retries == retries, $sformatf("%s: answered after %0d retries", what, host.retries - retries));
    bench.check(status == ST_BUS_ERROR && host.last_detail == 32'd128,
                $sformatf("%s: status %0d detail %0d, a bus error at word 128 expected", what, status, host.last_detail));
  endtask

  // Datagrams of all ones: the one's-complement sums of a 1,216-byte UDP payload and of
  // 1,408 bytes of ICMP pass 2^25, and the carries must still be folded in.
  task automatic test_eth_checksum_carry();
    words_t ones;
    words_t start_counts;
    words_t words;
    bytes_t data;
    int status;
    bit ok;
    bench.bring_up();
    eth_counts(start_counts);

    for (int i = 0; i < 300; i++) ones.push_back(32'hFFFF_FFFF);
    flash_buffer_write(ones, "300-word write of all ones");
    host.read(REG_FLASH_BUFFER, 128, words, status);
    bench.check(status == ST_DONE && words.size() == 128, $sformatf("FLASH_BUFFER read: status %0d", status));
    foreach (words[i])
      if (words[i] != 32'hFFFF_FFFF) begin
        bench.check(0, $sformatf("FLASH_BUFFER word %0d reads %h after the write of all ones", i, words[i]));
        break;
      end

    for (int i = 0; i < 1400; i++) data.push_back(8'hFF);
    host.ping_data(data, ok);
    bench.check(ok, "no reply to an echo request of 1,400 bytes of 0xFF");
    expect_eth_counts(start_counts, 3, 0, "datagrams of all ones");
    finish();
  endtask

  // Each 360-word write (IPv4 total length 0x05CC) and the echo request (0x0530) follow a frame
  // whose total length field, or the bytes in its place, ends in a zero nibble: an ARP request
  // (0x0800), a one-word write (0x0030) and a 63-byte runt of zeros. The written words are
  // small, so that the test does not depend on the carries of the checksum sums as well.
  task automatic test_eth_length_after_nibble();
    words_t data;
    words_t start_counts;
    bit ok;
    int status;
    bench.bring_up();
    for (int i = 0; i < 360; i++) data.push_back(32'(i) * 32'h0001_0001);
    eth_counts(start_counts);

    host.arp(ok);
    bench.check(ok, "no ARP reply");
    flash_buffer_write(data, "360-word write after an ARP request");

    host.write1(REG_SCRATCH, 32'h5DA0_0030, status);
    bench.check(status == ST_DONE, $sformatf("SCRATCH write: status %0d", status));
    flash_buffer_write(data, "360-word write after a one-word write");

    host.send_runt(63);
    flash_buffer_write(data, "360-word write after a runt");

    host.arp(ok);
    bench.check(ok, "no ARP reply");
    host.ping(1300, ok);
    bench.check(ok, "no reply to an echo request of 1,300 bytes after an ARP request");
    expect_eth_counts(start_counts, 7, 1, "long frames after a zero nibble");
    bench.expect_register(REG_SCRATCH, '1, 32'h5DA0_0030, "SCRATCH");
    finish();
  endtask
