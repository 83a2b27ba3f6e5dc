module eye_sweep (
  input  logic                   clk,
  input  logic                   rst_in,

  input  logic                   chunk_start,
  input  logic [4:0]             chunk,
  output logic                   chunk_done,
  output logic                   chunk_saturated,
  output logic                   clearing,

  output logic [1:0]             clear,
  output logic [10:0]            clear_address,
  input  logic [1:0]             value_valid,
  input  logic [17:0]            raw_value [8],
  input  logic [17:0]            equalized_value [8],
  input  logic [7:0]             raw_saturated,
  input  logic [7:0]             equalized_saturated,

  output logic                   store_write,
  output logic [13:0]            store_entry [4],
  output logic [18:0]            store_data [4]
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  localparam logic [18:0] BIN_SATURATED = 19'h7FFFF;

  // after a reset every cell and store entry is cleared before any other work
  logic        running, pending;
  logic [4:0]  current, pending_chunk;
  logic [11:0] step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing <= 1'b1;
      running <= 1'b0;
      pending <= 1'b0;
      step <= 12'd0;
    end else begin
      if (chunk_start && (clearing || running)) pending <= 1'b1;
      if (clearing) begin
        step <= step + 12'd1;
        if (step == 12'hFFF) clearing <= 1'b0;
      end else if (running) begin
        step <= step + 12'd1;
        if (step[6:0] == 7'd127) running <= 1'b0;
      end else if (chunk_start || pending) begin
        running <= 1'b1;
        pending <= 1'b0;
        step <= 12'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_start) pending_chunk <= chunk;
    if (!clearing && !running && (chunk_start || pending)) current <= chunk_start ? chunk : pending_chunk;
  end

  assign clear[0] = (clearing && !step[11]) || (running && !current[4]);
  assign clear[1] = (clearing && !step[11]) || (running && current[4]);
  assign clear_address = clearing ? step[10:0] : {current[3:0], step[6:0]};

  // bins come back three cycles after their clear
  logic [2:0]       sum_stage;
  logic [2:0][6:0]  amplitude;
  logic [2:0][4:0]  swept;
  logic [2:0]       last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sum_stage <= 3'b000;
    else sum_stage <= {sum_stage[1:0], running};
  end

  always_ff @(posedge clk) begin
    amplitude <= {amplitude[1:0], step[6:0]};
    swept <= {swept[1:0], current};
    last <= {last[1:0], running && step[6:0] == 7'd127};
  end

  logic [17:0]           cells [8];
  logic [7:0]            cells_saturated;
  logic                  cells_valid;
  logic                  cells_last;
  logic [6:0]            cells_amplitude;
  logic [4:0]            cells_chunk;

  // the cells read as zero while clearing, so the sums clear the store
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (clearing) cells[b] = 18'd0;
      else cells[b] = cells_chunk[4] ? equalized_value[b] : raw_value[b];
    end
    if (clearing) cells_saturated = 8'h00;
    else cells_saturated = cells_chunk[4] ? equalized_saturated : raw_saturated;
  end
  assign cells_valid = value_valid[cells_chunk[4]] && sum_stage[2];
  assign cells_last = last[2];
  assign cells_amplitude = amplitude[2];
  assign cells_chunk = swept[2];

  logic       saturated_any;
  logic [1:0] done_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      store_write <= 1'b0;
      chunk_done <= 1'b0;
      done_next <= 2'b00;
      chunk_saturated <= 1'b0;
      saturated_any <= 1'b0;
    end else begin
      done_next <= {done_next[0], cells_valid && cells_last};
      chunk_done <= done_next[1];
      store_write <= clearing || cells_valid;
      if (cells_valid) begin
        logic saturated_step;
        saturated_step = 1'b0;
        for (int q = 0; q < 4; q++) begin
          saturated_step |= cells_saturated[q] || cells_saturated[q + 4];
        end
        if (cells_amplitude == 7'd0) saturated_any <= saturated_step;
        else saturated_any <= saturated_any || saturated_step;
        if (cells_last) chunk_saturated <= saturated_any || saturated_step;
      end
    end
  end

  // a saturated bin sets every bit of its register, instead of passing a select
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (clearing) store_entry[q] <= {step, 2'(q)};
      else store_entry[q] <= {cells_chunk[4], 2'(q), cells_chunk[3:0], cells_amplitude};
      if (cells_saturated[q] || cells_saturated[q + 4]) store_data[q] <= BIN_SATURATED;
      else store_data[q] <= {1'b0, cells[q]} + {1'b0, cells[q + 4]};
    end
  end

endmodule
