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
