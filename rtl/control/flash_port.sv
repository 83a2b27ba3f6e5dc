module flash_port
  import sda_regs_pkg::*;
#(
  parameter int          HALF_PERIOD  = 4,
  parameter logic [23:0] UPDATE_LIMIT = 24'h800000,
  parameter logic [31:0] BUFFER_BASE  = 32'h00001000
) (
  input  logic        clk,
  input  logic        rst_in,

  // register slave for FLASH_CTRL, FLASH_DATA, FLASH_STATUS and the buffer
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [31:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  typedef enum logic [2:0] {IDLE, FETCH, PICK, SHIFT, STORE, FINISH, GAP} state_t;

  state_t      state;
  logic [31:0] control_word;
  logic [23:0] address;
  logic        refused;

  wire [9:0]  send_count    = control_word[17:8];
  wire [9:0]  receive_count = control_word[27:18];
  wire        address_phase = control_word[28];

  // only reads, status, identification, write enable and disable, page program
  // and erase are carried out, the last two below the golden region; status
  // register writes and chip erase are refused with everything else
  function automatic logic permitted(input logic [28:0] word, input logic [23:0] target);
    logic [7:0] code;
    logic [9:0] sends, receives;
    logic       below, with_address;
    code         = word[7:0];
    sends        = word[17:8];
    receives     = word[27:18];
    with_address = word[28];
    below        = target < UPDATE_LIMIT;
    case (code)
      8'h03, 8'h0B, 8'h05, 8'h35, 8'h15, 8'h9F, 8'h4B, 8'h5A, 8'hAB, 8'h90,
      8'h06, 8'h04:
        return sends <= 10'd512 && receives <= 10'd512;
      8'h02:
        return with_address && below && sends != '0 && sends <= 10'd256 && receives == '0;
      8'h20, 8'h52, 8'hD8:
        return with_address && below && sends == '0 && receives == '0;
      default:
        return 1'b0;
    endcase
  endfunction

  // buffer, 128 words, byte 0 in bits 31:24 of word 0. A cycle either reads
  // or writes the buffer, so the data read in a write cycle is never used and
  // synthesis needs no bypass around the block RAM.
  (* no_rw_check *) logic [31:0] buffer [128];
  logic        buffer_en, buffer_we;
  logic [6:0]  buffer_addr;
  logic [31:0] buffer_wdata, buffer_rdata;

  always_ff @(posedge clk)
    if (buffer_en) begin
      if (buffer_we)
        buffer[buffer_addr] <= buffer_wdata;
      buffer_rdata <= buffer[buffer_addr];
    end

  // register decode
  wire in_buffer   = reg_addr[31:9] == BUFFER_BASE[31:9];
  wire is_control  = reg_addr == REG_FLASH_CTRL;
  wire is_address  = reg_addr == REG_FLASH_DATA;
  wire is_status   = reg_addr == REG_FLASH_STATUS;
  wire busy        = state != IDLE;
  wire start       = reg_req && reg_we && is_control && reg_wdata[31];

  logic bus_read_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      control_word     <= '0;
      address          <= '0;
      refused          <= 1'b0;
      reg_ack          <= 1'b0;
      reg_err          <= 1'b0;
      reg_rdata        <= '0;
      bus_read_pending <= 1'b0;
    end else begin
      reg_ack          <= 1'b0;
      reg_err          <= 1'b0;
      bus_read_pending <= 1'b0;

      if (bus_read_pending) begin
        reg_ack   <= 1'b1;
        reg_rdata <= buffer_rdata;
      end

      if (reg_req) begin
        reg_rdata <= '0;
        if (in_buffer) begin
          // the buffer belongs to the engine while a command runs
          if (busy) begin
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
          end else if (reg_we)
            reg_ack <= 1'b1;
          else
            bus_read_pending <= 1'b1;
        end else if (is_control) begin
          reg_ack <= 1'b1;
          if (reg_we && busy)
            reg_err <= 1'b1;
          else if (reg_we) begin
            control_word <= {1'b0, reg_wdata[30:0]};
            if (reg_wdata[31]) begin
              refused <= !permitted(reg_wdata[28:0], address);
              reg_err <= !permitted(reg_wdata[28:0], address);
            end
          end
          reg_rdata <= control_word;
        end else if (is_address) begin
          reg_ack <= 1'b1;
          if (reg_we && busy)
            reg_err <= 1'b1;
          else if (reg_we)
            address <= reg_wdata[23:0];
          reg_rdata <= {8'd0, address};
        end else if (is_status) begin
          reg_ack   <= 1'b1;
          reg_rdata <= {30'd0, refused, busy};
        end else begin
          reg_ack <= 1'b1;
          reg_err <= 1'b1;
        end
      end
    end

  // opcode, address, bytes out, bytes in
  typedef enum logic [1:0] {OPCODE, ADDRESS, SEND, RECEIVE} phase_t;

  phase_t      phase;
  logic [9:0]  byte_index;
  logic [6:0]  shift;
  logic [2:0]  bit_index;
  logic [7:0]  timer;
  logic [31:0] word;
  logic        flash_sclk, miso_seen;

  sync_bits miso_sync (.clk, .rst, .d(flash_miso), .q(miso_seen));

  wire       phase_end = timer == 8'(HALF_PERIOD - 1);
  wire       launch    = start && !busy && permitted(reg_wdata[28:0], address);
  wire [7:0] received  = {shift[6:0], miso_seen};

  logic [7:0] buffer_byte;

  always_comb
    case (byte_index[1:0])
      2'd0:    buffer_byte = buffer_rdata[31:24];
      2'd1:    buffer_byte = buffer_rdata[23:16];
      2'd2:    buffer_byte = buffer_rdata[15:8];
      default: buffer_byte = buffer_rdata[7:0];
    endcase

  always_comb begin
    buffer_en    = 1'b0;
    buffer_we    = 1'b0;
    buffer_addr  = reg_addr[8:2];
    buffer_wdata = reg_wdata;
    if (busy) begin
      buffer_addr  = byte_index[8:2];
      buffer_wdata = word;
      buffer_en    = state == FETCH || state == STORE;
      buffer_we    = state == STORE;
    end else if (reg_req && in_buffer) begin
      buffer_en = 1'b1;
      buffer_we = reg_we;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= IDLE;
      phase      <= OPCODE;
      byte_index <= '0;
      shift      <= '0;
      bit_index  <= '0;
      timer      <= '0;
      word       <= '0;
      flash_sclk <= 1'b0;
      flash_mosi <= 1'b0;
      flash_cs_n <= 1'b1;
    end else
      case (state)
        IDLE: begin
          timer <= '0;
          if (launch) begin
            flash_cs_n <= 1'b0;
            phase      <= OPCODE;
            shift      <= reg_wdata[6:0];
            flash_mosi <= reg_wdata[7];
            bit_index  <= '0;
            state      <= SHIFT;
          end
        end

        FETCH: state <= PICK;

        PICK: begin
          shift      <= buffer_byte[6:0];
          flash_mosi <= buffer_byte[7];
          state      <= SHIFT;
        end

        // mode 0, msb first, data in at the end of the high phase
        SHIFT: begin
          timer <= phase_end ? '0 : timer + 1'b1;
          if (phase_end && !flash_sclk)
            flash_sclk <= 1'b1;
          else if (phase_end) begin
            flash_sclk <= 1'b0;
            shift      <= received[6:0];
            flash_mosi <= shift[6];
            bit_index  <= bit_index + 1'b1;
            if (bit_index == 3'd7) begin
              timer <= '0;
              case (phase)
                OPCODE, ADDRESS:
                  if (address_phase && (phase == OPCODE || byte_index < 10'd2)) begin
                    byte_index <= phase == OPCODE ? '0 : byte_index + 1'b1;
                    phase      <= ADDRESS;
                    case (phase == OPCODE ? 2'd0 : byte_index[1:0] + 2'd1)
                      2'd0:    begin shift <= address[22:16]; flash_mosi <= address[23]; end
                      2'd1:    begin shift <= address[14:8];  flash_mosi <= address[15]; end
                      default: begin shift <= address[6:0];   flash_mosi <= address[7];  end
                    endcase
                  end else if (send_count != '0) begin
                    phase      <= SEND;
                    byte_index <= '0;
                    state      <= FETCH;
                  end else if (receive_count != '0) begin
                    phase      <= RECEIVE;
                    byte_index <= '0;
                    word       <= '0;
                    shift      <= '0;
                    flash_mosi <= 1'b0;
                  end else
                    state <= FINISH;
                SEND:
                  if (byte_index + 1'b1 < send_count) begin
                    byte_index <= byte_index + 1'b1;
                    state      <= FETCH;
                  end else if (receive_count != '0) begin
                    phase      <= RECEIVE;
                    byte_index <= '0;
                    word       <= '0;
                    shift      <= '0;
                    flash_mosi <= 1'b0;
                  end else
                    state <= FINISH;
                default: begin
                  case (byte_index[1:0])
                    2'd0:    word[31:24] <= received;
                    2'd1:    word[23:16] <= received;
                    2'd2:    word[15:8]  <= received;
                    default: word[7:0]   <= received;
                  endcase
                  state <= STORE;
                end
              endcase
            end
          end
        end

        // each byte is written through, its word completed later
        STORE: begin
          byte_index <= byte_index + 1'b1;
          if (byte_index[1:0] == 2'd3)
            word <= '0;
          shift      <= '0;
          flash_mosi <= 1'b0;
          if (byte_index + 1'b1 == receive_count)
            state <= FINISH;
          else
            state <= SHIFT;
        end

        FINISH: begin
          timer <= phase_end ? '0 : timer + 1'b1;
          if (phase_end) begin
            flash_cs_n <= 1'b1;
            flash_mosi <= 1'b0;
            state      <= GAP;
          end
        end

        // chip select high for a half period
        GAP: begin
          timer <= phase_end ? '0 : timer + 1'b1;
          if (phase_end)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase

  USRMCLK u_usrmclk (.USRMCLKI(flash_sclk), .USRMCLKTS(1'b0));

endmodule
