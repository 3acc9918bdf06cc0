#!/usr/bin/env python3
"""Check the pin constraints against the device database and write the pin and bank plan.

usage: pinplan.py [--lpf FILE] [--top FILE] [--iodb FILE] [--write RST | --compare RST | --check]

Every port bit of the top level must have exactly one pin and one I/O standard, on the
bank and with the pin function that the plan below gives it. Any mismatch is printed
and the script exits with status 1. --check also requires doc/pins.rst to be current.
"""
import argparse
import collections
import json
import os
import re
import sys
import textwrap

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_IODB = os.path.join(
    os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"), "ECP5", DEVICE, "iodb.json")

# bank supply voltages fixed by the card
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "3.3", 4: "3.3", 7: "2.5", 8: "3.3"}
STANDARD_VCCIO = {"LVCMOS25": "2.5", "LVCMOS33": "3.3"}

# plan: first matching pattern wins; banks, I/O standard, required pin function
PLAN = [
    (r"phy0_rxc", {7}, "LVCMOS25", r"PCLKT7_0"),
    (r"phy1_rxc", {7}, "LVCMOS25", r"PCLKT7_1"),
    (r"phy2_rxc", {2}, "LVCMOS25", r"PCLKT2_0"),
    (r"phy3_rxc", {2}, "LVCMOS25", r"PCLKT2_1"),
    (r"phy[01]_.*|phy_a_.*", {7}, "LVCMOS25", None),
    (r"phy[23]_.*|phy_b_.*", {2}, "LVCMOS25", None),
    (r"sdram_.*", {3, 4}, "LVCMOS33", None),
    (r"clk_ref", {0, 1}, "LVCMOS33", r"PCLKT[01]_[01]"),
    (r"card_reset_n|program_n|spi_.*|host_irq", {0, 1}, "LVCMOS33", None),
    (r"flash_cs_n", {8}, "LVCMOS33", r".*CSSPIN.*"),
    (r"flash_mosi", {8}, "LVCMOS33", r"D0/MOSI.*"),
    (r"flash_miso", {8}, "LVCMOS33", r"D1/MISO.*"),
]

# clock inputs and their FREQUENCY constraints in MHz
CLOCKS = {"clk_ref": 25.0, "phy0_rxc": 125.0, "phy1_rxc": 125.0,
          "phy2_rxc": 125.0, "phy3_rxc": 125.0}

# clock outputs, made in ODDRX1F cells
OUTPUT_CLOCKS = {"phy0_txc": 125.0, "phy1_txc": 125.0, "phy2_txc": 125.0, "phy3_txc": 125.0,
                 "sdram_clk": 100.0}

# SDRAM pins per bank
SDRAM_BANK_USE = {4: 14, 3: 43}
SDRAM_PINS = 57

# dedicated pins driven by the design in addition to the package I/O in the LPF
DEDICATED = [("CCLK", "flash clock, driven through USRMCLK", "USRMCLK")]

# interfaces for the bank arithmetic, first matching pattern wins; every port bit needs one
INTERFACES = [
    (r"phy[01]_.*|phy_a_.*", "link A: PHY 0 and PHY 1 RGMII, MDC, MDIO, two PHY resets"),
    (r"phy[23]_.*|phy_b_.*", "link B: PHY 2 and PHY 3 RGMII, MDC, MDIO, two PHY resets"),
    (r"sdram_.*", "32-bit SDR SDRAM"),
    (r"spi_.*|host_irq", "host SPI slave and interrupt"),
    (r"clk_ref|card_reset_n|program_n", "reference clock, card reset, PROGRAMN drive"),
    (r"flash_.*", "configuration flash"),
]


def fail_list():
    errors = []

    def error(message):
        errors.append(message)
    return errors, error


