#!/usr/bin/env python3
"""Interface budgets of the budgets chapter from the routed pin paths of one seed.

usage: io_budgets.py REPORT.json (--crossings FILE | --row46 NS)
"""
import argparse
import re
import sys
from decimal import Decimal, ROUND_HALF_DOWN, ROUND_HALF_UP

from pin_paths import ReportError, clock_name, pin_arrivals, read_nets

CENT = Decimal("0.01")
ROW46 = re.compile(r"^pins -> clk_ctrl: (\d+\.\d+) ns on row 46\b", re.MULTILINE)

# device figures, speed grade 7
LVCMOS33_OUT = (Decimal("1.903"), Decimal("2.433"))
LVCMOS33_IN = (Decimal("0.956"), Decimal("1.055"))
LVCMOS25_OUT = (Decimal("1.841"), Decimal("1.844"))
LVCMOS25_IN = (Decimal("0.857"), Decimal("0.940"))
ODDR_LVCMOS33 = (Decimal("2.764"), Decimal("3.298"))
TRISTATE_LVCMOS33 = (Decimal("2.158"), Decimal("2.783"))
REGISTER_HOLD = Decimal("0.27")


def figure(value):
    # nextpnr counts whole picoseconds and the report holds them as single-precision floats
    # (8.535 as 8.53499984), so go back to picoseconds before rounding to 10 ps
    return Decimal(f"{float(value):.3f}").quantize(CENT, rounding=ROUND_HALF_UP)


def margin(value):
    # an exact half goes to the smaller margin
    return value.quantize(CENT, rounding=ROUND_HALF_DOWN if value >= 0 else ROUND_HALF_UP)


def pin_path(arrivals, pin, kind, clock, paths=None):
    entry = arrivals.get((pin, kind, clock))
    if entry is None:
        raise ReportError(f"no {kind} path of {pin} on {clock} in the report")
    earliest, latest, count = entry
    if paths is not None and count != paths:
        raise ReportError(f"{pin} {kind}: {count} paths in the report, expected {paths}")
    return figure(earliest), figure(latest)


def flash_clock_path(nets):
    # USRMCLK is instance flash_clock of cac_top, fed by the flash_sck register
    try:
        found = [(net, endpoint) for net in nets for endpoint in net["endpoints"]
                 if endpoint["cell"] == "flash_clock"]
        if len(found) != 1:
            raise ReportError(f"{len(found)} paths into USRMCLK (flash_clock) in the report, expected 1")
        net, endpoint = found[0]
        if clock_name(net["event"]) != "clk_ctrl":
            raise ReportError(f"USRMCLK input launched on {net['event']}, expected a clk_ctrl register")
        earliest, latest = (float(value) for value in endpoint["delay"])
    except (KeyError, TypeError, ValueError) as error:
        raise ReportError(f"unreadable path into USRMCLK ({type(error).__name__}: {error})")
    return figure(earliest), figure(latest)


def row46_of(path):
    try:
        if path == "-":
            text = sys.stdin.read()
        else:
            with open(path) as file:
                text = file.read()
    except OSError as error:
        raise ReportError(str(error))
    found = ROW46.findall(text)
    if len(found) != 1:
        raise ReportError(f"{len(found)} row 46 lines (pins -> clk_ctrl) in {path}, expected 1")
    return Decimal(found[0])


def nanoseconds(text):
    if not re.fullmatch(r"\d+(\.\d+)?", text):
        raise argparse.ArgumentTypeError(f"not a delay in ns: {text}")
    return figure(text)


def span(pair):
    return f"{pair[0]:.2f}" if pair[0] == pair[1] else f"{pair[0]:.2f} to {pair[1]:.2f}"


