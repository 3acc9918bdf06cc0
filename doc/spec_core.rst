Core
====

The core is one in-order pipeline on the 75 MHz core clock. It owns every piece of
connection state: the tenant map, the tenant configuration and state, the signature
table, the source table, the statistics, the live count and the verify-pending table.
Everything that reads and writes an entry, a bucket or a counter passes through the same
stages, so the check, the increment and the insertion of an admission happen in one
operation. The layouts of all these tables, the hashes and the token arithmetic are in
the formats chapter.

Issue slots
-----------

The core issues at most one operation every two cycles. The two cycles form an issue
slot, called cycle A and cycle B, 37.5 million slots a second. Each stage of the pipeline
takes one slot. Its stage register (the register at the head of the stage) loads at the
end of cycle B, the slot edge, so the inputs of a stage are stable through both of its
cycles. A stage whose logic does not fit one cycle has a mid-stage register that loads at
the end of cycle A.

A phase register tells the two cycles apart. It is 0 in cycle A and 1 in cycle B, and it
starts in cycle A when reset ends. Each stage group has its own copy, kept apart in
synthesis by a keep attribute, because the phase drives the enables of a whole group.

No path may need two cycles. nextpnr accepts no multicycle constraint and times every
path in one cycle, which is only pessimistic for a path between two stage registers. Every
path must therefore fit one 13.3 ns cycle in the device, and 10 ns out of context.

We moved to the slot for the read-modify-write loop on the buckets and counters. With one
operation a cycle that loop (forward from WRITE, refill add and clamp, token and limit
checks, admit, write fields, back into the forward register) had to close in one cycle
with data gathered from block RAMs across the die, and it reached only about 60 MHz. In a
slot the loop has a register in the middle. Demand is about 12 million operations a
second, a third of the slots (budgets chapter).

Operations
----------

=================== ============================================== ==========
Operation           Issued for                                     Trace kind
=================== ============================================== ==========
first pass          a descriptor or close message from a FIFO, or  1
                    the restart of a stale lookup
second pass         an SDRAM read of a lookup or delete returning  2
commit              an SDRAM read of an expiry or flush returning  3
scanner step        the scanner, on its schedule (below)           4
host operation      a request from the host unit                   5
delete pass         a host delete, or the restart of a stale one   6
probe               the scanner, ahead of each source step         not traced
=================== ============================================== ==========

ARB issues at most one operation a slot, in this order: returned reads (second passes
and commits), restarts, the scanner once a step is due (the step or its probe), host
operations, and the four descriptor heads round robin. Returned reads issue in the order
in which their responses arrived. From the slot in which a step is due until it issues,
ARB issues no host operation and no descriptor, also in a slot in which the step itself
waits for room or for a pending entry. The scanner therefore keeps a guaranteed share
under full traffic, and a host operation can hold a due step only if it issued before the
step was due (scanner, below).

While a returned read waits, nothing of lower priority issues, not even a restart, a host
operation, a scanner step or a probe. When the returned read itself cannot issue for lack
of room in the SDRAM request FIFO, the slot stays empty. Second passes and commits free
pending entries, so letting anything overtake them only lengthens the wait that a full
pending table causes.

The one exception is an overdue step. A step that has been due for SCAN_OVERDUE_SLOTS =
64 slots without issuing is overdue, counted from its due slot and through a source step's
probe window. An overdue step, or its probe, issues in the first slot in which the
host-write hold, the seed rebuild, the Room rule and, for a bucket step, a free pending
entry allow it, ahead of returned reads and restarts. While the probe of an overdue source
step is in flight (issued, and its step not yet issued), ARB issues nothing else, no
returned read and no restart. The probe is therefore redone at most once after its step
became overdue, for an operation that issued before. Responses that arrive meanwhile wait
in the response queue, which has a place for every pending entry. The threshold is above
every wait that the scanner run of release 1.2 saw (21, 38 and 19 slots for bucket, source
and tenant steps, ``runs/scan_gap.md``), so in such traffic the order is that of release
1.2 except that host operations wait behind a due step.

After a host write (map, configuration, state, seed or global register) issued in slot
``h``, ARB issues nothing in slots ``h + 1`` to ``h + 7``. The write reaches the table
memories at the end of cycle A of its WRITE slot ``h + 7``, and the core's own registers
at the end of that slot. An operation issued in slot ``s`` reads the tenant map at the
end of cycle A of slot ``s + 1``, so it sees a map write from ``s = h + 7`` on. SCAN_GAP
and AGE_DIVIDER are read by ARB itself and are seen from ``h + 8``, which sets the hold
at seven slots. Returned reads wait too, because host writes are not forwarded. A pass
that read the tenant state before a host state write would otherwise write its old copy
back over it. After the hold every operation reads the new value from memory.

The source hash is linear over GF(2), so the hash of a tenant and peer address is the XOR
of a peer part and a tenant part. The core keeps the image of every input bit in
registers: 32 peer columns, 10 tenant columns and the 74 inverse columns that the probe
uses (scanner, below). MAP forms the peer part as one AND-XOR network over the peer
columns, and KEY adds the tenant columns once the tenant is known. A write of a source
seed word (7 to 12) rebuilds all 116 columns from the new seed, one column every five
cycles, 580 cycles (290 slots) in all. The rebuild starts in the cycle after the slot
edge that ends the write's WRITE slot ``h + 7``, so it begins exactly as the hold ends,
and ARB issues nothing, returned reads included, until it has ended. ARB sees the rebuild
through a registered busy flag that is set by the seed write itself at that slot edge and
clears one cycle after the last column is stored. The rebuild's start cycle and the flag's
register each add a cycle, so after a source seed write issued in slot ``h`` ARB issues
again first in slot ``h + 299``, after 298 empty slots (7 of hold and 291 of rebuild).
Seeds are written only while the tables are empty and the ports are disabled.

Apart from these two holds, ARB waits only in the cases below, each decided from
registers:

* Room. A first pass, delete pass, scanner step or probe issues only while the verdict
  FIFO and the SDRAM request FIFO each have more free places than the operations in MAP
  to WRITE plus one. That is a place for each of them, one for the operation that ARB
  issues and one to spare. A second pass or commit needs that room in the SDRAM request
  FIFO alone. The count of operations is registered at the slot edge. The flags are
  registered every cycle from the count and the FIFO spaces of that cycle with two more
  places to spare, so the flags that ARB reads in cycle A, formed in the cycle before,
  still imply the rule: by cycle A the count can have grown by one at the slot edge and
  each FIFO can have lost one place to a push. Host operations other than deletes never
  wait for room.
* Pending entries. A tracked descriptor, a host delete and a bucket step each take a
  pending entry at ARB (below). The last free entry is the scanner's: ARB takes no
  descriptor, tracked or not, and no host delete while fewer than two entries are free,
  and no bucket step while none is.
* Source steps. Between a probe and its source step only returned reads and restarts
  issue, and nothing at all once the step is overdue (see the scanner).
* Reset. ARB issues nothing until the core has cleared its tables, the source hash
  columns are built and the SDRAM controller reports ready (see reset below).

The SDRAM request FIFO always drains, because the core takes every read response in the
cycle it arrives into a 32-place queue, one place for every pending entry, so the
controller never waits long for room (SDRAM chapter).

ARB never waits for the log ring. The core writes denial records straight into the
512-record ring on its own clock, and a record offered to a full ring is dropped and
counted (host chapter). Holding ARB instead would let a flood of denials stop all four
ports until the host read the ring.

Descriptor heads
----------------

