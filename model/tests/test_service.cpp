// Service quota: pair hash, service map, third admission level and host placement
#include <algorithm>
#include <fstream>
#include <random>
#include <regex>
#include <sstream>

#include "bench.hpp"
#include "cac/service_place.hpp"
#include "check.hpp"

using namespace bench;

static const uint32_t VLAN = 10;
static const int TENANT = 1;

struct ServiceBench : Bench {
  using Bench::Bench;
  ServicePlace place;

  void issue(const Placement& placement) {
    CHECK(placement.ok);
    for (const auto& w : placement.writes) host(w.request());
  }
  void configure(const PairKey& key, int pair, int quota_class) { issue(place.add(key.pack(), pair, quota_class)); }
  void quota(int quota_class, uint32_t value) { host(host_quota_write(quota_class, value)); }
  uint32_t count(int pair) { return uint32_t(host(host_service_read(pair)).host.data.get(0, 32)); }
};

static PairKey pair_key(int tenant, bool side, bool tcp, uint16_t port) {
  PairKey k;
  k.tenant = tenant;
  k.side = side;
  k.tcp = tcp;
  k.port = port;
  return k;
}

// network-side TCP to local port 80 of the bench's frames
static PairKey web(int tenant = TENANT) { return pair_key(tenant, false, true, 80); }

static Descriptor closing(const Descriptor& open, bool rst, int seq) {
  Descriptor d = open;
  d.syn = false;
  d.ack = !rst;
  d.fin = !rst;
  d.rst = rst;
  d.seq = seq;
  return d;
}

// rows of nine masks, in file order
static std::vector<std::vector<uint32_t>> read_masks(const std::string& path, const std::regex& row,
                                                     const std::regex& value) {
  std::ifstream in(path);
  if (!in) throw check::Failure("cannot read " + path);
  std::vector<std::vector<uint32_t>> rows;
  std::string line;
  while (std::getline(in, line)) {
    std::smatch m;
    if (!std::regex_search(line, m, row)) continue;
    std::string values = m[1].str();
    std::vector<uint32_t> masks;
    for (std::sregex_iterator it(values.begin(), values.end(), value), end; it != end; ++it)
      masks.push_back(uint32_t(std::stoul((*it)[1].str(), nullptr, 16)));
    if (masks.size() != 9) throw check::Failure("unparsed mask row in " + path + ": " + line);
    rows.push_back(masks);
  }
  return rows;
}

// The package lists table 4, set bit 8 first; the formats chapter lists table 0, bit 0 first.
TEST(pair_masks_match_package_and_formats) {
  auto package = read_masks(CAC_ROOT "/rtl/cac_pkg.sv", std::regex("^\\s*\\{((28'h[0-9A-Fa-f]{7},?\\s*){9})\\},?\\s*$"),
                            std::regex("28'h([0-9A-Fa-f]{7})"));
  auto formats = read_masks(CAC_ROOT "/doc/formats.rst", std::regex("^\\s+[0-4]((\\s+[0-9A-F]{7}){9})\\s*$"),
                            std::regex("([0-9A-F]{7})"));
  CHECK_EQ(package.size(), 5u);
  CHECK_EQ(formats.size(), 5u);
  for (int k = 0; k < 5; k++)
    for (int j = 0; j < 9; j++) {
      CHECK_EQ(PAIR_SET_MASK[k][j], package[4 - k][8 - j]);
      CHECK_EQ(PAIR_SET_MASK[k][j], formats[k][j]);
    }
}

// Port 0x1234 has low bits 0x034 and quotient 9 (bits 0 and 3), which table 0 masks in set
// bits 6 and 3: 0x034 ^ 0x048 = 0x07C. Tenant 1 is key bit 18, in the masks of table 0 set
// bits 6, 7 and 8.
TEST(pair_hash_hand_worked) {
  PairKey k = pair_key(0, false, false, 0x1234);
  CHECK_EQ(k.pack(), 0x1234u);
  CHECK_EQ(pair_quotient(k.pack()), 9u);
  CHECK_EQ(pair_set(k.pack(), 0), 0x07C);
  CHECK_EQ(pair_set(pair_key(1, false, false, 0).pack(), 0), 0x1C0);
  CHECK_EQ(pair_key(0x3FF, true, true, 0xFFFF).pack(), 0xFFFFFFFu);
  CHECK_EQ(pair_key(1, true, false, 0).pack(), 1u << 18 | 1u << 17);
  CHECK(PairKey::unpack(0xABCDEF1) == PairKey::unpack(0xABCDEF1 | 0xF0000000));
}

