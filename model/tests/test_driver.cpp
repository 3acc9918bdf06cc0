// Traffic through the stand-alone driver
#include <map>
#include <random>

#include "bench.hpp"
#include "cac/driver.hpp"
#include "check.hpp"

using namespace bench;

// one walk without expiries at SCAN_GAP 2, a step every three cycles
static const uint64_t WALK_CYCLES = (2 * BUCKETS + SOURCE_ENTRIES + TENANTS) * 3;

// every descriptor gets one verdict, and the invariants hold after mixed traffic
TEST(driver_mixed_traffic) {
  Bench b;
  for (int t = 0; t < 8; t++) {
    TenantConfig c = open_config();
    c.session_limit = 40;
    c.source_session_limit = 6;
    b.tenant(t, c, 100 + t);
  }
  DriverConfig config;
  config.seed = 5;
  Driver driver(b.core, config);
  driver.set_cycle(uint64_t(b.tick) << 14);

  std::mt19937_64 random(9);
  std::map<std::pair<int, int>, int> verdicts;
  driver.on_verdict = [&](const Descriptor&, const Verdict& v, uint64_t, uint64_t) {
    verdicts[{v.port, v.seq}]++;
  };
  int seq[4] = {0, 0, 0, 0};
  int sent = 0;
  uint64_t start = driver.cycle();
  for (int i = 0; i < 3000; i++) {
    int port = random() & 3;
    bool tcp = random() & 1;
    Descriptor d = frame(tcp, port, seq[port]++ & 127, 100 + random() % 4, 0x40000000 + random() % 16,
                         0x0A000001, 1000 + random() % 4, 80);
    int kind = random() % 4;
    if (tcp) {
      d.syn = kind == 0;
      d.ack = kind != 0;
      d.fin = kind == 2;
      d.rst = kind == 3 && (random() & 1);
    }
    driver.push_descriptor(start + i * 3, d);
    sent++;
    if ((i & 127) == 127) {
      driver.drain();
      CHECK_EQ(int(verdicts.size()), std::min(sent, 512));
      verdicts.clear();
      sent = 0;
    }
  }
  driver.drain();
  b.core.check_all();
  CHECK(b.core.counters.admissions > 100);
  CHECK(b.core.counters.closes > 20);
  CHECK(b.core.counters.denials[DENY_SOURCE_SESSIONS] + b.core.counters.denials[DENY_TENANT_SESSIONS] > 0);
}

// a stalled SDRAM fills the pending table, and the first passes wait until it drains
TEST(driver_stalled_sdram_fills_pending_table) {
  Bench b;
  b.tenant(1, open_config(), 100);
  Driver driver(b.core, DriverConfig());
  driver.set_cycle(uint64_t(b.tick) << 14);
  for (int i = 0; i < 40; i++) b.lookup(0, udp(0, i, 100, 0x41000000 + i));
  driver.hold_responses(true);
  int verdicts = 0;
  driver.on_verdict = [&](const Descriptor&, const Verdict&, uint64_t, uint64_t) { verdicts++; };
  for (int i = 0; i < 40; i++) driver.push_descriptor(driver.cycle(), udp(0, 40 + i, 100, 0x41000000 + i));
  driver.run_until(driver.cycle() + 2000);
  CHECK_EQ(b.core.pending_in_use(), 32);
  CHECK_EQ(verdicts, 0);
  driver.hold_responses(false);
  driver.drain();
  CHECK_EQ(verdicts, 40);
  CHECK_EQ(b.core.pending_in_use(), 0);
  CHECK_EQ(b.core.counters.admissions, 40u);
}