Each direction's descriptor FIFO sits in that direction's part of the die, far from ARB.
ARB therefore keeps one descriptor of every direction in a head of its own, a descriptor
word and a valid bit on the core clock beside ARB, and its round-robin pick reads only
the four heads. When the pick read the FIFOs directly, the empty flags, the words and
the read enable crossed the die inside ARB's cycle, and that was the worst path of the
device (``runs/pnr_full.md``).

A head loads through a registered read request. In every cycle the request of direction
``d`` loads

    ``request[d] = ready and not empty[d] and not valid[d] and not request[d]``

where ``ready`` is the core's ready flag (reset below) and ``empty[d]`` is the FIFO's
registered empty flag, held high until the FIFO is flushed (data path chapter). While
``request[d]`` is set the FIFO pops at the end of the cycle, and the head takes the
FIFO's output word through its clock enable and becomes valid at the same edge. The
take at the slot edge empties the head. The empty flag, the word and the request each
run from one register to another, and nothing else feeds the head.

In cycles, a FIFO whose empty flag falls in cycle ``t`` sets its request at the end of
``t`` and fills the head at the end of ``t + 1``. ARB registers its choice at the end of
cycle A, so a descriptor issues one slot later than it would if ARB read the FIFO, two
core cycles (27 ns) at an idle ARB. After a take at the end of slot ``s`` the head
refills at the end of cycle B of slot ``s + 1`` and can issue in slot ``s + 2``, so one
direction issues at most every other slot, 18.75 million descriptors a second against the
1.488 million frames a second of a gigabit port. The frames of one port are at least 25
slots apart (672 ns), so only a close message right behind its own frame's descriptor
waits a slot for it. Order within a direction is the FIFO's order, and every descriptor
still issues exactly once.

A descriptor in a head counts as part of its FIFO for every rule that drains or discards
the FIFO:

* A core reset clears every head's valid bit and request at once, with ARB's branch of the
  reset tree. The descriptor in a head is lost with the rest of the core's state, and the
  transmit side discards its frame together with the frames of the descriptors that the
  drain reads away (clocks and resets chapter).
* The heads stay empty until the core is ready and the FIFO is flushed, so no descriptor
  is taken during the table sweep or, after a global reset, in the 100 us or so before the
  SDRAM controller is ready.
* A lost receive clock and a port disable change nothing on the core side. A descriptor
  already in a head is the oldest of its direction, issues first and gets its verdict
  like every other descriptor in the FIFO.

Pipeline
--------

An operation issued in slot ``s`` passes the eight stages in slots ``s`` to ``s + 7``.

.. list-table::
   :header-rows: 1
   :widths: 9 7 42 42

   * - Stage
     - Slot
     - Cycle A
     - Cycle B
   * - ARB
     - ``s``
     - choose among restarts, the scanner, host operations and the descriptor heads
       (queue heads, room, free entries, scanner due and overdue, hold), and register the
       choice with
       the entry on offer, the chosen descriptor head and the write enable of the pending
       table, which is set when the choice takes an entry and no returned read will be
       loaded in cycle B
     - issue a returned read if one is loaded, otherwise the choice, empty the
       descriptor head or pop the queue, take the pending entry and report the issue at
       the slot edge
   * - MAP
     - ``s + 1``
     - map set addresses, both map tables read at the end of the cycle, low half of the
       tuple part of the connection hash
     - high half of the tuple part on the same network, peer part of the source hash and
       the record compare of a second pass, registered at the slot edge
   * - KEY
     - ``s + 2``
     - compare the four map entries with the selector, resolve the tenant
     - add the tenant parts: bucket in each half, signature, source set in each half,
       quotient (a commit or scanner step takes its bucket or set as given)
   * - READ
     - ``s + 3``
     - addresses from the READ register to the signature, source, configuration and
       state memories, read at the end of the cycle
     - the output registers load at the end of the slot
   * - SELECT
     - ``s + 4``
     - signature compares and free bits beside each signature RAM, quotient and
       session limit compares and elapsed ticks beside each source RAM, elapsed ticks
       of the tenant stamp, key compares with the operations in WRITE and write-behind
       register 1, mid-stage register
     - signature compare and free bits, and the signature words, picked by the bucket
       quarter, source match and free vectors without the ways that older writes
       replaced, elapsed ticks of the picked way, the pending entry's mask and stale bit,
       the picked source word of each half (one-hot AND-OR beside its band), source set
       compare with the operation in DECIDE. Only the 16 picked signature words pass to
       MATCH
   * - MATCH
     - ``s + 5``
     - source word taken from the half that holds the pick, refill products of the memory words, free-way counts, key
       compares with the operation in WRITE, its mark applied to the mask and stale bit,
       mid-stage register
     - forward: the youngest of WRITE, write-behind registers 1 and 2 and memory, for
       the buckets, the source entry, the tenant state and their refill products, key
       equalities with the operation in DECIDE
   * - DECIDE
     - ``s + 6``
     - forward from WRITE: refill add and clamp, token, limit and space checks on the
       MATCH word and on the forwarded word side by side, insert way and source way,
       compare with the way that WRITE frees, mid-stage register
     - select by the forward hit, stale decision, verdict, admission, write fields into
       the WRITE register, live count at the slot edge
   * - WRITE
     - ``s + 7``
     - bucket, source entry, tenant state and host table writes at the end of the cycle,
       statistics read, pending table marked and updated, verdict, SDRAM request, denial
       record, restart and host result pushed
     - global registers, seeds, flush and scanner state at the slot edge

The pushes into the verdict, SDRAM request and log FIFOs and the host result are strobes
of exactly one cycle, cycle A of WRITE (of slot ``s + 9`` for a snapshot). SDRAM read
responses are taken in either cycle.

Every table memory reads at the end of cycle A of its stage, with an address from that
stage's register: the tenant map in MAP (through the map hash), every other table in
READ. Its read port is enabled in cycle A only, and its output register holds the word
through the whole next slot. That register is the
DP16KD output register (REGMODE OUTREG) or a free-running fabric register beside the RAM,
and no logic uses an unregistered block RAM output. Writes come from the WRITE register
and take effect at the end of cycle A of WRITE. A read at the end of cycle A of slot
``r`` sees every write made at the end of cycle A of an earlier slot, and none made at
the same edge. A read of the address that is written at the same edge returns an
undefined word. The core never uses such a word, so synthesis adds no bypass. Either the
forward from write-behind register 2 replaces it (same bucket, source way or tenant), or
it comes from a quarter of the signature table that the operation does not pick.
The core testbench has a build that inverts every such word (``make -C tb/core
collide``), and its cases must still pass.

An operation issued in slot ``i`` reads in slot ``i + 3`` and writes in slot ``i + 7``.
The operation issued in slot ``j`` is in what ``i`` reads only when ``j + 7 < i + 3``,
that is ``j <= i - 5``. The operations issued in slots ``i - 1`` to ``i - 4`` write in
slots ``i + 6`` down to ``i + 3``, the last of them at the very edge at which ``i``
reads, and none of their writes is seen. The read-to-write distance is four slots, as it
was four cycles when the core issued one operation a cycle.

Forwarding fills exactly that gap. When operation ``i`` is in MATCH (slot ``i + 5``):

================= ============================= ==================== ====================
Operation         Where it is in slot ``i + 5`` Keys compared        Taken by ``i``
================= ============================= ==================== ====================
``i - 1``         DECIDE, result not known yet  MATCH cycle B        DECIDE cycle A, from
                                                                     WRITE (``i + 6``)
``i - 2``         WRITE                         MATCH cycle A        MATCH cycle B
                                                (source sets in
                                                SELECT cycle B, from
                                                DECIDE)
``i - 3``         write-behind register 1       SELECT cycle A, from MATCH cycle B
                                                WRITE (source sets
                                                in READ cycle B,
                                                from DECIDE)
