Design review
=============

The architecture was reviewed before design work, from the requirements and the plan
alone: concrete cases were worked through the plan and its budgets recomputed. Every fault below has a failing case, and the plan was
fixed before any RTL. Rows 15 to 18 settle cases found on a second reading of the fixed
plan, and rows 19 onwards came up while the specification and the units were written.

Test cases are named by their file in ``tests/cases/`` and runs by their record in
``runs/``. The status is that of the last run of each named case or run. A case listed in
``tests/known_misses.txt`` fails on the design as it stands, and the status says so. Every
other named case passed in the last run of its testbench. "Planned" means that no test or
run exists yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 11 24 21 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 1
     - Forwarding reached two operations back, but a read misses the writes of the four
       operations ahead of it. Openers of one tenant issued three cycles apart (ports 0
       and 3, with 1 and 2 in between) at the last session are both admitted, and a
       second insert can take the same way.
     - breaks one-step admission and the count invariant
     - Two write-behind registers and a forward into DECIDE, distance four, derived from
       the eight-stage list
     - Murphi pipeline model at every spacing of three operations and its variants without
       the forwards (``runs/proto_models.md``), ``proto_spacing*`` cases on the core RTL,
       ``model_core_race`` (spacings 1 to 5), ``top_opener_spacing``
     - passes on 0a46887: ``proto_spacing1_no_decide_forward``,
       ``proto_spacing3_last_session``, ``proto_spacing3_no_write_behind``,
       ``proto_spacing4_one_write_behind`` and ``model_core_race`` in ``make -C tb/core
       test``, ``top_opener_spacing`` in ``make -C tb/top test``. The model and its
       variants as expected in ``runs/proto_models.md`` (c213b55)
   * - 2
     - An age refresh marked the slot's other pending reads stale. One UDP flow at 64 bytes
       both ways on a link restarts its own reads, latency passes 4 us, the pending table
       fills and ARB stops all ports.
     - breaks line rate and the latency limit
     - Only an insert, a free or a new key marks reads stale. The expiry commit rechecks
       the age
     - ``runs/core_rate.md`` link run (1.0000 reads a frame, no restart, 2,067 ns against
       2,299 ns), ``top_udp_both_ways``, ``runs/top_rate.md`` (100 ms of 64-byte frames
       on four ports, worst added latency 2,704 ns)
     - passes: the link run of ``runs/core_rate.md`` (edf94af) and its 1 ms version in
       ``make -C tb/core test`` on 0a46887, ``top_udp_both_ways`` on 0a46887,
       ``runs/top_rate.md`` (67dd1a6)
   * - 3
     - A failed verify ran admission without matching again, and only one match was
       verified. Two datagrams of a new UDP flow that falsely matches entry E both fail
       against E and both admit, so the flow holds two entries.
     - breaks exactly-one admission and the decrement invariant
     - Verify every matching slot, match again after a failed verify and verify any new
       match before admitting
     - ``top_signature_collision``, ``model_core_collide``, ``proto_insert_clears_mask``
     - passes on 0a46887: ``top_signature_collision``, ``model_core_collide``,
       ``proto_insert_clears_mask``
   * - 4
     - Verdicts returned through a FIFO, so a first-pass TCP verdict overtook an earlier
       frame's second-pass UDP verdict. A denied opener is forwarded and the established
       ACK behind it dropped.
     - breaks in-order forwarding and the no-drop rule
     - Verdict store of 128 entries per direction, indexed by sequence number
     - ``top_verdict_order``, ``port_verdict_order``
     - passes on 0a46887: ``top_verdict_order``, ``port_verdict_order``
   * - 5
     - Sources were untagged hashed slots. At 8K sources 63% share a slot, and a source
       with no sessions is denied because its neighbour is at the limit.
     - breaks the source count invariant and the 8K-source figure
     - Exact source table with quotient tags in two-choice sets, freed only at zero
       sessions with a full bucket
     - ``runs/model_churn_sources.md`` (no overflow in 1,000,077 source inserts),
       ``runs/model_source_sharing.md`` (no shared entry), ``top_source_limit``
     - passes: ``runs/model_churn_sources.md`` and ``runs/model_source_sharing.md``
       (77bbbb0), ``top_source_limit`` on 0a46887
   * - 6
     - Four-way buckets overflowed under churn at 32K entries, about 1 insert in 900,
       denying openers within every limit.
     - puts the 32K figure at risk
     - Two halves of 4K buckets with eight ways in the same 64 block RAMs
     - ``runs/model_churn_connections.md`` (no table-full denial in 1,000,192 inserts at
       32,768 live)
     - passes: ``runs/model_churn_connections.md`` (77bbbb0)
   * - 7
     - The refill multiply sat in the one-cycle forwarding loop. Grade 7 cell delays alone
       take 12.4 ns of the 13.3 ns cycle.
     - breaks 75 MHz closure
     - Form ``rate x elapsed`` in MATCH from the youngest stamp, keep add, clamp, compare
       and select in DECIDE
     - ``runs/ooc_core.md`` (eleven out-of-context runs), ``runs/pnr_full.md`` (full
       device, committed seed)
     - 75 MHz met in the full device on all four seeds of the release run of aaa7967,
       82.64 to 90.03 MHz (``runs/release.md``), with the core on the two-cycle slot. Out
       of context the core reached 110.04 and 106.66 MHz on seeds 1 and 2 against 100 MHz
       (``runs/ooc_core.md``, 65652fd), and with the service quota 100.42 and 101.84 MHz
       (2941ad8); the quota design meets 75 MHz on the full device on all four seeds of
       07a33cf (``runs/pnr_full.md``)
   * - 8
     - State changed before the FCS was known. A 64-byte RST with a bad FCS closes its
       entry, the host never sees the RST, and the connection stays open untracked.
     - puts session limits and counters at risk
     - Frames up to 128 bytes are described at their end with FCS status. Longer frames
       close only through a close message after a good FCS. A long bad opener ages out
     - ``top_bad_fcs_flags``, ``parser_fcs_close``, ``top_rx_clock_loss``
     - passes on 0a46887: ``top_bad_fcs_flags``, ``parser_fcs_close``,
       ``top_rx_clock_loss``
   * - 9
     - The 16-entry pending table runs about 12 deep at full rate, and a full table
       stopped ARB, including the second passes that free it.
     - puts line rate at risk and can deadlock
     - 32 entries, and a full table holds only first passes
     - ``top_sdram_stall``, ``model_core_stall``, ``runs/top_rate.md`` (no frame refused
       at its start in three long runs at line rate)
     - passes: ``top_sdram_stall`` and ``model_core_stall`` on 0a46887,
       ``runs/top_rate.md`` (67dd1a6)
   * - 10
     - A tenant flush ran at host priority and reads up to 32K records, about 1.8 ms of
       SDRAM time against the 33 us of line rate that a 4 KB buffer covers.
     - breaks line rate during a flush
     - Flush as a paced scanner mode at scanner priority
     - ``top_flush_traffic``, ``top_long_flush`` (outside CI), ``runs/core_rate.md``
       mixed run, ``model_core_expiry``
     - passes: ``top_flush_traffic``, ``model_core_expiry`` and the 10 ms mixed rate run
       of ``make -C tb/core test`` on 0a46887, the 60 ms mixed run of
       ``runs/core_rate.md`` (edf94af), and ``top_long_flush`` (outside CI) on 0a46887
   * - 11
     - In-order service of random 16-byte reads and writes gives about 63% (250 MB/s),
       not the 70% (280 MB/s) of the budget.
     - puts the SDRAM budget at risk
     - An eight-entry window shared by all banks that opens the next bank during a burst
       and groups writes, keeping the order of a write and any other request to one slot
     - ``runs/sdram_efficiency.md`` (89.73% to 89.80% on three seeds, 62.0% with the
       window cut to two entries)
     - passes: ``runs/io_fix.md`` (b2d5eec), 88.50% to 88.54% on three seeds and 58.5%
       with the two-entry window, and ``make -C tb/sdram test`` on 0a46887.
       ``runs/sdram_efficiency.md`` holds the figures of the earlier controller
   * - 12
     - The port enables and the VXLAN port cross into the receive and transmit domains but
       were missing from the crossing list.
     - unsafe crossing
     - Listed. The enable is sampled at the SFD, the VXLAN port is passed on only while
       every port is disabled
     - Crossing table of the clocks chapter, ``top_config_change``, ``host_port_config``
     - passes: ``make crossings`` on the routed run of 67dd1a6 (``runs/crossings.md``),
       ``make crossings-test`` on 0a46887, ``top_config_change`` and
       ``host_port_config`` on 0a46887
   * - 13
     - The keyed reboot did not wait for an erase or program, so it could load a
       half-written update.
     - puts the update at risk
     - Reboot refused while the flash is busy
     - Flash testbench ``reboot`` and ``reset_mid_erase`` (``tb/flash``),
       ``top_reboot_busy``
     - passes on 0a46887: ``reboot`` and ``reset_mid_erase`` in ``make -C tb/flash
       test``, ``top_reboot_busy``
   * - 14
     - PLL B's input pins are in bank 3 with the SDRAM, which takes 43 of that bank's 48
       pins, not its lower part alone.
     - budget gap
     - Reference over the primary clock network with its jitter in the SDRAM budget, pin
       plan corrected
     - SDRAM timing budget of the budgets chapter, pin and bank plan checked against the
       package data by ``make pins``
     - passes on assumed figures: ``make pins`` (09c33c8), and the SDRAM budgets of the
       budgets chapter, which carry the PLL B jitter as assumed, with the enable fix of
       b2d5eec (``runs/io_fix.md``) and the routed pin paths of seed 1 of the release of
       aaa7967 (``runs/io_budgets.md``); the board figures stay assumed (known issue 3 of
       the README)
   * - 15
     - Nothing freed a source whose sessions had all closed, so sources accumulated until
       the source table overflowed under churn.
     - breaks the 8K-source figure
     - The last decrement frees an idle source whose bucket is full, and the scanner's
       walk over the source entries frees the others once their buckets refill
     - ``runs/model_churn_sources.md`` (one overflow in 3,000,159 inserts with the walk
       alone, none with both), model unit tests ``source_walk_frees_idle_sources`` and
       ``source_freed_by_decrement_option``, core case ``model_core_source_free`` (free at
       the last close, delete, flush and expiry, openers 1 to 5 cycles behind),
       ``top_source_free``
     - passes: ``runs/model_churn_sources.md`` (77bbbb0),
       ``source_walk_frees_idle_sources`` and ``source_freed_by_decrement_option`` in
       ``make -C model test``, ``model_core_source_free`` and ``top_source_free`` on
       0a46887
   * - 16
     - The opener rule required FIN clear, and a duplicate SYN with FIN could be read as a
       close, removing a live connection.
     - breaks the decrement invariant
     - An opener is SYN set with ACK and RST clear, whatever FIN is. A duplicate opener is
       treated as established, never as a close, and no opener sends a close message
     - ``top_tcp_flags``, ``model_core_basic``, ``proto_close_before_duplicate_syn``,
       model unit test ``duplicate_opener_is_established``
     - passes on 0a46887: ``top_tcp_flags``, ``model_core_basic``,
       ``proto_close_before_duplicate_syn``, ``duplicate_opener_is_established`` in
       ``make -C model test``
   * - 17
     - A receive clock lost mid-frame left a sequence number without a descriptor, or a
       receive reset restarted the sequence counter, so the transmitter waited forever or
       paired later frames with stale verdicts.
     - breaks forwarding on the link
     - One descriptor per sequence number, an aborted frame described as untracked at
       clock return, the transmitter always consumes the verdict, and the sequence counter
       and descriptor FIFO write pointer survive the receive reset
     - ``top_rx_clock_loss``, ``port_lost_clock``, ``port_rx_reset``,
       ``parser_abort_reset``
     - passes on 0a46887: ``top_rx_clock_loss``, ``port_lost_clock``, ``port_rx_reset``,
       ``parser_abort_reset``
   * - 18
     - A TCP first fragment that ends before the flags had no defined class, and a TCP
       fragment at offset 1 could rewrite the flags at the host.
     - lets a connection open unchecked
     - A first fragment without flags is an opener. A first fragment without both ports
       and a TCP fragment at offset 1 are dropped as tiny fragments
     - ``top_fragments``, ``parser_fragments``, model unit test
       ``first_fragment_without_flags_opens``
     - passes on 0a46887: ``top_fragments``, ``parser_fragments``,
       ``first_fragment_without_flags_opens`` in ``make -C model test``
   * - 19
     - The receive side's kept registers have no reset, while the core's read pointer of
       the descriptor FIFO and the transmitter's buffer state do. After a card reset in
       mid-traffic the core reads stale descriptors between the two pointers and their
       verdicts land on frames of the new round.
     - breaks forwarding after any reset
     - After a core reset the core side reads away every entry between the pointers, and
       the transmit side, reset with the core, discards every frame buffered before its
       reset and resumes at the next frame start
     - ``top_reset_global``, ``port_global_reset``, ``port_core_reset``
     - passes on 0a46887: ``top_reset_global``, ``port_global_reset``,
       ``port_core_reset``
   * - 20
     - The ARB rule held first passes while the log ring lacked room, so a denial flood
       that the host cannot drain stops all four ports.
     - breaks line rate
     - ARB never waits for the ring. A record offered to a full ring is dropped and
       counted
     - ``top_log_overflow``, ``model_core_log_full``, ``host_log_ring``
     - passes on 0a46887: ``top_log_overflow``, ``model_core_log_full``,
       ``host_log_ring``
   * - 21
     - Second passes held by a full SDRAM request FIFO, while the controller waits for
       room in a response FIFO that only second passes drain, deadlock.
     - deadlock
     - The core takes every response on arrival into a 32-place queue, one place per
       pending entry, so the controller's 16-place response FIFO always drains
     - ``top_sdram_stall``, ``model_core_stall``, controller testbench (``tb/sdram``)
     - passes on 0a46887: ``top_sdram_stall``, ``model_core_stall``, ``make -C tb/sdram
       test``
   * - 22
     - A long SYN with FIN was an opener, and its FIN sent a close message after the
       frame, removing the entry that its own first pass had just inserted.
     - breaks admission accounting
     - No opener sends a close message
     - ``parser_fcs_close``, ``top_tcp_flags``
     - passes on 0a46887: ``parser_fcs_close``, ``top_tcp_flags``
   * - 23
     - The ports keep twelve counters each, but the register map gave eight addresses per
       port.
     - interface gap
     - Receive counters at 0x0040 + 8 * port and transmit counters at 0x0060 + 4 * port
     - ``top_counters``, ``host_status``
     - passes on 0a46887: ``top_counters``, ``host_status``
   * - 24
     - A frame accepted while the descriptor FIFO was full would lose its descriptor or
       stall the parser mid-frame.
     - breaks exactly-one descriptor
     - A frame is accepted at its SFD only with room for three descriptor FIFO entries
       (descriptor, close message, aborted descriptor), otherwise dropped and counted
     - ``top_sdram_stall``
     - passes on 0a46887: ``top_sdram_stall``
   * - 25
     - SCAN_GAP up to 8,191 slots lets a walk with every bucket expiring take 18 s, so
       ``elapsed`` wraps at 3.58 s and a bucket refills wrongly.
     - wrong refill at extreme settings
     - The host unit clamps every SCAN_GAP write to 32 to 1,600 slots and reads back the
       value in force, and the core takes SCAN_GAP only from the host unit's global
       writes. The longest walk takes ``82,944 x (SCAN_GAP + 1) + 16,384 x 8`` slots, so
       the highest safe gap is 1,615, not the 1,618 first derived from SCAN_GAP slots a
       step
     - ``longest_walk_within_elapsed_range`` (the walk run through the model's scanner on
       a full table at 1,600 and at 1,700), ``model_core_scan_spacing`` (the step spacing
       that the walk counts, on the core), ``host_scan_gap_clamp`` (writes of 0, 31, 32,
       1,600, 1,601 and 8,191 read back 32, 32, 32, 1,600, 1,600, 1,600)
     - passes on d7ea64b: ``longest_walk_within_elapsed_range`` in ``make -C model
       test`` (132,924,416 slots at 1,600 against 2^27, 141,218,816 at 1,700 with the
       refill cut short), ``model_core_scan_spacing`` in ``make -C tb/core test`` and
       ``host_scan_gap_clamp`` in ``make -C tb/host test``. The walk runs without traffic
   * - 26
     - A reset of the SDRAM domain alone (PLL B out of lock) leaves the core's pending reads
       unanswered for ever.
     - deadlock
     - PLL B lock is a source of the global reset, and only receive domains reset alone
     - ``top_reset_pll_b``
     - passes on 0a46887: ``top_reset_pll_b``
   * - 27
     - A malformed frame of 129 to 193 bytes whose headers claim more bytes than it has is
       described before its end, so fields can come from its FCS.
     - minor
     - None. Its own receiver drops it, and the engine treats it like any packet
     - ``parser_edges`` (total length past the frame), ``top_parser_cases``
     - passes on 0a46887: ``parser_edges``, ``top_parser_cases``
   * - 28
     - The refill is truncated to 1/16 token at every update, so a bucket touched often
       runs slow (about 1% at 100 openers a second).
     - minor
     - None. The model uses the same truncation
     - ``top_token_rate``
     - passes on 0a46887: ``top_token_rate``
   * - 29
     - A control-domain reset during an erase stops the controller but not the flash. A
       controller that left reset idle would accept a reboot while the erase still runs.
     - puts the update at risk
     - The controller leaves reset busy and polls the flash until write-in-progress
       clears, so a reboot in the first cycle after the reset is refused
     - Flash testbench ``reset_mid_erase`` (``tb/flash``)
     - passes on 0a46887: ``reset_mid_erase`` in ``make -C tb/flash test``

