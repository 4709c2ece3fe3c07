#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SHOWN = 4


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.shapes = []

    def layers(self):
        return sorted({layer for layer, box in self.shapes})

    def box(self):
        boxes = [box for layer, box in self.shapes]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def unescape(name):
    return name.replace("\\", "")


def number(token, line):
    try:
        return Decimal(token)
    except InvalidOperation:
        raise ParseError(f"line {line}: '{token}' is no number") from None


def tokens_of(lines, first_line):
    found = []
    for offset, text in enumerate(lines):
        text = text.split("#", 1)[0]
        for word in re.findall(r"[^\s;()]+|[;()]", text):
            found.append((word, first_line + offset))
    return found


def read_order(path):
    names = []
    with open(path) as order:
        for line in order:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    return names


def read_settings(path):
    text = open(path).read()
    layers = re.search(r"^\s*set\s+IO_LAYERS\s+\{([^}]*)\}", text, re.M)
    clock = re.search(r"^\s*set\s+IO_CLOCK_LAYER\s+(\S+)", text, re.M)
    if not layers or not clock:
        raise ParseError(f"{path} sets no IO_LAYERS or no IO_CLOCK_LAYER")
    layers = layers.group(1).split()
    if clock.group(1) not in layers:
        raise ParseError(f"IO_CLOCK_LAYER {clock.group(1)} is not one of IO_LAYERS {' '.join(layers)}")
    return layers, clock.group(1)


# def

# Pin shapes are given about the placement point and turn with the
# orientation, as DEF defines it for pins.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

