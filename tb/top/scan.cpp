// SCAN_GAP at the host's floor and ceiling: the value read back, the value sent to the core and the step spacing
#include <algorithm>
#include <cstdio>

#include "cac/scan_schedule.hpp"
#include "scenario.hpp"

namespace tb {

namespace {

const int FLOOR = 32, CEILING = 1600;
const long WAIT = cac::SCAN_WAIT_BOUND;

// one SCAN_GAP write: the value written, the value the host keeps, and the steps it needs
struct GapPhase {
  uint32_t written;
  int expected;
  int steps;
  int read = -1;  // value read back
  int sent = -1;  // value of the global write that the core issued
  int measured = 0, at_gap = 0, below = 0, late = 0;
  long waited = 0;   // slots beyond SCAN_GAP + 1
  long elapsed = 0;  // slots from the phase's first step
  long worst_late = 0;
  long least = -1, most = 0;
  std::map<long, int> spacings;  // bucket and tenant steps
};

struct ScanFloor {
  bool active = false, done = false;
  std::vector<GapPhase> phases;
  int phase = -1;           // the phase whose write the core has issued
  double last_step_ns = -1;
  int readbacks = 0;
};

ScanFloor scan;

// A step comes no sooner than min(G, 32) + 1 slots after the one before, and step k of the
// phase no later than max(k (G + 1), k (m + W)) + W slots after the phase's first step, the
// core chapter's bound, whatever lag the schedule carried into the phase.
void scan_note_step(GapPhase& p, long spacing) {
  long gap = p.expected, floor_spacing = long(cac::ScanSchedule::spacing(uint32_t(gap)));
  p.measured++;
  p.elapsed += spacing;
  p.least = p.least < 0 ? spacing : std::min(p.least, spacing);
  p.most = std::max(p.most, spacing);
  if (spacing == gap + 1) p.at_gap++;
  if (spacing < floor_spacing) p.below++;
  long k = p.measured;
  long bound = std::max(k * (gap + 1), k * (floor_spacing + WAIT)) + WAIT;
  if (p.elapsed > bound) {
    p.late++;
    p.worst_late = std::max(p.worst_late, p.elapsed - bound);
  }
  p.waited += spacing - (gap + 1);
  p.spacings[spacing]++;
}

}  // namespace

// A write below the floor, one above the ceiling and one at the floor again. After each,
// the scanner's steps follow the schedule of the gap the host kept.
void scan_floor_start() {
  scan.active = true;
  scan.phases = {{2, FLOOR, 400}, {CEILING + 1, CEILING, 6}, {FLOOR, FLOOR, 100}};
  for (size_t i = 0; i < scan.phases.size(); i++) {
    host_write(REG_SCAN_GAP, {scan.phases[i].written});
    host_read(REG_SCAN_GAP, 1, [i](const std::vector<uint32_t>& w) {
      GapPhase& p = scan.phases[i];
      scan.readbacks++;
      p.read = w.empty() ? -1 : int(w[0]);
      if (w.empty() || w[0] != uint32_t(p.expected))
        fail("scan floor: SCAN_GAP reads %u after a write of %u, expected %d", w.empty() ? 0 : w[0], p.written,
             p.expected);
    });
    host_wait_until([i]() {
      return scan.phase > int(i) || (scan.phase == int(i) && scan.phases[i].measured >= scan.phases[i].steps);
    });
  }
  host_call([]() { scan.done = true; });
}

bool scan_floor_busy() { return scan.active && !scan.done; }

void scan_floor_issue(int kind, const cac::Wide& payload) {
  if (!scan.active || scan.done) return;
  if (kind == cac::ISSUE_HOST) {
    cac::HostRequest request = cac::HostRequest::unpack(payload);
    if (request.opcode != cac::HOST_GLOBAL_WRITE || (request.args[0] & 0xFFFF) != REG_SCAN_GAP) return;
    if (scan.phase + 1 >= int(scan.phases.size())) {
      fail("scan floor: a SCAN_GAP write that the case did not make reached the core");
      return;
    }
    GapPhase& p = scan.phases[size_t(++scan.phase)];
    p.sent = int(request.args[1]);
    if (p.sent != p.expected)
      fail("scan floor: the core got SCAN_GAP %d after a write of %u, expected %d", p.sent, p.written, p.expected);
    // the step after the write may be due under either gap
    scan.last_step_ns = -1;
    return;
  }
  if (kind != cac::ISSUE_SCANNER || scan.phase < 0) return;
  double now = now_ns();
  if (scan.last_step_ns >= 0) {
    GapPhase& p = scan.phases[size_t(scan.phase)];
    if (p.measured < p.steps) scan_note_step(p, units_between(scan.last_step_ns, now));
  }
  scan.last_step_ns = now;
}

void scan_floor_end_checks() {
  if (!scan.active) return;
  if (!scan.done) fail("scan floor: the program did not finish");
  if (issue_unit_cycles() != 2) fail("scan floor: the core issues on a grid of %d cycles, not a two-cycle slot",
                                     issue_unit_cycles());
  if (scan.readbacks != int(scan.phases.size()))
    fail("scan floor: %d of %zu SCAN_GAP reads checked", scan.readbacks, scan.phases.size());
  for (const GapPhase& p : scan.phases) {
    // the most frequent spacing
    long mode = -1;
    int mode_count = 0;
    for (const auto& s : p.spacings)
      if (s.second > mode_count) mode = s.first, mode_count = s.second;
    std::printf("scan floor: write %u, read %d, sent %d, %d expected: %d spacings of %ld to %ld slots, %d at the gap "
                "plus one, most often %ld slots, %.3f slots a step beyond the gap plus one, %ld slots in all against "
                "%ld on the schedule\n", p.written, p.read, p.sent, p.expected, p.measured, p.least, p.most, p.at_gap,
                mode, p.measured ? double(p.waited) / p.measured : 0.0, p.elapsed, long(p.measured) * (p.expected + 1));
    if (p.sent != p.expected) continue;
    if (p.measured < p.steps) fail("scan floor: %d of %d step spacings at SCAN_GAP %d", p.measured, p.steps, p.expected);
    if (p.below)
      fail("scan floor: %d steps closer than %u slots at SCAN_GAP %d", p.below,
           cac::ScanSchedule::spacing(uint32_t(p.expected)), p.expected);
    if (p.late)
      fail("scan floor: %d steps later than the schedule's bound at SCAN_GAP %d, by up to %ld slots", p.late,
           p.expected, p.worst_late);
    // Up to 32 the schedule cannot catch up, so a step that waited moves those behind it.
    if (p.expected <= int(cac::SCAN_FLOOR_SPACING) && mode != p.expected + 1)
      fail("scan floor: steps most often %ld slots apart at SCAN_GAP %d, not %d", mode, p.expected, p.expected + 1);
  }
}

}  // namespace tb
