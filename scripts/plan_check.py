#!/usr/bin/env python3
"""Compare the pin and clock plan of the synthesized design with that of release 1.0.

usage: plan_check.py --netlist JSON [--lpf FILE] [--iodb FILE] (--reference FILE | --write FILE)
"""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinplan  # noqa: E402

# clock inputs of the cells that synth_ecp5 leaves in the netlist
CLOCK_PINS = {
    "TRELLIS_FF": ["CLK"],
    "DP16KD": ["CLKA", "CLKB"],
    "TRELLIS_DPR16X4": ["WCK"],
    "IDDRX1F": ["SCLK"],
    "ODDRX1F": ["SCLK"],
    "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B": ["CLK0", "CLK1", "CLK2", "CLK3"],
}
# cells with no clock input, or whose clock input is listed on its own (the PLL reference)
UNCLOCKED = {"LUT4", "CCU2C", "DELAYG", "USRMCLK", "$_TBUF_", "$scopeinfo", "DCCA", "EHXPLLL",
             "BB", "IB", "OB", "OBZ"}
PLL_OUTPUTS = ["CLKOP", "CLKOS", "CLKOS2", "CLKOS3"]
FEEDBACK = {"CLKOP": "CLKOP", "CLKOS": "CLKOS", "CLKOS2": "CLKOS2", "CLKOS3": "CLKOS3",
            "INT_OP": "CLKOP", "INT_OS": "CLKOS", "INT_OS2": "CLKOS2", "INT_OS3": "CLKOS3"}


class PlanError(Exception):
    pass


def parameter(value):
    """Yosys writes integers as bit strings and text as itself."""
    if isinstance(value, str) and value and set(value) <= {"0", "1"} and len(value) >= 8:
        return str(int(value, 2))
    return str(value).strip()


def load_netlist(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise PlanError(f"netlist {path}: {error}")
    tops = [name for name, module in design.get("modules", {}).items()
            if parameter(module.get("attributes", {}).get("top", "0")) == "1"]
    if len(tops) != 1:
        raise PlanError(f"netlist {path}: expected one top module, found {len(tops)}")
    module = design["modules"][tops[0]]
    if not module.get("ports") or not module.get("cells"):
        raise PlanError(f"netlist {path}: top module {tops[0]} has no ports or no cells")
    return module


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name if len(bits) == 1 else f"{name}[{index + offset}]")
    return {bit: min(candidates, key=lambda name: (name.count("."), len(name), name))
            for bit, candidates in names.items()}


def port_bits(module):
    ports = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        offset = port.get("offset", 0)
        for index, bit in enumerate(bits):
            ports[name if len(bits) == 1 else f"{name}[{index + offset}]"] = (port["direction"], bit)
    return ports


def drivers(module):
    driven = {}
    for name, port in port_bits(module).items():
        if port[0] == "input":
            driven[port[1]] = ("port", name, None)
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    driven[bit] = ("cell", name, pin)
    return driven


def source_of(bit, module, driven):
    """Name the pin or PLL output behind a clock net, through clock buffers."""
    path = []
    while True:
        driver = driven.get(bit)
        if driver is None:
            raise PlanError(f"clock net {bit} has no driver")
        kind, name, pin = driver
        if kind == "port":
            return "port " + name + "".join(f" via {buffer}" for buffer in reversed(path))
        cell = module["cells"][name]
        if cell["type"] == "DCCA" and pin == "CLKO":
            path.append("DCCA")
            bit = cell["connections"]["CLKI"][0]
            continue
        return f"{cell['type']} {name}.{pin}" + "".join(f" via {buffer}" for buffer in reversed(path))


def pll_frequencies(cell, reference_mhz):
    values = {key: parameter(value) for key, value in cell["parameters"].items()}
    try:
        feedback = FEEDBACK[values.get("FEEDBK_PATH", "CLKOP")]
        input_divider = int(values["CLKI_DIV"])
        feedback_divider = int(values["CLKFB_DIV"])
        dividers = {output: int(values[f"{output}_DIV"]) for output in PLL_OUTPUTS}
    except (KeyError, ValueError) as error:
        raise PlanError(f"PLL parameters cannot be read: {error}")
    feedback_mhz = reference_mhz * feedback_divider / input_divider
    vco_mhz = feedback_mhz * dividers[feedback]
    return vco_mhz, {output: vco_mhz / dividers[output] for output in PLL_OUTPUTS}


def format_mhz(value):
    return f"{value:.3f}"


