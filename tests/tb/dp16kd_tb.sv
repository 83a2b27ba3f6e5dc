`timescale 1ns/1ps

// one block RAM in the configuration that synthesis gives a memory of this width:
// port A writes, port B reads, byte enables on the low address pins
module dp16kd_width_check #(
  parameter int WIDTH = 18,
  parameter [319:0] INITVAL_00 = 320'h0
) (
  input  logic clk,
  output int   errors,
  output bit   done
);

  localparam int DEPTH = WIDTH == 36 ? 512 : WIDTH == 18 ? 1024 : WIDTH == 9 ? 2048 : 4096;
  localparam int SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : 2;

  logic [13:0] address_a = '0;
  logic [13:0] address_b = '0;
  logic [35:0] data_a = '0;
  logic [3:0]  enables = '0;
  logic        write_a = 1'b0;
  wire  [17:0] out_a, out_b;

  wire [13:0] pins_a = WIDTH == 36 ? {address_a[13:5], 1'b0, enables}
                     : WIDTH == 18 ? {address_a[13:4], 2'b00, enables[1:0]} : address_a;

  DP16KD #(
    .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .WRITEMODE_A("READBEFOREWRITE"),
    .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC"), .INITVAL_00(INITVAL_00)
  ) ram (
    .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]),
    .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]),
    .DIA7(data_a[7]), .DIA6(data_a[6]), .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]),
    .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
    .ADA13(pins_a[13]), .ADA12(pins_a[12]), .ADA11(pins_a[11]), .ADA10(pins_a[10]), .ADA9(pins_a[9]),
    .ADA8(pins_a[8]), .ADA7(pins_a[7]), .ADA6(pins_a[6]), .ADA5(pins_a[5]), .ADA4(pins_a[4]),
    .ADA3(pins_a[3]), .ADA2(pins_a[2]), .ADA1(pins_a[1]), .ADA0(pins_a[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(write_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]),
    .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]), .DOA8(out_a[8]),
    .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]),
    .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
    .DIB17(data_a[35]), .DIB16(data_a[34]), .DIB15(data_a[33]), .DIB14(data_a[32]), .DIB13(data_a[31]),
    .DIB12(data_a[30]), .DIB11(data_a[29]), .DIB10(data_a[28]), .DIB9(data_a[27]), .DIB8(data_a[26]),
    .DIB7(data_a[25]), .DIB6(data_a[24]), .DIB5(data_a[23]), .DIB4(data_a[22]), .DIB3(data_a[21]),
    .DIB2(data_a[20]), .DIB1(data_a[19]), .DIB0(data_a[18]),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]),
    .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]), .ADB1(address_b[1]), .ADB0(address_b[0]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]),
    .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]),
    .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]),
    .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
  );

  // a 36-bit port B drives both output halves
  wire [35:0] read_b = WIDTH == 36 ? {out_b, out_a} : {18'd0, out_b};
  wire [35:0] mask = (36'd1 << WIDTH) - 1;

  logic [35:0] expected [DEPTH];

  function automatic [35:0] byte_mask(input [3:0] enable);
    for (int i = 0; i < 4; i++) byte_mask[9 * i +: 9] = {9{enable[i]}};
  endfunction

  task automatic check(input bit ok, input string message);
    if (!ok) begin
      if (errors < 5) $display("dp16kd width %0d: %s", WIDTH, message);
      errors++;
    end
  endtask

  task automatic read_check(input int index);
    @(negedge clk);
    address_b = 14'(index << SHIFT);
    @(negedge clk);
    check(read_b == expected[index], $sformatf("word %0d reads %h, %h written", index, read_b, expected[index]));
  endtask

  initial begin
    int index;
    logic [35:0] value;
    logic [35:0] merged;
    errors = 0;
    done = 0;

    // contents from INITVAL_00, one 18-bit word in every 20 bits
    for (int i = 0; i < DEPTH; i++) expected[i] = '0;
    if (WIDTH == 18)
      for (int i = 0; i < 16; i++) expected[i] = {18'd0, INITVAL_00[20 * i +: 18]};
    for (int i = 0; i < 16; i++) read_check(i);

    // whole words, read back through port B in any order
    for (int i = 0; i < 200; i++) begin
      index = $urandom % DEPTH;
      value = {$urandom, $urandom} & mask;
      @(negedge clk);
      address_a = 14'(index << SHIFT);
      data_a = value;
      enables = '1;
      write_a = 1'b1;
      @(negedge clk);
      write_a = 1'b0;
      if (WIDTH != 36)
        check(out_a == expected[index][17:0],
              $sformatf("port A shows %h while writing word %0d, not the old %h", out_a, index, expected[index]));
      expected[index] = value;
      read_check(index);
      read_check($urandom % DEPTH);
    end

    // nine-bit byte enables of the 18- and 36-bit ports
    if (WIDTH >= 18)
      for (int i = 0; i < 50; i++) begin
        index = $urandom % DEPTH;
        value = {$urandom, $urandom} & mask;
        @(negedge clk);
        address_a = 14'(index << SHIFT);
        data_a = value;
        enables = 4'($urandom);
        write_a = 1'b1;
        merged = (expected[index] & ~byte_mask(enables)) | (value & byte_mask(enables));
        @(negedge clk);
        write_a = 1'b0;
        expected[index] = merged & mask;
        read_check(index);
      end

    done = 1;
  end

endmodule

module dp16kd_tb;

  logic clk = 0;
  initial forever #5 clk = ~clk;

  int  errors [5];
  bit  done [5];

  dp16kd_width_check #(.WIDTH(4))  width_4  (.clk, .errors(errors[0]), .done(done[0]));
  dp16kd_width_check #(.WIDTH(9))  width_9  (.clk, .errors(errors[1]), .done(done[1]));
  dp16kd_width_check #(.WIDTH(18)) width_18 (.clk, .errors(errors[2]), .done(done[2]));
  dp16kd_width_check #(.WIDTH(36)) width_36 (.clk, .errors(errors[3]), .done(done[3]));
  dp16kd_width_check #(
    .WIDTH(18), .INITVAL_00(320'h0111101249013b101555017460199a01c72020000249202aab033330400005555080000ffff0ffff)
  ) table_18 (.clk, .errors(errors[4]), .done(done[4]));

  initial begin
    int total;
    #(100_000);
    total = 0;
    foreach (errors[i]) total += errors[i];
    foreach (done[i]) if (!done[i]) total++;
    if (total == 0) $display("PASS dp16kd");
    else $display("FAIL dp16kd: %0d errors", total);
    $finish;
  end

endmodule
