// Harness of the netlist smoke testbench, called from tb_netlist.sv through DPI
#include "../common/spi_host.hpp"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vtb_netlist.h"
#include "cac/formats.hpp"
#include "cac/frames.hpp"
#include "cac/hash.hpp"
#include "packet.hpp"
#include "svdpi.h"
#include "verilated.h"

namespace {

VerilatedContext* context = nullptr;
int errors = 0;

double now_ns() { return context ? double(context->time()) / 1000.0 : 0.0; }

void fail(const char* format, ...) {
  errors++;
  va_list args;
  va_start(args, format);
  std::fprintf(stderr, "ERROR %10.3f us: ", now_ns() / 1000.0);
  std::vfprintf(stderr, format, args);
  std::fprintf(stderr, "\n");
  va_end(args);
}

void note(const char* format, ...) {
  va_list args;
  va_start(args, format);
  std::printf("%10.3f us: ", now_ns() / 1000.0);
  std::vprintf(format, args);
  std::printf("\n");
  std::fflush(stdout);
  va_end(args);
}

// Everything seen at the pins goes into the transcript, which the RTL and netlist runs
// must write identically. It holds no times, only contents and their order.
std::vector<std::string> transcript;

void record(const char* format, ...) {
  char line[8192];
  va_list args;
  va_start(args, format);
  std::vsnprintf(line, sizeof line, format, args);
  va_end(args);
  transcript.push_back(line);
}

std::string words_text(const std::vector<uint32_t>& words) {
  std::string text;
  char word[12];
  for (uint32_t w : words) {
    std::snprintf(word, sizeof word, " %08x", w);
    text += word;
  }
  return text;
}

// register map, as the interface document gives it
constexpr uint16_t REG_ID = 0x0000;
constexpr uint16_t REG_STATUS = 0x0001;
constexpr uint16_t REG_PORT_ENABLE = 0x0002;
constexpr uint16_t REG_LIVE = 0x0006;
constexpr uint16_t REG_HOST_COMMAND = 0x0010;
constexpr uint16_t REG_HOST_ARG0 = 0x0011;
constexpr uint16_t REG_HOST_RESULT0 = 0x0018;
constexpr uint16_t REG_LOG_STATUS = 0x0020;
constexpr uint16_t REG_LOG_DROPS = 0x0021;
constexpr uint16_t REG_LOG_RECORD0 = 0x0022;
constexpr uint16_t REG_RX_STATS = 0x0040;
constexpr uint16_t REG_TX_STATS = 0x0060;
constexpr uint32_t DEVICE_ID = 0x43414331;


// SPI master; a poll gives up after 2,000 reads
struct Spi : SpiHost {
  bool done = false;

  void finish() {
    std::vector<uint32_t> words = wire.read_words();
    if (current.type == HostStep::POLL && (words.empty() || (words[0] & current.mask) != current.value)) {
      if (++current.tries > 2000) {
        fail("register %04x never read %08x under mask %08x (last %08x)", current.address, current.value,
             current.mask, words.empty() ? 0 : words[0]);
        steps.clear();
        return;
      }
      retry(now_ns());
      return;
    }
    if (current.on_read) current.on_read(words);
  }

