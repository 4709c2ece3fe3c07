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


# counters' logic and the event nets at its edge
def event_nets(design, report):
    counters = set(design.matching(COUNTER_FLOP, 1280)) | set(design.matching(COUNTER_GATE, 40))
    event_regs = {}
    for kind, (expression, count) in EVENTS.items():
        for name in design.matching(expression, count):
            event_regs[design.pin_net(name, "QN")] = (kind, name)
    reset_net = design.pin_net(design.instance(RESET), "QN")

    gates = set(design.matching(COUNTER_GATE, 40))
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
    for kind in EVENTS:
        if not counts[kind]:
            raise PlanError(f"no edge net of the counters carries a {kind} event")
    report.append(f"counters' logic: {len(cone)} cells, {sum(1 for n in cone if pure[n])} of them feed only "
                  f"the counters; {len(gated)} nets at its edge carry events "
                  + ", ".join(f"{kind} {counts[kind]}" for kind in EVENTS))
    return gated, reset_net


# nets of the register interface by their function
def interface_nets(design):
    variables = [REQUEST, ACKNOWLEDGE, RESET, WRITE] + [ADDRESS.format(bit) for bit in range(2, 12)]
    for name in variables:
        design.instance(name)
    rows = 1 << len(variables)
    mask = (1 << rows) - 1

    def state(index):
        return sum(1 << row for row in range(rows) if row >> index & 1)

    values = {design.pin_net(name, "QN"): mask ^ state(index) for index, name in enumerate(variables)}
    known = dict(values)
    for _ in range(10):
        grown = False
        candidates = {load for net in known for load, _ in design.loads.get(net, [])}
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
    request, acknowledge, reset = state(0), state(1), state(2)
    select = mask
    for bit in range(2, 12):
        address = state(4 + bit - 2)
        select &= address if CONTROL_WORD >> (bit - 2) & 1 else mask ^ address
    access = request & (mask ^ acknowledge) & (mask ^ reset)
    wanted = {"access": access, "access_n": mask ^ access, "select": select}
    found = {}
    for label, table in wanted.items():
        nets = sorted(net for net, value in known.items() if value == table and net in design.driver)
        if not nets:
            raise PlanError(f"no net of release 1.4 gives {label}")
        found[label] = nets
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

    def core_flop(self, point):
        choices = [(distance(place, point), cluster) for cluster, place in self.cluster_place.items()
                   if cluster.startswith("s") and self.free[(cluster, "sdfh")]]
        if not choices:
            raise PlanError("no free core-clock spare flop")
        return self.take(min(choices)[1], "sdfh")


