// Kept counts of the directions across the global reset, and the VXLAN port at the parsers
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "scenario.hpp"

namespace tb {

namespace {

constexpr int PORTS = 4;
constexpr uint32_t VXLAN_OLD = 0x12B5;
constexpr uint32_t VXLAN_NEW = 0x34C6;
constexpr uint16_t VXLAN_MIXED = 0x12C6;  // high byte of the old value, low byte of the new
constexpr uint32_t VNI = 0x123456;
constexpr int DISABLED_TENANT = 95;
constexpr int VXLAN_TENANT = 96;
constexpr double WAIT_LIMIT_NS = 300000.0;
constexpr int RULE_CYCLES = 8;

bool same_bytes(const Output& got, const Sent& sent) { return got.bytes == sent.bytes && !got.tx_error; }

// ---------------------------------------------------------------------------
// kept_apart: four ARP frames on every port, 2 us apart, after the one global reset that
// followed the deposit of the case's kept lines

struct KeptApart {
  bool active = false, reading = false, done = false;
  double since_ns = 0;
  std::vector<Scripted*> frames[PORTS];  // by receive port
  std::vector<Output> outputs[PORTS];    // by direction, as they left port ^ 1
  int reads = 0;
  uint32_t rx[32] = {}, tx[16] = {};
};

KeptApart kept;

void kept_start() {
  kept.active = true;
  kept.since_ns = now_ns();
  for (int p = 0; p < PORTS; p++)
    for (int k = 0; k < 4; k++) {
      FrameSpec s;
      s.kind = Kind::ARP;
      s.tags = 0;
      s.length = 64;
      kept.frames[p].push_back(send_at(p, now_ns() + 1000.0 + 2000.0 * k, s));
    }
}

void kept_tick() {
  KeptApart& k = kept;
  if (!k.active || k.reading) return;
  bool ended = true;
  double last_end = 0;
  size_t out = 0;
  for (int p = 0; p < PORTS; p++) {
    out += k.outputs[p].size();
    for (Scripted* s : k.frames[p]) {
      if (!s->sent || s->sent->end_ns < 0) ended = false;
      else last_end = std::max(last_end, s->sent->end_ns);
    }
  }
  // every frame has left, or 20 us have passed since the last one ended
  bool settled = ended && (out == 16 || now_ns() - last_end > 20000.0);
  if (!settled && now_ns() - k.since_ns < WAIT_LIMIT_NS) return;
  k.reading = true;
  host_read(REG_RX_STATS, 32, [](const std::vector<uint32_t>& w) {
    for (size_t i = 0; i < 32 && i < w.size(); i++) kept.rx[i] = w[i];
    kept.reads += w.size() == 32;
  });
  host_read(REG_TX_STATS, 16, [](const std::vector<uint32_t>& w) {
    for (size_t i = 0; i < 16 && i < w.size(); i++) kept.tx[i] = w[i];
    kept.reads += w.size() == 16;
  });
  host_call([]() { kept.done = true; });
}

void kept_end_checks() {
  KeptApart& k = kept;
  if (!k.active) return;
  if (!k.done) {
    fail("kept_apart: the counters were never read");
    return;
  }
  if (k.reads != 2) fail("kept_apart: %d of 2 counter reads returned", k.reads);
  for (int p = 0; p < PORTS; p++) {
    const uint32_t* rx = &k.rx[p * 8];
    const uint32_t* tx = &k.tx[(p ^ 1) * 4];
    std::printf("kept_apart: port %d took %u of 4 (receive counters %u %u %u %u %u %u %u %u), port %d sent %zu "
                "(transmit counters %u %u %u %u)\n", p, rx[0], rx[0], rx[1], rx[2], rx[3], rx[4], rx[5], rx[6],
                rx[7], p ^ 1, k.outputs[p].size(), tx[0], tx[1], tx[2], tx[3]);
    if (rx[0] != 4) fail("kept_apart: port %d RX_FRAMES reads %u, expected 4", p, rx[0]);
    for (int n = 1; n < 8; n++)
      if (rx[n] != 0) fail("kept_apart: port %d receive counter %d reads %u, expected 0", p, n, rx[n]);
    if (tx[0] != 4) fail("kept_apart: port %d TX_FRAMES reads %u, expected 4", p ^ 1, tx[0]);
    for (int n = 1; n < 4; n++)
      if (tx[n] != 0) fail("kept_apart: port %d transmit counter %d reads %u, expected 0", p ^ 1, n, tx[n]);
    if (k.outputs[p].size() != 4)
      fail("kept_apart: port %d sent %zu frames, expected the 4 of port %d", p ^ 1, k.outputs[p].size(), p);
    for (size_t i = 0; i < k.outputs[p].size() && i < 4; i++) {
      const Sent* s = k.frames[p][i]->sent;
      if (!s || !same_bytes(k.outputs[p][i], *s))
        fail("kept_apart: frame %zu out of port %d is not frame %zu of port %d unchanged (%zu bytes%s)\n  got  %s",
             i, p ^ 1, i, p, k.outputs[p][i].bytes.size(), k.outputs[p][i].tx_error ? " with TX_ER" : "",
             hex_bytes(k.outputs[p][i].bytes, 48).c_str());
    }
  }
}

// ---------------------------------------------------------------------------
// The VXLAN port at each parser's input, from vxlan_probe.sv. The rule holds in every case.

struct VxlanRule {
  long changes = 0;
  int nearest_take_before = 1 << 30, nearest_take_after = 1 << 30;  // receive cycles, over the run
  int violations = 0;
  double change_ns[PORTS] = {-1, -1, -1, -1};
  uint32_t value[PORTS] = {};
};

VxlanRule rule;

// ---------------------------------------------------------------------------
// vxlan_change POINTS: a VXLAN frame on port 0x12C6 around every VXLAN_PORT change from
// 0x12B5 to 0x34C6, with its SFD swept in 4 ns steps across the change, four ports a step

struct Point {
  int port = 0;
  double offset_ns = 0;       // SFD planned against the change at the parsers
  Scripted* frame = nullptr;
  double change_ns = -1;      // the change at this port's parser in its step
  bool reported = false;      // taken, and the value changed before its byte 37
  bool straddled = false;     // byte 36 against the old value, byte 37 against the new
  uint32_t udp_port = 0;      // bytes 36 and 37 as the parser saw them
};

struct VxlanChange {
  bool active = false, finished = false;
  int points = 152, steps = 38, steps_done = 0;
  double first_ns = -450.0, spacing_ns = 4.0;
  double call_ns = -1, delay_ns = -1;  // start of the enable write, and from it to the change
  std::vector<Point> sweep;
  std::vector<int> current;            // points of the step now running, by port
  uint32_t rx_before[32] = {}, rx_after[32] = {}, tx_before[16] = {}, tx_after[16] = {};
  int reads = 0;
  size_t inserts_before = 0, denials_before = 0;
  uint64_t outputs = 0;
  int decapsulated = 0;
  uint64_t snapshot[2][3] = {};
  int snapshots = 0;
  uint32_t ring_held = 0;
  int ring_read = 0, ring_matched = 0;
};

VxlanChange change;

void place_map(bool vni, uint32_t id, int tenant) {
  cac::MapHash h = host_seeds.map(vni, id);
  for (int table = 0; table < 2; table++)
    for (int way = 0; way < 2; way++) {
      int set = table ? h.set1 : h.set0;
      if (map_places_used.count({table * 512 + set, way})) continue;
      map_places_used.insert({table * 512 + set, way});
      cac::MapEntry entry;
      entry.valid = true;
      entry.vni = vni;
      entry.id = id;
      entry.tenant = tenant;
      host_operation(cac::host_map_write(table, set, way, entry));
      return;
    }
  fail("vxlan_change: no place in the tenant map for selector %06x", id);
}

void set_vxlan_register(uint32_t value) {
  host_write(REG_VXLAN_PORT, {value});
  host_call([value]() {
    bool any = false;
    for (int p = 0; p < PORTS; p++) any |= enabled_at(p, now_ns());
    vxlan_register = uint16_t(value);
    if (!any) vxlan_port_setting = vxlan_register;
  });
}

void counters_into(uint32_t* rx, uint32_t* tx) {
  host_read(REG_RX_STATS, 32, [rx](const std::vector<uint32_t>& w) {
    for (size_t i = 0; i < 32 && i < w.size(); i++) rx[i] = w[i];
    change.reads += w.size() == 32;
  });
  host_read(REG_TX_STATS, 16, [tx](const std::vector<uint32_t>& w) {
    for (size_t i = 0; i < 16 && i < w.size(); i++) tx[i] = w[i];
    change.reads += w.size() == 16;
  });
}

// the frames of one step, planned from the delay that the first step measured
void change_schedule(int step) {
  VxlanChange& c = change;
  c.call_ns = now_ns();
  c.current.assign(PORTS, -1);
  if (step == 0) return;
  for (int q = 0; q < PORTS; q++) {
    int index = (step - 1) + q * (c.steps - 1);
    if (index >= c.points) continue;
    Point& point = c.sweep[size_t(index)];
    FrameSpec s;
    s.kind = Kind::VXLAN_UDP;
    s.tags = 0;
    s.vni = VNI;
    s.inner_tags = 0;
    s.src_addr = 0x0A200000u + uint32_t(index);
    s.dst_addr = 0x0A300001u;
    s.src_port = uint16_t(20000 + index);
    s.dst_port = 7000;
    s.length = 128;
    // the SFD is the eighth byte of the PHY's stream
    double at = c.call_ns + c.delay_ns + point.offset_ns - 7 * BYTE_NS;
    point.frame = send_at(q, at, s);
    point.frame->spec.vxlan_port = VXLAN_MIXED;
    c.current[size_t(q)] = index;
  }
}

void change_start(int points) {
  VxlanChange& c = change;
  c.active = true;
  c.points = std::max(4, points);
  c.steps = (c.points + PORTS - 1) / PORTS + 1;
  for (int i = 0; i < c.points; i++) {
    Point p;
    p.port = i / (c.steps - 1);
    p.offset_ns = c.first_ns + c.spacing_ns * i;
    c.sweep.push_back(p);
  }

  // tenant 95 disabled behind VLAN 0, tenant 96 enabled with a full bucket behind the VNI
  host_operation(cac::host_config_write(DISABLED_TENANT, tenant_config(DISABLED_TENANT)));
  cac::TenantConfig config = tenant_config(VXLAN_TENANT);
  host_operation(cac::host_config_write(VXLAN_TENANT, config));
  cac::TenantState state;
  state.tokens = config.burst;
  host_operation(cac::host_state_write(VXLAN_TENANT, state));
  place_map(false, 0, DISABLED_TENANT);
  place_map(true, VNI, VXLAN_TENANT);
  host_read(REG_VXLAN_PORT, 1, [](const std::vector<uint32_t>& w) {
    if (w.empty() || w[0] != VXLAN_OLD)
      fail("vxlan_change: VXLAN_PORT reads %08x before the sweep, expected %08x", w.empty() ? 0 : w[0], VXLAN_OLD);
  });
  counters_into(c.rx_before, c.tx_before);
  host_call([]() {
    change.inserts_before = core_inserts.size();
    change.denials_before = core_denials.size();
  });

  // Step 0 only measures the delay from the enable write to the change at the parsers.
  for (int step = 0; step < c.steps; step++) {
    set_vxlan_register(VXLAN_NEW);
    host_call([step]() { change_schedule(step); });
    write_enable(0);
    host_wait(3.0);
    host_call([step]() {
      VxlanChange& c = change;
      double at = rule.change_ns[0];
      if (at < c.call_ns || rule.value[0] != VXLAN_NEW) {
        fail("vxlan_change: step %d: the new VXLAN port did not reach the parser of port 0", step);
        return;
      }
      if (step == 0) {
        c.delay_ns = at - c.call_ns;
        note("vxlan_change: the change reaches the parsers %.1f ns after the enable write starts", c.delay_ns);
      }
      for (int q = 0; q < PORTS; q++)
        if (c.current[size_t(q)] >= 0) c.sweep[size_t(c.current[size_t(q)])].change_ns = rule.change_ns[q];
    });
    set_vxlan_register(VXLAN_OLD);
    host_wait(1.0);
    write_enable(0xF);
    host_call([]() { change.steps_done++; });
  }

  host_wait(20.0);
  counters_into(c.rx_after, c.tx_after);
  for (int t : {DISABLED_TENANT, VXLAN_TENANT})
    host_operation(cac::host_snapshot(t), [t](const std::vector<uint32_t>& w) {
      if (w.size() < 5) return;
      uint64_t* s = change.snapshot[t == VXLAN_TENANT];
      s[0] = w[0] | uint64_t(w[1] & 0xFFFF) << 32;
      s[1] = (w[1] >> 16) | uint64_t(w[2]) << 16;
      s[2] = w[3] | uint64_t(w[4] & 0xFFFF) << 32;
      change.snapshots++;
    });

  // the ring, drained one record at a time
  host_read(REG_LOG_STATUS, 1, [](const std::vector<uint32_t>& w) {
    change.ring_held = w.empty() ? 0 : w[0] & 0x3FF;
    host_next([]() {
      for (uint32_t i = 0; i < change.ring_held; i++)
        host_read(REG_LOG_RECORD0, 4, [](const std::vector<uint32_t>& r) {
          log_record_read(r);
          change.ring_read++;
          if (r.size() < 4) return;
          cac::Wide wide;
          for (int k = 0; k < 4; k++) wide.set(32 * k, 32, r[size_t(k)]);
          cac::DenialRecord record = cac::DenialRecord::unpack(wide);
          for (const Point& p : change.sweep) {
            const Sent* s = p.frame ? p.frame->sent : nullptr;
            if (s && s->described && record.port == s->port && record.tuple == s->expected.tuple &&
                record.tenant == DISABLED_TENANT && record.reason == cac::DENY_TENANT_DISABLED) {
              change.ring_matched++;
              return;
            }
          }
          fail("vxlan_change: log record of port %d, tenant %d, reason %d belongs to no frame of the sweep",
               record.port, record.tenant, record.reason);
        });
    });
  });
  host_call([]() { change.finished = true; });
}

void change_issue(int kind, const cac::Descriptor& d, const cac::Outputs& out) {
  if (!change.active || change.finished || kind != cac::ISSUE_FIRST_PASS || d.close) return;
  if (!d.sel_vni) return;
  change.decapsulated++;
  fail("vxlan_change: port %d seq %d was parsed as VXLAN (VNI %06x, %s) and %s", d.port, d.seq, d.sel_id,
       d.text().c_str(), out.has_verdict && out.verdict.forward ? "forwarded" : "dropped");
}

void change_end_checks() {
  VxlanChange& c = change;
  if (!c.active) return;
  if (!c.finished) {
    fail("vxlan_change: finished %d of %d steps", c.steps_done, c.steps);
    return;
  }
  int taken[PORTS] = {}, dropped[PORTS] = {};
  int after = 0, straddled = 0;
  double after_low = 1e9, after_high = -1e9, taken_high = -1e9, dropped_low = 1e9;
  for (const Point& p : c.sweep) {
    const Sent* s = p.frame ? p.frame->sent : nullptr;
    if (!s || s->taken < 0) {
      fail("vxlan_change: the frame %.0f ns from the change on port %d was never decided", p.offset_ns, p.port);
      continue;
    }
    double offset = s->sfd_ns - p.change_ns;
    if (std::getenv("TB_DEBUG"))
      note("vxlan_change: port %d SFD %.1f ns from the change, %s%s%s", p.port, offset,
           s->taken ? "taken" : "dropped", p.reported ? ", bytes 36/37 after the change" : "",
           p.straddled ? " (straddled)" : "");
    if (s->taken == 0) {
      dropped[p.port]++;
      dropped_low = std::min(dropped_low, offset);
      if (s->described) fail("vxlan_change: port %d frame %llu was dropped at its SFD and described", p.port,
                             (unsigned long long)s->number);
      continue;
    }
    taken[p.port]++;
    taken_high = std::max(taken_high, offset);
    if (p.reported) {
      after++;
      after_low = std::min(after_low, offset);
      after_high = std::max(after_high, offset);
      if (p.udp_port != VXLAN_MIXED)
        fail("vxlan_change: port %d read %04x at bytes 36 and 37, expected %04x", p.port, p.udp_port, VXLAN_MIXED);
    }
    straddled += p.straddled;
    const char* where = p.reported ? " with bytes 36/37 after the change" : "";
    if (!s->described) {
      fail("vxlan_change: port %d frame %llu (SFD %.0f ns from the change%s) was taken and never described as a "
           "plain UDP datagram", p.port, (unsigned long long)s->number, offset, where);
      continue;
    }
    if (s->expected.cls != cac::CLASS_UDP || s->expected.sel_vni || s->expected.sel_id != 0)
      fail("vxlan_change: port %d frame %llu: the reference parser expects %s", p.port, (unsigned long long)s->number,
           s->expected.text().c_str());
    if (s->core_verdict != 0)
      fail("vxlan_change: port %d frame %llu (SFD %.0f ns from the change%s) got verdict %d, expected a drop", p.port,
           (unsigned long long)s->number, offset, where, s->core_verdict);
    const cac::DenialRecord* record = denial_of(*s, c.denials_before);
    if (!record || record->tenant != DISABLED_TENANT || record->reason != cac::DENY_TENANT_DISABLED)
      fail("vxlan_change: port %d frame %llu (SFD %.0f ns from the change%s) has no denial of tenant %d with "
           "reason 1", p.port, (unsigned long long)s->number, offset, where, DISABLED_TENANT);
  }

  int total_taken = 0, total_dropped = 0;
  for (int q = 0; q < PORTS; q++) {
    total_taken += taken[q];
    total_dropped += dropped[q];
    uint32_t frames = c.rx_after[q * 8] - c.rx_before[q * 8];
    uint32_t disabled = c.rx_after[q * 8 + 6] - c.rx_before[q * 8 + 6];
    uint32_t no_room = c.rx_after[q * 8 + 7] - c.rx_before[q * 8 + 7];
    const uint32_t* tx_after = &c.tx_after[(q ^ 1) * 4];
    const uint32_t* tx_before = &c.tx_before[(q ^ 1) * 4];
    std::printf("vxlan_change: port %d took %d and dropped %d at the SFD; RX_FRAMES +%u, RX_DISABLED +%u, "
                "RX_NO_ROOM +%u; port %d TX_FRAMES +%u, TX_DROPPED +%u, TX_ERRORS +%u, TX_FLUSHED +%u\n", q,
                taken[q], dropped[q], frames, disabled, no_room, q ^ 1, tx_after[0] - tx_before[0],
                tx_after[1] - tx_before[1], tx_after[2] - tx_before[2], tx_after[3] - tx_before[3]);
    if (frames != uint32_t(taken[q]) || disabled != uint32_t(dropped[q]) || no_room != 0)
      fail("vxlan_change: port %d counted %u taken, %u disabled and %u without room, expected %d, %d and 0", q, frames,
           disabled, no_room, taken[q], dropped[q]);
    if (tx_after[1] - tx_before[1] != uint32_t(taken[q]) || tx_after[0] != tx_before[0] ||
        tx_after[2] != tx_before[2] || tx_after[3] != tx_before[3])
      fail("vxlan_change: port %d transmit counters moved by %u %u %u %u, expected %d frames dropped by verdict alone",
           q ^ 1, tx_after[0] - tx_before[0], tx_after[1] - tx_before[1], tx_after[2] - tx_before[2],
           tx_after[3] - tx_before[3], taken[q]);
  }
  if (c.reads != 4) fail("vxlan_change: %d of 4 counter reads returned", c.reads);
  if (c.outputs != 0) fail("vxlan_change: %llu frames left a port during the sweep", (unsigned long long)c.outputs);
  if (c.decapsulated != 0) fail("vxlan_change: %d frames were parsed as VXLAN", c.decapsulated);
  size_t inserts = core_inserts.size() - c.inserts_before;
  if (inserts != 0) fail("vxlan_change: the core wrote %zu key records during the sweep", inserts);
  if (c.snapshots != 2) fail("vxlan_change: %d of 2 snapshots returned", c.snapshots);
  if (c.snapshot[1][0] != 0) fail("vxlan_change: tenant %d admitted %llu openers", VXLAN_TENANT,
                                  (unsigned long long)c.snapshot[1][0]);
  if (c.snapshot[0][1] != uint64_t(total_taken) || c.snapshot[0][0] != 0)
    fail("vxlan_change: tenant %d admitted %llu and denied %llu, expected 0 and %d", DISABLED_TENANT,
         (unsigned long long)c.snapshot[0][0], (unsigned long long)c.snapshot[0][1], total_taken);
  if (c.ring_matched != total_taken || c.ring_read != int(c.ring_held))
    fail("vxlan_change: %d of %u log records read, %d of them for frames of the sweep, expected %d", c.ring_read,
         c.ring_held, c.ring_matched, total_taken);

  std::printf("vxlan_change: %d points in %d steps, SFD %.0f to %.0f ns from the change at the parsers (measured "
              "%.1f ns after the enable write starts); %d taken (SFD up to %.1f ns), %d dropped at the SFD (from "
              "%.1f ns); %d taken with bytes 36/37 after the change (SFD %.1f to %.1f ns), %d of them with byte 36 "
              "before it; %d log records of tenant %d\n", c.points, c.steps, c.first_ns,
              c.first_ns + c.spacing_ns * (c.points - 1), c.delay_ns, total_taken, taken_high, total_dropped,
              dropped_low, after, after_low, after_high, straddled, c.ring_matched, DISABLED_TENANT);
  if (after == 0) fail("vxlan_change: no frame was taken with its bytes 36 and 37 after the change");
  if (total_dropped == 0) fail("vxlan_change: no frame was dropped at its SFD as disabled");
}

}  // namespace

// ---------------------------------------------------------------------------

bool ports_start(const std::string& name, const std::vector<std::string>& args) {
  if (name == "kept_apart") {
    kept_start();
    return true;
  }
  if (name == "vxlan_change") {
    change_start(args.empty() ? 152 : int(std::stol(args[0], nullptr, 0)));
    return true;
  }
  return false;
}

void ports_tick() { kept_tick(); }

bool ports_busy() { return (kept.active && !kept.done) || (change.active && !change.finished); }

void ports_issue(int kind, const cac::Descriptor& descriptor, const cac::Outputs& out) {
  change_issue(kind, descriptor, out);
}

void ports_output(int direction, const Output& got) {
  if (kept.active && !kept.reading) kept.outputs[direction & 3].push_back(got);
  if (change.active && !change.finished) change.outputs++;
}

void ports_end_checks() {
  if (rule.changes == 0) std::printf("vxlan rule: no change at the parsers\n");
  else
    std::printf("vxlan rule: %ld changes at the parsers; nearest take %d receive cycles before a change and %d after "
                "one; %d violations\n", rule.changes, rule.nearest_take_before, rule.nearest_take_after,
                rule.violations);
  kept_end_checks();
  change_end_checks();
}

}  // namespace tb

