#!/usr/bin/env python3
import argparse
import difflib
import hashlib
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from run_bench import judge  # noqa: E402

RULE_LINE = re.compile(r"(GATE RULE \S+ \S+|HOLD RULE \S+|RESET VALUE \S+).*")
POWER_UP = {
    "zeros": [],
    "ones": ["+verilator+rand+reset+1"],
    "random": ["+verilator+rand+reset+2", "+verilator+seed+1"],
}

# BROKEN COPIES
# name: (file, text, replacement, bench, power-up, expected line)
BREAKS = {
    "gate_stuck_open": (
        "rtl/task_reducer.sv", ".enable      (in_valid | valid_1 | out_valid | !rst_n),",
        ".enable      (1'b1),", "main", "zeros", "GATE RULE idle *.u_reducer.u_reducer_gate"),
    "gate_closes_early": (
        "rtl/expert_group.sv", "lanes_active | mac_valid | valid_1 | valid_2 | !rst_n;",
        "lanes_active | mac_valid | valid_1 | !rst_n;", "main", "zeros",
        "GATE RULE load *.u_group.u_lane_gate"),
    "reset_term_removed": (
        "rtl/control_regs.sv", ".enable      (scale_write | !rst_q_n),",
        ".enable      (scale_write),", "main", "zeros", "GATE RULE reset *.u_control.u_config_gate"),
    "unit_gate_stuck_open": (
        "rtl/expert_group.sv", "assign unit_enable = mac_valid & mac_gate | valid_1 & gate_1 | valid_2 & gate_2;",
        "assign unit_enable = 1'b1;", "lanes_2", "zeros",
        "GATE RULE idle *.u_group.g_gate_units.u_unit_gate"),
    "gate_without_rule": (
        "rtl/task_reducer.sv", "  // PRODUCTS\n",
        "  clock_gate u_spare_gate (\n    .clk         (clk),\n    .enable      (in_valid),\n"
        "    .test_enable (scan_en),\n    .gated_clk   ()\n  );\n\n  // PRODUCTS\n",
        "main", "zeros", "GATE RULE missing *.u_reducer.u_spare_gate"),
    "index_moves": (
        "rtl/expert_group.sv", "      index <= index + 2'd1;\n    end\n",
        "      index <= index + 2'd1;\n    end else if (requant_busy) begin\n      index <= 2'd3;\n    end\n",
        "main", "zeros", "HOLD RULE *.u_group"),
    "reset_value_changed": (
        "rtl/control_regs.sv", "hold <= 1'b1;", "hold <= 1'b0;", "main", "zeros",
        "RESET VALUE u_control.hold"),
    "reset_term_dropped": (
        "rtl/sample_intake.sv", "      fill_slot <= 4'd0;\n", "", "main", "ones",
        "RESET VALUE u_intake.fill_slot"),
    "axi_reset_value_changed": (
        "rtl/axi_lite_slave.sv", "      s_axi_rresp <= OKAY;\n", "      s_axi_rresp <= SLVERR;\n", "main", "zeros",
        "RESET VALUE u_axi.s_axi_rresp"),
}


def read_list(path):
    files = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            files.append(line)
    return files


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        hasher.update(pathlib.Path(path).read_bytes())
    return hasher.hexdigest()


