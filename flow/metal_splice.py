#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_wires  # noqa: E402
from def_wires import WireError  # noqa: E402

FIX_LAYERS = {"M1", "M2", "M3"}
FIX_VIAS = {"VIA12", "VIA23"}
CHECKED_LAYERS = {"M1", "M2", "M3", "V1", "V2"}


def wiring_lines(lines, first, last, name):
    _, _, wiring = def_wires.net_head(lines, first, last)
    body = [lines[number] for number in wiring]
    if not body:
        raise WireError(f"{name} has no wiring in the routed layout")
    body[-1] = re.sub(r"\s*;\s*$", "", body[-1])
    return body


def new_wiring(lines, first, last, name):
    """The routed wiring of a net, held to M1 to M3, without the session's spacing rule."""
    body = wiring_lines(lines, first, last, name)
    text = "\n".join(body)
    layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
    vias = set(re.findall(r"\) (VIA\w+)", text))
    if not layers <= FIX_LAYERS or not vias <= FIX_VIAS:
        raise WireError(f"{name} has wiring on {sorted(layers | vias)}, beyond M1 to M3")
    return body


def head_text(name, pins, raw):
    body = " ".join(f"( {raw.get(component, component)} {pin} )" for component, pin in pins)
    return f"    - {name} {body} + USE SIGNAL"