def build_plan(netlist_path, lpf_path, iodb_path):
    errors, error = pinplan.fail_list()
    for path in (lpf_path, iodb_path):
        if not os.path.isfile(path):
            raise PlanError(f"missing input {path}")
    module = load_netlist(netlist_path)
    pins = pinplan.read_iodb(iodb_path)
    locations, standards, frequencies = pinplan.read_lpf(lpf_path, error)
    if errors:
        raise PlanError(f"{lpf_path}: " + "; ".join(errors))

    plan = {}

    def add(kind, name, field, value):
        plan[(kind, name, field)] = str(value)

    # pins
    ports = port_bits(module)
    for name, (direction, _) in sorted(ports.items()):
        if name not in locations or name not in standards:
            raise PlanError(f"port {name} has no LOCATE or no IOBUF in {lpf_path}")
        site = locations[name]
        if site not in pins:
            raise PlanError(f"port {name}: site {site} is not a pin of {pinplan.PACKAGE}")
        add("pin", name, "direction", direction)
        add("pin", name, "site", site)
        add("pin", name, "bank", pins[site]["bank"])
        for setting, value in sorted(standards[name].items()):
            add("pin", name, setting, value)
    for name in sorted(set(locations) | set(standards)):
        if name not in ports:
            raise PlanError(f"{lpf_path} constrains {name}, which is not a port of the netlist")
    for cell in module["cells"].values():
        if cell["type"] == "USRMCLK":
            add("dedicated", "CCLK", "driver", "USRMCLK")

    # frequency constraints
    for name, mhz in sorted(frequencies.items()):
        if name not in ports:
            raise PlanError(f"FREQUENCY on {name}, which is not a port of the netlist")
        add("frequency", name, "MHz", format_mhz(mhz))

    names = bit_names(module)
    driven = drivers(module)

    # PLLs
    output_mhz = {}
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "EHXPLLL":
            continue
        for key, value in sorted(cell["parameters"].items()):
            add("pll", name, key, parameter(value))
        add("pll", name, "BEL", cell.get("attributes", {}).get("BEL", "unplaced"))
        reference = cell["connections"]["CLKI"][0]
        source = source_of(reference, module, driven)
        add("pll", name, "CLKI", source)
        feedback = cell["connections"].get("CLKFB", [None])[0]
        feedback_driver = driven.get(feedback)
        add("pll", name, "CLKFB", f"{feedback_driver[1]}.{feedback_driver[2]}" if feedback_driver else "none")
        reference_port = source.split()[1] if source.startswith("port ") else None
        if reference_port not in frequencies:
            raise PlanError(f"PLL {name}: reference {source} has no FREQUENCY constraint")
        vco_mhz, outputs = pll_frequencies(cell, frequencies[reference_port])
        add("pll", name, "VCO_MHz", format_mhz(vco_mhz))
        for output in PLL_OUTPUTS:
            for bit in cell["connections"].get(output, []):
                output_mhz[bit] = outputs[output]

    # clocks: every net on a clock input, with its source and frequency
    clocks = {}
    for name, cell in module["cells"].items():
        if cell["type"] in UNCLOCKED:
            continue
        if cell["type"] not in CLOCK_PINS:
            raise PlanError(f"cell {name} of type {cell['type']} has no known clock inputs")
        for pin in CLOCK_PINS[cell["type"]]:
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    clocks.setdefault(bit, 0)
                    clocks[bit] += 1
    for bit in sorted(clocks, key=lambda bit: names.get(bit, str(bit))):
        clock = names.get(bit, f"net{bit}")
        source = source_of(bit, module, driven)
        add("clock", clock, "source", source)
        if bit in output_mhz:
            add("clock", clock, "MHz", format_mhz(output_mhz[bit]))
            add("clock", clock, "constraint", "derived from the PLL reference")
        elif source.startswith("port ") and source.split()[1] in frequencies:
            add("clock", clock, "MHz", format_mhz(frequencies[source.split()[1]]))
            add("clock", clock, "constraint", "FREQUENCY PORT")
        else:
            add("clock", clock, "constraint", "none")
    return plan


def read_reference(path):
    plan = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PlanError(f"reference {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 3)
        if len(words) != 4:
            raise PlanError(f"reference {path} line {number}: not understood: {line}")
        plan[tuple(words[:3])] = words[3]
    if not plan:
        raise PlanError(f"reference {path}: no entries")
    return plan


def write_plan(plan, path, header):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}".rstrip() + "\n")
        for (kind, name, field), value in sorted(plan.items(), key=order):
            handle.write(f"{kind} {name} {field} {value}\n")


def order(item):
    kinds = ["pin", "dedicated", "frequency", "pll", "clock"]
    (kind, name, field), _ = item
    return (kinds.index(kind) if kind in kinds else len(kinds), name, field)


def compare(reference, current):
    differences = []
    for key in sorted(set(reference) | set(current), key=lambda key: order((key, None))):
        label = " ".join(key)
        if key not in current:
            differences.append(f"{label}: {reference[key]} in release 1.0, missing now")
        elif key not in reference:
            differences.append(f"{label}: {current[key]} now, not in release 1.0")
        elif reference[key] != current[key]:
            differences.append(f"{label}: {reference[key]} in release 1.0, {current[key]} now")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lpf", default="constraints/cac.lpf")
    parser.add_argument("--iodb", default=pinplan.DEFAULT_IODB)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--reference")
    target.add_argument("--write", metavar="FILE")
    parser.add_argument("--commit", default="unknown", help="commit of the inputs, for a written plan")
    arguments = parser.parse_args()

    try:
        current = build_plan(arguments.netlist, arguments.lpf, arguments.iodb)
        if arguments.write:
            write_plan(current, arguments.write, [
                f"Pin and clock plan of release 1.0, commit {arguments.commit}.",
                "Generated by `make plan-reference`, which runs scripts/plan_check.py --write on the",
                "synthesized netlist and constraints/cac.lpf of that commit. Never edit it by hand.",
                "Each line is: kind, name, field, value."])
            print(f"plan: {len(current)} entries written to {arguments.write}")
            return
        reference = read_reference(arguments.reference)
    except PlanError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except (KeyError, ValueError, TypeError, IndexError) as error:
        print(f"FAIL the plan cannot be built from these inputs: {error!r}")
        sys.exit(1)

    differences = compare(reference, current)
    for difference in differences:
        print(f"FAIL {difference}")
    counts = {kind: len({key[1] for key in current if key[0] == kind}) for kind in ("pin", "pll", "clock")}
    print(f"plan: {counts['pin']} pins, {counts['pll']} PLLs, {counts['clock']} clocks against "
          f"{arguments.reference}, {len(differences)} difference(s)")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
