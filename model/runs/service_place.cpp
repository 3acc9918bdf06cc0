// Placement of 2,048 pairs in the service map, random and structured key sets, with churn
#include <algorithm>
#include <cstring>
#include <functional>
#include <unordered_map>

#include "cac/hash.hpp"
#include "cac/service_place.hpp"
#include "record.hpp"

using namespace runs;

static uint32_t key_of(int tenant, int side, int tcp, int port) {
  return uint32_t(tenant & 0x3FF) << 18 | uint32_t(side & 1) << 17 | uint32_t(tcp & 1) << 16 | uint32_t(port & 0xFFFF);
}

struct KeySet {
  std::string name;  // this set alone, for a failure report
  std::vector<uint32_t> keys;
  std::function<uint32_t(std::mt19937_64&)> draw;  // a further key of the same kind
  uint64_t churn = 0;
  uint64_t seed = 1;
};

struct Row {
  std::string name;
  int sets = 0;
  uint64_t fill_adds = 0, fill_moves = 0, churn_adds = 0, churn_moves = 0;
  uint64_t failures = 0, with_moves = 0;
  int longest = 0, widest_search = 0;
  double seconds = 0;
};

struct Finding {
  std::string set;
  uint64_t count;
  size_t group;
  std::string text;
};

struct Live {
  uint32_t key;
  int pair;
  int quota_class;
};

// Issues the writes to the core model as host operations 9, in the order given (or
// reversed, to see the check fire), and checks after each one that the key it overwrote
// is still found with its pair and class.
static bool issue(Core& core, const Placement& placement, bool reverse, bool clearing, std::string& error) {
  std::vector<ServiceWrite> writes = placement.writes;
  if (reverse) std::reverse(writes.begin(), writes.end());
  for (const auto& w : writes) {
    ServiceEntry old = core.service_entry(w.table, w.set);
    core.host(-1, 0, w.request());
    if (!old.valid || clearing || (w.entry.valid && w.entry.quotient == old.quotient)) continue;
    uint32_t old_key = pair_key_at(w.table, w.set, old.quotient);
    int quota_class = -1;
    int pair = core.lookup_pair(PairKey::unpack(old_key), &quota_class);
    if (pair != old.pair || quota_class != old.quota_class) {
      error = format("key %07x (pair %d) lost after the write to table %d set %d", old_key, old.pair, w.table, w.set);
      return false;
    }
  }
  return true;
}

static bool full_check(const Core& core, const ServicePlace& place, const std::vector<Live>& live, std::string& error) {
  int valid = 0;
  for (int table = 0; table < SERVICE_TABLES; table++)
    for (int set = 0; set < SERVICE_SETS; set++) {
      valid += core.service_entry(table, set).valid;
      if (core.service_entry(table, set) != place.entry(table, set)) {
        error = format("table %d set %d differs from the host image", table, set);
        return false;
      }
    }
  if (valid != int(live.size()) || place.size() != int(live.size())) {
    error = format("%d valid entries and %d placed for %zu keys", valid, place.size(), live.size());
    return false;
  }
  for (const auto& l : live) {
    int quota_class = -1;
    if (core.lookup_pair(PairKey::unpack(l.key), &quota_class) != l.pair || quota_class != l.quota_class) {
      error = format("key %07x not found with pair %d", l.key, l.pair);
      return false;
    }
  }
  return true;
}

// The closure of a key's places under their occupants' places, read from the core's
// map. When every place in it is taken and it holds more keys than places, no
// placement of these keys exists, whatever the routine does.
static bool no_place_exists(const Core& core, uint32_t key, std::vector<uint32_t>& keys, int& places) {
  std::vector<bool> seen(SERVICE_TABLES * SERVICE_SETS, false);
  std::vector<uint32_t> queue = {key};
  places = 0;
  for (size_t head = 0; head < queue.size(); head++) {
    for (int table = 0; table < SERVICE_TABLES; table++) {
      int set = pair_set(queue[head], table);
      if (seen[table * SERVICE_SETS + set]) continue;
      seen[table * SERVICE_SETS + set] = true;
      places++;
      const ServiceEntry& e = core.service_entry(table, set);
      if (!e.valid) return false;
      queue.push_back(pair_key_at(table, set, e.quotient));
    }
  }
  keys = queue;
  return int(keys.size()) > places;
}

