Parser
======

Each receive port has its own parser on its receive clock. It reads the frame bytes as
they arrive and sends one descriptor per accepted frame, plus a close message for a long
frame with FIN or RST once its FCS proves good. The descriptor (143 bits) and the cause
codes are laid out in the formats chapter.

Byte stream
-----------

The receive MAC strips the preamble and the SFD and passes the frame bytes, FCS
included, one a cycle. It raises ``frame_start`` for one cycle in the SFD cycle, one
cycle before the first byte, and the receive side passes it on with the frame's
sequence number only when it accepts the frame. The frame ends with a one-cycle
``frame_end`` that carries the status (good, runt, aborted). The parser also accepts
``frame_start`` in the same cycle as the first byte, and then counts that byte as byte 0.
The parser testbench drives it that way, and the direction drives it a cycle early, so
both are exercised.

A ``frame_start`` that arrives while a frame is still open closes the open frame as
aborted. A parser reset drops the open frame and any descriptor not yet sent, and the
receive side then owes that frame an aborted descriptor (data path chapter). The parser
registers the receive reset once, so it leaves reset one receive cycle after its domain.
The receive side accepts no frame for eight cycles after the reset (clocks chapter), so
the parser is always out of reset before the next frame starts.

Headers
-------

The parser reads these headers, in this order, and never more than the first 190 bytes
of a frame:

=========================== ====== ============================================
Header                      Bytes  Condition
=========================== ====== ============================================
Ethernet                    14     always
VLAN tags                   4 each up to two, TPID ``0x8100`` or ``0x88A8``
IPv4                        20-60  EtherType ``0x0800``, version 4, IHL 5 to 15
TCP or UDP                  up to  protocol 6 or 17, up to the TCP flags byte or
                            14     the UDP ports
VXLAN                       8      outer UDP destination port equal to
                                   VXLAN_PORT (4789 after reset), I flag set
Inner Ethernet              14     after VXLAN
Inner VLAN tag              4      at most one
Inner IPv4                  20-60  as the outer one
Inner TCP or UDP            up to  as the outer one, never decapsulated again
                            14
=========================== ====== ============================================

The longest header is a VXLAN frame with two outer tags, 60-byte outer and inner IPv4
headers, an inner tag and TCP: ``14 + 8 + 60 + 8 + 8 + 14 + 4 + 60 + 14 = 190`` bytes,
the last being the TCP flags byte.

The IPv4 header checksum is not checked. The IPv4 total length is used only to find where
the IP payload ends in a first fragment. For a frame of up to 128 bytes every header byte
used must lie before the FCS, otherwise the frame is not trackable. A longer frame is
described before its length is known, so a malformed frame of 129 to 193 bytes whose
headers claim more bytes than it carries can have fields read from its FCS. Its own
receiver drops it as malformed, and the engine treats it like any other packet.

Classes and untracked causes
----------------------------

Only IPv4 TCP and UDP are tracked. Every other frame is untracked with a cause, and the
cause decides its verdict:

===== ====================== ===================================================== ===================
Cause Name                   Frames                                                Verdict
===== ====================== ===================================================== ===================
1     not trackable          not IPv4 (IPv6, ARP, LLDP), other IP protocols, a     untracked policy
                             third outer or second inner tag, VXLAN without the
                             I flag, an unfragmented datagram too short for its
                             ports or TCP flags, a short frame whose header runs
                             into the FCS
2     later fragment         fragment offset not zero, except TCP at offset 1      untracked policy
3     unmapped tenant        no tenant map entry for the selector (set by the      untracked policy
                             core)
4     bad frame              frame of up to 128 bytes with a bad FCS or a          drop
                             receive error
5     runt                   under 64 bytes                                        drop
6     aborted                closed by a receive-domain reset                      drop
7     tiny fragment          first fragment without both ports, or TCP fragment    drop
                             at offset 1 (8 bytes)
===== ====================== ===================================================== ===================

The untracked policy is bit 0 of UNTRACKED_POLICY: 1 forwards, 0 drops. A VXLAN frame is
classified by its inner header, so an inner IPv6 frame is cause 1 even though the outer
frame is IPv4 UDP. VXLAN is decapsulated whenever the outer UDP destination port matches,
also in an outer first fragment, and a later outer fragment is cause 2.

Fragments
---------

A first fragment (offset 0, MF set) is parsed like a whole datagram, but the parser knows
where its IP payload ends and never reads past that point.

* If the payload does not hold both ports (under 4 bytes), the frame is a tiny fragment
  (cause 7) and is dropped.
* A TCP first fragment whose payload ends before the flags byte (4 to 13 bytes) is
  tracked with ``no_flags`` set and all four flags clear. It counts as an opener: it is
  forwarded if its connection has an entry, and otherwise goes through admission.
* Otherwise the first fragment is tracked with its real flags.

A TCP fragment at offset 1 can overwrite the flags of the first fragment at the host
(the classic overlapping-fragment attack), so it is dropped as a tiny fragment. Every
other later fragment is cause 2 and follows the untracked policy, because it carries no
ports.

Tenant selector and tuple
-------------------------

The tenant selector is the VNI of a VXLAN frame, else the VLAN ID of the outer tag, else
VLAN ID 0. The core maps the selector to a tenant. The tuple and flags of a VXLAN frame
come from its inner header.

Both directions of a connection must find the same entry, so the parser writes the tuple
from the network side's point of view. On a network-side port (even) the peer is the
source address and port of the packet and the local end is its destination. On a
host-side port (odd) the two are swapped. For example, a TCP SYN from 198.51.100.7:40000
to 10.0.0.5:443 received on port 0 and the SYN-ACK from 10.0.0.5:443 to
198.51.100.7:40000 received on port 1 both carry peer 198.51.100.7:40000 and local
10.0.0.5:443. The peer address is also the source of admission (with the tenant).

Openers
-------

A TCP segment is an opener when SYN is set and ACK and RST are clear, whatever FIN is.
A TCP first fragment with ``no_flags`` set is also an opener. A UDP datagram is an opener
when its connection has no verified entry. Openers from both sides go through admission.

====================================== ======================== =========================
Frame                                  Connection has an entry  No entry
====================================== ======================== =========================
TCP opener                             forward, as established  admit or deny
                                       (duplicate opener)
TCP, not an opener, no FIN or RST      forward, refresh, and    forward
                                       TCP opening becomes
                                       established on an ACK
TCP with FIN or RST, not an opener     forward, close (short    forward
                                       frame with good FCS, or
                                       close message)
UDP                                    forward, refresh         admit or deny
====================================== ======================== =========================

A duplicate opener is never a close, even with FIN set. A TCP segment that is not an
opener and has no entry is forwarded, because it cannot open a connection at the host
(the host answers it with a reset). Every verified lookup refreshes the entry's age.
