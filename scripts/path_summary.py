#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
PIN = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
INTERFACE = re.compile(r"^INTERFACE (\S+) setup (\S+) hold (\S+)$")
BUFFERS = re.compile(r"^(BUF|HB)")


def split_paths(lines):
    paths = []
    current = None
    for line in lines:
        if line.startswith("Startpoint:"):
            current = []
            paths.append(current)
        if current is not None:
            current.append(line)
    return paths


def read_path(lines):
    text = "\n".join(lines)
    start = re.search(r"Startpoint: (\S+)", text)
    end = re.search(r"Endpoint: (\S+)", text)
    kind = re.search(r"Path Type: (max|min)", text)
    slack = re.search(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and kind and slack):
        raise ValueError(f"unreadable path: {lines[:3]}")

    # Data path: from the launch (a register's clock pin or an input delay) to the arrival time
    arrival = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    launch = 0
    for i in range(arrival):
        line = lines[i]
        if "external delay" in line or re.search(r"/(CLK|clk|rclk|wclk) \(", line):
            launch = i
    stages = []
    for line in lines[launch + 1:arrival]:
        found = STAGE.match(line)
        pin = PIN.match(line)
        if found:
            stages.append((float(found.group(4)), found.group(6), found.group(7)))
        elif pin:
            stages.append((float(pin.group(2)), pin.group(4), pin.group(5)))
    # The launching register or port and the endpoint pin are not logic
    logic = stages[1:-1]
    buffers = [s for s in logic if BUFFERS.match(s[2])]
    return {
        "kind": kind.group(1),
        "start": start.group(1),
        "end": end.group(1),
        "slack": float(slack.group(1)),
        "depth": len(logic),
        "buffers": len(buffers),
        "dominant": sorted(stages, key=lambda s: -s[0])[:3],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path)
    args = parser.parse_args()

    for report in args.reports:
        lines = report.read_text().splitlines()
        if not lines or not lines[0].startswith("MODE "):
            sys.exit(f"{report}: no MODE line")
        print(lines[0])
        interfaces = [INTERFACE.match(line) for line in lines if line.startswith("INTERFACE ")]
        if len(interfaces) != 11 or not all(interfaces):
            sys.exit(f"{report}: expected 11 interface lines")
        for found in interfaces:
            print(f"  {found.group(1):22s} setup {found.group(2):>14s}  hold {found.group(3):>14s}")
        paths = split_paths(lines)
        if not paths:
            sys.exit(f"{report}: no paths")
        for path in map(read_path, paths):
            dominant = ", ".join(f"{cell} {delay:.1f}" for delay, _, cell in path["dominant"])
            print(f"  {path['kind']} {path['slack']:8.1f} ps  {path['start']} -> {path['end']}")
            print(f"      depth {path['depth']} ({path['buffers']} buffers); largest stages: {dominant}")


if __name__ == "__main__":
    main()
