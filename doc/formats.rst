Formats and unit boundaries
===========================

This part of the specification fixes every format that crosses a unit boundary: the
descriptor, the verdict, the table entries, the key record, the hashes, the token
arithmetic, the denial record, the SDRAM request, the host operations and the register
map. The SystemVerilog package ``rtl/cac_pkg.sv`` holds the same layouts as packed
structs, and the bit-exact model in ``model/`` mirrors them. Where this page and the
package disagree, the package is wrong.

All multi-bit fields are listed from the most significant end, as in the packed structs.

Ports and directions
--------------------

Port 0 and port 1 form link A, port 2 and port 3 link B. Even ports face the network,
odd ports face the host. A frame received on port ``p`` leaves on port ``p ^ 1``, so the
four directions are named by their receive port. A port is host-side when ``p[0]`` is 1.

Descriptor
----------

Every frame that is written into a packet buffer gets a sequence number (7 bits, per
direction, counting every such frame, runts and aborted frames included) and exactly one
descriptor. A close message uses the same layout with ``close`` set and carries no
sequence number of meaning. It never gets a verdict.

================ ===== ==========================================================
Field            Bits  Meaning
================ ===== ==========================================================
close            1     1 for a close message sent after a good FCS
port             2     receive port
seq              7     frame sequence number within the direction
cls              2     0 untracked, 1 TCP, 2 UDP
cause            3     why the frame is untracked (table below), 0 when tracked
final_fcs        1     sent at the frame end with a good FCS (frames of up to 128
                       bytes)
sel_vni          1     tenant selector kind, 0 VLAN ID, 1 VXLAN VNI
sel_id           24    VLAN ID (zero-extended) or VNI
tuple.tcp        1     protocol, 1 TCP, 0 UDP
tuple.peer_addr  32    network-side IPv4 address
tuple.local_addr 32    host-side IPv4 address
tuple.peer_port  16    network-side port
tuple.local_port 16    host-side port
syn ack fin rst  4     TCP flags as received
no_flags         1     TCP first fragment whose IP payload ends before the flags byte
================ ===== ==========================================================

The descriptor is 143 bits. A network-side port puts the source address and port of the
frame into ``peer``, a host-side port the destination address and port, so both
directions of one connection carry the same tuple. The tenant selector is the VNI of a
VXLAN frame, else the outer VLAN ID, else VLAN ID 0. For a VXLAN frame the tuple and
flags come from the inner header.

===== ===================== ===============================================
Cause Name                  Verdict
===== ===================== ===============================================
1     not trackable         untracked policy (IPv6, ARP, other protocols)
2     later fragment        untracked policy
3     unmapped tenant       untracked policy (set by the core, never the parser)
4     bad frame             drop (short frame with bad FCS or receive error)
5     runt                  drop
6     aborted               drop (frame closed by a receive-domain reset)
7     tiny fragment         drop (TCP first fragment without both ports, or
                            TCP fragment at offset 1)
===== ===================== ===============================================

TCP openers
-----------

A TCP segment is an opener when SYN is set and ACK and RST are clear, whatever FIN is.
A TCP first fragment that ends before the flags byte (``no_flags``) is also an opener.
An opener that verifies against an existing entry is a duplicate opener and is treated
as an established packet, never as a close. A UDP datagram is an opener when it has no
verified entry.

Verdict
-------

``{port[1:0], seq[6:0], forward}``, 10 bits. The transmitter of direction ``port`` keeps
the verdict in its verdict store at index ``seq`` and releases frames strictly in
sequence.

Hashes
------

All hashes are Toeplitz hashes over GF(2) with seeds that the host writes while the
tables are empty. For an input ``K`` of ``n`` bits and a seed ``S``, output bit ``j`` is
the parity of ``K[i] & S[i + j]`` over ``i = 0 .. n-1``.

