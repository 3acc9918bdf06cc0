// Parser unit testbench: builds the frames of each case file, plays them into four parsers
// (ports 0 to 3) and checks every descriptor and close message against the expectations
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_parser_top.h"
#include "verilated.h"

namespace {

const int PORTS = 4;
const int MAX_FRAME = 2000;
const int SHORT_FRAME = 128;
const int DEADLINE = 32;

struct Message {
  bool close = false;
  int port = 0;
  int seq = 0;
  int cls = 0;
  int cause = 0;
  bool final_fcs = false;
  bool sel_vni = false;
  uint32_t sel_id = 0;
  bool tcp = false;
  uint32_t peer_addr = 0, local_addr = 0;
  uint32_t peer_port = 0, local_port = 0;
  int flags = 0;  // syn ack fin rst no_flags, from bit 4 down
  long cycle = 0;
};

// an expected message; fields that were not given are not compared for untracked frames
struct Expect {
  Message m;
  bool has_sel = false;
  bool has_tuple = false;
  int after = 0;  // not before this byte of the frame has been presented
  int line = 0;
};

struct Frame {
  std::string name;
  int line = 0;
  int port = 0;
  int gap = 20;
  uint16_t vxlan_port = 4789;
  std::vector<uint8_t> bytes;  // after the SFD, without the FCS
  int size = -1;               // total bytes with FCS, padded or cut to it
  bool bad_fcs = false;
  bool rx_error = false;
  bool aborted = false;
  int reset_after = -1;
  bool expect_none = false;
  std::vector<Expect> expects;
};

struct Failure {
  std::string where;
  std::string what;
};

std::vector<Failure> failures;

void fail(const std::string& where, const std::string& what) {
  failures.push_back({where, what});
  std::printf("  FAIL %s: %s\n", where.c_str(), what.c_str());
}

uint32_t parse_ip(const std::string& text) {
  unsigned a, b, c, d;
  if (std::sscanf(text.c_str(), "%u.%u.%u.%u", &a, &b, &c, &d) != 4) {
    throw std::runtime_error("bad address " + text);
  }
  return (a << 24) | (b << 16) | (c << 8) | d;
}

std::string ip_text(uint32_t a) {
  char text[32];
  std::snprintf(text, sizeof text, "%u.%u.%u.%u", a >> 24, (a >> 16) & 255, (a >> 8) & 255, a & 255);
  return text;
}

long number(const std::string& text) { return std::strtol(text.c_str(), nullptr, 0); }

std::map<std::string, std::string> fields(std::istringstream& in) {
  std::map<std::string, std::string> result;
  std::string word;
  while (in >> word) {
    size_t eq = word.find('=');
    if (eq == std::string::npos) result[word] = "";
    else result[word.substr(0, eq)] = word.substr(eq + 1);
  }
  return result;
}

std::string get(const std::map<std::string, std::string>& f, const std::string& key,
                const std::string& fallback) {
  auto it = f.find(key);
  return it == f.end() ? fallback : it->second;
}

void put16(std::vector<uint8_t>& v, size_t at, uint32_t x) {
  v[at] = (x >> 8) & 255;
  v[at + 1] = x & 255;
}

void append16(std::vector<uint8_t>& v, uint32_t x) {
  v.push_back((x >> 8) & 255);
  v.push_back(x & 255);
}

void append32(std::vector<uint8_t>& v, uint32_t x) {
  append16(v, x >> 16);
  append16(v, x & 0xFFFF);
}

void append_mac(std::vector<uint8_t>& v, const std::string& text) {
  unsigned m[6];
  if (std::sscanf(text.c_str(), "%x:%x:%x:%x:%x:%x", &m[0], &m[1], &m[2], &m[3], &m[4], &m[5]) != 6) {
    throw std::runtime_error("bad MAC address " + text);
  }
  for (unsigned x : m) v.push_back(x);
}

// Builds the bytes of one frame from header lines. Lengths and checksums that depend on
// what follows are filled in when the frame is closed.
class Builder {
 public:
  explicit Builder(Frame& frame) : frame_(frame) {}

