#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ["M8", "M9"]
BLOCKED_LAYERS = [f"M{n}" for n in range(1, 8)]
CORNER_ARCS = ["rising_edge", "min_clock_tree_path", "max_clock_tree_path", "minimum_period"]
FAST_SHARE = 0.8                       # largest FF / SS delay; the views give 0.50 to 0.57


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# NETLIST
def read_netlist_ports(path, top):
    text = Path(path).read_text()
    header = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not header:
        sys.exit(f"FAIL: no module {top} in {path}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header.group(1), re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            for bit in bits(name.strip(), None if msb is None else int(msb), None if lsb is None else int(lsb)):
                ports[bit] = direction
    connected = set(re.findall(r"\.\w+\(\s*([^()\s]+)\s*\)", header.group(1)))
    return ports, connected


# LEF
# Coordinates are kept in nanometres, as integers
def nm(value):
    return round(float(value) * 1000)


def read_lef(path, top):
    macro = None
    size = None
    pins = {}
    blockages = {}
    pin = None
    layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif key == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "boxes": []}
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif key == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if in_obs:
                blockages.setdefault(layer, [])
        elif key == "RECT":
            box = (layer, *map(nm, words[1:5]))
            if in_obs:
                blockages[layer].append(box[1:])
            elif pin:
                pins[pin]["boxes"].append(box)
    if size is None:
        sys.exit(f"FAIL: no macro {top} in {path}")
    return size, pins, blockages


# DEF
def read_def_pins(path):
    pins = {}
    units = None
    text = []
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS"):
                break
        for line in file:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if units is None:
        sys.exit(f"FAIL: no PINS section or units in {path}")
    for entry in " ".join(text).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not name:
            continue
        if not (shape and place) or place.group(3) != "N":
            pins[name.group(1)] = None
            continue
        layer, *offsets = shape.groups()
        x, y = int(place.group(1)), int(place.group(2))
        scale = 1000 / units
        x0, y0, x1, y1 = map(int, offsets)
        pins[name.group(1)] = (layer, *(round(value * scale) for value in (x + x0, y + y0, x + x1, y + y1)))
    return pins


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# LIBERTY
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)|(\\\n)|(/\*.*?\*/))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near {text[position:position + 40]!r}")
            return
        position = match.end()
        quoted, mark, word = match.group(1), match.group(2), match.group(3)
        if quoted is not None:
            yield quoted[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else ""
        if following == ":":
            stack[-1].attributes[word] = stream[index + 2]
            index += 3
            while index < len(stream) and stream[index] == ";":
                index += 1
        elif following == "(":
            close = stream.index(")", index + 2)
            args = [item for item in stream[index + 2:close] if item != ","]
            index = close + 1
            if index < len(stream) and stream[index] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(word, []).append(args)
                while index < len(stream) and stream[index] == ";":
                    index += 1
        else:
            index += 1
    return root


def table_values(group):
    numbers = []
    for rows in group.attributes.get("values", []):
        for row in rows:
            numbers += [float(value) for value in row.split(",") if value.strip()]
    return numbers


def read_liberty(path, top):
    library = parse_liberty(path).children("library")
    if not library:
        sys.exit(f"FAIL: no library group in {path}")
    cells = [cell for cell in library[0].children("cell") if cell.args == [top]]
    if not cells:
        sys.exit(f"FAIL: no cell {top} in {path}")
    cell = cells[0]
    types = {group.args[0]: group for group in library[0].children("type")}
    pins = {}
    for group in cell.children("pin"):
        pins[group.args[0]] = group
    for bus in cell.children("bus"):
        members = bus.children("pin")
        if members:
            for group in members:
                pins[group.args[0]] = group
        else:
            kind = types.get(bus.attributes.get("bus_type"))
            msb = int(kind.attributes["bit_from"]) if kind else None
            lsb = int(kind.attributes["bit_to"]) if kind else None
            for bit in bits(bus.args[0], msb, lsb):
                pins[bit] = bus
    templates = {group.args[0]: group for group in library[0].children("lu_table_template")}
    return pins, templates


def arcs(pin, timing_type):
    found = {}
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") != timing_type:
            continue
        side = "early" if "sdf_cond" in timing.attributes else "late"
        values = []
        for kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            for table in timing.children(kind):
                values += table_values(table)
        if values:
            found[(timing.attributes.get("related_pin"), side)] = min(values)
    return found


# CHECKS
def edge_of(box, width, height):
    _, x0, y0, x1, y1 = box
    edges = [name for name, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                        ("north", y1 == height)) if touches]
    return edges[0] if len(edges) == 1 else "no single edge"


