// Scanner steps against the schedule of the core chapter, and the case commands that drive it
#include <algorithm>
#include <cstdio>
#include <set>

#include "bench.hpp"

namespace tb {

namespace {

const char* WALK_NAMES[3] = {"bucket", "source", "tenant"};

const char* kind_name(int kind, bool restart) {
  switch (kind) {
    case ISSUE_FIRST_PASS: return restart ? "restart" : "first pass";
    case ISSUE_SECOND_PASS: return "second pass";
    case ISSUE_COMMIT: return "commit";
    case ISSUE_SCANNER: return "scanner step";
    case ISSUE_HOST: return "host operation";
    case ISSUE_DELETE: return restart ? "delete restart" : "host delete";
    default: return "operation";
  }
}

bool host_write(int opcode) {
  return opcode == HOST_MAP_WRITE || opcode == HOST_CONFIG_WRITE || opcode == HOST_STATE_WRITE ||
         opcode == HOST_SEED_WRITE || opcode == HOST_GLOBAL_WRITE || opcode == HOST_SERVICE_WRITE ||
         opcode == HOST_QUOTA_WRITE;
}

}  // namespace

void StepFigures::add(int walk, uint64_t wait) {
  count[walk]++;
  total[walk] += wait;
  worst[walk] = std::max(worst[walk], wait);
  if (histogram[walk].size() <= wait) histogram[walk].resize(wait + 1);
  histogram[walk][wait]++;
}

uint64_t StepFigures::percentile(int walk, double fraction) const {
  uint64_t seen = 0;
  for (size_t i = 0; i < histogram[walk].size(); i++) {
    seen += histogram[walk][i];
    if (double(seen) >= fraction * double(count[walk])) return i;
  }
  return worst[walk];
}

// The source sets of an operation: a second pass has those of its descriptor or key, which
// differ from the record's after a false signature match, a commit those of its record.
SourceHash Bench::source_of(int kind, int pending, const Wide& payload) const {
  SourceHash source{-1, -1, 0};
  if (kind == ISSUE_FIRST_PASS) {
    Descriptor d = Descriptor::unpack(payload);
    int tenant = model_.lookup_tenant(d.sel_vni, d.sel_id);
    if (tenant >= 0) source = model_.seeds().source(tenant, d.tuple.peer_addr);
  } else if (kind == ISSUE_DELETE) {
    ConnKey key = ConnKey::unpack(payload);
    source = model_.seeds().source(key.tenant, key.tuple.peer_addr);
  } else if (kind == ISSUE_SECOND_PASS && pending >= 0 && pending < PENDING_ENTRIES) {
    source = pending_source_[pending];
  } else if (kind == ISSUE_COMMIT) {
    KeyRecord record = KeyRecord::unpack(payload);
    source = model_.seeds().source(record.tenant, record.peer_addr);
  }
  return source;
}

void Bench::schedule_reset() {
  schedule_.reset(RESET_SCAN_GAP);
  first_step_ = true;
  since_step_.clear();
  holds_.clear();
  seed_holds_.clear();
  room_slots_.clear();
  room_tail_.clear();
  full_slots_.clear();
  walk_start_ = walk_start_due_ = walk_length_ = -1;
  walk_steps_ = walk_steps_last_ = 0;
}

// slots in which the testbench leaves too little room for the Room rule, or the pending
// table is full, so that a due step cannot issue
void Bench::schedule_cycle() {
  if (!slots_known()) return;
  int64_t slot = int64_t(slot_of(cycle_));
  // The core's room flags are registered, so ARB can still see no room in the slot after the
  // space came back.
  if (verdict_space_ < 16 || request_space_ < 16) {
    room_slots_.insert(slot);
    room_until_ = slot + 1;
  } else if (slot <= room_until_) {
    room_tail_.insert(slot);
  }
  if (model_.pending_in_use() >= PENDING_ENTRIES) full_slots_.insert(slot);
}

// Every slot of a step's wait must be explained by ARB's rules: an operation ranked above the
// scanner, the hold after a host write and the seed rebuild, the last step still short of
// WRITE, a full pending table for a bucket step or the room taken, and for a source step its
// probe, the window until the step and the operations behind the probe passing READ, and a
// probe redone after one of them met the walked set. Once the step is overdue nothing issues
// ahead of it, unless it cannot issue itself.
std::string Bench::explain_wait(const ScanStep& step, int64_t last, int64_t due, int64_t slot, bool& redone) {
  int walk = std::min(step.walk, 2);
  std::map<int64_t, const Traced*> issued;
  for (const Traced& t : since_step_) issued[t.slot] = &t;
  auto held = [&](int64_t at) {
    for (const auto& h : holds_)
      if (h.first < at && at <= h.second) return true;
    return false;
  };
  auto blocked = [&](int64_t at) {
    return held(at) || at < last + INFLIGHT_SLOTS || room_slots_.count(at) || room_tail_.count(at) ||
           (walk == 0 && full_slots_.count(at));
  };

  // From the due slot on no host operation and no descriptor issues, also while the step
  // waits for room or a pending entry, and once it is overdue only the returned reads that
  // free an entry for a bucket step. The last step short of WRITE keeps the step from being
  // offered at all.
  for (const auto& entry : issued) {
    int64_t at = entry.first;
    const Traced& t = *entry.second;
    if (at < due || at >= slot || at < last + INFLIGHT_SLOTS) continue;
    bool ahead = t.kind == ISSUE_SECOND_PASS || t.kind == ISSUE_COMMIT || t.restart;
    if (at >= due + OVERDUE_SLOTS && !(ahead && walk == 0 && full_slots_.count(at)))
      return std::string(kind_name(t.kind, t.restart)) + " issued in slot " + std::to_string(at) +
             " while the step was overdue";
    if (!ahead)
      return std::string(kind_name(t.kind, t.restart)) + " issued in slot " + std::to_string(at) +
             " while the step was due";
  }

  if (walk != 1) {
    for (int64_t at = due; at < slot; at++)
      if (!issued.count(at) && !blocked(at)) return "slot " + std::to_string(at) + " of the wait empty";
    return "";
  }

  // the probe's slot, earliest and latest as the room flags may come back
  int64_t probe = due;
  while (probe < slot && (issued.count(probe) || (blocked(probe) && !room_tail_.count(probe)))) probe++;
  int64_t probe_late = probe;
  while (probe_late < slot && (issued.count(probe_late) || blocked(probe_late))) probe_late++;
  auto expected_after = [&](int64_t at_probe) {
    auto behind_probe = [&](int64_t at) {
      for (int64_t k = 0; k <= 3; k++)
        if (at - k > at_probe && issued.count(at - k)) return true;
      return false;
    };
    int64_t at = at_probe + PROBE_WINDOW;
    while (behind_probe(at) || room_slots_.count(at)) at++;
    return at;
  };
  int64_t expected = expected_after(probe), expected_late = expected_after(probe_late);
  int half = (step.index >> 13) & 1, set = (step.index >> 3) & 0x3FF;
  bool met = false;
  for (const Traced& t : since_step_) {
    if (t.slot <= probe || t.slot >= slot) continue;
    if (!(t.kind == ISSUE_SECOND_PASS || t.kind == ISSUE_COMMIT || t.restart))
      return std::string(kind_name(t.kind, t.restart)) + " issued in slot " + std::to_string(t.slot) +
             " behind the probe of slot " + std::to_string(probe);
    met = met || (half ? t.source.set_b : t.source.set_a) == set;
  }
  if (slot < expected) return "issued before its probe of slot " + std::to_string(probe) + " cleared";
  if (slot > expected_late && !met)
    return "probe in slot " + std::to_string(probe) + ", due to issue in slot " + std::to_string(expected_late);
  redone = slot > expected_late;
  return "";
}

// every issue: holds after host writes, SCAN_GAP writes, and each step against the schedule
void Bench::schedule_issue(int kind, int pending, const Wide& payload, uint64_t issue_slot, bool restart) {
  int64_t slot = int64_t(issue_slot);
  if (kind == ISSUE_HOST) {
    HostRequest request = HostRequest::unpack(payload);
    if (host_write(request.opcode)) {
      bool rebuild = request.opcode == HOST_SEED_WRITE && (request.args[0] & 0xF) >= 7 && (request.args[0] & 0xF) <= 12;
      holds_.push_back({slot, slot + HOLD_SLOTS + (rebuild ? REBUILD_SLOTS : 0)});
      if (rebuild) seed_holds_[slot] = 0;
    }
    if (request.opcode == HOST_GLOBAL_WRITE && (request.args[0] & 0xFFFF) == REG_SCAN_GAP)
      schedule_.set_gap(slot + HOLD_SLOTS + 1, int64_t(request.args[1] & 0x1FFF));
  }
  if (kind != ISSUE_SCANNER) {
    SourceHash source = source_of(kind, pending, payload);
    if ((kind == ISSUE_FIRST_PASS || kind == ISSUE_DELETE) && pending >= 0 && pending < PENDING_ENTRIES)
      pending_source_[pending] = source;
    since_step_.push_back({slot, kind, restart, source});
    return;
  }

  // The first step after a reset issues once ARB may issue at all, and that wait sets its lag.
  // ARB leaves reset two cycles after the testbench releases it, through the root and branch
  // flops of the reset tree, and the reset counts as a step in the slot before.
  ScanStep step = ScanStep::unpack(payload);
  int walk = std::min(step.walk, 2);
  if (!schedule_.known) schedule_.start(int64_t(slot_of(2)) - 1);
  int64_t last = schedule_.last;
  step_due_ = step_wait_ = -1;
  if (first_step_) {
    first_step_ = false;
  } else {
    int64_t due = schedule_.due_slot(slot);
    step_due_ = due;
    if (due < 0) {
      if (schedule_checks)
        error("%s step %d issued in slot %lld, not due: last step in slot %lld, lag %lld, SCAN_GAP %lld, next due "
              "slot %lld", WALK_NAMES[walk], step.index, (long long)slot, (long long)last, (long long)schedule_.lag,
              (long long)schedule_.gap_at(slot), (long long)schedule_.next_due(last + 1, 1 << 17));
    } else {
      int64_t wait = slot - due;
      step_wait_ = wait;
      std::set<int64_t> taken;
      for (const Traced& t : since_step_) {
        if (t.slot < due) continue;
        taken.insert(t.slot);
        if (t.kind == ISSUE_SECOND_PASS || t.kind == ISSUE_COMMIT) steps_.ahead[0]++;
        else if (t.restart) steps_.ahead[1]++;
        else if (t.kind == ISSUE_HOST || t.kind == ISSUE_DELETE) steps_.ahead[2]++;
        else steps_.ahead[3]++;
      }
      if (walk != 1)
        for (int64_t at = due; at < slot; at++) {
          if (taken.count(at)) continue;
          bool held = false;
          for (const auto& h : holds_) held = held || (h.first < at && at <= h.second);
          if (held) steps_.held_slots++;
          else if (walk == 0 && full_slots_.count(at)) steps_.full_slots++;
          else if (room_slots_.count(at)) steps_.room_slots++;
        }
      uint64_t worst = std::max({steps_.worst[0], steps_.worst[1], steps_.worst[2]});
      if (steps_.worst_slot < 0 || uint64_t(wait) > worst) steps_.worst_slot = slot;
      steps_.add(walk, uint64_t(wait));
      if (wait > OVERDUE_SLOTS) steps_.overdue++;
      // which seed rebuilds this wait sat in
      for (auto& seed : seed_holds_)
        if (wait > 0 && seed.first + 1 < slot && seed.first + HOLD_SLOTS + REBUILD_SLOTS >= due) {
          seed.second++;
          steps_.seed_held++;
        }
      for (const Traced& t : since_step_)
        if (t.slot >= due && (t.kind == ISSUE_HOST || (t.kind == ISSUE_DELETE && !t.restart))) {
          steps_.host_waits++;
          break;
        }
      if (schedule_checks) {
        if (wait > WAIT_BOUND)
          error("%s step %d waited %lld slots from its due slot %lld, above the bound of %lld", WALK_NAMES[walk],
                step.index, (long long)wait, (long long)due, (long long)WAIT_BOUND);
        bool redone = false;
        std::string problem = explain_wait(step, last, due, slot, redone);
        steps_.redone += redone;
        if (!problem.empty())
          error("%s step %d in slot %lld, %lld slots after its due slot %lld: %s", WALK_NAMES[walk], step.index,
                (long long)slot, (long long)wait, (long long)due, problem.c_str());
        for (const auto& seed : seed_holds_)
          if (seed.second > 1)
            error("the seed write of slot %lld held %d steps", (long long)seed.first, seed.second);
      }
    }
  }
  schedule_.issue(slot);

  // walks from one first step on bucket 0 to the next
  walk_steps_++;
  if (step.walk == 0 && step.index == 0 && step.ways_read == 0) {
    if (walk_start_ >= 0) {
      walk_length_ = slot - walk_start_;
      walk_steps_last_ = walk_steps_ - 1;
    }
    walk_start_ = slot;
    walk_gap_ = schedule_.gap_at(slot);
    walk_steps_ = 1;
  }

  since_step_.clear();
  holds_.erase(std::remove_if(holds_.begin(), holds_.end(), [&](const std::pair<int64_t, int64_t>& h) {
                 return h.second < slot;
               }), holds_.end());
  for (auto it = seed_holds_.begin(); it != seed_holds_.end();)
    it = it->first + HOLD_SLOTS + REBUILD_SLOTS < slot ? seed_holds_.erase(it) : std::next(it);
  room_slots_.erase(room_slots_.begin(), room_slots_.upper_bound(slot));
  full_slots_.erase(full_slots_.begin(), full_slots_.upper_bound(slot));
  room_tail_.erase(room_tail_.begin(), room_tail_.upper_bound(slot));
}

std::string Bench::schedule_summary() const {
  char line[600];
  snprintf(line, sizeof line,
           "schedule: %llu bucket, %llu source and %llu tenant steps, wait from the due slot at most %llu, %llu and "
           "%llu slots (the longest in slot %lld), %llu overdue, %llu probes redone, %llu steps held by a seed "
           "rebuild, %llu waits with a host operation in them",
           (unsigned long long)steps_.count[0], (unsigned long long)steps_.count[1],
           (unsigned long long)steps_.count[2], (unsigned long long)steps_.worst[0],
           (unsigned long long)steps_.worst[1], (unsigned long long)steps_.worst[2], (long long)steps_.worst_slot,
           (unsigned long long)steps_.overdue, (unsigned long long)steps_.redone,
           (unsigned long long)steps_.seed_held, (unsigned long long)steps_.host_waits);
  return line;
}

// Case commands of the schedule:
//   schedule on|off                       every step from here on checked against the schedule,
//                                         its wait explained and within the bound (off prints
//                                         the figures)
//   seed_repeat COUNT [WORD]              source seed word WORD (7) written again with its value,
//                                         each write presented as soon as the one before returns
//   write_repeat COUNT                    SCAN_GAP written again with its value, each write
//                                         presented as soon as the one before returns
//   wait_walk                             until the first step of a bucket walk
//   walk_length [SLOTS]                   until the next walk starts; the walk that ended must fit
//                                         the walk bound, and take SLOTS slots when given
//   drip SPACING START                    held replies presented one every SPACING slots, the
//                                         first START slots after the last step, then hold off
//   wait_tick N                           until the testbench's tick count reaches N
//   state T TOKENS STAMP|+N               state write with tokens and stamp (+N: N ticks ahead)
void Bench::schedule_command(std::vector<std::string>& w) {
  const std::string& op = w[0];
  auto arg = [&](size_t i) -> const std::string& {
    if (i >= w.size()) throw std::runtime_error("missing argument to " + op);
    return w[i];
  };
  if (op == "schedule") {
    if (arg(1) == "on") {
      schedule_checks = true;
      steps_ = StepFigures();
    } else {
      schedule_checks = false;
      printf("  %s:%d %s\n", name_.c_str(), line_, schedule_summary().c_str());
    }
  } else if (op == "seed_repeat") {
    int count = int(number(arg(1)));
    int word = w.size() > 2 ? int(number(w[2])) : 7;
    if (word < 7 || word > 12) throw std::runtime_error("seed_repeat takes a source seed word, 7 to 12");
    for (int i = 0; i < count && !model_failed_; i++) host(host_seed_write(word, seed_words_[word]));
  } else if (op == "write_repeat") {
    int count = int(number(arg(1)));
    for (int i = 0; i < count && !model_failed_; i++) host(host_global_write(REG_SCAN_GAP, model_.scan_gap()));
  } else if (op == "wait_walk" || op == "walk_length") {
    int64_t start = walk_start_;
    for (int cycles = 0; walk_start_ == start && cycles < 64 * IDLE_LIMIT && !model_failed_; cycles++) step();
    if (walk_start_ == start) {
      error("%s: no walk started", op.c_str());
      return;
    }
    if (op == "wait_walk") return;
    if (start < 0) {
      error("walk_length: no walk start seen before");
      return;
    }
    int64_t gap = walk_gap_, steps = int64_t(walk_steps_last_);
    int64_t bound = std::max(steps * (gap + 1), steps * (ScanTrack::floor_of(gap) + WAIT_BOUND)) + WAIT_BOUND;
    printf("  %s:%d walk of %lld steps at SCAN_GAP %lld: %lld slots, %lld on the schedule without waits, bound "
           "%lld\n", name_.c_str(), line_, (long long)steps, (long long)gap, (long long)walk_length_,
           (long long)(steps * (gap + 1)), (long long)bound);
    if (walk_length_ > bound) error("walk of %lld slots, above its bound of %lld", (long long)walk_length_, (long long)bound);
    if (w.size() > 1 && walk_length_ != int64_t(number(w[1])))
      error("walk of %lld slots, the case wants %s", (long long)walk_length_, w[1].c_str());
  } else if (op == "drip") {
    if (!schedule_.known || !slots_known()) throw std::runtime_error("drip: no step seen yet");
    drip_spacing_ = int(number(arg(1)));
    if (drip_spacing_ < 1) throw std::runtime_error("drip needs a spacing of 1 or more");
    drip_next_ = a_cycle(uint64_t(schedule_.last + int64_t(number(arg(2)))));
    if (drip_next_ < cycle_) throw std::runtime_error("drip: the first reply would be in the past");
    for (int cycles = 0; !reads_.empty() && cycles < IDLE_LIMIT && !model_failed_; cycles++) step();
    drip_spacing_ = 0;
    hold_ = false;
  } else if (op == "wait_tick") {
    uint32_t wanted = uint32_t(number(arg(1)));
    while (tick() < wanted && !model_failed_) step();
  } else if (op == "state") {
    int tenant = int(number(arg(1)));
    TenantState state;
    state.tokens = uint32_t(number(arg(2)));
    const std::string& stamp = arg(3);
    state.stamp = stamp[0] == '+' ? (tick() + uint32_t(number(stamp.substr(1)))) & STAMP_MASK : uint32_t(number(stamp));
    state.sessions = model_.tenant_state(tenant).sessions;
    host(host_state_write(tenant, state));
  } else {
    throw std::runtime_error("unknown command " + op);
  }
}

}  // namespace tb
