  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.5 clk = ~clk;

  // device under test
  logic        full_valid, full_buffer, full_take, release_buffer;
  logic [31:0] full_record;
  logic [47:0] full_start_time;
  logic [4:0]  full_flags;
  logic [11:0] full_blocks;
  logic        rd_en, rd_buffer;
  logic [11:0] rd_addr;
  logic [63:0] rd_data;
  logic        bus_req, bus_we, reg_ack, reg_err;
  logic [31:0] bus_addr, bus_wdata, reg_rdata;

  engine dut (.*, .rst_in(rst));

  // one register access of the bus, stopping the bench on a bus error
  task automatic bus_access(input logic write, input logic [31:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(negedge clk);
    bus_req = 1'b1;
    bus_we = write;
    bus_addr = address;
    bus_wdata = data;
    @(negedge clk);
    bus_req = 1'b0;
    while (!reg_ack) @(negedge clk);
    if (reg_err) begin
      $display("FAIL bus error at %08x", address);
      $finish;
    end
    value = reg_rdata;
  endtask
