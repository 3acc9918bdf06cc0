// Service quota at the top level: FEATURES, pairs placed by the host, quota races and counts
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <map>
#include <memory>
#include <set>
#include <string>

#include "scenario.hpp"

namespace tb {

namespace {

#ifdef TB_RELEASE_1_0
constexpr bool RELEASE_1_0 = true;
#else
constexpr bool RELEASE_1_0 = false;
#endif

constexpr int COUNTED = cac::SERVICE_COUNTED;
constexpr int REASON_QUOTA = 9;
constexpr double WAIT_LIMIT_NS = 400000.0;

// `pairs N [quota Q] [classes C] [first I] [port P] [tenants T]` places N pairs at bring-up.
// Pair i is TCP when i is even, host-side when bit 1 is set, of tenant 1 + (i / 4) mod T and
// on port P + (i / 4) / T, and new flows of the traffic take their ports from that range.
struct PairDirective {
  int count = 0;
  uint32_t quota = 65535;
  int classes = 1;
  int first = 0;
  int port = 8000;
  int tenants = 0;
};

struct Host {
  bool used = false;
  bool features_known = false;
  uint32_t features = 0;
  int refused = 0;
  cac::ServicePlace image;
  std::map<int, uint32_t> placed;  // pair index to key, as the host has it now
  std::set<int> known;             // every index given a key since the reset
  int placements = 0, writes = 0, moves = 0;
  size_t check_next = 0;

