# SDRAM write enable and RGMII receive delay

The interface budgets of runs/io_budgets.md left two misses, both in the I/O modules.
This record covers the fix of each, on the tree that became commit b2d5eec, on top of
45dd948.

## SDRAM write data, first beat

The DQ output enable is a fabric register per pin whose path to the pad's tristate input
takes 4.30 to 6.58 ns (2.14 to 3.80 ns through the register, a LUT and the routing, then
2.158 to 2.783 ns in the pad). It used to
rise at the edge where the ODDRX1F cells launch the first beat, so the first beat of
every write reached the pin only when the pad turned on and missed the SDRAM's assumed
1.5 ns setup by 0.87 ns.

The engine now hands `sdram_io` the enable for the next cycle (`dq_enable_next`), and the
32 enable registers rise at the edge where beat 0 enters the engine's data register, one
cycle before the ODDRX1F launch. The pads are then driving 6.18 ns before the first beat
can arrive, and every beat has the command margins (2.42 ns setup). The enable still
falls a cycle after the last beat. The cycle in which the pads turn on must carry no read
data, so the read-to-write spacing grew from 7 to 8 cycles (`BUS_TURNAROUND` 2, two idle
bus cycles after the last read beat). With the part's output turn-off assumed at 6.0 ns,
the bus is idle for 8.50 ns between read data and the pads. With one idle cycle it would
be -1.50 ns.

We looked at the other way, a tristate register in the I/O cell. The timing database has
one (`IOLOGIC:MODE=TSREG`, clock to IOLTO 0.898 ns), and nextpnr packs a TRELLIS_FF
marked `syn_useioff` whose output drives only the pad's T input into it. It would share
the cell's reset with the ODDRX1F and IDDRX1F of the same pin and need the pad buffer
instantiated instead of inferred, and nothing here could show that the packed cell
configures correctly beside IDDRX1_ODDRX1. We kept the fabric register.

`tb/sdram/bench/tb_sdram_ctrl.sv` now fails when the part and the controller drive DQ in
one cycle of the part's clock, the part's output hold after its last beat included. It
was seen to fail on a controller built with one idle cycle (`make -C tb/sdram broken`,
target `short_turnaround`), while the model's own turnaround rule passed it:

    ERROR tb_sdram_ctrl 101113500 ns: the part and the controller both drive DQ in part cycle 10111
    dq: 21053 cycles driven by the part, 286771 by the controller, 1471 by both
    model: 0 errors, 0 reads of unwritten data

The same bench on the controller of 45dd948 (enable with the first beat, one idle cycle)
passes with 0 shared cycles, as does that of b2d5eec:

    dq: 195480 cycles driven by the part, 481988 by the controller, 0 by both
    tb_sdram_ctrl PASSED

## RGMII receive hold

`rgmii_receive_io` passed `DEL_VALUE(0)` beside `DEL_MODE("SCLK_CENTERED")`. nextpnr's
packer sets the delay from the preset of the mode (SCLK_CENTERED is 39 taps) and then lets
any numeric DEL_VALUE replace it, so the routed cells had 0 taps and the late receive
clock missed hold by 1.71 ns. The cell's DEL_VALUE field is 7 bits wide (0 to 127) in the Trellis bit database.

On the budget's figures the data window at the IDDRX1F is 0.65 ns wide and centred at a
data delay of 2.03 ns. The module now uses DEL_MODE USER_DEFINED with 81 taps, 2.025 ns at
an assumed 25 ps a tap, which leaves 0.33 ns of setup and 0.32 ns of hold. The preset of
SCLK_CENTERED alone would still miss hold by 0.73 ns. The tap is not in the timing
database and stays assumed. At 81 taps the margins hold for a tap of 21.1 to 29.1 ps.

`make synth` on b2d5eec, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/cac.lpf --json build/synth/cac_top.json --pack-only --write build/synth/packed.json`,
and a read of the packed netlist:

    IOLOGIC  IDDRX1_ODDRX1  DELAY.DEL_VALUE 81   20 cells (phy0..3 rx_ctl and rxd[3:0])
    IOLOGIC  IDDRX1_ODDRX1  DELAY.DEL_VALUE 0    67 cells
    SIOLOGIC IDDRX1_ODDRX1  DELAY.DEL_VALUE 0    14 cells

The raw parameter is `00000000000000000000000001010001`, and the 20 cells sit on
X0/Y38 to X0/Y44 and X126/Y38 to X126/Y44.

## Budgets

| Budget | Before (67dd1a6) | b2d5eec |
|---|---|---|
| SDRAM write data, first beat setup | -0.87 ns, not met | 2.42 ns |
| SDRAM write data, last beat hold | 3.12 ns | 3.12 ns |
| SDRAM read data to write drive, idle bus | not budgeted | 8.50 ns |
| RGMII receive setup | 2.36 ns | 0.33 ns |
| RGMII receive hold | -1.71 ns, not met | 0.32 ns |

## Controller figures

`make -C tb/sdram efficiency` on 45dd948 and on b2d5eec (1,000,000 saturated cycles
and 10 ms at the budget rate per seed):

| Run | 45dd948 efficiency | b2d5eec | 45dd948 paced read, mean and max | b2d5eec |
|---|---|---|---|---|
| seed 1 | 0.8974 | 0.8850 | 302.5, 520.0 ns | 305.5, 520.0 ns |
| seed 2 | 0.8980 | 0.8853 | 302.4, 520.0 ns | 305.6, 533.4 ns |
| seed 3 | 0.8976 | 0.8854 | 302.4, 520.0 ns | 305.5, 533.4 ns |
| two-entry window, no write grouping | 0.6199 | 0.5852 | | |

The bar of 70% holds with 18 points to spare. In-order service pays the extra idle cycle
on every read and write pair, so the two-entry window loses 3.5 points. `make ooc-sdram`
(seed 1) gives the SDRAM clock 135.14 MHz against 140.17 MHz on 45dd948, both above the
133 MHz target, and its critical path is the command choice, not the enable.

## Runs

| Command | Result |
|---|---|
| `make lint` | passes, 37 warnings as on 45dd948 |
| `make -C tb/sdram test JOBS=3` | both benches pass, efficiency 0.8856 (0.8978 on 45dd948) |
| `make -C tb/sdram broken` | all three broken controllers fail as expected |
| `make -C tb/port test JOBS=3` | 11 of 11 cases pass |
| `make -C tb/top test JOBS=3` | 22 of 22 cases pass, the long cases not run |
| `make -C tb/fourstate test` | passes, 84,450 checks, 0 unknown values |
| `make synth`, nextpnr `--pack-only` | pass, packed netlist read as above |
| `make ooc-sdram` | every clock met |

## Not checked

The enable path figures (2.14 to 3.80 ns) are those of the routed run of 67dd1a6. This
change was not placed and routed, because `make pnr` does not finish on the current RTL
(runs/pnr_full.md). The SDRAM turn-off time, the delay tap and the receive clock
insertion are assumed. No simulation models the input delay taps, since the DELAYG model
passes data straight through, and only the controller testbench has the DQ ownership
check, not the top-level one. The netlist smoke test and the mutant run were not
repeated. The SDRAM chapter, the SDRAM section of the budgets chapter and
runs/sdram_efficiency.md still give the figures of the earlier controller (89.7%
efficiency, 62.0% for in-order service, 493.4 ns for the longest paced read).
