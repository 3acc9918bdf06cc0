#!/usr/bin/env python3
"""Draw the pair hash masks of the service map, or check them against rtl/cac_pkg.sv."""
import argparse
import random
import re
import sys

TABLES, SET_BITS, KEY_BITS = 5, 9, 28
TENANT = 18   # key bit of tenant bit 0
SEED = 0


def draw(seed=SEED):
    rng = random.Random(seed)
    masks = []
    for table in range(TABLES):
        low_quotient = list(range(9))   # side, tcp and port[15:9] are quotient bits 8 to 0
        rng.shuffle(low_quotient)
        rows = []
        for j in range(SET_BITS):
            mask = 1 << j
            if table > 0 and j > 0:
                for bit in rng.sample(range(j), min(2, j)):
                    mask |= 1 << bit
            lead = 8 - j
            mask |= 1 << (TENANT + lead)
            if lead > 0:
                mask |= 1 << (TENANT + rng.randrange(lead))
            mask |= 1 << (SET_BITS + low_quotient[j])
            rows.append(mask)
        for tenant_bit in (8, 9):
            for j in rng.sample(range(SET_BITS), 3):
                rows[j] ^= 1 << (TENANT + tenant_bit)
        masks.append(rows)
    return masks


def from_package(path):
    text = open(path).read()
    body = re.search(r"PAIR_SET_MASK = \{(.*?)\n  \};", text, re.S)
    if not body:
        sys.exit(f"FAIL no PAIR_SET_MASK in {path}")
    values = [int(v, 16) for v in re.findall(r"28'h([0-9A-Fa-f]+)", body.group(1))]
    if len(values) != TABLES * SET_BITS:
        sys.exit(f"FAIL {len(values)} masks in {path}, expected {TABLES * SET_BITS}")
    values.reverse()   # the package lists table 4, set bit 8 first
    return [values[t * SET_BITS:(t + 1) * SET_BITS] for t in range(TABLES)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="PACKAGE", help="compare with the package's masks")
    args = parser.parse_args()
    masks = draw()
    if args.check:
        if from_package(args.check) != masks:
            sys.exit(f"FAIL the pair hash masks of {args.check} are not the drawn ones")
        print("PASS pair hash masks equal the drawn ones")
        return
    for table, rows in enumerate(masks):
        print(table, " ".join(f"{m:07X}" for m in rows))


if __name__ == "__main__":
    main()
