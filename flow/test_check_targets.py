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


# SPARE FLOPS
# The copies add a cluster under a name that no layout has. Its cells sit on the site of the
# first scan flop, which the check allows because it does not test cells for overlap.
SPARE = "spare_selftest"
SPARE_FLOP = f"{SPARE}_sdfh_0"


def net_of(text, inst, pin):
    nets = text[text.index("\nNETS "):]
    return re.search(rf"^\s*- (\S+) [^;]*?\( {re.escape(inst)} {pin} \)", nets, re.M).group(1)


def add_to_net(text, net, connection):
    start = text.index("\nNETS ")
    nets = re.sub(rf"^(\s*- {re.escape(net)}) ", lambda m: f"{m.group(1)} {connection} ", text[start:],
                  count=1, flags=re.M)
    return text[:start] + nets


def add_spare(text, clock=False, data=False, load=False):
    flop = re.search(r"^\s*- (\S+) SDFHx1_ASAP7_75t_\w+ .*?(\+ PLACED \( -?\d+ -?\d+ \) \w+)", text, re.M)
    site = flop.group(2)
    components = [(SPARE_FLOP, "SDFHx1_ASAP7_75t_R"), (f"{SPARE}_tielo", "TIELOx1_ASAP7_75t_R")]
    tied = ["CLK", "D", "SE", "SI"]
    nets = []
    if clock:
        tied.remove("CLK")
        text = add_to_net(text, net_of(text, flop.group(1), "CLK"), f"( {SPARE_FLOP} CLK )")
    if data:
        tied.remove("D")
        text = add_to_net(text, net_of(text, flop.group(1), "D"), f"( {SPARE_FLOP} D )")
    if load:
        components.append((f"{SPARE}_inv_0", "INVx1_ASAP7_75t_R"))
        nets.append(f"    - {SPARE}_qn ( {SPARE_FLOP} QN ) ( {SPARE}_inv_0 A ) + USE SIGNAL ;")
    connections = " ".join(f"( {SPARE_FLOP} {pin} )" for pin in tied)
    nets.append(f"    - {SPARE}_tie ( {SPARE}_tielo L ) {connections} + USE SIGNAL ;")

    def extend(section, lines):
        nonlocal text
        count = int(re.search(rf"^{section} (\d+) ;", text, re.M).group(1))
        text = re.sub(rf"^{section} \d+ ;", f"{section} {count + len(lines)} ;", text, count=1, flags=re.M)
        text = re.sub(rf"^END {section}$", lambda m: "\n".join(lines + [m.group(0)]), text, count=1, flags=re.M)

    extend("COMPONENTS", [f"    - {name} {master} {site} ;" for name, master in components])
    extend("NETS", nets)
    return text


SPARE_MUTANTS = [
    ("spare flop on a live clock", lambda text: add_spare(text, clock=True),
     f"spare flop {SPARE_FLOP} on no chain: CLK not on a tie net"),
    ("spare flop with D on a functional net", lambda text: add_spare(text, data=True),
     f"spare flop {SPARE_FLOP} on no chain: D not on a tie net"),
    ("spare flop with a load on QN", lambda text: add_spare(text, load=True),
     f"spare flop {SPARE_FLOP} on no chain: QN not open"),
]

MUTANTS = [
    ("pin on the south edge", move_pin_south, "on the south edge"),
    ("weight macro turned", turn_macro, "pins face east, expected west"),
    ("chain cut", break_chain, "scan flops on no chain"),
    ("flop left without scan", unswap_flop, "without scan"),
    ("lockup open while its clock is high", open_lockup_high, "not a latch transparent while its clock is low"),
] + SPARE_MUTANTS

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
    if SPARE in text:
        print(f"the layout already has cells named {SPARE}, so the spare copies cannot be made")
        sys.exit(1)
    spares = re.search(r"^spare flops, on no chain by design: (\d+)$", good.stdout, re.M)
    if not spares:
        print("original layout: no count of spare flops")
        failed = True
    with tempfile.TemporaryDirectory() as folder:
        # A correctly tied spare must pass, listed apart from the chains
        path = Path(folder) / "spare.def"
        path.write_text(add_spare(text))
        result = subprocess.run(check + ["--def", str(path)], capture_output=True, text=True)
        listed = spares is not None and \
            f"spare flops, on no chain by design: {int(spares.group(1)) + 1}\n" in result.stdout and \
            re.search(rf"^  .*\b{SPARE_FLOP}\b", result.stdout, re.M) is not None
        passed = result.returncode == 0 and listed
        print(f"tied spare flop: exit {result.returncode}, {'passed and listed' if passed else 'NOT passed and listed'}")
        if not passed:
            print(result.stdout[-2000:])
        failed |= not passed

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
            message = next((line for line in result.stdout.splitlines() if expected in line), "no such failure")
            print(f"{name}: exit {result.returncode}, {'caught' if caught else 'NOT caught'}: {message}")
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
