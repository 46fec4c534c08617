#!/usr/bin/env python3
import argparse
import math

import numpy
import re
import sys
from collections import defaultdict
from pathlib import Path

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FILL = ("FILLER", "DECAP")
M2_ROW_TRACKS = (45, 81, 117, 153, 189, 225)   # nm above a row's base, the rails aside
CLOCK_GROWTH = 36                               # nm, one M2 or M3 track


class PlanError(Exception):
    pass


# MIX AND SETTINGS
def read_mix(path):
    mix = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        kind, master, count, extra = line.split("\t")
        mix.append((kind, master, int(count), int(extra)))
    return mix


# LEF
def read_lefs(paths, units):
    masters = {}
    for path in paths:
        name = pin = None
        block = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0, 0), "pins": {}, "class": "", "layers": defaultdict(list)}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and block is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": [], "m2": []}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] in ("PORT", "OBS"):
                block = words[0]
            elif block and words[0] == "LAYER":
                layer = words[1]
            elif block and words[0] == "RECT":
                rect = tuple(round(float(v) * units) for v in words[1:5])
                if not (pin and masters[name]["pins"][pin]["use"] in ("POWER", "GROUND")):
                    masters[name]["layers"][layer].append(rect)
                if pin and layer == "M1":
                    masters[name]["pins"][pin]["rects"].append(rect)
                elif pin and layer == "M2":
                    masters[name]["pins"][pin]["m2"].append(rect)
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
            elif words[0] == "END" and block:
                block = None
    return masters


def transform(rect, orient, width, height):
    x0, y0, x1, y1 = rect
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    return x0, y0, x1, y1


