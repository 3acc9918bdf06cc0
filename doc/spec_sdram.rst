SDRAM key store
===============

The signature table holds only 12 bits of each key, so the full key of every slot lives
in a 32-bit SDR SDRAM at 100 MHz. Each slot has one 16-byte key record at byte address
``slot x 16`` (layout in the formats chapter), 1 MB for all 65,536 slots. A record is
written when its slot is given a key and is never cleared. The slot state in the
signature table says whether it is live.

Traffic
-------

============================ ============ =============================================
Request                      Size         Issued by
============================ ============ =============================================
verify read                  16 bytes     a first or second pass with a match
insert write                 16 bytes     an admission
expiry read                  16 bytes     a scanner step with an entry at age 15
flush read                   16 bytes     a scanner step in flush mode
============================ ============ =============================================

A lookup costs a verify read when it matches and an insert write when it admits, so
the budget allows 32 bytes a lookup: ``5.95e6 x 32 = 190`` MB/s. An opener with a false
match costs both a read and a write, about one lookup in 500. Every expiry read follows
an insert that paid its write without a verify, so over time expiries stay within the
same 32 bytes a lookup. The scanner paces expiry and flush reads into the remaining
bandwidth.

Controller
----------

The assumed part is a 256 Mbit SDR SDRAM organized as 4 banks of 8,192 rows and 256
columns of 32 bits. The controller waits tRCD, tRP and tRRD of 2 cycles, tRAS 5, tRC and
tRFC 7, tWR and tMRD 2 (at 100 MHz), so the part must be no slower. The controller (``sdram_ctrl``) runs on ``clk_sdram``. Requests
arrive from the core through a 32-entry asynchronous FIFO and pass through one register
into a request window of eight entries, which all four banks share. Read data goes back
to the core, tagged with the pending entry, through a second asynchronous FIFO of 16
places. Reads may return in any order. Commands, addresses and data are registered in
the I/O cells on ``clk_sdram``, and the SDRAM clock pin is driven from ``clk_shifted``,
180 degrees later, so the part samples every command half a cycle after it changes. The
read capture and its margins are in the budgets chapter.

Each request is one 4-beat burst (16 bytes), issued as an activate followed by a read or
write with auto precharge, so every bank is closed again after each access. The bank is
the low two bits of the slot, the row is ``slot[15:8]`` and the column
``{slot[7:2], 2'b00}``, so consecutive slots and the eight ways of a bucket spread over
all four banks, and a row holds 64 records. The engine holds one activated access while
the window already offers the next, so the next bank opens while the current burst is on
the bus.

The window picks the oldest entry of the current direction whose bank can be opened.
Reads are served first. The window turns to writes when six of its eight entries are
writes, when no read is waiting, when a read must wait for a write to its own slot, or
when a write has waited 64 cycles. It turns back after eight writes, when no write is
left, or when a write must wait for a read of its slot. Grouping the writes this way
saves most of the bus turnarounds.

Ordering rule: a request never passes an older request to the same slot when either of
the two is a write. A verify therefore always reads the record of an earlier insert, and
an insert never overtakes a read of the slot's old record. Two reads of one slot may pass
each other, which nobody can observe because they return the same record. Requests to
different slots are free to pass each other.

A read is issued on the bus only when the response FIFO has room for it and for every
read already on the way, with one spare place because the controller sees the FIFO's
space two cycles late. At most three reads are on the way at once. The core side never
holds the response FIFO back: it moves each response, in the cycle it appears, into a
32-place queue of its own, one place for every pending entry. The room check therefore
only waits out the crossing, and a second pass held at ARB can never stop the
controller.

Refresh runs every 7.5 us (750 cycles), inside the 7.8 us interval of the assumed part.
A refresh waits for the access in flight and for every bank to close.

Efficiency
----------

Efficiency is the record bytes moved divided by 4 bytes times the elapsed bus cycles,
measured while the request queue is never empty. The budget assumes 70%, which gives
``400 x 0.70 = 280`` MB/s against the 190 MB/s needed, 68% of it.

Plain in-order service of random 16-byte reads and writes does not reach it. Each read
and write pair costs about 11 bus cycles across banks (activate, CAS latency, four beats
each, and a turnaround), and with refresh the bus gives only about 63% (250 MB/s). The
look-ahead across banks and the write grouping recover the difference. The bar is 70% or
better on the real mix (one write for every read, the worst case at full load) against
the timing-checked SDRAM model, with refresh.

With the data pads turned on a cycle before the first write beat (read-to-write gap of
eight cycles), the controller gives 88.50% to 88.54% on three seeds (about 354 MB/s,
``runs/io_fix.md``). Rebuilt with a two-entry window and no write grouping, close to
in-order service, it gives 58.5%, below the estimate above. At the budget rate of 5.95
million lookups a second a read returns within 534 ns. The earlier controller, which
turned the pads on with the first beat, gave 89.73% to 89.80% and 62.0%
(``runs/sdram_efficiency.md``).

Initialization
--------------

After its reset the controller waits 100 us (10,000 cycles, the power-up time of the
assumed part), precharges all banks, issues two auto-refresh commands and loads the mode
register (CAS latency 2, burst length 4, sequential). It then reports ready. The core
accepts no descriptor until then, and the host sees the state in STATUS bit 1.

A reset of either side of the controller (the SDRAM clock domain or the core clock
domain) resets both crossings and the whole controller, which then initializes the part
again before ready rises. Both come only from the global reset (clocks chapter).
