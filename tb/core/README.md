# Core testbench

The testbench runs `rtl/core/core.sv` alone in Verilator with `CAC_ISSUE_TRACE` defined. The
core reports every operation it issues through `cac_issue`, the model (`model/`) runs the
operation at once, and the verdicts, SDRAM requests, denial records and host results that
leave the core later are compared one for one with the model's, in order.

The core issues at most one operation per two-cycle slot, at the end of the slot's cycle B, so
every issue falls on a cycle of one parity. The testbench learns that parity from the first
issue after a reset, fails a run that issues in a cycle A, and counts every position of a case
in slots: `op 3` of a protocol case, the spacing of `after_free`, a burst, `wait N` and the gap
of `traffic`. The SDRAM read latency (`latency`) stays in cycles. The model also
checks its invariants after every operation and recounts its tables at the end of a case.
The model frees an idle source with full tokens at its last decrement, as the core chapter
requires.

The testbench models the four descriptor FIFOs, the host request port and an SDRAM that
answers reads after a random latency, in any order, with the data as of the request. The
commands of a case file are listed above `Bench::command` in `tb_core.cpp`.

## Descriptor heads

ARB picks among the four descriptor heads, not the FIFOs (core chapter). Each FIFO of the
testbench is a first-word fall-through FIFO with a registered empty flag: a word pushed
before cycle `t` shows in `t`, and a `desc_read` in a cycle pops the word at its end. The head
requests in the cycle after the flag falls and is full a cycle later, so a frame pushed in
cycle A of slot `s` is on offer to ARB from slot `s + 1`, and a port issues at most every
other slot. The testbench therefore pushes a frame in cycle A of the slot before the one in
which it is to be on offer. `desc_read` says nothing about ARB's choice any more, so the
round-robin position comes from the issue trace: a first pass of the oldest descriptor of its
port that has not issued yet is a take and moves the round robin past that port, and a
restart, which issues an older descriptor again, moves nothing. A descriptor counts as in
flight until it issues, so `idle` waits for the heads as well. A core reset loses the
descriptors in the heads, and the testbench drops them with the model's state.

`after_free` at a spacing of 2 or more pushes its frames once the trace shows the free, a slot
ahead as above. The trace shows the free only at the end of its own slot, too late for a frame
on offer in the next one, so at spacing 1 the frames are pushed before the free is seen. For
a second pass or commit, they go in with the freeing pass's SDRAM reply, which issues in the
slot in which the reply is presented (cycle A) or the next (cycle B). Which reply frees is
decided by issuing its pass on a copy of the model. A walk step that frees an idle source has
no reply. Its probe issues when the step is due and the step eight slots later, ARB takes no
descriptor in between, so the frames are pushed four slots into that window once a copy of
the model shows that the next source step frees. A free that was not foreseen fails the
command, as does any frame that issues off its slot.

