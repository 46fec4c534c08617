#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_wires  # noqa: E402
from def_wires import WireError  # noqa: E402

FIX_LAYERS = {"M1", "M2", "M3", "V1", "V2"}


def distance(components, first, second):
    a, b = components[first], components[second]
    return abs(a[1] - b[1]) + abs(a[2] - b[2])


def cut_net(lines, nets, components, masters, widths, vias, rules, entry):
    """Wiring that leaves a cut net with its old driver, and the pieces that the new driver must reach."""
    name = entry["name"]
    if name not in nets:
        raise WireError(f"cut net {name} is not in the DEF")
    pins, rule, wiring = def_wires.net_head(lines, *nets[name])
    old = tuple(entry["old_driver"])
    if old not in pins:
        raise WireError(f"{name} has no pin {old[0]}/{old[1]}")
    driver = [shape for shape in def_wires.pin_shapes(components, masters, *old)]
    elements = {}
    removed = []
    for number in wiring:
        shapes = def_wires.element_shapes(lines[number], widths, vias, rules.get(rule))
        on_pin = any(layer == pin_layer and def_wires.touch(box, pin_box)
                     for layer, box in shapes for pin_layer, pin_box in driver)
        if on_pin:
            layers = {layer for layer, _ in shapes}
            if not layers <= FIX_LAYERS:
                raise WireError(f"{name}: wiring on {sorted(layers)} touches the old driver pin")
            removed.append(number)
        else:
            elements[number] = shapes

    # PIECES
    loads = [pin for pin in pins if pin != old]
    items = [(("wire", number), layer, box) for number, shapes in elements.items() for layer, box in shapes]
    for load in loads:
        items += [(("pin",) + load, layer, box)
                  for layer, box in def_wires.pin_shapes(components, masters, *load)]
    pieces = []
    for group in def_wires.groups(items):
        keys = set(group)
        group_pins = sorted({key[1:] for key in keys if key[0] == "pin"})
        group_wires = sorted({key[1] for key in keys if key[0] == "wire"})
        if group_pins:
            pieces.append({"pins": [list(pin) for pin in group_pins], "lines": group_wires})
            continue
        layers = {layer for number in group_wires for layer, _ in elements[number]}
        if not layers <= FIX_LAYERS:
            raise WireError(f"{name}: a piece on {sorted(layers)} reaches no load once the driver is cut")
        removed += group_wires
    new_driver = entry["new_driver"][0]
    for piece in pieces:
        piece["target"] = min(piece["pins"], key=lambda pin: (distance(components, new_driver, pin[0]), pin))
    return {"removed": [lines[number].strip() for number in sorted(removed)], "removed_lines": sorted(removed),
            "pieces": pieces}


