// Scanner steps, expiry and flush commits, source freeing
#include "bench.hpp"
#include "check.hpp"

using namespace bench;

static const uint32_t VLAN = 10;

static ScanStep bucket_step(int bucket_index, int advance, int ways_read = 0, bool flush = false) {
  ScanStep step;
  step.walk = 0;
  step.index = bucket_index;
  step.advance = advance;
  step.ways_read = ways_read;
  step.flush = flush;
  return step;
}

// age the bucket of slot to 15 with UDP advances, no read until then
static void age_out(Bench& b, int slot) {
  for (int i = 0; i < 14; i++) {
    Outputs out = b.core.scanner_step(9, b.tick, bucket_step(slot >> 3, 2));
    CHECK(!out.has_sdram);
  }
}

TEST(ages_advance_by_state) {
  Bench b(true);
  b.tenant(1, open_config(), VLAN);
  b.lookup(0, udp(0, 0, VLAN, 0x30000001));
  b.lookup(0, syn(0, 1, VLAN, 0x30000002));  // B0
  b.core.scanner_step(-1, b.tick, bucket_step(0, 2));
  b.core.scanner_step(-1, b.tick, bucket_step(1 << 12, 4));  // TCP opening
  b.core.scanner_step(-1, b.tick, bucket_step(1 << 12, 1));  // established only
  CHECK_EQ(b.core.entry(0).age, 1);
  CHECK_EQ(b.core.entry(1 << 15).age, 1);
}

TEST(expiry_commit_frees_entry_at_fifteen) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  Descriptor d = udp(0, 0, VLAN, 0x31000001);
  Outputs opened = b.lookup(0, d);
  int slot = opened.sdram.slot;
  age_out(b, slot);
  CHECK_EQ(b.core.entry(slot).age, 14);
  Outputs read = b.core.scanner_step(9, b.tick, bucket_step(slot >> 3, 2));
  CHECK(read.has_sdram && !read.sdram.write);
  CHECK_EQ(read.sdram.slot, slot);
  CHECK_EQ(read.sdram.tag, 9);
  CHECK(!read.scan_more);
  b.core.commit(9, b.tick, b.core.sdram(slot));
  CHECK_EQ(b.core.live(), 0u);
  CHECK_EQ(b.core.tenant_counters(1).expired, 1u);
  CHECK_EQ(b.core.counters.expiries, 1u);
  CHECK(!b.core.pending(9).busy);
}

TEST(expiry_commit_skips_refreshed_entry) {
  Bench b;
  b.tenant(1, open_config(), VLAN);
  Descriptor d = udp(0, 0, VLAN, 0x32000001);
  int slot = b.lookup(0, d).sdram.slot;
  age_out(b, slot);
  b.core.scanner_step(9, b.tick, bucket_step(slot >> 3, 2));
  // a datagram of the flow verifies while the tag read is out
  d.seq = 1;
  CHECK(b.lookup(0, d).verdict.forward);
  CHECK_EQ(b.core.entry(slot).age, 0);
  CHECK(!b.core.pending(9).stale);  // a refresh marks nothing stale
  b.core.commit(9, b.tick, b.core.sdram(slot));
  CHECK_EQ(b.core.live(), 1u);
  CHECK_EQ(b.core.tenant_counters(1).expired, 0u);
}

TEST(expiry_commit_skips_reused_slot) {
  Bench b(true);
  b.tenant(1, open_config(), VLAN);
  Descriptor d = udp(0, 0, VLAN, 0x33000001);
  b.lookup(0, d);
  age_out(b, 0);
  b.core.scanner_step(9, b.tick, bucket_step(0, 2));
  KeyRecord old = b.core.sdram(0);
  // the host deletes it and a new flow takes the slot, age 0 then aged again to 15
  b.core.delete_pass(1, b.tick, key_of(d, 1));
  b.second(1);
  CHECK(b.core.pending(9).stale);
  b.lookup(0, udp(0, 1, VLAN, 0x33000002));
  CHECK_EQ(b.core.entry(0).state, int(ENTRY_UDP));
  for (int i = 0; i < 15; i++) b.core.scanner_step(-1, b.tick, bucket_step(0, 2));
  CHECK_EQ(b.core.entry(0).age, 15);
  b.core.commit(9, b.tick, old);
  CHECK_EQ(b.core.live(), 1u);
  CHECK_EQ(b.core.tenant_state(1).sessions, 1u);
}

