// Frames, their expected descriptors and a seeded random source for the direction testbench
package port_frames;

  typedef enum int {
    KIND_TCP,
    KIND_UDP,
    KIND_VXLAN_TCP,
    KIND_VXLAN_UDP,
    KIND_ARP,
    KIND_IPV6
  } frame_kind_t;

  // xorshift64*, so a case file seed gives the same run on every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    // uniform in low .. high
    function int range(int low, int high);
      longint unsigned span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction
  endclass

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ ((next[0] ^ value[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  class frame;
    int unsigned      number;
    frame_kind_t      kind;
    byte unsigned     data[$];

    // header content
    int               tags;
    logic [11:0]      vlan_id;
    logic [23:0]      vni;
    logic [31:0]      source_addr;
    logic [31:0]      destination_addr;
    logic [15:0]      source_port;
    logic [15:0]      destination_port;
    logic [7:0]       tcp_flags;

    // damage
    bit               bad_fcs;
    int               error_at = -1;
    bit               aborted;
    bit               dropped;

    // what the testbench saw
    int               seq = -1;
    realtime          sfd_time;
    realtime          start_ready_time;
    realtime          end_time;
    int               take_rule;
    int               sent_bytes;
    bit               early;

    function new(int unsigned number_in);
      number = number_in;
    endfunction

    function int length();
      return data.size();
    endfunction

    function bit tcp();
      return kind == KIND_TCP || kind == KIND_VXLAN_TCP;
    endfunction

    function bit tracked();
      return kind != KIND_ARP && kind != KIND_IPV6;
    endfunction

    function bit runt();
      return data.size() < 64;
    endfunction

    function bit oversize();
      return data.size() > 2000;
    endfunction

    function bit good();
      return !bad_fcs && error_at < 0 && !runt() && !oversize() && !aborted;
    endfunction

    function bit opener();
      return tcp() && tcp_flags[1] && !tcp_flags[4] && !tcp_flags[2];
    endfunction

    // a long good TCP frame with FIN or RST that is not an opener closes through a message
    function bit closes();
      return tcp() && good() && data.size() > 128 && (tcp_flags[2] || tcp_flags[0]) && !opener();
    endfunction
  endclass

  function automatic void put16(ref byte unsigned bytes[$], input logic [15:0] value);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref byte unsigned bytes[$], input logic [31:0] value);
    put16(bytes, value[31:16]);
    put16(bytes, value[15:0]);
  endfunction

  function automatic void put_mac(ref byte unsigned bytes[$], random_source random);
    for (int i = 0; i < 12; i++) bytes.push_back(8'(random.range(0, 255)));
  endfunction

  // IPv4 header followed by a TCP or UDP header and payload, total length exact
  function automatic void put_ip(ref byte unsigned bytes[$], input frame f, input bit tcp,
                                 input int payload, random_source random);
    int header = tcp ? 20 : 8;
    put16(bytes, 16'h4500);
    put16(bytes, 16'(20 + header + payload));
    put16(bytes, 16'(f.number));
    put16(bytes, 16'h4000);
    bytes.push_back(8'd64);
    bytes.push_back(tcp ? 8'd6 : 8'd17);
    put16(bytes, 16'h0000);
    put32(bytes, f.source_addr);
    put32(bytes, f.destination_addr);
    if (tcp) begin
      put16(bytes, f.source_port);
      put16(bytes, f.destination_port);
      put32(bytes, 32'(f.number));
      put32(bytes, 32'(random.range(0, 32'h7FFFFFFF)));
      bytes.push_back(8'h50);
      bytes.push_back(f.tcp_flags);
      put16(bytes, 16'hFFFF);
      put16(bytes, 16'h0000);
      put16(bytes, 16'h0000);
    end else begin
      put16(bytes, f.source_port);
      put16(bytes, f.destination_port);
      put16(bytes, 16'(8 + payload));
      put16(bytes, 16'h0000);
    end
    for (int i = 0; i < payload; i++) bytes.push_back(8'(i == 0 ? f.number : random.range(0, 255)));
  endfunction

  // Builds a frame of exactly size bytes, FCS included. Sizes below a header's length give
  // runts that carry the start of the header.
  function automatic frame build(int unsigned number, frame_kind_t kind, int size, int tags,
                                 logic [15:0] vxlan_port, random_source random);
    frame f = new(number);
    byte unsigned body[$];
    int fixed;
    logic [7:0] flag_choices [6] = '{8'h02, 8'h10, 8'h11, 8'h04, 8'h03, 8'h18};

    f.kind             = kind;
    f.tags             = tags;
    f.vlan_id          = 12'(random.range(1, 4094));
    f.vni              = 24'(random.range(1, 24'hFFFFFF));
    f.source_addr      = 32'(random.range(0, 32'h7FFFFFFF)) ^ 32'(number << 8);
    f.destination_addr = 32'(random.range(0, 32'h7FFFFFFF));
    f.source_port      = 16'(random.range(1024, 65535));
    f.destination_port = 16'(random.range(1, 1023));
    f.tcp_flags        = flag_choices[random.range(0, 5)];

    put_mac(body, random);
    for (int i = 0; i < tags; i++) begin
      put16(body, i == 0 ? 16'h88A8 : 16'h8100);
      put16(body, {4'h0, i == 0 ? f.vlan_id : 12'(random.range(0, 4095))});
    end

    case (kind)
      KIND_TCP, KIND_UDP: begin
        fixed = body.size() + 2 + 20 + (kind == KIND_TCP ? 20 : 8) + 4;
        put16(body, 16'h0800);
        put_ip(body, f, kind == KIND_TCP, size > fixed ? size - fixed : 0, random);
      end
      KIND_VXLAN_TCP, KIND_VXLAN_UDP: begin
        byte unsigned inner[$];
        bit inner_tcp = kind == KIND_VXLAN_TCP;
        int inner_fixed = 14 + 20 + (inner_tcp ? 20 : 8);
        int outer_fixed = body.size() + 2 + 20 + 8 + 8 + 4;
        int payload = size > outer_fixed + inner_fixed ? size - outer_fixed - inner_fixed : 0;
        frame outer = new(number);
        outer.source_addr      = 32'(random.range(0, 32'h7FFFFFFF));
        outer.destination_addr = 32'(random.range(0, 32'h7FFFFFFF));
        outer.source_port      = 16'(random.range(1024, 65535));
        put_mac(inner, random);
        put16(inner, 16'h0800);
        put_ip(inner, f, inner_tcp, payload, random);
        put16(body, 16'h0800);
        // outer UDP datagram carries the VXLAN header and the inner frame
        put16(body, 16'h4500);
        put16(body, 16'(20 + 8 + 8 + inner.size()));
        put16(body, 16'(number));
        put16(body, 16'h4000);
        body.push_back(8'd64);
        body.push_back(8'd17);
        put16(body, 16'h0000);
        put32(body, outer.source_addr);
        put32(body, outer.destination_addr);
        put16(body, outer.source_port);
        put16(body, vxlan_port);
        put16(body, 16'(8 + 8 + inner.size()));
        put16(body, 16'h0000);
        put32(body, 32'h08000000);
        put32(body, {f.vni, 8'h00});
        body = {body, inner};
      end
      KIND_ARP: begin
        put16(body, 16'h0806);
        for (int i = 0; i < 28; i++) body.push_back(8'(random.range(0, 255)));
      end
      default: begin
        put16(body, 16'h86DD);
        for (int i = 0; i < 40; i++) body.push_back(8'(random.range(0, 255)));
      end
    endcase

    // pad or cut to size, then the FCS
    while (body.size() < size - 4) body.push_back(8'(random.range(0, 255)));
    while (body.size() > size - 4 && body.size() > 0) void'(body.pop_back());
    begin
      logic [31:0] crc = '1;
      foreach (body[i]) crc = crc_byte(crc, body[i]);
      crc = ~crc;
      for (int i = 0; i < 4 && body.size() < size; i++) body.push_back(crc[8*i +: 8]);
    end
    f.data = body;
    return f;
  endfunction

endpackage
