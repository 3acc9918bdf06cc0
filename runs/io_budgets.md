# Pin paths of the routed design, for the interface budgets

## Release 1.3, 55c299e

The budgets chapter now reads its routed figures from seed 1 of the release run of 55c299e,
whose four seeds met release 1.2's bars (runs/pnr_full.md). The pin paths come from the
reload that `make hold-margin` made of each routed seed (runs/hold_margin.md), and row 46
from `make crossings` on the same seed (runs/crossings.md). `scripts/io_budgets.py` reads
both and works out every budget with the chapter's formulas, rounding each figure to 10 ps
and a margin at an exact half down, as these records did by hand before. `make
io-budgets-test` feeds it the 75d80b6 seed 1 figures stated in the section below and gets
back every budget of that seed, and it fails on a missing pin path, a missing row 46 line,
an unreadable report entry and a MISO path long enough to break the flash read setup.

    make hold-margin SEED=1      # and SEED=2, 3, 4
    make io-budgets SEED=1       # and SEED=2, 3, 4

For seeds 2 to 4 both ran from the main checkout with `BUILD=` set to the release's build
folder, beside the release. The I/O cells are those of the release on all four seeds (read
from each `routed.json`): 101 in mode IDDRX1_ODDRX1, the 20 RGMII receive cells with
`DELAY.DEL_VALUE` 81 and the other 81 with 0, and the receive clocks enter through LDCC2,
LDCC3, RDCC0 and RDCC1.

| Pin path (ns) | 75d80b6 seed 1 | 55c299e seed 1 | 55c299e seeds 2 to 4 |
|---|---|---|---|
| `flash_sck` register to the USRMCLK input | 8.42 to 8.50 | 8.25 to 8.33 | 7.74 to 8.80 |
| flash MOSI register to pad | 8.45 to 8.53 | 8.08 to 8.16 | 7.93 to 8.48 |
| flash CS_N register to pad | 8.18 to 8.26 | 7.98 to 8.06 | 7.79 to 7.90 |
| flash MISO pad to its first registers | 7.70 to 7.90 | 7.76 to 7.99 | 6.89 to 8.08 |
| flash MISO pad to any register (row 46) | 11.30 | 12.24 | 11.54 to 12.59 |
| MDC register to pad, both links | 2.47 to 6.72 | 2.59 to 6.25 | 2.65 to 6.20 |
| MDIO data and enable registers to pad, both links | 2.71 to 7.34 | 2.67 to 6.90 | 2.43 to 6.63 |
| MDIO pad to synchronizer, both links | 2.84 to 5.83 | 2.64 to 6.37 | 2.28 to 6.64 |
| SPI SCK, MOSI, CS_N pad to synchronizer | 4.11, 4.33, 2.53 | 4.61, 4.59, 3.03 | SCK 3.53 to 4.83, MOSI 4.25 to 5.37, CS_N 2.82 to 3.36 |
| SPI MISO register to pad | 6.82 to 6.90 | 6.05 to 6.13 | 6.30 to 7.02 |
| SPI CS_N pad to MISO tristate | 3.13 to 5.35 | 3.00 to 5.09 | 2.67 to 4.84 |
| SDRAM DQ output enable register to the 32 tristate inputs | 2.12 to 3.53 | 2.01 to 4.19 | 2.01 to 4.02 |

| Budget (ns) | 75d80b6 seed 1 | 55c299e seed 1 | 55c299e, lowest of seeds 2 to 4 |
|---|---|---|---|
| SDRAM write data, pads driving before the first beat | 6.45 | 5.79 | 5.96 (seed 2) |
| SDRAM idle bus between read and write data | 8.48 | 8.37 | 8.37 (seed 4) |
| Flash read setup, hold | 5.14, 21.81 | 4.37, 21.70 | **3.66** (seed 3), 20.40 (seed 2) |
| Flash write setup, hold | 18.46, 12.85 | 18.66, 12.65 | 18.29 (seed 2), 12.28 (seed 3) |
| Flash CS_N setup, hold | 58.73, 12.58 | 58.76, 12.55 | 58.41 (seed 2), 11.91 (seed 3) |
| MDIO write setup, hold | 165.13, 205.99 | 165.69, 206.42 | 166.11 (seed 4), 206.23 (seed 3) |
| MDIO read setup, hold | 43.67, 48.74 | 43.60, 48.66 | 43.75 (seed 2), 48.36 (seed 3) |
| SPI MOSI hold against the interface chapter | 5.12 | **4.88** | 4.93 (seed 3) |
| SPI MISO against 40 to 90 ns | 13.79, 15.50 | 13.52, 15.77 | 12.69 (seed 2), 14.66 (seed 3) |

