// Stand-alone driver of the core model
#include "cac/driver.hpp"

namespace cac {

Driver::Driver(Core& core, const DriverConfig& config) : core_(core), config_(config), random_(config.seed) {}

void Driver::push_descriptor(uint64_t arrival, const Descriptor& descriptor) {
  ports_[descriptor.port & 3].push_back({arrival, descriptor});
}

void Driver::push_host(uint64_t arrival, const HostRequest& request) { host_queue_.push_back({arrival, request}); }

bool Driver::busy() const {
  if (!responses_.empty() || !restarts_.empty() || !host_queue_.empty()) return true;
  for (const auto& port : ports_)
    if (!port.empty()) return true;
  return core_.pending_in_use() != 0;
}

// Walks count from 0 after reset. Walk n ages a state of divider d when n mod d = d - 1.
int Driver::advance_bits() const {
  int bits = 0;
  uint32_t divider = core_.age_divider();
  for (int s = 0; s < 3; s++) {
    uint32_t walks = (divider >> (8 * s)) & 0xFF;
    if (walks != 0 && passes_ % walks == walks - 1) bits |= 4 >> s;
  }
  return bits;
}

void Driver::issue(int kind, int pending, const Wide& payload) {
  uint32_t tick = uint32_t(cycle_ >> 14);
  Outputs out = core_.issue(kind, pending, tick, payload);
  if (on_issue) on_issue({cycle_, kind, pending, tick, payload, out});

  // SDRAM reads answer after a random latency with the image as it stood at issue
  if (out.has_sdram && !out.sdram.write) {
    std::uniform_int_distribution<int> latency(config_.sdram_min, config_.sdram_max);
    int reply = core_.pending(out.sdram.tag).kind == PENDING_EXPIRY ||
                        core_.pending(out.sdram.tag).kind == PENDING_FLUSH
                    ? ISSUE_COMMIT
                    : ISSUE_SECOND_PASS;
    responses_.push({cycle_ + latency(random_), out.sdram.tag, reply, core_.sdram(out.sdram.slot)});
  }
  if (out.restart) restarts_.push_back(pending);
  if (out.has_verdict && on_verdict) {
    uint64_t arrival = pending >= 0 ? arrival_[pending] : cycle_;
    if (cycle_ - arrival > max_latency) max_latency = cycle_ - arrival;
    Descriptor descriptor = pending >= 0 ? descriptor_[pending] : Descriptor::unpack(payload);
    on_verdict(descriptor, out.verdict, arrival, cycle_);
  }
  if (out.has_host && on_host_result) {
    const HostRequest& request =
        kind == ISSUE_HOST ? last_host_ : (pending >= 0 ? host_request_[pending] : last_host_);
    on_host_result(request, out.host);
  }
  int in_use = core_.pending_in_use();
  if (in_use > max_pending) max_pending = in_use;
  cycle_++;
}

void Driver::scanner_issue() {
  ScanStep step;
  step.walk = walk_;
  step.index = index_;
  int pending = -1;
  if (walk_ == 0) {
    step.flush = flush_mode_;
    step.ways_read = ways_read_;
    step.advance = ways_read_ ? 0 : advance_bits();
    pending = core_.free_pending();
  }
  uint64_t issued = cycle_;
  uint32_t tick = uint32_t(cycle_ >> 14);
  schedule_.issue(core_.scan_gap());
  Outputs out = core_.scanner_step(pending, tick, step);
  if (on_issue) on_issue({cycle_, ISSUE_SCANNER, pending, tick, step.pack(), out});
  cycle_++;

  if (out.has_sdram) {
    std::uniform_int_distribution<int> latency(config_.sdram_min, config_.sdram_max);
    responses_.push({issued + latency(random_), pending, ISSUE_COMMIT, core_.sdram(out.sdram.slot)});
  }
  if (walk_ == 0) {
    if (out.scan_read_way >= 0) ways_read_ |= 1 << out.scan_read_way;
    if (out.scan_more) return;
  }

  // next position
  ways_read_ = 0;
  index_++;
  if (walk_ == 0 && index_ == 2 * BUCKETS) {
    walk_ = 1;
    index_ = 0;
    flush_mode_ = false;
  } else if (walk_ == 1 && index_ == SOURCE_ENTRIES) {
    walk_ = 2;
    index_ = 0;
  } else if (walk_ == 2 && index_ == TENANTS) {
    walk_ = 0;
    index_ = 0;
    passes_++;
    flush_mode_ = flush_pending_;
    flush_pending_ = false;
  }
}

void Driver::update_schedule() {
  schedule_.advance(cycle_ - schedule_cycle_);
  schedule_cycle_ = cycle_;
}

// a bucket step holds a pending entry for its tag read
bool Driver::scanner_ready() {
  if (!config_.scanner) return false;
  update_schedule();
  return schedule_.due(core_.scan_gap()) && (walk_ != 0 || core_.free_pending() >= 0);
}

// The driver counts the schedule in its own issue cycles and runs each operation to
// completion. It has no probe, no pipeline (so no wait for the last step to pass WRITE),
// no host-write hold, seed rebuild or Room rule. Of the overdue rule it keeps only the
// order: a step due for SCAN_OVERDUE_SLOTS goes ahead of returned reads and restarts.
bool Driver::step() {
  if (scanner_ready() && schedule_.overdue(core_.scan_gap())) {
    scanner_issue();
    return true;
  }

  // second passes, commits and restarts
  if (!hold_ && !responses_.empty() && responses_.top().due <= cycle_) {
    Response response = responses_.top();
    responses_.pop();
    issue(response.kind, response.pending, response.record.pack());
    return true;
  }
  if (!restarts_.empty()) {
    int pending = restarts_.front();
    restarts_.pop_front();
    const Pending& entry = core_.pending(pending);
    if (entry.kind == PENDING_DELETE)
      issue(ISSUE_DELETE, pending, entry.key.pack());
    else
      issue(ISSUE_FIRST_PASS, pending, entry.descriptor.pack());
    return true;
  }

  if (scanner_ready()) {
    scanner_issue();
    return true;
  }

  // host operations
  if (!host_queue_.empty() && host_queue_.front().arrival <= cycle_) {
    const HostRequest& request = host_queue_.front().request;
    if (request.opcode == HOST_DELETE) {
      int pending = core_.free_pending();
      if (pending >= 0) {
        Wide key;
        for (int i = 0; i < 4; i++) key.set(32 * i, 32, request.args[i]);
        host_request_[pending] = request;
        last_host_ = request;
        host_queue_.pop_front();
        issue(ISSUE_DELETE, pending, key.masked(CONN_KEY_BITS));
        return true;
      }
    } else {
      last_host_ = request;
      if (request.opcode == HOST_FLUSH) flush_pending_ = true;
      host_queue_.pop_front();
      issue(ISSUE_HOST, -1, last_host_.pack());
      return true;
    }
  }

  // descriptors round robin
  int pending = core_.free_pending();
  if (pending >= 0) {
    for (int i = 0; i < 4; i++) {
      int port = (round_robin_ + i) & 3;
      if (ports_[port].empty() || ports_[port].front().arrival > cycle_) continue;
      Queued queued = ports_[port].front();
      ports_[port].pop_front();
      round_robin_ = (port + 1) & 3;
      arrival_[pending] = queued.arrival;
      descriptor_[pending] = queued.descriptor;
      issue(ISSUE_FIRST_PASS, pending, queued.descriptor.pack());
      return true;
    }
  }

  // nothing this cycle: jump to the next event
  uint64_t next = UINT64_MAX;
  if (!hold_ && !responses_.empty()) next = std::min(next, responses_.top().due);
  if (!host_queue_.empty()) next = std::min(next, host_queue_.front().arrival);
  if (pending >= 0)
    for (const auto& port : ports_)
      if (!port.empty()) next = std::min(next, port.front().arrival);
  if (config_.scanner) next = std::min(next, cycle_ + schedule_.slots_to_due(core_.scan_gap()));
  if (next == UINT64_MAX) return false;
  cycle_ = next > cycle_ ? next : cycle_ + 1;
  return true;
}

void Driver::run_until(uint64_t cycle) {
  while (cycle_ < cycle)
    if (!step()) {
      cycle_ = cycle;
      break;
    }
}

void Driver::drain() {
  while (busy())
    if (!step()) break;
}

}  // namespace cac
