# Clock crossings against the list

## Release 1.3, 55c299e

`make crossings` ran on each of the four routed seeds of the release run of 55c299e, seed 1
as the release's own step and seeds 2 to 4 from the main checkout with `BUILD=` set to the
release's build folder, against the crossing list of doc/spec_clocks.rst at 55c299e. Against
75d80b6 the list gained row 49 (the transmit reset into the receive side's clear of its
kept counts, through a reset synchronizer), and row 41 now captures in the parser's
free-running sample of the VXLAN port (`sampled_vxlan_port`). A row 50 for the receive reset into the
transmit side's clear was in the list of ec2091e and went with its synchronizer.

    make crossings SEED=1      # and SEED=2, 3, 4 with BUILD=<release build folder>

| Seed | Crossing paths in the netlist | Routed pair paths | Failures | Longest against 8.00 ns | Longest against 13.33 ns | Row 46 |
|---|---|---|---|---|---|---|
| 55c299e, 1 | 3,378 | 41 | 0 | 6.14 ns, clk_core to rx_clk[0], row 8 | 3.53 ns, clk_core to clk_ctrl, row 35 | 12.24 ns |
| 55c299e, 2 | 3,378 | 41 | 0 | 5.13 ns, clk_core to rx_clk[0], row 8 | 4.77 ns, clk_ctrl to clk_core, row 36 | 11.54 ns |
| 55c299e, 3 | 3,378 | 41 | 0 | 6.39 ns, clk_core to rx_clk[0], row 8 | 4.48 ns, clk_ctrl to clk_core, row 36 | 12.48 ns |
| 55c299e, 4 | 3,378 | 41 | 0 | 5.59 ns, clk_core to rx_clk[0], row 8 | 3.65 ns, clk_ctrl to clk_core, row 36 | 12.59 ns |

The list was seen to fail on this netlist once. The release run of 411b6a0, whose RTL is
that of 55c299e, still listed `in_vxlan_port` on row 41, and every seed's own check
reported the 16 bits of each direction as unlisted crossings into `sampled_vxlan_port`,
which stopped that run.

## Release 1.3, 75d80b6

Release 1.3 changes only the scanner's pacing and ARB's order in the core. `make crossings`
was run on seed 1 of the `make pnr-seeds` run of 75d80b6, against the crossing list of
doc/spec_clocks.rst, whose table is unchanged since ce3c72b. The netlist it read was
synthesized again for f834056, the release commit, which differs from 75d80b6 only in
simulation code and testbenches. It is byte for byte the netlist that the four seeds were
routed from, because the stage stamp of each seed's place and route matches it. Seeds 2 to
4 were not checked again. Their figures below are the same check as written to each
seed's `summary.txt` by the run itself, and for seed 1 the two agree line for line.

    make crossings SEED=1

| Seed | Crossing paths in the netlist | Routed pair paths | Failures | Longest against 8.00 ns | Longest against 13.33 ns |
|---|---|---|---|---|---|
| 75d80b6, 1 | 3,370 | 41 | 0 | 4.56 ns, clk_core to rx_clk[3], row 8 | 4.74 ns, clk_core to clk_ctrl, row 35 |
| 75d80b6, 2 | 3,370 | 41 | 0 | 6.12 ns, clk_core to rx_clk[1], row 8 | 3.44 ns, clk_ctrl to clk_core, row 36 |
| 75d80b6, 3 | 3,370 | 41 | 0 | 5.12 ns, clk_core to rx_clk[0], row 8 | 3.92 ns, clk_ctrl to clk_core, row 36 |
| 75d80b6, 4 | 3,370 | 41 | 0 | 5.63 ns, clk_core to rx_clk[1], row 8 | 4.42 ns, clk_ctrl to clk_core, row 36 |
| release 1.2, ce3c72b, 1 to 4 | 3,371 | 41 | 0 | 4.90 to 6.23 ns | 3.31 to 3.90 ns |

