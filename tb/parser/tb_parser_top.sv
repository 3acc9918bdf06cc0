// Four parsers, one per port, fed the same byte stream, with their descriptors split into fields
module tb_parser_top
  import cac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  byte_valid,
  input  logic [7:0]            byte_data,
  input  logic                  frame_start,
  input  logic [SEQ_BITS-1:0]   frame_seq,
  input  logic                  frame_end,
  input  logic                  frame_good,
  input  logic                  frame_runt,
  input  logic                  frame_aborted,
  input  logic [15:0]           vxlan_port,

  output logic [3:0]            desc_valid,
  output logic [3:0]            desc_close,
  output logic [3:0][1:0]       desc_port,
  output logic [3:0][6:0]       desc_seq,
  output logic [3:0][1:0]       desc_cls,
  output logic [3:0][2:0]       desc_cause,
  output logic [3:0]            desc_final_fcs,
  output logic [3:0]            desc_sel_vni,
  output logic [3:0][23:0]      desc_sel_id,
  output logic [3:0]            desc_tcp,
  output logic [3:0][31:0]      desc_peer_addr,
  output logic [3:0][31:0]      desc_local_addr,
  output logic [3:0][15:0]      desc_peer_port,
  output logic [3:0][15:0]      desc_local_port,
  output logic [3:0][4:0]       desc_flags
);

  for (genvar p = 0; p < 4; p++) begin : g_port
    descriptor_t desc;

    parser #(.PORT(p)) dut (
      .clk(clk), .rst(rst),
      .byte_valid(byte_valid), .byte_data(byte_data),
      .frame_start(frame_start), .frame_seq(frame_seq),
      .frame_end(frame_end), .frame_good(frame_good), .frame_runt(frame_runt),
      .frame_aborted(frame_aborted),
      .vxlan_port(vxlan_port),
      .desc_valid(desc_valid[p]), .desc(desc)
    );

    assign desc_close[p]      = desc.close;
    assign desc_port[p]       = desc.port;
    assign desc_seq[p]        = desc.seq;
    assign desc_cls[p]        = desc.cls;
    assign desc_cause[p]      = desc.cause;
    assign desc_final_fcs[p]  = desc.final_fcs;
    assign desc_sel_vni[p]    = desc.sel_vni;
    assign desc_sel_id[p]     = desc.sel_id;
    assign desc_tcp[p]        = desc.tuple.tcp;
    assign desc_peer_addr[p]  = desc.tuple.peer_addr;
    assign desc_local_addr[p] = desc.tuple.local_addr;
    assign desc_peer_port[p]  = desc.tuple.peer_port;
    assign desc_local_port[p] = desc.tuple.local_port;
    assign desc_flags[p]      = {desc.syn, desc.ack, desc.fin, desc.rst, desc.no_flags};
  end

endmodule
