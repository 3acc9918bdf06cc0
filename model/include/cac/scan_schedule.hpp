// Scanner schedule: when the next step is due, in ARB issue slots
#pragma once

#include <algorithm>
#include <cstdint>

namespace cac {

constexpr uint32_t SCAN_LAG_MAX = 65535;
constexpr uint32_t SCAN_SINCE_MAX = (1 << 14) - 1;
constexpr uint32_t SCAN_OVERDUE_SLOTS = 64;
constexpr uint32_t SCAN_FLOOR_SPACING = 32;

// host unit clamp of SCAN_GAP
constexpr uint32_t SCAN_GAP_LOW = 32;
constexpr uint32_t SCAN_GAP_HIGH = 1600;

// The longest that a due step can wait from its due slot to its issue, a source step's
// probe window included, as the core chapter (Scanner) derives it
constexpr uint32_t SCAN_WAIT_BOUND = 365;

// Step n is due n (G + 1) slots after the schedule's start, or m = min(G, 32) + 1 slots
// after step n - 1 issued if that is later. The scanner keeps only the slots since the last
// step and how far that step issued behind the schedule, so a wait does not move the steps
// behind it, and a SCAN_GAP write takes effect at the next due test.
class ScanSchedule {
 public:
  uint32_t since() const { return since_; }
  uint32_t lag() const { return lag_; }

  static uint32_t spacing(uint32_t gap) { return std::min(gap, SCAN_FLOOR_SPACING) + 1; }

  // slots after the last step at which the next one is due
  static uint32_t due_after(uint32_t gap, uint32_t lag) {
    uint32_t scheduled = gap + 1 > lag ? gap + 1 - lag : 0;
    return std::max(scheduled, spacing(gap));
  }

  bool due(uint32_t gap) const { return since_ >= due_after(gap, lag_); }
  uint32_t slots_to_due(uint32_t gap) const {
    uint32_t after = due_after(gap, lag_);
    return since_ >= after ? 0 : after - since_;
  }
  uint32_t slots_overdue(uint32_t gap) const {
    uint32_t after = due_after(gap, lag_);
    return since_ >= after ? since_ - after : 0;
  }
  bool overdue(uint32_t gap) const { return due(gap) && slots_overdue(gap) >= SCAN_OVERDUE_SLOTS; }

  // slot edges passed
  void advance(uint64_t slots = 1) { since_ = uint32_t(std::min<uint64_t>(since_ + slots, SCAN_SINCE_MAX)); }

  // a step (not a probe) issues in the current slot, which it was due in
  void issue(uint32_t gap) {
    uint64_t late = uint64_t(lag_) + since_;
    late = late > gap + 1 ? late - (gap + 1) : 0;
    lag_ = uint32_t(std::min<uint64_t>(late, SCAN_LAG_MAX));
    since_ = 0;
  }

 private:
  uint32_t since_ = 0;
  uint32_t lag_ = 0;
};

}  // namespace cac
