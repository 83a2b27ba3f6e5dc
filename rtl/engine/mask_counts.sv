module mask_counts (
  input  logic        clk,
  input  logic        rst,

  // write-back of one record into the open bank
  input  logic        write_back,
  input  logic        bank,
  input  logic [3:0]  slot_used,
  input  logic [5:0]  slot_bin [4],
  input  logic [15:0] slot_count [4][3],
  output logic        written,
  output logic        saturated,

  // the bank that is not open is cleared after a release
  input  logic        clear,
  output logic        cleared,

  // host reads, answered in turn after the write-back reads
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic        read_valid,
  output logic [31:0] read_data
);

  localparam logic [31:0] MAXIMUM = 32'hFFFFFFFF;

  // word 256 b + 4 q + r holds the hits of bank b, time bin q and region r
  (* no_rw_check *) logic [31:0] counts [512];

  // clears, 512 words after reset and 256 of the released bank; a clear
  // waits for the write port while a write-back is on the way
  logic       clear_active, clear_all, clear_waiting, port_busy;
  logic [8:0] clear_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_all <= 1'b1;
      clear_waiting <= 1'b0;
      clear_address <= 9'd0;
      cleared <= 1'b0;
    end else begin
      cleared <= 1'b0;
      if (clear) clear_waiting <= 1'b1;
      if (clear_active) begin
        clear_address <= clear_address + 9'd1;
        if (clear_all ? clear_address == 9'h1FF : clear_address[7:0] == 8'hFF) begin
          clear_active <= 1'b0;
          clear_all <= 1'b0;
          cleared <= 1'b1;
        end
      end else if (clear_waiting && !port_busy) begin
        clear_waiting <= 1'b0;
        clear_active <= 1'b1;
        clear_address <= {!bank, 8'd0};
      end
    end
  end


  // The write-back visits twelve words, one a cycle, and its read, add and
  // write are four stages apart. A record's words are all different, so no
  // read meets a write of its own word, and the next record starts long after.
  logic       pending, walking, walk_last;
  logic [1:0] item_slot, item_region;

  assign walk_last = item_slot == 2'd3 && item_region == 2'd2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending <= 1'b0;
      walking <= 1'b0;
      item_slot <= 2'd0;
      item_region <= 2'd0;
    end else begin
      if (write_back) pending <= 1'b1;
      if ((pending || write_back) && !walking && !clear_active) begin
        pending <= 1'b0;
        walking <= 1'b1;
        item_slot <= 2'd0;
        item_region <= 2'd0;
      end else if (walking) begin
        item_region <= item_region == 2'd2 ? 2'd0 : item_region + 2'd1;
        if (item_region == 2'd2) item_slot <= item_slot + 2'd1;
        if (walk_last) walking <= 1'b0;
      end
    end
  end

  // read port: write-back first, then the host
  logic        host_waiting, issue_host, issue_read, issue_update, issue_last;
  logic [8:0]  host_address, issue_address;
  logic [15:0] issue_increment;
  logic [15:0] by_region [4];

  assign issue_host = host_waiting && !walking;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) host_waiting <= 1'b0;
    else if (read) host_waiting <= 1'b1;
    else if (issue_host) host_waiting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read) host_address <= read_address;
  end

  logic        fetch_host, fetch_update, fetch_last;
  logic        sum_host, sum_update, sum_last;
  logic [15:0] fetch_increment, sum_increment;
  logic [8:0]  fetch_address, sum_address;
  logic [31:0] fetch_word, sum_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      issue_read <= 1'b0;
      issue_update <= 1'b0;
      issue_last <= 1'b0;
      fetch_host <= 1'b0;
      fetch_update <= 1'b0;
      fetch_last <= 1'b0;
      sum_host <= 1'b0;
      sum_update <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      issue_read <= issue_host;
      issue_update <= walking && slot_used[item_slot];
      issue_last <= walking && walk_last;
      fetch_host <= issue_read;
      fetch_update <= issue_update;
      fetch_last <= issue_last;
      sum_host <= fetch_host;
      sum_update <= fetch_update;
      sum_last <= fetch_last;
    end
  end

  // the region is picked before the slot, which maps to fewer cells than one select of twelve
  always_comb begin
    for (int t = 0; t < 4; t++)
      by_region[t] = item_region[1] ? slot_count[t][2] : item_region[0] ? slot_count[t][1] : slot_count[t][0];
  end

  always_ff @(posedge clk) begin
    issue_address <= walking ? {bank, slot_bin[item_slot], item_region} : host_address;
    issue_increment <= by_region[item_slot];
    fetch_word <= counts[issue_address];
    fetch_address <= issue_address;
    fetch_increment <= issue_increment;
    sum_word <= fetch_word;
    sum_address <= fetch_address;
    sum_increment <= fetch_increment;
  end

  // The sum is registered before it is limited, and the saturated flag is
  // raised by every sum that reaches the maximum.
  logic        total_update, total_last, update_write, any_saturated, reaches;
  logic [32:0] total;
  logic [8:0]  total_address, update_address;
  logic [31:0] update_word;

  assign reaches = total[32] || total[31:0] == MAXIMUM;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      total_update <= 1'b0;
      total_last <= 1'b0;
      update_write <= 1'b0;
      written <= 1'b0;
      saturated <= 1'b0;
      any_saturated <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      total_update <= sum_update;
      total_last <= sum_last;
      update_write <= total_update;
      written <= total_last;
      read_valid <= sum_host;
      if (write_back) any_saturated <= 1'b0;
      else if (total_update && reaches) any_saturated <= 1'b1;
      if (total_last) saturated <= any_saturated || (total_update && reaches);
    end
  end

  always_ff @(posedge clk) begin
    total <= {1'b0, sum_word} + 33'(sum_increment);
    total_address <= sum_address;
    update_address <= total_address;
    update_word <= total[32] ? MAXIMUM : total[31:0];
    if (sum_host) read_data <= sum_word;
  end

  always_ff @(posedge clk) begin
    if (clear_active) counts[clear_address] <= 32'd0;
    else if (update_write) counts[update_address] <= update_word;
  end

  assign port_busy = write_back || pending || walking || issue_update || fetch_update || sum_update || total_update
                     || update_write;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && clear_active && update_write) $error("mask_counts: write-back during a clear");
    if (!rst && write_back && (pending || walking)) $error("mask_counts: write-back before the last one ended");
  end
`endif

endmodule