Every budget is met on all four seeds. The smallest margins are the flash read setup (3.66
ns on seed 3, 4.37 ns on seed 1), the SPI MOSI hold (4.88 ns on seed 1) and the SDRAM write
data (5.79 ns on seed 1), against 4.68, 5.12 and 5.90 ns on 75d80b6. The flash read setup
of seed 3 is 40 ns less the clock path into USRMCLK (8.80 ns), the MISO path to its deepest
register (12.48 ns) and the assumed figures. On seed 1 the deepest MISO path, 12.24 ns, is
one route of 8.63 ns from the pad at x 11, y 95 to a LUT at x 113, y 43 and on to a register
at x 103, y 43, and the `flash_sck` register sits at x 105, y 43: the flash controller is
still placed with the host, right of the middle, while its pins are at the bottom left, so
this margin moves with the placement as on every earlier release. The SPI MOSI hold lost
0.24 ns on seed 1 because the SCK path grew against the MOSI path (4.61 against 4.59 ns,
where 75d80b6 had 4.11 against 4.33 ns). The SDRAM write data margin of seed 1 comes from
one enable path of 4.19 ns. The other budgets moved by 0.56 ns or less. The RGMII and SDRAM
command and read budgets use no routed path delay and do not change. Clock insertion and
skew of the global network, the tap delay and the path from USRMCLK to the CCLK pin remain
assumed, and no figure was measured on a board.

## Each side's own clear of the kept counts, ec2091e

The pin paths of the four routed seeds of the release run of ec2091e, from the reloads of
`make hold-margin` (runs/hold_margin.md), read with `scripts/pin_paths.py`. Those seeds
missed release 1.2's bars on the transmit clock (runs/pnr_full.md). The budgets chapter's
margins were not worked out again from these figures, so its table stays that of 75d80b6
seed 1; the paths that matter most are set beside it here. The flash clock's path into
USRMCLK is not among the pin paths that the script lists and was not read for this run.

| Pin path (ns, earliest to latest) | 75d80b6 seed 1 | ec2091e seed 1 | ec2091e seeds 2 to 4 |
|---|---|---|---|
| flash MOSI register to pad | 8.45 to 8.53 | 8.37 to 8.45 | 7.84 to 8.55 |
| flash CS_N register to pad | 8.18 to 8.26 | 8.45 to 8.53 | 7.95 to 8.54 |
| flash MISO pad to its first registers | 7.70 to 7.90 | 6.89 to 7.21 | 7.07 to 7.98 |
| MDC register to pad, link A | 6.64 to 6.72 | 5.58 to 5.66 | 5.24 to 5.48 |
| SDRAM data enable | not listed here | 2.21 to 3.98 | 2.06 to 3.96 |

Flash CS_N leaves 0.27 ns later than on 75d80b6 seed 1 and within the range of its seeds
2 to 4 (7.94 to 8.55 ns). Every other listed path is shorter than or within the range that
met its budget on 75d80b6, but the budgets themselves are not recomputed for ec2091e.

### Budgets of ec2091e, worked out afterwards

The budgets of ec2091e were not worked out for the record above. They were worked out
later with `scripts/io_budgets.py` from the same four reloads, with the flash clock's path
into USRMCLK (8.56 to 8.64 ns on seed 1, 8.43 to 8.81 ns on seeds 2 to 4) and row 46 of
the crossing check run against the crossing list as it stands at ec2091e, whose row 50 is
gone from later lists. Row 46 gives 11.25, 11.35, 12.19 and 11.69 ns on seeds 1 to 4, the
figures of each seed's `summary.txt`, and the check passes on every seed (3,386 paths, 0
failures).

    git show ec2091e:doc/spec_clocks.rst > spec_clocks_ec2091e.rst
    python3 scripts/check_crossings.py --list spec_clocks_ec2091e.rst --netlist <build folder>/synth/cac_top.json \
      --report <build folder>/pnr/seed1/report.json > crossings_seed1.txt      # and seeds 2, 3, 4
    python3 scripts/io_budgets.py <build folder>/hold_margin/seed1/detailed_report.json --crossings crossings_seed1.txt

| Budget | 75d80b6 seed 1 | ec2091e seed 1 | ec2091e, lowest of seeds 2 to 4 |
|---|---|---|---|
| SDRAM write data, pads driving before the first beat | 6.45 ns | 6.00 ns | 6.02 ns (seed 2) |
| SDRAM idle bus between read and write data | 8.48 ns | 8.57 ns | 8.42 ns (seed 2) |
| Flash read setup, hold | 5.14, 21.81 ns | 5.05, 21.14 ns | 4.21 (seed 3), 21.22 ns (seed 3) |
| Flash write setup, hold | 18.46, 12.85 ns | 18.68, 12.63 ns | 18.49 (seed 2), 12.20 ns (seed 3) |
| Flash CS_N setup, hold | 58.73, 12.58 ns | 58.60, 12.71 ns | 58.48 (seed 2), 12.04 ns (seed 4) |
| MDIO write setup, hold | 165.13, 205.99 ns | 166.36, 206.83 ns | 166.49 (seed 3), 207.06 ns (seed 2) |
| MDIO read setup, hold | 43.67, 48.74 ns | 45.02, 49.34 ns | 45.01 (seed 3), 48.41 ns (seed 3) |
| SPI MOSI hold against the interface chapter | 5.12 ns | 4.99 ns | 4.74 ns (seed 3) |
| SPI MISO against 40 to 90 ns | 13.79, 15.50 ns | 13.35, 15.94 ns | 13.30 (seed 3), 15.36 ns (seed 4) |