TEST(pair_hash_inverse_and_bijection) {
  std::mt19937 random(5);
  for (int i = 0; i < 20000; i++) {
    uint32_t key = random() & 0xFFFFFFF;
    for (int table = 0; table < SERVICE_TABLES; table++)
      CHECK_EQ(pair_key_at(table, pair_set(key, table), pair_quotient(key)), key);
  }
  // one quotient's 512 keys take every set of every table once
  uint32_t quotient = random() & 0x7FFFF;
  for (int table = 0; table < SERVICE_TABLES; table++) {
    std::vector<int> seen(SERVICE_SETS, 0);
    for (uint32_t low = 0; low < 512; low++) seen[pair_set(quotient << 9 | low, table)]++;
    for (int set = 0; set < SERVICE_SETS; set++) CHECK_EQ(seen[set], 1);
  }
}

TEST(pair_key_takes_the_port_of_its_side) {
  Tuple t;
  t.tcp = true;
  t.peer_port = 5000;
  t.local_port = 443;
  PairKey network = PairKey::of(7, 2, t);
  CHECK(!network.side);
  CHECK_EQ(network.port, 443);
  PairKey host = PairKey::of(7, 3, t);
  CHECK(host.side);
  CHECK_EQ(host.port, 5000);
  CHECK(host.tcp);
  CHECK_EQ(host.tenant, 7);
}

TEST(service_formats_and_requests) {
  ServiceEntry e;
  e.valid = true;
  e.quotient = 0x5A5A5;
  e.pair = 0x6C3;
  e.quota_class = 0x15;
  CHECK_EQ(e.pack(), uint64_t(1) << 35 | uint64_t(0x5A5A5) << 16 | uint64_t(0x6C3) << 5 | 0x15);
  CHECK(ServiceEntry::unpack(e.pack()) == e);

  HostRequest w = host_service_write(4, 0x1FF, e);
  CHECK_EQ(w.opcode, 9);
  CHECK_EQ(w.args[0], 0x9FFu);
  CHECK_EQ(w.args[1], uint32_t(e.pack()));
  CHECK_EQ(w.args[2], 0x8u | uint32_t(0x5A5A5 >> 16));
  HostRequest q = host_quota_write(31, 0x1FFFF);
  CHECK_EQ(q.opcode, 10);
  CHECK_EQ(q.args[0], 31u);
  CHECK_EQ(q.args[1], 0xFFFFu);
  HostRequest r = host_service_read(0xFFF);
  CHECK_EQ(r.opcode, 11);
  CHECK_EQ(r.args[0], 0x7FFu);

  // tables 5 to 7 write nothing
  ServiceBench b;
  ServiceEntry hit;
  hit.valid = true;
  hit.quotient = pair_quotient(web().pack());
  hit.pair = 3;
  for (int table = 5; table < 8; table++) {
    HostRequest none = host_service_write(table, 0, hit);
    b.host(none);
  }
  for (int table = 0; table < SERVICE_TABLES; table++)
    for (int set = 0; set < SERVICE_SETS; set++) CHECK(!b.core.service_entry(table, set).valid);
  b.host(host_service_write(2, pair_set(web().pack(), 2), hit));
  CHECK_EQ(b.core.lookup_pair(web()), 3);
  CHECK_EQ(b.core.lookup_pair(web(2)), -1);
}