``i - 4``         write-behind register 2       SELECT cycle A, from MATCH cycle B
                                                write-behind 1
                                                (source sets in READ
                                                cycle B, from WRITE)
``i - 5``         in memory                                          read directly
================= ============================= ==================== ====================

Each forwarding point compares the operation's keys with the older operation's and takes
the youngest match. The keys are the bucket index in each half (signature buckets), the
tenant (tenant state) and the source set in each half (source entries). The compares
with ``i - 3`` and ``i - 4`` are made a slot early, while those two are still in WRITE
and write-behind register 1, so MATCH only selects. Their source set compares are made
two slots early, in READ cycle B against the operations then in DECIDE and WRITE, so that
SELECT cycle A only takes the ways they replaced out of the memory match. The source set compare with ``i - 2``
is made a slot early too, against that operation's sets while it is in DECIDE, because
the set that it writes in either half is its own set of that half. The live count needs
no forward. It is a register that DECIDE updates at the slot edge, so the next operation
reads it in its own DECIDE. The result equals running the operations one at a time in
issue order. If a later change adds a stage between READ and WRITE, the distance grows by
one and a third write-behind register is needed.

The forward into DECIDE carries the whole decision of the operation ahead, not only its
numbers. The WRITE register holds:

* the signature bucket it writes (half, index and the whole word) and the way it
  changes, with the kind of change (way taken by an insert, way freed, or refresh),
* the source way it writes (half, set and way) and the entry written there (valid bit,
  quotient, sessions, tokens and stamp), or the way it frees,
* the tenant index and the tenant state it writes,
* for the tenant bucket and the source entry, the refill products at its own tick and
  at the next tick, and whether the new session count is at the limit,
* its issue tick.

Beside it, WRITE keeps the slot that the operation inserts into or frees. That slot marks
the pending table and is compared in MATCH (stale decision, below).

When the keys are equal, DECIDE takes that entry as its own match. A bucket written by
the operation ahead replaces the MATCH word of that bucket, so an entry just inserted with
the same signature becomes a match and a freed way becomes free. A source entry written
valid with the same set and quotient becomes the operation's source entry, with its
sessions, tokens and stamp. When the keys differ, the way that the operation ahead writes
is withdrawn from this operation's matches and free ways: an entry of another source in
the way that MATCH found is no longer this source's entry, and a way just taken is no
longer free. A source step or probe addresses a way rather than a key, so for them the
forward applies to the same half, set and way.

Without the whole decision, two openers of a new source issued in adjacent slots would
both find no entry, both pass a source session limit of 1 and each insert its own entry,
and a later pair of closes would take one of them to -1. The same holds for a new
connection, whose second opener must find the first one's entry and be treated as a
duplicate (its verify read queues behind the first one's record write, and the SDRAM
controller keeps their order). The pipeline model checks both pairs in adjacent slots
(protocol models chapter), and ``model_core_new_key`` runs them on the core at every
spacing from 1 to 5.

A second pass or commit is stale when its read was overtaken by an insert or a free of
its slot. The pending table takes the marks of an operation at the end of cycle A of its
WRITE slot. The compares of the marked slot's buckets with every pending entry are made in
DECIDE cycle B, since nothing writes an entry's slot or buckets between then and WRITE, so
WRITE only matches the half and way. Operation ``i`` reads its entry's stale bit in cycle B of SELECT (slot
``i + 4``), which covers every operation three or more slots ahead. Two compares cover
the rest:

* MATCH cycle A takes the compare of the slot with the slot that the operation in WRITE
  (``i - 2``) inserts into or frees, made a slot early in SELECT cycle B against that
  operation while it was in DECIDE,
* DECIDE cycle A checks whether the operation in WRITE (``i - 1``) frees the slot. It
  cannot insert into the slot unless an older operation freed it first, and that free
  has already made the read stale.

DECIDE acts on the result in cycle B. A stale second pass writes nothing and goes to the
restart queue. A stale commit writes nothing and releases its pending entry, and an
entry that still ages is read again on a later walk. A commit frees only a live entry,
and only when the read is not stale and the age is still 15 (or the record names the
flushed tenant). The failed-slot mask is brought up to date the same way: SELECT reads
it, MATCH clears the way that WRITE inserts into, and DECIDE the way that the operation
one ahead inserts into. Without the compares, an expiry commit of X in slot ``u`` and
the second pass of a FIN for X in slot ``u + 1`` would both decrement, because the
commit is still in WRITE when the FIN decides. The pipeline model shows this hole when
the compare is removed (``runs/proto_models.md``, variant ``pipeline_stale_no_compare``),
and ``proto_double_close_stale`` covers two verified FINs of one connection in adjacent
slots.

The statistics are updated behind WRITE, in two more slots. The counters of the tenant
are read at the end of cycle A of WRITE (slot ``s + 7``). In slot ``s + 8`` the increment
is added to the registered word, and the result is written at the end of cycle A of slot
``s + 9``. An operation therefore misses the updates of the two operations ahead of it,
and it takes them from the sum register of the one ahead and from a statistics
write-behind register that holds the sum of the one before. Increments and snapshots take
effect in issue order.

The refill products never sit in the loop from DECIDE through WRITE back into DECIDE.
SELECT forms the elapsed ticks of the memory words for the operation's tick ``now`` and
for ``now + 1``, and MATCH cycle A forms both products ``rate x elapsed``. Every
operation that writes a tenant bucket or source entry carries the two products of the
entry it writes. An operation that stores ``stamp = now`` carries 0 and ``rate``, and a
write that leaves the stamp (a decrement) keeps the products that it took itself. An operation that takes the entry from
a forward (in MATCH from WRITE or a write-behind register, or in DECIDE from WRITE)
takes the first product when its tick equals the writer's and the second otherwise. The
four operations ahead were issued less than a tick earlier, so the ticks differ by at
most one. A bucket is therefore never refilled twice for one interval, and DECIDE keeps
only the add, the clamp, the compare and the select.

Example 1, the write-behind registers: a tenant has ``session_limit`` 5 and 4 sessions.
Opener A from port 0 issues in slot 100, and opener B of the same tenant from port 3 in
slot 103 (ports 1 and 2 took 101 and 102). A reads at the end of cycle A of slot 103,
admits in DECIDE in slot 106 and writes 5 sessions at the end of cycle A of slot 107. B
reads at the end of cycle A of slot 106, before A's write, and reaches MATCH in slot 108,
when A sits in write-behind register 1. B takes 5 sessions from there and is denied with
reason 4. Without the write-behind registers both would be admitted, and if both keys had
the same candidate bucket B could also overwrite A's way.

Example 2, the forward into DECIDE: source P has no entry and a ``source_session_limit``
of 1. SYN A from P on port 0 issues in slot 200 and SYN B from P on port 2 in slot 201.
A and B both find no entry in MATCH (slots 205 and 206). A admits in DECIDE in slot 206
and creates P's entry in the lowest free way of its set. In the same slot B's MATCH
finds its set and quotient equal to A's. In slot 207 B takes the entry that A left in
the WRITE register, with one session, as its own and is denied with reason 7.

Example 3, the stale decision: an expiry commit of X issues in slot 300, and the second
pass of a FIN for X, whose verify read left before the commit, in slot 301. The FIN
reads its stale bit in SELECT in slot 305 and decides in slot 307, while the commit is
in WRITE. The check in DECIDE cycle A finds that the commit frees the FIN's slot, so the
FIN is stale. It writes nothing and restarts, and its first pass no longer finds X. A new connection that takes
X's way afterwards marks the FIN's read stale too, so a FIN that returns later still
restarts and never closes the new connection (``model_core_commit_close``).

