Clocks and resets
=================

Clocks
------

===================== ============ ========================================= ==========================================
Clock                 Frequency    Source                                    Logic
===================== ============ ========================================= ==========================================
``clk_ref``           25 MHz       card oscillator on a PCLK pin of bank 0   PLL A reference, PLL B reference
``clk_tx``            125 MHz      PLL A, VCO 750 MHz divided by 6           four transmit MACs, buffer read sides,
                                                                             verdict stores
``rx_clk[0..3]``      125 MHz,     RXC of each PHY, on a PCLK pin of its     receive MAC, parser, buffer write side
                      100 ppm      bank
``clk_core``          75 MHz       PLL A, divided by 10                      core pipeline and every table
``clk_sdram``         100 MHz      PLL B, VCO 600 MHz divided by 6           SDRAM controller, I/O registers
``clk_sdram_shifted`` 100 MHz      PLL B, same division, shifted 180         SDRAM clock pin (ODDRX1F)
                                   degrees
``clk_ctrl``          50 MHz       PLL A, divided by 15                      SPI slave, registers, MDIO, log ring,
                                                                             flash controller
===================== ============ ========================================= ==========================================

PLL A sits at the upper-left corner. PLL B sits at the lower-right corner next to the
SDRAM, but its own input pins are in bank 3 and taken by the SDRAM, so its reference
reaches it from the same pad over the primary clock network. That path adds
jitter, which the SDRAM budget carries. The flash clock is made by control-domain logic
and leaves through USRMCLK, so it is not a clock domain. The SPI clock from the host is
sampled as data at 50 MHz and is not a clock domain either.

Every pair of these clocks is asynchronous for timing, because no clock crossing relies
on a phase relation, even between the outputs of PLL A.

Release 1.1 keeps the clock plan of release 1.0, and ``make plan-check`` (part of ``make
test``) holds it to that. The check reads every EHXPLLL's parameters and placement, the
source and frequency of every net on a clock input of the synthesized netlist and every
FREQUENCY constraint, with the pin plan, and fails on any difference from
``tests/cases/release_1.0_plan.txt``, which ``make plan-reference`` generates from commit
aaa7967.

Clock crossings
---------------

Every crossing is one of five synchronizers, and nothing else crosses:

* an asynchronous FIFO (``async_fifo``) with its words in distributed RAM and its pointers
  crossing as Gray codes through ``sync_bit``
* a Gray-coded count through ``sync_bit`` (frame counts, live count, drops, and the 5-bit
  event counts of the port statistics)
* a two-flop synchronizer (``sync_bit``) on a single bit
* a reset synchronizer (``reset_sync``), asserted asynchronously and released on the
  destination clock
* the VXLAN port, a quasi-static bus that changes only while every port is disabled

The log ring and the packet buffers are built like the FIFO around block RAM, so only
their pointers cross in the fabric. The descriptor FIFO clears its kept write pointer from
two resets of different clocks.

The table below is the list of crossings. It was drawn from the RTL, and the netlist of
release 1.3 (75d80b6) and its four routed seeds pass the check with 3,370 crossing paths
and 41 routed clock pairs, no failure (``runs/crossings.md``). The service quota runs on
``clk_core`` and added no row. ``scripts/check_crossings.py`` reads the list from this
page:

.. code-block:: sh

   python3 scripts/check_crossings.py --list doc/spec_clocks.rst \
     --netlist build/synth/cac_top.json --report build/pnr/seed1/report.json

The check scans the netlist for every register, RAM or I/O cell input that a register
of another clock or a pin reaches through logic. It fails on such an input that no row
names, on a row that names nothing, and on logic between the clocks where the row needs
a register-to-register path (Gray codes and two-flop bits). nextpnr's timing report
gives the longest routed path of each pair of clocks, and the check fails when that path
is on no row or is longer than the tightest bound among the rows of its pair. It also
fails on a bound looser than its synchronizer allows (next section). ``make
crossings-test`` shows it failing on a removed row and on a bound made too tight.

