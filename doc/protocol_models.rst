Protocol models
===============

The connection table is kept consistent by a small protocol between the core pipeline, the
pending table and the SDRAM key store. Two Murphi models check it with rumur before the
core RTL is trusted. The first follows the messages of the protocol (passes, verifies,
inserts, expiry and host delete) with every core operation taken as one atomic step. The
second follows the core pipeline cycle by cycle in its two-cycle issue slots and shows
that it gives exactly the result of running its operations one at a time, which is what entitles the first model to treat
operations as atomic. Both live in ``proto/`` and run with ``make model`` (or
``make -C proto``), outside CI. The run record is kept with the other runs.

Each model is built with ``rumur``, its C compiled with ``cc -O2 -mcx16`` and run on two
threads. A model must finish within five minutes and report no error. A time-out, a
crash or a missing state count is a failure.

Table protocol model
--------------------

The model (``proto/table.m``) holds one bucket pair at the smallest size at which
requests collide.

============================ ==========================================================
Part                         Size in the model
============================ ==========================================================
Signature table              buckets A and B with two ways each, slots A0, A1, B0, B1
Keys                         K1 (TCP, tenant 1), K2 and K3 (UDP, tenant 2, one source),
                             all with one signature, so every live entry matches every key
Tenants and sources          two tenants, one source each
Tokens                       burst of one token, refilled by a tenant refill step
Limits                       tenant sessions 2, source sessions 1, global entries 2
Pending table                two entries
SDRAM                        four queued requests, a record store of the four slots
Age                          0 and 1, with expiry at 1
============================ ==========================================================

Its steps are the operations of the core and the events around it:

* a descriptor of K1 (SYN, ACK, FIN in a short frame, or a close message), a datagram of
  K2 or K3, or a host delete of any key, each starting in a free pending entry with its
  first pass,
* a scanner step that ages a live entry, and a scanner tag read of an entry at the limit,
* a tenant refill,
* SDRAM completing any queued request that has no older request to the same record (a
  write updates the record store, a read returns the record to its pending entry),
* the second pass of a returned verify, and the expiry commit of a returned tag read.

The passes follow the pass rules of the specification step by step: matching slots less
the failed-slot mask, one read of the lowest, admission when none is left, the stale
check first in the second pass, restart with a cleared mask, the failed-slot mask, and
the insert that marks reads of its slot stale and clears its way from every mask. The
admission checks run in the specified order, and a denial changes nothing.

The model checks the following. An assertion stops the search with a trace.

* Data: every read returns the record of the last write issued to that slot before it.
* Messages: a read response reaches a pending entry that is waiting for that read, and
  a request queue never overflows.
* Ownership: a second pass that verifies and is not stale finds its slot live and
  holding its key. An expiry commit that is not stale and sees the age at the limit frees
  a slot that still holds the record it read. An insert takes a free slot, and a free
  takes a live one, with the tenant of the record that the slot holds.
* Counts: tenant and source session counts equal their live entries, the live count
  equals the live slots, and no count goes below zero.
* Admission: admission runs only when the key has no live entry, so racing openers of
  one key give exactly one admission and an established connection is never denied.
  Two live slots never hold one key.
* Full table: the global limit of two entries is below the three keys, so an opener can
  be denied for it, and such a denial answers the descriptor and changes no table. No
  denied counter is kept, so the count of denials is not checked here. The pipeline
  model adds the full bucket.
* Verdicts: every descriptor gets exactly one verdict, and a host delete one result.
* Deadlock: no state is stuck, and from every state all pending entries and the SDRAM
  queue can drain (a rumur ``liveness`` property).

The following was decided while writing it.

* A read counts as pending until its second pass issues, not until its response
  arrives. An insert or a free must mark a returned read stale too, because its second
  pass may still be queued behind other operations. Marking only reads in flight fails
  (``table_stale_in_flight`` below).
* The queue is kept sorted by slot, and only the order within one slot is preserved,
  which is the whole ordering guarantee of the controller. The pending entries form a
  scalarset, so rumur's symmetry reduction treats their numbering as free. Together
  these halve the states.
* Second passes may issue in any order after their reads return. The core issues them
  in response order, so the model allows more orders than the RTL.
* A third key is needed for the failed-slot mask to matter. With two keys a pass that
  failed on the other key's slot has no further match, so a mask that is never cleared
  goes unnoticed. Three keys find it at once.

