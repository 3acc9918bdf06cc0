// Host unit testbench: SPI master, core model, port event sources and the case interpreter.
// The control clock (50 MHz), the core clock (75 MHz), the port clock (125 MHz + 100 ppm)
// and the SPI clock run free of each other. The core model takes every host operation, answers each with a result after a
// set latency, keeps its own copy of the four global registers and pushes denial records
// on request. A case file drives everything, one command a line (see tests/cases/host_*).
#include "Vhost.h"
#include "Vhost___024root.h"
#include "Vhost_host_stats_bank.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr uint64_t CTRL_HALF = 10000;  // ps
constexpr uint64_t CORE_HALF = 6667;
constexpr uint64_t PORT_PERIOD = 7999;
constexpr uint32_t EVENT_MASK = 0x1f;
constexpr unsigned OP_GLOBAL_WRITE = 8;

// cac_pkg's EVENTS_PER_SERVICE, the bank's counters and its round robin
constexpr uint64_t EVENTS_PER_SERVICE = 17;
constexpr int BANK_COUNTERS = 12;

// An event reaches a sum within 356 ns (clocks chapter), a read returns a value that the
// sum held at most 92 ns before its word starts to leave, and the word starts to leave at
// least 40 ns after the SCK rising edge ahead of it (interface chapter). The 356 ns count
// 8 ns of crossing skew.
constexpr uint64_t EVENT_LATENCY = 356000;
constexpr uint64_t READ_AGE = 92000;
constexpr uint64_t MISO_DELAY_MIN = 40000;
constexpr uint64_t CROSSING_SKEW = 8000;

struct Operation {
  unsigned opcode = 0;
  uint32_t args[5] = {0, 0, 0, 0, 0};
};

struct Result {
  bool found = false;
  uint32_t data[5] = {0, 0, 0, 0, 0};
};

// One port counter's event count, stepped on the port clock. Each change reaches the bank
// at its visible time, and every event's time is kept for the reference counts.
struct EventSource {
  uint32_t count = 0;
  uint64_t queued = 0;
  double spacing = 2;
  double since = 0;
  std::vector<uint64_t> times;
  std::deque<std::pair<uint64_t, uint32_t>> changes;

  uint64_t sent_by(uint64_t time) const {
    return std::upper_bound(times.begin(), times.end(), time) - times.begin();
  }
};

// the bank's services of one counter, as the harness sees them
struct ServiceTrack {
  bool seen = false;
  uint64_t sample = 0;
  uint64_t cycle = 0;
  uint64_t services = 0;
  uint64_t most_events = 0;
  uint64_t longest = 0;
  uint64_t shortest = ~0ull;
};

uint32_t to_gray(uint32_t value) { return value ^ (value >> 1); }

// denial record number `index` of the batch `tag`
void record_words(uint32_t tag, uint32_t index, uint32_t words[4]) {
  words[0] = (tag << 16) | (index & 0xffff);
  words[1] = index * 2654435761u;
  words[2] = ~words[0];
  words[3] = tag ^ (index << 8) ^ 0x5a000000u;
}

