#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

# FLOORPLAN TARGETS
UTILIZATION = (0.44, 0.48)             # (cells + macros) / core
RATIO = (1.25, 1.35)                   # core width / height
LEAST_HALO = 2.0                       # um
CHAINS = 16
CHAIN_BALANCE = 4                      # flops between the longest and the shortest chain
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")   # transparent while its clock is low
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
PIN_SIDES = [                          # port pattern, edge
    (r"sample_in_", "west"),
    (r"task_out_", "east"),
    (r"s_axi_", "north"),
    (r"(clk|axi_clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "north"),
]
MACRO_PINS_FACE = [                    # instance pattern, side its pins must face
    (r"u_sample_buffer", "east"),
    (r"u_weight_0", "east"),
    (r"u_weight_1", "west"),
    (r"u_weight_2", "east"),
    (r"u_weight_3", "west"),
    (r"u_output_buffer", "west"),
]
CHANNEL = 8.0                          # um free in front of a macro's pins
TAP_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_(R|L|SL)$")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lefs(folder):
    masters = {}
    for path in sorted(Path(folder).glob("*.lef")):
        name = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "x": []}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = m.groups()
        rows.append((int(x) / units, int(y) / units, int(nx) * int(sx) / units, int(ny)))
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        special = "+ SPECIAL" in statement
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pins[words[1]] = {
            "direction": direction.group(1) if direction else None,
            "layers": layers,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "net": net.group(1) if net else None,
            "special": special,
        }
    nets = {}
    wire_layers = defaultdict(set)
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD) (M\d+)", statement):
            wire_layers[layer].add(name)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "units": units}


