// Frames and host steps of the top-level testbench harness
#pragma once

#include <cstdarg>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "../common/spi_host.hpp"
#include "cac/core.hpp"
#include "cac/frames.hpp"
#include "cac/service_place.hpp"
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
  int verdict = -1;              // -1 not yet, 0 drop, 1 forward, as the model decided
  int core_verdict = -1;         // as the core sent it
  bool output_done = false;
  double issue_ns = -1;          // first pass issued, a restart not counted
  double end_ns = -1;            // last byte sent
};

struct Output {
  std::vector<uint8_t> bytes;
  bool tx_error = false;
  long first_error = -1;         // first byte sent with TX_ER
  double start_ns = 0;
};

// register map, as the interface document gives it

enum Register : uint16_t {
  REG_ID = 0x0000,
  REG_STATUS = 0x0001,
  REG_PORT_ENABLE = 0x0002,
  REG_VXLAN_PORT = 0x0003,
  REG_UNTRACKED = 0x0004,
  REG_GLOBAL_LIMIT = 0x0005,
  REG_LIVE = 0x0006,
  REG_SCAN_GAP = 0x0007,
  REG_AGE_DIVIDER = 0x0008,
  REG_FEATURES = 0x0009,
  REG_HOST_COMMAND = 0x0010,
  REG_HOST_ARG0 = 0x0011,
  REG_HOST_RESULT0 = 0x0018,
  REG_LOG_STATUS = 0x0020,
  REG_LOG_DROPS = 0x0021,
  REG_LOG_RECORD0 = 0x0022,
  REG_RX_STATS = 0x0040,
  REG_TX_STATS = 0x0060,
  REG_FLASH_ADDRESS = 0x0030,
  REG_FLASH_COMMAND = 0x0031,
  REG_FLASH_STATUS = 0x0032,
  REG_REBOOT = 0x0033,
  REG_MDIO_COMMAND = 0x000A,
  REG_MDIO_STATUS = 0x000B,
  REG_FLASH_PAGE = 0x0100,
};

constexpr uint32_t DEVICE_ID = 0x43414331;

// harness services for the directed scenarios of scenarios.cpp

extern std::unique_ptr<cac::Core> model;
extern cac::Seeds host_seeds;
extern std::set<std::pair<int, int>> map_places_used;  // {table * 512 + set, way}
extern std::vector<cac::KeyRecord> core_inserts;     // records of the core's SDRAM writes
extern std::vector<cac::DenialRecord> core_denials;  // the core's denial records

cac::TenantConfig tenant_config(int tenant);
void host_write(uint16_t address, std::vector<uint32_t> words);
void host_read(uint16_t address, int count, std::function<void(const std::vector<uint32_t>&)> on_read);
void host_poll(uint16_t address, uint32_t mask, uint32_t value);
void host_call(std::function<void()> call);
void host_wait(double us);
void host_wait_until(std::function<bool()> condition);
// runs build, whose steps then go ahead of every step already queued
void host_next(std::function<void()> build);
void host_operation(const cac::HostRequest& request,
                    std::function<void(const std::vector<uint32_t>&)> on_result = nullptr);

// the harness's own host state
extern uint16_t vxlan_port_setting;  // as the ports use it
extern uint16_t vxlan_register;      // as the host last wrote it
bool enabled_at(int port, double t);
int traffic_tenant_count();  // tenants 1 to N carry the traffic
bool traffic_running();
void card_reset(double us);
void write_enable(uint32_t mask);  // PORT_ENABLE, with the change recorded for the SFD checks
int host_issues(int opcode);  // host operations of this opcode that the core issued since its reset

// a record read at LOG_RECORD0 to LOG_RECORD3, held against the model's denials
void log_record_read(const std::vector<uint32_t>& words);

// A frame that the PHY model of its port starts at a set time. Traffic of the port's
// profile holds back while a scripted frame is due, and sent points at the frame once
// it has started. The gap after a profile frame is stretched for its load and can run
// past the set time, so an exact frame cuts it short once 12 idle bytes have passed.
struct Scripted {
  int port = 0;
  double at_ns = 0;
  FrameSpec spec;
  Sent* sent = nullptr;
  bool exact = false;
};

Scripted* send_at(int port, double at_ns, FrameSpec spec, bool exact = false);

// core cycles between two issue times, and the issue grid of the core in cycles (1 for an
// operation a cycle, 2 for a two-cycle slot, 0 before two issues were seen)
long cycles_between(double from_ns, double to_ns);
int issue_unit_cycles();

// scenario entry points, called by the harness
bool start_scenario(const std::string& name, const std::vector<std::string>& args);
void scenario_tick();
bool scenario_busy();  // holds the end checks back
void scenario_issue(int kind, const cac::Descriptor& descriptor, const cac::Outputs& out,
                    const cac::Wide& payload);
void scenario_end_checks();
void scenario_reboot_pulse(double fall_ns, double width_ns);
void scenario_flash_event(int command, int address, int busy);

// resets, a lost receive clock and a port disable against ARB's heads (resets.cpp)
bool resets_start(const std::string& name, const std::vector<std::string>& args);
void resets_tick();
bool resets_busy();
void resets_issue(int kind, const cac::Descriptor& descriptor, const cac::Outputs& out);
void resets_end_checks();

// kept counts across the global reset and the VXLAN port at the parsers (ports.cpp)
bool ports_start(const std::string& name, const std::vector<std::string>& args);
void ports_tick();
bool ports_busy();
void ports_issue(int kind, const cac::Descriptor& descriptor, const cac::Outputs& out);
void ports_output(int direction, const Output& got);
void ports_end_checks();

// SCAN_GAP at the host's floor and ceiling (scan.cpp)
void scan_floor_start();
bool scan_floor_busy();
void scan_floor_issue(int kind, const cac::Wide& payload);
void scan_floor_end_checks();

// service quota (service.cpp): case lines, bring-up, scenarios and end checks
bool service_directive(const std::vector<std::string>& words, std::string& error);
bool service_used();
void service_note_event(const std::string& name);
void service_bring_up();
int service_ports(uint16_t& base);     // destination ports of new flows, 0 for the usual ones
double service_setup_us();             // host time that the bring-up spends on pairs
bool service_start(const std::string& name, const std::vector<std::string>& args);
void service_tick();
bool service_busy();
void service_issue(int kind, const cac::Descriptor& descriptor, const cac::Outputs& out, const cac::Wide& payload);
void service_result(int opcode, const cac::HostResult& result, int64_t entries);
void service_core_reset();
void service_final_reads();
void service_end_checks();
int64_t pair_live_entries(int pair);  // live entries whose record names the pair as counted

}  // namespace tb
