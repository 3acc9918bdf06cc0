# Full device

## Release 1.3 closed, 55c299e (release run)

The four seeds of the release run of 55c299e (runs/release.md), from a clean clone into an
empty build folder, 16:59 to 17:31 UTC, beside the release's simulations. The kept counts of
both sides of a direction clear while the transmit reset is asserted, straight from the
transmit reset and its synchronizer on the receive clock, and each parser samples the VXLAN
port every cycle before taking it at a frame's start. The RTL is that of 411b6a0, whose
stopped release run gave the same figures on every clock of every seed. `make closure-bars`
passed:

| Clock | Target (MHz) | Bar (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest margin | 75d80b6 lowest |
|---|---|---|---|---|---|---|---|---|
| clk_core | 75 | 82.5 | 85.34 | 90.40 | 86.88 | 92.61 | 13.8% | 92.38, 23.2% |
| clk_ctrl | 50 | 55 | 94.12 | 90.41 | 93.02 | 92.19 | 80.8% | 88.18, 76.4% |
| clk_sdram | 100 | 110 | 128.57 | 133.01 | 127.76 | 129.68 | 27.8% | 132.70, 32.7% |
| clk_tx | 125 | 137.5 | 149.39 | 152.79 | 143.06 | 157.28 | 14.4% | 146.03, 16.8% |
| rx_clk 0 | 125 | 137.5 | 160.57 | 158.18 | 158.88 | 151.84 | 21.5% | 150.69, 20.6% |
| rx_clk 1 | 125 | 137.5 | 155.86 | 158.65 | 153.12 | 157.13 | 22.5% | 164.23, 31.4% |
| rx_clk 2 | 125 | 137.5 | 155.21 | 156.49 | 151.45 | 162.13 | 21.2% | 150.88, 20.7% |
| rx_clk 3 | 125 | 137.5 | 157.85 | 161.71 | 157.38 | 158.18 | 25.9% | 171.88, 37.5% |

    PASS every clock 10% above its target on 4 seeds, no hold violation, 169 DP16KD

Every seed has no hold violation and 169 block RAMs, and `make crossings` on each seed
reports 3,378 crossing paths on rows of the list, 41 routed clock-pair paths and 0
failures. The design uses 44,714 TRELLIS_COMB (44,569 in 75d80b6), 30,570 TRELLIS_FF
(30,686) and 4 MULT18X18D. The transmit clock is back above 143 MHz on every seed. The
lowest margin is now the core clock of seed 1, 85.34 MHz, 3.4% above its bar: the arbiter's
descriptor choice into the pending table's release register, 10 LUT levels with 2.54 ns of
logic and 9.18 ns of routing, the path that has limited the core since release 1.1 and
that this change does not touch. Its four seeds spread from 85.34 to 92.61 MHz, where
75d80b6 gave 92.38 to 100.89 MHz with the same core RTL, so the spread is that of a new
placement.

router1's own figures (`make router-figures`):

| Seed | Run time (s) | Placement (s) | Route (s) | Arcs | Iterations | Ripped up | Remaining at 25, 50, 75% | Slowest batch |
|---|---|---|---|---|---|---|---|---|
| seed 1 | 1582 | 270 | 1022 | 217,626 | 443,009 | 111,308 | 109,784, 62,474, 24,089 | 8.4 s at 1,000 |
| seed 2 | 1876 | 226 | 1362 | 217,617 | 494,026 | 129,733 | 110,728, 64,842, 28,931 | 26.7 s at 481,000 |
| seed 3 | 1607 | 231 | 1085 | 217,593 | 455,691 | 111,635 | 108,629, 59,488, 25,446 | 8.0 s at 1,000 |
| seed 4 | 1682 | 248 | 1145 | 217,486 | 462,972 | 121,671 | 104,922, 55,579, 21,233 | 8.1 s at 410,000 |

The placement of seed 1 is in `runs/pnr_full_55c299e_seed1.png`.

## Transmit side cleared by its own reset, d7f7318 (release run, stopped)

The four seeds of a release run of d7f7318, 15:25 to 15:57 UTC, in which the transmit
side's kept registers clear with the transmit reset itself and the receive side keeps its
clear from its reset and a synchronized copy of the transmit reset. The run was stopped
after `closure-bars` failed on seed 4:

| Clock | Bar (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | ec2091e lowest |
|---|---|---|---|---|---|---|
| clk_core | 82.5 | 94.17 | 88.67 | 92.41 | 92.79 | 92.11 |
| clk_ctrl | 55 | 79.32 | 84.14 | 86.42 | 87.57 | 91.60 |
| clk_sdram | 110 | 134.30 | 146.63 | 124.77 | 130.70 | 127.78 |
| clk_tx | 137.5 | 150.04 | 137.63 | 146.86 | 149.19 | 131.44 |
| rx_clk 0 | 137.5 | 145.31 | 148.65 | 160.64 | **136.93** | 150.56 |
| rx_clk 1 | 137.5 | 137.57 | 148.54 | 155.69 | **131.94** | 142.98 |
| rx_clk 2 | 137.5 | 159.80 | 159.36 | 140.59 | 155.38 | 137.31 |
| rx_clk 3 | 137.5 | 161.94 | 147.30 | 162.34 | 155.88 | 155.45 |

The transmit clock came back above its bar on every seed, as in the diagnostic. Every seed
has 169 block RAMs, no hold violation, 3,378 crossing paths and 41 routed clock-pair paths
with 0 failures; seed 1 uses 44,672 TRELLIS_COMB and 30,506 TRELLIS_FF. The receive misses
of seed 4 and the near miss of seed 1 are two registers that the placer put beside the
host unit, on the right, while their direction is on the left:

    seed 4, rx_clk 1: routing 4.42 ns  Net g_direction[1].direction_unit.parse_start (25,33) -> (108,36)
                      Sink ...header_parser.in_vxlan_port_TRELLIS_FF_Q_9.CE
                      0.88 ns logic, 6.70 ns routing
    seed 1, rx_clk 1: routing 5.03 ns  Net g_direction[1].direction_unit.receive_rst (102,35) -> (13,24)
                      routing 1.22 ns  Net g_direction[1].direction_unit.receive_kept_clear (13,24) -> (15,32)
                      Sink ...receive.done_delay_TRELLIS_FF_Q_2.LSR

`in_vxlan_port` takes the VXLAN port from the host unit at each frame's start, so its data
comes from the right and its clock enable from the parser. `receive_rst` was pulled right by
the port enable synchronizer, the one register on the right that it resets, and the gate
that formed the receive side's clear followed it. 411b6a0 puts a register that samples the
VXLAN port every cycle ahead of `in_vxlan_port`, and takes the receive side's clear straight
from the transmit reset's synchronizer, which is possible because the transmit reset comes
only with the global reset. The placement of seed 4 is in `runs/pnr_full_d7f7318_seed4.png`.

## Each side's own clear, ec2091e (release run)

The four seeds of the release run of ec2091e (runs/release.md), from a clean clone into an
empty build folder, 10:51 to 11:22 UTC, beside the release's simulations. Each side of a
direction now forms its clear from its own reset and a two-stage synchronized copy of the
other side's. `make closure-bars` failed:

| Clock | Target (MHz) | Bar (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest margin | 75d80b6 lowest |
|---|---|---|---|---|---|---|---|---|
| clk_core | 75 | 82.5 | 96.42 | 92.11 | 98.73 | 94.80 | 22.8% | 92.38, 23.2% |
| clk_ctrl | 50 | 55 | 95.08 | 91.60 | 93.13 | 92.47 | 83.2% | 88.18, 76.4% |
| clk_sdram | 100 | 110 | 136.18 | 127.78 | 140.25 | 134.41 | 27.8% | 132.70, 32.7% |
| clk_tx | 125 | 137.5 | 131.70 | 131.44 | 136.07 | 140.88 | 5.2% | 146.03, 16.8% |
| rx_clk 0 | 125 | 137.5 | 152.72 | 160.10 | 155.93 | 150.56 | 20.4% | 150.69, 20.6% |
| rx_clk 1 | 125 | 137.5 | 142.98 | 150.74 | 148.99 | 143.08 | 14.4% | 164.23, 31.4% |
| rx_clk 2 | 125 | 137.5 | 151.22 | 150.11 | 152.42 | 137.31 | 9.8% | 150.88, 20.7% |
| rx_clk 3 | 125 | 137.5 | 161.00 | 155.45 | 164.53 | 161.11 | 24.4% | 171.88, 37.5% |

    FAIL build/pnr/seed1/summary.txt: clk_tx 131.70 MHz below 137.50
    FAIL build/pnr/seed2/summary.txt: clk_tx 131.44 MHz below 137.50
    FAIL build/pnr/seed3/summary.txt: clk_tx 136.07 MHz below 137.50
    FAIL build/pnr/seed4/summary.txt: rx_clk 2 137.31 MHz below 137.50

Every clock meets its target on every seed, with no hold violation and 169 block RAMs, and
every seed reports 3,386 crossing paths on rows of the list, 41 routed clock-pair paths
within their bounds and 0 failures. The design uses 44,718 TRELLIS_COMB (44,569 in
75d80b6), 30,514 TRELLIS_FF (30,686) and 4 MULT18X18D. The core clock came back above
92 MHz on every seed. The transmit clock did not: its worst path on seeds 2 to 4 is
direction 0's transmit pop, from the stall or verdict lookup register through `pop` into
the buffer's next read address or the transmit queue (7 LUT levels, 1.92 ns logic, 5.18
to 5.69 ns routing), and on seed 1 direction 0's verdict capture register, placed at x 80
beside the verdict FIFO, into its transmitter at x 2 (one net of 4.01 ns). Neither path
passes through a register of the clear, but the kept registers of the transmit side that
`pop` and the release step now carry an asynchronous clear of their own, and an ECP5 slice
holds only registers of one set/reset net. A diagnostic run, not committed, tested that:
the same tree with the transmit side's kept registers cleared by the transmit reset itself
(the net that clears every other transmit register, and asserted only with the global reset)
gave the transmit clock 145.75, 144.13, 151.19 and 138.08 MHz on seeds 1 to 4 and the core
89.56, 96.05, 93.48 and 82.64 MHz, every clock above release 1.2's bars. Its crossing check
failed only on row 50, whose synchronizer that tree no longer has. It was not adopted
in this round, because the direction testbench resets the transmit side alone, which the
device never does, and its expectations for that case would change.

router1's own figures (`make router-figures`):

| Seed | Run time (s) | Placement (s) | Route (s) | Arcs | Iterations | Ripped up | Remaining at 25, 50, 75% | Slowest batch |
|---|---|---|---|---|---|---|---|---|
| seed 1 | 1646 | 256 | 1079 | 217,374 | 467,576 | 118,092 | 124,161, 78,334, 29,599 | 24.9 s at 168,000 |
| seed 2 | 1675 | 230 | 1137 | 217,373 | 479,910 | 123,629 | 118,085, 66,557, 27,482 | 8.2 s at 1,000 |
| seed 3 | 1746 | 266 | 1181 | 217,383 | 476,196 | 123,022 | 110,000, 61,019, 24,232 | 11.2 s at 459,000 |
| seed 4 | 1833 | 256 | 1274 | 217,372 | 497,307 | 132,133 | 126,989, 78,644, 31,405 | 37.0 s at 94,000 |

The placement of seed 1 is in `runs/pnr_full_ec2091e_seed1.png`.

## First layout of the kept-count clear, 3a1bc48

`make pnr-seeds` on /work's checkout of 3a1bc48 from 07:55 to 08:30 UTC, with testbenches
and out-of-context runs beside it. The change against 75d80b6 is the ports' clear of the
kept counts, the Gray-only event counts, the parser's strobes and its VXLAN port taken once
per frame, and the host unit's VXLAN hold. `make closure-bars` failed:

| Clock | Bar (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 75d80b6 lowest |
|---|---|---|---|---|---|---|
| clk_core | 82.5 | 83.67 | 87.77 | 91.71 | 85.34 | 92.38 |
| clk_ctrl | 55 | 94.22 | 93.62 | 93.20 | 95.52 | 88.18 |
| clk_sdram | 110 | 133.23 | 128.17 | 130.68 | 137.42 | 132.70 |
| clk_tx | 137.5 | 131.37 | 138.58 | 149.81 | 135.59 | 146.03 |
| rx_clk 0 to 3 | 137.5 | 145.24 to 159.18 | 146.39 to 153.44 | 140.79 to 156.57 | 149.01 to 164.20 | 150.69 |

    FAIL build/pnr/seed1/summary.txt: clk_tx 131.37 MHz below 137.50
    FAIL build/pnr/seed4/summary.txt: clk_tx 135.59 MHz below 137.50

No hold violation was reported, and the design used 44,693 TRELLIS_COMB. The crossing check
failed on every seed with 99 failures among 3,974 paths, every one an asynchronous reset
input that a register of the other clock reached through the clear's AND gate, for example

    FAIL unlisted crossing g_direction[0].direction_unit.flushed_sync.rst_TRELLIS_FF_Q (clk_tx) -> g_direction[3].direction_unit.buffer.write_enable_..._TRELLIS_FF_Q/LSR (rx_clk[3])

Synthesis had merged the four directions' transmit reset synchronizers, so one transmit
reset net fed the clear of every direction's receive side. The worst transmit paths were
direction 3's pop into the buffer's next read address on seed 1 (6 LUT levels, 5.90 ns of
routing in 7.61) and direction 1's verdict capture register, placed at x 85, into its
transmitter at x 3 on seed 4 (one net of 3.98 ns). Out of context the direction still met
167 MHz on both clocks (runs/ooc_port.md), so the loss came with the placement of the
whole device. The fix that followed (ec2091e) lets each side form its own clear from its
reset and a two-stage synchronized copy of the other side's, which removes every clock
crossing into the clear and the clear nets that spanned the directions. The placement of
seed 1 is in `runs/pnr_full_3a1bc48_seed1.png`.

## Scanner on a schedule, 75d80b6 (release 1.3's netlist)

`make pnr-seeds` on /work's checkout of 75d80b6 from 18:37 to 19:14 UTC (36 min 26 s, the
synthesis of `make unit-sizes` before it), after `make unit-sizes` had passed on the same
tree (runs/unit_sizes.md). The machine was not idle: a release run of the same RTL, core
testbenches and an out-of-context run ran beside it, and the one-minute load average rose
from 4 to about 16. The release commit f834056 changes only simulation code and
testbenches after 75d80b6, and its release run gave the same clock figures on all four
seeds and the same placement of seed 1, cell for cell (runs/release.md). The
change against release 1.2 is the scanner's schedule and overdue count, ARB's order behind a
due step, the scanner's reserved pending entry and the state write's stamp (core chapter).

`make closure-bars`:

| Clock | Target (MHz) | Bar (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest margin | Release 1.2 (ce3c72b) lowest |
|---|---|---|---|---|---|---|---|---|
| clk_core | 75 | 82.5 | 94.30 | 100.89 | 92.38 | 93.51 | 23.2% | 91.26, 21.7% |
| clk_ctrl | 50 | 55 | 88.18 | 88.90 | 95.09 | 90.75 | 76.4% | 86.16, 72.3% |
| clk_sdram | 100 | 110 | 135.10 | 138.85 | 134.03 | 132.70 | 32.7% | 135.91, 35.9% |
| clk_tx | 125 | 137.5 | 148.50 | 153.94 | 149.23 | 146.03 | 16.8% | 143.12, 14.5% |
| rx_clk 0 | 125 | 137.5 | 167.62 | 169.03 | 150.69 | 171.38 | 20.6% | 164.72, 31.8% |
| rx_clk 1 | 125 | 137.5 | 168.80 | 164.23 | 178.35 | 171.76 | 31.4% | 168.49, 34.8% |
| rx_clk 2 | 125 | 137.5 | 150.88 | 162.10 | 172.98 | 165.10 | 20.7% | 147.43, 17.9% |
| rx_clk 3 | 125 | 137.5 | 178.86 | 171.88 | 180.38 | 186.32 | 37.5% | 174.98, 40.0% |

    PASS every clock 10% above its target on 4 seeds, no hold violation, 169 DP16KD

Every seed reports 3,370 crossing paths of the netlist on rows of the list, all 41 routed
clock-pair paths within their bounds and 0 failures, and no hold violation. The design uses
44,569 TRELLIS_COMB (44,394 in release 1.2), 30,686 TRELLIS_FF (30,599), 823 TRELLIS_RAMW,
169 DP16KD and 4 MULT18X18D.

router1's own figures (`make router-figures`), with the seeds routing beside other work:

| Seed | Run time (s) | Placement (s) | Route (s) | Arcs | Iterations | Ripped up | Remaining at 25, 50, 75% | Slowest batch |
|---|---|---|---|---|---|---|---|---|
| seed 1 | 1968 | 289 | 1347 | 216,960 | 464,568 | 116,452 | 108,609, 68,098, 33,446 | 8.7 s at 283,000 |
| seed 2 | 2174 | 341 | 1494 | 216,830 | 488,863 | 129,707 | 105,313, 65,502, 27,887 | 10.3 s at 303,000 |
| seed 3 | 2146 | 348 | 1458 | 216,789 | 487,030 | 126,801 | 106,348, 65,241, 27,818 | 10.6 s at 314,000 |
| seed 4 | 1906 | 243 | 1329 | 217,039 | 445,700 | 112,295 | 104,852, 55,605, 28,254 | 9.6 s at 333,000 |

Iterations moved by -4.2%, +9.4%, +3.0% and -1.4% against ce3c72b on seeds 1 to 4. Route
times are not compared, because this run shared the machine.

The core's worst path on seeds 1, 3 and 4 ends at the pending table's release register and
starts in ARB's choice or the pending read (10.60, 10.82 and 10.69 ns, 76 to 78% routing,
9 or 10 LUT levels), the region that takes the reserved entry and the order behind a due
step. On seed 2 it is the source hash rebuild's column register (9.91 ns). None of them
passes through the schedule's registers. The placement of seed 1 is in
`runs/pnr_full_75d80b6_seed1.png`.

## Back to back on an idle machine: release 1.1 and the closure change

`make pnr-seeds` ran on detached checkouts of c503569 (release 1.1) and ce3c72b (the
closure headroom change; release 1.2, 52bcaeb, has the same RTL and flow), each into an
empty build folder, directly one after the other: c503569 from 09:52:55 to 10:42:39 UTC
(49 min 43 s, synthesis included), then ce3c72b from 10:42:39 to 11:21:41 (39 min 2 s).
Nothing else ran on the 15-core machine: the one-minute load average, sampled every minute,
fell from 2.4 (the end of earlier work) to 1.0 during the first synthesis and was 1.0 to
1.1 during the second, 4.00 to 4.08 while the four nextpnr runs routed and at most 5.52
while they placed, and fell to 1.00 as each run's last seed routed alone. Then
the pair ran again in the other order, ce3c72b first (next table).

Every clock figure, cell count and router1 iteration count of both commits is exactly that
of their earlier runs below and of the release runs, and each seed's placement is the same
cell for cell (its `placed.tsv` is identical in all three runs of a commit), so the flow is
repeatable, the placement pictures of c503569 and ce3c72b stand for these runs, and only
the times move. `make closure-bars` fails on c503569 (core 80.02 and 78.47 MHz on seeds 1 and
4, transmit 133.82 on seed 4) and passes on ce3c72b, with the clock tables of the sections
below; no hold violation and 169 DP16KD on all eight seeds.

router1's own figures (`make router-figures`), first pair:

| Seed | Commit | Run time (s) | Placement (s) | Route (s) | Arcs | Iterations | Ripped up | Remaining at 25, 50, 75% | Slowest batch |
|---|---|---|---|---|---|---|---|---|---|
| 1 | c503569 | 2019 | 232 | 1481 | 216,430 | 510,523 | 133,130 | 89,126, 49,534, 16,952 | 87.0 s at 298,000 |
| 2 | c503569 | 2657 | 146 | 2210 | 216,484 | 503,272 | 137,545 | 122,273, 24,777, 23,321 | 192.2 s at 409,000 |
| 3 | c503569 | 1698 | 209 | 1167 | 216,238 | 503,991 | 130,420 | 104,018, 59,417, 23,904 | 8.4 s at 1,000 |
| 4 | c503569 | 1675 | 249 | 1116 | 216,238 | 474,087 | 123,241 | 98,566, 50,926, 21,661 | 9.2 s at 464,000 |
| 1 | ce3c72b | 2000 | 225 | 1450 | 216,222 | 484,877 | 129,709 | 99,662, 50,701, 22,799 | 26.4 s at 41,000 |
| 2 | ce3c72b | 1827 | 310 | 1186 | 216,013 | 446,773 | 113,675 | 101,229, 51,455, 22,978 | 9.3 s at 431,000 |
| 3 | ce3c72b | 1922 | 277 | 1319 | 216,134 | 472,873 | 124,677 | 105,909, 54,200, 23,919 | 10.1 s at 444,000 |
| 4 | ce3c72b | 1780 | 268 | 1183 | 216,148 | 452,160 | 115,903 | 104,809, 53,369, 23,408 | 9.0 s at 420,000 |

Second pair, in the other order: ce3c72b from 11:30:42 to 12:08:50 UTC (38 min 8 s), then
c503569 from 12:08:50 to 13:05:47 (56 min 56 s), again with nothing else running (the
same load pattern, 4.00 to 4.17 while routing, at most 5.67 while placing). Both commits'
clock figures and iteration counts are again exactly those above.

| Seed | Commit | Run time (s) | Placement (s) | Route (s) | Arcs | Iterations | Ripped up | Remaining at 25, 50, 75% | Slowest batch |
|---|---|---|---|---|---|---|---|---|---|
| 1 | ce3c72b | 1961 | 281 | 1386 | 216,222 | 484,877 | 129,709 | 115,589, 63,987, 29,338 | 36.8 s at 41,000 |
| 2 | ce3c72b | 1875 | 392 | 1187 | 216,013 | 446,773 | 113,675 | 112,894, 70,534, 32,368 | 9.5 s at 1,000 |
| 3 | ce3c72b | 1905 | 354 | 1259 | 216,134 | 472,873 | 124,677 | 115,061, 68,670, 32,138 | 9.6 s at 1,000 |
| 4 | ce3c72b | 1839 | 353 | 1192 | 216,148 | 452,160 | 115,903 | 111,937, 68,789, 29,327 | 9.7 s at 1,000 |
| 1 | c503569 | 2379 | 302 | 1733 | 216,430 | 510,523 | 133,130 | 85,427, 49,996, 18,491 | 108.7 s at 298,000 |
| 2 | c503569 | 3099 | 185 | 2579 | 216,484 | 503,272 | 137,545 | 122,343, 30,702, 23,321 | 231.2 s at 409,000 |
| 3 | c503569 | 2068 | 283 | 1436 | 216,238 | 503,991 | 130,420 | 105,087, 49,273, 20,621 | 8.2 s at 465,000 |
| 4 | c503569 | 2045 | 328 | 1371 | 216,238 | 474,087 | 123,241 | 96,293, 46,062, 18,311 | 10.7 s at 464,000 |

Route time of ce3c72b against c503569 in each pair:

| Seed | First pair (c503569 first) | Second pair (ce3c72b first) | Iterations | Slowest batch, c503569 and ce3c72b (s) |
|---|---|---|---|---|
| 1 | 1,450 against 1,481 s, -2.1% | 1,386 against 1,733 s, -20.0% | -5.0% | 87.0 and 108.7; 26.4 and 36.8 |
| 2 | 1,186 against 2,210 s, -46.3% | 1,187 against 2,579 s, -54.0% | -11.2% | 192.2 and 231.2; 9.3 and 9.5 |
| 3 | 1,319 against 1,167 s, +13.0% | 1,259 against 1,436 s, -12.3% | -6.2% | 8.4 and 8.2; 10.1 and 9.6 |
| 4 | 1,183 against 1,116 s, +6.0% | 1,192 against 1,371 s, -13.1% | -4.6% | 9.2 and 10.7; 9.0 and 9.7 |
| sum | 5,138 against 5,974 s, -14.0% | 5,024 against 7,119 s, -29.4% | | |

The router's work is the same in every run of a commit, yet the machine's speed moved under
it: seeds 3 and 4, which have no long batch, took 2.32 and 2.35 ms an iteration on
c503569 in the first hour and 2.85 and 2.89 ms in the last, and ce3c72b's took 2.27 to
2.31 ms at 06:42 and 2.62 to 2.79 ms in both pairs. The load inside the machine was the
same four routers each time, so the drift comes from outside it, and a route time moves
by up to about 20% between runs of the same work. Read that way, the pairs show:

* seed 2's route falls by about half in both orders (-46% and -54%), and seed 1's by 2% and
  20%: the batches of 87 to 231 s that c503569 spends on these two seeds are gone
  (ce3c72b's slowest are 9 to 37 s);
* seeds 3 and 4 move by +13 and +6% in the first pair and -12 and -13% in the second,
  which is within the drift; their iteration counts fall by 6.2 and 4.6%;
* over four seeds the change routes in 14% and 29% less time.

The deterministic figures, router1's iterations (5 to 11% fewer on every seed) and arcs
ripped up (3 to 17% fewer), are the measure that does not move with the machine.

## Closure headroom change, ce3c72b, after the baseline on the same machine

`make pnr-seeds` on a detached checkout of ce3c72b into an empty build folder, from 06:42 to
07:18 UTC (35 min 38 s, synthesis included), on the machine that had run the baseline of
release 1.1 (next section) from 04:29 to 05:14. In between it ran simulations and other
place-and-route runs. Beside this run it ran only editing and short single-core commands
and whatever runs of other work had started before it: the one-minute load average stayed
between 0.9 and 5.6, as during the baseline (0.7 to 5.4). The change against release 1.1:

* a descriptor head of each direction beside ARB, loaded from the FIFO through its clock
  enable from a registered read request (core chapter, "Descriptor heads"),
* the signature words picked by bucket depth before the SELECT register, so 16 words cross
  to MATCH instead of 64,
* each direction's transmit side capturing the verdict bus in a register of its own,
  which synthesis can no longer merge across the four directions (runs/transmit_path.md),
* a receive reset branch flop in each direction, so the synchronizer beside the clock
  monitor no longer drives the whole receive side,
* the read-only VERSION register.

`make closure-bars`:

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

Every seed reports 3,371 crossing paths of the netlist on rows of the list, all 41 routed
clock-pair paths within their bounds and 0 failures, and no hold violation. The design
uses 44,394 TRELLIS_COMB, 30,599 TRELLIS_FF, 823 TRELLIS_RAMW, 169 DP16KD and 4
MULT18X18D on every seed. `make plan-check` passes on the same netlist.

router1's own figures (`make router-figures`):

| Seed | Run time (s) | Placement (s) | Route (s) | Arcs | Iterations | Ripped up | Remaining at 25, 50, 75% | Slowest batch |
|---|---|---|---|---|---|---|---|---|
| seed 1 | 1793 | 251 | 1226 | 216,222 | 484,877 | 129,709 | 106,306, 58,302, 25,514 | 23.3 s at 41,000 |
| seed 2 | 1647 | 335 | 1004 | 216,013 | 446,773 | 113,675 | 105,393, 62,725, 28,016 | 7.4 s at 1,000 |
| seed 3 | 1710 | 306 | 1092 | 216,134 | 472,873 | 124,677 | 109,863, 67,051, 28,540 | 7.6 s at 1,000 |
| seed 4 | 1650 | 315 | 1028 | 216,148 | 452,160 | 115,903 | 106,177, 63,412, 27,227 | 7.9 s at 420,000 |

### A preview run before the complete change

Before the transmit fix and the receive reset branch were in, `make pnr-seeds` ran on
bf19a9c (the descriptor heads, the signature pick and VERSION only) from 05:27 UTC beside
simulations and other work, as a preview of the heads; it is not the change's run, and its
times mean nothing. It started before `make unit-sizes` had finished on that commit. Its
core clock reached 98.10, 91.52, 94.80 and 95.90 MHz on seeds 1 to 4, but seed 4 had the
transmit clock at 130.16 MHz (the verdict store path that the transmit fix removes) and
receive clock 0 at 132.36 MHz. That receive path was one net of 6.0 ns from port 0's reset
synchronizer, placed beside the control-side clock monitor at x 93, to the descriptor
FIFO's write pointer at x 8 (the same path was receive clock 0's worst on the baseline's
seed 1, 6.67 ns). The receive reset branch of 4b6ca9f came from that reading.

### Before and after

Release 1.1 is the baseline run of c503569 below; each cell gives seeds 1, 2, 3 and 4.

| Figure | Release 1.1, c503569 | Closure change, ce3c72b |
|---|---|---|
| clk_core (bar 82.5 MHz) | 80.02, 88.92, 84.08, 78.47 | 103.10, 93.27, 101.53, 91.26 |
| clk_tx (bar 137.5) | 153.54, 147.19, 143.58, 133.82 | 144.74, 148.54, 143.12, 143.51 |
| rx_clk 0 (bar 137.5) | 149.88, 150.49, 153.70, 160.72 | 167.95, 175.90, 165.59, 164.72 |
| rx_clk 1 | 153.19, 168.75, 161.94, 162.84 | 176.65, 175.96, 168.49, 177.84 |
| rx_clk 2 | 156.15, 161.45, 148.99, 159.90 | 165.40, 160.80, 147.43, 161.13 |
| rx_clk 3 | 164.20, 163.51, 173.52, 162.23 | 188.93, 188.32, 174.98, 184.64 |
| clk_sdram (bar 110) | 136.20, 131.27, 135.03, 128.60 | 135.91, 136.09, 136.00, 138.29 |
| clk_ctrl (bar 55) | 93.98, 93.17, 93.69, 90.96 | 86.16, 88.12, 93.11, 87.87 |
| lowest margin, core and transmit | 4.6%, 7.1% | 21.7%, 14.5% |
| hold, crossings | none reported; 3,387 paths, 41 pairs, 0 failures | none reported; 3,371 paths, 41 pairs, 0 failures |
| TRELLIS_COMB, TRELLIS_FF | 44,175, 30,827 | 44,394, 30,599 |
| DP16KD, MULT18X18D, TRELLIS_RAMW | 169, 4, 823 | 169, 4, 823 |
| route time (s), back to back, c503569 first | 1481, 2210, 1167, 1116 | 1450, 1186, 1319, 1183 |
| route time (s), back to back, ce3c72b first | 1733, 2579, 1436, 1371 | 1386, 1187, 1259, 1192 |
| route time (s), runs at 04:29 and 06:42 | 1452, 2004, 1200, 1132 | 1226, 1004, 1092, 1028 |
| router1 iterations, every run | 510,523, 503,272, 503,991, 474,087 | 484,877, 446,773, 472,873, 452,160 |
| arcs ripped up, every run | 133,130, 137,545, 130,420, 123,241 | 129,709, 113,675, 124,677, 115,903 |
| slowest batch (s), first pair | 87.0, 192.2, 8.4, 9.2 | 26.4, 9.3, 10.1, 9.0 |

The core gains 12.6 to 23.1 MHz on every seed and its lowest margin goes from 4.6% to
21.7%; the transmit clock's lowest goes from 7.1% to 14.5%. The lowest seed of receive
clocks 0, 1 and 3 gains 12 to 15 MHz, and receive clock 2's loses 1.56 MHz (147.43 against
148.99) and keeps 17.9%. The control clock loses 0.6 to 7.8 MHz and keeps 72% of margin. The
route needs 5 to 11% fewer iterations and rips up 3 to 17% fewer arcs, and the batches of
87 to 231 s that seeds 1 and 2 spend on the baseline are gone. Back to back on the idle
machine (first section), seed 2's route time falls by 46% and 54% in the two orders,
seed 1's by 2% and 20%, and seeds 3 and 4 move by less than the machine's own drift of
about 20% between runs of the same work; over four seeds the change routes in 14% and
29% less time. The earlier runs of 04:29 and 06:42, with other work between them, had
given 16% and 50% on seeds 1 and 2 and 9% on the others. The register count falls by 228 (the SELECT
register loses 864 bits of unpicked signature words and the heads add theirs), and the LUT
count rises by 219 (0.5%).

### Worst paths of the change

| Seed | clk_core | clk_tx |
|---|---|---|
| 1 | DECIDE's `decide_other_any` (x 45, y 13) into the session memory's write register (x 96, y 62): 5 levels, 1.50 ns logic, 8.20 ns routing of 9.70 | direction 1's frame state into its queue, all within x 13 to 14: 7 levels, 1.92, 4.99 of 6.91 |
| 2 | the log ring's write accept (x 108, y 60) through its carry chain into the drop count (x 119, y 41): 19 levels, 3.33, 7.39 of 10.72 | direction 0's frame state into its stall flag, x 3 to 4: 7 levels, 1.92, 4.82 of 6.74 |
| 3 | the same log ring path: 19 levels, 3.33, 6.51 of 9.84 | direction 0's verdict lookup into the buffer's next read address, x 4 to 8: 7 levels, 1.92, 5.07 of 6.99 |
| 4 | ARB's own pick from the heads (x 59, y 41) into the pending-table write kind (x 60, y 49): 9 levels, 2.33, 8.63 of 10.96 | direction 0's verdict lookup into its queue, x 3 to 5: 7 levels, 1.92, 5.05 of 6.97 |

ARB's choice now starts and ends beside ARB. On seed 4 it is still the worst core path, at
10.96 ns where it was 12.74 ns from a FIFO's flag, and on the other seeds other paths lead.
Every transmit path stays inside one direction's transmit side and its buffer port, near
the bank, where the worst one ran 37 columns and more. The receive clocks' worst paths are
the descriptor FIFO's write side and the parser's field captures, with no net from the
reset synchronizers among them.

## Closure headroom baseline: release 1.1, c503569

Before any change for headroom, `make pnr-seeds` ran on a detached checkout of c503569
(release 1.1) into an empty build folder, from 04:29 to 05:14 UTC (45 min 24 s, synthesis
included). Beside it the 15-core machine ran only editing and commands of a few seconds
on one core: the one-minute load average, sampled every minute, stayed between 0.7 and
5.4, the four nextpnr runs of two threads each and synthesis before them. The clock figures, the cell counts and router1's iteration
counts are exactly those of the release run of c503569, so the flow is repeatable and only
the times move with the load.

`make closure-bars` on these four seeds (scripts/closure_bars.py):

| Clock | Target (MHz) | Bar (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest margin |
|---|---|---|---|---|---|---|---|
| clk_core | 75 | 82.5 | 80.02 | 88.92 | 84.08 | 78.47 | 4.6% |
| clk_ctrl | 50 | 55 | 93.98 | 93.17 | 93.69 | 90.96 | 81.9% |
| clk_sdram | 100 | 110 | 136.20 | 131.27 | 135.03 | 128.60 | 28.6% |
| clk_tx | 125 | 137.5 | 153.54 | 147.19 | 143.58 | 133.82 | 7.1% |
| rx_clk 0 | 125 | 137.5 | 149.88 | 150.49 | 153.70 | 160.72 | 19.9% |
| rx_clk 1 | 125 | 137.5 | 153.19 | 168.75 | 161.94 | 162.84 | 22.6% |
| rx_clk 2 | 125 | 137.5 | 156.15 | 161.45 | 148.99 | 159.90 | 19.2% |
| rx_clk 3 | 125 | 137.5 | 164.20 | 163.51 | 173.52 | 162.23 | 29.8% |

    FAIL build/pnr/seed1/summary.txt: clk_core 80.02 MHz below 82.50
    FAIL build/pnr/seed4/summary.txt: clk_core 78.47 MHz below 82.50
    FAIL build/pnr/seed4/summary.txt: clk_tx 133.82 MHz below 137.50

This is also the check's failing input. Every seed reports no hold violation, 169 DP16KD
and 44,175 TRELLIS_COMB.

router1's own figures (`make router-figures`, scripts/router_figures.py; the remaining arcs
are read at a quarter, half and three quarters of the route time):

| Seed | Run time (s) | Placement (s) | Route (s) | Arcs | Iterations | Ripped up | Remaining at 25, 50, 75% | Slowest batch |
|---|---|---|---|---|---|---|---|---|
| seed 1 | 1978 | 223 | 1452 | 216,430 | 510,523 | 133,130 | 94,123, 55,911, 20,687 | 103.0 s at 298,000 |
| seed 2 | 2441 | 143 | 2004 | 216,484 | 503,272 | 137,545 | 122,273, 36,173, 23,321 | 199.8 s at 156,000 |
| seed 3 | 1715 | 213 | 1200 | 216,238 | 503,991 | 130,420 | 108,146, 55,287, 23,511 | 8.0 s at 465,000 |
| seed 4 | 1692 | 251 | 1132 | 216,238 | 474,087 | 123,241 | 101,464, 48,610, 21,503 | 7.9 s at 1,000 |

router1 takes 2.2 to 2.4 iterations an arc. Seeds 1 and 2 lose 100 to 200 s in single
batches of 1,000 iterations where the others take 1 to 8 s (seed 2 has seven batches of
40 to 200 s, about 800 s of its 2,004), which is router1 ripping up and routing again
nets of high fanout. router1 names neither the nets nor the overused wires.

### Where the overuse is: a router2 diagnostic

router1 names neither overused wires nor nets, so seed 2's placement (the slowest route)
was routed again by router2 with its congestion heatmaps, as a diagnostic outside the
committed flow (`make router2-diagnostic SEED=2`, which binds the stored placement through
scripts/routed_reload.py with `RELOAD_PLACEMENT_ONLY=1`). It ran beside other work and was
stopped after 36 iterations (45 minutes) because its overuse had been growing for 18 of
them:

    iter=1 overused=65877   iter=9 overused=5563   iter=18 overused=3623
    iter=25 overused=5281   iter=36 overused=10149

At iteration 18, the lowest, the 7,267 overused wire uses of the heatmap by coordinate lie
74% in the source table's band (y 64 to 88) and 19% below it (y 89 and over), with the
densest 10 by 10 tile at x 70 to 79, y 80 to 89. The signature halves (y 16 to 28 and 40
to 52) hold 4%. By net, 33% is in the core's own stage logic (bucket and key fields of KEY
and the DECIDE register), 33% in the admission unit's source path (elapsed ticks of the
picked source way and the source compares) and 25% in the peer parts of the source hash
(`forward_image`). The congestion is therefore on the source words and the peer hash, not
on the signature words. router2 did not finish, so this locates the overuse of one
placement and gives no route time.

