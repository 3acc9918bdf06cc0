Data path
=========

Links and directions
--------------------

Port 0 and port 1 form link A, port 2 and port 3 link B. Even ports face the network and
odd ports face the host. A frame received on port ``p`` leaves on port ``p ^ 1``, and a
direction is named by its receive port.

==== ==== ======= =================== ===========================
Port Link Side    Receive clock       Transmits the frames of
==== ==== ======= =================== ===========================
0    A    network ``rx_clk[0]``       port 1
1    A    host    ``rx_clk[1]``       port 0
2    B    network ``rx_clk[2]``       port 3
3    B    host    ``rx_clk[3]``       port 2
==== ==== ======= =================== ===========================

A direction (``port_direction``) holds a receive MAC and parser on the port's own PHY
clock, a packet buffer written on that clock and read on the shared 125 MHz transmit
clock ``clk_tx``, a verdict store, and the transmit MAC of the paired port. The only
things that leave a direction are its descriptors (to the core) and its statistics (to
the host unit). Verdicts come back from the core.

Receiving a frame
-----------------

The receive MAC takes bytes from the RGMII pins on both clock edges. A frame starts at
the first ``0xD5`` byte (SFD) while RX_DV is asserted, after at least one ``0x55``
preamble byte, and ends when RX_DV falls. The frame length counts the bytes after the
SFD, FCS included. A carrier event without an SFD is ignored. RX_ER during a frame marks
a receive error. RX_ER without RX_DV (carrier extension, false carrier) is ignored.

At the SFD the MAC decides whether to accept the frame. It is accepted when the port is
enabled, the buffer has room for a whole 2,000-byte frame (at most 2,090 of its 4,096
words in use, see the packet buffer below), fewer than 64 frames of the direction are
waiting for release, and the descriptor FIFO (32 entries) has room for three entries
(the descriptor, a possible close message and a possible aborted descriptor). Otherwise
the whole frame is dropped, takes no sequence number and is counted (receive drops while
disabled, or drops for lack of room). Deciding at the SFD means that a frame is never cut
part way for lack of room.

An accepted frame gets the next 7-bit sequence number of its direction and is written
into the buffer as it arrives. Every accepted frame gets exactly one descriptor and
exactly one verdict, whatever happens to it afterwards. A port disable takes effect at
the next SFD and leaves the frames already accepted alone, so their descriptors, in the
FIFO or already in the core's descriptor head (core chapter), are looked up and get
their verdicts in order.

Frame sizes and errors
----------------------

A frame is classified at its end, in this order of precedence: aborted, oversize, runt,
receive error, bad FCS, good. Each accepted frame is counted as received and in at most
one of the error counters.

================================= ==================== ==================== ===========================
Frame                             Descriptor           Verdict              Transmitted
================================= ==================== ==================== ===========================
good, 64 to 128 bytes             at the frame end,    from the core        unchanged
                                  ``final_fcs`` set
bad FCS or receive error,         at the frame end,    drop                 no
64 to 128 bytes                   cause 4 (bad frame)
runt, under 64 bytes              at the frame end,    drop                 no
                                  cause 5 (runt)
good, 129 to 2,000 bytes          when the header is   from the core        unchanged
                                  parsed
bad FCS or receive error,         when the header is   from the core        TX_ER on the last byte
129 to 2,000 bytes                parsed
over 2,000 bytes                  when the header is   from the core        first 2,000 bytes, TX_ER
                                  parsed                                    on the 2,000th byte
================================= ==================== ==================== ===========================

The 128-byte rule keeps state changes behind the FCS wherever that costs little. Waiting
for the end of a frame of up to 128 bytes costs at most 64 byte times (512 ns) over the
64-byte start rule, and still ends before the deepest header of a long frame has arrived,
so the descriptor of such a frame waits for the frame end and carries the FCS status. A bad short frame
is then untracked and changes no state. A longer frame is already leaving when its FCS
arrives, so its descriptor goes out as soon as both its 129th byte and its last header
byte (at most byte 190) have arrived. A bad long frame is forwarded with a transmit
error so that the next station drops it, and is counted.

