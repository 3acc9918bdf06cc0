// Verify reads, failed-slot masks, stale restarts and host deletes
#include "bench.hpp"
#include "check.hpp"

using namespace bench;

static const uint32_t VLAN = 10;

// A new flow falsely matches E, and its second datagram arrives inside the first
// one's verify window. The first admits, the second must find the new slot and verify.
TEST(false_match_then_rematch_admits_once) {
  Bench b(true);
  b.tenant(1, open_config(), VLAN);
  Descriptor e = udp(0, 0, VLAN, 0x20000001);
  b.lookup(0, e);
  int slot_e = b.core.live_slot(key_of(e, 1));

  Descriptor d1 = udp(0, 1, VLAN, 0x20000002);
  Descriptor d2 = d1;
  d2.seq = 2;
  Outputs r1 = b.first(0, d1);
  Outputs r2 = b.first(1, d2);
  CHECK(r1.has_sdram && !r1.sdram.write && r1.sdram.slot == slot_e);
  CHECK(r2.has_sdram && r2.sdram.slot == slot_e && r2.sdram.tag == 1);

  Outputs a1 = b.second(0, b.core.sdram(slot_e));
  CHECK(a1.verdict.forward);
  CHECK(a1.has_sdram && a1.sdram.write);
  int slot_new = a1.sdram.slot;
  CHECK_EQ(slot_new, 1 << 15);

  Outputs a2 = b.second(1, b.core.sdram(slot_e));
  CHECK(!a2.has_verdict);
  CHECK(a2.has_sdram && !a2.sdram.write && a2.sdram.slot == slot_new);
  Outputs a3 = b.second(1, b.core.sdram(slot_new));
  CHECK(a3.verdict.forward);
  CHECK(!a3.has_sdram);
  CHECK_EQ(b.core.counters.admissions, 2u);
  CHECK_EQ(b.core.live(), 2u);
  b.core.check_all();
}

TEST(key_matching_two_slots_reads_both) {
  Bench b(true);
  b.tenant(1, open_config(), VLAN);
  b.lookup(0, udp(0, 0, VLAN, 0x21000001));
  b.lookup(0, udp(0, 1, VLAN, 0x21000002));
  Descriptor d = udp(0, 2, VLAN, 0x21000003);
  Outputs first = b.first(0, d);
  CHECK_EQ(first.sdram.slot, 0);
  Outputs second = b.second(0);
  CHECK(second.has_sdram && !second.sdram.write);
  CHECK_EQ(second.sdram.slot, 1 << 15);
  CHECK_EQ(b.core.pending(0).failed, 1u);
  Outputs third = b.second(0);
  CHECK(third.verdict.forward);
  CHECK_EQ(third.sdram.slot, 1);  // third insert goes back to half A
  CHECK_EQ(b.core.counters.verify_failures, 3u);  // one when the second flow was inserted

  // the same flow again verifies against its own slot after two failures
  Descriptor again = d;
  again.seq = 3;
  int reads = 0;
  CHECK(b.lookup(0, again, &reads).verdict.forward);
  CHECK_EQ(reads, 2);  // A0 fails, A1 is its own
  CHECK_EQ(b.core.counters.admissions, 3u);
}

// An insert into a slot already in another pass's failed mask reopens that way.
TEST(insert_clears_failed_mask_way) {
  Bench b(true);
  b.tenant(1, open_config(), VLAN);
  Descriptor g = syn(0, 0, VLAN, 0x22000001);
  Descriptor f = udp(0, 1, VLAN, 0x22000002);
  b.lookup(0, g);
  b.lookup(0, f);
  CHECK_EQ(b.core.entry(1 << 15).state, int(ENTRY_UDP));

  // H fails on G in A0 and waits on its read of F in B0
  Descriptor h = udp(0, 3, VLAN, 0x22000003);
  b.first(5, h);
  b.second(5);
  CHECK_EQ(b.core.pending(5).failed, 1u);
  CHECK_EQ(b.core.pending(5).slot, 1 << 15);

  // G closes and K takes A0 meanwhile
  Descriptor fin = g;
  fin.syn = false;
  fin.fin = true;
  fin.ack = true;
  fin.seq = 2;
  b.lookup(4, fin);
  CHECK_EQ(b.core.entry(0).state, int(ENTRY_FREE));
  Descriptor k = syn(0, 4, VLAN, 0x22000004);
  Outputs inserted = b.lookup(6, k);
  CHECK_EQ(inserted.sdram.slot, 0);
  CHECK_EQ(b.core.pending(5).failed, 0u);

  // H fails on F and goes on to read the new key in A0
  Outputs next = b.second(5);
  CHECK(next.has_sdram && !next.sdram.write);
  CHECK_EQ(next.sdram.slot, 0);
  Outputs last = b.second(5);
  CHECK(last.verdict.forward && last.has_sdram && last.sdram.write);
  b.core.check_all();
}

