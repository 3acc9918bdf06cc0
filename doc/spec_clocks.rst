Clocks and resets
=================

Clocks
------

================ ============ ========================================== ==========================================
Clock            Frequency    Source                                     Logic
================ ============ ========================================== ==========================================
``clk_ref``      25 MHz       card oscillator on a PCLK pin of bank 0    PLL A reference, PLL B reference
``clk_tx``       125 MHz      PLL A, VCO 750 MHz divided by 6            four transmit MACs, buffer read sides,
                                                                         verdict stores
``rx_clk[0..3]`` 125 MHz,     RXC of each PHY, on a PCLK pin of its      receive MAC, parser, buffer write side
                 100 ppm      bank
``clk_core``     75 MHz       PLL A, divided by 10                       core pipeline and every table
``clk_sdram``    100 MHz      PLL B, VCO 600 MHz divided by 6            SDRAM controller, I/O registers
``clk_shifted``  100 MHz      PLL B, same division, shifted 180 degrees  SDRAM clock pin (ODDR)
``clk_ctrl``     50 MHz       PLL A, divided by 15                       SPI slave, registers, MDIO, log ring,
                                                                         flash controller
================ ============ ========================================== ==========================================

PLL A sits at the upper-left corner. PLL B sits at the lower-right corner next to the
SDRAM, but its own input pins are in bank 3 and taken by the SDRAM, so its reference
reaches it from the same pad over the primary clock network. That path adds
jitter, which the SDRAM budget carries. The flash clock is made by control-domain logic
and leaves through USRMCLK, so it is not a clock domain. The SPI clock from the host is
sampled as data at 50 MHz and is not a clock domain either.

Every pair of these clocks is asynchronous for timing, because no clock crossing relies
on a phase relation, even between the outputs of PLL A.

Clock crossings
---------------

Every crossing is an asynchronous FIFO with Gray pointers (``async_fifo``, or the log
ring and the packet buffers, which are built the same way around block RAM), a two-flop
synchronizer (``sync_bit``) on a single bit or a Gray code, or a reset synchronizer
(``reset_sync``). Nothing else crosses.

== ============== ============== ========================================== =============================================
#  From           To             Mechanism                                  What crosses
== ============== ============== ========================================== =============================================
1  ``rx_clk[p]``  ``clk_tx``     Gray pointer, ``sync_bit``                 packet buffer write pointer (data and end
                                                                            marks stay in the buffer memory)
2  ``clk_tx``     ``rx_clk[p]``  Gray pointer, ``sync_bit``                 packet buffer read pointer, for the room
                                                                            check and the frame count
3  ``rx_clk[p]``  ``clk_core``   ``async_fifo``, write pointer kept through descriptors and close messages
                                 a receive-domain reset
4  ``clk_core``   ``clk_tx``     ``async_fifo``                             verdicts
5  ``clk_core``   ``clk_sdram``  ``async_fifo``, 32 places                  SDRAM requests
6  ``clk_sdram``  ``clk_core``   ``async_fifo``, 16 places, drained every   SDRAM read responses
                                 core cycle
7  ``clk_sdram``  ``clk_core``,  ``sync_bit``                               controller ready
                  ``clk_ctrl``
8  ``clk_ctrl``   ``clk_core``   ``async_fifo``                             host operations, global register writes
9  ``clk_core``   ``clk_ctrl``   ``async_fifo``                             host results
10 ``clk_core``   ``clk_ctrl``   log ring, Gray pointers and Gray drop      denial records, drop count
                                 count
11 ``clk_core``   ``clk_ctrl``   ``sync_bit``                               core ready, flush running
12 ``clk_core``   ``clk_ctrl``   ``sync_bit`` on a Gray code                live count
13 ``rx_clk[p]``  ``clk_ctrl``   ``sync_bit`` on Gray codes, each moving    eight receive counters of each port
                                 four source cycles after its event
14 ``clk_tx``     ``clk_ctrl``   ``sync_bit`` on Gray codes, each moving    four transmit counters of each port
                                 four source cycles after its event