Connection key (107 bits)
  ``{tenant[9:0], tcp, peer_addr, local_addr, peer_port, local_port}``, hashed with the
  142-bit connection seed into 36 bits ``h``. Bucket A is ``h[11:0]``, bucket B is
  ``h[23:12]`` and the signature is ``h[35:24]``.

Tenant map key (25 bits)
  ``{vni, id[23:0]}``, hashed with the 42-bit map seed into 18 bits. Set 0 is ``h[8:0]``,
  set 1 is ``h[17:9]``.

Source key (42 bits)
  ``X = {tenant[9:0], peer_addr}``. Three Feistel rounds with 21-bit halves make a keyed
  bijection. With ``L = X[41:21]``, ``R = X[20:0]`` and ``F_r`` the Toeplitz hash of a
  21-bit input with the 41-bit round seed ``r`` into 21 bits::

      L1 = L  ^ F_1(R)
      R2 = R  ^ F_2(L1)
      L3 = L1 ^ F_3(R2)
      H  = {L3, R2}

  Set A is ``H[9:0]`` and the quotient is ``Q = H[41:10]``. Set B is
  ``H[9:0] ^ G(Q)``, where ``G`` is the Toeplitz hash of ``Q`` with the fourth 41-bit seed
  into 10 bits. Because ``H`` is a bijection of ``X`` and set A follows from set B and
  ``Q``, an entry's half, set and quotient identify its source exactly.

Seeds are written low word first. The connection seed takes five 32-bit words (bits 142
to 159 ignored), the map seed two words (bits 42 to 63 ignored) and the source seed
six words, round seeds 1 to 3 and the set-B seed at bit offsets 0, 41, 82 and 123 (bits
164 to 191 ignored).

Signature table
---------------

Two halves (A and B) of 4,096 buckets with eight ways. A slot is ``{half, bucket[11:0],
way[2:0]}``, 16 bits, and its number is also the key record address. An entry is
``{state[1:0], age[3:0], signature[11:0]}`` with state 0 free, 1 UDP, 2 TCP opening,
3 TCP established.

A key matches a slot when the entry is not free and its signature equals the key's.
Candidate slots are ordered half A way 0 to 7, then half B way 0 to 7. An insert goes to
the bucket with more free ways (half A on a tie), into its lowest free way.

Key record
----------

16 bytes, written at the slot number times 16 in SDRAM.

============ ===== =========================================
Field        Bits  Meaning
============ ===== =========================================
reserved     8     written as zero
service      12    ``{counted, pair[10:0]}``, service field (service quota below)
valid        1     1 for a live record
tcp          1     protocol
tenant       10    tenant index
local_port   16
peer_port    16
local_addr   32
peer_addr    32
============ ===== =========================================

The record is one four-beat burst. Beat 0 of the burst, at the record's lowest address,
carries bits 31:0 (peer_addr) and beat 3 bits 127:96.

A verify succeeds when the record is valid and its tenant, protocol and tuple equal the
operation's key. A record is never cleared on free. Its slot state says whether it is
live.

Source table
------------

Two halves of 1,024 sets with eight ways, 16K entries, each
``{valid, quotient[31:0], sessions[12:0], tokens[11:0], stamp[13:0]}`` (72 bits).
A source matches an entry when it is valid and the quotient equals the source's quotient
in that half. A new source goes to the set with more free ways (set A on a tie), into its
lowest free way, with full tokens. An entry is freed only when its session count is zero
and its refilled tokens equal its burst. A decrement that leaves the count at zero frees
the entry at once when its refilled tokens are full, and the scanner's source walk frees
the others later.

Service quota
-------------

A service is a protocol and a destination port, taken from the side that the opener
arrives on: the local port of an opener from a network-side port, the peer port of an
opener from a host-side port. A pair is a tenant and one of its services, named by the
28-bit pair key ``K = {tenant[9:0], side, tcp, port[15:0]}`` with ``side`` the receive
port's bit 0. Up to 2,048 pairs are configured. Each has a pair index (11 bits) that the
host gives it, a session count, and a quota class that selects one of 32 quota values.

