// Harness of the top-level testbench, called from tb_top.sv through DPI
#include "harness.hpp"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <numeric>
#include <set>
#include <sstream>

#include "Vtb_top.h"
#include "svdpi.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace tb {

namespace {

VerilatedContext* context = nullptr;
int errors = 0;
std::map<std::string, int> error_kinds;
int notes_printed = 0;
std::mt19937_64 rng;

double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng); }
int pick(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }

}  // namespace

double now_ns() { return context ? double(context->time()) / 1000.0 : 0.0; }

void fail(const char* format, ...) {
  errors++;
  error_kinds[std::string(format).substr(0, 48)]++;
  if (errors > 40 && !getenv("TB_ALL_ERRORS")) return;
  va_list args;
  va_start(args, format);
  std::fprintf(stderr, "ERROR %10.3f us: ", now_ns() / 1000.0);
  std::vfprintf(stderr, format, args);
  std::fprintf(stderr, "\n");
  va_end(args);
}

void note(const char* format, ...) {
  if (notes_printed++ > 400 && !getenv("TB_ALL_NOTES")) return;
  va_list args;
  va_start(args, format);
  std::printf("%10.3f us: ", now_ns() / 1000.0);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
}

int error_count() { return errors; }

// test case

struct Traffic {
  bool on = false;
  double load = 0.9;
  int min_length = 64, max_length = 128;
  std::vector<std::pair<std::string, int>> mix;
  double bad_fcs = 0, rx_error = 0, runt = 0, oversize = 0;
  double pause_every_us = 0, pause_for_us = 0;
  double start_us = 0, stop_us = 1e9;
};

struct Event {
  double at_us = 0;
  std::string name;
  std::vector<std::string> args;
  bool done = false;
  int most_waiting = 0;  // an rx_stop's own wait: descriptors and pending entries seen
  int most_pending = 0;
};

struct TestCase {
  std::string name;
  uint64_t seed = 1;
  double duration_us = 100;
  double drain_us = 40;
  double limit_us = 0;             // simulated time before a time-out, 0 for the default
  int tenants = 4;
  int traffic_tenants = 0;         // tenants 1 to N carry the traffic, 0 for all of them
  double ppm_start[4] = {0, 0, 0, 0}, ppm_end[4] = {0, 0, 0, 0};
  double reference_ppm = 0;        // offset of the 25 MHz reference and every clock made from it
  std::vector<Traffic> traffic[4];  // profiles of each port, the first active one applies
  std::vector<Event> events;
  std::map<int, std::map<std::string, uint32_t>> tenant_fields;
  std::map<std::string, uint32_t> globals;
  bool spi_first_cycle = false;
  int rx_first_cycle = -1;
  int flows_per_link = 64;
  uint32_t enable_mask = 0xF;
  bool drain_log = true;
  bool collide_seed = false;       // connection hash blind to the peer port
  bool single_flow = false;        // every frame of a link belongs to one flow
  bool closes_from_table = false;  // FIN, RST and live frames pick any TCP connection the model holds
  int peers = 40, locals = 20;     // address pools of new flows
  bool expect_no_restarts = false;
  int expect_pending = 0;          // the verify-pending table must reach this many entries
  bool expect_spacings = false;    // openers of one tenant issued 1 to 5 cycles apart
  bool expect_scanner_frees = false;
  bool expect_flush_frees = false;
  bool expect_no_reboot = false;
  bool expect_flash_erase = false;
  bool expect_no_denials = false;
  bool expect_no_overflow = false;  // no opener denied for a full bucket or source set
  double expect_backlog = -1;       // lowest backlog of every millisecond of traffic, at most, bytes
  uint32_t expect_live = 0;        // live connections reached at some time, at least
  uint32_t expect_sources = 0;     // source entries holding sessions at the end, at least
  bool latency_limit = true;
  std::vector<std::string> expect_denials;  // reasons that must occur
  double first_reset_us = 0.2;     // card reset held from time zero
  std::map<int, std::map<std::string, uint32_t>> kept;  // kept counts set before the first reset
};

TestCase test;

// wall clock of the run and its traffic, for the rate summary
using WallClock = std::chrono::steady_clock;
WallClock::time_point wall_start = WallClock::now(), wall_traffic_start, wall_traffic_end;
double traffic_end_ns = 0;
int64_t live_entries_read = -1;

double seconds_between(WallClock::time_point from, WallClock::time_point to) {
  return std::chrono::duration<double>(to - from).count();
}

uint32_t number(const std::string& text) { return uint32_t(std::stoul(text, nullptr, 0)); }

void load_case(const std::string& path, bool included = false) {
  std::ifstream in(path);
  if (!in) {
    fail("cannot open test case %s", path.c_str());
    return;
  }
  if (!included) test.name = path.substr(path.find_last_of('/') + 1);
  std::string line;
  int line_number = 0;
  while (std::getline(in, line)) {
    line_number++;
    auto hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream words(line);
    std::vector<std::string> w;
    for (std::string word; words >> word;) w.push_back(word);
    if (w.empty()) continue;
    auto need = [&](size_t n) {
      if (w.size() < n) fail("%s:%d: %s needs %zu arguments", path.c_str(), line_number, w[0].c_str(), n - 1);
      return w.size() >= n;
    };
    const std::string& key = w[0];
    std::string service_error;
    if (key == "include" && need(2)) {
      // another case of the same folder, read in place of this line
      size_t slash = path.find_last_of('/');
      load_case((slash == std::string::npos ? std::string() : path.substr(0, slash + 1)) + w[1], true);
    } else if (service_directive(w, service_error)) {
      if (!service_error.empty()) fail("%s:%d: %s", path.c_str(), line_number, service_error.c_str());
    } else if (key == "seed" && need(2)) test.seed = number(w[1]);
    else if (key == "duration" && need(2)) test.duration_us = std::stod(w[1]);
    else if (key == "drain" && need(2)) test.drain_us = std::stod(w[1]);
    else if (key == "limit" && need(2)) test.limit_us = std::stod(w[1]);
    else if (key == "tenants" && need(2)) test.tenants = int(number(w[1]));
    else if (key == "traffic_tenants" && need(2)) test.traffic_tenants = int(number(w[1]));
    else if (key == "flows" && need(2)) test.flows_per_link = int(number(w[1]));
    else if (key == "enable" && need(2)) test.enable_mask = number(w[1]);
    else if (key == "spi_first_cycle") test.spi_first_cycle = true;
    else if (key == "rx_first_cycle" && need(2)) test.rx_first_cycle = int(number(w[1]));
    else if (key == "no_log_drain") test.drain_log = false;
    else if (key == "collide_seed") test.collide_seed = true;
    else if (key == "single_flow") test.single_flow = true;
    else if (key == "closes" && need(2)) {
      if (w[1] == "table") test.closes_from_table = true;
      else if (w[1] != "pool") fail("%s:%d: closes takes table or pool", path.c_str(), line_number);
    }
    else if (key == "overload") test.latency_limit = false;
    else if (key == "first_reset" && need(2)) test.first_reset_us = std::stod(w[1]);
    else if (key == "kept" && need(4)) {
      static const std::set<std::string> fields = {"write", "seq", "described", "done", "open", "pending",
                                                   "read", "released", "between"};
      int direction = int(number(w[1])) & 3;
      test.kept[direction];
      for (size_t i = 2; i + 1 < w.size(); i += 2) {
        if (!fields.count(w[i])) fail("%s:%d: unknown kept field %s", path.c_str(), line_number, w[i].c_str());
        test.kept[direction][w[i]] = number(w[i + 1]);
      }
    }
    else if (key == "peers" && need(2)) test.peers = int(number(w[1]));
    else if (key == "locals" && need(2)) test.locals = int(number(w[1]));
    else if (key == "expect" && need(2)) {
      for (size_t i = 1; i < w.size(); i++) {
        if (w[i] == "no_restarts") test.expect_no_restarts = true;
        // the last free entry is the scanner's, so traffic alone fills all but one
        else if (w[i] == "pending_full") test.expect_pending = cac::PENDING_ENTRIES - 1;
        else if (w[i].rfind("pending=", 0) == 0) test.expect_pending = int(number(w[i].substr(8)));
        else if (w[i] == "spacings") test.expect_spacings = true;
        else if (w[i] == "scanner_frees") test.expect_scanner_frees = true;
        else if (w[i] == "flush_frees") test.expect_flush_frees = true;
        else if (w[i] == "no_reboot") test.expect_no_reboot = true;
        else if (w[i] == "flash_erase") test.expect_flash_erase = true;
        else if (w[i] == "no_denials") test.expect_no_denials = true;
        else if (w[i] == "no_overflow") test.expect_no_overflow = true;
        else if (w[i].rfind("backlog=", 0) == 0) test.expect_backlog = std::stod(w[i].substr(8));
        else if (w[i].rfind("live=", 0) == 0) test.expect_live = number(w[i].substr(5));
        else if (w[i].rfind("sources=", 0) == 0) test.expect_sources = number(w[i].substr(8));
        else test.expect_denials.push_back(w[i]);
      }
    }
    else if (key == "global" && need(3)) test.globals[w[1]] = number(w[2]);
    else if (key == "ppm" && need(3) && w[1] == "reference") test.reference_ppm = std::stod(w[2]);
    else if (key == "ppm" && need(3)) {
      int port = int(number(w[1]));
      test.ppm_start[port & 3] = std::stod(w[2]);
      test.ppm_end[port & 3] = w.size() > 3 ? std::stod(w[3]) : std::stod(w[2]);
    } else if (key == "tenant" && need(4)) {
      for (size_t i = 2; i + 1 < w.size(); i += 2) test.tenant_fields[int(number(w[1]))][w[i]] = number(w[i + 1]);
    } else if (key == "traffic" && need(2)) {
      for (int port = 0; port < 4; port++) {
        if (w[1] != "all" && int(number(w[1])) != port) continue;
        test.traffic[port].emplace_back();
        Traffic& t = test.traffic[port].back();
        t.on = true;
        for (size_t i = 2; i < w.size(); i++) {
          const std::string& k = w[i];
          auto value = [&]() { return i + 1 < w.size() ? w[++i] : std::string("0"); };
          if (k == "load") t.load = std::stod(value());
          else if (k == "length") {
            t.min_length = int(number(value()));
            t.max_length = int(number(value()));
          } else if (k == "bad_fcs") t.bad_fcs = std::stod(value());
          else if (k == "rx_error") t.rx_error = std::stod(value());
          else if (k == "runt") t.runt = std::stod(value());
          else if (k == "oversize") t.oversize = std::stod(value());
          else if (k == "pause") {
            t.pause_every_us = std::stod(value());
            t.pause_for_us = std::stod(value());
          } else if (k == "from") t.start_us = std::stod(value());
          else if (k == "until") t.stop_us = std::stod(value());
          else {
            auto eq = k.find('=');
            if (eq == std::string::npos) fail("%s:%d: unknown traffic field %s", path.c_str(), line_number, k.c_str());
            else t.mix.push_back({k.substr(0, eq), int(number(k.substr(eq + 1)))});
          }
        }
      }
    } else if (key == "at" && need(3)) {
      Event e;
      e.at_us = std::stod(w[1]);
      e.name = w[2];
      e.args.assign(w.begin() + 3, w.end());
      service_note_event(e.name);
      test.events.push_back(e);
    } else {
      fail("%s:%d: unknown line '%s'", path.c_str(), line_number, key.c_str());
    }
  }
}

// SPI master, held off the pins during a global reset

struct Spi : SpiHost {
  bool paused = false;
  bool armed_first_cycle = false;

  void finish_transfer();

  void tick(int miso) {
    if (paused) {
      wire.cs_n = 1;
      wire.sck = 0;
      return;
    }
    if (SpiHost::tick(miso, now_ns())) finish_transfer();
  }
};

Spi spi;

void Spi::finish_transfer() {
  std::vector<uint32_t> words = wire.read_words();
  if (current.type == HostStep::POLL) {
    if (words.empty() || (words[0] & current.mask) != current.value) {
      if (now_ns() > 1e9) return;
      retry(now_ns());
      return;
    }
  }
  if (current.on_read) current.on_read(words);
}

// host program helpers
void host_write(uint16_t address, std::vector<uint32_t> words) { spi.write(address, std::move(words)); }

void host_read(uint16_t address, int count, std::function<void(const std::vector<uint32_t>&)> on_read) {
  spi.read(address, count, std::move(on_read));
}

void host_poll(uint16_t address, uint32_t mask, uint32_t value) { spi.poll(address, mask, value); }

void host_call(std::function<void()> call) { spi.call(std::move(call)); }

void host_wait(double us) { spi.wait(us); }

void host_wait_until(std::function<bool()> condition) { spi.wait_until(std::move(condition)); }

void host_next(std::function<void()> build) {
  std::deque<HostStep> later;
  later.swap(spi.steps);
  build();
  for (auto& step : later) spi.steps.push_back(step);
}

