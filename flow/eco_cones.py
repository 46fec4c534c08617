#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_logic as logic  # noqa: E402

SCAN_PORTS = ("scan_out",)
HELD_LOW = {"port:scan_en": 0}


def prove(first, second, cells, names, work, label, constants=None, rounds=12):
    """Splits the named sinks into equal and differing by a combinational proof.
    Returns the differing names; raises if the prover gives no verdict."""
    first_sinks = logic.sinks(first, cells, SCAN_PORTS)
    second_sinks = logic.sinks(second, cells, SCAN_PORTS)
    pairs = {name: (first_sinks[name], second_sinks[name]) for name in names}
    return prove_pairs(first, second, cells, pairs, work, label, constants, rounds)


def prove_pairs(first, second, cells, pairs, work, label, constants=None, rounds=12):
    """Names of the pairs {name: (first net, second net)} whose functions differ."""
    cache = {}
    leaves = (logic.net_leaves(first, cells, [nets[0] for nets in pairs.values()]) |
              logic.net_leaves(second, cells, [nets[1] for nets in pairs.values()]))
    pending = sorted(pairs)
    differing = []
    for attempt in range(rounds):
        if not pending:
            return differing
        first_file = work / f"{label}_first.blif"
        second_file = work / f"{label}_second.blif"
        logic.write_blif_nets(first, cells, [pairs[name][0] for name in pending], pending, first_file, cache,
                              leaves, constants)
        logic.write_blif_nets(second, cells, [pairs[name][1] for name in pending], pending, second_file, cache,
                              leaves, constants)
        log = work / f"{label}_cec_{attempt}.log"
        with open(log, "w") as handle:
            subprocess.run([PROVER, "-c", f"cec -T {PROOF_SECONDS} -C {PROOF_CONFLICTS} {first_file} {second_file}"],
                           stdout=handle, stderr=subprocess.STDOUT, check=False, timeout=2 * PROOF_SECONDS)
        text = log.read_text()
        if "Networks are equivalent" in text:
            return differing
        failed = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", text)
        if "NOT EQUIVALENT" not in text or failed is None:
            raise RuntimeError(f"no verdict from the prover, see {log}")
        by_blif = {"O_" + logic.blif_name(name): name for name in pending}
        found = {by_blif[word] for word in failed.group(1).split() if word in by_blif}
        if not found:
            raise RuntimeError(f"the prover named no known output, see {log}")
        # The counterexample refutes every other pair that it tells apart as well
        found |= counterexample_splits(first, second, cells, pairs, pending, text, leaves, constants)
        print(f"{label}: proof {attempt} refutes {len(found)} of {len(pending)}", flush=True)
        differing.extend(sorted(found))
        pending = [name for name in pending if name not in found]
    raise RuntimeError(f"still differing after {rounds} proofs; see {work}")


def counterexample_splits(first, second, cells, pairs, pending, text, leaves, constants):
    match = re.search(r"^INPUT:(.*)$", text, re.M)
    if match is None:
        return set()
    by_blif = {"L_" + logic.blif_name(leaf): leaf for leaf in leaves}
    values = dict(constants or {})
    for name, value in re.findall(r"(\S+) = 1'h([01])", match.group(1)):
        if name in by_blif:
            values[by_blif[name]] = int(value)
    for leaf in leaves:
        values.setdefault(leaf, 0)
    left = logic.Simulator(first, cells, 1, values).evaluate([pairs[name][0] for name in pending], 0, logic.BIASES)
    right = logic.Simulator(second, cells, 1, values).evaluate([pairs[name][1] for name in pending], 0, logic.BIASES)

    def value(net, values):
        return 1 if net == "1'b1" else 0 if net == "1'b0" else values[net]

    return {name for name in pending if value(pairs[name][0], left) != value(pairs[name][1], right)}


# COMPARE
def changed_sinks(old, new, cells, work):
    old_sinks = logic.sinks(old, cells, SCAN_PORTS)
    new_sinks = logic.sinks(new, cells, SCAN_PORTS)
    gone = sorted(set(old_sinks) - set(new_sinks))
    added = sorted(set(new_sinks) - set(old_sinks))
    common = sorted(set(old_sinks) & set(new_sinks))
    reasons = {}

    # New state in the cone, then a counterexample by simulation, then the proof
    new_leaves = {name.rsplit("/", 1)[0] for name in added}
    for name in common:
        _gates, leaves = logic.cone(new, cells, new_sinks[name])
        if any(leaf.rsplit("/", 1)[0] in new_leaves for leaf, _net in leaves):
            reasons[name] = "reads new state"
    rest = [name for name in common if name not in reasons]
    for name in logic.compare_sinks(old, new, cells, rest):
        reasons[name] = "simulation"
    rest = [name for name in common if name not in reasons]
    for name in prove(old, new, cells, rest, work, "compare"):
        reasons[name] = "proof"
    return added, gone, reasons