  void tick(int miso) {
    if (SpiHost::tick(miso, now_ns())) finish();
    done = idle() && now_ns() >= wait_until_ns;
  }
};

Spi spi;

void host_write(uint16_t address, std::vector<uint32_t> words) { spi.write(address, std::move(words)); }

void host_read(uint16_t address, int count, std::function<void(const std::vector<uint32_t>&)> on_read) {
  spi.read(address, count, std::move(on_read));
}

void host_poll(uint16_t address, uint32_t mask, uint32_t value) { spi.poll(address, mask, value); }

void host_wait(double us) { spi.wait(us); }

void host_wait_until(std::function<bool()> condition) { spi.wait_until(std::move(condition)); }

void host_call(std::function<void()> call) { spi.call(std::move(call)); }

// arguments, command, wait for STATUS bit 6, then the results if asked for
void host_operation(const cac::HostRequest& request,
                    std::function<void(const std::vector<uint32_t>&)> on_result = nullptr) {
  static const int argument_words[9] = {0, 3, 5, 3, 1, 4, 1, 2, 2};
  host_write(REG_HOST_ARG0, std::vector<uint32_t>(request.args, request.args + argument_words[request.opcode]));
  host_write(REG_HOST_COMMAND, {uint32_t(request.opcode)});
  host_poll(REG_STATUS, 1u << 6, 0);
  if (on_result) host_read(REG_HOST_RESULT0, 6, on_result);
}

// receive side of the four PHYs
struct Receiver {
  std::deque<std::vector<uint8_t>> queue;
  std::vector<uint8_t> stream;  // preamble, SFD and frame
  size_t position = 0;
  int gap = 0;
  uint8_t byte = 0;
  bool valid = false;
  int sent = 0;
};

Receiver receivers[4];
const double ppm[4] = {80.0, -60.0, 40.0, -100.0};

void receive_step(Receiver& rx) {
  rx.valid = false;
  rx.byte = 0;
  if (rx.position < rx.stream.size()) {
    rx.valid = true;
    rx.byte = rx.stream[rx.position++];
    if (rx.position == rx.stream.size()) rx.gap = 12;
    return;
  }
  if (rx.gap > 0) {
    rx.gap--;
    return;
  }
  if (rx.queue.empty()) return;
  rx.stream.assign(7, 0x55);
  rx.stream.push_back(0xD5);
  rx.stream.insert(rx.stream.end(), rx.queue.front().begin(), rx.queue.front().end());
  rx.queue.pop_front();
  rx.position = 0;
  rx.sent++;
  receive_step(rx);
}

bool receivers_idle() {
  for (auto& rx : receivers)
    if (!rx.queue.empty() || rx.position < rx.stream.size()) return false;
  return true;
}

// transmit side: frames as the PHYs received them, per port
struct Capture {
  bool in_frame = false, seen_sfd = false, error = false;
  std::vector<uint8_t> bytes;
  std::vector<std::pair<std::vector<uint8_t>, bool>> frames;
};

Capture captures[4];

// traffic: flows, frames and what each port must send
struct Flow {
  int tenant = 1;
  bool tcp = true;
  uint32_t peer = 0, local = 0;
  uint16_t peer_port = 0, local_port = 0;
};

std::vector<std::vector<uint8_t>> expected_out[4];
int dropped_from[4] = {0, 0, 0, 0};
uint32_t frame_id = 1;

void send(int port, const Flow& flow, uint8_t flags, int length, bool forward, tb::Kind kind = tb::Kind::TCP,
          uint16_t vlan = 0) {
  tb::FrameSpec s;
  s.kind = kind;
  if (kind == tb::Kind::TCP && !flow.tcp) s.kind = tb::Kind::UDP;
  s.id = frame_id++;
  s.length = length;
  s.tcp_flags = flags;
  s.vlan = vlan ? vlan : uint16_t(100 + flow.tenant);
  bool host_side = port & 1;
  s.src_addr = host_side ? flow.local : flow.peer;
  s.dst_addr = host_side ? flow.peer : flow.local;
  s.src_port = host_side ? flow.local_port : flow.peer_port;
  s.dst_port = host_side ? flow.peer_port : flow.local_port;
  std::vector<uint8_t> bytes = tb::build_frame(s);
  receivers[port].queue.push_back(bytes);
  if (forward) expected_out[port ^ 1].push_back(bytes);
  else dropped_from[port]++;
}

Flow tcp_flow(int tenant, uint32_t peer, uint16_t peer_port, uint32_t local) {
  Flow f;
  f.tenant = tenant;
  f.tcp = true;
  f.peer = 0xC6336400u + peer;
  f.peer_port = peer_port;
  f.local = 0x0A000000u + local;
  f.local_port = 443;
  return f;
}

Flow udp_flow(int tenant, uint32_t peer, uint16_t peer_port, uint32_t local) {
  Flow f = tcp_flow(tenant, peer, peer_port, local);
  f.tcp = false;
  f.local_port = 53;
  return f;
}

// tenants: 1 holds two sessions, 2 is open, 3 holds one session per source, 4 is disabled
constexpr int TENANTS = 4;

cac::TenantConfig tenant_config(int tenant) {
  cac::TenantConfig c;
  c.enabled = tenant != 4;
  c.rate = 131072;
  c.burst = 1600;
  c.session_limit = tenant == 1 ? 2 : 1000;
  c.source_rate = 65536;
  c.source_burst = 4000;
  c.source_session_limit = tenant == 3 ? 1 : 64;
  return c;
}

struct TenantCounts {
  uint64_t admitted = 0, denied = 0, expired = 0;
};

TenantCounts expected_counts[TENANTS + 1];
int expected_live = 0;
std::multiset<std::pair<int, int>> expected_denials;  // tenant, reason

void admit(int tenant) {
  expected_counts[tenant].admitted++;
  expected_live++;
}

void close_one(int tenant) {
  expected_counts[tenant].expired++;
  expected_live--;
}

void deny(int tenant, int reason) {
  expected_counts[tenant].denied++;
  expected_denials.insert({tenant, reason});
}

// after the queued frames have left the PHYs, time for verdicts and the SDRAM verify
void settle() {
  host_wait_until(receivers_idle);
  host_wait(20.0);
}

void bring_up(const cac::Seeds& seeds, const uint32_t* seed_words) {
  host_wait(10.0);
  host_poll(REG_ID, 0xFFFFFFFFu, DEVICE_ID);
  host_poll(REG_STATUS, 0x3, 0x3);
  host_call([]() { note("core and SDRAM ready"); });
  for (int i = 0; i < 13; i++) host_operation(cac::host_seed_write(i, seed_words[i]));

  std::set<std::pair<int, int>> used;
  for (int t = 1; t <= TENANTS; t++) {
    cac::TenantConfig config = tenant_config(t);
    host_operation(cac::host_config_write(t, config));
    cac::TenantState state;
    state.tokens = config.burst;
    host_operation(cac::host_state_write(t, state));

    cac::MapEntry entry;
    entry.valid = true;
    entry.vni = false;
    entry.id = uint32_t(100 + t);
    entry.tenant = t;
    cac::MapHash h = seeds.map(false, entry.id);
    bool placed = false;
    for (int table = 0; table < 2 && !placed; table++)
      for (int way = 0; way < 2 && !placed; way++) {
        int set = table ? h.set1 : h.set0;
        if (!used.insert({table * 512 + set, way}).second) continue;
        host_operation(cac::host_map_write(table, set, way, entry));
        placed = true;
      }
    if (!placed) fail("no place in the tenant map for VLAN %u", entry.id);
  }
  host_write(REG_PORT_ENABLE, {0xF});
  host_wait(3.0);
  host_call([]() { note("bring-up done, traffic starts"); });
}

// The traffic is directed: every frame's fate is known when it is queued. Frames of one
// step that depend on each other share a port, so their order at the core is fixed.
void traffic() {
  const uint8_t SYN = 0x02, ACK = 0x10, FIN_ACK = 0x11, RST = 0x04;
  Flow c1 = tcp_flow(1, 1, 40001, 1), c2 = tcp_flow(1, 2, 40002, 1), c3 = tcp_flow(1, 3, 40003, 2);
  Flow c5 = tcp_flow(3, 7, 41000, 5), c6 = tcp_flow(3, 7, 41001, 6), c7 = tcp_flow(4, 8, 42000, 7);
  Flow u1 = udp_flow(2, 5, 5000, 3), u2 = udp_flow(2, 6, 5001, 4), u3 = udp_flow(2, 9, 9999, 9);
  Flow stray = tcp_flow(2, 11, 43000, 11);

  host_call([=]() {
    note("openers within every limit");
    send(0, c1, SYN, 64, true);
    send(0, c2, SYN, 80, true);
    send(0, u1, 0, 96, true);
    send(2, c5, SYN, 64, true);
    send(2, u2, 0, 200, true);
    send(3, u3, 0, 72, true);  // a host-side opener goes through admission too
    admit(1);
    admit(1);
    admit(2);
    admit(3);
    admit(2);
    admit(2);
  });
  settle();

  host_call([=]() {
    note("established and untracked traffic both ways");
    send(1, c1, ACK, 200, true);
    send(1, u1, 0, 64, true);
    send(1, c1, ACK, 64, true, tb::Kind::ARP);
    send(0, c1, ACK, 600, true);
    send(0, c2, ACK, 64, true);
    send(0, u1, 0, 128, true);
    send(0, u1, 0, 90, true, tb::Kind::UDP, 999);  // unmapped VLAN, untracked
    send(2, c5, ACK, 1518, true);
    send(2, c5, ACK, 64, true, tb::Kind::IPV6);
    send(2, stray, ACK, 70, true);  // no entry, but not an opener either
    send(3, c5, ACK, 300, true);
    send(3, u3, 0, 64, true);
    send(3, u2, 0, 1000, true);
  });
  settle();

  host_call([=]() {
    note("openers over a limit");
    send(0, c3, SYN, 64, false);  // tenant 1 holds its two sessions
    send(0, c2, SYN, 64, true);   // a duplicate opener passes as established
    send(0, c7, SYN, 64, false);  // tenant 4 is disabled
    send(2, c6, SYN, 66, false);  // source 7 of tenant 3 holds its one session
    deny(1, cac::DENY_TENANT_SESSIONS);
    deny(4, cac::DENY_TENANT_DISABLED);
    deny(3, cac::DENY_SOURCE_SESSIONS);
  });
  settle();

  host_call([=]() {
    note("closes");
    send(0, c1, FIN_ACK, 64, true);
    send(1, c2, RST, 140, true);
    close_one(1);
    close_one(1);
  });
  settle();

  host_call([=]() {
    note("an opener admitted again after the closes, then plain traffic");
    send(0, c3, SYN, 64, true);
    admit(1);
    for (int i = 0; i < 4; i++) {
      send(0, u1, 0, 64 + 150 * i, true);
      send(1, u1, 0, 1400 - 300 * i, true);
      send(2, u2, 0, 100 + 40 * i, true);
      send(3, c5, ACK, 64 + 7 * i, true);
    }
    send(1, c3, ACK, 64, true);
  });
  settle();
}

std::vector<uint32_t> log_words;

void final_reads() {
  host_read(REG_RX_STATS, 32, [](const std::vector<uint32_t>& w) {
    for (int p = 0; p < 4; p++) {
      std::vector<uint32_t> port(w.begin() + 8 * p, w.begin() + 8 * p + 8);
      record("RX_STATS port %d:%s", p, words_text(port).c_str());
      if (port[0] != uint32_t(receivers[p].sent)) fail("port %d RX_FRAMES reads %u, %d sent", p, port[0], receivers[p].sent);
      for (int n = 1; n < 8; n++)
        if (port[n] != 0) fail("port %d receive counter %d reads %u, expected 0", p, n, port[n]);
    }
  });
  host_read(REG_TX_STATS, 16, [](const std::vector<uint32_t>& w) {
    for (int p = 0; p < 4; p++) {
      std::vector<uint32_t> port(w.begin() + 4 * p, w.begin() + 4 * p + 4);
      record("TX_STATS port %d:%s", p, words_text(port).c_str());
      if (port[0] != expected_out[p].size() || port[1] != uint32_t(dropped_from[p ^ 1]) || port[2] || port[3])
        fail("port %d transmit counters%s, expected %zu sent and %d dropped", p, words_text(port).c_str(),
             expected_out[p].size(), dropped_from[p ^ 1]);
    }
  });
  host_read(REG_LIVE, 1, [](const std::vector<uint32_t>& w) {
    record("LIVE_ENTRIES:%s", words_text(w).c_str());
    if (w[0] != uint32_t(expected_live)) fail("LIVE_ENTRIES reads %u, expected %d", w[0], expected_live);
  });
  for (int t = 1; t <= TENANTS; t++) {
    host_operation(cac::host_snapshot(t), [t](const std::vector<uint32_t>& w) {
      record("snapshot tenant %d:%s", t, words_text(w).c_str());
      uint64_t admitted = w[0] | uint64_t(w[1] & 0xFFFF) << 32;
      uint64_t denied = (w[1] >> 16) | uint64_t(w[2]) << 16;
      uint64_t expired = w[3] | uint64_t(w[4] & 0xFFFF) << 32;
      const TenantCounts& e = expected_counts[t];
      if (admitted != e.admitted || denied != e.denied || expired != e.expired)
        fail("tenant %d admitted %llu denied %llu expired %llu, expected %llu %llu %llu", t,
             (unsigned long long)admitted, (unsigned long long)denied, (unsigned long long)expired,
             (unsigned long long)e.admitted, (unsigned long long)e.denied, (unsigned long long)e.expired);
    });
  }
  host_read(REG_LOG_DROPS, 1, [](const std::vector<uint32_t>& w) {
    record("LOG_DROPS:%s", words_text(w).c_str());
    if (w[0] != 0) fail("LOG_DROPS reads %u", w[0]);
  });

  // every held record, oldest first; reading its last word pops it
  host_read(REG_LOG_STATUS, 1, [](const std::vector<uint32_t>& w) {
    record("LOG_STATUS:%s", words_text(w).c_str());
    uint32_t held = w[0] & 0x3FF;
    if (held != expected_denials.size()) fail("log ring holds %u records, expected %zu", held, expected_denials.size());
    std::deque<HostStep> reads;
    for (uint32_t i = 0; i < held && i < 16; i++) {
      HostStep step;
      step.type = HostStep::READ;
      step.address = REG_LOG_RECORD0;
      step.count = 4;
      step.on_read = [](const std::vector<uint32_t>& r) {
        record("log record:%s", words_text(r).c_str());
        cac::Wide wide;
        for (int k = 0; k < 4; k++) wide.set(32 * k, 32, r[size_t(k)]);
        cac::DenialRecord d = cac::DenialRecord::unpack(wide);
        auto it = expected_denials.find({d.tenant, d.reason});
        if (it == expected_denials.end()) fail("log record of tenant %d, reason %d, not expected", d.tenant, d.reason);
        else expected_denials.erase(it);
      };
      reads.push_back(step);
    }
    spi.steps.insert(spi.steps.begin(), reads.begin(), reads.end());
  });
  host_call([]() {
    for (auto& left : expected_denials) fail("no log record of tenant %d, reason %d", left.first, left.second);
  });
}

bool reached_end = false;
int flash_commands_seen = 0;

}  // namespace

