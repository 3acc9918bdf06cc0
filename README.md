# oakham-cac

oakham-cac is the FPGA image of a cloud DPU card's connection admission engine, built for
an LFE5U-85F, speed grade 7, in the CABGA554 package. It sits inline on four RGMII gigabit
ports that form two links, tracks 32K connections for 1,024 tenants and 8K sources, and
admits or denies connection-opening packets at line rate while every other frame passes
unchanged and in order. Host software owns the policy through an SPI register bus.

The specification starts at [doc/specification.rst](doc/specification.rst). The formats
that cross unit boundaries are in [doc/formats.rst](doc/formats.rst), what is seen at the
pins and registers in [doc/interface.rst](doc/interface.rst), the pin and bank plan in
[doc/pins.rst](doc/pins.rst), the floorplan in [doc/floorplan.rst](doc/floorplan.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit; `rtl/files.f` lists them in compile order |
| `constraints/` | the LPF pin plan, checked by `scripts/pinplan.py` against the Trellis package data |
| `model/` | bit-exact C++ model of the core, its unit tests and model runs |
| `proto/` | Murphi models of the table protocol and of the core pipeline |
| `tb/` | testbenches: one per unit, the top level, the four-state run, primitive models |
| `tests/cases/` | test inputs written by the project; `tests/known_misses.txt`, `tests/mutants.tsv` |
| `scripts/` | flow scripts: synthesis, out-of-context and full-device runs, checks |
| `runs/` | records of the runs that decided something, with report excerpts |

## Test command

CI runs `bash .ci/run`, which installs what it uses and then runs

    make -j$(nproc) test
    make mutants

`make test` lints the whole design with Verilator, checks the pin plan and the pair hash's
masks, holds the pin and clock plan to release 1.0 (`make plan-check`), runs the model's
unit tests with a short service map placement run and every testbench (core, parser,
direction, SDRAM controller, host, flash, top level on release 1.1 and, for its FEATURES
cases, on release 1.0 rebuilt from aaa7967, four-state), synthesizes the whole design with
`synth_ecp5` and packs it for the device with the LPF, and sizes every unit with the
service quota's growth check (`make unit-sizes`). Each testbench's failures are held against
`tests/known_misses.txt`: a case outside that list that fails, or a listed case that
passes, fails the run. `make mutants` plants the faults of `tests/mutants.tsv` in copies
of the tree and fails unless its check catches each.

Runs outside CI:

| Command | What it does |
|---|---|
| `make model` | both Murphi models (rumur, about nine minutes) |
| `make runs` | the model runs: churn at 32K connections and 8K sources, false matches, source sharing, service map placement with churn |
| `make ooc` | each unit alone, out of context, a third faster than its clock |
| `make pnr` | synthesis and place and route of the whole design on the committed seed (1) |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side |
| `make -C tb/core rate` | the core's full-length rate runs |
| `make -C tb/top test-long` | the long top-level flush run, the idle-expiry race, the rate runs and their repeats with 2,048 pairs (up to an hour a case) |
| `make tb-netlist` | the synthesized netlist against the RTL at the pins (about 15 minutes after synthesis) |
| `make hold-probe` | nextpnr's hold report on a probe design (also part of `make test`) |
| `make crossings-test` | the crossing check on a routed two-clock probe and on bad inputs (also part of `make test`) |
| `make crossings` | every clock crossing of the netlist and of the routed report of the committed seed against the list in doc/spec_clocks.rst |
| `make unit-sizes` | size of every unit of the requirements' table from one synthesis with the units' hierarchy kept (`scripts/unit_map.txt`), checked to sum to the design and compared with `make synth`, then the service quota's growth of the admission and host units against `runs/unit_sizes_1.0.json` (about five minutes beside `make synth`, runs/unit_sizes.md) |
| `make unit-sizes-baseline` | the same sizes written once to `runs/unit_sizes_1.0.json` on the release 1.0 tree |
| `make unit-sizes-test` | the unit charging and the growth check on small inputs, good and bad (under ten seconds, also part of `make unit-sizes`) |
| `make plan-check` | pins, banks, I/O settings, PLL parameters and clocks against release 1.0 (`tests/cases/release_1.0_plan.txt`, written by `make plan-reference` from aaa7967), then the same check on planted changes (also part of `make test`) |
| `make golden` | release 1.0 rebuilt from commit aaa7967 with its own flow on its seed 1, as the golden image |
| `make images` | the golden image of `make golden` and the update image of the routed committed seed, both packed, and the flash image, checked against the flash map (release 1.0 as the golden image, the design of the checkout as the update image) |
| `make hold-margin` | the smallest same-clock hold margin of each clock from nextpnr's earliest arrivals on the routed committed seed (runs/hold_margin.md) |
| `make release` | every run above that a release needs, side by side, from a clean checkout into an empty build folder, with the hold margin of the committed seed and the top-level line coverage (`make coverage`, at least 90% of RTL lines). A failed step is listed and every step that does not need its result still runs; the release passes only when every step passes and every clock is met on seed 1 and on one of seeds 2 to 4. It writes the commit with each step's figures and run time to `build/release/summary.md` |

Every stage keys on the content of its inputs, so a rerun redoes only what changed. The
build folder can be a link to a cache folder outside the checkout.

## Status

Release 1.0 is commit aaa7967. `make release` ran on a clean clone of it into an empty
build folder and passed in 49 minutes (runs/release.md): synthesis, the four seeds with
every clock met on each of them, the crossing check, the netlist smoke test, the
four-state run, top-level line coverage, the core and top-level rate runs, both Murphi
models, the model runs and the boot images. Its RTL is that of cf00322. An earlier
release run, of 7a6d504, failed the seed rule on the parser's walk state and is kept in
the same record. Its figures are in the two tables that follow.

The service quota, the third admission level of release 1.1, is in the RTL since f105ec6:
a session quota for up to 2,048 pairs of tenant and destination service, with its
specification (formats, core and interface chapters), the bit-exact model, the Murphi
pipeline model, the host's placement routine and the core and top-level tests. Before it,
the core was split into unit modules with no change of function (15f8be0) and timed again
(ee48be1), and the sizes of every unit of release 1.0 were frozen from that tree
(runs/unit_sizes.md). Release 1.1 itself is not released yet: no release run has been made
on the quota design, and the open items are in the last table and the known issues.

Figures name the commit whose files gave them and the run record that holds them. The test
figures of the aaa7967 rows come from `bash .ci/run` on a clean clone with an empty home
folder (8 minutes 11 seconds, beside the release run).

### Release 1.0: met

| Figure | Result | Commit | Record |
|---|---|---|---|
| Full device, all four seeds | every clock met on seeds 1 to 4: core 82.64 to 90.03 MHz against 75, transmit 140.11 to 148.37 against 125, receive 143.06 to 166.72 against 125, SDRAM 122.90 to 134.68 against 100, control 95.85 to 99.53 against 50; no hold violation reported; all 41 routed clock-pair paths within their bounds; each seed routed in 923 to 986 s against the 7,200 s limit | aaa7967 | runs/release.md, runs/pnr_full.md |
| Full device, committed seed 1 | core 90.03, transmit 140.11, receive 163.77, 143.06, 158.38, 153.28, SDRAM 134.68, control 97.06 MHz | aaa7967 | runs/release.md |
| Clock crossings | 3,338 crossing paths of the netlist each on a row of the crossing list, 0 failures on every routed seed | aaa7967 | runs/release.md |
| Block RAMs | 162 of 208 (at most 170 with the service quota); 43,098 TRELLIS_COMB, 30,252 TRELLIS_FF, 4 MULT18X18D, 124 I/O | aaa7967 | runs/release.md |
| Core alone at 100 MHz | 110.04 and 106.66 MHz on seeds 1 and 2 | 65652fd | runs/ooc_core.md |
| Signature table at 32K live connections | no overflow in 1,000,192 churned inserts | aaa7967 | runs/release.md, runs/model_churn_connections.md |
| False signature matches at 32K live | 7.61 in 4,096 lookups, all removed by the verify | aaa7967 | runs/release.md, runs/model_false_match.md |
| Source sharing | none among 90,112 distinct sources | aaa7967 | runs/release.md, runs/model_source_sharing.md |
| Sources at 8K live, freed at the last decrement and on the walk | no set overflow in 3,000,187 inserts over three seeds | aaa7967 | runs/release.md, runs/model_churn_sources.md |
| Table protocol, Murphi message model | no error in 2,242,957 states, 89 s | aaa7967 | runs/release.md, runs/proto_models.md |
| Core pipeline, Murphi model in two-cycle slots | equals one-at-a-time execution at every spacing of three operations (3,667,864 states); every variant without a rule fails | aaa7967 | runs/release.md, runs/proto_models.md |
| Longest scanner walk at SCAN_GAP 1,600 | 132,924,416 slots against 2^27, the host clamps SCAN_GAP to 32 to 1,600 | d7ea64b | `model_walk` in `make -C model test`, review row 25 |
| Model unit tests | 54 of 54 pass | aaa7967 | `make -C model test` |
| Core testbench against the model | 30 of 30 pass, among them the protocol counterexamples at their slots and the room-flag case | aaa7967 | tb/core/README.md |
| Core rate runs, 10 ms link and 60 ms mixed with a flush, SDRAM reads up to 534 ns | FIFO wait plus verdict latency 2,227 ns against 2,299 and 2,800 against 3,307; nothing of lower priority issued while a returned read waited; pending table never full | aaa7967 | runs/release.md, runs/core_rate.md |
| Top-level testbench | 28 of 28 pass | aaa7967 | tb/top/README.md |
| Top-level long runs: 100 ms of 64-byte frames, 120 ms of mixed sizes, a 40 ms table fill, receive clocks 100 ppm fast against a reference 50 ppm slow and the opposite extreme, churn held at 32,768 live connections, an idle expiry racing a FIN, a flush | 10 of 10 pass: no frame lost or refused, worst added latency 2,696 ns against 4 us; the churn run counted 52,143 full-table denials with LIVE_ENTRIES equal to the live count at all 73 snapshots | aaa7967 | runs/release.md, runs/top_rate.md |
| Synthesized netlist smoke test | the netlist and the RTL pass the same pin-level checks and leave identical transcripts | aaa7967 | runs/release.md |
| Top-level line coverage | 98.0% of RTL line points (3,160 of 3,225) against the 90% release bar | aaa7967 | runs/release.md |
| Four-state run after reset | no unknown control output after reset (84,450 checks) | aaa7967 | runs/release.md |
| Direction, parser, SDRAM, host, flash testbenches | all pass: parser 10, direction 12, SDRAM controller 1 (15 scenarios), host 14, flash 8, four-state 1 | aaa7967 | tb/*/README.md |
| Planted faults | 4 planted faults, 4 caught (a fifth is marked equivalent and not run) | aaa7967 | runs/mutants.md |
| Boot images | golden and update bitstreams and the flash image packed from the routed seed 1, each 54.9% of its 4 MB region, checked against the flash map; seed 1 meets every clock | aaa7967 | runs/release.md |
| SDRAM bus efficiency on random reads and writes | 88.5% against the 70% bar | b2d5eec | runs/io_fix.md |
| Interface budgets | RGMII, SDRAM, flash, MDIO and SPI each with a written margin; all met on their figures, with the routed pin paths of the release's seed 1 (smallest: RGMII receive 0.33 and 0.32 ns, RGMII transmit 0.44 ns, flash read setup 5.29 ns) | aaa7967 | doc/spec_budgets.rst, runs/io_budgets.md |
| Parser alone at 167 MHz | 225.94, 239.81, 235.24 MHz on seeds 1 to 3 | 933146a | runs/ooc_parser.md |
| Direction alone at 167 MHz | receive 182.88, transmit 175.53 MHz on seed 1 (met on seeds 1 to 4 at 24ae730) | c920583 | runs/port_stats.md, runs/ooc_port.md |
| Host unit alone at 67 MHz | 94.70 MHz on seed 1 | c920583 | runs/port_stats.md |
| SDRAM controller alone at 133 MHz | SDRAM clock 135.14 MHz on seed 1 | b2d5eec | runs/io_fix.md |
| Pin plan | 124 package pins and CCLK, every port placed by bank and I/O standard and checked against the package data | 09c33c8 | doc/pins.rst |
| nextpnr's hold check, probed on the device | a capture clock 1.46 ns late is reported at -0.82 ns; an asynchronous reset released across the die fails its clock at the LSR pin | ca68ccd | runs/hold_probe.md |

### Release 1.0: open

| Figure | Result | Commit | Record |
|---|---|---|---|
| Hold against the real skew of the global network | not analyzed: nextpnr gives global nets no delay, so its hold check cannot fail on this design (known issue 4) | ca68ccd | runs/hold_probe.md |
| Interface margins on the board | calculated only, with the PHY, SDRAM, flash, tap and clock-insertion figures assumed (known issue 3) | aaa7967 | doc/spec_budgets.rst |
| Multiboot, reboot and fallback on a failed boot | not simulated and not shown on a board (known issue 7) | aaa7967 | runs/images.md |
| Pipeline model with four operations | cut at three operations after five minutes without an error (known issue 8) | aaa7967 | doc/protocol_models.rst |

### Service quota: met

| Figure | Result | Commit | Record |
|---|---|---|---|
| Growth of admission and host against a tenth of release 1.0 | admission charged 488 LUTs of 907 (473 its own, 15 elsewhere), 7 of 7 block RAMs, 0 of 0 multipliers; host 12 LUTs smaller, no block RAM; the design 169 block RAMs | 07a33cf | runs/unit_sizes.md, `make unit-sizes` |
| Release 1.0 per unit, split core | admission 9,075 LUTs, 73 block RAMs, 4 multipliers; host 3,597 LUTs, 5 block RAMs; design 43,175 LUTs (kept hierarchy) | ee48be1 | runs/unit_sizes.md |
| Core alone at 100 MHz, split, no quota | 105.75 and 104.80 MHz on seeds 1 and 2 | ee48be1 | runs/ooc_core.md |
| Core alone at 100 MHz with the quota | 100.42 and 101.84 MHz on seeds 1 and 2 | 2941ad8 | runs/ooc_core.md |
| Full device with the quota, latest RTL | every clock met on seeds 1 to 4: core 80.02, 88.92, 84.08, 78.47 MHz, transmit 153.54, 147.19, 143.58, 133.82, receive 148.99 to 173.52, SDRAM 128.60 to 136.20, control 90.96 to 93.98; no hold violation reported; crossings within their bounds; 44,175 TRELLIS_COMB, 169 DP16KD | 07a33cf | runs/pnr_full.md |
| Full device with the quota, all four seeds | every clock met on seeds 1 to 4: core 80.63 to 92.16 MHz, transmit 127.11 to 137.55, receive 147.06 to 169.41, SDRAM 125.00 to 133.53, control 86.90 to 93.14; no hold violation reported; 41 routed clock-pair paths within their bounds; 44,143 TRELLIS_COMB, 169 DP16KD | 34744f9 | runs/pnr_full.md |
| Service map placement | 0 failures in 11,340,320 adds over random, one-tenant and structured key sets with churn; longest augmenting path 3 moves | a72a778 | runs/model_service_place.md, runs/pair_hash.md |
| Pipeline model with the service sessions | equals one-at-a-time execution at every spacing of three operations with a pair at its last quota unit (13,264,476 states, 147 s); the variants without the pair forward, with one forward register only and with the decrement's pair from the map each fail | a1ad34d | doc/protocol_models.rst |
| Model unit tests | 72 of 72 pass, among them the service level's 18 | 07a33cf | `make -C model test` |
| Core testbench against the model | 43 of 43 pass, among them the 7 pipeline-model service cases and 5 service case files | 07a33cf | tb/core/README.md |
| Collision build of the core testbench | 40 of 40 cases pass with every word read at the edge of its write inverted, 45 of them session words | 2941ad8 | tb/core/README.md, `make -C tb/core collide` |
| Core rate runs with 2,048 pairs | link 2,200 ns against 2,299, mixed 2,587 ns against 3,307; every pair count equal to the model's at the end | b446e3e | tb/core/README.md |
| Top-level testbench | 38 of 38 pass on release 1.1, among them the service races at spacings 1 to 3, quota swing, pair moves and reuse, denial records in the 1.0 layout, pairs across a reset; the FEATURES and no-pair cases pass on release 1.0 rebuilt from aaa7967 too | 07a33cf | tb/top/README.md |
| Top-level long runs with 2,048 pairs | 10 of 10 pass: every long run of release 1.0 repeated with 2,048 pairs and openers spread over them, and an idle-expiry run; worst added latency 2,696 ns against 4 us | 07a33cf (3 on f105ec6) | tb/top/README.md |
| Top-level line coverage with the quota | 98.3% of RTL line points (3,301 of 3,359) against 90%; `core_service.sv` at 100% | ba34300 (RTL of f105ec6) | tb/top/README.md, `make coverage` |
| Hold margin of each clock, committed seed | smallest same-clock margin 0.372 ns on clk_tx, 0.464 to 0.471 ns on the others, from nextpnr's earliest arrivals and the database's hold times | 34744f9 | runs/hold_margin.md |
| Pin and clock plan against release 1.0 | 124 pins, 2 PLLs and 9 clocks, no difference | 07a33cf | `make plan-check` |

### Service quota: open

| Figure | Result | Commit | Record |
|---|---|---|---|
| Release run of release 1.1 | not made: `make release` has not run on the quota design | | |
| Update image of release 1.1 | `make images` ran only before the quota (3517e46: golden rebuilt from aaa7967, both images 54.9% of their region); the top-level flash update case programs and reads back three pages, not an image of release 1.1's size | 3517e46 | runs/images.md |
| Hold margin against the primary clock skew | the data sheet's skew is not in the documents here, so the margins in the table above are not set against it | 34744f9 | runs/hold_margin.md |
| Interface budgets and floorplan on the quota design | not read again | | doc/spec_budgets.rst, doc/floorplan.rst |

## Known issues

Every item below is open, with its reason. A target that is missed stays a target.

1. **Probe redo after a free.** A source step's probe is redone whenever a second pass or
   commit of the walked set follows it, not only when that operation really frees the
   entry, so live steps can wait up to three slots longer than needed. The hazard it
   guards (a freed way taken by another tenant's source before the step) is real: the
   directed case `model_core_probe` fails on a core without the redo.
2. **Router stalls on earlier netlists.** The release run of aaa7967 routed all four
   seeds in 923 to 986 s. Before it, seed 2 had stalled in the router on most netlists
   (runs/pnr_full.md): a router2 congestion map of a stalled seed put 88% of the overuse
   in the source-table band (block RAM rows 70 and 82), on the source words carried to
   MATCH, the seed-write strobe and the write data. The port counters moving into the
   host (c920583) and the source way pick moving beside the RAMs (65652fd) cut those
   buses, but the release netlist of 7a6d504, with both, still stalled on seed 2. No
   congestion map was made of aaa7967, so what changed for seed 2 is not known, and a
   later netlist may stall again; the 7,200 s limit then fails the run rather than let
   it hang.
3. **I/O timing.** Every external interface has a calculated budget in the budgets
   chapter, all met on their figures: RGMII receive at 81 taps of input delay gives
   0.33 ns setup and 0.32 ns hold, RGMII transmit 0.44 ns each way, the SDRAM commands
   2.42 ns setup. The routed pin paths are those of seed 1 of the release (aaa7967,
   runs/io_budgets.md); seeds 2 to 4 were not read, and the bitstream that a board would
   load is seed 1's. The tap delay, the receive clock insertion and the global network's
   insertion and skew are assumed, since nextpnr gives global nets no delay, as are every
   PHY, SDRAM, flash and board figure.
4. **Hold analysis.** nextpnr-ecp5 checks hold inside each clock after routing and fails
   the run on a violation (runs/hold_probe.md, `make hold-probe`, part of `make test`). On
   this design that check cannot fail: every clock is on the global network, to which
   nextpnr gives no delay, so each path's hold slack is clock-to-output (at least
   0.32 ns) plus routing minus hold (at most 0.357 ns). Paths between clocks get no hold
   check at all. They all end in synchronizers of the crossing list, which the full-device
   run checks against the netlist and the routed report (runs/crossings.md), and hold at
   the I/O cells is calculated in the budgets chapter. The real skew of the global network
   inside a clock is modelled by no tool here, so a full-device run without a hold
   violation shows no margin against it. The release of an asynchronous reset is timed:
   nextpnr checks the LSR pin as a register input with a setup time, and a probe whose
   reset crosses the die fails its clock there (runs/hold_probe.md).
5. **Size.** The release netlist uses 43,098 TRELLIS_COMB (52%) and 162 block RAMs (78%)
   (aaa7967). The core alone takes 26,833 TRELLIS_COMB against the 16,000 LUTs estimated
   for its units. Only one source word a half now crosses to MATCH, but the signature
   words of all 16 ways still do, where the plan asks for the match and free vectors alone.
6. **Linear hashes.** Every keyed hash is linear over GF(2), so structured keys fall on a
   subspace: with one map seed, VLAN IDs 100 to 1,123 reached only 128 sets of one map
   table. Host software must check that its placement succeeds and choose another seed
   if not.
7. **Device behavior not simulated.** The multiboot from the golden image to the update
   region, the reboot through PROGRAMN and the fallback to the golden image when the
   update fails to configure are device behavior that no simulation here exercises, and
   none has been shown on a board. `make images` builds the golden image with the update
   region's boot address (runs/images.md), but the installed ecpmulti writes no fallback
   jump table for a golden image at address 0, and after every power-up the golden image
   runs until the host writes REBOOT.
8. **Pipeline model size.** The cycle-level Murphi model of the slot pipeline runs three
   operations at every spacing; with four it had not finished after five minutes
   (34,390,000 states, no error) and was cut (doc/protocol_models.rst).
9. **Testbench clock freeze.** The top-level testbench freezes the SDRAM clocks through a
   PLL model whose outputs invert themselves; a release in the wrong phase once turned
   both clocks by half a period (fixed in 70afee5). Nothing checks that the controller and
   the part see the same number of edges.
10. **Top-level SCAN_GAP floor.** The top-level testbench builds the design with the host's
    SCAN_GAP floor at 2 slots instead of 32, so that its source-free and expiry cases walk
    the tables in milliseconds. The product's floor of 32 is checked in the host testbench
    (`host_scan_gap_clamp`) only. The longest walk at 1,600 was run in the model without
    traffic; under load it has 1,293,312 slots of slack (about 15.6 a step), and the delay
    that returned reads and host operations add to due steps was not measured.
11. **Port counter spacing.** The port counters cross as 5-bit event counts, which holds
    while events of one counter are at least two cycles apart (a receive or transmit clock)
    and at most 17 arrive between two services of the host's bank (data path chapter).
    The spacing rests on a reading of the receive MAC's runt path and the transmitter's
    discard after a reset. Simulation checks both bounds, but no bench drives a sustained
    flood at that spacing.
12. **Release 1.1 not released.** The quota design meets every figure that has been run on
    it (the service quota tables above), but `make release` has not run on it, so the
    netlist smoke test, the update image and the budgets' routed pin paths are open for
    it. Two of the long runs
    with pairs (churn at a full table, idle expiry) took over 30 minutes on a loaded
    machine, about 8 of them to place 2,048 pairs over SPI, against the hour that
    `make -C tb/top test-long` gives a case.
13. **Thin margins of the quota design.** On seed 1, the committed seed, the full device
    of 34744f9 met the transmit clock at 127.11 MHz, 1.7% above 125 (153.54 MHz on
    07a33cf), and the core clock's lowest figure on 07a33cf is 78.47 MHz on seed 4; the
    worst paths were not read. Out of context the core with the quota
    meets 100 MHz by 1 to 3% (runs/ooc_core.md), against 5 to 6% for the split core
    without it.
14. **Hold margin against the clock skew.** `make hold-margin` gives the smallest
    same-clock hold margin from nextpnr's earliest arrivals, but the LFE5U-85F data
    sheet's primary clock skew is not among the documents here, so the margin is not set
    against it (runs/hold_margin.md).
15. **Service pipeline model scope.** The Murphi pipeline model has one pair, fixed map and
    quota for a run, and no host service write, quota write or service read. Those cases
    are covered only by the core and top-level testbenches (doc/protocol_models.rst).
16. **Growth check is conservative.** Every LUT that grows outside admission and host is
    charged to admission, and shrinkage is not credited, so synthesis noise in other
    units counts against the quota's allowance (15 LUTs at 07a33cf, 65 at f96dd3b).
