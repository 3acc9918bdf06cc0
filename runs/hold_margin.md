# Hold margin of each clock on the routed seed 1

Commits: 55c299e (seeds 1 to 4, release 1.3) in the first section, ec2091e (seeds 1 to 4) in
the second, 75d80b6 (release 1.3's first netlist, seeds 1 to 4) in the third, ce3c72b (the
closure headroom change of release 1.2, seeds 1 to 4) in the fourth, 07a33cf (release 1.1,
seeds 1 to 4) in the fifth; 3517e46 for the update and golden images and 34744f9 for the
first quota design further down.

## Release 1.3, 55c299e

`make hold-margin` on the four routed seeds of the release run of 55c299e (runs/release.md):
seed 1 as the release's own step, seeds 2 to 4 beside the release, from the main checkout
with `BUILD=` set to the release's build folder, all exit 0. Every reload came back with the
run's own fmax on every clock. These seeds met release 1.2's bars (runs/pnr_full.md).

| Clock | Inputs | Seed 1 (ns) | Seed 2 (ns) | Seed 3 (ns) | Seed 4 (ns) | ec2091e, seeds 1 to 4 (ns) |
|---|---|---|---|---|---|---|
| clk_core | 55,821 | 0.471 | 0.437 | 0.400 | 0.437 | 0.372, 0.471, 0.471, 0.437 |
| clk_tx | 5,925 | 0.372 | 0.372 | 0.372 | 0.372 | 0.372, 0.372, 0.471, 0.372 |
| clk_ctrl | 7,011 | 0.237 | 0.471 | 0.464 | 0.471 | 0.237, 0.464, 0.471, 0.437 |
| clk_sdram | 4,629 | 0.471 | 0.471 | 0.471 | 0.471 | 0.471 on each |
| rx_clk 0 to 3 | 3,980 each | 0.471 | 0.462 to 0.471 | 0.462 to 0.471 | 0.471 | 0.471 |

The smallest is clk_ctrl into the flash page buffer's data input on seed 1
(`host_unit.flash.page.0.0.DIB11`, 0.237 ns), as on ec2091e. The input counts moved from
ec2091e by 4 fewer on the transmit clock (5,929), which lost the receive reset
synchronizers, and by 16 more on each receive clock (3,964), which gained the parser's 16-bit
VXLAN port sample. They were not traced input by input. The smallest transmit margin, 0.372 ns on every
seed, is a packet buffer read address into its block RAM. As before, the margins are not set
against the skew of the clock network, which the documents here do not give.

## Each side's own clear of the kept counts, ec2091e

`make hold-margin` on the four routed seeds of the release run of ec2091e (runs/release.md):
seed 1 as the release's own step, seeds 2 to 4 afterwards in the release's clean clone, all
exit 0. These seeds missed release 1.2's bars on the transmit clock and, on seed 4, receive
clock 2 (runs/pnr_full.md), so the margins below are those of a layout that is not closed.

| Clock | Inputs | Seed 1 (ns) | Seed 2 (ns) | Seed 3 (ns) | Seed 4 (ns) | 75d80b6, seeds 1 to 4 (ns) |
|---|---|---|---|---|---|---|
| clk_core | 55,821 | 0.372 | 0.471 | 0.471 | 0.437 | 0.437, 0.437, 0.471, 0.437 |
| clk_tx | 5,929 | 0.372 | 0.372 | 0.471 | 0.372 | 0.372, 0.372, 0.372, 0.471 |
| clk_ctrl | 7,011 | 0.237 | 0.464 | 0.471 | 0.437 | 0.471, 0.437, 0.237, 0.471 |
| clk_sdram | 4,629 | 0.471 | 0.471 | 0.471 | 0.471 | 0.471 on each |
| rx_clk 0 to 3 | 3,964 each | 0.471 | 0.471 | 0.471 | 0.471 | 0.462 to 0.471 |

The smallest is again clk_ctrl into the flash page buffer's data input (seed 1,
`host_unit.flash.page.0.0.DIB13`, 0.237 ns). The transmit clock has 232 more inputs, the
kept registers' clears and the receive reset synchronizers. As before, the margins are not
set against the skew of the clock network, which the documents here do not give.