// Key differences that change none of the five sets, as a reduced basis. Each set of
// five places is then shared by 2^size keys.
static std::vector<uint32_t> shared_place_basis() {
  struct Row {
    uint64_t image;
    uint32_t combination;
  };
  std::vector<Row> basis;
  std::vector<uint32_t> kernel;
  for (int bit = 0; bit < 28; bit++) {
    uint64_t image = 0;
    for (int table = 0; table < SERVICE_TABLES; table++)
      image |= uint64_t(pair_set(1u << bit, table)) << (9 * table);
    Row row = {image, 1u << bit};
    for (const auto& b : basis)
      if ((row.image ^ b.image) < row.image) row = {row.image ^ b.image, row.combination ^ b.combination};
    if (row.image) {
      basis.push_back(row);
      std::sort(basis.begin(), basis.end(), [](const Row& x, const Row& y) { return x.image > y.image; });
    } else {
      kernel.push_back(row.combination);
    }
  }
  for (size_t i = 0; i < kernel.size(); i++) {
    std::sort(kernel.begin() + i, kernel.end(), std::greater<uint32_t>());
    for (size_t j = 0; j < kernel.size(); j++)
      if (j != i && (kernel[j] ^ kernel[i]) < kernel[j]) kernel[j] ^= kernel[i];
  }
  return kernel;
}

static std::string difference_text(uint32_t difference) {
  std::vector<std::string> parts;
  for (int bit = 27; bit >= 18; bit--)
    if ((difference >> bit) & 1) parts.push_back(format("tenant bit %d", bit - 18));
  if ((difference >> 17) & 1) parts.push_back("side");
  if ((difference >> 16) & 1) parts.push_back("protocol");
  for (int bit = 15; bit >= 0; bit--) {
    if (!((difference >> bit) & 1)) continue;
    int low = bit;
    while (low > 0 && ((difference >> (low - 1)) & 1)) low--;
    parts.push_back(low == bit ? format("port bit %d", bit) : format("port bits %d to %d", bit, low));
    bit = low;
  }
  std::string text;
  for (size_t i = 0; i < parts.size(); i++) text += (i == 0 ? "" : i + 1 == parts.size() ? " and " : ", ") + parts[i];
  return text;
}

static std::string key_text(uint32_t key) {
  PairKey k = PairKey::unpack(key);
  return format("%d/%s/%s/%d", k.tenant, k.side ? "host" : "net", k.tcp ? "tcp" : "udp", k.port);
}

// A failure to place is reported and the run goes on without that key.
static void run_set(const KeySet& set, Row& row, bool reverse, std::vector<Finding>& findings) {
  Timer timer;
  Core core;
  ServicePlace place;
  std::mt19937_64 random(set.seed);
  std::vector<int> free_pairs;
  for (int p = PAIRS - 1; p >= 0; p--) free_pairs.push_back(p);
  std::vector<Live> live;
  std::unordered_map<uint32_t, size_t> where;
  std::string error;
  row.sets++;

  auto add = [&](uint32_t key, bool churn) {
    int pair = free_pairs.back();
    int quota_class = int(random() % QUOTA_CLASSES);
    Placement p = place.add(key, pair, quota_class);
    row.widest_search = std::max(row.widest_search, place.last_search());
    if (!p.ok) {
      std::vector<uint32_t> group;
      int places = 0;
      if (!no_place_exists(core, key, group, places))
        throw std::runtime_error(set.name + format(": no place found for key %07x, but one exists", key));
      row.failures++;
      std::string text = format("%s, %s at %zu keys: %s and %zu placed keys have %d places", set.name.c_str(),
                                churn ? "churn" : "fill", live.size(), key_text(key).c_str(), group.size() - 1, places);
      if (group.size() <= 8) {
        text += " (";
        for (size_t i = 1; i < group.size(); i++) text += (i > 1 ? ", " : "") + key_text(group[i]);
        text += ")";
      }
      // per set: the number of failures and the smallest group that shows one
      if (findings.empty() || findings.back().set != row.name) findings.push_back({row.name, 0, 0, ""});
      Finding& finding = findings.back();
      finding.count++;
      if (finding.text.empty() || group.size() < finding.group) {
        finding.group = group.size();
        finding.text = text;
      }
      return;
    }
    (churn ? row.churn_adds : row.fill_adds)++;
    (churn ? row.churn_moves : row.fill_moves) += p.moves;
    row.with_moves += p.moves > 0;
    row.longest = std::max(row.longest, p.moves);
    free_pairs.pop_back();
    if (!issue(core, p, reverse, false, error)) throw std::runtime_error(set.name + ": " + error);
    int found_class = -1;
    if (core.lookup_pair(PairKey::unpack(key), &found_class) != pair || found_class != quota_class)
      throw std::runtime_error(set.name + format(": key %07x not found after its add", key));
    where[key] = live.size();
    live.push_back({key, pair, quota_class});
  };

  for (uint32_t key : set.keys) add(key, false);
  if (!full_check(core, place, live, error)) throw std::runtime_error(set.name + ": " + error);

  for (uint64_t step = 0; step < set.churn && !live.empty(); step++) {
    size_t pick = random() % live.size();
    Live gone = live[pick];
    Placement p = place.remove(gone.key);
    if (!p.ok || !issue(core, p, false, true, error))
      throw std::runtime_error(set.name + format(": remove of %07x fails", gone.key));
    if (core.lookup_pair(PairKey::unpack(gone.key)) >= 0)
      throw std::runtime_error(set.name + format(": key %07x found after its remove", gone.key));
    live[pick] = live.back();
    where[live[pick].key] = pick;
    live.pop_back();
    where.erase(gone.key);
    free_pairs.push_back(gone.pair);

    uint32_t key;
    do key = set.draw(random) & 0xFFFFFFF;
    while (where.count(key));
    add(key, true);
    if ((step & 0xFFFF) == 0xFFFF && !full_check(core, place, live, error))
      throw std::runtime_error(set.name + ": " + error);
  }
  if (!full_check(core, place, live, error)) throw std::runtime_error(set.name + ": " + error);
  row.seconds += timer.seconds();
}

