#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

NETS = re.compile(r"^NETS (\d+) ;\n(.*?)^END NETS\n", re.M | re.S)
PINS_PER_LINE = 8


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_patch(path):
    patch = json.loads(Path(path).read_text())
    if not isinstance(patch, dict) or not patch.get("cells") or not patch.get("nets"):
        raise ValueError(f"{path} has no cells or no nets")
    return patch


def targets(patch):
    """The net that the patch gives each pin it connects, and the pins it takes off a net."""
    placed = {}
    removed = set()

    def put(pin, net):
        pin = tuple(pin)
        if placed.get(pin, net) != net:
            raise ValueError(f"the patch puts {pin[0]} {pin[1]} on {placed[pin]} and {net}")
        placed[pin] = net

    for net in patch["nets"]:
        kind = net.get("kind")
        if kind == "new":
            for pin in net["pins"]:
                put(pin, net["name"])
        elif kind == "branched":
            for pin in net["added"]:
                put(pin, net["name"])
        elif kind == "cut":
            put(net["new_driver"], net["name"])
            removed.add((net["name"], tuple(net["old_driver"])))
        elif kind in ("tie", "detached"):
            removed.update((net["name"], tuple(pin)) for pin in net["removed"])
        else:
            raise ValueError(f"net {net.get('name')} of unknown kind {kind}")
    for cell in patch["cells"]:
        for pin, net in cell["pins"].items():
            put((cell["instance"], pin), net)
    return placed, removed


# NETS SECTION
def split_statement(statement):
    """Name, pins and the rest (from the first + on) of one net statement."""
    tokens = list(re.finditer(r"\S+", statement))
    name = tokens[1].group()
    pins = []
    position = 2
    while position < len(tokens):
        word = tokens[position].group()
        if word in ("+", ";"):
            return name, pins, statement[tokens[position].start():]
        if word != "(":
            raise ValueError(f"net {name}: unexpected {word}")
        close = next(index for index in range(position, len(tokens)) if tokens[index].group() == ")")
        pins.append((tokens[position + 1].group(), tokens[position + 2].group()))
        position = close + 1
    raise ValueError(f"net {name} has no ;")


def join_statement(name, pins, rest):
    groups = [" ".join(f"( {instance} {pin} )" for instance, pin in pins[start:start + PINS_PER_LINE])
              for start in range(0, len(pins), PINS_PER_LINE)] or [""]
    head = f"    - {name} {groups[0]}".rstrip()
    return head + "".join(f"\n      {group}" for group in groups[1:]) + " " + rest


def apply(text, patch):
    placed, removed = targets(patch)
    match = NETS.search(text)
    if not match:
        raise ValueError("no NETS section")
    statements = re.findall(r"^\s*- .*?;[ \t]*\n", match.group(2), re.M | re.S)
    if len(statements) != int(match.group(1)):
        raise ValueError(f"NETS {match.group(1)} heads {len(statements)} statements")

    # PINS OFF THEIR OLD NETS
    written = []
    found = set()
    taken = set()
    for statement in statements:
        name, pins, rest = split_statement(statement)
        net = unescape(name)
        found.add(net)
        kept = []
        for instance, pin in pins:
            key = (unescape(instance), pin)
            if (net, key) in removed:
                taken.add((net, key))
            if (net, key) in removed or (key in placed and placed[key] != net):
                continue
            kept.append((instance, pin))
        written.append([name, net, kept, rest, statement if kept == pins else None])
    missing = sorted(removed - taken)
    if missing:
        raise ValueError(f"the patch takes {missing[0][1][0]} {missing[0][1][1]} off {missing[0][0]}, "
                         f"which does not hold it")

    # PINS ON THEIR NEW NETS
    by_name = {entry[1]: entry for entry in written}
    for net in patch["nets"]:
        if net["kind"] == "new":
            if net["name"] in found:
                raise ValueError(f"new net {net['name']} is already in the layout")
            entry = [escape(net["name"]), net["name"], [], "+ USE SIGNAL ;\n", None]
            written.append(entry)
            by_name[net["name"]] = entry
        elif net["name"] not in found:
            raise ValueError(f"{net['kind']} net {net['name']} is not in the layout")
    for (instance, pin), net in sorted(placed.items()):
        entry = by_name[net]
        if (instance, pin) not in [(unescape(i), p) for i, p in entry[2]]:
            entry[2].append((escape(instance), pin))
            entry[4] = None

    # Nets that the patch leaves alone keep their text
    body = "".join(original or join_statement(name, pins, rest) for name, _, pins, rest, original in written)
    return text[:match.start()] + f"NETS {len(written)} ;\n{body}END NETS\n" + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Writes a layout with the connections of a metal fix patch "
                                                 "made in its NETS section alone, without wiring")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fix", required=True, help="the patch (JSON)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        patch = read_patch(args.fix)
        text = apply(Path(args.def_file).read_text(), patch)
    except (OSError, ValueError, KeyError, StopIteration, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"wrote {args.out}: {len(patch['cells'])} spares connected by {len(patch['nets'])} nets of the patch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
