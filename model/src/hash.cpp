// Keyed Toeplitz hashes and the source bijection
#include "cac/hash.hpp"

namespace cac {

uint64_t toeplitz(const Wide& key, int key_bits, const Wide& seed, int out_bits) {
  uint64_t out = 0;
  for (int i = 0; i < key_bits; i++)
    if (key.bit(i)) out ^= seed.get(i, out_bits);
  return out;
}

// rows as in the formats chapter, over the whole 28-bit pair key
const uint32_t PAIR_SET_MASK[SERVICE_TABLES][9] = {
    {0x6010001, 0xA104002, 0x5400404, 0x0881008, 0x4482010, 0x0280820, 0x8140240, 0x40E0080, 0x8048100},
    {0x2008001, 0xB020003, 0x1400407, 0x0A0100D, 0x8600815, 0x8300226, 0x0142045, 0x40D0092, 0x4044144},
    {0x4201001, 0x2220003, 0x1104007, 0x890020D, 0x4488013, 0x8282025, 0x0140861, 0x40C0483, 0xC0501C0},
    {0x6010001, 0xF004003, 0x1040407, 0x484020E, 0x048081A, 0x826002C, 0x8141043, 0x00C2091, 0x4048181},
    {0x6001001, 0x2804003, 0x9400807, 0x090800B, 0x4460019, 0xC290034, 0x0182043, 0xC0C0291, 0x0040542},
};

uint32_t pair_quotient(uint32_t pair_key) { return (pair_key >> 9) & 0x7FFFF; }

int pair_set(uint32_t pair_key, int table) {
  int set = 0;
  for (int j = 0; j < 9; j++) set |= (__builtin_popcount(pair_key & PAIR_SET_MASK[table][j]) & 1) << j;
  return set;
}

// Row j of every table holds key bit j and lower key bits only, so the low bits follow one
// by one from the set, the quotient and the bits already found.
uint32_t pair_key_at(int table, int set, uint32_t quotient) {
  uint32_t key = (quotient & 0x7FFFF) << 9;
  for (int j = 0; j < 9; j++) {
    uint32_t rest = PAIR_SET_MASK[table][j] & ~(1u << j);
    uint32_t bit = uint32_t((set >> j) & 1) ^ (__builtin_popcount(key & rest) & 1);
    key |= bit << j;
  }
  return key;
}

Seeds::Seeds() {
  for (auto& w : words_) w = 0;
  rebuild();
}

void Seeds::write_word(int index, uint32_t word) {
  if (index < 0 || index > 12) return;
  words_[index] = word;
  rebuild();
}

// Column i of a Toeplitz matrix is the seed slice starting at bit i, so a hash is
// the XOR of the columns of the key's set bits.
void Seeds::rebuild() {
  Wide conn_seed, map_seed, source_seed;
  for (int i = 0; i < 5; i++) conn_seed.set(32 * i, 32, words_[i]);
  for (int i = 0; i < 2; i++) map_seed.set(32 * i, 32, words_[5 + i]);
  for (int i = 0; i < 6; i++) source_seed.set(32 * i, 32, words_[7 + i]);
  conn_seed = conn_seed.masked(142);
  map_seed = map_seed.masked(42);

  for (int i = 0; i < CONN_KEY_BITS; i++) conn_columns_[i] = conn_seed.get(i, 36);
  for (int i = 0; i < 25; i++) map_columns_[i] = map_seed.get(i, 18);
  for (int r = 0; r < 3; r++)
    for (int i = 0; i < 21; i++) round_columns_[r][i] = source_seed.get(41 * r + i, 21);
  for (int i = 0; i < 32; i++) set_b_columns_[i] = source_seed.get(123 + i, 10);
}

ConnHash Seeds::conn(const ConnKey& key) const {
  Wide bits = key.pack();
  uint64_t h = 0;
  for (int i = 0; i < CONN_KEY_BITS; i++)
    if (bits.bit(i)) h ^= conn_columns_[i];
  return {int(h & 0xFFF), int((h >> 12) & 0xFFF), int((h >> 24) & 0xFFF)};
}

MapHash Seeds::map(bool vni, uint32_t id) const {
  uint32_t key = (id & 0xFFFFFF) | uint32_t(vni) << 24;
  uint32_t h = 0;
  for (int i = 0; i < 25; i++)
    if ((key >> i) & 1) h ^= map_columns_[i];
  return {int(h & 0x1FF), int((h >> 9) & 0x1FF)};
}

uint32_t Seeds::round(int r, uint32_t half) const {
  uint32_t out = 0;
  for (int i = 0; i < 21; i++)
    if ((half >> i) & 1) out ^= round_columns_[r][i];
  return out;
}

uint32_t Seeds::set_b_offset(uint32_t quotient) const {
  uint32_t out = 0;
  for (int i = 0; i < 32; i++)
    if ((quotient >> i) & 1) out ^= set_b_columns_[i];
  return out;
}

// three rounds over 21-bit halves
uint64_t Seeds::feistel(uint64_t x) const {
  const uint32_t mask = (1u << 21) - 1;
  uint32_t left = (x >> 21) & mask;
  uint32_t right = x & mask;
  uint32_t left1 = left ^ round(0, right);
  uint32_t right2 = right ^ round(1, left1);
  uint32_t left3 = left1 ^ round(2, right2);
  return uint64_t(left3) << 21 | right2;
}

uint64_t Seeds::feistel_inverse(uint64_t h) const {
  const uint32_t mask = (1u << 21) - 1;
  uint32_t left3 = (h >> 21) & mask;
  uint32_t right2 = h & mask;
  uint32_t left1 = left3 ^ round(2, right2);
  uint32_t right = right2 ^ round(1, left1);
  uint32_t left = left1 ^ round(0, right);
  return uint64_t(left) << 21 | right;
}

SourceHash Seeds::source(int tenant, uint32_t peer_addr) const {
  uint64_t x = uint64_t(tenant & 0x3FF) << 32 | peer_addr;
  uint64_t h = feistel(x);
  uint32_t quotient = uint32_t(h >> 10);
  int set_a = int(h & 0x3FF);
  int set_b = int((h & 0x3FF) ^ set_b_offset(quotient));
  return {set_a, set_b, quotient};
}

uint64_t Seeds::source_key(int half, int set, uint32_t quotient) const {
  uint32_t set_a = half ? (set ^ set_b_offset(quotient)) : set;
  uint64_t h = uint64_t(quotient) << 10 | (set_a & 0x3FF);
  return feistel_inverse(h);
}

}  // namespace cac
