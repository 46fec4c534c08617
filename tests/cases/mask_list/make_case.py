#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as db

TOP = "mmoe_tower"
DBU = 0.00025

# KIT LAYERS
WELL = (1, 0)
WELL_PIN = (1, 251)
GATE = (7, 0)
ACTIVE = (11, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
V1 = (21, 0)
M3 = (30, 0)
M4 = (40, 0)
BOUNDARY = (100, 0)
DIEAREA = (235, 0)
# The number that the DEF reader gives the regions' layer with the kit's technology LEF
REGIONS = (31, 0)
UNNAMED = (63, 0)

DIE = (0.0, 0.0, 20.0, 10.0)
REGION = (1.0, 1.0, 4.0, 4.0)
PLACES = [(x, y) for y in (1.08, 2.16, 5.4) for x in (1.0, 2.62, 6.1, 9.5)]


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def inverter(layout, name):
    cell = layout.create_cell(name)
    box(cell, layout, WELL, 0.0, 0.135, 0.162, 0.27)
    box(cell, layout, BOUNDARY, 0.0, 0.0, 0.162, 0.27)
    box(cell, layout, ACTIVE, 0.02, 0.03, 0.142, 0.1)
    box(cell, layout, ACTIVE, 0.02, 0.17, 0.142, 0.24)
    box(cell, layout, GATE, 0.072, 0.0, 0.09, 0.27)
    box(cell, layout, V0, 0.03, 0.05, 0.048, 0.068)
    box(cell, layout, M1, 0.02, 0.04, 0.058, 0.23)
    box(cell, layout, M1, 0.104, 0.04, 0.142, 0.23)
    cell.shapes(layout.layer(*M1_PIN)).insert(db.DText("Y", db.DTrans(0.123, 0.135)))
    cell.shapes(layout.layer(*WELL_PIN)).insert(db.DText("VDD", db.DTrans(0.081, 0.25)))
    return cell


def via12(layout):
    cell = layout.create_cell("VIA_VIA12")
    box(cell, layout, M1, -0.018, -0.027, 0.018, 0.027)
    box(cell, layout, V1, -0.009, -0.009, 0.009, 0.009)
    box(cell, layout, M2, -0.027, -0.018, 0.027, 0.018)
    return cell


def reference():
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(TOP)
    cell = inverter(layout, "INVx1_ASAP7_75t_R")
    via = via12(layout)
    for x, y in PLACES:
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(x + 0.123, y + 0.1)))
        box(top, layout, M2, x + 0.096, y + 0.082, x + 1.2, y + 0.118)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DTrans.M0, 12.0, 3.0)))
    box(top, layout, M3, 3.0, 0.5, 3.036, 8.0)
    box(top, layout, M4, 0.5, 7.0, 18.0, 7.048)
    box(top, layout, DIEAREA, *DIE)
    box(top, layout, REGIONS, *REGION)
    return layout


def shift_first(layout, dx):
    top = layout.top_cell()
    cell = layout.cell_by_name("INVx1_ASAP7_75t_R")
    for instance in top.each_inst():
        if instance.cell_index == cell:
            instance.transform(db.DTrans(dx, 0.0))
            return


def swap_first(layout):
    top = layout.top_cell()
    twin = inverter(layout, "INVx2_ASAP7_75t_R")
    cell = layout.cell_by_name("INVx1_ASAP7_75t_R")
    for instance in top.each_inst():
        if instance.cell_index == cell:
            instance.cell_index = twin.cell_index()
            return


def rename_text(layout, layer, old, new):
    index = layout.find_layer(*layer)
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            if shape.text_string == old:
                shape.text_string = new


# CANDIDATES
# Each changes the reference in one way, and those named metal_ keep every base layer
def candidates():
    def metal_m2(layout):
        box(layout.top_cell(), layout, M2, 14.0, 8.0, 18.0, 8.036)

    def metal_via(layout):
        top = layout.top_cell()
        via = layout.cell_by_name("VIA_VIA12")
        top.insert(db.DCellInstArray(via, db.DTrans(15.0, 8.5)))
        box(top, layout, M1, 14.982, 8.0, 15.018, 8.6)

    def metal_m4(layout):
        box(layout.top_cell(), layout, M4, 0.5, 9.0, 18.0, 9.048)

    def moved_cell(layout):
        shift_first(layout, 0.054)

    def swapped_cell(layout):
        swap_first(layout)

    def gate_shape(layout):
        box(layout.top_cell(), layout, GATE, 15.0, 5.0, 15.018, 5.27)

    def active_in_cell(layout):
        box(layout.cell("INVx1_ASAP7_75t_R"), layout, ACTIVE, 0.02, 0.11, 0.05, 0.16)

    def well_text(layout):
        rename_text(layout, WELL_PIN, "VDD", "VSS")

    def unnamed_layer(layout):
        box(layout.top_cell(), layout, UNNAMED, 5.0, 5.0, 6.0, 6.0)

    def second_top(layout):
        spare = layout.create_cell("mmoe_tower_copy")
        box(spare, layout, M2, 0.0, 0.0, 1.0, 0.036)

    return {
        "same": lambda layout: None,
        "metal_m2": metal_m2,
        "metal_via": metal_via,
        "metal_m4": metal_m4,
        "moved_cell": moved_cell,
        "swapped_cell": swapped_cell,
        "gate_shape": gate_shape,
        "active_in_cell": active_in_cell,
        "well_text": well_text,
        "unnamed_layer": unnamed_layer,
        "second_top": second_top,
    }


def region_def():
    scale = 1000
    left, bottom, right, top = (round(value * scale) for value in DIE)
    r_left, r_bottom, r_right, r_top = (round(value * scale) for value in REGION)
    return "\n".join([
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {TOP} ;",
        f"UNITS DISTANCE MICRONS {scale} ;",
        f"DIEAREA ( {left} {bottom} ) ( {right} {top} ) ;",
        "REGIONS 1 ;",
        f"    - intake_registers ( {r_left} {r_bottom} ) ( {r_right} {r_top} ) ;",
        "END REGIONS",
        "COMPONENTS 0 ;",
        "END COMPONENTS",
        "END DESIGN",
        "",
    ])


def main():
    parser = argparse.ArgumentParser(description="Writes the GDS pairs of the mask list's self-test")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "case.def").write_text(region_def())
    reference().write(str(out / "reference.gds"))
    for name, change in candidates().items():
        layout = reference()
        change(layout)
        layout.write(str(out / f"{name}.gds"))
    # A stream that ends inside its first records
    (out / "garbage.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58" + b"not a stream file" * 8)
    print(f"wrote {len(candidates()) + 2} GDS files to {out}")


if __name__ == "__main__":
    main()