Left out: the tenant map, hashing, flush mode, the source table geometry (source full),
tenant disable, more than two pending entries, ages above 1, the state dividers and the
verdict store. A FIN in a long frame is left out, because it closes nothing itself and its
close message is modeled. RST acts exactly as FIN and is not modeled apart. Host-side
exemption only skips token checks and is left out too. With three pending entries the search
reached the five-minute limit after 8.0 million states with 1.1 million still queued and
no error found up to then.

Pipeline model
--------------

The model (``proto/pipeline.m``) follows the eight stages of the core pipeline in issue
slots of two cycles, A and B. Each rule is one slot. ARB issues an operation or leaves a
bubble, and the model then runs cycle A and cycle B of every stage. The tick count may
advance between slots. Stage registers load at the slot edge, and the block RAMs are
clocked at the end of cycle A.

========================= ==============================================================
Slot                      Step of an operation issued in slot ``i``
========================= ==============================================================
``i + 3``, end of cycle A READ presents the address and the block RAMs read, the
                          service map among them
``i + 5``, end of cycle A MATCH reads the session word of the operation's pair
``i + 5``                 MATCH takes the WRITE and write-behind registers
``i + 5``, end of cycle B MATCH takes the quota value of the pair's class
``i + 6``, cycle A        DECIDE takes the WRITE register and the live count register,
                          and the session word of WRITE and write-behind register 1
``i + 6``, cycle B        DECIDE makes the stale decision, the verdict and the write
                          fields
``i + 7``, end of cycle A WRITE writes the block RAMs and the live count register, and a
                          host write its map entry or quota value
``i + 7``, slot edge      WRITE marks the pending reads of the way it inserts or frees
========================= ==============================================================

A read does not see a write made at the same edge, so an operation misses the writes of
the four operations issued before it. The one four slots ahead writes at the very edge of
the read. MATCH takes the WRITE register and the two write-behind registers, oldest first
so that the youngest value wins, and DECIDE takes the WRITE register. There is no other
forwarding and no stall.

The session memory of the service quota is read two slots later than the other tables,
at the end of cycle A of MATCH, and written with them in WRITE, so its read-to-write
distance is two slots. The operation two ahead writes at the very edge of the read and
the one three ahead is already in memory. DECIDE therefore compares its pair in cycle A
with the operations in write-behind register 1 and in WRITE, takes the session word of
the younger one that writes its pair, and otherwise the word that MATCH read. For
example, with a quota of 1 and no session, openers of the pair in slots 0 and 2 meet in
slot 8, when the first is in write-behind register 1 and the second in DECIDE, and the
second is denied only because of that forward.

============================ ==========================================================
Part                         Size in the model
============================ ==========================================================
Signature bucket             one bucket of two ways, each free or holding a connection
Connections                  K1 and K2 of source P, K3 of source Q, each with its own
                             signature
Source set                   one way, free or holding P or Q with its sessions, tokens
                             and stamp
Tenant                       tokens, stamp and session count
Live count                   a register, 0 to 2
Pending table                one stale bit for the reads of each way
Service pair                 one pair, the service that K1 and K2 open to (K3 opens to
                             a service without a pair), its map entry valid or not in
                             an old place, and a new place for a move
Session memory               the pair's count, 0 to 2, against a quota of 1 or 2 that a
                             host write can set to 0, 1 or 2
Key records                  the service field (counted or not) of the record of each
                             live way
Operations                   three a run: an opener of K1, K2 or K3, the second pass of
                             a verified FIN of way 0 (close), the expiry commit of way 0
                             (once a run), a tenant step and a source step, or four in
                             the runs with host writes, which take the writes and the
                             operations of the pair only (below)
Time                         ticks 0 and 1, one token a tick, burst of two tokens
Start states                 144: way 0 free or holding K1 with a FIN and a tag read
                             pending, P without an entry, lingering (no session, one
                             token) or charged with K1 (one token), tenant tokens 1 or
                             2, tenant and source session limits 1 or 2, global limit 1
                             or 3, and for the pair one of the combinations below
============================ ==========================================================

The pair starts in one of the following combinations, so its count is one below the
quota or at it, and a map entry that was removed or added after K1 was admitted is
covered too.

================ ============== ========== ====== ===================================
Map entry        Record of K1   Count      Quota  Situation
================ ============== ========== ====== ===================================
invalid          not counted    0          none   no pair, as in release 1.0
valid            not counted    0          1      one session left, or K1 admitted
                                                  before the pair was added
