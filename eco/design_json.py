#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def point_into(design, prefix):
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
    design["model"] = prefix + design["model"]
    return design


def main():
    parser = argparse.ArgumentParser(
        description="Write the ECO's design description: the patched copy's design.json with its RTL, "
                    "bench and model files pointing into the copy. Data, specification and flow stay at the root.")
    parser.add_argument("--copy", required=True, help="the patched copy, such as build/eco/src")
    parser.add_argument("--out", required=True, help="the description to write or check")
    parser.add_argument("--check", action="store_true", help="only compare, and fail if the file differs")
    args = parser.parse_args()

    copy = pathlib.Path(args.copy)
    design = json.loads((copy / "design.json").read_text())
    text = json.dumps(point_into(design, f"{args.copy.rstrip('/')}/"), indent=2) + "\n"
    out = pathlib.Path(args.out)
    current = out.read_text() if out.exists() else None

    if args.check:
        if current != text:
            print(f"FAIL: {out} is not the description of {copy}, remake it with make eco-design")
            return 1
        print(f"PASS: {out} describes {copy}")
        return 0
    if current != text:
        out.write_text(text)
        print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
