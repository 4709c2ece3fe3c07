#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    text = open(options.netlist).read()
    flops = {}
    flop_of_output = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if "SI" in pins and "QN" in pins:
            flops[match.group(2)] = (pins, match)
            flop_of_output[pins["QN"]] = match.group(2)

    # first flop fed straight from a flop that is itself fed straight from a flop
    for name, (pins, match) in flops.items():
        middle = flop_of_output.get(pins["SI"])
        if middle is None:
            continue
        first = flop_of_output.get(flops[middle][0]["SI"])
        if first is None or first in (name, middle):
            continue
        break
    else:
        print("no three scan flops in a row without buffers", file=sys.stderr)
        return 1

    # the scan input skips the middle flop, which is left on no chain
    new_net = flops[first][0]["QN"]
    body = re.sub(r"\.SI\s*\(\s*[^()]*?\s*\)", f".SI({new_net})", match.group(3), count=1)
    start, end = match.span(3)
    with open(options.output, "w") as patched:
        patched.write(text[:start] + body + text[end:])
    print(f"SI of {name} now takes {new_net} from {first}, so {middle} drops out of the chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