Tenant map
----------

The tenant map turns a selector (VLAN ID or VNI) into a tenant index. It is a two-choice
cuckoo table: two tables of 512 sets with two ways. A selector can live in four places:
way 0 or 1 of set ``h[8:0]`` in table 0, or way 0 or 1 of set ``h[17:9]`` in table 1,
with ``h`` the map hash (formats chapter). MAP reads both sets, and KEY takes the valid
entry whose kind and ID match. No match gives the untracked cause 3, which follows the
untracked policy.

The host computes the hash and places every entry itself with map writes. When all four
places of a new selector are taken, the host moves one of the occupants to a free place
of its own other set, and repeats if needed. A move writes the entry at its new place
first and clears the old place afterwards, so a lookup between the two writes finds the
entry in either place and both name the same tenant. A lookup issued before a map write
sees the old map and one issued after sees the new map, because of the hold that follows
every host write.

Passes and the verify-pending table
-----------------------------------

A lookup takes two passes. The first pass finds the matching slots in both candidate
buckets (signature equal, entry not free), in the order half A way 0 to 7, then half B
way 0 to 7.

* No match: an opener runs admission in this pass. A non-opener is forwarded. A close
  message does nothing. No pending entry is kept.
* A match: the pass keeps its pending entry and reads the key record of the lowest
  matching slot. A TCP segment that is not an opener gets its forward verdict in this
  pass, because it is forwarded whatever the record says.

The second pass is issued when the read returns. If the pending entry is stale, the
pass is traced as kind 2 and does nothing at WRITE but put its pending entry into the
restart queue (32 places), which holds each entry with its kind, so that its head is loaded
from one table read. ARB issues the restart right after the returned reads, on the
same pending entry, as a first pass (kind 1) or, for a host delete, a delete pass
(kind 6). It starts with an empty failed-slot mask and sends no second verdict. A pass
that is not stale compares the record with the key:

* Verified: the pass acts on the slot. It resets the age, moves TCP opening to TCP
  established on an ACK, closes the entry on FIN or RST when ``final_fcs`` or ``close``
  is set and the segment is not an opener, treats an opener as a duplicate (forward), and
  sends the verdict if it is still owed.
* Failed: the slot goes into the pending entry's failed-slot mask, and the pass matches
  the current buckets again, skipping masked slots. A new match (for example an entry
  inserted since the first pass) is read and verified in turn. When no match remains,
  the opener runs admission in this pass.

The verify-pending table has 32 entries. Each holds the descriptor or host key, the kind
(lookup, delete, expiry, flush), the slot being read, a stale bit, the failed-slot mask
and whether the verdict has been sent. ARB takes an entry for every tracked descriptor
(a class other than untracked and cause 0), every host delete and every bucket step,
whether or not the operation will read. WRITE frees it again when the operation keeps no
read in flight, for example a first pass with no match or a bucket step with nothing to
read. A stale second pass keeps its entry for the restart.

In cycle A, ARB registers the lowest free entry as the entry on offer, and it takes
that entry at the slot edge. WRITE releases entries at the end of its cycle A, so a
release is seen by the next slot's choice.

All 32 entries can be in use at once, but at least one of them by the scanner, because a
descriptor or a host delete takes an entry only while at least two are free and only a
bucket step takes the last one. Traffic therefore holds at most 31. A restart keeps the
entry of the pass it restarts, so the rule does not touch it. We reserve the last entry to
bound the wait of a bucket step when the table is full. Every entry is then busy and one
of them waits for a scanner tag read, and a commit always frees its entry, stale or not,
so the step waits at most for the commit of one of its own earlier reads (scanner, below).
Without the reservation all 32 entries could be lookups, and each could run a chain of
up to 17 SDRAM reads (a stale read, one restart and 16 candidate slots) before the first
of them frees: about 1,628 slots if the controller served the entries in turn, and about
1,835 without that assumption, more than the walk can absorb. The core case
``model_core_stall`` expects at most 31 entries in use, where it expected 32 before, and
that expectation is the only one that this rule changes.

Every SDRAM request carries a pending entry as its 5-bit tag. A read carries the entry
that waits for it, and zero data. A write carries the entry of the pass that admitted
the opener, which means nothing to the controller and may be free again before the write
is served.

An insert into a slot, a free of a slot and a new key in a slot mark stale every pending
read of that slot, including a read that has returned but whose second pass has not
issued yet. An insert also clears that way from the failed-slot mask of every pending
entry whose candidate bucket it is. An age refresh marks nothing stale, otherwise one
busy connection would restart its own reads without bound.

Without the stale bit, a FIN whose verify was in flight while its slot was freed and
given a new key would close the new connection and decrement the old tenant. Without the
re-match, two datagrams of a new UDP flow whose key falsely matches an existing entry
would both fail against it and both be admitted, and the flow would hold two entries.
With 16 candidate slots and 12-bit signatures, a lookup in a full table falsely matches
about ``16 x 0.5 / 4,096 = 0.002`` slots, about eight in every 4,096 lookups. The model
counted 7.61 in 4,096 at 32,768 live entries (``runs/model_false_match.md``).

Each descriptor gets exactly one verdict: from its first pass, or from the second pass
that completes it, never from both, and never again from a restarted pass. A close
message gets none, and never admits.

Admission
---------

An opener with no verified entry is admitted when all eight checks pass. The first that
fails gives the denial reason:

== =================== =====================================================================
#  Reason              Fails when
== =================== =====================================================================
1  tenant disabled     ``enabled`` is clear
2  global limit        the live count is at or above GLOBAL_LIMIT
3  table full          neither candidate bucket has a free way
4  tenant sessions     the tenant's sessions are at or above ``session_limit``
5  tenant rate         the refilled tenant level is under 16 (one token)
6  source table full   the source has no entry and neither candidate set has a free way
7  source sessions     the source's sessions are at or above ``source_session_limit``
8  source rate         the refilled source level is under 16
== =================== =====================================================================

A host-side opener of a tenant with ``host_exempt`` set skips checks 5 and 8 and leaves
both buckets unchanged, but still counts against checks 1 to 4, 6 and 7.

An admitted opener inserts its entry (state UDP or TCP opening, age 0) into the bucket
with more free ways (half A on a tie), lowest free way, and writes its key record. It
adds one to the tenant's and the source's sessions, to the live count and to the tenant's
admitted counter, and stores the tenant and source levels less 16 with ``stamp = now``.
A new source takes the set with more free ways (set A on a tie), lowest free way, and
starts with ``source_burst`` tokens. A denied opener adds one to the tenant's denied
counter and logs a denial record, and writes nothing else: no bucket, no stamp, no
source entry.

A decrement never takes a tenant's or a source's session count below zero. A count that
is already zero stays zero, which the model reports as a violation because the count was
wrong before.

A tick is 2^14 core cycles (2^13 slots), 218.45 us. A rate of ``r`` gives ``r / 2^12``
tokens a tick, so ``r`` openers a second need ``rate = r x 2^12 x 2^14 / 75e6 = 0.895 r``.
For 100 openers a second the host writes 90 (100.6 a second).

Example 1: tenant rate 131,072 (32 tokens a tick), burst 1,600 (100 tokens), state
``tokens = 40``, ``stamp = 1,000``. An opener at ``now = 1,002`` gives ``elapsed = 2``,
``refill = (131,072 x 2) >> 8 = 1,024`` and ``level = min(1,600, 1,064) = 1,064``. The
check passes and stores 1,048 with stamp 1,002.