  void header(const std::string& kind, std::istringstream& in) {
    auto& b = frame_.bytes;
    auto f = fields(in);
    if (kind == "eth") {
      append_mac(b, get(f, "dst", "02:00:00:00:00:01"));
      append_mac(b, get(f, "src", "02:00:00:00:00:02"));
      need_type_ = true;
      return;
    }
    if (kind == "vlan") {
      append16(b, number(get(f, "tpid", "0x8100")));
      append16(b, (number(get(f, "pcp", "0")) << 13) | (number(get(f, "id", "0")) & 0xFFF));
      need_type_ = true;
      return;
    }
    if (kind == "etype") {
      append16(b, number(get(f, "value", "0")));
      need_type_ = false;
      return;
    }
    if (kind == "ipv4") {
      type(0x0800);
      size_t start = b.size();
      int ihl = number(get(f, "ihl", "5"));
      b.push_back(f.count("version_ihl") ? number(f["version_ihl"]) : 0x40 | (ihl & 15));
      b.push_back(0);
      append16(b, 0);  // total length, filled in later unless given
      append16(b, number(get(f, "id", "0x1234")));
      int frag = (number(get(f, "df", "0")) << 14) | (number(get(f, "mf", "0")) << 13) |
                 (number(get(f, "offset", "0")) & 0x1FFF);
      append16(b, frag);
      b.push_back(number(get(f, "ttl", "64")));
      std::string proto = get(f, "proto", "tcp");
      b.push_back(proto == "tcp" ? 6 : proto == "udp" ? 17 : proto == "icmp" ? 1 : number(proto));
      append16(b, 0);  // checksum
      append32(b, parse_ip(get(f, "src", "198.51.100.7")));
      append32(b, parse_ip(get(f, "dst", "10.0.0.5")));
      for (int i = 20; i < ihl * 4; i++) b.push_back(i + 1 == ihl * 4 ? 0x00 : 0x01);
      ipv4_.push_back({start, ihl * 4, f.count("total") ? (int)number(f["total"]) : -1});
      return;
    }
    if (kind == "ipv6") {
      type(0x86DD);
      append32(b, 0x60000000);
      append16(b, number(get(f, "payload", "20")));
      std::string next = get(f, "next", "tcp");
      b.push_back(next == "tcp" ? 6 : next == "udp" ? 17 : number(next));
      b.push_back(64);
      for (int i = 0; i < 32; i++) b.push_back(i < 16 ? 0x20 : 0x30);
      return;
    }
    if (kind == "arp") {
      type(0x0806);
      const uint8_t arp[8] = {0, 1, 8, 0, 6, 4, 0, 1};
      b.insert(b.end(), arp, arp + 8);
      for (int i = 0; i < 20; i++) b.push_back(i);
      return;
    }
    if (kind == "udp") {
      size_t start = b.size();
      append16(b, number(get(f, "sport", "40000")));
      append16(b, number(get(f, "dport", "53")));
      append16(b, 0);
      append16(b, 0);
      udp_.push_back({start, 8, f.count("length") ? (int)number(f["length"]) : -1});
      return;
    }
    if (kind == "tcp") {
      append16(b, number(get(f, "sport", "40000")));
      append16(b, number(get(f, "dport", "443")));
      append32(b, number(get(f, "seqno", "0x01000000")));
      append32(b, number(get(f, "ackno", "0")));
      int doff = number(get(f, "doff", "5"));
      b.push_back(doff << 4);
      int flags = 0;
      for (char c : get(f, "flags", "")) {
        flags |= c == 'F' ? 0x01 : c == 'S' ? 0x02 : c == 'R' ? 0x04 : c == 'P' ? 0x08
               : c == 'A' ? 0x10 : c == 'U' ? 0x20 : 0;
      }
      b.push_back(flags);
      append16(b, 0xFFFF);
      append16(b, 0);
      append16(b, 0);
      for (int i = 20; i < doff * 4; i++) b.push_back(1);
      return;
    }
    if (kind == "vxlan") {
      b.push_back(number(get(f, "flags", "0x08")));
      b.push_back(0);
      b.push_back(0);
      b.push_back(0);
      uint32_t vni = number(get(f, "vni", "0"));
      b.push_back(vni >> 16);
      b.push_back((vni >> 8) & 255);
      b.push_back(vni & 255);
      b.push_back(0);
      return;
    }
    if (kind == "payload") {
      int count = number(get(f, "bytes", "0"));
      int fill = number(get(f, "fill", "0x5a"));
      for (int i = 0; i < count; i++) b.push_back(fill);
      return;
    }
    throw std::runtime_error("unknown header " + kind);
  }

