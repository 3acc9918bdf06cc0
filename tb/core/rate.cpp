// Rate runs of the core: one flow both ways on a link, and four ports of mixed traffic with a flush
#include <algorithm>
#include <cstdio>

#include "bench.hpp"
#include "flows.hpp"

namespace tb {

namespace {

const double CYCLE_NS = 1000.0 / 75.0;
const double FRAME_NS = 672.0;  // 64-byte frame with preamble and gap

// Added latency terms of the budgets chapter outside the core: header in, parser output,
// descriptor crossing, verdict crossing, verdict store and transmit start
const double BUDGET_NS = 4000.0 - 1584.0 - 16.0 - 40.0 - 37.0 - 32.0;
const double BUDGET_SHORT_NS = 4000.0 - 576.0 - 16.0 - 40.0 - 37.0 - 32.0;

double ns(uint64_t cycles) { return double(cycles) * CYCLE_NS; }

}  // namespace

// Refresh stalls hold every response for 1.2 us out of each 7.8 us.
bool Bench::in_refresh() const { return cycle_ % refresh_period_ < refresh_stall_; }

void Bench::rate_setup(int tenants) {
  std::mt19937 seeds(5);
  for (int i = 0; i < 13; i++) host(host_seed_write(i, seeds()));
  for (int t = 1; t <= tenants; t++) {
    map_tenant(t, 100 + t);
    TenantConfig c;
    c.enabled = true;
    c.rate = (1 << 18) - 1;
    c.burst = 1 << 19;
    c.session_limit = 65535;
    c.source_rate = 1 << 17;
    c.source_burst = 4095;
    c.source_session_limit = 8191;
    host(host_config_write(t, c));
    TenantState state;
    state.tokens = c.burst;
    state.stamp = tick();
    host(host_state_write(t, state));
  }

  // controller latency, uniform 60 to 534 ns (the worst paced read of the SDRAM chapter),
  // plus 40 ns request and 50 ns response crossing
  sdram_mode_ = SDRAM_RATE;
  latency_ns_min_ = 60 + 90;
  latency_ns_max_ = 534 + 90;
  refresh_period_ = uint64_t(7800 / CYCLE_NS);
  refresh_stall_ = uint64_t(1200 / CYCLE_NS);
}

// Pairs of every tenant, side and protocol on consecutive ports from each base, placed by the
// model's routine. Class c has a quota of c + 2, so the low classes deny now and then.
void Bench::rate_pair_setup(int tenants, uint16_t network_base, uint16_t host_base) {
  int ports = rate_pairs / (tenants * 4);
  if (ports < 1 || ports * tenants * 4 != rate_pairs)
    throw std::runtime_error("pairs must be a multiple of four a tenant");
  for (int c = 0; c < QUOTA_CLASSES; c++) host(host_quota_write(c, uint32_t(c + 2)));
  int index = 0;
  for (int t = 1; t <= tenants; t++)
    for (int side = 0; side < 2; side++)
      for (int tcp = 0; tcp < 2; tcp++)
        for (int i = 0; i < ports; i++) {
          PairKey key;
          key.tenant = t;
          key.side = side;
          key.tcp = tcp;
          key.port = uint16_t((side ? host_base : network_base) + i);
          place(place_.add(key.pack(), index, index % QUOTA_CLASSES), "rate pair");
          pairs_used_.insert(index++);
        }
}

// One UDP flow in both directions of link A, a 64-byte frame every 672 ns on each port,
// the host side 336 ns behind the network side.
void Bench::rate_link(double duration_us, FILE* record) {
  rate_setup(1);
  if (rate_pairs) rate_pair_setup(1, 4791, 5001);
  Descriptor d;
  d.cls = CLASS_UDP;
  d.final_fcs = true;
  d.sel_id = 101;
  d.tuple.peer_addr = 0xC6336401;
  d.tuple.local_addr = 0x0A000001;
  d.tuple.peer_port = 5001;
  d.tuple.local_port = 4791;

  uint64_t start = cycle_, frames = 0, pending_total = 0, pending_full = 0, cycles = 0;
  uint64_t reads_before = rtl_reads_;
  double next[2] = {0, FRAME_NS / 2};
  std::vector<uint64_t> pending_histogram(PENDING_ENTRIES + 2);
  measure_latency_ = true;
  recording_ = false;
  while (ns(cycle_ - start) < duration_us * 1000) {
    double now = ns(cycle_ - start);
    for (int p = 0; p < 2; p++)
      while (next[p] <= now) {
        if (fifo_[p].size() + 2 > size_t(DESCRIPTOR_FIFO_DEPTH)) fifo_overflows_++;
        else push(p, d), frames++;
        next[p] += FRAME_NS;
      }
    step();
    int pending = model_.pending_in_use();
    pending_histogram[pending]++;
    pending_total += pending;
    pending_full += pending == PENDING_ENTRIES;
    cycles++;
    if (errors_) break;
  }
  idle();
  measure_latency_ = false;
  uint64_t reads = rtl_reads_ - reads_before;

  double worst = ns(latency_.worst), worst_total = ns(frame_worst_);
  char text[2000];
  snprintf(text, sizeof text,
           "link run: %.0f us, %d pairs, %llu frames on ports 0 and 1, %llu verify reads (%.4f a frame after the first), "
           "%llu admitted, %llu restarts, %llu verify failures\n"
           "pending entries: mean %.2f, max %d, cycles full %llu\n"
           "verdict latency from FIFO read: mean %.0f ns, 99.9%% %.0f ns, max %.0f ns\n"
           "descriptor FIFO: wait max %.0f ns, peak %zu and %zu of %d, overflows %llu\n"
           "response to second pass: max %llu cycles, scanner steps issued while one waited %llu, slots without "
           "an issue while one waited %llu\n"
           "budget: %.0f ns for the deepest header, %.0f ns for a 64-byte frame; FIFO wait plus verdict latency "
           "of one frame at most %.0f ns (the worst wait and the worst latency, of different frames, add to "
           "%.0f ns)\n",
           duration_us, rate_pairs, (unsigned long long)frames, (unsigned long long)reads,
           frames > 1 ? double(reads) / double(frames - 1) : 0.0, (unsigned long long)model_.counters.admissions,
           (unsigned long long)model_.counters.restarts, (unsigned long long)model_.counters.verify_failures,
           cycles ? double(pending_total) / double(cycles) : 0.0, max_pending_, (unsigned long long)pending_full,
           latency_.count ? ns(latency_.total) / double(latency_.count) : 0.0, ns(latency_.percentile(0.999)), worst,
           ns(fifo_wait_worst_), fifo_peak_[0], fifo_peak_[1], DESCRIPTOR_FIFO_DEPTH,
           (unsigned long long)fifo_overflows_, (unsigned long long)response_wait_worst_,
           (unsigned long long)overtaken_[ISSUE_SCANNER], (unsigned long long)idle_waiting_, BUDGET_NS,
           BUDGET_SHORT_NS, worst_total, ns(fifo_wait_worst_ + latency_.worst));
  printf("%s", text);
  if (record) fprintf(record, "%s", text);
  std::string histogram = "pending histogram (entries: cycles):";
  for (size_t i = 0; i < pending_histogram.size(); i++)
    if (pending_histogram[i]) histogram += " " + std::to_string(i) + ":" + std::to_string(pending_histogram[i]);
  printf("%s\n", histogram.c_str());
  if (record) fprintf(record, "%s\n", histogram.c_str());

  if (frames < 2 || latency_.count != frames) error("%llu verdicts for %llu frames", (unsigned long long)latency_.count,
                                                    (unsigned long long)frames);
  if (reads != frames - 1) error("%llu verify reads for %llu frames, not one a frame after the first",
                                 (unsigned long long)reads, (unsigned long long)frames);
  if (model_.counters.restarts) error("%llu restarts", (unsigned long long)model_.counters.restarts);
  if (worst_total > BUDGET_NS) error("latency %.0f ns of one frame over the %.0f ns budget", worst_total, BUDGET_NS);
  if (fifo_overflows_) error("%llu descriptor FIFO overflows", (unsigned long long)fifo_overflows_);
}

// All four ports at 1.488 Mpps of mixed openers and established traffic of eight tenants,
// with tenant 3 disabled and flushed when 30% of the run has passed.
void Bench::rate_mixed(double duration_us, int scan_gap, FILE* record) {
  const int tenants = 8, flushed = 3;
  rate_setup(tenants);
  host(host_global_write(REG_SCAN_GAP, uint32_t(scan_gap)));
  const uint16_t network_base = 8000, host_base = 9000;
  int pair_ports = rate_pairs ? rate_pairs / (tenants * 4) : 0;
  if (rate_pairs) rate_pair_setup(tenants, network_base, host_base);

  std::vector<RateFlow> flows;
  std::mt19937_64 traffic(3);
  auto new_flow = [&]() {
    RateFlow f = random_flow(traffic, tenants);
    // with pairs, every opener names a pair on the side it arrives on
    if (pair_ports) {
      f.tuple.local_port = uint16_t(network_base + traffic() % pair_ports);
      f.tuple.peer_port = uint16_t(host_base + traffic() % pair_ports);
    }
    return f;
  };

  uint64_t start = cycle_, frames = 0, openers = 0, fins = 0, pending_total = 0, pending_full = 0, cycles = 0;
  uint64_t flush_started = 0, flush_ended = 0, reads_before = rtl_reads_;
  bool flush_sent = false;
  double next[4];
  for (int p = 0; p < 4; p++) next[p] = p * FRAME_NS / 4;
  std::vector<uint64_t> pending_histogram(PENDING_ENTRIES + 2);
  uint32_t live_peak = 0;
  measure_latency_ = true;
  while (ns(cycle_ - start) < duration_us * 1000) {
    double now = ns(cycle_ - start);
    for (int p = 0; p < 4; p++)
      while (next[p] <= now) {
        next[p] += FRAME_NS;
        Descriptor d;
        d.final_fcs = true;
        unsigned pick = unsigned(traffic() % 100);
        RateFlow f;
        if (pick < 10 || flows.empty()) {
          f = new_flow();
          flows.push_back(f);
          if (flows.size() > 20000) {
            size_t victim = traffic() % flows.size();
            flows[victim] = flows.back();
            flows.pop_back();
          }
          d.syn = f.tuple.tcp;
          openers++;
        } else {
          size_t index = traffic() % flows.size();
          f = flows[index];
          fins += next_frame(flows, index, pick >= 95, d);
        }
        describe(f, d);
        if (fifo_[p].size() + 2 > size_t(DESCRIPTOR_FIFO_DEPTH)) fifo_overflows_++;
        else push(p, d), frames++;
      }

    // disable the tenant, then flush it, without stopping the traffic
    if (!flush_sent && now >= duration_us * 300) {
      TenantConfig c = model_.tenant_config(flushed);
      c.enabled = false;
      host_queue_.push_back(host_config_write(flushed, c));
      host_queue_labels_.push_back(-1);
      host_queue_.push_back(host_flush(flushed));
      host_queue_labels_.push_back(-1);
      flush_sent = true;
    }
    step();
    if (top_->flush_running && !flush_started) flush_started = cycle_;
    if (flush_started && !flush_ended && !top_->flush_running) flush_ended = cycle_;
    int pending = model_.pending_in_use();
    pending_histogram[pending]++;
    pending_total += pending;
    pending_full += pending == PENDING_ENTRIES;
    live_peak = std::max(live_peak, model_.live());
    cycles++;
    if (errors_) break;
  }
  idle();
  measure_latency_ = false;

  char text[3000];
  snprintf(text, sizeof text,
           "mixed run: %.0f us, SCAN_GAP %d, %d pairs, %llu frames (%llu openers, %llu FINs), %llu admitted, %llu "
           "denied (%llu tenant disabled, %llu service quota), %llu verify reads, %llu restarts, live peak %u, live at "
           "end %u\n"
           "flush: started %.3f ms, ended %.3f ms, walk steps from %.3f to %.3f ms, %llu entries freed, tenant %d "
           "sessions at end %u\n"
           "pending entries: mean %.2f, max %d, cycles full %llu; response to second pass max %llu cycles "
           "(at %.3f ms)\n"
           "issued while a returned read waited: first passes %llu, scanner steps %llu, host %llu, deletes %llu; "
           "slots without an issue while one waited %llu\n"
           "descriptor FIFO peaks %zu %zu %zu %zu of %d, overflows %llu, wait max %.0f ns\n"
           "verdict latency from FIFO read: mean %.0f ns, 99.9%% %.0f ns, max %.0f ns; FIFO wait plus verdict "
           "latency of one frame at most %.0f ns; scanner steps %llu\n",
           duration_us, scan_gap, rate_pairs, (unsigned long long)frames, (unsigned long long)openers,
           (unsigned long long)fins, (unsigned long long)model_.counters.admissions,
           (unsigned long long)(model_.counters.denials[1] + model_.counters.denials[2] + model_.counters.denials[3] +
                                model_.counters.denials[4] + model_.counters.denials[5] + model_.counters.denials[6] +
                                model_.counters.denials[7] + model_.counters.denials[8] + model_.counters.denials[9]),
           (unsigned long long)model_.counters.denials[1], (unsigned long long)model_.counters.denials[9],
           (unsigned long long)(rtl_reads_ - reads_before),
           (unsigned long long)model_.counters.restarts, live_peak, model_.live(),
           flush_started ? ns(flush_started - start) / 1e6 : -1.0, flush_ended ? ns(flush_ended - start) / 1e6 : -1.0,
           flush_step_first_ ? ns(flush_step_first_ - start) / 1e6 : -1.0,
           flush_step_last_ ? ns(flush_step_last_ - start) / 1e6 : -1.0,
           (unsigned long long)model_.counters.flush_frees, flushed, model_.tenant_state(flushed).sessions,
           cycles ? double(pending_total) / double(cycles) : 0.0, max_pending_, (unsigned long long)pending_full,
           (unsigned long long)response_wait_worst_, ns(response_wait_cycle_ - start) / 1e6,
           (unsigned long long)overtaken_[ISSUE_FIRST_PASS], (unsigned long long)overtaken_[ISSUE_SCANNER],
           (unsigned long long)overtaken_[ISSUE_HOST], (unsigned long long)overtaken_[ISSUE_DELETE],
           (unsigned long long)idle_waiting_, fifo_peak_[0], fifo_peak_[1], fifo_peak_[2], fifo_peak_[3],
           DESCRIPTOR_FIFO_DEPTH, (unsigned long long)fifo_overflows_, ns(fifo_wait_worst_),
           latency_.count ? ns(latency_.total) / double(latency_.count) : 0.0, ns(latency_.percentile(0.999)),
           ns(latency_.worst), ns(frame_worst_), (unsigned long long)model_.counters.scanner_steps);
  printf("%s", text);
  if (record) fprintf(record, "%s", text);

  if (fifo_overflows_) error("%llu descriptor FIFO overflows", (unsigned long long)fifo_overflows_);
  if (!flush_ended) error("the flush did not complete within the run");
  if (model_.tenant_state(flushed).sessions) error("tenant %d keeps %u sessions after its flush", flushed,
                                                   model_.tenant_state(flushed).sessions);
  if (!model_.counters.flush_frees) error("the flush freed no entry");
  // second passes and commits come first at ARB, so only the pipeline drain after a host
  // write may hold one
  uint64_t overtaken = overtaken_[ISSUE_FIRST_PASS] + overtaken_[ISSUE_HOST] + overtaken_[ISSUE_DELETE] +
                       overtaken_[ISSUE_SCANNER];
  if (overtaken) error("%llu operations of lower priority issued while a second pass or commit waited",
                       (unsigned long long)overtaken);
  if (pending_full) error("the pending table was full for %llu cycles", (unsigned long long)pending_full);
  if (latency_.count != frames) error("%llu verdicts for %llu frames", (unsigned long long)latency_.count,
                                      (unsigned long long)frames);
  // every frame of this run is a 64-byte frame
  if (ns(frame_worst_) > BUDGET_SHORT_NS)
    error("latency %.0f ns of one frame over the %.0f ns budget of a 64-byte frame", ns(frame_worst_),
          BUDGET_SHORT_NS);
}

}  // namespace tb
