#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
UNITS = {
    "expert_group": ["rtl/clock_gate.sv", "rtl/mac_lane.sv", "rtl/requantizer.sv", "rtl/models/ICGx1_ASAP7_75t_R.sv"],
    "sequencer": [],
}
# The patch of mutant 1 splits a register of the sequencer, so its flops are paired bit by bit.
BIT_FLOPS = {"sequencer"}


def fail(message):
    print(f"PROOF FAIL {message}")
    return 1


def renamed(source, unit, name):
    text, count = re.subn(rf"^module {unit}\b", f"module {name}", source.read_text(), flags=re.M)
    if count != 1:
        raise SystemExit(f"PROOF FAIL {source} does not declare {unit} once")
    return text


def run(command, log, cwd=None):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description="Prove or refute one patched unit against the released one.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--unit", choices=sorted(UNITS), default="expert_group")
    parser.add_argument("--patch", help="patch that adds MUTATION as a parameter, or none for the released unit")
    parser.add_argument("--mutation", help="the parameter that the patch adds")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the miter")
    parser.add_argument("--task", choices=["prove", "pdr", "bmc"], default="prove")
    parser.add_argument("--expect", choices=["proof", "counterexample"], default="proof")
    parser.add_argument("--free-multipliers", action="store_true")
    parser.add_argument("--depth", type=int, default=20, help="solver steps of the induction, two a clock cycle")
    parser.add_argument("--cover-depth", type=int, default=44, help="solver steps of the covers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    unit = args.unit
    top = f"{unit}_miter"
    miter = HERE / f"{top}.sv"
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    (out / "src").mkdir(parents=True)
    start = time.monotonic()

    # PATCHED COPY
    shutil.copytree(root / "rtl", out / "patched" / "rtl")
    if args.patch:
        with open(args.patch) as patch:
            if subprocess.run(["patch", "--batch", "--forward", "--quiet", "-p1", "-d", str(out / "patched")],
                              stdin=patch).returncode != 0:
                return fail(f"{args.name}: {args.patch} does not apply to the released RTL")
    for copy, rtl in (("reference", root / "rtl"), ("mutant", out / "patched" / "rtl")):
        (out / "src" / f"{unit}_{copy}.sv").write_text(renamed(rtl / f"{unit}.sv", unit, f"{unit}_{copy}"))
    for source in UNITS[unit]:
        shutil.copy(root / source, out / "src")
    shutil.copy(miter, out / "src")
    shutil.copy(HERE / "clock_source.v", out / "src")

    # MITER
    overrides = " ".join(f"-G {parameter}" for parameter in args.parameter)
    files = " ".join(pathlib.Path(source).name for source in UNITS[unit])
    mutation = f"-D MUTATION={args.mutation}" if args.mutation else ""
    script = (f"read_verilog -formal clock_source.v; "
              f"read_slang --top {top} {overrides} {mutation} "
              f"{files} {unit}_reference.sv {unit}_mutant.sv {miter.name}; "
              f"prep -top {top}; flatten; opt_clean; {'simplemap t:$dff; ' if unit in BIT_FLOPS else ''}"
              f"write_rtlil ../flat.il")
    if run(["yosys", "-p", script], out / "yosys.log", cwd=out / "src") != 0:
        return fail(f"{args.name}: the miter does not elaborate, see {out / 'yosys.log'}")
    prepare = [sys.executable, str(HERE / "prepare_miter.py"), str(out / "flat.il"), str(out / "miter.il"),
               "--top", top] + (["--free-multipliers"] if args.free_multipliers else [])
    if run(prepare, out / "prepare.log") != 0:
        return fail(f"{args.name}: the copies do not pair, see {out / 'prepare.log'}")

    # SOLVER
    sby = (HERE / "proof.sby").read_text().replace("MITER_TOP", top)
    sby = sby.replace("prove: depth 20", f"prove: depth {args.depth}")
    (out / "proof.sby").write_text(sby.replace("cover: depth 44", f"cover: depth {args.cover_depth}"))
    run(["sby", "-f", "proof.sby", args.task, "-d", "run"], out / "sby.log", cwd=out)
    seconds = time.monotonic() - start
    log = (out / "sby.log").read_text()
    done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    status = done[-1] if done else "NO RESULT"
    # The log lists ten traces at most, the FAIL file every one.
    summary = log + ((out / "run" / "FAIL").read_text() if (out / "run" / "FAIL").exists() else "")
    failed = re.findall(r"failed assertion \S+ at \S+?\.sv:(\d+)\.\S+ step (\d+)", summary)
    lines = miter.read_text().splitlines()
    compares = {number for number, line in enumerate(lines, 1) if re.search(r"assert \(\{?mutant_", line)}

    if args.expect == "proof":
        proved = ("successful proof by k-induction" in log
                  or args.task == "pdr" and "(abc pdr) returned PASS" in log)
        if status != "PASS" or args.task == "bmc" or not proved:
            return fail(f"{args.name}: {status} after {seconds:.0f} s, not a proof, see {out / 'sby.log'}")

        # Every cover must be reached, or the assumptions may leave nothing to prove.
        run(["sby", "-f", "proof.sby", "cover", "-d", "reach"], out / "cover.log", cwd=out)
        cover = (out / "cover.log").read_text()
        reached = re.findall(r"reached cover statement .* step (\d+)", cover)
        done = re.findall(r"DONE \((\w+), rc=\d+\)", cover)
        covers = sum("cover (" in line for line in lines)
        if not done or done[-1] != "PASS" or covers == 0 or len(reached) < covers:
            return fail(f"{args.name}: proved, but a cover was not reached, see {out / 'cover.log'}")
        method = "PDR" if args.task == "pdr" else "k-induction"
        lonely = (out / "prepare.log").read_text().count("its power-up value is its own")
        print(f"PROOF PASS {args.name}: proved by {method} in {seconds:.0f} s, covers reached by step "
              f"{max(int(step) for step in reached)} in {time.monotonic() - start - seconds:.0f} s"
              + (f", {lonely} flops without a twin" if lonely else ""))
        return 0

    outputs = [(int(line), int(step)) for line, step in failed if int(line) in compares]
    if status == "FAIL" and outputs:
        line, step = min(outputs, key=lambda output: output[1])
        print(f"PROOF PASS {args.name}: refuted as expected in {seconds:.0f} s, "
              f"'{lines[line - 1].strip()}' fails at step {step}, traces in {out / 'run/engine_0'}")
        return 0
    return fail(f"{args.name}: {status} after {seconds:.0f} s, no output comparison failed, see {out / 'sby.log'}")


if __name__ == "__main__":
    sys.exit(main())
