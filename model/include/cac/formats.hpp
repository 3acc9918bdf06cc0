// Packed formats of the core, bit for bit as in the shared SystemVerilog package
#pragma once

#include <cstdint>
#include <string>

#include "cac/bits.hpp"

namespace cac {

constexpr int TENANTS = 1024;
constexpr int BUCKETS = 4096;
constexpr int WAYS = 8;
constexpr int SLOTS = 2 * BUCKETS * WAYS;
constexpr int SOURCE_SETS = 1024;
constexpr int SOURCE_ENTRIES = 2 * SOURCE_SETS * WAYS;
constexpr int MAP_SETS = 512;
constexpr int PENDING_ENTRIES = 32;
constexpr int ONE_TOKEN = 16;
constexpr int STAMP_MASK = (1 << 14) - 1;

// service quota
constexpr int PAIRS = 2048;
constexpr int SERVICE_TABLES = 5;
constexpr int SERVICE_SETS = 512;
constexpr int QUOTA_CLASSES = 32;
constexpr int SERVICE_COUNTED = 1 << 11;  // key record service field {counted, pair[10:0]}

// The package layout is 143 bits wide although the formats page gives 141.
constexpr int DESCRIPTOR_BITS = 143;
constexpr int CONN_KEY_BITS = 107;
constexpr int HOST_REQUEST_BITS = 164;

enum FrameClass { CLASS_UNTRACKED = 0, CLASS_TCP = 1, CLASS_UDP = 2 };

enum Cause {
  CAUSE_NONE = 0,
  CAUSE_NOT_TRACKABLE = 1,
  CAUSE_LATER_FRAGMENT = 2,
  CAUSE_UNMAPPED = 3,
  CAUSE_BAD_FRAME = 4,
  CAUSE_RUNT = 5,
  CAUSE_ABORTED = 6,
  CAUSE_TINY_FRAGMENT = 7
};

enum EntryState { ENTRY_FREE = 0, ENTRY_UDP = 1, ENTRY_TCP_OPENING = 2, ENTRY_TCP_OPEN = 3 };

enum DenyReason {
  DENY_NONE = 0,
  DENY_TENANT_DISABLED = 1,
  DENY_GLOBAL_LIMIT = 2,
  DENY_TABLE_FULL = 3,
  DENY_TENANT_SESSIONS = 4,
  DENY_TENANT_RATE = 5,
  DENY_SOURCE_FULL = 6,
  DENY_SOURCE_SESSIONS = 7,
  DENY_SOURCE_RATE = 8,
  DENY_SERVICE_QUOTA = 9
};

enum HostOpcode {
  HOST_NOP = 0,
  HOST_MAP_WRITE = 1,
  HOST_CONFIG_WRITE = 2,
  HOST_STATE_WRITE = 3,
  HOST_SNAPSHOT = 4,
  HOST_DELETE = 5,
  HOST_FLUSH = 6,
  HOST_SEED_WRITE = 7,
  HOST_GLOBAL_WRITE = 8,
  HOST_SERVICE_WRITE = 9,
  HOST_QUOTA_WRITE = 10,
  HOST_SERVICE_READ = 11
};

enum IssueKind {
  ISSUE_FIRST_PASS = 1,
  ISSUE_SECOND_PASS = 2,
  ISSUE_COMMIT = 3,
  ISSUE_SCANNER = 4,
  ISSUE_HOST = 5,
  ISSUE_DELETE = 6
};

// register addresses carried by a global write
constexpr int REG_UNTRACKED_POLICY = 0x0004;
constexpr int REG_GLOBAL_LIMIT = 0x0005;
constexpr int REG_SCAN_GAP = 0x0007;
constexpr int REG_AGE_DIVIDER = 0x0008;

struct Tuple {
  bool tcp = false;
  uint32_t peer_addr = 0;
  uint32_t local_addr = 0;
  uint16_t peer_port = 0;
  uint16_t local_port = 0;

  bool operator==(const Tuple& o) const {
    return tcp == o.tcp && peer_addr == o.peer_addr && local_addr == o.local_addr &&
           peer_port == o.peer_port && local_port == o.local_port;
  }
  bool operator!=(const Tuple& o) const { return !(*this == o); }
};

// 97 bits, local_port at the low end
void pack_tuple(Wide& bits, int lo, const Tuple& tuple);
Tuple unpack_tuple(const Wide& bits, int lo);

struct Descriptor {
  bool close = false;
  int port = 0;
  int seq = 0;
  int cls = CLASS_UNTRACKED;
  int cause = CAUSE_NONE;
  bool final_fcs = false;
  bool sel_vni = false;
  uint32_t sel_id = 0;
  Tuple tuple;
  bool syn = false, ack = false, fin = false, rst = false;
  bool no_flags = false;

  Wide pack() const;
  static Descriptor unpack(const Wide& bits);
  bool operator==(const Descriptor& o) const { return pack() == o.pack(); }
  std::string text() const;
};

struct ConnKey {
  int tenant = 0;
  Tuple tuple;

