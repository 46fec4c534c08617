#!/usr/bin/env python3
"""Writes and checks the scan chain description of a hand-off set.

The description is a DEF SCANCHAINS section in the order that the final netlist
shifts: each chain from its scan_in bit to its scan_out bit, every flop entered by
SI and left by QN, the lockup latch by D and Q with no bit of its own. Comments
above the section give each chain's clocks, flop count, inverters and polarity,
which DEF has no words for.

  write  traces the netlist and writes the description
  merge  writes the layout's final DEF with the description's section added, for
         the layout tool's DEF reader to list the chains back
  check  fails unless the description is the one that the netlist gives now, every
         element is a component of the final DEF with a scan flop or lockup latch
         master, every end is a port of the DEF, and each chain's clocks and bits
         are those of the layout flow's chain list, and, with --read-back, unless
         the layout tool read the same chains, partitions, elements and bits
  test   writes broken copies of the description, of the DEF, of the chain list
         and of the read-back listing, and passes only if the check fails on
         each of them
"""
import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_sim  # noqa: E402  (the scan shift simulation's netlist reader and chain tracer)

FLOP_PINS = ("SI", "QN")
LATCH_PINS = ("D", "Q")
ENABLE = "scan_en"


class CheckError(Exception):
    pass


# TRACE
def trace(netlist_path, model_files):
    try:
        outputs = scan_sim.read_outputs(model_files)
        netlist = scan_sim.Netlist(netlist_path)
        chains, orphans, shared, _ = scan_sim.trace_chains(netlist, outputs, "scan_in", "scan_out")
    except scan_sim.ChainError as error:
        raise CheckError(f"{netlist_path}: {error}")
    problems = [f"chain {chain.index} {chain.error}" for chain in chains if chain.error]
    # Unused spare flops stay off the chains by design, as the scan shift simulation lists them
    _, orphans = scan_sim.spare_flops(netlist, outputs, orphans)
    if orphans:
        problems.append(f"{len(orphans)} flops or latches on no chain, such as {orphans[0]}")
    if shared:
        problems.append(f"{len(shared)} flops or latches on two chains, such as {shared[0]}")
    if problems:
        raise CheckError(f"{netlist_path}: " + "; ".join(problems))
    if ENABLE not in netlist.ports:
        raise CheckError(f"{netlist_path}: no port {ENABLE}")
    ports = (netlist.port_bits("scan_in"), netlist.port_bits("scan_out"))
    return netlist.module, chains, ports


# DEF names: the netlist's escaped identifier without its backslash, with the bus
# characters escaped as the layout's DEF writes them
def def_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"([\[\]])", r"\\\1", name)


def element(instance, kind):
    if kind == "flop":
        return (def_name(instance.name), FLOP_PINS[0], FLOP_PINS[1], None)
    return (def_name(instance.name), LATCH_PINS[0], LATCH_PINS[1], 0)


