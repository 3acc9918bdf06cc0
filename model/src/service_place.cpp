// Host placement of service map entries
#include "cac/service_place.hpp"

#include <algorithm>

#include "cac/hash.hpp"

namespace cac {

static const int PLACES = SERVICE_TABLES * SERVICE_SETS;
static const uint32_t KEY_MASK = (1u << 28) - 1;

ServicePlace::ServicePlace() : places_(PLACES), parent_(PLACES, -1), visited_(PLACES, 0) {}

int ServicePlace::find(uint32_t pair_key) const {
  pair_key &= KEY_MASK;
  for (int table = 0; table < SERVICE_TABLES; table++) {
    const Place& place = places_[table * SERVICE_SETS + pair_set(pair_key, table)];
    if (place.entry.valid && place.key == pair_key) return table;
  }
  return -1;
}

void ServicePlace::write(Placement& placement, int place, const ServiceEntry& entry, uint32_t key) {
  places_[place].entry = entry;
  places_[place].key = key;
  ServiceWrite w;
  w.table = place / SERVICE_SETS;
  w.set = place % SERVICE_SETS;
  w.entry = entry;
  placement.writes.push_back(w);
}

Placement ServicePlace::add(uint32_t pair_key, int pair, int quota_class) {
  Placement result;
  pair_key &= KEY_MASK;
  last_search_ = 0;
  if (find(pair_key) >= 0) return result;

  ServiceEntry fresh;
  fresh.valid = true;
  fresh.quotient = pair_quotient(pair_key);
  fresh.pair = pair & (PAIRS - 1);
  fresh.quota_class = quota_class & (QUOTA_CLASSES - 1);

  if (++search_ == 0) {
    std::fill(visited_.begin(), visited_.end(), 0);
    search_ = 1;
  }

  // the key's own places, lowest table first
  std::vector<int> queue;
  int found = -1;
  for (int table = 0; table < SERVICE_TABLES && found < 0; table++) {
    int place = table * SERVICE_SETS + pair_set(pair_key, table);
    visited_[place] = search_;
    parent_[place] = -1;
    if (!places_[place].entry.valid)
      found = place;
    else
      queue.push_back(place);
  }

  // breadth first: each occupant may go to its places in the other four tables
  for (size_t head = 0; found < 0 && head < queue.size(); head++) {
    int from = queue[head];
    uint32_t occupant = places_[from].key;
    for (int table = 0; table < SERVICE_TABLES && found < 0; table++) {
      if (table == from / SERVICE_SETS) continue;
      int to = table * SERVICE_SETS + pair_set(occupant, table);
      if (visited_[to] == search_) continue;
      visited_[to] = search_;
      parent_[to] = from;
      if (!places_[to].entry.valid)
        found = to;
      else
        queue.push_back(to);
    }
  }
  last_search_ = int(queue.size()) + (found >= 0);
  if (found < 0) return result;

  // Walk back from the free place, so each entry is written at its new place before the
  // next write overwrites its old one.
  int to = found;
  while (parent_[to] >= 0) {
    int from = parent_[to];
    Place moving = places_[from];
    write(result, to, moving.entry, moving.key);
    result.moves++;
    to = from;
  }
  write(result, to, fresh, pair_key);
  size_++;
  result.ok = true;
  return result;
}

Placement ServicePlace::remove(uint32_t pair_key) {
  Placement result;
  pair_key &= KEY_MASK;
  int table = find(pair_key);
  if (table < 0) return result;
  write(result, table * SERVICE_SETS + pair_set(pair_key, table), ServiceEntry(), 0);
  size_--;
  result.ok = true;
  return result;
}

Placement ServicePlace::change_class(uint32_t pair_key, int quota_class) {
  Placement result;
  pair_key &= KEY_MASK;
  int table = find(pair_key);
  if (table < 0) return result;
  int place = table * SERVICE_SETS + pair_set(pair_key, table);
  ServiceEntry changed = places_[place].entry;
  changed.quota_class = quota_class & (QUOTA_CLASSES - 1);
  write(result, place, changed, pair_key);
  result.ok = true;
  return result;
}

Placement ServicePlace::move(uint32_t pair_key, int table) {
  Placement result;
  pair_key &= KEY_MASK;
  int from_table = find(pair_key);
  if (from_table < 0 || table < 0 || table >= SERVICE_TABLES || table == from_table) return result;
  int from = from_table * SERVICE_SETS + pair_set(pair_key, from_table);
  int to = table * SERVICE_SETS + pair_set(pair_key, table);
  if (places_[to].entry.valid) return result;
  ServiceEntry moving = places_[from].entry;
  write(result, to, moving, pair_key);
  write(result, from, ServiceEntry(), 0);
  result.moves = 1;
  result.ok = true;
  return result;
}

}  // namespace cac
