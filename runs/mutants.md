# Planted faults, first draws

The first five rows of `tests/mutants.tsv` came from two draws, both restricted to the
units whose testbenches existed and ran at the time (core and host) and to the
constraints and flow settings:

    python3 scripts/mutants.py draw --count 3 --seed 1 --units core,host,constraints,flow
    python3 scripts/mutants.py draw --count 2 --seed 2 --units core,host,constraints,flow

The rows were written before any of them ran. The second draw replaced m002, found
equivalent, and m003, which survived. The top-level testbench was left out because it
could not build yet (it needs the SDRAM model of `tb/sdram`), and the parser, port and
SDRAM units had no testbench at the time.

| Row | Line | Operator | Check |
|---|---|---|---|
| m001 | `constraints/cac.lpf`, `IOBUF PORT "phy2_rxc" IO_TYPE=LVCMOS25;` | io_standard_changed, to LVCMOS33 | `make pins` |
| m002 | `rtl/core/core.sv`, `core_ram #(.WIDTH(18), .DEPTH(4096)) sig_ram (` | constant_off_by_one, 4097 | `make tb-core` |
| m003 | `rtl/host/host_flash.sv`, `flash_sck <= 1'b1;` | constant_off_by_one, `1'b0` | `make tb-host` |
| m004 | `rtl/core/core.sv`, `localparam logic [1:0] STAT_SNAPSHOT = 2'd3;` | constant_off_by_one, `2'd2` | `make tb-core` |
| m005 | `rtl/host/host.sv`, `port_enable_register <= '0;` in the reset branch | reset_value_dropped | `make tb-host && make -C tb/fourstate test` |

## Results

All runs used `--jobs 1`, because each testbench build already takes two cores. The
last full run took 476 s:

    m001  constraints/cac.lpf:78      io_standard_changed  make pins     caught                  0 s
    m002  rtl/core/core.sv            constant_off_by_one  make tb-core  equivalent, not run     0 s
    m003  rtl/host/host_flash.sv:184  constant_off_by_one  make tb-host  SURVIVED               13 s
    m004  rtl/core/core.sv:73         constant_off_by_one  make tb-core  CHECK FAILS UNPLANTED 113 s
    m005  rtl/host/host.sv:285        reset_value_dropped  make tb-host && make -C tb/fourstate test  caught  80 s
    unplanted: make pins: passes in 0 s
    unplanted: make tb-core: FAILS, exit 2 in 140 s
    unplanted: make tb-host: passes in 20 s
    unplanted: make tb-host && make -C tb/fourstate test: passes in 100 s
    4 planted, 2 not caught, 476 s

| Row | First run | Last run | Reason |
|---|---|---|---|
| m001 | caught | caught | `pinplan: phy2_rxc: IO_TYPE LVCMOS33, plan says LVCMOS25` |
| m002 | not judged | equivalent | every address of the RAM is 12 bits, see the planted faults document |
| m003 | survived | survived | the host testbench has no flash model and never looks at the flash pins |
| m004 | not judged | not judged | `make tb-core` fails without the fault |
| m005 | survived | caught | the four-state check now looks at `port_enable` |

m001 was caught by the pin check in under a second. m004 could not be judged, because
`model_core_expiry` and `model_core_log_full` fail on the unplanted core as well. With the
fault in place, six more cases fail (`model_core_age`, `basic`, `race`, `reset`, `stale`
and `traffic`), so the row should turn to caught once the core passes its own cases. The
run still counts it as a miss until then.

## m003, flash clock stuck low

Holding the flash clock low in the high half of each bit leaves the flash controller
without a single rising edge. The host testbench still passes all twelve cases, because
its harness has no flash model and its only flash case reads back what it wrote to the
flash registers and the page buffer. The row stays live and CI fails on it
until a case drives a flash model (the top-level testbench has `flash_model.sv`) or the
host harness checks the flash pins.

## m005, dropped reset of the port enables

In the first run the row survived both of its checks. Verilator starts every register
at zero, so the host testbench reads the expected 0 from `PORT_ENABLE` after the only
reset of `host_reset_values`, which comes before any write. In the four-state run the
enables were X, but the ports stay idle without traffic and an `if` on X falls to the
else branch, so no pin went unknown. We added the handshake and configuration nets of
`cac_top` to the four-state check, and the row was caught on the next run:

    ERROR 2072.0 ns: port_enable is xxxx

| Check | Before | After |
|---|---|---|
| `make -C tb/fourstate test` on m005 | passes, 0 unknown values | fails, `port_enable` X from 2072 ns |

The host testbench would catch this too if `host_reset_values` wrote every register
before resetting it.

## Four-state check on a bad input

The four-state check was also tried on two hand-made faults in a scratch copy, neither
of which is a table row. Dropping the reset of `read_binary` in `host_log_ring` failed
with `host_irq` X from 2132 ns (84,332 unknown values in 84,451 checks). Dropping the
reset of `init_done` in `sdram_engine` passed while only the pins were checked, because
`init_done` stays X behind an `if` and the SDRAM pins stay at NOP. With the nets inside
`cac_top` checked it fails, with `sdram_ready` X from 2093 ns.

| Fault | Pins only | Pins and top-level nets |
|---|---|---|
| `host_log_ring`, `read_binary` reset dropped | fails, `host_irq` X | fails, `host_irq` X |
| `sdram_engine`, `init_done` reset dropped | passes | fails, `sdram_ready` X |
| none | passes | passes, 0 unknown values in 84,450 checks |

## Not run

