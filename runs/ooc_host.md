# Host unit, out-of-context timing at 67 MHz

The host unit runs on the 50 MHz control clock, with its core-side crossings on the
75 MHz core clock. We placed and routed it alone on the LFE5U-85F, speed grade 7, with
both clocks constrained to 67 MHz, a third above the control clock:

    scripts/ooc.sh host 67 OUTDIR SEED -- rtl/cac_pkg.sv rtl/common/sync_bit.sv \
        rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/host/host_spi.sv \
        rtl/host/host_log_ring.sv rtl/host/host.sv

## First run: control clock missed

The first version read every register through one combinational multiplexer into the
read data register, and converted the selected statistics counter from Gray code with
a 32-bit XOR chain on the way. Seed 1 gave 65.32 MHz on the control clock against 67.
The critical path started at the SPI address register and went through 14 LUT levels
of the read multiplexer and the conversion:

    Info:   clk-to-q  0.46  0.46 Source spi.address_TRELLIS_FF_Q.Q
    ...
    Warning: Max frequency for clock      'clk': 65.32 MHz (FAIL at 67.00 MHz)

## Fix

The SPI slave loads a read word at least eight SCK periods (40 control cycles at
10 MHz) after it sets the word's address, so the read path can take several cycles.
It now has three registered steps: an AND-OR pick of the synchronized counter with a
registered one-hot select, the Gray conversion as a parity tree per bit, and the
register multiplexer. The one-hot select is indexed by `{port, counter}`, because an
index of `port * 12 + counter` made synthesis spend a multiplier on it.

| Read path | Seed | Control clock | Core clock | TRELLIS_COMB | TRELLIS_FF | MULT18X18D |
|---|---|---|---|---|---|---|
| one combinational step | 1 | 65.32 MHz, missed | 103.59 MHz | 3,136 | 4,146 | 0 |
| three steps, multiplexer pick | 1 | 102.30 MHz | 140.23 MHz | 3,125 | 4,259 | 0 |
| three steps, AND-OR pick at `port * 12` | 1 | 97.04 MHz | 131.27 MHz | 2,969 | 4,307 | 1 |
| three steps, AND-OR pick at `port * 12` | 2 | 107.05 MHz | 136.56 MHz | 2,969 | 4,307 | 1 |
| three steps, AND-OR pick at `{port, counter}` | 1 | 99.93 MHz | 126.74 MHz | 2,923 | 4,307 | 0 |
| three steps, AND-OR pick at `{port, counter}` | 2 | 106.62 MHz | 125.19 MHz | 2,923 | 4,307 | 0 |
| registered select, one data step | 1 | 98.03 MHz | 119.01 MHz | 2,990 | 4,243 | 0 |
| registered select, one data step | 2 | 92.52 MHz | 113.12 MHz | 2,990 | 4,243 | 0 |

Every run used 4 DP16KD (the log ring) and 78 TRELLIS_RAMW (the operation FIFOs).

The three-step path delivered a counter up to five cycles old, and the interface
chapter allows three (synchronizer and read register). The last version therefore keeps
only the one-hot select registered, which follows the address and is settled long
before the load, and takes the counter through the AND-OR pick, the parity tree and the
register multiplexer into the read register in one cycle. That version also answers a
HOST_COMMAND only while idle and sends one operation at a time. Yosys reports 2,374 LUT4
and 55 CCU2C for it.

Both clocks of the last version meet 67 MHz on both seeds. The core-side logic also
reaches 100 MHz, a third above its own 75 MHz, although the run constrained it at
67 MHz only, so that figure is the router's estimate and not a met constraint.

## Size

The statistics crossing dominates the unit. Its 48 counters of 32 bits each have their
own two-flop synchronizer (3,072 flip-flops), and picking one of them costs about
1,200 LUTs. Synthesis of the AND-OR version gave 2,335 LUT4, and 1,106 with the pick
tied to zero. The unit's estimate for the host bus, log ring and flash update together is
2,500 LUTs, so the flash controller, which is not built yet, will take the unit past it.

## Not checked

The out-of-context run leaves the SPI pins and the crossings unconstrained. Paths
between the two clocks are not timed here, and the skew of the Gray-coded buses
between their source registers and the synchronizers is not bounded by this run.

## Flash controller, keyed reboot and MDIO masters

The flash controller (`host_flash.sv`) with its page buffer and the reboot register, and
two MDIO masters (`host_mdio.sv`), were added to the unit. We ran the unit before and
after the change on seeds 1 and 2 with the same tools:

    scripts/ooc.sh host 67 OUTDIR SEED -- rtl/cac_pkg.sv rtl/common/sync_bit.sv \
        rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/host/host_spi.sv \
        rtl/host/host_log_ring.sv rtl/host/host_mdio.sv rtl/host/host_flash.sv \
        rtl/host/host.sv

| Version | Seed | Control clock | Core clock | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| before, log ring and operations only | 1 | 90.47 MHz | 112.26 MHz | 2,960 | 4,261 | 4 |
| before, log ring and operations only | 2 | 93.91 MHz | 120.45 MHz | 2,960 | 4,261 | 4 |
| page buffer with two read-write ports | 1 | 89.60 MHz | 136.26 MHz | 3,756 | 4,734 | 6 |
| flash and MDIO, page buffer in one block RAM | 1 | 82.32 MHz | 108.74 MHz | 3,714 | 4,733 | 5 |
| flash and MDIO, page buffer in one block RAM | 2 | 86.53 MHz | 117.80 MHz | 3,714 | 4,733 | 5 |

Every run met 67 MHz on both clocks. The rerun of the unchanged unit gave 90.47 MHz on
seed 1, below the 98.03 MHz recorded for the same source above, so we compare only runs
made side by side.

The first version gave the page buffer a read-write port for the host and another for
the controller. A DP16KD is at most 18 bits wide with two write ports, so the 32-bit
buffer took two block RAMs. The host touches the buffer only while the controller is
idle, so the final version switches one write port and one read port between them and
the buffer fits one DP16KD in its 36-bit mode.

The control clock's critical path on both seeds now starts at the page buffer output
(4.85 ns clock to output, the block RAM's output register is not used) and runs through
the register read multiplexer into the read data register:

    Info:   clk-to-q  4.85  4.85 Source flash.page.0.0.DOA5
    ...
    Info: Max frequency for clock      'clk': 86.53 MHz (PASS at 67.00 MHz)

Synthesized alone, the flash controller takes 414 LUT4, 28 CCU2C, 246 flip-flops and one
DP16KD, and each MDIO master 96 LUT4, 5 CCU2C and 97 flip-flops. The unit grew by about
750 cells to 3,714, against an estimate of 2,500 LUTs for the host bus, log ring and
flash update together. The statistics crossing was already past that estimate before
the flash controller was added.

The flash pins (MOSI, MISO, chip select, and CCLK through USRMCLK), the MDIO pins and
PROGRAMN are unconstrained in this run. The flash read path leaves about 30 ns in each
40 ns CCLK period for the CCLK output and MISO input paths, by calculation only.

## VXLAN port hold, 3a1bc48

The host unit passes a new VXLAN port only 8 control cycles after every port enable has
gone clear. `make ooc-host` on seed 1: the control clock 92.17 MHz and the core clock
130.87 MHz against 67, 3,686 TRELLIS_COMB and 2,489 TRELLIS_FF. The host RTL is the same in
ec2091e.
