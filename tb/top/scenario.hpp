// Connections, frames and issue spacing shared by the directed scenarios
#pragma once

#include <cstdint>
#include <cstdlib>

#include "harness.hpp"

namespace tb {

inline const char* unit_name() {
  static const char* names[3] = {"?", "cycle", "slot"};
  int unit = issue_unit_cycles();
  return unit == 1 || unit == 2 ? names[unit] : names[0];
}

// issue units between two issue times, 0 while the grid is unknown
inline long units_between(double from_ns, double to_ns) {
  int unit = issue_unit_cycles();
  if (unit <= 0) return 0;
  long cycles = cycles_between(from_ns, to_ns);
  return cycles >= 0 ? (cycles + unit / 2) / unit : -((-cycles + unit / 2) / unit);
}

// connections of the directed scenarios
struct Conn {
  int tenant = 1;
  bool tcp = true;
  uint32_t vni = 0;  // VXLAN with this VNI when not zero, else VLAN 100 + tenant
  uint32_t peer = 0, local = 0x0A000001;
  uint16_t peer_port = 0, local_port = 443;

  cac::ConnKey key() const {
    cac::ConnKey k;
    k.tenant = tenant;
    k.tuple.tcp = tcp;
    k.tuple.peer_addr = peer;
    k.tuple.local_addr = local;
    k.tuple.peer_port = peer_port;
    k.tuple.local_port = local_port;
    return k;
  }
};

// a 64-byte frame of the connection on a port, with the tuple swapped on host-side ports
inline FrameSpec frame_of(const Conn& c, int port, uint8_t flags) {
  FrameSpec s;
  s.kind = c.vni ? (c.tcp ? Kind::VXLAN_TCP : Kind::VXLAN_UDP) : (c.tcp ? Kind::TCP : Kind::UDP);
  s.tags = 1;
  s.vlan = uint16_t(100 + c.tenant);
  s.vni = c.vni;
  s.tcp_flags = flags;
  s.length = 64;
  bool host_side = port & 1;
  s.src_addr = host_side ? c.local : c.peer;
  s.dst_addr = host_side ? c.peer : c.local;
  s.src_port = host_side ? c.local_port : c.peer_port;
  s.dst_port = host_side ? c.peer_port : c.local_port;
  return s;
}

constexpr uint8_t SYN = 0x02, ACK = 0x10, FIN_ACK = 0x11, RST = 0x04;

// both the model's verdict and the core's have come
inline bool has_verdict(const Scripted* s) {
  return s && s->sent && s->sent->verdict >= 0 && s->sent->core_verdict >= 0;
}

// the core's denial record of a frame, from the index `from` of the core's records
inline const cac::DenialRecord* denial_of(const Sent& frame, size_t from) {
  for (size_t i = from; i < core_denials.size(); i++)
    if (core_denials[i].port == frame.port && core_denials[i].tuple == frame.expected.tuple) return &core_denials[i];
  return nullptr;
}

// key records of a connection that the core wrote to SDRAM, from the index `from`
inline int inserts_of(const Conn& c, size_t from) {
  int count = 0;
  for (size_t i = from; i < core_inserts.size(); i++) count += core_inserts[i].matches(c.key());
  return count;
}

// the service field of the connection's last key record that the core wrote, -1 for none
inline int service_field_of(const Conn& c, size_t from) {
  int field = -1;
  for (size_t i = from; i < core_inserts.size(); i++)
    if (core_inserts[i].matches(c.key())) field = core_inserts[i].service;
  return field;
}

}  // namespace tb
