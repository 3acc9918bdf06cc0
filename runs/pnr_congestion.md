# Full device: why routing stalled, and the two fixes

The netlists of 20e2653 (pnr_final.md) and of 4be3b24 placed in about ten minutes and then
stalled in the router, with batches of 1,000 arcs taking minutes. We ran the netlist of
4be3b24 with seed 1 in four ways side by side, looked at the congestion, changed the
design where it was hot, and ran again.

| Run | Netlist | Placement | Router | Result |
|---|---|---|---|---|
| A | 4be3b24 | static, timing-driven | router1 | 21,666 of 219,097 arcs left after 4,909 s of routing, stopped |
| B | 4be3b24 | heap, timing-driven | router1 | 177,554 arcs left after 421 s, batches of 65 to 176 s, stopped |
| C | 4be3b24 | heap, `--placer-heap-beta 0.7` | none | same figures as B through 18 spreading iterations, stopped |
| D | 4be3b24 | static, timing-driven | router2, heat map | overused wires 68,132, then 2,296 at iteration 16, then 3,762 at iteration 36, stopped |
| seed 1 | 02bf7fc | static, timing-driven | router1 | 182,876 of 211,994 arcs left after 1,450 s, stopped |
| seed 2 | 02bf7fc | static, timing-driven | router1 | 49,851 arcs left after 1,790 s, stopped |
| seed 3 | 02bf7fc | static, timing-driven | router1 | 189,162 arcs left after 1,319 s, stopped |
| F | 02bf7fc | static, wirelength only (`--no-tmdriv`) | router1 | routed, 753 s of routing, 1,139 s in all |
| G | 02bf7fc | static, timing-driven, seed 2 | router1 | routed, 2,785 s of routing, 3,487 s in all |

## The peer hash

Router2 writes the overuse of every tile at each iteration. From iteration 16 on, one block
of the die held nearly all of it: columns 12 to 52 and rows 68 to 95, the lower left of
the core. Of the 3,236 LUTs placed in that block, 2,419 belonged to the peer part of the
source hash, a 32 x 52 AND-XOR network fed by 1,664 matrix registers, next to the source
table's compare logic.

    Info:     iter=16 wires=967034 overused=2296 overuse=2308 archfail=NA
    Info:     iter=36 wires=981975 overused=3762 overuse=3817 archfail=NA

The hash is linear, so commit 02bf7fc reads the peer part from four block RAM tables of
byte images instead (core chapter). Synthesis went from 35,744 to
34,952 LUT4 and from 30,307 to 28,716 flip-flops, with 8 more DP16KD (182 of 208).

## Timing-driven placement

With the peer hash gone, seeds 1 and 3 still stalled. A wire-density estimate (the
bounding box of every net spread over its tiles, computed in a script run by nextpnr
before routing) now put the peak where the four directions, the host's port statistics
and the source table halves meet, at columns 60 to 85 and rows 20 to 30, about twice
the density of the rest of the die. The core misses its clock by 40% on many paths at
once, and the timing-driven placer pulls all of their cells together. Placing by
wirelength alone (run F) gave nearly the same wirelength (314,240 against 316,540 for
seed 2 after refinement) and routed at the first attempt.

The cost is in the core's paths. F's worst core path runs 22.17 ns, of which 20.25 ns is
routing: the core reset into a descriptor FIFO's read enable at the top of the die, then
ARB's choice, the host request FIFO and the response fields near the bottom. Nine LUT
levels account for 1.92 ns.

Run G repeated the timing-driven seed 2 and was left running. It finished after 58
minutes, and its figures show what the wirelength placement gives away:

| Clock | Target (MHz) | First routed run (pnr_first.md) | F, wirelength, seed 1 | G, timing-driven, seed 2 |
|---|---|---|---|---|
| clk_core | 75 | 43.24 | 45.12 | 56.32 |
| clk_tx | 125 | 112.64 | 104.13 | 116.50 |
| rx_clk 0 to 3 | 125 | 103.79 to 107.74 | 107.12 to 116.59 | 118.79 to 124.75 |
| clk_sdram | 100 | 116.85 | 112.03 | 122.91 |
| clk_ctrl | 50 | 71.45 | 59.92 | 77.39 |

G reported no hold violation and its longest crossing was 5.21 ns against 8.00 ns. Its
routing time is not predictable, since seeds 1 and 3 of the same netlist were still far
from done after more than 20 minutes, so the committed flow keeps the wirelength
placement, which finished in 19 minutes.

`scripts/pnr_full.sh` places with `--no-tmdriv` from commit 67dd1a6. The committed
seeds are in pnr_full.md.

## Not checked

Which nets make the density peak in the directions' region was not broken down, and no
floorplan was tried. Runs A and seed 2 (timing-driven, 02bf7fc) might have finished given more time. They
were stopped to free the machine for the committed seeds. Run G was started by hand
with the options of the table, outside `scripts/pnr_full.sh`, and left no placement
picture.
