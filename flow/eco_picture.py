import argparse
import collections
import re
import sys

import klayout.db as db

import picture

NEW_FILL = "#d01010"
NEW_SIZE = 1.6


def changed_cells(path):
    cells = set()
    for line in open(path):
        words = line.split()
        if line.startswith("  added CORE ") and len(words) == 3:
            cells.add(words[2])
    if not cells:
        sys.exit(f"{path} lists no added cell")
    return cells


# spares that a change by metal alone took, from its list
def taken_cells(path):
    cells = set()
    for line in open(path):
        if line.startswith("#") or line.startswith("instance,"):
            continue
        cells.add(line.split(",")[0])
    if not cells:
        sys.exit(f"{path} lists no taken spare")
    return cells


# cells whose pins a change by metal alone moved, and the nets that the pins
# left and joined, from its plan
def moved_cells(path):
    cells = set()
    nets = set()
    for line in open(path):
        if line.startswith("eco_plan_move "):
            words = [word.strip("{}") for word in line.split()]
            cells.add(words[1])
            nets.update(words[3:5])
    if not cells:
        sys.exit(f"{path} moves no pin")
    return cells, nets


# wires of the nets that touch the given cells
def net_wires(path, cells, only=None, scale=1000.0):
    wires = collections.defaultdict(list)
    section = None
    keep = False
    routed = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            if words[0] == "NETS":
                section = "NETS"
                continue
            if section != "NETS":
                continue
            if words[0] == "END":
                break
            if words[0] == "-":
                connections = []
                routed = False
                keep = False
                name = words[1].replace("\\", "")
                words = words[2:]
            if not routed:
                text = " ".join(words)
                head, plus, tail = ("", "+", text[2:]) if text.startswith("+ ") else text.partition(" + ")
                connections += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if plus or head.endswith(";"):
                    keep = any(cell.replace("\\", "") in cells for cell, _ in connections)
                    keep = keep and (only is None or name in only)
                    routed = True
                    words = tail.split()
            if routed and keep:
                picture.add_wires(words, scale, wires)
    return wires


def main():
    parser = argparse.ArgumentParser(description="Draw the cells and wires that a change added.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--changes")
    source.add_argument("--taken")
    source.add_argument("--moved")
    parser.add_argument("--base", default="1.1")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes, _ = picture.read_lef(args.lef)
    die, components, _, _, _ = picture.read_def(args.def_file)
    only = None
    if args.changes:
        added = changed_cells(args.changes)
    elif args.taken:
        added = taken_cells(args.taken)
    else:
        added, only = moved_cells(args.moved)
    missing = sorted(added - set(components))
    if missing:
        sys.exit(f"added cells not in the layout: {', '.join(missing[:5])}")
    wires = net_wires(args.def_file, added, only)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    die_layer = layout.layer(1, 0)
    cell_layer = layout.layer(2, 0)
    macro_layer = layout.layer(3, 0)
    new_layer = layout.layer(4, 0)
    metal_layer = {metal: layout.layer(10 + number, 0) for number, metal in enumerate(picture.METALS)}
    top.shapes(die_layer).insert(die)
    for name, (master, _, _, _) in components.items():
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        layer = macro_layer if master.startswith("fakeregfile") else cell_layer
        top.shapes(layer).insert(picture.cell_box(components, sizes, name))

    # the new cells are far below a pixel, so each is drawn as a square of fixed size
    for name in added:
        centre = picture.cell_box(components, sizes, name).center()
        top.shapes(new_layer).insert(db.DBox(centre.x - NEW_SIZE / 2, centre.y - NEW_SIZE / 2,
                                             centre.x + NEW_SIZE / 2, centre.y + NEW_SIZE / 2))
    for metal, paths in wires.items():
        shapes = top.shapes(metal_layer[metal])
        for points in paths:
            shapes.insert(db.DPath([db.DPoint(x, y) for x, y in points], 0.0))

    new_label = f"{len(added)} new cells" if args.changes else f"{len(added)} taken spares"
    if args.moved:
        new_label = f"{len(added)} rewired cells"
    entries = [(macro_layer, "SRAM macros"), (cell_layer, f"release {args.base} cells"), (new_layer, new_label)]
    entries += [(metal_layer[metal], metal) for metal in picture.METALS if metal in wires]
    text_layer, bottom = picture.add_legend(layout, top, die, entries, 4)
    styles = [(die_layer, "#ffffff", "#000000", 1, 1), (cell_layer, "#e4e4e4", "#e4e4e4", 1, 0),
              (macro_layer, picture.MACRO_FILL, picture.MACRO_FRAME, 2, 0)]
    styles += [(metal_layer[metal], colour, colour, 2, 0) for metal, colour in picture.METALS.items()]
    styles += [(new_layer, NEW_FILL, NEW_FILL, 1, 0), (text_layer, "#000000", "#000000", 1, 0)]
    frame = db.DBox(die.left - 3.0, bottom, die.right + 3.0, die.top + 3.0)
    height = picture.save(layout, styles, frame, args.image, args.width)
    print(f"{new_label}, wires of their nets on {', '.join(sorted(wires))}; wrote {args.image}, "
          f"{args.width} x {height}")


if __name__ == "__main__":
    main()