TEST(scanner_stays_on_bucket_until_each_is_read) {
  Bench b(true);
  b.tenant(1, open_config(), VLAN);
  for (int i = 0; i < 5; i++) b.lookup(0, udp(0, i, VLAN, 0x34000000 + i));  // A0 A1 A2, B0 B1
  for (int i = 0; i < 15; i++) b.core.scanner_step(-1, b.tick, bucket_step(0, 2));
  Outputs first = b.core.scanner_step(10, b.tick, bucket_step(0, 0));
  CHECK_EQ(first.sdram.slot, 0);
  CHECK(first.scan_more);
  Outputs second = b.core.scanner_step(11, b.tick, bucket_step(0, 0, 1));
  CHECK_EQ(second.sdram.slot, 1);
  Outputs third = b.core.scanner_step(12, b.tick, bucket_step(0, 0, 3));
  CHECK_EQ(third.sdram.slot, 2);
  CHECK(!third.scan_more);
  Outputs none = b.core.scanner_step(13, b.tick, bucket_step(0, 0, 7));
  CHECK(!none.has_sdram && !none.scan_more);
  CHECK(!b.core.pending(13).busy);
  // no pending entry: no read, the scanner must come back
  for (int i = 0; i < 14; i++) b.core.scanner_step(-1, b.tick, bucket_step(1 << 12, 2));
  Outputs blocked = b.core.scanner_step(-1, b.tick, bucket_step(1 << 12, 2));
  CHECK(!blocked.has_sdram && blocked.scan_more);
}

static TenantConfig slow_source() {
  TenantConfig c = open_config();
  c.source_burst = 32;  // two tokens
  c.source_rate = 256;  // one sixteenth of a token a tick
  return c;
}

// The core frees sources on its source walk only; the decrement rule is a model option.
static void close_then_reopen(Bench& b) {
  Descriptor d = syn(0, 0, VLAN, 0x35000001);
  b.lookup(0, d);
  CHECK_EQ(b.core.find_source(1, 0x35000001)->tokens, 16u);
  Descriptor rst = d;
  rst.syn = false;
  rst.rst = true;
  rst.seq = 1;
  b.lookup(0, rst);
  const SourceEntry* kept = b.core.find_source(1, 0x35000001);
  CHECK(kept != nullptr);  // count zero but tokens short of the burst
  CHECK_EQ(kept->sessions, 0u);

  // 16 + 4 = 20 takes 16 and leaves 4, then 4 + 28 = 32 is full at the close
  b.tick += 4;
  Descriptor again = syn(0, 2, VLAN, 0x35000001, 2000);
  b.lookup(0, again);
  CHECK_EQ(b.core.find_source(1, 0x35000001)->tokens, 4u);
  b.tick += 28;
  Descriptor close = again;
  close.syn = false;
  close.fin = true;
  close.seq = 3;
  b.lookup(0, close);
}

TEST(source_kept_after_decrement) {
  Bench b;
  b.tenant(1, slow_source(), VLAN);
  close_then_reopen(b);
  const SourceEntry* idle = b.core.find_source(1, 0x35000001);
  CHECK(idle != nullptr);
  CHECK_EQ(idle->sessions, 0u);
  CHECK_EQ(idle->tokens, 4u);  // a decrement stores no refill
  CHECK_EQ(b.core.counters.source_frees_decrement, 0u);
}

TEST(source_freed_by_decrement_option) {
  Bench b;
  b.core.free_source_on_decrement = true;
  b.tenant(1, slow_source(), VLAN);
  close_then_reopen(b);
  CHECK(b.core.find_source(1, 0x35000001) == nullptr);
  CHECK_EQ(b.core.counters.source_frees_decrement, 1u);
}