// ages advance once a walk at divider 1, so an idle flow expires within 16 walks
TEST(driver_scanner_expires_and_frees_sources) {
  Bench b;
  TenantConfig c = open_config();
  c.source_rate = 1 << 12;
  b.tenant(1, c, 100);
  b.host(host_global_write(REG_SCAN_GAP, 2));
  b.host(host_global_write(REG_AGE_DIVIDER, 0x010101));
  Driver driver(b.core, DriverConfig());
  driver.set_cycle(uint64_t(b.tick) << 14);
  for (int i = 0; i < 20; i++) driver.push_descriptor(driver.cycle() + i, udp(0, i, 100, 0x42000000 + i));
  driver.run_until(driver.cycle() + WALK_CYCLES * 13);
  CHECK_EQ(b.core.live(), 20u);
  driver.run_until(driver.cycle() + WALK_CYCLES * 4);
  CHECK_EQ(b.core.live(), 0u);
  CHECK_EQ(b.core.counters.expiries, 20u);
  CHECK_EQ(b.core.tenant_counters(1).expired, 20u);
  driver.run_until(driver.cycle() + WALK_CYCLES * 2);
  CHECK_EQ(b.core.source_valid_count(), 0);
  b.core.check_all();
}

TEST(driver_flush_walk) {
  Bench b;
  b.tenant(1, open_config(), 100);
  b.tenant(2, open_config(), 101);
  b.host(host_global_write(REG_SCAN_GAP, 2));
  Driver driver(b.core, DriverConfig());
  driver.set_cycle(uint64_t(b.tick) << 14);
  for (int i = 0; i < 50; i++) driver.push_descriptor(driver.cycle() + i, udp(0, i, 100 + (i & 1), 0x43000000 + i));
  driver.drain();
  CHECK_EQ(b.core.live(), 50u);
  driver.push_host(driver.cycle(), host_flush(1));
  driver.run_until(driver.cycle() + WALK_CYCLES * 3);
  CHECK(!driver.flush_running());
  CHECK_EQ(b.core.live(), 25u);
  CHECK_EQ(b.core.tenant_state(1).sessions, 0u);
  CHECK_EQ(b.core.tenant_state(2).sessions, 25u);
  CHECK_EQ(b.core.counters.flush_frees, 25u);
}

// a due step goes ahead of host operations, so a stream of them moves no step
TEST(driver_scanner_ahead_of_host_operations) {
  Bench b;
  b.host(host_global_write(REG_SCAN_GAP, 10));
  Driver driver(b.core, DriverConfig());
  driver.set_cycle(uint64_t(b.tick) << 14);
  std::vector<uint64_t> steps;
  int host_results = 0;
  driver.on_issue = [&](const IssueRecord& r) {
    if (r.kind == ISSUE_SCANNER) steps.push_back(r.cycle);
  };
  driver.on_host_result = [&](const HostRequest&, const HostResult&) { host_results++; };
  driver.run_until(driver.cycle() + 100);
  uint64_t start = driver.cycle();
  for (int i = 0; i < 2000; i++) driver.push_host(start, host_snapshot(i & 1023));
  driver.run_until(start + 2200);
  CHECK_EQ(host_results, 2000);
  CHECK(steps.size() > 200);
  for (size_t i = 1; i < steps.size(); i++) CHECK_EQ(steps[i] - steps[i - 1], 11u);
}

// A bucket step blocked by a full pending table becomes overdue and takes the first free
// entry, ahead of the returned reads still waiting.
TEST(driver_overdue_step_ahead_of_returned_reads) {
  Bench b;
  b.tenant(1, open_config(), 100);
  b.host(host_global_write(REG_SCAN_GAP, 10));
  Driver driver(b.core, DriverConfig());
  driver.set_cycle(uint64_t(b.tick) << 14);
  for (int i = 0; i < 32; i++) b.lookup(0, udp(0, i, 100, 0x44000000 + i));
  driver.hold_responses(true);
  for (int i = 0; i < 32; i++) driver.push_descriptor(driver.cycle(), udp(0, 32 + i, 100, 0x44000000 + i));
  driver.run_until(driver.cycle() + 500);
  CHECK_EQ(b.core.pending_in_use(), 32);

  std::vector<int> kinds;
  driver.on_issue = [&](const IssueRecord& r) { kinds.push_back(r.kind); };
  driver.hold_responses(false);
  driver.drain();
  CHECK(kinds.size() >= 33);
  CHECK_EQ(kinds[0], int(ISSUE_SECOND_PASS));
  CHECK_EQ(kinds[1], int(ISSUE_SCANNER));
  for (int i = 2; i < 33; i++) CHECK_EQ(kinds[i], int(ISSUE_SECOND_PASS));
  CHECK_EQ(b.core.counters.admissions, 32u);
}
