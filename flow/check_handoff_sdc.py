#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Commands a plain hand-off constraint file may hold
PLAIN_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                  "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis",
                  "set_timing_derate"}
TOLERANCE = 0.01                       # ps; the file holds delays to 0.001 ps
MARKS = ["HANDOFF-READ netlist", "HANDOFF-READ constraints", "HANDOFF-READ done"]
BLACK_BOX = re.compile(r"module (\S+) not found\. Creating black box")


def check_plain(path):
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        command = line.split()[0]
        if command not in PLAIN_COMMANDS:
            problems.append(f"line {number} runs {command}")
        for word in ("$", "-reference_pin", "/opt/", "[expr"):
            if word in line:
                problems.append(f"line {number} holds {word}")
    return problems


def check_log(path, physical_only):
    problems = []
    black_boxes = set()
    text = Path(path).read_text().splitlines()
    positions = [next((index for index, line in enumerate(text) if line.strip() == mark), None) for mark in MARKS]
    for mark, position in zip(MARKS, positions):
        if position is None:
            problems.append(f"the log lacks the line {mark!r}, so the session stopped early")
    start = positions[0] if positions[0] is not None else 0
    for number, line in enumerate(text, 1):
        if re.search(r"\b(Error|ERROR)\b", line):
            problems.append(f"line {number}: {line.strip()}")
        elif re.search(r"\b(Warning|WARNING)\b", line) and number > start:
            match = BLACK_BOX.search(line)
            if match and match.group(1).startswith(tuple(physical_only)):
                black_boxes.add(match.group(1))
            else:
                problems.append(f"line {number}: {line.strip()}")
    return problems, black_boxes


def read_slacks(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "port" and len(words) == 4:
            figures[("port", words[1], "max")] = words[2]
            figures[("port", words[1], "min")] = words[3]
        elif words[0] == "path" and len(words) == 5:
            figures[tuple(words[:4])] = words[4]
        elif words[0] == "setup":
            figures[("setup", " ".join(words[1:]))] = "warned"
        else:
            sys.exit(f"FAIL: unreadable line in {path}: {line}")
    if not figures:
        sys.exit(f"FAIL: no figures in {path}")
    return figures


def compare(project, handoff):
    problems = []
    untimed = set()
    worst = (0.0, "none")
    for key in sorted(project.keys() | handoff.keys()):
        if key not in project or key not in handoff:
            problems.append(f"{' '.join(key)} is only in the {'project' if key in project else 'hand-off'} timing")
            continue
        # A port that no path reaches has no slack under the project's constraints. Under
        # plain delays the timer gives it minus its delay, which is no figure to compare.
        if key[0] == "port" and project[key] == "INF":
            untimed.add(key[1])
            continue
        try:
            difference = abs(float(project[key]) - float(handoff[key]))
        except ValueError:
            difference = None if project[key] != handoff[key] else 0.0
        if difference is None or difference > TOLERANCE:
            problems.append(f"{' '.join(key)}: {project[key]} ps with the project's constraints, {handoff[key]} "
                            "with the hand-off file")
        elif difference > worst[0]:
            worst = (difference, " ".join(key))
    return problems, untimed, worst


def main():
    parser = argparse.ArgumentParser(description="Checks that a plain timing session reads the hand-off constraints "
                                                 "cleanly and times the ports as the project's constraints do")
    parser.add_argument("--case", nargs=5, action="append", required=True,
                        metavar=("NAME", "SDC", "LOG", "PROJECT_SLACKS", "HANDOFF_SLACKS"))
    parser.add_argument("--physical-only", action="append", default=[],
                        help="prefix of masters without timing, which the netlist may hold as black boxes")
    args = parser.parse_args()

    failed = False
    for name, sdc, log, project_slacks, handoff_slacks in args.case:
        problems = [f"not plain SDC: {item}" for item in check_plain(sdc)]
        log_problems, black_boxes = check_log(log, args.physical_only)
        problems += [f"read: {item}" for item in log_problems]
        slack_problems, untimed, worst = compare(read_slacks(project_slacks), read_slacks(handoff_slacks))
        problems += slack_problems
        for item in problems[:20]:
            print(f"FAIL: {name}: {item}")
        if len(problems) > 20:
            print(f"FAIL: {name}: {len(problems) - 20} more")
        if problems:
            failed = True
            continue
        warnings = sorted(key[1] for key in read_slacks(project_slacks) if key[0] == "setup")
        print(f"PASS: {name}: read without error or warning but for {len(black_boxes)} physical-only masters as black "
              f"boxes; every port and path group within {TOLERANCE} ps of the project's constraints (largest "
              f"{worst[0]:.4f} ps, {worst[1]}); {len(untimed)} ports without a timed path under either file "
              f"({' '.join(sorted(untimed)[:6])}{' and more' if len(untimed) > 6 else ''}); check_setup as with "
              "the project's constraints: "
              f"{'; '.join(warnings) or 'clean'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
