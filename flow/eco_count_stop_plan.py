#!/usr/bin/env python3

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_chains import NetlistError, read_directions, read_netlist  # noqa: E402

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SPARE = re.compile(r"^spare_([a-z]\d+)_([a-z0-9]+)_(\d+)$")

COUNTER_FLOP = re.compile(r"^u_regs\.g_thread\[\d\]\.g_counter\[\d\]\.value\[\d+\]\$_DFF_P_$")
COUNTER_GATE = re.compile(r"^u_regs\.g_thread\[\d\]\.g_counter\[\d\]\.u_gate\.u_cell$")
EVENTS = {
    "valid": (re.compile(r"^u_pack\.dispatch_valid\[\d\]\$_DFF_P_$"), 8),
    "flush": (re.compile(r"^flush\[\d\]\$_DFF_P_$"), 8),
    "blocked": (re.compile(r"^u_credit\.flag\[\d+\]\$_DFFE_PP_$"), 32),
}
RESET = "u_core_reset.stage[3]$_DFF_P_"
CONTROL_GATE = "u_regs.u_control_gate.u_cell"
WRITE_DATA = "u_apb_slave.held_write_data[1]$_DFFE_PP_"
READ_DATA = "u_regs.read_data[1]$_DFFE_PP_"
APB_READ_DATA = "u_apb_slave.prdata[1]$_SDFF_PP0_"
REQUEST = "u_regs.u_request_sync.q$_DFF_P_"
ACKNOWLEDGE = "u_regs.acknowledge$_DFF_P_"
WRITE = "u_apb_slave.held_write$_DFFE_PP_"
ADDRESS = "u_apb_slave.held_address[{}]$_DFFE_PP_"
CONTROL_WORD = 0x003
COUNTER_WORD = 0x040
# the counters' area, whose spares are kept for their enables
COUNTER_AREA = (165.0, 0.0, 210.0, 60.0)


class PlanError(Exception):
    pass


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                pins[pin.group(1)] = pin.group(2)
            functions[match.group(1)] = pins
    return functions


def read_places(path):
    places = {}
    units = None
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)), int(match.group(4)))
    if not units or not places:
        raise PlanError(f"{path} has no units or no placed components")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


