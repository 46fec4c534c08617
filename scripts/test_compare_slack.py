#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

from compare_slack import CORNERS, CROSSING_SETUP_FLOOR, MODES

COMPARE = Path(__file__).with_name("compare_slack.py")
REPORTS = [f"{mode}_{corner}.rpt" for mode in MODES for corner in CORNERS]


def run(reference, candidate, log, same_reference=False):
    command = [sys.executable, str(COMPARE), "--reference", str(reference), "--candidate", str(candidate)]
    command += ["--same-reference"] if same_reference else []
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.strip().splitlines()
    return result.returncode, result.stdout, lines[-1] if lines else "no output"


def row_line(output, name, mode, check):
    return re.search(rf"^{re.escape(name)}\s+{mode}\s+{re.escape(check)}\s+\S+\s+\S+\s+\S+\s+(pass|FAIL).*$",
                     output, re.M)


def row_verdict(output, row):
    found = row_line(output, *row)
    return found.group(1) if found else None


def interface_setup(text, name):
    found = re.search(rf"^INTERFACE {name} setup (-?\d+\.\d) ", text, re.M)
    return float(found.group(1)) if found else None


def with_setup(text, name, value):
    return re.sub(rf"^(INTERFACE {name} setup )\S+", rf"\g<1>{value:.1f}", text, count=1, flags=re.M)


# FAULTS
# Each fault gives the edited report, or None to remove it, and the table row that must
# fail. A row that the unbroken candidate already fails against the reference proves
# nothing, so the next choice is taken.
def interface_worse(text, reference):
    for name in re.findall(r"^INTERFACE (\S+) setup -?\d", text, re.M):
        if interface_setup(reference, name) is not None:
            yield with_setup(text, name, interface_setup(reference, name) - 1), (name, "func", "setup SS")


def crossing_below_floor(text, reference):
    for name in ("axi_clk_to_clk", "clk_to_axi_clk"):
        if interface_setup(text, name) is not None:
            yield with_setup(text, name, CROSSING_SETUP_FLOOR - 0.1), (name, "func", "setup SS floor")


def line_missing(text, reference):
    yield re.sub(r"^INTERFACE memory_in .*\n", "", text, count=1, flags=re.M), None


def value_unparsed(text, reference):
    yield re.sub(r"^(INTERFACE task_out setup \S+ hold )\S+", r"\g<1>n/a", text, count=1, flags=re.M), None


def report_missing(text, reference):
    yield None, None


def reference_line_missing(text, reference):
    yield re.sub(r"^REFERENCE axi_clk .*\n", "", text, count=1, flags=re.M), None


# Used with --same-reference only
def reference_moved(text, reference):
    yield re.sub(r"^(REFERENCE clk )\S+", r"\g<1>moved_register/CLK", text, count=1, flags=re.M), None


FAULTS = [
    ("interface_worse", "func_ss.rpt", interface_worse, "FAIL: beyond"),
    ("crossing_below_floor", "func_ss.rpt", crossing_below_floor, "FAIL: below the floor"),
    ("line_missing", "shift_ff.rpt", line_missing, "no INTERFACE line for memory_in"),
    ("value_unparsed", "func_ff.rpt", value_unparsed, "task_out hold has the unreadable value 'n/a'"),
    ("report_missing", "shift_ss.rpt", report_missing, "shift_ss.rpt: no such report"),
    ("reference_line_missing", "func_ff.rpt", reference_line_missing, "no REFERENCE line for axi_clk"),
]
SAME_REFERENCE_FAULTS = [
    ("reference_moved", "shift_ss.rpt", reference_moved, "reference register differs from the reference's in shift_ss clk"),
]


def main():
    parser = argparse.ArgumentParser(description="Runs the slack comparison on broken copies of the candidate")
    parser.add_argument("--reference", type=Path, required=True, help="folder of the reference release's path reports")
    parser.add_argument("--candidate", type=Path, required=True, help="folder whose reports are copied and broken")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--same-reference", action="store_true",
                        help="run the comparison with --same-reference, and break a reference register too")
    args = parser.parse_args()
    faults = FAULTS + (SAME_REFERENCE_FAULTS if args.same_reference else [])

    args.work.mkdir(parents=True, exist_ok=True)
    problems = []

    # CANDIDATE AGAINST ITSELF
    status, itself, last = run(args.candidate, args.candidate, args.work / "itself.log", args.same_reference)
    if status == 0 and last == "SLACK COMPARISON PASS":
        print(f"pass: the candidate against itself: {last}")
    else:
        problems.append(f"the candidate against itself gives '{last}' (exit {status}), see {args.work}/itself.log")

    # The unbroken candidate's verdict on each row, against the reference
    status, unbroken, last = run(args.reference, args.candidate, args.work / "unbroken.log", args.same_reference)
    print(f"unbroken candidate against the reference: {last}")

    # BROKEN COPIES
    for label, report, fault, expected in faults:
        source = args.candidate / report
        if not source.is_file() or not (args.reference / report).is_file():
            problems.append(f"{label}: no {report} in the candidate or the reference")
            continue
        original = source.read_text()
        choice = None
        for text, row in fault(original, (args.reference / report).read_text()):
            if text is None or (text != original and (row is None or row_verdict(unbroken, row) == "pass")):
                choice = text, row
                break
        if choice is None:
            problems.append(f"{label}: no change in {report} whose row passes for the unbroken candidate")
            continue
        text, row = choice

        folder = args.work / label
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir()
        for name in REPORTS:
            if (args.candidate / name).is_file():
                shutil.copy(args.candidate / name, folder / name)
        if text is None:
            (folder / report).unlink()
        else:
            (folder / report).write_text(text)

        status, output, last = run(args.reference, folder, folder / "compare.log", args.same_reference)
        caught = status == 1 and last == "SLACK COMPARISON FAIL" and expected in output
        if row is not None:
            caught = caught and row_verdict(output, row) == "FAIL"
        where = " ".join(row) if row else report
        if caught:
            if row is not None:
                shown = row_line(output, *row).group(0)
            else:
                shown = next(line for line in output.splitlines() if expected in line)
            print(f"caught {label} ({where}): {' '.join(shown.split())}")
        else:
            problems.append(f"{label} ({where}) not caught: '{last}', exit {status}, see {folder}/compare.log")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print("SLACK COMPARISON SELF-TEST FAIL")
        sys.exit(1)
    print(f"SLACK COMPARISON SELF-TEST PASS: {len(faults)} broken copies caught")


if __name__ == "__main__":
    main()
