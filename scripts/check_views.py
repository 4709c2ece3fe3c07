#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_PS = 5.0
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

# port groups
# Clock and reset ports are left out of the comparison. The resets are
# bounded by set_max_delay without clock latency, and the timing model gives
# them a setup arc against the clock instead.
GROUPS = [
    ("fetch in", ["fetch_*"], "input"),
    ("fetch_ready out", ["fetch_ready"], "output"),
    ("credit and flush in", ["credit_*", "flush_*"], "input"),
    ("dispatch out", ["dispatch_*"], "output"),
    ("APB in", ["apb_p*"], "input"),
    ("APB out", ["apb_p*"], "output"),
    ("scan", ["scan_*"], None),
]
UNCOMPARED = ["core_clk", "apb_clk", "core_rst_n", "apb_rst_n"]


class CheckError(Exception):
    pass


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# rtl top ports
def rtl_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        raise CheckError(f"{path} holds no module {top}")
    at = match.end()

    def balanced(start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    return index
        raise CheckError(f"the header of {top} in {path} is not closed")

    at = len(text) - len(text[at:].lstrip())
    if text.startswith("#", at):
        at = balanced(text.index("(", at)) + 1
    start = text.index("(", at)
    body = text[start + 1:balanced(start)]
    ports = {}
    direction = width = None
    for item in body.split(","):
        item = " ".join(item.split())
        match = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg)\s+)?(?:signed\s+)?"
            r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)", item)
        if not match:
            raise CheckError(f"the port declaration '{item}' of {top} could not be read")
        if match.group(1):
            direction = match.group(1)
            width = None
            if match.group(2) is not None:
                width = (int(match.group(2)), int(match.group(3)))
        elif direction is None:
            raise CheckError(f"the port {match.group(4)} of {top} has no direction")
        ports[match.group(4)] = (direction, width)
    if not ports:
        raise CheckError(f"no port of {top} was read from {path}")
    return ports


# lef abstract
def lef_pins(path, cell):
    pins = {}
    inside = False
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", cell]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", cell]:
            inside = False
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set()}
            pins.setdefault(words[1], []).append(pin)
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            pin["layers"].add(words[1])
        elif words[:2] == ["END", pin["name"]]:
            pin = None
    if not pins:
        raise CheckError(f"{path} holds no pin of the macro {cell}")
    return pins


# liberty view
def liberty_pins(path, cell):
    types = {}
    pins = {}
    buses = {}
    stack = []
    current_type = None
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "type" and len(stack) == 2:
                current_type = types.setdefault(name, {})
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute and stack:
            key, value = attribute.groups()
            kind, name = stack[-1]
            if kind == "type" and key in ("bit_width", "bit_from", "bit_to"):
                current_type[key] = int(value)
            elif len(stack) >= 3 and stack[1] == ("cell", cell):
                if kind == "pin" and key == "direction":
                    pins[name] = value
                elif kind == "bus" and key in ("direction", "bus_type"):
                    buses.setdefault(name, {})[key] = value
        for _ in range(text.count("}") - text.count("{")):
            if stack:
                stack.pop()
    if not pins:
        raise CheckError(f"{path} holds no pin of the cell {cell}")
    for name, bus in buses.items():
        bus_type = types.get(bus.get("bus_type"), {})
        if "bit_from" not in bus_type or "bit_to" not in bus_type:
            raise CheckError(f"the bus {name} of {path} has no bus type with a range")
        bus["range"] = (bus_type["bit_from"], bus_type["bit_to"])
    return pins, buses


