#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R|SRAM))\s+\S")
# Fill, decap and tap cells hold no logic and are not counted
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def count_cells(path):
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="Count the standard cells of a netlist by threshold flavour.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=35.0,
                        help="largest SLVT share in percent of all standard cells")
    args = parser.parse_args()

    counts = count_cells(args.netlist)
    total = sum(counts.values())
    if total == 0:
        print(f"{args.netlist}: no ASAP7 standard cell found")
        return 1
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5} {counts[flavour]:8} {100.0 * counts[flavour] / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    print(f"total {total:8}")
    if share > args.max_slvt:
        print(f"FAIL: SLVT share {share:.1f}% is above {args.max_slvt:.1f}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}% is at most {args.max_slvt:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
