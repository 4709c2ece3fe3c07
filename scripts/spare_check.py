#!/usr/bin/env python3

import argparse
import csv
import itertools
import re
import sys

import numpy

from scan_chains import NetlistError, read_netlist

LIMIT = 25.0
SPARE_NAME = re.compile(r"spare_([a-z]\d+)_([a-z0-9]+)_(\d+)$")

FULL_CLUSTER = {
    "sdfh": ("SDFHx1_ASAP7_75t_R", 2), "nand2": ("NAND2x1_ASAP7_75t_L", 2), "nor2": ("NOR2x1_ASAP7_75t_L", 2),
    "inv": ("INVx1_ASAP7_75t_L", 2), "buf": ("BUFx2_ASAP7_75t_L", 1), "xor2": ("XOR2x1_ASAP7_75t_L", 1),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1), "oai22": ("OAI22x1_ASAP7_75t_L", 1), "ao22": ("AO22x1_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1), "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
}
GATE_CLUSTER = {
    "nand2": ("NAND2x2_ASAP7_75t_SL", 2), "nor2": ("NOR2x2_ASAP7_75t_SL", 2), "inv": ("INVx2_ASAP7_75t_SL", 2),
    "buf": ("BUFx4_ASAP7_75t_SL", 1), "ao22": ("AO22x2_ASAP7_75t_SL", 1),
    "tielo": ("TIELOx1_ASAP7_75t_SL", 1), "tiehi": ("TIEHIx1_ASAP7_75t_SL", 1),
}

# cluster: kind, clock of its flops
CLUSTERS = {f"s{index:02d}": ("full", "core_clk") for index in range(32)}
CLUSTERS.update({f"a{index}": ("full", "apb_clk") for index in range(2)})
CLUSTERS.update({f"c{index}": ("gate", None) for index in range(8)})
CLUSTERS.update({f"r{index}": ("gate", None) for index in range(2)})
CLUSTERS.update({f"t{index}": ("gate", None) for index in range(4)})

# functions of the spare gates, to find inputs that a use leaves without effect
FUNCTIONS = {
    "nand2": lambda p: not (p["A"] and p["B"]),
    "nor2": lambda p: not (p["A"] or p["B"]),
    "inv": lambda p: not p["A"],
    "buf": lambda p: p["A"],
    "xor2": lambda p: p["A"] != p["B"],
    "aoi22": lambda p: not (p["A1"] and p["A2"] or p["B1"] and p["B2"]),
    "oai22": lambda p: not ((p["A1"] or p["A2"]) and (p["B1"] or p["B2"])),
    "ao22": lambda p: p["A1"] and p["A2"] or p["B1"] and p["B2"],
}

GATE_KINDS = ["nand2", "nor2", "inv", "buf", "xor2", "aoi22", "oai22", "ao22", "tielo", "tiehi"]
CHANNEL_KINDS = ["nand2", "nor2", "inv", "buf", "ao22"]


class InputError(Exception):
    pass


def expected_cells(cluster):
    contents = FULL_CLUSTER if CLUSTERS[cluster][0] == "full" else GATE_CLUSTER
    return {f"spare_{cluster}_{cell}_{n}": (cell, master)
            for cell, (master, count) in contents.items() for n in range(count)}


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}") from None
        master = site = pin = None
        power = False
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = {"name": words[1], "size": None, "block": False, "pins": {}, "pin_x": []}
            elif words[0] == "SITE" and master is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if master:
                    master["size"] = size
                elif site:
                    sites[site] = size
            elif master is None:
                if words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
            elif words[0] == "CLASS":
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
                power = False
                master["pins"][pin] = None
            elif pin and words[0] == "DIRECTION":
                master["pins"][pin] = words[1].lower()
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                power = True
                del master["pins"][pin]
            elif pin and words[0] == "RECT" and not power:
                master["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    master = pin = None
    for name, master in masters.items():
        if master["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return masters, sites


def read_def(path):
    design = {"units": None, "rows": [], "components": {}}
    count = None
    statement = []
    try:
        with open(path) as def_file:
            for number, line in enumerate(def_file, 1):
                words = line.split()
                if not words:
                    continue
                if count is None:
                    if words[0] == "UNITS":
                        design["units"] = int(words[3])
                    elif words[0] == "ROW":
                        if len(words) < 13 or words[6] != "DO" or words[10] != "STEP" or words[9] != "1":
                            raise InputError(f"{path} line {number}: row not understood")
                        design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                               int(words[11])))
                    elif words[0] == "COMPONENTS":
                        count = int(words[1])
                    continue
                if words[0] == "END" and words[1:] == ["COMPONENTS"]:
                    break
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 4:
                    raise InputError(f"{path} line {number}: component not understood")
                name = statement[1].replace("\\", "")
                place = None
                for status in ("PLACED", "FIXED"):
                    if status in statement:
                        at = statement.index(status)
                        place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                design["components"][name] = (statement[2], place)
                statement = []
            else:
                raise InputError(f"{path} has no complete COMPONENTS section")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    except (ValueError, IndexError):
        raise InputError(f"{path} line {number}: not understood") from None
    if design["units"] is None or not design["rows"]:
        raise InputError(f"{path} has no UNITS or no rows")
    if len(design["components"]) != count:
        raise InputError(f"{path} declares {count} components and holds {len(design['components'])}")
    return design