Every budget is met on all four seeds of ec2091e. The smallest is the flash read setup of
seed 3, 4.21 ns, whose MISO path to any register is the longest of the run (12.19 ns).

## Release 1.3, 75d80b6

The budgets chapter now reads its routed figures from seed 1 of `make pnr-seeds` on 75d80b6,
the netlist of release 1.3, whose four seeds all met release 1.2's bars. The pin paths come
from the reload that `make hold-margin` made of each routed seed, which equals the run's own
analysis on every clock of all four seeds (runs/hold_margin.md), and `scripts/pin_paths.py`
reads them from that report:

    make hold-margin SEED=1      # then SEED=2, 3, 4
    python3 scripts/pin_paths.py <build folder>/hold_margin/seed1/detailed_report.json

As before, the flash clock's path into USRMCLK is the `flash_clock` endpoint of the same
report. The flash MISO path to any register is row 46 of the crossing check, from
`make crossings SEED=1` on seed 1 and from each seed's `summary.txt` on seeds 2 to 4
(runs/crossings.md). The budgets were worked out with the chapter's formulas from these
figures rounded to 10 ps, as on ce3c72b. Four margins came out at an exact half (the flash
read setup, 5.145, 4.685, 4.775 and 4.855 ns on seeds 1 to 4), and each was rounded down.
Done the same way on the reloads of ce3c72b's four seeds, the figures give back every
ce3c72b budget of the table below.

| Pin path | ce3c72b seed 1 | ce3c72b seeds 2 to 4 | 75d80b6 seed 1 | 75d80b6 seeds 2 to 4 |
|---|---|---|---|---|
| `flash_sck` register to the USRMCLK input | 9.15 to 9.24 ns | 8.62 to 9.18 ns | 8.42 to 8.50 ns | 7.83 to 8.48 ns |
| flash MOSI register to pad | 8.54 to 8.62 ns | 7.76 to 8.58 ns | 8.45 to 8.53 ns | 7.86 to 8.41 ns |
| flash CS_N register to pad | 8.33 to 8.41 ns | 7.87 to 8.23 ns | 8.18 to 8.26 ns | 7.94 to 8.55 ns |
| flash MISO pad to its first registers | 8.59 to 8.89 ns | 6.96 to 7.85 ns | 7.70 to 7.90 ns | 6.97 to 8.31 ns |
| flash MISO pad to any register (row 46) | 13.29 ns | 11.67 to 12.10 ns | 11.30 ns | 11.69 to 12.18 ns |
| MDC register to pad, link A, link B | 5.97 to 6.05, 2.52 to 2.60 ns | 5.37 to 5.60, 2.47 to 2.60 ns | 6.64 to 6.72, 2.47 to 2.55 ns | 5.29 to 5.44, 2.67 to 2.78 ns |
| MDIO data and enable registers to pad, link A, link B | 5.78 to 6.06, 2.48 to 3.36 ns | 5.19 to 6.69, 2.65 to 3.57 ns | 6.45 to 7.34, 2.71 to 3.76 ns | 4.92 to 6.31, 2.54 to 3.79 ns |
| MDIO pad to synchronizer, link A, link B | 5.85, 2.54 ns | 5.57 to 6.40, 2.15 to 3.37 ns | 5.83, 2.84 ns | 5.56 to 6.07, 2.40 to 2.62 ns |
| SPI SCK, MOSI, CS_N pad to synchronizer | 4.61, 5.02, 2.79 ns | SCK 3.82 to 4.80, MOSI 4.33 to 5.05, CS_N 2.19 to 3.31 ns | 4.11, 4.33, 2.53 ns | SCK 3.73 to 4.04, MOSI 4.32 to 5.08, CS_N 2.29 to 2.94 ns |
| SPI MISO register to pad | 6.79 to 6.87 ns | 5.89 to 6.77 ns | 6.82 to 6.90 ns | 5.56 to 7.26 ns |
| SPI CS_N pad to MISO tristate | 4.33 to 7.28 ns | 3.58 to 6.50 ns | 3.13 to 5.35 ns | 3.24 to 5.52 ns |
| SDRAM DQ output enable register to the 32 tristate inputs | 1.90 to 3.85 ns | 1.93 to 4.69 ns | 2.12 to 3.53 ns | 1.88 to 4.08 ns |
| PHY reset outputs, ports 0 to 3 | 3.31 to 4.29 ns | 2.75 to 5.53 ns | 3.06 to 4.78 ns | 2.00 to 5.74 ns |