  void raw(std::istringstream& in) {
    std::string word;
    while (in >> word) frame_.bytes.push_back(std::strtoul(word.c_str(), nullptr, 16));
  }

  // fills in lengths and checksums over the built content, before padding
  void close() {
    auto& b = frame_.bytes;
    size_t end = b.size();
    for (auto& h : udp_) put16(b, h.start + 4, h.given >= 0 ? h.given : end - h.start);
    for (auto& h : ipv4_) {
      put16(b, h.start + 2, h.given >= 0 ? h.given : end - h.start);
      uint32_t sum = 0;
      for (int i = 0; i < h.length; i += 2) sum += (b[h.start + i] << 8) | b[h.start + i + 1];
      while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
      put16(b, h.start + 10, ~sum & 0xFFFF);
    }
    if (frame_.size >= 0) b.resize(frame_.size - 4, 0);
  }

 private:
  struct Span {
    size_t start;
    int length;
    int given;
  };

  void type(uint32_t value) {
    if (need_type_) append16(frame_.bytes, value);
    need_type_ = false;
  }

  Frame& frame_;
  bool need_type_ = false;
  std::vector<Span> ipv4_;
  std::vector<Span> udp_;
};

Expect parse_expect(std::istringstream& in, int line) {
  Expect e;
  e.line = line;
  auto f = fields(in);
  e.m.close = number(get(f, "close", "0"));
  std::string cls = get(f, "cls", "untracked");
  e.m.cls = cls == "tcp" ? 1 : cls == "udp" ? 2 : cls == "untracked" ? 0 : number(cls);
  e.m.tcp = e.m.cls == 1;
  e.m.cause = number(get(f, "cause", "0"));
  e.m.final_fcs = number(get(f, "final", "0"));
  if (f.count("sel")) {
    e.has_sel = true;
    std::string sel = f["sel"];
    size_t colon = sel.find(':');
    e.m.sel_vni = sel.substr(0, colon) == "vni";
    e.m.sel_id = number(sel.substr(colon + 1));
  }
  if (f.count("peer") || f.count("local")) {
    e.has_tuple = true;
    auto split = [](const std::string& text, uint32_t& addr, uint32_t& port) {
      size_t colon = text.find(':');
      addr = parse_ip(text.substr(0, colon));
      port = number(text.substr(colon + 1));
    };
    split(get(f, "peer", "0.0.0.0:0"), e.m.peer_addr, e.m.peer_port);
    split(get(f, "local", "0.0.0.0:0"), e.m.local_addr, e.m.local_port);
  }
  for (char c : get(f, "flags", "")) {
    e.m.flags |= c == 'S' ? 16 : c == 'A' ? 8 : c == 'F' ? 4 : c == 'R' ? 2 : 0;
  }
  if (f.count("noflags")) e.m.flags |= 1;
  e.after = number(get(f, "after", "0"));
  if (e.m.cls != 0 && !e.m.close && (!e.has_sel || !e.has_tuple)) {
    throw std::runtime_error("line " + std::to_string(line) + ": a tracked expectation needs sel, peer and local");
  }
  if (e.m.close && !e.has_tuple) {
    throw std::runtime_error("line " + std::to_string(line) + ": a close expectation needs peer and local");
  }
  return e;
}

std::vector<Frame> read_case(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open " + path);
  std::vector<Frame> frames;
  std::unique_ptr<Builder> builder;
  uint16_t vxlan_port = 4789;
  int rounds = 1;
  std::string text;
  int line = 0;
  while (std::getline(file, text)) {
    line++;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream in(text);
    std::string word;
    if (!(in >> word)) continue;
    if (word == "rounds") {
      std::string value;
      in >> value;
      rounds = number(value);
      continue;
    }
    if (word == "vxlan_port") {
      std::string value;
      in >> value;
      vxlan_port = number(value);
      continue;
    }
    if (word == "frame") {
      if (builder) throw std::runtime_error("line " + std::to_string(line) + ": frame inside a frame");
      frames.emplace_back();
      Frame& f = frames.back();
      f.line = line;
      f.vxlan_port = vxlan_port;
      in >> f.name;
      auto opts = fields(in);
      f.port = number(get(opts, "port", "0"));
      f.gap = number(get(opts, "gap", "20"));
      builder = std::make_unique<Builder>(f);
      continue;
    }
    if (!builder) throw std::runtime_error("line " + std::to_string(line) + ": '" + word + "' outside a frame");
    Frame& f = frames.back();
    if (word == "end") {
      builder->close();
      builder.reset();
      if (!f.expect_none && f.expects.empty()) {
        throw std::runtime_error("line " + std::to_string(line) + ": frame without expectations");
      }
    } else if (word == "raw") {
      builder->raw(in);
    } else if (word == "size") {
      std::string value;
      in >> value;
      f.size = number(value);
    } else if (word == "fcs") {
      std::string value;
      in >> value;
      f.bad_fcs = value == "bad";
    } else if (word == "rx_error") {
      f.rx_error = true;
    } else if (word == "abort") {
      f.aborted = true;
    } else if (word == "reset_after") {
      std::string value;
      in >> value;
      f.reset_after = number(value);
    } else if (word == "expect") {
      std::string rest;
      std::getline(in, rest);
      if (rest.find("none") != std::string::npos) {
        f.expect_none = true;
      } else {
        std::istringstream fields_in(rest);
        f.expects.push_back(parse_expect(fields_in, line));
      }
    } else {
      builder->header(word, in);
    }
  }
  if (builder) throw std::runtime_error(path + ": last frame has no end");
  std::vector<Frame> all;
  for (int r = 0; r < rounds; r++) all.insert(all.end(), frames.begin(), frames.end());
  return all;
}

uint32_t crc32(const std::vector<uint8_t>& bytes) {
  uint32_t crc = 0xFFFFFFFF;
  for (uint8_t byte : bytes) {
    crc ^= byte;
    for (int i = 0; i < 8; i++) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320 : 0);
  }
  return ~crc;
}

