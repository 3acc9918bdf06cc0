// Core testbench: the core in Verilator, its issue trace into the model, outputs compared in order
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vcore.h"
#include "cac/core.hpp"
#include "cac/service_place.hpp"
#include "schedule.hpp"
#include "verilated.h"

namespace tb {

using namespace cac;

const int RESET_LIMIT = 200000;
const int IDLE_LIMIT = 4000000;
const int DESCRIPTOR_FIFO_DEPTH = 32;

uint32_t address(const std::string& text);
uint64_t number(const std::string& text);

struct Read {
  uint64_t due;
  int tag;
  Wide data;
};

// one planned issue order of frames, checked against the slots they issued in
struct Burst {
  std::vector<std::pair<int, int>> frames;  // port, seq
  std::map<std::pair<int, int>, uint64_t> issued;
  int line;
};

// one traced issue with what the model made of it
struct Issue {
  uint64_t cycle;
  uint64_t slot;
  int kind;
  int pending;
  int tick;
  Wide payload;
  Outputs out;
  uint32_t live_before;
  uint32_t live_after;
  uint64_t source_frees_before;
  uint64_t source_frees_after;
};

// a frame named in a case, for verdicts and held reads
struct NamedFrame {
  int port;
  int seq;
  ConnKey key;
};

// one item of a timed block: presented in cycle A of slot PRESENT of the block, issued in slot ISSUE
struct Timed {
  enum Kind { FRAME, READ, HOST } kind;
  int issue;
  int present;
  int line;
  Descriptor descriptor;
  std::string name;
  int slot = -1;  // READ: the held slot
  HostRequest request;
  bool check_count = false;
  uint32_t count = 0;
  int label = -1;
  int seq = -1;
  int tag = -1;
  bool seen = false;
  uint64_t issued = 0;
};

// SDRAM request accepted but not completed, for cases that complete them one by one
struct HeldRequest {
  bool write;
  int slot;
  int tag;
  Wide data;
};

enum SdramMode {
  SDRAM_RANDOM,  // reads answered after a random latency, writes at once
  SDRAM_HOLD,    // every request waits until the case completes it
  SDRAM_RATE     // measured controller latency, crossings and refresh stalls
};

// an issue since the last scanner step, for the checks of the step's wait
struct Traced {
  int64_t slot;
  int kind;
  bool restart;
  SourceHash source;
};

// scanner steps against the schedule, by walk: buckets, source entries, tenants
struct StepFigures {
  uint64_t count[3] = {0, 0, 0};
  uint64_t total[3] = {0, 0, 0};
  uint64_t worst[3] = {0, 0, 0};
  std::vector<uint64_t> histogram[3];
  uint64_t overdue = 0, redone = 0, seed_held = 0, host_waits = 0;
  // issued while a step was due: returned reads, restarts, host operations, first passes
  uint64_t ahead[4] = {0, 0, 0, 0};
  // empty slots of bucket and tenant waits: host write hold or seed rebuild, pending table full, room taken
  uint64_t held_slots = 0, full_slots = 0, room_slots = 0;
  int64_t worst_slot = -1;
  void add(int walk, uint64_t wait);
  double mean(int walk) const { return count[walk] ? double(total[walk]) / double(count[walk]) : 0.0; }
  uint64_t percentile(int walk, double fraction) const;
};

struct LatencyFigures {
  uint64_t count = 0;
  uint64_t total = 0;
  uint64_t worst = 0;
  std::vector<uint64_t> histogram;  // by core cycle
  void add(uint64_t cycles);
  uint64_t percentile(double fraction) const;
};

class Bench {
 public:
  explicit Bench(const std::string& name);
  ~Bench();

  void run_file(const std::string& path);
  void on_issue(int kind, int pending, int tick, const svBitVecVal* payload);
  int errors() const { return errors_; }
  std::string summary() const;

  // protocol model counterexamples (replay.cpp)
  struct Replay;
  void replay_case(const std::string& path);

  // rate runs (rate.cpp), with this many service pairs configured
  int rate_pairs = 0;
  void rate_link(double duration_us, FILE* record);
  void rate_mixed(double duration_us, int scan_gap, FILE* record);
  void rate_scan(double duration_us, int scan_gap, uint32_t age_divider, FILE* record);  // scan.cpp

  void error(const char* pattern, ...) __attribute__((format(printf, 2, 3)));

  // the scanner's steps checked against the schedule (schedule.cpp)
  bool schedule_checks = false;

  // presents the last operation of a pipeline case, and the frames of every after_free, this
  // many slots late, to see the spacing checks fail
  int skew = 0;