Example 2: source rate 4,096 (one token a tick), burst 160, ``tokens = 5`` at
``stamp = 16,380``. At ``now = 4`` the elapsed time wraps: ``(4 - 16,380) mod 2^14 = 8``,
``refill = (4,096 x 8) >> 8 = 128`` and ``level = min(160, 133) = 133``, so 117 is stored.

Example 3: tenant tokens 10 at ``stamp = now``. The level is 10, under 16, and the
opener is denied with reason 5 if checks 1 to 4 passed. Nothing is written.

The refill is truncated to 1/16 token at every update, so a bucket that is updated often
runs a little slow. At rate 90 with an opener every 46 ticks (100 a second), each update
adds ``(90 x 46) >> 8 = 16`` and loses 0.17 of a sixteenth, under 1.1%. The model uses
the same truncation.

Source table
------------

A source is a tenant and peer address pair. Each live source has its own entry: two
halves of 1,024 sets with eight ways, 16,384 places for 8,192 live sources. The key is
stored as the quotient of a keyed bijective hash (formats chapter), so an entry
identifies its source exactly in 32 bits, and two sources never share a bucket or a
count. Untagged hashed slots would have merged 63% of 8,192 sources into shared slots
by the design review's estimate, and 66% of the final set of the sharing run in
``runs/model_source_sharing.md``, which found no entry shared by two live sources.

A source becomes live at its first admission and stays live until it is idle: no
sessions and a full bucket. Two things free an idle source. A decrement that leaves the
session count at zero frees the entry at once if its refilled level equals
``source_burst``. Otherwise the scanner frees it on its walk over the source entries,
where each step refills one entry (stores its level with ``stamp = now``) and frees it
when its session count is zero and its level equals ``source_burst``. A source whose
last connection closed while its bucket was still refilling therefore stays until the
walk passes it after the bucket is full again. The 8,192 figure counts these lingering
sources too.

The source churn run in ``runs/model_churn_sources.md`` shows why the decrement frees as
well. With only the walk freeing entries, lingering sources raised the mean table load
from 8,410 to 9,932 entries, and one set overflowed in 3,000,159 source inserts over
three seeds. With the free at the decrement there was no overflow in 1,000,077 inserts.

A closed or expired connection finds its source again from the tenant and peer address
in its key record, so the record holds no source index. The source table is sized by a
churn run in the model at 8,192 live sources with the scanner's frees included, which
must show no overflow in a million inserts. At half load with two choices of eight ways,
an overflow needs nine live sources in both candidate sets at once.

The hash seeds are written by the host while the tables are empty (after reset, before
any port is enabled). Changing them with live entries would strand every entry.

Service quota
-------------

The service quota is the third admission level. A pair is a tenant and a destination
service, named by the pair key ``{tenant, side, tcp, port}`` of the formats chapter, and an
opener of a configured pair is admitted only while the pair's session count is below its
quota. An opener whose service has no pair is not limited at this level. The quota check
is the ninth, after the source rate, and a failure denies with reason 9. As before, when
any check fails nothing is incremented, and an admission adds one to the tenant's, the
source's and the pair's counts, inserts the entry and writes the key record in one
operation. A host-side opener of a host-exempt tenant skips only the token checks, so it
is still held to the quota.

We take the service from the side the opener arrives on because that is where its
destination is. For a network-side port the destination is the local port, for a
host-side port the peer port. A pair of a web service on port 443 of tenant 5 therefore
counts the connections opened towards the tenant's hosts, and another pair with side 1
counts those its hosts open towards the network.

In the pipeline the quota runs beside the source table. KEY forms the five set indices
from the pair key once the tenant is known, READ reads the five service map tables with
the other table memories, and SELECT compares each table's quotient beside its block RAM
and picks the hit, the pair index and the class. MATCH reads the session word of the
pair, with the block RAM's output register, and the quota value of the class. DECIDE
checks the count against the quota in its first cycle and forms the written word in its
second, and WRITE writes it.

=================== ============ ==========================================================
Step                Slot         Work
=================== ============ ==========================================================
pair hash           ``i + 2``    KEY: five set indices, tenant part in cycle B
map read            ``i + 3``    READ: five 512 x 36 block RAMs, end of cycle A
compares            ``i + 4``    SELECT: quotient compares, pick of hit, pair and class
session read        ``i + 5``    MATCH: session word at the end of cycle A, quota value
check               ``i + 6``    DECIDE: forward, count against quota, written word
session write       ``i + 7``    WRITE: end of cycle A
=================== ============ ==========================================================

The session memory is read in slot ``i + 5`` and written in slot ``i + 7``. The operations
issued in slots ``i - 1`` and ``i - 2`` write it at the ends of cycle A of slots ``i + 6`` and
``i + 5``, and a block RAM read misses a write made at the same edge, so both are missed.
The operation from ``i - 3`` wrote at ``i + 4`` and is seen. The read-to-write distance of
the session memory is therefore two slots, against four for the other tables, and its
forward is shorter: in the first cycle of DECIDE the operation compares its pair index
with the operation in WRITE (one ahead) and the one in write-behind register 1 (two
ahead) and takes the younger word that matches, else the memory word. Both are
registers, and the pair compares are made a slot early in MATCH against the operations
then in DECIDE and WRITE, so DECIDE only selects one of three 16-bit words ahead of the
compare with the quota. The core testbench's collision build, which
inverts every block RAM word read at the edge that writes its address, covers the session
memory too.

The pair index of an admission always comes from the map lookup of the same pass. The
pair index of a decrement always comes from the key record's service field, which the
insert wrote: a FIN or RST close, an expiry commit, a flush commit and a host delete all
read the record before they free the entry, and each decrements the record's pair when
``counted`` is set. The map is never looked up for a decrement. A pair that is removed,
moved or given another class while its connections live is therefore decremented exactly
once by each connection that was counted against it, and never by one that was not. The
invariant that the model checks after every event reads: a pair's count equals the live
entries whose record names it as counted.

A decrement of a count that is already zero leaves it at zero. The host can lower a quota
below a pair's count. The pair's openers are then denied until closes bring the count
below the quota, and the count never goes below zero. Raising the quota again admits at
once.

A pair index is given to a new key only after the old key's map entry is cleared and its
count reads zero (host operation 11), because the live connections of the old key still
name the index in their records. A host that breaks this rule sees the old key's
connections counted against the new key: the new pair starts at the old count, each old
connection's close decrements it, and its openers are denied earlier than its quota
says. Nothing else is affected, no count goes below zero, and the count reads correctly
again once the old connections have closed.

Host operations 9 (service write) and 10 (quota write) write at WRITE like a tenant map
write, and ARB's hold of seven slots after a host write covers both: the map is read in
slot ``s + 3`` and the quota value in ``s + 5``, so an operation issued at ``s >= h + 5``
already sees a write issued at ``h``. Host operation 11 returns the count of the pair that
DECIDE takes from the forward, so it includes every operation issued before it.

With no pair configured (every map entry invalid, as after reset) the core gives the
verdicts, counters and denial records of release 1.0, and every key record has a zero
service field as before.

Scanner
-------

The scanner walks the 8,192 signature buckets (half A, then half B), then the 16,384
source entries, then the 1,024 tenants, and starts again. Each visit is a step, which ARB
issues as an operation once it is due. A bucket step ages the bucket and reads the key
records of entries that have reached age 15, a source step refills and perhaps frees one
source entry, and a tenant step refills one tenant bucket. A source step first needs a
probe (below).

