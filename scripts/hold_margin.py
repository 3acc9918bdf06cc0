#!/usr/bin/env python3
"""Smallest same-clock hold margin of each clock in a routed full-device run.

usage: hold_margin.py --netlist NETLIST.json --routed ROUTED.json --report REPORT.json --out DIR
                      [--lpf FILE] [--skew-ns NS]

nextpnr-ecp5 prints hold slack only for a failing path and writes no hold figure into its
JSON report. With --detailed-timing-report the report does give the earliest arrival at
every register input, so the netlist is packed again with the placement and routing of the
routed design for that report alone, and the hold time of each input is taken from the
speed-grade database that nextpnr is built from.
"""
import argparse
import collections
import json
import os
import re
import subprocess
import sys

DEVICE_OPTIONS = ["--85k", "--package", "CABGA554", "--speed", "7"]
SPEED_DATABASE = os.path.join(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
                              "ECP5", "timing", "speed_7", "cells.json")
TIME_LIMIT = 3600

# database cells that time the inputs of each packed cell type
FAMILIES = {
    "TRELLIS_FF": ["SLOGICB"],
    "TRELLIS_COMB": ["SDPRAME"],
    "TRELLIS_RAMW": ["SRAMWB", "SDPRAME"],
    "DP16KD": ["DP16KD:"],
    "MULT18X18D": ["MULT18X18D:"],
    "ALU54B": ["ALU54B:"],
    "IOLOGIC": ["IOLOGIC:"],
    "SIOLOGIC": ["IOLOGIC:"],
}


class MarginError(Exception):
    pass


def hold_table(path):
    """Largest hold in ns of every (database cell, pin), over its speed corners."""
    try:
        cells = json.load(open(path))
    except (OSError, ValueError) as error:
        raise MarginError(f"speed database {path}: {error}")
    table = {}
    for cell, entries in cells.items():
        for entry in entries:
            # clock-to-clock checks of the DDR X2 modes name an edge, not a data pin
            if entry.get("type") == "SetupHold" and isinstance(entry["pin"], str):
                key = (cell, entry["pin"])
                table[key] = max(table.get(key, 0.0), max(entry["hold"]) / 1000.0)
    if not table:
        raise MarginError(f"speed database {path}: no hold figures")
    return table


def strip_index(pin):
    return re.sub(r"\d+$", "", pin)


def hold_of(cell_type, port, table):
    """Hold of an input, the largest over every mode of its cell, and how it was found."""
    prefixes = FAMILIES.get(cell_type)
    if prefixes is None:
        return max(table.values()), "largest in the database"
    family = {key: value for key, value in table.items()
              if any(key[0] == prefix or (prefix.endswith(":") and key[0].startswith(prefix))
                     for prefix in prefixes)}
    exact = [value for (cell, pin), value in family.items() if pin == port]
    if exact:
        return max(exact), "database"
    similar = [value for (cell, pin), value in family.items() if strip_index(pin) == strip_index(port)]
    if similar:
        return max(similar), "database"
    if family:
        return max(family.values()), f"largest of {cell_type}"
    return max(table.values()), "largest in the database"


def reanalyse(netlist, routed, lpf, out):
    report = os.path.join(out, "detailed_report.json")
    log = os.path.join(out, "reanalysis.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "routed_reload.py")
    command = ["nextpnr-ecp5", "-q", *DEVICE_OPTIONS, "--json", netlist, "--lpf", lpf,
               "--run", script, "--report", report, "--detailed-timing-report", "--log", log]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT,
                                env=dict(os.environ, ROUTED_JSON=routed))
    except subprocess.TimeoutExpired:
        raise MarginError(f"nextpnr did not finish the re-analysis in {TIME_LIMIT} s")
    if result.returncode != 0 or not os.path.isfile(report):
        raise MarginError(f"nextpnr exit {result.returncode} on the re-analysis: {result.stderr.strip()[-400:]}")

    # The routed design must come back as it was, with no arc routed again.
    text = open(log).read()
    routed_again = re.findall(r"Routing (\d+) arcs", text)
    if not routed_again or any(count != "0" for count in routed_again):
        raise MarginError(f"the re-analysis routed arcs again ({routed_again or 'no router line'}), "
                          "so it is not the routed run")
    return json.load(open(report))


def cell_types(routed):
    try:
        design = json.load(open(routed))
    except (OSError, ValueError) as error:
        raise MarginError(f"routed design {routed}: {error}")
    types = {}
    for module in design["modules"].values():
        for name, cell in module["cells"].items():
            types[name] = cell["type"]
    return types


