# Core, out-of-context timing at 100 MHz

The core runs on the 75 MHz core clock in the device. We placed and routed it alone on the
LFE5U-85F, speed grade 7, CABGA554, constrained at 100 MHz to leave a third of margin for
the full die, with the committed script (static placer, seed 1):

    scripts/ooc.sh core 100 build/core/ooc 1 -- rtl/cac_pkg.sv rtl/core/*.sv

## Result

The target is missed. The last run, on the current RTL, gives:

| Clock | Achieved | Target | Verdict |
|---|---|---|---|
| clk | 59.73 MHz | 100 MHz | missed |

It also misses the 75 MHz of the device clock, so the core does not close in the full
design yet. The run took 15.5 minutes.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 26,964 | 83,640 |
| LUT4 and CCU2C (Yosys) | 24,458 and 664 | |
| TRELLIS_FF | 14,962 | 83,640 |
| DP16KD | 149 | 208 |
| MULT18X18D | 6 | 156 |
| TRELLIS_RAMW (pending keys, returned reads, restarts) | 134 | 10,455 |

The 149 block RAMs are the signature table (64, 1K x 18 each behind a four-deep mux), the
source table (64, 1K x 72 per half and way), the tenant map (4), the tenant configuration
(6), the tenant state (3) and the statistics (8). The six multipliers form the refill
products in MATCH: rate x elapsed and rate x (elapsed + 1) for the tenant bucket, and the
same pair for the source bucket in each half, so that the pick of the matched way is only
eight deep.

The core uses about 27,000 LUTs against the 16,000 that the requirements estimate for its
three rows. The keyed hashes alone take about 5,000: the connection Toeplitz hash has a
variable seed on 107 input bits, and the source hash runs as a 42 x 52 matrix so that its
tenant part can be added after the map lookup.

The critical path of the last run:

    Info:   clk-to-q  0.46  0.46 Source response_queue.read_pointer_TRELLIS_FF_Q.Q
    Info:      logic  0.21  1.64 Source response_queue.storage.0.32$DPRAM_COMB1.F
    ...
    Info:      logic  0.21 13.55 Source pend_desc.0.0_DO_LUT4_Z.F
    ...
    Info:      setup  0.00 16.74 Source s_map_TRELLIS_FF_Q_194.DI
    Info: 2.75 ns logic, 13.99 ns routing
    Warning: Max frequency for clock 'clk': 59.73 MHz (FAIL at 100.00 MHz)

It runs in ARB: the head of the returned-read queue (distributed RAM) gives the pending
entry, whose stored key (distributed RAM again) goes through the issue mux into MAP.

## What we changed

nextpnr reports only the worst path. To see the others we ranked the registers of the
synthesized netlist by estimated logic depth, grouped by the source line that assigns
them, which showed several stages at 11 to 14 LUT levels at once.

| Run | Change | Fmax | TRELLIS_COMB | TRELLIS_FF | MULT18X18D |
|---|---|---|---|---|---|
| 1 | first complete core | 41.40 MHz | 24,992 | 13,026 | 4 |
| 2 | SELECT only registers the RAM words and compares quotients | 52.19 MHz | 27,236 | 14,560 | 4 |
| 3 | elapsed ticks in SELECT, bucket summaries per forward source | 56.15 MHz | 27,036 | 15,030 | 4 |
| 4 | ARB room, free entry and scanner pace registered, half multipliers kept apart | 60.77 MHz | 27,206 | 15,045 | 6 |
| 5 | next read slot and one-token check off the admit path | 56.75 MHz | 27,176 | 15,046 | 6 |
| 6 | balanced compares behind the RAMs, SDRAM data gated at the port | 53.76 MHz | 26,822 | 14,954 | 6 |
| 7 | carry of the one-token check in LUTs, both forward sources checked at once | 66.09 MHz | 26,807 | 14,954 | 6 |
| 8 | matrix engine store cycle, ARB holds as the core chapter states | 59.73 MHz | 26,964 | 14,962 | 6 |

The first path ran from a source RAM output (5.05 ns clock to output) through the
quotient compare, a priority pick and a 16-way mux of the 72-bit entry, all in SELECT
(24.2 ns). SELECT now registers the words and compares quotients only, and MATCH picks
the matched way's elapsed ticks with an AND-OR per half, one multiplier pair per half.
Synthesis folded the two half multipliers back into one behind an input mux until they
were combined with AND-OR instead of a mux.

DECIDE then dominated: the forward from WRITE fanned out through the candidate check,
the free-way counts and the source lookup into admit, and admit drove every write field.
The write data now follow the operation's mode, which is known early, and admit drives
only enables. Table full and source table full are ORs of the patched free vectors, the
next read slot excludes the slot being verified without waiting for the stale check, and
the one-token check looks at the high bits and the carry of the low nibbles of both
forward sources at once, so the adder is off the admit path.

ARB's room check, free pending entry and scanner pace are registered, each computed a
cycle early with one operation of margin; one pending entry is kept in reserve for that.
The seed matrix engine got a store cycle of its own after it showed up as the worst path
of run 7.

Runs 5 and 6 removed logic and still came out slower than run 4. With the static placer
and a single seed, the figure moves by several MHz from run to run, so small changes
cannot be judged from one run.

## What remains

Run 8 changed ARB's holds and the probe of the source walk, so that second passes are
never kept waiting (the core testbench checks this), and lost 6 MHz against run 7. Its
worst path is the chained distributed RAM read in ARB above; a registered head for the
returned-read queue would take one of the two reads off it. Behind it wait DECIDE's
admit decision behind the forward from WRITE, and the compares right behind the block
RAMs in KEY and SELECT, where the 5 ns clock to output leaves about five LUT levels. Reaching 100 MHz needs the admit decision split over MATCH
and DECIDE, for example with both outcomes of the operation one ahead evaluated in MATCH,
or the block RAM output registers, which Yosys does not infer for the DP16KD.

Only seed 1 was run to the end; a seed 2 run was stopped to stay within two cores. No
full-die run includes this version of the core.
