#!/usr/bin/env python3
"""Write a sign-off configuration that feeds each supply at bumps.

The block's own configuration feeds VDD and VSS along their M9 straps, which
are its supply pins. This script copies that configuration and adds
power.sources for a bump array over the block: square bumps of PAD um on a
PITCH um grid per net, the two nets' bumps offset by half a pitch in x. Each
bump feeds every M9 strap of its net whose centre line lies under it, at three
points spread over the pad's length along the strap. The copy is read by the
sign-off command with ``--only ir``.
"""

import argparse
import re
import sys


def straps(def_path, layer):
    """Return {net: [(x0, y0, x1, y1)]} in um for the STRIPE shapes on layer."""
    found = {}
    units = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match and match.group(1) == layer:
                if units is None:
                    sys.exit("bump_sources: no UNITS line before SPECIALNETS")
                x0, y0 = int(match.group(3)), int(match.group(4))
                x1 = x0 if match.group(5) == "*" else int(match.group(5))
                y1 = y0 if match.group(6) == "*" else int(match.group(6))
                half = int(match.group(2)) / 2
                box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                       max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
                found.setdefault(net, []).append(tuple(value / units for value in box))
    return found


def feed_points(boxes, layer, centres, pad):
    """Three points on each strap whose centre line lies under a pad."""
    points = []
    for cx, cy in centres:
        for x0, y0, x1, y1 in boxes:
            upright = (y1 - y0) > (x1 - x0)
            line = (x0 + x1) / 2 if upright else (y0 + y1) / 2
            across = cx if upright else cy
            if abs(line - across) > pad / 2:
                continue
            along = cy if upright else cx
            for step in (-pad / 3, 0.0, pad / 3):
                position = along + step
                low, high = (y0, y1) if upright else (x0, x1)
                if not low <= position <= high:
                    continue
                points.append([layer, round(line if upright else position, 3),
                               round(position if upright else line, 3)])
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--config", required=True, help="the block's sign-off configuration")
    parser.add_argument("--output", required=True, help="configuration to write")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch per net, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump width, um")
    parser.add_argument("--rows", type=float, nargs="+", default=[23.0, 73.0], help="bump row centres, um")
    parser.add_argument("--first", nargs=2, type=float, default=[25.0, 50.0],
                        help="x of the first VDD and VSS bump centres, um")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    args = parser.parse_args()

    found = straps(args.def_path, args.layer)
    with open(args.def_path) as handle:
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", handle.read())
    if not die:
        sys.exit("bump_sources: no DIEAREA in the DEF")
    units = 1000.0
    with open(args.def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
                break
    width = (int(die.group(3)) - int(die.group(1))) / units

    lines = []
    for net, first in zip(args.nets, args.first):
        if net not in found:
            sys.exit(f"bump_sources: no {args.layer} strap of {net} in {args.def_path}")
        centres = []
        x = first
        while x + args.pad / 2 <= width + 1e-6:
            centres.extend((x, y) for y in args.rows)
            x += args.pitch
        points = feed_points(found[net], args.layer, centres, args.pad)
        if len(points) < 3 * len(centres):
            sys.exit(f"bump_sources: {net} has {len(points)} feed points for {len(centres)} bumps")
        text = ", ".join(f'["{layer}", {px}, {py}]' for layer, px, py in points)
        lines.append(f"sources.{net} = [{text}]")
        print(f"{net}: {len(centres)} bumps at x = {centres[0][0]:g} to {centres[-1][0]:g} um, "
              f"{len(points)} feed points")

    with open(args.config) as handle:
        config = handle.read()
    if re.search(r"^\s*sources\.", config, re.M):
        sys.exit(f"bump_sources: {args.config} already has power sources")
    # the [power] table may stand in an included part, whose keys add up with these
    if re.search(r"^\[power\]\s*$", config, re.M):
        config = re.sub(r"^\[power\]\s*$", "[power]\n" + "\n".join(lines), config, count=1, flags=re.M)
    else:
        config = config.rstrip("\n") + "\n\n[power]\n" + "\n".join(lines) + "\n"
    # paths in the configuration count from the project root, where the sign-off command runs
    with open(args.output, "w") as handle:
        handle.write(config)


if __name__ == "__main__":
    main()
