#!/usr/bin/env python3
import re
from pathlib import Path


class WireError(Exception):
    pass


# TECHNOLOGY
def read_tech(path):
    """Default wire width of each routing layer and the shapes of each fixed via, in DEF units of 1 nm."""
    widths, vias = {}, {}
    layer = via = via_layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2 and layer is None:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
            vias[via].append((via_layer, (x0, y0, x1, y1)))
        elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = via_layer = None
    if not widths or not vias:
        raise WireError(f"{path}: no routing layers or vias")
    return widths, vias


def read_cells(folder):
    """Size and pin shapes of every macro, in nm."""
    masters = {}
    paths = sorted(Path(folder).glob("*.lef"))
    if not paths:
        raise WireError(f"no LEF in {folder}")
    for path in paths:
        macro = pin = layer = None
        for line in path.read_text().splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"size": None, "pins": {}, "directions": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                masters[macro]["pins"][pin] = []
                masters[macro].setdefault("directions", {})[pin] = ""
            elif pin and words[0] == "DIRECTION":
                masters[macro]["directions"][pin] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                masters[macro]["pins"][pin].append((layer, (x0, y0, x1, y1)))
            elif pin and words[0] == "POLYGON":
                raise WireError(f"{path}: {macro}/{pin} has a polygon, which this script does not read")
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == macro:
                    macro = None
    return masters


# DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sections(lines, name):
    """First and last line numbers of a DEF section's entries."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        raise WireError(f"no {name} section")
    return start, end


def statements(lines, name):
    """Each entry of a section as (first line, last line), by its unescaped name."""
    start, end = sections(lines, name)
    found = {}
    first = key = None
    for number in range(start + 1, end):
        line = lines[number]
        match = re.match(r"\s*- (\S+)", line)
        if match and first is None:
            first, key = number, unescape(match.group(1))
        if first is not None and line.rstrip().endswith(";"):
            found[key] = (first, number)
            first = key = None
    if first is not None:
        raise WireError(f"{name} entry {key} has no end")
    return found


def read_components(lines):
    placed = {}
    for name, (first, last) in statements(lines, "COMPONENTS").items():
        text = " ".join(" ".join(lines[first:last + 1]).split())
        master = text.split()[2]
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            placed[name] = (master, int(match.group(1)), int(match.group(2)), match.group(3))
    return placed


def read_rules(lines):
    """Wire width of each non-default rule on each layer."""
    rules = {}
    try:
        start, end = sections(lines, "NONDEFAULTRULES")
    except WireError:
        return rules
    text = " ".join(lines[start + 1:end])
    for entry in text.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        rule = rules.setdefault(words[1], {})
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                rule[words[index + 1]] = int(words[index + 3])
    return rules


def net_head(lines, first, last):
    """Pins and options of a net statement, and the line numbers of its wiring elements."""
    head, wiring = [], []
    for number in range(first, last + 1):
        stripped = lines[number].strip()
        if wiring or stripped.startswith("+ ROUTED") or stripped.startswith("+ FIXED"):
            wiring.append(number)
        else:
            head.append(stripped)
    text = " ".join(head)
    pins = [(unescape(component), pin) for component, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])]
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    return pins, (rule.group(1) if rule else None), wiring


POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")


def element_shapes(text, widths, vias, rule=None):
    """Rectangles (layer, box) of one wiring element such as 'NEW M2 ( x y ) ( x2 * ) VIA23'."""
    words = text.replace(";", " ").split()
    if words[:2] in (["+", "ROUTED"], ["+", "FIXED"]):
        words = words[2:]
    elif words[0] == "NEW":
        words = words[1:]
    else:
        raise WireError(f"not a wiring element: {text.strip()}")
    layer = words[0]
    body = " ".join(words[1:])
    taper = " TAPER" in f" {body}"
    body = body.replace("TAPER ", "")
    width = widths.get(layer)
    if rule and not taper and layer in rule:
        width = rule[layer]
    if width is None:
        raise WireError(f"no width for layer {layer} in: {text.strip()}")
    shapes = []
    points = []
    position = 0
    tokens = re.findall(r"\( [^)]*\)|RECT \( [^)]*\)|\S+", body)
    x = y = None
    for token in tokens:
        if token.startswith("RECT"):
            dx0, dy0, dx1, dy1 = (int(value) for value in token[4:].strip(" ()").split())
            shapes.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
        elif token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                raise WireError(f"cannot read the point {token} in: {text.strip()}")
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        elif token in vias:
            if x is None:
                raise WireError(f"via without a point in: {text.strip()}")
            for via_layer, (x0, y0, x1, y1) in vias[token]:
                shapes.append((via_layer, (x + x0, y + y0, x + x1, y + y1)))
        elif token.startswith("MASK") or token.isdigit():
            continue
        else:
            raise WireError(f"cannot read '{token}' in: {text.strip()}")
        position += 1
    half = width // 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 != x1 and y0 != y1:
            raise WireError(f"diagonal wire in: {text.strip()}")
        shapes.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    return shapes


def transform(box, origin, orient, size):
    """A cell's shape placed at origin with the DEF orientation."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        points = ((x0, y0), (x1, y1))
    elif orient == "FS":
        points = ((x0, height - y1), (x1, height - y0))
    elif orient == "S":
        points = ((width - x1, height - y1), (width - x0, height - y0))
    elif orient == "FN":
        points = ((width - x1, y0), (width - x0, y1))
    else:
        raise WireError(f"orientation {orient} is not read")
    (a, b), (c, d) = points
    return (origin[0] + a, origin[1] + b, origin[0] + c, origin[1] + d)


def pin_shapes(components, masters, component, pin):
    if component not in components:
        raise WireError(f"{component} is not a placed component")
    master, x, y, orient = components[component]
    cell = masters.get(master)
    if cell is None or pin not in cell["pins"]:
        raise WireError(f"{master} has no pin {pin}")
    return [(layer, transform(box, (x, y), orient, cell["size"])) for layer, box in cell["pins"][pin]]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


CUTS = {"V1": ("M1", "M2"), "V2": ("M2", "M3"), "V3": ("M3", "M4"), "V4": ("M4", "M5"), "V5": ("M5", "M6"),
        "V6": ("M6", "M7"), "V7": ("M7", "M8"), "V8": ("M8", "M9")}


def groups(items):
    """Connected groups of (key, layer, box) items: shapes on one layer that touch, or a cut and the metal
    that it lands on."""
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i, (_, layer_i, box_i) in enumerate(items):
        for j in range(i + 1, len(items)):
            _, layer_j, box_j = items[j]
            joined = False
            if layer_i == layer_j:
                joined = touch(box_i, box_j) if not layer_i.startswith("V") else overlap(box_i, box_j)
            elif layer_i in CUTS and layer_j in CUTS[layer_i]:
                joined = overlap(box_i, box_j)
            elif layer_j in CUTS and layer_i in CUTS[layer_j]:
                joined = overlap(box_i, box_j)
            if joined:
                parent[root(i)] = root(j)
    found = {}
    for index in range(len(items)):
        found.setdefault(root(index), []).append(items[index][0])
    return list(found.values())
