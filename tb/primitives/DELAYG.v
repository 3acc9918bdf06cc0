// Simulation model of the ECP5 DELAYG input delay cell
module DELAYG (A, Z);
  /* verilator lint_off UNUSEDPARAM */
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  /* verilator lint_on UNUSEDPARAM */
  input  A;
  output Z;

  // The tap delay is not modelled. Testbenches drive RGMII data centered between the
  // clock edges, which is what the delay restores on the device.
  assign Z = A;

endmodule
