// Longest scanner walk against the 14-bit elapsed time of the buckets
#include <algorithm>
#include <cstdio>
#include <random>
#include <vector>

#include "bench.hpp"
#include "cac/scan_schedule.hpp"
#include "check.hpp"

using namespace bench;

static const uint32_t PROBE_SLOTS = 8;
static const int SLOTS_PER_TICK_BITS = 13;
static const uint64_t SLOTS_PER_TICK = uint64_t(1) << SLOTS_PER_TICK_BITS;
static const uint64_t WALK_SLOTS_MAX = (uint64_t(1) << 27) - SLOTS_PER_TICK;
static const uint64_t LONGEST_WALK_STEPS = uint64_t(SLOTS) + SOURCE_ENTRIES + TENANTS;
static const int WATCHED_TENANT = 3;

enum Rule { SCHEDULE, RELEASE_1_2 };

// Issue slots of the scanner's steps, each held some slots past its due slot. A source
// step's probe issues when the step is due and the step waits until the probe has passed
// WRITE, so the probe's eight slots are part of the step's wait. Release 1.2 made a step
// due SCAN_GAP + 1 slots after the last one issued. Below SCAN_GAP 7 the core also waits
// for the last step to pass WRITE, which is not modelled here.
struct Pacer {
  Rule rule = SCHEDULE;
  ScanSchedule schedule;
  uint64_t slot = 0;

  uint64_t next(uint32_t gap, int walk, uint32_t hold) {
    if (walk == 1) hold = std::max(hold, PROBE_SLOTS);
    if (rule == RELEASE_1_2) {
      slot += gap + 1 + hold;
      return slot;
    }
    uint32_t to_due = schedule.slots_to_due(gap);
    schedule.advance(to_due + hold);
    schedule.issue(gap);
    slot += to_due + hold;
    return slot;
  }
};

struct WalkPlan {
  uint32_t gap = SCAN_GAP_HIGH;
  Rule rule = SCHEDULE;
  uint32_t wait = 0;              // slots each step is held past its due slot
  bool watched_on_time = false;   // no step is held up to the watched tenant's first store
  bool last_slot_of_tick = false; // the watched tenant's first store is in a tick's last slot
};

struct Walk {
  uint64_t bucket_steps = 0;
  uint64_t source_steps = 0;
  uint64_t tenant_steps = 0;
  uint64_t commits = 0;
  uint64_t first_store = 0;  // slot of the watched tenant's first store
  uint64_t slots = 0;        // between two stores of the watched tenant, one whole walk apart
  uint64_t ticks = 0;
  uint32_t tokens = 0;
  uint32_t tokens_unwrapped = 0;

  uint64_t steps() const { return bucket_steps + source_steps + tenant_steps; }
};

