// One forwarding direction: RGMII receive on port PORT, parser, packet buffer,
// verdict store and RGMII transmit on port PORT ^ 1.
module port_direction
  import cac_pkg::*;
#(
  parameter int PORT = 0
) (
  // receive side, on the PHY's clock
  input  logic            rx_clk,
  input  logic            rx_rst,
  input  logic [3:0]      rgmii_rxd,
  input  logic            rgmii_rx_ctl,

  // transmit side, on the shared transmit clock
  input  logic            tx_clk,
  input  logic            tx_rst,
  output logic [3:0]      rgmii_txd,
  output logic            rgmii_tx_ctl,
  output logic            rgmii_txc,

  // descriptors and close messages, read on the core clock
  input  logic            core_clk,
  input  logic            core_rst,
  input  logic            desc_read,
  output descriptor_t     desc_data,
  output logic            desc_empty,

  // verdicts, on the transmit clock
  input  logic            verdict_valid,
  input  logic [SEQ_BITS-1:0] verdict_seq,
  input  logic            verdict_forward,

  // configuration from the control domain, stable while the port is disabled
  input  logic            port_enable,
  input  logic [15:0]     vxlan_port,

  // statistics as Gray-coded counters, eight on the receive clock and four on the transmit clock
  output logic [31:0]     rx_stats_gray [8],
  output logic [31:0]     tx_stats_gray [4]
);

endmodule
