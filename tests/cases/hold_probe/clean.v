// Register pair with both clock buffers side by side, the match of late_capture.v
module clean (
  input  wire       phy0_rxc,
  input  wire [0:0] phy0_rxd,
  output wire [0:0] phy0_txd
);

  wire clk_launch, clk_capture, first, launched, captured;

  // clock buffers
  (* BEL = "X3/Y44/SLICEA.K0", keep *)
  LUT4 #(.INIT(16'hAAAA)) launch_buffer (.A(phy0_rxc), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_launch));
  (* BEL = "X3/Y44/SLICEB.K0", keep *)
  LUT4 #(.INIT(16'hAAAA)) capture_buffer (.A(phy0_rxc), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_capture));

  // registers
  (* BEL = "X4/Y44/SLICEA.FF1" *) TRELLIS_FF input_stage (.CLK(clk_launch), .DI(phy0_rxd[0]), .Q(first));
  (* BEL = "X4/Y44/SLICEA.FF0" *) TRELLIS_FF launch (.CLK(clk_launch), .DI(first), .Q(launched));
  (* BEL = "X5/Y44/SLICEA.FF0" *) TRELLIS_FF capture (.CLK(clk_capture), .DI(launched), .Q(captured));
  (* BEL = "X5/Y44/SLICEA.FF1" *) TRELLIS_FF output_stage (.CLK(clk_capture), .DI(captured), .Q(phy0_txd[0]));

endmodule
