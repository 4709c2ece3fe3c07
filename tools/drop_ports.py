#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires.

Usage: drop_ports.py NETLIST TOP PORT... > OUT
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    path, top, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(path).read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"{path}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{path}: {top} has no port {', '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if not count:
            sys.exit(f"{path}: no output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
