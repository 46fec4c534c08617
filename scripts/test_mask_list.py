#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "mask_list.py"
GENERATOR = ROOT / "tests" / "cases" / "mask_list" / "make_case.py"
RELEASE_LAYERS = ["M1", "M2", "M3", "V1", "V2"]
CASE_LAYERS = ["1/0", "1/251", "7/0", "11/0", "18/0", "19/0", "19/251", "20/0", "21/0", "30/0", "31/0", "40/0",
               "100/0", "235/0"]

# CASES
# (name, candidate, extra options, passes, lines that the output must hold)
CASES = [
    ("same", "same.gds", [], True, ["MASK LIST PASS: base layers identical; changed: none",
                                    "Every placement of the reference is in the candidate, and no other."]),
    ("M2 only", "metal_m2.gds", [], True, ["MASK LIST PASS: base layers identical; changed: M2"]),
    ("new via", "metal_via.gds", [], True, ["MASK LIST PASS: base layers identical; changed: M1, M2, V1",
                                            r"mmoe_tower +VIA_VIA12 +routing +12 +13 +0 +1"]),
    ("M4 unchecked", "metal_m4.gds", [], True, ["MASK LIST PASS: base layers identical; changed: M4"]),
    ("M4 frozen", "metal_m4.gds", ["--may-change"] + RELEASE_LAYERS, False,
     ["FAIL: M4 changed, and only M1 M2 M3 V1 V2 may change"]),
    ("moved cell", "moved_cell.gds", [], False,
     ["FAIL: base layer Gate \\(7/0\\) differs", "FAIL: base cells placed otherwise: 1 placements gone, 1 new"]),
    ("swapped cell", "swapped_cell.gds", [], False,
     ["FAIL: base cells placed otherwise: 1 placements gone, 1 new, of 2 cells", "base layers changed: none"]),
    ("gate shape", "gate_shape.gds", [], False, ["FAIL: base layer Gate \\(7/0\\) differs",
                                                 r"7/0 +Gate +base +13 +14 +changed +XOR 0.004860 um2"]),
    ("active in cell", "active_in_cell.gds", [], False, ["FAIL: base layer Active \\(11/0\\) differs"]),
    ("well pin text", "well_text.gds", [], False, ["FAIL: base layer well.PIN \\(1/251\\) differs",
                                                   r"1/251 .* 26 texts differ"]),
    ("unnamed layer", "unnamed_layer.gds", [], False, ["FAIL: layer 63/0 is not in the layer map"]),
    ("second top cell", "second_top.gds", [], False, ["FAIL: .*second_top.gds has the top cells"]),
    ("unreadable file", "garbage.gds", [], False, ["FAIL: cannot read .*garbage.gds"]),
    ("missing file", "absent.gds", [], False, ["FAIL: cannot read .*absent.gds: no such file"]),
    ("no DEF", "same.gds", ["no-def"], False, ["FAIL: layer 31/0 is not in the layer map"]),
]


def run_case(work, mask_list_args, candidate, options):
    command = [sys.executable, str(SCRIPT), "--reference", str(work / "reference.gds"),
               "--candidate", str(work / candidate), "--out", str(work / (Path(candidate).stem + ".masks.txt"))]
    if "no-def" not in options:
        command += ["--reference-def", str(work / "case.def"), "--candidate-def", str(work / "case.def")]
    command += [option for option in options if option != "no-def"] + mask_list_args
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout, result.stderr


def main():
    parser = argparse.ArgumentParser(description="Self-test of the mask list on small GDS pairs")
    parser.add_argument("--work", required=True, help="folder for the GDS pairs and tables")
    parser.add_argument("mask_list_args", nargs=argparse.REMAINDER, help="-- then the mask list's options")
    args = parser.parse_args()
    mask_list_args = [word for word in args.mask_list_args if word != "--"]

    work = Path(args.work)
    subprocess.run([sys.executable, str(GENERATOR), "--out", str(work)], check=True)

    errors = []
    for name, candidate, options, passes, expected in CASES:
        code, output, error = run_case(work, mask_list_args, candidate, options)
        summary = [line for line in output.splitlines() if line.startswith("MASK LIST PASS") or
                   line.startswith("MASK LIST FAIL")]
        problems = []
        if len(summary) != 1:
            problems.append("no summary line")
        elif passes != summary[0].startswith("MASK LIST PASS"):
            problems.append(f"wrong verdict: {summary[0]}")
        if code != (0 if passes else 1):
            problems.append(f"exit code {code}")
        for pattern in expected:
            if not re.search(pattern, output, re.M):
                problems.append(f"no line matching '{pattern}'")
        if name == "same":
            for layer in CASE_LAYERS:
                if not re.search(rf"^{layer} +\S+ +(base|metal) +\d+ +\d+ +identical$", output, re.M):
                    problems.append(f"layer {layer} is not listed as identical")
        if problems:
            errors.append(f"{name}: {'; '.join(problems)}")
            sys.stdout.write(output + error[-2000:])
        print(f"{'ok' if not problems else 'WRONG':<6}{name:<18}{summary[0] if summary else '(no summary)'}")

    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        print(f"MASK LIST TEST FAIL: {len(errors)} of {len(CASES)} cases")
        return 1
    print(f"MASK LIST TEST PASS: {len(CASES)} cases, base-layer and placement changes and bad files refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