TEST(quota_admits_up_to_its_value) {
  ServiceBench b;
  b.tenant(TENANT, open_config(), VLAN);
  b.configure(web(), 77, 3);
  b.quota(3, 2);
  CHECK_EQ(b.core.quota(3), 2u);

  Outputs one = b.lookup(0, syn(0, 0, VLAN, 0x50000001));
  CHECK(one.verdict.forward);
  CHECK_EQ(one.sdram.data.service, SERVICE_COUNTED | 77);
  CHECK(b.lookup(0, syn(2, 1, VLAN, 0x50000002)).verdict.forward);
  CHECK_EQ(b.count(77), 2u);

  TenantState before = b.core.tenant_state(TENANT);
  Descriptor third = syn(2, 2, VLAN, 0x50000003, 4321);
  Outputs denied = b.lookup(0, third);
  CHECK(denied.has_verdict && !denied.verdict.forward);
  CHECK(denied.has_denial);
  CHECK(!denied.has_sdram);
  CHECK_EQ(b.core.counters.denials[DENY_SERVICE_QUOTA], 1u);
  CHECK_EQ(b.core.tenant_counters(TENANT).denied, 1u);
  CHECK_EQ(b.core.tenant_state(TENANT).tokens, before.tokens);
  CHECK_EQ(b.core.tenant_state(TENANT).sessions, 2u);
  CHECK(b.core.find_source(TENANT, 0x50000003) == nullptr);
  CHECK_EQ(b.count(77), 2u);

  // release 1.0 layout, reason 9, no pair index
  Wide want;
  want.set(0, 16, 80);
  want.set(16, 16, 4321);
  want.set(32, 32, 0x0A000001);
  want.set(64, 32, 0x50000003);
  want.set(96, 1, 1);
  want.set(97, 10, TENANT);
  want.set(107, 4, 9);
  want.set(111, 2, 2);
  want.set(113, 15, b.tick);
  CHECK(denied.denial.pack() == want);
  CHECK_EQ(denied.denial.reason, int(DENY_SERVICE_QUOTA));
  CHECK(DenialRecord::unpack(want) == denied.denial);

  // other services, and the same port from the host side, are other pairs
  Descriptor other = syn(0, 3, VLAN, 0x50000004);
  other.tuple.local_port = 81;
  Outputs free_service = b.lookup(0, other);
  CHECK(free_service.verdict.forward);
  CHECK_EQ(free_service.sdram.data.service, 0);
  Descriptor from_host = syn(1, 0, VLAN, 0x50000005, 80);
  Outputs host_side = b.lookup(0, from_host);
  CHECK(host_side.verdict.forward);
  CHECK_EQ(host_side.sdram.data.service, 0);
  CHECK_EQ(b.count(77), 2u);
  b.core.check_all();
}

TEST(quota_is_zero_after_reset) {
  ServiceBench b;
  b.tenant(TENANT, open_config(), VLAN);
  b.configure(web(), 5, 31);
  CHECK_EQ(b.core.quota(31), 0u);
  Outputs out = b.lookup(0, syn(0, 0, VLAN, 0x51000001));
  CHECK_EQ(out.denial.reason, int(DENY_SERVICE_QUOTA));
  CHECK_EQ(b.count(5), 0u);
}

// Checks 1 to 8 come first; the quota is the ninth.
TEST(service_check_comes_last) {
  ServiceBench b;
  TenantConfig c = open_config();
  c.source_session_limit = 1;
  b.tenant(TENANT, c, VLAN);
  b.configure(web(), 9, 0);
  b.quota(0, 1);
  CHECK(b.lookup(0, syn(0, 0, VLAN, 0x52000001, 1)).verdict.forward);
  CHECK_EQ(b.lookup(0, syn(0, 1, VLAN, 0x52000001, 2)).denial.reason, int(DENY_SOURCE_SESSIONS));
  CHECK_EQ(b.lookup(0, syn(0, 2, VLAN, 0x52000002, 2)).denial.reason, int(DENY_SERVICE_QUOTA));
  c.session_limit = 1;
  b.host(host_config_write(TENANT, c));
  CHECK_EQ(b.lookup(0, syn(0, 3, VLAN, 0x52000003, 2)).denial.reason, int(DENY_TENANT_SESSIONS));
  CHECK_EQ(b.core.counters.denials[DENY_SERVICE_QUOTA], 1u);
}

