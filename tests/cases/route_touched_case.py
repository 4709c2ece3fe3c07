#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

COLUMNS = 5
ROWS = 2
BIN = 5000
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
WIRING = re.compile(r"\n\s*\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")


def split_nets(text):
    head, rest = text.split("\nNETS ", 1)
    count, rest = rest.split(" ;\n", 1)
    body, tail = rest.split("END NETS\n", 1)
    entries = re.split(r"\n(?=    - )", body.rstrip("\n"))
    return f"{head}\nNETS {count} ;\n", [entry + "\n" for entry in entries], f"END NETS\n{tail}"


def net_name(entry):
    return entry.split(None, 2)[1]


def wire_length(wiring):
    length = 0
    points = []
    for line in wiring.splitlines():
        previous = None
        for x, y in POINT.findall(line.split("RECT")[0]):
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            points.append(point)
            previous = point
    return length, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/g12s/pnr/final.def")
    parser.add_argument("--count", type=int, default=30)
    parser.add_argument("--alter", help="routed DEF from which altered copies are written")
    parser.add_argument("--shapes", help="shape dump of the touched nets, copied without the first net's vias")
    parser.add_argument("output", help="folder for stripped.def, short.def and nets.txt")
    options = parser.parse_args()
    folder = Path(options.output)
    folder.mkdir(parents=True, exist_ok=True)

    if options.alter:
        return alter(Path(options.alter), folder)
    if options.shapes:
        return drop_vias(Path(options.shapes), folder)

    text = Path(options.def_path).read_text()
    head, entries, tail = split_nets(text)
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", head).groups()]

    # cell density
    # Fillers, taps and decaps cover every free site after the fill step, so
    # they are left out of the count.
    places = {}
    macros = set()
    bins = {}
    for name, master, x, y in re.findall(r"^ *- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", head, re.M):
        if master.startswith("fakeregfile"):
            macros.add(name)
        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        places[name] = (int(x), int(y))
        key = (int(x) // BIN, int(y) // BIN)
        bins[key] = bins.get(key, 0) + 1

    # candidates
    candidates = []
    for index, entry in enumerate(entries):
        found = WIRING.search(entry)
        if found is None or "+ USE SIGNAL" not in entry or "NONDEFAULTRULE" in entry:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", entry[:found.start()])
        if not 2 <= len(pins) <= 8 or any(cell == "PIN" or cell in macros or cell not in places for cell, _ in pins):
            continue
        length, points = wire_length(entry[found.start():])
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        centre = ((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)
        density = sum(bins.get((places[cell][0] // BIN, places[cell][1] // BIN), 0) for cell, _ in pins) / len(pins)
        candidates.append((index, length, centre, density))
    lengths = sorted(candidate[1] for candidate in candidates)
    median = lengths[len(lengths) // 2]
    medium_top = lengths[len(lengths) * 9 // 10]
    long_floor = lengths[len(lengths) * 95 // 100]

    # picks
    # Each tile of the die gives its densest short and medium nets and its
    # longest net.
    chosen = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            def inside(candidate):
                x, y = candidate[2]
                return (column * die[2] // COLUMNS <= x < (column + 1) * die[2] // COLUMNS
                        and row * die[3] // ROWS <= y < (row + 1) * die[3] // ROWS)
            tile = [candidate for candidate in candidates if inside(candidate) and candidate[0] not in chosen]
            short = [candidate for candidate in tile if candidate[1] <= median]
            medium = [candidate for candidate in tile if median < candidate[1] <= medium_top]
            long = [candidate for candidate in tile if candidate[1] >= long_floor]
            for group in short, medium:
                if group:
                    chosen.append(max(group, key=lambda candidate: (candidate[3], -candidate[0]))[0])
            if long:
                chosen.append(max(long, key=lambda candidate: (candidate[1], -candidate[0]))[0])
    rest = sorted((candidate for candidate in candidates if candidate[0] not in chosen),
                  key=lambda candidate: (-candidate[3], candidate[0]))
    chosen += [candidate[0] for candidate in rest[:max(0, options.count - len(chosen))]]
    chosen = sorted(chosen[:options.count])

    # stripped layout
    names = []
    for index in chosen:
        entry = entries[index]
        names.append(net_name(entry))
        entries[index] = entry[:WIRING.search(entry).start()] + " ;\n"
    (folder / "stripped.def").write_text(head + "".join(entries) + tail)
    (folder / "nets.txt").write_text("".join(name + "\n" for name in names))

    # short between two held nets
    # A segment of the first held net is copied into the second, which the
    # check of the written layout must report.
    segment = re.compile(r"^ *NEW (M\d \( \d+ \d+ \) \( [\d*]+ [\d*]+ \))$", re.M)
    held = [index for index, entry in enumerate(entries) if index not in chosen and segment.search(entry)]
    first, second = held[0], held[1]
    copied = segment.search(entries[first]).group(1)
    entry = entries[second].rstrip()
    entries[second] = entry[:-1].rstrip() + f"\n      NEW {copied} ;\n"
    (folder / "short.def").write_text(head + "".join(entries) + tail)
    by_index = {candidate[0]: candidate for candidate in candidates}
    for index in chosen:
        _, length, centre, density = by_index[index]
        print(f"{net_name(entries[index]):40s} {length / 1000:8.2f} um at ({centre[0] / 1000:6.1f}, "
              f"{centre[1] / 1000:5.1f}), {density:.0f} cells per bin")
    print(f"short.def: {copied} of {net_name(entries[first])} copied into {net_name(entries[second])}")
    print(f"{len(names)} nets stripped, short up to {median / 1000:.2f} um, medium up to "
          f"{medium_top / 1000:.2f} um, long from {long_floor / 1000:.2f} um")
    return 0


def alter(routed, folder):
    # One copy moves a single coordinate of the first held net by one nm, the
    # other drops the wiring of the first touched net.
    text = routed.read_text()
    head, entries, tail = split_nets(text)
    touched = set((folder / "nets.txt").read_text().split())
    held = next(index for index, entry in enumerate(entries)
                if net_name(entry) not in touched and WIRING.search(entry))
    entry = entries[held]
    point = POINT.search(entry, WIRING.search(entry).end())
    x = int(point.group(1)) + 1
    entries[held] = entry[:point.start(1)] + str(x) + entry[point.end(1):]
    (folder / "altered_held.def").write_text(head + "".join(entries) + tail)
    print(f"held net {net_name(entry)} moved by 1 nm in altered_held.def")

    entries[held] = entry
    first = next(index for index, entry in enumerate(entries) if net_name(entry) in touched)
    entry = entries[first]
    entries[first] = entry[:WIRING.search(entry).start()] + " ;\n"
    (folder / "altered_unrouted.def").write_text(head + "".join(entries) + tail)
    print(f"touched net {net_name(entry)} left without wiring in altered_unrouted.def")
    return 0


def drop_vias(shapes, folder):
    # A via is the shape whose boxes lie on two layers.
    lines = shapes.read_text().splitlines(keepends=True)
    first = next(line.split()[1] for line in lines if line.startswith("net "))
    layers = {}
    current = None
    for line in lines:
        words = line.split()
        if words[0] in ("net", "ruled"):
            current = words[1]
        elif current == first and words[0] == "shape":
            layers.setdefault(words[1], set()).add(words[2])
    vias = {index for index, names in layers.items() if len(names) > 1}
    kept = []
    for line in lines:
        words = line.split()
        if words[0] in ("net", "ruled"):
            current = words[1]
        if not (current == first and words[0] == "shape" and words[1] in vias):
            kept.append(line)
    (folder / "shapes_open.txt").write_text("".join(kept))
    print(f"{len(vias)} vias of net {first} dropped in shapes_open.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
