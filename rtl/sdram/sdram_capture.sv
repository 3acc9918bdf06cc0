// Read data capture of the SDRAM bus.
//
// The SDRAM clock pin is driven from clk_shifted, which PLL B places 180 degrees (5.0 ns)
// after clk. Commands, addresses and write data leave through ODDRX1F cells on clk, so the
// SDRAM samples them half a cycle after they change. Read data is captured by IDDRX1F on
// clk and we take the rising-edge sample (Q0). Beat 0 of a read is in the fabric register
// below READ_LATENCY = 6 cycles after the engine registers the READ command:
//
//   cycle n      READ in the engine's pin register
//   edge n+1     ODDRX1F launches it
//   edge n+1.5   SDRAM samples it (clk_shifted rising)
//   edge n+2.5   SDRAM edge that starts the access time of beat 0 (CAS latency 2)
//   edge n+4     IDDRX1F samples beat 0 on clk rising
//   edge n+5     IDDRX1F presents it on Q0
//   edge n+6     fabric register below
//
// Timing budget at 100 MHz (T = 10.0 ns). Figures marked (a) are assumed and must be
// replaced by the device and SDRAM data sheet values and the board layout:
//
//   FPGA output tCO, I/O cell to pad, LVCMOS33    2.0 to 5.0 ns (a)
//   FPGA input delay, pad to IDDRX1F, no delay     0.8 to 1.5 ns (a)
//   IDDRX1F setup / hold at the cell               0.5 / 0.8 ns (a)
//   skew between two output pins of banks 3 and 4  0.5 ns (a)
//   PLL B jitter, reference over the primary net   0.2 ns (a)
//   board trace, each way, clock matched to data   0.5 ns (a)
//   SDRAM tAC at CAS latency 2 / tOH               6.0 / 2.5 ns (a)
//   SDRAM input setup tIS / hold tIH               1.5 / 0.8 ns (a)
//
// Commands and write data at the SDRAM. Clock and data leave through the same kind of
// I/O cell, so their tCO cancels to within the pin skew:
//   setup  5.0 - 0.5 - 0.2 - 1.5 = 2.8 ns margin
//   hold   10.0 - 5.0 - 0.5 - 0.2 - 0.8 = 3.5 ns margin
//
// Read data at the IDDRX1F, measured from the clk edge whose clk_shifted copy (5.0 ns later)
// starts the access time of the beat:
//   earliest end of beat    5.0 + 10.0 + 2.0 + 0.5 + 2.5 + 0.5 + 0.8 = 21.3 ns
//   latest start of beat    5.0 + 5.0 + 0.5 + 6.0 + 0.5 + 1.5 = 18.5 ns
//   capture edge            20.0 ns (two clk cycles later)
//   setup  20.0 - 18.5 - 0.2 - 0.5 = 0.8 ns margin
//   hold   21.3 - 20.0 - 0.2 - 0.8 = 0.3 ns margin
//
// The read margins are small because the full tCO range of the pad counts once in the
// round trip. If the data sheet figures leave no margin, the IDDRX1F input delay (DELAYG)
// or the clk_shifted phase can move the window, and READ_LATENCY and CAPTURE_FALLING
// select the cycle and the edge without other changes.
//
// A simulation without pad delays sees the read window 2 to 5 ns earlier than the board,
// around the falling edge of n+3.5. It must either delay the SDRAM model's clock by a
// typical tCO (3.5 ns) or run with CAPTURE_FALLING = 1 and READ_LATENCY = 5.
module sdram_capture #(
  parameter bit CAPTURE_FALLING = 1'b0
) (
  input  logic        clk,
  input  wire  [31:0] pad,
  output logic [31:0] data
);

  logic [31:0] rising, falling;

`ifdef OUT_OF_CONTEXT
  // The I/O cells need a placed pin, which an out-of-context run does not have.
  always_ff @(posedge clk) rising <= pad;
  always_ff @(negedge clk) falling <= pad;
`else
  // The reset stays tied off because the ODDRX1F of the same pin shares the cell's reset.
  for (genvar i = 0; i < 32; i++) begin : g_bit
    IDDRX1F input_cell (.D(pad[i]), .SCLK(clk), .RST(1'b0), .Q0(rising[i]), .Q1(falling[i]));
  end
`endif

  always_ff @(posedge clk) data <= CAPTURE_FALLING ? falling : rising;

endmodule
