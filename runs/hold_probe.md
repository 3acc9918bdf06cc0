# Hold probe: nextpnr-ecp5 reports hold, but never on a global clock

The full-device check reads "no hold line in the nextpnr log" as "no hold violation",
because nextpnr prints its hold count only when it is not zero. This probe shows what that
silence is worth on the LFE5U-85F, speed grade 7, CABGA554.

The three designs in tests/cases/hold_probe/ each have a launch and a capture register in
neighbouring tiles (X4 and X5 of row 44), with one register before and one after them.
The two clocks come from the PHY 0 receive clock pin through two LUT buffers, and every
cell is fixed by a BEL attribute. The designs differ only in where the capture buffer sits
and in how many registers it clocks:

| Design | Capture buffer | Capture clock loads | Capture clock net |
|---|---|---|---|
| late_capture | X40, 35 columns from the capture register | 2 | general routing |
| clean | X3, next to the launch buffer | 2 | general routing |
| late_capture_global | X40 | 6 | global, through a DCC |

    scripts/hold_probe.sh build/hold_probe/run

The script synthesizes each design with `synth_ecp5`, places and routes it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1` and the pins of
hold_probe.lpf (taken from the product's plan) and no allow-fail option, and runs
scripts/pnr_summary.py on the log. It fails unless pnr_summary reports a hold violation
for late_capture and none for clean (with nextpnr and pnr_summary both exiting 0 there),
and it fails if any log lacks the routed timing report. late_capture_global is shown but
not gated. With the two reset designs below, the whole run takes 19 s with nextpnr-0.11.1
and Yosys 0.69 on a loaded machine.

## How nextpnr checks hold

We read the timing analysis and the ECP5 architecture code of nextpnr for this. After
routing, every register input gets its earliest data arrival (the minimum clock-to-output
of the launching register plus cell and routing delays) compared with its hold time. For
ECP5 the hold time and clock-to-output come from the Trellis speed-grade database: 0.27 ns
hold on a slice register's data input and 0.38 ns minimum clock-to-output. The routed
delay of the clock net to each register's clock pin is added on both sides, so skew on a
clock that runs on general routing is counted. The analysis has these limits:

- A clock net on the global network is given no routing delay at all, so a global clock
  has no skew in the analysis.
- Hold is checked only within one clock net and edge, or between two clock nets that trace
  back through logic cells to a single common net. Paths between unrelated clocks, and
  from one edge of a clock to the other, get no hold check.
- Between two such related clocks only the last net into each clock pin is counted, and
  the cell delays on the two clock paths enter with the wrong sign (see below).
- Routing has a single delay value, the same in the setup and hold reports.

A violation is printed as `N Hold/min time violations` followed by an error per path, and
nextpnr then exits with status 1.

## Results

| Design | nextpnr exit | pnr_summary hold line | Hold slack in nextpnr | Verdict |
|---|---|---|---|---|
| late_capture | 1 | `hold  1 violations` | -0.82 ns | reported, pass |
| clean | 0 | `hold  no violations reported` | +0.66 ns | not reported, pass |
| late_capture_global | 0 | `hold  no violations reported` | +1.22 ns | known miss |

    ERROR: Hold/min time violation for path 'posedge clk_launch' -> 'posedge clk_capture':
    Info:   clk-skew -1.46 -1.46 Net  (4,44) -> (5,44)
    Info:   clk-to-q  0.38 -1.08 Source launch.Q
    Info:    routing  0.53 -0.55 Net launched (4,44) -> (5,44)
    Info:       hold -0.27 -0.82 Source capture.M

The clean and global slacks are summed from the terms of their routed setup reports
(clock skew +0.02 and +0.58 ns, the same 0.38 ns clock-to-output, 0.53 ns routing and
0.27 ns hold). In late_capture nextpnr counts only the 1.46 ns from the buffer at X40
back to X5, and not the route from the pin out to X40, so the real skew is larger still.
In late_capture_global the capture clock is later than in late_capture, since it also
passes a DCC and the global network, yet nextpnr sees the launch clock as the late one
(its 0.58 ns of general routing against zero for the global) and reports nothing.

## The check on bad inputs

Each bad input was a copy of the script, pnr_summary.py and tests/cases/hold_probe/ under
build/hold_probe/, run from that copy:

| Bad input | Result |
|---|---|
| late_capture.v replaced by clean.v (module renamed) | `FAIL late_capture`, exit 1 |
| clean.v replaced by late_capture.v (module renamed) | `FAIL clean`, exit 1 |
| hold_probe.lpf missing | nextpnr exit 125, `FAIL` for every design, exit 1 |

The first of these found a fault in the script itself. Its test matched " violations",
which is also part of "no violations reported", so the swapped run passed. The test now
requires a count.

## What it means for the full-device hold claim

pnr_summary.py does catch a hold violation when nextpnr reports one. The product's
registers, however, are all clocked from global nets: a full-device log of an earlier
netlist promotes all nine clock nets (clk_tx, clk_core, clk_sdram, clk_sdram_shifted,
clk_ctrl and the four receive clocks). On a global clock the hold check reduces to
clock-to-output plus data routing minus hold. The smallest clock-to-output in the speed-7
database is 0.32 ns (an IDDRX1F output) and 0.38 ns for a slice register, and the largest
register hold is 0.357 ns (the port B write enable of a DP16KD), so any route between two
cells leaves the slack positive. The full-device run therefore cannot report a hold
violation inside a clock, whatever the placement. No pair of the product's clocks is
related in nextpnr's sense (each PLL output and each receive pin is its own root), so the
crossings get no hold check either, and they rely on their synchronizers. "No hold
violation reported" thus says that nextpnr has no hold term that could fail. It does not
show margin against the real skew of the global network, which nextpnr does not model.

## Related clocks

Runs outside the probe, with four chained LUT buffers on one clock and the other clock
straight from the pin, showed the sign of the cell-delay term. With the buffers on the
launch clock, nextpnr reported a hold violation (clock-to-clock -0.83 ns, slack -0.54 ns)
although the launch clock is the late one and the path is safe for hold. With the buffers
on the capture clock, a real hold hazard, it reported nothing and added the 0.83 ns to the
setup path instead. The product has no clock made in logic, but any derived clock added
later would be checked backwards.

## Release of an asynchronous reset

The core's reset tree and the per-domain resets drive the flip-flops' LSR pins with an
asynchronous assert and a registered release. To see whether nextpnr times that release,
two more designs in tests/cases/hold_probe/ put a reset register and two flip-flops with
`SRMODE="ASYNC"` on the PHY 0 receive clock: reset_release_near in the next tile, and
reset_release_far with the reset register at X120, Y5 and the flip-flops at X4, Y90. The
same script runs them and requires the far design to fail its clock at an LSR setup check
and the near one to pass with its worst path ending at the LSR pin.

| Design | nextpnr exit | Worst path of the clock | Verdict |
|---|---|---|---|
| reset_release_near | 0 | reset register to `target.LSR`, 0.52 ns routing, 0.36 ns setup, 746.27 MHz | pass |
| reset_release_far | 1 | reset register to `output_stage.LSR`, 9.45 ns routing and 5.00 ns clock skew, 0.36 ns setup, 65.47 MHz against 125 | fails as required |

    Info:   clk-skew  5.00  5.00 Net phy0_rxc$TRELLIS_IO_IN (120,5) -> (4,90)
    Info:   clk-to-q  0.46  5.46 Source reset_branch.Q
    Info:    routing  9.45  14.92 Net reset (120,5) -> (4,90)
    Info:      setup  0.36  15.27 Source output_stage.LSR

So nextpnr treats the LSR pin as a register input in every mode, with the 0.36 ns setup
of the speed-7 database standing in for recovery, and the release of every reset branch
is part of the clock's setup figure in a full-device run. The probe's clock stays on
general routing (a single pin with six loads is not promoted), which is why skew appears
here; on the product's global clocks it is zero in the analysis. Removal is checked like
any other hold, with the limits above.

## Not checked

Hold of the I/O-cell registers against the PHY and SDRAM pins, which depends on external
delays and is not in nextpnr's model (the pins are unclocked start and end points). The
real skew of the ECP5 global network, and the hold of paths between the rising and falling
edge of one clock (the DDR receive and SDRAM capture registers). Seeds other than 1 and
placements other than the fixed ones.