def detach_net(lines, nets, components, masters, widths, vias, rules, entry):
    """Wiring that a net loses where a load pin leaves it: the shapes on that pin's own layer and the vias
    onto it. The rest of the net must still join its other pins as one piece."""
    name = entry["name"]
    if name not in nets:
        raise WireError(f"detached net {name} is not in the DEF")
    pins, rule, wiring = def_wires.net_head(lines, *nets[name])
    gone = [tuple(pin) for pin in entry["removed"]]
    for pin in gone:
        if pin not in pins:
            raise WireError(f"{name} has no pin {pin[0]}/{pin[1]}")
    shapes_of_gone = [shape for pin in gone for shape in def_wires.pin_shapes(components, masters, *pin)]
    elements = {}
    removed = []
    for number in wiring:
        shapes = def_wires.element_shapes(lines[number], widths, vias, rules.get(rule))
        if any(layer == pin_layer and def_wires.touch(box, pin_box)
               for layer, box in shapes for pin_layer, pin_box in shapes_of_gone):
            layers = {layer for layer, _ in shapes}
            if not layers <= FIX_LAYERS:
                raise WireError(f"{name}: wiring on {sorted(layers)} touches the pin that leaves it")
            removed.append(number)
        else:
            elements[number] = shapes
    if not removed:
        raise WireError(f"{name}: no wiring lands on {', '.join('/'.join(pin) for pin in gone)}")

    # PIECES
    items = [(("wire", number), layer, box) for number, shapes in elements.items() for layer, box in shapes]
    for pin in pins:
        if pin not in gone:
            items += [(("pin",) + pin, layer, box) for layer, box in def_wires.pin_shapes(components, masters, *pin)]
    joined = 0
    for group in def_wires.groups(items):
        group_wires = sorted({key[1] for key in group if key[0] == "wire"})
        if any(key[0] == "pin" for key in group):
            joined += 1
            continue
        layers = {layer for number in group_wires for layer, _ in elements[number]}
        if not layers <= FIX_LAYERS:
            raise WireError(f"{name}: a piece on {sorted(layers)} reaches no pin once the load leaves")
        removed += group_wires
    if joined != 1:
        raise WireError(f"{name}: {joined} pieces remain once {', '.join('/'.join(pin) for pin in gone)} "
                        "leaves, and a detached net is not routed again")
    return {"removed": [lines[number].strip() for number in sorted(removed)], "removed_lines": sorted(removed),
            "pieces": [], "detached": [list(pin) for pin in gone]}


def driver_of(lines, nets, components, masters, name):
    pins, _, _ = def_wires.net_head(lines, *nets[name])
    drivers = [pin for pin in pins if pin[0] in components
               and masters[components[pin[0]][0]]["directions"].get(pin[1]) == "OUTPUT"]
    if len(drivers) != 1:
        raise WireError(f"{name} has {len(drivers)} drivers in the DEF")
    return drivers[0]


TAP_LAYERS = ("M2", "M3")
TAP_LENGTH = 72                          # nm, shortest wire piece that a branch may start on


def pin_tap(lines, nets, components, entry):
    """The net's own pin nearest to the added spare input."""
    pins, _, _ = def_wires.net_head(lines, *nets[entry["name"]])
    added = entry["added"][0][0]
    return min((pin for pin in pins if pin[0] in components),
               key=lambda pin: (distance(components, added, pin[0]), pin))


def wire_taps(lines, nets, components, patch, widths, vias, rules, pin_nets=(), driver_nets=(), drivers=None,
              long_nets=()):
    """For each branched net, the M2 or M3 piece of its 1.2 wiring nearest to the spare input:
    the branch starts on that wire, so that it needs no way into a pin among the counter's
    crowded cells. A net in long_nets starts on its longest M2 or M3 piece instead, which
    the router can reach at more places than a short piece between two vias."""
    taps = {}
    for entry in patch["nets"]:
        if entry["kind"] != "branched":
            continue
        if entry["name"] in driver_nets:
            taps[entry["name"]] = {"pin": list(drivers[entry["name"]])}
            continue
        if entry["name"] in pin_nets:
            taps[entry["name"]] = {"pin": list(pin_tap(lines, nets, components, entry))}
            continue
        _, rule, wiring = def_wires.net_head(lines, *nets[entry["name"]])
        spare = components[entry["added"][0][0]]
        best = None
        for number in wiring:
            text = lines[number]
            if "RECT" in text or re.search(r"VIA\w*\s*;?\s*$", text.strip()):
                continue
            for layer, box in def_wires.element_shapes(text, widths, vias, rules.get(rule)):
                length = max(box[2] - box[0], box[3] - box[1])
                if layer not in TAP_LAYERS or length < TAP_LENGTH:
                    continue
                x = min(max(spare[1], box[0]), box[2])
                y = min(max(spare[2], box[1]), box[3])
                cost = (abs(x - spare[1]) + abs(y - spare[2]), number)
                if entry["name"] in long_nets:
                    cost = (-length, number)
                if best is None or cost < best[0]:
                    best = (cost, layer, box, number)
        if best is None:
            raise WireError(f"{entry['name']} has no M2 or M3 wire to start a branch on")
        _, layer, box, number = best
        taps[entry["name"]] = {"layer": layer, "box": list(box), "line": number}
    return taps