### Worst core and transmit paths of the baseline

From nextpnr's critical path reports after routing (scripts/critical_paths.py). A level is
a LUT on the path.

| Seed | clk_core | clk_tx |
|---|---|---|
| 1 | direction 3's `core_flushed` (x 83, y 27) through the FIFO read accepts of directions 2 and 0 and the offered descriptor into ARB's choice register (x 55, y 49): 10 levels, 2.54 ns logic, 9.96 ns routing of 12.50 | direction 0's `lookup_known` register (x 47, y 15) into its transmit queue (x 23, y 9): 5 levels, 1.50 ns logic, 5.01 ns routing of 6.51 |
| 2 | direction 3's FIFO read accept register (x 83, y 28), the same path into ARB (x 55, y 48): 10 levels, 2.54, 8.71 of 11.25 | direction 0's transmit queue (x 22, y 8) into `group_known` (x 71, y 11): 4 levels, 1.29, 5.50 of 6.79, one net of 3.26 ns |
| 3 | direction 2's `core_flushed` (x 81, y 31), the same path (x 56, y 50): 10 levels, 2.54, 9.35 of 11.89 | direction 0's `lookup_known` (x 46, y 13) into its queue (x 24, y 9): 5 levels, 1.50, 5.47 of 6.97 |
| 4 | direction 3's `core_flushed` (x 84, y 29), the same path (x 54, y 51): 10 levels, 2.54, 10.20 of 12.74 | direction 1's `between_frames` (x 17, y 14) through the buffer's next read address into its queue (x 19, y 16): 7 levels, 1.92, 5.56 of 7.48 |

