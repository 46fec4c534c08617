#!/usr/bin/env python3
import argparse
import json
import math
import random
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
MIX = ROOT / "flow/spare/mix.tsv"

# FLOORPLAN
SITE = 54                              # DEF units, 1000 per um
ROW_HEIGHT = 270
MARGIN = 2160
SITES = 1400
ROWS = 210
HALO = 2160
MACRO = ("u_sample_buffer.u_ram", "fakeregfile_128x64", 8360, 33600)
TAP_DISTANCE = 25000
TILE = 10000
PITCH = 20000                          # cluster grid over the standard cells
CONTROL = (44000, 32000, 62000, 50000)  # region of the u_control registers
AXI = (22000, 51000, 40000, 58000)

# MASTERS
# Widths from the kit's cell LEF, with input and output pins
CELLS = {
    "INVx1_ASAP7_75t_R": (162, ["A"], "Y"),
    "BUFx2_ASAP7_75t_R": (270, ["A"], "Y"),
    "NAND2x1_ASAP7_75t_R": (324, ["A", "B"], "Y"),
    "NOR2x1_ASAP7_75t_R": (324, ["A", "B"], "Y"),
    "AND2x2_ASAP7_75t_R": (324, ["A", "B"], "Y"),
    "OR2x2_ASAP7_75t_R": (324, ["A", "B"], "Y"),
    "AOI22x1_ASAP7_75t_R": (540, ["A1", "A2", "B1", "B2"], "Y"),
    "OAI22x1_ASAP7_75t_R": (540, ["A1", "A2", "B1", "B2"], "Y"),
    "AO21x1_ASAP7_75t_R": (324, ["A1", "A2", "B"], "Y"),
    "XOR2x1_ASAP7_75t_R": (648, ["A", "B"], "Y"),
    "AND4x1_ASAP7_75t_R": (378, ["A", "B", "C", "D"], "Y"),
    "OR4x1_ASAP7_75t_R": (378, ["A", "B", "C", "D"], "Y"),
    "SDFHx1_ASAP7_75t_R": (1350, ["CLK", "D", "SE", "SI"], "QN"),
    "TIELOx1_ASAP7_75t_R": (162, [], "L"),
    "TAPCELL_ASAP7_75t_R": (108, [], None),
    "DECAPx4_ASAP7_75t_R": (540, [], None),
}
GATES = ["INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "AO21x1_ASAP7_75t_R",
         "BUFx2_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R", "OAI22x1_ASAP7_75t_R"]
FLOP = "SDFHx1_ASAP7_75t_R"


def read_mix():
    mix = []
    for line in MIX.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            kind, master, count, extra = line.split("\t")
            mix.append((kind, master, int(count), int(extra)))
    return mix


