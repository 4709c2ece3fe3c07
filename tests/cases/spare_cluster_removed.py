#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def pins_of(body):
    return dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True, help="folder for final.def and final.v")
    parser.add_argument("--cluster", default="s13")
    options = parser.parse_args()
    prefix = f"spare_{options.cluster}_"

    # netlist
    # Each removed flop's scan input is joined to the net its output drove,
    # so that the chain stays whole and only the cluster is missing.
    text = Path(options.netlist).read_text()
    instance = re.compile(r"^ *\S+ (" + re.escape(prefix) + r"\w+) \((.*?)\);\n", re.M | re.S)
    removed = []
    while True:
        block = next(instance.finditer(text), None)
        if block is None:
            break
        removed.append(block.group(1))
        pins = pins_of(block.group(2))
        text = text[:block.start()] + text[block.end():]
        if "SI" in pins and "QN" in pins:
            gone, kept = pins["QN"], pins["SI"]
            if gone.startswith("scan_out"):
                gone, kept = kept, gone
            text = re.sub(r"\(\s*" + re.escape(gone) + r"\s*\)", f"({kept})", text)
    if not removed:
        print(f"{options.netlist} holds no cell of cluster {options.cluster}", file=sys.stderr)
        return 1

    # DEF
    # The routing of the cluster's nets stays, and only the cells, their
    # connections and the tie net go.
    layout = Path(options.def_path).read_text()
    head, rest = layout.split("\nCOMPONENTS ", 1)
    count, rest = rest.split(" ;\n", 1)
    components, rest = rest.split("END COMPONENTS\n", 1)
    middle, rest = rest.split("\nNETS ", 1)
    net_count, rest = rest.split(" ;\n", 1)
    nets, tail = rest.split("END NETS\n", 1)
    component = re.compile(r"^ *- " + re.escape(prefix) + r"\S+ [^;]*;\n", re.M)
    dropped = len(component.findall(components))
    components = component.sub("", components)
    tie_net = re.compile(r"^ *- " + re.escape(prefix) + r"low [^;]*;\n", re.M)
    dropped_nets = len(tie_net.findall(nets))
    nets = re.sub(r" ?\( " + re.escape(prefix) + r"\w+ \w+ \)", "", tie_net.sub("", nets))

    output = Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "final.v").write_text(text)
    (output / "final.def").write_text(f"{head}\nCOMPONENTS {int(count) - dropped} ;\n{components}END COMPONENTS\n"
                                      f"{middle}\nNETS {int(net_count) - dropped_nets} ;\n{nets}END NETS\n{tail}")
    print(f"wrote {output}/final.def and final.v without the {len(removed)} cells of cluster {options.cluster} "
          f"({dropped} components)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
