#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS":
                classes[name] = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes


def netlist_masters(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
    return [m.group(1) for m in statement.finditer(text) if m.group(1) not in keywords]


def main():
    parser = argparse.ArgumentParser(description="Core outline: (cell + macro area) / utilization at a width/height ratio")
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+", help="cell and macro LEF files")
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--ratio", type=float, default=1.3, help="width over height")
    args = parser.parse_args()

    sizes, classes = lef_sizes(args.lefs)
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for master in netlist_masters(args.netlist):
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    if missing:
        sys.exit(f"no LEF size for: {' '.join(sorted(missing))}")

    core_area = (cell_area + macro_area) / args.utilization
    height = math.sqrt(core_area / args.ratio)
    width = core_area / height
    rows = math.ceil(height / ROW_HEIGHT)
    sites = math.ceil(width / SITE_WIDTH)
    print(f"cell area   {cell_area:10.1f} um2")
    print(f"macro area  {macro_area:10.1f} um2")
    print(f"core        {sites * SITE_WIDTH:.3f} x {rows * ROW_HEIGHT:.3f} um ({sites} sites, {rows} rows)")
    print(f"set core_width  {sites * SITE_WIDTH:.3f}")
    print(f"set core_height {rows * ROW_HEIGHT:.3f}")


if __name__ == "__main__":
    main()