def render(design, source, chains, ports):
    clocks = sorted({clock for chain in chains for clock in chain.clocks})
    lines = [
        f"# Scan chains of {design}, traced from the final netlist {source} by scripts/scan_def.py.",
        f"# Shift: {ENABLE} = 1, which also opens every clock gate; {' and '.join(clocks)} in phase.",
        "# Each flop shifts from SI to QN and so inverts; a lockup latch (BITS 0) passes D to Q",
        "# while its clock is low and adds no shift cycle. The block is hard, so each chain is a",
        "# partition of its own and no element may move to another chain.",
        "#",
        f"# {'chain':<6} {'clocks':<12} {'flops':>5} {'inverters':>9}  polarity",
    ]
    for chain in chains:
        polarity = "inverting" if chain.inverting else "non-inverting"
        lines.append(f"# {chain.index:<6} {chain.clock:<12} {chain.length:>5} {chain.inverters:>9}  {polarity}")
    lines += [
        "",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        "",
        f"SCANCHAINS {len(chains)} ;",
    ]
    for chain, start, stop in zip(chains, *ports):
        lines.append(f"- chain_{chain.index}")
        lines.append(f"  + PARTITION chain_{chain.index}")
        lines.append(f"  + START PIN {start}")
        lines.append("  + ORDERED")
        for instance, kind in chain.links:
            name, pin_in, pin_out, bits = element(instance, kind)
            text = f"    {name} ( IN {pin_in} ) ( OUT {pin_out} )"
            if bits is not None:
                text += f" ( BITS {bits} )"
            lines.append(text)
        lines.append(f"  + STOP PIN {stop} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    return "\n".join(lines)


# READING THE DESCRIPTION
# A small reader of the section as written above; any other word fails
def tokens(text):
    for number, line in enumerate(text.splitlines(), 1):
        for word in line.split("#", 1)[0].split():
            yield number, word


def read_description(text):
    words = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise CheckError(f"the description ends early, expecting {expected or 'a word'}")
        number, word = words[position]
        if expected is not None and word != expected:
            raise CheckError(f"line {number}: '{word}' where '{expected}' belongs")
        position += 1
        return word

    def peek():
        return words[position][1] if position < len(words) else None

    def phrase(*keys):
        """Takes the fixed words of a phrase and returns the word that follows them."""
        for key in keys:
            take(key)
        return take()

    header = {}
    for key, value in (("VERSION", "5.8"), ("DIVIDERCHAR", '"/"'), ("BUSBITCHARS", '"[]"')):
        take(key)
        take(value)
        take(";")
    header["design"] = phrase("DESIGN")
    take(";")
    count_word = phrase("SCANCHAINS")
    if not count_word.isdigit():
        raise CheckError(f"SCANCHAINS gives '{count_word}', not a count")
    take(";")
    chains = []
    while peek() == "-":
        name = phrase("-")
        partition = phrase("+", "PARTITION")
        start = phrase("+", "START", "PIN")
        take("+")
        take("ORDERED")
        elements = []
        while peek() != "+":
            component = take()
            pin_in = phrase("(", "IN")
            take(")")
            pin_out = phrase("(", "OUT")
            take(")")
            bits = None
            if peek() == "(":
                bits_word = phrase("(", "BITS")
                if not bits_word.isdigit():
                    raise CheckError(f"BITS '{bits_word}' of {component} is not a count")
                bits = int(bits_word)
                take(")")
            elements.append((component, pin_in, pin_out, bits))
        stop = phrase("+", "STOP", "PIN")
        take(";")
        chains.append({"name": name, "partition": partition, "start": start, "stop": stop, "elements": elements})
    take("END")
    take("SCANCHAINS")
    take("END")
    take("DESIGN")
    if position != len(words):
        raise CheckError(f"line {words[position][0]}: '{words[position][1]}' after END DESIGN")
    if int(count_word) != len(chains):
        raise CheckError(f"SCANCHAINS gives {count_word} chains, the section holds {len(chains)}")
    return header, chains


# THE LAYOUT'S DEF
def read_layout(path):
    components = {}
    pins = set()
    design = None
    section = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and section is None and len(words) > 1:
            design = words[1]
        elif words[0] in ("COMPONENTS", "PINS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            components[words[1]] = words[2]
        elif section == "PINS" and words[0] == "-":
            pins.add(words[1])
    if not components or not pins or design is None:
        raise CheckError(f"{path}: no DESIGN, COMPONENTS or PINS section")
    return design, components, pins


def read_chain_list(path):
    listed = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
            raise CheckError(f"{path} line {number}: not 'chain clocks flops lockup': {line!r}")
        listed[int(words[0])] = (words[1], int(words[2]))
    return listed


def read_back(path):
    """The layout tool's listing: a chain line, then an element line for each element."""
    chains = []
    done = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if done is not None:
            raise CheckError(f"{path} line {number}: {line!r} after the end line")
        if len(words) == 3 and words[0] == "chain":
            chains.append({"name": words[1], "partitions": words[2].split(","), "elements": []})
        elif len(words) == 3 and words[0] == "element" and chains and words[2].isdigit():
            chains[-1]["elements"].append((words[1], int(words[2])))
        elif len(words) == 4 and words[:2] == ["HANDOFF-SCAN", "done"] and words[2].isdigit():
            done = int(words[2])
        else:
            raise CheckError(f"{path} line {number}: not a chain, element or end line: {line!r}")
    if done is None:
        raise CheckError(f"{path}: no end line, so the reading did not finish")
    if done != len(chains):
        raise CheckError(f"{path}: the end line gives {done} chains, the listing holds {len(chains)}")
    return chains


def compare_read_back(described, listed):
    failures = []
    if len(described) != len(listed):
        return [f"the layout tool read {len(listed)} chains, the description has {len(described)}"]
    for chain, read in zip(described, listed):
        label = f"chain {chain['name']}"
        if read["name"] != chain["name"] or read["partitions"] != [chain["partition"]]:
            failures.append(f"{label}: the layout tool read chain {read['name']} in partitions "
                            f"{','.join(read['partitions'])}")
            continue
        wanted = [(name, 1 if bits is None else bits) for name, _, _, bits in chain["elements"]]
        if read["elements"] != wanted:
            index = next((i for i, (a, b) in enumerate(zip(read["elements"], wanted)) if a != b),
                         min(len(read["elements"]), len(wanted)))
            failures.append(f"{label}: the layout tool read {len(read['elements'])} elements, the description "
                            f"has {len(wanted)}, first difference at element {index}")
    return failures


# CHECK
def check(args):
    failures = []
    design, chains, ports = trace(args.netlist, model_files(args))
    expected = render(args.design or design, args.source or args.netlist, chains, ports)
    text = pathlib.Path(args.description).read_text()
    if text != expected:
        found, wanted = text.splitlines(), expected.splitlines()
        line = next((index for index, (a, b) in enumerate(zip(found, wanted)) if a != b),
                    min(len(found), len(wanted)))
        failures.append(f"line {line + 1} is not what the netlist gives: found "
                        f"{found[line] if line < len(found) else 'the end'!r}, expected "
                        f"{wanted[line] if line < len(wanted) else 'the end'!r}")

    header, described = read_description(text)
    layout_design, components, pins = read_layout(args.def_file)
    if header["design"] != layout_design:
        failures.append(f"the description is of design {header['design']}, the layout of {layout_design}")
    listed = read_chain_list(args.chain_report)
    if len(described) != len(listed):
        failures.append(f"{len(described)} chains described, the chain list has {len(listed)}")
    partitions = [chain["partition"] for chain in described]
    if len(set(partitions)) != len(partitions):
        failures.append("two chains share a partition, so a tool may move elements between them")
    if args.read_back:
        failures += compare_read_back(described, read_back(args.read_back))
    for index, chain in enumerate(described):
        label = f"chain {index} ({chain['name']})"
        for end in (chain["start"], chain["stop"]):
            if end not in pins:
                failures.append(f"{label}: {end} is not a port of the layout")
        bits = 0
        for component, pin_in, pin_out, count in chain["elements"]:
            master = components.get(component)
            base = scan_sim.base_name(master) if master else None
            if master is None:
                failures.append(f"{label}: {component} is not a component of the layout")
            elif scan_sim.SCAN_FLOP.match(base):
                if (pin_in, pin_out, count) != (*FLOP_PINS, None):
                    failures.append(f"{label}: flop {component} is not entered by SI and left by QN with one bit")
                bits += 1
            elif scan_sim.LOCKUP.match(base):
                if (pin_in, pin_out, count) != (*LATCH_PINS, 0):
                    failures.append(f"{label}: lockup latch {component} is not D to Q with BITS 0")
            else:
                failures.append(f"{label}: {component} is a {master}, neither a scan flop nor a lockup latch")
        traced = chains[index] if index < len(chains) else None
        clock, length = listed.get(index, ("no clock", 0))
        if bits != length:
            failures.append(f"{label}: {bits} bits described, the chain list gives {length}")
        if traced is not None and traced.clock != clock:
            failures.append(f"{label}: the netlist shifts on {traced.clock}, the chain list gives {clock}")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: and {len(failures) - 20} more")
    if failures:
        print(f"SCAN DEF FAIL: {args.description}")
        return 1
    flops = sum(chain.length for chain in chains)
    read = f", as the layout tool read them back in {args.read_back}" if args.read_back else ""
    print(f"SCAN DEF PASS: {args.description} gives the {len(chains)} chains of {args.netlist} "
          f"({flops} flops) in order, on components and ports of {args.def_file} and with the "
          f"clocks and lengths of {args.chain_report}{read}")
    return 0


def model_files(args):
    files = [args.cells / name for name in scan_sim.CELL_FILES] + [pathlib.Path(path) for path in args.macros]
    missing = [str(path) for path in [pathlib.Path(args.netlist), *files] if not path.exists()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    return files


def write(args):
    design, chains, ports = trace(args.netlist, model_files(args))
    text = render(args.design or design, args.source or args.netlist, chains, ports)
    out = pathlib.Path(args.description)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"wrote {out}: {len(chains)} chains, {sum(chain.length for chain in chains)} flops")
    return 0


def merge(args):
    text = pathlib.Path(args.description).read_text()
    read_description(text)
    start, end = text.index("\nSCANCHAINS ") + 1, text.index("END SCANCHAINS") + len("END SCANCHAINS")
    layout = pathlib.Path(args.def_file).read_text()
    if re.search(r"^SCANCHAINS\b", layout, re.M):
        raise CheckError(f"{args.def_file} has a SCANCHAINS section already")
    place = layout.rfind("\nEND DESIGN")
    if place < 0:
        raise CheckError(f"{args.def_file} has no END DESIGN")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(layout[:place + 1] + text[start:end] + "\n\n" + layout[place + 1:])
    print(f"wrote {out}: {args.def_file} with the scan chains of {args.description}")
    return 0


# SELF-TEST
def broken_copies(text, layout_text, chain_text, listing_text):
    """Each broken copy: (name, description, layout DEF, chain list, read-back listing)."""
    lines = text.splitlines(keepends=True)
    flops = [index for index, line in enumerate(lines) if line.endswith("( OUT QN )\n")]
    latch = next((index for index, line in enumerate(lines) if "( BITS 0 )" in line), None)
    if len(flops) < 3:
        raise CheckError("the description has fewer than three flops to break")
    first, second = flops[0], flops[1]
    copies = []

    swapped = list(lines)
    swapped[first], swapped[second] = swapped[second], swapped[first]
    copies.append(("two flops swapped", "".join(swapped), layout_text, chain_text, listing_text))

    dropped = list(lines)
    del dropped[flops[-1]]
    copies.append(("a flop left out", "".join(dropped), layout_text, chain_text, listing_text))

    copies.append(("a stray word", text.replace("END SCANCHAINS", "END SCANCHAINS\nFOO ;", 1), layout_text,
                   chain_text, listing_text))
    recounted = re.sub(r"^SCANCHAINS (\d+) ;", lambda m: f"SCANCHAINS {int(m.group(1)) + 1} ;", text, count=1,
                       flags=re.M)
    copies.append(("a wrong chain count", recounted, layout_text, chain_text, listing_text))
    if latch is not None:
        unbitted = list(lines)
        unbitted[latch] = unbitted[latch].replace(" ( BITS 0 )", "")
        copies.append(("the lockup latch counted as a bit", "".join(unbitted), layout_text, chain_text,
                       listing_text))

    # The description as it is, with the layout or the chain list broken
    name = lines[first].split()[0]
    if f"- {name} " not in layout_text:
        raise CheckError(f"component {name} not found in the layout DEF to break")
    copies.append(("a described flop missing from the layout", text,
                   layout_text.replace(f"- {name} ", f"- {name}_gone ", 1), chain_text, listing_text))
    copies.append(("the layout of another design", text,
                   re.sub(r"^DESIGN (\S+) ;", r"DESIGN \1_other ;", layout_text, count=1, flags=re.M), chain_text,
                   listing_text))
    port = re.search(r"\+ START PIN (\S+)", text).group(1)
    copies.append(("a chain's start missing from the layout's ports", text,
                   layout_text.replace(f"- {port} + NET", f"- {port}_gone + NET", 1), chain_text, listing_text))
    chain_lines = chain_text.splitlines(keepends=True)
    words = chain_lines[0].split()
    chain_lines[0] = f"{words[0]} {words[1]} {int(words[2]) + 1} {words[3]}\n"
    copies.append(("a chain one flop longer in the chain list", text, layout_text, "".join(chain_lines),
                   listing_text))
    chain_lines = chain_text.splitlines(keepends=True)
    words = chain_lines[0].split()
    chain_lines[0] = f"{words[0]} other_clk {words[2]} {words[3]}\n"
    copies.append(("a chain on another clock in the chain list", text, layout_text, "".join(chain_lines),
                   listing_text))

    # The layout tool's listing broken: two elements read in another order, one element
    # read with no bit, and a reading that did not finish
    listing = listing_text.splitlines(keepends=True)
    elements = [index for index, line in enumerate(listing) if line.startswith("element ")]
    reordered = list(listing)
    reordered[elements[0]], reordered[elements[1]] = reordered[elements[1]], reordered[elements[0]]
    copies.append(("two elements read back in another order", text, layout_text, chain_text, "".join(reordered)))
    unbitted = list(listing)
    unbitted[elements[0]] = re.sub(r" 1$", " 0", unbitted[elements[0]].rstrip("\n")) + "\n"
    copies.append(("a flop read back with no bit", text, layout_text, chain_text, "".join(unbitted)))
    copies.append(("a reading that did not finish", text, layout_text, chain_text, "".join(listing[:-1])))
    return copies


def self_test(args):
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(args.description).read_text()
    layout_text = pathlib.Path(args.def_file).read_text()
    chain_text = pathlib.Path(args.chain_report).read_text()
    listing_text = pathlib.Path(args.read_back).read_text()
    common = [sys.executable, __file__, "check", "--netlist", args.netlist, "--cells", str(args.cells),
              "--macros", *args.macros]
    if args.design:
        common += ["--design", args.design]
    if args.source:
        common += ["--source", args.source]

    def run(description, layout, chains, listing):
        result = subprocess.run(common + ["--description", str(description), "--def", str(layout),
                                          "--chain-report", str(chains), "--read-back", str(listing)],
                                capture_output=True, text=True)
        return result.returncode, (result.stdout + result.stderr).strip().splitlines()

    missed = []
    code, output = run(args.description, args.def_file, args.chain_report, args.read_back)
    if code != 0:
        print("\n".join(output[-5:]))
        print("SCAN DEF SELF-TEST FAIL: the check fails on the description as written")
        return 1
    print("unbroken: passes")
    originals = {".scan.def": (text, args.description), ".def": (layout_text, args.def_file),
                 ".chains.txt": (chain_text, args.chain_report), ".list": (listing_text, args.read_back)}
    for number, (name, *contents) in enumerate(broken_copies(text, layout_text, chain_text, listing_text)):
        paths = []
        for suffix, content in zip(originals, contents):
            original, original_path = originals[suffix]
            if content is original:
                paths.append(original_path)
            else:
                path = work / f"broken_{number}{suffix}"
                path.write_text(content)
                paths.append(str(path))
        code, output = run(*paths)
        reason = next((line for line in output if line.startswith("FAIL:")), output[-1] if output else "no output")
        if code == 0:
            missed.append(name)
            print(f"{name}: PASSES, not caught")
        else:
            print(f"{name}: fails ({reason})")
    if missed:
        print(f"SCAN DEF SELF-TEST FAIL: {len(missed)} broken copies pass")
        return 1
    print("SCAN DEF SELF-TEST PASS: the check fails on every broken copy")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the scan chain description (DEF SCANCHAINS) "
                                                 "of a hand-off set.")
    parser.add_argument("action", choices=("write", "merge", "check", "test"))
    parser.add_argument("--netlist", help="the final netlist (write, check, test)")
    parser.add_argument("--description", required=True, help="the scan chain description to write or check")
    parser.add_argument("--def", dest="def_file", help="the layout's final DEF (merge, check, test)")
    parser.add_argument("--out", help="the DEF to write (merge)")
    parser.add_argument("--read-back", help="the layout tool's listing of the merged DEF's chains (check, test)")
    parser.add_argument("--chain-report", help="the layout flow's chain list (check, test)")
    parser.add_argument("--design", help="DESIGN name, by default the netlist's module")
    parser.add_argument("--source", help="how the header names the netlist, by default its path")
    parser.add_argument("--cells", type=pathlib.Path, default=scan_sim.CELL_DIR, help="folder of the cell models")
    parser.add_argument("--macros", nargs="+", default=scan_sim.MACRO_FILES, help="models of the memories")
    parser.add_argument("--work", help="folder for the broken copies (test)")
    args = parser.parse_args()
    if args.action != "merge" and not args.netlist:
        parser.error(f"{args.action} needs --netlist")
    if args.action in ("check", "test") and not (args.def_file and args.chain_report):
        parser.error(f"{args.action} needs --def and --chain-report")
    if args.action == "test" and not (args.work and args.read_back):
        parser.error("test needs --work and --read-back")
    if args.action == "merge" and not (args.def_file and args.out):
        parser.error("merge needs --def and --out")
    try:
        return {"write": write, "merge": merge, "check": check, "test": self_test}[args.action](args)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        print(f"SCAN DEF FAIL: {args.description}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