TEST(lowered_quota_denies_until_closes_bring_the_count_under) {
  ServiceBench b;
  b.tenant(TENANT, open_config(), VLAN);
  b.configure(web(), 100, 1);
  b.quota(1, 5);
  std::vector<Descriptor> open;
  for (int i = 0; i < 3; i++) {
    open.push_back(syn(0, i, VLAN, 0x53000001 + i));
    CHECK(b.lookup(0, open.back()).verdict.forward);
  }
  b.quota(1, 1);
  CHECK_EQ(b.count(100), 3u);

  int seq = 10;
  for (int closed = 0; closed < 3; closed++) {
    Outputs out = b.lookup(0, syn(0, seq++, VLAN, 0x53001000 + closed));
    CHECK_EQ(out.denial.reason, int(DENY_SERVICE_QUOTA));
    CHECK(b.lookup(0, closing(open[closed], closed & 1, seq++)).verdict.forward);
    CHECK_EQ(b.count(100), uint32_t(2 - closed));
  }
  CHECK(b.lookup(0, syn(0, seq++, VLAN, 0x53002000)).verdict.forward);
  CHECK_EQ(b.lookup(0, syn(0, seq++, VLAN, 0x53002001)).denial.reason, int(DENY_SERVICE_QUOTA));

  // raised again
  b.quota(1, 3);
  CHECK(b.lookup(0, syn(0, seq++, VLAN, 0x53002002)).verdict.forward);
  CHECK(b.lookup(0, syn(0, seq++, VLAN, 0x53002003)).verdict.forward);
  CHECK_EQ(b.lookup(0, syn(0, seq++, VLAN, 0x53002004)).denial.reason, int(DENY_SERVICE_QUOTA));
  CHECK_EQ(b.count(100), 3u);
  CHECK_EQ(b.core.counters.denials[DENY_SERVICE_QUOTA], 5u);
  b.core.check_all();
}

// The exemption skips the token checks only.
TEST(host_exempt_opener_is_counted) {
  ServiceBench b;
  TenantConfig c = open_config();
  c.burst = 0;
  c.source_burst = 0;
  c.host_exempt = true;
  b.tenant(TENANT, c, VLAN);
  PairKey from_host = pair_key(TENANT, true, true, 22);
  b.configure(from_host, 2047, 7);
  b.quota(7, 2);
  CHECK_EQ(b.lookup(0, syn(0, 0, VLAN, 0x54000001, 22)).denial.reason, int(DENY_TENANT_RATE));
  Outputs first = b.lookup(0, syn(1, 0, VLAN, 0x54000002, 22));
  CHECK(first.verdict.forward);
  CHECK_EQ(first.sdram.data.service, SERVICE_COUNTED | 2047);
  CHECK(b.lookup(0, syn(3, 0, VLAN, 0x54000003, 22)).verdict.forward);
  CHECK_EQ(b.count(2047), 2u);
  Outputs third = b.lookup(0, syn(1, 1, VLAN, 0x54000004, 22));
  CHECK_EQ(third.denial.reason, int(DENY_SERVICE_QUOTA));
  CHECK_EQ(third.denial.port, 1);
  CHECK_EQ(b.core.tenant_state(TENANT).tokens, 0u);
  b.core.check_all();
}

