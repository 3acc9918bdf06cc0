// Scanner run: the delay of every due step and the idle time of every expired entry under full load
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <map>
#include <set>

#include "bench.hpp"
#include "flows.hpp"

namespace tb {

namespace {

const double CYCLE_NS = 1000.0 / 75.0;
const double SLOT_NS = 2.0 * CYCLE_NS;
const double FRAME_NS = 672.0;

// walk sizes and the elapsed range of the buckets
const int64_t BUCKET_STEPS = 8192, SOURCE_STEPS = 16384, TENANT_STEPS = 1024;
const int64_t WALK_STEPS = BUCKET_STEPS + SOURCE_STEPS + TENANT_STEPS;
const int64_t LONGEST_BUCKET_STEPS = 8 * BUCKET_STEPS;
const int64_t LONGEST_STEPS = LONGEST_BUCKET_STEPS + SOURCE_STEPS + TENANT_STEPS;
const int64_t PROBE_SLOTS = 8;
const int64_t ELAPSED_SLOTS = int64_t(1) << 27;
const int64_t CEILING = 1600;
const int64_t HOLD_SLOTS = 7;

// A due step issues in the next slot when nothing waits, and a source step issues 8 slots
// after its probe. Indexed by walk: buckets, source entries, tenants.
const int64_t NOMINAL[3] = {1, 1 + PROBE_SLOTS, 1};

// The longest walk at the SCAN_GAP ceiling leaves 1,293,312 slots of the elapsed range for
// waits, 15.59 a step. A walk whose steps wait no more than that beyond their nominal
// delays on average stays inside the range at any SCAN_GAP the host can set.
const int64_t WAIT_BUDGET = ELAPSED_SLOTS - LONGEST_STEPS * (CEILING + 1) - SOURCE_STEPS * PROBE_SLOTS;
double wait_budget(int64_t steps) { return double(WAIT_BUDGET) * double(steps) / double(LONGEST_STEPS); }

const char* WALK_NAMES[3] = {"bucket", "source", "tenant"};
const char* STATE_NAMES[3] = {"TCP opening", "UDP", "TCP established"};

// AGE_DIVIDER byte of an entry state, and the bit of a bucket step that advances it
int state_index(int state) { return state == ENTRY_TCP_OPENING ? 0 : state == ENTRY_UDP ? 1 : 2; }
int advance_bit(int index) { return 2 - index; }

double ms(int64_t slots) { return double(slots) * SLOT_NS / 1e6; }

struct Delays {
  std::vector<uint64_t> histogram;
  uint64_t count = 0, total = 0, worst = 0;

