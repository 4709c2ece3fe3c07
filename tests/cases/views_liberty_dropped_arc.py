#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"the group at line {start + 1} is not closed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", default="balta_ibuf")
    parser.add_argument("--view", default="func_ss")
    parser.add_argument("--pin", default="fetch_valid")
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    source = Path(options.views) / f"{options.top}_{options.view}.lib"
    lines = source.read_text().splitlines(keepends=True)
    heads = [index for index, line in enumerate(lines)
             if re.match(r'\s*pin\s*\(\s*"?' + re.escape(options.pin) + r'"?\s*\)\s*\{', line)]
    if len(heads) != 1:
        print(f"{source} has {len(heads)} pins {options.pin}", file=sys.stderr)
        return 1

    # the one timing group of the wanted type goes
    start = heads[0]
    end = group_end(lines, start)
    arcs = []
    index = start + 1
    while index < end:
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            last = group_end(lines, index)
            if any(re.match(r"\s*timing_type\s*:\s*" + options.timing_type + r"\s*;", line)
                   for line in lines[index:last]):
                arcs.append((index, last))
            index = last
        index += 1
    if len(arcs) != 1:
        print(f"{options.pin} has {len(arcs)} arcs of type {options.timing_type}", file=sys.stderr)
        return 1
    first, last = arcs[0]
    del lines[first:last + 1]

    # the bad view beside links to the good abstract and the other views
    output = Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / source.name).write_text("".join(lines))
    for view in [Path(options.views) / f"{options.top}.lef", *Path(options.views).glob(f"{options.top}_*.lib")]:
        if view.name != source.name:
            link = output / view.name
            link.unlink(missing_ok=True)
            link.symlink_to(view.resolve())
    print(f"wrote {output / source.name} without the {options.timing_type} arc of {options.pin} "
          f"(lines {first + 1} to {last + 1})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
