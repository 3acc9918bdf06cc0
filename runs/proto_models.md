# Protocol model runs

## Host writes in the pipeline model, 121a854

`make -C proto` on 121a854: rumur v2025.02.02, gcc 12 with `-O2 -mcx16`, two threads for the
models and one for each variant, on a shared machine with a load average of 11 to 19. The
pipeline model now holds the pair's quota value and two places of its map entry, reads them
where the RTL does, and has ARB's hold of seven slots after a host write. Two new runs issue
host writes with operations of the pair (protocol models chapter, Host writes).

```
table: pass, 2242957 states, 122 s
pipeline: pass, 13264476 states, 154 s
pipeline_quota: pass, 12096192 states, 155 s
pipeline_move: pass, 1247358 states, 13 s
pipeline_move_no_hold: pass, 2756436 states, 33 s
pipeline_quota_no_hold: counterexample as expected, "service check against a quota not in force", 87999 states, 2 s
pipeline_move_hits_added: counterexample as expected, "pair count equals its counted entries", 69607 states, 1 s
pipeline_move_clear_first: counterexample as expected, "opener of a configured pair admitted without its count", 69607 states, 1 s
```

The model without host writes kept its 13,264,476 states. The sixteen earlier variants stopped
at the same checks with the same state counts as in release 1.1's record, and the eight
earlier counterexample cases still equal their traces. The three new variants give the cases `proto_quota_write_hold`,
`proto_move_both_places` and `proto_move_old_cleared_first`. All 22 protocol cases replay,
the 11 counterexample cases equal their traces, and the five edited copies are rejected,
the new one with `wrong_hold_case.txt: FAIL, line 21: operation offered in slot 1 issued in
8`. The whole target took 25 min 39 s (32 min of CPU), against 15 min 28 s for release 1.1
at a lower load. The new runs take about 3.5 min of it and their six builds about 6 min,
because gcc needs about a minute for each verifier on this machine. Building the 24
verifiers side by side would take most of the compile time off the wall clock.

The plan was to cut each host case to three operations, because the model without host
writes did not finish four in five minutes. The host runs offer only the pair's operations,
so four fit:

| Run | Operations | States | Time |
|---|---|---|---|
| pipeline_quota | a quota write and two of the pair | 1,507,188 | 17 s |
| pipeline_move | a move's two writes and one of the pair | 97,592 | 2 s, one thread |
| pipeline_quota | a quota write and three of the pair | 12,096,192 | 166 s at a load of about 15, 217 s at about 21, 155 s in the run above |
| pipeline_move | a move's two writes and two of the pair | 1,247,358 | 35 s on one thread, 13 s on two |

`make model` therefore runs four. At the highest load seen (217 s) the quota run leaves about
a quarter of the five-minute limit spare. Five operations were not tried.

The first full run on the changed model stopped at `pipeline_no_pair_forward`. The new check
of the quota in force compared the reference's count with the reference's quota, so a wrong
session forward hit it before the comparison of outcomes, and the three session-forward
variants no longer stopped at their recorded check. The check now takes the count that
DECIDE saw, so it tests the quota value alone and the comparison with the reference tests
the count. `pipeline_quota_no_hold` gave the same trace before and after.

Throwaway assertions on the passing runs at three operations (one thread each, stopped at the
first hit) showed that the runs reach the situations they are meant to cover:

| Situation | Trace (slot, operation) |
|---|---|
| an opener denied with the count above the quota in force | count 1, quota 1: 0 quota write 0, 8 opener K2 |
| an opener admitted after the quota was raised at the count | count 1, quota 1: 0 quota write 2, 8 opener K2 |
| a decrement with the count above the quota in force | count 1, quota 1: 0 quota write 0, 8 commit |
| an opener one slot ahead of a quota write, checked against the old value where the new one gives another outcome | count 0, quota 1: 0 opener K1, 1 quota write 0 |
| an opener that finds both places of the entry, counted once | 0 new place, 8 opener K1, 9 old place cleared |
| an opener that finds only the new place | 0 new place, 8 old place cleared, 16 opener K1 |
| a decrement of a counted connection between the writes of a move | 0 new place, 8 commit, 9 old place cleared |