def joined(*pairs):
    return min(pair[0] for pair in pairs), max(pair[1] for pair in pairs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="detailed_report.json of the routed seed")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--crossings", help="output of the crossing check on the same seed, - for stdin")
    source.add_argument("--row46", type=nanoseconds, help="flash MISO pad to any register, ns")
    arguments = parser.parse_args()

    try:
        nets = read_nets(arguments.report)
        arrivals = pin_arrivals(nets)
        sck = flash_clock_path(nets)
        miso_any = arguments.row46 if arguments.crossings is None else row46_of(arguments.crossings)
        paths = {
            "flash_mosi": pin_path(arrivals, "flash_mosi", "out", "clk_ctrl"),
            "flash_cs_n": pin_path(arrivals, "flash_cs_n", "out", "clk_ctrl"),
            "flash_miso": pin_path(arrivals, "flash_miso", "in", "clk_ctrl"),
            "mdc": joined(pin_path(arrivals, "phy_a_mdc", "out", "clk_ctrl"),
                          pin_path(arrivals, "phy_b_mdc", "out", "clk_ctrl")),
            "mdio_out": joined(*(pin_path(arrivals, pin, kind, "clk_ctrl")
                                 for pin in ("phy_a_mdio", "phy_b_mdio") for kind in ("out", "enable"))),
            "mdio_in": joined(pin_path(arrivals, "phy_a_mdio", "in", "clk_ctrl"),
                              pin_path(arrivals, "phy_b_mdio", "in", "clk_ctrl")),
            "spi_sck": pin_path(arrivals, "spi_sck", "in", "clk_ctrl", 1),
            "spi_mosi": pin_path(arrivals, "spi_mosi", "in", "clk_ctrl", 1),
            "spi_cs_n": pin_path(arrivals, "spi_cs_n", "in", "clk_ctrl", 1),
            "spi_miso": pin_path(arrivals, "spi_miso", "out", "clk_ctrl"),
            "spi_miso_enable": pin_path(arrivals, "spi_miso", "enable", "<async>"),
            "dq_enable": pin_path(arrivals, "sdram_dq", "enable", "clk_sdram", 32),
        }
        if miso_any < paths["flash_miso"][1]:
            raise ReportError(f"row 46 ({miso_any} ns) is shorter than the flash MISO path to its first "
                              f"registers ({paths['flash_miso'][1]} ns), so the two come from different designs")
    except ReportError as error:
        print(f"io_budgets: {error}", file=sys.stderr)
        sys.exit(2)

    print("Routed figure (ns)")
    for label, value in (
            ("flash_sck register to USRMCLK", span(sck)),
            ("flash MOSI register to pad", span(paths["flash_mosi"])),
            ("flash CS_N register to pad", span(paths["flash_cs_n"])),
            ("flash MISO pad to its first registers", span(paths["flash_miso"])),
            ("flash MISO pad to any register, row 46", f"{miso_any:.2f}"),
            ("MDC register to pad, both links", span(paths["mdc"])),
            ("MDIO data and enable registers to pad, both links", span(paths["mdio_out"])),
            ("MDIO pad to synchronizer, both links", span(paths["mdio_in"])),
            ("SPI SCK pad to synchronizer", span(paths["spi_sck"])),
            ("SPI MOSI pad to synchronizer", span(paths["spi_mosi"])),
            ("SPI CS_N pad to synchronizer", span(paths["spi_cs_n"])),
            ("SPI MISO register to pad", span(paths["spi_miso"])),
            ("SPI CS_N pad to MISO tristate", span(paths["spi_miso_enable"])),
            ("SDRAM DQ enable register to tristate, 32 pins", span(paths["dq_enable"]))):
        print(f"  {label:52s} {value}")

    # SDRAM write data, counted from the clk_sdram edge that turns the enable on
    enable_early, enable_late = paths["dq_enable"]
    pads_on_late = enable_late + TRISTATE_LVCMOS33[1]
    first_beat = Decimal("10.0") + ODDR_LVCMOS33[0]
    read_released = (Decimal("-20.0") + Decimal("5.0") + ODDR_LVCMOS33[1] + Decimal("0.5")
                     + Decimal("6.0") + Decimal("0.5"))
    pads_on_early = enable_early + TRISTATE_LVCMOS33[0]

    # flash, MISO taken at E0 + 40 ns
    sck_early, sck_late = sck
    mosi_early, mosi_late = paths["flash_mosi"]
    cs_early, cs_late = paths["flash_cs_n"]
    read_setup = Decimal(40) - (sck_late + Decimal("6.0") + Decimal("0.5") + Decimal("7.0")
                                + Decimal("0.5") + LVCMOS33_IN[1] + miso_any)
    read_hold = (sck_early + Decimal("3.0") + Decimal("0.5") + Decimal("1.0") - REGISTER_HOLD
                 + Decimal("0.5") + LVCMOS33_IN[0] + paths["flash_miso"][0])
    write_setup = ((Decimal(20) + sck_early + Decimal("3.0") + Decimal("0.5"))
                   - (mosi_late + LVCMOS33_OUT[1] + Decimal("0.5")) - Decimal("2.0"))
    write_hold = ((Decimal(40) + mosi_early + LVCMOS33_OUT[0] + Decimal("0.5"))
                  - (Decimal(20) + sck_late + Decimal("6.0") + Decimal("0.5")) - Decimal("3.0"))

    # CS_N falls 40 ns ahead of the first bit and rises with MOSI's last change
    select_setup = ((Decimal(60) + sck_early + Decimal("3.0") + Decimal("0.5"))
                    - (cs_late + LVCMOS33_OUT[1] + Decimal("0.5")) - Decimal("2.0"))
    select_hold = ((Decimal(40) + cs_early + LVCMOS33_OUT[0] + Decimal("0.5"))
                   - (Decimal(20) + sck_late + Decimal("6.0") + Decimal("0.5")) - Decimal("3.0"))

    # MDIO
    mdc_early, mdc_late = paths["mdc"]
    mdio_early, mdio_late = paths["mdio_out"]
    mdio_in_early, mdio_in_late = paths["mdio_in"]
    mdio_write_setup = (Decimal(180) + (mdc_early + LVCMOS25_OUT[0]) - (mdio_late + LVCMOS25_OUT[1])
                        - Decimal(10))
    mdio_write_hold = (Decimal(220) + (mdio_early + LVCMOS25_OUT[0]) - (mdc_late + LVCMOS25_OUT[1])
                       - Decimal(10))
    mdio_read_setup = Decimal(400) - Decimal(40) - (mdc_late + LVCMOS25_OUT[1] + Decimal("0.5") + Decimal(300)
                                                    + Decimal("0.5") + LVCMOS25_IN[1] + mdio_in_late)
    mdio_read_hold = (Decimal(40) + mdc_early + LVCMOS25_OUT[0] + Decimal("0.5") + Decimal("0.5")
                      + LVCMOS25_IN[0] + mdio_in_early - REGISTER_HOLD)

    # SPI slave, times from the SCK edge at the pins
    skew_early = (paths["spi_sck"][0] + LVCMOS33_IN[0]) - (paths["spi_mosi"][1] + LVCMOS33_IN[1])
    skew_late = (paths["spi_sck"][1] + LVCMOS33_IN[1]) - (paths["spi_mosi"][0] + LVCMOS33_IN[0])
    sampled_late = skew_late + Decimal(20)
    miso_early = paths["spi_sck"][0] + LVCMOS33_IN[0] + Decimal(40) + paths["spi_miso"][0] + LVCMOS33_OUT[0]
    miso_late = paths["spi_sck"][1] + LVCMOS33_IN[1] + Decimal(60) + paths["spi_miso"][1] + LVCMOS33_OUT[1]

    print("Derived figure (ns)")
    for label, value in (
            ("SDRAM pads driving, latest", f"{pads_on_late:.3f}"),
            ("SDRAM first beat at the pin, earliest", f"{first_beat:.3f}"),
            ("SDRAM read data released at the pin, latest", f"{read_released:.3f}"),
            ("SDRAM pads driving, earliest", f"{pads_on_early:.3f}"),
            ("SPI SCK path less MOSI path, at the synchronizer", f"{skew_early:.3f} to {skew_late:.3f}"),
            ("SPI MOSI sampled after the SCK edge at the pins", f"{skew_early:.3f} to {sampled_late:.3f}"),
            ("SPI MISO change after the SCK edge at the pins", f"{miso_early:.3f} to {miso_late:.3f}")):
        print(f"  {label:52s} {value}")

    budgets = (
        ("SDRAM write data, pads driving before the first beat", first_beat - pads_on_late),
        ("SDRAM idle bus between read and write data",
         pads_on_early - read_released - Decimal("0.3") - Decimal("0.2")),
        ("flash read setup", read_setup),
        ("flash read hold", read_hold),
        ("flash write setup", write_setup),
        ("flash write hold", write_hold),
        ("flash CS_N setup", select_setup),
        ("flash CS_N hold", select_hold),
        ("MDIO write setup", mdio_write_setup),
        ("MDIO write hold", mdio_write_hold),
        ("MDIO read setup", mdio_read_setup),
        ("MDIO read hold", mdio_read_hold),
        ("SPI MOSI hold against 25 ns", Decimal(25) - sampled_late),
        ("SPI MISO against 40 ns", miso_early - Decimal(40)),
        ("SPI MISO against 90 ns", Decimal(90) - miso_late))

    print("Budget margin (ns)")
    missed = []
    for label, value in budgets:
        verdict = "met" if value >= 0 else "NOT MET"
        print(f"  {label:52s} {margin(value):8.2f}  {verdict}")
        if value < 0:
            missed.append(label)
    for label in missed:
        print(f"FAIL {label}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