template <typename T>
uint32_t slice(const T& wide, int lo, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = lo + i;
    if ((wide[bit / 32] >> (bit % 32)) & 1) value |= uint64_t(1) << i;
  }
  return value;
}

class Bench {
 public:
  Bench() : top_(new Vtb_parser_top) {}
  ~Bench() { top_->final(); }

  void reset() {
    top_->rst = 1;
    idle();
    for (int i = 0; i < 4; i++) tick();
    top_->rst = 0;
    tick();
    received_.assign(PORTS, {});
  }

  // plays one frame; messages are gathered per port as they appear
  void play(const Frame& f, int seq, long& start, std::vector<long>& byte_cycle, long& end) {
    std::vector<uint8_t> wire = f.bytes;
    uint32_t crc = crc32(wire);
    if (f.bad_fcs) crc ^= 1;
    for (int i = 0; i < 4; i++) wire.push_back((crc >> (8 * i)) & 255);
    int length = wire.size();
    bool cut = length > MAX_FRAME;
    if (cut) wire.resize(MAX_FRAME);

    // the parser samples the port a cycle before the frame's start takes it
    idle();
    if (top_->vxlan_port != f.vxlan_port) {
      top_->vxlan_port = f.vxlan_port;
      tick();
    }
    top_->frame_start = 1;
    top_->frame_seq = seq;
    start = cycle_;
    tick();
    top_->frame_start = 0;
    byte_cycle.clear();
    for (size_t i = 0; i < wire.size(); i++) {
      top_->byte_valid = 1;
      top_->byte_data = wire[i];
      byte_cycle.push_back(cycle_);
      tick();
      if (f.reset_after >= 0 && (int)i + 1 == f.reset_after) {
        idle();
        top_->rst = 1;
        for (int k = 0; k < 4; k++) tick();
        top_->rst = 0;
        end = cycle_;
        for (int k = 0; k < f.gap; k++) tick();
        return;
      }
    }
    idle();
    top_->frame_end = 1;
    top_->frame_good = !f.bad_fcs && !f.rx_error && !f.aborted && !cut && length >= 64;
    top_->frame_runt = length < 64;
    top_->frame_aborted = f.aborted;
    end = cycle_;
    tick();
    idle();
    for (int k = 0; k < f.gap; k++) tick();
  }

