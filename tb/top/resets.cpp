// Resets, a lost receive clock and a port disable while ARB's descriptor heads hold frames
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "scenario.hpp"

namespace tb {

namespace {

constexpr int SEQ_NUMBERS = 128;
constexpr int PORTS = 4;
constexpr double WAIT_LIMIT_NS = 300000.0;
constexpr uint32_t REBOOT_KEY = 0x424F4F54;

int seq_distance(int from, int to) { return (to - from) & (SEQ_NUMBERS - 1); }

// What resets_probe.sv reports. The core side is as at the last core clock edge, so at a
// reset edge it is the state that the reset met.
struct Probe {
  int heads = -1;  // -1 no probe in this build, 0 built without heads, 1 with them
  int head_valid = 0, head_request = 0, desc_read = 0, desc_empty = 0xF;
  bool ready = false, core_reset = true;
  int tx_enable = 0, tx_error = 0;
  double tx_change_ns = 0;
  int port_enable = 0;
};

Probe probe;

// Rules checked in every case: the core takes no descriptor and loads no head before it is
// ready, no frame leaves between a transmit reset and the next port enable, and TX_CTL is
// low during a transmit reset.
struct Rules {
  long reads = 0, requests = 0, loads = 0;
  double offered_ns = -1;  // a FIFO offered a descriptor while the core was not ready
  bool hold_outputs = false;
  long frames_held = 0, pins_in_reset = 0;
  bool error_in_frame[PORTS] = {};
  int cut_frames = 0, cut_with_error = 0;
};

Rules rules;

// Descriptors of each direction against its receive side's sequence count. The core reset
// comes only with the global reset, which clears the sequence counts of both ends of every
// direction and drops the frames taken before it with the buffer. None of their
// descriptors may issue after it, neither the one held in the receive side's register nor
// an aborted one for a frame that owed one (its described count behind its sequence count),
// and the first new descriptor takes sequence number 0.
struct Track {
  int last_new = SEQ_NUMBERS - 1;
  int owed_size = 0;                  // taken and still owing their descriptor at the reset
  int outstanding = 0;                // taken and not yet released by the transmit side
  int next_at_reset = 0;
  int new_after_reset = 0;
  long new_total = 0;
  int aborted_after_reset = 0;
  double last_issue_ns = -1;
};

Track track[PORTS];
int dropped_at_resets[PORTS] = {};
int core_resets = 0;
double core_reset_ns = -1;
int open_at_reset = 0;

uint32_t next_peer = 0xC0A86400;

Conn conn_of(int tenant, bool tcp) {
  Conn c;
  c.tenant = tenant;
  c.tcp = tcp;
  c.peer = next_peer++;
  c.peer_port = uint16_t(30000 + (c.peer & 0x3FFF));
  c.local_port = tcp ? 443 : 53;
  return c;
}

// Frames sent in the first receive cycle after a global reset: each must be dropped at its
// SFD, since every port is disabled then
struct FirstFrame {
  Scripted* frame = nullptr;
  double release_ns = 0;
};

bool first_frames_armed = false;
int first_frames_ports = 0;  // ports still to get one
std::vector<FirstFrame> first_frames;

void arm_first_frames() {
  first_frames_armed = true;
  first_frames_ports = 0xF;
}

// ---------------------------------------------------------------------------
// heads_reset: the SDRAM held until the pending table is full and every head holds a
// descriptor with more behind it, traffic stopped, the counters read, then a global reset

struct HeadsReset {
  bool active = false, done = false;
  enum State { WAIT_FULL, READING, RESETTING, AFTER } state = WAIT_FULL;
  double since_ns = 0, full_since_ns = -1, read_from_ns = -1;
  uint32_t rx_before[PORTS] = {}, tx_before[16] = {};
  int reads = 0;
  int valid_at_reset = -1, empty_at_reset = -1;
  int outstanding[PORTS] = {};
  int first_passes[PORTS] = {}, forwarded[PORTS] = {};
  int admissions = 0;
};

HeadsReset heads_reset;

void heads_reset_tick() {
  HeadsReset& h = heads_reset;
  if (!h.active || h.state != HeadsReset::WAIT_FULL) return;
  bool full = probe.desc_empty == 0 && (probe.heads != 1 || probe.head_valid == 0xF);
  double quiet_since = probe.tx_change_ns;
  for (auto& t : track) quiet_since = std::max(quiet_since, t.last_issue_ns);
  if (!full) h.full_since_ns = -1;
  else if (h.full_since_ns < 0) h.full_since_ns = now_ns();
  if (full && now_ns() - h.full_since_ns >= 2000.0 && now_ns() - quiet_since >= 5000.0) {
    note("heads_reset: heads %x, FIFOs not empty %x, the core and transmitters idle; reading the counters",
         probe.head_valid, ~probe.desc_empty & 0xF);
    h.state = HeadsReset::READING;
    h.read_from_ns = now_ns();
    for (int p = 0; p < PORTS; p++)
      host_read(uint16_t(REG_RX_STATS + 8 * p), 1, [p](const std::vector<uint32_t>& w) {
        heads_reset.rx_before[p] = w.empty() ? 0 : w[0];
        heads_reset.reads++;
      });
    host_read(REG_TX_STATS, 16, [](const std::vector<uint32_t>& w) {
      for (size_t i = 0; i < 16 && i < w.size(); i++) heads_reset.tx_before[i] = w[i];
      heads_reset.reads += w.size() == 16;
    });
    host_call([]() {
      HeadsReset& h = heads_reset;
      double quiet = probe.tx_change_ns;
      for (auto& t : track) quiet = std::max(quiet, t.last_issue_ns);
      if (quiet > h.read_from_ns) fail("heads_reset: the core or a transmitter moved while the counters were read");
      if (probe.desc_empty != 0 || (probe.heads == 1 && probe.head_valid != 0xF))
        fail("heads_reset: heads %x and FIFOs not empty %x before the reset, expected every head full with more "
             "behind it", probe.head_valid, ~probe.desc_empty & 0xF);
      h.state = HeadsReset::RESETTING;
      card_reset(2.0);
    });
    return;
  }
  if (now_ns() - h.since_ns > WAIT_LIMIT_NS) {
    fail("heads_reset: the heads were not all full with more behind them within 300 us (heads %x, FIFOs not "
         "empty %x)", probe.head_valid, ~probe.desc_empty & 0xF);
    h.done = true;
    h.active = false;
  }
}

void heads_reset_at_reset() {
  HeadsReset& h = heads_reset;
  if (!h.active || h.state != HeadsReset::RESETTING) return;
  h.valid_at_reset = probe.head_valid;
  h.empty_at_reset = probe.desc_empty;
  for (int d = 0; d < PORTS; d++) {
    uint32_t sent = 0;
    for (int k = 0; k < 4; k++) sent += h.tx_before[(d ^ 1) * 4 + k];
    h.outstanding[d] = int(h.rx_before[d] - sent);
  }
  note("heads_reset: core reset with heads %x and FIFOs not empty %x; frames outstanding %d %d %d %d",
       h.valid_at_reset, ~h.empty_at_reset & 0xF, h.outstanding[0], h.outstanding[1], h.outstanding[2],
       h.outstanding[3]);
  h.state = HeadsReset::AFTER;
  arm_first_frames();
}

void heads_reset_end_checks() {
  HeadsReset& h = heads_reset;
  if (!h.active && !h.done) return;
  std::printf("heads_reset: heads %x and FIFOs not empty %x at the reset; after it first passes %d %d %d %d, "
              "forwarded %d %d %d %d, %d admissions\n", h.valid_at_reset, ~h.empty_at_reset & 0xF,
              h.first_passes[0], h.first_passes[1], h.first_passes[2], h.first_passes[3], h.forwarded[0],
              h.forwarded[1], h.forwarded[2], h.forwarded[3], h.admissions);
  if (h.state != HeadsReset::AFTER) {
    fail("heads_reset: the reset never came");
    return;
  }
  if (h.reads != 5) fail("heads_reset: %d of 5 counter reads before the reset returned", h.reads);
  if (probe.heads != 1) fail("heads_reset: head_valid is not probed in this build, so a full head cannot be shown");
  else if (h.valid_at_reset != 0xF) fail("heads_reset: heads %x held a descriptor at the reset, expected all four",
                                         h.valid_at_reset);
  if (h.empty_at_reset != 0) fail("heads_reset: FIFOs %x were empty behind their heads at the reset", h.empty_at_reset);
  for (int d = 0; d < PORTS; d++) {
    if (h.outstanding[d] < 2) fail("heads_reset: direction %d had %d frames outstanding at the reset, expected "
                                   "the head's and more", d, h.outstanding[d]);
    if (h.first_passes[d] < 20) fail("heads_reset: direction %d issued %d first passes after the reset", d,
                                     h.first_passes[d]);
    if (h.forwarded[d] < 10) fail("heads_reset: direction %d forwarded %d frames after the reset", d, h.forwarded[d]);
  }
  if (h.admissions == 0) fail("heads_reset: no opener was admitted after the reset");
}

// ---------------------------------------------------------------------------
// head_frames PORT COUNT clock|disable ADMIT DENY: with the pending table full, COUNT frames
// on a port whose traffic has stopped, so that the first sits in the head and the others
// in the FIFO behind it. Then the port's receive clock is lost (the case's rx_stop) or the
// port is disabled, and each frame must get exactly one verdict, in order.

struct HeadFrames {
  bool active = false;
  int port = 2, count = 4;
  bool disable = false;
  int admit_tenant = 2, deny_tenant = 3;
  enum State { WAIT_PENDING, WAIT_TAKEN, WAIT_EVENT, WAIT_VERDICTS, WAIT_ENABLE, WAIT_LAST, FINISHED } state =
      WAIT_PENDING;
  double since_ns = 0;
  std::vector<Scripted*> frames;
  std::vector<int> forward;  // the verdict each frame must get
  int last_new_before = -1;
  long new_total_before = 0;
  double event_ns = -1;
  int head_at_event = -1, behind_at_event = -1;
  int mask_before = 0xF;
  Scripted* after_disable = nullptr;
  Scripted* after_enable = nullptr;
  int verdicts[SEQ_NUMBERS] = {};
};

HeadFrames head_frames;

void head_frames_send() {
  HeadFrames& h = head_frames;
  std::fill(std::begin(h.verdicts), std::end(h.verdicts), 0);
  h.last_new_before = track[h.port].last_new;
  h.new_total_before = track[h.port].new_total;
  double at = now_ns() + 300.0;
  for (int i = 0; i < h.count; i++) {
    bool admit = i & 1;
    bool tcp = (i & 3) != 2;
    Conn c = conn_of(admit ? h.admit_tenant : h.deny_tenant, tcp);
    uint8_t flags = (i & 3) == 3 ? ACK : SYN;
    h.frames.push_back(send_at(h.port, at + 1000.0 * i, frame_of(c, h.port, flags)));
    h.forward.push_back(admit);
  }
}

void head_frames_event() {
  HeadFrames& h = head_frames;
  h.event_ns = now_ns();
  h.head_at_event = (probe.head_valid >> h.port) & 1;
  h.behind_at_event = !((probe.desc_empty >> h.port) & 1);
  note("head_frames: %s of port %d with its head %s and the FIFO %s behind it",
       h.disable ? "disable" : "receive reset", h.port, h.head_at_event ? "full" : "empty",
       h.behind_at_event ? "not empty" : "empty");
  h.state = HeadFrames::WAIT_VERDICTS;
  h.since_ns = now_ns();
  // a frame whose SFD comes about 200 ns after the enable has fallen at the top is dropped
  if (h.disable)
    h.after_disable = send_at(h.port, now_ns() + 140.0, frame_of(conn_of(h.admit_tenant, true), h.port, SYN));
}

void head_frames_tick() {
  HeadFrames& h = head_frames;
  if (!h.active || h.state == HeadFrames::FINISHED) return;
  bool late = now_ns() - h.since_ns > WAIT_LIMIT_NS;
  switch (h.state) {
    case HeadFrames::WAIT_PENDING: {
      // ARB holds first passes a little before the pending table is full (at 30 entries of
      // 32 on this core), and descriptors then wait
      double last_issue = -1;
      for (auto& t : track) last_issue = std::max(last_issue, t.last_issue_ns);
      bool waiting = probe.heads == 1 ? probe.head_valid != 0 : probe.desc_empty != 0xF;
      if (std::getenv("TB_DEBUG") && long(now_ns()) % 500 == 0)
        note("head_frames: %d pending, heads %x, FIFOs not empty %x, last first pass %.0f ns ago",
             model ? model->pending_in_use() : -1, probe.head_valid, ~probe.desc_empty & 15, now_ns() - last_issue);
      if (model && waiting && now_ns() - last_issue >= 2000.0) {
        note("head_frames: ARB holds first passes with %d pending entries in use, %d frames on port %d",
             model->pending_in_use(), h.count, h.port);
        head_frames_send();
        h.state = HeadFrames::WAIT_TAKEN;
        h.since_ns = now_ns();
      } else if (late) {
        fail("head_frames: ARB did not hold first passes within 300 us (%d pending entries in use at the end of the "
             "wait)", model ? model->pending_in_use() : 0);
        h.state = HeadFrames::FINISHED;
      }
      break;
    }
    case HeadFrames::WAIT_TAKEN: {
      bool settled = true;
      for (Scripted* s : h.frames) {
        if (!s->sent || s->sent->taken < 0 || s->sent->end_ns < 0 || now_ns() - s->sent->end_ns < 400.0) {
          settled = false;
          continue;
        }
        if (s->sent->taken == 0) {
          fail("head_frames: port %d frame %llu was dropped at its SFD", h.port, (unsigned long long)s->sent->number);
          h.state = HeadFrames::FINISHED;
          return;
        }
      }
      if (!settled) {
        if (late) {
          fail("head_frames: the frames on port %d were not all taken within 300 us", h.port);
          h.state = HeadFrames::FINISHED;
        }
        break;
      }
      for (Scripted* s : h.frames)
        if (s->sent->described) fail("head_frames: port %d frame %llu issued before the %s was set up", h.port,
                                     (unsigned long long)s->sent->number, h.disable ? "disable" : "receive reset");
      h.state = HeadFrames::WAIT_EVENT;
      h.since_ns = now_ns();
      if (h.disable) {
        h.mask_before = probe.port_enable;
        write_enable(uint32_t(probe.port_enable & ~(1 << h.port)));
      }
      break;
    }
    case HeadFrames::WAIT_EVENT:
      if (late) {
        fail("head_frames: the %s of port %d never came", h.disable ? "disable" : "receive reset", h.port);
        h.state = HeadFrames::FINISHED;
      }
      break;
    case HeadFrames::WAIT_VERDICTS: {
      bool all = true;
      for (Scripted* s : h.frames) all &= s->sent->core_verdict >= 0;
      if (all && h.disable && (!h.after_disable->sent || h.after_disable->sent->taken < 0)) all = false;
      if (all) {
        note("head_frames: every frame of port %d has its verdict", h.port);
        if (h.disable) {
          write_enable(uint32_t(h.mask_before));
          h.state = HeadFrames::WAIT_ENABLE;
        } else {
          h.state = HeadFrames::FINISHED;
        }
        h.since_ns = now_ns();
      } else if (late) {
        fail("head_frames: the frames of port %d did not all get a verdict within 300 us of the event", h.port);
        h.state = HeadFrames::FINISHED;
      }
      break;
    }
    case HeadFrames::WAIT_ENABLE:
      if (late) {
        fail("head_frames: port %d was never enabled again", h.port);
        h.state = HeadFrames::FINISHED;
      }
      break;
    case HeadFrames::WAIT_LAST:
      if (h.after_enable->sent && h.after_enable->sent->taken >= 0) h.state = HeadFrames::FINISHED;
      else if (late) {
        fail("head_frames: the frame after the enable on port %d was never decided", h.port);
        h.state = HeadFrames::FINISHED;
      }
      break;
    case HeadFrames::FINISHED:
      break;
  }
}

void head_frames_end_checks() {
  HeadFrames& h = head_frames;
  if (!h.active) return;
  const char* what = h.disable ? "disable" : "receive reset";
  int first_seq = -1;
  std::printf("head_frames: port %d, %s with the head %s and the FIFO behind it %s; frames", h.port, what,
              h.head_at_event < 0 ? "unseen" : h.head_at_event ? "full" : "empty",
              h.behind_at_event ? "not empty" : "empty");
  for (Scripted* s : h.frames)
    std::printf(" seq %d verdict %d", s->sent ? s->sent->seq : -1, s->sent ? s->sent->core_verdict : -1);
  std::printf("\n");
  if (h.event_ns < 0) {
    fail("head_frames: the %s of port %d never came", what, h.port);
    return;
  }
  if (probe.heads != 1) fail("head_frames: head_valid is not probed in this build, so a full head cannot be shown");
  else if (h.head_at_event != 1) fail("head_frames: the head of port %d held no descriptor at the %s", h.port, what);
  if (h.count > 1 && h.behind_at_event != 1)
    fail("head_frames: the FIFO of port %d was empty behind its head at the %s", h.port, what);
  double last_issue = -1;
  for (size_t i = 0; i < h.frames.size(); i++) {
    const Sent* f = h.frames[i]->sent;
    if (!f || !f->described) {
      fail("head_frames: port %d frame %zu of %d was never issued", h.port, i, h.count);
      continue;
    }
    if (i == 0) {
      first_seq = f->seq;
      if (seq_distance(h.last_new_before, f->seq) != 1)
        fail("head_frames: the first frame has seq %d, but the head held seq %d", f->seq, (h.last_new_before + 1) & 127);
    } else if (first_seq >= 0 && f->seq != ((first_seq + int(i)) & 127)) {
      fail("head_frames: frame %zu has seq %d, expected %d", i, f->seq, (first_seq + int(i)) & 127);
    }
    if (f->issue_ns <= last_issue) fail("head_frames: frame %zu issued before the frame ahead of it", i);
    last_issue = f->issue_ns;
    if (f->issue_ns < h.event_ns) fail("head_frames: frame %zu issued before the %s", i, what);
    int count = h.verdicts[f->seq & 127];
    if (count != 1) fail("head_frames: port %d seq %d got %d verdicts, expected one", h.port, f->seq, count);
    if (f->core_verdict != h.forward[i])
      fail("head_frames: port %d seq %d was %s, expected %s", h.port, f->seq, f->core_verdict == 1 ? "forwarded" : "dropped",
           h.forward[i] ? "forwarded" : "dropped");
  }
  if (h.disable) {
    if (!h.after_disable || !h.after_disable->sent || h.after_disable->sent->taken != 0)
      fail("head_frames: the frame about 200 ns after the disable of port %d was not dropped at its SFD", h.port);
    if (!h.after_enable || !h.after_enable->sent || h.after_enable->sent->taken != 1)
      fail("head_frames: the frame about 200 ns after port %d was enabled again was not taken", h.port);
  }
}

// ---------------------------------------------------------------------------
// global_cut: a card reset while a frame leaves a transmit port and 120-byte frames arrive
// on ports 0 and 1 (neither described yet), then the accesses of the first cycles after it

struct GlobalCut {
  bool active = false;
  enum State { SEND, WAIT_CUT, RESETTING, AFTER, FLASH_READ, FINISHED } state = SEND;
  double since_ns = 0;
  int tries = 0;
  Scripted* frames[2] = {nullptr, nullptr};
  int open_at_reset = 0, cut_at_reset = 0;
  bool program_queued = false;
  int checks_done = 0, checks_queued = 0;
  int mdc_at_release = -1, phy_reset_at_release = -1, phy_reset_after = -1;
};

GlobalCut cut;

// one check of the first-cycle program, counted so that a program cut short is seen
void expect_word(uint16_t address, uint32_t mask, uint32_t value, const char* what) {
  cut.checks_queued++;
  host_read(address, 1, [mask, value, what](const std::vector<uint32_t>& w) {
    cut.checks_done++;
    uint32_t got = w.empty() ? 0xFFFFFFFF : w[0];
    if ((got & mask) != value) fail("global_cut: %s reads %08x, expected %08x under mask %08x", what, got, value, mask);
  });
}

// The ID read of spi_first_cycle leaves in the first control cycle. These follow it at once,
// ahead of the bring-up, while the flash erase from before the reset still runs.
void global_cut_program() {
  uint32_t mdio_read = 2u << 30 | 0u << 29 | 0u << 21 | 2u << 16;
  host_next([mdio_read]() {
    host_write(REG_REBOOT, {REBOOT_KEY});
    host_write(REG_FLASH_ADDRESS, {0x410000});
    host_write(REG_FLASH_COMMAND, {3});
    host_write(REG_MDIO_COMMAND, {mdio_read});
    expect_word(REG_FLASH_STATUS, 0x7, 0x5, "FLASH_STATUS after a reboot and an erase written while busy");
    expect_word(REG_FLASH_ADDRESS, 0xFFFFFFFF, 0, "FLASH_ADDRESS after a write while busy");
    expect_word(REG_STATUS, 0x3, 0, "STATUS before the core is ready");
    expect_word(REG_MDIO_COMMAND, 0xFFFFFFFF, mdio_read, "MDIO_COMMAND");
    host_poll(REG_MDIO_STATUS, 1u << 16, 0);
    expect_word(REG_MDIO_STATUS, 0x1FFFF, 0x0141, "MDIO_STATUS after the read of PHY 0 register 2");
    host_write(REG_HOST_ARG0, {0});
    host_write(REG_HOST_COMMAND, {uint32_t(cac::HOST_SNAPSHOT)});
    expect_word(REG_STATUS, 0x43, 0x40, "STATUS with a host operation waiting for the core");
    host_poll(REG_STATUS, 1u << 6, 0);
    cut.checks_queued++;
    host_read(REG_HOST_RESULT0, 6, [](const std::vector<uint32_t>& w) {
      cut.checks_done++;
      for (size_t i = 0; i < w.size(); i++)
        if (w[i] != 0) fail("global_cut: snapshot written before the core was ready reads %08x in word %zu", w[i], i);
      if (w.size() != 6) fail("global_cut: snapshot read returned %zu words", w.size());
    });
  });
}

void global_cut_tick() {
  GlobalCut& g = cut;
  if (!g.active) return;
  if (g.state == GlobalCut::SEND) {
    for (int p = 0; p < 2; p++) {
      FrameSpec s = frame_of(conn_of(1, false), p, 0);
      s.length = 120;
      g.frames[p] = send_at(p, now_ns() + 1000.0, s);
    }
    g.state = GlobalCut::WAIT_CUT;
    g.since_ns = now_ns();
    return;
  }
  if (g.state == GlobalCut::WAIT_CUT) {
    if (!g.frames[0]->sent || !g.frames[1]->sent) {
      if (now_ns() - g.since_ns > 20000.0) {
        fail("global_cut: the 120-byte frames never started");
        g.state = GlobalCut::FINISHED;
      }
      return;
    }
    double in = now_ns() - std::max(g.frames[0]->sent->start_ns, g.frames[1]->sent->start_ns);
    if (in < (8 + 60) * BYTE_NS) return;
    if (in <= (8 + 100) * BYTE_NS && probe.tx_enable != 0) {
      note("global_cut: card reset with transmitters %x sending and frames on ports 0 and 1 %.0f bytes in",
           probe.tx_enable, in / BYTE_NS - 8);
      g.state = GlobalCut::RESETTING;
      card_reset(2.0);
      return;
    }
    if (in > (8 + 100) * BYTE_NS) {
      if (++g.tries < 8) {
        g.state = GlobalCut::SEND;
      } else {
        fail("global_cut: no transmitter was sending in 8 tries");
        g.state = GlobalCut::FINISHED;
      }
    }
    return;
  }
  // once the bring-up is done, the erase has ended and the flash is idle
  if (g.state == GlobalCut::AFTER) {
    g.state = GlobalCut::FLASH_READ;
    host_poll(REG_FLASH_STATUS, 1, 0);
    expect_word(REG_FLASH_STATUS, 0x7, 0x4, "FLASH_STATUS once the flash is idle");
    host_call([]() { cut.state = GlobalCut::FINISHED; });
  }
}

void global_cut_at_reset(int open) {
  GlobalCut& g = cut;
  if (!g.active || g.state != GlobalCut::RESETTING) return;
  g.open_at_reset = open;
  g.cut_at_reset = probe.tx_enable;
  g.state = GlobalCut::AFTER;
  arm_first_frames();
}

void global_cut_end_checks() {
  GlobalCut& g = cut;
  if (!g.active) return;
  int aborted = 0, owed = 0;
  for (int p = 0; p < PORTS; p++) {
    aborted += track[p].aborted_after_reset;
    owed += track[p].owed_size;
  }
  std::printf("global_cut: %d tries, frames open at the reset %x, transmitters cut %x (%d frames cut, %d with "
              "TX_ER), %d frames owing a descriptor at the reset and %d aborted descriptors issued after it; %d of %d "
              "first-cycle checks; MDC %d and PHY resets %d at the release, PHY resets %d after two control cycles; a "
              "descriptor waited while the core was not ready: %s\n", g.tries + 1, g.open_at_reset, g.cut_at_reset,
              rules.cut_frames, rules.cut_with_error, owed, aborted, g.checks_done, g.checks_queued,
              g.mdc_at_release, g.phy_reset_at_release, g.phy_reset_after, rules.offered_ns >= 0 ? "yes" : "no");
  if (g.state == GlobalCut::SEND || g.state == GlobalCut::WAIT_CUT || g.state == GlobalCut::RESETTING) {
    fail("global_cut: the reset never came");
    return;
  }
  if ((g.open_at_reset & 3) != 3) fail("global_cut: frames were open on ports %x at the reset, expected 0 and 1",
                                       g.open_at_reset);
  if (g.cut_at_reset == 0) fail("global_cut: no transmitter was sending at the reset");
  if (rules.cut_with_error) fail("global_cut: %d frames cut by the reset carried TX_ER", rules.cut_with_error);
  // the frames that owed their descriptor at the reset, the cut 120-byte frames of ports 0
  // and 1 among them, were dropped with the buffer and get no aborted descriptor
  for (int p = 0; p < PORTS; p++) {
    const Track& t = track[p];
    if (p < 2 && t.owed_size == 0) fail("global_cut: port %d owed no descriptor at the reset", p);
    if (t.aborted_after_reset != 0)
      fail("global_cut: port %d issued %d aborted descriptors after the reset, expected none", p,
           t.aborted_after_reset);
  }
  if (!g.program_queued || g.checks_done != g.checks_queued)
    fail("global_cut: %d of %d first-cycle checks done", g.checks_done, g.checks_queued);
  if (g.mdc_at_release != 0) fail("global_cut: MDC pins %d when the control reset ended, expected both low",
                                  g.mdc_at_release);
  if (g.phy_reset_at_release != 0) fail("global_cut: PHY reset pins released before the control domain");
  if (g.phy_reset_after != 1) fail("global_cut: PHY reset pins not released two control cycles after the reset");
  if (rules.offered_ns >= 0)
    fail("global_cut: a FIFO offered a descriptor at %.3f us while the core was not ready, and the reset owes none",
         rules.offered_ns / 1000.0);
  if (g.state != GlobalCut::FINISHED) fail("global_cut: the program after the bring-up did not finish");
}

// ---------------------------------------------------------------------------
// counters_add_up: every frame taken is counted in exactly one transmit counter of the
// paired port, apart from those that a global reset dropped with the buffer, which are
// counted in none

struct CounterCheck {
  bool active = false, done = false;
  int reads = 0;
  uint32_t rx[32] = {}, tx[16] = {};
};

CounterCheck counters;

void counters_start() {
  counters.active = true;
  host_read(REG_RX_STATS, 32, [](const std::vector<uint32_t>& w) {
    for (size_t i = 0; i < 32 && i < w.size(); i++) counters.rx[i] = w[i];
    counters.reads += w.size() == 32;
  });
  host_read(REG_TX_STATS, 16, [](const std::vector<uint32_t>& w) {
    for (size_t i = 0; i < 16 && i < w.size(); i++) counters.tx[i] = w[i];
    counters.reads += w.size() == 16;
  });
  host_call([]() {
    CounterCheck& c = counters;
    c.done = true;
    if (c.reads != 2) {
      fail("counters_add_up: %d of 2 counter reads returned", c.reads);
      return;
    }
    for (int d = 0; d < PORTS; d++) {
      const uint32_t* t = &c.tx[(d ^ 1) * 4];
      uint64_t sum = uint64_t(t[0]) + t[1] + t[2] + t[3];
      note("counters_add_up: port %d took %u frames (%u aborted), port %d sent %u, dropped %u, sent %u with error, "
           "flushed %u; %d dropped at global resets", d, c.rx[d * 8], c.rx[d * 8 + 5], d ^ 1, t[0], t[1], t[2], t[3],
           dropped_at_resets[d]);
      if (sum + uint64_t(dropped_at_resets[d]) != c.rx[d * 8])
        fail("counters_add_up: port %d took %u frames, and port %d counts %llu in its transmit counters and %d "
             "outstanding at global resets", d, c.rx[d * 8], d ^ 1, (unsigned long long)sum, dropped_at_resets[d]);
      if (heads_reset.state == HeadsReset::AFTER) {
        uint32_t flushed = t[3] - heads_reset.tx_before[(d ^ 1) * 4 + 3];
        if (flushed != 0)
          fail("counters_add_up: port %d flushed %u frames after the reset, expected none", d ^ 1, flushed);
        if (dropped_at_resets[d] != heads_reset.outstanding[d])
          fail("counters_add_up: port %d had %d frames outstanding at the reset by its counters and %d by its "
               "sequence and released counts", d, heads_reset.outstanding[d], dropped_at_resets[d]);
      }
      if (cut.active && cut.state != GlobalCut::SEND && cut.state != GlobalCut::WAIT_CUT && c.rx[d * 8 + 5] != 0)
        fail("counters_add_up: port %d RX_ABORTED reads %u, expected 0 after a global reset with %d frames open",
             d, c.rx[d * 8 + 5], (cut.open_at_reset >> d) & 1);
    }
  });
}

}  // namespace

// ---------------------------------------------------------------------------

bool resets_start(const std::string& name, const std::vector<std::string>& args) {
  auto number = [&](size_t i, int fallback) {
    return i < args.size() ? int(std::stol(args[i], nullptr, 0)) : fallback;
  };
  if (name == "heads_reset") {
    heads_reset.active = true;
    heads_reset.since_ns = now_ns();
    return true;
  }
  if (name == "head_frames") {
    HeadFrames& h = head_frames;
    h.active = true;
    h.port = number(0, 2) & 3;
    h.count = std::max(1, std::min(8, number(1, 4)));
    h.disable = args.size() > 2 && args[2] == "disable";
    if (args.size() > 2 && args[2] != "disable" && args[2] != "clock") fail("head_frames: clock or disable expected");
    h.admit_tenant = number(3, 2);
    h.deny_tenant = number(4, 3);
    h.since_ns = now_ns();
    return true;
  }
  if (name == "global_cut") {
    cut.active = true;
    cut.since_ns = now_ns();
    return true;
  }
  if (name == "counters_add_up") {
    counters_start();
    return true;
  }
  return false;
}

void resets_tick() {
  heads_reset_tick();
  head_frames_tick();
  global_cut_tick();
}

bool resets_busy() {
  bool heads = heads_reset.active && heads_reset.state != HeadsReset::AFTER;
  bool frames = head_frames.active && head_frames.state != HeadFrames::FINISHED;
  bool cutting = cut.active && cut.state != GlobalCut::FINISHED;
  return heads || frames || cutting || (counters.active && !counters.done);
}

void resets_issue(int kind, const cac::Descriptor& d, const cac::Outputs& out) {
  if (kind == cac::ISSUE_FIRST_PASS && !d.close) {
    int p = d.port & 3;
    Track& t = track[p];
    t.last_issue_ns = now_ns();
    bool aborted = d.cause == cac::CAUSE_ABORTED;
    if (core_resets > 0 && t.new_after_reset == 0 && aborted) {
      t.aborted_after_reset++;
      fail("port %d seq %d: an aborted descriptor issued after the global reset (%s)", p, d.seq, d.text().c_str());
    } else if (seq_distance(t.last_new, d.seq) >= 1 && seq_distance(t.last_new, d.seq) < 64) {
      if (core_resets > 0 && t.new_after_reset == 0 && d.seq != t.next_at_reset)
        fail("port %d: the first descriptor after the core reset has seq %d, expected %d", p, d.seq, t.next_at_reset);
      t.last_new = d.seq;
      t.new_after_reset++;
      t.new_total++;
      if (heads_reset.state == HeadsReset::AFTER) heads_reset.first_passes[p]++;
    }
  }
  if (out.has_verdict) {
    int p = out.verdict.port & 3;
    // counted until the port has issued 64 newer descriptors, before its numbers come round
    const HeadFrames& h = head_frames;
    if (h.active && p == h.port && h.last_new_before >= 0 && track[p].new_total - h.new_total_before < 64)
      head_frames.verdicts[out.verdict.seq & 127]++;
    if (heads_reset.state == HeadsReset::AFTER && out.verdict.forward) heads_reset.forwarded[p]++;
  }
  if (out.has_sdram && out.sdram.write && heads_reset.state == HeadsReset::AFTER) heads_reset.admissions++;
}

void resets_end_checks() {
  if (probe.heads >= 0)
    std::printf("core against ready: %ld descriptor reads, %ld head requests and %ld heads held while not ready; "
                "%ld frames sent between a transmit reset and the next enable; TX_CTL high in %ld transmit cycles of "
                "a reset\n", rules.reads, rules.requests, rules.loads, rules.frames_held, rules.pins_in_reset);
  int first_cycle = 0;
  for (auto& f : first_frames) {
    const Sent* s = f.frame->sent;
    if (!s) {
      fail("port %d: the frame after the global reset never started", f.frame->port);
      continue;
    }
    if (s->start_ns - f.release_ns < 8.0) first_cycle++;
    if (s->taken != 0)
      fail("port %d frame %llu: taken after the global reset with every port disabled", s->port,
           (unsigned long long)s->number);
  }
  if (!first_frames.empty())
    std::printf("first frames after the global reset: %zu sent, %d with RX_DV in the first receive cycle\n",
                first_frames.size(), first_cycle);
  if (first_frames_armed && first_frames.empty()) fail("no receive domain left the global reset");
  if (!first_frames.empty() && first_cycle == 0) fail("no frame started in the first receive cycle after the reset");
  heads_reset_end_checks();
  head_frames_end_checks();
  global_cut_end_checks();
  if (counters.active && !counters.done) fail("counters_add_up: the reads never finished");
}

}  // namespace tb

