// Reset tree: the card reset pin and both PLL locks form the global reset, which every
// domain asserts at once and releases on its own clock. A receive domain is also held
// in reset while the control-side monitor finds its clock missing.
module cac_resets (
  input  logic       card_reset_n,
  input  logic       lock_a,
  input  logic       lock_b,

  input  logic       clk_tx,
  input  logic       clk_core,
  input  logic       clk_ctrl,
  input  logic       clk_sdram,
  input  logic [3:0] rx_clk,

  output logic       rst_tx,
  output logic       rst_core,
  output logic       rst_ctrl,
  output logic       rst_sdram,
  output logic [3:0] rst_rx,
  output logic [3:0] rx_clock_present
);

  logic global_rst;

  assign global_rst = !card_reset_n || !lock_a || !lock_b;

  reset_sync tx_reset    (.clk(clk_tx),    .rst_in(global_rst), .rst_out(rst_tx));
  reset_sync core_reset  (.clk(clk_core),  .rst_in(global_rst), .rst_out(rst_core));
  reset_sync ctrl_reset  (.clk(clk_ctrl),  .rst_in(global_rst), .rst_out(rst_ctrl));
  reset_sync sdram_reset (.clk(clk_sdram), .rst_in(global_rst), .rst_out(rst_sdram));

  // receive domains
  for (genvar port = 0; port < 4; port++) begin : g_rx
    rx_clock_monitor monitor (
      .rx_clk(rx_clk[port]),
      .clk(clk_ctrl), .rst(rst_ctrl),
      .present(rx_clock_present[port])
    );

    reset_sync rx_reset (
      .clk(rx_clk[port]),
      .rst_in(global_rst || !rx_clock_present[port]),
      .rst_out(rst_rx[port])
    );
  end

endmodule