  std::vector<std::vector<Message>>& received() { return received_; }
  long cycle() const { return cycle_; }
  void settle(int cycles) {
    idle();
    for (int i = 0; i < cycles; i++) tick();
  }

 private:
  void idle() {
    top_->byte_valid = 0;
    top_->byte_data = 0;
    top_->frame_start = 0;
    top_->frame_end = 0;
    top_->frame_good = 0;
    top_->frame_runt = 0;
    top_->frame_aborted = 0;
  }

  void tick() {
    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    collect();
    cycle_++;
  }

  void collect() {
    if (received_.size() != PORTS) return;
    for (int p = 0; p < PORTS; p++) {
      if (!((top_->desc_valid >> p) & 1)) continue;
      Message m;
      m.close = (top_->desc_close >> p) & 1;
      m.port = (top_->desc_port >> (2 * p)) & 3;
      m.seq = (top_->desc_seq >> (7 * p)) & 127;
      m.cls = (top_->desc_cls >> (2 * p)) & 3;
      m.cause = (top_->desc_cause >> (3 * p)) & 7;
      m.final_fcs = (top_->desc_final_fcs >> p) & 1;
      m.sel_vni = (top_->desc_sel_vni >> p) & 1;
      m.sel_id = slice(top_->desc_sel_id, 24 * p, 24);
      m.tcp = (top_->desc_tcp >> p) & 1;
      m.peer_addr = top_->desc_peer_addr[p];
      m.local_addr = top_->desc_local_addr[p];
      m.peer_port = (top_->desc_peer_port >> (16 * p)) & 0xFFFF;
      m.local_port = (top_->desc_local_port >> (16 * p)) & 0xFFFF;
      m.flags = (top_->desc_flags >> (5 * p)) & 31;
      m.cycle = cycle_;
      received_[p].push_back(m);
    }
  }

  std::unique_ptr<Vtb_parser_top> top_;
  long cycle_ = 0;
  std::vector<std::vector<Message>> received_;
};

std::string describe(const Message& m) {
  char text[256];
  std::snprintf(text, sizeof text,
                "close=%d port=%d seq=%d cls=%d cause=%d final=%d sel=%s:%u tcp=%d peer=%s:%u "
                "local=%s:%u flags=%c%c%c%c%s",
                m.close, m.port, m.seq, m.cls, m.cause, m.final_fcs, m.sel_vni ? "vni" : "vlan",
                m.sel_id, m.tcp, ip_text(m.peer_addr).c_str(), m.peer_port,
                ip_text(m.local_addr).c_str(), m.local_port, m.flags & 16 ? 'S' : '-',
                m.flags & 8 ? 'A' : '-', m.flags & 4 ? 'F' : '-', m.flags & 2 ? 'R' : '-',
                m.flags & 1 ? " noflags" : "");
  return text;
}

// expected message as seen by parser `port`; a parser on the other side swaps the tuple
Message for_port(const Expect& e, int frame_port, int port, int seq) {
  Message m = e.m;
  m.port = port;
  m.seq = seq;
  if ((port & 1) != (frame_port & 1)) {
    std::swap(m.peer_addr, m.local_addr);
    std::swap(m.peer_port, m.local_port);
  }
  return m;
}

