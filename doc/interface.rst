Interface
=========

Seen from its pins, the engine is a pair of inline links. Every frame received on one
port of a link leaves on the other, unchanged and in order, unless admission or the
frame's own damage drops it. Behind the ports sit an SPI slave with 32-bit registers,
through which the host sets the policy and reads counters and denial records, an SDRAM
that holds the key records, and the configuration flash. Everything here can be observed
at the pins and registers, and a testbench can check the device against it without
looking inside. The hashes, the token arithmetic and the table layouts behind a verdict
are in the formats chapter, and the ball of every pin is in the pin chapter.

Pins
----

PHY ``N`` is port ``N``. Ports 0 and 1 form link A, ports 2 and 3 link B, and the even
port of each link faces the network. The SDRAM is a 32-bit SDR part of 4 banks, 8,192
rows and 256 columns, run at CAS latency 2 with bursts of four.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 20 34

   * - Signal
     - Count
     - Dir
     - Standard
     - Clock
     - Function
   * - ``clk_ref``
     - 1
     - in
     - LVCMOS33
     - clock, 25 MHz
     - reference of both PLLs
   * - ``card_reset_n``
     - 1
     - in
     - LVCMOS33
     - asynchronous
     - card reset, active low, pulled up
   * - ``program_n``
     - 1
     - out
     - LVCMOS33
     - ``clk_ctrl``
     - low for 64 control cycles (1.28 us) to reconfigure from the flash
   * - ``phyN_rxc``
     - 4
     - in
     - LVCMOS25
     - clock, 125 MHz
     - receive clock of PHY ``N``
   * - ``phyN_rx_ctl``
     - 4
     - in
     - LVCMOS25
     - ``phyN_rxc``, both edges
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``phyN_rxd[3:0]``
     - 16
     - in
     - LVCMOS25
     - ``phyN_rxc``, both edges
     - bits 3:0 of the byte on the rising edge, 7:4 on the falling edge
   * - ``phyN_txc``
     - 4
     - out
     - LVCMOS25
     - clock, 125 MHz (``clk_tx``)
     - transmit clock, edge-aligned with its data
   * - ``phyN_tx_ctl``
     - 4
     - out
     - LVCMOS25
     - ``clk_tx``, both edges
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
   * - ``phyN_txd[3:0]``
     - 16
     - out
     - LVCMOS25
     - ``clk_tx``, both edges
     - as the receive data
   * - ``phyN_reset_n``
     - 4
     - out
     - LVCMOS25
     - ``clk_ctrl``
     - PHY reset, active low, released with the control domain
   * - ``phy_a_mdc``, ``phy_b_mdc``
     - 2
     - out
     - LVCMOS25
     - ``clk_ctrl``, 2.5 MHz
     - MDIO clock of link A and link B
   * - ``phy_a_mdio``, ``phy_b_mdio``
     - 2
     - inout
     - LVCMOS25
     - MDC
     - MDIO data, clause 22, pulled up on the card
   * - ``spi_sck``
     - 1
     - in
     - LVCMOS33
     - oversampled by ``clk_ctrl``
     - host SPI clock, mode 0, up to 10 MHz
   * - ``spi_cs_n``
     - 1
     - in
     - LVCMOS33
     - oversampled by ``clk_ctrl``
     - host SPI select, pulled up
   * - ``spi_mosi``
     - 1
     - in
     - LVCMOS33
     - oversampled by ``clk_ctrl``
     - host SPI data in
   * - ``spi_miso``
     - 1
     - out
     - LVCMOS33
     - ``clk_ctrl``
     - host SPI data out, high impedance while ``spi_cs_n`` is high
   * - ``host_irq``
     - 1
     - out
     - LVCMOS33
     - ``clk_ctrl``
     - high while the log ring holds a record
   * - ``sdram_clk``
     - 1
     - out
     - LVCMOS33
     - clock, 100 MHz
     - SDRAM clock, ``clk_sdram`` shifted by 180 degrees
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - 5
     - out
     - LVCMOS33
     - ``clk_sdram``
     - SDRAM command
   * - ``sdram_ba[1:0]``
     - 2
     - out
     - LVCMOS33
     - ``clk_sdram``
     - bank address
   * - ``sdram_addr[12:0]``
     - 13
     - out
     - LVCMOS33
     - ``clk_sdram``
     - row and column address
   * - ``sdram_dqm[3:0]``
     - 4
     - out
     - LVCMOS33
     - ``clk_sdram``
     - byte masks
   * - ``sdram_dq[31:0]``
     - 32
     - inout
     - LVCMOS33
     - ``clk_sdram``
     - data
   * - ``flash_cs_n``, ``flash_mosi``
     - 2
     - out
     - LVCMOS33
     - CCLK, 25 MHz from ``clk_ctrl``
     - configuration flash select and data, on bank 8
   * - ``flash_miso``
     - 1
     - in
     - LVCMOS33
     - CCLK
     - configuration flash data, pulled up

The flash clock leaves on the dedicated CCLK pin through USRMCLK, so the design uses 125
pins in all. ``clk_ref`` must be within 50 ppm of 25 MHz (assumed by the clock plan) and
each ``phyN_rxc`` within 100 ppm of 125 MHz.

Pin timing
~~~~~~~~~~

