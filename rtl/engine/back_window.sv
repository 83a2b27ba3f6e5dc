module back_window #(
  parameter int DEPTH = 64,
  parameter int STORE = 512
) (
  input  logic              clk,
  input  logic              rst_in,

  input  logic              start,
  input  logic              finished,
  input  logic              hold,

  input  logic              block_valid,
  output logic              block_ready,
  input  logic [63:0]       block_data,
  input  logic [11:0]       block_index,
  output logic              record_block,
  output logic [63:0]       arrived_data,
  output logic [11:0]       arrived_index,

  input  logic              advance,
  input  logic              rewind,
  input  logic [11:0]       rewind_block,
  input  logic              retain_valid,
  input  logic [11:0]       retain_block,
  output logic              window_ready,
  output logic              block_available,
  output logic              crowded,
  output logic [2:0][63:0]  window
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  localparam int ADDRESS = $clog2(STORE);

  logic        active, synced;
  logic        taken, store, full;
  logic [12:0] accepted, written, next_fetch;
  logic [11:0] base;
  logic        fetch, fetchable, fetched_valid, shift;
  logic [63:0] fetched;
  logic [1:0]  filled;

  // Blocks enter through a register stage at the port. Blocks that belong to
  // no record are taken and dropped, so that a front that runs on after the
  // last ui never stalls. Stale blocks of the previous record that arrive
  // before block 0 are dropped too. A stored block waits a cycle in a
  // register, so that the memory write starts from flip-flops.
  logic        held, incoming, arrived_valid, arrived_ready;
  logic [63:0] incoming_data;

  skid_buffer #(.WIDTH(76)) u_block_in (
    .clk, .rst,
    .flush(start),
    .hold(held),
    .in_valid(block_valid),
    .in_ready(block_ready),
    .in_data({block_index, block_data}),
    .out_valid(arrived_valid),
    .out_ready(arrived_ready),
    .out_data({arrived_index, arrived_data})
  );

  // The store keeps the blocks behind the window as well, so that the window
  // can be moved back to an instant that lies out of order. A block is only
  // overwritten once it lies before every block that a ui can still need.
  logic [12:0] lookahead, kept;

  assign kept = accepted - {1'b0, retain_block};
  assign arrived_ready = !held && !(active && full);
  assign taken = arrived_valid && arrived_ready;
  assign record_block = taken && (synced || arrived_index == 12'd0);
  assign store = record_block && active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held <= 1'b1;
      active <= 1'b0;
      synced <= 1'b0;
      incoming <= 1'b0;
    end else begin
      held <= hold;
      if (start) begin
        active <= 1'b1;
        synced <= 1'b0;
        incoming <= 1'b0;
      end else begin
        if (finished) active <= 1'b0;
        if (record_block) synced <= 1'b1;
        incoming <= store && !finished;
      end
    end
  end

  always_ff @(posedge clk) begin
    incoming_data <= arrived_data;
  end

  (* no_rw_check *) logic [63:0] memory [STORE];

  // a fetch only reads blocks written in an earlier cycle, so the memory needs no bypass
  always_ff @(posedge clk) begin
    if (incoming) memory[written[ADDRESS-1:0]] <= incoming_data;
    if (fetch) fetched <= memory[next_fetch[ADDRESS-1:0]];
  end

  // three blocks, oldest in window[0], and the next one in the memory's output register

  assign shift = fetched_valid && (filled != 2'd3 || advance);
  assign fetch = (!fetched_valid || shift) && fetchable && !rewind;
  assign window_ready = filled == 2'd3 && !rewind;
  // the scheduler decides an advance a cycle before the window moves, so a
  // block that this shift takes is not offered again
  assign block_available = advance ? fetched_valid && fetchable : fetched_valid || fetchable;

  always_ff @(posedge clk) begin
    if (shift) window <= {fetched, window[2], window[1]};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      accepted <= '0;
      written <= '0;
      next_fetch <= '0;
      base <= '0;
      filled <= 2'd0;
      fetched_valid <= 1'b0;
      fetchable <= 1'b0;
      full <= 1'b0;
      lookahead <= '0;
    end else if (start) begin
      accepted <= '0;
      written <= '0;
      next_fetch <= '0;
      base <= '0;
      filled <= 2'd0;
      fetched_valid <= 1'b0;
      fetchable <= 1'b0;
      full <= 1'b0;
      lookahead <= '0;
    end else begin
      logic [12:0] written_after;
      written_after = written + 13'(incoming);
      // Whether a stored block waits to be fetched, a register so that it
      // stays off the advance decision. The compares are formed for both
      // outcomes of the fetch, which only chooses.
      if (rewind) fetchable <= {1'b0, rewind_block} != written_after;
      else if (fetch) fetchable <= next_fetch + 13'd1 != written_after;
      else fetchable <= next_fetch != written_after;
      // The blocks from the base on are counted beside the base, and full is
      // formed for the next cycle from compares of that count that the late
      // store and advance only choose between. The kept count is taken from
      // this cycle with one block to spare, since a cycle adds at most one
      // block and the kept block only rises, and a move back is full for a
      // cycle while the count is formed anew.
      if (rewind) begin
        lookahead <= accepted + 13'(store) - {1'b0, rewind_block};
        full <= 1'b1;
      end else begin
        lookahead <= lookahead + 13'(store) - 13'(advance);
        if (store && !advance) full <= lookahead >= 13'(DEPTH + 2);
        else if (advance && !store) full <= lookahead >= 13'(DEPTH + 4);
        else full <= lookahead >= 13'(DEPTH + 3);
        if (retain_valid && kept >= 13'(STORE - 1)) full <= 1'b1;
      end
      if (store) accepted <= accepted + 13'd1;
      if (incoming) written <= written + 13'd1;
      if (rewind) begin
        next_fetch <= {1'b0, rewind_block};
        base <= rewind_block;
        filled <= 2'd0;
        fetched_valid <= 1'b0;
      end else begin
        if (fetch) next_fetch <= next_fetch + 13'd1;
        if (advance) base <= base + 12'd1;
        if (shift && filled != 2'd3) filled <= filled + 2'd1;
        fetched_valid <= fetch || (fetched_valid && !shift);
      end
    end
  end

  // a cycle late, which the two spare places absorb
  always_ff @(posedge clk or posedge rst) begin
    if (rst) crowded <= 1'b0;
    else crowded <= lookahead >= 13'(DEPTH + 1);
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && rewind && {1'b0, rewind_block} >= written)
      $error("back_window: rewind to block %0d, which is not stored yet", rewind_block);
    if (!rst && rewind && written - {1'b0, rewind_block} > 13'(STORE))
      $error("back_window: rewind to block %0d, which has been overwritten", rewind_block);
    if (!rst && rewind && retain_valid && rewind_block < retain_block)
      $error("back_window: rewind to block %0d, before the kept block %0d", rewind_block, retain_block);
    if (!rst && advance && !shift)
      $error("back_window: advance without a block to take");
  end
`endif

endmodule