## Release 1.3, 75d80b6

Release 1.3 changes only the scanner's pacing and ARB's order in the core. `make pnr-seeds`
placed and routed its netlist (75d80b6), and every clock met release 1.2's bars on all four
seeds (`make closure-bars`, core 94.30, 100.89, 92.38 and 93.51 MHz). `make hold-margin`
then ran on each routed seed, one after the other. It reloads the seed's `routed.json`
against the netlist synthesized again for f834056, the release commit, which is byte for
byte the netlist that the seeds were routed from (runs/crossings.md):

    make hold-margin SEED=1      # then SEED=2, 3, 4

All four ended with exit 0. The script refuses a reload unless its router line says
`Routing 0 arcs` and every clock comes back with the run's own fmax and target to 0.005
MHz, so each reload is the routed run again. Each `reanalysis.log` says `Routing 0 arcs`,
and a direct comparison of the `fmax` sections of `report.json` and `detailed_report.json`
found no difference at all on any clock of any seed:

| Seed of 75d80b6 | clk_core | clk_tx | rx_clk 0 to 3 | clk_sdram | clk_ctrl |
|---|---|---|---|---|---|
| 1 | 94.30 | 148.50 | 167.62, 168.80, 150.88, 178.86 | 135.10 | 88.18 |
| 2 | 100.89 | 153.94 | 169.03, 164.23, 162.10, 171.88 | 138.85 | 88.90 |
| 3 | 92.38 | 149.23 | 150.69, 178.35, 172.98, 180.38 | 134.03 | 95.09 |
| 4 | 93.51 | 146.03 | 171.38, 171.76, 165.10, 186.32 | 132.70 | 90.75 |

(MHz, the routed run and its reload alike.)

| Clock | Inputs | Seed 1 (ns) | Seed 2 (ns) | Seed 3 (ns) | Seed 4 (ns) | ce3c72b, seeds 1 to 4 (ns) |
|---|---|---|---|---|---|---|
| clk_core | 55,821 | 0.437 | 0.437 | 0.471 | 0.437 | 0.400, 0.462, 0.462, 0.237 |
| clk_tx | 5,697 | 0.372 | 0.372 | 0.372 | 0.471 | 0.471, 0.372, 0.372, 0.372 |
| clk_ctrl | 7,003 | 0.471 | 0.437 | 0.237 | 0.471 | 0.471, 0.471, 0.471, 0.437 |
| clk_sdram | 4,629 | 0.471 | 0.471 | 0.471 | 0.471 | 0.471 on each |
| rx_clk 0 to 3 | 3,947 each | 0.471 | 0.471 | 0.471, 0.471, 0.471, 0.462 | 0.462, 0.471, 0.471, 0.471 | 0.462 to 0.471 |
| smallest | | **0.372, clk_tx** | **0.372, clk_tx** | **0.237, clk_ctrl** | **0.437, clk_core** | 0.400, 0.372, 0.372, 0.237 |

The core clock has 216 inputs more than on ce3c72b (55,605), and every other clock keeps
its count. The minima are inputs at the floor of the model, of five kinds:

