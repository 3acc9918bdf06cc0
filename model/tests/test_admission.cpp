// Admission: insert rule, denial reasons, races, openers and closes
#include "bench.hpp"
#include "check.hpp"

using namespace bench;

static const uint32_t VLAN = 10;

TEST(insert_rule_alternates_between_halves) {
  Bench b(true);  // every key in bucket 0 of both halves
  b.tenant(1, open_config(), VLAN);
  // ties go to half A, then to the half with more free ways, lowest way first
  int expected[16];
  for (int i = 0; i < 16; i++) expected[i] = (i & 1) << 15 | (i >> 1);
  for (int i = 0; i < 16; i++) {
    Outputs out = b.lookup(0, syn(0, i, VLAN, 0x01000000 + i));
    CHECK(out.has_verdict && out.verdict.forward);
    CHECK(out.has_sdram && out.sdram.write);
    CHECK_EQ(out.sdram.slot, expected[i]);
    CHECK_EQ(b.core.entry(expected[i]).state, int(ENTRY_TCP_OPENING));
  }
  CHECK_EQ(b.core.live(), 16u);
  b.core.check_all();
}

TEST(insert_prefers_bucket_with_more_free_ways) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  Outputs first = b.lookup(0, udp(0, 0, VLAN, 0x0B000001));
  CHECK_EQ(first.sdram.slot >> 15, 0);  // tie, half A
  CHECK_EQ(first.sdram.slot & 7, 0);
  CHECK_EQ(b.core.entry(first.sdram.slot).state, int(ENTRY_UDP));
  // the record holds the key
  KeyRecord record = first.sdram.data;
  CHECK(record.valid);
  CHECK_EQ(record.tenant, 1);
  CHECK_EQ(record.peer_addr, 0x0B000001u);
  CHECK_EQ(record.service, 0);
  CHECK_EQ(record.reserved, 0);
}

static void denied_opener(Bench& b, int reason_expected, Outputs out) {
  (void)b;
  CHECK(out.has_denial);
  CHECK_EQ(out.denial.reason, reason_expected);
  CHECK(out.has_verdict);
  CHECK(!out.verdict.forward);
}

TEST(deny_tenant_disabled) {
  Bench b;
  TenantConfig c = open_config();
  c.enabled = false;
  b.tenant(2, c, VLAN);
  Descriptor d = syn(2, 5, VLAN, 0x0C000001, 4242);
  Outputs out = b.lookup(0, d);
  denied_opener(b, DENY_TENANT_DISABLED, out);
  CHECK_EQ(out.denial.port, 2);
  CHECK_EQ(out.denial.tenant, 2);
  CHECK(out.denial.tuple == d.tuple);
  CHECK_EQ(out.denial.time, int(b.tick & 0x7FFF));
  CHECK_EQ(out.verdict.port, 2);
  CHECK_EQ(out.verdict.seq, 5);
  CHECK_EQ(b.core.tenant_counters(2).denied, 1u);
  CHECK_EQ(b.core.live(), 0u);
  Outputs snap = b.host(host_snapshot(2));
  CHECK_EQ(snap.host.data.get(48, 48), 1u);
  CHECK_EQ(snap.host.data.get(0, 48), 0u);
}

TEST(deny_global_limit) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  b.host(host_global_write(REG_GLOBAL_LIMIT, 1));
  CHECK(b.lookup(0, syn(0, 0, VLAN, 0x0C000001)).verdict.forward);
  denied_opener(b, DENY_GLOBAL_LIMIT, b.lookup(0, syn(0, 1, VLAN, 0x0C000002)));
}

TEST(deny_table_full) {
  Bench b(true);
  b.tenant(1, open_config(), VLAN);
  for (int i = 0; i < 16; i++) CHECK(b.lookup(0, udp(0, i, VLAN, 0x0D000000 + i)).verdict.forward);
  int reads = 0;
  Outputs out = b.lookup(0, udp(0, 16, VLAN, 0x0D000100), &reads);
  CHECK_EQ(reads, 16);  // every slot matches the signature and fails its verify
  denied_opener(b, DENY_TABLE_FULL, out);
  CHECK_EQ(b.core.counters.denials[DENY_TABLE_FULL], 1u);
  CHECK_EQ(b.core.tenant_counters(1).denied, 1u);
  b.core.check_all();
}