// one host operation: arguments, command, wait for STATUS bit 6, results
void host_operation(const cac::HostRequest& request,
                    std::function<void(const std::vector<uint32_t>&)> on_result) {
  static const int used[12] = {0, 3, 5, 3, 1, 4, 1, 2, 2, 3, 2, 1};
  int words = request.opcode >= 0 && request.opcode <= 11 ? used[request.opcode] : 5;
  host_write(REG_HOST_ARG0, std::vector<uint32_t>(request.args, request.args + words));
  host_write(REG_HOST_COMMAND, {uint32_t(request.opcode)});
  host_poll(REG_STATUS, 1u << 6, 0);
  if (on_result) host_read(REG_HOST_RESULT0, 6, on_result);
}

// model and the core's output streams

std::unique_ptr<cac::Core> model;
std::deque<cac::Verdict> expected_verdicts;
std::deque<cac::SdramRequest> expected_sdram;
std::deque<cac::DenialRecord> expected_denials;
std::deque<cac::HostResult> expected_host;
// the opcode of each host result, and the live entries of a snapshot's tenant or a service
// read's pair at its issue (-1 for other results)
struct HostExpectation {
  int opcode = 0;
  int64_t entries = -1;
};
std::deque<HostExpectation> expected_host_entries;
int host_issue_count[16] = {};
std::deque<std::pair<double, uint32_t>> live_history;  // model live count and the time it took that value
uint64_t snapshot_entry_checks = 0;
std::vector<cac::DenialRecord> all_denials;  // since the last core reset
std::vector<cac::KeyRecord> core_inserts;
std::vector<cac::DenialRecord> core_denials;
uint64_t denials_before_reset = 0;
uint64_t issues = 0;
bool model_failed = false;
int max_pending = 0;
uint32_t peak_live = 0;
double last_opener_ns[cac::TENANTS];
uint64_t spacing_seen[17] = {};  // by core cycles

// The issue grid is the greatest common divisor of the cycle gaps between issues, taken
// within one core reset, so the same figures read in cycles or in two-cycle slots. Gaps
// are measured in nanoseconds, and only those up to 64 cycles count, because the
// simulated core period is not exactly 40/3 ns and a long gap could round to a
// neighbouring cycle count.
int issue_grid = 0;
double last_issue_ns = -1;

long cycles_between(double from_ns, double to_ns) { return std::lround((to_ns - from_ns) * 75.0 / 1000.0); }

int issue_unit_cycles() { return issue_grid; }

void note_issue_time() {
  double now = now_ns();
  if (last_issue_ns >= 0) {
    long gap = cycles_between(last_issue_ns, now);
    if (gap > 0 && gap <= 64) issue_grid = int(std::gcd(long(issue_grid), gap));
  }
  last_issue_ns = now;
}

void new_model() {
  model.reset(new cac::Core());
  model->throw_on_violation = true;
  expected_verdicts.clear();
  expected_sdram.clear();
  expected_denials.clear();
  expected_host.clear();
  expected_host_entries.clear();
  live_history.clear();
  for (auto& count : host_issue_count) count = 0;
  denials_before_reset += all_denials.size();
  all_denials.clear();
  last_issue_ns = -1;
}

cac::Wide wide_of(const svBitVecVal* value, int words) {
  cac::Wide wide;
  for (int i = 0; i < words && i < 8; i++) wide.set(32 * i, 32, value[i]);
  return wide;
}

void on_descriptor(const cac::Descriptor& d);
void on_verdict(const cac::Verdict& v);

// live entries of one tenant, counted from the model's table and key records
int64_t live_entries_of(int tenant) {
  int64_t count = 0;
  for (int slot = 0; slot < cac::SLOTS; slot++)
    if (model->entry(slot).state != cac::ENTRY_FREE && model->sdram(slot).tenant == tenant) count++;
  return count;
}

// The model's live count over the last 100 us, for a LIVE_ENTRIES read under traffic.
void note_live_count() {
  uint32_t live = model->live();
  if (live_history.empty() || live_history.back().second != live) live_history.push_back({now_ns(), live});
  while (live_history.size() > 1 && live_history[1].first < now_ns() - 100000.0) live_history.pop_front();
}

}  // namespace tb

using namespace tb;

// scoreboard of the four directions

namespace tb {

struct Direction {
  int port = 0;
  std::deque<Sent> sent;          // oldest first, trimmed once settled
  int next_seq = 0;
  bool resync = false;            // after a global reset the sequence base is unknown
  std::deque<cac::Descriptor> close_restarts;  // close messages whose pass the core restarts
  std::deque<Sent*> close_waiting;
  std::set<int> owed_aborted;     // sequence numbers of aborted descriptors owed from before a global reset
  size_t describe_from = 0;       // first frame that may still be waiting for its descriptor
  size_t output_from = 0;         // first frame that may still be waiting to leave
  uint64_t forwarded = 0, dropped = 0, outputs_seen = 0;
  double max_latency_ns = 0;

  // backlog at the ends of transmitted frames, in bytes, and per millisecond of traffic
  double max_backlog = 0;
  long backlog_window = -1;
  double window_floor = 0, window_peak = 0;
  std::vector<std::pair<double, double>> backlog_windows;  // lowest and highest of each millisecond
};

Direction directions[4];
double run_start_ns = -1;   // traffic time zero, after bring-up
bool traffic_enabled = false;
double enable_change_ns[4] = {-1e9, -1e9, -1e9, -1e9};
bool enabled[4] = {false, false, false, false};
double no_room_until_ns[4] = {0, 0, 0, 0};
bool rx_in_reset[4] = {true, true, true, true};
double rx_release_ns[4] = {0, 0, 0, 0};
double global_reset_ns = -1e9;
double reset_window_end_ns = -1e9;  // frames starting before this may be ignored by a receive side in reset
bool in_global_reset = false;
bool sdram_frozen = false;
double sdram_freeze_end_ns = -1e9;
std::vector<std::pair<double, double>> freeze_windows;

bool met_freeze(double from, double to) {
  for (auto& w : freeze_windows)
    if (from < w.second && to > w.first) return true;
  return false;
}

// enable changes of each port, as (time, enabled) in order
std::vector<std::pair<double, bool>> enable_timeline[4];

// The backlog of a direction is what has entered at its receive pins and has not left at
// the transmit pins or been discarded, in frame bytes. It is taken at the end of each
// frame sent, where the transmitter samples its own fill to choose the next gap, and the
// frames behind the one just sent are then all still held.
void note_backlog(Direction& dir, size_t sent_index) {
  double bytes = 0;
  for (size_t i = sent_index + 1; i < dir.sent.size(); i++) {
    const Sent& f = dir.sent[i];
    if (!f.dropped_at_sfd && f.taken != 0) bytes += double(f.bytes_sent);
  }
  dir.max_backlog = std::max(dir.max_backlog, bytes);
  if (run_start_ns < 0 || !traffic_enabled) return;
  long window = long((now_ns() - run_start_ns) / 1.0e6);
  if (window != dir.backlog_window) {
    if (dir.backlog_window >= 0) dir.backlog_windows.push_back({dir.window_floor, dir.window_peak});
    dir.backlog_window = window;
    dir.window_floor = bytes;
    dir.window_peak = bytes;
  }
  dir.window_floor = std::min(dir.window_floor, bytes);
  dir.window_peak = std::max(dir.window_peak, bytes);
}

bool near_enable_change(int port, double t) {
  for (auto& change : enable_timeline[port])
    if (std::fabs(t - change.first) < 1500.0) return true;
  return false;
}

bool enabled_at(int port, double t) {
  bool on = false;
  for (auto& change : enable_timeline[port])
    if (change.first <= t) on = change.second;
  return on;
}

// Whether a frame may or must have been dropped at its SFD is settled only once the host
// has recorded the enable writes around it, so it is worked out again at every use.
bool disabled_for_certain(const Sent& f) {
  return !enabled_at(f.port, f.sfd_ns) && !near_enable_change(f.port, f.sfd_ns) && !f.resetting_at_sfd;
}

void refresh_drop(Sent& f) {
  if (f.sfd_ns <= 0) return;
  if (f.taken >= 0) {
    f.must_drop = f.taken == 0;
    f.may_drop = false;
    return;
  }
  bool near = near_enable_change(f.port, f.sfd_ns);
  f.must_drop = !enabled_at(f.port, f.sfd_ns) && !near && !f.resetting_at_sfd;
  f.may_drop = near || f.may_drop_at_sfd;
}

Sent* find_seq(Direction& dir, int seq) {
  for (auto it = dir.sent.rbegin(); it != dir.sent.rend(); ++it)
    if (it->described && it->seq == seq && !it->dropped_at_sfd) return &*it;
  return nullptr;
}

bool descriptor_matches(const cac::Descriptor& a, const cac::Descriptor& b) {
  cac::Descriptor x = a, y = b;
  x.seq = y.seq = 0;
  return x == y;
}

void on_descriptor(const cac::Descriptor& d) {
  Direction& dir = directions[d.port & 3];
  if (std::getenv("TB_DEBUG")) note("first pass %s (next %d)", d.text().c_str(), dir.next_seq);
  if (d.close) {
    // a stale second pass of a close message comes back as a first pass
    for (auto it = dir.close_restarts.begin(); it != dir.close_restarts.end(); ++it) {
      if (*it == d) {
        dir.close_restarts.erase(it);
        return;
      }
    }
    if (dir.close_waiting.empty()) {
      fail("port %d: close message with no long FIN or RST frame waiting: %s", d.port, d.text().c_str());
      return;
    }
    Sent* frame = dir.close_waiting.front();
    dir.close_waiting.pop_front();
    if (std::getenv("TB_DEBUG")) note("port %d close message for frame %llu", d.port, (unsigned long long)frame->number);
    cac::Descriptor want = frame->expected;
    want.close = true;
    want.final_fcs = false;
    if (!descriptor_matches(d, want))
      fail("port %d: close message %s, expected %s", d.port, d.text().c_str(), want.text().c_str());
    return;
  }

  // a restarted first pass repeats a descriptor already seen
  if (!dir.resync && d.seq != dir.next_seq) {
    Sent* earlier = find_seq(dir, d.seq);
    if (earlier && earlier->verdict < 0) return;
    if (earlier) return;
  }

  // After a global reset, aborted descriptors owed from before the reset come first. Their
  // frames were in flight at the reset, and the verdict must not be taken for the frame
  // that held the same sequence number a lap earlier.
  if (dir.resync && d.cause == cac::CAUSE_ABORTED) {
    dir.owed_aborted.insert(d.seq);
    return;
  }

  for (size_t index = dir.describe_from; index < dir.sent.size(); index++) refresh_drop(dir.sent[index]);
  while (dir.describe_from < dir.sent.size() &&
         (dir.sent[dir.describe_from].described || dir.sent[dir.describe_from].dropped_at_sfd ||
          dir.sent[dir.describe_from].flushed || dir.sent[dir.describe_from].must_drop))
    dir.describe_from++;
  for (size_t index = dir.describe_from; index < dir.sent.size(); index++) {
    Sent& frame = dir.sent[index];
    if (frame.described || frame.dropped_at_sfd || frame.flushed) continue;
    if (frame.must_drop) continue;
    bool aborted_ok = frame.aborted && d.cause == cac::CAUSE_ABORTED && d.cls == cac::CLASS_UNTRACKED;
    bool match = descriptor_matches(d, frame.expected) || aborted_ok;
    if (!match && frame.aborted && frame.bytes_sent > 128) match = descriptor_matches(d, frame.expected);
    if (!match) {
      if (frame.may_drop || frame.must_drop) {
        frame.dropped_at_sfd = true;
        continue;
      }
      fail("port %d frame %llu: descriptor %s, expected %s", d.port, (unsigned long long)frame.number,
           d.text().c_str(), frame.expected.text().c_str());
      frame.described = true;
      frame.seq = d.seq;
      dir.next_seq = (d.seq + 1) & 127;
      dir.resync = false;
      return;
    }
    if (frame.must_drop) fail("port %d frame %llu: accepted while the port was disabled", d.port,
                              (unsigned long long)frame.number);
    if (dir.resync) {
      dir.resync = false;
    } else if (d.seq != dir.next_seq) {
      fail("port %d frame %llu: sequence number %d, expected %d", d.port, (unsigned long long)frame.number,
           d.seq, dir.next_seq);
    }
    frame.described = true;
    frame.seq = d.seq;
    frame.issue_ns = now_ns();
    dir.next_seq = (d.seq + 1) & 127;
    if (frame.aborted && d.cause == cac::CAUSE_ABORTED) frame.expected = d;
    if (frame.close_expected && !frame.aborted) dir.close_waiting.push_back(&frame);
    if (std::getenv("TB_DEBUG"))
      note("port %d frame %llu described as seq %d%s", d.port, (unsigned long long)frame.number, d.seq,
           frame.close_expected ? ", close expected" : "");
    return;
  }
  if (!dir.resync) fail("port %d: descriptor %s matches no frame sent", d.port, d.text().c_str());
}

void on_verdict(const cac::Verdict& v) {
  Direction& dir = directions[v.port & 3];
  if (dir.owed_aborted.erase(v.seq)) return;
  Sent* frame = find_seq(dir, v.seq);
  if (!frame) return;  // a frame discarded at a reset
  if (frame->verdict >= 0) {
    fail("port %d seq %d: second verdict", v.port, v.seq);
    return;
  }
  frame->verdict = v.forward ? 1 : 0;
}

// what the transmitter must send for a frame, by the frame-level reference
bool expect_output(const Sent& f, cac::SentFrame& out) {
  cac::Frame frame;
  frame.bytes = f.bytes;
  frame.rx_error = f.rx_error;
  std::vector<cac::SentFrame> result = cac::forward_reference({frame}, [&](size_t) { return f.verdict == 1; });
  if (result.empty()) return false;
  out = result[0];
  return true;
}

// The byte on the wire when a receive clock stops may have lost its second nibble, so
// an aborted frame is compared up to the byte before it.
bool prefix_of(const Output& got, const Sent& frame) {
  size_t known = frame.aborted ? (frame.bytes_sent > 0 ? frame.bytes_sent - 1 : 0)
                 : frame.bytes_sent ? frame.bytes_sent : frame.bytes.size();
  size_t n = std::min(got.bytes.size(), known);
  // a cut frame carries data only up to its first error symbol
  if (got.first_error >= 0 && size_t(got.first_error) < n) n = size_t(got.first_error);
  return n > 0 && std::equal(got.bytes.begin(), got.bytes.begin() + long(n), frame.bytes.begin());
}

void check_output(int direction, const Output& got) {
  Direction& dir = directions[direction];
  dir.outputs_seen++;
  ports_output(direction, got);
  if (model_failed) return;
  while (dir.output_from < dir.sent.size() &&
         (dir.sent[dir.output_from].output_done || dir.sent[dir.output_from].dropped_at_sfd))
    dir.output_from++;
  for (size_t index = dir.output_from; index < dir.sent.size(); index++) refresh_drop(dir.sent[index]);
  for (size_t index = dir.output_from; index < dir.sent.size(); index++) {
    Sent& frame = dir.sent[index];
    if (frame.output_done || frame.dropped_at_sfd) continue;
    if (frame.must_drop) {
      frame.output_done = true;
      continue;
    }
    // a frame in flight at a global reset may or may not leave, and may leave cut short
    if (frame.flushed) {
      frame.output_done = true;
      if (prefix_of(got, frame)) return;
      continue;
    }
    if (!frame.described) {
      if (frame.may_drop) {
        frame.dropped_at_sfd = true;
        frame.output_done = true;
        continue;
      }
      fail("direction %d: frame out before frame %llu was described", direction,
           (unsigned long long)frame.number);
      frame.output_done = true;
      continue;
    }
    if (frame.verdict < 0) {
      fail("direction %d: frame out before frame %llu (seq %d) had its verdict", direction,
           (unsigned long long)frame.number, frame.seq);
      frame.output_done = true;
      continue;
    }
    frame.output_done = true;
    if (frame.aborted) {
      // cut while leaving, with TX_ER, or never started
      if (std::getenv("TB_DEBUG"))
        note("aborted frame %llu: got %zu bytes, %zu sent\n  got  %s\n  sent %s", (unsigned long long)frame.number,
             got.bytes.size(), frame.bytes_sent, hex_bytes(got.bytes, 400).c_str(), hex_bytes(frame.bytes, 400).c_str());
      if (frame.verdict == 1 && prefix_of(got, frame)) {
        if (!got.tx_error) fail("direction %d frame %llu: cut frame left without TX_ER", direction,
                                (unsigned long long)frame.number);
        return;
      }
      continue;
    }
    cac::SentFrame want;
    if (!expect_output(frame, want)) continue;

    if (got.bytes != want.bytes || got.tx_error != want.tx_error) {
      fail("direction %d frame %llu: sent %zu bytes%s, expected %zu bytes%s\n  got  %s\n  want %s",
           direction, (unsigned long long)frame.number, got.bytes.size(), got.tx_error ? " with TX_ER" : "",
           want.bytes.size(), want.tx_error ? " with TX_ER" : "", hex_bytes(got.bytes, 80).c_str(),
           hex_bytes(want.bytes, 80).c_str());
    }
    double latency = got.start_ns - frame.start_ns;
    bool frozen = met_freeze(frame.start_ns, got.start_ns);
    if (!frozen) dir.max_latency_ns = std::max(dir.max_latency_ns, latency);
    if (latency > 4000.0 && !frozen && test.latency_limit)
      fail("direction %d frame %llu: added latency %.0f ns over the 4 us limit", direction,
           (unsigned long long)frame.number, latency);
    dir.forwarded++;
    note_backlog(dir, index);
    return;
  }
  if (!in_global_reset) {
    fail("direction %d: unexpected frame of %zu bytes out: %s", direction, got.bytes.size(),
         hex_bytes(got.bytes, 48).c_str());
    for (size_t i = dir.sent.size() > 4 ? dir.sent.size() - 4 : 0; i < dir.sent.size(); i++) {
      const Sent& f = dir.sent[i];
      note("  frame %llu: %zu bytes, %zu sent, seq %d, verdict %d%s%s%s%s", (unsigned long long)f.number,
           f.bytes.size(), f.bytes_sent, f.seq, f.verdict, f.described ? " described" : "",
           f.aborted ? " aborted" : "", f.output_done ? " out" : "", f.dropped_at_sfd ? " dropped" : "");
    }
  }
}

// receive counters that the frames sent so far call for, as a range per counter
struct Expected {
  uint64_t low[8] = {}, high[8] = {};
};

Expected expected_counters(int port) {
  Expected e;
  for (Sent& f : directions[port].sent) {
    refresh_drop(f);
    if (f.bytes_sent == 0 && !f.aborted) continue;
    bool certain = f.described || f.taken >= 0 || f.must_drop || (f.dropped_at_sfd && !f.flushed);
    bool accepted = f.described || f.taken == 1;
    int cls = f.aborted ? 5 : f.bytes.size() > 2000 ? 4 : f.bytes.size() < 64 ? 3 : f.rx_error ? 2
              : !f.fcs_good ? 1 : -1;
    if (certain) {
      if (accepted && f.flushed) {
        // in flight at a global reset: the receive side may have closed it as aborted
        e.low[0]++;
        e.high[0]++;
        if (cls > 0) e.high[cls]++;
        e.high[5]++;
      } else if (accepted) {
        e.low[0]++;
        e.high[0]++;
        if (cls > 0) {
          e.low[cls]++;
          e.high[cls]++;
        }
      } else {
        e.high[6]++;
        e.high[7]++;
        if (disabled_for_certain(f)) e.low[6]++;
      }
    } else {
      e.high[0]++;
      if (cls > 0) e.high[cls]++;
      e.high[5]++;
      e.high[6]++;
      e.high[7]++;
    }
  }
  return e;
}

}  // namespace tb

