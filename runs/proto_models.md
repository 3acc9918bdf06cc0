# Protocol model runs

Both Murphi models were run with `make -C proto` (which `make model` calls): rumur v2025.02.02, the generated C built by gcc 12 with `-O2 -mcx16`, two threads, on a shared machine with a load average near 10. Every figure below comes from the verifiers' own summary lines.

```
table: pass, 2242957 states, 117 s
pipeline: pass, 12706117 states, 138 s
table_reorder: counterexample as expected, "verify read misses the latest record", 52 states, 0 s
table_free_not_stale: counterexample as expected, "verified slot no longer holds the key", 5037 states, 1 s
table_mask_kept: counterexample as expected, "admission runs while the connection is live", 393966 states, 18 s
table_stale_ignored: counterexample as expected, "verified slot no longer holds the key", 5037 states, 1 s
table_stale_in_flight: counterexample as expected, "verified slot no longer holds the key", 5064 states, 0 s
pipeline_no_write_behind: counterexample as expected, "outcome differs from one-at-a-time execution", 100109 states, 2 s
pipeline_one_write_behind: counterexample as expected, "outcome differs from one-at-a-time execution", 121816 states, 2 s
pipeline_match_product: counterexample as expected, "tables differ from one-at-a-time execution", 100301 states, 1 s
pipeline_no_decide_forward: counterexample as expected, "outcome differs from one-at-a-time execution", 57184 states, 1 s
pipeline_stale_unforwarded: counterexample as expected, "close of a free way that is not stale", 64912 states, 1 s
```

Models and variants together, with the builds, took 6 min 52 s. The table model also proved its liveness property (every pending entry and the SDRAM queue can drain from every state) and found no stuck state. A second run of the full target, including `cases`, gave the same states and counterexamples in 8 min 49 s, with the table model at 203 s and the pipeline model at 148 s, because the machine was busier. The table model is therefore the one to watch against the five-minute limit. `cases` replayed the nine test cases, all passing, and rejected the copy with a wrong expectation (`wrong_case.txt: FAIL, line 18: verdict 3 is drop 5`).

## Getting the models under five minutes

The first table model had two keys. It ran clean (1,772,210 states, 89 s), but so did its variant without the failed-slot mask clearing, which should have failed. With two keys a pass that fails on the other key's slot has no further match, so the mask never matters. A third key with the same signature found the missing rule at once, but the model grew to 9,248,298 states and 572 s. We then made the pending entries a scalarset, kept the SDRAM queue sorted by slot (only the order within a slot matters) and fixed the global limit at 2 instead of letting the host toggle it.

The first pipeline model (four operations, ticks 0 to 2, every start state with tokens from 0) was stopped after 30 minutes at 201 million states with 42 million queued. Ticks 0 and 1 are enough to cross one tick boundary, tokens start at 1 or 2, and each operation's view and expectation are undefined once used.

| Model | Before | After |
|---|---|---|
| table, three keys | 9,248,298 states, 572 s | 2,242,957 states, 117 s |
| pipeline, four operations | stopped at 201 M states, 30 min | 12,706,117 states, 138 s |

A table model with three pending entries reached the five-minute limit (`timeout 300`, exit 124) after 8,030,000 states with 1,086,503 still queued and no error up to then, so the committed model keeps two.

## Not checked

The models leave out what the protocol models document lists, in particular more than two pending entries, flush mode, the source table geometry and signatures in the pipeline model. The pipeline model issues at most four operations a run. The variants run on one thread for a repeatable counterexample. The test cases have been replayed only by `proto/check_cases.py`, not yet on the core RTL.