 private:
  void step();
  void step_slot() {
    step();
    step();
  }
  void reset();
  void idle();
  void host(const HostRequest& request);
  void command(std::vector<std::string>& words);
  Descriptor frame(const std::vector<std::string>& words, size_t first, int port);
  void push(int port, Descriptor d);
  void check_bursts();
  bool waiting() const;
  bool frees(int kind, int pending, const Wide& payload, bool source) const;
  void after_free(std::vector<std::string>& words);
  void compare_outputs();
  void schedule_read(const SdramRequest& request);
  bool quiet() const;
  uint32_t tick() const { return uint32_t(cycle_ >> 14) & STAMP_MASK; }

  // Issue slots. The core issues at the end of cycle B of a slot, so every issue falls on a
  // cycle of one parity, learnt from the first issue after reset.
  bool slots_known() const { return b_parity_ >= 0; }
  uint64_t slot_of(uint64_t cycle) const { return (cycle + 1 - uint64_t(b_parity_)) / 2; }
  uint64_t a_cycle(uint64_t slot) const { return 2 * slot + uint64_t(b_parity_) - 1; }
  uint64_t b_cycle(uint64_t slot) const { return 2 * slot + uint64_t(b_parity_); }
  // ARB picks from its descriptor heads, which load two cycles after the FIFO shows a word, so
  // a frame on offer in a slot is pushed in cycle A of the slot before
  uint64_t push_cycle(uint64_t slot) const { return a_cycle(slot - 1); }
  uint64_t source_frees() const {
    return model_.counters.source_frees_decrement + model_.counters.source_frees_scanner;
  }
  int map_tenant(int tenant, uint32_t vlan);

  // protocol case replay (replay.cpp)
  void replay_setup(Replay& r, int fillers);
  void replay_table(Replay& r, const std::vector<std::vector<std::string>>& lines);
  void replay_pipeline(Replay& r, const std::vector<std::vector<std::string>>& lines);
  bool settle(int limit = 4000);
  void admit_key(const ConnKey& key, int expected_slot, const char* what);
  void close_key(const ConnKey& key, const char* what);
  Descriptor descriptor_of(const ConnKey& key, const std::string& packet, uint32_t vlan);
  void place_scanner(Replay& r, uint64_t& step_slot);
  int age_to_commit(int slot);

  // rate runs (rate.cpp)
  bool in_refresh() const;
  void rate_setup(int tenants);
  void rate_pair_setup(int tenants, uint16_t network_base, uint16_t host_base);

  // scanner schedule (schedule.cpp)
  SourceHash source_of(int kind, int pending, const Wide& payload) const;
  void schedule_issue(int kind, int pending, const Wide& payload, uint64_t slot, bool restart);
  std::string explain_wait(const ScanStep& step, int64_t last, int64_t due, int64_t slot, bool& redone);
  void schedule_command(std::vector<std::string>& words);
  void schedule_reset();
  void schedule_cycle();
  std::string schedule_summary() const;

  // service pairs (tb_core.cpp)
  PairKey pair_key(const std::vector<std::string>& words, size_t first);
  void place(const Placement& placement, const char* what);
  Placement move_pair(const PairKey& key, const std::string& table);
  uint32_t service_read(int pair);
  void read_pairs();
  void hold_slot_of(const std::string& name);
  void run_timed();
  void timed_item(const std::vector<std::string>& words);

  std::string name_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vcore> top_;
  Core model_;
  bool model_failed_ = false;
  int errors_ = 0;
  int line_ = 0;
  uint64_t cycle_ = 0;
  int b_parity_ = -1;

  // descriptor FIFOs, and the round robin as the issue trace shows it
  std::deque<Descriptor> fifo_[4];
  std::deque<int> unissued_[4];  // seq of every descriptor in a FIFO or a head
  int seq_[4] = {0, 0, 0, 0};
  int next_port_ = 0;

  // after_free at spacing 1: frames pushed as soon as a free is foreseen
  struct Armed {
    bool on = false;
    bool source = false;
    std::vector<Descriptor> frames;
    uint64_t cycle = 0;  // set once a walk step is foreseen to free
    uint64_t pushed = 0;
    std::string by;
    std::vector<std::pair<int, int>> planned;  // port, seq
  } armed_;
  void fire_armed(const char* by);
  uint64_t source_step_slot_ = 0, source_step_spacing_ = 0;
  size_t fifo_peak_[4] = {0, 0, 0, 0};
  uint64_t fifo_overflows_ = 0;
  uint64_t taken_cycle_[4][128] = {};
  uint64_t arrival_cycle_[4][128] = {};
  uint64_t fifo_wait_worst_ = 0;
  uint64_t frame_worst_ = 0;  // FIFO wait plus verdict latency of one frame