The budgets chapter derives these figures and marks the assumed ones.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Interface
     - Requirement or promise at the FPGA pins
   * - RGMII receive
     - RXD and RX_CTL stable from 1.2 ns before to 1.2 ns after each RXC edge, so the PHY
       must run with its internal receive delay on.
   * - RGMII transmit
     - TXC, TXD and TX_CTL change within 0.21 ns of each other at every edge (0.2 ns of
       it assumed clock skew), so the PHY must add its internal transmit delay.
   * - SDRAM commands and write data
     - Every command, address, byte-mask and data pin leaves 2.76 to 3.30 ns after a
       ``clk_sdram`` edge, and ``sdram_clk`` leaves the same way from the copy shifted by
       5.0 ns. Each is therefore stable for 3.9 ns before and after a rising edge of
       ``sdram_clk``, with the PLL B skew and jitter assumed. The data pads turn on a cycle
       before the first write beat and off a cycle after the last.
   * - SDRAM read data
     - Captured 20 ns after the ``clk_sdram`` edge whose shifted copy starts the access
       time of the beat. After a read the bus stays idle for two cycles before write data.
   * - Flash
     - CCLK runs at 25 MHz. MOSI and CS_N change with its falling edge and MISO is taken
       at the next falling edge.
   * - MDIO
     - MDIO changes 20 ns after MDC falls. Read data is taken 40 ns before the next rising
       edge, so the PHY may drive it up to 300 ns after the rising edge.
   * - SPI
     - the table in the SPI section

Frames
------

Each direction forwards its received frames, less those it drops, in the order in which
they arrived. Every byte from the one after the SFD to the end of the FCS leaves
unchanged. The transmitter sends its own preamble (seven ``0x55``) and SFD, and leaves a
gap of 12 bytes after a frame, or of 8 bytes when its buffer held more than 256 words at
the end of that frame. The short gap removes the backlog of a receive clock that runs up
to 150 ppm faster than the transmit clock, and no gap is ever shorter than 8 bytes.

The added latency of every forwarded frame, from its first preamble bit at the receive
pins to its first preamble bit at the transmit pins, is under 4 us. This holds on all four
ports at line rate, at every frame size from 64 to 2,000 bytes, and with the receive
clocks anywhere within their tolerance. It assumes keys spread by secret random seeds
(about one false match in 500 lookups). Keys chosen to share one bucket pair and signature
can wait longer.

Taking a frame
~~~~~~~~~~~~~~

A frame starts at the first ``0xD5`` while RX_DV is asserted, after at least one
``0x55``, and ends when RX_DV falls. RX_ER without RX_DV is ignored. The receive side
decides at the SFD whether it takes the frame, and it never cuts a frame part way for lack
of room:

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - State at the SFD
     - Frame
     - Counted in
   * - the port's PORT_ENABLE bit is clear, or the port is held disabled after a
       VXLAN_PORT change or a global reset
     - dropped whole
     - RX_DISABLED
   * - the buffer lacks room for a 2,000-byte frame, 64 frames of the direction wait for
       release, the descriptor FIFO lacks room for three entries, or the receive side is
       still settling after a reset of its domain
     - dropped whole
     - RX_NO_ROOM
   * - otherwise
     - taken, with the next sequence number
     - RX_FRAMES

Every frame that is taken gets exactly one verdict and is counted in exactly one of the
four transmit counters of the paired port, unless a global reset drops it first (Resets).

Damaged frames
~~~~~~~~~~~~~~

A frame is classified at its end, in this order of precedence: aborted, oversize, runt,
receive error, bad FCS, good. The length counts the bytes after the SFD, FCS included.
RX_ER on a preamble byte or on the SFD is ignored, and only RX_ER on a byte after the SFD
marks a receive error.

.. list-table::
   :header-rows: 1
   :widths: 32 26 42

   * - Frame
     - Verdict
     - At the transmit pins
   * - good, 64 to 2,000 bytes
     - from the rules below
     - unchanged
   * - bad FCS or RX_ER, 64 to 128 bytes
     - drop (cause 4)
     - nothing
   * - runt, under 64 bytes
     - drop (cause 5)
     - nothing
   * - bad FCS or RX_ER, 129 to 2,000 bytes
     - from the rules below, but a FIN or RST in it closes nothing
     - unchanged, with TX_ER on the last byte
   * - over 2,000 bytes
     - from the rules below, and a FIN or RST closes nothing
     - the first 2,000 bytes, with TX_ER on the 2,000th
   * - cut by a lost receive clock
     - drop (cause 6) if it had not been described yet, otherwise from the rules below
     - nothing, or the bytes that had arrived, ending with TX_ER

A long frame is already leaving when its FCS arrives, which is why it is forwarded with
TX_ER rather than dropped. An admitted long opener that then proves bad stays admitted and
ages out. If the buffer runs dry during a frame, which happens only when the receive clock
stops, the transmitter sends error symbols (TX_EN and TX_ER) while it waits. Data that
returns within 16 byte times lets the frame go on and end with TX_ER. Otherwise the frame
is cut there and its remaining bytes are discarded.

Verdicts
~~~~~~~~