// FIN, RST, expiry, delete and flush each take one from the record's pair.
TEST(every_decrement_takes_one_from_the_record_pair) {
  ServiceBench b(true);  // every connection in bucket 0 of both halves
  b.tenant(TENANT, open_config(), VLAN);
  b.configure(web(), 12, 2);
  b.quota(2, 100);
  std::vector<Descriptor> open;
  std::vector<int> slots;
  for (int i = 0; i < 5; i++) {
    open.push_back(syn(0, i, VLAN, 0x55000001 + i));
    Outputs out = b.lookup(0, open.back());
    CHECK(out.verdict.forward);
    slots.push_back(out.sdram.slot);
  }
  Descriptor plain = syn(0, 5, VLAN, 0x55000100);
  plain.tuple.local_port = 8080;
  CHECK_EQ(b.lookup(0, plain).sdram.data.service, 0);
  CHECK_EQ(b.count(12), 5u);

  CHECK(b.lookup(0, closing(open[0], false, 20)).verdict.forward);
  CHECK_EQ(b.count(12), 4u);
  CHECK(b.lookup(0, closing(open[1], true, 21)).verdict.forward);
  CHECK_EQ(b.count(12), 3u);

  // expiry of open[2], in way 1 of half A bucket 0 (inserts alternate A0 B0 A1 B1 A2)
  int slot = slots[2];
  CHECK_EQ(slot, 1);
  ScanStep age;
  age.index = 0;
  age.advance = 4;
  for (int i = 0; i < 15; i++) b.core.scanner_step(-1, b.tick, age);
  age.advance = 0;
  Outputs read = b.core.scanner_step(9, b.tick, age);
  CHECK(read.has_sdram);
  CHECK_EQ(read.sdram.slot, slot);
  b.core.commit(9, b.tick, b.core.sdram(slot));
  CHECK_EQ(b.count(12), 2u);
  CHECK_EQ(b.core.counters.expiries, 1u);

  b.core.host(7, b.tick, host_delete(key_of(open[3], TENANT)));
  Outputs deleted;
  while (b.core.pending(7).busy) deleted = b.second(7);
  CHECK(deleted.host.found);
  CHECK_EQ(b.count(12), 1u);

  b.host(host_flush(TENANT));
  for (int bucket : {0, 1 << 12}) {
    ScanStep step;
    step.index = bucket;
    step.flush = true;
    for (;;) {
      Outputs out = b.core.scanner_step(20, b.tick, step);
      if (!out.has_sdram) break;
      step.ways_read |= 1 << out.scan_read_way;
      b.core.commit(20, b.tick, b.core.sdram(out.sdram.slot));
    }
  }
  CHECK_EQ(b.core.live(), 0u);
  CHECK_EQ(b.count(12), 0u);
  CHECK_EQ(b.core.counters.closes, 2u);
  CHECK_EQ(b.core.counters.deletes, 1u);
  CHECK_EQ(b.core.counters.flush_frees, 2u);
  b.core.check_all();
}

// Every decrement uses the record, so map changes under live connections move nothing.
TEST(pair_moved_reclassed_and_removed_while_live) {
  ServiceBench b;
  b.tenant(TENANT, open_config(), VLAN);
  b.configure(web(), 40, 1);
  b.quota(1, 3);
  b.quota(2, 1);
  Descriptor a = syn(0, 0, VLAN, 0x56000001);
  Descriptor c = syn(0, 1, VLAN, 0x56000002);
  b.lookup(0, a);
  b.lookup(0, c);

  int table = b.place.find(web().pack());
  Placement moved = b.place.move(web().pack(), table == 4 ? 3 : 4);
  CHECK(moved.ok);
  CHECK_EQ(int(moved.writes.size()), 2);
  b.issue(moved);
  CHECK_EQ(b.core.lookup_pair(web()), 40);
  CHECK_EQ(b.count(40), 2u);

  // reclassed below its count
  b.issue(b.place.change_class(web().pack(), 2));
  CHECK_EQ(b.lookup(0, syn(0, 2, VLAN, 0x56000003)).denial.reason, int(DENY_SERVICE_QUOTA));
  CHECK(b.lookup(0, closing(a, false, 3)).verdict.forward);
  CHECK_EQ(b.count(40), 1u);

  // removed: new openers are not counted, the old one still decrements pair 40
  b.issue(b.place.remove(web().pack()));
  CHECK_EQ(b.core.lookup_pair(web()), -1);
  Outputs fresh = b.lookup(0, syn(0, 4, VLAN, 0x56000004));
  CHECK(fresh.verdict.forward);
  CHECK_EQ(fresh.sdram.data.service, 0);
  CHECK(b.lookup(0, closing(c, true, 5)).verdict.forward);
  CHECK_EQ(b.count(40), 0u);
  CHECK(b.lookup(0, closing(syn(0, 4, VLAN, 0x56000004), false, 6)).verdict.forward);
  CHECK_EQ(b.count(40), 0u);
  CHECK_EQ(b.core.live(), 0u);
  b.core.check_all();
}

