# Floorplan

## Release 1.1, 07a33cf seed 1

The committed floorplan ran unchanged on the netlist of 07a33cf (169 DP16KD, 44,175
TRELLIS_COMB), seeds 1 to 4 of `make pnr-seeds` (runs/pnr_full.md). Each seed fixed the same
128 table sites and regioned the same 576 output registers a half:

    floorplan: signature half 0: 32 block RAMs in row y=22 x 22..93, 576 cells in x 21..95, y 16..28
    floorplan: signature half 1: 32 block RAMs in row y=46 x 22..93, 576 cells in x 21..95, y 40..52
    floorplan: source half 0: 32 block RAMs in row y=70 x 22..93, 576 cells in x 21..95, y 64..76
    floorplan: source half 1: 32 block RAMs in row y=82 x 22..93, 576 cells in x 21..95, y 76..88

The units of seed 1, from the cell list written before routing (`placed.tsv`), against
seed 1 of the release run of aaa7967 (read from the golden image's rebuild, whose clock
figures equal the release's):

| Unit | Cells, 07a33cf | Median x, y, 07a33cf | Middle 80%, x and y, 07a33cf | Median x, y, aaa7967 |
|---|---|---|---|---|
| direction 0 | 4,187 | 20, 36 | 7 to 66, 9 to 47 | 36, 40 |
| direction 1 | 4,138 | 25, 28 | 13 to 56, 8 to 40 | 33, 32 |
| direction 2 | 4,228 | 86, 29 | 65 to 102, 11 to 43 | 95, 31 |
| direction 3 | 4,179 | 92, 26 | 68 to 112, 11 to 39 | 87, 29 |
| core without admission and quota | 30,288 | 58, 43 | 31 to 90, 15 to 72 | |
| core_admission | 15,570 | 47, 78 | 22 to 82, 57 to 91 | |
| core_service | 844 | 97, 80 | 88 to 101, 68 to 84 | |
| core, all | 46,702 | | | 55, 61 (45,244 cells) |
| SDRAM controller | 4,142 | 106, 74 | 93 to 120, 61 to 85 | 108, 75 |
| host | 5,846 | 104, 45 | 71 to 113, 31 to 57 | 100, 50 |

The core's cell counts include its table block RAMs and output registers. The service
quota's block RAMs were left to the placer, which put them at the right end of the source
rows beside the SDRAM controller: the five service map ways in row 82 (x 96 to 105) and the
two session counters in row 70 (x 98 and 100). Block RAMs outside the tables now take 41
of the 80 free sites, where the release's took 34. Link A's directions sit 11 to 16
columns nearer their bank than in the release, and the core reaches into the top middle
between the links. The longer ARB path of the core clock follows from that
(runs/pnr_full.md, worst paths). The picture is runs/pnr_full_07a33cf_seed1.png, described
in doc/floorplan.rst. Seeds 2 to 4 were not broken down by unit.

## Trials on the netlist of 1ad3b4f

The netlist is `make synth` on the RTL of 1ad3b4f: 182 DP16KD, 44,719
TRELLIS_COMB, 29,164 TRELLIS_FF, 6 MULT18X18D. Every run used `scripts/pnr_full.sh`:
static placer, timing-driven (no `--no-tmdriv`), router1, no allow-fail option, two
threads each. Several runs and other work shared the machine, so run times are rough.
Core, transmit and receive figures of a place-only run are the placer's estimate after
placement. The variants ran a copy of `scripts/floorplan.py` with the change named
below.

    make synth BUILD=build
    PNR_PLACE_ONLY=1 scripts/pnr_full.sh build/synth/cac_top.json build/trials/fp8/seed1 1
    FLOORPLAN= PNR_PLACE_ONLY=1 scripts/pnr_full.sh build/synth/cac_top.json build/trials/none/seed1 1
    scripts/pnr_full.sh build/synth/cac_top.json build/trials/route-fp8/seed1 1
    FLOORPLAN= scripts/pnr_full.sh build/synth/cac_top.json build/trials/route-none/seed1 1

### Placement with and without the floorplan

| Seed | No floorplan: time, core, wirelength | Committed floorplan: time, core, wirelength |
|---|---|---|
| 1 | 541 s, 41.51 MHz, 325,144 | 559 s, 39.09 MHz, 307,859 |
| 2 | 593 s, 43.97 MHz, 331,748 | 588 s, 41.75 MHz, 304,574 |
| 3 | 611 s, 40.31 MHz, 314,109 | 563 s, 38.31 MHz, 304,984 |
| 4 | 618 s, 38.76 MHz, 318,135 | 634 s, 40.76 MHz, 302,205 |

Every run legalized, with and without the floorplan. The block RAM overlap fell below
the placer's 15% threshold at iteration 536 to 538 without the floorplan and 491 to 507
with it, and the block RAMs then legalized at once. Every failure to legalize in
runs/pnr_full.md was with `--no-tmdriv`. With the floorplan the wirelength after
annealing is 5.4% lower on average (304,906 against 322,284), and the core estimate is
1.2 MHz lower (39.98 against 41.14 MHz, inside the spread of the seeds). Placement time
is unchanged at about ten minutes. Seed 1 with the floorplan:

    floorplan: signature half 0: 32 block RAMs in row y=22 x 22..93, 432 cells in x 21..95, y 16..28
    floorplan: signature half 1: 32 block RAMs in row y=46 x 22..93, 432 cells in x 21..95, y 40..52
    floorplan: source half 0: 32 block RAMs in row y=70 x 22..93, 1336 cells in x 21..95, y 64..76
    floorplan: source half 1: 32 block RAMs in row y=82 x 22..93, 1336 cells in x 21..95, y 76..88
    Info: overlap: COMB=13.8%, FF=4.3%, RAM=14.8%, MUL=0.0%
    Info: Strict legalising 298 cells...
    Info: overlap: COMB=9.8%, FF=2.5%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 53603 cells...

### How the floorplan got there

The first floorplan put the signature halves in the outer rows (22 and 82) and the
source halves in the middle rows (46 and 70), and regioned a deeper cone behind the
block RAMs: up to the first register and two levels of logic past it, 874 and 1,774
cells a half, four rows either side of the band. It placed on all four seeds, but the
wirelength rose by 9.8% and the core estimate was no better (40.59 against 41.14 MHz).
Routed on seed 1, it slowed to 308 s per batch of 1,000 arcs with 172,208 arcs left
after 1,031 s of routing, while the same seed without a floorplan ran at about 2 s per
batch at that point. Widening the regions to ten rows did not help (seeds 1 and 2:
137,540 and 180,478 arcs left, batches of 245 and 138 s). Cutting the cone back to the first register (432
and 1,336 cells, six rows) brought the wirelength to 3.2% above no floorplan, and the
block RAM sites alone, with no region, to 0.9% above. Neither routed: seed 1 of the
first-register cone had 165,879 arcs left after 1,406 s, and the sites alone had 10,674
left after 4,271 s, both at minutes per batch, and were stopped.

The signature and source halves then moved into neighboring rows (signature 22 and 46,
source 70 and 82), which is the committed floorplan of the table above. The two halves
of a table share the write bus and every insert compares their loads, so they pull
together, and this order leaves the core between the pairs. It is the only variant
that beat the unconstrained wirelength.

| Variant | Seeds | Wirelength against no floorplan | Core estimate | Routing |
|---|---|---|---|---|
| signature outer, source middle, deep cone, 4 rows | 1 to 4 | +9.8% | 40.59 MHz | seed 1 stalled |
| same, deep cone, 10 rows | 1, 2 | +7.4% | 37.67 MHz | seeds 1, 2 stalled |
| same, first-register cone, 6 rows | 1 to 4 | +3.2% | 37.14 MHz | seeds 1, 2 stalled |
| same, sites only | 1 | +0.9% | 35.61 MHz | seed 1 stalled at 10,674 arcs |
| ways around a free middle group, deep cone | 1, 2 | +11.9% | 37.63 MHz | not run |
| the same with unit regions | 1, 2 | | | legalizer unfinished after 35 min |
| committed: tables in neighboring rows | 1 to 4 | -5.4% | 39.98 MHz | below |

The unit regions were boxes for link A's directions (x 2 to 36, y 2 to 45), link B's (x
90 to 124), the host (x 37 to 89, y 2 to 20) and the SDRAM controller (x 96 to 124, y 60
to 93), 28,027 cells in all. The static placer's analytic stage ignores regions, so its
legalizer started from positions far outside the boxes and was still moving cells 35
minutes later on both seeds. The units sit by their banks without regions anyway
(placement picture in doc/floorplan.rst).

### Routed

Seeds 1 to 4 were then placed and routed with the committed floorplan and without one,
with the same script and the two-hour limit.

| Seed | No floorplan | Committed floorplan |
|---|---|---|
| 1 | routed: 2,978 s of routing, 3,568 s in all | routed: 2,143 s of routing, 2,660 s in all |
| 2 | 132,659 arcs left after 3,034 s of routing, batches of 124 s, stopped | 10,671 arcs left after 6,411 s of routing, batches of 96 s, ended from outside |
| 3 | 26,878 arcs left after 2,882 s of routing, batches of 3 s, ended from outside | 139,263 arcs left after 2,416 s of routing, a batch of 970 s, stopped |
| 4 | 107,602 arcs left after 2,905 s of routing, batches of 10 s, ended from outside | routed: 3,072 s of routing, 3,662 s in all |

The three runs marked "ended from outside" got a SIGTERM that the flow did not send
(exit 143), all within the same minute, seed 2 of the floorplan 203 s before its time
limit. So two of four seeds routed with the floorplan. Without it seed 1 routed, seed 2
stalled, and seeds 3 and 4 were cut at half their time, seed 3 still routing quickly.

| Clock | Target (MHz) | No floorplan, seed 1 | Floorplan, seed 1 | Floorplan, seed 4 |
|---|---|---|---|---|
| clk_core | 75 | 55.14 | 54.19 | 57.53 |
| clk_tx | 125 | 121.64 | 119.93 | 117.26 |
| rx_clk 0 to 3 | 125 | 128.55, 133.07, 127.83, 139.18 | 131.32, 134.97, 127.65, 135.15 | 130.12, 110.36, 128.85, 139.90 |
| clk_sdram | 100 | 134.10 | 143.00 | 145.94 |
| clk_ctrl | 50 | 77.63 | 75.28 | 77.85 |

Every routed run has 31 clock-to-clock paths, all within their bounds. The longest
against the 8 ns bound are 5.00, 4.06 and 3.84 ns, and from the control clock into the
core 5.48, 6.16 and 5.13 ns against 13.33 ns. No run printed a hold line, which says
nothing about hold margin (runs/hold_probe.md). nextpnr exits with status 1 on each,
because the core and transmit clocks are missed.

The core misses its clock by about a quarter with or without the floorplan, and on
every routed run its worst path is the same: ARB's choice of a descriptor FIFO, from
the FIFO flags of the directions at the top across the die and back. That path has
nothing to do with the tables. Seed 1 with the floorplan:

    Info:    routing  1.52  3.63 Net g_direction[2].direction_unit.descriptor_fifo.read_accept_LUT4_Z_B_LUT4_C_Z[2] (71,37) -> (52,37)
    Info:    routing  3.31  12.81 Net admission_core.arb_op_LUT4_Z_171_C[1] (52,41) -> (12,57)
    Info:    routing  2.85  15.87 Net admission_core.arb_op_LUT4_Z_110_C[2] (12,57) -> (61,54)
    Info: 3.08 ns logic, 15.38 ns routing

While the core fails by this much, timing-driven placement still packs its failing
paths, and routing stays a matter of the seed. Four seeds do not show the floorplan
helping or hurting the router. What it does give is a table layout that no longer
changes with the seed or the netlist, 128 of the 182 block RAMs at fixed sites, and 5%
less wirelength. The placement picture in doc/floorplan.rst is the routed seed 1 of the
committed floorplan.

### Failure check

A netlist with one signature block RAM renamed (`g_sig_half_1` for `g_sig_half[1]`)
stops the run before placement, and `scripts/pnr_full.sh` exits with status 1:

    seed 1 exit 125 run time 29 s
    RuntimeError: floorplan: signature half 1: pattern \.g_sig_half\[1\]\. matches 31 block RAMs, expected 32
    no clock figures in the log: the run did not reach timing analysis

### Not run

The netlists of the two-cycle issue slot were not available for these trials. The
committed floorplan has since run on them (runs/pnr_full.md and the first section). The
wirelength placement (`--no-tmdriv`) was not tried with the floorplan. The variants ran on the seeds listed only, the unit regions on
two seeds, and seeds 3 and 4 without a floorplan were cut at half their routing time, so
the routed comparison rests on seeds 1 and 2. No routed run was packed into a bitstream,
and the I/O timing of the pins was not checked.
