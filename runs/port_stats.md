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

## Flood at the shortest spacings

The 17 events between two services of the data path chapter had been checked only with
a few counters at a time. `host_stats_flood` (d336f58) drives all 48 counters of the four
host banks at once, each at the shortest spacing that its side can produce, for 2 ms,
while the host reads RX_STATS and TX_STATS in bursts back to back with SCK at 10 MHz. The
spacings follow from the receive MAC and the transmitter (host testbench README): 3 port
cycles for frames taken, runts and the two drops at the SFD (a preamble byte, the SFD and
one idle cycle), 67 for bad FCS and receive errors, 2,004 for oversize frames, 11 for
aborts, 80 for frames sent, 4 for drop verdicts, 17 for frames sent with an error and 2
for frames discarded after a reset. Each change of a count reaches the bank a random 0 to
28 ns late, the lost control cycle and the 8 ns of crossing skew of the chapter's bound.

The harness places every service on the events it sent, so it counts the events between
two services without the 5-bit wrap, and it fails a case on more than 17, on a bank that
adds a different number, on a word read outside the events around it (the 92 ns of the
interface chapter and the 356 ns of the clocks chapter), and on a sum that does not
equal the events sent at the end.

    build/tb_host/obj/Vhost tests/cases/host_stats_flood.txt
    flood: 2000 us, 624 words read under it
    counter  spacing  events  services  interval  most events in a service
    RX 0      3.0    333372     38060   12 to 12  12
    RX 5     11.0     90920     38056   12 to 12   4
    TX 1      4.0    250028     38060   12 to 12   9
    TX 3      2.0    500060     38060   12 to 12  17
    PASS tests/cases/host_stats_flood.txt: 0 errors

| Figure | Without delay (`stat_skew 0`) | With 28 ns (the case) |
|---|---|---|
| service interval, every counter | 12 control cycles | 12 control cycles |
| most events in one service, spacing 2 (TX 3) | 16 | 17 |
| the same, spacing 3 (RX 0, 3, 6, 7) | 11 | 12 |
| the same, spacing 4 (TX 1) | 8 | 9 |
| sums at the end | all 48 equal | all 48 equal |

The service interval never moved from 12 cycles. The bank serves one counter a cycle
whatever the bus does, and a register read takes its sum from the RAM's second copy, so
back-to-back reads cannot lengthen the service. The run length is therefore set by the
phase of the port clock (7.999 ns in the harness) against the 240 ns of a service, which
walks through a whole spacing of 2, 3 or 4 cycles in at most 256 us, so 2 ms sweeps every
phase at least seven times. The whole case runs in 1.8 s.

## Planted spacing

TX 3 at 1.5 port cycles (gaps of one and two cycles in turn), a copy of the case:

    sed 's/80 4 17 2$/80 4 17 1.5/' tests/cases/host_stats_flood.txt > build/host_stats_flood_planted.txt
    build/tb_host/obj/Vhost build/host_stats_flood_planted.txt
    ERROR line 11 (14.150 us): port 0 counter 11: 22 events between two services, at most 17
    ERROR line 11 (14.150 us): port 1 counter 11: 22 events between two services, at most 17
    ERROR line 11 (14.150 us): port 2 counter 11: 20 events between two services, at most 17
    ERROR line 11 (14.150 us): port 3 counter 11: 19 events between two services, at most 17
    [0] %Error: host_stats_bank.sv:95: Assertion failed in TOP.host.g_port_stats[0].bank: TOP.host.g_port_stats[0].bank: counter 11 moved by 22 events in one service, at most 17 expected

The harness sees the sample a cycle before the bank's own check, which then stops the
run. With `+verilator+error+limit+1000000` the run goes on to the end: 33,309 services
over the bound (18 to 23 events) and still every sum equal to the events sent, so the
bound fails the case well before a count could wrap unseen.

The check of the words read was given a bank whose read copy is written with the sum
before the add, one service late (`total_copy[written_index] <= total[written_index]` in
a copy of `host_stats_bank.sv`). The same case failed 189 reads, the first
`port 0 counter 0 read 117, events sent 118 to 140`, with every sum right at the end.

## Not checked

The harness steps all 48 counts on one port clock, where the device has four receive
clocks and the transmit clock, and it drives every counter of a port at its fastest at
once, which no port does. The delay of a change stands for metastability and skew only
as the chapter's bound does, and the port's own `event_counter` is not in this bench
(its spacing check was seen to fire in the run of c920583 above). `make tb-host` passes,
15 of 15.