extern "C" double tb_rx_half_period(int port) { return 4.0 / (1.0 + ppm[port & 3] * 1e-6); }

extern "C" int tb_rx_symbol(int port, int rising) {
  Receiver& rx = receivers[port & 3];
  if (rising) receive_step(rx);
  int nibble = rising ? (rx.byte & 0xF) : (rx.byte >> 4);
  return nibble | int(rx.valid) << 4;
}

extern "C" void tb_tx_byte(int port, int value, int enable, int error) {
  Capture& cap = captures[port & 3];
  if (enable) {
    if (!cap.in_frame) {
      cap.in_frame = true;
      cap.seen_sfd = false;
      cap.error = false;
      cap.bytes.clear();
    }
    if (error) cap.error = true;
    if (!cap.seen_sfd) {
      if (value == 0xD5) cap.seen_sfd = true;
      else if (value != 0x55) fail("port %d: preamble byte %02x", port, value);
      return;
    }
    cap.bytes.push_back(uint8_t(value));
    return;
  }
  if (cap.in_frame) {
    cap.in_frame = false;
    cap.frames.push_back({cap.bytes, cap.error});
  }
}

extern "C" int tb_tick(int miso, int program_n, int irq) {
  (void)irq;
  if (!program_n) fail("PROGRAMN pulled low");
  spi.tick(miso);
  int card_reset_n = now_ns() < 200.0 ? 0 : 1;
  int bits = spi.wire.mosi | spi.wire.sck << 1 | spi.wire.cs_n << 2 | card_reset_n << 3;
  if (spi.done) {
    reached_end = true;
    bits |= 1 << 7;
  }
  return bits;
}