# DEF
class Layout:
    def __init__(self, path, tech_lef, guard_nets=()):
        text = Path(path).read_text()
        self.guard_nets = set(guard_nets)
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y, orient, count, step = match.groups()
            self.rows.append((int(y), int(x), int(x) + int(count) * int(step), orient, int(step)))
        if not self.rows:
            raise PlanError(f"{path} has no rows")
        self.site = self.rows[0][4]
        self.row_height = sorted({row[0] for row in self.rows})[1] - sorted({row[0] for row in self.rows})[0]
        self.core = (min(r[1] for r in self.rows), min(r[0] for r in self.rows),
                     max(r[2] for r in self.rows), max(r[0] for r in self.rows) + self.row_height)
        self.components = []
        for statement in sections(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                raise PlanError(f"unread component: {statement[:80]}")
            name, master, x, y, orient = match.groups()
            self.components.append((name.replace("\\", ""), master, int(x), int(y), orient))
        self.vias = read_tech_vias(tech_lef, self.units)
        for statement in sections(text, "VIAS"):
            self.vias[statement.split()[1]] = via_shapes(statement)
        self.shapes = {"M1": [], "M2": [], "M3": []}
        self.special_layers(text)
        self.net_layers(text)

    def add_via(self, name, x, y, layers=("M1", "M2", "M3")):
        if name not in self.vias:
            raise PlanError(f"via {name} is not defined")
        for layer, (x0, y0, x1, y1) in self.vias[name]:
            if layer in layers:
                self.shapes[layer].append((x + x0, y + y0, x + x1, y + y1))

    def special_layers(self, text):
        for statement in sections(text, "SPECIALNETS"):
            for part in re.split(r"\s(?=NEW |\+ ROUTED |\+ FIXED )", statement):
                match = re.search(r"(M\d|V\d) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: (\S+))?", part)
                if not match:
                    continue
                layer, width, x, y, x2, y2, via = match.groups()
                x, y, width = int(x), int(y), int(width)
                if x2 is not None:
                    x2 = x if x2 == "*" else int(x2)
                    y2 = y if y2 == "*" else int(y2)
                    if layer in ("M2", "M3"):
                        half = width // 2
                        if y2 == y:
                            self.shapes[layer].append((min(x, x2), y - half, max(x, x2), y + half))
                        else:
                            self.shapes[layer].append((x - half, min(y, y2), x + half, max(y, y2)))
                elif via and via != ";":
                    self.add_via(via, x, y, ("M2", "M3"))

    def net_layers(self, text):
        widths = {"M1": 18, "M2": 18, "M3": 18}
        for statement in sections(text, "NETS"):
            # A clock wire, or one of a guarded net, counts a track wider on each side, so that
            # no spare pin or tie wire needs the tracks beside it
            name = statement.split()[1].replace("\\", "")
            guarded = "+ USE CLOCK" in statement or name in self.guard_nets
            grow = CLOCK_GROWTH if guarded else 0
            self.guard_nets.discard(name)
            first = {layer: len(shapes) for layer, shapes in self.shapes.items()}
            for part in re.split(r"\s(?=NEW |\+ ROUTED |\+ FIXED )", statement):
                match = re.search(r"(?:NEW|ROUTED|FIXED) (M\d)(?: TAPER)? \( (-?\d+) (-?\d+)(?: (\d+))? \)( \( (\S+) (\S+)(?: (\d+))? \))?(?: (\w+))?", part)
                if not match:
                    continue
                layer, x, y, ext0, segment, x2, y2, ext1, via = match.groups()
                x, y = int(x), int(y)
                if segment:
                    x2 = x if x2 == "*" else int(x2)
                    y2 = y if y2 == "*" else int(y2)
                    if layer in self.shapes:
                        half = widths[layer] // 2
                        start = half if ext0 is None else int(ext0)
                        end = half if ext1 is None else int(ext1)
                        if y2 == y:
                            low, high = min(x, x2), max(x, x2)
                            self.shapes[layer].append((low - start, y - half, high + end, y + half))
                        else:
                            low, high = min(y, y2), max(y, y2)
                            self.shapes[layer].append((x - half, low - start, x + half, high + end))
                    if via and via not in ("NEW",):
                        self.add_via(via, x2, y2)
                elif via and via != "RECT":
                    self.add_via(via, x, y)
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", part)
                if rect and layer in self.shapes:
                    x0, y0, x1, y1 = (int(v) for v in rect.groups())
                    self.shapes[layer].append((x + x0, y + y0, x + x1, y + y1))
            if grow:
                for layer in ("M2", "M3"):
                    shapes = self.shapes[layer]
                    for index in range(first[layer], len(shapes)):
                        x0, y0, x1, y1 = shapes[index]
                        if layer == "M2":
                            shapes[index] = (x0, y0 - grow, x1, y1 + grow)
                        else:
                            shapes[index] = (x0 - grow, y0, x1 + grow, y1)


def read_tech_vias(path, units):
    vias = {}
    name = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = []
        elif name and words and words[0] == "LAYER":
            layer = words[1]
        elif name and words and words[0] == "RECT":
            vias[name].append((layer, tuple(round(float(v) * units) for v in words[1:5])))
        elif name and words[:2] == ["END", name]:
            name = None
    return vias


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise PlanError(f"the layout has no {name} section")
    return [" ".join(s.split()) for s in match.group(1).split(";") if s.strip().startswith("-")]


def via_shapes(statement):
    shapes = [(layer, (int(a), int(b), int(c), int(d)))
              for layer, a, b, c, d in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*?\+ LAYERS (\S+) \S+ (\S+) .*?\+ CUTSPACING (\d+) (\d+) "
                     r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*?\+ ROWCOL (\d+) (\d+)", statement)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
        width = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
        height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
        shapes.append((bottom, (-width // 2 - int(bx), -height // 2 - int(by), width // 2 + int(bx), height // 2 + int(by))))
        shapes.append((top, (-width // 2 - int(tx), -height // 2 - int(ty), width // 2 + int(tx), height // 2 + int(ty))))
    if not shapes:
        raise PlanError(f"unread via: {statement[:80]}")
    return shapes


# SHAPE INDEX
class Index:
    """Rectangles bucketed by 1 um squares, for overlap queries."""

    def __init__(self, rects, bucket=1000):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for rect in rects:
            for bx in range(rect[0] // bucket, rect[2] // bucket + 1):
                for by in range(rect[1] // bucket, rect[3] // bucket + 1):
                    self.cells[(bx, by)].append(rect)

    def hits(self, x0, y0, x1, y1):
        for bx in range(x0 // self.bucket, x1 // self.bucket + 1):
            for by in range(y0 // self.bucket, y1 // self.bucket + 1):
                for rect in self.cells.get((bx, by), ()):
                    if rect[0] < x1 and x0 < rect[2] and rect[1] < y1 and y0 < rect[3]:
                        return True
        return False

    def ends_within(self, x0, y0, x1, y1):
        """Whether a rectangle that reaches into the box ends inside it along x."""
        for bx in range(x0 // self.bucket, x1 // self.bucket + 1):
            for by in range(y0 // self.bucket, y1 // self.bucket + 1):
                for rect in self.cells.get((bx, by), ()):
                    if rect[0] < x1 and x0 < rect[2] and rect[1] < y1 and y0 < rect[3]:
                        if rect[0] > x0 or rect[2] < x1:
                            return True
        return False


# PIN ACCESS
def access_points(master, orient, x, y):
    """Places where a V1 cut fits on each signal pin, and the M3 tracks near them."""
    width, height = master["size"]
    points = {}
    for name, pin in master["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["direction"] not in ("INPUT", "OUTPUT"):
            continue
        spots = []
        for rect in pin["rects"]:
            x0, y0, x1, y1 = transform(rect, orient, width, height)
            for track in M2_ROW_TRACKS:
                if y0 <= track - 9 and track + 9 <= y1:
                    for column in range(x0 + 9, x1 - 8, 18):
                        spots.append((x + column, y + track, "M1"))
        for rect in pin["m2"]:
            x0, y0, x1, y1 = transform(rect, orient, width, height)
            for column in range(x0 + 9, x1 - 8, 18):
                spots.append((x + column, y + (y0 + y1) // 2, "M2"))
        points[name] = spots
    return points


# The cell's own M1 and M2 shapes must keep clear of the wiring already there, by the
# spacing across a track and by the end-of-line keep-out along it
def shapes_clear(master, orient, x, y, indexes, along=54, across=17):
    width, height = master["size"]
    for layer in ("M1", "M2"):
        for rect in master["layers"].get(layer, ()):
            x0, y0, x1, y1 = transform(rect, orient, width, height)
            if layer == "M2":
                box = (x + x0 - along, y + y0 - across, x + x1 + along, y + y1 + across)
                # A wire that ends beside the shape, one track over, breaks the corner spacing
                if indexes[layer].ends_within(x + x0 - along, y + y0 - 2 * across - 2, x + x1 + along, y + y1 + 2 * across + 2):
                    return False
            else:
                box = (x + x0 - across, y + y0 - along, x + x1 + across, y + y1 + along)
            if indexes[layer].hits(*box):
                return False
    return True


def pin_is_free(spots, m2, m3, reach, span):
    for sx, sy, layer in spots:
        if layer == "M1" and m2.hits(sx - reach, sy - 8, sx + reach, sy + 8):
            continue
        first = (sx - reach - 9) // 36 * 36 + 9
        for track in range(first, sx + reach + 1, 36):
            if not m3.hits(track - 8, sy - span, track + 8, sy + span):
                return True
    return False


# PLACEMENT
class Rows:
    def __init__(self, layout, masters):
        self.layout = layout
        self.rows = {}
        for y, x0, x1, orient, step in layout.rows:
            row = self.rows.setdefault(y, {"segments": [], "orient": orient, "busy": []})
            row["segments"].append((x0, x1))
        for name, master, x, y, orient in layout.components:
            width, height = masters[master]["size"]
            if master.startswith(FILL):
                continue
            if masters[master]["class"] == "BLOCK":
                continue
            for row_y in range(y, y + height, layout.row_height):
                if row_y in self.rows:
                    self.rows[row_y]["busy"].append((x, x + width))
        for row in self.rows.values():
            row["busy"].sort()
            row["segments"].sort()

    def free(self, y, x0, x1):
        row = self.rows.get(y)
        if row is None or not any(a <= x0 and x1 <= b for a, b in row["segments"]):
            return False
        for a, b in row["busy"]:
            if a >= x1:
                break
            if b > x0:
                return False
        return True

    def take(self, y, x0, x1):
        row = self.rows[y]
        row["busy"].append((x0, x1))
        row["busy"].sort()


def unit_tiles(layout, prefix, tile):
    x0, y0 = layout.core[0], layout.core[1]
    tiles = set()
    for name, master, x, y, orient in layout.components:
        if name.startswith(prefix):
            tiles.add(((x - x0) // tile, (y - y0) // tile))
    return tiles


def cluster_sites(layout, settings, control, axi):
    pitch = settings["grid_pitch"]
    tile = settings["dense_pitch"]
    x0, y0, x1, y1 = layout.core
    sites = []
    for tx, ty in sorted(control | axi):
        sites.append((x0 + tx * tile + tile // 2, y0 + ty * tile + tile // 2, (tx, ty) in control))
    for column in range(math.ceil((x1 - x0) / pitch)):
        for row in range(math.ceil((y1 - y0) / pitch)):
            cx, cy = x0 + column * pitch + pitch // 2, y0 + row * pitch + pitch // 2
            if ((cx - x0) // tile, (cy - y0) // tile) in control | axi:
                continue
            if min(abs(cx - sx) + abs(cy - sy) for sx, sy, kind in sites or [(1 << 40, 0, 0)]) < pitch // 2:
                continue
            sites.append((cx, cy, False))
    return sites


def place_cell(rows, master, masters, cx, cy, radius, indexes, settings, box=None):
    m2, m3 = indexes["M2"], indexes["M3"]
    width = masters[master]["size"][0]
    step = rows.layout.site
    best = None
    for y, row in rows.rows.items():
        if abs(y + rows.layout.row_height // 2 - cy) > radius:
            continue
        if box and not (box[1] <= y and y + rows.layout.row_height <= box[3]):
            continue
        origin = row["segments"][0][0]
        low = max(row["segments"][0][0], cx - radius - width)
        low = origin + (low - origin + step - 1) // step * step
        for x in range(low, min(row["segments"][-1][1] - width, cx + radius) + 1, step):
            if box and not (box[0] <= x and x + width <= box[2]):
                continue
            distance = abs(x + width // 2 - cx) + abs(y + rows.layout.row_height // 2 - cy)
            if distance > radius or (best and distance >= best[0]):
                continue
            if not rows.free(y, x, x + width):
                continue
            if not shapes_clear(masters[master], row["orient"], x, y, indexes):
                continue
            spots = access_points(masters[master], row["orient"], x, y)
            if all(pin_is_free(points, m2, m3, settings["m2_reach"], settings["m3_span"]) for points in spots.values()):
                best = (distance, x, y, row["orient"])
    return best


class Planner:
    def __init__(self, args):
        self.args = args
        self.layout = Layout(args.def_file, args.tech_lef, args.guard_net)
        if self.layout.guard_nets:
            raise PlanError(f"no guarded net {' '.join(sorted(self.layout.guard_nets))} in {args.def_file}")
        units = self.layout.units
        self.units = units
        lefs = [p for folder in args.lef_dir for p in sorted(Path(folder).glob("*.lef")) if p != Path(args.tech_lef)]
        self.masters = read_lefs(lefs, units)
        self.mix = read_mix(args.mix)
        for kind, master, count, extra in self.mix:
            if master not in self.masters:
                raise PlanError(f"{master} is not in the LEFs")
        self.kinds = [kind for kind, master, count, extra in self.mix if kind not in ("sdfh", "tielo")]
        self.settings = {"m2_reach": round(args.m2_reach * units), "m3_span": round(args.m3_span * units)}
        self.rows = Rows(self.layout, self.masters)
        self.indexes = {layer: Index(shapes) for layer, shapes in self.layout.shapes.items()}
        self.tile = round(args.dense_pitch * units)
        self.control = unit_tiles(self.layout, "u_control.", self.tile)
        self.axi = unit_tiles(self.layout, "u_axi.", self.tile)
        self.read_cells()
        self.clusters = []

    def tile_of(self, x, y):
        return int((x - self.layout.core[0]) // self.tile), int((y - self.layout.core[1]) // self.tile)

    def centre(self, master, x, y):
        width, height = self.masters[master]["size"]
        return x + width / 2, y + height / 2

    def read_cells(self):
        cells, limits, counters = [], [], []
        for name, master, x, y, orient in self.layout.components:
            if master.startswith(PHYSICAL) or self.masters[master]["class"] == "BLOCK":
                continue
            cx, cy = self.centre(master, x, y)
            cells.append((cx, cy))
            dense = self.tile_of(x, y) in self.control | self.axi
            limits.append((self.args.dense_reach if dense else self.args.reach) * self.units)
            if name.startswith(self.args.counters):
                counters.append((cx, cy))
        if not counters:
            raise PlanError("no flop of the sizing case's counters was found")
        self.cells = numpy.array(cells)
        self.limits = numpy.array(limits)
        self.counters = numpy.array(counters)

    # One cluster around a site: the tie cell first, in the site's own tile, then the
    # widest cells. A radius that leaves a cell without room gives way to the next.
    def place_cluster(self, cx, cy, in_control, radii):
        cells = []
        for kind, master, count, extra in self.mix:
            for index in range(count + (extra if in_control else 0)):
                cells.append((kind, master, index))
        cells.sort(key=lambda cell: (cell[0] != "tielo", -self.masters[cell[1]]["size"][0]))
        tx, ty = self.tile_of(cx, cy)
        x0, y0 = self.layout.core[0], self.layout.core[1]
        tie_box = (x0 + tx * self.tile, y0 + ty * self.tile, x0 + (tx + 1) * self.tile, y0 + (ty + 1) * self.tile)
        for radius in radii:
            taken = []
            for kind, master, index in cells:
                found = place_cell(self.rows, master, self.masters, cx, cy, round(radius * self.units), self.indexes,
                                   self.settings, tie_box if kind == "tielo" else None)
                if not found:
                    break
                distance, x, y, orient = found
                self.rows.take(y, x, x + self.masters[master]["size"][0])
                taken.append((kind, master, index, x, y, orient))
            if len(taken) == len(cells):
                cluster = {"site": (cx, cy), "control": in_control, "cells": taken}
                self.add_coverage(cluster)
                self.clusters.append(cluster)
                return cluster
            for kind, master, index, x, y, orient in taken:
                self.rows.rows[y]["busy"].remove((x, x + self.masters[master]["size"][0]))
        return None

    def add_coverage(self, cluster):
        cluster["covers"] = {}
        for kind in self.kinds:
            distance = numpy.full(len(self.cells), numpy.inf)
            for cell_kind, master, index, x, y, orient in cluster["cells"]:
                if cell_kind == kind:
                    cx, cy = self.centre(master, x, y)
                    distance = numpy.minimum(distance, numpy.abs(self.cells[:, 0] - cx) + numpy.abs(self.cells[:, 1] - cy))
            cluster["covers"][kind] = distance <= self.limits
        cluster["reach"] = defaultdict(int)
        for cell_kind, master, index, x, y, orient in cluster["cells"]:
            cx, cy = self.centre(master, x, y)
            gap = numpy.min(numpy.abs(self.counters[:, 0] - cx) + numpy.abs(self.counters[:, 1] - cy))
            if gap <= self.args.sizing_reach * self.units:
                cluster["reach"][master] += 1

    def counts(self):
        return {kind: sum(cluster["covers"][kind] for cluster in self.clusters) for kind in self.kinds}

    def run(self):
        args = self.args
        sites = cluster_sites(self.layout, {"grid_pitch": round(args.grid_pitch * self.units), "dense_pitch": self.tile},
                              self.control, self.axi)
        dropped = []
        for cx, cy, in_control in sites:
            if not self.place_cluster(cx, cy, in_control, args.radius):
                dropped.append((cx, cy))

        # COVERAGE GAPS
        # A cell that no cluster reaches gets a cluster of its own, centred on it
        while True:
            counts = self.counts()
            uncovered = numpy.zeros(len(self.cells), dtype=bool)
            for kind in self.kinds:
                uncovered |= counts[kind] == 0
            if not uncovered.any():
                break
            first = int(numpy.flatnonzero(uncovered)[0])
            cx, cy = (int(v) for v in self.cells[first])
            in_control = self.tile_of(cx, cy) in self.control
            if not self.place_cluster(cx, cy, in_control, args.radius + [8.0, 10.0]):
                raise PlanError(f"no room for a cluster near the cell at ({cx / self.units:.2f}, {cy / self.units:.2f})")
            self.clusters[-1]["added"] = True

        pruned = self.prune()
        return dropped, pruned

    # PRUNING
    # Clusters that no cell needs for its coverage are dropped, those outside u_control
    # first, as long as the sizing case keeps its reach.
    def prune(self):
        counts = self.counts()
        totals = defaultdict(int)
        for cluster in self.clusters:
            for master, count in cluster["reach"].items():
                totals[master] += count
        needed = dict(self.args.sizing_need)
        order = sorted(self.clusters, key=lambda cluster: (cluster["control"],
                                                           sum(int(cluster["covers"][k].sum()) for k in self.kinds)))
        pruned = []
        for cluster in order:
            if any((counts[kind][cluster["covers"][kind]] < 2).any() for kind in self.kinds):
                continue
            if any(totals[master] - cluster["reach"].get(master, 0) < need for master, need in needed.items()):
                continue
            for kind in self.kinds:
                counts[kind] -= cluster["covers"][kind]
            for master, count in cluster["reach"].items():
                totals[master] -= count
            for kind, master, index, x, y, orient in cluster["cells"]:
                self.rows.rows[y]["busy"].remove((x, x + self.masters[master]["size"][0]))
            pruned.append(cluster["site"])
            cluster["pruned"] = True
        self.clusters = [cluster for cluster in self.clusters if not cluster.get("pruned")]
        self.totals = totals
        return pruned

    def placements(self):
        result = []
        for number, cluster in enumerate(self.clusters):
            name = f"c{number}"
            for kind, master, index, x, y, orient in cluster["cells"]:
                instance = f"spare_{name}_tielo" if kind == "tielo" else f"spare_{name}_{kind}_{index}"
                result.append((name, instance, master, x, y, orient, f"spare_{name}_tie", cluster["control"]))
        return result


def write_plan(path, layout, placements):
    units = layout.units
    lines = ["# cluster\tinstance\tmaster\tx\ty\torient\ttie_net"]
    for name, instance, master, x, y, orient, tie, in_control in placements:
        lines.append(f"{name}\t{instance}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t{orient}\t{tie}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Places spare clusters in the fill space of a routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef-dir", action="append", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--guard-net", action="append", default=[], metavar="NET",
                        help="a signal net whose wires count a track wider, as clock wires do")
    parser.add_argument("--guard-list", action="append", default=[], metavar="FILE",
                        help="a file of such nets, one a line, # for a comment")
    parser.add_argument("--grid-pitch", type=float, default=20.0)
    parser.add_argument("--dense-pitch", type=float, default=10.0)
    parser.add_argument("--radius", type=float, nargs="+", default=[3.0, 4.5, 6.0])
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--dense-reach", type=float, default=15.0)
    parser.add_argument("--counters", nargs="+", default=["u_control.framing_errors", "u_control.config_errors"])
    parser.add_argument("--sizing-reach", type=float, default=30.0)
    parser.add_argument("--sizing-need", nargs=2, action="append", metavar=("MASTER", "COUNT"))
    parser.add_argument("--m2-reach", type=float, default=0.054)
    parser.add_argument("--m3-span", type=float, default=0.054)
    args = parser.parse_args()
    args.counters = tuple(args.counters)
    for path in args.guard_list:
        args.guard_net += [line.strip() for line in Path(path).read_text().splitlines()
                           if line.strip() and not line.strip().startswith("#")]
    args.sizing_need = [(master, int(count)) for master, count in args.sizing_need or []]
    try:
        planner = Planner(args)
        dropped, pruned = planner.run()
    except PlanError as error:
        sys.exit(f"FAIL: {error}")
    layout, masters, units = planner.layout, planner.masters, planner.units
    placements = planner.placements()
    write_plan(args.out, layout, placements)
    area = sum(masters[p[2]]["size"][0] * masters[p[2]]["size"][1] for p in placements) / units ** 2
    worst = {}
    counts = planner.counts()
    lines = [f"clusters: {len(planner.clusters)} ({sum(c['control'] for c in planner.clusters)} in u_control tiles, "
             f"{sum(bool(c.get('added')) for c in planner.clusters)} added for coverage)",
             f"cells: {len(placements)}, area {area:.2f} um2",
             f"u_control tiles: {len(planner.control)}, u_axi tiles: {len(planner.axi)}",
             "cells without a spare of each type in reach: " + str(sum(int((counts[k] == 0).sum()) for k in planner.kinds)),
             "sizing case reach: " + ", ".join(f"{m} {planner.totals[m]}" for m, n in args.sizing_need),
             f"grid sites without room: {len(dropped)}", f"clusters dropped as not needed: {len(pruned)}"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
