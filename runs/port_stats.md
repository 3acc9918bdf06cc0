# Port statistics as 5-bit event counts

In the full-device runs of 25f751d (runs/pnr_full.md) each direction kept its frame
counters as 32-bit counts on its own clock and sent them to the host unit as Gray codes,
1,536 bits in all, synchronized by 3,072 flip-flops and picked by a 48-way AND-OR. Those
untimed nets pulled the receive counter banks of directions 0 and 1 across the die toward
the host, and the receive clocks of ports 0 and 1 missed on seeds 3 and 4 on the path
from the pick logic to the counter register.

c920583 counts each event in a 5-bit Gray register beside the logic that raises it
(`event_counter`), and the host unit adds the counts into 32-bit sums in distributed RAM
(`host_stats_bank`, one a port, one counter a control cycle in round robin). The data
path chapter derives the 5 bits: at most 17 events of one counter between two samples,
against 32. The figures below are from c920583, on top of ad171d5, against ad171d5
itself run the same way from an exported copy.

## Synthesis

`make synth`, whose log check passed:

| Cells | ad171d5 | c920583 |
|---|---|---|
| TRELLIS_FF | 35,557 | 31,307 |
| LUT4 | 33,436 | 31,992 |
| CCU2C | 1,915 | 2,007 |
| TRELLIS_DPR16X4 | 794 | 802 |
| DP16KD | 162 | 162 |

The four host banks take 870 flip-flops, 460 LUT4, 76 CCU2C and 72 TRELLIS_DPR16X4
(16 words of sum, its copy for the read port, and the last seen counts). The 48 event
counters take 432 flip-flops, 240 LUT4 and 144 CCU2C.

## Crossings, netlist half

A full-device run was not made, so nextpnr gave no routed report. To check the netlist
against the crossing list, the check was given a report with the clock periods and no
clock-pair path (`build/crossings_netlist/clocks_only.json`, made by hand), so its
routed-delay half judged nothing:

    python3 scripts/check_crossings.py --list doc/spec_clocks.rst \
      --netlist build/synth/cac_top.json --report build/crossings_netlist/clocks_only.json
    row 37 (p=0)     rx_clk[0] -> clk_ctrl        40 paths  eight receive event counts of port p, 5 bits each
    row 38              clk_tx -> clk_ctrl        80 paths  four transmit event counts of each port, 5 bits each
    3338 crossing paths in the netlist, 0 routed clock-pair paths, 0 failures

With the crossing list of ad171d5 the same netlist fails with 240 unlisted crossings into
the new synchronizers and rows 37 and 38 finding nothing (245 failures).

## Out of context, seed 1

`make ooc-host` (67 MHz) and `make ooc-port` (167 MHz):

| Unit | Figure | ad171d5 | c920583 |
|---|---|---|---|
| host | control clock | 86.10 MHz | 94.70 MHz |
| host | core clock | 121.45 MHz | 122.17 MHz |
| host | TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW | 3,706, 4,745, 78 | 3,619, 2,487, 150 |
| direction | receive, transmit, core clock | 179.34, 175.22, 202.06 MHz | 182.88, 175.53, 209.86 MHz |
| direction | TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW | 2,777, 2,228, 88 | 2,554, 1,730, 72 |

## Testbenches and checks

`make lint`, `make -C tb/port test` (12 of 12), `make -C tb/host test` (13 of 13, with the
new `host_stats_reset`), `make -C tb/flash test` (8 of 8), `make tb-fourstate` (84,450
checks, no unknown value), `make crossings-test` (4 of 4) and `make -C tb/top test`
(28 of 28) pass. The port bench adds the event counts up on their own clocks and through
a `host_stats_bank` on a 50 MHz clock, and the two agree in every case.

Both simulation checks were seen to fire on a bad input, kept out of the repository. A
host bench that jumped an event count by 20 stopped with

    %Error: host_stats_bank.sv:95: Assertion failed in TOP.host.g_port_stats[0].bank: ... counter 3 moved by 20 events in one service, at most 17 expected

and an Icarus run of `event_counter` with two events of one counter in adjacent cycles
reported `events of counter 1 only 1 cycles apart, 2 assumed`, and nothing for events two
cycles apart. A copy of the bank whose synchronizers took the control reset failed
`host_stats_reset` with a jump of 22 events after the reset.

## Not run

The whole device was not placed and routed on this netlist, so whether the receive
clocks of ports 0 and 1 now meet on seeds 3 and 4 is open, and the routed half of the
crossing check has not seen the new paths. `make tb-netlist` and the top-level long runs
were not repeated.
