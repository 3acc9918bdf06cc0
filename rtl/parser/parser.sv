// Header parser of one receive port: one descriptor per frame and a close message
// for a long frame with FIN or RST once its FCS proves good.
module parser
  import cac_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst,

  // frame bytes after the SFD, FCS included
  input  logic                 byte_valid,
  input  logic [7:0]           byte_data,
  input  logic                 frame_start,
  input  logic [SEQ_BITS-1:0]  frame_seq,

  // one-cycle frame end; good means FCS correct, no receive error and 64 to 2,000 bytes
  input  logic                 frame_end,
  input  logic                 frame_good,
  input  logic                 frame_runt,
  input  logic                 frame_aborted,

  input  logic [15:0]          vxlan_port,

  output logic                 desc_valid,
  output descriptor_t          desc
);

endmodule
