// Flows of the rate runs and the frames they send
#pragma once

#include <random>
#include <vector>

#include "cac/formats.hpp"

namespace tb {

struct RateFlow {
  int tenant;
  cac::Tuple tuple;
};

// a new flow of one of tenants 1 to N, TCP or UDP at even odds
inline RateFlow random_flow(std::mt19937_64& traffic, int tenants) {
  RateFlow f;
  f.tenant = 1 + int(traffic() % uint64_t(tenants));
  f.tuple.tcp = traffic() & 1;
  f.tuple.peer_addr = 0x0C000000 | uint32_t(f.tenant) << 12 | uint32_t(traffic() % 512);
  f.tuple.local_addr = 0x0A000000 | uint32_t(traffic() % 256);
  f.tuple.peer_port = uint16_t(1024 + traffic() % 60000);
  f.tuple.local_port = uint16_t(traffic() % 2 ? 443 : 8000 + traffic() % 100);
  return f;
}

// The next frame of flows[index]: a FIN that ends a TCP flow when one is asked for, else an
// ACK or a datagram. Returns whether it ended the flow.
inline bool next_frame(std::vector<RateFlow>& flows, size_t index, bool fin, cac::Descriptor& d) {
  bool tcp = flows[index].tuple.tcp;
  if (fin && tcp) {
    d.fin = d.ack = true;
    flows[index] = flows.back();
    flows.pop_back();
    return true;
  }
  d.ack = tcp;
  return false;
}

// the fields of a flow's descriptor
inline void describe(const RateFlow& f, cac::Descriptor& d) {
  d.cls = f.tuple.tcp ? cac::CLASS_TCP : cac::CLASS_UDP;
  d.sel_id = 100 + uint32_t(f.tenant);
  d.tuple = f.tuple;
}

}  // namespace tb
