`timescale 1ns/1ps

module adc_model #(
  parameter int  CHANNEL = 0,
  parameter real SKEW_NS = 0.0,
  parameter int  PATTERN_DELAY = 48,
  parameter real PIPELINE_NS = 11.0,
  parameter real SYNC_SETUP_NS = 0.15,
  parameter int  HISTORY_BITS = 23,
  parameter int  EPOCHS = 64,
  parameter int  CASE_SAMPLES = 1 << 16
) (
  input  logic        sync,
  input  logic        reset_n,
  input  logic        pdn,
  output logic        dclk,
  output logic [15:0] data,
  output logic        ovr,
  input  logic        spi_sclk,
  input  logic        spi_mosi,
  input  logic        spi_cs_n,
  output logic        spi_miso
);
  import tb_pkg::*;

  localparam longint HISTORY = longint'(1) << HISTORY_BITS;
  localparam int PATTERN_PRBS7 = 0;
  localparam int PATTERN_PRBS15 = 1;
  localparam int PATTERN_CLOCK = 2;
  localparam int PATTERN_CASE = 3;

  // signal source settings
  int  pattern = PATTERN_PRBS7;
  real bit_period_ns = 4.0;
  real bit_start_ns = 0.0;
  real amplitude = 80.0;
  real level_offset = 0.0;
  real isi_tau_ns = 0.0;
  real noise_rms = 0.0;
  // half width of the uniform noise, in whole codes
  int  noise_uniform = 0;
  real jitter_ns = 0.0;
  real jitter_period_ns = 1000.0;
  logic [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15 + 64'(CHANNEL);

  // marker pulses added to the signal, [start, end) by sample index in increasing order
  real pulse_height = 0.0;
  longint pulse_start [$];
  longint pulse_end [$];

  // SYNC latch; pattern_shift starts the ramp that many samples later than the other ADC's
  int late_latch = 0;
  int pattern_shift = 0;
  bit sync_pending = 0;
  real sync_rise_ns = 0.0;

  // alignment ramps, one per SYNC; epoch e has time base 0 at ramp_start[e]
  longint ramp_start [EPOCHS];
  int epoch_count = 0;

  // generated samples by sample index, and the samples sent in the order they left, which is
  // what the capture sees when a stop goes unnoticed
  logic [7:0] history [HISTORY];
  longint generated = 0;
  int clipped = 0;
  logic [7:0] sent [HISTORY];
  longint sent_count = 0;
  longint ramp_sent [EPOCHS];

  // case file samples, two's complement, indexed by time base from 256
  logic [7:0] case_samples [CASE_SAMPLES];
  int case_length = 0;

  // output state
  longint out_index = 0;
  bit stop_pending = 0;
  real stop_length_ns = 0.0;
  int stop_phase = 0;
  int stops = 0;
  bit stopped = 0;
  real stop_rise_ns = 0.0;

  // signal generator state
  longint bit_index = 0;
  real level = 0.0;
  real edge_ns = 0.0;
  real edge_value = 0.0;
  logic [14:0] lfsr = 15'h7FFF;
  bit clock_bit = 0;

  function automatic logic [63:0] next_random();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state;
  endfunction

  function automatic real uniform();
    logic [63:0] r;
    r = next_random();
    return (real'(r[52:1]) + 0.5) / 4503599627370496.0;
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = uniform();
    u2 = uniform();
    return $sqrt(-2.0 * $ln(u1)) * $cos(TWO_PI * u2);
  endfunction

  function automatic bit next_data_bit();
    bit b;
    case (pattern)
      PATTERN_PRBS7: begin
        b = lfsr[6] ^ lfsr[5];
        lfsr = {lfsr[13:0], b};
      end
      PATTERN_PRBS15: begin
        b = lfsr[14] ^ lfsr[13];
        lfsr = {lfsr[13:0], b};
      end
      default: begin
        clock_bit = ~clock_bit;
        b = clock_bit;
      end
    endcase
    return b;
  endfunction

  function automatic real bit_edge(longint b);
    real t;
    t = bit_start_ns + real'(b) * bit_period_ns;
    if (jitter_ns != 0.0) t += jitter_ns * $sin(TWO_PI * t / jitter_period_ns);
    return t;
  endfunction

  function automatic real filtered(real t);
    if (isi_tau_ns <= 0.0) return level;
    return level + (edge_value - level) * $exp(-(t - edge_ns) / isi_tau_ns);
  endfunction

  function automatic real analog_at(real t);
    real te;
    te = bit_edge(bit_index + 1);
    while (te <= t) begin
      edge_value = filtered(te);
      edge_ns = te;
      bit_index++;
      level = next_data_bit() ? amplitude : -amplitude;
      te = bit_edge(bit_index + 1);
    end
    return filtered(t);
  endfunction

  function automatic logic [7:0] signal_code(longint n, real t);
    real v;
    int code;
    longint base;
    v = analog_at(t) + level_offset;
    if (noise_rms > 0.0) v += noise_rms * gaussian();
    if (noise_uniform > 0) v += real'(int'(next_random() % 64'(2 * noise_uniform + 1)) - noise_uniform);
    while (pulse_end.size() > 0 && pulse_end[0] <= n) begin
      void'(pulse_start.pop_front());
      void'(pulse_end.pop_front());
    end
    if (pulse_start.size() > 0 && pulse_start[0] <= n) v += pulse_height;
    if (pattern == PATTERN_CASE && case_length > 0 && epoch_count > 0) begin
      base = n - ramp_start[epoch_count - 1] - 256;
      if (base >= 0) return case_samples[int'(base % longint'(case_length))] ^ 8'h80;
    end
    code = $rtoi(v + ((v < 0.0) ? -0.5 : 0.5));
    if (code > 127 || code < -128) clipped++;
    if (code > 127) code = 127;
    if (code < -128) code = -128;
    return 8'(code) ^ 8'h80;
  endfunction

  function automatic void generate_upto(longint last);
    real t;
    longint r;
    logic [7:0] raw;
    while (generated <= last) begin
      t = sample_time(generated) + SKEW_NS;
      if (sync_pending && sync_rise_ns + SYNC_SETUP_NS <= t && epoch_count < EPOCHS) begin
        ramp_start[epoch_count] = generated + longint'(late_latch) + longint'(PATTERN_DELAY) + longint'(pattern_shift);
        ramp_sent[epoch_count] = -1;
        epoch_count++;
        sync_pending = 0;
      end
      raw = signal_code(generated, t);
      if (epoch_count > 0) begin
        r = generated - ramp_start[epoch_count - 1];
        if (r >= 0 && r < 256) raw = 8'(r);
      end
      history[HISTORY_BITS'(generated)] = raw;
      generated++;
    end
  endfunction

  always @(posedge sync) begin
    sync_pending = 1;
    sync_rise_ns = $realtime;
  end

  task automatic wait_until(real t);
    real d;
    d = t - $realtime;
    if (d > 0.0) #(d);
  endtask

  // test controls
  task automatic stop_clock(real length_ns, int phase);
    stop_length_ns = length_ns;
    stop_phase = phase;
    stop_pending = 1;
  endtask

  // A new bit period goes on from the last edge. Edges at the old bit numbers of the new period
  // would lie in the past, and the channel's decay from there overflows.
  task automatic set_signal(int kind, real bit_ns, real amp, real tau_ns, real noise);
    if (bit_ns != bit_period_ns && bit_index > 0) bit_start_ns = edge_ns - real'(bit_index) * bit_ns;
    pattern = kind;
    bit_period_ns = bit_ns;
    amplitude = amp;
    isi_tau_ns = tau_ns;
    noise_rms = noise;
  endtask

  // a pulse that starts later than every sample generated so far and after the previous pulse
  function automatic bit add_pulse(longint first, longint length);
    if (first <= generated || length <= 0) return 0;
    if (pulse_end.size() > 0 && first <= pulse_end[pulse_end.size() - 1]) return 0;
    pulse_start.push_back(first);
    pulse_end.push_back(first + length);
    return 1;
  endfunction

  task automatic load_case(string path);
    int fd;
    int value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("adc %0d: cannot open case file %s", CHANNEL, path);
      case_length = 0;
      return;
    end
    case_length = 0;
    while (case_length < CASE_SAMPLES && $fscanf(fd, "%d", value) == 1) begin
      case_samples[case_length] = 8'(value);
      case_length++;
    end
    $fclose(fd);
    pattern = PATTERN_CASE;
  endtask

  // lookup for the scoreboard, by the time base of an epoch
  function automatic int epoch_of(longint start, int length);
    for (int e = epoch_count - 1; e >= 0; e--)
      if (ramp_sent[e] >= 0 && ramp_sent[e] + start + longint'(length) <= sent_count) return e;
    return -1;
  endfunction

  function automatic bit sample_known(int epoch, longint t);
    longint n;
    if (epoch < 0 || epoch >= epoch_count || ramp_sent[epoch] < 0) return 0;
    n = ramp_sent[epoch] + t;
    return n >= 0 && n < sent_count && n >= sent_count - HISTORY;
  endfunction

  function automatic int record_sample(int epoch, longint t);
    logic [7:0] raw;
    raw = sent[HISTORY_BITS'(ramp_sent[epoch] + t)];
    return int'($signed(raw ^ 8'h80));
  endfunction

  function automatic longint ramp_of(int epoch);
    return ramp_start[epoch];
  endfunction

  // output, one bit time per step: even sample on 7:0, odd sample on 15:8
  initial begin
    real t_data;
    real t_edge;
    dclk = 0;
    data = '0;
    ovr = 0;
    forever begin
      t_data = sample_time(out_index + 1) + SKEW_NS + PIPELINE_NS;
      wait_until(t_data);

      if (stop_pending || pdn === 1'b1 || reset_n === 1'b0) begin
        stopped = 1;
        stops++;
        stop_rise_ns = $realtime;
        if (stop_pending) begin
          stop_pending = 0;
          #(stop_length_ns);
        end
        while (pdn === 1'b1 || reset_n === 1'b0) #(10.0);
        out_index = first_sample_after($realtime - SKEW_NS - PIPELINE_NS) + longint'(stop_phase);
        stop_phase = 0;
        stopped = 0;
        continue;
      end

      generate_upto(out_index + 1);
      data = {history[HISTORY_BITS'(out_index + 1)], history[HISTORY_BITS'(out_index)]};
      for (longint n = out_index; n <= out_index + 1; n++) begin
        if (epoch_count > 0 && n == ramp_start[epoch_count - 1]) ramp_sent[epoch_count - 1] = sent_count;
        sent[HISTORY_BITS'(sent_count)] = history[HISTORY_BITS'(n)];
        sent_count++;
      end
      ovr = clipped > 0;
      clipped = 0;
      t_edge = t_data + 0.5 * (sample_time(out_index + 3) - sample_time(out_index + 1));
      wait_until(t_edge);
      dclk = ~dclk;
      out_index += 2;
    end
  end

  // serial port, 16-bit commands, mode 0
  int spi_bits = 0;
  logic [15:0] spi_shift = '0;
  logic [7:0] spi_read = '0;
  bit spi_reading = 0;
  int spi_writes = 0;
  int spi_reads = 0;
  int spi_errors = 0;
  logic [15:0] last_command = '0;
  logic [7:0] register_file [128];
  real range_stop_ns = ADC_RANGE_STOP_NS;
  int range_stop_phase = -1;
  real range_stop_delay_ns = 0.0;
  // a test that places the stop itself turns off the stop of the range write
  bit range_stop_by_test = 0;

  initial spi_miso = 0;

  always @(negedge spi_cs_n) begin
    spi_bits = 0;
    spi_shift = '0;
    spi_reading = 0;
  end

  always @(posedge spi_sclk) if (spi_cs_n == 1'b0) begin
    spi_shift = {spi_shift[14:0], spi_mosi};
    spi_bits++;
    if (spi_bits == 8) begin
      spi_reading = spi_shift[7];
      spi_read = register_file[spi_shift[6:0]];
    end
  end

  always @(negedge spi_sclk) if (spi_cs_n == 1'b0) begin
    if (spi_bits >= 8 && spi_bits < 16 && spi_reading) begin
      spi_miso = spi_read[7];
      spi_read = {spi_read[6:0], 1'b0};
    end else begin
      spi_miso = 0;
    end
  end

  always @(posedge spi_cs_n) begin
    spi_miso = 0;
    if (spi_bits != ADC_COMMAND_BITS) begin
      if (spi_bits != 0) spi_errors++;
    end else if (spi_shift[15]) begin
      spi_reads++;
      last_command = spi_shift;
    end else begin
      spi_writes++;
      last_command = spi_shift;
      register_file[spi_shift[14:8]] = spi_shift[7:0];
      if (spi_shift[14:8] == ADC_RANGE_REGISTER && range_stop_by_test)
        ;
      else if (spi_shift[14:8] == ADC_RANGE_REGISTER && range_stop_delay_ns > 0.0)
        fork
          begin
            #(range_stop_delay_ns);
            stop_clock(range_stop_ns, range_stop_phase < 0 ? int'(next_random() & 64'd7) : range_stop_phase);
          end
        join_none
      else if (spi_shift[14:8] == ADC_RANGE_REGISTER)
        stop_clock(range_stop_ns, range_stop_phase < 0 ? int'(next_random() & 64'd7) : range_stop_phase);
    end
  end

endmodule