On every seed the core's worst path is ARB's pick of the offered descriptor, starting at a
FIFO's flushed flag or read accept 25 to 30 columns from ARB and crossing two other
directions' FIFO logic on the way, with 80% of it in routing. The transmit clock's worst
path runs inside one direction's transmit side, between its verdict lookup, its queue and
its frame-group state, with 74 to 81% routing.

## Service quota with the core's last timing fixes, 07a33cf

`make pnr-seeds` on a detached checkout of 07a33cf, whose RTL is that of 2941ad8: the quota
design of 34744f9 below with the three shortened core paths of runs/ooc_core.md. The
machine was loaded as before. Every figure in this section is from seeds 1 to 4 of that
run, and the RTL and constraints of main have not changed since 07a33cf.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 75 | 80.02 | 88.92 | 84.08 | 78.47 |
| clk_tx | 125 | 153.54 | 147.19 | 143.58 | 133.82 |
| rx_clk 0 to 3 | 125 | 149.88, 153.19, 156.15, 164.20 | 150.49, 168.75, 161.45, 163.51 | 153.70, 161.94, 148.99, 173.52 | 160.72, 162.84, 159.90, 162.23 |
| clk_sdram | 100 | 136.20 | 131.27 | 135.03 | 128.60 |
| clk_ctrl | 50 | 93.98 | 93.17 | 93.69 | 90.96 |
| hold | | none reported | none reported | none reported | none reported |
| crossings | | 0 failures | 0 failures | 0 failures | 0 failures |
| run time | | 2,200 s | 2,714 s | 1,919 s | 1,918 s |

