# Release run of 1.3 on commit 55c299e

`make release` ran on a clean clone of 55c299e into an empty build folder, from 16:54 to
18:48 UTC, beside the records' hold-margin reloads and crossing checks of seeds 2 to 4, the
out-of-context runs of the direction and the parser, and a CI run. It **passed** in 1 h 53
min. Every clock of the four seeds is at least 10% above its target (runs/pnr_full.md), so
release 1.2's bars hold, and every other step passed:

| Step | Result | Time |
|---|---|---|
| synth, pnr seeds 1 to 4 | pass, 169 block RAMs, no hold violation | 4 min 18 s, 26 min 30 s to 31 min 24 s |
| golden (release 1.0 from aaa7967) | pass | 35 min 53 s |
| closure-bars | pass, lowest core 85.34, transmit 143.06, receive 151.45, SDRAM 127.76, control 90.41 MHz | 1 s |
| crossings (seed 1) | pass, 3,378 paths, 41 routed pairs, 0 failures | 4 s |
| hold-margin (seed 1) | pass, smallest 0.237 ns (clk_ctrl into the flash page buffer) | 3 min 02 s |
| netlist smoke test | pass, 3 of 3 | 12 min 59 s |
| fourstate, fourstate-netlist | pass, pass | 1 min 07 s, 1 min 46 s |
| coverage | pass, 98.3% (3,479 of 3,538 line points) against 90% | 10 min 33 s |
| core-rate | pass, FIFO wait plus verdict latency at most 2,253 and 2,867 ns (2,227 and 2,853 ns with 2,048 pairs) against 2,291 and 3,299 | 1 min 49 s |
| core-scan | pass | 13 min 17 s |
| top-long | pass, 20 of 20, worst added latency 2,696 ns against 4 us | 1 h 24 min |
| model (Murphi), runs | pass (table 2,242,957 states, pipeline 13,264,476, every variant with its counterexample), pass (0 failures in 11,340,320 service map adds) | 24 min 13 s, 4 min 44 s |
| unit-sizes | pass, design 44,019 LUTs, admission charged +835 against 907 | 4 min 01 s |
| images, flash-image | pass (update image 2,319,467 bytes, 55.3% of its region), pass (9,061 pages, 36 blocks) | 14 s, 19 min 02 s |

The core rate figures and the worst added latency equal those of ec2091e and f834056, since
the core did not change. The summary is `build/release/summary.md` of that run and is not
committed.

Two earlier release runs of this round were stopped. The one of d7f7318 was stopped once
its seed 4 missed the bars on two receive clocks (runs/pnr_full.md). The one of 411b6a0, the
same RTL as 55c299e, placed and routed every seed to the figures above, but each seed's own
crossing check failed: the list still named `in_vxlan_port` as the capture of row 41, and
the 64 paths into the new `sampled_vxlan_port` were unlisted. 55c299e brings the row up to
date and changes no RTL, constraint or flow file.

# Release run of 1.3 on commit ec2091e

`make release` ran on a clean clone of ec2091e into an empty build folder, from 10:46 to
12:49 UTC, beside a diagnostic `make pnr-seeds` run and the records' hold-margin reloads. It
**failed at `closure-bars`**: the transmit clock is below release 1.2's bar of 137.5 MHz on
seeds 1 to 3 (131.70, 131.44, 136.07 MHz) and receive clock 2 on seed 4 (137.31 MHz)
(runs/pnr_full.md). Every clock meets its target on every seed with no hold violation, and
every other step passed:

| Step | Result | Time |
|---|---|---|
| synth, pnr seeds 1 to 4 | pass, 169 block RAMs, no hold violation | 4 min 18 s, 27 min 37 s to 30 min 39 s |
| golden (release 1.0 from aaa7967) | pass | 35 min 47 s |
| crossings (seed 1) | pass, 3,386 paths, 41 routed pairs, 0 failures | 3 s |
| hold-margin (seed 1) | pass, smallest 0.237 ns (clk_ctrl into the flash page buffer) | 2 min 31 s |
| netlist smoke test | pass | 12 min 02 s |
| fourstate, fourstate-netlist | pass, pass | 1 min 07 s, 1 min 40 s |
| coverage | pass, 98.3% (3,477 of 3,536 line points) against 90% | 11 min 14 s |
| core-rate | pass, FIFO wait plus verdict latency at most 2,253 and 2,867 ns (2,227 and 2,853 ns with 2,048 pairs) against 2,291 and 3,299 | 2 min 02 s |
| core-scan | pass | 13 min 02 s |
| top-long | pass | 1 h 33 min |
| model (Murphi), runs | pass, pass | 25 min 05 s, 4 min 28 s |
| unit-sizes | pass, design 43,964 LUTs, admission +440 against release 1.0 | 4 min 09 s |
| images, flash-image | pass, pass | 11 s, 19 min 12 s |

The core rate figures equal those of f834056, since the core did not change. The summary is
`build/release/summary.md` of that run and is not committed.

## Release run of 1.3 on commit f834056

`make release` ran on a clean clone of f834056 into an empty build folder, from 19:15 UTC,
beside a `make pnr-seeds` run of 75d80b6, core and top-level testbenches, a CI run and the
records' own reruns, at a one-minute load of about 8 to 21 on 15 cores. It took 1 hour 44 minutes
and **failed on two steps**, both on expectations of the testbenches rather than on the
design; every other step passed. Synthesis gave the netlist of 75d80b6, and each seed placed
and routed as in the `make pnr-seeds` run of 75d80b6 (runs/pnr_full.md): the same clock
figures on all four seeds and the same placement of seed 1, cell for cell.