| Margin | Arrival | Hold | Input | Seeds |
|---|---|---|---|---|
| 0.237 ns | 0.465 ns | 0.228 ns | the flash page buffer's DP16KD data input (DIB5), from its data register | 3 (clk_ctrl) |
| 0.372 ns | 0.465 ns | 0.093 ns | a packet buffer DP16KD read address (ADB), from its read address register | 1, 2, 3 (clk_tx) |
| 0.437 ns | 0.465 ns | 0.028 ns | a DP16KD data input on port A: a signature table (DIA5, from `sig_write_data`), the log ring (DIA1, from `w_log`) or the flash page buffer (DIA11) | 1, 2, 4 (clk_core), 2 (clk_ctrl) |
| 0.462 ns | 0.465 ns | 0.003 ns | a packet buffer DP16KD write address (ADA), from its write address register | 3, 4 (receive) |
| 0.471 ns | 0.740 ns | 0.269 ns | a slice register's M input from a neighbouring register | all |

    clk_core  55821  0.740  0.269  0.471  admission_core.admission.d_config_TRELLIS_FF_Q_31.M (TRELLIS_FF, hold from database)
                     from admission_core.admission.m_config_TRELLIS_FF_Q_39.Q, 136 inputs at this margin
    clk_ctrl   7003  0.465  0.228  0.237  host_unit.flash.page.0.0.DIB5 (DP16KD, hold from database)
                     from host_unit.flash.page.0.0_DIB5_TRELLIS_FF_Q.Q, 1 inputs at this margin
    clk_tx     5697  0.465  0.093  0.372  g_direction[1].direction_unit.buffer.g_block[1].ram.ADB6 (DP16KD, hold from database)
    smallest margin 0.237 ns at host_unit.flash.page.0.0.DIB5

The lines are from seed 3. Its 0.237 ns is the same figure as ce3c72b's seed 4 and the
golden image, set by the same kind of input: a block RAM data input on port B, whose hold
(0.228 ns) is far above that of an address or a port A data input, fed from a register in
the next slice. This time it is the flash page buffer on the control clock rather than the
log ring on the core clock. The change touches neither the flash controller nor any
control-clock logic, so the figure follows from where the placer put the data register.
The core's own minimum is 0.437 ns (a port A data input) on seeds 1, 2 and 4 and 0.471 ns
on seed 3. It rose on seeds 1, 3 and 4 and fell by 25 ps on seed 2, where ce3c72b had a
write address at 0.462 ns. No signature table clock enable (0.400 ns) or log ring port B
input (0.237 ns) sets it any more. Seed 4's transmit clock reaches 0.471 ns
because no packet buffer read address landed next to its register, as on ce3c72b's seed 1.

Against the hold of each actual input, a primary clock skew under 0.237 ns is covered on all
four seeds, and under 0.372 ns on seeds 1, 2 and 4. The skew itself is still not entered,
because the device data sheet is not at hand, so `--skew-ns` was not used. Mixed-clock
inputs (6 on clk_core, 39 on clk_ctrl, 3 on clk_tx, 20 on each receive clock) enter with
their earliest arrival over all launch clocks, as before, and 20 pad inputs of I/O cells
are left out. The script on bad inputs was not run again on 75d80b6, and the next-smallest
input of each clock was not listed.

## Closure headroom change, ce3c72b