def box(design, masters, name):
    master_name, place = design["components"][name]
    if place is None:
        return None
    width, height = (value * design["units"] for value in masters[master_name]["size"])
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# The band is read from the macros: lane banks and row stores, each with the
# side its pins face after orientation.
def read_band(design, masters):
    lanes = []
    row_stores = []
    for name, (master_name, place) in design["components"].items():
        master = masters.get(master_name)
        if not master or not master["block"]:
            continue
        if place is None:
            raise InputError(f"macro {name} is not placed")
        x0, y0, x1, y1 = box(design, masters, name)
        pins_west = sum(master["pin_x"]) / max(1, len(master["pin_x"])) < master["size"][0] / 2
        if place[2] in ("S", "FN"):
            pins_west = not pins_west
        elif place[2] not in ("N", "FS"):
            raise InputError(f"macro {name} is turned {place[2]}")
        entry = (x0, x1, y0, y1, pins_west)
        if "g_lane" in name:
            lanes.append(entry)
        elif "u_row_store" in name:
            row_stores.append(entry)
        else:
            raise InputError(f"macro {name} is neither a lane bank nor a row store")
    if not lanes or len(row_stores) != 4:
        raise InputError(f"found {len(lanes)} lane macros and {len(row_stores)} row stores")
    bottom = min(lane[2] for lane in lanes)

    def facing_gaps(boxes):
        columns = sorted({(x0, x1, pins_west) for x0, x1, y0, y1, pins_west in boxes})
        return [(west[1], east[0]) for west, east in zip(columns, columns[1:]) if not west[2] and east[2]]

    channels = facing_gaps(lanes)
    row_store_channels = facing_gaps(row_stores)
    edges = sorted(edge for row_store in row_stores for edge in row_store[:2])
    if len(channels) != 8 or len(row_store_channels) != 2:
        raise InputError(f"found {len(channels)} lane pin channels and {len(row_store_channels)} row-store channels")
    return {"bottom": bottom, "channels": channels, "apb": (edges[3], edges[4])}


def row_points(design, sites):
    points = []
    for site, x, y, count, step in design["rows"]:
        if site not in sites:
            raise InputError(f"no LEF for site {site}")
        height = sites[site][1] * design["units"]
        xs = x + step * (numpy.arange(count) + 0.5)
        points.append(numpy.column_stack([xs, numpy.full(count, y + height / 2)]))
    return numpy.concatenate(points)


def reach(points, spares):
    if len(points) == 0 or not spares:
        return None
    best = numpy.full(len(points), numpy.inf)
    for x, y in spares:
        numpy.minimum(best, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y), out=best)
    worst = int(best.argmax())
    return best[worst], points[worst]


# The DEF is read only up to its components, so a cut file is caught by
# its last line.
def ends_with(path, word):
    try:
        with open(path, "rb") as file:
            file.seek(0, 2)
            file.seek(max(0, file.tell() - 200))
            last = file.read().decode(errors="replace").split()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    if last[-len(word.split()):] != word.split():
        raise InputError(f"{path} does not end with {word}")