TEST(source_walk_frees_idle_sources) {
  Bench b(false, true);  // source sets follow peer[9:0]
  b.tenant(1, slow_source(), VLAN);
  Descriptor d = syn(0, 0, VLAN, 0x36000005);
  Descriptor busy = syn(0, 1, VLAN, 0x36000405);  // same sets, stays open
  b.lookup(0, d);
  b.lookup(0, busy);
  Descriptor rst = d;
  rst.syn = false;
  rst.rst = true;
  b.lookup(0, rst);
  int index_d = -1, index_busy = -1;
  for (int i = 0; i < SOURCE_ENTRIES; i++) {
    if (!b.core.source_entry(i).valid) continue;
    uint64_t x = b.core.seeds().source_key(i >> 13, (i >> 3) & 0x3FF, b.core.source_entry(i).quotient);
    if (x == (uint64_t(1) << 32 | 0x36000005)) index_d = i;
    if (x == (uint64_t(1) << 32 | 0x36000405)) index_busy = i;
  }
  CHECK(index_d >= 0 && index_busy >= 0);
  ScanStep step;
  step.walk = 1;

  // not yet refilled: kept, refilled level stored
  b.tick += 8;
  step.index = index_d;
  b.core.scanner_step(-1, b.tick, step);
  CHECK(b.core.source_entry(index_d).valid);
  CHECK_EQ(b.core.source_entry(index_d).tokens, 24u);
  CHECK_EQ(b.core.source_entry(index_d).stamp, b.tick);

  // full: freed; the busy one stays
  b.tick += 200;
  b.core.scanner_step(-1, b.tick, step);
  CHECK(!b.core.source_entry(index_d).valid);
  step.index = index_busy;
  b.core.scanner_step(-1, b.tick, step);
  CHECK(b.core.source_entry(index_busy).valid);
  CHECK_EQ(b.core.source_entry(index_busy).tokens, 32u);
  CHECK_EQ(b.core.counters.source_frees_scanner, 1u);
  b.core.check_all();
}

TEST(tenant_walk_refills) {
  Bench b;
  TenantConfig c = open_config();
  c.rate = 512;  // two sixteenths a tick
  c.burst = 64;
  b.tenant(1, c, VLAN);
  b.lookup(0, syn(0, 0, VLAN, 0x37000001));
  CHECK_EQ(b.core.tenant_state(1).tokens, 48u);
  b.tick += 5;
  ScanStep step;
  step.walk = 2;
  step.index = 1;
  b.core.scanner_step(-1, b.tick, step);
  CHECK_EQ(b.core.tenant_state(1).tokens, 58u);
  CHECK_EQ(b.core.tenant_state(1).stamp, b.tick);
  b.tick += 100;
  b.core.scanner_step(-1, b.tick, step);
  CHECK_EQ(b.core.tenant_state(1).tokens, 64u);
}

TEST(flush_frees_only_the_flushed_tenant) {
  Bench b(true);
  b.tenant(1, open_config(), VLAN);
  b.tenant(2, open_config(), VLAN + 1);
  b.lookup(0, udp(0, 0, VLAN, 0x38000001));      // A0 tenant 1
  b.lookup(0, udp(0, 1, VLAN + 1, 0x38000002));  // B0 tenant 2
  b.lookup(0, udp(0, 2, VLAN, 0x38000003));      // A1 tenant 1
  Outputs started = b.host(host_flush(1));
  CHECK(started.has_host && started.host.done);

  int ways = 0;
  for (int bucket : {0, 1 << 12}) {
    ways = 0;
    for (;;) {
      Outputs out = b.core.scanner_step(20, b.tick, bucket_step(bucket, 0, ways, true));
      if (!out.has_sdram) break;
      ways |= 1 << out.scan_read_way;
      b.core.commit(20, b.tick, b.core.sdram(out.sdram.slot));
    }
  }
  CHECK_EQ(b.core.live(), 1u);
  CHECK_EQ(b.core.entry(1 << 15).state, int(ENTRY_UDP));
  CHECK_EQ(b.core.tenant_state(1).sessions, 0u);
  CHECK_EQ(b.core.tenant_counters(1).expired, 2u);
  CHECK_EQ(b.core.tenant_counters(2).expired, 0u);
  CHECK_EQ(b.core.counters.flush_frees, 2u);
  b.core.check_all();
}

TEST(denial_time_keeps_tick_bit_fourteen) {
  Bench b;
  TenantConfig c = open_config();
  c.enabled = false;
  b.tenant(1, c, VLAN);
  // ticks wrap past 2^14 through regular issues
  for (uint32_t t = 1000; t < (1u << 14) + 300; t += 1000) {
    b.tick = t & STAMP_MASK;
    b.core.scanner_step(-1, b.tick, bucket_step(5, 0));
  }
  b.tick = ((1u << 14) + 400) & STAMP_MASK;
  Outputs out = b.lookup(0, syn(0, 0, VLAN, 0x39000001));
  CHECK_EQ(out.denial.time, (1 << 14) + 400);
}
