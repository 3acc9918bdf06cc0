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

`make test` lints the whole design with Verilator, checks the pin plan, runs the model's
unit tests and every testbench (core, parser, direction, SDRAM controller, host, flash,
top level, four-state), synthesizes the whole design with `synth_ecp5` and packs it for
the device with the LPF. Each testbench's failures are held against
`tests/known_misses.txt`: a case outside that list that fails, or a listed case that
passes, fails the run. `make mutants` plants the faults of `tests/mutants.tsv` in copies
of the tree and fails unless its check catches each.

Runs outside CI:

| Command | What it does |
|---|---|
| `make model` | both Murphi models (rumur, about nine minutes) |
| `make runs` | the model runs: churn at 32K connections and 8K sources, false matches, source sharing |
| `make ooc` | each unit alone, out of context, a third faster than its clock |
| `make pnr` | synthesis and place and route of the whole design on the committed seed (1) |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side |
| `make -C tb/core rate` | the core's full-length rate runs |
| `make -C tb/top test-long` | the long top-level flush run, the idle-expiry race and the rate runs (up to 25 minutes a case) |
| `make tb-netlist` | the synthesized netlist against the RTL at the pins (about 15 minutes after synthesis) |
| `make hold-probe` | nextpnr's hold report on a probe design (also part of `make test`) |
| `make crossings-test` | the crossing check on a routed two-clock probe and on bad inputs (also part of `make test`) |
| `make crossings` | every clock crossing of the netlist and of the routed report of the committed seed against the list in doc/spec_clocks.rst |
| `make images` | golden and update bitstreams of the routed committed seed and the flash image, checked against the flash map |
| `make release` | every run above that a release needs, side by side, from a clean checkout into an empty build folder, with the top-level line coverage (`make coverage`, at least 90% of RTL lines). A failed step is listed and every step that does not need its result still runs; the release passes only when every step passes and every clock is met on seed 1 and on one of seeds 2 to 4. It writes the commit with each step's figures and run time to `build/release/summary.md` |

Every stage keys on the content of its inputs, so a rerun redoes only what changed. The
build folder can be a link to a cache folder outside the checkout.

## Status

Figures name the commit whose files gave them and the run record that holds them. The
test figures at 8776e2c come from `bash .ci/run` on a clean clone with an empty home
folder (13 minutes 29 seconds on a loaded machine), and `bash .ci/run` passed again on 935e045
(12 minutes 14 seconds). The full-device figures come from
`make pnr-seeds` on 25f751d; the core was rewritten afterwards for Icarus (04e930f) with the
same registers, and that netlist was not placed and routed.

### Met

