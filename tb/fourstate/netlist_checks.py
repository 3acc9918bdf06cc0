#!/usr/bin/env python3
"""Add four-state checks to a generic netlist written by Yosys's write_verilog.

usage: netlist_checks.py NETLIST OUTPUT TESTBENCH

An `if` on an unknown takes its else branch in simulation, and a write at an unknown
address writes nothing, so three kinds of cell still hide an X after every enable has
become a multiplexer:

* inferred memories, written as `if (enable) memory[address] <= data`
* flip-flops with an asynchronous reset or set, written as `if (reset) ... else ...`
* DP16KD block RAMs, whose model writes an unknown word on an unknown write enable

Each gets a check that calls TESTBENCH.report(kind, name, values) when its enable, address
or reset is unknown at its clock edge. Any other `if` or always block in the netlist is an
error, so that an enable which is not a multiplexer cannot pass unseen.

A simulator also applies an asynchronous set or reset only on an edge of its control, and
the global reset is high from time 0, before any flip-flop waits on it. The device applies
it as a level, and the receive domains, whose clocks are stopped during the card reset,
depend on that. Every flip-flop with an asynchronous control therefore gets a second block
that applies the control's level once, when TESTBENCH.power_on rises.
"""
import re
import sys

IDENTIFIER = r"(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)"
MEMORY_DECLARATION = re.compile(r"^\s*reg (?:\[[^\]]*\] )?(" + IDENTIFIER + r") ?\[\d+:\d+\];$")
ALWAYS = re.compile(r"^(\s*)always @\((.*)\)( begin)?$")
EDGE = re.compile(r"^(posedge|negedge) (.+)$")
IF_LINE = re.compile(r"^\s*if \((.*)\)$")
WRITE_LINE = re.compile(r"^\s*(" + IDENTIFIER + r") ?\[")
PORT_LINE = re.compile(r"^\s*\.([A-Z0-9]+)\((.*)\),?$")


def fail(message):
    sys.exit(f"netlist_checks: {message}")


def shown(name):
    return name.strip().lstrip("\\")


