#!/usr/bin/env python3
import argparse
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TAP = re.compile(r"^TAPCELL")
SPARE_NAME = re.compile(r"^spare_(c\d+)_(?:(tielo)|([a-z0-9]+)_(0|[1-9]\d*))$")
TIE_TYPE = "tielo"
TIE_PIN = "L"
UNITS = ("u_control", "u_axi")
EXTRA_UNIT = "u_control"                 # its clusters hold the extra column of the mix
COUNTERS = re.compile(r"^u_control\.(framing_errors|config_errors)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 5                                # offenders listed per item


class InputError(Exception):
    pass


# LEF
def read_lefs(folder):
    masters = {}
    sites = {}
    paths = sorted(Path(folder).glob("*.lef"))
    if not paths:
        raise InputError(f"no LEF in {folder}")
    for path in paths:
        macro = site = pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2 and ";" not in line:
                macro = words[1]
                masters[macro] = {"class": "", "size": None, "pins": {}}
            elif words[0] == "SITE" and len(words) == 2 and macro is None and ";" not in line:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[:2] == ["END", site]:
                site = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] in ("DIRECTION", "USE"):
                masters[macro]["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters, sites


# DEF
PLACEMENT = re.compile(r"^(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)$")
COMPONENT_ATTRIBUTES = re.compile(r"^(SOURCE \w+|UNPLACED|WEIGHT \d+|REGION \S+|EEQMASTER \S+|HALO .*|"
                                  r"ROUTEHALO .*|PROPERTY .*|GENERATE .*)$")
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)?"
                 r"(?: \+ PROPERTY .*)? ;$")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"units": None, "die": None, "rows": [], "components": {}, "nets": {}, "net_of": {},
              "unparsed": [], "problems": []}
    sections = {}
    section = None
    statement = []
    start = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if section:
                if text == f"END {section}":
                    if statement:
                        layout["unparsed"].append((number, "statement without its ;"))
                    section = None
                    continue
                if section not in ("COMPONENTS", "NETS"):
                    continue
                if section == "NETS":
                    read_net_line(layout, text, number, statement)
                    continue
                if not text or text.startswith("#"):
                    continue
                if not statement:
                    start = number
                statement.append(text)
                if text.endswith(";"):
                    read_component(layout, " ".join(" ".join(statement).split()), start)
                    statement.clear()
                continue
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] == "UNITS":
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
                if not match:
                    layout["unparsed"].append((number, text))
                else:
                    layout["units"] = int(match.group(1))
            elif words[0] == "DIEAREA":
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text)
                if not match:
                    layout["unparsed"].append((number, text))
                else:
                    layout["die"] = tuple(int(value) for value in match.groups())
            elif words[0] == "ROW":
                match = ROW.match(" ".join(words))
                if not match:
                    layout["unparsed"].append((number, text))
                    continue
                name, site, x, y, orient, across, up, step_x, step_y = match.groups()
                layout["rows"].append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                                       "across": int(across or 1), "up": int(up or 1),
                                       "step_x": int(step_x or 0), "step_y": int(step_y or 0)})
            elif len(words) == 3 and words[1].isdigit() and words[2] == ";" and words[0].isupper():
                section = words[0]
                sections[section] = int(words[1])
                statement = []
            elif len(words) == 1 and words[0].isupper():
                section = words[0]
            elif len(words) == 2 and words[0] == "END" and words[1] != "DESIGN":
                layout["unparsed"].append((number, f"{text} without its section"))
    if section:
        layout["unparsed"].append((number, f"file ends inside {section}"))

    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            layout["problems"].append(f"no {name} section")
    for key, label in (("units", "UNITS"), ("die", "DIEAREA")):
        if layout[key] is None:
            layout["problems"].append(f"no {label}")
    if not layout["rows"]:
        layout["problems"].append("no ROW")
    if sections.get("COMPONENTS") not in (None, len(layout["components"])):
        layout["problems"].append(f"COMPONENTS {sections['COMPONENTS']} heads {len(layout['components'])} components")
    if sections.get("NETS") not in (None, len(layout["nets"])):
        layout["problems"].append(f"NETS {sections['NETS']} heads {len(layout['nets'])} nets")
    return layout


