// SPI master of the pin-level testbenches: a host program run as transfers at the pins,
// mode 0 at 10 MHz, four 25 ns ticks a bit
#pragma once

#include <cstddef>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <utility>
#include <vector>

class SpiWire {
 public:
  int sck = 0, mosi = 0, cs_n = 1;
  bool busy = false;

  void write(uint16_t address, const std::vector<uint32_t>& words) {
    begin();
    push(0x02, 8);
    push(address, 16);
    for (uint32_t word : words) push(word, 32);
  }

  // a read has a turnaround byte before its words
  void read(uint16_t address, int count) {
    begin();
    push(0x03, 8);
    push(address, 16);
    push(0, 8);
    for (int i = 0; i < count; i++) push(0, 32);
  }

  // one tick; true when the transfer has just ended
  bool tick(int miso) {
    switch (phase_) {
      case 0:
        if (--ticks_ <= 0) phase_ = 1;
        break;
      case 1:
        if (tick_in_bit_ == 0) {
          mosi = out_bits_[bit_];
          sck = 0;
        } else if (tick_in_bit_ == 2) {
          in_bits_.push_back(miso);
          sck = 1;
        }
        if (++tick_in_bit_ == 4) {
          tick_in_bit_ = 0;
          if (++bit_ == out_bits_.size()) {
            phase_ = 2;
            ticks_ = 4;
            sck = 0;
          }
        }
        break;
      case 2:
        if (--ticks_ <= 0) {
          cs_n = 1;
          phase_ = 3;
          ticks_ = 4;
        }
        break;
      case 3:
        if (--ticks_ <= 0) {
          busy = false;
          return true;
        }
        break;
    }
    return false;
  }

  std::vector<uint32_t> read_words() const {
    std::vector<uint32_t> words;
    for (size_t at = 32; at + 32 <= in_bits_.size(); at += 32) {
      uint32_t word = 0;
      for (int i = 0; i < 32; i++) word = word << 1 | uint32_t(in_bits_[at + i]);
      words.push_back(word);
    }
    return words;
  }

 private:
  std::vector<int> out_bits_, in_bits_;
  size_t bit_ = 0;
  int phase_ = 0;  // 0 select setup, 1 bits, 2 hold, 3 deselected gap
  int ticks_ = 0;
  int tick_in_bit_ = 0;

  void begin() {
    out_bits_.clear();
    in_bits_.clear();
    bit_ = 0;
    phase_ = 0;
    ticks_ = 4;
    tick_in_bit_ = 0;
    cs_n = 0;
    sck = 0;
    busy = true;
  }

  void push(uint32_t value, int bits) {
    for (int i = bits - 1; i >= 0; i--) out_bits_.push_back((value >> i) & 1);
  }
};

// one step of the host program
struct HostStep {
  enum Type { WRITE, READ, WAIT_US, POLL, CALL, WAIT_CONDITION } type = CALL;
  uint16_t address = 0;
  std::vector<uint32_t> words;   // WRITE
  int count = 0;                 // READ
  uint32_t mask = 0, value = 0;  // POLL: repeat until (word & mask) == value
  int tries = 0;
  double wait_us = 0;
  std::function<void(const std::vector<uint32_t>&)> on_read;
  std::function<void()> call;
  std::function<bool()> condition;
  std::string label;
};

// Runs the steps in order. A poll that misses is put back in front by its owner, which
// decides how long to keep trying.
class SpiHost {
 public:
  std::deque<HostStep> steps;
  SpiWire wire;
  HostStep current;
  double wait_until_ns = 0;
  uint64_t transfers = 0;

  // one tick at now_ns; true when a read or poll has just ended, its words in wire
  bool tick(int miso, double now_ns) {
    if (!wire.busy) {
      if (now_ns < wait_until_ns) return false;
      while (!steps.empty()) {
        HostStep step = steps.front();
        steps.pop_front();
        if (step.type == HostStep::CALL) {
          if (step.call) step.call();
          continue;
        }
        if (step.type == HostStep::WAIT_US) {
          wait_until_ns = now_ns + step.wait_us * 1000.0;
          return false;
        }
        if (step.type == HostStep::WAIT_CONDITION) {
          if (!step.condition()) {
            steps.push_front(step);
            return false;
          }
          continue;
        }
        start(step);
        break;
      }
      if (!wire.busy) return false;
    }
    return wire.tick(miso) && current.type != HostStep::WRITE;
  }

  bool idle() const { return !wire.busy && steps.empty(); }

  // starts a transfer at once, outside the program order
  void start(const HostStep& step) {
    current = step;
    if (step.type == HostStep::WRITE) wire.write(step.address, step.words);
    else wire.read(step.address, step.type == HostStep::POLL ? 1 : step.count);
    transfers++;
  }

  // program steps, appended in order
  void write(uint16_t address, std::vector<uint32_t> words) {
    HostStep step;
    step.type = HostStep::WRITE;
    step.address = address;
    step.words = std::move(words);
    steps.push_back(step);
  }

  void read(uint16_t address, int count, std::function<void(const std::vector<uint32_t>&)> on_read) {
    HostStep step;
    step.type = HostStep::READ;
    step.address = address;
    step.count = count;
    step.on_read = std::move(on_read);
    steps.push_back(step);
  }

  void poll(uint16_t address, uint32_t mask, uint32_t value) {
    HostStep step;
    step.type = HostStep::POLL;
    step.address = address;
    step.mask = mask;
    step.value = value;
    steps.push_back(step);
  }

  void wait(double us) {
    HostStep step;
    step.type = HostStep::WAIT_US;
    step.wait_us = us;
    steps.push_back(step);
  }

  void wait_until(std::function<bool()> condition) {
    HostStep step;
    step.type = HostStep::WAIT_CONDITION;
    step.condition = std::move(condition);
    steps.push_back(step);
  }

  void call(std::function<void()> function) {
    HostStep step;
    step.type = HostStep::CALL;
    step.call = std::move(function);
    steps.push_back(step);
  }

  // a poll that missed runs again after 2 us
  void retry(double now_ns) {
    steps.push_front(current);
    wait_until_ns = now_ns + 2000.0;
  }

};
