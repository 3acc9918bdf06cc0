// RGMII transmit pins: DDR output registers for data, control and the forwarded clock
module rgmii_transmit_io (
  input  logic       clk,
  input  logic       tx_enable,
  input  logic       tx_error,
  input  logic [7:0] tx_data,

  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc
);

`ifdef OUT_OF_CONTEXT
  // An out-of-context run has no placed pins for the I/O cells, so fabric registers stand
  // in. They keep both halves of every byte alive without reaching the pins in DDR form.
  always_ff @(posedge clk) begin
    rgmii_txd    <= tx_data[3:0] ^ tx_data[7:4];
    rgmii_tx_ctl <= tx_enable ^ tx_error;
  end
  always_ff @(negedge clk) rgmii_txc <= !rgmii_txc;
`else
  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F drive (
      .SCLK(clk), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i+4]), .Q(rgmii_txd[i])
    );
  end

  ODDRX1F control (
    .SCLK(clk), .RST(1'b0), .D0(tx_enable), .D1(tx_enable ^ tx_error), .Q(rgmii_tx_ctl)
  );

  // TXC leaves edge-aligned with the data. The PHY runs with its internal transmit
  // delay, which moves the sampling point into the middle of each half-period.
  ODDRX1F clock (
    .SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
  );

`endif

endmodule
