// Frames and host steps of the top-level testbench harness
#pragma once

#include <cstdarg>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "../common/spi_host.hpp"
#include "cac/core.hpp"
#include "cac/frames.hpp"
#include "packet.hpp"

namespace tb {

constexpr double BYTE_NS = 8.0;

double now_ns();
void fail(const char* format, ...);
void note(const char* format, ...);
int error_count();

// a frame as the PHY model sent it, followed through the device
struct Sent {
  uint64_t number = 0;           // per receive port
  int port = 0;
  std::vector<uint8_t> bytes;    // after the SFD, as sent
  bool fcs_good = true;
  bool rx_error = false;
  int rx_error_at = -1;
  double start_ns = 0;           // first preamble byte
  double sfd_ns = 0;
  size_t bytes_sent = 0;         // less than bytes.size() when the clock stopped
  bool aborted = false;

  bool may_drop = false;         // SFD close to an enable change, a reset or a full buffer
  bool must_drop = false;        // port disabled for certain
  bool may_drop_at_sfd = false;  // the parts of may_drop known at the SFD
  bool resetting_at_sfd = false;
  int taken = -1;                // as the port's counters tell: 1 accepted, 0 dropped, -1 not yet
  bool ignored = false;          // no counter moved: the receive side was in reset
  bool flushed = false;          // in flight at a global reset, fate unknown
  bool described = false;
  bool dropped_at_sfd = false;
  int seq = -1;
  cac::Descriptor expected;
  bool close_expected = false;
  int verdict = -1;              // -1 not yet, 0 drop, 1 forward
  bool output_done = false;
};

struct Output {
  std::vector<uint8_t> bytes;
  bool tx_error = false;
  long first_error = -1;         // first byte sent with TX_ER
  double start_ns = 0;
};

}  // namespace tb