valid            counted        1          2      one session left
valid            counted        1          1      at the quota
invalid          counted        1          none   pair removed while K1 lives
================ ============== ========== ====== ===================================

The last three need way 0 live, so a start without a live way takes only the first two,
and the 48 start states of the tables become 144.

Issue spacing is free, so every spacing from one slot up to the read-to-write distance
plus one (five slots, three for the session memory) and beyond is covered, with any mix
of kinds. An opener of a live connection matches its way and writes nothing here,
because its verify belongs to the table model. Any other opener runs the admission checks in the specified order (reasons
2 to 9), and an admission takes the lowest free way and charges the source's entry, or
a free source way for a new source. An admission of K1 or K2 while the map entry is
valid also adds one to the pair's count and sets counted in its record, and any other
admission clears it. A close or commit restarts when its read is stale, and otherwise
frees its way and decrements the tenant, the source and the live count, and the pair's
count when the record that its read returned (that of K1) names the pair as counted.
The last decrement frees the source entry when its refilled level is the full burst. A
source step refills its entry, or frees it when it has no session and a full bucket.

A reference copy of the tables runs each operation as one step when the operation
reaches DECIDE, after every older one. The model checks the following.

* Order and data: DECIDE reaches the reference outcome (the same way for an admission or
  a match, the same denial reason, closed, restarted, refilled or freed), and at the
  slot edge that ends WRITE the block RAMs, the live count, the quota value, the map
  entry and the stale bits equal the reference. A drained pipeline holds the reference
  tables.
* Ownership: a close or commit that is not stale finds its way holding its connection,
  no connection is in two ways, and every count of the reference equals its live entries.
  The pair's count equals the live ways whose record names the pair as counted.
* Deadlock: no state is stuck. The pipeline has no stall, so this only shows that the
  model itself never blocks.

We had to decide the following, because the stage list leaves it open.

* The forward carries the entry. Each forward replaces, in the operation's view, the
  bucket way and the source way that the older operation writes with their new contents
  (a connection or free, a source with its numbers or free), and the tenant word. Equal
  keys therefore make the written entry this operation's match, a different key
  withdraws the way, and a way that the older operation frees becomes free for this one.
  Withdrawing alone is not enough. With a commit of way 0 and an opener of K2 in the
  next slot, the opener would not see way 0 free and would take way 1, where
  one-at-a-time execution gives it way 0.
* The live count is a register, written at the end of cycle A of WRITE like the block
  RAMs and read by DECIDE in cycle A. It then misses only the operation one ahead, which
  DECIDE takes from WRITE, so MATCH forwards nothing for it.
* The pending table is marked at the slot edge that ends WRITE. DECIDE reads the stale
  bit in cycle B, when it holds the marks of every older operation except the one ahead,
  and compares its way with the way that the WRITE register inserts or frees. We took
  the later edge because it is the worse case for DECIDE. If the RTL marks at the end of
  cycle A, the compare finds nothing new. Without the compare a commit and a FIN's
  second pass in adjacent slots both free the entry (``pipeline_stale_no_compare``), and
  a stale bit taken at issue misses every free up to seven slots ahead
  (``pipeline_stale_at_issue``).
* MATCH forms two refill intervals, from the youngest stamp that it sees and from the
  issue tick of the operation one ahead, which is then in DECIDE. DECIDE takes the second
  when the forward from WRITE sets the stamp of the same bucket or source entry (an
  admission or a refill). An operation that writes an entry without a new stamp (a
  decrement) carries the stamp that MATCH has already seen. Keeping the MATCH interval
  refills twice across a tick (``pipeline_match_product``).
* The session forward carries the whole count that the older operation wrote, not its
  change, so an admission and a decrement ahead are forwarded alike. When both registers
  hold the pair (a close in slot 0 and openers in slots 1 and 2, for example), WRITE
  holds the younger word and wins. A stale close or commit reads the word but writes
  none, so nothing is forwarded from it.
* The pair of an admission comes from the map lookup of its pass, and the pair of a
  decrement from K1's record. In a run without host writes the map is fixed, so a map
  change between an admission and its decrement is a start state in which the record
  and the map entry disagree. A pair moved to another index looks from the modeled pair
  like a removal (for the old index) or an addition (for the new one). A rule that took
  the decrement's pair from the map leaves the count of a removed pair one too high
  (``pipeline_decrement_by_map``). That variant changes the rule itself, so the
  reference makes the same mistake and the pair invariant, not the comparison, stops it.