class Benches:
    def __init__(self, args, folder, rtl_lists):
        self.args = args
        self.folder = pathlib.Path(folder)
        self.rtl_lists = rtl_lists
        self.checkers = ["tb/clock_gate_rules.sv", "tb/mutant_assumptions.sv", args.reset_values]

    def build(self, bench):
        if bench == "main":
            top, files, options = "mmoe_tower_tb", read_list(self.args.bench_list), []
        else:
            lanes = bench.split("_")[1]
            top, files, options = "mmoe_tower_lanes_tb", self.args.lanes_file, [f"-GLANES={lanes}"]
        out = self.folder / bench
        command = shlex.split(self.args.verilator) + [
            "--top-module", top, *options, "-Mdir", str(out), "-o", "bench"]
        for rtl_list in self.rtl_lists:
            command += ["-f", str(rtl_list)]
        command += files + self.checkers
        inputs = [str(p) for p in self.rtl_lists] + [f for l in self.rtl_lists for f in read_list(l)]
        inputs += files + self.checkers
        stamp = digest(inputs, " ".join(command))
        binary = out / "bench"
        if binary.exists() and (out / "inputs.sha256").exists() and (out / "inputs.sha256").read_text() == stamp:
            return binary
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        start = time.monotonic()
        log = self.folder / f"{bench}.build.log"
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not binary.exists():
            print(log.read_text()[-3000:])
            raise RuntimeError(f"build of {bench} failed, see {log}")
        (out / "inputs.sha256").write_text(stamp)
        print(f"built {bench} in {time.monotonic() - start:.0f} s")
        return binary

    def runs(self, bench, power_ups):
        if bench == "main":
            design = json.loads(pathlib.Path(self.args.design).read_text())
            plusargs = design["bench"]["plusargs"]
        else:
            plusargs = ["+seed=1"]
        return [(power_up, words) for power_up in power_ups for words in plusargs]

    def run(self, bench, binary, power_up, plusargs, coverage=None):
        period = json.loads(pathlib.Path(self.args.design).read_text())["clocks"][0]["period_ns"]
        name = f"{bench}_{power_up}_" + ",".join(word.lstrip("+") for word in plusargs.split())
        command = [str(binary), *plusargs.split(), f"+period_ns={period}", *POWER_UP[power_up]]
        if coverage:
            command.append(f"+gate_rules_log={coverage}")
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=self.args.timeout)
            output = result.stdout + result.stderr
            verdict = judge(output, result.returncode)
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode(errors="replace")
            verdict = f"no end after {self.args.timeout:.0f} s"
        logs = self.folder / "runs"
        logs.mkdir(exist_ok=True)
        (logs / f"{name}.log").write_text(output)
        rules = [match.group(0) for match in RULE_LINE.finditer(output)]
        return name, verdict, rules


def scratch_copy(folder, patch_text):
    folder = pathlib.Path(folder)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", folder / "rtl")
    (folder / "change.patch").write_text(patch_text)
    result = subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", "change.patch"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"patch failed in {folder}: {result.stdout}{result.stderr}")
    lists = []
    for name in ("files.f", "models.f"):
        text = "\n".join(str(folder / line) if line.startswith("rtl/") else line
                         for line in (folder / "rtl" / name).read_text().splitlines())
        (folder / name).write_text(text + "\n")
        lists.append(folder / name)
    return lists


def break_patch(name):
    path, text, replacement = BREAKS[name][:3]
    original = pathlib.Path(path).read_text()
    if original.count(text) != 1:
        raise RuntimeError(f"{name}: the text to change occurs {original.count(text)} times in {path}")
    changed = original.replace(text, replacement)
    return "".join(difflib.unified_diff(original.splitlines(True), changed.splitlines(True),
                                        f"a/{path}", f"b/{path}"))


def command_check(args):
    benches = Benches(args, args.out, args.rtl_list)
    coverage = pathlib.Path(args.out) / "coverage.txt"
    coverage.unlink(missing_ok=True)
    failed = 0
    total = 0
    start = time.monotonic()
    for bench in ["main"] + [f"lanes_{lanes}" for lanes in args.lanes]:
        binary = benches.build(bench)
        for power_up, plusargs in benches.runs(bench, args.power_up):
            name, verdict, rules = benches.run(bench, binary, power_up, plusargs, coverage)
            total += 1
            failed += verdict is not None
            print(f"{name:50} {'PASS' if verdict is None else 'FAIL (' + verdict + ')'}")
            for rule in rules[:3]:
                print(f"    {rule}")
    failed += summarize(coverage)
    print(f"{total} runs in {time.monotonic() - start:.0f} s, {failed} failed")
    return 1 if failed else 0


