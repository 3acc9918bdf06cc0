// Frame-level forwarding reference
#include "cac/frames.hpp"

namespace cac {

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (0xEDB88320 & (0 - (crc & 1)));
  }
  return ~crc;
}

// FCS goes out least significant byte first
bool fcs_good(const std::vector<uint8_t>& bytes) {
  if (bytes.size() < 4) return false;
  uint32_t crc = crc32(bytes.data(), bytes.size() - 4);
  size_t n = bytes.size();
  uint32_t fcs = bytes[n - 4] | bytes[n - 3] << 8 | bytes[n - 2] << 16 | uint32_t(bytes[n - 1]) << 24;
  return crc == fcs;
}

void append_fcs(std::vector<uint8_t>& bytes) {
  uint32_t crc = crc32(bytes.data(), bytes.size());
  for (int i = 0; i < 4; i++) bytes.push_back(uint8_t(crc >> (8 * i)));
}

std::vector<SentFrame> forward_reference(const std::vector<Frame>& input,
                                         const std::function<bool(size_t)>& forward) {
  std::vector<SentFrame> output;
  for (size_t i = 0; i < input.size(); i++) {
    const Frame& frame = input[i];
    size_t length = frame.bytes.size();
    bool bad = frame.rx_error || !fcs_good(frame.bytes);

    // runts and bad short frames never start
    if (length < MIN_FRAME) continue;
    if (length <= SHORT_FRAME && bad) continue;
    if (!forward(i)) continue;

    SentFrame sent;
    sent.bytes = frame.bytes;
    if (length > MAX_FRAME) {
      sent.bytes.resize(MAX_FRAME);
      sent.tx_error = true;
    }
    if (bad) sent.tx_error = true;
    output.push_back(sent);
  }
  return output;
}

}  // namespace cac