In the table ``[p]`` stands for each port 0 to 3 (``{p}`` inside a pin name), so
``rx_clk[p]`` is the receive clock of port p and ``g_direction[p]`` the direction that
receives on it. ``async`` is a pin or a PLL lock output, which has no launch clock, and
``*`` in the To column is any clock. Launch and Capture match cell names of the
netlist, where ``*`` is any text, ``@reset_sync`` is any cell of that module and
``/LSR`` is the asynchronous set or reset input. A FIFO word is named by the RAM it is
read from, since it lands in whatever registers the reader keeps it in.

.. csv-table:: Clock crossings
   :header: "#", "From", "To", "What crosses", "Synchronizer", "Launch", "Capture", "Bound (ns)"
   :widths: 3, 7, 7, 18, 10, 18, 31, 6

   1, rx_clk[p], clk_tx, packet buffer write pointer, Gray code, *, g_direction[p].direction_unit.transmit.write_pointer_sync.meta*, 8.00
   2, rx_clk[p], clk_tx, frames completed in the buffer, Gray code, *, g_direction[p].direction_unit.transmit.frames_done_sync.meta*, 8.00
   3, clk_tx, rx_clk[p], packet buffer read pointer, Gray code, *, g_direction[p].direction_unit.receive.read_pointer_sync.meta*, 8.00
   4, clk_tx, rx_clk[p], frames released by the transmitter, Gray code, *, g_direction[p].direction_unit.receive.released_sync.meta*, 8.00
   5, rx_clk[p], clk_core, descriptor FIFO write pointer, Gray code, *, g_direction[p].direction_unit.descriptor_fifo.write_pointer_sync.meta*, 8.00
   6, rx_clk[p], clk_core, descriptors and close messages, FIFO word, g_direction[p].direction_unit.descriptor_fifo.storage.*, *, -
   7, clk_core, rx_clk[p], descriptor FIFO read pointer, Gray code, *, g_direction[p].direction_unit.descriptor_fifo.read_pointer_sync.meta*, 8.00
   8, clk_core, rx_clk[p], core reset clearing the kept write pointer, pointer clear, *, g_direction[p].direction_unit.descriptor_fifo.*/LSR, 8.00
   9, clk_core, clk_tx, verdict FIFO write pointer, Gray code, *, verdict_fifo.write_pointer_sync.meta*, 8.00
   10, clk_core, clk_tx, verdicts, FIFO word, verdict_fifo.storage.*, *, -
   11, clk_tx, clk_core, verdict FIFO read pointer, Gray code, *, verdict_fifo.read_pointer_sync.meta*, 8.00
   12, clk_core, clk_tx, core reset into the verdict FIFO, reset synchronizer, *, @reset_sync/LSR, 8.00
   13, clk_tx, clk_core, transmit reset into the verdict FIFO, reset synchronizer, *, @reset_sync/LSR, 13.33
   14, clk_core, clk_tx, descriptor FIFO drained after a core reset, two-flop bit, *, g_direction[p].direction_unit.flushed_sync.meta*, 8.00
   15, clk_core, clk_sdram, SDRAM request FIFO write pointer, Gray code, *, key_store.request_fifo.write_pointer_sync.meta*, 10.00
   16, clk_core, clk_sdram, SDRAM requests, FIFO word, key_store.request_fifo.storage.*, *, -
   17, clk_sdram, clk_core, SDRAM request FIFO read pointer, Gray code, *, key_store.request_fifo.read_pointer_sync.meta*, 10.00
   18, clk_sdram, clk_core, SDRAM response FIFO write pointer, Gray code, *, key_store.response_fifo.write_pointer_sync.meta*, 10.00
   19, clk_sdram, clk_core, SDRAM read responses, FIFO word, key_store.response_fifo.storage.*, *, -
   20, clk_core, clk_sdram, SDRAM response FIFO read pointer, Gray code, *, key_store.response_fifo.read_pointer_sync.meta*, 10.00
   21, clk_sdram, clk_core, controller initialized, two-flop bit, *, key_store.ready_sync.meta*, 13.33
   22, clk_core, clk_sdram, core reset into the controller, reset synchronizer, *, @reset_sync/LSR, 10.00
   23, clk_sdram, clk_core, controller reset into the core side, reset synchronizer, *, @reset_sync/LSR, 13.33
   24, clk_ctrl, clk_core, host operation FIFO write pointer, Gray code, *, host_unit.request_fifo.write_pointer_sync.meta*, 13.33
   25, clk_ctrl, clk_core, host operations and global register writes, FIFO word, host_unit.request_fifo.storage.*, *, -
   26, clk_core, clk_ctrl, host operation FIFO read pointer, Gray code, *, host_unit.request_fifo.read_pointer_sync.meta*, 13.33
   27, clk_core, clk_ctrl, host result FIFO write pointer, Gray code, *, host_unit.result_fifo.write_pointer_sync.meta*, 13.33
   28, clk_core, clk_ctrl, host results, FIFO word, host_unit.result_fifo.storage.*, *, -
   29, clk_ctrl, clk_core, host result FIFO read pointer, Gray code, *, host_unit.result_fifo.read_pointer_sync.meta*, 13.33
   30, clk_core, clk_ctrl, log ring write pointer, Gray code, *, host_unit.log_ring.write_pointer_sync.meta*, 13.33
   31, clk_ctrl, clk_core, log ring read pointer, Gray code, *, host_unit.log_ring.read_pointer_sync.meta*, 13.33
   32, clk_core, clk_ctrl, log ring drop count, Gray code, *, host_unit.log_ring.drop_count_sync.meta*, 13.33
   33, clk_core, clk_ctrl, live count, Gray code, *, host_unit.live_entries_sync.meta*, 13.33
   34, clk_core, clk_ctrl, "core ready, flush running, SDRAM ready", two-flop bit, *, host_unit.status_sync.meta*, 20.00
   35, clk_core, clk_ctrl, core reset into the operation FIFOs and the log ring, reset synchronizer, *, @reset_sync/LSR, 20.00
   36, clk_ctrl, clk_core, control reset into the operation FIFOs and the log ring, reset synchronizer, *, @reset_sync/LSR, 13.33
   37, rx_clk[p], clk_ctrl, "eight receive event counts of port p, 5 bits each", Gray code, *, host_unit.g_port_stats[p].bank.g_counter[*].event_sync.meta*, 8.00
   38, clk_tx, clk_ctrl, "four transmit event counts of each port, 5 bits each", Gray code, *, host_unit.g_port_stats[*].bank.g_counter[*].event_sync.meta*, 8.00
   39, rx_clk[p], clk_ctrl, receive clock activity (divider toggle), two-flop bit, *, resets.g_rx[p].monitor.heartbeat_sync.meta*, 20.00
   40, clk_ctrl, rx_clk[p], port enable, two-flop bit, *, g_direction[p].direction_unit.receive.enable_sync.meta*, 8.00
   41, clk_ctrl, rx_clk[p], VXLAN port, quasi-static bus, host_unit.vxlan_port*, g_direction[p].direction_unit.header_parser.sampled_vxlan_port*, 320.00
   42, clk_ctrl, rx_clk[p], receive-domain reset on a lost clock, reset synchronizer, *, @reset_sync/LSR, 8.00
   43, async, *, "global reset (card reset pin, PLL locks)", reset synchronizer, *, @reset_sync/LSR, -
   44, async, clk_ctrl, "SPI pins SCK, CS_N, MOSI", two-flop bit, spi_*, host_unit.spi.pin_sync.meta*, -
   45, async, clk_ctrl, MDIO read data, two-flop bit, phy_*_mdio*, host_unit.g_mdio[*].master.mdio_in_sync.meta*, -
   46, async, clk_ctrl, flash MISO, synchronous input, flash_miso*, *, -
   47, async, rx_clk[p], RGMII receive data and control, I/O register, phy{p}_rx*, g_direction[p].direction_unit.receive_io.g_pin[*].capture, -
   48, async, clk_sdram, SDRAM read data, I/O register, sdram_dq*, key_store.io.capture.g_bit[*].input_cell, -
   49, clk_tx, rx_clk[p], transmit reset into the receive side's clear of its kept counts, reset synchronizer, *, @reset_sync/LSR, 8.00