def read_component(layout, text, number):
    match = re.match(r"^- (\S+) (\S+)(.*) ;$", text)
    if not match:
        layout["unparsed"].append((number, text))
        return
    name, master, rest = unescape(match.group(1)), match.group(2), match.group(3).strip()
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    if rest:
        if not rest.startswith("+ "):
            layout["unparsed"].append((number, text))
            return
        for attribute in rest[2:].split(" + "):
            place = PLACEMENT.match(attribute)
            if place and place.group(4) in ORIENTS:
                component.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)),
                                 orient=place.group(4))
            elif not COMPONENT_ATTRIBUTES.match(attribute):
                layout["unparsed"].append((number, text))
                return
    if name in layout["components"]:
        layout["problems"].append(f"component {name} given twice")
    layout["components"][name] = component


def read_net_line(layout, text, number, statement):
    # The statement list holds the open net's name and whether its pin list has ended
    if not text or text.startswith("#"):
        return
    if text.startswith("- "):
        if statement:
            layout["unparsed"].append((number, "net begins before the last one ended"))
        words = text.split()
        statement[:] = [unescape(words[1]), False]
        if statement[0] in layout["nets"]:
            layout["problems"].append(f"net {statement[0]} given twice")
        layout["nets"][statement[0]] = []
        words = words[2:]
        if not words:
            return
    elif not statement:
        layout["unparsed"].append((number, text))
        return
    else:
        words = text.split()
    if statement[1] or words[0] in ("+", "NEW"):
        statement[1] = True
        if text.endswith(";"):
            statement.clear()
        return
    position = 0
    while position < len(words):
        word = words[position]
        if word == ";":
            statement.clear()
            return
        if word == "+":
            statement[1] = True
            if text.endswith(";"):
                statement.clear()
            return
        if word != "(" or position + 3 >= len(words):
            layout["unparsed"].append((number, text))
            statement.clear()
            return
        instance, pin = unescape(words[position + 1]), words[position + 2]
        position += 3
        if words[position:position + 2] == ["+", "SYNTHESIZED"]:
            position += 2
        if position >= len(words) or words[position] != ")":
            layout["unparsed"].append((number, text))
            statement.clear()
            return
        position += 1
        net = statement[0]
        layout["nets"][net].append((instance, pin))
        if instance != "PIN":
            if (instance, pin) in layout["net_of"]:
                layout["problems"].append(f"pin {instance} {pin} on nets {layout['net_of'][instance, pin]} and {net}")
            layout["net_of"][instance, pin] = net


def read_mix(path):
    mix = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit() or int(fields[2]) < 1:
            raise InputError(f"{path} line {number} is not type, master, count, extra count: {line!r}")
        if fields[0] in mix:
            raise InputError(f"{path} gives type {fields[0]} twice")
        mix[fields[0]] = {"master": fields[1], "count": int(fields[2]), "extra": int(fields[3])}
    if TIE_TYPE not in mix:
        raise InputError(f"{path} has no {TIE_TYPE} type")
    return mix


def read_halo(path):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set macro_halo\s+(\d+(?:\.\d+)?)\s*(;.*)?$", line)
        if match:
            return float(match.group(1))
    raise InputError(f"no macro_halo in {path}")