Seed 1:

    cross clk_core -> clk_ctrl: 4.74 ns on row 35, bound 13.33 ns (row 26)  ok
    cross clk_core -> rx_clk[3]: 4.56 ns on row 8 (p=3), bound 8.00 ns (row 7 (p=3))  ok
    cross clk_ctrl -> clk_core: 4.01 ns on row 36, bound 13.33 ns (row 24)  ok
    cross clk_tx -> clk_core: 1.90 ns on row 13, bound 8.00 ns (row 11)  ok
    pins -> clk_ctrl: 11.30 ns on row 46, no launch clock
    3370 crossing paths in the netlist, 41 routed clock-pair paths, 0 failures

Every routed pair is within the tightest bound of its rows on every seed. The longest is
again the core reset clearing a port's kept write pointer, 6.12 ns of 8.00 on seed 2 (port
1), from the core's reset register at x 87, y 45 to the pointer at x 26, y 27. Every
receive-to-core pair is a descriptor FIFO pointer bit (row 5) of 1.06 to 1.58 ns over the
four seeds. The flash MISO path of row 46 (11.30 to 12.18 ns) goes into the budgets chapter
(runs/io_budgets.md).

The netlist has one crossing path fewer than ce3c72b's. The per-row counts of `summary.txt`
of seed 1 of the two runs differ on row 25 only (host operations and global register
writes, control clock to core clock), which drops from 753 to 752. We listed the paths of
both netlists with the check's own scan (`Netlist.crossings` of scripts/check_crossings.py,
the ce3c72b netlist taken from the build folder of its seed run) and grouped those of row
25 by launch cell and by the always block of the capture register, which the cell's source
attribute names:

| Row 25, launch cell `host_unit.request_fifo.storage.0.40` | ce3c72b | 75d80b6 |
|---|---|---|
| registers of ARB's choice block (`choice_host`, `choice_scan`, `choice_desc`, `choice_any`, and so on) | 4 | 3 |
| every other always block, and every other launch cell | equal counts | equal counts |

That storage cell holds bits 160 to 163 of the host operation word, the opcode. On ce3c72b
the scanner was considered only after a host operation had been refused, and the refusal
tests the opcode (a flush during a flush, a delete without a free entry), so `choice_host`,
`choice_scan`, `choice_desc` and `choice_any` all depended on it. On 75d80b6 a ready step is
chosen ahead of a host operation, and a host operation or descriptor only while no step is
requested, so `choice_scan` no longer reads the opcode. The path that is gone is therefore
the host opcode into ARB's `choice_scan` register. Yosys names a flip-flop after a net it
drives, so the cell names alone do not say which register each is. The register was found
from the block counts and the RTL, not from a cell matched by name.

The check on bad inputs and `make crossings-test` were not run on 75d80b6, and the
crossing list was not changed. doc/spec_clocks.rst still quotes the figures of ce3c72b
(3,371 paths, receive-to-core pointer bits of 1.09 to 1.39 ns).

## Closure headroom change, ce3c72b

`make crossings` was run in a checkout of ce3c72b on its netlist and the routed report of
each seed of its `make pnr-seeds` run, against the crossing list of doc/spec_clocks.rst as
it stands at ce3c72b (4 s a seed). Each seed's `summary.txt` holds the same check from the
run itself, with the same figures.

    make crossings SEED=1 BUILD=<build folder of ce3c72b>      # and SEED=2, 3, 4

| Seed | Crossing paths in the netlist | Routed pair paths | Failures | Longest against 8.00 ns | Longest against 13.33 ns |
|---|---|---|---|---|---|
| ce3c72b, 1 | 3,371 | 41 | 0 | 5.73 ns, clk_core to rx_clk[0], row 8 | 3.73 ns, clk_ctrl to clk_core, row 36 |
| ce3c72b, 2 | 3,371 | 41 | 0 | 4.90 ns, clk_core to rx_clk[1], row 8 | 3.90 ns, clk_ctrl to clk_core, row 36 |
| ce3c72b, 3 | 3,371 | 41 | 0 | 6.18 ns, clk_core to rx_clk[0], row 8 | 3.31 ns, clk_ctrl to clk_core, row 36 |
| ce3c72b, 4 | 3,371 | 41 | 0 | 6.23 ns, clk_core to rx_clk[0], row 8 | 3.68 ns, clk_ctrl to clk_core, row 36 |
| release 1.1, 07a33cf, 1 to 4 | 3,387 | 41 | 0 | 4.79 to 5.42 ns | 3.77 to 5.25 ns |

