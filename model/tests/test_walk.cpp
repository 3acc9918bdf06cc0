// Longest scanner walk against the 14-bit elapsed time of the buckets
#include <algorithm>

#include "bench.hpp"
#include "check.hpp"

using namespace bench;

// Slots between two scanner steps as ARB issues them: a step is due SCAN_GAP slots after
// the one before and issues in the next slot, and a source step also waits for its probe
// to pass WRITE, eight slots. The core case model_core_scan_spacing checks the same.
static const uint64_t PROBE_SLOTS = 8;
static const uint64_t ELAPSED_SLOTS = uint64_t(1) << 27;
static const int SLOTS_PER_TICK_BITS = 13;
static const int WATCHED_TENANT = 3;

static uint64_t step_spacing(uint32_t gap, int walk) { return gap + 1 + (walk == 1 ? PROBE_SLOTS : 0); }

struct Walk {
  uint64_t bucket_steps = 0;
  uint64_t source_steps = 0;
  uint64_t tenant_steps = 0;
  uint64_t commits = 0;
  uint64_t slots = 0;  // between two steps of the watched tenant, one whole walk apart
  uint64_t ticks = 0;
  uint32_t tokens = 0;
  uint32_t tokens_unwrapped = 0;

  uint64_t steps() const { return bucket_steps + source_steps + tenant_steps; }
};

static bool walk_keeps_elapsed(const Walk& walk) { return walk.slots < ELAPSED_SLOTS; }

// Every one of the 65,536 ways holds a UDP entry at age 14, so the first step on each
// bucket ages all eight to 15 and the walk reads and frees them one step at a time.
static Core full_table() {
  Bench b;
  b.host(host_global_write(REG_GLOBAL_LIMIT, 0x1FFFF));
  TenantConfig config = open_config();
  config.rate = 0;
  config.burst = (1 << 20) - 1;
  config.session_limit = 65535;
  config.source_rate = 0;
  for (int tenant = 1; tenant <= 2; tenant++) b.tenant(tenant, config, 100 + tenant);

  TenantConfig watched = open_config();
  watched.rate = 4096;  // one token a tick
  watched.burst = (1 << 20) - 1;
  b.tenant(WATCHED_TENANT, watched, 100 + WATCHED_TENANT);
  TenantState empty;
  b.host(host_state_write(WATCHED_TENANT, empty));

  // keys whose buckets are both full are skipped, as the core would deny them
  uint32_t inserted = 0;
  for (uint32_t attempt = 0; inserted < uint32_t(SLOTS); attempt++) {
    int tenant = 1 + (inserted & 1);
    Descriptor d = udp(0, inserted & 127, 100 + tenant, 0x30000000 + (inserted >> 7), attempt & 0xFFFF);
    d.tuple.local_port = uint16_t(attempt >> 16);
    ConnHash hash = b.core.seeds().conn(key_of(d, tenant));
    bool room = false;
    for (int candidate = 0; candidate < 16 && !room; candidate++)
      room = b.core.entry(Core::candidate_slot(hash, candidate)).state == ENTRY_FREE;
    if (!room) continue;
    Outputs out = b.lookup(0, d);
    CHECK(out.has_verdict && out.verdict.forward);
    inserted++;
  }
  CHECK_EQ(b.core.live(), uint32_t(SLOTS));

  ScanStep step;
  step.advance = 7;
  for (int index = 0; index < 2 * BUCKETS; index++) {
    step.index = index;
    for (int pass = 0; pass < 14; pass++) CHECK(!b.core.scanner_step(-1, b.tick, step).has_sdram);
  }
  return b.core;
}

