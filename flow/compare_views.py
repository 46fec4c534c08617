#!/usr/bin/env python3
import argparse
import re
import sys
import traceback
from pathlib import Path

from check_handoff import parse_liberty, read_liberty, table_values

CORNERS = ["ss", "ff"]
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
TIME_AXES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}


# LIBERTY
def time_unit(path):
    library = parse_liberty(path).children("library")
    text = library[0].attributes.get("time_unit", "") if library else ""
    found = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(fs|ps|ns|us)", text)
    if not found:
        raise ValueError(f"{path}: unreadable time_unit {text!r}")
    return float(found.group(1)) * TIME_UNITS[found.group(2)]


def axes(table, templates):
    template = templates.get(table.args[0]) if table.args else None
    found = []
    for number in (1, 2, 3):
        index = table.attributes.get(f"index_{number}")
        if index is None and template is not None:
            index = template.attributes.get(f"index_{number}")
        if index is None:
            break
        variable = template.attributes.get(f"variable_{number}") if template is not None else None
        found.append((variable, [float(value) for value in index[0][0].split(",") if value.strip()]))
    return found


def timing_arcs(pin, templates):
    # Early and late groups of one arc differ only by their sdf_cond
    arcs = {}
    for timing in pin.children("timing"):
        key = tuple(timing.attributes.get(name) for name in ("related_pin", "timing_type", "timing_sense",
                                                               "sdf_cond", "when"))
        occurrence = sum(1 for other in arcs if other[:-1] == key)
        tables = {}
        for table in timing.groups:
            kind = (table.kind, sum(1 for other in tables if other[0] == table.kind))
            tables[kind] = (axes(table, templates), table_values(table))
        arcs[key + (occurrence,)] = tables
    return arcs


def position_name(table_axes, position):
    if not table_axes:
        return "scalar value"
    words = []
    for variable, index in reversed(table_axes):
        position, offset = divmod(position, len(index))
        words.append(f"{variable or 'index'} {index[offset]:g}")
    return "at " + ", ".join(reversed(words))


def arc_name(pin, key):
    related, timing_type, sense, condition, when, occurrence = key
    words = [f"{pin}:", timing_type or "no timing_type"]
    if related:
        words.append(f"from {related}")
    if sense:
        words.append(sense)
    if condition is not None:
        words.append("early")
    if when:
        words.append(f"when {when}")
    if occurrence:
        words.append(f"#{occurrence + 1}")
    return " ".join(words)


def table_kinds(tables):
    return " ".join(sorted(kind for kind, _ in tables)) or "none"


def read_view(path, top):
    pins, templates = read_liberty(path, top)
    return time_unit(path), {name: (pin, timing_arcs(pin, templates)) for name, pin in pins.items()}


def compare_view(failures, label, reference, candidate, tolerance, worst):
    reference_unit, reference_pins = reference
    candidate_unit, candidate_pins = candidate
    counts = {"arcs": 0, "tables": 0, "values": 0}

    missing = sorted(set(reference_pins) - set(candidate_pins))
    extra = sorted(set(candidate_pins) - set(reference_pins))
    if missing:
        failures.append(f"{label}: the candidate lacks {len(missing)} pins: {' '.join(missing[:8])}")
    if extra:
        failures.append(f"{label}: the candidate has {len(extra)} pins that the reference lacks: {' '.join(extra[:8])}")

    for name in sorted(set(reference_pins) & set(candidate_pins)):
        reference_pin, reference_arcs = reference_pins[name]
        candidate_pin, candidate_arcs = candidate_pins[name]
        for attribute in ("direction", "clock"):
            before, after = reference_pin.attributes.get(attribute), candidate_pin.attributes.get(attribute)
            if before != after:
                failures.append(f"{label}: pin {name} has {attribute} {after}, the reference {before}")

        for key in sorted(set(reference_arcs) - set(candidate_arcs), key=str):
            failures.append(f"{label}: arc {arc_name(name, key)} is missing from the candidate")
        for key in sorted(set(candidate_arcs) - set(reference_arcs), key=str):
            failures.append(f"{label}: arc {arc_name(name, key)} is new in the candidate")

        for key in sorted(set(reference_arcs) & set(candidate_arcs), key=str):
            counts["arcs"] += 1
            arc = arc_name(name, key)
            before_tables, after_tables = reference_arcs[key], candidate_arcs[key]
            if set(before_tables) != set(after_tables):
                failures.append(f"{label}: arc {arc} has tables {table_kinds(after_tables)}, the reference "
                                f"{table_kinds(before_tables)}")
            for kind in sorted(set(before_tables) & set(after_tables)):
                counts["tables"] += 1
                (before_axes, before_values), (after_axes, after_values) = before_tables[kind], after_tables[kind]
                where = f"arc {arc} {kind[0]}"
                if not compare_axes(failures, label, where, before_axes, after_axes, reference_unit,
                                    candidate_unit, tolerance):
                    continue
                size = 1
                for _, index in before_axes:
                    size *= len(index)
                if not len(before_values) == len(after_values) == size:
                    failures.append(f"{label}: {where} has {len(after_values)} values, the reference "
                                    f"{len(before_values)}, its axes {size}")
                    continue
                for position, (before, after) in enumerate(zip(before_values, after_values)):
                    counts["values"] += 1
                    difference = after * candidate_unit - before * reference_unit
                    if abs(difference) > abs(worst[0]):
                        worst[:] = [difference, f"{label} {where} {position_name(before_axes, position)}",
                                    before * reference_unit, after * candidate_unit]
                    if abs(difference) > tolerance + 1e-9:
                        failures.append(f"{label}: {where} {position_name(before_axes, position)} is "
                                        f"{after * candidate_unit:g} ps, the reference {before * reference_unit:g} ps "
                                        f"({difference:+.3f} ps)")
    return counts


