// Churn at 8K live sources with the real freeing rule
#include <queue>
#include <unordered_set>
#include <vector>

#include "record.hpp"

using namespace runs;

namespace {

const double CYCLES_PER_SECOND = 75e6;

struct Event {
  uint64_t time;
  int kind;  // 0 open, 1 close, 2 source retires
  int source;
  int connection;
  bool operator>(const Event& o) const { return time > o.time; }
};

struct Source {
  int tenant;
  uint32_t peer;
  std::vector<Tuple> connections;
};

}  // namespace

const int tenants = 256;
const int active_target = 8320;  // holds the sampled mean above 8,192
const uint64_t inserts_wanted = 1000000;
const double open_window = 1.0;    // a source opens its connections within this time
const double mean_duration = 0.5;  // mean connection lifetime, exponential
const int max_connections = 6;     // per source, uniform from 1

struct Outcome {
  CoreCounters counters;
  double live_mean, entry_mean, simulated, wall;
  int live_low, entry_peak;
  uint64_t opens;
};

Outcome play(bool decrement_frees, uint64_t seed) {
  // One token back every 50 ms (rate 18 in 2^-12 token a tick), burst of eight tokens.
  TenantConfig config = wide_open();
  config.source_rate = 18;
  config.source_burst = 128;
  config.source_session_limit = 16;

  Timer timer;
  Core core;
  core.free_source_on_decrement = decrement_frees;
  seed_tables(core, seed);
  map_tenants(core, tenants, config);
  DriverConfig driver_config;
  driver_config.seed = seed;
  Driver driver(core, driver_config);

  std::mt19937_64 random(seed);
  std::exponential_distribution<double> duration(1.0 / mean_duration);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events;
  std::vector<Source> sources;
  std::unordered_set<uint64_t> active_keys;
  int waiting = 0;  // born, first opener not yet issued

  auto birth = [&](uint64_t now) {
    Source s;
    uint64_t key;
    do {
      s.tenant = random() % tenants;
      s.peer = random();
      key = uint64_t(s.tenant) << 32 | s.peer;
    } while (active_keys.count(key));
    active_keys.insert(key);
    int count = 1 + random() % max_connections;
    int id = int(sources.size());
    uint64_t last = now;
    for (int c = 0; c < count; c++) {
      Tuple t;
      t.tcp = true;
      t.peer_addr = s.peer;
      t.local_addr = 0x0A000000 | (random() & 0xFFFF);
      t.peer_port = random();
      t.local_port = random();
      s.connections.push_back(t);
      uint64_t open = c == 0 ? now : now + uint64_t(uniform(random) * open_window * CYCLES_PER_SECOND);
      uint64_t close = open + 1 + uint64_t(duration(random) * CYCLES_PER_SECOND);
      events.push({open, 0, id, c});
      events.push({close, 1, id, c});
      if (close > last) last = close;
    }
    events.push({last + 1, 2, id, 0});
    sources.push_back(s);
    waiting++;
  };

  // play events in time order, a slice at a time
  const uint64_t slice = 750000;  // 10 ms
  uint64_t horizon = 0;
  int peak_entries = 0;
  double entry_sum = 0;
  uint64_t samples = 0;
  int seq[4] = {0, 0, 0, 0};
  uint64_t opens = 0;
  double live_sum = 0;
  int live_low = active_target;
  while (core.counters.source_inserts < inserts_wanted) {
    // births keep 8,192 sources holding sessions
    int live_sources = 0;
    for (int i = 0; i < SOURCE_ENTRIES; i++) live_sources += core.source_entry(i).valid && core.source_entry(i).sessions > 0;
    if (horizon > uint64_t(2 * CYCLES_PER_SECOND)) {
      live_sum += live_sources;
      if (live_sources < live_low) live_low = live_sources;
    }
    for (int i = live_sources + waiting; i < active_target; i++) birth(horizon);
    horizon += slice;
    while (!events.empty() && events.top().time < horizon) {
      Event e = events.top();
      events.pop();
      Source& s = sources[e.source];
      int port = (e.source & 1) * 2;
      if (e.kind == 2) {
        active_keys.erase(uint64_t(s.tenant) << 32 | s.peer);
        s.connections.clear();
        s.connections.shrink_to_fit();
        continue;
      }
      if (e.kind == 0 && e.connection == 0) waiting--;
      Descriptor d = e.kind == 0 ? opener(true, port, 100 + s.tenant, s.connections[e.connection])
                                 : closer(port, 100 + s.tenant, s.connections[e.connection]);
      d.seq = seq[port]++ & 127;
      driver.push_descriptor(e.time > driver.cycle() ? e.time : driver.cycle(), d);
      opens += e.kind == 0;
    }
    driver.run_until(horizon);
    int entries = core.source_valid_count();
    if (entries > peak_entries) peak_entries = entries;
    if (horizon > uint64_t(2 * CYCLES_PER_SECOND)) {
      entry_sum += entries;
      samples++;
    }
    if (samples % 1000 == 0) core.check_all();
  }
  driver.drain();
  core.check_all();

  Outcome result;
  result.counters = core.counters;
  result.live_mean = live_sum / double(samples);
  result.entry_mean = entry_sum / double(samples);
  result.live_low = live_low;
  result.entry_peak = peak_entries;
  result.simulated = double(driver.cycle()) / CYCLES_PER_SECOND;
  result.wall = timer.seconds();
  result.opens = opens;
  return result;
}