def bits_of(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
        else:
            low, high = sorted(width)
            for bit in range(low, high + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def configs(path):
    """The configuration and the files that it includes, in order; paths count from the project's root."""
    config = tomllib.loads(path.read_text())
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        yield from configs(Path(name))
    yield config


def check_pins(args):
    failures = 0

    def result(ok, item, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {item:<18} {text}")
        failures += not ok

    rtl = bits_of(rtl_ports(args.rtl, args.top))
    inserted = [pattern for config in configs(Path(args.config))
                for entry in config.get("inserted", []) for pattern in entry.get("ports", [])]
    lef = lef_pins(args.lef, args.top)

    # rtl against lef
    doubled = sorted(name for name, shapes in lef.items() if len(shapes) > 1)
    missing = sorted(name for name in rtl if name not in lef)
    extra = sorted(name for name in lef
                   if name not in rtl and name not in SUPPLIES
                   and not any(fnmatch.fnmatchcase(name, pattern) for pattern in inserted))
    turned = sorted(name for name, direction in rtl.items()
                    if name in lef and lef[name][0]["direction"] != direction)
    problems = [f"{len(missing)} ports without a pin ({', '.join(missing[:5])})" if missing else "",
                f"{len(doubled)} pins twice ({', '.join(doubled[:5])})" if doubled else "",
                f"{len(extra)} pins that are no port ({', '.join(extra[:5])})" if extra else "",
                f"{len(turned)} pins of another direction ({', '.join(turned[:5])})" if turned else ""]
    problems = "; ".join(problem for problem in problems if problem)
    result(not problems, "lef ports", problems or f"{len(rtl)} port bits of the RTL top, one pin each")

    # supply pins
    for name, use in SUPPLIES.items():
        shapes = lef.get(name, [])
        layers = set().union(*(shape["layers"] for shape in shapes)) if shapes else set()
        ok = len(shapes) == 1 and shapes[0]["use"] == use and layers == {SUPPLY_LAYER}
        result(ok, f"lef {name}", f"use {shapes[0]['use'] if shapes else 'none'}, "
               f"layers {' '.join(sorted(layers)) or 'none'}")

    # lef against each liberty
    signals = {name: shapes[0]["direction"] for name, shapes in lef.items() if name not in SUPPLIES}
    lef_buses = {}
    for name in signals:
        base, bit = split_bit(name)
        if bit is not None:
            lef_buses.setdefault(base, []).append(bit)
    for path in args.liberty:
        label = f"liberty {Path(path).stem.removeprefix(args.top + '_')}"
        try:
            pins, buses = liberty_pins(path, args.top)
        except (OSError, CheckError) as error:
            result(False, label, str(error))
            continue
        absent = sorted(name for name in signals if name not in pins)
        turned = sorted(name for name, direction in signals.items()
                        if name in pins and pins[name] != direction)
        unknown = sorted(name for name in pins if name not in signals)
        widths = []
        for base, bits in lef_buses.items():
            bus = buses.get(base)
            low, high = min(bits), max(bits)
            if bus is None or sorted(bus["range"]) != [low, high] or len(bits) != high - low + 1 \
                    or bus.get("direction") != signals[f"{base}[{low}]"]:
                widths.append(base)
        widths += sorted(name for name in buses if name not in lef_buses)
        problems = [f"{len(absent)} pins missing ({', '.join(absent[:5])})" if absent else "",
                    f"{len(turned)} of another direction ({', '.join(turned[:5])})" if turned else "",
                    f"{len(unknown)} not in the LEF ({', '.join(unknown[:5])})" if unknown else "",
                    f"buses that differ: {', '.join(widths[:5])}" if widths else ""]
        problems = "; ".join(problem for problem in problems if problem)
        result(not problems, label,
               problems or f"{len(signals)} pins in {len(lef_buses)} buses, directions and widths agree")
    return failures == 0


def write_parent(args):
    lef = lef_pins(args.lef, args.top)
    ports = {}
    for name, shapes in lef.items():
        if name in SUPPLIES:
            continue
        base, bit = split_bit(name)
        direction, bits = ports.setdefault(base, (shapes[0]["direction"], []))
        if bit is not None:
            bits.append(bit)
    module = Path(args.output).stem
    lines = [f"module {module} ({', '.join(sorted(ports))});"]
    for name, (direction, bits) in sorted(ports.items()):
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {args.top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines.append("  );")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.output}: one {args.top} with {len(ports)} ports")
    return True


# slack tables
def read_slacks(path):
    ports = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "port":
            if len(words) != 5:
                raise CheckError(f"{path}: the line '{line}' could not be read")
            ports[words[1]] = (words[2], *(None if word == "none" else float(word) for word in words[3:5]))
    if not ports:
        raise CheckError(f"{path} holds no port")
    return ports


def group_of(name, direction):
    base = split_bit(name)[0]
    for label, patterns, wanted in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns) and wanted in (None, direction):
            return label
    return None


def worst(ports, index):
    timed = [(values[index], name) for name, values in ports.items() if values[index] is not None]
    return (min(timed), len(timed)) if timed else ((None, None), 0)


def compare_view(view, work, hold):
    try:
        block = read_slacks(Path(work) / f"{view}_block.txt")
        parent = read_slacks(Path(work) / f"{view}_parent.txt")
    except (OSError, CheckError) as error:
        print(f"FAIL {view}: {error}")
        return False
    ok = True
    stray = sorted(name for name in block if name not in parent)
    stray += sorted(name for name in parent if name not in block)
    grouped = {label: ({}, {}) for label, _, _ in GROUPS}
    for name, values in block.items():
        label = group_of(name, values[0])
        if label is None:
            if split_bit(name)[0] not in UNCOMPARED:
                stray.append(name)
            continue
        grouped[label][0][name] = values
        if name in parent:
            grouped[label][1][name] = parent[name]

    mode, corner = view.split("_")
    checks = [("setup", 1)] + ([("hold", 2)] if hold else [])
    print(f"{mode} mode at {corner.upper()}: worst slack (ps) of the block and of the timing model")
    header = f"  {'group':<20} {'timed':>9}"
    for check, _ in checks:
        header += f" {check + ' block':>12} {'model':>9} {'diff':>6}"
    print(header)
    largest = (0.0, None, None)
    unmatched = []
    for label, (in_block, in_parent) in grouped.items():
        line = f"  {label:<20}"
        good = True
        counts = []
        cells = ""
        for check, index in checks:
            (block_slack, _), block_count = worst(in_block, index)
            (model_slack, _), model_count = worst(in_parent, index)
            counts.append(f"{block_count}/{model_count}")
            if block_slack is None or model_slack is None:
                cells += f" {'no path' if block_slack is None else f'{block_slack:.1f}':>12}"
                cells += f" {'no path' if model_slack is None else f'{model_slack:.1f}':>9} {'':>6}"
                good = False
                continue
            for name, values in in_block.items():
                if (values[index] is None) != (in_parent.get(name, values)[index] is None):
                    unmatched.append(f"{name} ({check} {'block' if values[index] is not None else 'model'} only)")
            difference = model_slack - block_slack
            cells += f" {block_slack:12.1f} {model_slack:9.1f} {difference:+6.1f}"
            good &= abs(difference) <= TOLERANCE_PS and block_count == model_count
            for name, values in in_block.items():
                if values[index] is not None and name in in_parent and in_parent[name][index] is not None:
                    gap = in_parent[name][index] - values[index]
                    if abs(gap) > abs(largest[0]):
                        largest = (gap, name, check)
        line += f" {counts[0]:>9}" + cells + f"  {'PASS' if good else 'FAIL'}"
        print(line)
        ok &= good
    if unmatched:
        print(f"  timed in one session only: {', '.join(unmatched[:8])}")
    if largest[1]:
        print(f"  largest difference at one port: {largest[0]:+.1f} ps, {largest[2]} of {largest[1]}")
    if stray:
        print(f"  FAIL ports in no group or in one session only: {', '.join(stray[:8])}")
        ok = False
    return ok


def compare(args):
    ok = True
    for view in args.views:
        ok &= compare_view(view, args.work, view.endswith("_ff") or args.hold_everywhere)
        print()
    return ok


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--rtl", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("--config", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--liberty", nargs="+", required=True)
    parent = commands.add_parser("parent")
    parent.add_argument("--lef", required=True)
    parent.add_argument("--top", required=True)
    parent.add_argument("--output", required=True)
    tables = commands.add_parser("compare")
    tables.add_argument("--work", required=True)
    tables.add_argument("--views", nargs="+", required=True)
    tables.add_argument("--hold-everywhere", action="store_true")
    args = parser.parse_args()
    action = {"pins": check_pins, "parent": write_parent, "compare": compare}[args.command]
    try:
        ok = action(args)
    except (OSError, CheckError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {args.command}: {error}")
        ok = False
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