def route_boxes(patch, cuts, taps, components, margin):
    """Bounding boxes of the pins that the fix's wires join, widened by the margin."""
    boxes = []

    def add(names):
        xs = [components[name][1] for name in names]
        ys = [components[name][2] for name in names]
        boxes.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))

    for entry in patch["nets"]:
        if entry["kind"] == "new":
            add([pin[0] for pin in entry["pins"]])
        elif entry["kind"] == "tie":
            add([pin[0] for pin in entry["removed"]] + [entry["name"][:-len("_tie")] + "_tielo"])
        elif entry["kind"] == "branched":
            spare = components[entry["added"][0][0]]
            if "pin" in taps[entry["name"]]:
                tap = components[taps[entry["name"]]["pin"][0]]
                box = [tap[1], tap[2], tap[1], tap[2]]
            else:
                box = taps[entry["name"]]["box"]
            boxes.append((min(box[0], spare[1]) - margin, min(box[1], spare[2]) - margin,
                          max(box[2], spare[1]) + margin, max(box[3], spare[2]) + margin))
        elif entry["kind"] == "cut":
            for piece in cuts[entry["name"]]["pieces"]:
                add([entry["new_driver"][0], piece["target"][0]])
    return boxes


def clear_boxes(patch, cuts, taps, components, masters, margin):
    names = set()
    for entry in patch["nets"]:
        if entry["kind"] == "new":
            names.update(pin[0] for pin in entry["pins"])
        elif entry["kind"] == "branched":
            names.update(pin[0] for pin in entry["added"])
        elif entry["kind"] == "cut":
            names.add(entry["new_driver"][0])
            names.update(piece["target"][0] for piece in cuts[entry["name"]]["pieces"])
    boxes = []
    for name in sorted(names):
        master, x, y, _ = components[name]
        width, height = masters[master]["size"]
        boxes.append((x - margin, y - margin, x + width + margin, y + height + margin))
    for tap in taps.values():
        if "pin" in tap:
            master, x, y, _ = components[tap["pin"][0]]
            width, height = masters[master]["size"]
            boxes.append((x - margin, y - margin, x + width + margin, y + height + margin))
            continue
        x0, y0, x1, y1 = tap["box"]
        boxes.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    return boxes


# SCRATCH LAYOUT
def raw_names(lines):
    """The DEF's own spelling of each component name."""
    names = {}
    start, end = def_wires.sections(lines, "COMPONENTS")
    for line in lines[start + 1:end]:
        words = line.split()
        if len(words) > 1 and words[0] == "-":
            names[def_wires.unescape(words[1])] = words[1]
    return names


def net_text(name, pins, raw, options=""):
    body = " ".join(f"( {raw.get(component, component)} {pin} )" for component, pin in pins)
    return f"    - {name} {body}{options}"


