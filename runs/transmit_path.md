# Transmit clock: the verdict store away from its queue

Release 1.1 (c503569) meets the transmit clock on all four seeds of its release run, but
seed 4 only by 7.1% (133.82 MHz against 125) and seed 1 at 153.54 MHz. We read the routed
designs that run left behind (`pnr.log`, `report.json` and `routed.json` of seeds 1 to 4,
the netlist of `make synth` on c503569) before changing anything.

## Worst paths of release 1.1

On seeds 1 and 3 the worst transmit path runs from direction 0's start flag
(`start_ready`, `port_transmit.sv` line 345, the registered start rule formed from the
second lookup step) through pop into an entry of the read-ahead queue. Seed 1:

    clk-to-q  0.46  0.46 Source g_direction[0].direction_unit.transmit.lookup_known_LUT4_B_C_LUT4_D_C_TRELLIS_FF_Q.Q
    routing   2.20  2.66 Net ...transmit.lookup_known_LUT4_B_C_LUT4_D_C[1] (47,15) -> (10,17)
    logic     0.21  4.06 Source ...transmit.pop_LUT4_Z.F
    routing   1.73  6.27 Net ...transmit.stalled_LUT4_Z_C_LUT4_Z_C_LUT4_B_1_Z[2] (7,17) -> (23,9)
    setup     0.00  6.51 Source ...transmit.queue[0]_TRELLIS_FF_Q_2.DI
    1.50 ns logic, 5.01 ns routing

Seed 3 has the same path (6.97 ns, 2.19 ns from (46,13) to (8,15)). On seed 2 it is the
first lookup step the other way, from the queue head into a group register of the store,
52 columns in one net:

    clk-to-q  0.46  0.46 Source g_direction[0].direction_unit.transmit.queue[0]_TRELLIS_FF_Q_2.Q
    routing   3.26  3.72 Net ...transmit.group_known_TRELLIS_FF_Q_1_DI_L... (22,8) -> (74,12)
    setup     0.00  6.79 Source ...transmit.group_known_TRELLIS_FF_Q_4.DI
    1.29 ns logic, 5.50 ns routing

On seed 4 the worst path is direction 1's pop cone itself, from `stop` through four LUTs
to pop and two more into a queue entry, all within x 17 to 20 (7.47 ns, 1.92 ns logic,
5.56 ns routing). Its start flag sits at x 53, its store at x 70.

`report.json` keeps one path per clock pair, so the next paths of the transmit clock are
not in it. The worst paths of the other seeds and the placement below show the family.

## Cause

Each direction's verdict store is 256 flip-flops (`verdict_known`, `verdict_pass`) with
their write decode and the first lookup step. In every seed the stores of link A sit near
the middle of the top edge, 39 to 67 columns from their own queue and packet buffer, and
the stores of link B 11 to 19 columns from theirs (mean flip-flop positions from
`routed.json`):

| Seed | Direction 0 store, queue | Direction 1 store, queue | Direction 2 store, queue | Direction 3 store, queue |
|---|---|---|---|---|
| 1 | x 66, x 5 | x 56, x 17 | x 83, x 100 | x 93, x 110 |
| 2 | x 70, x 3 | x 59, x 18 | x 85, x 98 | x 84, x 95 |
| 3 | x 70, x 5 | x 59, x 19 | x 85, x 104 | x 86, x 97 |
| 4 | x 60, x 6 | x 70, x 20 | x 85, x 97 | x 94, x 109 |

The queue, the packet buffer's block RAMs (x 6 to 17, y 22 for link A), the pointer
logic and the transmit I/O cells stay by the bank. What pulls the store away is its write
side. The verdict bus leaves one register beside the verdict FIFO (`verdict_out` in
`cac_top`, x 84 to 90) and reaches all four directions, and `port_transmit` captured it in
`incoming_seq` and `incoming_forward` every cycle, unconditionally. Those registers have
the same input in all four directions, so synthesis merged them: the netlist has one
`incoming_seq` (7 bits) and one `incoming_forward`, named after direction 3, and their
loads sit in all four directions (`incoming_forward` drives 128 `verdict_pass` flip-flops
in each, 512 in all). On the four seeds the shared register was placed at x 74 to 90, by
the verdict FIFO. Every store hangs on it, and link A's stores are drawn half way across.

