module control
  import sda_regs_pkg::*;
#(
  parameter int          SPI_HALF_PERIOD   = 5,
  parameter int          MDIO_HALF_PERIOD  = 10,
  parameter int          FLASH_HALF_PERIOD = 4,
  parameter int          PHY_RESET_CYCLES  = 500_000,
  parameter int          ETH_RESET_CYCLES  = 64,
  parameter int          BRIDGE_TIMEOUT    = 1024,
  parameter logic [31:0] SYNC_WORD         = 32'h3E000100,
  parameter logic [5:0]  SYNC_BITS         = 6'd24,
  parameter int          SYNC_GUARD_CYCLES = 500
) (
  input  logic        clk,
  input  logic        rst_in,

  // register bus from the transport
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [31:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic        bus_err,
  output logic [31:0] bus_rdata,
  output logic        bus_stop,

  // capture A and B register slaves, capture domains
  input  logic        clk_cap_a,
  input  logic        rst_cap_a,
  output logic        cap_a_reg_req,
  output logic        cap_a_reg_we,
  output logic [31:0] cap_a_reg_addr,
  output logic [31:0] cap_a_reg_wdata,
  input  logic        cap_a_reg_ack,
  input  logic        cap_a_reg_err,
  input  logic [31:0] cap_a_reg_rdata,

  input  logic        clk_cap_b,
  input  logic        rst_cap_b,
  output logic        cap_b_reg_req,
  output logic        cap_b_reg_we,
  output logic [31:0] cap_b_reg_addr,
  output logic [31:0] cap_b_reg_wdata,
  input  logic        cap_b_reg_ack,
  input  logic        cap_b_reg_err,
  input  logic [31:0] cap_b_reg_rdata,

  // engine register slaves of both channels, engine domain
  input  logic        clk_engine,
  input  logic        rst_engine_in,
  output logic        engine_a_reg_req,
  output logic        engine_b_reg_req,
  output logic        engine_reg_we,
  output logic [31:0] engine_reg_addr,
  output logic [31:0] engine_reg_wdata,
  input  logic        engine_a_reg_ack,
  input  logic        engine_a_reg_err,
  input  logic [31:0] engine_a_reg_rdata,
  input  logic        engine_b_reg_ack,
  input  logic        engine_b_reg_err,
  input  logic [31:0] engine_b_reg_rdata,

  // resets, transport and status
  output logic [3:0]  reset_hold,
  output logic        transport_reset_request,
  input  logic [15:0] epoch,
  input  logic        engine_pll_locked,
  input  logic        eth_pll_locked,
  input  logic        synth_lock,
  input  logic        cap_a_synchronized,
  input  logic        cap_b_synchronized,
  input  logic        slip_event,
  input  logic [7:0]  slip_difference,
  input  logic [1:0]  resync_request,
  output logic        align_arm_a,
  output logic        align_arm_b,
  output logic [1:0]  adc_write_stop,
  output logic [3:0]  led,

  // ethernet addresses and counters
  output logic [47:0] mac_address,
  output logic [31:0] ip_address,
  output logic        count_read,
  output logic [2:0]  count_select,
  input  logic [31:0] count_value,

  // serial port, MDIO, flash
  output logic        spi_sclk,
  output logic        spi_mosi,
  input  logic        spi_miso,
  output logic [2:0]  spi_cs_n,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_reset_n,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // unit copies of the region resets
  logic rst, rst_engine;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  reset_copy engine_reset (.clk(clk_engine), .rst_in(rst_engine_in), .rst(rst_engine));

  // counters form one block from ETH_RX_GOOD
  localparam logic [31:0] REG_ETH_COUNTERS = REG_ETH_RX_GOOD;

  // address decode
  typedef enum logic [2:0] {TO_GLOBAL, TO_FLASH, TO_CAP_A, TO_CAP_B, TO_ENGINE, TO_NONE} target_t;

  function automatic target_t decode(input logic [31:0] address);
    logic [15:0] offset;
    offset = address[15:0];
    if (address[1:0] != 2'b00)
      return TO_NONE;
    if (address[31:16] == 16'h0000) begin
      if (address[15:4] == REG_FLASH_CTRL[15:4] || address[15:9] == REG_FLASH_BUFFER[15:9])
        return TO_FLASH;
      if (address[15:12] == 4'd0)
        return TO_GLOBAL;
    end
    if (address[31:16] == CHANNEL_A_BASE[31:16] || address[31:16] == CHANNEL_B_BASE[31:16]) begin
      if (offset >= 16'h0100)
        return TO_ENGINE;
      if (address[31:16] == CHANNEL_A_BASE[31:16])
        return TO_CAP_A;
      return TO_CAP_B;
    end
    if (address[31:17] == STORE_A_BASE[31:17] || address[31:17] == STORE_B_BASE[31:17])
      return TO_ENGINE;
    return TO_NONE;
  endfunction

  target_t target;

  assign target = decode(bus_addr);

  // global registers
  logic        global_ack, global_err, global_stop;
  logic [31:0] global_rdata;

  logic [31:0] scratch;
  logic [2:0]  hold;
  logic        eth_reset;
  logic [$clog2(ETH_RESET_CYCLES)-1:0] eth_reset_count;
  logic [3:0]  led_register;
  logic        slip_seen;
  logic [7:0]  slip_last;
  logic [1:0]  spi_target;
  logic [5:0]  spi_length;
  logic [10:0] mdio_control;
  logic [15:0] mdio_data;
  logic [47:0] mac_register;
  logic [31:0] ip_register;

  logic        spi_busy, spi_done, sync_pending, sync_active, sync_held;
  logic [1:0]  spi_done_target;
  logic [31:0] spi_received, spi_rx;
  logic        mdio_busy;
  logic [15:0] mdio_result;
  logic        mdio_busy_last;
  logic [4:0]  status_seen;
  logic        slip_arrived;
  logic [7:0]  slip_arrived_difference;
  logic        resync_write, auto_resync;

  // unmapped addresses end here with a bus error
  wire global_req = bus_req && (target == TO_GLOBAL || target == TO_NONE);

  // word offset in the global block
  wire [9:0] offset = bus_addr[11:2];
  wire count_word = offset[9:3] == REG_ETH_COUNTERS[11:5] && offset[2:0] != 3'd7;
  wire spi_length_ok = spi_length >= 6'd1 && spi_length <= 6'd32;
  wire spi_start_host = global_req && bus_we && offset == REG_SPI_TX[11:2]
                        && !spi_busy && !sync_pending && !sync_held && spi_target != 2'd3 && spi_length_ok;
  wire mdio_start = global_req && bus_we && !mdio_busy
                    && ((offset == REG_MDIO_CTRL[11:2] && bus_wdata[31]) || offset == REG_MDIO_DATA[11:2]);

  assign resync_write = global_req && bus_we && offset == REG_RESYNC[11:2] && bus_wdata[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      global_ack              <= 1'b0;
      global_err              <= 1'b0;
      global_stop             <= 1'b0;
      global_rdata            <= '0;
      scratch                 <= RESET_SCRATCH;
      hold                    <= RESET_RESET_CTRL[2:0];
      eth_reset               <= 1'b0;
      eth_reset_count         <= '0;
      led_register            <= RESET_LED[3:0];
      slip_seen               <= 1'b0;
      slip_last               <= '0;
      spi_target              <= RESET_SPI_CTRL[1:0];
      spi_length              <= RESET_SPI_CTRL[13:8];
      mdio_control            <= RESET_MDIO_CTRL[10:0];
      mdio_data               <= RESET_MDIO_DATA[15:0];
      mac_register            <= 48'h02005DA00001;
      ip_register             <= 32'hC000020A;
      transport_reset_request <= 1'b0;
      spi_rx                  <= RESET_SPI_RX;
      mdio_busy_last          <= 1'b0;
    end else begin
      global_ack              <= global_req;
      global_err              <= 1'b0;
      global_stop             <= 1'b0;
      global_rdata            <= '0;
      transport_reset_request <= 1'b0;

      // the ethernet reset ends by itself, because only ethernet can carry the write that would end it
      if (eth_reset_count != '0)
        eth_reset_count <= eth_reset_count - 1'b1;
      else
        eth_reset <= 1'b0;

      // serial port and mdio results
      if (spi_done && !sync_active)
        spi_rx <= spi_received;
      mdio_busy_last <= mdio_busy;
      if (mdio_busy_last && !mdio_busy && mdio_control[10])
        mdio_data <= mdio_result;

      // sticky slip, newest difference
      if (slip_arrived) begin
        slip_seen <= 1'b1;
        slip_last <= slip_arrived_difference;
      end

      if (global_req && target == TO_NONE)
        global_err <= 1'b1;
      else if (global_req) begin
        case (offset)
          REG_ID[11:2]:       global_rdata <= RESET_ID;
          REG_VERSION[11:2]:  global_rdata <= RESET_VERSION;
          REG_SCRATCH[11:2]: begin
            global_rdata <= scratch;
            if (bus_we) scratch <= bus_wdata;
          end
          REG_STATUS[11:2]:   global_rdata <= {26'd0, slip_seen, status_seen};
          // a write with a pulse bit set is refused, so that a host that still
          // resets through RESET_CTRL cannot release the held bits unseen
          REG_RESET_CTRL[11:2]: begin
            global_rdata <= {29'd0, hold};
            if (bus_we && (bus_wdata[3] || bus_wdata[8]))
              global_err <= 1'b1;
            else if (bus_we)
              hold <= bus_wdata[2:0];
          end
          REG_RESET_PULSE[11:2]:
            if (bus_we) begin
              transport_reset_request <= bus_wdata[8];
              global_stop             <= bus_wdata[3] || bus_wdata[8];
              if (bus_wdata[3]) begin
                eth_reset       <= 1'b1;
                eth_reset_count <= ($clog2(ETH_RESET_CYCLES))'(ETH_RESET_CYCLES - 1);
              end
            end
          REG_RESYNC[11:2]: ;
          REG_SLIP[11:2]: begin
            global_rdata <= {16'd0, slip_last, 7'd0, slip_seen};
            if (bus_we && bus_wdata[0] && !slip_arrived)
              slip_seen <= 1'b0;
          end
          REG_LED[11:2]: begin
            global_rdata <= {28'd0, led_register};
            if (bus_we) led_register <= bus_wdata[3:0];
          end
          REG_EPOCH[11:2]:    global_rdata <= {16'd0, epoch};
          REG_SPI_CTRL[11:2]: begin
            global_rdata <= {18'd0, spi_length, 6'd0, spi_target};
            if (bus_we) begin
              spi_target <= bus_wdata[1:0];
              spi_length <= bus_wdata[13:8];
            end
          end
          REG_SPI_TX[11:2]:
            global_err <= bus_we && !spi_start_host;
          REG_SPI_RX[11:2]:     global_rdata <= spi_rx;
          REG_SPI_STATUS[11:2]: global_rdata <= {31'd0, spi_busy || sync_pending || sync_held};
          REG_MDIO_CTRL[11:2]: begin
            global_rdata <= {mdio_busy, 20'd0, mdio_control};
            if (bus_we && mdio_busy)
              global_err <= 1'b1;
            else if (bus_we)
              mdio_control <= bus_wdata[10:0];
          end
          REG_MDIO_DATA[11:2]: begin
            global_rdata <= {mdio_busy, 15'd0, mdio_data};
            if (bus_we && mdio_busy)
              global_err <= 1'b1;
            else if (bus_we)
              mdio_data <= bus_wdata[15:0];
          end
          REG_ETH_MAC_HI[11:2]: begin
            global_rdata <= {16'd0, mac_register[47:32]};
            if (bus_we) mac_register[47:32] <= bus_wdata[15:0];
          end
          REG_ETH_MAC_LO[11:2]: begin
            global_rdata <= mac_register[31:0];
            if (bus_we) mac_register[31:0] <= bus_wdata;
          end
          REG_ETH_IP[11:2]: begin
            global_rdata <= ip_register;
            if (bus_we) ip_register <= bus_wdata;
          end
          default:
            if (count_word)
              global_rdata <= count_value;
            else
              global_err <= 1'b1;
        endcase
      end
    end

  // ethernet counts, read from their memory in the host
  assign count_read   = global_req && target == TO_GLOBAL && count_word;
  assign count_select = offset[2:0];

  assign reset_hold  = {eth_reset, hold};
  assign bus_stop    = global_stop;
  assign led         = led_register;
  assign mac_address = mac_register;
  assign ip_address  = ip_register;

  // status inputs from other domains and pins
  sync_bits #(.WIDTH(5)) status_sync (
    .clk, .rst,
    .d({cap_b_synchronized, cap_a_synchronized, synth_lock, eth_pll_locked, engine_pll_locked}),
    .q(status_seen)
  );

  // resync: both captures are armed at once and the sync command goes to the
  // synthesizer when the serial port is free
  assign auto_resync = |resync_request;
  wire resync = resync_write || auto_resync;

  // a request from the start of a sync command until its pattern has passed the
  // captures is held and armed after the guard, because an arm in that time is
  // taken by the pattern in flight and leaves the next sync edge unarmed
  logic [$clog2(SYNC_GUARD_CYCLES + 1)-1:0] sync_guard;

  wire sync_start     = sync_pending && !spi_busy;
  wire sync_in_flight = sync_start || sync_active || sync_guard != '0;
  wire arm            = (resync || sync_held) && !sync_in_flight;

  // The arm leaves for the captures from a register, because their
  // synchronizers sit far from the bus decode. It still arrives long before
  // the sync command has gone out over the serial port.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      align_arm_a <= 1'b0;
      align_arm_b <= 1'b0;
    end else begin
      align_arm_a <= arm;
      align_arm_b <= arm;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sync_pending <= 1'b0;
      sync_active  <= 1'b0;
      sync_held    <= 1'b0;
      sync_guard   <= '0;
    end else begin
      if (arm)
        sync_pending <= 1'b1;
      else if (sync_start)
        sync_pending <= 1'b0;

      if (sync_start)
        sync_active <= 1'b1;
      else if (spi_done)
        sync_active <= 1'b0;

      if (sync_active && spi_done)
        sync_guard <= ($clog2(SYNC_GUARD_CYCLES + 1))'(SYNC_GUARD_CYCLES);
      else if (sync_guard != '0)
        sync_guard <= sync_guard - 1'b1;

      if (resync && sync_in_flight)
        sync_held <= 1'b1;
      else if (arm)
        sync_held <= 1'b0;
    end

  // serial port
  logic [1:0]  spi_start_target;
  logic [5:0]  spi_start_length;
  logic [31:0] spi_start_data;

  assign spi_start_target = sync_start ? 2'd2 : spi_target;
  assign spi_start_length = sync_start ? SYNC_BITS : spi_length;
  assign spi_start_data   = sync_start ? SYNC_WORD : bus_wdata;

  spi_master #(.HALF_PERIOD(SPI_HALF_PERIOD)) u_spi (
    .clk, .rst_in,
    .start(spi_start_host || sync_start),
    .target(spi_start_target), .length(spi_start_length), .data(spi_start_data),
    .busy(spi_busy), .done(spi_done), .done_target(spi_done_target), .received(spi_received),
    .spi_sclk, .spi_mosi, .spi_miso, .spi_cs_n
  );

  // a write to an ADC may change its range, so it counts as a clock stop
  assign adc_write_stop[0] = spi_done && spi_done_target == 2'd0;
  assign adc_write_stop[1] = spi_done && spi_done_target == 2'd1;

  // mdio and phy reset; a start takes its fields from the write that starts it
  logic [10:0] mdio_operation;
  logic [15:0] mdio_wdata;

  assign mdio_operation = offset == REG_MDIO_CTRL[11:2] ? bus_wdata[10:0] : mdio_control;
  assign mdio_wdata     = offset == REG_MDIO_DATA[11:2] ? bus_wdata[15:0] : mdio_data;

  mdio_master #(.HALF_PERIOD(MDIO_HALF_PERIOD)) u_mdio (
    .clk, .rst_in, .start(mdio_start),
    .read(mdio_operation[10]), .phy(mdio_operation[9:5]), .register(mdio_operation[4:0]),
    .wdata(mdio_wdata),
    .busy(mdio_busy), .rdata(mdio_result),
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] phy_reset_timer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phy_reset_timer <= '0;
      phy_reset_n     <= 1'b0;
    end else if (!phy_reset_n) begin
      phy_reset_timer <= phy_reset_timer + 1'b1;
      if (phy_reset_timer == ($clog2(PHY_RESET_CYCLES + 1))'(PHY_RESET_CYCLES - 1))
        phy_reset_n <= 1'b1;
    end

  // configuration flash
  logic        flash_ack, flash_err;
  logic [31:0] flash_rdata;

  flash_port #(.HALF_PERIOD(FLASH_HALF_PERIOD), .BUFFER_BASE(REG_FLASH_BUFFER)) u_flash (
    .clk, .rst_in,
    .reg_req(bus_req && target == TO_FLASH), .reg_we(bus_we), .reg_addr(bus_addr), .reg_wdata(bus_wdata),
    .reg_ack(flash_ack), .reg_err(flash_err), .reg_rdata(flash_rdata),
    .flash_cs_n, .flash_mosi, .flash_miso
  );

  // bridges
  logic        cap_a_done, cap_a_err, cap_b_done, cap_b_err, engine_done, engine_err;
  logic [31:0] cap_a_rdata, cap_b_rdata, engine_rdata;

  control_bridge #(.TIMEOUT(BRIDGE_TIMEOUT), .TARGET_ASYNC_ASSERT(1'b1)) cap_a_bridge (
    .clk, .rst_in, .start(bus_req && target == TO_CAP_A), .we(bus_we), .addr(bus_addr), .wdata(bus_wdata),
    .done(cap_a_done), .err(cap_a_err), .rdata(cap_a_rdata),
    .target_clk(clk_cap_a), .target_rst_in(rst_cap_a),
    .target_req(cap_a_reg_req), .target_we(cap_a_reg_we), .target_addr(cap_a_reg_addr),
    .target_wdata(cap_a_reg_wdata), .target_ack(cap_a_reg_ack), .target_err(cap_a_reg_err),
    .target_rdata(cap_a_reg_rdata)
  );

  control_bridge #(.TIMEOUT(BRIDGE_TIMEOUT), .TARGET_ASYNC_ASSERT(1'b1)) cap_b_bridge (
    .clk, .rst_in, .start(bus_req && target == TO_CAP_B), .we(bus_we), .addr(bus_addr), .wdata(bus_wdata),
    .done(cap_b_done), .err(cap_b_err), .rdata(cap_b_rdata),
    .target_clk(clk_cap_b), .target_rst_in(rst_cap_b),
    .target_req(cap_b_reg_req), .target_we(cap_b_reg_we), .target_addr(cap_b_reg_addr),
    .target_wdata(cap_b_reg_wdata), .target_ack(cap_b_reg_ack), .target_err(cap_b_reg_err),
    .target_rdata(cap_b_reg_rdata)
  );

  // one bridge serves the engines of both channels
  logic engine_req;

  control_bridge #(.TIMEOUT(BRIDGE_TIMEOUT)) engine_bridge (
    .clk, .rst_in, .start(bus_req && target == TO_ENGINE), .we(bus_we), .addr(bus_addr), .wdata(bus_wdata),
    .done(engine_done), .err(engine_err), .rdata(engine_rdata),
    .target_clk(clk_engine), .target_rst_in(rst_engine_in),
    .target_req(engine_req), .target_we(engine_reg_we), .target_addr(engine_reg_addr),
    .target_wdata(engine_reg_wdata),
    .target_ack(engine_a_reg_ack || engine_b_reg_ack),
    .target_err(engine_a_reg_ack ? engine_a_reg_err : engine_b_reg_err),
    .target_rdata(engine_a_reg_ack ? engine_a_reg_rdata : engine_b_reg_rdata)
  );

  wire engine_channel_b = engine_reg_addr[31:16] == CHANNEL_B_BASE[31:16]
                          || engine_reg_addr[31:17] == STORE_B_BASE[31:17];

  assign engine_a_reg_req = engine_req && !engine_channel_b;
  assign engine_b_reg_req = engine_req && engine_channel_b;

  // slips that arrive while the crossing is busy are merged, with the newest
  // difference
  logic       slip_waiting, slip_ready;
  logic [7:0] slip_waiting_difference;

  always_ff @(posedge clk_engine or posedge rst_engine)
    if (rst_engine) begin
      slip_waiting            <= 1'b0;
      slip_waiting_difference <= '0;
    end else begin
      if (slip_event) begin
        slip_waiting            <= 1'b1;
        slip_waiting_difference <= slip_difference;
      end else if (slip_ready)
        slip_waiting <= 1'b0;
    end

  sync_handshake #(.WIDTH(8)) slip_crossing (
    .src_clk(clk_engine), .src_rst(rst_engine),
    .src_valid(slip_waiting), .src_ready(slip_ready), .src_data(slip_waiting_difference),
    .dst_clk(clk), .dst_rst(rst),
    .dst_valid(slip_arrived), .dst_ready(1'b1), .dst_data(slip_arrived_difference)
  );

  // response
  always_comb begin
    bus_ack   = global_ack || flash_ack || cap_a_done || cap_b_done || engine_done;
    bus_err   = (global_ack && global_err) || (flash_ack && flash_err) || (cap_a_done && cap_a_err)
                || (cap_b_done && cap_b_err) || (engine_done && engine_err);
    bus_rdata = '0;
    if (global_ack)  bus_rdata = global_rdata;
    if (flash_ack)   bus_rdata = flash_rdata;
    if (cap_a_done)  bus_rdata = cap_a_rdata;
    if (cap_b_done)  bus_rdata = cap_b_rdata;
    if (engine_done) bus_rdata = engine_rdata;
  end

endmodule
