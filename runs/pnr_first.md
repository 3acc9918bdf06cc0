# Full device, first place and route

The first run of the whole design on the LFE5U-85F, speed grade 7, CABGA554, with the
pin plan of constraints/cac.lpf, seed 1 and the static placer, and no allow-fail option.
The netlist was synthesized from the working tree on top of commit 601f699, while the
core, the direction and the SDRAM controller were still being written, so the figures
show where the design stood and not a release. It routed in 35 minutes (2,119 s from
placement to the end of routing) and failed timing on the core, transmit and receive
clocks. No hold violation was reported.

    scripts/pnr_full.sh build/.../cac_top.json build/.../pnr 1

| Clock | Target (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| clk_core | 75 | 43.24 | missed |
| clk_tx | 125 | 112.64 | missed |
| rx_clk 0 to 3 | 125 | 103.79 to 107.74 | missed |
| clk_sdram | 100 | 116.85 | met |
| clk_ctrl | 50 | 71.45 | met |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 44,516 | 83,640 |
| Flip-flops | 29,382 | 83,640 |
| DP16KD block RAMs | 173 | 208 |
| MULT18X18D | 4 | 156 |
| I/O | 124 | 365 |
| EHXPLLL | 2 | 4 |

## Causes

The core's worst path (23.1 ns, 4.36 ns of it logic and 18.77 ns routing) runs from a
forwarding register through the source quotient compare into the refill multiplier
inputs. The same structure reached only 41 to 56 MHz out of context, so its cause is the
logic depth in MATCH and not the full device, and the core is being restructured to move
the compare a stage earlier. The receive clocks end in the descriptor FIFO's space
calculation and the transmit clock in the buffer write pointer's Gray decode, both inside
the clock crossing FIFO. Its decoded pointers are now registered, which took the direction
alone from 134 to 161 MHz on the receive clock.

The placement is in pnr_first_placement.png: the core (red) spreads over the lower
two thirds of the die around its 128 signature and source block RAMs, the four
directions (blues and greens) sit at the top between their banks, the SDRAM controller
(purple) at the lower right next to banks 3 and 4, and the host (orange) in the middle.
Colours: direction 0 #1f77b4, direction 1 #aec7e8, direction 2 #2ca02c, direction 3
#98df8a, core #d62728, SDRAM controller #9467bd, host #ff7f0e, other #7f7f7f.

## Not checked

Seeds other than 1, the routed delay of each clock crossing net, and the I/O timing
against the interface budgets.
