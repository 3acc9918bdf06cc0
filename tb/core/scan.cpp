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
const int64_t LONGEST_STEPS = 8 * BUCKET_STEPS + SOURCE_STEPS + TENANT_STEPS;
const int64_t WALK_LIMIT = (int64_t(1) << 27) - (int64_t(1) << 13);
const int64_t CEILING = 1600;

// The walk bound between two steps n apart: max(n (G + 1), n (m + W)) + W.
int64_t walk_bound(int64_t steps, int64_t gap) {
  return std::max(steps * (gap + 1), steps * (ScanTrack::floor_of(gap) + WAIT_BOUND)) + WAIT_BOUND;
}

const char* WALK_NAMES[3] = {"bucket", "source", "tenant"};
const char* STATE_NAMES[3] = {"TCP opening", "UDP", "TCP established"};

// AGE_DIVIDER byte of an entry state, and the bit of a bucket step that advances it
int state_index(int state) { return state == ENTRY_TCP_OPENING ? 0 : state == ENTRY_UDP ? 1 : 2; }
int advance_bit(int index) { return 2 - index; }

double ms(int64_t slots) { return double(slots) * SLOT_NS / 1e6; }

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
  std::vector<Removal> removals;
  uint64_t removals_unmeasured = 0, tag_reads = 0;

  // whole walks, from one step on bucket 0 to the next, with their steps and longest wait
  int64_t walk_start = -1, walk_extra = 0, walk_wait_most = 0;
  std::vector<int64_t> walk_lengths, walk_extras, walk_wait_mosts;
  uint64_t walks_over = 0;

  // a full pending table and a full SDRAM request FIFO forced while steps are due
  enum Force { FORCE_NONE, FORCE_PENDING, FORCE_REQUEST };
  Force forcing = FORCE_NONE;
  int64_t force_from = 0, force_full_due = -1;
  int forced_pending = 0, forced_request[2] = {0, 0};
  uint64_t held_overflows = 0;
  bool held_backlog = false;
  struct Window {
    int kind;
    int64_t from, to;
  };
  std::vector<Window> forced_windows;
  std::vector<std::string> forced_notes;
  uint64_t pending_full = 0, traffic_full = 0;
  bool tag_read_now = false;

  auto refresh = [&](int slot, int64_t at) {
    refreshed[slot] = at;
    refresh_visits[slot] = visits[slot >> 3];
  };

  auto on_step = [&](const Issue& issue) {
    int64_t slot = int64_t(issue.slot);
    ScanStep step = ScanStep::unpack(issue.payload);
    walk_wait_most = std::max(walk_wait_most, step_wait_);

    if (step.walk == 0 && step.ways_read == 0) {
      for (int s = 0; s < 3; s++)
        if ((step.advance >> advance_bit(s)) & 1) visits[step.index & 0x1FFF][s]++;
      if ((step.index & 0x1FFF) == 0) {
        if (walk_start >= 0) {
          int64_t length = slot - walk_start, steps = WALK_STEPS + walk_extra;
          walk_lengths.push_back(length);
          walk_extras.push_back(walk_extra);
          walk_wait_mosts.push_back(walk_wait_most);
          if (length > walk_bound(steps, gap) && walks_over++ == 0)
            error("walk of %lld steps took %lld slots, above its bound of %lld", (long long)steps, (long long)length,
                  (long long)walk_bound(steps, gap));
        }
        walk_start = slot;
        walk_extra = 0;
        walk_wait_most = 0;
      }
    }
    if (step.walk == 0 && step.ways_read != 0) walk_extra++;

    // the tag read of an entry at age 15
    if (issue.out.has_sdram && !issue.out.sdram.write) {
      int tag = issue.out.sdram.tag, read = issue.out.sdram.slot;
      int s = state_index(model_.entry(read).state);
      tag_state[tag] = s;
      tag_visits[tag] = refreshed[read] >= 0 ? visits[read >> 3][s] - refresh_visits[read][s] : -1;
      tag_reads++;
      tag_read_now = step.walk == 0 && issue.out.scan_more;
    }
  };

  uint64_t start = cycle_, frames = 0, openers = 0, fins = 0, silent = 0, host_operations = 0, deletes = 0;
  uint64_t next_host = cycle_;
  int host_round = 0, walk_now = 0;
  double next[4];
  for (int p = 0; p < 4; p++) next[p] = p * FRAME_NS / 4;
  std::uniform_int_distribution<uint64_t> host_gap(uint64_t(6000 / CYCLE_NS), uint64_t(20000 / CYCLE_NS));
  uint32_t live_peak = 0;
  trace_.clear();
  recording_ = true;
  measure_latency_ = true;
  schedule_checks = true;
  steps_ = StepFigures();
  // The first walk starts while the setup's host writes wait behind its first step, so it
  // is measured from there.
  walk_start = walk_start_;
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
        // While the replies are held to force the table full, far longer than any SDRAM read,
        // the ports back up; frames that find their FIFO full then, and until a FIFO has
        // drained to half after the replies resume, are counted apart.
        if (forcing == FORCE_PENDING) held_backlog = true;
        else if (held_backlog && fifo_[p].size() * 2 < size_t(DESCRIPTOR_FIFO_DEPTH)) held_backlog = false;
        if (fifo_[p].size() + 2 > size_t(DESCRIPTOR_FIFO_DEPTH)) {
          if (held_backlog) held_overflows++;
          else fifo_overflows_++;
        } else {
          push(p, d), frames++;
        }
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

    // Once a run, from a tenth of the run on, the SDRAM replies are held from a bucket step's
    // tag read that leaves more of its bucket to read, until every pending entry is busy and a
    // bucket step has been due for 16 slots. Traffic takes at most 31 entries and the last free
    // one is the scanner's, so the table fills only once two tag reads are out.
    // Once for a bucket step and once for a source step, from a fifth of the run on, the SDRAM
    // request FIFO reports no free place from two slots before the step is due to 100 slots
    // after. The pending table is full and the room taken in no other way in this traffic.
    int64_t now_slot = slots_known() ? int64_t(slot_of(cycle_)) : -1;
    double share = double(cycle_ - start) * CYCLE_NS / (duration_us * 1000);
    if (forcing == FORCE_NONE && now_slot >= 0 && schedule_.known) {
      if (!forced_pending && share > 0.1 && walk_now == 0 && tag_read_now) {
        forcing = FORCE_PENDING;
        force_from = now_slot;
        force_full_due = -1;
        hold_ = true;
      } else if (share > 0.2 && walk_now < 2 && !forced_request[walk_now]) {
        int64_t due = schedule_.next_due(now_slot, 64);
        if (due == now_slot + 2) {
          forcing = FORCE_REQUEST;
          force_from = now_slot;
          force_full_due = due + 100;
          request_space_ = 0;
        }
      }
    } else if (forcing == FORCE_PENDING && now_slot >= 0) {
      bool full = model_.pending_in_use() >= PENDING_ENTRIES;
      if (full && force_full_due < 0 && walk_now == 0 && schedule_.due_at(now_slot)) force_full_due = now_slot;
      if ((force_full_due >= 0 && now_slot >= force_full_due + 16) || now_slot > force_from + 4000) {
        hold_ = false;
        forcing = FORCE_NONE;
        forced_pending++;
        forced_windows.push_back({0, force_from, now_slot});
        if (force_full_due < 0) error("the pending table was not full with a bucket step due by slot %lld",
                                      (long long)now_slot);
      }
    } else if (forcing == FORCE_REQUEST && now_slot >= force_full_due) {
      request_space_ = 32;
      forcing = FORCE_NONE;
      forced_request[walk_now]++;
      forced_windows.push_back({1, force_from, now_slot});
    }

    uint64_t restarts = model_.counters.restarts, failures = model_.counters.verify_failures;
    uint64_t frees = model_.counters.closes + model_.counters.deletes;
    tag_read_now = false;
    step();
    if (trace_.size() > 1) error("%zu issues in one cycle", trace_.size());
    for (const Issue& issue : trace_) {
      int64_t slot = int64_t(issue.slot);
      int pending = issue.pending;

      // a verified second pass refreshes its slot, or frees it on a FIN or a delete
      if (issue.kind == ISSUE_SECOND_PASS && pending >= 0 && model_.counters.restarts == restarts &&
          model_.counters.verify_failures == failures) {
        int read = read_slot[pending];
        if (model_.counters.closes + model_.counters.deletes != frees) refreshed[read] = -1;
        else if (model_.entry(read).state != ENTRY_FREE) refresh(read, slot);
      }
      if (issue.kind == ISSUE_SCANNER) {
        on_step(issue);
        walk_now = ScanStep::unpack(issue.payload).walk;
        for (const auto& window : forced_windows)
          if (step_due_ >= window.from && step_due_ <= window.to)
            forced_notes.push_back(std::string(window.kind ? "request FIFO full" : "pending table held full") +
                                   " in slots " + std::to_string(window.from) + " to " + std::to_string(window.to) +
                                   ": " + WALK_NAMES[std::min(walk_now, 2)] + " step due in slot " +
                                   std::to_string(step_due_) + " waited " + std::to_string(step_wait_) + " slots");
        if (forcing != FORCE_NONE && step_due_ >= force_from)
          forced_notes.push_back(std::string(forcing == FORCE_REQUEST ? "request FIFO full" : "pending table held full") +
                                 " from slot " + std::to_string(force_from) + ": " +
                                 WALK_NAMES[std::min(walk_now, 2)] + " step due in slot " +
                                 std::to_string(step_due_) + " waited " + std::to_string(step_wait_) + " slots");
      }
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

    // the held replies take a while to free the first entry after the forced window
    bool after_force = !forced_windows.empty() && forced_windows.back().kind == 0 &&
                       now_slot <= forced_windows.back().to + 64;
    if (model_.pending_in_use() >= PENDING_ENTRIES && forcing != FORCE_PENDING && !after_force) pending_full++;
    int traffic_entries = 0;
    for (int e = 0; e < PENDING_ENTRIES && model_.pending_in_use() >= PENDING_ENTRIES; e++) {
      const Pending& entry = model_.pending(e);
      traffic_entries += entry.busy && (entry.kind == PENDING_LOOKUP || entry.kind == PENDING_DELETE);
    }
    if (traffic_entries >= PENDING_ENTRIES && traffic_full++ == 0)
      error("descriptors and host deletes hold all %d pending entries", PENDING_ENTRIES);
    live_peak = std::max(live_peak, model_.live());
    if (errors_) break;
  }
  if (forcing == FORCE_PENDING) hold_ = false;
  request_space_ = 32;
  recording_ = false;
  int64_t run_slots = int64_t(cycle_ - start) / 2;
  idle();
  schedule_checks = false;
  measure_latency_ = false;
  if (walk_start >= 0) walk_extras.push_back(walk_extra);

  // Idle window of an entry: at least 14 d walks without waits, at most 15 d walks as long as
  // the longest of this run with as many bucket steps for tag reads again as its walks had at
  // most, plus the tag read: up to seven more steps on the bucket at the longest bucket wait of
  // the run, the request at WRITE, the slowest SDRAM read with its refresh stall, and a
  // returned read for every pending entry ahead of the commit.
  int64_t source_spacing = std::max({gap + 1, ScanTrack::floor_of(gap) + PROBE_WINDOW, INFLIGHT_SLOTS + PROBE_WINDOW});
  int64_t walk_nominal = (BUCKET_STEPS + TENANT_STEPS) * std::max(gap + 1, INFLIGHT_SLOTS) + SOURCE_STEPS * source_spacing;
  int64_t extra_most = walk_extras.empty() ? 0 : *std::max_element(walk_extras.begin(), walk_extras.end());
  int64_t walk_most = walk_lengths.empty() ? 0 : *std::max_element(walk_lengths.begin(), walk_lengths.end());
  int64_t bucket_step_most = gap + 1 + int64_t(steps_.worst[0]);
  int64_t walk_high = walk_most + extra_most * bucket_step_most;
  int64_t read_slots = int64_t(std::ceil((latency_ns_max_ + double(refresh_stall_) * CYCLE_NS) / SLOT_NS));
  int64_t tag_bound = 7 * bucket_step_most + 7 + read_slots + PENDING_ENTRIES;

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
    int64_t low = 14 * d * walk_nominal, high = 15 * d * walk_high + tag_bound;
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
           "walks: %zu whole, %lld to %lld slots (%.3f to %.3f ms), mean %.0f; without waits %lld slots (%.3f ms); "
           "at most %lld extra bucket steps in a walk; %llu tag reads\n",
           walk_lengths.size(), (long long)walk_least, (long long)walk_most, ms(walk_least), ms(walk_most), walk_mean,
           (long long)walk_nominal, ms(walk_nominal), (long long)extra_most, (unsigned long long)tag_reads);
  text += line;
  for (int w = 0; w < 3; w++) {
    snprintf(line, sizeof line,
             "%s steps: %llu, wait from the due slot to the issue mean %.3f, 99.9%% %llu, max %llu slots\n",
             WALK_NAMES[w], (unsigned long long)steps_.count[w], steps_.mean(w),
             (unsigned long long)steps_.percentile(w, 0.999), (unsigned long long)steps_.worst[w]);
    text += line;
    std::string histogram = std::string(WALK_NAMES[w]) + " wait histogram (slots: steps):";
    for (size_t i = 0; i < steps_.histogram[w].size(); i++)
      if (steps_.histogram[w][i])
        histogram += " " + std::to_string(i) + ":" + std::to_string(steps_.histogram[w][i]);
    text += histogram + "\n";
  }
  snprintf(line, sizeof line,
           "bound on a wait %lld slots, on a walk of n steps max(n (G + 1), n (%lld + %lld)) + %lld; longest wait %llu "
           "slots in slot %lld; %llu steps overdue\n",
           (long long)WAIT_BOUND, (long long)ScanTrack::floor_of(gap), (long long)WAIT_BOUND, (long long)WAIT_BOUND,
           (unsigned long long)std::max({steps_.worst[0], steps_.worst[1], steps_.worst[2]}),
           (long long)steps_.worst_slot, (unsigned long long)steps_.overdue);
  text += line;
  snprintf(line, sizeof line,
           "issued while a step was due: second passes and commits %llu, restarts %llu, host operations %llu, first "
           "passes of descriptors %llu; empty slots of bucket and tenant waits: host write hold %llu, pending table "
           "full %llu, room taken %llu; probes redone %llu; cycles with the pending table full outside the forced "
           "window %llu\n",
           (unsigned long long)steps_.ahead[0], (unsigned long long)steps_.ahead[1],
           (unsigned long long)steps_.ahead[2], (unsigned long long)steps_.ahead[3],
           (unsigned long long)steps_.held_slots, (unsigned long long)steps_.full_slots,
           (unsigned long long)steps_.room_slots, (unsigned long long)steps_.redone,
           (unsigned long long)pending_full);
  text += line;
  for (const std::string& note : forced_notes) text += note + "\n";

  // Each walk scaled to the SCAN_GAP ceiling with the schedule: step n is due n x 1,601 slots
  // after the walk's start, and a wait below 1,601 - 33 slots is made up before the next step
  // is due, so the same steps with the same waits take n x 1,601 slots plus the last step's
  // wait, at most n x 1,601 plus the walk's longest wait.
  int64_t ceiling_spacing = CEILING + 1;
  for (size_t i = 0; i < walk_lengths.size(); i++) {
    int64_t steps = WALK_STEPS + walk_extras[i];
    int64_t scaled = steps * ceiling_spacing + walk_wait_mosts[i];
    snprintf(line, sizeof line,
             "walk %zu: %lld steps, %lld slots at SCAN_GAP %lld (%lld on the schedule without waits, bound %lld), "
             "longest wait %lld; at SCAN_GAP %lld %lld slots, %.2f%% of 2^27 - 2^13\n",
             i, (long long)steps, (long long)walk_lengths[i], (long long)gap, (long long)walk_nominal,
             (long long)walk_bound(steps, gap), (long long)walk_wait_mosts[i], (long long)CEILING, (long long)scaled,
             100.0 * double(scaled) / double(WALK_LIMIT));
    text += line;
  }
  int64_t worst_wait = int64_t(std::max({steps_.worst[0], steps_.worst[1], steps_.worst[2]}));
  snprintf(line, sizeof line,
           "longest walk (%lld steps) at SCAN_GAP %lld: %lld slots with the longest wait of the run and %lld with the "
           "bound W, against 2^27 - 2^13 = %lld\n",
           (long long)LONGEST_STEPS, (long long)CEILING, (long long)(LONGEST_STEPS * ceiling_spacing + worst_wait),
           (long long)(LONGEST_STEPS * ceiling_spacing + WAIT_BOUND), (long long)WALK_LIMIT);
  text += line;
  for (int s = 0; s < 3; s++) {
    const StateFigures& f = figures[s];
    int64_t d = divider[s];
    snprintf(line, sizeof line,
             "%s, divider %lld: %llu removals, idle %.3f to %.3f ms (mean %.3f), window %.3f to %.3f ms; advancing "
             "steps from the last refresh to the tag read %lld to %lld (15 wanted)\n",
             STATE_NAMES[s], (long long)d, (unsigned long long)f.count, ms(f.least), ms(f.most),
             f.count ? f.total / double(f.count) * SLOT_NS / 1e6 : 0.0, ms(14 * d * walk_nominal),
             ms(15 * d * walk_high + tag_bound), (long long)f.visits_least, (long long)f.visits_most);
    text += line;
  }
  snprintf(line, sizeof line,
           "descriptor FIFO peaks %zu %zu %zu %zu of %d, overflows %llu and %llu more while the replies were held; "
           "verdict latency from FIFO read max %.0f ns; FIFO wait plus verdict latency of one frame at most %.0f ns; "
           "run %lld slots\n",
           fifo_peak_[0], fifo_peak_[1], fifo_peak_[2], fifo_peak_[3], DESCRIPTOR_FIFO_DEPTH,
           (unsigned long long)fifo_overflows_, (unsigned long long)held_overflows, double(latency_.worst) * CYCLE_NS, double(frame_worst_) * CYCLE_NS,
           (long long)run_slots);
  text += line;
  printf("%s", text.c_str());
  if (record) fprintf(record, "%s", text.c_str());

  // checks
  if (walk_lengths.empty()) error("no whole walk in the run");
  if (walks_over) error("%llu walks above their bound", (unsigned long long)walks_over);
  if (!forced_pending && tag_reads) error("the pending table was never forced full while a bucket step was due");
  if (!forced_pending && !tag_reads) printf("pending table not forced full: no tag read in the run\n");
  if (forced_request[0] + forced_request[1] < 2 && run_slots > 4 * walk_nominal)
    error("the SDRAM request FIFO was forced full for %d bucket and %d source steps, not one each",
          forced_request[0], forced_request[1]);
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
  if (pending_full) error("the pending table was full for %llu cycles outside the forced window",
                          (unsigned long long)pending_full);
}

}  // namespace tb
