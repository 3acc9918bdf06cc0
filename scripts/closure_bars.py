#!/usr/bin/env python3
"""Release bars of the routed seeds: every clock 10% above its target, no hold line, 169 DP16KD."""
import argparse
import re
import sys

SETUP = re.compile(r"^setup (\S+)\s+([\d.]+) MHz\s+target\s+([\d.]+)\s+(PASS|FAIL)$")
HOLD = re.compile(r"^hold  (.*)$")
BLOCK_RAMS = re.compile(r"^use   DP16KD\s+(\d+) /")
CLOCK_NAMES = {"$glbnet$clk_core": "clk_core", "$glbnet$clk_tx": "clk_tx", "$glbnet$clk_sdram": "clk_sdram",
               "$glbnet$clk_ctrl": "clk_ctrl"}
CLOCK_NAMES.update({f"$glbnet$phy{port}_rxc$TRELLIS_IO_IN": f"rx_clk {port}" for port in range(4)})


def read_seed(path):
    clocks, hold, block_rams = {}, None, None
    for line in open(path).read().splitlines():
        match = SETUP.match(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = HOLD.match(line)
        if match:
            hold = match.group(1)
        match = BLOCK_RAMS.match(line)
        if match:
            block_rams = int(match.group(1))
    return clocks, hold, block_rams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+", help="summary.txt of each routed seed")
    parser.add_argument("--margin", type=float, default=0.10)
    parser.add_argument("--block-rams", type=int, default=169)
    args = parser.parse_args()

    failures = []
    rows = {}
    for index, path in enumerate(args.summaries):
        try:
            clocks, hold, block_rams = read_seed(path)
        except OSError as error:
            sys.exit(f"closure_bars: {error}")
        if set(clocks) != set(CLOCK_NAMES):
            failures.append(f"{path}: clocks {sorted(clocks)} are not the design's eight")
        if hold is None:
            failures.append(f"{path}: no hold line")
        elif hold != "no violations reported":
            failures.append(f"{path}: hold {hold}")
        if block_rams != args.block_rams:
            failures.append(f"{path}: {block_rams} DP16KD, not {args.block_rams}")
        for name, (achieved, target) in clocks.items():
            bar = target * (1 + args.margin)
            rows.setdefault(name, [target, bar, []])[2].append(achieved)
            if achieved < bar:
                failures.append(f"{path}: {CLOCK_NAMES.get(name, name)} {achieved:.2f} MHz below {bar:.2f}")

    print(f"| Clock | Target (MHz) | Bar (MHz) | {' | '.join(f'Seed {i + 1}' for i in range(len(args.summaries)))} | Lowest margin |")
    print(f"|---|---|---|{'---|' * len(args.summaries)}---|")
    for name in sorted(rows, key=lambda clock: CLOCK_NAMES.get(clock, clock)):
        target, bar, figures = rows[name]
        lowest = min(figures) / target - 1
        print(f"| {CLOCK_NAMES.get(name, name)} | {target:g} | {bar:g} | "
              f"{' | '.join(f'{figure:.2f}' for figure in figures)} | {100 * lowest:.1f}% |")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS every clock {100 * args.margin:.0f}% above its target on {len(args.summaries)} seeds, "
          f"no hold violation, {args.block_rams} DP16KD")


if __name__ == "__main__":
    main()
