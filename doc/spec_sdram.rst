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
columns of 32 bits. The controller (``sdram_ctrl``) takes requests from the core through an asynchronous FIFO
and returns read data, tagged with the pending entry, through another. Reads may return
in any order. The response FIFO has 32 places, one for every pending entry, so the
controller never waits for room in it.

Each request is one 4-beat burst (16 bytes). The controller keeps a queue per bank,
activates rows ahead across banks while another bank transfers data, and groups writes
to cut read-to-write turnarounds. Refresh runs every 7.5 us (750 cycles), inside the
7.8 us interval of the assumed part. The mapping from slot to bank, row and
column belongs to the controller, but consecutive slots must fall in different banks.

Ordering rule: two requests to one slot complete in the order in which the controller
accepted them. A verify therefore always reads the record of an earlier insert, and an
insert never overtakes a read of the slot's old record. Requests to different slots are
free to pass each other.

Efficiency
----------

Efficiency is the record bytes moved divided by 4 bytes times the elapsed bus cycles,
measured while the request queue is never empty. The budget assumes 70%, which gives
``400 x 0.70 = 280`` MB/s against the 190 MB/s needed, 68% of it.

Plain in-order service of random 16-byte reads and writes does not reach it. Each read
and write pair costs about 11 bus cycles across banks (activate, CAS latency, four beats
each, and a turnaround), and with refresh the bus gives only about 63% (250 MB/s). The
look-ahead across banks and the write grouping must recover the difference, and the
controller's efficiency on the real mix of reads and writes (up to one write for every
read at full load) must be shown at 70% or better against the timing-checked SDRAM
model, with refresh. The run record states the figure.

Initialization
--------------

After its reset the controller waits 100 us (10,000 cycles, the power-up time of the
assumed part), precharges all banks, issues two auto-refresh commands and loads the mode
register (CAS latency 2, burst length 4, sequential). It then reports ready. The core accepts no descriptor until then, and the
host sees the state in STATUS bit 1.