TEST(pair_index_reused_after_its_count_reads_zero) {
  ServiceBench b;
  b.tenant(TENANT, open_config(), VLAN);
  b.tenant(2, open_config(), VLAN + 1);
  b.configure(web(), 600, 4);
  b.quota(4, 10);
  Descriptor a = syn(0, 0, VLAN, 0x57000001);
  b.lookup(0, a);
  b.issue(b.place.remove(web().pack()));
  CHECK_EQ(b.count(600), 1u);
  b.lookup(0, closing(a, false, 1));
  CHECK_EQ(b.count(600), 0u);

  PairKey dns = pair_key(2, false, false, 53);
  b.configure(dns, 600, 4);
  Outputs out = b.lookup(0, udp(0, 2, VLAN + 1, 0x57000002));
  CHECK_EQ(out.sdram.data.service, SERVICE_COUNTED | 600);
  CHECK_EQ(b.count(600), 1u);

  // A host that reuses an index too early merges the two counts: the old key's
  // connections still name the index and still take from it when they close.
  Descriptor late = syn(0, 3, VLAN, 0x57000003);
  b.configure(web(), 601, 4);
  b.lookup(0, late);
  b.issue(b.place.remove(web().pack()));
  PairKey ntp = pair_key(2, false, false, 123);
  b.configure(ntp, 601, 4);
  Descriptor ntp_flow = udp(0, 4, VLAN + 1, 0x57000004);
  ntp_flow.tuple.local_port = 123;
  b.lookup(0, ntp_flow);
  CHECK_EQ(b.count(601), 2u);
  b.lookup(0, closing(late, true, 5));
  CHECK_EQ(b.count(601), 1u);
  b.core.check_all();
}

TEST(pair_count_checks_fire_on_a_corrupted_count) {
  ServiceBench b;
  b.tenant(TENANT, open_config(), VLAN);
  b.configure(web(), 8, 0);
  b.quota(0, 10);
  Descriptor a = syn(0, 0, VLAN, 0x58000001);
  b.lookup(0, a);
  b.core.check_all();
  b.core.corrupt_service_count(8, 2);
  CHECK_THROWS(b.core.check_all());
  CHECK_THROWS(b.lookup(1, syn(0, 1, VLAN, 0x58000002)));

  // a count already at zero stays there and is reported
  ServiceBench z;
  z.tenant(TENANT, open_config(), VLAN);
  z.configure(web(), 8, 0);
  z.quota(0, 10);
  z.lookup(0, a);
  z.core.corrupt_service_count(8, 0);
  z.core.throw_on_violation = false;
  z.lookup(0, closing(a, false, 1));
  CHECK_EQ(z.count(8), 0u);
  bool negative = false;
  for (const auto& v : z.core.violations) negative |= v.find("would go negative") != std::string::npos;
  CHECK(negative);
}

TEST(differing_entries_for_one_key_are_reported) {
  ServiceBench b;
  b.tenant(TENANT, open_config(), VLAN);
  ServiceEntry e;
  e.valid = true;
  e.quotient = pair_quotient(web().pack());
  e.pair = 30;
  e.quota_class = 1;
  b.quota(1, 5);
  b.host(host_service_write(0, pair_set(web().pack(), 0), e));
  b.host(host_service_write(3, pair_set(web().pack(), 3), e));
  CHECK(b.lookup(0, syn(0, 0, VLAN, 0x59000001)).verdict.forward);  // two copies that agree
  e.pair = 31;
  b.host(host_service_write(3, pair_set(web().pack(), 3), e));
  CHECK_THROWS(b.lookup(1, syn(0, 1, VLAN, 0x59000002)));
}

// the host's placement routine

TEST(place_takes_the_lowest_free_table) {
  ServicePlace place;
  uint32_t key = web().pack();
  Placement p = place.add(key, 9, 2);
  CHECK(p.ok);
  CHECK_EQ(p.moves, 0);
  CHECK_EQ(int(p.writes.size()), 1);
  CHECK_EQ(p.writes[0].table, 0);
  CHECK_EQ(p.writes[0].set, pair_set(key, 0));
  CHECK_EQ(p.writes[0].entry.pair, 9);
  CHECK_EQ(p.writes[0].entry.quota_class, 2);
  CHECK_EQ(p.writes[0].entry.quotient, pair_quotient(key));
  CHECK_EQ(place.find(key), 0);
  CHECK(!place.add(key, 10, 2).ok);
  CHECK(!place.remove(web(2).pack()).ok);
  CHECK(!place.move(key, 0).ok);
  Placement cleared = place.remove(key);
  CHECK(cleared.ok);
  CHECK_EQ(int(cleared.writes.size()), 1);
  CHECK(!cleared.writes[0].entry.valid);
  CHECK_EQ(cleared.writes[0].entry.pack(), 0u);
  CHECK_EQ(place.size(), 0);
}