// The tenant steps of the walk before, then one whole walk, buckets, source entries and
// tenants, each step issued when the core would issue it and each tag read committed
// before the next step, as it is at any SCAN_GAP in the host range.
static Walk longest_walk(Core core, uint32_t gap) {
  core.host(-1, 0, host_global_write(REG_SCAN_GAP, gap));
  Walk result;
  uint64_t slot = 0, watched_slot = 0;
  auto tick = [&]() { return uint32_t(slot >> SLOTS_PER_TICK_BITS); };

  // tenant steps that close the walk before
  ScanStep step;
  step.walk = 2;
  for (int tenant = 0; tenant < TENANTS; tenant++) {
    slot += step_spacing(core.scan_gap(), 2);
    step.index = tenant;
    core.scanner_step(-1, tick(), step);
    if (tenant == WATCHED_TENANT) watched_slot = slot;
  }
  uint32_t watched_tokens = core.tenant_state(WATCHED_TENANT).tokens;

  // bucket walk, every way expiring
  for (int index = 0; index < 2 * BUCKETS; index++) {
    ScanStep bucket;
    bucket.walk = 0;
    bucket.index = index;
    for (;;) {
      slot += step_spacing(core.scan_gap(), 0);
      bucket.advance = bucket.ways_read ? 0 : 7;
      int pending = core.free_pending();
      Outputs out = core.scanner_step(pending, tick(), bucket);
      result.bucket_steps++;
      if (out.has_sdram) {
        core.commit(pending, tick(), core.sdram(out.sdram.slot));
        result.commits++;
        bucket.ways_read |= 1 << out.scan_read_way;
      }
      if (!out.scan_more) break;
    }
  }

  // source walk
  step.walk = 1;
  for (int index = 0; index < SOURCE_ENTRIES; index++) {
    slot += step_spacing(core.scan_gap(), 1);
    step.index = index;
    core.scanner_step(-1, tick(), step);
    result.source_steps++;
  }

  // tenant walk, up to the watched tenant's next step
  step.walk = 2;
  for (int tenant = 0; tenant < TENANTS; tenant++) {
    slot += step_spacing(core.scan_gap(), 2);
    step.index = tenant;
    core.scanner_step(-1, tick(), step);
    if (tenant == WATCHED_TENANT) {
      result.slots = slot - watched_slot;
      result.ticks = (slot >> SLOTS_PER_TICK_BITS) - (watched_slot >> SLOTS_PER_TICK_BITS);
      result.tokens = core.tenant_state(WATCHED_TENANT).tokens;
      const TenantConfig& config = core.tenant_config(WATCHED_TENANT);
      uint64_t level = watched_tokens + ((uint64_t(config.rate) * result.ticks) >> 8);
      result.tokens_unwrapped = uint32_t(std::min<uint64_t>(level, config.burst));
    }
  }
  result.tenant_steps = TENANTS;
  CHECK_EQ(core.live(), 0u);
  core.check_all();
  return result;
}

// slots of the same walk from its step counts alone
static uint64_t walk_slots(const Walk& walk, uint32_t gap) {
  return walk.steps() * (gap + 1) + walk.source_steps * PROBE_SLOTS;
}

TEST(longest_walk_within_elapsed_range) {
  Core full = full_table();

  Walk at_limit = longest_walk(full, 1600);
  CHECK_EQ(at_limit.bucket_steps, uint64_t(SLOTS));
  CHECK_EQ(at_limit.commits, uint64_t(SLOTS));
  CHECK_EQ(at_limit.steps(), 82944u);
  CHECK_EQ(at_limit.slots, walk_slots(at_limit, 1600));
  CHECK_EQ(at_limit.slots, 132924416u);
  CHECK(walk_keeps_elapsed(at_limit));
  CHECK(at_limit.ticks < (1u << 14));
  CHECK_EQ(at_limit.tokens, at_limit.tokens_unwrapped);

  // past the limit the same walk outlasts the elapsed field and the refill comes up short
  Walk beyond = longest_walk(full, 1700);
  CHECK_EQ(beyond.steps(), 82944u);
  CHECK_EQ(beyond.slots, walk_slots(beyond, 1700));
  CHECK(!walk_keeps_elapsed(beyond));
  CHECK(beyond.tokens < beyond.tokens_unwrapped);

  // highest SCAN_GAP whose longest walk fits
  uint32_t highest = 0;
  while (walk_slots(at_limit, highest + 1) < ELAPSED_SLOTS) highest++;
  CHECK_EQ(highest, 1615u);
}