* The decrement keeps the count at zero, as the formats chapter gives it. That never
  acts here, because a counted record implies a count of at least one, and the pair
  invariant would show a second decrement before the clamp could hide it.
* The counted bit is kept with the way, although the core keeps it in the key record in
  SDRAM, so that the invariant can name the live entries whose record counts the pair.

The session memory's window is two slots, so three operations a run put every
combination of older operations into it. Throwaway assertions on the passing model
showed that it reaches every way in which the session word arrives: a reason 9 denial
with the word from write-behind register 1 and one with the word from memory (a
repeated opener two or three slots behind an admission), an opener admitted at the
quota one, two and three slots behind a commit of K1, a commit of K1 that takes the
count of an admission one slot ahead from WRITE, and a commit of a removed pair. A
denial with the word from WRITE is the trace of ``pipeline_no_pair_forward``.

The model has no age, so a commit and a close do the same to the tables. They are kept
apart because the core issues them from different queues and the cases name them.

Left out: signature collisions (each connection has its own signature), the second
candidate bucket and source set, tenant configuration, the tenant map and every host
write other than the service and quota writes below, ages and refreshes, the failed-slot
mask, the read that a restart issues, and the probe ahead of a source step. Only way 0
can be live at the start, so every close and commit is of way 0. Runs without host
writes issue three operations, so an operation meets at most two older ones inside its
window of four. Four operations did not fit in five minutes (run record).

For the service quota the model leaves out a second pair, so the compare of pair
indices is checked only as the write enable of the older operation and a word of
another pair is never offered. It also leaves out the service read, a pair index given
to a new key, the service map's hash and placement, and the host-side exemption. Every
decrement is of K1, whose record is fixed at the start.

Host writes
-----------

After a host write issued in slot ``h``, ARB issues nothing in slots ``h + 1`` to
``h + 7``, returned reads included, and the write reaches memory at the end of cycle A of
its WRITE slot ``h + 7`` (core chapter). Host writes are not forwarded. The model keeps a
hold count that a host write sets to seven and each slot counts down, and ARB issues
nothing while it is above zero. The host unit sends its next operation only after the
result, which a write returns at WRITE, so a second host write waits for the same count
even in a variant without the hold. The quota value goes into the DECIDE register at the
end of cycle B of MATCH, after the write of cycle A in the same slot, and the map entry
is read in READ at the end of cycle A, which misses a write at the same edge, as in the
RTL.

Two runs add the host writes of the service quota. Each issues four operations, and
the spacing between them is free, except that the hold puts any operation that follows a
host write at least eight slots behind it.

================= ===================================================================
Run               Operations
================= ===================================================================
pipeline_quota    one quota write of the pair's class, to 0, 1 or 2, and three
                  operations of the pair: openers of K1 and K2 (each also repeated),
                  the close and the commit of K1
pipeline_move     the two writes of a map move (the entry written into its new place,
                  then its old place cleared) and two operations of the pair
================= ===================================================================

Both take the 144 start states of the model with the pair's entry valid in its old place
(a start with an invalid entry becomes the same start with a valid one). K3 and the
scanner steps are left out, because they never touch the pair. The quota run therefore
covers a quota lowered below the count (a count of 1 and a write of 0, or a count of 2
after an admission and a write of 1), lowered to the count, kept and raised (a quota of
1 at a count of 1 and a write of 2), each with the openers and the decrement before,
after and on both sides of the write.

Runs of the model without host writes are cut at three operations, because four did not
finish in five minutes. These runs offer only the pair's operations, and four fit
(results below), so they were not cut to three. Runs with fewer operations are part of
each search, because ARB may always leave a slot empty.

The quota in force for an opener is the value of the last quota write that ARB issued
before it. That is how the interface chapter gives the outcome (an opener issued before
the write is checked against the old value and one issued after against the new), and
it is the value that the reference holds when it takes the opener, since it runs the
operations in issue order. With the hold, an opener issued in slot ``s < h`` reads the
quota in ``s + 5 <= h + 4``, before the write, and any later opener issues at ``h + 8``
or after. Without the hold, an opener issued in ``h + 1`` reads the quota in ``h + 6``
and is checked against the old value. One issued in ``h + 2`` or later reads the new
value, but a map write is missed up to ``h + 4``.

