#!/usr/bin/env python3
import argparse
import re
import sys

# The flattened miter holds two copies of a unit, whose names start with
# "reference." and "mutant.". Each flop of one copy is paired with the flop of
# the same name in the other, and each multiplier of two signals with the
# multiplier whose operands have the same names.
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$ff"}


def parse_cells(lines, module):
    cells = []
    inside = False
    cell = None
    for number, line in enumerate(lines):
        if line.startswith("module "):
            inside = line.split()[1] == module
        elif inside and line.startswith("  cell "):
            _, kind, name = line.split()
            cell = {"kind": kind, "name": name, "start": number, "ports": {}, "parameters": {}, "lines": {}}
        elif cell is not None and line.startswith("    connect "):
            port, signal = line[len("    connect \\"):].rstrip("\n").split(" ", 1)
            cell["ports"][port] = signal
            cell["lines"][port] = number
        elif cell is not None and line.startswith("    parameter "):
            _, parameter, value = line.split(None, 2)
            cell["parameters"][parameter[1:]] = value.strip()
        elif cell is not None and line.startswith("  end"):
            cell["end"] = number
            cells.append(cell)
            cell = None
    return cells


def pair_cells(cells, key, first, second, what, lonely):
    copies = [cell for cell in cells if first in key(cell) or second in key(cell)]
    by_key = {key(cell): cell for cell in copies}
    pairs = []
    for cell in copies:
        name = key(cell)
        if first in name:
            twin = by_key.get(name.replace(first, second))
            if twin is None or twin["parameters"] != cell["parameters"]:
                lonely.append(f"no twin for the {what} at {name}")
            else:
                pairs.append((cell, twin))
        elif name.replace(second, first) not in by_key:
            lonely.append(f"no twin for the {what} at {name}")
    return pairs


def cell_text(kind, name, parameters, ports):
    text = [f"  cell {kind} {name}\n"]
    text += [f"    parameter \\{parameter} {value}\n" for parameter, value in parameters.items()]
    text += [f"    connect \\{port} {signal}\n" for port, signal in ports.items()]
    return text + ["  end\n"]


