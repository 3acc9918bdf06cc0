# Release history

Each release of the image with what it met and what it left open. The current release is
in the README. Figures name the commit whose files gave them and the run record that holds
them.

## Releases


Release 1.0 is commit aaa7967. `make release` ran on a clean clone of it into an empty
build folder and passed in 49 minutes (runs/release.md): synthesis, the four seeds with
every clock met on each of them, the crossing check, the netlist smoke test, the
four-state run, top-level line coverage, the core and top-level rate runs, both Murphi
models, the model runs and the boot images. Its RTL is that of cf00322. An earlier
release run, of 7a6d504, failed the seed rule on the parser's walk state and is kept in
the same record. Its figures are in the two tables that follow.

Release 1.1 is commit c503569. It adds the service quota, the third admission level: a
session quota for up to 2,048 pairs of tenant and destination service, with its
specification (formats, core and interface chapters), the bit-exact model, the Murphi
pipeline model, the host's placement routine and the core and top-level tests. It keeps the
pins and clocks of release 1.0 (`make plan-check`) and ships as the update image, with
release 1.0 rebuilt from aaa7967 as the golden image. `make release` ran on a clean clone of
c503569 into an empty build folder and passed in 1 hour 30 minutes (runs/release.md):
synthesis, the four seeds with every clock met on each, release 1.0 rebuilt for the golden
image, the crossing check, the hold margin, the netlist smoke test, the four-state run,
top-level line coverage, the core and top-level rate runs with and without 2,048 pairs, both
Murphi models, the model runs, the unit sizes with the growth check, the boot images and the
whole update image written and read back at the host unit. Its RTL is that of
07a33cf. Before the quota, the core was split into unit modules with no change of function
(15f8be0) and timed again (ee48be1), and the sizes of every unit of release 1.0 were frozen
from that tree (runs/unit_sizes.md).

Release 1.2 is commit 52bcaeb. It changes no function and gives release 1.1's verdicts,
counters, records, pins and clocks, with one read-only register added (VERSION at 0x000C,
reading 0x0102). It gains timing headroom for the next field update: a descriptor head of
each direction at the arbiter, so that the arbiter's choice no longer reads the FIFOs
across the die, the signature words picked by bucket depth before the SELECT register,
each transmit direction's own verdict register, and a receive reset branch in each
direction. Its RTL is that of ce3c72b, which `make pnr-seeds` ran on the machine and
under the light load of a baseline run of release 1.1 1.5 hours earlier (runs/pnr_full.md): every clock
is at least 10% above its target on all four seeds, where release 1.1 missed that on the
core (78.47 MHz) and transmit (133.82 MHz) clocks of seed 4. It also closes verification
gaps of release 1.1: the scanner at the SCAN_GAP floor of 32 under full load, a sustained
flood of port counter events, an edge count of the SDRAM clocks across every freeze, and
host quota writes and map moves racing openers in the cycle-level pipeline model. It ships
as the update image, with release 1.0 rebuilt from aaa7967 as the golden image.
`make release` ran on a clean clone of 52bcaeb into an empty build folder and passed in 2 hours
2 minutes (runs/release.md): synthesis, the four seeds with every clock at least 10% above
its target on each, release 1.0 rebuilt for the golden image, the crossing check, the hold
margin, the netlist smoke test, the four-state run, top-level line coverage, the core rate
runs and the scanner run at SCAN_GAP 32, the top-level long runs with and without 2,048
pairs, both Murphi models with the host-write runs, the model runs, the unit sizes with the
growth check, the boot images and the whole update image written and read back at the host
unit.

Figures name the commit whose files gave them and the run record that holds them. The test
figures of the aaa7967 rows come from `bash .ci/run` on a clean clone with an empty home
folder (8 minutes 11 seconds, beside the release run), and those of c503569 from the same
run on c503569 (11 minutes 37 seconds, beside its release run).


## Release 1.0: met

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

## Release 1.0: open

