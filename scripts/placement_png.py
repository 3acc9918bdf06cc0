#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr netlist, coloured by unit, as a small PNG.

The legend is printed, not drawn, because the image tools here have no fonts."""
import json
import re
import subprocess
import sys

UNITS = [("g_direction[0]", "direction 0", "#1f77b4"), ("g_direction[1]", "direction 1", "#aec7e8"),
         ("g_direction[2]", "direction 2", "#2ca02c"), ("g_direction[3]", "direction 3", "#98df8a"),
         ("admission_core", "core", "#d62728"), ("key_store", "SDRAM controller", "#9467bd"),
         ("host_unit", "host", "#ff7f0e")]
OTHER = ("other", "#7f7f7f")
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
        if not match:
            continue
        label, colour = OTHER
        for prefix, unit_label, unit_colour in UNITS:
            if prefix in name:
                label, colour = unit_label, unit_colour
                break
        cells.append((int(match.group(1)), int(match.group(2)), label, colour, match.group(3)))
    if not cells:
        sys.exit("placement_png: no placed cells in the netlist")

    width = max(cell[0] for cell in cells) + 2
    height = max(cell[1] for cell in cells) + 2
    scale = 5

    # block RAMs and multipliers drawn larger than slices
    shapes = []
    counts = {}
    for x, y, label, colour, kind in cells:
        size = 3 if kind.startswith(("DP16KD", "MULT", "ALU")) else 1
        counts[(label, colour)] = counts.get((label, colour), 0) + 1
        shapes.append(f'<rect x="{x * scale}" y="{y * scale}" width="{size * scale}" '
                      f'height="{size * scale}" fill="{colour}" fill-opacity="0.6"/>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale}" '
           f'height="{height * scale}"><rect width="100%" height="100%" fill="white"/>'
           + "".join(shapes) + "</svg>")
    for (label, colour), count in sorted(counts.items()):
        print(f"{colour}  {label:18s} {count} placed cells")

    svg_path = sys.argv[2].rsplit(".", 1)[0] + ".svg"
    with open(svg_path, "w") as handle:
        handle.write(svg)
    subprocess.run(["magick", svg_path, "-resize", "640x", "-colors", "64", sys.argv[2]], check=True)


if __name__ == "__main__":
    main()