The I/O cells are those of the release on all four seeds (read from each `routed.json`):
101 in mode IDDRX1_ODDRX1, the 20 RGMII receive cells with `DELAY.DEL_VALUE` 81 and the
other 81 with 0, and the receive clocks enter through LDCC2, LDCC3, RDCC0 and RDCC1
(seed 1).

| Budget | ce3c72b seed 1 | ce3c72b, lowest of seeds 2 to 4 | 75d80b6 seed 1 | 75d80b6, lowest of seeds 2 to 4 |
|---|---|---|---|---|
| SDRAM write data, pads driving before the first beat | 6.13 ns | 5.29 ns (seed 3) | 6.45 ns | **5.90 ns** (seed 3) |
| SDRAM idle bus between read and write data | 8.26 ns | 8.29 ns (seed 3) | 8.48 ns | 8.24 ns (seed 2) |
| Flash read setup, hold | 2.41, 23.43 ns | 3.66 (seed 2), 21.27 ns | 5.14, 21.81 ns | **4.68** (seed 2), 20.84 ns (seed 4) |
| Flash write setup, hold | 19.10, 12.20 ns | 18.86, 11.48 ns | 18.46, 12.85 ns | 18.12 (seed 4), 12.29 ns (seed 2) |
| MDIO write setup, hold | 166.46, 206.43 ns | 165.83, 207.05 ns | 165.13, 205.99 ns | 166.39 (seed 2), 207.10 ns (seed 4) |
| MDIO read setup, hold | 44.32, 48.49 ns | 44.23, 48.10 ns | 43.67, 48.74 ns | 44.71 (seed 4), 48.50 ns (seed 3) |
| SPI MOSI hold against the interface chapter | 5.31 ns | 4.68 ns (seed 2) | **5.12 ns** | 5.18 ns (seed 3) |
| SPI MISO against 40 to 90 ns | 14.26, 15.03 ns | 13.06, 14.94 ns | 13.79, 15.50 ns | 12.46 (seed 3), 15.23 ns (seed 4) |

Every budget is met on all four seeds. The smallest routed margins are the flash read setup
(4.68 ns on seed 2, 5.14 ns on seed 1), the SPI MOSI hold (5.12 ns on seed 1) and the SDRAM
write data (5.90 ns on seed 3), against 2.41, 4.68 and 5.29 ns on ce3c72b.

The flash read setup of seed 1 is back from 2.41 to 5.14 ns. Its MISO path to the deepest
register is 11.30 ns, one route of 7.87 ns from the pad at x 11, y 95 to a register at
x 106, y 50, where ce3c72b had 13.29 ns with a route of 9.30 ns to x 105, y 42. The clock
path into USRMCLK is 8.50 ns instead of 9.24 ns, with the `flash_sck` register at x 110,
y 49 (x 113, y 41 on ce3c72b). The flash controller is still placed with the host, right of
the middle, while its pins are at the bottom left, so the margin depends on placement as
before. The SPI MOSI hold of seed 1 went from 5.31 to 5.12 ns. Both SCK and MOSI paths
shrank (4.61 to 4.11 ns and 5.02 to 4.33 ns), the MOSI path by 0.19 ns more, with the SCK
synchronizer at x 100, y 30 and the MOSI synchronizer at x 96, y 39, while the pins stay at
x 54 to 56 on the top edge. Seed 2, which left 4.68 ns on ce3c72b, now leaves 6.02 ns. The
flash read hold of seed 1 fell by 1.62 ns with the shorter clock and MISO paths, and the
other budgets moved by less than 1.4 ns and keep 8 ns or more. The RGMII and SDRAM command
and read budgets use no routed path delay and do not change. Clock insertion and skew of the
global network, the tap delay and the path from USRMCLK to the CCLK pin remain assumed, and
no figure was measured on a board.

The budgets chapter now names 75d80b6 seed 1 for its pin paths and the budgets worked out
from them. Its sentence on the receive delay setting still names the routed design of
ce3c72b, which is not a pin path, and 75d80b6 carries the same setting on all four seeds
(above).

## Closure headroom change, ce3c72b

The budgets chapter now reads its routed figures from seed 1 of `make pnr-seeds` on ce3c72b,
the closure headroom change, whose four seeds all met release 1.2's bars. The pin paths come
from the reload that `make hold-margin` made of each routed seed, which equals the run's own
analysis on every clock of all four seeds (runs/hold_margin.md), and `scripts/pin_paths.py`
reads them from that report, in a checkout of ce3c72b:

    make hold-margin SEED=1 BUILD=<build folder of ce3c72b>      # and SEED=2, 3, 4
    python3 scripts/pin_paths.py <build folder>/hold_margin/seed1/detailed_report.json