The change (descriptor heads at ARB, the signature words picked before the SELECT register,
each transmit direction's own verdict register and a receive reset branch per direction)
was placed and routed with `make pnr-seeds` on ce3c72b, and every clock met release 1.2's
bars on all four seeds (`make closure-bars`). `make hold-margin` then ran on each routed
seed, four side by side in a checkout of ce3c72b, on a machine shared with other jobs:

    make hold-margin SEED=1 BUILD=<build folder of ce3c72b>      # and SEED=2, 3, 4

Each took 2 min 31 s to 2 min 50 s. Every reload was the routed run again. The log says
`Routing 0 arcs` on each seed, and all eight clocks came back with the run's own fmax and
target, which the script checks to 0.005 MHz. A direct comparison of the `fmax` sections
of `report.json` and `detailed_report.json` found no difference at all on any clock of any
seed:

| Seed of ce3c72b | clk_core | clk_tx | rx_clk 0 to 3 | clk_sdram | clk_ctrl |
|---|---|---|---|---|---|
| 1 | 103.10 | 144.74 | 167.95, 176.65, 165.40, 188.93 | 135.91 | 86.16 |
| 2 | 93.27 | 148.54 | 175.90, 175.96, 160.80, 188.32 | 136.09 | 88.12 |
| 3 | 101.53 | 143.12 | 165.59, 168.49, 147.43, 174.98 | 136.00 | 93.11 |
| 4 | 91.26 | 143.51 | 164.72, 177.84, 161.13, 184.64 | 138.29 | 87.87 |

(MHz, the routed run and its reload alike.)

| Clock | Inputs | Seed 1 (ns) | Seed 2 (ns) | Seed 3 (ns) | Seed 4 (ns) | 07a33cf, seeds 1 to 4 (ns) |
|---|---|---|---|---|---|---|
| clk_core | 55,605 | 0.400 | 0.462 | 0.462 | 0.237 | 0.400, 0.400, 0.471, 0.372 |
| clk_tx | 5,697 | 0.471 | 0.372 | 0.372 | 0.372 | 0.372 on each |
| clk_ctrl | 7,003 | 0.471 | 0.471 | 0.471 | 0.437 | 0.471, 0.471, 0.462, 0.471 |
| clk_sdram | 4,629 | 0.471 | 0.471 | 0.471 | 0.471 | 0.471 on each |
| rx_clk 0 to 3 | 3,947 each | 0.471 | 0.471 | 0.462, 0.462, 0.471, 0.471 | 0.471, 0.471, 0.471, 0.462 | 0.462 to 0.471 |
| smallest | | **0.400, clk_core** | **0.372, clk_tx** | **0.372, clk_tx** | **0.237, clk_core** | 0.372 on each |

Release 1.1 had 56,185 core inputs, 5,601 transmit inputs and 3,946 on each receive clock.
The minima are again inputs at the floor of the model, now of six kinds:

| Margin | Arrival | Hold | Input | Seeds |
|---|---|---|---|---|
| 0.237 ns | 0.465 ns | 0.228 ns | the log ring's DP16KD data input (DIB1), from the core's log word register `w_log` | 4 (clk_core) |
| 0.372 ns | 0.465 ns | 0.093 ns | a packet buffer DP16KD read address (ADB), from its read address register | 2, 3, 4 (clk_tx) |
| 0.400 ns | 0.465 ns | 0.065 ns | a signature table DP16KD clock enable (CEB), from its read enable register | 1 (clk_core) |
| 0.437 ns | 0.465 ns | 0.028 ns | the flash page buffer's DP16KD data input (DIA9), from its data register | 4 (clk_ctrl) |
| 0.462 ns | 0.465 ns | 0.003 ns | a DP16KD write address (ADA): source table, session counter or packet buffer | 2, 3 (clk_core), 3, 4 (receive) |
| 0.471 ns | 0.740 ns | 0.269 ns | a slice register's M input from a neighbouring register | all |

    clk_core  55605  0.465  0.228  0.237  host_unit.log_ring.storage.0.1.DIB1 (DP16KD, hold from database)
                     from admission_core.w_log_TRELLIS_FF_Q_64.Q, 1 inputs at this margin
    clk_ctrl   7003  0.465  0.028  0.437  host_unit.flash.page.0.0.DIA9 (DP16KD, hold from database)
    clk_tx     5697  0.465  0.093  0.372  g_direction[0].direction_unit.buffer.g_block[1].ram.ADB6 (DP16KD, hold from database)
    smallest margin 0.237 ns at host_unit.log_ring.storage.0.1.DIB1

The lines are from seed 4. The committed seed 1 keeps the core figure of release 1.1's seed 1
(0.400 ns, the same kind of signature table clock enable), and its transmit clock goes from
0.372 to 0.471 ns because no packet buffer read address landed next to its register. Seed 4's
core figure falls back to release 1.0's 0.237 ns, set by the same kind of input as in the
golden image: a log ring data input, whose hold (0.228 ns) is more than twice that of a read
address, fed from a register in the next slice. It is one input of 55,605, and the next
on seed 4's core is 0.372 ns (a source table read address, as on release 1.1's seed 4). The
change touches neither the log ring nor the flash page buffer. Both seed 4 minima follow from
where the placer put the driving register.

The bound of the second section still holds. The smallest arrival at any same-clock input is
0.465 ns on every seed, the largest hold among the inputs present is 0.320 ns, and the largest
in the database 0.357 ns. Against the hold of each actual input, a primary clock skew under
0.237 ns is covered on all four seeds, and under 0.400 ns on seed 1. The skew itself is still
not entered, because the device data sheet is not at hand, so `--skew-ns` was not used.
Mixed-clock inputs (6 on clk_core, 39 on clk_ctrl, 3 on clk_tx, 20 on each receive clock)
arrive 0.878 ns or later and set no minimum. Twenty pad inputs of I/O cells are left out, as
before.