int main(int argc, char** argv) {
  const uint64_t seeds[3] = {1, 2, 3};
  Outcome rule[3];
  for (int i = 0; i < 3; i++) rule[i] = play(true, seeds[i]);
  Outcome walk = play(false, seeds[0]);

  auto row = [&](const char* name, auto pick) {
    std::string text = format("| %s |", name);
    for (auto& o : rule) text += " " + pick(o) + " |";
    return text + " " + pick(walk) + " |\n";
  };
  auto count = [](uint64_t value) { return format("%llu", (unsigned long long)value); };
  auto real = [](double value) { return format("%.0f", value); };

  uint64_t rule_overflow = 0, rule_inserts = 0;
  int seeds_missed = 0;
  for (auto& o : rule) {
    rule_overflow += o.counters.denials[DENY_SOURCE_FULL];
    rule_inserts += o.counters.source_inserts;
    seeds_missed += o.counters.denials[DENY_SOURCE_FULL] != 0;
  }
  uint64_t walk_overflow = walk.counters.denials[DENY_SOURCE_FULL];
  std::string body;
  body += "# Model run: source churn at 8K live sources\n\n";
  body += "The source table keeps one exact entry per live source in two halves of 1,024 sets with eight\n"
          "ways, and an entry is freed only when its session count is zero and its refilled tokens equal\n"
          "the burst. The core frees such an entry at the decrement that leaves it idle and full, and on\n"
          "the scanner's source walk, which catches a source whose bucket was not yet full at its last\n"
          "close. We ran that rule with three seeds, and the walk alone with the first seed for\n"
          "comparison, the rule the core had before it freed at the decrement.\n\n"
          "Every 10 ms of simulated time we count the source entries that hold sessions and start new\n"
          "sources until 8,320 do, which keeps the sampled count above 8,192 on average. Each new source\n"
          "picks a random tenant (of 256) and peer address, opens its first TCP connection at once and up\n"
          "to five more at random times within one second, and each connection closes with a FIN after an\n"
          "exponential lifetime of mean 0.5 s. The source rate is 18 (one token back every 50 ms) with a\n"
          "burst of eight tokens, so a source that opened recently is not yet full when its last connection\n"
          "closes. The model's scanner takes a step every 1,025 core cycles, about the reset SCAN_GAP of\n"
          "512 slots, one walk of buckets, sources and tenants about every 0.35 s. The bar is no set overflow\n"
          "(a source-full denial) in a million source inserts on each seed.\n\n";
  body += "## Result\n\n| Figure | Walk and decrement free, seed 1 | Seed 2 | Seed 3 | Walk frees alone, seed 1 |\n"
          "|---|---|---|---|---|\n";
  body += row("Source inserts", [&](const Outcome& o) { return count(o.counters.source_inserts); });
  body += row("Source-full denials (set overflow)",
              [&](const Outcome& o) { return count(o.counters.denials[DENY_SOURCE_FULL]); });
  body += row("Sources freed by a decrement", [&](const Outcome& o) { return count(o.counters.source_frees_decrement); });
  body += row("Sources freed by the source walk", [&](const Outcome& o) { return count(o.counters.source_frees_scanner); });
  body += row("Sources holding sessions, mean of 10 ms samples", [&](const Outcome& o) { return real(o.live_mean); });
  body += row("Sources holding sessions, lowest sample", [&](const Outcome& o) { return count(o.live_low); });
  body += row("Valid source entries, mean", [&](const Outcome& o) { return real(o.entry_mean); });
  body += row("Valid source entries, peak (of 16,384)", [&](const Outcome& o) { return count(o.entry_peak); });
  body += row("Openers offered", [&](const Outcome& o) { return count(o.opens); });
  body += row("Connections admitted", [&](const Outcome& o) { return count(o.counters.admissions); });
  body += row("Source-rate denials", [&](const Outcome& o) { return count(o.counters.denials[DENY_SOURCE_RATE]); });
  body += row("Simulated time, samples from 2 s on (s)", [&](const Outcome& o) { return format("%.1f", o.simulated); });
  body += row("Scanner steps", [&](const Outcome& o) { return count(o.counters.scanner_steps); });
  body += row("Wall time (s)", [&](const Outcome& o) { return format("%.1f", o.wall); });
  body += format("\nWith the core's rule the run saw %llu set overflow%s in %llu source inserts over three seeds,\n"
                 "so the bar of none in a million is %s%s. With the walk alone it saw %llu.\n"
                 "Lingering sources raise the mean load of the table from %.0f to %.0f entries (%.0f%% of\n"
                 "16,384), where eight-way sets with two choices start to overflow, which is why the core\n"
                 "frees at the decrement. The model checked its invariants after every operation and\n"
                 "recounted every table once a simulated 10 s and at the end.\n\n",
                 (unsigned long long)rule_overflow, rule_overflow == 1 ? "" : "s", (unsigned long long)rule_inserts,
                 seeds_missed == 0 ? "met" : "missed",
                 seeds_missed == 0 ? " on every seed" : format(" on %d of the three", seeds_missed).c_str(),
                 (unsigned long long)walk_overflow, rule[0].entry_mean, walk.entry_mean,
                 100.0 * walk.entry_mean / SOURCE_ENTRIES);
  body += "Seeds 1 to 3 set the hash seeds, the traffic and the SDRAM latency (20 to 60 core cycles).\n"
          "Command: `make -C model churn_sources`.\n";
  write_record(argc > 1 ? argv[1] : "model_churn_sources.md", "churn_sources", body);
  return rule_overflow == 0 ? 0 : 1;
}
