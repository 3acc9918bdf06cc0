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
