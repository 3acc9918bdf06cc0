// Host unit: the SPI register bus, the host operations sent to the core and the log ring.
// Registers live on the control clock. A HOST_COMMAND write sends one operation to the
// core through a small FIFO and holds STATUS[6] until its result is back. Writes of the
// four global registers are sent the same way, one at a time, whenever no command runs,
// so the core keeps its own copy. The live count arrives as a Gray code and is converted
// after a two-flop synchronizer, and the port counters are added up here from small event
// counts. The flash controller, the keyed reboot and both MDIO masters sit on the same
// register bus.
module host
  import cac_pkg::*;
#(
  parameter int FLASH_TIMEOUT_BITS = 29,
  parameter int SCAN_GAP_LOW = 32
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            spi_sck,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output logic            spi_miso,
  output logic            host_irq,

  // core side of the host operation and log crossings
  input  logic            core_clk,
  input  logic            core_rst,
  output logic            core_host_valid,
  output host_request_t   core_host_request,
  input  logic            core_host_ready,
  input  logic            core_result_valid,
  input  host_result_t    core_result,
  input  logic            core_log_valid,
  input  denial_record_t  core_log_record,
  output logic [9:0]      core_log_space,

  // status from other domains, synchronized here
  input  logic            core_ready,
  input  logic            sdram_ready,
  input  logic [3:0]      rx_clock_present,
  input  logic            flush_running,
  input  logic [16:0]     live_entries_gray,
  input  logic [EVENT_BITS-1:0] port_stats_gray [4][12],

  // port configuration, changed by the host only while the port is disabled
  output logic [3:0]      port_enable,
  output logic [15:0]     vxlan_port,

  // configuration flash and reboot
  output logic            flash_sck,
  output logic            flash_cs_n,
  output logic            flash_mosi,
  input  logic            flash_miso,
  output logic            program_n,

  // PHY management, index 0 for link A and 1 for link B
  output logic [1:0]      mdc,
  output logic [1:0]      mdio_out,
  output logic [1:0]      mdio_oe,
  input  logic [1:0]      mdio_in
);

  localparam logic [15:0] ADDR_ID               = 16'h0000;
  localparam logic [15:0] ADDR_STATUS           = 16'h0001;
  localparam logic [15:0] ADDR_PORT_ENABLE      = 16'h0002;
  localparam logic [15:0] ADDR_VXLAN_PORT       = 16'h0003;
  localparam logic [15:0] ADDR_UNTRACKED_POLICY = 16'h0004;
  localparam logic [15:0] ADDR_GLOBAL_LIMIT     = 16'h0005;
  localparam logic [15:0] ADDR_LIVE_ENTRIES     = 16'h0006;
  localparam logic [15:0] ADDR_SCAN_GAP         = 16'h0007;
  localparam logic [15:0] ADDR_AGE_DIVIDER      = 16'h0008;
  localparam logic [15:0] ADDR_FEATURES         = 16'h0009;
  localparam logic [15:0] ADDR_MDIO_COMMAND     = 16'h000A;
  localparam logic [15:0] ADDR_MDIO_STATUS      = 16'h000B;
  localparam logic [15:0] ADDR_VERSION          = 16'h000C;
  localparam logic [15:0] ADDR_HOST_COMMAND     = 16'h0010;
  localparam logic [15:0] ADDR_LOG_STATUS       = 16'h0020;
  localparam logic [15:0] ADDR_LOG_DROPS        = 16'h0021;
  localparam logic [15:0] ADDR_LOG_RECORD3      = 16'h0025;
  localparam logic [15:0] ADDR_RX_STATS         = 16'h0040;
  localparam logic [15:0] ADDR_TX_STATS         = 16'h0060;

  localparam logic [31:0] DEVICE_ID = 32'h43414331;
  localparam int VXLAN_HOLD_CYCLES = 8;
  localparam int VXLAN_SETTLE_CYCLES = 16;

  // A scanner walk with every bucket expiring must end before a bucket's 14-bit elapsed
  // time wraps, which holds up to a gap of 1,615 slots. A SCAN_GAP write is therefore
  // clamped to the range 32 to 1,600 that host software uses. Only the top-level
  // testbench lowers SCAN_GAP_LOW, to walk the tables in a few milliseconds.
  localparam logic [31:0] SCAN_GAP_HIGH = 32'd1600;

  // global registers, in address order, which is also the order their writes are sent
  localparam int GLOBALS = 4;
  localparam logic [GLOBALS*16-1:0] GLOBAL_ADDRESS = {
    ADDR_AGE_DIVIDER, ADDR_SCAN_GAP, ADDR_GLOBAL_LIMIT, ADDR_UNTRACKED_POLICY
  };

  // each bit is the parity of the Gray bits above it, as a tree rather than a chain
  function automatic logic [31:0] from_gray(logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // SPI slave
  logic [15:0] read_address, read_done_address, write_address;
  logic [31:0] read_data, write_data;
  logic        read_done, write_strobe;

  host_spi spi (
    .clk(clk), .rst(rst),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .read_address(read_address), .read_data(read_data),
    .read_done(read_done), .read_done_address(read_done_address),
    .write_strobe(write_strobe), .write_address(write_address), .write_data(write_data)
  );

  // status from other domains
  logic        core_ready_sync, sdram_ready_sync, flush_running_sync;
  logic [3:0]  rx_clock_present_sync;
  logic [16:0] live_entries_gray_sync;

  sync_bit #(.WIDTH(7)) status_sync (
    .clk(clk), .rst(rst),
    .in({flush_running, rx_clock_present, sdram_ready, core_ready}),
    .out({flush_running_sync, rx_clock_present_sync, sdram_ready_sync, core_ready_sync})
  );

  sync_bit #(.WIDTH(17)) live_entries_sync (
    .clk(clk), .rst(rst), .in(live_entries_gray), .out(live_entries_gray_sync)
  );

  // port counters, one bank a port
  logic [3:0]  stat_counter;
  logic [31:0] stat_count [4];

  for (genvar port = 0; port < 4; port++) begin : g_port_stats
    logic [11:0][EVENT_BITS-1:0] events_gray;

    for (genvar counter = 0; counter < 12; counter++) begin : g_event
      assign events_gray[counter] = port_stats_gray[port][counter];
    end

    host_stats_bank bank (
      .clk(clk), .events_gray(events_gray),
      .read_counter(stat_counter), .read_count(stat_count[port])
    );
  end

  // operation crossings, both sides restart together
  logic link_rst_ctrl, link_rst_core;

  reset_sync ctrl_link_reset (.clk(clk),      .rst_in(rst || core_rst), .rst_out(link_rst_ctrl));
  reset_sync core_link_reset (.clk(core_clk), .rst_in(rst || core_rst), .rst_out(link_rst_core));

  host_request_t send_request;
  logic          send, request_full, request_empty;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(host_request_t)), .DEPTH_BITS(2)) request_fifo (
    .write_clk(clk), .write_rst(link_rst_ctrl), .write_en(send), .write_data(send_request),
    .full(request_full), .write_space(),
    .read_clk(core_clk), .read_rst(link_rst_core), .read_en(core_host_ready),
    .read_data(core_host_request), .empty(request_empty), .read_count()
  );

  assign core_host_valid = !request_empty;

  // the core answers every operation, including global writes, with one result
  /* verilator lint_off UNUSEDSIGNAL */
  host_result_t result_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         result_empty, take_result;

  async_fifo #(.WIDTH($bits(host_result_t)), .DEPTH_BITS(2)) result_fifo (
    .write_clk(core_clk), .write_rst(link_rst_core), .write_en(core_result_valid),
    .write_data(core_result), .full(), .write_space(),
    .read_clk(clk), .read_rst(link_rst_ctrl), .read_en(take_result),
    .read_data(result_out), .empty(result_empty), .read_count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign take_result = !result_empty;

  // log ring
  logic [127:0] log_record;
  logic [9:0]   log_count;
  logic [31:0]  log_drops;
  logic         log_pop;

  assign log_pop = read_done && read_done_address == ADDR_LOG_RECORD3;

  host_log_ring log_ring (
    .write_clk(core_clk), .write_rst(core_rst), .write_valid(core_log_valid),
    .write_record(core_log_record), .write_space(core_log_space),
    .read_clk(clk), .read_rst(rst), .pop(log_pop),
    .read_record(log_record), .read_count(log_count), .drops(log_drops)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) host_irq <= 1'b0;
    else     host_irq <= log_count != '0;
  end

  // flash controller and reboot
  logic [31:0] flash_read_value;
  logic        flash_read_hit;

  host_flash #(.TIMEOUT_BITS(FLASH_TIMEOUT_BITS)) flash (
    .clk(clk), .rst(rst),
    .write_strobe(write_strobe), .write_address(write_address), .write_data(write_data),
    .read_address(read_address), .read_value(flash_read_value), .read_hit(flash_read_hit),
    .flash_sck(flash_sck), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi),
    .flash_miso(flash_miso), .program_n(program_n)
  );

  // MDIO, one master per link, one frame at a time on either
  logic [31:0] mdio_command;
  logic [1:0]  mdio_start, mdio_busy;
  logic [15:0] mdio_read_data [2];
  logic        mdio_link, mdio_command_valid;

  assign mdio_command_valid = write_data[31:30] == 2'd1 || write_data[31:30] == 2'd2;

  for (genvar link = 0; link < 2; link++) begin : g_mdio
    assign mdio_start[link] = write_strobe && write_address == ADDR_MDIO_COMMAND
                           && mdio_busy == '0 && mdio_command_valid && write_data[29] == 1'(link);

    host_mdio master (
      .clk(clk), .rst(rst),
      .start(mdio_start[link]), .write(write_data[30]),
      .phy(write_data[25:21]), .register_number(write_data[20:16]), .write_data(write_data[15:0]),
      .busy(mdio_busy[link]), .read_data(mdio_read_data[link]),
      .mdc(mdc[link]), .mdio_out(mdio_out[link]), .mdio_oe(mdio_oe[link]),
      .mdio_in(mdio_in[link])
    );
  end

  // register file
  logic [3:0]  port_enable_register;
  logic [15:0] vxlan_port_register;
  logic        untracked_policy;
  logic [16:0] global_limit;
  logic [10:0] scan_gap, scan_gap_written;
  logic [23:0] age_divider;
  logic [3:0]  host_command;
  logic [31:0] host_arg [HOST_ARG_WORDS];
  logic [31:0] host_result [6];
  logic [31:0] global_value [GLOBALS];

  assign global_value[0] = {31'b0, untracked_policy};
  assign global_value[1] = {15'b0, global_limit};
  assign global_value[2] = {21'b0, scan_gap};
  assign global_value[3] = {8'b0, age_divider};

  always_comb begin
    if (write_data < 32'(SCAN_GAP_LOW))  scan_gap_written = 11'(SCAN_GAP_LOW);
    else if (write_data > SCAN_GAP_HIGH) scan_gap_written = 11'(SCAN_GAP_HIGH);
    else                                 scan_gap_written = write_data[10:0];
  end

  // operation sequencer: one operation in flight, an accepted command before pending globals
  logic [GLOBALS-1:0] global_dirty;
  logic               command_pending, in_flight, in_flight_command;
  host_request_t      command_request;
  logic               send_global, send_command, busy;
  logic [1:0]         global_pick;

  always_comb begin
    global_pick = '0;
    for (int i = GLOBALS - 1; i >= 0; i--) if (global_dirty[i]) global_pick = 2'(i);
  end

  assign send_command = !in_flight && !request_full && command_pending;
  assign send_global  = !in_flight && !request_full && !command_pending && global_dirty != '0;
  assign send         = send_command || send_global;
  assign busy         = command_pending || in_flight || global_dirty != '0;

  always_comb begin
    send_request = command_request;
    if (send_global) begin
      send_request.opcode = HOST_GLOBAL_WRITE;
      send_request.args   = {96'b0, global_value[global_pick], 16'b0, GLOBAL_ADDRESS[global_pick*16 +: 16]};
    end
  end

  // a core reset loses the operation in flight
  always_ff @(posedge clk or posedge link_rst_ctrl) begin
    if (link_rst_ctrl) begin
      in_flight         <= 1'b0;
      in_flight_command <= 1'b0;
    end else if (send) begin
      in_flight         <= 1'b1;
      in_flight_command <= send_command;
    end else if (take_result) begin
      in_flight         <= 1'b0;
    end
  end

  // the host may start opcodes 1 to 7 and 9 to 11, and only while STATUS[6] is clear
  logic command_accepted;
  assign command_accepted = write_strobe && write_address == ADDR_HOST_COMMAND && !busy
                         && ((write_data[3:0] != HOST_NOP && write_data[3:0] < HOST_GLOBAL_WRITE)
                             || (write_data[3:0] >= HOST_SERVICE_WRITE && write_data[3:0] <= HOST_SERVICE_READ));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      port_enable_register <= '0;
      vxlan_port_register  <= 16'd4789;
      untracked_policy     <= 1'b1;
      global_limit         <= 17'd32768;
      scan_gap             <= 11'd512;
      age_divider          <= 24'h3C0C06;
      host_command         <= '0;
      for (int i = 0; i < HOST_ARG_WORDS; i++) host_arg[i] <= '0;
      for (int i = 0; i < 6; i++) host_result[i] <= '0;
      global_dirty         <= '0;
      command_pending      <= 1'b0;
      command_request      <= '0;
      mdio_command         <= '0;
      mdio_link            <= 1'b0;
    end else begin
      if (send_command) command_pending <= 1'b0;
      if (send_global) global_dirty[global_pick] <= 1'b0;

      if (take_result && in_flight && in_flight_command) begin
        host_result[0] <= result_out.data[31:0];
        host_result[1] <= result_out.data[63:32];
        host_result[2] <= result_out.data[95:64];
        host_result[3] <= result_out.data[127:96];
        host_result[4] <= {16'b0, result_out.data[143:128]};
        host_result[5] <= {31'b0, result_out.found};
      end

      if (command_accepted) begin
        host_command            <= write_data[3:0];
        command_pending         <= 1'b1;
        command_request.opcode  <= host_opcode_t'(write_data[3:0]);
        command_request.args    <= {host_arg[4], host_arg[3], host_arg[2], host_arg[1], host_arg[0]};
      end

      if (mdio_start != '0) begin
        mdio_command <= write_data;
        mdio_link    <= write_data[29];
      end

      if (write_strobe) begin
        for (int i = 0; i < GLOBALS; i++)
          if (write_address == GLOBAL_ADDRESS[i*16 +: 16]) global_dirty[i] <= 1'b1;

        case (write_address)
          ADDR_PORT_ENABLE:      port_enable_register <= write_data[3:0];
          ADDR_VXLAN_PORT:       vxlan_port_register  <= write_data[15:0];
          ADDR_UNTRACKED_POLICY: untracked_policy     <= write_data[0];
          ADDR_GLOBAL_LIMIT:     global_limit         <= write_data[16:0];
          ADDR_SCAN_GAP:         scan_gap             <= scan_gap_written;
          ADDR_AGE_DIVIDER:      age_divider          <= write_data[23:0];
          16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015:
                                 host_arg[write_address[2:0] - 3'd1] <= write_data;
          default: ;
        endcase
      end
    end
  end

  // Port configuration. Each parser takes the VXLAN port with no synchronizer at the start
  // of each frame and keeps it to the frame's end. A new value therefore goes out only
  // VXLAN_HOLD_CYCLES after every port enable has gone clear, when every receive side has
  // seen its enable clear and takes no frame, and the enables then stay clear for
  // VXLAN_SETTLE_CYCLES, so that no frame is taken while the value may be changing.
  logic [4:0] vxlan_settle;
  logic [3:0] vxlan_hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      vxlan_port   <= 16'd4789;
      vxlan_settle <= '0;
      vxlan_hold   <= '0;
      port_enable  <= '0;
    end else begin
      if (port_enable == '0 && vxlan_port != vxlan_port_register) begin
        if (vxlan_hold == 4'(VXLAN_HOLD_CYCLES)) begin
          vxlan_port   <= vxlan_port_register;
          vxlan_settle <= 5'(VXLAN_SETTLE_CYCLES);
          vxlan_hold   <= '0;
        end else begin
          vxlan_hold   <= vxlan_hold + 1'b1;
        end
      end else begin
        vxlan_hold <= '0;
        if (vxlan_settle != '0) vxlan_settle <= vxlan_settle - 1'b1;
      end

      if (vxlan_settle != '0 || (port_enable == '0 && vxlan_port != vxlan_port_register))
        port_enable <= '0;
      else
        port_enable <= port_enable_register;
    end
  end

  // Read path. The counter's RAM address is registered from the register address, which
  // settles at least eight SCK periods before a word is loaded.
  logic [31:0] read_value;
  logic [1:0]  record_word, stat_port;
  logic        rx_stats_address, tx_stats_address;

  assign rx_stats_address = read_address[15:5] == ADDR_RX_STATS[15:5];
  assign tx_stats_address = read_address[15:4] == ADDR_TX_STATS[15:4];
  assign record_word      = read_address[1:0] - 2'd2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stat_port    <= '0;
      stat_counter <= '0;
    end else if (tx_stats_address) begin
      stat_port    <= read_address[3:2];
      stat_counter <= {2'b10, read_address[1:0]};
    end else begin
      stat_port    <= read_address[4:3];
      stat_counter <= {1'b0, read_address[2:0]};
    end
  end

  always_comb begin
    read_value = '0;
    case (read_address)
      ADDR_ID:               read_value = DEVICE_ID;
      ADDR_STATUS:           read_value = {24'b0, flush_running_sync, busy, rx_clock_present_sync,
                                           sdram_ready_sync, core_ready_sync};
      ADDR_PORT_ENABLE:      read_value = {28'b0, port_enable_register};
      ADDR_VXLAN_PORT:       read_value = {16'b0, vxlan_port_register};
      ADDR_UNTRACKED_POLICY: read_value = global_value[0];
      ADDR_GLOBAL_LIMIT:     read_value = global_value[1];
      ADDR_LIVE_ENTRIES:     read_value = from_gray({15'b0, live_entries_gray_sync});
      ADDR_SCAN_GAP:         read_value = global_value[2];
      ADDR_AGE_DIVIDER:      read_value = global_value[3];
      ADDR_FEATURES:         read_value = FEATURES_VALUE;
      ADDR_MDIO_COMMAND:     read_value = mdio_command;
      ADDR_MDIO_STATUS:      read_value = {15'b0, mdio_busy != '0, mdio_read_data[mdio_link]};
      ADDR_VERSION:          read_value = VERSION_VALUE;
      ADDR_HOST_COMMAND:     read_value = {28'b0, host_command};
      16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015:
                             read_value = host_arg[read_address[2:0] - 3'd1];
      16'h0018, 16'h0019, 16'h001A, 16'h001B, 16'h001C, 16'h001D:
                             read_value = host_result[read_address[2:0]];
      ADDR_LOG_STATUS:       read_value = {22'b0, log_count};
      ADDR_LOG_DROPS:        read_value = log_drops;
      16'h0022, 16'h0023, 16'h0024, 16'h0025:
                             read_value = log_count != '0 ? log_record[record_word * 32 +: 32] : '0;
      default:
        if (rx_stats_address || tx_stats_address) read_value = stat_count[stat_port];
        else if (flash_read_hit) read_value = flash_read_value;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_data <= '0;
    else     read_data <= read_value;
  end

endmodule