class Rows:
    def __init__(self):
        self.rows = []
        self.taken = defaultdict(list)
        macro_top = MARGIN + MACRO[3] + HALO
        beside = MARGIN + math.ceil((MACRO[2] + HALO) / SITE) * SITE
        for index in range(ROWS):
            y = MARGIN + index * ROW_HEIGHT
            x = beside if y < macro_top else MARGIN
            orient = "N" if index % 2 == 0 else "FS"
            self.rows.append((f"ROW_{index}", x, y, (MARGIN + SITES * SITE - x) // SITE, orient))

    def free(self, y, x0, x1):
        row = self.rows[(y - MARGIN) // ROW_HEIGHT]
        return row[1] <= x0 and x1 <= row[1] + row[3] * SITE and \
            all(x1 <= a or b <= x0 for a, b in self.taken[y])

    def take(self, y, x0, x1):
        self.taken[y].append((x0, x1))

    def nearest(self, width, x, y):
        """Free site run nearest to a point, by the distance between centres."""
        best = None
        for row in sorted(self.rows, key=lambda row: abs(row[2] + ROW_HEIGHT / 2 - y)):
            if best and abs(row[2] + ROW_HEIGHT / 2 - y) > best[0]:
                break
            start = row[1] + max(0, min(row[3] * SITE - width, round((x - width / 2 - row[1]) / SITE) * SITE))
            for shift in range(0, row[3] * SITE, SITE):
                if best and shift > best[0]:
                    break
                for x0 in (start - shift, start + shift):
                    if self.free(row[2], x0, x0 + width):
                        cost = abs(x0 + width / 2 - x) + abs(row[2] + ROW_HEIGHT / 2 - y)
                        if best is None or cost < best[0]:
                            best = (cost, x0, row[2], row[4])
        return best[1:]


def tile(point):
    return (math.floor((point[0] - MARGIN) / TILE), math.floor((point[1] - MARGIN) / TILE))


def write_case(path):
    rows = Rows()
    shuffle = random.Random(7)
    components = []                    # name, master, x, y, orient, status

    def place(name, master, x, y, orient, status="PLACED"):
        rows.take(y, x, x + CELLS[master][0])
        components.append((name, master, x, y, orient, status))

    # MACRO AND TAPS
    components.append((MACRO[0], MACRO[1], MARGIN, MARGIN, "N", "FIXED"))
    step = TAP_DISTANCE // SITE * SITE
    for index, (_, x0, y, count, orient) in enumerate(rows.rows):
        offset = step if index % 2 == 0 else step // 2 // SITE * SITE
        end = x0 + count * SITE - CELLS["TAPCELL_ASAP7_75t_R"][0]
        for number, x in enumerate([x0] + list(range(x0 + offset, end + 1, step))):
            place(f"TAP_TAPCELL_ROW_{index}_{number}", "TAPCELL_ASAP7_75t_R", x, y, orient, "FIXED")

    # REGISTERS
    registers = [f"u_control.framing_errors[{n}]$_SDFFE_PP0P_" for n in range(4)]
    registers += [f"u_control.config_errors[{n}]$_SDFFE_PP0P_" for n in range(4)]
    registers += [f"u_control.state[{n}]$_DFF_PN0_" for n in range(6)]
    axi = [f"u_axi.read_address[{n}]$_DFFE_PP_" for n in range(5)] + ["u_axi.ar_full$_DFF_P_"]
    for names, region in ((registers, CONTROL), (axi, AXI)):
        for name in names:
            x = region[0] + shuffle.randrange((region[2] - region[0]) // SITE) * SITE
            y = region[1] + shuffle.randrange((region[3] - region[1]) // ROW_HEIGHT) * ROW_HEIGHT
            place(name, FLOP, *rows.nearest(CELLS[FLOP][0], x, y))
    unit_tiles = {unit: {tile((c[2], c[3])) for c in components if c[0].startswith(unit + ".")}
                  for unit in ("u_control", "u_axi")}

    # SPARE CLUSTERS
    anchors = []
    for column in range(SITES * SITE // PITCH + 1):
        for line in range(ROWS * ROW_HEIGHT // PITCH + 1):
            point = (MARGIN + PITCH // 2 + column * PITCH, MARGIN + PITCH // 2 + line * PITCH)
            if tile(point) not in unit_tiles["u_control"] | unit_tiles["u_axi"]:
                anchors.append(point)
    for i, j in sorted(unit_tiles["u_control"] | unit_tiles["u_axi"]):
        anchors.append((MARGIN + i * TILE + TILE // 2, MARGIN + j * TILE + TILE // 2))
    mix = read_mix()
    tie_nets = []
    open_nets = []
    sites = {}
    for number, (x, y) in enumerate(anchors):
        cluster = f"c{number}"
        tie_master = next(master for kind, master, _, _ in mix if kind == "tielo")
        tie = f"spare_{cluster}_tielo"
        tx, ty, orient = rows.nearest(CELLS[tie_master][0], x, y)
        place(tie, tie_master, tx, ty, orient, "FIXED")
        sites[cluster] = (tx, ty)
        extra = tile((tx, ty)) in unit_tiles["u_control"]
        pins = [f"( {tie} L )"]
        for kind, master, count, more in mix:
            if kind == "tielo":
                continue
            for index in range(count + (more if extra else 0)):
                name = f"spare_{cluster}_{kind}_{index}"
                place(name, master, *rows.nearest(CELLS[master][0], x, y), "FIXED")
                pins += [f"( {name} {pin} )" for pin in CELLS[master][1]]
                # A few outputs keep a net of their own with no other pin
                if number % 5 == 1 and index == 0 and kind == "inv":
                    open_nets.append((f"{name}_y", [f"( {name} {CELLS[master][2]} )"]))
        tie_nets.append((f"spare_{cluster}_tie", pins))

    # STANDARD CELLS
    gates = []
    for index, (_, x0, y, count, orient) in enumerate(rows.rows):
        x = x0 + shuffle.randrange(40) * SITE
        while x < x0 + count * SITE:
            master = shuffle.choice(GATES) if shuffle.random() < 0.9 else "DECAPx4_ASAP7_75t_R"
            if rows.free(y, x, x + CELLS[master][0]):
                name = f"_{len(gates):05d}_" if master != "DECAPx4_ASAP7_75t_R" else f"FILLER_{index}_{x}"
                place(name, master, x, y, orient)
                if not name.startswith("FILLER"):
                    gates.append((name, master))
            x += CELLS[master][0] + shuffle.randrange(80, 200) * SITE

    # NETS
    nets = []
    flops = registers + axi
    chain = [(name, FLOP) for name in flops] + gates
    for (name, master), (load, load_master) in zip(chain, chain[1:]):
        nets.append((f"_n{len(nets):05d}_", [f"( {escape(name)} {CELLS[master][2]} )",
                                              f"( {escape(load)} {CELLS[load_master][1][-1]} )"]))
    nets.append(("clk", ["( PIN clk )"] + [f"( {escape(name)} CLK )" for name in flops]))
    nets += tie_nets + open_nets

    lines = ["# Generated by tests/cases/spare_check/make_case.py; do not edit.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {2 * MARGIN + SITES * SITE} {2 * MARGIN + ROWS * ROW_HEIGHT} ) ;"]
    lines += [f"ROW {name} asap7sc7p5t {x} {y} {orient} DO {count} BY 1 STEP {SITE} 0 ;"
              for name, x, y, count, orient in rows.rows]
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        source = " + SOURCE DIST" if name.startswith(("TAP", "FILLER")) else ""
        lines.append(f"    - {escape(name)} {master}{source} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT", "        + LAYER M5 ( -12 0 ) ( 12 48 )",
              f"        + PLACED ( {MARGIN + SITES * SITE // 2} {2 * MARGIN + ROWS * ROW_HEIGHT - 24} ) N ;",
              "END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        # Long nets run over several lines, as the router writes them
        groups = [" ".join(pins[start:start + 8]) for start in range(0, len(pins), 8)]
        lines.append(f"    - {name} {groups[0]}" + "".join(f"\n      {group}" for group in groups[1:]) +
                     " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    Path(path).write_text("\n".join(lines))
    places = {c[0]: (c[2], c[3]) for c in components}
    return {"sites": sites, "places": places, "chain": chain, "nets": [name for name, _ in nets]}


def write_fix(path, case):
    """A metal fix on the case in the shape of the release patches, for the check of used spares."""
    def nearest_cluster(register, taken):
        x, y = case["places"][register]
        return min((abs(tx - x) + abs(ty - y), int(cluster[1:]), cluster)
                   for cluster, (tx, ty) in case["sites"].items() if cluster not in taken)[2]

    framing = nearest_cluster("u_control.framing_errors[0]$_SDFFE_PP0P_", set())
    config = nearest_cluster("u_control.config_errors[0]$_SDFFE_PP0P_", {framing})
    chain, names = case["chain"], case["nets"]
    bits = names[:8]                   # QN nets of framing_errors[3:0] and config_errors[3:0]
    first_gate = next(index for index, (_, master) in enumerate(chain) if master != FLOP)
    cut = [(names[first_gate], chain[first_gate][0]), (names[first_gate + 2], chain[first_gate + 2][0])]

    def cell(cluster, kind, master, counter, gate, pins):
        return {"instance": f"spare_{cluster}_{kind}_0", "master": master, "cluster": cluster,
                "tie_net": f"spare_{cluster}_tie", "counter": counter, "gate": gate, "pins": pins}

    cells = [
        cell(framing, "or4", "OR4x1_ASAP7_75t_R", "FRAMING_ERRORS", "group 0",
             {"A": bits[0], "B": bits[1], "C": bits[2], "D": bits[3], "Y": "mfix_framing_errors_not_full"}),
        cell(framing, "and2", "AND2x2_ASAP7_75t_R", "FRAMING_ERRORS", "enable",
             {"A": "mfix_framing_errors_enable_in", "B": "mfix_framing_errors_not_full", "Y": cut[0][0]}),
        # Input D of this OR4 stays on the tie net
        cell(config, "or4", "OR4x1_ASAP7_75t_R", "CONFIG_ERRORS", "group 0",
             {"A": bits[4], "B": bits[5], "C": bits[6], "Y": "mfix_config_errors_not_full_low"}),
        cell(config, "nor2", "NOR2x1_ASAP7_75t_R", "CONFIG_ERRORS", "full",
             {"A": "mfix_config_errors_not_full_low", "B": bits[7], "Y": "mfix_config_errors_full"}),
        cell(config, "or2", "OR2x2_ASAP7_75t_R", "CONFIG_ERRORS", "enable",
             {"A": "mfix_config_errors_enable_in", "B": "mfix_config_errors_full", "Y": cut[1][0]}),
    ]
    nets = []
    drivers = {cut[0][0]: (cut[0][1], "mfix_framing_errors_enable_in"),
               cut[1][0]: (cut[1][1], "mfix_config_errors_enable_in")}
    for entry in cells:
        for pin, net in entry["pins"].items():
            if net in bits:
                nets.append({"name": net, "kind": "branched", "added": [[entry["instance"], pin]]})
            elif net in drivers:
                nets.append({"name": net, "kind": "cut", "old_driver": [drivers[net][0], "Y"],
                             "new_driver": [entry["instance"], pin]})
    for name in ("mfix_framing_errors_not_full", "mfix_framing_errors_enable_in", "mfix_config_errors_not_full_low",
                 "mfix_config_errors_full", "mfix_config_errors_enable_in"):
        pins = [[entry["instance"], pin] for entry in cells for pin, net in entry["pins"].items() if net == name]
        pins += [[driver, "Y"] for driver, new in drivers.values() if new == name]
        nets.append({"name": name, "kind": "new", "pins": pins})
    for cluster in (framing, config):
        nets.append({"name": f"spare_{cluster}_tie", "kind": "tie",
                     "removed": [[entry["instance"], pin] for entry in cells if entry["cluster"] == cluster
                                 for pin in entry["pins"] if pin != "Y"]})
    patch = {"generated_by": "tests/cases/spare_check/make_case.py", "def": "tests/cases/spare_check/spare_case.def",
             "cells": cells, "nets": nets}
    Path(path).write_text(json.dumps(patch, indent=2) + "\n")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="Writes the small spare layout for the spare check's test")
    parser.add_argument("--out", default=Path(__file__).parent, type=Path)
    args = parser.parse_args()
    case = write_case(args.out / "spare_case.def")
    write_fix(args.out / "spare_case_fix.json", case)


if __name__ == "__main__":
    main()
