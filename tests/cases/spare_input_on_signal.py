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
    parser.add_argument("--instance", default="spare_s13_nand2_0")
    parser.add_argument("--pin", default="A")
    parser.add_argument("--net", help="signal net, by default the output of the first NAND2 outside the spares")
    options = parser.parse_args()

    # netlist
    text = Path(options.netlist).read_text()
    block = re.search(r"^ *\S+ " + re.escape(options.instance) + r" \((.*?)\);\n", text, re.M | re.S)
    pin = block and re.search(r"\." + options.pin + r"\(\s*(\w+)\s*\)", block.group(1))
    if not pin:
        print(f"{options.netlist} has no {options.instance} with pin {options.pin} on a net", file=sys.stderr)
        return 1
    tie = pin.group(1)
    net = options.net
    if net is None:
        gate = re.search(r"^ *NAND2\w+ (?!spare_)\S+ \([^;]*?\.Y\(([A-Za-z_]\w*)\)", text, re.M)
        net = gate.group(1)
    start = block.start(1) + pin.start()
    text = text[:start] + f".{options.pin}({net})" + text[block.start(1) + pin.end():]

    # DEF
    # The pin moves between the two nets' connection lists, and their routing
    # stays as it was.
    layout = Path(options.def_path).read_text()
    head, nets = layout.split("\nNETS ", 1)
    connection = f"( {options.instance} {options.pin} )"
    nets = nets.replace(f" {connection}", "", 1)
    target = re.search(r"^ *- " + re.escape(net) + r"\b", nets, re.M)
    if connection in nets or target is None:
        print(f"{options.def_path} does not hold the connection or the net {net} as expected", file=sys.stderr)
        return 1
    nets = nets[:target.end()] + f" {connection}" + nets[target.end():]

    output = Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "final.v").write_text(text)
    (output / "final.def").write_text(f"{head}\nNETS {nets}")
    print(f"wrote {output}/final.def and final.v with {options.instance} {options.pin} moved from {tie} to {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