// DPI from the core: issue trace and output streams

extern "C" void cac_issue(int kind, int pending, int tick, const svBitVecVal* payload) {
  if (!model || model_failed) return;
  issues++;
  note_issue_time();
  cac::Wide wide = wide_of(payload, 8);
  cac::Descriptor pending_descriptor;
  if (kind == cac::ISSUE_SECOND_PASS && pending >= 0 && pending < cac::PENDING_ENTRIES)
    pending_descriptor = model->pending(pending).descriptor;
  cac::Outputs out;
  try {
    out = model->issue(kind, pending, uint32_t(tick), wide);
  } catch (const cac::Violation& violation) {
    fail("model: %s (issue kind %d, pending %d, tick %d)", violation.what(), kind, pending, tick);
    model_failed = true;
    return;
  }
  max_pending = std::max(max_pending, model->pending_in_use());
  peak_live = std::max(peak_live, model->live());
  note_live_count();
  if (out.restart && pending_descriptor.close) directions[pending_descriptor.port & 3].close_restarts.push_back(pending_descriptor);
  if (kind == cac::ISSUE_FIRST_PASS) {
    cac::Descriptor d = cac::Descriptor::unpack(wide);
    on_descriptor(d);

    // issue spacing of openers of one tenant, in core cycles
    int tenant = d.cls != cac::CLASS_UNTRACKED ? model->lookup_tenant(d.sel_vni, d.sel_id) : -1;
    if (tenant >= 0 && !d.close && (is_opener(d) || d.cls == cac::CLASS_UDP)) {
      long spacing = cycles_between(last_opener_ns[tenant], now_ns());
      if (spacing >= 1 && spacing <= 16) spacing_seen[spacing]++;
      last_opener_ns[tenant] = now_ns();
    }
  }
  if (kind == cac::ISSUE_HOST) host_issue_count[cac::HostRequest::unpack(wide).opcode & 15]++;
  cac::Descriptor issued = kind == cac::ISSUE_FIRST_PASS ? cac::Descriptor::unpack(wide) : pending_descriptor;
  scenario_issue(kind, issued, out, wide);
  if (out.has_verdict) {
    expected_verdicts.push_back(out.verdict);
    on_verdict(out.verdict);
  }
  if (out.has_sdram) expected_sdram.push_back(out.sdram);
  if (out.has_denial) {
    expected_denials.push_back(out.denial);
    all_denials.push_back(out.denial);
  }
  if (out.has_host) {
    expected_host.push_back(out.host);
    HostExpectation expectation;
    if (kind == cac::ISSUE_HOST) {
      cac::HostRequest request = cac::HostRequest::unpack(wide);
      expectation.opcode = request.opcode;
      if (request.opcode == cac::HOST_SNAPSHOT) expectation.entries = live_entries_of(int(request.args[0] & 0x3FF));
      if (request.opcode == cac::HOST_SERVICE_READ) expectation.entries = pair_live_entries(int(request.args[0] & 0x7FF));
    }
    expected_host_entries.push_back(expectation);
  }
}

extern "C" void tb_core_verdict(int value) {
  if (model_failed) return;
  cac::Wide wide;
  wide.set(0, 32, uint32_t(value));
  cac::Verdict got = cac::Verdict::unpack(wide);
  if (!model) return;
  if (Sent* frame = find_seq(directions[got.port & 3], got.seq))
    if (frame->core_verdict < 0) frame->core_verdict = got.forward ? 1 : 0;
  if (expected_verdicts.empty()) {
    fail("core sent verdict port %d seq %d %s that the model did not", got.port, got.seq,
         got.forward ? "forward" : "drop");
    return;
  }
  cac::Verdict want = expected_verdicts.front();
  expected_verdicts.pop_front();
  if (!(got == want))
    fail("core verdict port %d seq %d %s, model port %d seq %d %s", got.port, got.seq,
         got.forward ? "forward" : "drop", want.port, want.seq, want.forward ? "forward" : "drop");
}

extern "C" void tb_core_sdram(const svBitVecVal* value) {
  if (model_failed) return;
  cac::SdramRequest got = cac::SdramRequest::unpack(wide_of(value, 8));
  if (!model) return;
  if (got.write) core_inserts.push_back(got.data);
  if (expected_sdram.empty()) {
    fail("core sent an SDRAM %s of slot %d that the model did not", got.write ? "write" : "read", got.slot);
    return;
  }
  cac::SdramRequest want = expected_sdram.front();
  expected_sdram.pop_front();
  // a write answers nothing, so its tag carries no meaning
  if (got.write && want.write) got.tag = want.tag;
  if (got.pack() != want.pack())
    fail("core SDRAM request %s, model %s", got.pack().hex(150).c_str(), want.pack().hex(150).c_str());
}

extern "C" void tb_core_log(const svBitVecVal* value) {
  if (model_failed) return;
  cac::DenialRecord got = cac::DenialRecord::unpack(wide_of(value, 4));
  if (!model) return;
  core_denials.push_back(got);
  if (expected_denials.empty()) {
    fail("core logged a denial that the model did not: %s", got.pack().hex(128).c_str());
    return;
  }
  cac::DenialRecord want = expected_denials.front();
  expected_denials.pop_front();
  if (!(got == want))
    fail("core denial record %s, model %s", got.pack().hex(128).c_str(), want.pack().hex(128).c_str());
}