void compare(const std::string& where, const Expect& e, const Message& want, const Message& got) {
  std::vector<std::string> wrong;
  auto check = [&](const char* name, uint64_t a, uint64_t b) {
    if (a != b) wrong.push_back(std::string(name));
  };
  check("close", want.close, got.close);
  check("port", want.port, got.port);
  if (!want.close) check("seq", want.seq, got.seq);
  check("cls", want.cls, got.cls);
  check("cause", want.cause, got.cause);
  check("final_fcs", want.final_fcs, got.final_fcs);
  bool tracked = want.cls != 0 || want.close;
  if (tracked || e.has_sel) {
    check("sel_vni", want.sel_vni, got.sel_vni);
    check("sel_id", want.sel_id, got.sel_id);
  }
  if (tracked || e.has_tuple) {
    check("tcp", want.tcp, got.tcp);
    check("peer_addr", want.peer_addr, got.peer_addr);
    check("local_addr", want.local_addr, got.local_addr);
    check("peer_port", want.peer_port, got.peer_port);
    check("local_port", want.local_port, got.local_port);
  }
  if (tracked) check("flags", want.flags, got.flags);
  if (wrong.empty()) return;
  std::string list;
  for (auto& w : wrong) list += (list.empty() ? "" : ",") + w;
  fail(where, "fields " + list + " differ (expect line " + std::to_string(e.line) + ")\n      want " +
                  describe(want) + "\n      got  " + describe(got));
}

int run_case(const std::string& path) {
  std::string name = path.substr(path.rfind('/') + 1);
  std::printf("%s\n", name.c_str());
  size_t before = failures.size();
  std::vector<Frame> frames;
  try {
    frames = read_case(path);
  } catch (const std::exception& error) {
    fail(name, error.what());
    std::printf("FAIL %s: unreadable\n", name.c_str());
    return 1;
  }

  Bench bench;
  bench.reset();
  struct Played {
    long start, end;
    std::vector<long> byte_cycle;
    int seq;
  };
  std::vector<Played> played;
  for (size_t i = 0; i < frames.size(); i++) {
    Played p;
    p.seq = i % 128;
    bench.play(frames[i], p.seq, p.start, p.byte_cycle, p.end);
    played.push_back(p);
  }
  bench.settle(DEADLINE + 8);

  for (int port = 0; port < PORTS; port++) {
    auto& got = bench.received()[port];
    size_t next = 0;
    for (size_t i = 0; i < frames.size(); i++) {
      const Frame& f = frames[i];
      const Played& p = played[i];
      std::string where = name + ":" + std::to_string(f.line) + " " + f.name + " port " + std::to_string(port);
      int length = f.bytes.size() + 4;
      for (const Expect& e : f.expects) {
        if (next >= got.size() || got[next].cycle > p.end + DEADLINE) {
          fail(where, "missing: " + describe(for_port(e, f.port, port, p.seq)));
          continue;
        }
        const Message& m = got[next++];
        compare(where, e, for_port(e, f.port, port, p.seq), m);
        if (m.cycle < p.start) fail(where, "message before the frame started");
        auto presented = [&](int n) { return n <= (int)p.byte_cycle.size() ? p.byte_cycle[n - 1] : p.end; };
        if (m.close || length <= SHORT_FRAME) {
          if (m.cycle < p.end) fail(where, "message before the frame end");
        } else if (m.cycle < presented(SHORT_FRAME + 1)) {
          fail(where, "descriptor of a long frame before its 129th byte");
        }
        if (e.after > 0 && m.cycle < presented(e.after)) {
          fail(where, "descriptor before byte " + std::to_string(e.after));
        }
      }
      while (next < got.size() && got[next].cycle <= p.end + DEADLINE &&
             (i + 1 == frames.size() || got[next].cycle < played[i + 1].start)) {
        fail(where, "unexpected: " + describe(got[next]));
        next++;
      }
    }
    while (next < got.size()) fail(name + " port " + std::to_string(port), "unexpected: " + describe(got[next++]));
  }

  size_t count = failures.size() - before;
  if (count) std::printf("FAIL %s: %zu frames, %zu failures\n", name.c_str(), frames.size(), count);
  else std::printf("PASS %s: %zu frames\n", name.c_str(), frames.size());
  return count ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s CASE_FILE...\n", argv[0]);
    return 2;
  }
  int failed = 0;
  for (int i = 1; i < argc; i++) {
    if (argv[i][0] == '+') continue;
    failed += run_case(argv[i]);
  }
  std::printf("%d of %d case files failed, %zu failures\n", failed, argc - 1, failures.size());
  return failed ? 1 : 0;
}