  // the core's last service read, for the same read through the registers
  int last_pair = -1;
  uint32_t last_count = 0;
  bool result_fresh = false;
  int reads = 0, reads_against_entries = 0;
};

PairDirective directive;
Host host;

bool allowed(const char* what) {
  if (host.features_known && (host.features & 1)) return true;
  host.refused++;
  if (host.refused <= 4) note("%s refused: FEATURES reads %08x", what, host.features);
  return false;
}

uint32_t make_key(int tenant, bool side, bool tcp, int port) {
  cac::PairKey k;
  k.tenant = tenant;
  k.side = side;
  k.tcp = tcp;
  k.port = uint16_t(port);
  return k.pack();
}

int directive_tenants() { return directive.tenants > 0 ? directive.tenants : std::max(1, traffic_tenant_count()); }

uint32_t directive_key(int i) {
  int group = i >> 2;
  int tenants = directive_tenants();
  return make_key(1 + group % tenants, (i >> 1) & 1, !(i & 1), directive.port + group / tenants);
}

std::string key_text(uint32_t key) {
  cac::PairKey k = cac::PairKey::unpack(key);
  char text[64];
  std::snprintf(text, sizeof text, "{tenant %d, %s, %s %u}", k.tenant, k.side ? "host side" : "network side",
                k.tcp ? "TCP" : "UDP", k.port);
  return text;
}

// ---------------------------------------------------------------------------
// Host steps. Each is queued behind the steps already in the host program, and decides what
// to send only when its turn comes, so that a step can depend on FEATURES and on the image.

void read_features() {
  host_read(REG_FEATURES, 1, [](const std::vector<uint32_t>& w) {
    host.features_known = true;
    host.features = w.empty() ? 0xFFFFFFFF : w[0];
    uint32_t want = RELEASE_1_0 ? 0 : 1;
    if (host.features != want)
      fail("FEATURES reads %08x on the release %s build, expected %08x", host.features, RELEASE_1_0 ? "1.0" : "1.1",
           want);
  });
}

// the queued steps of `build` go ahead of everything else in the host program
void next(std::function<void()> build) { host_call([build]() { host_next(build); }); }

void send_writes(const cac::Placement& placement) {
  host.writes += int(placement.writes.size());
  host.moves += placement.moves;
  for (const cac::ServiceWrite& w : placement.writes) host_operation(w.request());
}

void quota_write(int quota_class, uint32_t value) {
  next([quota_class, value]() {
    if (allowed("quota write")) host_operation(cac::host_quota_write(quota_class, value));
  });
}

void place(uint32_t key, int pair, int quota_class) {
  next([key, pair, quota_class]() {
    if (!allowed("pair placement")) return;
    cac::Placement p = host.image.add(key, pair, quota_class);
    if (!p.ok) {
      fail("no place in the service map for pair %d %s", pair, key_text(key).c_str());
      return;
    }
    host.placed[pair] = key;
    host.known.insert(pair);
    host.placements++;
    send_writes(p);
  });
}

void remove_pair(int pair) {
  next([pair]() {
    if (!allowed("pair removal")) return;
    auto it = host.placed.find(pair);
    if (it == host.placed.end()) {
      fail("pair %d is not placed, so it cannot be removed", pair);
      return;
    }
    cac::Placement p = host.image.remove(it->second);
    if (!p.ok) fail("the placement routine cannot remove pair %d", pair);
    host.placed.erase(it);
    send_writes(p);
  });
}

// to the first other table whose place of the key is free
void move_pair(int pair) {
  next([pair]() {
    if (!allowed("pair move")) return;
    auto it = host.placed.find(pair);
    if (it == host.placed.end()) {
      fail("pair %d is not placed, so it cannot be moved", pair);
      return;
    }
    uint32_t key = it->second;
    int from = host.image.find(key);
    for (int table = 0; table < cac::SERVICE_TABLES; table++) {
      if (table == from || host.image.entry(table, cac::pair_set(key, table)).valid) continue;
      cac::Placement p = host.image.move(key, table);
      if (!p.ok) break;
      send_writes(p);
      return;
    }
    fail("pair %d %s has no free place to move to", pair, key_text(key).c_str());
  });
}

void change_class(int pair, int quota_class) {
  next([pair, quota_class]() {
    if (!allowed("class change")) return;
    auto it = host.placed.find(pair);
    cac::Placement p;
    if (it != host.placed.end()) p = host.image.change_class(it->second, quota_class);
    if (!p.ok) {
      fail("class change of pair %d failed", pair);
      return;
    }
    send_writes(p);
  });
}

// A service read, checked against the model by the harness at the core's result and here
// at the registers. want is the count the scenario expects, -1 for any.
void read_count(int pair, int want = -1, std::string label = "") {
  next([pair, want, label]() {
    if (!allowed("service read")) return;
    host.reads++;
    host.result_fresh = false;
    host_operation(cac::host_service_read(pair), [pair, want, label](const std::vector<uint32_t>& w) {
      if (w.size() < 6) {
        fail("service read of pair %d: %zu result words", pair, w.size());
        return;
      }
      if (!host.result_fresh || host.last_pair != pair)
        fail("service read of pair %d: no result of the core for it", pair);
      else if (w[0] != host.last_count)
        fail("service read of pair %d: RESULT0 reads %08x, the core returned %u", pair, w[0], host.last_count);
      for (int i = 1; i < 6; i++)
        if (w[size_t(i)] != 0) fail("service read of pair %d: RESULT%d reads %08x, expected 0", pair, i, w[size_t(i)]);
      if (want >= 0 && w[0] != uint32_t(want))
        fail("%s%sservice read of pair %d returns %u, expected %d", label.c_str(), label.empty() ? "" : ": ", pair,
             w[0], want);
    });
  });
}

// The pairs of a case go in as one batch. Each service write rewrites only the argument
// words that changed and is not followed by a poll, because the next write's arguments take
// longer to shift in than an operation takes. A command ignored while busy would leave its
// write out, so the batch ends with a poll and a count of the writes that the core issued.
void bulk_place() {
  auto before = std::make_shared<int>(host_issues(cac::HOST_SERVICE_WRITE));
  uint32_t args[3] = {0, 0, 0};
  bool known = false;
  int writes = 0;
  for (int i = 0; i < directive.count; i++) {
    int pair = directive.first + i;
    uint32_t key = directive_key(i);
    cac::Placement p = host.image.add(key, pair, i % directive.classes);
    if (!p.ok) {
      fail("no place in the service map for pair %d %s", pair, key_text(key).c_str());
      continue;
    }
    host.placed[pair] = key;
    host.known.insert(pair);
    host.placements++;
    host.moves += p.moves;
    for (const cac::ServiceWrite& w : p.writes) {
      cac::HostRequest request = w.request();
      int from = 0, to = 2;
      while (known && from <= 2 && request.args[from] == args[from]) from++;
      while (known && to >= from && request.args[to] == args[to]) to--;
      if (from <= to)
        host_write(uint16_t(REG_HOST_ARG0 + from), std::vector<uint32_t>(request.args + from, request.args + to + 1));
      for (int k = 0; k < 3; k++) args[k] = request.args[k];
      known = true;
      host_write(REG_HOST_COMMAND, {uint32_t(request.opcode)});
      writes++;
    }
  }
  host.writes += writes;
  host_poll(REG_STATUS, 1u << 6, 0);
  host_call([before, writes]() {
    int issued = host_issues(cac::HOST_SERVICE_WRITE) - *before;
    if (issued != writes) fail("pairs of the case: %d service writes sent, the core issued %d", writes, issued);
    note("%d pairs placed with %d service writes (%d entries moved)", directive.count, writes, host.moves);
  });
}

// ---------------------------------------------------------------------------
// Frames of pairs

int connection_serial = 0;

// a new connection of the pair, with a source of its own
Conn pair_conn(uint32_t key) {
  cac::PairKey k = cac::PairKey::unpack(key);
  int n = connection_serial++;
  Conn c;
  c.tenant = k.tenant;
  c.tcp = k.tcp;
  c.peer = 0x0B400000u + uint32_t(n);
  c.local = 0x0A000020u + uint32_t(n % 16);
  uint16_t other = uint16_t(10000 + n % 50000);
  if (k.side) {
    c.peer_port = k.port;
    c.local_port = other;
  } else {
    c.local_port = k.port;
    c.peer_port = other;
  }
  return c;
}

// the k-th port of a side: 0 and 2 face the network, 1 and 3 the host
int side_port(bool side, int k) { return (side ? 1 : 0) + 2 * (k & 1); }

struct Shot {
  Conn conn;
  int port = 0;
  uint8_t flags = SYN;
  double delay_ns = 0;
  Scripted* frame = nullptr;
};

using Shots = std::shared_ptr<std::vector<Shot>>;

Shots make_shots() { return std::make_shared<std::vector<Shot>>(); }

void send_now(const Shots& shots, double lead_ns = 1500.0) {
  double at = now_ns() + lead_ns;
  for (Shot& s : *shots) s.frame = send_at(s.port, at + s.delay_ns, frame_of(s.conn, s.port, s.flags));
}

void send(Shots shots, double gap_ns = 0) {
  host_call([shots, gap_ns]() {
    for (size_t i = 0; i < shots->size(); i++) (*shots)[i].delay_ns += gap_ns * double(i);
    send_now(shots);
  });
}

bool shots_done(const Shots& shots) {
  if (!shots) return false;
  for (const Shot& s : *shots)
    if (!has_verdict(s.frame)) return false;
  return true;
}

void wait_until(std::function<bool()> condition, std::string what) {
  auto deadline = std::make_shared<double>(-1.0);
  host_wait_until([condition, what, deadline]() {
    if (*deadline < 0) *deadline = now_ns() + WAIT_LIMIT_NS;
    if (condition()) return true;
    if (now_ns() < *deadline) return false;
    fail("%s: not done within %.0f us", what.c_str(), WAIT_LIMIT_NS / 1000.0);
    return true;
  });
}

void wait_shots(Shots shots, std::string what) { wait_until([shots]() { return shots_done(shots); }, what); }

// the model's count, so that a read behind a close finds the decrement issued
void wait_count(int pair, uint32_t count) {
  char what[80];
  std::snprintf(what, sizeof what, "the count of pair %d reaching %u", pair, count);
  wait_until([pair, count]() { return model && model->service_count(pair) == count; }, what);
}

std::string conn_text(const Conn& c) {
  char text[80];
  std::snprintf(text, sizeof text, "%s %08x:%u-%08x:%u of tenant %d", c.tcp ? "TCP" : "UDP", c.peer, c.peer_port,
                c.local, c.local_port, c.tenant);
  return text;
}

// What the core did with an opener: admitted (forwarded, one key record with the service
// field given) or denied with reason 9.
bool check_opener(const Shot& s, bool admit, int field, const std::string& label) {
  const Sent* f = s.frame ? s.frame->sent : nullptr;
  if (!f) {
    fail("%s: opener %s never started", label.c_str(), conn_text(s.conn).c_str());
    return false;
  }
  bool forwarded = f->core_verdict == 1;
  int written = inserts_of(s.conn, 0);
  if (admit) {
    if (!forwarded || written != 1) {
      fail("%s: opener %s on port %d was not admitted (%s, %d key records)", label.c_str(), conn_text(s.conn).c_str(),
           s.port, forwarded ? "forwarded" : "dropped", written);
      return false;
    }
    int got = service_field_of(s.conn, 0);
    if (got != field) {
      fail("%s: opener %s wrote service field %03x, expected %03x", label.c_str(), conn_text(s.conn).c_str(), got,
           field);
      return false;
    }
    return true;
  }
  const cac::DenialRecord* record = denial_of(*f, 0);
  if (forwarded || written != 0 || !record || record->reason != REASON_QUOTA) {
    fail("%s: opener %s on port %d %s with %d key records and reason %d, expected a denial with reason 9",
         label.c_str(), conn_text(s.conn).c_str(), s.port, forwarded ? "forwarded" : "dropped", written,
         record ? record->reason : -1);
    return false;
  }
  return true;
}

void check_shots(Shots shots, std::vector<int> admit, int field, std::string label) {
  host_call([shots, admit, field, label]() {
    for (size_t i = 0; i < shots->size(); i++) check_opener((*shots)[i], admit[i] != 0, field, label);
  });
}

Shots openers(uint32_t key, int count, int first_port_index = 0) {
  Shots shots = make_shots();
  cac::PairKey k = cac::PairKey::unpack(key);
  for (int i = 0; i < count; i++) {
    Shot s;
    s.conn = pair_conn(key);
    s.port = side_port(k.side, first_port_index + i);
    shots->push_back(s);
  }
  return shots;
}

Shots closes_of(const Shots& opened, std::vector<int> which, uint8_t flags) {
  Shots shots = make_shots();
  for (int i : which) {
    Shot s = (*opened)[size_t(i)];
    s.flags = flags;
    s.frame = nullptr;
    s.delay_ns = 0;
    shots->push_back(s);
  }
  return shots;
}

void delete_connection(Conn conn, bool found, std::string label) {
  host_operation(cac::host_delete(conn.key()), [conn, found, label](const std::vector<uint32_t>& w) {
    bool got = w.size() >= 6 && (w[5] & 1);
    if (got != found)
      fail("%s: delete of %s reports %s", label.c_str(), conn_text(conn).c_str(), got ? "found" : "not found");
  });
}

// ---------------------------------------------------------------------------
// Scripts: host programs queued in full when their event starts

struct Script {
  std::string name;
  bool done = false;
};

std::deque<Script> scripts;

Script* begin_script(const std::string& name) {
  scripts.push_back(Script{name, false});
  Script* script = &scripts.back();
  host_call([name]() { note("%s starts", name.c_str()); });
  return script;
}

void end_script(Script* script) {
  host_call([script]() {
    script->done = true;
    note("%s done", script->name.c_str());
  });
}

// The FEATURES sequence of a host after a reboot. It reads FEATURES and runs service
// operations only when bit 0 is set. Opcodes it may not use must be ignored: HOST_COMMAND
// keeps the last opcode started, STATUS bit 6 stays clear and no operation reaches the core.
struct Features {
  bool active = false;
  uint32_t command_before = 0;
  int issues_before = 0;
  int probes = 0, probes_checked = 0;
  bool ran_operations = false, refused = false;
};

Features features;

void probe_ignored(int opcode) {
  features.probes++;
  host_write(REG_HOST_ARG0, {5u << 9, 0, 0});
  host_read(REG_HOST_COMMAND, 1, [](const std::vector<uint32_t>& w) { features.command_before = w.empty() ? 0 : w[0]; });
  host_call([opcode]() { features.issues_before = host_issues(opcode); });
  host_write(REG_HOST_COMMAND, {uint32_t(opcode)});
  for (int i = 0; i < 3; i++)
    host_read(REG_STATUS, 1, [opcode](const std::vector<uint32_t>& w) {
      if (w.empty() || (w[0] & (1u << 6))) fail("features: STATUS bit 6 set after a HOST_COMMAND write of %d", opcode);
    });
  host_read(REG_HOST_COMMAND, 1, [opcode](const std::vector<uint32_t>& w) {
    uint32_t got = w.empty() ? 0xFFFFFFFF : w[0];
    if (got != features.command_before)
      fail("features: HOST_COMMAND reads %08x after a write of %d, expected it unchanged at %08x", got, opcode,
           features.command_before);
  });
  host_wait(5.0);
  host_call([opcode]() {
    features.probes_checked++;
    if (host_issues(opcode) != features.issues_before)
      fail("features: a HOST_COMMAND write of %d reached the core", opcode);
  });
}

// opcode 9 to table 5, which writes nothing
void probe_taken() {
  features.probes++;
  host_write(REG_HOST_ARG0, {5u << 9, 0, 0});
  host_call([]() { features.issues_before = host_issues(cac::HOST_SERVICE_WRITE); });
  host_write(REG_HOST_COMMAND, {uint32_t(cac::HOST_SERVICE_WRITE)});
  host_poll(REG_STATUS, 1u << 6, 0);
  host_read(REG_HOST_COMMAND, 1, [](const std::vector<uint32_t>& w) {
    if (w.empty() || w[0] != uint32_t(cac::HOST_SERVICE_WRITE))
      fail("features: HOST_COMMAND reads %08x after a service write, expected 9", w.empty() ? 0 : w[0]);
  });
  host_read(REG_HOST_RESULT0, 6, [](const std::vector<uint32_t>& w) {
    for (size_t i = 0; i < w.size(); i++)
      if (w[i] != 0) fail("features: RESULT%zu reads %08x after a service write, expected 0", i, w[i]);
  });
  host_call([]() {
    features.probes_checked++;
    if (host_issues(cac::HOST_SERVICE_WRITE) != features.issues_before + 1)
      fail("features: a service write to table 5 issued %d times, expected once",
           host_issues(cac::HOST_SERVICE_WRITE) - features.issues_before);
  });
}

void features_start(int tenant) {
  Script* script = begin_script("features");
  features.active = true;
  read_features();
  host_call([tenant]() {
    host_next([tenant]() {
      uint32_t key = make_key(tenant, false, true, 8080);
      if (!(host.features & 1)) {
        // no quota to enforce: the host uses none of opcodes 9 to 11 and the openers all pass
        features.refused = true;
        note("features: FEATURES bit 0 clear, service operations refused");
        probe_ignored(cac::HOST_SERVICE_WRITE);
        probe_ignored(cac::HOST_QUOTA_WRITE);
        probe_ignored(cac::HOST_SERVICE_READ);
        Shots shots = openers(key, 3);
        send(shots, 3000.0);
        wait_shots(shots, "features: openers");
        check_shots(shots, {1, 1, 1}, 0, "features, no quota");
        return;
      }
      features.ran_operations = true;
      probe_taken();
      quota_write(3, 2);
      place(key, 5, 3);
      Shots shots = openers(key, 3);
      send(shots, 3000.0);
      wait_shots(shots, "features: openers");
      check_shots(shots, {1, 1, 0}, COUNTED | 5, "features, quota 2");
      read_count(5, 2, "features");
      Shots fins = closes_of(shots, {0, 1}, FIN_ACK);
      send(fins, 2000.0);
      wait_shots(fins, "features: closes");
      wait_count(5, 0);
      read_count(5, 0, "features");
      remove_pair(5);
    });
  });
  host_call([]() { host_next([]() { probe_ignored(12); }); });
  end_script(script);
}

// ---------------------------------------------------------------------------
// Openers of one pair at its last quota unit, issued at every spacing. The network and host
// kinds race two openers from the two ports of one side, exempt does so on the host side
// of a host-exempt tenant, and close sends an opener around the decrement of a FIN of the
// same pair at its quota.

enum RaceKind { RACE_NETWORK, RACE_HOST, RACE_EXEMPT, RACE_CLOSE };
const char* RACE_NAMES[4] = {"network", "host", "exempt", "close"};

struct Race {
  RaceKind kind = RACE_NETWORK;
  int tenant = 1;
  int groups = 42;
  int pair = 0;
  int quota_class = 0;
  uint32_t quota = 3;
  uint32_t key = 0;
  bool side = false;
  int done = 0, failures = 0;
  uint64_t spacing[18] = {};  // in issue units, 17 for anything further

