#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Drawing order and colour of each kind of instance
KINDS = {
    "die": 0x404040,
    "fill": 0x202838,
    "cell": 0x7f8fbf,
    "clock": 0xe04040,
    "tap": 0x505050,
    "flop": 0xe0a040,
    "macro": 0x60c060,
    "new": 0xffffff,
}


def kind_of(master, name):
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if name.startswith(("clkbuf", "clkload")) or "_balance_" in name or name.endswith("_clock_buffer"):
        return "clock"
    if master.startswith("fake"):
        return "macro"
    if master.startswith(("SDF", "DFF", "ICG")):
        return "flop"
    if master.startswith("TAP"):
        return "tap"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells, clock buffers and macros of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--width", type=int, default=820)
    parser.add_argument("--since", help="DEF of an earlier layout: logic cells not in it are drawn in white")
    parser.add_argument("--mark", help="instance name prefix, such as u_control.: its cells are drawn in white")
    args = parser.parse_args()

    # Instances of the earlier layout, by name, from its COMPONENTS section
    earlier = None
    if args.since:
        text = Path(args.since).read_text()
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        earlier = {line.split()[1].replace("\\", "") for line in section.splitlines() if line.lstrip().startswith("- ")}
        if not earlier:
            raise SystemExit(f"no components in {args.since}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE : 200/0"
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"
    for setting in ("routing", "special_routing", "pins", "obstructions", "via_geometry", "labels", "lef_pins"):
        setattr(config, f"produce_{setting}", False)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # One layer per kind, filled with the instance boxes
    layers = {kind: layout.layer(db.LayerInfo(201 + index, 0, kind)) for index, kind in enumerate(KINDS)}
    new_cells = 0
    for inst in top.each_inst():
        name = inst.property("name") or ""
        kind = kind_of(inst.cell.name, name)
        if earlier is not None and name and kind not in ("fill", "tap", "macro") and name.replace("\\", "") not in earlier:
            kind = "new"
            new_cells += 1
        if args.mark and name.replace("\\", "").startswith(args.mark) and kind not in ("fill", "tap", "macro"):
            kind = "new"
            new_cells += 1
        top.shapes(layers[kind]).insert(inst.bbox())
    if earlier is not None:
        print(f"{new_cells} logic cells not in {args.since}")
    if args.mark:
        print(f"{new_cells} cells marked")
        if new_cells == 0:
            raise SystemExit(f"no instance name starts with {args.mark}")
    top.shapes(layers["die"]).insert(top.bbox())

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.clear_layers()
    for kind, colour in KINDS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{201 + list(KINDS).index(kind)}/0"
        node.fill_color = colour
        node.frame_color = 0xffffff if kind == "macro" else colour
        node.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.image, args.width, height)
    if not Path(args.image).exists():
        raise SystemExit(f"no image written to {args.image}")


if __name__ == "__main__":
    main()