## Release 1.1, 07a33cf

`make hold-margin` ran on each of the four routed seeds of the full-device run of 07a33cf
(runs/pnr_full.md), with the method described below:

    make hold-margin SEED=1      # and SEED=2, 3, 4, side by side, 2.5 minutes each

| Clock | Inputs | Seed 1 (ns) | Seed 2 (ns) | Seed 3 (ns) | Seed 4 (ns) | aaa7967 seed 1 (ns) |
|---|---|---|---|---|---|---|
| clk_core | 56,185 | 0.400 | 0.400 | 0.471 | 0.372 | 0.237 |
| clk_tx | 5,601 | 0.372 | 0.372 | 0.372 | 0.372 | 0.372 |
| clk_ctrl | 7,003 | 0.471 | 0.471 | 0.462 | 0.471 | 0.471 |
| clk_sdram | 4,629 | 0.471 | 0.471 | 0.471 | 0.471 | 0.471 |
| rx_clk 0 to 3 | 3,946 each | 0.471, 0.462, 0.471, 0.471 | 0.471 | 0.471 | 0.471 | 0.471 |
| smallest | | **0.372, clk_tx** | **0.372, clk_tx** | **0.372, clk_tx** | **0.372, clk_tx and clk_core** | **0.237, clk_core** |

Every minimum is one of three kinds of input, each at the floor of the model:

| Margin | Arrival | Hold | Input |
|---|---|---|---|
| 0.372 ns | 0.465 ns | 0.093 ns | a DP16KD read address (ADB), a packet buffer on clk_tx, a source table block RAM on clk_core (seed 4) |
| 0.400 ns | 0.465 ns | 0.065 ns | a signature table DP16KD clock enable (CEB), from its read enable register (seeds 1, 2) |
| 0.462 ns | 0.465 ns | 0.003 ns | a DP16KD write-side address (ADA), flash page buffer or a packet buffer |
| 0.471 ns | 0.740 ns | 0.269 ns | a slice register's M input from a neighbouring register |

    clk_tx     5601  0.465  0.093  0.372  g_direction[1].direction_unit.buffer.g_block[0].ram.ADB6 (DP16KD, hold from database)
    clk_core  56185  0.465  0.093  0.372  admission_core.admission.g_source_half[1].g_source_way[6].g_source_slice[1].source_ram.storage.0.0.ADB6 (DP16KD, hold from database)
    smallest margin 0.372 ns at admission_core.admission.g_source_half[1].g_source_way[6].g_source_slice[1].source_ram.storage.0.0.ADB6

The lines are from seed 4. No clock's margin shrank against release 1.0, and the core's grew
from 0.237 ns, where the golden image's log ring data input set it, to 0.372 ns or more.
The quota's own block RAMs (`core_service`) set no minimum on any seed.

All four seeds pass the script's own check since the re-analysis was changed (below). The
figures did not move with that change, because every minimum is a register next to its
sink and no carry cell lies on it.

### Seed 1 and the carry cells

Seed 1 was first refused. Its re-analysis gave the transmit clock 148.10 MHz where the
routed run's log gives 153.54 MHz, with the other seven clocks equal, and the worst
transmit path of the re-analysis was one the run never reported, 6.75 ns from direction
0's write pointer through a carry chain into `lookup_known_LUT4_B_C_LUT4_D_C_TRELLIS_FF_Q`,
the register that launches the run's own worst transmit path:

    FAIL $glbnet$clk_tx: 153.54 MHz in the routed run, 148.10426330566406 in the re-analysis

That path is a same-clock path. The write pointer of `port_transmit` is a clk_tx register
that takes the decoded pointer after its synchronizer, and the chain is the subtraction
`write_pointer - start_mark` (port_transmit.sv line 295), so it is no crossing. The
routing was not the cause either. Every one of the 125 routed arcs on the run's critical
paths has the same delay in the re-analysis to the picosecond, and restoring the PLL
targets with `ctx.addClock` left clk_tx at 148.10 MHz.

