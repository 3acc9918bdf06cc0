// Frame-level forwarding reference
#include "cac/frames.hpp"
#include "check.hpp"

using namespace cac;

static Frame make(size_t length, uint8_t fill, bool good = true) {
  Frame f;
  f.bytes.assign(length - 4, fill);
  append_fcs(f.bytes);
  if (!good) f.bytes[10] ^= 1;
  return f;
}

TEST(crc_of_known_string) {
  const char* text = "123456789";
  CHECK_EQ(crc32(reinterpret_cast<const uint8_t*>(text), 9), 0xCBF43926u);
  Frame f = make(64, 0x55);
  CHECK(fcs_good(f.bytes));
  f.bytes[0] ^= 0x80;
  CHECK(!fcs_good(f.bytes));
}

TEST(forwarding_rules) {
  std::vector<Frame> in;
  in.push_back(make(64, 1));           // 0 forwarded
  in.push_back(make(60, 2));           // 1 runt
  in.push_back(make(100, 3, false));   // 2 bad short, dropped
  in.push_back(make(128, 4));          // 3 denied
  Frame long_bad = make(129, 5, false);
  in.push_back(long_bad);              // 4 bad long, sent with error
  Frame rx_error = make(300, 6);
  rx_error.rx_error = true;
  in.push_back(rx_error);              // 5 receive error, sent with error
  in.push_back(make(2100, 7));         // 6 cut at 2,000
  in.push_back(make(2000, 8));         // 7 full size, clean
  Frame short_rx = make(80, 9);
  short_rx.rx_error = true;
  in.push_back(short_rx);              // 8 short with receive error, dropped

  std::vector<size_t> asked;
  auto out = forward_reference(in, [&](size_t i) {
    asked.push_back(i);
    return i != 3;
  });
  CHECK_EQ(out.size(), size_t(5));
  CHECK(out[0].bytes == in[0].bytes && !out[0].tx_error);
  CHECK(out[1].bytes == in[4].bytes && out[1].tx_error);
  CHECK(out[2].bytes == in[5].bytes && out[2].tx_error);
  CHECK_EQ(out[3].bytes.size(), size_t(2000));
  CHECK(out[3].tx_error);
  CHECK(std::equal(out[3].bytes.begin(), out[3].bytes.end(), in[6].bytes.begin()));
  CHECK(out[4].bytes == in[7].bytes && !out[4].tx_error);
  CHECK_EQ(asked.size(), size_t(6));  // runts and bad short frames never reach a verdict
}
