// Simulation model of the ECP5 USRMCLK: user logic drives the dedicated CCLK pin
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  // CCLK as the flash sees it; a testbench reaches it through the instance
  /* verilator lint_off UNUSEDSIGNAL */
  wire cclk = USRMCLKTS ? 1'bz : USRMCLKI;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