The core testbench cannot present a host write in a protocol case, so the three new cases are
listed in `tests/known_misses.txt`. Built from 121a854 (`make -C tb/core all`) and run on each
alone, the replay fails them as expected, for example `proto_quota_write_hold.txt:17 cycle
5588: line 17: quota_write never issued`. The protocol models chapter lists what the replay
needs. The whole core testbench (`make tb-core`) was not run. The runs leave out what
that chapter lists for four operations, such as two quota writes, a move with three
operations of the pair, and map entries added or cleared during a run.

## Service sessions in the pipeline model, a1ad34d

`make -C proto` on a1ad34d: rumur v2025.02.02, gcc 12 with `-O2 -mcx16`, a machine with a
load average of 6 to 11. The pipeline model now has the session memory of the service
quota at its read-to-write distance of two slots, with one pair, a quota of 1 or 2 and a
starting count one below the quota or at it (doc/protocol_models.rst).

```
table: pass, 2242957 states, 137 s
pipeline: pass, 13264476 states, 147 s
pipeline_no_pair_forward: counterexample as expected, 294186 states, 3 s
pipeline_pair_write_only: counterexample as expected, 387830 states, 5 s
pipeline_pair_behind_only: counterexample as expected, 294186 states, 4 s
pipeline_decrement_by_map: counterexample as expected, 232547 states, 3 s
```

The other twelve variants stopped at their counterexamples as before (52 to 583,751
states, 0 to 22 s). The pair's settings tripled the pipeline model's start states, from
3,667,864 states and 29 s, and no model had to be cut. The whole target took 15 min 28 s.
Every case check passed: all 19 protocol cases replay, the 8 counterexample cases equal
their traces, and four edited copies are rejected, two of them service cases (a final pair
count changed, and `deny 9` turned into `admitted 1`). The four new variants' cases are
`proto_service_spacing1_no_forward`, `proto_service_spacing2_write_only` and
`proto_service_removed_pair`, and the core testbench replays them with the four written by
hand (tb/core/README.md).

Both Murphi models were run on the slot pipeline with `make model` (which runs `make -C proto`): rumur v2025.02.02, the generated C built by gcc 12 with `-O2 -mcx16`, two threads for the models and one for each variant, on a shared machine with a load average between 9 and 15. Every figure below comes from the verifiers' own summary lines.

```
table: pass, 2242957 states, 116 s
pipeline: pass, 3667864 states, 29 s
table_reorder: counterexample as expected, "verify read misses the latest record", 52 states, 0 s
table_free_not_stale: counterexample as expected, "verified slot no longer holds the key", 5037 states, 1 s
table_mask_kept: counterexample as expected, "admission runs while the connection is live", 393966 states, 17 s
table_stale_ignored: counterexample as expected, "verified slot no longer holds the key", 5037 states, 0 s
table_stale_in_flight: counterexample as expected, "verified slot no longer holds the key", 5064 states, 0 s
pipeline_no_write_behind: counterexample as expected, "outcome differs from one-at-a-time execution", 141925 states, 1 s
pipeline_one_write_behind: counterexample as expected, "outcome differs from one-at-a-time execution", 170195 states, 2 s
pipeline_match_product: counterexample as expected, "tables differ from one-at-a-time execution", 141687 states, 1 s
pipeline_no_decide_forward: counterexample as expected, "outcome differs from one-at-a-time execution", 85238 states, 0 s
pipeline_forward_numbers: counterexample as expected, "outcome differs from one-at-a-time execution", 85238 states, 1 s
pipeline_stale_no_compare: counterexample as expected, "free of a way that no longer holds its connection", 100376 states, 1 s
pipeline_stale_at_issue: counterexample as expected, "free of a way that no longer holds its connection", 100376 states, 1 s
```

The whole target took 8 min 28 s, most of it in gcc, which needs about half a minute for each pipeline verifier on the loaded machine. `cases` found the five pipeline case files equal to the counterexamples they came from, replayed all twelve protocol cases, rejected a copy of `proto_spacing3_no_write_behind` with its last expectation edited (`differs from the counterexample of pipeline_no_write_behind`) and rejected the table case with a wrong expectation (`wrong_case.txt: FAIL, line 18: verdict 3 is drop 5`).

## Moving the pipeline model to the two-cycle slot