The cause is the timing of the carry cells after a reload. nextpnr times a carry cell in
the upper half of a slice with its own table, which has no carry-in to carry-out delay
because the lower half's table holds the whole slice's 0.06 ns. It picks the table by the cell's
position in its carry cluster. That position is set by the packer and is not stored in
the routed json, so a design loaded from that json times every carry cell as a lower
half. Each slice of a chain then costs 0.12 ns instead of 0.06 ns:

    reload of routed.json   logic  0.06  2.62 Source ...CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB1.FCO
    full-device flow        logic  0.00  7.35 Source ...CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB1.FCO

(the second line is from a full-device run of an earlier commit, because no critical path
of the 07a33cf runs passes a carry chain). On the write pointer path the latest arrival at
that register drops from 6.752 ns to 6.437 ns with the packer's positions, under the
6.513 ns of the run's worst transmit path. Seeds 2 to 4 agreed because on them no carry
path, even timed 0.06 ns per slice too slow, overtook the worst path of its clock.

The re-analysis now packs the synthesized netlist again instead of loading the routed
json, binds every cell to the site stored in `routed.json` and every net to its stored
wires and pips, and leaves the ten nets that leave a DCCA to the global router as before.
Packing also derives the PLL targets again, so the report now shows 125 MHz on clk_tx
rather than 12 MHz. On seed 1 every clock then has the run's figure and target, and the
critical paths of the two reports match segment by segment (297 segments).

| Seed 1, clk_tx | Routed run | Reload of routed.json | Netlist packed again |
|---|---|---|---|
| fmax | 153.54 MHz | 148.10 MHz | 153.54 MHz |
| target | 125 MHz | 12 MHz | 125 MHz |
| write pointer path, latest arrival | not reported | 6.752 ns | 6.437 ns |
| router | | `Routing 0 arcs` | `Routing 0 arcs` |

The margin is **not set against the primary clock skew** of the LFE5U-85F. That figure is
in the device data sheet, which was not at hand for this run, so no skew is entered and
`--skew-ns` was not used. The margin is only bounded by calculation from nextpnr's own
figures. The smallest arrival at any same-clock input is 0.465 ns on every seed, the
minimum slice register clock-to-output of the speed-7 database (0.378 ns) plus the shortest
routed delay (0.087 ns). The largest hold of any input in the database is 0.357 ns, so no
same-clock input of this design can have less than 0.465 - 0.357 = 0.108 ns, whatever its
kind, and with the hold of each actual input the smallest is the 0.372 ns above. A clock
skew under 0.372 ns is therefore covered. Whether the device's skew is under it is open
until the data sheet figure is entered.

## Update and golden images, 3517e46

"No hold violation reported" says that no same-clock path is shorter than nextpnr's model
allows. This record puts a figure on how much shorter it could get, for each clock of
the routed seed 1 of the `make images` run (runs/images.md), and of its golden image
(release 1.0, aaa7967, seed 1) for comparison.

## What nextpnr gives

nextpnr-ecp5 (nextpnr-0.11.1) reports hold only for failing paths. After routing it
prints `N Hold/min time violations` with the worst paths and exits with status 1, and
prints nothing about hold when every path passes (runs/hold_probe.md). The JSON report of
`--report` holds utilization, the fmax of each clock and the setup critical paths, as the
nextpnr documentation of JSON reports ("JSON Reports") describes, and no hold figure.
`--help` offers no option that reports hold slack, and its Python interface exposes only
the fmax table of the timing result.

What the report does give, with `--detailed-timing-report`, is the earliest and latest
arrival at every register input for each launch clock. The earliest arrival is the
minimum clock-to-output of the launching cell plus the logic and routed delays, the same
figure that nextpnr's own hold check starts from. The hold time of the capturing input is
not in the report. So the margin is a calculation on nextpnr's reported arrivals:

    margin = earliest arrival - hold time of the capturing input