extern "C" void tb_core_host(const svBitVecVal* value) {
  if (model_failed) return;
  cac::HostResult got = cac::HostResult::unpack(wide_of(value, 8));
  if (!model) return;
  if (expected_host.empty()) {
    fail("core sent a host result that the model did not");
    return;
  }
  cac::HostResult want = expected_host.front();
  expected_host.pop_front();
  HostExpectation expectation;
  if (!expected_host_entries.empty()) {
    expectation = expected_host_entries.front();
    expected_host_entries.pop_front();
  }
  int64_t entries = expectation.entries;
  if (!(got == want))
    fail("core host result %s, model %s", got.pack().hex(146).c_str(), want.pack().hex(146).c_str());
  service_result(expectation.opcode, got, entries);

  // a tenant's admitted less expired is its session count, which must equal its live entries
  if (entries >= 0 && expectation.opcode == cac::HOST_SNAPSHOT) {
    snapshot_entry_checks++;
    int64_t admitted = int64_t(got.data.get(0, 48)), expired = int64_t(got.data.get(96, 48));
    if (admitted - expired != entries)
      fail("snapshot: admitted %lld less expired %lld is %lld, the tenant holds %lld live entries",
           (long long)admitted, (long long)expired, (long long)(admitted - expired), (long long)entries);
  }
}

// PHY models

namespace tb {

struct Flow {
  int tenant = 1;
  bool tcp = true;
  bool vxlan = false;
  uint32_t peer = 0, local = 0;
  uint16_t peer_port = 0, local_port = 0;
};

std::vector<Flow> flows[2];  // per link
uint32_t frame_ids = 1;
uint16_t vxlan_port_setting = 4789;  // as the ports use it
uint16_t vxlan_register = 4789;      // as the host last wrote it

struct PhyRx {
  int port = 0;
  bool stopped = false;
  double restart_ns = 0;
  // byte stream
  std::vector<uint8_t> stream;   // preamble, SFD, frame
  std::vector<int> error_at;     // stream index with RX_ER, -1 for none
  size_t position = 0;
  int gap = 24;
  int idle = 0;                  // gap bytes since the last frame
  Sent* frame = nullptr;
  uint8_t byte = 0;
  bool dv = false, er = false;
  double pause_until_ns = 0;
  double next_pause_ns = 0;
  bool first_cycle_armed = false;
  bool send_now = false;
  uint64_t count = 0;

  // the port's own counters of frames taken and dropped at the SFD
  uint32_t accepted = 0, dropped = 0;
  bool counters_known = false;
  const Traffic* profile = nullptr;  // the profile that chose the current frame
  std::deque<Sent*> undecided;
  std::deque<Scripted*> scripted;    // in start order
};

PhyRx phys[4];

double ppm_now(int port) {
  if (run_start_ns < 0) return test.ppm_start[port];
  double f = std::min(1.0, std::max(0.0, (now_ns() - run_start_ns) / (test.duration_us * 1000.0)));
  return test.ppm_start[port] + f * (test.ppm_end[port] - test.ppm_start[port]);
}

FrameSpec make_spec(int port, const Traffic& t) {
  FrameSpec s;
  s.vxlan_port = vxlan_port_setting;
  s.id = frame_ids++;
  s.length = pick(t.min_length, t.max_length);
  int link = port >> 1;
  bool host_side = port & 1;

  int total = 0;
  for (auto& m : t.mix) total += m.second;
  std::string kind = "udp";
  int r = total > 0 ? pick(0, total - 1) : 0;
  for (auto& m : t.mix) {
    if (r < m.second) {
      kind = m.first;
      break;
    }
    r -= m.second;
  }

  auto& link_flows = flows[link];
  auto new_flow = [&](bool tcp, bool vxlan) {
    Flow f;
    f.tenant = pick(1, std::max(1, test.traffic_tenants > 0 ? test.traffic_tenants : test.tenants));
    f.tcp = tcp;
    f.vxlan = vxlan;
    f.peer = 0xC6336400u + uint32_t(pick(1, std::max(1, test.peers)));
    f.local = 0x0A000000u + uint32_t(pick(1, std::max(1, test.locals)));
    f.peer_port = uint16_t(pick(1024, 65000));
    f.local_port = uint16_t(tcp ? 443 : 53 + pick(0, 3));
    uint16_t service_base = 0;
    if (int ports = service_ports(service_base)) {
      f.local_port = uint16_t(service_base + pick(0, ports - 1));
      f.peer_port = uint16_t(service_base + pick(0, ports - 1));
    }
    if (int(link_flows.size()) < test.flows_per_link) link_flows.push_back(f);
    else link_flows[size_t(pick(0, int(link_flows.size()) - 1))] = f;
    return f;
  };
  auto old_flow = [&](bool tcp) -> Flow {
    std::vector<Flow*> matching;
    for (auto& f : link_flows)
      if (f.tcp == tcp) matching.push_back(&f);
    if (matching.empty()) return new_flow(tcp, false);
    return *matching[size_t(pick(0, int(matching.size()) - 1))];
  };

  // With closes from the table, a TCP close goes to a random connection of the model's
  // table, found by probing random slots (about half of them are live in a full table).
  auto table_flow = [&](Flow& found) {
    for (int tries = 0; tries < 64 && model; tries++) {
      int slot = pick(0, cac::SLOTS - 1);
      int state = model->entry(slot).state;
      if (state != cac::ENTRY_TCP_OPENING && state != cac::ENTRY_TCP_OPEN) continue;
      const cac::KeyRecord& record = model->sdram(slot);
      found.tenant = record.tenant;
      found.tcp = true;
      found.vxlan = false;
      found.peer = record.peer_addr;
      found.local = record.local_addr;
      found.peer_port = record.peer_port;
      found.local_port = record.local_port;
      return true;
    }
    return false;
  };

  // a close is aimed at a connection that the model holds, when there is one
  auto live_flow = [&](bool tcp) -> Flow {
    Flow held;
    if (test.closes_from_table && tcp && table_flow(held)) return held;
    std::vector<Flow*> live;
    for (auto& f : link_flows) {
      if (f.tcp != tcp || !model) continue;
      cac::ConnKey key;
      key.tenant = f.tenant;
      key.tuple.tcp = f.tcp;
      key.tuple.peer_addr = f.peer;
      key.tuple.local_addr = f.local;
      key.tuple.peer_port = f.peer_port;
      key.tuple.local_port = f.local_port;
      if (model->is_live(key)) live.push_back(&f);
    }
    if (live.empty()) return old_flow(tcp);
    return *live[size_t(pick(0, int(live.size()) - 1))];
  };

  Flow flow;
  s.tcp_flags = 0x10;
  if (test.single_flow) {
    if (link_flows.empty()) new_flow(kind == "syn" || kind == "tcp", false);
    flow = link_flows[0];
    if (kind == "syn") s.tcp_flags = 0x02;
  } else if (kind == "syn") {
    flow = new_flow(true, pick(0, 7) == 0);
    s.tcp_flags = 0x02;
  } else if (kind == "synfin") {
    flow = old_flow(true);
    s.tcp_flags = 0x03;
  } else if (kind == "synack") {
    flow = old_flow(true);
    s.tcp_flags = 0x12;
  } else if (kind == "tcp") {
    flow = old_flow(true);
  } else if (kind == "live") {
    flow = live_flow(true);
  } else if (kind == "fin") {
    flow = live_flow(true);
    s.tcp_flags = 0x11;
  } else if (kind == "rst") {
    flow = live_flow(true);
    s.tcp_flags = 0x04;
  } else if (kind == "udp") {
    flow = pick(0, 1) ? old_flow(false) : new_flow(false, false);
  } else if (kind == "newsyn") {
    flow = new_flow(true, false);
    s.tcp_flags = 0x02;
  } else if (kind == "newudp") {
    flow = new_flow(false, false);
  } else if (kind == "vxlan") {
    flow = new_flow(pick(0, 1), true);
    if (flow.tcp) s.tcp_flags = pick(0, 1) ? 0x02 : 0x10;
  } else {
    flow = old_flow(false);
  }

  if (kind == "arp") s.kind = Kind::ARP;
  else if (kind == "ipv6") s.kind = Kind::IPV6;
  else if (kind == "icmp") s.kind = Kind::ICMP;
  else if (flow.vxlan) s.kind = flow.tcp ? Kind::VXLAN_TCP : Kind::VXLAN_UDP;
  else s.kind = flow.tcp ? Kind::TCP : Kind::UDP;

  s.tags = 1;
  s.vlan = uint16_t(100 + flow.tenant);
  s.vni = uint32_t(5000 + flow.tenant);
  if (kind == "unmapped") s.vlan = 999;
  if (kind == "twotags") s.tags = 2;
  if (kind == "options") s.ip_options = 4 * pick(1, 10);
  if (kind == "frag") {
    s.more_fragments = true;
    int which = pick(0, 3);
    if (which == 1) s.fragment_offset = pick(2, 100);
    if (which == 2) s.ip_payload_limit = pick(0, 3);
    if (which == 3 && flow.tcp) s.fragment_offset = 1;
  }
  if (kind == "shortfrag") {
    s.kind = Kind::TCP;
    s.tcp_flags = 0x02;
    s.more_fragments = true;
    s.ip_payload_limit = pick(4, 13);
  }

  s.src_addr = host_side ? flow.local : flow.peer;
  s.dst_addr = host_side ? flow.peer : flow.local;
  s.src_port = host_side ? flow.local_port : flow.peer_port;
  s.dst_port = host_side ? flow.peer_port : flow.local_port;
  return s;
}

// a new frame for the PHY, with its errors
void start_frame(PhyRx& phy, FrameSpec spec, const Traffic& t) {
  Sent sent;
  sent.port = phy.port;
  sent.number = phy.count++;
  double r = uniform();
  if (r < t.runt) spec.length = pick(20, 63);
  else if (r < t.runt + t.oversize) spec.length = pick(2001, 2100);
  sent.bytes = build_frame(spec);
  r = uniform();
  if (r < t.bad_fcs) {
    sent.bytes.back() ^= 0x5A;
    sent.fcs_good = false;
  } else if (r < t.bad_fcs + t.rx_error) {
    sent.rx_error = true;
    sent.rx_error_at = pick(0, int(sent.bytes.size()) - 1);
  }
  if (!cac::fcs_good(sent.bytes)) sent.fcs_good = false;
  sent.expected = reference_descriptor(sent.bytes, phy.port, 0, vxlan_port_setting, sent.fcs_good, sent.rx_error);
  sent.close_expected = reference_close(sent.expected, sent.bytes.size(), sent.fcs_good, sent.rx_error);

  phy.stream.assign(7, 0x55);
  phy.stream.push_back(0xD5);
  phy.stream.insert(phy.stream.end(), sent.bytes.begin(), sent.bytes.end());
  phy.position = 0;
  phy.idle = 0;
  sent.start_ns = now_ns();

  Direction& dir = directions[phy.port];
  dir.sent.push_back(sent);
  phy.frame = &dir.sent.back();

  // gap after the frame, stretched for a load under one
  double load = std::max(0.05, std::min(1.0, t.load));
  double wire = double(phy.stream.size() + 12);
  double extra = wire * (1.0 / load - 1.0);
  phy.gap = 12 + int(extra * 2.0 * uniform());
}

void next_frame(PhyRx& phy) { start_frame(phy, make_spec(phy.port, *phy.profile), *phy.profile); }

std::deque<Scripted> scripted_frames;

Scripted* send_at(int port, double at_ns, FrameSpec spec, bool exact) {
  spec.id = frame_ids++;
  spec.vxlan_port = vxlan_port_setting;
  scripted_frames.push_back(Scripted{port & 3, at_ns, spec, nullptr, exact});
  Scripted* frame = &scripted_frames.back();
  auto& queue = phys[port & 3].scripted;
  auto at = queue.end();
  while (at != queue.begin() && (*(at - 1))->at_ns > at_ns) --at;
  queue.insert(at, frame);
  return frame;
}

// one byte time of a port's receive stream
void phy_step(PhyRx& phy) {
  phy.dv = false;
  phy.er = false;
  phy.byte = 0;
  if (phy.frame) {
    size_t i = phy.position++;
    phy.dv = true;
    phy.byte = phy.stream[i];
    if (i == 7) {
      Sent& f = *phy.frame;
      f.sfd_ns = now_ns();
      int p = phy.port;
      bool resetting = in_global_reset || f.sfd_ns < reset_window_end_ns || rx_in_reset[p] ||
                       f.sfd_ns < rx_release_ns[p] + 200.0;
      phy.undecided.push_back(phy.frame);
      f.resetting_at_sfd = resetting;
      f.may_drop_at_sfd = !test.latency_limit || f.sfd_ns < no_room_until_ns[p] || sdram_frozen ||
                          f.sfd_ns < sdram_freeze_end_ns + 1.0e6 || resetting;
      refresh_drop(f);
      if (std::getenv("TB_DEBUG"))
        note("port %d frame %llu SFD, %zu bytes%s%s%s%s %s", p, (unsigned long long)f.number, f.bytes.size(),
             f.must_drop ? " must drop" : "", f.may_drop ? " may drop" : "", f.rx_error ? " rx error" : "",
             f.close_expected ? " close" : "", f.expected.text().c_str());
    }
    if (i >= 8) {
      phy.frame->bytes_sent = i - 7;
      if (phy.frame->rx_error && int(i - 8) == phy.frame->rx_error_at) phy.er = true;
    }
    if (phy.position == phy.stream.size()) {
      phy.frame->end_ns = now_ns();
      phy.frame = nullptr;
    }
    return;
  }
  // An exact scripted frame that is due cuts a stretched gap short after the least 12 bytes.
  if (phy.gap > 0) {
    const Scripted* next = phy.scripted.empty() ? nullptr : phy.scripted.front();
    bool cut = next && next->exact && now_ns() >= next->at_ns && phy.idle >= 12 && !phy.first_cycle_armed;
    if (!cut) {
      phy.gap--;
      phy.idle++;
      return;
    }
    phy.gap = 0;
  }
  double rel_us = (now_ns() - run_start_ns) / 1000.0;
  const Traffic* active = nullptr;
  for (const Traffic& profile : test.traffic[phy.port])
    if (profile.on && rel_us >= profile.start_us && rel_us < profile.stop_us) {
      active = &profile;
      break;
    }
  static const Traffic idle;
  const Traffic& t = active ? *active : (test.traffic[phy.port].empty() ? idle : test.traffic[phy.port][0]);
  phy.profile = &t;

  // A scripted frame starts when it is due, and a frame of the profile starts only if it
  // ends, gap included, before the next scripted one is due.
  if (!phy.scripted.empty() && !phy.first_cycle_armed) {
    Scripted* next = phy.scripted.front();
    if (now_ns() >= next->at_ns) {
      Traffic clean;
      clean.load = 1.0;
      phy.scripted.pop_front();
      start_frame(phy, next->spec, clean);
      next->sent = phy.frame;
      phy_step(phy);
      return;
    }
    if (now_ns() + (t.max_length + 8 + 24) * BYTE_NS * 1.2 > next->at_ns) return;
  }
  bool want = phy.send_now || (traffic_enabled && active && rel_us < test.duration_us);
  if (phy.first_cycle_armed) want = false;  // idle until the receive reset ends
  if (want && !phy.send_now && t.pause_every_us > 0) {
    if (now_ns() >= phy.next_pause_ns) {
      phy.pause_until_ns = now_ns() + t.pause_for_us * 1000.0;
      phy.next_pause_ns = now_ns() + t.pause_every_us * 1000.0 * (0.5 + uniform());
    }
    if (now_ns() < phy.pause_until_ns) want = false;
  }
  if (!want) return;
  phy.send_now = false;
  next_frame(phy);
  phy_step(phy);
}

}  // namespace tb

