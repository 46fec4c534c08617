#!/usr/bin/env python3
import argparse
import itertools
import json
import pathlib
import re
import subprocess
import sys
import tempfile

COMBINATIONAL = {
    "$not", "$logic_not", "$and", "$or", "$xor", "$xnor", "$logic_and", "$logic_or",
    "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$eq", "$ne", "$mux", "$buf", "$pos",
}
MAX_OTHERS = 16
RESET_FLOPS = {"$sdff", "$sdffe", "$sdffce"}
FLOPS = RESET_FLOPS | {"$dff", "$dffe"}


class Fault(Exception):
    pass


def read_list(path):
    files = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            files.append(line)
    return files


def elaborate(yosys, files, top, parameters, folder):
    netlist = pathlib.Path(folder) / "netlist.json"
    overrides = " ".join(f"-G {name}={value}" for name, value in parameters)
    # Keep the hierarchy until the flops are found, so that each flop's name
    # carries the path of the instance that holds it.
    script = (f"read_slang --keep-hierarchy --top {top} {overrides} {' '.join(files)}; "
              f"hierarchy -top {top}; proc; opt_clean; opt_expr; opt_clean; opt_dff -nodffe; opt_clean; "
              f"flatten; write_json {netlist}")
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise Fault(f"synthesis front end failed:\n{result.stdout}{result.stderr}")
    return json.loads(netlist.read_text())["modules"][top]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        self.driver[bit] = (name, port)
        self.port_bits = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                self.port_bits[bit] = (name, port["direction"])
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                index = offset + (width - 1 - position if net.get("upto") else position)
                self.names.setdefault(bit, []).append((name, index, width, offset))

    def all_flops(self, name):
        for bit in self.module["netnames"][name]["bits"]:
            source = self.driver.get(bit)
            if not source or self.cells[source[0]]["type"] not in FLOPS or source[1] != "Q":
                return False
        return True

    def top_name(self, bit):
        for name, index, width, offset in self.names.get(bit, []):
            if "." not in name:
                return name if width == 1 else f"{name}[{index}]"
        raise Fault(f"bit {bit} has no name at the top")

    def cone(self, bit, sources, leaves, others, seen):
        if bit in ("0", "1") or bit in seen:
            return
        seen.add(bit)
        if bit in sources:
            leaves.add(bit)
            return
        cell = self.cells[self.driver[bit][0]] if bit in self.driver else None
        if cell is None or cell["type"] not in COMBINATIONAL:
            others.add(bit)
            return
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                for input_bit in cell["connections"][port]:
                    self.cone(input_bit, sources, leaves, others, seen)

    def describe(self, bit):
        names = self.names.get(bit)
        return f"{names[0][0]}[{names[0][1]}]" if names else f"net {bit}"

    def evaluate(self, bit, values):
        if bit in ("0", "1"):
            return int(bit)
        if bit in values:
            return values[bit]
        cell = self.cells[self.driver[bit][0]]
        port = self.driver[bit][1]
        position = cell["connections"][port].index(bit)
        signal = {name: [self.evaluate(b, values) for b in cell["connections"][name]]
                  for name, direction in cell["port_directions"].items() if direction == "input"}
        kind = cell["type"]
        if kind in ("$buf", "$pos"):
            return signal["A"][position]
        if kind == "$not":
            return 1 - signal["A"][position]
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a, b = signal["A"], signal["B"]
            a = a[position] if position < len(a) else 0
            b = b[position] if position < len(b) else 0
            return {"$and": a & b, "$or": a | b, "$xor": a ^ b, "$xnor": 1 - (a ^ b)}[kind]
        if kind == "$mux":
            return signal["B" if signal["S"][0] else "A"][position]
        if position != 0:
            return 0
        if kind == "$logic_not":
            return int(not any(signal["A"]))
        if kind == "$logic_and":
            return int(any(signal["A"]) and any(signal["B"]))
        if kind == "$logic_or":
            return int(any(signal["A"]) or any(signal["B"]))
        if kind in ("$reduce_or", "$reduce_bool"):
            return int(any(signal["A"]))
        if kind == "$reduce_and":
            return int(all(signal["A"]))
        if kind == "$reduce_xor":
            return sum(signal["A"]) % 2
        if kind in ("$eq", "$ne"):
            width = max(len(signal["A"]), len(signal["B"]))
            a = signal["A"] + [0] * (width - len(signal["A"]))
            b = signal["B"] + [0] * (width - len(signal["B"]))
            return int((a == b) == (kind == "$eq"))
        raise Fault(f"no evaluation for {kind}")

    def clock_root(self, bit, depth=0):
        if bit in self.port_bits:
            return self.port_bits[bit][0]
        if depth > 8 or bit not in self.driver:
            raise Fault(f"clock {self.describe(bit)} has no root port")
        cell = self.cells[self.driver[bit][0]]
        roots = set()
        if cell["type"] in ("$and", "$buf", "$pos"):
            # The kit's clock gate model ands the clock with a latch output.
            for port, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                for input_bit in cell["connections"][port]:
                    source = self.driver.get(input_bit)
                    if source and self.cells[source[0]]["type"] == "$dlatch":
                        continue
                    roots.add(self.clock_root(input_bit, depth + 1))
        if len(roots) != 1:
            raise Fault(f"clock {self.describe(bit)} has roots {sorted(roots)}")
        return roots.pop()