| Target | Runs |
|---|---|
| `make -C tb/core test` | the self-test below, then every `tests/cases/model_core_*.txt`, every `tests/cases/proto_*.txt` and the short rate runs (the mixed one also with 2,048 pairs, and one walk of the scanner run at SCAN_GAP 32), each case in a simulation of its own, eight at a time (`JOBS`); 2 min 59 s on the RTL of 07a33cf against about 11 minutes in one simulation, and 4 min 17 s four at a time with the build on c03088e, the core with descriptor heads (43 of 43 pass), 3 min 18 s in `make tb-core JOBS=4` on a91ee8d with the build made beforehand (46 of 46 pass), and 4 min 16 s three at a time (`JOBS=3`) on f834056 with the build made beforehand, on a loaded machine (50 of 50 pass) |
| `make -C tb/core proto` | the protocol model cases alone |
| `make -C tb/core rate-short` | the short rate runs alone |
| `make -C tb/core rate` | the full rate runs, outside CI, figures in `build/tb_core/core_rate.txt` |
| `make -C tb/core scan` | the scanner run below at SCAN_GAP 32 for 1.4 s of core time and at 64 for 120 ms, outside CI (16 min 4 s on f834056 on a loaded machine, where the run at 32 failed on 5 descriptor FIFO overflows just after its forced hold; both runs pass on 8d9e83f, which counts those frames with the hold's), figures in `build/tb_core/scan_gap.txt` and runs/scan_gap.md |
| `make -C tb/core collide` | every case again on block RAMs that invert a word read at the edge of a write to it, outside CI; on 61e5806 40 of 40 pass with 13,678 such words read, 48 of them in the session memory (13 min 39 s with the build) |
| `make -C tb/core rules` | the race, new-key, commit-close, source-free, probe and scanner cases and the scanner run at SCAN_GAP 64 on copies of the core with one rule taken out (`rules.py`), each of which must fail, outside CI; 6 of 6 fail on 61e5806 (535 s one copy at a time), and 12 of 12 on the RTL of release 1.3 (11 in 468 s, and `schedule_12` in 78 s once a335650 had brought its lines to the RTL) |

Each run fails on a mismatch with the model, a model violation, a failed expectation or a
time-out.

## Case files

| Case | What it drives |
|---|---|
| `model_core_basic` | every denial reason, duplicate and SYN+FIN openers, closes and close messages, deletes, snapshots, the untracked policy |
| `model_core_race` | two openers of one tenant, source and bucket issued 1 to 5 slots apart at the last tenant token, tenant session, source token and source session (made by `race_case.py`) |
| `model_core_collide` | signature collisions (zero connection seed): a new flow's second datagram inside the first one's verify window, a key matching two slots, 8 new flows of 3 datagrams |
| `model_core_room` | traffic with five free places in the verdict and SDRAM request FIFOs, so that the room flags throttle ARB; the core checks in simulation that its early flags imply the rule of the core chapter |
| `model_core_stall` | SDRAM replies held until 31 pending entries are taken (the last one is the scanner's), a host operation meanwhile, then released |
| `model_core_stale` | verifies made stale by a close or a delete, restarts without a second verdict, refreshes that mark nothing stale |
| `model_core_expiry` | idle expiry, tenant flush, and an entry of another tenant at age 15 when the flush walk reads it |
| `model_core_traffic` | 8,000 random frames of five tenants over a small key space at random latency |
| `model_core_source_free` | 16 sources filling one pair of source sets, freed at the last close, host delete, flush and idle expiry and by the source walk, with new sources issued 1 to 5 slots behind the close |
| `model_core_new_key` | two openers of one new source, and of one new connection (a SYN twice, a flow's first two datagrams), issued 1 to 5 slots apart at a source session limit of 1, and openers right behind the walk's free of an idle source, one of another tenant taking the freed way first |
| `model_core_commit_close` | an expiry commit followed by the second pass of the same connection's FIN 1 to 5 slots later, and by a new connection in the freed way 1 to 5 slots behind the commit with the FIN after it (connection seed of one bit, so the keys' buckets and signatures are chosen by address) |
| `model_core_probe` | the source walk's probe window: the walked source freed at its last decrement and its way taken by another tenant's source between the probe and the source step |
| `model_core_scan_spacing` | one whole walk at SCAN_GAP 10 on an empty table, every source step 19 slots after the step before (its probe waits 8) and every other step 11, then one at 2, every source step 16 and every other step 8 (the next step waits until the last has passed WRITE), both checked against the schedule |
| `model_core_seed_repeat` | host writes repeated as soon as each result returns at SCAN_GAP 40: a hundred SCAN_GAP writes, behind which no step waits more than one hold of 7 slots, then a source seed word ten times in the bucket walk and ten in the source walk, each holding exactly one step; the walk catches up and takes exactly 25,600 x 41 slots |
| `model_core_probe_window` | thirty replies of the walked source set presented one every 3 slots from the slot after the probe at SCAN_GAP 32: the probe is redone behind them until the step is overdue, then goes first, and the step must have been overdue with its wait within the 104 slots that the core chapter gives an overdue source step |
| `model_core_state_stamp` | tenant state writes at tick 40 with stamp 0 and with a stamp three ticks ahead: the next three openers see at most one tick's refill, one admitted and two denied for the rate, and the tokens left are checked |
| `model_core_service_spacing` | two openers of one pair at the last unit of its quota, 1 to 5 slots apart, network side, host side, host-exempt with no tokens and UDP, on one port and on two; three openers with two units left; an opener denied by its source limit ahead of one that takes the unit |
| `model_core_service_decrement` | a FIN close, a host delete and a flush commit of a counted connection meeting an opener of its pair 1 to 3 slots apart, the decrement first or the opener first |
| `model_core_service_expiry` | the same with expiry commits, nine connections aged together |
| `model_core_service_quota` | a quota lowered below the count and raised, quota and map writes between openers, service reads 1 to 8 slots behind an admission and behind denials and closes |
| `model_core_service_map` | pairs removed, moved (once with an opener between the two writes) and given another class while their connections live, an index reused after its count read zero and once before, a map filled to 80% under random traffic of its pairs |

A burst in a case is checked to issue in consecutive slots, so a race that the scanner or a
second pass pushed apart fails rather than passing at the wrong spacing.

`release` lets held SDRAM replies go and fails unless their second passes and commits issue
first, back to back and of the kinds named. With a fixed latency the replies keep the order
of their reads, so a case can put one returned read an exact number of slots behind another.
`wait_step` runs until the source walk steps on a given source's entry (or one before it), and
`after_free source` places frames behind the next free of a source entry.

The header of each case says how its fault shows. The race, new-key, commit-close,
source-free, probe and scanner cases are run by `make rules` on copies of the core with one
rule taken out (`rules.py`), and each must fail there. A copy may change several lines and
run several cases or runs, all of which must fail. On 61e5806 the first six copies failed
(runs/mutants.md). On the RTL of release 1.3 every copy fails:

| Copy | Rule taken out | Case |
|---|---|---|
| `bucket_behind` | MATCH's bucket forward from write-behind registers 1 and 2 | `model_core_race` |
| `tenant_behind1` | the tenant state forward from write-behind register 1 | `proto_spacing3_last_session` |
| `source_identity` | the source set and quotient in the forward into DECIDE | `model_core_new_key` |
| `source_taken` | the source way taken by the operation ahead, withdrawn from DECIDE's free ways | `model_core_new_key` |
| `stale_compare` | DECIDE's compare with the slot that the operation ahead frees | `model_core_commit_close` |
| `source_freed` | the source way freed by the operation ahead, counted free in DECIDE | `model_core_source_free` |
| `probe_redo` | the probe sent again after an operation behind it met the walked set | `model_core_probe` |
| `schedule_12` | the step due from its schedule point: due SCAN_GAP + 1 slots after the last issue instead, with the core's own schedule check changed alike | `model_core_seed_repeat`, the scan run at SCAN_GAP 64 |
| `host_first` | a due step ahead of host operations | `model_core_seed_repeat` |
| `reserve` | the last free pending entry kept for the scanner | `model_core_stall` |
| `overdue` | an overdue step ahead of returned reads, and nothing else while its probe is out, with the core's own check of it | `model_core_probe_window` |
| `state_stamp` | a host state write stamped with its own tick | `model_core_state_stamp` |

`model_core_probe` had lost its hold on the redo before release 1.3, and it passed on the
copy, on the RTL of release 1.2 (dfb5e9e) as well. Its two second passes issued one and two
slots before the probe: the room flags are registered, so the probe issues two slots after
the verdict FIFO's room comes back, and the replies, released one slot after it, went
first. Since 50757b4 the case releases them two slots after the room (`wait 2` after `space
verdict 32`), passes on the core and fails on the copy as its header says (the last of @1's
openers denied with reason 8). `model_core_probe_window` fails on the copy too, because no
probe is redone.

On the RTL of release 1.3 the copies fail with these first lines:

```
probe_redo   model_core_probe.txt:49 verdict port 1 seq 2 drop, model port 1 seq 2 forward
schedule_12  model_core_seed_repeat.txt:17 bucket step 1 in slot 1182957, 8 slots after its due slot 1182949: slot 1182949 of the wait empty
             rate_scan:0 bucket step 5 in slot 2633, 32 slots after its due slot 2601: first pass issued in slot 2603 while the step was due
host_first   model_core_seed_repeat.txt:18 bucket step 49 in slot 1053602, 64 slots after its due slot 1053538: host operation issued in slot 1053538 while the step was due
reserve      model_core_stall.txt:73 expect pending: model has 32, case wants 31
overdue      model_core_probe_window.txt:86 source step 216 in slot 281551, 107 slots after its due slot 281444: second pass issued in slot 281508 while the step was overdue
state_stamp  model_core_state_stamp.txt:15 verdict port 1 seq 0 forward, model port 1 seq 0 drop
```

`make selftest` sees the spacing case fail with a source spacing of 15 at SCAN_GAP 2
("16384 steps off their spacing, the first at walk 1 index 0 16 slots after the step before,
not 15").

`model_core_race` passes without the tenant state forward, because its keys share one bucket
and signature: its second opener matches the first one's new entry, verifies it and decides in
its second pass, as the case's header says. The tenant state forwards are left to the pipeline cases.

Sources that compete for one pair of source sets are made with `set_pair`, which solves the
source hash for peer addresses named `@0` upwards. `after_free` places frames a given number
of slots behind the next free of a live entry and fails when they issue in another slot.
In the form `N+` the frames may also wait behind operations that ARB ranks above descriptors,
which a free by the scanner needs because the next scanner step often follows at once.

## Service pairs

A case configures a pair with `pair`, which places it through the model's placement routine
(`cac/service_place.hpp`) and sends the routine's writes as service map writes. `unpair`,
`reclass` and `move_pair` change a placed pair the same way, and `pairs` fills the map with random
keys, so that later adds move entries along augmenting paths. After every `idle` the testbench
reads the count of every pair index given out with a service read and fails on any difference
from the model, which checks after every operation that a pair's count equals the live entries
whose record names it. `expect pair` also wants a given count from both.

The service quota cases are written by `service_cases.py`. Their races run in timed blocks. Each
line of a block presents one operation in its slot (a descriptor in the head of its port,
pushed in cycle A of the slot before, or from cycle A a held read as a response or a host
request), and the block fails unless each issues in its planned slot with nothing else in
between. The second of two openers of one port on offer a slot apart issues two slots behind
the first (`at 2/1`), because the head refills only after its take. `at 9/2` presents an operation in slot 2 and wants
it issued in slot 9, which checks ARB's hold after a quota or map write in slot 1. A decrement
comes from a held read: `hold_read` holds the next read of a named entry, a FIN then makes that
read, `delete_held` sends a host delete whose read is held, and `age_out` and `flush_held` run the
scanner at SCAN_GAP 1 until the tag reads of the named entries are held.

The service cases were seen to fail on copies of the core with one rule taken out:

| Rule taken out | Case | How it fails |
|---|---|---|
| the session forward from WRITE | `model_core_service_spacing` | two openers of one pair back to back in the setup leave the count at 1, not 2 |
| the session forward from write-behind register 1 | `model_core_service_spacing` | the same for openers two slots apart |
| the younger of the two forwards first | `model_core_service_spacing` | the third of three openers in slots 0, 1 and 2 is admitted over the quota |
| ARB's hold after a quota write | `model_core_service_quota` | the opener presented in the hold issues in slot 2, not 9 |
| the sweep of the session memory | `model_core_service_quota` | pair 1800 reads 2 after the core reset |

## Protocol model cases

Every counterexample of the two Murphi models is replayed on the RTL from its own case file
(format in the protocol models chapter). The binary recognizes such a file by its `model`
line. Each replay writes the seeds, solves the keyed hash for keys of the wanted bucket pair
and signature, and fills the low ways of both buckets with entries of a filler tenant
(1,000) through real openers. The global limit is raised by the number of fillers, and
`final live` is checked against the case's figure plus the fillers.

| Model | Fillers | Case slots on the core |
|---|---|---|
| table | ways 0 to 5 of both buckets | A0, A1, B0, B1 are ways 6 and 7 of bucket A and of bucket B |
| pipeline | ways 0 to 6 of both buckets | way 0 is way 7 of bucket A, way 1 is way 7 of bucket B |

Table cases run with every SDRAM request held. `sdram write` and `sdram read` complete the
oldest request to the slot, which must be of the named kind and, for a read, of the named
operation's pending entry. `pass N` presents the returned record, so the second pass issues
in the next slot, and the trace must show it. Tenants 1 and 2 get the case's limits, a
burst of one token and no refill. Each event settles before the next starts.

Pipeline cases set up their start state with real operations inside one tick: live ways by
openers, source tokens by openers of another bucket of the same source that close again,
and one FIN per `close` whose verify read is held. The tenant state and the case's limits
(`session_limit` for the tenant, `source_session_limit` for the source) are written last.
K1 and K2 are two fixed keys of the one source, so an opener of K1 while way 0 holds K1 is a
duplicate of a live connection.

A case with a pair (`pair_keys`, `counted_ways`, `pair_count`) keeps the local port out of the
solved key bits. The keys named in `pair_keys`, and those of ways counted at the start, get the
pair's port and the others another one. Each way is admitted while the pair is mapped if it is
counted at the start and while it is not otherwise, the map is set as `pair_keys` says with the
other limits, and its class gets `pair_quota`. `final pair count` reads the count from the core
and the model, and `final counted` checks the service field that the core wrote into each live
way's record. K3 needs a source of its own in the same source set, which
the replay does not arrange, and fails the case.

A `commit` needs a held tag read of way 0 at age 15, which takes 15 walks of the scanner.
Way 0 is therefore admitted first, and the walk runs at SCAN_GAP 1 with an age divider of 1,
so that only TCP opening entries age and the UDP fillers do not. The tag read of way 0 is held,
SCAN_GAP goes back to 8,191 and the age divider to 0, and the rest of the setup starts 50
cycles into the next tick. The walk has refilled the source entry by then, so its stamp is
set again only by an opener in the case's tick (way 1 or a source opener of another bucket),
and the setup fails when there is none. The tag read issues at about cycle 9.4 million, some
30 s of simulation. Only way 0 can be committed, as in the model.

Held reads are then released from cycle A of the slot in which ARB is to issue each pass, and
each opener is pushed in cycle A of the slot before, on the network-side ports 0 and 2 in turn,
so that it is in a head of its own when its slot comes and keeps the side of the pair key. A `tenant_step` needs the scanner: it is run
into the tenant walk at SCAN_GAP 1, its step spacing is measured at SCAN_GAP 300, and
SCAN_GAP is then set so that the next tenant's step lands at the planned cycle. That
tenant becomes the case's tenant. A `source_step` cannot be placed this way and fails the
case.

The trace must show every operation in its planned slot and tick, and no other operation
between the first and the last. The outcome is read from the core's own outputs (verdict,
denial reason, SDRAM write slot, live count on the status port, snapshot counters) and
from the model, which has matched the core one output at a time. An opener whose SDRAM
request is a write was admitted into that way, and one whose request is a verify read
matched it. A commit that freed its way `expired`. The core drops a stale commit where the
model restarts it, so a commit that wrote nothing gives `restarted` when the model held its
read stale. Tokens and stamps are not visible at the core's ports and are checked in the
model only.

Host writes of a case are the pair's. A `quota_write` goes to the pair's class, and a move
takes its two writes from the placement routine, which writes the entry into the next of the
key's other places that is free (`service_write new`) and clears the place the setup used
(`service_clear old`). The case decides which of the two comes first. Each write is presented
at the host port from cycle A of its slot and issues in it, because ARB ranks host operations
above descriptors, and it is matched in the trace by its request. An operation offered in the
hold that follows a host write is planned at the slot of its `expect S issued T` line, and the
case runs to the last planned issue, so the hold must stay empty. `expect S written` wants the
core's host result for the write. The core has no read of a quota value or a map entry, so
`final quota` and `final map` are checked in the model, whose outputs have matched the core's,
and a valid place must also name the pair and its class.

Each of these checks was seen to fail once on a91ee8d, on a copy of a case with one line
changed: `final quota 1` and `expect 1 issued 7` in `proto_quota_write_hold`, `final map 1 1`
in `proto_move_both_places`, and `expect 9 admitted 0` for the second write of
`proto_move_old_cleared_first`.

Three pipeline cases were seen to fail on copies of the core with one rule taken out:

| Case | Rule taken out | How it fails |
|---|---|---|
| `proto_duplicate_syn_adjacent` | the signature compare of the forward into DECIDE | the second SYN is admitted into way 1 (SDRAM write to B7 where the model reads A7) |
| `proto_commit_then_fin` | DECIDE's compare with the slot that the operation ahead frees | the FIN closes the expired entry again, live count one below the model's |
| `proto_commit_insert_fin` | the way freed by the operation ahead in the forward into DECIDE | the opener is admitted into way 1 (B7), not the freed way 0 |
| `proto_commit_insert_fin` | MATCH's compare with the slot that WRITE marks | the FIN closes the new connection in way 0, live count one below |

`proto_quota_write_hold` fails on a copy of the core whose quota writes set no hold, because
its opener then issues in slot 1, reads the old quota of 1 and is admitted, where the model,
which takes the write first, denies it. On a91ee8d the copy was made and run from the top of
the checkout with

```
copy=$PWD/build/tb_core_quota_hold
files=$(grep -E '/cac_pkg.sv$|^rtl/core/' rtl/files.f)
for f in $files; do mkdir -p $copy/$(dirname $f); cp $f $copy/$f; done
sed -i 's/ || host_request.opcode == HOST_QUOTA_WRITE;/;/' $copy/rtl/core/core.sv
make -s -C tb/core BUILD=$copy/build RTL="$(for f in $files; do printf '%s ' $copy/$f; done)" $copy/build/obj/Vcore
$copy/build/obj/Vcore $PWD/tests/cases/proto_quota_write_hold.txt
```

which takes `HOST_QUOTA_WRITE` out of `host_write_op` and printed

```
  proto_quota_write_hold.txt:17 cycle 5586: verdict port 0 seq 14 forward, model port 0 seq 14 drop
  proto_quota_write_hold.txt:17 cycle 5586: core sent SDRAM write of slot 19775 that the model did not
  proto_quota_write_hold.txt:18 cycle 5628: line 18: opener issued at slot 1 of the case, not 8
FAIL proto_quota_write_hold.txt: 43 issues, 15 verdicts, 14 SDRAM requests, 0 denials, 27 host results compared, 14 admitted, 0 freed, 0 restarts, 0 verify failures, 0 pending at most
1 of 1 cases failed
```

The two move cases were not run on a copy without the hold. `proto_move_both_places` is the
case of SELECT's OR of the two places' hits, `proto_move_old_cleared_first` replays a move in
the wrong order, and a move in the specified order keeps the pair at every spacing without the
hold (protocol models chapter).

`proto_commit_insert_fin` passes without DECIDE's compare, because its FIN is two slots
behind the commit, so MATCH catches the free. `proto_commit_then_fin` and
`proto_commit_insert_fin` still pass without the signature compare, as neither has two
openers of one key.

`make selftest` (part of `test`) must see three replays fail with the expected message: a
copy of `proto_spacing3_last_session` expecting the wrong denial reason, a copy of
`proto_close_before_duplicate_syn` expecting the wrong verdict, and
`proto_spacing3_no_write_behind` with its last opener presented one slot late (`--skew 1`).
It must also see `model_core_source_free` fail with `--skew 1`, which pushes the frames of
every `after_free` a slot late, so its first opener issues two slots behind the close.

`make collide` builds the core with `CORE_RAM_SCRAMBLE_COLLISION`, which inverts every block
RAM word read at the edge that writes its address, and runs the cases again. In the device such
a word is undefined, and the core must never use it. The core counts such reads only in total.
This build makes the ports of every `core_ram` public (`collide.vlt`), so the testbench counts
them for each memory as well, checks that both totals agree, and prints the count of the session
memory's two block RAMs on a line of its own. The target fails unless that count is above zero.

## Rate runs

The SDRAM answers each read after 60 to 534 ns of controller latency (uniform, up to the
worst paced read of the early-enable controller in the SDRAM chapter) plus 90 ns of request and response
crossing, and returns nothing during a 1.2 us refresh stall every 7.8 us. Frames arrive
every 672 ns on each port. A descriptor FIFO that holds 31 entries when a frame arrives
counts an overflow, because the port accepts a frame only with room for two entries.

| Run | Traffic | Fails when |
|---|---|---|
| `--rate link US` | one UDP flow in both directions of link A, the host side 336 ns behind | a frame after the first costs other than exactly one verify read, a restart, FIFO wait plus verdict latency of one frame above 2,291 ns, a FIFO overflow |
| `--rate mixed US GAP` | four ports of eight tenants, 10% openers, 5% FINs, the rest established; tenant 3 disabled and flushed at 30% of the run | a FIFO overflow, the flush not complete, sessions left in tenant 3, a full pending table, an operation of lower priority issued while a second pass or commit waited, FIFO wait plus verdict latency of one frame above 3,299 ns |

`--pairs 2048` before `--rate` configures 2,048 pairs in the runs that follow, four a tenant for
every side, protocol and port of a range. In the link run they belong to its one tenant and
include the flow's service. In the mixed run every flow takes its local port and its peer port
from the pairs' two ranges, so that every opener names a pair on the side it arrives on. Class
`c` has a quota of `c + 2`, so the low classes deny with reason 9 now and then. At the end every
pair's count is read and compared with the model. `make rate` runs both runs with and without the
pairs.

The 2,291 ns is the 4 us limit less the header in, parser output, descriptor crossing,
verdict crossing and transmit start terms of the budgets chapter, for the deepest header, and
3,299 ns the same for a 64-byte frame, which is every frame of the mixed run. SCAN_GAP counts
slots. CI runs 1 ms of the link run and 20 ms of the mixed run at SCAN_GAP 8, so that the flush
walk starts and ends inside the run (a walk takes about 9.6 ms at that gap, because a source
step waits for its probe to pass WRITE), and the mixed run again with the pairs. The full runs
are 10 ms and 60 ms at SCAN_GAP 32.

## Scanner schedule

The testbench keeps the scanner's schedule from the issue trace alone, as the core chapter
gives it: with `G` the SCAN_GAP in force (a global write issued in slot `h` counts from
`h + 8`) and `m = min(G, 32) + 1`, a step is due in slot `t` once `(t - t_last) + lag >= G + 1`
and `t - t_last >= m`, and when it issues the lag grows by `(t - t_last) - (G + 1)`, up to
65,535. The first step after a reset sets the schedule going and is not checked. Its due
slot is the first slot of the unbroken run of due slots that ends at its issue, and its wait
runs from there. After `schedule on` in a case, and all through the scanner run, every step
must issue in a due slot, within W = 365 slots of its due slot (`WAIT_BOUND` in
`schedule.hpp`, the bound that the core chapter derives), and with every slot of its wait
explained:

* from the due slot on, nothing but returned reads and restarts issues, except while the
  last step has not passed WRITE (8 slots after it issued), which keeps the step from being
  offered at SCAN_GAP below 8,
* an empty slot of a bucket or tenant step's wait lies in the hold after a host write (7
  slots), in a seed rebuild (298 empty slots after a source seed write in all), before the
  last step has passed WRITE, in a slot where the testbench gave the request or verdict FIFO
  fewer than 16 free places (and the slot after, as the core's room flags are registered),
  or, for a bucket step, with every pending entry busy,
* a source step's probe takes the first slot that none of these takes, and the step issues
  in the first slot from 8 after the probe in which no operation issued behind the probe is
  still in MAP, KEY or READ. It may issue later only when one of those had the walked source
  set, which redoes the probe, and only returned reads and restarts issue behind the probe,
* from 64 slots after the due slot the step is overdue, and nothing issues ahead of it but
  the returned reads that free an entry for a bucket step that has none,
* a step's wait lies in at most one seed rebuild, and a seed write holds at most one step.

`seed_repeat` and `write_repeat` present a host write again as soon as the one before has
returned, as a host that polls STATUS would. `drip` presents held replies one every so many
slots from a slot counted from the last step. `schedule off` prints the longest wait of each kind of step, the steps overdue, those behind
a redone probe and those held by a seed rebuild, and `expect` can check these figures.
`walk_length` checks the walk that ends against `max(n (G + 1), n (m + W)) + W` for its `n`
steps, and against an exact length when given one.

## Scanner run

`--rate scan US GAP DIVIDER` runs the scanner at SCAN_GAP `GAP` and AGE_DIVIDER `DIVIDER`
with the SDRAM of the rate runs and all four ports at line rate: a 64-byte frame every
672 ns on each port, 0.4% of them openers of new flows (half UDP, a third TCP and a sixth
SYNs that are never answered), 0.1% FINs, and the rest ACKs and datagrams of a pool of
1,000 live flows. Each new flow pushes a random one out of the pool, and that flow falls
silent, so its entry ages out. The host sends an operation every 6 to 20 us, one at a
time, because the SPI at 10 MHz needs 5.6 us for the shortest HOST_COMMAND write:
snapshots, configuration writes, GLOBAL_LIMIT and SCAN_GAP written again with their
values, service reads and host deletes of pool flows.

Every step is checked against the schedule as above. The traffic alone never fills the
pending table and never takes the room, so the run forces both while steps are due. Once a
run, from a tenth of it on, the SDRAM replies are held from a bucket step's tag read that
leaves more of its bucket to read, until every pending entry is busy and a bucket step has
been due for 16 slots, then let go. Descriptors and host deletes may take at most 31
entries, so the table fills only once two tag reads are out, and the run fails if it is ever
full outside the hold. The ports back up during the hold, and frames that find their FIFO
full then are counted apart from the overflows that fail the run. From a fifth of the run
on, once before a bucket step and once before a source step, the SDRAM request FIFO reports
no free place from two slots before the step is due until 100 slots after. The waits of the
steps due in these windows are printed. A run too short to see a tag read says that the
pending table was not forced, and a run shorter than four walks need not force the FIFO.

Each whole walk, from one first step on bucket 0 to the next, must fit
`max(n (G + 1), n (m + W)) + W` for its `n` steps. The record also scales each walk to the
SCAN_GAP ceiling of 1,600 with the schedule, not with the waits: step `k` is due `k x 1,601`
slots after the walk's start, and a wait shorter than `1,601 - 33` slots is made up before
the next step is due, so the same steps with the same waits take `n x 1,601` slots plus the
last step's wait, which we bound by the walk's longest wait. The longest walk of 82,944 steps
is given the same way, with the run's longest wait and with W, against `2^27 - 2^13`.

An entry's idle time runs from the issue of the operation that last refreshed it (its
admission or a verified second pass) to the issue of the commit that frees it. The
advancing steps on its bucket between the two must number exactly 15. For a state of
divider d the idle time must lie between 14 d walks without waits and 15 d walks as long as
the longest whole walk of the run, with as many bucket steps for tag reads again as a walk of
the run had at most, plus the tag read: up to seven more steps on the bucket at the longest
bucket step wait of the run, the request at WRITE, the slowest SDRAM read with a refresh
stall, and a returned read for every pending entry ahead of the commit. Up to SCAN_GAP 32 a
walk without waits takes what it took in release 1.2, `25,600 (G + 1) + 16,384 x 8` slots.
Each state must see a removal once the run lasts longer than 15 d + 3 walks. `make scan` ages
TCP opening, UDP and TCP established at dividers 1, 2 and 3, so that a divider applied to
the wrong state moves its removals out of their window, and runs 120 ms more at SCAN_GAP 64,
where the probe window is absorbed and a late step pulls the next ones to 33 slots. Up to
SCAN_GAP 32 the schedule gives the due slots of release 1.2, so only the run at 64 tells the
two rules apart. CI runs 30 ms of it at 32, one whole walk with the checks of every step, in
which no entry reaches age 15. Its first walk starts while the setup's host writes wait
behind the first step, and it is measured from there.