// Another key of the same set in each table fills all five places of key, and each of
// them sits in that table by a move. The add must move one of them first.
static void fill_places_of(ServicePlace& place, uint32_t key, std::vector<uint32_t>& blockers) {
  for (int table = 0; table < SERVICE_TABLES; table++) {
    uint32_t other = pair_key_at(table, pair_set(key, table), pair_quotient(key) ^ (table + 1) << 12);
    blockers.push_back(other);
    CHECK(place.add(other, 100 + table, 0).ok);
    if (place.find(other) != table) CHECK(place.move(other, table).ok);
  }
}

TEST(place_moves_an_entry_new_place_first) {
  ServicePlace place;
  uint32_t key = web().pack();
  std::vector<uint32_t> blockers;
  fill_places_of(place, key, blockers);
  for (int table = 0; table < SERVICE_TABLES; table++) CHECK_EQ(place.find(blockers[table]), table);

  Placement p = place.add(key, 9, 2);
  CHECK(p.ok);
  CHECK_EQ(p.moves, 1);
  CHECK_EQ(int(p.writes.size()), 2);
  CHECK_EQ(p.writes[1].table, 0);
  CHECK_EQ(p.writes[1].set, pair_set(key, 0));
  CHECK_EQ(p.writes[0].entry.pair, 100);  // the occupant of table 0, written first
  CHECK(p.writes[0].table != 0);
  CHECK_EQ(place.find(blockers[0]), p.writes[0].table);
  CHECK_EQ(place.find(key), 0);
  CHECK_EQ(place.size(), 6);

  // Issued to the core in order, every key is found after every write. In the reverse
  // order the occupant is lost after the first write.
  for (bool reverse : {false, true}) {
    ServiceBench b;
    ServicePlace before;
    std::vector<uint32_t> again;
    fill_places_of(before, key, again);
    for (int table = 0; table < SERVICE_TABLES; table++)
      for (int set = 0; set < SERVICE_SETS; set++)
        if (before.entry(table, set).valid) b.host(host_service_write(table, set, before.entry(table, set)));
    std::vector<ServiceWrite> writes = p.writes;
    if (reverse) std::reverse(writes.begin(), writes.end());
    bool lost = false;
    for (const auto& w : writes) {
      b.host(w.request());
      for (int k = 0; k < SERVICE_TABLES; k++) lost |= b.core.lookup_pair(PairKey::unpack(blockers[k])) != 100 + k;
    }
    CHECK_EQ(lost, reverse);
    CHECK_EQ(b.core.lookup_pair(web()), 9);
  }
}

TEST(place_fails_without_change_when_no_path_exists) {
  ServicePlace place;
  std::mt19937 random(3);
  Placement failed;
  int added = 0;
  while (added <= SERVICE_TABLES * SERVICE_SETS) {
    uint32_t key = random() & 0xFFFFFFF;
    if (place.find(key) >= 0) continue;
    std::vector<uint64_t> image;
    for (int t = 0; t < SERVICE_TABLES; t++)
      for (int s = 0; s < SERVICE_SETS; s++) image.push_back(place.entry(t, s).pack());
    failed = place.add(key, added & 2047, 0);
    if (!failed.ok) {
      CHECK(failed.writes.empty());
      CHECK_EQ(place.find(key), -1);
      size_t i = 0;
      for (int t = 0; t < SERVICE_TABLES; t++)
        for (int s = 0; s < SERVICE_SETS; s++) CHECK_EQ(place.entry(t, s).pack(), image[i++]);
      break;
    }
    added++;
  }
  CHECK(!failed.ok);
  CHECK_EQ(place.size(), added);
  CHECK(added > 2048);  // far beyond the 80% that the design needs
}