Pair hash
  The quotient is the key above its low nine bits, ``Q = K[27:9] = {tenant, side, tcp,
  port[15:9]}``. Table ``k`` (0 to 4) holds the key in set ``S_k``, whose bit ``j`` is the
  parity of ``K & W[k][j]`` with the 28-bit masks below, in hexadecimal. In table 0 the low
  nine bits of each mask are key bit ``j`` alone, so ``{Q, S_0}`` is a bijection of ``K``,
  and ``S_k`` follows from ``S_0`` and ``Q``. A table, a set and a quotient therefore
  identify a key exactly.

  ===== ======= ======= ======= ======= ======= ======= ======= ======= =======
  Table j=0     j=1     j=2     j=3     j=4     j=5     j=6     j=7     j=8
  ===== ======= ======= ======= ======= ======= ======= ======= ======= =======
  0     6010001 A104002 5400404 0881008 4482010 0280820 8140240 40E0080 8048100
  1     2008001 B020003 1400407 0A0100D 8600815 8300226 0142045 40D0092 4044144
  2     4201001 2220003 1104007 890020D 4488013 8282025 0140861 40C0483 C0501C0
  3     6010001 F004003 1040407 484020E 048081A 826002C 8141043 00C2091 4048181
  4     6001001 2804003 9400807 090800B 4460019 C290034 0182043 C0C0291 0040542
  ===== ======= ======= ======= ======= ======= ======= ======= ======= =======

  The masks follow three rules. Tenant bit ``8 - j`` is in row ``j`` of every table, with
  at most one lower tenant bit beside it, so the low tenant bits move the high set bits
  while the low port bits move the low ones, and a range of tenants times a range of
  ports reaches every set of each table. Tables 1 to 4 add two lower port bits to each row
  from ``j = 2`` (one at ``j = 1``), and tenant bits 8 and 9 sit in three rows of each
  table, chosen apart for each table, so that no small change of a key leaves its place
  the same in every table. Each row also takes one of ``{side, tcp, port[15:9]}``. The
  masks were drawn under these rules with a fixed seed (``scripts/pair_masks.py``, which
  ``make test`` runs to check the package against them) and kept because every key set of
  the placement run, churn included, placed (``runs/model_service_place.md``). Two
  simpler choices failed it: random sparse masks left 768 of 2,048 pairs of 128 tenants
  times 16 ports without a place, and masks that paired port bit ``j`` with tenant bit
  ``8 - j`` alike in all five tables failed under churn, because a key changed in both
  bits kept all five places. The hash is fixed, since only the host adds pairs, and costs
  one to three LUTs a set bit.

Service map
  Five tables of 512 sets with one way, 2,560 places for 2,048 pairs (80% full), each
  table in one 512 x 36 block RAM. An entry is ``{valid, quotient[18:0], pair[10:0],
  class[4:0]}`` (36 bits). A lookup reads set ``S_k`` of every table and takes the valid
  entry whose quotient equals ``Q``. The host computes the hash and places every entry
  (augmenting paths over the five places, the reference routine is in the model). An
  entry is moved by writing its new place before the old one is cleared or overwritten,
  and two valid entries for one key must name the same pair and class.

Sessions and quotas
  The session counts are 2,048 words of 16 bits, written by the core only, in two block
  RAMs of 1,024 x 18 (pair bit 10 picks the block RAM). The quota values are 32 words of
  16 bits in distributed RAM, written by the host, all zero after reset. A pair's quota
  is the value of its class.

Service field
  An admission of an opener whose pair is configured writes ``{1, pair}`` into the key
  record, any other insert ``{0, 0}``. Every decrement of the connection (close, idle
  expiry, host delete, tenant flush) decrements the count of the record's pair when
  ``counted`` is set, and never looks the map up again.

The block RAM arithmetic fixes these sizes. A tenth of the admission unit's 73 block RAMs
of release 1.0 (tenant configuration and state 9, source table 64) is 7.3. The counts take
2 and the exact map 5, 7 in all. A 16-bit quota for each pair would take 2 more, 9 in all
or 12.3%, so the host sets 32 quota values and names one in each map entry. A key with
the destination address in it would be 60 bits, and its quotient would double the map.