extern "C" void tb_sdram_errors(int count) {
  if (count != 0) fail("the SDRAM model reported %d protocol or timing errors", count);
}

// The flash controller only polls the flash status after a reset in this run.
extern "C" void tb_flash_event(int command, int address, int busy) {
  (void)address;
  (void)busy;
  flash_commands_seen++;
  if (command != 0x05) fail("flash command %02x", command);
}

int main(int argc, char** argv) {
  std::string transcript_path;
  for (int i = 1; i < argc; i++)
    if (argv[i][0] != '+' && transcript_path.empty()) transcript_path = argv[i];
  if (transcript_path.empty()) {
    std::fprintf(stderr, "usage: %s TRANSCRIPT\n", argv[0]);
    return 2;
  }

  std::mt19937_64 random(1);
  uint32_t seed_words[13];
  cac::Seeds seeds;
  for (int i = 0; i < 13; i++) {
    seed_words[i] = uint32_t(random());
    seeds.write_word(i, seed_words[i]);
  }

  context = new VerilatedContext;
  context->commandArgs(argc, argv);
  Vtb_netlist* top = new Vtb_netlist{context};

  bring_up(seeds, seed_words);
  traffic();
  final_reads();

  const double limit_ns = 4.0e6;
  while (!context->gotFinish()) {
    top->eval();
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
    if (now_ns() > limit_ns) {
      fail("time-out at %.0f us: the host program never finished", now_ns() / 1000.0);
      break;
    }
  }
  top->final();

  // every port's frames, in order, against the frames sent less the denied openers
  for (int p = 0; p < 4; p++) {
    const auto& got = captures[p].frames;
    const auto& want = expected_out[p];
    for (size_t i = 0; i < got.size(); i++) {
      record("port %d frame %zu: %zu bytes%s %s", p, i, got[i].first.size(), got[i].second ? " TX_ER" : "",
             tb::hex_bytes(got[i].first, 4096).c_str());
      if (i >= want.size()) fail("port %d frame %zu: %zu bytes not expected", p, i, got[i].first.size());
      else if (got[i].first != want[i] || got[i].second)
        fail("port %d frame %zu: %zu bytes%s, expected %zu bytes\n  got  %s\n  want %s", p, i, got[i].first.size(),
             got[i].second ? " with TX_ER" : "", want[i].size(), tb::hex_bytes(got[i].first, 64).c_str(),
             tb::hex_bytes(want[i], 64).c_str());
    }
    if (got.size() < want.size()) fail("port %d sent %zu frames, expected %zu", p, got.size(), want.size());
    note("port %d: %zu frames out, %zu expected, %d dropped from port %d", p, got.size(), want.size(),
         dropped_from[p ^ 1], p ^ 1);
  }
  if (flash_commands_seen == 0) fail("the flash saw no command, so its pins were never exercised");
  if (!reached_end) fail("the host program did not reach its end");

  std::ofstream out(transcript_path);
  for (auto& line : transcript) out << line << "\n";
  if (!out) fail("cannot write %s", transcript_path.c_str());

  std::printf("%.0f us simulated, %zu transcript lines\n", now_ns() / 1000.0, transcript.size());
  std::printf("netlist smoke: %s with %d errors\n", errors ? "FAIL" : "PASS", errors);
  delete top;
  delete context;
  return errors ? 1 : 0;
}
