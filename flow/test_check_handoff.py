#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path


# LEF MUTATIONS
def lef_drop_pin(text):
    return re.sub(r"^  PIN sample_in_data\[7\]\n.*?^  END sample_in_data\[7\]\n", "", text, count=1, flags=re.S | re.M)


def lef_pin_on_m6(text):
    return re.sub(r"(^  PIN sample_in_valid\n.*?LAYER )M4", r"\1M6", text, count=1, flags=re.S | re.M)


def lef_pin_moved(text):
    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x0:.3f} {y0 + 0.048:.3f} {x1:.3f} {y1 + 0.048:.3f} ;"
    return re.sub(r"(^  PIN sample_in_first\n.*?RECT\s+)(\S+ \S+ \S+ \S+) ;", shift, text, count=1, flags=re.S | re.M)


def lef_supply_without_m8(text):
    return re.sub(r"(^  PIN VDD\n.*?)      LAYER M8 ;\n(?:        RECT[^\n]*\n)+", r"\1", text, count=1,
                  flags=re.S | re.M)


def lef_blockage_short(text):
    return re.sub(r"(    LAYER M3 ;\n      RECT  \S+ \S+ \S+ )(\S+)", r"\g<1>100.000", text, count=1)


def lef_blockage_on_m8(text):
    return text.replace("  OBS\n", "  OBS\n    LAYER M8 ;\n      RECT  0.000 0.000 10.000 10.000 ;\n", 1)


def lef_strap_missing(text):
    return re.sub(r"(^  PIN VSS\n.*?LAYER M9 ;\n)        RECT[^\n]*\n", r"\1", text, count=1, flags=re.S | re.M)


def lef_m4_open(text):
    return re.sub(r"    LAYER M4 ;\n(?:      RECT[^\n]*\n)+", "", text, count=1)


def lef_pin_blocked(text):
    box = re.search(r"^  PIN clk\n.*?RECT\s+(\S+ \S+ \S+ \S+) ;", text, flags=re.S | re.M).group(1)
    return text.replace("    LAYER M5 ;\n", f"    LAYER M5 ;\n      RECT  {box} ;\n", 1)


# LIBERTY AND REPORT MUTATIONS
def drop_group(text, header):
    start = text.find(header)
    if start < 0:
        return text
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start] + text[position + 1:]
    return text


def views_shifted(text):
    return re.sub(r"^(clk\s+registers\s+\d+\s+)(\d+\.\d+)", lambda m: f"{m.group(1)}{float(m.group(2)) - 5:.2f}",
                  text, count=1, flags=re.M)


# CONSTRAINT MUTATIONS
def sdc_sourced(text):
    return text.replace("current_design", "source /opt/signoff/sdc.tcl\ncurrent_design", 1)


def sdc_misnamed_and_late(text):
    text = re.sub(r"(set_input_delay (\S+) -clock \[get_clocks \{clk\}\] -max .*?\{[^}]*)\bsample_in_valid\b",
                  r"\1sample_in_valid_n", text, count=1)
    return re.sub(r"(set_output_delay )(\S+)( -clock \[get_clocks \{clk\}\] -max -add_delay \[get_ports \{sample_in_ready\}\])",
                  lambda m: f"{m.group(1)}{float(m.group(2)) + 5:.3f}{m.group(3)}", text, count=1)


def option(arguments, name):
    return arguments[arguments.index(name) + 1]


def option_pairs(arguments, name):
    return [(name, arguments[index + 1]) for index, word in enumerate(arguments) if word == name]


def replace_option(arguments, name, value):
    changed = list(arguments)
    changed[changed.index(name) + 1] = value
    return changed


