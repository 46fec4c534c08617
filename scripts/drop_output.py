#!/usr/bin/env python3
import re
import sys


def main():
    netlist, port, copy = sys.argv[1:4]
    text = open(netlist).read()
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\s*;",
                             re.MULTILINE)
    text, found = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if not found:
        sys.exit(f"{netlist}: no output declaration of {port}")
    header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.DOTALL)
    match = header.search(text)
    ports = [name.strip() for name in match.group(2).split(",")]
    kept = [name for name in ports if name.lstrip("\\") != port]
    if len(kept) == len(ports):
        sys.exit(f"{netlist}: {port} is not in the port list")
    text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