  // one group
  Shots shots;
  size_t denials_from = 0;

  // close kind: held connections, the FIN's second pass and the latencies that place the opener
  std::deque<Conn> held;
  double fin_second_ns = -1;
  double fin_lead_ns = 1000.0, read_ns = 600.0, opener_lead_ns = 1000.0;
  int samples = 0;
  uint64_t around[2][9] = {};  // [opener after the decrement][issue units, 8 for further]
};

std::deque<Race> races;

void race_group(Race* r, int g) {
  host_call([r, g]() {
    r->shots = make_shots();
    r->denials_from = core_denials.size();
    r->fin_second_ns = -1;
    double unit_ns = 1000.0 / 75.0 * std::max(1, issue_unit_cycles());
    if (r->kind == RACE_CLOSE) {
      Shot fin;
      fin.conn = r->held.front();
      fin.port = side_port(r->side, g);
      fin.flags = FIN_ACK;
      Shot opener;
      opener.conn = pair_conn(r->key);
      opener.port = side_port(r->side, g + 1);
      int sweep = g % 9 - 4;
      opener.delay_ns = std::max(-1000.0, r->fin_lead_ns + r->read_ns - r->opener_lead_ns + sweep * unit_ns);
      r->shots->push_back(fin);
      r->shots->push_back(opener);
      send_now(r->shots, 2500.0);
      return;
    }
    // both orders at every offset from 0 to 20 bytes
    Shot a, b;
    a.conn = pair_conn(r->key);
    b.conn = pair_conn(r->key);
    a.port = side_port(r->side, g);
    b.port = side_port(r->side, g + 1);
    b.delay_ns = (g / 2 % 21) * BYTE_NS;
    r->shots->push_back(a);
    r->shots->push_back(b);
    send_now(r->shots);
  });
  char what[64];
  std::snprintf(what, sizeof what, "pair race %s group %d", RACE_NAMES[r->kind], g);
  std::string label = what;
  // the group's frames exist only once its launch has run
  if (r->kind == RACE_CLOSE)
    wait_until([r]() { return r->shots && shots_done(r->shots) && r->fin_second_ns >= 0; }, label);
  else
    wait_until([r]() { return r->shots && shots_done(r->shots); }, label);

  host_call([r, g, label]() {
    const Shot& a = (*r->shots)[0];
    const Shot& b = (*r->shots)[1];
    const Sent& fa = *a.frame->sent;
    const Sent& fb = *b.frame->sent;
    if (r->kind == RACE_CLOSE) {
      // the opener passes exactly when it issues behind the FIN's decrement
      bool after = fb.issue_ns > r->fin_second_ns;
      long units = std::labs(units_between(r->fin_second_ns, fb.issue_ns));
      r->around[after ? 1 : 0][std::min(units, 8L)]++;
      char where[64];
      std::snprintf(where, sizeof where, ", opener %ld %ss %s the decrement", units, unit_name(),
                    after ? "behind" : "ahead of");
      if (!check_opener(b, after, COUNTED | r->pair, label + where))
        r->failures++;
      bool admitted = fb.core_verdict == 1;
      double n = r->samples++;
      r->fin_lead_ns = (r->fin_lead_ns * n + (fa.issue_ns - fa.start_ns)) / (n + 1);
      r->read_ns = (r->read_ns * n + (r->fin_second_ns - fa.issue_ns)) / (n + 1);
      r->opener_lead_ns = (r->opener_lead_ns * n + (fb.issue_ns - fb.start_ns)) / (n + 1);
      r->held.pop_front();
      if (admitted) {
        r->held.push_back(b.conn);
        return;
      }
      // the pair is one under its quota now, and a new opener takes the unit back
      host_next([r, label]() {
        Shots refill = openers(r->key, 1);
        send(refill);
        wait_shots(refill, label + " refill");
        host_call([r, refill, label]() {
          if (check_opener((*refill)[0], true, COUNTED | r->pair, label + " refill")) r->held.push_back((*refill)[0].conn);
        });
      });
      return;
    }

    long units = fa.issue_ns >= 0 && fb.issue_ns >= 0 ? std::labs(units_between(fa.issue_ns, fb.issue_ns)) : -1;
    if (units >= 1) r->spacing[std::min(units, 17L)]++;
    bool a_first = fa.issue_ns < fb.issue_ns;
    const Shot& first = a_first ? a : b;
    const Shot& second = a_first ? b : a;
    char apart[64];
    std::snprintf(apart, sizeof apart, " (ports %d and %d, %ld %ss apart)", a.port, b.port, units, unit_name());
    bool first_ok = check_opener(first, true, COUNTED | r->pair, label + apart + ", first issued");
    bool second_ok = check_opener(second, false, 0, label + apart + ", second issued");
    if (!first_ok || !second_ok) r->failures++;
  });

  // closes of every admitted opener bring the pair back to its last unit
  if (r->kind != RACE_CLOSE) {
    auto fins = std::make_shared<Shots>();
    host_call([r, fins]() {
      *fins = closes_of(r->shots, {0, 1}, FIN_ACK);
      (*fins)->at(1).delay_ns = 900.0;
      send_now(*fins, 500.0);
    });
    wait_until([fins]() { return *fins && shots_done(*fins); }, label + " closes");
  }
  uint32_t level = r->kind == RACE_CLOSE ? r->quota : r->quota - 1;
  wait_count(r->pair, level);
  if (g % 7 == 6 || g == r->groups - 1) read_count(r->pair, int(level), label);
  host_call([r]() { r->done++; });
}

void race_start(RaceKind kind, int tenant, int groups, int pair, int port) {
  races.emplace_back();
  Race* r = &races.back();
  r->kind = kind;
  r->tenant = tenant;
  r->groups = groups;
  r->pair = pair;
  r->quota_class = 20 + int(kind);
  r->quota = 3;
  r->side = kind == RACE_HOST || kind == RACE_EXEMPT;
  r->key = make_key(tenant, r->side, true, port);

  Script* script = begin_script(std::string("pair race ") + RACE_NAMES[kind]);
  quota_write(r->quota_class, r->quota);
  place(r->key, pair, r->quota_class);

  // the pair one under its quota, or at it for the close kind
  int prefill = int(r->quota) - (kind == RACE_CLOSE ? 0 : 1);
  Shots held = openers(r->key, prefill);
  send(held, 1500.0);
  wait_shots(held, std::string("pair race ") + RACE_NAMES[kind] + " prefill");
  std::vector<int> admit(size_t(prefill), 1);
  check_shots(held, admit, COUNTED | pair, std::string("pair race ") + RACE_NAMES[kind] + " prefill");
  host_call([r, held]() {
    for (const Shot& s : *held) r->held.push_back(s.conn);
  });
  read_count(pair, prefill, "race prefill");
  for (int g = 0; g < groups; g++) race_group(r, g);
  end_script(script);
}

void race_end_checks() {
  for (Race& r : races) {
    const char* name = RACE_NAMES[r.kind];
    if (r.done < r.groups) fail("pair race %s finished %d of %d groups", name, r.done, r.groups);
    int unit = issue_unit_cycles();
    if (r.kind == RACE_CLOSE) {
      std::printf("pair race close, pair %d: %d groups, %d failed; opener ahead of the decrement by 0 to 7 %ss and "
                  "further:", r.pair, r.done, r.failures, unit_name());
      for (int u = 0; u < 9; u++) std::printf(" %llu", (unsigned long long)r.around[0][u]);
      std::printf("; behind it:");
      for (int u = 0; u < 9; u++) std::printf(" %llu", (unsigned long long)r.around[1][u]);
      std::printf("\n");
      for (int order = 0; order < 2; order++)
        for (int u = 1; u <= 3; u++)
          if (r.around[order][u] == 0)
            fail("pair race close: no opener issued %d %ss %s the decrement of its pair", u, unit_name(),
                 order ? "behind" : "ahead of");
      continue;
    }
    std::printf("pair race %s, pair %d: %d groups, %d failed; issue spacing in %ss, 1 to 5 and further:", name, r.pair,
                r.done, r.failures, unit_name());
    uint64_t further = 0;
    for (int s = 6; s <= 17; s++) further += r.spacing[s];
    for (int s = 1; s <= 5; s++) std::printf(" %llu", (unsigned long long)r.spacing[s]);
    std::printf(" %llu\n", (unsigned long long)further);
    if (unit != 2) fail("pair race %s: issue grid of %d cycles, expected a two-cycle slot", name, unit);
    for (int s = 1; s <= 3; s++)
      if (r.spacing[s] == 0) fail("pair race %s: no two openers of the pair were issued %d %ss apart", name, s, unit_name());
  }
}

// ---------------------------------------------------------------------------
// A quota lowered below the count, to zero, and raised again

void quota_swing_start(int tenant) {
  Script* script = begin_script("quota swing");
  const int pair = 300, quota_class = 10;
  uint32_t key = make_key(tenant, false, true, 8200);
  int field = COUNTED | pair;
  quota_write(quota_class, 6);
  place(key, pair, quota_class);

  Shots first = openers(key, 5);
  send(first, 1500.0);
  wait_shots(first, "quota swing: five openers");
  check_shots(first, {1, 1, 1, 1, 1}, field, "quota swing, quota 6");
  read_count(pair, 5, "quota swing");

  // below the count: every opener is denied until closes bring the count under 2
  quota_write(quota_class, 2);
  Shots denied = openers(key, 2, 1);
  send(denied, 1500.0);
  wait_shots(denied, "quota swing: openers at quota 2");
  check_shots(denied, {0, 0}, 0, "quota swing, quota 2 under a count of 5");
  read_count(pair, 5, "quota swing, quota lowered");
  Shots fins = closes_of(first, {0, 1, 2}, FIN_ACK);
  send(fins, 1500.0);
  wait_shots(fins, "quota swing: three closes");
  wait_count(pair, 2);
  Shots at_quota = openers(key, 1);
  send(at_quota);
  wait_shots(at_quota, "quota swing: opener at the quota");
  check_shots(at_quota, {0}, 0, "quota swing, count 2 at quota 2");
  Shots rst = closes_of(first, {3}, RST);
  send(rst);
  wait_shots(rst, "quota swing: reset");
  wait_count(pair, 1);
  Shots under = openers(key, 1, 1);
  send(under);
  wait_shots(under, "quota swing: opener under the quota");
  check_shots(under, {1}, field, "quota swing, count 1 at quota 2");

  // raised again, openers pass at once up to the new value
  quota_write(quota_class, 6);
  Shots raised = openers(key, 5);
  send(raised, 1500.0);
  wait_shots(raised, "quota swing: openers at quota 6");
  check_shots(raised, {1, 1, 1, 1, 0}, field, "quota swing, quota raised to 6");
  read_count(pair, 6, "quota swing, quota raised");

  // quota 0 with every connection closed: the count stays at zero
  quota_write(quota_class, 0);
  auto all = make_shots();
  all->push_back((*first)[4]);
  all->push_back((*under)[0]);
  for (size_t i = 0; i < 4; i++) all->push_back((*raised)[i]);
  Shots last = closes_of(all, {0, 1, 2, 3, 4, 5}, FIN_ACK);
  send(last, 1500.0);
  wait_shots(last, "quota swing: last closes");
  wait_count(pair, 0);
  read_count(pair, 0, "quota swing, all closed");
  Shots zero = openers(key, 1);
  send(zero);
  wait_shots(zero, "quota swing: opener at quota 0");
  check_shots(zero, {0}, 0, "quota swing, quota 0");
  read_count(pair, 0, "quota swing, quota 0");
  quota_write(quota_class, 6);
  end_script(script);
}

// ---------------------------------------------------------------------------
// One pair through its life under traffic: moved with openers meeting the writes, given
// another class, its connections closed by FIN, RST and host delete, cleared with live
// connections, its tenant flushed, and added again.

void lifecycle_start(int tenant) {
  Script* script = begin_script("pair lifecycle");
  const int pair = 400, wide_class = 11, narrow_class = 12;
  uint32_t key = make_key(tenant, true, true, 8300);
  int field = COUNTED | pair;
  quota_write(wide_class, 16);
  quota_write(narrow_class, 3);
  place(key, pair, wide_class);

  Shots first = openers(key, 4);
  send(first, 1500.0);
  wait_shots(first, "lifecycle: first openers");
  check_shots(first, {1, 1, 1, 1}, field, "lifecycle, placed");
  read_count(pair, 4, "lifecycle");

  // openers every 7 us across the move's two writes: the pair is never missing
  Shots across = openers(key, 8);
  host_call([across]() {
    for (size_t i = 0; i < across->size(); i++) (*across)[i].delay_ns = 7000.0 * double(i);
    send_now(across, 500.0);
  });
  move_pair(pair);
  wait_shots(across, "lifecycle: openers across the move");
  check_shots(across, {1, 1, 1, 1, 1, 1, 1, 1}, field, "lifecycle, moved");
  read_count(pair, 12, "lifecycle, moved");

  // a class of quota 3 under a count of 12
  change_class(pair, narrow_class);
  Shots narrow = openers(key, 2);
  send(narrow, 1500.0);
  wait_shots(narrow, "lifecycle: openers in the narrow class");
  check_shots(narrow, {0, 0}, 0, "lifecycle, class of quota 3");

  // FIN, RST and host delete
  Shots fin = closes_of(first, {0}, FIN_ACK);
  Shots rst = closes_of(first, {1}, RST);
  send(fin);
  send(rst);
  wait_shots(fin, "lifecycle: FIN");
  wait_shots(rst, "lifecycle: RST");
  host_call([first]() { host_next([first]() { delete_connection((*first)[2].conn, true, "lifecycle"); }); });
  wait_count(pair, 9);
  read_count(pair, 9, "lifecycle, three closed");

  // cleared with 9 live: new openers are not counted, closes of counted ones still decrement
  remove_pair(pair);
  Shots uncounted = openers(key, 2);
  send(uncounted, 1500.0);
  wait_shots(uncounted, "lifecycle: openers of the cleared pair");
  check_shots(uncounted, {1, 1}, 0, "lifecycle, cleared");
  Shots fin2 = closes_of(first, {3}, FIN_ACK);
  send(fin2);
  wait_shots(fin2, "lifecycle: FIN after the clear");
  wait_count(pair, 8);
  read_count(pair, 8, "lifecycle, cleared");

  // a flush of the tenant removes the rest, counted or not
  host_call([tenant]() {
    host_next([tenant]() {
      host_operation(cac::host_flush(tenant));
      host_poll(REG_STATUS, 1u << 7, 0);
    });
  });
  wait_count(pair, 0);
  read_count(pair, 0, "lifecycle, flushed");

  // added again under the same index, counted from zero
  place(key, pair, wide_class);
  Shots again = openers(key, 2);
  send(again, 1500.0);
  wait_shots(again, "lifecycle: openers after the pair is added again");
  check_shots(again, {1, 1}, field, "lifecycle, added again");
  read_count(pair, 2, "lifecycle, added again");
  end_script(script);
}

// ---------------------------------------------------------------------------
// A pair index given to another key: after its count reads zero, and once too early

// the host's loop before it gives an index to another key
void read_until_zero(int pair, int tries) {
  host.reads++;
  host_operation(cac::host_service_read(pair), [pair, tries](const std::vector<uint32_t>& w) {
    if (!w.empty() && w[0] == 0) return;
    if (tries <= 1) {
      fail("the count of pair %d never read zero", pair);
      return;
    }
    host_next([pair, tries]() {
      host_wait(5.0);
      host_call([pair, tries]() { host_next([pair, tries]() { read_until_zero(pair, tries - 1); }); });
    });
  });
}

void index_reuse_start(int tenant_1, int tenant_2) {
  Script* script = begin_script("index reuse");
  const int quota_class = 4;
  quota_write(quota_class, 3);

  // A at 700 with two counted connections, cleared, closed, read until zero
  uint32_t key_a = make_key(tenant_1, false, true, 7001);
  place(key_a, 700, quota_class);
  Shots a = openers(key_a, 2);
  send(a, 1500.0);
  wait_shots(a, "index reuse: openers of A");
  check_shots(a, {1, 1}, COUNTED | 700, "index reuse, A");
  remove_pair(700);
  Shots a_late = openers(key_a, 1);
  send(a_late);
  wait_shots(a_late, "index reuse: opener of A after its clear");
  check_shots(a_late, {1}, 0, "index reuse, A cleared");
  read_count(700, 2, "index reuse, A cleared");
  Shots a_fins = closes_of(a, {0, 1}, FIN_ACK);
  send(a_fins, 2000.0);
  wait_shots(a_fins, "index reuse: closes of A");
  next([]() {
    if (allowed("service read")) read_until_zero(700, 20);
  });
  wait_count(700, 0);
  read_count(700, 0, "index reuse, A closed");

  // B takes 700 and is counted from zero, and A's uncounted close leaves it alone
  uint32_t key_b = make_key(tenant_2, true, false, 5353);
  place(key_b, 700, quota_class);
  Shots b = openers(key_b, 4);
  send(b, 1500.0);
  wait_shots(b, "index reuse: openers of B");
  check_shots(b, {1, 1, 1, 0}, COUNTED | 700, "index reuse, B");
  Shots a_last = closes_of(a_late, {0}, FIN_ACK);
  send(a_last);
  wait_shots(a_last, "index reuse: close of A's uncounted connection");
  read_count(700, 3, "index reuse, B after A's uncounted close");

  // D takes 701 while C's two connections still count: D starts at 2
  uint32_t key_c = make_key(tenant_1, false, true, 6000);
  uint32_t key_d = make_key(tenant_2, false, true, 6001);
  place(key_c, 701, quota_class);
  Shots c = openers(key_c, 2);
  send(c, 1500.0);
  wait_shots(c, "index reuse: openers of C");
  check_shots(c, {1, 1}, COUNTED | 701, "index reuse, C");
  remove_pair(701);
  place(key_d, 701, quota_class);
  Shots d = openers(key_d, 2);
  send(d, 1500.0);
  wait_shots(d, "index reuse: openers of D");
  check_shots(d, {1, 0}, COUNTED | 701, "index reuse, D given 701 early");
  read_count(701, 3, "index reuse, D early");

  // C's connections close into D's count, one by FIN and one by host delete
  Shots c_fin = closes_of(c, {0}, FIN_ACK);
  send(c_fin);
  wait_shots(c_fin, "index reuse: close of C");
  host_call([c]() { host_next([c]() { delete_connection((*c)[1].conn, true, "index reuse"); }); });
  wait_count(701, 1);
  read_count(701, 1, "index reuse, C closed");
  Shots d_more = openers(key_d, 3);
  send(d_more, 1500.0);
  wait_shots(d_more, "index reuse: openers of D after C closed");
  check_shots(d_more, {1, 1, 0}, COUNTED | 701, "index reuse, D");
  read_count(701, 3, "index reuse, D");
  end_script(script);
}

// ---------------------------------------------------------------------------
// Service denial records at the release 1.0 addresses, the pair found again from each

struct DenialDrain {
  bool active = false;
  std::map<int, uint32_t> pairs;  // index to key
  int records = 0, found = 0;
};

DenialDrain drain;

void denial_record_start(int tenant) {
  Script* script = begin_script("denial records");
  drain.active = true;
  const int quota_class = 7;
  uint32_t tcp_network = make_key(tenant, false, true, 8443);
  uint32_t udp_host = make_key(tenant + 1, true, false, 5353);
  uint32_t tcp_host = make_key(tenant + 2, true, true, 22);
  drain.pairs = {{1000, tcp_network}, {1001, udp_host}, {1002, tcp_host}};
  quota_write(quota_class, 1);
  for (auto& p : drain.pairs) place(p.second, p.first, quota_class);

  auto all = make_shots();
  for (auto& p : drain.pairs) {
    Shots first = openers(p.second, 1);
    send(first);
    wait_shots(first, "denial records: first opener");
    check_shots(first, {1}, COUNTED | p.first, "denial records");
  }
  // two openers of each pair from each port of its side, all at the quota
  for (auto& p : drain.pairs) {
    Shots denied = openers(p.second, 4);
    send(denied, 1500.0);
    wait_shots(denied, "denial records: openers at the quota");
    check_shots(denied, {0, 0, 0, 0}, 0, "denial records");
  }

  // the ring, drained a record at a time at LOG_RECORD0 to LOG_RECORD3
  auto held = std::make_shared<uint32_t>(0);
  host_read(REG_LOG_STATUS, 1, [held](const std::vector<uint32_t>& w) {
    *held = w.empty() ? 0 : w[0] & 0x3FF;
    if (*held < 12) fail("denial records: LOG_STATUS holds %u records, expected 12 at least", *held);
    host_next([held]() {
      for (uint32_t i = 0; i < *held; i++)
        host_read(REG_LOG_RECORD0, 4, [](const std::vector<uint32_t>& r) {
          log_record_read(r);
          if (r.size() < 4) return;
          int reason = int(r[3] >> 11) & 0xF;
          if (reason != REASON_QUOTA) return;
          drain.records++;
          bool tcp = r[3] & 1;
          int tenant = int(r[3] >> 1) & 0x3FF;
          int port = int(r[3] >> 15) & 3;
          int local_port = int(r[0] & 0xFFFF), peer_port = int(r[0] >> 16);
          uint32_t key = make_key(tenant, port & 1, tcp, (port & 1) ? peer_port : local_port);
          int pair = -1;
          for (auto& p : drain.pairs)
            if (p.second == key) pair = p.first;
          if (pair < 0) {
            fail("denial records: reason 9 record of tenant %d, port %d, %s local port %d peer port %d names no "
                 "configured pair", tenant, port, tcp ? "TCP" : "UDP", local_port, peer_port);
            return;
          }
          drain.found++;
        });
      host_read(REG_LOG_STATUS, 1, [](const std::vector<uint32_t>& w) {
        if (w.empty() || (w[0] & 0x3FF) != 0) fail("denial records: LOG_STATUS reads %08x after the drain", w.empty() ? 0 : w[0]);
      });
      host_read(REG_LOG_RECORD0, 4, [](const std::vector<uint32_t>& r) {
        for (size_t i = 0; i < r.size(); i++)
          if (r[i] != 0) fail("denial records: LOG_RECORD%zu reads %08x on an empty ring", i, r[i]);
      });
    });
  });
  end_script(script);
}

void denial_end_checks() {
  if (!drain.active) return;
  std::printf("denial records: %d reason 9 records drained, %d found their pair again\n", drain.records, drain.found);
  if (drain.records < 12) fail("denial records: %d reason 9 records drained, expected 12", drain.records);
}

// ---------------------------------------------------------------------------
// Pairs at the top indices across a card reset in mid-traffic

struct ResetPairs {
  bool active = false;
  int phase = 0;  // 1 before the reset, 2 reset asked for, 3 reset seen, 4 after the bring-up
  std::vector<uint32_t> keys;
};

ResetPairs reset_pairs;

void reset_pairs_start(int tenant) {
  Script* script = begin_script("pairs across a reset");
  reset_pairs.active = true;
  reset_pairs.phase = 1;
  const int quota_class = 9;
  quota_write(quota_class, 4);
  for (int i = 0; i < 8; i++) {
    uint32_t key = make_key(tenant + i % 2, i & 1, (i >> 1) & 1, 9000 + i);
    reset_pairs.keys.push_back(key);
    place(key, 2040 + i, quota_class);
  }
  for (int i = 0; i < 8; i++) {
    Shots opened = openers(reset_pairs.keys[size_t(i)], 3);
    send(opened, 1000.0);
    wait_shots(opened, "pairs across a reset: openers");
    check_shots(opened, {1, 1, 1}, COUNTED | (2040 + i), "pairs across a reset, before");
  }
  for (int i = 0; i < 8; i++) read_count(2040 + i, 3, "before the reset");
  host_call([script]() {
    note("pairs across a reset: card reset under traffic");
    reset_pairs.phase = 2;
    script->done = true;
    card_reset(2.0);
  });
}

// after the bring-up that follows the reset
void reset_pairs_after() {
  Script* script = begin_script("pairs after the reset");
  reset_pairs.phase = 4;
  for (int i = 0; i < 8; i++) read_count(2040 + i, 0, "after the reset");
  for (int pair : {16, 1023, 1024, 2039}) read_count(pair, 0, "after the reset");

  // the map is empty, so the old keys are not counted
  for (int i = 0; i < 8; i++) {
    Shots again = openers(reset_pairs.keys[size_t(i)], 2);
    send(again, 1000.0);
    wait_shots(again, "pairs after the reset: openers of the old keys");
    check_shots(again, {1, 1}, 0, "pairs after the reset, map cleared");
  }
  for (int i = 0; i < 8; i++) read_count(2040 + i, 0, "after the reset, openers of old keys");

  // quota values are zero after the reset until written
  uint32_t key = reset_pairs.keys[7];
  place(key, 2047, 9);
  Shots zero = openers(key, 1);
  send(zero);
  wait_shots(zero, "pairs after the reset: opener at quota 0");
  check_shots(zero, {0}, 0, "pairs after the reset, quota 0");
  quota_write(9, 4);
  Shots fresh = openers(key, 5);
  send(fresh, 1500.0);
  wait_shots(fresh, "pairs after the reset: openers at quota 4");
  check_shots(fresh, {1, 1, 1, 1, 0}, COUNTED | 2047, "pairs after the reset, quota 4");
  read_count(2047, 4, "after the reset, pair added again");
  end_script(script);
}

// ---------------------------------------------------------------------------
// Expiry of counted connections of pairs that changed meanwhile

struct ExpiryPairs {
  bool active = false;
  std::vector<int> pairs;
  double started_ns = -1;
};

ExpiryPairs expiry;

void expiry_pairs_start(int tenant) {
  Script* script = begin_script("pairs to idle expiry");
  expiry.active = true;
  const int quota_class = 13, narrow_class = 14;
  quota_write(quota_class, 20);
  quota_write(narrow_class, 1);
  std::vector<uint32_t> keys;
  for (int i = 0; i < 6; i++) {
    keys.push_back(make_key(tenant + i % 2, i & 1, i < 4, 8400 + i));
    expiry.pairs.push_back(1500 + i);
    place(keys.back(), 1500 + i, quota_class);
  }
  auto opened = std::make_shared<std::vector<Shots>>();
  for (int i = 0; i < 6; i++) {
    Shots s = openers(keys[size_t(i)], 4);
    opened->push_back(s);
    send(s, 1000.0);
    wait_shots(s, "expiry: openers");
    check_shots(s, {1, 1, 1, 1}, COUNTED | (1500 + i), "expiry, opened");
  }
  for (int i = 0; i < 6; i++) read_count(1500 + i, 4, "expiry, opened");

  // cleared, moved, narrowed, cleared and added again, left alone, one deleted
  remove_pair(1500);
  move_pair(1501);
  change_class(1502, narrow_class);
  remove_pair(1503);
  place(keys[3], 1503, quota_class);
  host_call([opened]() { host_next([opened]() { delete_connection((*(*opened)[5])[0].conn, true, "expiry"); }); });
  wait_count(1505, 3);
  read_count(1502, 4, "expiry, narrowed");
  read_count(1505, 3, "expiry, one deleted");
  host_call([]() { expiry.started_ns = now_ns(); });
  end_script(script);
}

// the end checks wait until every connection of the pairs has expired
bool expiry_busy() {
  if (!expiry.active) return false;
  if (expiry.started_ns < 0) return true;
  bool counting = false;
  for (int pair : expiry.pairs) counting |= model && model->service_count(pair) != 0;
  return counting && now_ns() < expiry.started_ns + 150.0e6;
}

void expiry_end_checks() {
  if (!expiry.active || !model) return;
  for (int pair : expiry.pairs)
    if (model->service_count(pair) != 0)
      fail("expiry: pair %d still counts %u connections at the end", pair, model->service_count(pair));
  std::printf("expiry: %llu expiry commits in the run\n", (unsigned long long)model->counters.expiries);
}

// ---------------------------------------------------------------------------
// Host deletes of live connections that count against a pair

void delete_live(int count) {
  next([count]() {
    if (!model) return;
    int sent = 0;
    for (int slot = 0; slot < cac::SLOTS && sent < count; slot++) {
      if (model->entry(slot).state == cac::ENTRY_FREE || !(model->sdram(slot).service & COUNTED)) continue;
      const cac::KeyRecord& r = model->sdram(slot);
      Conn c;
      c.tenant = r.tenant;
      c.tcp = r.tcp;
      c.peer = r.peer_addr;
      c.local = r.local_addr;
      c.peer_port = r.peer_port;
      c.local_port = r.local_port;
      // the connection may close before the delete reaches it, so found is not checked
      host_operation(cac::host_delete(c.key()));
      sent++;
    }
    note("delete_live: %d deletes of counted connections", sent);
  });
}

// every placed pair, or the next 64 of them
void service_check() {
  next([]() {
    if (host.placed.empty()) return;
    std::vector<int> pairs;
    for (auto& p : host.placed) pairs.push_back(p.first);
    size_t count = std::min<size_t>(64, pairs.size());
    for (size_t i = 0; i < count; i++) read_count(pairs[(host.check_next + i) % pairs.size()]);
    host.check_next = (host.check_next + count) % pairs.size();
  });
}

}  // namespace

// ---------------------------------------------------------------------------
// harness entry points

bool service_directive(const std::vector<std::string>& w, std::string& error) {
  if (w.empty() || w[0] != "pairs") return false;
  host.used = true;
  try {
    directive.count = int(std::stoul(w.at(1), nullptr, 0));
    for (size_t i = 2; i + 1 < w.size(); i += 2) {
      int value = int(std::stoul(w[i + 1], nullptr, 0));
      if (w[i] == "quota") directive.quota = uint32_t(value);
      else if (w[i] == "classes") directive.classes = std::max(1, std::min(32, value));
      else if (w[i] == "first") directive.first = value;
      else if (w[i] == "port") directive.port = value;
      else if (w[i] == "tenants") directive.tenants = value;
      else error = "unknown pairs field " + w[i];
    }
  } catch (const std::exception&) {
    error = "pairs needs a count and field values";
  }
  if (directive.count < 0 || directive.first + directive.count > cac::PAIRS) error = "pairs beyond index 2047";
  return true;
}

bool service_used() { return host.used; }

void service_note_event(const std::string& name) {
  static const std::set<std::string> names = {"features", "pair_race", "quota_swing", "pair_lifecycle",
                                              "index_reuse", "denial_record", "reset_pairs", "expiry_pairs",
                                              "service_check", "quota", "pair_clear", "pair_add", "pair_move",
                                              "pair_class", "delete_live"};
  if (names.count(name)) host.used = true;
}

double service_setup_us() { return 30.0 * directive.count + 200.0; }

int service_ports(uint16_t& base) {
  if (directive.count == 0) return 0;
  base = uint16_t(directive.port);
  int per_port = 4 * directive_tenants();
  return (directive.count + per_port - 1) / per_port;
}

// After every reboot the host reads FEATURES before any service operation.
void service_bring_up() {
  read_features();
  if (directive.count == 0) return;
  for (int c = 0; c < directive.classes; c++) quota_write(c, directive.quota);
  next([]() {
    if (!allowed("pairs of the case")) return;
    note("placing %d pairs", directive.count);
    bulk_place();
  });
}

bool service_start(const std::string& name, const std::vector<std::string>& args) {
  auto number = [&](size_t i, int fallback) {
    return i < args.size() ? int(std::stol(args[i], nullptr, 0)) : fallback;
  };
  if (name == "features") features_start(number(0, 1));
  else if (name == "pair_race") {
    int kind = -1;
    for (int k = 0; k < 4; k++)
      if (!args.empty() && args[0] == RACE_NAMES[k]) kind = k;
    if (kind < 0) {
      fail("pair_race: unknown kind %s", args.empty() ? "" : args[0].c_str());
      return true;
    }
    race_start(RaceKind(kind), number(1, 1), number(2, 42), number(3, 100 + kind), 8100 + kind);
  } else if (name == "quota_swing") quota_swing_start(number(0, 1));
  else if (name == "pair_lifecycle") lifecycle_start(number(0, 1));
  else if (name == "index_reuse") index_reuse_start(number(0, 1), number(1, 2));
  else if (name == "denial_record") denial_record_start(number(0, 1));
  else if (name == "reset_pairs") reset_pairs_start(number(0, 1));
  else if (name == "expiry_pairs") expiry_pairs_start(number(0, 1));
  else if (name == "service_check") service_check();
  else if (name == "quota") quota_write(number(0, 0), uint32_t(number(1, 0)));
  else if (name == "pair_clear") remove_pair(number(0, 0));
  else if (name == "pair_add") {
    int pair = number(0, 0);
    place(directive_key(pair - directive.first), pair, (pair - directive.first) % directive.classes);
  } else if (name == "pair_move") move_pair(number(0, 0));
  else if (name == "pair_class") change_class(number(0, 0), number(1, 0));
  else if (name == "delete_live") delete_live(number(0, 1));
  else return false;
  host.used = true;
  return true;
}

void service_tick() {
  if (reset_pairs.active && reset_pairs.phase == 3 && traffic_running()) reset_pairs_after();
}

bool service_busy() {
  for (const Script& s : scripts)
    if (!s.done) return true;
  if (reset_pairs.active && reset_pairs.phase < 4) return true;
  return expiry_busy();
}

void service_issue(int kind, const cac::Descriptor& d, const cac::Outputs& out, const cac::Wide& payload) {
  (void)out;
  if (kind == cac::ISSUE_HOST) {
    cac::HostRequest request = cac::HostRequest::unpack(payload);
    if (request.opcode == cac::HOST_SERVICE_READ) host.last_pair = int(request.args[0] & 0x7FF);
    return;
  }
  if (kind != cac::ISSUE_SECOND_PASS) return;
  for (Race& r : races) {
    if (r.kind != RACE_CLOSE || r.fin_second_ns >= 0 || !r.shots || r.shots->empty()) continue;
    const Scripted* fin = (*r.shots)[0].frame;
    if (fin && fin->sent && fin->sent->described && fin->sent->port == d.port && fin->sent->seq == d.seq &&
        fin->sent->expected.tuple == d.tuple)
      r.fin_second_ns = now_ns();
  }
}

void service_result(int opcode, const cac::HostResult& result, int64_t entries) {
  if (opcode != cac::HOST_SERVICE_READ) return;
  host.last_count = uint32_t(result.data.get(0, 16));
  host.result_fresh = true;
  if (entries < 0) return;
  host.reads_against_entries++;
  if (int64_t(host.last_count) != entries)
    fail("service read of pair %d returns %u, and %lld live entries name it", host.last_pair, host.last_count,
         (long long)entries);
}

void service_core_reset() {
  if (reset_pairs.phase == 2) reset_pairs.phase = 3;
  host.image = cac::ServicePlace();
  host.placed.clear();
  host.known.clear();
  host.features_known = false;
  host.result_fresh = false;
}

void service_final_reads() {
  next([]() {
    int count = 0;
    for (int pair : host.known)
      if (count++ < 64) read_count(pair);
  });
}

void service_end_checks() {
  for (const Script& s : scripts)
    if (!s.done) fail("%s did not finish", s.name.c_str());
  race_end_checks();
  denial_end_checks();
  expiry_end_checks();
  if (features.active) {
    std::printf("features: FEATURES %08x on the release %s build, %s, %d of %d opcode probes checked\n",
                host.features, RELEASE_1_0 ? "1.0" : "1.1",
                features.refused ? "service operations refused" : "service operations run", features.probes_checked,
                features.probes);
    if (features.probes_checked != features.probes)
      fail("features: %d of %d opcode probes checked", features.probes_checked, features.probes);
  }
  if (reset_pairs.active && reset_pairs.phase != 4) fail("pairs across a reset: no bring-up after the reset");
  if (!host.used) return;
  std::set<int> pairs_counted;
  size_t counted = 0;
  for (const cac::KeyRecord& record : core_inserts)
    if (record.service & COUNTED) {
      counted++;
      pairs_counted.insert(record.service & (cac::PAIRS - 1));
    }
  std::printf("service: %d pairs placed with %d writes (%d moves), %d service reads, %d of them against live "
              "entries, %d operations refused; %zu of %zu key records written count against a pair, over %zu "
              "pairs\n", host.placements, host.writes, host.moves, host.reads, host.reads_against_entries,
              host.refused, counted, core_inserts.size(), pairs_counted.size());
}

int64_t pair_live_entries(int pair) {
  if (!model) return -1;
  int64_t count = 0;
  int field = COUNTED | (pair & (cac::PAIRS - 1));
  for (int slot = 0; slot < cac::SLOTS; slot++)
    if (model->entry(slot).state != cac::ENTRY_FREE && model->sdram(slot).service == field) count++;
  return count;
}

}  // namespace tb
