Floorplan
=========

The LFE5U-85F has its 208 DP16KD block RAMs in four rows of 52 sites that run across the
die. In nextpnr's grid, where ``y`` counts tiles down from the top edge, the rows are at
y = 22, 46, 70 and 82, and each row holds 13 groups of four sites between x = 4 and
x = 120. The signature table and the source table take 128 of these sites. We fix those
sites, so every seed and every netlist sees the same table layout, and leave everything
else, the other block RAMs included, to nextpnr's timing-driven placer.

``scripts/floorplan.py`` sets this up. nextpnr runs it through ``--pre-place``, after
packing. It reads the site grid from the device (``ctx.getBels()``), finds the tables'
block RAMs by name, gives each one its site through the cell's ``BEL`` attribute, and
puts the logic behind each table half into a placement region
(``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion``).

Table halves
------------

Each half of a table is read with one address in one cycle, and its eight ways are
compared side by side. A half therefore gets a band of its own in one block RAM row,
eight groups wide, with one way to a group. A signature way is 4,096 x 18 bits and a
source way 1,024 x 72 bits, and either is built from four 1,024 x 18 block RAMs, which
fill exactly one group. The ways run from 0 on the left to 7 on the right in groups 2 to
9 (x = 22 to 93), so the address and write data reach all 32 block RAMs of a half over
the same short horizontal run.

================= ========== ===== ========= ====================== =============
Table half        Block RAMs Row y Sites x   Compare region x, y    Compare cells
================= ========== ===== ========= ====================== =============
signature half 0  32         22    22 to 93  21 to 95, 16 to 28     576
signature half 1  32         46    22 to 93  21 to 95, 40 to 52     576
source half 0     32         70    22 to 93  21 to 95, 64 to 76     576
source half 1     32         82    22 to 93  21 to 95, 76 to 88     576
================= ========== ===== ========= ====================== =============

The two halves of one table sit in neighboring rows. Every key has one candidate bucket
or set in each half, an insert goes to the less loaded of the two, and one write bus
serves both halves, so the halves of a table work as a pair. The source table takes the
lower pair of rows, only 12 rows apart, because its compare logic is three times larger
(its 32-bit quotient compares start right behind the block RAMs). The signature table
takes rows 22 and 46. The core pipeline then settles between the pairs, around the
multipliers of row y = 58, with its stage registers at about y = 57 to 63. We first
tried the halves of each table in the outer and the middle rows (signature in 22 and
82, source in 46 and 70). That cost 3% of wirelength where this order saves 5%, both
against no floorplan (``runs/floorplan.md``).

The compare logic of a half is every cell that its block RAM outputs feed, through at
most four levels of logic, up to and including the first register. The core registers
every block RAM output in the fabric, so the region of a half now holds exactly its 576
output registers (32 block RAMs of 18 bits, the counts in the table above, the same in
the release run of aaa7967, in seed 1 of 07a33cf and in all four seeds of ce3c72b), and the
compares, the source way pick and the signature pick by depth behind them are left to the
placer, which keeps them next to the band. These cells are confined to the band's
columns and six rows above and below the band. We keep the region to this first stage on
purpose. A deeper cone, two more levels of logic past
the register, added 6% of wirelength in the same rows, and the router slowed to minutes
per batch of 1,000 arcs on all three runs that had it (``runs/floorplan.md``). A cell
fed by two halves is left free, and so are carry chains and distributed RAM, which
nextpnr places as clusters.

Other block RAMs and the units
------------------------------

The tables leave 80 sites free: groups 0 and 1 on the left and 10 to 12 on the right of
every row, 32 and 48 sites. The placer puts the other block RAMs there. In seed 1 of
``make pnr-seeds`` on ce3c72b (release 1.2's closure headroom change) the packet buffers
took the ends of row 22, each link's on the side of its bank (x 8 to 17 for link A, 105 to
120 for link B), and the tenant configuration, state and map memories the left ends of rows
22 to 82 (x 4 to 19). The statistics, the log ring and the flash page buffer took the right
ends of rows 46 and 70. The service quota's seven block RAMs sit at the right ends of rows
46 and 70, above the SDRAM controller: three service map ways in row 70 (x 100 to 105), two
in row 46 (x 96 and 102) and the two session counters in row 70 (x 96 and 98). Its logic
stays between them, 843 cells with a median at x 100, y 67. In release 1.1 (07a33cf) the
quota's memories were at the right end of the source rows, 70 and 82.