// a whole number of picoseconds, so that the PLL models take up the offset exactly
extern "C" double tb_ref_half_period() { return std::round(20000.0 / (1.0 + test.reference_ppm * 1e-6)) / 1000.0; }

// A kept count of a direction as the case sets it before the first reset, with the
// between-frames flag starting set and everything else at zero. -1 when the case leaves
// the direction alone.
extern "C" int tb_kept_value(int direction, int field) {
  static const char* names[9] = {"write", "seq", "described", "done", "open", "pending", "read", "released",
                                 "between"};
  auto it = test.kept.find(direction & 3);
  if (it == test.kept.end() || field < 0 || field > 8) return -1;
  auto value = it->second.find(names[field]);
  if (value != it->second.end()) return int(value->second);
  return field == 8 ? 1 : 0;
}

extern "C" double tb_rx_half_period(int port) {
  PhyRx& phy = phys[port & 3];
  if (phy.stopped) {
    if (now_ns() < phy.restart_ns) return 0.0;
    phy.stopped = false;
  }
  return 4.0 / (1.0 + ppm_now(port & 3) * 1e-6);
}

uint32_t from_gray(uint32_t gray) {
  for (uint32_t shift = 1; shift < 32; shift <<= 1) gray ^= gray >> shift;
  return gray;
}

// Each SFD moves exactly one of the port's counters within a few cycles, unless the
// receive side is in reset and ignores the frame, so the counters say which frames the
// device took. A frame left without a counter step 600 ns after its SFD was ignored.
// The counts are the ports' 5-bit event counts, sampled far more often than they wrap.
constexpr uint32_t EVENT_MASK = 0x1f;

void decide_frames(PhyRx& phy, uint32_t accepted, uint32_t dropped) {
  accepted &= EVENT_MASK;
  dropped &= EVENT_MASK;
  if (!phy.counters_known) {
    phy.accepted = accepted;
    phy.dropped = dropped;
    phy.counters_known = true;
    return;
  }
  auto take_one = [&](int outcome) {
    while (!phy.undecided.empty()) {
      Sent* f = phy.undecided.front();
      phy.undecided.pop_front();
      if (f->sfd_ns <= 0 || f->dropped_at_sfd) continue;
      f->taken = outcome;
      return;
    }
    fail("port %d: a counter stepped with no frame at its SFD", phy.port);
  };
  while (phy.accepted != accepted) {
    phy.accepted = (phy.accepted + 1) & EVENT_MASK;
    take_one(1);
  }
  while (phy.dropped != dropped) {
    phy.dropped = (phy.dropped + 1) & EVENT_MASK;
    take_one(0);
  }
  while (!phy.undecided.empty() && phy.undecided.front()->sfd_ns > 0 &&
         now_ns() - phy.undecided.front()->sfd_ns > 600.0) {
    Sent* f = phy.undecided.front();
    phy.undecided.pop_front();
    f->taken = 0;
    f->ignored = true;
  }
}

extern "C" int tb_rx_symbol(int port, int rising, int accepted, int disabled, int no_room) {
  PhyRx& phy = phys[port & 3];
  decide_frames(phy, from_gray(uint32_t(accepted)), from_gray(uint32_t(disabled)) + from_gray(uint32_t(no_room)));
  if (rising) phy_step(phy);
  int nibble = rising ? (phy.byte & 0xF) : (phy.byte >> 4);
  int ctl = rising ? phy.dv : (phy.dv ^ phy.er);
  return nibble | ctl << 4;
}

// transmit capture
namespace tb {

struct PhyTx {
  bool in_frame = false;
  std::vector<uint8_t> bytes;
  bool error = false;
  long first_error = -1;
  double start_ns = 0;
  int idle = 100;
  bool seen_sfd = false;
  uint64_t short_gaps = 0;
  uint64_t gaps_of[12] = {};          // shortened gaps by their length in bytes
  int least_gap = 1000;

  // byte times of the transmit clock from the start of traffic to its end
  double first_byte_ns = -1, last_byte_ns = -1;
  uint64_t byte_times = 0;
};

PhyTx captures[4];

}  // namespace tb

extern "C" void tb_tx_byte(int port, int value, int enable, int error) {
  PhyTx& cap = captures[port & 3];
  if (run_start_ns >= 0 && traffic_end_ns == 0) {
    if (cap.first_byte_ns < 0) cap.first_byte_ns = now_ns();
    cap.last_byte_ns = now_ns();
    cap.byte_times++;
  }
  if (enable) {
    if (!cap.in_frame) {
      cap.in_frame = true;
      cap.bytes.clear();
      cap.error = false;
      cap.first_error = -1;
      cap.seen_sfd = false;
      cap.start_ns = now_ns();
      if (cap.idle < 8 && !in_global_reset) fail("port %d: gap of %d bytes before a frame", port, cap.idle);
      if (cap.idle < 12) {
        cap.short_gaps++;
        cap.gaps_of[std::max(0, cap.idle)]++;
      }
      cap.least_gap = std::min(cap.least_gap, cap.idle);
    }
    if (error) cap.error = true;
    if (!cap.seen_sfd) {
      if (value == 0xD5) cap.seen_sfd = true;
      else if (value != 0x55) fail("port %d: preamble byte %02x", port, value);
      cap.idle = 0;
      return;
    }
    if (error && cap.first_error < 0) cap.first_error = long(cap.bytes.size());
    cap.bytes.push_back(uint8_t(value));
    cap.idle = 0;
    return;
  }
  if (cap.in_frame) {
    cap.in_frame = false;
    Output out;
    out.bytes = cap.bytes;
    out.tx_error = cap.error;
    out.first_error = cap.first_error;
    out.start_ns = cap.start_ns;
    check_output((port & 3) ^ 1, out);
  }
  cap.idle++;
}

// bring-up, events and the end of the test

