#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TRACK = 36           # nm, M2 and M3 pitch
HALF_WIDTH = 9       # nm, half the default wire width
END_GAP = 60         # nm kept between a keep-out and a wire on its own track


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL: no {name} section")
    return [" ".join(s.split()) for s in match.group(1).split(";") if s.strip().startswith("-")]


def subtract(interval, taken):
    pieces = [interval]
    for low, high in taken:
        pieces = [part for start, end in pieces
                  for part in ((start, min(end, low)), (max(start, high), end)) if part[1] - part[0] > 0]
    return pieces


def main():
    parser = argparse.ArgumentParser(description="Keep-outs on the free tracks beside the clock wires, and the wires of the "
                                     "nets named by --guard-net, near each spare cluster")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--guard-net", action="append", default=[], metavar="NET",
                        help="a signal net whose wires near the clusters are guarded as clock wires are")
    parser.add_argument("--guard-list", action="append", default=[], metavar="FILE",
                        help="a file of such nets, one a line, # for a comment")
    parser.add_argument("--margin", type=float, default=3.0, help="um around each cluster")
    parser.add_argument("--min-length", type=int, default=1, help="nm; shorter free pieces are left open")
    args = parser.parse_args()
    args.guard_net = set(args.guard_net) | read_guard_lists(args.guard_list)
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # CLUSTER BOXES
    margin = round(args.margin * units)
    boxes = {}
    for statement in sections(text, "COMPONENTS"):
        match = re.match(r"- (spare_(c\d+)_\S+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            x, y = int(match.group(3)), int(match.group(4))
            box = boxes.get(match.group(2), (x, y, x, y))
            boxes[match.group(2)] = (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
    if not boxes:
        sys.exit("FAIL: no spare cluster in the layout")
    boxes = [(x0 - margin, y0 - margin, x1 + margin + 1400, y1 + margin + 270) for x0, y0, x1, y1 in boxes.values()]

    def near(x0, y0, x1, y1):
        return any(x0 < b[2] and b[0] < x1 and y0 < b[3] and b[1] < y1 for b in boxes)

    # WIRES
    # Track -> intervals along it, for M2 (horizontal, keyed by y) and M3 (vertical, keyed by x)
    wires = {"M2": defaultdict(list), "M3": defaultdict(list)}
    clocks = {"M2": defaultdict(list), "M3": defaultdict(list)}
    named = {"M2": defaultdict(list), "M3": defaultdict(list)}
    found = set()
    for statement in sections(text, "NETS"):
        if statement.split()[1].startswith("spare_"):
            continue
        name = statement.split()[1].replace("\\", "")
        guarded = clocks if "+ USE CLOCK" in statement else None
        if name in args.guard_net:
            guarded = named
            found.add(name)
        for layer, x, y, x2, y2 in re.findall(r"(?:ROUTED|NEW) (M[23]) (?:TAPER )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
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
            if guarded is not None:
                guarded[piece[0]][piece[1]].append(piece[2])
        for layer, x, y, via in re.findall(r"(?:ROUTED|NEW) (M\d) (?:TAPER )?\( (-?\d+) (-?\d+) \) (VIA\w+)", statement):
            x, y = int(x), int(y)
            for metal in ("M2", "M3"):
                if metal in via_layers(via):
                    key, along = (y, x) if metal == "M2" else (x, y)
                    wires[metal][key].append((along - 30, along + 30))

    if set(args.guard_net) - found:
        sys.exit(f"FAIL: no guarded net {' '.join(sorted(set(args.guard_net) - found))} in {args.def_file}")

    # KEEP-OUTS
    # Clock wires first, then the named nets, each keep-out once
    lines = ["# layer\tx0\ty0\tx1\ty1 (nm)"]
    written = set()
    counts = []
    for guarded in (clocks, named):
        count = 0
        for layer, tracks in wires.items():
            for track, intervals in guarded[layer].items():
                for low, high in intervals:
                    for side in (track - TRACK, track + TRACK):
                        taken = [(a - END_GAP, b + END_GAP) for a, b in tracks.get(side, ())]
                        for start, end in subtract((low, high), taken):
                            if end - start < args.min_length:
                                continue
                            if layer == "M2":
                                rect = (start, side - HALF_WIDTH, end, side + HALF_WIDTH)
                            else:
                                rect = (side - HALF_WIDTH, start, side + HALF_WIDTH, end)
                            line = f"{layer}\t" + "\t".join(str(v) for v in rect)
                            if near(*rect) and (guarded is clocks or line not in written):
                                lines.append(line)
                                written.add(line)
                                count += 1
        counts.append(count)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{counts[0]} keep-outs beside the clock wires and {counts[1]} beside the wires of "
          f"{len(args.guard_net)} named nets near {len(boxes)} clusters")


def read_guard_lists(paths):
    names = set()
    for path in paths:
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                names.add(line)
    return names


def via_layers(name):
    return {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4")}.get(name, ())


if __name__ == "__main__":
    main()