Tenant map
----------

Two tables of 512 sets with two ways, entries ``{valid, vni, id[23:0], tenant[9:0]}``
(36 bits). A lookup reads set 0 of table 0 and set 1 of table 1 and takes the valid
entry whose ``{vni, id}`` matches. The host computes the hashes, places every entry and
moves an entry by writing its new place before clearing the old one. Two valid entries
for one selector must name the same tenant.

Tenant configuration and state
------------------------------

Configuration, written by the host only::

    {enabled, host_exempt, rate[17:0], burst[19:0], session_limit[15:0],
     source_rate[17:0], source_burst[11:0], source_session_limit[12:0]}

State, written by the core::

    {tokens[19:0], stamp[13:0], sessions[15:0]}

A host state write takes tokens and sessions from its argument and stores ``stamp = now``,
the tick of the write itself. The stamp bits of the argument are ignored, because the host
cannot read the tick count and any stamp it chose would give a wrong refill at the
tenant's next opener.

Token arithmetic
----------------

A tick is 2^14 core cycles, 2^13 issue slots (218.45 us at 75 MHz). ``now`` is the 14-bit
tick count, and a stamp holds ``now`` at its last update. The tick count is 0 when the core
leaves the global reset, within 100 ns of the reset's end, and steps every 2^14 core
cycles. Tokens are in 1/16 token, rates
in 2^-12 token per tick (so a tenant rate of 2^17 is 32 tokens a tick, about 146,000 a
second). For a bucket with ``tokens``, ``stamp``, ``rate`` and ``burst``::

    elapsed = (now - stamp) mod 2^14
    refill  = (rate * elapsed) >> 8
    level   = min(burst, tokens + refill)

An opener passes a bucket when ``level >= 16`` and then stores ``level - 16`` with
``stamp = now``. A denial writes no bucket. A host-side opener of a tenant with
``host_exempt`` set skips both token checks and leaves both buckets unchanged, but still
counts against the session limits and the service quota. The scanner visits every
tenant and every source entry and stores ``level`` with ``stamp = now``, and two such
stores are never more than 2^27 - 2^13 slots (16,383 ticks) apart (core chapter), so
``elapsed`` never wraps.

Admission checks, in order, and the reason of the first that fails:

1. tenant disabled (``enabled`` clear)
2. global limit: live entries at the global limit register
3. table full: no free way in either candidate bucket
4. tenant sessions at ``session_limit``
5. tenant rate
6. source table full: no entry and no free way in either candidate set
7. source sessions at ``source_session_limit``
8. source rate
9. service quota: the opener's pair is configured and its session count is at or above
   its quota

An admitted opener inserts its entry (state UDP or TCP opening, age 0), adds one to the
tenant's and the source's session counts, to its pair's count when the pair is configured,
and to the live count, takes the tokens, adds
one to the tenant's admitted counter and writes its key record. A denied opener adds one
to the denied counter and logs a denial record. It changes nothing else.

Denial record
-------------

128 bits: ``{time[14:0], port[1:0], reason[3:0], tenant[9:0], tcp, peer_addr,
local_addr, peer_port, local_port}``. The time is the low 15 bits of the tick count. The
reasons are numbered as in the list above (1 to 9). A service denial uses the same layout
with reason 9 and carries no pair index, because the record is full. The host finds the
pair again from the tenant, the protocol, the receive port and the destination port on
that side (``local_port`` for an even port, ``peer_port`` for an odd one).

SDRAM requests
--------------

Core to controller: ``{write, slot[15:0], tag[4:0], data[127:0]}``. Controller to core:
``{tag[4:0], data[127:0]}`` for each read, in any order. The tag of a write carries no
meaning. The controller completes two
requests to one slot in the order it accepted them.

Core pipeline
-------------

