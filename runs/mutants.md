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