def scratch_layout(lines, nets, patch, cuts, taps, raw):
    """The 1.2 DEF with each routed net cut down to the pins that its new wiring joins. The wiring that a
    branched or cut net keeps stays on it, and the route holds it as that net's own."""
    replace = {}
    route = []
    added = []
    for entry in patch["nets"]:
        name = entry["name"]
        if entry["kind"] == "new":
            added.append(net_text(name, [tuple(pin) for pin in entry["pins"]], raw, " + USE SIGNAL ;"))
            route.append(f"{name} new")
            continue
        first, last = nets[name]
        pins, _, wiring = def_wires.net_head(lines, first, last)
        options = " + USE SIGNAL"
        if entry["kind"] == "tie":
            gone = {tuple(pin) for pin in entry["removed"]}
            if not gone <= set(pins):
                raise WireError(f"tie net {name} lacks pins of the patch")
            replace[name] = [net_text(name, [pin for pin in pins if pin not in gone], raw, options + " ;")]
            route.append(f"{name} tie")
            continue
        if entry["kind"] == "detached":
            gone = {tuple(pin) for pin in entry["removed"]}
            dropped = set(cuts[name]["removed_lines"])
            body = [lines[number] for number in wiring if number not in dropped]
            if body and not body[0].strip().startswith("+ ROUTED"):
                body[0] = body[0].replace("NEW ", "+ ROUTED ", 1)
            if not body[-1].rstrip().endswith(";"):
                body[-1] = body[-1].rstrip() + " ;"
            replace[name] = [net_text(name, [pin for pin in pins if pin not in gone], raw, options)] + body
            continue
        if entry["kind"] == "branched":
            kept = ([tuple(taps[name]["pin"])] if "pin" in taps[name] else []) + [tuple(pin) for pin in entry["added"]]
            dropped = set()
        else:
            kept = [tuple(entry["new_driver"])] + [tuple(piece["target"]) for piece in cuts[name]["pieces"]]
            dropped = set(cuts[name]["removed_lines"])
        held = [pin for pin in pins if pin not in kept and not (entry["kind"] == "cut" and
                                                               list(pin) == entry["old_driver"])]
        body = [lines[number] for number in wiring if number not in dropped]
        if body and not body[0].strip().startswith("+ ROUTED"):
            body[0] = body[0].replace("NEW ", "+ ROUTED ", 1)
        if not body:
            raise WireError(f"{name} keeps no wiring")
        if not body[-1].rstrip().endswith(";"):
            body[-1] = body[-1].rstrip() + " ;"
        replace[name] = [net_text(name, kept, raw, options)] + body
        tap = ""
        if entry["kind"] == "branched" and "box" in taps[name]:
            tap = "tap=" + ",".join([taps[name]["layer"]] + [str(value) for value in taps[name]["box"]]) + " "
        route.append(f"{name} {entry['kind']} {tap}" + " ".join(f"{component} {pin}" for component, pin in held))
    # The old driver of a cut net leaves it for its new net
    out = []
    spans = {nets[name][0]: (nets[name][1], name) for name in replace}
    start, end = def_wires.sections(lines, "NETS")
    number = 0
    while number < len(lines):
        if number == start:
            count = int(lines[number].split()[1])
            out.append(f"NETS {count + len(added)} ;")
        elif number == end:
            out.extend(added)
            out.append(lines[number])
        elif number in spans:
            last, name = spans[number]
            out.extend(replace[name])
            number = last + 1
            continue
        else:
            out.append(lines[number])
        number += 1
    return out, route


