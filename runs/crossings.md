# Clock crossings against the list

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
