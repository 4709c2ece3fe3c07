#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--drc", required=True)
parser.add_argument("--pending")
arguments = parser.parse_args()

corners = ("ss", "ff")
kinds = {"setup": "max", "hold": "min"}
timing_keys = [f"route_{kind}_{corner}" for corner in corners for kind in kinds]

failed = False


def verdict(state, key, text):
    global failed
    print(f"{state:5} {key:16} {text}")
    if state == "FAIL":
        failed = True


# pending rows
# A timing row holds a key, the listed slack in ps, the endpoint and a reason.
# Keys with a colon belong to another tool. Any other row that does not read
# cleanly fails the gate rather than being skipped.
figures = {key: {} for key in timing_keys}
drc_listed = False
if arguments.pending:
    pending = pathlib.Path(arguments.pending)
    if not pending.exists():
        sys.exit(f"FAIL  no pending list {pending}")
    for number, line in enumerate(pending.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        key = words[0]
        where = f"{pending}:{number}"
        if key == "route_drc":
            drc_listed = True
        elif key not in figures:
            verdict("FAIL", key, f"unknown key in {where}")
        elif len(words) < 4 or not re.fullmatch(r"-\d+(\.\d+)?", words[1]):
            verdict("FAIL", key, f"{where} is not KEY FIGURE ENDPOINT REASON with a negative figure")
        elif words[2] in figures[key]:
            verdict("FAIL", key, f"{where} lists {words[2]} a second time")
        else:
            figures[key][words[2]] = float(words[1])

# summary lines
report_path = pathlib.Path(arguments.report)
if not report_path.exists():
    sys.exit(f"FAIL  no stage report {report_path}")
report = report_path.read_text()
summary = {}
for corner in corners:
    match = re.search(rf"^{corner} setup wns (\S+) tns (\S+) hold wns (\S+) tns (\S+)$", report, re.M)
    if not match:
        sys.exit(f"FAIL  no {corner} slack line in {report_path}")
    values = [float(value) for value in match.groups()]
    summary[f"route_setup_{corner}"] = values[0:2]
    summary[f"route_hold_{corner}"] = values[2:4]

# path sections
# An endpoint can head paths in more than one group, so its worst slack is kept.
worst = {}
section = {}
for line in report.splitlines():
    if line.startswith("Startpoint:"):
        section = {}
    elif line.startswith("Endpoint:"):
        section["endpoint"] = line.split()[1]
    elif line.startswith("Path Type:"):
        section["type"] = line.split()[2]
    elif line.startswith("Corner:"):
        section["corner"] = line.split()[1]
    elif re.search(r"\bslack \(", line):
        if len(section) != 3:
            sys.exit(f"FAIL  slack line without endpoint, path type and corner in {report_path}: {line.strip()}")
        slack = float(line.split()[0])
        place = (section["corner"], section["type"], section["endpoint"])
        worst[place] = min(slack, worst.get(place, slack))
        section = {}

# timing by corner and kind
for corner in corners:
    for kind, path_type in kinds.items():
        key = f"route_{kind}_{corner}"
        wns, tns = summary[key]
        listed = figures[key]
        violators = {endpoint: slack for (at, typ, endpoint), slack in worst.items()
                     if at == corner and typ == path_type and slack < 0}

        if wns >= 0 and tns >= 0:
            verdict("pass", key, f"worst {wns} ps, total {tns} ps")
        elif not violators:
            verdict("FAIL", key, f"worst {wns} ps, total {tns} ps, but no violating path in the report")

        for endpoint, slack in sorted(violators.items(), key=lambda item: item[1]):
            if endpoint not in listed:
                verdict("FAIL", key, f"{endpoint} {slack} ps, not listed")
            elif slack < listed[endpoint]:
                verdict("FAIL", key, f"{endpoint} {slack} ps, worse than the listed {listed[endpoint]} ps")
            else:
                verdict("open", key, f"{endpoint} {slack} ps (listed at {listed[endpoint]} ps)")

        for endpoint, figure in listed.items():
            if endpoint not in violators:
                verdict("pass", key, f"{endpoint} passes now (listed at {figure} ps)")

        # The report rounds each slack and the total to 0.1 ps, so the sum may
        # drift by half a step for each of them.
        if violators:
            found = sum(violators.values())
            allowance = 0.05 * (len(violators) + 1)
            text = f"total {tns} ps, violating paths in the report sum to {found:.1f} ps"
            verdict("FAIL" if tns < found - allowance else "open", key, text)

# router violations
drc = pathlib.Path(arguments.drc)
if not drc.exists():
    sys.exit(f"FAIL  no router violation report {drc}")
violations = drc.read_text().count("violation type:")
if not violations:
    verdict("pass", "route_drc", "0 router violations")
elif drc_listed:
    verdict("open", "route_drc", f"{violations} router violations (listed as pending)")
else:
    verdict("FAIL", "route_drc", f"{violations} router violations")

print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
