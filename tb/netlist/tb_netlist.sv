// Netlist smoke testbench: cac_top, as RTL or as the synthesized netlist, seen only at its pins
`timescale 1ns / 1ps

module tb_netlist;

  import "DPI-C" function real tb_rx_half_period(input int port);
  import "DPI-C" function int  tb_rx_symbol(input int port, input int rising);
  import "DPI-C" function void tb_tx_byte(input int port, input int value, input int enable,
                                          input int error);
  import "DPI-C" function int  tb_tick(input int miso, input int program_n, input int irq);
  import "DPI-C" function void tb_sdram_errors(input int count);

  // reference clock and card reset
  logic clk_ref = 1'b0;
  logic card_reset_n = 1'b0;

  always #20 clk_ref = !clk_ref;

  // PHY side of the four ports
  logic [3:0] rxc = '0;
  logic [3:0] rx_ctl = '0;
  logic [3:0] rxd [4];
  wire  [3:0] txc, tx_ctl;
  wire  [3:0] txd [4];
  wire        phy_a_mdio, phy_b_mdio;

  // Receive clocks run at the period the harness gives each port, placed at absolute
  // times so that rounding to 1 ps never accumulates. Data changes a quarter period
  // ahead of each edge.
  for (genvar p = 0; p < 4; p++) begin : g_phy
    initial begin
      real edge_time, half;
      int  symbol;
      rxd[p] = '0;
      edge_time = 3.0 + 1.7 * p;
      #(edge_time);
      forever begin
        half = tb_rx_half_period(p);
        #(edge_time + half / 2.0 - $realtime);
        symbol = tb_rx_symbol(p, 1);
        rxd[p] = symbol[3:0];
        rx_ctl[p] = symbol[4];
        #(edge_time + half - $realtime);
        rxc[p] = 1'b1;
        #(edge_time + 1.5 * half - $realtime);
        symbol = tb_rx_symbol(p, 0);
        rxd[p] = symbol[3:0];
        rx_ctl[p] = symbol[4];
        #(edge_time + 2.0 * half - $realtime);
        rxc[p] = 1'b0;
        edge_time = edge_time + 2.0 * half;
      end
    end

    // the PHY samples 2 ns after each TXC edge, as its internal delay does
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

  // host SPI master, stepped every 25 ns (SCK at 10 MHz)
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire  spi_miso, host_irq, program_n;

  initial begin
    int control;
    forever begin
      #25;
      control = tb_tick(int'(spi_miso === 1'b1), int'(program_n), int'(host_irq));
      spi_mosi = control[0];
      spi_sck = control[1];
      spi_cs_n = control[2];
      card_reset_n = control[3];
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

  cac_top dut (
    .clk_ref(clk_ref), .card_reset_n(card_reset_n), .program_n(program_n),
    .phy0_rxc(rxc[0]), .phy0_rx_ctl(rx_ctl[0]), .phy0_rxd(rxd[0]),
    .phy0_txc(txc[0]), .phy0_tx_ctl(tx_ctl[0]), .phy0_txd(txd[0]), .phy0_reset_n(),
    .phy1_rxc(rxc[1]), .phy1_rx_ctl(rx_ctl[1]), .phy1_rxd(rxd[1]),
    .phy1_txc(txc[1]), .phy1_tx_ctl(tx_ctl[1]), .phy1_txd(txd[1]), .phy1_reset_n(),
    .phy_a_mdc(), .phy_a_mdio(phy_a_mdio),
    .phy2_rxc(rxc[2]), .phy2_rx_ctl(rx_ctl[2]), .phy2_rxd(rxd[2]),
    .phy2_txc(txc[2]), .phy2_tx_ctl(tx_ctl[2]), .phy2_txd(txd[2]), .phy2_reset_n(),
    .phy3_rxc(rxc[3]), .phy3_rx_ctl(rx_ctl[3]), .phy3_rxd(rxd[3]),
    .phy3_txc(txc[3]), .phy3_tx_ctl(tx_ctl[3]), .phy3_txd(txd[3]), .phy3_reset_n(),
    .phy_b_mdc(), .phy_b_mdio(phy_b_mdio),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_addr(sdram_addr), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .host_irq(host_irq),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso)
  );

  // The SDRAM sees its clock a typical pad delay late, as on the board.
  wire sdram_clk_at_part;

  assign #3.5 sdram_clk_at_part = sdram_clk;

  sdram_model #(.STOP_ON_ERROR(1'b0)) sdram (
    .clk(sdram_clk_at_part), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .addr(sdram_addr),
    .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // CCLK is the device's dedicated configuration pin, reached through USRMCLK, which
  // keeps its instance name in the netlist.
  flash_model flash (
    .cclk(dut.flash_clock.cclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
  );

  final tb_sdram_errors(sdram.errors);

endmodule
