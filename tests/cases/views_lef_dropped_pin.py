#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", default="balta_ibuf")
    parser.add_argument("--pin", default="dispatch_uop[5]")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    source = Path(options.views) / f"{options.top}.lef"
    text = source.read_text()
    block = re.compile(r"^  PIN " + re.escape(options.pin) + r"\n.*?^  END " + re.escape(options.pin) + r"\n",
                       re.M | re.S)
    text, dropped = block.subn("", text)
    if dropped != 1:
        print(f"{source} has {dropped} pins {options.pin}", file=sys.stderr)
        return 1

    # the bad abstract beside links to the good timing views
    output = Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / source.name).write_text(text)
    for view in Path(options.views).glob(f"{options.top}_*.lib"):
        link = output / view.name
        link.unlink(missing_ok=True)
        link.symlink_to(view.resolve())
    print(f"wrote {output / source.name} without the pin {options.pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