State changes caused by a bad long frame are limited to two cases.

* A FIN or RST in a long frame closes its entry only through a close message, which the
  parser sends after the frame has ended with a good FCS, no receive error and no more
  than 2,000 bytes. A damaged close therefore never leaves a live connection untracked.
* A long opener that is admitted and then proves bad stays admitted. Its host never
  answers, so the entry ages out as a half-open connection (TCP) or an idle flow (UDP).

A close message is a descriptor with ``close`` set. It gets no verdict and never admits.
An opener never sends a close message, even with FIN set.

Packet buffer
-------------

The packet buffer stores 9-bit words: a data byte, a start word carrying the sequence
number, and an end word carrying the frame's status (good, bad, runt, cut or aborted).
A 64-byte frame therefore takes 66 words, and a 2,000-byte frame 2,002. The receive side
writes at most one word per receive cycle, because the start word takes the cycle of the
SFD and the end word the cycle in which RX_DV falls. A wait of ``t`` microseconds at line
rate therefore leaves at most ``125 t`` words behind it.

Each direction has 4,096 words in two DP16KD block RAMs, both set to 2,048 x 9 bits. Even
words are in block 0 and odd words in block 1 at the same block address, so the pair
forms 2,048 words of two bytes (4 KB). The blocks are instantiated directly, because the
installed Yosys cannot infer the DP16KD output register.

============== ===================================================================
Port           Use
============== ===================================================================
A (write)      receive clock, one word a cycle, WEA decoded from the low address bit
B (read)       transmit clock, both blocks every cycle, REGMODE_B OUTREG, data two
               cycles after the address, the block selected by the low address
               bit delayed by two cycles
============== ===================================================================

With the output register the block RAM's clock-to-output is about 0.8 ns instead of
5.05 ns, so no fabric path starts at an unregistered block RAM output.

The depth follows from what must fit at the SFD of a frame that normal operation brings,
counted in words:

================= ======== ==========================================================
Term              Words    Basis
================= ======== ==========================================================
verdict wait      500      frames wait at most the 4 us added-latency limit,
                           ``4 x 125``
drift backlog     260      the gap-shrink watermark (256 words) and one frame's
                           growth of 0.3 byte (below), rounded up
largest frame     2,002    2,000 bytes with the start and end words
crossing lag      4        the room check sees the read pointer three cycles late
total             2,766    about 2.7 KB
================= ======== ==========================================================

The two terms of the wait are added, which counts the drift backlog twice when verdicts
are slow (it is part of the 4 us then), and costs little. One block RAM (2,048 words)
would not even hold the largest frame with the verdict wait, so the buffer takes two,
4,096 words. A frame is accepted when at most ``4,096 - 2,002 - 4 = 2,090`` words are in
use. That leaves the direction taking every frame at line rate while verdicts come up to
``(2,090 - 260) / 125 = 14.6`` us late, 10.6 us more than the latency limit, which covers
a false match (about 3.5 us) and SDRAM refresh stalls with room to spare. Later verdicts
make the receive side refuse whole frames at their SFD and count them in RX_NO_ROOM.

A minimum frame takes 66 words, so at most 32 of them are in the buffer (31 under the
room limit and the one just accepted). The 64-frame window of the verdict store is
therefore reached only by runts.

Cut-through start rule
----------------------

The transmitter of a direction releases frames strictly in sequence. It starts the frame
with the next sequence number when all of these hold:

* its verdict is in the verdict store,
* 64 bytes of it are in the buffer, or the whole frame if it is shorter,
* the inter-frame gap after the previous frame has passed (below).

