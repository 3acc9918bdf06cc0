Budgets
=======

Rates
-----

A minimum frame occupies 84 byte times on the wire (64 bytes, 8 of preamble and SFD,
12 of gap), 672 ns at 1 Gb/s, so a port carries ``1 / 672 ns = 1.488`` Mpps. Every frame
has one descriptor, and the core sees ``4 x 1.488 = 5.95`` million lookups a second, one
every 6.3 issue slots of two core cycles at 75 MHz.

=============================== ================ ===============================================
Core operations                 Rate             Basis
=============================== ================ ===============================================
first and second passes,        11.9 M/s         one of each per 64-byte frame, plus false
64-byte frames                                   matches (1 in 500)
passes with close messages,     13.4 M/s         a 129-byte FIN frame (149 byte times, 3.36 M/s
129-byte frames                                  on four ports) takes four passes
scanner steps and commits       0.15 M/s         73,000 steps a second at the default SCAN_GAP
                                                 of 512 slots, and at most as many commits
host operations                 0.1 M/s at most  limited by the SPI bus
worst total                     13.7 M/s         37% of the 37.5 M slots a second in which
                                                 ARB can issue
=============================== ================ ===============================================

The spare issue slots absorb bursts: after an ARB hold, the four descriptor FIFOs drain
at up to 37.5 M/s.

SDRAM
-----

The bus moves ``100 MHz x 4 bytes = 400`` MB/s at best. At the assumed 70% efficiency it
gives 280 MB/s. A lookup needs at most 32 bytes (one 16-byte verify and one 16-byte
insert), ``5.95 M x 32 = 190`` MB/s, 68% of 280 MB/s. Scanner reads add
``73,000 x 16 = 1.2`` MB/s at most. In-order service would reach only about 63%. The
controller, with its bank look-ahead and write grouping, reaches 88.5% on the lookup mix
(``runs/io_fix.md``, SDRAM chapter).

Verify-pending table
--------------------

A pending entry is held from the first pass to the second pass, about 1 us on average
and 2 us at worst with a refresh and a full queue. At 5.95 million verifies a second that
is ``5.95 M x 2 us = 12`` entries deep. The table has 32 entries, of which traffic can
hold 31, because the last free entry is kept for a scanner bucket step (core chapter). It fills only when the SDRAM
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
descriptor head                                       27 ns     2 core cycles: request, then the
                                                                head loads (core chapter)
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
verdict store and transmit start                      32 ns     4 transmit cycles: the direction's own
                                                                verdict register, window check and
                                                                store write, start rule
total                                                 2,809 ns
===================================================== ========= =========================================

