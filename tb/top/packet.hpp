// Frame building and the reference header parser of the top-level testbench
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "cac/formats.hpp"

namespace tb {

enum class Kind { TCP, UDP, VXLAN_TCP, VXLAN_UDP, ARP, IPV6, ICMP };

// everything that decides a frame's bytes
struct FrameSpec {
  Kind kind = Kind::UDP;
  int tags = 1;              // outer VLAN tags, 0 to 3
  uint16_t vlan = 100;       // outer VLAN ID
  uint32_t vni = 0;          // VXLAN kinds
  int inner_tags = 0;        // VXLAN kinds
  int ip_options = 0;        // bytes, multiple of 4, up to 40
  int inner_ip_options = 0;
  uint32_t src_addr = 0, dst_addr = 0;
  uint16_t src_port = 0, dst_port = 0;
  uint8_t tcp_flags = 0x10;  // FIN 0x01, SYN 0x02, RST 0x04, ACK 0x10
  bool more_fragments = false;
  int fragment_offset = 0;   // in 8-byte units
  int ip_payload_limit = -1; // cut the IP payload (first fragments), -1 for whole
  int length = 64;           // frame bytes with FCS
  uint32_t id = 0;           // unique tag written into the payload
  uint16_t vxlan_port = 4789;
};

// how the PHY model sends it
struct Wire {
  std::vector<uint8_t> bytes;  // destination address to FCS, as sent
  bool bad_fcs = false;
  int rx_error_at = -1;        // byte index with RX_ER, -1 for none
};

std::vector<uint8_t> build_frame(const FrameSpec& spec);

// Expected descriptor of a frame, from the parsing rules of the specification.
// length counts every byte after the SFD; fcs_good and rx_error describe the frame end.
cac::Descriptor reference_descriptor(const std::vector<uint8_t>& bytes, int port, int seq,
                                     uint16_t vxlan_port, bool fcs_good, bool rx_error);

// the close message that a long FIN or RST frame also sends, if any
bool reference_close(const cac::Descriptor& descriptor, size_t length, bool fcs_good,
                     bool rx_error);

bool is_opener(const cac::Descriptor& d);

std::string hex_bytes(const std::vector<uint8_t>& bytes, size_t limit = 64);

}  // namespace tb
