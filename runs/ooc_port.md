# Port direction, out-of-context timing at 167 MHz

A direction (`port_direction`) runs on three clocks: its receive clock, the shared
transmit clock, and the core clock on the read side of its descriptor FIFO. The receive
and transmit clocks run at 125 MHz in the device. We placed and routed the unit alone on
the LFE5U-85F, speed grade 7, with every clock constrained to 167 MHz:

    scripts/ooc.sh port_direction 167 OUTDIR SEED -- -DOUT_OF_CONTEXT rtl/cac_pkg.sv \
        rtl/common/*.sv rtl/parser/parser.sv rtl/port/*.sv

## I/O cells out of context

Read alone, `read_slang` does not know the ECP5 I/O primitives
(`error: unknown module 'IDDRX1F'`). With black boxes for them synthesis passes, but
nextpnr cannot pack the cells without pads:

    ERROR: ODDRX1F 'o' Q output must be connected only to a top level output

`OUT_OF_CONTEXT` therefore replaces the DELAYG, IDDRX1F and ODDRX1F cells of
`rgmii_receive_io` and `rgmii_transmit_io` by fabric registers. These runs say nothing
about pad timing, which the RGMII budget covers by calculation.

## First run

The first runs used fabric stand-ins for the I/O modules and a small stand-in for the
parser, whose body was not finished yet. Seed 1 gave 108.77 MHz on the receive clock,
101.31 MHz on the transmit clock and 126.58 MHz on the core clock. The transmit path
decoded the Gray write pointer, compared it in the seek logic and drove the pop and the
statistics enables in one cycle. The receive and core paths ran through the descriptor
FIFO's full and empty logic.

## Fixes

They went in one at a time, on seed 1.

1. The Gray pointers and counts are decoded into a register before any compare, and
   every statistics event is registered before its counter adds it.
2. The packet buffer is built from five 8K x 2 slices, one block RAM each, so the read
   data needs no multiplexer and goes straight into a register. That costs one block RAM
   over four 2K x 9 blocks, and the read-ahead queue grew from four to six words.
3. The verdict store is read in two registered steps. With `-nowidelut` a 128-to-1
   multiplexer is seven LUT levels. The window check of an incoming verdict is registered,
   and a released entry is cleared a cycle later.
4. The queue fill is a thermometer code, the pointer increments are formed in advance,
   the gap and stall limits are registered flags, and pop, release and the statistics
   events are written out per state.
5. On the receive side the admission checks, the FIFO space, the pending descriptor and
   the block RAM write are registered, and the FCS is compared once, at the frame end.

| Version | Seed | Receive clock | Transmit clock | Core clock | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| first, stand-in parser | 1 | 108.77 MHz | 101.31 MHz | 126.58 MHz | 3,194 | 1,644 |
| 1, decoded pointers | 1 | 121.58 MHz | 116.23 MHz | 159.46 MHz | 3,227 | 1,701 |
| 2, buffer slices | 1 | 123.49 MHz | 139.06 MHz | 149.45 MHz | 3,225 | 1,743 |
| 3, two-step store | 1 | 139.61 MHz | 157.43 MHz | 160.51 MHz | 2,962 | 1,962 |
| 4 and 5, final | 1 | 138.06 MHz | 160.80 MHz | 156.25 MHz | 3,076 | 2,268 |
| 4 and 5, final | 2 | 133.78 MHz | 146.63 MHz | 167.22 MHz | 3,076 | 2,268 |

The final rows include the real parser and the `OUT_OF_CONTEXT` I/O registers, and the
rows above them the stand-ins. Every row misses 167 MHz on at least one clock.

## What still limits each clock

Receive and core clock. Both critical paths lie inside `async_fifo`. On the write side
the synchronized read pointer is decoded from Gray, subtracted from the write pointer
and compared, and the resulting `full` gates the write enable of all 72 distributed RAM
cells in the same cycle. The read side does the same for `empty` and the read pointer
enable. At seed 2 the receive path is 7.57 ns, of which 2.50 ns is logic:

    clk-to-q  0.46  0.46 Source descriptor_fifo.read_pointer_sync.meta ... .Q
    logic     0.35  3.86 Source receive.descriptor_space ... CCU2C ... COMB1.F
    logic     0.21  6.21 Source descriptor_fifo.write_accept_LUT4_D.F
    setup     0.33  7.57 Source descriptor_fifo.storage.0.21$DPRAM_COMB3.WRE

At 134 to 138 MHz this path also has little margin at the 125 MHz of the device. To
measure the cure, we ran a copy of `async_fifo` (kept out of the repository) in which
the two decoded pointers are registered, four lines that add one cycle to `full` and
`empty`. The core clock then passes and the receive clock comes within 4% of the
target. Its worst path is the FIFO's remaining subtraction at seed 1 and the parser at
seed 2:

| Version | Seed | Receive clock | Transmit clock | Core clock |
|---|---|---|---|---|
| final, registered FIFO decode | 1 | 161.11 MHz | 163.35 MHz | 193.35 MHz |
| final, registered FIFO decode | 2 | 166.69 MHz | 167.45 MHz | 179.34 MHz |

Transmit clock. The pop decision takes four LUT levels from registered inputs and two
more into the queue registers, with about 1 ns of routing per net in these placements, 6.2 to
6.8 ns in all. Registering the decision would cost one byte time on every gap. Behind
it, the block RAM reads without its output register. Its clock-to-output is 5.05 ns,
which caps the read path near 167 MHz whatever the placement, and in both runs with the
registered FIFO decode this path set the transmit figure. The DP16KD output register
would lift it, but Yosys does not infer it, and an instantiated DP16KD has no simulation
model among the installed tools, so it was left out.

## Utilization

The final unit takes 5 of 208 block RAMs, 72 distributed RAM cells (the 32 x 141-bit
descriptor FIFO), 3,076 TRELLIS_COMB and 2,268 flip-flops, parser included. Synthesized
alone, the parts without the parser come to about 2,180 LUT4 (a carry cell counted as
two): 768 for the twelve 32-bit Gray counters, about 890 for the transmit side with
the verdict store, about 190 for the receive side, 118 for the MAC and 213 for the
FIFO logic. That is above the 2,000 LUTs per direction of the estimate, by about the
size of the statistics counters.

## Not checked here

Pad timing, hold, and the unit inside the whole device were not part of these runs. The
parser body was the one in the working tree at the time of the run.