namespace tb {

uint32_t seed_words[13];
cac::Seeds host_seeds;
std::set<std::pair<int, int>> map_places_used;
bool bring_up_done = false;
bool bringing_up_again = false;
bool finishing = false;
bool finished = false;
int resets_seen = 0;
std::vector<std::string> checks_run;

cac::TenantConfig tenant_config(int tenant) {
  cac::TenantConfig c;
  c.enabled = true;
  c.host_exempt = false;
  c.rate = 131072;
  c.burst = 1600;
  c.session_limit = 1000;
  c.source_rate = 65536;
  c.source_burst = 4000;
  c.source_session_limit = 64;
  auto it = test.tenant_fields.find(tenant);
  if (it != test.tenant_fields.end()) {
    for (auto& field : it->second) {
      const std::string& k = field.first;
      uint32_t v = field.second;
      if (k == "enabled") c.enabled = v;
      else if (k == "host_exempt") c.host_exempt = v;
      else if (k == "rate") c.rate = v;
      else if (k == "burst") c.burst = v;
      else if (k == "session_limit") c.session_limit = v;
      else if (k == "source_rate") c.source_rate = v;
      else if (k == "source_burst") c.source_burst = v;
      else if (k == "source_session_limit") c.source_session_limit = v;
      else fail("unknown tenant field %s", k.c_str());
    }
  }
  return c;
}

void write_enable(uint32_t mask) {
  host_write(REG_PORT_ENABLE, {mask});
  host_call([mask]() {
    for (int p = 0; p < 4; p++) {
      bool on = (mask >> p) & 1;
      if (on != enabled[p]) {
        enable_change_ns[p] = now_ns();
        enable_timeline[p].push_back({now_ns(), on});
      }
      enabled[p] = on;
    }
    if (mask == 0) vxlan_port_setting = vxlan_register;
  });
}

// everything the host does after a reset, through the real SPI port
void bring_up() {
  host_read(REG_ID, 1, [](const std::vector<uint32_t>& w) {
    if (w.empty() || w[0] != DEVICE_ID) fail("ID reads %08x, expected %08x", w.empty() ? 0 : w[0], DEVICE_ID);
  });
  host_poll(REG_STATUS, 0x3, 0x3);
  host_call([]() { note("core and SDRAM ready"); });

  for (int i = 0; i < 13; i++) host_operation(cac::host_seed_write(i, seed_words[i]));

  for (auto& global : test.globals) {
    uint16_t address = global.first == "untracked_policy" ? REG_UNTRACKED
                       : global.first == "global_limit"   ? REG_GLOBAL_LIMIT
                       : global.first == "scan_gap"       ? REG_SCAN_GAP
                       : global.first == "age_divider"    ? REG_AGE_DIVIDER
                       : global.first == "vxlan_port"     ? REG_VXLAN_PORT
                                                          : 0xFFFF;
    if (address == 0xFFFF) {
      fail("unknown global %s", global.first.c_str());
      continue;
    }
    host_write(address, {global.second});
    if (address == REG_VXLAN_PORT) vxlan_port_setting = vxlan_register = uint16_t(global.second);
  }
  host_poll(REG_STATUS, 1u << 6, 0);

  // tenants and their map entries, VLAN 100 + t and VNI 5000 + t
  std::set<std::pair<int, int>>& used = map_places_used;
  used.clear();
  for (int t = 1; t <= test.tenants; t++) {
    cac::TenantConfig config = tenant_config(t);
    host_operation(cac::host_config_write(t, config));

    // start with a full bucket rather than an empty one
    cac::TenantState state;
    state.tokens = config.burst;
    host_operation(cac::host_state_write(t, state));
    for (int vni = 0; vni < 2; vni++) {
      uint32_t id = vni ? uint32_t(5000 + t) : uint32_t(100 + t);
      cac::MapHash h = host_seeds.map(vni, id);
      cac::MapEntry entry;
      entry.valid = true;
      entry.vni = vni;
      entry.id = id;
      entry.tenant = t;
      bool placed = false;
      for (int table = 0; table < 2 && !placed; table++)
        for (int way = 0; way < 2 && !placed; way++) {
          int set = table ? h.set1 : h.set0;
          if (used.count({table * 512 + set, way})) continue;
          used.insert({table * 512 + set, way});
          host_operation(cac::host_map_write(table, set, way, entry));
          placed = true;
        }
      if (!placed) fail("no place in the tenant map for selector %u", id);
    }
  }
  if (service_used()) service_bring_up();
  write_enable(test.enable_mask);
  host_wait(3.0);
  host_call([]() {
    if (!bring_up_done) {
      bring_up_done = true;
      run_start_ns = now_ns();
      wall_traffic_start = WallClock::now();
      traffic_enabled = true;
      for (int p = 0; p < 4; p++)
        phys[p].next_pause_ns = now_ns() + (test.traffic[p].empty() ? 0.0 : test.traffic[p][0].pause_every_us * 1000.0);
      note("bring-up done, traffic starts");
    } else {
      // the run's clock stands still from the reset to the end of the new bring-up
      run_start_ns += now_ns() - global_reset_ns;
      bringing_up_again = false;
      traffic_enabled = true;
      note("bring-up after reset done");
    }
  });
}

// records read from the log ring, in denial order since the last core reset
struct LogState {
  uint32_t held = 0, drops = 0;
  size_t next = 0;
  uint64_t popped = 0;
};
LogState log;

void log_record_read(const std::vector<uint32_t>& words) {
  if (words.size() < 4) {
    fail("log record read returned %zu words", words.size());
    return;
  }
  cac::Wide wide;
  for (int k = 0; k < 4; k++) wide.set(32 * k, 32, words[size_t(k)]);
  cac::DenialRecord got = cac::DenialRecord::unpack(wide);
  log.popped++;
  // records are held in denial order; a record dropped at a full ring is skipped
  while (log.next < all_denials.size() && !(all_denials[log.next] == got)) log.next++;
  if (log.next == all_denials.size()) fail("log record %s is not among the model's denials", wide.hex(128).c_str());
  else log.next++;
}

int traffic_tenant_count() { return test.traffic_tenants > 0 ? test.traffic_tenants : test.tenants; }

bool traffic_running() { return traffic_enabled; }

int host_issues(int opcode) { return host_issue_count[opcode & 15]; }

// counters, snapshots, live count and log ring against the model and the scoreboard
void final_checks() {
  host_call([]() {
    traffic_enabled = false;
    wall_traffic_end = WallClock::now();
    traffic_end_ns = now_ns();
    note("traffic stopped, draining");
  });
  host_wait(test.drain_us);

  host_read(REG_RX_STATS, 32, [](const std::vector<uint32_t>& w) {
    static const char* names[8] = {"RX_FRAMES", "RX_BAD_FCS", "RX_ERRORS", "RX_RUNTS",
                                   "RX_OVERSIZE", "RX_ABORTED", "RX_DISABLED", "RX_NO_ROOM"};
    checks_run.push_back("receive counters");
    if (w.size() != 32) {
      fail("receive counter read returned %zu words", w.size());
      return;
    }
    for (int p = 0; p < 4; p++) {
      Expected e = expected_counters(p);
      uint64_t drops = uint64_t(w[p * 8 + 6]) + w[p * 8 + 7];
      for (int n = 0; n < 6; n++) {
        if (w[p * 8 + n] < e.low[n] || w[p * 8 + n] > e.high[n])
          fail("port %d %s reads %u, expected %llu to %llu", p, names[n], w[p * 8 + n],
               (unsigned long long)e.low[n], (unsigned long long)e.high[n]);
      }
      if (w[p * 8 + 6] < e.low[6] || drops > e.high[6] + e.high[7])
        fail("port %d drops at the SFD read %u disabled and %u without room, expected at least %llu "
             "disabled and at most %llu in all", p, w[p * 8 + 6], w[p * 8 + 7], (unsigned long long)e.low[6],
             (unsigned long long)(e.high[6] + e.high[7]));
      note("port %d receive counters %u %u %u %u %u %u %u %u", p, w[p * 8], w[p * 8 + 1], w[p * 8 + 2],
           w[p * 8 + 3], w[p * 8 + 4], w[p * 8 + 5], w[p * 8 + 6], w[p * 8 + 7]);
    }
  });
  host_read(REG_TX_STATS, 16, [](const std::vector<uint32_t>& w) {
    checks_run.push_back("transmit counters");
    for (int p = 0; p < 4 && w.size() == 16; p++) {
      Direction& dir = directions[p ^ 1];
      uint64_t sum = uint64_t(w[p * 4]) + w[p * 4 + 1] + w[p * 4 + 2] + w[p * 4 + 3];
      if (resets_seen == 0 && uint64_t(w[p * 4]) + w[p * 4 + 2] != dir.outputs_seen)
        fail("port %d sent %llu frames, TX_FRAMES + TX_ERRORS read %u", p,
             (unsigned long long)dir.outputs_seen, w[p * 4] + w[p * 4 + 2]);
      note("port %d transmit counters %u sent, %u dropped, %u with error, %u flushed (sum %llu)", p, w[p * 4],
           w[p * 4 + 1], w[p * 4 + 2], w[p * 4 + 3], (unsigned long long)sum);
    }
  });

  host_read(REG_LIVE, 1, [](const std::vector<uint32_t>& w) {
    checks_run.push_back("live count");
    if (!w.empty()) live_entries_read = w[0];
    if (model && !w.empty() && w[0] != model->live())
      fail("LIVE_ENTRIES reads %u, model holds %u", w[0], model->live());
  });

  for (int t = 0; t <= test.tenants; t++) {
    host_operation(cac::host_snapshot(t), [t](const std::vector<uint32_t>& w) {
      if (!model || w.size() < 5) return;
      checks_run.push_back("tenant snapshots");
      uint64_t admitted = w[0] | uint64_t(w[1] & 0xFFFF) << 32;
      uint64_t denied = (w[1] >> 16) | uint64_t(w[2]) << 16;
      uint64_t expired = w[3] | uint64_t(w[4] & 0xFFFF) << 32;
      const cac::TenantCounters& c = model->tenant_counters(t);
      if (admitted != c.admitted || denied != c.denied || expired != c.expired)
        fail("tenant %d snapshot %llu/%llu/%llu, model %llu/%llu/%llu", t, (unsigned long long)admitted,
             (unsigned long long)denied, (unsigned long long)expired, (unsigned long long)c.admitted,
             (unsigned long long)c.denied, (unsigned long long)c.expired);
      note("tenant %d admitted %llu denied %llu expired %llu", t, (unsigned long long)admitted,
           (unsigned long long)denied, (unsigned long long)expired);
    });
  }

  if (service_used()) service_final_reads();

  // the log ring: held records in order, then the drop count
  host_read(REG_LOG_DROPS, 1, [](const std::vector<uint32_t>& w) { log.drops = w.empty() ? 0 : w[0]; });
  host_read(REG_LOG_STATUS, 1, [](const std::vector<uint32_t>& w) {
    log.held = w.empty() ? 0 : w[0] & 0x3FF;
    note("log ring holds %u records, %u dropped, model denied %zu", log.held, log.drops, all_denials.size());
    if (!test.drain_log) return;
    uint32_t to_read = std::min<uint32_t>(log.held, 32);
    for (uint32_t i = 0; i < to_read; i++) {
      HostStep step;
      step.type = HostStep::READ;
      step.address = REG_LOG_RECORD0;
      step.count = 4;
      step.on_read = [](const std::vector<uint32_t>& r) { log_record_read(r); };
      spi.steps.insert(spi.steps.begin() + long(i), step);
    }
  });
  host_read(REG_LOG_STATUS, 1, [](const std::vector<uint32_t>& w) {
    checks_run.push_back("log ring");
    uint32_t left = w.empty() ? 0 : w[0] & 0x3FF;
    if (!test.drain_log || denials_before_reset != 0) return;
    uint64_t total = log.popped + left + log.drops;
    if (total != all_denials.size())
      fail("log ring: %llu read + %u held + %u dropped, model denied %zu", (unsigned long long)log.popped,
           left, log.drops, all_denials.size());
  });

  host_call([]() { finishing = true; });
}

int control_bits_card = 0, control_bits_pll = 0, control_bits_freeze = 0;
double control_release_ns = 0, freeze_release_ns = 0;

void card_reset(double us) {
  control_bits_card = 1;
  control_release_ns = now_ns() + us * 1000.0;
}
int program_n_low_count = 0;

// Frames of a port that the device took, that ended at least settle_ns ago and whose
// descriptor the core has not issued yet
int descriptors_waiting(int port, double settle_ns) {
  Direction& dir = directions[port];
  int count = 0;
  for (size_t i = dir.describe_from; i < dir.sent.size(); i++) {
    const Sent& f = dir.sent[i];
    if (f.sfd_ns <= 0 || f.described || f.dropped_at_sfd || f.aborted || f.taken == 0) continue;
    if (f.end_ns >= 0 && now_ns() - f.end_ns >= settle_ns) count++;
  }
  return count;
}

// the frames that follow a receive clock's return, checked at the end
struct ClockLossCheck {
  int port = 0;
  double from_ns = 0;
  int frames = 0;
  int waiting = 0;  // descriptors in the FIFO when the clock stopped
};

std::vector<ClockLossCheck> clock_loss_checks;

// An rx_stop with a condition waits for it. With "empty" it waits until every frame that
// has ended on the port has been issued and a frame now arriving has under 64 bytes, so
// that the descriptor FIFO is empty, and with "waiting N" until N descriptors wait in it.
// A conditioned stop also waits while the frame now arriving is within OPENING_BYTES of its
// SFD. The receive side opens a frame and steps its count on the fifth RXC rising edge after
// the SFD reaches the pins (34 ns), and a stop before that leaves the frame neither dropped
// at its SFD nor counted.
constexpr size_t OPENING_BYTES = 16;

bool rx_stop_ready(Event& e) {
  int port = int(std::stoul(e.args.at(0), nullptr, 0)) & 3;
  const PhyRx& phy = phys[port];
  bool opening = phy.frame && phy.position > 7 && phy.frame->bytes_sent < OPENING_BYTES;
  if (e.args.size() > 2 && opening) return false;
  for (size_t i = 2; i < e.args.size(); i++) {
    bool young = !phy.frame || phy.frame->bytes_sent < 64;
    if (e.args[i] == "empty" && (!young || descriptors_waiting(port, 0.0) != 0)) return false;
    if (e.args[i] == "waiting" && i + 1 < e.args.size() &&
        descriptors_waiting(port, 300.0) < int(std::stoul(e.args[i + 1], nullptr, 0)))
      return false;
  }
  return true;
}

// A checkpoint under traffic. Every tenant's snapshot is checked against its live entries
// when the core returns it. LIVE_ENTRIES trails the core by its pointer crossing and the
// SPI read, so it must equal a count that the model held from 2 us before the read
// started to its end.
int checkpoints_started = 0, checkpoints_done = 0;

void checkpoint() {
  int number = ++checkpoints_started;
  for (int t = 1; t <= test.tenants; t++) host_operation(cac::host_snapshot(t));
  auto from_ns = std::make_shared<double>(0.0);
  host_call([from_ns]() { *from_ns = now_ns() - 2000.0; });
  host_read(REG_LIVE, 1, [from_ns, number](const std::vector<uint32_t>& w) {
    checks_run.push_back("live count at checkpoints");
    checkpoints_done++;
    if (!model || w.empty()) {
      fail("checkpoint %d: no model or no LIVE_ENTRIES word", number);
      return;
    }
    uint32_t low = 0xFFFFFFFF, high = 0;
    bool held = false;
    for (size_t i = 0; i < live_history.size(); i++) {
      double until = i + 1 < live_history.size() ? live_history[i + 1].first : now_ns();
      if (until < *from_ns) continue;
      low = std::min(low, live_history[i].second);
      high = std::max(high, live_history[i].second);
      held |= live_history[i].second == w[0];
    }
    note("checkpoint %d: LIVE_ENTRIES %u, model %u to %u since the read began", number, w[0], low, high);
    if (!held) fail("checkpoint %d: LIVE_ENTRIES reads %u, the model held %u to %u", number, w[0], low, high);
  });
  if (service_used()) service_start("service_check", {});
}

void start_event(Event& e) {
  if (e.name == "rx_stop" && !rx_stop_ready(e)) {
    e.most_waiting = std::max(e.most_waiting, descriptors_waiting(int(std::stoul(e.args.at(0), nullptr, 0)) & 3, 300.0));
    if (model) e.most_pending = std::max(e.most_pending, model->pending_in_use());
    if (now_ns() - run_start_ns > (e.at_us + 300.0) * 1000.0) {
      e.done = true;
      fail("rx_stop of port %s: its condition was not met within 300 us (at most %d descriptors waited, "
           "and the pending table held at most %d entries)", e.args.at(0).c_str(), e.most_waiting, e.most_pending);
    }
    return;
  }
  e.done = true;
  note("event %s", e.name.c_str());
  auto arg = [&](size_t i) { return i < e.args.size() ? std::stod(e.args[i]) : 0.0; };
  if (e.name == "rx_stop") {
    int port = int(arg(0)) & 3;
    PhyRx& phy = phys[port];
    for (size_t i = 2; i < e.args.size(); i++)
      if (e.args[i] == "check" && i + 1 < e.args.size()) {
        ClockLossCheck check;
        check.port = port;
        check.from_ns = now_ns() + arg(1) * 1000.0;
        check.frames = int(std::stoul(e.args[i + 1], nullptr, 0));
        check.waiting = descriptors_waiting(port, 300.0);
        clock_loss_checks.push_back(check);
        note("port %d receive clock stops with %d descriptors waiting", port, check.waiting);
      }
    phy.stopped = true;
    phy.restart_ns = now_ns() + arg(1) * 1000.0;
    if (phy.frame) {
      if (phy.position <= 7) {
        phy.frame->dropped_at_sfd = true;  // the SFD never reached the device
        phy.frame->sfd_ns = 0;
      } else {
        phy.frame->aborted = true;
        phy.frame->close_expected = false;
      }
      phy.frame = nullptr;
      phy.gap = 12;
      phy.idle = 0;
    }
    if (test.rx_first_cycle == port) phy.first_cycle_armed = true;
  } else if (e.name == "card_reset" || e.name == "pll_b_unlock") {
    if (e.name == "card_reset") control_bits_card = 1;
    else control_bits_pll = 1;
    control_release_ns = now_ns() + arg(0) * 1000.0;
  } else if (e.name == "enable") {
    write_enable(uint32_t(std::stoul(e.args.at(0), nullptr, 0)));
  } else if (e.name == "write") {
    uint16_t address = uint16_t(std::stoul(e.args.at(0), nullptr, 0));
    uint32_t value = uint32_t(std::stoul(e.args.at(1), nullptr, 0));
    host_write(address, {value});
    if (address == REG_VXLAN_PORT) host_call([value]() {
      bool any = false;
      for (int p = 0; p < 4; p++) any |= enabled[p];
      vxlan_register = uint16_t(value);
      if (!any) vxlan_port_setting = vxlan_register;
    });
  } else if (e.name == "flush") {
    host_operation(cac::host_flush(int(arg(0))), nullptr);
    if (e.args.size() > 1 && e.args[1] == "nowait") return;
    host_poll(REG_STATUS, 1u << 7, 0);
    host_call([]() { note("flush finished"); });
  } else if (e.name == "config") {
    int tenant = int(arg(0));
    for (size_t i = 1; i + 1 < e.args.size(); i += 2) test.tenant_fields[tenant][e.args[i]] = number(e.args[i + 1]);
    host_operation(cac::host_config_write(tenant, tenant_config(tenant)));
  } else if (e.name == "sdram_freeze") {
    control_bits_freeze = 1;
    freeze_release_ns = now_ns() + arg(0) * 1000.0;
    freeze_windows.push_back({now_ns(), 1e18});
    sdram_frozen = true;
  } else if (e.name == "reboot") {
    host_write(REG_REBOOT, {0x424F4F54});
    host_read(REG_FLASH_STATUS, 1, [](const std::vector<uint32_t>& w) {
      checks_run.push_back("reboot refusal");
      if (w.empty() || !(w[0] & 4)) fail("reboot during a flash erase was not refused (FLASH_STATUS %08x)", w.empty() ? 0 : w[0]);
    });
  } else if (e.name == "flash_erase") {
    host_write(REG_FLASH_ADDRESS, {number(e.args.at(0))});
    host_write(REG_FLASH_COMMAND, {3});
  } else if (e.name == "checkpoint") {
    checkpoint();
  } else if (!start_scenario(e.name, e.args)) {
    fail("unknown event %s", e.name.c_str());
  }
}

}  // namespace tb