def read_iodb(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        meta = metadata[(location["col"], location["row"], location["pio"])]
        pins[pin] = {"bank": meta["bank"], "function": meta.get("function", "")}
    return pins


def read_ports(path):
    """Port bits of the top module, from its ANSI header."""
    text = open(path).read()
    header = text[text.index("("):text.index(");")]
    header = re.sub(r"/\*.*?\*/", "", header, flags=re.S)
    header = re.sub(r"//[^\n]*", "", header)
    ports = []
    pattern = re.compile(
        r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
    for direction, msb, lsb, name in pattern.findall(header):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
        else:
            ports.append((name, direction))
    return ports, text


def read_lpf(path, error):
    locations, standards, frequencies = {}, {}, {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            if match[1] in locations:
                error(f"line {number}: {match[1]} located twice")
            locations[match[1]] = match[2]
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line)
        if match:
            settings = dict(item.split("=", 1) for item in match[2].split())
            if "IO_TYPE" not in settings:
                error(f"line {number}: {match[1]} has no IO_TYPE")
            standards[match[1]] = settings
            continue
        match = re.fullmatch(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', line)
        if match:
            frequencies[match[1]] = float(match[2])
            continue
        error(f"line {number}: not understood: {line}")
    return locations, standards, frequencies


def plan_for(port):
    base = port.split("[")[0]
    for pattern, banks, standard, function in PLAN:
        if re.fullmatch(pattern, base):
            return banks, standard, function
    return None


def check(pins, ports, top_text, locations, standards, frequencies, error):
    port_names = {name for name, _ in ports}

    # every port bit located, and nothing else
    for name, _ in ports:
        if name not in locations:
            error(f"{name}: no LOCATE")
        if name not in standards:
            error(f"{name}: no IOBUF")
    for name in sorted(set(locations) | set(standards)):
        if name not in port_names:
            error(f"{name}: constrained but not a port of the top level")

    # pins exist, are used once, and sit where the plan puts them
    users = collections.defaultdict(list)
    for name, pin in locations.items():
        users[pin].append(name)
        if pin not in pins:
            error(f"{name}: pin {pin} does not exist in {PACKAGE}")
            continue
        plan = plan_for(name)
        if plan is None:
            error(f"{name}: no plan entry")
            continue
        banks, standard, function = plan
        bank = pins[pin]["bank"]
        if bank not in banks:
            error(f"{name}: pin {pin} is in bank {bank}, plan says {sorted(banks)}")
        if function and not re.fullmatch(function, pins[pin]["function"]):
            error(f"{name}: pin {pin} has function '{pins[pin]['function']}', plan needs {function}")
        io_type = standards.get(name, {}).get("IO_TYPE")
        if io_type and io_type != standard:
            error(f"{name}: IO_TYPE {io_type}, plan says {standard}")
        if io_type and STANDARD_VCCIO.get(io_type) != BANK_VCCIO.get(bank):
            error(f"{name}: {io_type} does not fit bank {bank} at {BANK_VCCIO.get(bank)} V")
    for pin, names in users.items():
        if len(names) > 1:
            error(f"pin {pin} used by {', '.join(sorted(names))}")

    # SDRAM split between the bottom bank and bank 3
    sdram = collections.Counter(
        pins[pin]["bank"] for name, pin in locations.items()
        if name.startswith("sdram_") and pin in pins)
    if sum(sdram.values()) != SDRAM_PINS:
        error(f"SDRAM has {sum(sdram.values())} pins, expected {SDRAM_PINS}")
    for bank, count in SDRAM_BANK_USE.items():
        if sdram[bank] != count:
            error(f"SDRAM uses {sdram[bank]} pins of bank {bank}, plan says {count}")

    # clocks
    for clock, mhz in CLOCKS.items():
        if frequencies.get(clock) != mhz:
            error(f"{clock}: FREQUENCY {frequencies.get(clock)} MHz, expected {mhz}")
    for clock in frequencies:
        if clock not in CLOCKS:
            error(f"{clock}: FREQUENCY on a port that is not a clock input")

    for _, _, primitive in DEDICATED:
        if not re.search(rf"\b{primitive}\b", top_text):
            error(f"top level does not instantiate {primitive}")

    for name, _ in ports:
        if interface_of(name) is None:
            error(f"{name}: no interface entry")


def interface_of(port):
    base = port.split("[")[0]
    for pattern, interface in INTERFACES:
        if re.fullmatch(pattern, base):
            return interface
    return None


def function_text(function):
    return function if function else "general"


def settings_text(settings):
    words = []
    if "DRIVE" in settings:
        words.append(f"{settings['DRIVE']} mA")
    if "SLEWRATE" in settings:
        words.append(f"{settings['SLEWRATE'].lower()} slew")
    if "PULLMODE" in settings:
        words.append({"UP": "pull-up", "DOWN": "pull-down", "NONE": "no pull"}.get(
            settings["PULLMODE"], settings["PULLMODE"].lower()))
    return ", ".join(words)


def clock_use(name, function):
    base = name.split("[")[0]
    if base in CLOCKS:
        return f"clock, {CLOCKS[base]:g} MHz"
    if base in OUTPUT_CLOCKS:
        return f"clock, {OUTPUT_CLOCKS[base]:g} MHz"
    if "PCLK" in function or "GPLL" in function:
        return "data"
    return ""


def render(pins, ports, locations, standards):
    direction = dict(ports)
    per_bank = collections.Counter(info["bank"] for info in pins.values())
    used = collections.Counter(pins[pin]["bank"] for pin in locations.values())
    sdram_bank3 = sum(1 for name, pin in locations.items()
                      if name.startswith("sdram_") and pins[pin]["bank"] == 3)
    spare3 = sorted((pin for pin, info in pins.items()
                     if info["bank"] == 3 and pin not in locations.values()),
                    key=lambda pin: (len(pin), pin))
    bottom = per_bank[4] + per_bank[8]
    total = len(locations) + len(DEDICATED)

    def key(name):
        base, _, bit = name.partition("[")
        return (base, int(bit.rstrip("]")) if bit else -1)

    lines = []
    out = lines.append

    def paragraph(text):
        lines.extend(textwrap.wrap(text, width=88))
        out("")

    out(".. Generated by scripts/pinplan.py from constraints/cac.lpf and the Trellis device")
    out("   database. Edit the constraints and run the script again, never this page.")
    out("")
    out("Pin and bank plan")
    out("=================")
    out("")
    paragraph(
        f"The design uses {total} I/O of the {DEVICE} in {PACKAGE}: {len(locations)} package "
        "pins in the constraints and the dedicated CCLK pin, which the flash clock reaches "
        f"through USRMCLK. The package has {len(pins)} user I/O.")
    paragraph(
        "Release 1.1 keeps the pins, banks and I/O standards of release 1.0. ``make "
        "plan-check`` compares every port's pin, bank and I/O settings, with the clock plan, "
        "against those of release 1.0 (commit aaa7967) and fails on any difference.")
    out("Banks")
    out("-----")
    out("")
    paragraph(
        "The card fixes the bank supplies. The PHYs sit on the 2.5 V banks of the left and "
        "right edges, the SDRAM on the bottom edge and the lower right, the flash on the "
        "configuration bank, and the host bus and reference clock on the top edge. Each "
        "receive clock enters on a PCLK pin of its own bank.")
    rows = [("Bank", "Edge", "VCCIO", "Pins", "Used", "Spare")]
    edges = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left",
             7: "left", 8: "bottom"}
    for bank in sorted(per_bank):
        rows.append((str(bank), edges.get(bank, ""), BANK_VCCIO.get(bank, "unused") +
                     (" V" if bank in BANK_VCCIO else ""), str(per_bank[bank]),
                     str(used[bank]), str(per_bank[bank] - used[bank])))
    lines.extend(table(rows))
    out("")
    paragraph(
        f"The bottom edge holds bank 4 with {per_bank[4]} user pins and bank 8 with "
        f"{per_bank[8]} dual-purpose configuration pins, {bottom} in all, against the "
        f"{SDRAM_PINS} pins of the 32-bit SDRAM, and bank 8 also serves the flash. The SDRAM "
        f"therefore takes every pin of bank 4 and {sdram_bank3} of the {per_bank[3]} pins of "
        "bank 3, next to it at the lower-right corner. The spare pins of bank 3 are " +
        ", ".join(f"{pin} ({function_text(pins[pin]['function'])})" for pin in spare3) +
        ". The input pins of the lower-right PLL (PLL B) carry SDRAM signals, so PLL B "
        "takes its reference from the reference clock pin over the primary clock network.")
    paragraph(
        "The dual-purpose pins of bank 8 are released to user logic after configuration, "
        "because the constraints keep no configuration port. CCLK is a dedicated pin that "
        "user logic drives only through USRMCLK. The flash chip select is on CSSPIN, the "
        "master SPI chip select with which the device boots from the flash.")
    out("Interfaces")
    out("----------")
    out("")
    groups = collections.OrderedDict((interface, []) for _, interface in INTERFACES)
    for name, pin in locations.items():
        groups[interface_of(name)].append(pins[pin]["bank"])
    link = len(groups[INTERFACES[0][1]])
    paragraph(
        "Each interface stays within the banks that the card gives it. A link needs two "
        "PHYs of 12 RGMII pins (RXC, RX_CTL, four RXD, TXC, TX_CTL, four TXD), its MDC and "
        f"MDIO and two PHY resets, {link} pins against the {per_bank[7]} of bank 7 and the "
        f"{per_bank[2]} of bank 2. The SDRAM needs {SDRAM_PINS} pins: 32 data, 13 address, "
        "2 bank and 4 byte-mask pins and 6 for the clock, CKE, CS, RAS, CAS and WE.")
    rows = [("Interface", "Pins", "Banks")]
    for interface, banks in groups.items():
        count = collections.Counter(banks)
        extra = [pin for pin, _, _ in DEDICATED] if interface == "configuration flash" else []
        rows.append((interface, str(len(banks) + len(extra)),
                     ", ".join(f"{bank} ({count[bank]})" for bank in sorted(count, reverse=True))
                     + "".join(f", {pin} (dedicated)" for pin in extra)))
    rows.append(("total", str(total), ""))
    lines.extend(table(rows))
    out("")
    out("Clock pins")
    out("----------")
    out("")
    paragraph(
        "Every clock input sits on a true PCLK pin: the reference clock on " +
        function_text(pins[locations["clk_ref"]]["function"]) + " of bank 0, which feeds "
        "both PLLs, and each RXC on a PCLKT pin of its own bank, from which it clocks the "
        "IDDRX1F cells of its RGMII inputs over the primary clock network. PLL B takes the "
        "reference over the primary network too, because its own input pins carry SDRAM "
        "address bits. Every other PCLK, GR_PCLK or PLL input pin in the table carries data "
        "and is marked so in the clock column. The transmit clocks and the SDRAM clock leave "
        "through ODDRX1F cells like their data, and the flash clock through USRMCLK.")
    paragraph(
        "The constraints ask for 8 mA and a fast slew on the RGMII transmit and SDRAM "
        "outputs. nextpnr sets a drive only on 3.3 V pins, so the 2.5 V RGMII outputs run "
        "at the default drive, which the board's signal integrity check must accept. The "
        "card reset, the host SPI select and the flash MISO have pull-ups, so an undriven "
        "card reset or select reads inactive and an undriven MISO reads 1.")
    out("Pins")
    out("----")
    out("")
    rows = [("Port", "Direction", "Pin", "Bank", "I/O standard", "Settings", "Pin function",
             "Clock use")]
    for name in sorted(locations, key=lambda name: (pins[locations[name]]["bank"], key(name))):
        pin = locations[name]
        function = function_text(pins[pin]["function"])
        rows.append((name, direction.get(name, ""), pin, str(pins[pin]["bank"]),
                     standards[name]["IO_TYPE"], settings_text(standards[name]), function,
                     clock_use(name, function)))
    for pin, use, _ in DEDICATED:
        rows.append((use.split(",")[0], "output", pin, "8", "LVCMOS33", "",
                     "dedicated, " + use.split(", ")[1], "clock, 25 MHz"))
    lines.extend(table(rows))
    out("")
    return "\n".join(lines)


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    formatted = [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                 for row in rows]
    return [rule, formatted[0], rule] + formatted[1:] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lpf", default="constraints/cac.lpf")
    parser.add_argument("--top", default="rtl/top/cac_top.sv")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    output = parser.add_mutually_exclusive_group()
    output.add_argument("--write", metavar="RST")
    output.add_argument("--compare", metavar="RST")
    output.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    if arguments.check:
        arguments.compare = "doc/pins.rst"

    errors, error = fail_list()
    for path in (arguments.lpf, arguments.top, arguments.iodb):
        if not os.path.isfile(path):
            error(f"missing input {path}")
    if errors:
        report(errors)

    pins = read_iodb(arguments.iodb)
    ports, top_text = read_ports(arguments.top)
    if not ports:
        error(f"no ports found in {arguments.top}")
    locations, standards, frequencies = read_lpf(arguments.lpf, error)
    check(pins, ports, top_text, locations, standards, frequencies, error)
    if errors:
        report(errors)

    text = render(pins, ports, locations, standards)
    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write(text)
    if arguments.compare:
        current = open(arguments.compare).read() if os.path.isfile(arguments.compare) else ""
        if current != text:
            report([f"{arguments.compare} is out of date, run pinplan.py --write"])
    print(f"pinplan: {len(locations)} pins and {len(DEDICATED)} dedicated pin checked, "
          f"{len(ports)} port bits, no mismatch")


def report(errors):
    for message in errors:
        print(f"pinplan: {message}", file=sys.stderr)
    print(f"pinplan: {len(errors)} mismatch(es)", file=sys.stderr)
    sys.exit(1)


if __name__ == "__main__":
    main()
