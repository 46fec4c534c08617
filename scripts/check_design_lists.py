#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def read_list(path):
    files, folders = [], []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if not line:
            continue
        if line.startswith("+incdir+"):
            folders.extend(part for part in line[len("+incdir+"):].split("+") if part)
        else:
            files.append(line)
    return files, folders


def compare(what, listed, described):
    if listed == described:
        return []
    return [f"{what}: the file list has {listed}, design.json has {described}"]


def main():
    parser = argparse.ArgumentParser(
        description="Check that design.json names the files of the RTL and bench lists, in order.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl/files.f")
    parser.add_argument("--bench", default="tb/bench.f")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    rtl_files, rtl_folders = read_list(args.rtl)
    bench_files, bench_folders = read_list(args.bench)
    faults = []
    faults += compare("RTL files", rtl_files, design["files"])
    faults += compare("RTL include folders", rtl_folders, design["inc"])
    faults += compare("bench files", bench_files, design["bench"]["files"])
    faults += compare("bench include folders", bench_folders, design["bench"]["inc"])
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print(f"PASS: {args.design} lists {len(rtl_files)} RTL and {len(bench_files)} bench files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