def bracket_end(text, start):
    """Index just past the bracket that closes the one at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "[":
            depth += 1
        elif text[index] == "]":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced brackets in: {text.strip()}")


def memory_check(report, indent, memory, enable, address):
    return [
        f"{indent}if (({enable}) !== 1'b0 && ^{{ {enable}, {address} }} === 1'bx)\n",
        f"{indent}  {report}(\"memory\", \"{shown(memory)}\", "
        f"$sformatf(\"enable %b address %b\", {enable}, {address}));\n",
    ]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, testbench = sys.argv[1:]
    report = f"{testbench}.report"
    lines = open(source).readlines()

    memories = set()
    for line in lines:
        match = MEMORY_DECLARATION.match(line)
        if match:
            memories.add(match.group(1).strip())

    output = []
    resets = {}
    block_rams = []
    memory_writes = 0
    power_on_blocks = 0
    index = 0
    while index < len(lines):
        line = lines[index]

        # instantiated block RAMs: collect the port connections
        if line.strip() == "DP16KD #(":
            start = index
            while not lines[index].startswith("  ) "):
                index += 1
            name = lines[index][4:].rsplit("(", 1)[0].strip()
            ports = {}
            index += 1
            while lines[index].strip() != ");":
                match = PORT_LINE.match(lines[index])
                if match:
                    ports[match.group(1)] = match.group(2)
                index += 1
            block_rams.append((name, ports))
            output.extend(lines[start:index + 1])
            index += 1
            continue

        match = ALWAYS.match(line)
        if not match:
            if line.lstrip().startswith("if ("):
                fail(f"line {index + 1}: if outside a known always block: {line.strip()}")
            output.append(line)
            index += 1
            continue

        indent, sensitivity, begin = match.groups()
        # an escaped name keeps the space that ends it
        events = [EDGE.match(term.lstrip()) for term in sensitivity.split(", ")]
        if not all(events):
            fail(f"line {index + 1}: always block without edges: {line.strip()}")
        clock = events[0].group(2)

        # flip-flops with asynchronous controls, one check per clock and control
        if len(events) > 1:
            for event in events[1:]:
                resets.setdefault((events[0].group(1), clock, event.group(2)), index + 1)
            reset, other = lines[index + 1], lines[index + 2]
            if not (reset.lstrip().startswith("if (") and other.lstrip().startswith("else ")
                    and "<=" in reset and "<=" in other and other.count(" if (") == 0):
                fail(f"line {index + 1}: flip-flop with asynchronous controls in an unexpected form")
            output.extend([line, reset, other])
            output.append(f"{indent}always @(posedge {testbench}.power_on)\n{reset}")
            power_on_blocks += 1
            index += 3
            continue

        if not begin:
            # a plain flip-flop: one assignment, no condition
            body = lines[index + 1]
            if body.lstrip().startswith("if (") or "<=" not in body:
                fail(f"line {index + 2}: flip-flop with a condition: {body.strip()}")
            output.extend([line, body])
            index += 2
            continue

        # memory write ports: every statement an `if (enable) memory[address]... <= data`
        output.append(line)
        index += 1
        while lines[index].strip() != "end":
            # a write port whose enable is constant 1 has no condition
            condition = IF_LINE.match(lines[index])
            statement = lines[index:index + 2] if condition else lines[index:index + 1]
            write = statement[-1]
            target_match = WRITE_LINE.match(write)
            if not target_match or target_match.group(1).strip() not in memories or "<=" not in write:
                fail(f"line {index + 1}: statement in a clocked block that is not a memory write: "
                     f"{lines[index].strip()}")
            memory = target_match.group(1).strip()
            address_start = write.index("[", target_match.end() - 1)
            address = write[address_start + 1:bracket_end(write, address_start) - 1]
            step = re.match(r"^\s*", lines[index]).group(0)
            output.extend(statement)
            output.extend(memory_check(report, step, memory, condition.group(1) if condition else "1'b1",
                                       address))
            memory_writes += 1
            index += len(statement)
        output.append(lines[index])
        index += 1

    # the checks go in before the end of the module
    checks = []
    for (edge, clock, control), line_number in sorted(resets.items(), key=lambda item: item[1]):
        checks.append(f"  always @({edge} {clock} )\n")
        checks.append(f"    if ({control} !== 1'b0 && {control} !== 1'b1)\n")
        checks.append(f"      {report}(\"asynchronous reset\", \"{shown(control)}\", "
                      f"$sformatf(\"%b\", {control}));\n")
    for name, ports in block_rams:
        for side in "AB":
            if ports[f"WE{side}"] in ("1'h0", "1'b0"):
                continue
            address = ", ".join(ports[f"AD{side}{bit}"] for bit in range(13, -1, -1))
            enable, write_enable = ports[f"CE{side}"], ports[f"WE{side}"]
            selects = ", ".join(ports[f"CS{side}{bit}"] for bit in range(2, -1, -1))
            checks.append(f"  always @(posedge {ports[f'CLK{side}']} )\n")
            checks.append(f"    if ({enable} !== 1'b0 && (^{{ {enable}, {write_enable}, {selects} }} === 1'bx ||\n")
            checks.append(f"        ({write_enable} !== 1'b0 && ^{{ {address} }} === 1'bx)))\n")
            checks.append(f"      {report}(\"block RAM\", \"{shown(name)} port {side}\", "
                          f"$sformatf(\"clock enable %b write enable %b address %b\", {enable}, "
                          f"{write_enable}, {{ {address} }}));\n")

    end = max(position for position, line in enumerate(output) if line.strip() == "endmodule")
    output[end:end] = checks
    if memory_writes == 0 or not block_rams:
        fail("no memory write port or block RAM found, so the netlist is not what this script expects")
    open(target, "w").writelines(output)
    print(f"netlist_checks: {memory_writes} memory write statements, {len(resets)} asynchronous "
          f"controls by clock, {len(block_rams)} block RAMs checked, {power_on_blocks} power-on blocks")


if __name__ == "__main__":
    main()