def main():
    parser = argparse.ArgumentParser(description="Reads the fix's patch against the 1.2 layout: the wiring that "
                                     "each cut net loses at its old driver, the pieces that remain, and the "
                                     "regions that the fix's wires cross")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--boxes", required=True, help="regions of the fix's wires, for the keep-outs")
    parser.add_argument("--scratch-def", required=True, help="the layout that the route session reads")
    parser.add_argument("--route-list", required=True, help="the nets that it routes, with their kind")
    parser.add_argument("--pin-tap", action="append", default=[], metavar="NET",
                        help="a branched net whose branch starts on its nearest pin instead of its wire")
    parser.add_argument("--driver-tap", action="append", default=[], metavar="NET",
                        help="a branched net whose branch starts on its driver's pin")
    parser.add_argument("--long-tap", action="append", default=[], metavar="NET",
                        help="a branched net whose branch starts on its longest M2 or M3 wire")
    parser.add_argument("--clear", required=True, help="boxes around the cells whose pins the fix joins, kept free "
                        "of keep-outs so that the wires can leave them")
    parser.add_argument("--clear-spares", required=True, help="boxes around the spare cells that the fix takes, kept "
                        "free of every keep-out, those beside crossing nets too")
    parser.add_argument("--spare-margin", type=float, default=0.27, help="um around each such spare")
    parser.add_argument("--clear-margin", type=float, default=0.27, help="um around each such cell")
    parser.add_argument("--margin", type=float, default=3.0, help="um around the pins that a fix wire joins")
    args = parser.parse_args()
    try:
        patch = json.loads(Path(args.patch).read_text())
        lines = Path(args.def_file).read_text().splitlines()
        widths, vias = def_wires.read_tech(args.tech_lef)
        masters = def_wires.read_cells(args.lef_dir)
        components = def_wires.read_components(lines)
        rules = def_wires.read_rules(lines)
        nets = def_wires.statements(lines, "NETS")
        for entry in patch["nets"]:
            if entry["kind"] != "new" and entry["name"] not in nets:
                raise WireError(f"patch net {entry['name']} is not in {args.def_file}")
            if entry["kind"] == "new" and entry["name"] in nets:
                raise WireError(f"new net {entry['name']} is already in {args.def_file}")
        for cell in patch["cells"]:
            if cell["instance"] not in components:
                raise WireError(f"spare {cell['instance']} is not placed in {args.def_file}")
        cuts = {entry["name"]: cut_net(lines, nets, components, masters, widths, vias, rules, entry)
                for entry in patch["nets"] if entry["kind"] == "cut"}
        cuts.update({entry["name"]: detach_net(lines, nets, components, masters, widths, vias, rules, entry)
                     for entry in patch["nets"] if entry["kind"] == "detached"})
        drivers = {entry["name"]: driver_of(lines, nets, components, masters, entry["name"])
                   for entry in patch["nets"] if entry["kind"] == "branched"}
        pin_nets = set(args.pin_tap)
        taps = wire_taps(lines, nets, components, patch, widths, vias, rules, pin_nets, set(args.driver_tap), drivers,
                          set(args.long_tap))
        boxes = route_boxes(patch, cuts, taps, components, round(args.margin * 1000))
        clear = clear_boxes(patch, cuts, taps, components, masters, round(args.clear_margin * 1000))
        spare_boxes = []
        for cell in patch["cells"]:
            master, x, y, _ = components[cell["instance"]]
            width, height = masters[master]["size"]
            margin = round(args.spare_margin * 1000)
            spare_boxes.append((x - margin, y - margin, x + width + margin, y + height + margin))
        scratch, route = scratch_layout(lines, nets, patch, cuts, taps, raw_names(lines))
    except (WireError, KeyError, ValueError) as error:
        sys.exit(f"FAIL: {error}")
    Path(args.out).write_text(json.dumps({"cuts": cuts, "drivers": drivers, "taps": taps}, indent=1) + "\n")
    Path(args.clear).write_text("# x0 y0 x1 y1 (nm), cells whose pins the fix joins\n" +
                                "".join(f"{x0} {y0} {x1} {y1}\n" for x0, y0, x1, y1 in clear))
    Path(args.clear_spares).write_text("# x0 y0 x1 y1 (nm), spare cells that the fix takes\n" +
                                       "".join(f"{x0} {y0} {x1} {y1}\n" for x0, y0, x1, y1 in spare_boxes))
    Path(args.scratch_def).write_text("\n".join(scratch) + "\n")
    Path(args.route_list).write_text("".join(f"{line}\n" for line in route))
    Path(args.boxes).write_text("# x0 y0 x1 y1 (nm), regions of the fix's wires\n" +
                                "".join(f"{x0} {y0} {x1} {y1}\n" for x0, y0, x1, y1 in boxes))
    for name, cut in cuts.items():
        if "detached" in cut:
            print(f"detached net {name}: {len(cut['removed'])} wiring elements off "
                  f"{', '.join('/'.join(pin) for pin in cut['detached'])}, the rest held as it is")
            continue
        print(f"cut net {name}: {len(cut['removed'])} wiring elements off the old driver, "
              f"{len(cut['pieces'])} pieces to join, at {', '.join('/'.join(p['target']) for p in cut['pieces'])}")
    print(f"{len(boxes)} regions for the keep-outs")


if __name__ == "__main__":
    main()
