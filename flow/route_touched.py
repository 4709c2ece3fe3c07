#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

WIRING = re.compile(r"\s\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
OTHER_PROPERTY = re.compile(r"\s\+\s+(?!ROUTED\b|FIXED\b|COVER\b|NOSHIELD\b|STYLE\b|SHAPE\b)")
# longest side of a via landing or patch, in nm
LANDING_NM = 72


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        start = re.search(r"^NETS \d+ ;\n", text, re.M)
        end = text.find("END NETS\n", start.end()) if start else -1
        if start is None or end < 0:
            raise ValueError(f"{path} has no NETS section")
        self.head = text[:start.end()]
        self.tail = text[end:]
        body = text[start.end():end]
        starts = [found.start() for found in re.finditer(r"^[ \t]*- ", body, re.M)]
        if body[:starts[0] if starts else len(body)].strip():
            raise ValueError(f"{path} has text before its first net")
        self.entries = [body[first:second] for first, second in zip(starts, starts[1:] + [len(body)])]
        self.names = [entry.split(None, 2)[1] for entry in self.entries]
        self.index = {name: position for position, name in enumerate(self.names)}

    def entry(self, name):
        return self.entries[self.index[name]]

    def replace(self, name, text):
        old = self.entry(name)
        self.entries[self.index[name]] = text + old[len(old.rstrip()):]

    def write(self, path):
        Path(path).write_text(self.head + "".join(self.entries) + self.tail)


def split_entry(entry):
    # Returns the entry without its wiring and the wiring itself. Properties
    # written after the wiring stay with the first part.
    found = WIRING.search(entry)
    closed = entry.rstrip()
    if not closed.endswith(";"):
        raise ValueError(f"net entry does not end with a semicolon: {entry[:80]}")
    closed = closed[:-1].rstrip()
    if found is None:
        return closed, ""
    begin = len(closed[:found.start()].rstrip())
    after = OTHER_PROPERTY.search(closed, found.end())
    stop = len(closed[:after.start()].rstrip()) if after else len(closed)
    return closed[:begin] + closed[stop:], closed[begin:stop]


def connections(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]))


def read_names(path):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        raise ValueError(f"{path} names no net")
    return list(dict.fromkeys(names))


def splice(options):
    # The routed layout of the scratch session gives only the wiring of the
    # touched nets. Every other byte comes from the input layout.
    layout = Layout(options.def_in)
    routed = Layout(options.routed)
    failures = []
    for name in read_names(options.nets):
        if name not in layout.index:
            failures.append(f"net {name} is not in {options.def_in}")
            continue
        if name not in routed.index:
            failures.append(f"net {name} is not in the routed layout {options.routed}")
            continue
        kept, _ = split_entry(layout.entry(name))
        routed_rest, wiring = split_entry(routed.entry(name))
        if connections(kept) != connections(routed_rest):
            failures.append(f"net {name} has other connections after routing")
        # a net that the change left with its driver alone needs no wire
        if not wiring and len(connections(kept)) > 1:
            failures.append(f"net {name} has no wiring after routing")
            continue
        layout.replace(name, kept + wiring + " ;")
    touched = set(read_names(options.nets))
    moved = [name for name in routed.names
             if name not in touched and name in layout.index and split_entry(routed.entry(name))[1]
             and routed.entry(name) != layout.entry(name)]
    if moved:
        failures.append(f"the router changed {len(moved)} held nets, first {' '.join(moved[:5])}")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        return 1
    layout.write(options.def_out)
    print(f"wiring of {len(read_names(options.nets))} nets spliced into {options.def_out}")
    return 0


def check(options):
    before = Layout(options.def_in)
    after = Layout(options.def_out)
    touched = read_names(options.nets)
    failures = []
    if before.head != after.head:
        failures.append("the layout before the NETS section differs")
    if before.tail != after.tail:
        failures.append("the layout after the NETS section differs")
    if before.names != after.names:
        failures.append("the NETS section lists other nets or another order")
    missing = [name for name in touched if name not in before.index or name not in after.index]
    failures += [f"net {name} is missing" for name in missing]

    # held nets
    touched_set = set(touched)
    changed = [name for name in before.names
               if name not in touched_set and name in after.index and before.entry(name) != after.entry(name)]
    if changed:
        failures.append(f"{len(changed)} held nets differ, first {' '.join(changed[:5])}")

    # touched nets
    routed = 0
    for name in touched:
        if name in missing:
            continue
        kept_before, _ = split_entry(before.entry(name))
        kept_after, wiring = split_entry(after.entry(name))
        if kept_before != kept_after:
            failures.append(f"net {name} differs outside its wiring")
        if wiring:
            routed += 1
        elif len(connections(kept_after)) > 1:
            failures.append(f"net {name} is unrouted")

    for line in failures:
        print(f"FAIL {line}")
    held = len(before.names) - len(touched_set)
    print(f"{held} held nets, {len(changed)} changed; {routed} of {len(touched)} touched nets routed")
    return 1 if failures else 0


