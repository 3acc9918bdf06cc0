// Protocol model counterexamples replayed on the core RTL
#include <algorithm>
#include <cstdio>
#include <fstream>
#include <set>
#include <sstream>

#include "bench.hpp"

namespace tb {

namespace {

const int FILLER_TENANT = 1000;
const int TICK_CYCLES = 1 << 14;

// the one pair of a pipeline case, on the local port of network-side openers
const int PAIR_INDEX = 5;
const int PAIR_CLASS = 3;
const uint16_t PAIR_PORT = 7001, OTHER_PORT = 7002, BURN_PORT = 7003;

std::string join(const std::vector<std::string>& words, size_t first) {
  std::string text;
  for (size_t i = first; i < words.size(); i++) text += (i > first ? " " : "") + words[i];
  return text;
}

uint64_t hash_bits(const ConnHash& h) {
  return uint64_t(h.bucket_a) | uint64_t(h.bucket_b) << 12 | uint64_t(h.signature) << 24;
}

int slot_number(int half, int bucket, int way) { return half << 15 | bucket << 3 | way; }

std::string slot_text(int slot) {
  char text[40];
  snprintf(text, sizeof text, "%c%d way %d", (slot >> 15) ? 'B' : 'A', (slot >> 3) & 4095, slot & 7);
  return text;
}

}  // namespace

struct Bench::Replay {
  std::string model;
  std::map<std::string, std::vector<std::string>> config;
  int fillers = 0;
  int bucket_a = 0, bucket_b = 0, signature = 0;
  uint64_t columns[CONN_KEY_BITS];
  std::mt19937_64 random{7};
  int first_free = 0;  // 16 keeps the local port out of the solved bits

  // free key bits: local_port, peer_port and local_addr
  struct Basis {
    uint64_t vector, combination;
    int pivot;
  };
  std::vector<Basis> basis;

  // case numbers of the table model
  struct Number {
    int port = -1, seq = -1, pending = -1;
    bool returned = false;
    Wide data;
  };
  std::map<int, Number> numbers;