def assigned_in(cell, leaf):
    sources = cell["attributes"].get("src", "")
    pattern = re.compile(rf"\b{re.escape(leaf)}\s*(\[[^;=]*\])?\s*<=")
    for source in sources.split("|"):
        path = pathlib.Path(source.split(":")[0])
        if path.is_file() and pattern.search(path.read_text()):
            return True
    return False


def instance_path(cell_name):
    if not cell_name.startswith("$flatten"):
        return ""
    body = cell_name[len("$flatten"):]
    return body[:body.rindex(".$")].replace("\\", "")


def collect(netlist, reset_ports):
    # Reset sources: the reset ports and the flops that register them
    sources = {}
    for bit, (name, direction) in netlist.port_bits.items():
        if name in reset_ports and direction == "input":
            sources[bit] = name
    ports = set(sources)
    for cell in netlist.cells.values():
        if cell["type"] == "$dff" and cell["connections"]["D"][0] in ports:
            sources[cell["connections"]["Q"][0]] = netlist.top_name(cell["connections"]["Q"][0])
    order = sorted(sources, key=lambda bit: sources[bit])

    registers = []
    skipped = []
    for name, cell in netlist.cells.items():
        if cell["type"] not in RESET_FLOPS:
            continue
        srst = cell["connections"]["SRST"][0]
        leaves, others = set(), set()
        netlist.cone(srst, set(sources), leaves, others, set())
        if not leaves:
            # A constant load under a data condition, such as a saturation
            skipped.append((netlist.describe(cell["connections"]["Q"][0]), "no reset in the condition"))
            continue
        if len(others) > MAX_OTHERS:
            raise Fault(f"the reset condition of {name} also reads {len(others)} other signals")
        polarity = int(str(cell["parameters"]["SRST_POLARITY"]), 2)
        # A reset level counts only if it forces the condition whatever the other
        # signals are, since a constant load of the same value may share it.
        table = 0
        others = sorted(others)
        for values in itertools.product((0, 1), repeat=len(order)):
            assignment = dict(zip(order, values))
            if all(netlist.evaluate(srst, {**assignment, **dict(zip(others, other_values))}) == polarity
                   for other_values in itertools.product((0, 1), repeat=len(others))):
                table |= 1 << int("".join(str(v) for v in values), 2)
        if table == 0:
            skipped.append((netlist.describe(cell["connections"]["Q"][0]), "no reset level forces the condition"))
            continue
        value = cell["parameters"]["SRST_VALUE"]
        value = value if isinstance(value, str) else format(value, f"0{len(cell['connections']['Q'])}b")
        if set(value) - {"0", "1"}:
            raise Fault(f"reset value {value} of {name} is not a constant")
        value_bits = list(reversed(value))
        path = instance_path(name)
        clock = netlist.clock_root(cell["connections"]["CLK"][0])
        for position, bit in enumerate(cell["connections"]["Q"]):
            owner = [(n, i, w, o) for n, i, w, o in netlist.names.get(bit, [])
                     if n.rsplit(".", 1)[0] == path or (not path and "." not in n)]
            if len(owner) > 1:
                # An assigned alias, such as a status word, also holds the bit
                owner = [item for item in owner if netlist.all_flops(item[0])]
            if len(owner) > 1:
                # and so does a port assigned from the register
                owner = [item for item in owner if assigned_in(cell, item[0].rsplit(".", 1)[-1])]
            if len(owner) != 1:
                raise Fault(f"flop {name} bit {position} has names {owner} in {path or 'the top'}")
            registers.append((clock, table, owner[0], value_bits[position]))
    return [sources[bit] for bit in order], registers, skipped


def slices(bits):
    # (name, width, offset) -> list of (msb, lsb, value) over consecutive bits
    bits = sorted(bits, key=lambda item: item[0])
    runs = []
    for index, value in bits:
        if runs and runs[-1][0] == index - 1:
            runs[-1] = (index, runs[-1][1], value + runs[-1][2])
        else:
            runs.append((index, index, value))
    return runs


def describe_table(table, names):
    # Most conditions are an OR of low reset levels, written as such
    count = len(names)
    for mask in range(1, 1 << count):
        chosen = [names[i] for i in range(count) if mask >> (count - 1 - i) & 1]
        candidate = 0
        for index in range(1 << count):
            levels = format(index, f"0{count}b")
            if any(levels[i] == "0" and names[i] in chosen for i in range(count)):
                candidate |= 1 << index
        if candidate == table:
            return " or ".join(chosen) + " low"
    return f"table {table:#x} over {', '.join(names)}"