Lesser points of the review are settled in the specification without their own row:
FIN and RST closes count as expired, so admitted minus expired is the live count; a
restarted pass sends no second verdict; and the reset of every clock domain alone is
specified in the clocks chapter.

Review of the issue-slot change
-------------------------------

After the first routed runs the core moved to an issue slot of two cycles with registered
block RAM outputs, and the device got a floorplan. The changed architecture was reviewed
in the same way, from the requirements and the whole plan. Rows 30, 31 and 33 are rules
that the specification already stated for one operation a cycle and that the new stage
timing must keep. Row 32 was settled by row 17, but the plan text had not followed.

The statuses below are those of the slot core (25f751d and later), with positions in
slots. The core cases were first written and seen to fail on copies of the earlier core,
which issued one operation a cycle with the same stage timing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 11 24 21 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 30
     - DECIDE took only the numbers from the forward. Source P has no entry and a source
       session limit of 1, and SYNs from P on ports 0 and 2 issue in adjacent slots. Both
       find no entry in MATCH, both pass the limit and each inserts its own entry, so P
       holds two entries at one session each, and two closes take one of them to -1. A
       lazy eviction of a zero-count source entry meets the same gap.
     - breaks one-step admission and the count invariant
     - The forward into DECIDE carries the whole decision of the operation ahead: the
       bucket word, way and signature, the source set, quotient and way, the tenant
       state. Equal keys take that entry as the match, different keys withdraw the
       written way from the matches and free ways
     - Murphi pipeline model on the slot with two openers of one new source and of one
       new connection in adjacent slots, and its variant without the entry identity
       (``runs/proto_models.md``), ``model_core_new_key`` (spacings 1 to 5, and openers
       behind the walk's free of an idle source, another source taking the freed way),
       top-level openers of one tenant and one new source at spacings 1 to 5 slots
     - passes on the slot core: ``model_core_new_key``, ``proto_duplicate_syn_adjacent``
       (fails on a core copy without the entry identity in the DECIDE forward),
       ``top_race_last_unit`` (spacings 1 to 5 reached), and the pipeline model with its
       variant ``pipeline_forward_numbers`` failing (``runs/proto_models.md``)
   * - 31
     - The stale check at issue came before the mark it depends on. An expiry commit of X
       issues in slot u and the second pass of a FIN for X in slot u + 1. The commit
       frees X at WRITE in slot u + 7, after the FIN issued, so the FIN closes X again
       and the tenant and source counts go to -1. If an insert takes the freed way in
       between, the FIN closes the new connection with the old tenant.
     - breaks exactly-once decrement and the count invariant
     - Stale decided in cycle B of DECIDE from the pending stale bit and a compare with
       the slot that the operation in WRITE frees or gives a new key. A stale pass writes
       nothing and restarts, and a commit frees only a live entry
     - Murphi pipeline model with a commit followed by a FIN and by an insert on the
       freed way at every spacing, and its variant without the compare,
       ``model_core_commit_close`` (FIN 1 to 5 slots behind the commit, and a new
       connection in the freed way 1 to 5 slots behind it with the FIN later), top-level
       expiry of an idle connection meeting its FIN and a new opener
     - passes on the slot core: ``model_core_commit_close``, ``proto_commit_then_fin``,
       ``proto_commit_insert_fin`` (each fails on a core copy without the stale compare it
       guards), ``top_flush_fin_race``, ``top_long_expiry_fin_race`` (outside CI), and the
       pipeline model with ``pipeline_stale_no_compare`` and ``pipeline_stale_at_issue``
       failing
   * - 32
     - A lost receive clock reset the descriptor FIFO write pointer and the sequence
       counter. With the FIFO empty at pointer 13, the reset to 0 makes the core read 19
       old descriptors, whose verdicts land on later frames that reuse the sequence
       numbers, and a denied opener can be forwarded.
     - breaks the no-drop rule and admission
     - As in row 17: both FIFO write pointers and the sequence counter survive the
       receive-domain reset, one descriptor per sequence number, an aborted frame's as
       untracked
     - ``port_lost_clock``, ``port_rx_reset``, ``top_rx_clock_loss``, top-level clock
       loss with the descriptor FIFO empty and partly full, the next 256 frames against
       the scoreboard
     - all four pass on the slot core, ``top_rx_clock_loss_fifo`` with 8 descriptors
       waiting at the stop
   * - 33
     - A host map write reaches memory seven slots after issue, but the map is read in
       MAP, one slot after issue. An opener of the newly mapped VNI issued three slots
       after the write misses the map and goes untracked, while the model admits it.
     - model and RTL disagree under host writes
     - ARB issues nothing in the seven slots after a host write. The map write lands at
       the end of cycle A of slot h + 7, and an operation issued in slot s reads the map
       at the end of cycle A of slot s + 1, so s = h + 7 is the first to see it. The
       seventh slot covers SCAN_GAP and AGE_DIVIDER, which ARB reads itself
     - Top-level map writes under traffic with openers of the new VNI right behind each
       write
     - ``top_map_write_openers`` passes on the slot core, and fails with the hold removed
   * - 34
     - The block RAM budget did not close. The plan's rows summed to 180 to 184 against
       about 170, named savings that its table did not contain, and left no room for the
       service quota (2,048 pairs of count and quota need at least four block RAMs).
     - puts placement and the later change at risk
     - Memories rebuilt from the landed figures: packet buffers of 4 KB at two block
       RAMs a direction, the peer part of the source hash back in logic, 162 block RAMs
       in all and at most 170 with the service quota
     - Full-device runs on four seeds with the block RAM count reported (``make
       pnr-seeds``, ``runs/pnr_full.md``), the service quota's own review
     - 162 block RAMs in the release run of aaa7967 and 169 in that of release 1.1
       (c503569), each routed on all four seeds with every clock met (``runs/release.md``)

Review of the service quota
---------------------------

Before any work on the service quota, the requirements and the whole plan, with the
landed core and formats chapters, were read again against cases worked through the change: openers, closes, expiry, duplicates, false matches, second
passes that admit, openers of one pair at spacings 1 to 5, pairs removed, moved and reused
under traffic, flush, delete and host-exempt openers. Three faults did not come through,
rows 35 to 37. Rows 38 to 41 are the lesser points of the same reading, fixed in the plan
before the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 11 24 21 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 35
     - The service map (6 block RAMs), the pair hash and the compares were put in the
       lookup unit and only the quotas and counts (4) in admission. Counted with the
       level it serves, admission grows from 73 to 83 block RAMs, 13.7% against a tenth.
       An exact map with a 16-bit quota and count for each pair needs at least 9.
     - breaks the growth limit of the requirements
     - Everything the quota adds is counted in admission and host. The map is five
       one-way tables (5 block RAMs, 80% full, placed by augmenting paths), the counts
       take 2, and each pair names one of 32 quota values through its map entry: 7 block
       RAMs, 9.6%. The arithmetic is in the formats chapter
     - Per-unit synthesis of release 1.0 and 1.1 with the map, hash and compares in the
       admission hierarchy (``make unit-sizes``, in ``make test``), the placement run on
       random and structured key sets (``runs/model_service_place.md``)
     - admission charged 488 of 907 LUTs, 7 of 7 block RAMs, no multiplier, host none
       (07a33cf, ``runs/unit_sizes.md``); placement 0 failures in 11,340,320 adds
       (``runs/pair_hash.md``)
   * - 36
     - After a failed update the device boots the golden image, release 1.0, which
       returns the same ID. The host writes map entries and quotas with operations that
       1.0 does not define, no quota is enforced, and the host believes it is.
     - puts the policy and the fallback at risk
     - FEATURES register, reading 0 on release 1.0; the host reads it after every reboot
       before any service operation (interface chapter)
     - Top-level host sequence against the release 1.0 build and the 1.1 build, refusing
       service operations on 1.0
     - ``top_service_features`` and ``top_service_no_pairs`` pass on both builds
   * - 37
     - The pair index was to go into the denial record, but the release 1.0 record is
       full at 128 bits. Eleven more bits make 139 and move the ring's pop register, a
       change to a 1.0 register.
     - breaks the 128-bit record and register compatibility
     - The 1.0 layout with reason 9. The host finds the pair from tenant, protocol,
       receive port and the destination port on that side
     - Model cases comparing service denial records bit for bit in the 1.0 layout, and a
       ring drain of four words at the 1.0 addresses
     - the model's unit tests of the service level, ``top_service_denial_record``
       (LOG_RECORD0 to LOG_RECORD3) pass
   * - 38
     - The session memory is read in MATCH, two slots after the other tables, so the
       forward of the other tables does not cover it.
     - breaks one-step admission at the last quota unit
     - Its own forward in DECIDE from WRITE and write-behind register 1, keyed by pair
       index (core chapter, read-to-write distance two slots)
     - Murphi pipeline model with openers of one pair at every spacing and its variant
       without the pair forward, the collision build of the core testbench, top-level
       openers of one pair at spacings 1 to 3
     - pipeline model passes with ``pipeline_no_pair_forward``, ``pipeline_pair_write_only``,
       ``pipeline_pair_behind_only`` and ``pipeline_decrement_by_map`` failing
       (doc/protocol_models.rst); ``proto_service_*``, ``model_core_service_spacing`` and
       ``model_core_service_decrement`` pass, in the collision build too (45 session words
       read at the edge of their write); ``top_service_race_last_unit`` passes
   * - 39
     - The key with the destination address was counted as 59 bits; it is 60.
     - arithmetic slip, no design effect
     - The key without the address (28 bits) is the one used; the 60-bit figure is in
       the formats chapter's arithmetic
     - none needed
     - closed
   * - 40
     - The reset sweep ran 1,024 cycles, but the session words are 2,048.
     - counts left from before a reset
     - The two session block RAMs are 1,024 words deep each and both are written at every
       sweep address
     - Top-level reset in mid-traffic with pairs at high indices, their counts zero
       after it
     - ``top_service_reset`` and ``model_core_service_quota`` pass, and fail with the
       sweep writing 1 into the session words (tb/top/README.md)
   * - 41
     - A keyed pair hash needs seed writes with the ports disabled, like the source hash.
     - adds host steps and logic
     - A fixed hash, since only the host adds pairs. Its masks are chosen so that ranges
       of tenants times ranges of ports place
     - Placement run on structured key sets
     - the first masks failed it (36,424 adds without a place); the drawn masks place
       every set (``runs/pair_hash.md``)

Review of the closure headroom change
-------------------------------------

Release 1.1 met every clock with little to spare, and the closure headroom change adds a
descriptor head for each direction at ARB, picks the signature words beside their block
RAMs and shortens the transmit clock's worst path, with no change of function. Before the
change, the requirements, the plan and the landed ARB, descriptor FIFO, signature table and
transmit side were read against worked cases: descriptor streams, round robin,
back-to-back openers, second passes and restarts, core and receive resets, lost receive
clocks, port disables, FIFO edges, and the latency, rate and growth budgets. Rows 42 to
45 did not come through. The lesser points went into the specification: the head's two
cycles are in the latency table (budgets chapter), the pick by depth stays outside the
halves' placement regions, and host service writes racing openers are cut to three
operations in the pipeline model (protocol models chapter).

.. list-table::
   :header-rows: 1
   :widths: 4 30 11 24 21 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 42
     - The core testbench pushes a frame in cycle A of the slot it must issue in. With a
       head the frame issues a slot later, so the after-free cases issue late, spacing 1
       after a free cannot be produced, and a burst placed after several ports were read
       ahead issues in another port order. The cases of rows 1, 30 and 31 fail or lose
       their spacing.
     - model and RTL disagree, coverage of rows 1, 30 and 31 lost
     - The bench takes the round-robin position from the issue trace, pushes each frame a
       slot ahead, and makes spacing 1 after a free by pushing in the cycle in which the
       freeing operation's SDRAM reply is presented
     - The race, new-key, commit-close and source-free cases at spacings 1 to 5, each
       still failing on its copy of the core with the rule taken out
     - passes on 30dc64e: every case of ``make tb-core`` (43 of 43) and the collision
       build (40 of 40) on the heads, each case checking its spacing from the issue trace;
       ``make -C tb/core rules`` catches all six copies with a rule taken out
       (``runs/mutants.md``)
   * - 43
     - Two descriptors a direction cost a 143-bit two-to-one mux each (about 570 LUTs) or
       an eight-input pick (about 290 to 430), against the 419 LUTs left of admission's
       tenth after the quota, since the growth check charges every LUT outside admission
       and host to admission.
     - budget gap on a release bar
     - One word a direction, loaded through its clock enable only, and ARB's four-input
       pick unchanged. A direction issues at most every other slot, 18.75 million a
       second against 1.488 million frames
     - ``make unit-sizes`` on the change before its first full-device run, the charge
       recorded
     - admission charged 522 of 907 LUTs (own 493, other units 29) and 7 of 7 block RAMs
       on ce3c72b, against 488 on release 1.1 (``runs/unit_sizes.md``)
   * - 44
     - A head refilled as soon as the reset tree released would take descriptors during the
       1,024-cycle table sweep and, at the top level, a descriptor written about 1 us
       after a global reset while the core is not ready until about 100 us.
     - breaks the rule that the core takes no descriptor before it is ready
     - Heads refill only while the core is ready and the FIFO is flushed, and their valid
       bits and read requests are on ARB's reset branch (core chapter)
     - The core reset case unchanged, the four-state run checking the descriptor read
       after reset, a top-level global reset that cuts a frame
     - ``top_reset_heads_full``, ``top_reset_cut_frame``, ``top_rx_clock_loss_head`` and
       ``top_port_disable_head`` pass on ce3c72b, and ``top_reset_cut_frame`` fails on a
       copy whose heads refill before ready (tb/top/README.md); the four-state run checks the heads and the
       descriptor reads from the first core edge after reset (tb/fourstate/README.md)
   * - 45
     - Congestion was judged by the route times of two release runs beside different
       loads, and the old congestion placed on the signature words where the overuse was
       on the source words and the peer hash. Overuse per iteration and a congestion map
       were asked of router1, which reports neither.
     - a check that cannot run, a claim without a run
     - Before and after are ``make pnr-seeds`` on release 1.1 and on the change, back to
       back on one otherwise idle machine, with router1's own figures (route time, arcs
       remaining per batch). An overuse map comes only from a router2 run on the same
       placement, named as a diagnostic
     - Both seed sets in the full-device record
     - c503569 (core 78.47 and transmit 133.82 MHz on seed 4) and ce3c72b (every clock
       10% above its target on all four seeds) back to back on an idle machine, twice in
       opposite orders, with router1's figures: iterations 5 to 11% fewer on every seed,
       route time over four seeds 14% and 29% less, each run's route time moving up to
       about 20% with the machine; a router2 diagnostic of the baseline locates 74% of the
       overuse in the source band (``runs/pnr_full.md``)

