// Core testbench: case files, protocol model replays and rate runs on the core RTL
#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <set>
#include <sstream>

#include "Vcore__Dpi.h"
#include "bench.hpp"
#ifdef TB_RAM_COLLISIONS
#include "verilated_syms.h"
#endif

namespace tb {

namespace {

template <typename Words>
Wide wide_of(const Words& words, int count) {
  Wide wide;
  for (int i = 0; i < count; i++) wide.set(32 * i, 32, words[i]);
  return wide;
}

template <typename Words>
void copy_to(Words& words, const Wide& wide, int count) {
  for (int i = 0; i < count; i++) words[i] = uint32_t(wide.get(32 * i, 32));
}

}  // namespace

uint32_t address(const std::string& text) {
  unsigned a, b, c, d;
  if (sscanf(text.c_str(), "%u.%u.%u.%u", &a, &b, &c, &d) != 4) throw std::runtime_error("bad address " + text);
  return a << 24 | b << 16 | c << 8 | d;
}

uint64_t number(const std::string& text) { return std::stoull(text, nullptr, 0); }

void LatencyFigures::add(uint64_t cycles) {
  count++;
  total += cycles;
  worst = std::max(worst, cycles);
  if (histogram.size() <= cycles) histogram.resize(cycles + 1);
  histogram[cycles]++;
}

uint64_t LatencyFigures::percentile(double fraction) const {
  uint64_t seen = 0;
  for (size_t i = 0; i < histogram.size(); i++) {
    seen += histogram[i];
    if (seen >= fraction * count) return i;
  }
  return worst;
}

Bench* current = nullptr;

#ifdef TB_RAM_COLLISIONS
// The collision build counts in the core only the total. The ports of every block RAM are
// public in it, so the testbench counts the reads at the edge of a write for each RAM as well.
namespace {

struct RamPorts {
  std::string name;
  const VerilatedVar* write_en;
  const VerilatedVar* read_en;
  const VerilatedVar* write_address;
  const VerilatedVar* read_address;
};

uint32_t value_of(const VerilatedVar* var) {
  switch (var->vltype()) {
    case VLVT_UINT8: return *static_cast<const uint8_t*>(var->datap());
    case VLVT_UINT16: return *static_cast<const uint16_t*>(var->datap());
    case VLVT_UINT32: return *static_cast<const uint32_t*>(var->datap());
    default: throw std::runtime_error("RAM port of unexpected width");
  }
}

std::vector<RamPorts> ram_ports;
std::map<std::string, unsigned long long> ram_counts;

void find_rams(VerilatedContext* context) {
  ram_ports.clear();
  for (const auto& scope : *context->scopeNameMap()) {
    const VerilatedScope* s = scope.second;
    RamPorts ram{s->name(), s->varFind("write_en"), s->varFind("read_en"), s->varFind("write_address"),
                 s->varFind("read_address")};
    if (ram.write_en && ram.read_en && ram.write_address && ram.read_address) ram_ports.push_back(ram);
  }
  if (ram_ports.empty()) throw std::runtime_error("no block RAM ports in the collision build");
}

void count_collisions() {
  for (const auto& ram : ram_ports)
    if (value_of(ram.read_en) && value_of(ram.write_en) && value_of(ram.write_address) == value_of(ram.read_address))
      ram_counts[ram.name]++;
}

}  // namespace
#endif

// peers named @0, @1, ... by set_pair, all with the candidate source sets of @0
static std::vector<uint32_t> named_peers;
static uint32_t named_sets = 0;

static uint32_t peer_address(const std::string& text) {
  if (text.empty() || text[0] != '@') return address(text);
  size_t index = std::stoul(text.substr(1));
  if (index >= named_peers.size()) throw std::runtime_error("no peer " + text + " from set_pair");
  return named_peers[index];
}

Bench::Bench(const std::string& name)
    : name_(name), context_(new VerilatedContext), memory_(SLOTS), random_(1) {
  top_.reset(new Vcore(context_.get(), "core"));
#ifdef TB_RAM_COLLISIONS
  find_rams(context_.get());
#endif
  // the core chapter frees an idle source with full tokens at its last decrement
  model_.free_source_on_decrement = true;
  current = this;
  named_peers.clear();
  reset();
}

Bench::~Bench() {
  top_->final();
  current = nullptr;
}

void Bench::error(const char* pattern, ...) {
  char text[600];
  va_list args;
  va_start(args, pattern);
  vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  errors_++;
  if (errors_ <= 20) printf("  %s:%d cycle %llu: %s\n", name_.c_str(), line_, (unsigned long long)cycle_, text);
}

std::string Bench::summary() const {
  char text[300];
  snprintf(text, sizeof text,
           "%llu issues, %llu verdicts, %llu SDRAM requests, %llu denials, %llu host results compared, "
           "%llu admitted, %llu freed, %llu restarts, %llu verify failures, %d pending at most",
           (unsigned long long)issues_, (unsigned long long)compared_[0], (unsigned long long)compared_[1],
           (unsigned long long)compared_[2], (unsigned long long)compared_[3],
           (unsigned long long)model_.counters.admissions,
           (unsigned long long)(model_.counters.expiries + model_.counters.closes + model_.counters.deletes +
                                model_.counters.flush_frees),
           (unsigned long long)model_.counters.restarts,
           (unsigned long long)model_.counters.verify_failures, max_pending_);
  std::string line = text;
  if (pair_reads_done_) line += ", " + std::to_string(pair_reads_done_) + " pair counts read";
  return line;
}

// issue trace from the core
void Bench::on_issue(int kind, int pending, int tick, const svBitVecVal* payload) {
  issues_++;
  if (b_parity_ < 0) b_parity_ = int(cycle_ & 1);
  else if (int(cycle_ & 1) != b_parity_) error("issue in cycle A of a slot");
  uint64_t slot = slot_of(cycle_);
  Wide wide = wide_of(payload, 8);
  bool restart = (kind == ISSUE_FIRST_PASS || kind == ISSUE_DELETE) && pending >= 0 && pending < PENDING_ENTRIES &&
                 model_.pending(pending).busy;
  schedule_issue(kind, pending, wide, slot, restart);
  if (kind == ISSUE_FIRST_PASS) {
    Descriptor d = Descriptor::unpack(wide);
    // A restart issues its descriptor again, so only the oldest unissued one of the port is a
    // take from the head, which moves the round robin.
    auto& unissued = unissued_[d.port & 3];
    if (!unissued.empty() && unissued.front() == d.seq) {
      unissued.pop_front();
      next_port_ = (d.port + 1) & 3;
    }
    for (auto& burst : bursts_) {
      auto key = std::make_pair(d.port, d.seq);
      for (auto& f : burst.frames)
        if (f == key && !burst.issued.count(key)) burst.issued[key] = slot;
    }
  }
  if (model_failed_) return;
  Outputs out;
  uint32_t live_before = model_.live();
  uint64_t source_frees_before = source_frees();
  try {
    out = model_.issue(kind, pending, uint32_t(tick), wide);
  } catch (const Violation& violation) {
    error("model: %s (issue kind %d, pending %d)", violation.what(), kind, pending);
    model_failed_ = true;
    return;
  }
  max_pending_ = std::max(max_pending_, model_.pending_in_use());

  // A source step is foreseen to free from the step before it. Its probe issues eight slots
  // ahead of it, and ARB takes no descriptor in between, so frames pushed four slots before the
  // step issue right behind it. The steps' spacing is taken from the last two, because the
  // probe waits for the step ahead of it as well as for SCAN_GAP.
  if (kind == ISSUE_SCANNER && ScanStep::unpack(wide).walk == 1) {
    if (source_step_slot_ && slot > source_step_slot_) source_step_spacing_ = slot - source_step_slot_;
    source_step_slot_ = slot;
  }
  if (armed_.on && armed_.source && !armed_.cycle && kind == ISSUE_SCANNER) {
    ScanStep next = ScanStep::unpack(wide);
    next.index++;
    // the first step of a walk has no step before it to measure from
    uint64_t spacing = source_step_spacing_;
    if (spacing <= 8 || spacing > model_.scan_gap() + 64) spacing = model_.scan_gap() + 9;
    if (next.walk == 1 && next.index < SOURCE_ENTRIES && model_.source_entry(next.index).valid &&
        model_.source_entry(next.index).sessions == 0 && frees(ISSUE_SCANNER, pending, next.pack(), true)) {
      armed_.cycle = a_cycle(slot + spacing - 4 + skew);
      armed_.by = "the probe window of the walk step on source entry " + std::to_string(next.index);
    }
  }
  if (recording_)
    trace_.push_back({cycle_, slot, kind, pending, tick, wide, out, live_before, model_.live(), source_frees_before,
                      source_frees()});
  if (kind == ISSUE_SCANNER && wide.bit(21)) {
    if (!flush_step_first_) flush_step_first_ = cycle_;
    flush_step_last_ = cycle_;
  }
  if (kind == ISSUE_SECOND_PASS || kind == ISSUE_COMMIT) {
    auto presented = response_presented_.find(pending);
    if (presented != response_presented_.end()) {
      if (cycle_ - presented->second > response_wait_worst_) {
        response_wait_worst_ = cycle_ - presented->second;
        response_wait_cycle_ = cycle_;
      }
      response_presented_.erase(presented);
    }
  } else {
    for (const auto& presented : response_presented_)
      if (presented.second < cycle_) {
        overtaken_[kind & 7]++;
        break;
      }
  }
  if (out.has_verdict) verdicts_.push_back(out.verdict);
  if (out.has_sdram) requests_.push_back(out.sdram);
  if (out.has_denial) denials_.push_back(out.denial);
  if (out.has_host) results_.push_back(out.host);
}

void Bench::compare_outputs() {
  if (top_->verdict_valid) {
    Verdict got = Verdict::unpack(wide_of(std::vector<uint32_t>{top_->verdict}, 1));
    if (verdicts_.empty()) {
      error("core sent verdict port %d seq %d %s that the model did not", got.port, got.seq,
            got.forward ? "forward" : "drop");
    } else {
      Verdict want = verdicts_.front();
      verdicts_.pop_front();
      if (!(got == want))
        error("verdict port %d seq %d %s, model port %d seq %d %s", got.port, got.seq,
              got.forward ? "forward" : "drop", want.port, want.seq, want.forward ? "forward" : "drop");
      compared_[0]++;
    }
    rtl_verdicts_[{got.port, got.seq}] = got.forward;
    if (!got.forward && top_->log_valid)
      rtl_reasons_[{got.port, got.seq}] = DenialRecord::unpack(wide_of(top_->log_record, 4)).reason;
    if (measure_latency_) {
      latency_.add(cycle_ - taken_cycle_[got.port][got.seq]);
      frame_worst_ = std::max(frame_worst_, cycle_ - arrival_cycle_[got.port][got.seq]);
    }
  }

  if (top_->sdram_request_valid) {
    Wide bits = wide_of(top_->sdram_request, 5);
    SdramRequest got = SdramRequest::unpack(bits);
    if (requests_.empty()) {
      error("core sent SDRAM %s of slot %d that the model did not", got.write ? "write" : "read", got.slot);
    } else {
      SdramRequest want = requests_.front();
      requests_.pop_front();
      bool same = got.write == want.write && got.slot == want.slot &&
                  (got.write ? got.data == want.data : got.tag == want.tag);
      if (!same)
        error("SDRAM %s slot %d tag %d data %s, model %s slot %d tag %d data %s", got.write ? "write" : "read",
              got.slot, got.tag, got.data.pack().hex(128).c_str(), want.write ? "write" : "read", want.slot,
              want.tag, want.data.pack().hex(128).c_str());
      compared_[1]++;
    }
    schedule_read(got);
  }

  if (top_->log_valid) {
    DenialRecord got = DenialRecord::unpack(wide_of(top_->log_record, 4));
    if (denials_.empty()) {
      error("core logged a denial (reason %d, tenant %d) that the model did not", got.reason, got.tenant);
    } else {
      DenialRecord want = denials_.front();
      denials_.pop_front();
      if (!(got == want))
        error("denial %s, model %s", got.pack().hex(128).c_str(), want.pack().hex(128).c_str());
      compared_[2]++;
    }
  }

  if (top_->host_result_valid) {
    host_answered_++;
    HostResult got = HostResult::unpack(wide_of(top_->host_result, 5));
    if (host_labels_.empty()) {
      error("host result with no host request outstanding");
    } else {
      if (host_labels_.front() >= 0) rtl_results_[host_labels_.front()] = got;
      last_result_ = got;
      host_labels_.pop_front();
    }
    if (results_.empty()) {
      error("core sent a host result that the model did not");
    } else {
      HostResult want = results_.front();
      results_.pop_front();
      if (!(got == want))
        error("host result %s, model %s", got.pack().hex(146).c_str(), want.pack().hex(146).c_str());
      compared_[3]++;
    }
  }
}

void Bench::schedule_read(const SdramRequest& request) {
  Wide data = request.data.pack();
  if (request.write) rtl_writes_++;
  else rtl_reads_++;
  if (sdram_mode_ == SDRAM_HOLD) {
    held_.push_back({request.write, request.slot, request.tag, data});
    return;
  }
  if (request.write) {
    memory_[request.slot] = data;
    return;
  }
  if (hold_slots_.count(request.slot)) {
    hold_slots_.erase(request.slot);
    parked_slot_[request.slot] = {request.tag, memory_[request.slot]};
    return;
  }
  if (hold_reads_) {
    parked_[request.tag] = memory_[request.slot];
    return;
  }
  uint64_t due;
  if (sdram_mode_ == SDRAM_RATE) {
    std::uniform_real_distribution<double> latency(latency_ns_min_, latency_ns_max_);
    due = cycle_ + uint64_t(latency(random_) * 75e-3 + 0.999);
  } else {
    std::uniform_int_distribution<int> latency(latency_min_, latency_max_);
    due = cycle_ + latency(random_);
  }
  reads_.push_back({due, request.tag, memory_[request.slot]});
}

// one core clock: drive, sample, rising edge, consume
void Bench::step() {
  top_->clk = 0;

  // one reply a cycle, the oldest that is due
  int reply = -1;
  bool dripping = hold_ && drip_spacing_ && cycle_ >= drip_next_;
  if ((!hold_ || dripping) && !(sdram_mode_ == SDRAM_RATE && in_refresh()))
    for (size_t i = 0; i < reads_.size(); i++)
      if (reads_[i].due <= cycle_ && (reply < 0 || reads_[i].due < reads_[reply].due)) reply = int(i);
  if (dripping && reply >= 0) drip_next_ += 2 * uint64_t(drip_spacing_);
  schedule_cycle();

  // spacing 1 after a free: the frames go in with the freeing pass's reply
  if (armed_.on && !armed_.pushed && !model_failed_) {
    if (reply >= 0 && !armed_.cycle) {
      int tag = reads_[reply].tag;
      const Pending& held = model_.pending(tag);
      int kind = held.kind == PENDING_LOOKUP || held.kind == PENDING_DELETE ? ISSUE_SECOND_PASS : ISSUE_COMMIT;
      if (held.busy && frees(kind, tag, reads_[reply].data, armed_.source)) {
        armed_.cycle = cycle_ + 2 * uint64_t(skew);
        armed_.by = "the SDRAM reply of pending entry " + std::to_string(tag);
      }
    }
    if (!armed_.pushed && armed_.cycle && cycle_ >= armed_.cycle) fire_armed(armed_.by.c_str());
  }

  uint8_t empty = 0;
  for (int p = 0; p < 4; p++) {
    if (fifo_[p].empty())
      empty |= 1 << p;
    else
      copy_to(top_->desc_data[p], fifo_[p].front().pack(), 5);
  }
  top_->desc_empty = empty;
  top_->host_valid = !host_queue_.empty();
  if (!host_queue_.empty()) copy_to(top_->host_request, host_queue_.front().pack(), 6);
  top_->sdram_response_valid = reply >= 0;
  if (reply >= 0) {
    Wide response = reads_[reply].data;
    response.set(128, 5, reads_[reply].tag);
    copy_to(top_->sdram_response, response, 5);
    response_presented_[reads_[reply].tag] = cycle_;
  }
  top_->verdict_space = verdict_space_;
  top_->sdram_request_space = request_space_;
  top_->log_space = log_space_;
  top_->sdram_ready = 1;
  top_->eval();
#ifdef TB_RAM_COLLISIONS
  count_collisions();
#endif

  uint8_t taken = top_->desc_read;
  bool host_taken = top_->host_valid && top_->host_ready;
  if (!top_->ready && (taken || host_taken))
    error("core took a %s before it was ready", taken ? "descriptor" : "host request");
  compare_outputs();

  uint64_t issued_before = issues_;
  top_->clk = 1;
  top_->eval();
  if (issues_ == issued_before && slots_known() && int(cycle_ & 1) == b_parity_)
    for (const auto& presented : response_presented_)
      if (presented.second < cycle_) {
        idle_waiting_++;
        break;
      }

  for (int p = 0; p < 4; p++)
    if ((taken >> p) & 1) {
      if (fifo_[p].empty())
        error("core read the empty descriptor FIFO of port %d", p);
      else {
        int seq = fifo_[p].front().seq & 127;
        taken_cycle_[p][seq] = cycle_;
        if (measure_latency_) fifo_wait_worst_ = std::max(fifo_wait_worst_, cycle_ - arrival_cycle_[p][seq]);
        fifo_[p].pop_front();
      }
    }
  if (host_taken) {
    host_labels_.push_back(host_queue_labels_.front());
    host_queue_.pop_front();
    host_queue_labels_.pop_front();
    host_sent_++;
  }
  if (reply >= 0) reads_.erase(reads_.begin() + reply);
  cycle_++;
}

void Bench::reset() {
  top_->rst = 1;
  for (int i = 0; i < 8; i++) {
    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
  }
  top_->rst = 0;
  cycle_ = 0;
  schedule_reset();
  for (int i = 0; i < RESET_LIMIT && !top_->ready; i++) step();
  if (!top_->ready) error("core not ready %d cycles after reset", RESET_LIMIT);
}

bool Bench::waiting() const {
  for (const auto& unissued : unissued_)
    if (!unissued.empty()) return true;
  return false;
}

bool Bench::quiet() const {
  if (waiting()) return false;
  // a held read keeps its pending entry, and a held delete its host result
  return host_queue_.empty() && host_sent_ == host_answered_ + delete_slots_.size() && reads_.empty() &&
         verdicts_.empty() && requests_.empty() && denials_.empty() && results_.empty() &&
         model_.pending_in_use() == int(parked_slot_.size());
}

// until nothing is left in flight, then a few cycles for the pipeline
void Bench::idle() {
  int cycles = 0;
  while (!quiet() && cycles < IDLE_LIMIT && !model_failed_) {
    step();
    cycles++;
  }
  if (!quiet() && !model_failed_) {
    error("still busy after %d cycles: %zu reads, %zu verdicts, %zu requests, %zu denials, %zu results owed, "
          "%d pending%s",
          IDLE_LIMIT, reads_.size(), verdicts_.size(), requests_.size(), denials_.size(), results_.size(),
          model_.pending_in_use(), hold_ ? ", SDRAM held" : "");
  }
  for (int i = 0; i < 16; i++) step();
  check_bursts();

  // live count on the status port, as a Gray code
  uint32_t gray = top_->live_entries_gray, live = 0;
  for (; gray; gray >>= 1) live ^= gray;
  if (!model_failed_ && live != model_.live()) error("live count %u on the status port, model %u", live, model_.live());
  read_pairs();
}

void Bench::host(const HostRequest& request) {
  host_queue_.push_back(request);
  host_queue_labels_.push_back(-1);
  int cycles = 0;
  while ((!host_queue_.empty() || host_sent_ != host_answered_) && cycles < IDLE_LIMIT) {
    step();
    cycles++;
  }
  if (cycles >= IDLE_LIMIT) error("host operation %d not answered", request.opcode);
}

int Bench::map_tenant(int tenant, uint32_t vlan) {
  MapHash hash = model_.seeds().map(false, vlan);
  MapEntry entry;
  entry.valid = true;
  entry.id = vlan;
  entry.tenant = tenant;
  for (int choice = 0; choice < 4; choice++) {
    int table = choice >> 1, set = table ? hash.set1 : hash.set0;
    if (!((map_used_[table][set] >> (choice & 1)) & 1)) {
      map_used_[table][set] |= 1 << (choice & 1);
      host(host_map_write(table, set, choice & 1, entry));
      vlan_of_[tenant] = vlan;
      return choice;
    }
  }
  throw std::runtime_error("no map place for VLAN " + std::to_string(vlan));
}

void Bench::check_bursts() {
  for (auto& burst : bursts_) {
    if (burst.issued.size() != burst.frames.size()) {
      error("burst of line %d: %zu of %zu frames issued", burst.line, burst.issued.size(), burst.frames.size());
      continue;
    }
    uint64_t first = burst.issued[burst.frames[0]];
    std::string offsets;
    bool planned = true;
    for (size_t i = 0; i < burst.frames.size(); i++) {
      uint64_t offset = burst.issued[burst.frames[i]] - first;
      offsets += " " + std::to_string(offset);
      planned = planned && offset == i;
    }
    if (!planned) error("burst of line %d issued at offsets%s, not in consecutive slots", burst.line, offsets.c_str());
  }
  bursts_.clear();
}

void Bench::push(int port, Descriptor d) {
  d.port = port;
  d.seq = seq_[port]++ & 127;
  fifo_[port].push_back(d);
  unissued_[port].push_back(d.seq);
  arrival_cycle_[port][d.seq] = cycle_;
  fifo_peak_[port] = std::max(fifo_peak_[port], fifo_[port].size());
  if (in_burst_) burst_.frames.push_back({port, d.seq});
}

// frame tcp|udp vlan V peer A [local A] [pport N] [lport N] [flags SAFRN] [close] [long] [port P]
Descriptor Bench::frame(const std::vector<std::string>& words, size_t first, int port) {
  Descriptor d;
  d.port = port;
  d.final_fcs = true;
  d.tuple.local_addr = 0x0A000001;
  d.tuple.peer_port = 1000;
  d.tuple.local_port = 80;
  for (size_t i = first; i < words.size(); i++) {
    const std::string& w = words[i];
    auto value = [&]() -> const std::string& {
      if (i + 1 >= words.size()) throw std::runtime_error("missing value after " + w);
      return words[++i];
    };
    if (w == "tcp" || w == "udp") {
      d.tuple.tcp = w == "tcp";
      d.cls = d.tuple.tcp ? CLASS_TCP : CLASS_UDP;
    } else if (w == "vlan") {
      d.sel_id = number(value());
    } else if (w == "peer") {
      d.tuple.peer_addr = peer_address(value());
    } else if (w == "local") {
      d.tuple.local_addr = address(value());
    } else if (w == "pport") {
      d.tuple.peer_port = number(value());
    } else if (w == "lport") {
      d.tuple.local_port = number(value());
    } else if (w == "flags") {
      for (char c : value()) {
        d.syn |= c == 'S';
        d.ack |= c == 'A';
        d.fin |= c == 'F';
        d.rst |= c == 'R';
        d.no_flags |= c == 'N';
      }
    } else if (w == "close") {
      d.close = true;
    } else if (w == "long") {
      d.final_fcs = false;
    } else if (w == "port") {
      d.port = number(value());
    } else if (w == "name") {
      frame_name_ = value();
    } else {
      throw std::runtime_error("unknown frame field " + w);
    }
  }
  return d;
}

// Case commands, one a line, '#' to the end of a line is a comment:
//   seeds N | conn_seed zero              seed words from a generator seeded N, or a zero connection seed
//   conn_seed W0 W1 W2 W3 W4              connection seed words, low word first
//   tenant T vlan V [FIELD VALUE]...      map, configuration and full tokens; fields enabled exempt rate
//                                         burst sessions source_rate source_burst source_sessions
//   tokens T N | global REG N             state write, or policy | limit | scan_gap | age_divider
//   latency MIN MAX | hold on|off         SDRAM read latency in core cycles, replies held or not
//   space verdict|sdram|log N             free places that the core sees in its output FIFOs
//   reset                                 core reset alone, then a host request in its first cycle
//   frame tcp|udp vlan V peer A [local A] [pport N] [lport N] [flags SAFRN] [close] [long] [port P]
//   filler [P]                            untracked frame
//   burst ... end                         frames issued in consecutive slots from the round-robin port
//   delete T FRAME-FIELDS | flush T | snapshot T
//   traffic COUNT SEED [GAP]              random frames of the mapped tenants, under GAP slots apart
//   wait N | idle | wait_live N | wait_flush | wait_age AGE FRAME-FIELDS      (N in slots)
//   expect|peek WHAT [T] [>=] N           model figure after idle (expect) or at once (peek): admitted
//                                         denied expired sessions T, live, reason R, restarts,
//                                         verify_failures, expiries, pending, max_pending, sources,
//                                         source_frees_decrement, source_frees_scanner
//   set_pair T COUNT                      COUNT more peers of tenant T, named @0 upwards, whose
//                                         sources all have the candidate sets of @0
//   after_free N[+] FRAME-FIELDS [+ FRAME-FIELDS]...
//                                         frames that issue in consecutive slots from N slots
//                                         after the slot of the next operation that frees a live
//                                         entry, with N+ also behind operations that ARB ranks
//                                         above descriptors
//   wait_sources N                        until the model holds N source entries
//   after_free source N[+] FRAME-FIELDS...
//                                         as after_free, from the next operation that frees a
//                                         source entry
//   wait_step T A [OFFSET]                until the source walk steps on the entry OFFSET places
//                                         after the one of source T A (OFFSET -1 is the step before)
//   release second|commit...              replies out again (hold off); the next issues must be
//                                         second passes and commits of these kinds, back to back
//   scan_spacing STEPS BUCKET SOURCE      the next STEPS scanner steps, each source step SOURCE
//                                         slots and every other step BUCKET slots after the one before
//   pair T net|host tcp|udp PORT INDEX CLASS
//                                         a service pair placed by the model's routine, its writes
//                                         sent as service map writes; unpair, reclass ... CLASS and
//                                         move_pair ... TABLE|next take the same key
//   pairs COUNT T SEED INDEX              COUNT random pairs of tenants T to T + 15 from INDEX on
//   quota CLASS VALUE | service_read INDEX [COUNT] | pair_reads on|off
//                                         after every idle each pair given out is read from the core
//                                         and compared with the model, unless turned off
//   FRAME-FIELDS ... name X               names the frame for the commands below
//   hold_read X... | delete_held X        the next read of X's entry is held (for a delete, the one
//                                         its delete pass makes, with the result owed until then)
//   age_out X... | flush_held T X...      the scanner at SCAN_GAP 1 (TCP opening entries ageing
//                                         once a walk, or the flush of T) until the tag reads of
//                                         every X are held
//   timed ... end                         lines "at ISSUE[/PRESENT] OPERATION", each presented in
//                                         cycle A of slot PRESENT (ISSUE when omitted) and checked to
//                                         issue in slot ISSUE of the block, nothing else in between:
//                                         frame FIELDS, read X (a held read), service_read INDEX
//                                         [COUNT], quota CLASS VALUE, or a placement of one write
//                                         (a list "at 0,20" gives one slot to each write)
//   expect verdict X forward|deny R | expect pair INDEX N | expect pair_moves [>=] N
//   expect tokens T [<=|>=] N             the model's tenant tokens in sixteenths, and the step
//   expect wait_max WALK [<=|>=] N        figures since schedule on: longest wait of a walk's
//   expect overdue|redone|seed_held N     steps (0 buckets, 1 sources, 2 tenants), steps overdue,
//                                         steps behind a redone probe, steps held by a seed rebuild
//   schedule on|off | seed_repeat COUNT [WORD] | write_repeat COUNT | wait_walk | walk_length [SLOTS]
//   drip SPACING START | wait_tick N | state T TOKENS STAMP|+N
//                                         scanner schedule commands, listed in schedule.cpp
void Bench::command(std::vector<std::string>& w) {
  const std::string& op = w[0];
  auto arg = [&](size_t i) -> const std::string& {
    if (i >= w.size()) throw std::runtime_error("missing argument to " + op);
    return w[i];
  };

  if (op == "seeds") {
    std::mt19937 seeds(uint32_t(number(arg(1))));
    for (int i = 0; i < 13; i++) {
      seed_words_[i] = seeds();
      host(host_seed_write(i, seed_words_[i]));
    }
  } else if (op == "conn_seed") {
    for (int i = 0; i < 5; i++) {
      uint32_t word = arg(1) == "zero" ? 0 : uint32_t(random_());
      if (w.size() == 6) word = uint32_t(number(w[1 + i]));
      seed_words_[i] = word;
      host(host_seed_write(i, word));
    }
  } else if (op == "tenant") {
    int tenant = int(number(arg(1)));
    TenantConfig c;
    c.enabled = true;
    c.rate = 1 << 17;
    c.burst = 1 << 16;
    c.session_limit = 1000;
    c.source_rate = 1 << 12;
    c.source_burst = 4095;
    c.source_session_limit = 100;
    uint32_t vlan = 0;
    for (size_t i = 2; i + 1 < w.size(); i += 2) {
      uint32_t v = uint32_t(number(w[i + 1]));
      if (w[i] == "vlan") vlan = v;
      else if (w[i] == "enabled") c.enabled = v;
      else if (w[i] == "exempt") c.host_exempt = v;
      else if (w[i] == "rate") c.rate = v;
      else if (w[i] == "burst") c.burst = v;
      else if (w[i] == "sessions") c.session_limit = v;
      else if (w[i] == "source_rate") c.source_rate = v;
      else if (w[i] == "source_burst") c.source_burst = v;
      else if (w[i] == "source_sessions") c.source_session_limit = v;
      else throw std::runtime_error("unknown tenant field " + w[i]);
    }
    if (!vlan_of_.count(tenant)) map_tenant(tenant, vlan);
    host(host_config_write(tenant, c));
    TenantState state;
    state.tokens = c.burst;
    state.stamp = tick();
    state.sessions = model_.tenant_state(tenant).sessions;
    host(host_state_write(tenant, state));
  } else if (op == "tokens") {
    int tenant = int(number(arg(1)));
    TenantState state;
    state.tokens = uint32_t(number(arg(2)));
    state.stamp = tick();
    state.sessions = model_.tenant_state(tenant).sessions;
    host(host_state_write(tenant, state));
  } else if (op == "global") {
    static const std::map<std::string, int> registers = {{"policy", REG_UNTRACKED_POLICY},
                                                         {"limit", REG_GLOBAL_LIMIT},
                                                         {"scan_gap", REG_SCAN_GAP},
                                                         {"age_divider", REG_AGE_DIVIDER}};
    auto it = registers.find(arg(1));
    if (it == registers.end()) throw std::runtime_error("unknown register " + arg(1));
    host(host_global_write(it->second, uint32_t(number(arg(2)))));
  } else if (op == "space") {
    int value = int(number(arg(2)));
    if (arg(1) == "verdict") verdict_space_ = value;
    else if (arg(1) == "sdram") request_space_ = value;
    else if (arg(1) == "log") log_space_ = value;
    else throw std::runtime_error("unknown space " + arg(1));
  } else if (op == "reset") {
    // Core reset alone: outputs in flight are lost, the FIFOs and the SDRAM keep their
    // contents, and a snapshot request waits at the host port from the first cycle.
    verdicts_.clear();
    requests_.clear();
    denials_.clear();
    results_.clear();
    reads_.clear();
    host_queue_.clear();
    host_queue_labels_.clear();
    host_labels_.clear();
    host_sent_ = host_answered_ = 0;
    bursts_.clear();
    vlan_of_.clear();
    for (auto& table : map_used_)
      for (auto& set : table) set = 0;
    model_ = Core();
    model_.free_source_on_decrement = true;
    model_failed_ = false;
    place_ = ServicePlace();
    pairs_used_.clear();
    names_.clear();
    hold_slots_.clear();
    parked_slot_.clear();
    delete_slots_.clear();
    armed_ = Armed();
    next_port_ = 0;
    source_step_slot_ = source_step_spacing_ = 0;
    // a descriptor in a head is lost with the core's state, those in the FIFOs wait
    for (int p = 0; p < 4; p++) {
      unissued_[p].clear();
      for (const auto& d : fifo_[p]) unissued_[p].push_back(d.seq);
    }
    top_->rst = 1;
    for (int i = 0; i < 4; i++) step();
    top_->rst = 0;
    cycle_ = 0;
    b_parity_ = -1;
    schedule_reset();
    host(host_snapshot(0));
    if (!top_->ready) error("core not ready after reset");
  } else if (op == "latency") {
    latency_min_ = int(number(arg(1)));
    latency_max_ = int(number(arg(2)));
  } else if (op == "hold") {
    hold_ = arg(1) == "on";
  } else if (op == "frame") {
    frame_name_.clear();
    Descriptor d = frame(w, 1, 0);
    int port = d.port;
    if (in_burst_) port = (next_port_ + burst_position_++) & 3;
    push(port, d);
    if (!frame_name_.empty()) {
      ConnKey key;
      key.tenant = model_.lookup_tenant(d.sel_vni, d.sel_id);
      key.tuple = d.tuple;
      names_[frame_name_] = {port, (seq_[port] - 1) & 127, key};
    }
  } else if (op == "filler") {
    Descriptor d;
    d.cls = CLASS_UNTRACKED;
    d.cause = CAUSE_NOT_TRACKABLE;
    d.final_fcs = true;
    int port = in_burst_ ? (next_port_ + burst_position_++) & 3 : int(number(arg(1)));
    push(port, d);
  } else if (op == "burst") {
    in_burst_ = true;
    burst_ = Burst();
    burst_.line = line_;
    burst_position_ = 0;
  } else if (op == "timed") {
    in_timed_ = true;
    timed_.clear();
  } else if (op == "at") {
    if (!in_timed_) throw std::runtime_error("at outside a timed block");
    timed_item(w);
  } else if (op == "end" && in_timed_) {
    in_timed_ = false;
    run_timed();
  } else if (op == "end") {
    in_burst_ = false;
    bursts_.push_back(burst_);
  } else if (op == "wait") {
    for (uint64_t i = number(arg(1)); i > 0; i--) step_slot();
  } else if (op == "idle") {
    idle();
  } else if (op == "snapshot") {
    host(host_snapshot(int(number(arg(1)))));
  } else if (op == "delete") {
    Descriptor d = frame(w, 2, 0);
    ConnKey key;
    key.tenant = int(number(arg(1)));
    key.tuple = d.tuple;
    host(host_delete(key));
  } else if (op == "flush") {
    host(host_flush(int(number(arg(1)))));
  } else if (op == "traffic") {
    // traffic COUNT SEED [GAP]: random frames of the mapped tenants over a small key space
    int count = int(number(arg(1)));
    std::mt19937_64 traffic(number(arg(2)));
    int gap = w.size() > 3 ? int(number(w[3])) : 4;
    std::vector<uint32_t> vlans;
    for (auto& t : vlan_of_) vlans.push_back(t.second);
    for (int i = 0; i < count; i++) {
      Descriptor d;
      bool tcp = traffic() % 3 != 0;
      d.cls = tcp ? CLASS_TCP : CLASS_UDP;
      d.final_fcs = traffic() % 4 != 0;
      d.sel_id = vlans[traffic() % vlans.size()];
      d.tuple.tcp = tcp;
      d.tuple.peer_addr = 0x0C000000 + uint32_t(traffic() % 12);
      d.tuple.local_addr = 0x0A000001 + uint32_t(traffic() % 2);
      d.tuple.peer_port = 2000 + traffic() % 3;
      d.tuple.local_port = 80;
      if (tcp) {
        switch (traffic() % 8) {
          case 0: case 1: d.syn = true; break;
          case 2: d.syn = d.fin = true; break;
          case 3: d.fin = d.ack = true; break;
          case 4: d.rst = true; break;
          case 5: d.no_flags = true; break;
          default: d.ack = true; break;
        }
        // the port sends a close message only for a long non-opener with FIN or RST
        d.close = !d.final_fcs && (d.fin || d.rst) && !tcp_opener(d) && traffic() % 2;
      }
      if (traffic() % 40 == 0) {
        d.cls = CLASS_UNTRACKED;
        d.cause = 1 + traffic() % 7;
      }
      push(int(traffic() % 4), d);
      for (int c = int(traffic() % gap); c > 0; c--) step_slot();
    }
  } else if (op == "wait_age") {
    // wait_age AGE FRAME-FIELDS: until the flow's entry reaches AGE
    int age = int(number(arg(1)));
    Descriptor d = frame(w, 2, 0);
    ConnKey key;
    key.tenant = model_.lookup_tenant(false, d.sel_id);
    key.tuple = d.tuple;
    int cycles = 0;
    for (; cycles < IDLE_LIMIT * 4; cycles++) {
      int slot = model_.live_slot(key);
      if (slot < 0 || model_.entry(slot).age >= age) break;
      step();
    }
    if (model_.live_slot(key) < 0) error("wait_age: the flow has no entry");
    else if (cycles >= IDLE_LIMIT * 4) error("wait_age: age %d not reached", age);
  } else if (op == "wait_live") {
    uint32_t live = uint32_t(number(arg(1)));
    int cycles = 0;
    for (; cycles < IDLE_LIMIT * 8 && model_.live() != live && !model_failed_; cycles++) step();
    if (model_.live() != live) error("wait_live: %u live entries, not %u", model_.live(), live);
  } else if (op == "set_pair") {
    // The source hash is linear over GF(2), so the peer bits are solved for the set pair
    // from a random start, as the replays solve connection keys.
    int tenant = int(number(arg(1)));
    int count = int(number(arg(2)));
    const Seeds& seeds = model_.seeds();
    auto sets = [&](uint32_t peer) {
      SourceHash hash = seeds.source(tenant, peer);
      return uint32_t(hash.set_a) | uint32_t(hash.set_b) << 10;
    };
    std::mt19937 pick(uint32_t(named_peers.size()) + 1);
    if (named_peers.empty()) {
      named_peers.push_back(pick());
      named_sets = sets(named_peers[0]);
      count--;
    }

    struct Basis {
      uint32_t vector, combination;
      int pivot;
    };
    std::vector<Basis> basis;
    uint32_t offset = sets(0);
    for (int i = 0; i < 32; i++) {
      uint32_t v = sets(1u << i) ^ offset, c = 1u << i;
      for (const auto& b : basis)
        if ((v >> b.pivot) & 1) {
          v ^= b.vector;
          c ^= b.combination;
        }
      if (!v) continue;
      int pivot = 31 - __builtin_clz(v);
      for (auto& b : basis)
        if ((b.vector >> pivot) & 1) {
          b.vector ^= v;
          b.combination ^= c;
        }
      basis.push_back({v, c, pivot});
    }

    for (int tries = 0; count > 0; tries++) {
      if (tries > 1000) throw std::runtime_error("set_pair: no peer of the set pair");
      uint32_t peer = pick();
      uint32_t residual = sets(peer) ^ named_sets;
      for (const auto& b : basis)
        if ((residual >> b.pivot) & 1) {
          residual ^= b.vector;
          peer ^= b.combination;
        }
      if (residual || sets(peer) != named_sets) continue;
      if (std::find(named_peers.begin(), named_peers.end(), peer) != named_peers.end()) continue;
      named_peers.push_back(peer);
      count--;
    }
  } else if (op == "after_free") {
    after_free(w);
  } else if (op == "wait_step") {
    // until the source walk steps on the entry OFFSET places after the source's own
    int tenant = int(number(arg(1)));
    const SourceEntry* entry = model_.find_source(tenant, peer_address(arg(2)));
    if (!entry) throw std::runtime_error("wait_step: source " + arg(2) + " has no entry");
    int offset = w.size() > 3 ? std::stoi(w[3]) : 0;
    int index = int(entry - &model_.source_entry(0)) + offset;
    bool recording = recording_, stepped = false;
    recording_ = true;
    trace_.clear();
    for (int cycles = 0; !stepped && cycles < IDLE_LIMIT * 4 && !model_failed_; cycles++) {
      step();
      for (const auto& issue : trace_)
        stepped = stepped || (issue.kind == ISSUE_SCANNER && issue.payload.get(16, 2) == 1 &&
                              int(issue.payload.get(0, 16)) == index);
      trace_.clear();
    }
    recording_ = recording;
    if (!stepped && !model_failed_) error("wait_step: no step of source entry %d", index);
  } else if (op == "release") {
    // release KIND...: held replies go out, and their passes must issue first, back to back
    static const std::map<std::string, int> kinds = {{"second", ISSUE_SECOND_PASS}, {"commit", ISSUE_COMMIT}};
    std::vector<int> wanted;
    for (size_t i = 1; i < w.size(); i++) {
      auto it = kinds.find(w[i]);
      if (it == kinds.end()) throw std::runtime_error("unknown release kind " + w[i]);
      wanted.push_back(it->second);
    }
    bool recording = recording_;
    recording_ = true;
    trace_.clear();
    hold_ = false;
    std::vector<Issue> issued;
    for (int cycles = 0; issued.size() < wanted.size() && cycles < 4000 && !model_failed_; cycles++) {
      step();
      issued.insert(issued.end(), trace_.begin(), trace_.end());
      trace_.clear();
    }
    recording_ = recording;
    std::string got;
    bool planned = issued.size() >= wanted.size();
    for (size_t i = 0; i < issued.size() && i < wanted.size(); i++) {
      got += " " + std::to_string(issued[i].kind) + "@" + std::to_string(issued[i].slot - issued[0].slot);
      planned = planned && issued[i].kind == wanted[i] && issued[i].slot - issued[0].slot == i;
    }
    if (!planned) error("release: issued kind@offset%s, not the planned kinds back to back", got.c_str());
  } else if (op == "scan_spacing") {
    int steps = int(number(arg(1)));
    uint64_t bucket_gap = number(arg(2)), source_gap = number(arg(3));
    uint64_t limit = uint64_t(steps + 1) * std::max(bucket_gap, source_gap) * 4 + 1000;
    bool recording = recording_;
    recording_ = true;
    trace_.clear();
    uint64_t last = 0;
    int seen = 0, wrong = 0;
    std::string first_wrong;
    for (uint64_t cycles = 0; seen <= steps && cycles < limit && !model_failed_; cycles++) {
      step();
      for (const auto& issue : trace_) {
        if (issue.kind != ISSUE_SCANNER) continue;
        int walk = int(issue.payload.get(16, 2));
        uint64_t want = walk == 1 ? source_gap : bucket_gap;
        if (seen > 0 && seen <= steps && issue.slot - last != want && wrong++ == 0)
          first_wrong = "walk " + std::to_string(walk) + " index " + std::to_string(issue.payload.get(0, 16)) +
                        " " + std::to_string(issue.slot - last) + " slots after the step before, not " +
                        std::to_string(want);
        last = issue.slot;
        seen++;
      }
      trace_.clear();
    }
    recording_ = recording;
    if (seen <= steps && !model_failed_) error("scan_spacing: %d of %d steps in %llu cycles", seen - 1, steps,
                                               (unsigned long long)limit);
    if (wrong) error("scan_spacing: %d steps off their spacing, the first at %s", wrong, first_wrong.c_str());
  } else if (op == "schedule" || op == "seed_repeat" || op == "write_repeat" || op == "wait_walk" || op == "walk_length" || op == "drip" ||
             op == "wait_tick" || op == "state") {
    schedule_command(w);
  } else if (op == "wait_sources") {
    int sources = int(number(arg(1)));
    int cycles = 0;
    for (; cycles < IDLE_LIMIT * 4 && model_.source_valid_count() != sources && !model_failed_; cycles += 64)
      for (int i = 0; i < 64; i++) step();
    if (model_.source_valid_count() != sources)
      error("wait_sources: %d source entries, not %d", model_.source_valid_count(), sources);
  } else if (op == "wait_flush") {
    int cycles = 0;
    for (; cycles < IDLE_LIMIT && top_->flush_running; cycles++) step();
    if (top_->flush_running) error("flush still running after %d cycles", IDLE_LIMIT);
  } else if (op == "pair") {
    PairKey key = pair_key(w, 1);
    int index = int(number(arg(5))), quota_class = int(number(arg(6)));
    place(place_.add(key.pack(), index, quota_class), "pair");
    pairs_used_.insert(index);
  } else if (op == "unpair") {
    place(place_.remove(pair_key(w, 1).pack()), "unpair");
  } else if (op == "reclass") {
    place(place_.change_class(pair_key(w, 1).pack(), int(number(arg(5)))), "reclass");
  } else if (op == "move_pair") {
    place(move_pair(pair_key(w, 1), arg(5)), "move_pair");
  } else if (op == "pairs") {
    // pairs COUNT TENANT SEED INDEX: random services of tenants TENANT upwards, one class each
    int count = int(number(arg(1))), tenant = int(number(arg(2))), index = int(number(arg(4)));
    std::mt19937 pick(uint32_t(number(arg(3))));
    for (int placed = 0, tries = 0; placed < count; tries++) {
      if (tries > 4 * count) throw std::runtime_error("pairs: the placement routine refused too many keys");
      PairKey key;
      key.tenant = tenant + int(pick() % 16);
      key.side = pick() & 1;
      key.tcp = pick() & 1;
      key.port = uint16_t(pick());
      if (place_.find(key.pack()) >= 0) continue;
      Placement placement = place_.add(key.pack(), index, index % QUOTA_CLASSES);
      if (!placement.ok) continue;
      place(placement, "pairs");
      pairs_used_.insert(index++);
      placed++;
    }
  } else if (op == "quota") {
    host(host_quota_write(int(number(arg(1))), uint32_t(number(arg(2)))));
  } else if (op == "service_read") {
    int pair = int(number(arg(1)));
    uint32_t got = service_read(pair);
    if (w.size() > 2 && got != number(w[2]))
      error("service read of pair %d: the core gave %u, the case wants %llu", pair, got,
            (unsigned long long)number(w[2]));
  } else if (op == "pair_reads") {
    pair_reads_ = arg(1) == "on";
  } else if (op == "hold_read") {
    for (size_t i = 1; i < w.size(); i++) hold_slot_of(w[i]);
  } else if (op == "delete_held") {
    // the delete's read is held, so its result stays owed until the read is presented
    const NamedFrame& named = names_.at(arg(1));
    hold_slot_of(arg(1));
    int slot = model_.live_slot(named.key);
    host_queue_.push_back(host_delete(named.key));
    host_queue_labels_.push_back(-1);
    delete_slots_.insert(slot);
    for (int cycles = 0; !parked_slot_.count(slot) && cycles < IDLE_LIMIT && !model_failed_; cycles++) step();
    if (!parked_slot_.count(slot)) error("delete_held: the delete of %s read nothing", arg(1).c_str());
  } else if (op == "age_out" || op == "flush_held") {
    // age_out NAME...: the walk ages TCP opening entries alone, once a walk, until each
    // named entry's tag read is held. flush_held T NAME...: the flush walk runs until the
    // read of each named entry is held.
    size_t first = op == "flush_held" ? 2 : 1;
    std::vector<int> slots;
    for (size_t i = first; i < w.size(); i++) {
      hold_slot_of(w[i]);
      slots.push_back(model_.live_slot(names_.at(w[i]).key));
    }
    uint32_t scan_gap = model_.scan_gap(), age_divider = model_.age_divider();
    if (op == "flush_held") host(host_flush(int(number(arg(1)))));
    else host(host_global_write(REG_AGE_DIVIDER, 1));
    host(host_global_write(REG_SCAN_GAP, 1));
    auto all_held = [&]() {
      for (int slot : slots)
        if (!parked_slot_.count(slot)) return false;
      return true;
    };
    for (int cycles = 0; !all_held() && cycles < 16 * IDLE_LIMIT && !model_failed_; cycles++) step();
    host(host_global_write(REG_SCAN_GAP, scan_gap));
    if (op == "age_out") host(host_global_write(REG_AGE_DIVIDER, age_divider));
    if (!all_held()) error("%s: not every named entry was read", op.c_str());
  } else if (op == "expect" && arg(1) == "verdict") {
    // expect verdict NAME forward | deny R, as the core gave it
    idle();
    const NamedFrame& named = names_.at(arg(2));
    std::string want = arg(3), got = "none";
    if (want == "deny") want += " " + arg(4);
    auto verdict = rtl_verdicts_.find({named.port, named.seq});
    if (verdict != rtl_verdicts_.end()) {
      got = verdict->second ? "forward" : "deny";
      auto reason = rtl_reasons_.find({named.port, named.seq});
      if (!verdict->second) got += " " + (reason == rtl_reasons_.end() ? std::string("?") : std::to_string(reason->second));
    }
    if (got != want) error("expect verdict %s: the core gave %s, the case wants %s", arg(2).c_str(), got.c_str(),
                           want.c_str());
  } else if (op == "expect" && arg(1) == "pair") {
    // expect pair INDEX N: the model's count and the core's service read
    idle();
    int pair = int(number(arg(2)));
    uint32_t want = uint32_t(number(arg(3)));
    uint32_t model = model_.service_count(pair), core = service_read(pair);
    if (model != want || core != want)
      error("expect pair %d: model %u, core %u, the case wants %u", pair, model, core, want);
  } else if (op == "expect" || op == "peek") {
    if (op == "expect") idle();
    std::string what = arg(1);
    uint64_t got = 0, want = number(w.back());
    bool at_least = w.size() > 3 && w[w.size() - 2] == ">=";
    bool at_most = w.size() > 3 && w[w.size() - 2] == "<=";
    if (what == "admitted") got = model_.tenant_counters(int(number(arg(2)))).admitted;
    else if (what == "denied") got = model_.tenant_counters(int(number(arg(2)))).denied;
    else if (what == "expired") got = model_.tenant_counters(int(number(arg(2)))).expired;
    else if (what == "sessions") got = model_.tenant_state(int(number(arg(2)))).sessions;
    else if (what == "live") got = model_.live();
    else if (what == "reason") got = model_.counters.denials[number(arg(2))];
    else if (what == "restarts") got = model_.counters.restarts;
    else if (what == "expiries") got = model_.counters.expiries;
    else if (what == "verify_failures") got = model_.counters.verify_failures;
    else if (what == "max_pending") got = uint64_t(max_pending_);
    else if (what == "pending") got = uint64_t(model_.pending_in_use());
    else if (what == "sources") got = uint64_t(model_.source_valid_count());
    else if (what == "source_frees_decrement") got = model_.counters.source_frees_decrement;
    else if (what == "source_frees_scanner") got = model_.counters.source_frees_scanner;
    else if (what == "pair_moves") got = pair_moves_;
    else if (what == "tokens") got = model_.tenant_state(int(number(arg(2)))).tokens;
    else if (what == "wait_max") got = steps_.worst[std::min<uint64_t>(number(arg(2)), 2)];
    else if (what == "overdue") got = steps_.overdue;
    else if (what == "redone") got = steps_.redone;
    else if (what == "seed_held") got = steps_.seed_held;
    else throw std::runtime_error("unknown expectation " + what);
    if (at_least ? got < want : at_most ? got > want : got != want)
      error("expect %s: model has %llu, case wants %s%llu", what.c_str(), (unsigned long long)got,
            at_least ? ">= " : at_most ? "<= " : "", (unsigned long long)want);
  } else {
    throw std::runtime_error("unknown command " + op);
  }
}

// A frame must be in its FIFO a slot ahead of its issue, so frames at spacing 2 or more go in
// once the free is traced. The free itself issues at the end of its slot, too late for spacing
// 1, so those frames go in with the SDRAM reply of the freeing pass (the model, copied, tells
// which reply frees), or in the probe window of a walk step that frees a source entry.
void Bench::after_free(std::vector<std::string>& w) {
  const std::string& op = w[0];
  auto arg = [&](size_t i) -> const std::string& {
    if (i >= w.size()) throw std::runtime_error("missing argument to " + op);
    return w[i];
  };
  bool source = arg(1) == "source";
  if (source) w.erase(w.begin() + 1);
  bool later = !arg(1).empty() && arg(1).back() == '+';
  int spacing = int(number(later ? arg(1).substr(0, arg(1).size() - 1) : arg(1)));
  if (spacing < 1) throw std::runtime_error("after_free needs a spacing of 1 or more");
  std::vector<Descriptor> frames;
  std::vector<std::string> fields = {op};
  for (size_t i = 2; i <= w.size(); i++) {
    if (i == w.size() || w[i] == "+") {
      frames.push_back(frame(fields, 1, 0));
      fields.resize(1);
    } else {
      fields.push_back(w[i]);
    }
  }

  bool recording = recording_;
  recording_ = true;
  trace_.clear();
  std::vector<Issue> issues;
  auto run = [&]() {
    step();
    issues.insert(issues.end(), trace_.begin(), trace_.end());
    trace_.clear();
  };
  auto is_free = [&](const Issue& issue) {
    return source ? issue.source_frees_after > issue.source_frees_before : issue.live_after < issue.live_before;
  };
  auto finish = [&]() {
    armed_ = Armed();
    recording_ = recording;
  };

  // the next free of a live entry or source entry
  if (spacing == 1) {
    armed_ = Armed();
    armed_.on = true;
    armed_.source = source;
    armed_.frames = frames;
  }
  bool found = false;
  uint64_t freed = 0;
  for (int cycles = 0; !found && cycles < IDLE_LIMIT * 4 && !model_failed_; cycles++) {
    size_t seen = issues.size();
    run();
    for (size_t i = seen; i < issues.size() && !found; i++)
      if (is_free(issues[i])) {
        found = true;
        freed = issues[i].slot;
      }
  }
  if (!found) {
    finish();
    if (!model_failed_) error("after_free: no %s freed", source ? "source entry" : "live entry");
    return;
  }

  // frames in
  std::vector<std::pair<int, int>> planned;
  if (spacing == 1) {
    if (!armed_.pushed) {
      if (armed_.cycle)
        error("after_free: the free in slot %llu came before the frames, due in cycle %llu with %s", (unsigned long long)freed,
              (unsigned long long)armed_.cycle, armed_.by.c_str());
      else
        error("after_free: the free in slot %llu was not foreseen, so no frame could issue in the slot after it",
              (unsigned long long)freed);
      finish();
      return;
    }
    planned = armed_.planned;
  } else {
    while (cycle_ < push_cycle(freed + spacing + skew)) run();
    for (size_t i = 0; i < frames.size(); i++) {
      int port = (next_port_ + int(i)) & 3;
      push(port, frames[i]);
      planned.push_back({port, (seq_[port] - 1) & 127});
    }
  }
  std::string by = armed_.by;
  finish();
  recording_ = true;

  // every issue until the last of the frames
  auto all_issued = [&]() {
    size_t count = 0;
    for (const auto& issue : issues)
      if (issue.kind == ISSUE_FIRST_PASS) {
        Descriptor d = Descriptor::unpack(issue.payload);
        count += std::find(planned.begin(), planned.end(), std::make_pair(d.port, d.seq)) != planned.end();
      }
    return count >= planned.size();
  };
  for (int cycles = 0; !all_issued() && cycles < 1000 && !model_failed_; cycles++) run();
  recording_ = recording;

  std::map<std::pair<int, int>, uint64_t> issued;
  std::set<uint64_t> others;
  for (const auto& issue : issues) {
    if (issue.slot <= freed) continue;
    std::pair<int, int> key(-1, -1);
    if (issue.kind == ISSUE_FIRST_PASS) {
      Descriptor d = Descriptor::unpack(issue.payload);
      key = {d.port, d.seq};
    }
    if (std::find(planned.begin(), planned.end(), key) != planned.end() && !issued.count(key))
      issued[key] = issue.slot;
    else
      others.insert(issue.slot);
  }

  std::string offsets;
  bool planned_slots = true;
  uint64_t due = freed + spacing;
  for (const auto& key : planned) {
    while (later && others.count(due)) due++;
    auto found = issued.find(key);
    if (found == issued.end()) {
      offsets += " never";
      planned_slots = false;
    } else {
      offsets += " " + std::to_string(int64_t(found->second - freed));
      planned_slots = planned_slots && found->second == due;
    }
    due++;
  }
  if (!planned_slots)
    error("after_free: frames issued at%s slots after the free in slot %llu, not from %d%s on%s%s", offsets.c_str(),
          (unsigned long long)freed, spacing, later ? " and the other operations" : "",
          by.empty() ? "" : ", pushed with ", by.c_str());
}

void Bench::fire_armed(const char* by) {
  armed_.by = by;
  armed_.pushed = cycle_;
  for (size_t i = 0; i < armed_.frames.size(); i++) {
    int port = (next_port_ + int(i)) & 3;
    push(port, armed_.frames[i]);
    armed_.planned.push_back({port, (seq_[port] - 1) & 127});
  }
}

// whether an operation would free a live entry (or a source entry) if it issued now
bool Bench::frees(int kind, int pending, const Wide& payload, bool source) const {
  Core copy = model_;
  copy.throw_on_violation = false;
  uint64_t source_before = copy.counters.source_frees_decrement + copy.counters.source_frees_scanner;
  uint32_t live_before = copy.live();
  try {
    copy.issue(kind, pending, tick(), payload);
  } catch (const std::exception&) {
    return false;
  }
  if (source) return copy.counters.source_frees_decrement + copy.counters.source_frees_scanner > source_before;
  return copy.live() < live_before;
}

// T net|host tcp|udp PORT
PairKey Bench::pair_key(const std::vector<std::string>& words, size_t first) {
  if (words.size() < first + 4) throw std::runtime_error("a pair needs TENANT net|host tcp|udp PORT");
  PairKey key;
  key.tenant = int(number(words[first]));
  if (words[first + 1] != "net" && words[first + 1] != "host") throw std::runtime_error("side must be net or host");
  if (words[first + 2] != "tcp" && words[first + 2] != "udp") throw std::runtime_error("protocol must be tcp or udp");
  key.side = words[first + 1] == "host";
  key.tcp = words[first + 2] == "tcp";
  key.port = uint16_t(number(words[first + 3]));
  return key;
}

void Bench::place(const Placement& placement, const char* what) {
  if (!placement.ok) throw std::runtime_error(std::string(what) + ": the placement routine refused it");
  for (const auto& write : placement.writes) host(write.request());
  pair_moves_ += placement.moves;
}

// to TABLE, or with "next" to the next table after its own that has its place free
Placement Bench::move_pair(const PairKey& key, const std::string& table) {
  if (table != "next") return place_.move(key.pack(), int(number(table)));
  int current = place_.find(key.pack());
  if (current < 0) throw std::runtime_error("move_pair: the pair is not placed");
  for (int step = 1; step < SERVICE_TABLES; step++) {
    Placement placement = place_.move(key.pack(), (current + step) % SERVICE_TABLES);
    if (placement.ok) return placement;
  }
  return Placement();
}

uint32_t Bench::service_read(int pair) {
  host(host_service_read(pair));
  return uint32_t(last_result_.data.get(0, 16));
}

// the core's count of every pair given out, against the model's
void Bench::read_pairs() {
  if (!pair_reads_ || reading_pairs_ || pairs_used_.empty() || model_failed_ || !host_queue_.empty() ||
      host_sent_ != host_answered_)
    return;
  reading_pairs_ = true;
  for (int pair : pairs_used_) {
    uint32_t core = service_read(pair), model = model_.service_count(pair);
    if (core != model) error("pair %d: the core reads %u, the model has %u", pair, core, model);
    pair_reads_done_++;
  }
  reading_pairs_ = false;
}

void Bench::hold_slot_of(const std::string& name) {
  auto named = names_.find(name);
  if (named == names_.end()) throw std::runtime_error("no frame named " + name);
  int slot = model_.live_slot(named->second.key);
  if (slot < 0) throw std::runtime_error(name + " has no live entry to hold");
  hold_slots_.insert(slot);
}

// at ISSUE[/PRESENT] frame FIELDS | read NAME | service_read PAIR [COUNT] | quota CLASS VALUE
//    | pair ... | unpair ... | reclass ... | move_pair ...
void Bench::timed_item(const std::vector<std::string>& w) {
  if (w.size() < 3) throw std::runtime_error("at needs a slot and an operation");
  Timed item;
  item.line = line_;
  size_t slash = w[1].find('/');
  item.issue = std::stoi(w[1]);
  item.present = slash == std::string::npos ? item.issue : std::stoi(w[1].substr(slash + 1));
  if (item.present < 0 || item.present > item.issue) throw std::runtime_error("present at or before the issue");

  // a placement of several writes takes a slot for each, as in "at 0,20 move_pair ..."
  std::vector<int> slots;
  for (size_t at = 0; at != std::string::npos;) {
    size_t comma = w[1].find(',', at);
    slots.push_back(std::stoi(w[1].substr(at, comma == std::string::npos ? comma : comma - at)));
    at = comma == std::string::npos ? comma : comma + 1;
  }
  const std::string& what = w[2];
  auto one_write = [&](const Placement& placement) {
    if (!placement.ok) throw std::runtime_error(what + ": the placement routine refused it");
    if (placement.writes.size() != slots.size())
      throw std::runtime_error(what + " takes " + std::to_string(placement.writes.size()) + " writes, not " +
                               std::to_string(slots.size()));
    pair_moves_ += placement.moves;
    for (size_t k = 0; k + 1 < slots.size(); k++) {
      Timed write = item;
      write.kind = Timed::HOST;
      write.issue = write.present = slots[k];
      write.request = placement.writes[k].request();
      timed_.push_back(write);
    }
    item.issue = item.present = slots.back();
    return placement.writes.back().request();
  };
  item.kind = Timed::HOST;
  if (what == "frame") {
    item.kind = Timed::FRAME;
    frame_name_.clear();
    item.descriptor = frame(w, 3, 0);
    item.name = frame_name_;
  } else if (what == "read") {
    item.kind = Timed::READ;
    item.name = w.at(3);
    auto named = names_.find(item.name);
    if (named == names_.end()) throw std::runtime_error("no frame named " + item.name);
    item.slot = model_.live_slot(named->second.key);
    if (item.slot < 0) throw std::runtime_error(item.name + " has no live entry");
  } else if (what == "service_read") {
    item.request = host_service_read(int(number(w.at(3))));
    item.check_count = w.size() > 4;
    if (item.check_count) item.count = uint32_t(number(w[4]));
  } else if (what == "quota") {
    item.request = host_quota_write(int(number(w.at(3))), uint32_t(number(w.at(4))));
  } else if (what == "pair") {
    item.request = one_write(place_.add(pair_key(w, 3).pack(), int(number(w.at(7))), int(number(w.at(8)))));
    pairs_used_.insert(int(number(w[7])));
  } else if (what == "unpair") {
    item.request = one_write(place_.remove(pair_key(w, 3).pack()));
  } else if (what == "reclass") {
    item.request = one_write(place_.change_class(pair_key(w, 3).pack(), int(number(w.at(7)))));
  } else if (what == "move_pair") {
    item.request = one_write(move_pair(pair_key(w, 3), w.at(7)));
  } else {
    throw std::runtime_error("unknown timed operation " + what);
  }
  if (slots.size() > 1 && what != "pair" && what != "unpair" && what != "reclass" && what != "move_pair")
    throw std::runtime_error("a slot list is for a placement of several writes");
  timed_.push_back(item);
}

// Every item is presented in cycle A of its slot, as a held read as a response or a request at
// the host port, or as a descriptor in its port's head, which takes a push in the slot before.
// Each must issue in its planned slot with nothing else issued in between.
void Bench::run_timed() {
  for (const auto& item : timed_)
    if (item.kind == Timed::READ)
      for (int cycles = 0; !parked_slot_.count(item.slot) && cycles < IDLE_LIMIT && !model_failed_; cycles++) step();
  if (!settle()) error("timed block of line %d: the core did not settle before it", line_);
  if (errors_) return;

  int last_present = 0, last_issue = 0;
  for (const auto& item : timed_) {
    last_present = std::max(last_present, item.present);
    last_issue = std::max(last_issue, item.issue);
  }
  bool recording = recording_;
  recording_ = true;
  trace_.clear();
  std::vector<Issue> issued;
  uint64_t base = slot_of(cycle_) + 2;
  while (cycle_ <= b_cycle(base + last_present)) {
    for (auto& item : timed_) {
      uint64_t slot = base + item.present;
      if ((item.kind == Timed::FRAME ? push_cycle(slot) : a_cycle(slot)) != cycle_) continue;
      line_ = item.line;
      if (item.kind == Timed::FRAME) {
        int port = item.descriptor.port;
        if (!fifo_[port].empty()) error("the descriptor FIFO of port %d is not empty", port);
        push(port, item.descriptor);
        item.seq = (seq_[port] - 1) & 127;
        if (!item.name.empty()) {
          ConnKey key;
          key.tenant = model_.lookup_tenant(item.descriptor.sel_vni, item.descriptor.sel_id);
          key.tuple = item.descriptor.tuple;
          names_[item.name] = {port, item.seq, key};
        }
      } else if (item.kind == Timed::READ) {
        auto parked = parked_slot_.find(item.slot);
        if (parked == parked_slot_.end()) {
          error("no held read of %s", item.name.c_str());
        } else {
          item.tag = parked->second.first;
          reads_.push_back({cycle_, item.tag, parked->second.second});
          parked_slot_.erase(parked);
          delete_slots_.erase(item.slot);
        }
      } else {
        item.label = next_label_++;
        host_queue_.push_back(item.request);
        host_queue_labels_.push_back(item.label);
      }
    }
    step();
    issued.insert(issued.end(), trace_.begin(), trace_.end());
    trace_.clear();
  }
  auto all_seen = [&]() {
    for (const auto& item : timed_) {
      bool found = false;
      for (const auto& issue : issued) {
        if (item.kind == Timed::FRAME && issue.kind == ISSUE_FIRST_PASS) {
          Descriptor d = Descriptor::unpack(issue.payload);
          found = found || (d.port == item.descriptor.port && d.seq == item.seq);
        } else if (item.kind == Timed::READ && (issue.kind == ISSUE_SECOND_PASS || issue.kind == ISSUE_COMMIT)) {
          found = found || issue.pending == item.tag;
        }
      }
      if (!found && item.kind != Timed::HOST) return false;
    }
    size_t hosts = 0, host_issues = 0;
    for (const auto& item : timed_) hosts += item.kind == Timed::HOST;
    for (const auto& issue : issued) host_issues += issue.kind == ISSUE_HOST;
    return host_issues >= hosts;
  };
  for (int cycles = 0; cycles < 2000 && !all_seen() && !model_failed_; cycles++) {
    step();
    issued.insert(issued.end(), trace_.begin(), trace_.end());
    trace_.clear();
  }
  recording_ = recording;

  // host items take the host issues in the order they were presented
  std::vector<Timed*> hosts;
  for (auto& item : timed_)
    if (item.kind == Timed::HOST) hosts.push_back(&item);
  std::stable_sort(hosts.begin(), hosts.end(), [](const Timed* a, const Timed* b) { return a->present < b->present; });
  size_t next_host = 0;
  std::set<uint64_t> planned;
  for (const auto& issue : issued) {
    Timed* match = nullptr;
    for (auto& item : timed_) {
      if (item.seen) continue;
      if (item.kind == Timed::FRAME && issue.kind == ISSUE_FIRST_PASS) {
        Descriptor d = Descriptor::unpack(issue.payload);
        if (d.port == item.descriptor.port && d.seq == item.seq) match = &item;
      } else if (item.kind == Timed::READ && (issue.kind == ISSUE_SECOND_PASS || issue.kind == ISSUE_COMMIT)) {
        if (issue.pending == item.tag) match = &item;
      }
      if (match) break;
    }
    if (!match && issue.kind == ISSUE_HOST && next_host < hosts.size()) match = hosts[next_host++];
    if (match) {
      match->seen = true;
      match->issued = issue.slot;
      planned.insert(issue.slot);
    } else if (issue.slot >= base && issue.slot <= base + uint64_t(last_issue)) {
      error("timed block: unplanned issue of kind %d at slot %lld of the block", issue.kind,
            (long long)(issue.slot - base));
    }
  }
  for (const auto& item : timed_) {
    line_ = item.line;
    if (!item.seen) error("never issued");
    else if (item.issued != base + uint64_t(item.issue))
      error("issued at slot %lld of the block, not %d", (long long)(item.issued - base), item.issue);
  }

  // counts of the service reads, as the core gave them
  for (int cycles = 0; host_sent_ != host_answered_ + delete_slots_.size() && cycles < 4000; cycles++) step();
  for (const auto& item : timed_) {
    if (!item.check_count) continue;
    line_ = item.line;
    auto result = rtl_results_.find(item.label);
    if (result == rtl_results_.end()) error("service read: no result");
    else if (uint32_t(result->second.data.get(0, 16)) != item.count)
      error("service read: the core gave %u, the case wants %u", uint32_t(result->second.data.get(0, 16)), item.count);
  }
  timed_.clear();
}

void Bench::run_file(const std::string& path) {
  std::ifstream in(path);
  if (!in) {
    error("cannot open %s", path.c_str());
    return;
  }
  std::string text;
  while (std::getline(in, text) && errors_ == 0) {
    line_++;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream stream(text);
    std::vector<std::string> words;
    for (std::string word; stream >> word;) words.push_back(word);
    if (words.empty()) continue;
    try {
      command(words);
    } catch (const std::exception& problem) {
      error("%s", problem.what());
    }
  }
  if (errors_ == 0) {
    idle();
    try {
      if (!model_failed_) model_.check_all();
    } catch (const Violation& violation) {
      error("model recount: %s", violation.what());
    }
  }
  if (schedule_checks) printf("  %s %s\n", name_.c_str(), schedule_summary().c_str());
}

}  // namespace tb