def emit(names, registers, top, source_lists, parameters, generator):
    domains = {}
    for clock, table, (name, index, width, offset), value in registers:
        domains.setdefault((clock, table), {}).setdefault((name, width, offset), []).append((index, value))
    lines = []
    setting = ", ".join(f"{name} = {value}" for name, value in parameters) or "default parameters"
    lines.append(f"// Generated by {generator} from {' '.join(source_lists)} ({setting}). Do not edit.")
    lines.append("`timescale 1ns/1ps")
    lines.append("")
    lines.append("module reset_value_rules (")
    clocks = sorted({clock for clock, _ in domains})
    ports = [f"  input logic clk_{clock}" for clock in clocks]
    ports.append(f"  input logic [{len(names) - 1}:0] resets")
    connections = [f"  .clk_{clock} ({clock})" for clock in clocks]
    connections.append(f"  .resets ({{{', '.join(names)}}})")
    bodies = []
    for number, ((clock, table), fields) in enumerate(sorted(domains.items())):
        entries = []
        for (name, width, offset), bits in sorted(fields.items()):
            for msb, lsb, value in slices(bits):
                whole = msb == offset + width - 1 and lsb == offset
                reference = name if whole else (f"{name}[{msb}]" if msb == lsb else f"{name}[{msb}:{lsb}]")
                entries.append((reference, msb - lsb + 1, value))
        total = sum(size for _, size, _ in entries)
        ports.append(f"  input logic [{total - 1}:0] domain_{number}")
        connections.append(f"  .domain_{number} ({{\n    " + ",\n    ".join(r for r, _, _ in entries) + "\n  })")
        body = []
        body.append(f"  // DOMAIN {number}: {len(entries)} registers on {clock}, reset while {describe_table(table, names)}")
        body.append(f"  localparam logic [{(1 << len(names)) - 1}:0] RESET_{number} = {1 << len(names)}'b{table:0{1 << len(names)}b};")
        body.append(f"  bit reset_{number} = 1'b0;")
        body.append(f"  longint checks_{number} = 0;")
        body.append("")
        body.append(f"  always @(posedge clk_{clock}) begin")
        body.append(f"    reset_{number} <= $isunknown(resets) ? 1'b0 : RESET_{number}[resets];")
        body.append(f"    if (reset_{number} && !$isunknown(resets) && !RESET_{number}[resets]) begin")
        body.append(f"      checks_{number}++;")
        body.append(f"      $display(\"RESET VALUES checked: domain_{number} ({len(entries)} registers on {clock}) at %0t\", $time);")
        position = total
        for reference, size, value in entries:
            position -= size
            field = f"domain_{number}[{position + size - 1}:{position}]" if size > 1 else f"domain_{number}[{position}]"
            body.append(f"      if ({field} !== {size}'b{value})")
            body.append(f"        $error(\"RESET VALUE {reference}: %b after the reset, {size}'b{value} expected\", {field});")
        body.append("    end")
        body.append("  end")
        body.append("")
        bodies.append((number, clock, len(entries), body))
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    for _, _, _, body in bodies:
        lines.extend(body)
    lines.append("  final begin")
    lines.append("    string file_name;")
    lines.append("    int file;")
    lines.append("    if ($value$plusargs(\"gate_rules_log=%s\", file_name)) begin")
    lines.append("      file = $fopen(file_name, \"a\");")
    for number, clock, count, _ in bodies:
        lines.append(f"      $fdisplay(file, \"reset domain_{number} {clock} {count} %0d\", checks_{number});")
    lines.append("      $fclose(file);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"bind {top} reset_value_rules u_reset_value_rules (")
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Write a bound checker that every register with a reset value holds it "
                    "in the first cycle after its reset ends, from the RTL's reset branches.")
    parser.add_argument("--list", action="append", required=True, help="file list, in order")
    parser.add_argument("--top", default="mmoe_tower")
    parser.add_argument("--design", default="design.json", help="names the reset ports")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="list of registers and skipped constant loads")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    reset_ports = {design["reset"]["port"]} | {reset["port"] for reset in design.get("more_resets", [])}
    parameters = [tuple(item.split("=", 1)) for item in args.parameter]
    files = [file for source in args.list for file in read_list(source)]
    try:
        with tempfile.TemporaryDirectory() as folder:
            module = elaborate(args.yosys, files, args.top, parameters, folder)
        netlist = Netlist(module)
        names, registers, skipped = collect(netlist, reset_ports)
    except Fault as fault:
        print(f"FAIL: {fault}")
        return 1
    if not registers:
        print("FAIL: no register with a reset value was found")
        return 1
    text = emit(names, registers, args.top, args.list, parameters, pathlib.Path(sys.argv[0]).as_posix())
    pathlib.Path(args.out).write_text(text)
    if args.report:
        with open(args.report, "w") as report:
            for clock, table, (name, index, width, offset), value in sorted(registers):
                report.write(f"{clock} {table:#06x} {name}[{index}] {value}\n")
            for name, reason in sorted(skipped):
                report.write(f"skipped {name}: {reason}\n")
    flops = len({(name, index) for _, _, (name, index, _, _), _ in registers})
    print(f"{args.out}: {flops} reset flop bits, {len(skipped)} constant loads under data conditions left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
