// One forwarding direction: RGMII receive on port PORT, parser, packet buffer,
// verdict store and RGMII transmit on port PORT ^ 1.
// Frames go into a 4 KB buffer as they arrive and leave in sequence once their verdicts
// are in, so a frame can be on both wires at once. The buffer position, the sequence count
// and the statistics survive a receive or core reset. The transmit reset (tx_rst) must come
// only with the global reset, as cac_resets drives it, and the global reset clears all but
// the statistics. A receive reset closes the open frame as aborted; a core reset makes the
// transmitter drop what was buffered.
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

  // statistics as Gray-coded event counts, eight on the receive clock and four on the transmit clock
  output logic [EVENT_BITS-1:0] rx_stats_gray [8],
  output logic [EVENT_BITS-1:0] tx_stats_gray [4]
);

  // Statistics, each a small Gray-coded event count that runs from configuration and wraps.
  // The host unit adds them up into its 32-bit counters.
  //
  //   rx_stats_gray  event
  //   0              frame taken into the buffer (given a sequence number)
  //   1              FCS error, 64 to 2,000 bytes, no receive error
  //   2              receive error (RX_ER) in a frame of 64 bytes or more
  //   3              runt, under 64 bytes
  //   4              oversize, cut at 2,000 bytes
  //   5              frame closed by a receive-domain reset
  //   6              frame dropped at its SFD because the port is disabled
  //   7              frame dropped at its SFD for lack of buffer, FIFO or sequence room
  //
  //   tx_stats_gray  event
  //   0              frame sent without error
  //   1              frame dropped by its verdict
  //   2              frame sent with a transmit error (bad FCS, receive error, cut, stall)
  //   3              frame discarded without its verdict after a core reset

  localparam int ADDRESS_BITS = 12;
  localparam int DESCRIPTOR_DEPTH_BITS = 5;

  // Receive reset branch. The synchronizer sits beside the control-side clock monitor, far
  // from this direction, so its output drives this one flop and the flop drives the receive
  // logic. Without it the synchronizer's net to the descriptor FIFO's write pointer was the
  // receive clock's worst path (6.0 ns in one net). Release comes one cycle later.
  (* keep *) logic receive_rst;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) receive_rst <= 1'b1;
    else receive_rst <= 1'b0;
  end

  // The kept counts of both sides clear while the transmit reset is asserted. It comes only
  // with the global reset (cac_resets), which resets the receive side at the same time, so a
  // lost receive clock alone keeps them. Each side takes the transmit reset on its own clock
  // and drives the clear straight from a register, with no gate in the reset path.
  logic transmit_rst, transmit_rst_at_rx;

  reset_sync #(.STAGES(2)) transmit_reset_at_rx (
    .clk(rx_clk), .rst_in(transmit_rst), .rst_out(transmit_rst_at_rx)
  );

  // receive MAC
  logic       rx_valid, rx_error;
  logic [7:0] rx_data;

  rgmii_receive_io receive_io (
    .clk(rx_clk), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .rx_valid(rx_valid), .rx_error(rx_error), .rx_data(rx_data)
  );

  logic       mac_start, mac_valid, mac_end;
  logic [7:0] mac_data;
  logic       mac_fcs_error, mac_receive_error, mac_runt, mac_oversize;

  receive_mac mac (
    .clk(rx_clk), .rst(receive_rst),
    .rx_valid(rx_valid), .rx_error(rx_error), .rx_data(rx_data),
    .frame_start(mac_start), .data_valid(mac_valid), .data(mac_data), .frame_end(mac_end),
    .end_fcs_error(mac_fcs_error), .end_receive_error(mac_receive_error),
    .end_runt(mac_runt), .end_oversize(mac_oversize)
  );

  // receive side, parser and descriptor FIFO write
  logic                    buffer_write;
  logic [ADDRESS_BITS-1:0] buffer_write_address;
  logic [8:0]              buffer_write_data;
  logic [ADDRESS_BITS:0]   write_gray, read_gray;
  logic [7:0]              frames_done_gray, released_gray;

  logic                    parse_valid, parse_start, parse_end;
  logic [7:0]              parse_data;
  logic [SEQ_BITS-1:0]     parse_seq;
  logic                    parse_good, parse_runt, parse_aborted;
  logic                    parsed_valid;
  descriptor_t             parsed;

  logic                    descriptor_write, descriptor_full;
  descriptor_t             descriptor;
  logic [DESCRIPTOR_DEPTH_BITS:0] descriptor_space;
  logic [7:0][EVENT_BITS-1:0] receive_stats;

  port_receive #(.PORT(PORT), .ADDRESS_BITS(ADDRESS_BITS)) receive (
    .clk(rx_clk), .rst(receive_rst), .kept_clear(transmit_rst_at_rx),
    .mac_start(mac_start), .mac_valid(mac_valid), .mac_data(mac_data), .mac_end(mac_end),
    .mac_fcs_error(mac_fcs_error), .mac_receive_error(mac_receive_error),
    .mac_runt(mac_runt), .mac_oversize(mac_oversize),
    .port_enable(port_enable),
    .buffer_write(buffer_write), .buffer_address(buffer_write_address),
    .buffer_data(buffer_write_data),
    .write_gray(write_gray), .read_gray(read_gray),
    .frames_done_gray(frames_done_gray), .released_gray(released_gray),
    .parse_valid(parse_valid), .parse_data(parse_data), .parse_start(parse_start),
    .parse_seq(parse_seq), .parse_end(parse_end), .parse_good(parse_good),
    .parse_runt(parse_runt), .parse_aborted(parse_aborted),
    .parsed_valid(parsed_valid), .parsed(parsed),
    .descriptor_write(descriptor_write), .descriptor(descriptor),
    .descriptor_full(descriptor_full), .descriptor_space(descriptor_space),
    .stats_gray(receive_stats)
  );

  parser #(.PORT(PORT)) header_parser (
    .clk(rx_clk), .rst(receive_rst),
    .byte_valid(parse_valid), .byte_data(parse_data),
    .frame_start(parse_start), .frame_seq(parse_seq),
    .frame_end(parse_end), .frame_good(parse_good), .frame_runt(parse_runt),
    .frame_aborted(parse_aborted),
    .vxlan_port(vxlan_port),
    .desc_valid(parsed_valid), .desc(parsed)
  );

  // descriptor FIFO into the core
  logic [DESCRIPTOR_BITS-1:0]       descriptor_out;
  logic                             descriptor_empty, descriptor_read;
  logic [DESCRIPTOR_DEPTH_BITS:0]   descriptor_count;

  async_fifo #(
    .WIDTH(DESCRIPTOR_BITS),
    .DEPTH_BITS(DESCRIPTOR_DEPTH_BITS),
    .KEEP_WRITE_POINTER(1'b1)
  ) descriptor_fifo (
    .write_clk(rx_clk), .write_rst(receive_rst), .write_en(descriptor_write),
    .write_data(descriptor), .full(descriptor_full), .write_space(descriptor_space),
    .read_clk(core_clk), .read_rst(core_rst), .read_en(descriptor_read),
    .read_data(descriptor_out), .empty(descriptor_empty), .read_count(descriptor_count)
  );

  // The write pointer survives a receive reset but the read pointer does not survive a
  // core reset, so after a core reset the FIFO shows stale entries. We read them away
  // before the core sees the FIFO, and the transmit side drops the frames they described.
  logic [2:0]                     core_settle;
  logic                           core_draining, core_flushed;
  logic [DESCRIPTOR_DEPTH_BITS:0] drain_left;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      core_settle   <= '0;
      core_draining <= 1'b0;
      core_flushed  <= 1'b0;
      drain_left    <= '0;
    end else if (!core_flushed) begin
      if (core_settle != 3'd7) begin
        core_settle <= core_settle + 1'b1;
      end else if (!core_draining) begin
        core_draining <= 1'b1;
        drain_left    <= descriptor_count;
      end else if (drain_left == 0) begin
        core_draining <= 1'b0;
        core_flushed  <= 1'b1;
      end else begin
        drain_left <= drain_left - 1'b1;
      end
    end
  end

  assign descriptor_read = core_draining ? drain_left != 0 : desc_read && core_flushed;
  assign desc_empty      = descriptor_empty || !core_flushed;
  assign desc_data       = descriptor_t'(descriptor_out);

  // packet buffer
  logic [ADDRESS_BITS-1:0] buffer_read_address;
  logic [ADDRESS_BITS-1:1] buffer_next_address;
  logic [8:0]              buffer_read_data;

  packet_buffer buffer (
    .write_clk(rx_clk), .write_enable(buffer_write), .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read_clk(tx_clk), .read_address(buffer_read_address),
    .read_address_next(buffer_next_address), .read_data(buffer_read_data)
  );

  // Transmit side. A core reset loses the verdicts of the frames already described, so it
  // holds the transmitter at the next frame boundary until the FIFO is drained, and the
  // transmitter then discards what was buffered up to that point.
  logic core_flushed_at_tx;

  reset_sync transmit_reset (
    .clk(tx_clk), .rst_in(tx_rst), .rst_out(transmit_rst)
  );
  sync_bit flushed_sync (
    .clk(tx_clk), .rst(transmit_rst), .in(core_flushed), .out(core_flushed_at_tx)
  );

  logic             tx_enable, tx_error;
  logic [7:0]       tx_data;
  logic [3:0][EVENT_BITS-1:0] transmit_stats;

  port_transmit #(.ADDRESS_BITS(ADDRESS_BITS)) transmit (
    .clk(tx_clk), .rst(transmit_rst), .kept_clear(transmit_rst), .hold(!core_flushed_at_tx),
    .buffer_address(buffer_read_address), .buffer_address_next(buffer_next_address),
    .buffer_data(buffer_read_data),
    .write_gray(write_gray), .read_gray(read_gray),
    .frames_done_gray(frames_done_gray), .released_gray(released_gray),
    .verdict_valid(verdict_valid), .verdict_seq(verdict_seq),
    .verdict_forward(verdict_forward),
    .tx_enable(tx_enable), .tx_error(tx_error), .tx_data(tx_data),
    .stats_gray(transmit_stats)
  );

  rgmii_transmit_io transmit_io (
    .clk(tx_clk), .tx_enable(tx_enable), .tx_error(tx_error), .tx_data(tx_data),
    .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txc(rgmii_txc)
  );

  for (genvar i = 0; i < 8; i++) begin : g_receive_stats
    assign rx_stats_gray[i] = receive_stats[i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_transmit_stats
    assign tx_stats_gray[i] = transmit_stats[i];
  end

endmodule