TEST(deny_tenant_sessions) {
  Bench b;
  TenantConfig c = open_config();
  c.session_limit = 2;
  b.tenant(1, c, VLAN);
  CHECK(b.lookup(0, syn(0, 0, VLAN, 0x0E000001)).verdict.forward);
  CHECK(b.lookup(0, syn(0, 1, VLAN, 0x0E000002)).verdict.forward);
  denied_opener(b, DENY_TENANT_SESSIONS, b.lookup(0, syn(0, 2, VLAN, 0x0E000003)));
}

TEST(deny_tenant_rate) {
  Bench b;
  TenantConfig c = open_config();
  c.rate = 256;  // one sixteenth of a token a tick
  c.burst = 16;
  b.tenant(1, c, VLAN);
  CHECK(b.lookup(0, syn(0, 0, VLAN, 0x0F000001)).verdict.forward);
  CHECK_EQ(b.core.tenant_state(1).tokens, 0u);
  denied_opener(b, DENY_TENANT_RATE, b.lookup(0, syn(0, 1, VLAN, 0x0F000002)));
  // 15 ticks refill 15/16 of a token, the 16th gives the whole token back
  b.tick += 15;
  denied_opener(b, DENY_TENANT_RATE, b.lookup(0, syn(0, 2, VLAN, 0x0F000003)));
  b.tick += 1;
  CHECK(b.lookup(0, syn(0, 3, VLAN, 0x0F000004)).verdict.forward);
  CHECK_EQ(b.core.tenant_state(1).stamp, b.tick);
}

// A state write stores the tick of its own issue as the stamp, whatever the argument holds.
// Stamp 0 at tick 9,155 would otherwise refill 9,156 ticks, and a stamp ahead of the tick
// would read as a wrap of nearly 2^14 ticks.
TEST(state_write_stamps_its_own_tick) {
  for (uint32_t written : {0u, 9160u}) {
    Bench b;
    TenantConfig c = open_config();
    c.rate = 4096;  // one token a tick
    c.burst = (1 << 20) - 1;
    b.tenant(1, c, VLAN);
    b.tick = 9155;
    TenantState empty;
    empty.stamp = written;
    b.host(host_state_write(1, empty));
    CHECK_EQ(b.core.tenant_state(1).stamp, 9155u);
    CHECK_EQ(b.core.tenant_state(1).tokens, 0u);

    b.tick += 1;
    CHECK(b.lookup(0, syn(0, 0, VLAN, 0x10000001)).verdict.forward);
    CHECK_EQ(b.core.tenant_state(1).tokens, 0u);
    denied_opener(b, DENY_TENANT_RATE, b.lookup(0, syn(0, 1, VLAN, 0x10000002)));
  }
}

TEST(host_exempt_skips_token_checks_only) {
  Bench b;
  TenantConfig c = open_config();
  c.burst = 0;
  c.source_burst = 0;
  c.host_exempt = true;
  c.session_limit = 1;
  b.tenant(1, c, VLAN);
  denied_opener(b, DENY_TENANT_RATE, b.lookup(0, syn(0, 0, VLAN, 0x10000001)));
  CHECK(b.lookup(0, syn(1, 0, VLAN, 0x10000002)).verdict.forward);  // host side
  CHECK_EQ(b.core.tenant_state(1).tokens, 0u);
  denied_opener(b, DENY_TENANT_SESSIONS, b.lookup(0, syn(1, 1, VLAN, 0x10000003)));
}

TEST(deny_source_full) {
  Bench b(false, true);  // source set A = set B = peer[9:0]
  TenantConfig c = open_config();
  b.tenant(1, c, VLAN);
  for (int i = 0; i < 16; i++) CHECK(b.lookup(0, syn(0, i, VLAN, uint32_t(i + 1) << 10)).verdict.forward);
  CHECK_EQ(b.core.source_valid_count(), 16);
  denied_opener(b, DENY_SOURCE_FULL, b.lookup(0, syn(0, 16, VLAN, 17u << 10)));
  // a known source in the full sets is still admitted
  CHECK(b.lookup(0, syn(0, 17, VLAN, 3u << 10, 2000)).verdict.forward);
}

