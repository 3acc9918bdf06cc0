#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr netlist, coloured by top-level instance, as a small PNG."""
import json
import re
import subprocess
import sys

PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#7f7f7f", "#bcbd22", "#17becf"]
BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED.json OUT.png")
    netlist = json.load(open(sys.argv[1]))
    modules = netlist["modules"]
    top = next(name for name, module in modules.items()
               if module.get("attributes", {}).get("top"))

    cells = []
    for name, cell in modules[top]["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            unit = re.split(r"[.\[]", name.lstrip("\\"), maxsplit=1)[0]
            cells.append((int(match.group(1)), int(match.group(2)), unit, match.group(3)))
    if not cells:
        sys.exit("placement_png: no placed cells in the netlist")

    units = sorted({unit for _, _, unit, _ in cells})
    colour = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    width = max(x for x, _, _, _ in cells) + 2
    height = max(y for _, y, _, _ in cells) + 2
    scale = 5
    legend = 14 * len(units) + 10

    # block RAMs and multipliers drawn larger than slices
    shapes = []
    for x, y, unit, kind in cells:
        size = 3 if kind.startswith(("DP16KD", "MULT", "ALU")) else 1
        shapes.append(f'<rect x="{x * scale}" y="{y * scale}" width="{size * scale}" '
                      f'height="{size * scale}" fill="{colour[unit]}" fill-opacity="0.6"/>')
    for index, unit in enumerate(units):
        y = height * scale + 14 * index + 12
        shapes.append(f'<rect x="4" y="{y - 9}" width="10" height="10" fill="{colour[unit]}"/>'
                      f'<text x="20" y="{y}" font-size="11" font-family="sans-serif">{unit}</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale}" '
           f'height="{height * scale + legend}"><rect width="100%" height="100%" fill="white"/>'
           + "".join(shapes) + "</svg>")

    svg_path = sys.argv[2].rsplit(".", 1)[0] + ".svg"
    with open(svg_path, "w") as handle:
        handle.write(svg)
    subprocess.run(["magick", svg_path, "-resize", "640x", "-colors", "64", sys.argv[2]], check=True)


if __name__ == "__main__":
    main()
