// Reset register driving an asynchronous reset across the die, 116 columns and 85 rows away
module reset_release_far (
  input  wire       phy0_rxc,
  input  wire [0:0] phy0_rxd,
  output wire [0:0] phy0_txd
);

  wire first, reset, state, captured;

  // reset branch register
  (* BEL = "X120/Y5/SLICEA.FF1" *) TRELLIS_FF input_stage (.CLK(phy0_rxc), .DI(phy0_rxd[0]), .Q(first));
  (* BEL = "X120/Y5/SLICEA.FF0" *) TRELLIS_FF reset_branch (.CLK(phy0_rxc), .DI(first), .Q(reset));

  // flip-flops with an asynchronous reset, a toggle and its output register
  (* BEL = "X4/Y90/SLICEA.FF0" *)
  TRELLIS_FF #(.SRMODE("ASYNC"), .REGSET("RESET")) target (.CLK(phy0_rxc), .LSR(reset), .DI(~state), .Q(state));
  (* BEL = "X4/Y90/SLICEA.FF1" *)
  TRELLIS_FF #(.SRMODE("ASYNC"), .REGSET("RESET")) output_stage (.CLK(phy0_rxc), .LSR(reset), .DI(state), .Q(captured));

  assign phy0_txd[0] = captured;

endmodule