def read_shapes(path):
    nets = {}
    ruled = {}
    section = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "net":
            section = nets.setdefault(words[1], {"pins": set(), "groups": {}})
        elif kind == "ruled":
            section = ruled.setdefault(words[1], {"spacing": {}, "groups": {}})
        elif kind == "spacing":
            section["spacing"][words[1]] = int(words[2])
        elif kind in ("pin", "shape"):
            box = tuple(int(value) for value in words[3:7])
            section["groups"].setdefault((kind, words[1]), []).append((words[2], box))
            if kind == "pin":
                section["pins"].add((kind, words[1]))
        else:
            raise ValueError(f"unknown line in {path}: {line}")
    return nets, ruled


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def gap(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return (dx * dx + dy * dy) ** 0.5


def open_parts(net):
    # Shapes join where they share a metal layer and their boxes overlap or
    # abut. The boxes of one via or one pin form one shape.
    groups = list(net["groups"])
    parent = list(range(len(groups)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(len(groups)):
        for second in range(first + 1, len(groups)):
            if root(first) != root(second) and any(
                    layer_a == layer_b and overlaps(box_a, box_b)
                    for layer_a, box_a in net["groups"][groups[first]]
                    for layer_b, box_b in net["groups"][groups[second]]):
                parent[root(first)] = root(second)
    pin_parts = {root(position) for position, group in enumerate(groups) if group in net["pins"]}
    wire_parts = {root(position) for position, group in enumerate(groups) if group not in net["pins"]}
    return len(pin_parts), len(wire_parts - pin_parts)


def shapes(options):
    nets, ruled = read_shapes(options.shapes)
    names = read_names(options.nets)
    failures = []

    # connections
    connected = 0
    for name in names:
        if name not in nets:
            failures.append(f"net {name} has no shapes in {options.shapes}")
            continue
        pin_parts, loose = open_parts(nets[name])
        if len(nets[name]["pins"]) >= 2 and pin_parts > 1:
            failures.append(f"net {name} is open: {len(nets[name]['pins'])} pins in {pin_parts} parts")
        elif loose:
            failures.append(f"net {name} has {loose} pieces of wire that reach no pin")
        else:
            connected += 1

    # spacing of non-default rules
    # Clock nets keep their wider spacing to the new wires. Pins do not count,
    # and neither do the clock's via landings and patches, which keep the
    # layer's own spacing that the rule check covers.
    near = []
    for held_name, held in ruled.items():
        for layer, box in (item for group in held["groups"].values() for item in group):
            if max(box[2] - box[0], box[3] - box[1]) < LANDING_NM:
                continue
            spacing = held["spacing"].get(layer, 0)
            for name in names:
                for kind, key in nets.get(name, {"groups": {}})["groups"]:
                    if kind == "pin":
                        continue
                    for shape_layer, shape_box in nets[name]["groups"][(kind, key)]:
                        if shape_layer == layer and gap(box, shape_box) < spacing:
                            near.append(f"{name} to {held_name} on {layer} at ({shape_box[0] / 1000:.3f}, "
                                        f"{shape_box[1] / 1000:.3f})")
    if near:
        failures.append(f"{len(near)} shapes inside the spacing of a non-default rule, first {near[0]}")

    for line in failures:
        print(f"FAIL {line}")
    print(f"{connected} of {len(names)} touched nets connect all their pins; {len(near)} shapes inside the "
          f"spacing of {len(ruled)} nets under a non-default rule")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--def-in", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--def-out", required=True)
    command.set_defaults(run=splice)
    command = commands.add_parser("check")
    command.add_argument("--def-in", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--def-out", required=True)
    command.set_defaults(run=check)
    command = commands.add_parser("shapes")
    command.add_argument("--shapes", required=True)
    command.add_argument("--nets", required=True)
    command.set_defaults(run=shapes)
    options = parser.parse_args()
    try:
        return options.run(options)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