The core issues at most one operation every issue slot of two core cycles (A and B)
through eight stages, one slot each:

====== ======= =========================================================
Stage  Slot    Work
====== ======= =========================================================
ARB    ``s``   choose the operation
MAP    ``s+1`` read both tenant map tables, hash the tuple and the peer
KEY    ``s+2`` resolve the tenant, complete the hashes
READ   ``s+3`` table memories read at the end of cycle A
SELECT ``s+4`` registered memory words, compares beside the RAMs
MATCH  ``s+5`` forward from WRITE and two write-behind registers, match,
               count free ways, form refill products
DECIDE ``s+6`` forward from WRITE, add, clamp, check, choose verdict and
               slot, stale decision
WRITE  ``s+7`` tables written at the end of cycle A, push verdict, SDRAM
               request and denial record
====== ======= =========================================================

A read at the end of cycle A of slot ``r`` sees every write made at the end of cycle A
of an earlier slot. An operation issued in slot ``i`` reads in slot ``i + 3`` and writes
in slot ``i + 7``, so the four operations issued just before it are not in the memory it
reads. When it is in MATCH, the operation one ahead is in DECIDE, two ahead in WRITE,
three and four ahead in the write-behind registers. MATCH takes the youngest of these
three, and DECIDE takes the one ahead from WRITE, with its whole decision: the bucket
word, way and signature it writes, the source entry it writes with its set and quotient,
and the tenant state. An equal key makes that entry the operation's own match, and a
different key withdraws the written way from its matches and free ways. The result is the same as running the operations one at a time
in issue order, and the model checks exactly that.

The pending table is marked at the end of cycle A of WRITE. A second pass or commit is
stale when the stale bit that it reads in SELECT is set, which covers every operation
three or more slots ahead, when MATCH finds that the operation in WRITE inserts into or
frees its slot, or when DECIDE finds that the operation one ahead frees it. MATCH forms
the refill products of the memory words for ``now`` and ``now + 1``, and every write of
a tenant bucket or source entry carries both products of the entry it writes. An
operation that takes the entry from a forward takes the first product when its tick
equals the writer's and the second otherwise, so a bucket is never refilled twice for
one interval.

ARB priority: second passes and commits, then restarts, the scanner when a step is due
(on its schedule, below), host operations and the four descriptor FIFOs round robin.
Nothing of lower priority issues while a returned read waits, and no host operation or
descriptor while a step is due. A step that has been due for 64 slots is overdue and
issues ahead of returned reads and restarts as soon as the holds, room and a pending
entry allow, and nothing else issues while its probe is in flight. After a host write ARB
issues nothing, returned reads included, for seven slots, and after a source seed write
for 298. ARB issues no first pass when fewer than two pending entries are free (the last
is kept for a bucket step) or when the verdict FIFO or the SDRAM request FIFO has no more
free places than the operations in MAP to WRITE plus one. The log ring never
holds ARB: a record offered to a full ring is dropped and counted in LOG_DROPS.

Passes
------

A pending entry (32 of them) holds the descriptor or host key, the kind (lookup, delete,
expiry, flush), the slot being read, a stale bit, a failed-slot mask over the 16
candidate slots and whether a verdict has been sent.

1. A pass computes the key's matching slots and drops those in the failed-slot mask.
2. If one remains, the pass reads the lowest with one SDRAM read and keeps its pending
   entry. A TCP segment that is not an opener has its verdict (forward) sent by its first
   pass.
3. If none remains, an opener runs admission, a non-opener frame is forwarded (when its
   verdict is still owed) and a delete answers not found. The pending entry is freed.
4. The second pass, issued when the read returns, checks the stale bit. A stale pass
   restarts as a first pass with its mask cleared and no second verdict.
5. A record that matches the key acts on the slot: refresh the age to 0, move TCP opening
   to established on an ACK, close on FIN or RST when ``final_fcs`` or ``close`` is set,
   forward a duplicate opener, delete on a host delete. A failed record adds the slot to
   the mask, and the pass continues at step 1.