// The verify of D is in flight when its slot is freed: the second pass restarts as
// a first pass and the descriptor still gets one verdict.
TEST(stale_second_pass_restarts_without_second_verdict) {
  Bench b(true);
  b.tenant(1, open_config(), VLAN);
  Descriptor g = syn(0, 0, VLAN, 0x23000001);
  b.lookup(0, g);
  Descriptor fin = g;
  fin.syn = false;
  fin.fin = true;
  fin.ack = true;
  fin.seq = 1;
  Descriptor d = udp(0, 2, VLAN, 0x23000002);
  Outputs c1 = b.first(1, fin);
  CHECK(c1.verdict.forward);
  b.first(2, d);
  KeyRecord old = b.core.sdram(0);
  b.second(1, old);  // closes G, slot 0 freed, D's read stale
  CHECK(b.core.pending(2).stale);
  Outputs stale = b.second(2, old);
  CHECK(stale.restart);
  CHECK(!stale.has_verdict && !stale.has_sdram && !stale.has_denial);
  Outputs again = b.first(2, d);
  CHECK(again.verdict.forward);
  CHECK(again.has_sdram && again.sdram.write);
  CHECK_EQ(b.core.counters.restarts, 1u);

  // a TCP segment keeps the verdict of its first pass through a restart
  Descriptor tcp_ack = syn(0, 4, VLAN, 0x23000009);
  tcp_ack.syn = false;
  tcp_ack.ack = true;
  Outputs t1 = b.first(3, tcp_ack);  // matches D's slot by signature
  CHECK(t1.verdict.forward && t1.has_sdram);
  b.core.delete_pass(4, b.tick, key_of(d, 1));  // frames never close a UDP entry
  b.second(4);
  CHECK(b.core.pending(3).stale);
  Outputs t2 = b.second(3, b.core.sdram(0));
  CHECK(t2.restart && !t2.has_verdict);
  Outputs t3 = b.first(3, tcp_ack);
  CHECK(!t3.has_verdict);
  CHECK(!b.core.pending(3).busy);
  b.core.check_all();
}

// The trace may show a stale pass directly as its restart.
TEST(restart_without_reported_second_pass) {
  Bench b(true);
  b.tenant(1, open_config(), VLAN);
  Descriptor g = udp(0, 0, VLAN, 0x24000001);
  b.lookup(0, g);
  Descriptor d = udp(0, 1, VLAN, 0x24000002);
  b.first(2, d);
  b.core.delete_pass(3, b.tick, key_of(g, 1));
  b.second(3);
  CHECK(b.core.pending(2).stale);
  Outputs again = b.first(2, d);
  CHECK(again.verdict.forward && again.has_sdram && again.sdram.write);
}

TEST(host_delete_by_key) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  Descriptor d = syn(0, 0, VLAN, 0x25000001);
  b.lookup(0, d);
  ConnKey key = key_of(d, 1);
  ConnKey other = key;
  other.tuple.local_port = 81;
  Outputs missing = b.core.host(6, b.tick, host_delete(other));
  CHECK(missing.has_host && missing.host.done && !missing.host.found);

  Outputs start = b.core.host(7, b.tick, host_delete(key));
  CHECK(!start.has_host && start.has_sdram && start.sdram.tag == 7);
  Outputs done = b.second(7);
  CHECK(done.has_host && done.host.found);
  CHECK_EQ(b.core.live(), 0u);
  CHECK_EQ(b.core.tenant_counters(1).expired, 1u);
  CHECK_EQ(b.core.counters.deletes, 1u);
}

TEST(sdram_image_mismatch_is_reported) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  Descriptor d = udp(0, 0, VLAN, 0x26000001);
  b.lookup(0, d);
  d.seq = 1;
  b.first(0, d);
  KeyRecord wrong = b.core.sdram(b.core.pending(0).slot);
  wrong.local_port ^= 1;
  CHECK_THROWS(b.second(0, wrong));
}

TEST(violations_are_detected) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  b.lookup(0, udp(0, 0, VLAN, 0x27000001));
  // second pass with nothing in flight
  CHECK_THROWS(b.second(5, KeyRecord()));
  // a state write that disagrees with the live entries
  TenantState broken;
  broken.sessions = 0;
  CHECK_THROWS(b.host(host_state_write(1, broken)));
}

TEST(issue_dispatch_matches_typed_calls) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  Descriptor d = udp(2, 9, VLAN, 0x28000001);
  Outputs out = b.core.issue(ISSUE_FIRST_PASS, 4, b.tick, d.pack());
  CHECK(out.verdict.forward);
  CHECK_EQ(out.verdict.port, 2);
  CHECK_EQ(out.verdict.seq, 9);
  CHECK(Descriptor::unpack(d.pack()) == d);
  CHECK_EQ(d.pack().get(140, 2), 2u);
  CHECK_EQ(d.pack().get(133, 7), 9u);
  Outputs snap = b.core.issue(ISSUE_HOST, -1, b.tick, host_snapshot(1).pack());
  CHECK_EQ(snap.host.data.get(0, 48), 1u);
  CHECK_THROWS(b.core.issue(9, -1, b.tick, Wide()));
}

// A segment forwarded by its first pass keeps that verdict when its restart finds the
// tenant unmapped.
TEST(restart_after_unmap_sends_no_second_verdict) {
  Bench b(true);
  b.tenant(1, open_config(), VLAN);
  Descriptor g = syn(0, 0, VLAN, 0x29000001);
  b.lookup(0, g);
  Descriptor ack = g;
  ack.syn = false;
  ack.ack = true;
  ack.seq = 1;
  CHECK(b.first(2, ack).verdict.forward);
  b.core.delete_pass(3, b.tick, key_of(g, 1));
  b.second(3);
  MapEntry gone;
  b.host(host_map_write(0, b.core.seeds().map(false, VLAN).set0, 0, gone));
  CHECK(b.second(2).restart);
  Outputs again = b.first(2, ack);
  CHECK(!again.has_verdict);
  CHECK(!b.core.pending(2).busy);
}
