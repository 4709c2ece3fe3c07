#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

RECT = re.compile(r"(RECT\s+)(-?[\d.]+)(\s+-?[\d.]+\s+)(-?[\d.]+)(\s+-?[\d.]+\s*;)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", default="apb_paddr[0]")
    parser.add_argument("--layer", default="M5")
    # one M5 track of the platform's track grid
    parser.add_argument("--shift", default="0.048", help="move east in um")
    options = parser.parse_args()

    text = Path(options.lef).read_text()
    blocks = list(re.finditer(r"^\s*PIN " + re.escape(options.pin) + r"\s*\n.*?^\s*END " + re.escape(options.pin)
                              + r"\s*$", text, re.M | re.S))
    if len(blocks) != 1:
        print(f"{options.lef} has {len(blocks)} pins {options.pin}", file=sys.stderr)
        return 1
    block = blocks[0]
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)", block.group(), re.M))
    if layers != {options.layer} or not RECT.search(block.group()):
        print(f"{options.pin} has no rectangles on {options.layer} alone ({' '.join(sorted(layers))})",
              file=sys.stderr)
        return 1

    shift = Decimal(options.shift)
    moved = RECT.sub(lambda rect: f"{rect.group(1)}{Decimal(rect.group(2)) + shift}{rect.group(3)}"
                                  f"{Decimal(rect.group(4)) + shift}{rect.group(5)}", block.group())
    output = Path(options.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text[:block.start()] + moved + text[block.end():])
    print(f"wrote {output} with {options.pin} moved {shift} um east on {options.layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