def summarize(coverage):
    if not coverage.exists():
        print("FAIL: no run wrote rule counts")
        return 1
    gates = {}
    domains = {}
    for line in coverage.read_text().splitlines():
        words = line.split()
        if words[0] == "reset":
            domains.setdefault(words[1], [words[2], int(words[3]), 0])[2] += int(words[4])
            continue
        gate = re.sub(r"^[^.]+\.dut\.", "", words[0])
        entry = gates.setdefault(gate, [int(words[1]), 0, 0, 0])
        for position in range(3):
            entry[position + 1] += int(words[position + 2])
    faults = 0
    print(f"{'gate':52} {'load':>9} {'idle':>10} {'reset':>7}")
    for gate, (has_reset, load, idle, reset) in sorted(gates.items()):
        unseen = [what for what, count in (("load", load), ("idle", idle)) if count == 0]
        if has_reset and reset == 0:
            unseen.append("reset")
        faults += bool(unseen)
        note = f"  never {', '.join(unseen)}" if unseen else ""
        print(f"{gate:52} {load:9} {idle:10} {reset if has_reset else '-':>7}{note}")
    for domain, (clock, registers, checks) in sorted(domains.items()):
        print(f"reset values {domain}: {registers} registers on {clock}, checked after {checks} resets")
        faults += checks == 0
    if not domains:
        print("FAIL: no reset value was checked")
        faults += 1
    print(f"{len(gates)} clock gates with rules, {faults} rules or domains never exercised")
    return faults


def expect(rules, pattern):
    regex = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")))
    return bool(rules) and bool(regex.match(rules[0]))


def command_kills(args):
    failed = 0
    for patch in args.patch:
        name = pathlib.Path(patch).stem
        folder = pathlib.Path(args.out) / name
        lists = scratch_copy(folder, pathlib.Path(patch).read_text())
        benches = Benches(args, folder, lists)
        binary = benches.build("main")
        fired = []
        for power_up, plusargs in benches.runs("main", ["zeros"]):
            run_name, verdict, rules = benches.run("main", binary, power_up, plusargs)
            if verdict is not None and rules:
                fired.append((run_name, rules[0]))
        killed = len(fired)
        total = len(benches.runs("main", ["zeros"]))
        print(f"{name}: {'KILLED' if fired else 'NOT KILLED'} in {killed} of {total} runs")
        for run_name, rule in fired:
            print(f"    {run_name}: {rule}")
        failed += not fired
    print(f"{len(args.patch) - failed} of {len(args.patch)} mutants killed")
    return 1 if failed else 0


def command_selftest(args):
    failed = 0
    for name in args.cases or BREAKS:
        bench, power_up, pattern = BREAKS[name][3:]
        folder = pathlib.Path(args.out) / name
        lists = scratch_copy(folder, break_patch(name))
        benches = Benches(args, folder, lists)
        binary = benches.build(bench)
        first = None
        for power_up_name, plusargs in benches.runs(bench, [power_up]):
            run_name, verdict, rules = benches.run(bench, binary, power_up_name, plusargs)
            if verdict is not None:
                first = (run_name, verdict, rules)
                break
        if first is None:
            print(f"{name}: FAIL, every run passed")
            failed += 1
            continue
        run_name, verdict, rules = first
        good = expect(rules, pattern)
        print(f"{name}: {'PASS' if good else 'FAIL'}, {run_name} failed with")
        print(f"    {rules[0] if rules else verdict}")
        failed += not good
    print(f"{len(args.cases or BREAKS) - failed} of {len(args.cases or BREAKS)} broken copies caught as expected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description="Build the bench with the clock gate rules and reset value checks bound in, and run it "
                    "on the RTL, on mutants or on broken copies.")
    parser.add_argument("--verilator", required=True, help="command and options of the bench build")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench-list", default="tb/bench.f")
    parser.add_argument("--lanes-file", action="append", required=True, help="files of the lanes bench, in order")
    parser.add_argument("--reset-values", default="tb/reset_values.sv")
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--out", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="run the RTL and report the rule counts")
    check.add_argument("--rtl-list", action="append", required=True)
    check.add_argument("--lanes", action="append", default=[])
    check.add_argument("--power-up", action="append", choices=sorted(POWER_UP))
    kills = commands.add_parser("kills", help="every patch must make a rule fire")
    kills.add_argument("patch", nargs="+")
    selftest = commands.add_parser("selftest", help="every broken copy must fire its rule first")
    selftest.add_argument("cases", nargs="*", help=f"some of {', '.join(BREAKS)}")
    args = parser.parse_args()
    if args.command == "selftest" and set(args.cases) - set(BREAKS):
        parser.error(f"no broken copy named {', '.join(sorted(set(args.cases) - set(BREAKS)))}")
    if args.command == "check":
        args.power_up = args.power_up or ["zeros"]
    try:
        return {"check": command_check, "kills": command_kills, "selftest": command_selftest}[args.command](args)
    except RuntimeError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
