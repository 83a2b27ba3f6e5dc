module mask_sets (
  input  logic        clk,
  input  logic        rst,

  // staging set, host side, one access at a time until done
  input  logic        host_request,
  input  logic        host_write,
  input  logic [5:0]  host_entry,
  input  logic [27:0] host_limits,
  output logic        host_done,
  output logic [27:0] stage_limits,

  // a commit is taken only while the sets are not busy
  output logic        busy,
  input  logic        commit,
  input  logic        switch_set,

  // current set, read at the record start, limits three cycles after the read
  input  logic        record_read,
  input  logic [5:0]  record_entry,
  output logic [27:0] record_limits
);

  // limits {B, A, L, U}, seven bits each
  localparam logic [27:0] RESET_LIMITS = {7'd0, 7'd127, 7'd0, 7'd127};

  // One EBR holds the staging set at words 0 to 63 and the two sets behind it
  // at 64 to 127 and 128 to 191. The reset clears the staging words one a
  // cycle and marks both sets empty, so that they read as the reset mask.
  // A commit copies the staging set into the pending set, one word a cycle,
  // while host accesses wait, and an entry not yet copied reads through to
  // the staging set, which cannot change until the copy ends. A generation
  // switch in mid-copy therefore finds the new current set complete.
  (* ram_style = "block", no_rw_check *) logic [27:0] words [256];

  logic       clearing, copying, copy_target, current;
  logic [1:0] set_filled;
  logic [6:0] sweep;

  assign busy = clearing || copying;

  // record reads, registered before the sweep is looked at
  logic       record_issue;
  logic [5:0] record_at;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) record_issue <= 1'b0;
    else record_issue <= record_read;
  end

  always_ff @(posedge clk) begin
    record_at <= record_entry;
  end

  // host accesses wait for the sweep and for the read port
  logic       host_waiting, host_writing;
  logic [5:0] host_at;
  logic [27:0] host_word;

  always_ff @(posedge clk) begin
    if (host_request) begin
      host_writing <= host_write;
      host_at <= host_entry;
      host_word <= host_limits;
    end
  end

  // read port: the record first, then the copy or the host. The copy's write
  // follows its read by a cycle, and sweep counts the words written, so an
  // entry below it is in the pending set and the rest read through.
  logic        read_through, copy_issue, host_issue, write_host;
  logic        read_record, read_host, read_copy, read_reset;
  logic [7:0]  read_address;
  logic [27:0] read_word;
  logic [6:0]  copy_read;
  logic [5:0]  copy_at;

  assign read_through = copying && copy_target == current && {1'b0, record_at} >= sweep;
  assign copy_issue = copying && !record_issue && !copy_read[6];
  assign host_issue = host_waiting && !busy && !record_issue && !host_writing;
  assign write_host = host_waiting && !busy && host_writing;

  always_comb begin
    if (record_issue) read_address = read_through ? {2'b00, record_at} : {current, !current, record_at};
    else if (copying) read_address = {2'b00, copy_read[5:0]};
    else read_address = {2'b00, host_at};
  end

  always_ff @(posedge clk) begin
    read_word <= words[read_address];
    copy_at <= copy_read[5:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_record <= 1'b0;
      read_host <= 1'b0;
      read_copy <= 1'b0;
    end else begin
      read_record <= record_issue;
      read_host <= host_issue;
      read_copy <= copy_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_reset <= !set_filled[current] && record_issue;
  end

  // write port: the clear, the copy's writes two cycles behind its reads, or the host
  logic        write_enable;
  logic [7:0]  write_address;
  logic [27:0] write_word;

  always_comb begin
    write_enable = 1'b1;
    write_address = {2'b00, host_at};
    write_word = host_word;
    if (clearing) begin
      write_address = {2'b00, sweep[5:0]};
      write_word = RESET_LIMITS;
    end else if (read_copy) begin
      write_address = {copy_target, !copy_target, copy_at};
      write_word = read_word;
    end else begin
      write_enable = write_host;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) words[write_address] <= write_word;
  end

  // the sweep counts the words cleared after reset, or copied
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing <= 1'b1;
      copying <= 1'b0;
      copy_target <= 1'b1;
      current <= 1'b0;
      set_filled <= 2'b00;
      sweep <= '0;
      host_waiting <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_done <= read_host || write_host;
      if (host_request) host_waiting <= 1'b1;
      else if (host_issue || write_host) host_waiting <= 1'b0;

      if (clearing) begin
        sweep <= sweep + 7'd1;
        if (sweep == 7'd63) clearing <= 1'b0;
      end else if (commit) begin
        copying <= 1'b1;
        copy_target <= !current;
        set_filled[!current] <= 1'b1;
        sweep <= '0;
      end else if (read_copy) begin
        sweep <= sweep + 7'd1;
        if (sweep == 7'd63) copying <= 1'b0;
      end
      if (switch_set) current <= !current;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) copy_read <= '0;
    else if (commit) copy_read <= '0;
    else if (copy_issue) copy_read <= copy_read + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (read_record || read_host) record_limits <= read_reset ? RESET_LIMITS : read_word;
  end

  // the host's word is the one after done, so both ends share one result register
  assign stage_limits = record_limits;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && commit && switch_set)
      $error("mask_sets: commit and set switch in one cycle");
    if (!rst && commit && busy)
      $error("mask_sets: commit while the sets are busy");
    if (!rst && host_request && host_waiting)
      $error("mask_sets: host access before the last one ended");
  end
`endif

endmodule
