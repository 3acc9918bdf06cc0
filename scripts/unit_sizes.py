#!/usr/bin/env python3
"""Charge every cell of the kept-hierarchy synthesis to one unit of the requirements' unit table.

usage: unit_sizes.py keep --map MAP MODULES
       unit_sizes.py report --map MAP --modules MODULES --stat STAT.json [--flat STAT.txt]
                            [--json OUT.json] [--markdown OUT.md]
"""
import argparse
import json
import os
import re
import subprocess
import sys

FORMAT = "oakham-cac unit sizes 1"

UNITS = {
    "ports": "RGMII MAC, packet buffer, FIFOs",
    "parser": "Parser and tunnel decapsulation",
    "lookup": "Tenant map, hash, signature table, lookup and insert",
    "admission": "Admission: tenant and source buckets, session counts",
    "scanner": "Expiry scanner and TCP state",
    "sdram": "SDRAM controller and arbiter",
    "egress": "Egress policy, per-tenant statistics",
    "host": "Host bus, log ring, flash update",
}

# LUT positions of each cell, as nextpnr packs them into TRELLIS_COMB: a CCU2C fills two,
# and a TRELLIS_DPR16X4 fills six (the two read slices and the write slice beside its
# TRELLIS_RAMW). Carry chain ends and feed-through LUTs that the packer adds are not counted.
LUT_WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
LUT_DEFINITION = "LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4"
FIGURES = {"flip_flops": "TRELLIS_FF", "block_rams": "DP16KD", "multipliers": "MULT18X18D"}

# cells that hold no logic of their own and are listed as they come
OTHER_CELLS = {"$scopeinfo", "$_TBUF_", "DCCA", "EHXPLLL", "USRMCLK", "IDDRX1F", "ODDRX1F",
               "DELAYG"}
KNOWN_CELLS = set(LUT_WEIGHTS) | set(FIGURES.values()) | OTHER_CELLS


class UnitError(Exception):
    pass


# inputs

