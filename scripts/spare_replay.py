#!/usr/bin/env python3

import argparse
import csv
import re
import sys

LIMIT = 25.0
NEEDS = {"OR2": ["nor2", "inv"], "AND2": ["nand2", "inv"]}


def read_table(path, columns):
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("# generated"):
        raise ValueError(f"{path} does not start with its generated line")
    rows = list(csv.DictReader(lines[1:]))
    if not rows or any(set(columns) - set(row) or None in row.values() for row in rows):
        raise ValueError(f"{path} lacks rows or one of the columns {', '.join(columns)}")
    for row in rows:
        row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
    return rows


# Each site takes its own gates: a matching of sites to spares of one kind
# within the limit, found by augmenting paths.
def own_gates(sites, spares):
    taken = {}

    def assign(site, seen):
        for spare, distance in sites[site]:
            if spare not in seen:
                seen.add(spare)
                if spare not in taken or assign(taken[spare], seen):
                    taken[spare] = site
                    return True
        return False

    return sum(assign(site, set()) for site in sites)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True)
    parser.add_argument("--spares", required=True)
    options = parser.parse_args()

    try:
        sites = read_table(options.sites, ["instance", "function", "x_um", "y_um"])
        spares = read_table(options.spares, ["instance", "cell", "x_um", "y_um", "cluster"])
    except (OSError, ValueError) as error:
        print(f"FAIL input {error}")
        print("FAIL")
        return 1
    for spare in spares:
        match = re.fullmatch(r"spare_[a-z]\d+_([a-z0-9]+)_\d+", spare["instance"])
        spare["kind"] = match.group(1) if match else None
    unknown = [site["instance"] for site in sites if site["function"] not in NEEDS]
    if len(sites) != 36 or unknown:
        print(f"FAIL input {len(sites)} sites, {len(unknown)} of no known function")
        print("FAIL")
        return 1

    failed = 0
    reachable = {}
    print(f"{'site':<34}{'function':<9}{'x um':>8}{'y um':>7}  {'nearest spares and distances in um':<66}result")
    for site in sites:
        found = []
        for kind in NEEDS[site["function"]]:
            distances = sorted((abs(spare["x"] - site["x"]) + abs(spare["y"] - site["y"]), spare["instance"])
                               for spare in spares if spare["kind"] == kind)
            reachable.setdefault(kind, {})[site["instance"]] = [
                (name, distance) for distance, name in distances if distance <= LIMIT]
            found.append(distances[0] if distances else (float("inf"), f"no {kind}"))
        ok = all(distance <= LIMIT for distance, name in found)
        failed += not ok
        text = "  ".join(f"{name} {distance:.2f}" for distance, name in found)
        print(f"{site['instance']:<34}{site['function']:<9}{site['x']:>8.2f}{site['y']:>7.2f}  {text:<66}"
              f"{'PASS' if ok else 'FAIL'}")

    print()
    print(f"{len(sites) - failed} of {len(sites)} sites have each gate they need within {LIMIT:g} um")
    # not counted in the result: a change that takes every site at once
    for kind, demand in sorted(reachable.items()):
        print(f"note: {own_gates(demand, spares)} of {len(demand)} sites that need {kind} can each take "
              f"one of their own within {LIMIT:g} um")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
