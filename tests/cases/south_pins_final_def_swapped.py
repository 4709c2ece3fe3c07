#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pins", nargs=2, default=["dispatch_uop[0]", "dispatch_uop[96]"])
    options = parser.parse_args()

    text = open(options.layout).read()
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        print(f"no pins in {options.layout}", file=sys.stderr)
        return 1

    # the placement point of each pin, inside its own statement
    places = []
    for name in options.pins:
        statement = re.compile(r"^\s*- " + re.escape(name) + r" .*?;", re.M | re.S).search(text, start, end)
        point = statement and re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)").search(
            text, statement.start(), statement.end())
        if not point:
            print(f"no placed pin {name} in {options.layout}", file=sys.stderr)
            return 1
        places.append(point)

    # the two pins trade placement points, each keeping its own layer and shape
    first, second = sorted(places, key=lambda point: point.start())
    text = (text[:first.start(1)] + f"{second.group(1)} {second.group(2)}" + text[first.end(2):second.start(1)]
            + f"{first.group(1)} {first.group(2)}" + text[second.end(2):])
    with open(options.output, "w") as swapped:
        swapped.write(text)
    print(f"{options.pins[0]} at ({places[0].group(1)}, {places[0].group(2)}) and {options.pins[1]} at "
          f"({places[1].group(1)}, {places[1].group(2)}) trade places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