with the hold time taken from the speed-7 cell timing of the Trellis database, which
nextpnr is built from (the largest of its three corners and of every mode of the cell,
0.269 ns at a slice register's M input, at most 0.357 ns at a DP16KD's WEB). Every clock
of the design runs on the global network, and nextpnr gives a global net no delay, so the
launch and capture clock delays are both zero in this model. `scripts/hold_margin.py`
refuses a clock that is not on a global net.

## Method

    make hold-margin        # seed 1 of the build folder's full-device run
    python3 scripts/hold_margin.py --routed build/golden/pnr/seed1/routed.json \
      --report build/golden/pnr/seed1/report.json --out build/hold_margin/golden_seed1 \
      --lpf build/golden/src/constraints/cac.lpf

The full-device flow does not ask for the detailed report, so the script times the routed
design again in nextpnr with `--detailed-timing-report`. A plain reload of `routed.json`
fails: nextpnr packs and places again, and its global router stops on the stored clock
routes (`cannot route global from X0/Y0/G_CLKO_TDCC2 to X0/Y0/G_ULPCLK0`). A reload of
`routed.json` through a script times carry chains wrongly (seed 1 above). So
`scripts/routed_reload.py` packs the run's synthesized netlist (`--netlist`), places every
cell on the site that `routed.json` gives it, binds the stored route of every net except
the ten that leave a DCCA, and then routes. The global router routes those ten on the
global network as before and no other arc is routed (`Routing 0 arcs`). The reload fails
when a cell or net of the routed design is missing from the packed netlist, or when the
packer placed a cell elsewhere. The script fails unless the router line says 0 arcs and
every clock's fmax and target in the re-analysis equal those of the routed run to 0.005
MHz. It takes 2.5 minutes.

The figures of 3517e46 and 34744f9 in the following sections, and the golden image command
above, are from the earlier script, which reloaded `routed.json` and had no `--netlist`.
Their minima lie on no carry cell, but those runs were not repeated with the new reload.

Two kinds of input are treated apart. An input fed through logic from registers of
several clocks (a reset AND of two domains, for example) appears once for each launch
clock, but the report names the launch clock only once per net. Its earliest arrival over
all launch clocks is taken, which can only lower a margin. The IOLOGIC data inputs of
the RGMII receive pins are timed by nextpnr as launched by their own receive clock from
the delayed pad input, with 0.600 ns arrival. That path starts at a pin, not a register,
so it is left out here, and its hold is calculated in the budgets chapter.

## Results

| Clock | Inputs | Smallest margin, update seed 1 (ns) | Where | Golden seed 1 (ns) |
|---|---|---|---|---|
| clk_core | 54,467 | 0.462 (0.465 arrival, 0.003 hold) | FF to a source table DP16KD address (ADA6) | 0.237, FF to a log ring DP16KD data input (DIB5, 0.228 hold) |
| clk_tx | 5,601 | 0.372 (0.465 arrival, 0.093 hold) | FF to a packet buffer DP16KD read address (ADB6) | 0.372 |
| clk_ctrl | 7,003 | 0.471 (0.740 arrival, 0.269 hold) | FF to FF (M), 36 inputs at this figure | 0.471 |
| clk_sdram | 4,497 | 0.471 | FF to FF (M), 14 inputs | 0.471 |
| rx_clk 0 to 3 | 3,946 each | 0.471 | FF to FF (M), 8 to 10 inputs each | 0.471 |
| smallest | | **0.372 ns, clk_tx** | | **0.237 ns, clk_core** |

    clk_tx     5601  0.465  0.093  0.372  g_direction[0].direction_unit.buffer.g_block[0].ram.ADB6 (DP16KD, hold from database)
                     from g_direction[0].direction_unit.transmit.fetch_pointer_TRELLIS_FF_Q_4.Q, 2 inputs at this margin
    20 pad inputs of I/O cells left out (no launch register)
    smallest margin 0.372 ns at g_direction[0].direction_unit.buffer.g_block[0].ram.ADB6