Seed 1:

    cross clk_core -> rx_clk[0]: 5.73 ns on row 8 (p=0), bound 8.00 ns (row 7 (p=0))  ok
    cross clk_ctrl -> clk_core: 3.73 ns on row 36, bound 13.33 ns (row 24)  ok
    cross clk_ctrl -> rx_clk[2]: 4.22 ns on row 42 (p=2), bound 8.00 ns (row 40 (p=2))  ok
    cross clk_tx -> clk_core: 2.57 ns on row 13, bound 8.00 ns (row 11)  ok
    pins -> clk_ctrl: 13.29 ns on row 46, no launch clock
    3371 crossing paths in the netlist, 41 routed clock-pair paths, 0 failures

Every routed pair is within the tightest bound of its rows on every seed. The longest is
6.23 ns of 8.00 (seed 4), the core reset clearing port 0's kept write pointer, from the
core's reset register at x 84, y 27 to the pointer at x 16, y 49. That path crossed the die
on release 1.1 too (x 78 to x 12 on its seed 3, 5.42 ns). Every receive-to-core pair is a
descriptor FIFO pointer bit (row 5) of 1.09 to 1.39 ns over the four seeds. The flash MISO
path of row 46 (11.67 to 13.29 ns) goes into the budgets chapter (runs/io_budgets.md).

The netlist has 16 crossing paths fewer than release 1.1's, all on row 6 (descriptors and
close messages, receive clock to core clock), which drops from 286 to 282 paths a port. The
per-row counts of `summary.txt` of seed 1 of the release run of c503569 (the netlist of
07a33cf) and of seed 1 of ce3c72b differ on that row only. A path here is a launch cell, a
capture cell and its pin, and we listed them all on both netlists with the check's own
netlist scan (`Netlist.crossings` of scripts/check_crossings.py, each classified by the
list of its own commit):

| Row 6, each port | Release 1.1 | ce3c72b |
|---|---|---|
| descriptor word register | `desc_head`, 141 flip-flops fed from all four FIFOs through ARB's port pick, 2 storage cells each: 282 | the port's own head `head_word[p]`, 141 flip-flops, 2 storage cells each: 282 |
| ARB's choice register | 4, from the storage cells holding the offered word's class and cause (`storage.0.32`, `.33`, `.68`, `.69`) through the choice logic | none |
| total | 286 | 282 |

In release 1.1 ARB's choice read the class and cause of the offered descriptor straight from
the FIFO's output, so four storage cells of every FIFO reached a register of the choice
(named after the choice logic, `choice_scan_now_..._TRELLIS_FF_DI`). With the heads the
choice reads the head, a core-clock register, and those four paths a port are gone.

The other two changes add no crossing path. Each transmit direction's new verdict register
takes the verdict bus behind the top level's `verdict_out`, a transmit-clock register, so
rows 9 to 14 keep their counts and cells (the transmit change alone, 86a95d9, also had 3,387
paths, runs/transmit_path.md). The receive reset branch is a receive-clock flip-flop set by
the synchronizer's output. Row 42 keeps 3 paths a port, the control-side monitor into the
asynchronous resets of the synchronizer's three flip-flops, and row 43 keeps its 72. Only
the name of the synchronizer's last flip-flop changed. Yosys names it after a net it drives,
`descriptor_fifo.read_pointer_sync.rst` on release 1.1 and `direction_unit.rx_rst` now that
it drives the branch flop alone. Apart from row 6, the path lists of the two netlists differ
only in cells that Yosys numbers or names after a driven net, with equal counts on every row.

The check on bad inputs was not repeated on ce3c72b, and the crossing list was not changed.

