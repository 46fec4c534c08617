#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys
import time

CELL_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
MACRO_FILES = [
    "rtl/models/fakeram_256x128.sv",
    "rtl/models/fakeram7_64x256.sv",
    "rtl/models/fakeregfile_128x64.sv",
]
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
LOCKUP = re.compile(r"^DLLx")          # transparent while its clock is low
ANY_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "signed", "unsigned", "bit"}
CLOCK_TO_OUTPUT_NS = 0.02


class ChainError(Exception):
    def __init__(self, message, steps=()):
        super().__init__(message)
        self.steps = list(steps)


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_statements(body):
    """Splits at semicolons, leaving escaped names whole."""
    statements = []
    start = 0
    position = 0
    while position < len(body):
        char = body[position]
        if char == "\\":
            while position < len(body) and not body[position].isspace():
                position += 1
            continue
        if char == ";":
            statements.append(body[start:position])
            start = position + 1
        position += 1
    return statements


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        name, _, rest = expression.partition(" ")
        return name + rest.strip()
    return re.sub(r"\s+", "", expression)


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [net_name(part) for part in expression[1:-1].split(",") if part.strip()]
    return [net_name(expression)] if expression else []


def parse_connections(text):
    """Returns (pin, expression) pairs of a named port list."""
    pairs = []
    position = 0
    while True:
        dot = text.find(".", position)
        if dot < 0:
            return pairs
        match = re.match(r"\.\s*(\w+)\s*\(", text[dot:])
        if not match:
            raise ChainError(f"cannot read the connection at: {text[dot:dot + 60]!r}")
        position = dot + match.end()
        depth = 1
        start = position
        while depth:
            char = text[position]
            if char == "\\":
                while not text[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        pairs.append((match.group(1), text[start:position - 1]))


class Instance:
    def __init__(self, cell, name, connections, index):
        self.cell = cell
        self.name = name
        self.connections = connections  # pin -> list of nets
        self.index = index


class Netlist:
    def __init__(self, path):
        text = strip_comments(pathlib.Path(path).read_text())
        match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ChainError(f"{path}: no module")
        self.module = match.group(1)
        self.statements = split_statements(match.group(3))
        self.ports = {}  # name -> (direction, msb, lsb) or (direction, None, None)
        self.instances = {}
        self.aliases = []
        for index, statement in enumerate(self.statements):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                declaration = re.match(r"\s*(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    self.ports[net_name(name)] = (direction, msb and int(msb), lsb and int(lsb))
            elif words[0] in ("wire", "supply0", "supply1"):
                continue
            elif words[0] == "assign":
                left, _, right = words[1].partition("=")
                self.aliases.append((net_name(left), net_name(right)))
            else:
                instance = re.match(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    raise ChainError(f"cannot read the statement: {statement.strip()[:80]!r}")
                cell, name, body = instance.groups()
                connections = {pin: split_nets(expression) for pin, expression in parse_connections(body)}
                self.instances[name] = Instance(cell, name, connections, index)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = 1 if msb >= lsb else -1
        return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]

    def input_bits(self):
        return {bit for name, (direction, _, _) in self.ports.items() if direction == "input"
                for bit in self.port_bits(name)}


def model_name(cell):
    return FLAVOR.sub("_ASAP7_75t_R", cell)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def read_outputs(paths):
    """Maps each module of the model files to its output pins."""
    outputs = {}
    for path in paths:
        text = strip_comments(pathlib.Path(path).read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", module.group(2)):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", declaration.group(1)))
                for word in words:
                    if word in ("input", "inout"):
                        break
                    if word not in KEYWORDS:
                        names.add(word)
            outputs[module.group(1)] = names
    return outputs


# TRACE
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []  # scan_in end first
        self.links = []  # flops and latches, scan_in end first
        self.inverters = 0
        self.clock = "-"
        self.clocks = []
        self.error = None
        self.result = None

    @property
    def length(self):
        return len(self.flops)

    @property
    def inverting(self):
        return (self.length + self.inverters) % 2 == 1


def driver_map(netlist, outputs):
    drivers = {}
    for instance in netlist.instances.values():
        if PHYSICAL.match(instance.cell):
            continue
        pins = outputs.get(model_name(instance.cell))
        if pins is None:
            raise ChainError(f"no model for cell {instance.cell} ({instance.name})")
        for pin, nets in instance.connections.items():
            if pin not in pins:
                continue
            for net in nets:
                if net in drivers:
                    raise ChainError(f"net {net} has two drivers")
                drivers[net] = (instance, pin)
    for left, right in netlist.aliases:
        drivers[left] = (None, right)
    return drivers


def trace_back(net, drivers, inputs, through):
    """Follows a net back through cells that `through` accepts, to an input port."""
    steps = []
    seen = set()
    while net not in inputs:
        if re.match(r"\d+'[bB][01xXzZ]$", net):
            raise ChainError(f"reaches the constant {net}", steps)
        if net in seen:
            raise ChainError(f"loops at net {net}", steps)
        seen.add(net)
        if net not in drivers:
            raise ChainError(f"net {net} has no driver", steps)
        instance, pin = drivers[net]
        if instance is None:
            net = pin
            continue
        step = through(instance, pin)
        if step is None:
            raise ChainError(f"passes through {instance.cell} {instance.name}", steps)
        steps.append((instance, step[1]))
        nets = instance.connections.get(step[0], [])
        if len(nets) != 1:
            raise ChainError(f"pin {step[0]} of {instance.name} is open", steps)
        net = nets[0]
    return net, steps


def scan_step(instance, pin):
    cell = base_name(instance.cell)
    if re.match(r"(BUF|HB)", cell):
        return ("A", "buffer")
    if cell.startswith("INV"):
        return ("A", "inverter")
    if SCAN_FLOP.match(cell) and pin == "QN":
        return ("SI", "flop")
    if LATCH.match(cell) and pin == "Q":
        return ("D", "latch")
    return None


def clock_step(instance, pin):
    cell = base_name(instance.cell)
    if re.match(r"(BUF|HB|INV)", cell):
        return ("A", "buffer")
    if cell.startswith("ICG"):
        return ("CLK", "gate")
    return None


def check_chain(chain, source, start, drivers, inputs):
    if source != start:
        return f"reaches {source} instead of {start}"
    if not chain.flops:
        return "holds no flop"

    # The clock may change once, through one lockup latch on the launching flop's clock
    def clock_of(instance):
        try:
            return trace_back(instance.connections["CLK"][0], drivers, inputs, clock_step)[0]
        except ChainError as error:
            raise ChainError(f"clock of {instance.name} {error}")

    launch = None
    between = []
    try:
        for instance, kind in chain.links:
            if kind == "latch":
                between.append(instance)
                continue
            clock = clock_of(instance)
            if launch is None or clock == launch[1]:
                if between:
                    return f"has latch {between[0].name} where the clock does not change"
                if launch is None:
                    chain.clocks.append(clock)
            else:
                chain.clocks.append(clock)
                crossing = f"crosses from {launch[1]} to {clock} at {instance.name}"
                if len(between) != 1:
                    return f"{crossing} through {len(between)} latches, expected one"
                latch = between[0]
                if not LOCKUP.match(base_name(latch.cell)):
                    return f"{crossing} through {latch.cell}, which is not transparent while its clock is low"
                if clock_of(latch) != launch[1]:
                    return f"{crossing} through {latch.name} on {clock_of(latch)}, not on {launch[1]}"
            launch = (instance, clock)
            between = []
    except ChainError as error:
        return str(error)
    if between:
        return "ends on a latch"
    chain.clock = ">".join(chain.clocks)
    if len(chain.clocks) > 2:
        return f"changes clock {len(chain.clocks) - 1} times"
    return None


def trace_chains(netlist, outputs, in_port, out_port):
    drivers = driver_map(netlist, outputs)
    inputs = netlist.input_bits()
    chain_inputs = netlist.port_bits(in_port)
    chain_outputs = netlist.port_bits(out_port)
    if len(chain_inputs) != len(chain_outputs):
        raise ChainError(f"{in_port} and {out_port} differ in width")

    chains = []
    for index, (start, end) in enumerate(zip(chain_inputs, chain_outputs)):
        chain = Chain(index)
        chains.append(chain)
        try:
            source, steps = trace_back(end, drivers, inputs, scan_step)
        except ChainError as error:
            source, steps = None, error.steps
            chain.error = str(error)
        chain.links = [(instance, kind) for instance, kind in reversed(steps) if kind in ("flop", "latch")]
        chain.flops = [instance for instance, kind in chain.links if kind == "flop"]
        chain.inverters = sum(1 for _, kind in steps if kind == "inverter")
        if chain.error is None:
            chain.error = check_chain(chain, source, start, drivers, inputs)

    # Every flop and latch must sit on exactly one chain
    chained = {}
    for chain in chains:
        for instance, _ in chain.links:
            chained.setdefault(instance.name, []).append(chain.index)
    flops = [name for name, instance in netlist.instances.items() if ANY_FLOP.match(base_name(instance.cell))]
    orphans = [name for name in flops if name not in chained]
    shared = [name for name, owners in chained.items() if len(owners) > 1]
    return chains, orphans, shared, len(flops)


# An unused spare flop stays off the chains: named spare_*, every input on a net that a tie
# cell drives, and its output on no net or on one that nothing reads
TIE = re.compile(r"^TIE(LO|HI)x\d+_")


def spare_flops(netlist, outputs, orphans):
    drivers = driver_map(netlist, outputs)
    readers = {}
    for instance in netlist.instances.values():
        pins = outputs.get(model_name(instance.cell), ())
        for pin, nets in instance.connections.items():
            if pin not in pins:
                for net in nets:
                    readers[net] = readers.get(net, 0) + 1
    for name, (direction, _, _) in netlist.ports.items():
        if direction == "output":
            for bit in netlist.port_bits(name):
                readers[bit] = readers.get(bit, 0) + 1
    spares, others = [], []
    for name in orphans:
        instance = netlist.instances[name]
        pins = outputs.get(model_name(instance.cell), ())
        tied = True
        for pin, nets in instance.connections.items():
            if pin in pins:
                tied &= all(readers.get(net, 0) == 0 for net in nets)
            else:
                tied &= bool(nets) and all(
                    net in drivers and drivers[net][0] is not None and TIE.match(drivers[net][0].cell) for net in nets)
        tied &= {"CLK", "D", "SE", "SI"} <= set(instance.connections) or not instance.cell.startswith("SDF")
        (spares if name.startswith("spare_") and tied and instance.connections else others).append(name)
    return spares, others


# BROKEN COPIES
def replace_pin(statement, pin, expression):
    match = re.search(r"\.\s*" + pin + r"\s*\(", statement)
    if not match:
        raise ChainError(f"no pin {pin} in {statement.strip()[:60]!r}")
    position = match.end()
    while statement[position].isspace():
        position += 1
    if statement[position] == "\\":
        while not statement[position].isspace():
            position += 1
    close = statement.index(")", position)
    return statement[:match.end()] + expression + statement[close:]


def escaped(net):
    return net + " " if net.startswith("\\") else net


def break_netlist(netlist, chains, mode, path):
    """Writes a copy with one chain fault; returns the chains that must fail."""
    traced = [chain for chain in chains if chain.error is None and chain.length > 8]
    if len(traced) < 2:
        raise ChainError("too few traced chains to break")
    # The fault goes on a chain with a lockup latch where there is one
    crossing = [chain for chain in traced if len(chain.clocks) > 1]
    first = crossing[0] if crossing else traced[1]
    second = next(chain for chain in traced[1:] if chain is not first)
    statements = list(netlist.statements)
    flop = first.flops[first.length // 2]
    if mode == "cut":
        statements[flop.index] = replace_pin(statements[flop.index], "SI", "scan_sim_cut")
        statements.insert(0, " wire scan_sim_cut")
        expected = {first.index}
    elif mode == "swap":
        other = second.flops[second.length // 2]
        statements[flop.index] = replace_pin(statements[flop.index], "SI", escaped(other.connections["SI"][0]))
        statements[other.index] = replace_pin(statements[other.index], "SI", escaped(flop.connections["SI"][0]))
        expected = {first.index, second.index}
    elif mode == "enable":
        statements[flop.index] = replace_pin(statements[flop.index], "SE", "1'b0")
        expected = {first.index}
    elif mode == "lockup":
        position = next((n for n, (_, kind) in enumerate(first.links) if kind == "latch"), None)
        if position is None:
            raise ChainError("no lockup latch to bypass")
        latch, capture = first.links[position][0], first.links[position + 1][0]
        statements[capture.index] = replace_pin(statements[capture.index], "SI", escaped(latch.connections["D"][0]))
        expected = {first.index}
    else:
        raise ChainError(f"unknown fault {mode}")
    write_module(path, netlist, statements)
    return expected


def write_module(path, netlist, statements, header=""):
    ports = ",\n    ".join(escaped(name) for name in netlist.ports)
    with open(path, "w") as out:
        out.write(header)
        out.write(f"module {netlist.module} ({ports});\n")
        for statement in statements:
            if statement.strip():
                out.write(statement.rstrip() + ";\n")
        out.write("endmodule\n")


# SIMULATION
def simulation_netlist(netlist, path):
    """Maps every flavour to the kit's RVT model, drops physical cells and delays flop outputs."""
    statements = list(netlist.statements)
    delays = []
    for instance in netlist.instances.values():
        statement = statements[instance.index]
        if PHYSICAL.match(instance.cell):
            statements[instance.index] = ""
            continue
        statement = statement.replace(instance.cell, model_name(instance.cell), 1)
        # Zero-delay clock trees of different depth would let a flop take its
        # neighbour's new value, so every flop output lags its clock slightly.
        if ANY_FLOP.match(base_name(instance.cell)):
            for pin in ("QN", "Q"):
                nets = instance.connections.get(pin, [])
                if len(nets) == 1:
                    lagged = f"scan_sim_lag_{len(delays)}"
                    statement = replace_pin(statement, pin, lagged)
                    delays.append((lagged, nets[0]))
        statements[instance.index] = statement
    extra = [f" wire {lagged}" for lagged, _ in delays]
    extra += [f" assign #{CLOCK_TO_OUTPUT_NS} {escaped(net)} = {lagged}" for lagged, net in delays]
    write_module(path, netlist, extra + statements,
                 header="// Simulation copy written by scripts/scan_sim.py\n`timescale 1ns/1ps\n")


def write_bench(path, netlist, clocks, offsets, cycles, in_port, out_port, enable_port, period, name):
    width = len(netlist.port_bits(in_port))
    lines = ["// Scan shift bench written by scripts/scan_sim.py", "`timescale 1ns/1ps",
             "module scan_tb;"]
    for port, (direction, msb, lsb) in netlist.ports.items():
        vector = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  logic{vector} {escaped(port)};")
    lines += [f"  logic [{width - 1}:0] pattern [{cycles}];", "  integer cycle, out;", ""]
    connections = ",\n    ".join(f".{port}({escaped(port)})" for port in netlist.ports)
    lines += [f"  {netlist.module} dut (\n    {connections});", ""]

    # CLOCKS
    # Each clock port rises at mid-cycle, moved by its own offset
    half = period / 2
    for clock in clocks:
        lines += ["  initial begin", f"    {clock} = 1'b0;", f"    #{half + offsets.get(clock, 0.0)};",
                  "    forever begin", f"      {clock} = 1'b1;", f"      #{half};", f"      {clock} = 1'b0;",
                  f"      #{half};", "    end", "  end", ""]

    # SHIFT
    lines.append("  initial begin")
    for port, (direction, msb, lsb) in netlist.ports.items():
        if direction == "input" and port not in clocks:
            lines.append(f"    {escaped(port)} = '0;")
    lines += [
        f"    {enable_port} = 1'b1;",
        '    $readmemb("pattern.mem", pattern);',
        f'    out = $fopen("scan_out_{name}.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #2;",
        f'      $fdisplay(out, "%b", {out_port});',
        f"      {in_port} = pattern[cycle];",
        f"      #{period - 2};",
        "    end",
        "    $fclose(out);",
        '    $display("SCAN BENCH END");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


def judge(chains, pattern, observed, run):
    """Gives each chain its first failure over the runs, or a pass."""
    width = len(pattern[0])
    for chain in chains:
        if chain.result not in (None, "pass"):
            continue
        if chain.error is not None:
            chain.result = f"FAIL: {chain.error}"
            continue
        bit = width - 1 - chain.index  # %b prints the top bit first
        flip = 1 if chain.inverting else 0
        unknown = mismatches = 0
        first = None
        for cycle in range(chain.length, len(observed)):
            value = observed[cycle][bit]
            expected = str(int(pattern[cycle - chain.length][bit]) ^ flip)
            if value not in "01":
                unknown += 1
            elif value != expected:
                mismatches += 1
            else:
                continue
            first = cycle if first is None else first
        if unknown or mismatches:
            chain.result = (f"FAIL with {run}: {mismatches} wrong and {unknown} unknown bits from cycle {first}"
                            f"{measure(chain, bit, pattern, observed)}")
        else:
            chain.result = "pass"


def measure(chain, bit, pattern, observed):
    """Looks for the delay and polarity that the chain really shows, over the last 64 cycles."""
    window = range(len(observed) - 64, len(observed))
    seen = [observed[cycle][bit] for cycle in window]
    if any(value not in "01" for value in seen):
        return ""
    for delay in range(1, len(observed) - 64):
        shifted = [pattern[cycle - delay][bit] for cycle in window]
        for flip, polarity in ((0, "non-inverting"), (1, "inverting")):
            if all(int(value) == int(expected) ^ flip for value, expected in zip(seen, shifted)):
                return f" (it shifts as {delay} {polarity} stages)"
    return ""


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist in four-state simulation.")
    parser.add_argument("--netlist", default="build/flow/8_final.v")
    parser.add_argument("--out", default="build/scan", help="work folder")
    parser.add_argument("--simulator", default="tools/scan_sim.sh",
                        help="command that runs FILE_LIST TOP LOG in the work folder")
    parser.add_argument("--cells", type=pathlib.Path, default=CELL_DIR, help="folder of the cell models")
    parser.add_argument("--macros", nargs="+", default=MACRO_FILES, help="models of the memories")
    parser.add_argument("--chain-report", help="the layout flow's chain list, to compare lengths and clocks")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--skew", type=float, default=1.5,
                        help="ns by which each clock in turn is made late, to try the lockup latches")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for the simulation")
    parser.add_argument("--break", dest="fault", choices=("cut", "swap", "enable", "lockup"),
                        help="run on a copy with this chain fault, and pass only if exactly its chains fail")
    args = parser.parse_args()
    if not 0 <= args.skew < args.period / 2 - 2:
        parser.error("the skew must leave 2 ns between a clock edge and the bench's own steps")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cell_files = [args.cells / name for name in CELL_FILES]
    model_files = cell_files + [pathlib.Path(path) for path in args.macros]
    missing = [str(path) for path in [pathlib.Path(args.netlist), *model_files] if not path.exists()]
    if missing:
        print(f"SCAN SIM FAIL: missing {', '.join(missing)}")
        return 1

    # TRACE
    start = time.monotonic()
    outputs = read_outputs(model_files)
    try:
        netlist = Netlist(args.netlist)
        chains, orphans, shared, flop_count = trace_chains(netlist, outputs, "scan_in", "scan_out")
        expected_failures = None
        if args.fault:
            broken = out / f"broken_{args.fault}.v"
            expected_failures = break_netlist(netlist, chains, args.fault, broken)
            print(f"Fault '{args.fault}' written to {broken}, chains {sorted(expected_failures)} must fail")
            netlist = Netlist(broken)
            chains, orphans, shared, flop_count = trace_chains(netlist, outputs, "scan_in", "scan_out")
    except ChainError as error:
        print(f"SCAN SIM FAIL: {error}")
        return 1
    print(f"Traced {len(chains)} chains over {flop_count} flops and latches in {time.monotonic() - start:.1f} s")

    problems = []
    spares, orphans = spare_flops(netlist, outputs, orphans)
    print(f"Spare flops on no chain by design, every input tied and the output open: {len(spares)}")
    if orphans:
        problems.append(f"{len(orphans)} flops or latches on no chain, such as {orphans[0]}")
    if shared:
        problems.append(f"{len(shared)} flops or latches on two chains, such as {shared[0]}")
    if args.chain_report:
        listed = {}
        for line in pathlib.Path(args.chain_report).read_text().splitlines():
            words = line.split()
            if len(words) >= 3:
                listed[int(words[0])] = (words[1], int(words[2]))
        for chain in chains:
            clock, length = listed.get(chain.index, ("no clock", 0))
            if chain.error is None and (clock, length) != (chain.clock, chain.length):
                chain.error = f"the chain list gives {length} flops on {clock}"

    # SIMULATE
    traced = [chain for chain in chains if chain.error is None]
    longest = max((chain.length for chain in traced), default=0)
    cycles = 3 * longest + 64
    width = len(chains)
    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    (out / "pattern.mem").write_text("\n".join(pattern) + "\n")
    simulation_netlist(netlist, out / "netlist.v")

    # One run with the clocks in phase, then one with each clock late in turn
    clocks = sorted({clock for chain in traced for clock in chain.clocks})
    runs = [("clocks in phase", {})]
    if len(clocks) > 1 and args.skew > 0:
        runs += [(f"{clock} {args.skew:g} ns late", {clock: args.skew}) for clock in clocks]
    for run, offsets in runs:
        name = re.sub(r"\W+", "_", run)
        write_bench(out / f"scan_tb_{name}.sv", netlist, clocks, offsets, cycles, "scan_in", "scan_out", "scan_en",
                    args.period, name)
        files = [out / "netlist.v", *model_files, out / f"scan_tb_{name}.sv"]
        (out / f"scan_sim_{name}.f").write_text("".join(f"{path.resolve()}\n" for path in files))
        (out / f"scan_out_{name}.txt").unlink(missing_ok=True)

        start = time.monotonic()
        command = [str(pathlib.Path(args.simulator).resolve()), f"scan_sim_{name}.f", "scan_tb", f"scan_sim_{name}.log"]
        try:
            result = subprocess.run(command, cwd=out, timeout=args.timeout)
            verdict = None if result.returncode == 0 else f"the simulator exited with {result.returncode}"
        except subprocess.TimeoutExpired:
            verdict = f"the simulation did not end within {args.timeout:.0f} s"
        except OSError as error:
            verdict = f"the simulator did not start: {error}"
        seconds = time.monotonic() - start
        observed = []
        if (out / f"scan_out_{name}.txt").exists():
            observed = (out / f"scan_out_{name}.txt").read_text().split()
        if verdict is None and (len(observed) != cycles or any(len(line) != width for line in observed)):
            verdict = f"{len(observed)} of {cycles} cycles were recorded"
        print(f"Simulated {cycles} shift cycles at {args.period:g} ns with {run} in {seconds:.0f} s, "
              f"log in {out / f'scan_sim_{name}.log'}")
        if verdict is not None:
            problems.append(f"{run}: {verdict}")
            for chain in chains:
                chain.result = f"FAIL: {chain.error}" if chain.error else f"FAIL: not simulated with {run}"
            break
        judge(chains, pattern, observed, run)

    # REPORT
    print(f"{'chain':>5}  {'clock':<12} {'flops':>5} {'inverters':>9}  {'polarity':<13}  result")
    for chain in chains:
        polarity = "-" if chain.clock == "-" else "inverting" if chain.inverting else "non-inverting"
        print(f"{chain.index:>5}  {chain.clock:<12} {chain.length:>5} {chain.inverters:>9}  {polarity:<13}  "
              f"{chain.result}")
    for problem in problems:
        print(f"FAIL: {problem}")
    failed = {chain.index for chain in chains if chain.result != "pass"}

    if args.fault:
        if verdict is None and failed == expected_failures:
            print(f"SCAN SIM SELF-TEST PASS: fault '{args.fault}' failed chains {sorted(failed)} only")
            return 0
        print(f"SCAN SIM SELF-TEST FAIL: fault '{args.fault}' failed chains {sorted(failed)}, "
              f"expected {sorted(expected_failures)}")
        return 1
    if failed or problems:
        print(f"SCAN SIM FAIL: {len(failed)} of {len(chains)} chains failed")
        return 1
    print(f"SCAN SIM PASS: {len(chains)} chains, {sum(chain.length for chain in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