void cac_issue(int kind, int pending, int tick, const svBitVecVal* payload) {
  if (tb::current) tb::current->on_issue(kind, pending, tick, payload);
}

// block RAM words read at the edge of a write to their address, in a build that inverts them
static unsigned long long ram_collisions = 0;
extern "C" void cac_ram_collision() { ram_collisions++; }

// Vcore CASE...             case files; protocol model cases (first line "model ...") are replayed
// Vcore --rate link US      one UDP flow both ways on a link, records to --record FILE
// Vcore --rate mixed US GAP four ports of mixed traffic with a tenant flush, SCAN_GAP GAP
// Vcore --rate scan US GAP DIVIDER  step delays and idle expiry at SCAN_GAP GAP and AGE_DIVIDER DIVIDER
// Vcore --skew N CASE...    present the last operation of each pipeline case, and the frames
//                           of every after_free, N slots late
// Vcore --pairs N --rate ... the rate runs that follow configure N service pairs
int main(int argc, char** argv) {
  int failed = 0, runs = 0, skew = 0, pairs = 0;
  FILE* record = nullptr;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--record" && i + 1 < argc) {
      record = fopen(argv[++i], "w");
      if (!record) {
        printf("FAIL cannot write %s\n", argv[i]);
        return 1;
      }
      continue;
    }
    if (arg == "--pairs" && i + 1 < argc) {
      pairs = atoi(argv[++i]);
      continue;
    }
    if (arg == "--skew" && i + 1 < argc) {
      skew = atoi(argv[++i]);
      continue;
    }
    if (arg == "--rate" && i + 2 < argc) {
      std::string which = argv[++i];
      double duration = atof(argv[++i]);
      int gap = 64;
      uint32_t divider = 0;
      if ((which == "mixed" || which == "scan") && i + 1 < argc) gap = atoi(argv[++i]);
      if (which == "scan" && i + 1 < argc) divider = uint32_t(strtoul(argv[++i], nullptr, 0));
      std::string name = "rate_" + which + (pairs ? "_pairs" : "");
      tb::Bench bench(name);
      bench.rate_pairs = pairs;
      try {
        if (which == "link") bench.rate_link(duration, record);
        else if (which == "mixed") bench.rate_mixed(duration, gap, record);
        else if (which == "scan") bench.rate_scan(duration, gap, divider, record);
        else bench.error("unknown rate run %s", which.c_str());
      } catch (const std::exception& problem) {
        bench.error("%s", problem.what());
      }
      printf("%s %s: %s\n", bench.errors() ? "FAIL" : "PASS", name.c_str(), bench.summary().c_str());
      failed += bench.errors() != 0;
      runs++;
      continue;
    }
    std::string name = arg.substr(arg.find_last_of('/') + 1);
    std::ifstream probe(arg);
    std::string first;
    while (std::getline(probe, first) && (first.empty() || first[0] == '#')) {}
    tb::Bench bench(name);
    bench.skew = skew;
    if (first.rfind("model ", 0) == 0) bench.replay_case(arg);
    else bench.run_file(arg);
    printf("%s %s: %s\n", bench.errors() ? "FAIL" : "PASS", name.c_str(), bench.summary().c_str());
    failed += bench.errors() != 0;
    runs++;
  }
  if (record) fclose(record);
  if (ram_collisions) printf("%llu block RAM words read at the edge of a write to their address\n", ram_collisions);
#ifdef TB_RAM_COLLISIONS
  // by memory, generate indices dropped, and each block RAM of the session memory alone
  unsigned long long counted = 0, session = 0;
  std::map<std::string, unsigned long long> memories;
  for (const auto& ram : tb::ram_counts) {
    std::string memory;
    int depth = 0;
    for (char c : ram.first) {
      depth += c == '[';
      if (!depth) memory += c;
      depth -= c == ']';
    }
    memories[memory] += ram.second;
    counted += ram.second;
    if (ram.first.find("session") != std::string::npos) {
      session += ram.second;
      printf("  %llu in %s\n", ram.second, ram.first.c_str());
    }
  }
  for (const auto& memory : memories) printf("  %llu in %s\n", memory.second, memory.first.c_str());
  printf("%llu session memory words read at the edge of a write to their address\n", session);
  if (counted != ram_collisions) {
    printf("FAIL collision count: %llu by RAM port, %llu in the core\n", counted, ram_collisions);
    failed++;
  }
#endif
  printf("%d of %d cases failed\n", failed, runs);
  return failed == 0 && runs > 0 ? 0 : 1;
}
