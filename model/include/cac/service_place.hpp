// Host placement of service map entries, by augmenting paths over the five tables
#pragma once

#include <cstdint>
#include <vector>

#include "cac/formats.hpp"

namespace cac {

struct ServiceWrite {
  int table = 0;
  int set = 0;
  ServiceEntry entry;  // all zero for a clear

  HostRequest request() const { return host_service_write(table, set, entry); }
};

// The writes go to the core as service map writes (opcode 9) in the order given. Each
// move writes the entry's new place before its old place is overwritten or cleared, so
// every key stays findable between any two writes.
struct Placement {
  bool ok = false;
  std::vector<ServiceWrite> writes;
  int moves = 0;  // entries moved to make room
};

// Keeps the host's image of the map. A call that fails changes nothing and returns no
// writes. Keys are PairKey::pack() values.
class ServicePlace {
 public:
  ServicePlace();

  // Shortest augmenting path (breadth first over the places) when all five places of
  // the key are taken. Fails for a key already placed, or when no path exists.
  Placement add(uint32_t pair_key, int pair, int quota_class);
  Placement remove(uint32_t pair_key);
  Placement change_class(uint32_t pair_key, int quota_class);
  // to the key's place in another table, which must be free
  Placement move(uint32_t pair_key, int table);

  int find(uint32_t pair_key) const;  // table, or -1
  const ServiceEntry& entry(int table, int set) const { return places_[table * SERVICE_SETS + set].entry; }
  int size() const { return size_; }
  int last_search() const { return last_search_; }  // places visited by the last add

 private:
  struct Place {
    ServiceEntry entry;
    uint32_t key = 0;
  };

  void write(Placement& placement, int place, const ServiceEntry& entry, uint32_t key);

  std::vector<Place> places_;
  std::vector<int> parent_;
  std::vector<uint32_t> visited_;
  uint32_t search_ = 0;
  int size_ = 0;
  int last_search_ = 0;
};

}  // namespace cac
