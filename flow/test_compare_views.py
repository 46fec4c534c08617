#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

from compare_views import TIME_UNITS
from test_check_handoff import drop_group

COMPARE = Path(__file__).with_name("compare_views.py")


# FAULTS
# Each fault edits one file of the candidate set and gives the text that the comparison's
# failure must contain
def arc_removed(text):
    pin = text.find('pin("sample_in_valid")')
    timing = text.find("timing()", pin)
    if pin < 0 or timing < 0:
        return None, None
    start = text.rfind("\n", 0, timing) + 1
    header = text[timing:text.find("}", timing)]
    kind = re.search(r"timing_type : (\w+)", header)
    return text[:start] + drop_group(text[start:], "timing()"), \
        f"arc sample_in_valid: {kind.group(1) if kind else ''}"


def delay_larger(text):
    unit = re.search(r'time_unit : "(\d+)(fs|ps|ns|us)"', text)
    pin = text.find('pin("task_out_valid")')
    table = text.find("cell_rise(", pin)
    values = re.compile(r'values\("(-?[\d.]+)').search(text, table)
    if not unit or pin < 0 or table < 0 or not values:
        return None, None
    step = 1 / (float(unit.group(1)) * TIME_UNITS[unit.group(2)])
    changed = f"{float(values.group(1)) + step:.6g}"
    return text[:values.start(1)] + changed + text[values.end(1):], "task_out_valid: rising_edge from clk"


def insertion_changed(text):
    found = re.search(r"^(clk\s+registers\s+\d+\s+\S+\s+)(\d+\.\d\d)", text, re.M)
    if not found:
        return None, None
    changed = f"{float(found.group(2)) + 0.01:.2f}"
    return text[:found.start(2)] + changed + text[found.end(2):], "clk registers early mean"


FAULTS = [
    ("arc_removed", "mmoe_tower_ss.lib", arc_removed),
    ("delay_larger", "mmoe_tower_ff.lib", delay_larger),
    ("insertion_changed", "views.txt", insertion_changed),
]
FILES = ["mmoe_tower_ss.lib", "mmoe_tower_ff.lib", "views.txt"]


def run(reference, candidate, log):
    command = [sys.executable, str(COMPARE), "--reference", str(reference), "--candidate", str(candidate)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.strip().splitlines()
    return result.returncode, result.stdout, lines[-1] if lines else "no output"


def main():
    parser = argparse.ArgumentParser(description="Runs the view comparison on broken copies of the candidate set")
    parser.add_argument("--candidate", type=Path, required=True, help="hand-off folder whose copies are broken")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    problems = []

    # CANDIDATE AGAINST ITSELF
    status, _, last = run(args.candidate, args.candidate, args.work / "itself.log")
    if status == 0 and last == "VIEW COMPARISON PASS":
        print(f"pass: the candidate against itself: {last}")
    else:
        problems.append(f"the candidate against itself gives '{last}' (exit {status}), see {args.work}/itself.log")

    # BROKEN COPIES
    for label, name, fault in FAULTS:
        source = args.candidate / name
        if not source.is_file():
            problems.append(f"{label}: no {name} in the candidate")
            continue
        text, expected = fault(source.read_text())
        if text is None or text == source.read_text():
            problems.append(f"{label}: the fault found nothing to change in {name}")
            continue
        folder = args.work / label
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir()
        for other in FILES:
            if (args.candidate / other).is_file():
                shutil.copy(args.candidate / other, folder / other)
        (folder / name).write_text(text)

        # Against the unbroken set, so that the fault alone can fail it
        status, output, last = run(args.candidate, folder, folder / "compare.log")
        reasons = [line for line in output.splitlines() if line.startswith("FAIL: ")]
        if status == 1 and last == "VIEW COMPARISON FAIL" and any(expected in line for line in reasons):
            print(f"caught {label} ({name}): {next(line for line in reasons if expected in line)}")
        else:
            problems.append(f"{label} ({name}) not caught: '{last}', exit {status}, see {folder}/compare.log")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print("VIEW COMPARISON SELF-TEST FAIL")
        sys.exit(1)
    print(f"VIEW COMPARISON SELF-TEST PASS: {len(FAULTS)} broken copies caught")


if __name__ == "__main__":
    main()
