// Churn at 32K live connections: each round closes random live connections and
// opens as many new ones, a million inserts in all
#include <unordered_map>
#include <vector>

#include "record.hpp"

using namespace runs;

int main(int argc, char** argv) {
  const uint64_t seed = 1;
  const int tenants = 256;
  const int sources = 4096;
  const int target = 32768;
  const uint64_t inserts_wanted = 1000000;
  const int batch = 256;

  Timer timer;
  Core core;
  seed_tables(core, seed);
  map_tenants(core, tenants, wide_open());
  DriverConfig config;
  config.seed = seed;
  Driver driver(core, config);

  std::mt19937_64 random(seed);
  std::vector<std::pair<int, uint32_t>> source_pool(sources);
  for (auto& s : source_pool) s = {int(random() % tenants), uint32_t(random())};
  auto fresh_tuple = [&](int& tenant) {
    auto s = source_pool[random() % sources];
    tenant = s.first;
    Tuple t;
    t.tcp = true;
    t.peer_addr = s.second;
    t.local_addr = 0x0A000000 | (random() & 0xFFFF);
    t.peer_port = random();
    t.local_port = random();
    return t;
  };

  struct Live {
    int tenant;
    Tuple tuple;
  };
  std::vector<Live> live;
  uint64_t opened = 0, admitted = 0, table_full = 0, other_denials = 0, first_passes = 0;
  int min_free_at_insert = 16;
  std::vector<uint64_t> free_histogram(17, 0);
  driver.on_issue = [&](const IssueRecord& r) {
    if (r.kind != ISSUE_FIRST_PASS) return;
    first_passes++;
  };

  // fill, then churn
  int port = 0;
  while (admitted < inserts_wanted) {
    std::vector<Live> opening;
    uint64_t cycle = driver.cycle();
    if (int(live.size()) + batch > target) {
      for (int i = 0; i < batch; i++) {
        size_t pick = random() % live.size();
        Live gone = live[pick];
        live[pick] = live.back();
        live.pop_back();
        driver.push_descriptor(cycle + i, closer(port, 100 + gone.tenant, gone.tuple));
        port = (port + 2) & 3;
      }
    }
    for (int i = 0; i < batch; i++) {
      Live fresh;
      fresh.tuple = fresh_tuple(fresh.tenant);
      ConnKey key{fresh.tenant, fresh.tuple};
      ConnHash hash = core.seeds().conn(key);
      int free_ways = 0;
      for (int c = 0; c < 16; c++) free_ways += core.entry(Core::candidate_slot(hash, c)).state == ENTRY_FREE;
      free_histogram[free_ways]++;
      opening.push_back(fresh);
      driver.push_descriptor(cycle + batch + i, opener(true, port, 100 + fresh.tenant, fresh.tuple));
      port = (port + 2) & 3;
    }
    uint64_t full_before = core.counters.denials[DENY_TABLE_FULL];
    driver.drain();
    for (auto& fresh : opening) {
      opened++;
      if (core.is_live(ConnKey{fresh.tenant, fresh.tuple})) {
        live.push_back(fresh);
        admitted++;
      }
    }
    table_full += core.counters.denials[DENY_TABLE_FULL] - full_before;
    if ((opened & 0x3FFFF) < uint64_t(batch)) core.check_all();
  }
  core.check_all();
  for (int d = 1; d < 9; d++)
    if (d != DENY_TABLE_FULL) other_denials += core.counters.denials[d];
  for (int f = 0; f <= 16; f++)
    if (free_histogram[f] && f < min_free_at_insert) min_free_at_insert = f;

  // bucket loads at the end
  std::vector<uint64_t> load(9, 0);
  for (int b = 0; b < 2 * BUCKETS; b++) {
    int used = 0;
    for (int w = 0; w < WAYS; w++) used += core.entry(b << 3 | w).state != ENTRY_FREE;
    load[used]++;
  }

  std::string body;
  body += "# Model run: connection churn at 32K live entries\n\n";
  body += "The signature table holds two halves of 4,096 buckets with eight ways, and an insert takes the\n"
          "less-loaded of its two candidate buckets. We fill it to 32,768 live TCP connections and then\n"
          "churn it: every round closes 256 random live connections with a FIN and opens 256 new random\n"
          "ones, until a million openers have been admitted. Keys come from 4,096 sources spread over\n"
          "256 tenants, with limits and rates far above the offered load, so the table is the only limit.\n"
          "The bar is no bucket overflow (a table-full denial) in a million churned inserts.\n\n";
  body += "## Result\n\n";
  body += "| Figure | Value |\n|---|---|\n";
  body += format("| Openers offered | %llu |\n", (unsigned long long)opened);
  body += format("| Inserts (admitted openers) | %llu |\n", (unsigned long long)admitted);
  body += format("| Table-full denials | %llu |\n", (unsigned long long)table_full);
  body += format("| Other denials | %llu |\n", (unsigned long long)other_denials);
  body += format("| Live entries at the end | %u |\n", core.live());
  body += format("| Fewest free ways in both candidates, counted when an opener is queued | %d of 16 |\n", min_free_at_insert);
  body += format("| Verify reads per first pass | %.4f |\n",
                 double(core.counters.verify_reads) / double(first_passes));
  body += format("| Failed verifies (false signature matches) | %llu |\n",
                 (unsigned long long)core.counters.verify_failures);
  body += format("| Wall time | %.1f s |\n\n", timer.seconds());
  body += "Bucket loads when the run ends (8,192 buckets):\n\n| Live ways | Buckets |\n|---|---|\n";
  for (int u = 0; u <= 8; u++) body += format("| %d | %llu |\n", u, (unsigned long long)load[u]);
  body += format("\nThe bar is %s: %llu table-full denials in %llu inserts. The model checked its\n"
                 "invariants after every operation and recounted all tables every 2^18 openers and at the end.\n\n",
                 table_full == 0 ? "met" : "missed", (unsigned long long)table_full,
                 (unsigned long long)admitted);
  body += format("Seed %llu for the hash seeds, the keys and the SDRAM latency (20 to 60 core cycles).\n"
                 "Command: `make -C model churn_connections`.\n",
                 (unsigned long long)seed);
  write_record(argc > 1 ? argv[1] : "model_churn_connections.md", "churn_connections", body);
  return table_full == 0 ? 0 : 1;
}
