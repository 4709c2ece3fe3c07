#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from check_south_pins import ParseError, listed, read_lef
from check_views import CheckError, lef_pins


def read_abstract(path, macro):
    outline, pins, errors = read_lef(path, macro)
    named = {name.replace("\\", ""): entries[0] for name, entries in lef_pins(path, macro).items()}
    if set(named) != set(pins):
        errors.append(f"pins found by one reader only: {listed(sorted(set(named) ^ set(pins)))}")
    return outline[2:], pins, named, errors


def counted(pins):
    return f"{len(pins)} pin differs" if len(pins) == 1 else f"{len(pins)} pins differ"


def shape_text(shape):
    layer, box = shape
    return f"{layer} {' '.join(str(value) for value in box)}"


def main():
    parser = argparse.ArgumentParser(description="Compare the size and pins of two LEF abstracts of one macro.")
    parser.add_argument("--reference", required=True, help="abstract of the released block")
    parser.add_argument("--candidate", required=True, help="abstract to compare with it")
    parser.add_argument("--macro", default="balta_ibuf")
    options = parser.parse_args()

    failures = 0

    def result(ok, item, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {item:<11} {text}")
        if not ok:
            failures += 1

    abstracts = {}
    for role, path in (("reference", options.reference), ("candidate", options.candidate)):
        try:
            abstracts[role] = read_abstract(path, options.macro)
        except (OSError, UnicodeDecodeError, ParseError, CheckError) as error:
            result(False, role, f"{path} cannot be read: {error}")
            continue
        size, pins, named, errors = abstracts[role]
        result(not errors, role, f"{path}: {len(pins)} pins, size {size[0]} x {size[1]} um"
               + (f", parse faults: {len(errors)}" if errors else ""))
        for error in errors:
            result(False, "parse", error)
    if len(abstracts) != 2:
        print("FAIL")
        return 1
    size, pins, named, errors = abstracts["reference"]
    other_size, other_pins, other_named, other_errors = abstracts["candidate"]

    result(size == other_size, "size", f"{size[0]} x {size[1]} um" if size == other_size
           else f"{other_size[0]} x {other_size[1]} um, where the reference has {size[0]} x {size[1]} um")

    # pin set
    missing = sorted(set(pins) - set(other_pins))
    extra = sorted(set(other_pins) - set(pins))
    result(not missing and not extra, "pin set",
           f"missing {len(missing)}: {listed(missing) or 'none'}; extra {len(extra)}: {listed(extra) or 'none'}"
           if missing or extra else f"the same {len(pins)} pins")
    common = sorted(set(pins) & set(other_pins))

    # direction and use
    for item, key in (("direction", "direction"), ("use", "use")):
        changed = [f"{name} {named[name][key]} to {other_named[name][key]}" for name in common
                   if named[name][key] != other_named[name][key]]
        result(not changed, item, f"{counted(changed)}: {listed(changed)}" if changed
               else f"the same on all {len(common)} pins")

    # Shapes are compared as sets per pin, each as layer and rectangle with
    # the coordinates as written.
    moved = []
    for name in common:
        shapes = Counter(pins[name].shapes)
        other_shapes = Counter(other_pins[name].shapes)
        if shapes != other_shapes:
            gone = sorted(shape_text(shape) for shape in (shapes - other_shapes).elements())
            new = sorted(shape_text(shape) for shape in (other_shapes - shapes).elements())
            moved.append(f"{name} ({'; '.join(gone) or 'nothing'} to {'; '.join(new) or 'nothing'})")
    unshaped = [name for name in common if not pins[name].shapes]
    result(not moved and not unshaped, "shapes",
           f"{counted(moved)}: {listed(moved)}" if moved else
           f"pins without a shape: {listed(unshaped)}" if unshaped else
           f"{sum(len(pins[name].shapes) for name in common)} shapes on {len(common)} pins agree")

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {'run':<11} the comparison could not run to the end: {error!r}")
        print("FAIL")
        sys.exit(1)
