// Four-state run of the synthesized netlist through bring-up and the first frames
`timescale 1ns / 10fs

module tb_fourstate_netlist;

  localparam real REF_HALF = 20.0;
  localparam real CARD_RESET_NS = 2000.0;
  localparam real PHY_START_NS = 4000.0;
  localparam real HOST_START_NS = 9000.0;
  localparam real READY_LIMIT_NS = 200000.0;
  localparam real FRAMES_LIMIT_NS = 40000.0;
  localparam int  SPI_HALF_NS = 50;
  localparam int  MAX_STREAM = 320;
  localparam int  MAX_FRAME = 128;
  localparam int  FRAMES_PER_PORT = 2;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_PORT_ENABLE = 16'h0002;
  localparam logic [31:0] DEVICE_ID = 32'h43414331;

  // receive clock half periods, a few tens of ppm apart
  function automatic real rx_half(input int port);
    case (port)
      0:       return 4.0;
      1:       return 3.9998;
      2:       return 4.0002;
      default: return 4.0001;
    endcase
  endfunction

  // board side
  logic       clk_ref = 1'b0;
  logic       card_reset_n = 1'b0;
  logic [3:0] rxc = 4'bxxxx;
  logic [3:0] rx_ctl = 4'bxxxx;
  logic [3:0] rxd [4] = '{4'bxxxx, 4'bxxxx, 4'bxxxx, 4'bxxxx};
  logic       spi_sck = 1'bx;
  logic       spi_mosi = 1'bx;
  logic       spi_cs_drive = 1'bz;
  logic       flash_miso_drive = 1'bz;

  // The constraints put pull-ups on the SPI select and flash MISO, so those two float
  // high. Every other pin that nobody drives is X until its source starts.
  tri1 spi_cs_n = spi_cs_drive;
  tri1 flash_miso = flash_miso_drive;

  wire        program_n, host_irq, spi_miso, flash_cs_n, flash_mosi;
  wire [3:0]  txc, tx_ctl, phy_reset_n;
  wire [3:0]  txd [4];
  wire        phy_a_mdc, phy_b_mdc;
  wire        phy_a_mdio, phy_b_mdio;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_addr;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;

  cac_top dut (
    .clk_ref(clk_ref), .card_reset_n(card_reset_n), .program_n(program_n),
    .phy0_rxc(rxc[0]), .phy0_rx_ctl(rx_ctl[0]), .phy0_rxd(rxd[0]),
    .phy0_txc(txc[0]), .phy0_tx_ctl(tx_ctl[0]), .phy0_txd(txd[0]), .phy0_reset_n(phy_reset_n[0]),
    .phy1_rxc(rxc[1]), .phy1_rx_ctl(rx_ctl[1]), .phy1_rxd(rxd[1]),
    .phy1_txc(txc[1]), .phy1_tx_ctl(tx_ctl[1]), .phy1_txd(txd[1]), .phy1_reset_n(phy_reset_n[1]),
    .phy_a_mdc(phy_a_mdc), .phy_a_mdio(phy_a_mdio),
    .phy2_rxc(rxc[2]), .phy2_rx_ctl(rx_ctl[2]), .phy2_rxd(rxd[2]),
    .phy2_txc(txc[2]), .phy2_tx_ctl(tx_ctl[2]), .phy2_txd(txd[2]), .phy2_reset_n(phy_reset_n[2]),
    .phy3_rxc(rxc[3]), .phy3_rx_ctl(rx_ctl[3]), .phy3_rxd(rxd[3]),
    .phy3_txc(txc[3]), .phy3_tx_ctl(tx_ctl[3]), .phy3_txd(txd[3]), .phy3_reset_n(phy_reset_n[3]),
    .phy_b_mdc(phy_b_mdc), .phy_b_mdio(phy_b_mdio),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_addr(sdram_addr), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .host_irq(host_irq),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso)
  );

  // error count and the first 40 messages
  logic armed = 1'b0;
  realtime armed_at;
  int errors = 0;
  int reported = 0;
  int checks = 0;
  bit ended = 1'b0;

  task automatic error(input string message);
    errors++;
    if (reported < 40) begin
      reported++;
      $display("ERROR %t: %s", $realtime, message);
    end
  endtask

  // Called by the checks that netlist_checks.py adds to the netlist. The first report of
  // each kind is shown even past the first 40 messages.
  int memory_unknowns = 0;
  int reset_unknowns = 0;
  int block_ram_unknowns = 0;

  task automatic report(input string kind, input string name, input string values);
    int seen;
    if (armed) begin
      if (kind == "memory") begin
        seen = memory_unknowns;
        memory_unknowns++;
      end else if (kind == "asynchronous reset") begin
        seen = reset_unknowns;
        reset_unknowns++;
      end else begin
        seen = block_ram_unknowns;
        block_ram_unknowns++;
      end
      if (seen == 0 && reported >= 40) $display("ERROR %t: %s %s: %s (first of its kind)", $realtime, kind, name, values);
      error($sformatf("%s %s: %s", kind, name, values));
    end
  endtask

  // An undriven pin reads Z; it counts as floating only where the pin may be released.
  task automatic expect_known(input string name, input logic [31:0] value, input int width,
                              input bit may_float = 1'b0);
    string shown = "";
    bit bad = 1'b0;
    for (int i = width - 1; i >= 0; i--) begin
      case (value[i])
        1'b0:    shown = {shown, "0"};
        1'b1:    shown = {shown, "1"};
        1'bz:    begin shown = {shown, "z"}; bad |= !may_float; end
        default: begin shown = {shown, "x"}; bad = 1'b1; end
      endcase
    end
    if (bad) error($sformatf("%s is %s", name, shown));
  endtask

  // The bit loop runs only when the XOR of the bits is unknown, because this is called
  // on every change of the pins.
  task automatic check_known(input string name, input logic [31:0] value, input int width,
                             input bit may_float = 1'b0);
    logic [31:0] mask;
    mask = width == 32 ? 32'hFFFF_FFFF : (32'd1 << width) - 1;
    if (^(value & mask) === 1'bx) expect_known(name, value, width, may_float);
  endtask

  // clocks
  always #(REF_HALF) clk_ref = !clk_ref;

  // rises once, for the power-on blocks that netlist_checks.py adds
  logic power_on = 1'b0;

  initial #1 power_on = 1'b1;

  // frames on the receive side, preamble and gap included; bit 8 is RX_DV
  logic [8:0]  stream [4][MAX_STREAM];
  int          stream_length [4] = '{0, 0, 0, 0};
  logic [7:0]  frame_bytes [4][FRAMES_PER_PORT][MAX_FRAME];
  int          frame_length [4][FRAMES_PER_PORT];

  for (genvar port = 0; port < 4; port++) begin : g_phy
    real half;
    int  position = 0;
    logic [8:0] symbol;

    // Data changes a quarter period ahead of each edge, where the input delay of the
    // device would centre it.
    initial begin
      half = rx_half(port);
      #(PHY_START_NS);
      wait (phy_reset_n[port] === 1'b1);
      #(3.0 * port);
      rx_ctl[port] = 1'b0;
      rxd[port] = 4'h0;
      rxc[port] = 1'b0;
      forever begin
        symbol = 9'h000;
        if (position < stream_length[port]) begin
          symbol = stream[port][position];
          position++;
        end
        #(half / 2.0);
        rxd[port] = symbol[3:0];
        rx_ctl[port] = symbol[8];
        #(half / 2.0);
        rxc[port] = 1'b1;
        #(half / 2.0);
        rxd[port] = symbol[7:4];
        #(half / 2.0);
        rxc[port] = 1'b0;
      end
    end
  end

  // frames out of the transmit side, sampled 2 ns after each TXC edge
  int         frames_out [4] = '{0, 0, 0, 0};
  int         frames_wrong = 0;

  for (genvar port = 0; port < 4; port++) begin : g_capture
    logic [3:0] low_nibble;
    logic       enable;
    logic       in_frame = 1'b0;
    logic       seen_sfd = 1'b0;
    logic       tx_error = 1'b0;
    logic [7:0] value;
    logic [7:0] captured [2048];
    int         length = 0;

    always @(posedge txc[port]) begin
      #2;
      low_nibble = txd[port];
      enable = tx_ctl[port];
    end

    always @(negedge txc[port]) begin
      #2;
      value = {txd[port], low_nibble};
      if (enable === 1'b1) begin
        if (!in_frame) begin
          in_frame = 1'b1;
          seen_sfd = 1'b0;
          tx_error = 1'b0;
          length = 0;
        end
        if (tx_ctl[port] !== 1'b1) tx_error = 1'b1;
        if (!seen_sfd) begin
          if (value === 8'hD5) seen_sfd = 1'b1;
          else if (value !== 8'h55) error($sformatf("port %0d: preamble byte %h", port, value));
        end else if (length < 2048) begin
          captured[length] = value;
          length++;
        end
      end else if (in_frame) begin
        in_frame = 1'b0;
        frame_done();
      end
    end

    // each port sends the frames received on its pair, in order
    task automatic frame_done;
      int sent;
      bit same;
      sent = frames_out[port];
      frames_out[port]++;
      if (sent >= FRAMES_PER_PORT) begin
        frames_wrong++;
        error($sformatf("port %0d: frame %0d of %0d bytes not expected", port, sent, length));
        return;
      end
      same = length == frame_length[port ^ 1][sent] && !tx_error;
      for (int i = 0; same && i < length; i++) same = captured[i] === frame_bytes[port ^ 1][sent][i];
      if (same) begin
        $display("frame %0d out of port %0d at %t: %0d bytes as sent on port %0d", sent, port, $realtime,
                 length, port ^ 1);
      end else begin
        frames_wrong++;
        error($sformatf("port %0d frame %0d: %0d bytes%s, expected the %0d bytes sent on port %0d",
                        port, sent, length, tx_error ? " with TX_ER" : "", frame_length[port ^ 1][sent],
                        port ^ 1));
      end
    endtask
  end

  // frame contents
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ ((next[0] ^ value[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  task automatic put(input int port, input int frame, input int at, input logic [7:0] value);
    frame_bytes[port][frame][at] = value;
  endtask

  task automatic put16(input int port, input int frame, input int at, input logic [15:0] value);
    put(port, frame, at, value[15:8]);
    put(port, frame, at + 1, value[7:0]);
  endtask

  // padding, then the FCS, least significant byte first
  task automatic finish_frame(input int port, input int frame, input int length);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 4; i++) crc = crc_step(crc, frame_bytes[port][frame][i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) put(port, frame, length - 4 + i, crc[8 * i +: 8]);
    frame_length[port][frame] = length;
  endtask

  // an ARP request, 64 bytes, untracked by class
  task automatic build_arp(input int port, input int frame);
    for (int i = 0; i < MAX_FRAME; i++) put(port, frame, i, 8'h00);
    for (int i = 0; i < 6; i++) put(port, frame, i, 8'hFF);
    put16(port, frame, 6, 16'h0200);
    put16(port, frame, 8, 16'h0000);
    put16(port, frame, 10, {8'(port), 8'h01});
    put16(port, frame, 12, 16'h0806);
    put16(port, frame, 14, 16'h0001);
    put16(port, frame, 16, 16'h0800);
    put16(port, frame, 18, 16'h0604);
    put16(port, frame, 20, 16'h0001);
    for (int i = 0; i < 6; i++) put(port, frame, 22 + i, frame_bytes[port][frame][6 + i]);
    put16(port, frame, 28, 16'h0A00);
    put16(port, frame, 30, {8'(port), 8'h01});
    put16(port, frame, 38, 16'h0A00);
    put16(port, frame, 40, {8'(port), 8'h02});
    finish_frame(port, frame, 64);
  endtask

  // a UDP datagram of VLAN 999, which no tenant maps, 80 bytes: tracked by class and
  // untracked by the core
  task automatic build_udp(input int port, input int frame);
    logic [31:0] sum;
    for (int i = 0; i < MAX_FRAME; i++) put(port, frame, i, 8'h00);
    put16(port, frame, 0, 16'h0200);
    put16(port, frame, 2, 16'h0000);
    put16(port, frame, 4, {8'(port), 8'h02});
    put16(port, frame, 6, 16'h0200);
    put16(port, frame, 8, 16'h0000);
    put16(port, frame, 10, {8'(port), 8'h01});
    put16(port, frame, 12, 16'h8100);
    put16(port, frame, 14, 16'd999);
    put16(port, frame, 16, 16'h0800);
    put16(port, frame, 18, 16'h4500);
    put16(port, frame, 20, 16'd58);
    put16(port, frame, 24, 16'h4000);
    put16(port, frame, 26, 16'h4011);
    put16(port, frame, 30, 16'h0A00);
    put16(port, frame, 32, {8'(port), 8'h01});
    put16(port, frame, 34, 16'h0A00);
    put16(port, frame, 36, {8'(port), 8'h02});
    sum = 0;
    for (int i = 18; i < 38; i += 2) sum += {frame_bytes[port][frame][i], frame_bytes[port][frame][i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    put16(port, frame, 28, ~sum[15:0]);
    put16(port, frame, 38, 16'd5000 + 16'(port));
    put16(port, frame, 40, 16'd53);
    put16(port, frame, 42, 16'd38);
    for (int i = 46; i < 76; i++) put(port, frame, i, 8'(i));
    finish_frame(port, frame, 80);
  endtask

  // preamble, SFD, frame and a 12-byte gap for every frame of a port
  task automatic queue_frames(input int port);
    int at = 0;
    for (int frame = 0; frame < FRAMES_PER_PORT; frame++) begin
      for (int i = 0; i < 7; i++) stream[port][at++] = 9'h155;
      stream[port][at++] = 9'h1D5;
      for (int i = 0; i < frame_length[port][frame]; i++) stream[port][at++] = {1'b1, frame_bytes[port][frame][i]};
      for (int i = 0; i < 12; i++) stream[port][at++] = 9'h000;
    end
    stream_length[port] = at;
  endtask

  // SPI host, mode 0 at 10 MHz
  task automatic spi_transfer(input int bits, input logic [63:0] out, output logic [63:0] in);
    in = '0;
    spi_cs_drive = 1'b0;
    spi_sck = 1'b0;
    #(2 * SPI_HALF_NS);
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = out[i];
      #(SPI_HALF_NS);
      in[i] = spi_miso;
      spi_sck = 1'b1;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(2 * SPI_HALF_NS);
    spi_cs_drive = 1'b1;
    #(2 * SPI_HALF_NS);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
    logic [63:0] in;
    spi_transfer(56, {8'h00, 8'h02, address, value}, in);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
    logic [63:0] in;
    spi_transfer(64, {8'h03, address, 8'h00, 32'h0}, in);
    value = in[31:0];
    if (^value === 1'bx) error($sformatf("SPI read of %h returned %b", address, value));
  endtask

  // pins and the handshakes between the units, once every domain has left reset. A
  // transmit data bus is exempt while its TX_CTL is low, and the bidirectional buses may
  // float but never carry X.
  task automatic check_pins;
    checks++;
    check_known("program_n", program_n, 1);
    check_known("host_irq", host_irq, 1);
    check_known("spi_miso", spi_miso, 1, 1'b1);
    check_known("flash_cs_n", flash_cs_n, 1);
    check_known("flash_mosi", flash_mosi, 1);
    check_known("phy_a_mdc", phy_a_mdc, 1);
    check_known("phy_b_mdc", phy_b_mdc, 1);
    check_known("phy_a_mdio", phy_a_mdio, 1, 1'b1);
    check_known("phy_b_mdio", phy_b_mdio, 1, 1'b1);
    check_known("txc", txc, 4);
    check_known("tx_ctl", tx_ctl, 4);
    check_known("phy_reset_n", phy_reset_n, 4);
    for (int port = 0; port < 4; port++)
      if (tx_ctl[port] !== 1'b0) check_known($sformatf("phy%0d_txd", port), txd[port], 4);
    check_known("sdram_clk", sdram_clk, 1);
    check_known("sdram_cke", sdram_cke, 1);
    check_known("sdram_command", {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}, 4);
    check_known("sdram_ba", sdram_ba, 2);
    check_known("sdram_addr", sdram_addr, 13);
    check_known("sdram_dqm", sdram_dqm, 4);
    check_known("sdram_dq", sdram_dq, 32, 1'b1);
  endtask

  // Names as they survive flattening; log_space is not among them.
  task automatic check_internal;
    checks++;
    check_known("port_enable", dut.port_enable, 4);
    check_known("vxlan_port", dut.vxlan_port, 16);
    check_known("desc_read", dut.desc_read, 4);
    check_known("desc_empty", dut.desc_empty, 4);
    check_known("verdict_valid", dut.verdict_valid, 1);
    check_known("verdict_space", dut.verdict_space, 6);
    check_known("verdict_empty", dut.verdict_empty, 1);
    check_known("verdict_out_valid", dut.verdict_out_valid, 1);
    check_known("sdram_request_valid", dut.sdram_request_valid, 1);
    check_known("sdram_request_space", dut.sdram_request_space, 6);
    check_known("sdram_response_valid", dut.sdram_response_valid, 1);
    check_known("sdram_ready", dut.sdram_ready, 1);
    check_known("host_valid", dut.host_valid, 1);
    check_known("host_ready", dut.host_ready, 1);
    check_known("host_result_valid", dut.host_result_valid, 1);
    check_known("core_ready", dut.core_ready, 1);
    check_known("flush_running", dut.flush_running, 1);
    check_known("log_valid", dut.log_valid, 1);
    check_known("live_entries_gray", dut.live_entries_gray, 17);
    check_known("rx_clock_present", dut.rx_clock_present, 4);
  endtask

  always @(program_n or host_irq or spi_miso or flash_cs_n or flash_mosi or txc or tx_ctl
           or txd[0] or txd[1] or txd[2] or txd[3] or phy_reset_n or phy_a_mdc or phy_b_mdc
           or phy_a_mdio or phy_b_mdio or sdram_clk or sdram_cke or sdram_cs_n or sdram_ras_n
           or sdram_cas_n or sdram_we_n or sdram_ba or sdram_addr or sdram_dqm or sdram_dq)
    if (armed) check_pins();

  always @(dut.port_enable or dut.vxlan_port or dut.desc_read or dut.desc_empty or dut.verdict_valid
           or dut.verdict_space or dut.verdict_empty or dut.verdict_out_valid or dut.sdram_request_valid
           or dut.sdram_request_space or dut.sdram_response_valid or dut.sdram_ready or dut.host_valid
           or dut.host_ready or dut.host_result_valid or dut.core_ready or dut.flush_running
           or dut.log_valid or dut.live_entries_gray or dut.rx_clock_present)
    if (armed) check_internal();

  // ARB's descriptor heads and the descriptor reads at every core clock edge from the
  // first one after the core reset ends: never unknown, and all clear until the core is
  // ready
  logic core_reset_seen = 1'b0;
  logic core_armed = 1'b0;
  int core_checks = 0;
  int core_taken = 0;

  always @(dut.rst_core) begin
    if (dut.rst_core === 1'b1) core_reset_seen = 1'b1;
    if (dut.rst_core === 1'b0 && core_reset_seen) core_armed = 1'b1;
  end

  always @(posedge dut.clk_core) begin
    if (core_armed) begin
      core_checks++;
      check_known("head_valid", dut.\admission_core.head_valid , 4);
      check_known("head_request", dut.\admission_core.head_request , 4);
      check_known("desc_read", dut.desc_read, 4);
      if (dut.core_ready !== 1'b1 && (dut.desc_read !== 4'b0000 || dut.\admission_core.head_valid  !== 4'b0000
                                     || dut.\admission_core.head_request  !== 4'b0000)) begin
        core_taken++;
        error($sformatf("core not ready with desc_read %b, head_valid %b, head_request %b", dut.desc_read,
                        dut.\admission_core.head_valid , dut.\admission_core.head_request ));
      end
    end
  end

  // SDRAM commands at the part. No SDRAM model runs here, so a read or write, which no
  // frame of this run needs, would go unchecked and fails the run instead.
  int sdram_commands [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  always @(posedge sdram_clk) begin
    if (armed && sdram_cke === 1'b1 && sdram_cs_n === 1'b0) begin
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b101:  error("SDRAM READ, but this run has no SDRAM model and expects no read");
        3'b100:  error("SDRAM WRITE, but this run has no SDRAM model and expects no write");
        default: ;
      endcase
      if (^{sdram_ras_n, sdram_cas_n, sdram_we_n} !== 1'bx) sdram_commands[{sdram_ras_n, sdram_cas_n, sdram_we_n}]++;
    end
  end

  // reset, bring-up over SPI, then frames on every port
  realtime frames_at;
  int polls = 0;
  logic [31:0] word;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($test$plusargs("vcd")) begin
      $dumpfile("fourstate_netlist.vcd");
      $dumpvars(0, tb_fourstate_netlist);
    end

    #(CARD_RESET_NS);
    card_reset_n = 1'b1;

    wait (dut.rst_tx === 1'b0 && dut.rst_core === 1'b0 && dut.rst_ctrl === 1'b0
          && dut.rst_sdram === 1'b0);
    armed_at = $realtime;
    $display("domain resets released at %t, checking from here", armed_at);
    #0 armed = 1'b1;
    check_pins();
    check_internal();

    // the host starts driving the bus with the select high
    #(HOST_START_NS - $realtime);
    spi_cs_drive = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    #1000;

    spi_read(REG_ID, word);
    if (word !== DEVICE_ID) error($sformatf("ID reads %h", word));

    do begin
      spi_read(REG_STATUS, word);
      polls++;
      if ($realtime > READY_LIMIT_NS) begin
        error($sformatf("STATUS still %h at %t", word, $realtime));
        end_run();
      end
    end while (word[1:0] !== 2'b11);
    $display("core and SDRAM ready at %t after %0d STATUS reads (STATUS %h)", $realtime, polls, word);
    if (dut.rst_rx !== 4'b0000) error($sformatf("receive resets still asserted: %b", dut.rst_rx));

    spi_write(REG_PORT_ENABLE, 32'hF);
    #1000;

    for (int port = 0; port < 4; port++) begin
      build_arp(port, 0);
      build_udp(port, 1);
    end
    for (int port = 0; port < 4; port++) queue_frames(port);
    frames_at = $realtime;
    $display("ports enabled, %0d frames queued on every port at %t", FRAMES_PER_PORT, frames_at);

    while ((frames_out[0] < FRAMES_PER_PORT || frames_out[1] < FRAMES_PER_PORT || frames_out[2] < FRAMES_PER_PORT
            || frames_out[3] < FRAMES_PER_PORT) && $realtime < frames_at + FRAMES_LIMIT_NS) #100;
    #2000;
    for (int port = 0; port < 4; port++)
      if (frames_out[port] != FRAMES_PER_PORT)
        error($sformatf("port %0d sent %0d frames, expected %0d", port, frames_out[port], FRAMES_PER_PORT));
    end_run();
  end

  function automatic void summary;
    $display("%0d checks of the pins and unit handshakes from %t to %t", checks, armed_at, $realtime);
    $display("%0d checks of the heads and descriptor reads at core edges, %0d with the core not ready and a head or read set",
             core_checks, core_taken);
    $display("%0d memory writes, %0d asynchronous controls and %0d block RAM writes unknown in the netlist checks",
             memory_unknowns, reset_unknowns, block_ram_unknowns);
    $display("SDRAM commands: %0d precharge, %0d refresh, %0d mode, %0d active", sdram_commands[3'b010],
             sdram_commands[3'b001], sdram_commands[3'b000], sdram_commands[3'b011]);
    $display("frames out of ports 0 to 3: %0d %0d %0d %0d, %0d wrong", frames_out[0], frames_out[1],
             frames_out[2], frames_out[3], frames_wrong);
  endfunction

  // the end of the run, early if bring-up never completes
  task automatic end_run;
    ended = 1'b1;
    if (!core_armed || core_checks == 0) error("the core reset never ended, so the heads went unchecked");
    summary();
    if (errors != 0) begin
      $display("FAIL fourstate_netlist with %0d errors", errors);
      $fatal(1);
    end
    $display("PASS fourstate_netlist");
    $finish;
  endtask

  // A block RAM model that meets an unknown address stops the run with $finish.
  final if (!ended) begin
    summary();
    $display("FAIL fourstate_netlist: stopped at %t before the end of the run, %0d errors before", $realtime, errors);
  end

  // a reset that never releases fails rather than passing an empty check
  initial begin
    #30000;
    if (!armed) begin
      error($sformatf("domain resets still asserted: tx %b core %b ctrl %b sdram %b", dut.rst_tx, dut.rst_core,
                      dut.rst_ctrl, dut.rst_sdram));
      end_run();
    end
  end

endmodule