| Figure | Result | Commit | Record |
|---|---|---|---|
| Hold against the real skew of the global network | not analyzed: nextpnr gives global nets no delay, so its hold check cannot fail on this design (known issue 4) | ca68ccd | runs/hold_probe.md |
| Interface margins on the board | calculated only, with the PHY, SDRAM, flash, tap and clock-insertion figures assumed (known issue 3) | aaa7967 | doc/spec_budgets.rst |
| Multiboot, reboot and fallback on a failed boot | not simulated and not shown on a board (known issue 7) | aaa7967 | runs/images.md |
| Pipeline model with four operations | cut at three operations after five minutes without an error (known issue 8) | aaa7967 | doc/protocol_models.rst |

## Release 1.1: met

| Figure | Result | Commit | Record |
|---|---|---|---|
| Full device, all four seeds | every clock met on seeds 1 to 4: core 80.02, 88.92, 84.08, 78.47 MHz against 75, transmit 153.54, 147.19, 143.58, 133.82 against 125, receive 148.99 to 173.52 against 125, SDRAM 128.60 to 136.20 against 100, control 90.96 to 93.98 against 50; no hold violation reported; all 41 routed clock-pair paths within their bounds; each seed routed in 1,858 to 2,716 s against the 7,200 s limit | c503569 | runs/release.md, runs/pnr_full.md |
| Full device, committed seed 1 | core 80.02, transmit 153.54, receive 149.88, 153.19, 156.15, 164.20, SDRAM 136.20, control 93.98 MHz; the worst core path is the arbiter's descriptor choice, as in release 1.0, and no clock's worst path runs through the quota logic | c503569 | runs/release.md, runs/pnr_full.md |
| Clock crossings | 3,387 crossing paths of the netlist each on a row of the crossing list (no new row), 0 failures on every routed seed | c503569 | runs/release.md, runs/crossings.md |
| Utilization | 169 of 208 block RAMs; 44,175 TRELLIS_COMB (53%), 30,827 TRELLIS_FF, 4 MULT18X18D, 124 I/O | c503569 | runs/release.md |
| Growth of admission and host against a tenth of release 1.0 | admission charged 488 LUTs of 907 (473 its own, 15 elsewhere), 7 of 7 block RAMs, 0 of 0 multipliers; host 12 LUTs smaller, no block RAM; the design 43,635 LUTs (kept hierarchy), 169 block RAMs | c503569 | runs/release.md, runs/unit_sizes.md |
| Hold margin of each clock, committed seed | smallest same-clock margin 0.372 ns on clk_tx, 0.400 ns on clk_core, 0.462 to 0.471 ns on the others, from nextpnr's earliest arrivals and the database's hold times; the same figures on seeds 2 to 4 of 07a33cf | c503569 | runs/release.md, runs/hold_margin.md |
| Pin and clock plan against release 1.0 | 124 pins, 2 PLLs and 9 clocks, no difference | c503569 | `make plan-check` |
| Interface budgets on the routed pin paths | every budget met on all four seeds; smallest routed margins flash read setup 3.95 ns on seed 1 (3.67 ns on seed 2, 5.29 ns in release 1.0), SPI MOSI hold 6.93 ns (5.13 ns on seed 3); RGMII and SDRAM figures unchanged | 07a33cf | doc/spec_budgets.rst, runs/io_budgets.md |
| Boot images | golden image rebuilt from aaa7967 (2,303,241 bytes, 54.9% of its region) and update image of seed 1 (2,319,467 bytes, 55.3%), packed into the flash image and checked against the flash map | c503569 | runs/release.md, runs/images.md |
| Field update of the whole update image | the packed update bitstream erased over its 36 blocks, programmed page by page, read back and compared byte for byte at the host unit, golden writes refused, one PROGRAMN pulse (5.90 s simulated, 17 minutes) | c503569 | runs/release.md, tb/flash/README.md |
| Core alone at 100 MHz with the quota | 100.42 and 101.84 MHz on seeds 1 and 2 | 2941ad8 | runs/ooc_core.md |
| Core alone at 100 MHz, split, no quota | 105.75 and 104.80 MHz on seeds 1 and 2 | ee48be1 | runs/ooc_core.md |
| Service map placement | 0 failures in 11,340,320 adds over random, one-tenant and structured key sets with churn | c503569 | runs/release.md, runs/model_service_place.md, runs/pair_hash.md |
| Model runs of release 1.0 repeated | no bucket overflow in 1,000,192 churned inserts, no source set overflow in 3,000,187 inserts, no shared source entry | c503569 | runs/release.md |
| Murphi models | table protocol 2,242,957 states, pipeline with the service sessions 13,264,476 states, no error; every variant without a rule fails, the four service variants among them | c503569 | runs/release.md, doc/protocol_models.rst |
| Core rate runs, 10 ms link and 60 ms mixed with a flush, without and with 2,048 pairs | FIFO wait plus verdict latency at most 2,227 and 2,200 ns against 2,299 (link), 2,800 and 2,587 ns against 3,307 (mixed); every pair count equal to the model's | c503569 | runs/release.md, runs/core_rate.md |
| Top-level long runs, release 1.0's ten and the same with 2,048 pairs | 20 of 20 pass: no frame refused or lost, worst added latency 2,696 ns against 4 us; the ten with pairs placed 2,048 pairs and read the pair counts against the live entries | c503569 | runs/release.md, tb/top/README.md |
| Top-level line coverage | 98.3% of RTL line points (3,337 of 3,395) against the 90% release bar | c503569 | runs/release.md |
| Synthesized netlist smoke test | the netlist and the RTL pass the same pin-level checks and leave identical transcripts | c503569 | runs/release.md |
| Four-state run after reset | no unknown control output after reset (84,450 checks) | c503569 | runs/release.md |
| Model unit tests | 72 of 72 pass, among them the service level's 18 | c503569 | `make -C model test` |
| Core testbench against the model | 43 of 43 pass, among them the 7 pipeline-model service cases and 5 service case files | c503569 | tb/core/README.md |
| Collision build of the core testbench | 40 of 40 cases pass with every word read at the edge of its write inverted, 45 of them session words | 2941ad8 | tb/core/README.md, `make -C tb/core collide` |
| Top-level testbench | 36 of 36 cases pass on release 1.1, among them the service races at spacings 1 to 3, quota swing, pair moves and reuse, and the field update over the update image's 36 blocks; the FEATURES and no-pair cases pass on release 1.0 rebuilt from aaa7967 too (38 runs) | c503569 | tb/top/README.md |
| Direction, parser, SDRAM, host, flash testbenches and planted faults | all pass: parser 10, direction 12, SDRAM controller 1, host 14, flash 8, four-state 1; 4 planted faults, 4 caught | c503569 | tb/*/README.md, runs/mutants.md |

## Release 1.1: open

| Figure | Result | Commit | Record |
|---|---|---|---|
| Hold margin against the primary clock skew | the LFE5U-85F data sheet's skew is not among the documents here, so the margins above are not set against it; by calculation the smallest arrival (0.465 ns) less the largest hold time of the database (0.357 ns) leaves 0.108 ns | 07a33cf | runs/hold_margin.md (known issue 14) |
| Whole update image at the top level | the top-level case erases the image's 36 blocks and programs and reads back its first pages and its last page; the whole image would take about 18 hours of simulation there, so it runs at the host unit only | c503569 | tb/top/README.md (known issue 12) |
| Multiboot, reboot and fallback on a failed boot | not simulated and not shown on a board | c503569 | runs/images.md (known issue 7) |
| Core alone with the quota | meets 100 MHz by 0.4 and 1.8%, against 5 to 6% without the quota; the full device meets 75 MHz by 4.6 to 18.6% | 2941ad8 | runs/ooc_core.md (known issue 13) |

## Release 1.2: met

| Figure | Result | Commit | Record |
|---|---|---|---|
| Full device, all four seeds, against release 1.2's bars | every clock at least 10% above its target on seeds 1 to 4: core 103.10, 93.27, 101.53, 91.26 MHz against a bar of 82.5, transmit 144.74, 148.54, 143.12, 143.51 against 137.5, receive 147.43 to 188.93 against 137.5, SDRAM 135.91 to 138.29 against 110, control 86.16 to 93.11 against 55; no hold violation reported; 169 block RAMs; all 41 routed clock-pair paths within their bounds (`make closure-bars`) | ce3c72b, 52bcaeb | runs/pnr_full.md, runs/release.md |
| Before and after, back to back on an idle machine | `make pnr-seeds` on release 1.1 and on the change directly one after the other, twice, once in each order: lowest core margin 4.6% to 21.7%, lowest transmit margin 7.1% to 14.5% (identical in every run); router1 iterations down 5 to 11% and arcs ripped up down 3 to 17% on every seed, its batches of 87 to 231 s gone; route time summed over four seeds down 14% and 29% in the two orders, seed 2's down 46% and 54%, seeds 3 and 4 within the machine's drift of about 20% between runs of the same work | c503569, ce3c72b | runs/pnr_full.md |
| Where the congestion was | a router2 diagnostic on the baseline's seed 2 placement put 74% of the overuse in the source table's band and 4% on the signature halves | c503569 | runs/pnr_full.md |
| Worst core path | ARB's choice now starts and ends beside ARB (10.96 ns on seed 4, from 12.74 ns from a FIFO's flag); on seeds 1 to 3 the log ring or a DECIDE path into the session memory leads | ce3c72b | runs/pnr_full.md |
| Transmit clock's worst path | the four directions' verdict registers had been merged by synthesis into one beside the verdict FIFO, which pulled link A's verdict stores 39 to 67 columns from their queues; each direction now loads its own, and every worst transmit path stays inside one direction | ce3c72b | runs/transmit_path.md |
| Core alone | 105.67 and 107.34 MHz on seeds 1 and 2 against 105 (release 1.1's core: 100.42 and 101.84) | bf19a9c | runs/ooc_core.md |
| A direction alone | receive 186.60 to 204.79 MHz, transmit 178.95 to 187.97 MHz on seeds 1 to 4 against 167 | 86a95d9 | runs/ooc_port.md |
| Growth of admission and host against a tenth of release 1.0, before the first full-device run | admission charged 522 LUTs of 907 (488 in release 1.1), 7 of 7 block RAMs; host 19 LUTs smaller | 4b6ca9f | runs/unit_sizes.md |
| Utilization | 44,394 TRELLIS_COMB (53%), 30,599 TRELLIS_FF, 169 of 208 block RAMs, 4 MULT18X18D | ce3c72b | runs/pnr_full.md |
| Clock crossings | 3,371 crossing paths, each on a row of the list; 41 routed pairs, 0 failures on every seed; the 16 fewer paths than release 1.1 are ARB's old reads of the FIFOs' class and cause | ce3c72b | runs/crossings.md |
| Hold margin of each clock | smallest same-clock margin 0.400, 0.372, 0.372 and 0.237 ns on seeds 1 to 4 (seed 4: clk_core into a log ring block RAM input) | ce3c72b | runs/hold_margin.md |
| Interface budgets on the routed pin paths | every budget met on all four seeds; smallest routed margins flash read setup 2.41 ns (3.95 ns in release 1.1), SPI MOSI hold 4.68 ns | ce3c72b | runs/io_budgets.md, doc/spec_budgets.rst |
| Pin and clock plan against release 1.0 | 124 pins, 2 PLLs and 9 clocks, no difference | ce3c72b | `make plan-check` |
| Descriptor heads in the core testbench | every core case passes with the bench taking the round robin from the issue trace, pushing a slot ahead and making spacing 1 after a free at the freeing reply; the race, new-key, commit-close and source-free cases each fail on a core copy with their rule taken out (6 of 6 caught) | 30dc64e | runs/mutants.md, tb/core/README.md |
| Resets with full heads | a card reset with every head full, a lost receive clock and a port disable with a full head, and a card reset that cuts frames, with the accesses of the first cycles after it; the four-state run checks the heads and descriptor reads from the first core edge after reset | ce3c72b | tb/top/README.md, tb/fourstate/README.md |
| Scanner at the SCAN_GAP floor of 32 under full load | 1.4 s, 51 walks at four ports of line rate with SDRAM stalls and host operations: every due step's wait explained by the arbiter's rules, at most 1.38 slots of waiting a step over a walk against 15.59, every idle removal at its 15th ageing step inside its window for TCP opening, UDP and TCP established; `top_floor_scan_gap` on a build with the floor of 32 | 52bcaeb | runs/scan_gap.md, runs/release.md |
| Port counter flood | all 48 counters at their shortest spacings for 2 ms under back-to-back SPI reads, every sum right, at most 17 events between two services; fails on a planted spacing | 920951b | runs/port_stats.md |
| SDRAM clock edges across a freeze | the controller sees exactly one edge between two at the part, 8.5 ns ahead, in every hold; fails on the testbench before 70afee5 | 920951b | tb/top/README.md |
| Host writes in the pipeline model | a quota write (lowered below the count and raised) and a map move racing openers and a decrement of one pair, four operations at every spacing, pass; the variant without the host-write hold fails, and its counterexample replays on the core | 52bcaeb | runs/proto_models.md, doc/protocol_models.rst, tb/core/README.md |
| Core rate runs with the heads | FIFO wait plus verdict latency at most 2,240 ns (link, with and without 2,048 pairs) against 2,291, 2,973 and 2,587 ns (mixed, without and with pairs) against 3,299 | 52bcaeb | runs/core_rate.md, runs/release.md |
| Release run | `make release` passed on a clean clone in 2 h 2 min, every step and the bars of release 1.2 | 52bcaeb | runs/release.md |
| Top-level long runs, release 1.0's ten and the same with 2,048 pairs | 20 of 20 pass: no frame refused or lost, worst added latency 2,696 ns against 4 us (drift-bound, as in release 1.1), each case within 181 ns of release 1.1's figure | 52bcaeb | runs/release.md |
| Top-level line coverage | 98.3% of RTL line points (3,357 of 3,415) against the 90% release bar | 52bcaeb | runs/release.md |
| Synthesized netlist smoke test | the netlist and the RTL pass the same pin-level checks and leave identical transcripts | 52bcaeb | runs/release.md |
| Four-state run after reset | no unknown control output (84,450 checks), and no unknown or set head or descriptor read while the core is not ready (4,347 checks) | 52bcaeb | runs/release.md |
| Murphi models and model runs | table 2,242,957 states, pipeline 13,264,476, with a quota write 12,096,192, with a map move 1,247,358, no error; all 19 variants fail as they must; no bucket or source set overflow, 0 failures in 11,340,320 service map adds | 52bcaeb | runs/release.md |
| Boot images | golden image rebuilt from aaa7967 (2,303,241 bytes, 54.9% of its region) and the update image of seed 1 (2,319,467 bytes, 55.3%, 36 blocks), checked against the flash map | 52bcaeb | runs/release.md |
| Field update of the whole update image | erased, programmed page by page, read back and compared at the host unit (5.90 s simulated, 21 minutes) | 52bcaeb | runs/release.md |
| VERSION register | reads 0x0102 on release 1.2 and 0 on release 1.1's host RTL; read-only | bf19a9c | `make tb-host` |
| Testbenches and planted faults | core 47, parser 10, direction 12, SDRAM controller 1, host 15, flash 8, top level 43, four-state 1, all pass with no listed miss; 4 planted faults, 4 caught | e5c844f | `bash .ci/run` (16 min 23 s on a clean clone, beside the release run) |
## Release 1.2: open

| Figure | Result | Commit | Record |
|---|---|---|---|
| Hold margin against the primary clock skew | the data sheet's skew is not among the documents here; the smallest margin is 0.237 ns (seed 4), and 0.108 ns by calculation | ce3c72b | runs/hold_margin.md (known issue 14) |
| Scanner walk at SCAN_GAP 1,600 | calculated from the measured delays, not run under load; it fits 2^27 slots with 0.93% to spare at the mean delays, and would pass it by 0.3% if every step waited as long as the worst seen | 52bcaeb | runs/scan_gap.md (known issue 20) |
| Whole update image at the top level | not simulated there (about 18 hours); written and read back at the host unit | 52bcaeb | known issue 12 |
| Multiboot, reboot and fallback on a failed boot | not simulated and not shown on a board | 52bcaeb | known issue 7 |
| Descriptor heads beside ARB | the placer puts each head beside its FIFO, 13 to 34 columns from ARB; seed 4's worst core path runs out to head 0 and back | ce3c72b | runs/floorplan.md (known issue 17) |
