// Directed scenarios of the top-level testbench, started by `at` events of a case
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <set>
#include <string>

#include "scenario.hpp"
#include "../flash/update_image.hpp"

namespace tb {

namespace {

// ---------------------------------------------------------------------------
// Openers racing for one resource, issued at every spacing

enum RaceKind { RACE_TENANT_SESSIONS, RACE_TENANT_TOKENS, RACE_SOURCE_SESSIONS, RACE_SAME_KEY };

const char* RACE_NAMES[4] = {"tenant_sessions", "tenant_tokens", "source_sessions", "same_key"};
const int RACE_REASON[4] = {4, 5, 7, 0};

struct RaceProgram {
  RaceKind kind = RACE_TENANT_SESSIONS;
  int tenant = 1;
  int groups = 0;
  int done = 0;
  bool prefilled = false;
  uint64_t spacing[18] = {};  // by core cycles, 17 for anything further
  int failures = 0;
};

enum RaceState { RACE_IDLE, RACE_PREFILL, RACE_WAIT_HOST, RACE_LAUNCH, RACE_WAIT_VERDICTS, RACE_WAIT_CLOSE };

struct RaceRunner {
  std::deque<RaceProgram> programs;
  size_t next_program = 0;
  RaceProgram* current = nullptr;
  RaceState state = RACE_IDLE;
  double state_since = 0;
  bool host_done = false;
  int group = 0;
  Conn a, b;
  Scripted *opener_a = nullptr, *opener_b = nullptr, *fin_a = nullptr, *fin_b = nullptr;
  std::vector<Scripted*> prefill;
  size_t inserts_from = 0, denials_from = 0;
  int port_a = 0, port_b = 1, offset_bytes = 0;
};

RaceRunner race;

void race_enter(RaceState state) {
  race.state = state;
  race.state_since = now_ns();
}

uint32_t race_sessions(const RaceProgram& p) { return model ? model->tenant_state(p.tenant).sessions : 0; }

bool race_baseline(const RaceProgram& p) {
  if (!model) return false;
  switch (p.kind) {
    case RACE_TENANT_SESSIONS: return race_sessions(p) + 1 == tenant_config(p.tenant).session_limit;
    case RACE_TENANT_TOKENS: return race_sessions(p) == 0;
    case RACE_SOURCE_SESSIONS: return !model->find_source(p.tenant, race.a.peer) ||
                                      model->find_source(p.tenant, race.a.peer)->sessions == 0;
    case RACE_SAME_KEY: return !model->is_live(race.a.key());
  }
  return false;
}

// The pair of ports and the offset of the second opener in bytes sweep together, so that
// 42 groups give every offset from 0 to 20 bytes on two pairs, either opener first.
void race_plan(int g) {
  static const int pairs[6][2] = {{0, 2}, {1, 3}, {0, 3}, {1, 2}, {0, 1}, {2, 3}};
  race.port_a = pairs[g % 6][0];
  race.port_b = pairs[g % 6][1];
  if ((g / 6) % 2) std::swap(race.port_a, race.port_b);
  race.offset_bytes = g % 21;
}

void race_launch() {
  RaceProgram& p = *race.current;
  int g = race.group;
  race_plan(g);
  Conn a, b;
  a.tenant = b.tenant = p.tenant;
  a.peer = 0x0B000000u | uint32_t(p.kind) << 16 | uint32_t(g) << 4 | 1;
  b.peer = p.kind == RACE_SOURCE_SESSIONS || p.kind == RACE_SAME_KEY ? a.peer : a.peer + 1;
  a.peer_port = uint16_t(20000 + 2 * g);
  b.peer_port = p.kind == RACE_SAME_KEY ? a.peer_port : uint16_t(a.peer_port + 1);
  race.a = a;
  race.b = b;

  // the resource must be at its last unit when the openers leave
  const cac::TenantConfig config = tenant_config(p.tenant);
  if (p.kind == RACE_TENANT_SESSIONS && race_sessions(p) + 1 != config.session_limit)
    fail("race %s: tenant %d holds %u sessions at launch, its limit is %u", RACE_NAMES[p.kind], p.tenant,
         race_sessions(p), config.session_limit);
  if (p.kind == RACE_TENANT_TOKENS && model->tenant_state(p.tenant).tokens != uint32_t(cac::ONE_TOKEN))
    fail("race %s: tenant %d holds %u token sixteenths at launch, not one token", RACE_NAMES[p.kind], p.tenant,
         model->tenant_state(p.tenant).tokens);
  if (p.kind == RACE_SOURCE_SESSIONS && model->find_source(p.tenant, a.peer))
    fail("race %s: source %08x has an entry before its first opener", RACE_NAMES[p.kind], a.peer);

  double start = now_ns() + 1500.0;
  race.opener_a = send_at(race.port_a, start, frame_of(a, race.port_a, SYN));
  race.opener_b = send_at(race.port_b, start + race.offset_bytes * BYTE_NS, frame_of(b, race.port_b, SYN));
  race.fin_a = race.fin_b = nullptr;
  race.inserts_from = core_inserts.size();
  race.denials_from = core_denials.size();
  race_enter(RACE_WAIT_VERDICTS);
}

void race_evaluate() {
  RaceProgram& p = *race.current;
  const Sent& first = *race.opener_a->sent;
  const Sent& second = *race.opener_b->sent;
  long cycles = -1;
  if (first.issue_ns >= 0 && second.issue_ns >= 0) cycles = std::labs(cycles_between(first.issue_ns, second.issue_ns));
  if (cycles >= 1) p.spacing[std::min(cycles, 17L)]++;

  // what the core sent: its verdicts, its key record writes and its denial records
  int forwarded = (first.core_verdict == 1) + (second.core_verdict == 1);
  int admitted = inserts_of(race.a, race.inserts_from) +
                 (p.kind == RACE_SAME_KEY ? 0 : inserts_of(race.b, race.inserts_from));
  const char* name = RACE_NAMES[p.kind];
  if (std::getenv("TB_DEBUG"))
    note("race %s group %d: ports %d and %d, %d bytes, issued %ld cycles apart, %d forwarded", name, race.group,
         race.port_a, race.port_b, race.offset_bytes, cycles, forwarded);

  if (p.kind == RACE_SAME_KEY) {
    if (forwarded != 2 || admitted != 1) {
      fail("race %s group %d (ports %d and %d, %ld cycles apart): %d forwarded, %d admitted, expected both "
           "forwarded and exactly one admission", name, race.group, race.port_a, race.port_b, cycles, forwarded,
           admitted);
      p.failures++;
    }
    return;
  }
  if (forwarded != 1 || admitted != 1) {
    fail("race %s group %d (ports %d and %d, %ld cycles apart): %d openers forwarded and %d admitted, "
         "expected exactly one", name, race.group, race.port_a, race.port_b, cycles, forwarded, admitted);
    p.failures++;
    return;
  }
  const Sent& loser = first.core_verdict == 1 ? second : first;
  const cac::DenialRecord* record = denial_of(loser, race.denials_from);
  if (!record || record->reason != RACE_REASON[p.kind]) {
    fail("race %s group %d: the losing opener was denied with reason %d, expected %d", name, race.group,
         record ? record->reason : -1, RACE_REASON[p.kind]);
    p.failures++;
  }
}

void race_close() {
  // both flows get a FIN, so a second entry or a count one too high would show
  double start = now_ns() + 500.0;
  race.fin_a = send_at(race.port_a, start, frame_of(race.a, race.port_a, FIN_ACK));
  if (race.current->kind != RACE_SAME_KEY)
    race.fin_b = send_at(race.port_b, start + 900.0, frame_of(race.b, race.port_b, FIN_ACK));
  race_enter(RACE_WAIT_CLOSE);
}

void race_tick() {
  if (race.programs.empty() || !model) return;
  if (race.state != RACE_IDLE && now_ns() - race.state_since > 400000.0) {
    fail("race %s group %d: no progress for 400 us in state %d", RACE_NAMES[race.current->kind], race.group,
         int(race.state));
    race.current->done = race.current->groups;
    race_enter(RACE_IDLE);
  }

  switch (race.state) {
    case RACE_IDLE: {
      race.current = nullptr;
      for (size_t i = 0; i < race.programs.size(); i++) {
        RaceProgram& p = race.programs[(race.next_program + i) % race.programs.size()];
        if (p.done < p.groups) {
          race.current = &p;
          race.next_program = (race.next_program + i + 1) % race.programs.size();
          break;
        }
      }
      if (!race.current) return;
      RaceProgram& p = *race.current;
      race.group = p.done;

      // a tenant at its last session: limit less one connections held for the whole run
      if (p.kind == RACE_TENANT_SESSIONS && !p.prefilled) {
        uint32_t limit = tenant_config(p.tenant).session_limit;
        race.prefill.clear();
        for (uint32_t i = 0; i + 1 < limit; i++) {
          Conn c;
          c.tenant = p.tenant;
          c.peer = 0x0C000000u | uint32_t(p.tenant) << 12 | i;
          c.peer_port = uint16_t(30000 + i);
          race.prefill.push_back(send_at(0, now_ns() + 1000.0 + 1500.0 * i, frame_of(c, 0, SYN)));
        }
        race_enter(RACE_PREFILL);
        return;
      }
      if (p.kind == RACE_TENANT_TOKENS) {
        const cac::TenantConfig config = tenant_config(p.tenant);
        if (config.rate != 0 || config.burst != uint32_t(cac::ONE_TOKEN))
          fail("race tenant_tokens: tenant %d needs rate 0 and burst 16", p.tenant);
        cac::TenantState state;
        state.tokens = cac::ONE_TOKEN;
        state.stamp = uint32_t(model->time_ticks()) & cac::STAMP_MASK;
        state.sessions = race_sessions(p);
        race.host_done = false;
        host_operation(cac::host_state_write(p.tenant, state));
        host_call([]() { race.host_done = true; });
        race_enter(RACE_WAIT_HOST);
        return;
      }
      if (p.kind == RACE_SOURCE_SESSIONS && tenant_config(p.tenant).source_session_limit != 1)
        fail("race source_sessions: tenant %d needs a source session limit of 1", p.tenant);
      race_enter(RACE_LAUNCH);
      return;
    }
    case RACE_PREFILL: {
      for (Scripted* s : race.prefill)
        if (!has_verdict(s)) return;
      RaceProgram& p = *race.current;
      if (!race_baseline(p)) return;
      p.prefilled = true;
      race_enter(RACE_LAUNCH);
      return;
    }
    case RACE_WAIT_HOST:
      if (race.host_done) race_enter(RACE_LAUNCH);
      return;
    case RACE_LAUNCH:
      race_launch();
      return;
    case RACE_WAIT_VERDICTS:
      if (!has_verdict(race.opener_a) || !has_verdict(race.opener_b)) return;
      race_evaluate();
      race_close();
      return;
    case RACE_WAIT_CLOSE:
      if (!has_verdict(race.fin_a) || (race.fin_b && !has_verdict(race.fin_b))) return;
      if (!race_baseline(*race.current)) return;
      race.current->done++;
      race_enter(RACE_IDLE);
      return;
  }
}

bool race_busy() {
  for (auto& p : race.programs)
    if (p.done < p.groups) return true;
  return false;
}

void race_end_checks() {
  int unit = issue_unit_cycles();
  for (auto& p : race.programs) {
    const char* name = RACE_NAMES[p.kind];
    if (p.done < p.groups) fail("race %s finished %d of %d groups", name, p.done, p.groups);
    std::printf("race %s, tenant %d: %d groups, %d failed; issue spacing in %ss, 1 to 5 and further:", name,
                p.tenant, p.done, p.failures, unit_name());
    uint64_t further = 0;
    for (int c = 1; c <= 17; c++)
      if (unit <= 0 || c > 5 * unit || c % unit) further += p.spacing[c];
    for (int s = 1; s <= 5; s++)
      std::printf(" %llu", (unsigned long long)(unit > 0 && s * unit < 17 ? p.spacing[s * unit] : 0));
    std::printf(" %llu\n", (unsigned long long)further);
    if (unit != 1 && unit != 2) {
      fail("race %s: issue grid of %d cycles, neither a cycle nor a two-cycle slot", name, unit);
      continue;
    }
    for (int s = 1; s <= 5; s++)
      if (p.spacing[s * unit] == 0) fail("race %s: no two openers were issued %d %ss apart", name, s, unit_name());
  }
}

// ---------------------------------------------------------------------------
// Map writes under traffic, openers of the selector right behind each write

struct MapWrite {
  int index = 0;
  uint32_t vni = 0;
  bool valid = true;
  int table = 0, set = 0, way = 0;
  double call_ns = -1;    // just before HOST_COMMAND is shifted out
  double issue_ns = -1;   // the map write in the issue trace
  std::vector<Scripted*> openers;
};

struct MapRace {
  bool active = false;
  int tenant = 1;
  int count = 0;
  std::deque<MapWrite> writes;
  MapWrite* in_flight = nullptr;
  int finished = 0;
  // latencies learnt as the run goes: HOST_COMMAND to issue, frame end to first pass
  double command_to_issue_ns = 6000.0;
  double frame_to_issue_ns = 250.0;
  int command_samples = 0, frame_samples = 0;
  uint64_t behind[40] = {};  // opener issue less write issue, in issue units, +8 offset
};

MapRace map_race;

// Openers of the VNI leave on every port so that their first passes land around the
// predicted issue of the write, from two units before it to several after. Each is placed
// by its own end, because the VXLAN TCP and UDP openers differ by 12 bytes (3.6 slots).
void map_schedule_openers(MapWrite& w) {
  double unit_ns = 1000.0 / 75.0 * std::max(1, issue_unit_cycles());
  double predicted = w.call_ns + map_race.command_to_issue_ns - map_race.frame_to_issue_ns;
  static const double offsets[4] = {-2.0, 1.0, 3.5, 6.0};
  int index = w.index;
  for (int port = 0; port < 4; port++) {
    Conn c;
    c.tenant = map_race.tenant;
    c.vni = w.vni;
    c.tcp = (port + index) % 3 != 0;
    c.peer = 0x0D000000u | uint32_t(index) << 4 | uint32_t(port);
    c.peer_port = uint16_t(40000 + index);
    double jitter = ((index * 3 + port) % 4) * 0.25 * unit_ns;
    FrameSpec spec = frame_of(c, port, SYN);
    double length_ns = double(build_frame(spec).size() + 8) * BYTE_NS;
    w.openers.push_back(send_at(port, predicted - length_ns + offsets[port] * unit_ns + jitter, spec, true));
  }
}

void map_queue_write(uint32_t vni, bool valid, int table, int set, int way) {
  map_race.writes.emplace_back();
  MapWrite& w = map_race.writes.back();
  w.index = int(map_race.writes.size()) - 1;
  w.vni = vni;
  w.valid = valid;
  w.table = table;
  w.set = set;
  w.way = way;
  cac::MapEntry entry;
  entry.valid = valid;
  entry.vni = true;
  entry.id = vni;
  entry.tenant = map_race.tenant;
  cac::HostRequest request = cac::host_map_write(table, set, way, entry);
  MapWrite* pointer = &w;
  host_write(REG_HOST_ARG0, {request.args[0], request.args[1], request.args[2]});
  host_call([pointer]() {
    pointer->call_ns = now_ns();
    map_race.in_flight = pointer;
    map_schedule_openers(*pointer);
  });
  host_write(REG_HOST_COMMAND, {uint32_t(request.opcode)});
  host_poll(REG_STATUS, 1u << 6, 0);
  host_wait(4.0);
  host_call([]() { map_race.finished++; });
}

void map_start(int tenant, int count) {
  map_race.active = true;
  map_race.tenant = tenant;
  map_race.count = count;

  // each VNI is mapped, with openers behind the write, and later unmapped the same way
  std::vector<std::array<int, 3>> places;
  for (int k = 0; k < count; k++) {
    uint32_t vni = uint32_t(7000 + k);
    cac::MapHash h = host_seeds.map(true, vni);
    bool placed = false;
    for (int table = 0; table < 2 && !placed; table++)
      for (int way = 0; way < 2 && !placed; way++) {
        int set = table ? h.set1 : h.set0;
        if (map_places_used.count({table * 512 + set, way})) continue;
        map_places_used.insert({table * 512 + set, way});
        places.push_back({table, set, way});
        placed = true;
      }
    if (!placed) {
      fail("map_race: no free place in the tenant map for VNI %u", vni);
      places.push_back({-1, 0, 0});
    }
  }
  for (int k = 0; k < count; k++)
    if (places[size_t(k)][0] >= 0)
      map_queue_write(uint32_t(7000 + k), true, places[size_t(k)][0], places[size_t(k)][1], places[size_t(k)][2]);
  for (int k = 0; k < count; k++)
    if (places[size_t(k)][0] >= 0)
      map_queue_write(uint32_t(7000 + k), false, places[size_t(k)][0], places[size_t(k)][1], places[size_t(k)][2]);
}

void map_issue(int kind, const cac::Descriptor& d, const cac::Wide& payload) {
  if (!map_race.active) return;
  if (kind == cac::ISSUE_HOST) {
    cac::HostRequest request = cac::HostRequest::unpack(payload);
    MapWrite* w = map_race.in_flight;
    if (request.opcode != cac::HOST_MAP_WRITE || !w || w->issue_ns >= 0) return;
    w->issue_ns = now_ns();
    double latency = w->issue_ns - w->call_ns;
    map_race.command_to_issue_ns =
        (map_race.command_to_issue_ns * map_race.command_samples + latency) / (map_race.command_samples + 1);
    map_race.command_samples++;
    return;
  }
  if (kind != cac::ISSUE_FIRST_PASS || !d.sel_vni || d.sel_id < 7000 || d.sel_id >= uint32_t(7000 + map_race.count))
    return;
  // An opener behind its write waited for the write's hold, so only those ahead of it count.
  for (auto& w : map_race.writes)
    for (Scripted* s : w.openers)
      if (s->sent && s->sent->issue_ns == now_ns() && s->sent->port == d.port && w.issue_ns < 0) {
        double latency = s->sent->issue_ns - s->sent->end_ns;
        map_race.frame_to_issue_ns =
            (map_race.frame_to_issue_ns * map_race.frame_samples + latency) / (map_race.frame_samples + 1);
        map_race.frame_samples++;
      }
}

bool map_busy() { return map_race.active && map_race.finished < int(map_race.writes.size()); }

void map_end_checks() {
  if (!map_race.active) return;
  int window = 16;
  int writes_behind = 0, writes = 0, openers_before = 0, openers_behind = 0;
  for (auto& w : map_race.writes) {
    if (w.index == 0) continue;  // it set the latencies that place the openers
    writes++;
    if (w.issue_ns < 0) {
      fail("map_race: the %s of VNI %u never issued", w.valid ? "map write" : "unmap write", w.vni);
      continue;
    }
    bool behind = false;
    std::string placed;
    for (Scripted* s : w.openers) {
      if (!s->sent || s->sent->issue_ns < 0) continue;
      long units = units_between(w.issue_ns, s->sent->issue_ns);
      placed += (placed.empty() ? "" : ", ") + std::to_string(units);
      map_race.behind[std::max(0L, std::min(39L, units + 8))]++;
      if (units >= 1 && units <= window) {
        behind = true;
        openers_behind++;
      }
      if (units < 0) openers_before++;
    }
    if (w.issue_ns < 0) continue;
    if (behind) writes_behind++;
    else
      fail("map_race: no opener of VNI %u issued within %d %ss behind its %s (openers at %s)", w.vni, window,
           unit_name(), w.valid ? "map write" : "unmap write", placed.c_str());
  }
  if (map_race.finished < int(map_race.writes.size()))
    fail("map_race: %d of %zu writes finished", map_race.finished, map_race.writes.size());
  std::printf("map_race: %d writes, %d with an opener of their VNI right behind; %d openers issued before "
              "their write and %d within %d %ss behind\n", writes, writes_behind, openers_before, openers_behind,
              window, unit_name());
  std::printf("map_race: openers by %ss after the write, from -8:", unit_name());
  for (int i = 0; i < 40; i++) std::printf(" %llu", (unsigned long long)map_race.behind[i]);
  std::printf("\n");
  if (openers_before == 0) fail("map_race: no opener of a VNI issued ahead of its write");
}

// ---------------------------------------------------------------------------
// The field update of the flash, at the registers and pins, over the span of release 1.1

struct FlashUpdate {
  bool active = false;
  bool done = false;
  int steps_queued = 0, steps_checked = 0;
  double keyed_reboot_ns = -1;  // the accepted reboot is written after this time
  std::vector<std::pair<double, double>> pulses;  // fall, width
  std::vector<std::pair<int, int>> accepted;      // command, address the flash carried out
  double erase_ns = 0, program_ns = 0, read_ns = 0, mark_ns = 0;
};

FlashUpdate flash;

constexpr uint32_t REBOOT_KEY = 0x424F4F54;
constexpr int IMAGE_START = 0x400100;
constexpr int IMAGE_END = IMAGE_START + RELEASE_1_1_BITSTREAM_BYTES;
constexpr int LAST_PAGE = (IMAGE_END - 1) & ~0xFF;
constexpr int FIRST_BLOCK = 0x400000;
constexpr int BLOCKS = (((IMAGE_END - 1) >> 16) - (FIRST_BLOCK >> 16)) + 1;
const int UPDATE_PAGES[3] = {IMAGE_START, IMAGE_START + 0x100, LAST_PAGE};

// generated image bytes, erased past the image's end
uint8_t image_byte(int at) {
  if (at < IMAGE_START || at >= IMAGE_END) return 0xFF;
  uint32_t x = uint32_t(at) * 0x9E3779B1u;
  return uint8_t(x >> 24 ^ x >> 11);
}

uint32_t image_word(int page, int word) {
  uint32_t value = 0;
  for (int b = 0; b < 4; b++) value = value << 8 | image_byte(page + 4 * word + b);
  return value;
}

// the bytes that tb_top loads into the golden image before the run
uint8_t golden_byte(int at) { return uint8_t(at * 7 + (at >> 8) * 13 + 0x5A); }

void flash_status_expect(uint32_t mask, uint32_t value, const char* what) {
  std::string label = what;
  flash.steps_queued++;
  host_read(REG_FLASH_STATUS, 1, [mask, value, label](const std::vector<uint32_t>& w) {
    flash.steps_checked++;
    uint32_t got = w.empty() ? 0xFFFFFFFF : w[0];
    if ((got & mask) != value)
      fail("flash update: %s: FLASH_STATUS %08x, expected %08x under mask %08x", label.c_str(), got, value, mask);
  });
}

void flash_command(int address, uint32_t command) {
  host_write(REG_FLASH_ADDRESS, {uint32_t(address)});
  host_write(REG_FLASH_COMMAND, {command});
}

void flash_wait_idle() { host_poll(REG_FLASH_STATUS, 1, 0); }

// simulated time of the host steps between two marks
void flash_mark() {
  host_call([]() { flash.mark_ns = now_ns(); });
}

void flash_add_since_mark(double* total) {
  host_call([total]() { *total += now_ns() - flash.mark_ns; });
}

void flash_read_page(int address, std::function<uint32_t(int)> want, const char* what) {
  std::string label = what;
  flash_command(address, 1);
  flash_wait_idle();
  flash.steps_queued++;
  host_read(REG_FLASH_PAGE, 64, [address, want, label](const std::vector<uint32_t>& w) {
    flash.steps_checked++;
    int wrong = 0;
    for (int i = 0; i < 64; i++)
      if (i >= int(w.size()) || w[size_t(i)] != want(i)) {
        if (wrong++ < 3)
          fail("flash update: %s at %06x word %d reads %08x, expected %08x", label.c_str(), address, i,
               i < int(w.size()) ? w[size_t(i)] : 0, want(i));
      }
  });
}

void flash_start() {
  flash.active = true;

  // writes into the golden image and a misaligned erase are refused at the registers
  flash_status_expect(0x1, 0x0, "idle before the update");
  flash_command(0x3F0000, 3);
  flash_status_expect(0x3, 0x2, "erase of the golden image");
  flash_command(0x3FFF00, 2);
  flash_status_expect(0x3, 0x2, "program of the golden image");
  flash_command(0x000000, 3);
  flash_status_expect(0x3, 0x2, "erase of the jump block");
  flash_command(0x400100, 3);
  flash_status_expect(0x3, 0x2, "misaligned erase");

  // every block of the image's span, with a reboot attempt during the first erase
  flash_mark();
  flash_command(FIRST_BLOCK, 3);
  flash_status_expect(0x3, 0x1, "erase accepted");
  host_write(REG_REBOOT, {REBOOT_KEY});
  flash_status_expect(0x5, 0x5, "reboot during the erase");
  flash_wait_idle();
  for (int block = 1; block < BLOCKS; block++) {
    flash_command(FIRST_BLOCK + (block << 16), 3);
    flash_wait_idle();
  }
  flash_add_since_mark(&flash.erase_ns);
  flash_status_expect(0xB, 0x0, "after the erases");
  flash_read_page(FIRST_BLOCK, [](int) { return 0xFFFFFFFFu; }, "erased page");

  // the first pages and the last one through the page buffer, then everything read back
  for (int page : UPDATE_PAGES) {
    std::vector<uint32_t> words;
    for (int i = 0; i < 64; i++) words.push_back(image_word(page, i));
    flash_mark();
    host_write(REG_FLASH_PAGE, words);
    flash_command(page, 2);
    flash_wait_idle();
    flash_add_since_mark(&flash.program_ns);
    flash_status_expect(0xB, 0x0, "after a page program");
  }
  for (int page : UPDATE_PAGES) {
    flash_mark();
    flash_read_page(page, [page](int i) { return image_word(page, i); }, "read-back");
    flash_add_since_mark(&flash.read_ns);
  }
  flash_read_page(0x3F0000, [](int i) {
    uint32_t word = 0;
    for (int b = 0; b < 4; b++) word = word << 8 | golden_byte(0x3F0000 + 4 * i + b);
    return word;
  }, "golden image");

  // a wrong key is refused, the right one pulses PROGRAMN
  host_write(REG_REBOOT, {REBOOT_KEY ^ 1});
  flash_status_expect(0x5, 0x4, "reboot with a wrong key");
  host_call([]() { flash.keyed_reboot_ns = now_ns(); });
  host_write(REG_REBOOT, {REBOOT_KEY});
  host_wait(3.0);
  flash_status_expect(0x5, 0x0, "keyed reboot");
  host_call([]() { flash.done = true; });
}

void flash_end_checks() {
  if (!flash.active) return;
  if (!flash.done) fail("flash update: the program did not finish");
  if (flash.steps_checked != flash.steps_queued)
    fail("flash update: %d of %d register checks ran", flash.steps_checked, flash.steps_queued);

  // exactly the erases of the span and the three page programs reached the flash
  std::vector<std::pair<int, int>> want;
  for (int block = 0; block < BLOCKS; block++) want.push_back({0xD8, FIRST_BLOCK + (block << 16)});
  for (int page : UPDATE_PAGES) want.push_back({0x02, page});
  if (flash.accepted != want) {
    fail("flash update: the %zu erases and programs that the flash carried out are not the update's %d erases "
         "and three programs", flash.accepted.size(), BLOCKS);
    for (auto& c : flash.accepted) note("  flash command %02x at %06x", c.first, c.second);
  }

  // one pulse of 64 control cycles, after the keyed write
  if (flash.pulses.size() != 1) fail("flash update: PROGRAMN pulsed %zu times, expected once", flash.pulses.size());
  for (auto& pulse : flash.pulses) {
    if (pulse.first < flash.keyed_reboot_ns || flash.keyed_reboot_ns < 0)
      fail("flash update: PROGRAMN pulsed at %.3f us, before the keyed reboot", pulse.first / 1000.0);
    if (std::fabs(pulse.second - 1280.0) > 50.0)
      fail("flash update: PROGRAMN low for %.0f ns, expected 1280 ns", pulse.second);
  }
  std::printf("flash update: %d register checks, %zu erases and programs carried out, PROGRAMN low for %.0f ns\n",
              flash.steps_checked, flash.accepted.size(), flash.pulses.empty() ? 0.0 : flash.pulses[0].second);

  // what the whole image would take at these registers
  int pages = (IMAGE_END - IMAGE_START + 255) / 256;
  double program_us = flash.program_ns / 3000.0, read_us = flash.read_ns / 3000.0;
  std::printf("flash update: image %d bytes to %06x, %d blocks erased in %.0f us, a page programmed in %.1f us "
              "and read back in %.1f us, so %d pages take %.2f s of simulated time\n",
              RELEASE_1_1_BITSTREAM_BYTES, IMAGE_END - 1, BLOCKS, flash.erase_ns / 1000.0, program_us, read_us, pages,
              (flash.erase_ns / 1000.0 + pages * (program_us + read_us)) / 1e6);
}

// ---------------------------------------------------------------------------
// MDIO at the pins: clause 22 reads and writes on both buses against the PHY models

struct MdioCheck {
  bool active = false;
  bool done = false;
  int frames_started[2] = {0, 0};
  int frames_seen[2] = {-1, -1};
  int errors[2] = {0, 0};
  int reads_queued = 0, reads_checked = 0;
  std::map<std::pair<int, int>, uint16_t> registers;  // {PHY, register} as the models hold them
};

MdioCheck mdio;

// tb_top puts PHYs 0 and 1 on link A and PHYs 2 and 3 on link B, identifiers 0x0141 and 0x0142
const uint16_t MDIO_IDENTIFIER[2] = {0x0141, 0x0142};

bool mdio_present(int link, int phy) { return phy / 2 == link && phy < 4; }

uint16_t mdio_expected(int link, int phy, int reg) {
  if (!mdio_present(link, phy)) return 0xFFFF;
  auto it = mdio.registers.find({phy, reg});
  if (it != mdio.registers.end()) return it->second;
  if (reg == 2) return MDIO_IDENTIFIER[link];
  return uint16_t((phy & 1) * 256 + reg);
}

uint32_t mdio_command_word(bool write, int link, int phy, int reg, uint16_t data) {
  return uint32_t(write ? 1 : 2) << 30 | uint32_t(link) << 29 | uint32_t(phy) << 21 | uint32_t(reg) << 16 | data;
}

void mdio_frame(bool write, int link, int phy, int reg, uint16_t data = 0) {
  uint32_t command = mdio_command_word(write, link, phy, reg, data);
  mdio.frames_started[link]++;
  host_write(REG_MDIO_COMMAND, {command});
  host_poll(REG_MDIO_STATUS, 1u << 16, 0);
  if (write) {
    if (mdio_present(link, phy)) mdio.registers[{phy, reg}] = data;
    return;
  }
  uint16_t want = mdio_expected(link, phy, reg);
  mdio.reads_queued++;
  host_read(REG_MDIO_STATUS, 1, [link, phy, reg, want](const std::vector<uint32_t>& w) {
    mdio.reads_checked++;
    uint32_t got = w.empty() ? 0xFFFFFFFF : w[0];
    if (got != want)
      fail("mdio: link %c PHY %d register %d reads %08x, expected %04x", 'A' + link, phy, reg, got, want);
  });
}

void mdio_start() {
  mdio.active = true;
  mdio_frame(false, 0, 0, 2);
  mdio_frame(false, 1, 3, 2);
  mdio_frame(true, 0, 1, 4, 0x1234);
  mdio_frame(false, 0, 1, 4);
  mdio_frame(true, 1, 2, 9, 0xBEEF);
  mdio_frame(false, 1, 2, 9);
  mdio_frame(false, 0, 1, 5);
  mdio_frame(false, 0, 7, 2);
  mdio_frame(false, 1, 0, 2);

  // a command for link B while link A is busy is ignored, and so is an unknown opcode
  uint32_t started = mdio_command_word(false, 0, 0, 1, 0);
  mdio.frames_started[0]++;
  host_write(REG_MDIO_COMMAND, {started});
  host_write(REG_MDIO_COMMAND, {mdio_command_word(true, 1, 3, 4, 0x5555)});
  mdio.reads_queued += 3;
  host_read(REG_MDIO_COMMAND, 1, [started](const std::vector<uint32_t>& w) {
    mdio.reads_checked++;
    if (w.empty() || w[0] != started) fail("mdio: MDIO_COMMAND reads %08x while busy, expected %08x", w.empty() ? 0 : w[0], started);
  });
  host_poll(REG_MDIO_STATUS, 1u << 16, 0);
  host_read(REG_MDIO_STATUS, 1, [](const std::vector<uint32_t>& w) {
    mdio.reads_checked++;
    if (w.empty() || w[0] != 0x0001) fail("mdio: PHY 0 register 1 reads %08x, expected 00000001", w.empty() ? 0 : w[0]);
  });
  host_write(REG_MDIO_COMMAND, {0x00000000u | 1u << 29 | 3u << 21 | 4u << 16 | 0x5555});
  host_read(REG_MDIO_STATUS, 1, [](const std::vector<uint32_t>& w) {
    mdio.reads_checked++;
    if (w.empty() || (w[0] & (1u << 16))) fail("mdio: an unknown opcode started a frame");
  });
  mdio_frame(false, 1, 3, 4);
  host_call([]() { mdio.done = true; });
}

void mdio_end_checks() {
  if (!mdio.active) return;
  if (!mdio.done) fail("mdio: the program did not finish");
  for (int link = 0; link < 2; link++) {
    if (mdio.errors[link] != 0) fail("mdio: the PHY models of link %c reported %d errors", 'A' + link, mdio.errors[link]);
    if (mdio.frames_seen[link] != mdio.frames_started[link])
      fail("mdio: link %c carried %d frames, expected %d", 'A' + link, mdio.frames_seen[link],
           mdio.frames_started[link]);
  }
  if (mdio.reads_checked != mdio.reads_queued)
    fail("mdio: %d of %d reads checked", mdio.reads_checked, mdio.reads_queued);
  std::printf("mdio: %d and %d frames on links A and B, %d reads checked\n", mdio.frames_seen[0],
              mdio.frames_seen[1], mdio.reads_checked);
}

// ---------------------------------------------------------------------------
// An expiry or flush commit of X meeting a FIN of X, and an opener Y that takes the way the
// commit frees. Each X sits alone in way 0 of its half-A bucket, and Y's key is solved so
// that its half-A candidate is that bucket. The FIN's first pass is timed around the
// scanner step that reads X, and Y's first pass around the commit that follows.

struct CommitTarget {
  Conn x, y;
  int slot = -1;        // X's way, -1 until X is placed alone in way 0 of half A
  int bucket = 0;       // scanner index of that bucket
  bool skip = false;
  bool scheduled = false;
  int fin_offset = 0, y_offset = 0;  // issue units
  Scripted *syn = nullptr, *ack = nullptr, *fin = nullptr, *opener = nullptr;
  Scripted *probe_x = nullptr, *probe_y = nullptr;  // ACKs at the end; only a live entry verifies
  double step_ns = -1, commit_ns = -1, fin_second_ns = -1;
  bool ack_read = false, fin_reissued = false, probe_x_read = false, probe_y_read = false;
};

struct CommitRace {
  bool active = false;
  bool flush = false;
  int tenant_x = 1, tenant_y = 2;
  std::vector<CommitTarget> targets;
  bool flush_sent = false;
  double step_gap_ns = 0;     // mean spacing of bucket steps
  double last_step_ns = -1;
  // frame start to first pass, read issue to its returned pass (verifies, then tag reads)
  double frame_to_issue_ns = 900.0, read_latency_ns = 600.0, tag_latency_ns = 0;
  int frame_samples = 0, read_samples = 0, tag_samples = 0;
  bool probes_sent = false;
  double probes_answered_ns = -1;
};

CommitRace commit;

void commit_sample(double& mean, int& samples, double value) {
  mean = (mean * samples + value) / (samples + 1);
  samples++;
}

void commit_start(bool flush, int count, int tenant_x, int tenant_y) {
  commit.active = true;
  commit.flush = flush;
  commit.tenant_x = tenant_x;
  commit.tenant_y = tenant_y;
  std::set<int> buckets;
  for (int i = 0; i < count; i++) {
    CommitTarget t;
    t.x.tenant = tenant_x;
    t.x.peer = 0x0F000000u | uint32_t(i);
    t.x.local = 0x0A000002;
    t.x.peer_port = uint16_t(5000 + i);
    t.x.local_port = 80;
    cac::ConnHash hx = host_seeds.conn(t.x.key());
    if (buckets.count(hx.bucket_a) || buckets.count(4096 + hx.bucket_b)) {
      t.skip = true;
      commit.targets.push_back(t);
      continue;
    }

    // Y of another tenant, whose half-A candidate is X's bucket and whose half-B one is free
    t.y.tenant = tenant_y;
    t.y.peer = 0x0E000000u | uint32_t(i);
    t.y.local = 0x0A000003;
    t.y.local_port = 443;
    bool found = false;
    for (uint32_t trial = 0; trial < 200000 && !found; trial++) {
      t.y.peer_port = uint16_t(1024 + trial % 60000);
      t.y.peer = 0x0E000000u | uint32_t(i) << 8 | (trial / 60000);
      cac::ConnHash hy = host_seeds.conn(t.y.key());
      found = hy.bucket_a == hx.bucket_a && hy.signature != hx.signature && !buckets.count(4096 + hy.bucket_b) &&
              hy.bucket_b != hx.bucket_b;
      if (found) buckets.insert(4096 + hy.bucket_b);
    }
    if (!found) {
      t.skip = true;
      commit.targets.push_back(t);
      continue;
    }
    buckets.insert(hx.bucket_a);
    buckets.insert(4096 + hx.bucket_b);
    t.bucket = hx.bucket_a;
    t.fin_offset = std::vector<int>{-6, -3, -1, 0, 1, 2, 3, 4, 6, 8, 10, 12}[size_t(i % 12)];
    t.y_offset = std::vector<int>{1, 2, 3, 5}[size_t((i / 12) % 4)];
    commit.targets.push_back(t);
  }

  // X opens from the network side and is acknowledged from the host side
  double at = now_ns() + 1000.0;
  for (auto& t : commit.targets) {
    if (t.skip) continue;
    t.syn = send_at(0, at, frame_of(t.x, 0, SYN));
    t.ack = send_at(1, at + 4000.0, frame_of(t.x, 1, 0x10));
    at += 1500.0;
  }
}

// Schedules the FIN and Y of a target whose bucket the scanner will reach in `steps` steps.
void commit_schedule(CommitTarget& t, int steps) {
  double unit_ns = 1000.0 / 75.0 * std::max(1, issue_unit_cycles());
  double step_at = now_ns() + steps * commit.step_gap_ns;
  double fin_issue = step_at + t.fin_offset * unit_ns;
  double latency = commit.tag_samples ? commit.tag_latency_ns : commit.read_latency_ns;
  double y_issue = step_at + latency + t.y_offset * unit_ns;
  int fin_port = t.bucket % 2, y_port = 2 + t.bucket % 2;
  t.fin = send_at(fin_port, fin_issue - commit.frame_to_issue_ns, frame_of(t.x, fin_port, FIN_ACK));
  t.opener = send_at(y_port, y_issue - commit.frame_to_issue_ns, frame_of(t.y, y_port, SYN));
  t.scheduled = true;
}

void commit_issue(int kind, const cac::Descriptor& d, const cac::Outputs& out, const cac::Wide& payload) {
  if (!commit.active || !model) return;
  double now = now_ns();

  auto is = [&](const Scripted* s) {
    return s && s->sent && s->sent->described && s->sent->seq == d.seq && s->sent->port == d.port &&
           d.tuple == s->sent->expected.tuple;
  };

  if (kind == cac::ISSUE_FIRST_PASS) {
    for (auto& t : commit.targets) {
      for (Scripted* s : {t.syn, t.ack})
        if (s && s->sent && s->sent->issue_ns == now && s->sent->port == d.port)
          commit_sample(commit.frame_to_issue_ns, commit.frame_samples, now - s->sent->start_ns);
      if (t.fin_second_ns >= 0 && is(t.fin)) t.fin_reissued = true;
    }
    return;
  }

  if (kind == cac::ISSUE_SECOND_PASS) {
    for (auto& t : commit.targets) {
      if (is(t.ack) && !t.ack_read) {
        t.ack_read = true;
        commit_sample(commit.read_latency_ns, commit.read_samples, now - t.ack->sent->issue_ns);
      }
      if (is(t.fin) && t.fin_second_ns < 0) t.fin_second_ns = now;
      if (is(t.probe_x)) t.probe_x_read = true;
      if (is(t.probe_y)) t.probe_y_read = true;
    }
    return;
  }

  if (kind == cac::ISSUE_COMMIT) {
    cac::KeyRecord record = cac::KeyRecord::unpack(payload);
    for (auto& t : commit.targets)
      if (!t.skip && record.matches(t.x.key()) && t.commit_ns < 0) {
        t.commit_ns = now;
        if (t.step_ns >= 0) commit_sample(commit.tag_latency_ns, commit.tag_samples, now - t.step_ns);
      }
    return;
  }

  if (kind != cac::ISSUE_SCANNER) return;
  cac::ScanStep step = cac::ScanStep::unpack(payload);
  if (step.walk != 0) {
    commit.last_step_ns = -1;
    return;
  }
  if (commit.last_step_ns >= 0 && step.ways_read == 0) {
    double gap = now - commit.last_step_ns;
    if (gap < 2000.0) commit.step_gap_ns = commit.step_gap_ns > 0 ? 0.9 * commit.step_gap_ns + 0.1 * gap : gap;
  }
  commit.last_step_ns = now;

  for (auto& t : commit.targets) {
    if (t.skip || t.slot < 0) continue;
    if (out.has_sdram && !out.sdram.write && out.sdram.slot == t.slot && t.step_ns < 0 && t.scheduled)
      t.step_ns = now;
    if (t.scheduled || commit.step_gap_ns <= 0) continue;
    bool due = commit.flush ? step.flush : model->entry(t.slot).age == 14;
    int ahead = t.bucket - (step.index & 0x1FFF);
    int lead = int(std::ceil((commit.frame_to_issue_ns + 800.0) / commit.step_gap_ns));
    if (due && ahead > 0 && ahead <= lead) commit_schedule(t, ahead);
  }
}

bool commit_raced() {
  for (auto& t : commit.targets) {
    if (t.skip) continue;
    if (t.slot < 0 || !has_verdict(t.fin) || !has_verdict(t.opener)) return false;
    if (t.commit_ns < 0 && t.fin_second_ns < 0) return false;
  }
  return true;
}

bool commit_busy() {
  if (!commit.active) return false;
  return commit.probes_answered_ns < 0 || now_ns() < commit.probes_answered_ns + 5000.0;
}

void commit_tick() {
  if (!commit.active || !model) return;

  // X must sit alone in way 0 of its half-A bucket, or it takes no part
  for (auto& t : commit.targets) {
    if (t.skip || t.slot >= 0 || !has_verdict(t.ack)) continue;
    int slot = model->live_slot(t.x.key());
    bool alone = slot >= 0 && (slot >> 15) == 0 && (slot & 7) == 0;
    for (int way = 1; way < 8 && alone; way++) alone = model->entry(slot + way).state == cac::ENTRY_FREE;
    if (alone) t.slot = slot;
    else t.skip = true;
  }

  // once every race is over, an ACK of each X and of each Y: only Y may still verify
  if (!commit.probes_sent && commit_raced()) {
    commit.probes_sent = true;
    double at = now_ns() + 5000.0;
    for (auto& t : commit.targets) {
      if (t.skip) continue;
      t.probe_x = send_at(1, at, frame_of(t.x, 1, 0x10));
      t.probe_y = send_at(3, at, frame_of(t.y, 3, 0x10));
      at += 1000.0;
    }
  }
  if (commit.probes_sent && commit.probes_answered_ns < 0) {
    bool answered = true;
    for (auto& t : commit.targets)
      if (!t.skip && (!has_verdict(t.probe_x) || !has_verdict(t.probe_y))) answered = false;
    if (answered) commit.probes_answered_ns = now_ns();
  }

  // the flush starts with the next bucket walk
  if (commit.flush && !commit.flush_sent) {
    bool ready = true;
    for (auto& t : commit.targets)
      if (!t.skip && t.slot < 0) ready = false;
    if (ready) {
      commit.flush_sent = true;
      host_operation(cac::host_flush(commit.tenant_x));
    }
  }
}

void commit_end_checks() {
  if (!commit.active) return;
  const char* name = commit.flush ? "flush" : "expiry";
  int unit = std::max(1, issue_unit_cycles());
  int raced = 0, fin_behind = 0, opener_between = 0, fin_first = 0, y_in_way = 0;
  long closest = -1;
  for (auto& t : commit.targets) {
    if (t.skip) continue;
    raced++;
    if (!model) continue;

    // what the core did: Y admitted and still verifying at the end, X gone
    bool y_admitted = t.opener && t.opener->sent && t.opener->sent->core_verdict == 1 && inserts_of(t.y, 0) == 1;
    if (!y_admitted) fail("%s race: Y %08x:%u was not admitted", name, t.y.peer, t.y.peer_port);
    else if (!t.probe_y_read) fail("%s race: Y %08x:%u no longer verifies at the end", name, t.y.peer, t.y.peer_port);
    if (t.probe_x_read) fail("%s race: X %08x still verifies at the end", name, t.x.peer);
    if (model->live_slot(t.y.key()) == t.slot) y_in_way++;
    double y_issue = t.opener && t.opener->sent ? t.opener->sent->issue_ns : -1;

    // The FIN's read was in flight when the commit freed X, so its second pass must restart.
    bool behind = t.commit_ns >= 0 && t.fin_second_ns > t.commit_ns;
    long fin_after = behind ? units_between(t.commit_ns, t.fin_second_ns) : -1;
    if (behind) {
      fin_behind++;
      if (closest < 0 || fin_after < closest) closest = fin_after;
      if (!t.fin_reissued) fail("%s race: the FIN of X %08x passed %ld %ss behind its commit and did not restart",
                                 name, t.x.peer, fin_after, unit_name());
    }
    if (behind && y_issue > t.commit_ns && y_issue < t.fin_second_ns) opener_between++;
    if (t.fin_second_ns >= 0 && !behind) fin_first++;
    if (std::getenv("TB_DEBUG"))
      std::printf("%s race X %08x slot %05x: step %.0f, commit %.0f, FIN second pass %.0f%s, Y %.0f, FIN %ld "
                  "%ss after the commit\n", name, t.x.peer, t.slot, t.step_ns, t.commit_ns, t.fin_second_ns,
                  t.fin_reissued ? " restarted" : "", y_issue, fin_after, unit_name());
  }
  std::printf("%s race: %d of %zu connections raced; a FIN behind the commit %d times (closest %ld %ss), Y "
              "issued between them %d times, the FIN first %d times, Y in the freed way %d times\n", name, raced,
              commit.targets.size(), fin_behind, closest, unit == 2 ? "slot" : "cycle", opener_between, fin_first,
              y_in_way);
  std::printf("%s race: frame to first pass %.0f ns, verify read %.0f ns, tag read %.0f ns, bucket step every "
              "%.0f ns\n", name, commit.frame_to_issue_ns, commit.read_latency_ns, commit.tag_latency_ns,
              commit.step_gap_ns);
  if (raced < int(commit.targets.size()) / 2) fail("%s race: only %d connections took part", name, raced);
  if (fin_behind == 0) fail("%s race: no FIN second pass issued behind a commit of its X", name);
  if (fin_first == 0) fail("%s race: no FIN closed its X ahead of the commit", name);
  if (opener_between == 0) fail("%s race: no opener issued between a commit and the FIN second pass", name);
  if (y_in_way == 0) fail("%s race: no opener took the way its commit freed", name);
}

}  // namespace

// ---------------------------------------------------------------------------

bool start_scenario(const std::string& name, const std::vector<std::string>& args) {
  auto number = [&](size_t i, int fallback) {
    return i < args.size() ? int(std::stol(args[i], nullptr, 0)) : fallback;
  };
  if (name == "race") {
    RaceProgram p;
    int kind = -1;
    for (int k = 0; k < 4; k++)
      if (!args.empty() && args[0] == RACE_NAMES[k]) kind = k;
    if (kind < 0) {
      fail("race: unknown kind %s", args.empty() ? "" : args[0].c_str());
      return true;
    }
    p.kind = RaceKind(kind);
    p.tenant = number(1, 1);
    p.groups = number(2, 42);
    race.programs.push_back(p);
    return true;
  }
  if (name == "map_race") {
    map_start(number(0, 1), number(1, 24));
    return true;
  }
  if (name == "commit_race") {
    bool flush = !args.empty() && args[0] == "flush";
    if (args.empty() || (args[0] != "flush" && args[0] != "expiry")) fail("commit_race: expiry or flush expected");
    commit_start(flush, number(1, 48), number(2, 1), number(3, 2));
    return true;
  }
  if (name == "flash_update") {
    flash_start();
    return true;
  }
  if (name == "mdio") {
    mdio_start();
    return true;
  }
  if (resets_start(name, args)) return true;
  if (ports_start(name, args)) return true;
  if (name == "scan_floor") {
    scan_floor_start();
    return true;
  }
  return service_start(name, args);
}

void scenario_tick() {
  race_tick();
  commit_tick();
  resets_tick();
  ports_tick();
  service_tick();
}

bool scenario_busy() {
  return race_busy() || map_busy() || commit_busy() || resets_busy() || ports_busy() || service_busy() ||
         scan_floor_busy();
}

void scenario_issue(int kind, const cac::Descriptor& descriptor, const cac::Outputs& out, const cac::Wide& payload) {
  map_issue(kind, descriptor, payload);
  commit_issue(kind, descriptor, out, payload);
  resets_issue(kind, descriptor, out);
  ports_issue(kind, descriptor, out);
  service_issue(kind, descriptor, out, payload);
  scan_floor_issue(kind, payload);
}

void scenario_end_checks() {
  race_end_checks();
  map_end_checks();
  commit_end_checks();
  flash_end_checks();
  mdio_end_checks();
  resets_end_checks();
  ports_end_checks();
  scan_floor_end_checks();
}

void scenario_reboot_pulse(double fall_ns, double width_ns) { flash.pulses.push_back({fall_ns, width_ns}); }

void scenario_flash_event(int command, int address, int busy) {
  if (!busy && (command == 0x02 || command == 0xD8)) flash.accepted.push_back({command, address});
}

}  // namespace tb

extern "C" void tb_mdio_models(int link, int frames, int errors) {
  tb::mdio.frames_seen[link & 1] = frames;
  tb::mdio.errors[link & 1] = errors;
}
