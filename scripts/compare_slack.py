#!/usr/bin/env python3
import argparse
import re
import sys
import traceback
from pathlib import Path

from path_summary import INTERFACE, read_path, split_paths

MODES = ["func", "shift"]
CORNERS = ["ss", "ff"]
INTERFACES = ["sample_in_data_valid", "sample_in_ready", "task_out", "task_out_ready", "axi_in", "axi_out",
              "memory_out", "memory_in", "clk_to_axi_clk", "axi_clk_to_clk", "internal"]
CROSSINGS = ["axi_clk_to_clk", "clk_to_axi_clk"]
CROSSING_SETUP_FLOOR = 27.8            # ps at SS, the specification's
HEADER = re.compile(r"^MODE (\S+) CORNER (\S+) SPEF (\S+)$")
REFERENCE = re.compile(r"^REFERENCE (\S+) (\S+)$")
CLOCKS = ["clk", "axi_clk"]


class ReportError(Exception):
    pass


# REPORTS
def slack_value(text, report, name):
    if text == "unconstrained":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{report}: {name} has the unreadable value {text!r}") from None


def read_report(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such report")
    lines = path.read_text().splitlines()
    header = HEADER.match(lines[0]) if lines else None
    mode, corner = path.stem.split("_")
    if not header or header.group(1) != mode or header.group(2) != corner:
        raise ReportError(f"{path}: the first line is not 'MODE {mode} CORNER {corner} SPEF ...'")

    # The register each clock's port budgets count from
    references = {}
    for line in lines:
        if line.startswith("REFERENCE"):
            found = REFERENCE.match(line)
            if not found or found.group(1) in references:
                raise ReportError(f"{path}: unreadable or repeated line {line!r}")
            references[found.group(1)] = found.group(2)
    missing = [clock for clock in CLOCKS if clock not in references]
    if missing:
        raise ReportError(f"{path}: no REFERENCE line for {' '.join(missing)}")

    interfaces = {}
    for line in lines:
        if not line.startswith("INTERFACE"):
            continue
        found = INTERFACE.match(line)
        if not found:
            raise ReportError(f"{path}: unreadable line {line!r}")
        name = found.group(1)
        if name in interfaces:
            raise ReportError(f"{path}: interface {name} is given twice")
        interfaces[name] = {"setup": slack_value(found.group(2), path, f"{name} setup"),
                            "hold": slack_value(found.group(3), path, f"{name} hold")}
    missing = [name for name in INTERFACES if name not in interfaces]
    if missing:
        raise ReportError(f"{path}: no INTERFACE line for {' '.join(missing)}")
    unknown = sorted(set(interfaces) - set(INTERFACES))
    if unknown:
        raise ReportError(f"{path}: unknown interfaces {' '.join(unknown)}")

    # The worst paths are one for each path group, so the worst of them is taken
    worst = {}
    try:
        paths = [read_path(lines) for lines in split_paths(lines)]
    except (ValueError, StopIteration) as error:
        raise ReportError(f"{path}: unreadable path ({error})") from None
    for kind, check in (("max", "setup"), ("min", "hold")):
        slacks = [found["slack"] for found in paths if found["kind"] == kind]
        if not slacks:
            raise ReportError(f"{path}: no {check} path in the worst paths")
        worst[check] = min(slacks)
    return {"spef": header.group(3), "references": references, "interfaces": interfaces, "worst": worst}


def read_folder(folder):
    reports = {}
    errors = []
    for mode in MODES:
        for corner in CORNERS:
            try:
                reports[mode, corner] = read_report(folder / f"{mode}_{corner}.rpt")
            except ReportError as error:
                errors.append(str(error))
    return reports, errors


# COMPARISON
def show(value, digits):
    return "unconstrained" if value is None else f"{value:.{digits}f}"


def compare(reference, candidate, tolerance):
    rows = []

    def within(name, mode, check, ref, cand, digits):
        if ref is None and cand is None:
            rows.append((name, mode, check, show(ref, digits), show(cand, digits), "-", "pass (both unconstrained)"))
            return
        if ref is None or cand is None:
            rows.append((name, mode, check, show(ref, digits), show(cand, digits), "-",
                         "FAIL: constrained in one release only"))
            return
        difference = round(cand - ref, 6)
        verdict = "pass" if abs(difference) <= tolerance else f"FAIL: beyond {tolerance:g} ps"
        rows.append((name, mode, check, show(ref, digits), show(cand, digits), f"{difference:+.{digits}f}", verdict))

    for mode in MODES:
        ss_ref, ss_cand = reference[mode, "ss"], candidate[mode, "ss"]
        ff_ref, ff_cand = reference[mode, "ff"], candidate[mode, "ff"]
        for name in INTERFACES:
            within(name, mode, "setup SS", ss_ref["interfaces"][name]["setup"],
                   ss_cand["interfaces"][name]["setup"], 1)
            within(name, mode, "hold FF", ff_ref["interfaces"][name]["hold"], ff_cand["interfaces"][name]["hold"], 1)
        within("worst path", mode, "setup SS", ss_ref["worst"]["setup"], ss_cand["worst"]["setup"], 4)
        within("worst path", mode, "hold SS", ss_ref["worst"]["hold"], ss_cand["worst"]["hold"], 4)
        within("worst path", mode, "hold FF", ff_ref["worst"]["hold"], ff_cand["worst"]["hold"], 4)

        # CROSSING FLOORS
        for name in CROSSINGS:
            setup = ss_cand["interfaces"][name]["setup"]
            passed = setup is not None and setup >= CROSSING_SETUP_FLOOR
            rows.append((name, mode, "setup SS floor", f"{CROSSING_SETUP_FLOOR:.1f}", show(setup, 1),
                         "-" if setup is None else f"{setup - CROSSING_SETUP_FLOOR:+.1f}",
                         "pass" if passed else "FAIL: below the floor"))
            ref, cand = ff_ref["interfaces"][name]["hold"], ff_cand["interfaces"][name]["hold"]
            if ref is None:
                rows.append((name, mode, "hold FF floor", "unconstrained", show(cand, 1), "-",
                             "FAIL: unconstrained in the reference"))
                continue
            passed = cand is not None and round(cand - ref, 6) >= 0
            rows.append((name, mode, "hold FF floor", f"{ref:.1f}", show(cand, 1),
                         "-" if cand is None else f"{cand - ref:+.1f}",
                         "pass" if passed else "FAIL: below the reference"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compares the interface and worst slack of two releases")
    parser.add_argument("--reference", type=Path, required=True, help="folder of the reference release's path reports")
    parser.add_argument("--candidate", type=Path, required=True, help="folder of the candidate release's path reports")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest slack difference, ps")
    parser.add_argument("--same-reference", action="store_true",
                        help="the candidate's port budgets must count from the reference's registers")
    args = parser.parse_args()

    reference, reference_errors = read_folder(args.reference)
    candidate, candidate_errors = read_folder(args.candidate)
    errors = reference_errors + candidate_errors
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        print("SLACK COMPARISON FAIL")
        sys.exit(1)

    print(f"Reference {args.reference}, candidate {args.candidate}, tolerance {args.tolerance:g} ps")
    for mode in MODES:
        for corner in CORNERS:
            print(f"  {mode}_{corner}: reference SPEF {reference[mode, corner]['spef']}, "
                  f"candidate SPEF {candidate[mode, corner]['spef']}")
    print("Registers that the port budgets count from (reference / candidate):")
    moved = []
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS:
                ref = reference[mode, corner]["references"][clock]
                cand = candidate[mode, corner]["references"][clock]
                print(f"  {mode}_{corner} {clock}: {ref} / {'same' if cand == ref else cand}")
                if cand != ref:
                    moved.append(f"{mode}_{corner} {clock}")
    if args.same_reference and moved:
        print(f"FAIL: the candidate's reference register differs from the reference's in {', '.join(moved)}")
        print("SLACK COMPARISON FAIL")
        sys.exit(1)
    print("Interface slacks are read as written, to 0.1 ps. Worst paths are from the reports' path listings, "
          "to 0.0001 ps.")
    print(f"Floor rows give the limit in the reference column: {CROSSING_SETUP_FLOOR} ps of setup at SS, and the "
          "reference's own hold at FF.")
    print()

    rows = compare(reference, candidate, args.tolerance)
    titles = ("interface", "mode", "check", "reference", "candidate", "difference", "verdict")
    widths = [max(len(str(row[column])) for row in [titles, *rows]) for column in range(len(titles))]
    for row in [titles, *rows]:
        print("  ".join(f"{str(item):<{width}}" if column in (0, 1, 2, 6) else f"{str(item):>{width}}"
                        for column, (item, width) in enumerate(zip(row, widths))).rstrip())
    print()

    failed = [row for row in rows if row[6].startswith("FAIL")]
    print(f"{len(rows)} comparisons, {len(failed)} failed")
    if failed:
        print("SLACK COMPARISON FAIL")
        sys.exit(1)
    print("SLACK COMPARISON PASS")


if __name__ == "__main__":
    # A crash is a failure, with the same last line as any other
    try:
        main()
    except Exception:
        traceback.print_exc()
        print("SLACK COMPARISON FAIL")
        sys.exit(1)