def check_lef(failures, lef, ports, edges, def_pins):
    (width, height), pins, blockages = lef
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    failures.check(not missing, f"LEF lacks {len(missing)} ports: {' '.join(missing[:8])}")
    failures.check(not extra, f"LEF has {len(extra)} pins the netlist lacks: {' '.join(extra[:8])}")
    wrong = [f"{name} ({pin['direction']})" for name, pin in sorted(signal_pins.items())
             if name in ports and (pin["direction"] or "").lower() != ports[name]]
    failures.check(not wrong, f"LEF pin directions differ from the netlist: {' '.join(wrong[:8])}")

    # Each signal pin is one shape on the edge and layer that the floorplan gives it
    misplaced = []
    moved = []
    for name, pin in sorted(signal_pins.items()):
        rule = next(((edge, layer) for edge, layer, pattern in edges if fnmatch.fnmatchcase(name, pattern)), None)
        if len(pin["boxes"]) != 1 or rule is None:
            misplaced.append(f"{name} ({len(pin['boxes'])} shapes)")
            continue
        box = pin["boxes"][0]
        found = (edge_of(box, width, height), box[0])
        if found != rule:
            misplaced.append(f"{name} ({' '.join(found)}, expected {' '.join(rule)})")
        if def_pins is not None and def_pins.get(name) != box:
            moved.append(f"{name} ({def_pins.get(name)} in the layout)")
    failures.check(not misplaced, f"LEF has {len(misplaced)} pins off their edge or layer: {', '.join(misplaced[:6])}")
    failures.check(not moved, f"LEF has {len(moved)} pins that differ from the layout's: {', '.join(moved[:4])}")

    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if not failures.check(pin is not None, f"LEF has no {name} pin"):
            continue
        failures.check(pin["use"] == use, f"LEF pin {name} is USE {pin['use']}, expected {use}")
        layers = sorted({box[0] for box in pin["boxes"]})
        failures.check(layers == SUPPLY_LAYERS,
                       f"LEF pin {name} is on {' '.join(layers) or 'no layer'}, expected {' '.join(SUPPLY_LAYERS)}")

    # Blockages and pin shapes of a blocked layer must tile the die without overlap
    die = width * height
    unblocked = sorted(set(blockages) - set(BLOCKED_LAYERS))
    failures.check(not unblocked, f"LEF has blockages on {' '.join(unblocked)}, expected {BLOCKED_LAYERS[0]} "
                   f"to {BLOCKED_LAYERS[-1]} only")
    for layer in BLOCKED_LAYERS:
        boxes = blockages.get(layer, [])
        pin_boxes = [box[1:] for pin in signal_pins.values() for box in pin["boxes"] if box[0] == layer]
        outside = sum(1 for box in boxes if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height)
        failures.check(not outside, f"LEF has {outside} blockages on {layer} outside the die")
        crossing = sum(1 for box in boxes for pin_box in pin_boxes if overlap(box, pin_box))
        failures.check(not crossing, f"LEF blockages on {layer} cover {crossing} pin shapes")
        covered = sum(map(area, boxes)) + sum(map(area, pin_boxes))
        failures.check(covered == die, f"LEF blockages and pins on {layer} cover {covered / 1e6:.6f} um2 "
                       f"of the die's {die / 1e6:.6f}")
    return len(signal_pins)


