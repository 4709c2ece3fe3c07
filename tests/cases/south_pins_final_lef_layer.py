#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", default="dispatch_uop[0]")
    parser.add_argument("--layer", default="M7")
    options = parser.parse_args()

    text = open(options.lef).read()
    block = re.compile(r"^\s*PIN " + re.escape(options.pin) + r"\s*\n.*?^\s*END " + re.escape(options.pin) + r"\s*$",
                       re.M | re.S).search(text)
    if not block:
        print(f"no pin {options.pin} in {options.lef}", file=sys.stderr)
        return 1
    layers = re.findall(r"^\s*LAYER (\S+) ;", block.group(), re.M)
    if not layers or options.layer in layers:
        print(f"{options.pin} is on {' '.join(layers) or 'no layer'}, so it cannot be moved to {options.layer}",
              file=sys.stderr)
        return 1

    # the shapes stay where they are, only their layer changes
    changed = re.sub(r"^(\s*LAYER )\S+( ;)", rf"\g<1>{options.layer}\g<2>", block.group(), flags=re.M)
    with open(options.output, "w") as moved:
        moved.write(text[:block.start()] + changed + text[block.end():])
    print(f"{options.pin} moved from {' '.join(sorted(set(layers)))} to {options.layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