Only IPv4 TCP and UDP are tracked, with up to two VLAN tags, and VXLAN frames on the outer
UDP destination port VXLAN_PORT (with the I flag) by their inner header. The tenant
selector is the VNI of a VXLAN frame, else the outer VLAN ID, else VLAN ID 0, and the
tenant map turns it into a tenant. A connection is keyed by the tenant, the protocol and
the addresses and ports seen from the network side, so both directions of a connection
find the same entry. The parser chapter lists exactly what is trackable.

A TCP segment is an opener when SYN is set and ACK and RST are clear, whatever FIN is. A
TCP first fragment that ends before the flags byte is an opener too. A UDP datagram is an
opener when its connection has no entry.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Frame
     - The connection has an entry
     - No entry
   * - TCP opener
     - forward as established and refresh, never a close
     - admission: forward if admitted, drop if denied
   * - TCP, no opener, no FIN or RST
     - forward, refresh, TCP opening becomes established on an ACK
     - forward
   * - TCP, no opener, FIN or RST
     - forward, and close the entry once the frame has ended good
     - forward
   * - UDP
     - forward, refresh
     - admission
   * - untracked: not trackable (cause 1), later fragment (cause 2), unmapped selector
       (cause 3)
     - UNTRACKED_POLICY bit 0: forward when 1, drop when 0
     -
   * - untracked: bad short frame (4), runt (5), aborted (6), tiny fragment (7)
     - drop
     -

A refresh sets the entry's idle age back to zero. A close, an idle expiry, a host delete
and a flush remove an entry, and every removal subtracts one from the tenant's and the
source's sessions and from LIVE_ENTRIES and adds one to the tenant's expired counter. For
every tenant, admitted minus expired therefore equals its live entries.

Admission
~~~~~~~~~

An opener with no entry is admitted when all eight checks pass. The first that fails is
the reason in its denial record:

== ================= ================================================================
#  Reason            Fails when
== ================= ================================================================
1  tenant disabled   the tenant's ``enabled`` bit is clear
2  global limit      LIVE_ENTRIES is at or above GLOBAL_LIMIT
3  table full        neither candidate bucket has a free way
4  tenant sessions   the tenant's sessions are at or above its session limit
5  tenant rate       the tenant's refilled bucket holds less than one token
6  source table full the source has no entry and neither candidate set has a free way
7  source sessions   the source's sessions are at or above its source session limit
8  source rate       the source's refilled bucket holds less than one token
== ================= ================================================================

A source is a tenant and network-side address pair. An admitted opener adds one to the
tenant's and the source's sessions, to LIVE_ENTRIES and to the tenant's admitted counter,
and takes a token from each bucket. A denied opener adds one to the tenant's denied
counter, produces a denial record and changes nothing else. A host-side opener of a tenant
with ``host_exempt`` set skips checks 5 and 8 and takes no tokens. The formats chapter
gives the refill arithmetic.

Idle expiry
~~~~~~~~~~~

Scanner steps are scheduled SCAN_GAP + 1 issue slots (two core cycles each) apart. A step
that has to wait does not delay the steps behind it, which follow 33 slots apart until
the walk is back on its schedule, and a source step issues eight slots after its probe.
The core chapter gives the schedule and the longest wait of a step. A walk visits the 8,192 buckets, the 16,384
source entries and the 1,024 tenants, one step each (25,600 steps), and a bucket with
several entries to read for expiry takes one step for each of them. Walk ``n``, counted
from 0 after reset, ages the entries of a state whose divider ``d`` in AGE_DIVIDER is not
zero when ``n mod d = d - 1``. An entry that no frame refreshes is removed after ``14 d``
to ``15 d`` walks, plus the time of its key record read. A divider of 0 stops ageing for
its state.

SPI transfers
-------------

The SPI slave runs in mode 0 (SCK idle low, data sampled on the rising edge), most
significant bit first. A transfer starts when CS_N falls and ends when it rises.

======== ========== ============================================================
Transfer Byte       Contents
======== ========== ============================================================
write    0          ``0x02``
         1 to 2     register address, high byte first
         3 onwards  32-bit words, each written to the next address
read     0          ``0x03``
         1 to 2     register address
         3          turnaround, MISO low
         4 onwards  32-bit words read from successive addresses
======== ========== ============================================================

A write takes effect when the 32nd bit of its word has been received, and a word cut
short by CS_N rising is discarded. A read captures a register when the first bit of its
word is about to leave. A transfer with any other command byte is ignored until CS_N
rises. Unused addresses read 0 and ignore writes.

SPI timing, with the slave oversampling at 50 MHz:

=============================================== ============
Parameter                                       Value
=============================================== ============
SCK frequency                                   10 MHz max
SCK high time, SCK low time                     45 ns min
CS_N falling to first SCK rising edge           100 ns min
last SCK falling edge to CS_N rising            100 ns min
CS_N high between transfers                     100 ns min
MOSI setup and hold around SCK rising edge      25 ns min
MISO change after SCK rising edge               40 to 90 ns
=============================================== ============

MISO changes after the rising edge on which the host has sampled the previous bit, so at
10 MHz the host has 10 ns of setup at its next rising edge and 40 ns of hold.

Registers
---------

All registers are 32 bits, and reserved bits read 0. Port counters and FLASH_PAGE keep
their contents through every reset. Every other register takes the value below at a
global reset.