def margins(report, types, table):
    """Per clock: the smallest arrival less hold over every same-clock register input."""
    entries = collections.defaultdict(list)
    drivers = {}
    pins = 0
    for net in report.get("detailed_net_timings", []):
        drivers[net["net"]] = f"{net['driver']}.{net['port']}"
        # The delayed pad input of an I/O cell is timed as launched by the capture clock.
        # It is a pin path with no launch register, which the budgets chapter covers.
        if net["port"] == "INDD":
            pins += len(net["endpoints"])
            continue
        for endpoint in net["endpoints"]:
            key = (net["net"], endpoint["cell"], endpoint["port"], endpoint["event"])
            entries[key].append((net["event"], endpoint["delay"][0]))
    if not entries:
        raise MarginError("the report has no detailed net timings")

    results = {}
    mixed = collections.Counter()
    spread = collections.defaultdict(list)
    for (net, cell, port, capture), arrivals in entries.items():
        if capture == "<async>":
            continue
        # The report names the launch clock once for each net, so an input fed through logic
        # from several clocks cannot be split by launch. Its earliest arrival is taken anyway,
        # which can only lower the figure.
        if len(arrivals) == 1 and arrivals[0][0] != capture:
            continue
        if len(arrivals) > 1:
            mixed[capture] += 1
        arrival = min(delay for _, delay in arrivals)
        hold, source = hold_of(types.get(cell, "?"), port, table)
        margin = arrival - hold
        spread[capture].append(margin)
        best = results.get(capture)
        if best is None or margin < best["margin"]:
            results[capture] = {"margin": margin, "arrival": arrival, "hold": hold, "source": source,
                                "endpoint": f"{cell}.{port}", "driver": drivers[net], "type": types.get(cell, "?"),
                                "inputs": best["inputs"] + 1 if best else 1}
        else:
            best["inputs"] += 1
    for capture, count in mixed.items():
        results[capture]["mixed"] = count
    for capture, values in spread.items():
        results[capture]["ties"] = sum(1 for value in values if value < results[capture]["margin"] + 0.0005)
    return results, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the routed run")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--report", required=True, help="report.json of the routed run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lpf", default="constraints/cac.lpf")
    parser.add_argument("--database", default=SPEED_DATABASE)
    parser.add_argument("--skew-ns", type=float, help="primary clock skew to set the margins against")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        for path in (arguments.netlist, arguments.routed, arguments.report, arguments.lpf):
            if not os.path.isfile(path):
                raise MarginError(f"missing input {path}")
        original = json.load(open(arguments.report)).get("fmax")
        if not original:
            raise MarginError(f"{arguments.report} has no fmax section")
        table = hold_table(arguments.database)
        report = reanalyse(arguments.netlist, arguments.routed, arguments.lpf, arguments.out)

        # same figures and targets as the routed run, or the re-analysis timed something else
        again = report.get("fmax", {})
        for clock, figures in original.items():
            if clock not in again or abs(again[clock]["achieved"] - figures["achieved"]) > 0.005:
                raise MarginError(f"{clock}: {figures['achieved']:.2f} MHz in the routed run, "
                                  f"{again.get(clock, {}).get('achieved', 'none')} in the re-analysis")
            if abs(again[clock]["constraint"] - figures["constraint"]) > 0.005:
                raise MarginError(f"{clock}: target {figures['constraint']:.2f} MHz in the routed run, "
                                  f"{again[clock]['constraint']:.2f} MHz in the re-analysis")
        for clock in again:
            if clock not in original:
                raise MarginError(f"{clock} is timed in the re-analysis only")

        results, pins = margins(report, cell_types(arguments.routed), table)
        for capture in results:
            clock = capture.split(" ", 1)[1]
            # nextpnr gives a global clock net no delay, so both clock edges arrive at once in
            # its analysis; on any other net its capture delay is not in the report.
            if not clock.startswith("$glbnet$"):
                raise MarginError(f"{clock} is not on the global network, its capture clock delay is unknown")
    except (MarginError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    print(f"{'clock':40s} {'inputs':>7s} {'arrival':>8s} {'hold':>6s} {'margin':>7s}  endpoint")
    for capture, result in sorted(results.items()):
        clock = capture.split(" ", 1)[1].replace("$glbnet$", "")
        print(f"{clock:40s} {result['inputs']:7d} {result['arrival']:8.3f} {result['hold']:6.3f} "
              f"{result['margin']:7.3f}  {result['endpoint']} ({result['type']}, hold from {result['source']})")
        print(f"{'':40s} {'':7s} from {result['driver']}, {result['ties']} inputs at this margin")
        if result.get("mixed"):
            print(f"{'':40s} {result['mixed']:7d} inputs fed from several clocks, earliest arrival taken")
    print(f"{pins} pad inputs of I/O cells left out (no launch register)")
    smallest = min(results.values(), key=lambda result: result["margin"])
    print(f"smallest margin {smallest['margin']:.3f} ns at {smallest['endpoint']}")
    if arguments.skew_ns is None:
        print("skew  not given, margins not set against the clock network")
        return
    short = [capture for capture, result in results.items() if result["margin"] <= arguments.skew_ns]
    for capture in sorted(short):
        print(f"FAIL {capture}: margin {results[capture]['margin']:.3f} ns within the skew of {arguments.skew_ns:.3f} ns")
    print(f"skew  {arguments.skew_ns:.3f} ns, {len(results) - len(short)} of {len(results)} clocks above it")
    sys.exit(1 if short else 0)


if __name__ == "__main__":
    main()