def as_continuation(body):
    return [re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", line) for line in body]


def detached_wiring(base, base_nets, entry, cut, raw):
    """A net that a load pin leaves keeps its 1.2 wiring but for the lines on that pin."""
    name = entry["name"]
    pins, _, wiring = def_wires.net_head(base, *base_nets[name])
    removed = set(cut["removed_lines"])
    if [base[number].strip() for number in sorted(removed)] != cut["removed"]:
        raise WireError(f"detached net {name}: the base layout is not the one that was prepared")
    old = [base[number] for number in wiring if number not in removed]
    if not old:
        raise WireError(f"detached net {name} keeps no wiring")
    old[-1] = re.sub(r"\s*;\s*$", "", old[-1])
    if not old[0].strip().startswith("+ ROUTED"):
        old[0] = old[0].replace("NEW ", "+ ROUTED ", 1)
    kept = [pin for pin in pins if list(pin) not in entry["removed"]]
    return [head_text(name, kept, raw)] + old[:-1] + [old[-1] + " ;"]


def splice(base, routed, patch, cuts, raw):
    base_nets = def_wires.statements(base, "NETS")
    routed_nets = def_wires.statements(routed, "NETS")
    replace, added, kinds = {}, [], {}
    for entry in patch["nets"]:
        name = entry["name"]
        kinds[name] = entry["kind"]
        if entry["kind"] == "detached":
            replace[name] = detached_wiring(base, base_nets, entry, cuts[name], raw)
            continue
        if name not in routed_nets:
            raise WireError(f"{name} is not in the routed layout")
        routed_pins, _, _ = def_wires.net_head(routed, *routed_nets[name])
        if entry["kind"] == "new":
            if sorted(routed_pins) != sorted(tuple(pin) for pin in entry["pins"]):
                raise WireError(f"new net {name} has other pins in the routed layout")
            body = new_wiring(routed, *routed_nets[name], name)
            added.append([head_text(name, routed_pins, raw)] + body[:-1] + [body[-1] + " ;"])
            continue
        pins, _, wiring = def_wires.net_head(base, *base_nets[name])
        if entry["kind"] == "tie":
            kept = [pin for pin in pins if list(pin) not in entry["removed"]]
            if sorted(routed_pins) != sorted(kept):
                raise WireError(f"tie net {name} has other pins in the routed layout")
            body = new_wiring(routed, *routed_nets[name], name)
            replace[name] = [head_text(name, kept, raw)] + body[:-1] + [body[-1] + " ;"]
            continue
        old = [base[number] for number in wiring]
        old[-1] = re.sub(r"\s*;\s*$", "", old[-1])
        if entry["kind"] == "branched":
            pins = pins + [tuple(pin) for pin in entry["added"]]
        else:
            removed = set(cuts[name]["removed_lines"])
            texts = [base[number].strip() for number in sorted(removed)]
            if texts != cuts[name]["removed"]:
                raise WireError(f"cut net {name}: the base layout is not the one that was prepared")
            old = [line for number, line in zip(wiring, old) if number not in removed]
            if old and not old[0].strip().startswith("+ ROUTED"):
                old[0] = old[0].replace("NEW ", "+ ROUTED ", 1)
            pins = [pin for pin in pins if list(pin) != entry["old_driver"]] + [tuple(entry["new_driver"])]
        body = as_continuation(new_wiring(routed, *routed_nets[name], name))
        replace[name] = [head_text(name, pins, raw)] + old + body[:-1] + [body[-1] + " ;"]

    out = []
    spans = {base_nets[name][0]: (base_nets[name][1], name) for name in replace}
    start, end = def_wires.sections(base, "NETS")
    number = 0
    while number < len(base):
        if number == start:
            out.append(f"NETS {int(base[number].split()[1]) + len(added)} ;")
        elif number == end:
            for statement in added:
                out.extend(statement)
            out.append(base[number])
        elif number in spans:
            last, name = spans[number]
            out.extend(replace[name])
            number = last + 1
            continue
        else:
            out.append(base[number])
        number += 1
    return out, kinds


# CHECKS
def net_shapes(lines, first, last, widths, vias, rules):
    _, rule, wiring = def_wires.net_head(lines, first, last)
    return [(number, shape) for number in wiring
            for shape in def_wires.element_shapes(lines[number], widths, vias, rules.get(rule))]


def check_opens(lines, nets, kinds, components, masters, widths, vias, rules, patch):
    """Every pin of each net that the fix touched is joined to the others, and no old driver stays on a cut net."""
    problems = []
    old_drivers = {entry["name"]: [tuple(entry["old_driver"])] for entry in patch["nets"] if entry["kind"] == "cut"}
    old_drivers.update({entry["name"]: [tuple(pin) for pin in entry["removed"]]
                        for entry in patch["nets"] if entry["kind"] == "detached"})
    for name in kinds:
        pins, _, _ = def_wires.net_head(lines, *nets[name])
        items = [(("wire", number), layer, box) for number, (layer, box) in
                 net_shapes(lines, *nets[name], widths, vias, rules)]
        for pin in pins:
            items += [(("pin",) + pin, layer, box) for layer, box in
                      def_wires.pin_shapes(components, masters, *pin)]
        joined = [group for group in def_wires.groups(items) if any(key[0] == "pin" for key in group)]
        if len(joined) != 1:
            pieces = "; ".join(", ".join("/".join(key[1:]) for key in group if key[0] == "pin")
                               for group in joined)
            problems.append(f"open on {name}: {len(joined)} pieces ({pieces})")
        for pin in old_drivers.get(name, []):
            shapes = def_wires.pin_shapes(components, masters, *pin)
            if any(layer == pin_layer and def_wires.touch(box, pin_box)
                   for _, layer, box in items for pin_layer, pin_box in shapes):
                problems.append(f"{kinds[name]} net {name} still touches {'/'.join(pin)}, which left it")
    return problems


GRID = 1000                              # nm, bucket of the short check


def cells_of(layer, box):
    return [(layer, x, y) for x in range(box[0] // GRID, box[2] // GRID + 1)
            for y in range(box[1] // GRID, box[3] // GRID + 1)]


def check_shorts(lines, nets, kinds, components, masters, widths, vias, rules, base_wires):
    """New wiring of the fix against every other net's wiring and pins on M1 to M3."""
    new = []
    for name in kinds:
        first, last = nets[name]
        known = base_wires.get(name, set())
        for number, (layer, box) in net_shapes(lines, first, last, widths, vias, rules):
            if layer in CHECKED_LAYERS and lines[number].strip() not in known:
                new.append((name, layer, box))
    if not new:
        raise WireError("the fix has no new wiring")
    x0 = min(box[0] for _, _, box in new)
    y0 = min(box[1] for _, _, box in new)
    x1 = max(box[2] for _, _, box in new)
    y1 = max(box[3] for _, _, box in new)
    area = (x0, y0, x1, y1)
    others = []
    number_pattern = re.compile(r"\( (-?\d+) (-?\d+)")
    for name, (first, last) in nets.items():
        if name in kinds:
            continue
        text = " ".join(lines[first:last + 1])
        points = [(int(x), int(y)) for x, y in number_pattern.findall(text)]
        if not any(x0 - 2000 <= x <= x1 + 2000 and y0 - 2000 <= y <= y1 + 2000 for x, y in points):
            continue
        _, rule, _ = def_wires.net_head(lines, first, last)
        try:
            shapes = net_shapes(lines, first, last, widths, vias, rules)
        except WireError:
            continue
        others += [(name, layer, box) for _, (layer, box) in shapes
                   if layer in CHECKED_LAYERS and def_wires.overlap(box, area)]
    owners = {}
    for name in nets:
        pins, _, _ = def_wires.net_head(lines, *nets[name])
        for pin in pins:
            owners[pin] = name
    for component, (master, x, y, _) in components.items():
        if not (x0 - 2000 <= x <= x1 + 2000 and y0 - 2000 <= y <= y1 + 2000):
            continue
        for pin in masters.get(master, {}).get("pins", {}):
            owner = owners.get((component, pin), f"(unconnected {component}/{pin})")
            others += [(owner, layer, box) for layer, box in
                       def_wires.pin_shapes(components, masters, component, pin) if def_wires.overlap(box, area)]
    grid = {}
    for index, (_, layer, box) in enumerate(others):
        for cell in cells_of(layer, box):
            grid.setdefault(cell, []).append(index)
    problems = []
    for name, layer, box in new:
        for index in {index for cell in cells_of(layer, box) for index in grid.get(cell, ())}:
            other, other_layer, other_box = others[index]
            if other != name and other_layer == layer and def_wires.overlap(box, other_box):
                problems.append(f"short on {layer} between {name} and {other} at "
                                f"({box[0] / 1000:.3f}, {box[1] / 1000:.3f})")
    return sorted(set(problems)), len(new), len(others)


def main():
    parser = argparse.ArgumentParser(description="Puts the fix's routed wiring into the 1.2 layout: new and tie "
                                     "nets whole, branched and cut nets with their 1.2 wiring kept line for line "
                                     "and the new wiring added; then checks the touched nets for opens and shorts")
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--cuts", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        base = Path(args.base).read_text().splitlines()
        routed = Path(args.routed).read_text().splitlines()
        patch = json.loads(Path(args.patch).read_text())
        cuts = json.loads(Path(args.cuts).read_text())["cuts"]
        widths, vias = def_wires.read_tech(args.tech_lef)
        masters = def_wires.read_cells(args.lef_dir)
        components = def_wires.read_components(base)
        from metal_prepare import raw_names
        out, kinds = splice(base, routed, patch, cuts, raw_names(base))
        nets = def_wires.statements(out, "NETS")
        rules = def_wires.read_rules(out)
        base_nets = def_wires.statements(base, "NETS")
        base_wires = {}
        for name in kinds:
            if name in base_nets and kinds[name] in ("branched", "cut", "detached"):
                _, _, wiring = def_wires.net_head(base, *base_nets[name])
                base_wires[name] = {base[number].strip().rstrip(" ;") for number in wiring}
        problems = check_opens(out, nets, kinds, components, masters, widths, vias, rules, patch)
        shorts, new_count, other_count = check_shorts(out, nets, kinds, components, masters, widths, vias, rules,
                                                      base_wires)
        problems += shorts
    except (WireError, KeyError, ValueError) as error:
        sys.exit(f"FAIL: {error}")
    counts = {kind: sum(1 for value in kinds.values() if value == kind)
              for kind in ("new", "branched", "cut", "tie", "detached")}
    lines = [f"Fix splice: {len(kinds)} nets ({counts['new']} new, {counts['branched']} branched, "
             f"{counts['cut']} cut, {counts['tie']} tie, {counts['detached']} detached)",
             f"Opens and shorts checked: {new_count} new shapes against {other_count} shapes of other nets and pins",
             f"Opens and shorts: {len(problems)}"] + [f"  {problem}" for problem in problems]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit("FAIL: the spliced layout has opens or shorts; it is not written")
    Path(args.out).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