.. list-table::
   :header-rows: 1
   :widths: 8 17 6 11 58

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x0000
     - ID
     - RO
     - 0x43414331
     - "CAC1"
   * - 0x0001
     - STATUS
     - RO
     - 0
     - [0] core ready, [1] SDRAM ready, [5:2] receive clock present, bit ``2 + p`` for
       port ``p``, [6] host busy, [7] flush running
   * - 0x0002
     - PORT_ENABLE
     - RW
     - 0
     - [3:0] one bit per port, sampled at each SFD. It reads back the value written, also
       while the ports are held disabled after a VXLAN_PORT change
   * - 0x0003
     - VXLAN_PORT
     - RW
     - 4789
     - [15:0] outer UDP destination port of VXLAN. A new value reaches the parsers only
       once every port enable has been clear for 8 control cycles (160 ns), and the ports
       then stay disabled for 16 control cycles (320 ns). A frame is parsed against the
       value in force when its SFD was taken
   * - 0x0004
     - UNTRACKED_POLICY
     - RW
     - 1
     - [0] 1 forwards, 0 drops untracked frames of causes 1 to 3. Sent to the core as a
       global write
   * - 0x0005
     - GLOBAL_LIMIT
     - RW
     - 32768
     - [16:0] most live entries, global write
   * - 0x0006
     - LIVE_ENTRIES
     - RO
     - 0
     - [16:0] live entries
   * - 0x0007
     - SCAN_GAP
     - RW
     - 512
     - [10:0] scanner steps are scheduled SCAN_GAP + 1 issue slots apart, global write. A
       write below 32 leaves 32 and a write above 1,600 leaves 1,600, compared on all 32
       bits (a write of 8,192 leaves 1,600). The register reads back the clamped value
       at once, and that value is sent to the core (host operations, below)
   * - 0x0008
     - AGE_DIVIDER
     - RW
     - 0x3C0C06
     - [7:0] TCP opening, [15:8] UDP, [23:16] TCP established, walks per age step, 0
       stops ageing. Global write, read back at once (host operations, below)
   * - 0x0009
     - FEATURES
     - RO
     - 0x00000001
     - [0] service quota (opcodes 9 to 11). Release 1.0 has no register here and reads 0
   * - 0x000A
     - MDIO_COMMAND
     - RW
     - 0
     - a write starts one clause 22 frame: [31:30] 1 write, 2 read, [29] link (0 A,
       1 B), [25:21] PHY, [20:16] register, [15:0] write data. It reads back the last
       command that started
   * - 0x000B
     - MDIO_STATUS
     - RO
     - 0
     - [15:0] read data of the last command's link (0xFFFF from an absent PHY),
       [16] either master busy
   * - 0x000C
     - VERSION
     - RO
     - 0x00000103
     - [15:8] major and [7:0] minor release number, 0x0103 on release 1.3. A constant of
       the RTL, so a rebuild of one tree gives one bitstream. Releases 1.0 and 1.1 have no
       register here and read 0
   * - 0x0010
     - HOST_COMMAND
     - RW
     - 0
     - [3:0] opcode 1 to 7 or 9 to 11. A write starts the operation and the register
       reads back the last opcode started. Bits [31:4] of a write are ignored
   * - 0x0011 to 0x0015
     - HOST_ARG0 to HOST_ARG4
     - RW
     - 0
     - operation arguments
   * - 0x0018 to 0x001D
     - HOST_RESULT0 to HOST_RESULT5
     - RO
     - 0
     - results of the last host operation, written when it ends
   * - 0x0020
     - LOG_STATUS
     - RO
     - 0
     - [9:0] records held, 0 to 512
   * - 0x0021
     - LOG_DROPS
     - RO
     - 0
     - records dropped at a full ring since the last reset, wraps at 2^32
   * - 0x0022 to 0x0025
     - LOG_RECORD0 to LOG_RECORD3
     - RO
     - 0
     - oldest record, bits [31:0] in LOG_RECORD0. All four read 0 while the ring is
       empty. Reading LOG_RECORD3 pops the record once the last bit of its word has
       left, so a read cut short pops nothing
   * - 0x0030
     - FLASH_ADDRESS
     - RW
     - 0
     - [23:0] byte address, written only while the flash controller is idle
   * - 0x0031
     - FLASH_COMMAND
     - RW
     - 0
     - [1:0] 1 read a page, 2 program a page, 3 erase a 64 KB block. A write while idle
       starts the command, and the register reads back the last value written while idle
   * - 0x0032
     - FLASH_STATUS
     - RO
     - 1
     - [0] busy, [1] last command refused, [2] last reboot refused, [3] status poll timed
       out, [15:8] last flash status byte
   * - 0x0033
     - REBOOT
     - WO
     - 0
     - the key ``0x424F4F54`` pulses ``program_n`` while the flash controller is idle.
       Reads 0
   * - 0x0040 to 0x005F
     - RX_STATS
     - RO
     - none
     - receive counter ``n`` of port ``p`` at ``0x0040 + 8 p + n``
   * - 0x0060 to 0x006F
     - TX_STATS
     - RO
     - none
     - transmit counter ``n`` of port ``p`` at ``0x0060 + 4 p + n``
   * - 0x0100 to 0x013F
     - FLASH_PAGE
     - RW
     - none
     - the 256-byte page buffer, written only while the flash controller is idle

