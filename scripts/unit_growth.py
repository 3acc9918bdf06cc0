#!/usr/bin/env python3
"""Check the service quota's growth of the admission and host units against release 1.0.

usage: unit_growth.py BEFORE.json AFTER.json
"""
import json
import sys

from unit_sizes import FORMAT, UNITS

RESOURCES = {"luts": "LUTs", "block_rams": "block RAMs", "multipliers": "multipliers"}

# Growth anywhere outside admission and host is taken to be the quota's and charged to
# admission. A unit that shrinks is not credited, because its saving is not the quota's.
CHARGED = {"admission": [unit for unit in UNITS if unit not in ("admission", "host")], "host": []}


class GrowthError(Exception):
    pass


def load(path, role):
    try:
        report = json.load(open(path))
    except FileNotFoundError:
        hint = ", written once by make unit-sizes-baseline on release 1.0" if role == "before" else ""
        raise GrowthError(f"no {role} figures at {path}{hint}")
    except (OSError, ValueError) as error:
        raise GrowthError(f"{path}: cannot parse the {role} figures ({error})")

    if not isinstance(report, dict) or report.get("format") != FORMAT:
        raise GrowthError(f"{path}: not in the format '{FORMAT}'")
    units = report.get("units")
    if not isinstance(units, dict):
        raise GrowthError(f"{path}: no units")
    missing = [unit for unit in UNITS if unit not in units]
    extra = [unit for unit in units if unit not in UNITS]
    if missing or extra:
        raise GrowthError(f"{path}: " + "; ".join(
            [f"unit {unit} is missing" for unit in missing] + [f"unit {unit} is unknown" for unit in extra]))

    for name, entry in list(units.items()) + [("design", report.get("design"))]:
        if not isinstance(entry, dict):
            raise GrowthError(f"{path}: no figures for {name}")
        for resource in RESOURCES:
            value = entry.get(resource)
            if not isinstance(value, int) or isinstance(value, bool) or value < 0:
                raise GrowthError(f"{path}: {name} {resource} is {value!r}, not a count")
        if name != "design" and not entry.get("modules"):
            raise GrowthError(f"{path}: unit {name} has no module")
    for resource in RESOURCES:
        total = sum(units[unit][resource] for unit in UNITS)
        if total != report["design"][resource]:
            raise GrowthError(f"{path}: units sum to {total} {resource}, the design has {report['design'][resource]}")
    return report


def check(before, after):
    lines = ["| Unit | " + " | ".join(f"{label} before | after | change" for label in RESOURCES.values()) + " |",
             "|---|" + "---|---|---|" * len(RESOURCES)]
    for name in list(UNITS) + ["design"]:
        old = before["design"] if name == "design" else before["units"][name]
        new = after["design"] if name == "design" else after["units"][name]
        cells = [f"{old[resource]:,} | {new[resource]:,} | {new[resource] - old[resource]:+,}" for resource in RESOURCES]
        lines.append(f"| {name} | " + " | ".join(cells) + " |")
    print("\n".join(lines))
    print()

    # a tenth, rounded down, so 5 block RAMs allow no growth
    failures = []
    for unit, others in CHARGED.items():
        for resource, label in RESOURCES.items():
            growth = {name: after["units"][name][resource] - before["units"][name][resource] for name in [unit] + others}
            added = sum(max(0, growth[name]) for name in others)
            charge = growth[unit] + added
            limit = before["units"][unit][resource] // 10
            verdict = "PASS" if charge <= limit else "FAIL"
            parts = f"own {growth[unit]:+,}" + (f", other units {added:+,}" if others else "")
            print(f"{verdict} {unit} {label}: charge {charge:+,} ({parts}) against {limit:,}, "
                  f"a tenth of {before['units'][unit][resource]:,}")
            if verdict == "FAIL":
                failures.append(f"{unit} {label}")
    return failures


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        before = load(sys.argv[1], "before")
        after = load(sys.argv[2], "after")
        print(f"Unit growth from {before.get('source', 'unknown')} ({sys.argv[1]}) "
              f"to {after.get('source', 'unknown')} ({sys.argv[2]})")
        print()
        failures = check(before, after)
    except GrowthError as error:
        print(f"FAIL unit growth: {error}")
        sys.exit(1)
    if failures:
        print(f"FAIL unit growth: {', '.join(failures)} past a tenth of release 1.0")
        sys.exit(1)
    print("PASS unit growth: admission and host each within a tenth of release 1.0")


if __name__ == "__main__":
    main()
