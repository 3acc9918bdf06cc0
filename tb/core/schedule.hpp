// Scanner schedule of the core chapter, kept from the issue trace
#pragma once

#include <algorithm>
#include <cstdint>
#include <map>

namespace tb {

const int64_t SCAN_LAG_LIMIT = 65535;
const int64_t RESET_SCAN_GAP = 512;
const int64_t OVERDUE_SLOTS = 64;
const int64_t FLOOR_SPACING = 32;
// the next step or probe waits until the last step has passed WRITE
const int64_t INFLIGHT_SLOTS = 8;
const int64_t PROBE_WINDOW = 8;
const int64_t HOLD_SLOTS = 7;
// The seed rebuild takes 290 slots from h + 8, and its busy flag clears one cycle after the
// last column, in cycle A of slot h + 298, too late for ARB's choice in that slot.
const int64_t REBUILD_SLOTS = 291;
// longest wait of a due step from its due slot to its issue (core chapter, scanner)
const int64_t WAIT_BOUND = 365;

// A step is due in slot t once (t - last) + lag >= G + 1 and t - last >= min(G, 32) + 1,
// with G the SCAN_GAP in force in slot t. The lag is kept from the issue slots alone.
struct ScanTrack {
  bool known = false;
  int64_t last = -1;
  int64_t lag = 0;
  std::map<int64_t, int64_t> gaps;  // SCAN_GAP in force from each slot

  // A core reset acts as a step issued in the slot before the reset ended.
  void reset(int64_t gap) {
    known = false;
    last = -1;
    lag = 0;
    gaps.clear();
    gaps[INT64_MIN] = gap;
  }
  void start(int64_t slot) {
    known = true;
    last = slot;
  }
  void set_gap(int64_t from, int64_t gap) { gaps[from] = gap; }
  int64_t gap_at(int64_t slot) const { return std::prev(gaps.upper_bound(slot))->second; }
  static int64_t floor_of(int64_t gap) { return std::min(gap, FLOOR_SPACING) + 1; }

  bool due_at(int64_t slot) const {
    int64_t gap = gap_at(slot), since = slot - last;
    return since + lag >= gap + 1 && since >= floor_of(gap);
  }

  // first slot of the unbroken run of due slots that ends in slot t, or -1 when t is not due
  int64_t due_slot(int64_t t) const {
    if (!known || !due_at(t)) return -1;
    int64_t d = t;
    while (d - 1 > last && due_at(d - 1)) d--;
    return d;
  }

  // the next slot in which a step is due, looking no further than LIMIT slots
  int64_t next_due(int64_t from, int64_t limit) const {
    for (int64_t t = std::max(from, last + 1); t < from + limit; t++)
      if (due_at(t)) return t;
    return -1;
  }

  // a step issued in slot t
  void issue(int64_t t) {
    int64_t grown = lag + (t - last) - (gap_at(t) + 1);
    lag = std::min(SCAN_LAG_LIMIT, std::max<int64_t>(grown, 0));
    last = t;
    known = true;
    // SCAN_GAP values that no later slot can see
    auto in_force = std::prev(gaps.upper_bound(t));
    if (in_force != gaps.begin()) {
      int64_t gap = in_force->second;
      gaps.erase(gaps.begin(), std::next(in_force));
      gaps[INT64_MIN] = gap;
    }
  }
};

}  // namespace tb
