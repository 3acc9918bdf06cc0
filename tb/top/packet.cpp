// Frame building and the reference header parser
#include "packet.hpp"

#include <algorithm>
#include <cstdio>

#include "cac/frames.hpp"

namespace tb {

namespace {

void put16(std::vector<uint8_t>& b, uint16_t v) {
  b.push_back(uint8_t(v >> 8));
  b.push_back(uint8_t(v));
}

void put32(std::vector<uint8_t>& b, uint32_t v) {
  put16(b, uint16_t(v >> 16));
  put16(b, uint16_t(v));
}

void ip_checksum(std::vector<uint8_t>& b, size_t start, size_t length) {
  uint32_t sum = 0;
  for (size_t i = 0; i < length; i += 2) sum += uint32_t(b[start + i]) << 8 | b[start + i + 1];
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  uint16_t value = uint16_t(~sum);
  b[start + 10] = uint8_t(value >> 8);
  b[start + 11] = uint8_t(value);
}

void ethernet(std::vector<uint8_t>& b, int tags, uint16_t vlan, uint16_t type, bool inner) {
  const uint8_t macs[12] = {0x02, 0, 0, 0, inner ? uint8_t(0x11) : uint8_t(0x01), 0x01,
                            0x02, 0, 0, 0, inner ? uint8_t(0x11) : uint8_t(0x01), 0x02};
  b.insert(b.end(), macs, macs + 12);
  for (int i = 0; i < tags; i++) {
    put16(b, (i == 0 && tags > 1) ? 0x88A8 : 0x8100);
    put16(b, i == 0 ? vlan : uint16_t(200 + i));
  }
  put16(b, type);
}

// IPv4 header and the layer 4 header; payload bytes follow, total length patched later
size_t ipv4(std::vector<uint8_t>& b, const FrameSpec& s, uint8_t protocol, int options,
            uint16_t src_port, uint16_t dst_port, uint16_t udp_dst) {
  size_t start = b.size();
  int ihl = 5 + options / 4;
  b.push_back(uint8_t(0x40 | ihl));
  b.push_back(0);
  put16(b, 0);  // total length, patched
  put16(b, uint16_t(s.id));
  put16(b, uint16_t((s.more_fragments ? 0x2000 : 0) | (s.fragment_offset & 0x1FFF)));
  b.push_back(64);
  b.push_back(protocol);
  put16(b, 0);
  put32(b, s.src_addr);
  put32(b, s.dst_addr);
  for (int i = 0; i < options; i++) b.push_back(i + 1 == options ? 0x00 : 0x01);
  if (protocol == 6) {
    put16(b, src_port);
    put16(b, dst_port);
    put32(b, 0x1000 + s.id);
    put32(b, (s.tcp_flags & 0x10) ? 0x2000 : 0);
    b.push_back(0x50);
    b.push_back(s.tcp_flags);
    put16(b, 0xFFFF);
    put32(b, 0);
  } else if (protocol == 17) {
    put16(b, src_port);
    put16(b, udp_dst);
    put16(b, 0);  // length, patched
    put16(b, 0);
  } else if (protocol == 1) {
    put32(b, 0x08000000);
    put32(b, s.id);
  }
  return start;
}

void finish_ipv4(std::vector<uint8_t>& b, size_t start, size_t end, bool udp) {
  uint16_t total = uint16_t(end - start);
  b[start + 2] = uint8_t(total >> 8);
  b[start + 3] = uint8_t(total);
  ip_checksum(b, start, (b[start] & 0xF) * 4);
  if (udp) {
    size_t l4 = start + (b[start] & 0xF) * 4;
    uint16_t length = uint16_t(end - l4);
    b[l4 + 4] = uint8_t(length >> 8);
    b[l4 + 5] = uint8_t(length);
  }
}

uint16_t get16(const std::vector<uint8_t>& b, size_t at) { return uint16_t(b[at] << 8 | b[at + 1]); }
uint32_t get32(const std::vector<uint8_t>& b, size_t at) {
  return uint32_t(get16(b, at)) << 16 | get16(b, at + 2);
}

}  // namespace

std::vector<uint8_t> build_frame(const FrameSpec& s) {
  std::vector<uint8_t> b;
  bool vxlan = s.kind == Kind::VXLAN_TCP || s.kind == Kind::VXLAN_UDP;
  uint16_t type = s.kind == Kind::ARP ? 0x0806 : s.kind == Kind::IPV6 ? 0x86DD : 0x0800;
  ethernet(b, s.tags, s.vlan, type, false);

  std::vector<size_t> ip_starts;
  std::vector<bool> ip_udp;
  if (s.kind == Kind::ARP) {
    const uint8_t arp[8] = {0, 1, 8, 0, 6, 4, 0, 1};
    b.insert(b.end(), arp, arp + 8);
    for (int i = 0; i < 20; i++) b.push_back(uint8_t(i));
  } else if (s.kind == Kind::IPV6) {
    put32(b, 0x60000000);
    put16(b, 8);
    b.push_back(17);
    b.push_back(64);
    for (int i = 0; i < 32; i++) b.push_back(uint8_t(i));
    put16(b, s.src_port);
    put16(b, s.dst_port);
    put16(b, 8);
    put16(b, 0);
  } else if (vxlan) {
    FrameSpec outer = s;
    outer.more_fragments = false;
    outer.fragment_offset = 0;
    outer.src_addr = 0xC0A80001;
    outer.dst_addr = 0xC0A80002;
    ip_starts.push_back(ipv4(b, outer, 17, s.ip_options, 49152 + (s.id & 0x3FFF), 0, s.vxlan_port));
    ip_udp.push_back(true);
    b.push_back(0x08);
    b.push_back(0);
    b.push_back(0);
    b.push_back(0);
    b.push_back(uint8_t(s.vni >> 16));
    b.push_back(uint8_t(s.vni >> 8));
    b.push_back(uint8_t(s.vni));
    b.push_back(0);
    ethernet(b, s.inner_tags, uint16_t(300), 0x0800, true);
    bool tcp = s.kind == Kind::VXLAN_TCP;
    ip_starts.push_back(ipv4(b, s, tcp ? 6 : 17, s.inner_ip_options, s.src_port, s.dst_port, s.dst_port));
    ip_udp.push_back(!tcp);
  } else {
    uint8_t protocol = s.kind == Kind::TCP ? 6 : s.kind == Kind::UDP ? 17 : 1;
    ip_starts.push_back(ipv4(b, s, protocol, s.ip_options, s.src_port, s.dst_port, s.dst_port));
    ip_udp.push_back(protocol == 17);
  }

  // payload: the frame's id, then a counting pattern up to the requested length
  size_t body = s.length >= 4 ? size_t(s.length - 4) : 0;
  if (b.size() + 4 <= body) put32(b, s.id);
  for (uint8_t value = uint8_t(s.id); b.size() < body; value++) b.push_back(value);

  // a first fragment that stops early, the rest of the frame being padding
  size_t ip_end = b.size();
  if (s.ip_payload_limit >= 0 && !ip_starts.empty()) {
    size_t inner = ip_starts.back();
    size_t header = (b[inner] & 0xF) * 4;
    ip_end = std::min(b.size(), inner + header + size_t(s.ip_payload_limit));
    for (size_t i = ip_end; i < b.size(); i++) b[i] = 0;
  }
  for (size_t i = ip_starts.size(); i-- > 0;) {
    bool udp = ip_udp[i] && !(s.ip_payload_limit >= 0 && i + 1 == ip_starts.size());
    finish_ipv4(b, ip_starts[i], ip_end, udp);
  }

  // only a runt is cut short of its headers
  if (s.length < 64 && body < b.size()) b.resize(body);
  cac::append_fcs(b);
  return b;
}

// The walk stops at the first byte it cannot take. For a frame of up to 128 bytes the
// FCS bytes are off limits; a longer frame is described before its end is known.
cac::Descriptor reference_descriptor(const std::vector<uint8_t>& b, int port, int seq,
                                     uint16_t vxlan_port, bool fcs_good, bool rx_error) {
  cac::Descriptor d;
  d.port = port;
  d.seq = seq;
  d.cls = cac::CLASS_UNTRACKED;
  size_t n = b.size();
  bool long_frame = n > 128;

  if (!long_frame) {
    if (n < 64) {
      d.cause = cac::CAUSE_RUNT;
      return d;
    }
    if (!fcs_good || rx_error) {
      d.cause = cac::CAUSE_BAD_FRAME;
      return d;
    }
    d.final_fcs = true;
  }
  size_t limit = long_frame ? n : n - 4;
  auto untracked = [&](int cause) {
    cac::Descriptor u;
    u.port = d.port;
    u.seq = d.seq;
    u.final_fcs = d.final_fcs;
    u.cls = cac::CLASS_UNTRACKED;
    u.cause = cause;
    return u;
  };
  auto have = [&](size_t end) { return end <= limit; };

  size_t at = 12;
  bool inner = false;
  bool sel_vni = false;
  uint32_t sel_id = 0;

  for (;;) {
    int tags = 0;
    for (;;) {
      if (!have(at + 2)) return untracked(cac::CAUSE_NOT_TRACKABLE);
      uint16_t type = get16(b, at);
      if (type == 0x0800) break;
      bool tag = type == 0x8100 || type == 0x88A8;
      if (!tag || tags == (inner ? 1 : 2)) return untracked(cac::CAUSE_NOT_TRACKABLE);
      if (!have(at + 4)) return untracked(cac::CAUSE_NOT_TRACKABLE);
      if (!inner && tags == 0) sel_id = get16(b, at + 2) & 0xFFF;
      tags++;
      at += 4;
    }
    at += 2;

    // IPv4
    if (!have(at + 1)) return untracked(cac::CAUSE_NOT_TRACKABLE);
    int version = b[at] >> 4, ihl = b[at] & 0xF;
    if (version != 4 || ihl < 5) return untracked(cac::CAUSE_NOT_TRACKABLE);
    size_t header = size_t(ihl) * 4;
    if (!have(at + header)) return untracked(cac::CAUSE_NOT_TRACKABLE);
    int total = get16(b, at + 2);
    bool more = b[at + 6] & 0x20;
    int offset = get16(b, at + 6) & 0x1FFF;
    int protocol = b[at + 9];
    uint32_t src = get32(b, at + 12), dst = get32(b, at + 16);
    bool tcp = protocol == 6, udp = protocol == 17;
    if (!tcp && !udp) return untracked(cac::CAUSE_NOT_TRACKABLE);
    if (offset != 0) return untracked(tcp && offset == 1 ? cac::CAUSE_TINY_FRAGMENT : cac::CAUSE_LATER_FRAGMENT);
    int payload = total - int(header);
    if (payload < 0) return untracked(cac::CAUSE_NOT_TRACKABLE);
    if (payload < 4) return untracked(more ? cac::CAUSE_TINY_FRAGMENT : cac::CAUSE_NOT_TRACKABLE);
    bool short_tcp = tcp && payload < 14;
    if (short_tcp && !more) return untracked(cac::CAUSE_NOT_TRACKABLE);

    size_t l4 = at + header;
    if (!have(l4 + 4)) return untracked(cac::CAUSE_NOT_TRACKABLE);
    uint16_t sport = get16(b, l4), dport = get16(b, l4 + 2);

    auto tracked = [&](bool is_tcp, uint8_t flags, bool no_flags) {
      cac::Descriptor t = d;
      t.cls = is_tcp ? cac::CLASS_TCP : cac::CLASS_UDP;
      t.cause = cac::CAUSE_NONE;
      t.sel_vni = sel_vni;
      t.sel_id = sel_id;
      t.tuple.tcp = is_tcp;
      bool host_side = port & 1;
      t.tuple.peer_addr = host_side ? dst : src;
      t.tuple.local_addr = host_side ? src : dst;
      t.tuple.peer_port = host_side ? dport : sport;
      t.tuple.local_port = host_side ? sport : dport;
      t.syn = flags & 0x02;
      t.ack = flags & 0x10;
      t.fin = flags & 0x01;
      t.rst = flags & 0x04;
      t.no_flags = no_flags;
      return t;
    };

    if (udp && (inner || dport != vxlan_port)) return tracked(false, 0, false);
    if (short_tcp) return tracked(true, 0, true);
    if (tcp) {
      if (!have(l4 + 14)) return untracked(cac::CAUSE_NOT_TRACKABLE);
      return tracked(true, b[l4 + 13], false);
    }

    // VXLAN: UDP header, then flags with the I bit, then the VNI
    size_t vx = l4 + 8;
    if (!have(vx + 8)) return untracked(cac::CAUSE_NOT_TRACKABLE);
    if (!(b[vx] & 0x08)) return untracked(cac::CAUSE_NOT_TRACKABLE);
    sel_vni = true;
    sel_id = uint32_t(b[vx + 4]) << 16 | uint32_t(b[vx + 5]) << 8 | b[vx + 6];
    inner = true;
    at = vx + 8 + 12;
  }
}

bool is_opener(const cac::Descriptor& d) {
  if (d.cls != cac::CLASS_TCP) return false;
  return d.no_flags || (d.syn && !d.ack && !d.rst);
}

bool reference_close(const cac::Descriptor& d, size_t length, bool fcs_good, bool rx_error) {
  return length > 128 && length <= 2000 && fcs_good && !rx_error && d.cls == cac::CLASS_TCP &&
         (d.fin || d.rst) && !is_opener(d);
}

std::string hex_bytes(const std::vector<uint8_t>& bytes, size_t limit) {
  std::string text;
  char digits[4];
  for (size_t i = 0; i < bytes.size() && i < limit; i++) {
    std::snprintf(digits, sizeof digits, "%02x", bytes[i]);
    text += digits;
  }
  if (bytes.size() > limit) text += "...";
  return text;
}

}  // namespace tb