Word ``n`` of FLASH_PAGE holds bytes ``4n`` to ``4n + 3`` of the page, the first in bits
[31:24]. While the flash controller is busy the buffer belongs to the transfer, and a read
of FLASH_PAGE returns no set value.

FLASH_STATUS reads 1 after a reset, because the controller polls the flash before it takes
a command, and bit 0 clears once the flash reports write-in-progress clear (about 1 us
with an idle flash). Bit 1 is set or cleared by every FLASH_COMMAND write while idle,
bit 3 clears when the next command starts, and bit 2 is set or cleared by every REBOOT
write. A poll that never sees write-in-progress clear ends
2^28 control cycles (5.4 s) after the command started, with bit 3 set. The update region
is 0x400000 to 0x7FFFFF. A program must be 256-byte aligned and an erase 64 KB aligned
inside it, and any other address or FLASH_COMMAND value is refused with bit 1 set and
nothing sent to the flash. Reads are allowed anywhere. The host chapter gives the flash
map and the update sequence.

An update erases the blocks of the update region, programs the bitstream page by page from
0x400100, reads every page back and writes the key to REBOOT. Once the device has
configured again, the host reads FEATURES and VERSION before any service operation.
FEATURES bit 0 set means that a release with the service quota runs from the update
region, and VERSION tells which (0 on release 1.1, 0x0102 on release 1.2, 0x0103 on
release 1.3). Release 1.3 ships as the update image, and the golden image stays release
1.0. FEATURES bit 0 clear means the golden image runs, and VERSION then reads 0. The device is expected to boot the golden image when an update fails to
configure. That fallback is device behaviour that no simulation in this project exercises.

An MDIO command runs only while neither master is busy and only with the opcode 1 or 2.
MDC runs at 2.5 MHz and a frame takes 25.6 us.

Port counters
~~~~~~~~~~~~~

The counters are 32 bits, count from configuration, wrap, and are cleared by no reset, so
software works with differences. A frame's receive event comes within 40 ns of its SFD at
the receive pins. The receive counters of port ``p`` count the frames
received on ``p``, and its transmit counters the frames leaving on ``p`` (received on
``p ^ 1``).

======= ================= ===============================================================
Counter Name              Counts
======= ================= ===============================================================
RX 0    RX_FRAMES         frames taken at the SFD, each with a sequence number
RX 1    RX_BAD_FCS        taken frames of 64 to 2,000 bytes with a bad FCS and no RX_ER
RX 2    RX_ERRORS         taken frames of 64 to 2,000 bytes with RX_ER during the frame
RX 3    RX_RUNTS          taken frames under 64 bytes
RX 4    RX_OVERSIZE       taken frames over 2,000 bytes, cut at 2,000
RX 5    RX_ABORTED        taken frames closed by a receive-domain reset
RX 6    RX_DISABLED       frames dropped at the SFD because the port was disabled
RX 7    RX_NO_ROOM        frames dropped at the SFD for lack of buffer, descriptor FIFO or
                          sequence room, or while the receive side settles after a reset
TX 0    TX_FRAMES         frames sent without a transmit error
TX 1    TX_DROPPED        frames discarded by a drop verdict
TX 2    TX_ERRORS         frames sent with TX_ER (bad, oversize, aborted, or cut by an
                          underrun)
TX 3    TX_FLUSHED        frames discarded without a verdict after a global reset. The
                          reset empties the buffer, so none is left to discard and the
                          count does not move
======= ================= ===============================================================

A taken frame falls in at most one of RX 1 to RX 5, by the precedence above. Once a
direction is idle, RX_FRAMES of port ``p`` equals the sum of the four transmit counters of
port ``p ^ 1`` plus the frames that global resets dropped from the direction (Resets).

Host operations
---------------

The host writes the arguments to HOST_ARG0 to HOST_ARG4 and the opcode to HOST_COMMAND.
The host unit copies the arguments at that moment and sets STATUS bit 6, which clears
once the core has finished and the results are in HOST_RESULT0 to HOST_RESULT5. Only one
operation runs at a time. A HOST_COMMAND write while STATUS bit 6 is set, or with an
opcode outside 1 to 7 and 9 to 11, is ignored and leaves HOST_COMMAND unchanged.

====== ============== ======================================== ================================
Opcode Operation      Arguments                                Results
====== ============== ======================================== ================================
1      map write      ARG0 [8:0] set, [10] table, [11] way,    none
                      ARG1 and ARG2 the map entry
2      config write   ARG0 [9:0] tenant, ARG1 to ARG4 the      none
                      configuration
3      state write    ARG0 [9:0] tenant, ARG1 and ARG2 the     none
                      state
4      snapshot       ARG0 [9:0] tenant                        admitted, denied and expired
                                                               counters in RESULT0 to RESULT4
5      delete         ARG0 to ARG3 the connection key          RESULT5 [0] found
6      flush          ARG0 [9:0] tenant                        none
7      seed write     ARG0 [3:0] word (0 to 4 connection, 5    none
                      and 6 map, 7 to 12 source), ARG1 the
                      word