# GEOMETRY
def box(component, masters, units):
    width, height = (round(size * units) for size in masters[component["master"]]["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def centre(rect, units):
    return ((rect[0] + rect[2]) / 2 / units, (rect[1] + rect[3]) / 2 / units)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class BoxIndex:
    def __init__(self, size):
        self.size = size
        self.buckets = defaultdict(list)

    def keys(self, rect):
        for i in range(rect[0] // self.size, (rect[2] - 1) // self.size + 1):
            for j in range(rect[1] // self.size, (rect[3] - 1) // self.size + 1):
                yield i, j

    def add(self, name, rect):
        for key in self.keys(rect):
            self.buckets[key].append((name, rect))

    def hits(self, rect):
        found = {}
        for key in self.keys(rect):
            for name, other in self.buckets.get(key, ()):
                if overlap(rect, other):
                    found[name] = other
        return found


def nearest(queries, points, size):
    """L1 distance from each query to its nearest point, by growing square rings of buckets."""
    if not points:
        return [math.inf] * len(queries)
    buckets = defaultdict(list)
    for point in points:
        buckets[int(point[0] // size), int(point[1] // size)].append(point)
    span = max(max(abs(i), abs(j)) for i, j in buckets) + 2
    groups = defaultdict(list)
    for index, query in enumerate(queries):
        groups[int(query[0] // size), int(query[1] // size)].append(index)
    result = [math.inf] * len(queries)
    for (i, j), members in groups.items():
        best = [math.inf] * len(members)
        reach = span + max(abs(i), abs(j))
        for ring in range(reach + 1):
            if ring == 0:
                keys = [(i, j)]
            else:
                keys = [(i + step, j + side) for step in range(-ring, ring + 1) for side in (-ring, ring)]
                keys += [(i + side, j + step) for step in range(-ring + 1, ring) for side in (-ring, ring)]
            found = [point for key in keys for point in buckets.get(key, ())]
            if found:
                for position, member in enumerate(members):
                    x, y = queries[member]
                    best[position] = min(best[position], min(abs(x - px) + abs(y - py) for px, py in found))
            # Points further out lie at least ring * size away
            if max(best) <= ring * size:
                break
        for member, value in zip(members, best):
            result[member] = value
    return result


# FLOORPLAN
class Floorplan:
    def __init__(self, layout, masters, sites, tile_size, tile_point="origin"):
        units = self.units = layout["units"]
        rows = layout["rows"]
        self.core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
                     max(r["x"] + (r["across"] - 1) * r["step_x"] + round(sites[r["site"]][0] * units) for r in rows),
                     max(r["y"] + (r["up"] - 1) * r["step_y"] + round(sites[r["site"]][1] * units) for r in rows))
        self.origin = (self.core[0] / units, self.core[1] / units)
        self.tile_size = tile_size
        components = layout["components"]
        self.macros = {name for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
        self.boxes = {name: box(c, masters, units) for name, c in components.items() if c["x"] is not None}
        self.centres = {name: centre(rect, units) for name, rect in self.boxes.items()}
        if tile_point == "origin":
            self.points = {name: (rect[0] / units, rect[1] / units) for name, rect in self.boxes.items()}
        else:
            self.points = self.centres
        self.unit_tiles = {unit: {self.tile_of(name) for name in self.boxes if name.startswith(unit + ".")}
                           for unit in UNITS}
        self.any_unit = set().union(*self.unit_tiles.values())

    def tile(self, point):
        return (math.floor((point[0] - self.origin[0]) / self.tile_size),
                math.floor((point[1] - self.origin[1]) / self.tile_size))

    def tile_of(self, name):
        return self.tile(self.points[name])


def spare_parts(components, mix):
    """Clusters by type and index, tie cells by cluster, and the names that fit no plan."""
    clusters = defaultdict(lambda: defaultdict(dict))
    tie_of = {}
    offenders = []
    for name in sorted(n for n in components if n.startswith("spare_")):
        match = SPARE_NAME.match(name)
        master = components[name]["master"]
        if not match:
            offenders.append(f"{name} does not read spare_<cluster>_<type>_<n> or spare_<cluster>_{TIE_TYPE}")
            continue
        cluster, tie, kind, index = match.groups()
        kind = tie or kind
        if kind not in mix:
            offenders.append(f"{name}: unknown spare type {kind}")
            continue
        if kind == TIE_TYPE and not tie:
            offenders.append(f"{name}: a tie cell is named spare_{cluster}_{TIE_TYPE}")
            continue
        if master != mix[kind]["master"]:
            offenders.append(f"{name} is a {master}, the mix gives {mix[kind]['master']}")
        if tie:
            tie_of[cluster] = name
        else:
            clusters[cluster][kind][int(index)] = name
    for cluster in tie_of:
        clusters.setdefault(cluster, defaultdict(dict))
    return clusters, tie_of, offenders


def by_number(cluster):
    return int(cluster[1:])


# METAL FIX PATCH
def read_patch(path):
    """The patch's cells by instance, each with its counter, gate and the nets of the pins it connects."""
    try:
        patch = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"patch {path} not read: {error}")
    cells = patch.get("cells") if isinstance(patch, dict) else None
    if not cells or not isinstance(cells, list):
        raise InputError(f"patch {path} lists no cells")
    taken = {}
    for number, cell in enumerate(cells):
        fields = ("instance", "master", "cluster", "tie_net", "counter", "gate", "pins")
        if not isinstance(cell, dict) or any(field not in cell for field in fields) or \
                not isinstance(cell["pins"], dict) or not cell["pins"]:
            raise InputError(f"patch {path} cell {number} lacks one of {', '.join(fields)}")
        match = SPARE_NAME.match(cell["instance"])
        if not match or match.group(2):
            raise InputError(f"patch {path} cell {cell['instance']} is not a spare")
        if cell["cluster"] != match.group(1) or cell["tie_net"] != f"spare_{match.group(1)}_tie":
            raise InputError(f"patch {path} gives {cell['instance']} cluster {cell['cluster']} "
                             f"and tie net {cell['tie_net']}")
        if cell["instance"] in taken:
            raise InputError(f"patch {path} lists {cell['instance']} twice")
        taken[cell["instance"]] = cell
    return taken


def used_spares(spares, cluster_of, components, masters, layout):
    """Spares whose output drives a load or whose input is on a net other than their tie net."""
    used = {}
    for name in spares:
        own = f"spare_{cluster_of[name]}_tie"
        for pin, info in masters[components[name]["master"]]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = layout["net_of"].get((name, pin))
            if net is None:
                continue
            if info["direction"] == "INPUT" and net != own:
                used.setdefault(name, []).append(f"{pin} on {net}")
            elif info["direction"] in ("OUTPUT", "INOUT") and \
                    any((i, p) != (name, pin) for i, p in layout["nets"].get(net, ())):
                used.setdefault(name, []).append(f"{pin} drives {net}")
    return used


def kind_of(name):
    return SPARE_NAME.match(name).group(3)


def tally(names, key):
    counts = Counter(key(name) for name in names)
    return ", ".join(f"{label} {count}" for label, count in counts.items())


# REPORT
class Items:
    def __init__(self):
        self.failed = False

    def note(self, name, figures):
        print(f"INFO {name}: {figures}")

    def report(self, name, offenders, figures, fault=""):
        status = "FAIL" if offenders else "PASS"
        self.failed |= bool(offenders)
        print(f"{status} {name}: {fault if offenders and fault else figures}")
        if offenders:
            if fault:
                print(f"     {figures}")
            for line in offenders[:SHOWN]:
                print(f"     {line}")
            if len(offenders) > SHOWN:
                print(f"     and {len(offenders) - SHOWN} more")


def finish(items):
    print("SPARE CHECK FAIL" if items.failed else "SPARE CHECK PASS")
    sys.exit(1 if items.failed else 0)


def parse_needs(entries):
    needs = {}
    for entry in entries:
        kind, _, count = entry.partition("=")
        if not count.isdigit():
            sys.exit(f"--reach-need {entry} is not TYPE=COUNT")
        needs[kind] = int(count)
    return needs


def arguments(argv=None):
    parser = argparse.ArgumentParser(description="Checks the spare cells of a routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--mix", required=True, help="spare types of a cluster")
    parser.add_argument("--setup", required=True, help="the design's setup.tcl, for the macro halo")
    parser.add_argument("--coverage", type=float, default=25.0,
                        help="um from a standard cell to a spare of each combinational type")
    parser.add_argument("--unit-coverage", type=float, default=15.0, help="the same in the unit tiles")
    parser.add_argument("--tile", type=float, default=10.0, help="um, side of a unit tile")
    parser.add_argument("--tile-point", choices=["origin", "centre"], default="origin",
                        help="the point of a register, tie cell or standard cell that places it in a tile")
    parser.add_argument("--reach", type=float, default=30.0, help="um from the nearest error counter flop")
    parser.add_argument("--reach-need", action="append", metavar="TYPE=COUNT",
                        help="spares of a type needed within reach, once per type (or4=20 and4=20 or2=4 and2=4)")
    parser.add_argument("--fix", metavar="PATCH", help="the metal fix patch (JSON) whose cells, and no others, "
                        "must be used; without it every spare must be unused")
    args = parser.parse_args(argv)
    args.needs = parse_needs(args.reach_need or ["or4=20", "and4=20", "or2=4", "and2=4"])
    return args


def read_inputs(args):
    masters, sites = read_lefs(args.lef_dir)
    mix = read_mix(args.mix)
    halo = read_halo(args.setup)
    if not Path(args.def_file).is_file():
        raise InputError(f"no DEF {args.def_file}")
    return masters, sites, mix, halo, read_def(args.def_file)


def main():
    args = arguments()
    items = Items()
    print(f"spare check of {args.def_file}")

    # INPUTS
    try:
        masters, sites, mix, halo, layout = read_inputs(args)
        patch = read_patch(args.fix) if args.fix else {}
    except (InputError, OSError) as error:
        items.report("inputs", [str(error)], "")
        finish(items)
    components = layout["components"]
    problems = list(layout["problems"])
    problems += [f"line {number} not read: {text[:120]}" for number, text in layout["unparsed"]]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    problems += [f"master {master} in no LEF" for master in unknown]
    for kind, entry in mix.items():
        if entry["master"] not in masters:
            problems.append(f"mix master {entry['master']} in no LEF")
            continue
        pins = {pin: info for pin, info in masters[entry["master"]]["pins"].items()
                if info["use"] not in ("POWER", "GROUND")}
        problems += [f"LEF of {entry['master']} gives pin {pin} no direction" for pin, info in pins.items()
                     if not info["direction"]]
        if kind == TIE_TYPE and pins.get(TIE_PIN, {}).get("direction") != "OUTPUT":
            problems.append(f"LEF of {entry['master']} has no output {TIE_PIN}")
        elif kind != TIE_TYPE and not any(info["direction"] == "INPUT" for info in pins.values()):
            problems.append(f"LEF of {entry['master']} has no input")
    problems += [f"row {row['name']} on site {row['site']}, which no LEF gives" for row in layout["rows"]
                 if row["site"] not in sites][:SHOWN]
    problems += [f"master {m} has no SIZE" for m in sorted({c["master"] for c in components.values()})
                 if m in masters and masters[m]["size"] is None]
    strangers = sorted({i for pins in layout["nets"].values() for i, _ in pins if i != "PIN" and i not in components})
    if strangers:
        problems.append(f"nets name {len(strangers)} instances that are no component, such as "
                        f"{', '.join(strangers[:3])}")
    if not problems and not any(name.startswith("spare_") for name in components):
        problems.append("no spare cells (no component named spare_*)")
    items.report("inputs", problems,
                 f"{len(components)} components, {len(layout['nets'])} nets, {len(layout['rows'])} rows, "
                 f"{len(masters)} LEF masters, {len(mix)} spare types, macro halo {halo} um")
    if problems:
        finish(items)

    units = layout["units"]
    floorplan = Floorplan(layout, masters, sites, args.tile, args.tile_point)
    boxes, centres, macros = floorplan.boxes, floorplan.centres, floorplan.macros
    unit_tiles = floorplan.unit_tiles
    tie_master = mix[TIE_TYPE]["master"]
    combinational = [kind for kind, entry in mix.items() if kind != TIE_TYPE and not any(
        pin["use"] == "CLOCK" for pin in masters[entry["master"]]["pins"].values())]

    # NAMES
    clusters, tie_of, offenders = spare_parts(components, mix)
    cluster_of = {name: cluster for cluster, kinds in clusters.items()
                  for names in kinds.values() for name in names.values()}
    spares = set(cluster_of)
    ties = set(tie_of.values())
    all_spares = spares | ties
    cell_names = [name for name, c in components.items()
                  if name not in all_spares and name not in macros and not PHYSICAL.match(c["master"])]

    def area(names):
        return sum(masters[components[n]["master"]]["size"][0] * masters[components[n]["master"]]["size"][1]
                   for n in names)
    spare_area, cell_area = area(all_spares), area(cell_names)
    items.report("names", offenders,
                 f"{len(spares)} spares and {len(ties)} tie cells of {len(mix)} types, {spare_area:.1f} um2, "
                 f"{100 * spare_area / cell_area if cell_area else math.inf:.2f}% of the {cell_area:.1f} um2 "
                 f"of {len(cell_names)} standard cells of the base layout")

    # CLUSTERS
    offenders = []
    in_unit = Counter()
    positions = {}
    widest = 0.0
    for cluster in sorted(clusters, key=by_number):
        tie = tie_of.get(cluster)
        if tie is None:
            offenders.append(f"cluster {cluster} has no tie cell spare_{cluster}_{TIE_TYPE}")
        members = [n for n in cluster_of if cluster_of[n] == cluster] + ([tie] if tie else [])
        placed = [centres[n] for n in members if n in centres]
        if not placed:
            continue
        positions[cluster] = (sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed))
        anchor = centres.get(tie, positions[cluster])
        widest = max([widest] + [distance(anchor, p) for p in placed])
        place = floorplan.tile_of(tie) if tie in centres else floorplan.tile(anchor)
        extra = place in unit_tiles[EXTRA_UNIT]
        for unit in UNITS:
            in_unit[unit] += place in unit_tiles[unit]
        for kind, entry in mix.items():
            if kind == TIE_TYPE:
                continue
            expected = entry["count"] + (entry["extra"] if extra else 0)
            indices = sorted(clusters[cluster].get(kind, {}))
            where = f"in a {EXTRA_UNIT} tile" if extra else f"outside the {EXTRA_UNIT} tiles"
            if len(indices) < expected:
                offenders.append(f"cluster {cluster} lacks {kind} ({len(indices)} of {expected}, {where})")
            elif len(indices) > expected:
                offenders.append(f"cluster {cluster} holds {len(indices)} {kind}, expected {expected} {where}")
            elif indices != list(range(expected)):
                offenders.append(f"cluster {cluster} numbers its {kind} {indices}, expected 0 to {expected - 1}")
    spacing = {True: [], False: []}
    for cluster, point in positions.items():
        others = [distance(point, other) for name, other in positions.items() if name != cluster]
        if others:
            spacing[floorplan.tile(point) in floorplan.any_unit].append(min(others))
    median = {key: f"{statistics.median(values):.1f} um" if values else "none" for key, values in spacing.items()}
    items.report("clusters", offenders,
                 f"{len(clusters)} clusters, {in_unit[UNITS[0]]} in {UNITS[0]} tiles, {in_unit[UNITS[1]]} in "
                 f"{UNITS[1]} tiles ({len(unit_tiles[UNITS[0]])} and {len(unit_tiles[UNITS[1]])} tiles); "
                 f"nearest cluster at a median {median[False]}, {median[True]} in unit tiles; "
                 f"widest cluster {widest:.1f} um from its tie cell")

    # USE
    # Spares that the patch takes and that are in use are held to the patch below, and every
    # other spare to the plan of release 1.2: inputs tied, output open
    used = used_spares(spares, cluster_of, components, masters, layout)
    taken = {name for name in used if name in patch}
    unused = spares - set(used)

    # TIE NETS
    offenders = []
    tie_nets = {f"spare_{cluster}_tie": cluster for cluster in clusters}
    inputs = 0
    for name in sorted(spares - taken):
        own = f"spare_{cluster_of[name]}_tie"
        for pin, info in masters[components[name]["master"]]["pins"].items():
            if info["direction"] != "INPUT":
                continue
            inputs += 1
            net = layout["net_of"].get((name, pin))
            if net is None:
                offenders.append(f"{name} {pin} floating")
            elif net in tie_nets and net != own:
                offenders.append(f"{name} {pin} on {net}, the tie net of cluster {tie_nets[net]}")
            elif net != own:
                offenders.append(f"{name} {pin} on a functional net {net}")
    for cluster in sorted(clusters, key=by_number):
        net = f"spare_{cluster}_tie"
        tie = tie_of.get(cluster)
        if net not in layout["nets"]:
            offenders.append(f"cluster {cluster} has no tie net {net}")
            continue
        if tie and layout["net_of"].get((tie, TIE_PIN)) != net:
            offenders.append(f"{tie} {TIE_PIN} does not drive {net}")
        for instance, pin in layout["nets"][net]:
            own_input = (cluster_of.get(instance) == cluster and
                         masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") == "INPUT")
            if not own_input and (instance, pin) != (tie, TIE_PIN):
                offenders.append(f"tie net {net} holds {'port' if instance == 'PIN' else instance} {pin}")
    items.report("tie nets", offenders,
                 f"{inputs} spare inputs on the tie nets of their own clusters, {len(tie_nets)} tie nets "
                 f"driven by their {tie_master} alone",
                 f"{len(offenders)} spare inputs or tie nets off the plan")

    # OUTPUTS
    offenders = []
    outputs = 0
    for name in sorted(spares - taken):
        for pin, info in masters[components[name]["master"]]["pins"].items():
            if info["direction"] not in ("OUTPUT", "INOUT") or info["use"] in ("POWER", "GROUND"):
                continue
            outputs += 1
            net = layout["net_of"].get((name, pin))
            others = [f"{i} {p}" for i, p in layout["nets"].get(net, ()) if (i, p) != (name, pin)]
            if others:
                offenders.append(f"{name} {pin} output with a load: net {net} holds {', '.join(others[:3])}")
    items.report("outputs", offenders, f"{outputs} spare outputs open")

    # USED SPARES
    offenders = []
    for name, cell in patch.items():
        where = f"{cell['counter']} {cell['gate']}"
        if name not in components:
            offenders.append(f"{name} ({where}) of the patch is not in the layout")
        elif components[name]["master"] != cell["master"]:
            offenders.append(f"{name} ({where}) is a {components[name]['master']}, the patch gives {cell['master']}")
        elif name not in used:
            offenders.append(f"{name} ({where}) of the patch is not used")
    for name in sorted(set(used) - taken):
        reason = "no patch is given" if not args.fix else "the patch does not take it"
        offenders.append(f"{name} is used ({', '.join(used[name][:3])}), but {reason}")
    tied_inputs = 0
    for name in sorted(taken):
        own = f"spare_{cluster_of[name]}_tie"
        wanted = patch[name]["pins"]
        pins = masters[components[name]["master"]]["pins"]
        offenders += [f"{name} {pin}: the patch names a pin that {components[name]['master']} does not have"
                      for pin in wanted if pin not in pins]
        for pin, info in pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = layout["net_of"].get((name, pin))
            if info["direction"] == "INPUT" and net is None:
                offenders.append(f"used spare {name} {pin} unconnected")
            elif pin in wanted and net != wanted[pin]:
                offenders.append(f"used spare {name} {pin} on {net or 'no net'}, the patch gives {wanted[pin]}")
            elif pin not in wanted and info["direction"] == "INPUT" and net != own:
                offenders.append(f"used spare {name} {pin}, which the patch leaves unused, on {net}, not on {own}")
            elif pin not in wanted and info["direction"] == "INPUT":
                tied_inputs += 1
    flops = [name for name in spares if any(pin["use"] == "CLOCK" for pin in
                                            masters[components[name]["master"]]["pins"].values())]
    if used:
        by_type = tally(sorted(used, key=lambda n: list(mix).index(kind_of(n))), kind_of)
        by_cluster = tally(sorted(used, key=lambda n: by_number(cluster_of[n])), cluster_of.get)
        source = f"{len(taken)} of them taken by the patch's {len(patch)} cells" if args.fix else "no patch given"
        summary = (f"{len(used)} used, {source}; by type {by_type}; by cluster {by_cluster}; "
                   f"{tied_inputs} unused inputs of used spares tied")
    else:
        summary = "none used" + (f" of the patch's {len(patch)} cells" if patch else ", and no patch is given")
    items.report("used spares", offenders,
                 f"{summary}; {sum(name in unused for name in flops)} of {len(flops)} spare flops tied "
                 f"with open outputs")

    # INVENTORY
    remaining = Counter(kind_of(name) for name in unused)
    items.note("inventory", f"{len(unused)} of {len(spares)} spares unused: " +
               ", ".join(f"{kind} {remaining[kind]}" for kind in mix if kind != TIE_TYPE))

    # PLACEMENT
    offenders = []
    core = floorplan.core
    rows_at = defaultdict(list)
    for row in layout["rows"]:
        for step in range(row["up"]):
            rows_at[row["y"] + step * row["step_y"]].append(row)
    index = BoxIndex(5 * units)
    for name, rect in boxes.items():
        index.add(name, rect)
    keepout = round(halo * units)
    macro_keepouts = {name: (rect[0] - keepout, rect[1] - keepout, rect[2] + keepout, rect[3] + keepout)
                      for name, rect in boxes.items() if name in macros}
    for name in sorted(all_spares):
        component = components[name]
        if component["x"] is None:
            offenders.append(f"{name} is not placed")
            continue
        if component["status"] != "FIXED":
            offenders.append(f"{name} is {component['status']}, not FIXED")
        rect = boxes[name]
        fits = [row for row in rows_at.get(rect[1], ())
                if row["x"] <= rect[0] and rect[2] <= row["x"] + (row["across"] - 1) * row["step_x"] +
                round(sites[row["site"]][0] * units)]
        if not fits:
            offenders.append(f"{name} at ({rect[0] / units:.3f}, {rect[1] / units:.3f}) is on no row")
        else:
            row = fits[0]
            if row["step_x"] and (rect[0] - row["x"]) % row["step_x"]:
                offenders.append(f"{name} at x {rect[0] / units:.3f} is off the site grid of row {row['name']}")
            if component["orient"] != row["orient"]:
                offenders.append(f"{name} in orientation {component['orient']} on row {row['name']} "
                                 f"({row['orient']})")
        if not (core[0] <= rect[0] and rect[2] <= core[2] and core[1] <= rect[1] and rect[3] <= core[3]):
            offenders.append(f"{name} lies outside the core")
        for other in sorted(index.hits(rect)):
            if other == name or other in macros:
                continue
            if TAP.match(components[other]["master"]):
                offenders.append(f"{name} on tap cell {other}")
            else:
                offenders.append(f"{name} overlaps {other} ({components[other]['master']})")
        for macro, area_kept in macro_keepouts.items():
            if overlap(rect, area_kept):
                offenders.append(f"{name} within {halo} um of macro {macro}")
    items.report("placement", offenders,
                 f"{len(all_spares)} spare and tie cells FIXED on row sites in their rows' orientation, "
                 f"inside the core of {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um, "
                 f"on no tap cell, overlapping no cell and clear of the {halo} um halo of {len(macros)} macros")

    # COVERAGE
    # With a patch the placed spares, used ones among them, must still meet the limits of the
    # base layers, and the coverage of the unused ones is recorded for the next fix
    not_placed = [f"{name} is not placed" for name in cell_names if name not in centres]
    placed_cells = [name for name in cell_names if name in centres]
    queries = [centres[name] for name in placed_cells]
    in_tiles = [floorplan.tile_of(name) in floorplan.any_unit for name in placed_cells]

    def coverage(names):
        worst, offenders, beyond = {}, [], Counter()
        for kind in combinational:
            points = [centres[n] for n in names if n in centres and kind_of(n) == kind]
            reached = nearest(queries, points, 5.0)
            worst[kind] = [0.0, 0.0]
            for name, value, unit in zip(placed_cells, reached, in_tiles):
                worst[kind][unit] = max(worst[kind][unit], value)
                limit = args.unit_coverage if unit else args.coverage
                if value > limit:
                    where = "in a unit tile" if unit else "outside the unit tiles"
                    offenders.append(f"{name} {where} is {value:.1f} um from the nearest {kind}, beyond {limit} um")
                    beyond[kind] += 1
        return ", ".join(f"{kind} {values[0]:.1f}/{values[1]:.1f}" for kind, values in worst.items()), \
            offenders, beyond

    limits = f"{args.coverage}/{args.unit_coverage} um"
    if patch:
        figures, offenders, _ = coverage(spares)
        offenders = not_placed + offenders
        items.report("placed coverage", offenders,
                     f"worst distance to a placed spare per type, used ones included, outside/in the unit tiles "
                     f"(limits {limits}): {figures}",
                     f"{len(offenders)} standard cells beyond the coverage distance")
        figures, _, beyond = coverage(unused)
        items.note("coverage", f"worst distance to an unused spare per type, outside/in the unit tiles: {figures}; "
                   f"cells beyond {limits}: " +
                   (", ".join(f"{kind} {count}" for kind, count in beyond.items()) if beyond else "none"))
    else:
        figures, offenders, _ = coverage(unused)
        offenders = not_placed + offenders
        items.report("coverage", offenders,
                     f"worst distance to a spare per type, outside/in the unit tiles (limits {limits}): {figures}",
                     f"{len(offenders)} standard cells beyond the coverage distance")

    # REACH
    counter_points = [centres[name] for name in placed_cells if COUNTERS.match(name)]

    def reach(names):
        offenders = [] if counter_points else \
            ["no error counter flops (u_control.framing_errors*, u_control.config_errors*)"]
        counts = {}
        for kind, need in args.needs.items():
            if kind not in mix:
                offenders.append(f"reach type {kind} is not in the mix")
                continue
            points = [centres[n] for n in names if n in centres and kind_of(n) == kind]
            counts[kind] = sum(1 for point in points
                               if counter_points and min(distance(point, c) for c in counter_points) <= args.reach)
            if counts[kind] < need:
                offenders.append(f"{counts[kind]} {kind} ({mix[kind]['master']}) within {args.reach} um "
                                 f"of the error counters, {need} needed")
        return counts, offenders

    if patch:
        counts, offenders = reach(spares)
        items.report("placed reach", offenders,
                     f"placed spares, used ones included, within {args.reach} um of the {len(counter_points)} "
                     f"error counter flops: " +
                     ", ".join(f"{kind} {counts.get(kind, 0)} (need {need})" for kind, need in args.needs.items()))
        counts, _ = reach(unused)
        items.note("reach", f"unused spares within {args.reach} um of the {len(counter_points)} error counter "
                   f"flops: " + ", ".join(f"{kind} {counts.get(kind, 0)}" for kind in args.needs))
    else:
        counts, offenders = reach(unused)
        items.report("reach", offenders,
                     f"within {args.reach} um of the {len(counter_points)} error counter flops: " +
                     ", ".join(f"{kind} {counts.get(kind, 0)} (need {need})" for kind, need in args.needs.items()))
    finish(items)


if __name__ == "__main__":
    main()