def read_map(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise UnitError(f"cannot read the unit map: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise UnitError(f"{path}:{number}: expected a module or instance path and a unit")
        name, unit = fields
        if unit != "parent" and unit not in UNITS:
            raise UnitError(f"{path}:{number}: unknown unit '{unit}' (units: {', '.join(UNITS)}, parent)")
        if name in rows:
            raise UnitError(f"{path}:{number}: {name} is mapped twice")
        rows[name] = unit
    if not rows:
        raise UnitError(f"{path}: no rows")
    return rows


def read_modules(path):
    try:
        lines = [line.strip() for line in open(path) if line.strip()]
    except OSError as error:
        raise UnitError(f"cannot read the module list: {error}")
    header = re.fullmatch(r"(\d+) modules?:", lines[0]) if lines else None
    if not header:
        raise UnitError(f"{path}: expected the module list of Yosys 'ls'")
    modules = lines[1:]
    if len(modules) != int(header.group(1)) or any(" " in name for name in modules):
        raise UnitError(f"{path}: {header.group(1)} modules announced, {len(modules)} lines that parse")
    return modules


def split_name(module):
    base, _, path = module.partition("$")
    return base, path or base


def resolve(modules, rows):
    """Unit row of every elaborated module, with every failure of the map listed."""
    charged = {}
    used = set()
    errors = []
    for module in modules:
        base, path = split_name(module)
        key = path if path in rows else base if base in rows else None
        if key is None:
            errors.append(f"module {base} ({path}) is not in the unit map")
            continue
        used.add(key)
        charged[module] = rows[key]
        if rows[key] == "parent" and path.count(".") == 0:
            errors.append(f"top module {module} has no parent to be charged to")
    errors += [f"unit map row {name} matches no module of the design" for name in rows if name not in used]
    if errors:
        raise UnitError("\n".join(errors))
    return charged


def read_stat(path):
    try:
        stat = json.load(open(path))
        modules = {name.lstrip("\\"): entry["num_cells_by_type"] for name, entry in stat["modules"].items()}
        design = stat["design"]["num_cells_by_type"]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise UnitError(f"{path}: not a Yosys 'stat -json' report ({error})")
    return modules, design


def read_flat_stat(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise UnitError(f"cannot read the flat synthesis statistics: {error}")
    headers = [index for index, line in enumerate(lines) if line.strip() == "=== cac_top ==="]
    if len(headers) != 1:
        raise UnitError(f"{path}: expected one section '=== cac_top ===', found {len(headers)}")
    index = headers[0] + 1
    while index < len(lines) and not re.fullmatch(r"\s*\d+ cells", lines[index]):
        index += 1
    if index == len(lines):
        raise UnitError(f"{path}: no cell count in '=== cac_top ==='")
    total = int(lines[index].split()[0])
    cells = {}
    for line in lines[index + 1:]:
        entry = re.fullmatch(r"\s+(\d+)\s+(\S+)", line)
        if not entry:
            break
        cells[entry.group(2)] = int(entry.group(1))
    if sum(cells.values()) != total:
        raise UnitError(f"{path}: cell types add up to {sum(cells.values())}, not the {total} cells stated")
    return cells


# figures

def figures(cells):
    result = {"luts": sum(weight * cells.get(kind, 0) for kind, weight in LUT_WEIGHTS.items())}
    for name, kind in FIGURES.items():
        result[name] = cells.get(kind, 0)
    result["cells"] = dict(sorted(cells.items()))
    return result


def charge(rows, modules, stat_modules, design):
    charged = resolve(modules, rows)
    errors = []
    units = {unit: {"modules": [], "cells": {}} for unit in UNITS}
    leaf_total = {}

    for module, cells in stat_modules.items():
        if module not in charged:
            errors.append(f"synthesized module {module} was not in the elaborated design")
            continue
        unit = charged[module]
        if unit == "parent":
            errors.append(f"module {module} is charged to its parent but was not flattened")
            continue
        instances = sum(other.get(module, 0) for other in stat_modules.values())
        if instances != (0 if module == "cac_top" else 1):
            errors.append(f"module {module} has {instances} instances")
        units[unit]["modules"].append(module)
        for kind, count in cells.items():
            if kind in stat_modules:
                continue
            if kind not in KNOWN_CELLS:
                errors.append(f"cell type {kind} in {module} is not counted by any figure")
            units[unit]["cells"][kind] = units[unit]["cells"].get(kind, 0) + count
            leaf_total[kind] = leaf_total.get(kind, 0) + count

    design_leaves = {kind: count for kind, count in design.items() if kind not in stat_modules}
    if leaf_total != design_leaves:
        for kind in sorted(set(leaf_total) | set(design_leaves)):
            if leaf_total.get(kind, 0) != design_leaves.get(kind, 0):
                errors.append(f"units sum to {leaf_total.get(kind, 0)} {kind}, the design has {design_leaves.get(kind, 0)}")
    if errors:
        raise UnitError("\n".join(errors))

    result = {}
    for unit, entry in units.items():
        result[unit] = {"modules": sorted(entry["modules"])}
        result[unit].update(figures(entry["cells"]))
    return result, figures(design_leaves)


def source():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


# report

def module_summary(modules):
    counts = {}
    for module in modules:
        base = split_name(module)[0]
        counts[base] = counts.get(base, 0) + 1
    return ", ".join(f"{base} x{count}" if count > 1 else base for base, count in counts.items())


def markdown(report):
    lines = [f"# Unit sizes of {report['source']}", "",
             f"LUTs are {report['lut_definition']}, the LUT positions that these cells take in the device.",
             "", "| Unit | LUTs | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | MULT18X18D | Modules |",
             "|---|---|---|---|---|---|---|---|---|"]

    def row(name, entry, modules):
        cells = entry["cells"]
        return (f"| {name} | {entry['luts']:,} | {cells.get('LUT4', 0):,} | {cells.get('CCU2C', 0):,} | "
                f"{cells.get('TRELLIS_DPR16X4', 0):,} | {entry['flip_flops']:,} | {entry['block_rams']} | "
                f"{entry['multipliers']} | {modules} |")

    for unit, entry in report["units"].items():
        lines.append(row(unit, entry, module_summary(entry["modules"]) or "none"))
    lines.append(row("design", report["design"], ""))

    if report.get("flat"):
        lines += ["", "Whole design against the flattened synthesis (`make synth`):", "",
                  "| Figure | Units kept | Flattened | Change |", "|---|---|---|---|"]
        for name in ["luts"] + list(FIGURES):
            kept, flat = report["design"][name], report["flat"][name]
            change = f"{kept - flat:+,}" + (f" ({100 * (kept - flat) / flat:+.1f}%)" if flat else "")
            lines.append(f"| {name.replace('_', ' ')} | {kept:,} | {flat:,} | {change} |")
        kinds = sorted(set(report["design"]["cells"]) | set(report["flat"]["cells"]))
        for kind in kinds:
            kept, flat = report["design"]["cells"].get(kind, 0), report["flat"]["cells"].get(kind, 0)
            lines.append(f"| {kind} | {kept:,} | {flat:,} | {kept - flat:+,} |")

    others = sorted({kind for entry in report["units"].values() for kind in entry["cells"]} & OTHER_CELLS)
    if others:
        lines += ["", "Cells without logic, by unit:", "", "| Unit | " + " | ".join(others) + " |",
                  "|---|" + "---|" * len(others)]
        for unit, entry in report["units"].items():
            lines.append(f"| {unit} | " + " | ".join(str(entry["cells"].get(kind, 0)) for kind in others) + " |")
    return "\n".join(lines) + "\n"


def keep(arguments):
    charged = resolve(read_modules(arguments.modules), read_map(arguments.map))
    for module, unit in charged.items():
        if unit != "parent":
            print(module)


def report(arguments):
    # The figures of a failed run are shown but never left where a baseline is taken from.
    for path in (arguments.json, arguments.markdown):
        if path and os.path.exists(path):
            os.remove(path)

    rows = read_map(arguments.map)
    modules = read_modules(arguments.modules)
    stat_modules, design = read_stat(arguments.stat)
    units, design_figures = charge(rows, modules, stat_modules, design)
    result = {"format": FORMAT, "source": source(), "lut_definition": LUT_DEFINITION,
              "units": units, "design": design_figures}
    if arguments.flat:
        result["flat"] = figures(read_flat_stat(arguments.flat))

    text = markdown(result)
    if arguments.markdown:
        with open(arguments.markdown, "w") as handle:
            handle.write(text)
    print(text, end="")

    empty = [unit for unit, entry in units.items() if not entry["modules"]]
    if empty:
        raise UnitError("\n".join(f"unit {unit} has no module" for unit in empty))
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")
    print(f"PASS every cell charged to one of {len(UNITS)} units, units sum to the design")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    keep_command = commands.add_parser("keep")
    keep_command.add_argument("--map", required=True)
    keep_command.add_argument("modules")
    report_command = commands.add_parser("report")
    report_command.add_argument("--map", required=True)
    report_command.add_argument("--modules", required=True)
    report_command.add_argument("--stat", required=True)
    report_command.add_argument("--flat")
    report_command.add_argument("--json")
    report_command.add_argument("--markdown")
    arguments = parser.parse_args()
    try:
        keep(arguments) if arguments.command == "keep" else report(arguments)
    except UnitError as error:
        for line in str(error).splitlines():
            print(f"FAIL {line}", file=sys.stderr if arguments.command == "keep" else sys.stdout)
        sys.exit(1)


if __name__ == "__main__":
    main()