extern "C" int tb_tick(double now, int miso, int program_n, int irq) {
  (void)now;
  (void)irq;
  static int last_program_n = 1;
  static double program_n_fall_ns = 0;
  if (!program_n && last_program_n) {
    program_n_low_count++;
    program_n_fall_ns = now_ns();
  }
  if (program_n && !last_program_n) scenario_reboot_pulse(program_n_fall_ns, now_ns() - program_n_fall_ns);
  last_program_n = program_n;

  // card reset released after its time; PLL B lock likewise
  if ((control_bits_card || control_bits_pll) && now_ns() >= control_release_ns) {
    control_bits_card = 0;
    control_bits_pll = 0;
  }
  if (control_bits_freeze && now_ns() >= freeze_release_ns) {
    control_bits_freeze = 0;
    sdram_frozen = false;
    sdram_freeze_end_ns = now_ns();
    // the backlog built up meanwhile drains only through shortened gaps
    if (!freeze_windows.empty()) freeze_windows.back().second = now_ns() + 1.0e6;
  }

  if (bring_up_done && !finishing && !bringing_up_again) {
    scenario_tick();
    double rel_us = (now_ns() - run_start_ns) / 1000.0;
    for (auto& e : test.events)
      if (!e.done && rel_us >= e.at_us) start_event(e);
    if (rel_us >= test.duration_us && !finished && !scenario_busy()) {
      finished = true;
      final_checks();
    }
  }
  spi.tick(miso);

  int card_reset_n = now_ns() < test.first_reset_us * 1000.0 || control_bits_card ? 0 : 1;
  int bits = spi.wire.mosi | spi.wire.sck << 1 | spi.wire.cs_n << 2 | card_reset_n << 3 | control_bits_pll << 4 |
             control_bits_freeze << 5;
  if (finishing && spi.steps.empty() && !spi.wire.busy) bits |= 1 << 7;
  return bits;
}

extern "C" int tb_reset_edge(int domain, int asserted, double now) {
  (void)now;
  if (domain == 1) {
    if (asserted) {
      // a core reset restarts the model and leaves every frame in flight unresolved
      if (bring_up_done) {
        resets_seen++;
        note("core reset: model restarts, frames in flight are flushed");
        in_global_reset = true;
        global_reset_ns = now_ns();
        bringing_up_again = true;
        spi.paused = true;
        spi.steps.clear();
        spi.wire.busy = false;
        for (auto& dir : directions) {
          for (auto& f : dir.sent)
            if (!f.output_done) f.flushed = true;
          dir.close_waiting.clear();
          dir.resync = true;
        }
        traffic_enabled = false;
        for (int p = 0; p < 4; p++) {
          if (enabled[p]) enable_timeline[p].push_back({now_ns(), false});
          enabled[p] = false;
        }
        service_core_reset();
      }
      new_model();
    } else {
      in_global_reset = false;
      reset_window_end_ns = now_ns() + 2000.0;
    }
  }
  static bool ctrl_reset_seen = false;
  if (domain == 0 && asserted) ctrl_reset_seen = true;
  if (domain == 0 && !asserted && ctrl_reset_seen) {
    spi.paused = false;
    if (resets_seen > 0 || !bring_up_done) {
      if (bring_up_done) bring_up();
    }
    if (test.spi_first_cycle) {
      // an ID read whose CS_N falls in the first control cycle after the reset
      HostStep step;
      step.type = HostStep::READ;
      step.address = REG_ID;
      step.count = 1;
      step.on_read = [](const std::vector<uint32_t>& w) {
        checks_run.push_back("first-cycle SPI read");
        if (w.empty() || w[0] != DEVICE_ID)
          fail("ID read in the first cycle after reset returned %08x", w.empty() ? 0 : w[0]);
      };
      // then a snapshot written before the core is ready, which must wait and then run
      std::deque<HostStep> saved;
      saved.swap(spi.steps);
      host_operation(cac::host_snapshot(0), [](const std::vector<uint32_t>& w) {
        checks_run.push_back("host operation written before the core was ready");
        for (size_t i = 0; i < w.size() && i < 5; i++)
          if (w[i] != 0) fail("snapshot after reset reads %08x in word %zu", w[i], i);
      });
      for (auto& later : saved) spi.steps.push_back(later);
      spi.steps.push_front(step);
      if (!spi.wire.busy) {
        spi.steps.pop_front();
        spi.start(step);
        return 1;
      }
    }
  }
  if (domain >= 4) {
    int port = domain - 4;
    rx_in_reset[port] = asserted;
    if (!asserted) {
      rx_release_ns[port] = now_ns();
      no_room_until_ns[port] = now_ns() + 1000.0;
      PhyRx& phy = phys[port];
      if (phy.first_cycle_armed) {
        phy.first_cycle_armed = false;
        phy.send_now = true;
        phy.gap = 0;
        checks_run.push_back("first-cycle frame after a receive reset");
      }
    }
  }
  return 0;
}

int flash_erases = 0;

extern "C" void tb_sdram_errors(int count) {
  if (count != 0) fail("the SDRAM model reported %d protocol or timing errors", count);
}

extern "C" void tb_flash_golden(int changed) {
  if (changed != 0) fail("%d bytes of the golden image changed", changed);
}

extern "C" void tb_flash_event(int command, int address, int busy) {
  scenario_flash_event(command, address, busy);
  if (command == 0xD8 && !busy) flash_erases++;
  bool inside = address >= 0x400000 && address <= 0x7FFFFF;
  if ((command == 0x02 || command == 0xD8) && !inside)
    fail("flash %02x at %06x outside the update region", command, address);
  if (command == 0x01) fail("flash status register written");
  if (command != 0x03 && command != 0x05 && command != 0x06 && command != 0x02 && command != 0xD8)
    fail("flash command %02x", command);
  (void)busy;
}


int main(int argc, char** argv) {
  std::string case_path;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a[0] != '+' && case_path.empty()) case_path = a;
  }
  if (case_path.empty()) {
    std::fprintf(stderr, "usage: %s tests/cases/top_NAME.txt\n", argv[0]);
    return 2;
  }
  load_case(case_path);
  rng.seed(test.seed);
  for (int i = 0; i < 13; i++) seed_words[i] = uint32_t(rng());
  if (test.collide_seed) {
    // Seed bits 16 to 66 meet the peer port (key bits 16 to 31) in every output bit, so
    // with them clear two keys that differ only in the peer port hash alike.
    seed_words[0] &= 0x0000FFFFu;
    seed_words[1] = 0;
    seed_words[2] &= ~0x7u;
  }
  for (int i = 0; i < 13; i++) host_seeds.write_word(i, seed_words[i]);
  for (auto& t : last_opener_ns) t = -1e9;
  for (int p = 0; p < 4; p++) {
    phys[p].port = p;
    directions[p].port = p;
  }

  context = new VerilatedContext;
  context->commandArgs(argc, argv);
  context->threads(1);
  Vtb_top* top = new Vtb_top{context};

  new_model();
  spi.paused = true;
  bring_up();

  // bring-up and the end checks take about 200 us of SPI traffic for each tenant
  double limit_ns = (test.duration_us + test.drain_us + 3000.0 + 250.0 * test.tenants + service_setup_us()) * 1000.0;
  if (test.limit_us > 0) limit_ns = test.limit_us * 1000.0;
  while (!context->gotFinish()) {
    top->eval();
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
    if (now_ns() > limit_ns) {
      fail("time-out at %.0f us: the test never finished (host program stuck or device silent)", now_ns() / 1000.0);
      break;
    }
  }
  top->final();
#if VM_COVERAGE
  const char* coverage = std::getenv("TB_COVERAGE_FILE");
  context->coveragep()->write(coverage ? coverage : "coverage.dat");
