// Bit-exact model of the admission core, driven by the operations in issue order
#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

#include "cac/formats.hpp"
#include "cac/hash.hpp"

namespace cac {

class Violation : public std::runtime_error {
 public:
  explicit Violation(const std::string& what) : std::runtime_error(what) {}
};

// what one issued operation sends out of the core
struct Outputs {
  bool has_verdict = false;
  Verdict verdict;
  bool has_sdram = false;
  SdramRequest sdram;
  bool has_denial = false;
  DenialRecord denial;
  bool has_host = false;
  HostResult host;

  // hints for a driver, never compared with the RTL
  bool restart = false;    // stale second pass, to be issued again as a first pass
  bool scan_more = false;  // the bucket holds further entries to read
  int scan_read_way = -1;
};

struct SigEntry {
  int state = ENTRY_FREE;
  int age = 0;
  int signature = 0;
};

struct SourceEntry {
  bool valid = false;
  uint32_t quotient = 0;
  uint32_t sessions = 0;
  uint32_t tokens = 0;
  uint32_t stamp = 0;
};

struct TenantCounters {
  uint64_t admitted = 0;
  uint64_t denied = 0;
  uint64_t expired = 0;
};

enum PendingKind { PENDING_LOOKUP, PENDING_DELETE, PENDING_EXPIRY, PENDING_FLUSH };

struct Pending {
  bool busy = false;
  int kind = PENDING_LOOKUP;
  Descriptor descriptor;
  ConnKey key;
  bool reading = false;
  int slot = 0;
  bool stale = false;
  uint32_t failed = 0;  // bit k: candidate k, half A ways 0..7 then half B ways 0..7
  bool verdict_sent = false;
  bool restart_due = false;
  bool expected_known = false;
  KeyRecord expected;  // SDRAM image when the read was issued
  int flush_tenant = 0;
};

// event totals for runs and tests
struct CoreCounters {
  uint64_t operations = 0;
  uint64_t first_passes = 0;
  uint64_t restarts = 0;
  uint64_t second_passes = 0;
  uint64_t verify_reads = 0;
  uint64_t verify_failures = 0;
  uint64_t admissions = 0;
  uint64_t denials[10] = {0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  uint64_t closes = 0;
  uint64_t expiries = 0;
  uint64_t flush_frees = 0;
  uint64_t deletes = 0;
  uint64_t source_inserts = 0;
  uint64_t source_frees_scanner = 0;
  uint64_t source_frees_decrement = 0;
  uint64_t scanner_steps = 0;
  uint64_t tag_reads = 0;
  uint64_t commits = 0;
};

class Core {
 public:
  Core();

  // one operation as reported by the issue trace
  Outputs issue(int kind, int pending, uint32_t tick, const Wide& payload);

  Outputs first_pass(int pending, uint32_t tick, const Descriptor& descriptor);
  Outputs second_pass(int pending, uint32_t tick, const KeyRecord& record);
  Outputs commit(int pending, uint32_t tick, const KeyRecord& record);
  Outputs scanner_step(int pending, uint32_t tick, const ScanStep& step);
  Outputs host(int pending, uint32_t tick, const HostRequest& request);
  Outputs delete_pass(int pending, uint32_t tick, const ConnKey& key);

  // full recount of every invariant, slower than the check after each event
  void check_all();

  // inspection
  const Pending& pending(int index) const { return pending_[index]; }
  int free_pending() const;
  int pending_in_use() const;
  const SigEntry& entry(int slot) const { return table_[slot]; }
  const KeyRecord& sdram(int slot) const { return image_[slot]; }
  bool sdram_written(int slot) const { return written_[slot]; }
  const SourceEntry* find_source(int tenant, uint32_t peer_addr) const;
  const SourceEntry& source_entry(int index) const { return sources_[index]; }
  int source_valid_count() const;
  const TenantConfig& tenant_config(int tenant) const { return config_[tenant]; }
  const TenantState& tenant_state(int tenant) const { return state_[tenant]; }
  const TenantCounters& tenant_counters(int tenant) const { return stats_[tenant]; }
  const Seeds& seeds() const { return seeds_; }
  int lookup_tenant(bool vni, uint32_t id) const;
  bool is_live(const ConnKey& key) const;
  int live_slot(const ConnKey& key) const;
  uint32_t live() const { return live_; }
  bool untracked_forward() const { return untracked_policy_ & 1; }
  uint32_t global_limit() const { return global_limit_; }
  uint32_t scan_gap() const { return scan_gap_; }
  uint32_t age_divider() const { return age_divider_; }
  int flush_tenant() const { return flush_tenant_; }
  uint64_t time_ticks() const { return tick_extended_; }

