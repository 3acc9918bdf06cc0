// Two distinct live sources must never share a source entry
#include <map>
#include <unordered_map>
#include <vector>

#include "record.hpp"

using namespace runs;

int main(int argc, char** argv) {
  const uint64_t seed = 1;
  const int tenants = 1024;
  const int live_sources = 8192;
  const int rounds = 20;

  Timer timer;
  Core core;
  seed_tables(core, seed);
  int map_draws = map_tenants(core, tenants, wide_open());
  DriverConfig config;
  config.seed = seed;
  Driver driver(core, config);
  std::mt19937_64 random(seed);

  // A third of the sources are random, a third are consecutive addresses of one tenant,
  // and a third are a few addresses seen in every tenant.
  uint32_t next_peer = 0x0A000000;
  int shared_address = 0;
  auto new_source = [&](int kind) -> std::pair<int, uint32_t> {
    if (kind == 0) return {int(random() % tenants), uint32_t(random())};
    if (kind == 1) return {7, next_peer++};
    int index = shared_address++;
    return {index % tenants, 0xC0A80000u + uint32_t(index / tenants)};
  };

  struct Flow {
    int tenant;
    Tuple tuple;
  };
  std::vector<Flow> flows;
  uint64_t distinct = 0, shared_entries = 0, wrong_counts = 0, missing = 0;
  int kind = 0;

  auto open_flows = [&](int count) {
    std::vector<Flow> fresh;
    for (int i = 0; i < count; i++) {
      auto source = new_source(kind);
      kind = (kind + 1) % 3;
      Flow f;
      f.tenant = source.first;
      f.tuple.tcp = false;
      f.tuple.peer_addr = source.second;
      f.tuple.local_addr = 0x0B000001;
      f.tuple.peer_port = 4000;
      f.tuple.local_port = 53;
      fresh.push_back(f);
      driver.push_descriptor(driver.cycle() + i, opener(false, 0, 100 + f.tenant, f.tuple));
    }
    driver.drain();
    for (auto& f : fresh)
      if (core.is_live(ConnKey{f.tenant, f.tuple})) flows.push_back(f), distinct++;
  };

  // every live source finds its own entry, which decodes back to it alone
  auto audit = [&]() {
    std::map<const SourceEntry*, uint64_t> owner;
    std::unordered_map<uint64_t, int> sessions;
    for (auto& f : flows) sessions[uint64_t(f.tenant) << 32 | f.tuple.peer_addr]++;
    for (auto& s : sessions) {
      int tenant = int(s.first >> 32);
      uint32_t peer = uint32_t(s.first);
      const SourceEntry* entry = core.find_source(tenant, peer);
      if (!entry) {
        missing++;
        continue;
      }
      auto it = owner.find(entry);
      if (it != owner.end() && it->second != s.first) shared_entries++;
      owner[entry] = s.first;
      if (int(entry->sessions) != s.second) wrong_counts++;
    }
    core.check_all();
  };

  open_flows(live_sources);
  audit();
  for (int round = 0; round < rounds; round++) {
    // the host deletes half the flows, whose sources then idle out, and new sources arrive
    int remove = int(flows.size()) / 2;
    for (int i = 0; i < remove; i++) {
      size_t pick = random() % flows.size();
      driver.push_host(driver.cycle(), host_delete(ConnKey{flows[pick].tenant, flows[pick].tuple}));
      flows[pick] = flows.back();
      flows.pop_back();
    }
    driver.drain();
    driver.run_until(driver.cycle() + 30000000);  // a scanner walk frees the idle sources
    open_flows(live_sources - int(flows.size()));
    audit();
  }

  // untagged baseline: the same sources hashed into 8,192 slots without a tag
  std::unordered_map<uint32_t, int> slot_users;
  for (auto& f : flows) slot_users[uint32_t(core.seeds().feistel(uint64_t(f.tenant) << 32 | f.tuple.peer_addr) & 0x1FFF)]++;
  int merged = 0;
  for (auto& f : flows)
    if (slot_users[uint32_t(core.seeds().feistel(uint64_t(f.tenant) << 32 | f.tuple.peer_addr) & 0x1FFF)] > 1) merged++;

  std::string body;
  body += "# Model run: source sharing\n\n";
  body += "A source is a tenant and peer address pair. Its entry stores the quotient of a keyed bijective\n"
          "hash, so the half, set and quotient of an entry name exactly one source, and two live sources\n"
          "must never share one. The run checks this directly.\n\n"
          "We keep 8,192 live sources, each holding one UDP flow. A third are random pairs, a third are\n"
          "consecutive addresses of one tenant, and a third are a few addresses repeated in every one of\n"
          "1,024 tenants. Each of 20 rounds deletes half the flows through host deletes, lets the scanner's\n"
          "source walk free the idle sources, and opens new sources back to 8,192. After every round each\n"
          "live source must find an entry, no entry may be found by two sources, each entry's session count\n"
          "must equal its source's flows, and a full recount of the tables must agree.\n\n";
  body += "## Result\n\n| Figure | Value |\n|---|---|\n";
  body += format("| Distinct sources admitted | %llu |\n", (unsigned long long)distinct);
  body += format("| Live sources at the end | %zu |\n", flows.size());
  body += format("| Entries shared by two live sources | %llu |\n", (unsigned long long)shared_entries);
  body += format("| Live sources without an entry | %llu |\n", (unsigned long long)missing);
  body += format("| Entries with a wrong session count | %llu |\n", (unsigned long long)wrong_counts);
  body += format("| Source-full denials | %llu |\n", (unsigned long long)core.counters.denials[DENY_SOURCE_FULL]);
  body += format("| Untagged 8,192-slot baseline, sources sharing a slot | %d of %zu (%.0f%%) |\n", merged,
                 flows.size(), 100.0 * merged / double(flows.size()));
  body += format("| Map seeds drawn to place 1,024 tenants | %d |\n", map_draws);
  body += format("| Wall time | %.1f s |\n\n", timer.seconds());
  bool pass = shared_entries == 0 && missing == 0 && wrong_counts == 0;
  body += format("The result is %s. The baseline row shows what untagged hashed slots would have merged\n"
                 "for the same final set of sources.\n\n"
                 "The first map seed could not place VLAN IDs 100 to 1,123 at all: its table 1 set hash has\n"
                 "rank 7 over those IDs, so they fall into only 128 sets. Host software must check that every\n"
                 "selector finds a place and draw a new map seed when one does not.\n\n",
                 pass ? "as required, no entry was shared" : "a failure");
  body += format("Seed %llu for the hash seeds, the sources and the SDRAM latency (20 to 60 core cycles).\n"
                 "Command: `make -C model source_sharing`.\n",
                 (unsigned long long)seed);
  write_record(argc > 1 ? argv[1] : "model_source_sharing.md", "source_sharing", body);
  return pass ? 0 : 1;
}
