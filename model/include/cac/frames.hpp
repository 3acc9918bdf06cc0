// Frame-level forwarding reference of one direction
#pragma once

#include <cstdint>
#include <functional>
#include <vector>

namespace cac {

constexpr int MIN_FRAME = 64;
constexpr int SHORT_FRAME = 128;  // described at the frame end with its FCS status
constexpr int MAX_FRAME = 2000;

struct Frame {
  std::vector<uint8_t> bytes;  // destination address to FCS
  bool rx_error = false;
};

struct SentFrame {
  std::vector<uint8_t> bytes;
  bool tx_error = false;
  bool operator==(const SentFrame& o) const { return bytes == o.bytes && tx_error == o.tx_error; }
};

uint32_t crc32(const uint8_t* data, size_t length);
bool fcs_good(const std::vector<uint8_t>& bytes);
void append_fcs(std::vector<uint8_t>& bytes);

// Expected output of a direction. forward(i) is the core's verdict for input frame i
// and is asked only for frames that reach the verdict store.
std::vector<SentFrame> forward_reference(const std::vector<Frame>& input,
                                         const std::function<bool(size_t)>& forward);

}  // namespace cac
