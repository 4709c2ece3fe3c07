import argparse
import collections
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# units in legend order, matched on the instance path
UNITS = [
    ("fetch", "fetch, row table", "#2f6fd0", r"u_fetch\.|g_group\[\d+\]\.u_row_table\."),
    ("pick", "pointers, pick", "#f08c00", r"g_group\[\d+\]\.(u_pointers|u_pick)\."),
    ("crack", "rotators, crack", "#2e9e44", r"g_group\[\d+\]\.(u_rotate|u_crack)\."),
    ("credit", "credit", "#d6322f", r"u_credit\."),
    ("pack", "pack", "#8a4fc4", r"u_pack\."),
    ("apb", "APB, registers", "#e05fb4", r"u_apb_slave\.|u_regs\.|u_core_reset\.|u_apb_reset\."),
    ("storage", "macro ties, gates", "#1fb3c4", r"u_storage\."),
    ("spare", "spare cells", "#000000", r"spare_"),
]
REPAIR = ("repair", "clock, repair", "#9a9a9a", r"clkbuf_|(rebuffer|hold|input|output|load_slew)\d")
COLOUR = {key: colour for key, _, colour, _ in UNITS + [REPAIR]}
MACRO_FILL = "#f3e6b8"
MACRO_FRAME = "#5a4a1a"
PIN_COLOUR = "#202020"
METALS = {"M1": "#b0b0b0", "M2": "#3060e0", "M3": "#e03030", "M4": "#20a040",
          "M5": "#e08000", "M6": "#20b0c0", "M7": "#9040c0"}

# Nets with more sinks than this are resets, enables and scan controls, and
# would pull every cell they touch into one unit, so they carry no label.
FANOUT_LIMIT = 64
SKIPPED_PINS = {"SI", "SE", "CLK"}

TICK = 3.0
TEXT_HEIGHT = 3.0


def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
    return sizes, outputs


def read_def(path):
    die = None
    scale = 1000.0
    components = {}
    pins = {}
    nets = []
    wires = collections.defaultdict(list)
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    die = db.DBox(int(words[2]) / scale, int(words[3]) / scale,
                                  int(words[6]) / scale, int(words[7]) / scale)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue

            if section in ("COMPONENTS", "PINS"):
                statement = words if words[0] == "-" else statement + words
                if statement[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    place = next((word for word in ("PLACED", "FIXED") if word in statement), None)
                    if place:
                        at = statement.index(place)
                        components[statement[1].replace("\\", "")] = (
                            statement[2], int(statement[at + 2]) / scale, int(statement[at + 3]) / scale,
                            statement[at + 5])
                elif "SPECIAL" not in statement:
                    pins[statement[1]] = pin_box(statement, scale)
                statement = []

            elif section == "NETS":
                if words[0] == "-":
                    name = words[1]
                    connections = []
                    routed = False
                    words = words[2:]
                if not routed:
                    text = " ".join(words)
                    if text.startswith("+ "):
                        head, plus, tail = "", "+", text[2:]
                    else:
                        head, plus, tail = text.partition(" + ")
                    connections += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if plus or head.endswith(";"):
                        nets.append((name, connections))
                        routed = True
                        words = tail.split()
                if routed:
                    add_wires(words, scale, wires)
    if die is None or not components or not nets:
        sys.exit(f"{path} has no die area, components or nets")
    return die, components, pins, nets, wires


def pin_box(statement, scale):
    place = next((word for word in ("PLACED", "FIXED") if word in statement), None)
    if "LAYER" not in statement or place is None:
        return None
    at = statement.index("LAYER") + 2
    numbers = [int(word) for word in statement[at:at + 8] if re.fullmatch(r"-?\d+", word)][:4]
    at = statement.index(place)
    x, y, orient = int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]
    rotation = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}[orient]
    box = db.Trans(rotation, x, y) * db.Box(*numbers)
    return db.DBox(box.left / scale, box.bottom / scale, box.right / scale, box.top / scale)


def add_wires(words, scale, wires):
    layer = None
    points = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "+", ";"):
            if layer and len(points) > 1:
                wires[layer].append(points)
            layer = words[index + 1] if word in ("ROUTED", "NEW", "FIXED", "COVER") else None
            points = []
            index += 2 if layer else 1
        elif word == "(":
            last = points[-1] if points else (0.0, 0.0)
            x, y = words[index + 1], words[index + 2]
            points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
            index = words.index(")", index) + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        else:
            index += 1
    if layer and len(points) > 1:
        wires[layer].append(points)