TEST(deny_source_sessions) {
  Bench b;
  TenantConfig c = open_config();
  c.source_session_limit = 1;
  b.tenant(1, c, VLAN);
  CHECK(b.lookup(0, syn(0, 0, VLAN, 0x11000001, 1)).verdict.forward);
  denied_opener(b, DENY_SOURCE_SESSIONS, b.lookup(0, syn(0, 1, VLAN, 0x11000001, 2)));
  CHECK(b.lookup(0, syn(0, 2, VLAN, 0x11000002, 1)).verdict.forward);
}

TEST(deny_source_rate) {
  Bench b;
  TenantConfig c = open_config();
  c.source_burst = 32;
  c.source_rate = 0;
  b.tenant(1, c, VLAN);
  CHECK(b.lookup(0, syn(0, 0, VLAN, 0x12000001, 1)).verdict.forward);
  CHECK(b.lookup(0, syn(0, 1, VLAN, 0x12000001, 2)).verdict.forward);
  denied_opener(b, DENY_SOURCE_RATE, b.lookup(0, syn(0, 2, VLAN, 0x12000001, 3)));
  CHECK_EQ(b.core.find_source(1, 0x12000001)->tokens, 0u);
  CHECK_EQ(b.core.find_source(1, 0x12000001)->sessions, 2u);
}

TEST(check_order_first_failure_wins) {
  Bench b;
  TenantConfig c = open_config();
  c.session_limit = 0;
  c.burst = 0;
  c.source_session_limit = 0;
  b.tenant(1, c, VLAN);
  denied_opener(b, DENY_TENANT_SESSIONS, b.lookup(0, syn(0, 0, VLAN, 0x13000001)));
  c.session_limit = 10;
  b.host(host_config_write(1, c));
  denied_opener(b, DENY_TENANT_RATE, b.lookup(0, syn(0, 1, VLAN, 0x13000001)));
  c.burst = 100;
  b.tenant(1, c, VLAN);
  denied_opener(b, DENY_SOURCE_SESSIONS, b.lookup(0, syn(0, 2, VLAN, 0x13000001)));
  // a denial changes no bucket
  CHECK_EQ(b.core.tenant_state(1).tokens, 100u);
  CHECK(b.core.find_source(1, 0x13000001) == nullptr);
}

// Both openers pass their first pass before either admits; issued in order, the
// second sees the first's token and session.
TEST(racing_openers_last_token) {
  Bench b;
  TenantConfig c = open_config();
  c.burst = 16;
  c.rate = 0;
  b.tenant(1, c, VLAN);
  Outputs one = b.first(0, udp(0, 0, VLAN, 0x14000001));
  Outputs two = b.first(1, udp(2, 0, VLAN, 0x14000002));
  CHECK(one.verdict.forward);
  CHECK(!two.verdict.forward);
  CHECK_EQ(two.denial.reason, int(DENY_TENANT_RATE));
  CHECK_EQ(b.core.counters.admissions, 1u);
}

TEST(racing_openers_last_session) {
  Bench b;
  TenantConfig c = open_config();
  c.session_limit = 3;
  b.tenant(1, c, VLAN);
  CHECK(b.lookup(0, syn(0, 0, VLAN, 0x15000001)).verdict.forward);
  CHECK(b.lookup(0, syn(0, 1, VLAN, 0x15000002)).verdict.forward);
  int admitted = 0;
  for (int port = 0; port < 4; port++) admitted += b.first(port, syn(port, 2, VLAN, 0x15000100 + port)).verdict.forward;
  CHECK_EQ(admitted, 1);
  CHECK_EQ(b.core.tenant_state(1).sessions, 3u);
}

TEST(duplicate_opener_is_established) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  Descriptor open = syn(0, 0, VLAN, 0x16000001);
  CHECK(b.lookup(0, open).verdict.forward);
  int slot = b.core.live_slot(key_of(open, 1));

  // duplicate SYN verifies and is forwarded, counts unchanged
  open.seq = 1;
  int reads = 0;
  Outputs dup = b.lookup(0, open, &reads);
  CHECK_EQ(reads, 1);
  CHECK(dup.verdict.forward);
  CHECK(!dup.has_denial);
  CHECK_EQ(b.core.counters.admissions, 1u);

  // SYN+FIN is an opener, never a close
  Descriptor synfin = open;
  synfin.seq = 2;
  synfin.fin = true;
  CHECK(b.lookup(0, synfin).verdict.forward);
  CHECK_EQ(b.core.entry(slot).state, int(ENTRY_TCP_OPENING));
  CHECK_EQ(b.core.tenant_state(1).sessions, 1u);

  // a new SYN+FIN is admitted as an opener
  Descriptor fresh = synfin;
  fresh.tuple.peer_addr = 0x16000002;
  fresh.seq = 3;
  CHECK(b.lookup(0, fresh).verdict.forward);
  CHECK_EQ(b.core.counters.admissions, 2u);
}