class Netlist:
    def __init__(self, netlist_path, lef_paths, liberty_paths, def_path):
        self.ports, self.insts = read_netlist(netlist_path)
        self.directions = read_directions(lef_paths)
        self.functions = read_functions(liberty_paths)
        self.places = read_places(def_path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.directions.get(master, {}).get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.insts[name][0]

    def combinational(self, name):
        master = self.master(name)
        pins = self.functions.get(master)
        if not pins or master.startswith(("ICG", "TIE")):
            return False
        return not any("IQ" in function for function in pins.values())

    def instance(self, name):
        if name not in self.insts:
            raise PlanError(f"no instance {name}")
        return name

    def matching(self, expression, count):
        found = sorted(name for name in self.insts if expression.match(name))
        if len(found) != count:
            raise PlanError(f"{len(found)} instances match {expression.pattern}, not {count}")
        return found

    def pin_net(self, name, pin):
        net = self.insts[name][1].get(pin)
        if net is None:
            raise PlanError(f"{name}/{pin} is not connected")
        return net

    def place(self, name):
        if name not in self.places:
            raise PlanError(f"{name} has no place in the DEF")
        return self.places[name]

    def net_place(self, net):
        if net not in self.driver:
            raise PlanError(f"net {net} has no driving cell")
        return self.place(self.driver[net][0])

    def evaluate(self, net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        name, pin = self.driver[net]
        master, pins = self.insts[name]
        function = self.functions[master][pin]
        inputs = {p: self.evaluate(n, values, memo) for p, n in pins.items() if p not in OUTPUTS}
        text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
        result = eval(text, {}, inputs) & memo["__mask__"]
        memo[net] = result
        return result

    # copies of a register output behind buffers and inverters, with their
    # polarity against the output
    def copies(self, net):
        found = [(net, False)]
        stack = [(net, False)]
        while stack:
            current, inverted = stack.pop()
            for name, pin in self.loads.get(current, []):
                master = self.master(name)
                if pin == "A" and re.match(r"(BUF|HB\dx|INV)", master):
                    output = self.insts[name][1].get("Y")
                    if output:
                        flipped = inverted ^ master.startswith("INV")
                        found.append((output, flipped))
                        stack.append((output, flipped))
        return found


# truth-table column of input INDEX over ROWS rows, one bit a row
def column(index, rows):
    if rows < 8 or index < 3:
        value = sum(1 << row for row in range(min(rows, 8)) if row >> index & 1)
        if rows <= 8:
            return value
        return int.from_bytes(bytes([value]) * (rows // 8), "little")
    block = 1 << (index - 3)
    return int.from_bytes((bytes(block) + b"\xff" * block) * (rows // 8 // (2 * block)), "little")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def nearest_copy(design, copies, inverted, point):
    choices = [(distance(design.net_place(net), point), net) for net, flipped in copies if flipped == inverted]
    if not choices:
        raise PlanError("no copy of the wanted polarity")
    return min(choices)[1]


# the combinational cells in the fan-in of the counters' flops and clock
# gates, up to registers and ports
def counter_logic(design, counters):
    cone = set()
    stack = [design.pin_net(name, pin) for name in counters for pin in ("D", "ENA") if pin in design.insts[name][1]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in design.driver:
            continue
        seen.add(net)
        name, _ = design.driver[net]
        if name in counters or not design.combinational(name):
            continue
        cone.add(name)
        stack.extend(n for p, n in design.insts[name][1].items() if p not in OUTPUTS)
    return cone


# events of the counters
# The counters' logic is counted from its event registers inward: the nets
# at its edge that carry an event show how far synthesis merged the sources,
# for example STALL_COUNT's OR of four credit flags.
def event_edge(design, report):
    counters = set(design.matching(COUNTER_FLOP, 1280)) | set(design.matching(COUNTER_GATE, 40))
    event_regs = {}
    for kind, (expression, count) in EVENTS.items():
        for name in design.matching(expression, count):
            event_regs[design.pin_net(name, "QN")] = kind
    cone = counter_logic(design, counters)
    reached = defaultdict(set)
    for net, kind in event_regs.items():
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for load, _ in design.loads.get(current, []):
                if load in cone:
                    reached[kind].add(load)
                    stack.extend(n for p, n in design.insts[load][1].items() if p in OUTPUTS)
    report.append(f"counters' logic: {len(cone)} cells; cells reached by valid {len(reached['valid'])}, "
                  f"flush {len(reached['flush'])}, credit flags {len(reached['blocked'])}")
    first = [design.master(load) for net, kind in event_regs.items() if kind == "blocked"
             for load, _ in design.loads.get(net, []) if load in cone]
    report.append(f"credit flags enter the counters' logic at {len(first)} pins, "
                  f"{sum(1 for master in first if master.startswith('AND4'))} of them on four-input ANDs, "
                  f"so no net of release 1.4 carries blocked alone")


# event nets at the edge of the counters' logic, on a path to a clock-gate
# enable, with their value while no event comes
def held_event_nets(design, kinds, report):
    counters = set(design.matching(COUNTER_FLOP, 1280)) | set(design.matching(COUNTER_GATE, 40))
    event_regs = {}
    for kind in kinds:
        expression, count = EVENTS[kind]
        for name in design.matching(expression, count):
            event_regs[design.pin_net(name, "QN")] = (kind, name)
    reset_net = design.pin_net(design.instance(RESET), "QN")

    gates = set(design.matching(COUNTER_GATE, 40))
    cone = counter_logic(design, counters)

    pure = {}

    def is_pure(name):
        if name in pure:
            return pure[name]
        pure[name] = True
        result = True
        for pin, net in design.insts[name][1].items():
            if pin not in OUTPUTS:
                continue
            if net in design.ports:
                result = False
            for load, load_pin in design.loads.get(net, []):
                if load in counters:
                    result = result and load_pin in ("D", "ENA")
                elif load not in cone or not is_pure(load):
                    result = False
        pure[name] = result
        return result

    for name in cone:
        is_pure(name)

    edge = defaultdict(list)
    for name in list(counters) + [name for name in cone if pure[name]]:
        for pin, net in design.insts[name][1].items():
            if pin in OUTPUTS or pin in ("CLK", "SE", "SI"):
                continue
            if name in counters and pin not in ("D", "ENA"):
                continue
            driver = design.driver.get(net, (None, None))[0]
            if driver is None or driver in counters or not (driver in cone and pure[driver]):
                edge[net].append((name, pin))

    # A counter whose clock gate stays shut keeps its value, and its next
    # value does not depend on the events while it is written or reset, so
    # only the loads on a path to a clock-gate enable move to a held net. The
    # increment logic into the flops keeps its timing.
    enables = {}

    def reaches_enable(name):
        if name in enables:
            return enables[name]
        if name in gates:
            return True
        enables[name] = False
        found = False
        for pin, net in design.insts[name][1].items():
            if pin not in OUTPUTS:
                continue
            for load, load_pin in design.loads.get(net, []):
                if (load in gates and load_pin == "ENA") or (load in cone and pure.get(load) and reaches_enable(load)):
                    found = True
        enables[name] = found
        return found

    def leaves(net, found, visited):
        if net in visited:
            return
        visited.add(net)
        driver = design.driver.get(net, (None, None))[0]
        if driver is None or driver not in cone or pure.get(driver) or driver in counters:
            found.add(net)
            return
        for pin, source in design.insts[driver][1].items():
            if pin not in OUTPUTS:
                leaves(source, found, visited)

    gated = []
    for net in sorted(edge):
        found = set()
        leaves(net, found, set())
        events = sorted(leaf for leaf in found if leaf in event_regs)
        if not events:
            continue
        if net in event_regs:
            kinds = {event_regs[net][0]}
        else:
            kinds = {event_regs[leaf][0] for leaf in events}
        others = sorted(found - set(events))
        # Up to 16 other inputs every row is tried, above that 4096 random
        # rows. The equivalence proof of the changed netlist has the last
        # word either way.
        if len(others) <= 16:
            rows = 1 << len(others)
            columns = {leaf: column(index, rows) for index, leaf in enumerate(others)}
        else:
            rows = SAMPLED_ROWS
            columns = {leaf: random.getrandbits(rows) for leaf in others}
        mask = (1 << rows) - 1
        values = {leaf: mask for leaf in events}
        values.update(columns)
        idle = design.evaluate(net, values, {"__mask__": mask}) if net not in values else values[net]
        if idle == 0:
            value = "low"
        elif idle == mask:
            value = "high"
        elif reset_net in values and idle == values[reset_net]:
            value = "reset_n"
        elif reset_net in values and idle == mask ^ values[reset_net]:
            value = "reset"
        else:
            raise PlanError(f"net {net} has an idle value that is no constant and no core reset")
        loads = sorted(load for load in edge[net] if reaches_enable(load[0]))
        if not loads:
            continue
        gated.append({"net": net, "kinds": sorted(kinds), "idle": value, "loads": loads,
                      "events": [event_regs[leaf][1] for leaf in events]})
    counts = defaultdict(int)
    for entry in gated:
        for kind in entry["kinds"]:
            counts[kind] += 1
    for kind in kinds:
        if not counts[kind]:
            raise PlanError(f"no edge net of the counters carries a {kind} event")
    report.append(f"{len(gated)} nets at the edge of the counters' logic carry a held event on a path to a "
                  f"clock-gate enable: " + ", ".join(f"{kind} {counts[kind]}" for kind in kinds))
    return gated


# nets of the register interface by their function, over the request,
# acknowledge, core reset, write and address registers
def interface_nets(design):
    variables = [REQUEST, ACKNOWLEDGE, RESET, WRITE] + [ADDRESS.format(bit) for bit in range(2, 12)]
    for name in variables:
        design.instance(name)
    rows = 1 << len(variables)
    mask = (1 << rows) - 1

    def state(index):
        return column(index, rows)

    values = {design.pin_net(name, "QN"): mask ^ state(index) for index, name in enumerate(variables)}
    known = dict(values)
    for _ in range(12):
        grown = False
        candidates = {load for net in list(known) for load, _ in design.loads.get(net, [])}
        for name in candidates:
            if not design.combinational(name):
                continue
            pins = design.insts[name][1]
            inputs = [n for p, n in pins.items() if p not in OUTPUTS]
            if not all(n in known for n in inputs):
                continue
            for pin, net in pins.items():
                if pin in OUTPUTS and net not in known and pin in design.functions[design.master(name)]:
                    known[net] = design.evaluate(net, known, {"__mask__": mask})
                    grown = True
        if not grown:
            break
    by_value = defaultdict(list)
    for net, value in known.items():
        if net in design.driver:
            by_value[value].append(net)

    def word_select(word):
        select = mask
        for bit in range(2, 12):
            address = state(4 + bit - 2)
            select &= address if word >> (bit - 2) & 1 else mask ^ address
        return select

    request, acknowledge, reset, write = state(0), state(1), state(2), state(3)
    access = request & (mask ^ acknowledge) & (mask ^ reset)
    found = {"access": sorted(by_value[access]), "access_n": sorted(by_value[mask ^ access]),
             "select": sorted(by_value[word_select(CONTROL_WORD)])}
    for label in ("access", "access_n", "select"):
        if not found[label]:
            raise PlanError(f"no net of release 1.4 gives {label}")
    # a counter's own write or the core reset, which open its clock gate
    # whatever the events
    for thread in range(8):
        for counter in range(5):
            write_or_reset = reset | (access & write & word_select(COUNTER_WORD + 8 * thread + counter))
            found[("open", thread, counter)] = sorted(by_value[write_or_reset])
            found[("open_n", thread, counter)] = sorted(by_value[mask ^ write_or_reset])
            if not found[("open", thread, counter)] and not found[("open_n", thread, counter)]:
                raise PlanError(f"no net of release 1.4 gives the write or reset of counter {thread}.{counter}")
    return found


class Spares:
    def __init__(self, design):
        self.design = design
        self.free = defaultdict(list)
        self.cluster_place = defaultdict(list)
        for name in sorted(design.insts):
            match = SPARE.match(name)
            if not match:
                continue
            cluster, kind, _ = match.groups()
            self.cluster_place[cluster].append(design.place(name))
            if kind in ("tielo", "tiehi"):
                continue
            self.free[(cluster, kind)].append(name)
        if len(self.cluster_place) != 48:
            raise PlanError(f"{len(self.cluster_place)} spare clusters found, not 48")
        self.cluster_place = {cluster: centroid(points) for cluster, points in self.cluster_place.items()}
        self.taken = []

    def available(self, cluster, kinds):
        need = defaultdict(int)
        for kind in kinds:
            need[kind] += 1
        return all(len(self.free[(cluster, kind)]) >= count for kind, count in need.items())

    def take(self, cluster, kind):
        name = self.free[(cluster, kind)].pop(0)
        self.taken.append(name)
        return name

    # a free core-clock flop nearest the point, outside a box left to others
    def core_flop(self, point, away=None):
        choices = [(distance(place, point), cluster) for cluster, place in self.cluster_place.items()
                   if cluster.startswith("s") and self.free[(cluster, "sdfh")]
                   and not (away and away[0] <= place[0] <= away[2] and away[1] <= place[1] <= away[3])]
        if not choices:
            raise PlanError("no free core-clock spare flop")
        return self.take(min(choices)[1], "sdfh")


# gate forms: (cells of one cluster, each with its pins); "out" is the
# gated net, "mid" a net between two cells
# No form reads a tie-high: release 1.4's tie-high spares drive nothing, and a
# cell that gains its first connection counts as added where netlists are
# compared. An input that would be held high takes the other input's net.
FORMS = {
    "or": [
        [("ao22", {"A1": "N", "A2": "N", "B1": "CS", "B2": "CS", "Y": "out"})],
        [("nor2", {"A": "N", "B": "CS", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})],
        [("oai22", {"A1": "N", "A2": "CS", "B1": "N", "B2": "CS", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})],
        [("nor2", {"A": "N", "B": "CS", "Y": "mid"}), ("nand2", {"A": "mid", "B": "mid", "Y": "out"})],
        [("oai22", {"A1": "N", "A2": "CS", "B1": "N", "B2": "CS", "Y": "mid"}),
         ("nand2", {"A": "mid", "B": "mid", "Y": "out"})],
    ],
    "and": [
        [("ao22", {"A1": "N", "A2": "RUN", "Y": "out"})],
        [("nand2", {"A": "N", "B": "RUN", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})],
        [("aoi22", {"A1": "N", "A2": "RUN", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})],
        [("nand2", {"A": "N", "B": "RUN", "Y": "mid"}), ("nor2", {"A": "mid", "Y": "out"})],
        [("aoi22", {"A1": "N", "A2": "RUN", "Y": "mid"}), ("nor2", {"A": "mid", "Y": "out"})],
    ],
    "mux": [
        [("ao22", {"A1": "N", "A2": "RUN", "B1": "R", "B2": "CS", "Y": "out"})],
        [("aoi22", {"A1": "N", "A2": "RUN", "B1": "R", "B2": "CS", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})],
        [("aoi22", {"A1": "N", "A2": "RUN", "B1": "R", "B2": "CS", "Y": "mid"}), ("nor2", {"A": "mid", "Y": "out"})],
    ],
}
# forms of a held clock-gate enable, E & (RUN | OPEN): each a list of
# (cell kind, pins by role) from one cluster, with the nets that it needs.
# "out" is the held enable and "mid" a net between two cells.
ENABLE_FORMS = [
    ({"OPEN"}, [("ao22", {"A1": "E", "A2": "RUN", "B1": "OPEN", "B2": "OPEN", "Y": "out"})]),
    ({"EN", "OPEN_N"}, [("aoi22", {"A1": "EN", "A2": "EN", "B1": "CS", "B2": "OPEN_N", "Y": "out"})]),
    ({"EN", "OPEN"}, [("nor2", {"A": "RUN", "B": "OPEN", "Y": "mid"}), ("nor2", {"A": "EN", "B": "mid", "Y": "out"})]),
    ({"EN", "OPEN"}, [("nor2", {"A": "RUN", "B": "OPEN", "Y": "mid"}),
                      ("oai22", {"A1": "EN", "A2": "mid", "B1": "EN", "B2": "mid", "Y": "out"})]),
    ({"OPEN_N"}, [("nand2", {"A": "CS", "B": "OPEN_N", "Y": "mid"}), ("ao22", {"A1": "E", "A2": "mid", "Y": "out"})]),
    ({"OPEN"}, [("oai22", {"A1": "E", "B1": "RUN", "B2": "OPEN", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})]),
    ({"OPEN_N"}, [("inv", {"A": "E", "Y": "mid"}), ("aoi22", {"A1": "mid", "A2": "mid", "B1": "CS", "B2": "OPEN_N",
                                                            "Y": "out"})]),
    ({"OPEN"}, [("oai22", {"A1": "E", "B1": "RUN", "B2": "OPEN", "Y": "mid"}), ("nor2", {"A": "mid", "Y": "out"})]),
    ({"OPEN"}, [("inv", {"A": "E", "Y": "mid"}), ("nor2", {"A": "RUN", "B": "OPEN", "Y": "mid2"}),
                ("nor2", {"A": "mid", "B": "mid2", "Y": "out"})]),
    ({"OPEN_N"}, [("nand2", {"A": "CS", "B": "OPEN_N", "Y": "mid"}), ("nand2", {"A": "E", "B": "mid", "Y": "mid2"}),
                  ("inv", {"A": "mid2", "Y": "out"})]),
    ({"OPEN_N"}, [("nand2", {"A": "CS", "B": "OPEN_N", "Y": "mid"}), ("nand2", {"A": "E", "B": "mid", "Y": "mid2"}),
                  ("nor2", {"A": "mid2", "Y": "out"})]),
    ({"OPEN_N"}, [("nand2", {"A": "CS", "B": "OPEN_N", "Y": "mid"}), ("aoi22", {"A1": "E", "A2": "mid", "Y": "mid2"}),
                  ("inv", {"A": "mid2", "Y": "out"})]),
]
EXTRA_CELL_COST = 4.0
SAMPLED_ROWS = 4096
AVOID_COST = 60.0
# counters whose enables are held one by one, instruction, uop and parity:
# the valid bits reach them through the increment logic, whose timing has
# no room for a gate
ENABLE_COUNTERS = (0, 1, 4)
GROUP_RADIUS = 15.0
GROUP_SIZE = 8


class Plan:
    def __init__(self, design, spares):
        self.design = design
        self.spares = spares
        self.lines = []
        self.cells = []
        self.nets = []
        self.pending = []

    def new_net(self, name):
        self.nets.append(name)
        self.lines.append(f"eco_plan_net {name}")
        return name

    def connect(self, cell, pin, net):
        self.lines.append(f"eco_plan_connect {cell} {pin} {{{net}}}")

    def move(self, load, pin, old, new):
        self.lines.append(f"eco_plan_move {{{load}}} {pin} {{{old}}} {new}")

    def place_cells(self, label, form, cluster, nets):
        names = []
        for kind, pins in form:
            cell = self.spares.take(cluster, kind)
            names.append(cell)
            for pin, role in pins.items():
                if nets[role].startswith("@"):
                    self.pending.append((cell, pin, nets[role][1:]))
                else:
                    self.connect(cell, pin, nets[role])
            self.cells.append((cell, self.design.master(cell), label))
        return names

    def gate(self, label, operation, point, source_point, nets, avoid=None):
        best = None
        for cluster, place in self.spares.cluster_place.items():
            for form in FORMS[operation]:
                kinds = [kind for kind, _ in form]
                if not self.spares.available(cluster, kinds):
                    continue
                cost = distance(source_point, place) + distance(place, point) - distance(source_point, point)
                cost += EXTRA_CELL_COST * (len(form) - 1)
                if avoid and avoid[0] <= place[0] <= avoid[2] and avoid[1] <= place[1] <= avoid[3]:
                    cost += AVOID_COST
                if best is None or cost < best[0]:
                    best = (cost, cluster, form)
        if best is None:
            raise PlanError(f"no spare cluster can make the {operation} for {label}")
        cost, cluster, form = best
        if len(form) > 1:
            nets = dict(nets, mid=self.new_net(f"eco_{label}_mid"))
        names = self.place_cells(label, form, cluster, nets)
        return cluster, names, cost, nets.get("mid")

    # the best form in each cluster and its cost
    def costs(self, point, forms):
        found = []
        for cluster, place in self.spares.cluster_place.items():
            best = None
            for rank, form in enumerate(forms):
                if self.spares.available(cluster, [kind for kind, _ in form]):
                    cost = distance(place, point) + EXTRA_CELL_COST * (len(form) - 1) + 0.1 * rank
                    if best is None or cost < best[0]:
                        best = (cost, cluster, form)
            if best:
                found.append(best)
        return found

    def nearest(self, point, forms, kinds="any"):
        best = None
        for cluster, place in self.spares.cluster_place.items():
            if kinds == "gate" and cluster[0] not in "crt":
                continue
            for rank, form in enumerate(forms):
                if self.spares.available(cluster, [kind for kind, _ in form]):
                    cost = distance(place, point) + EXTRA_CELL_COST * (len(form) - 1) + 0.1 * rank
                    if best is None or cost < best[0]:
                        best = (cost, cluster, form)
        if best is None:
            raise PlanError(f"no spare cluster holds {forms[0][0][0]}")
        return best[1], best[2], best[0]

    # COUNT_STOP's two polarities: the loads of each are grouped by place,
    # and each group gets a driver of its own on the trunk
    def fanout(self, trunk, trunk_place, report):
        drivers = {
            "CS": [[("inv", {"A": "T", "Y": "out"})], [("nand2", {"A": "T", "B": "T", "Y": "out"})],
                   [("nor2", {"A": "T", "Y": "out"})]],
            "RUN": [[("buf", {"A": "T", "Y": "out"})]],
        }
        for role in ("CS", "RUN"):
            loads = [(cell, pin, self.design.place(cell)) for cell, pin, wanted in self.pending if wanted == role]
            groups = []
            while loads:
                loads.sort(key=lambda load: -distance(load[2], trunk_place))
                seed = loads[0][2]
                group = [load for load in loads if distance(load[2], seed) <= GROUP_RADIUS][:GROUP_SIZE]
                loads = [load for load in loads if load not in group]
                groups.append(group)
            for index, group in enumerate(groups):
                point = centroid([place for _, _, place in group])
                cluster, form, _ = self.nearest(point, drivers[role])
                name = "eco_count_stop" if role == "CS" else "eco_count_run"
                net = self.new_net(f"{name}_{index}")
                names = self.place_cells(f"{name}_{index}", form, cluster, {"T": trunk, "out": net})
                for cell, pin, _ in group:
                    self.connect(cell, pin, net)
                report.append(f"{net}: {' '.join(names)} in {cluster} drives {len(group)} loads "
                              f"around ({point[0]:.1f}, {point[1]:.1f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True)
    args = parser.parse_args()

    report = []
    random.seed(1)
    try:
        design = Netlist(args.netlist, args.lef, args.liberty, args.def_path)
        event_edge(design, report)
        interface = interface_nets(design)
        spares = Spares(design)
        plan = Plan(design, spares)
        reset_copies = design.copies(design.pin_net(design.instance(RESET), "QN"))
        run, stop = "@RUN", "@CS"

        # COUNT_STOP: a spare flop with the hold and the reset as terms of D,
        # D = enable ? (data & !reset) : count_stop, from the flop's QN
        control_gate = design.instance(CONTROL_GATE)
        enable = design.pin_net(control_gate, "ENA")
        anchor = design.place(control_gate)
        stop_flop = spares.core_flop(anchor, away=COUNTER_AREA)
        stop_place = design.place(stop_flop)
        stop_root = design.pin_net(stop_flop, "QN")
        data_copies = design.copies(design.pin_net(design.instance(WRITE_DATA), "QN"))
        data = nearest_copy(design, data_copies, True, stop_place)
        reset_n = nearest_copy(design, reset_copies, False, stop_place)
        nets = {"DATA": data, "RESET_N": reset_n, "EN": enable, "ROOT": stop_root,
                "DATA_N": plan.new_net("eco_count_stop_data_n"), "EN_N": plan.new_net("eco_control_enable_n"),
                "NEXT": plan.new_net("eco_count_stop_next")}
        cluster, form, _ = plan.nearest(stop_place, [[
            ("nand2", {"A": "DATA", "B": "RESET_N", "Y": "DATA_N"}), ("inv", {"A": "EN", "Y": "EN_N"}),
            ("aoi22", {"A1": "EN", "A2": "DATA_N", "B1": "EN_N", "B2": "ROOT", "Y": "NEXT"})]])
        plan.place_cells("count_stop", form, cluster, nets)
        plan.connect(stop_flop, "D", nets["NEXT"])
        plan.lines.append(f"eco_plan_flop {stop_flop} count_stop")
        plan.cells.append((stop_flop, design.master(stop_flop), "count_stop"))
        trunk = plan.new_net("eco_count_run_trunk")
        cluster, form, _ = plan.nearest(stop_place, [[("buf", {"A": "ROOT", "Y": "TRUNK"})]], kinds="gate")
        plan.place_cells("count_stop_trunk", form, cluster, {"ROOT": stop_root, "TRUNK": trunk})
        trunk_place = spares.cluster_place[cluster]
        report.append(f"count_stop {stop_flop}, data {data}, reset_n {reset_n}, enable {enable}, trunk in {cluster}")

        # read-back: a second spare flop loaded at every access, ORed into bit
        # 1 of the read data after its register
        read_flop = design.instance(READ_DATA)
        read_place = design.place(read_flop)
        back_flop = spares.core_flop(read_place)
        back_place = design.place(back_flop)
        back_n = design.pin_net(back_flop, "QN")

        def near_back(label):
            return min(interface[label], key=lambda n: distance(design.net_place(n), back_place))

        nets = {"SEL": near_back("select"), "ACC": near_back("access"), "ACC_N": near_back("access_n"),
                "CS": stop, "BACK_N": back_n, "VN": plan.new_net("eco_read_count_stop_value_n"),
                "NEXT": plan.new_net("eco_read_count_stop_next")}
        cluster, form, _ = plan.nearest(back_place, [[
            ("nand2", {"A": "SEL", "B": "CS", "Y": "VN"}),
            ("aoi22", {"A1": "ACC", "A2": "VN", "B1": "ACC_N", "B2": "BACK_N", "Y": "NEXT"})]])
        plan.place_cells("read_count_stop", form, cluster, nets)
        plan.connect(back_flop, "D", nets["NEXT"])
        plan.lines.append(f"eco_plan_flop {back_flop} read_count_stop")
        plan.cells.append((back_flop, design.master(back_flop), "read_count_stop"))
        read_n = design.pin_net(read_flop, "QN")
        apb_d = design.pin_net(design.instance(APB_READ_DATA), "D")
        apb_loads = [(load, pin) for load, pin in design.loads[read_n]
                     if design.combinational(load) and apb_d in design.insts[load][1].values()]
        if len(apb_loads) != 1:
            raise PlanError(f"{len(apb_loads)} loads of {read_n} feed {APB_READ_DATA}/D, not one")
        joined = plan.new_net("eco_read_data_1_n")
        cluster, form, _ = plan.nearest(design.place(apb_loads[0][0]), [
            [("ao22", {"A1": "N", "A2": "BACK_N", "Y": "out"})],
            [("nand2", {"A": "N", "B": "BACK_N", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})]])
        nets = {"N": read_n, "BACK_N": back_n, "out": joined}
        if len(form) > 1:
            nets["mid"] = plan.new_net("eco_read_data_1")
        names = plan.place_cells("read_data_1", form, cluster, nets)
        plan.move(apb_loads[0][0], apb_loads[0][1], read_n, joined)
        report.append(f"read-back {back_flop}, joined to {apb_loads[0][0]}/{apb_loads[0][1]} by {' '.join(names)}")

        # each counter's clock-gate enable held shut while COUNT_STOP is 1,
        # unless the counter is written or the core is reset
        # The enable that loses most by waiting for its best cluster takes it
        # first, so that no enable is left with a far one.
        enables = {}
        for gate in design.matching(COUNTER_GATE, 40):
            thread, counter = (int(index) for index in re.findall(r"\[(\d)\]", gate)[:2])
            if counter not in ENABLE_COUNTERS:
                continue
            point = design.place(gate)
            enable_net = design.pin_net(gate, "ENA")
            if len(design.loads[enable_net]) != 1:
                raise PlanError(f"enable {enable_net} of {gate} has other loads")
            driver = design.driver[enable_net][0]
            have = {"E": enable_net, "RUN": run, "CS": stop}
            if design.master(driver).startswith("INV"):
                have["EN"] = design.pin_net(driver, "A")
            for role, key in (("OPEN", "open"), ("OPEN_N", "open_n")):
                candidates = interface[(key, thread, counter)]
                if candidates:
                    have[role] = min(candidates, key=lambda n: distance(design.net_place(n), point))
            forms = [form for needs, form in ENABLE_FORMS if needs <= set(have)]
            enables[gate] = (thread, counter, point, enable_net, have, forms)
        while enables:
            regrets = []
            for gate, (thread, counter, point, enable_net, have, forms) in enables.items():
                costs = sorted(plan.costs(point, forms))
                if not costs:
                    raise PlanError(f"no spare cluster can hold the enable of {gate}")
                second = costs[1][0] if len(costs) > 1 else costs[0][0] + 1000.0
                regrets.append((second - costs[0][0], gate, costs[0]))
            _, gate, (cost, cluster, form) = max(regrets)
            thread, counter, point, enable_net, have, forms = enables.pop(gate)
            label = f"enable_{thread}_{counter}"
            held = plan.new_net(f"eco_{label}")
            nets = dict(have, out=held)
            if any("mid" in pins.values() for _, pins in form):
                nets["mid"] = plan.new_net(f"eco_{label}_mid")
            if any("mid2" in pins.values() for _, pins in form):
                nets["mid2"] = plan.new_net(f"eco_{label}_mid2")
            names = plan.place_cells(label, form, cluster, nets)
            plan.move(gate, "ENA", enable_net, held)
            report.append(f"{label} {gate} enable {enable_net} open {have.get('OPEN', '-')} "
                          f"open_n {have.get('OPEN_N', '-')}: {' '.join(names)} in {cluster} ({cost:.1f} um)")
        # flush and stall events held at the nets where they enter the
        # counters' logic, on their paths to the enables alone
        gated = held_event_nets(design, ("flush", "blocked"), report)
        for index, entry in enumerate(gated):
            net = entry["net"]
            point = centroid([design.place(load) for load, _ in entry["loads"]])
            label = f"event_{index:02d}"
            nets = {"N": net, "RUN": run, "CS": stop, "out": plan.new_net(f"eco_held_{index:02d}")}
            operation = {"low": "and", "high": "or"}.get(entry["idle"], "mux")
            if operation == "mux":
                nets["R"] = nearest_copy(design, reset_copies, entry["idle"] == "reset", point)
            cluster, names, cost, _ = plan.gate(label, operation, point, design.net_place(net), nets, COUNTER_AREA)
            for load, pin in entry["loads"]:
                plan.move(load, pin, net, nets["out"])
            report.append(f"{label} {net} {'/'.join(entry['kinds'])} idle {entry['idle']} {len(entry['loads'])} "
                          f"loads at ({point[0]:.1f}, {point[1]:.1f}) {operation} {cluster} {' '.join(names)} "
                          f"cost {cost:.1f} um")
        plan.fanout(trunk, trunk_place, report)
    except (PlanError, NetlistError, OSError, KeyError) as error:
        print(f"FAIL plan: {error}")
        return 1

    with open(args.plan, "w") as out:
        out.write(f"# generated by flow/eco_count_stop_plan.py from {args.netlist} and {args.def_path}\n")
        out.write("\n".join(plan.lines) + "\n")
    with open(args.report, "w") as out:
        out.write(f"# generated by flow/eco_count_stop_plan.py from {args.netlist} and {args.def_path}\n")
        out.write("\n".join(report) + "\n")
        out.write(f"spares taken {len(spares.taken)}\n")
        for cell, master, label in plan.cells:
            x, y = design.place(cell)
            out.write(f"spare {cell} {master} {x:.3f} {y:.3f} {label}\n")
    with open(args.used, "w") as out:
        out.write(f"# generated by flow/eco_count_stop_plan.py from {args.netlist} and {args.def_path}: "
                  f"the spares that release 1.5 takes, with their use\n")
        out.write("instance,cell,use\n")
        for cell, master, label in sorted(plan.cells):
            out.write(f"{cell},{master},{label}\n")
    print("\n".join(report[:4]))
    print(f"spares taken {len(spares.taken)}, nets added {len(plan.nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
