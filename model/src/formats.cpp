// Packing of the core formats
#include "cac/formats.hpp"

#include <cstdio>

namespace cac {

void pack_tuple(Wide& bits, int lo, const Tuple& tuple) {
  bits.set(lo, 16, tuple.local_port);
  bits.set(lo + 16, 16, tuple.peer_port);
  bits.set(lo + 32, 32, tuple.local_addr);
  bits.set(lo + 64, 32, tuple.peer_addr);
  bits.set(lo + 96, 1, tuple.tcp);
}

Tuple unpack_tuple(const Wide& bits, int lo) {
  Tuple tuple;
  tuple.local_port = bits.get(lo, 16);
  tuple.peer_port = bits.get(lo + 16, 16);
  tuple.local_addr = bits.get(lo + 32, 32);
  tuple.peer_addr = bits.get(lo + 64, 32);
  tuple.tcp = bits.get(lo + 96, 1);
  return tuple;
}

// descriptor
Wide Descriptor::pack() const {
  Wide bits;
  bits.set(0, 1, no_flags);
  bits.set(1, 1, rst);
  bits.set(2, 1, fin);
  bits.set(3, 1, ack);
  bits.set(4, 1, syn);
  pack_tuple(bits, 5, tuple);
  bits.set(102, 24, sel_id);
  bits.set(126, 1, sel_vni);
  bits.set(127, 1, final_fcs);
  bits.set(128, 3, cause);
  bits.set(131, 2, cls);
  bits.set(133, 7, seq);
  bits.set(140, 2, port);
  bits.set(142, 1, close);
  return bits;
}

Descriptor Descriptor::unpack(const Wide& bits) {
  Descriptor d;
  d.no_flags = bits.get(0, 1);
  d.rst = bits.get(1, 1);
  d.fin = bits.get(2, 1);
  d.ack = bits.get(3, 1);
  d.syn = bits.get(4, 1);
  d.tuple = unpack_tuple(bits, 5);
  d.sel_id = bits.get(102, 24);
  d.sel_vni = bits.get(126, 1);
  d.final_fcs = bits.get(127, 1);
  d.cause = bits.get(128, 3);
  d.cls = bits.get(131, 2);
  d.seq = bits.get(133, 7);
  d.port = bits.get(140, 2);
  d.close = bits.get(142, 1);
  return d;
}

std::string Descriptor::text() const {
  char buffer[200];
  snprintf(buffer, sizeof buffer,
           "port %d seq %d%s cls %d cause %d sel %s%u %s %08x:%u %08x:%u flags %s%s%s%s%s%s",
           port, seq, close ? " close" : "", cls, cause, sel_vni ? "vni " : "vlan ", sel_id,
           tuple.tcp ? "tcp" : "udp", tuple.peer_addr, tuple.peer_port, tuple.local_addr,
           tuple.local_port, syn ? "S" : "", ack ? "A" : "", fin ? "F" : "", rst ? "R" : "",
           no_flags ? "N" : "", final_fcs ? " final" : "");
  return buffer;
}

// connection key
Wide ConnKey::pack() const {
  Wide bits;
  pack_tuple(bits, 0, tuple);
  bits.set(97, 10, tenant);
  return bits;
}

ConnKey ConnKey::unpack(const Wide& bits) {
  ConnKey key;
  key.tuple = unpack_tuple(bits, 0);
  key.tenant = bits.get(97, 10);
  return key;
}

// key record
Wide KeyRecord::pack() const {
  Wide bits;
  bits.set(0, 32, peer_addr);
  bits.set(32, 32, local_addr);
  bits.set(64, 16, peer_port);
  bits.set(80, 16, local_port);
  bits.set(96, 10, tenant);
  bits.set(106, 1, tcp);
  bits.set(107, 1, valid);
  bits.set(108, 12, service);
  bits.set(120, 8, reserved);
  return bits;
}

KeyRecord KeyRecord::unpack(const Wide& bits) {
  KeyRecord r;
  r.peer_addr = bits.get(0, 32);
  r.local_addr = bits.get(32, 32);
  r.peer_port = bits.get(64, 16);
  r.local_port = bits.get(80, 16);
  r.tenant = bits.get(96, 10);
  r.tcp = bits.get(106, 1);
  r.valid = bits.get(107, 1);
  r.service = bits.get(108, 12);
  r.reserved = bits.get(120, 8);
  return r;
}

KeyRecord KeyRecord::of(const ConnKey& key) {
  KeyRecord r;
  r.valid = true;
  r.tcp = key.tuple.tcp;
  r.tenant = key.tenant;
  r.local_port = key.tuple.local_port;
  r.peer_port = key.tuple.peer_port;
  r.local_addr = key.tuple.local_addr;
  r.peer_addr = key.tuple.peer_addr;
  return r;
}

bool KeyRecord::matches(const ConnKey& key) const {
  return valid && tenant == key.tenant && tcp == key.tuple.tcp &&
         local_port == key.tuple.local_port && peer_port == key.tuple.peer_port &&
         local_addr == key.tuple.local_addr && peer_addr == key.tuple.peer_addr;
}

// verdict
Wide Verdict::pack() const {
  Wide bits;
  bits.set(0, 1, forward);
  bits.set(1, 7, seq);
  bits.set(8, 2, port);
  return bits;
}

Verdict Verdict::unpack(const Wide& bits) {
  Verdict v;
  v.forward = bits.get(0, 1);
  v.seq = bits.get(1, 7);
  v.port = bits.get(8, 2);
  return v;
}

// SDRAM request
Wide SdramRequest::pack() const {
  Wide bits = data.pack();
  bits.set(128, 5, tag);
  bits.set(133, 16, slot);
  bits.set(149, 1, write);
  return bits;
}

SdramRequest SdramRequest::unpack(const Wide& bits) {
  SdramRequest r;
  r.data = KeyRecord::unpack(bits.masked(128));
  r.tag = bits.get(128, 5);
  r.slot = bits.get(133, 16);
  r.write = bits.get(149, 1);
  return r;
}

// denial record
Wide DenialRecord::pack() const {
  Wide bits;
  pack_tuple(bits, 0, tuple);
  bits.set(97, 10, tenant);
  bits.set(107, 4, reason);
  bits.set(111, 2, port);
  bits.set(113, 15, time);
  return bits;
}

DenialRecord DenialRecord::unpack(const Wide& bits) {
  DenialRecord r;
  r.tuple = unpack_tuple(bits, 0);
  r.tenant = bits.get(97, 10);
  r.reason = bits.get(107, 4);
  r.port = bits.get(111, 2);
  r.time = bits.get(113, 15);
  return r;
}

// host request and result
Wide HostRequest::pack() const {
  Wide bits;
  for (int i = 0; i < 5; i++) bits.set(32 * i, 32, args[i]);
  bits.set(160, 4, opcode);
  return bits;
}

HostRequest HostRequest::unpack(const Wide& bits) {
  HostRequest r;
  for (int i = 0; i < 5; i++) r.args[i] = bits.get(32 * i, 32);
  r.opcode = bits.get(160, 4);
  return r;
}

Wide HostResult::pack() const {
  Wide bits = data.masked(144);
  bits.set(144, 1, found);
  bits.set(145, 1, done);
  return bits;
}

HostResult HostResult::unpack(const Wide& bits) {
  HostResult r;
  r.data = bits.masked(144);
  r.found = bits.get(144, 1);
  r.done = bits.get(145, 1);
  return r;
}

// tenant configuration and state
Wide TenantConfig::pack() const {
  Wide bits;
  bits.set(0, 13, source_session_limit);
  bits.set(13, 12, source_burst);
  bits.set(25, 18, source_rate);
  bits.set(43, 16, session_limit);
  bits.set(59, 20, burst);
  bits.set(79, 18, rate);
  bits.set(97, 1, host_exempt);
  bits.set(98, 1, enabled);
  return bits;
}

TenantConfig TenantConfig::unpack(const Wide& bits) {
  TenantConfig c;
  c.source_session_limit = bits.get(0, 13);
  c.source_burst = bits.get(13, 12);
  c.source_rate = bits.get(25, 18);
  c.session_limit = bits.get(43, 16);
  c.burst = bits.get(59, 20);
  c.rate = bits.get(79, 18);
  c.host_exempt = bits.get(97, 1);
  c.enabled = bits.get(98, 1);
  return c;
}

Wide TenantState::pack() const {
  Wide bits;
  bits.set(0, 16, sessions);
  bits.set(16, 14, stamp);
  bits.set(30, 20, tokens);
  return bits;
}

TenantState TenantState::unpack(const Wide& bits) {
  TenantState s;
  s.sessions = bits.get(0, 16);
  s.stamp = bits.get(16, 14);
  s.tokens = bits.get(30, 20);
  return s;
}

uint64_t MapEntry::pack() const {
  return uint64_t(tenant & 0x3FF) | uint64_t(id & 0xFFFFFF) << 10 | uint64_t(vni) << 34 |
         uint64_t(valid) << 35;
}

MapEntry MapEntry::unpack(uint64_t bits) {
  MapEntry e;
  e.tenant = bits & 0x3FF;
  e.id = (bits >> 10) & 0xFFFFFF;
  e.vni = (bits >> 34) & 1;
  e.valid = (bits >> 35) & 1;
  return e;
}

// pair key and service map entry
uint32_t PairKey::pack() const {
  return uint32_t(port) | uint32_t(tcp) << 16 | uint32_t(side) << 17 | uint32_t(tenant & 0x3FF) << 18;
}

PairKey PairKey::unpack(uint32_t bits) {
  PairKey k;
  k.port = bits & 0xFFFF;
  k.tcp = (bits >> 16) & 1;
  k.side = (bits >> 17) & 1;
  k.tenant = (bits >> 18) & 0x3FF;
  return k;
}

PairKey PairKey::of(int tenant, int receive_port, const Tuple& tuple) {
  PairKey k;
  k.tenant = tenant;
  k.side = receive_port & 1;
  k.tcp = tuple.tcp;
  k.port = k.side ? tuple.peer_port : tuple.local_port;
  return k;
}

uint64_t ServiceEntry::pack() const {
  return uint64_t(quota_class & 0x1F) | uint64_t(pair & 0x7FF) << 5 | uint64_t(quotient & 0x7FFFF) << 16 |
         uint64_t(valid) << 35;
}

ServiceEntry ServiceEntry::unpack(uint64_t bits) {
  ServiceEntry e;
  e.quota_class = bits & 0x1F;
  e.pair = (bits >> 5) & 0x7FF;
  e.quotient = (bits >> 16) & 0x7FFFF;
  e.valid = (bits >> 35) & 1;
  return e;
}

Wide ScanStep::pack() const {
  Wide bits;
  bits.set(0, 16, index);
  bits.set(16, 2, walk);
  bits.set(18, 3, advance);
  bits.set(21, 1, flush);
  bits.set(22, 8, ways_read);
  return bits;
}

ScanStep ScanStep::unpack(const Wide& bits) {
  ScanStep s;
  s.index = bits.get(0, 16);
  s.walk = bits.get(16, 2);
  s.advance = bits.get(18, 3);
  s.flush = bits.get(21, 1);
  s.ways_read = bits.get(22, 8);
  return s;
}

// host request builders
static HostRequest request(int opcode) {
  HostRequest r;
  r.opcode = opcode;
  return r;
}

HostRequest host_map_write(int table, int set, int way, const MapEntry& entry) {
  HostRequest r = request(HOST_MAP_WRITE);
  uint64_t bits = entry.pack();
  r.args[0] = (set & 0x1FF) | (table & 1) << 10 | (way & 1) << 11;
  r.args[1] = uint32_t(bits);
  r.args[2] = uint32_t(bits >> 32) & 0xF;
  return r;
}

HostRequest host_config_write(int tenant, const TenantConfig& config) {
  HostRequest r = request(HOST_CONFIG_WRITE);
  Wide bits = config.pack();
  r.args[0] = tenant & 0x3FF;
  for (int i = 0; i < 4; i++) r.args[1 + i] = bits.get(32 * i, 32);
  return r;
}

HostRequest host_state_write(int tenant, const TenantState& state) {
  HostRequest r = request(HOST_STATE_WRITE);
  Wide bits = state.pack();
  r.args[0] = tenant & 0x3FF;
  r.args[1] = bits.get(0, 32);
  r.args[2] = bits.get(32, 32);
  return r;
}

HostRequest host_snapshot(int tenant) {
  HostRequest r = request(HOST_SNAPSHOT);
  r.args[0] = tenant & 0x3FF;
  return r;
}

HostRequest host_delete(const ConnKey& key) {
  HostRequest r = request(HOST_DELETE);
  Wide bits = key.pack();
  for (int i = 0; i < 4; i++) r.args[i] = bits.get(32 * i, 32);
  return r;
}

HostRequest host_flush(int tenant) {
  HostRequest r = request(HOST_FLUSH);
  r.args[0] = tenant & 0x3FF;
  return r;
}

HostRequest host_seed_write(int index, uint32_t word) {
  HostRequest r = request(HOST_SEED_WRITE);
  r.args[0] = index & 0xF;
  r.args[1] = word;
  return r;
}

HostRequest host_global_write(int address, uint32_t value) {
  HostRequest r = request(HOST_GLOBAL_WRITE);
  r.args[0] = address & 0xFFFF;
  r.args[1] = value;
  return r;
}

HostRequest host_service_write(int table, int set, const ServiceEntry& entry) {
  HostRequest r = request(HOST_SERVICE_WRITE);
  uint64_t bits = entry.pack();
  r.args[0] = (set & 0x1FF) | (table & 7) << 9;
  r.args[1] = uint32_t(bits);
  r.args[2] = uint32_t(bits >> 32) & 0xF;
  return r;
}

HostRequest host_quota_write(int quota_class, uint32_t quota) {
  HostRequest r = request(HOST_QUOTA_WRITE);
  r.args[0] = quota_class & 0x1F;
  r.args[1] = quota & 0xFFFF;
  return r;
}

HostRequest host_service_read(int pair) {
  HostRequest r = request(HOST_SERVICE_READ);
  r.args[0] = pair & 0x7FF;
  return r;
}

uint32_t refill_level(uint32_t tokens, uint32_t stamp, uint32_t rate, uint32_t burst, uint32_t now) {
  uint64_t elapsed = (now - stamp) & STAMP_MASK;
  uint64_t refill = (uint64_t(rate) * elapsed) >> 8;
  uint64_t level = uint64_t(tokens) + refill;
  return level < burst ? uint32_t(level) : burst;
}

}  // namespace cac
