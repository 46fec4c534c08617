#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_sim  # noqa: E402  (netlist reader, chain tracer and simulation copy)

TEMPLATE = pathlib.Path(__file__).resolve().parent / "counter_case_tb.sv"
MARKER = "// @DESIGN@"
WIDTH = 32
TOP = (1 << WIDTH) - 1
ERRORS = 5
COUNTERS = (               # in the bench's order: name, offset, register, value loaded through the chains
    ("FRAMING_ERRORS", 0x18, "framing_errors", 0xFFFFFFFD),
    ("CONFIG_ERRORS", 0x1C, "config_errors", 0xFFFFFFFC),
)
COUNTER_FLOP = re.compile(r"^\\?u_control\.(\w+)\[(\d+)\]\$_SDFFE_PP0P_$")
BENCH_PORTS = {
    "input": ["clk", "axi_clk", "rst_n", "s_axi_aresetn", "scan_en", "scan_in", "sample_in_data", "sample_in_first",
              "sample_in_valid", "s_axi_awaddr", "s_axi_awvalid", "s_axi_wdata", "s_axi_wstrb", "s_axi_wvalid",
              "s_axi_bready", "s_axi_araddr", "s_axi_arvalid", "s_axi_rready"],
    "output": ["scan_out", "sample_in_ready", "s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid",
               "s_axi_arready", "s_axi_rdata", "s_axi_rresp", "s_axi_rvalid"],
}
CLOCKS = ("clk", "axi_clk")


class CaseError(Exception):
    pass


# FIX PATCH
def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def apply_patch(netlist, patch, path):
    """Writes a copy of the netlist with the fix patch's connections made."""
    assigned = {}

    def connect(instance, pin, net):
        if assigned.setdefault((instance, pin), net) != net:
            raise CaseError(f"the patch puts pin {pin} of {instance} on {assigned[(instance, pin)]} and on {net}")

    for cell in patch["cells"]:
        for pin, net in cell["pins"].items():
            connect(cell["instance"], pin, net)
    for net in patch["nets"]:
        if net["kind"] == "new":
            for instance, pin in net["pins"]:
                connect(instance, pin, net["name"])
        elif net["kind"] == "branched":
            for instance, pin in net["added"]:
                connect(instance, pin, net["name"])
        elif net["kind"] == "cut":
            connect(*net["new_driver"], net["name"])
    for net in patch["nets"]:
        moved = {"cut": [net.get("old_driver")], "tie": net.get("removed", []),
                 "detached": net.get("removed", [])}.get(net["kind"], [])
        for instance, pin in moved:
            if assigned.get((instance, pin), net["name"]) == net["name"]:
                raise CaseError(f"the patch takes pin {pin} of {instance} off {net['name']} and puts it on no other net")

    statements = list(netlist.statements)
    for (instance, pin), net in assigned.items():
        key = instance if instance in netlist.instances else f"\\{instance}"
        if key not in netlist.instances:
            raise CaseError(f"the patch names instance {instance}, which is not in the netlist")
        index = netlist.instances[key].index
        if re.search(r"\.\s*" + pin + r"\s*\(", statements[index]):
            statements[index] = scan_sim.replace_pin(statements[index], pin, escape(net))
        else:
            close = statements[index].rindex(")")
            statements[index] = f"{statements[index][:close]},\n    .{pin}({escape(net)}){statements[index][close:]}"
    new_nets = sorted(net["name"] for net in patch["nets"] if net["kind"] == "new")
    scan_sim.write_module(path, netlist, [f" wire {escape(name)}" for name in new_nets] + statements)
    return len(assigned), len(new_nets)


# CHAINS AND COUNTER BITS
def counter_bits(netlist, outputs, chains):
    """Gives each counter bit its chain, its unload cycle and its polarity at scan_out."""
    drivers = scan_sim.driver_map(netlist, outputs)
    inputs = netlist.input_bits()
    places = {}
    for chain, end in zip(chains, netlist.port_bits("scan_out")):
        _, steps = scan_sim.trace_back(end, drivers, inputs, scan_sim.scan_step)
        flip = 0
        position = chain.length
        for instance, kind in steps:  # scan_out end first
            if kind == "inverter":
                flip ^= 1
            elif kind == "flop":
                flip ^= 1  # the flop's own QN
                position -= 1
                places[instance.name] = (chain.index, chain.length - 1 - position, flip)

    bits = {register: [None] * WIDTH for _, _, register, _ in COUNTERS}
    for name, instance in netlist.instances.items():
        match = COUNTER_FLOP.match(name)
        if not match or match.group(1) not in bits:
            continue
        register, bit = match.group(1), int(match.group(2))
        if bit >= WIDTH or bits[register][bit] is not None:
            raise CaseError(f"unexpected counter flop {name}")
        if name not in places:
            raise CaseError(f"counter flop {name} is on no chain")
        bits[register][bit] = places[name]
    for register, places in bits.items():
        missing = [bit for bit, place in enumerate(places) if place is None]
        if missing:
            raise CaseError(f"no flop for {register} bits {missing}")
    return bits


