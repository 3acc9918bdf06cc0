#!/usr/bin/env python3
"""Per-clock setup and hold results, crossing delays and utilization from a nextpnr-ecp5 log.

Every path between two clocks ends in a synchronizer or a Gray-coded pointer, so its
routed delay must stay below the shorter of the two clock periods; a longer one could let
two bits of a Gray pointer, or a FIFO word and its pointer, arrive a cycle apart. nextpnr
prints a hold count only when it is not zero.
"""
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
HOLD_CLOCK = re.compile(r"Hold(?:/min)? time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)')")
CROSSING = re.compile(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)'")
TOTAL = re.compile(r"Info: (-?[\d.]+) ns logic, (-?[\d.]+) ns routing")
UTIL = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_IO|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_RAMW|DCCA):\s+(\d+)/\s*(\d+)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pnr_summary.py PNR.log")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f"pnr_summary: {error}")

    # nextpnr prints the fmax table after placement and again after routing; keep the last
    clocks = {}
    utilization = {}
    hold_failures = 0
    hold_clocks = set()
    crossings = {}
    crossing = None
    for line in lines:
        match = CROSSING.search(line)
        if match:
            crossing = (match.group(1), match.group(2))
        match = TOTAL.search(line)
        if match and crossing:
            crossings[crossing] = float(match.group(1)) + float(match.group(2))
            crossing = None
        match = FMAX.search(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        match = HOLD.search(line)
        if match:
            hold_failures = int(match.group(1))
        match = HOLD_CLOCK.search(line)
        if match:
            hold_clocks.add(match.group(1) or f"{match.group(2)} -> {match.group(3)}")
        match = UTIL.search(line)
        if match:
            utilization[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    if not clocks:
        print("no clock figures in the log: the run did not reach timing analysis")
        sys.exit(1)
    for name, (achieved, verdict, target) in sorted(clocks.items()):
        print(f"setup {name:45s} {achieved:8.2f} MHz  target {target:7.2f}  {verdict}")
    if hold_failures or hold_clocks:
        print(f"hold  {hold_failures} violations, clocks: {', '.join(sorted(hold_clocks)) or 'unnamed'}")
    else:
        print("hold  no violations reported")
    # crossings between two constrained clocks, bounded by the shorter period
    long_crossings = 0
    for (start, end), delay in sorted(crossings.items()):
        start_clock = start.replace("posedge ", "").replace("negedge ", "")
        end_clock = end.replace("posedge ", "").replace("negedge ", "")
        if start_clock not in clocks or end_clock not in clocks:
            continue
        bound = 1000.0 / max(clocks[start_clock][2], clocks[end_clock][2])
        verdict = "ok" if delay < bound else "TOO LONG"
        long_crossings += delay >= bound
        print(f"cross {start_clock} -> {end_clock}: {delay:5.2f} ns, bound {bound:5.2f} ns  {verdict}")
    if not any(start in clocks or start.split(" ")[-1] in clocks for start, _ in crossings):
        print("cross no clock-to-clock path in the log")
    for cell, (used, available) in sorted(utilization.items()):
        print(f"use   {cell:14s} {used:6d} / {available}")
    failed = any(verdict == "FAIL" for _, verdict, _ in clocks.values()) or hold_failures or hold_clocks \
        or long_crossings
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
