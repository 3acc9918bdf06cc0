// Fixed 256-bit vector used for packed formats and trace payloads
#pragma once

#include <cstdint>
#include <string>

namespace cac {

struct Wide {
  uint64_t word[4] = {0, 0, 0, 0};

  bool bit(int index) const { return (word[index >> 6] >> (index & 63)) & 1; }

  void set_bit(int index, bool value) {
    uint64_t mask = uint64_t(1) << (index & 63);
    if (value)
      word[index >> 6] |= mask;
    else
      word[index >> 6] &= ~mask;
  }

  // width 1 to 64, lo + width <= 256
  uint64_t get(int lo, int width) const {
    int index = lo >> 6;
    int shift = lo & 63;
    uint64_t value = word[index] >> shift;
    if (shift != 0 && index < 3) value |= word[index + 1] << (64 - shift);
    if (width < 64) value &= (uint64_t(1) << width) - 1;
    return value;
  }

  void set(int lo, int width, uint64_t value) {
    for (int i = 0; i < width; i++) set_bit(lo + i, (value >> i) & 1);
  }

  Wide masked(int width) const {
    Wide result;
    for (int i = 0; i < width; i++) result.set_bit(i, bit(i));
    return result;
  }

  bool operator==(const Wide& other) const {
    for (int i = 0; i < 4; i++)
      if (word[i] != other.word[i]) return false;
    return true;
  }
  bool operator!=(const Wide& other) const { return !(*this == other); }

  std::string hex(int width) const {
    static const char digits[] = "0123456789abcdef";
    std::string text;
    for (int nibble = (width + 3) / 4 - 1; nibble >= 0; nibble--)
      text += digits[get(nibble * 4, 4)];
    return text;
  }

  static Wide from_hex(const std::string& text) {
    Wide result;
    int position = 0;
    for (auto it = text.rbegin(); it != text.rend() && position < 256; ++it) {
      char c = *it;
      int value;
      if (c >= '0' && c <= '9')
        value = c - '0';
      else if (c >= 'a' && c <= 'f')
        value = c - 'a' + 10;
      else if (c >= 'A' && c <= 'F')
        value = c - 'A' + 10;
      else if (c == '_')
        continue;
      else
        break;
      result.set(position, 4, value);
      position += 4;
    }
    return result;
  }
};

}  // namespace cac
