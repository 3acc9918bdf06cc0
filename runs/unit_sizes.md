# Unit sizes with the unit hierarchy kept

The service quota may grow the admission and host units by at most a tenth of their release
1.0 size, in LUTs, block RAMs and multipliers, with everything that it adds outside those two
units charged to admission (architecture, "Service quota (release 1.1)" and the budget row
"Service quota growth"). We measure every unit of the requirements' unit table in one
synthesis of the whole design in which each unit keeps its own hierarchy:

    make unit-sizes             # sizes, self-test, growth against runs/unit_sizes_1.0.json
    make unit-sizes-baseline    # once, on the release 1.0 tree, writes runs/unit_sizes_1.0.json
    make unit-sizes-test        # the self-test alone

## How a cell finds its unit

`scripts/unit_sizes.tcl` reads the design as `scripts/synth.tcl` does, with the same black
boxes, but passes `--keep-hierarchy` to read_slang. read_slang then gives every instance a
module of its own, named by module and instance path (`parser$cac_top.g_direction[0].direction_unit.header_parser`).
`scripts/unit_map.txt` names a unit for each module, or for one instance path, which wins over
its module's row. A module whose row says `parent` belongs to the instance that contains it.
Every module with a unit gets `keep_hierarchy`, every other module is flattened into the unit
above it, and `synth_ecp5 -nowidelut -top cac_top` runs as in `make synth`.
`scripts/unit_sizes.py` then charges the cells of each kept module to its unit from Yosys's
`stat -json`.

The run fails when a module of the design has no row, when a row matches no module, when a
unit has no module, when a kept module is not instantiated exactly once, when a cell type is
not one that the figures count (a generic gate left unmapped, for example), or when the units
do not sum, cell type by cell type, to the totals that Yosys counts over the hierarchy. The
figures of a failed run are printed and written to units.md, but units.json is not written,
so a baseline is never taken from them.

| Figure | Cells |
|---|---|
| LUTs | LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4 |
| Flip-flops | TRELLIS_FF |
| Block RAMs | DP16KD |
| Multipliers | MULT18X18D |

Yosys writes LUT4, CCU2C and TRELLIS_DPR16X4, not the TRELLIS_COMB and TRELLIS_RAMW cells
that nextpnr reports after packing. The LUT figure counts the LUT positions that those cells
take. We packed small designs with `nextpnr-ecp5 --pack-only` to get the weights: 16 CCU2C
became 38 TRELLIS_COMB, and n TRELLIS_DPR16X4 (n = 1, 2, 4, 8) became n TRELLIS_RAMW and
6n + 1 TRELLIS_COMB. The carry chain ends and feed-through cells that the packer adds belong
to no unit, so they are left out. On the release netlist this count gives 41,461 LUTs where
nextpnr reported 43,098 TRELLIS_COMB, and its 802 TRELLIS_RAMW are the netlist's 802
TRELLIS_DPR16X4. The CCU2C and TRELLIS_DPR16X4 counts are shown beside the LUT figure.

## Units and their modules

| Module or instance | Unit | Why |
|---|---|---|
| `port_direction` and everything in it except the parser: RGMII I/O cells, receive MAC, packet buffer, receive and transmit sides, event counters, descriptor FIFO | ports | the requirements' "RGMII MAC, packet buffer, FIFOs" |
| `parser` (one in each direction) | parser | |
| `core` with `core_fifo` and `core_ram` | lookup | the pipeline shell is lookup's (below) |
| `core_admission` with `core_source_hash` | admission | |
| `core_scanner` | scanner | |
| `core_statistics` | egress | the per-tenant statistics; the egress policy itself (verdict store, untracked policy) sits in the transmit sides and counts as ports |
| `core_service` (release 1.1) | admission | everything the quota adds |
| `sdram_ctrl` with its request and response FIFOs, queue, engine, I/O and capture | sdram | |
| `host` with the SPI slave, port counter banks, log ring, flash controller, MDIO masters and the host request and result FIFOs | host | the port counter banks sit in the control domain for the host to read, and the statistics unit holds the per-tenant counters |
| `cac_top` itself: verdict FIFO and its two reset synchronizers, the verdict register and the compare that steers each verdict to its direction, PHY reset register, MDIO and MISO drivers | ports | the verdict path is the transmit sides' counterpart of the descriptor FIFOs, and the rest is three tristate drivers and one register |
| `cac_clocks` (two PLLs and the reference buffer) | ports | no logic cells, and PLL A exists first for the transmit clock |
| `cac_resets` with the four receive clock monitors | ports | the monitors and four of the eight reset synchronizers serve the receive ports |
| `reset_sync`, `sync_bit`, `gray_decode`, `async_fifo` | parent | shared by every unit |

