// Hashes against hand-worked values and the bit-by-bit definition
#include <random>

#include "cac/hash.hpp"
#include "check.hpp"

using namespace cac;

// Seed bits S0..S4 = 0,1,1,0,1 and key bits K0..K3 = 1,1,0,1:
// bit 0 = K0S0 ^ K1S1 ^ K2S2 ^ K3S3 = 0^1^0^0 = 1, bit 1 = K0S1 ^ K1S2 ^ K2S3 ^ K3S4 = 1^1^0^1 = 1.
// Key bits 0,1,1,0 give bit 0 = S1^S2 = 0 and bit 1 = S2^S3 = 1.
TEST(toeplitz_hand_worked) {
  Wide seed;
  seed.set(0, 5, 0x16);
  Wide key;
  key.set(0, 4, 0xB);
  CHECK_EQ(toeplitz(key, 4, seed, 2), 3u);
  key.set(0, 4, 0x6);
  CHECK_EQ(toeplitz(key, 4, seed, 2), 2u);
}

// A key with bit i alone returns seed bits i .. i+m-1.
TEST(toeplitz_single_bit_is_seed_slice) {
  Wide seed = Wide::from_hex("2d5e_9a31_77c0_14f8_b6a2_0153_e9d4_c88f");
  for (int i = 0; i < 20; i++) {
    Wide key;
    key.set_bit(i, true);
    CHECK_EQ(toeplitz(key, 20, seed, 18), seed.get(i, 18));
  }
}

TEST(conn_hash_hand_worked) {
  Seeds seeds;
  // S0 = S1 = 1: local_port 1 sets K0, so h bit 0 = S0 and h bit 1 = S1, h = 3.
  seeds.write_word(0, 0x3);
  ConnKey key;
  key.tuple.local_port = 1;
  ConnHash h = seeds.conn(key);
  CHECK_EQ(h.bucket_a, 3);
  CHECK_EQ(h.bucket_b, 0);
  CHECK_EQ(h.signature, 0);
  // local_port 2 sets K1: h bit 0 = S1 = 1, h bit 1 = S2 = 0.
  key.tuple.local_port = 2;
  CHECK_EQ(seeds.conn(key).bucket_a, 1);

  // Tenant bit 0 is key bit 97. Seed bit 121 (word 3, bit 25) lands it on h bit 24,
  // the signature's lowest bit, and seed bit 109 on h bit 12, bucket B bit 0.
  Seeds tenant_seeds;
  tenant_seeds.write_word(3, 1u << 25 | 1u << 13);
  ConnKey tenant_key;
  tenant_key.tenant = 1;
  ConnHash t = tenant_seeds.conn(tenant_key);
  CHECK_EQ(t.signature, 1);
  CHECK_EQ(t.bucket_b, 1);
  CHECK_EQ(t.bucket_a, 0);

  // Seed bits 142 and up are ignored.
  Seeds high;
  high.write_word(4, 0xFFFFC000);
  ConnKey top;
  top.tenant = 0x200;  // key bit 106
  CHECK_EQ(high.conn(top).signature, 0);
}

TEST(conn_hash_matches_definition) {
  std::mt19937_64 random(3);
  Seeds seeds;
  Wide seed;
  for (int i = 0; i < 5; i++) {
    uint32_t word = random();
    seeds.write_word(i, word);
    seed.set(32 * i, 32, word);
  }
  for (int n = 0; n < 200; n++) {
    ConnKey key;
    key.tenant = random() & 0x3FF;
    key.tuple.tcp = random() & 1;
    key.tuple.peer_addr = random();
    key.tuple.local_addr = random();
    key.tuple.peer_port = random();
    key.tuple.local_port = random();
    Wide bits = key.pack();
    uint64_t h = 0;
    for (int j = 0; j < 36; j++) {
      int parity = 0;
      for (int i = 0; i < 107; i++) parity ^= bits.bit(i) & seed.bit(i + j);
      h |= uint64_t(parity) << j;
    }
    ConnHash got = seeds.conn(key);
    CHECK_EQ(uint64_t(got.bucket_a), h & 0xFFF);
    CHECK_EQ(uint64_t(got.bucket_b), (h >> 12) & 0xFFF);
    CHECK_EQ(uint64_t(got.signature), (h >> 24) & 0xFFF);
  }
}

TEST(map_hash_hand_worked) {
  Seeds seeds;
  // Map seed word 0 is index 5. S0 = 1 and S9 = 1: id bit 0 gives h bits 0 and 9.
  seeds.write_word(5, 1u | 1u << 9);
  MapHash h = seeds.map(false, 1);
  CHECK_EQ(h.set0, 1);
  CHECK_EQ(h.set1, 1);
  // vni is key bit 24; seed bit 24 gives h bit 0 only.
  seeds.write_word(5, 1u << 24);
  CHECK_EQ(seeds.map(true, 0).set0, 1);
  CHECK_EQ(seeds.map(false, 0).set0, 0);
}

TEST(source_feistel_hand_worked) {
  Seeds seeds;
  // Zero seeds make the bijection the identity: set A is peer[9:0], set B equals set A.
  SourceHash plain = seeds.source(5, 0x12345678);
  CHECK_EQ(plain.set_a, 0x278);
  CHECK_EQ(plain.set_b, 0x278);
  CHECK_EQ(plain.quotient, uint32_t((uint64_t(5) << 32 | 0x12345678) >> 10));

  // Round 1 seed bit 0 alone: F1(R) = R[0]. With X = 1, L = 0 and R = 1, so L1 = 1,
  // R2 = R = 1, L3 = L1 = 1, and H = 2^21 + 1: set A is 1 and Q is 2^11.
  seeds.write_word(7, 1);
  SourceHash one = seeds.source(0, 1);
  CHECK_EQ(one.set_a, 1);
  CHECK_EQ(one.quotient, 2048u);
  CHECK_EQ(one.set_b, 1);

  // Set-B seed bit 0 (bit 123 of the source seed, word 10 bit 27) adds Q[0] to set B.
  Seeds set_b;
  set_b.write_word(10, 1u << 27);
  SourceHash odd = set_b.source(0, 1u << 10);  // Q = 1
  CHECK_EQ(odd.quotient, 1u);
  CHECK_EQ(odd.set_a, 0);
  CHECK_EQ(odd.set_b, 1);
}

TEST(source_bijection_round_trip) {
  std::mt19937_64 random(11);
  Seeds seeds;
  for (int i = 7; i < 13; i++) seeds.write_word(i, random());
  for (int n = 0; n < 2000; n++) {
    int tenant = random() & 0x3FF;
    uint32_t peer = random();
    uint64_t x = uint64_t(tenant) << 32 | peer;
    CHECK_EQ(seeds.feistel_inverse(seeds.feistel(x)), x);
    SourceHash h = seeds.source(tenant, peer);
    CHECK_EQ(seeds.source_key(0, h.set_a, h.quotient), x);
    CHECK_EQ(seeds.source_key(1, h.set_b, h.quotient), x);
  }
}