Every clock is met on all four seeds. Each reports 3,387 crossing paths of the netlist on rows of the list and all 41
routed clock-pair paths within their bounds (runs/crossings.md). The design uses 44,175 TRELLIS_COMB and 169
DP16KD. The core clock's lowest figure is 78.47 MHz (seed 4), 4.6% above 75. The
placement of seed 1 is runs/pnr_full_07a33cf_seed1.png (doc/floorplan.rst). The release run of
c503569, with the RTL of 07a33cf, synthesized the same netlist and gave every figure of the
four seeds again (runs/release.md, runs/pnr_full_c503569_seed1.png).

A first reload of seed 1 for `make hold-margin` gave the transmit clock 148.10 MHz against
the run's 153.54, on a carry chain from direction 0's write pointer. The reload had timed every
carry cell as the lower half of its slice, because the packer's slot is not stored in
`routed.json`. With the netlist packed again and every cell and wire bound as routed, the
reload gives 153.54 MHz on seed 1, and every clock of all four seeds equals the run's
(runs/hold_margin.md). The carry path arrives at 6.44 ns against the run's worst transmit
path of 6.51 ns.

### Before and after: release 1.0 against 07a33cf

Release 1.0 is the release run of aaa7967 (runs/release.md), seeds 1 to 4 of `make release`.
The quota design is the run of 07a33cf above. Each cell gives seeds 1, 2, 3 and 4.