def main():
    parser = argparse.ArgumentParser(description="Pair the two copies of a flattened miter for the solvers.")
    parser.add_argument("input", help="RTLIL of the flattened miter")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--first", default="reference")
    parser.add_argument("--second", default="mutant")
    parser.add_argument("--free-multipliers", action="store_true",
                        help="replace the multipliers by free values that agree on equal operands")
    args = parser.parse_args()

    lines = open(args.input).read().splitlines(keepends=True)
    top = "\\" + args.top
    first = "\\" + args.first + "."
    second = "\\" + args.second + "."
    cells = parse_cells(lines, top)
    errors = []
    wires = []
    added = []
    dropped = set()

    # POWER-UP
    # Until a flop first loads, it reads a power-up value ($anyconst) that it
    # shares with its twin, so both copies start in one unknown state, in a
    # form that the solvers can merge. Latches are left alone, because the
    # clock starts low and they are transparent then.
    # Single-bit flops are paired bit by bit, where the copies split a register differently.
    for cell in cells:
        if cell["kind"] in ("$_DFF_P_", "$_DFF_N_"):
            cell["parameters"] = {"WIDTH": 1, "CLK_POLARITY": "1'1" if cell["kind"] == "$_DFF_P_" else "1'0"}
            cell["ports"]["CLK"] = cell["ports"].pop("C")
            cell["kind"] = "$dff"
    flops = [cell for cell in cells if (cell["kind"] in FLOPS or cell["kind"].startswith("$_")) and "Q" in cell["ports"]]
    for cell in flops:
        if (first in cell["ports"]["Q"] or second in cell["ports"]["Q"]) and cell["kind"] != "$dff":
            errors.append(f"flop {cell['name']} at {cell['ports']['Q']} is a {cell['kind']}, only $dff is paired")
    # A flop without a twin, such as one whose twin is unread and was removed,
    # keeps a power-up value of its own, which is the more general case.
    lonely = []
    flop_pairs = pair_cells(flops, lambda cell: cell["ports"]["Q"], first, second, "flop", lonely)
    if not flop_pairs:
        errors.append("no flops found to pair")

    for index, pair in enumerate(flop_pairs):
        width = int(pair[0]["parameters"]["WIDTH"])
        shared = f"\\power_up_value_{index}"
        wires.append(f"  wire width {width} {shared}\n")
        added += cell_text("$anyconst", f"\\power_up_const_{index}", {"WIDTH": width}, {"Y": shared})
        for side, flop in zip(("first", "second"), pair):
            raw = f"\\power_up_raw_{side}_{index}"
            loaded = f"\\power_up_loaded_{side}_{index}"
            wires += [f"  attribute \\init {width}'{'0' * width}\n", f"  wire width {width} {raw}\n",
                      "  attribute \\init 1'0\n", f"  wire {loaded}\n"]
            lines[flop["lines"]["Q"]] = f"    connect \\Q {raw}\n"
            added += cell_text("$dff", f"\\power_up_flag_{side}_{index}",
                               {"CLK_POLARITY": flop["parameters"]["CLK_POLARITY"], "WIDTH": 1},
                               {"CLK": flop["ports"]["CLK"], "D": "1'1", "Q": loaded})
            added += cell_text("$mux", f"\\power_up_mux_{side}_{index}", {"WIDTH": width},
                               {"A": shared, "B": raw, "S": loaded, "Y": flop["ports"]["Q"]})

    # MULTIPLIERS
    # The reference's product is free, and the mutant's equals it while both
    # see the same operands. The real multipliers are one case of this, so a
    # proof holds for them, and no solver has to compare two multipliers.
    multiplier_pairs = []
    if args.free_multipliers:
        multipliers = [cell for cell in cells if cell["kind"] == "$mul"
                       and not any(re.fullmatch(r"\d+'[01]+", cell["ports"][operand]) for operand in ("A", "B"))]
        unpaired = []
        multiplier_pairs = pair_cells(multipliers, lambda cell: cell["ports"]["A"] + " * " + cell["ports"]["B"],
                                      first, second, "multiplier", unpaired)
        errors += unpaired
        for index, (reference, mutant) in enumerate(multiplier_pairs):
            dropped.update((reference["start"], mutant["start"]))
            width = int(reference["parameters"]["Y_WIDTH"])
            added += cell_text("$anyseq", f"\\product_reference_{index}", {"WIDTH": width},
                               {"Y": reference["ports"]["Y"]})
            same = []
            for operand in ("A", "B"):
                operand_width = reference["parameters"][f"{operand}_WIDTH"]
                equal = f"\\product_same_{operand.lower()}_{index}"
                wires.append(f"  wire {equal}\n")
                added += cell_text("$eq", f"\\product_compare_{operand.lower()}_{index}",
                                   {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": operand_width,
                                    "B_WIDTH": operand_width, "Y_WIDTH": 1},
                                   {"A": reference["ports"][operand], "B": mutant["ports"][operand], "Y": equal})
                same.append(equal)
            both = f"\\product_same_{index}"
            free = f"\\product_free_{index}"
            wires += [f"  wire {both}\n", f"  wire width {width} {free}\n"]
            added += cell_text("$and", f"\\product_both_{index}",
                               {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                               {"A": same[0], "B": same[1], "Y": both})
            added += cell_text("$anyseq", f"\\product_mutant_{index}", {"WIDTH": width}, {"Y": free})
            added += cell_text("$mux", f"\\product_select_{index}", {"WIDTH": width},
                               {"A": free, "B": reference["ports"]["Y"], "S": both, "Y": mutant["ports"]["Y"]})

    if errors:
        for error in errors:
            print(f"prepare_miter: {error}", file=sys.stderr)
        return 1

    # WRITE
    skip_until = None
    ends = {cell["start"]: cell["end"] for cell in cells}
    out = []
    inside = False
    for number, line in enumerate(lines):
        if skip_until is not None:
            if number == skip_until:
                skip_until = None
            continue
        if number in dropped:
            skip_until = ends[number]
            while out and out[-1].startswith("  attribute "):
                out.pop()
            continue
        if line.startswith("module "):
            inside = line.split()[1] == top
            out.append(line)
            if inside:
                out += wires
            continue
        if inside and line.startswith("end"):
            out += added
            inside = False
        out.append(line)
    open(args.output, "w").write("".join(out))
    for message in lonely:
        print(f"prepare_miter: {message}, its power-up value is its own")
    print(f"prepare_miter: {len(flop_pairs)} flop pairs share their power-up value, "
          f"{len(multiplier_pairs)} multiplier pairs are free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
