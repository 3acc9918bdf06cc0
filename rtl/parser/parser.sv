// Header parser of one receive port: one descriptor per frame and a close message
// for a long frame with FIN or RST once its FCS proves good.
//
// A one-hot state machine walks the header one byte at a time, with index counting bytes
// within the current header, and shifts the fields it needs into registers. The index
// positions that move the walk are kept as flags set a byte ahead. A frame that ends
// within 128 bytes is described at its end with its FCS status, a longer one once its
// header is done and its 129th byte has arrived. A reset drops the open frame and any
// descriptor not yet presented, and the receive side owes those as aborted.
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

  localparam bit HOST_SIDE = PORT % 2 == 1;

  // The receive reset reaches only this flip-flop, so its net from the synchronizer ends
  // here and not in the walk logic. It asserts with the receive reset and releases one
  // cycle later, which the receive side never sees because it sends nothing for eight
  // cycles after its own reset.
  logic local_reset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) local_reset <= 1'b1;
    else     local_reset <= 1'b0;
  end

  // input stage, so that no path from the receive MAC runs into the walk
  logic                in_valid;
  logic [7:0]          in_byte;
  logic                in_start;
  logic [SEQ_BITS-1:0] in_seq;
  logic                in_end;
  logic                in_good;
  logic                in_runt;
  logic                in_aborted;
  logic                in_step;
  logic [15:0]         sampled_vxlan_port;
  logic [15:0]         in_vxlan_port;

  initial sampled_vxlan_port = 16'd4789;
  initial in_vxlan_port = 16'd4789;

  // byte values the walk branches on, compared as the byte is registered
  logic in_zero;
  logic in_one;
  logic in_08;
  logic in_81;
  logic in_88;
  logic in_a8;
  logic in_tcp;
  logic in_udp;
  logic in_ipv4_start;
  logic in_vxlan_high;
  logic in_vxlan_low;

  always_ff @(posedge clk) begin
    in_zero       <= byte_data == 8'h00;
    in_one        <= byte_data == 8'h01;
    in_08         <= byte_data == 8'h08;
    in_81         <= byte_data == 8'h81;
    in_88         <= byte_data == 8'h88;
    in_a8         <= byte_data == 8'hA8;
    in_tcp        <= byte_data == 8'd6;
    in_udp        <= byte_data == 8'd17;
    in_ipv4_start <= byte_data[7:4] == 4'd4 && byte_data[3:0] >= 4'd5;
    in_vxlan_high <= byte_data == in_vxlan_port[15:8];
    in_vxlan_low  <= byte_data == in_vxlan_port[7:0];
  end

  always_ff @(posedge clk) begin
    in_byte       <= byte_data;
    in_seq        <= frame_seq;
    in_good       <= frame_good;
    in_runt       <= frame_runt;
    in_aborted    <= frame_aborted;
    // One value for the whole frame, taken at its start (clocks chapter, crossing 41). The
    // bus is sampled every cycle first, so that the register loaded at the frame's start
    // sits with the parser and not beside the host unit.
    sampled_vxlan_port <= vxlan_port;
    if (frame_start) in_vxlan_port <= sampled_vxlan_port;
    if (local_reset) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_end   <= 1'b0;
      in_step  <= 1'b0;
    end else begin
      in_valid <= byte_valid;
      in_start <= frame_start;
      in_end   <= frame_end;
      in_step  <= byte_valid && !frame_start && !frame_end;
    end
  end

  // frame tracking
  logic                frame_open;
  logic                described;
  logic [SEQ_BITS-1:0] open_seq;
  logic                long_frame;
  logic [7:0]          byte_count;
  logic [2:0]          tail_bytes;

  // decision stage
  logic                emit_pending;
  logic                keep_pending;
  logic                close_pending;
  logic                final_pending;
  untracked_cause_t    cause_pending;
  logic [SEQ_BITS-1:0] seq_pending;

  // header walk
  logic        walk_mac;
  logic        walk_type;
  logic        walk_tag;
  logic        walk_ip;
  logic        walk_l4;
  logic        walk_vxlan;
  logic        walk_done;
  logic [5:0]  index;
  logic        at_0;
  logic        at_3;
  logic        at_7;
  logic        at_11;
  logic        at_13;
  logic        at_header_end;
  logic        at_header_stop;
  logic        at_3_stop;
  logic        at_3_tunnel;
  logic        inner;
  logic [1:0]  tags;
  logic [4:0]  held_byte;
  logic [3:0]  header_words;
  logic [3:0]  header_last;
  logic [15:0] total_length;
  logic        more_fragments;
  logic        later_fragment;
  logic        offset_one;
  logic        is_tcp;
  logic        is_udp;
  logic        no_payload;
  logic        no_ports;
  logic        short_tcp;
  logic        l4_follows;
  untracked_cause_t ip_cause;

  // parse result
  untracked_cause_t parsed_cause;
  logic             sel_vni;
  logic [11:0]      vlan_id;
  logic [23:0]      vni;
  logic [31:0]      source_addr;
  logic [31:0]      destination_addr;
  logic [15:0]      source_port;
  logic [15:0]      destination_port;
  logic             syn, ack, fin, rst_flag;
  logic             no_flags;
  logic             parse_tracked;
  logic             closable;

  // a byte that moves the walk on: neither a frame start nor a frame end
  logic step;
  assign step = in_step && !walk_done;

  // IP payload from the total length, so Ethernet padding never counts
  logic [16:0] payload_length;

  // High bytes are compared a cycle ahead of the low bytes. A tag type high byte counts
  // only while there is room for another tag.
  logic type_high_ip;
  logic type_high_customer;
  logic type_high_service;
  logic vxlan_high;

  logic tag_allowed;
  assign tag_allowed = inner ? tags == 2'd0 : tags != 2'd2;

  logic is_ip_type;
  logic is_tag_type;
  assign is_ip_type  = type_high_ip && in_zero;
  assign is_tag_type = (type_high_customer && in_zero) || (type_high_service && in_a8);

  // walk moves, each taken on a step in its own state
  logic mac_end;
  logic type_ip;
  logic type_tag;
  logic type_stop;
  logic tag_end;
  logic ip_stop;
  logic ip_l4;
  logic l4_stop;
  logic l4_vxlan;
  logic vxlan_stop;
  logic vxlan_end;
  logic restart;

  assign mac_end    = walk_mac && at_11;
  assign type_ip    = walk_type && index[0] && is_ip_type;
  assign type_tag   = walk_type && index[0] && is_tag_type;
  assign type_stop  = walk_type && index[0] && !is_ip_type && !is_tag_type;
  assign tag_end    = walk_tag && index[0];
  assign ip_stop    = walk_ip && ((at_0 && !in_ipv4_start) || at_header_stop);
  assign ip_l4      = walk_ip && at_header_end && !at_header_stop;
  assign l4_stop    = walk_l4 && (at_13 || at_3_stop || (at_3_tunnel && !in_vxlan_low));
  assign l4_vxlan   = walk_l4 && at_7 && is_udp;
  assign vxlan_stop = walk_vxlan && at_0 && !in_byte[3];
  assign vxlan_end  = walk_vxlan && at_7;

  // every new header starts at index 0
  assign restart = mac_end || ((walk_type || walk_tag) && index[0]) || (walk_ip && at_header_end)
                   || l4_vxlan || vxlan_end;

  // walk state, one-hot
  always_ff @(posedge clk) begin
    if (in_start) begin
      {walk_mac, walk_type, walk_tag, walk_ip, walk_l4, walk_vxlan, walk_done} <= 7'b1000000;
    end else if (in_end) begin
      {walk_mac, walk_type, walk_tag, walk_ip, walk_l4, walk_vxlan, walk_done} <= 7'b0000001;
    end else if (in_step) begin
      walk_mac   <= (walk_mac && !at_11) || vxlan_end;
      walk_type  <= (walk_type && !index[0]) || mac_end || tag_end;
      walk_tag   <= (walk_tag && !index[0]) || type_tag;
      walk_ip    <= (walk_ip && !ip_stop && !at_header_end) || type_ip;
      walk_l4    <= (walk_l4 && !l4_stop && !l4_vxlan) || ip_l4;
      walk_vxlan <= (walk_vxlan && !vxlan_stop && !at_7) || l4_vxlan;
      walk_done  <= walk_done || type_stop || ip_stop || l4_stop || vxlan_stop;
    end

    if (local_reset)
      {walk_mac, walk_type, walk_tag, walk_ip, walk_l4, walk_vxlan, walk_done} <= 7'b0000001;
  end

  // Position flags for the next byte, set from the index before it advances. No restart
  // falls on an even index, so every flag but at_0 follows index + 1 alone. The header
  // end and byte 3 of the ports also carry the walk's decision there, which rests only on
  // fields that are settled a byte earlier (l4_follows at byte 10, the protocol, inner and
  // the high byte of the VXLAN port).
  always_ff @(posedge clk) begin
    if (in_start) begin
      at_0           <= !in_valid;
      at_3           <= 1'b0;
      at_7           <= 1'b0;
      at_11          <= 1'b0;
      at_13          <= 1'b0;
      at_header_end  <= 1'b0;
      at_header_stop <= 1'b0;
      at_3_stop      <= 1'b0;
      at_3_tunnel    <= 1'b0;
    end else if (step) begin
      at_0           <= restart;
      at_3           <= index == 6'd2;
      at_7           <= index == 6'd6;
      at_11          <= index == 6'd10;
      at_13          <= index == 6'd12;
      at_header_end  <= index == {header_last, 2'b10};
      at_header_stop <= index == {header_last, 2'b10} && !l4_follows;
      at_3_stop      <= index == 6'd2
                        && ((is_udp && (inner || !in_vxlan_high)) || (is_tcp && short_tcp));
      at_3_tunnel    <= index == 6'd2 && is_udp && !inner && in_vxlan_high;
    end
  end

  // Clear the result one cycle after the frame start, because the last frame's
  // descriptor may still be loading from it in that cycle.
  logic clear_result;

  // A step never comes with a start or an end, so the three need no priority among them
  // and the field enables see one registered flag. Whatever a byte under reset writes
  // into the fields is written again before a later frame reads it.
  always_ff @(posedge clk) begin
    clear_result <= in_start && !local_reset;

    if (step) begin
      index <= restart ? '0 : index + 6'd1;

      // ether type, then up to two tags outside and one inside a tunnel
      if (walk_type) begin
        type_high_ip       <= in_08;
        type_high_customer <= in_81 && tag_allowed;
        type_high_service  <= in_88 && tag_allowed;
      end

      if (walk_tag) begin
        held_byte <= in_byte[4:0];
        if (index[0]) begin
          tags <= tags + 2'd1;
          if (!inner && tags == 2'd0) vlan_id <= {held_byte[3:0], in_byte};
        end
      end

      if (walk_ip) begin
        case (index)
          6'd0: begin
            header_words <= in_byte[3:0];
            header_last  <= in_byte[3:0] - 4'd1;
          end
          6'd2, 6'd3: total_length <= {total_length[7:0], in_byte};
          6'd4: payload_length <= {1'b0, total_length} - {11'd0, header_words, 2'b00};
          6'd5: begin
            no_payload <= payload_length[16];
            no_ports   <= !payload_length[16] && payload_length[15:2] == '0;
            short_tcp  <= !payload_length[16] && payload_length[15:4] == '0
                          && payload_length[3:0] < 4'd14;
          end
          6'd6: begin
            held_byte      <= in_byte[4:0];
            more_fragments <= in_byte[5];
          end
          6'd7: begin
            later_fragment <= held_byte != '0 || !in_zero;
            offset_one     <= held_byte == '0 && in_one;
          end
          6'd9: begin
            is_tcp <= in_tcp;
            is_udp <= in_udp;
          end

          // decide on fragments and room for the ports early, to act on at the end
          6'd10: begin
            l4_follows <= (is_tcp || is_udp) && !later_fragment && !no_payload && !no_ports
                          && !(is_tcp && short_tcp && !more_fragments);
            if ((is_tcp || is_udp) && later_fragment && !(is_tcp && offset_one))
              ip_cause <= CAUSE_LATER_FRAGMENT;
            else if ((is_tcp || is_udp) && (later_fragment || (!no_payload && no_ports && more_fragments)))
              ip_cause <= CAUSE_TINY_FRAGMENT;
            else
              ip_cause <= CAUSE_NOT_TRACKABLE;
          end
          default: ;
        endcase

        if (index[5:2] == 4'd3) source_addr <= {source_addr[23:0], in_byte};
        if (index[5:2] == 4'd4) destination_addr <= {destination_addr[23:0], in_byte};

        // end of header with options
        if (at_header_stop) parsed_cause <= ip_cause;
      end

      if (walk_l4) begin
        if (index[5:1] == 5'd0) source_port <= {source_port[7:0], in_byte};
        if (index[5:1] == 5'd1) destination_port <= {destination_port[7:0], in_byte};
        vxlan_high <= in_vxlan_high;

        if (at_3) begin
          if (is_udp && (inner || !vxlan_high || !in_vxlan_low)) begin
            parse_tracked <= 1'b1;
          end else if (is_tcp && short_tcp) begin
            // first fragment that stops before the flags byte
            parse_tracked <= 1'b1;
            no_flags      <= 1'b1;
          end
        end

        if (at_13) begin
          parse_tracked <= 1'b1;
          {syn, ack, fin, rst_flag} <= {in_byte[1], in_byte[4], in_byte[0], in_byte[2]};
          // an opener (SYN without ACK or RST) never closes, even with FIN
          closable      <= in_byte[2] || (in_byte[0] && !(in_byte[1] && !in_byte[4]));
        end
      end

      // the VNI takes over from any outer VLAN ID as the tenant selector
      if (walk_vxlan) begin
        if (index[5:2] == 4'd1 && index[1:0] != 2'd3) begin
          vni     <= {vni[15:0], in_byte};
          sel_vni <= 1'b1;
        end
        if (at_7) begin
          inner <= 1'b1;
          tags  <= 2'd0;
        end
      end
    end

    if (in_start) begin
      index         <= {5'd0, in_valid};
      inner         <= 1'b0;
      tags          <= 2'd0;
      parse_tracked <= 1'b0;
    end

    // The walk never writes these fields in the cycle after a start, so the clear can
    // come last. That makes it a plain synchronous clear from one register.
    if (clear_result) begin
      sel_vni      <= 1'b0;
      vlan_id      <= '0;
      {syn, ack, fin, rst_flag} <= '0;
      no_flags     <= 1'b0;
      closable     <= 1'b0;
      parsed_cause <= CAUSE_NOT_TRACKABLE;
    end
  end

`ifndef SYNTHESIS
  // The flags stand for index compares, and the walk must stay one-hot once reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (local_reset) reset_seen <= 1'b1;
    if (reset_seen && !local_reset && !walk_done
        && (at_0 != (index == 6'd0) || at_3 != (index == 6'd3) || at_7 != (index == 6'd7)
            || at_11 != (index == 6'd11) || at_13 != (index == 6'd13)
            || (walk_ip && at_header_end != (index == {header_last, 2'b11}))
            || (walk_ip && at_header_stop != (at_header_end && !l4_follows))
            || (walk_l4 && at_3_stop
                != (at_3 && ((is_udp && (inner || !vxlan_high)) || (is_tcp && short_tcp))))
            || (walk_l4 && at_3_tunnel != (at_3 && is_udp && !inner && vxlan_high))))
      $error("parser: position flags disagree with index %0d", index);
    if (reset_seen && !local_reset && int'(walk_mac) + int'(walk_type) + int'(walk_tag) + int'(walk_ip)
                        + int'(walk_l4) + int'(walk_vxlan) + int'(walk_done) != 1)
      $error("parser: walk state is not one-hot");
  end
`endif

  // frame boundaries and the 128-byte rule
  logic closing;
  logic abort_end;
  logic long_now;
  logic end_emit;
  logic long_emit;
  logic close_emit;

  // A frame start over a frame that never ended closes the old frame as aborted.
  assign closing   = frame_open && (in_end || in_start);
  assign abort_end = in_aborted || !in_end;

  // byte_count stops at 129, so its top bit marks the 128th byte
  assign long_now   = long_frame || (in_valid && byte_count[7]);
  assign end_emit   = closing && !described;
  assign long_emit  = frame_open && !described && !in_end && !in_start && walk_done && long_now;
  assign close_emit = frame_open && in_end && described && in_good && !in_aborted && closable;

  // As in the walk, the reset needs to reach only the open and described flags.
  always_ff @(posedge clk) begin
    if (in_start) begin
      frame_open <= 1'b1;
      described  <= 1'b0;
      long_frame <= 1'b0;
      byte_count <= {7'd0, in_valid};
      tail_bytes <= '0;
      open_seq   <= in_seq;
    end else begin
      if (in_end) frame_open <= 1'b0;
      if (long_emit) described <= 1'b1;
      if (in_valid && frame_open && !long_frame) begin
        byte_count <= byte_count + 8'd1;
        if (byte_count[7]) long_frame <= 1'b1;
      end
      if (in_valid && walk_done && !tail_bytes[2]) tail_bytes <= tail_bytes + 3'd1;
    end

    if (local_reset) begin
      frame_open <= 1'b0;
      described  <= 1'b0;
    end
  end

  // descriptor or close message for this cycle
  logic             emit;
  logic             keep_fields;
  logic             emit_final_fcs;
  untracked_cause_t emit_cause;

  // A short frame is trackable only if its header ends before the FCS.
  logic short_bad;
  logic short_cut;
  assign short_bad = !long_frame && !in_good;
  assign short_cut = !long_frame && !tail_bytes[2];

  assign emit = end_emit || long_emit || close_emit;
  assign keep_fields = parse_tracked && !(end_emit && (abort_end || short_bad || short_cut));
  assign emit_final_fcs = end_emit && !long_frame && !abort_end && in_good;

  always_comb begin
    emit_cause = parsed_cause;
    if (parse_tracked) emit_cause = CAUSE_NONE;
    if (end_emit) begin
      if (abort_end)
        emit_cause = CAUSE_ABORTED;
      else if (!long_frame && in_runt)
        emit_cause = CAUSE_RUNT;
      else if (short_bad)
        emit_cause = CAUSE_BAD_FRAME;
      else if (!walk_done || short_cut)
        emit_cause = CAUSE_NOT_TRACKABLE;
    end
  end

  // decision, then the descriptor register. The receive side takes desc_valid on every
  // edge, also while this domain is in reset, so both strobes start at zero.
  initial begin
    emit_pending = 1'b0;
    desc_valid   = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      emit_pending <= 1'b0;
      desc_valid   <= 1'b0;
    end else begin
      emit_pending <= emit;
      desc_valid   <= emit_pending;
    end

    keep_pending  <= keep_fields;
    close_pending <= close_emit;
    final_pending <= emit_final_fcs;
    cause_pending <= emit_cause;
    seq_pending   <= open_seq;
  end

  // Untracked descriptors carry zero selector, tuple and flags.
  always_ff @(posedge clk) begin
    if (emit_pending) begin
      desc.close     <= close_pending;
      desc.port      <= 2'(PORT);
      desc.seq       <= seq_pending;
      desc.cause     <= cause_pending;
      desc.final_fcs <= final_pending;
      if (keep_pending) begin
        if (is_tcp) desc.cls <= CLASS_TCP;
        else desc.cls <= CLASS_UDP;
        desc.sel_vni   <= sel_vni;
        desc.sel_id    <= sel_vni ? vni : {12'd0, vlan_id};
        desc.tuple.tcp <= is_tcp;
        if (HOST_SIDE) begin
          desc.tuple.peer_addr  <= destination_addr;
          desc.tuple.local_addr <= source_addr;
          desc.tuple.peer_port  <= destination_port;
          desc.tuple.local_port <= source_port;
        end else begin
          desc.tuple.peer_addr  <= source_addr;
          desc.tuple.local_addr <= destination_addr;
          desc.tuple.peer_port  <= source_port;
          desc.tuple.local_port <= destination_port;
        end
        {desc.syn, desc.ack, desc.fin, desc.rst} <= {syn, ack, fin, rst_flag};
        desc.no_flags <= no_flags;
      end else begin
        desc.cls      <= CLASS_UNTRACKED;
        desc.sel_vni  <= 1'b0;
        desc.sel_id   <= '0;
        desc.tuple    <= '0;
        {desc.syn, desc.ack, desc.fin, desc.rst} <= '0;
        desc.no_flags <= 1'b0;
      end
    end
  end

endmodule