The figures sit at the floor of the model: 0.740 ns is a slice register's clock-to-output
(0.378 ns) plus the shortest route into a neighbouring slice, and 0.465 ns the same
register into a block RAM input nearby. Many inputs share them, so placement hardly moves them. The two runs differ only
in which block RAM input is nearest, and the golden image's log ring data input, with the
larger hold of a data pin, gives it the smaller margin. Mixed-clock inputs (6 on
clk_core, 3 on clk_tx, 39 on clk_ctrl, 20 on each receive clock) arrive 0.878 ns or
later, so even against the largest hold in the database (0.357 ns) they keep 0.52 ns and
set no minimum.

## The service quota design

`make hold-margin` on the routed seed 1 of the full-device run of 34744f9 (runs/pnr_full.md),
the quota design with its timing fixes, gave the same floor:

| Clock | Inputs | Smallest margin (ns) | Where |
|---|---|---|---|
| clk_core | 56,219 | 0.471 (0.740 arrival, 0.269 hold) | FF to FF (M), in admission's forward registers |
| clk_tx | 5,601 | 0.372 (0.465 arrival, 0.093 hold) | FF to a packet buffer DP16KD read address (ADB12) |
| clk_ctrl | 7,003 | 0.464 (0.692 arrival, 0.228 hold) | FF to a flash page buffer DP16KD data input (DIB13) |
| clk_sdram | 4,629 | 0.471 | FF to FF (M) |
| rx_clk 0 to 3 | 3,946 each | 0.471 | FF to FF (M) |
| smallest | | **0.372 ns, clk_tx** | |

The run's RTL (34744f9) differs from that of 2941ad8 and 07a33cf by the core's three timing
fixes of runs/ooc_core.md. The routed seeds of 07a33cf are in the first section.

## Against the primary clock skew

The margin must cover the skew of the global clock network between two registers of one
clock, which nextpnr takes as zero. The figure to set it against is the primary clock
skew of the LFE5U-85F in the ECP5 and ECP5-5G Family Data Sheet, section "External
Switching Characteristics", and it would be marked as assumed, being a data sheet figure
at the device's own conditions. The data sheet was not available where this run was made,
so no skew figure is entered here and the comparison is **not made**. What the run shows
is the skew that each clock tolerates: 0.372 ns on clk_tx and 0.462 to 0.471 ns on the
others for the update image, 0.237 ns on clk_core for the golden image. Once the figure is
typed in, `hold_margin.py --skew-ns` fails every clock whose margin it does not exceed.

## The script on bad inputs

| Bad input | Result |
|---|---|
| `--skew-ns 0.4` on update seed 1 | `FAIL posedge $glbnet$clk_tx: margin 0.372 ns within the skew of 0.400 ns`, `7 of 8 clocks above it`, exit 1 |
| golden routed design with the update run's report | `FAIL $glbnet$clk_core: 90.85 MHz in the routed run, 90.02520751953125 in the re-analysis`, exit 1 |
| hold probe design `clean`, clocks on general routing | `FAIL clk_capture is not on the global network, its capture clock delay is unknown`, exit 1 |
| routed design missing | `FAIL missing input build/pnr/seed1/placed_missing.json`, exit 1 |
| plain reload without `routed_reload.py` (first version of the script) | `FAIL nextpnr exit 125 on the re-analysis: ERROR: cannot route global ...`, exit 1 |
| 07a33cf seed 1 with clk_tx planted at 160 MHz in the run's report | `FAIL $glbnet$clk_tx: 160.00 MHz in the routed run, 153.53907775878906 in the re-analysis`, exit 1 |
| 07a33cf seed 1 routed design with the netlist of another commit | `FAIL nextpnr exit 125 on the re-analysis: ... 21672 packed cells not in it (['$nextpnr_CCU2C_801$CCU2_COMB1', ...])`, exit 1 |

## Not checked

The margin uses nextpnr's single routed delay and the database's minimum clock-to-output,
with no separate fast corner and no derate. It covers paths within one clock only; paths
between clocks end in synchronizers (clocks and resets chapter), and the I/O registers
against the PHY and SDRAM pins are in the budgets chapter. Seeds 2 to 4 of the images run and of 34744f9 were not run.
