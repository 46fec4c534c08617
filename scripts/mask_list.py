#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# INTERCONNECT LAYERS
# Every datatype of these layers (drawing, pin, label, net, blockage) is interconnect, and
# every other layer is a base layer. V9 is the via to the pad layer, which has no GDS number
# in the kit's map.
INTERCONNECT = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 10)]
RULE = ("Base layers are all layers except the interconnect metals and vias " + ", ".join(INTERCONNECT)
        + " in every datatype. Every base layer must be identical, and every cell that holds base-layer "
        "shapes (or none at all) must be placed as in the reference.")


class Failure(Exception):
    pass


# LAYER NAMES
def kit_layer_names(technology_file):
    names = {}
    technology = db.Technology()
    technology.load(str(technology_file))
    properties = Path(technology_file).parent / technology.layer_properties_file
    if not technology.layer_properties_file or not properties.is_file():
        raise Failure(f"no layer properties file beside {technology_file}")
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*", entry.findtext("name") or "")
        if not match:
            continue
        layer, datatype, name, purpose = match.groups()
        if purpose.lower() != "drawing":
            name = f"{name}.{purpose.upper()}"
        names.setdefault((int(layer), int(datatype)), name)
    layer_map = ElementTree.parse(technology_file).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Failure(f"no layer names in {properties} or {technology_file}")
    return names, technology


def def_layer_names(def_file, technology, tech_lef, layout, work):
    # The DEF reader numbers layers such as the regions' itself, from those the technology
    # leaves free. The DEF's regions and blockages are read again alone to find the numbers,
    # and a name is taken only where the GDS top cell holds exactly the shapes of that read.
    if not Path(def_file).is_file():
        raise Failure(f"cannot read {def_file}: no such file")
    text = Path(def_file).read_text()
    head = re.findall(r"^(?:VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b.*$", text, re.M)
    sections = [match.group(0) for match in
                re.finditer(r"^(REGIONS|BLOCKAGES)\b.*?^END \1\b[^\n]*", text, re.M | re.S)]
    probe_file = Path(work) / (Path(def_file).stem + ".layers.def")
    probe_file.write_text("\n".join(head + sections + ["END DESIGN", ""]))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(tech_lef)]
    options.lefdef_config.macro_layout_files = []
    options.lefdef_config.read_lef_with_def = False
    probe = db.Layout()
    probe.read(str(probe_file), options)
    top = layout.top_cell()
    names = {}
    for index in probe.layer_indexes():
        info = probe.get_info(index)
        if not info.name:
            continue
        found = layout.find_layer(info.layer, info.datatype)
        if found is None or layout.dbu != probe.dbu:
            continue
        drawn = db.Region(top.shapes(found))
        if drawn.is_empty() or not (drawn ^ db.Region(probe.top_cell().shapes(index))).is_empty():
            continue
        names[(info.layer, info.datatype)] = info.name
    return names