  int value(const std::string& name, int fallback, size_t index = 0) const {
    auto it = config.find(name);
    if (it == config.end() || it->second.size() <= index) return fallback;
    return int(number(it->second[index]));
  }
};

// keys with a chosen hash: solve the Toeplitz matrix for the free bits of the low 64
static void build_columns(Bench::Replay& r, const Core& model) {
  for (int i = 0; i < CONN_KEY_BITS; i++) {
    Wide bits;
    bits.set_bit(i, true);
    r.columns[i] = hash_bits(model.seeds().conn(ConnKey::unpack(bits)));
  }
  r.basis.clear();
  for (int i = r.first_free; i < 64; i++) {
    uint64_t v = r.columns[i], c = uint64_t(1) << i;
    for (const auto& b : r.basis)
      if ((v >> b.pivot) & 1) {
        v ^= b.vector;
        c ^= b.combination;
      }
    if (!v) continue;
    int pivot = 63 - __builtin_clzll(v);
    for (auto& b : r.basis)
      if ((b.vector >> pivot) & 1) {
        b.vector ^= v;
        b.combination ^= c;
      }
    r.basis.push_back({v, c, pivot});
  }
}

static bool solve_key(Bench::Replay& r, const Core& model, int tenant, bool tcp, uint32_t peer, uint64_t target,
                      ConnKey& key, int local_port = -1) {
  key = ConnKey();
  key.tenant = tenant;
  key.tuple.tcp = tcp;
  key.tuple.peer_addr = peer;
  Wide bits = key.pack();
  uint64_t free_bits = r.random();
  if (local_port >= 0) free_bits = (free_bits & ~uint64_t(0xFFFF)) | uint64_t(local_port);
  bits.set(0, 64, free_bits);
  uint64_t residual = target;
  for (int i = 0; i < CONN_KEY_BITS; i++)
    if (bits.bit(i)) residual ^= r.columns[i];
  for (const auto& b : r.basis)
    if ((residual >> b.pivot) & 1) {
      residual ^= b.vector;
      free_bits ^= b.combination;
    }
  if (residual) return false;
  bits.set(0, 64, free_bits);
  key = ConnKey::unpack(bits);
  return hash_bits(model.seeds().conn(key)) == target;
}

bool Bench::settle(int limit) {
  uint64_t last = issues_;
  int calm = 0;
  for (int i = 0; i < limit; i++) {
    step();
    if (issues_ != last) {
      last = issues_;
      calm = 0;
    } else {
      calm++;
    }
    bool busy = !host_queue_.empty() || !reads_.empty() || waiting();
    // longer than two trips through the pipeline, so that a request still in it is seen
    if (!busy && calm >= 40) return true;
  }
  return false;
}

Descriptor Bench::descriptor_of(const ConnKey& key, const std::string& packet, uint32_t vlan) {
  Descriptor d;
  d.cls = key.tuple.tcp ? CLASS_TCP : CLASS_UDP;
  d.final_fcs = true;
  d.sel_id = vlan;
  d.tuple = key.tuple;
  if (packet == "syn") d.syn = true;
  else if (packet == "ack") d.ack = true;
  else if (packet == "fin") d.fin = d.ack = true;
  else if (packet == "close") d.fin = d.ack = d.close = true, d.final_fcs = false;
  else if (packet != "udp") throw std::runtime_error("unknown packet " + packet);
  if (d.tuple.tcp != (packet != "udp")) throw std::runtime_error("packet " + packet + " does not fit the key");
  return d;
}

// an opener that must be admitted into one slot, with its SDRAM write completed
void Bench::admit_key(const ConnKey& key, int expected_slot, const char* what) {
  Descriptor d = descriptor_of(key, key.tuple.tcp ? "syn" : "udp", vlan_of_.at(key.tenant));
  int port = 0, seq = seq_[port] & 127;
  push(port, d);
  if (!settle()) error("setup: %s did not settle", what);
  auto verdict = rtl_verdicts_.find({port, seq});
  if (verdict == rtl_verdicts_.end() || verdict->second != 1)
    error("setup: %s was not admitted", what);
  else if (model_.live_slot(key) != expected_slot)
    error("setup: %s went to slot %s, not %s", what, slot_text(model_.live_slot(key)).c_str(),
          slot_text(expected_slot).c_str());
}

// a short FIN through both passes
void Bench::close_key(const ConnKey& key, const char* what) {
  push(0, descriptor_of(key, "fin", vlan_of_.at(key.tenant)));
  if (!settle()) error("setup: close of %s did not settle", what);
  if (model_.is_live(key)) error("setup: close of %s left it live", what);
}

// seeds, the filler tenant and the fillers in ways 0 to fillers/2 - 1 of both buckets
void Bench::replay_setup(Replay& r, int fillers) {
  std::mt19937 seeds(11);
  for (int i = 0; i < 13; i++) host(host_seed_write(i, seeds()));
  build_columns(r, model_);
  if (r.basis.size() < 36) {
    error("setup: the connection seed leaves the key hash at rank %zu", r.basis.size());
    return;
  }
  r.bucket_a = int(r.random() & 4095);
  r.bucket_b = int(r.random() & 4095);
  r.signature = int(r.random() & 4095);
  r.fillers = fillers;

  // policy of the other tenants: every check passes
  map_tenant(FILLER_TENANT, FILLER_TENANT);
  TenantConfig c;
  c.enabled = true;
  c.rate = 1 << 17;
  c.burst = 1 << 16;
  c.session_limit = 1000;
  c.source_rate = 1 << 12;
  c.source_burst = 4095;
  c.source_session_limit = 100;
  host(host_config_write(FILLER_TENANT, c));
  TenantState state;
  state.tokens = c.burst;
  state.stamp = tick();
  host(host_state_write(FILLER_TENANT, state));
  host(host_global_write(REG_SCAN_GAP, 8191));

  latency_min_ = 4;
  latency_max_ = 8;
  for (int i = 0; i < fillers; i++) {
    ConnKey key;
    uint64_t target = uint64_t(r.bucket_a) | uint64_t(r.bucket_b) << 12 | uint64_t(r.signature ^ (i + 1)) << 24;
    if (!solve_key(r, model_, FILLER_TENANT, false, 0x0B000100 + i, target, key)) {
      error("setup: no filler key for hash %09llx", (unsigned long long)target);
      return;
    }
    int slot = i & 1 ? slot_number(1, r.bucket_b, i >> 1) : slot_number(0, r.bucket_a, i >> 1);
    admit_key(key, slot, "filler");
    if (errors_) return;
  }
}

// ---------------------------------------------------------------------------
// table model: keys K1, K2 and K3 in ways 6 and 7 of one bucket pair

void Bench::replay_table(Replay& r, const std::vector<std::vector<std::string>>& lines) {
  replay_setup(r, 12);
  if (errors_) return;

  const int tenants[2] = {1, 2};
  for (int t : tenants) {
    map_tenant(t, 100 + t);
    TenantConfig c;
    c.enabled = true;
    c.rate = uint32_t(r.value("tenant_rate", 0, t - 1)) << 12;
    c.burst = 16;
    c.session_limit = r.value("session_limit", 2);
    c.source_rate = 0;
    c.source_burst = 4095;
    c.source_session_limit = r.value("source_session_limit", 1);
    host(host_config_write(t, c));
    TenantState state;
    state.tokens = 16 * r.value("tenant_tokens", 1, t - 1);
    state.stamp = tick();
    host(host_state_write(t, state));
  }
  host(host_global_write(REG_GLOBAL_LIMIT, r.value("global_limit", 2) + r.fillers));

  std::map<std::string, ConnKey> keys;
  uint64_t target = uint64_t(r.bucket_a) | uint64_t(r.bucket_b) << 12 | uint64_t(r.signature) << 24;
  bool solved = solve_key(r, model_, 1, true, 0x0C000001, target, keys["K1"]) &&
                solve_key(r, model_, 2, false, 0x0C000002, target, keys["K2"]);
  do {
    solved = solved && solve_key(r, model_, 2, false, 0x0C000002, target, keys["K3"]);
  } while (solved && keys["K3"] == keys["K2"]);
  if (!solved) {
    error("setup: no keys K1, K2 and K3 for hash %09llx", (unsigned long long)target);
    return;
  }
  const std::map<std::string, int> slots = {{"A0", slot_number(0, r.bucket_a, 6)},
                                            {"A1", slot_number(0, r.bucket_a, 7)},
                                            {"B0", slot_number(1, r.bucket_b, 6)},
                                            {"B1", slot_number(1, r.bucket_b, 7)}};
  auto slot_of = [&](const std::string& name) {
    auto it = slots.find(name);
    if (it == slots.end()) throw std::runtime_error("unknown slot " + name);
    return it->second;
  };
  auto key_of = [&](const std::string& name) -> const ConnKey& {
    auto it = keys.find(name);
    if (it == keys.end()) throw std::runtime_error("unknown key " + name);
    return it->second;
  };
  uint64_t base_admitted[3], base_expired[3];
  for (int t = 1; t <= 2; t++) {
    base_admitted[t] = model_.tenant_counters(t).admitted;
    base_expired[t] = model_.tenant_counters(t).expired;
  }

  // every request now waits for the case to complete it
  sdram_mode_ = SDRAM_HOLD;
  recording_ = true;
  for (const auto& words : lines) {
    line_ = int(number(words[0]));
    const std::string& head = words[1];
    trace_.clear();
    auto traced = [&](int kind, int pending) {
      for (const auto& issue : trace_)
        if (issue.kind == kind && (pending < 0 || issue.pending == pending)) return true;
      return false;
    };

    if (head == "frame") {
      int n = int(number(words[2]));
      Descriptor d = descriptor_of(key_of(words[3]), words[4], 100 + key_of(words[3]).tenant);
      auto& entry = r.numbers[n];
      entry.port = 0;
      entry.seq = seq_[0] & 127;
      push(0, d);
      if (!settle()) error("frame %d did not settle", n);
      for (const auto& issue : trace_)
        if (issue.kind == ISSUE_FIRST_PASS) {
          Descriptor got = Descriptor::unpack(issue.payload);
          if (got.port == entry.port && got.seq == entry.seq) entry.pending = issue.pending;
        }
      if (!traced(ISSUE_FIRST_PASS, -1)) error("frame %d: no first pass issued", n);
    } else if (head == "delete") {
      int n = int(number(words[2]));
      host_queue_.push_back(host_delete(key_of(words[3])));
      host_queue_labels_.push_back(n);
      if (!settle()) error("delete %d did not settle", n);
      for (const auto& issue : trace_)
        if (issue.kind == ISSUE_DELETE) r.numbers[n].pending = issue.pending;
      if (!traced(ISSUE_DELETE, -1)) error("delete %d: no delete pass issued", n);
    } else if (head == "refill") {
      int t = int(number(words[2]));
      if (host_sent_ != host_answered_) {
        error("refill %d cannot be driven: a host delete is still waiting for its read", t);
      } else {
        TenantState state;
        state.tokens = 16;
        state.stamp = tick();
        state.sessions = model_.tenant_state(t).sessions;
        host(host_state_write(t, state));
      }
    } else if (head == "sdram") {
      int slot = slot_of(words[3]);
      auto oldest = std::find_if(held_.begin(), held_.end(), [&](const HeldRequest& h) { return h.slot == slot; });
      if (oldest == held_.end()) {
        error("sdram %s %s: the core sent no request to that slot", words[2].c_str(), words[3].c_str());
      } else if (words[2] == "write") {
        if (!oldest->write) error("sdram write %s: the oldest request to it is a read", words[3].c_str());
        else memory_[slot] = oldest->data;
        held_.erase(oldest);
      } else if (words[2] == "read") {
        int n = int(number(words.at(4)));
        auto& entry = r.numbers[n];
        if (oldest->write)
          error("sdram read %s %d: the oldest request to it is a write", words[3].c_str(), n);
        else if (oldest->tag != entry.pending)
          error("sdram read %s %d: the oldest read is tag %d, not pending entry %d", words[3].c_str(), n,
                oldest->tag, entry.pending);
        entry.returned = true;
        entry.data = memory_[slot];
        held_.erase(oldest);
      } else {
        throw std::runtime_error("unknown sdram event " + words[2]);
      }
    } else if (head == "pass") {
      int n = int(number(words[2]));
      auto& entry = r.numbers[n];
      if (!entry.returned) {
        error("pass %d: its read has not returned", n);
      } else {
        reads_.push_back({cycle_, entry.pending, entry.data});
        entry.returned = false;
        if (!settle()) error("pass %d did not settle", n);
        if (!traced(ISSUE_SECOND_PASS, entry.pending)) error("pass %d: no second pass issued", n);
      }
    } else if (head == "expect") {
      int n = int(number(words.at(3)));
      const auto& entry = r.numbers[n];
      std::string want = join(words, 4), got = "none";
      if (words[2] == "verdict") {
        auto verdict = rtl_verdicts_.find({entry.port, entry.seq});
        if (verdict != rtl_verdicts_.end()) {
          got = verdict->second ? "forward" : "drop";
          auto reason = rtl_reasons_.find({entry.port, entry.seq});
          if (!verdict->second) got += " " + (reason == rtl_reasons_.end() ? "?" : std::to_string(reason->second));
        }
      } else if (words[2] == "result") {
        auto result = rtl_results_.find(n);
        if (result != rtl_results_.end()) got = result->second.found ? "found" : "not_found";
      } else {
        throw std::runtime_error("unknown expectation " + words[2]);
      }
      if (got != want) error("expect %s %d: the core gave %s, the case wants %s", words[2].c_str(), n, got.c_str(),
                             want.c_str());
    } else if (head == "final") {
      if (!held_.empty()) error("final: %zu SDRAM requests were never completed by the case", held_.size());
      if (model_.pending_in_use()) error("final: %d pending entries still busy", model_.pending_in_use());
      if (words[2] == "slot") {
        int slot = slot_of(words[3]);
        bool live = model_.entry(slot).state != ENTRY_FREE;
        std::string got = "free";
        if (live) {
          got = "other";
          for (const auto& k : keys)
            if (KeyRecord::unpack(memory_[slot]).matches(k.second)) got = k.first;
        }
        if (got != words[4]) error("final slot %s holds %s, the case wants %s", words[3].c_str(), got.c_str(),
                                   words[4].c_str());
      } else if (words[2] == "tenant") {
        int t = int(number(words[3]));
        uint32_t want = uint32_t(number(words.at(5)));
        uint32_t peer = t == 1 ? 0x0C000001 : 0x0C000002;
        const SourceEntry* source = model_.find_source(t, peer);
        uint32_t source_sessions = source ? source->sessions : 0;
        // the snapshot is compared with the model's counters as it leaves the core
        host(host_snapshot(t));
        uint64_t core_sessions = (model_.tenant_counters(t).admitted - base_admitted[t]) -
                        (model_.tenant_counters(t).expired - base_expired[t]);
        if (model_.tenant_state(t).sessions != want || source_sessions != want || core_sessions != want)
          error("final tenant %d: %u tenant sessions, %u source sessions, %llu admitted less expired, the case "
                "wants %u",
                t, model_.tenant_state(t).sessions, source_sessions, (unsigned long long)core_sessions, want);
      } else if (words[2] == "live") {
        uint32_t want = uint32_t(number(words[3])) + r.fillers;
        uint32_t gray = top_->live_entries_gray, live = 0;
        for (; gray; gray >>= 1) live ^= gray;
        if (model_.live() != want || live != want)
          error("final live: model %u, core %u, the case wants %u with %d fillers", model_.live(), live, want,
                r.fillers);
      } else {
        throw std::runtime_error("unknown final check " + words[2]);
      }
    } else {
      throw std::runtime_error("unknown table event " + head);
    }
    if (errors_) return;
  }
  recording_ = false;
}

// ---------------------------------------------------------------------------
// pipeline model: one tenant, one source, ways 0 and 1 are A7 and B7 behind 14 fillers

namespace {

struct PipelineOp {
  int slot;
  int due;  // issue slot, later than the offer when a host write holds ARB
  int tick;
  std::vector<std::string> words;
  int line;
  int port = -1, seq = -1, pending = -1;
  uint64_t issued = 0;
  bool seen = false;
  bool stale = false;  // a commit's read, as the model held it when the commit issued
  size_t trace_index = 0;
  bool host = false;
  HostRequest request;
  int label = -1;
};

}  // namespace

// Run the scanner into the tenant walk, measure its step spacing, then set SCAN_GAP (in slots)
// so that the step of the next tenant lands 50 cycles into a tick with room for the setup
// before it.
void Bench::place_scanner(Replay& r, uint64_t& step_slot) {
  const int setup_room = 6000, measure_gap = 300;
  auto tenant_steps = [&]() {
    std::vector<std::pair<uint64_t, int>> steps;
    for (const auto& issue : trace_)
      if (issue.kind == ISSUE_SCANNER) {
        ScanStep s = ScanStep::unpack(issue.payload);
        if (s.walk == 2) steps.push_back({issue.slot, s.index});
      }
    return steps;
  };
  auto wait_steps = [&](size_t count, uint64_t limit) {
    for (uint64_t i = 0; i < limit && tenant_steps().size() < count; i++) step();
    return tenant_steps().size() >= count;
  };

  recording_ = true;
  trace_.clear();
  host(host_global_write(REG_SCAN_GAP, 1));
  if (!wait_steps(1, 4000000)) {
    error("setup: the scanner did not reach the tenant walk");
    return;
  }
  host(host_global_write(REG_SCAN_GAP, measure_gap));
  trace_.clear();
  if (!wait_steps(3, 10000)) {
    error("setup: the scanner stopped at SCAN_GAP %d", measure_gap);
    return;
  }
  auto steps = tenant_steps();
  int64_t offset = int64_t(steps[2].first - steps[1].first) - measure_gap;

  for (int attempt = 0; attempt < 8; attempt++) {
    auto last = tenant_steps().back();
    uint64_t last_cycle = b_cycle(last.first);
    uint64_t boundary = (last_cycle + setup_room + TICK_CYCLES - 1) / TICK_CYCLES * TICK_CYCLES;
    uint64_t target = slot_of(boundary + 50);
    int64_t gap = int64_t(target - last.first) - offset;
    bool placed = gap <= 8191 && gap > int64_t(slot_of(cycle_) - last.first) + 20;
    // otherwise steer the next step towards the middle of the placeable phases
    int64_t steer = (TICK_CYCLES - setup_room - 2500 - int64_t(last_cycle % TICK_CYCLES) + TICK_CYCLES) % TICK_CYCLES;
    steer = std::min<int64_t>(8191, std::max<int64_t>(200, steer / 2 - offset));
    host(host_global_write(REG_SCAN_GAP, placed ? int(gap) : int(steer)));
    size_t seen = tenant_steps().size();
    if (placed) {
      r.config["tenant"] = {std::to_string(last.second + 1)};
      step_slot = target;
      // start the setup inside the tick before the step
      while (cycle_ < boundary - TICK_CYCLES) step();
      return;
    }
    if (!wait_steps(seen + 1, 18000)) break;
  }
  error("setup: no scanner placement found");
}

// Age one TCP opening entry to the limit and park the tag read that the walk then issues. At an
// age divider of 1 only TCP opening entries age, once a walk, so the UDP fillers keep their ages.
int Bench::age_to_commit(int slot) {
  host(host_global_write(REG_AGE_DIVIDER, 1));
  host(host_global_write(REG_SCAN_GAP, 1));
  hold_reads_ = true;
  recording_ = true;
  trace_.clear();
  int pending = -1;
  for (int i = 0; i < 16 * IDLE_LIMIT && pending < 0; i++) {
    step();
    for (const auto& issue : trace_)
      if (issue.kind == ISSUE_SCANNER && issue.out.has_sdram && !issue.out.sdram.write &&
          issue.out.sdram.slot == slot)
        pending = issue.out.sdram.tag;
    trace_.clear();
  }

  // the request leaves the core from WRITE
  for (int i = 0; i < 200 && pending >= 0 && !parked_.count(pending); i++) step();
  hold_reads_ = false;
  host(host_global_write(REG_SCAN_GAP, 8191));
  host(host_global_write(REG_AGE_DIVIDER, 0));
  if (pending < 0) error("setup: no tag read of %s after %d cycles", slot_text(slot).c_str(), 16 * IDLE_LIMIT);
  else if (!parked_.count(pending)) error("setup: the tag read of %s was not held", slot_text(slot).c_str());
  else if (parked_.size() != 1) error("setup: %zu reads held while aging, not one", parked_.size());
  return pending;
}

void Bench::replay_pipeline(Replay& r, const std::vector<std::vector<std::string>>& lines) {
  std::vector<PipelineOp> ops;
  std::vector<std::vector<std::string>> checks;
  int relative_tick = 0;
  bool tenant_step = false;
  for (const auto& words : lines) {
    if (words[1] == "tick") {
      relative_tick = int(number(words[2]));
    } else if (words[1] == "op") {
      PipelineOp op;
      op.slot = op.due = int(number(words[2]));
      op.tick = relative_tick;
      op.words.assign(words.begin() + 3, words.end());
      op.line = int(number(words[0]));
      if (!ops.empty() && op.slot <= ops.back().slot) throw std::runtime_error("operations out of order");
      if (op.words[0] == "source_step")
        throw std::runtime_error("a source step cannot be placed at a chosen slot on the core");
      if (op.words[0] == "opener" && op.words.at(1) != "K1" && op.words[1] != "K2")
        throw std::runtime_error("opener of " + op.words[1] + ": only K1 and K2 share the one source set of the core "
                                 "replay");
      if (op.words[0] == "commit" && number(op.words.at(1)) != 0)
        throw std::runtime_error("only way 0 can be aged to an expiry commit");
      op.host = op.words[0] == "quota_write" || op.words[0] == "service_write" || op.words[0] == "service_clear";
      tenant_step = tenant_step || op.words[0] == "tenant_step";
      ops.push_back(op);
    } else {
      checks.push_back(words);
    }
  }
  if (ops.empty()) throw std::runtime_error("no operations");
  for (const auto& words : checks) {
    if (words[1] != "expect" || words.size() < 5 || words[3] != "issued") continue;
    int slot = int(number(words[2]));
    auto op = std::find_if(ops.begin(), ops.end(), [&](const PipelineOp& o) { return o.slot == slot; });
    if (op == ops.end()) throw std::runtime_error("expect issued: no operation offered in slot " + words[2]);
    op->due = int(number(words[4]));
    if (op->due < op->slot) throw std::runtime_error("expect issued: an issue before the offer");
  }
  const bool host_writes = std::any_of(ops.begin(), ops.end(), [](const PipelineOp& o) { return o.host; });
  bool commit = std::any_of(ops.begin(), ops.end(), [](const PipelineOp& o) { return o.words[0] == "commit"; });
  if (commit && tenant_step) throw std::runtime_error("a commit and a tenant step cannot both be placed");
  if (!r.config.count("source_session_limit")) throw std::runtime_error("config source_session_limit missing");

  // The pair is the keys' service on the local port, so the solved key bits leave it alone. A
  // way counted at the start is admitted while the pair is mapped, any other while it is not.
  std::set<std::string> pair_keys;
  for (const auto& name : r.config["pair_keys"]) {
    if (name != "K1" && name != "K2") throw std::runtime_error("pair key " + name + ": only K1 and K2");
    pair_keys.insert(name);
  }
  r.config.erase("pair_keys");
  const bool pairs = !pair_keys.empty() || r.config.count("counted_ways") || r.config.count("pair_count");
  const int counted_ways = r.value("counted_ways", 0);
  if (pairs) r.first_free = 16;

  replay_setup(r, 14);
  if (errors_) return;
  uint64_t step_slot = 0;
  if (tenant_step) {
    place_scanner(r, step_slot);
    if (errors_) return;
  }
  const int tenant = r.value("tenant", 1);
  const uint32_t vlan = 200 + tenant, peer = 0x0D000001;
  const int burst = r.value("burst", 2), rate = r.value("rate", 1);
  const int ways_live = r.value("ways_live", 0);
  const int slot_way[2] = {slot_number(0, r.bucket_a, 7), slot_number(1, r.bucket_b, 7)};

  // tenant with room for the setup admissions
  map_tenant(tenant, vlan);
  TenantConfig c;
  c.enabled = true;
  c.rate = uint32_t(rate) << 12;
  c.burst = 1 << 16;
  c.session_limit = 1000;
  c.source_rate = uint32_t(rate) << 12;
  c.source_burst = 16 * burst;
  c.source_session_limit = 1000;
  host(host_config_write(tenant, c));
  TenantState state;
  state.tokens = c.burst;
  state.stamp = tick();
  host(host_state_write(tenant, state));

  // keys of the one bucket pair and source, each with its own signature
  int next_signature = 0x800;
  auto new_key = [&](int bucket_a, int bucket_b, int local_port) {
    ConnKey key;
    uint64_t target = uint64_t(bucket_a) | uint64_t(bucket_b) << 12 |
                      uint64_t(r.signature ^ next_signature++) << 24;
    if (!solve_key(r, model_, tenant, true, peer, target, key, local_port))
      throw std::runtime_error("no key for the bucket");
    return key;
  };
  auto port_of = [&](int way) {
    if (!pairs) return -1;
    bool in_pair = pair_keys.count(way ? "K2" : "K1") || ((counted_ways >> way) & 1);
    return int(in_pair ? PAIR_PORT : OTHER_PORT);
  };
  ConnKey way_key[2] = {new_key(r.bucket_a, r.bucket_b, port_of(0)), new_key(r.bucket_a, r.bucket_b, port_of(1))};

  PairKey pair;
  pair.tenant = tenant;
  pair.tcp = true;
  pair.port = PAIR_PORT;
  bool mapped = false;
  auto map_pair = [&](bool on) {
    if (!pairs || on == mapped) return;
    place(on ? place_.add(pair.pack(), PAIR_INDEX, PAIR_CLASS) : place_.remove(pair.pack()), "pair");
    mapped = on;
  };
  if (pairs) {
    host(host_quota_write(PAIR_CLASS, 1000));
    pairs_used_.insert(PAIR_INDEX);
  }
  const std::map<std::string, ConnKey> keys = {{"K1", way_key[0]}, {"K2", way_key[1]}};

  // way 0 aged to the limit, with the tag read of its expiry commit held
  if (commit) {
    if (!(ways_live & 1)) {
      error("setup: a commit of way 0, which is not live at the start");
      return;
    }
    map_pair(counted_ways & 1);
    admit_key(way_key[0], slot_way[0], "way 0 key");
    if (errors_) return;
    int pending = age_to_commit(slot_way[0]);
    if (errors_) return;
    for (auto& op : ops)
      if (op.words[0] == "commit") op.pending = pending;

    // the rest of the setup inside one tick
    while (cycle_ % TICK_CYCLES != 50) step();
    state.tokens = c.burst;
    state.stamp = tick();
    state.sessions = model_.tenant_state(tenant).sessions;
    host(host_state_write(tenant, state));
  }
  const uint32_t setup_tick = tick();

  // live ways, then source tokens taken by openers of another bucket that close again
  int admissions = 0;
  if (ways_live && !commit) {
    map_pair(counted_ways & 1);
    admit_key(way_key[0], slot_way[0], "way 0 key");
    admissions++;
  }
  if (ways_live & 2) {
    map_pair(counted_ways & 2);
    admit_key(way_key[1], slot_way[1], "way 1 key");
    admissions++;
  }
  if (ways_live == 2) close_key(way_key[0], "way 0 key");
  int source_tokens = r.value("source_tokens", burst);
  int burns = ways_live == 0 && source_tokens == burst ? 0 : burst - source_tokens - admissions;
  if (burns < 0) {
    error("setup: %d live ways leave the source at most %d tokens, the case starts with %d",
          __builtin_popcount(ways_live), burst - admissions, source_tokens);
    return;
  }
  for (int i = 0; i < burns; i++) {
    int other_a = r.bucket_a ^ 0x555, other_b = r.bucket_b ^ 0xAAA;
    ConnKey burn = new_key(other_a, other_b, pairs ? BURN_PORT : -1);
    admit_key(burn, slot_number(0, other_a, 0), "source opener");
    close_key(burn, "source opener");
  }
  if (errors_) return;

  // a held verify read for every close
  hold_reads_ = true;
  recording_ = true;
  for (auto& op : ops) {
    if (op.words[0] != "close") continue;
    int way = int(number(op.words.at(1)));
    if (!((ways_live >> way) & 1)) {
      error("line %d: close of way %d, which is not live at the start", op.line, way);
      return;
    }
    trace_.clear();
    op.port = 0;
    op.seq = seq_[0] & 127;
    push(0, descriptor_of(way_key[way], "fin", vlan));
    if (!settle()) error("setup: FIN for line %d did not settle", op.line);
    for (const auto& issue : trace_)
      if (issue.kind == ISSUE_FIRST_PASS) op.pending = issue.pending;
    if (op.pending < 0 || !parked_.count(op.pending)) {
      error("setup: FIN for line %d holds no verify read", op.line);
      return;
    }
  }

  // the case's limits and start state
  c.burst = 16 * burst;
  c.session_limit = r.value("session_limit", 1);
  c.source_session_limit = r.value("source_session_limit", 1);
  host(host_config_write(tenant, c));
  state.tokens = 16 * r.value("tenant_tokens", burst);
  state.stamp = tick();
  state.sessions = model_.tenant_state(tenant).sessions;
  host(host_state_write(tenant, state));
  host(host_global_write(REG_GLOBAL_LIMIT, r.value("global_limit", 1) + r.fillers));
  if (pairs) {
    map_pair(!pair_keys.empty());
    if (mapped) host(host_quota_write(PAIR_CLASS, uint32_t(r.value("pair_quota", 1))));
    if (model_.service_count(PAIR_INDEX) != uint32_t(r.value("pair_count", 0))) {
      error("setup: pair count %u, the case starts at %d", model_.service_count(PAIR_INDEX), r.value("pair_count", 0));
      return;
    }
  }

  // the pair's old place, where the setup put it, and the next of its places that is free
  int old_table = -1, new_table = -1;
  if (mapped) {
    old_table = place_.find(pair.pack());
    for (int step = 1; step < SERVICE_TABLES && new_table < 0; step++) {
      int table = (old_table + step) % SERVICE_TABLES;
      if (!place_.entry(table, pair_set(pair.pack(), table)).valid) new_table = table;
    }
  }

  // host writes of the pair, the two of a move as the placement routine gives them
  if (host_writes && (!mapped || new_table < 0))
    throw std::runtime_error("a host write needs the pair in the map at the start and a free place for it");
  Placement move;
  for (auto& op : ops) {
    if (op.words[0] == "quota_write") {
      op.request = host_quota_write(PAIR_CLASS, uint32_t(number(op.words.at(1))));
    } else if (op.host) {
      bool write_new = op.words[0] == "service_write";
      if (op.words.at(1) != (write_new ? "new" : "old"))
        throw std::runtime_error("a move writes its new place and clears its old one");
      if (!move.ok) {
        move = place_.move(pair.pack(), new_table);
        pair_moves_ += move.moves;
      }
      if (!move.ok || move.writes.size() != 2) throw std::runtime_error("the placement routine refused the move");
      op.request = move.writes[write_new ? 0 : 1].request();
    }
  }
  const SourceEntry* source = model_.find_source(tenant, peer);
  if (tick() != setup_tick) {
    error("setup: crossed a tick boundary (ticks %u to %u)", setup_tick, tick());
    return;
  }
  if (source && source->stamp != setup_tick) {
    error("setup: the source was last refilled in tick %u, not in the case's tick %u", source->stamp, setup_tick);
    return;
  }

  // the slot of operation 0
  uint64_t base = 0;
  if (tenant_step) {
    for (const auto& op : ops)
      if (op.words[0] == "tenant_step") base = step_slot - op.slot;
  } else if (ops[0].tick == 0) {
    base = slot_of(cycle_) + 10;
  } else {
    uint64_t start = (uint64_t(setup_tick) + ops[0].tick) * TICK_CYCLES + 50;
    while (start < cycle_ + 20) start += TICK_CYCLES;
    base = slot_of(start);
  }
  if (push_cycle(base) < cycle_ + 2) {
    error("setup overran the planned start by %llu cycles", (unsigned long long)(cycle_ + 2 - push_cycle(base)));
    return;
  }

  // A returned read or a host request is presented from cycle A of the slot in which it is to
  // issue, and a descriptor pushed in cycle A of the slot before, so that it is in its head by
  // then. The openers take the two network-side ports in turn, because one head issues at most
  // every other slot and the side is part of the pair key.
  trace_.clear();
  line_ = ops[0].line;
  uint64_t end = base + ops.back().slot + skew;
  for (const auto& op : ops) end = std::max(end, base + op.due);
  int openers = 0;
  while (cycle_ <= b_cycle(end)) {
    for (auto& op : ops) {
      uint64_t late = &op == &ops.back() ? uint64_t(skew) : 0;
      uint64_t slot = base + op.slot + late;
      if ((op.words[0] == "opener" ? push_cycle(slot) : a_cycle(slot)) != cycle_) continue;
      if (op.words[0] == "opener") {
        int port = 2 * (openers++ & 1);
        if (!fifo_[port].empty()) error("line %d: descriptor FIFO not empty", op.line);
        op.port = port;
        op.seq = seq_[port] & 127;
        push(port, descriptor_of(keys.at(op.words[1]), "syn", vlan));
      } else if (op.words[0] == "close" || op.words[0] == "commit") {
        reads_.push_back({cycle_, op.pending, parked_[op.pending]});
        parked_.erase(op.pending);
      } else if (op.host) {
        op.label = next_label_++;
        host_queue_.push_back(op.request);
        host_queue_labels_.push_back(op.label);
      }
    }
    step();
    for (auto& op : ops) {
      const Pending& held = model_.pending(op.pending < 0 ? 0 : op.pending);
      if (op.words[0] == "commit" && held.busy && held.kind == PENDING_EXPIRY) op.stale = held.stale;
    }
  }
  hold_reads_ = false;
  for (auto& read : parked_) reads_.push_back({cycle_, read.first, read.second});
  parked_.clear();
  if (!settle(20000)) error("the operations did not settle");

  // each operation at its planned slot and tick, nothing else in between
  for (size_t i = 0; i < trace_.size(); i++) {
    const Issue& issue = trace_[i];
    for (auto& op : ops) {
      if (op.seen) continue;
      bool match = false;
      const std::string& kind = op.words[0];
      if (kind == "opener" && issue.kind == ISSUE_FIRST_PASS) {
        Descriptor d = Descriptor::unpack(issue.payload);
        match = d.port == op.port && d.seq == op.seq;
      } else if (kind == "close" && issue.kind == ISSUE_SECOND_PASS) {
        match = issue.pending == op.pending;
      } else if (kind == "commit" && issue.kind == ISSUE_COMMIT) {
        match = issue.pending == op.pending;
      } else if (kind == "tenant_step" && issue.kind == ISSUE_SCANNER) {
        ScanStep s = ScanStep::unpack(issue.payload);
        match = s.walk == 2 && s.index == tenant;
      } else if (op.host && issue.kind == ISSUE_HOST) {
        match = HostRequest::unpack(issue.payload).pack() == op.request.pack();
      }
      if (match) {
        op.seen = true;
        op.issued = issue.slot;
        op.trace_index = i;
        break;
      }
    }
  }
  for (const auto& op : ops) {
    line_ = op.line;
    if (!op.seen) {
      error("line %d: %s never issued", op.line, op.words[0].c_str());
    } else if (op.issued != base + op.due) {
      error("line %d: %s issued at slot %lld of the case, not %d", op.line, op.words[0].c_str(),
            (long long)(op.issued - base), op.due);
    } else if (uint32_t(trace_[op.trace_index].tick) != ((setup_tick + op.tick) & STAMP_MASK)) {
      error("line %d: %s issued in tick %d, not %u", op.line, op.words[0].c_str(), trace_[op.trace_index].tick,
            setup_tick + op.tick);
    }
  }
  for (const auto& issue : trace_) {
    if (issue.slot < base || issue.slot > end) continue;
    bool planned = false;
    for (const auto& op : ops) planned = planned || (op.seen && op.issued == issue.slot);
    if (!planned)
      error("unplanned issue of kind %d at slot %lld of the case", issue.kind, (long long)(issue.slot - base));
  }
  if (errors_) return;

  // outcomes on the core's outputs and in the model
  for (const auto& words : checks) {
    line_ = int(number(words[0]));
    if (words[1] == "expect" && words.at(3) == "issued") {
      continue;  // checked with the trace above
    } else if (words[1] == "expect") {
      int slot = int(number(words[2]));
      std::string want = join(words, 3), got = "unknown";
      auto op = std::find_if(ops.begin(), ops.end(), [&](const PipelineOp& o) { return o.slot == slot; });
      if (op == ops.end()) throw std::runtime_error("no operation in that slot");
      const Issue& issue = trace_[op->trace_index];
      if (op->words[0] == "opener") {
        // an admission writes its way, and a match reads it for the verify
        auto verdict = rtl_verdicts_.find({op->port, op->seq});
        if (verdict != rtl_verdicts_.end() && verdict->second && issue.out.has_sdram) {
          int way = -1;
          for (int w = 0; w < 2; w++)
            if (issue.out.sdram.slot == slot_way[w]) way = w;
          got = issue.out.sdram.write ? "admitted " : "matched ";
          got += way < 0 ? "elsewhere" : std::to_string(way);
        } else if (verdict != rtl_verdicts_.end() && verdict->second) {
          got = "forwarded without a request";
        } else if (verdict != rtl_verdicts_.end()) {
          auto reason = rtl_reasons_.find({op->port, op->seq});
          got = "deny " + (reason == rtl_reasons_.end() ? std::string("?") : std::to_string(reason->second));
        } else {
          got = "no verdict";
        }
      } else if (op->words[0] == "close") {
        if (issue.out.restart) got = "restarted";
        else if (issue.live_after + 1 == issue.live_before) got = "closed";
        else got = "no close";
      } else if (op->words[0] == "commit") {
        // A stale commit drops its read, where the pipeline model restarts it. Neither writes.
        if (issue.live_after + 1 == issue.live_before) got = "expired";
        else got = op->stale ? "restarted" : "no expiry";
      } else if (op->words[0] == "tenant_step") {
        got = "refilled";
      } else if (op->host) {
        auto result = rtl_results_.find(op->label);
        got = result == rtl_results_.end() ? "no host result" : result->second.done ? "written" : "not done";
      }
      if (got != want) error("expect %d: the core gave %s, the case wants %s", slot, got.c_str(), want.c_str());
    } else if (words[1] == "final") {
      const std::string& what = words[2];
      if (what == "ways") {
        for (int w = 0; w < 2; w++) {
          int live = model_.entry(slot_way[w]).state != ENTRY_FREE;
          if (live != int(number(words.at(3 + w))))
            error("final way %d is %s, the case wants %s", w, live ? "live" : "free", words[3 + w].c_str());
        }
      } else if (what == "live") {
        uint32_t want = uint32_t(number(words[3])) + r.fillers;
        uint32_t gray = top_->live_entries_gray, live = 0;
        for (; gray; gray >>= 1) live ^= gray;
        if (model_.live() != want || live != want)
          error("final live: model %u, core %u, the case wants %u with %d fillers", model_.live(), live, want,
                r.fillers);
      } else if (what == "pair") {
        // final pair count N, in the model and read from the core
        if (!pairs || words.at(3) != "count") throw std::runtime_error("final pair count needs a pair in the case");
        uint32_t want = uint32_t(number(words.at(4)));
        uint32_t model = model_.service_count(PAIR_INDEX), core = service_read(PAIR_INDEX);
        if (model != want || core != want)
          error("final pair count: model %u, core %u, the case wants %u", model, core, want);
      } else if (what == "counted") {
        // each way live with a record that the core wrote counted against the pair
        if (!pairs) throw std::runtime_error("final counted needs a pair in the case");
        for (int w = 0; w < 2; w++) {
          bool live = model_.entry(slot_way[w]).state != ENTRY_FREE;
          int service = KeyRecord::unpack(memory_[slot_way[w]]).service;
          int counted = live && service == (SERVICE_COUNTED | PAIR_INDEX);
          if (counted != int(number(words.at(3 + w))))
            error("final way %d is %scounted (record service field %03x), the case wants %s", w, counted ? "" : "not ",
                  service, words[3 + w].c_str());
        }
      } else if (what == "quota") {
        // the core has no read of a quota or a map entry, so these are the model's, which has
        // matched every output of the core
        if (!pairs) throw std::runtime_error("final quota needs a pair in the case");
        uint32_t want = uint32_t(number(words.at(3)));
        if (model_.quota(PAIR_CLASS) != want)
          error("final quota of class %d is %u, the case wants %u", PAIR_CLASS, model_.quota(PAIR_CLASS), want);
      } else if (what == "map") {
        if (old_table < 0 || new_table < 0)
          throw std::runtime_error("final map needs the pair in the map at the start");
        const int tables[2] = {old_table, new_table};
        const char* names[2] = {"old", "new"};
        for (int k = 0; k < 2; k++) {
          const ServiceEntry& entry = model_.service_entry(tables[k], pair_set(pair.pack(), tables[k]));
          bool named = entry.valid && entry.pair == PAIR_INDEX && entry.quota_class == PAIR_CLASS;
          if (entry.valid != bool(number(words.at(3 + k))) || (entry.valid && !named))
            error("final map: the %s place (table %d) is %s, the case wants %s", names[k], tables[k],
                  !entry.valid ? "invalid" : named ? "valid" : "another pair's", words[3 + k].c_str());
        }
      } else if (what == "tenant" || what == "source") {
        uint32_t sessions, tokens, stamp;
        if (what == "tenant") {
          sessions = model_.tenant_state(tenant).sessions;
          tokens = model_.tenant_state(tenant).tokens;
          stamp = model_.tenant_state(tenant).stamp;
          host(host_snapshot(tenant));
          auto counters = model_.tenant_counters(tenant);
          if (counters.admitted - counters.expired != sessions)
            error("final tenant: admitted less expired is %llu, sessions %u",
                  (unsigned long long)(counters.admitted - counters.expired), sessions);
        } else {
          const SourceEntry* s = model_.find_source(tenant, peer);
          sessions = s ? s->sessions : 0;
          tokens = s ? s->tokens : 16 * burst;
          stamp = s ? s->stamp : ~0u;
        }
        for (size_t i = 3; i + 1 < words.size(); i += 2) {
          uint32_t want = uint32_t(number(words[i + 1])), got;
          if (words[i] == "sessions") got = sessions;
          else if (words[i] == "tokens") got = tokens, want *= 16;
          else if (words[i] == "stamp") got = stamp, want = (want + setup_tick) & STAMP_MASK;
          else throw std::runtime_error("unknown field " + words[i]);
          if (got != want)
            error("final %s %s is %u, the case wants %u", what.c_str(), words[i].c_str(), got, want);
        }
      } else {
        throw std::runtime_error("unknown final check " + what);
      }
    } else {
      throw std::runtime_error("unknown pipeline line " + words[1]);
    }
  }
  recording_ = false;
}

void Bench::replay_case(const std::string& path) {
  std::ifstream in(path);
  if (!in) {
    error("cannot open %s", path.c_str());
    return;
  }
  Replay r;
  std::vector<std::vector<std::string>> lines;
  std::string text;
  int number_of_line = 0;
  bool found = false;
  while (std::getline(in, text)) {
    number_of_line++;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream stream(text);
    std::vector<std::string> words{std::to_string(number_of_line)};
    for (std::string word; stream >> word;) words.push_back(word);
    if (words.size() == 1) continue;
    if (words[1] == "model") r.model = words.at(2);
    else if (words[1] == "found") found = true;
    else if (words[1] == "config") r.config[words.at(2)].assign(words.begin() + 3, words.end());
    else lines.push_back(words);
  }
  try {
    if (!found) throw std::runtime_error("no found line");
    if (r.model == "table") replay_table(r, lines);
    else if (r.model == "pipeline") replay_pipeline(r, lines);
    else throw std::runtime_error("model must be table or pipeline");
  } catch (const std::exception& problem) {
    error("%s", problem.what());
  }
  if (errors_ == 0) {
    idle();
    try {
      if (!model_failed_) model_.check_all();
    } catch (const Violation& violation) {
      error("model recount: %s", violation.what());
    }
  }
}

}  // namespace tb
