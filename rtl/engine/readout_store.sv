module readout_store (
  input  logic              clk,
  input  logic              rst_in,

  input  logic              write,
  input  logic [13:0]       write_entry [4],
  input  logic [18:0]       write_data [4],

  input  logic              read,
  input  logic [13:0]       read_entry,
  output logic [18:0]       read_data
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  // entry e sits in bank e[12:11] ^ e[1:0] at {e[13], e[10:0]}, so the four
  // quarters of a sweep step and the four words of a snapshot block each
  // land in four different banks. The four entries of a write differ only
  // in those bits, so bank b takes the entry of writer b ^ key.
  logic [1:0]       read_bank_now;
  logic [11:0]      read_address;

  assign read_bank_now = read_entry[12:11] ^ read_entry[1:0];
  assign read_address = {read_entry[13], read_entry[10:0]};

  logic [18:0] bank_data [4];
  logic [18:0] bank_word [4];
  logic [1:0]  read_bank, word_bank;
  logic        read_pending;

  // A write is registered as offered and rotated to the banks behind that
  // register, so the rotation is selected by a register. A host read that
  // meets a write of its entry returns an undefined word, which can only happen
  // while a snapshot fills the store, so the memory carries no collision logic.
  logic        write_enable;
  logic [1:0]  key;
  logic [9:0]  write_common;
  logic [1:0]  write_low [4];
  logic [18:0] write_word [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_enable <= 1'b0;
    else write_enable <= write;
  end

  always_ff @(posedge clk) begin
    key <= write_entry[0][12:11] ^ write_entry[0][1:0];
    write_common <= {write_entry[0][13], write_entry[0][10:2]};
    for (int w = 0; w < 4; w++) begin
      write_low[w] <= write_entry[w][1:0];
      write_word[w] <= write_data[w];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    (* no_rw_check *) logic [18:0] entries [4096];
    logic [1:0]  writer;
    logic [18:0] read_word;

    assign writer = 2'(b) ^ key;

    always_ff @(posedge clk) begin
      if (write_enable) entries[{write_common, write_low[writer]}] <= write_word[writer];
      read_word <= entries[read_address];
    end

    assign bank_data[b] = read_word;
  end

  // every bank output is registered once more and the bank is chosen after
  // those registers, because the memory outputs settle late
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pending <= 1'b0;
      word_bank <= 2'd0;
      for (int b = 0; b < 4; b++) bank_word[b] <= '0;
    end else begin
      read_pending <= read;
      if (read_pending) begin
        word_bank <= read_bank;
        for (int b = 0; b < 4; b++) bank_word[b] <= bank_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) read_bank <= read_bank_now;
  end

  assign read_data = bank_word[word_bank];

endmodule