using namespace tb;

extern "C" void tb_resets_heads(int present) { probe.heads = present; }

extern "C" void tb_resets_core(int state) {
  int valid = state & 15, request = (state >> 4) & 15, read = (state >> 8) & 15, empty = (state >> 12) & 15;
  bool ready = (state >> 16) & 1, reset = (state >> 17) & 1;
  if (!ready) {
    if (read && rules.reads++ < 3) fail("core: descriptor read %x while the core is not ready", read);
    if (request && rules.requests++ < 3) fail("core: head request %x while the core is not ready", request);
    if (valid && rules.loads++ < 3) fail("core: heads %x hold descriptors while the core is not ready", valid);
    if (!reset && empty != 15 && rules.offered_ns < 0) {
      rules.offered_ns = now_ns();
      note("core: FIFOs %x offer a descriptor while the core is not ready", ~empty & 15);
    }
  }
  probe.head_valid = valid;
  probe.head_request = request;
  probe.desc_read = read;
  probe.desc_empty = empty;
  probe.ready = ready;
  probe.core_reset = reset;
}

extern "C" void tb_resets_reset(int domain, int asserted, int open, int seqs, int described, int released) {
  if (domain == 1 && asserted) {
    core_resets++;
    core_reset_ns = now_ns();
    open_at_reset = open & 15;
    for (int p = 0; p < PORTS; p++) {
      Track& t = track[p];
      int next = (seqs >> (7 * p)) & 127, owed = (described >> (7 * p)) & 127;
      t.owed_size = seq_distance(owed, next);
      t.outstanding = seq_distance((released >> (7 * p)) & 127, next);
      dropped_at_resets[p] += t.outstanding;
      t.next_at_reset = 0;
      t.last_new = SEQ_NUMBERS - 1;
      t.new_after_reset = 0;
      t.aborted_after_reset = 0;
    }
    heads_reset_at_reset();
    global_cut_at_reset(open & 15);
  }
  if (domain == 2 && asserted) {
    for (int d = 0; d < PORTS; d++) {
      if (!((probe.tx_enable >> d) & 1)) continue;
      rules.cut_frames++;
      if (rules.error_in_frame[d]) rules.cut_with_error++;
    }
  }
  if (domain == 2 && !asserted) rules.hold_outputs = true;
  if (domain >= 4 && !asserted && first_frames_armed) {
    int p = domain - 4;
    if ((first_frames_ports >> p) & 1) {
      first_frames_ports &= ~(1 << p);
      FirstFrame f;
      f.release_ns = now_ns();
      f.frame = send_at(p, now_ns(), frame_of(conn_of(1, false), p, 0));
      first_frames.push_back(f);
    }
  }
  if (domain >= 4 && asserted && head_frames.active && !head_frames.disable && domain - 4 == head_frames.port &&
      head_frames.state == HeadFrames::WAIT_EVENT)
    head_frames_event();
}

