#!/usr/bin/env python3
"""Summarize a nextpnr JSON report: per-clock achieved frequency against a target, and utilization."""
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: timing_summary.py REPORT.json TARGET_MHZ")
    report = json.load(open(sys.argv[1]))
    target = float(sys.argv[2])
    fmax = report.get("fmax")
    if not fmax:
        sys.exit("timing_summary: report has no fmax section")
    failed = False
    for clock, figures in sorted(fmax.items()):
        achieved = figures["achieved"]
        constraint = figures.get("constraint", target)
        verdict = "met" if achieved >= constraint else "MISSED"
        failed |= achieved < constraint
        print(f"{clock:40s} {achieved:8.2f} MHz  target {constraint:7.2f}  {verdict}")
    for cell, use in sorted(report.get("utilization", {}).items()):
        if use["used"]:
            print(f"{cell:20s} {use['used']:6d} / {use['available']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
