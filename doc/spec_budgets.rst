Budgets
=======

Rates
-----

A minimum frame occupies 84 byte times on the wire (64 bytes, 8 of preamble and SFD,
12 of gap), 672 ns at 1 Gb/s, so a port carries ``1 / 672 ns = 1.488`` Mpps. Every frame
has one descriptor, and the core sees ``4 x 1.488 = 5.95`` million lookups a second, one
every 12.6 core cycles at 75 MHz.

=============================== ================ ===============================================
Core operations                 Rate             Basis
=============================== ================ ===============================================
first and second passes,        11.9 M/s         one of each per 64-byte frame, plus false
64-byte frames                                   matches (1 in 500)
passes with close messages,     13.4 M/s         a 129-byte FIN frame (149 byte times, 3.36 M/s
129-byte frames                                  on four ports) takes four passes
scanner steps and commits       0.15 M/s         73,000 steps a second at SCAN_GAP 1,024
host operations                 0.1 M/s at most  limited by the SPI bus
worst total                     13.7 M/s         18% of the 75 M/s that ARB can issue
=============================== ================ ===============================================

The spare issue slots absorb bursts: after an ARB hold, the four descriptor FIFOs drain
at up to 75 M/s.

SDRAM
-----

The bus moves ``100 MHz x 4 bytes = 400`` MB/s at best. At the assumed 70% efficiency it
gives 280 MB/s. A lookup needs at most 32 bytes (one 16-byte verify and one 16-byte
insert), ``5.95 M x 32 = 190`` MB/s, 68% of 280 MB/s. Scanner reads add
``73,000 x 16 = 1.2`` MB/s at most. In-order service would reach only about 63%. The
controller, with its bank look-ahead and write grouping, reaches 89.7% on the lookup mix
(``runs/sdram_efficiency.md``, SDRAM chapter).

Verify-pending table
--------------------

A pending entry is held from the first pass to the second pass, about 1 us on average
and 2 us at worst with a refresh and a full queue. At 5.95 million verifies a second that
is ``5.95 M x 2 us = 12`` entries deep. The table has 32 entries, of which 31 can be in
use because one is held in reserve for ARB (core chapter). It fills only when the SDRAM
stalls, and then it holds first passes only. The core rate runs saw at most 6 entries in
use with one flow both ways on a link and 14 with mixed traffic on four ports, with a
refresh stall of 1.2 us every 7.8 us (``runs/core_rate.md``).

Added latency
-------------

Added latency is measured from the first preamble bit at the receive pins to the first
preamble bit at the transmit pins. The worst ordinary case is a long frame with the
deepest header (190 bytes) whose lookup matches and is verified once:

===================================================== ========= =========================================
Step                                                  Time      Basis
===================================================== ========= =========================================
preamble, SFD and header in                           1,584 ns  ``(8 + 190) x 8 ns``
parser output and descriptor FIFO write               16 ns     2 receive cycles
descriptor crossing                                   40 ns     3 core cycles
wait at ARB                                           213 ns    16 core cycles: three other ports, a
                                                                scanner step, a host write and its
                                                                seven-cycle drain, second passes
first pass                                            107 ns    8 core cycles, ARB to WRITE
request crossing                                      40 ns     4 SDRAM cycles
SDRAM queue and read                                  530 ns    a refresh (70 ns), six requests ahead
                                                                (360 ns), own read (100 ns)
response crossing                                     50 ns     1 SDRAM and 3 core cycles
second pass, including its wait                       133 ns    10 core cycles
verdict crossing                                      37 ns     1 core and 3 transmit cycles
verdict store and transmit start                      24 ns     3 transmit cycles
total                                                 2,774 ns
===================================================== ========= =========================================

