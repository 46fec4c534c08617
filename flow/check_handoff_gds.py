#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

BLOCKED_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_PINS = ["VDD", "VSS"]


def read_layer_map(path):
    layers = {}
    for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", Path(path).read_text()):
        layers[name] = (int(layer), int(datatype))
    return layers


def read_lef(path, top):
    pins = {}
    blockages = {}
    size = None
    macro = pin = layer = None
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
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = []
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = db.DBox(*map(float, words[1:5]))
            if in_obs:
                blockages.setdefault(layer, []).append(box)
            elif pin:
                pins[pin].append((layer, box))
    if size is None:
        sys.exit(f"FAIL: no macro {top} in {path}")
    return size, pins, blockages


def region(layout, cell, layer_index, area=None):
    if layer_index is None:
        return db.Region()
    if area is None:
        return db.Region(cell.begin_shapes_rec(layer_index))
    return db.Region(db.RecursiveShapeIterator(layout, cell, layer_index, area, False))


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off GDS against the LEF abstract and lists the "
                                                 "cells that it leaves for the chip to merge")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--macro", action="append", required=True, help="master that has no layout in the kit")
    args = parser.parse_args()

    failures = []
    layers = read_layer_map(args.tech)
    (width, height), pins, blockages = read_lef(args.lef, args.top)
    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAIL: the GDS has the top cells {' '.join(tops)}, expected {args.top}")
    top = layout.top_cell()

    def index(name):
        if name not in layers:
            sys.exit(f"FAIL: {name} is not in the layer map of {args.tech}")
        return layout.find_layer(*layers[name])

    def to_region(boxes):
        return db.Region([box.to_itype(dbu) for box in boxes])

    # OUTLINE
    outline = top.dbbox()
    if abs(outline.width() - width) > 1e-3 or abs(outline.height() - height) > 1e-3 or outline.left != 0 \
            or outline.bottom != 0:
        failures.append(f"the GDS spans {outline}, the LEF 0,0 to {width},{height}")

    # CELLS WITHOUT LAYOUT
    # The memories are abstract in the kit, so their cells are empty and the chip must
    # merge a layout for each. Any other empty cell is a fault.
    empty = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty():
            empty[cell.name] = 0
    for instance in top.each_inst():
        if instance.cell.name in empty:
            empty[instance.cell.name] += 1
    unknown = sorted(set(empty) - set(args.macro))
    if unknown:
        failures.append(f"cells without layout that are no memory: {' '.join(unknown[:8])}")
    drawn = sorted(set(args.macro) - set(empty))
    if drawn:
        failures.append(f"memory cells with a layout of their own, or not placed: {' '.join(drawn)}")
    shared = sorted(cell.name for cell in layout.each_cell()
                    if cell.name.startswith("VIA") and cell.cell_index() != top.cell_index())

    # SUPPLY LAYERS
    # M8 and M9 carry no blockage, so every shape there must lie inside the supply pins
    for name in SUPPLY_LAYERS:
        metal = region(layout, top, index(name)).merged()
        pin_area = to_region(box for pin in SUPPLY_PINS for layer, box in pins.get(pin, []) if layer == name)
        loose = metal - pin_area
        if not loose.is_empty():
            failures.append(f"{loose.count()} shapes on {name} lie outside the LEF supply pins, first at "
                            f"{next(iter(loose.each())).bbox().to_dtype(dbu)}")
        bare = pin_area - metal
        if not bare.is_empty():
            failures.append(f"{bare.count()} LEF supply pin shapes on {name} have no metal under them")

    # PIN SHAPES
    # The blocked layers are open only at the LEF's pin shapes. There the GDS may hold
    # only metal that touches the pin, which is the pin's own net.
    die = db.DBox(0, 0, width, height)
    signal = {pin: shapes for pin, shapes in pins.items() if pin not in SUPPLY_PINS}
    opening_count = 0
    for name in BLOCKED_LAYERS:
        open_area = (to_region([die]) - to_region(blockages.get(name, []))).merged()
        if open_area.is_empty():
            continue
        opening_count += open_area.count()
        pin_shapes = to_region(box for shapes in signal.values() for layer, box in shapes if layer == name)
        labelled = region(layout, top, index(f"{name}.PIN"), open_area)
        if not (pin_shapes ^ labelled.merged()).is_empty():
            failures.append(f"LEF pins on {name} differ from the GDS pin shapes")
        metal = region(layout, top, index(name), open_area).merged()
        foreign = (metal - metal.interacting(pin_shapes)) & open_area
        if not foreign.is_empty():
            failures.append(f"{foreign.count()} shapes of other nets on {name} lie in LEF pin openings, first at "
                            f"{next(iter(foreign.each())).bbox().to_dtype(dbu)}")

    for item in failures:
        print(f"FAIL: {item}")
    if failures:
        sys.exit(1)
    merge = ", ".join(f"{name} ({count} placed)" for name, count in sorted(empty.items()))
    print(f"PASS: the GDS outline is the LEF's, M8 and M9 hold only the LEF supply pins, and the {opening_count} "
          f"openings in the blockages of {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} are the GDS pin shapes and hold "
          "no metal of another net")
    print(f"PASS: empty cells for the chip to merge: {merge}")
    print(f"NOTE: {len(shared)} via cells with generic names the chip's own GDS may repeat: {' '.join(shared)}")


if __name__ == "__main__":
    main()