A forward verdict sends the preamble (seven ``0x55``), the SFD and then the frame bytes
as they become available. A drop verdict discards the frame's bytes, up to its end mark,
without sending anything. Either way the verdict store entry is consumed and the next
sequence number becomes current. Because verdicts can return out of frame order (a first
pass can overtake the second pass of an earlier frame), the verdict store is indexed by
sequence number. It has 128 entries, one for every 7-bit sequence number, while at most
64 frames are outstanding, so a verdict is never confused with one of the previous
round.

The transmitter reads the buffer ahead into a queue of seven words. The block RAMs are
read every cycle, their output registers hold the word two cycles after the address, and
it then passes the block select and two fabric registers, so a word reaches the queue
four transmit cycles after its read is issued. A read is issued only while the words read
and not yet taken from the queue leave a place in it, and seven places keep one word a
cycle flowing with four reads on their way. A descriptor leaves only after at least 64
bytes of its frame have arrived, so the first words of a good frame are read ahead long
before its verdict returns, and the read latency adds nothing to the start of the frame.

Store-and-forward would break the latency limit. A 64-byte frame behind a 1,518-byte
frame would wait for the long frame's whole reception (12.1 us) before the long frame
even started to leave.

The buffer cannot run dry during a frame in normal operation. The receiver can be up to
150 ppm slower than the transmitter, which over a 2,000-byte frame loses
``2,000 x 150e-6 = 0.3`` bytes against the 64 bytes buffered at the start. If the buffer
does run dry mid-frame, which only happens when the receive clock stops, the transmitter
sends error symbols (TX_EN and TX_ER) while it waits. If data returns within 16 byte
times the frame goes on and ends with TX_ER. Otherwise the frame is cut there, and the
rest of it is discarded up to its end mark. A frame that reaches its abort mark while it
is leaving ends with TX_ER.

Inter-frame gap and clock tolerance
-----------------------------------

Each receive clock is within 100 ppm of 125 MHz. The transmit clock comes from the
25 MHz reference, which is assumed within 50 ppm. A receiver can therefore run
``100 + 50 = 150`` ppm faster than its paired transmitter.

A 2,000-byte frame occupies 2,020 byte times on the wire (8 bytes of preamble and SFD,
12 bytes of gap). Back to back at line rate, the receiver delivers one such frame every
``2,020 x (1 - 150e-6)`` transmit byte times, so the backlog grows by

``2,020 x 150e-6 = 0.303`` bytes per 2,000-byte frame,

that is 18,750 bytes a second at any frame size. Left alone it would reach the room limit
of 2,090 words in 0.11 s and break the latency limit far sooner.

The transmitter samples the buffer fill (words written and not yet read or discarded)
whenever it ends a frame. If the fill is above the watermark of 256 words, the following
gap is 8 bytes (64 bit times, the least that 802.3 receivers accept) instead of 12. That
removes 4 bytes of backlog per frame, 13 times the worst growth, so drift can never push
the fill more than one frame's growth above the watermark.

In a back-to-back train the fill at a frame end equals the added latency times 125 bytes
per microsecond. The verdict path keeps that latency under 2.8 us (see the budgets), a
fill of up to ``2.8 x 125 = 350`` bytes, so with slow verdicts the gaps are also short.
That does no harm, since the frames wait for their verdicts anyway. What the watermark
bounds is the drift backlog: a frame whose verdict is ready waits at most
``(256 + 4) / 125 = 2.1`` us behind the frames ahead of it.

The watermark is set by the latency, not by the buffer size, and it stays at 256 words
with the 4 KB buffer. It sits far below the room limit of 2,090 words, so drift alone
never makes the receive side refuse a frame.

Lost receive clock
------------------

A control-domain detector watches each receive clock (see the clocks chapter). When a
clock stops, its receive domain is held in reset until the clock returns. The paired
transmitter keeps running and the other link never sees the event. The port's
connections age out through the scanner as usual.

The rules of a lost clock keep every sequence number paired with exactly one descriptor
and one verdict, so a lost clock never misaligns or replays verdicts:

