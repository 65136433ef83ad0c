#!/usr/bin/env python3
"""Checks every cross-domain path of a routed run against flow/cdc_bounds.txt.

nextpnr reports the worst path of each clock pair, which bounds the rest. A
pair that the table does not list fails, as does a path over its bound."""
import fnmatch
import json
import re
import sys


def clock_name(label):
    net = label.split()[-1]
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)


def main():
    bounds_file, report_file = sys.argv[1], sys.argv[2]
    bounds = []
    for line in open(bounds_file):
        if line.strip() and not line.startswith("#"):
            source, destination, bound = line.split()[:3]
            bounds.append((source, destination, float(bound)))

    report = json.load(open(report_file))
    if "critical_paths" not in report:
        sys.exit(f"{report_file} has no critical_paths section")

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

    print(f"{crossings} clock pairs with paths, {failures} failing")
    return 1 if failures else 0


def clock_matches(name, pattern):
    # "rgmii_rxc[*]" stands for every port's clock
    return fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))


if __name__ == "__main__":
    sys.exit(main())