class Bench {
 public:
  Bench() : top_(new Vhost) {
    top_->clk = 0;
    top_->core_clk = 0;
    top_->rst = 1;
    top_->core_rst = 1;
    top_->spi_sck = 0;
    top_->spi_cs_n = 1;
    top_->spi_mosi = 0;
    top_->core_host_ready = 0;
    top_->core_result_valid = 0;
    top_->core_log_valid = 0;
    top_->core_ready = 0;
    top_->sdram_ready = 0;
    top_->rx_clock_present = 0;
    top_->flush_running = 0;
    top_->live_entries_gray = 0;
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 12; n++) top_->port_stats_gray[p][n] = 0;
    top_->eval();
  }

  ~Bench() {
    top_->final();
    delete top_;
  }

  int errors() const { return errors_; }

  void error(const std::string& text) {
    errors_++;
    std::printf("ERROR line %d (%.3f us): %s\n", line_, now_ / 1e6, text.c_str());
  }

  void set_line(int line) { line_ = line; }

  // time and clocks
  void advance_to(uint64_t time) {
    while (true) {
      uint64_t edge = std::min(std::min(next_ctrl_, next_core_), next_port_);
      if (edge > time) break;
      now_ = edge;
      if (next_ctrl_ == edge) ctrl_edge();
      if (next_core_ == edge) core_edge();
      if (next_port_ == edge) port_edge();
    }
    now_ = time;
    top_->eval();
  }

  void advance(uint64_t duration) { advance_to(now_ + duration); }
  void wait_ctrl(unsigned cycles) { advance(cycles * 2 * CTRL_HALF); }

  // resets: asserted now, released just after the control or core edge that ends the hold
  void reset(bool ctrl, bool core, unsigned cycles) {
    assert_reset(ctrl, core, cycles);
    while (ctrl_hold_ || core_hold_ || top_->rst || top_->core_rst) advance(1000);
  }

  void assert_reset(bool ctrl, bool core, unsigned cycles) {
    if (ctrl) {
      top_->rst = 1;
      ctrl_hold_ = cycles;
    }
    if (core) {
      top_->core_rst = 1;
      core_hold_ = cycles;
      core_reset_model();
    }
    top_->eval();
  }

  // The next transfer asserts the reset after the given bit and holds SCK low until 100 ns
  // after the release. With bait set, the bits that follow are a complete write of 0xF to
  // PORT_ENABLE, which a slave that restarted in mid-transfer would carry out.
  void arm_reset(bool ctrl, bool core, unsigned bit, unsigned cycles, bool bait) {
    armed_ctrl_ = ctrl;
    armed_core_ = core;
    armed_bit_ = static_cast<int>(bit);
    armed_cycles_ = cycles;
    armed_bait_ = bait;
  }

  // SPI master, mode 0, most significant bit first
  void set_spi_period(double ns) { spi_half_ = static_cast<uint64_t>(ns * 500.0); }

  std::vector<bool> transfer(std::vector<bool> out, size_t bits) {
    std::vector<bool> in;
    rises_.clear();
    top_->spi_mosi = bits ? out[0] : 0;
    top_->spi_cs_n = 0;
    top_->eval();
    advance(100000);
    for (size_t i = 0; i < bits; i++) {
      top_->spi_mosi = out[i];
      top_->eval();
      advance(spi_half_);
      in.push_back(top_->spi_miso);
      top_->spi_sck = 1;
      top_->eval();
      last_rise_ = now_;
      rises_.push_back(now_);
      advance(spi_half_);
      top_->spi_sck = 0;
      top_->eval();
      if (armed_bit_ == static_cast<int>(i)) {
        assert_reset(armed_ctrl_, armed_core_, armed_cycles_);
        armed_bit_ = -1;
        while (ctrl_hold_ || core_hold_ || top_->rst || top_->core_rst) advance(1000);
        advance(100000);
        if (armed_bait_) {
          out.resize(i + 1);
          push_bits(out, 0x02, 8);
          push_bits(out, 0x0002, 16);
          push_bits(out, 0xf, 32);
          bits = out.size();
        }
      }
    }
    advance(100000);
    top_->spi_cs_n = 1;
    top_->spi_mosi = 0;
    top_->eval();
    last_rise_ = 0;
    advance(100000);
    return in;
  }

  static void push_bits(std::vector<bool>& bits, uint32_t value, int width) {
    for (int i = width - 1; i >= 0; i--) bits.push_back((value >> i) & 1);
  }

  static uint32_t take_bits(const std::vector<bool>& bits, size_t from, int width) {
    uint32_t value = 0;
    for (int i = 0; i < width; i++) value = (value << 1) | (from + i < bits.size() && bits[from + i]);
    return value;
  }

  void spi_write(uint32_t address, const std::vector<uint32_t>& words, size_t data_bits) {
    std::vector<bool> out;
    push_bits(out, 0x02, 8);
    push_bits(out, address, 16);
    for (uint32_t w : words) push_bits(out, w, 32);
    transfer(out, 24 + data_bits);
  }

  std::vector<uint32_t> spi_read(uint32_t address, size_t count, size_t data_bits) {
    std::vector<bool> out;
    push_bits(out, 0x03, 8);
    push_bits(out, address, 16);
    push_bits(out, 0, 8);
    for (size_t i = 0; i < count; i++) push_bits(out, 0, 32);
    std::vector<bool> in = transfer(out, 32 + data_bits);
    if (take_bits(in, 24, 8) != 0) error("MISO not low during the turnaround byte");
    std::vector<uint32_t> words;
    for (size_t i = 0; i < count; i++) words.push_back(take_bits(in, 32 + 32 * i, 32));
    return words;
  }

  void spi_raw(const std::vector<uint32_t>& bytes) {
    std::vector<bool> out;
    for (uint32_t b : bytes) push_bits(out, b, 8);
    transfer(out, out.size());
  }

  uint32_t read_register(uint32_t address) { return spi_read(address, 1, 32)[0]; }

  // core model settings
  void set_core_accept(bool accept) { core_accept_ = accept; }
  void set_core_latency(unsigned cycles) { core_latency_ = cycles; }
  void set_strict_globals(bool strict) { strict_globals_ = strict; }
  void set_one_at_a_time(bool check) { one_at_a_time_ = check; }
  void queue_result(const Result& result) { prepared_results_.push_back(result); }

  void set_status(const std::string& key, uint32_t value) {
    if (key == "core_ready") top_->core_ready = value & 1;
    else if (key == "sdram_ready") top_->sdram_ready = value & 1;
    else if (key == "rx") top_->rx_clock_present = value & 0xf;
    else if (key == "flush") top_->flush_running = value & 1;
    else if (key == "live") top_->live_entries_gray = to_gray(value & 0x1ffff);
    else error("unknown status input " + key);
    top_->eval();
  }

  // queue events of a port counter, `spacing` port cycles apart on average
  void queue_events(unsigned port, unsigned counter, uint64_t events, double spacing) {
    if (port > 3 || counter > 11 || spacing < 1.0) {
      error("no such port counter, or a spacing under one port cycle");
      return;
    }
    events_[port][counter].queued += events;
    events_[port][counter].spacing = spacing;
  }

  // Set a port counter's sum, in both RAM copies, at a control cycle in which the bank is
  // neither fetching nor writing that counter, so the next service adds to the new value.
  void preset_sum(unsigned port, unsigned counter, uint32_t value) {
    if (port > 3 || counter > 11) {
      error("no such port counter");
      return;
    }
    Vhost_host_stats_bank* bank = stats_bank(port);
    while (bank->service == counter || bank->fetched_index == counter || bank->written_index == counter)
      advance(2 * CTRL_HALF);
    bank->total[counter] = value;
    bank->total_copy[counter] = value;
    top_->eval();
  }

  // Each change of an event count reaches the bank up to `skew` late, at random, so that a
  // sample can stand for a time as far away as the data path chapter allows.
  void set_event_skew(double ns) { event_skew_ = static_cast<uint64_t>(ns * 1000.0); }

  // Every counter of every port counts at its own spacing for `us` while the host reads
  // all 48 sums back to back. Each word read must lie between the events sent by the time
  // it starts to leave, less the read's age and the event latency, and those sent by the
  // time it is sampled. Afterwards every sum must equal the events sent.
  void flood(double us, const double spacing[BANK_COUNTERS]) {
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < BANK_COUNTERS; n++)
        queue_events(p, n, static_cast<uint64_t>(us * 1e6 / (spacing[n] * PORT_PERIOD)), spacing[n]);

    uint64_t reads = 0;
    while (events_queued()) {
      flood_read(0x0040, 32);
      flood_read(0x0060, 16);
      reads += 48;
    }
    wait_events();
    wait_ctrl(40);

    for (int p = 0; p < 4; p++) {
      std::vector<uint32_t> rx = spi_read(0x0040 + 8 * p, 8, 256);
      std::vector<uint32_t> tx = spi_read(0x0060 + 4 * p, 4, 128);
      rx.insert(rx.end(), tx.begin(), tx.end());
      for (int n = 0; n < BANK_COUNTERS; n++) {
        uint32_t sent = static_cast<uint32_t>(events_[p][n].times.size());
        if (rx[n] != sent)
          error("port " + std::to_string(p) + " counter " + std::to_string(n) + " reads " +
                std::to_string(rx[n]) + " after " + std::to_string(sent) + " events");
      }
    }
    std::printf("flood: %.0f us, %llu words read under it\n", us, static_cast<unsigned long long>(reads));
  }

  void report_services() const {
    bool any = false;
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < BANK_COUNTERS; n++) any = any || !events_[p][n].times.empty();
    if (!any) return;

    // spacing: the tightest of the ports that sent events, 0 if none did
    std::printf("counter  spacing  events  services  interval  most events in a service\n");
    for (int n = 0; n < BANK_COUNTERS; n++) {
      uint64_t events = 0, services = 0, most = 0, longest = 0, shortest = ~0ull;
      double spacing = 0;
      for (int p = 0; p < 4; p++) {
        const ServiceTrack& track = tracks_[p][n];
        const EventSource& source = events_[p][n];
        if (!source.times.empty() && (spacing == 0 || source.spacing < spacing)) spacing = source.spacing;
        events += source.times.size();
        services += track.services;
        most = std::max(most, track.most_events);
        longest = std::max(longest, track.longest);
        shortest = std::min(shortest, track.shortest);
      }
      if (!services) shortest = 0;
      std::printf("%s %d %8.1f %9llu %9llu   %2llu to %2llu  %2llu\n", n < 8 ? "RX" : "TX", n < 8 ? n : n - 8,
                  spacing, static_cast<unsigned long long>(events),
                  static_cast<unsigned long long>(services), static_cast<unsigned long long>(shortest),
                  static_cast<unsigned long long>(longest), static_cast<unsigned long long>(most));
    }
  }

  bool events_queued() const {
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 12; n++)
        if (events_[p][n].queued) return true;
    return false;
  }

  void wait_events() {
    while (events_queued()) advance(PORT_PERIOD);
  }

  // queue records for the core to offer, one every `gap` core cycles
  void log_offer(uint32_t tag, uint32_t count, uint32_t gap) {
    for (uint32_t i = 0; i < count; i++) {
      uint32_t words[4];
      record_words(tag, i, words);
      log_queue_.push_back(std::vector<uint32_t>(words, words + 4));
    }
    log_gap_ = gap;
  }

  void log_push(uint32_t tag, uint32_t count) {
    log_offer(tag, count, 1);
    while (!log_queue_.empty()) advance(2 * CORE_HALF);
    advance(4 * CORE_HALF);
  }

  bool irq() const { return top_->host_irq; }
  uint32_t port_enable() const { return top_->port_enable; }
  uint32_t vxlan_port() const { return top_->vxlan_port; }

  bool next_operation(Operation& op) {
    if (received_.empty()) return false;
    op = received_.front();
    received_.pop_front();
    return true;
  }

  size_t unexpected_operations() const { return received_.size(); }
  const uint32_t* core_globals() const { return core_globals_; }

 private:
  Vhost_host_stats_bank* stats_bank(int port) const {
    Vhost___024root* root = top_->rootp;
    Vhost_host_stats_bank* banks[4] = {
        root->__PVT__host__DOT__g_port_stats__BRA__0__KET____DOT__bank,
        root->__PVT__host__DOT__g_port_stats__BRA__1__KET____DOT__bank,
        root->__PVT__host__DOT__g_port_stats__BRA__2__KET____DOT__bank,
        root->__PVT__host__DOT__g_port_stats__BRA__3__KET____DOT__bank};
    return banks[port];
  }

  // one burst read of consecutive port counters, each word against the events around it
  void flood_read(uint32_t address, size_t count) {
    std::vector<uint32_t> got = spi_read(address, count, 32 * count);
    uint64_t allowance = READ_AGE + EVENT_LATENCY + (event_skew_ > CROSSING_SKEW ? event_skew_ - CROSSING_SKEW : 0);
    for (size_t i = 0; i < count; i++) {
      uint32_t at = address + static_cast<uint32_t>(i);
      int port = at < 0x0060 ? (at - 0x0040) / 8 : (at - 0x0060) / 4;
      int counter = at < 0x0060 ? (at - 0x0040) % 8 : 8 + (at - 0x0060) % 4;
      const EventSource& source = events_[port][counter];
      uint64_t ahead = rises_.at(31 + 32 * i) + MISO_DELAY_MIN;
      uint64_t low = source.sent_by(ahead > allowance ? ahead - allowance : 0);
      uint64_t high = source.sent_by(rises_.at(32 + 32 * i));
      if (got[i] < low || got[i] > high) {
        char text[160];
        std::snprintf(text, sizeof text, "port %d counter %d read %u, events sent %llu to %llu", port, counter,
                      got[i], static_cast<unsigned long long>(low), static_cast<unsigned long long>(high));
        error(text);
      }
    }
  }

  // Each service of a counter is placed on its event times: the sample is the count that
  // matches it among the last 100 ns of events, so the events between two services are
  // counted without the 5-bit wrap. More than EVENTS_PER_SERVICE fails the case.
  void watch_banks() {
    ctrl_cycle_++;
    for (int p = 0; p < 4; p++) {
      Vhost_host_stats_bank* bank = stats_bank(p);
      if (bank->settle != 7 || bank->fetched_index >= BANK_COUNTERS) continue;
      int n = bank->fetched_index;
      const EventSource& source = events_[p][n];
      ServiceTrack& track = tracks_[p][n];

      uint64_t newest = source.sent_by(now_);
      uint64_t oldest = source.sent_by(now_ > 100000 ? now_ - 100000 : 0);
      uint64_t sample = newest - ((newest - bank->fetched_seen) & EVENT_MASK);
      if (sample < oldest || newest - oldest >= 32) {
        error("port " + std::to_string(p) + " counter " + std::to_string(n) + " sampled as " +
              std::to_string(bank->fetched_seen) + ", no count of the last 100 ns");
        continue;
      }

      if (track.seen) {
        uint64_t events = sample - track.sample;
        uint64_t interval = ctrl_cycle_ - track.cycle;
        track.services++;
        track.most_events = std::max(track.most_events, events);
        track.longest = std::max(track.longest, interval);
        track.shortest = std::min(track.shortest, interval);
        if (events > EVENTS_PER_SERVICE)
          error("port " + std::to_string(p) + " counter " + std::to_string(n) + ": " + std::to_string(events) +
                " events between two services, at most " + std::to_string(EVENTS_PER_SERVICE));
        if (((bank->fetched_seen - bank->fetched_last) & EVENT_MASK) != (events & EVENT_MASK))
          error("port " + std::to_string(p) + " counter " + std::to_string(n) + ": the bank adds " +
                std::to_string((bank->fetched_seen - bank->fetched_last) & EVENT_MASK) + " for " +
                std::to_string(events) + " events");
      }
      track.seen = true;
      track.sample = sample;
      track.cycle = ctrl_cycle_;
    }
  }

  // event count changes that have become visible to the bank
  void show_changes() {
    for (int p = 0; p < 4; p++) {
      for (int n = 0; n < BANK_COUNTERS; n++) {
        auto& changes = events_[p][n].changes;
        while (!changes.empty() && changes.front().first <= now_) {
          top_->port_stats_gray[p][n] = changes.front().second;
          changes.pop_front();
        }
      }
    }
  }

  void ctrl_edge() {
    show_changes();
    top_->clk = !top_->clk;
    top_->eval();
    if (top_->clk) {
      watch_banks();
      if (ctrl_hold_ && --ctrl_hold_ == 0) {
        top_->rst = 0;
        top_->eval();
      }
      check_miso();
    }
    next_ctrl_ += CTRL_HALF;
  }

  // Each port counter steps its Gray-coded count once per event. A fractional spacing
  // keeps its remainder, so 1.5 gives gaps of one and two cycles in turn. A change is never
  // shown before the one ahead of it, so the bank sees only counts that really occurred.
  void port_edge() {
    for (int p = 0; p < 4; p++) {
      for (int n = 0; n < 12; n++) {
        EventSource& source = events_[p][n];
        source.since += 1.0;
        if (!source.queued) {
          source.since = std::min(source.since, source.spacing - 1.0);
          continue;
        }
        if (source.since < source.spacing) continue;
        source.queued--;
        source.since -= source.spacing;
        source.count = (source.count + 1) & EVENT_MASK;
        source.times.push_back(now_);
        uint64_t visible = now_ + (event_skew_ ? skew_random_() % event_skew_ : 0);
        if (!source.changes.empty()) visible = std::max(visible, source.changes.back().first);
        source.changes.push_back({visible, to_gray(source.count)});
      }
    }
    next_port_ += PORT_PERIOD;
  }

  // MISO may change only 40 to 90 ns after the SCK rising edge that the master sampled on
  void check_miso() {
    bool miso = top_->spi_miso;
    if (miso != last_miso_ && !top_->spi_cs_n && !top_->rst && last_rise_) {
      uint64_t delay = now_ - last_rise_;
      if (delay < 40000 || delay > 90000)
        error("MISO changed " + std::to_string(delay / 1000) + " ns after SCK rose");
    }
    last_miso_ = miso;
  }

  void core_reset_model() {
    pending_results_.clear();
    core_globals_[0] = 1;
    core_globals_[1] = 32768;
    core_globals_[2] = 512;
    core_globals_[3] = 0x3C0C06;
  }

  void core_edge() {
    top_->core_clk = !top_->core_clk;
    if (!top_->core_clk) {
      top_->eval();
      next_core_ += CORE_HALF;
      return;
    }

    // sample before the edge
    core_cycle_++;
    bool take = top_->core_host_ready && top_->core_host_valid && !top_->core_rst;
    Operation op;
    if (take) {
      op.opcode = top_->core_host_request[5] & 0xf;
      for (int i = 0; i < 5; i++) op.args[i] = top_->core_host_request[i];
    }
    top_->eval();

    // drive after the edge
    if (take) {
      if (one_at_a_time_ && !pending_results_.empty())
        error("opcode " + std::to_string(op.opcode) + " sent while an operation still runs");
      if (op.opcode == OP_GLOBAL_WRITE) apply_global(op);
      if (op.opcode != OP_GLOBAL_WRITE || strict_globals_) received_.push_back(op);
      Result result;
      if (!prepared_results_.empty() && op.opcode != OP_GLOBAL_WRITE) {
        result = prepared_results_.front();
        prepared_results_.pop_front();
      }
      pending_results_.push_back({core_cycle_ + core_latency_, result});
    }

    top_->core_result_valid = 0;
    if (!top_->core_rst && !pending_results_.empty() && pending_results_.front().first <= core_cycle_) {
      const Result& r = pending_results_.front().second;
      for (int i = 0; i < 4; i++) top_->core_result[i] = r.data[i];
      top_->core_result[4] = (r.data[4] & 0xffff) | (uint32_t(r.found) << 16) | (1u << 17);
      top_->core_result_valid = 1;
      pending_results_.pop_front();
    }

    top_->core_log_valid = 0;
    if (!top_->core_rst && !log_queue_.empty() && core_cycle_ >= next_log_cycle_) {
      for (int i = 0; i < 4; i++) top_->core_log_record[i] = log_queue_.front()[i];
      top_->core_log_valid = 1;
      log_queue_.pop_front();
      next_log_cycle_ = core_cycle_ + log_gap_;
    }

    top_->core_host_ready = core_accept_ && !top_->core_rst;
    if (core_hold_ && --core_hold_ == 0) top_->core_rst = 0;
    top_->eval();
    next_core_ += CORE_HALF;
  }

  void apply_global(const Operation& op) {
    switch (op.args[0] & 0xffff) {
      case 0x0004: core_globals_[0] = op.args[1]; break;
      case 0x0005: core_globals_[1] = op.args[1]; break;
      case 0x0007: core_globals_[2] = op.args[1]; break;
      case 0x0008: core_globals_[3] = op.args[1]; break;
      default: error("global write names register " + std::to_string(op.args[0] & 0xffff));
    }
  }

  Vhost* top_;
  uint64_t now_ = 0;
  uint64_t next_ctrl_ = CTRL_HALF;
  uint64_t next_core_ = CORE_HALF + 1234;
  uint64_t next_port_ = PORT_PERIOD + 567;
  EventSource events_[4][12];
  ServiceTrack tracks_[4][12];
  uint64_t ctrl_cycle_ = 0;
  uint64_t event_skew_ = 0;
  std::mt19937_64 skew_random_{12345};
  std::vector<uint64_t> rises_;
  uint64_t spi_half_ = 50650;  // 9.87 MHz, so the SPI edges walk across the control clock
  uint64_t last_rise_ = 0;
  bool last_miso_ = false;
  unsigned ctrl_hold_ = 0, core_hold_ = 0;
  bool armed_ctrl_ = false, armed_core_ = false, armed_bait_ = false;
  int armed_bit_ = -1;
  unsigned armed_cycles_ = 0;
  int errors_ = 0;
  int line_ = 0;

  uint64_t core_cycle_ = 0;
  bool core_accept_ = true;
  unsigned core_latency_ = 20;
  bool strict_globals_ = false;
  bool one_at_a_time_ = false;
  uint32_t core_globals_[4] = {1, 32768, 512, 0x3C0C06};
  std::deque<Operation> received_;
  std::deque<Result> prepared_results_;
  std::deque<std::pair<uint64_t, Result>> pending_results_;
  std::deque<std::vector<uint32_t>> log_queue_;
  uint32_t log_gap_ = 1;
  uint64_t next_log_cycle_ = 0;
};