  void add(int64_t delay) {
    uint64_t d = uint64_t(std::max<int64_t>(delay, 0));
    count++;
    total += d;
    worst = std::max(worst, d);
    if (histogram.size() <= d) histogram.resize(d + 1);
    histogram[d]++;
  }
  double mean() const { return count ? double(total) / double(count) : 0.0; }
  uint64_t percentile(double fraction) const {
    uint64_t seen = 0;
    for (size_t i = 0; i < histogram.size(); i++) {
      seen += histogram[i];
      if (double(seen) >= fraction * double(count)) return i;
    }
    return worst;
  }
};

// an operation issued while a step was due, with its source sets for the probe of a source step
struct Waited {
  int64_t slot;
  int kind;
  SourceHash source;
};

struct Removal {
  int state;
  int64_t idle;  // slots from the last refresh to the commit
  int64_t visits;  // advancing steps on the entry's bucket in between
};

}  // namespace

// Four ports at 1.488 Mpps of openers and established traffic of eight tenants, host
// operations at the pace of the SPI, and the scanner at SCAN_GAP. Every frame of a flow
// refreshes its entry, and flows fall silent as new ones replace them, so that their entries
// age out in the run.
void Bench::rate_scan(double duration_us, int scan_gap, uint32_t age_divider, FILE* record) {
  const int tenants = 8;
  rate_setup(tenants);
  host(host_global_write(REG_SCAN_GAP, uint32_t(scan_gap)));
  host(host_global_write(REG_AGE_DIVIDER, age_divider));
  const int64_t gap = scan_gap;
  int64_t divider[3];
  for (int s = 0; s < 3; s++) divider[s] = (age_divider >> (8 * s)) & 0xFF;

  // flows: a pool of live ones, and SYNs that are never answered
  const size_t pool_size = 1000;
  std::vector<RateFlow> pool;
  std::mt19937_64 traffic(11);

  // what each pending entry and slot was last seen doing
  std::vector<int64_t> refreshed(SLOTS, -1);
  std::vector<std::array<int64_t, 3>> refresh_visits(SLOTS);
  std::vector<std::array<int64_t, 3>> visits(SLOTS / WAYS, std::array<int64_t, 3>{0, 0, 0});
  int read_slot[PENDING_ENTRIES] = {}, tag_state[PENDING_ENTRIES] = {};
  int64_t tag_visits[PENDING_ENTRIES] = {};
  std::set<int> restart_due;
  SourceHash pending_source[PENDING_ENTRIES] = {};  // of the descriptor or key that took the entry
  std::vector<Removal> removals;
  uint64_t removals_unmeasured = 0, tag_reads = 0;

  // steps and what issued while one was due
  Delays delays[3];
  int64_t last_step = -1;
  std::vector<Waited> waited;
  std::vector<int64_t> host_writes;
  std::set<int64_t> full_slots;
  uint64_t ahead_reads = 0, ahead_restarts = 0, ahead_host = 0, ahead_descriptors = 0;
  uint64_t hold_slots = 0, pending_full_slots = 0, unexplained = 0, probes_redone = 0;
  std::string first_unexplained, first_descriptor;

  // walks, from one step on bucket 0 to the next, with their steps' waits beyond nominal
  int64_t walk_start = -1, walk_extra = 0, walk_wait = 0;
  std::vector<int64_t> walk_lengths, walk_extras, walk_waits;

  auto refresh = [&](int slot, int64_t at) {
    refreshed[slot] = at;
    refresh_visits[slot] = visits[slot >> 3];
  };

  // Every slot of a step's wait must be explained by the core chapter's ARB: an operation
  // ranked above the scanner, the hold after a host write, a full pending table for a bucket
  // step, and for a source step its probe, the 8 slots until the probe leaves WRITE, the
  // operations behind it passing READ, and a probe redone after one of them met the walked set.
  auto check_wait = [&](int walk, const ScanStep& step, int64_t due, int64_t slot) -> std::string {
    std::map<int64_t, const Waited*> issued;
    for (const Waited& w : waited) issued[w.slot] = &w;
    auto in_hold = [&](int64_t at) {
      for (int64_t h : host_writes)
        if (h < at && at <= h + HOLD_SLOTS) return true;
      return false;
    };
    if (walk != 1) {
      for (int64_t empty = due + 1; empty < slot; empty++) {
        if (issued.count(empty)) continue;
        if (in_hold(empty)) hold_slots++;
        else if (walk == 0 && full_slots.count(empty)) pending_full_slots++;
        else return "slot " + std::to_string(empty) + " of the wait empty";
      }
      return "";
    }
    int64_t probe = due + 1;
    while (probe < slot && (issued.count(probe) || in_hold(probe))) probe++;
    auto blocked = [&](int64_t at) {
      for (int64_t k = 0; k <= 3; k++)
        if (at - k > probe && issued.count(at - k)) return true;
      return false;
    };
    int64_t expected = probe + PROBE_SLOTS;
    while (blocked(expected)) expected++;
    int half = (step.index >> 13) & 1, set = (step.index >> 3) & 0x3FF;
    bool met = false, host = false;
    for (const Waited& w : waited) {
      if (w.slot <= probe) continue;
      met = met || (half ? w.source.set_b : w.source.set_a) == set;
      host = host || w.kind == ISSUE_HOST || w.kind == ISSUE_DELETE;
    }
    if (slot < expected) return "issued before its probe at slot " + std::to_string(probe) + " cleared";
    if (slot > expected && !met)
      return "probe at slot " + std::to_string(probe) + ", due to issue at " + std::to_string(expected);
    if (host && !met) return "a host operation issued behind its probe";
    if (slot > expected) probes_redone++;
    return "";
  };

  auto on_step = [&](const Issue& issue) {
    int64_t slot = int64_t(issue.slot);
    ScanStep step = ScanStep::unpack(issue.payload);
    int walk = std::min(step.walk, 2);
    int64_t extra = 0;
    if (last_step >= 0) {
      int64_t due = last_step + gap, delay = slot - due;
      delays[walk].add(delay);
      extra = delay - NOMINAL[walk];
      std::string problem = check_wait(walk, step, due, slot);
      if (!problem.empty() && unexplained++ == 0)
        first_unexplained = std::string(WALK_NAMES[walk]) + " step " + std::to_string(step.index) + " at slot " +
                            std::to_string(slot) + ", " + std::to_string(delay) + " slots after it was due: " +
                            problem;
    }
    last_step = slot;
    waited.clear();
    host_writes.clear();
    full_slots.clear();

    if (step.walk == 0 && step.ways_read == 0) {
      for (int s = 0; s < 3; s++)
        if ((step.advance >> advance_bit(s)) & 1) visits[step.index & 0x1FFF][s]++;
      if ((step.index & 0x1FFF) == 0) {
        if (walk_start >= 0) {
          walk_lengths.push_back(slot - walk_start);
          walk_extras.push_back(walk_extra);
          walk_waits.push_back(walk_wait);
        }
        walk_start = slot;
        walk_extra = 0;
        walk_wait = 0;
      }
    }
    walk_wait += extra;
    if (step.walk == 0 && step.ways_read != 0) walk_extra++;

    // the tag read of an entry at age 15
    if (issue.out.has_sdram && !issue.out.sdram.write) {
      int tag = issue.out.sdram.tag, read = issue.out.sdram.slot;
      int s = state_index(model_.entry(read).state);
      tag_state[tag] = s;
      tag_visits[tag] = refreshed[read] >= 0 ? visits[read >> 3][s] - refresh_visits[read][s] : -1;
      tag_reads++;
    }
  };

  uint64_t start = cycle_, frames = 0, openers = 0, fins = 0, silent = 0, host_operations = 0, deletes = 0;
  uint64_t next_host = cycle_, pending_full = 0;
  int host_round = 0;
  double next[4];
  for (int p = 0; p < 4; p++) next[p] = p * FRAME_NS / 4;
  std::uniform_int_distribution<uint64_t> host_gap(uint64_t(6000 / CYCLE_NS), uint64_t(20000 / CYCLE_NS));
  uint32_t live_peak = 0;
  trace_.clear();
  recording_ = true;
  measure_latency_ = true;
  while (double(cycle_ - start) * CYCLE_NS < duration_us * 1000) {
    double now = double(cycle_ - start) * CYCLE_NS;
    for (int p = 0; p < 4; p++)
      while (next[p] <= now) {
        next[p] += FRAME_NS;
        Descriptor d;
        d.final_fcs = true;
        unsigned pick = unsigned(traffic() % 10000);
        RateFlow f;
        if (pick < 40 || pool.empty()) {
          // 0.4% openers: half UDP, a third TCP and a sixth SYNs that are never answered
          f = random_flow(traffic, tenants);
          if (!f.tuple.tcp || traffic() % 3) {
            pool.push_back(f);
            if (pool.size() > pool_size) {
              size_t victim = traffic() % pool.size();
              pool[victim] = pool.back();
              pool.pop_back();
              silent++;
            }
          }
          d.syn = f.tuple.tcp;
          openers++;
        } else {
          size_t index = traffic() % pool.size();
          f = pool[index];
          fins += next_frame(pool, index, pick < 50, d);
        }
        describe(f, d);
        if (fifo_[p].size() + 2 > size_t(DESCRIPTOR_FIFO_DEPTH)) fifo_overflows_++;
        else push(p, d), frames++;
      }

    // A host operation every 6 to 20 us, one at a time: the SPI at 10 MHz needs 5.6 us for
    // the shortest HOST_COMMAND write.
    if (cycle_ >= next_host && host_queue_.empty() && host_sent_ == host_answered_) {
      int tenant = 1 + int(traffic() % tenants);
      HostRequest request;
      switch (host_round++ % 6) {
        case 0: request = host_snapshot(tenant); break;
        case 1: request = host_config_write(tenant, model_.tenant_config(tenant)); break;
        case 2: request = host_global_write(REG_GLOBAL_LIMIT, model_.global_limit()); break;
        case 3: request = host_global_write(REG_SCAN_GAP, uint32_t(scan_gap)); break;
        case 4: request = host_service_read(int(traffic() % PAIRS)); break;
        default: {
          // The flow stays in the pool, so that deletes do not thin the flows that fall
          // silent. A UDP flow is admitted again, and a TCP flow goes on untracked.
          if (pool.empty()) {
            request = host_snapshot(tenant);
            break;
          }
          const RateFlow& f = pool[traffic() % pool.size()];
          ConnKey key;
          key.tenant = f.tenant;
          key.tuple = f.tuple;
          request = host_delete(key);
          deletes++;
        }
      }
      host_queue_.push_back(request);
      host_queue_labels_.push_back(-1);
      host_operations++;
      next_host = cycle_ + host_gap(traffic);
    }

    uint64_t restarts = model_.counters.restarts, failures = model_.counters.verify_failures;
    uint64_t frees = model_.counters.closes + model_.counters.deletes;
    step();
    if (trace_.size() > 1) error("%zu issues in one cycle", trace_.size());
    for (const Issue& issue : trace_) {
      int64_t slot = int64_t(issue.slot);
      int pending = issue.pending;

      // The source sets of an operation: a second pass has those of its descriptor or key,
      // which differ from the record's after a false signature match, a commit those of its record.
      SourceHash source{-1, -1, 0};
      if (issue.kind == ISSUE_FIRST_PASS) {
        Descriptor d = Descriptor::unpack(issue.payload);
        int tenant = model_.lookup_tenant(d.sel_vni, d.sel_id);
        if (tenant >= 0) source = model_.seeds().source(tenant, d.tuple.peer_addr);
      } else if (issue.kind == ISSUE_DELETE) {
        ConnKey key = ConnKey::unpack(issue.payload);
        source = model_.seeds().source(key.tenant, key.tuple.peer_addr);
      } else if (issue.kind == ISSUE_SECOND_PASS && pending >= 0) {
        source = pending_source[pending];
      } else if (issue.kind == ISSUE_COMMIT) {
        KeyRecord record = KeyRecord::unpack(issue.payload);
        source = model_.seeds().source(record.tenant, record.peer_addr);
      }
      if ((issue.kind == ISSUE_FIRST_PASS || issue.kind == ISSUE_DELETE) && pending >= 0)
        pending_source[pending] = source;

      // an operation issued while a scanner step was due
      if (last_step >= 0 && issue.kind != ISSUE_SCANNER && slot > last_step + gap) {
        waited.push_back({slot, issue.kind, source});
        if (issue.kind == ISSUE_SECOND_PASS || issue.kind == ISSUE_COMMIT) ahead_reads++;
        else if (issue.kind == ISSUE_HOST || issue.kind == ISSUE_DELETE) ahead_host++;
        else if (issue.kind == ISSUE_FIRST_PASS && restart_due.count(pending)) ahead_restarts++;
        else if (ahead_descriptors++ == 0)
          first_descriptor = "first pass at slot " + std::to_string(slot) + ", " +
                             std::to_string(slot - last_step - gap) + " slots after the step was due";
      }
      if (issue.kind == ISSUE_FIRST_PASS) restart_due.erase(pending);
      if (issue.kind == ISSUE_SECOND_PASS && issue.out.restart) restart_due.insert(pending);
      if (issue.kind == ISSUE_HOST) {
        int opcode = HostRequest::unpack(issue.payload).opcode;
        if (opcode == HOST_MAP_WRITE || opcode == HOST_CONFIG_WRITE || opcode == HOST_STATE_WRITE ||
            opcode == HOST_SEED_WRITE || opcode == HOST_GLOBAL_WRITE || opcode == HOST_SERVICE_WRITE ||
            opcode == HOST_QUOTA_WRITE)
          host_writes.push_back(slot);
      }

      // a verified second pass refreshes its slot, or frees it on a FIN or a delete
      if (issue.kind == ISSUE_SECOND_PASS && pending >= 0 && model_.counters.restarts == restarts &&
          model_.counters.verify_failures == failures) {
        int read = read_slot[pending];
        if (model_.counters.closes + model_.counters.deletes != frees) refreshed[read] = -1;
        else if (model_.entry(read).state != ENTRY_FREE) refresh(read, slot);
      }
      if (issue.kind == ISSUE_SCANNER) on_step(issue);
      if (issue.out.has_sdram) {
        if (issue.out.sdram.write) refresh(issue.out.sdram.slot, slot);
        else read_slot[issue.out.sdram.tag] = issue.out.sdram.slot;
      }

      // an expiry commit that freed its entry
      if (issue.kind == ISSUE_COMMIT && pending >= 0 && issue.live_after + 1 == issue.live_before) {
        int read = read_slot[pending];
        if (refreshed[read] < 0 || tag_visits[pending] < 0) removals_unmeasured++;
        else removals.push_back({tag_state[pending], slot - refreshed[read], tag_visits[pending]});
        refreshed[read] = -1;
      }
    }
    trace_.clear();

    if (model_.pending_in_use() >= PENDING_ENTRIES) {
      pending_full++;
      if (slots_known()) full_slots.insert(int64_t(slot_of(cycle_)));
    }
    live_peak = std::max(live_peak, model_.live());
    if (errors_) break;
  }
  recording_ = false;
  int64_t run_slots = int64_t(cycle_ - start) / 2;
  idle();
  measure_latency_ = false;
  if (walk_start >= 0) walk_extras.push_back(walk_extra);

  // every whole walk within the wait budget of its steps
  uint64_t walks_over = 0;
  double walk_share_most = 0;
  for (size_t i = 0; i < walk_waits.size(); i++) {
    int64_t steps = WALK_STEPS + walk_extras[i];
    walk_share_most = std::max(walk_share_most, double(walk_waits[i]) / double(steps));
    walks_over += double(walk_waits[i]) > wait_budget(steps);
  }

  // Idle window of an entry: at least 14 d unloaded walks, at most 15 d walks whose steps
  // use their whole wait budget while the bucket steps read as many entries as two walks of
  // this run did, plus the tag read: up to seven more steps on the bucket, the request at
  // WRITE, the slowest SDRAM read with its refresh stall, and a returned read for every
  // pending entry ahead of the commit.
  int64_t walk_nominal = WALK_STEPS * (gap + 1) + SOURCE_STEPS * PROBE_SLOTS;
  int64_t extra_most = walk_extras.empty() ? 0 : *std::max_element(walk_extras.begin(), walk_extras.end());
  int64_t steps_most = WALK_STEPS + 2 * extra_most;
  int64_t walk_bound = steps_most * (gap + 1) + SOURCE_STEPS * PROBE_SLOTS + int64_t(std::ceil(wait_budget(steps_most)));
  int64_t read_slots = int64_t(std::ceil((latency_ns_max_ + double(refresh_stall_) * CYCLE_NS) / SLOT_NS));
  int64_t tag_bound = 7 * (gap + 1) + int64_t(std::ceil(wait_budget(7))) + 7 + read_slots + PENDING_ENTRIES;

  struct StateFigures {
    uint64_t count = 0, off_window = 0, off_walks = 0;
    int64_t least = -1, most = 0;
    double total = 0;
    int64_t visits_least = -1, visits_most = 0;
  } figures[3];
  std::string first_off_window;
  for (const Removal& r : removals) {
    StateFigures& f = figures[r.state];
    int64_t d = divider[r.state];
    int64_t low = 14 * d * walk_nominal, high = 15 * d * walk_bound + tag_bound;
    f.count++;
    f.total += double(r.idle);
    f.least = f.least < 0 ? r.idle : std::min(f.least, r.idle);
    f.most = std::max(f.most, r.idle);
    f.visits_least = f.visits_least < 0 ? r.visits : std::min(f.visits_least, r.visits);
    f.visits_most = std::max(f.visits_most, r.visits);
    bool window = d > 0 && r.idle >= low && r.idle <= high;
    if (!window && f.off_window++ == 0 && first_off_window.empty())
      first_off_window = std::string(STATE_NAMES[r.state]) + " entry removed " + std::to_string(r.idle) +
                         " slots after its last refresh, window " + std::to_string(low) + " to " +
                         std::to_string(high);
    if (r.visits != 15) f.off_walks++;
  }

  // figures
  std::string text;
  char line[1200];
  int64_t walk_least = walk_lengths.empty() ? 0 : *std::min_element(walk_lengths.begin(), walk_lengths.end());
  int64_t walk_most = walk_lengths.empty() ? 0 : *std::max_element(walk_lengths.begin(), walk_lengths.end());
  double walk_mean = 0;
  for (int64_t w : walk_lengths) walk_mean += double(w) / double(walk_lengths.size());
  snprintf(line, sizeof line,
           "scan run: %.0f us, SCAN_GAP %lld, AGE_DIVIDER 0x%06x, %llu frames (%llu openers, %llu FINs, %llu flows "
           "fell silent), %llu admitted, %llu closed, %llu expired, %llu deleted, %llu host operations, live peak %u, "
           "live at end %u\n",
           duration_us, (long long)gap, age_divider, (unsigned long long)frames, (unsigned long long)openers,
           (unsigned long long)fins, (unsigned long long)silent, (unsigned long long)model_.counters.admissions,
           (unsigned long long)model_.counters.closes, (unsigned long long)model_.counters.expiries,
           (unsigned long long)model_.counters.deletes, (unsigned long long)host_operations, live_peak, model_.live());
  text += line;
  snprintf(line, sizeof line,
           "walks: %zu whole, %lld to %lld slots (%.3f to %.3f ms), mean %.0f; unloaded walk %lld slots (%.3f ms); "
           "at most %lld extra bucket steps in a walk; %llu tag reads\n",
           walk_lengths.size(), (long long)walk_least, (long long)walk_most, ms(walk_least), ms(walk_most), walk_mean,
           (long long)walk_nominal, ms(walk_nominal), (long long)extra_most, (unsigned long long)tag_reads);
  text += line;
  for (int w = 0; w < 3; w++) {
    snprintf(line, sizeof line,
             "%s steps: %llu, delay from due to issue mean %.3f, 99.9%% %llu, max %llu slots, nominal %lld\n",
             WALK_NAMES[w], (unsigned long long)delays[w].count, delays[w].mean(),
             (unsigned long long)delays[w].percentile(0.999), (unsigned long long)delays[w].worst,
             (long long)NOMINAL[w]);
    text += line;
    std::string histogram = std::string(WALK_NAMES[w]) + " delay histogram (slots: steps):";
    for (size_t i = 0; i < delays[w].histogram.size(); i++)
      if (delays[w].histogram[i]) histogram += " " + std::to_string(i) + ":" + std::to_string(delays[w].histogram[i]);
    text += histogram + "\n";
  }
  snprintf(line, sizeof line,
           "issued while a step was due: second passes and commits %llu, restarts %llu, host operations %llu, first "
           "passes of descriptors %llu; empty slots of bucket and tenant waits: host write hold %llu, pending table "
           "full %llu; probes redone %llu; steps whose wait the rules do not explain %llu; cycles with the pending "
           "table full %llu\n",
           (unsigned long long)ahead_reads, (unsigned long long)ahead_restarts, (unsigned long long)ahead_host,
           (unsigned long long)ahead_descriptors, (unsigned long long)hold_slots,
           (unsigned long long)pending_full_slots, (unsigned long long)probes_redone, (unsigned long long)unexplained,
           (unsigned long long)pending_full);
  text += line;
  snprintf(line, sizeof line,
           "wait beyond nominal: at most %.3f slots a step over a whole walk, %llu walks over the budget of %.3f\n",
           walk_share_most, (unsigned long long)walks_over, wait_budget(1));
  text += line;
  for (int s = 0; s < 3; s++) {
    const StateFigures& f = figures[s];
    int64_t d = divider[s];
    snprintf(line, sizeof line,
             "%s, divider %lld: %llu removals, idle %.3f to %.3f ms (mean %.3f), window %.3f to %.3f ms; advancing "
             "steps from the last refresh to the tag read %lld to %lld (15 wanted)\n",
             STATE_NAMES[s], (long long)d, (unsigned long long)f.count, ms(f.least), ms(f.most),
             f.count ? f.total / double(f.count) * SLOT_NS / 1e6 : 0.0, ms(14 * d * walk_nominal),
             ms(15 * d * walk_bound + tag_bound), (long long)f.visits_least, (long long)f.visits_most);
    text += line;
  }

  // the same steps at the SCAN_GAP ceiling
  auto longest = [&](double bucket, double source, double tenant) {
    return double(LONGEST_BUCKET_STEPS) * (CEILING + bucket) + double(SOURCE_STEPS) * (CEILING + source) +
           double(TENANT_STEPS) * (CEILING + tenant);
  };
  double longest_worst = longest(double(delays[0].worst), double(delays[1].worst), double(delays[2].worst));
  double longest_mean = longest(delays[0].mean(), delays[1].mean(), delays[2].mean());
  double unloaded = double(WALK_STEPS * (CEILING + 1) + SOURCE_STEPS * PROBE_SLOTS);
  double loaded = double(BUCKET_STEPS) * (CEILING + delays[0].mean()) +
                  double(SOURCE_STEPS) * (CEILING + delays[1].mean()) + double(TENANT_STEPS) * (CEILING + delays[2].mean());
  snprintf(line, sizeof line,
           "at SCAN_GAP %lld: walk %.0f slots unloaded and %.0f with the mean delays; longest walk (%lld steps) %.0f "
           "slots with every step at the worst delay of its kind and %.0f with the mean, against 2^27 = %lld\n",
           (long long)CEILING, unloaded, loaded, (long long)LONGEST_STEPS, longest_worst, longest_mean,
           (long long)ELAPSED_SLOTS);
  text += line;
  snprintf(line, sizeof line,
           "descriptor FIFO peaks %zu %zu %zu %zu of %d, overflows %llu; verdict latency from FIFO read max %.0f ns; "
           "FIFO wait plus verdict latency of one frame at most %.0f ns; run %lld slots\n",
           fifo_peak_[0], fifo_peak_[1], fifo_peak_[2], fifo_peak_[3], DESCRIPTOR_FIFO_DEPTH,
           (unsigned long long)fifo_overflows_, double(latency_.worst) * CYCLE_NS, double(frame_worst_) * CYCLE_NS,
           (long long)run_slots);
  text += line;
  printf("%s", text.c_str());
  if (record) fprintf(record, "%s", text.c_str());

  // checks
  if (walk_lengths.empty()) error("no whole walk in the run");
  if (walks_over) error("%llu walks whose steps waited more than %.3f slots a step", (unsigned long long)walks_over,
                        wait_budget(1));
  if (ahead_descriptors) error("%llu first passes of descriptors issued while a scanner step was due, the first a %s",
                               (unsigned long long)ahead_descriptors, first_descriptor.c_str());
  if (unexplained) error("%llu steps waited beyond what ARB's rules explain, the first the %s",
                         (unsigned long long)unexplained, first_unexplained.c_str());
  if (removals_unmeasured) error("%llu removals of entries whose last refresh was not seen",
                                 (unsigned long long)removals_unmeasured);
  for (int s = 0; s < 3; s++) {
    const StateFigures& f = figures[s];
    if (f.off_window) error("%llu %s removals outside their window, the first a %s", (unsigned long long)f.off_window,
                            STATE_NAMES[s], first_off_window.c_str());
    if (f.off_walks) error("%llu %s removals not at the 15th advancing step after the last refresh",
                           (unsigned long long)f.off_walks, STATE_NAMES[s]);
    // with three walks to spare for the first flows to fall silent, the run must see each state expire
    bool reached = divider[s] > 0 && run_slots > (15 * divider[s] + 3) * walk_most;
    if (reached && !f.count) error("no %s entry expired in a run of more than %lld walks", STATE_NAMES[s],
                                   (long long)(15 * divider[s] + 3));
  }
  if (fifo_overflows_) error("%llu descriptor FIFO overflows", (unsigned long long)fifo_overflows_);
  if (pending_full) error("the pending table was full for %llu cycles", (unsigned long long)pending_full);
}

}  // namespace tb