## Quota design, 07a33cf

`make crossings` was run on the netlist of 07a33cf and the routed report of each of its four
seeds (runs/pnr_full.md), against the crossing list of doc/spec_clocks.rst. The quota
logic runs on the core clock, and the list needed no new row.

    make crossings SEED=1    # and SEED=2, 3, 4

| Seed of 07a33cf | Crossing paths in the netlist | Routed pair paths | Failures | Longest against 8.00 ns | Longest against 13.33 ns |
|---|---|---|---|---|---|
| 1 | 3,387 | 41 | 0 | 4.79 ns, clk_ctrl to rx_clk[3], row 42 | 4.06 ns, clk_ctrl to clk_core, row 36 |
| 2 | 3,387 | 41 | 0 | 4.91 ns, clk_core to rx_clk[0], row 8 | 5.25 ns, clk_ctrl to clk_core, row 36 |
| 3 | 3,387 | 41 | 0 | 5.42 ns, clk_core to rx_clk[0], row 8 | 3.77 ns, clk_core to clk_ctrl, row 35 |
| 4 | 3,387 | 41 | 0 | 4.86 ns, clk_core to rx_clk[0], row 8 | 4.47 ns, clk_ctrl to clk_core, row 36 |
| release 1.0, aaa7967, seed 1 | 3,338 | 41 | 0 | 4.84 ns, clk_core to rx_clk[0], row 8 | 4.81 ns, clk_ctrl to clk_core, row 36 |

The netlist has 49 crossing paths more than release 1.0's, all FIFO words on existing rows:
24 more on the SDRAM requests (row 16, 284 paths), 12 on the SDRAM read responses (row 19,
125) and 13 on the host operations (row 25, 753), from the check run the same way on the
golden image's rebuild of aaa7967 seed 1. Every routed pair is within the tightest bound
of its rows on every seed, the longest being 5.42 ns (seed 3, the core reset clearing port
0's kept write pointer). Every receive-to-core pair is a descriptor FIFO pointer bit (row
5) of 1.06 to 1.38 ns over the four seeds. Seed 1:

    cross clk_ctrl -> rx_clk[3]: 4.79 ns on row 42 (p=3), bound 8.00 ns (row 40 (p=3))  ok
    cross clk_core -> rx_clk[0]: 4.60 ns on row 8 (p=0), bound 8.00 ns (row 7 (p=0))  ok
    cross clk_ctrl -> clk_core: 4.06 ns on row 36, bound 13.33 ns (row 24)  ok
    pins -> clk_ctrl: 12.41 ns on row 46, no launch clock
    3387 crossing paths in the netlist, 41 routed clock-pair paths, 0 failures

The pin rows (43 to 48) are checked for membership only, and the flash MISO path of row 46
(11.70 to 13.50 ns over the four seeds) goes into the budgets chapter (runs/io_budgets.md).
The check on bad inputs was not repeated on 07a33cf, and `make crossings-test` still shows
it failing on the probe design.

## First check, on the routed run of 67dd1a6

The crossing table of doc/spec_clocks.rst was redrawn from the RTL, and
scripts/check_crossings.py now holds the netlist and the routed report against it. The
previous table missed several crossings that the netlist has: the core reset clearing the
descriptor FIFO's kept write pointer, the drained flag of each direction (core to
transmit), the reset synchronizers between the verdict FIFO, SDRAM controller, host
operation FIFOs and log ring sides, and it described the VXLAN port as passing a
`sync_bit`, while each parser registers it once (`in_vxlan_port`). The SDRAM ready bit
crosses from the SDRAM clock to the core and from there to the control clock, not straight
to the control clock. The new table has 48 rows.

    python3 scripts/check_crossings.py --list doc/spec_clocks.rst \
      --netlist <synth>/cac_top.json --report <pnr>/seed1/report.json

### Runs

| Netlist | Report | Crossing paths in the netlist | Routed pair paths | Result |
|---|---|---|---|---|
| 67dd1a6 (the netlist of the run) | 67dd1a6, seed 1 | 21,075 | 41 | 0 failures |
| 901b645 (`make synth`) | 67dd1a6, seed 1 | 21,125 | 41 | 0 failures |