| Figure | Release 1.0, aaa7967 | Quota design, 07a33cf |
|---|---|---|
| clk_core (75 MHz) | 90.03, 86.41, 84.20, 82.64 | 80.02, 88.92, 84.08, 78.47 |
| clk_tx (125 MHz) | 140.11, 142.71, 148.37, 144.05 | 153.54, 147.19, 143.58, 133.82 |
| rx_clk 0 (125 MHz) | 163.77, 154.46, 152.09, 146.86 | 149.88, 150.49, 153.70, 160.72 |
| rx_clk 1 (125 MHz) | 143.06, 146.33, 150.38, 160.23 | 153.19, 168.75, 161.94, 162.84 |
| rx_clk 2 (125 MHz) | 158.38, 156.01, 155.55, 166.72 | 156.15, 161.45, 148.99, 159.90 |
| rx_clk 3 (125 MHz) | 153.28, 160.21, 161.86, 163.08 | 164.20, 163.51, 173.52, 162.23 |
| clk_sdram (100 MHz) | 134.68, 134.68, 122.90, 132.17 | 136.20, 131.27, 135.03, 128.60 |
| clk_ctrl (50 MHz) | 97.06, 99.53, 96.39, 95.85 | 93.98, 93.17, 93.69, 90.96 |
| hold line in the log | none on any seed | none on any seed |
| crossing paths, routed pairs, failures | 3,338, 41, 0 on every seed | 3,387, 41, 0 on every seed |
| LUT4 of the netlist | 32,439 | 33,338 |
| TRELLIS_COMB | 43,098 | 44,175 |
| TRELLIS_FF | 30,252 | 30,827 |
| TRELLIS_RAMW | 802 | 823 |
| DP16KD of 208 | 162 | 169 |
| MULT18X18D | 4 | 4 |
| run time | 986, 923, 968, 923 s | 2,200, 2,714, 1,919, 1,918 s |

The quota adds 899 LUT4 (2.8%), 575 registers (1.9%) and 7 block RAMs. The receive,
SDRAM and control clocks stay within the spread of the release seeds, apart from the
control clock, which is 3 to 6 MHz lower on every seed and still 82% above its target.
The core clock lost most: seed 1 went from 90.03 to 80.02 MHz, and the lowest seed from
82.64 to 78.47 MHz, so the core's margin is now 4.6% to 18.6% where it was 10.2% to 20.0%.
The run times are not comparable, since the release ran on a machine with little else on
it and the quota design beside other runs.

### Worst paths, seed 1

nextpnr's log gives the worst path of each clock after routing. On seed 1 of 07a33cf they
are the following, with release 1.0's seed 1 beside them. The release paths were read
from the golden image's rebuild of aaa7967 seed 1 (runs/images.md), whose eight clock
figures equal those of the release run.

| Clock | 07a33cf seed 1: from, to | LUT levels | Logic, routing | aaa7967 seed 1 |
|---|---|---|---|---|
| clk_core | direction 3's flushed flag (`core_flushed`, x 83, y 27), the FIFO read accepts of directions 2 and 0, ARB's pick of the offered descriptor (`desc_offered`), into one of ARB's choice registers (x 55, y 49) | 9 | 2.54, 9.96 ns of 12.50 (80% routing) | the same ARB path from direction 0's read accept, 9 levels, 2.54, 8.57 ns of 11.11 |
| clk_tx | direction 0's verdict lookup register (x 47, y 15) into its transmit queue (x 10, y 17) | 4 | 1.50, 5.01 ns of 6.51 | direction 1's verdict lookup into its transmit queue, 6 levels, 1.92, 5.22 ns of 7.14 |
| rx_clk 0 | receive reset of port 0 from its synchronizer (x 95, y 20) into the descriptor FIFO's write pointer reset (x 18, y 41) | 0 | 1.02, 5.65 ns of 6.67, one net of 5.10 ns | descriptor FIFO settle into its RAM write enable, 2 levels, 1.41, 4.69 ns of 6.10 |
| rx_clk 1 | direction 1's read pointer synchronizer through the Gray decode and carry chain | 6 | 1.92, 4.61 ns of 6.53 | receive pending flag, 2 levels, 1.08, 5.91 ns of 6.99 |
| rx_clk 2 | port enable synchronizer into the descriptor FIFO's RAM write enable | 2 | 1.41, 4.99 ns of 6.40 | write abort into the descriptor FIFO's write enable, 2 levels, 1.41, 4.90 ns of 6.31 |
| rx_clk 3 | descriptor space flag into the descriptor FIFO's RAM write enable | 2 | 1.41, 4.68 ns of 6.09 | write abort into the pending flag, 2 levels, 1.08, 5.44 ns of 6.52 |
| clk_sdram | SDRAM controller's incoming request register into the queue's free slot pick | 5 | 1.71, 5.63 ns of 7.34 | engine's byte mask logic into the address register enable, 6 levels, 1.92, 5.51 ns of 7.43 |
| clk_ctrl | flash controller's load count into a flash register enable | 8 | 2.33, 8.31 ns of 10.64 | flash page buffer block RAM output (no output register) through the SPI read mux into MISO, 4 levels, 6.09, 4.22 ns of 10.31 |

