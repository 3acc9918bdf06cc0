#!/usr/bin/env python3
"""Routed arrival of every pin path, from a nextpnr report written with --detailed-timing-report.

usage: pin_paths.py REPORT.json
"""
import json
import re
import sys
from collections import defaultdict


class ReportError(Exception):
    pass


def pin_of(cell):
    match = re.fullmatch(r"(\w+)(\[\d+\])?\$tr_io", cell)
    return match.group(1) if match else None


def read_nets(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise ReportError(str(error))
    nets = report.get("detailed_net_timings") if isinstance(report, dict) else None
    if not nets:
        raise ReportError("no detailed net timing in the report, run nextpnr with --detailed-timing-report")
    return nets


def clock_name(event):
    return event.replace("posedge ", "").replace("$glbnet$", "")


def pin_arrivals(nets):
    """(pin, out/enable/in, clock) -> [earliest, latest, paths]"""
    arrivals = defaultdict(lambda: [float("inf"), float("-inf"), 0])
    try:
        # outputs: register to the pad's data or tristate input; inputs: pad to the first cells
        for net in nets:
            source = pin_of(net["driver"])
            for endpoint in net["endpoints"]:
                target = pin_of(endpoint["cell"])
                if target and endpoint["event"] == "<async>":
                    key = (target, "out" if endpoint["port"] == "I" else "enable", clock_name(net["event"]))
                elif source and net["event"] == "<async>":
                    key = (source, "in", clock_name(endpoint["event"]))
                else:
                    continue
                earliest, latest = (float(value) for value in endpoint["delay"])
                entry = arrivals[key]
                entry[0] = min(entry[0], earliest)
                entry[1] = max(entry[1], latest)
                entry[2] += 1
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        raise ReportError(f"unreadable net timing entry ({type(error).__name__}: {error})")
    return dict(arrivals)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        arrivals = pin_arrivals(read_nets(sys.argv[1]))
    except ReportError as error:
        sys.exit(f"pin_paths: {error}")

    print(f"{'pin':16s} {'path':7s} {'clock':36s} {'earliest':>9s} {'latest':>9s} {'paths':>6s}")
    for (pin, kind, clock), (earliest, latest, count) in sorted(arrivals.items()):
        print(f"{pin:16s} {kind:7s} {clock:36s} {earliest:9.3f} {latest:9.3f} {count:6d}")


if __name__ == "__main__":
    main()
