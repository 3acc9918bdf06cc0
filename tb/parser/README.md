# Parser testbench

The testbench runs `rtl/parser/parser.sv` in Verilator as four instances, one for each
port, all fed the same byte stream in the way the receive side feeds it: `frame_start`
with the sequence number, one byte a cycle, then a one-cycle `frame_end` with
`frame_good`, `frame_runt` and `frame_aborted`. It builds each frame from the header lines
of a case file, appends the FCS and checks every descriptor and close message against the
expectations, field by field and in order. `make -C tb/parser test` runs every
`tests/cases/parser_*.txt` and fails on any mismatch, missing or extra message, or case
file that does not read.

An expectation is written for the port named on the frame (port 0 when none is named). The
parsers of the other three ports are checked as well: the port field changes, and on the
other side of the link the peer and local ends swap. The harness also checks timing. A
frame of up to 128 bytes and every close message are answered after the frame end, a
longer frame no earlier than its 129th byte (or the byte given with `after=`), and every
message within 32 cycles of the frame end.

## Case files

A case is a list of frames, each between `frame NAME [port=P] [gap=CYCLES]` and `end`.
Frames are played in order with sequence numbers from 0, and `rounds N` at the top plays
the whole list N times. `vxlan_port N` sets the VXLAN port for the frames that follow. The
bench puts a new value on the bus one idle cycle before the next frame's start, because
the parser samples the bus every cycle and takes the sample at the start.

| Line | Bytes |
|---|---|
| `eth [dst=MAC] [src=MAC]` | addresses; the EtherType follows from the next header |
| `vlan id=N [tpid=0x8100] [pcp=N]` | one tag |
| `etype value=0xNNNN` | an explicit EtherType |
| `ipv4 [src= dst=] [proto=tcp/udp/icmp/N] [ihl=5..15] [mf=1] [df=1] [offset=N] [total=N] [version_ihl=0xNN]` | header with NOP options and checksum; the total length covers what follows unless given |
| `ipv6 [next=tcp/udp/N] [payload=N]` | fixed 40-byte header |
| `arp` | 28-byte request |
| `tcp [sport= dport=] [flags=SAFRPU] [doff=N]` | whole header |
| `udp [sport= dport=] [length=N]` | header, length covering what follows unless given |
| `vxlan vni=N [flags=0x08]` | 8-byte header |
| `payload bytes=N [fill=0xNN]`, `raw HEX...` | data |
| `size N` | pads with zeros, or cuts, to N bytes with the FCS |
| `fcs bad`, `rx_error`, `abort`, `reset_after N` | how the frame ends; `reset_after` resets the parsers for 4 cycles after byte N and sends no frame end |

`expect` lines list the messages in order, or `expect none`. Fields: `close=1`,
`cls=untracked/tcp/udp`, `cause=N`, `final=0/1`, `sel=vlan:N` or `sel=vni:N`,
`peer=ADDR:PORT`, `local=ADDR:PORT`, `flags=SAFR`, `noflags`, `after=N`. For tracked frames
and close messages every field is compared, with unlisted flags expected clear. For
untracked frames the selector and tuple are compared only when they are given.

| Case file | Frames |
|---|---|
| `parser_basic` | untagged, one and two tags, a third tag, 128 and 129 bytes, 1,518 bytes |
| `parser_ipv4_options` | header lengths 24 to 60 bytes, IHL 4, version 6, ICMP and GRE |
| `parser_fragments` | TCP and UDP first fragments, the flags byte cut off at 4, 10, 13 and 14 payload bytes, tiny fragments, offset 1, later fragments, short unfragmented datagrams, headers running into the FCS |
| `parser_vxlan` | default and changed port, inner tags, the 190-byte header, no I flag, inner IPv6, two inner tags, inner and outer fragments |
| `parser_not_trackable` | IPv6, ARP, LLDP, an unknown tag type |
| `parser_fcs_close` | good, bad and receive-error short frames, runts, close messages for FIN and RST, none for bad, cut, opener or UDP frames |
| `parser_abort_reset` | aborted short and long frames, resets in a header, in a short and in a long frame |
| `parser_host_side` | ports 1, 2 and 3, tagged and VXLAN |
| `parser_back_to_back` | frames one idle cycle apart, 143 frames so the sequence number wraps |
| `parser_edges` | priority tag, total length past the frame, VXLAN in VXLAN, inner ARP and 0x88A8 tag, truncated and bad short VXLAN |
