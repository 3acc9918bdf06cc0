// Stand-alone driver: plays descriptors and host operations through the model with
// the core's issue priority and an SDRAM of random latency
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <queue>
#include <random>
#include <vector>

#include "cac/core.hpp"
#include "cac/scan_schedule.hpp"

namespace cac {

struct DriverConfig {
  uint64_t seed = 1;
  int sdram_min = 20;  // read latency in core cycles
  int sdram_max = 60;
  bool scanner = true;
};

struct IssueRecord {
  uint64_t cycle;
  int kind;
  int pending;
  uint32_t tick;
  Wide payload;
  Outputs out;
};

class Driver {
 public:
  Driver(Core& core, const DriverConfig& config);

  void push_descriptor(uint64_t arrival, const Descriptor& descriptor);
  void push_host(uint64_t arrival, const HostRequest& request);
  void hold_responses(bool hold) { hold_ = hold; }

  // issue one operation, or move time to the next event; false when nothing is left
  bool step();
  void run_until(uint64_t cycle);
  // until every queue and pending entry is empty, the scanner aside
  void drain();

  uint64_t cycle() const { return cycle_; }
  void set_cycle(uint64_t cycle) { cycle_ = cycle > cycle_ ? cycle : cycle_; }
  bool busy() const;
  int waiting_responses() const { return int(responses_.size()); }
  uint64_t scanner_walks() const { return passes_; }
  bool flush_running() const { return flush_pending_ || flush_mode_; }

  std::function<void(const IssueRecord&)> on_issue;
  std::function<void(const Descriptor&, const Verdict&, uint64_t arrival, uint64_t cycle)> on_verdict;
  std::function<void(const HostRequest&, const HostResult&)> on_host_result;

  int max_pending = 0;
  uint64_t max_latency = 0;

 private:
  struct Response {
    uint64_t due;
    int pending;
    int kind;
    KeyRecord record;
    bool operator>(const Response& o) const { return due > o.due; }
  };
  struct Queued {
    uint64_t arrival;
    Descriptor descriptor;
  };
  struct QueuedHost {
    uint64_t arrival;
    HostRequest request;
  };

  void issue(int kind, int pending, const Wide& payload);
  void update_schedule();
  bool scanner_ready();
  void scanner_issue();
  int advance_bits() const;

  Core& core_;
  DriverConfig config_;
  std::mt19937_64 random_;
  uint64_t cycle_ = 0;
  bool hold_ = false;

  std::deque<Queued> ports_[4];
  int round_robin_ = 0;
  std::deque<QueuedHost> host_queue_;
  std::priority_queue<Response, std::vector<Response>, std::greater<Response>> responses_;
  std::deque<int> restarts_;
  uint64_t arrival_[PENDING_ENTRIES] = {};
  Descriptor descriptor_[PENDING_ENTRIES];
  HostRequest host_request_[PENDING_ENTRIES];
  HostRequest last_host_;

  // scanner schedule and position
  ScanSchedule schedule_;
  uint64_t schedule_cycle_ = 0;
  int walk_ = 0;
  int index_ = 0;
  int ways_read_ = 0;
  bool flush_pending_ = false;
  bool flush_mode_ = false;
  uint64_t passes_ = 0;
};

}  // namespace cac