# READING
def read_gds(path, top_name):
    if not Path(path).is_file():
        raise Failure(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise Failure(f"{path} has the top cells {' '.join(tops) or 'none'}, expected {top_name} alone")
    return layout


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# HIERARCHY
def walk(layout, interconnect_numbers):
    # Flat placement counts, placements by parent and child, and the cells drawn on
    # interconnect layers alone (vias)
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    placed = collections.Counter({layout.top_cell().cell_index(): 1})
    placements = collections.defaultdict(collections.Counter)
    for cell_index in layout.each_cell_top_down():
        count = placed[cell_index]
        for instance in layout.cell(cell_index).each_inst():
            array = instance.cell_inst
            placed[array.cell_index] += count * array.size()
            # The text of an array is its cell index, then transformation and array vectors
            placement = str(array).split(" ", 1)[1]
            placements[(names[cell_index], names[array.cell_index])][placement] += 1

    base_content = {}
    any_content = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        base = False
        drawn = False
        for index in layout.layer_indexes():
            if cell.shapes(index).is_empty():
                continue
            drawn = True
            base = base or layout.get_info(index).layer not in interconnect_numbers
        for child in cell.each_child_cell():
            base = base or base_content[child]
            drawn = drawn or any_content[child]
        base_content[cell_index] = base
        any_content[cell_index] = drawn
    routing_cells = {layout.cell(index).name for index in base_content
                     if any_content[index] and not base_content[index]}
    return placed, placements, routing_cells


def shape_counts(layout, placed):
    shapes = collections.Counter()
    texts = collections.Counter()
    for cell_index, count in placed.items():
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            container = cell.shapes(index)
            if container.is_empty():
                continue
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            shapes[key] += count * container.size()
            texts[key] += count * sum(1 for _ in container.each(db.Shapes.STexts))
    return shapes, texts


def flat_texts(layout, index):
    texts = collections.Counter()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


# GEOMETRY
def xor_layers(reference, candidate, keys, threads, tile):
    # Flat in tiles, because the top cell holds the routing itself and deep mode ran several times longer
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = reference.dbu
    processor.tile_size(tile, tile)
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        for tag, layout in (("reference", reference), ("candidate", candidate)):
            index = layout.find_layer(*key)
            if index is None:
                index = layout.layer(*key)
            processor.input(f"{tag}{number}", layout, layout.top_cell().cell_index(), index)
        outputs[key] = db.Region()
        processor.output(f"xor{number}", outputs[key])
        script.append(f"_output(xor{number}, reference{number} ^ candidate{number});")
    processor.queue("\n".join(script))
    processor.execute("mask list XOR")
    return outputs


# REPORT
def compare(args):
    lines = []
    failures = []
    started = time.time()

    kit_names, technology = kit_layer_names(args.tech)
    by_name = {name: key for key, name in kit_names.items()}
    missing = [name for name in INTERCONNECT if name not in by_name]
    if missing:
        raise Failure(f"the interconnect layers {' '.join(missing)} are not in the kit's layer map")
    interconnect_numbers = {by_name[name][0]: name for name in INTERCONNECT}
    if args.may_change:
        unknown = [name for name in args.may_change if name not in INTERCONNECT]
        if unknown:
            raise Failure(f"--may-change names {' '.join(unknown)}, which are no interconnect layers")

    reference = read_gds(args.reference, args.top)
    candidate = read_gds(args.candidate, args.top)
    if reference.dbu != candidate.dbu:
        raise Failure(f"the database units differ: {reference.dbu} and {candidate.dbu} um")
    read_time = time.time() - started

    names = dict(kit_names)
    sources = [str(Path(args.tech).parent / technology.layer_properties_file), str(args.tech)]
    with tempfile.TemporaryDirectory() as work:
        for def_file, layout in ((args.reference_def, reference), (args.candidate_def, candidate)):
            if def_file is None:
                continue
            if not args.tech_lef:
                raise Failure("--tech-lef is needed to name the layers of a DEF")
            for key, name in def_layer_names(def_file, technology, args.tech_lef, layout, work).items():
                if key not in kit_names:
                    names.setdefault(key, name)
            if str(def_file) not in sources:
                sources.append(str(def_file))

    reference_keys = layer_keys(reference)
    candidate_keys = layer_keys(candidate)
    keys = sorted(set(reference_keys) | set(candidate_keys))
    unnamed = [key for key in keys if key not in names]
    for key in unnamed:
        failures.append(f"layer {key[0]}/{key[1]} is not in the layer map")

    def layer_name(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    def layer_class(key):
        return "metal" if key[0] in interconnect_numbers else "base"

    # Hierarchy
    reference_placed, reference_placements, reference_routing = walk(reference, interconnect_numbers)
    candidate_placed, candidate_placements, candidate_routing = walk(candidate, interconnect_numbers)
    # A cell is taken for a routing cell only if it is one in both files
    base_cells = {cell.name for layout, routing in ((reference, reference_routing), (candidate, candidate_routing))
                  for cell in layout.each_cell() if cell.name not in routing}
    routing_cells = (reference_routing | candidate_routing) - base_cells
    instance_rows = []
    for parent, child in sorted(set(reference_placements) | set(candidate_placements)):
        old = reference_placements.get((parent, child), collections.Counter())
        new = candidate_placements.get((parent, child), collections.Counter())
        removed = sum((old - new).values())
        added = sum((new - old).values())
        kind = "routing" if child in routing_cells else "base"
        instance_rows.append((parent, child, kind, sum(old.values()), sum(new.values()), removed, added))
    hierarchy_time = time.time() - started

    # Geometry
    reference_shapes, reference_texts = shape_counts(reference, reference_placed)
    candidate_shapes, candidate_texts = shape_counts(candidate, candidate_placed)
    outputs = xor_layers(reference, candidate, keys, args.threads, args.tile)
    layer_rows = []
    changed = []
    for key in keys:
        notes = []
        difference = outputs[key]
        if not difference.is_empty():
            area = difference.area() * reference.dbu ** 2
            polygons = difference.merged().count()
            notes.append(f"XOR {area:.6f} um2 in {polygons} polygon{'s' if polygons != 1 else ''}")
        if reference_shapes[key] != candidate_shapes[key]:
            notes.append(f"{candidate_shapes[key] - reference_shapes[key]:+d} shapes")
        if reference_texts[key] or candidate_texts[key]:
            text_before = flat_texts(reference, reference_keys[key]) if key in reference_keys else collections.Counter()
            text_after = flat_texts(candidate, candidate_keys[key]) if key in candidate_keys else collections.Counter()
            moved = sum((text_before - text_after).values()) + sum((text_after - text_before).values())
            if moved:
                notes.append(f"{moved} texts differ")
        status = "changed" if notes else "identical"
        if notes:
            changed.append(key)
        layer_rows.append((f"{key[0]}/{key[1]}", layer_name(key), layer_class(key), reference_shapes[key],
                           candidate_shapes[key], status, "; ".join(notes)))
    total_time = time.time() - started

    # Verdict
    base_changed = [key for key in changed if layer_class(key) == "base"]
    metal_changed = [key for key in changed if layer_class(key) == "metal"]
    for key in base_changed:
        failures.append(f"base layer {layer_name(key)} ({key[0]}/{key[1]}) differs")
    base_moves = [row for row in instance_rows if row[2] == "base" and (row[5] or row[6])]
    if base_moves:
        removed = sum(row[5] for row in base_moves)
        added = sum(row[6] for row in base_moves)
        cells = sorted({row[1] for row in base_moves})
        failures.append(f"base cells placed otherwise: {removed} placements gone, {added} new, of "
                        f"{len(cells)} cells ({' '.join(cells[:6])}{' ..' if len(cells) > 6 else ''})")
    if args.may_change:
        frozen = sorted({interconnect_numbers[key[0]] for key in metal_changed} - set(args.may_change),
                        key=INTERCONNECT.index)
        for name in frozen:
            failures.append(f"{name} changed, and only {' '.join(args.may_change)} may change")

    # Table
    lines.append(f"MASK LIST of {args.top}")
    lines.append(f"Reference: {args.reference}")
    lines.append(f"Candidate: {args.candidate}")
    lines.append(f"Layer names: {', '.join(sources)}")
    lines.append(f"Rule: {RULE}")
    if args.may_change:
        lines.append(f"Release rule: only {' '.join(args.may_change)} may change.")
    lines.append("")
    lines.append("LAYERS")
    widths = (8, 14, 6, 11, 11, 10)
    header = ("layer", "name", "class", "reference", "candidate", "result", "difference")
    lines.append("  ".join(f"{word:<{width}}" for word, width in zip(header, widths + (0,))).rstrip())
    for row in layer_rows:
        lines.append("  ".join(f"{str(word):<{width}}" for word, width in zip(row, widths + (0,))).rstrip())
    lines.append("Counts are of flat shapes, texts included.")
    lines.append("")
    lines.append("PLACEMENTS")
    placements_before = sum(row[3] for row in instance_rows)
    placements_after = sum(row[4] for row in instance_rows)
    lines.append(f"{placements_before} placements in the reference and {placements_after} in the candidate, "
                 f"compared by parent, cell and transformation.")
    moved_rows = [row for row in instance_rows if row[5] or row[6]]
    if moved_rows:
        widths = (12, 34, 8, 10, 10, 8)
        header = ("parent", "cell", "class", "reference", "candidate", "removed", "added")
        lines.append("  ".join(f"{word:<{width}}" for word, width in zip(header, widths + (0,))).rstrip())
        moved_rows.sort(key=lambda row: (row[2] != "base", row[0], row[1]))
        for row in moved_rows:
            lines.append("  ".join(f"{str(word):<{width}}" for word, width in zip(row, widths + (0,))).rstrip())
    else:
        lines.append("Every placement of the reference is in the candidate, and no other.")
    lines.append("")
    lines.append(f"Run time: {read_time:.0f} s reading, {hierarchy_time - read_time:.0f} s hierarchy, "
                 f"{total_time - hierarchy_time:.0f} s geometry on {args.threads} threads")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    changed_names = ", ".join(layer_name(key) for key in metal_changed) or "none"
    if failures:
        base_names = ", ".join(layer_name(key) for key in base_changed) or "none"
        count = f"{len(failures)} failure{'s' if len(failures) != 1 else ''}"
        lines.append(f"MASK LIST FAIL: {count}; base layers changed: {base_names}; "
                     f"interconnect changed: {changed_names}")
    else:
        lines.append(f"MASK LIST PASS: base layers identical; changed: {changed_names}")
    return lines, not failures


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer for a metal-only release")
    parser.add_argument("--reference", required=True, help="GDS of the release the masks are made for")
    parser.add_argument("--candidate", required=True, help="GDS of the metal fix")
    parser.add_argument("--top", default="mmoe_tower")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit, beside its layer properties")
    parser.add_argument("--tech-lef", help="technology LEF, to name the layers of a DEF")
    parser.add_argument("--reference-def", help="DEF the reference GDS was streamed from")
    parser.add_argument("--candidate-def", help="DEF the candidate GDS was streamed from")
    parser.add_argument("--may-change", nargs="+", metavar="LAYER", help="the only interconnect layers that may differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="tile size in um")
    parser.add_argument("--out", help="file for the table, which is printed as well")
    args = parser.parse_args()

    try:
        lines, passed = compare(args)
    except Failure as failure:
        lines, passed = [f"FAIL: {failure}", "MASK LIST FAIL: the comparison did not run"], False
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
