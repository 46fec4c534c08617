#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_keepout import END_GAP, HALF_WIDTH, TRACK, read_guard_lists, sections, subtract, via_layers  # noqa: E402

WIRE = re.compile(r"(?:ROUTED|NEW) (M[23]) (?:TAPER )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
VIA = re.compile(r"(?:ROUTED|NEW) (M\d) (?:TAPER )?\( (-?\d+) (-?\d+) \) (VIA\w+)")


def read_boxes(path):
    boxes = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            boxes.append(tuple(int(value) for value in line.split()))
    if not boxes:
        sys.exit(f"FAIL: no region in {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Keep-outs on the free M2 and M3 tracks beside the clock wires and "
                                     "the guarded nets' wires in the fix's regions, and beside the crossing nets' "
                                     "wires along their whole length")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--regions", required=True, help="boxes of the fix's wires, x0 y0 x1 y1 in nm")
    parser.add_argument("--guard-list", action="append", default=[], metavar="FILE",
                        help="nets guarded in the regions, one a line")
    parser.add_argument("--whole-list", action="append", default=[], metavar="FILE",
                        help="nets guarded along their whole length")
    parser.add_argument("--skip", default="mfix_", help="prefix of the fix's own nets")
    parser.add_argument("--clear", required=True, help="boxes kept free of keep-outs, x0 y0 x1 y1 in nm")
    parser.add_argument("--clear-spares", required=True, help="boxes kept free of every keep-out, x0 y0 x1 y1 in nm")
    parser.add_argument("--route-list", required=True, help="the nets that the session routes, first word a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    guarded_names = read_guard_lists(args.guard_list)
    whole_names = read_guard_lists(args.whole_list)
    routed = {line.split()[0] for line in Path(args.route_list).read_text().splitlines() if line.strip()}
    boxes = read_boxes(args.regions)
    clear = read_boxes(args.clear)
    spares = read_boxes(args.clear_spares)
    text = Path(args.def_file).read_text()

    def near(x0, y0, x1, y1):
        return any(x0 < b[2] and b[0] < x1 and y0 < b[3] and b[1] < y1 for b in boxes)

    # WIRES
    # Track -> intervals along it, for M2 (horizontal, keyed by y) and M3 (vertical, keyed by x)
    wires = {"M2": defaultdict(list), "M3": defaultdict(list)}
    kinds = {kind: {"M2": defaultdict(list), "M3": defaultdict(list)} for kind in ("clock", "named", "whole")}
    found = set()
    for statement in sections(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        ours = name in routed or name.startswith(args.skip)
        kind = "clock" if "+ USE CLOCK" in statement else None
        if name in guarded_names:
            kind = "named"
            found.add(name)
        if name in whole_names:
            kind = "whole"
            found.add(name)
        if ours:
            kind = None
        for layer, x, y, x2, y2 in WIRE.findall(statement):
            x, y = int(x), int(y)
            x2 = x if x2 == "*" else int(x2)
            y2 = y if y2 == "*" else int(y2)
            if layer == "M2" and y == y2:
                piece = ("M2", y, (min(x, x2) - HALF_WIDTH, max(x, x2) + HALF_WIDTH))
            elif layer == "M3" and x == x2:
                piece = ("M3", x, (min(y, y2) - HALF_WIDTH, max(y, y2) + HALF_WIDTH))
            else:
                continue
            wires[piece[0]][piece[1]].append(piece[2])
            if kind:
                kinds[kind][piece[0]][piece[1]].append(piece[2])
        for layer, x, y, via in VIA.findall(statement):
            x, y = int(x), int(y)
            for metal in ("M2", "M3"):
                if metal in via_layers(via):
                    key, along = (y, x) if metal == "M2" else (x, y)
                    wires[metal][key].append((along - 30, along + 30))
    missing = (guarded_names | whole_names) - found - routed
    if missing:
        sys.exit(f"FAIL: no guarded net {' '.join(sorted(missing)[:10])} in {args.def_file}")

    # KEEP-OUTS
    lines = ["# layer\tx0\ty0\tx1\ty1 (nm)"]
    written = set()
    counts = {}
    for kind in ("clock", "named", "whole"):
        count = 0
        for layer, tracks in wires.items():
            for track, intervals in kinds[kind][layer].items():
                for low, high in intervals:
                    for side in (track - TRACK, track + TRACK):
                        taken = [(a - END_GAP, b + END_GAP) for a, b in tracks.get(side, ())]
                        boxes_here = (clear if kind != "whole" else []) + spares
                        across = [(b[0], b[2]) if layer == "M2" else (b[1], b[3]) for b in boxes_here
                                  if (b[1] <= side <= b[3] if layer == "M2" else b[0] <= side <= b[2])]
                        for start, end in subtract((low, high), taken + across):
                            if layer == "M2":
                                rect = (start, side - HALF_WIDTH, end, side + HALF_WIDTH)
                            else:
                                rect = (side - HALF_WIDTH, start, side + HALF_WIDTH, end)
                            line = f"{layer}\t" + "\t".join(str(v) for v in rect)
                            if line in written or (kind != "whole" and not near(*rect)):
                                continue
                            lines.append(line)
                            written.add(line)
                            count += 1
        counts[kind] = count
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{counts['clock']} keep-outs beside clock wires and {counts['named']} beside {len(guarded_names)} guarded "
          f"nets in {len(boxes)} regions, {counts['whole']} beside {len(whole_names)} crossing nets along their "
          f"whole length, none in {len(clear)} cells' surroundings and, for the crossing nets, none over {len(spares)} spares")


if __name__ == "__main__":
    main()