The core was split into these modules with no change of function (15f8be0). Shared logic
is assigned as follows.

| Module | Unit | What it holds |
|---|---|---|
| `core` | lookup | reset tree and phase copies, ARB, the pending table, returned-read and restart queues, host hold, tenant map and its compares, connection hash, signature table with its compares, the bucket side of the forward, every stage register (the source set and quotient copies that admission reads too), DECIDE cycle A for buckets, all of DECIDE cycle B (verdict, slot choice, every write field, their source and tenant parts included), WRITE's outputs, seeds, globals, sweep and host results |
| `core_admission` | admission | tenant configuration and state memories and the source table (73 block RAMs) with their write registers, the source compares and way pick beside the RAMs, the source hash and its tenant part, the refill products (4 multipliers), the source and tenant forward in SELECT, MATCH and DECIDE cycle A, every check of DECIDE cycle A (refill add and clamp, tokens, limits, space), the live count and the global limit |
| `core_scanner` | scanner | walk state, SCAN_GAP pacing, probe bookkeeping and its tenant lookup, age advance and due ways, flush request and state |
| `core_statistics` | egress | statistics memory, its read-modify-write with its own forward, snapshot result |

The stage registers and DECIDE cycle B stay in lookup because every kind of operation passes
through them. For the growth check this is the conservative side: a stage register bit or a
cycle-B term that the quota adds lands in lookup and is charged to admission all the same.

## Release 1.0 figures, split core

`make unit-sizes` and `make unit-sizes-baseline` ran on 6ec22a7, whose RTL is that of 15f8be0
(the release 1.0 RTL of aaa7967 split into unit modules), and wrote runs/unit_sizes_1.0.json.
Every cell was charged to one of the eight units and the units summed to the design.

| Unit | LUTs | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| ports | 8,897 | 5,643 | 745 | 294 | 5,290 | 8 | 0 |
| parser | 900 | 780 | 60 | 0 | 1,824 | 0 | 0 |
| lookup | 15,827 | 14,041 | 161 | 244 | 12,676 | 68 | 0 |
| admission | 9,078 | 7,618 | 730 | 0 | 6,959 | 73 | 4 |
| scanner | 1,339 | 1,221 | 59 | 0 | 300 | 0 | 0 |
| sdram | 2,318 | 1,260 | 91 | 146 | 1,587 | 0 | 0 |
| egress | 763 | 619 | 72 | 0 | 913 | 8 | 0 |
| host | 3,597 | 2,307 | 195 | 150 | 2,485 | 5 | 0 |
| design | 42,719 | 33,489 | 2,113 | 834 | 32,034 | 162 | 4 |

The quota's allowances follow: admission may be charged 907 LUTs, 7 block RAMs and no
multiplier, host 359 LUTs and no block RAM. Kept hierarchy costs 1,282 LUTs (3.1%) and
1,782 flip-flops (5.9%) against the flattened `make synth` of the same tree, more than with
the core as one unit (441 and 137), because registers that the flattened core shares across
the new boundaries are kept twice. Both runs of the growth check compare kept-hierarchy
figures, so this cost cancels.

## Growth check

`scripts/unit_growth.py BEFORE AFTER` reads two units.json files, which must hold all eight
units, each with a module, and units that sum to the design. For each of LUTs, block RAMs
and multipliers it charges admission with its own change plus every increase of the six other
units outside host, and host with its own change. A unit that shrinks is not credited. Each
charge may be at most the integer floor of a tenth of the unit's release 1.0 figure, so a unit
with 0 or 5 block RAMs may not grow at all. It prints every unit before and after, the design's
change, each charge against its limit, and PASS or FAIL. `make unit-sizes` fails while
runs/unit_sizes_1.0.json does not exist.