  // host port
  std::deque<HostRequest> host_queue_;
  std::deque<int> host_queue_labels_;
  std::deque<int> host_labels_;  // delete number of each host request sent, or -1
  uint64_t host_sent_ = 0, host_answered_ = 0;
  int map_used_[2][MAP_SETS] = {};

  // SDRAM
  SdramMode sdram_mode_ = SDRAM_RANDOM;
  std::vector<Wide> memory_;
  std::vector<Read> reads_;
  std::deque<HeldRequest> held_;
  bool hold_reads_ = false;             // SDRAM_RANDOM: park reads in parked_ by tag
  std::map<int, Wide> parked_;
  int latency_min_ = 20, latency_max_ = 60;
  int verdict_space_ = 32, request_space_ = 32, log_space_ = 512;
  bool hold_ = false;
  std::mt19937_64 random_;
  uint64_t rtl_reads_ = 0, rtl_writes_ = 0;
  uint64_t refresh_period_ = 585, refresh_stall_ = 90;
  double latency_ns_min_ = 150, latency_ns_max_ = 590;

  // expected outputs, in issue order
  std::deque<Verdict> verdicts_;
  std::deque<SdramRequest> requests_;
  std::deque<DenialRecord> denials_;
  std::deque<HostResult> results_;
  uint64_t compared_[4] = {0, 0, 0, 0};
  uint64_t issues_ = 0;
  int max_pending_ = 0;

  // what the core sent, kept for replays and rate runs
  bool recording_ = false;
  std::vector<Issue> trace_;
  std::map<std::pair<int, int>, int> rtl_verdicts_;  // port, seq: 1 forward, 0 drop
  std::map<std::pair<int, int>, int> rtl_reasons_;
  std::map<int, HostResult> rtl_results_;             // by delete number
  HostResult last_result_;
  bool measure_latency_ = false;
  LatencyFigures latency_;
  uint64_t response_wait_worst_ = 0;
  uint64_t response_wait_cycle_ = 0;
  uint64_t overtaken_[8] = {};  // issues of each kind while a returned read waited
  uint64_t idle_waiting_ = 0;    // slots without an issue while a returned read waited
  uint64_t flush_step_first_ = 0, flush_step_last_ = 0;  // scanner steps in flush mode
  std::map<int, uint64_t> response_presented_;       // tag, cycle

  // service pairs: the host's image of the map, and every index given out
  ServicePlace place_;
  std::set<int> pairs_used_;
  bool pair_reads_ = true;
  bool reading_pairs_ = false;
  uint64_t pair_reads_done_ = 0;
  uint64_t pair_moves_ = 0;

  // named frames, reads held by slot, timed blocks
  std::string frame_name_;
  std::map<std::string, NamedFrame> names_;
  std::set<int> hold_slots_;
  std::map<int, std::pair<int, Wide>> parked_slot_;  // slot: tag, data
  std::set<int> delete_slots_;                       // held reads of host deletes
  bool in_timed_ = false;
  std::vector<Timed> timed_;
  int next_label_ = 1000000;

  // scanner schedule, the issues since the last step, holds after host writes and the slots
  // in which the testbench took the room or the pending table was full
  ScanTrack schedule_;
  std::vector<Traced> since_step_;
  std::vector<std::pair<int64_t, int64_t>> holds_;  // host write slot, last slot held
  std::map<int64_t, int> seed_holds_;                // seed write slot, steps it held
  std::set<int64_t> room_slots_, room_tail_, full_slots_;
  SourceHash pending_source_[PENDING_ENTRIES] = {};
  StepFigures steps_;
  uint32_t seed_words_[13] = {};
  int64_t walk_start_ = -1, walk_start_due_ = -1, walk_length_ = -1;
  uint64_t walk_steps_ = 0, walk_steps_last_ = 0;
  int64_t walk_gap_ = -1;
  int64_t step_due_ = -1, step_wait_ = -1;  // of the last step, -1 when it was not due
  bool first_step_ = true;
  int64_t room_until_ = -1;
  int drip_spacing_ = 0;
  uint64_t drip_next_ = 0;

  std::vector<Burst> bursts_;
  bool in_burst_ = false;
  Burst burst_;
  int burst_position_ = 0;
  std::map<int, uint32_t> vlan_of_;
};

}  // namespace tb
