#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_spares

SIMPLE = re.compile(r"^[\w.]+$")          # names written in the DEF as they read
TABLE = Path(__file__).resolve().parent.parent / "scripts/spare_table.py"


# DEF EDITS
def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    return match.start(1), match.end(1)


def recount(text):
    for name in ("COMPONENTS", "NETS"):
        start, end = section(text, name)
        count = len(re.findall(r"^\s*- ", text[start:end], re.M))
        text = re.sub(rf"^{name} \d+ ;$", f"{name} {count} ;", text, count=1, flags=re.M)
    return text


def edit_component(text, name, change):
    pattern = re.compile(rf"^(\s*- {re.escape(name)} .*;)$", re.M)
    return pattern.sub(lambda match: change(match.group(1)), text, count=1)


def move_component(text, name, x, y, orient):
    return edit_component(text, name, lambda line: re.sub(
        r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \S+", f"+ FIXED ( {x} {y} ) {orient}", line))


def drop_instances(text, names):
    start, end = section(text, "COMPONENTS")
    lines = [line for line in text[start:end].splitlines(keepends=True)
             if not (line.lstrip().startswith("- ") and line.split()[1] in names)]
    text = text[:start] + "".join(lines) + text[end:]
    clusters = {check_spares.SPARE_NAME.match(name).group(1) for name in names
                if check_spares.SPARE_NAME.match(name) and name.endswith("_" + check_spares.TIE_TYPE)}
    text = re.sub(r"^\s*- (spare_(c\d+)_tie) .*?;\n", lambda m: "" if m.group(2) in clusters else m.group(0),
                  text, flags=re.M | re.S)
    text = re.sub(r" ?\( (spare_\S+) \S+ \)", lambda m: "" if m.group(1) in names else m.group(0), text)
    return recount(text)


def unhook(text, instance, pin):
    return re.sub(rf" ?\( {re.escape(instance)} {re.escape(pin)} \)", "", text, count=1)


def hook(text, instance, pin, net):
    start, end = section(text, "NETS")
    nets = re.sub(rf"^(\s*- {re.escape(net)}) ", rf"\1 ( {instance} {pin} ) ", text[start:end], count=1, flags=re.M)
    return text[:start] + nets + text[end:]


# TARGETS
class Layout:
    """The good layout as the check reads it, with the instances that the broken copies change."""

    def __init__(self, check_args):
        self.args = check_spares.arguments(check_args)
        masters, sites, mix, self.halo, layout = check_spares.read_inputs(self.args)
        self.masters, self.mix, self.layout = masters, mix, layout
        self.components = layout["components"]
        self.units = layout["units"]
        self.floorplan = check_spares.Floorplan(layout, masters, sites, self.args.tile, self.args.tile_point)
        self.clusters, self.tie_of, _ = check_spares.spare_parts(self.components, mix)
        self.spares = sorted(name for kinds in self.clusters.values() for names in kinds.values()
                             for name in names.values())
        macros = self.floorplan.macros
        self.cells = sorted(name for name, c in self.components.items()
                            if name not in macros and not name.startswith("spare_") and
                            not check_spares.PHYSICAL.match(c["master"]) and name in self.floorplan.centres)
        self.rows = {row["y"]: row for row in layout["rows"]}
        self.patch = check_spares.read_patch(self.args.fix) if self.args.fix else {}
        # Items that judge coverage and reach: with a patch, those of all placed spares
        self.coverage_item = "placed coverage" if self.patch else "coverage"
        self.reach_item = "placed reach" if self.patch else "reach"

    def pins(self, name, direction):
        return [pin for pin, info in self.masters[self.components[name]["master"]]["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def kind(self, name):
        return check_spares.SPARE_NAME.match(name).group(3)

    def cluster(self, name):
        return check_spares.SPARE_NAME.match(name).group(1)

    def first_spare(self, kind=None, extra=False):
        for cluster in sorted(self.clusters, key=check_spares.by_number):
            tie = self.tie_of.get(cluster)
            in_control = tie and self.floorplan.tile_of(tie) in \
                self.floorplan.unit_tiles[check_spares.EXTRA_UNIT]
            if extra and not in_control:
                continue
            for name in sorted(n for names in self.clusters[cluster].values() for n in names.values()):
                if name in self.patch:
                    continue
                if kind is None or self.kind(name) == kind:
                    if not extra or name.endswith(f"_{self.mix[kind]['count']}"):
                        return name
        raise LookupError(f"no spare {kind or ''} {'in a control tile' if extra else ''}")

    def functional_net(self):
        for net, pins in self.layout["nets"].items():
            if SIMPLE.match(net) and not net.startswith("spare_") and len(pins) >= 2 and \
                    all(instance != "PIN" and not instance.startswith("spare_") for instance, _ in pins):
                return net
        raise LookupError("no functional net")

    def nearest(self, name, candidates):
        point = self.floorplan.centres[name]
        return min(candidates, key=lambda other: (check_spares.distance(point, self.floorplan.centres[other]), other))

    def row_orient(self, y):
        return self.rows[y]["orient"]


# BROKEN COPIES
# Each returns the broken text, the item that must fail and words of its failure
def input_floating(text, layout):
    spare = layout.first_spare()
    pin = layout.pins(spare, "INPUT")[0]
    return unhook(text, spare, pin), "tie nets", f"{spare} {pin} floating"


def input_on_functional_net(text, layout):
    spare = layout.first_spare()
    pin = layout.pins(spare, "INPUT")[0]
    net = layout.functional_net()
    return hook(unhook(text, spare, pin), spare, pin, net), "tie nets", f"{spare} {pin} on a functional net {net}"


def output_with_load(text, layout):
    spare = layout.first_spare()
    pin = layout.pins(spare, "OUTPUT")[0]
    net = layout.functional_net()
    return hook(unhook(text, spare, pin), spare, pin, net), "outputs", f"{spare} {pin} output with a load: net {net}"


def cluster_missing_type(text, layout):
    kind = [kind for kind in layout.mix if kind != check_spares.TIE_TYPE][-1]
    cluster = layout.cluster(layout.first_spare(kind))
    names = set(layout.clusters[cluster][kind].values())
    return drop_instances(text, names), "clusters", f"cluster {cluster} lacks {kind} (0 of"


def control_cluster_without_extra(text, layout):
    kind = next(kind for kind, entry in layout.mix.items() if entry["extra"])
    spare = layout.first_spare(kind, extra=True)
    count = layout.mix[kind]["count"]
    return drop_instances(text, {spare}), "clusters", \
        f"cluster {layout.cluster(spare)} lacks {kind} ({count} of {count + layout.mix[kind]['extra']}, in a"


def cell_beyond_coverage(text, layout):
    # Take out every cluster near the standard cell furthest from the error counters
    centres = layout.floorplan.centres
    counters = [centres[name] for name in layout.cells if check_spares.COUNTERS.match(name)]
    outside = [name for name in layout.cells if SIMPLE.match(name) and
               layout.floorplan.tile_of(name) not in layout.floorplan.any_unit]
    cell = max(outside, key=lambda name: (min(check_spares.distance(centres[name], c) for c in counters), name))
    near = {layout.cluster(name) for name in layout.spares + sorted(layout.tie_of.values())
            if check_spares.distance(centres[name], centres[cell]) <= layout.args.coverage + 1.0}
    names = {name for name in layout.spares + sorted(layout.tie_of.values()) if layout.cluster(name) in near}
    # The check lists only the first few cells by name, so the failure is matched by its count line
    return drop_instances(text, names), layout.coverage_item, "standard cells beyond the coverage distance"


def spare_on_tap(text, layout):
    spare = layout.first_spare()
    taps = [name for name, c in layout.components.items() if check_spares.TAP.match(c["master"]) and
            c["y"] in layout.rows]
    tap = layout.nearest(spare, taps)
    x, y = layout.components[tap]["x"], layout.components[tap]["y"]
    return move_component(text, spare, x, y, layout.row_orient(y)), "placement", f"{spare} on tap cell {tap}"


def spare_on_cell(text, layout):
    spare = layout.first_spare()
    cell = layout.nearest(spare, [name for name in layout.cells if SIMPLE.match(name) and
                                  layout.components[name]["y"] in layout.rows])
    x, y = layout.components[cell]["x"], layout.components[cell]["y"]
    return move_component(text, spare, x, y, layout.row_orient(y)), "placement", f"{spare} overlaps {cell}"


def flop_clock_off_tie(text, layout):
    kind = next(kind for kind, entry in layout.mix.items() if "CLK" in layout.masters[entry["master"]]["pins"])
    flop = layout.first_spare(kind)
    net = next(net for (instance, pin), net in sorted(layout.layout["net_of"].items())
               if pin == "CLK" and not instance.startswith("spare_") and SIMPLE.match(net))
    return hook(unhook(text, flop, "CLK"), flop, "CLK", net), "tie nets", f"{flop} CLK on a functional net {net}"


def functional_input_on_tie(text, layout):
    spare = layout.first_spare()
    net = f"spare_{layout.cluster(spare)}_tie"
    instance, pin = next((i, p) for (i, p), n in sorted(layout.layout["net_of"].items())
                         if SIMPLE.match(i) and SIMPLE.match(n) and i in layout.cells and
                         layout.masters[layout.components[i]["master"]]["pins"][p]["direction"] == "INPUT")
    return hook(unhook(text, instance, pin), instance, pin, net), "tie nets", f"tie net {net} holds {instance} {pin}"


def spare_placed(text, layout):
    spare = layout.first_spare()
    return edit_component(text, spare, lambda line: line.replace("+ FIXED", "+ PLACED")), "placement", \
        f"{spare} is PLACED, not FIXED"


def spare_off_grid(text, layout):
    spare = layout.first_spare()
    component = layout.components[spare]
    step = next(row["step_x"] for row in layout.layout["rows"] if row["y"] == component["y"])
    return move_component(text, spare, component["x"] + step // 2, component["y"], component["orient"]), \
        "placement", f"{spare} at x {(component['x'] + step // 2) / layout.units:.3f} is off the site grid"


def spare_in_halo(text, layout):
    spare = layout.first_spare()
    macro = sorted(layout.floorplan.macros)[0]
    rect = layout.floorplan.boxes[macro]
    y = min(y for y in layout.rows if y >= rect[1] + (rect[3] - rect[1]) // 2)
    x = rect[2] + round(layout.halo * layout.units) // 2
    return move_component(text, spare, x, y, layout.row_orient(y)), "placement", \
        f"{spare} within {layout.halo} um of macro {macro}"


def unknown_type(text, layout):
    spare = layout.first_spare()
    renamed = spare.replace(f"_{layout.kind(spare)}_", "_nand9_")
    return re.sub(rf"\b{re.escape(spare)}\b", renamed, text), "names", f"{renamed}: unknown spare type nand9"


def short_reach(text, layout):
    kind = next(iter(layout.args.needs))
    centres = layout.floorplan.centres
    counters = [centres[name] for name in layout.cells if check_spares.COUNTERS.match(name)]
    names = {name for name in layout.spares if layout.kind(name) == kind and
             min(check_spares.distance(centres[name], c) for c in counters) <= layout.args.reach}
    return drop_instances(text, names), layout.reach_item, f"0 {kind} ({layout.mix[kind]['master']}) within"


def no_spares(text, layout):
    return drop_instances(text, set(layout.spares) | set(layout.tie_of.values())), "inputs", "no spare cells"


def line_not_read(text, layout):
    spare = layout.first_spare()
    return edit_component(text, spare, lambda line: line.replace(" ;", " + BOGUS 1 ;")), "inputs", "not read"


# USED SPARES
# These need a patch, and take its first cell in plan order
def first_taken(layout):
    cell = next(iter(layout.patch.values()))
    inputs = [pin for pin in layout.pins(cell["instance"], "INPUT") if pin in cell["pins"]]
    if not inputs:
        raise LookupError(f"{cell['instance']} has no input that the patch connects")
    return cell, inputs


def used_input_unconnected(text, layout):
    cell, inputs = first_taken(layout)
    name, pin = cell["instance"], inputs[0]
    return unhook(text, name, pin), "used spares", f"used spare {name} {pin} unconnected"


def used_input_off_patch_net(text, layout):
    cell, inputs = first_taken(layout)
    name, pin = cell["instance"], inputs[0]
    net = layout.functional_net()
    return hook(unhook(text, name, pin), name, pin, net), "used spares", \
        f"used spare {name} {pin} on {net}, the patch gives {cell['pins'][pin]}"


def used_input_left_by_patch(text, layout):
    # The layout is unchanged and the patch copy no longer names one input, which the layout
    # still connects: the check must want that input on its tie net
    cell, inputs = first_taken(layout)
    name, pin = cell["instance"], inputs[-1]
    patch = json.loads(Path(layout.args.fix).read_text())
    for entry in patch["cells"]:
        if entry["instance"] == name:
            del entry["pins"][pin]
    return text, "used spares", f"used spare {name} {pin}, which the patch leaves unused, on", patch


def spare_outside_patch(text, layout):
    cell, _ = first_taken(layout)
    net = next(net for pin, net in cell["pins"].items() if pin in layout.pins(cell["instance"], "OUTPUT"))
    spare = next(name for name in layout.spares if layout.cluster(name) == cell["cluster"] and
                 name not in layout.patch and layout.pins(name, "INPUT") and layout.kind(name) != "sdfh")
    pin = layout.pins(spare, "INPUT")[0]
    return hook(unhook(text, spare, pin), spare, pin, net), "used spares", f"{spare} is used ({pin} on {net}"


def patch_cell_unused(text, layout):
    cell, _ = first_taken(layout)
    name = cell["instance"]
    for pin in cell["pins"]:
        text = unhook(text, name, pin)
    for pin in layout.pins(name, "INPUT"):
        text = hook(text, name, pin, cell["tie_net"])
    return text, "used spares", f"{name} ({cell['counter']} {cell['gate']}) of the patch is not used"


FIX_MUTANTS = [
    ("used spare input unconnected", used_input_unconnected),
    ("used spare input off the patch's net", used_input_off_patch_net),
    ("used spare input that the patch leaves unused off its tie net", used_input_left_by_patch),
    ("used spare outside the patch", spare_outside_patch),
    ("patch cell left unused", patch_cell_unused),
]

MUTANTS = [
    ("spare input floating", input_floating),
    ("spare input on a functional net", input_on_functional_net),
    ("spare output with a load", output_with_load),
    ("cluster missing a type", cluster_missing_type),
    ("control cluster without its extra", control_cluster_without_extra),
    ("standard cell beyond the coverage distance", cell_beyond_coverage),
    ("spare on a tap cell", spare_on_tap),
    ("spare over a standard cell", spare_on_cell),
    ("spare flop clock off the tie net", flop_clock_off_tie),
    ("functional input on a tie net", functional_input_on_tie),
    ("spare not fixed", spare_placed),
    ("spare off the site grid", spare_off_grid),
    ("spare in a macro halo", spare_in_halo),
    ("spare of an unknown type", unknown_type),
    ("counters out of reach", short_reach),
    ("layout without spares", no_spares),
    ("line the check cannot read", line_not_read),
]


def run(command):
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="Runs the spare check on a layout and on broken copies of it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--generator", help="the script that writes the layout, which must write it unchanged")
    parser.add_argument("--work", help="folder for the broken copies, a temporary one by default")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("check_args", nargs=argparse.REMAINDER, help="-- arguments of the check but --def")
    args = parser.parse_args()
    check_args = args.check_args[1:] if args.check_args[:1] == ["--"] else args.check_args
    check = [sys.executable, str(Path(__file__).with_name("check_spares.py"))] + check_args
    failed = False
    fix = check_spares.arguments(check_args + ["--def", args.def_file]).fix
    table_fix = ["--fix", fix] if fix else []

    if args.generator:
        with tempfile.TemporaryDirectory() as folder:
            result = run([sys.executable, args.generator, "--out", folder])
            written = Path(folder) / Path(args.def_file).name
            current = result.returncode == 0 and written.is_file() and \
                written.read_text() == Path(args.def_file).read_text()
            print(f"{args.def_file} {'is' if current else 'is NOT'} what {args.generator} writes")
            failed |= not current

    good = run(check + ["--def", args.def_file])
    print(f"good layout: exit {good.returncode}, {good.stdout.splitlines()[-1] if good.stdout else 'no output'}")
    if good.returncode != 0:
        print(good.stdout[-3000:] + good.stderr[-2000:])
        failed = True

    text = Path(args.def_file).read_text()
    layout = Layout(check_args + ["--def", args.def_file])
    if args.work:
        Path(args.work).mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=args.work) as folder:
        def attempt(index, label, mutate):
            try:
                broken, item, expected, *patch = mutate(text, layout)
            except (LookupError, StopIteration, ValueError) as error:
                return f"{label}: no target in the layout ({error})", True
            if broken == text and not patch:
                return f"{label}: the copy is unchanged", True
            path = Path(folder) / f"broken_{index}.def"
            path.write_text(broken)
            extra = []
            if patch:
                extra = ["--fix", str(Path(folder) / f"broken_{index}.json")]
                Path(extra[1]).write_text(json.dumps(patch[0], indent=2) + "\n")
            result = run(check + ["--def", str(path)] + extra)
            path.unlink()
            if patch:
                Path(extra[1]).unlink()
            lines = result.stdout.splitlines()
            named = next((line.strip() for line in lines if expected in line), None)
            caught = result.returncode == 1 and f"FAIL {item}:" in result.stdout and named is not None and \
                lines[-1:] == ["SPARE CHECK FAIL"]
            message = named if named else f"no line with '{expected}'"
            return f"{label}: exit {result.returncode}, {'caught' if caught else 'NOT caught'} by {item}: " \
                   f"{message[:160]}", not caught

        mutants = MUTANTS + (FIX_MUTANTS if layout.patch else [])
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            outcomes = pool.map(lambda entry: attempt(entry[0], *entry[1]), enumerate(mutants))
            for line, missed in outcomes:
                print(line)
                failed |= missed

        # SPARE TABLE
        # The table must be written and confirmed from the good layout, and refused for a
        # moved spare and for a layout without spares
        table = Path(folder) / "spare_table.csv"
        written = run([sys.executable, str(TABLE), "--def", args.def_file, "--out", str(table)] + table_fix)
        confirmed = run([sys.executable, str(TABLE), "--def", args.def_file, "--check", str(table)] + table_fix)
        passed = written.returncode == 0 and confirmed.returncode == 0
        print(f"spare table of the good layout: exit {written.returncode} and {confirmed.returncode} on its check, "
              f"{'passed' if passed else 'NOT passed'}")
        failed |= not passed
        table_cases = [("spare table of a moved spare", spare_off_grid, "differs from"),
                       ("spare table of a layout without spares", no_spares, "no spare cells")]
        if layout.patch:
            table_cases.append(("spare table of a patch cell left unused", patch_cell_unused,
                                "differ from the patch's cells"))
        for label, mutate, expected in table_cases:
            path = Path(folder) / "broken_table.def"
            path.write_text(mutate(text, layout)[0])
            result = run([sys.executable, str(TABLE), "--def", str(path), "--check", str(table)] + table_fix)
            path.unlink()
            caught = result.returncode == 1 and expected in result.stdout
            print(f"{label}: exit {result.returncode}, {'caught' if caught else 'NOT caught'}")
            failed |= not caught

    print(f"SPARE CHECK TEST {'FAIL' if failed else 'PASS'}: {len(mutants)} broken copies and the spare table")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
