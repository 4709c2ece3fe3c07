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
    parser.add_argument("--port", default="dispatch_valid[0]")
    options = parser.parse_args()

    text = open(options.netlist).read()
    driver_of = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances[match.group(2)] = (match.group(1), pins, match)
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                driver_of[pins[pin]] = match.group(2)

    # back through inverters and buffers to the register
    net = options.port
    while True:
        name = driver_of.get(net)
        if name is None:
            print(f"no driver found for {net}", file=sys.stderr)
            return 1
        master, pins, match = instances[name]
        if "QN" in pins or "Q" in pins:
            break
        if set(pins) != {"A", "Y"}:
            print(f"{net} comes from {master} {name}, not from a register", file=sys.stderr)
            return 1
        net = pins["A"]

    # the register loads its own output, so it is never reset and stays unknown
    output = pins.get("QN", pins.get("Q"))
    body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({output})", match.group(3), count=1)
    start, end = match.span(3)
    with open(options.output, "w") as patched:
        patched.write(text[:start] + body + text[end:])
    print(f"{master} {name} drives {options.port}; its D now takes {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
