#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

FAILURE = re.compile(r"BENCH FAIL|%Error|\$error|Assertion failed|assertion failed|%Fatal")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(output, returncode):
    # Lines that begin with "- " are the simulator's own closing report
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if returncode != 0:
        return f"exit code {returncode}"
    if FAILURE.search(output):
        return "failure reported"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Run every bench run that design.json lists, as sign-off runs them.")
    parser.add_argument("--binary", required=True, help="the built bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--logs", required=True, help="folder for one log per run")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for one run")
    parser.add_argument("--plusargs", action="append",
                        help="run these plusargs instead of the design's list")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = args.plusargs or design["bench"]["plusargs"]
    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    failed = 0
    total_seconds = 0.0
    for plusargs in runs:
        name = run_name(plusargs)
        command = [args.binary, *plusargs.split(), f"+period_ns={period}"]
        start = time.monotonic()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            output = result.stdout + result.stderr
            verdict = judge(output, result.returncode)
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode(errors="replace")
            verdict = f"no end after {args.timeout:.0f} s"
        seconds = time.monotonic() - start
        total_seconds += seconds
        (logs / f"{name}.log").write_text(output)
        status = "PASS" if verdict is None else f"FAIL ({verdict})"
        print(f"{name:40} {seconds:7.1f} s  {status}")
        failed += verdict is not None

    print(f"{len(runs)} runs in {total_seconds:.1f} s, {failed} failed")
    return 1 if failed or not runs else 0


if __name__ == "__main__":
    sys.exit(main())