def compare_axes(failures, label, where, before, after, reference_unit, candidate_unit, tolerance):
    if [variable for variable, _ in before] != [variable for variable, _ in after] or \
            [len(index) for _, index in before] != [len(index) for _, index in after]:
        failures.append(f"{label}: {where} has other table axes than the reference")
        return False
    for (variable, before_index), (_, after_index) in zip(before, after):
        # Transition axes are held to the tolerance, and load axes must be equal as written
        for first, second in zip(before_index, after_index):
            if variable in TIME_AXES:
                first, second = first * reference_unit, second * candidate_unit
                matched = abs(second - first) <= tolerance + 1e-9
                unit = " ps"
            else:
                matched = first == second
                unit = ""
            if not matched:
                failures.append(f"{label}: {where} has the {variable} index {second:g}{unit}, "
                                f"the reference {first:g}{unit}")
                return False
    return True


# VIEWS REPORT
INSERTION = re.compile(r"^(\S+)\s+(registers|memories)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)"
                       r"\s+(-?\d+\.\d+)\s+(.*)$")
PERIOD = re.compile(r"^(\S+)\s+(all|memory)\s+(-?\d+\.\d+|-)\s+(.*)$")


def read_views(path):
    corners = {}
    corner = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^CORNER (\S+)$", line)
        if found:
            corner = corners.setdefault(found.group(1).lower(), {"arcs": None, "insertion": {}, "period": {}})
            continue
        if corner is None:
            continue
        found = re.match(r"^Port arcs through a memory: (.+)$", line)
        if found:
            corner["arcs"] = found.group(1).split()
        found = INSERTION.match(line)
        if found:
            clock, kind, count, *times, sinks = found.groups()
            corner["insertion"][clock, kind] = (count, times, sinks)
            continue
        found = PERIOD.match(line)
        if found:
            clock, kind, slack, text = found.groups()
            corner["period"][clock, kind] = (slack, text)
    return corners