9      service write  ARG0 [8:0] set, [11:9] table 0 to 4,     none
                      ARG1 and ARG2 the service map entry
10     quota write    ARG0 [4:0] class, ARG1 [15:0] quota      none
11     service read   ARG0 [10:0] pair                         RESULT0 [15:0] session count
====== ============== ======================================== ================================

Opcodes 9 to 11 exist only where FEATURES bit 0 is set. Release 1.0 ignores a HOST_COMMAND
write of 9 to 11 like any other unknown opcode: STATUS bit 6 stays clear, HOST_COMMAND keeps
its last value and nothing reaches the core. After every reboot, and before any service
operation, the host reads FEATURES, because a failed update boots the golden image, which
is release 1.0 and enforces no quota. A host that finds bit 0 clear must not report any
quota as enforced.

Service pairs
~~~~~~~~~~~~~

The host owns the pair indices and the placement. To add a pair it picks an index whose
count reads zero, writes the quota of the pair's class if not yet set (opcode 10), computes
the five places of the key (formats chapter) and writes the entry into a free one, moving
other entries along an augmenting path where all five are taken. Each move writes the
entry's new place before its old place is cleared or overwritten. To remove a pair it
clears the entry, then reads the count (opcode 11) until it is zero before it gives the
index to another key. Lowering a quota is allowed at any time.

Every operation started through HOST_COMMAND replaces all six results. One without
results leaves RESULT0 to RESULT5 at 0, and a delete leaves RESULT0 to RESULT4 at 0. A
flush returns once the tenant is recorded, long before its walk. STATUS bit 7 is set from
the flush command until the walk has ended and all its reads are done.

UNTRACKED_POLICY, GLOBAL_LIMIT, SCAN_GAP and AGE_DIVIDER reach the core as global writes,
which the host unit sends by itself. A global write leaves HOST_RESULT0 to HOST_RESULT5
unchanged. A write of one of them reads back at once and marks
it pending, and the host unit sends the pending ones in address order whenever no
operation runs. STATUS bit 6 stays set until none is pending, so a HOST_COMMAND write in
the meantime is ignored. Two writes of one register before it is sent reach the core as
the last value only. The core takes these four values from nothing else and resets them
with the host unit at the global reset, so its SCAN_GAP is always 32 to 1,600 (512 after
reset). The upper limit keeps the longest walk of the scanner inside the 14-bit elapsed
time of the buckets, with the longest wait of every step counted (core chapter).

A pending register waits behind the operation in progress, and that includes a second
flush that the host unit holds until the first flush has ended. While such a flush is
held, STATUS bit 6 stays set for up to two walks, and a SCAN_GAP or AGE_DIVIDER write
reads back its new value (SCAN_GAP clamped) at once. The core keeps using the old value
until the held flush has been sent and the register after it. SCAN_GAP and AGE_DIVIDER
therefore read back the value that the core will use next, which is the value in force
only while STATUS bit 6 is clear.

Argument and result layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Multi-word values are packed low bits first, so bit 0 of a value is bit 0 of its first
word.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Value
     - Word
     - Bits
   * - map entry
     - ARG1
     - [9:0] tenant, [31:10] ID bits 21:0
   * -
     - ARG2
     - [1:0] ID bits 23:22, [2] kind (0 VLAN ID, 1 VNI), [3] valid
   * - configuration
     - ARG1
     - [12:0] source session limit, [24:13] source burst, [31:25] source rate bits 6:0
   * -
     - ARG2
     - [10:0] source rate bits 17:7, [26:11] session limit, [31:27] burst bits 4:0
   * -
     - ARG3
     - [14:0] burst bits 19:5, [31:15] rate bits 16:0
   * -
     - ARG4
     - [0] rate bit 17, [1] ``host_exempt``, [2] ``enabled``
   * - state
     - ARG1
     - [15:0] sessions, [29:16] ignored (the core stores the tick of the write), [31:30]
       tokens bits 1:0
   * -
     - ARG2
     - [17:0] tokens bits 19:2
   * - connection key
     - ARG0
     - [15:0] local port, [31:16] peer port
   * -
     - ARG1
     - local address
   * -
     - ARG2
     - peer address
   * -
     - ARG3
     - [0] protocol (1 TCP, 0 UDP), [10:1] tenant
   * - snapshot
     - RESULT0
     - admitted bits 31:0
   * -
     - RESULT1
     - [15:0] admitted bits 47:32, [31:16] denied bits 15:0
   * -
     - RESULT2
     - denied bits 47:16
   * -
     - RESULT3
     - expired bits 31:0
   * -
     - RESULT4
     - [15:0] expired bits 47:32

Rates and bursts are in the units of the formats chapter (a tick is 2^14 core cycles,
tokens are in 1/16 token). The peer is the network-side end of a connection and the local
end the host-side end. Seed words are written low word first. The connection seed takes
words 0 to 4 (bits 142 to 159 ignored), the map seed words 5 and 6 (bits 42 to 63
ignored) and the source seed words 7 to 12. The host computes the map hash itself to
place each map entry.

A state write overwrites tokens and sessions with the argument's and sets the stamp to
the tick at which the core runs it. The stamp bits of ARG1 are ignored, because the host
cannot read the tick count. A tenant written with 0 tokens therefore refills from the
moment of the write, whatever stamp the argument carried. A state write is meant for a tenant with no live entries, and
seeds are written only while the tables are empty and every port is disabled.

