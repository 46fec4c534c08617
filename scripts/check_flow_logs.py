#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

STAGES = ("1_floorplan", "2_place", "3_detail")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|matches nothing|no match)", re.IGNORECASE)
ERROR = re.compile(r"^\[ERROR ")


def check(results, stage):
    faults = []
    logs = results / "logs"
    reports = results / "reports"

    # Every stage ran and its log is there
    for name in STAGES:
        log = logs / f"{name}.log"
        if not log.is_file():
            faults.append(f"{log}: missing, so the stage was not checked")
            continue
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            if UNMATCHED.search(line):
                faults.append(f"{log}:{number}: constraint matches nothing: {line.strip()}")
            elif ERROR.search(line):
                faults.append(f"{log}:{number}: {line.strip()}")

    # Unconstrained endpoints and unclocked registers
    setup = reports / f"{stage}.check_setup.rpt"
    if not setup.is_file():
        faults.append(f"{setup}: missing, so constraints were not checked")
    elif setup.read_text().strip():
        lines = setup.read_text().strip().splitlines()
        faults.append(f"{setup}: not clean, first line: {lines[0]}")

    # Placement faults, macros included, and supplies not reaching every cell
    for report in [reports / f"{stage}.placement.rpt", *sorted(reports.glob(f"{stage}.*.grid.rpt"))]:
        if report.is_file() and report.read_text().strip():
            lines = report.read_text().strip().splitlines()
            faults.append(f"{report}: {len(lines)} lines, first: {lines[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Fail on unconstrained ends, unmatched constraints, placement or supply faults.")
    parser.add_argument("results", help="the layout flow's results folder")
    parser.add_argument("--stage", default="3_detail")
    args = parser.parse_args()

    faults = check(pathlib.Path(args.results), args.stage)
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print(f"PASS: {args.results} through {args.stage}: constraints, placement and supplies clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