def check_chain_report(path, chains):
    listed = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 3 or not words[0].isdigit():
            raise CaseError(f"cannot read the chain list line {line!r}")
        listed[int(words[0])] = (words[1], int(words[2]))
    for chain in chains:
        if listed.get(chain.index) != (chain.clock, chain.length):
            raise CaseError(f"chain {chain.index} has {chain.length} flops on {chain.clock}, "
                            f"the chain list gives {listed.get(chain.index)}")


# BENCH
def write_bench(path, netlist, chains, bits):
    template = TEMPLATE.read_text()
    if template.count(MARKER) != 1:
        raise CaseError(f"the bench template holds {template.count(MARKER)} design markers, expected one")
    for direction, names in BENCH_PORTS.items():
        for name in names:
            if netlist.ports.get(name, (None,))[0] != direction:
                raise CaseError(f"the netlist has no {direction} port {name}")

    lines = ["  // DESIGN UNDER TEST"]
    for port, (direction, msb, lsb) in netlist.ports.items():
        vector = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  logic{vector} {scan_sim.escaped(port)};")
    connections = ",\n    ".join(f".{port}({scan_sim.escaped(port)})" for port in netlist.ports)
    lines += [f"  {netlist.module} dut (\n    {connections});", ""]

    lines += ["  // CHAINS AND COUNTERS",
              f"  localparam int CHAINS = {len(chains)};",
              f"  localparam int LONGEST = {max(chain.length for chain in chains)};",
              f"  localparam int COUNTERS = {len(COUNTERS)};",
              f"  localparam int WIDTH = {WIDTH};",
              f"  localparam int ERRORS = {ERRORS};",
              "  int chain_length [CHAINS];",
              "  bit chain_inverting [CHAINS];",
              "  string counter_name [COUNTERS];",
              "  logic [15:0] counter_offset [COUNTERS];",
              "  logic [WIDTH-1:0] counter_start [COUNTERS];",
              "  int bit_chain [COUNTERS][WIDTH];",
              "  int bit_cycle [COUNTERS][WIDTH];",
              "  bit bit_flip [COUNTERS][WIDTH];",
              "",
              "  task automatic load_tables;"]
    for chain in chains:
        lines.append(f"    chain_length[{chain.index}] = {chain.length}; "
                     f"chain_inverting[{chain.index}] = {int(chain.inverting)};")
    for number, (name, offset, register, start) in enumerate(COUNTERS):
        lines.append(f'    counter_name[{number}] = "{name}"; counter_offset[{number}] = 16\'h{offset:04x}; '
                     f"counter_start[{number}] = {WIDTH}'h{start:08x};")
        for bit, (chain, cycle, flip) in enumerate(bits[register]):
            lines.append(f"    bit_chain[{number}][{bit}] = {chain}; bit_cycle[{number}][{bit}] = {cycle}; "
                         f"bit_flip[{number}][{bit}] = {flip};")
    lines += ["  endtask", "", "  task automatic idle_inputs;"]
    for port, (direction, _, _) in netlist.ports.items():
        if direction == "input" and port not in CLOCKS:
            lines.append(f"    {scan_sim.escaped(port)} = '0;")
    lines += ["  endtask"]
    path.write_text("// Written by scripts/counter_case.py\n" + template.replace(MARKER, "\n".join(lines)))


