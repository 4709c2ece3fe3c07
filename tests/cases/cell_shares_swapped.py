#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    text = open(options.layout).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        print(f"no components in {options.layout}", file=sys.stderr)
        return 1

    # every logic cell becomes SLVT, and every hold buffer a BUFx24
    components = text[start:end]
    components, hold = re.subn(r"^(\s*- hold\d+ )BUFx\w+_ASAP7_75t_\w+ ", r"\1BUFx24_ASAP7_75t_SL ", components,
                               flags=re.M)
    components, swapped = re.subn(r"^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(R|L) ", r"\1SL ", components,
                                  flags=re.M)
    with open(options.output, "w") as changed:
        changed.write(text[:start] + components + text[end:])
    print(f"{hold} hold buffers made BUFx24, {swapped} more cells made SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
