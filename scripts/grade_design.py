#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def retime(design, clocks, sdc):
    for clock in design["clocks"]:
        if clock["port"] not in clocks:
            raise SystemExit(f"FAIL: no period given for clock {clock['port']}")
        period = clocks.pop(clock["port"])
        clock["period_ns"] = period
        clock["target_ns"] = period
    if clocks:
        raise SystemExit(f"FAIL: the description has no clock {', '.join(sorted(clocks))}")
    design["flow"]["sdc"] = [sdc]
    return design


def main():
    parser = argparse.ArgumentParser(
        description="Write the design description of a speed grade: release 1.1's description with the "
                    "grade's clock periods and functional constraints, and every file as it was.")
    parser.add_argument("--source", default="eco/design.json", help="release 1.1's description")
    parser.add_argument("--clock", action="append", required=True, metavar="PORT=NS",
                        help="a clock port and its period in ns, once for each clock")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", required=True, help="the description to write or check")
    parser.add_argument("--check", action="store_true", help="only compare, and fail if the file differs")
    args = parser.parse_args()

    clocks = {}
    for entry in args.clock:
        port, _, period = entry.partition("=")
        clocks[port] = float(period)
    design = retime(json.loads(pathlib.Path(args.source).read_text()), clocks, args.sdc)
    text = json.dumps(design, indent=2) + "\n"
    out = pathlib.Path(args.out)
    current = out.read_text() if out.exists() else None

    if args.check:
        if current != text:
            print(f"FAIL: {out} is not the grade's description of {args.source}, remake it with make grade-design")
            return 1
        print(f"PASS: {out} describes the grade of {args.source}")
        return 0
    if current != text:
        out.write_text(text)
        print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