def cell_box(components, sizes, name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def classify(components, nets, outputs):
    patterns = [(key, re.compile(pattern)) for key, _, _, pattern in UNITS]
    repair = re.compile(REPAIR[3])
    label = {}
    added = set()
    logic = set()
    macros = set()
    for name, (master, _, _, _) in components.items():
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master.startswith("fakeregfile"):
            macros.add(name)
            continue
        logic.add(name)
        if repair.match(name):
            added.add(name)
            continue
        for key, pattern in patterns:
            if pattern.match(name):
                label[name] = key
                break

    # The synthesis leaves gates unnamed, so a gate takes the unit of the
    # cells it feeds, and failing that the unit of its drivers. Inserted
    # buffers pass the label through but are drawn as repair.
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    pin_cells = collections.defaultdict(list)
    for _, connections in nets:
        cells = [(cell.replace("\\", ""), pin) for cell, pin in connections if cell != "PIN"]
        for cell, pin in connections:
            if cell == "PIN":
                pin_cells[pin] += [other for other, other_pin in cells if other_pin not in SKIPPED_PINS]
        if len(cells) > FANOUT_LIMIT + 1:
            continue
        drivers = [cell for cell, pin in cells if pin in outputs[components[cell][0]]]
        sinks = [cell for cell, pin in cells if cell not in drivers and pin not in SKIPPED_PINS]
        for driver in drivers:
            fanout[driver] += sinks
            for sink in sinks:
                fanin[sink].append(driver)

    def spread(neighbours):
        pending = [cell for cell in logic if cell not in label]
        while pending:
            settled = {}
            for cell in pending:
                votes = collections.Counter(label[other] for other in neighbours[cell] if other in label)
                if votes:
                    settled[cell] = votes.most_common(1)[0][0]
            if not settled:
                break
            label.update(settled)
            pending = [cell for cell in pending if cell not in settled]

    spread(fanout)
    spread(fanin)
    for cell in logic:
        if cell not in label and any(other in macros for other in fanout[cell] + fanin[cell]):
            label[cell] = "storage"

    # pins by the unit of the cells on their net, scan and clocks left dark
    pin_unit = {}
    for pin, cells in pin_cells.items():
        votes = collections.Counter(label[cell] for cell in cells if cell in label)
        if votes and not pin.startswith("scan_"):
            pin_unit[pin] = votes.most_common(1)[0][0]

    for cell in logic:
        label.setdefault(cell, None)
    for cell in added:
        label[cell] = "repair"
    return label, macros, pin_unit


def add_legend(layout, top, die, entries, columns):
    generator = db.TextGenerator.default_generator()
    magnification = TEXT_HEIGHT / (generator.text("X", layout.dbu, 1.0).bbox().height() * layout.dbu)
    column_width = die.width() / columns
    row_pitch = TEXT_HEIGHT * 2.0
    text_layer = layout.layer(200, 0)
    start = die.bottom - TICK - 3.0
    for number, (layer, text) in enumerate(entries):
        row, column = divmod(number, columns)
        x = die.left + column * column_width
        y = start - (row + 1) * row_pitch
        top.shapes(layer).insert(db.DBox(x, y, x + TEXT_HEIGHT * 1.8, y + TEXT_HEIGHT))
        words = generator.text(text.upper(), layout.dbu, magnification)
        words.move(int((x + TEXT_HEIGHT * 2.4) / layout.dbu), int(y / layout.dbu))
        top.shapes(text_layer).insert(words)
    return text_layer, start - ((len(entries) - 1) // columns + 1) * row_pitch - 1.5


def save(layout, styles, frame, path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, fill, frame_colour, line_width, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame_colour.lstrip("#"), 16)
        properties.width = line_width
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(path, width, height, 0, 1, 0, frame, False)
    return height


def main():
    parser = argparse.ArgumentParser(description="Draw the layout with the cells shaded by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--routed-image", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--routed-width", type=int, default=1000)
    args = parser.parse_args()
    start = time.time()

    sizes, outputs = read_lef(args.lef)
    die, components, pins, nets, wires = read_def(args.def_file)
    print(f"read {len(components)} components, {len(pins)} pins and {len(nets)} nets in {time.time() - start:.0f} s")
    missing = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing[:5])}")

    label, macros, pin_unit = classify(components, nets, outputs)
    counts = collections.Counter(label.values())
    for key, text, _, _ in UNITS + [REPAIR]:
        print(f"{text:20s} {counts[key]:7d}")
    print(f"{'no unit':20s} {counts[None]:7d}")
    print(f"{'SRAM macros':20s} {len(macros):7d}")
    print(f"{'pins by unit':20s} {len(pin_unit):7d} of {len(pins)}")
    if len(macros) != 36:
        sys.exit(f"expected 36 SRAM macros, found {len(macros)}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    unit_layer = {key: layout.layer(10 + number, 0) for number, (key, _, _, _) in enumerate(UNITS + [REPAIR])}
    pin_layer = {key: layout.layer(30 + number, 0) for number, (key, _, _, _) in enumerate(UNITS + [REPAIR])}
    dark_pin_layer = layout.layer(40, 0)
    top.shapes(die_layer).insert(die)

    # cells and macros
    for name, unit in label.items():
        top.shapes(unit_layer[unit or "repair"]).insert(cell_box(components, sizes, name))
    for name in macros:
        top.shapes(macro_layer).insert(cell_box(components, sizes, name))

    # The pins are far below a pixel wide, so each is drawn as a tick just
    # outside the die edge.
    for pin, box in pins.items():
        if box is None:
            continue
        centre = box.center()
        layer = pin_layer[pin_unit[pin]] if pin in pin_unit else dark_pin_layer
        if abs(centre.y - die.bottom) < 1.0:
            tick = db.DBox(centre.x - 0.06, die.bottom - TICK, centre.x + 0.06, die.bottom)
        elif abs(centre.y - die.top) < 1.0:
            tick = db.DBox(centre.x - 0.06, die.top, centre.x + 0.06, die.top + TICK)
        elif abs(centre.x - die.left) < 1.0:
            tick = db.DBox(die.left - TICK, centre.y - 0.06, die.left, centre.y + 0.06)
        elif abs(centre.x - die.right) < 1.0:
            tick = db.DBox(die.right, centre.y - 0.06, die.right + TICK, centre.y + 0.06)
        else:
            continue
        top.shapes(layer).insert(tick)

    # units picture
    entries = [(macro_layer, "SRAM macros")]
    entries += [(unit_layer[key], text) for key, text, _, _ in UNITS + [REPAIR]]
    entries += [(dark_pin_layer, "scan, clock pins")]
    text_layer, bottom = add_legend(layout, top, die, entries, 4)
    styles = [(die_layer, "#ffffff", "#000000", 1, 1), (macro_layer, MACRO_FILL, MACRO_FRAME, 2, 0)]
    styles += [(unit_layer[key], COLOUR[key], COLOUR[key], 1, 0) for key in COLOUR]
    styles += [(pin_layer[key], COLOUR[key], COLOUR[key], 1, 0) for key in COLOUR]
    styles += [(dark_pin_layer, PIN_COLOUR, PIN_COLOUR, 1, 0), (text_layer, "#000000", "#000000", 1, 0)]
    frame = db.DBox(die.left - 3.0, bottom, die.right + 3.0, die.top + TICK + 3.0)
    height = save(layout, styles, frame, args.image, args.width)
    print(f"wrote {args.image}, {args.width} x {height}, after {time.time() - start:.0f} s")

    # routed picture, cells in grey under the signal wires
    routed = db.Layout()
    routed.dbu = 0.001
    routed_top = routed.create_cell("routed")
    cell_layer = routed.layer(1, 0)
    routed_macro_layer = routed.layer(2, 0)
    routed_die_layer = routed.layer(3, 0)
    metal_layer = {metal: routed.layer(10 + number, 0) for number, metal in enumerate(METALS)}
    routed_top.shapes(routed_die_layer).insert(die)
    for name in label:
        routed_top.shapes(cell_layer).insert(cell_box(components, sizes, name))
    for name in macros:
        routed_top.shapes(routed_macro_layer).insert(cell_box(components, sizes, name))
    for metal, paths in wires.items():
        if metal not in metal_layer:
            sys.exit(f"signal wire on {metal}, which has no colour")
        shapes = routed_top.shapes(metal_layer[metal])
        for points in paths:
            shapes.insert(db.DPath([db.DPoint(x, y) for x, y in points], 0.0))
    entries = [(routed_macro_layer, "SRAM macros"), (cell_layer, "cells")]
    entries += [(metal_layer[metal], metal) for metal in METALS]
    routed_text_layer, bottom = add_legend(routed, routed_top, die, entries, 5)
    styles = [(routed_die_layer, "#ffffff", "#000000", 1, 1), (cell_layer, "#dcdcdc", "#dcdcdc", 1, 0),
              (routed_macro_layer, MACRO_FILL, MACRO_FRAME, 2, 0)]
    styles += [(metal_layer[metal], colour, colour, 1, 0) for metal, colour in METALS.items()]
    styles += [(routed_macro_layer, MACRO_FILL, MACRO_FRAME, 2, 1), (routed_text_layer, "#000000", "#000000", 1, 0)]
    frame = db.DBox(die.left - 3.0, bottom, die.right + 3.0, die.top + 3.0)
    height = save(routed, styles, frame, args.routed_image, args.routed_width)
    print(f"wrote {args.routed_image}, {args.routed_width} x {height}, after {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
