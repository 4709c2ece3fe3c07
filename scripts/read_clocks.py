#!/usr/bin/env python3
"""Count the macro clock pulses per core clock cycle in a sign-off power run.

The sign-off command's power check writes the toggle rate of every net and
pin of the final netlist in the workload's simulation to activity/activity.tcl
in its output folder. A clock pin toggles twice a pulse, so the pulses per
cycle of a pin are its toggle rate over that of core_clk. The script prints
the sum over the read clocks (rclk) and the write clocks (wclk) of each macro
kind, and fails on a file without core_clk or without 36 of each.
"""

import argparse
import re
import sys

LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run")
    parser.add_argument("--macros", type=int, default=36, help="macros expected")
    args = parser.parse_args()

    clock = None
    pins = {}
    with open(args.activity) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            rate = float(match.group(2))
            if name == "core_clk":
                clock = rate
                continue
            pin = re.match(r"(.*\.u_(?:row_store|even|odd)\.u_macro)\.(rclk|wclk)$", name)
            if pin:
                kind = "row store" if "u_row_store" in pin.group(1) else "lane"
                pins[(pin.group(1), pin.group(2))] = (kind, rate)
    if not clock:
        sys.exit(f"read_clocks: no toggle rate of core_clk in {args.activity}")
    for clock_pin in ("rclk", "wclk"):
        found = [key for key in pins if key[1] == clock_pin]
        if len(found) != args.macros:
            sys.exit(f"read_clocks: {len(found)} {clock_pin} pins in {args.activity}, not {args.macros}")

    print(f"core_clk {clock / 2 / 1e9:.4f} GHz")
    for clock_pin in ("rclk", "wclk"):
        total = 0.0
        for kind in ("lane", "row store"):
            share = sum(rate for (macro, which), (each, rate) in pins.items()
                        if which == clock_pin and each == kind) / clock
            total += share
            print(f"{clock_pin} {kind:9s} {share:6.3f} pulses per cycle")
        print(f"{clock_pin} all       {total:6.3f} pulses per cycle")


if __name__ == "__main__":
    main()