Ages advance by walk. The walks are counted from 0 after reset, and walk ``n`` advances
the ages of a state whose divider ``d`` (AGE_DIVIDER) is not zero when ``n mod d = d -
1``. A divider of 0 stops ageing for that state. The first step on a bucket advances the
age of each live entry of an advancing state by one, saturating at 15, and a step that
stays on the bucket for another read advances nothing. Each entry at 15 then gets one tag
read per step, lowest way first, and the scanner stays on the bucket until each has been
read. When the read returns, the commit frees the entry only if the read is not stale and
the age is still 15. A lookup that verifies in between resets the age, and the entry
lives on.

Schedule
~~~~~~~~

Steps keep a schedule, so that a step that waits does not delay the steps behind it. With
``G`` the SCAN_GAP in force, step ``n`` has the schedule point ``P(n) = P(n - 1) + G + 1``,
and it is due at ``P(n)`` or ``m = min(G, 32) + 1`` slots after the last step issued,
whichever is later. A step that issued late is therefore followed at ``m`` slots until the
steps are back on their points. At every SCAN_GAP that the host accepts ``m`` is 33, the
spacing of the product's floor, which the scanner run of release 1.2 showed inside every
rate budget under full load (``runs/scan_gap.md``). The smaller ``m`` of lower SCAN_GAP
values serves only testbenches built with a lower floor.

The scanner keeps the schedule in two registers that the core reset clears: ``since``,
the slots since the last step issued (14 bits, saturating), and ``lag``, how many slots
the last step issued after its schedule point (16 bits, saturating at SCAN_LAG_MAX =
65,535). With ``t_last`` the slot of the last step, a step is due in slot ``t`` when

    ``(t - t_last) + lag >= G + 1``  and  ``t - t_last >= m``,

and when it issues in slot ``t`` the lag becomes ``min(65,535, lag + (t - t_last) - (G +
1))``. The lag never goes negative, because the step was due. Only the clamp moves the
schedule: a step whose lag would pass 65,535 puts the next point at ``t - 65,535 + G +
1``.

The schedule runs on across walk boundaries, and a walk starts at the point of its first
step. A bucket step that stays on its bucket for another read is a step like any other,
and so is every step of a flush walk. The probe is not a step. It issues when the source
step is due, and the step issues at the end of the probe's window, so the window counts
as the step's wait and adds to the lag.

ARB offers the next step or probe only after the last step has passed WRITE, eight slots
after it issued, because the walk position (the next index, or another read on the same
bucket) is known only then. That sets the spacing at small SCAN_GAP values. Without waits:

================ ========================== ==========================================
SCAN_GAP         bucket and tenant steps    source steps
================ ========================== ==========================================
2 to 7           8 slots apart              16 (probe 8 slots after the step ahead,
                                            step 8 after the probe)
8 to 32          ``G + 1``                  ``G + 9``
33 to 39         33 while catching up       41, behind their points
40 and above     ``G + 1``, on their points ``G + 1``, each 8 slots after its point
================ ========================== ==========================================

At SCAN_GAP 2 the source steps are thus 16 slots apart, not ``G + 9 = 11``, and at 10 they
are 19. Up to 32, ``m = G + 1`` and the lag never shortens a gap, so every spacing is that
of release 1.2, and ``model_core_scan_spacing``, the top-level floor case and the scan run
keep theirs. From 40 on the probe window is absorbed: the first source step of a walk
comes ``G + 9`` after the last bucket step, the first tenant step ``G - 7`` after the last
source step, and every other step ``G + 1`` after the one before. A walk without expiries
then takes exactly ``25,600 x (G + 1)`` slots, 13,132,800 slots (0.350 s) at the default
of 512. From 33 to 39 a source step still needs 41 slots, so the source walk falls behind
and the bucket and tenant steps that follow catch up at 33. A walk then takes ``25,600 x
(G + 1)`` or 975,872 slots, whichever is more, the second when the clamp has moved the
schedule.

Host writes and resets act on the schedule as follows:

* A SCAN_GAP write. ARB uses the new value in the due test from the slot in which it sees
  it (``h + 8`` for a global write issued in slot ``h``). The lag and ``since`` are kept,
  so the next step is due at ``t_last - lag + G + 1`` with the new ``G``, or at ``t_last +
  m`` with the new ``m`` if that is later. A change from 1,600 to 32 makes a step due at
  once if 33 slots have passed since the last one.
* An AGE_DIVIDER write, a flush and a host delete do not touch it. A flush walk is a
  bucket walk on the same schedule.
* A core reset clears ``since`` and ``lag``, as if a step had issued in the slot before
  the reset ended, so the first step is due ``G + 1`` slots later as in release 1.2. It
  issues once ARB may issue (reset, below), and the slots until then count as its wait,
  so the steps after it come ``m`` apart until the lag is spent. After a global reset,
  which keeps ARB from issuing for about 110 us, that is about eight steps at the default
  SCAN_GAP.

Longest wait of a due step
~~~~~~~~~~~~~~~~~~~~~~~~~~

``W`` is the longest that a due step can wait from its due slot to its issue, a source
step's probe and probe window included. It follows from ARB's rules (operations, above),
term by term. Slots are 26.67 ns and SDRAM cycles 10 ns, so 8 cycles make 3 slots.

================================= ================ ========================================
Term                              Bound            Rule that bounds it
================================= ================ ========================================
host-write hold                   7 slots          ARB issues nothing for 7 slots after a
                                                   host write. No host operation issues
                                                   while a step is due, so only one
                                                   issued before the due slot can hold it
seed rebuild, with its hold       298 slots        a source seed write is followed by 298
                                                   empty slots, once, for the same reason
returned reads and restarts       64 slots         the overdue rule
Room rule                         25 slots         below
probe window                      8 slots          the step issues at the end of the window
probe redo                        7 slots and      at most one redo after the step is
                                  Room             overdue, none after a rebuild
full pending table                357 slots, then  below
                                  8 to the step
host operations, descriptors      none             they issue only before the due slot
================================= ================ ========================================

Room. The verdict FIFO has 32 places, and the transmit side takes one verdict in every
8 ns cycle and never stops, while the core writes at most one a slot. It therefore always
has room and never holds a step. The SDRAM request FIFO can. Returned reads and restarts
need room in it under the same limit as the step, and no host operation or descriptor
issues while the step is due, so while an overdue step lacks room nothing issues at all.
The registered room flag asks for four more free places than operations in MAP to WRITE.
Every operation that issued with room left a place for itself, and a host operation,
which issues without room, pushes no request, so the FIFO never has fewer free places
than operations in flight. Those operations leave within 7 slots and push at most one
request each, and then at most 4 requests must leave the FIFO before the step has room:
4 accesses of at most 10 SDRAM cycles, one refresh of at most 20 cycles and about 6 cycles
for the read pointer to reach the core and the flag, 66 cycles or 25 slots.

Full pending table. A bucket step needs a pending entry. If every entry is busy at the
due slot, at least one waits for a scanner tag read (passes, above). From the due slot on,
no descriptor and no host operation issues, so no new entry is taken except by the
scanner, and until the first entry frees, nothing can insert, free or give a slot a new
key, because each of those completes its operation and frees its entry. Until then every
request that reaches the SDRAM is a read. The scanner's read was sent by a bucket step at
least 33 slots before the due slot, so at the due slot it was already back or in the
controller's request path, which holds at most 43 requests (the FIFO's 32, the register
in front of the window, the window's 8, the pick register and the engine's activated
access). The window serves a read before every younger read of its bank, and a read of
another bank that goes first fits in the slack of the 10 cycles counted for each access,
so at most 42 accesses go ahead of it. Its commit then waits in the response
queue behind at most 31 responses, one for each other entry. Each of those either
completes, which frees an entry and ends the wait sooner, or reads again, and the Room
rule lets them issue only as the FIFO drains. The FIFO holds at most 31 requests when the
scanner's read leaves it, each of the 31 returned reads ahead of the commit adds one, and
a returned read has room whenever the FIFO holds at most 21 (four free places more than
the 7 operations that can be in flight). At most ``31 + 31 - 21 = 41`` requests must
therefore leave it. The commit passes WRITE 7 slots after it issues, the step takes the
freed entry in the next slot, and it needs room once more:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the wait
     - SDRAM cycles
     - Slots
   * - 42 accesses ahead of the tag read and the read itself, 10 cycles each (a write
       to the bank of the access before, the slowest)
     - 430
     -
   * - room for the returned reads up to the commit, 41 accesses
     - 410
     -
   * - room for the step, 4 accesses
     - 40
     -
   * - two refreshes, at most one every 750 cycles, 20 each
     - 40
     -
   * - read data return and the two crossings
     - 30
     -
   * - sum
     - 950
     - 357
   * - commit to the step's slot
     -
     - 8
   * - full pending table
     -
     - 365

