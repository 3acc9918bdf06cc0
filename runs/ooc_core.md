# The scanner on a schedule, at 105 MHz out of context

Release 1.3 puts the scanner on a schedule (a since and a lag register and an overdue count
beside ARB), lets an overdue step go ahead of returned reads, holds host operations and
descriptors behind a due step, keeps the last free pending entry for the scanner and stamps a
host state write with its own tick. We timed the core of a2f3bd1, whose RTL is that of
release 1.3 (75d80b6), with the file list of `make ooc-core` at 105 MHz, seeds 1 and 2 side by
side, on a machine shared with a place-and-route run and testbenches:

    scripts/ooc.sh core 105 build/ooc/core_sN N -- <COMMON of the Makefile> rtl/core/*.sv

| Figure | Release 1.2 (bf19a9c) | a2f3bd1 |
|---|---|---|
| Seed 1 | 105.67 MHz, met | 106.19 MHz, met |
| Seed 2 | 107.34 MHz, met | 101.25 MHz, missed by 3.6% |
| TRELLIS_COMB | 27,856 | 28,053 |
| TRELLIS_FF | 19,458 | 19,545 |
| DP16KD, MULT18X18D, TRELLIS_RAMW | 156, 4, 246 | 156, 4, 246 |

Seed 1's worst path runs from the free entry index of the pending table into the release
flag of WRITE (9.42 ns, 7.09 ns of it routing), and seed 2's from the WRITE register into the
clock enable of the live count's limit flag in DECIDE (9.88 ns, 6.71 ns routing). Neither
path passes through the new schedule registers. Earlier states of the change gave 96.29
(6b31bdd, seed 1), 103.10 and 96.37 (c3a420d) and 97.48 and 96.49 MHz (056287e): the due
test's add after the SCAN_GAP write decode and the pending allocation behind ARB's priority
chain were the worst paths until the gap and the sums were registered in cycle A and the
allocation formed beside the chain, and on 056287e the DECIDE source-idle add of release 1.2
led. a2f3bd1 adds only the reserved entry and the order behind a due step to 056287e, so the
spread of about 5% between these close netlists is mostly placement. Both seeds meet the 100 MHz of `make ooc-core`, and seed 2
misses the 105 MHz that release 1.2 asked of the core alone (known issue 21).

# Descriptor heads and the signature pick beside the RAMs, at 105 MHz out of context

Release 1.2 asks the core alone to meet 105 MHz on seeds 1 and 2. Commit bf19a9c gives ARB a
descriptor head for each direction (one descriptor word and a valid bit, loaded from the
FIFO's output through its clock enable by a registered read request), so ARB's round-robin
choice reads only local flops, and the FIFO's empty flag, its data and its read enable each run
between two registers. In the device that takes the FIFO's flag and data out of ARB's choice,
which was the worst path of the full device. The same commit picks the 16 signature words of
the key's buckets by depth in SELECT cycle B, in front of the SELECT register, so 288 bits
cross to MATCH in place of 1,152. Nothing else in the pipeline changes.

Each run is the file list of `make ooc-core` at 105 MHz, seeds 1 and 2 side by side, on a
machine shared with other jobs:

    scripts/ooc.sh core 105 build/ooc/core_sN N -- rtl/cac_pkg.sv rtl/common/sync_bit.sv \
      rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/common/gray_decode.sv rtl/core/*.sv

We ran release 1.1's core (the RTL of c503569) the same way for the figures before the
change. Both seeds gave the figures and worst paths of the 100 MHz runs of 2941ad8 (100.42
and 101.84 MHz), so the higher target did not move the result.

| Figure | Release 1.1 (c503569) | bf19a9c |
|---|---|---|
| Seed 1 | 100.42 MHz, missed | 105.67 MHz, met |
| Seed 2 | 101.84 MHz, missed | 107.34 MHz, met |
| TRELLIS_COMB | 27,828 | 27,856 |
| TRELLIS_FF | 19,742 | 19,458 |
| DP16KD, MULT18X18D, TRELLIS_RAMW | 156, 4, 246 | 156, 4, 246 |
| Router1 time, seed 1 and seed 2 | 1,739 s and 611 s | 556 s and 726 s |

The flip-flops drop by 284. The MATCH register of signature words loses 864 bits, and the
four heads add 4 x 143 bits for the words and 8 for the valid bits and requests.

Both worst paths of bf19a9c are the same path in `core_admission`, DECIDE cycle A. It runs from
the source entry register through the refill sum against the source burst (a carry chain)
and the session compare into `decide_source_idle`, six LUT levels besides the carry chain:

| Seed | From | To | LUT levels | Logic | Routing | Delay |
|---|---|---|---|---|---|---|
| 1 | `admission.d_source_entry` (tokens) | `admission.decide_source_idle` | 6 and a carry chain | 2.93 ns | 6.53 ns | 9.46 ns |
| 2 | `admission.d_source_entry` (tokens) | `admission.decide_source_idle` | 6 and a carry chain | 3.06 ns | 6.26 ns | 9.32 ns |

    Info:   clk-to-q  0.46  0.46 Source admission.d_source_entry_TRELLIS_FF_Q_25.Q
    Info:    routing  1.35  1.81 Net admission.d_source_entry[22] (109,63) -> (109,59)
    Info:    routing  1.63  6.29 Net admission.decide_entry_..._D[1] (112,55) -> (109,67)
    Info:      setup  0.00  9.46 Source admission.decide_source_idle_TRELLIS_FF_Q.DI
    Info: 2.93 ns logic, 6.53 ns routing

Release 1.1's worst paths were the source hash's rebuild engine on seed 1 (`kind_now` through
one carry cell and seven LUT levels into `right`, 2.70 ns logic, 7.26 ns routing, 9.96 ns),
and MATCH cycle A on seed 2, from WRITE's bucket word through the compares of the write two
ahead and the mask patch into `match_slot_candidate` (eight LUT levels, 2.12 ns logic, 7.70
ns routing, 9.82 ns). Neither is the worst path of bf19a9c. Their logic did not change, so
the placement moved them, and one run a seed cannot tell which part of the change did that.
ARB's descriptor choice is not on either worst path of release 1.1 or of bf19a9c. The
out-of-context reports hold only paths from clk to clk, and the FIFO's flag and data enter
the core at its input ports there, so the effect of the heads shows only on the full device.
Both seeds meet 105 MHz, so no fix followed. The margin is 0.6% on seed 1 and 2.2% on seed
2, inside the scatter of a seed, and the next change to the core can lose it.

The floorplan regions each table half's compare logic as the cone of its block RAM outputs up
to the first register, and it finds the block RAMs by name. The name patterns select DP16KD
cells only. In the synthesized netlist of bf19a9c the 64 signature block RAMs feed only their
1,152 output registers (`sig_ram.read_data`), as in release 1.1, and the pick (864 LUT4 feeding
the 288 flip-flops of `m_sig_word`) reads those registers and the two depth bits of
`sel_bucket` in each half. So the pick lies behind the first register and stays outside the
regions, and none of its cell names matches a table-half pattern.

On bf19a9c lint gave the 35 warnings of release 1.1, none new, the four-state run found no
unknown value in 84,450 checks, and the host testbench passed its 14 cases with the VERSION
register. The core testbench passed 15 of its 41 runs, the three short rate runs among them.
The other 26 fail on the slot in which a frame issues, because a frame pushed into its FIFO
now issues a slot later, or on checks made before a descriptor that waits in a head has
issued. Those cases still place frames for release 1.1's timing, so their failures say
nothing yet about the change's function. Not run: seeds 3 and 4 alone and the full device, so the headroom
that the heads give on the device clock is not measured here.

# Core, out-of-context timing at 100 MHz

The core runs on the 75 MHz core clock in the device. We placed and routed it alone on the
LFE5U-85F, speed grade 7, CABGA554, constrained at 100 MHz to leave a third of margin for
the full die, with the committed script (static placer), on seeds 1 and 2 side by side:

    scripts/ooc.sh core 100 build/core/ooc_s1 1 -- rtl/cac_pkg.sv rtl/common/sync_bit.sv \
      rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/core/*.sv

## Result

The split of the core into unit modules lost the target on seeds 1 and 2 (96.12 and 98.52
MHz). Compares moved a slot or a cycle early, from the pending-table mark, the admit decision
and SELECT's source set compares, win it back (last section of this record), on the core of
dfccd2d:

| Clock | Seed 1 | Seed 2 | Target | Verdict |
|---|---|---|---|---|
| clk | 105.75 MHz | 104.80 MHz | 100 MHz | met |

That run used 27,267 TRELLIS_COMB, 19,253 TRELLIS_FF, 149 DP16KD, 4 MULT18X18D and 234
TRELLIS_RAMW. On 65652fd, before the split, the core gave 110.04 and 106.66 MHz with 26,833
TRELLIS_COMB and 19,201 TRELLIS_FF. The sections below run in order, from the core that issued one operation a
cycle (runs 1 to 11, best 62.50 and 59.01 MHz) to the slot core. The resource table and
the two paragraphs after it describe run 11.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 28,743 | 83,640 |
| TRELLIS_FF | 15,694 | 83,640 |
| DP16KD | 149 | 208 |
| MULT18X18D | 6 | 156 |
| TRELLIS_RAMW (pending keys, returned reads, restarts) | 206 | 10,455 |

The 149 block RAMs are the signature table (64, 1K x 18 each behind a four-deep mux), the
source table (64, 1K x 72 per half and way), the tenant map (4), the tenant configuration
(6), the tenant state (3) and the statistics (8). The six multipliers form the refill
products in MATCH: rate x elapsed and rate x (elapsed + 1) for the tenant bucket, and the
same pair for the source bucket in each half, so that the pick of the matched way is only
eight deep.

The core uses about 28,700 LUTs against the 16,000 that the requirements estimate for its
three rows. The keyed hashes alone take about 5,000: the connection Toeplitz hash has a
variable seed on 107 input bits, and the source hash runs as a 42 x 52 matrix so that its
tenant part can be added after the map lookup.

## What we changed

nextpnr reports only the worst path. To see the others we ranked the registers of the
synthesized netlist by estimated logic depth, grouped by the source line that assigns
them, which showed several stages at 11 to 14 LUT levels at once.

| Run | Change | Seed 1 | Seed 2 | TRELLIS_COMB | TRELLIS_FF | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | first complete core | 41.40 MHz | not run | 24,992 | 13,026 | 4 |
| 2 | SELECT only registers the RAM words and compares quotients | 52.19 MHz | not run | 27,236 | 14,560 | 4 |
| 3 | elapsed ticks in SELECT, bucket summaries per forward source | 56.15 MHz | not run | 27,036 | 15,030 | 4 |
| 4 | ARB room, free entry and scanner pace registered, half multipliers kept apart | 60.77 MHz | not run | 27,206 | 15,045 | 6 |
| 5 | next read slot and one-token check off the admit path | 56.75 MHz | not run | 27,176 | 15,046 | 6 |
| 6 | balanced compares behind the RAMs, SDRAM data gated at the port | 53.76 MHz | not run | 26,822 | 14,954 | 6 |
| 7 | carry of the one-token check in LUTs, both forward sources checked at once | 66.09 MHz | not run | 26,807 | 14,954 | 6 |
| 8 | matrix engine store cycle, ARB holds as the core chapter states | 59.73 MHz | stopped | 26,964 | 14,962 | 6 |
| 9 | registered queue heads in ARB, limit compares and insert half ahead of the forward select | 57.25 MHz | 55.10 MHz | 28,355 | 15,398 | 6 |
| 10 | refill products through one AND-OR, live limit compares apart, due ways on both words | 58.23 MHz | 60.54 MHz | 28,424 | 15,398 | 6 |
| 11 | refill adders on both words, separate write registers for the memories | 62.50 MHz | 59.01 MHz | 28,743 | 15,694 | 6 |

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
cannot be judged from one run. From run 9 on every version runs on seeds 1 and 2.

### Runs 9 to 11

Run 8's worst path read the head of the returned-read queue (distributed RAM), used its
tag to read the pending entry's key (distributed RAM again) and went through the issue
mux into MAP. Both queues (returned reads and restarts) now have a registered head. It is
loaded together with every field of its pending entry (kind, slot, tenant, key and
whether the verdict was sent), so ARB issues a second pass, commit or restart from
flops. A word pushed into an empty queue goes straight into the head, which keeps the
issue cycle. The fields can be read early because nothing writes a pending entry while
its read or restart waits.

With ARB gone from the top, the ranking showed these, each fixed in the same run:

- MATCH compared the session count with the limit after the forward select of the
  source entry (a 13-bit carry chain behind three levels of muxing). Every candidate
  (16 memory ways, three forwarded writes) is now compared at once and the select picks
  a bit. The tenant count got the same treatment.
- DECIDE adjusted both free-way counts by the forward from WRITE and then compared them
  to choose the insert half. The change moves one count by one, so the three possible
  compares are made on the registered counts and the change only selects. Whether the
  changed way is now free travels with the forwarded write as one bit.
- The live count shared one adder between increment and decrement behind the admit
  decision. Both are now formed from the register and admit selects (run 9). The three
  limit compares are kept apart in run 10, because synthesis had shared one comparator
  behind a mux and put it behind admit again.
- The free pending entry search, the next pending slot and the scanner's "more ways due"
  flag were written more shallowly, and the pending slot and mask no longer wait for the
  keep decision, which they do not need.

Run 9 then failed on the DECIDE loop itself, from the forwarded source write through the
source hit, the refill adder, the clamp and the token select back into the forward
register:

    Info:   clk-to-q  0.46  0.46 Source write_forward_TRELLIS_FF_Q_336.Q
    Info:    routing  2.33  2.79 Net forward_from[277] (64,39) -> (64,73)
    ...
    Info:    routing  2.23 17.14 Net n_forward_LUT4_Z_15_C[3] (62,78) -> (89,69)
    Info:      setup  0.00 17.47 Source write_forward_TRELLIS_FF_Q_191.DI
    Info: 3.50 ns logic, 13.97 ns routing

Run 10 moved the MATCH products through a single AND-OR with one-hot selects made from
the forward hits (the multiplier outputs arrive last), and found the bucket step's due
ways on both the registered and the forwarded word. Its worst path stayed the same source
token loop at 58 and 61 MHz. Run 11 forms the tenant and source refill sums, clamps and
token takes on the registered word and on the forwarded word in parallel, so the adders
start from flops and the forward hit only selects at the end. It also gives the memories
their own copy of the write fields, without reset so that synthesis keeps it apart from
the forwarding registers. The 128 signature and source block RAMs are spread over the
die, and in runs 9 and 10 the forwarding registers sat far from DECIDE (2.3 to 2.5 ns on
the first net of every worst path).

Run 11 moved the token loop off the top. Its worst path on both seeds is the admit loop
itself: the forwarded bucket write enable, the bucket hit, the candidate and free-way
checks, admit, and the bucket write enable again, with one net of 3.64 ns between the
bucket logic and the token checks:

    Info:   clk-to-q  0.46  0.46 Source write_forward_TRELLIS_FF_Q_222.Q
    Info:    routing  1.24  1.70 Net forward_from[448] (36,59) -> (35,69)
    ...
    Info:    routing  3.64  9.12 Net d_source_burst_has_token_LUT4_A_Z_LUT4_Z_1_D_LUT4_B_Z_LUT4_Z_D[1] (33,69) -> (78,43)
    ...
    Info:      setup  0.00 16.00 Source write_forward_TRELLIS_FF_Q_222.M
    Info: 2.75 ns logic, 13.25 ns routing

On seed 2 the same loop runs through the pending mask and the candidate check into admit
(16.95 ns). Against run 8 the three runs gain little: the mean of the two seeds went from
56.2 MHz (run 9) to 59.4 MHz (run 10) and 60.8 MHz (run 11), while run 8 gave 59.73 MHz
on its one seed.

The first attempt at run 9 stopped in elaboration, because read_slang rejects a signal
used before its declaration, which Verilator accepted. After each change the core
testbench passed all 21 runs with issue counts and latencies identical to run 8, and
the top-level testbench passed its 22 cases on the versions of runs 9, 10 and 11.

## Placer

We placed the netlist of run 9 once with the analytic placer (`--placer heap`, seed 1,
nextpnr started by hand with the script's other options) to see whether the placer is
the limit. It reached 60.09 MHz against 57.25 MHz for the static placer on the same
netlist and seed. Its wirelength after placement was 245,700 against 166,300, routing
took 1,576 s against 311 s, and the whole run 37 minutes against 16. Its worst path moved
to ARB's head load (returned-read queue pointer, pending kind, registered head), with
2.69 ns of logic and 13.95 ns of routing. The placer moves the figure by a few MHz, about
as much as a change of seed, and does not explain the gap to 100 MHz.

## What remains

With the static placer, every worst path since run 9 is the one-cycle loop through
DECIDE, and about four fifths of it is routing. The loop is the forward from WRITE: an
operation in DECIDE takes the write of the operation one ahead, decides, and its own
write is forwarded to the next one in the following cycle. Its depth is now about ten
LUT levels, but DECIDE reads the MATCH registers, which sit next to the block RAMs spread
over the die, and drives the SDRAM, verdict, log and pending-table registers, so the
placer stretches it.

Reaching 100 MHz needs the loop itself shortened. The admit decision can be split over
MATCH and DECIDE by evaluating in MATCH the outcome both for "the operation one ahead
wrote" and for "it did not", and selecting in DECIDE. The write of the operation one
ahead is known only at the end of its own DECIDE, so its write fields (insert way, source
location, tokens) would have to be made in MATCH as well. The compares right behind the
block RAMs in KEY and SELECT (three LUT levels after a 5.05 ns clock to output) are the
next limit after DECIDE. The DP16KD output register or one more stage would remove them,
at one more forwarding distance. None of these was attempted here, and the stage list and
forwarding of the core pipeline are unchanged.

No full-die run includes runs 9 to 11 yet.

# The core on a two-cycle issue slot, at 100 MHz out of context

The core now issues one operation per slot of two cycles, and every stage takes one slot
(core chapter). Stage registers load at the slot edge, a mid-stage register splits a stage
where its logic needs both cycles, every block RAM output is registered before use, the
signature compares are made beside each signature RAM, DECIDE evaluates the registered and
the forwarded word side by side in its first cycle and selects in its second, the peer part
of the source hash is back in logic (the core uses 149 block RAMs, 8 fewer), and the reset
is a registered tree of eight branches. Each run below is `scripts/ooc.sh core 100` on seeds
1 and 2 side by side, with three to six other nextpnr runs on the machine.

| Run | Change | Seed 1 | Seed 2 | TRELLIS_COMB | TRELLIS_FF | Worst path |
|---|---|---|---|---|---|---|
| 11 | one operation a cycle (edf94af) | 62.50 MHz | 59.01 MHz | 28,743 | 15,694 | the DECIDE loop |
| 12 | first slot core | 68.19 MHz | 67.92 MHz | 27,176 | 17,428 | DECIDE cycle A source limit flags behind the quotient forward, 3.8 ns logic and 10.9 ns routing |
| 13 | DECIDE split reworked | 86.69 MHz | 83.91 MHz | 26,024 | 17,337 | ARB cycle B, a registered FIFO port through the descriptor mux to the pending-table write enable |
| 14 | descriptor head and allocation flag registered in ARB cycle A, source word pick moved to MATCH | 96.37 MHz | 89.61 MHz | | | |
| 15 | refill compares as carry-save sums, limit flags as single compares | 92.50 MHz | 90.28 MHz | | | the returned-read head lookup fanned out to the operation fields |
| 16 | | 104.01 MHz | 94.20 MHz | | | SELECT's depth mux into MATCH (seed 1); DECIDE cycle B bucket write word (seed 2) |
| 17 | the core of e85c200 | 96.02 MHz | 100.84 MHz | 26,215 | 20,293 | DECIDE cycle A source refill behind the product select, 3.19 ns logic and 7.23 ns routing (seed 1); MATCH cycle B candidate summaries, 2.52 ns logic and 7.40 ns routing (seed 2) |

Run 17 is the core that landed (e85c200). It meets 100 MHz on seed 2 and misses it by 4%
on seed 1. It uses 149 DP16KD, 4 MULT18X18D and 234 TRELLIS_RAMW. Runs 12 to 16 were steps of
the same work whose netlists were not kept; the empty cells were not recorded.

Two things about run 17 must be said. Its source used three write-port signals of the
tenant map inside a generate block before their declaration, and read_slang made them
undriven wires there, so its netlist had no host write into the map tables. That logic is
small and was not on the worst paths, and the landed core declares the signals first
(synthesis now fails on such a log, scripts/check_synth_log.sh). And the core was
rewritten afterwards for Icarus (04e930f), with the same registers and 47 more LUT4 in the
full-design synthesis; that version was not timed alone.

The worst paths are no longer one loop. Both are about a quarter logic and three quarters
routing, between registers of one stage that the placer spreads toward block RAMs on
opposite sides of the die. The target of 100 MHz on both seeds is met on one seed; the
device clock of 75 MHz is met in the full device on every routed seed, 81.86 to 83.63 MHz
(runs/pnr_full.md).

# The slot core revision on the Icarus form

A later revision of the slot core (run 23 of the same work) met 100 MHz alone on both seeds,
104.73 and 103.67 MHz, but was never landed. Against run 17 it picks the signature compare
and free bits by depth in SELECT cycle B, registers the write enable of the pending table in
ARB cycle A (cycle A already knows whether a returned read will be loaded in cycle B), loads
the restart head from its queue without a bypass, patches the free source ways way by way,
summarizes the next-read candidates for every bucket option in MATCH, evaluates the
forwarded refill for both ticks, ages both possible bucket words, and finds the scanner's
next way in DECIDE cycle B. Runs 18 to 22 were the steps toward it, at 87.39 to 102.47 MHz.

Commit 096144a puts that logic on the core as rewritten for Icarus (ebc19dd). A three-way merge
left three conflicts in MATCH, where the Icarus form indexes the packed signature words flat.
The depth pick that run 23 moved into SELECT is written the same way, on a flat view of the
compare bits. The registers are those of run 23. Synthesis differs in one respect: run 23,
like run 17, had the tenant map's write port undriven (24 "used but has no driver" lines in
its synthesis log), and 096144a has it driven, with a log that passes
scripts/check_synth_log.sh.

The run is the command of `make ooc-core` on seeds 1 and 2 side by side, into the build
folder, with five other nextpnr runs on the machine:

    scripts/ooc.sh core 100 build/ooc/core_sN N -- rtl/cac_pkg.sv rtl/common/sync_bit.sv \
      rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/common/gray_decode.sv rtl/core/*.sv

| Clock | Seed 1 | Seed 2 | Target | Verdict |
|---|---|---|---|---|
| clk | 101.54 MHz | 94.26 MHz | 100 MHz | met on seed 1, missed by 6% on seed 2 |

Both seeds use 26,826 TRELLIS_COMB, 20,219 TRELLIS_FF, 149 DP16KD, 4 MULT18X18D and 234
TRELLIS_RAMW. The router took 1,104 s on seed 1 and 561 s on seed 2, and the whole runs 28
and 19 minutes.

On seed 1 the worst path (9.85 ns, 2.12 ns logic and 7.72 ns routing) runs from the slot that
WRITE marks in the pending table (`w_mark_slot`, 2.22 ns first net) through the compare with
each entry's candidate bucket into the failed-slot mask of a pending entry. The one register
fans out to all 32 entries. Run 23 had the same worst path on seed 1 at 9.55 ns.

On seed 2 the worst path comes from a register of the source seed write, through the hash busy flag, the
issue enable and the take of a returned read, into the write enable of the returned-read
queue's distributed RAM:

    Info:   clk-to-q  0.46  0.46 Source source_seed_write_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:    routing  2.37  4.48 Net hash_busy (89,33) -> (73,51)
    Info:    routing  0.92  7.92 Net response_load (71,66) -> (64,66)
    Info:      setup  0.33 10.61 Source response_queue.storage.0.48$DPRAM_COMB3.WRE
    Info: 2.04 ns logic, 8.57 ns routing

A response that arrives while the queue is empty goes straight to the head unless the head
is loading, so the queue's push waits for ARB's take in cycle B, and the take waits for the
issue enable. That logic is the same in run 17 and run 23, and neither run had it as its worst
path. Registering the issue enable in cycle A, as run 23 did for the pending-table write
enable, would take it off this path. We did not try it here.

| Figure | Run 17 (e85c200) | Run 23 (not landed) | Commit 096144a |
|---|---|---|---|
| Seed 1 | 96.02 MHz | 104.73 MHz | 101.54 MHz |
| Seed 2 | 100.84 MHz | 103.67 MHz | 94.26 MHz |
| TRELLIS_COMB | 26,215 | 26,839 | 26,826 |
| TRELLIS_FF | 20,293 | 20,216 | 20,219 |
| DP16KD, MULT18X18D, TRELLIS_RAMW | 149, 4, 234 | 149, 4, 234 | 149, 4, 234 |
| Worst path, seed 1 | DECIDE cycle A source refill | pending mask patch | pending mask patch |
| Worst path, seed 2 | MATCH cycle B candidate summaries | source hash rebuild round | returned-read queue push behind the issue enable |

The target of 100 MHz on both seeds is still missed, now on seed 2. As in runs 18 to 22, every
worst path is about a fifth logic, and a seed that met in one netlist missed in the next, so
the margin is placement rather than depth.

On 096144a the core testbench passed its 28 runs, the collision build its 26 cases (10,627
block RAM words read at the edge of a write to their address), and both full core rate runs
passed with the same figures as the slot core in runs/core_rate.md (2,200 ns against 2,299 ns
on the link run, 2,773 ns against 3,307 ns on the mixed run). Lint gave the same 38 warnings
as the core of ebc19dd, none of them new. The four-state run found no unknown value in 84,450
checks, and the top-level testbench passed 28 of 28 cases. The whole design synthesizes and
packs (`make pack`) with 33,918 LUT4, 35,480 flip-flops, 162 DP16KD and 4 MULT18X18D, against
33,436 LUT4 and 35,557 flip-flops on ebc19dd. Not run: seeds 3 and 4 alone, the netlist smoke
test, coverage, and the full device with this core.

# Registered hash busy flag, the source way pick beside the RAMs and an early set compare

On 409bcc0 the worst path of seed 2 (10.61 ns, 8.57 ns of it routing) started at the
register that delays the source seed write by one cycle. That register fed the hash
engine and, through `hash_busy = hash_engine_busy || source_seed_start`, ARB's issue
enable, the take of a returned read and the push of the returned-read queue. Commit 65652fd
gives ARB its own `hash_busy` register, set by the seed write itself and held while the
engine is busy. It is up from the slot edge that ends the write's WRITE slot, the same
cycle as before, and clears one cycle after the last column is stored, so ARB still issues
nothing while the matrices change. The engine is now marked busy by the seed write too,
which covers the cycle in which the start is still being registered.

The source way pick moves into SELECT cycle B. Each half picks its word with a one-hot
AND-OR of its eight ways beside its band, and only the two picked words (2 x 72 bits) are
registered into MATCH, which ORs them. A half that does not hold the pick gives zeros, so
MATCH gets exactly the word that it used to pick from all 16. The seed write is registered
once for the engine's sequencer and once for each group of matrices (tenant, inverse,
peer) so that no single start flop drives every column. Synthesis merged the four copies
at the first attempt, so each copy now takes its own output as feedback (a seed write
never lasts two cycles, so the term changes nothing).

With these two changes alone the core reached 102.09 MHz on seed 1 and 98.58 MHz on seed
2. Seed 2's worst path (10.14 ns, 2.48 ns logic and 7.66 ns routing) ran in MATCH cycle A
from the WRITE register through the compare of its source set with the operation's sets
and the way decode into the free-way bits of the source table:

    Info:   clk-to-q  0.46  0.46 Source write_forward_TRELLIS_FF_Q_240.Q
    Info:      setup  0.36 10.14 Source match_source_free_TRELLIS_FF_Q_9_DI_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_LSR.LSR
    Info: 2.48 ns logic, 7.66 ns routing

The operation in WRITE at MATCH was in DECIDE one slot earlier, and the set it writes in
either half is its own set of that half (a scanner step has the walked set in both). So
SELECT cycle B now compares the DECIDE register's sets with the operation's own, and MATCH
takes the two registered equal bits in place of the 10-bit compares. DECIDE already takes
its own set compare with WRITE in the same way.

The run is the command of `make ooc-core` on seeds 1 and 2 side by side, from a copy of
the sources, with other nextpnr runs on the machine:

    scripts/ooc.sh core 100 build/ooc/core_sN N -- rtl/cac_pkg.sv rtl/common/sync_bit.sv \
      rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/common/gray_decode.sv rtl/core/*.sv

| Clock | Seed 1 | Seed 2 | Target | Verdict |
|---|---|---|---|---|
| clk | 110.04 MHz | 106.66 MHz | 100 MHz | met on both seeds |

Both seeds use 26,833 TRELLIS_COMB, 19,201 TRELLIS_FF, 149 DP16KD, 4 MULT18X18D and 234
TRELLIS_RAMW. The 1,018 fewer flip-flops come from registering two picked words into MATCH
in place of 16 words and their 16 pick bits. The router took 1,012 s on seed 1 and 588 s
on seed 2, and the whole runs 25 and 17 minutes.

On seed 1 the worst path (9.09 ns, 2.04 ns logic and 7.05 ns routing) is the push of the
returned-read queue behind the issue enable, as on 409bcc0 seed 2, but it now starts at
an ARB register and not in the hash engine:

    Info:   clk-to-q  0.46  0.46 Source host_ready_LUT4_D_Z_LUT4_D_Z_LUT4_D_1_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.Q
    Info:    routing  1.16  6.43 Net response_load (31,57) -> (24,60)
    Info:      setup  0.33  9.09 Source response_queue.storage.0.36$DPRAM_COMB3.WRE
    Info: 2.04 ns logic, 7.05 ns routing

On seed 2 the worst path (9.38 ns, 1.92 ns logic and 7.46 ns routing) runs from the slot
that WRITE marks in the pending table through the mask patch of MATCH cycle A into the
candidates of the next verify read:

    Info:   clk-to-q  0.46  0.46 Source w_mark_slot_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.38 Source match_candidates[3]_TRELLIS_FF_Q_4.DI
    Info: 1.92 ns logic, 7.46 ns routing

| Figure | 409bcc0 | Busy flag and source pick | Commit 65652fd |
|---|---|---|---|
| Seed 1 | 101.54 MHz | 102.09 MHz | 110.04 MHz |
| Seed 2 | 94.26 MHz | 98.58 MHz | 106.66 MHz |
| TRELLIS_COMB | 26,826 | 26,808 | 26,833 |
| TRELLIS_FF | 20,219 | 19,199 | 19,201 |
| DP16KD, MULT18X18D, TRELLIS_RAMW | 149, 4, 234 | 149, 4, 234 | 149, 4, 234 |
| Worst path, seed 1 | pending mask patch | pending mask patch | returned-read queue push behind the issue enable |
| Worst path, seed 2 | returned-read queue push behind the issue enable | source free bits behind the set compare with WRITE | next-read candidates behind the mask patch |

The core now meets 100 MHz alone on both seeds. Every worst path is still about a fifth
logic. Two runs were stopped before routing and are not in the table: the busy flag alone,
and the first source-pick netlist with the merged start copies.

On 65652fd the core testbench passed its 28 runs, the collision build its 26 cases
(10,627 block RAM words read at the edge of a write to their address), and both full core
rate runs passed (verdict latency at most 2,200 ns and FIFO wait plus latency 2,227 ns on
the link run against 2,299 ns, 2,800 ns on the mixed run against 3,307 ns). Lint gave the
same 39 warnings as 409bcc0, the four-state run found no unknown value in 84,450 checks,
and the top-level testbench passed 28 of 28 cases. The full device was not placed and
routed with this core, so the effect on the router's congestion in the source-table band
is not measured. Not run either: synthesis and packing of the whole design, the netlist
smoke test, coverage, and seeds 3 and 4 alone.

# The split core: mark compares and admit terms a slot or a cycle early

Splitting the core into `core`, `core_admission`, `core_scanner` and `core_statistics`
(15f8be0) changed no register, but the placer spread it differently. The core alone missed
100 MHz on seeds 1 and 2 (96.12 and 98.52 MHz), where the tree before the split gave 105.85
and 94.36 MHz. Both worst paths were about four fifths routing.

On seed 1 the path ran from the slot that WRITE marks (`w_mark_slot`) into the pending table
(10.40 ns, 1.92 ns logic and 8.49 ns routing, 2.88 ns on the first net). The one register
is compared with the slot and both buckets of all 32 entries, and each compare was a 12-bit
bucket behind a mux on the half, then the way decode of the mask bit:

    Info:   clk-to-q  0.46  0.46 Source w_mark_slot_TRELLIS_FF_Q.Q
    Info:    routing  2.88  3.34 Net m_stale_read_LUT4_A_D_..._B[2] (67,55) -> (51,81)
    Info:    routing  1.98  7.96 Net select_mask_read_LUT4_Z_14_D_..._D[3] (53,79) -> (69,69)
    Info:      setup  0.00 10.40 Source select_mask_read_..._LUT4_Z_163_D_TRELLIS_FF_Q.DI
    Info: 1.92 ns logic, 8.49 ns routing

The marked bucket is known in DECIDE cycle B (the slot the operation acts on, or its own
bucket in the insert half), and nothing writes an entry's slot or buckets between DECIDE
cycle B and WRITE cycle A. So DECIDE cycle B now compares every entry's slot bucket and
insert-half bucket with it, and WRITE matches only the 4-bit half and way against the two
registered equalities (e0dbd96). MATCH cycle A made the same compares of its own slot and
buckets with WRITE's mark, two ahead. SELECT cycle B now makes them against the operation
then in DECIDE, and WRITE keeps only the half and way of its mark (7190acc).

On seed 2 the path ran from `d_record_matches` through the pass state (failed, candidates,
resolved, opener) into admit, out to a LUT that synthesis shared with the live count in
`core_admission` and back into the forward register (10.15 ns, 1.92 ns logic and 8.23 ns
routing):

    Info:   clk-to-q  0.46  0.46 Source d_record_matches_TRELLIS_FF_Q.Q
    Info:    routing  1.97  6.24 Net decide_opener_LUT4_C_1_Z[1] (51,50) -> (75,41)
    Info:    routing  1.19  7.64 Net decide_flush_match_LUT4_A_Z_LUT4_D_Z[1] (75,41) -> (66,44)
    Info:    routing  1.51  9.36 Net decide_close_segment_LUT4_A_Z[2] (66,44) -> (50,48)
    Info:      setup  0.00 10.15 Source write_forward_TRELLIS_FF_Q_182.M
    Info: 1.92 ns logic, 8.23 ns routing

Only the candidates, the stale bit and the admission checks are formed in DECIDE cycle A
from the forward. The kind, the record compare, the opener, the valid bit, the tenant's
enable and the global limit are all known at the slot edge. DECIDE cycle A now registers
them as two terms, a first-pass opener and a second-pass opener whose record differs, and
cycle B forms admit as those terms with no candidate left, the stale bit for the second
pass and the checks (8b28de0). Verified and failed are registered the same way, less the
stale bit.

Each run is the command of `make ooc-core` on seeds 1 and 2 side by side, from a copy of
the sources, with up to four other nextpnr or simulation jobs on the machine:

    scripts/ooc.sh core 100 build/ooc/core_sN N -- rtl/cac_pkg.sv rtl/common/sync_bit.sv \
      rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/common/gray_decode.sv rtl/core/*.sv

Seed 1:

| Core | Fmax | Worst path | Logic | Routing |
|---|---|---|---|---|
| 15f8be0 (split) | 96.12 MHz | WRITE's mark into the pending mask | 1.92 ns | 8.49 ns |
| 8b28de0 | 104.45 MHz | SELECT cycle A source set compare with the older writes into the overwritten ways | 2.12 ns | 7.45 ns |
| dfccd2d | 105.75 MHz | DECIDE cycle A, the operation's mode into the source entry of `core_admission` | 1.71 ns | 7.75 ns |

Seed 2:

| Core | Fmax | Worst path | Logic | Routing |
|---|---|---|---|---|
| 15f8be0 (split) | 98.52 MHz | record compare through the pass state and admit into the forward register | 1.92 ns | 8.23 ns |
| 8b28de0 | 102.72 MHz | DECIDE cycle A, the operation's mode into the source entry of `core_admission` | 1.71 ns | 8.03 ns |
| dfccd2d | 104.80 MHz | ARB cycle B, a registered choice through the issue mux and `take_any` into an ARB register | 1.92 ns | 7.63 ns |

| Figure | 15f8be0 | 8b28de0 | dfccd2d |
|---|---|---|---|
| TRELLIS_COMB | 26,812 | 27,245 | 27,267 |
| TRELLIS_FF | 19,203 | 19,261 | 19,253 |
| DP16KD, MULT18X18D, TRELLIS_RAMW | 149, 4, 234 | 149, 4, 234 | 149, 4, 234 |

The 15f8be0 figures are those of the split's own runs, with the same command. The 433 more
LUTs are the 32 compares of the pending table with two bucket sources each. The router took
about 21 minutes a seed on 8b28de0, and 19 and 28 minutes on dfccd2d.

On 8b28de0 seed 1's worst path (9.57 ns) compares the source sets of the two older writes in
SELECT cycle A, eight LUT levels down to the overwritten ways. Both writes belong to the
operations that are in DECIDE and in WRITE while this one is in READ, so READ cycle B now
compares their sets and SELECT cycle A only selects (dfccd2d), on the same premise as
MATCH's early set compare, which the core's simulation checks. Seed 2's worst path (9.73 ns)
runs from the operation's kind in DECIDE cycle A through the source forward into
`decide_entry`, with two nets of 2.4 and 2.6 ns out to the source band and back. It was not
touched.

With dfccd2d that DECIDE path became seed 1's worst (9.46 ns, two nets of 2.74 and 2.38 ns),
and seed 2's worst is now in ARB cycle B (9.54 ns), from a registered choice through the issue
mux, `host_ready` and `take_any`, with two nets of 1.94 and 2.33 ns across the die:

    Info:   clk-to-q  0.46  0.46 Source ready_LUT4_B_Z_TRELLIS_FF_Q_1.Q
    Info:    routing  1.94  2.40 Net choice_desc_now_TRELLIS_FF_DI_Q[1] (56,59) -> (83,56)
    Info:    routing  2.33  4.95 Net arb_op_LUT4_Z_93_D[0] (83,56) -> (55,53)
    Info:      setup  0.00  9.54 Source take_any_LUT4_D_Z_LUT4_D_1_Z_TRELLIS_FF_DI.DI
    Info: 1.92 ns logic, 7.63 ns routing

The margin is now 5.8% and 4.8%, about what a change of seed moves. The next steps would be
the operation's mode flags of `core_admission` DECIDE cycle A registered at the slot edge
from MATCH, and a copy of the ARB choice registers for `take_any`. Neither was tried here.

e0dbd96 alone stopped Icarus on a member select of an unpacked array element, and ecb5f66
reads the entries through local copies with no change of function. The timed netlists of
8b28de0 and dfccd2d have the earlier form.

The core testbench passed its 30 runs on e0dbd96, 7190acc, 8b28de0 and on dfccd2d's
admission change over the earlier form, and every figure that it prints (issues, verdicts,
denials, latencies, pending depth, restarts) equals that of 15f8be0. The collision build
passed its 28 cases (10,794 block RAM words read at the edge of a write to their address) on
8b28de0 and on dfccd2d's admission change over the earlier form, and so did the top-level
testbench, 28 of 28 cases. The four-state run on the form of ecb5f66 with dfccd2d found no
unknown value in 84,450 checks. Lint gave the 35 warnings of 15f8be0 on every commit, none
new. Not run: the core testbench on the exact tree of dfccd2d, seeds 3 and 4, the full
device, synthesis and packing of the whole design, the netlist smoke test and coverage.

## The core with the service quota

With `core_service` in the pipeline (6b28219) the core alone missed 100 MHz on both seeds,
97.19 and 96.24 MHz. Its worst paths were in existing logic that the larger core pushed
apart, not in the quota: ARB's issue flag through the operation mux's picks, the source
pick of SELECT cycle B, and the restart queue's two chained table reads. 87d6624 shortens
the three with no change of function. ARB's issue flag and operation count come from the
registered choices and a registered hold flag, the source match of SELECT cycle B is one
LUT (the valid bit and search mode taken into the high compare), and the restart queue
carries its entry's kind so that its head is one table read.

| Core | Seed 1 | Seed 2 |
|---|---|---|
| quota integrated (6b28219) | 97.19 | 96.24 |
| with 87d6624 | 100.72 | 102.88 |
| quota with the split's timing fixes, without 87d6624 | 101.97 | 100.85 |
| both (2941ad8, the RTL of 07a33cf) | 100.42 | 101.84 |

The runs are `scripts/ooc.sh core 100 DIR SEED` with the file list of `make ooc-core`, on a
loaded machine. The worst paths of 2941ad8 are the source hash's rebuild engine (seed 1)
and MATCH's forward from WRITE (seed 2). The margin is 0.4% and 1.8%, well inside the
scatter of a seed (about 5%), so the next change to the core can take it below 100 MHz.