def check_liberty(failures, label, pins, ports, connected, clocks):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    failures.check(not missing, f"{label} view lacks {len(missing)} ports: {' '.join(missing[:8])}")
    failures.check(not extra, f"{label} view has {len(extra)} pins the netlist lacks: {' '.join(extra[:8])}")
    wrong = [name for name, pin in sorted(pins.items())
             if name in ports and pin.attributes.get("direction") != ports[name]]
    failures.check(not wrong, f"{label} view pin directions differ from the netlist: {' '.join(wrong[:8])}")
    marked = sorted(name for name, pin in pins.items() if pin.attributes.get("clock") == "true")
    failures.check(marked == sorted(clocks), f"{label} view marks {' '.join(marked) or 'no pin'} as clocks, "
                   f"expected {' '.join(sorted(clocks))}")

    outputs = {}
    unchecked = []
    for name in sorted(pins):
        if ports.get(name) == "output":
            outputs[name] = arcs(pins[name], "rising_edge")
        elif ports.get(name) == "input" and name not in clocks and name in connected:
            if not (arcs(pins[name], "setup_rising") and arcs(pins[name], "hold_rising")):
                unchecked.append(name)
    unclocked = [name for name, found in outputs.items() if not found]
    failures.check(not unclocked, f"{label} view has no clock-to-output arc at {len(unclocked)} outputs: "
                   f"{' '.join(unclocked[:8])}")
    failures.check(not unchecked, f"{label} view has no setup and hold check at {len(unchecked)} inputs: "
                   f"{' '.join(unchecked[:8])}")
    for clock in clocks:
        if clock in pins:
            failures.check(arcs(pins[clock], "max_clock_tree_path"), f"{label} view has no clock tree delay at {clock}")


def check_corners(failures, slow_pins, fast_pins):
    # A fast view written beside the slow libraries takes some slow delays, within a
    # fraction of a picosecond, so every arc that both views share must be clearly faster at FF.
    ratios = []
    for name in sorted(slow_pins.keys() & fast_pins.keys()):
        for timing_type in CORNER_ARCS:
            slow = arcs(slow_pins[name], timing_type)
            fast = arcs(fast_pins[name], timing_type)
            for key in sorted(slow.keys() & fast.keys()):
                ratios.append((fast[key] / slow[key], timing_type, name, key[1], fast[key], slow[key]))
    compared = {item[1] for item in ratios}
    failures.check(compared == set(CORNER_ARCS), f"no common {' or '.join(sorted(set(CORNER_ARCS) - compared))} "
                   "arcs in the two views")
    slower = sorted((item for item in ratios if item[0] > FAST_SHARE), reverse=True)
    for timing_type in CORNER_ARCS:
        found = [item for item in slower if item[1] == timing_type]
        if found:
            _, _, name, side, fast, slow = found[0]
            failures.check(False, f"FF {timing_type} is over {FAST_SHARE} of SS at {len(found)} arcs, e.g. {name} "
                           f"({side}): FF {fast:.1f} ps, SS {slow:.1f} ps")
    return max(ratios) if ratios else None, len(ratios)


# VIEWS REPORT
def read_views(path):
    corners = {}
    corner = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^CORNER (\S+)$", line)
        if match:
            corner = corners.setdefault(match.group(1).lower(), {"arcs": None, "sinks": []})
            continue
        if corner is None:
            continue
        match = re.match(r"^Port arcs through a memory: (.+)$", line)
        if match:
            corner["arcs"] = match.group(1)
        match = re.match(r"^(\S+)\s+(registers|memories)\s+(\d+)" + r"\s+(-?[\d.]+)" * 4 + r"\s", line)
        if match:
            clock, kind, count, *times = match.groups()
            corner["sinks"].append((clock, kind, int(count), *map(float, times)))
    return corners


