#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def move_pin_south(text):
    return re.sub(r"(- sample_in_valid .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))",
                  lambda m: f"{m.group(1)}60000 0{m.group(4)}", text, count=1, flags=re.S)


def turn_macro(text):
    return re.sub(r"(- \S*u_weight_1\S* fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \) )N", r"\1FN", text, count=1)


def break_chain(text):
    return re.sub(r"\( (\S+) SI \)", "", text, count=1)


def unswap_flop(text):
    return re.sub(r" SDFHx1_ASAP7_75t_(\w+) ", r" DFFHQNx1_ASAP7_75t_\1 ", text, count=1)


def open_lockup_high(text):
    return re.sub(r" DLLx1_ASAP7_75t_(\w+) ", r" DHLx1_ASAP7_75t_\1 ", text, count=1)


MUTANTS = [
    ("pin on the south edge", move_pin_south, "on the south edge"),
    ("weight macro turned", turn_macro, "pins face east, expected west"),
    ("chain cut", break_chain, "scan flops on no chain"),
    ("flop left without scan", unswap_flop, "without scan"),
    ("lockup open while its clock is high", open_lockup_high, "not a latch transparent while its clock is low"),
]

# Small scan layouts, written by their generator beside them
SCAN_CASES = Path(__file__).resolve().parent.parent / "tests/cases/scan"
SCAN_EXPECTED = [
    ("good.def", None),
    ("unbalanced.def", "differ by more than"),
    ("no_latch.def", "without a lockup latch"),
    ("latch_on_clk.def", "is clocked by clk, not by axi_clk"),
]


def main():
    parser = argparse.ArgumentParser(description="Runs the target check on the layout and on broken copies of it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("check_args", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    check = [sys.executable, str(Path(__file__).with_name("check_targets.py"))] + args.check_args[1:]

    good = subprocess.run(check + ["--def", args.def_file], capture_output=True, text=True)
    failed = good.returncode != 0
    print(f"original layout: exit {good.returncode}")
    if failed:
        print(good.stdout[-2000:])

    text = Path(args.def_file).read_text()
    with tempfile.TemporaryDirectory() as folder:
        for name, mutate, expected in MUTANTS:
            broken = mutate(text)
            if broken == text:
                print(f"{name}: the mutation changed nothing")
                failed = True
                continue
            path = Path(folder) / "broken.def"
            path.write_text(broken)
            result = subprocess.run(check + ["--def", str(path)], capture_output=True, text=True)
            caught = result.returncode == 1 and expected in result.stdout
            print(f"{name}: exit {result.returncode}, {'caught' if caught else 'NOT caught'}")
            failed |= not caught

    # The committed cases must be what their generator writes now
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(SCAN_CASES / "make_cases.py"), "--out", folder], check=True)
        for name, _ in SCAN_EXPECTED:
            current = (SCAN_CASES / name).read_text() == (Path(folder) / name).read_text()
            if not current:
                print(f"scan case {name} differs from what tests/cases/scan/make_cases.py writes")
            failed |= not current

    for name, expected in SCAN_EXPECTED:
        result = subprocess.run(check + ["--scan-only", "--def", str(SCAN_CASES / name)], capture_output=True, text=True)
        if expected is None:
            passed = result.returncode == 0
            print(f"scan case {name}: exit {result.returncode}, {'passed' if passed else 'NOT passed'}")
            if not passed:
                print(result.stdout[-2000:])
        else:
            passed = result.returncode == 1 and expected in result.stdout
            message = next((line for line in result.stdout.splitlines() if expected in line), "no such failure")
            print(f"scan case {name}: exit {result.returncode}, {'caught' if passed else 'NOT caught'}: {message}")
        failed |= not passed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
