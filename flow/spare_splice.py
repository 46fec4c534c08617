#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path


class SpliceError(Exception):
    pass


def net_statements(lines):
    """Index of each net's statement in the NETS section, as (first, last) line numbers."""
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        raise SpliceError("no NETS section")
    statements = {}
    first = name = None
    for number in range(start + 1, end):
        line = lines[number]
        match = re.match(r"\s*- (\S+)", line)
        if match and first is None:
            first, name = number, match.group(1)
        if first is not None and line.rstrip().endswith(";"):
            statements[name] = (first, number)
            first = name = None
    if first is not None:
        raise SpliceError(f"net {name} has no end")
    return statements


def pins(text):
    head = re.split(r"\+ (?:ROUTED|USE|FIXED|COVER|NONDEFAULTRULE|SOURCE)", text, 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description="Puts the wiring of the tie nets from the scratch route into the placed DEF")
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", default="spare_*_tie")
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3"])
    parser.add_argument("--vias", nargs="+", default=["VIA12", "VIA23"])
    args = parser.parse_args()
    try:
        base = Path(args.base).read_text().splitlines()
        routed = Path(args.routed).read_text().splitlines()
        base_nets = net_statements(base)
        routed_nets = net_statements(routed)
        ties = sorted(name for name in base_nets if fnmatch.fnmatchcase(name, args.nets))
        if not ties:
            raise SpliceError(f"{args.base} has no net matching {args.nets}")
        wiring = {}
        for name in ties:
            if name not in routed_nets:
                raise SpliceError(f"{name} is not in {args.routed}")
            first, last = routed_nets[name]
            text = "\n".join(routed[first:last + 1])
            old_first, old_last = base_nets[name]
            if pins(text) != pins("\n".join(base[old_first:old_last + 1])):
                raise SpliceError(f"{name} has other pins in the routed layout")
            if "+ ROUTED" not in text:
                raise SpliceError(f"{name} has no wiring in the routed layout")
            layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
            vias = set(re.findall(r"\) (VIA\w+)", text))
            if not layers <= set(args.layers) or not vias <= set(args.vias):
                raise SpliceError(f"{name} has wiring on {sorted(layers | vias)}, beyond {args.layers} {args.vias}")
            # The scratch session's spacing rule stays behind: the wiring keeps the default widths
            wiring[name] = [re.sub(r" \+ NONDEFAULTRULE \S+", "", line) for line in routed[first:last + 1]]
            if any("NONDEFAULTRULE" in line for line in wiring[name]):
                raise SpliceError(f"{name} keeps a rule that this script can not take off")
    except SpliceError as error:
        sys.exit(f"FAIL: {error}")

    out = []
    spans = {base_nets[name][0]: (base_nets[name][1], name) for name in ties}
    number = 0
    while number < len(base):
        if number in spans:
            last, name = spans[number]
            out.extend(wiring[name])
            number = last + 1
        else:
            out.append(base[number])
            number += 1
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"spliced the wiring of {len(ties)} tie nets into {args.out}")


if __name__ == "__main__":
    main()
