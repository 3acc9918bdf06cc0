#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr netlist, or the cell list that
placed_cells.py writes before routing, coloured by unit, as a small PNG.

The legend is printed, not drawn, because the image tools here have no fonts."""
import json
import os
import re
import subprocess
import sys

UNITS = [("g_direction[0]", "direction 0", "#1f77b4"), ("g_direction[1]", "direction 1", "#aec7e8"),
         ("g_direction[2]", "direction 2", "#2ca02c"), ("g_direction[3]", "direction 3", "#98df8a"),
         ("g_sig_half", "signature table", "#8c564b"), ("g_source_half", "source table", "#e377c2"),
         ("admission_core.service.", "service quota", "#bcbd22"),
         ("admission_core", "core", "#d62728"), ("key_store", "SDRAM controller", "#9467bd"),
         ("host_unit", "host", "#ff7f0e")]
OTHER = ("other", "#7f7f7f")
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def placed(path):
    if path.endswith(".tsv"):
        for line in open(path):
            name, kind, x, y = line.rstrip("\n").split("\t")
            yield name, int(x), int(y), kind
        return
    netlist = json.load(open(path))
    modules = netlist["modules"]
    top = next(name for name, module in modules.items()
               if module.get("attributes", {}).get("top"))
    for name, cell in modules[top]["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            yield name, int(match.group(1)), int(match.group(2)), cell["type"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED.json|PLACED.tsv OUT.png")
    cells = []
    for name, x, y, kind in placed(sys.argv[1]):
        label, colour = OTHER
        for prefix, unit_label, unit_colour in UNITS:
            if prefix in name:
                label, colour = unit_label, unit_colour
                break
        cells.append((x, y, label, colour, kind))
    if not cells:
        sys.exit("placement_png: no placed cells in the netlist")

    width = max(cell[0] for cell in cells) + 2
    height = max(cell[1] for cell in cells) + 2
    scale = 5

    # paint into a raster at 60% opacity, block RAMs and multipliers larger than slices
    row = width * scale * 3
    pixels = bytearray(b"\xff" * (row * height * scale))
    counts = {}
    # block RAMs and multipliers last, so that logic does not paint over them
    cells.sort(key=lambda cell: cell[4].startswith(("DP16KD", "MULT", "ALU")))
    for x, y, label, colour, kind in cells:
        size = 3 if kind.startswith(("DP16KD", "MULT", "ALU")) else 1
        counts[(label, colour)] = counts.get((label, colour), 0) + 1
        rgb = [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
        for line in range(y * scale, min((y + size) * scale, height * scale)):
            for column in range(x * scale, min((x + size) * scale, width * scale)):
                at = line * row + column * 3
                for channel in range(3):
                    pixels[at + channel] = (2 * pixels[at + channel] + 3 * rgb[channel]) // 5
    for (label, colour), count in sorted(counts.items()):
        print(f"{colour}  {label:18s} {count} placed cells")

    raster_path = sys.argv[2].rsplit(".", 1)[0] + ".ppm"
    with open(raster_path, "wb") as handle:
        handle.write(f"P6 {width * scale} {height * scale} 255\n".encode() + pixels)
    subprocess.run(["magick", raster_path, "-resize", "640x", "-colors", "64", sys.argv[2]], check=True)
    os.remove(raster_path)


if __name__ == "__main__":
    main()
