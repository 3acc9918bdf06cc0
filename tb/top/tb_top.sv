// Top-level testbench: clocks, pin models and monitors around cac_top
`timescale 1ns / 1ps

module tb_top;

  import "DPI-C" function real tb_ref_half_period();
  import "DPI-C" function real tb_rx_half_period(input int port);
  import "DPI-C" function int  tb_rx_symbol(input int port, input int rising, input int accepted,
                                            input int disabled, input int no_room);
  import "DPI-C" function void tb_tx_byte(input int port, input int value, input int enable,
                                          input int error);
  import "DPI-C" function int  tb_tick(input real now, input int miso, input int program_n,
                                       input int irq);
  import "DPI-C" function int  tb_reset_edge(input int domain, input int asserted, input real now);
  import "DPI-C" function void tb_core_verdict(input int value);
  import "DPI-C" function void tb_core_sdram(input bit [255:0] value);
  import "DPI-C" function void tb_core_log(input bit [127:0] value);
  import "DPI-C" function void tb_core_host(input bit [255:0] value);
  import "DPI-C" function void tb_sdram_errors(input int count);
  import "DPI-C" function void tb_flash_golden(input int changed);
  import "DPI-C" function void tb_mdio_models(input int link, input int frames, input int errors);

  // Reference clock and card reset. The reference carries the case's ppm offset, so the
  // transmit, core, control and SDRAM clocks that the PLLs derive from it move with it.
  // Its half period is a whole number of picoseconds, so no rounding builds up.
  logic clk_ref = 1'b0;
  logic card_reset_n = 1'b0;

  initial begin
    real half;
    half = tb_ref_half_period();
    forever #(half) clk_ref = !clk_ref;
  end

  // PHY side of the four ports
  logic [3:0] rxc = '0;
  logic [3:0] rx_ctl = '0;
  logic [3:0] rxd [4];
  wire  [3:0] txc, tx_ctl;
  wire  [3:0] txd [4];
  wire        phy_a_mdc, phy_b_mdc, phy_a_mdio, phy_b_mdio;
  wire  [3:0] phy_reset_n;

  // Each receive clock runs at the period the harness gives it, which carries the port's
  // ppm offset. Edges are placed at absolute times so that rounding to 1 ps never
  // accumulates, and data changes a quarter period ahead of each edge.
  for (genvar p = 0; p < 4; p++) begin : g_phy
    initial begin
      real edge_time, half;
      int  symbol;
      rxd[p] = '0;
      edge_time = 3.0 + 1.7 * p;
      #(edge_time);
      forever begin
        half = tb_rx_half_period(p);
        if (half <= 0.0) begin
          rxc[p] = 1'b0;
          #100;
          edge_time = $realtime;
        end else begin
          #(edge_time + half / 2.0 - $realtime);
          symbol = tb_rx_symbol(p, 1, int'(dut.port_stats_gray[p][0]), int'(dut.port_stats_gray[p][6]),
                                int'(dut.port_stats_gray[p][7]));
          rxd[p] = symbol[3:0];
          rx_ctl[p] = symbol[4];
          #(edge_time + half - $realtime);
          rxc[p] = 1'b1;
          #(edge_time + 1.5 * half - $realtime);
          symbol = tb_rx_symbol(p, 0, int'(dut.port_stats_gray[p][0]), int'(dut.port_stats_gray[p][6]),
                                int'(dut.port_stats_gray[p][7]));
          rxd[p] = symbol[3:0];
          rx_ctl[p] = symbol[4];
          #(edge_time + 2.0 * half - $realtime);
          rxc[p] = 1'b0;
          edge_time = edge_time + 2.0 * half;
        end
      end
    end

    // The PHY samples 2 ns after each TXC edge, as its internal delay does.
    logic [3:0] low_nibble;
    logic       enable;

    always @(posedge txc[p]) begin
      #2;
      low_nibble = txd[p];
      enable = tx_ctl[p];
    end

    always @(negedge txc[p]) begin
      #2;
      tb_tx_byte(p, int'({txd[p], low_nibble}), int'(enable), int'(enable ^ tx_ctl[p]));
    end
  end

  // host SPI master and control, stepped every 25 ns (SCK at 10 MHz)
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire  spi_miso, host_irq, program_n;
  logic force_lock_b = 1'b0;

  initial begin
    int control;
    forever begin
      #25;
      control = tb_tick($realtime, int'(spi_miso === 1'b1), int'(program_n), int'(host_irq));
      spi_mosi = control[0];
      spi_sck = control[1];
      spi_cs_n = control[2];
      card_reset_n = control[3];
      force_lock_b = control[4];
      freeze_sdram = control[5];
      if (control[7]) $finish;
    end
  end

  // SDRAM and flash
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_addr;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        flash_cs_n, flash_mosi, flash_miso;

  // SCAN_GAP down to 2, so that cases can finish a walk in a few milliseconds. The floor
  // build keeps the device's 32.
`ifndef TB_SCAN_GAP_LOW
`define TB_SCAN_GAP_LOW 2
`endif
  cac_top #(.SCAN_GAP_LOW(`TB_SCAN_GAP_LOW)) dut (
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

  // The SDRAM sees its clock a typical pad delay late, as on the board, because the
  // simulation has no output delay on the command and data pins.
  wire sdram_clk_at_part;

  assign #3.5 sdram_clk_at_part = sdram_clk;

  sdram_model #(.STOP_ON_ERROR(1'b0)) sdram (
    .clk(sdram_clk_at_part), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .addr(sdram_addr),
    .dqm(sdram_dqm), .dq(sdram_dq)
  );

  flash_model flash (
    .cclk(dut.flash_clock.cclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
  );

  // The flash starts with part of a golden image and of an earlier update, so that an
  // erase shows and any write below the update region is counted at the end.
  function automatic logic [7:0] golden_byte(int at);
    return 8'(at * 7 + (at >> 8) * 13 + 8'h5A);
  endfunction

  initial begin
    for (int at = 32'h000000; at < 32'h001000; at++) flash.memory[at] = golden_byte(at);
    for (int at = 32'h3F0000; at < 32'h400000; at++) flash.memory[at] = golden_byte(at);
    for (int at = 32'h400000; at < 32'h400400; at++) flash.memory[at] = 8'(at ^ 32'hA5);
    for (int at = 32'h7FFF00; at < 32'h800000; at++) flash.memory[at] = 8'(at ^ 32'h3C);
  end

  final begin
    int changed = 0;
    for (int at = 32'h000000; at < 32'h001000; at++)
      if (!flash.memory.exists(at) || flash.memory[at] !== golden_byte(at)) changed++;
    for (int at = 32'h3F0000; at < 32'h400000; at++)
      if (!flash.memory.exists(at) || flash.memory[at] !== golden_byte(at)) changed++;
    tb_flash_golden(changed);
  end

  // MDIO buses, pulled up on the card, with PHYs 0 and 1 on link A and PHYs 2 and 3 on link B.
  // The PHY models report a master that drives while they do, which the pins alone cannot
  // show, so they take the master's output enable from inside the device.
  logic [1:0] mdio_phy_oe, mdio_phy_out;

  pullup (phy_a_mdio);
  pullup (phy_b_mdio);
  assign phy_a_mdio = mdio_phy_oe[0] ? mdio_phy_out[0] : 1'bz;
  assign phy_b_mdio = mdio_phy_oe[1] ? mdio_phy_out[1] : 1'bz;

  mdio_phy_model #(.FIRST_PHY(5'd0), .IDENTIFIER(16'h0141)) mdio_a (
    .mdc(phy_a_mdc), .mdio(phy_a_mdio), .master_oe(dut.mdio_oe[0]),
    .phy_oe(mdio_phy_oe[0]), .phy_out(mdio_phy_out[0])
  );

  mdio_phy_model #(.FIRST_PHY(5'd2), .IDENTIFIER(16'h0142)) mdio_b (
    .mdc(phy_b_mdc), .mdio(phy_b_mdio), .master_oe(dut.mdio_oe[1]),
    .phy_oe(mdio_phy_oe[1]), .phy_out(mdio_phy_out[1])
  );

  final begin
    tb_mdio_models(0, mdio_a.frames, mdio_a.errors);
    tb_mdio_models(1, mdio_b.frames, mdio_b.errors);
  end

  // PLL B losing lock on its own
  always @(force_lock_b) begin
    if (force_lock_b) force dut.lock_b = 1'b0;
    else release dut.lock_b;
  end

  // SDRAM clocks held, which stops the controller and the SDRAM together. The hold comes
  // just after the SDRAM's edge of a cycle, so the controller and the part have seen the
  // same number of edges.
  logic freeze_sdram = 1'b0;

  // The hold waits for eight quiet cycles after the last READ or WRITE, because a burst
  // cut by the hold would meet the controller's capture at a shifted phase.
  int sdram_quiet = 0;

  always @(posedge sdram_clk_at_part) begin
    if (!sdram_cs_n && sdram_ras_n && !sdram_cas_n) sdram_quiet <= 0;
    else if (sdram_quiet < 100) sdram_quiet <= sdram_quiet + 1;
  end

  // Rising edges of the controller's clock and of the clock at the part. The part's edge
  // comes 8.5 ns after the controller's, so between two edges at the part the controller
  // must see exactly one, and always at the same distance. A gap at the part of more than
  // one and a half periods is a hold, and the same count and distance across it show that
  // neither side lost or gained an edge or came back turned.
  int      controller_edges = 0;
  int      part_edges = 0;
  int      freezes_asked = 0;
  int      freezes_seen = 0;
  realtime controller_edge = 0.0;
  realtime part_edge = 0.0;
  realtime part_lag = -1.0;

  always @(posedge dut.clk_sdram) begin
    controller_edges++;
    controller_edge = $realtime;
  end

  always @(posedge freeze_sdram) freezes_asked++;

  always @(posedge sdram_clk_at_part) begin
    realtime lag;
    lag = $realtime - controller_edge;
    if (part_edges > 0) begin
      if ($realtime - part_edge > 15.0) begin
        freezes_seen++;
        $display("SDRAM clock hold %0d, %0.1f ns: controller %0d edge(s), part 1, %0.1f ns apart",
                 freezes_seen, $realtime - part_edge, controller_edges, lag);
        if (freezes_seen > freezes_asked)
          $fatal(1, "ERROR %10.3f us: the SDRAM clock stopped at the part with no hold asked for",
                 $realtime / 1000.0);
      end
      if (controller_edges != 1)
        $fatal(1, "ERROR %10.3f us: the SDRAM controller saw %0d clock edges between two at the part",
               $realtime / 1000.0, controller_edges);
      if (part_lag < 0.0)
        part_lag = lag;
      else if (lag > part_lag + 0.5 || lag < part_lag - 0.5)
        $fatal(1, "ERROR %10.3f us: the part's SDRAM clock edge came %0.1f ns after the controller's, not %0.1f",
               $realtime / 1000.0, lag, part_lag);
    end
    part_edges++;
    part_edge = $realtime;
    controller_edges = 0;
  end

  // Checked 1 us after each release is asked for, because a check in a final block runs
  // after the harness's $finish, where $fatal no longer fails the run.
  always @(negedge freeze_sdram) begin
    #1000;
    if (freezes_seen != freezes_asked)
      $fatal(1, "ERROR %10.3f us: %0d SDRAM clock holds asked for, %0d seen at the part",
             $realtime / 1000.0, freezes_asked, freezes_seen);
  end

  // controller clock edges, to find the clocks' phase while they are held
  realtime sdram_edge = 0.0;
  realtime sdram_period = 0.0;

  always @(posedge dut.clk_sdram) begin
    if ($realtime - sdram_edge < 20.0) sdram_period = $realtime - sdram_edge;
    sdram_edge = $realtime;
  end

  // The PLL model's outputs are variables, and a released variable keeps the forced low
  // until the PLL's next toggle. Each clock is therefore released in its own low phase, so
  // that the toggle is a rising edge and the phase is kept: the controller's clock 2 ns
  // before its next edge, the shifted clock 2 ns after that edge, when it is still low.
  always @(freeze_sdram) begin
    if (freeze_sdram) begin
      do @(posedge sdram_clk_at_part); while (sdram_quiet < 8);
      #0.5;
      force dut.clk_sdram = 1'b0;
      force dut.clk_sdram_shifted = 1'b0;
    end else begin
      realtime next_edge;
      next_edge = sdram_edge;
      while (next_edge < $realtime + 3.0) next_edge = next_edge + sdram_period;
      #(next_edge - $realtime - 2.0);
      release dut.clk_sdram;
      #4.0;
      release dut.clk_sdram_shifted;
    end
  end

  // Kept counts of a direction set apart as a global reset that came on a clock edge could
  // have left them, for the cases with kept lines. They are written 1 ns in, after the
  // RTL's own initial values and before any clock edge, with each Gray copy and the marks
  // that ride on the read pointer kept consistent.
  import "DPI-C" function int tb_kept_value(input int direction, input int field);

  function automatic logic [12:0] pointer_gray(int value);
    return 13'(value) ^ (13'(value) >> 1);
  endfunction

  function automatic logic [7:0] count_gray(int value);
    return 8'(value) ^ (8'(value) >> 1);
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_kept
    int write, seq, described, done, read, released;

    initial begin
      #1;
      if (tb_kept_value(p, 0) >= 0) begin
        write = tb_kept_value(p, 0);
        seq = tb_kept_value(p, 1);
        described = tb_kept_value(p, 2);
        done = tb_kept_value(p, 3);
        read = tb_kept_value(p, 6);
        released = tb_kept_value(p, 7);

        dut.g_direction[p].direction_unit.receive.write_pointer = 13'(write);
        dut.g_direction[p].direction_unit.receive.write_gray = pointer_gray(write);
        dut.g_direction[p].direction_unit.receive.seq_count = 8'(seq);
        dut.g_direction[p].direction_unit.receive.described_count = 8'(described);
        dut.g_direction[p].direction_unit.receive.frames_done = 8'(done);
        dut.g_direction[p].direction_unit.receive.frames_done_gray = count_gray(done);
        dut.g_direction[p].direction_unit.receive.frame_open = 1'(tb_kept_value(p, 4));
        dut.g_direction[p].direction_unit.receive.pending = 1'(tb_kept_value(p, 5));

        dut.g_direction[p].direction_unit.transmit.read_pointer = 13'(read);
        dut.g_direction[p].direction_unit.transmit.read_pointer_next = 13'(read + 1);
        dut.g_direction[p].direction_unit.transmit.start_mark = 13'(read + 66);
        dut.g_direction[p].direction_unit.transmit.backlog_mark = 13'(read + 257);
        dut.g_direction[p].direction_unit.transmit.read_gray = pointer_gray(read);
        dut.g_direction[p].direction_unit.transmit.released = 8'(released);
        dut.g_direction[p].direction_unit.transmit.released_next = 8'(released + 1);
        dut.g_direction[p].direction_unit.transmit.released_gray = count_gray(released);
        dut.g_direction[p].direction_unit.transmit.between_frames = 1'(tb_kept_value(p, 8));

        $display("direction %0d kept counts set at %0.1f ns: write %03x seq %02x described %02x done %02x open %0d pending %0d, read %03x released %02x between %0d",
                 p, $realtime, write, seq, described, done, tb_kept_value(p, 4), tb_kept_value(p, 5), read, released,
                 tb_kept_value(p, 8));

        // and as they stand once the transmit side has left the global reset
        @(negedge dut.rst_tx);
        #2000;
        $display("direction %0d kept counts 2 us after the transmit reset: write %03x seq %02x described %02x done %02x open %0d pending %0d, read %03x released %02x between %0d",
                 p, dut.g_direction[p].direction_unit.receive.write_pointer,
                 dut.g_direction[p].direction_unit.receive.seq_count,
                 dut.g_direction[p].direction_unit.receive.described_count,
                 dut.g_direction[p].direction_unit.receive.frames_done,
                 dut.g_direction[p].direction_unit.receive.frame_open,
                 dut.g_direction[p].direction_unit.receive.pending,
                 dut.g_direction[p].direction_unit.transmit.read_pointer,
                 dut.g_direction[p].direction_unit.transmit.released,
                 dut.g_direction[p].direction_unit.transmit.between_frames);
      end
    end
  end

  // resets of each domain, for the harness's reset handling and first-cycle accesses
  always @(dut.rst_ctrl) begin
    if (tb_reset_edge(0, int'(dut.rst_ctrl), $realtime) != 0) spi_cs_n = 1'b0;
  end
  always @(dut.rst_core) void'(tb_reset_edge(1, int'(dut.rst_core), $realtime));
  always @(dut.rst_tx) void'(tb_reset_edge(2, int'(dut.rst_tx), $realtime));
  always @(dut.rst_sdram) void'(tb_reset_edge(3, int'(dut.rst_sdram), $realtime));
  for (genvar p = 0; p < 4; p++) begin : g_rx_reset
    always @(dut.rst_rx[p]) void'(tb_reset_edge(4 + p, int'(dut.rst_rx[p]), $realtime));
  end

  // protocol and timing errors that the SDRAM model counted
  final tb_sdram_errors(sdram.errors);

  // core outputs, compared one for one with the model's in issue order
  always @(posedge dut.clk_core) begin
    if (!dut.rst_core) begin
      if (dut.verdict_valid) tb_core_verdict(int'(dut.verdict));
      if (dut.sdram_request_valid) tb_core_sdram(256'(dut.sdram_request));
      if (dut.log_valid) tb_core_log(128'(dut.log_record));
      if (dut.host_result_valid) tb_core_host(256'(dut.host_result));
    end
  end

endmodule