def main():
    parser = argparse.ArgumentParser(description="Runs the hand-off checks on the hand-off set and on broken copies")
    parser.add_argument("--work", required=True, help="folder for the broken copies")
    parser.add_argument("--python", required=True)
    parser.add_argument("--klayout-python", required=True)
    parser.add_argument("--reader", required=True, help="command of the plain timing session")
    parser.add_argument("--read-script", required=True)
    parser.add_argument("--design-dir", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--timer", required=True, help="command of the session that places the copies")
    parser.add_argument("--access-script", required=True)
    parser.add_argument("groups", nargs=argparse.REMAINDER,
                        help="-- arguments of the view check -- of the GDS check -- of the constraint check")
    args = parser.parse_args()
    groups = [[]]
    for word in args.groups:
        if word == "--":
            groups.append([])
        else:
            groups[-1].append(word)
    groups = [group for group in groups if group]
    if len(groups) != 3:
        sys.exit("FAIL: expected three groups of arguments, each after --")
    view_args, gds_args, sdc_args = groups

    here = Path(__file__).resolve().parent
    checks = {
        "views": [args.python, str(here / "check_handoff.py")] + view_args,
        "gds": [args.klayout_python, str(here / "check_handoff_gds.py")] + gds_args,
        "sdc": [args.python, str(here / "check_handoff_sdc.py")] + sdc_args,
    }
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = False

    for name, command in checks.items():
        result = subprocess.run(command, capture_output=True, text=True)
        print(f"hand-off set, {name} check: exit {result.returncode}")
        if result.returncode != 0:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            failed = True

    lef = option(view_args, "--lef")
    slow = option(view_args, "--slow")
    fast = option(view_args, "--fast")
    views = option(view_args, "--views")
    sdc_case = sdc_args[sdc_args.index("--case") + 1:sdc_args.index("--case") + 6]
    mutants = [
        ("LEF without a port", "views", "--lef", lef, lef_drop_pin, "LEF lacks 1 ports: sample_in_data[7]"),
        ("SS view without a port", "views", "--slow", slow, lambda text: drop_group(text, 'pin("s_axi_wvalid")'),
         "SS view lacks 1 ports: s_axi_wvalid"),
        ("FF view without a port", "views", "--fast", fast, lambda text: drop_group(text, 'pin("task_out_valid")'),
         "FF view lacks 1 ports: task_out_valid"),
        ("LEF pin on M6", "views", "--lef", lef, lef_pin_on_m6, "sample_in_valid (west M6, expected west M4)"),
        ("LEF pin one track off", "views", "--lef", lef, lef_pin_moved, "1 pins that differ from the layout's: sample_in_first"),
        ("LEF supply pin without M8", "views", "--lef", lef, lef_supply_without_m8, "LEF pin VDD is on M9, expected M8 M9"),
        ("LEF M3 blockage cut short", "views", "--lef", lef, lef_blockage_short, "blockages and pins on M3 cover"),
        ("LEF blockage on M8", "views", "--lef", lef, lef_blockage_on_m8, "LEF has blockages on M8"),
        ("views report 5 ps early", "views", "--views", views, views_shifted, "min_clock_tree_path"),
        ("LEF without a VSS strap", "gds", "--lef", lef, lef_strap_missing, "shapes on M9 lie outside the LEF supply pins"),
        ("LEF with M4 open", "gds", "--lef", lef, lef_m4_open, "shapes of other nets on M4 lie in LEF pin openings"),
        ("constraints that source the helper", "sdc", None, sdc_case[1], sdc_sourced, "not plain SDC: line"),
    ]
    for label, check, flag, path, mutate, expected in mutants:
        text = Path(path).read_text()
        broken = mutate(text)
        if broken == text:
            print(f"{label}: the mutation changed nothing")
            failed = True
            continue
        copy = work / Path(path).name
        copy.write_text(broken)
        if flag:
            command = replace_option(checks[check], flag, str(copy))
        else:
            command = [str(copy) if word == path else word for word in checks[check]]
        result = subprocess.run(command, capture_output=True, text=True)
        caught = result.returncode == 1 and expected in result.stdout
        message = next((line for line in result.stdout.splitlines() if expected in line), "no such failure")
        print(f"{label}: exit {result.returncode}, {'caught' if caught else 'NOT caught'}: {message[:160]}")
        failed |= not caught
        copy.unlink()

    # A blockage over the clk pin, for the router's pin access
    copy = work / "blocked.lef"
    copy.write_text(lef_pin_blocked(Path(lef).read_text()))
    environment = dict(os.environ, FLOW_DESIGN_DIR=args.design_dir, FLOW_THREADS="4", HANDOFF_LEF=str(copy))
    result = subprocess.run(shlex.split(args.timer) + [args.access_script], env=environment, capture_output=True,
                            text=True)
    expected = "No access point for copy_R0/clk"
    caught = result.returncode != 0 and expected in result.stdout + result.stderr
    print(f"LEF blockage over clk, pin access: exit {result.returncode}, {'caught' if caught else 'NOT caught'}")
    failed |= not caught

    # A misnamed port and a delay 5 ps off, read by the plain timing session itself
    name, sdc, _, project_slacks, _ = sdc_case
    broken = sdc_misnamed_and_late(Path(sdc).read_text())
    copy = work / f"broken_{name}.sdc"
    copy.write_text(broken)
    log = work / f"broken_{name}.log"
    slacks = work / f"broken_{name}.slacks"
    environment = dict(os.environ, FLOW_DESIGN_DIR=args.design_dir, HANDOFF_CORNER=name.split("_")[1],
                       HANDOFF_NETLIST=option(view_args, "--netlist"), HANDOFF_SPEF=args.spef,
                       HANDOFF_SDC=str(copy), HANDOFF_SLACKS=str(slacks))
    with open(log, "w") as output:
        subprocess.run(shlex.split(args.reader) + [args.read_script], env=environment, stdout=output,
                       stderr=subprocess.STDOUT)
    command = [args.python, str(here / "check_handoff_sdc.py"), "--case", name, str(copy), str(log), project_slacks,
               str(slacks)] + [word for flag in option_pairs(sdc_args, "--physical-only") for word in flag]
    result = subprocess.run(command, capture_output=True, text=True)
    for expected in ("sample_in_valid_n", "port sample_in_ready max"):
        caught = result.returncode == 1 and expected in result.stdout
        message = next((line for line in result.stdout.splitlines() if expected in line), "no such failure")
        print(f"constraints read with {expected}: exit {result.returncode}, {'caught' if caught else 'NOT caught'}: "
              f"{message[:200]}")
        failed |= not caught
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
