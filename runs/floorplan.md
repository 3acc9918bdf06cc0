# Floorplan

## Closure headroom change, ce3c72b seed 1

The committed floorplan ran unchanged on the netlist of ce3c72b (169 DP16KD, 44,394
TRELLIS_COMB, 30,599 TRELLIS_FF), seeds 1 to 4 of `make pnr-seeds`, which all met release
1.2's bars. Each seed fixed the same 128 table sites and regioned the same 576 output
registers a half, with the four `floorplan:` lines of release 1.1 below word for word. So the
signature pick, which now sits in front of the SELECT register, is in no region, as the
change intended.

The units of seed 1, from `placed.tsv` with the unit patterns of release 1.1's table:

| Unit | Cells, ce3c72b | Median x, y, ce3c72b | Middle 80%, x and y, ce3c72b | Median x, y, 07a33cf |
|---|---|---|---|---|
| direction 0 | 4,169 | 10, 38 | 4 to 34, 16 to 47 | 20, 36 |
| direction 1 | 4,196 | 22, 30 | 13 to 36, 14 to 39 | 25, 28 |
| direction 2 | 4,167 | 100, 28 | 79 to 122, 12 to 39 | 86, 29 |
| direction 3 | 4,170 | 103, 25 | 78 to 114, 11 to 33 | 92, 26 |
| core without admission and quota | 30,581 | 59, 44 | 34 to 89, 15 to 71 | 58, 43 |
| core_admission | 15,302 | 48, 79 | 22 to 84, 59 to 91 | 47, 78 |
| core_service | 843 | 100, 67 | 81 to 105, 54 to 69 | 97, 80 |
| core, all | 46,726 | 57, 59 | 29 to 88, 18 to 85 | 56, 59 |
| SDRAM controller | 4,135 | 104, 73 | 91 to 116, 60 to 84 | 106, 74 |
| host | 5,704 | 104, 43 | 68 to 117, 32 to 55 | 104, 45 |

Every direction sits nearer its bank than in release 1.1, by 3 to 14 columns at the median,
and the middle 80% of link A's directions now ends at x 34 and 36 (66 and 56 before). The
packet buffers are in row 22 at x 8 to 17 and x 105 to 120. The service quota moved up from
the source rows to the right ends of rows 46 and 70: three map ways in row 70 (x 100 to 105),
two in row 46 (x 96 and 102), its session counters in row 70 (x 96 and 98), and its logic
between them. The tenant memories still take the left ends of rows 22 to 82, and the
statistics, log ring and flash page buffer the right ends of rows 46 and 70.

The cells that the change added or moved, as mean flip-flop positions:

| Cells | ce3c72b seed 1 | ce3c72b seeds 2 to 4 | 07a33cf seed 1 |
|---|---|---|---|
| ARB's descriptor register `desc_head` (143 bits) | x 65, y 42 | x 65 to 66 | x 67, y 43 |
| ARB's choice and operation registers | x 36 to 64, y 33 to 69 | | x 41 to 72, y 35 to 66 |
| head 0 and FIFO 0's storage | x 31, y 43 and x 30, y 45 | x 32 to 33 and x 30 to 32 | FIFO x 33, y 44 |
| head 1 and FIFO 1's storage | x 33, y 39 and x 32, y 38 | x 34 to 35 and x 33 | FIFO x 33, y 41 |
| head 2 and FIFO 2's storage | x 79, y 39 and x 81, y 39 | x 79 and x 81 | FIFO x 66, y 42 |
| head 3 and FIFO 3's storage | x 78, y 35 and x 79, y 33 | x 78 and x 79 | FIFO x 68, y 40 |
| signature pick, 864 LUT4 and 288 flip-flops of `m_sig_word` | 576 cells in each half's band, none in a region | | 1,152 flip-flops, 576 in each band |
| verdict store and queue, direction 0 | x 7 and x 3 | x 5 and x 2 to 4 | x 66 and x 6 |
| direction 1 | x 20 and x 14 | x 17 to 20 and x 9 to 15 | x 56 and x 17 |
| direction 2 | x 101 and x 122 | x 99 to 117 and x 119 to 122 | x 83 and x 100 |
| direction 3 | x 112 and x 113 | x 105 to 111 and x 112 to 113 | x 93 and x 110 |

(FIFO storage is the mean of the cells named after it. Store and queue positions follow
runs/transmit_path.md, from `verdict_known`, `verdict_pass` and the queue flip-flops.)

The four descriptor heads did not settle beside ARB. Each sits on its own FIFO's distributed
RAM, within three columns of it on every seed, and the FIFOs sit in the core's upper half,
link A's at x 30 to 33 and link B's at x 79 to 81 (link B's 11 to 15 columns further right
than in release 1.1). Heads 0 and 1 are therefore 32 to 34 columns left of `desc_head` and heads 2
and 3 13 to 14 columns right of it. The FIFO's read data still reaches the head through a
register, so no path from a direction's logic enters ARB's choice. But the choice reads the
class and cause of the offered word from the heads, and on seed 4 that is the core's worst
path (10.96 ns, 91.26 MHz against the bar of 82.5 MHz): from a register at x 59, y 41
through the round-robin pick out to head 0's word at x 32, y 44 and back into
`arb_allocate_kind` at x 60, y 49, with 1.76 and 1.86 ns of routing on the two long nets.

The signature pick is not regioned, but the placer put it in the bands anyway. All 1,152 of
its cells lie inside the rectangles of the signature halves' regions (x 21 to 95, y 16 to 28
and 40 to 52), 576 a half, among the output registers that feed them. Release 1.1's 1,152
MATCH flip-flops sat there as well.

Each transmit direction's verdict store now sits beside its queue, 1 to 8 columns away on
link A and 1 to 23 on link B over the four seeds, against 39 to 67 columns for link A on
release 1.1's four seeds (runs/transmit_path.md). Direction
2 is the widest, with its store at x 99 to 101 and its queue at the right edge (x 122) on
seeds 1, 2 and 4. The picture is runs/pnr_full_ce3c72b_seed1.png, described in
doc/floorplan.rst. Seeds 2 to 4 were broken down only for the rows of the second table.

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
