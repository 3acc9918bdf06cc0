// late_capture.v with four more capture registers, so the capture clock goes on a global
module late_capture_global (
  input  wire       phy0_rxc,
  input  wire [0:0] phy0_rxd,
  output wire [0:0] phy0_txd
);

  wire clk_launch, clk_capture, first, launched;
  wire [5:0] stage;

  // clock buffers
  (* BEL = "X3/Y44/SLICEA.K0", keep *)
  LUT4 #(.INIT(16'hAAAA)) launch_buffer (.A(phy0_rxc), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_launch));
  (* BEL = "X40/Y44/SLICEA.K0", keep *)
  LUT4 #(.INIT(16'hAAAA)) capture_buffer (.A(phy0_rxc), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_capture));

  // registers
  // nextpnr puts a clock on a global once it has five clock loads, so the capture side
  // gets six registers.
  (* BEL = "X4/Y44/SLICEA.FF1" *) TRELLIS_FF input_stage (.CLK(clk_launch), .DI(phy0_rxd[0]), .Q(first));
  (* BEL = "X4/Y44/SLICEA.FF0" *) TRELLIS_FF launch (.CLK(clk_launch), .DI(first), .Q(launched));
  (* BEL = "X5/Y44/SLICEA.FF0" *) TRELLIS_FF capture (.CLK(clk_capture), .DI(launched), .Q(stage[0]));

  genvar i;
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_tail
      TRELLIS_FF tail (.CLK(clk_capture), .DI(stage[i]), .Q(stage[i + 1]));
    end
  endgenerate

  assign phy0_txd[0] = stage[5];

endmodule