# VERDICT
def judge(log_lines, expect_wrap):
    values = {}
    for line in log_lines:
        match = re.match(r"COUNTER (\w+) (\w+) (\S+)$", line.strip())
        if match:
            values.setdefault(match.group(1), {})[match.group(2)] = match.group(3).lower()
    problems, wrapped = [], []
    for name, _, _, start in COUNTERS:
        seen = values.get(name, {})
        missing = [step for step in ("reset", "loaded", "errors", "read", "unloaded") if step not in seen]
        if missing:
            problems.append(f"{name}: the bench gave no {', '.join(missing)} value")
            continue
        if seen["reset"] != "0" * (WIDTH // 4):
            problems.append(f"{name}: the chains unloaded {seen['reset']} after reset, not 0, so the chain "
                            f"positions or polarities are wrong")
        if seen["loaded"] != f"{start:08x}":
            problems.append(f"{name}: reads {seen['loaded']} over AXI4-Lite after the chains loaded {start:08x}")
        if seen["errors"] != str(ERRORS):
            problems.append(f"{name}: {seen['errors']} errors were made, not {ERRORS}")
        if seen["read"] != seen["unloaded"]:
            problems.append(f"{name}: reads {seen['read']} over AXI4-Lite but the chains unloaded {seen['unloaded']}")
        wrap = f"{(start + ERRORS) & TOP:08x}"
        if seen["read"] == seen["unloaded"] == f"{TOP:08x}":
            print(f"{name}: {start:08x} loaded, {ERRORS} errors, stops at {TOP:08x}")
        elif seen["read"] == seen["unloaded"] == wrap:
            wrapped.append(name)
            print(f"{name}: {start:08x} loaded, {ERRORS} errors, wrapped to {wrap}")
            if not expect_wrap:
                problems.append(f"{name} wrapped to {wrap} after {ERRORS} errors from {start:08x}, expected {TOP:08x}")
        else:
            problems.append(f"{name} is {seen['read']} after {ERRORS} errors from {start:08x}, "
                            f"expected {TOP:08x}")
    return problems, wrapped


def main():
    parser = argparse.ArgumentParser(
        description="Load the error counters near the top through the scan chains, make errors at the ports and "
                    "check that both counters stop at all ones.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", default="tools/scan_sim.sh",
                        help="command that runs FILE_LIST TOP LOG in the work folder")
    parser.add_argument("--cells", type=pathlib.Path, default=scan_sim.CELL_DIR, help="folder of the cell models")
    parser.add_argument("--macros", nargs="*", default=scan_sim.MACRO_FILES, help="models of the memories")
    parser.add_argument("--chain-report", help="the layout flow's chain list, to compare lengths and clocks")
    parser.add_argument("--patch", help="metal fix patch (JSON) to connect in a copy of the netlist first")
    parser.add_argument("--expect-wrap", action="store_true",
                        help="the netlist has no fix: pass only if the case fails because both counters wrap")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for the simulation")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    model_files = [args.cells / name for name in scan_sim.CELL_FILES] + [pathlib.Path(path) for path in args.macros]
    inputs = [pathlib.Path(args.netlist), TEMPLATE, *model_files] + ([pathlib.Path(args.patch)] if args.patch else [])
    missing = [str(path) for path in inputs if not path.exists()]
    if missing:
        print(f"COUNTER CASE FAIL: missing {', '.join(missing)}")
        return 1

    # TRACE
    start = time.monotonic()
    outputs = scan_sim.read_outputs(model_files)
    try:
        netlist = scan_sim.Netlist(args.netlist)
        if args.patch:
            patched = out / "patched.v"
            pins, nets = apply_patch(netlist, json.loads(pathlib.Path(args.patch).read_text()), patched)
            print(f"Patch {args.patch}: {pins} pins connected, {nets} new nets, copy in {patched}")
            netlist = scan_sim.Netlist(patched)
        chains, orphans, shared, _ = scan_sim.trace_chains(netlist, outputs, "scan_in", "scan_out")
        broken = [f"chain {chain.index} {chain.error}" for chain in chains if chain.error]
        spares, orphans = scan_sim.spare_flops(netlist, outputs, orphans)
        if orphans:
            broken.append(f"{len(orphans)} flops or latches on no chain, such as {orphans[0]}")
        if shared:
            broken.append(f"{len(shared)} flops or latches on two chains, such as {shared[0]}")
        if broken:
            raise CaseError(", ".join(broken))
        if args.chain_report:
            check_chain_report(args.chain_report, chains)
        bits = counter_bits(netlist, outputs, chains)
        write_bench(out / "counter_tb.sv", netlist, chains, bits)
        scan_sim.simulation_netlist(netlist, out / "netlist.v")
    except (scan_sim.ChainError, CaseError, KeyError, ValueError) as error:
        print(f"COUNTER CASE FAIL: {error}")
        return 1
    print(f"Traced {len(chains)} chains of {min(c.length for c in chains)} to {max(c.length for c in chains)} flops "
          f"({len(spares)} spare flops off the chains) and wrote the bench in {time.monotonic() - start:.0f} s")

    # SIMULATE
    files = [out / "netlist.v", *model_files, out / "counter_tb.sv"]
    (out / "counter_tb.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    log = out / "counter_tb.log"
    log.unlink(missing_ok=True)
    start = time.monotonic()
    command = [str(pathlib.Path(args.simulator).resolve()), "counter_tb.f", "counter_case_tb", log.name]
    try:
        result = subprocess.run(command, cwd=out, timeout=args.timeout)
        verdict = None if result.returncode == 0 else f"the simulator exited with {result.returncode}"
    except subprocess.TimeoutExpired:
        verdict = f"the simulation did not end within {args.timeout:.0f} s"
    except OSError as error:
        verdict = f"the simulator did not start: {error}"
    print(f"Simulated in {time.monotonic() - start:.0f} s, log in {log}")
    log_lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    for line in log_lines:
        if line.startswith("BENCH FAIL"):
            print(line)
    if verdict is None and "BENCH END" not in (line.strip() for line in log_lines):
        verdict = "the bench did not reach its end"

    # REPORT
    problems, wrapped = judge(log_lines, args.expect_wrap) if verdict is None else ([verdict], [])
    names = [name for name, _, _, _ in COUNTERS]
    if args.expect_wrap:
        if not problems and wrapped == names:
            print(f"COUNTER CASE PASS: the case fails on this netlist, and only because {' and '.join(names)} wrap")
            return 0
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"COUNTER CASE FAIL: expected both counters to wrap and nothing else to fail, "
              f"{len(wrapped)} wrapped and {len(problems)} other problems")
        return 1
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"COUNTER CASE FAIL: {problems[0]}")
        return 1
    print(f"COUNTER CASE PASS: {' and '.join(names)} stop at {TOP:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