| Figure | Result | Commit | Record |
|---|---|---|---|
| Full device, committed seed (1) | every clock met: core 83.18 MHz against 75, transmit 143.53 against 125, receive 129.13 to 137.17 against 125, SDRAM 128.75 against 100, control 82.90 against 50; no hold violation; all 31 clock-to-clock paths within their bounds (4.68 ns at most against 8.00); 4,634 crossing paths of the netlist each on a row of the crossing list; routed in 2,276 s with timing-driven placement and the floorplan | 25f751d | runs/pnr_full.md |
| Block RAMs | 162 of 208 (at most 170 with the service quota), 43,370 TRELLIS_COMB, 35,557 TRELLIS_FF, 4 MULT18X18D, 124 I/O | 25f751d | runs/pnr_full.md |
| Core alone at 100 MHz, seed 2 | 100.84 MHz on the two-cycle issue slot (62.50 and 59.01 MHz before, one operation a cycle) | e85c200 | runs/ooc_core.md |
| Signature table at 32K live connections | no overflow in 1,000,192 churned inserts | 77bbbb0 | runs/model_churn_connections.md |
| False signature matches at 32K live | 7.61 in 4,096 lookups, all removed by the verify | 77bbbb0 | runs/model_false_match.md |
| Source sharing | none among 90,112 distinct sources | 77bbbb0 | runs/model_source_sharing.md |
| Sources at 8K live, freed at the last decrement and on the walk | no set overflow in 1,000,077 inserts (model); the core frees at the decrement as the model does from 02bf7fc | 77bbbb0, 02bf7fc | runs/model_churn_sources.md, `model_core_source_free` |
| Table protocol, Murphi message model | no error in 2,242,957 states, 116 s | 19f19c3 | runs/proto_models.md |
| Core pipeline, Murphi model in two-cycle slots | equals one-at-a-time execution at every spacing of three operations (3,667,864 states); twelve variants without a rule fail | 19f19c3 | runs/proto_models.md |
| Model unit tests | 53 of 53 pass | 8776e2c | `make -C model test` |
| Core testbench against the model | 28 of 28 runs pass: 14 core cases, 12 protocol counterexamples replayed at their slots, 2 short rate runs | 8776e2c | tb/core/README.md |
| Core rate runs, 10 ms link and 60 ms mixed with a flush (review findings 2 and 10), SDRAM reads up to 534 ns | FIFO wait plus verdict latency 2,227 ns against 2,299 and 2,800 against 3,307; one verify read a frame; nothing of lower priority issued while a returned read waited; pending table never full | ca68ccd |  runs/core_rate.md |
| Top-level testbench | 28 of 28 cases pass, among them the slot review's races, a lost clock with descriptors waiting, map writes under traffic, the whole flash update and MDIO on both buses | 8776e2c | tb/top/README.md |
| Top-level long runs: 100 ms of 64-byte frames, 120 ms of mixed sizes, a 40 ms table fill, receive clocks 100 ppm fast against a reference 50 ppm slow and the opposite extreme, churn held at 32,768 live connections, an idle expiry racing a FIN, a flush | no frame lost or refused, worst added latency 2,696 ns against 4 us, every gap at least 8 bytes, counts equal to the live entries | 25f751d | runs/top_rate.md |
| Synthesized netlist smoke test | the netlist and the RTL pass the same pin-level checks and leave identical transcripts (admissions, denials, closes, plain traffic) | 480c90f | tb/netlist/README.md |
| Top-level line coverage | 97.9% of RTL line points hit (3,085 of 3,151) against the 90% release bar | 15f24d5 | runs/top_coverage.md |
| Direction, parser, SDRAM, host, flash testbenches | 12, 10, 1, 12 and 8 cases, all pass | 8776e2c | tb/*/README.md |
| Four-state run after reset | no unknown control output after reset (84,450 checks) | 8776e2c | tb/fourstate/README.md |
| Planted faults | 4 of 4 live faults caught, one row equivalent | 8776e2c | runs/mutants.md |
| SDRAM bus efficiency on random reads and writes | 88.5% against the 70% bar, with the data pads on a cycle before the first write beat | b2d5eec | runs/io_fix.md |
| Interface budgets | RGMII, SDRAM, flash, MDIO and SPI each with a written margin; all met on their figures | b2d5eec | doc/spec_budgets.rst, runs/io_fix.md |
| Parser alone at 167 MHz | 180.15, 200.48, 208.29 MHz on seeds 1 to 3 | ae94ee2 | runs/ooc_parser.md |
| Direction alone at 167 MHz | met on seeds 1 to 4; lowest receive 175.19, transmit 176.62 MHz; two block RAMs with registered output | 24ae730 | runs/ooc_port.md |
| Host unit alone at 67 MHz | 82.32 and 86.53 MHz on seeds 1 and 2 | 02b260d | runs/ooc_host.md |
| SDRAM controller alone at 133 MHz | SDRAM clock 135.14 MHz on seed 1 | b2d5eec | runs/io_fix.md |
| Pin plan | 124 package pins and CCLK, every port placed by bank and I/O standard and checked against the package data | 09c33c8 | doc/pins.rst |
| Boot images | golden and update bitstreams of the routed seed 1 and the flash image, each 54.9% of its 4 MB region, checked against the flash map | 25f751d | runs/images.md |
| nextpnr's hold check, probed on the device | a capture clock 1.46 ns late over general routing is reported at -0.82 ns, its matched design passes | fa8fab0 | runs/hold_probe.md |

### Open

| Figure | Result | Commit | Record |
|---|---|---|---|
| Core alone at 100 MHz, seed 1 | 96.02 MHz, missed by 4% | e85c200 | runs/ooc_core.md |
| Full device on seeds 3 and 4 | receive ports 0 and 1 at 116.73 and 116.46 MHz (seed 3) and 119.59 and 108.07 MHz (seed 4) against 125, missed; every other clock met, no hold violation, crossings within their bounds | 25f751d | runs/pnr_full.md |
| Full device on seed 2 | placed and legalized, stopped by the 4,200 s time limit in the router with 148,454 overused wires; not routed | 25f751d | runs/pnr_full.md |
| Every clock met on the committed seed and on one of seeds 2 to 4 | met on seed 1 only, missed | 25f751d | runs/pnr_full.md |

## Known issues

Every item below is open, with its reason. A target that is missed stays a target.

1. **Core clock alone.** On the two-cycle issue slot the core reaches 96.02 and 100.84 MHz
   alone on seeds 1 and 2 against the 100 MHz out-of-context target (runs/ooc_core.md), so
   seed 1 misses by 4%; in the device it meets 75 MHz with room (83.18 MHz on seed 1). The
   worst paths are a quarter logic and three quarters routing, in DECIDE's first cycle
   (source refill behind the product select) and MATCH's second cycle (candidate
   summaries). That run's source had the tenant map's write port undriven in synthesis
   (since fixed, and synthesis now fails on such a log), and the Icarus rewrite of
   04e930f was not timed alone.
2. **Probe redo after a free.** A source step's probe is redone whenever a second pass or
   commit of the walked set follows it, not only when that operation really frees the
   entry, so live steps can wait up to three slots longer than needed. The hazard it
   guards (a freed way taken by another tenant's source before the step) is real: the
   directed case `model_core_probe` fails on a core without the redo.
3. **Full device on seeds 2 to 4.** Seed 1 meets every clock, but none of seeds 2 to 4 does, so the bar of
   the committed seed and one other is missed. Seed 2 placed and legalized but stalled in the router (148,454 overused wires after 3,394 s of routing). The run used a time limit of 4,200 s
   (`PNR_TIME_LIMIT`) in place of the flow's 7,200 s so that it ended inside the session.
   On seeds 3 and 4 the receive clocks of ports 0 and 1 miss (108.07 to 119.59 MHz): the
   receive counter banks of the two left-side directions are placed on the right half of
   the die, pulled toward the host unit by their 256 untimed Gray output nets a port, and
   the path from the pick logic beside the receive logic to the counter register crosses
   the die (up to 7.55 ns of routing). Regioning each bank beside its direction removed
   those paths but, on seed 1, moved the failures to the receive reset and the parsers,
   and routed more slowly (runs/pnr_full.md); it is not committed. A second trial that
   also registered the receive reset inside each direction did not finish routing on any
   seed within the limit. Neither is committed; a region for each whole direction, with a
   placer that honours regions from its first stage, is the next thing to try.
4. **I/O timing.** Every external interface has a calculated budget in the budgets
   chapter (runs/io_budgets.md). Since b2d5eec all are met on their figures
   (runs/io_fix.md): RGMII receive at 81 taps of input delay gives 0.33 ns setup and
   0.32 ns hold, and the first SDRAM write beat has 2.42 ns setup. The routed figures in
   those budgets come from the run of 67dd1a6, not from the routed slot design. The tap
   delay, the receive clock insertion and the global network's insertion and skew are
   assumed, since nextpnr gives global nets no delay.
5. **Hold analysis.** nextpnr-ecp5 checks hold inside each clock after routing and fails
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
6. **Size.** The routed design uses 43,370 TRELLIS_COMB (52%) and 162 block RAMs (78%)
   (25f751d). The core alone takes 26,215 TRELLIS_COMB against the 16,000 LUTs estimated
   for its units, and registers the full signature and source words into MATCH instead of
   only the match and free vectors that the plan asks to cross the die.
7. **Linear hashes.** Every keyed hash is linear over GF(2), so structured keys fall on a
   subspace: with one map seed, VLAN IDs 100 to 1,123 reached only 128 sets of one map
   table. Host software must check that its placement succeeds and choose another seed
   if not.
8. **Device behavior not simulated.** The multiboot from the golden image to the update
   region, the reboot through PROGRAMN and the fallback to the golden image when the
   update fails to configure are device behavior that no simulation here exercises, and
   none has been shown on a board. `make images` builds the golden image with the update
   region's boot address (runs/images.md), but the installed ecpmulti writes no fallback
   jump table for a golden image at address 0, and after every power-up the golden image
   runs until the host writes REBOOT.
9. **Scanner walk length.** A walk with every bucket expiring must end within 2^14
   ticks (3.58 s), or a bucket's elapsed time wraps and it refills wrongly. That holds
   only for SCAN_GAP up to 1,618 slots. The hardware accepts up to 8,191, the host rules
   keep it between 32 and 1,600, and no model or testbench check of the walk length at
   1,600 exists yet (review row 25).
10. **Pipeline model size.** The cycle-level Murphi model of the slot pipeline runs three
    operations at every spacing; with four it had not finished after five minutes
    (34,390,000 states, no error) and was cut (doc/protocol_models.rst).
11. **Testbench clock freeze.** The top-level testbench freezes the SDRAM clocks through a
    PLL model whose outputs invert themselves; a release in the wrong phase once turned
    both clocks by half a period (fixed in 70afee5). Nothing checks that the controller and
    the part see the same number of edges.
12. **Service quota.** The third admission level is not started. The key record keeps its
    12 spare bits for the service index, and 46 block RAM sites are free.