Denial records
--------------

Every denial produces one 128-bit record. The ring holds 512, LOG_STATUS counts them,
``host_irq`` is high while it is not zero, and the oldest is read through LOG_RECORD0 to
LOG_RECORD3:

=========== ========================================================================
Word        Bits
=========== ========================================================================
LOG_RECORD0 [15:0] local port, [31:16] peer port
LOG_RECORD1 local address
LOG_RECORD2 peer address
LOG_RECORD3 [0] protocol (1 TCP), [10:1] tenant, [14:11] reason (1 to 9),
            [16:15] receive port, [31:17] low 15 bits of the tick count
=========== ========================================================================

A tick is 2^14 core cycles (218.45 us), so the time field wraps every 7.2 s. A record
offered to a full ring is dropped and counted in LOG_DROPS, while the tenant's denied
counter counts every denial. Over any time after a reset in which no denial is still on
its way to the ring, the denied counters of all tenants add up to the records read, held
and dropped.

Bring-up
--------

1. Wait until STATUS bits 0 and 1 are both set, about 110 us after the reset ends.
2. Write the 13 seed words.
3. Write the global registers and, if needed, VXLAN_PORT.
4. Write the tenant configurations and the tenant map.
5. Set up the PHYs over MDIO.
6. Enable the ports.

A host operation written before step 1 waits with STATUS bit 6 set and runs once the core
is ready.

Resets
------

The global reset is asserted while ``card_reset_n`` is low or either PLL is out of lock.
Only a receive domain is ever reset alone, when its clock is lost.

During the global reset every output is idle. TX_EN and TX_ER are low on all four ports,
MISO is high impedance, CKE is low, the PHY reset pins are low and ``program_n`` is high.
A frame that was leaving is cut short without TX_ER, so its receiver sees a bad FCS. The
tables, the tenant counters, the registers, the log ring and LOG_DROPS return to their
reset values. Each direction's packet buffer and sequence numbers start again from empty
and 0, so the frames buffered or arriving when the reset comes are dropped without a
verdict. They are counted in no transmit counter and not in RX_ABORTED, after RX_FRAMES
counted each at its SFD, and a frame that the reset cuts while it leaves is counted in no
transmit counter either.

In the first control cycle after the global reset:

* An SPI transfer whose CS_N falls in that cycle is served and reads the reset values. A
  transfer whose CS_N falls while the global reset is asserted is ignored until CS_N
  rises, and one whose CS_N falls 100 ns or more after the reset ends (``card_reset_n``
  high with both PLLs locked) is served.
* Every port is disabled, and each receive domain stays in reset until its clock monitor
  has seen the clock for about 1 us. A frame whose SFD arrives in the first receive cycle
  after that is dropped and counted in RX_DISABLED.
* FLASH_STATUS bit 0 is set, so a REBOOT write is refused and FLASH_ADDRESS,
  FLASH_COMMAND and FLASH_PAGE writes are ignored until the flash reports idle.
* The MDIO masters are idle with both MDC pins low, and an MDIO_COMMAND write is taken.
* STATUS bits 0 and 1 read 0 until the core has cleared its tables and the SDRAM is
  initialized.

A receive clock that stops for 1.28 us is declared lost. Its STATUS bit clears, and its
receive domain is held in reset until the clock has run again for about 1 us. A frame
whose SFD arrives while its receive domain is in reset is ignored and counted nowhere. The
paired transmitter goes on, the other link never sees the event, and the connections of
the port age out as usual. An open frame is closed as aborted (RX_ABORTED) and leaves
nothing, or the bytes already sent ending with TX_ER, and every frame keeps exactly one
verdict. When the reset ends, a frame whose SFD arrives while the receive side settles
(eight receive cycles) is dropped whole and counted in RX_NO_ROOM, and a frame already in
progress is ignored up to the next idle and gets no sequence number. The clocks chapter
gives the reset of each domain in full.

Where requests meet
-------------------