## Run on the release 1.0 RTL, core as one unit

`make unit-sizes` ran on fd9c6a9 (the RTL of aaa7967) with Yosys 0.69. It failed as it must,
because admission, scanner and egress have no module until the core is split:

    FAIL unit admission has no module
    FAIL unit scanner has no module
    FAIL unit egress has no module

| Unit | LUTs | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| ports | 8,901 | 5,647 | 745 | 294 | 5,290 | 8 | 0 |
| parser | 888 | 768 | 60 | 0 | 1,824 | 0 | 0 |
| lookup (whole core) | 26,200 | 22,756 | 1,020 | 234 | 19,203 | 149 | 4 |
| admission, scanner, egress | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| sdram | 2,325 | 1,269 | 90 | 146 | 1,587 | 0 | 0 |
| host | 3,588 | 2,298 | 195 | 150 | 2,485 | 5 | 0 |
| design | 41,902 | 32,738 | 2,110 | 824 | 30,389 | 162 | 4 |

Against the flattened `make synth` of the same tree, kept hierarchy costs 441 LUTs (1.1%) and
137 flip-flops (0.5%), made of 299 LUT4, 5 CCU2C and 22 TRELLIS_DPR16X4. Block RAMs and
multipliers are equal. We did not locate the extra cells. They come from what synthesis cannot
do across a kept boundary (constants, unused outputs and duplicate registers stay).

The kept-hierarchy synthesis took 314 s (240 s of CPU, 0.98 GB peak) where `make synth` took
276 s (240 s of CPU, 1.2 GB) on the same loaded machine. A second run took 5 min 16 s for the
whole target. The report, the self-test and the growth check add a few seconds.

To see the whole path pass and fail on real figures, we ran the synthesis once more with an
interim map outside the repository that gave `core_source_hash` to admission, the restart
queue (`cac_top.admission_core.restart_queue`) to scanner and the statistics RAM
(`cac_top.admission_core.stats_ram`) to egress. Admission came to 2,617 LUTs, lookup to 23,626,
and the design to 41,995, 93 LUTs more than with the source hash inside the core. Checked
against itself, the growth check passed. With admission 200 LUTs and lookup 62 LUTs larger and
the parser 300 smaller, it failed:

    FAIL admission LUTs: charge +262 (own +200, other units +62) against 261, a tenth of 2,617
    FAIL unit growth: admission LUTs past a tenth of release 1.0

## Self-test

