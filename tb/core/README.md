# Core testbench

The testbench runs `rtl/core/core.sv` alone in Verilator with `CAC_ISSUE_TRACE` defined. The
core reports every operation it issues through `cac_issue`, the model (`model/`) runs the
operation at once, and the verdicts, SDRAM requests, denial records and host results that
leave the core later are compared one for one with the model's, in order. The model also
checks its invariants after every operation and recounts its tables at the end of a case.

The testbench models the four descriptor FIFOs, the host request port and an SDRAM that
answers reads after a random latency, in any order, with the data as of the request.
`make -C tb/core test` builds it and runs every `tests/cases/model_core_*.txt`, and fails when
any case has a mismatch, a model violation, a failed expectation or a time-out. The commands
of a case file are listed above `Bench::command` in `tb_core.cpp`.

| Case | What it drives |
|---|---|
| `model_core_basic` | every denial reason, duplicate and SYN+FIN openers, closes and close messages, deletes, snapshots, the untracked policy |
| `model_core_race` | two openers of one tenant, source and bucket issued 1 to 5 cycles apart at the last tenant token, tenant session, source token and source session (made by `race_case.py`) |
| `model_core_collide` | signature collisions (zero connection seed): a new flow's second datagram inside the first one's verify window, a key matching two slots, 8 new flows of 3 datagrams |
| `model_core_stall` | SDRAM replies held until the 32 pending entries are taken, a host operation meanwhile, then released |
| `model_core_stale` | verifies made stale by a close or a delete, restarts without a second verdict, refreshes that mark nothing stale |
| `model_core_expiry` | idle expiry, tenant flush, and an entry of another tenant at age 15 when the flush walk reads it |
| `model_core_traffic` | 8,000 random frames of five tenants over a small key space at random latency |

A burst in a case is checked to issue in consecutive cycles, so a race that the scanner or a
second pass pushed apart fails rather than passing at the wrong spacing.
