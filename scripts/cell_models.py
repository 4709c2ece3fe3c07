#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

# The PDK ships simulation models for the RVT cells only, and each of its files
# repeats the same primitives. One run-time file is written with each primitive
# once and every cell in all three thresholds, whose logic is the same.
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="the PDK's folder of cell models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    options = parser.parse_args()

    primitives = {}
    modules = {}
    folder = pathlib.Path(options.models)
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    if len(files) < 2:
        print(f"no cell models in {folder}", file=sys.stderr)
        return 1
    for path in files:
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group())
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group())

    with open(options.output, "w") as output:
        output.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for flavour in options.flavours:
            output.write("`celldefine\n")
            for name, text in modules.items():
                output.write(text.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{flavour}", 1) + "\n\n")
            output.write("`endcelldefine\n")
    print(f"{len(modules)} cells in {len(options.flavours)} thresholds, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
