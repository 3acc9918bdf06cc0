// Clock generation from the 25 MHz card reference.
// PLL A runs its VCO at 750 MHz and gives the transmit, core and control clocks (by 6,
// 10 and 15). PLL B runs at 600 MHz and gives the SDRAM clock and its shifted copy.
module cac_clocks #(
  // delay of the shifted SDRAM clock in eighths of a VCO period (7.5 degrees at 100 MHz),
  // 180 degrees by default, which the read capture budget in sdram_capture needs
  parameter int SDRAM_SHIFT_EIGHTHS = 24
) (
  input  logic clk_ref,

  output logic clk_tx,
  output logic clk_core,
  output logic clk_ctrl,
  output logic lock_a,

  output logic clk_sdram,
  output logic clk_sdram_shifted,
  output logic lock_b
);

  localparam int SDRAM_DIV = 6;
  localparam int SDRAM_SHIFT_CYCLES = SDRAM_SHIFT_EIGHTHS / 8;
  localparam int SDRAM_SHIFT_FINE = SDRAM_SHIFT_EIGHTHS % 8;

  // The reference pad drives a primary clock buffer, so both PLLs take it from the
  // primary clock network. Left to itself, nextpnr reaches a PLL input through general
  // routing instead.
  logic clk_ref_global;

  DCCA reference_buffer (.CLKI(clk_ref), .CE(1'b1), .CLKO(clk_ref_global));

  /* verilator lint_off PINCONNECTEMPTY */

  // PLL A, top left
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(5),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(10),
    .CLKOS_CPHASE(9),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(15),
    .CLKOS2_CPHASE(14),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED")
  ) pll_a (
    .CLKI(clk_ref_global),
    .CLKFB(clk_tx),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_tx),
    .CLKOS(clk_core),
    .CLKOS2(clk_ctrl),
    .CLKOS3(),
    .LOCK(lock_a),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // PLL B, at the corner next to the SDRAM. Its own input pins sit in bank 3 among the
  // SDRAM pins, so its reference arrives over the primary clock network. That adds the
  // network's jitter, which the SDRAM budget carries.
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(4),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(SDRAM_DIV),
    .CLKOP_CPHASE(SDRAM_DIV - 1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(SDRAM_DIV),
    .CLKOS_CPHASE(SDRAM_DIV - 1 + SDRAM_SHIFT_CYCLES),
    .CLKOS_FPHASE(SDRAM_SHIFT_FINE),
    .CLKOS2_ENABLE("DISABLED"),
    .CLKOS3_ENABLE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED")
  ) pll_b (
    .CLKI(clk_ref_global),
    .CLKFB(clk_sdram),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_sdram),
    .CLKOS(clk_sdram_shifted),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(lock_b),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