# gate forms: (cells of one cluster, each with its pins); "out" is the
# gated net, "mid" a net between two cells
FORMS = {
    "or": [
        [("ao22", {"A1": "N", "A2": "HI", "B1": "CS", "B2": "HI", "Y": "out"})],
        [("nor2", {"A": "N", "B": "CS", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})],
        [("oai22", {"A1": "N", "A2": "CS", "B1": "HI", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})],
        [("nor2", {"A": "N", "B": "CS", "Y": "mid"}), ("xor2", {"A": "mid", "B": "HI", "Y": "out"})],
        [("oai22", {"A1": "N", "A2": "CS", "B1": "HI", "Y": "mid"}), ("xor2", {"A": "mid", "B": "HI", "Y": "out"})],
    ],
    "and": [
        [("ao22", {"A1": "N", "A2": "RUN", "Y": "out"})],
        [("nand2", {"A": "N", "B": "RUN", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})],
        [("aoi22", {"A1": "N", "A2": "RUN", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})],
        [("nand2", {"A": "N", "B": "RUN", "Y": "mid"}), ("xor2", {"A": "mid", "B": "HI", "Y": "out"})],
        [("aoi22", {"A1": "N", "A2": "RUN", "Y": "mid"}), ("xor2", {"A": "mid", "B": "HI", "Y": "out"})],
    ],
    "mux": [
        [("ao22", {"A1": "N", "A2": "RUN", "B1": "R", "B2": "CS", "Y": "out"})],
        [("aoi22", {"A1": "N", "A2": "RUN", "B1": "R", "B2": "CS", "Y": "mid"}), ("inv", {"A": "mid", "Y": "out"})],
        [("aoi22", {"A1": "N", "A2": "RUN", "B1": "R", "B2": "CS", "Y": "mid"}),
         ("xor2", {"A": "mid", "B": "HI", "Y": "out"})],
    ],
}
TWO_CELL_PENALTY = 3.0
SAMPLED_ROWS = 4096
LOAD_WEIGHT = 1.0
GROUP_RADIUS = 10.0
GROUP_SIZE = 4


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
                if role == "HI":
                    self.lines.append(f"eco_plan_tie_high {cell} {pin}")
                elif nets[role].startswith("@"):
                    self.pending.append((cell, pin, nets[role][1:]))
                else:
                    self.connect(cell, pin, nets[role])
            self.cells.append((cell, self.design.master(cell), label))
        return names

    def gate(self, label, operation, point, source_point, nets, two_cells=False):
        best = None
        for cluster, place in self.spares.cluster_place.items():
            for form in FORMS[operation]:
                if two_cells and len(form) < 2:
                    continue
                kinds = [kind for kind, _ in form]
                if not self.spares.available(cluster, kinds):
                    continue
                cost = distance(source_point, place) + distance(place, point) - distance(source_point, point)
                cost += TWO_CELL_PENALTY * (len(form) - 1) + LOAD_WEIGHT * distance(place, point)
                if best is None or cost < best[0]:
                    best = (cost, cluster, form)
        if best is None:
            raise PlanError(f"no spare cluster can make the {operation} for {label}")
        cost, cluster, form = best
        if len(form) > 1:
            nets = dict(nets, mid=self.new_net(f"eco_{label}_mid"))
        names = self.place_cells(label, form, cluster, nets)
        return cluster, names, cost, nets.get("mid")

    # COUNT_STOP is held in one spare flop for each group of its loads, all
    # loaded alike, so that each group is driven from near by the flop's QN
    # and an inverter beside it.
    def clones(self, enable, enable_n, data_n, report):
        loads = [(cell, pin, role, self.design.place(cell)) for cell, pin, role in self.pending]
        groups = []
        while loads:
            loads.sort(key=lambda load: (load[3][0], load[3][1]))
            seed = loads[0][3]
            group = [load for load in loads if distance(load[3], seed) <= GROUP_RADIUS][:GROUP_SIZE]
            loads = [load for load in loads if load not in group]
            groups.append(group)
        inverters = [[("inv", {"A": "T", "Y": "out"})], [("nand2", {"A": "T", "B": "HI", "Y": "out"})],
                     [("nor2", {"A": "T", "Y": "out"})]]
        flops = []
        for index, group in enumerate(groups):
            point = centroid([load[3] for load in group])
            flop = self.spares.core_flop(point)
            flop_place = self.design.place(flop)
            run = self.design.pin_net(flop, "QN")
            stop = self.new_net(f"eco_count_stop_{index}")
            cluster, form = self.nearest(flop_place, inverters)
            self.place_cells(f"count_stop_{index}", form, cluster, {"T": run, "out": stop})
            hold = self.new_net(f"eco_count_stop_{index}_next")
            cluster, form = self.nearest(flop_place, [[("aoi22", {"A1": "EN", "A2": "DN", "B1": "ENN", "B2": "RUN",
                                                                  "Y": "out"})]])
            self.place_cells(f"count_stop_{index}", form, cluster,
                             {"EN": enable, "DN": data_n, "ENN": enable_n, "RUN": run, "out": hold})
            self.connect(flop, "D", hold)
            self.lines.append(f"eco_plan_flop {flop} count_stop")
            for cell, pin, role, _ in group:
                self.connect(cell, pin, run if role == "RUN" else stop)
            flops.append(flop)
            report.append(f"count_stop copy {flop} drives {len(group)} loads around ({point[0]:.1f}, {point[1]:.1f})")
        return flops

    def nearest(self, point, forms, kinds="any"):
        best = None
        for cluster, place in self.spares.cluster_place.items():
            if kinds == "gate" and cluster[0] not in "crt":
                continue
            for rank, form in enumerate(forms):
                if self.spares.available(cluster, [kind for kind, _ in form]):
                    cost = distance(place, point) + 5.0 * rank
                    if best is None or cost < best[0]:
                        best = (cost, cluster, form)
        if best is None:
            raise PlanError(f"no spare cluster holds {forms[0][0][0]}")
        return best[1], best[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    random.seed(1)
    try:
        design = Netlist(args.netlist, args.lef, args.liberty, args.def_path)
        gated, reset_net = event_nets(design, report)
        interface = interface_nets(design)
        spares = Spares(design)
        plan = Plan(design, spares)
        reset_copies = design.copies(reset_net)

        # COUNT_STOP: spare flops with the hold and the reset as terms of D,
        # D = enable ? (data & !reset) : count_stop, from each flop's QN
        control_gate = design.instance(CONTROL_GATE)
        enable = design.pin_net(control_gate, "ENA")
        anchor = design.place(control_gate)
        data_copies = design.copies(design.pin_net(design.instance(WRITE_DATA), "QN"))
        data = nearest_copy(design, data_copies, True, anchor)
        reset_n = nearest_copy(design, reset_copies, False, anchor)
        # The copies lie far apart, so the enable and the data are driven
        # from a gate cluster's strong cells and the enable itself is
        # buffered.
        data_n = plan.new_net("eco_count_stop_data_n")
        enable_copy = plan.new_net("eco_control_enable")
        enable_n = plan.new_net("eco_control_enable_n")
        cluster, form = plan.nearest(anchor, [[("nand2", {"A": "DATA", "B": "RESET_N", "Y": "DATA_N"}),
                                               ("buf", {"A": "EN", "Y": "EN_B"}),
                                               ("inv", {"A": "EN_B", "Y": "EN_N"})]], kinds="gate")
        plan.place_cells("count_stop_next", form, cluster, {"DATA": data, "RESET_N": reset_n, "DATA_N": data_n,
                                                            "EN": enable, "EN_B": enable_copy, "EN_N": enable_n})
        run, stop = "@RUN", "@CS"

        # read-back: a second spare flop loaded at every access, ORed into bit
        # 1 of the read data after its register
        read_flop = design.instance(READ_DATA)
        read_place = design.place(read_flop)
        back_flop = spares.core_flop(read_place)
        back_place = design.place(back_flop)
        back_n = design.pin_net(back_flop, "QN")
        access = min(interface["access"], key=lambda n: distance(design.net_place(n), back_place))
        access_n = min(interface["access_n"], key=lambda n: distance(design.net_place(n), back_place))
        select = min(interface["select"], key=lambda n: distance(design.net_place(n), back_place))
        near = sorted(spares.cluster_place, key=lambda c: distance(spares.cluster_place[c], back_place))
        cluster = next(c for c in near if spares.available(c, ["aoi22", "nand2"]))
        plan.lines.append(f"eco_plan_flop {back_flop} read_count_stop")
        back_next = plan.new_net("eco_read_count_stop_next")
        value_n = plan.new_net("eco_read_count_stop_value_n")
        plan.place_cells("read_count_stop_next", [("nand2", {"A": "SEL", "B": "CS", "Y": "VN"}),
                                                  ("aoi22", {"A1": "ACC", "A2": "VN", "B1": "ACC_N", "B2": "BACK_N",
                                                             "Y": "NEXT"})],
                         cluster, {"SEL": select, "CS": stop, "VN": value_n, "ACC": access, "ACC_N": access_n,
                                   "BACK_N": back_n, "NEXT": back_next})
        plan.connect(back_flop, "D", back_next)
        read_n = design.pin_net(read_flop, "QN")
        apb_flop = design.instance(APB_READ_DATA)
        apb_d = design.pin_net(apb_flop, "D")
        apb_loads = [(load, pin) for load, pin in design.loads[read_n]
                     if design.combinational(load) and apb_d in design.insts[load][1].values()]
        if len(apb_loads) != 1:
            raise PlanError(f"{len(apb_loads)} loads of {read_n} feed {APB_READ_DATA}/D, not one")
        joined = plan.new_net("eco_read_data_1_n")
        cluster, names, cost, _ = plan.gate("read_data_1", "and", design.place(apb_loads[0][0]), read_place,
                                         {"N": read_n, "RUN": back_n, "out": joined})
        plan.move(apb_loads[0][0], apb_loads[0][1], read_n, joined)
        report.append(f"read-back {back_flop}, joined by {' '.join(names)} in {cluster} (detour {cost:.1f} um)")
        report.append(f"count_stop from data {data}, reset_n {reset_n}, enable {enable}")

        # event nets held at their idle value
        # A net that is the inverse of another such net takes the middle net
        # of the other's two cells, which is its own held value.
        inverse_of = {}
        gated_nets = {entry["net"] for entry in gated}
        for entry in gated:
            driver = design.driver.get(entry["net"], (None, None))[0]
            if driver and design.master(driver).startswith("INV"):
                source = design.pin_net(driver, "A")
                if source in gated_nets:
                    inverse_of[entry["net"]] = source
        gated.sort(key=lambda entry: entry["net"] in inverse_of)
        middle = {}
        rows = []
        for index, entry in enumerate(gated):
            net = entry["net"]
            if net in inverse_of:
                held = middle[inverse_of[net]]
                for load, pin in entry["loads"]:
                    plan.move(load, pin, net, held)
                rows.append(f"event_{index:02d} {net} {'/'.join(entry['kinds'])} idle {entry['idle']} "
                            f"{len(entry['loads'])} loads take {held}, the inverse of {inverse_of[net]} held")
                continue
            points = [design.place(load) for load, _ in entry["loads"]]
            point = centroid(points)
            source_point = design.net_place(net)
            label = f"event_{index:02d}"
            out = plan.new_net(f"eco_held_{index:02d}")
            nets = {"N": net, "RUN": run, "CS": stop, "out": out}
            operation = {"low": "and", "high": "or"}.get(entry["idle"], "mux")
            if operation == "mux":
                nets["R"] = nearest_copy(design, reset_copies, entry["idle"] == "reset", point)
            two_cells = net in inverse_of.values()
            cluster, names, cost, mid = plan.gate(label, operation, point, source_point, nets, two_cells)
            middle[net] = mid
            for load, pin in entry["loads"]:
                plan.move(load, pin, net, out)
            rows.append(f"loads {label} " + " ".join(f"{load}/{pin}" for load, pin in entry["loads"]))
            rows.append(f"{label} {net} {'/'.join(entry['kinds'])} idle {entry['idle']} {len(entry['loads'])} loads "
                        f"at ({point[0]:.1f}, {point[1]:.1f}) {operation} {cluster} {' '.join(names)} "
                        f"detour {cost:.1f} um")
        report.extend(rows)
        plan.clones(enable_copy, enable_n, data_n, report)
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
    print("\n".join(report[:3]))
    print(f"spares taken {len(spares.taken)}, nets added {len(plan.nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