That leaves 1.2 us against the 4 us limit. A false match costs one more SDRAM round trip
(about 730 ns, 3.5 us in all). A frame of up to 128 bytes has its descriptor at its end,
at most ``(8 + 128) x 8 = 1,088`` ns after its first bit, earlier than the long frame's
header. The backlog of clock drift stays within 260 bytes (the 256-word watermark and
one frame's growth), 2.1 us (data path chapter).

The core rate runs in ``runs/core_rate.md`` measure the core's part of this path, from
the descriptor FIFO to the verdict. Their SDRAM answers after 60 to 500 ns (mean
280 ns, after the paced controller run in ``runs/sdram_efficiency.md``, which gave
279.9 ns mean and 493.4 ns at most) plus the crossings, and stalls for 1.2 us every
7.8 us. The bar for that part is the 4 us limit less the terms outside the core,
2,299 ns for the deepest header.

=========================================== ============== ========= ==================
Run                                         Worst verdict  Worst     Result
                                            latency        FIFO wait
=========================================== ============== ========= ==================
one UDP flow both ways on link A, 10 ms     2,000 ns       67 ns     2,067 ns at worst,
                                                                     within the bar
four ports of mixed traffic with a flush,   2,533 ns       253 ns    above 2,299 ns,
60 ms                                                                run fails, a
                                                                     listed miss
=========================================== ============== ========= ==================

The mixed run failed because a source step of the scanner and the probe before it went
ahead of waiting second passes, which the ARB order forbids, and that wait shows in its
latency. Part of its excess is the second SDRAM round trip of its 189 false matches,
which the budget above allows apart. ARB has since been changed so that only returned
reads and restarts issue between a probe and its source step. The full-length runs have
not been repeated on the changed core, so both rows are figures of the earlier core.

Buffers, stores and FIFOs
-------------------------

=========================== ======================= ================================================
Store                       Size                    Basis
=========================== ======================= ================================================
packet buffer               8 KB per direction      350 bytes of verdict latency, 260 of drift
                                                    backlog and a 2,000-byte frame accepted at its
                                                    SFD leave 5.5 KB, 44 us of transmitter hold
verdict store               128 per direction       one per 7-bit sequence number, with at most 64
                                                    frames outstanding (a 64-byte frame takes 66
                                                    buffer words, so 64 of them fill half the
                                                    buffer)
descriptor FIFO             32 per direction        a frame is accepted only with room for three
                                                    entries (descriptor, close message, aborted
                                                    descriptor)
verdict FIFO                32                      drained every transmit cycle
SDRAM request FIFO          32                      one per pending entry
SDRAM request window        8                       shared by the four banks, enough look-ahead for
                                                    the efficiency bar (SDRAM chapter)
SDRAM response FIFO         16                      drained every core cycle, read issue checks
                                                    its room
core response queue         32                      one per pending entry, so every response is
                                                    taken when it arrives
host operation and result   4 each                  one operation at a time
log ring                    512 records             drops and counts when full
verify-pending table        32, 31 in use at most   12 deep at full rate (above)
restart queue               32                      one per pending entry
transmit read-ahead queue   7 words per direction   four reads on their way from the
                                                    block RAM and its three registers
=========================== ======================= ================================================

The FIFOs use distributed RAM, because ``async_fifo`` reads its storage asynchronously.

Block RAMs
----------

The LFE5U-85F has 208 DP16KD block RAMs of 18 Kbit (1,024 x 18 or 512 x 36).

=========================== ================================================ ========
Memory                      Organization                                     DP16KD
=========================== ================================================ ========
signature table             2 halves x 8 ways x 4,096 x 18 bits              64
tenant map                  2 tables x 2 ways x 512 x 36 bits                4
tenant configuration        1,024 x 99 bits                                  6
tenant state                1,024 x 50 bits                                  3
source table                2 halves x 8 ways x 1,024 x 72 bits              64
statistics                  1,024 x 144 bits                                 8
packet buffers              4 x 5 slices of 8,192 x 2 bits                   20
log ring                    512 x 128 bits                                   4
flash page buffer           256 bytes                                        1
FIFOs, stores, pending      distributed RAM and registers                    0
total                                                                        174 (84%)
=========================== ================================================ ========

Each packet buffer is built from five slices of 8,192 x 2 bits, one block RAM each, so
that its read data needs no multiplexer before the first register. That costs one block
RAM a direction over four blocks of 2,048 x 9 bits, and lifted the transmit clock of a
direction out of context from 116.23 to 139.06 MHz (``runs/ooc_port.md``).

Logic, multipliers and I/O
--------------------------

================================================ ======= ======================================
Unit                                             Count   LUTs
================================================ ======= ======================================
RGMII MAC, packet buffer, FIFOs                  4       8,000
parser and tunnel decapsulation                  4       12,000
tenant map, hash, signature table, lookup        1       7,000
admission: buckets, session counts, source table 1       6,000
expiry scanner and TCP state                     1       3,000
SDRAM controller                                 1       2,500
egress policy, per-tenant statistics             1       3,000
host bus, log ring, flash update                 1       2,500
total                                                    44,000 of 83,640 (53%)
================================================ ======= ======================================

The refill products (rate 18 bits times elapsed 14 bits) take six MULT18X18D in the core
out of context (``runs/ooc_core.md``): ``rate x elapsed`` and ``rate x (elapsed + 1)`` for
the tenant bucket, and the same pair for the source bucket in each half. The budget
allows 8 of the device's 156, which leaves two for the later service level.

The out-of-context runs put the core at 26,964 LUT4 and carry halves
(``runs/ooc_core.md``), against the 16,000 of its three rows above. The keyed hashes
alone take about 5,000. A direction takes 1,958 LUT4 with its parser and the parser 254,
counting a carry cell as two LUTs (``runs/ooc_port.md``), so about 1,700 and 254 against
the 2,000 and 3,000 of their rows. The design uses 125 of the 259 user
I/O of the package.

The first full-device place and route (``runs/pnr_first.md``) was run on a netlist taken
while the core, the directions and the SDRAM controller were still being written. It
used 44,516 LUT4 and carry halves, 173 block RAMs, 4 multipliers and 124 I/O, close to
these estimates. Its timing is far from closed: the core clock reached 43.24 MHz
against 75 MHz and the transmit and receive clocks 103.79 to 112.64 MHz against 125 MHz,
while the SDRAM and control clocks were met.

Pins and banks
--------------

The CABGA554 package bonds 259 user I/O of the LFE5U-85F in eight banks:

==== ============== ===== =============================================================
Bank Edge           Pins  Use
==== ============== ===== =============================================================
0    top            32    host SPI and interrupt, reference clock, card reset,
1    top            40    PROGRAMN drive (8 pins in one of the two, 3.3 V)
2    right          32    link B: PHY 2 and PHY 3, MDIO, two PHY resets (28, 2.5 V)
3    right, lower   48    SDRAM (43, 3.3 V), PLL B input pins
4    bottom         14    SDRAM (14, 3.3 V)
6    left, lower    48    unused
7    left           32    link A: PHY 0 and PHY 1, MDIO, two PHY resets (28, 2.5 V)
8    bottom         13    configuration flash (4, 3.3 V), dual-purpose configuration pins
==== ============== ===== =============================================================

A 32-bit SDR SDRAM needs ``32 + 13 + 2 + 4 + 6 = 57`` pins (data, address, bank,
byte masks, and clock, CKE, CS, RAS, CAS, WE). The card places it on the bottom edge, but
that edge has only the 14 user pins of bank 4 and the 13 configuration pins of bank 8,
which the flash needs. The SDRAM therefore takes all of bank 4 and 43 of the 48 pins of
bank 3, at the lower-right corner. A PHY link needs ``2 x 12 + 4 = 28`` pins (RGMII
clocks, control and data both ways for two PHYs, MDC, MDIO and two resets), which fits
the 32 of banks 7 and 2. The pin chapter gives the assignment.

Interface timing
----------------

Every figure marked *assumed* comes from a typical part or board and must be replaced by
the data sheet of the part fitted or the routed report. The FPGA-side figures become
known from the routed design. Slack below is the margin left at the worst corner.

RGMII receive
~~~~~~~~~~~~~

The PHY runs with its internal receive delay, so RXD and RX_CTL are centred on RXC at the
PHY pins. The FPGA takes RXC on a PCLK pin onto the primary clock network and delays
the data with a fixed DELAYG before the IDDRX1F, so that the data window is centred on the
clock at the register.

=============================================== ================ ========
Figure                                          Value            Source
=============================================== ================ ========
data valid before and after each RXC edge       1.2 ns           assumed
at the PHY pins (internal delay on)
RXC to RXD trace mismatch                       0.05 ns          assumed
RXC insertion, pin to IDDRX1F                   2.6 to 3.4 ns    assumed
data path, pin to DELAYG input                  0.3 to 0.5 ns    assumed
DELAYG setting                                  2.65 ns          chosen
IDDRX1F setup and hold                          0.2 and 0.3 ns   assumed
clock jitter                                    0.1 ns           assumed
setup slack, 2.6 + 1.15 - 0.5 - 2.65 - 0.2      0.30 ns
- 0.1
hold slack, 1.15 + 0.3 + 2.65 - 3.4 - 0.3 -     0.30 ns
0.1
=============================================== ================ ========

The DELAYG value is set from the routed clock insertion. A spread of the insertion
wider than 0.8 ns, or a PHY window narrower than 1.2 ns, leaves no margin, so this is
the budget that most needs the real figures.

RGMII transmit
~~~~~~~~~~~~~~

The FPGA sends TXC edge-aligned with the data from ODDRX1F cells on ``clk_tx`` and the PHY
delays the clock internally.

=============================================== ================ ========
Figure                                          Value            Source
=============================================== ================ ========
PHY internal transmit clock delay               1.7 to 2.3 ns    assumed
PHY setup and hold after its internal delay     0.9 and 0.9 ns   assumed
skew between ODDRX1F outputs of one bank        0.2 ns           assumed
TXC to TXD trace mismatch                       0.05 ns          assumed
clock jitter                                    0.1 ns           assumed
setup slack, 1.7 - 0.25 - 0.9 - 0.1             0.45 ns
hold slack, 4 - 2.3 - 0.25 - 0.9 - 0.1          0.45 ns
=============================================== ================ ========

SDRAM
~~~~~

Commands, addresses and write data leave through ODDRX1F cells on ``clk_sdram``. The
SDRAM clock pin is driven through an ODDRX1F from ``clk_shifted``, 180 degrees (5.0 ns)
later, so the SDRAM samples every command half a cycle after it changes. Read data is
captured by IDDRX1F cells on ``clk_sdram``, on the rising edge two cycles after the
``clk_sdram`` edge whose shifted copy starts the access time of the beat. Counted from
the engine's register, beat 0 of a read is in the fabric six cycles after the READ.

=============================================== ================ ========
Figure                                          Value            Source
=============================================== ================ ========
FPGA output delay, I/O cell to pad, LVCMOS33    2.0 to 5.0 ns    assumed
FPGA input delay, pad to IDDRX1F                0.8 to 1.5 ns    assumed
IDDRX1F setup and hold                          0.5 and 0.8 ns   assumed
skew between two output pins of banks 3 and 4   0.5 ns           assumed
board trace delay, each way, clock matched      0.5 ns           assumed
SDRAM access time tAC (CL 2) and hold tOH       6.0 and 2.5 ns   assumed
SDRAM input setup tIS and hold tIH              1.5 and 0.8 ns   assumed
PLL B jitter, reference over the primary clock  0.2 ns           assumed
network
clock phase                                     5.0 ns           chosen
=============================================== ================ ========

Clock and commands leave through the same kind of I/O cell, so their output delays
cancel to within the pin skew. For read data the whole output delay range counts once on
the way out, to the SDRAM clock pin.

============= ================================================================= ======
Check         Arithmetic                                                        Slack
============= ================================================================= ======
command setup ``5.0 - 0.5 - 0.2 - 1.5``                                         2.8 ns
command hold  ``10.0 - 5.0 - 0.5 - 0.2 - 0.8``                                  3.5 ns
read setup    ``20.0 - (5.0 + 5.0 + 0.5 + 6.0 + 0.5 + 1.5) - 0.2 - 0.5``        0.8 ns
read hold     ``(5.0 + 10.0 + 2.0 + 0.5 + 2.5 + 0.5 + 0.8) - 20.0 - 0.2 - 0.8`` 0.3 ns
============= ================================================================= ======

The read margins are small, because the full output delay range of the pad counts once
in the round trip. If the data sheet figures leave no margin, an input delay (DELAYG)
or the phase of ``clk_shifted`` moves the window, and the controller's read latency and
capture edge are parameters that follow it. A simulation without pad delays sees the read
window 2 to 5 ns earlier than the board, so the testbench delays the SDRAM model's clock
by a typical output delay of 3.5 ns.

Flash
~~~~~

The flash clock is 25 MHz (one control cycle high, one low), so each half period is
20 ns. With an assumed flash output valid time of 7 ns, an assumed 5 ns from the USRMCLK
input to the CCLK pin and 2 ns of input path, read data is sampled with 6 ns to spare.
The flash's assumed 2 ns setup and 3 ns hold are met by more than 10 ns, because MOSI
changes half a period away from the sampling edge.