The second run only shows that the netlist of 901b645 has no crossing outside the
list. Its report is that of the older netlist, and the check finds every cell of the
report's paths in the new netlist, but the delays belong to 67dd1a6. The RTL of 901b645
is that of 1ad3b4f, on which `make pnr` does not finish (runs/pnr_full.md), so no routed
figure exists for it.

Longest routed path of each kind of pair in the run of 67dd1a6 (all 31 clock pairs pass):

| Pair | Longest | On row | Tightest bound of the pair |
|---|---|---|---|
| clk_core to rx_clk[2] | 5.47 ns | 8, pointer clear | 8.00 ns |
| clk_core to clk_tx | 4.98 ns | 12, core reset into the verdict FIFO | 8.00 ns |
| clk_ctrl to rx_clk[2] | 4.84 ns | 42, receive reset on a lost clock | 8.00 ns |
| clk_core to clk_ctrl | 3.79 ns | 34, status bits | 13.33 ns |
| clk_tx to clk_core | 2.89 ns | 13, transmit reset into the verdict FIFO | 8.00 ns |
| rx_clk[0] to clk_ctrl | 2.64 ns | 37, receive counters | 8.00 ns |
| rx_clk[0] to clk_core | 1.56 ns | 5, descriptor FIFO write pointer | 8.00 ns |
| rx_clk[1] to clk_tx | 1.82 ns | 1, buffer write pointer | 8.00 ns |

    cross clk_core -> rx_clk[2]: 5.47 ns on row 8 (p=2), bound 8.00 ns (row 7 (p=2))  ok
    cross rx_clk[3] -> clk_core: 1.27 ns on row 5 (p=3), bound 8.00 ns (row 5 (p=3))  ok
    pins -> clk_ctrl: 10.97 ns on row 46, no launch clock
    21075 crossing paths in the netlist, 41 routed clock-pair paths, 0 failures

### The check on bad inputs

| Bad input | Result |
|---|---|
| row 5 (descriptor FIFO write pointer) removed | `FAIL unlisted crossing ...descriptor_fifo.write_gray_TRELLIS_FF_Q (rx_clk[0]) -> ...write_pointer_sync.meta_TRELLIS_FF_Q/DI (clk_core)`, one per bit and port, exit 1 |
| row 12 bound 4.00 ns | `FAIL clk_core -> clk_tx: 4.98 ns exceeds 4.00 ns of row 12`, exit 1 |
| row 1 bound 9.00 ns | `FAIL row 1 (p=0): bound 9.00 ns exceeds the 8.00 ns that a Gray code allows`, exit 1 |
| `make crossings-test`: probe list with row 1 removed | `FAIL unlisted crossing fifo.write_gray_TRELLIS_FF_Q_1 (rx_clk[0]) -> fifo.write_pointer_sync.meta_TRELLIS_FF_Q/DI (rx_clk[1])` |
| `make crossings-test`: probe row 1 bound 0.20 ns | `FAIL rx_clk[0] -> rx_clk[1]: 1.13 ns exceeds 0.20 ns of row 1` |
| `make crossings-test`: probe with an unsynchronized copy | `FAIL unlisted crossing count_TRELLIS_FF_Q_4 (rx_clk[0]) -> stray_TRELLIS_FF_Q/DI (rx_clk[1])` |

The first version matched `@reset_sync` against the last file named in a cell's source
attribute, which is Yosys's own cell library, so every reset synchronizer came out
unlisted. It now takes the first.

### Not checked

nextpnr reports only the longest path of each clock pair, so a crossing shorter than the
longest of its pair is bounded by that path and not by its own row. The check therefore
holds every pair to the tightest bound among its rows. Words read from distributed RAM
across clocks are not timed by nextpnr and carry no bound. The `async` rows (pins and PLL
locks) are checked for membership only. The run's report is that of 67dd1a6, not of 901b645.
