// VXLAN port at each parser against the frames it takes, bound into every port_direction
`timescale 1ns / 1ps

module vxlan_probe (
  input logic        clk,
  input int          port,
  input logic [15:0] vxlan_port,
  input logic        frame_start,
  input logic        byte_valid,
  input logic [7:0]  byte_data
);

  import "DPI-C" function void tb_vxlan_change(input int port, input int value, input longint since_take);
  import "DPI-C" function void tb_vxlan_take(input int port, input longint since_change);
  import "DPI-C" function void tb_vxlan_frame(input int port, input int at_start, input int at_byte36,
                                              input int at_byte37, input int udp_port);

  // Receive cycles from each change of the bus to the take before it and to the first take
  // after it, for the harness to hold against the crossing rule. Sampled on the falling
  // edge, where the bus and the take of this cycle are both settled.
  longint      cycle = 0;
  longint      change_cycle = -1000;
  longint      take_cycle = -1000;
  bit          seen = 1'b0;
  bit          first_take = 1'b0;
  logic [15:0] value;
  logic [15:0] at_start, at_byte36;
  logic [7:0]  byte36;
  int          bytes = 1000;

  always @(negedge clk) begin
    cycle++;
    if (!seen) begin
      seen = 1'b1;
      value = vxlan_port;
    end else if (vxlan_port != value) begin
      value = vxlan_port;
      change_cycle = cycle;
      first_take = 1'b1;
      tb_vxlan_change(port, int'(value), cycle - take_cycle);
    end

    if (frame_start) begin
      if (first_take) tb_vxlan_take(port, cycle - change_cycle);
      first_take = 1'b0;
      take_cycle = cycle;
      at_start = value;
      bytes = 0;
    end else if (byte_valid && bytes < 1000) begin
      // bytes 36 and 37 after the SFD hold the outer UDP destination port of an untagged frame
      if (bytes == 36) begin
        at_byte36 = value;
        byte36 = byte_data;
      end
      if (bytes == 37 && (at_byte36 != at_start || value != at_start))
        tb_vxlan_frame(port, int'(at_start), int'(at_byte36), int'(value), int'({byte36, byte_data}));
      bytes++;
    end
  end

endmodule

bind port_direction vxlan_probe vxlan_rule (
  .clk(rx_clk), .port(PORT), .vxlan_port(vxlan_port), .frame_start(parse_start), .byte_valid(parse_valid),
  .byte_data(parse_data)
);
