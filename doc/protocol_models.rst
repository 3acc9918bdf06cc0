Protocol models
===============

The connection table is kept consistent by a small protocol between the core pipeline, the
pending table and the SDRAM key store. Two Murphi models check it with rumur before the
core RTL is trusted. The first follows the messages of the protocol (passes, verifies,
inserts, expiry and host delete) with every core operation taken as one atomic step. The
second follows the core pipeline cycle by cycle and shows that it gives exactly the result
of running its operations one at a time, which is what entitles the first model to treat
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

The model (``proto/pipeline.m``) has the eight stages of the core pipeline. Each rule is
one core cycle, in which ARB either issues an operation or leaves a bubble. Between
cycles the tick count may advance. An operation issued at cycle ``i`` reads memory at
``i + 3`` and writes at ``i + 7``. MATCH forwards from WRITE and the two write-behind
registers, youngest first, and DECIDE forwards from WRITE. Forwarding takes a table only
from an operation that wrote it, since a denial writes no bucket. There is no other
forwarding and no stall.

============================ ==========================================================
Part                         Size in the model
============================ ==========================================================
Bucket                       one bucket of two ways, free or live
Pending reads                one stale bit a way, set by an insert or a free of the way
Tenant                       tokens, stamp and session count
Source                       one entry, tokens, stamp and session count
Live count                   0 to 2
Operations                   four a run: opener, close of a way, tenant step, source step
Time                         ticks 0 and 1, one token a tick, burst of two tokens
Start states                 64: way 0 free or live, tokens 1 or 2 in either bucket,
                             tenant and source session limits 1 or 2, global limit 1 or 3
============================ ==========================================================

Issue spacing is free, so every spacing from 1 cycle up to the read-to-write distance
plus one (5 cycles) and beyond is covered, with any mix of kinds. A close models the
second pass of a verified FIN. It closes its way unless the way's stale bit is set, and
then it restarts. Every operation is also applied at issue to a reference copy of the
tables. DECIDE must reach the reference outcome (admitted into the same way, the same
denial reason, closed, restarted or refilled), and WRITE must leave the tables exactly
equal to the reference after the same operation. The invariants of the counts are
checked on the reference.

Two rules had to be decided because the stage list leaves them open.

* The stale bits of the pending table are pipeline state like the tables. An insert or a
  free sets them at WRITE, and a second pass reads them, so they must be forwarded with
  the bucket (at MATCH from WRITE and the write-behind registers, at DECIDE from WRITE).
  Without that, two verified FINs of one connection on consecutive cycles both close it
  (``pipeline_stale_unforwarded``).
* The refill product formed at MATCH uses the youngest stamp that MATCH sees, which
  cannot include the operation one ahead, still in DECIDE. When that operation writes
  the bucket, DECIDE must use the elapsed time from its stamp, which is its issue tick
  and so is known a cycle early. Keeping the MATCH product refills twice across a tick
  (``pipeline_match_product``).

Left out: signatures and key matching (one bucket, every opener a new key), the source
table's sets and freeing, tenant configuration writes, host operations and the pending
table beyond its stale bits. Runs are limited to four operations, so an operation meets
at most three older ones inside its window of four.

Results
-------

Both models run without error.

=========== ============ ========== ============================================
Model       States       Time       Result
=========== ============ ========== ============================================
table       2,242,957    117 s      no error, no deadlock, liveness proved
pipeline    12,706,117   138 s      no error
=========== ============ ========== ============================================

The times are for two threads on a shared machine.

Broken variants
---------------

Each check must be seen to fail. ``make -C proto variants`` builds each model with one
rule removed (the ``VARIANT`` constant) and passes only if the search stops at the
expected assertion. The variants run on one thread so that the counterexample is the
same every run, and the pipeline variants issue two operations so that the trace is the
shortest one. Each counterexample is kept as a test case.

========================== ======================================== ================================
Variant                    Rule removed and check that fails        Test case
========================== ======================================== ================================
table_reorder              SDRAM reorders one record's requests.    proto_same_record_order
                           A duplicate SYN's verify overtakes the
                           insert's write and reads no record.