Review of the scanner at its limits
-----------------------------------

Before release 1.3, the requirements, the whole plan, the landed core and interface
chapters, the scanner record of release 1.2 and the core RTL, where a rule needed
checking, were read against worked cases at limits, on errors and at mode changes. The
plan under review lowered the SCAN_GAP ceiling to fit a bound on each step's wait. Rows 46
to 49 did not come through, and the plan now puts the scanner on a schedule. Row 50 came
up while the longest wait was derived from ARB's rules. The lesser points went into the
specification: the Room rule and a full pending table hold due steps too, so the scanner
run forces both; a backlog of 32 returned reads takes 32 slots before any read is issued
again; the single-step waits of release 1.2 are 21, 38 and 19 slots; ``elapsed`` is formed
in SELECT and its product in MATCH; and the interface chapter states what SCAN_GAP and
AGE_DIVIDER read back while a held second flush keeps STATUS bit 6 set.

.. list-table::
   :header-rows: 1
   :widths: 4 30 11 24 21 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 46
     - A source seed write holds ARB for 7 + 290 slots, and host operations went ahead of
       the scanner. A host that writes the seed again as soon as STATUS clears lands
       inside the rebuild, issues first when it ends and holds the due step again, for as
       long as it repeats. One seed write ahead of every step already puts the longest
       walk at SCAN_GAP 1,500 at 149,264,384 slots, 11% past 2^27.
     - a tenant refilled from a wrapped ``elapsed``, the scanner starved by the host
     - The scanner is on a schedule, so a wait does not move the steps behind it, and a
       due step goes ahead of host operations, so a seed write can hold it once, 298
       empty slots at most (core chapter)
     - A core case that repeats a seed write ahead of due steps, with each step's due
       slot checked against the schedule and its wait against W
     - passes on f834056: ``model_core_seed_repeat``, each seed write holding exactly one
       step and the walk exactly 25,600 x 41 slots; fails on a core with host operations
       ahead of a due step (``tb/core/README.md``)
   * - 47
     - The probe is redone for every second pass of the walked set that returns in its
       window, a refresh included, and the rules let the 32 pending entries re-read up to
       16 slots each after failed verifies, so the chain of redos had no bound.
     - the wait of a source step not bounded by the rules
     - The walk bound no longer multiplies a step's wait by 82,944. An overdue step's
       probe goes ahead of returned reads and nothing issues in its window, so the probe
       is redone at most once after the step is overdue. The redo itself is kept, and
       ``model_core_probe`` still fails on a core without it. A source step waits at most
       306 slots (core chapter)
     - A core case with the walked source set's reads returning through the probe
       window, its wait against W
     - passes on f834056: ``model_core_probe_window``; fails on a core without the overdue
       rule, and ``model_core_probe`` fails on a core without the redo
       (``tb/core/README.md``)
   * - 48
     - A state write stored the stamp that the host gave, and the host cannot read the
       tick count. A tenant written empty with stamp 0 two seconds after reset got 9,200
       ticks of refill at its next opener, its whole burst instead of one token, and a
       stamp a little ahead of the tick read as a wrap.
     - wrong refill after a state write
     - The core stores ``stamp = now`` on a state write and ignores the argument's stamp
       bits (interface and formats chapters)
     - A core case writing a tenant's state at a late tick with stamp 0 and with a stamp
       ahead of the tick, the next opener's tokens against the model
     - passes on f834056: ``model_core_state_stamp`` and the model's
       ``state_write_stamps_its_own_tick``; both fail on the argument's stamp
       (``tb/core/README.md``, ``model/README.md``)
   * - 49
     - Two stores ``L`` slots apart give ``floor(L / 8,192)`` ticks or one more, so a
       walk of ``2^27 - 7,728`` slots can wrap a bucket stored in the last slot of a tick
       to ``elapsed = 0``.
     - a bound one tick too wide
     - Walks must fit ``2^27 - 2^13`` slots (16,383 ticks). The longest walk at 1,600 is
       at most 132,793,709 slots with every wait counted (core chapter)
     - The model's longest walk at the worst tick phase with every step held W slots,
       and the same walk failing under the rule of release 1.2
     - passes on f834056: ``longest_walk_held_on_schedule``, 132,793,709 slots and 16,211
       ticks with the refill unwrapped; ``longest_walk_held_breaks_release_1_2_rule``,
       163,067,904 slots on the old rule (``model/README.md``)
   * - 50
     - With all 32 pending entries busy, an overdue bucket step waits until one frees,
       and 32 lookups can each run a chain of up to 17 SDRAM reads (a stale read, one
       restart, 16 candidate slots) first: about 1,628 slots if the controller serves the
       entries in turn and about 1,835 without that assumption, above the 1,585 that the
       walk bound allows.
     - the wait of a bucket step not bounded within the walk
     - Descriptors and host deletes take a pending entry only while at least two are
       free, so the last one is the scanner's. A full table then always waits for a
       scanner tag read, whose commit frees its entry, and a bucket step waits at most
       365 slots (core chapter). ``model_core_stall`` expects 31 entries in use at most
     - The scanner run at the floor, forcing a full pending table and a full SDRAM
       request FIFO while steps are due, each step's due slot against the schedule and
       each wait against W
     - passes on 8d9e83f: with the table held full a bucket step waited 48 slots, with the
       request FIFO full 101 and 109, every wait within W (``runs/scan_gap.md``); the run
       failed on f834056 on frames that its own hold backed up; ``model_core_stall``
       fails on a core without the reserved entry

