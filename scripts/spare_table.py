#!/usr/bin/env python3
import argparse
import csv
import difflib
import io
import json
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_(c(\d+))_(tielo|[a-z0-9]+_\d+)$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
HEADER = ["instance", "cell", "x_um", "y_um", "orientation", "cluster"]
PIN = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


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


def taken_spares(path):
    """Spares with a pin on a net, other than their cluster's tie net, that holds another pin."""
    nets = {}
    net = None
    section = False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if not section:
                section = line.startswith("NETS ")
                continue
            if text == "END NETS":
                break
            if text.startswith("- "):
                name = text.split()[1]
                net = name.replace("\\", "")
                nets[net] = []
                text = text[2 + len(name):]
            elif net is None or not text.startswith("("):
                net = None if text.startswith(("+", "NEW")) else net
                continue
            # The pins end where the net's first + attribute begins
            pins = re.split(r" \+ (?!SYNTHESIZED)", " " + text, maxsplit=1)
            nets[net] += [(instance.replace("\\", ""), pin) for instance, pin in PIN.findall(pins[0])]
            if len(pins) > 1 or text.endswith(";"):
                net = None
    if not section:
        raise ValueError(f"{path} has no NETS section")
    taken = set()
    for net, pins in nets.items():
        for instance, _ in pins:
            match = SPARE_NAME.match(instance)
            if match and match.group(3) != "tielo" and net != f"spare_{match.group(1)}_tie" and \
                    any(other != instance for other, _ in pins):
                taken.add(instance)
    return taken


def read_fix(path):
    patch = json.loads(Path(path).read_text())
    cells = patch.get("cells") if isinstance(patch, dict) else None
    if not cells:
        raise ValueError(f"{path} lists no cells")
    return {cell["instance"]: f"{cell['counter']} {cell['gate']}" for cell in cells}


def mark_fix(rows, taken, fixes, path):
    missing = sorted(set(fixes) - taken)
    extra = sorted(taken - set(fixes))
    if missing or extra:
        def listed(names):
            return f"{len(names)} ({', '.join(names[:5])}{', ...' if len(names) > 5 else ''})" if names else "none"
        raise ValueError(f"the used spares of {path} differ from the patch's cells: "
                         f"not used {listed(missing)}; used outside the patch {listed(extra)}")
    return [row + (fixes.get(row[0], ""),) for row in rows]


def table_text(rows, header):
    output = io.StringIO()
    writer = csv.writer(output, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)
    return output.getvalue()


def main():
    parser = argparse.ArgumentParser(description="Writes the spare cells of a layout as a table, or compares a table with it")
    parser.add_argument("--def", dest="def_file", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--out", help="the table to write")
    mode.add_argument("--check", metavar="TABLE", help="a table to compare, which fails if it differs")
    parser.add_argument("--fix", metavar="PATCH", help="the metal fix patch (JSON), whose cells must be exactly "
                        "the used spares; adds the column fix, the counter and gate that took each")
    args = parser.parse_args()

    header = HEADER + (["fix"] if args.fix else [])
    try:
        rows = spare_rows(args.def_file)
        if args.fix:
            rows = mark_fix(rows, taken_spares(args.def_file), read_fix(args.fix), args.def_file)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    text = table_text(rows, header)
    used = f", {sum(1 for row in rows if row[-1])} used by the patch" if args.fix else ""

    if args.check:
        table = Path(args.check)
        current = table.read_text() if table.exists() else ""
        if current != text:
            difference = list(difflib.unified_diff(current.splitlines(), text.splitlines(), str(table),
                                                   f"table of {args.def_file}", lineterm="", n=0))
            print("\n".join(difference[:20]))
            print(f"FAIL: {table} differs from the spare table of {args.def_file}")
            return 1
        print(f"PASS: {table} lists the {len(rows)} spare and tie cells of {args.def_file}{used}")
        return 0
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"wrote {out}: {len(rows)} spare and tie cells in {len({row[5] for row in rows})} clusters{used}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