static const char* combination(int side, int tcp) {
  static const char* names[4] = {"network side UDP", "network side TCP", "host side UDP", "host side TCP"};
  return names[side * 2 + tcp];
}

int main(int argc, char** argv) {
  bool quick = false, reverse = false;
  std::string path = "model_service_place.md";
  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--short"))
      quick = true;
    else if (!strcmp(argv[i], "--reverse"))
      reverse = true;
    else
      path = argv[i];
  }

  const uint64_t random_churn = quick ? 20000 : 1000000;
  const uint64_t structured_churn = quick ? 2000 : 100000;
  const uint64_t range_churn = quick ? 500 : 20000;
  const int seeds = quick ? 1 : 3;
  std::vector<Row> rows;
  std::vector<Finding> findings;
  Timer timer;

  auto distinct = [](std::mt19937_64& random, std::function<uint32_t(std::mt19937_64&)> draw) {
    std::vector<uint32_t> keys;
    std::unordered_map<uint32_t, bool> seen;
    while (keys.size() < size_t(PAIRS)) {
      uint32_t key = draw(random) & 0xFFFFFFF;
      if (seen.emplace(key, true).second) keys.push_back(key);
    }
    return keys;
  };

  try {
    // random keys
    for (int seed = 1; seed <= seeds; seed++) {
      Row row;
      row.name = format("Random keys, seed %d", seed);
      KeySet set;
      set.name = row.name;
      set.seed = seed;
      set.draw = [](std::mt19937_64& r) { return uint32_t(r()); };
      std::mt19937_64 keys(1000 + seed);
      set.keys = distinct(keys, set.draw);
      set.churn = random_churn;
      run_set(set, row, reverse, findings);
      rows.push_back(row);
    }

    // one tenant, random side, protocol and port
    for (int seed = 1; seed <= seeds; seed++) {
      Row row;
      std::mt19937_64 keys(2000 + seed);
      int tenant = int(keys() % TENANTS);
      row.name = format("One tenant (%d), seed %d", tenant, seed);
      KeySet set;
      set.name = row.name;
      set.seed = seed;
      set.draw = [tenant](std::mt19937_64& r) { return key_of(tenant, 0, 0, 0) | uint32_t(r() & 0x3FFFF); };
      set.keys = distinct(keys, set.draw);
      set.churn = random_churn;
      run_set(set, row, reverse, findings);
      rows.push_back(row);
    }

    // one tenant's ports 0 to 2,047, churned over ports 0 to 4,095
    {
      Row row;
      row.name = "One tenant (5), ports 0 to 2,047, each side and protocol";
      for (int side = 0; side < 2; side++)
        for (int tcp = 0; tcp < 2; tcp++) {
          KeySet set;
          set.name = format("tenant 5 ports 0 to 2047, %s", combination(side, tcp));
          for (int port = 0; port < 2048; port++) set.keys.push_back(key_of(5, side, tcp, port));
          set.draw = [side, tcp](std::mt19937_64& r) { return key_of(5, side, tcp, int(r() % 4096)); };
          set.churn = structured_churn;
          run_set(set, row, reverse, findings);
        }
      rows.push_back(row);
    }

    // one tenant's ports 0 to 511 on both sides and protocols, churned over ports 0 to 1,023
    {
      Row row;
      row.name = "One tenant (9), ports 0 to 511 on both sides and protocols";
      KeySet set;
      set.name = "tenant 9 ports 0 to 511, both sides and protocols";
      for (int combination = 0; combination < 4; combination++)
        for (int port = 0; port < 512; port++) set.keys.push_back(key_of(9, combination >> 1, combination & 1, port));
      set.draw = [](std::mt19937_64& r) { return key_of(9, int(r() & 1), int((r() >> 1) & 1), int((r() >> 2) % 1024)); };
      set.churn = structured_churn;
      run_set(set, row, reverse, findings);
      rows.push_back(row);
    }

    // ports 80 and 443 over every tenant, churned over 80, 443, 8080 and 8443
    {
      Row row;
      row.name = "Ports 80 and 443 over all 1,024 tenants, each side and protocol";
      static const int ports[4] = {80, 443, 8080, 8443};
      for (int side = 0; side < 2; side++)
        for (int tcp = 0; tcp < 2; tcp++) {
          KeySet set;
          set.name = format("ports 80 and 443 over all tenants, %s", combination(side, tcp));
          for (int tenant = 0; tenant < TENANTS; tenant++)
            for (int p = 0; p < 2; p++) set.keys.push_back(key_of(tenant, side, tcp, ports[p]));
          set.draw = [side, tcp](std::mt19937_64& r) {
            return key_of(int(r() % TENANTS), side, tcp, ports[r() % 4]);
          };
          set.churn = structured_churn;
          run_set(set, row, reverse, findings);
        }
      rows.push_back(row);
    }

    // 2^a tenants times 2^(11-a) consecutive ports, churned over twice the ports or twice
    // the tenants
    static const int port_offsets[5] = {0, 80, 1000, 8192, 40000};
    for (int grow_tenants = 0; grow_tenants < 2; grow_tenants++)
      for (int a = 0; a <= 10 - grow_tenants; a++) {
        Row row;
        int tenants = 1 << a, ports = 1 << (11 - a);
        row.name = format("%d tenants x %d ports, churned over %s", tenants, ports,
                          grow_tenants ? "twice the tenants" : "twice the ports");
        int tenant_span = tenants << grow_tenants, port_span = ports << (1 - grow_tenants);
        for (int tenant_start : {0, std::min(300, TENANTS - tenant_span)}) {
          if (tenant_start == 0 && row.sets > 0) continue;
          for (int offset : port_offsets) {
            if (quick && (offset != 80 || tenant_start != 0)) continue;
            KeySet set;
            set.name = format("tenants %d to %d, ports %d to %d, network side TCP, churned over %s", tenant_start,
                              tenant_start + tenants - 1, offset, offset + ports - 1,
                              grow_tenants ? format("tenants %d to %d", tenant_start, tenant_start + tenant_span - 1).c_str()
                                           : format("ports %d to %d", offset, offset + port_span - 1).c_str());
            for (int t = 0; t < tenants; t++)
              for (int p = 0; p < ports; p++) set.keys.push_back(key_of(tenant_start + t, 0, 1, offset + p));
            set.draw = [=](std::mt19937_64& r) {
              return key_of(tenant_start + int(r() % tenant_span), 0, 1, offset + int(r() % port_span));
            };
            set.churn = range_churn;
            set.seed = uint64_t(a * 100 + offset + tenant_start + grow_tenants);
            run_set(set, row, reverse, findings);
          }
        }
        rows.push_back(row);
      }
  } catch (const std::exception& error) {
    printf("service_place: %s\n", error.what());
    return 1;
  }

  uint64_t failures = 0, adds = 0, moves = 0;
  int longest = 0, widest = 0;
  for (const auto& r : rows) {
    failures += r.failures;
    adds += r.fill_adds + r.churn_adds;
    moves += r.fill_moves + r.churn_moves;
    longest = std::max(longest, r.longest);
    widest = std::max(widest, r.widest_search);
  }

  std::vector<uint32_t> shared = shared_place_basis();

  std::string body;
  body += "# Model run: service map placement\n\n";
  body += "The service map holds up to 2,048 pairs in five one-way tables of 512 sets, so it is 80% full\n"
          "when every pair is configured. The host places each key with the model's routine, which\n"
          "looks for the shortest augmenting path over the five candidate places (breadth first) and\n"
          "returns the map writes with every moved entry written at its new place before its old place\n"
          "is overwritten. We placed 2,048 keys of each set below, then churned the full map: each step\n"
          "removes a random pair and adds a new key of the same kind. Every write went to the core model\n"
          "as a host operation 9, and after each one the key that it overwrote had to be found there with\n"
          "its pair and class. The whole map was compared with the host's image every 65,536 steps and\n"
          "at the end of each set. The bar is no failure to place, and no two keys with the same five\n"
          "places.\n\n";
  body += "Random keys draw all 28 bits. One tenant holds all 2,048 pairs with random side, protocol and\n"
          "port. The structured sets are one tenant's ports 0 to 2,047 (churned over ports 0 to 4,095),\n"
          "one tenant's ports 0 to 511 on both sides and protocols (churned over ports 0 to 1,023),\n"
          "ports 80 and 443 over all 1,024 tenants (churned over 80, 443, 8080 and 8443), both for each\n"
          "side and protocol, and ranges of 2^a tenants times 2^(11-a) consecutive ports for a = 0 to 10\n"
          "(churned over twice the ports, and again from a fresh fill over twice the tenants), starting\n"
          "at tenant 0 and at tenant 300 (or the highest start that fits) and at ports 0, 80, 1,000,\n"
          "8,192 and 40,000. The ranges use network side TCP alone. Side and protocol are quotient bits,\n"
          "so in a set that holds one combination they XOR a constant into the set index of each table,\n"
          "and the other combinations place the same way up to that relabelling.\n\n";
  body += "## Result\n\n";
  body += "| Key set | Sets | Adds (fill + churn) | Failures to place | Longest path (moves) | Mean moves, fill | "
          "Mean moves, churn | Adds that moved an entry | Most places searched |\n";
  body += "|---|---|---|---|---|---|---|---|---|\n";
  for (const auto& r : rows) {
    uint64_t total = r.fill_adds + r.churn_adds;
    body += format("| %s | %d | %llu + %llu | %llu | %d | %.3f | %.3f | %.2f%% | %d |\n", r.name.c_str(), r.sets,
                   (unsigned long long)r.fill_adds, (unsigned long long)r.churn_adds, (unsigned long long)r.failures,
                   r.longest, r.fill_adds ? double(r.fill_moves) / double(r.fill_adds) : 0.0,
                   r.churn_adds ? double(r.churn_moves) / double(r.churn_adds) : 0.0,
                   total ? 100.0 * double(r.with_moves) / double(total) : 0.0, r.widest_search);
  }
  body += format("\nThe bar is %s: %llu failures to place in %llu adds, and %d keys share each set of five places.\n"
                 "The longest augmenting path moved %d entries, the mean was %.3f moves an add, and no search\n"
                 "visited more than %d of the 2,560 places.\n",
                 failures == 0 && shared.empty() ? "met" : "missed", (unsigned long long)failures,
                 (unsigned long long)adds, 1 << shared.size(), longest,
                 adds ? double(moves) / double(adds) : 0.0, widest);
  body += format("\nThe pair hash is linear, so the key differences that change none of the five sets form a\n"
                 "space. It has dimension %zu",
                 shared.size());
  if (shared.empty()) {
    body += ".\n";
  } else {
    body += format(", so every set of five places is shared by %d keys, and no six of them can be placed\n"
                   "together. A basis, reduced:\n\n", 1 << shared.size());
    for (uint32_t d : shared) body += "- " + difference_text(d) + "\n";
    body += "\nA tenant bit that sits in the same set bit of every table, and nowhere else, pairs with the\n"
            "port bit of that set bit in this way. Ranges of many tenants over a few ports hold whole\n"
            "groups of such keys, and once churn has left six of one group, or a few groups that overlap\n"
            "in too few places, some key has no place. The masks must be changed so that the space is\n"
            "empty, with every table still reaching all its sets over the aligned ranges of tenants\n"
            "times ports.\n";
  }
  if (!findings.empty()) {
    body += "\nFor each row that failed, the smallest group of keys that had fewer places than keys\n"
            "(tenant/side/protocol/port):\n\n";
    for (const auto& f : findings) body += "- " + f.text + "\n";
  }
  body += format("\nWall time %.0f s. Command: `make -C model service_place`%s.\n\nCommit: (filled at landing)\n",
                 timer.seconds(), quick ? " (short variant, `--short`)" : "");
  write_record(path, "service_place", body);
  return failures == 0 && shared.empty() ? 0 : 1;
}
