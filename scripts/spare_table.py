#!/usr/bin/env python3
import argparse
import csv
import difflib
import io
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_(c(\d+))_(tielo|[a-z0-9]+_\d+)$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
HEADER = ["instance", "cell", "x_um", "y_um", "orientation", "cluster"]


def spare_rows(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not body:
        raise ValueError(f"{path} has no UNITS or no COMPONENTS section")
    scale = int(units.group(1))
    rows = []
    for statement in body.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        name, master = words[1], words[2]
        match = SPARE_NAME.match(name)
        place = PLACEMENT.search(" ".join(words))
        if not match:
            raise ValueError(f"spare {name} does not read spare_<cluster>_<type>_<n> or spare_<cluster>_tielo")
        if not place:
            raise ValueError(f"spare {name} is not placed")
        x, y, orient = place.groups()
        rows.append((int(match.group(2)), name, master, f"{int(x) / scale:.3f}", f"{int(y) / scale:.3f}", orient,
                     match.group(1)))
    if not rows:
        raise ValueError(f"{path} holds no spare cells (no component named spare_*)")
    rows.sort()
    return [row[1:] for row in rows]


def table_text(rows):
    output = io.StringIO()
    writer = csv.writer(output, lineterminator="\n")
    writer.writerow(HEADER)
    writer.writerows(rows)
    return output.getvalue()


def main():
    parser = argparse.ArgumentParser(description="Writes the spare cells of a layout as a table, or compares a table with it")
    parser.add_argument("--def", dest="def_file", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--out", help="the table to write")
    mode.add_argument("--check", metavar="TABLE", help="a table to compare, which fails if it differs")
    args = parser.parse_args()

    try:
        rows = spare_rows(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    text = table_text(rows)

    if args.check:
        table = Path(args.check)
        current = table.read_text() if table.exists() else ""
        if current != text:
            difference = list(difflib.unified_diff(current.splitlines(), text.splitlines(), str(table),
                                                   f"table of {args.def_file}", lineterm="", n=0))
            print("\n".join(difference[:20]))
            print(f"FAIL: {table} differs from the spare table of {args.def_file}")
            return 1
        print(f"PASS: {table} lists the {len(rows)} spare and tie cells of {args.def_file}")
        return 0
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"wrote {out}: {len(rows)} spare and tie cells in {len({row[-1] for row in rows})} clusters")
    return 0

if __name__ == "__main__":
    sys.exit(main())