using namespace tb;

// The bus reaches the parsers from the control clock with no synchronizer, so no parser may
// take a frame within RULE_CYCLES receive cycles of a change, on either side of it.
extern "C" void tb_vxlan_change(int port, int value, long long since_take) {
  rule.changes++;
  rule.change_ns[port & 3] = now_ns();
  rule.value[port & 3] = uint32_t(value);
  rule.nearest_take_before = int(std::min<long long>(rule.nearest_take_before, since_take));
  if (since_take <= RULE_CYCLES) {
    rule.violations++;
    fail("port %d: the VXLAN port at the parser changed to %04x %lld receive cycles after it took a frame", port,
         value, since_take);
  }
}

extern "C" void tb_vxlan_take(int port, long long since_change) {
  rule.nearest_take_after = int(std::min<long long>(rule.nearest_take_after, since_change));
  if (since_change <= RULE_CYCLES) {
    rule.violations++;
    fail("port %d: the parser took a frame %lld receive cycles after its VXLAN port changed to %04x", port,
         since_change, rule.value[port & 3]);
  }
}

extern "C" void tb_vxlan_frame(int port, int at_start, int at_byte36, int at_byte37, int udp_port) {
  VxlanChange& c = change;
  if (!c.active || c.current.empty()) return;
  int index = c.current[size_t(port & 3)];
  if (index < 0) return;
  Point& p = c.sweep[size_t(index)];
  p.reported = true;
  p.straddled = at_byte36 == at_start && at_byte37 != at_start;
  p.udp_port = uint32_t(udp_port);
}
