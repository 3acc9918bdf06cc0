// Bit-exact model of the admission core
//
// Every operation runs to completion in issue order, which is the result that the
// pipeline forwarding must reproduce. A shadow of the live keys, kept apart from the
// modelled counters, backs the invariant checks that run after every operation.
#include "cac/core.hpp"

#include <algorithm>
#include <cstdio>
#include <set>

namespace cac {

static const uint64_t COUNTER_MASK = (uint64_t(1) << 48) - 1;
static const int SCRATCH = PENDING_ENTRIES;

bool untracked_forward(int cause, bool policy_forward) {
  switch (cause) {
    case CAUSE_BAD_FRAME:
    case CAUSE_RUNT:
    case CAUSE_ABORTED:
    case CAUSE_TINY_FRAGMENT:
      return false;
    default:
      return policy_forward;
  }
}

bool tcp_opener(const Descriptor& d) {
  return d.tuple.tcp && ((d.syn && !d.ack && !d.rst) || d.no_flags);
}

// payload fields run from the most significant end: [2] TCP opening, [0] established
static int state_advance_bit(int state) {
  switch (state) {
    case ENTRY_TCP_OPENING: return 2;
    case ENTRY_UDP: return 1;
    default: return 0;
  }
}

Core::Core()
    : table_(SLOTS),
      sources_(SOURCE_ENTRIES),
      service_count_(PAIRS, 0),
      config_(TENANTS),
      state_(TENANTS),
      stats_(TENANTS),
      image_(SLOTS),
      written_(SLOTS, false),
      shadow_live_(SLOTS, false),
      shadow_key_(SLOTS),
      shadow_tenant_sessions_(TENANTS, 0),
      shadow_service_(SLOTS, 0),
      shadow_pair_sessions_(PAIRS, 0) {
  for (auto& table : map_)
    for (auto& set : table)
      for (auto& way : set) way = MapEntry();
}

Core::KeyWords Core::words_of(const ConnKey& key) {
  Wide bits = key.pack();
  return {bits.word[0], bits.word[1]};
}

int Core::candidate_slot(const ConnHash& hash, int candidate) {
  int half = candidate >> 3;
  int bucket = half ? hash.bucket_b : hash.bucket_a;
  return half << 15 | bucket << 3 | (candidate & 7);
}

void Core::fail(const std::string& what) {
  char prefix[64];
  snprintf(prefix, sizeof prefix, "operation %llu tick %u: ",
           (unsigned long long)counters.operations, now_);
  std::string message = prefix + what;
  violations.push_back(message);
  if (throw_on_violation) throw Violation(message);
}

// The trace carries 14 bits of the tick count. Bit 14 for the denial record time is
// rebuilt from the wraps, which works because the scanner issues far more often than
// once every 2^14 ticks.
void Core::begin(uint32_t tick) {
  uint32_t tick14 = tick & STAMP_MASK;
  tick_extended_ += (tick14 - last_tick_) & STAMP_MASK;
  last_tick_ = tick14;
  now_ = tick14;
  counters.operations++;
  touched_tenants_.clear();
  touched_sources_.clear();
  touched_pairs_.clear();
}

void Core::touch_tenant(int tenant) { touched_tenants_.push_back(tenant); }
void Core::touch_source(uint64_t source) { touched_sources_.push_back(source); }
void Core::touch_pair(int service) {
  if (service & SERVICE_COUNTED) touched_pairs_.push_back(service & (PAIRS - 1));
}

// invariants of every tenant and source that the operation touched
void Core::finish() {
  for (int tenant : touched_tenants_) {
    const TenantState& state = state_[tenant];
    const TenantCounters& stats = stats_[tenant];
    if (int(state.sessions) != shadow_tenant_sessions_[tenant]) {
      char text[160];
      snprintf(text, sizeof text, "tenant %d session count %u but %d live entries", tenant,
               state.sessions, shadow_tenant_sessions_[tenant]);
      fail(text);
    }
    if (((stats.admitted - stats.expired) & COUNTER_MASK) != state.sessions) {
      char text[160];
      snprintf(text, sizeof text, "tenant %d admitted %llu minus expired %llu is not its %u sessions",
               tenant, (unsigned long long)stats.admitted, (unsigned long long)stats.expired,
               state.sessions);
      fail(text);
    }
  }
  for (uint64_t source : touched_sources_) {
    int tenant = int(source >> 32);
    uint32_t peer = uint32_t(source);
    auto it = shadow_source_sessions_.find(source);
    int expected = it == shadow_source_sessions_.end() ? 0 : it->second;
    const SourceEntry* entry = find_source(tenant, peer);
    int held = entry ? int(entry->sessions) : 0;
    if (held != expected) {
      char text[160];
      snprintf(text, sizeof text, "source %d/%08x session count %d but %d live entries", tenant,
               peer, held, expected);
      fail(text);
    }
  }
  for (int pair : touched_pairs_) {
    if (int(service_count_[pair]) != shadow_pair_sessions_[pair]) {
      char text[160];
      snprintf(text, sizeof text, "pair %d session count %u but %d live entries name it", pair,
               service_count_[pair], shadow_pair_sessions_[pair]);
      fail(text);
    }
  }
  if (live_ != live_keys_.size()) {
    char text[120];
    snprintf(text, sizeof text, "live count %u but %zu live entries", live_, live_keys_.size());
    fail(text);
  }
}

int Core::free_pending() const {
  for (int i = 0; i < PENDING_ENTRIES; i++)
    if (!pending_[i].busy) return i;
  return -1;
}

int Core::pending_in_use() const {
  int count = 0;
  for (int i = 0; i < PENDING_ENTRIES; i++) count += pending_[i].busy;
  return count;
}

Pending& Core::take_pending(int index, int kind) {
  if (index < 0) index = SCRATCH;
  Pending& entry = pending_[index];
  if (entry.busy && index != SCRATCH) fail("pending entry " + std::to_string(index) + " already in use");
  entry = Pending();
  entry.busy = true;
  entry.kind = kind;
  return entry;
}

void Core::release(int index) {
  if (index < 0) index = SCRATCH;
  Pending& entry = pending_[index];
  if (entry.kind == PENDING_LOOKUP && !entry.descriptor.close && !entry.verdict_sent)
    fail("descriptor " + entry.descriptor.text() + " left without a verdict");
  entry = Pending();
}

void Core::send_verdict(Pending& entry, bool forward, Outputs& out) {
  if (entry.descriptor.close) return;
  if (entry.verdict_sent) {
    fail("second verdict for " + entry.descriptor.text());
    return;
  }
  entry.verdict_sent = true;
  out.has_verdict = true;
  out.verdict.port = entry.descriptor.port;
  out.verdict.seq = entry.descriptor.seq;
  out.verdict.forward = forward;
}

int Core::lookup_tenant(bool vni, uint32_t id) const {
  MapHash hash = seeds_.map(vni, id);
  const MapEntry* sets[2] = {map_[0][hash.set0], map_[1][hash.set1]};
  for (int table = 0; table < 2; table++)
    for (int way = 0; way < 2; way++) {
      const MapEntry& e = sets[table][way];
      if (e.valid && e.vni == vni && e.id == (id & 0xFFFFFF)) return e.tenant;
    }
  return -1;
}

// Two valid entries for one key are allowed while the host moves it, and must then agree.
int Core::lookup_pair(const PairKey& key, int* quota_class) const {
  uint32_t packed = key.pack();
  uint32_t quotient = pair_quotient(packed);
  const ServiceEntry* hit = nullptr;
  for (int table = 0; table < SERVICE_TABLES; table++) {
    const ServiceEntry& e = service_map_[table][pair_set(packed, table)];
    if (!e.valid || e.quotient != quotient) continue;
    if (hit && (hit->pair != e.pair || hit->quota_class != e.quota_class)) {
      char text[160];
      snprintf(text, sizeof text, "two service map entries for pair key %07x name pair %d class %d and pair %d class %d",
               packed, hit->pair, hit->quota_class, e.pair, e.quota_class);
      const_cast<Core*>(this)->fail(text);
    }
    if (!hit) hit = &e;
  }
  if (!hit) return -1;
  if (quota_class) *quota_class = hit->quota_class;
  return hit->pair;
}

bool Core::is_live(const ConnKey& key) const { return live_keys_.count(words_of(key)) != 0; }

int Core::live_slot(const ConnKey& key) const {
  auto it = live_keys_.find(words_of(key));
  return it == live_keys_.end() ? -1 : it->second;
}

int Core::locate_source(const SourceHash& hash) const {
  for (int half = 0; half < 2; half++) {
    int set = half ? hash.set_b : hash.set_a;
    for (int way = 0; way < WAYS; way++) {
      int index = half << 13 | set << 3 | way;
      const SourceEntry& e = sources_[index];
      if (e.valid && e.quotient == hash.quotient) return index;
    }
  }
  return -1;
}

const SourceEntry* Core::find_source(int tenant, uint32_t peer_addr) const {
  int index = locate_source(seeds_.source(tenant, peer_addr));
  return index < 0 ? nullptr : &sources_[index];
}

int Core::source_valid_count() const {
  int count = 0;
  for (const auto& e : sources_) count += e.valid;
  return count;
}

// dispatch by trace kind
Outputs Core::issue(int kind, int pending, uint32_t tick, const Wide& payload) {
  switch (kind) {
    case ISSUE_FIRST_PASS: return first_pass(pending, tick, Descriptor::unpack(payload));
    case ISSUE_SECOND_PASS: return second_pass(pending, tick, KeyRecord::unpack(payload.masked(128)));
    case ISSUE_COMMIT: return commit(pending, tick, KeyRecord::unpack(payload.masked(128)));
    case ISSUE_SCANNER: return scanner_step(pending, tick, ScanStep::unpack(payload));
    case ISSUE_HOST: return host(pending, tick, HostRequest::unpack(payload));
    case ISSUE_DELETE: return delete_pass(pending, tick, ConnKey::unpack(payload.masked(CONN_KEY_BITS)));
  }
  begin(tick);
  fail("unknown issue kind " + std::to_string(kind));
  return Outputs();
}

// first pass of a descriptor, or the restart of a stale one
Outputs Core::first_pass(int index, uint32_t tick, const Descriptor& descriptor) {
  begin(tick);
  Outputs out;
  counters.first_passes++;

  Pending* entry;
  if (index >= 0 && index < PENDING_ENTRIES && pending_[index].busy) {
    entry = &pending_[index];
    if (entry->kind != PENDING_LOOKUP || !(entry->restart_due || (entry->stale && entry->reading))) {
      fail("first pass on pending entry " + std::to_string(index) + " that is in use");
      return out;
    }
    if (!(entry->descriptor == descriptor))
      fail("restarted pass carries " + descriptor.text() + " instead of " + entry->descriptor.text());
    counters.restarts += entry->restart_due ? 0 : 1;
    entry->reading = false;
    entry->stale = false;
    entry->restart_due = false;
    entry->failed = 0;
  } else {
    if (index >= PENDING_ENTRIES) {
      fail("pending index " + std::to_string(index) + " out of range");
      return out;
    }
    entry = &take_pending(index, PENDING_LOOKUP);
    entry->descriptor = descriptor;
  }

  // untracked frames
  const Descriptor& d = entry->descriptor;
  if (d.cls == CLASS_UNTRACKED || d.cause != CAUSE_NONE) {
    send_verdict(*entry, cac::untracked_forward(d.cls == CLASS_UNTRACKED && d.cause == CAUSE_NONE
                                               ? CAUSE_NOT_TRACKABLE
                                               : d.cause,
                                           untracked_forward()),
                 out);
    release(index);
    finish();
    return out;
  }
  int tenant = lookup_tenant(d.sel_vni, d.sel_id);
  if (tenant < 0) {
    if (!entry->verdict_sent) send_verdict(*entry, cac::untracked_forward(CAUSE_UNMAPPED, untracked_forward()), out);
    release(index);
    finish();
    return out;
  }
  entry->key.tenant = tenant;
  entry->key.tuple = d.tuple;

  // a segment that cannot open a connection is forwarded at once
  if (d.tuple.tcp && !d.close && !tcp_opener(d) && !entry->verdict_sent) send_verdict(*entry, true, out);

  continue_pass(index, out);
  finish();
  return out;
}

// steps 1 to 3 of a pass: read the lowest unverified match, else conclude
void Core::continue_pass(int index, Outputs& out) {
  Pending& entry = pending_[index < 0 ? SCRATCH : index];
  ConnHash hash = seeds_.conn(entry.key);
  for (int candidate = 0; candidate < 16; candidate++) {
    int slot = candidate_slot(hash, candidate);
    const SigEntry& e = table_[slot];
    if (e.state == ENTRY_FREE || e.signature != hash.signature) continue;
    if ((entry.failed >> candidate) & 1) continue;
    if (index < 0) {
      fail("pass needs a verify read but holds no pending entry");
      return;
    }
    entry.reading = true;
    entry.slot = slot;
    entry.stale = false;
    entry.expected = image_[slot];
    entry.expected_known = written_[slot];
    out.has_sdram = true;
    out.sdram = SdramRequest();
    out.sdram.write = false;
    out.sdram.slot = slot;
    out.sdram.tag = index;
    counters.verify_reads++;
    return;
  }

  if (entry.kind == PENDING_DELETE) {
    out.has_host = true;
    out.host = HostResult();
    out.host.done = true;
    out.host.found = false;
    release(index);
    return;
  }
  finish_lookup(index, out);
}

void Core::finish_lookup(int index, Outputs& out) {
  Pending& entry = pending_[index < 0 ? SCRATCH : index];
  const Descriptor& d = entry.descriptor;
  if (!d.close) {
    bool opener = d.tuple.tcp ? tcp_opener(d) : true;
    if (opener)
      admit(index, out);
    else if (!entry.verdict_sent)
      send_verdict(entry, true, out);
  }
  release(index);
}

// admission checks in order, then the insert
void Core::admit(int index, Outputs& out) {
  Pending& entry = pending_[index < 0 ? SCRATCH : index];
  const Descriptor& d = entry.descriptor;
  const ConnKey& key = entry.key;
  int tenant = key.tenant;
  const TenantConfig& config = config_[tenant];
  TenantState& state = state_[tenant];
  ConnHash hash = seeds_.conn(key);

  int free_a = 0, free_b = 0;
  for (int way = 0; way < WAYS; way++) {
    free_a += table_[candidate_slot(hash, way)].state == ENTRY_FREE;
    free_b += table_[candidate_slot(hash, 8 + way)].state == ENTRY_FREE;
  }
  bool exempt = (d.port & 1) && config.host_exempt;
  uint32_t tenant_level = refill_level(state.tokens, state.stamp, config.rate, config.burst, now_);

  SourceHash source_hash = seeds_.source(tenant, key.tuple.peer_addr);
  int source_index = locate_source(source_hash);
  int set_free[2] = {0, 0};
  for (int half = 0; half < 2; half++) {
    int set = half ? source_hash.set_b : source_hash.set_a;
    for (int way = 0; way < WAYS; way++) set_free[half] += !sources_[half << 13 | set << 3 | way].valid;
  }
  uint32_t source_sessions = source_index >= 0 ? sources_[source_index].sessions : 0;
  uint32_t source_level =
      source_index >= 0 ? refill_level(sources_[source_index].tokens, sources_[source_index].stamp,
                                       config.source_rate, config.source_burst, now_)
                        : config.source_burst;

  int quota_class = 0;
  int pair = lookup_pair(PairKey::of(tenant, d.port, key.tuple), &quota_class);

  int reason = DENY_NONE;
  if (!config.enabled)
    reason = DENY_TENANT_DISABLED;
  else if (live_ >= global_limit_)
    reason = DENY_GLOBAL_LIMIT;
  else if (free_a == 0 && free_b == 0)
    reason = DENY_TABLE_FULL;
  else if (state.sessions >= config.session_limit)
    reason = DENY_TENANT_SESSIONS;
  else if (!exempt && tenant_level < ONE_TOKEN)
    reason = DENY_TENANT_RATE;
  else if (source_index < 0 && set_free[0] == 0 && set_free[1] == 0)
    reason = DENY_SOURCE_FULL;
  else if (source_sessions >= config.source_session_limit)
    reason = DENY_SOURCE_SESSIONS;
  else if (!exempt && source_level < ONE_TOKEN)
    reason = DENY_SOURCE_RATE;
  else if (pair >= 0 && service_count_[pair] >= quota_[quota_class])
    reason = DENY_SERVICE_QUOTA;

  // denial
  if (reason != DENY_NONE) {
    if (is_live(key)) fail("opener of live connection denied: " + d.text());
    if (reason == DENY_TABLE_FULL && (free_a | free_b)) fail("table-full denial with a free way");
    counters.denials[reason]++;
    stats_[tenant].denied = (stats_[tenant].denied + 1) & COUNTER_MASK;
    out.has_denial = true;
    out.denial.time = int(tick_extended_ & 0x7FFF);
    out.denial.port = d.port;
    out.denial.reason = reason;
    out.denial.tenant = tenant;
    out.denial.tuple = key.tuple;
    send_verdict(entry, false, out);
    touch_tenant(tenant);
    return;
  }

  // tenant bucket and count
  if (!exempt) {
    state.tokens = tenant_level - ONE_TOKEN;
    state.stamp = now_;
  }
  state.sessions++;

  // source entry, new ones with full tokens
  if (source_index < 0) {
    int half = set_free[1] > set_free[0] ? 1 : 0;
    int set = half ? source_hash.set_b : source_hash.set_a;
    for (int way = 0; way < WAYS; way++) {
      int candidate = half << 13 | set << 3 | way;
      if (!sources_[candidate].valid) {
        source_index = candidate;
        break;
      }
    }
    SourceEntry& fresh = sources_[source_index];
    fresh = SourceEntry();
    fresh.valid = true;
    fresh.quotient = source_hash.quotient;
    fresh.tokens = config.source_burst;
    fresh.stamp = now_;
    counters.source_inserts++;
  }
  SourceEntry& source = sources_[source_index];
  if (!exempt) {
    source.tokens = source_level - ONE_TOKEN;
    source.stamp = now_;
  }
  source.sessions++;

  // pair count, exempt openers included
  int service = 0;
  if (pair >= 0) {
    service_count_[pair]++;
    service = SERVICE_COUNTED | pair;
  }

  // slot in the bucket with more free ways
  int half = free_b > free_a ? 1 : 0;
  int slot = -1;
  for (int way = 0; way < WAYS; way++) {
    int candidate = candidate_slot(hash, half * 8 + way);
    if (table_[candidate].state == ENTRY_FREE) {
      slot = candidate;
      break;
    }
  }
  insert_entry(index, slot, key.tuple.tcp ? ENTRY_TCP_OPENING : ENTRY_UDP, service, out);
  stats_[tenant].admitted = (stats_[tenant].admitted + 1) & COUNTER_MASK;
  counters.admissions++;
  send_verdict(entry, true, out);
}

void Core::insert_entry(int index, int slot, int state, int service, Outputs& out) {
  Pending& entry = pending_[index < 0 ? SCRATCH : index];
  const ConnKey& key = entry.key;
  ConnHash hash = seeds_.conn(key);

  SigEntry& e = table_[slot];
  e.state = state;
  e.age = 0;
  e.signature = hash.signature;
  live_++;

  KeyRecord record = KeyRecord::of(key);
  record.service = service;
  image_[slot] = record;
  written_[slot] = true;
  out.has_sdram = true;
  out.sdram.write = true;
  out.sdram.slot = slot;
  out.sdram.tag = index < 0 ? 0 : index;
  out.sdram.data = record;

  // A new key makes every read of the slot stale and reopens the way to passes that
  // had already failed on it.
  mark_stale(slot);
  int bucket = (slot >> 3) & 0xFFF;
  int half = slot >> 15;
  int way = slot & 7;
  for (int i = 0; i < PENDING_ENTRIES; i++) {
    Pending& other = pending_[i];
    if (!other.busy || (other.kind != PENDING_LOOKUP && other.kind != PENDING_DELETE)) continue;
    if (&other == &entry) continue;
    ConnHash other_hash = seeds_.conn(other.key);
    if ((half ? other_hash.bucket_b : other_hash.bucket_a) == bucket) other.failed &= ~(1u << (half * 8 + way));
  }

  // shadow
  auto words = words_of(key);
  if (live_keys_.count(words)) fail("connection inserted twice: slot " + std::to_string(slot));
  if (shadow_live_[slot]) fail("insert into live slot " + std::to_string(slot));
  live_keys_[words] = slot;
  shadow_live_[slot] = true;
  shadow_key_[slot] = key;
  shadow_tenant_sessions_[key.tenant]++;
  uint64_t source = uint64_t(key.tenant) << 32 | key.tuple.peer_addr;
  shadow_source_sessions_[source]++;
  shadow_service_[slot] = service;
  if (service & SERVICE_COUNTED) shadow_pair_sessions_[service & (PAIRS - 1)]++;
  touch_tenant(key.tenant);
  touch_source(source);
  touch_pair(service);
}

void Core::mark_stale(int slot) {
  for (int i = 0; i < PENDING_ENTRIES; i++) {
    Pending& entry = pending_[i];
    if (entry.busy && entry.reading && entry.slot == slot) entry.stale = true;
  }
}

// every decrement: close, expiry, flush and delete
void Core::free_entry(int slot, const KeyRecord& record) {
  int tenant = record.tenant;
  TenantState& state = state_[tenant];
  if (state.sessions == 0)
    fail("tenant " + std::to_string(tenant) + " session count would go negative");
  else
    state.sessions--;
  if (live_ == 0)
    fail("live count would go negative");
  else
    live_--;
  stats_[tenant].expired = (stats_[tenant].expired + 1) & COUNTER_MASK;

  const TenantConfig& config = config_[tenant];
  int source_index = locate_source(seeds_.source(tenant, record.peer_addr));
  if (source_index < 0) {
    fail("decrement finds no source entry for tenant " + std::to_string(tenant));
  } else {
    SourceEntry& source = sources_[source_index];
    if (source.sessions == 0) {
      fail("source session count would go negative");
    } else {
      source.sessions--;
      if (free_source_on_decrement && source.sessions == 0 &&
          refill_level(source.tokens, source.stamp, config.source_rate, config.source_burst, now_) ==
              config.source_burst) {
        source = SourceEntry();
        counters.source_frees_decrement++;
      }
    }
  }

  // the record's pair, never the map
  if (record.service & SERVICE_COUNTED) {
    int pair = record.service & (PAIRS - 1);
    if (service_count_[pair] == 0)
      fail("pair " + std::to_string(pair) + " session count would go negative");
    else
      service_count_[pair]--;
  }

  table_[slot] = SigEntry();
  mark_stale(slot);

  // shadow
  ConnKey key;
  key.tenant = tenant;
  key.tuple.tcp = record.tcp;
  key.tuple.peer_addr = record.peer_addr;
  key.tuple.local_addr = record.local_addr;
  key.tuple.peer_port = record.peer_port;
  key.tuple.local_port = record.local_port;
  if (!shadow_live_[slot]) {
    fail("free of slot " + std::to_string(slot) + " that holds no live connection");
  } else {
    if (!(shadow_key_[slot] == key)) fail("record of slot " + std::to_string(slot) + " names another connection");
    const ConnKey& held = shadow_key_[slot];
    live_keys_.erase(words_of(held));
    shadow_tenant_sessions_[held.tenant]--;
    uint64_t source = uint64_t(held.tenant) << 32 | held.tuple.peer_addr;
    if (--shadow_source_sessions_[source] == 0) shadow_source_sessions_.erase(source);
    int service = shadow_service_[slot];
    if (record.service != service) {
      char text[120];
      snprintf(text, sizeof text, "record of slot %d carries service field %03x, the insert wrote %03x", slot,
               record.service, service);
      fail(text);
    }
    if (service & SERVICE_COUNTED) shadow_pair_sessions_[service & (PAIRS - 1)]--;
    shadow_service_[slot] = 0;
    shadow_live_[slot] = false;
    touch_tenant(held.tenant);
    touch_source(source);
    touch_pair(service);
  }
  touch_tenant(tenant);
  touch_source(uint64_t(tenant) << 32 | record.peer_addr);
  touch_pair(record.service);
}

// record returned by a verify read
Outputs Core::second_pass(int index, uint32_t tick, const KeyRecord& record) {
  begin(tick);
  Outputs out;
  counters.second_passes++;
  if (index < 0 || index >= PENDING_ENTRIES || !pending_[index].busy || !pending_[index].reading ||
      (pending_[index].kind != PENDING_LOOKUP && pending_[index].kind != PENDING_DELETE)) {
    fail("second pass on pending entry " + std::to_string(index) + " with no verify read");
    return out;
  }
  Pending& entry = pending_[index];
  entry.reading = false;
  if (entry.expected_known && record != entry.expected)
    fail("verify of slot " + std::to_string(entry.slot) + " returned " + record.pack().hex(128) +
         ", SDRAM holds " + entry.expected.pack().hex(128));

  if (entry.stale) {
    entry.restart_due = true;
    out.restart = true;
    counters.restarts++;
    finish();
    return out;
  }

  if (record.matches(entry.key)) {
    act_on_match(index, record, out);
  } else {
    entry.failed |= 1u << ((entry.slot >> 15) * 8 + (entry.slot & 7));
    counters.verify_failures++;
    continue_pass(index, out);
  }
  finish();
  return out;
}

// step 5 on a verified slot
void Core::act_on_match(int index, const KeyRecord& record, Outputs& out) {
  Pending& entry = pending_[index];
  int slot = entry.slot;
  SigEntry& e = table_[slot];
  if (e.state == ENTRY_FREE) fail("verified slot " + std::to_string(slot) + " is free but not stale");

  if (entry.kind == PENDING_DELETE) {
    free_entry(slot, record);
    counters.deletes++;
    out.has_host = true;
    out.host = HostResult();
    out.host.done = true;
    out.host.found = true;
    release(index);
    return;
  }

  const Descriptor& d = entry.descriptor;
  bool closing = d.tuple.tcp && (d.fin || d.rst) && !tcp_opener(d) && (d.final_fcs || d.close);
  if (closing) {
    free_entry(slot, record);
    counters.closes++;
  } else if (!d.close) {
    e.age = 0;
    if (e.state == ENTRY_TCP_OPENING && d.ack && !tcp_opener(d)) e.state = ENTRY_TCP_OPEN;
  }
  if (!entry.verdict_sent) send_verdict(entry, true, out);
  release(index);
}

// expiry or flush read returned
Outputs Core::commit(int index, uint32_t tick, const KeyRecord& record) {
  begin(tick);
  Outputs out;
  counters.commits++;
  if (index < 0 || index >= PENDING_ENTRIES || !pending_[index].busy || !pending_[index].reading ||
      (pending_[index].kind != PENDING_EXPIRY && pending_[index].kind != PENDING_FLUSH)) {
    fail("commit on pending entry " + std::to_string(index) + " with no tag read");
    return out;
  }
  Pending& entry = pending_[index];
  if (entry.expected_known && record != entry.expected)
    fail("tag read of slot " + std::to_string(entry.slot) + " returned " + record.pack().hex(128) +
         ", SDRAM holds " + entry.expected.pack().hex(128));

  if (!entry.stale) {
    const SigEntry& e = table_[entry.slot];
    if (e.state == ENTRY_FREE) fail("tag read of a free slot is not stale");
    if (entry.kind == PENDING_EXPIRY && e.state != ENTRY_FREE && e.age == 15) {
      free_entry(entry.slot, record);
      counters.expiries++;
    } else if (entry.kind == PENDING_FLUSH && e.state != ENTRY_FREE && record.valid &&
               record.tenant == entry.flush_tenant) {
      free_entry(entry.slot, record);
      counters.flush_frees++;
    }
  }
  entry = Pending();
  finish();
  return out;
}

Outputs Core::scanner_step(int index, uint32_t tick, const ScanStep& step) {
  begin(tick);
  Outputs out;
  counters.scanner_steps++;

  if (step.walk == 0) {
    int bucket_index = step.index & 0x1FFF;
    int base = bucket_index << 3;

    // ages, saturating at 15
    for (int way = 0; way < WAYS; way++) {
      SigEntry& e = table_[base + way];
      if (e.state != ENTRY_FREE && ((step.advance >> state_advance_bit(e.state)) & 1) && e.age < 15) e.age++;
    }

    // one tag read per step, lowest way first
    int first = -1, count = 0;
    for (int way = 0; way < WAYS; way++) {
      const SigEntry& e = table_[base + way];
      bool wanted = e.state != ENTRY_FREE && (step.flush || e.age == 15) && !((step.ways_read >> way) & 1);
      if (!wanted) continue;
      if (first < 0) first = way;
      count++;
    }
    if (first >= 0 && index >= 0) {
      Pending& entry = take_pending(index, step.flush ? PENDING_FLUSH : PENDING_EXPIRY);
      int slot = base + first;
      entry.reading = true;
      entry.slot = slot;
      entry.expected = image_[slot];
      entry.expected_known = written_[slot];
      entry.flush_tenant = flush_tenant_;
      out.has_sdram = true;
      out.sdram.write = false;
      out.sdram.slot = slot;
      out.sdram.tag = index;
      out.scan_read_way = first;
      out.scan_more = count > 1;
      counters.tag_reads++;
    } else {
      out.scan_more = first >= 0;
    }
  } else if (step.walk == 1) {
    int entry_index = step.index & 0x3FFF;
    SourceEntry& e = sources_[entry_index];
    if (e.valid) {
      int half = entry_index >> 13;
      int set = (entry_index >> 3) & 0x3FF;
      uint64_t source = seeds_.source_key(half, set, e.quotient);
      int tenant = int(source >> 32);
      const TenantConfig& config = config_[tenant];
      uint32_t level = refill_level(e.tokens, e.stamp, config.source_rate, config.source_burst, now_);
      e.tokens = level;
      e.stamp = now_;
      if (e.sessions == 0 && level == config.source_burst) {
        e = SourceEntry();
        counters.source_frees_scanner++;
        touch_source(source);
      }
    }
  } else if (step.walk == 2) {
    int tenant = step.index & 0x3FF;
    TenantState& state = state_[tenant];
    const TenantConfig& config = config_[tenant];
    state.tokens = refill_level(state.tokens, state.stamp, config.rate, config.burst, now_);
    state.stamp = now_;
  } else {
    fail("scanner step with walk 3");
  }
  finish();
  return out;
}

Outputs Core::host(int index, uint32_t tick, const HostRequest& request) {
  if (request.opcode == HOST_DELETE) {
    Wide bits;
    for (int i = 0; i < 4; i++) bits.set(32 * i, 32, request.args[i]);
    return delete_pass(index, tick, ConnKey::unpack(bits.masked(CONN_KEY_BITS)));
  }

  begin(tick);
  Outputs out;
  out.has_host = true;
  out.host.done = true;
  const uint32_t* args = request.args;
  switch (request.opcode) {
    case HOST_MAP_WRITE: {
      int set = args[0] & 0x1FF;
      int table = (args[0] >> 10) & 1;
      int way = (args[0] >> 11) & 1;
      map_[table][set][way] = MapEntry::unpack(uint64_t(args[1]) | uint64_t(args[2] & 0xF) << 32);
      break;
    }
    case HOST_CONFIG_WRITE: {
      Wide bits;
      for (int i = 0; i < 4; i++) bits.set(32 * i, 32, args[1 + i]);
      config_[args[0] & 0x3FF] = TenantConfig::unpack(bits);
      break;
    }
    case HOST_STATE_WRITE: {
      Wide bits;
      bits.set(0, 32, args[1]);
      bits.set(32, 32, args[2]);
      int tenant = args[0] & 0x3FF;
      // The host cannot read the tick count, so its stamp bits are ignored.
      state_[tenant] = TenantState::unpack(bits);
      state_[tenant].stamp = now_;
      touch_tenant(tenant);
      break;
    }
    case HOST_SNAPSHOT: {
      const TenantCounters& stats = stats_[args[0] & 0x3FF];
      out.host.data.set(0, 48, stats.admitted);
      out.host.data.set(48, 48, stats.denied);
      out.host.data.set(96, 48, stats.expired);
      break;
    }
    case HOST_FLUSH:
      flush_tenant_ = args[0] & 0x3FF;
      break;
    case HOST_SEED_WRITE:
      if (live_ != 0 || source_valid_count() != 0) fail("seed written while the tables hold entries");
      seeds_.write_word(args[0] & 0xF, args[1]);
      break;
    case HOST_SERVICE_WRITE: {
      int table = (args[0] >> 9) & 7;
      if (table < SERVICE_TABLES)
        service_map_[table][args[0] & 0x1FF] = ServiceEntry::unpack(uint64_t(args[1]) | uint64_t(args[2] & 0xF) << 32);
      break;
    }
    case HOST_QUOTA_WRITE:
      quota_[args[0] & 0x1F] = args[1] & 0xFFFF;
      break;
    case HOST_SERVICE_READ:
      out.host.data.set(0, 16, service_count_[args[0] & 0x7FF]);
      break;
    case HOST_GLOBAL_WRITE:
      switch (args[0] & 0xFFFF) {
        case REG_UNTRACKED_POLICY: untracked_policy_ = args[1] & 1; break;
        case REG_GLOBAL_LIMIT: global_limit_ = args[1] & 0x1FFFF; break;
        case REG_SCAN_GAP: scan_gap_ = args[1] & 0x1FFF; break;
        case REG_AGE_DIVIDER: age_divider_ = args[1] & 0xFFFFFF; break;
      }
      break;
    default:
      break;
  }
  finish();
  return out;
}

// host delete by key, first pass or its restart
Outputs Core::delete_pass(int index, uint32_t tick, const ConnKey& key) {
  begin(tick);
  Outputs out;
  if (index < 0 || index >= PENDING_ENTRIES) {
    fail("delete pass without a pending entry");
    return out;
  }
  Pending* entry = &pending_[index];
  if (entry->busy) {
    if (entry->kind != PENDING_DELETE || !(entry->restart_due || (entry->stale && entry->reading))) {
      fail("delete pass on pending entry " + std::to_string(index) + " that is in use");
      return out;
    }
    if (!(entry->key == key)) fail("restarted delete carries another key");
    entry->reading = false;
    entry->stale = false;
    entry->restart_due = false;
    entry->failed = 0;
  } else {
    entry = &take_pending(index, PENDING_DELETE);
    entry->key = key;
  }
  continue_pass(index, out);
  finish();
  return out;
}

// full recount from the table, the key records and the source entries
void Core::check_all() {
  std::vector<int> tenant_sessions(TENANTS, 0);
  std::unordered_map<uint64_t, int> source_sessions;
  std::vector<int> pair_sessions(PAIRS, 0);
  uint32_t live = 0;
  for (int slot = 0; slot < SLOTS; slot++) {
    bool occupied = table_[slot].state != ENTRY_FREE;
    if (occupied != shadow_live_[slot]) fail("slot " + std::to_string(slot) + " state disagrees with its shadow");
    if (!occupied) continue;
    live++;
    const KeyRecord& record = image_[slot];
    if (!record.valid) fail("live slot " + std::to_string(slot) + " has no valid key record");
    tenant_sessions[record.tenant]++;
    source_sessions[uint64_t(record.tenant) << 32 | record.peer_addr]++;
    if (record.service != shadow_service_[slot])
      fail("live slot " + std::to_string(slot) + " record service field disagrees with its insert");
    if (record.service & SERVICE_COUNTED) pair_sessions[record.service & (PAIRS - 1)]++;
    ConnHash hash = seeds_.conn(shadow_key_[slot]);
    int bucket = (slot >> 3) & 0xFFF;
    if ((slot >> 15 ? hash.bucket_b : hash.bucket_a) != bucket || table_[slot].signature != hash.signature)
      fail("slot " + std::to_string(slot) + " is not a candidate of its key");
  }
  if (live != live_) fail("live count " + std::to_string(live_) + " but " + std::to_string(live) + " live slots");
  for (int tenant = 0; tenant < TENANTS; tenant++) {
    if (int(state_[tenant].sessions) != tenant_sessions[tenant])
      fail("tenant " + std::to_string(tenant) + " session count disagrees with its live entries");
    const TenantCounters& stats = stats_[tenant];
    if (((stats.admitted - stats.expired) & COUNTER_MASK) != state_[tenant].sessions)
      fail("tenant " + std::to_string(tenant) + " admitted minus expired is not its session count");
  }
  for (int pair = 0; pair < PAIRS; pair++)
    if (int(service_count_[pair]) != pair_sessions[pair])
      fail("pair " + std::to_string(pair) + " session count " + std::to_string(service_count_[pair]) + " but " +
           std::to_string(pair_sessions[pair]) + " live entries name it");

  // every valid source entry names exactly one source, and no two share one
  std::set<uint64_t> seen;
  for (int index = 0; index < SOURCE_ENTRIES; index++) {
    const SourceEntry& e = sources_[index];
    if (!e.valid) continue;
    uint64_t source = seeds_.source_key(index >> 13, (index >> 3) & 0x3FF, e.quotient);
    if (!seen.insert(source).second) fail("two source entries hold one source");
    auto it = source_sessions.find(source);
    int expected = it == source_sessions.end() ? 0 : it->second;
    if (int(e.sessions) != expected) fail("source entry " + std::to_string(index) + " session count disagrees");
    if (it != source_sessions.end()) source_sessions.erase(it);
  }
  if (!source_sessions.empty()) fail("live connections whose source has no entry");
}

}  // namespace cac
