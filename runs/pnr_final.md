# Full device on commit 20e2653, four seeds: routing did not finish

`make pnr-seeds` was run on a clean clone of commit 20e2653 (synthesis once, then seeds 1
to 4 side by side with the static placer and router1, no allow-fail option). The netlist
has 43,606 LUT4 and carry halves, 29,575 flip-flops, 174 block RAMs, 6 multipliers and
124 I/O. Placement finished on every seed in about 10 minutes. Routing did not finish
before the work had to stop: after 48 to 55 minutes of routing, 142,250 to 194,621 of
about 211,000 arcs were still unrouted, and batches of 1,000 arcs took 80 to 270 s against
2 to 6 s in the first run. A fifth run on seed 1 with router2 started with 65,248
overused wires, came down to 2,011 after 19 iterations and then rose again to 3,713 by
iteration 35, so it did not converge either. No routed figure comes from this netlist.

The placer's estimates (MHz) were:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 75 | 46.83 | 44.91 | 45.76 | 43.23 |
| clk_tx | 125 | 94.48 | 77.78 | 71.83 | 107.47 |
| rx_clk 0 to 3 | 125 | 95.88 to 109.13 | 85.81 to 104.90 | 83.77 to 111.87 | 79.07 to 133.98 |
| clk_sdram | 100 | 104.90 | 114.26 | 99.70 | 90.09 |
| clk_ctrl | 50 | 67.19 | 67.83 | 69.17 | 65.91 |

    Info: Routing 211663 arcs.
    Info:     139000 |    27994     111005 |  396   604 |    142250|     131.95    2885.49|
    Info:     iter=35 wires=945671 overused=3713 overuse=3753 archfail=NA

## Cause

The first run (pnr_first.md) routed a smaller core in 35 minutes. Since then the core has
grown to about 27,000 LUTs with its forwarding network duplicated for timing, packed
around its 149 block RAMs in the lower two thirds of the die, and wirelength after
legalization rose from 324,365 to between 349,019 and 357,970. Batches that are 20 to 100
times slower and an overuse that does not fall point at routing congestion. Where on
the die it sits was not located; the core region is the likely place. The fix is to make the core smaller and less
connected: the keyed hashes (about 5,000 LUTs) can share one Toeplitz network over two
cycles, and the duplicated compare trees can go once the core gains its extra stage
after the block RAMs. A floorplan that spreads the source and signature RAM columns is
the other option. Neither was tried.

## Not checked

Setup, hold and crossing delays of this netlist, because no seed finished routing. There
is no placement picture of this run either, because nextpnr writes the placed netlist
only at the end of routing.