static bool walk_fits(const Walk& walk) { return walk.slots <= WALK_SLOTS_MAX; }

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
// tenants, each step issued in the slot that the plan gives it and each tag read committed
// before the next step. The watched tenant is written empty as the walk starts.
static Walk longest_walk(Core core, const WalkPlan& plan) {
  Pacer pacer;
  pacer.rule = plan.rule;
  auto hold = [&](int walk, int index, bool first) {
    return first && walk == 2 && index <= WATCHED_TENANT && plan.watched_on_time ? 0 : plan.wait;
  };

  // tick phase of the whole walk
  if (plan.last_slot_of_tick) {
    Pacer trial = pacer;
    uint64_t watched = 0;
    for (int tenant = 0; tenant <= WATCHED_TENANT; tenant++)
      watched = trial.next(plan.gap, 2, hold(2, tenant, true));
    pacer.slot = (SLOTS_PER_TICK - 1 - watched % SLOTS_PER_TICK) % SLOTS_PER_TICK;
  }
  auto tick = [&]() { return uint32_t(pacer.slot >> SLOTS_PER_TICK_BITS); };

  core.host(-1, tick(), host_global_write(REG_SCAN_GAP, plan.gap));
  core.host(-1, tick(), host_state_write(WATCHED_TENANT, TenantState()));
  Walk result;

  // tenant steps that close the walk before
  ScanStep step;
  step.walk = 2;
  for (int tenant = 0; tenant < TENANTS; tenant++) {
    pacer.next(core.scan_gap(), 2, hold(2, tenant, true));
    step.index = tenant;
    core.scanner_step(-1, tick(), step);
    if (tenant == WATCHED_TENANT) result.first_store = pacer.slot;
  }
  uint32_t watched_tokens = core.tenant_state(WATCHED_TENANT).tokens;

  // bucket walk, every way expiring
  for (int index = 0; index < 2 * BUCKETS; index++) {
    ScanStep bucket;
    bucket.walk = 0;
    bucket.index = index;
    for (;;) {
      pacer.next(core.scan_gap(), 0, hold(0, index, false));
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
    pacer.next(core.scan_gap(), 1, hold(1, index, false));
    step.index = index;
    core.scanner_step(-1, tick(), step);
    result.source_steps++;
  }

  // tenant walk, up to the watched tenant's next store
  step.walk = 2;
  for (int tenant = 0; tenant < TENANTS; tenant++) {
    pacer.next(core.scan_gap(), 2, hold(2, tenant, false));
    step.index = tenant;
    core.scanner_step(-1, tick(), step);
    if (tenant == WATCHED_TENANT) {
      result.slots = pacer.slot - result.first_store;
      result.ticks = (pacer.slot >> SLOTS_PER_TICK_BITS) - (result.first_store >> SLOTS_PER_TICK_BITS);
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

// Without waits the spacing at SCAN_GAP 32 and below is that of release 1.2, and from 40 up
// a source step's probe slots are taken from the next step's spacing.
TEST(schedule_spacing_without_waits) {
  const int walks[] = {0, 0, 1, 1, 1, 2, 2};
  auto spacings = [&](Rule rule, uint32_t gap) {
    Pacer pacer;
    pacer.rule = rule;
    std::vector<uint64_t> result;
    uint64_t last = 0;
    for (int walk : walks) {
      uint64_t slot = pacer.next(gap, walk, 0);
      result.push_back(slot - last);
      last = slot;
    }
    return result;
  };
  std::vector<uint64_t> at_10 = {11, 11, 19, 19, 19, 11, 11};
  CHECK(spacings(SCHEDULE, 10) == at_10);
  CHECK(spacings(RELEASE_1_2, 10) == at_10);
  std::vector<uint64_t> at_32 = {33, 33, 41, 41, 41, 33, 33};
  CHECK(spacings(SCHEDULE, 32) == at_32);
  CHECK(spacings(RELEASE_1_2, 32) == at_32);
  std::vector<uint64_t> at_40 = {41, 41, 49, 41, 41, 33, 41};
  CHECK(spacings(SCHEDULE, 40) == at_40);
  std::vector<uint64_t> at_1600 = {1601, 1601, 1609, 1601, 1601, 1593, 1601};
  CHECK(spacings(SCHEDULE, 1600) == at_1600);
  std::vector<uint64_t> at_1600_before = {1601, 1601, 1609, 1609, 1609, 1601, 1601};
  CHECK(spacings(RELEASE_1_2, 1600) == at_1600_before);
}

TEST(schedule_wait_catch_up_and_gap_change) {
  // a wait moves no later step
  ScanSchedule schedule;
  schedule.advance(schedule.slots_to_due(1600) + 500);
  schedule.issue(1600);
  CHECK_EQ(schedule.lag(), 500u);
  CHECK_EQ(schedule.slots_to_due(1600), 1101u);
  schedule.advance(1101);
  CHECK(schedule.due(1600));
  schedule.issue(1600);
  CHECK_EQ(schedule.lag(), 0u);

  // a step 1,000 slots late is caught up 33 slots apart
  std::vector<uint32_t> spacing;
  schedule.advance(schedule.slots_to_due(100) + 1000);
  schedule.issue(100);
  for (int i = 0; i < 16; i++) {
    spacing.push_back(schedule.slots_to_due(100));
    schedule.advance(spacing.back());
    schedule.issue(100);
  }
  for (int i = 0; i < 14; i++) CHECK_EQ(spacing[i], 33u);
  CHECK_EQ(spacing[14], 53u);
  CHECK_EQ(spacing[15], 101u);
  CHECK_EQ(schedule.lag(), 0u);

  // at SCAN_GAP 32 and below the lag changes nothing
  schedule.advance(11 + 50);
  schedule.issue(10);
  CHECK_EQ(schedule.lag(), 50u);
  CHECK_EQ(schedule.slots_to_due(10), 11u);

  // a SCAN_GAP write keeps since and lag
  ScanSchedule changed;
  changed.advance(1601 + 100);
  changed.issue(1600);
  changed.advance(20);
  CHECK_EQ(changed.since(), 20u);
  CHECK_EQ(changed.lag(), 100u);
  CHECK_EQ(changed.slots_to_due(1600), 1481u);
  CHECK_EQ(changed.slots_to_due(200), 81u);
  CHECK_EQ(changed.slots_to_due(100), 13u);
  CHECK_EQ(changed.slots_to_due(10), 0u);

  // overdue after 64 slots past the due slot
  CHECK(!changed.overdue(100));
  changed.advance(13 + 63);
  CHECK_EQ(changed.slots_overdue(100), 63u);
  CHECK(!changed.overdue(100));
  changed.advance(1);
  CHECK(changed.overdue(100));
}

TEST(schedule_lag_saturates) {
  ScanSchedule schedule;
  for (int i = 0; i < 100; i++) {
    schedule.advance(schedule.slots_to_due(100) + 1000);
    schedule.issue(100);
  }
  CHECK_EQ(schedule.lag(), SCAN_LAG_MAX);
  CHECK_EQ(schedule.slots_to_due(100), 33u);
  schedule.advance(33);
  schedule.issue(100);
  CHECK_EQ(schedule.lag(), SCAN_LAG_MAX - 68);

  // since saturates above the widest due distance, SCAN_GAP 8,191
  ScanSchedule idle;
  idle.advance(uint64_t(1) << 40);
  CHECK_EQ(idle.since(), SCAN_SINCE_MAX);
  CHECK(idle.due(8191));
}

// the longest walk without waits
TEST(longest_walk_within_elapsed_range) {
  Core full = full_table();

  WalkPlan plan;
  Walk at_limit = longest_walk(full, plan);
  CHECK_EQ(at_limit.bucket_steps, uint64_t(SLOTS));
  CHECK_EQ(at_limit.commits, uint64_t(SLOTS));
  CHECK_EQ(at_limit.steps(), LONGEST_WALK_STEPS);
  CHECK_EQ(at_limit.steps(), 82944u);
  CHECK_EQ(at_limit.slots, LONGEST_WALK_STEPS * (SCAN_GAP_HIGH + 1));
  CHECK_EQ(at_limit.slots, 132793344u);
  CHECK(walk_fits(at_limit));
  CHECK(at_limit.ticks < (1u << 14));
  CHECK_EQ(at_limit.tokens, at_limit.tokens_unwrapped);

  // past the limit the same walk outlasts the elapsed field and the refill comes up short
  plan.gap = 1700;
  Walk beyond = longest_walk(full, plan);
  CHECK_EQ(beyond.steps(), LONGEST_WALK_STEPS);
  CHECK_EQ(beyond.slots, LONGEST_WALK_STEPS * 1701);
  CHECK(!walk_fits(beyond));
  CHECK(beyond.ticks >= (1u << 14));
  CHECK(beyond.tokens < beyond.tokens_unwrapped);

  // highest SCAN_GAP whose longest walk fits without waits
  uint32_t highest = 0;
  while (LONGEST_WALK_STEPS * (highest + 2) <= WALK_SLOTS_MAX) highest++;
  CHECK_EQ(highest, 1617u);
}

// Every step held the same slots past its due slot on the schedule: steps max(G + 1, 33 + W)
// apart, and the first of them later by its own wait when the step before was on time.
static uint64_t held_walk_slots(uint32_t gap, uint32_t wait, bool first_on_time) {
  uint64_t spacing = std::max<uint64_t>(gap + 1, ScanSchedule::spacing(gap) + wait);
  if (!first_on_time) return LONGEST_WALK_STEPS * spacing;
  return std::max(gap + 1, ScanSchedule::spacing(gap)) + wait + (LONGEST_WALK_STEPS - 1) * spacing;
}

// Every step held SCAN_WAIT_BOUND slots past its due slot at the ceiling, at the tick phase
// that counts one tick more. With the watched tenant's first store on time the walk is the
// bound N (G + 1) + W exactly while W is at most G - 32.
TEST(longest_walk_held_on_schedule) {
  Core full = full_table();

  WalkPlan plan;
  plan.wait = SCAN_WAIT_BOUND;
  plan.last_slot_of_tick = true;
  Walk every = longest_walk(full, plan);
  CHECK_EQ(every.steps(), LONGEST_WALK_STEPS);
  CHECK_EQ(every.first_store % SLOTS_PER_TICK, SLOTS_PER_TICK - 1);
  CHECK_EQ(every.slots, held_walk_slots(SCAN_GAP_HIGH, SCAN_WAIT_BOUND, false));
  CHECK(walk_fits(every));
  CHECK_EQ(every.tokens, every.tokens_unwrapped);

  plan.watched_on_time = true;
  Walk worst = longest_walk(full, plan);
  CHECK_EQ(worst.steps(), LONGEST_WALK_STEPS);
  CHECK_EQ(worst.commits, uint64_t(SLOTS));
  CHECK_EQ(worst.first_store % SLOTS_PER_TICK, SLOTS_PER_TICK - 1);
  CHECK_EQ(worst.slots, held_walk_slots(SCAN_GAP_HIGH, SCAN_WAIT_BOUND, true));
  if (SCAN_WAIT_BOUND <= SCAN_GAP_HIGH - 32)
    CHECK_EQ(worst.slots, LONGEST_WALK_STEPS * (SCAN_GAP_HIGH + 1) + SCAN_WAIT_BOUND);
  CHECK(walk_fits(worst));
  CHECK_EQ(worst.ticks, worst.slots / SLOTS_PER_TICK + 1);
  CHECK(worst.ticks < (1u << 14));
  CHECK_EQ(worst.tokens, worst.tokens_unwrapped);
}

// The same walk under the release 1.2 rule adds every wait to the walk.
TEST(longest_walk_held_breaks_release_1_2_rule) {
  Core full = full_table();

  WalkPlan plan;
  plan.rule = RELEASE_1_2;
  plan.wait = SCAN_WAIT_BOUND;
  plan.watched_on_time = true;
  plan.last_slot_of_tick = true;
  Walk before = longest_walk(full, plan);
  CHECK_EQ(before.steps(), LONGEST_WALK_STEPS);
  CHECK_EQ(before.first_store % SLOTS_PER_TICK, SLOTS_PER_TICK - 1);
  CHECK_EQ(before.slots, LONGEST_WALK_STEPS * (SCAN_GAP_HIGH + 1 + SCAN_WAIT_BOUND));
  CHECK(!walk_fits(before));
  CHECK(before.ticks >= (1u << 14));
  CHECK(before.tokens < before.tokens_unwrapped);
}

// The bound max(N (G + 1), N (33 + W)) + W against 2^27 - 2^13 at every SCAN_GAP the host
// accepts, and the schedule's own walk of N steps held W after one on time against it.
TEST(walk_bound_at_every_scan_gap) {
  const uint64_t steps = LONGEST_WALK_STEPS;
  auto bound = [&](uint64_t gap, uint64_t wait) {
    return std::max(steps * (gap + 1), steps * (ScanSchedule::spacing(gap) + wait)) + wait;
  };

  uint64_t allowed_least = UINT64_MAX, allowed_most = 0;
  uint32_t worst_gap = 0;
  for (uint32_t gap = SCAN_GAP_LOW; gap <= SCAN_GAP_HIGH; gap++) {
    CHECK_EQ(ScanSchedule::spacing(gap), 33u);
    CHECK(bound(gap, SCAN_WAIT_BOUND) <= WALK_SLOTS_MAX);

    uint64_t low = 0, high = WALK_SLOTS_MAX;
    while (low < high) {
      uint64_t middle = (low + high + 1) / 2;
      if (bound(gap, middle) <= WALK_SLOTS_MAX) low = middle;
      else high = middle - 1;
    }
    if (low < allowed_least) allowed_least = low, worst_gap = gap;
    allowed_most = std::max(allowed_most, low);

    Pacer pacer;
    uint64_t first = pacer.next(gap, 2, 0);
    uint64_t last = first;
    for (uint64_t n = 0; n < steps; n++) last = pacer.next(gap, 0, SCAN_WAIT_BOUND);
    CHECK(last - first <= bound(gap, SCAN_WAIT_BOUND));
  }
  printf("walk bound: highest W %llu slots at the worst SCAN_GAP (first at %u), %llu at the best, "
         "SCAN_WAIT_BOUND %u\n",
         (unsigned long long)allowed_least, worst_gap, (unsigned long long)allowed_most, SCAN_WAIT_BOUND);
  CHECK(allowed_least > SCAN_WAIT_BOUND);
  CHECK_EQ(allowed_least, 1585u);

  // random waits up to the bound, source steps with their probe
  std::mt19937_64 random(13);
  for (uint32_t gap : {32u, 40u, 100u, 1568u, 1600u}) {
    Pacer pacer;
    uint64_t first = pacer.next(gap, 2, 0);
    uint64_t last = first;
    for (uint64_t n = 0; n < steps; n++) {
      int walk = n < uint64_t(SLOTS) ? 0 : n < uint64_t(SLOTS) + SOURCE_ENTRIES ? 1 : 2;
      last = pacer.next(gap, walk, uint32_t(random() % (SCAN_WAIT_BOUND + 1)));
    }
    CHECK(last - first <= bound(gap, SCAN_WAIT_BOUND));
  }
}