In a move the two places of the key are both valid between the writes, and they name
the same pair and class. The lookup ORs the hits, as SELECT does, so the opener counts
once. The model checks three more things for these runs.

* Quota in force: an opener of the pair that reaches the quota check is admitted exactly
  when the count that DECIDE saw is below the reference's quota value ("service check
  against a quota not in force"). The comparison with the reference checks the count, so
  together they admit an opener only while the pair's count is below the quota in
  force.
* Counted once: an opener of K1 or K2 admitted while the host keeps an entry of the pair
  in the map is counted against it ("opener of a configured pair admitted without its
  count"). An opener counted twice, or a decrement that misses, breaks the pair
  invariant above. The decrement stops at zero, so the count never goes below it, and
  the invariant shows a decrement too many before the clamp could hide it.
* Data: the quota value and both places of the entry are part of the tables that WRITE
  must make equal to the reference.

A move in the specified order keeps the pair at every spacing even without the hold.
Map writes reach memory in issue order, the new place before the old one is cleared, so
a lookup in any slot finds at least one valid place. A run of ``pipeline_move`` without
the hold (variant 12) found no error (results below). The hold is needed for the quota
value, and for a map entry that is added or cleared, which the model takes only as a
start state.

The cut to four operations leaves out:

* a quota write with four operations of the pair, such as two openers at the last unit
  with a close and a commit around them,
* two quota writes, or a quota write and a map write in one run,
* a move with three operations of the pair, such as openers before, between and after
  the writes,
* a map entry added, cleared or given another class during a run, and a move along a
  longer augmenting path, which writes more places,
* the tenant map, configuration, state, seed and global writes with their hold, and the
  service read,
* K3 and the scanner steps around a host write.

Results
-------

Both models run without error, the pipeline model in four runs.

===================== ============ ========== ============================================
Model                 States       Time       Result
===================== ============ ========== ============================================
table                 2,242,957    122 s      no error, no deadlock, liveness proved
pipeline              13,264,476   154 s      no error, no deadlock
pipeline_quota        12,096,192   155 s      no error, no deadlock
pipeline_move         1,247,358    13 s       no error, no deadlock
pipeline_move_no_hold 2,756,436    33 s       no error, no deadlock (variant 12)
===================== ============ ========== ============================================

The times are for two threads on a shared machine with a load average of 11 to 19, from
``make -C proto`` on 121a854 (run record). Release 1.1 measured 137 s and 147 s for the
first two at a load of 6 to 11, with the same state counts, since a run without host
writes is unchanged. The quota run is the longest of the runs with host writes, and it
took 217 s in an earlier run at a load of about 21, still inside the limit. The variants
stop within 21 s each. The whole target took 25 min 39 s, most of it in gcc.

Broken variants
---------------

Each check must be seen to fail. ``make -C proto variants`` builds each model with one
rule removed (the ``VARIANT`` constant) and passes only if the search stops at the
expected assertion. The variants run on one thread so that the counterexample is the
same every run, and the pipeline variants issue two operations so that the trace is the
shortest one (three for a map move, whose two writes come first). Each counterexample is
kept as a test case.

============================= ===================================== ==================================
Variant                       Rule removed and check that fails     Test case
============================= ===================================== ==================================
table_reorder                 SDRAM reorders one record's requests. proto_same_record_order
                              A duplicate SYN's verify overtakes
                              the insert's write and reads no
                              record.
table_free_not_stale          A free marks no read stale. A FIN     proto_close_before_duplicate_syn
                              closes the entry, then a duplicate
                              SYN verifies against the freed slot.
table_stale_ignored           The second pass ignores the stale     proto_close_before_duplicate_syn
                              bit. Same trace as above.
table_stale_in_flight         Only reads still in flight are        proto_close_before_duplicate_syn
                              marked. Same trace, both reads had
                              returned.
table_mask_kept               An insert leaves the failed-slot      proto_insert_clears_mask
                              mask. K3 is admitted twice.
pipeline_no_write_behind      MATCH forwards from WRITE only.       proto_spacing3_no_write_behind
                              Openers of one new source in slots 0
                              and 3 both take way 0.
pipeline_one_write_behind     One write-behind register. The same   proto_spacing4_one_write_behind
                              in slots 0 and 4.
pipeline_match_product        DECIDE keeps the MATCH refill         proto_tick_refill_product
                              interval. The second of two openers
                              in the tick after the stored stamp
                              refills the tenant bucket again.
pipeline_no_decide_forward    No forward into DECIDE. Openers of    proto_spacing1_no_decide_forward
                              one new source in slots 0 and 1 both
                              take way 0.
pipeline_forward_numbers      The forward into DECIDE carries       proto_spacing1_no_decide_forward
                              numbers only, not the entry. Same
                              trace, and the second opener also
                              makes a second entry for the source.
pipeline_stale_no_compare     DECIDE uses the stale bit without the proto_commit_then_fin
                              compare. A commit and a FIN's second
                              pass in slots 0 and 1 both free the
                              entry.
pipeline_stale_at_issue       The stale bit is taken at issue. Same proto_commit_then_fin
                              trace.
pipeline_no_pair_forward      No session forward into DECIDE. With  proto_service_spacing1_no_forward
                              a quota of 1 and no session, openers
                              of the pair in slots 0 and 1 are both
                              admitted.
pipeline_pair_behind_only     The session word is taken from        proto_service_spacing1_no_forward
                              write-behind register 1 only. Same
                              trace.
pipeline_pair_write_only      The session word is taken from WRITE  proto_service_spacing2_write_only
                              only. The same in slots 0 and 2.
pipeline_decrement_by_map     A decrement takes its pair from the   proto_service_removed_pair
                              map. A commit of K1, counted against
                              a pair whose map entry is gone, then
                              leaves the count at 1 with no counted
                              connection (pair invariant).
pipeline_quota_no_hold        ARB issues in the hold after a host   proto_quota_write_hold
                              write. With a quota of 1 and no
                              session, a write of 0 in slot 0 and
                              an opener of K1 in slot 1: the opener
                              reads the old value in slot 6 and is
                              admitted, where the value in force
                              denies it (quota in force).
pipeline_move_hits_added      The lookup adds one for each valid    proto_move_both_places
                              place of the key. An opener of K1
                              issued between the writes of a move
                              finds both places and adds two to
                              the count (pair invariant).
pipeline_move_clear_first     The host clears the old place before  proto_move_old_cleared_first
                              it writes the new one. An opener of
                              K1 between the writes finds no entry
                              and is admitted without a count
                              (counted once).
============================= ===================================== ==================================

``pipeline_move_clear_first`` breaks the host's rule rather than the core's, and shows that
the order of a move's writes is what keeps its pair. Its case holds what the core must
do with that order: the opener between the writes is admitted without a count.

The three table variants that share a trace start with a SYN of K1 that is admitted into
A0, then a second SYN and a FIN of K1 that both read A0. The FIN's second pass closes the
entry, and the second SYN, whose read returned before the close, would then refresh a
free slot as a duplicate. The test case puts the FIN ahead of the second SYN, because the
core issues second passes in response order and the model does not.

The commit of ``proto_service_removed_pair`` is followed by an opener of K2, which the
breadth-first search tried before a bubble. K2's service has no pair any more, so it is
admitted into the freed way without a count, and the case keeps it.

The pipeline cases are made from the counterexamples by ``proto/check_cases.py``, which
reads each variant's trace, replays its operations one at a time for the expected
outcomes and final state, and compares the result with the committed file
(``proto/counterexamples.txt`` names the variants of each case). ``make -C proto cases``
fails when they differ, and ``make -C proto update-cases`` rewrites them. The target
also edits the last expectation of ``proto_spacing3_no_write_behind`` and the final
pair count of ``proto_service_spacing2_write_only`` in copies, and both must be
reported as different. The table cases were written by hand from their traces.

A trace of ``pipeline_quota_no_hold`` has the opener one slot behind the quota write,
which the specified core cannot issue. The replay applies the hold, so its case offers
the opener to ARB in slot 1 and expects it to issue in slot 8 (``expect 1 issued 8``)
and to be checked against the new value. The target also replays a copy of that case
that expects the opener in slot 1, which must fail.

Eight pipeline cases are directed. They are written by hand and checked by the same
replay, for situations that the shortest counterexamples do not show:

================================= ========================================================
Case                              What it shows
================================= ========================================================
proto_spacing3_last_session       two openers of one tenant three slots apart with one
                                  session left (design review finding 1)
proto_duplicate_syn_adjacent      two SYNs of one new connection in adjacent slots, where
                                  the second must match the entry of the first
proto_double_close_stale          two verified FINs of one connection in adjacent slots
proto_commit_insert_fin           an expiry commit, an opener that takes the freed way and
                                  a FIN's second pass of the old connection in adjacent
                                  slots, where the FIN must restart
proto_service_spacing3_last_unit  two openers of one pair three slots apart with a quota
                                  of 1 and no session, where the second reads the first
                                  one's count from memory and is denied (reason 9)
proto_service_close_opener        a FIN's second pass of a connection counted against a
_spacing1, _spacing2              pair at its quota, and an opener of the pair one or two
                                  slots later, which must see the decrement and is
                                  admitted
proto_service_added_pair          an opener of a pair that was added after the live
                                  connection was admitted, and that connection's FIN in
                                  the next slot, which must leave the pair's count alone
================================= ========================================================

Test cases
----------

Each case is a text file ``tests/cases/proto_<name>.txt``. Everything after ``#`` is a
comment, and the first comment line says what the case shows. Lines hold words separated
by spaces.

============================= ===================================================
Line                          Meaning
============================= ===================================================
``model table|pipeline``      which model the case comes from
``found NAME...: "TEXT"``     variants that produced it and their failed check
                              (one line for each in a made case), or
                              ``directed``
``config NAME VALUE...``      a setting at the start, before any event
``expect ...``                the outcome of one operation (list below)
``final ...``                 the state after every event (list below)
============================= ===================================================

Other lines are events in the order given. ``proto/check_cases.py`` replays every case
one operation at a time by the specification's rules and checks its ``expect`` and
``final`` lines, and ``make -C proto cases`` runs it, together with copies of a table
case and of a service case whose expectation was made wrong, which must fail.

Table cases use the keys K1 (TCP, tenant 1), K2 and K3 (UDP, tenant 2, one peer address)
with one signature and one bucket pair. To replay one on the core, choose a seed and keys
that share both buckets and the signature, and fill six ways of each bucket with entries
of other signatures so that ways 6 and 7 play A0, A1 (and B0, B1). The filler entries
count toward the global limit. Each event must take effect before the next one starts,
and the SDRAM model must hold every request until the case completes it.

============================= ===================================================
Table event                   Meaning
============================= ===================================================
``frame N KEY syn|ack|fin``   descriptor number N of a short frame with a good FCS
``frame N KEY close``         close message number N, which gets no verdict
``frame N KEY udp``           datagram number N
``delete N KEY``              host delete number N
``refill T``                  tenant T's bucket refills to one token
``sdram write SLOT``          the oldest request to SLOT, a write, completes
``sdram read SLOT N``         the oldest request to SLOT, the read of N, returns
``pass N``                    the second pass of N issues
``expect verdict N forward``  N was forwarded (``drop R`` for a denial with reason R)
``expect result N found``     host delete N found its key (or ``not_found``)
``final slot SLOT KEY|free``  the slot holds KEY or is free
``final tenant T sessions S`` tenant T and its source have S sessions
``final live L``              the live count
============================= ===================================================

Table configuration: ``session_limit`` and ``source_session_limit`` (defaults 2 and 1),
``global_limit`` (default 2), ``tenant_tokens T1 T2`` in whole tokens with a burst of one
and ``tenant_rate 0 0``, so tokens come back only through ``refill``.

Pipeline cases use one tenant and one bucket of two ways. K1 and K2 are connections of
one source and K3 a connection of another source, and the sources compete for one source
way. K1 and K2 open to one destination service, so on the core they must share the pair
key (tenant, side, protocol and destination port), and K3 opens to another service.
Positions count issue slots, so ``op 3`` means the operation offered to ARB in slot 3.
Without a host write that is also the slot in which it issues. An operation offered in the
hold after a host write issues in the first slot after the hold, one a slot in the order
listed, and ``expect S issued T`` then gives its issue slot. Host writes are the pair's:
``quota_write`` writes the quota value of its class, and a move writes the pair's map
entry into a new place (``service_write new``) before it clears the old one
(``service_clear old``).

=================================== ==============================================
Pipeline line                       Meaning
=================================== ==============================================
``config ways_live MASK``           live ways at the start (bit 0 is way 0
                                    holding K1, bit 1 way 1 holding K2), each
                                    with a pending read that a close or commit
                                    may finish
``config tenant_tokens N``          tenant tokens at the start, stamp 0
``config source_tokens N``          tokens of the source of K1 and K2 at the
                                    start, stamp 0
``config burst N``                  burst of both buckets, in tokens
``config rate N``                   refill of both buckets, tokens a tick
``config session_limit N``          tenant session limit
``config source_session_limit N``   source session limit
``config global_limit N``           global entry limit
``config pair_keys K...``           keys whose service has the one pair in the
                                    service map, in its old place, at the start;
                                    without the line no key has a pair
``config pair_quota N``             quota value of the pair's class, needed
                                    with ``pair_keys``
``config counted_ways MASK``        live ways at the start whose key record has
                                    counted set and names the pair (default 0)
``config pair_count N``             the pair's session count at the start, equal
                                    to the number of counted ways (default 0)
``tick N``                          the tick count from the next operation on
``op S opener K``                   an opener of connection K issued in slot S
``op S close W``                    second pass of a verified FIN of way W
``op S commit W``                   expiry commit of a tag read of way W
``op S tenant_step``                scanner tenant step
``op S source_step E``              scanner step of source way E
``op S quota_write V``              host quota write of value V to the pair's
                                    class (host operation 10)
``op S service_write new``          host service write of the pair's entry into
                                    its new place, the same pair and class
                                    (host operation 9)
``op S service_clear old``          host service write that clears the entry's
                                    old place
``expect S admitted W``             admitted into way W (``matched W``,
                                    ``deny R``, ``closed``, ``expired``,
                                    ``restarted``, ``refilled``, ``evicted``,
                                    ``empty``, ``written`` for a host write)
``expect S issued T``               the operation offered in slot S issues in
                                    slot T
``final ways B0 B1``                the live bit of each way
``final tenant sessions S...``      tenant fields after the run (``tokens``,
                                    ``stamp``)
``final source sessions S...``      fields of the source of K1 and K2, and
                                    ``final other_source`` those of K3's source
``final live L``                    the live count
``final pair count N``              the pair's session count (host operation 11)
``final counted B0 B1``             for each way, 1 when it is live and its key
                                    record names the pair as counted
``final quota V``                   the quota value of the pair's class
``final map OLD NEW``               the valid bit of the entry's old and new
                                    place
=================================== ==============================================

At the start the session counts and the live count equal the number of live ways. The
source of K1 and K2 has an entry at the start when a way is live or its tokens are below
the burst, and the other source has none. A source without an entry reads as no sessions
and a full bucket in the ``final`` lines. A denial for the service quota is ``deny 9``.

The pair lines give a case's map entry, quota and records and are left out of a case
without a pair. A counted way is one whose connection was admitted while its service
had the pair, so a testbench reaches the start by writing the map entry and the quota
before it admits a counted way, and the map entry of the case (cleared, or written
after the admission) afterwards. ``counted_ways`` without ``pair_keys`` is a pair
removed while its connection lives, and ``pair_keys`` with a live way that is not
counted is a pair added after the admission. The replay takes the pair of a decrement
from the record of its way at the start, and checks after every operation that the
pair's count equals the live counted ways. ``final pair count`` and ``final counted``
are written in every case with a pair line, and ``final quota`` and ``final map`` in
every case with a host write. The new place of a move is any other of the key's five
places that is free. In the core's units one token is 16, so a burst
of two tokens is 32 and one token a tick is a rate of 4,096. Only the spacing between the
operations matters, so a testbench may shift them all by the same number of slots.

The core testbench replays the three cases with host writes
(``proto_quota_write_hold``, ``proto_move_both_places`` and
``proto_move_old_cleared_first``) as follows.

* ``op S quota_write V``, ``op S service_write new`` and ``op S service_clear old``: the
  host request is presented from cycle A of slot S (a quota write of the pair's class, a
  service write of the pair's entry with its pair and class into the next of its five
  places that is free, or a service write that clears the place where the setup put it)
  and matched in the issue trace as a host operation.
* ``expect S issued T``: the operation offered in slot S must issue in slot T, and the
  case ends at the last issue slot rather than the last offer.
* ``expect S written``: the write's host result.
* ``final quota V`` and ``final map OLD NEW``: checked in the bench's model, since the
  core has no read of a quota value or a map entry.

``proto_quota_write_hold`` fails on a copy of the core without the hold after a quota
write (tb/core/README.md). The two move cases do not depend on the hold, and no copy
without it was run for them.
