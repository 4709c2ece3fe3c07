#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", default=r"u_storage.g_group\[0\].g_lane\[0\].u_bank.u_even.u_read_gate.u_cell")
    options = parser.parse_args()

    text = open(options.layout).read()
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    place = re.compile(r"^(\s*- " + re.escape(options.instance) + r" \S+ \+ PLACED \( )(\d+) (\d+)( \) \S+)", re.M)
    found = place.search(text)
    if not die or not found:
        print(f"no die area or no placed {options.instance} in {options.layout}", file=sys.stderr)
        return 1

    # the gate goes to the far corner of the die, on the site grid
    x = (int(die.group(3)) - 20000) // 54 * 54
    y = int(die.group(2))
    text = text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}" + text[found.end():]
    with open(options.output, "w") as moved:
        moved.write(text)
    print(f"{options.instance} moved from ({found.group(2)}, {found.group(3)}) to ({x}, {y})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
