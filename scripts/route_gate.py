#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--drc", required=True)
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

# rows of the pending list whose key has no colon are the project's own
listed = set()
pending = pathlib.Path(arguments.pending)
if pending.exists():
    for line in pending.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#") and ":" not in words[0]:
            listed.add(words[0])

failed = False


def judge(key, value, bad, text):
    global failed
    if not bad:
        print(f"pass  {key:16} {text}")
    elif key in listed:
        print(f"open  {key:16} {text} (listed as pending)")
    else:
        print(f"FAIL  {key:16} {text}")
        failed = True


report = pathlib.Path(arguments.report).read_text()
for corner in ("ss", "ff"):
    match = re.search(rf"^{corner} setup wns (\S+) tns (\S+) hold wns (\S+) tns (\S+)$", report, re.M)
    if not match:
        sys.exit(f"FAIL  no {corner} slack line in {arguments.report}")
    setup, setup_total, hold, hold_total = (float(value) for value in match.groups())
    judge(f"route_setup_{corner}", setup, setup < 0, f"worst {setup} ps, total {setup_total} ps")
    judge(f"route_hold_{corner}", hold, hold < 0, f"worst {hold} ps, total {hold_total} ps")

drc = pathlib.Path(arguments.drc)
if not drc.exists():
    sys.exit(f"FAIL  no router violation report {drc}")
violations = drc.read_text().count("violation type:")
judge("route_drc", violations, violations > 0, f"{violations} router violations")

print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
