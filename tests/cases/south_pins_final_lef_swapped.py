#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import Decimal

RECT = re.compile(r"(RECT\s+)(-?[\d.]+)(\s+-?[\d.]+\s+)(-?[\d.]+)(\s+-?[\d.]+\s*;)")


def pin_block(text, name):
    return re.compile(r"^\s*PIN " + re.escape(name) + r"\s*\n.*?^\s*END " + re.escape(name) + r"\s*$",
                      re.M | re.S).search(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pins", nargs=2, default=["dispatch_uop[0]", "dispatch_uop[96]"])
    options = parser.parse_args()

    text = open(options.lef).read()
    blocks = [pin_block(text, name) for name in options.pins]
    if not all(blocks):
        print(f"no pin {' or '.join(options.pins)} in {options.lef}", file=sys.stderr)
        return 1
    centres = []
    for block in blocks:
        rects = RECT.findall(block.group())
        if not rects:
            print(f"no RECT in {block.group().split()[1]}", file=sys.stderr)
            return 1
        centres.append(sum(Decimal(rect[1]) + Decimal(rect[3]) for rect in rects) / (2 * len(rects)))

    # each pin moves by the distance between the two centres, keeping its layer and width
    def moved(block, shift):
        return RECT.sub(lambda rect: f"{rect.group(1)}{Decimal(rect.group(2)) + shift}{rect.group(3)}"
                                     f"{Decimal(rect.group(4)) + shift}{rect.group(5)}", block.group())

    shifts = [centres[1] - centres[0], centres[0] - centres[1]]
    order = sorted(range(2), key=lambda index: blocks[index].start())
    first, second = (blocks[index] for index in order)
    text = (text[:first.start()] + moved(first, shifts[order[0]]) + text[first.end():second.start()]
            + moved(second, shifts[order[1]]) + text[second.end():])
    with open(options.output, "w") as swapped:
        swapped.write(text)
    print(f"{options.pins[0]} at x = {centres[0]} um and {options.pins[1]} at x = {centres[1]} um trade places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