# CLOCKS
def clock_root(netlist, cells, net):
    """The port or clock gate behind a clock net, through buffers and inverters."""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ValueError(f"clock net {net} has no driver")
        if driver[0] == "port":
            return "port", driver[1], ""
        instance, pin = driver
        cell = cells[logic.base_master(instance.master)]
        if cell.sequential:
            return "pin", instance.name, pin
        inputs = cell.inputs()
        if len(inputs) != 1:
            raise ValueError(f"clock net {net} passes {instance.name}, which is not a buffer")
        net = instance.pins[inputs[0]]
    raise ValueError(f"clock net {net} too deep")


# REUSE
# A net of the new netlist whose simulated values equal those of a 1.0 net is taken from the
# layout, so the patch keeps to the logic that really changed. The import's proof covers
# every net so taken.
def signatures(netlist, cells, nets, rounds=8, width=2048):
    simulator = logic.Simulator(netlist, cells, width, HELD_LOW)
    values = {net: [] for net in nets}
    for round_index in range(rounds):
        computed = simulator.evaluate(nets, 1000 + round_index, logic.BIASES)
        for net in nets:
            values[net].append(computed[net])
    found = {}
    for net, words in values.items():
        if all(word == 0 for word in words) or all(word == simulator.mask for word in words):
            continue
        digest = hashlib.blake2b(b"".join(word.to_bytes(width // 8, "little") for word in words),
                                 digest_size=16).digest()
        found[net] = digest
    return found


def layout_matches(new, layout, cells, sink_nets, new_state):
    """Nets of the new netlist's cones that a net of the layout may compute, by simulation.
    Nets that read new registers are never taken."""
    cone_nets = set()
    for net in sink_nets:
        gates, _leaves = logic.cone(new, cells, net, skip_buffers=True)
        for instance in gates.values():
            cone_nets.update(net for pin, net in instance.pins.items()
                             if cells[logic.base_master(instance.master)].directions.get(pin) == "output")
    cone_nets = sorted(net for net in cone_nets if net in new.drivers)
    layout_nets = sorted(net for net, driver in layout.drivers.items() if driver[0] != "port")
    new_signatures = signatures(new, cells, cone_nets)
    by_signature = {}
    for net, digest in signatures(layout, cells, layout_nets).items():
        driver = layout.drivers[net][0]
        # Scan, clock and tie cells are never taken
        if driver.master.startswith(("TIE", "ICG", "DLL")) or net.startswith("clknet"):
            continue
        by_signature.setdefault(digest, net)
    matches = {}
    for net, digest in new_signatures.items():
        if digest not in by_signature:
            continue
        _gates, leaves = logic.cone(new, cells, net)
        if any(leaf.rsplit("/", 1)[0] in new_state for leaf, _net in leaves):
            continue
        matches[net] = by_signature[digest]
    return matches


def proved_matches(new, layout, cells, sink_nets, matches, work):
    """Drops the matches at the edge of the patch that the proof refutes, until none is left."""
    for attempt in range(20):
        gates = {}
        used = set()
        for net in sink_nets:
            patch_cone(new, cells, net, matches, gates, used)
        pairs = {net: (net, matches[net]) for net in used}
        differing = prove_pairs(new, layout, cells, pairs, work, f"match_{attempt}", HELD_LOW, rounds=400)
        if not differing:
            return matches, len(pairs)
        for net in differing:
            del matches[net]
    raise RuntimeError("matches still refuted after 20 proofs")


# EDITS
def db_name(name):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_") + ("_" if name.endswith("_") else "")


def reference(netlist, cells, net, matches=None):
    """How the layout finds a net of the new netlist that the cones read."""
    net = logic.through_buffers(netlist, cells, net)
    if matches and net in matches:
        return ["layout", matches[net]]
    if net in ("1'b0", "1'b1"):
        return ["tie", net[-1]]
    driver = netlist.drivers.get(net)
    if driver is None:
        raise ValueError(f"net {net} of the new netlist has no driver")
    if driver[0] == "port":
        return ["port", driver[1]]
    instance, pin = driver
    if logic.is_leaf_cell(cells[logic.base_master(instance.master)]):
        return ["pin", instance.name, pin]
    return ["new", db_name(net)]


def patch_cone(netlist, cells, net, matches, gates, used=None):
    """Gates to copy behind a net, stopping at leaves and at nets that the layout has."""
    stack = [net]
    seen = set()
    while stack:
        net = logic.through_buffers(netlist, cells, stack.pop())
        if net in seen or net.startswith("1'b"):
            continue
        if net in matches:
            if used is not None:
                used.add(net)
            continue
        seen.add(net)
        if logic.leaf_name(netlist, cells, net) is not None:
            continue
        instance, _pin = netlist.drivers[net]
        gates[instance.name] = instance
        cell = cells[logic.base_master(instance.master)]
        stack.extend(instance.pins.get(name, "1'b0") for name in cell.inputs())


def plan_edits(old, new, cells, added, reasons, matches):
    new_sinks = logic.sinks(new, cells, SCAN_PORTS)
    targets = added + sorted(reasons)
    gates = {}
    for name in targets:
        patch_cone(new, cells, new_sinks[name], matches, gates)

    lines = []
    created_nets = set()
    new_state = sorted({name.rsplit("/", 1)[0] for name in added})
    new_instances = []
    for key in new_state:
        found = [instance for instance in new.instances.values() if logic.register_key(instance.name) == key]
        if len(found) != 1:
            raise ValueError(f"{key} matches {len(found)} cells of the new netlist")
        new_instances.append(found[0])
    for instance in new_instances:
        lines.append(["cell", instance.name, instance.master])
    for instance in gates.values():
        lines.append(["cell", db_name(instance.name), instance.master])

    def output_net(net):
        name = db_name(net)
        if name not in created_nets:
            created_nets.add(name)
            lines.append(["net", name])
        return name

    connections = []
    for instance in new_instances:
        cell = cells[logic.base_master(instance.master)]
        for pin, net in sorted(instance.pins.items()):
            direction = cell.directions.get(pin)
            if direction == "output":
                connections.append(["connect", instance.name, pin, "new", output_net(net)])
            elif pin in ("CLK",):
                kind, root, root_pin = clock_root(new, cells, net)
                connections.append(["clock", instance.name, pin, kind, root] + ([root_pin] if root_pin else []))
            elif pin == "SE":
                connections.append(["connect", instance.name, pin] + reference(new, cells, net))
    for instance in gates.values():
        cell = cells[logic.base_master(instance.master)]
        for pin, net in sorted(instance.pins.items()):
            if cell.directions.get(pin) == "output":
                connections.append(["connect", db_name(instance.name), pin, "new", output_net(net)])
            else:
                connections.append(["connect", db_name(instance.name), pin] + reference(new, cells, net, matches))
    for name in targets:
        net = new_sinks[name]
        source = reference(new, cells, net, matches)
        if name.startswith("port:"):
            connections.append(["port", name[5:]] + source)
            continue
        key, pin = name.rsplit("/", 1)
        instance = next((item for item in new_instances if logic.register_key(item.name) == key), None)
        if instance is not None:
            connections.append(["connect", instance.name, pin] + source)
        else:
            found = [item.name for item in old.instances.values() if logic.register_key(item.name) == key]
            if len(found) != 1:
                raise ValueError(f"{key} matches {len(found)} cells of the old netlist")
            connections.append(["reconnect", found[0], pin] + source)
    return lines + connections, new_instances, gates


def command_plan(args):
    started = time.monotonic()
    cells = logic.load_library(args.lib)
    old = logic.read_verilog(args.old, cells)
    new = logic.read_verilog(args.new, cells)
    work = pathlib.Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    added, gone, reasons = changed_sinks(old, new, cells, work)
    if gone:
        raise SystemExit(f"the new netlist lacks {len(gone)} inputs of registers or ports, such as {gone[:5]}")
    matches = {}
    edge = 0
    if args.layout:
        layout = logic.read_verilog(args.layout, cells)
        new_sinks = logic.sinks(new, cells, SCAN_PORTS)
        sink_nets = [new_sinks[name] for name in added + sorted(reasons)]
        new_state = {name.rsplit("/", 1)[0] for name in added}
        matches = layout_matches(new, layout, cells, sink_nets, new_state)
        matches, edge = proved_matches(new, layout, cells, sink_nets, matches, work)
    edits, new_instances, gates = plan_edits(old, new, cells, added, reasons, matches)
    with open(work / "edits.tsv", "w") as handle:
        for line in edits:
            handle.write("\t".join(line) + "\n")

    changed_registers = sorted({name.rsplit("/", 1)[0] for name in reasons})
    lines = [f"New netlist: {args.new}", f"Old netlist: {args.old}",
             f"New registers and clock gates: {len(new_instances)}",
             f"Changed register inputs: {len(reasons)} on {len(changed_registers)} registers",
             f"Gates copied from the new netlist: {len(gates)}",
             f"Nets of the cones found in the layout: {len(matches)}, {edge} of them read by the patch and proved"]
    named = []
    if args.named:
        named = [line.split("#")[0].strip() for line in pathlib.Path(args.named).read_text().splitlines()]
        named = [name for name in named if name]
        unnamed = [name for name in changed_registers if not any(match(pattern, name) for pattern in named)]
        unchanged = [pattern for pattern in named if not any(match(pattern, name) for name in changed_registers)]
        lines.append(f"Named as changed in {args.named}: {len(named)} patterns; changed but not named: "
                     f"{len(unnamed)}; named but not changed: {len(unchanged)}")
        lines.extend(f"  changed, not named: {name}" for name in unnamed)
        lines.extend(f"  named, not changed: {name}" for name in unchanged)
    lines.append("")
    lines.append("New registers and clock gates")
    lines.extend(f"  {instance.name}  {instance.master}" for instance in new_instances)
    lines.append("")
    lines.append("Changed inputs, with the evidence")
    lines.extend(f"  {name}  {reasons[name]}" for name in sorted(reasons))
    lines.append(f"Run time: {time.monotonic() - started:.0f} s")
    (work / "compare.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    (work / "changed_registers.txt").write_text("".join(name + "\n" for name in changed_registers))


def match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# CHECK
def command_check(args):
    """The layout's netlist must compute every register input and port of the new netlist."""
    cells = logic.load_library(args.lib)
    layout = logic.read_verilog(args.layout, cells)
    new = logic.read_verilog(args.new, cells)
    work = pathlib.Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    layout_sinks = logic.sinks(layout, cells, SCAN_PORTS)
    new_sinks = logic.sinks(new, cells, SCAN_PORTS)
    missing = sorted(set(new_sinks) - set(layout_sinks))
    extra = sorted(name for name in set(layout_sinks) - set(new_sinks) if not name.startswith("scan_lockup"))
    names = sorted(set(new_sinks) & set(layout_sinks))
    differing = prove(layout, new, cells, names, work, "check", HELD_LOW)
    lines = [f"Register inputs and ports compared: {len(names)}",
             f"Missing in the layout: {len(missing)}", f"Only in the layout: {len(extra)}",
             f"Differing: {len(differing)}"]
    lines.extend(f"  missing {name}" for name in missing[:50])
    lines.extend(f"  only in the layout {name}" for name in extra[:50])
    lines.extend(f"  differing {name}" for name in differing[:50])
    verdict = "PASS" if not (missing or extra or differing) else "FAIL"
    lines.append(f"Logic check: {verdict}")
    (work / "check.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


PROVER = "yosys-abc"
PROOF_SECONDS = 1800
PROOF_CONFLICTS = 1000000


def main():
    global PROVER
    parser = argparse.ArgumentParser(description="Cones of the functional ECO between two netlists.")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, for cell functions")
    parser.add_argument("--prover", default=PROVER, help="ABC binary for the combinational proofs")
    sub = parser.add_subparsers(dest="command", required=True)
    plan = sub.add_parser("plan", help="find new and changed registers and write the edits")
    plan.add_argument("--old", required=True)
    plan.add_argument("--new", required=True)
    plan.add_argument("--named", help="registers that the RTL change names as changed")
    plan.add_argument("--layout", help="netlist of the start layout, whose nets the cones may reuse")
    plan.add_argument("--out", required=True)
    check = sub.add_parser("check", help="prove the layout's netlist against the new netlist")
    check.add_argument("--layout", required=True)
    check.add_argument("--new", required=True)
    check.add_argument("--out", required=True)
    args = parser.parse_args()
    PROVER = args.prover
    if args.command == "plan":
        command_plan(args)
        return 0
    return command_check(args)


if __name__ == "__main__":
    sys.exit(main())