#endif

  // the decisions at the SFD against the enables, now that every enable write is known
  for (int d = 0; d < 4; d++) {
    for (auto& f : directions[d].sent) {
      if (f.sfd_ns <= 0) continue;
      if (f.taken == 1 && disabled_for_certain(f))
        fail("port %d frame %llu: taken while the port was disabled", d, (unsigned long long)f.number);
      bool room_expected = enabled_at(d, f.sfd_ns) && !near_enable_change(d, f.sfd_ns) && !f.may_drop_at_sfd;
      if (f.taken == 0 && !f.ignored && room_expected)
        fail("port %d frame %llu: dropped at its SFD with the port enabled and room expected", d,
             (unsigned long long)f.number);
      if (f.ignored && !f.resetting_at_sfd)
        fail("port %d frame %llu: no counter moved for it outside a reset", d, (unsigned long long)f.number);
    }
  }

  // everything sent must have settled
  uint64_t unsettled = 0, total = 0;
  for (int d = 0; d < 4; d++) {
    for (auto& f : directions[d].sent) {
      total++;
      refresh_drop(f);
      bool settled = f.output_done || f.dropped_at_sfd || f.flushed || f.must_drop;
      if (!settled && f.described && f.verdict == 0) settled = true;
      if (!settled && f.described && f.verdict == 1) {
        cac::SentFrame want;
        if (!expect_output(f, want)) settled = true;
      }
      if (!settled && !f.described && f.may_drop) settled = true;
      if (!settled && f.aborted && f.described) settled = true;
      if (!settled && model_failed) settled = true;
      if (!settled) {
        if (unsettled < 5)
          fail("direction %d frame %llu never settled (%s, verdict %d, %zu bytes)", d,
               (unsigned long long)f.number, f.described ? "described" : "no descriptor", f.verdict, f.bytes.size());
        unsettled++;
      }
    }
  }
  if (unsettled) fail("%llu frames never settled", (unsigned long long)unsettled);
  if (model_failed) std::printf("the model stopped at its first violation, so later checks were skipped\n");
  if (!expected_verdicts.empty()) fail("%zu model verdicts never came from the core", expected_verdicts.size());
  if (!expected_sdram.empty()) fail("%zu model SDRAM requests never came from the core", expected_sdram.size());
  if (!expected_denials.empty()) fail("%zu model denial records never came from the core", expected_denials.size());
  if (!expected_host.empty()) fail("%zu model host results never came from the core", expected_host.size());
  if (issues == 0) fail("the core reported no issued operation (is CAC_ISSUE_TRACE compiled in?)");
  if (model && !model_failed) {
    try {
      model->check_all();
    } catch (const cac::Violation& violation) {
      fail("model invariants at the end: %s", violation.what());
    }
    static const char* reasons[10] = {"none", "disabled", "global_limit", "table_full", "tenant_sessions",
                                      "tenant_rate", "source_full", "source_sessions", "source_rate", "service_quota"};
    for (auto& want : test.expect_denials) {
      int reason = -1;
      for (int r = 1; r < 10; r++)
        if (want == reasons[r]) reason = r;
      if (reason < 0) fail("unknown expectation %s", want.c_str());
      else if (model->counters.denials[reason] == 0) fail("no opener was denied for %s", want.c_str());
    }
    if (test.expect_scanner_frees && model->counters.source_frees_scanner == 0)
      fail("the scanner freed no source entry");
    if (test.expect_flush_frees && model->counters.flush_frees == 0) fail("the flush freed no entry");
    uint64_t denied = 0;
    for (int r = 1; r < 10; r++) denied += model->counters.denials[r];
    if (test.expect_no_denials && denied != 0) fail("%llu openers were denied, expected none", (unsigned long long)denied);
    uint64_t overflows = model->counters.denials[cac::DENY_TABLE_FULL] + model->counters.denials[cac::DENY_SOURCE_FULL];
    if (test.expect_no_overflow && overflows != 0)
      fail("%llu openers were denied for a full bucket and %llu for a full source set, expected none",
           (unsigned long long)model->counters.denials[cac::DENY_TABLE_FULL],
           (unsigned long long)model->counters.denials[cac::DENY_SOURCE_FULL]);
    if (peak_live < test.expect_live)
      fail("the live connections reached %u, expected at least %u", peak_live, test.expect_live);
    if (test.expect_sources > 0) {
      uint32_t holding = 0;
      for (int i = 0; i < cac::SOURCE_ENTRIES; i++) holding += model->source_entry(i).valid && model->source_entry(i).sessions > 0;
      if (holding < test.expect_sources)
        fail("%u source entries hold sessions at the end, expected at least %u", holding, test.expect_sources);
    }
    if (test.expect_no_restarts && model->counters.restarts != 0)
      fail("%llu passes restarted, expected none", (unsigned long long)model->counters.restarts);
    std::printf("model: %llu first passes, %llu second passes, %llu restarts, %llu admissions, %llu closes, "
                "%llu verify failures, denials", (unsigned long long)model->counters.first_passes,
                (unsigned long long)model->counters.second_passes, (unsigned long long)model->counters.restarts,
                (unsigned long long)model->counters.admissions, (unsigned long long)model->counters.closes,
                (unsigned long long)model->counters.verify_failures);
    for (int r = 1; r < 10; r++) std::printf(" %llu", (unsigned long long)model->counters.denials[r]);
    std::printf(", most pending %d, %llu scanner steps, %llu tag reads, %llu commits, %llu flush frees\n",
                max_pending, (unsigned long long)model->counters.scanner_steps,
                (unsigned long long)model->counters.tag_reads, (unsigned long long)model->counters.commits,
                (unsigned long long)model->counters.flush_frees);
  }
  if (test.expect_flash_erase && flash_erases == 0) fail("the flash never received a block erase");
  if (test.expect_no_reboot && program_n_low_count != 0)
    fail("PROGRAMN was pulled low %d times", program_n_low_count);
  if (max_pending < test.expect_pending)
    fail("the pending table held at most %d entries, expected %d", max_pending, test.expect_pending);
  if (test.expect_spacings) {
    int unit = issue_unit_cycles();
    const char* units = unit == 2 ? "slots" : "cycles";
    std::printf("opener issue spacing of one tenant, 1 to 5 %s:", units);
    bool known = unit == 1 || unit == 2;
    for (int c = 1; c <= 5; c++) std::printf(" %llu", (unsigned long long)(known ? spacing_seen[c * unit] : 0));
    std::printf("\n");
    if (!known) fail("issue grid of %d cycles, neither a cycle nor a two-cycle slot", unit);
    for (int c = 1; c <= 5 && known; c++)
      if (spacing_seen[c * unit] == 0) fail("no two openers of one tenant were issued %d %s apart", c, units);
  }
  for (auto& check : clock_loss_checks) {
    int checked = 0, forwarded = 0, denied = 0;
    for (auto& f : directions[check.port].sent) {
      if (f.start_ns < check.from_ns || !f.described || checked >= check.frames) continue;
      if (f.verdict == 1 && f.output_done) forwarded++;
      else if (f.verdict == 0 && f.expected.cls != cac::CLASS_UNTRACKED) denied++;
      else continue;
      checked++;
    }
    std::printf("port %d after its receive clock returned (%d descriptors waiting at the stop): %d frames "
                "checked, %d forwarded, %d openers denied\n", check.port, check.waiting, checked, forwarded, denied);
    if (checked < check.frames)
      fail("port %d: %d frames checked after its receive clock returned, expected %d", check.port, checked,
           check.frames);
    if (denied == 0) fail("port %d: no opener was denied after its receive clock returned", check.port);
  }
  scenario_end_checks();
  service_end_checks();
  if (!finished) fail("the test did not reach its end checks");
  if (checkpoints_done != checkpoints_started)
    fail("%d of %d checkpoints finished", checkpoints_done, checkpoints_started);

  // Drift shows as a backlog floor that rises by the millisecond, so the lowest backlog
  // of every millisecond of traffic must stay within the case's bound.
  for (int d = 0; d < 4; d++) {
    Direction& dir = directions[d];
    if (dir.backlog_window >= 0) dir.backlog_windows.push_back({dir.window_floor, dir.window_peak});
    dir.backlog_window = -1;
    if (test.expect_backlog < 0) continue;
    checks_run.push_back("backlog floor");
    int over = 0;
    for (size_t ms = 0; ms < dir.backlog_windows.size(); ms++) {
      if (dir.backlog_windows[ms].first <= test.expect_backlog) continue;
      if (over++ == 0)
        fail("direction %d: backlog at least %.0f bytes at every frame end of millisecond %zu, expected %.0f at most",
             d, dir.backlog_windows[ms].first, ms, test.expect_backlog);
    }
    if (over > 1) fail("direction %d: %d milliseconds in all with the backlog floor over %.0f bytes", d, over,
                       test.expect_backlog);
    if (dir.backlog_windows.size() + 1 < size_t(test.duration_us / 1000.0))
      fail("direction %d: backlog taken in %zu milliseconds of %.0f", d, dir.backlog_windows.size(),
           test.duration_us / 1000.0);
  }

  double latency = 0;
  for (auto& d : directions) latency = std::max(latency, d.max_latency_ns);
  std::printf("%s: %.0f us simulated, %llu issues, %llu SPI transfers, max added latency %.0f ns\n",
              test.name.c_str(), now_ns() / 1000.0, (unsigned long long)issues,
              (unsigned long long)spi.transfers, latency);
  for (int d = 0; d < 4; d++)
    std::printf("  direction %d: %llu frames out, %llu seen\n", d, (unsigned long long)directions[d].forwarded,
                (unsigned long long)directions[d].outputs_seen);

  // rate summary: time, frames per direction, worst latency, openers and table occupancy
  WallClock::time_point wall_end = WallClock::now();
  double traffic_us = traffic_end_ns > 0 && run_start_ns >= 0 ? (traffic_end_ns - run_start_ns) / 1000.0 : 0.0;
  std::printf("rate: %.0f us of traffic, %.0f us simulated in all, %.0f s wall clock (%.0f s of it with traffic)\n",
              traffic_us, now_ns() / 1000.0, seconds_between(wall_start, wall_end),
              traffic_end_ns > 0 ? seconds_between(wall_traffic_start, wall_traffic_end) : 0.0);
  for (int d = 0; d < 4; d++) {
    uint64_t in = 0, taken = 0, refused = 0, denied_frames = 0;
    for (auto& f : directions[d].sent) {
      if (f.sfd_ns <= 0) continue;
      in++;
      if (f.described || f.taken == 1) taken++;
      else if (f.taken == 0 || f.dropped_at_sfd) refused++;
      if (f.described && f.verdict == 0) denied_frames++;
    }
    std::printf("rate: port %d to %d: %llu frames in, %llu taken, %llu refused at the SFD, %llu dropped by verdict, "
                "%llu out, worst added latency %.0f ns of 4000\n", d, d ^ 1, (unsigned long long)in,
                (unsigned long long)taken, (unsigned long long)refused, (unsigned long long)denied_frames,
                (unsigned long long)directions[d].outputs_seen, directions[d].max_latency_ns);
  }

  // clocks, gaps and backlog
  std::printf("rate: reference %+.1f ppm; receive clocks", test.reference_ppm);
  for (int p = 0; p < 4; p++) {
    std::printf(" %+.1f", test.ppm_start[p]);
    if (test.ppm_end[p] != test.ppm_start[p]) std::printf(" to %+.1f", test.ppm_end[p]);
  }
  std::printf(" ppm\n");
  for (int p = 0; p < 4; p++) {
    PhyTx& cap = captures[p];
    Direction& dir = directions[p ^ 1];
    double span = cap.last_byte_ns - cap.first_byte_ns;
    double measured = span > 0 ? (double(cap.byte_times - 1) * BYTE_NS / span - 1.0) * 1e6 : 0.0;
    uint64_t odd = cap.gaps_of[9] + cap.gaps_of[10] + cap.gaps_of[11];
    double lowest = 1e9, highest = 0;
    for (auto& w : dir.backlog_windows) {
      lowest = std::min(lowest, w.first);
      highest = std::max(highest, w.first);
    }
    std::printf("rate: port %d transmit clock %+.2f ppm, %llu gaps shrunk (%llu of 8 bytes, %llu of 9 to 11), "
                "fewest idle bytes %d; direction %d backlog %.0f bytes at worst, millisecond floor %.0f to %.0f\n",
                p, measured, (unsigned long long)cap.short_gaps, (unsigned long long)cap.gaps_of[8],
                (unsigned long long)odd, cap.least_gap, p ^ 1, dir.max_backlog,
                dir.backlog_windows.empty() ? 0.0 : lowest, highest);
    if (span > 0 && std::fabs(measured - test.reference_ppm) > 1.0)
      fail("port %d: transmit clock measured at %+.2f ppm, the reference is set to %+.1f ppm", p, measured,
           test.reference_ppm);
  }
  for (int d = 0; d < 4; d++) {
    std::printf("backlog of direction %d by millisecond, lowest/highest:", d);
    for (auto& w : directions[d].backlog_windows) std::printf(" %.0f/%.0f", w.first, w.second);
    std::printf("\n");
  }
  if (model && !model_failed) {
    uint64_t denied = 0;
    for (int r = 1; r < 10; r++) denied += model->counters.denials[r];
    uint32_t valid = 0, holding = 0;
    for (int i = 0; i < cac::SOURCE_ENTRIES; i++) {
      valid += model->source_entry(i).valid;
      holding += model->source_entry(i).valid && model->source_entry(i).sessions > 0;
    }
    std::printf("rate: openers %llu admitted, %llu denied; live connections %u at most, %u at the end "
                "(LIVE_ENTRIES %lld); %u source entries valid, %u holding sessions\n",
                (unsigned long long)model->counters.admissions, (unsigned long long)denied, peak_live, model->live(),
                (long long)live_entries_read, valid, holding);
    std::printf("rate: denials by reason (global limit, full bucket, tenant sessions, tenant rate, full source set, "
                "source sessions, source rate, service quota) %llu %llu %llu %llu %llu %llu %llu %llu; %llu closes; "
                "%llu snapshots checked against live entries, %d checkpoints\n",
                (unsigned long long)model->counters.denials[2], (unsigned long long)model->counters.denials[3],
                (unsigned long long)model->counters.denials[4], (unsigned long long)model->counters.denials[5],
                (unsigned long long)model->counters.denials[6], (unsigned long long)model->counters.denials[7],
                (unsigned long long)model->counters.denials[8], (unsigned long long)model->counters.denials[9],
                (unsigned long long)model->counters.closes,
                (unsigned long long)snapshot_entry_checks, checkpoints_done);
  }
  std::set<std::string> distinct(checks_run.begin(), checks_run.end());
  std::printf("end checks run:");
  for (auto& check : distinct) std::printf(" [%s]", check.c_str());
  std::printf("\n");
  if (errors > 40) {
    std::printf("errors by kind:\n");
    for (auto& kind : error_kinds) std::printf("  %6d  %s\n", kind.second, kind.first.c_str());
  }
  std::printf("%s: %s with %d errors\n", test.name.c_str(), errors ? "FAIL" : "PASS", errors);
  delete top;
  delete context;
  return errors ? 1 : 0;
}
