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

Yosys mapped the version above to 224 LUT4, 15 CCU2C and 429 flip-flops, with no block
RAM. The budget for a port's parser is 3,000 LUTs, so a parser takes about 8% of it.
Most of the flip-flops are the descriptor register (143 bits) and the header fields behind it.

## Not checked

The run times only paths inside the parser. Its inputs and outputs are unconstrained
ports out of context, so the paths from the receive MAC and into the descriptor FIFO
are timed only in the full-device run. Hold time is not reported here.

## Shorter walk state path

In full-device runs the receive clocks missed only on the header walk, at 118.60 to
123.44 MHz on three seeds, although the parser alone met 167 MHz. The reason is the
synthesis of the whole device. Its critical paths are in the core, so ABC maps the parser
for area, and the next value of `walk` came out through eight or nine LUT levels (index
compares, `l4_follows`, the byte compares, `step`, the case on the state, the frame start
and end, the reset). The same netlist alone had five. The receive reset also ran from its
synchronizer into that logic, across the die on some seeds.

We changed three things and kept every output cycle for cycle:

1. The walk is one-hot, with each state bit written as its own sum of terms, so no priority
   chain is built between the branches.
2. The index positions that move the walk (0, 3, 7, 11, 13 and the last IPv4 header byte)
   are flags registered a byte ahead, from the index before it advances. The flags for
   the last header byte and for byte 3 of the ports also hold the decision taken there,
   since it rests on fields that are settled a byte earlier. The tag room check is folded
   into the registered tag type high bytes.
3. The parser registers its own reset. It asserts asynchronously with the receive reset
   and releases one cycle later. The receive side sends nothing for eight cycles after its
   reset, so the extra cycle is not seen, and the receive reset now ends at one flip-flop
   of each parser.

A simulation check in the parser compares every flag with the index compare it stands
for and checks that the walk is one-hot. It was seen to fail with `at_13` set a byte
early and with the VXLAN header ending at byte 3.

LUT levels below were counted on the Yosys netlists (`synth_ecp5 -nowidelut`, as in
`scripts/ooc.sh` and `scripts/synth.tcl`) by a short script outside the repository, from
any flip-flop output to a flip-flop input, with a carry step counting no level.

| Path | 074f6b0 | 933146a |
|---|---|---|
| into `walk`, parser alone | 5 | 3 |
| into `walk`, whole device (worst of four parsers) | 9 | 4 |
| any parser register, parser alone | 5 | 3 |
| any parser register, whole device | 9 | 5 (the cause register and two flags) |

The parser alone at 167 MHz, `make ooc-parser` for seed 1 and the same `scripts/ooc.sh`
command for seeds 2 and 3, one run at a time:

| Version | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 074f6b0 | 179.92 MHz | 192.38 MHz | 195.31 MHz | 268 | 429 |
| 933146a | 225.94 MHz | 239.81 MHz | 235.24 MHz | 239 | 456 |

The worst paths now run through three LUT levels, from the index to a field register's
clock enable or from `in_step` through the walk state. On seed 1:

    Info:   clk-to-q  0.46  0.46 Source index_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  4.43 Source l4_follows_TRELLIS_FF_Q.CE
    Info: 1.08 ns logic, 3.34 ns routing
    Info: Max frequency for clock 'clk': 225.94 MHz (PASS at 167.00 MHz)

In the whole device the change costs 40 flip-flops and 9 LUTs over the four parsers.
Besides the parser, direction, four-state and top-level testbenches, the new parser was run
against the one of 074f6b0 on 500,000 random frames (tags, IPv4 options and fragments,
TCP, UDP and VXLAN, cut and corrupted headers, gaps between bytes, restarts and resets in
mid-frame with at least one idle cycle after the reset), and every descriptor matched.
That comparison bench is not part of the repository.

No full-device run was made with 933146a, so the receive clocks in the device are
still to be confirmed. Hold time is not reported here.


## VXLAN port taken once per frame, 3a1bc48

The parser registers the VXLAN port only in the cycle that its receive side takes a frame,
and its two descriptor strobes start at zero. `make ooc-parser` on seed 1: 239.12 MHz
against 167, 239 TRELLIS_COMB and 456 TRELLIS_FF. The parser RTL is the same in ec2091e.

## VXLAN port sampled every cycle, 411b6a0

In the full device the register that takes the VXLAN port at the frame's start was put
beside the host unit on one seed, with its clock enable coming across the die from the
parser (runs/pnr_full.md, d7f7318). 411b6a0 samples the bus every cycle into a register of
its own and takes the frame's value from that sample. `make ooc-parser` on seed 1: 238.83
MHz against 167, 234 TRELLIS_COMB and 472 TRELLIS_FF, the 16 more flip-flops being the
sample. A parser alone has the host bus at its pins, so this run cannot show the placement
that the change is for.
