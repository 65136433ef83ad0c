#!/usr/bin/env python3
"""Compares a per-unit table of flow/unit_table.py with the release baseline.

usage: unit_growth.py [--report] BASELINE TABLE

Fails when a unit grows by more than a tenth in LUTs, flops or EBR, when a
unit of either table is missing from the other, or when a line does not parse.
With --report a growth beyond a tenth is marked but does not fail."""
import re
import sys

HEADER = re.compile(r"^Unit\s+Module\s+LUTs\s+Flops\s+EBR$")
ROW = re.compile(r"^(\S.*?)\s+(\w+)\s+(\d+)\s+(\d+)\s+(\d+)$")
FOOTNOTE = "LUTs count "
TOTALS = ("Whole design", "Flat synthesis")
MEASURES = ("LUTs", "flops", "EBR")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"{path}: {error}")
    rows = {}
    header = False
    for number, line in enumerate(lines, 1):
        line = line.rstrip()
        if not line or line.startswith("#") or line.startswith(FOOTNOTE):
            continue
        if HEADER.match(line):
            header = True
            continue
        match = ROW.match(line)
        if not header or not match:
            sys.exit(f"{path} line {number} does not parse: {line!r}")
        label, module = match.group(1), match.group(2)
        if label in rows:
            sys.exit(f"{path} line {number}: {label} appears twice")
        rows[label] = (module, *(int(value) for value in match.groups()[2:]))
    units = [label for label in rows if label not in TOTALS]
    if not units:
        sys.exit(f"{path}: no unit rows")
    return rows


def main():
    arguments = sys.argv[1:]
    report = arguments[:1] == ["--report"]
    if report:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit(__doc__.split("\n\n")[1])
    baseline_path, table_path = arguments
    baseline = read_table(baseline_path)
    table = read_table(table_path)

    failures = []
    over = []
    print(f"{'':36}{'LUTs':>22}{'Flops':>22}{'EBR':>18}")
    print(f"{'Unit':36}" + f"{'base':>7}{'now':>7}{'change':>8}" * 2 + f"{'base':>5}{'now':>5}{'change':>8}")
    for label, (module, *before) in baseline.items():
        if label in TOTALS:
            continue
        if label not in table:
            failures.append(f"{label} ({module}) is missing")
            continue
        if table[label][0] != module:
            failures.append(f"{label} is {table[label][0]} here and {module} in the baseline")
            continue
        after = table[label][1:]
        cells = []
        for measure, old, new in zip(MEASURES, before, after):
            # More than a tenth: new > 1.1 old, in integers
            grown = 10 * new > 11 * old
            change = f"{100 * (new - old) / old:+.2f}%" if old else ("new" if new else "")
            width = 5 if measure == "EBR" else 7
            cells.append(f"{old:{width}d}{new:{width}d}{change:>8}")
            if grown:
                over.append(f"{label}: {measure} {old} to {new} ({change})")
        print(f"{label:36}" + "".join(cells))

    for label, (module, *_) in table.items():
        if label not in baseline and label not in TOTALS:
            failures.append(f"{label} ({module}) is not in the baseline")

    if not report:
        failures += over
    for line in over if report else []:
        print("OVER A TENTH", line)
    for failure in failures:
        print("FAIL", failure)
    print(f"unit growth against {baseline_path}: {len(over)} over a tenth, {len(failures)} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