# spares that a change took, with their use
def read_used(path):
    used = {}
    try:
        with open(path, newline="") as used_file:
            lines = [line for line in used_file if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ["instance", "cell", "use"]:
        raise InputError(f"{path} does not start with the columns instance,cell,use")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3 or not all(row):
            raise InputError(f"{path} row {number} is not an instance, a cell and a use")
        name, cell, use = row
        if name in used:
            raise InputError(f"{path} lists {name} twice")
        used[name] = (cell, use)
    if not used:
        raise InputError(f"{path} lists no spare")
    return used


class Layout:
    def __init__(self, def_path, netlist_path, lef_paths):
        self.masters, self.sites = read_lef(lef_paths)
        ends_with(def_path, "END DESIGN")
        ends_with(netlist_path, "endmodule")
        self.design = read_def(def_path)
        unknown = {master for master, place in self.design["components"].values() if master not in self.masters}
        if unknown:
            raise InputError(f"no LEF for {', '.join(sorted(unknown)[:5])}")
        try:
            self.ports, self.instances = read_netlist(netlist_path)
        except OSError as error:
            raise InputError(f"cannot read {netlist_path}: {error}") from None
        except NetlistError as error:
            raise InputError(f"{netlist_path}: {error}") from None
        unknown = {master for master, pins in self.instances.values() if master not in self.masters}
        if unknown:
            raise InputError(f"no LEF for {', '.join(sorted(unknown)[:5])}")

        # drivers and loads of every net
        self.drivers = {port: ("port", port) for port, direction in self.ports.items() if direction == "input"}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.masters[master]["pins"].get(pin)
                if direction == "output":
                    if net in self.drivers:
                        raise InputError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

        self.units = self.design["units"]
        self.clock_memo = {}
        self.spares = {}
        for name, (master, place) in self.design["components"].items():
            if name.startswith("spare_"):
                corners = box(self.design, self.masters, name)
                centre = None if corners is None else ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
                self.spares[name] = {"master": master, "centre": centre}

    def input_pin(self, name):
        inputs = [pin for pin, direction in self.masters[self.instances[name][0]]["pins"].items()
                  if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None

    # back from a net through cells that pass, to the first other driver
    def source(self, net, passes):
        steps = []
        while True:
            if net is None or net not in self.drivers:
                return None, None, steps
            name, pin = self.drivers[net]
            if name == "port" or not passes(self.instances[name][0]) or not self.input_pin(name):
                return name, pin, steps
            if name in steps:
                raise InputError(f"net {net} lies on a loop")
            steps.append(name)
            net = self.instances[name][1].get(self.input_pin(name))

    # forward from a net through cells that pass, to every other load, with
    # the inverters on the way; a passing cell that drives nothing is a load
    def sinks(self, net, passes):
        found = []
        nets = [(net, 0)]
        while nets:
            net, inversions = nets.pop()
            for name, pin in self.loads.get(net, []):
                master = self.instances[name][0] if name != "port" else ""
                outputs = [self.instances[name][1].get(output) for output, direction
                           in self.masters[master]["pins"].items() if direction == "output"] if name != "port" else []
                if passes(master) and self.input_pin(name) and any(self.loads.get(output) for output in outputs):
                    nets += [(output, inversions + inverts(master)) for output in outputs if output]
                else:
                    found.append((name, pin, inversions))
        return found

    def clock_of(self, net):
        memo = self.clock_memo
        path = []
        while net not in memo:
            path.append(net)
            name, pin, steps = self.source(net, buffer_or_inverter)
            if name is None:
                memo[net] = None
            elif name == "port":
                memo[net] = pin
            elif self.instances[name][0].startswith("ICG"):
                net = self.instances[name][1].get("CLK")
                continue
            else:
                memo[net] = None
        for step in path:
            memo[step] = memo[net]
        return memo[net]

    # every chain, from its scan output back to its scan input
    def chains(self):
        found = {}
        problems = {}
        count = len([port for port in self.ports if re.fullmatch(r"scan_out\[\d+\]", port)])
        for chain in range(count):
            flops = []
            try:
                name, pin, steps = self.source(f"scan_out[{chain}]", buffer_or_inverter)
                while name not in (None, "port"):
                    if pin != "QN" or name in flops:
                        raise InputError(f"reaches pin {pin} of {name}")
                    flops.append(name)
                    name, pin, steps = self.source(self.instances[name][1].get("SI"), buffer_or_inverter)
                if name is None or pin != f"scan_in[{chain}]":
                    raise InputError(f"does not trace back to scan_in[{chain}]")
            except InputError as error:
                problems[chain] = str(error)
                continue
            flops.reverse()
            for position, name in enumerate(flops):
                found[name] = (chain, position, len(flops))
        return found, problems, count


def buffer_or_inverter(master):
    return re.match(r"(BUF|INV|CKINV|HB)", master) is not None


def inverts(master):
    return re.match(r"(INV|CKINV)", master) is not None


def even(steps, instances):
    return sum(inverts(instances[name][0]) for name in steps) % 2 == 0


def is_tie(master):
    return master.startswith(("TIELO", "TIEHI"))


# A taken gate keeps on its cluster's ties only inputs that its use needs
# held, and each input off the ties must be able to change its output.
def check_used_gate(layout, name, cell, use, ties):
    faults = []
    master, pins = layout.instances[name]
    tied = {}
    signals = []
    outputs = []
    for pin, direction in layout.masters[master]["pins"].items():
        net = pins.get(pin)
        if direction == "output":
            outputs.append((pin, net))
        elif direction != "input":
            continue
        elif not net:
            faults.append(f"{name} {pin} is floating")
        elif net in ties:
            tied[pin] = ties[net]
        elif net not in layout.drivers:
            faults.append(f"{name} {pin} is on net {net}, which nothing drives")
        elif layout.drivers[net][0] != "port" and is_tie(layout.instances[layout.drivers[net][0]][0]):
            faults.append(f"{name} {pin} is on the tie {' '.join(layout.drivers[net])} of another cluster")
        else:
            signals.append(pin)

    if not signals:
        faults.append(f"{name} is taken for {use} and has no input off the ties")
    elif cell not in FUNCTIONS:
        faults.append(f"{name} is taken for {use} and the check knows no function for a {cell}")
    elif not faults:
        for pin in signals:
            others = [other for other in signals if other != pin]
            changes = False
            for values in itertools.product((False, True), repeat=len(others)):
                inputs = dict(tied, **dict(zip(others, values)))
                if FUNCTIONS[cell](dict(inputs, **{pin: False})) != FUNCTIONS[cell](dict(inputs, **{pin: True})):
                    changes = True
                    break
            if not changes:
                held = ", ".join(f"{other} {'high' if value else 'low'}" for other, value in sorted(tied.items()))
                faults.append(f"{name} {pin} cannot change its output with {held or 'no input'} on the ties")

    for pin, net in outputs:
        if not net or not layout.loads.get(net):
            faults.append(f"{name} is taken for {use} and {pin} drives nothing")
    return faults


def check_cluster(layout, cluster, on_chain, links, chain_clocks, used=None):
    kind, clock = CLUSTERS[cluster]
    spares = layout.spares
    instances = layout.instances
    faults = []
    expected = expected_cells(cluster)

    # cells and masters
    present = 0
    missing = [name for name in expected if name not in spares]
    if len(missing) == len(expected):
        faults.append(f"none of the cluster's {len(expected)} cells is in the DEF")
    else:
        faults += [f"{name} is missing from the DEF" for name in missing]
    for name, (cell, master) in expected.items():
        if name not in spares:
            continue
        if spares[name]["master"] != master:
            faults.append(f"{name} is a {spares[name]['master']}, not a {master}")
        elif spares[name]["centre"] is None:
            faults.append(f"{name} is not placed")
        elif name not in instances:
            faults.append(f"{name} is missing from the netlist")
        elif instances[name][0] != master:
            faults.append(f"{name} is a {instances[name][0]} in the netlist")
        else:
            present += 1

    # ties and free outputs
    tie = f"spare_{cluster}_tielo_0"
    tie_net = instances[tie][1].get("L") if tie in instances else None
    if tie in instances and not tie_net:
        faults.append(f"{tie} drives no net")
    high = f"spare_{cluster}_tiehi_0"
    ties = {net: value for net, value in ((tie_net, False), (instances.get(high, ("", {}))[1].get("H"), True)) if net}
    inputs = tied = outputs = free = taken = 0
    for name, (cell, master) in expected.items():
        if name not in instances or cell == "tielo":
            continue
        if used is not None and name in used:
            taken += 1
            if cell != "sdfh":
                faults += check_used_gate(layout, name, cell, used[name][1], ties)
            continue
        pins = instances[name][1]
        for pin, direction in layout.masters[instances[name][0]]["pins"].items():
            net = pins.get(pin)
            if cell == "sdfh" and pin != "D":
                continue
            if direction == "input":
                inputs += 1
                if not net:
                    faults.append(f"{name} {pin} is floating")
                elif net != tie_net:
                    driver = layout.drivers.get(net, ("nothing", ""))
                    faults.append(f"{name} {pin} is on net {net} driven by {' '.join(driver)}, "
                                  f"not on the cluster's tie")
                else:
                    tied += 1
            elif direction == "output":
                outputs += 1
                loads = layout.loads.get(net, []) if net else []
                # a tie-high may hold inputs of the cluster's taken spares
                if cell == "tiehi" and used is not None and loads and all(
                        load in used and load.startswith(f"spare_{cluster}_") for load, _ in loads):
                    loads = []
                if loads:
                    faults.append(f"{name} {pin} drives {' '.join(loads[0])}")
                else:
                    free += 1
    for name, pin in sorted(layout.loads.get(tie_net, [])) if tie_net else []:
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(1) != cluster or (match.group(2) == "sdfh" and pin != "D"):
            faults.append(f"the tie net {tie_net} also drives {name} {pin}")

    # flops
    flop_clocks = {}
    places = []
    for name in (f"spare_{cluster}_sdfh_{n}" for n in range(2) if kind == "full"):
        if name not in instances:
            continue
        pins = instances[name][1]
        use = used[name][1] if used is not None and name in used else None
        if use is not None:
            data = pins.get("D")
            driver = layout.drivers.get(data, ("nothing", ""))
            if not data:
                faults.append(f"{name} D is floating")
            elif data in ties or driver[0] != "port" and driver[0] in instances and is_tie(instances[driver[0]][0]):
                faults.append(f"{name} is taken for {use} and D is on the tie {' '.join(driver)}")
            elif driver[0] == "nothing":
                faults.append(f"{name} D is on net {data}, which nothing drives")

        driver, pin, steps = layout.source(pins.get("SE"), buffer_or_inverter)
        if driver != "port" or pin != "scan_en" or not even(steps, instances):
            faults.append(f"{name} SE does not take scan_en through buffers and inverter pairs")

        driver = layout.drivers.get(pins.get("CLK"), (None,))[0]
        root, pin, steps = layout.source(pins.get("CLK"), buffer_or_inverter)
        flop_clocks[name] = layout.clock_of(pins.get("CLK"))
        if not pins.get("CLK") or driver is None:
            faults.append(f"{name} CLK is floating")
        elif driver == "port":
            faults.append(f"{name} CLK is on the port {pin}, not on a leaf of the clock tree")
        elif root != "port":
            faults.append(f"{name} CLK is behind {instances[root][0]} {root}, not on an ungated leaf")
        elif not even(steps, instances):
            faults.append(f"{name} CLK is on an inverted leaf")
        elif pin != clock:
            faults.append(f"{name} is clocked by {pin}, not by {clock}")

        if name not in on_chain:
            faults.append(f"{name} is on no scan chain")
            places.append("-")
            continue
        chain, position, length = on_chain[name]
        places.append(f"{chain}.{position}")
        if chain_clocks[chain] != {clock}:
            faults.append(f"{name} is on chain {chain}, which holds flops of "
                          f"{' '.join(sorted(map(str, chain_clocks[chain])))}")
        driver, pin, steps = layout.source(pins.get("SI"), buffer_or_inverter)
        previous = ("port", f"scan_in[{chain}]") if position == 0 else (links[chain, position - 1], "QN")
        if (driver, pin) != previous or not even(steps, instances):
            faults.append(f"{name} SI is not fed by {' '.join(previous)} through buffers and inverter pairs")
        loads = layout.sinks(pins.get("QN"), buffer_or_inverter)
        following = ("port", f"scan_out[{chain}]") if position == length - 1 else (links[chain, position + 1], "SI")
        if use is not None:
            links_on = [load for load in loads if load[:2] == following]
            if len(links_on) != 1 or links_on[0][2] % 2:
                faults.append(f"{name} QN does not drive {' '.join(following)} through buffers and inverter pairs")
            elif len(loads) == 1:
                faults.append(f"{name} is taken for {use} and QN drives only {' '.join(following)}")
        elif [load[:2] for load in loads] != [following] or loads[0][2] % 2:
            faults.append(f"{name} QN drives {', '.join(' '.join(load[:2]) for load in loads) or 'nothing'}, "
                          f"not {' '.join(following)} alone")

    placed = [spares[name]["centre"] for name in expected if name in spares and spares[name]["centre"]]
    centre = [sum(point[axis] for point in placed) / len(placed) / layout.units for axis in (0, 1)] if placed else None
    row = {"cells": f"{present}/{len(expected)}", "tied": f"{tied}/{inputs}", "free": f"{free}/{outputs}",
           "taken": str(taken), "centre": centre, "chains": " ".join(places) or "-"}
    return row, faults, flop_clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="CSV of the spares that a change took (instance,cell,use)")
    options = parser.parse_args()

    try:
        used = read_used(options.used) if options.used else None
        layout = Layout(options.def_path, options.netlist, options.lef)
        band = read_band(layout.design, layout.masters)
        points = row_points(layout.design, layout.sites)
        on_chain, chain_problems, chain_count = layout.chains()
    except InputError as error:
        print(f"FAIL input {error}")
        print("FAIL")
        return 1
    units = layout.units
    spares = layout.spares
    faults = []

    # spares of no cluster
    for name in sorted(spares):
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(1) not in CLUSTERS or name not in expected_cells(match.group(1)):
            faults.append(f"{name} belongs to no cluster of the array")
    for name in sorted({name for name in layout.instances if name.startswith("spare_")} - set(spares)):
        faults.append(f"{name} is in the netlist and not in the DEF")

    # listed spares
    for name, (cell, use) in sorted((used or {}).items()):
        match = SPARE_NAME.fullmatch(name)
        if name not in spares or name not in layout.instances:
            faults.append(f"{name} is taken for {use} and is no spare of the layout")
        elif layout.instances[name][0] != cell:
            faults.append(f"{name} is taken for {use} as a {cell} and is a {layout.instances[name][0]}")
        elif match and match.group(2) in ("tielo", "tiehi"):
            faults.append(f"{name} is a tie cell and is listed as taken for {use}")

    # clusters
    links = {place[:2]: name for name, place in on_chain.items()}
    chain_clocks = {}
    for name, (chain, position, length) in on_chain.items():
        chain_clocks.setdefault(chain, set()).add(layout.clock_of(layout.instances[name][1].get("CLK")))
    flop_clocks = {}
    taken_head = f"{'taken':>7}" if used is not None else ""
    print(f"{'cluster':<8}{'kind':<6}{'clock':<10}{'cells':>6}{'tied':>7}{'free':>7}{taken_head}{'x um':>9}{'y um':>8}"
          f"  {'chain.position':<16}result")
    for cluster, (kind, clock) in CLUSTERS.items():
        row, found, clocks = check_cluster(layout, cluster, on_chain, links, chain_clocks, used)
        faults += [f"{cluster}: {fault}" for fault in found]
        flop_clocks.update(clocks)
        x, y = (f"{value:.2f}" for value in row["centre"]) if row["centre"] else ("-", "-")
        taken = f"{row['taken']:>7}" if used is not None else ""
        print(f"{cluster:<8}{kind:<6}{clock or '-':<10}{row['cells']:>6}{row['tied']:>7}{row['free']:>7}{taken}"
              f"{x:>9}{y:>8}  {row['chains']:<16}{'FAIL' if found else 'PASS'}")

    for chain, problem in sorted(chain_problems.items()):
        faults.append(f"chain {chain} {problem}")

    # reach
    bottom = band["bottom"]
    south = points[points[:, 1] < bottom]
    above = points[points[:, 1] >= bottom]
    regions = [("south", south, [(kind, None) for kind in GATE_KINDS] + [("sdfh", "core_clk")])]
    for index, (west, east) in enumerate(band["channels"]):
        inside = above[(above[:, 0] > west) & (above[:, 0] < east)]
        regions.append((f"channel {index}", inside, [(kind, None) for kind in CHANNEL_KINDS]))
    west, east = band["apb"]
    regions.append(("apb", above[(above[:, 0] > west) & (above[:, 0] < east)], [("sdfh", "apb_clk")]))

    # The reach of the spares that a change left free is reported without a
    # bound, since the taken ones leave gaps in the array by design.
    print()
    print(f"band lower edge {bottom / units:.3f} um, {len(band['channels'])} lane pin channels, "
          f"APB area {west / units:.3f} to {east / units:.3f} um")
    if used is not None:
        print(f"reach of the {len(set(spares) - set(used))} spares left free, with no bound")
    print(f"{'region':<11}{'kind':<15}{'sites':>8}{'spares':>8}{'reach um':>10}{'worst at x y um':>18}  result")
    for region, inside, kinds in regions:
        for kind, clock in kinds:
            places = [spare["centre"] for name, spare in spares.items() if spare["centre"]
                      and SPARE_NAME.fullmatch(name) and SPARE_NAME.fullmatch(name).group(2) == kind
                      and (clock is None or flop_clocks.get(name) == clock) and (used is None or name not in used)]
            found = reach(inside, places)
            label = kind if clock is None else f"{kind} {clock}"
            if used is not None and len(inside) and not places:
                print(f"{region:<11}{label:<15}{len(inside):>8}{0:>8}{'none left':>10}{'-':>18}  no bound")
                continue
            if found is None:
                faults.append(f"reach of {label} in {region} cannot be measured "
                              f"({len(inside)} sites, {len(places)} spares)")
                print(f"{region:<11}{label:<15}{len(inside):>8}{len(places):>8}{'-':>10}{'-':>18}  FAIL")
                continue
            distance, (x, y) = found
            distance /= units
            if used is not None:
                print(f"{region:<11}{label:<15}{len(inside):>8}{len(places):>8}{distance:>10.2f}"
                      f"{f'{x / units:.2f} {y / units:.2f}':>18}  no bound")
                continue
            if distance > LIMIT:
                faults.append(f"reach of {label} in {region} is {distance:.2f} um at {x / units:.2f} {y / units:.2f}")
            print(f"{region:<11}{label:<15}{len(inside):>8}{len(places):>8}{distance:>10.2f}"
                  f"{f'{x / units:.2f} {y / units:.2f}':>18}  {'PASS' if distance <= LIMIT else 'FAIL'}")

    # cluster count
    clusters = {SPARE_NAME.fullmatch(name).group(1) for name in spares if SPARE_NAME.fullmatch(name)}
    print()
    counts = {letter: len([cluster for cluster in clusters if cluster[0] == letter and cluster in CLUSTERS])
              for letter in "sacrt"}
    wanted = {"s": 32, "a": 2, "c": 8, "r": 2, "t": 4}
    ok = counts == wanted and clusters <= set(CLUSTERS)
    if not ok:
        faults.append(f"{len(clusters)} clusters, not 48")
    print(f"{'PASS' if ok else 'FAIL'} clusters {len(clusters)} of 48: "
          + ", ".join(f"{counts[letter]} {letter}" for letter in "sacrt")
          + f"; {len(spares)} spare cells, {len(on_chain)} flops on {chain_count} chains")

    if used is not None:
        wrong = {fault.split(": ", 1)[-1].split()[0] for fault in faults} & set(used)
        flops = len([name for name in used if name in layout.instances and "_sdfh_" in name])
        print(f"{'FAIL' if wrong else 'PASS'} taken {len(used) - len(wrong)} of {len(used)} connected for their use: "
              f"{len(used) - flops} gates and {flops} flops; {len(set(spares) - set(used))} spare cells free")

    for fault in faults:
        print(f"FAIL {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
