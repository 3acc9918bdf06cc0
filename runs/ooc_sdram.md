# SDRAM controller, out-of-context timing at 133 MHz

The controller runs on the 100 MHz SDRAM clock, with the core side of its two crossings
on the 75 MHz core clock. We placed and routed it alone on the LFE5U-85F, speed grade 7,
with every clock constrained to 133 MHz, a third above the SDRAM clock:

    scripts/ooc.sh sdram_ctrl 133 OUTDIR SEED -- -DOUT_OF_CONTEXT rtl/cac_pkg.sv \
        rtl/common/*.sv rtl/sdram/*.sv

## I/O cells out of context

Without the define the run cannot start. Read alone, `read_slang` does not know the
I/O cell primitives:

    rtl/sdram/sdram_capture.sv:70:5: error: unknown module 'IDDRX1F'

With Yosys's ECP5 cell library added as black boxes, synthesis passes but nextpnr
refuses to pack the cells, because an out-of-context run has no pads:

    ERROR: ODDRX1F 'io.g_out[9].output_cell' Q output must be connected only to a top level output

It also refuses the tristate buffers of the data bus (`cell type '$_TBUF_' is
unsupported`). `OUT_OF_CONTEXT` therefore replaces the ODDRX1F and IDDRX1F cells by
fabric registers in `sdram_io` and `sdram_capture`, and drops the tristate drivers
while keeping the data output and enable registers. The full-device flow reads the
cells as black boxes and builds the real I/O cells. The out-of-context run says nothing
about the pad timing, which is budgeted in `sdram_capture`.

## First run: both clocks missed

The first version decided the next command from the raw counters. Seed 1 gave
94.26 MHz on the SDRAM clock. Its critical path compared the bank and bus counters and
the response FIFO's space in carry chains, chose between the column and activate
commands, and ended in the queue's pick register.

## Fixes

Each step moved the critical path somewhere else, so they went in one at a time, all on
seed 1:

1. Every bank and bus counter got a registered flag that says whether the counter will
   be zero (or within the three-cycle look-ahead) in the next cycle. The command choice
   now uses only these flags.
2. The pick of the oldest ready entry is registered and moves into the pick register in
   the next cycle. A new pick waits until both are empty, so the eligibility it uses
   still reflects the previous pick, and the bank pipeline has slack for the extra cycle.
3. The response FIFO's space is registered before the room compare. Reads issue at least
   a burst apart, so the room keeps one spare entry for the two cycles of lag.
4. The register between the request FIFO and the queue loads whenever it is free, so the
   FIFO's empty flag no longer drives the enable of its 150 bits.

| Version | Seed | SDRAM clock | Core clock | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| first | 1 | 94.26 MHz, missed | 111.53 MHz, missed | 2,395 | 1,576 | 146 |
| 1, counter flags | 1 | 109.64 MHz, missed | 116.97 MHz, missed | 2,408 | 1,589 | 146 |
| 2, two-step pick | 1 | 114.38 MHz, missed | 116.13 MHz, missed | 2,411 | 1,601 | 146 |
| 3, registered space | 1 | 125.98 MHz, missed | 142.31 MHz | 2,405 | 1,606 | 146 |
| 4, wide enable | 1 | 143.76 MHz | 131.44 MHz, missed | 2,408 | 1,606 | 146 |
| 4, wide enable | 2 | 140.41 MHz | 131.23 MHz, missed | 2,408 | 1,606 | 146 |
| 4, wide enable | 3 | 138.05 MHz | 126.68 MHz, missed | 2,408 | 1,606 | 146 |
| 5, capture without reset | 1 | 151.26 MHz | 131.32 MHz, missed | 2,394 | 1,606 | 146 |

The last version uses 2,286 LUT4 by nextpnr's count, 1,606 flip-flops and no block RAM.
Of the LUT4, 876 are LUT RAM (584 RAM and 292 RAM write) for the two FIFOs and the
queue's write data.

## Pack on the pinned device

Out of context the I/O cells are never packed, so we also synthesized the whole design
(`make synth`) and packed it against the project's pin constraints with
`nextpnr-ecp5 --pack-only`. Version 4 failed:

    ERROR: IOLOGIC 'sdram_dq[9]$tr_io$IOL' has conflicting LSR signals 'key_store.io.g_dq_out[9].output_cell.RST$const' and 'key_store.controller_reset'

An ODDRX1F and an IDDRX1F on one pin share the I/O cell's reset. The output cell had its
reset tied low and the input cell used the controller reset. The input cell's reset is
now tied low as well, since the capture register needs none (version 5 above), and the
pack passes with all 57 SDRAM pins in I/O cells.

## Core clock still short

The SDRAM clock met 133 MHz with version 4 on all three seeds and with version 5 on
seed 1. The core clock misses by up to 6 MHz,
on a path that lies entirely inside `async_fifo`: from the synchronized read pointer
through the Gray decode and the subtraction to the full flag, which gates the write
enable of all 38 LUT RAMs of the request FIFO.

    Info:   clk-to-q  0.46  0.46 Source request_fifo.read_pointer_sync.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
    Info:      setup  0.33  7.61 Source request_fifo.storage.0.6$DPRAM_COMB3.WRE
    Info: 2.50 ns logic, 5.11 ns routing

The core clock runs at 75 MHz, so the margin in the device is ample, but the
out-of-context target is missed. It can be closed in `async_fifo` by registering the
decoded read pointer, which makes the full flag one cycle more cautious.

## Core clock met after the FIFO change

Commit 2b8be4e forms both fill levels of `async_fifo` a cycle ahead from the next
pointers, so the full flag is a register. `make ooc-sdram` on a checkout of commit
3d87cbf (seed 1) then meets every clock:

| Tree | SDRAM clock | Core clock | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| 3d87cbf | 138.39 MHz | 167.93 MHz | 2,446 | 1,625 |
| 3d87cbf with the reset taken out of the FIFO enables | 136.86 MHz | 165.84 MHz | 2,450 | 1,625 |

## Not checked

The crossings are not constrained in these runs, and nextpnr only reports their delays
(1.29 to 1.45 ns after routing, from a Gray pointer register to the first synchronizer
stage).
The I/O cells, the pads and the SDRAM clock phase are outside the run. The bus
efficiency is measured in simulation against the SDRAM model, not here.