An insert, a free and a new key mark stale every pending read of that slot, including a
read that has returned but whose second pass has not issued yet. An insert
into a bucket also clears that way from the failed-slot mask of every pending entry whose
candidate bucket it is. An age refresh marks nothing stale.

Scanner
-------

The scanner walks the 8,192 buckets, then the 16,384 source entries, then the 1,024
tenants. Step ``n`` has the schedule point ``P(n) = P(n - 1) + SCAN_GAP + 1`` and is due at
that point, or ``min(SCAN_GAP, 32) + 1`` slots after the last step issued if that is
later, so a step that waits does not delay the ones behind it. A source step issues eight
slots after its probe. A bucket step advances the age of each live entry by one on the passes
selected by its state's divider, saturating at 15. An entry at 15 gets one tag read per
step, lowest way first, and the scanner stays on the bucket until each has been read. The
expiry commit frees the entry only when its read is not stale and the age is still 15. A
source step refills one entry and frees it when its session count is zero and its tokens
are full. A tenant step refills the tenant bucket. In flush mode the bucket walk reads
every live entry and frees those whose record names the flushed tenant. Every free of a
live entry decrements the tenant, source and live counts and adds one to the tenant's
expired counter.

Register map
------------

The SPI slave is mode 0, most significant bit first. A transfer is a command byte
(``0x02`` write, ``0x03`` read), a 16-bit register address, for a read one turnaround
byte, then 32-bit words. Each further word goes to the next address. Registers are 32
bits.

======= ================= ====== ============ =============================================
Address Name              Access Reset        Fields
======= ================= ====== ============ =============================================
0x0000  ID                RO     0x43414331   "CAC1"
0x0001  STATUS            RO     0            [0] core ready, [1] SDRAM ready,
                                              [5:2] receive clock present, [6] host busy,
                                              [7] flush running
0x0002  PORT_ENABLE       RW     0            [3:0] one bit a port
0x0003  VXLAN_PORT        RW     4789         [15:0]
0x0004  UNTRACKED_POLICY  RW     1            [0] forward untracked frames
0x0005  GLOBAL_LIMIT      RW     32768        [16:0]
0x0006  LIVE_ENTRIES      RO     0            [16:0]
0x0007  SCAN_GAP          RW     512          [10:0] scanner steps are scheduled
                                              SCAN_GAP + 1 issue slots apart. A write is
                                              clamped to 32 to 1,600, and the clamped
                                              value is read back and sent to the core
0x0008  AGE_DIVIDER       RW     0x3C0C06     [7:0] TCP opening, [15:8] UDP,
                                              [23:16] TCP established, passes per age step
0x0009  FEATURES          RO     0x00000001   [0] service quota. Release 1.0 reads 0
0x000C  VERSION           RO     0x00000103   [15:8] major, [7:0] minor release number.
                                              Releases 1.0 and 1.1 read 0
0x0010  HOST_COMMAND      RW     0            write starts an operation, [3:0] opcode
0x0011  HOST_ARG0..4      RW     0            0x0011 to 0x0015, operation arguments
0x0018  HOST_RESULT0..5   RO     0            0x0018 to 0x001D, operation results
0x0020  LOG_STATUS        RO     0            [9:0] records held
0x0021  LOG_DROPS         RO     0            records dropped because the ring was full
0x0022  LOG_RECORD0..3    RO     0            0x0022 to 0x0025, oldest record, low word
                                              first, reading 0x0025 pops it
0x0040  RX_STATS          RO     0            0x0040 + 8 * port + counter, receive
                                              counters, see the interface document
0x0060  TX_STATS          RO     0            0x0060 + 4 * port + counter, transmit
                                              counters
======= ================= ====== ============ =============================================

Host operations (opcode in HOST_COMMAND, busy in STATUS[6]):

======== ============ ===========================================================
Opcode   Name         Arguments
======== ============ ===========================================================
1        map write    ARG0 [8:0] set, [10] table, [11] way; ARG1 entry [31:0];
                      ARG2 [3:0] entry [35:32]