Review of the ports at a global reset
-------------------------------------

After release 1.3's first layout, the port RTL was read against the clocks chapter's
reset rules, and runs from random power-up values in Verilator and of a generic netlist in
Icarus found three faults. Each mend went into the device and was laid out again.

.. list-table::
   :header-rows: 1
   :widths: 4 30 11 24 21 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 51
     - The global reset asserts asynchronously to the receive clocks and ``clk_tx``,
       which keep running, and the events that step the kept counts of a direction come
       from registers that the reset sets. A reset on such an edge can resolve a count
       bit by bit or step one count and not another, and nothing brought them together
       again. A direction then refused every frame (sequence count 64 ahead of the
       released count) or applied every verdict to another frame (described count one
       ahead), until the FPGA was configured again.
     - a link that forwards nothing, or verdicts applied to the wrong frames
     - The kept counts of both sides clear while the transmit reset is asserted, which
       only the global reset does, with the receive side in reset too; the receive side
       takes the transmit reset through a reset synchronizer. Frames buffered at a global reset are dropped with the buffer and
       counted in no transmit counter. The port event counts are held as Gray codes only,
       so a reset on an event's edge counts it or not (clocks, data path and interface
       chapters)
     - ``top_kept_apart`` and ``port_skew_global_1``, ``port_skew_global_64`` set the
       counts apart before one global reset; ``port_skew_lost_clock`` shows a lost
       receive clock keeping them
     - passes on ec2091e and 411b6a0: every direction forwards its four frames; fails on 8717b4f
       (536 errors: direction 1 refuses every frame, direction 2 sends 255 aborted
       descriptors and drops its frames) (``tb/top/README.md``, ``tb/port/README.md``)
   * - 52
     - The parser's ``emit_pending`` and ``desc_valid`` had neither reset nor initial
       value, and the receive side takes ``desc_valid`` on every edge, in reset too. From
       unknown power-up state the first frame writes both packet buffer RAMs of every
       direction at an unknown address. Configuration zeroes them in the device.
     - unknown control after reset in a four-state run
     - Both start at zero
     - ``make tb-fourstate-netlist``: a word-level netlist of the synthesized design in
       Icarus through bring-up and two frames on every port, every memory write,
       asynchronous reset and block RAM port checked
     - passes on ec2091e and 411b6a0, all eight frames out by 120.0 us; fails on 8717b4f at 5.2 us
       (unknown descriptor FIFO write enable) and 117.5 us (unknown block RAM write
       enable) (``tb/fourstate/README.md``)
   * - 53
     - The parser compared byte 36 and byte 37 with the live VXLAN port, which the host
       unit changed one control cycle after the enables cleared, while a frame taken
       before could still be in the parser. A frame on port 0x12C6 was compared with
       the old high byte and the new low byte, decapsulated and admitted under the
       VNI's tenant.
     - a frame admitted under a tenant that neither value gives
     - Each parser takes the VXLAN port at the frame's start, from a register that
       samples the bus every cycle, and keeps it to the frame's end; the host unit passes a new value 8 control cycles after every enable has
       gone clear, so no frame is taken while the bus may change (clocks chapter, #41)
     - ``top_vxlan_change``: a VXLAN frame on port 0x12C6 swept over the change in 4 ns
       steps on every port, and a check in every top-level run that no frame is taken
       within 8 receive cycles of a VXLAN port change
     - passes on ec2091e and 411b6a0, 152 points, 32 taken with bytes 36 and 37 after the change,
       every one denied with reason 1; fails on 8717b4f (two frames decapsulated and
       forwarded); the check fails on a host copy with no hold (``tb/top/README.md``)
