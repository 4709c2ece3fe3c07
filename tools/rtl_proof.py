#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

REGISTER_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
                  "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
CELL = re.compile(r"^\s*\\(\$\w+)\s+(?:#\((.*?)\)\s*)?(\S+)\s*\((.*?)\);", re.M | re.S)
DECLARATION = re.compile(r"^\s*(?:wire|reg|input|output|inout)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;",
                         re.M)
LOG_LINE = re.compile(r"^\[[\d\-: .]+\] \[(\w+)\] \[eqcheck\] (.*)$")
PROGRESS = re.compile(r"^eqcheck: the search is at work, \d+ s of \d+$")
SHOWN = 4


class ProofError(Exception):
    pass


def listed(items):
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# register bits of a reference netlist
def register_bits(path):
    text = Path(path).read_text()
    ranges = {plain(name): (int(high), int(low)) for high, low, name in DECLARATION.findall(text) if high}
    bits = set()
    for kind, parameters, instance, pins in CELL.findall(text):
        if kind.startswith("$mem"):
            raise ProofError(f"{path}: memory cell {instance} holds registers that are not listed by name")
        if kind not in REGISTER_CELLS:
            continue
        output = re.search(r"\.Q\(([^()]*)\)", pins)
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", parameters or "")
        if not output or not width:
            raise ProofError(f"{path}: {kind} {instance} has no Q or no WIDTH")
        name = output.group(1).strip()
        if not re.fullmatch(r"\\\S+|\w+", name):
            raise ProofError(f"{path}: Q of {kind} {instance} is '{name}', not a whole net")
        name = plain(name)
        high, low = ranges.get(name, (0, 0))
        if abs(high - low) + 1 != int(width.group(1)):
            raise ProofError(f"{path}: {name} is {abs(high - low) + 1} bits and its {kind} {width.group(1)}")
        if name in ranges:
            bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            bits.add(name)
    if not bits:
        raise ProofError(f"{path} holds no register")
    return bits


def registers(options):
    golden = register_bits(options.golden)
    candidate = register_bits(options.candidate)
    missing = sorted(golden - candidate)
    extra = sorted(candidate - golden)
    if missing or extra:
        print(f"FAIL registers  {len(missing)} only in the golden ({listed(missing) or 'none'}), "
              f"{len(extra)} only in the candidate ({listed(extra) or 'none'})")
        return False
    print(f"PASS registers  {len(golden)} register bits, the same names in both")
    return True


# the checker's verdict
def read_run(folder):
    status_file = folder / "eqcheck.status"
    output_file = folder / "eqcheck.out"
    report_file = folder / "report.json"
    for path in (status_file, output_file, report_file):
        if not path.is_file():
            raise ProofError(f"{path} is missing")
    status = status_file.read_text().strip()
    if not status.isdigit():
        raise ProofError(f"exit status '{status}' cannot be read")
    verdicts = []
    for number, line in enumerate(output_file.read_text().splitlines(), 1):
        if not line.strip() or PROGRESS.match(line):
            continue
        match = LOG_LINE.match(line)
        if not match:
            raise ProofError(f"{output_file} line {number} is not understood: {line[:120]}")
        level, message = match.groups()
        if level not in ("info", "warning"):
            raise ProofError(f"{output_file} line {number}: {message[:160]}")
        if level == "warning":
            print(f"  warning: {message[:160]}")
        if message.startswith("Verdict: "):
            verdicts.append(message)
    if len(verdicts) != 1:
        raise ProofError(f"{output_file} holds {len(verdicts)} verdict lines, one wanted")
    try:
        report = json.loads(report_file.read_text())
    except json.JSONDecodeError as error:
        raise ProofError(f"{report_file} cannot be read: {error}") from None
    return int(status), verdicts[0], report


def section(report, *keys):
    value = report
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise ProofError(f"the report has no {'.'.join(keys)}")
        value = value[key]
    return value


def verdict(options):
    folder = Path(options.folder)
    status, line, report = read_run(folder)
    print(f"  {line}")
    wall = section(report, "resources", "wall_s")
    comparison = section(report, "comparison")

    if options.expect == "equal":
        if status != 0 or not line.startswith("Verdict: EQUIVALENT (exit 0)"):
            print(f"FAIL proof      exit status {status}, no proof of equivalence")
            return False
        problems = []
        if (section(report, "verdict"), section(report, "exit_code"), section(report, "end")) != ("EQUIVALENT", 0, "pass"):
            problems.append(f"report verdict {report['verdict']}, end {report['end']}")
        if "register by register" not in section(report, "claim"):
            problems.append("the claim is not register by register")
        if section(comparison, "differences_found") != 0:
            problems.append(f"{comparison['differences_found']} differences")
        compared = section(comparison, "compare_points_compared")
        if compared == 0 or compared != section(comparison, "compare_points_comparable"):
            problems.append(f"{compared} of {comparison['compare_points_comparable']} points compared")
        for design in section(report, "designs"):
            points = section(design, "compare_points")
            left = {key: points.get(key) for key in ("open", "agreed_open", "broken") if points.get(key) != 0}
            if left:
                problems.append(f"{design.get('role')} points left {left}")
        paired = section(report, "registers", "paired")
        unpaired = section(report, "registers", "unpaired")
        if paired == 0 or len(unpaired) != 2 or unpaired[1] != 0:
            problems.append(f"{paired} registers paired, unpaired {unpaired}")
        if problems:
            print(f"FAIL proof      {'; '.join(problems)}")
            return False
        assumed = section(report, "assumes")
        print(f"PASS proof      equivalent register by register in {wall:.0f} s, {paired} registers paired by name, "
              f"{unpaired[0]} golden register bits without a partner")
        for assumption in assumed:
            print(f"  assumed: {assumption}")
        return True

    # expected difference
    if status != 1 or not line.startswith("Verdict: NOT-EQUIVALENT (exit 1)"):
        print(f"FAIL proof      exit status {status}, where a difference was planted")
        return False
    differences = section(comparison, "differences")
    if section(report, "verdict") != "NOT-EQUIVALENT" or section(comparison, "differences_found") < 1 or not differences:
        print(f"FAIL proof      report verdict {report['verdict']} without a difference")
        return False
    points = [f"{difference.get('golden')} in frame {difference.get('frames')}" for difference in differences]
    names = {re.sub(r"\[\d+\]$", "", str(difference.get(side)))
             for difference in differences for side in ("golden", "candidate")}
    if options.at and not names & set(options.at):
        print(f"FAIL proof      differs at {listed(points)}, not at {' or '.join(options.at)}")
        return False
    print(f"PASS proof      not equivalent as planted, in {wall:.0f} s: differs at {listed(points)}")
    return True


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("registers")
    lists.add_argument("golden")
    lists.add_argument("candidate")
    result = commands.add_parser("verdict")
    result.add_argument("folder")
    result.add_argument("--expect", choices=["equal", "different"], required=True)
    result.add_argument("--at", nargs="+", default=[], help="names of which one must differ")
    options = parser.parse_args()
    try:
        ok = {"registers": registers, "verdict": verdict}[options.command](options)
    except (OSError, UnicodeDecodeError, ProofError) as error:
        print(f"FAIL {options.command:<10} {error}")
        ok = False
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
