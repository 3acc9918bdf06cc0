// Four-state reset check of cac_top in Icarus Verilog
`timescale 1ns / 10fs

module tb_fourstate;

  localparam real REF_HALF = 20.0;
  localparam real CARD_RESET_NS = 2000.0;
  localparam real PHY_START_NS = 4000.0;
  localparam real HOST_START_NS = 9000.0;
  localparam real RUN_NS = 60000.0;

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

  // clocks
  always #(REF_HALF) clk_ref = !clk_ref;

  for (genvar port = 0; port < 4; port++) begin : g_phy
    initial begin
      #(PHY_START_NS);
      wait (phy_reset_n[port] === 1'b1);
      #(3.0 * port);
      rx_ctl[port] = 1'b0;
      rxd[port] = 4'h0;
      rxc[port] = 1'b0;
      forever #(rx_half(port)) rxc[port] = !rxc[port];
    end
  end

  // host starts driving the bus with the select high
  initial begin
    #(HOST_START_NS);
    spi_cs_drive = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
  end

  logic armed = 1'b0;
  realtime armed_at;
  int errors = 0;
  int reported = 0;
  int checks = 0;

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
    if (bad) begin
      errors++;
      if (reported < 40) begin
        reported++;
        $display("ERROR %t: %s is %s", $realtime, name, shown);
      end
    end
  endtask

  // Checked once every domain has left reset. A transmit data bus is exempt while its
  // TX_CTL is low, and the bidirectional buses may float but never carry X.
  task automatic check_outputs;
    checks++;
    expect_known("program_n", program_n, 1);
    expect_known("host_irq", host_irq, 1);
    expect_known("spi_miso", spi_miso, 1, 1'b1);
    expect_known("flash_cs_n", flash_cs_n, 1);
    expect_known("flash_mosi", flash_mosi, 1);
    expect_known("phy_a_mdc", phy_a_mdc, 1);
    expect_known("phy_b_mdc", phy_b_mdc, 1);
    expect_known("phy_a_mdio", phy_a_mdio, 1, 1'b1);
    expect_known("phy_b_mdio", phy_b_mdio, 1, 1'b1);
    for (int port = 0; port < 4; port++) begin
      expect_known($sformatf("phy%0d_txc", port), txc[port], 1);
      expect_known($sformatf("phy%0d_tx_ctl", port), tx_ctl[port], 1);
      expect_known($sformatf("phy%0d_reset_n", port), phy_reset_n[port], 1);
      if (tx_ctl[port] !== 1'b0) expect_known($sformatf("phy%0d_txd", port), txd[port], 4);
    end
    expect_known("sdram_clk", sdram_clk, 1);
    expect_known("sdram_cke", sdram_cke, 1);
    expect_known("sdram_cs_n", sdram_cs_n, 1);
    expect_known("sdram_ras_n", sdram_ras_n, 1);
    expect_known("sdram_cas_n", sdram_cas_n, 1);
    expect_known("sdram_we_n", sdram_we_n, 1);
    expect_known("sdram_ba", sdram_ba, 2);
    expect_known("sdram_addr", sdram_addr, 13);
    expect_known("sdram_dqm", sdram_dqm, 4);
    expect_known("sdram_dq", sdram_dq, 32, 1'b1);

    // X-optimism in the units can hide an unknown enable or valid behind idle pins, so
    // the handshakes and configuration nets between the units are checked as well
    expect_known("port_enable", dut.port_enable, 4);
    expect_known("vxlan_port", dut.vxlan_port, 16);
    expect_known("desc_read", dut.desc_read, 4);
    expect_known("desc_empty", dut.desc_empty, 4);
    expect_known("verdict_valid", dut.verdict_valid, 1);
    expect_known("verdict_space", dut.verdict_space, 6);
    expect_known("verdict_empty", dut.verdict_empty, 1);
    expect_known("verdict_out_valid", dut.verdict_out_valid, 1);
    expect_known("sdram_request_valid", dut.sdram_request_valid, 1);
    expect_known("sdram_request_space", dut.sdram_request_space, 6);
    expect_known("sdram_response_valid", dut.sdram_response_valid, 1);
    expect_known("sdram_ready", dut.sdram_ready, 1);
    expect_known("host_valid", dut.host_valid, 1);
    expect_known("host_ready", dut.host_ready, 1);
    expect_known("host_result_valid", dut.host_result_valid, 1);
    expect_known("core_ready", dut.core_ready, 1);
    expect_known("flush_running", dut.flush_running, 1);
    expect_known("log_valid", dut.log_valid, 1);
    expect_known("log_space", dut.log_space, 10);
    expect_known("live_entries_gray", dut.live_entries_gray, 17);
    expect_known("rx_clock_present", dut.rx_clock_present, 4);
  endtask

  always @(program_n or host_irq or spi_miso or flash_cs_n or flash_mosi or txc or tx_ctl
           or txd[0] or txd[1] or txd[2] or txd[3] or phy_reset_n or phy_a_mdc or phy_b_mdc
           or phy_a_mdio or phy_b_mdio or sdram_clk or sdram_cke or sdram_cs_n or sdram_ras_n
           or sdram_cas_n or sdram_we_n or sdram_ba or sdram_addr or sdram_dqm or sdram_dq)
    if (armed) check_outputs();

  always #1 if (armed) check_outputs();

  // ARB's descriptor heads and the descriptor reads, at every core clock edge from the first
  // one after the core reset ends: never unknown, and all clear until the core is ready,
  // because the core takes no descriptor before its tables are cleared and the SDRAM is up
  logic core_reset_seen = 1'b0;
  logic core_armed = 1'b0;
  realtime core_armed_at;
  int core_checks = 0;
  int core_taken = 0;

  always @(dut.rst_core) begin
    if (dut.rst_core === 1'b1) core_reset_seen = 1'b1;
    if (dut.rst_core === 1'b0 && core_reset_seen && !core_armed) begin
      core_armed = 1'b1;
      core_armed_at = $realtime;
    end
  end

  always @(posedge dut.clk_core) begin
    if (core_armed) begin
      core_checks++;
      expect_known("head_valid", dut.admission_core.head_valid, 4);
      expect_known("head_request", dut.admission_core.head_request, 4);
      expect_known("desc_read", dut.desc_read, 4);
      if (dut.core_ready !== 1'b1 && (dut.desc_read !== 4'b0000 || dut.admission_core.head_valid !== 4'b0000
                                     || dut.admission_core.head_request !== 4'b0000)) begin
        errors++;
        core_taken++;
        if (reported < 40) begin
          reported++;
          $display("ERROR %t: core not ready with desc_read %b, head_valid %b, head_request %b", $realtime,
                   dut.desc_read, dut.admission_core.head_valid, dut.admission_core.head_request);
        end
      end
    end
  end

  // reset sequence and end checks
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($test$plusargs("vcd")) begin
      $dumpfile("fourstate.vcd");
      $dumpvars(0, tb_fourstate);
    end

    #(CARD_RESET_NS);
    card_reset_n = 1'b1;

    wait (dut.rst_tx === 1'b0 && dut.rst_core === 1'b0 && dut.rst_ctrl === 1'b0
          && dut.rst_sdram === 1'b0);
    armed_at = $realtime;
    $display("domain resets released at %t, checking from here", armed_at);
    #0 armed = 1'b1;
    check_outputs();

    #(RUN_NS - $realtime);
    if (dut.rst_rx !== 4'b0000) begin
      errors++;
      $display("ERROR receive resets still asserted at the end: %b", dut.rst_rx);
    end
    if (!core_armed || core_checks == 0) begin
      errors++;
      $display("ERROR the core reset never ended, so the heads and descriptor reads went unchecked");
    end
    $display("%0d checks from %t to %t, %0d unknown values",
             checks, armed_at, $realtime, errors);
    $display("%0d checks of the heads and descriptor reads at core edges from %t, %0d with the core not ready and a head or read set",
             core_checks, core_armed_at, core_taken);
    if (errors != 0) $fatal(1, "FAIL fourstate");
    $display("PASS fourstate");
    $finish;
  end

  // a reset that never releases fails rather than passing an empty check
  initial begin
    #(RUN_NS / 2);
    if (!armed) begin
      $display("ERROR domain resets still asserted at %t: tx %b core %b ctrl %b sdram %b",
               $realtime, dut.rst_tx, dut.rst_core, dut.rst_ctrl, dut.rst_sdram);
      $fatal(1, "FAIL fourstate");
    end
  end

endmodule