A source seed write issued just before the due slot can meet a full pending table too.
No request leaves ARB during the rebuild, and the request path drains in its 298 slots
(795 cycles against at most 43 accesses and two refreshes), so the tag read has returned
when the rebuild ends and the returned reads then issue one a slot with room to spare.
The commit issues at the latest 31 slots after the rebuild and the step 8 slots later,
337 slots after its due slot.

Some terms add up and some cannot:

* The hold and the rebuild start before the due slot, and the overdue count runs through
  them, so a step held by a rebuild is overdue when it ends and issues first. They add to
  no other term: after 298 empty slots the request FIFO has room and no probe is out.
* The overdue threshold and Room add, and for a source step so do the redo and its
  window. A probe that issued before the step became overdue can still need a redo once
  the operations behind it have passed READ, so the second probe is offered at the latest
  7 slots after the step became overdue, waits for room and opens a window of 8 slots in
  which nothing else issues, 64 + 7 + 25 + 8 = 104 slots.
* The full pending table contains the overdue threshold, because the step is overdue
  long before its entry frees. If an entry frees earlier, the step waits at most 64 +
  25 slots.

For each kind of step:

======= ============================================ ====================
Step    Case                                         Longest wait (slots)
======= ============================================ ====================
bucket  full pending table and request path          365
bucket  seed rebuild and full pending table          337
source  seed rebuild, then probe and window          306
source  overdue, one redo and Room                   104
tenant  seed rebuild                                 298
tenant  overdue and Room                             89
======= ============================================ ====================

``W`` is 365 slots (9.7 us). The testbenches and the model use it as SCAN_WAIT_BOUND.
It is a bound by the rules, not a figure seen in a run: the scanner run of release 1.2
saw at most 21, 38 and 19 slots.

Walk length
~~~~~~~~~~~

Every tenant and source bucket is stored at least once a walk, with ``stamp = now`` at
the step's tick. Two stores ``L`` slots apart see ``floor(L / 8,192)`` ticks or one more,
so the 14-bit ``elapsed`` is right as long as ``L <= 2^27 - 2^13 = 134,209,536`` slots
(16,383 ticks). Between two steps ``n`` apart, issued in slots ``I(k)`` and ``I(k + n)``,

    ``I(k + n) - I(k) <= max(n (G + 1), n (m + W)) + W``,

with ``G`` the largest SCAN_GAP in force between them. Each due slot is at most ``G + 1``
after the schedule point before it, which is no later than the due slot before, or ``m``
after the last issue, which is at most ``W`` after that due slot, so due slots are at most
``max(G + 1, m + W)`` apart, and a step issues at most ``W`` after its due slot. The clamp
does not break this. It puts the next point at ``I - 65,535 + G + 1``, and since ``I`` is
at most ``W`` after its due slot and ``W`` is below 65,535, that point is still at most
``G + 1`` after the last due slot.

The scanner stores a tenant or source bucket again one walk later, after at most ``N = 8 x
8,192 + 16,384 + 1,024 = 82,944`` steps, when every way of every signature bucket expires
and takes a step of its own. With ``m = 33`` and
``W = 365`` the longest time between two stores is ``max(82,944 (G + 1), 33,011,712) +
365`` slots:

======== ==================== ================== ================ ==================
SCAN_GAP Longest walk (slots) Ticks              Inside the limit Share of the limit
======== ==================== ================== ================ ==================
32       33,012,077           4,029 or 4,030     101,197,459      24.6%
64       33,012,077           4,029 or 4,030     101,197,459      24.6%
512      42,550,637           5,194 or 5,195     91,658,899       31.7%
1,024    85,017,965           10,378 or 10,379   49,191,571       63.3%
1,600    132,793,709          16,210 or 16,211   1,415,827        98.9%
======== ==================== ================== ================ ==================

Up to ``G = 32 + W = 397`` the catch-up pace of 33 slots and ``W`` set the bound, and above
it the schedule does, so the worst SCAN_GAP is the ceiling of 1,600, where the walk is
``82,944 x 1,601 = 132,793,344`` slots and at most ``W`` more (3.54 s). The highest
SCAN_GAP that would still fit is 1,617, and ``W`` could grow to 1,585 before any SCAN_GAP
from 32 to 1,600 fails (at 1,585 the bound at ``G <= 32 + W`` is ``82,944 x 1,618 + 1,585
= 134,204,977``). The host unit clamps every SCAN_GAP write to the range 32 to 1,600
(interface chapter), the core takes SCAN_GAP from nothing else, and the ceiling stays at
1,600.

Under the rule of release 1.2, where a step was due SCAN_GAP slots after the last step
issued, every wait added to the walk. At 1,600 with every step held ``W`` the walk would
take ``82,944 x 1,966 = 163,067,904`` slots, beyond ``2^27``, and one seed write ahead of
every step already gave 149,264,384 slots at 1,500.

The model unit test ``longest_walk_within_elapsed_range`` runs the longest walk for real.
It fills every way of the table through admissions, ages every entry to 14, issues a whole
walk through the model's scanner in the core's order, commits each tag read before the
next step and places each step on the schedule above. The walk tests beside it start the
walk in the last slot of a tick, the worst phase, hold every step ``W`` slots after its
due slot, and check that a tenant refilled at both ends of the walk gets the refill of the
whole time between. Run under the rule of release 1.2 the same walk must show the wrap.
The core case ``model_core_scan_spacing`` checks the spacing without waits in the core's
issue trace over a whole walk at SCAN_GAP 10 (11 slots before every bucket and tenant
step, 19 before every source step). The scanner run at the floor checks every step's due
slot against the schedule and every wait against ``W``, and forces a full pending table
and a full SDRAM request FIFO while steps are due.

An entry's idle time before removal is between ``14 d`` and ``15 d`` walks plus the time
of its tag read. Up to SCAN_GAP 32 walks take what they took in release 1.2. Above it a
walk measured between issues can be shorter than its unloaded time by the lag carried
into it, at most 65,535 slots (1.75 ms), because the schedule points themselves never
come closer than ``G + 1``. With the defaults, walks of 0.350 s:

================= ======= ===================== ==================
State             Divider Walks to age 15       Idle timeout
================= ======= ===================== ==================
TCP opening       6       84 to 90              29 to 32 s
UDP               12      168 to 180            59 to 63 s
TCP established   60      840 to 900            294 to 315 s
================= ======= ===================== ==================

The issue trace reports the advance of a bucket step in bit 20 (TCP opening), bit 19
(UDP) and bit 18 (TCP established) of its payload, the order that the core and the model
use. The formats chapter gave these three bits in the opposite order and has been
corrected to match. With the defaults, walk 5 advances TCP opening alone, walk 11 TCP
opening and UDP, and walk 59 all three.