table_free_not_stale       A free marks no read stale. A FIN        proto_close_before_duplicate_syn
                           closes the entry, then a duplicate SYN
                           verifies against the freed slot.
table_stale_ignored        The second pass ignores the stale bit.   proto_close_before_duplicate_syn
                           Same trace as above.
table_stale_in_flight      Only reads still in flight are marked.   proto_close_before_duplicate_syn
                           Same trace, both reads had returned.
table_mask_kept            An insert leaves the failed-slot mask.   proto_insert_clears_mask
                           K3 is admitted twice.
pipeline_no_write_behind   MATCH forwards from WRITE only.          proto_spacing3_no_write_behind
                           Openers at cycles 0 and 3 both admitted.
pipeline_one_write_behind  One write-behind register.               proto_spacing4_one_write_behind
                           Openers at cycles 0 and 4 both admitted.
pipeline_match_product     DECIDE keeps the MATCH refill product.   proto_tick_refill_product
                           A tenant step at cycle 1 refills twice.
pipeline_no_decide_forward DECIDE forwards nothing.                 proto_spacing1_no_decide_forward
                           Openers at cycles 0 and 1 both admitted.
pipeline_stale_unforwarded Stale bits are not forwarded.            proto_double_close_stale
                           Closes at cycles 0 and 1 both decrement.
========================== ======================================== ================================

The three table variants that share a trace start with a SYN of K1 that is admitted into
A0, then a second SYN and a FIN of K1 that both read A0. The FIN's second pass closes the
entry, and the second SYN, whose read returned before the close, would then refresh a
free slot as a duplicate. The test case puts the FIN ahead of the second SYN, because the
core issues second passes in response order and the model does not.

``proto_spacing3_last_session`` is a directed case of design review finding 1: two
openers of one tenant three cycles apart with one session left. It lies inside the
pipeline model's start states, passes in the specified model and fails in
``pipeline_no_write_behind``.

Test cases
----------

Each case is a text file ``tests/cases/proto_<name>.txt``. Everything after ``#`` is a
comment, and the first comment line says what the case shows. Lines hold words separated
by spaces.

============================= ===================================================
Line                          Meaning
============================= ===================================================
``model table|pipeline``      which model the case comes from
``found NAME...: "TEXT"``     variants that produced it and their failed check,
                              or ``directed``
``config NAME VALUE...``      a setting at the start, before any event
``expect ...``                the outcome of one operation (list below)
``final ...``                 the state after every event (list below)
============================= ===================================================

Other lines are events in the order given. ``proto/check_cases.py`` replays every case
one operation at a time by the specification's rules and checks its ``expect`` and
``final`` lines, and ``make -C proto cases`` runs it, together with a copy of one case
whose expectation was made wrong, which must fail.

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

Pipeline cases use one tenant, one source and one bucket of two ways, with every opener a
new key. The source and the bucket of all openers must be the same.

============================== ===================================================
Pipeline line                  Meaning
============================== ===================================================
``config ways_live MASK``      live ways at the start (bit 0 is way 0), each with a
                               pending read that a close may finish
``config tenant_tokens N``     tenant tokens at the start, stamp 0
``config source_tokens N``     source tokens at the start, stamp 0
``config burst N``             burst of both buckets, in tokens
``config rate N``              refill of both buckets, tokens a tick
``config session_limit N``     tenant session limit (``source_session_limit`` too)
``config global_limit N``      global entry limit
``tick N``                     the tick count from the next operation on
``op C opener``                an opener issued at cycle C
``op C close W``               second pass of a verified FIN of way W at cycle C
``op C tenant_step``           scanner tenant step (``source_step`` for the source)
``expect C admitted W``        admitted into way W (``deny R``, ``closed``,
                               ``restarted``, ``refilled``)
``final ways B0 B1``           the live bit of each way
``final tenant sessions S...`` tenant fields after the run (``tokens``, ``stamp``),
                               ``final source`` likewise
``final live L``               the live count
============================== ===================================================

At the start the session counts and the live count equal the number of live ways. In the
core's units one token is 16, so a burst of two tokens is 32 and one token a tick is a
rate of 4,096. Cycles count core cycles of ARB issue. Only the spacing between the
operations matters, so a testbench may shift them all by the same amount.