def compare_views(failures, reference, candidate, tolerance, notes):
    columns = ["sinks", "early min", "early mean", "late mean", "late max"]
    rows = 0
    for corner in CORNERS:
        label = corner.upper()
        before, after = reference.get(corner), candidate.get(corner)
        if before is None or after is None:
            side = "reference" if before is None else "candidate"
            failures.append(f"views.txt: no section CORNER {label} in the {side}")
            continue
        for side, found in (("reference", before), ("candidate", after)):
            if found["arcs"] is None:
                failures.append(f"views.txt {label}: the {side} gives no port arcs through a memory")
            if not found["insertion"]:
                failures.append(f"views.txt {label}: the {side} gives no clock insertion delay")
            if not found["period"]:
                failures.append(f"views.txt {label}: the {side} gives no minimum period paths")
        if before["arcs"] is not None and after["arcs"] is not None and before["arcs"] != after["arcs"]:
            failures.append(f"views.txt {label}: port arcs through a memory are {' '.join(after['arcs'])}, "
                            f"the reference {' '.join(before['arcs'])}")

        for key in sorted(set(before["insertion"]) | set(after["insertion"])):
            if key not in before["insertion"] or key not in after["insertion"]:
                failures.append(f"views.txt {label}: insertion delay of {' '.join(key)} given in one set only")
                continue
            rows += 1
            (count, times, sinks), (new_count, new_times, new_sinks) = before["insertion"][key], after["insertion"][key]
            for column, first, second in zip(columns, [count, *times], [new_count, *new_times]):
                if first != second:
                    failures.append(f"views.txt {label}: {' '.join(key)} {column} is {second}, the reference {first}")
            if sinks != new_sinks:
                notes.append(f"views.txt {label}: {' '.join(key)} earliest and latest sinks are {new_sinks}, "
                             f"the reference {sinks}")

        for key in sorted(set(before["period"]) | set(after["period"])):
            if key not in before["period"] or key not in after["period"]:
                failures.append(f"views.txt {label}: minimum period path of {' '.join(key)} given in one set only")
                continue
            (slack, _), (new_slack, _) = before["period"][key], after["period"][key]
            if (slack == "-") != (new_slack == "-"):
                failures.append(f"views.txt {label}: {' '.join(key)} period path slack is {new_slack}, "
                                f"the reference {slack}")
            elif slack != "-" and abs(float(new_slack) - float(slack)) > tolerance + 1e-9:
                failures.append(f"views.txt {label}: {' '.join(key)} period path slack is {new_slack} ps, "
                                f"the reference {slack} ps")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compares the timing views of two hand-off sets")
    parser.add_argument("--reference", type=Path, required=True, help="reference hand-off folder")
    parser.add_argument("--candidate", type=Path, required=True, help="candidate hand-off folder")
    parser.add_argument("--top", default="mmoe_tower")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest table difference, ps")
    args = parser.parse_args()

    failures = []
    notes = []
    worst = [0.0, None, 0.0, 0.0]
    totals = {"arcs": 0, "tables": 0, "values": 0}
    print(f"Reference {args.reference}, candidate {args.candidate}, tolerance {args.tolerance:g} ps")

    # TIMING VIEWS
    for corner in CORNERS:
        views = []
        for folder in (args.reference, args.candidate):
            path = folder / f"{args.top}_{corner}.lib"
            try:
                views.append(read_view(path, args.top))
            except OSError as error:
                failures.append(f"{path}: {error.strerror}")
            except ValueError as error:
                failures.append(f"{path}: {error}")
            except SystemExit as error:
                failures.append(f"{path}: {str(error.code).removeprefix('FAIL: ')}")
        if len(views) < 2:
            continue
        (reference_unit, _), (candidate_unit, _) = views
        print(f"{corner.upper()} views: time unit {reference_unit:g} ps in the reference, {candidate_unit:g} ps in "
              f"the candidate, so the tolerance is {args.tolerance / reference_unit:g} and "
              f"{args.tolerance / candidate_unit:g} library units")
        counts = compare_view(failures, corner.upper(), *views, args.tolerance, worst)
        for name in totals:
            totals[name] += counts[name]

    # VIEWS REPORT
    reports = []
    for folder in (args.reference, args.candidate):
        try:
            reports.append(read_views(folder / "views.txt"))
        except OSError as error:
            failures.append(f"{folder / 'views.txt'}: {error.strerror}")
    rows = compare_views(failures, *reports, args.tolerance, notes) if len(reports) == 2 else 0

    print(f"{totals['arcs']} arcs compared in both views, with {totals['tables']} tables and {totals['values']} values")
    difference, where, before, after = worst
    if where is None:
        print("Largest table difference 0 ps, every value compared is equal")
    else:
        print(f"Largest table difference {difference:+.3f} ps at {where} ({after:g} ps against {before:g} ps)")
    print(f"{rows} clock insertion rows of views.txt compared as written, to 0.01 ps, with their sink counts")
    print("Pin capacitances and the pins' transition and load limits are not compared")
    for note in notes:
        print(f"note: {note}")
    for item in failures[:40]:
        print(f"FAIL: {item}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more differences")
    if failures or not totals["values"] or not rows:
        if not failures:
            print("FAIL: nothing was compared")
        print("VIEW COMPARISON FAIL")
        sys.exit(1)
    print("VIEW COMPARISON PASS")


if __name__ == "__main__":
    # A crash is a failure, with the same last line as any other
    try:
        main()
    except Exception:
        traceback.print_exc()
        print("VIEW COMPARISON FAIL")
        sys.exit(1)