None of these paths, on seed 1 or on seeds 2 to 4, has a cell of `core_service` or
`core_admission` in it. The core's worst path is ARB's descriptor choice on all four seeds,
with nine LUT levels and 2.54 ns of logic every time, and 8.71, 9.35 and 10.20 ns of routing on
seeds 2, 3 and 4. It is the release's worst path too, so the quota did not add a path. It
lengthened this one: the directions moved outward (median x 20 and 25 for link A where the
release had 36 and 33), and the quota logic took room in the middle, so the FIFO flags of
link B now reach ARB over 34 columns (2.99 ns for one net, 2.31 ns in the release).

    Info:    routing  2.99  4.23 Net g_direction[2].direction_unit.descriptor_fifo.read_accept_LUT4_Z_A_LUT4_C_Z[1] (83,27) -> (49,37)
    Info: 2.54 ns logic, 9.96 ns routing

On seeds 2 to 4 the control clock's worst path is the flash page buffer read into MISO, as
in the release (6.10 to 6.31 ns of logic, most of it the block RAM's clock to output), the transmit
clock's the verdict lookup into the transmit queue, and the SDRAM clock's the request queue
or the engine's reservation logic, each within a unit. The receive clock of port 0 on seed 1
is the only worst path that crosses the die outside the core. Its reset synchronizer was
placed beside the host, which drives it on a lost clock (crossing row 42), and the one net
to the port's FIFO takes 5.10 ns, as in the region trial further down (5.41 ns). It meets
its clock by 20%, so it was left as it is.

    Info:    routing  5.10  5.56 Net rst_rx[0] (95,20) -> (18,41)

## Service quota, 34744f9

The first full-device runs of the service quota design: the split core with its timing fixes
(runs/ooc_core.md) and `core_service`, 169 block RAMs. `make pnr-seeds` ran on a detached
checkout of 34744f9, four seeds side by side, with the committed flow (timing-driven
placement with the floorplan, the 7,200 s limit, no allow-fail or allow-unconstrained
option). The machine carried other runs at the same time (load 8 to 11), so the run times
are longer than those of the release. The RTL is unchanged from 34744f9 up to eb8fc20,
which added this section.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.0, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| clk_core | 75 | 80.63 | 91.00 | 89.08 | 92.16 | 90.03, 86.41, 84.20, 82.64 |
| clk_tx | 125 | 127.11 | 137.55 | 134.59 | 135.72 | 140.11, 142.71, 148.37, 144.05 |
| rx_clk 0 to 3 | 125 | 147.06, 150.92, 164.72, 161.19 | 150.06, 159.44, 155.93, 148.90 | 165.37, 161.29, 169.41, 164.69 | 153.85, 165.78, 160.64, 152.21 | 143.06 to 166.72 |
| clk_sdram | 100 | 125.00 | 129.02 | 127.49 | 133.53 | 122.90 to 134.68 |
| clk_ctrl | 50 | 93.14 | 87.57 | 86.90 | 91.38 | 95.85 to 99.53 |
| hold | | none reported | none reported | none reported | none reported | none reported |
| crossings | | 0 failures | 0 failures | 0 failures | 0 failures | 0 failures |
| run time | | 2,453 s | 2,603 s | 2,980 s | 2,835 s | 923 to 986 s |

Every clock is met on all four seeds. Each seed reports 3,385 crossing paths of the netlist
on rows of the crossing list (3,338 in release 1.0; the 47 more were not broken down by
row) and all 41 routed clock-pair paths within their bounds. The design uses 44,143
TRELLIS_COMB (43,098 in release 1.0), 169 DP16KD (162) and 4 MULT18X18D. The placement
of seed 1 is runs/pnr_full_34744f9_seed1.png.

Seed 1 is the committed seed, and its transmit clock has the least margin of any clock:
127.11 MHz, 1.7% above 125. Its core clock is the lowest of the four seeds. The worst
paths of seed 1 were not read yet, and no release run has been made on this design.

Before the timing fixes were merged, the quota design of f105ec6 ran the same way and met
every clock on all four seeds as well: core 94.37, 86.53, 91.29, 91.67, transmit 142.86,
133.14, 136.78, 133.60, SDRAM 127.34 to 136.63, control 83.10 to 91.72 MHz, 43,705
TRELLIS_COMB, 169 DP16KD, run times 2,288 to 2,567 s.

## Release commit aaa7967: the parser's one-hot walk

The four seeds of the release run (runs/release.md) on a clean clone of aaa7967, whose RTL
is that of cf00322: the parser's header walk as a one-hot state with its index positions
flagged a byte ahead and a local registered receive reset (933146a, runs/ooc_parser.md).
The run is the committed flow, timing-driven placement with the floorplan, the 7,200 s
limit and no allow-fail or allow-unconstrained option, four seeds side by side:

    make release        # make pnr SEED=1 to 4, as make pnr-seeds runs them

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

Every clock is met on all four seeds, and every seed placed, legalized and routed within
the limit. Each seed reports all 41 routed clock-pair paths within their bounds of the
crossing list, and 3,338 crossing paths of the netlist each on a row of the list. The
design uses 43,098 TRELLIS_COMB, 30,252 TRELLIS_FF, 162 DP16KD, 802 TRELLIS_RAMW,
4 MULT18X18D and 124 I/O. The placement of seed 1 is runs/pnr_full_placement.png.

The receive clocks, which missed on the parser's walk state on at least one seed of each
full-device run of 409bcc0, 7f9c20a and 7a6d504, now have 14% to 33% of margin, and seed 2, which had stalled in the router on most
earlier netlists, routed in 923 s. The run times are those of a machine with four seeds
and two simulation lanes beside them and are about half those of the earlier runs below,
which shared their machine with other runs.

### Before and after

| Figure | 67dd1a6, seed 1 | aaa7967, seed 1 | aaa7967, seeds 2 to 4 |
|---|---|---|---|
| Placement | static, by wirelength | static, timing-driven, floorplan | the same |
| clk_core (75 MHz) | 45.12 MHz | 90.03 MHz | 82.64 to 86.41 MHz |
| clk_tx (125 MHz) | 104.13 MHz | 140.11 MHz | 142.71 to 148.37 MHz |
| rx_clk (125 MHz) | 107.12 to 116.59 MHz | 143.06 to 163.77 MHz | 146.33 to 166.72 MHz |
| clk_sdram (100 MHz) | 112.03 MHz | 134.68 MHz | 122.90 to 134.68 MHz |
| clk_ctrl (50 MHz) | 59.92 MHz | 97.06 MHz | 95.85 to 99.53 MHz |
| Block RAMs | 182 | 162 | 162 |
| TRELLIS_COMB | 44,519 | 43,098 | 43,098 |
| Run time | 1,193 s | 986 s | 923 to 968 s |
| Seeds routed of four | 1 | 4 | |

## Commit 7f9c20a: ARB's room flags registered

The same flow on 7f9c20a, which is 409bcc0 (below) with ARB's room flags registered (core chapter,
ARB). Seed 4 was stopped at 2,050 s with 77,564 arcs left, its router slowed by the release
run that started beside it, so it has no figures.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_core | 75 | 94.20 | 94.33 | 92.64 |
| clk_tx | 125 | 138.56 | 130.51 | 143.10 |
| rx_clk 0 to 3 | 125 | 165.86, 118.60, 137.95, 157.21 | 155.59, 136.72, 138.85, 135.69 | 119.37, 121.34, 138.48, 145.37 |
| clk_sdram | 100 | 140.21 | 142.25 | 142.39 |
| clk_ctrl | 50 | 93.83 | 92.49 | 96.66 |
| run time | | 2,111 s | 2,277 s | 2,186 s |

