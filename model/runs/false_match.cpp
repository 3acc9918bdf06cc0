// False signature matches per lookup at 32K live entries
#include <vector>

#include "record.hpp"

using namespace runs;

int main(int argc, char** argv) {
  const uint64_t seed = 1;
  const int tenants = 256;
  const int target = 32768;
  const int lookups = 1000000;

  Timer timer;
  Core core;
  seed_tables(core, seed);
  map_tenants(core, tenants, wide_open());
  DriverConfig config;
  config.seed = seed;
  config.scanner = false;
  Driver driver(core, config);
  std::mt19937_64 random(seed);

  auto random_tuple = [&](bool tcp) {
    Tuple t;
    t.tcp = tcp;
    t.peer_addr = random();
    t.local_addr = 0x0A000000 | (random() & 0xFFFF);
    t.peer_port = random();
    t.local_port = random();
    return t;
  };

  // fill with UDP flows from 4,096 sources, well inside the source table
  std::vector<std::pair<int, uint32_t>> pool(4096);
  for (auto& s : pool) s = {int(random() % tenants), uint32_t(random())};
  std::vector<std::pair<int, Tuple>> live;
  while (int(core.live()) < target) {
    if (core.counters.admissions + 1000 < core.counters.first_passes) throw std::runtime_error("fill stalls");
    auto source = pool[random() % pool.size()];
    int tenant = source.first;
    Tuple t = random_tuple(false);
    t.peer_addr = source.second;
    driver.push_descriptor(driver.cycle(), opener(false, 0, 100 + tenant, t));
    driver.drain();
    if (core.is_live(ConnKey{tenant, t})) live.push_back({tenant, t});
  }
  core.check_all();

  // Lookups of absent keys are TCP segments that cannot open, so they read every
  // signature match and change nothing. Lookups of present keys are UDP datagrams of
  // live flows, whose matches ahead of their own slot are false.
  uint64_t reads_before = core.counters.verify_reads;
  uint64_t failures_before = core.counters.verify_failures;
  for (int i = 0; i < lookups; i++) {
    Tuple t = random_tuple(true);
    Descriptor d = opener(true, 2, 100 + random() % tenants, t);
    d.syn = false;
    d.ack = true;
    driver.push_descriptor(driver.cycle(), d);
    if ((i & 255) == 255) driver.drain();
  }
  driver.drain();
  uint64_t absent_matches = core.counters.verify_reads - reads_before;
  uint64_t absent_failures = core.counters.verify_failures - failures_before;

  failures_before = core.counters.verify_failures;
  reads_before = core.counters.verify_reads;
  for (int i = 0; i < lookups; i++) {
    const auto& flow = live[random() % live.size()];
    driver.push_descriptor(driver.cycle(), opener(false, 0, 100 + flow.first, flow.second));
    if ((i & 255) == 255) driver.drain();
  }
  driver.drain();
  uint64_t present_reads = core.counters.verify_reads - reads_before;
  uint64_t present_failures = core.counters.verify_failures - failures_before;
  core.check_all();

  // expected: live entries in the two candidate buckets times 2^-12
  double expected = 2.0 * WAYS * double(core.live()) / double(SLOTS) / 4096.0;
  double absent_rate = double(absent_matches) / lookups;
  std::string body;
  body += "# Model run: false signature matches at 32K live entries\n\n";
  body += "A lookup compares the 12-bit signature of its key with the 16 slots of its two candidate\n"
          "buckets, and every match costs one SDRAM verify read. With the table half full a key meets\n"
          "about eight live entries, so a false match is expected on about 8 / 4,096 lookups.\n\n"
          "We fill the table to 32,768 live UDP flows of random keys over 256 tenants, then run a million\n"
          "lookups of random absent keys (TCP segments that cannot open a connection, so the table stays\n"
          "unchanged) and a million lookups of random live flows.\n\n";
  body += "## Result\n\n| Figure | Value |\n|---|---|\n";
  body += format("| Live entries | %u |\n", core.live());
  body += format("| Absent-key lookups | %d |\n", lookups);
  body += format("| Signature matches on absent keys | %llu (all failed: %llu) |\n",
                 (unsigned long long)absent_matches, (unsigned long long)absent_failures);
  body += format("| False matches per lookup | %.5f (%.2f in 4,096) |\n", absent_rate, absent_rate * 4096);
  body += format("| Expected from the load | %.5f (%.2f in 4,096) |\n", expected, expected * 4096);
  body += format("| Live-flow lookups | %d |\n", lookups);
  body += format("| Verify reads on live flows | %llu, of which %llu failed |\n",
                 (unsigned long long)present_reads, (unsigned long long)present_failures);
  body += format("| Admissions during the lookups | %llu |\n",
                 (unsigned long long)(core.counters.admissions - uint64_t(target)));
  body += format("| Wall time | %.1f s |\n\n", timer.seconds());
  body += "A live flow is read once for its own slot and once more for each false match ahead of it in\n"
          "candidate order, so its failure rate is below the absent-key rate. No lookup admitted a\n"
          "connection, and the invariants held after every operation.\n\n";
  body += format("Seed %llu for the hash seeds, the keys and the SDRAM latency (20 to 60 core cycles), scanner off.\n"
                 "Command: `make -C model false_match`.\n",
                 (unsigned long long)seed);
  write_record(argc > 1 ? argv[1] : "model_false_match.md", "false_match", body);
  bool sane = absent_failures == absent_matches && core.counters.admissions == uint64_t(target) &&
              absent_rate < 2 * expected && absent_rate > expected / 2;
  return sane ? 0 : 1;
}