extern "C" void tb_resets_control(int edge_number, int phy_reset, int mdc_pins) {
  GlobalCut& g = cut;
  if (!g.active || g.state != GlobalCut::AFTER) return;
  if (edge_number == 0) {
    g.mdc_at_release = mdc_pins;
    g.phy_reset_at_release = phy_reset;
  }
  if (edge_number == 1 && !g.program_queued) {
    g.program_queued = true;
    global_cut_program();
  }
  if (edge_number == 2) g.phy_reset_after = phy_reset;
}

extern "C" void tb_resets_tx(int state) {
  int enable = state & 15, error = (state >> 4) & 15;
  bool pins = (state >> 8) & 1;
  for (int d = 0; d < PORTS; d++) {
    bool was = (probe.tx_enable >> d) & 1, is = (enable >> d) & 1;
    if (is && !was) {
      rules.error_in_frame[d] = false;
      if (rules.hold_outputs && rules.frames_held++ < 3)
        fail("direction %d: a frame left after a transmit reset before any port was enabled again", d);
    }
    if (is && ((error >> d) & 1)) rules.error_in_frame[d] = true;
  }
  if (pins && rules.pins_in_reset++ < 3) fail("TX_CTL pins not low during the transmit reset");
  probe.tx_enable = enable;
  probe.tx_error = error;
  probe.tx_change_ns = now_ns();
}

extern "C" void tb_resets_enable(int mask) {
  int before = probe.port_enable;
  probe.port_enable = mask & 15;
  if (probe.port_enable) rules.hold_outputs = false;
  HeadFrames& h = head_frames;
  if (!h.active || !h.disable) return;
  int bit = 1 << h.port;
  if (h.state == HeadFrames::WAIT_EVENT && (before & bit) && !(mask & bit)) head_frames_event();
  if (h.state == HeadFrames::WAIT_ENABLE && !(before & bit) && (mask & bit)) {
    h.after_enable = send_at(h.port, now_ns() + 140.0, frame_of(conn_of(h.admit_tenant, false), h.port, 0));
    h.state = HeadFrames::WAIT_LAST;
    h.since_ns = now_ns();
  }
}