2        config write ARG0 [9:0] tenant; ARG1..ARG4 configuration, low bits first
3        state write  ARG0 [9:0] tenant; ARG1..ARG2 state, low bits first. The
                      stamp bits are ignored and the core stores ``now``
4        snapshot     ARG0 [9:0] tenant; RESULT0..4 admitted, denied, expired
                      (three 48-bit counters, low bits first)
5        delete       ARG0..ARG3 connection key, low bits first; RESULT5[0] found
6        flush        ARG0 [9:0] tenant
7        seed write   ARG0 [3:0] seed word index (0..4 connection, 5..6 map,
                      7..12 source); ARG1 word
8        global write ARG0 [15:0] register address (UNTRACKED_POLICY, GLOBAL_LIMIT,
                      SCAN_GAP or AGE_DIVIDER); ARG1 value. The host unit sends one
                      whenever the host writes one of these registers, so the core
                      holds its own copy and changes it between operations. The
                      value is the register's own, so SCAN_GAP is already clamped.
9        service      ARG0 [8:0] set, [11:9] table (0 to 4); ARG1 entry [31:0];
         write        ARG2 [3:0] entry [35:32]. A table number of 5 to 7 writes
                      nothing
10       quota write  ARG0 [4:0] class; ARG1 [15:0] quota value
11       service read ARG0 [10:0] pair; RESULT0 [15:0] session count
======== ============ ===========================================================

The host may start opcodes 1 to 7 and 9 to 11. Release 1.0 accepts 1 to 7 only and ignores
a HOST_COMMAND write of any other value, so it never becomes busy for one (interface
chapter).

Unit boundaries
---------------

Every crossing is an asynchronous FIFO with Gray pointers (``rtl/common/async_fifo.sv``)
or a synchronizer (``rtl/common/sync_bit.sv``, ``rtl/common/reset_sync.sv``).

=================== ============== =================================================
Unit                Clock          Boundary
=================== ============== =================================================
``port_rx``         ``rx_clk[p]``  RGMII in, buffer write, descriptor FIFO write
``port_tx``         ``clk_tx``     buffer read, verdict store, RGMII out
``parser``          ``rx_clk[p]``  byte stream in, descriptor and close out
``core``            ``clk_core``   descriptors, host requests, SDRAM, verdicts, log
``sdram_ctrl``      ``clk_sdram``  requests and responses, SDRAM pins
``host``            ``clk_ctrl``   SPI, registers, host requests and results
=================== ============== =================================================

Issue trace
-----------

The model runs the operations in the order that ARB issued them. In simulation the core
reports each issue through a DPI call in the slot of the issue, compiled in when
``CAC_ISSUE_TRACE`` is defined, so test cases give positions in slots::

    import "DPI-C" function void cac_issue(input int kind, input int pending,
                                           input int tick, input bit [255:0] payload);

``tick`` is the 14-bit tick count that the operation uses as ``now``. ``pending`` is the
pending entry that the operation holds (or -1). The payload depends on the kind:

==== ============== ===========================================================
Kind Operation      Payload
==== ============== ===========================================================
1    first pass     ``[142:0]`` descriptor (a restarted pass is reported again)
2    second pass    ``[127:0]`` key record returned by the read
3    commit         ``[127:0]`` key record of an expiry or flush read
4    scanner step   ``[15:0]`` index within the walk, ``[17:16]`` walk (0 buckets,
                    1 source entries, 2 tenants), age advance ``[20]`` for TCP
                    opening, ``[19]`` UDP and ``[18]`` TCP established, ``[21]``
                    flush mode,
                    ``[29:22]`` ways already read on this bucket
5    host operation ``[163:0]`` host request
6    delete pass    ``[106:0]`` connection key of a host delete
==== ============== ===========================================================

The core's outputs (verdicts, SDRAM requests, denial records, host results) leave in
issue order, so the testbench compares them one for one with the model's.
