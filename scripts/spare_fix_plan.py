#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
NETLIST = "build/eco/flow/eco_final.v"
DEF = "build/spare/flow/spare_final.def"
OUTPUT = "runs/spare_fix_plan.rst"

HIERARCHY = "u_control"
COUNTERS = (("FRAMING_ERRORS", "framing_errors"), ("CONFIG_ERRORS", "config_errors"))
WIDTH = 32
GROUPS = WIDTH // 4
LANES = 1024
ROUNDS = 16
SEED = 20250101

SPARE_MASTERS = {
    "inv": "INVx1", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2",
    "or2": "OR2x2", "aoi22": "AOI22x1", "oai22": "OAI22x1", "ao21": "AO21x1", "xor2": "XOR2x1",
    "and4": "AND4x1", "or4": "OR4x1", "sdfh": "SDFHx1",
}
SPARE_NAME = re.compile(r"spare_(\w+?)_(" + "|".join(SPARE_MASTERS) + r")_(\d+)$")
TIE_NAME = re.compile(r"spare_(\w+?)_tielo$")

# gates the fix uses: input pins and function on lane words
GATES = {
    "inv": (("A",), lambda a: ~a),
    "nand2": (("A", "B"), lambda a, b: ~(a & b)),
    "nor2": (("A", "B"), lambda a, b: ~(a | b)),
    "and2": (("A", "B"), lambda a, b: a & b),
    "or2": (("A", "B"), lambda a, b: a | b),
    "and4": (("A", "B", "C", "D"), lambda a, b, c, d: a & b & c & d),
    "or4": (("A", "B", "C", "D"), lambda a, b, c, d: a | b | c | d),
    "hold": (("D", "H"), lambda d, h: d | h),
}
GATE_OUTPUT = "Y"

# A hold gate ORs the hold signal into one bit's D: inputs 0 (the old D) and 1 (hold) on the
# pins of each spare type that can take it. An AO21x1 takes hold on both inputs of its AND,
# and an OR4x1 leaves its other two inputs tied low. An XOR2x1 serves too, because while
# hold is high the old D of every bit is 0 (the increment wraps from all ones), so that
# D xor hold is D or hold; the plan's simulation runs each gate's own function.
HOLD_PINS = {"or2": (("A", 0), ("B", 1)), "ao21": (("A1", 1), ("A2", 1), ("B", 0)),
             "xor2": (("A", 0), ("B", 1)), "or4": (("A", 0), ("B", 1))}
HOLD_FUNCTIONS = {"or2": lambda d, h: d | h, "ao21": lambda d, h: d | h, "xor2": lambda d, h: d ^ h,
                  "or4": lambda d, h: d | h}


class PlanError(Exception):
    pass