The core runs every operation one at a time in the order in which it issues them, with
exactly the result of a serial execution. A frame's lookup, a host operation and a scanner
step are all such operations. Between frames on different ports, or between a frame and a
host request, the issue order depends on arrival times that the pins do not fix, so that
order is free. Frames on one port issue in their arrival order. The outcome for each order
is fixed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - openers of one tenant at its last session or token, on one port or on two
     - Exactly one is admitted, the first issued, whatever the spacing. The other is
       denied with reason 4 or 5.
   * - openers of one source at its last session or token
     - Exactly one is admitted, the first issued, and the other is denied with reason 7
       or 8.
   * - openers of one new source (no source entry yet)
     - The first issued creates the source entry, and the second finds it with the
       first one's session and token already counted. A source never holds two entries.
   * - openers for the last free way of a bucket pair
     - The first issued takes the way and the second is denied with reason 3.
   * - openers with the same key (a UDP flow's first two datagrams, a SYN seen from both
       sides, a repeated SYN)
     - The first issued is admitted or denied. If it is admitted, the second is forwarded
       as established and counts nothing. If it is denied, the second runs admission on
       its own. One entry exists at most.
   * - openers of one configured pair at its last quota unit, on one port or on two, in
       adjacent slots or further apart
     - Exactly one is admitted, the first issued, whatever the spacing, and the other is
       denied with reason 9. A host-side opener of a host-exempt tenant is no exception.
   * - a quota write and openers of that pair
     - An opener issued before the write is checked against the old value and one issued
       after against the new. A value below the count denies every opener with reason 9
       until closes bring the count under it. The count never drops below zero.
   * - a service map write (add, clear, move or class change) and openers of that pair
     - An opener issued before the write sees the old entry and one issued after the new.
       A move writes the new place first, so the pair is never missing in between. An
       opener admitted while the pair was configured is counted against it and
       decremented from it later, even if the pair has been cleared or moved since, and an
       opener admitted while it was not configured never touches its count.
   * - a close, expiry, delete or flush commit and an admission of the same pair
     - Both take effect in issue order, and the count ends at its old value: one up, one
       down. If the decrement comes first at the quota, the admission passes.
   * - a service read and traffic of that pair
     - The read returns the count with every operation issued before it and none after.
   * - a new pair given an index whose count is not yet zero
     - Not allowed. The new pair starts at the old count, and the old key's connections
       decrement it as they close (core chapter).
   * - two host operations, on one tenant or not
     - They run in the order in which their HOST_COMMAND writes were taken, and each sees
       every effect of the one before. A write during STATUS bit 6 is ignored.
   * - a configuration write and traffic of that tenant
     - An operation issued before the write uses the old configuration in full and one
       issued after uses the new one, never a mix. Every frame whose first preamble bit
       arrives after the host has read STATUS bit 6 clear uses the new one. Entries
       already live stay when a limit is lowered or the tenant is disabled.
   * - a state write and traffic of that tenant
     - As for a configuration write. The bucket refills from the tick of the write on.
       Written over live entries, its session count no longer equals the tenant's live
       entries, which is why it is meant for a tenant without them.
   * - a map write and openers of that selector
     - A lookup issued before the write sees the old map and one issued after the new
       map. An unmapped selector gives cause 3. A move (write the new place, then clear
       the old) never leaves the selector unmapped. A selector moved to another tenant
       leaves the old tenant's entries to age out, because the key holds the tenant.
   * - a counter snapshot and updates
     - The snapshot includes every operation issued before it and none after, so its
       three counters are consistent, and admitted minus expired equals the tenant's live
       entries at that point.
   * - a port counter read and an update
     - The read returns a value that the counter held at most 92 ns before its word
       starts to leave. Counters read in different words are not one snapshot.
   * - a flush and traffic of that tenant
     - The flush removes every entry of the tenant that is live when the bucket walk
       passes its bucket, refreshed or not. Entries admitted behind the walk survive, so
       the host disables the tenant first. A frame of a removed connection finds no
       entry. Each removal counts one expiry.
   * - a flush while a flush runs
     - The second is held with STATUS bit 6 set until the first has ended, then started.
   * - a delete and a FIN or RST of one connection
     - Exactly one removes the entry and counts one expiry. If the close wins, the delete
       reports not found (RESULT5 bit 0 clear). If the delete wins, the segment is
       forwarded with no entry. The segment is forwarded either way.
   * - any two removals of one entry (close, delete, flush, idle expiry)
     - The first to take effect removes it, and the other removes nothing. The counts
       drop by exactly one.
   * - a frame and the idle expiry of its entry
     - If the frame's lookup verifies first, it refreshes the entry and the expiry
       removes nothing. Otherwise the entry expires, and the frame finds no entry (a
       UDP datagram then runs admission again).
   * - a host operation and a due scanner step
     - The step issues first. No host operation issues while a step is due, and a due
       step issues at most 365 issue slots (9.7 us) after its due slot (core chapter).
   * - a scanner step and an insert into one bucket
     - The step ages the entries live at its issue. An entry inserted after it starts at
       age 0 and is not aged by that step.
   * - a denial and a full log ring
     - The record is dropped and LOG_DROPS incremented, and the denied counter still
       counts it. A pop makes room for a record only after it has crossed to the core
       clock, within three core cycles, so a record just behind the pop can still be
       dropped.
   * - a LOG_RECORD3 read on an empty ring
     - reads 0 and pops nothing
   * - a global register written while an operation runs
     - sent later in address order, and the register reads back the new value at once
   * - a PORT_ENABLE change during a frame
     - takes effect at the next SFD, and the frame completes
   * - a VXLAN_PORT write with a port enabled
     - held until all four ports are disabled, then passed on. A frame taken before is
       parsed against the old value to its end
   * - FLASH_COMMAND, FLASH_ADDRESS or FLASH_PAGE written while the flash controller is
       busy
     - ignored
   * - MDIO_COMMAND while either MDIO master is busy
     - ignored
   * - REBOOT while an erase or program runs, or with another key
     - refused, FLASH_STATUS bit 2 set, no reboot
   * - REBOOT in the first cycle after a global reset
     - refused, because the controller leaves reset busy until the flash reports
       write-in-progress clear
   * - a global reset during a flash transfer
     - The transfer is cut at once. An erase or program that the flash had already
       accepted runs on, and the controller stays busy until it ends. A cut page program
       may leave part of the page written, so the host erases and writes that block
       again.
