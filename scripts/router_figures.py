#!/usr/bin/env python3
"""router1's own figures from a nextpnr-ecp5 log: arcs, iterations, times, arcs remaining."""
import argparse
import re
import sys

PLACE_TIME = re.compile(r"^Info: SA placement time ([\d.]+)s")
FINAL_WIRELEN = re.compile(r"^Info:\s+at iteration #\d+: temp = [\d.]+, timing cost = \d+, wirelen = (\d+)")
ARCS = re.compile(r"^Info: Routing (\d+) arcs\.")
BATCH = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")
ROUTE_TIME = re.compile(r"^Info: Router1 time ([\d.]+)s")
RUN_TIME = re.compile(r"run time (\d+) s")


def parse(log_path, summary_path):
    figures = {"batches": []}
    for line in open(log_path).read().splitlines():
        for key, pattern in (("place_time", PLACE_TIME), ("wirelength", FINAL_WIRELEN),
                             ("arcs", ARCS), ("route_time", ROUTE_TIME)):
            match = pattern.search(line)
            if match:
                figures[key] = float(match.group(1))
        match = BATCH.search(line)
        if match:
            iteration, ripped, _, _, _, remaining, batch, total = match.groups()
            figures["batches"].append((int(iteration), int(ripped), int(remaining),
                                       float(batch), float(total)))
    if summary_path:
        match = RUN_TIME.search(open(summary_path).read())
        if match:
            figures["run_time"] = int(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr log of a routed run")
    parser.add_argument("--summary", help="summary.txt of the run, for its wall time")
    parser.add_argument("--markdown", action="store_true", help="one table row")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        figures = parse(args.log, args.summary)
    except OSError as error:
        sys.exit(f"router_figures: {error}")

    missing = [key for key in ("place_time", "arcs", "route_time") if key not in figures]
    if missing or not figures["batches"]:
        sys.exit(f"router_figures: {args.log} has no {', '.join(missing) or 'router1 batch table'}; "
                 "the run did not finish routing with router1")

    batches = figures["batches"]
    iterations, ripped, remaining, _, total = batches[-1]
    if remaining != 0:
        sys.exit(f"router_figures: {args.log} ends with {remaining} arcs remaining")

    # arcs still unrouted at a quarter, half and three quarters of the route time
    route_time = figures["route_time"]
    marks = []
    for share in (0.25, 0.5, 0.75):
        before = [row for row in batches if row[4] <= share * route_time]
        marks.append(before[-1][2] if before else batches[0][2])
    slowest = max(batches, key=lambda row: row[3])
    run_time = figures.get("run_time")

    if args.markdown:
        print(f"| {args.label} | {run_time if run_time is not None else '-'} | "
              f"{figures['place_time']:.0f} | {route_time:.0f} | {int(figures['arcs']):,} | "
              f"{iterations:,} | {ripped:,} | {marks[0]:,}, {marks[1]:,}, {marks[2]:,} | "
              f"{slowest[3]:.1f} s at {slowest[0]:,} |")
        return
    print(f"run time          {run_time if run_time is not None else 'not given'} s")
    print(f"placement time    {figures['place_time']:.1f} s")
    if "wirelength" in figures:
        print(f"placed wirelength {int(figures['wirelength']):,}")
    print(f"route time        {route_time:.1f} s")
    print(f"arcs              {int(figures['arcs']):,}")
    print(f"iterations        {iterations:,}")
    print(f"arcs ripped up    {ripped:,}")
    print(f"arcs remaining    {marks[0]:,} at 25%, {marks[1]:,} at 50%, {marks[2]:,} at 75% of the route time")
    print(f"slowest batch     {slowest[3]:.1f} s at iteration {slowest[0]:,} ({slowest[2]:,} arcs remaining)")


if __name__ == "__main__":
    main()