A source step refills and perhaps frees one source entry (above). It needs the tenant of
the entry for the tenant's source rate and burst, and the entry holds no tenant. The core
finds it with a probe, an internal operation that reads the walked entry and inverts the
source hash from its half, set and quotient. The probe is not traced. Between the probe
and its step ARB issues only returned reads and restarts, and nothing once the step is
overdue. Two things can change the
walked entry in the meantime, and both need an operation whose source set is the walked
set. A second pass or commit can free a live entry at its last decrement, after which an
insert can put another tenant's source in the way, and an insert can fill a way that the
probe saw free. The step therefore waits until every operation issued after the probe has
passed READ, and the probe is redone if one of those operations has the walked set and
can insert (a lookup or second pass, when the probe saw a free way) or can decrement (a
second pass or commit, when it saw a live one). The hazard is real: in
``model_core_probe`` the walked source is freed at its last decrement and another tenant's
source takes the way inside the probe's window, and a core without the redo refills that
source with the probed tenant's rate and burst. The redo is kept as it is, and the
overdue rule bounds how often it can happen.

Every free of a live entry, whether by close, expiry, delete or flush, decrements the
tenant's and the source's sessions and the live count and adds one to the tenant's
expired counter. Admitted minus expired therefore equals the tenant's sessions.

Delete and flush
----------------

A host delete carries a full connection key. It runs a delete pass, which matches and
verifies like a lookup, and a verified slot is freed. HOST_RESULT5 bit 0 reports whether
the key was found. A delete of a key with no entry changes nothing.

A flush removes every entry of one tenant. It runs as a mode of the scanner at the
scanner's own pace and priority, never at host priority, because reading up to 32,768
records takes about 1.8 ms of SDRAM time, far more than the 33 us of traffic that a 4 KB
packet buffer covers. The flush command only records the tenant. The flush starts with the
next bucket walk, once the walk in progress has passed the last tenant, and lasts that one
bucket walk. Every bucket step still advances ages as usual, and reads every live entry of
its bucket, one per step, whatever its tenant and age. The commit frees the entry when the
read is not stale, the way is still live and the record is valid and names the flushed
tenant. An entry of another tenant is kept, even at age 15, and expires on a later walk.
At the default SCAN_GAP, a flush of a full table takes ``(8,192 + 32,768) x 513 x 2 /
75e6 = 0.56`` s and reads 512 KB of records, 0.94 MB/s.

STATUS bit 7 is set from the flush command until the bucket walk has ended and every read
that it issued has been committed. Only one flush runs at a time. ARB holds a second
flush request until then, and the host unit keeps STATUS bit 6 set meanwhile.

A flush removes the entries of the tenant that are live when the walk passes their
bucket. The host disables the tenant first, otherwise entries admitted behind the walk
survive the flush.

Host operations
---------------

The core reads argument word ``n`` of a host request as ``args[32n +: 32]``, so ARG0 is
``args[31:0]``. It uses the fields below and ignores every other bit.

============= ==========================================================================
Operation     Fields used by the core
============= ==========================================================================
map write     ARG0[8:0] set, ARG0[10] table, ARG0[11] way, entry ``{ARG2[3:0], ARG1}``
config write  ARG0[9:0] tenant, the configuration from ARG1 upwards
state write   ARG0[9:0] tenant, the state from ARG1 upwards
snapshot      ARG0[9:0] tenant
delete        ``args[106:0]`` connection key (ARG0 to ARG3)
flush         ARG0[9:0] tenant
seed write    ARG0[3:0] word, ARG1 value
global write  ARG0[15:0] register address, ARG1 value
service write ARG0[8:0] set, ARG0[11:9] table, entry ``{ARG2[3:0], ARG1}``
quota write   ARG0[4:0] class, ARG1[15:0] quota value
service read  ARG0[10:0] pair
============= ==========================================================================

A map table has 512 sets, so a map write takes its set from ARG0[8:0] and ignores ARG0[9].
A state write takes tokens and sessions from its argument and stores ``stamp = now``, the
tick that the operation carries from ARB, ignoring the argument's stamp bits. The host
cannot read the tick count, and a tenant written empty with stamp 0 two seconds after
reset (tick 9,155) would otherwise get the refill of every tick since 0 at its next
opener, up to its whole burst.
A host delete is traced as kind 6, and again as kind 6 when it restarts.

Every host operation returns exactly one result. A delete returns it when it resolves,
with ``found``. A snapshot returns it from the statistics pipeline in slot ``s + 9``, two
slots after its WRITE, with every counter update of the operations issued before it, and
its data is ``{expired, denied, admitted}`` with the admitted count in bits [47:0]. Every
other operation returns its result at WRITE, a flush included, long before its walk
starts. The host unit sends the next operation only after the result.

Reset
-----

The core's reset is registered and fanned out as a tree. The synchronized core reset
(asynchronous assertion, synchronous release in its ``reset_sync``) sets a root register
and eight branch registers at once, one branch for each group in the table below. When
the core reset ends, the root clears at the next edge and every branch at the edge after
it, so every group leaves reset at the same edge, two cycles after the core reset. Each
branch drives the asynchronous resets of its own group. Assertion is therefore
asynchronous, and release is synchronous and comes from one register per group. A reset
net that crossed the die within one core cycle was the worst path of the first routed
device (``runs/pnr_full.md``).

Valid bits, state machines, counters, flags and the phase registers take the reset. The
data registers of the pipeline take none, because a clear valid bit makes their contents
irrelevant, and leaving them out keeps the branches small. This includes the WRITE
register and the write-behind registers. Their write flags follow from the bubbles that
pass in the first eight slots, long before ARB may issue.

================== ======================================================================
Branch             Registers it resets
================== ======================================================================
ARB                phase, descriptor heads' valid bits and read requests, response and
                   restart queues and their heads, operation count,
                   registered choice, entry on offer, room flag and pending-table write
                   enable, round robin, hold count, host busy, the scanner's ``since``,
                   ``lag``, overdue count and its due, overdue and in-flight flags, busy,
                   flush and stale bits, masks and slots of the pending table
MAP to READ        phases of MAP, KEY and READ, map read enable, valid bits of MAP, KEY
                   and READ
SELECT             phase, read enables of the signature, source and tenant memories,
                   valid bit of SELECT
MATCH              phase, valid bit of MATCH
DECIDE             phase, valid bit of DECIDE, live count, its limit flag and its Gray
                   copy
WRITE              phase, valid bit of WRITE, write cycle, sweep and table write enables,
                   pending mark, output strobes, statistics, release, keep and restart
                   flags
Statistics         phase, read enable, valid bits and write enable of the statistics
                   stages, snapshot strobe
Control            time base, sweep and ready, source hash rebuild, global registers and
                   seeds, flush state, scanner walk, probe state and walk counts
================== ======================================================================

Because all branches leave reset together, every phase register starts in cycle A in the
same cycle.

After reset the core sweeps every table memory, writing zeros to one address of each in
every cycle through the write registers of WRITE. No operation is in flight, so the
sweep need not keep to cycle A. The memories are 1,024 words deep (each quarter of the
signature table, each slice of the source table, tenant configuration and state,
statistics, and both block RAMs of the service sessions, so all 2,048 session words are
cleared), and the tenant map and service map tables of 512 words are written twice. The sweep takes
1,024 cycles (13.7 us). The core raises ready, and ARB starts to issue, once the sweep
has ended, the source hash columns are built (580 cycles, inside the sweep) and the
SDRAM controller reports ready. The SDRAM initialization takes about 100 us, so it
decides the moment. The descriptor heads request their first words from the cycle after
ready rises, so the first descriptor issues two cycles after ARB could first issue.