* `coverage` ran the top-level cases with line coverage, and `top_sdram_stall` failed with
  `the pending table held at most 31 entries, expected 32`. The case waited for traffic to
  take all 32 pending entries, which release 1.3 no longer allows, since the last free one
  is the scanner's. 1ae2f3c expects the 31 that traffic may take; `make tb-top` then passes
  43 of 43, and `make coverage` run alone on 00d654d gives 98.4% of RTL line points.
* `core-scan` failed on `5 descriptor FIFO overflows`. The run holds every SDRAM reply for
  3,249 slots to force the pending table full, and the frames that back up meanwhile were
  counted apart only until the replies resumed; the 5 came in the 31 slots after that.
  8d9e83f counts them with the hold's until a FIFO has drained to half, and both parts of
  the scanner run then pass (runs/scan_gap.md).

So no single release run has passed on release 1.3's tree yet. The two fixes change no RTL,
constraint or flow file, and a full `make release` on the fixed tree is still to be run.
Two earlier attempts were stopped: the one on 75d80b6 when its four-state step failed
(Icarus's `$onehot0` in a new simulation check of ARB, replaced in 6d0468b), and the one on
6d0468b once the scanner run had shown the overflows in the forced hold.

The summary it wrote (build/release/summary.md) gives, for every step:

| Step | Command | Result | Time |
|---|---|---|---|
| model-library | `make -C model lib` | pass | 12 s |
| synth | `make synth` | pass | 5 min 44 s |
| pnr-seed-1 | `make pnr SEED=1` | pass | 30 min 21 s |
| pnr-seed-2 | `make pnr SEED=2` | pass | 32 min 55 s |
| pnr-seed-3 | `make pnr SEED=3` | pass | 32 min 49 s |
| pnr-seed-4 | `make pnr SEED=4` | pass | 29 min 52 s |
| golden | `make golden` | pass | 38 min 19 s |
| closure-bars | `make closure-bars SEEDS=1 2 3 4` | pass | 0 s |
| router-figures | `make router-figures SEEDS=1 2 3 4` | pass | 1 s |
| crossings | `make crossings SEED=1` | pass | 3 s |
| hold-margin | `make hold-margin SEED=1` | pass | 2 min 12 s |
| netlist | `make tb-netlist` | pass | 11 min 37 s |
| fourstate | `make tb-fourstate` | pass | 1 min 07 s |
| coverage | `make coverage` | FAIL (exit 2) | 11 min 47 s |
| core-rate | `make -C tb/core rate` | pass | 1 min 56 s |
| core-scan | `make -C tb/core scan` | FAIL (exit 2) | 14 min 29 s |
| top-long | `make -C tb/top test-long` | pass | 1 h 14 min |
| model | `make model` | pass | 28 min 52 s |
| runs | `make -C model runs RUNS=/var/cache/oakham-cac/rel-f834056/release/model_runs` | pass | 4 min 15 s |
| unit-sizes | `make unit-sizes` | pass | 3 min 55 s |
| images | `make images SEED=1` | pass | 10 s |
| flash-image | `make -C tb/flash test-full-image UPDATE_IMAGE=/var/cache/oakham-cac/rel-f834056/images/update.bit` | pass | 18 min 49 s |

Tools were Yosys 0.69, nextpnr-0.11.1, Verilator 5.046, Icarus Verilog 13.0 and Rumur
v2025.02.02-1.

## Full device and the bars of release 1.2

```
| Clock | Target (MHz) | Bar (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest margin |
|---|---|---|---|---|---|---|---|
| clk_core | 75 | 82.5 | 94.30 | 100.89 | 92.38 | 93.51 | 23.2% |
| clk_ctrl | 50 | 55 | 88.18 | 88.90 | 95.09 | 90.75 | 76.4% |
| clk_sdram | 100 | 110 | 135.10 | 138.85 | 134.03 | 132.70 | 32.7% |
| clk_tx | 125 | 137.5 | 148.50 | 153.94 | 149.23 | 146.03 | 16.8% |
| rx_clk 0 | 125 | 137.5 | 167.62 | 169.03 | 150.69 | 171.38 | 20.6% |
| rx_clk 1 | 125 | 137.5 | 168.80 | 164.23 | 178.35 | 171.76 | 31.4% |
| rx_clk 2 | 125 | 137.5 | 150.88 | 162.10 | 172.98 | 165.10 | 20.7% |
| rx_clk 3 | 125 | 137.5 | 178.86 | 171.88 | 180.38 | 186.32 | 37.5% |
PASS every clock 10% above its target on 4 seeds, no hold violation, 169 DP16KD
```

The crossing check found 3,370 crossing paths, each on a row of the list, and 41 routed
clock-pair paths, 0 failures. The hold margin of seed 1 is 0.372 ns (clk_tx); the four seeds
are in runs/hold_margin.md.

## Simulation, models and sizes

| Step | Figures |
|---|---|
| Netlist smoke test | `PASS netlist_rtl`, `PASS netlist_gate`, `PASS netlist_compare` |
| Four-state run | 84,450 checks, 0 unknown values; 4,347 checks of the heads and descriptor reads, none set while the core was not ready |
| Top-level line coverage | failed on `top_sdram_stall` (above); 98.4% (3,440 of 3,497 line points) when run alone on 00d654d |
| Core rate runs | FIFO wait plus verdict latency at most 2,253 ns (link) and 2,867 ns (mixed) without pairs, 2,227 and 2,853 ns with 2,048 pairs, against 2,291 and 3,299 (release 1.2: 2,240, 2,973, 2,240, 2,587) |
| Scanner at SCAN_GAP 32 and 64 | failed on 5 FIFO overflows after the forced hold (above); every schedule, wait and removal check passed, and both parts pass on 8d9e83f (runs/scan_gap.md) |
| Protocol models | table 2,242,957 states (113 s), pipeline 13,264,476 (170 s), with a quota write 12,096,192 (240 s), with a map move 1,247,358 and without the hold 2,756,436, no error; all 19 variants stop at their counterexample; every case matches its counterexample |
| Model runs | no bucket or source set overflow, no shared source entry, 0 failures to place in 11,340,320 service map adds |
| Unit sizes | admission charged 647 LUTs of 907, 7 of 7 block RAMs; `PASS unit growth` |
| Images | golden image rebuilt from aaa7967 (2,303,241 bytes, 54.9% of its region), update image of f834056 seed 1 (2,319,467 bytes, 55.3%), flash image checked against the flash map |
| Update image at the host unit | 2,319,467 bytes, 9,061 pages, 36 blocks: erase 15.3 ms, program 3,089.3 ms, read-back 2,790.8 ms simulated, `PASS full_image` |

The top-level long runs (`top: 20 passed, 0 failed`, five at a time) refused no frame at
the SFD, and every frame taken went out except those dropped by their verdict. The worst
added latency is the largest of the four directions, against 4,000 ns, with release 1.2's
figure beside it. The minimum-frame runs at 2,696 ns are bound by the drift backlog, not by
the core, and equal release 1.2's.

| Case | Traffic (ms) | Worst added latency, f834056 (ns) | Release 1.2, 52bcaeb (ns) |
|---|---|---|---|
| top_long_rate_min_frames | 100 | 2,696 | 2,696 |
| top_long_rate_mixed_sizes | 120 | 2,299 | 2,528 |
| top_long_rate_table_fill | 40 | 1,569 | 1,820 |
| top_long_drift_fast_min_frames | 40 | 2,696 | 2,696 |
| top_long_drift_fast_mixed_sizes | 40 | 2,297 | 2,297 |
| top_long_drift_slow_min_frames | 20 | 1,192 | 1,200 |
| top_long_drift_slow_mixed_sizes | 20 | 2,193 | 2,292 |
| top_long_churn_full_table | 90 | 1,750 | 2,000 |
| top_long_expiry_fin_race | 134 | 1,096 | 1,096 |
| top_long_flush | 10 | 2,000 | 2,037 |
| top_long_service_rate_min_frames | 100 | 2,696 | 2,696 |
| top_long_service_rate_mixed_sizes | 120 | 2,290 | 2,361 |
| top_long_service_rate_table_fill | 40 | 1,608 | 1,800 |
| top_long_service_drift_fast_min_frames | 40 | 2,696 | 2,696 |
| top_long_service_drift_fast_mixed_sizes | 40 | 2,376 | 2,288 |
| top_long_service_drift_slow_min_frames | 20 | 1,610 | 1,717 |
| top_long_service_drift_slow_mixed_sizes | 20 | 2,298 | 2,378 |
| top_long_service_churn_full_table | 90 | 1,681 | 1,763 |
| top_long_service_expiry | 135 | 2,216 | 2,216 |
| top_long_service_flush | 11 | 2,080 | 2,285 |

Every case is within 251 ns of release 1.2 (`top_long_rate_table_fill`, 1,569 against
1,820 ns), all but one of them equal or lower; `top_long_service_drift_fast_mixed_sizes`
rose by 88 ns to 2,376 ns. The largest figure apart from the drift-bound 2,696 ns is
2,376 ns, 1.62 us inside the limit.

# Release run of 1.2 on commit 52bcaeb

`make release` ran on a clean clone of 52bcaeb into an empty build folder, from 07:19 UTC,
beside a CI run, the test suite of main and other work for most of its length. It took
2 hours 2 minutes and **passed**: every step passed, every clock is met on all four seeds,
and every clock is at least 10% above its target on all four (`make closure-bars`). The
RTL of 52bcaeb is that of ce3c72b, and synthesis gave the same netlist as the `make
pnr-seeds` run of ce3c72b (runs/pnr_full.md), so each seed placed and routed exactly as
there, with the same clock figures and router1 iterations; only the times differ with the
load. The summary it wrote (build/release/summary.md) gives, for every step:

| Step | Command | Result | Time |
| --- | --- | --- | --- |
| model-library | `make -C model lib` | pass | 12 s |
| synth | `make synth` | pass | 6 min 47 s |
| pnr-seed-1 | `make pnr SEED=1` | pass | 41 min 21 s |
| pnr-seed-2 | `make pnr SEED=2` | pass | 37 min 21 s |
| pnr-seed-3 | `make pnr SEED=3` | pass | 38 min 50 s |
| pnr-seed-4 | `make pnr SEED=4` | pass | 36 min 48 s |
| golden | `make golden` | pass | 50 min 02 s |
| closure-bars | `make closure-bars SEEDS=1 2 3 4` | pass | 1 s |
| router-figures | `make router-figures SEEDS=1 2 3 4` | pass | 1 s |
| crossings | `make crossings SEED=1` | pass | 5 s |
| hold-margin | `make hold-margin SEED=1` | pass | 2 min 41 s |
| netlist | `make tb-netlist` | pass | 15 min 44 s |
| fourstate | `make tb-fourstate` | pass | 1 min 53 s |
| coverage | `make coverage` | pass | 12 min 29 s |
| core-rate | `make -C tb/core rate` | pass | 1 min 52 s |
| core-scan | `make -C tb/core scan` | pass | 16 min 22 s |
| top-long | `make -C tb/top test-long` | pass | 1 h 29 min |
| model | `make model` | pass | 34 min 12 s |
| runs | `make -C model runs RUNS=/var/cache/oakham-cac/rel-52bcaeb/release/model_runs` | pass | 5 min 37 s |
| unit-sizes | `make unit-sizes` | pass | 5 min 34 s |
| images | `make images SEED=1` | pass | 12 s |
| flash-image | `make -C tb/flash test-full-image UPDATE_IMAGE=/var/cache/oakham-cac/rel-52bcaeb/images/update.bit` | pass | 21 min 12 s |

Tools were Yosys 0.69, nextpnr-0.11.1, Verilator 5.046, Icarus Verilog 13.0 and Rumur
v2025.02.02-1.

## Full device and the bars of release 1.2

```
| Clock | Target (MHz) | Bar (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest margin |
|---|---|---|---|---|---|---|---|
| clk_core | 75 | 82.5 | 103.10 | 93.27 | 101.53 | 91.26 | 21.7% |
| clk_ctrl | 50 | 55 | 86.16 | 88.12 | 93.11 | 87.87 | 72.3% |
| clk_sdram | 100 | 110 | 135.91 | 136.09 | 136.00 | 138.29 | 35.9% |
| clk_tx | 125 | 137.5 | 144.74 | 148.54 | 143.12 | 143.51 | 14.5% |
| rx_clk 0 | 125 | 137.5 | 167.95 | 175.90 | 165.59 | 164.72 | 31.8% |
| rx_clk 1 | 125 | 137.5 | 176.65 | 175.96 | 168.49 | 177.84 | 34.8% |
| rx_clk 2 | 125 | 137.5 | 165.40 | 160.80 | 147.43 | 161.13 | 17.9% |
| rx_clk 3 | 125 | 137.5 | 188.93 | 188.32 | 174.98 | 184.64 | 40.0% |
PASS every clock 10% above its target on 4 seeds, no hold violation, 169 DP16KD
```

| Seed | Run time (s) | Placement (s) | Route (s) | Arcs | Iterations | Ripped up | Remaining at 25, 50, 75% | Slowest batch |
|---|---|---|---|---|---|---|---|---|
| seed 1 | 2468 | 320 | 1675 | 216,222 | 484,877 | 129,709 | 117,429, 62,531, 23,967 | 40.5 s at 41,000 |
| seed 2 | 2230 | 457 | 1312 | 216,013 | 446,773 | 113,675 | 114,105, 65,493, 25,872 | 9.7 s at 1,000 |
| seed 3 | 2315 | 411 | 1448 | 216,134 | 472,873 | 124,677 | 115,061, 67,501, 26,646 | 13.7 s at 1,000 |
| seed 4 | 2196 | 398 | 1340 | 216,148 | 452,160 | 115,903 | 114,870, 68,229, 25,915 | 16.1 s at 1,000 |

Every seed uses 44,394 TRELLIS_COMB of 83,640, 30,599 TRELLIS_FF, 169 DP16KD of 208,
4 MULT18X18D, 823 TRELLIS_RAMW and 124 TRELLIS_IO. The crossing check found 3,371 crossing
paths in the netlist, each on a row of the list, and 41 routed clock-pair paths, 0
failures. The hold margin of seed 1 is 0.400 ns on clk_core (a signature block RAM's clock
enable) and 0.471 ns on every other clock; the four seeds are in runs/hold_margin.md.

## Simulation, models and sizes

| Step | Figures |
|---|---|
| Netlist smoke test | `netlist: 3 passed, 0 failed`, `PASS netlist_compare` |
| Four-state run | 84,450 checks from 2,052 ns, 0 unknown values; 4,347 checks of the heads and descriptor reads at core edges from 2,038.7 ns, none set while the core was not ready |
| Top-level line coverage | 98.3% (3,357 of 3,415 line points, 40 coverage files) against 90% |
| Core rate runs | FIFO wait plus verdict latency at most 2,240 ns (link) and 2,973 ns (mixed) without pairs, 2,240 and 2,587 ns with 2,048 pairs, against 2,291 and 3,299 (runs/core_rate.md) |
| Scanner at SCAN_GAP 32 | 51 whole walks of 26.889 to 26.971 ms; step delays mean 1.304, 10.901 and 1.294 slots, at most 20, 35 and 17 (bucket, source, tenant); at most 1.382 slots of waiting a step over a walk against 15.593; every removal at its 15th ageing step, inside its window; no step wait unexplained (runs/scan_gap.md) |
| Protocol models | table 2,242,957 states (160 s), pipeline 13,264,476 (208 s), pipeline with a quota write 12,096,192 (228 s), with a map move 1,247,358 and without the hold 2,756,436, no error; all 19 variants stop at their counterexample, among them `pipeline_quota_no_hold`; every case matches its counterexample |
| Model runs | no bucket overflow in 1,000,192 churned inserts, no source set overflow in 3,000,187, no shared source entry, 0 failures to place in 11,340,320 service map adds |
| Unit sizes | admission charged 522 LUTs of 907 (own 493, other units 29), 7 of 7 block RAMs; host 19 LUTs smaller; `PASS unit growth` |
| Images | golden image rebuilt from aaa7967 (2,303,241 bytes, 54.9% of its region), update image of 52bcaeb seed 1 (2,319,467 bytes, 55.3%), flash image checked against the flash map |
| Update image at the host unit | 2,319,467 bytes, 9,061 pages, 36 blocks: erase 15.3 ms, program 3,089.3 ms, read-back 2,790.8 ms simulated, `PASS full_image` |

The top-level long runs (`top: 20 passed, 0 failed`, five at a time) refused no frame at
the SFD, and every frame taken went out except those dropped by their verdict. The worst
added latency is the largest of the four directions, against 4,000 ns, with release 1.1's
figure beside it. The minimum-frame runs at 2,696 ns are bound by the drift backlog, not by
the core, and equal release 1.1's.

| Case | Traffic (ms) | Worst added latency, 52bcaeb (ns) | Release 1.1, c503569 (ns) | Wall time (s) |
|---|---|---|---|---|
| top_long_rate_min_frames | 100 | 2,696 | 2,696 | 1,694 |
| top_long_rate_mixed_sizes | 120 | 2,528 | 2,434 | 1,752 |
| top_long_rate_table_fill | 40 | 1,820 | 1,788 | 674 |
| top_long_drift_fast_min_frames | 40 | 2,696 | 2,696 | 780 |
| top_long_drift_fast_mixed_sizes | 40 | 2,297 | 2,268 | 676 |
| top_long_drift_slow_min_frames | 20 | 1,200 | 1,165 | 388 |
| top_long_drift_slow_mixed_sizes | 20 | 2,292 | 2,312 | 354 |
| top_long_churn_full_table | 90 | 2,000 | 1,988 | 1,488 |
| top_long_expiry_fin_race | 134 | 1,096 | 1,064 | 1,903 |
| top_long_flush | 10 | 2,037 | 2,003 | 189 |
| top_long_service_rate_min_frames | 100 | 2,696 | 2,696 | 1,898 |
| top_long_service_rate_mixed_sizes | 120 | 2,361 | 2,308 | 1,971 |
| top_long_service_rate_table_fill | 40 | 1,800 | 1,782 | 1,075 |
| top_long_service_drift_fast_min_frames | 40 | 2,696 | 2,696 | 1,097 |
| top_long_service_drift_fast_mixed_sizes | 40 | 2,288 | 2,266 | 1,146 |
| top_long_service_drift_slow_min_frames | 20 | 1,717 | 1,709 | 891 |
| top_long_service_drift_slow_mixed_sizes | 20 | 2,378 | 2,297 | 867 |
| top_long_service_churn_full_table | 90 | 1,763 | 1,741 | 1,889 |
| top_long_service_expiry | 135 | 2,216 | 2,208 | 1,850 |
| top_long_service_flush | 11 | 2,285 | 2,104 | 714 |

The largest change is 181 ns (`top_long_service_flush`, 2,285 against 2,104 ns), and the
largest figure apart from the drift-bound 2,696 ns is 2,528 ns, 1.47 us inside the limit. The wall times are longer than release 1.1's because more work
shared the machine.

# Release run of 1.1 on commit c503569

`make release` ran on a clean clone of c503569 into an empty build folder, beside a CI run
for its first 12 minutes. It took 1 hour 30 minutes and **passed**: every step passed, and
every clock is met on all four seeds. The RTL of c503569 is that of 07a33cf, and synthesis
gave the same netlist as the `make pnr-seeds` run of 07a33cf (runs/pnr_full.md), so each
seed placed and routed exactly as there. The summary it wrote (build/release/summary.md)
gives, for every step:

| Step | Command | Result | Time |
|---|---|---|---|
| synth | `make synth` | pass | 6 min 26 s |
| pnr-seed-1 | `make pnr SEED=1` | pass, every clock met | 35 min 59 s |
| pnr-seed-2 | `make pnr SEED=2` | pass, every clock met | 45 min 24 s |
| pnr-seed-3 | `make pnr SEED=3` | pass, every clock met | 31 min 23 s |
| pnr-seed-4 | `make pnr SEED=4` | pass, every clock met | 31 min 07 s |
| golden | `make golden` (release 1.0 from aaa7967, seed 1) | pass | 38 min 16 s |
| crossings | `make crossings SEED=1` | pass | 3 s |
| hold-margin | `make hold-margin SEED=1` | pass | 2 min 14 s |
| netlist | `make tb-netlist` | pass | 13 min 31 s |
| fourstate | `make tb-fourstate` | pass | 1 min 18 s |
| coverage | `make coverage` | pass | 10 min 06 s |
| core-rate | `make -C tb/core rate` | pass | 1 min 25 s |
| top-long | `make -C tb/top test-long` | pass | 1 h 17 min |
| model | `make model` | pass | 15 min 23 s |
| runs | `make -C model runs` | pass | 4 min 55 s |
| unit-sizes | `make unit-sizes` | pass | 4 min 22 s |
| images | `make images SEED=1` | pass | 11 s |
| flash-image | `make -C tb/flash test-full-image` with the packed update image | pass | 16 min 54 s |

Tools were Yosys 0.69, nextpnr-0.11.1, Verilator 5.046, Icarus Verilog 13.0 and Rumur
v2025.02.02-1. The run times of the seeds are longer than release 1.0's 923 to 986 s
because nine to fifteen other processes shared the machine's fifteen cores.

## Full device

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 75 | 80.02 | 88.92 | 84.08 | 78.47 |
| clk_tx | 125 | 153.54 | 147.19 | 143.58 | 133.82 |
| rx_clk 0 to 3 | 125 | 149.88, 153.19, 156.15, 164.20 | 150.49, 168.75, 161.45, 163.51 | 153.70, 161.94, 148.99, 173.52 | 160.72, 162.84, 159.90, 162.23 |
| clk_sdram | 100 | 136.20 | 131.27 | 135.03 | 128.60 |
| clk_ctrl | 50 | 93.98 | 93.17 | 93.69 | 90.96 |
| hold | | none reported | none reported | none reported | none reported |
| crossings | | 0 failures | 0 failures | 0 failures | 0 failures |
| run time | | 2,151 s | 2,716 s | 1,874 s | 1,858 s |

Every seed uses 44,175 TRELLIS_COMB of 83,640, 30,827 TRELLIS_FF, 169 DP16KD of 208,
4 MULT18X18D, 823 TRELLIS_RAMW, 10 DCCA, 2 EHXPLLL and 124 TRELLIS_IO, and places the
four table halves on their block RAM rows as the floorplan asks. Synthesis gave 33,338
LUT4 and 2,131 CCU2C. The placement of seed 1 is runs/pnr_full_c503569_seed1.png, the same
placement as that of 07a33cf. The worst path of every clock is read in runs/pnr_full.md.

The crossing check found 3,387 crossing paths in the netlist, each on a row of the list,
and 41 routed clock-pair paths, 0 failures. The hold margin of seed 1, from nextpnr's
earliest arrivals and the database's hold times (runs/hold_margin.md):

```
clk_core  0.400 ns   clk_tx    0.372 ns   clk_sdram 0.471 ns   clk_ctrl  0.471 ns
rx_clk 0 to 3        0.471, 0.462, 0.471, 0.471 ns
smallest margin 0.372 ns at g_direction[0].direction_unit.buffer.g_block[0].ram.ADB12
skew  not given, margins not set against the clock network
```

## Simulation

| Run | Result |
|---|---|
| Netlist smoke test | `netlist: 3 passed, 0 failed`: the netlist and the RTL pass the same pin-level checks with identical transcripts |
| Four-state run | `84450 checks from 2052.0 ns to 60000.0 ns, 0 unknown values` |
| Top-level line coverage | `pass RTL line coverage 98.3% (3337 of 3395 line points, 36 coverage files) against 90%` |
| Core rate, link 10 ms | FIFO wait plus verdict latency at most 2,227 ns against 2,299; with 2,048 pairs 2,200 ns |
| Core rate, mixed 60 ms with a flush | at most 2,800 ns against 3,307; with 2,048 pairs 2,587 ns, 13,862 openers denied by the service quota, every pair count equal to the model's |
| Update image at the host unit | `image 2319467 bytes (.../images/update.bit), 9061 pages from 400100 to 6365ff, 36 blocks`, erase 15.3 ms, program 3,089.3 ms, read-back 2,790.8 ms simulated, `PASS full_image` |

The top-level long runs (`top: 20 passed, 0 failed`, five at a time) refused no frame at
the SFD, and every frame taken went out except those dropped by their verdict. Worst added latency is the largest of the four directions, against
4,000 ns. The service runs configure 2,048 pairs over SPI before their traffic, which is
the difference between their traffic and simulated time.

| Case | Traffic (ms) | Worst added latency (ns) | Wall time (s) |
|---|---|---|---|
| top_long_rate_min_frames | 100 | 2,696 | 1,456 |
| top_long_rate_mixed_sizes | 120 | 2,434 | 1,548 |
| top_long_rate_table_fill | 40 | 1,788 | 590 |
| top_long_drift_fast_min_frames | 40 | 2,696 | 661 |
| top_long_drift_fast_mixed_sizes | 40 | 2,268 | 581 |
| top_long_drift_slow_min_frames | 20 | 1,165 | 363 |
| top_long_drift_slow_mixed_sizes | 20 | 2,312 | 344 |
| top_long_churn_full_table | 90 | 1,988 | 1,280 |
| top_long_expiry_fin_race | 134 | 1,064 | 1,744 |
| top_long_flush | 10 | 2,003 | 146 |
| top_long_service_rate_min_frames | 100 | 2,696 | 1,732 |
| top_long_service_rate_mixed_sizes | 120 | 2,308 | 1,767 |
| top_long_service_rate_table_fill | 40 | 1,782 | 855 |
| top_long_service_drift_fast_min_frames | 40 | 2,696 | 995 |
| top_long_service_drift_fast_mixed_sizes | 40 | 2,266 | 897 |
| top_long_service_drift_slow_min_frames | 20 | 1,709 | 678 |
| top_long_service_drift_slow_mixed_sizes | 20 | 2,297 | 677 |
| top_long_service_churn_full_table | 90 | 1,741 | 1,614 |
| top_long_service_expiry | 135 | 2,208 | 1,507 |
| top_long_service_flush | 11 | 2,104 | 554 |

## Models

Both Murphi models passed: the table protocol in 2,242,957 states (148 s) and the pipeline
model with the service sessions in 13,264,476 states (139 s). Every variant without a rule
gave its counterexample, the four service variants among them, and every counterexample
replays on the core. The model runs wrote their records beside the release:

```
The bar is met: 0 table-full denials in 1000192 inserts.
With the core's rule the run saw 0 set overflows in 3000187 source inserts over three seeds,
The result is as required, no entry was shared.
The bar is met: 0 failures to place in 11340320 adds, and 1 keys share each set of five places.
```

## Unit sizes and images

```
| admission | 9,075 | 9,548 | +473 | 73 | 80 | +7 | 4 | 4 | +0 |
| host | 3,597 | 3,585 | -12 | 5 | 5 | +0 | 0 | 0 | +0 |
| design | 43,175 | 43,635 | +460 | 162 | 169 | +7 | 4 | 4 | +0 |
PASS admission LUTs: charge +488 (own +473, other units +15) against 907, a tenth of 9,075
PASS admission block RAMs: charge +7 (own +7, other units +0) against 7, a tenth of 73
PASS host LUTs: charge -12 (own -12) against 359, a tenth of 3,597
PASS unit growth: admission and host each within a tenth of release 1.0
```

```
image  golden   0x000000 + 256 + 2303241 bytes, 54.9% of its region
image  update   0x400000 + 256 + 2319467 bytes, 55.3% of its region
flash  6514027 bytes, 0 bytes outside the images not erased
golden routed run: seed 1 exit 0 run time 1960 s
update routed run: seed 1 exit 0 run time 2151 s
golden commit: aaa7967a3d1e9f1a4f3eb8fe1b1f1633a48507a6
update commit: c503569d7c8bd3731503d33fe34c9b63a63d45c2
```

## Not run or not checked

The release does not simulate the device's multiboot, the reconfiguration after PROGRAMN or
the fallback to the golden image, and the hold margins are not set against the data sheet's
primary clock skew, which is not among the documents here. The top-level flash case writes
the image's first and last pages only (tb/top/README.md). Nothing was run on a board.

# Release run of 1.0 on commit aaa7967

`make release` ran on a clean clone of aaa7967 into an empty build folder, beside a CI run
for its first ten minutes. It took 49 minutes 16 seconds and **passed**: every step passed,
and every clock is met on all four seeds. The summary it wrote (build/release/summary.md)
gives, for every step:

| Step | Command | Result | Time |
|---|---|---|---|
| synth | `make synth` | pass | 2 min 04 s |
| pnr-seed-1 | `make pnr SEED=1` | pass, every clock met | 16 min 31 s |
| pnr-seed-2 | `make pnr SEED=2` | pass, every clock met | 15 min 27 s |
| pnr-seed-3 | `make pnr SEED=3` | pass, every clock met | 16 min 11 s |
| pnr-seed-4 | `make pnr SEED=4` | pass, every clock met | 15 min 28 s |
| crossings | `make crossings SEED=1` | pass | 2 s |
| netlist | `make tb-netlist` | pass | 7 min 39 s |
| fourstate | `make tb-fourstate` | pass | 33 s |
| coverage | `make coverage` | pass | 5 min 28 s |
| core-rate | `make -C tb/core rate` | pass | 31 s |
| top-long | `make -C tb/top test-long` | pass | 42 min 36 s |
| model | `make model` | pass | 4 min 28 s |
| runs | `make -C model runs` | pass | 1 min 49 s |
| images | `make images SEED=1` | pass | 6 s |

Tools were Yosys 0.69, nextpnr-0.11.1, Verilator 5.046, Icarus Verilog 13.0 and Rumur
v2025.02.02-1. The RTL of aaa7967 is that of cf00322 (the parser's one-hot walk, 933146a);
aaa7967 changed records only.

## Full device

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 75 | 90.03 | 86.41 | 84.20 | 82.64 |
| clk_tx | 125 | 140.11 | 142.71 | 148.37 | 144.05 |
| rx_clk 0 to 3 | 125 | 163.77, 143.06, 158.38, 153.28 | 154.46, 146.33, 156.01, 160.21 | 152.09, 150.38, 155.55, 161.86 | 146.86, 160.23, 166.72, 163.08 |
| clk_sdram | 100 | 134.68 | 134.68 | 122.90 | 132.17 |
| clk_ctrl | 50 | 97.06 | 99.53 | 96.39 | 95.85 |
| hold | | none reported | none reported | none reported | none reported |
| crossings | | 0 failures | 0 failures | 0 failures | 0 failures |
| run time | | 986 s | 923 s | 968 s | 923 s |

    setup $glbnet$clk_core                                 90.03 MHz  target   75.00  PASS
    setup $glbnet$phy1_rxc$TRELLIS_IO_IN                  143.06 MHz  target  125.00  PASS
    hold  no violations reported
    3338 crossing paths in the netlist, 41 routed clock-pair paths, 0 failures

The lowest receive figure of the four seeds is 143.06 MHz, where the release of 7a6d504
(below) had 119.50 MHz on the parser's walk state. Each seed's 41 routed clock-pair paths
are within their bounds of the crossing list; the longest on seed 1 is 4.84 ns of
`clk_core` into receive port 0 (the core reset clearing the kept write pointer) against
8.00 ns. The longest pin-to-register path is the flash MISO at 11.66 ns on the control
clock, and the longest register-to-pin path of `clk_sdram` the DQ output enable at
4.14 ns, both read into the budgets chapter (runs/io_budgets.md).

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 43,098 | 83,640 |
| TRELLIS_FF | 30,252 | 83,640 |
| TRELLIS_RAMW | 802 | 10,455 |
| DP16KD | 162 | 208 |
| MULT18X18D | 4 | 156 |
| I/O | 124 | 365 |

The placement of seed 1 is runs/pnr_full_placement.png.

## Simulation and models

```
pass RTL line coverage 98.0% (3160 of 3225 line points, 28 coverage files) against 90%
84450 checks from 2052.0 ns to 60000.0 ns, 0 unknown values
netlist: 3 passed, 0 failed
top: 10 passed, 0 failed
PASS rate_link: ... FIFO wait plus verdict latency of one frame at most 2227 ns
PASS rate_mixed: ... FIFO wait plus verdict latency of one frame at most 2800 ns
table: pass, 2242957 states, 89 s
pipeline: pass, 3667864 states, 17 s
```

The ten long top-level cases passed with no frame lost or refused at the SFD; the worst
added latency was 2,696 ns against 4 us (100 ms of 64-byte frames with receive clocks
100 ppm fast). The churn case held the table at 32,768 live connections with 52,143
full-table denials counted and LIVE_ENTRIES equal to the live count at every one of its 73
snapshots. The twelve protocol model variants without a rule each gave their expected
counterexample. The four model runs met their bars: no bucket overflow in 1,000,192
churned inserts, no source set overflow in 3,000,187 inserts over three seeds with the
core's rule, no shared source entry, and 7.61 false signature matches in 4,096 lookups at
32K live, each removed by the verify. Their records equal runs/model_*.md but for the wall
times.

## Images

The golden and update images were packed from seed 1, which meets every clock. Each is
2,303,241 bytes, 54.9% of its 4 MB region, and the flash image has no byte outside the
images left unerased.

## Not checked

Nothing was loaded into a device. The multiboot, the reboot and the fallback on a failed
boot are not simulated (README, known issues).

## Earlier attempt on commit 7a6d504

`make release` ran on a clean clone of 7a6d504 into an empty build folder, on a machine
shared with other runs. It took 2 hours 4 minutes, most of it seed 2 waiting for its time
limit. The summary it wrote (build/release/summary.md) gives, for every step:

| Step | Command | Result | Time |
|---|---|---|---|
| synth | `make synth` | pass | 4 min 10 s |
| pnr-seed-1 | `make pnr SEED=1` | FAIL, receive port 0 at 119.50 MHz | 30 min 25 s |
| pnr-seed-2 | `make pnr SEED=2` | FAIL, stopped by the 7,200 s limit in the router | 2 h 00 min |
| pnr-seed-3 | `make pnr SEED=3` | pass, every clock met | 29 min 19 s |
| pnr-seed-4 | `make pnr SEED=4` | FAIL, receive port 0 at 123.38 MHz | 31 min 17 s |
| crossings | `make crossings SEED=1` | pass | 4 s |
| netlist | `make tb-netlist` | pass | 14 min 01 s |
| fourstate | `make tb-fourstate` | pass | 51 s |
| coverage | `make coverage` | pass | 8 min 57 s |
| core-rate | `make -C tb/core rate` | pass | 50 s |
| top-long | `make -C tb/top test-long` | pass | 1 h 22 min |
| model | `make model` | pass | 7 min 02 s |
| runs | `make -C model runs` | pass | 4 min 19 s |
| images | `make images SEED=1` | pass | 10 s |

The result is FAIL at the seed rule: every clock must be met on seed 1 and on one of seeds
2 to 4, and only seed 3 meets them. Every other step passed. Tools were Yosys 0.69,
nextpnr-0.11.1, Verilator 5.046, Icarus Verilog 13.0 and Rumur v2025.02.02-1.

An earlier attempt on 074f6b0 stopped at the model runs, whose source churn run
still judged the core by the rule it had before it freed sources at the decrement. The run
was fixed to judge the core's own rule (fb90b1f), and the release script was changed to go
on past a failed step and list every miss (7a6d504), so this run reports every figure.

### Full device

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 75 | 90.99 | not routed | 79.90 | 87.39 |
| clk_tx | 125 | 133.65 | not routed | 140.73 | 130.87 |
| rx_clk 0 to 3 | 125 | 119.50, 141.24, 138.43, 147.02 | not routed | 140.63, 137.97, 137.19, 152.07 | 123.38, 138.22, 133.05, 137.72 |
| clk_sdram | 100 | 134.19 | not routed | 132.96 | 147.93 |
| clk_ctrl | 50 | 85.94 | not routed | 92.79 | 95.64 |
| hold | | none reported | | none reported | none reported |
| crossings | | 0 failures | | 0 failures | 0 failures |
| run time | | 1,814 s | 7,200 s, stopped | 1,749 s | 1,867 s |

Seed 2 placed and legalized, and its router still had 134,892 arcs left after 6,012 s of
routing, at minutes per batch of 1,000 arcs. Its placer estimates (core 75.32, transmit
119.88 MHz) are not routed figures.

    setup $glbnet$phy0_rxc$TRELLIS_IO_IN                  119.50 MHz  target  125.00  FAIL
    Info: 2.33 ns logic, 6.04 ns routing
    3338 crossing paths in the netlist, 41 routed clock-pair paths, 0 failures

Both receive misses are the same path: the parser's walk state of direction 0 into its next
value through nine LUT levels, inside a few tiles (x 32 to 36). Out of context the parser maps
this to five levels and met 167 MHz, so nothing had flagged it. The parser change after the
release (933146a) brings it to four levels in the device, and the release of aaa7967
(above) meets every clock on all four seeds with it.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 43,097 | 83,640 |
| TRELLIS_FF | 30,212 | 83,640 |
| TRELLIS_RAMW | 802 | 10,455 |
| DP16KD | 162 | 208 |
| MULT18X18D | 4 | 156 |
| I/O | 124 | 365 |

Its placement picture is not kept; the committed picture is seed 1 of the release of
aaa7967.

### Simulation and models

```
pass RTL line coverage 97.9% (3148 of 3214 line points, 28 coverage files) against 90%
84450 checks from 2052.0 ns to 60000.0 ns, 0 unknown values
netlist: 3 passed, 0 failed
top: 10 passed, 0 failed
PASS rate_link: ... FIFO wait plus verdict latency of one frame at most 2227 ns
PASS rate_mixed: ... FIFO wait plus verdict latency of one frame at most 2800 ns
table: pass, 2242957 states, 99 s
pipeline: pass, 3667864 states, 23 s
```

The ten long top-level cases passed with no frame lost or refused; the worst added latency
was 2,696 ns against 4 us (64-byte frames at line rate, and receive clocks 100 ppm fast). The
twelve protocol model variants without a rule each gave their expected counterexample. The
four model runs met their bars: no bucket overflow in 1,000,192 churned inserts, no source
set overflow in 3,000,187 inserts over three seeds with the core's rule, no shared source
entry, and every false signature match removed by the verify.

### Images

The golden and update images were packed from seed 1, which misses receive port 0, so they
are images of a design that does not meet timing. Each is 2,303,241 bytes, 54.9% of its
4 MB region, and the flash image has no byte outside the images left unerased.

### Not checked

Nothing was loaded into a device. The I/O budgets were not recomputed from this netlist's
routed pin paths.