The core clock gained 20 MHz on every seed and now has a quarter of margin. Seed 2 meets every
clock again. The receive misses of seeds 1 and 3 are all in the parser's header walk: the next
walk state through nine LUT levels (2.33 ns of logic, 5.9 to 6.1 ns of routing in a few
tiles), and on seed 3 port 0's receive reset, whose synchronizer register sat at x 89 while
the parser was at x 33 (4.14 ns of one net into the walk state's logic).

## Commit 409bcc0: port counters added up in the host, the later core revision

Two changes went in after 25f751d. The directions no longer keep their 32-bit frame
counters: each sends a 5-bit Gray event count per counter, and the host unit adds them up
in a counter bank per port (data path chapter, runs/port_stats.md). That takes 1,536
untimed crossing nets and 4,250 flip-flops out of the design. The core is the later slot
revision (runs/ooc_core.md). `make pnr-seeds` on a clone of 409bcc0 with the committed
7,200 s limit, no allow-fail option:

    make pnr-seeds

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 75 | 74.40 | 78.42 | 73.12 | 83.28 |
| clk_tx | 125 | 137.17 | 145.52 | 148.85 | 137.46 |
| rx_clk 0 to 3 | 125 | 143.72, 138.29, 145.62, 135.04 | 129.27, 133.46, 143.80, 136.59 | 131.96, 152.95, 154.85, 138.52 | 123.44, 132.00, 130.67, 139.43 |
| clk_sdram | 100 | 136.02 | 142.33 | 133.35 | 144.61 |
| clk_ctrl | 50 | 92.01 | 87.57 | 90.06 | 82.34 |
| hold | | none reported | none reported | none reported | none reported |
| crossings | | 0 failures | 0 failures | 0 failures | 0 failures |
| run time | | 1,552 s | 1,687 s | 1,596 s | 1,627 s |

Every seed routed, in 1,060 to 1,200 s of routing at about 2 s per batch of 1,000 arcs,
where seed 2 of 25f751d had stalled. Seed 2 meets every clock. Seeds 1 and 3 miss the core
clock by 0.8% and 2.5%, seed 4 receive port 0 by 1.2%. The design has 43,048
TRELLIS_COMB, 31,230 TRELLIS_FF and 162 DP16KD; 3,338 crossing paths of the netlist are each
on a row of the crossing list, and all 41 routed clock-pair paths are within their bounds.
The placement of seed 2 is runs/pnr_full_409bcc0_seed2.png.

The core misses of seeds 1 and 3 are one path: ARB's room flag. The SDRAM request FIFO's
space comes out of a subtract and a carry-chain compare against the count of operations in
flight near the FIFO (x 104 to 116), and the flag then crosses to ARB's choice (x 55 to 59),
3.58 ns of logic and 9.86 ns of routing in 13.44 ns on seed 1. The flags are now registered
every cycle, with two places more to spare (core chapter, ARB), which leaves that path a
register-to-register path of its own. Seed 4's receive miss is local: the parser's walk
state through nine LUT levels inside a few tiles (x 28 to 32, 2.33 ns of logic and 5.77 ns
of routing).

    Info: 3.58 ns logic, 9.86 ns routing
    Info:    routing  3.59  11.31 Net admission_core.choice_desc_now_LUT4_Z_C_LUT4_Z_C[1] (104,36) -> (55,52)

## Trial: two registers on the counter events, on ad171d5

The receive counter banks were split across the die because their 256 Gray output nets a
port pulled the count registers toward the host while the event flags stayed by the
receive logic. The first change tried on ad171d5 put two registers on the eight event
inputs of each bank, so that the bank could sit anywhere on a chain of short register
hops. `make pnr-seeds` (7,200 s limit):

| Seed | Result |
|---|---|
| 1 | routed in 3,366 s; core 76.13, transmit 145.69, SDRAM 142.17, control 86.56 MHz; receive 129.27, 123.35 (missed), 123.50 (missed), 129.70 |
| 2 | stalled in the router, 170,624 arcs left after 1,346 s of routing at 147 s a batch, stopped at 2,071 s |
| 3 | routed in 2,185 s; core 83.23, transmit 150.29, SDRAM 128.32, control 81.38 MHz; receive 115.87 (port 0, missed), 127.67, 130.87, 132.49 |
| 4 | routed in 2,233 s; every clock met: core 81.55, transmit 149.23, receive 127.18 to 139.12, SDRAM 128.98, control 79.47 MHz |

On seed 3 the flags of direction 0's bank sat at x 15 and its pick, read and sum at x 84:
the pick net alone took 3.68 ns. The registers in front of the flags did not keep the bank
together, so the trial was not committed, and the counters were taken out of the
directions instead (above).

## Seed 2's stall: a congestion map

Seed 2 of ad171d5's netlist (with the trial above) was placed once more and routed with
router2 and its congestion heat map (`--router router2 --router2-heatmap`). Router2 came
down to 6,619 overused wires by iteration 15 and then rose again (7,421 at iteration 18),
so it did not converge either, and it was stopped. Of the overuse at iteration 17, 88% lay
in the box x 21 to 95, y 60 to 92: the two source table bands (block RAM rows 70 and 82)
and the core logic between them. By net, the largest shares were:

| Net | Overuse | What it is |
|---|---|---|
| select_source_words | 1,508 | registered source RAM outputs, 16 ways of 72 bits, all carried to MATCH |
| source_seed_write | 1,174 | the source hash seed write strobe and the logic it enables |
| source_write_data | 690 | write data to the 32 source block RAMs |
| source RAM outputs | 656 | |
| sel_quotient | 596 | the quotient compare operand at every source RAM |
| peer_hash | 576 | |
| m_source_words, match_source_memory, m_pick | 525, 471, 480 | the 16 words and their pick in MATCH |

## Commit 25f751d

`make pnr-seeds` was run on commit 25f751d, the first with the core on the two-cycle issue
slot, the packet buffers in two block RAMs a direction and the Gray decode in three LUT
levels: synthesis once, then seeds 1 to 4 side by side, each placed timing-driven by the
static placer with the floorplan of doc/floorplan.rst (signature and source block RAMs on
fixed sites by table half, their first register regioned beside them) and routed with
router1, two threads a seed, no allow-fail option. The runs used `PNR_TIME_LIMIT=4200`
instead of the flow's 7,200 s so that they ended within the working session. Each
summary now also carries the crossing check of the clocks chapter's list against the
netlist and the routed report.

    PNR_TIME_LIMIT=4200 make pnr-seeds

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 75 | 83.18 | (74.67) | 83.63 | 81.86 |
| clk_tx | 125 | 143.53 | (125.20) | 151.45 | 137.25 |
| rx_clk 0 to 3 | 125 | 130.09, 137.17, 129.13, 130.16 | (94.49, 99.05, 90.13, 113.34) | 116.73, 116.46, 129.02, 143.41 | 119.59, 108.07, 141.68, 138.03 |
| clk_sdram | 100 | 128.75 | (125.28) | 138.93 | 134.73 |
| clk_ctrl | 50 | 82.90 | (71.53) | 83.84 | 83.30 |
| hold | | none reported | not routed | none reported | none reported |
| crossings | | 31 pairs within bound, 0 failures | not routed | 31 pairs within bound, 0 failures | 31 pairs within bound, 0 failures |
| run time | | 2,276 s, routed | stopped at 4,200 s in the router | 2,419 s, routed | 2,675 s, routed |

Seed 1, the committed seed, meets every clock with no hold violation, and every
clock-to-clock path of the report is within the bound of its row of the crossing list
(4.68 ns at most against 8.00 ns); each of the 4,634 crossing paths of the netlist is on a
row. Seeds 3 and 4 route and meet every clock but the receive clocks of ports 0 and 1.
Seed 2 placed and legalized like the others but did not route: after 3,394 s of routing
router1 still had 148,454 overused wires and took 154 s per 1,000 arcs, and the time
limit stopped it; its figures in parentheses are the placer's estimates. The bar of every
clock on the committed seed and on one of the other three is therefore not met.

```
setup $glbnet$clk_core                                 83.18 MHz  target   75.00  PASS
setup $glbnet$clk_ctrl                                 82.90 MHz  target   50.00  PASS
setup $glbnet$clk_sdram                               128.75 MHz  target  100.00  PASS
setup $glbnet$clk_tx                                  143.53 MHz  target  125.00  PASS
setup $glbnet$phy0_rxc$TRELLIS_IO_IN                  130.09 MHz  target  125.00  PASS
setup $glbnet$phy1_rxc$TRELLIS_IO_IN                  137.17 MHz  target  125.00  PASS
setup $glbnet$phy2_rxc$TRELLIS_IO_IN                  129.13 MHz  target  125.00  PASS
setup $glbnet$phy3_rxc$TRELLIS_IO_IN                  130.16 MHz  target  125.00  PASS
hold  no violations reported
4634 crossing paths in the netlist, 41 routed clock-pair paths, 0 failures
use   DP16KD            162 / 208
use   MULT18X18D          4 / 156
use   TRELLIS_COMB    43370 / 83640
use   TRELLIS_FF      35557 / 83640
use   TRELLIS_IO        124 / 365
use   TRELLIS_RAMW      794 / 10455
```

The placement picture of seed 1 is runs/pnr_full_placement.png (core red, signature table
brown, source table pink, directions blue and green, SDRAM controller purple, host orange).

### Worst paths

On seed 1 the core's worst path runs from a DECIDE register to the scanner's stay decision
(3.21 ns logic, 8.81 ns routing, 12.02 ns against 13.33 ns). The transmit clock's worst path
is a direction's stall flag (1.92 ns logic, 5.05 ns routing), the receive clock's the
parser's walk state (1.50 and 6.24 ns), and the SDRAM clock's the refresh request (1.92 and
5.85 ns). On seeds 3 and 4 the receive clocks of ports 0 and 1 miss (116.73 and 116.46 MHz, 119.59
and 108.07 MHz), all on the receive counter bank of a left-side direction: the path from
its pick logic near the receive logic (x 14 to 21) to the counter register crosses the die
to x 85 to 94 (6.86 to 7.55 ns of routing in 8.4 to 9.3 ns). The counter banks of
directions 0 and 1 sit at a median x of 86 to 96 on seeds 1, 3 and 4, on the right half of
the die, while their directions sit on the left. Their Gray outputs cross to the host unit
(256 nets a port), and those untimed nets pull each bank toward the host. On seed 1 the
same split happened without reaching a failing path.

### Trial: the receive counter banks regioned beside their directions

To keep each receive counter bank beside its direction, a copy of `scripts/floorplan.py`
added a region per bank (the logic and flip-flops of `g_direction[d]...receive.stats`, x 1
to 40 for directions 0 and 1, x 86 to 125 for 2 and 3, 517 to 525 cells each) and the same
netlist of 25f751d was placed and routed again on seeds 1 to 4 with the same limit.

| Seed | Result |
|---|---|
| 1 | routed in 3,313 s; core 78.18, transmit 139.68, SDRAM 138.93, control 80.83 MHz met; receive 109.36, 138.08, 119.03, 110.28 MHz, three missed |
| 2 | stalled in the router (195,475 overused wires after 2,828 s of routing), stopped |
| 3, 4 | 16,872 and 26,514 overused wires after about 2,930 s of routing at 135 to 177 s per 1,000 arcs, stopped by hand at about 3,550 s |

The counter paths were gone, but on seed 1 the receive clocks then failed elsewhere: the
receive-domain reset of port 0 runs from its synchronizer at x 100 to flip-flops at x 14
(5.41 ns of one net), and the parsers of directions 2 and 3 were stretched toward the
middle of the die (3.2 to 4.0 ns single nets). Routing also converged more slowly on every
seed. The regions move the directions' problem rather than remove it, so the regions are
not in the committed floorplan. What the runs point to is that nothing holds a direction
together beside its bank: its receive reset synchronizer sits in the top-level reset unit,
and its counter bank and parser follow the nets of the host and the core. A registered
receive reset branch inside each direction and a region for each whole direction, with a
placer that honours regions from its first stage, are the next steps; neither was run.

### Trial: a receive reset register in each direction, with the counter banks regioned

A second trial added, on top of the counter-bank regions, a register inside each direction
that takes the receive reset from the reset unit and fans it out (asserted asynchronously,
released one receive cycle later). That RTL passed `bash .ci/run` on a clean clone, and the
same flow ran seeds 1 to 4 on its netlist (33,478 LUT4, 35,561 flip-flops, 162 block RAMs).
No seed finished routing: after about 2,500 to 2,800 s of routing seeds 1 to 4 still had
15,579, 23,243, 22,419 and 15,268 overused wires, at 4 to 100 s per 1,000 arcs, and were
stopped by hand just before the 4,200 s limit. The change is therefore not committed.
Both trials routed more slowly than the committed floorplan, so the counter regions are
the likelier cause; that was not separated.

### Before and after

| Figure | 67dd1a6, seed 1 | 25f751d, seed 1 |
|---|---|---|
| Placement | static, by wirelength | static, timing-driven, floorplan |
| clk_core (75 MHz) | 45.12 MHz | 83.18 MHz |
| clk_tx (125 MHz) | 104.13 MHz | 143.53 MHz |
| rx_clk (125 MHz) | 107.12 to 116.59 MHz | 129.13 to 137.17 MHz |
| clk_sdram (100 MHz) | 112.03 MHz | 128.75 MHz |
| clk_ctrl (50 MHz) | 59.92 MHz | 82.90 MHz |
| Block RAMs | 182 | 162 |
| TRELLIS_COMB | 44,519 | 43,370 |
| Run time | 1,193 s | 2,276 s |
| Seeds routed of four | 1 | 3 (seed 2 stopped in the router) |

A trial before the Gray decode change (a core snapshot of the same work, no floorplan)
routed seed 1 in 1,787 s with the core at 77.51 MHz and missed the transmit clock at
121.61 MHz and receive port 0 at 119.77 MHz, both on the twelve-LUT Gray-to-binary chain
behind the pointer synchronizers; that chain is now three LUT levels (rtl/common/gray_decode.sv).

### Not checked

The netlist of the commits after 25f751d (the Icarus rewrite of the core in 04e930f, 47 more
LUT4 with the same registers) was not placed and routed. Pad timing rests on the budgets
chapter. Global-network skew is not modelled (README known issue 5).

## Commit 67dd1a6

`make pnr-seeds` was run on a clean clone of commit 67dd1a6: synthesis once, then seeds 1
to 4 side by side, each placed by wirelength with the static placer and routed with
router1 on the LFE5U-85F, speed grade 7, CABGA554, with the pin plan of constraints/cac.lpf
and no allow-fail option. Seed 1, the committed seed, routed in 1,193 s from the start of
nextpnr (794 s of routing). Every cross-clock path is within its bound and no hold
violation was reported, but four of the five clock groups miss their targets, so
`make pnr` fails as it should.

    make pnr-seeds BUILD=build        # pnr-1 is `make pnr`

| Clock | Target (MHz) | Seed 1 (MHz) | Result |
|---|---|---|---|
| clk_core | 75 | 45.12 | missed |
| clk_tx | 125 | 104.13 | missed |
| rx_clk 0 to 3 | 125 | 109.75, 116.59, 111.11, 107.12 | missed |
| clk_sdram | 100 | 112.03 | met |
| clk_ctrl | 50 | 59.92 | met |

Hold: no line in the log. As runs/hold_probe.md shows, nextpnr cannot report a hold
violation inside a clock on the global network, and all nine clock nets are on globals,
so this says nothing about hold margin.

Crossings: 31 clock-to-clock paths, the longest 5.46 ns (clk_core to the receive clock
of port 2) against the 8.00 ns bound of the shorter period.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 44,519 | 83,640 |
| TRELLIS_FF | 28,716 | 83,640 |
| TRELLIS_RAMW (distributed RAM) | 766 | 10,455 |
| DP16KD block RAMs | 182 | 208 |
| MULT18X18D | 6 | 156 |
| I/O | 124 | 365 |
| EHXPLLL | 2 | 4 |
| DCCA | 10 | 56 |

![placement](pnr_full_placement.png)

The placement (pnr_full_placement.png, drawn by scripts/placement_png.py from the cell
list written before routing): the core (red) fills the lower two thirds, the four
directions (blues and greens) the top between their banks, the host (orange) the middle
and a patch near the SDRAM controller (purple) at the lower right. Colours: direction 0
#1f77b4, direction 1 #aec7e8, direction 2 #2ca02c, direction 3 #98df8a, core #d62728,
SDRAM controller #9467bd, host #ff7f0e, other #7f7f7f.

### Causes

Placement by wirelength alone is what lets the design route (runs/pnr_congestion.md),
and it leaves every critical path to chance. Each worst path is mostly routing:

| Clock | Worst path | Logic | Routing |
|---|---|---|---|
| clk_core | core reset into a descriptor FIFO's read enable (top of the die), ARB's choice, the host request FIFO and the response fields (bottom) | 1.92 ns | 20.25 ns |
| clk_tx | packet buffer block RAM output (5.05 ns clock to output, no output register) into the transmit capture register | 5.05 ns | 4.56 ns |
| rx_clk 3 | receive statistics counter in distributed RAM, read and incremented back, its address register 52 columns away | 2.05 ns | 7.29 ns |
| clk_sdram | met, 1.92 ns logic and 7.01 ns routing | | |

    Info:    routing  3.91  4.37 Net rst_core (70,45) -> (111,14)
    Info:    routing  4.46  10.68 Net admission_core.take_desc_LUT4_Z_B[1] (90,15) -> (68,63)
    Info: 1.92 ns logic, 20.25 ns routing

The core path has nine LUT levels. With its cells together it would fit the period,
but the core also misses 100 MHz alone (runs/ooc_core.md), which is why timing-driven
placement clustered it until the router could not finish. The fixes belong in the
design: take the reset out of the FIFO read and write enables (the flags are already
held by their asynchronous resets), register the packet buffer's block RAM output, keep
each statistics counter next to its address register, and give the core the stage after
its block RAMs. Then timing-driven placement can be tried again.

### Other seeds

None of the other seeds gave a result. Seed 2 placed and then stalled in the router: 40,433
arcs were left after 1,334 s of routing, the last batch of 1,000 arcs having taken 918 s.
On seeds 3 and 4 the static placer never legalized the block RAMs. After more than 8,500
iterations the block RAM overlap stood at 17.6% on both, while seed 1 reached zero
overlap within 576 iterations. With 182 of the 208 DP16KD sites used, the placer has
little room to move them. All three runs were stopped after about 45 minutes.

    Info: overlap: COMB=1.2%, FF=0.1%, RAM=17.6%, MUL=0.0%

### The netlist after the FIFO change

Commit b027103 took the reset out of the FIFO enables and flags, which changes the
netlist a little (same cell counts within a few dozen). `make pnr` on a clean clone of
9efd689, whose RTL that is, did not get past placement: the static placer left 32 block
RAMs overlapping (17.6%) after 5,700 iterations on seed 1. The same happened on seeds 2
and 3 with wirelength placement. Placed by the heap placer instead, seed 1 stalled in
the router (batches of 49 s after 138 s). Timing-driven placement legalized on seeds 1
and 2. Seed 2 then routed slowly with router1 (126,920 arcs left after 3,154 s), and
seed 1 with router2 on four threads was at 6,569 overused wires after 14 iterations.
The netlist of 1ad3b4f (the direction's timing changes on top) fared the same. `make pnr`
on a clean clone left the block RAMs at 17.6% overlap after 1,695 iterations and was
stopped. Timing-driven placement legalized on seeds 1 and 2 again, but router2 on seed 1
(three threads) came down to 2,182 overused wires at iteration 19 and rose to 2,797 by
iteration 30, and router1 on seed 2 still had 132,872 arcs left after 2,548 s of routing. Both were stopped.

To see whether the extra block RAMs of the peer tables cause the failed legalization, we
built the netlist of 1ad3b4f with the peer hash back as the AND-XOR network (174 block
RAMs). Placed by wirelength, seed 1 stuck at 18.4% block RAM overlap as well, while seed 2
legalized and routed in 2,530 s (core 48.53 MHz, transmit 101.61, receive 111.40 to
133.39, SDRAM 116.71, control 60.02, no hold line, longest crossing 6.27 ns). That
variant was built for this test only and is not committed. The failure is therefore a matter of the
seed and not only of the 182 block RAMs.

So at this size the committed flow is a lottery on any change of the netlist: the
wirelength placement often fails to legalize the block RAMs, and the timing-driven
placement congests the router. `scripts/pnr_full.sh` now stops a run after two hours,
so a placement that never converges fails instead of hanging.

    Info: overlap: COMB=1.3%, FF=0.2%, RAM=17.6%, MUL=0.0%

### Not checked

The I/O timing of the RGMII and SDRAM pins against the routed design (nextpnr treats the
pins as unclocked, and gives the global clocks no insertion delay). The design was not
packed into a bitstream from this run and nothing was loaded into a device.