===================================== ============= ============= =============
Memory                                aaa7967 (1.0) 07a33cf (1.1) ce3c72b (1.2)
===================================== ============= ============= =============
signature table (fixed)               64            64            64
source table (fixed)                  64            64            64
tenant map                            4             4             4
tenant configuration and state        9             9             9
statistics                            8             8             8
packet buffers                        8             8             8
log ring and flash page buffer        5             5             5
peer hash byte tables                 0             0             0
service quota                         0             7             7
total of 208                          162           169           169
block RAMs left to the placer         34 of 80      41 of 80      41 of 80
===================================== ============= ============= =============

The units get no region. Their I/O cells are fixed by the pin plan and pull their logic
toward the banks, as the placement picture below shows.

========================== ============================================ ===============================
Unit                       Pins                                         Placed (ce3c72b, seed 1)
========================== ============================================ ===============================
directions 0 and 1, link A bank 7, left edge, y = 11 to 44              upper left, median x 10 and 22
directions 2 and 3, link B bank 2, right edge, y = 11 to 44             upper right, median x 100 and
                                                                        103
SDRAM controller           banks 3 and 4, right edge from y = 50 down,  lower right, median x 104,
                           bottom edge from x = 107                     y 73
host                       bank 0, top edge, x = 51 to 65               right of the middle, median
                                                                        x 104, y 43
========================== ============================================ ===============================

Timing-driven placement draws the directions toward the middle of the die. On seeds 3
and 4 of an earlier netlist the receive counter banks of directions 0 and 1 landed on the
right half, near the host that reads them, and their receive-clock paths crossed the die
(``runs/pnr_full.md``). Regioning those banks alone moved the misses elsewhere in the
directions, so no unit has a region yet. The banks have since gone: each event now steps
a 5-bit Gray count beside its own logic, the 32-bit sums are kept in the host unit (data
path chapter), and 40 receive nets a port cross instead of 256. With that netlist no
receive path crosses the die on any routed seed (``runs/pnr_full.md``).

We tried regions for these units as well, boxes of the top-left and top-right corners
for the links, the top middle for the host and the lower-right corner for the SDRAM
controller. nextpnr's static placer honors regions only in its legalizer and its
annealer, not in its analytic stage, so the legalizer had to move some 28,000 cells into
their boxes one by one and had not finished after 35 minutes. The unit regions are
therefore left out.

Descriptor heads, signature pick and verdict stores
---------------------------------------------------

Release 1.2 added registers whose benefit depends on where they are placed, and none of
them has a region or a fixed site. The figures are mean flip-flop positions in seed 1 of ce3c72b.
Seeds 2 to 4 put ARB, the heads and the FIFOs within two columns of the same places, and
every transmit store by its own bank (``runs/floorplan.md``).

ARB's choice and operation registers sit in the middle of the die (x 36 to 64, y 33 to
69) and its descriptor register ``desc_head`` above them, at x 65, y 42. The four
descriptor heads do not sit beside ARB. Each one settles on its own descriptor FIFO's
distributed RAM, which the placer puts in the core's upper half: heads 0 and 1 at x 31 to
33, y 39 to 43, and heads 2 and 3 at x 78 to 79, y 35 to 39. A head is itself the register
that takes the FIFO's word, so ARB's choice never sees a FIFO output. The choice does read the
class and cause of the offered word from the heads, 13 to 34 columns away, and on seed 4
that round trip is the core clock's worst path (10.96 ns, 91.26 MHz, above the bar of
82.5 MHz).