  Wide pack() const;
  static ConnKey unpack(const Wide& bits);
  bool operator==(const ConnKey& o) const { return tenant == o.tenant && tuple == o.tuple; }
};

struct KeyRecord {
  int reserved = 0;
  int service = 0;
  bool valid = false;
  bool tcp = false;
  int tenant = 0;
  uint16_t local_port = 0;
  uint16_t peer_port = 0;
  uint32_t local_addr = 0;
  uint32_t peer_addr = 0;

  Wide pack() const;
  static KeyRecord unpack(const Wide& bits);
  static KeyRecord of(const ConnKey& key);
  bool matches(const ConnKey& key) const;
  bool operator==(const KeyRecord& o) const { return pack() == o.pack(); }
  bool operator!=(const KeyRecord& o) const { return !(*this == o); }
};

struct Verdict {
  int port = 0;
  int seq = 0;
  bool forward = false;

  Wide pack() const;
  static Verdict unpack(const Wide& bits);
  bool operator==(const Verdict& o) const { return port == o.port && seq == o.seq && forward == o.forward; }
};

struct SdramRequest {
  bool write = false;
  int slot = 0;
  int tag = 0;
  KeyRecord data;

  Wide pack() const;
  static SdramRequest unpack(const Wide& bits);
};

struct DenialRecord {
  int time = 0;
  int port = 0;
  int reason = 0;
  int tenant = 0;
  Tuple tuple;

  Wide pack() const;
  static DenialRecord unpack(const Wide& bits);
  bool operator==(const DenialRecord& o) const { return pack() == o.pack(); }
};

struct HostRequest {
  int opcode = HOST_NOP;
  uint32_t args[5] = {0, 0, 0, 0, 0};

  Wide pack() const;
  static HostRequest unpack(const Wide& bits);
};

struct HostResult {
  bool done = false;
  bool found = false;
  Wide data;  // 144 bits

  Wide pack() const;
  static HostResult unpack(const Wide& bits);
  bool operator==(const HostResult& o) const { return pack() == o.pack(); }
};

struct TenantConfig {
  bool enabled = false;
  bool host_exempt = false;
  uint32_t rate = 0;
  uint32_t burst = 0;
  uint32_t session_limit = 0;
  uint32_t source_rate = 0;
  uint32_t source_burst = 0;
  uint32_t source_session_limit = 0;

  Wide pack() const;
  static TenantConfig unpack(const Wide& bits);
};

struct TenantState {
  uint32_t tokens = 0;
  uint32_t stamp = 0;
  uint32_t sessions = 0;

  Wide pack() const;
  static TenantState unpack(const Wide& bits);
};

struct MapEntry {
  bool valid = false;
  bool vni = false;
  uint32_t id = 0;
  int tenant = 0;

  uint64_t pack() const;
  static MapEntry unpack(uint64_t bits);
};

// 28-bit pair key {tenant[9:0], side, tcp, port[15:0]}
struct PairKey {
  int tenant = 0;
  bool side = false;  // receive port bit 0, 1 for a host-side opener
  bool tcp = false;
  uint16_t port = 0;  // destination port on that side

  uint32_t pack() const;
  static PairKey unpack(uint32_t bits);
  // local_port for an even receive port, peer_port for an odd one
  static PairKey of(int tenant, int receive_port, const Tuple& tuple);
  bool operator==(const PairKey& o) const { return pack() == o.pack(); }
};

// service map entry, 36 bits {valid, quotient[18:0], pair[10:0], class[4:0]}
struct ServiceEntry {
  bool valid = false;
  uint32_t quotient = 0;
  int pair = 0;
  int quota_class = 0;

  uint64_t pack() const;
  static ServiceEntry unpack(uint64_t bits);
  bool operator==(const ServiceEntry& o) const { return pack() == o.pack(); }
  bool operator!=(const ServiceEntry& o) const { return pack() != o.pack(); }
};

// scanner step payload of the issue trace
struct ScanStep {
  int index = 0;
  int walk = 0;       // 0 buckets, 1 source entries, 2 tenants
  int advance = 0;    // [2] TCP opening, [1] UDP, [0] TCP established
  bool flush = false;
  int ways_read = 0;  // ways of this bucket already read on this visit

  Wide pack() const;
  static ScanStep unpack(const Wide& bits);
};

// host request builders
HostRequest host_map_write(int table, int set, int way, const MapEntry& entry);
HostRequest host_config_write(int tenant, const TenantConfig& config);
HostRequest host_state_write(int tenant, const TenantState& state);
HostRequest host_snapshot(int tenant);
HostRequest host_delete(const ConnKey& key);
HostRequest host_flush(int tenant);
HostRequest host_seed_write(int index, uint32_t word);
HostRequest host_global_write(int address, uint32_t value);
HostRequest host_service_write(int table, int set, const ServiceEntry& entry);
HostRequest host_quota_write(int quota_class, uint32_t quota);
HostRequest host_service_read(int pair);

// token refill shared by every bucket
uint32_t refill_level(uint32_t tokens, uint32_t stamp, uint32_t rate, uint32_t burst, uint32_t now);

}  // namespace cac
