#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True, help="folder for final.def and final.v")
    parser.add_argument("--instance", default="spare_s13_ao22_0")
    parser.add_argument("--pin", nargs="*", help="inputs to put back, by default every input off the tie")
    options = parser.parse_args()
    cluster = re.fullmatch(r"spare_([a-z]\d+)_\w+", options.instance)
    if not cluster:
        print(f"{options.instance} is not named as a spare", file=sys.stderr)
        return 1

    # netlist
    text = Path(options.netlist).read_text()
    tie = re.search(r"^ *TIELO\w+ spare_" + cluster.group(1) + r"_tielo_0 \(\s*\.L\(\s*(\w+)\s*\)", text, re.M)
    block = re.search(r"^ *\S+ " + re.escape(options.instance) + r" \((.*?)\);\n", text, re.M | re.S)
    if not tie or not block:
        print(f"{options.netlist} has no tie of cluster {cluster.group(1)} or no {options.instance}", file=sys.stderr)
        return 1
    tie = tie.group(1)
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", block.group(1)))
    inputs = [pin for pin in pins if pin not in ("Y", "QN", "CLK", "SE", "SI")]
    moved = {pin: pins[pin] for pin in (options.pin or inputs) if pins.get(pin) not in (None, tie)}
    if not moved or (options.pin and set(options.pin) - set(inputs)):
        print(f"{options.instance} has no such input off the tie {tie}", file=sys.stderr)
        return 1
    body = block.group(1)
    for pin in moved:
        body = re.sub(r"\." + pin + r"\(\s*[^()\s]+\s*\)", f".{pin}({tie})", body)
    text = text[:block.start(1)] + body + text[block.end(1):]

    # DEF
    # Each pin moves to the tie net's connection list, and the routing of
    # both nets stays as it was.
    layout = Path(options.def_path).read_text()
    head, nets = layout.split("\nNETS ", 1)
    for pin, net in moved.items():
        connection = f"( {options.instance} {pin} )"
        if nets.count(connection) != 1:
            print(f"{options.def_path} does not hold {connection} once", file=sys.stderr)
            return 1
        nets = nets.replace(f" {connection}", "", 1)
        target = re.search(r"^ *- " + re.escape(tie) + r" ", nets, re.M)
        if target is None:
            print(f"{options.def_path} has no net {tie}", file=sys.stderr)
            return 1
        nets = nets[:target.end() - 1] + f" {connection}" + nets[target.end() - 1:]

    output = Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "final.v").write_text(text)
    (output / "final.def").write_text(f"{head}\nNETS {nets}")
    print(f"wrote {output}/final.def and final.v with {options.instance} "
          + ", ".join(f"{pin} moved from {net}" for pin, net in moved.items()) + f" to {tie}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
