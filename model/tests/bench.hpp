// Core set-up shared by the tests
#pragma once

#include <cstdint>
#include <random>

#include "cac/core.hpp"

namespace bench {

using namespace cac;

inline TenantConfig open_config() {
  TenantConfig c;
  c.enabled = true;
  c.rate = 1 << 17;
  c.burst = 1 << 16;
  c.session_limit = 1000;
  c.source_rate = 1 << 12;
  c.source_burst = 4095;
  c.source_session_limit = 100;
  return c;
}

struct Bench {
  Core core;
  uint32_t tick = 100;

  // zero seeds put every connection in bucket 0 of both halves with signature 0
  explicit Bench(bool zero_conn_seed = false, bool zero_source_seed = false, uint64_t seed = 7) {
    std::mt19937 random(seed);
    for (int i = 0; i < 13; i++) {
      bool zero = (i < 5 && zero_conn_seed) || (i >= 7 && zero_source_seed);
      host(host_seed_write(i, zero ? 0 : random()));
    }
  }

  Outputs host(const HostRequest& request) { return core.host(-1, tick, request); }

  void map_vlan(uint32_t vlan, int tenant) {
    MapHash hash = core.seeds().map(false, vlan);
    MapEntry entry;
    entry.valid = true;
    entry.id = vlan;
    entry.tenant = tenant;
    host(host_map_write(0, hash.set0, 0, entry));
  }

  // tenant with full tokens stamped now
  void tenant(int tenant, const TenantConfig& config, uint32_t vlan) {
    map_vlan(vlan, tenant);
    host(host_config_write(tenant, config));
    TenantState state;
    state.tokens = config.burst;
    state.stamp = tick;
    state.sessions = core.tenant_state(tenant).sessions;
    host(host_state_write(tenant, state));
  }

  Outputs first(int pending, const Descriptor& d) { return core.first_pass(pending, tick, d); }
  Outputs second(int pending, const KeyRecord& r) { return core.second_pass(pending, tick, r); }
  Outputs second(int pending) { return core.second_pass(pending, tick, core.sdram(core.pending(pending).slot)); }

  // run a first pass and every verify read in turn until the entry is released
  Outputs lookup(int pending, const Descriptor& d, int* reads = nullptr) {
    Outputs out = first(pending, d);
    Outputs last = out;
    int count = 0;
    while (core.pending(pending).busy) {
      count++;
      Outputs next = second(pending);
      if (next.has_verdict) last.has_verdict = true, last.verdict = next.verdict;
      if (next.has_denial) last.has_denial = true, last.denial = next.denial;
      if (next.has_sdram) last.has_sdram = true, last.sdram = next.sdram;
      if (next.restart) {
        Outputs again = first(pending, core.pending(pending).descriptor);
        if (again.has_verdict) last.has_verdict = true, last.verdict = again.verdict;
        if (again.has_denial) last.has_denial = true, last.denial = again.denial;
        if (again.has_sdram) last.has_sdram = true, last.sdram = again.sdram;
      }
    }
    if (reads) *reads = count;
    return last;
  }
};

inline Descriptor frame(bool tcp, int port, int seq, uint32_t vlan, uint32_t peer, uint32_t local,
                        uint16_t peer_port, uint16_t local_port) {
  Descriptor d;
  d.port = port;
  d.seq = seq;
  d.cls = tcp ? CLASS_TCP : CLASS_UDP;
  d.sel_id = vlan;
  d.final_fcs = true;
  d.tuple.tcp = tcp;
  d.tuple.peer_addr = peer;
  d.tuple.local_addr = local;
  d.tuple.peer_port = peer_port;
  d.tuple.local_port = local_port;
  return d;
}

inline Descriptor syn(int port, int seq, uint32_t vlan, uint32_t peer, uint16_t peer_port = 1000) {
  Descriptor d = frame(true, port, seq, vlan, peer, 0x0A000001, peer_port, 80);
  d.syn = true;
  return d;
}

inline Descriptor udp(int port, int seq, uint32_t vlan, uint32_t peer, uint16_t peer_port = 1000) {
  return frame(false, port, seq, vlan, peer, 0x0A000001, peer_port, 53);
}

inline ConnKey key_of(const Descriptor& d, int tenant) {
  ConnKey key;
  key.tenant = tenant;
  key.tuple = d.tuple;
  return key;
}

}  // namespace bench