def base_master(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.compiled = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


LIBERTY_ITEM = re.compile(
    r"\b(cell|pin|bus|ff|latch|statetable|direction|function)\s*"
    r"(?:\(\s*\"?([^\")]*?)\"?\s*\)|:\s*\"?([^\";]*?)\"?\s*;)")


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return re.sub(r"(?<![\w'])1(?![\w'])", "(-1)", text)


def read_liberty(directory):
    paths = sorted(pathlib.Path(directory).glob("*RVT_TT*.lib*"))
    if not paths:
        raise PlanError(f"no RVT TT Liberty files in {directory}")
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            kind, group, value = match.groups()
            if kind == "cell":
                cell = Cell(group)
                cells.setdefault(base_master(group), cell)
                pin = None
            elif cell is None:
                continue
            elif kind in ("pin", "bus"):
                pin = group
            elif kind in ("ff", "latch", "statetable"):
                cell.sequential = True
            elif kind == "direction" and pin is not None:
                cell.directions.setdefault(pin, value)
            elif kind == "function" and pin is not None:
                cell.functions.setdefault(pin, value)
    for cell in cells.values():
        if cell.sequential:
            continue
        for pin, function in cell.functions.items():
            if cell.directions.get(pin) == "output":
                cell.compiled[pin] = compile(python_expression(function), f"{cell.name}/{pin}", "eval")
    return cells


def check_gate_functions(cells):
    for kind, pin_map in HOLD_PINS.items():
        cell = cells.get(SPARE_MASTERS[kind])
        if cell is None or GATE_OUTPUT not in cell.compiled:
            raise PlanError(f"Liberty has no {SPARE_MASTERS[kind]} with output {GATE_OUTPUT}")
        for row in range(4):
            inputs = (-(row & 1), -((row >> 1) & 1))
            values = {pin: 0 for pin in cell.inputs()}
            values.update({pin: inputs[index] for pin, index in pin_map})
            if eval(cell.compiled[GATE_OUTPUT], {}, {"v": values}) & 1 != HOLD_FUNCTIONS[kind](*inputs) & 1:
                raise PlanError(f"Liberty function of {cell.name} with its unused inputs low is not the "
                                "function that its hold gate assumes")
    for kind, (pins, function) in GATES.items():
        if kind == "hold":
            continue
        cell = cells.get(SPARE_MASTERS[kind])
        if cell is None or GATE_OUTPUT not in cell.compiled or sorted(cell.inputs()) != sorted(pins):
            raise PlanError(f"Liberty has no {SPARE_MASTERS[kind]} with pins {', '.join(pins)} and {GATE_OUTPUT}")
        for row in range(1 << len(pins)):
            values = {pin: -((row >> index) & 1) for index, pin in enumerate(pins)}
            expected = function(*(values[pin] for pin in pins)) & 1
            if eval(cell.compiled[GATE_OUTPUT], {}, {"v": values}) & 1 != expected:
                raise PlanError(f"Liberty function of {cell.name} is not the {kind} the plan assumes")


# NETLIST
class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins          # pin -> net, or list of nets on a bus pin
        self.cell = None


class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}           # bit -> direction
        self.drivers = {}         # net -> (instance name, pin) or ("", port)
        self.loads = {}           # net -> [(instance name, pin)], ("", port) for an output


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)?\s*\)")
DECLARATION = re.compile(r"\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
HEAD = re.compile(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_verilog(path, cells):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    aliases = {}
    for statement in text.split(";"):
        word = statement.split(None, 1)[0] if statement.strip() else ""
        if word in ("module", "endmodule", "wire", ""):
            continue
        if word in ("input", "output", "inout"):
            match = DECLARATION.match(statement)
            names = [net_name(name) for name in match.group(4).split(",") if name.strip()]
            for name in names:
                if match.group(2) is None:
                    netlist.ports[name] = word
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = word
            continue
        if word == "assign":
            left, _, right = statement.split(None, 1)[1].partition("=")
            aliases[net_name(left)] = net_name(right)
            continue
        match = HEAD.match(statement)
        if not match:
            raise PlanError(f"{path}: cannot parse the statement '{' '.join(statement.split())[:80]}'")
        master, name, body = match.groups()
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            if not expression:
                continue
            if expression.startswith("{"):
                pins[pin] = [net_name(bit) for bit in expression[1:-1].split(",")]
            else:
                pins[pin] = net_name(expression)
        netlist.instances[net_name(name)] = Instance(net_name(name), master, pins)

    def resolve(net):
        for _ in range(64):
            if net not in aliases:
                break
            net = aliases[net]
        return net

    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[resolve(port)] = ("", port)
        else:
            netlist.loads.setdefault(resolve(port), []).append(("", port))
    for instance in netlist.instances.values():
        instance.cell = cells.get(base_master(instance.master))
        for pin, nets in instance.pins.items():
            for net in ([nets] if isinstance(nets, str) else nets):
                net = resolve(net)
                direction = instance.cell.directions.get(pin) if instance.cell else None
                if direction == "output":
                    if net in netlist.drivers:
                        raise PlanError(f"{path}: net {net} has two drivers")
                    netlist.drivers[net] = (instance.name, pin)
                else:
                    netlist.loads.setdefault(net, []).append((instance.name, pin))
        instance.pins = {pin: (resolve(nets) if isinstance(nets, str) else [resolve(net) for net in nets])
                         for pin, nets in instance.pins.items()}
    return netlist


def is_gate(netlist, net):
    driver = netlist.drivers.get(net)
    if driver is None or not driver[0]:
        return False
    cell = netlist.instances[driver[0]].cell
    return cell is not None and not cell.sequential and bool(cell.compiled)


# DEF
class Layout:
    def __init__(self):
        self.units = None
        self.components = {}      # name -> (master, (x, y) in um or None)
        self.nets = {}            # net -> set of (component, pin)


def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path, wanted_nets):
    """Components, and the connections of the wanted nets and of every net on a spare cell."""
    layout = Layout()
    section = None
    entry = []
    net = None
    connections = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
            elif section == "components":
                entry.append(stripped)
                if stripped.endswith(";"):
                    words = " ".join(entry).split()
                    entry = []
                    if words[0] != "-":
                        continue
                    place = None
                    for index, word in enumerate(words[:-4]):
                        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                            place = (int(words[index + 2]), int(words[index + 3]))
                    layout.components[def_name(words[1])] = (words[2], place)
            else:
                if stripped.startswith("- "):
                    net = def_name(stripped.split()[1])
                    connections = []
                    stripped = stripped[2:].lstrip()[len(stripped.split()[1]):]
                if connections is None:
                    continue
                head = re.split(r"[+;]", stripped, maxsplit=1)
                connections.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
                if len(head) > 1:
                    if net in wanted_nets or any(component.startswith("spare_") for component, _ in connections):
                        layout.nets[net] = {(def_name(component), pin) for component, pin in connections}
                    connections = None
    if layout.units is None:
        raise PlanError(f"{path}: no UNITS DISTANCE MICRONS")
    if not layout.components:
        raise PlanError(f"{path}: no COMPONENTS")
    for name, (master, place) in list(layout.components.items()):
        if place is not None:
            layout.components[name] = (master, (place[0] / layout.units, place[1] / layout.units))
    return layout


# LANE SIMULATION
MASK = (1 << LANES) - 1
FULL = (1 << WIDTH) - 1


class Simulator:
    def __init__(self, netlist, targets):
        self.netlist = netlist
        self.order = []
        self.leaves = set()
        self.nets = set()
        for net in targets:
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    self.order.append(netlist.drivers[current][0])
                    continue
                if current in self.nets:
                    continue
                self.nets.add(current)
                if not is_gate(netlist, current):
                    self.leaves.add(current)
                    continue
                stack.append((current, True))
                instance = netlist.instances[netlist.drivers[current][0]]
                for pin in instance.cell.inputs():
                    if pin not in instance.pins:
                        raise PlanError(f"input {pin} of {instance.name} is not connected")
                    stack.append((instance.pins[pin], False))
        self.order = list(dict.fromkeys(self.order))

    def run(self, values, net_force=None, pin_force=None):
        net_force = net_force or {}
        pin_force = pin_force or {}
        values.update(net_force)
        for name in self.order:
            instance = self.netlist.instances[name]
            inputs = {}
            for pin in instance.cell.inputs():
                key = (name, pin)
                inputs[pin] = pin_force[key] if key in pin_force else values[instance.pins[pin]]
            for pin, code in instance.cell.compiled.items():
                net = instance.pins.get(pin)
                if net is not None and net not in net_force:
                    values[net] = eval(code, {}, {"v": inputs}) & MASK
        return values


def constant(net):
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return MASK
    return None


def lanes_of(numbers, predicate):
    return int("".join("1" if predicate(number) else "0" for number in reversed(numbers)), 2)


def count_value(rng, lane):
    kind = lane % 6
    if kind == 0:
        return FULL
    if kind == 1:
        return (1 << rng.randrange(WIDTH + 1)) - 1
    if kind == 2:
        return FULL ^ (1 << rng.randrange(WIDTH))
    if kind == 3:
        return rng.getrandbits(WIDTH) | rng.getrandbits(WIDTH) | rng.getrandbits(WIDTH)
    return rng.getrandbits(WIDTH)


class Patterns:
    """Leaf words of five densities, and counter values at, near and far from all ones."""

    def __init__(self, leaves, counters):
        rng = random.Random(SEED)
        self.rounds = []
        for index in range(ROUNDS):
            values = {}
            for leaf in sorted(leaves):
                fixed = constant(leaf)
                words = [rng.getrandbits(LANES) for _ in range(3)]
                values[leaf] = fixed if fixed is not None else (
                    words[0], words[0] & words[1], words[0] | words[1], words[0] & words[1] & words[2],
                    words[0] | words[1] | words[2])[index % 5]
            counts = {}
            for counter in counters:
                numbers = [count_value(rng, lane) for lane in range(LANES)]
                counts[counter.register] = numbers
                for bit, net in enumerate(counter.qn):
                    values[net] = lanes_of(numbers, lambda number, bit=bit: not (number >> bit) & 1)
            self.rounds.append((values, counts))

    @property
    def count(self):
        return ROUNDS * LANES


# COUNTERS
class Counter:
    def __init__(self, label, register):
        self.label = label
        self.register = register
        self.flops = []
        self.qn = []
        self.d = []
        self.true_bits = []       # per bit: (net, driver instance) or None
        self.cone = None
        self.bit_cones = []
        self.private = set()
        self.depth = {}
        self.reset = None         # (net, value at which every D is 0)
        self.cut = []
        self.alternatives = []
        self.hold_at_d = False    # held by a gate at each D pin instead of a cut in the enable
        self.enable_cut = None    # the single enable cut, kept whole when held at the D pins
        self.low_detect = None    # (net, high while bits 15:0 are not all ones) from the netlist
        self.hold_bits = list(range(WIDTH))  # bits held at their D pins, the rest by the cuts


class Cut:
    def __init__(self, net, inactive, moved, driver_cut, driver, loads):
        self.net = net
        self.inactive = inactive  # value that holds the counter
        self.moved = moved        # load pins that take the gated enable
        self.driver_cut = driver_cut
        self.driver = driver
        self.loads = loads
        self.bits = set(range(WIDTH))
        self.high = False         # gated by the detect of bits 31:16 alone
        self.carry = False        # its driver's side also stands for the enable and bits 15:0 all ones

    @property
    def changes(self):
        return 1 if self.driver_cut else len(self.moved)

    def gated_pins(self):
        return [pin for pin in (self.loads if self.driver_cut else self.moved) if pin[0]]


def find_flops(netlist, counter):
    pattern = re.compile(re.escape(f"{HIERARCHY}.{counter.register}") + r"\[(\d+)\](\$\S*)?$")
    found = {}
    for name, instance in netlist.instances.items():
        match = pattern.match(name)
        if match:
            found.setdefault(int(match.group(1)), []).append(instance)
    single = [bit for bit in range(WIDTH) if len(found.get(bit, [])) == 1]
    if len(single) != WIDTH or len(found) != WIDTH:
        problems = []
        missing = [str(bit) for bit in range(WIDTH) if bit not in found]
        doubled = [str(bit) for bit, flops in sorted(found.items()) if len(flops) > 1]
        beyond = [str(bit) for bit in sorted(found) if bit >= WIDTH]
        if missing:
            problems.append("no flop for bit " + ", ".join(missing))
        if doubled:
            problems.append("two flops for bit " + ", ".join(doubled))
        if beyond:
            problems.append("flops for bit " + ", ".join(beyond))
        raise PlanError(f"found {len(single)} of the {WIDTH} flops {HIERARCHY}.{counter.register}[*] "
                        f"({'; '.join(problems)})")
    for bit in range(WIDTH):
        flop = found[bit][0]
        if flop.cell is None or not flop.cell.sequential or "D" not in flop.pins or "QN" not in flop.pins:
            raise PlanError(f"{flop.name} ({flop.master}) is not a flop with D and QN")
        counter.flops.append(flop.name)
        counter.qn.append(flop.pins["QN"])
        counter.d.append(flop.pins["D"])


def find_true_bits(netlist, counter):
    """An inverting gate whose every input is on the QN net gives the true bit."""
    for net in counter.qn:
        found = []
        for name, _ in netlist.loads.get(net, []):
            instance = netlist.instances.get(name)
            if instance is None or instance.cell is None or len(instance.cell.compiled) != 1:
                continue
            inputs = instance.cell.inputs()
            if not inputs or any(instance.pins.get(pin) != net for pin in inputs):
                continue
            output, code = next(iter(instance.cell.compiled.items()))
            high = eval(code, {}, {"v": {pin: -1 for pin in inputs}}) & 1
            low = eval(code, {}, {"v": {pin: 0 for pin in inputs}}) & 1
            if (high, low) == (0, 1) and output in instance.pins:
                found.append((instance.pins[output], name))
        counter.true_bits.append(sorted(found)[0] if found else None)


def analyse_cone(netlist, counter):
    counter.cone = Simulator(netlist, counter.d)
    counter.bit_cones = [Simulator(netlist, [net]).nets for net in counter.d]
    flops = set(counter.flops)

    # private gates feed this counter's D pins, and dead logic, and nothing else
    for name in reversed(counter.cone.order):
        instance = netlist.instances[name]
        private = True
        for pin in instance.cell.compiled:
            for load, load_pin in netlist.loads.get(instance.pins.get(pin), []):
                if not ((load in flops and load_pin == "D") or load in counter.private or dead(netlist, load)):
                    private = False
        if private:
            counter.private.add(name)

    # gate levels above the D pins
    frontier = list(counter.d)
    for net in frontier:
        counter.depth[net] = 0
    while frontier:
        following = []
        for net in frontier:
            if not is_gate(netlist, net):
                continue
            instance = netlist.instances[netlist.drivers[net][0]]
            for pin in instance.cell.inputs():
                source = instance.pins[pin]
                if source not in counter.depth:
                    counter.depth[source] = counter.depth[net] + 1
                    following.append(source)
        frontier = following


def dead(netlist, name, seen=None):
    instance = netlist.instances.get(name)
    if instance is None or instance.cell is None or instance.cell.sequential or not instance.cell.compiled:
        return False
    seen = set() if seen is None else seen
    if name in seen:
        return False
    seen.add(name)
    for pin in instance.cell.compiled:
        for load, _ in netlist.loads.get(instance.pins.get(pin), []):
            if not dead(netlist, load, seen):
                return False
    return True


def shared_nets(counter):
    return set.intersection(*counter.bit_cones) - set(counter.qn)


def find_reset(counter, patterns):
    """The leaf, or else the shared net, at one value of which every D is 0."""
    shared = shared_nets(counter)
    candidates = sorted(shared & counter.cone.leaves) + sorted(shared - counter.cone.leaves)
    surviving = {(net, value) for net in candidates for value in (0, 1)}
    for values, _ in patterns.rounds:
        result = counter.cone.run(dict(values))
        any_one = 0
        for net in counter.d:
            any_one |= result[net]
        for net, value in list(surviving):
            lanes = result[net] if value else ~result[net] & MASK
            if lanes == 0 or any_one & lanes:
                surviving.discard((net, value))
    for net in candidates:
        for value in (0, 1):
            if (net, value) in surviving:
                counter.reset = (net, value)
                return
    raise PlanError(f"{counter.label}: no synchronous reset found in the logic of its D pins, so the "
                    "hold condition and the cut point cannot be determined")


def reset_force(counter, active):
    net, value = counter.reset
    return {net: MASK if (value if active else 1 - value) else 0}


def control(counter, patterns, cuts):
    """Bits that the cuts hold when inactive, with the reset still clearing them, and that count when active.

    Random inputs may never enable a counter whose enable is a product of many terms, and then
    any net would seem to hold it, so a net must also be seen to make every such bit count.
    """
    held = set(range(WIDTH))
    counting = set()
    inactive = cut_force(cuts, active=False)
    active = cut_force(cuts, active=True)
    for values, _ in patterns.rounds:
        for reset in (False, True):
            force = dict(inactive[0])
            force.update(reset_force(counter, reset))
            result = counter.cone.run(dict(values), force, inactive[1])
            for bit in list(held):
                expected = 0 if reset else ~values[counter.qn[bit]] & MASK
                if result[counter.d[bit]] != expected:
                    held.discard(bit)
        if not held:
            break
        force = dict(active[0])
        force.update(reset_force(counter, False))
        result = counter.cone.run(dict(values), force, active[1])
        for bit in held - counting:
            if result[counter.d[bit]] != ~values[counter.qn[bit]] & MASK:
                counting.add(bit)
    return held & counting


def cut_for(netlist, counter, net, inactive):
    flops = set(counter.flops)
    loads = netlist.loads.get(net, [])
    moved = [(name, pin) for name, pin in loads if name in counter.private or (name in flops and pin == "D")]
    if not moved:
        return None
    driver = netlist.drivers.get(net)
    driver_cut = len(moved) == len(loads) and driver is not None and bool(driver[0])
    return Cut(net, inactive, moved, driver_cut, driver, loads)


def cut_force(cuts, active):
    net_force, pin_force = {}, {}
    for cut in cuts:
        value = MASK if cut.inactive != active else 0
        if cut.driver_cut:
            net_force[cut.net] = value
        else:
            pin_force.update({pin: value for pin in cut.moved})
    return net_force, pin_force


def find_cut(netlist, counter, patterns):
    valid = []
    for net in sorted(shared_nets(counter) - {counter.reset[0]}):
        for inactive in (0, 1):
            cut = cut_for(netlist, counter, net, inactive)
            if cut and len(control(counter, patterns, [cut])) == WIDTH:
                valid.append(cut)
    if valid:
        valid.sort(key=lambda cut: (cut.changes, counter.depth.get(cut.net, WIDTH), cut.inactive, cut.net))
        counter.cut = [valid[0]]
        counter.alternatives = valid[1:]
        return
    counter.cut = cover_cut(netlist, counter, patterns)


def given_low_detect(netlist, counter, patterns, net):
    """A net of the counter's own logic whose value tells whether bits 15:0 are all ones, from
    their QN nets alone, checked on every pattern; it stands for the low half's detect tree."""
    if net not in netlist.drivers or not is_gate(netlist, net):
        raise PlanError(f"{counter.label}: {net} is not a net driven by a gate")
    cone = Simulator(netlist, [net])
    low_qn = set(counter.qn[:WIDTH // 2])
    if not cone.leaves <= low_qn:
        raise PlanError(f"{counter.label}: {net} depends on more than the QN nets of bits 15:0")
    polarity = set()
    for values, counts in patterns.rounds:
        result = cone.run({leaf: values[leaf] for leaf in cone.leaves})[net]
        low_full = lanes_of(counts[counter.register], lambda number: number & 0xFFFF == 0xFFFF)
        if not low_full or low_full == MASK:
            continue
        if result == ~low_full & MASK:
            polarity.add(True)
        elif result == low_full:
            polarity.add(False)
        else:
            raise PlanError(f"{counter.label}: {net} is not the all-ones detect of bits 15:0")
    if len(polarity) != 1:
        raise PlanError(f"{counter.label}: the patterns do not decide what {net} detects")
    counter.low_detect = (net, polarity.pop())


def given_cut(netlist, counter, patterns, nets, partial=False):
    """Cuts at the given nets, each at its driver and at the level that holds its bits; together
    they must hold every bit, or with partial the bits that they hold are taken off the D pin
    holds. A net nearer the D pins than the enable carries a later arrival, so "not full" may
    reach it without lengthening the counter's own paths."""
    if not nets:
        raise PlanError(f"{counter.label}: --cut names no net")
    cuts = []
    for item in nets:
        net, _, source = item.partition("@")
        if source not in ("", "high", "carry"):
            raise PlanError(f"{counter.label}: {item}: a cut takes \"hold\" or, with @high or @carry, the "
                            "detect of bits 31:16 only")
        if source and not partial:
            raise PlanError(f"{counter.label}: {item}: @{source} needs a counter held at its D pins")
        if net not in counter.cone.nets:
            raise PlanError(f"{counter.label}: {net} is not a net of the logic of its D pins")
        best = None
        for inactive in (0, 1):
            cut = cut_for(netlist, counter, net, inactive)
            if cut is None:
                continue
            if not cut.driver_cut:
                raise PlanError(f"{counter.label}: {net} has loads outside the counter's own logic, so it "
                                "cannot be cut at its driver")
            cut.bits = control(counter, patterns, [cut])
            if cut.bits and (best is None or len(cut.bits) > len(best.bits)):
                best = cut
        if best is None:
            raise PlanError(f"{counter.label}: forcing {net} high or low holds no bit")
        best.high = bool(source)
        best.carry = source == "carry"
        cuts.append(best)
    if sum(cut.carry for cut in cuts) > 1:
        raise PlanError(f"{counter.label}: only one cut can stand for the low half's detect (@carry)")
    held = control(counter, patterns, cuts)
    if partial:
        for cut in cuts:
            upstream = Simulator(netlist, [cut.net]).nets - {cut.net}
            for other in cuts:
                if other.net in upstream:
                    raise PlanError(f"{counter.label}: the cut at {other.net} lies on a path into the cut at "
                                    f"{cut.net}")
        if held != set().union(*(cut.bits for cut in cuts)):
            raise PlanError(f"{counter.label}: the cuts at {', '.join(nets)} together hold bit "
                            f"{bit_ranges(held)}, not the bits that each holds alone")
        counter.cut = cuts
        counter.hold_bits = sorted(set(range(WIDTH)) - held)
        return
    if len(held) != WIDTH:
        missing = sorted(set(range(WIDTH)) - held)
        raise PlanError(f"{counter.label}: the cuts at {', '.join(nets)} do not hold bit "
                        f"{bit_ranges(missing)}")
    counter.cut = cuts
    counter.alternatives = []


def cover_cut(netlist, counter, patterns):
    """Enable nets, free of the counter's own bits, taken greedily until they hold every bit together."""
    qn = set(counter.qn)
    counting = {net for net in counter.cone.nets if qn & Simulator(netlist, [net]).leaves}
    candidates = sorted(counter.cone.nets - counting - qn - {counter.reset[0]})
    covering = []
    for net in candidates:
        for inactive in (0, 1):
            cut = cut_for(netlist, counter, net, inactive)
            if cut is None:
                continue
            cut.bits = control(counter, patterns, [cut])
            if cut.bits:
                covering.append((cut, cut.bits))
    chosen = []
    remaining = set(range(WIDTH))
    while remaining:
        best = max(covering, key=lambda item: (len(item[1] & remaining), -item[0].changes), default=None)
        if best is None or not best[1] & remaining:
            raise PlanError(f"{counter.label}: cannot determine the cut point; no net of the enable logic "
                            f"holds bit {', '.join(str(bit) for bit in sorted(remaining))} when forced")
        chosen.append(best[0])
        remaining -= best[1]
    if len(control(counter, patterns, chosen)) != WIDTH:
        raise PlanError(f"{counter.label}: cannot determine the cut point; the nets "
                        f"{', '.join(cut.net for cut in chosen)} do not hold the counter together")
    return chosen


# DETECT
class Source:
    def __init__(self, net, instance):
        self.net = net
        self.instance = instance


class DetectNet(Source):
    """A net of the netlist that already gives one half's all-ones detect."""
    def __init__(self, net, instance, open_, side):
        super().__init__(net, instance)
        self.open = open_          # high while the half is not all ones
        self.side = side
        self.role = f"bits {'15:0' if side == 'low' else '31:16'} ({net})"


class Gate:
    def __init__(self, counter, role, kind, inputs, output):
        self.counter = counter
        self.role = role
        self.kind = kind
        self.inputs = inputs      # Source or Gate
        self.output = output
        self.cut = None
        self.loads = []
        self.spare = None
        self.open = None          # output high while the counter is not full
        self.side = None
        self.cut_in_cone = False  # a hold gate whose bit's D logic takes a cut net
        for source in inputs:
            if isinstance(source, Gate):
                source.loads.append(self)


COMBINE = {(True, 0): "or2", (True, 1): "nor2", (False, 0): "nand2", (False, 1): "and2"}


def spare_kind(name):
    return SPARE_NAME.match(name).group(2)


def kinds_for(kind, gate=None):
    """Spare types that can take a gate of this kind. An XOR2 holds a bit only while the old D is
    0 at all ones, which a cut that stops the bit's carry without holding it undoes."""
    if kind != "hold":
        return [kind]
    if gate is not None and gate.cut_in_cone:
        return [name for name in HOLD_PINS if name != "xor2"]
    return list(HOLD_PINS)


def gate_pins(gate):
    """(spare pin, source) of each input pin that the gate uses."""
    if gate.kind == "hold":
        return [(pin, gate.inputs[index]) for pin, index in HOLD_PINS[spare_kind(gate.spare)]]
    return list(zip(GATES[gate.kind][0], gate.inputs))


def gate_master(gate):
    return SPARE_MASTERS[spare_kind(gate.spare)] if gate.spare else SPARE_MASTERS[gate.kind]


def new_net(counter, suffix):
    return f"{HIERARCHY}.{counter.register}_{suffix}"


def build_detect(counter, halves, netlist=None):
    """Gates of one counter; halves gives the first-level type of bits 15:0 and of bits 31:16."""
    if counter.hold_at_d:
        return build_hold(counter, netlist)
    if counter.low_detect:
        net, open_ = counter.low_detect
        gates, second = detect_levels(counter, (None, halves[1]))
        driver = netlist.drivers[net][0]
        second = [DetectNet(net, driver, open_, "low")] + second
    else:
        gates, second = detect_levels(counter, halves)
    return gates + enable_gates(counter, second)


def detect_levels(counter, halves):
    gates = []
    second = []
    for half, kind in enumerate(halves):
        if kind is None:
            continue
        level = []
        for group in range(half * 4, half * 4 + 4):
            bits = range(group * 4, group * 4 + 4)
            if kind == "or4":
                inputs = [Source(counter.qn[bit], counter.flops[bit]) for bit in bits]
                output = new_net(counter, f"not_full_{group}")
            else:
                inputs = [Source(*counter.true_bits[bit]) for bit in bits]
                output = new_net(counter, f"full_{group}")
            gate = Gate(counter, f"group {group}", kind, inputs, output)
            gates.append(gate)
            level.append(gate)
        side = ("low", "high")[half]
        name = "not_full" if kind == "or4" else "full"
        gate = Gate(counter, f"bits {half * 16 + 15}:{half * 16}", kind, level, new_net(counter, f"{name}_{side}"))
        gate.open = kind == "or4"
        gate.side = side
        gates.append(gate)
        second.append(gate)
    return gates, second


def enable_gates(counter, second):
    gates = []
    # the enable gate takes "not full" (AND2) on an active-high cut and "full" (OR2) on an active-low one
    needed = sorted({cut.inactive for cut in counter.cut})
    target = needed[0]
    low, high = second
    if low.open == high.open:
        combined = Gate(counter, "not full" if target == 0 else "full", COMBINE[(low.open, target)],
                        [low, high], new_net(counter, "not_full" if target == 0 else "full"))
    else:
        wrong = low if low.open != (target == 0) else high
        right = high if wrong is low else low
        inverter = Gate(counter, f"{wrong.role} inverted", "inv", [wrong],
                        new_net(counter, f"{'full' if wrong.open else 'not_full'}_{wrong.side}"))
        gates.append(inverter)
        combined = Gate(counter, "not full" if target == 0 else "full", "or2" if target == 0 else "and2",
                        [right, inverter], new_net(counter, "not_full" if target == 0 else "full"))
    gates.append(combined)
    signals = {target: combined}
    if len(needed) == 2:
        inverter = Gate(counter, "full" if target == 0 else "not full", "inv", [combined],
                        new_net(counter, "full" if target == 0 else "not_full"))
        gates.append(inverter)
        signals[1 - target] = inverter

    for index, cut in enumerate(counter.cut):
        suffix = "enable" if len(counter.cut) == 1 else f"enable_{index}"
        driver = cut.driver[0] if cut.driver and cut.driver[0] else None
        if cut.driver_cut:
            source, output = Source(new_net(counter, f"{suffix}_in"), driver), cut.net
        else:
            source, output = Source(cut.net, driver), new_net(counter, suffix)
        gate = Gate(counter, "enable", "and2" if cut.inactive == 0 else "or2",
                    [source, signals[cut.inactive]], output)
        gate.cut = cut
        gates.append(gate)
    return gates


HOLD_GROUPS = 4


def build_hold(counter, netlist):
    """Gates that hold a counter at all ones by ORing "hold" into each of its D pins.

    hold = enable and full and not reset. An OR4 takes the enable's low form, the two halves'
    "not full" and the reset's high form, and is low only to hold; inverters give hold to the
    bits in groups. The enable and the increment logic stay as they are, so the detect tree
    stays off the counter's own paths, which in a counter whose enable is the carry-in of its
    increment run through the whole carry chain.
    """
    carry = [cut for cut in counter.cut if cut.carry]
    # a carry into bit 16 or above is active only while the enable is and every bit below it
    # is one, so its driver's side, before the cut, stands for the low half's detect and the
    # enable, and only bits 31:16 take a detect tree
    gates, second = detect_levels(counter, (None, "or4") if carry else ("or4", "or4"))
    cut = counter.enable_cut
    cut_sources = [Source(new_net(counter, f"cut_{index}_in"), cut.driver[0]) for index, cut in enumerate(counter.cut)]

    def source(net):
        driver = netlist.drivers.get(net)
        return Source(net, driver[0] if driver and driver[0] else None)

    def low_form(net, active):
        """The net itself if it is low when active, or the input of the inverter that drives it."""
        if active == 0:
            return source(net), []
        driver = netlist.drivers.get(net)
        instance = netlist.instances.get(driver[0]) if driver and driver[0] else None
        if instance is not None and len(instance.cell.compiled) == 1 and len(instance.cell.inputs()) == 1:
            pin = instance.cell.inputs()[0]
            code = next(iter(instance.cell.compiled.values()))
            if (eval(code, {}, {"v": {pin: -1}}) & 1, eval(code, {}, {"v": {pin: 0}}) & 1) == (0, 1):
                return source(instance.pins[pin]), []
        inverter = Gate(counter, f"{net} inverted", "inv", [source(net)], new_net(counter, f"{net.strip('_')}_n"))
        return inverter, [inverter]

    reset_net, reset_value = counter.reset
    if reset_value == 1:
        reset_high = source(reset_net)
    else:
        reset_high = Gate(counter, "reset inverted", "inv", [source(reset_net)], new_net(counter, "reset"))
        gates.append(reset_high)
    if carry:
        high = second[0]
        carry_low = cut_sources[counter.cut.index(carry[0])]
        if carry[0].inactive == 0:
            carry_low = Gate(counter, "carry inverted", "inv", [carry_low], new_net(counter, "carry_n"))
            gates.append(carry_low)
        keep = Gate(counter, "not hold", "or4", [carry_low, high, reset_high, carry_low], new_net(counter, "not_hold"))
    else:
        enable_low, added = low_form(cut.net, 0 if cut.inactive == 1 else 1)
        gates.extend(added)
        low, high = second
        keep = Gate(counter, "not hold", "or4", [enable_low, low, high, reset_high], new_net(counter, "not_hold"))
    gates.append(keep)
    size = WIDTH // HOLD_GROUPS
    groups = [counter.hold_bits[start:start + size] for start in range(0, len(counter.hold_bits), size)]
    holds = {}
    for group, bits in enumerate(groups):
        span = (f"{bits[-1]}:{bits[0]}" if bits == list(range(bits[0], bits[-1] + 1)) else bit_ranges(bits))
        gate = Gate(counter, f"hold {span}", "inv", [keep], new_net(counter, f"hold_{group}"))
        gates.append(gate)
        holds.update({bit: gate for bit in bits})
    # cuts nearer the D pins hold the other bits: an active-high cut takes "not hold" in an
    # AND2, an active-low one "hold" in an OR2. A cut marked high takes the detect of bits
    # 31:16 alone: a carry into bit 16 or above is active only while every bit below it is one,
    # and the enable with it, so "bits 31:16 all ones" is then "full"; that detect arrives a
    # level earlier.
    signals = {}
    for index, cut in enumerate(counter.cut):
        key = ("high" if cut.high else "hold", cut.inactive)
        if key not in signals:
            source = high if cut.high else keep
            if cut.inactive == 0:
                signals[key] = source
            else:
                name = "full_high" if cut.high else "hold_cuts"
                role = "bits 31:16 full" if cut.high else "hold of the cuts"
                signals[key] = Gate(counter, role, "inv", [source], new_net(counter, name))
                gates.append(signals[key])
        gate = Gate(counter, f"cut {index}", "and2" if cut.inactive == 0 else "or2",
                    [cut_sources[index], signals[key]], cut.net)
        gate.cut = cut
        gates.append(gate)
    for bit in counter.hold_bits:
        net = counter.d[bit]
        driver = netlist.drivers.get(net)
        if not driver or not driver[0]:
            raise PlanError(f"{counter.label}: the D net {net} of bit {bit} has no cell driver")
        loads = [tuple(load) for load in netlist.loads.get(net, [])]
        if loads != [(counter.flops[bit], "D")]:
            raise PlanError(f"{counter.label}: the D net {net} of bit {bit} has other loads than the flop")
        hold_cut = Cut(net, None, list(loads), True, driver, list(loads))
        gate = Gate(counter, f"hold bit {bit}", "hold",
                    [Source(new_net(counter, f"d_{bit}_in"), driver[0]), holds[bit]], net)
        gate.cut = hold_cut
        gate.cut_in_cone = any(cut.net in counter.bit_cones[bit] for cut in counter.cut)
        gates.append(gate)
    return gates


def structures(counter):
    if counter.hold_at_d:
        return [("or4", "or4")]
    ready = [all(counter.true_bits[bit] for bit in range(half * 16, half * 16 + 16)) for half in (0, 1)]
    options = [("or4", "or4")]
    if ready[0]:
        options.append(("and4", "or4"))
    if ready[1]:
        options.append(("or4", "and4"))
    if all(ready):
        options.append(("and4", "and4"))
    return options


# PLACES AND ASSIGNMENT
def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def place_of(layout, instance):
    component = layout.components.get(instance)
    if component is None or component[1] is None:
        raise PlanError(f"{instance} has no placed component in the DEF")
    return component[1]


def source_place(layout, source):
    if isinstance(source, Gate):
        return layout.components[source.spare][1] if source.spare else None
    return place_of(layout, source.instance) if source.instance else None


def edges(layout, gate):
    """Distances of a placed gate to its input sources and, for an enable gate, to the cut pins."""
    place = layout.components[gate.spare][1]
    inputs = [distance(place, where) for where in map(lambda source: source_place(layout, source), gate.inputs)
              if where is not None]
    cut = [distance(place, place_of(layout, name)) for name, _ in gate.cut.gated_pins()] if gate.cut else []
    return inputs, cut


def objective(layout, gates):
    values = []
    for gate in gates:
        inputs, cut = edges(layout, gate)
        values.extend(inputs + cut)
    return (round(max(values), 3), round(sum(values), 3))


def assign_holds(layout, gates, free):
    """Hold gates from the top bit down, each on the unused OR-type spare nearest to its
    bit's old D driver and flop: an increment's carry reaches the upper bits last, so their D
    paths have the least slack to spend on the detour through the gate."""
    holds = sorted((gate for gate in gates if gate.kind == "hold"), key=lambda gate: -int(gate.role.split()[-1]))
    for gate in holds:
        ends = [place_of(layout, gate.cut.driver[0])] + [place_of(layout, name) for name, _ in gate.cut.gated_pins()]
        names = [name for kind in kinds_for(gate.kind, gate) for name in free.get(kind, [])]
        if not names:
            raise PlanError(f"no unused OR-type spare is left for {gate.counter.label} {gate.role}")
        name = min(names, key=lambda name: (sum(distance(layout.components[name][1], end) for end in ends), name))
        gate.spare = name
        free[spare_kind(name)].remove(name)
    return holds


def assign(layout, gates, spares):
    """Nearest unused spare for each ready gate, smallest reach first, then moves and swaps."""
    free = {kind: list(names) for kind, names in spares.items()}
    # the gates of cuts in the increment of a counter held at its D pins lie on its carry chain,
    # so they come first, each on the spare nearest to its net's driver and loads
    chain = [gate for gate in gates if gate.cut and gate.kind != "hold" and gate.counter.hold_at_d]
    for gate in chain:
        ends = [place_of(layout, gate.cut.driver[0])] + [place_of(layout, name) for name, _ in gate.cut.gated_pins()]
        names = free.get(gate.kind, [])
        if not names:
            raise PlanError(f"no unused {gate.kind} spare ({SPARE_MASTERS[gate.kind]}) is left for "
                            f"{gate.counter.label} {gate.role}")
        name = min(names, key=lambda name: (sum(distance(layout.components[name][1], end) for end in ends), name))
        gate.spare = name
        free[gate.kind].remove(name)
    # hold gates come last, from the spares that the detect trees and enable gates leave
    waiting = [gate for gate in gates if gate.kind != "hold" and gate not in chain]
    while waiting:
        best = None
        for gate in waiting:
            if any(isinstance(source, Gate) and not source.spare for source in gate.inputs):
                continue
            ends = [source_place(layout, source) for source in gate.inputs]
            if gate.cut:
                ends += [place_of(layout, name) for name, _ in gate.cut.gated_pins()]
            # loads placed already, as the hold gates are
            ends += [layout.components[load.spare][1] for load in gate.loads if load.spare]
            ends = [end for end in ends if end is not None]
            for name in [name for kind in kinds_for(gate.kind) for name in free.get(kind, [])]:
                place = layout.components[name][1]
                reach = [distance(place, end) for end in ends] or [0]
                cost = (max(reach), sum(reach), name)
                if best is None or cost < best[0]:
                    best = (cost, gate, name)
        if best is None:
            gate = next(gate for gate in waiting if not any(free.get(kind) for kind in kinds_for(gate.kind)))
            raise PlanError(f"no unused {gate.kind} spare ({SPARE_MASTERS.get(gate.kind, 'OR type')}) is left for "
                            f"{gate.counter.label} {gate.role}; the DEF has "
                            f"{sum(len(spares.get(kind, [])) for kind in kinds_for(gate.kind))}")
        _, gate, name = best
        gate.spare = name
        free[spare_kind(name)].remove(name)
        waiting.remove(gate)
    fixed = assign_holds(layout, gates, free) + chain
    improve(layout, gates, free, fixed)


def improve(layout, gates, free, fixed=()):
    current = objective(layout, gates)
    for _ in range(20):
        better = False
        for gate in gates:
            if gate in fixed:
                continue
            for name in [name for kind in kinds_for(gate.kind, gate) for name in free.get(kind, [])]:
                if name not in free.get(spare_kind(name), []):
                    continue
                previous = gate.spare
                gate.spare = name
                trial = objective(layout, gates)
                if trial < current:
                    free[spare_kind(name)].remove(name)
                    free[spare_kind(previous)].append(previous)
                    current, better = trial, True
                else:
                    gate.spare = previous
            for other in gates:
                if other is gate or other.kind != gate.kind or other in fixed:
                    continue
                if (spare_kind(other.spare) not in kinds_for(gate.kind, gate)
                        or spare_kind(gate.spare) not in kinds_for(other.kind, other)):
                    continue
                gate.spare, other.spare = other.spare, gate.spare
                trial = objective(layout, gates)
                if trial < current:
                    current, better = trial, True
                else:
                    gate.spare, other.spare = other.spare, gate.spare
        if not better:
            break


def read_spares(layout):
    spares = {}
    for name, (master, place) in layout.components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        kind = match.group(2)
        if base_master(master) != SPARE_MASTERS[kind]:
            raise PlanError(f"spare {name} is a {master}, not a {SPARE_MASTERS[kind]}")
        if place is None:
            raise PlanError(f"spare {name} is not placed")
        spares.setdefault(kind, []).append(name)
    if not spares:
        raise PlanError("the DEF has no spare cells (spare_<cluster>_<type>_<n>)")
    return spares


def spare_connections(layout):
    """Net of each spare pin; a spare whose output has a load or whose input is off the tie is in use."""
    pins = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component.startswith("spare_"):
                pins[(component, pin)] = net
    ties = {net for net, connections in layout.nets.items()
            if any(TIE_NAME.match(component) for component, _ in connections)}
    used = set()
    for (component, pin), net in pins.items():
        match = SPARE_NAME.match(component)
        if not match:
            continue
        output = "QN" if match.group(2) == "sdfh" else GATE_OUTPUT
        if pin == output:
            if any(item[0] != component for item in layout.nets[net]):
                used.add(component)
        elif net not in ties and match.group(2) != "sdfh":
            used.add(component)
    return pins, ties, used


# CHECKS
def check_layout(netlist, layout, counters):
    for counter in counters:
        names = set(counter.flops)
        names.update(true[1] for true in counter.true_bits if true)
        for cut in counter.cut + ([counter.enable_cut] if counter.enable_cut else []):
            names.update(name for name, _ in cut.loads if name)
            if cut.driver and cut.driver[0]:
                names.add(cut.driver[0])
        for name in sorted(names):
            component = layout.components.get(name)
            if component is None:
                raise PlanError(f"{name} of the netlist is not a component of the DEF")
            if component[0] != netlist.instances[name].master:
                raise PlanError(f"{name} is a {netlist.instances[name].master} in the netlist and a "
                                f"{component[0]} in the DEF")
        for cut in counter.cut:
            connections = layout.nets.get(cut.net)
            if connections is None:
                raise PlanError(f"cut net {cut.net} is not a net of the DEF")
            pins = {pin for pin in cut.loads + [cut.driver] if pin and pin[0]}
            if not pins <= connections:
                missing = ", ".join(f"{name}/{pin}" for name, pin in sorted(pins - connections))
                raise PlanError(f"cut net {cut.net} in the DEF lacks {missing}")
        for net in detect_nets(counter):
            driver = netlist.drivers[net]
            if driver not in layout.nets.get(net, set()):
                raise PlanError(f"detect input {net} is not driven by {driver[0]}/{driver[1]} in the DEF")


def detect_nets(counter):
    return (counter.qn + [true[0] for true in counter.true_bits if true] +
            ([counter.low_detect[0]] if counter.low_detect else []))


def verify(netlist, counter, gates, patterns):
    """Simulates the counter with the planned gates and the cut nets free."""
    true_bits = Simulator(netlist, [true[0] for true in counter.true_bits if true] +
                          ([counter.low_detect[0]] if counter.low_detect else []))
    rng = random.Random(SEED + 1)
    wrapped = 0
    for values, counts in patterns.rounds:
        values = true_bits.run(dict(values))
        numbers = counts[counter.register]
        full = lanes_of(numbers, lambda number: number == FULL)
        # a cut net is free, as its driver's side of the cut; a counter held at its D pins keeps
        # its own logic whole, and its cuts, which lie on no path into one another, take their
        # drivers' values
        free = {} if counter.hold_at_d else {cut.net: rng.getrandbits(LANES) for cut in counter.cut}
        reference = counter.cone.run(dict(values), dict(free))
        # the driver's side of a cut is its net's value before the cut
        aliases = {gate.inputs[0].net: gate.cut.net for gate in gates if gate.cut and gate.kind != "hold"}
        signals = {}
        for gate in gates:
            inputs = []
            for index, source in enumerate(gate.inputs):
                if isinstance(source, Gate):
                    inputs.append(signals[source.output])
                elif gate.cut and index == 0:
                    inputs.append(reference[gate.cut.net] if counter.hold_at_d else free[gate.cut.net])
                else:
                    inputs.append(reference[aliases.get(source.net, source.net)] if counter.hold_at_d
                                  else values[source.net])
            function = HOLD_FUNCTIONS[spare_kind(gate.spare)] if gate.kind == "hold" else GATES[gate.kind][1]
            signals[gate.output] = function(*inputs) & MASK
        pin_force = {}
        for gate in gates:
            if gate.cut and gate.kind != "hold":
                pin_force.update({pin: signals[gate.output] for pin in gate.cut.gated_pins()})
        result = counter.cone.run(dict(values), dict(free), pin_force)
        if counter.hold_at_d:
            # each D is its hold gate's output, whose first input is the old D logic as the cuts
            # leave it, not as it was: a cut may stop the carry of a bit that it does not hold
            result = dict(result)
            for gate in gates:
                if gate.kind == "hold":
                    function = HOLD_FUNCTIONS[spare_kind(gate.spare)]
                    result[gate.output] = function(result[gate.cut.net], signals[gate.inputs[1].output]) & MASK
        reset_net, reset_value = counter.reset
        in_reset = reference[reset_net] if reset_value else ~reference[reset_net] & MASK
        hold = full & ~in_reset & MASK
        for bit, net in enumerate(counter.d):
            expected = ((reference[net] & ~hold) | hold) & ~in_reset & MASK
            difference = result[net] ^ expected
            if difference:
                lane = (difference & -difference).bit_length() - 1
                raise PlanError(f"{counter.label}: with the planned gates bit {bit} becomes "
                                f"{(result[net] >> lane) & 1} at count {numbers[lane]:#010x} in a simulated "
                                "pattern, against the held or unchanged value")
            wrapped |= hold & ~reference[net]
    if not wrapped:
        raise PlanError(f"{counter.label}: no simulated pattern counted at all ones, so the plan is unchecked")


# CHOICE OF STRUCTURE
def plan_all(layout, counters, spares, netlist=None):
    """Every combination of first levels; the fewest cells, then the shortest reach, then the total wins."""
    results = {}
    failures = []
    for first in structures(counters[0]):
        for second in structures(counters[1]):
            gates = build_detect(counters[0], first, netlist) + build_detect(counters[1], second, netlist)
            try:
                assign(layout, gates, spares)
            except PlanError as error:
                failures.append(str(error))
                continue
            results[(first, second)] = (len(gates), *objective(layout, gates), gates)
    if not results:
        raise PlanError(failures[0])
    best = min(results, key=lambda key: results[key][:3])
    return best, results


def span(half):
    return f"{half * 16 + 15}:{half * 16}"


def option_text(option):
    if option == ("or4", "or4"):
        return "OR4 on QN in every group"
    if option == ("and4", "and4"):
        return "AND4 on the true bits in every group"
    half = option.index("and4")
    return f"AND4 on the true bits of bits {span(half)} and an inverter to join the other half"


def group_reasons(counters, best, results):
    cells, longest = results[best][:2]
    reasons = {}
    for index, counter in enumerate(counters):
        chosen = best[index]
        texts = []
        for group in range(GROUPS):
            half = group // 4
            lacking = [str(bit) for bit in range(group * 4, group * 4 + 4) if not counter.true_bits[bit]]
            half_lacking = [str(bit) for bit in range(half * 16, half * 16 + 16) if not counter.true_bits[bit]]
            flips = []
            for option in structures(counter):
                if option[half] != chosen[half]:
                    key = (option, best[1]) if index == 0 else (best[0], option)
                    if key in results:
                        flips.append((results[key][:3], option))
            if flips:
                (other_cells, other_longest, _), option = min(flips)
                compare = (f"With {option_text(option)} the fix of both counters would take {other_cells} "
                           f"cells and reach {um(other_longest)} um, against {cells} cells and {um(longest)} um.")
            else:
                compare = "The other first level runs out of spares."
            if chosen[half] == "and4":
                texts.append(f"AND4 on the true bits, which all four bits have. {compare}")
            elif lacking:
                texts.append(f"OR4 on QN, because bit{'s' if len(lacking) > 1 else ''} {', '.join(lacking)} "
                             f"{'have' if len(lacking) > 1 else 'has'} no true-bit net.")
            elif half_lacking:
                texts.append(f"OR4 on QN. The four true bits exist, but bit{'s' if len(half_lacking) > 1 else ''} "
                             f"{', '.join(half_lacking)} of bits {span(half)} "
                             f"{'have' if len(half_lacking) > 1 else 'has'} none, and the second-level gate "
                             "of these bits needs all four groups in one polarity.")
            else:
                texts.append(f"OR4 on QN, the base case. {compare}")
        reasons[counter.register] = texts
    return reasons


# REPORT
def um(value):
    return f"{value:.2f}"


def literal(name):
    return f"``{name}``"


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            text = str(cell)
            lines.append(f"   {'*' if index == 0 else ' '} - {text}" if text else f"   {'*' if index == 0 else ' '} -")
    lines.append("")
    return lines


def heading(lines, text, character):
    lines.extend([text, character * len(text), ""])


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def bit_ranges(bits):
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    parts = [str(low) if low == high else f"{low} to {high}" for low, high in runs]
    return " and ".join(parts) if len(parts) < 3 else ", ".join(parts[:-1]) + " and " + parts[-1]


class Plan:
    pass


def describe_cut(plan, counter):
    if counter.hold_at_d:
        cut = counter.enable_cut
        text = (f"``{counter.label}`` is held at its D pins: the enable {literal(cut.net)} stays as it is, "
                "and a gate at each flop ORs \"hold\" (enable, full and not reset) into the bit's D net, "
                "which is cut at its driver. The detect tree then lies on no path through the counter's "
                "own enable logic.")
        if counter.cut:
            held = set(range(WIDTH)) - set(counter.hold_bits)
            text += (f" Only bit{'s' if len(counter.hold_bits) > 1 else ''} {bit_ranges(counter.hold_bits)} "
                     f"take such a gate: bits {bit_ranges(held)} are held by "
                     f"{plural(len(counter.cut), 'cut')} of the increment logic nearer the D pins, at "
                     + ", ".join(f"{literal(cut.net)} (active {'high' if cut.inactive == 0 else 'low'}, bits "
                                 f"{bit_ranges(cut.bits)}{', by the detect of bits 31:16' if cut.high else ''}"
                                 f"{', whose driver side also stands for the enable and bits 15:0 all ones in hold' if cut.carry else ''})"
                                 for cut in counter.cut)
                     + ", each cut at its driver and gated by \"hold\", where the carry already "
                     "arrives late, so that \"hold\" adds one gate to the carry chain.")
        return text
    sentences = []
    flop = plan.netlist.instances[counter.flops[0]]
    if set(flop.cell.inputs()) <= {"CLK", "D", "SE", "SI"}:
        sentences.append(f"The flops of ``{counter.label}`` ({base_master(flop.master)}) have no enable pin, "
                         "so synthesis put the enable into the D logic of each bit.")
    for cut in counter.cut:
        netlist = plan.netlist
        masters = sorted({base_master(netlist.instances[name].master) for name, _ in cut.moved})
        level = "low" if cut.inactive == 0 else "high"
        held = (f"all {WIDTH} bits" if len(cut.bits) == WIDTH else
                f"bit{'s' if len(cut.bits) > 1 else ''} {bit_ranges(cut.bits)}")
        moved = len(cut.moved)
        where = ("It has no other load, so it is cut at its driver and the enable gate drives the old net."
                 if cut.driver_cut else
                 f"It also has {plural(len(cut.loads) - moved, 'load')} outside the counter, so only its "
                 f"{plural(moved, 'counter pin')} move{'s' if moved == 1 else ''} to the gated net.")
        sentences.append(f"The net {literal(cut.net)} drives "
                         f"{plural(moved, 'pin')} of the counter's own logic ({', '.join(masters)}), "
                         f"and forcing it {level} holds {held}. {where}")
    if len(counter.cut) > 1:
        sentences.append(f"No single net holds the counter, so \"not full\" goes into "
                         f"{len(counter.cut)} cut points.")
    if all(cut.inactive == 1 for cut in counter.cut):
        sentences.append("The enable is active low at this point, so the fix ORs \"full\" into it with an "
                         "OR2, and the last detect gate gives \"full\" instead of \"not full\" at no extra cost.")
    if counter.low_detect:
        net, open_ = counter.low_detect
        sentences.append(f"Bits 15:0 take no detect tree: the net {literal(net)} of the counter's own logic, "
                         f"{'high' if open_ else 'low'} while they are not all ones, is their detect, which the "
                         "plan checked on every pattern.")
    if counter.alternatives:
        others = ", ".join(f"{literal(cut.net)} (active {'high' if cut.inactive == 0 else 'low'}, "
                           f"{plural(cut.changes, 'pin')} to change)" for cut in counter.alternatives[:4])
        sentences.append(f"Other nets that pass the same test, farther from the flops or with more pins "
                         f"to change, are {others}.")
    return " ".join(sentences)


def render(plan):
    lines = [f".. Generated by scripts/spare_fix_plan.py from {plan.netlist_label} and {plan.def_label}.", ""]
    title = "Metal fix plan for saturating error counters"
    lines.extend(["=" * len(title), title, "=" * len(title), ""])
    lines.append(
        "Release 1.2 carries spare cells in its base layers so that ``FRAMING_ERRORS`` and "
        "``CONFIG_ERRORS`` can later stop at 0xFFFFFFFF instead of wrapping, with a change of metal "
        "only. Each counter needs a 32-bit all-ones detect on its own flop outputs and a gate that "
        "takes \"not full\" into its enable, so that the counter holds at all ones and nothing else "
        "changes. The flops are scan flops with a QN output only, so the first detect level is an "
        "OR4 of four QN nets, low exactly when the group is all ones, unless an AND4 on existing "
        "true-bit nets reaches better. The fix is worked out from the 1.1 netlist and placed on "
        "the nearest unused spares of the 1.2 layout.")
    lines.append("")
    heading(lines, "Cut points", "-")
    for counter in plan.counters:
        lines.extend([describe_cut(plan, counter), ""])
    rows = []
    for counter in plan.counters:
        for cut in counter.cut:
            driver = (f"{literal(cut.driver[0])} ({base_master(plan.netlist.instances[cut.driver[0]].master)})"
                      if cut.driver and cut.driver[0] else f"port {literal(cut.driver[1])}" if cut.driver else "none")
            rows.append([counter.label, literal(cut.net), "high" if cut.inactive == 0 else "low", driver,
                         len(cut.loads), len(cut.moved), "driver" if cut.driver_cut else "loads",
                         f"{literal(counter.reset[0])} {'high' if counter.reset[1] else 'low'}"])
    lines.extend(table(["Counter", "Cut net", "Enable active", "Driver", "Loads", "Counter pins",
                        "Cut at", "Reset (clears every bit)"], rows))
    cover = ("Where no single net holds a counter, it took nets of the enable logic, each tested the "
             "same way on the bits it reaches and each covering the most bits left, until together "
             "they hold every bit. "
             if any(len(counter.cut) > 1 for counter in plan.counters) else "")
    lines.append(
        f"The script found the cut point by forcing, one at a time, each net that reaches all "
        f"{WIDTH} D pins of a counter, and kept the nets whose forced value holds every bit while the "
        "synchronous reset is off and still clears every bit while it is on, and whose opposite value "
        "makes every bit count in some pattern. Among these it took the one with the fewest pins to "
        f"change, then the one nearest the flops. {cover}It then simulated the "
        f"counter logic of the netlist with the planned gates on {plan.patterns} patterns per counter "
        "(random inputs, the cut net free, counts at, near and far from all ones, reset on and off) "
        "and found that each counter holds at all ones and otherwise follows the 1.1 logic. No "
        "timing analysis, routing or formal equivalence check was run on the plan.")
    lines.append("")
    lines.append(
        "Distances are x plus y between the placed origins of two cells, in um. The source distance "
        "of a gate is to the farthest cell that drives one of its inputs, and the load distance is "
        "to the gate of the fix that it drives or, for the enable gate, to the farthest cell on the "
        "cut point.")
    lines.append("")

    for counter in plan.counters:
        own = [gate for gate in plan.gates if gate.counter is counter]
        heading(lines, f"``{counter.label}``", "-")
        heading(lines, "Detect inputs", "~")
        first = {gate.role: gate for gate in own if gate.role.startswith("group ")}
        rows = []
        for bit in range(WIDTH):
            gate = first.get(f"group {bit // 4}")
            true = counter.true_bits[bit]
            used = "none" if gate is None else literal(true[0] if gate.kind == "and4" else counter.qn[bit])
            rows.append([bit // 4 if bit % 4 == 0 else "", bit, literal(counter.flops[bit]),
                         literal(counter.qn[bit]), literal(true[0]) if true else "none", used])
        lines.extend(table(["Group", "Bit", "Flop", "QN net", "True bit", "Detect input"], rows))
        lines.append("The first level of each group was chosen as follows.")
        lines.append("")
        for group in range(GROUPS):
            reason = (plan.reasons[counter.register][group] if f"group {group}" in first else
                      "no gate: the carry of the increment cut with @carry stands for these bits.")
            lines.append(f"* Group {group} (bits {group * 4 + 3}:{group * 4}): {reason}")
        lines.append("")

        heading(lines, "Gates", "~")
        rows = []
        for gate in own:
            place = plan.layout.components[gate.spare][1]
            inputs, cut = edges(plan.layout, gate)
            loads = cut or [distance(place, plan.layout.components[load.spare][1]) for load in gate.loads]
            sources = ", ".join(literal(source.output if isinstance(source, Gate) else source.net)
                                for source in gate.inputs)
            rows.append([gate.role, gate_master(gate), literal(gate.spare),
                         f"{um(place[0])}, {um(place[1])}", sources, literal(gate.output),
                         um(max(inputs)) if inputs else "", um(max(loads)) if loads else ""])
        lines.extend(table(["Gate", "Type", "Spare", "Place (um)", "Inputs", "Output",
                            "Source distance", "Load distance"], rows))

        heading(lines, "Connections", "~")
        rows = []
        for gate in own:
            if not gate.cut:
                continue
            cut = gate.cut
            if cut.driver_cut:
                rows.append([literal(f"{cut.driver[0]}/{cut.driver[1]}"), literal(cut.net),
                             literal(gate.inputs[0].net), "cut at the driver"])
            else:
                for name, pin in cut.moved:
                    rows.append([literal(f"{name}/{pin}"), literal(cut.net), literal(gate.output), "cut at the load"])
        for gate in own:
            for pin, source in gate_pins(gate):
                now = plan.spare_pins.get((gate.spare, pin))
                rows.append([literal(f"{gate.spare}/{pin}"), literal(now) if now else "open",
                             literal(source.output if isinstance(source, Gate) else source.net),
                             "off the tie" if now in plan.ties else ""])
            now = plan.spare_pins.get((gate.spare, GATE_OUTPUT))
            rows.append([literal(f"{gate.spare}/{GATE_OUTPUT}"), literal(now) if now else "open",
                         literal(gate.output), ""])
        lines.extend(table(["Pin", "Net now", "Net after the fix", "Note"], rows))

    if plan.moves:
        heading(lines, "Pin moves", "-")
        lines.append(
            "Each moved pin is an input of an AND gate. It leaves its net for an existing AND of that "
            "net with others, so that the gate's output also needs those nets high. The pin's old net "
            "loses only the wiring on that pin, and no cell is added.")
        lines.append("")
        rows = [[literal(f"{move.instance}/{move.pin}"), literal(move.old), literal(move.new),
                 f"{literal(move.driver[0])} ({base_master(plan.netlist.instances[move.driver[0]].master)})",
                 ", ".join(literal(net) for net in move.others)] for move in plan.moves]
        lines.extend(table(["Pin", "Net now", "Net after the fix", "Driver of that net", "Also needed high"],
                           rows))

    heading(lines, "Totals", "-")
    rows = []
    for kind in sorted({spare_kind(gate.spare) for gate in plan.gates}):
        taken = [gate for gate in plan.gates if spare_kind(gate.spare) == kind]
        rows.append([SPARE_MASTERS[kind]] + [len([gate for gate in taken if gate.counter is counter])
                                             for counter in plan.counters]
                    + [len(taken), len(plan.free.get(kind, []))])
    rows.append(["All"] + [len([gate for gate in plan.gates if gate.counter is counter]) for counter in plan.counters]
                + [len(plan.gates), ""])
    lines.extend(table(["Type"] + [counter.label for counter in plan.counters] + ["Total", "Unused in the DEF"], rows))
    longest = max(((value, gate) for gate in plan.gates for value in sum(edges(plan.layout, gate), [])),
                  key=lambda item: item[0])
    total = objective(plan.layout, plan.gates)[1]
    lines.append(f"The longest distance is {um(longest[0])} um, at {literal(longest[1].spare)} "
                 f"({longest[1].counter.label}, {longest[1].role}), and the source and cut-point distances "
                 f"add up to {um(total)} um. No spare is used twice.")
    lines.append("")
    return "\n".join(lines)


# MAIN
_LIBRARIES = {}


def library(directory):
    if directory not in _LIBRARIES:
        cells = read_liberty(directory)
        check_gate_functions(cells)
        _LIBRARIES[directory] = cells
    return _LIBRARIES[directory]


def label(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return os.path.abspath(path) if relative.startswith("..") else relative


def make_plan(arguments):
    for path in (arguments.netlist, arguments.layout):
        if not pathlib.Path(path).is_file():
            raise PlanError(f"{path}: no such file")
    if not arguments.liberty or not pathlib.Path(arguments.liberty).is_dir():
        raise PlanError(f"no Liberty folder {arguments.liberty!r} (set FLOW_HOME or give --liberty)")
    plan = Plan()
    plan.netlist_label = label(arguments.netlist)
    plan.def_label = label(arguments.layout)
    plan.netlist = netlist = read_verilog(arguments.netlist, library(arguments.liberty))
    plan.counters = counters = [Counter(text, register) for text, register in COUNTERS]
    leaves = set()
    for counter in counters:
        find_flops(netlist, counter)
    for counter in counters:
        find_true_bits(netlist, counter)
        analyse_cone(netlist, counter)
        leaves |= counter.cone.leaves
        leaves |= Simulator(netlist, [true[0] for true in counter.true_bits if true]).leaves
    patterns = Patterns(leaves, counters)
    plan.patterns = patterns.count
    for counter in counters:
        find_reset(counter, patterns)
        find_cut(netlist, counter, patterns)
        counter.hold_at_d = counter.label in (arguments.hold_at_d or [])
        chosen = dict(item.split("=", 1) for item in (arguments.cut or []))
        if counter.hold_at_d:
            if len(counter.cut) != 1:
                raise PlanError(f"{counter.label}: a hold at the D pins needs one enable net, and the plan "
                                f"found {len(counter.cut)}")
            counter.enable_cut = counter.cut[0]
            counter.cut = []
        detects = dict(item.split("=", 1) for item in (arguments.low_detect or []))
        if counter.label in detects:
            if counter.hold_at_d:
                raise PlanError(f"{counter.label}: --low-detect is for a counter held at its enable")
            given_low_detect(netlist, counter, patterns, detects[counter.label])
        if counter.label in chosen:
            given_cut(netlist, counter, patterns, [net for net in chosen[counter.label].split(",") if net],
                      partial=counter.hold_at_d)

    wanted = {cut.net for counter in counters for cut in counter.cut}
    wanted.update(net for counter in counters for net in detect_nets(counter))
    for counter in counters:
        if counter.hold_at_d:
            wanted.update(counter.d)
            wanted.add(counter.reset[0])
            for cut in [counter.enable_cut]:
                driver = netlist.drivers.get(cut.net)
                if driver and driver[0]:
                    wanted.update(net for net in netlist.instances[driver[0]].pins.values())
    plan.layout = layout = read_def(arguments.layout, wanted)
    check_layout(netlist, layout, counters)
    spares = read_spares(layout)
    plan.spare_pins, plan.ties, used = spare_connections(layout)
    plan.free = {kind: sorted(name for name in names if name not in used) for kind, names in spares.items()}

    best, results = plan_all(layout, counters, plan.free, netlist)
    plan.gates = results[best][3]
    if len({gate.spare for gate in plan.gates}) != len(plan.gates):
        raise PlanError("a spare is assigned twice")
    for counter in counters:
        verify(netlist, counter, [gate for gate in plan.gates if gate.counter is counter], patterns)
    plan.reasons = group_reasons(counters, best, results)
    plan.moves = [given_move(netlist, text) for text in arguments.move_pin or []]
    return plan


# PIN MOVES
class Move:
    def __init__(self, instance, pin, old, new, driver, others):
        self.instance = instance
        self.pin = pin
        self.old = old            # the pin's net in the netlist
        self.new = new            # the AND of old and others, which the pin takes instead
        self.driver = driver
        self.others = others


def is_and(cell):
    """True when the cell's one output is the AND of all its inputs."""
    inputs = cell.inputs() if cell else []
    if not inputs or list(cell.compiled) != [GATE_OUTPUT]:
        return False
    for row in range(1 << len(inputs)):
        values = {pin: -((row >> index) & 1) for index, pin in enumerate(inputs)}
        if eval(cell.compiled[GATE_OUTPUT], {}, {"v": values}) & 1 != int(row == (1 << len(inputs)) - 1):
            return False
    return True


def given_move(netlist, text):
    """An input of an AND gate that takes, in place of its net, an existing AND of that net with others,
    so that the gate's output also needs the others high. No cell is added."""
    target, _, new = text.partition("=")
    instance, _, pin = target.rpartition("/")
    gate = netlist.instances.get(instance)
    if gate is None or not new or not pin:
        raise PlanError(f"--move-pin {text}: give INSTANCE/PIN=NET of the netlist")
    if not is_and(gate.cell) or pin not in gate.cell.inputs():
        raise PlanError(f"--move-pin {text}: {instance} ({gate.master}) is not an AND gate with input {pin}")
    old = gate.pins.get(pin)
    driver = netlist.drivers.get(new)
    if not driver or not driver[0]:
        raise PlanError(f"--move-pin {text}: {new} has no gate driver")
    source = netlist.instances[driver[0]]
    if not is_and(source.cell):
        raise PlanError(f"--move-pin {text}: {new} is driven by {source.master}, not an AND gate")
    inputs = [source.pins[name] for name in source.cell.inputs()]
    if old not in inputs:
        raise PlanError(f"--move-pin {text}: {new} is not an AND of {old}, the pin's net")
    if new in gate.pins.values():
        raise PlanError(f"--move-pin {text}: {instance} already reads {new}")
    others = [net for net in inputs if net != old]
    return Move(instance, pin, old, new, driver, others)


# MACHINE-READABLE PATCH
FIX_PREFIX = "mfix_"


def fix_net(name):
    """New nets of the plan are named u_control.<register>_<suffix>; the layout calls them mfix_<register>_<suffix>."""
    prefix = f"{HIERARCHY}."
    return FIX_PREFIX + name[len(prefix):] if name.startswith(prefix) else name


def patch_data(plan):
    """Cells, pins and nets of the fix as the layout stage applies them to the 1.2 database."""
    cells = []
    new_nets = {}
    branched = {}
    cut_nets = []
    ties = {}
    # the driver's side of a cut is a new net, which other gates may take too
    cut_inputs = {gate.inputs[0].net for gate in plan.gates if gate.cut}
    for gate in plan.gates:
        if gate.cut and not gate.cut.driver_cut:
            raise PlanError(f"{gate.counter.label}: the patch carries only cuts at the driver, and "
                            f"{gate.cut.net} is cut at its load pins")
        match = SPARE_NAME.match(gate.spare)
        pins = {}
        for pin, source in gate_pins(gate):
            if isinstance(source, Gate):
                net = fix_net(source.output)
            elif gate.cut and source is gate.inputs[0]:
                net = fix_net(source.net)
                new_nets.setdefault(net, []).append(list(gate.cut.driver))
            elif source.net in cut_inputs:
                net = fix_net(source.net)
            else:
                net = source.net
                branched.setdefault(net, []).append([gate.spare, pin])
                pins[pin] = net
                continue
            new_nets.setdefault(net, []).append([gate.spare, pin])
            pins[pin] = net
        output = fix_net(gate.output)
        pins[GATE_OUTPUT] = output
        if gate.cut:
            cut_nets.append({"name": gate.cut.net, "kind": "cut", "old_driver": list(gate.cut.driver),
                             "new_driver": [gate.spare, GATE_OUTPUT]})
        else:
            new_nets.setdefault(output, []).insert(0, [gate.spare, GATE_OUTPUT])
        used_pins = list(dict.fromkeys(pin for pin, _ in gate_pins(gate)))
        tie_nets = {plan.spare_pins.get((gate.spare, pin)) for pin in used_pins}
        if len(tie_nets) != 1 or None in tie_nets or next(iter(tie_nets)) not in plan.ties:
            raise PlanError(f"{gate.spare}: its inputs are not all on one tie net in the DEF")
        tie = next(iter(tie_nets))
        ties.setdefault(tie, []).extend([gate.spare, pin] for pin in used_pins)
        cells.append({"instance": gate.spare, "master": plan.layout.components[gate.spare][0],
                      "cluster": match.group(1), "tie_net": tie, "counter": gate.counter.label,
                      "gate": gate.role, "pins": pins})
    for name, pins in new_nets.items():
        drivers = [pin for pin in pins if pin[1] == GATE_OUTPUT or not pin[0].startswith("spare_")]
        if len(drivers) != 1 or len(pins) < 2:
            raise PlanError(f"new net {name} has {len(drivers)} drivers and {len(pins)} pins")
    nets = [{"name": name, "kind": "new", "pins": pins} for name, pins in new_nets.items()]
    nets += [{"name": name, "kind": "branched", "added": added} for name, added in branched.items()]
    nets += cut_nets
    nets += [{"name": name, "kind": "tie", "removed": removed} for name, removed in ties.items()]
    for move in plan.moves:
        nets.append({"name": move.new, "kind": "branched", "added": [[move.instance, move.pin]]})
        nets.append({"name": move.old, "kind": "detached", "removed": [[move.instance, move.pin]]})
    names = [net["name"] for net in nets]
    if len(set(names)) != len(names):
        raise PlanError("the patch names a net twice")
    return {"generated_by": "scripts/spare_fix_plan.py", "netlist": plan.netlist_label, "def": plan.def_label,
            "cells": cells, "nets": nets}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Plan the saturating error counter fix on the spare cells.")
    parser.add_argument("--netlist", default=str(ROOT / NETLIST), help="final netlist of release 1.1")
    parser.add_argument("--def", dest="layout", default=str(ROOT / DEF), help="final DEF of release 1.2")
    parser.add_argument("--output", default=str(ROOT / OUTPUT))
    parser.add_argument("--patch", help="also write the fix as a machine-readable patch (JSON)")
    parser.add_argument("--hold-at-d", action="append", metavar="COUNTER",
                        help="hold this counter (FRAMING_ERRORS or CONFIG_ERRORS) by a gate at each D pin "
                             "instead of a cut in its enable")
    parser.add_argument("--cut", action="append", metavar="COUNTER=NET[,NET...]",
                        help="cut this counter's enable logic at these nets, each at its driver, instead of "
                             "at the net that the plan picks")
    parser.add_argument("--low-detect", action="append", metavar="COUNTER=NET",
                        help="take this net of the counter's own logic, which the plan checks to be the all-ones "
                             "detect of bits 15:0, in place of that half's detect tree")
    parser.add_argument("--move-pin", action="append", metavar="INSTANCE/PIN=NET",
                        help="move this input of an AND gate onto NET, an existing AND of the pin's own net "
                             "with other nets, so that the gate also needs those high")
    flow_home = os.environ.get("FLOW_HOME", "")
    parser.add_argument("--liberty", default=f"{flow_home}/platforms/asap7/lib/NLDM" if flow_home else "",
                        help="folder of the ASAP7 NLDM Liberty files")
    arguments = parser.parse_args(argv)
    try:
        plan = make_plan(arguments)
        text = render(plan)
        patch = json.dumps(patch_data(plan), indent=1) + "\n" if arguments.patch else None
    except PlanError as error:
        print(f"spare_fix_plan: error: {error}", file=sys.stderr)
        return 1
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".partial")
    partial.write_text(text)
    partial.replace(output)
    if patch:
        path = pathlib.Path(arguments.patch)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(patch)
    for counter in plan.counters:
        cuts = ", ".join(f"{cut.net} (active {'high' if cut.inactive == 0 else 'low'}, cut at "
                         f"{'the driver' if cut.driver_cut else plural(len(cut.moved), 'load pin')})"
                         for cut in counter.cut)
        cells = len([gate for gate in plan.gates if gate.counter is counter])
        if counter.hold_at_d:
            cuts = (f"none in the enable {counter.enable_cut.net}, held at the D pins of bits "
                    f"{bit_ranges(counter.hold_bits)}" + (f", cut {cuts}" if cuts else ""))
        print(f"{counter.label}: reset {counter.reset[0]}, cut {cuts}, {cells} cells")
    for move in plan.moves:
        print(f"pin move: {move.instance}/{move.pin} from {move.old} to {move.new} "
              f"(AND of {', '.join([move.old] + move.others)}), no cell")
    longest, total = objective(plan.layout, plan.gates)
    print(f"longest distance {um(longest)} um, total {um(total)} um; wrote {label(output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
