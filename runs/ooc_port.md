# Port direction, out-of-context timing at 167 MHz

A direction (`port_direction`) runs on three clocks: its receive clock, the shared
transmit clock, and the core clock on the read side of its descriptor FIFO. The receive
and transmit clocks run at 125 MHz in the device. We placed and routed the unit alone on
the LFE5U-85F, speed grade 7, with every clock constrained to 167 MHz:

    scripts/ooc.sh port_direction 167 OUTDIR SEED -- -DOUT_OF_CONTEXT rtl/cac_pkg.sv \
        rtl/common/*.sv rtl/parser/parser.sv rtl/port/*.sv

## Own verdict register, 86a95d9

In the full device the four directions' verdict registers had been merged into one by
synthesis, which drew link A's verdict stores toward the verdict FIFO
(runs/transmit_path.md). At 86a95d9 each direction captures the verdict bus in a register
of its own and checks the window behind it, one transmit cycle later. A direction alone
has only its own verdict inputs, so these runs cannot show the merge or its cure. They
check that the change leaves both sides of a direction above 167 MHz. We ran seeds 1 and 2
side by side, with the file list of `make ooc-port`, on 86a95d9 and on the tree of release
1.1 (c503569), and then seeds 3 and 4 one at a time:

| Tree | Seed | Receive clock | Transmit clock | Core clock | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| c503569, release 1.1 | 1 | 198.22 MHz | 173.37 MHz | 224.32 MHz | 2,554 | 1,740 |
| c503569, release 1.1 | 2 | 183.45 MHz | 174.61 MHz | 218.87 MHz | 2,554 | 1,740 |
| c503569, release 1.1 | 3 | 194.82 MHz | 190.91 MHz | 200.72 MHz | 2,554 | 1,740 |
| c503569, release 1.1 | 4 | 201.25 MHz | 187.72 MHz | 216.17 MHz | 2,554 | 1,740 |
| window in the write cycle (not committed) | 1 | 202.88 MHz | 157.93 MHz | 195.16 MHz | 2,680 | 1,739 |
| window in the write cycle (not committed) | 2 | 197.01 MHz | 183.86 MHz | 217.11 MHz | 2,680 | 1,739 |
| 86a95d9 | 1 | 193.76 MHz | 187.97 MHz | 197.12 MHz | 2,541 | 1,749 |
| 86a95d9 | 2 | 204.79 MHz | 178.95 MHz | 207.47 MHz | 2,541 | 1,749 |
| 86a95d9 | 3 | 187.86 MHz | 184.06 MHz | 213.17 MHz | 2,541 | 1,749 |
| 86a95d9 | 4 | 186.60 MHz | 183.02 MHz | 205.30 MHz | 2,541 | 1,749 |

Every clock of seeds 1 to 4 meets 167 MHz at 86a95d9, as at c503569. The differences
between the two trees go both ways from seed to seed and are those of a new placement. The
row without the added cycle missed the transmit clock on seed 1 through the window check's
carry chain and the store's write decode (6.33 ns into the clock enable of a
`verdict_pass` flip-flop), which is why the committed version keeps the check in its own
register stage. Release 1.1 has no earlier record in this file. The last one above is
24ae730, and the parser has changed since (933146a), so the c503569 rows were run for this
comparison.

Worst paths at 86a95d9 (nextpnr's critical path report, sources and sinks by RTL line):

| Seed | Clock | Path | Delay | LUT levels | Routing |
|---|---|---|---|---|---|
| 1 | transmit | state register through pop into a queue entry (`queue[3]`) | 5.32 ns | 5 | 3.82 ns |
| 2 | transmit | queue fill (`filled`) through pop into the enable of a state machine register | 5.59 ns | 5 | 4.09 ns |
| 1 | receive | RGMII input data register through the receive MAC's state logic into the enable of a MAC register | 5.16 ns | 4 | 3.87 ns |
| 2 | receive | parser step flag into the enable of `source_addr` | 4.88 ns | 3 | 3.80 ns |

and at c503569 the transmit clock was set by the same pop loop (5.77 ns from `filled` on
seed 1, 5.73 ns from `stop` into `queue[3]` on seed 2), the receive clock by the parser
(5.05 ns into `destination_addr`, seed 1) and by the port enable synchronizer into the
buffer's write byte (5.45 ns, seed 2). No verdict store path is among them in either tree.
The worst paths of seeds 3 and 4 were not read. Pad timing, hold and the whole device
were not part of these runs.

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

## Registered FIFO decode

The worst receive and core paths of the final version above lay inside `async_fifo`. The
synchronized pointer was decoded from Gray, subtracted and compared, and the resulting
`full` gated the write enable of all 72 distributed RAM cells in the same cycle. At
seed 2 the receive path was 7.57 ns, of which 2.50 ns was logic. A copy of `async_fifo`
with the two decoded pointers registered, which adds one cycle to `full` and `empty`,
gave:

| Version | Seed | Receive clock | Transmit clock | Core clock |
|---|---|---|---|---|
| final, registered FIFO decode | 1 | 161.11 MHz | 163.35 MHz | 193.35 MHz |
| final, registered FIFO decode | 2 | 166.69 MHz | 167.45 MHz | 179.34 MHz |

`async_fifo` now has that change, and the tree with it is the starting point of the
second round below.

## Second round

We ran the tree as it stood (registered FIFO decode, parser as in the working tree) on
seeds 1 and 2, and then on 3 and 4 for the later versions. The transmit clock was set by
the block RAM read, 5.05 ns to its output and 0.86 to 1.09 ns of routing to the capture
register, which also fed the six queue entries:

    clk-to-q  5.05  5.05 Source buffer.g_slice[2].storage.0.0.DOB1
    routing   1.09  6.13 Net buffer_read_data[5] (62,46) -> (59,43)

The receive clock was set by the write side of the descriptor FIFO, from the write
pointer through the subtraction, `full` and `write_accept` to the write enable of the
distributed RAM, 5.74 to 6.07 ns with about 4 ns of routing.

The changes went in one version at a time. Every version but the fifth was simulated
(below) before it was placed and routed.

1. The twelve statistics counters of a direction share one incrementer and one Gray
   conversion per clock (`gray_counter`). The binary counts sit in distributed RAM, an
   event raises a flag, and the lowest flagged counter is read, incremented and written
   back in one cycle. Its Gray register moves by one step four cycles after the event,
   two cycles later than before. Events of one counter are at least three cycles apart
   and at most two counters count in one cycle, so a flag is always taken before its
   next event. Every Gray output still changes one bit at a time.
2. The block RAM reads every cycle, and its output goes into a register with no other
   load before it reaches the queue. This is version 1.
3. Each queue entry's next value is formed for both outcomes of pop, and pop only picks
   one. The start and gap thresholds ride along with the read pointer, so each check is
   one subtraction and its sign.
4. A core reset whose hold came and went while a frame was leaving was never seen by the
   transmit state machine, which then waited for the lost verdict of the next frame
   until the next hold. A copy of the testbench found it once its core model and its
   verdict process drew from separate random streams (see below). The hold now latches
   until the transmitter settles, and the seek goes to the write pointer at the end of
   the hold. This is version 2.
5. Version 2 had put the latch in front of pop and the seek subtraction behind a
   multiplexer, which cost 10 to 20 MHz on the transmit clock. Both are registered now
   (version 3).
6. The start rule is formed a cycle ahead from the next values of its inputs, so pop
   sees one flag (`start_ready`), and the read pointer follows a registered copy of pop
   to cut the fanout of pop. A simulation check compares `start_ready` with the rule
   whenever a fresh lookup is waiting in IDLE (version 4).
7. A third register between the block RAM and the queue, with the queue one entry
   deeper (version 5), and the words read and not yet popped kept as a thermometer code,
   so the read request is one LUT from registers (version 6, the version in the tree).

## Results

Out of context at 167 MHz, placer static, parser as in the working tree for every row:

| Version | Seed | Receive clock | Transmit clock | Core clock | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| before | 1 | 164.61 MHz | 169.43 MHz | 202.96 MHz | 3,094 | 2,284 |
| before | 2 | 174.06 MHz | 163.05 MHz | 186.46 MHz | 3,094 | 2,284 |
| 1, shared counters, capture register | 1 | 172.35 MHz | 172.74 MHz | 193.39 MHz | 2,545 | 2,000 |
| 1 | 2 | 165.92 MHz | 171.29 MHz | 192.23 MHz | 2,545 | 2,000 |
| 1 | 3 | 164.04 MHz | 165.29 MHz | 194.67 MHz | 2,545 | 2,000 |
| 1 | 4 | 157.41 MHz | 163.53 MHz | 183.39 MHz | 2,545 | 2,000 |
| 2, queue, thresholds, hold latch | 1 | 161.13 MHz | 147.38 MHz | 187.13 MHz | 2,607 | 2,044 |
| 2 | 2 | 155.13 MHz | 158.68 MHz | 171.00 MHz | 2,607 | 2,044 |
| 3, registered latch and seek | 1 | 170.42 MHz | 166.81 MHz | 175.96 MHz | 2,604 | 2,058 |
| 3 | 2 | 169.12 MHz | 157.48 MHz | 174.13 MHz | 2,604 | 2,058 |
| 4, start rule ahead | 1 | 165.48 MHz | 167.87 MHz | 178.06 MHz | 2,599 | 2,060 |
| 4 | 2 | 169.43 MHz | 164.39 MHz | 165.76 MHz | 2,599 | 2,060 |
| 4 | 3 | 168.24 MHz | 164.50 MHz | 185.60 MHz | 2,599 | 2,060 |
| 4 | 4 | 164.47 MHz | 167.11 MHz | 204.08 MHz | 2,599 | 2,060 |
| 5, third read register | 1 | 172.06 MHz | 171.32 MHz | 182.88 MHz | 2,618 | 2,080 |
| 5 | 2 | 161.92 MHz | 169.89 MHz | 168.10 MHz | 2,618 | 2,080 |
| 5 | 3 | 159.13 MHz | 167.31 MHz | 188.96 MHz | 2,618 | 2,080 |
| 5 | 4 | 167.70 MHz | 166.81 MHz | 178.57 MHz | 2,618 | 2,080 |
| 6, read credits | 1 | 171.20 MHz | 171.29 MHz | 197.08 MHz | 2,616 | 2,087 |
| 6 | 2 | 161.06 MHz | 167.22 MHz | 172.98 MHz | 2,616 | 2,087 |
| 6 | 3 | 173.82 MHz | 172.77 MHz | 192.60 MHz | 2,616 | 2,087 |
| 6 | 4 | 163.37 MHz | 171.14 MHz | 175.53 MHz | 2,616 | 2,087 |

Per clock, the version in the tree against the starting point:

| Clock | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---|---|---|---|
| Receive | 164.61 MHz | 171.20 MHz | 174.06 MHz | 161.06 MHz |
| Transmit | 169.43 MHz | 171.29 MHz | 163.05 MHz | 167.22 MHz |
| Core | 202.96 MHz | 197.08 MHz | 186.46 MHz | 172.98 MHz |

Seeds 1 and 3 meet 167 MHz on every clock. Seeds 2 and 4 miss it on the receive clock
alone, by 3.6% and 2.2%. The tree as it stands gives the same figures as version 6 on
seed 1 (`make ooc-port`) and on seed 3.

## What limits each clock now

Transmit clock. In every run of version 6 the worst transmit path is the block RAM
output into its capture register, 5.05 ns plus 0.74 to 0.93 ns of routing. The margin
is thin, because 167 MHz leaves 0.94 ns for that one net, and with two registers after
the block RAM (version 4) it came to 0.91 to 1.04 ns on all four seeds. Our own logic
(pop, the queue and the read request) stays below it. The DP16KD output register would
remove this path, but the ECP5 block RAM map of the installed Yosys has no output
register option, so it cannot be inferred, and an instantiated DP16KD needs a black box
in the synthesis scripts and a simulation model in the testbenches, which this unit
does not own.

Receive clock. In every run of version 6 the worst receive path is the write side of
the descriptor FIFO, 5.75 to 6.21 ns, of which about 4 ns is routing to the 72
distributed RAM cells. At seed 2 (version 5) it reads:

    clk-to-q  0.46  0.46 Source descriptor_fifo.write_binary_TRELLIS_FF_Q_3.Q
    routing   1.42  4.58 Net descriptor_fifo.write_accept (62,44) -> (51,47)
    setup     0.33  6.18 Source descriptor_fifo.storage.0.11$DPRAM_COMB3.WRE

The path lies wholly inside `async_fifo`. Computing `full` a cycle ahead there would
take it out. In version 4 at seed 1 the parser set the receive figure instead.

Core clock. The read side of the same FIFO (`empty` into the read pointer enable) came
to 6.03 ns once, in version 4 at seed 2. Versions 5 and 6 pass on every seed.

## Checks in simulation

The direction testbench passes all eleven port cases with version 6, and the parser
testbench all ten of its cases. A copy of the direction testbench, kept out of the
repository, also writes the transmit pins, the descriptors read by the core and every
counter change to a trace, and gives the core model and the verdict process their own
random streams. With one shared stream the order in which the simulator runs those two
processes reshuffles the stimulus whenever the design changes.

Versions 1, 2, 3, 4 and 6 ran all eleven cases in that copy (version 5 was only placed
and routed, and version 6 contains it). Against the starting point, version 6 gives the
same pin and descriptor traces and the same counter values in nine cases. In the
transmit reset case the frames after each reset leave a few byte times later, with the
same bytes and counts. In the core reset case the starting point fails, with 30 frames
not accepted while it waited for the lost verdict, and versions 2 to 6 pass.

## Utilization

Version 6 takes 5 of 208 block RAMs, 88 distributed RAM cells (72 for the 32 x 141-bit
descriptor FIFO and 8 for each counter bank), 2,616 TRELLIS_COMB and 2,087 flip-flops,
parser included. Counting a carry cell as two LUTs, synthesis gives 1,958 LUT4 for the
direction with its parser and 254 for the parser alone, so about 1,700 without it,
against 2,246 counted the same way at the starting point. That is within the 2,000
LUTs per direction of the estimate.

## Not checked here

Pad timing, hold, and the unit inside the whole device were not part of these runs. The
parser was the working-tree version, unchanged during the runs. No formal check of the
counter bank or of the start flag was made, only the simulations above.

## Third round

Two later changes to `async_fifo` formed its fill levels a cycle ahead from the next
pointers (2b8be4e) and took the reset out of its enables and flags (b027103). With them
the direction missed 167 MHz on every clock at seed 1. We read the worst path of each
clock on seeds 1 and 2, removed its cause and ran again, one change at a time.

Core clock. Every run ended in the read side of the descriptor FIFO. The path starts at
the synchronized write pointer and runs through the Gray decode, the subtraction, a
second carry chain for the minus one of `held_if_read`, the select on the read enable
and the zero compare into `held_none`, six LUTs and two carry chains (3d87cbf, seed 1):

    clk-to-q  0.46  0.46 Source descriptor_fifo.write_pointer_sync.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
    setup     0.00  6.52 Source desc_read_LUT4_D_Z_TRELLIS_FF_Q.DI
    2.83 ns logic, 3.69 ns routing

The write side has the same shape into `used_at_write`, and it set the receive clock at
b027103 (6.43 ns). The cause lies in `async_fifo`, so we placed and routed a copy of it
that decodes each synchronized pointer into a register and keeps the incremented
pointers in registers, which leaves one carry chain per fill level. The decoded pointer
shows a new entry or freed space one cycle later, which errs on the safe side, and the
write side's settle count of four cycles still covers the extra register after a
write-side reset. With the copy the core clock reaches 188 to 228 MHz. The copy is the
committed `async_fifo` now.

The copy also helped the other two clocks. With the FIFO of b027103 the worst receive
path of the final parser below has seven LUTs (`walk` to `walk`), and with the copy five.
We think abc9 recovers area on every cone up to the depth of the deepest one, which the
FIFO cones set.

Receive clock. Apart from the FIFO, the parser set the receive clock. At 3d87cbf it ran
from the walk state through six LUTs into the synchronous reset (LSR) of `index` at seed 1
(6.75 ns, 0.36 ns of it LSR setup), and from `index` through eight LUTs back into `index`
at seed 2. With the FIFO copy it ran through five LUTs into the enables of `source_addr`
and `destination_addr` (6.03 to 6.44 ns). Every field update of the walk sat behind the
reset, the frame start and the frame end, so each enable and each synchronous clear
(`index` returns to zero at the end of every header) carried those three on top of the
walk state and the byte position. The fields cleared one cycle after a start were also
written over by the walk, which made their clears LSR functions of the walk. The input
stage now registers a step flag (a byte that is neither a start nor an end), the reset
reaches only the walk state and the open and described flags, and the clear comes after
the walk. That order is free because the walk never writes those fields in the cycle
after a start. The IP payload length is registered at header byte 4 and tested at byte 5.

The next receive path was the statistics bank, whose 32-bit count was read, incremented
and written back in one cycle (5.96 ns at seed 2 of version 3). `gray_counter` now reads
the count in the cycle its counter is picked and adds and writes it back in the next. A
counter picked in two cycles running takes the sum just written. The Gray outputs move
in the same cycle as before.

Transmit clock. The second lookup step of the verdict store chose among sixteen groups
and fed the start rule, six LUTs from `group_pass` into `start_ready` (b027103, seed 1,
6.25 ns). The store is now read as sixteen entries and then eight groups, the same lookup
in the same two cycles with one LUT level less in the second step.

| Version | Seed | Receive clock | Transmit clock | Core clock | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| 3d87cbf | 1 | 148.10 MHz | 166.89 MHz | 153.33 MHz | 2,645 | 2,088 |
| 3d87cbf | 2 | 156.37 MHz | 156.20 MHz | 147.80 MHz | 2,645 | 2,088 |
| b027103 | 1 | 155.57 MHz | 160.03 MHz | 137.63 MHz | 2,633 | 2,088 |
| b027103 | 2 | 146.67 MHz | 167.06 MHz | 140.53 MHz | 2,633 | 2,088 |
| 1, FIFO copy | 1 | 155.33 MHz | 162.71 MHz | 199.64 MHz | 2,641 | 2,112 |
| 1 | 2 | 165.95 MHz | 170.85 MHz | 188.25 MHz | 2,641 | 2,112 |
| 2, parser | 1 | 173.16 MHz | 167.45 MHz | 208.38 MHz | 2,616 | 2,129 |
| 2 | 2 | 193.69 MHz | 171.61 MHz | 212.77 MHz | 2,616 | 2,129 |
| 3, verdict store groups | 1 | 185.22 MHz | 169.52 MHz | 209.34 MHz | 2,617 | 2,112 |
| 3 | 2 | 167.84 MHz | 165.86 MHz | 212.59 MHz | 2,617 | 2,112 |
| 4, counter bank | 1 | 170.77 MHz | 169.09 MHz | 201.98 MHz | 2,690 | 2,178 |
| 4 | 2 | 179.12 MHz | 171.29 MHz | 195.85 MHz | 2,690 | 2,178 |
| 4 | 3 | 167.53 MHz | 166.61 MHz | 221.39 MHz | 2,690 | 2,178 |
| 4 | 4 | 187.16 MHz | 167.00 MHz | 227.58 MHz | 2,690 | 2,178 |
| 4 with the FIFO of b027103 | 1 | 153.75 MHz | 165.37 MHz | 143.66 MHz | 2,683 | 2,154 |
| 4 with the FIFO of b027103 | 2 | 149.72 MHz | 170.24 MHz | 146.13 MHz | 2,683 | 2,154 |

Each numbered version adds one change to the one before. Version 4 with the FIFO copy is
the committed RTL, and the last two rows show version 4 with the FIFO of
b027103. `make ooc-port` gives exactly the seed 1 row of each. Per clock, against
3d87cbf:

| Clock | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---|---|---|---|
| Receive | 148.10 MHz | 170.77 MHz | 156.37 MHz | 179.12 MHz |
| Transmit | 166.89 MHz | 169.09 MHz | 156.20 MHz | 171.29 MHz |
| Core | 153.33 MHz | 201.98 MHz | 147.80 MHz | 195.85 MHz |

### Still missed

The transmit clock of version 4 is set on every seed by the block RAM output into its
capture register, and it misses 167 MHz at seed 3 by 0.2%:

    clk-to-q  5.05  5.05 Source buffer.g_slice[0].storage.0.0.DOB0
    routing   0.87  5.91 Net buffer_read_data[0] (60,46) -> (58,45)

That one net must stay under 0.94 ns, and in this round it took 0.78 to 0.98 ns. The
Trellis timing data give the DP16KD 4.85 ns from clock to output on port A against
5.05 ns on port B, but Yosys puts the write port on A. The output register is still out
of reach for the reason given above.

Without the FIFO change, the core and receive clocks miss by 12 to 14% and 8 to 10% on
seeds 1 and 2, and the transmit clock misses at seed 1 (165.37 MHz, from the verdict
lookup through `pop` into the queue).

### Checks

With version 4 and the FIFO of b027103, `make lint` passes with only the
warnings it gave before (timescale, and the mixed use of the receive resets), and
`make tb-parser` (10 of 10), `make tb-port` (11 of 11), `make tb-top` (22 of 22) and
`make tb-fourstate` (1 of 1) pass. With the FIFO copy, `lint`
passes with the same warnings, and `tb-port` (11 of 11), `tb-top` (22 of 22), `tb-sdram`
(1 of 1), `tb-host` (12 of 12) and `tb-flash` (8 of 8) pass.

The verdict store and counter changes were checked formally. Yosys (`equiv_make`,
`equiv_simple` and `equiv_induct` over three cycles) proves `port_transmit` and
`gray_counter` equal to their versions at 3d87cbf on every output and every register
that both have, apart from the counter's `sum`, which now differs in cycles whose sum is
never published. Each proof fails on a planted fault: swapped select bits in the group
step left 2 cells unproven, and a counter without the forwarded sum 288.

The parser is not equal register for register, because a byte under reset can now
change fields that a later frame rewrites before it reads them. A differential
simulation, kept out of the repository, ran the new and the previous parser side by side
for ports 0 and 1 on 40,000 random frames per seed (tags, IPv4 options, fragments, TCP,
UDP and VXLAN, cut frames, missing ends, starts and ends with a byte in the same cycle,
and random resets). Seeds 1 to 3 gave about 79,000 descriptors each, 21,000 of them
tracked, with no difference in any cycle. With the short-TCP threshold planted one lower
it reported 28,896 differing cycles.

Hold, pad timing and the unit inside the whole device were not part of this round.

## Fourth round: the packet buffer in two block RAMs

At ce2b89f the transmit clock was set on every seed by the unregistered output of the
8 KB packet buffer (five block RAMs of 8K x 2), 5.05 ns from clock to output, and seed 3
missed 167 MHz by 0.2%. The data path chapter now derives the depth from the verdict
wait, the drift backlog and the largest frame: 2,766 words are needed, and two block RAMs
of 2,048 x 9 give 4,096 (4 KB). Both are DP16KD instantiated with REGMODE_B OUTREG,
because the installed Yosys does not infer the output register. The Trellis timing data
for speed grade 7 give that register 0.78 to 0.84 ns from clock to output, against
5.02 to 5.05 ns without it. The extra cycle of read latency is taken out of the fabric:
the transmitter keeps two plain registers behind the block RAMs instead of three, so a
word still reaches the read-ahead queue four cycles after its read and the queue stays
at seven words. Block 1 holds the odd words, and a 2:1 select behind the output
registers picks the half.

Synthesis needs the DP16KD ports and parameters before the black box of synth_ecp5 is
read. Yosys declares the cell in `ecp5/cells_sim.v`, which read_slang rejects (its
includes define the flip-flop cells twice), and a module loaded with `read_verilog -lib`
reaches read_slang without parameters:

    error: parameter 'DATA_WIDTH_A' does not exist in 'DP16KD' [-Wundefined-param-override]

`scripts/synth.tcl` and `make ooc-port` therefore read the simulation model
`tb/primitives/DP16KD.v` as a black box (`--blackboxed-module DP16KD`). The model has no
localparam, because read_slang passed one on as a cell parameter, which synth_ecp5 then
refused (`does not have a parameter named 'OUTPUT_REGISTER_B'`).

### Placement of the two block RAMs

The first version wired both blocks to the same address, data and clock nets, with the
write enables decoded in two LUTs. The static placer never legalized it. On seeds 1, 2
and 3 the block RAM overlap stayed at 50% from the first iteration, and we stopped the
runs after about 4,100 iterations:

    Info: overlap: COMB=0.4%, FF=0.0%, RAM=50.0%, MUL=0.0%

With the write enables taken from a register per block (version 1 below), and the other
inputs still shared, because synthesis merged the per-block copies of the address and
data registers despite a keep on them, seeds 1 to 4 legalized. The same buffer stuck at
50% on seed 2 of version 2, after 10,250 iterations. Block 1 now reads at an address
register of its own, loaded from the address of the next cycle that the transmitter
supplies, while block 0 reads at the transmitter's own address register (version 3).
All twelve runs since then legalized the block RAMs.

### Receive statistics

In the full device the receive statistics counters were placed far from their address
registers (runs/pnr_full.md). `gray_counter` now adds the count into a register and
writes it back to the distributed RAM from that register a cycle later, so the RAM's
write address and data come from registers that have no other load than the RAM and the
Gray register. A counter picked again before its write lands takes the newer sum, from
the cycle before (as before) or from the one being written two cycles before (new). The
Gray outputs move in the same cycle as before. The waiting flags are also cleared
directly by "no lower flag waits" rather than through the encoded pick, which took the
flag loop off the top of the receive paths. The full device has not been run with it,
so whether the placer now keeps the RAM and its registers together is not shown.

### Transmit pop loop

Version 3 missed on the transmit clock at seeds 2 and 4 (163.19 and 163.80 MHz), through
the pop loop: the state register, four LUTs to pop, and one more to the clock enable of
the queue's fill and claim counts, with 4.6 ns of routing. Two changes went in
(version 4). The states that pop only while no hold is up (SEEK, IDLE, DROP, SKIP) share
the top bit of the state encoding, and the backlog mark follows the registered copy of
pop, like the read pointer, which takes 13 clock enables off pop. The gap choice at a
frame end can then count one word more against the watermark. In the direction
testbench that moved one frame start of `port_line_rate` 32 ns earlier (an 8-byte gap
in place of a 12-byte one). Every other SFD, descriptor, verdict and transmit start of
the eleven earlier cases is at the same time as at ce2b89f.

### Results

Out of context at 167 MHz, `scripts/ooc.sh port_direction 167 OUT SEED` with the file
list of `make ooc-port`, placer static:

| Version | Seed | Receive clock | Transmit clock | Core clock | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| ce2b89f | 1 | 170.77 MHz | 169.09 MHz | 201.98 MHz | 2,690 | 2,178 |
| ce2b89f | 2 | 179.12 MHz | 171.29 MHz | 195.85 MHz | 2,690 | 2,178 |
| ce2b89f | 3 | 167.53 MHz | 166.61 MHz | 221.39 MHz | 2,690 | 2,178 |
| ce2b89f | 4 | 187.16 MHz | 167.00 MHz | 227.58 MHz | 2,690 | 2,178 |
| shared nets | 1 to 3 | not placed | | | | |
| 1, two DP16KD with OUTREG | 1 | 173.19 MHz | 176.27 MHz | 213.04 MHz | 2,711 | 2,163 |
| 1 | 2 | 175.01 MHz | 188.15 MHz | 207.17 MHz | 2,711 | 2,163 |
| 1 | 3 | 183.89 MHz | 181.52 MHz | 202.92 MHz | 2,711 | 2,163 |
| 1 | 4 | 190.69 MHz | 183.25 MHz | 217.39 MHz | 2,711 | 2,163 |
| 2, counter write-back | 1 | 188.36 MHz | 180.57 MHz | 224.47 MHz | 2,772 | 2,229 |
| 2 | 2 | not placed | | | | |
| 2 | 3 | 185.46 MHz | 172.62 MHz | 197.86 MHz | 2,772 | 2,229 |
| 2 | 4 | 180.41 MHz | 190.44 MHz | 206.14 MHz | 2,772 | 2,229 |
| 3, own read address for block 1 | 1 | 171.03 MHz | 180.25 MHz | 222.77 MHz | 2,766 | 2,228 |
| 3 | 2 | 178.86 MHz | 163.19 MHz | 218.91 MHz | 2,766 | 2,228 |
| 3 | 3 | 183.49 MHz | 191.64 MHz | 208.29 MHz | 2,766 | 2,228 |
| 3 | 4 | 176.06 MHz | 163.80 MHz | 215.19 MHz | 2,766 | 2,228 |
| 4, state encoding and backlog mark | 1 | 181.42 MHz | 176.62 MHz | 224.01 MHz | 2,768 | 2,228 |
| 4 | 2 | 181.72 MHz | 179.73 MHz | 224.01 MHz | 2,768 | 2,228 |
| 4 | 3 | 175.19 MHz | 185.53 MHz | 209.51 MHz | 2,768 | 2,228 |
| 4 | 4 | 189.39 MHz | 187.44 MHz | 222.77 MHz | 2,768 | 2,228 |
| 4 | 5 | 182.82 MHz | 168.86 MHz | 224.47 MHz | 2,768 | 2,228 |
| 4 | 6 | 186.99 MHz | 181.46 MHz | 207.25 MHz | 2,768 | 2,228 |

Version 3 with the counter bank of ce2b89f was also run on seeds 1 and 2 and missed on
the receive clock (164.77 and 166.86 MHz), through the parser's walk and the counter
bank's flag loop. Version 4 is commit 24ae730. Against ce2b89f, per clock:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Receive | 170.77 to 181.42 MHz | 179.12 to 181.72 MHz | 167.53 to 175.19 MHz | 187.16 to 189.39 MHz |
| Transmit | 169.09 to 176.62 MHz | 171.29 to 179.73 MHz | 166.61 to 185.53 MHz | 167.00 to 187.44 MHz |
| Core | 201.98 to 224.01 MHz | 195.85 to 224.01 MHz | 221.39 to 209.51 MHz | 227.58 to 222.77 MHz |

Every clock meets 167 MHz on seeds 1 to 4, and on seeds 5 and 6 too. `make ooc-port`
gives exactly the seed 1 row of version 4. A direction uses 2
block RAMs instead of 5, 8 for the four directions instead of 20.

### What limits each clock now

Transmit clock. The pop loop sets it on every seed of version 4: the state register or
a queue entry, five LUTs through pop into the clock enable of a queue entry or of the
fill and claim counts, 5.34 to 5.92 ns, of which 3.84 to 4.42 ns is routing (seed 5, the
lowest):

    clk-to-q  0.46  0.46 Source transmit.lookup_pass_LUT4_D_Z_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI.Q
    logic     0.21  4.20 Source transmit.pop_LUT4_Z.F
    setup     0.00  5.92 Source buffer.read_address_next_LUT4_Z_3_D_LUT4_Z_D_LUT4_A_Z_TRELLIS_FF_Q_CE_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE
    1.50 ns logic, 4.42 ns routing

No path starts at a block RAM output any more.

Receive clock. The parser's walk (from `index` or `walk` into `walk` or a field enable,
5.47 to 5.51 ns) on seeds 1, 2 and 5, and the counter bank's read (a waiting flag
through the pick to `current` or to `older`, 5.28 to 5.71 ns) on seeds 3 and 4.

Core clock. The read side of the descriptor FIFO, 4.46 to 4.49 ns.

### Checks

`make lint` gives the 37 warnings it gave before (timescale, and the mixed use of the
receive resets). `make -C tb/port test` passes all twelve cases with version 4,
including the new `port_late_verdicts`, whose largest fill at an SFD was 1,616 words
against the room limit of 2,090. With the room limit planted 1,024 words lower (a 3 KB
buffer) the case fails with 30 frames not accepted. With `+debug` the eleven earlier
cases print the same SFD, descriptor, verdict and transmit-start times as at ce2b89f,
apart from the one frame start of `port_line_rate` named above.

On 24ae730 `make -C tb/top test` passes 22 of 22 cases, `make tb-fourstate` and
`make tb-netlist` pass (the netlist run, the RTL run and their comparison), and `make
pack` places 170 DP16KD, 12 fewer than before. The top-level rate run of mixed sizes
(`top_long_rate_mixed_sizes`, 120 ms at line rate, run alone with the `CASES` variable of
`tb/top`) passes with no frame refused at its SFD:

    rate: port 0 to 1: 14155 frames in, 14155 taken, 0 refused at the SFD, 0 dropped by verdict, 14155 out, worst added latency 1971 ns of 4000
    rate: port 1 to 0: 14135 frames in, 14135 taken, 0 refused at the SFD, 0 dropped by verdict, 14135 out, worst added latency 2265 ns of 4000
    rate: port 2 to 3: 14174 frames in, 14174 taken, 0 refused at the SFD, 0 dropped by verdict, 14174 out, worst added latency 2265 ns of 4000
    rate: port 3 to 2: 14244 frames in, 14244 taken, 0 refused at the SFD, 0 dropped by verdict, 14244 out, worst added latency 1983 ns of 4000

The other two rate runs (64-byte frames, table fill) were not repeated.

The DP16KD model was checked on its own with a directed run, kept out of the repository,
in Icarus and Verilator: words written on port A come back on port B two clock edges
after their address with OUTREG, OCEB low holds the output, and REGMODE_B set to an
unknown value stops the run with an error. In the four-state run the first receive edge
after power-up writes with an unknown enable, which the model turns into an unknown word
at address 0, and the run passes (`make tb-fourstate`).

The counter bank was compared with the one of ce2b89f in a simulation kept out of the
repository: both banks side by side for 2,000,000 cycles of random events (an event only
when its flag is free or being taken, three cycles apart, at most two a cycle), dense
and sparse, for 8 and for 4 counters, three seeds each. The Gray outputs were equal in
every cycle. A copy without the older forward differed in 1,999,936 to 1,999,990 cycles,
and one without the recent forward in 1,999,064 to 1,999,986.

Pad timing, hold and the unit inside the whole device were not part of this round. The
block RAM stacking is a property of the static placer that we met here by accident. The
full device's failed legalizations (runs/pnr_full.md) left 32 block RAMs at 17.6%
overlap, which may have the same cause.

## Clear of the kept counts, 3a1bc48 to 411b6a0

The kept counts of both sides of a direction now clear while both sides are in reset, the
event counts are held as Gray codes only, and the parser takes the VXLAN port once per
frame. `make ooc-port` on seed 1, with every clock at 167 MHz:

| Tree | Receive clock | Transmit clock | Core clock | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 3a1bc48, one clear for both sides | 189.29 MHz | 185.32 MHz | 224.92 MHz | 2,590 | 1,702 |
| ec2091e, each side's clear from a synchronized copy of the other's reset | 184.33 MHz | 190.59 MHz | 207.47 MHz | 2,588 | 1,706 |
| d7f7318, the transmit side's kept registers on the transmit reset | 181.23 MHz | 191.09 MHz | 215.80 MHz | 2,589 | 1,704 |
| 411b6a0, both sides' kept registers cleared from the transmit reset, VXLAN port sampled every cycle | 195.77 MHz | 178.09 MHz | 204.58 MHz | 2,587 | 1,720 |

Every row stays a third above the 125 MHz of the receive and transmit clocks. Only seed 1
was run, and hold is not reported here. The placements that the two later rows mend in the
full device (runs/pnr_full.md) come from the host unit's pull on registers of the
direction, which a direction alone does not have.
