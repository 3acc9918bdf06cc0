# Parser, out-of-context timing at 167 MHz

The parser runs on its port's 125 MHz receive clock. We placed and routed it alone on
the LFE5U-85F, speed grade 7, with its clock constrained to 167 MHz, a third above the
receive clock:

    scripts/ooc.sh parser 167 OUTDIR SEED -- rtl/cac_pkg.sv rtl/parser/*.sv

## First run: clock missed

The first version decided in one cycle whether a descriptor went out, which cause it
carried and whether its fields were kept, and loaded the descriptor register in the same
cycle. The fields of an untracked descriptor are cleared, so that decision drove the
set/reset input of about 125 flip-flops. Seed 1 gave 141.24 MHz. The critical path ran
from the walk state through six LUT levels of the emit and cause logic to that reset:

    Info:   clk-to-q  0.46  0.46 Source walk_TRELLIS_FF_Q.Q
    ...
    Info:      setup  0.36  7.08 Source desc_TRELLIS_FF_Q_23.LSR
    Info: 2.06 ns logic, 5.02 ns routing
    Warning: Max frequency for clock 'clk': 141.24 MHz (FAIL at 167.00 MHz)

## Fixes

Each fix moved the critical path, so they went in one at a time:

1. The frame inputs are registered on entry, so no path from the receive MAC's own
   logic runs into the walk.
2. The output takes two steps. The first registers the decision (emit, cause, FCS
   status, whether fields are kept) and the second loads the descriptor. Because the
   second step reads the header fields one cycle after the frame end, the fields are
   cleared one cycle after the next frame's start, when the last frame's descriptor has
   been loaded, and not at the start itself.
3. The VLAN ID and the VNI have their own registers, picked in the second output step,
   so the selector register no longer has three writers.
4. Every byte value the walk branches on (ether type bytes, protocol numbers, the IPv4
   version byte, both bytes of the VXLAN port) is compared while the byte is registered
   on entry, and the high byte of each 16-bit field a cycle ahead of the low byte.
5. The fragment and payload checks of the IPv4 header are combined into one flag and a
   cause at header byte 10, which every IPv4 header has, and acted on at the header's
   last byte.
6. The frame class comes from the protocol byte in the second output step, and the
   parse result keeps only a cause for untracked frames, which removed most writers of
   the result registers.

A one-hot walk was also tried after step 5. Synthesis built a priority chain from its
separate branches, and it gave 154.80, 151.15 and 156.96 MHz on seeds 1 to 3, so the
binary-coded walk stayed.

| Version | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| one-cycle output | 141.24 MHz, missed | | | 256 | 344 |
| registered inputs (1) | 149.79 MHz, missed | | | 243 | 382 |
| two-step output (2) | 154.30 MHz, missed | | | 298 | 397 |
| split selector (3) | 164.20 MHz, missed | | | 307 | 414 |
| high bytes compared early (4) | 167.76 MHz | 182.28 MHz | 181.46 MHz | 306 | 415 |
| IPv4 decision at byte 10 (5) | 179.31 MHz | 165.73 MHz, missed | 167.84 MHz | 295 | 419 |
| byte values compared on entry (4) | 169.75 MHz | 176.99 MHz | 183.62 MHz | 301 | 430 |
| fewer result writers (6) | 195.66 MHz | 198.89 MHz | 189.72 MHz | 265 | 429 |
| no close for an opener with FIN, final | 180.15 MHz | 200.48 MHz | 208.29 MHz | 268 | 429 |

The row with byte values compared on entry still lacked the FCS rule for short frames
and the frame start without a byte, which came in before the next row. The last row
changes only which TCP flags allow a close message. Its run on seed 1 reports:

    Info: Max frequency for clock 'clk': 180.15 MHz (PASS at 167.00 MHz)

Its critical path runs from the header index through five LUT levels to the clock
enable of the tag counter (5.55 ns, 1.50 ns of it logic). The spread between seeds
(180 to 208 MHz) is placement, since the netlist is the same.

## Size

Yosys maps the final version to 224 LUT4, 15 CCU2C and 429 flip-flops, with no block
RAM. The budget for a port's parser is 3,000 LUTs, so a parser takes about 8% of it.
Most of the flip-flops are the descriptor register (143 bits) and the header fields behind it.

## Not checked

The run times only paths inside the parser. Its inputs and outputs are unconstrained
ports out of context, so the paths from the receive MAC and into the descriptor FIFO
are timed only in the full-device run. Hold time is not reported here.