  // service quota: the pair index of a configured key (else -1) and its class
  int lookup_pair(const PairKey& key, int* quota_class = nullptr) const;
  const ServiceEntry& service_entry(int table, int set) const { return service_map_[table][set]; }
  uint32_t service_count(int pair) const { return service_count_[pair & (PAIRS - 1)]; }
  uint32_t quota(int quota_class) const { return quota_[quota_class & (QUOTA_CLASSES - 1)]; }

  // Overwrites a session count the way a corrupted memory would, so that a test can see
  // the invariant checks fire. Nothing else writes a count from outside.
  void corrupt_service_count(int pair, uint32_t count) { service_count_[pair & (PAIRS - 1)] = count; }

  CoreCounters counters;

  // The core frees a source entry only on the scanner's source walk. Set this to also
  // free it at a decrement that leaves it idle with full tokens.
  bool free_source_on_decrement = false;

  // false collects violations instead of throwing
  bool throw_on_violation = true;
  std::vector<std::string> violations;

  static int candidate_slot(const ConnHash& hash, int candidate);

 private:
  struct KeyWords {
    uint64_t low, high;
    bool operator==(const KeyWords& o) const { return low == o.low && high == o.high; }
  };
  struct KeyWordsHash {
    size_t operator()(const KeyWords& k) const {
      return std::hash<uint64_t>()(k.low * 0x9E3779B97F4A7C15ull ^ k.high);
    }
  };
  static KeyWords words_of(const ConnKey& key);

  void begin(uint32_t tick);
  void finish();
  void fail(const std::string& what);

  Pending& take_pending(int index, int kind);
  void release(int index);
  void continue_pass(int index, Outputs& out);
  void finish_lookup(int index, Outputs& out);
  void act_on_match(int index, const KeyRecord& record, Outputs& out);
  void admit(int index, Outputs& out);
  void send_verdict(Pending& entry, bool forward, Outputs& out);
  void free_entry(int slot, const KeyRecord& record);
  void insert_entry(int index, int slot, int state, int service, Outputs& out);
  void mark_stale(int slot);
  int locate_source(const SourceHash& hash) const;
  void touch_tenant(int tenant);
  void touch_source(uint64_t source);
  void touch_pair(int service);

  Seeds seeds_;
  std::vector<SigEntry> table_;
  std::vector<SourceEntry> sources_;  // {half, set, way}
  MapEntry map_[2][MAP_SETS][2];
  ServiceEntry service_map_[SERVICE_TABLES][SERVICE_SETS];
  std::vector<uint32_t> service_count_;
  uint32_t quota_[QUOTA_CLASSES] = {};
  std::vector<TenantConfig> config_;
  std::vector<TenantState> state_;
  std::vector<TenantCounters> stats_;
  std::vector<KeyRecord> image_;
  std::vector<bool> written_;
  Pending pending_[PENDING_ENTRIES + 1];  // the last one serves passes that hold none

  uint32_t live_ = 0;
  uint32_t untracked_policy_ = 1;
  uint32_t global_limit_ = 32768;
  uint32_t scan_gap_ = 1024;
  uint32_t age_divider_ = 0x3C0C06;
  int flush_tenant_ = 0;

  uint32_t now_ = 0;
  uint32_t last_tick_ = 0;
  uint64_t tick_extended_ = 0;

  // independent bookkeeping for the invariants
  std::vector<bool> shadow_live_;
  std::vector<ConnKey> shadow_key_;
  std::unordered_map<KeyWords, int, KeyWordsHash> live_keys_;
  std::vector<int> shadow_tenant_sessions_;
  std::unordered_map<uint64_t, int> shadow_source_sessions_;
  std::vector<int> shadow_service_;  // service field that the insert wrote, per slot
  std::vector<int> shadow_pair_sessions_;
  std::vector<int> touched_tenants_;
  std::vector<uint64_t> touched_sources_;
  std::vector<int> touched_pairs_;
};

// verdict of a frame that the core does not track
bool untracked_forward(int cause, bool policy_forward);

// TCP opener rule, whatever FIN is
bool tcp_opener(const Descriptor& d);

}  // namespace cac