def read_setup(paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            m = re.match(r"\s*set (\w+)\s+(\S+)", line)
            if m:
                values[m.group(1)] = m.group(2)
    return values


def unescape(name):
    return name.replace("\\", "")


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def pins_face(master, orient):
    xs = [x for pin in master["pins"].values() if pin["direction"] in ("INPUT", "OUTPUT") for x in pin["x"]]
    west = sum(xs) / len(xs) < master["size"][0] / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", action="append",
                        help="the design's setup.tcl, given again for each settings file that it reads, base first")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization of the outline")
    parser.add_argument("--density", help="write the placed density by region to this file")
    parser.add_argument("--scan-only", action="store_true", help="hold the scan chains alone")
    args = parser.parse_args()

    failures = Failures()
    masters = read_lefs(args.lef_dir)
    layout = read_def(args.def_file)
    if args.scan_only:
        check_chains(layout, masters, failures)
        report(failures, "scan targets met")
        return
    if not args.setup:
        parser.error("--setup is needed for the floorplan targets")
    setup = read_setup(args.setup)
    components = layout["components"]
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    margin = float(setup["core_margin"])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        sys.exit(f"FAIL: no LEF for {' '.join(unknown[:5])}")
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    cells = {name: c for name, c in components.items() if name not in macros}

    # OUTLINE
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    if args.netlist:
        from outline import netlist_masters
        sizes = {name: m["size"] for name, m in masters.items()}
        cell_area = sum(sizes[m][0] * sizes[m][1] for m in netlist_masters(args.netlist)
                        if m in sizes and masters[m]["class"] != "BLOCK")
    else:
        cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                        for c in cells.values() if not TAP_MASTERS.match(c["master"]))
    utilization = (cell_area + macro_area) / (core_width * core_height)
    ratio = core_width / core_height
    print(f"core {core_width:.2f} x {core_height:.2f} um, ratio {ratio:.3f}, utilization {utilization:.3f}")
    failures.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                   f"utilization {utilization:.3f} outside {UTILIZATION}")
    failures.check(RATIO[0] <= ratio <= RATIO[1], f"width/height {ratio:.3f} outside {RATIO}")
    failures.check(float(setup.get("macro_halo", 0)) >= LEAST_HALO, "macro halo in setup below 2 um")
    failures.check(setup.get("signal_layers", "").endswith("-M7"), "signal layers in setup do not end at M7")

    # MACROS
    failures.check(len(macros) == 7, f"{len(macros)} macros, expected 7")
    grid = 1.0 / layout["units"]
    macro_boxes = {}
    for name, macro in macros.items():
        rect = box(macro, masters)
        macro_boxes[name] = rect
        failures.check(macro["status"] in ("FIXED", "FIRM"), f"macro {name} is not fixed")
        failures.check(macro["orient"] in ("N", "FN"), f"macro {name} in orientation {macro['orient']}")
        failures.check(core[0] - 1e-6 <= rect[0] and rect[2] <= core[2] + 1e-6 and
                       core[1] - 1e-6 <= rect[1] and rect[3] <= core[3] + 1e-6, f"macro {name} outside the core")
        failures.check(abs(rect[1] - core[1]) < 1e-6, f"macro {name} not on the south core edge")
        failures.check(round(macro["y"] / 0.048, 6).is_integer(), f"macro {name} off the M4 track grid")
        failures.check(round(macro["x"] / grid, 6).is_integer(), f"macro {name} off the manufacturing grid")
        face = pins_face(masters[macro["master"]], macro["orient"])
        for pattern, side in MACRO_PINS_FACE:
            if re.search(pattern, name):
                failures.check(face == side, f"macro {name} pins face {face}, expected {side}")
        front = (rect[2], rect[1], rect[2] + CHANNEL, rect[3]) if face == "east" else \
                (rect[0] - CHANNEL, rect[1], rect[0], rect[3])
        failures.check(core[0] <= front[0] and front[2] <= core[2], f"macro {name} pins face the core edge")
        for other, other_macro in macros.items():
            if other != name:
                other_rect = box(other_macro, masters)
                failures.check(not overlap(rect, other_rect), f"macros {name} and {other} overlap")
                failures.check(not overlap(front, other_rect), f"macro {name} pins face macro {other} within {CHANNEL} um")

    # KEEP-OUTS
    under = 0
    for name, cell in cells.items():
        if cell["x"] is None:
            failures.check(False, f"cell {name} is not placed")
            continue
        rect = box(cell, masters)
        for macro, macro_rect in macro_boxes.items():
            if overlap(rect, grow(macro_rect, LEAST_HALO - 1e-3)):
                under += 1
                if under <= 5:
                    failures.check(False, f"cell {name} within {LEAST_HALO} um of macro {macro}")
    failures.check(under <= 5, f"{under} cells within the macro halos")
    for x, y, width, count in layout["rows"]:
        row = (x, y, x + width, y + 0.27 * count)
        for macro, macro_rect in macro_boxes.items():
            failures.check(not overlap(row, grow(macro_rect, LEAST_HALO - 1e-3)), f"a row at {x} {y} runs into macro {macro}")

    # PINS
    die_width = die_x1 - die_x0
    for name, pin in layout["pins"].items():
        if pin["special"]:
            failures.check(set(pin["layers"]) <= {"M9"}, f"supply pin {name} not on M9")
            continue
        if pin["x"] is None:
            failures.check(False, f"pin {name} is not placed")
            continue
        edge = min((pin["x"] - die_x0, "west"), (die_x1 - pin["x"], "east"),
                   (pin["y"] - die_y0, "south"), (die_y1 - pin["y"], "north"))[1]
        failures.check(edge != "south", f"pin {name} on the south edge")
        failures.check(set(pin["layers"]) <= SIGNAL_LAYERS, f"pin {name} on {pin['layers']}")
        for pattern, side in PIN_SIDES:
            if re.match(pattern, name):
                failures.check(edge == side, f"pin {name} on the {edge} edge, expected {side}")
                break
        else:
            failures.check(False, f"pin {name} belongs to no pin group")
        if name == "clk":
            failures.check(abs(pin["x"] - die_width / 2) <= 0.1 * die_width, "clk is not near the middle of the north edge")

    # ROUTING LAYERS
    for layer, nets in layout["wire_layers"].items():
        failures.check(layer in SIGNAL_LAYERS, f"{len(nets)} signal nets routed on {layer}")

    # SCAN CHAINS
    check_chains(layout, masters, failures)

    if args.density:
        write_density(args.density, layout, masters, cells, macro_boxes, core)

    report(failures, "floorplan and scan targets met")


def report(failures, passed):
    for item in failures.items[:40]:
        print(f"FAIL: {item}")
    if failures.items:
        print(f"FAIL: {len(failures.items)} target(s) missed")
        sys.exit(1)
    print(f"PASS: {passed}")


