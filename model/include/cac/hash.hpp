// Keyed Toeplitz hashes and the source bijection
#pragma once

#include <cstdint>

#include "cac/bits.hpp"
#include "cac/formats.hpp"

namespace cac {

// output bit j is the parity of key[i] & seed[i + j] over i < key_bits
uint64_t toeplitz(const Wide& key, int key_bits, const Wide& seed, int out_bits);

struct ConnHash {
  int bucket_a;
  int bucket_b;
  int signature;
};

struct SourceHash {
  int set_a;
  int set_b;
  uint32_t quotient;
};

struct MapHash {
  int set0;
  int set1;
};

// Fixed pair hash of the service map. Set bit j of table k is the parity of the pair key
// under PAIR_SET_MASK[k][j].
extern const uint32_t PAIR_SET_MASK[SERVICE_TABLES][9];
uint32_t pair_quotient(uint32_t pair_key);
int pair_set(uint32_t pair_key, int table);
// the key back from a table, a set and a quotient
uint32_t pair_key_at(int table, int set, uint32_t quotient);

class Seeds {
 public:
  Seeds();

  // host seed word index: 0..4 connection, 5..6 map, 7..12 source
  void write_word(int index, uint32_t word);
  uint32_t word(int index) const { return words_[index]; }

  ConnHash conn(const ConnKey& key) const;
  MapHash map(bool vni, uint32_t id) const;
  SourceHash source(int tenant, uint32_t peer_addr) const;

  // source key X = {tenant, peer_addr} back from an entry's half, set and quotient
  uint64_t source_key(int half, int set, uint32_t quotient) const;

  uint64_t feistel(uint64_t x) const;
  uint64_t feistel_inverse(uint64_t h) const;
  uint32_t round(int r, uint32_t half) const;
  uint32_t set_b_offset(uint32_t quotient) const;

 private:
  void rebuild();

  uint32_t words_[13];
  uint64_t conn_columns_[CONN_KEY_BITS];
  uint32_t map_columns_[25];
  uint32_t round_columns_[3][21];
  uint32_t set_b_columns_[32];
};

}  // namespace cac
