# Release run of 1.0 on commit 7a6d504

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

## Full device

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
release (933146a) brings it to four levels in the device; its full-device run is in
runs/pnr_full.md.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 43,097 | 83,640 |
| TRELLIS_FF | 30,212 | 83,640 |
| TRELLIS_RAMW | 802 | 10,455 |
| DP16KD | 162 | 208 |
| MULT18X18D | 4 | 156 |
| I/O | 124 | 365 |

The placement of seed 3 is runs/pnr_full_placement.png.

## Simulation and models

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

## Images

The golden and update images were packed from seed 1, which misses receive port 0, so they
are images of a design that does not meet timing. Each is 2,303,241 bytes, 54.9% of its
4 MB region, and the flash image has no byte outside the images left unerased.

## Not checked

Nothing was loaded into a device. The I/O budgets were not recomputed from this netlist's
routed pin paths.
