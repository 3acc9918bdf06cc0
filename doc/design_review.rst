Design review
=============

The architecture was reviewed before design work by reviewers who had no part in it and
worked only from the requirements and the plan. They worked concrete cases through the
plan and recomputed its budgets. Every fault below has a failing case, and the plan was
fixed before any RTL. Rows 15 to 18 settle cases found on a second reading of the fixed
plan, and rows 19 onwards came up while the specification was written.

Each row names the test case (``tests/cases/``) or run record (``runs/``) that must cover
it. "Planned" means that the test or run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 26 18 6

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Covered
   * - 1
     - Forwarding reached two operations back, but a read misses the writes of the four
       operations ahead of it. Openers of one tenant issued three cycles apart (ports 0
       and 3, with 1 and 2 in between) at the last session are both admitted, and a
       second insert can take the same way.
     - breaks one-step admission and the count invariant
     - Two write-behind registers and a forward into DECIDE, distance four, derived from
       the eight-stage list
     - Murphi pipeline model at every spacing from 1 to 5 (``runs/proto_models.md``),
       ``tests/cases/top_opener_spacing.txt``
     - planned
   * - 2
     - An age refresh marked the slot's other pending reads stale. One UDP flow at 64 bytes
       both ways on a link restarts its own reads, latency passes 4 us, the pending table
       fills and ARB stops all ports.
     - breaks line rate and the latency limit
     - Only an insert, a free or a new key marks reads stale. The expiry commit rechecks
       the age.
     - ``tests/cases/top_udp_both_ways.txt`` (full rate, refresh on, one read per frame,
       latency under 4 us)
     - planned
   * - 3
     - A failed verify ran admission without matching again, and only one match was
       verified. Two datagrams of a new UDP flow that falsely matches entry E both fail
       against E and both admit, so the flow holds two entries.
     - breaks exactly-one admission and the decrement invariant
     - Verify every matching slot, match again after a failed verify and verify any new
       match before admitting
     - ``tests/cases/top_signature_collision.txt`` (chosen seed and keys, back-to-back
       datagrams, a key matching two slots)
     - planned
   * - 4
     - Verdicts returned through a FIFO, so a first-pass TCP verdict overtook an earlier
       frame's second-pass UDP verdict. A denied opener is forwarded and the established
       ACK behind it dropped.
     - breaks in-order forwarding and the no-drop rule
     - Verdict store of 128 entries per direction, indexed by sequence number
     - ``tests/cases/top_verdict_order.txt`` (UDP match then TCP segments, slow SDRAM)
     - planned
   * - 5
     - Sources were untagged hashed slots. At 8K sources 63% share a slot, and a source
       with no sessions is denied because its neighbour is at the limit.
     - breaks the source count invariant and the 8K-source figure
     - Exact source table with quotient tags in two-choice sets, freed only at zero
       sessions with a full bucket
     - ``runs/model_churn_sources.md`` (8K live sources, a million inserts),
       ``tests/cases/top_source_limit.txt``
     - planned
   * - 6
     - Four-way buckets overflowed under churn at 32K entries, about 1 insert in 900,
       denying openers within every limit.
     - puts the 32K figure at risk
     - Two halves of 4K buckets with eight ways in the same 64 block RAMs
     - ``runs/model_churn_connections.md`` (32K live, a million inserts, no overflow)
     - planned
   * - 7
     - The refill multiply sat in the one-cycle forwarding loop. Grade 7 cell delays alone
       take 12.4 ns of the 13.3 ns cycle.
     - breaks 75 MHz closure
     - Form ``rate x elapsed`` in MATCH from the youngest stamp, keep add, clamp, compare
       and select in DECIDE
     - ``runs/core_ooc_timing.md`` (core out of context at 100 MHz), then full-device
       timing
     - planned
   * - 8
     - State changed before the FCS was known. A 64-byte RST with a bad FCS closes its
       entry, the host never sees the RST, and the connection stays open untracked.
     - puts session limits and counters at risk
     - Frames up to 128 bytes are described at their end with FCS status. Longer frames
       close only through a close message after a good FCS. A long bad opener ages out
     - ``tests/cases/top_bad_fcs_flags.txt`` (bad SYN, FIN and RST, short and long),
       ``tests/cases/top_rx_clock_loss.txt``
     - planned
   * - 9
     - The 16-entry pending table runs about 12 deep at full rate, and a full table
       stopped ARB, including the second passes that free it.
     - puts line rate at risk and can deadlock
     - 32 entries, and a full table holds only first passes
     - ``tests/cases/top_sdram_stall.txt`` (responses held until the table fills, then
       released)
     - planned
   * - 10
     - A tenant flush ran at host priority and reads up to 32K records, about 1.8 ms of
       SDRAM time against the 65 us that a buffer covers.
     - breaks line rate during a flush
     - Flush as a paced scanner mode at scanner priority
     - ``tests/cases/top_flush_traffic.txt`` (line rate and latency while a flush runs
       under full traffic), ``tests/cases/top_long_flush.txt`` (the flush walk to its end)
     - planned
   * - 11
     - In-order service of random 16-byte reads and writes gives about 63% (250 MB/s),
       not the 70% (280 MB/s) of the budget.
     - puts the SDRAM budget at risk
     - Bank look-ahead and write grouping that keep the order of requests to one slot
     - ``runs/sdram_efficiency.md`` (190 MB/s mix against the timing-checked model)
     - planned
   * - 12
     - The port enables and the VXLAN port cross into the receive and transmit domains but
       were missing from the crossing list.
     - unsafe crossing
     - Listed. The enable is sampled at the SFD, the VXLAN port is passed on only while
       every port is disabled
     - Crossing table of the clocks chapter, ``tests/cases/top_config_change.txt``
     - planned
   * - 13
     - The keyed reboot did not wait for an erase or program, so it could load a
       half-written update.
     - puts the update at risk
     - Reboot refused while the flash is busy
     - ``tests/cases/top_reboot_busy.txt``
     - planned
   * - 14
     - PLL B's input pins are in bank 3 with the SDRAM, which takes 43 of that bank's 48
       pins, not its lower part alone.
     - budget gap
     - Reference over the primary clock network with its jitter in the SDRAM budget, pin
       plan corrected
     - SDRAM timing budget of the budgets chapter, pin and bank plan
     - planned
   * - 15
     - Nothing freed a source whose sessions had all closed, so sources accumulated until
       the source table overflowed under churn.
     - breaks the 8K-source figure
     - The last decrement frees an idle source whose bucket is full, and the scanner's
       walk over the source entries frees the others once their buckets refill. The
       churn run includes both
     - ``runs/model_churn_sources.md``, ``tests/cases/top_source_free.txt``
     - planned
   * - 16
     - The opener rule required FIN clear, and a duplicate SYN with FIN could be read as a
       close, removing a live connection.
     - breaks the decrement invariant
     - An opener is SYN set with ACK and RST clear, whatever FIN is. A duplicate opener is
       treated as established, never as a close, and no opener sends a close message
     - ``tests/cases/top_tcp_flags.txt``
     - planned
   * - 17
     - A receive clock lost mid-frame left a sequence number without a descriptor, or a
       receive reset restarted the sequence counter, so the transmitter waited forever or
       paired later frames with stale verdicts.
     - breaks forwarding on the link
     - One descriptor per sequence number, an aborted descriptor at clock return, the
       transmitter always consumes the verdict, and the sequence counter and descriptor
       FIFO write pointer survive the receive reset
     - ``tests/cases/top_rx_clock_loss.txt``
     - planned
   * - 18
     - A TCP first fragment that ends before the flags had no defined class, and a TCP
       fragment at offset 1 could rewrite the flags at the host.
     - lets a connection open unchecked
     - A first fragment without flags is an opener. A first fragment without both ports
       and a TCP fragment at offset 1 are dropped as tiny fragments
     - ``tests/cases/top_fragments.txt``
     - planned
   * - 19
     - The receive side's kept registers have no reset, while the core's read pointer of
       the descriptor FIFO and the transmitter's buffer state do. After a card reset in
       mid-traffic the core reads stale descriptors between the two pointers and their
       verdicts land on frames of the new round.
     - breaks forwarding after any reset
     - After a core reset the core side reads away every entry between the pointers, and
       the transmit side, reset with the core, discards every frame buffered before its
       reset and resumes at the next frame start
     - ``tests/cases/top_reset_global.txt``
     - planned
   * - 20
     - The ARB rule held first passes while the log ring lacked room, so a denial flood
       that the host cannot drain stops all four ports.
     - breaks line rate
     - ARB never waits for the ring. A record offered to a full ring is dropped and
       counted
     - ``tests/cases/top_log_overflow.txt``
     - planned
   * - 21
     - Second passes held by a full SDRAM request FIFO, while the controller waits for
       room in a response FIFO that only second passes drain, deadlock.
     - deadlock
     - The response FIFO has one place per pending entry, so the controller never waits
     - ``tests/cases/top_sdram_stall.txt``
     - planned
   * - 22
     - A long SYN with FIN was an opener, and its FIN sent a close message after the
       frame, removing the entry that its own first pass had just inserted.
     - breaks admission accounting
     - No opener sends a close message
     - ``tests/cases/top_tcp_flags.txt``
     - planned
   * - 23
     - The ports keep twelve counters each, but the register map gave eight addresses per
       port.
     - interface gap
     - Receive counters at 0x0040 + 8 * port, as the formats chapter gives them, and
       transmit counters at 0x0060 + 4 * port
     - ``tests/cases/top_counters.txt``
     - planned
   * - 24
     - A frame accepted while the descriptor FIFO was full would lose its descriptor or
       stall the parser mid-frame.
     - breaks exactly-one descriptor
     - A frame is accepted at its SFD only with room for two descriptor FIFO entries,
       otherwise dropped and counted
     - ``tests/cases/top_sdram_stall.txt``
     - planned
   * - 25
     - SCAN_GAP up to 8,191 lets a walk with every bucket expiring take 9 s, so ``elapsed``
       wraps at 3.58 s and a bucket refills wrongly.
     - wrong refill at extreme settings
     - SCAN_GAP limited to 3,200 by the host rules. Not enforced in hardware
     - Model walk-length check at SCAN_GAP 3,200 (``runs/scanner_walk.md``)
     - planned
   * - 26
     - A reset of the SDRAM domain alone (PLL B out of lock) leaves the core's pending reads
       unanswered for ever.
     - deadlock
     - PLL B lock is a source of the global reset, and only receive domains reset alone
     - ``tests/cases/top_reset_pll_b.txt``
     - planned
   * - 27
     - A malformed frame of 129 to 193 bytes whose headers claim more bytes than it has is
       described before its end, so fields can come from its FCS.
     - minor
     - None. Its own receiver drops it, and the engine treats it like any packet
     - ``tests/cases/top_parser_cases.txt``
     - planned
   * - 28
     - The refill is truncated to 1/16 token at every update, so a bucket touched often
       runs slow (about 1% at 100 openers a second).
     - minor
     - None. The model uses the same truncation
     - ``tests/cases/top_token_rate.txt``
     - planned

Lesser points of the review are settled in the specification without their own row:
FIN and RST closes count as expired, so admitted minus expired is the live count; a
restarted pass sends no second verdict; and the reset of every clock domain alone is
specified in the clocks chapter.