The packet buffer and log ring data stay in their block RAMs, written on one clock and
read on the other, so they cross no fabric path. The flash clock is made by
control-domain logic, so flash MISO (#46) is a synchronous input of the control domain,
budgeted in the budgets chapter like the RGMII and SDRAM inputs (#47, #48).

Bounds
~~~~~~

A crossing's routed delay is bounded by the rule of its synchronizer, and the check
refuses a row whose bound is looser than that rule. The periods are 8.00 ns for the
transmit and receive clocks, 10.00 ns for ``clk_sdram``, 13.33 ns for ``clk_core`` and
20.00 ns for ``clk_ctrl``.

================== ============================ =================================================
Synchronizer       Bound                        Reason
================== ============================ =================================================
Gray code          shorter of the two periods   The code moves by one bit per source cycle at
                                                most. If one bit were still in flight when the
                                                next change left, a sample could mix two steps
                                                into a value that never existed (0 to 3 to 2
                                                instead of 0 to 1 to 2). The skew between the
                                                bits is at most the longest delay, so a delay
                                                under the source period keeps every sample one
                                                step from the truth, and under the destination
                                                period a change is seen at most one destination
                                                cycle late, which the latencies below assume.
two-flop bit       destination period           The first flip-flop may go metastable whatever
                                                the delay. The bound keeps a change within one
                                                destination cycle, so a bit is seen two to three
                                                destination cycles after it changes.
reset synchronizer destination period           Assertion is asynchronous and release is
                                                synchronous. The bound keeps the assertion
                                                within one destination cycle of its source.
pointer clear      destination period           The clear lands while the receive side is still
                                                in reset, and its writer stays full for four
                                                cycles after the reset ends.
quasi-static bus   320 ns                       The VXLAN port changes only while no receive
                                                side takes a frame, 8 control cycles after the
                                                enables clear, and the enables stay clear for
                                                16 control cycles (320 ns) after it.
FIFO word          not timed                    The word is written at the edge that advances
                                                the write pointer, and the reader uses it three
                                                reader cycles after its first synchronizer stage
                                                could see that pointer at the earliest.
                                                nextpnr does not time a distributed RAM from its
                                                write clock to its read data, so there is no
                                                routed figure to check.
pins (``async``)   none here                    A pin has no launch clock. The synchronizers
                                                take any arrival, and the I/O registers are
                                                budgeted in the budgets chapter.
================== ============================ =================================================

The statement about FIFO words rests on nextpnr's report. In the four routed seeds of
75d80b6 the longest receive-to-core path of each port is a pointer bit of 1.06 to 1.58 ns
(``runs/crossings.md``). A descriptor word goes from the FIFO's RAM straight into the
core's descriptor head, loaded through its clock enable, and is read only after its
pointer has crossed.

Each port statistic crosses as a 5-bit event count (#37, #38). The count is held only as
its Gray code (``event_counter``), and its event flips exactly one register bit, so every
change is a single bit, and two changes of one count are at least two source cycles
apart. A reset that lands on the edge of an event can only leave that bit old or new, so
the event is counted or not and the count never jumps. The host unit's counter bank
of the port samples each count every 12 control cycles and adds the difference into the
32-bit counter, and the data path chapter shows that 5 bits cannot wrap between two
samples. An event reaches the counter within one source cycle, the crossing, three
control cycles of synchronizer, up to 12 of waiting for its turn and two of the add, at
most ``8 + 8 + 17 x 20 = 356`` ns. Neither the event counts nor the bank take a reset,
so a reset of the source domain or of the control domain loses no event and adds none,
apart from an event on whose edge the reset lands.
The live count (#33) moves by at most one step a cycle.

Each side of an ``async_fifo`` forms its flag (full or empty) and its fill level a cycle
ahead, from the pointer it will hold next and the synchronized pointer of the other side,
so the write and read enables see a register rather than the Gray decode and the
subtraction. The levels are the same as those taken from a registered copy of the
decoded pointer. A write is therefore seen by the reader within three reader cycles (two
synchronizer stages and the register), and a read frees its place for the writer within
three writer cycles.

The descriptor FIFO keeps its write pointer through a receive-domain reset. Its clear
(#8) is the AND of the receive reset and the core reset, so it asserts only when both
domains are in reset and may release on either clock. The release is harmless, because
the writer is held full by its own reset and settle count, so the pointer registers do
not change in the cycle it ends.

Configuration registers in the control domain reach the core as host operations (#25),
so the core changes its own copy of UNTRACKED_POLICY, GLOBAL_LIMIT, SCAN_GAP and
AGE_DIVIDER between operations. The port enable is a single bit that each receive MAC
samples only at an SFD, so a change never splits a frame. The VXLAN port is a 16-bit bus
(#41) that each parser samples every receive cycle (``sampled_vxlan_port``) and takes
from that sample only in the cycle in which its receive side takes a frame
(``in_vxlan_port``). It compares bytes 36 and 37 of that frame with that one value. The host unit passes a new value to the ports only once every port
enable has been clear for 8 control cycles (160 ns). By then every receive side has seen
its enable clear, at most three receive cycles after it changed, and takes no frame. The
enables then stay clear for 16 control cycles (320 ns), so the bus has settled long before
the next frame is taken. A frame in flight across the change keeps the value it was taken
with, old or new, and never meets a mix of the two.

Hold
----

nextpnr-ecp5 checks hold after routing on every path between two registers of one clock.
The data arrival is the smallest clock-to-output of the launching cell in the speed-7
database plus the routed delay, and it is compared with the hold time of the capturing
input. The routed delay of the clock net to each of the two registers is added on its own
side, and a violation fails the run (``runs/hold_probe.md`` shows one reported and
failing). On this design the check covers less than it seems:

* Every clock runs on the global network. The routed run of commit 67dd1a6 promotes
  ``clk_tx``, ``clk_core``, ``clk_ctrl``, ``clk_sdram``, ``clk_sdram_shifted`` and the
  four receive clocks to globals (``runs/pnr_full.md``). nextpnr takes the delay of a
  global clock net as zero, so insertion delay and skew are both zero in its analysis.
  Inside a clock its hold check is then clock-to-output (at least 0.32 ns, an IDDRX1F
  output, and 0.38 ns for a slice register) plus routing minus hold (at most 0.357 ns, a
  DP16KD write enable), which no placement can make negative.
* Paths between two clocks get no hold check. nextpnr checks hold only within one clock,
  or between clocks that trace back through logic to one common net, and every clock of
  the design is its own root (each PLL output and each receive pin).
* Pins are unclocked start and end points, so the input and output registers are not
  checked against the PHY and SDRAM.
* There are no registers on a falling edge in the fabric. The falling-edge halves of
  the RGMII and SDRAM I/O are inside the IDDRX1F and ODDRX1F cells.

What covers the rest:

* Crossings. Every path between clocks ends in a synchronizer of the crossing table, and
  between unrelated clocks an early arrival is the same event as a late one. The
  synchronizer takes the value either one destination cycle early or late, and for a Gray
  code the bound on the longest delay also bounds the skew, since no bit can arrive
  before its launch.
* I/O cells. Hold at the IDDRX1F inputs and at the PHY and SDRAM pins is calculated in
  the budgets chapter, with the device's figures, the routed clock paths and the assumed
  external figures marked.
* Inside a clock, the skew of the global network itself is not modelled by any tool
  here. A full-device run that reports no hold violation shows that no path is shorter
  than nextpnr's zero-skew model allows, not that the real skew leaves margin.
* ``make hold-margin`` puts a figure on that margin. It loads the routed seed again for
  nextpnr's earliest arrival at every register input and subtracts the input's hold time
  from the speed-7 database. On seed 1 of the design before the service quota the
  smallest same-clock margin is 0.372 ns (``clk_tx``, a register into a packet buffer
  read address), and 0.462 to 0.471 ns on every other clock (``runs/hold_margin.md``).
  That is the skew of the global network each clock tolerates. It has not yet been set
  against the device's primary clock skew, an assumed figure from the ECP5 and ECP5-5G
  Family Data Sheet, section External Switching Characteristics.

Reset sources
-------------

The global reset is asserted while the card reset pin is asserted or either PLL is out
of lock. Every domain applies it with asynchronous assertion and synchronous release
(three cycles) through its own ``reset_sync``.

================= ======================================= =========================================
Domain            Reset by                                Alone
================= ======================================= =========================================
``rx_clk[p]``     global reset, or its receive clock lost yes, on a lost receive clock
``clk_tx``        global reset                            never
``clk_core``      global reset                            never
``clk_ctrl``      global reset                            never
``clk_sdram``     global reset (PLL B lock is one of its  never
                  sources)
================= ======================================= =========================================

Only a receive domain is ever reset alone. The transmit, core and control domains all
come from PLL A and the card reset, so no source can reset one without the others. PLL B
losing lock affects only the SDRAM clock, but it is widened to the global reset on
purpose: the core's pending reads would never return, and without refresh the key store
can no longer be trusted. A global reset in mid-traffic therefore clears every table and
starts the device from the beginning.

Global reset
------------

While the global reset is asserted every output is idle: TX_EN and TX_ER are low on all
four ports, MISO is high impedance, the SDRAM sees CKE low, and the PHY reset pins are
asserted. A frame that was leaving when the reset came is cut short without TX_ER, and
its receiver sees a bad FCS. Every table, register, verdict store, FIFO pointer and buffer
pointer returns to its reset value, except the port counters, whose event counts and
32-bit sums have no reset.

Each direction keeps some state through a reset of one of its domains alone. On the
receive side this is the sequence count, the count of frames described, the buffer write
pointer, the open-frame flag, the count of finished frames and the pending descriptor; on
the transmit side the read pointer, the start and backlog marks and the count of frames
released. The events that step these registers come from registers that the domain's own
reset sets asynchronously, and the global reset asserts asynchronously to the receive
clocks and ``clk_tx``, which keep running. A global reset that lands on an edge that
takes, writes or releases a frame can therefore resolve the bits of one count
independently (``0x3F`` to ``0x40`` ending as ``0x7F``), or step one count and not the
others. Nothing would bring them together again: a receive side whose sequence count ran
64 or more ahead of the released count would refuse every frame, and a transmitter one
frame out would apply every verdict to another frame.

The rule that brings them together is a clear. Every one of these registers clears
asynchronously while the transmit reset of its direction is asserted. The transmit reset
comes only with the global reset (Reset sources), which asserts the receive resets at the
same time, so the clear acts only while both sides are in reset, and a lost receive clock
still keeps the counts. The transmit side clears them with its own reset. The receive side
takes the transmit reset through a reset synchronizer on the receive clock (#49), so its
clear asserts at once and releases on the receive clock, while the receive side is still
held by its own reset. Each clear comes straight from a register, so no gate sits in a
reset path. Both ends then start from an empty buffer and sequence number 0. The frames
buffered or arriving when the reset came are dropped with the buffer, get no descriptor,
and are counted in no transmit counter and not in RX_ABORTED. RX_FRAMES had counted each
at its SFD.

The descriptor FIFO's kept write pointer clears while both of its sides are in reset (#8), and its core side reads
away any entry left between the pointers before the core sees the FIFO. The transmit side
is held while the core side of its descriptor FIFO drains, then discards every frame
buffered up to the end of that hold, counts each in transmit counter 3, and resumes at the
next frame start. After the clear no frame is buffered by then, so the count does not move
at a global reset. A descriptor that ARB had already taken into its descriptor head is
lost with the core's state, and its frame with the buffer. No verdict is therefore ever
applied to a frame of another round.

The hold is latched. A frame that is leaving when the hold rises finishes first, and a
hold that rises and falls meanwhile is kept until the transmitter has stopped and waited
eight cycles for its pointer synchronizers. The discard then ends at the buffer write
pointer as it stood when the hold ended. Without the latch a short hold during a long
frame would go unseen, and the transmitter would wait for the verdict of a frame whose
descriptor the core reset had lost.

When the reset ends:

* The control domain is ready in the first cycle. An SPI transfer whose CS_N falls in
  that cycle is served normally and reads the reset values (ID reads ``0x43414331``). A
  transfer whose CS_N fell during the reset is ignored until CS_N rises.
* All ports are disabled. The clock monitors also start with every receive clock absent,
  so each receive domain stays in reset until its monitor has seen 16 toggles (about
  1 us after the control domain leaves reset). A frame whose SFD arrives in the first
  receive cycle after that is dropped and counted as a receive drop while disabled.
* The flash controller starts busy (FLASH_STATUS bit 0). A reset cuts any flash transfer
  on the spot, but the flash may go on with an erase or program that it had already
  accepted, so the controller first polls the flash status and stays busy until the
  write-in-progress bit reads clear. With an idle flash that takes about 1 us. A REBOOT
  write in the first cycle after the reset is therefore refused (FLASH_STATUS bit 2), and
  FLASH_ADDRESS, FLASH_COMMAND and FLASH_PAGE writes in that cycle are ignored.
  FLASH_ADDRESS reads 0.
* The MDIO masters are idle and both MDC pins low. An MDIO_COMMAND in the first cycle is
  taken. The PHY reset pins are released with the control domain.
* The core's reset tree releases every stage group two cycles after the core's
  ``reset_sync``. The core then clears its tables (1,024 cycles, 13.7 us), builds its
  source hash columns (580 cycles, meanwhile) and waits for the SDRAM controller's
  initialization (about 100 us). Until all are done, STATUS bits 0 and 1 read 0, and a
  host operation written in the meantime waits with STATUS bit 6 set and runs once the
  core is ready.

Receive-domain reset
--------------------

The control domain detects a lost receive clock. Each receive clock drives a free-running
divider whose top bit toggles every eight receive cycles (64 ns). The control domain
declares the clock lost when the synchronized bit has not changed for 64 control cycles
(1.28 us), asserts that receive domain's reset at once (asynchronously) and clears its
bit in STATUS. It declares the clock present again after 16 toggles (about 1 us), and the
reset is then released by the domain's ``reset_sync``, three receive cycles later, and
reaches the receive logic through one more register in its direction, four cycles in
all. The synchronizer sits beside the control-side monitor, so that register keeps its
long net off the receive logic's reset inputs.

During the reset the receive MAC and the parser are idle, the partial descriptor is
discarded, and nothing is written to the buffer or the descriptor FIFO. The sequence
counter, the descriptor FIFO write pointer, the buffer write pointer and the receive
counters keep their values. The paired transmitter keeps running and cuts a frame whose
data stopped (data path chapter). The other link never sees the event.

When the reset ends:

* The receive side first waits eight cycles for its synchronizers. If a frame was open,
  the buffer then gets its abort mark, and every frame that still owes a descriptor gets
  an aborted descriptor, before any later descriptor. The frame was accepted with room
  for it, so the FIFO has room.
* Until then no frame is accepted. A frame whose SFD arrives meanwhile is dropped whole
  and counted as a drop for lack of room.
* A frame in progress at the first cycle (RX_DV already asserted) is ignored up to the
  next idle and gets no sequence number.
* A frame whose RX_DV rises in the first cycle after the reset has its SFD seven cycles
  later, close to the end of the settling time. It is received whole, dropped whole and
  counted, or, when the input registers already held its first nibbles as the reset
  ended, ignored whole like a frame in progress. It is never taken part way.
