#!/usr/bin/env python3
"""Worst routed path of each named clock from a nextpnr-ecp5 log, one line each."""
import argparse
import re
import sys

HEADER = re.compile(r"^Info: Critical path report for clock '([^']+)' \(posedge -> posedge\):")
STEP = re.compile(r"^Info:\s+(clk-to-q|routing|logic|setup)\s+(-?[\d.]+)\s+(-?[\d.]+) (Source|Net) (\S+)(?: \((\d+),(\d+)\) -> \((\d+),(\d+)\))?")
TOTAL = re.compile(r"^Info: (-?[\d.]+) ns logic, (-?[\d.]+) ns routing")


def paths(lines):
    # nextpnr reports after placement and again after routing; the last report wins
    found = {}
    clock, steps = None, []
    for line in lines:
        match = HEADER.match(line)
        if match:
            clock, steps = match.group(1), []
            continue
        if clock is None:
            continue
        match = STEP.match(line)
        if match:
            steps.append(match.groups())
            continue
        match = TOTAL.match(line)
        if match:
            found[clock] = (steps, float(match.group(1)), float(match.group(2)))
            clock = None
    return found


def describe(steps, logic, routing):
    source = next(step[4] for step in steps if step[0] == "clk-to-q")
    sink = steps[-1][4]
    nets = [step for step in steps if step[0] == "routing"]
    start = (nets[0][5], nets[0][6]) if nets and nets[0][5] else ("?", "?")
    end = (nets[-1][7], nets[-1][8]) if nets and nets[-1][7] else ("?", "?")
    levels = sum(step[0] == "logic" for step in steps)
    longest = max(nets, key=lambda step: float(step[1])) if nets else None
    text = (f"{source} (x {start[0]}, y {start[1]}) -> {sink} (x {end[0]}, y {end[1]}), "
            f"{levels} LUT levels, {logic:.2f} ns logic, {routing:.2f} ns routing of {logic + routing:.2f}")
    if longest:
        text += f", longest net {longest[4]} {float(longest[1]):.2f} ns"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("clocks", nargs="+", help="clock names as nextpnr gives them, e.g. '$glbnet$clk_core'")
    args = parser.parse_args()
    try:
        found = paths(open(args.log).read().splitlines())
    except OSError as error:
        sys.exit(f"critical_paths: {error}")
    status = 0
    for clock in args.clocks:
        if clock not in found:
            print(f"{clock}: no critical path report in {args.log}")
            status = 1
            continue
        print(f"{clock}: {describe(*found[clock])}")
    sys.exit(status)


if __name__ == "__main__":
    main()