`scripts/unit_sizes_test.sh` runs both scripts on the small inputs of tests/cases/unit_sizes/
(a map and module list in the design's naming, a `stat -json` report typed for the test, and the
requirements' unit estimates as release 1.0 figures) and on copies edited by the script. All 17
cases came out as expected in 6 s. The charging must pass the good design and fail on a new
module without a row, a stale row, a unit without a module, a design total one LUT4 off, an
unmapped `$lut` cell and a cut module list. The growth check must pass a change within every
limit (admission 590 of 600 LUTs with a 500-LUT parser saving not credited, 3 of 3 block RAMs,
host at its 250 LUTs) and fail on admission 601 LUTs over, admission pushed past its tenth by
scanner and egress, one more host block RAM (a tenth of 6 is none), one more admission
multiplier (a tenth of 8 is none), a missing unit, a cut JSON file and a missing baseline.
Each failure must show its own line, so a case that fails for another reason fails the test.
We broke the scripts three ways in a copy (a fifth instead of a tenth, shrinking units credited,
the cell-type check removed), and the self-test failed on each.

## Release 1.0 figures re-taken on the timed split

The split of 15f8be0 missed 100 MHz out of context on seeds 1 and 2 (96.12 and 98.52 MHz,
runs/ooc_core.md). The fixes that brought it to 105.75 and 104.80 MHz change no function
and add no quota logic, but they put 459 LUTs into the pipeline shell (lookup), mostly the
32 compares of the pending table's mark, and the growth check would have charged them to
the quota. We therefore took the baseline again on the split with its timing fixes,
ee48be1, which holds no quota RTL, with the unit map of 6ec22a7. That run wrote the
runs/unit_sizes_1.0.json now committed (2510093).

| Unit | LUTs | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| ports | 8,897 | 5,290 | 8 | 0 |
| parser | 900 | 1,824 | 0 | 0 |
| lookup | 16,286 | 12,734 | 68 | 0 |
| admission | 9,075 | 6,962 | 73 | 4 |
| scanner | 1,339 | 300 | 0 | 0 |
| sdram | 2,318 | 1,587 | 0 | 0 |
| egress | 763 | 913 | 8 | 0 |
| host | 3,597 | 2,485 | 5 | 0 |
| design | 43,175 | 32,095 | 162 | 4 |

Admission may be charged 907 LUTs, 7 block RAMs and no multiplier, host 359 LUTs and no
block RAM.

## Growth of the service quota

`make unit-sizes` on f96dd3b (RTL of 34744f9: the quota with the timing fixes) against that
baseline passed:

| Unit | LUTs before | after | change | block RAMs before | after | multipliers |
|---|---|---|---|---|---|---|
| ports | 8,897 | 8,906 | +9 | 8 | 8 | 0 |
| parser | 900 | 886 | -14 | 0 | 0 | 0 |
| lookup | 16,286 | 16,342 | +56 | 68 | 68 | 0 |
| admission | 9,075 | 9,488 | +413 | 73 | 80 | 4 |
| scanner | 1,339 | 1,339 | +0 | 0 | 0 | 0 |
| sdram | 2,318 | 2,318 | +0 | 0 | 0 | 0 |
| egress | 763 | 763 | +0 | 8 | 8 | 0 |
| host | 3,597 | 3,609 | +12 | 5 | 5 | 0 |
| design | 43,175 | 43,651 | +476 | 162 | 169 | 4 |

    PASS admission LUTs: charge +478 (own +413, other units +65) against 907, a tenth of 9,075
    PASS admission block RAMs: charge +7 (own +7, other units +0) against 7, a tenth of 73
    PASS admission multipliers: charge +0 (own +0, other units +0) against 0, a tenth of 4
    PASS host LUTs: charge +12 (own +12) against 359, a tenth of 3,597
    PASS host block RAMs: charge +0 (own +0) against 0, a tenth of 5

In CI on 07a33cf (the quota with the core's later timing fixes, runs/ooc_core.md) the same
check gave admission +473 LUTs of its own and +15 elsewhere (ports +5, lookup +10), a
charge of 488 against 907, 7 of 7 block RAMs and no multiplier, with host 12 LUTs smaller
and the design at 43,635 LUTs and 169 block RAMs.

At f96dd3b the quota charges admission 5.3% in LUTs and 9.6% in block RAMs. The 65 LUTs outside
admission are the pass's pair fields and the ninth check in the pipeline shell (lookup +56)
and the ports (+9, a synthesis difference in the top level that we did not trace). The
parser's 14 fewer LUTs are not credited. The block RAMs are the plan's 7 exactly, so any
further block RAM in admission fails the check.

## Growth with the closure headroom change

`make unit-sizes` on 4b6ca9f, whose RTL is that of ce3c72b: the descriptor heads and the
signature pick in the core, the VERSION register, each direction's own verdict register on
the transmit side and the receive reset branch. It ran before the full-device run of the
change (ce3c72b), in 11 min 7 s beside other work. A preview place and route of the heads
alone (bf19a9c, runs/pnr_full.md) had started before any unit-sizes run of that commit
finished; the growth check passed on bf19a9c too (admission charged 530 LUTs).

| Unit | LUTs before | after | change | block RAMs before | after | change | multipliers before | after | change |
|---|---|---|---|---|---|---|---|---|---|
| ports | 8,897 | 8,887 | -10 | 8 | 8 | +0 | 0 | 0 | +0 |
| parser | 900 | 880 | -20 | 0 | 0 | +0 | 0 | 0 | +0 |
| lookup | 16,286 | 16,315 | +29 | 68 | 68 | +0 | 0 | 0 | +0 |
| admission | 9,075 | 9,568 | +493 | 73 | 80 | +7 | 4 | 4 | +0 |
| scanner | 1,339 | 1,339 | +0 | 0 | 0 | +0 | 0 | 0 | +0 |
| sdram | 2,318 | 2,318 | +0 | 0 | 0 | +0 | 0 | 0 | +0 |
| egress | 763 | 763 | +0 | 8 | 8 | +0 | 0 | 0 | +0 |
| host | 3,597 | 3,578 | -19 | 5 | 5 | +0 | 0 | 0 | +0 |
| design | 43,175 | 43,648 | +473 | 162 | 169 | +7 | 4 | 4 | +0 |
PASS admission LUTs: charge +522 (own +493, other units +29) against 907, a tenth of 9,075
PASS admission block RAMs: charge +7 (own +7, other units +0) against 7, a tenth of 73
PASS admission multipliers: charge +0 (own +0, other units +0) against 0, a tenth of 4
PASS host LUTs: charge -19 (own -19) against 359, a tenth of 3,597
PASS host block RAMs: charge +0 (own +0) against 0, a tenth of 5
PASS host multipliers: charge +0 (own +0) against 0, a tenth of 0
PASS unit growth: admission and host each within a tenth of release 1.0

Against release 1.1 (07a33cf, charge +488) the change costs admission 34 LUTs of the 419
that were left, so 385 of the 907 remain. The heads are flip-flops loaded through their
clock enables, and the signature pick only moved from MATCH to SELECT, so neither adds
much logic. The lookup unit's +29 against release 1.0 is charged to admission.

## Growth with the scanner on a schedule

`make unit-sizes` on feaf9d5, whose RTL is that of release 1.3 (a2f3bd1): the scanner's
schedule and overdue count, ARB's order behind a due step and the reserved pending entry,
and the state write's stamp. It passed at 18:37 UTC, before the full-device run of the change
(75d80b6, runs/pnr_full.md), which started once it had passed.

| Unit | LUTs before | after | change | block RAMs before | after | change | multipliers before | after | change |
|---|---|---|---|---|---|---|---|---|---|
| ports | 8,897 | 8,880 | -17 | 8 | 8 | +0 | 0 | 0 | +0 |
| parser | 900 | 896 | -4 | 0 | 0 | +0 | 0 | 0 | +0 |
| lookup | 16,286 | 16,358 | +72 | 68 | 68 | +0 | 0 | 0 | +0 |
| admission | 9,075 | 9,515 | +440 | 73 | 80 | +7 | 4 | 4 | +0 |
| scanner | 1,339 | 1,474 | +135 | 0 | 0 | +0 | 0 | 0 | +0 |
| sdram | 2,318 | 2,318 | +0 | 0 | 0 | +0 | 0 | 0 | +0 |
| egress | 763 | 763 | +0 | 8 | 8 | +0 | 0 | 0 | +0 |
| host | 3,597 | 3,601 | +4 | 5 | 5 | +0 | 0 | 0 | +0 |
| design | 43,175 | 43,805 | +630 | 162 | 169 | +7 | 4 | 4 | +0 |

    PASS admission LUTs: charge +647 (own +440, other units +207) against 907, a tenth of 9,075
    PASS admission block RAMs: charge +7 (own +7, other units +0) against 7, a tenth of 73
    PASS host LUTs: charge +4 (own +4) against 359, a tenth of 3,597
    PASS unit growth: admission and host each within a tenth of release 1.0

Against release 1.2 (charge +522) the change costs the quota's allowance 125 LUTs, so 260 of
the 907 remain. The scanner unit grew by 135 LUTs (the since and lag registers with their
adds and compares and the overdue count) and the lookup unit, which holds ARB, by 43 against
release 1.2 (the reserved-entry test and the order behind a due step). None of this is the
quota's, but the check charges all growth outside admission and host to admission (known
issue 16), so the schedule uses part of the field upgrade's allowance.

## Open

`make test` runs the synthesis and the growth check since fdf9cd9, beside `make synth` under
`make -j`, so CI fails when either unit passes its tenth.