def zero_slew_value(table, templates):
    index = table.attributes.get("index_1")
    if index is None and table.args and table.args[0] in templates:
        index = templates[table.args[0]].attributes.get("index_1")
    if not index or float(index[0][0].split(",")[0]) != 0:
        return None
    return table_values(table)[0]


def check_views(failures, label, views, pins, templates, clocks):
    corner = views.get(label.lower())
    if not failures.check(corner is not None, f"the views report has no section for {label}"):
        return
    failures.check(corner["arcs"] is not None, f"the views report gives no memory arcs at {label}")
    for clock in clocks:
        rows = [row for row in corner["sinks"] if row[0] == clock]
        if not failures.check(rows, f"the views report gives no insertion delay of {clock} at {label}"):
            continue
        expected = {"min_clock_tree_path": min(row[3] for row in rows),
                    "max_clock_tree_path": max(row[6] for row in rows)}
        for timing_type, value in expected.items():
            tables = [table for timing in pins[clock].children("timing")
                      if timing.attributes.get("timing_type") == timing_type for table in timing.children("cell_rise")]
            found = zero_slew_value(tables[0], templates) if tables else None
            failures.check(found is not None and abs(found - value) <= 0.02,
                           f"{label} view gives {timing_type} {found} ps at {clock} for an ideal edge, "
                           f"the views report {value:.2f}")


def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off views agree with the final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="Liberty view at SS")
    parser.add_argument("--fast", required=True, help="Liberty view at FF")
    parser.add_argument("--views", required=True, help="report of the views' sessions")
    parser.add_argument("--def", dest="def_file", help="final layout, whose pins the LEF must repeat")
    parser.add_argument("--edge", action="append", required=True,
                        help="EDGE:LAYER:PATTERN, the first that matches a port holds")
    parser.add_argument("--clock", action="append", required=True)
    args = parser.parse_args()

    failures = Failures()
    ports, connected = read_netlist_ports(args.netlist, args.top)
    for clock in args.clock:
        failures.check(ports.get(clock) == "input", f"clock {clock} is no input of the netlist")

    edges = [tuple(rule.split(":", 2)) for rule in args.edge]
    def_pins = read_def_pins(args.def_file) if args.def_file else None
    signal_pins = check_lef(failures, read_lef(args.lef, args.top), ports, edges, def_pins)
    slow_pins, slow_templates = read_liberty(args.slow, args.top)
    fast_pins, fast_templates = read_liberty(args.fast, args.top)
    check_liberty(failures, "SS", slow_pins, ports, connected, args.clock)
    check_liberty(failures, "FF", fast_pins, ports, connected, args.clock)
    worst, compared = check_corners(failures, slow_pins, fast_pins)
    views = read_views(args.views)
    check_views(failures, "SS", views, slow_pins, slow_templates, args.clock)
    check_views(failures, "FF", views, fast_pins, fast_templates, args.clock)

    for item in failures.items:
        print(f"FAIL: {item}")
    if failures.items:
        sys.exit(1)
    ratio, timing_type, name, side, fast_delay, slow_delay = worst
    unread = sorted(name for name, direction in ports.items() if direction == "input" and name not in connected)
    print(f"PASS: {len(ports)} ports agree in netlist, LEF ({signal_pins} signal pins, {' '.join(SUPPLY_PINS)} "
          f"on {' and '.join(SUPPLY_LAYERS)}) and both views; {len(unread)} unread inputs have no checks")
    print(f"PASS: every LEF pin is on its edge and layer{' as in the layout' if def_pins else ''}, and "
          f"{BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} are blocked over the die but for the pin shapes")
    print(f"PASS: the {compared} arcs common to both views take at most {ratio:.2f} of their SS delay at FF "
          f"({timing_type} at {name}, {side}: {fast_delay:.1f} ps against {slow_delay:.1f} ps)")
    print("PASS: the clock tree paths of both views match the insertion delays of the views report")


if __name__ == "__main__":
    main()