The window check had the same effect on a smaller scale. It subtracted the released count
from `verdict_seq` before the first register, so a carry chain (x 61, y 16 on seed 1) sat
on the long route from the verdict bus, and the released count, its Gray copy and the
frames-done synchronizer followed it to x 56 to 62.

With the store at x 60 to 70, both lookup steps span the distance: the head index goes
out to the store's multiplexers, and the start flag, which combines the group registers
with the local gap and fill flags, lands in between (x 47 on seed 1, x 53 on seed 4) and
drives pop back at the queue.

The transmit reset synchronizer is merged across the four directions too (one
`transmit_reset` at x 77, y 27 on seed 1). It drives asynchronous resets only and is on
none of the worst paths, so it was left as it is.

## Fix

`port_transmit` now takes the verdict bus into a register of its own (`captured_verdict`,
`captured_seq`, `captured_forward`) with nothing in front of it. The sequence number and
the forward bit are loaded only on the direction's own verdicts (the clock enable is the
direction's `verdict_valid`, which the top forms from the port field), so the four
directions' copies differ and synthesis cannot merge them. The window check and the store
write follow as before, one cycle later: the check compares the captured sequence number
with the released count of that cycle.

This adds one transmit cycle (8 ns) between the verdict bus and the store write. Every
verdict reaches the store, the lookup and the start flag exactly one transmit cycle later
than in release 1.1, and nothing else moves. A frame whose verdict is the last of its start
conditions therefore leaves 8 ns later. In the added latency table of the budgets chapter
the line "verdict store and transmit start" becomes 32 ns, 4 transmit cycles (24 ns, 3
cycles before), the total 2,782 ns, and the core's share of the 4 us limit 2,291 ns
instead of 2,299 ns. Frames that wait for their 64 bytes or their gap are not delayed.

In the synthesized netlist of 86a95d9 (`make synth`) each direction has its own
`incoming_seq` and `incoming_forward`, whose loads all sit in that direction (128 flip-flops
of its own store for the forward bit). The netlist has 33,452 LUT4 and 30,887 flip-flops
against 33,338 and 30,827 at c503569. Of the 114 more LUT4 (counted by cell name), 18 are
in the four transmit sides, 12 in the rest of the directions and 84 outside the
directions, in logic that the change does not touch, so we take most of them to be a
difference in the mapping rather than a cost of the change.

### First attempt, without the added cycle

We first kept the cycle count: the captured register replaced the old one, and the window
check moved into the write cycle, against the released count of the previous cycle
(`clear_seq`). Out of context at 167 MHz (`scripts/ooc.sh port_direction 167`, the file
list of `make ooc-port`) seed 1 missed the transmit clock at 157.93 MHz, on the new write
cone: the captured sequence number, the 7-bit subtraction's carry chain and three LUTs of
the write decode into the clock enable of a `verdict_pass` flip-flop (6.33 ns, 1.93 ns
logic). Seed 2 gave 183.86 MHz. The window check therefore stays in its own register
stage, and the verdict takes the extra cycle.

## Checks

The transmit side with the fix equals that of release 1.1 fed with every verdict one cycle
later. A differential simulation, kept out of the repository, ran both versions of
`port_transmit` in Icarus on one random stimulus (a write pointer and frames-done count
moving ahead of the reader, buffer words with starts, ends and end codes, verdicts for the
head frame, the next ones and random sequence numbers, holds and transmit resets), the old
one with its verdict inputs delayed by one cycle, and compared every output in every cycle.
Seeds 1 to 3 of 200,000 cycles each gave no difference, with 49,727 to 49,902 verdicts
per seed, of which 13,490 to 13,946 fell outside the window, 720 to 722 frames sent, 177 to
199 dropped by verdict, 6 to 10 transmit resets and 34 to 51 holds. With the window check
planted against the released count one ahead (`released_next`) the comparison failed from
about cycle 2,900 on. A window planted one wider (`< 65`) gave no difference in 200,000
cycles, because the stimulus repeats each head frame's verdict many times, so a verdict let
in one frame early is always followed by the real one before it is read. The bench does
not cover that fault.

On 86a95d9 `make lint` gives the 35 warnings of c503569 and no error, `make tb-port`
passes 12 of 12 cases and `make tb-top` 38 of 38 (with `JOBS=2`, 16 min 51 s including both
builds). `make unit-sizes` passes: the ports unit is 8,909 LUTs against 8,897 in release 1.0
(+12, where 07a33cf gave +5), and admission is charged 495 LUTs of its 907 (own +473,
other units +22), against 488 at 07a33cf.