As before, the flash clock's path into USRMCLK is the `flash_clock` endpoint of the same
report, and the flash MISO path to any register is row 46 of `make crossings` on each seed
(runs/crossings.md). The budgets were worked out with the chapter's formulas from these
figures rounded to 10 ps. Done the same way on the reload of seed 1 of the release run of
c503569 (the placement of 07a33cf's seed 1), they give back every release 1.1 budget of
seed 1 in the table below.

| Pin path | 07a33cf seed 1 | 07a33cf seeds 2 to 4 | ce3c72b seed 1 | ce3c72b seeds 2 to 4 |
|---|---|---|---|---|
| `flash_sck` register to the USRMCLK input | 8.51 to 8.59 ns | 7.69 to 8.42 ns | 9.15 to 9.24 ns | 8.62 to 9.18 ns |
| flash MOSI register to pad | 7.67 to 7.75 ns | 8.12 to 8.32 ns | 8.54 to 8.62 ns | 7.76 to 8.58 ns |
| flash CS_N register to pad | 8.22 to 8.30 ns | 8.10 to 8.29 ns | 8.33 to 8.41 ns | 7.87 to 8.23 ns |
| flash MISO pad to its first registers | 6.94 to 7.38 ns | 6.92 to 8.13 ns | 8.59 to 8.89 ns | 6.96 to 7.85 ns |
| flash MISO pad to any register (row 46) | 12.41 ns | 11.70 to 13.50 ns | 13.29 ns | 11.67 to 12.10 ns |
| MDC register to pad, link A, link B | 7.26 to 7.34, 2.49 to 2.57 ns | 6.01 to 6.51, 2.59 to 3.04 ns | 5.97 to 6.05, 2.52 to 2.60 ns | 5.37 to 5.60, 2.47 to 2.60 ns |
| MDIO data and enable registers to pad, link A, link B | 6.97 to 7.97, 2.49 to 3.28 ns | 6.18 to 7.57, 2.47 to 3.94 ns | 5.78 to 6.06, 2.48 to 3.36 ns | 5.19 to 6.69, 2.65 to 3.57 ns |
| MDIO pad to synchronizer, link A, link B | 6.41, 3.39 ns | 5.91 to 6.33, 2.53 to 2.86 ns | 5.85, 2.54 ns | 5.57 to 6.40, 2.15 to 3.37 ns |
| SPI SCK, MOSI, CS_N pad to synchronizer | 2.52, 4.55, 2.81 ns | SCK 2.43 to 3.05, MOSI 3.28 to 3.40 ns | 4.61, 5.02, 2.79 ns | SCK 3.82 to 4.80, MOSI 4.33 to 5.05, CS_N 2.19 to 3.31 ns |
| SPI MISO register to pad | 6.19 to 6.28 ns | 6.36 to 7.18 ns | 6.79 to 6.87 ns | 5.89 to 6.77 ns |
| SPI CS_N pad to MISO tristate | 2.54 to 4.09 ns | 2.89 to 4.83 ns | 4.33 to 7.28 ns | 3.58 to 6.50 ns |
| SDRAM DQ output enable register to the 32 tristate inputs | 1.65 to 3.60 ns | 1.97 to 4.11 ns | 1.90 to 3.85 ns | 1.93 to 4.69 ns |
| PHY reset outputs, ports 0 to 3 | 3.85 to 4.10 ns | 2.39 to 5.50 ns | 3.31 to 4.29 ns | 2.75 to 5.53 ns |

The I/O cells are those of the release on all four seeds (read from each `routed.json`):
101 in mode IDDRX1_ODDRX1, the 20 RGMII receive cells with `DELAY.DEL_VALUE` 81 and the
other 81 with 0, and the receive clocks still enter on their PCLK pins straight into LDCC2,
LDCC3, RDCC0 and RDCC1 (seed 1).

| Budget | 07a33cf seed 1 | 07a33cf, lowest of seeds 2 to 4 | ce3c72b seed 1 | ce3c72b, lowest of seeds 2 to 4 |
|---|---|---|---|---|
| SDRAM write data, pads driving before the first beat | 6.38 ns | 5.88 ns | 6.13 ns | 5.29 ns (seed 3) |
| SDRAM idle bus between read and write data | 8.01 ns | 8.33 ns | 8.26 ns | 8.29 ns (seed 3) |
| Flash read setup, hold | 3.95, 21.14 ns | 3.67, 20.81 ns | **2.41**, 23.43 ns | 3.66 (seed 2), 21.27 ns |
| Flash write setup, hold | 19.33, 11.98 ns | 18.05, 12.63 ns | 19.10, 12.20 ns | 18.86, 11.48 ns |
| MDIO write setup, hold | 164.52, 205.15 ns | 165.02, 205.96 ns | 166.46, 206.43 ns | 165.83, 207.05 ns |
| MDIO read setup, hold | 42.47, 49.31 ns | 43.62, 48.64 ns | 44.32, 48.49 ns | 44.23, 48.10 ns |
| SPI MOSI hold against the interface chapter | 6.93 ns | 5.13 ns | 5.31 ns | **4.68 ns** (seed 2) |
| SPI MISO against 40 to 90 ns | 11.57, 17.71 ns | 11.64, 16.54 ns | 14.26, 15.03 ns | 13.06, 14.94 ns |

Every budget is still met on all four seeds. Two margins shrank by more than a nanosecond.
The flash read setup of seed 1 fell from 3.95 to 2.41 ns: the MISO path to its deepest
register grew by 0.88 ns (one route of 9.30 ns from the pad at x 11, y 95 to x 113, y 41)
and the clock path into USRMCLK by 0.65 ns. The `flash_sck` register now sits at x 113, y 41
(x 108, y 47 in release 1.1), still with the host right of the middle while the flash pins
are at the bottom left. The SPI MOSI hold fell from 6.93 to 5.31 ns on seed 1 and to 4.68 ns
on seed 2, because the SCK synchronizer moved from x 59, y 32 to x 98, y 40, beside the MOSI
synchronizer (x 102, y 41), while the pins stay at x 54 to 56 on the top edge. The SCK path
grew by 2.09 ns and the MOSI path by 0.47 ns.
The SDRAM write data margin of seed 3 (5.29 ns) comes from one enable path of 4.69 ns. The
other budgets moved by less than 2.7 ns and keep 5 ns or more, and the RGMII and
SDRAM command and read budgets, which use no routed path delay, do not change. Clock
insertion and skew of the global network, the tap delay and the path from USRMCLK to the
CCLK pin remain assumed, and no figure was measured on a board.

## Release 1.1, 07a33cf

The budgets chapter now reads its routed figures from seed 1 of the full-device run of
07a33cf (runs/pnr_full.md). `make hold-margin` loads each routed seed of that run into
nextpnr again with `--detailed-timing-report`, routing no arc anew, and
`scripts/pin_paths.py` reads the pin paths from that report:

    make hold-margin BUILD=build SEED=1      # and SEED=2, 3, 4
    python3 scripts/pin_paths.py build/hold_margin/seed1/detailed_report.json

The flash clock's path into USRMCLK is read from the same report, and the longest flash
MISO path to any register from the crossing check (row 46, runs/crossings.md). The detailed
report is that of `make hold-margin`'s reload of the routed design, which equals the run's
own analysis on every clock of all four seeds (runs/hold_margin.md).

| Pin path | aaa7967 seed 1 | 07a33cf seed 1 | 07a33cf seeds 2 to 4 |
|---|---|---|---|
| `flash_sck` register to the USRMCLK input | 7.92 to 8.00 ns | 8.51 to 8.59 ns | 7.69 to 8.42 ns |
| flash MOSI register to pad | 8.04 to 8.12 ns | 7.67 to 7.75 ns | 8.12 to 8.32 ns |
| flash CS_N register to pad | 8.33 to 8.42 ns | 8.22 to 8.30 ns | 8.10 to 8.29 ns |
| flash MISO pad to its first registers | 6.80 to 7.11 ns | 6.94 to 7.38 ns | 6.92 to 8.13 ns |
| flash MISO pad to any register (row 46) | 11.66 ns | 12.41 ns | 11.70 to 13.50 ns |
| MDC register to pad, link A, link B | 5.58 to 5.66, 2.97 to 3.05 ns | 7.26 to 7.34, 2.49 to 2.57 ns | 6.01 to 6.51, 2.59 to 3.04 ns |
| MDIO data and enable registers to pad, link A, link B | 5.91 to 6.48, 2.72 to 4.04 ns | 6.97 to 7.97, 2.49 to 3.28 ns | 6.18 to 7.57, 2.47 to 3.94 ns |
| MDIO pad to synchronizer, link A, link B | 5.92, 2.96 ns | 6.41, 3.39 ns | 5.91 to 6.33, 2.53 to 2.86 ns |
| SPI SCK, MOSI, CS_N pad to synchronizer | 3.49, 4.72, 3.06 ns | 2.52, 4.55, 2.81 ns | SCK 2.43 to 3.05, MOSI 3.28 to 3.40 ns |
| SPI MISO register to pad | 6.31 to 6.39 ns | 6.19 to 6.28 ns | 6.36 to 7.18 ns |
| SPI CS_N pad to MISO tristate | 3.12 to 5.23 ns | 2.54 to 4.09 ns | 2.89 to 4.83 ns |
| SDRAM DQ output enable register to the 32 tristate inputs | 2.18 to 4.14 ns | 1.65 to 3.60 ns | 1.97 to 4.11 ns |
| PHY reset outputs, ports 0 to 3 | 3.53 to 4.38 ns | 3.85 to 4.10 ns | 2.39 to 5.50 ns |

The routed design of 07a33cf has the I/O cells of the release: 101 in mode IDDRX1_ODDRX1,
the 20 RGMII receive cells with `DELAY.DEL_VALUE` 81 and the other 81 with 0.

| Budget | aaa7967 seed 1 | 07a33cf seed 1 | 07a33cf, lowest of seeds 2 to 4 |
|---|---|---|---|
| SDRAM write data, pads driving before the first beat | 5.84 ns | 6.38 ns | 5.88 ns |
| SDRAM idle bus between read and write data | 8.54 ns | 8.01 ns | 8.33 ns |
| Flash read setup, hold | 5.29, 20.41 ns | 3.95, 21.14 ns | 3.67, 20.81 ns |
| Flash write setup, hold | 18.37, 12.94 ns | 19.33, 11.98 ns | 18.05, 12.63 ns |
| MDIO write setup, hold | 166.49, 207.06 ns | 164.52, 205.15 ns | 165.02, 205.96 ns |
| MDIO read setup, hold | 44.64, 49.36 ns | 42.47, 49.31 ns | 43.62, 48.64 ns |
| SPI MOSI hold against the interface chapter | 6.14 ns | 6.93 ns | 5.13 ns |
| SPI MISO against 40 to 90 ns | 12.66, 16.63 ns | 11.57, 17.71 ns | 11.64, 16.54 ns |

No budget is missed on any of the four seeds. The flash read setup moved most: on seed 1 the
MISO path to its deepest register grew by 0.75 ns and the clock path into USRMCLK by 0.59 ns,
which takes 1.34 ns off the 5.29 ns of the release, and seed 2's 13.50 ns MISO path leaves
3.67 ns. The flash controller sits with the host, right of the middle (runs/floorplan.md),
while its pins are at the bottom left. The other budgets moved by less than 2.2 ns against
margins of 5 ns and more, and the RGMII and SDRAM command and read budgets, which use no
routed path delay, do not change. Clock insertion and skew of the global network, the tap
delay and the path from USRMCLK to the CCLK pin remain assumed, and no figure was measured
on a board.

## Release design, aaa7967 seed 1

The budgets chapter reads its routed figures from seed 1 of the release run of aaa7967
(runs/release.md). The timing report of that run gives the longest path of each clock
pair only, so the run was repeated on the release netlist with the options of
scripts/pnr_full.sh and nextpnr's detailed net timing:

    nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --threads 2 \
      --json <release>/synth/cac_top.json --lpf constraints/cac.lpf --seed 1 \
      --placer static --pre-place scripts/floorplan.py \
      --report report.json --detailed-timing-report --textcfg cac_top.config

Its configuration file is byte for byte that of the release's seed 1 (`cmp` of the two),
so the paths below are those of the release design. `scripts/pin_paths.py report.json`
lists them:

| Pin path | Earliest | Latest |
|---|---|---|
| `flash_sck` register to the USRMCLK input | 7.92 ns | 8.00 ns |
| flash MOSI, CS_N register to pad | 8.04, 8.33 ns | 8.12, 8.42 ns |
| flash MISO pad to its first registers | 6.80 ns | 7.11 ns |
| flash MISO pad to any register (row 46 of the crossing check, longest pin-to-control path) | | 11.66 ns |
| MDC register to pad, link A, link B | 5.58, 2.97 ns | 5.66, 3.05 ns |
| MDIO data and enable registers to pad, link A, link B | 5.91, 2.72 ns | 6.48, 4.04 ns |
| MDIO pad to synchronizer, link A, link B | 5.92, 2.96 ns | |
| SPI SCK, MOSI, CS_N pad to synchronizer | 3.49, 4.72, 3.06 ns | |
| SPI MISO register to pad | 6.31 ns | 6.39 ns |
| SPI CS_N pad to MISO tristate | 3.12 ns | 5.23 ns |
| SDRAM DQ output enable register to the 32 tristate inputs | 2.18 ns | 4.14 ns |
| PHY reset outputs, ports 0 to 3 | 3.53 ns | 4.38 ns |

The I/O cell settings of the routed design: 101 I/O cells in mode IDDRX1_ODDRX1, of
which the 20 RGMII receive cells have `DELAY.DEL_VALUE` 81 (binary 1010001) and the other
81 have 0; the receive clocks enter on PCLKT7_0, PCLKT7_1, PCLKT2_0 and PCLKT2_1 straight
into LDCC2, LDCC3, RDCC0 and RDCC1, as before. The SDRAM DQ output enable now reaches
4.14 ns, the longest output path of `clk_sdram` in the crossing check.

With these figures every budget stays met (budgets chapter):

| Budget | 67dd1a6 with the fixes of b2d5eec | aaa7967 |
|---|---|---|
| SDRAM write data, pads driving before the first beat | 6.18 ns | 5.84 ns |
| SDRAM idle bus between read and write data | 8.50 ns | 8.54 ns |
| Flash read setup, hold | 6.17, 20.24 ns | 5.29, 20.41 ns |
| Flash write setup, hold | 18.72, 12.59 ns | 18.37, 12.94 ns |
| MDIO write setup, hold | 169.19, 208.86 ns | 166.49, 207.06 ns |
| MDIO read setup, hold | 48.36, 50.51 ns | 44.64, 49.36 ns |
| SPI MOSI hold against the interface chapter | 5.97 ns | 6.14 ns |
| SPI MISO against 40 to 90 ns | 7.91, 21.38 ns | 12.66, 16.63 ns |

The RGMII and SDRAM command and read budgets use no routed path delay, only the I/O
cell settings above, and do not change. Clock insertion and skew of the global network,
the tap delay and the path from USRMCLK to the CCLK pin remain assumed, and no figure was
measured on a board.

## Commit 67dd1a6


The interface budgets of the budgets chapter needed the routed delay of single pin paths,
while the timing report of the full-device run (runs/pnr_full.md) gives only the longest
path of each clock pair. The run was repeated on the same netlist of commit 67dd1a6 with
the options of scripts/pnr_full.sh and nextpnr's detailed net timing:

    nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --json <67dd1a6>/cac_top.json \
      --lpf constraints/cac.lpf --seed 1 --placer static --no-tmdriv \
      --report report.json --detailed-timing-report --textcfg cac_top.config

It routed the design identically: its configuration file is byte for byte that of the
original run, and its fmax figures and critical paths are the same (core 45.12 MHz,
transmit 104.13 MHz, and so on). The report grows from 147 KB to 23 MB with the detailed
timing. `scripts/pin_paths.py report.json` lists the earliest and latest arrival of every
pin path from it:

| Pin path | Earliest | Latest |
|---|---|---|
| `flash_sck` register to the USRMCLK input | 7.73 ns | 7.81 ns |
| flash MOSI, CS_N register to pad | 7.50, 7.65 ns | 7.58, 7.73 ns |
| flash MISO pad to its first registers | 6.82 ns | 6.97 ns |
| flash MISO pad to any register (longest pin-to-control path of the report) | | 10.97 ns |
| MDC register to pad, both links | 3.86 ns | 3.99 ns |
| MDIO data and enable registers to pad, both links | 2.85 ns | 4.67 ns |
| MDIO pad to synchronizer, both links | 3.22 ns | 3.87 ns |
| SPI SCK, MOSI, CS_N pad to synchronizer | 1.63, 2.71, 1.82 ns | |
| SPI MISO register to pad | 3.42 ns | 3.50 ns |
| SPI CS_N pad to MISO tristate | 2.17 ns | 4.68 ns |
| SDRAM DQ output enable register to the 32 tristate inputs | 2.14 ns | 3.80 ns |

The I/O cell settings were read from the routed design: every RGMII receive pin and every
SDRAM DQ pin has its I/O cell in mode IDDRX1_ODDRX1 with `DELAY.DEL_VALUE 0`, the commands
and the SDRAM clock are ODDRX1F cells (bottom pins in SIOLOGIC cells), and the receive
clocks enter on PCLKT7_0, PCLKT7_1, PCLKT2_0 and PCLKT2_1 straight into the DCCs LDCC2,
LDCC3, RDCC0 and RDCC1. The delay value of 0 comes from `rgmii_receive_io`, which passes
`DEL_VALUE(0)` beside `DEL_MODE("SCLK_CENTERED")`, and nextpnr's packer takes a numeric
value over the mode's preset. The log warns `Trellis limitation: DRIVE can only be set on
3V3 IO pins.` for the RGMII transmit pins.

Device figures were read from the speed-grade 7 timing database (ODDRX1F clock to output
0.861 to 0.865 ns, IDDRX1F setup and hold 0.353 and 0.215 ns, LVCMOS25 and LVCMOS33 pad
delays).

## What the budgets show

| Budget | Setup or first slack | Hold or second slack |
|---|---|---|
| RGMII receive | 2.36 ns | -1.71 ns, not met |
| RGMII transmit | 0.44 ns | 0.44 ns |
| SDRAM commands and addresses | 2.42 ns | 3.12 ns |
| SDRAM write data, first beat | -0.87 ns, not met | 3.12 ns |
| SDRAM read capture | 2.79 ns | 1.51 ns |
| Flash read, write | 6.17, 18.72 ns | 20.24, 12.59 ns |
| MDIO write, read | 169.19, 48.36 ns | 208.86, 50.51 ns |
| SPI MOSI, MISO against the interface chapter | 5.97 ns | 7.91 and 21.38 ns |

The two misses rest on assumed figures (the receive clock insertion of 2.6 to 3.4 ns and
the SDRAM input setup of 1.5 ns), and the fixes belong to the RGMII receive and SDRAM I/O
modules: a data delay set from the measured insertion, and an output enable that turns on
a cycle ahead of the first write beat.

## Not checked

Clock insertion and skew of the global network, the delay of a tap in the input delay
cell and the path from USRMCLK to the CCLK pin are not in the database or the report, and
are assumed. The netlist is that of 67dd1a6, since `make pnr` does not finish on the RTL
of 901b645 (runs/pnr_full.md). No figure was measured on a board.