def check_chains(layout, masters, failures):
    components = layout["components"]
    pin_of = {}
    loads = defaultdict(list)
    driver = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            inst = unescape(inst)
            if inst == "PIN":
                pin_of[pin] = net
                continue
            if inst not in components:
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(unescape(inst), pin)] = net
    ports_driving = {pin: net for pin, net in pin_of.items()}

    def clock_root(inst):
        for _ in range(64):
            net = net_of.get((inst, "CLK")) or net_of.get((inst, "A"))
            if net is None:
                return None
            for port, port_net in ports_driving.items():
                if port_net == net and port in ("clk", "axi_clk"):
                    return port
            if net not in driver:
                return None
            inst = driver[net][0]
        return None

    flops = {name for name, c in components.items() if "SI" in masters[c["master"]]["pins"]}
    latches = {name for name, c in components.items() if re.match(r"(DHL|DLL)", c["master"])}

    # Repair puts buffers and inverter pairs between the flops of a chain, so the
    # walk follows nets through them
    def reachable_nets(net):
        seen = {net}
        frontier = [net]
        for _ in range(12):
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if pin == "A" and re.match(r"(BUF|HB|INV)", components[inst]["master"]):
                        output = net_of.get((inst, "Y"))
                        if output and output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
        return seen

    def scan_loads(net):
        return [inst for current in reachable_nets(net) for inst, pin in loads.get(current, [])
                if (pin == "SI" and inst in flops) or (pin == "D" and inst in latches)]

    lengths = []
    lockups = set()
    visited = set()
    for index in range(CHAINS):
        start = pin_of.get(f"scan_in[{index}]")
        end = pin_of.get(f"scan_out[{index}]")
        if not failures.check(start and end, f"scan port {index} not connected"):
            continue
        net = start
        chain = []
        while True:
            nexts = scan_loads(net)
            if len(nexts) != 1:
                break
            inst = nexts[0]
            if inst in visited:
                failures.check(False, f"chain {index} loops at {inst}")
                break
            visited.add(inst)
            chain.append(inst)
            net = net_of.get((inst, "QN" if inst in flops else "Q"))
            if net is None:
                break
        reached = net is not None and end in reachable_nets(net)
        failures.check(reached, f"chain {index} does not reach scan_out[{index}]")

        # CLOCK CROSSINGS
        # The clock may change once along a chain, through one lockup latch on the
        # launching flop's clock
        clocks = []
        launch = None
        between = []
        for inst in chain:
            if inst in latches:
                between.append(inst)
                continue
            clock = clock_root(inst)
            failures.check(clock is not None, f"chain {index}: flop {inst} has no clock from a port")
            if launch is None:
                clocks.append(clock)
            if launch is None or clock == launch[1]:
                failures.check(not between, f"chain {index} has a latch before {inst}, where the clock does not change")
            else:
                clocks.append(clock)
                crossing = f"chain {index} crosses from {launch[1]} to {clock} at {inst}"
                if not between:
                    failures.check(False, f"{crossing} without a lockup latch")
                elif failures.check(len(between) == 1, f"{crossing} through {len(between)} latches"):
                    latch = between[0]
                    lockups.add(latch)
                    failures.check(LOCKUP.match(components[latch]["master"]) is not None,
                                   f"{crossing}: lockup {latch} is a {components[latch]['master']}, "
                                   f"not a latch transparent while its clock is low")
                    failures.check(clock_root(latch) == launch[1],
                                   f"{crossing}: lockup {latch} is clocked by {clock_root(latch)}, "
                                   f"not by {launch[1]} of the launching flop {launch[0]}")
            launch = (inst, clock)
            between = []
        failures.check(not between, f"chain {index} ends on a latch")
        failures.check(len(clocks) <= 2, f"chain {index} changes clock {len(clocks) - 1} times")
        length = len([inst for inst in chain if inst in flops])
        lengths.append(length)
        print(f"chain {index:2d} {'>'.join(str(c) for c in clocks):12s} {length:6d} flops"
              f"{''.join(f'  lockup {latch}' for latch in chain if latch in lockups)}")

    plain = [name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"]) and name not in lockups]
    failures.check(not plain, f"{len(plain)} flops or latches without scan, such as {plain[:3]}")
    failures.check(len(lengths) == CHAINS, f"{len(lengths)} chains, expected {CHAINS}")

    # SPARE FLOPS
    # A spare flop off the chains is let through only while it is still unused, with every
    # input on a tie net and its output open. Once a fix takes it into use it must be chained.
    spares = []
    for name in sorted(flops - visited):
        if not SPARE.match(name):
            continue
        faults = spare_faults(name, layout, masters, net_of)
        if failures.check(not faults, f"spare flop {name} on no chain: {', '.join(faults)}"):
            spares.append(name)
    print(f"spare flops, on no chain by design: {len(spares)}")
    if spares:
        print(textwrap.fill(" ".join(spares), width=100, initial_indent="  ", subsequent_indent="  "))
    missed = len(flops - visited) - len(spares)
    failures.check(missed == 0, f"{missed} scan flops on no chain")
    if lengths:
        failures.check(max(lengths) - min(lengths) <= CHAIN_BALANCE,
                       f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {CHAIN_BALANCE} flops")


def spare_faults(name, layout, masters, net_of):
    components = layout["components"]

    def drivers(net):
        found = []
        for inst, pin in layout["nets"][net]:
            inst = unescape(inst)
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") != "OUTPUT":
                    found.append((f"port {pin}", None))
            elif inst in components:
                master = components[inst]["master"]
                if masters[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    found.append((f"{inst} {pin}", master))
        return found

    faults = []
    for pin, shape in sorted(masters[components[name]["master"]]["pins"].items()):
        net = net_of.get((name, pin))
        if shape["direction"] == "INPUT":
            if net is None:
                faults.append(f"{pin} unconnected")
                continue
            sources = drivers(net)
            if len(sources) != 1 or not TIE.match(sources[0][1] or ""):
                source = " and ".join(label for label, _ in sources) or "nothing"
                faults.append(f"{pin} not on a tie net (net {net}, driven by {source})")
        elif shape["direction"] == "OUTPUT" and net is not None:
            others = [f"{unescape(inst)} {other}" for inst, other in layout["nets"][net]
                      if (unescape(inst), other) != (name, pin)]
            if others:
                more = f" and {len(others) - 1} more" if len(others) > 1 else ""
                faults.append(f"{pin} not open (net {net} reaches {others[0]}{more})")
    return faults


def write_density(path, layout, masters, cells, macro_boxes, core):
    regions = region_boxes(macro_boxes, core)
    lines = ["region,x0,y0,x1,y1,free_um2,cell_um2,density"]
    for name, rect in regions.items():
        free = (rect[2] - rect[0]) * (rect[3] - rect[1])
        for macro_rect in macro_boxes.values():
            if overlap(rect, macro_rect):
                free -= ((min(rect[2], macro_rect[2]) - max(rect[0], macro_rect[0])) *
                         (min(rect[3], macro_rect[3]) - max(rect[1], macro_rect[1])))
        area = 0.0
        for cell in cells.values():
            if cell["x"] is None:
                continue
            cx = cell["x"] + masters[cell["master"]]["size"][0] / 2
            cy = cell["y"] + masters[cell["master"]]["size"][1] / 2
            if rect[0] <= cx < rect[2] and rect[1] <= cy < rect[3]:
                area += masters[cell["master"]]["size"][0] * masters[cell["master"]]["size"][1]
        lines.append(f"{name},{rect[0]:.1f},{rect[1]:.1f},{rect[2]:.1f},{rect[3]:.1f},{free:.0f},{area:.0f},"
                     f"{area / free if free > 0 else 0:.3f}")
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def region_boxes(macro_boxes, core):
    def find(pattern):
        return next(rect for name, rect in macro_boxes.items() if re.search(pattern, name))
    weights = [find(f"u_weight_{n}") for n in range(4)]
    gate = find("u_gate_mem")
    band_top = max(rect[3] for rect in weights)
    return {
        "north_band": (core[0], band_top, core[2], core[3]),
        "west_strip": (core[0], core[1], weights[0][0], band_top),
        "pair0_channel": (weights[0][2], core[1], weights[1][0], band_top),
        "gate_west": (weights[1][2], core[1], gate[0], band_top),
        "gate_pocket": (gate[0], gate[3], gate[2], band_top),
        "middle_column": (gate[0], core[1], gate[2], core[3]),
        "gate_east": (gate[2], core[1], weights[2][0], band_top),
        "pair1_channel": (weights[2][2], core[1], weights[3][0], band_top),
        "east_strip": (weights[3][2], core[1], core[2], band_top),
    }


if __name__ == "__main__":
    main()
