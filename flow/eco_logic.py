import gzip
import hashlib
import pathlib
import random
import re

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CLOCK_PINS = {"CLK", "SE", "SI", "clk", "rclk", "wclk"}


def base_master(name):
    return FLAVOR.sub("", name)


def register_key(instance):
    """Register name without the cell-kind suffix that synthesis appends."""
    return REGISTER_SUFFIX.sub("", instance)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.buses = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def liberty_expression(text):
    """Turns a Liberty function into a Python expression on integers."""
    text = text.strip().strip('"')
    if "^" in text and "*" in text:
        raise ValueError(f"mixed XOR and AND without order rules: {text}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)


def read_liberty(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    stack = []                 # (kind, name) of each open group
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            group = re.match(r"([A-Za-z_]+)\s*\((.*)\)\s*\{", stripped)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                if kind == "cell":
                    cell = Cell(name)
                    cells[base_master(name)] = cell
                elif cell is not None and kind in ("ff", "latch", "statetable"):
                    cell.sequential = True
                elif cell is not None and kind == "bus":
                    cell.buses[name] = 0
                stack.append((kind, name))
            elif cell is not None and stack:
                if "clock_gating_integrated_cell" in stripped:
                    cell.sequential = True
                kind, name = stack[-1]
                attribute = re.match(r"(direction|function)\s*:\s*(.*?)\s*;?$", stripped)
                if attribute and kind in ("pin", "bus") and len(stack) > 1 and stack[-2][0] == "cell":
                    key, value = attribute.groups()
                    value = value.rstrip(";").strip().strip('"')
                    if key == "direction":
                        cell.directions[name] = value
                    else:
                        cell.functions[name] = value
            for _ in range(line.count("{") - (1 if group else 0)):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


def load_library(lib_files):
    cells = {}
    for path in lib_files:
        read_liberty(path, cells)
    for cell in cells.values():
        cell.compiled = {}
        for pin, function in cell.functions.items():
            if cell.sequential or cell.directions.get(pin) != "output":
                continue
            cell.compiled[pin] = compile(liberty_expression(function), cell.name + "/" + pin, "eval")
    return cells


# NETLIST
class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = ""
        self.ports = {}            # bit name -> direction
        self.instances = {}
        self.drivers = {}          # net -> (instance, pin) or ("port", name) or ("const", value)
        self.loads = {}            # net -> [(instance, pin)]
        self.aliases = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def tokens(text):
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]", text)


def read_verilog(path, cells):
    text = strip_comments(pathlib.Path(path).read_text())
    words = tokens(text)
    netlist = Netlist()
    buses = {}
    position = 0

    def take():
        nonlocal position
        word = words[position]
        position += 1
        return word

    def name_of(word):
        return word[1:] if word.startswith("\\") else word

    def expression():
        """Returns the bit nets of one connection, most significant first."""
        word = take()
        if word == "{":
            bits = []
            while True:
                bits.extend(expression())
                separator = take()
                if separator == "}":
                    return bits
        if word == ")":
            nonlocal position
            position -= 1
            return []
        if re.match(r"\d+'", word):
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = name_of(word)
        if words[position] == "[" and not word.startswith("\\"):
            take()
            high = int(take())
            low = high
            if words[position] == ":":
                take()
                low = int(take())
            take()
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(words):
        word = take()
        if word == "module":
            netlist.module = name_of(take())
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            bus = None
            if words[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                bus = (high, low)
            while True:
                name = name_of(take())
                if bus is not None:
                    buses[name] = bus
                if word != "wire":
                    bits = [name] if bus is None else [f"{name}[{bit}]" for bit in range(min(bus), max(bus) + 1)]
                    for bit in bits:
                        netlist.ports[bit] = word
                if take() == ";":
                    break
        elif word == "assign":
            left = expression()
            take()
            right = expression()
            take()
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif word == "endmodule":
            break
        else:
            master = word
            name = name_of(take())
            instance = Instance(name, master)
            take()
            while words[position] != ")":
                if words[position] == ",":
                    take()
                    continue
                take()
                pin = name_of(take())
                take()
                bits = expression()
                take()
                cell = cells.get(base_master(master))
                width = cell.buses.get(pin) if cell is not None else None
                if width is not None or len(bits) > 1:
                    for index, bit in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif bits:
                    instance.pins[pin] = bits[0]
            take()
            take()
            if instance.pins:
                netlist.instances[name] = instance

    def resolve(net):
        seen = 0
        while net in netlist.aliases and seen < 64:
            net = netlist.aliases[net]
            seen += 1
        return net

    for name, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[name] = ("port", name)
    for instance in netlist.instances.values():
        cell = cells.get(base_master(instance.master))
        if cell is None:
            raise KeyError(f"no Liberty cell for {instance.master} ({instance.name})")
        for pin, net in list(instance.pins.items()):
            net = resolve(net)
            instance.pins[pin] = net
            bus_pin = pin.split("[")[0]
            direction = cell.directions.get(pin, cell.directions.get(bus_pin))
            if net.startswith("1'b"):
                continue
            if direction == "output":
                if net in netlist.drivers:
                    raise ValueError(f"net {net} has two drivers")
                netlist.drivers[net] = (instance, pin)
            else:
                netlist.loads.setdefault(net, []).append((instance, pin))
    netlist.outputs = {name: resolve(name) for name, direction in netlist.ports.items() if direction == "output"}
    return netlist


# SINKS AND LEAVES
# A sink is an input of a register, clock gate or macro, or an output port; a leaf is a
# register, clock gate or macro output, an input port or a constant. Both are named so
# that the same register reads alike in every netlist.
def sinks(netlist, cells, skip_ports=()):
    found = {}
    for instance in netlist.instances.values():
        cell = cells[base_master(instance.master)]
        if not is_leaf_cell(cell):
            continue
        for pin, net in instance.pins.items():
            direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
            if direction == "input" and pin not in CLOCK_PINS:
                found[f"{register_key(instance.name)}/{pin}"] = net
    for name, net in netlist.outputs.items():
        if not any(name.startswith(prefix) for prefix in skip_ports):
            found[f"port:{name}"] = net
    return found


def is_leaf_cell(cell):
    return cell.sequential or (not cell.compiled and bool(cell.outputs()))


def leaf_name(netlist, cells, net):
    """Names the leaf that drives a net, or returns None for a gate output."""
    if net.startswith("1'b"):
        return net
    driver = netlist.drivers.get(net)
    if driver is None:
        return "undriven"
    if driver[0] == "port":
        return f"port:{driver[1]}"
    instance, pin = driver
    cell = cells[base_master(instance.master)]
    if is_leaf_cell(cell):
        return f"{register_key(instance.name)}/{pin}"
    return None


class Simulator:
    def __init__(self, netlist, cells, width, constants=None):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.constants = constants or {}

    def leaf_value(self, leaf, seed, biases):
        if leaf in ("1'b0", "undriven"):
            return 0
        if leaf == "1'b1":
            return self.mask
        if leaf in self.constants:
            return self.mask if self.constants[leaf] else 0
        digest = hashlib.blake2b(f"{seed}:{leaf}".encode(), digest_size=8).digest()
        generator = random.Random(int.from_bytes(digest, "little"))
        bias = biases[generator.randrange(len(biases))]
        value = generator.getrandbits(self.width)
        for _ in range(bias[0]):
            if bias[1]:
                value |= generator.getrandbits(self.width)
            else:
                value &= generator.getrandbits(self.width)
        return value

    def evaluate(self, targets, seed, biases):
        """Values of the target nets under random leaf values of one seed."""
        values = {}
        netlist = self.netlist
        for target in targets:
            stack = [target]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                leaf = leaf_name(netlist, self.cells, net)
                if leaf is not None:
                    values[net] = self.leaf_value(leaf, seed, biases)
                    stack.pop()
                    continue
                instance, pin = netlist.drivers[net]
                cell = self.cells[base_master(instance.master)]
                missing = [instance.pins.get(name, "1'b0") for name in cell.inputs()
                           if instance.pins.get(name, "1'b0") not in values]
                missing = [name for name in missing if not name.startswith("1'b")]
                if missing:
                    if len(stack) > 200000:
                        raise RecursionError(f"combinational loop near {net}")
                    stack.extend(missing)
                    continue
                inputs = {}
                for name in cell.inputs():
                    connected = instance.pins.get(name, "1'b0")
                    if connected == "1'b1":
                        inputs[name] = self.mask
                    elif connected == "1'b0":
                        inputs[name] = 0
                    else:
                        inputs[name] = values[connected]
                for output, code in cell.compiled.items():
                    driven = instance.pins.get(output)
                    if driven is not None:
                        values[driven] = eval(code, {}, {"v": inputs}) & self.mask
                stack.pop()
        return values


BIASES = [(0, 0), (1, 0), (1, 1), (3, 0), (3, 1), (2, 0), (2, 1)]


def compare_sinks(first, second, cells, names, rounds=24, width=2048, constants=None):
    """Names of the sinks whose functions differ between two netlists, by random simulation."""
    first_sinks = sinks(first, cells)
    second_sinks = sinks(second, cells)
    first_sim = Simulator(first, cells, width, constants)
    second_sim = Simulator(second, cells, width, constants)
    differ = set()
    targets_first = [first_sinks[name] for name in names]
    targets_second = [second_sinks[name] for name in names]
    for round_index in range(rounds):
        left = first_sim.evaluate(targets_first, round_index, BIASES)
        right = second_sim.evaluate(targets_second, round_index, BIASES)
        for name, net_first, net_second in zip(names, targets_first, targets_second):
            value_first = constant_value(net_first, first_sim, left)
            value_second = constant_value(net_second, second_sim, right)
            if value_first != value_second:
                differ.add(name)
    return differ


def constant_value(net, simulator, values):
    if net == "1'b1":
        return simulator.mask
    if net == "1'b0":
        return 0
    return values[net]


# CONES
def is_buffer(cell):
    inputs = cell.inputs()
    return (not cell.sequential and len(inputs) == 1 and len(cell.functions) == 1
            and re.sub(r"[()\s]", "", next(iter(cell.functions.values()))) == inputs[0])


def through_buffers(netlist, cells, net):
    """The net that a chain of buffers repeats."""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return net
        instance, _pin = driver
        cell = cells[base_master(instance.master)]
        if not is_buffer(cell):
            return net
        net = instance.pins.get(cell.inputs()[0], "1'b0")
    return net


def cone(netlist, cells, net, skip_buffers=False):
    """Gates and leaves behind a net."""
    gates = {}
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if skip_buffers:
            net = through_buffers(netlist, cells, net)
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        leaf = leaf_name(netlist, cells, net)
        if leaf is not None:
            leaves.add((leaf, net))
            continue
        instance, _pin = netlist.drivers[net]
        gates[instance.name] = instance
        cell = cells[base_master(instance.master)]
        stack.extend(instance.pins.get(name, "1'b0") for name in cell.inputs())
    return gates, leaves


# BLIF FOR A COMBINATIONAL PROOF
def truth_rows(cell, output):
    """On-set rows of a gate output, over its inputs in Liberty order."""
    names = cell.inputs()
    code = cell.compiled[output]
    rows = []
    for index in range(1 << len(names)):
        values = {name: -((index >> bit) & 1) for bit, name in enumerate(names)}
        if eval(code, {}, {"v": values}) & 1:
            rows.append("".join(str((index >> bit) & 1) for bit in range(len(names))))
    return rows


def net_leaves(netlist, cells, nets):
    found = set()
    for net in nets:
        found.update(leaf for leaf, _net in cone(netlist, cells, net)[1])
    return found


def write_blif_nets(netlist, cells, nets, names, path, rows_cache, all_leaves, constants=None):
    """Logic between the leaves and the given nets, with leaves and outputs named alike in every netlist."""
    gates = {}
    leaves = {}
    for net in nets:
        cone_gates, cone_leaves = cone(netlist, cells, net)
        gates.update(cone_gates)
        for leaf, leaf_net in cone_leaves:
            leaves[leaf_net] = leaf
    constants = constants or {}

    def signal(net):
        if net in leaves:
            if leaves[net] in constants:
                return f"C{constants[leaves[net]]}"
            if leaves[net] in ("undriven", "1'b0"):
                return "C0"
            if leaves[net] == "1'b1":
                return "C1"
            return "L_" + blif_name(leaves[net])
        if net in ("1'b0", "1'b1"):
            return "C" + net[-1]
        return "N_" + blif_name(net)

    lines = [".model logic", ".inputs " + " ".join(sorted("L_" + blif_name(leaf) for leaf in all_leaves)),
             ".outputs " + " ".join("O_" + blif_name(name) for name in names),
             ".names C0", ".names C1", "1"]
    for instance in gates.values():
        master = base_master(instance.master)
        cell = cells[master]
        for output in cell.compiled:
            if output not in instance.pins:
                continue
            key = (master, output)
            if key not in rows_cache:
                rows_cache[key] = truth_rows(cell, output)
            inputs = [signal(instance.pins.get(name, "1'b0")) for name in cell.inputs()]
            lines.append(".names " + " ".join(inputs + [signal(instance.pins[output])]))
            lines.extend(f"{row} 1" for row in rows_cache[key])
    for net, name in zip(nets, names):
        lines.append(f".names {signal(net)} O_{blif_name(name)}")
        lines.append("1 1")
    lines.append(".end")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def blif_name(name):
    return re.sub(r"[^A-Za-z0-9_.]", lambda match: f"_{ord(match.group(0)):x}_", name)
