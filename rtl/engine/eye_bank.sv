module eye_bank (
  input  logic         clk,
  input  logic         rst,

  input  logic         hit,
  input  logic [10:0]  hit_address,
  input  logic         clear,
  input  logic [10:0]  clear_address,

  output logic         value_valid,
  output logic [17:0]  value,
  output logic         saturated
);

  localparam logic [17:0] MAXIMUM = 18'h3FFFF;

  // A read that meets a write of its cell in the same cycle is never used,
  // because that write is forwarded, so the memory needs no collision logic.
  (* no_rw_check *) logic [17:0] cells [2048];
  logic [17:0] read_data;

  // Both block RAM ports are registered, so an update reaches the memory three
  // cycles after its read and a read misses the writes of the three updates
  // ahead of it. Their values are forwarded instead, the latest first, with the
  // selects decided while the read is on the way.
  logic        request_count;
  logic [10:0] request_address;

  logic        read_count, read_clear;
  logic [10:0] read_address;
  logic        match_near, match_middle, match_far;

  logic        compute_count, compute_clear;
  logic [10:0] compute_address;
  logic        from_near, from_middle, from_far, from_memory;
  logic [17:0] prior, base, next, update;
  logic [18:0] incremented;

  logic        write_enable, written_valid;
  logic [10:0] write_address, written_address;
  logic [17:0] write_data, written_data, older_data;

  // a clear takes the port, and the hit of that cycle is dropped
  assign request_count = hit && !clear;
  assign request_address = clear ? clear_address : hit_address;

  always_ff @(posedge clk) begin
    if (write_enable) cells[write_address] <= write_data;
    read_data <= cells[request_address];
  end

  // forwarding selects
  assign match_near = (compute_count || compute_clear) && compute_address == read_address;
  assign match_middle = write_enable && write_address == read_address;
  assign match_far = written_valid && written_address == read_address;

  assign base = ({18{from_near}} & write_data) | ({18{from_middle}} & written_data)
                | ({18{from_far}} & older_data) | ({18{from_memory}} & prior);

  // the saturation flag is taken from the base, which reaches the maximum on the
  // next count exactly when its bits above bit 0 are all set, so that the
  // increment's carry chain is not also in front of the flag's compare
  assign incremented = {1'b0, base} + 19'd1;
  assign next = incremented[18] ? MAXIMUM : incremented[17:0];
  assign update = compute_clear ? 18'd0 : next;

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
      saturated <= compute_count && &base[17:1];
    end
  end

  always_ff @(posedge clk) begin
    read_address <= request_address;
    compute_address <= read_address;
    from_near <= match_near;
    from_middle <= !match_near && match_middle;
    from_far <= !match_near && !match_middle && match_far;
    from_memory <= !match_near && !match_middle && !match_far;
    prior <= read_data;
    value <= base;
    write_address <= compute_address;
    write_data <= update;
    written_address <= write_address;
    written_data <= write_data;
    older_data <= written_data;
  end

endmodule