DEF_SKIPPED = {"NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
               "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}


def def_points(words, line):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            raise ParseError(f"line {line}: '{words[index]}' where a point was expected")
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError(f"line {line}: a point is not closed")
        points.append((number(words[index + 1], line), number(words[index + 2], line)))
        index += 4
    return points


def def_pin(statement):
    words = [word for word, line in statement]
    line = statement[0][1]
    if len(words) < 3 or words[0] != "-":
        raise ParseError(f"line {line}: a pin statement must start with '- name'")
    pin = Pin(unescape(words[1]))

    # split into '+ KEYWORD ...' groups
    groups = []
    for word, where in statement[2:]:
        if word == "+":
            groups.append(([], where))
            continue
        if not groups:
            raise ParseError(f"line {where}: '{word}' outside a '+' group")
        groups[-1][0].append(word)

    ports = []
    for group, line in groups:
        if not group:
            raise ParseError(f"line {line}: empty '+' group in pin {pin.name}")
        keyword = group[0]
        if keyword == "PORT" or not ports:
            if keyword == "PORT" and len(group) != 1:
                raise ParseError(f"line {line}: words after PORT in pin {pin.name}")
            ports.append({"shapes": [], "place": None})
            if keyword == "PORT":
                continue
        port = ports[-1]
        if keyword in ("LAYER", "POLYGON"):
            rest = group[2:]
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            points = def_points(rest, line)
            if (keyword == "LAYER" and len(points) != 2) or (keyword == "POLYGON" and len(points) < 3):
                raise ParseError(f"line {line}: {keyword} of pin {pin.name} has {len(points)} points")
            port["shapes"].append((group[1], points))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if len(group) != 6 or group[5] not in TURNS:
                raise ParseError(f"line {line}: placement of pin {pin.name} cannot be read")
            points = def_points(group[1:5], line)
            if len(points) != 1:
                raise ParseError(f"line {line}: placement of pin {pin.name} cannot be read")
            port["place"] = (points[0], group[5])
        elif keyword in DEF_SKIPPED:
            continue
        else:
            raise ParseError(f"line {line}: '+ {keyword}' in pin {pin.name} is not understood")

    # shapes into die coordinates
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise ParseError(f"line {line}: pin {pin.name} has shapes but no placement")
        if port["place"] is None:
            continue
        (x, y), orient = port["place"]
        for layer, points in port["shapes"]:
            moved = [TURNS[orient](px, py) for px, py in points]
            xs = [x + px for px, py in moved]
            ys = [y + py for px, py in moved]
            pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return pin


def read_def(path):
    lines = open(path).read().splitlines()
    units = None
    die = None
    start = end = None
    declared = None
    for index, text in enumerate(lines):
        words = re.findall(r"[^\s;()]+|[;()]", text)
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
            units = number(words[3], index + 1)
        elif words[:1] == ["DIEAREA"]:
            values = [number(word, index + 1) for word in words[1:] if word not in ("(", ")", ";")]
            if len(values) < 4 or len(values) % 2:
                raise ParseError(f"line {index + 1}: die area cannot be read")
            xs, ys = values[0::2], values[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif words[:1] == ["PINS"] and start is None:
            if len(words) < 2 or not words[1].isdigit():
                raise ParseError(f"line {index + 1}: PINS without a count")
            declared = int(words[1])
            start = index + 1
        elif words[:2] == ["END", "PINS"] and start is not None:
            end = index
            break
    if units is None or die is None:
        raise ParseError("no UNITS DISTANCE MICRONS or no DIEAREA")
    if start is None or end is None:
        raise ParseError("no complete PINS section")

    # statements from '-' to ';'
    pins = {}
    errors = []
    statement = []
    for word, line in tokens_of(lines[start:end], start + 1):
        if word == "-" and statement:
            errors.append(f"line {statement[0][1]}: pin statement not ended by ';'")
            statement = []
        if word == ";":
            try:
                pin = def_pin(statement)
                if pin.name in pins:
                    raise ParseError(f"line {statement[0][1]}: pin {pin.name} appears twice")
                pins[pin.name] = pin
            except ParseError as error:
                errors.append(str(error))
            except IndexError:
                errors.append(f"line {statement[0][1] if statement else line}: pin statement cut short")
            statement = []
        else:
            statement.append((word, line))
    if statement:
        errors.append(f"line {statement[0][1]}: pin statement not ended by ';'")
    if declared != len(pins) + len(errors):
        errors.append(f"PINS declares {declared} pins and {len(pins) + len(errors)} statements were found")

    scale = lambda box: tuple(value / units for value in box)
    outline = scale(die)
    for pin in pins.values():
        pin.shapes = [(layer, scale(box)) for layer, box in pin.shapes]
    return outline, pins, errors


# lef

LEF_PORT_SKIPPED = {"CLASS", "WIDTH"}
LEF_PIN_SKIPPED = {"TAPERRULE", "DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                   "GROUNDSENSITIVITY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                   "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
                   "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "PROPERTY"}


class Words:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def more(self):
        return self.index < len(self.words)

    def peek(self, ahead=0):
        if self.index + ahead >= len(self.words):
            raise ParseError("the file ends early")
        return self.words[self.index + ahead]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        word, line = self.peek()
        found = []
        while self.peek()[0] != ";":
            found.append(self.take()[0])
        self.take()
        return found, line


def lef_pin(words, name, line):
    # PORT blocks end with a bare END, the pin with END and its name
    body = []
    while True:
        word, where = words.peek()
        if word == "END":
            words.take()
            if words.peek()[0] != name:
                raise ParseError(f"line {where}: END {words.peek()[0]} inside pin {name}")
            words.take()
            break
        if word == "PORT":
            words.take()
            body.append((["PORT"], where))
            while words.peek()[0] != "END":
                body.append(words.statement())
            words.take()
            body.append((["END"], where))
        else:
            body.append(words.statement())

    pin = Pin(unescape(name))
    layer = None
    in_port = False
    for statement, where in body:
        keyword = statement[0] if statement else ""
        if keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "END":
            in_port = False
        elif in_port and keyword == "LAYER" and len(statement) >= 2:
            layer = statement[1]
        elif in_port and keyword in ("RECT", "POLYGON"):
            values = [word for word in statement[1:] if word not in ("(", ")")]
            if values[:1] == ["MASK"]:
                values = values[2:]
            values = [number(word, where) for word in values]
            if layer is None:
                raise ParseError(f"line {where}: {keyword} of pin {pin.name} comes before any LAYER")
            if (keyword == "RECT" and len(values) != 4) or (keyword == "POLYGON" and (len(values) < 6 or len(values) % 2)):
                raise ParseError(f"line {where}: {keyword} of pin {pin.name} cannot be read")
            xs, ys = values[0::2], values[1::2]
            pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in (LEF_PORT_SKIPPED if in_port else LEF_PIN_SKIPPED):
            continue
        else:
            raise ParseError(f"line {where}: '{' '.join(statement[:4])}' in pin {pin.name} is not understood")
    return pin


def read_lef(path, macro_name):
    everything = tokens_of(open(path).read().splitlines(), 1)
    macros = [index for index in range(len(everything) - 1) if everything[index][0] == "MACRO"
              and (not macro_name or everything[index + 1][0] == macro_name)]
    if len(macros) != 1:
        raise ParseError(f"{len(macros)} macros{' named ' + macro_name if macro_name else ''}, one wanted")
    words = Words(everything)
    words.index = macros[0] + 1
    name = words.take()[0]

    size = None
    origin = (Decimal(0), Decimal(0))
    pins = {}
    errors = []
    while True:
        word, line = words.peek()
        if word == "END" and words.peek(1)[0] == name:
            break
        if word == "PIN":
            words.take()
            pin_name = words.take()[0]
            start = words.index
            try:
                pin = lef_pin(words, pin_name, line)
                if pin.name in pins:
                    raise ParseError(f"line {line}: pin {pin.name} appears twice")
                pins[pin.name] = pin
            except ParseError as error:
                errors.append(str(error))

                # on to the END of this pin, or give up
                words.index = start
                while words.more() and not (words.peek()[0] == "END" and words.peek(1)[0] == pin_name):
                    words.take()
                if not words.more():
                    raise ParseError(f"line {line}: pin {pin_name} is not ended") from None
                words.index += 2
        elif word == "OBS":
            while words.take()[0] != "END":
                pass
        else:
            statement, line = words.statement()
            if statement[:1] == ["SIZE"]:
                if len(statement) != 4 or statement[2] != "BY":
                    raise ParseError(f"line {line}: SIZE cannot be read")
                size = (number(statement[1], line), number(statement[3], line))
            elif statement[:1] == ["ORIGIN"]:
                values = [word for word in statement[1:] if word not in ("(", ")")]
                if len(values) != 2:
                    raise ParseError(f"line {line}: ORIGIN cannot be read")
                origin = (number(values[0], line), number(values[1], line))
    if size is None:
        raise ParseError(f"macro {name} has no SIZE")

    # The ORIGIN shift puts the outline at (0, 0).
    for pin in pins.values():
        pin.shapes = [(layer, (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]))
                      for layer, box in pin.shapes]
    return (Decimal(0), Decimal(0), size[0], size[1]), pins, errors


# checks

def edges_of(box, outline):
    found = []
    if box[1] <= outline[1]:
        found.append("south")
    if box[3] >= outline[3]:
        found.append("north")
    if box[0] <= outline[0]:
        found.append("west")
    if box[2] >= outline[2]:
        found.append("east")
    return found


def listed(items):
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser(description="Check the south edge pins of a DEF or LEF abstract against the pin order.")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", metavar="FILE", help="routed layout")
    layout.add_argument("--lef", dest="lef_file", metavar="FILE", help="abstract of the block")
    parser.add_argument("--order", default="flow/south_pins.txt", help="south pin order, west to east")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings with IO_LAYERS and IO_CLOCK_LAYER")
    parser.add_argument("--macro", help="macro to read when the LEF holds several")
    parser.add_argument("--clock", default="core_clk", help="pin whose layer is IO_CLOCK_LAYER")
    options = parser.parse_args()

    failures = 0

    def result(ok, item, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {item:<14} {text}")
        if not ok:
            failures += 1

    path = options.def_file or options.lef_file
    kind = "DEF" if options.def_file else "LEF"
    try:
        order = read_order(options.order)
        layers, clock_layer = read_settings(options.settings)
        if options.def_file:
            outline, pins, errors = read_def(path)
        else:
            outline, pins, errors = read_lef(path, options.macro)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        result(False, "read", f"cannot be read: {error}")
        print("FAIL")
        return 1

    result(not errors, "read", f"{kind} {path}: {len(pins)} pins, outline {outline[2] - outline[0]:.3f} x "
           f"{outline[3] - outline[1]:.3f} um" + (f", parse faults: {len(errors)}" if errors else ""))
    for error in errors[:SHOWN]:
        result(False, "parse", error)

    # order file
    repeated = sorted({name for name in order if order.count(name) > 1})
    clock_ok = options.clock in order
    result(order and not repeated and clock_ok, "order_file",
           f"{len(order)} pins in {options.order}" + (f", repeated: {listed(repeated)}" if repeated else "")
           + ("" if clock_ok else f", {options.clock} missing"))
    if not order or not clock_ok:
        print("FAIL")
        return 1

    # presence and edge of every ordered pin
    missing = [name for name in order if name not in pins]
    result(not missing, "missing", f"absent or not parsed, {len(missing)} of {len(order)}: {listed(missing)}"
           if missing else f"all {len(order)} ordered pins are in the {kind}")
    wanted = set(order)
    unshaped = [name for name in order if name in pins and not pins[name].shapes]
    off_edge = []
    south = []
    for name, pin in pins.items():
        if not pin.shapes:
            continue
        edges = edges_of(pin.box(), outline)
        if name in wanted and edges != ["south"]:
            off_edge.append(f"{name} on {'+'.join(edges) or 'no edge'}")
        if "south" in edges:
            south.append(name)
    result(not off_edge and not unshaped, "edge",
           f"{listed(off_edge + [name + ' has no placed shape' for name in unshaped])}" if off_edge or unshaped
           else f"{sum(name in pins for name in order)} ordered pins touch the south edge and no other")

    # Every other pin must keep off the south edge, supply pins included,
    # because the order file lists the whole edge.
    others = sorted(name for name in south if name not in wanted)
    result(not others, "others", f"on the south edge but not in the order: {listed(others)}"
           if others else f"no other pin on the south edge ({len(south)} there in all)")

    # order along the edge, west to east
    placed = [name for name in order if name in south]
    by_x = sorted(placed, key=lambda name: (pins[name].box()[0] + pins[name].box()[2]) / 2)
    centres = [(pins[name].box()[0] + pins[name].box()[2]) / 2 for name in by_x]
    shared = [f"{by_x[index - 1]} and {by_x[index]}" for index in range(1, len(by_x))
              if centres[index] == centres[index - 1]]
    places = [f"place {index + 1}: {found} where the order has {want}"
              for index, (found, want) in enumerate(zip(by_x, placed)) if found != want]
    result(not places and not shared and len(placed) == len(order), "south_order",
           (f"{len(places)} places differ, first {'; '.join(places[:2])}" if places else
            f"pins at one x: {listed(shared)}" if shared else
            f"only {len(placed)} of {len(order)} ordered pins are on the south edge" if len(placed) != len(order) else
            f"{len(placed)} south pins match {options.order} place for place, west to east"))

    # Layers alternate along the edge, with the clock pin on IO_CLOCK_LAYER.
    clock_index = order.index(options.clock)
    base = layers.index(clock_layer)
    wrong = []
    checked = 0
    for index, name in enumerate(order):
        if name not in pins or not pins[name].shapes:
            continue
        checked += 1
        layer = layers[(base + index - clock_index) % len(layers)]
        if pins[name].layers() != [layer]:
            wrong.append(f"{name} on {'+'.join(pins[name].layers())}, not {layer}")
    result(not wrong, "layers", f"on the wrong layer: {listed(wrong)}" if wrong else
           f"{checked} ordered pins on their layers, {' and '.join(layers)} in turn, {options.clock} on {clock_layer}")

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {'run':<14} the check could not run to the end: {error!r}")
        print("FAIL")
        sys.exit(1)
