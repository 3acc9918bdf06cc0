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
