// Connection admission engine, device top level.
// Four forwarding directions (port p receives, port p ^ 1 transmits) share one core,
// which returns verdicts over a single FIFO to the transmit clock. The host unit owns
// the SPI register bus, and the SDRAM controller holds the key store.
module cac_top
  import cac_pkg::*;
#(
  parameter int SCAN_GAP_LOW = 32
) (
  input  logic        clk_ref,
  input  logic        card_reset_n,
  output logic        program_n,

  // link A, bank 7
  input  logic        phy0_rxc,
  input  logic        phy0_rx_ctl,
  input  logic [3:0]  phy0_rxd,
  output logic        phy0_txc,
  output logic        phy0_tx_ctl,
  output logic [3:0]  phy0_txd,
  output logic        phy0_reset_n,
  input  logic        phy1_rxc,
  input  logic        phy1_rx_ctl,
  input  logic [3:0]  phy1_rxd,
  output logic        phy1_txc,
  output logic        phy1_tx_ctl,
  output logic [3:0]  phy1_txd,
  output logic        phy1_reset_n,
  output logic        phy_a_mdc,
  inout  wire         phy_a_mdio,

  // link B, bank 2
  input  logic        phy2_rxc,
  input  logic        phy2_rx_ctl,
  input  logic [3:0]  phy2_rxd,
  output logic        phy2_txc,
  output logic        phy2_tx_ctl,
  output logic [3:0]  phy2_txd,
  output logic        phy2_reset_n,
  input  logic        phy3_rxc,
  input  logic        phy3_rx_ctl,
  input  logic [3:0]  phy3_rxd,
  output logic        phy3_txc,
  output logic        phy3_tx_ctl,
  output logic [3:0]  phy3_txd,
  output logic        phy3_reset_n,
  output logic        phy_b_mdc,
  inout  wire         phy_b_mdio,

  // SDRAM, banks 3 and 4
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // host register bus
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output logic        host_irq,

  // configuration flash, clocked through USRMCLK
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // clocks
  logic clk_tx, clk_core, clk_ctrl, clk_sdram, clk_sdram_shifted;
  logic lock_a, lock_b;

  cac_clocks clocks (
    .clk_ref(clk_ref),
    .clk_tx(clk_tx), .clk_core(clk_core), .clk_ctrl(clk_ctrl), .lock_a(lock_a),
    .clk_sdram(clk_sdram), .clk_sdram_shifted(clk_sdram_shifted), .lock_b(lock_b)
  );

  // pins by port
  logic [3:0] rx_clk, rx_ctl, tx_ctl, txc;
  logic [3:0] rxd [4];
  logic [3:0] txd [4];

  assign rx_clk = {phy3_rxc, phy2_rxc, phy1_rxc, phy0_rxc};
  assign rx_ctl = {phy3_rx_ctl, phy2_rx_ctl, phy1_rx_ctl, phy0_rx_ctl};
  assign rxd    = '{phy0_rxd, phy1_rxd, phy2_rxd, phy3_rxd};

  assign {phy3_txc, phy2_txc, phy1_txc, phy0_txc}             = txc;
  assign {phy3_tx_ctl, phy2_tx_ctl, phy1_tx_ctl, phy0_tx_ctl} = tx_ctl;
  assign phy0_txd = txd[0];
  assign phy1_txd = txd[1];
  assign phy2_txd = txd[2];
  assign phy3_txd = txd[3];

  // resets
  logic       rst_tx, rst_core, rst_ctrl, rst_sdram;
  logic [3:0] rst_rx, rx_clock_present;

  cac_resets resets (
    .card_reset_n(card_reset_n), .lock_a(lock_a), .lock_b(lock_b),
    .clk_tx(clk_tx), .clk_core(clk_core), .clk_ctrl(clk_ctrl), .clk_sdram(clk_sdram),
    .rx_clk(rx_clk),
    .rst_tx(rst_tx), .rst_core(rst_core), .rst_ctrl(rst_ctrl), .rst_sdram(rst_sdram),
    .rst_rx(rst_rx), .rx_clock_present(rx_clock_present)
  );

  // PHYs leave reset with the control domain
  logic phy_reset_n;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) phy_reset_n <= 1'b0;
    else          phy_reset_n <= 1'b1;
  end

  assign {phy3_reset_n, phy2_reset_n, phy1_reset_n, phy0_reset_n} = {4{phy_reset_n}};

  // MDIO, released while idle and during the turnaround of a read
  logic [1:0] mdc, mdio_out, mdio_oe, mdio_in;

  assign {phy_b_mdc, phy_a_mdc} = mdc;
  assign phy_a_mdio = mdio_oe[0] ? mdio_out[0] : 1'bz;
  assign phy_b_mdio = mdio_oe[1] ? mdio_out[1] : 1'bz;
  assign mdio_in    = {phy_b_mdio, phy_a_mdio};

  // core
  logic [3:0]        desc_read, desc_empty;
  descriptor_t       desc_data [4];
  logic              verdict_valid;
  verdict_t          verdict;
  logic [5:0]        verdict_space;
  logic              sdram_request_valid, sdram_response_valid, sdram_ready;
  sdram_request_t    sdram_request;
  sdram_response_t   sdram_response;
  logic [5:0]        sdram_request_space;
  logic              host_valid, host_ready, host_result_valid;
  host_request_t     host_request;
  host_result_t      host_result;
  logic [16:0]       live_entries_gray;
  logic              core_ready, flush_running;
  logic              log_valid;
  denial_record_t    log_record;
  logic [9:0]        log_space;

  core admission_core (
    .clk(clk_core), .rst(rst_core),
    .desc_read(desc_read), .desc_data(desc_data), .desc_empty(desc_empty),
    .verdict_valid(verdict_valid), .verdict(verdict), .verdict_space(verdict_space),
    .sdram_request_valid(sdram_request_valid), .sdram_request(sdram_request),
    .sdram_request_space(sdram_request_space),
    .sdram_response_valid(sdram_response_valid), .sdram_response(sdram_response),
    .sdram_ready(sdram_ready),
    .host_valid(host_valid), .host_request(host_request), .host_ready(host_ready),
    .host_result_valid(host_result_valid), .host_result(host_result),
    .live_entries_gray(live_entries_gray), .ready(core_ready), .flush_running(flush_running),
    .log_valid(log_valid), .log_record(log_record), .log_space(log_space)
  );

  // verdicts, core clock to transmit clock; both sides restart together
  logic     verdict_rst_core, verdict_rst_tx;
  logic     verdict_empty, verdict_out_valid;
  verdict_t verdict_head, verdict_out;

  reset_sync verdict_core_reset (.clk(clk_core), .rst_in(rst_core || rst_tx), .rst_out(verdict_rst_core));
  reset_sync verdict_tx_reset   (.clk(clk_tx),   .rst_in(rst_core || rst_tx), .rst_out(verdict_rst_tx));

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(VERDICT_BITS), .DEPTH_BITS(5), .SPACE_BITS(6)) verdict_fifo (
    .write_clk(clk_core), .write_rst(verdict_rst_core), .write_en(verdict_valid),
    .write_data(verdict), .full(), .write_space(verdict_space),
    .read_clk(clk_tx), .read_rst(verdict_rst_tx), .read_en(!verdict_empty),
    .read_data(verdict_head), .empty(verdict_empty), .read_count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_tx or posedge verdict_rst_tx) begin
    if (verdict_rst_tx) begin
      verdict_out_valid <= 1'b0;
      verdict_out       <= '0;
    end else begin
      verdict_out_valid <= !verdict_empty;
      verdict_out       <= verdict_head;
    end
  end

  // forwarding directions
  logic [3:0]  port_enable;
  logic [15:0] vxlan_port;
  logic [EVENT_BITS-1:0] tx_stats_gray [16];
  logic [EVENT_BITS-1:0] port_stats_gray [4][12];

  for (genvar direction = 0; direction < 4; direction++) begin : g_direction
    logic [EVENT_BITS-1:0] rx_stats [8];
    logic [EVENT_BITS-1:0] tx_stats [4];

    port_direction #(.PORT(direction)) direction_unit (
      .rx_clk(rx_clk[direction]), .rx_rst(rst_rx[direction]),
      .rgmii_rxd(rxd[direction]), .rgmii_rx_ctl(rx_ctl[direction]),
      .tx_clk(clk_tx), .tx_rst(rst_tx),
      .rgmii_txd(txd[direction ^ 1]), .rgmii_tx_ctl(tx_ctl[direction ^ 1]),
      .rgmii_txc(txc[direction ^ 1]),
      .core_clk(clk_core), .core_rst(rst_core),
      .desc_read(desc_read[direction]), .desc_data(desc_data[direction]),
      .desc_empty(desc_empty[direction]),
      .verdict_valid(verdict_out_valid && verdict_out.port == 2'(direction)),
      .verdict_seq(verdict_out.seq), .verdict_forward(verdict_out.forward),
      .port_enable(port_enable[direction]), .vxlan_port(vxlan_port),
      .rx_stats_gray(rx_stats), .tx_stats_gray(tx_stats)
    );

    // a port's receive counters come from its own direction, its transmit counters
    // from the direction that transmits on it
    for (genvar counter = 0; counter < 8; counter++) begin : g_rx_stats
      assign port_stats_gray[direction][counter] = rx_stats[counter];
    end
    for (genvar counter = 0; counter < 4; counter++) begin : g_tx_stats
      assign tx_stats_gray[direction * 4 + counter] = tx_stats[counter];
      assign port_stats_gray[direction][8 + counter] = tx_stats_gray[(direction ^ 1) * 4 + counter];
    end
  end

  // SDRAM key store
  sdram_ctrl key_store (
    .core_clk(clk_core), .core_rst(rst_core),
    .request_valid(sdram_request_valid), .request(sdram_request),
    .request_space(sdram_request_space),
    .response_valid(sdram_response_valid), .response(sdram_response), .ready(sdram_ready),
    .clk(clk_sdram), .clk_shifted(clk_sdram_shifted), .rst(rst_sdram),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_addr(sdram_addr), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // host; MISO is released while the select is high and during reset
  logic host_miso, flash_sck;

  assign spi_miso = spi_cs_n || rst_ctrl ? 1'bz : host_miso;

  host #(.SCAN_GAP_LOW(SCAN_GAP_LOW)) host_unit (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(host_miso),
    .host_irq(host_irq),
    .core_clk(clk_core), .core_rst(rst_core),
    .core_host_valid(host_valid), .core_host_request(host_request), .core_host_ready(host_ready),
    .core_result_valid(host_result_valid), .core_result(host_result),
    .core_log_valid(log_valid), .core_log_record(log_record), .core_log_space(log_space),
    .core_ready(core_ready), .sdram_ready(sdram_ready), .rx_clock_present(rx_clock_present),
    .flush_running(flush_running), .live_entries_gray(live_entries_gray),
    .port_stats_gray(port_stats_gray),
    .port_enable(port_enable), .vxlan_port(vxlan_port),
    .flash_sck(flash_sck), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi),
    .flash_miso(flash_miso), .program_n(program_n),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
  );

  // USRMCLK is the only way to drive CCLK after configuration
  USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

endmodule