That leaves 1.2 us against the 4 us limit. A false match costs one more SDRAM round trip
(about 730 ns, 3.5 us in all). A frame of up to 128 bytes has its descriptor at its end,
at most ``(8 + 128) x 8 = 1,088`` ns after its first bit, earlier than the long frame's
header. The backlog of clock drift stays within 260 bytes (the 256-word watermark and
one frame's growth), 2.1 us (data path chapter).

The core rate runs in ``runs/core_rate.md`` measure the core's part of this path, from
the descriptor FIFO to the verdict. Their SDRAM answers after 60 to 534 ns, uniform up
to the worst paced read of the early-enable controller (SDRAM chapter), plus the crossings, and stalls for 1.2 us every
7.8 us. The bar for that part is the 4 us limit less the terms outside the core,
2,291 ns for the deepest header.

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
packet buffer               see the data path       derived in the data path chapter, from the
                            chapter                 verdict latency, the drift backlog and the
                                                    largest frame
verdict store               128 per direction       one per 7-bit sequence number, with at most 64
                                                    frames outstanding (a 64-byte frame takes 66
                                                    buffer words, so the 2,090-word room limit
                                                    holds 32 of them)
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
verify-pending table        32, 31 of them traffic  12 deep at full rate (above)
restart queue               32                      one per pending entry
transmit read-ahead queue   7 words per direction   four reads on their way through the
                                                    block RAM's output register and two
                                                    fabric registers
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
packet buffers              4 x 2 of 2,048 x 9 bits                          8
log ring                    512 x 128 bits                                   4
flash page buffer           256 bytes                                        1
FIFOs, stores, pending      distributed RAM and registers                    0
total                                                                        162 (78%)
=========================== ================================================ ========

Each packet buffer holds 4,096 bytes in two block RAMs of 2,048 x 9 bits, even bytes in
one and odd bytes in the other, sized in the data path chapter. Their read data is
registered inside the block RAM (REGMODE OUTREG). The peer part of the source hash is
formed in logic. That leaves 46 sites free, and the later service quota may take up to 8
of them, for at most 170.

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

Every external interface has its budget below. Each figure is marked by where it comes
from:

* *device*: the speed-grade 7 timing database that nextpnr uses for the LFE5U-85F (I/O
  cell and pad delays, register setup and hold).
* *routed*: seed 1 of the release run of commit 55c299e, release 1.3,
  either a clock path or I/O cell setting of its routed design or a path delay that
  nextpnr reports. The single pin paths come from nextpnr's detailed net timing of that
  routed design, loaded again with no arc routed anew (``make hold-margin``), and
  ``make io-budgets`` works out every budget below from them. The figures of 75d80b6 and
  those of seeds 2 to 4 stand beside them in ``runs/io_budgets.md``.
* *assumed*: a typical figure for the PHY, the SDRAM, the flash, the SPI host or the
  board, or a device figure that no tool here gives (clock network insertion and skew,
  the input delay tap, the path behind USRMCLK). Each must be replaced by the data sheet
  of the part fitted, the board layout or a measurement.
* *chosen*: a setting of this design.

nextpnr gives a clock on the global network no delay, and every clock of the design is on
one, so no routed figure contains clock insertion or skew, and those are assumed. nextpnr
gives a path its earliest and latest arrival, and both are used. Slack is the margin left
at the worst corner of the figures given, and a negative slack is a budget that is not
met.

RGMII receive
~~~~~~~~~~~~~

The PHY runs with its internal receive delay, so RXD and RX_CTL are centred on RXC at the
PHY pins. RXC enters on a dedicated clock pin and reaches the IDDRX1F cells over the
primary clock network, which makes it late by its insertion delay. Each data pin passes
the input delay cell of its I/O cell before the IDDRX1F, and that delay puts the clock
edge back near the middle of the data window.

============================================================ ================== ========
Figure                                                       Value              Source
============================================================ ================== ========
data valid before and after each RXC edge at the PHY pins    1.2 ns             assumed
(internal delay on)
RXC to RXD trace mismatch                                    0.05 ns            assumed
RXC path: pins PCLKT7_0, PCLKT7_1, PCLKT2_0, PCLKT2_1 to     dedicated, no      routed
DCCs LDCC2, LDCC3, RDCC0, RDCC1 and the primary network      fabric routing
RXC insertion, pin to IDDRX1F                                2.6 to 3.4 ns      assumed
I/O cell mode                                                IDDRX1_ODDRX1      routed
input delay setting, DEL_MODE USER_DEFINED                   81 taps            chosen
delay of one tap, and of the cell at 0 taps                  25 ps, 0 ns        assumed
input delay, 81 x 0.025                                      2.025 ns
input pad, LVCMOS25                                          0.857 to 0.940 ns  device
IDDRX1F setup and hold                                       0.353, 0.215 ns    device
clock jitter                                                 0.1 ns             assumed
setup slack, 2.6 + 1.2 - 0.05 - 0.940 - 2.025 - 0.353 - 0.1  0.33 ns
hold slack, 1.2 - 0.05 + 0.857 + 2.025 - 3.4 - 0.215 - 0.1   0.32 ns
============================================================ ================== ========

The window left after the PHY, the pads, the IDDRX1F and the spread of the insertion is
0.65 ns wide, and 81 taps put the clock within 8 ps of its middle. Both slacks stay
positive for any total delay from 1.71 to 2.36 ns, which at 81 taps allows a tap of 21.1
to 29.1 ps. The middle of the window moves one for one with the insertion, so every 25 ps
by which the middle of a measured insertion differs from 3.0 ns moves the setting by one
tap.

``rgmii_receive_io`` sets the count with DEL_MODE USER_DEFINED. nextpnr takes a numeric
DEL_VALUE over the preset of any mode, so a mode beside a number has no effect (the
routed run of 67dd1a6 set 0 taps this way and missed hold by 1.71 ns). SCLK_CENTERED
alone would give its preset of 39 taps (0.98 ns) and still miss hold by 0.73 ns. The
routed design of 55c299e carries ``DELAY.DEL_VALUE`` 81 in all 20 receive I/O cells on
all four seeds (``runs/io_budgets.md``). The tap and the insertion are not in the timing
database, so both must come from the device data sheet or a measurement before the setting
is final.

RGMII transmit
~~~~~~~~~~~~~~

TXC, TXD and TX_CTL leave edge-aligned from ODDRX1F cells on ``clk_tx`` in the I/O cells
of their bank, and the PHY delays the clock internally. TXC is an ODDRX1F output like the
data, so only the spread of those cells and the skew of the clock network between them
count.

============================================================ ================== ========
Figure                                                       Value              Source
============================================================ ================== ========
I/O cell mode and clock                                      IDDRX1_ODDRX1,     routed
                                                             clk_tx
ODDRX1F clock to output                                      0.861 to 0.865 ns  device
output pad, LVCMOS25                                         1.841 to 1.844 ns  device
spread of the two between TXC and any TXD                    0.007 ns           device
clock skew between the I/O cells of one edge                 0.2 ns             assumed
TXC to TXD trace mismatch                                    0.05 ns            assumed
PHY internal transmit clock delay                            1.7 to 2.3 ns      assumed
PHY setup and hold after its internal delay                  0.9 and 0.9 ns     assumed
clock jitter and duty cycle                                  0.1 ns             assumed
setup slack, 1.7 - 0.007 - 0.2 - 0.05 - 0.9 - 0.1            0.44 ns
hold slack, 4.0 - 2.3 - 0.007 - 0.2 - 0.05 - 0.9 - 0.1       0.44 ns
============================================================ ================== ========

The LPF asks for 8 mA and a fast slew on these 2.5 V outputs, but nextpnr sets a drive
only on 3.3 V pins and warns so, and the routed design runs them at the default drive.
The edge rate is then a matter for the board's signal integrity check. The pad delays of
the database do not depend on it.

SDRAM commands and addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands, addresses and byte masks leave through ODDRX1F cells on ``clk_sdram``, in the
bottom I/O cells of bank 4 and the right-edge cells of bank 3. The SDRAM clock pin is
driven by an ODDRX1F on ``clk_sdram_shifted``, 180 degrees (5.0 ns) later, so the SDRAM
samples every command half a cycle after it changes. The clock pin and the commands leave
through the same kind of cell, so only the spread of their delays counts.

============================================================ ================== ========
Figure                                                       Value              Source
============================================================ ================== ========
clock of the command cells, of the clock pin cell            clk_sdram,         routed
                                                             clk_sdram_shifted
ODDRX1F and output pad, LVCMOS33                             2.764 to 3.298 ns  device
spread between any two such pins                             0.534 ns           device
phase of clk_sdram_shifted                                   5.0 ns             chosen
skew of the two PLL B clocks at the I/O cells                0.3 ns             assumed
PLL B jitter, reference over the primary network             0.2 ns             assumed
clock to command trace mismatch                              0.05 ns            assumed
SDRAM input setup tIS and hold tIH                           1.5 and 0.8 ns     assumed
setup slack, 5.0 - 0.534 - 0.3 - 0.2 - 0.05 - 1.5            2.42 ns
hold slack, 10.0 - 5.0 - 0.534 - 0.3 - 0.2 - 0.05 - 0.8      3.12 ns
============================================================ ================== ========

SDRAM write data
~~~~~~~~~~~~~~~~

Write data leaves like the commands, from ODDRX1F cells on ``clk_sdram``. The output
enable is a fabric register per pin on ``clk_sdram`` that reaches the tristate input of
its pad through a LUT, and that path takes up to two thirds of a cycle. The enable
therefore turns on at the edge where the first beat enters the engine's data register, a
cycle before the ODDRX1F cells launch it, and turns off a cycle after the last beat has
left. Every beat, the first one included, then has the command margins above.

The pads must come on in a bus cycle that carries no read data. After a read, the
controller leaves two idle bus cycles before the first write beat (eight cycles from the
READ to the WRITE at CAS latency 2). The part releases DQ in the first of them and the
pads turn on in the second. Times below count from the ``clk_sdram`` edge that turns the
enable on.

============================================================ ================== ========
Figure                                                       Value              Source
============================================================ ================== ========
enable register to the tristate input of the pad, over the   2.01 to 4.19 ns    routed
32 pins
tristate input to pad, LVCMOS33                              2.158 to 2.783 ns  device
pads driving, latest, 4.19 + 2.783                           6.973 ns
first beat at the pin, earliest, 10.0 + 2.764                12.764 ns
pads driving before the first beat arrives, 12.764 - 6.973   5.79 ns
setup slack, every beat                                      2.42 ns
hold slack, last beat (the enable falls and the data changes 3.12 ns
one cycle later, as for a command)
SDRAM output turn-off tHZ after the edge of its last beat    6.0 ns             assumed
board trace delay, each way                                  0.5 ns             assumed
read data released at the FPGA pin, latest, -20.0 + 5.0 +    -4.702 ns
3.298 + 0.5 + 6.0 + 0.5
pads driving, earliest, 2.01 + 2.158                         4.168 ns
skew of the two PLL B clocks, PLL B jitter                   0.3, 0.2 ns        assumed
idle bus between read and write data, 4.168 + 4.702 - 0.3 -  8.37 ns
0.2
============================================================ ================== ========

The part's clock edge for the last read beat lies 5.0 ns (the shifted clock), the clock
pin's output delay and the trace after the ``clk_sdram`` edge two cycles ahead of the
enable. With one idle bus cycle instead of two, the idle time would be -1.63 ns, so the
pads could turn on while the part still drives.

The second idle cycle costs about 1.2 points of bus efficiency on the lookup mix, which
drops from 89.7% to 88.5% on three seeds, and the longest read of the paced run at the
budget rate grows from 520.0 to 533.4 ns (b2d5eec, ``runs/io_fix.md``). The enable
path figures are those of the routed design of 55c299e, seed 1, in which the enable is a
register per pin driving the pad through a LUT.

The controller testbench checks the rule in every cycle of the part's clock and fails
when the part and the controller drive DQ in the same one (``tb/sdram``). A controller
built with one idle cycle fails that check.

SDRAM read capture
~~~~~~~~~~~~~~~~~~

Read data is captured by IDDRX1F cells on ``clk_sdram``, on the rising edge two cycles
after the ``clk_sdram`` edge whose shifted copy starts the access time of the beat.
Counted from the engine's register, beat 0 of a read is in the fabric six cycles after the
READ.

============================================================ ================== ========
Figure                                                       Value              Source
============================================================ ================== ========
I/O cell mode and input delay                                IDDRX1_ODDRX1, 0   routed
                                                             taps
SDRAM clock pin, ODDRX1F and output pad                      2.764 to 3.298 ns  device
board trace delay, each way, clock and data matched          0.5 ns             assumed
SDRAM access time tAC (CAS latency 2) and hold tOH           6.0 and 2.5 ns     assumed
input pad, LVCMOS33                                          0.956 to 1.055 ns  device
IDDRX1F setup and hold                                       0.353, 0.215 ns    device
skew of the two PLL B clocks, PLL B jitter                   0.3, 0.2 ns        assumed
latest arrival, 5.0 + 3.298 + 0.5 + 6.0 + 0.5 + 1.055        16.353 ns
earliest change, 10.0 + 5.0 + 2.764 + 0.5 + 2.5 + 0.5 +      22.220 ns
0.956
setup slack, 20.0 - 16.353 - 0.353 - 0.3 - 0.2               2.79 ns
hold slack, 22.220 - 20.0 - 0.215 - 0.3 - 0.2                1.51 ns
============================================================ ================== ========

The output delay of the clock pin counts once in the round trip. If the data sheet
figures leave no margin, the input delay or the phase of ``clk_sdram_shifted`` moves the
window, and the controller's read latency and capture edge are parameters that follow
it. A simulation without pad delays sees the read window earlier than the board by the
clock pin's output delay and its trace (3.26 to 3.80 ns), so the testbench delays the
SDRAM model's clock by a typical 3.5 ns.

Flash
~~~~~

The flash clock is made by control-domain logic and leaves through USRMCLK on the
dedicated CCLK pin. One bit takes two control cycles, CCLK low then high (25 MHz), so
``flash_sck`` falls at a control edge E0, rises at E0 + 20 ns and falls again at E0 +
40 ns. MOSI and CS_N change at E0 with the falling edge, the flash samples MOSI at the
rising edge, and MISO is taken at E0 + 40 ns from the bit that the flash put out after
E0.

============================================================ ================== ========
Figure                                                       Value              Source
============================================================ ================== ========
flash_sck register to USRMCLK                                8.25 to 8.33 ns    routed
USRMCLK to the CCLK pin                                      3.0 to 6.0 ns      assumed
MOSI register to its pad                                     8.08 to 8.16 ns    routed
CS_N register to its pad                                     7.98 to 8.06 ns    routed
output pad, LVCMOS33                                         1.903 to 2.433 ns  device
MISO pad to its registers                                    7.76 to 12.24 ns   routed
input pad, LVCMOS33                                          0.956 to 1.055 ns  device
register hold                                                0.27 ns            device
board trace, each way                                        0.5 ns             assumed
flash clock-low to output valid, output hold                 7.0, 1.0 ns        assumed
flash input setup and hold                                   2.0, 3.0 ns        assumed
read setup slack, 40 - (8.33 + 6.0 + 0.5 + 7.0 + 0.5 + 1.055 4.37 ns
+ 12.24)
read hold slack, 8.25 + 3.0 + 0.5 + 1.0 - 0.27 + 0.5 + 0.956 21.70 ns
+ 7.76
write setup slack, (20 + 8.25 + 3.0 + 0.5) - (8.16 + 2.433 + 18.66 ns
0.5) - 2.0
write hold slack, (40 + 8.08 + 1.903 + 0.5) - (20 + 8.33 +   12.65 ns
6.0 + 0.5) - 3.0
CS_N setup slack, (60 + 8.25 + 3.0 + 0.5) - (8.06 + 2.433 +  58.76 ns
0.5) - 2.0
CS_N hold slack, (40 + 7.98 + 1.903 + 0.5) - (20 + 8.33 +    12.55 ns
6.0 + 0.5) - 3.0
============================================================ ================== ========

CS_N falls two control cycles before the first rising edge of CCLK, which gives it 40 ns
more setup than MOSI, and rises with the last falling edge, where MOSI changes too. Its
hold is then that of MOSI with the CS_N path in place of the MOSI path, and it is smaller
than MOSI's when CS_N leaves on a shorter path. All three outputs cross most of
the die in the fabric (about 8 ns of routing), because the flash controller is placed
with the host right of the middle while CCLK and the flash pins sit at the bottom left.

MDIO
~~~~

MDC runs at 2.5 MHz (a half period of ten control cycles, 200 ns). The master changes
MDIO one control cycle after MDC falls, and the PHY samples it at the next rising edge,
180 ns later. On a read the PHY drives each bit up to 300 ns after the rising edge of
MDC. The master takes it through a two-flop synchronizer at the next rising edge, so the
sample is the pin value of 40 ns before that edge.

============================================================ ================== ========
Figure                                                       Value              Source
============================================================ ================== ========
MDC register to its pad, both links                          2.59 to 6.25 ns    routed
MDIO data and enable registers to its pad, both links        2.67 to 6.90 ns    routed
MDIO pad to its synchronizer, both links                     2.64 to 6.37 ns    routed
output pad, LVCMOS25                                         1.841 to 1.844 ns  device
input pad, LVCMOS25                                          0.857 to 0.940 ns  device
register hold                                                0.27 ns            device
board trace, each way                                        0.5 ns             assumed
PHY setup and hold at the rising edge of MDC                 10, 10 ns          assumed
PHY read output delay after the rising edge of MDC           0 to 300 ns        assumed
write setup slack, 180 + (2.59 + 1.841) - (6.90 + 1.844) -   165.69 ns
10
write hold slack, 220 + (2.67 + 1.841) - (6.25 + 1.844) - 10 206.42 ns
read setup slack, 400 - 40 - (6.25 + 1.844 + 0.5 + 300 + 0.5 43.60 ns
+ 0.940 + 6.37)
read hold slack, 40 + 2.59 + 1.841 + 0.5 + 0.5 + 0.857 +     48.66 ns
2.64 - 0.27
============================================================ ================== ========

SPI slave
~~~~~~~~~

SCK, CS_N and MOSI pass one two-flop synchronizer on ``clk_ctrl`` (50 MHz), and every
action happens on a detected rising edge of SCK. A rising edge is seen at the first
control edge after it reaches the first flip-flop, 0 to 20 ns later, and MOSI is sampled
at that same control edge. MISO moves two control cycles after that edge. The interface
chapter promises the host (mode 0, SCK up to 10 MHz) that MOSI may change 25 ns after a
rising edge of SCK, and that MISO changes 40 to 90 ns after it.

============================================================ ================== ========
Figure                                                       Value              Source
============================================================ ================== ========
SCK pad to its synchronizer                                  4.61 ns            routed
MOSI pad to its synchronizer                                 4.59 ns            routed
CS_N pad to its synchronizer                                 3.03 ns            routed
MISO register to its pad                                     6.05 to 6.13 ns    routed
CS_N pad to the tristate input of MISO                       3.00 to 5.09 ns    routed
input pad, LVCMOS33                                          0.956 to 1.055 ns  device
output pad, LVCMOS33                                         1.903 to 2.433 ns  device
SCK path less MOSI path, at the synchronizer                 -0.08 to 0.12 ns
MOSI sampled after the SCK edge at the pins, (SCK path -     -0.08 to 20.12 ns
MOSI path) + 0 to 20
MOSI hold slack against the promised 25 ns, 25 - 20.12       4.88 ns
MISO change after the SCK edge at the pins, SCK path + 40 to 53.52 to 74.23 ns
60 + MISO path
MISO slack against the promised 40 to 90 ns                  13.52 and 15.77 ns
============================================================ ================== ========

The three pins sit together on the top edge, but their synchronizers are placed with the
host, some 38 to 44 rows down (at x 95, 98 and 61), and the paths differ by up to 1.58 ns.
The SCK and MOSI paths are within 0.12 ns of each other, so MOSI can be sampled up to
0.08 ns ahead of the SCK edge at the pins, which the host's half period of setup in mode 0
covers. An SCK path that grows against the MOSI path takes from the 4.88 ns one for one
(seeds 2 to 4 of the same run leave 4.93 to 5.62 ns), so a new placement must be read
against this budget again.