15 ``clk_ctrl``   ``rx_clk[p]``  ``sync_bit``, sampled at the SFD           port enable
16 ``clk_ctrl``   ``rx_clk[p]``  ``sync_bit`` on a bus held stable while    VXLAN port
                                 every port is disabled
17 ``rx_clk[p]``  ``clk_ctrl``   toggle through ``sync_bit``                receive clock activity
18 ``clk_ctrl``   ``rx_clk[p]``  ``reset_sync``                             receive-domain reset on a lost clock
19 card reset,    every domain   ``reset_sync`` per domain                  global reset
   PLL locks
20 SPI pins       ``clk_ctrl``   ``sync_bit``, oversampled                  SCK, CS_N, MOSI
21 MDIO pins      ``clk_ctrl``   ``sync_bit``                               MDIO read data
== ============== ============== ========================================== =============================================

A Gray code through ``sync_bit`` is safe only if the source changes it by at most one
step per source cycle and all its bits arrive within one period of the faster clock. The
flow reports the routed delay of every crossing net, and each must stay under 8 ns (the
transmit and receive period).

The frame counters of one direction and clock share one incrementer and one Gray
conversion (``gray_counter``). An event raises a flag, the lowest flagged counter is
incremented from distributed RAM, and its Gray register moves one step four source cycles
after the event. Events of one counter must come at least three source cycles apart, and
at most two counters may count in one cycle, so a flag is always taken before its next
event and every change of a Gray output is still a single bit. The shortest frame is far
longer than three cycles, so both sides meet this with a wide margin. A counter read on
the far side lags its event by the four source cycles and up to three destination cycles,
at most ``4 x 8 + 3 x 20 = 92`` ns for the port counters. The live count (#12) moves by
at most one step a cycle.

Each side of an ``async_fifo`` forms its flag (full or empty) and its fill level a cycle
ahead, from the pointer it will hold next and the synchronized pointer of the other side,
so the write and read enables see a register rather than the Gray decode and the
subtraction. The levels are the same as those taken from a registered copy of the
decoded pointer. A write is therefore seen by the reader within three reader cycles (two
synchronizer stages and the register), and a read frees its place for the writer within
three writer cycles.

Configuration registers in the control domain reach the core as host operations (#8),
so the core changes its own copy of UNTRACKED_POLICY, GLOBAL_LIMIT, SCAN_GAP and
AGE_DIVIDER between operations. The port enable is a single bit that each receive MAC
samples only at an SFD, so a change never splits a frame. The VXLAN port is a 16-bit bus:
the host unit passes a new value to the ports only while all four port enables are
clear, and holds the enables clear for 16 control cycles after it, so every parser sees a
settled value before its port can accept a frame.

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
its receiver sees a bad FCS. Every table, register, verdict store and FIFO pointer on the
core, transmit, SDRAM and control side returns to its reset value.

The receive side's kept state (sequence counter, descriptor FIFO write pointer, buffer
write pointer, open-frame flag, port counters) has no reset, so the two ends of the
descriptor FIFO and of the packet buffer disagree after a global reset. Two rules bring
them back together. The core side of each descriptor FIFO reads away every entry left
between the pointers before the core sees the FIFO. The transmit side is held while the
core side of its descriptor FIFO drains, then discards every frame buffered up to the end
of that hold, counts each in transmit counter 3, and resumes at the next frame start. No
verdict is therefore ever applied to a frame of another round.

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
* The core clears its tables (4,096 cycles, 54.6 us) and waits for the SDRAM
  controller's initialization (about 100 us). Until both are done, STATUS bits 0 and 1 read 0, and a
  host operation written in the meantime waits with STATUS bit 6 set and runs once the
  core is ready.

Receive-domain reset
--------------------

The control domain detects a lost receive clock. Each receive clock drives a free-running
divider whose top bit toggles every eight receive cycles (64 ns). The control domain
declares the clock lost when the synchronized bit has not changed for 64 control cycles
(1.28 us), asserts that receive domain's reset at once (asynchronously) and clears its
bit in STATUS. It declares the clock present again after 16 toggles (about 1 us), and the
reset is then released by the domain's ``reset_sync``, three receive cycles later.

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
