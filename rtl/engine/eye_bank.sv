module eye_bank (
  input  logic         clk,
  input  logic         rst,

  input  logic         hit,
  input  logic [10:0]  hit_address,
  input  logic         clear,
  input  logic [10:0]  clear_address,

  output logic         value_valid,
  output logic [17:0]  value,
  output logic         value_saturated,
  output logic         saturated
);

  localparam logic [17:0] MAXIMUM = 18'h3FFFF;

  // A read that meets a write of its cell in the same cycle is never used,
  // because that write is accounted for below, so the memory needs no
  // collision logic.
  (* no_rw_check *) logic [17:0] cells [2048];
  logic [17:0] read_data;

  // Both block RAM ports are registered, so an update reaches the memory three
  // cycles after its read and a read misses the three updates ahead of it.
  // Instead of forwarding their values, the read stage counts the hits among
  // them on its cell since the newest clear of that cell, and the compute stage
  // adds that count to the read value, or to zero when such a clear was missed.
  // Saturating once by n equals saturating n times by one.
  logic        request_count;
  logic [10:0] request_address;

  logic        read_count, read_clear;
  logic [10:0] read_address;
  logic        match_near, match_middle, match_far;
  logic        cleared_near, cleared_middle, cleared_far;
  logic [1:0]  missed_far, missed_middle, missed;
  logic        missed_clear;

  logic        compute_count, compute_clear;
  logic [10:0] compute_address;
  logic [17:0] prior;
  logic [2:0]  step;
  logic [18:0] incremented;
  logic [17:0] next;
  logic        reached;

  logic        write_enable, write_clear, written_valid, written_clear;
  logic [10:0] write_address, written_address;
  logic [17:0] write_data;

  // a clear takes the port, and the hit of that cycle is dropped
  assign request_count = hit && !clear;
  assign request_address = clear ? clear_address : hit_address;

  always_ff @(posedge clk) begin
    if (write_enable) cells[write_address] <= write_data;
    read_data <= cells[request_address];
  end

  // updates the read misses, newest first
  assign match_near = (compute_count || compute_clear) && compute_address == read_address;
  assign match_middle = write_enable && write_address == read_address;
  assign match_far = written_valid && written_address == read_address;

  assign cleared_near = match_near && compute_clear;
  assign cleared_middle = match_middle && write_clear;
  assign cleared_far = match_far && written_clear;

  assign missed_far = 2'(match_far && !written_clear);
  assign missed_middle = cleared_middle ? 2'd0 : 2'(match_middle && !write_clear) + missed_far;
  assign missed = cleared_near ? 2'd0 : 2'(match_near && !compute_clear) + missed_middle;
  assign missed_clear = cleared_near || cleared_middle || cleared_far;

  // the maximum is detected from the operands, off the carry chain: the sum
  // reaches it only from a prior above 2^18 - 8, because the step is at most 4
  assign incremented = {1'b0, prior} + 19'(step);
  assign next = incremented[18] ? MAXIMUM : incremented[17:0];
  assign reached = &prior[17:3] && 4'(prior[2:0]) + 4'(step) >= 4'd7;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_count <= 1'b0;
      read_clear <= 1'b0;
      compute_count <= 1'b0;
      compute_clear <= 1'b0;
      write_enable <= 1'b0;
      written_valid <= 1'b0;
      value_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      read_count <= request_count;
      read_clear <= clear;
      compute_count <= read_count;
      compute_clear <= read_clear;
      write_enable <= compute_count || compute_clear;
      written_valid <= write_enable;
      value_valid <= compute_clear;
      saturated <= compute_count && reached;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= request_address;
    compute_address <= read_address;
    prior <= missed_clear ? 18'd0 : read_data;
    step <= 3'(missed) + 3'(read_count);
    value <= next;
    value_saturated <= reached;
    write_address <= compute_address;
    write_clear <= compute_clear;
    write_data <= compute_clear ? 18'd0 : next;
    written_address <= write_address;
    written_clear <= write_clear;
  end

endmodule