uint32_t number(const std::string& text) { return static_cast<uint32_t>(std::stoul(text, nullptr, 0)); }

void which_domains(Bench& bench, const std::string& name, bool& ctrl, bool& core) {
  ctrl = name == "ctrl" || name == "both";
  core = name == "core" || name == "both";
  if (!ctrl && !core) bench.error("reset names no domain: " + name);
}

void run_command(Bench& bench, const std::vector<std::string>& words) {
  const std::string& cmd = words[0];
  auto arg = [&](size_t i) { return number(words.at(i)); };
  auto hex = [](uint32_t v) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", v);
    return std::string(text);
  };

  if (cmd == "reset") {
    bool ctrl, core;
    which_domains(bench, words.at(1), ctrl, core);
    bench.reset(ctrl, core, words.size() > 2 ? arg(2) : 8);
  } else if (cmd == "arm_reset") {
    bool ctrl, core;
    which_domains(bench, words.at(1), ctrl, core);
    bench.arm_reset(ctrl, core, arg(2), words.size() > 3 ? arg(3) : 8, words.size() > 4 && words[4] == "bait");
  } else if (cmd == "spi_period") {
    bench.set_spi_period(std::stod(words.at(1)));
  } else if (cmd == "status") {
    for (size_t i = 1; i < words.size(); i++) {
      size_t eq = words[i].find('=');
      bench.set_status(words[i].substr(0, eq), number(words[i].substr(eq + 1)));
    }
  } else if (cmd == "stat") {
    bench.queue_events(arg(1), arg(2), arg(3), words.size() > 4 ? std::stod(words[4]) : 2.0);
  } else if (cmd == "stat_skew") {
    bench.set_event_skew(std::stod(words.at(1)));
  } else if (cmd == "stat_flood") {
    double spacing[BANK_COUNTERS];
    for (int n = 0; n < BANK_COUNTERS; n++) spacing[n] = std::stod(words.at(2 + n));
    bench.flood(std::stod(words.at(1)), spacing);
  } else if (cmd == "stat_preset") {
    bench.preset_sum(arg(1), arg(2), arg(3));
  } else if (cmd == "stat_wait") {
    bench.wait_events();
  } else if (cmd == "write" || cmd == "write_cut") {
    size_t first = cmd == "write" ? 2 : 3;
    std::vector<uint32_t> data;
    for (size_t i = first; i < words.size(); i++) data.push_back(arg(i));
    size_t bits = cmd == "write" ? 32 * data.size() : arg(2);
    bench.spi_write(arg(1), data, bits);
  } else if (cmd == "read") {
    size_t count = words.size() - 2;
    std::vector<uint32_t> got = bench.spi_read(arg(1), count, 32 * count);
    for (size_t i = 0; i < count; i++) {
      if (words[2 + i] == "-") continue;
      if (got[i] != arg(2 + i))
        bench.error("read " + hex(arg(1) + i) + " gave " + hex(got[i]) + ", expected " + hex(arg(2 + i)));
    }
  } else if (cmd == "read_cut") {
    bench.spi_read(arg(1), (arg(2) + 31) / 32, arg(2));
  } else if (cmd == "raw") {
    std::vector<uint32_t> bytes;
    for (size_t i = 1; i < words.size(); i++) bytes.push_back(arg(i));
    bench.spi_raw(bytes);
  } else if (cmd == "core_accept") {
    bench.set_core_accept(arg(1));
  } else if (cmd == "core_latency") {
    bench.set_core_latency(arg(1));
  } else if (cmd == "strict_globals") {
    bench.set_strict_globals(arg(1));
  } else if (cmd == "one_at_a_time") {
    bench.set_one_at_a_time(arg(1));
  } else if (cmd == "result") {
    Result r;
    r.found = arg(1);
    for (int i = 0; i < 5; i++) r.data[i] = arg(2 + i);
    bench.queue_result(r);
  } else if (cmd == "expect_op") {
    Operation op;
    if (!bench.next_operation(op)) {
      bench.error("no host operation reached the core, expected opcode " + words.at(1));
      return;
    }
    bool same = op.opcode == arg(1);
    for (int i = 0; i < 5; i++) same = same && (words.at(2 + i) == "-" || op.args[i] == arg(2 + i));
    if (!same) {
      std::string seen = "opcode " + std::to_string(op.opcode);
      for (int i = 0; i < 5; i++) seen += " " + hex(op.args[i]);
      bench.error("core received " + seen);
    }
  } else if (cmd == "expect_no_op") {
    Operation op;
    if (bench.next_operation(op))
      bench.error("unexpected host operation, opcode " + std::to_string(op.opcode) + " arg0 " +
                  hex(op.args[0]));
  } else if (cmd == "expect_globals") {
    for (int i = 0; i < 4; i++)
      if (bench.core_globals()[i] != arg(1 + i))
        bench.error("core copy of global " + std::to_string(i) + " is " + hex(bench.core_globals()[i]) +
                    ", expected " + hex(arg(1 + i)));
  } else if (cmd == "wait_ctrl") {
    bench.wait_ctrl(arg(1));
  } else if (cmd == "wait_us") {
    bench.advance(static_cast<uint64_t>(std::stod(words.at(1)) * 1e6));
  } else if (cmd == "wait_idle") {
    unsigned polls = words.size() > 1 ? arg(1) : 50;
    while (polls-- && (bench.read_register(0x0001) >> 6) & 1) {
    }
    if ((bench.read_register(0x0001) >> 6) & 1) bench.error("host stayed busy");
  } else if (cmd == "expect_output") {
    uint32_t value = words.at(1) == "port_enable" ? bench.port_enable()
                     : words.at(1) == "vxlan_port" ? bench.vxlan_port()
                                                    : ~0u;
    if (value != arg(2)) bench.error(words.at(1) + " output is " + hex(value) + ", expected " + hex(arg(2)));
  } else if (cmd == "expect_irq") {
    if (bench.irq() != static_cast<bool>(arg(1))) bench.error("host_irq is " + std::to_string(bench.irq()));
  } else if (cmd == "log_push") {
    bench.log_push(arg(1), arg(2));
  } else if (cmd == "log_offer") {
    bench.log_offer(arg(1), arg(2), arg(3));
  } else if (cmd == "log_expect") {
    uint32_t tag = arg(1), count = arg(2), first = arg(3);
    for (uint32_t k = 0; k < count; k++) {
      uint32_t expect[4];
      record_words(tag, first + k, expect);
      std::vector<uint32_t> got = bench.spi_read(0x0022, 4, 128);
      for (int i = 0; i < 4; i++) {
        if (got[i] != expect[i]) {
          bench.error("log record " + std::to_string(first + k) + " word " + std::to_string(i) + " gave " +
                      hex(got[i]) + ", expected " + hex(expect[i]));
          return;
        }
      }
    }
  } else {
    bench.error("unknown command " + cmd);
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: Vhost CASE_FILE\n");
    return 2;
  }
  std::ifstream file(argv[1]);
  if (!file) {
    std::fprintf(stderr, "cannot open %s\n", argv[1]);
    return 2;
  }

  Bench bench;
  std::string text;
  int line = 0;
  while (std::getline(file, text)) {
    line++;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream stream(text);
    std::vector<std::string> words;
    for (std::string w; stream >> w;) words.push_back(w);
    if (words.empty()) continue;
    bench.set_line(line);
    try {
      run_command(bench, words);
    } catch (const std::exception& e) {
      bench.error(std::string("bad command: ") + e.what());
    }
  }

  bench.set_line(line);
  bench.report_services();
  Operation op;
  while (bench.next_operation(op)) bench.error("host operation never checked, opcode " + std::to_string(op.opcode));

#if VM_COVERAGE
  Verilated::threadContextp()->coveragep()->write("coverage.dat");
#endif
  std::printf("%s %s: %d errors\n", bench.errors() ? "FAIL" : "PASS", argv[1], bench.errors());
  return bench.errors() ? 1 : 0;
}