`make pack`, the check of the flow rows, was not run as a row because no flow row has
been drawn. One unplanted `make pack` took 5 min 14 s on one core. A flow row would make
it the longest check in the run, about as long as the clean run of the same target
beside it. We did not time the run with `--jobs 4`. From the times above, the longest
single check took under 3 minutes, so four jobs on free cores should finish well inside
8 minutes.

## Run with every check passing clean

After the core's flush and log-ring fixes and the flash testbench, the whole table was
run again on the tree of commit 2b8be4e with `make mutants` (four jobs, 260 s). Every live row is
caught and every check passes on the clean tree. Row m003 now names the flash testbench,
which has the flash model that the host testbench lacks.

| Row | Fault | Check | Result | Time |
|---|---|---|---|---|
| m001 | LPF I/O standard changed | `make pins` | caught | 0 s |
| m002 | signature RAM depth off by one | `make tb-core` | equivalent, not run | |
| m003 | flash controller constant off by one | `make tb-flash` | caught | 127 s |
| m004 | core statistics opcode off by one | `make tb-core` | caught | 49 s |
| m005 | port enable reset value dropped | `make tb-host && make -C tb/fourstate test` | caught | 112 s |

## Core copies with one rule taken out, on the descriptor heads

With a descriptor head at ARB for each direction, a frame pushed in a slot issues one slot
later than before, and spacing 1 behind a free can no longer be made by pushing once the free
is seen. The core testbench now pushes each frame a slot ahead, takes the round robin from the
issue trace and pushes the frames of a spacing-1 `after_free` with the freeing pass's SDRAM
reply or in the probe window of a freeing walk step (core testbench README). A case that only
passes proves little unless it still fails without the rule it guards, so the race, new-key,
commit-close and source-free cases were run once on copies of the core with one rule taken
out. These copies are not rows of `tests/mutants.tsv`, whose rows are drawn at random: the
edits are chosen by hand and listed in `tb/core/rules.py`, which `make -C tb/core rules` runs.

The run was on commit 61e5806 (the testbench of that commit on the core RTL with the heads):

    python3 rules.py --jobs 1        (in tb/core, 535 s, each copy built with two threads)

| Copy | Rule taken out | Case | Result | Time | How it fails |
|---|---|---|---|---|---|
| `bucket_behind` | MATCH's bucket forward from write-behind registers 1 and 2 | `model_core_race` | caught | 80 s | tenant 1 at spacing 3: the second opener misses the first one's entry, and the core denies it at once (reason 5) where the model reads the entry's record to verify it |
| `tenant_behind1` | the tenant state forward from write-behind register 1 | `proto_spacing3_last_session` | caught | 52 s | the opener three slots behind is admitted into a second way, `verdict port 2 seq 0 forward, model ... drop` |
| `source_identity` | the source set and quotient in the forward into DECIDE | `model_core_new_key` | caught | 134 s | two openers of a new source at spacing 1: the second is forwarded where the model drops it at the source limit |
| `source_taken` | the source way taken by the operation ahead, withdrawn from DECIDE's free ways | `model_core_new_key` | caught | 86 s | opener of @1 one slot behind the walk's free of @0, @0 right behind it: `verdict port 1 seq 2 forward, model port 1 seq 2 drop` |
| `stale_compare` | DECIDE's compare with the slot that the operation ahead frees | `model_core_commit_close` | caught | 117 s | commit at u, FIN at u + 1: the FIN closes X again, live count 8 on the status port against the model's 9 |
| `source_freed` | the source way freed by the operation ahead, counted free in DECIDE | `model_core_source_free` | caught | 67 s | the opener of @15 one slot behind @0's last close is denied with reason 6 where the model admits it |

All six copies fail, and the six cases pass on the unchanged core (`make tb-core`, 43 of 43).
The first copy tried for the race case took out the tenant state forward from write-behind
register 1, and `model_core_race` passed on it in 61 s. Its keys all share bucket 0 and
signature 0 (zero connection seed), so the second opener matches the first one's new entry,
verifies it and decides in its second pass, long after the first one's write.
The case therefore guards the bucket forwards, and the tenant state forwards at spacings 3 and
4 are left to the pipeline cases, such as `proto_spacing3_last_session`, whose keys have a
signature each. The tenant and source token races of `model_core_race` are decided the same way.

The spacing checks themselves were seen to fail on a late push: with `--skew 1` (frames of
every `after_free` a slot late) `model_core_source_free` fails with `after_free: frames issued
at 2 slots after the free in slot 152533, not from 1 on, pushed with the SDRAM reply of pending
entry 0`, now part of `make -C tb/core selftest`. The probe window of a walk step is eight slots
wide, so on the first race of `model_core_new_key` a push there stays at spacing 1 up to four
slots late (`--skew 4` passes) and fails at five (`after_free: the free in slot 106876 came
before the frames, due in cycle 213754 with the probe window of the walk step on source entry
2432`).

The drawn core row m004 (the statistics opcode `STAT_SNAPSHOT` off by one, now in
`rtl/cac_pkg.sv`) was run again on the same tree, since its check is the core testbench:

    JOBS=3 python3 scripts/mutants.py run --jobs 1 --only m004

| Row | Check | Planted | Unplanted | Run |
|---|---|---|---|---|
| m004 | `make tb-core` | caught, exit 2 after 47 s | passes in 315 s, 43 of 43 | 366 s |

It was caught by the self-test ahead of the cases: the replay of
`proto_close_before_duplicate_syn` that must fail on a wrong verdict failed on a host result
instead (`host result with no host request outstanding`), so the expected message was
missing and `make selftest` stopped the run. m002 stays equivalent and was not run, and no
other row checks the core.