TEST(first_fragment_without_flags_opens) {
  Bench b;
  TenantConfig c = open_config();
  c.session_limit = 1;
  b.tenant(1, c, VLAN);
  Descriptor d = frame(true, 0, 0, VLAN, 0x17000001, 0x0A000001, 5, 80);
  d.no_flags = true;
  Outputs out = b.lookup(0, d);
  CHECK(out.verdict.forward);
  CHECK_EQ(b.core.counters.admissions, 1u);
  Descriptor second = d;
  second.tuple.peer_addr = 0x17000002;
  denied_opener(b, DENY_TENANT_SESSIONS, b.lookup(0, second));
}

TEST(tcp_without_entry_is_forwarded_in_first_pass) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  Descriptor ack = frame(true, 0, 0, VLAN, 0x18000001, 0x0A000001, 5, 80);
  ack.ack = true;
  Outputs out = b.first(0, ack);
  CHECK(out.verdict.forward);
  CHECK(!b.core.pending(0).busy);
  CHECK_EQ(b.core.live(), 0u);
}

TEST(close_needs_final_fcs_or_close_message) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  Descriptor open = syn(0, 0, VLAN, 0x19000001);
  b.lookup(0, open);
  int slot = b.core.live_slot(key_of(open, 1));

  // ACK establishes
  Descriptor ack = open;
  ack.syn = false;
  ack.ack = true;
  ack.seq = 1;
  Outputs out = b.first(0, ack);
  CHECK(out.verdict.forward);  // sent by the first pass
  CHECK(b.core.pending(0).busy);
  Outputs second = b.second(0);
  CHECK(!second.has_verdict);
  CHECK_EQ(b.core.entry(slot).state, int(ENTRY_TCP_OPEN));

  // FIN of a long frame does not close
  Descriptor fin = ack;
  fin.fin = true;
  fin.final_fcs = false;
  fin.seq = 2;
  b.lookup(0, fin);
  CHECK_EQ(b.core.live(), 1u);

  // its close message does, with no verdict
  Descriptor close = fin;
  close.close = true;
  close.seq = 0;
  Outputs first = b.first(0, close);
  CHECK(!first.has_verdict);
  Outputs done = b.second(0);
  CHECK(!done.has_verdict);
  CHECK_EQ(b.core.live(), 0u);
  CHECK_EQ(b.core.tenant_state(1).sessions, 0u);
  CHECK_EQ(b.core.tenant_counters(1).expired, 1u);

  // RST of a short good frame closes at once
  Descriptor again = syn(0, 3, VLAN, 0x19000002);
  b.lookup(0, again);
  Descriptor rst = again;
  rst.syn = false;
  rst.rst = true;
  rst.seq = 4;
  CHECK(b.lookup(0, rst).verdict.forward);
  CHECK_EQ(b.core.live(), 0u);
  CHECK_EQ(b.core.counters.closes, 2u);
  b.core.check_all();
}

TEST(untracked_frames_follow_policy) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  Descriptor ipv6 = frame(false, 0, 0, VLAN, 0, 0, 0, 0);
  ipv6.cls = CLASS_UNTRACKED;
  ipv6.cause = CAUSE_NOT_TRACKABLE;
  CHECK(b.first(0, ipv6).verdict.forward);
  Descriptor runt = ipv6;
  runt.cause = CAUSE_RUNT;
  CHECK(!b.first(0, runt).verdict.forward);
  Descriptor unmapped = udp(0, 1, 999, 0x1A000001);
  CHECK(b.first(0, unmapped).verdict.forward);
  b.host(host_global_write(REG_UNTRACKED_POLICY, 0));
  CHECK(!b.first(0, unmapped).verdict.forward);
  CHECK(!b.first(0, ipv6).verdict.forward);
  CHECK_EQ(b.core.live(), 0u);
}