The pipeline model used to take one rule per core cycle, over one bucket of two ways, one source that always had an entry and no connection keys. It forwarded whole tables, so it could not show design review findings 15 and 16: a forward into DECIDE that carries numbers but not the entry they belong to, and a stale decision that misses the free of the operation one ahead. It now takes one rule per issue slot and runs cycles A and B inside it, with the block RAMs read and written at the end of cycle A, the live count as a DECIDE register, the pending table marked at the slot edge and the stale decision in cycle B of DECIDE. The bucket holds three connections of two sources, and the sources compete for one source way, so an entry can be created, matched, withdrawn and freed.

Three new variants break the rules of findings 15 and 16. `pipeline_forward_numbers` gives DECIDE the numbers of the entry it matched in MATCH and nothing else, and two openers of one new source in adjacent slots then both take way 0. `pipeline_stale_no_compare` drops the compare with the operation ahead, and `pipeline_stale_at_issue` takes the stale bit at issue. Both let a commit and a FIN's second pass in adjacent slots free one entry twice. The old `pipeline_stale_unforwarded` is gone, because the stale bits are no longer forwarded with the bucket.

A throwaway variant whose forward only withdraws ways, and never returns a way that the operation ahead frees, also failed: a commit of way 0 followed by an opener of K2 in the next slot put K2 in way 1, where one-at-a-time execution gives way 0. The forward therefore carries the freed way too, as the protocol models chapter says. Throwaway assertions, run on the first slot version of the model before its stage registers were split (which changed no rule), also showed that the passing model reaches each situation of the two findings: a repeated SYN matching the entry of the SYN one slot ahead, a denial for source sessions and one for a full source set right behind the insert of a new source, an opener of the other source taking the way of an evicted source one slot later, a FIN restarting behind a commit one slot ahead, and a commit, an insert on the freed way and a FIN in three adjacent slots.

| Pipeline model | States | Time | Note |
|---|---|---|---|
| one rule a cycle, four operations, no keys (c213b55) | 12,706,117 | 138 s | before the slot change |
| one rule a slot, three operations, every stage register a full record | 3,428,532 | 49 to 59 s | verifier C of 4.3 MB, 2.4 min in gcc, the whole target 23 min |
| the same with stage registers split into operation, read word and decision | 3,667,864 | 29 s | verifier C of 1.6 MB, about 32 s in gcc |
| the same with four operations | stopped at 34,390,000 | 300 s | 6,123,859 states still queued, no error up to then |

The counterexample search starts with the loosest tenant (two tokens, session limits of 2, global limit 3) and issues new connections first, so that each trace is two openers or a commit and a close, which the core testbench can place. With a tight first start state the shortest traces used source steps, which it cannot.

## Core testbench replay

`make -C tb/core proto` replayed the twelve cases on the core RTL of commit 19f19c3, which still issues one operation a cycle, so each slot of a case is read as a cycle:

```
PASS proto_spacing1_no_decide_forward.txt: 41 issues, 16 verdicts, ...
PASS proto_spacing3_no_write_behind.txt: 41 issues, 16 verdicts, ...
PASS proto_tick_refill_product.txt: 42 issues, 16 verdicts, ...
  proto_commit_then_fin.txt:14 cycle 22659: line 14: commit never issued
  proto_duplicate_syn_adjacent.txt:18 cycle 22636: final source sessions is 2, the case wants 1
3 of 12 cases failed
```

Nine cases pass, the six that were there before among them. The three failures are in the replay, not in the core. The replay can place a FIN's second pass but not an expiry commit (`proto_commit_then_fin`, `proto_commit_insert_fin`), and it gives every opener a fresh key, so the second SYN of `proto_duplicate_syn_adjacent` is a new connection and is admitted. The core and the bit-exact model agreed on every output in all twelve. The three cases are listed in `tests/known_misses.txt`. The testbench's self-test (`make -C tb/core selftest`) passes with the regenerated cases.

## Not checked

The pipeline model issues three operations a run and leaves out what the protocol models chapter lists (collisions, the second bucket and source set, host writes and their hold, ages, restarted reads). The table cases are still written by hand from their traces. The core RTL has not yet been moved to the slot, so no case has been replayed against the slot timing itself, and the connection K3 of the second source appears in no case that the testbench can run.
