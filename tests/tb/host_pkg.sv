`timescale 1ns/1ps

package tb_host;
  import tb_pkg::*;

  typedef byte unsigned bytes_t[$];
  typedef logic [31:0] words_t[$];

  // what the PHY model and the host share
  class Link;
    logic [9:0] rx_symbols [$];
    int rx_dropped_in_reset = 0;
    bit in_reset = 1;
    bytes_t tx_frames [$];
    real tx_frame_time [$];
  endclass

  Link link = new();

  // one transport response as it arrived
  class Response;
    int opcode;
    logic [15:0] epoch;
    logic [15:0] number;
    int status;
    logic [31:0] detail;
    words_t data;
    real time_ns;
  endclass

  class Host;
    // session as the host sees it
    logic [15:0] epoch = 16'h0000;
    logic [15:0] next_sequence = 16'h0100;
    bit opened = 0;
    real timeout_ns = 60000.0;
    int tries = 4;

    // the last response
    int last_status = 0;
    logic [15:0] last_epoch = '0;
    logic [15:0] last_sequence = '0;
    logic [31:0] last_detail = '0;
    int last_opcode = 0;
    bytes_t last_request;

    bit trace = 0;
    logic [47:0] device_mac = DEVICE_MAC;
    logic [31:0] device_ip = DEVICE_IP;

    // counters
    int requests = 0;
    int retries = 0;
    int stale_responses = 0;
    int foreign_frames = 0;
    int bad_responses = 0;
    int ip_id = 1;

    // faults for the next request
    bit lose_request = 0;
    bit lose_response = 0;
    bit duplicate_request = 0;
    bit bad_fcs = 0;
    bit bad_ip_checksum = 0;
    bit bad_udp_checksum = 0;
    bit udp_checksums = 1;
    logic [15:0] udp_port = DEVICE_PORT;
    bit bad_magic = 0;
    bit bad_length = 0;
    bit wrong_address = 0;
    real delay_ns = 0.0;
    int epoch_offset = 0;
    int sequence_offset = 0;

    function void put8(ref bytes_t f, input logic [7:0] v);
      f.push_back(v);
    endfunction

    function void put16(ref bytes_t f, input logic [15:0] v);
      f.push_back(v[15:8]);
      f.push_back(v[7:0]);
    endfunction

    function void put32(ref bytes_t f, input logic [31:0] v);
      put16(f, v[31:16]);
      put16(f, v[15:0]);
    endfunction

    function void put48(ref bytes_t f, input logic [47:0] v);
      put16(f, v[47:32]);
      put32(f, v[31:0]);
    endfunction

    function logic [15:0] get16(const ref bytes_t f, input int i);
      return {f[i], f[i + 1]};
    endfunction

    function logic [31:0] get32(const ref bytes_t f, input int i);
      return {f[i], f[i + 1], f[i + 2], f[i + 3]};
    endfunction

    function logic [47:0] get48(const ref bytes_t f, input int i);
      return {get16(f, i), get32(f, i + 2)};
    endfunction

    function logic [15:0] ones_sum(const ref bytes_t f, input int first, input int length);
      logic [31:0] sum;
      sum = '0;
      for (int i = 0; i < length; i += 2)
        sum += {16'h0, f[first + i], (i + 1 < length) ? f[first + i + 1] : 8'h00};
      while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
      return sum[15:0];
    endfunction

    // line coding
    task send_frame(bytes_t frame, bit corrupt_fcs = 0, bit error_symbol = 0);
      logic [31:0] crc;
      while (frame.size() < 60) frame.push_back(8'h00);
      crc = 32'hFFFFFFFF;
      foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
      crc = ~crc;
      if (corrupt_fcs) crc ^= 32'h0000_0100;
      for (int i = 0; i < 7; i++) link.rx_symbols.push_back(10'h155);
      link.rx_symbols.push_back(10'h1D5);
      foreach (frame[i]) link.rx_symbols.push_back({(error_symbol && i == 20) ? 2'b11 : 2'b01, frame[i]});
      for (int i = 0; i < 4; i++) link.rx_symbols.push_back({2'b01, crc[8 * i +: 8]});
      for (int i = 0; i < 12; i++) link.rx_symbols.push_back(10'h000);
    endtask

    function bytes_t ethernet(logic [47:0] destination, logic [15:0] ethertype);
      bytes_t f;
      put48(f, destination);
      put48(f, HOST_MAC);
      put16(f, ethertype);
      return f;
    endfunction

    function bytes_t ipv4(logic [7:0] protocol, logic [31:0] destination, bytes_t payload);
      bytes_t f;
      logic [15:0] sum;
      f = ethernet(device_mac, 16'h0800);
      put8(f, 8'h45);
      put8(f, 8'h00);
      put16(f, 16'(20 + payload.size()));
      put16(f, 16'(ip_id));
      put16(f, 16'h4000);
      put8(f, 8'd64);
      put8(f, protocol);
      put16(f, 16'h0000);
      put32(f, HOST_IP);
      put32(f, destination);
      sum = ~ones_sum(f, 14, 20);
      if (bad_ip_checksum) sum ^= 16'h0001;
      f[24] = sum[15:8];
      f[25] = sum[7:0];
      ip_id++;
      foreach (payload[i]) f.push_back(payload[i]);
      return f;
    endfunction

    // the checksum covers a pseudo header of the addresses, protocol and length
    function logic [15:0] udp_checksum(logic [31:0] source, logic [31:0] destination, const ref bytes_t u);
      bytes_t p;
      logic [15:0] sum;
      put32(p, source);
      put32(p, destination);
      put16(p, 16'd17);
      put16(p, 16'(u.size()));
      foreach (u[i]) p.push_back(u[i]);
      sum = ~ones_sum(p, 0, p.size());
      return sum == 16'h0000 ? 16'hFFFF : sum;
    endfunction

    function bit udp_sum_good(const ref bytes_t f, input int first, input int length);
      bytes_t u;
      for (int i = 0; i < length; i++) u.push_back(f[first + i]);
      u[6] = 8'h00;
      u[7] = 8'h00;
      return udp_checksum(device_ip, HOST_IP, u) == get16(f, first + 6);
    endfunction

    function bytes_t udp(bytes_t payload, logic [31:0] destination);
      bytes_t u;
      logic [15:0] sum;
      put16(u, HOST_PORT);
      put16(u, udp_port);
      put16(u, 16'(8 + payload.size()));
      put16(u, 16'h0000);
      foreach (payload[i]) u.push_back(payload[i]);
      if (udp_checksums) begin
        sum = udp_checksum(HOST_IP, destination, u);
        if (bad_udp_checksum) sum ^= 16'h0100;
        u[6] = sum[15:8];
        u[7] = sum[7:0];
      end
      return ipv4(8'd17, destination, u);
    endfunction

    // receive, with a time limit
    task next_frame(output bytes_t frame, output bit ok, input real limit_ns);
      real end_ns;
      end_ns = $realtime + limit_ns;
      ok = 0;
      while (link.tx_frames.size() == 0 && $realtime < end_ns) #(50.0);
      if (link.tx_frames.size() > 0) begin
        frame = link.tx_frames.pop_front();
        void'(link.tx_frame_time.pop_front());
        ok = 1;
      end
    endtask

    function bit is_ipv4_to_host(const ref bytes_t f, input logic [7:0] protocol);
      int header;
      if (f.size() < 34) return 0;
      if (get48(f, 0) != HOST_MAC || get16(f, 12) != 16'h0800) return 0;
      if (f[14][7:4] != 4'd4) return 0;
      header = 4 * int'(f[14][3:0]);
      if (header < 20 || f.size() < 14 + header) return 0;
      if (ones_sum(f, 14, header) != 16'hFFFF) begin
        bad_responses++;
        return 0;
      end
      if (get32(f, 26) != device_ip || get32(f, 30) != HOST_IP || f[23] != protocol) return 0;
      return 1;
    endfunction

    // address resolution
    task arp(output bit ok);
      bytes_t f;
      bytes_t r;
      bit got;
      f = ethernet(48'hFFFF_FFFF_FFFF, 16'h0806);
      put16(f, 16'h0001);
      put16(f, 16'h0800);
      put8(f, 8'd6);
      put8(f, 8'd4);
      put16(f, 16'h0001);
      put48(f, HOST_MAC);
      put32(f, HOST_IP);
      put48(f, 48'h0);
      put32(f, wrong_address ? (device_ip + 32'd1) : device_ip);
      wrong_address = 0;
      send_frame(f);
      ok = 0;
      forever begin
        next_frame(r, got, timeout_ns);
        if (!got) return;
        if (r.size() >= 42 && get48(r, 0) == HOST_MAC && get16(r, 12) == 16'h0806 && get16(r, 20) == 16'h0002) begin
          ok = get48(r, 6) == device_mac && get48(r, 22) == device_mac && get32(r, 28) == device_ip
               && get48(r, 32) == HOST_MAC && get32(r, 38) == HOST_IP;
          return;
        end
        foreign_frames++;
      end
    endtask

    // echo request with a counted payload
    task ping(input int length, output bit ok);
      bytes_t data;
      for (int i = 0; i < length; i++) put8(data, 8'(i * 7 + 3));
      ping_data(data, ok);
    endtask

    task ping_data(input bytes_t data, output bit ok);
      bytes_t icmp;
      bytes_t r;
      logic [15:0] sum;
      bit got;
      int header;
      put8(icmp, 8'd8);
      put8(icmp, 8'd0);
      put16(icmp, 16'h0000);
      put16(icmp, 16'h5DA0);
      put16(icmp, 16'(ip_id));
      foreach (data[i]) put8(icmp, data[i]);
      sum = ~ones_sum(icmp, 0, icmp.size());
      icmp[2] = sum[15:8];
      icmp[3] = sum[7:0];
      send_frame(ipv4(8'd1, device_ip, icmp), bad_fcs);
      bad_fcs = 0;
      bad_ip_checksum = 0;
      ok = 0;
      forever begin
        next_frame(r, got, timeout_ns);
        if (!got) return;
        if (is_ipv4_to_host(r, 8'd1)) begin
          header = 14 + 4 * int'(r[14][3:0]);
          if (r.size() < header + icmp.size()) return;
          if (r[header] != 8'd0 || ones_sum(r, header, icmp.size()) != 16'hFFFF) return;
          for (int i = 4; i < icmp.size(); i++) if (r[header + i] != icmp[i]) return;
          ok = 1;
          return;
        end
        foreign_frames++;
      end
    endtask

    // transport
    function bytes_t request(int opcode, logic [15:0] request_epoch, logic [15:0] number,
                                       logic [31:0] address, int count, const ref words_t data);
      bytes_t p;
      put16(p, bad_magic ? 16'h5DA2 : TRANSPORT_MAGIC);
      put8(p, 8'd1);
      put8(p, 8'(opcode));
      put16(p, request_epoch);
      put16(p, number);
      put16(p, bad_length ? 16'(count + 1) : 16'(count));
      put16(p, 16'h0000);
      put32(p, address);
      foreach (data[i]) put32(p, data[i]);
      return p;
    endfunction

    // one request and its response, retried on time-out with the same sequence number
    task exchange(input int opcode, input logic [15:0] number, input logic [31:0] address,
                         input int count, input words_t data, output words_t result, output int status);
      bytes_t payload;
      bytes_t frame;
      bytes_t r;
      bit got;
      bit lose;
      int header;
      int length;
      real start_ns;
      result = {};
      status = ST_NO_ANSWER;
      requests++;
      start_ns = $realtime;

      for (int attempt = 0; attempt < tries; attempt++) begin
        if (attempt > 0) begin
          retries++;
          bad_ip_checksum = 0;
          bad_udp_checksum = 0;
          udp_port = DEVICE_PORT;
          bad_magic = 0;
          bad_length = 0;
          wrong_address = 0;
          epoch_offset = 0;
          sequence_offset = 0;
        end
        payload = request(opcode, epoch + 16'(epoch_offset), number + 16'(sequence_offset), address, count, data);
        frame = udp(payload, wrong_address ? (device_ip + 32'd1) : device_ip);
        last_request = frame;
        if (delay_ns > 0.0) #(delay_ns);
        if (!lose_request) begin
          send_frame(frame, bad_fcs);
          if (duplicate_request) send_frame(frame);
        end
        lose = lose_response;
        lose_request = 0;
        lose_response = 0;
        duplicate_request = 0;
        bad_fcs = 0;
        delay_ns = 0.0;

        // a long read takes about 0.3 us a word on the register bus
        forever begin
          next_frame(r, got, timeout_ns + 400.0 * real'(count));
          if (!got) break;
          if (!is_ipv4_to_host(r, 8'd17)) begin
            foreign_frames++;
            continue;
          end
          header = 14 + 4 * int'(r[14][3:0]);
          length = int'(get16(r, header + 4)) - 8;
          if (get16(r, header) != DEVICE_PORT || get16(r, header + 2) != HOST_PORT || length < 16
              || r.size() < header + 8 + length) begin
            foreign_frames++;
            continue;
          end
          if (get16(r, header + 6) != 16'h0000 && !udp_sum_good(r, header, length + 8)) begin
            bad_responses++;
            continue;
          end
          header += 8;
          if (get16(r, header) != TRANSPORT_MAGIC || r[header + 2] != 8'd1 || r[header + 3] != 8'(opcode | 8'h80)
              || get16(r, header + 6) != number + 16'(sequence_offset)) begin
            stale_responses++;
            continue;
          end
          if (lose) begin
            lose = 0;
            continue;
          end
          last_opcode = int'(r[header + 3]);
          last_epoch = get16(r, header + 4);
          last_sequence = get16(r, header + 6);
          status = int'(get16(r, header + 10));
          last_detail = get32(r, header + 12);
          for (int i = 16; i + 3 < length; i += 4) result.push_back(get32(r, header + i));
          last_status = status;
          break;
        end
        if (status != ST_NO_ANSWER) break;
      end

      bad_ip_checksum = 0;
      bad_udp_checksum = 0;
      udp_port = DEVICE_PORT;
      bad_magic = 0;
      bad_length = 0;
      wrong_address = 0;
      epoch_offset = 0;
      sequence_offset = 0;
      if (trace)
        $display("[%0.3f us] request %0d address %h count %0d: status %0d after %0.2f us, %s %h", $realtime / 1000.0,
                 opcode, address, count, status, ($realtime - start_ns) / 1000.0,
                 opcode == OP_WRITE ? "wrote" : "read", opcode == OP_WRITE ? (data.size() > 0 ? data[0] : 0) : (result.size() > 0 ? result[0] : 0));
      if (status == ST_NO_ANSWER) last_status = ST_NO_ANSWER;
    endtask

    // the epoch is learned from the error answer, then the session is opened with it
    task open_session(output bit ok);
      words_t none;
      words_t result;
      int status;
      ok = 0;
      opened = 0;
      for (int attempt = 0; attempt < 3; attempt++) begin
        exchange(OP_OPEN, next_sequence, 32'h0, 0, none, result, status);
        if (status == ST_EPOCH) begin
          epoch = last_epoch;
          continue;
        end
        if (status != ST_DONE) return;
        epoch = last_epoch;
        next_sequence++;
        opened = 1;
        ok = 1;
        return;
      end
    endtask

    task command(input int opcode, input logic [31:0] address, input int count, input words_t data,
                           output words_t result, output int status);
      exchange(opcode, next_sequence, address, count, data, result, status);
      if (status == ST_DONE || status == ST_BUS_ERROR) next_sequence++;
    endtask

    task read(input logic [31:0] address, input int count, output words_t result, output int status);
      words_t none;
      words_t part;
      int n;
      result = {};
      status = ST_DONE;
      while (count > 0 && status == ST_DONE) begin
        n = count > MAX_WORDS ? MAX_WORDS : count;
        command(OP_READ, address, n, none, part, status);
        foreach (part[i]) result.push_back(part[i]);
        address += 32'(4 * n);
        count -= n;
      end
    endtask

    task read_repeated(input logic [31:0] address, input int count, output words_t result, output int status);
      words_t none;
      command(OP_REPEAT, address, count, none, result, status);
    endtask

    task write(input logic [31:0] address, input words_t data, output int status);
      words_t result;
      command(OP_WRITE, address, data.size(), data, result, status);
    endtask

    task read1(input logic [31:0] address, output logic [31:0] value, output int status);
      words_t result;
      read(address, 1, result, status);
      value = (result.size() > 0) ? result[0] : 32'hxxxxxxxx;
      if (status == ST_DONE && result.size() != 1) status = ST_MALFORMED;
    endtask

    task write1(input logic [31:0] address, input logic [31:0] value, output int status);
      words_t data;
      data.push_back(value);
      write(address, data, status);
    endtask

    // resend the last request frame unchanged, as a late copy from the network
    task replay_last(output words_t result, output int status, output logic [15:0] answer_epoch);
      bytes_t r;
      bit got;
      int header;
      send_frame(last_request);
      status = ST_NO_ANSWER;
      result = {};
      answer_epoch = '0;
      forever begin
        next_frame(r, got, timeout_ns);
        if (!got) return;
        if (!is_ipv4_to_host(r, 8'd17)) continue;
        header = 14 + 4 * int'(r[14][3:0]) + 8;
        if (get16(r, header) != TRANSPORT_MAGIC) continue;
        status = int'(get16(r, header + 10));
        answer_epoch = get16(r, header + 4);
        for (int i = 16; header + i + 3 < r.size(); i += 4) result.push_back(get32(r, header + i));
        return;
      end
    endtask

    // two requests back to back, so that the read executes right behind the write
    task write_then_read(input logic [31:0] write_address, input logic [31:0] value,
                                   input logic [31:0] read_address, output int write_status,
                                   output int read_status, output logic [31:0] read_value);
      words_t data;
      words_t none;
      words_t result;
      bytes_t first;
      bytes_t second;
      bytes_t r;
      bit got;
      int header;
      logic [15:0] number;
      data.push_back(value);
      write_status = ST_NO_ANSWER;
      read_status = ST_NO_ANSWER;
      read_value = 'x;
      first = request(OP_WRITE, epoch, next_sequence, write_address, 1, data);
      first = udp(first, device_ip);
      second = request(OP_READ, epoch, next_sequence + 16'd1, read_address, 1, none);
      second = udp(second, device_ip);
      send_frame(first);
      send_frame(second);
      requests += 2;
      while (write_status == ST_NO_ANSWER || read_status == ST_NO_ANSWER) begin
        next_frame(r, got, timeout_ns);
        if (!got) break;
        if (!is_ipv4_to_host(r, 8'd17)) continue;
        header = 14 + 4 * int'(r[14][3:0]) + 8;
        if (get16(r, header) != TRANSPORT_MAGIC) continue;
        number = get16(r, header + 6);
        if (number == next_sequence && r[header + 3] == 8'h83) write_status = int'(get16(r, header + 10));
        else if (number == next_sequence + 16'd1 && r[header + 3] == 8'h82) begin
          read_status = int'(get16(r, header + 10));
          if (r.size() >= header + 20) read_value = get32(r, header + 16);
        end else stale_responses++;
      end

      // a request that found the device busy is retried alone
      if (write_status == ST_NO_ANSWER) exchange(OP_WRITE, next_sequence, write_address, 1, data, result, write_status);
      if (write_status == ST_DONE || write_status == ST_BUS_ERROR) next_sequence++;
      if (read_status == ST_NO_ANSWER) begin
        exchange(OP_READ, next_sequence, read_address, 1, none, result, read_status);
        if (result.size() > 0) read_value = result[0];
      end
      if (read_status == ST_DONE || read_status == ST_BUS_ERROR) next_sequence++;
    endtask

    // zero bytes without a valid FCS, shorter than the 64-byte minimum
    task send_runt(int length);
      for (int i = 0; i < 7; i++) link.rx_symbols.push_back(10'h155);
      link.rx_symbols.push_back(10'h1D5);
      for (int i = 0; i < length; i++) link.rx_symbols.push_back(10'h100);
      for (int i = 0; i < 12; i++) link.rx_symbols.push_back(10'h000);
    endtask

    // a frame of another EtherType, which the device must drop
    task send_foreign(logic [15:0] ethertype);
      bytes_t f;
      f = ethernet(device_mac, ethertype);
      for (int i = 0; i < 46; i++) put8(f, 8'(i));
      send_frame(f);
    endtask

    // a request sent as it is, outside the session bookkeeping
    task send_request(int opcode, logic [15:0] request_epoch, logic [15:0] number, logic [31:0] address,
                      int count, words_t data);
      send_frame(udp(request(opcode, request_epoch, number, address, count, data), device_ip));
      requests++;
    endtask

    // every transport response that arrives within the window
    task collect(input real window_ns, output Response responses [$]);
      bytes_t r;
      bit got;
      int header;
      int length;
      Response answer;
      responses = {};
      forever begin
        next_frame(r, got, window_ns);
        if (!got) return;
        if (!is_ipv4_to_host(r, 8'd17)) continue;
        header = 14 + 4 * int'(r[14][3:0]);
        length = int'(get16(r, header + 4)) - 8;
        header += 8;
        if (length < 16 || get16(r, header) != TRANSPORT_MAGIC) continue;
        answer = new();
        answer.opcode = int'(r[header + 3]);
        answer.epoch = get16(r, header + 4);
        answer.number = get16(r, header + 6);
        answer.status = int'(get16(r, header + 10));
        answer.detail = get32(r, header + 12);
        for (int i = 16; i + 3 < length; i += 4) answer.data.push_back(get32(r, header + i));
        answer.time_ns = $realtime;
        responses.push_back(answer);
      end
    endtask

    // nothing may arrive unasked
    task drain(input real quiet_ns, output int count);
      bytes_t r;
      bit got;
      count = 0;
      forever begin
        next_frame(r, got, quiet_ns);
        if (!got) return;
        count++;
      end
    endtask
  endclass

endpackage