The signature pick by depth (864 LUT4 and the 288 flip-flops of the MATCH register
``m_sig_word``) is in no region, since each half's region still holds exactly its 576 output
registers. The placer still puts it inside the bands, 576 cells a half among the output
registers that feed it, where release 1.1's 1,152 MATCH flip-flops sat too.

Each transmit direction's verdict store now sits beside its own queue, by the bank: x 7
and x 3 for direction 0, x 20 and x 14 for direction 1, x 112 and x 113 for direction 3.
Direction 2's store is at x 101 with its queue at the right edge (x 122), 21 columns
away, as on seeds 2 and 4. In release 1.1 link A's stores sat 39 to 67 columns from
their queues, near the verdict FIFO (``runs/transmit_path.md``).

Checks
------

The script raises an error, and nextpnr exits with a non-zero status, when the device
does not have four rows of 52 block RAM sites, when a table pattern matches a number of
block RAMs other than 32 or matches block RAMs of another half, or when a half has no
logic behind its block RAMs. The patterns are the generate block names of the core
(``g_sig_half[h]``, ``g_source_half[h]``), so a renamed memory instance or a change of
depth or width keeps working as long as a half still has 32 block RAMs. For example, a
netlist with one signature block RAM renamed stops at once::

    RuntimeError: floorplan: signature half 1: pattern \.g_sig_half\[1\]\. matches 31 block RAMs, expected 32

Commands
--------

The floorplan is part of every full-device run. ``scripts/pnr_full.sh`` places with
the timing-driven static placer and routes with router1, with no allow-fail or
allow-unconstrained option, and stops a run after two hours.

.. code-block:: sh

   make synth                     # netlist in build/synth/cac_top.json
   make pnr                       # committed seed 1, into build/pnr/seed1
   make pnr-seeds                 # seeds 1 to 4 side by side

   # place only, with and without the floorplan
   PNR_PLACE_ONLY=1 scripts/pnr_full.sh build/synth/cac_top.json build/trial/seed1 1
   FLOORPLAN= PNR_PLACE_ONLY=1 scripts/pnr_full.sh build/synth/cac_top.json build/trial-none/seed1 1

Each run leaves ``summary.txt`` (the floorplan lines, clocks, crossings and
utilization), ``placement.png``, the nextpnr log and report, and the placed or routed
netlist in its folder.

Placement picture
-----------------

.. image:: ../runs/pnr_full_ce3c72b_seed1.png

The picture is the placement of seed 1 of ``make pnr-seeds`` on ce3c72b, the closure
headroom change of release 1.2, with this floorplan (every clock above release 1.2's bars,
``runs/floorplan.md``), drawn by ``scripts/placement_png.py`` from the cell list that
``scripts/placed_cells.py`` writes before routing. Release 1.1's seed 1 is
``runs/pnr_full_c503569_seed1.png``. The top edge of the die is at the top, one tile is five pixels, and
block RAMs and multipliers are drawn three tiles wide. The four white lines with the
block RAMs on them are the block RAM rows, and the three without are the multiplier
rows.

========================== ========
Unit                       Colour
========================== ========
signature table            #8c564b
source table               #e377c2
rest of the core           #d62728
service quota              #bcbd22
direction 0 and 1 (link A) #1f77b4, #aec7e8
direction 2 and 3 (link B) #2ca02c, #98df8a
SDRAM controller           #9467bd
host                       #ff7f0e
other                      #7f7f7f
========================== ========

The signature bands (brown) are the upper two block RAM rows and the source bands
(pink) the lower two, each with its compare logic around it. The core fills the rest of
the middle and lower half and the top middle between the two links, which sit closer to
their banks than in release 1.1. The light blue and light green bands just above the
second signature row, at about a quarter and two thirds of the width, are descriptor
FIFOs 1 and 3 (FIFOs 0 and 2 sit beside them, in the darker colours), with the heads (red)
among them. The service quota (olive) sits at the right, between the second signature row
and the first source row, above the SDRAM controller (purple). The host (orange) sits right
of the middle, with a few cells near the left edge.