* The sequence counter, the descriptor FIFO write pointer, the buffer write pointer, the
  open-frame flag and the port's receive counters start from zero at configuration and
  survive a reset of the receive domain alone.
* A frame that was open when the clock stopped is closed with an abort mark in the buffer
  when the clock returns.
* If that frame's descriptor had not been sent yet, the receive side sends an untracked
  descriptor with cause 6 (aborted) and the frame's sequence number as soon as the reset
  ends, ahead of any later descriptor. If it had been sent, nothing more is sent.
* The transmitter always consumes the frame's verdict. A frame cut while leaving
  (underrun above) or marked aborted before it left is not sent again.
* The receive side ignores a frame that is in progress when its reset ends, up to the
  next idle, and gives it no sequence number.
* The core side of the descriptor FIFO is not touched. Descriptors in the FIFO and the
  one in the core's descriptor head keep their order and get their verdicts.

Global reset
------------

The global reset resets the transmit side too, and it lands at any point of the receive
and transmit clocks, which keep running. The registers that the lost-clock rules keep, and
their transmit-side partners (read pointer, start and backlog marks, released count),
clear asynchronously while the transmit reset of the direction is asserted. Only the
global reset asserts it, and it resets the receive side at the same time. A reset that lands on the edge of a frame's start, word or release may
leave these counts apart, so the clear is the rule that brings both ends of every
direction together again: each starts the next round with an empty buffer and sequence
number 0, and the frames of the old round are dropped with the buffer and described
nowhere. The clocks chapter gives the timing of the clear. The receive and transmit
counters are not cleared.

Frame counters
--------------

Every direction counts eight receive events on its receive clock and four transmit events
on the transmit clock (the interface chapter lists them). Each event steps its own 5-bit
event count (``event_counter``), held only as its Gray code, which starts at zero from
configuration, has no reset and wraps every 32 events. Only these 48 counts of 5 bits cross to the host unit
(clocks chapter). There a counter bank for each port adds them up into the 32-bit counters
that the host reads (host chapter). Those count from configuration, wrap at 2^32 and are
cleared by no reset.

The bank samples each count every 12 control cycles and adds the difference from its
previous sample, taken modulo 32, so a count must never move by 32 or more between two
samples. The largest number of events of one counter between two samples is worked out
like this:

* Two samples of one counter are 12 control cycles apart (240 ns). The two-flop
  synchronizer can take a change one control cycle early or late, and the Gray-code bound
  of the crossing lets the sampled value stand for a time up to 8 ns away, so the two
  samples can cover up to 240 + 20 + 8 = 268 ns of the count's own time. The fixed latency
  of the synchronizer and the bank's pipeline moves both samples alike and adds nothing.
* A port clock at 125 MHz + 100 ppm has a period of 7.9992 ns, so 268 ns is 33.5 port
  cycles.
* Two events of one counter are at least two port cycles apart. The tightest case is the
  transmitter discarding buffered frames after a reset (counter TX 3). It pops one buffer
  word a cycle, and the smallest frame in the buffer is two words (start word and end
  mark), written for a frame whose RX_DV carries one preamble byte and the SFD only. The
  receive events are at least three cycles apart, because the MAC needs a preamble byte,
  the SFD and an idle cycle for each frame, so a flood of runts or of dropped frames gives
  at most one SFD every three cycles. The other transmit events are further apart still
  (a frame sent or dropped takes at least four cycles).

In 33.5 cycles at most 33.5 / 2 + 1 = 17 events fit, rounded down, which is below 32, so
5 bits are enough and 4 bits (at most 15) would not be. ``cac_pkg`` gives the three
figures as ``EVENT_BITS``, ``EVENT_SPACING`` and ``EVENTS_PER_SERVICE``. In simulation
``event_counter`` reports two events of one counter that come closer than two cycles,
and the bank reports any difference above 17, so a broken assumption shows up in every
testbench long before a count could wrap unseen.
