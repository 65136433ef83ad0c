#!/usr/bin/env python3
"""Checks every cross-domain path of routed runs against flow/cdc_bounds.txt.

usage: cdc_check.py BOUNDS SEED_FOLDER...

nextpnr reports the worst path of each clock pair, which bounds the rest. A
pair that the table does not list fails, as does a path over its bound or a
seed without a report. At least one seed must be given."""
import fnmatch
import json
import pathlib
import re
import sys


def clock_name(label):
    net = label.split()[-1]
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)


def read_bounds(bounds_file):
    bounds = []
    for number, line in enumerate(open(bounds_file), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            bounds.append((fields[0], fields[1], float(fields[2])))
        except (IndexError, ValueError):
            sys.exit(f"{bounds_file} line {number} does not parse: {line.rstrip()!r}")
    if not bounds:
        sys.exit(f"{bounds_file}: no bounds")
    return bounds


def check_seed(folder, bounds):
    """Prints one seed's crossings and returns its failure count."""
    report_file = pathlib.Path(folder) / "report.json"
    try:
        report = json.load(open(report_file))
    except (OSError, ValueError) as error:
        sys.exit(f"{report_file}: {error}")
    if "critical_paths" not in report:
        sys.exit(f"{report_file} has no critical_paths section")

    print(pathlib.Path(folder).name)
    failures = 0
    crossings = 0
    for path in report["critical_paths"]:
        if "<async>" in (path["from"], path["to"]):
            continue
        source, destination = clock_name(path["from"]), clock_name(path["to"])
        if source == destination:
            continue
        crossings += 1
        delay = sum(step["delay"] for step in path["path"] if step["type"] != "clk-skew")
        match = [b for b in bounds
                 if clock_matches(source, b[0]) and clock_matches(destination, b[1])]
        if not match:
            print(f"UNLISTED {source} -> {destination}: {delay:.2f} ns")
            failures += 1
            continue
        bound = match[0][2]
        verdict = "ok" if delay <= bound else "OVER"
        failures += verdict != "ok"
        print(f"{verdict:8} {source} -> {destination}: {delay:.2f} ns (bound {bound} ns)")
    if not crossings:
        print("no cross-domain path in the report")
        failures += 1
    print(f"{crossings} clock pairs with paths, {failures} failing\n")
    return failures


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.split("\n\n")[1])
    if len(sys.argv) == 2:
        sys.exit("no seed folder given, so no crossing was checked")
    bounds = read_bounds(sys.argv[1])
    folders = sys.argv[2:]
    failing = [pathlib.Path(folder).name for folder in folders if check_seed(folder, bounds)]
    names = ", ".join(pathlib.Path(folder).name for folder in folders)
    print(f"crossings checked on {names}: "
          + (f"out of bound on {', '.join(failing)}" if failing else "all within bound"))
    return 1 if failing else 0


def clock_matches(name, pattern):
    # "rgmii_rxc[*]" stands for every port's clock
    return fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))


if __name__ == "__main__":
    sys.exit(main())
