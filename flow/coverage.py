#!/usr/bin/env python3
"""Line coverage of the RTL from Verilator coverage files: a line counts as covered
when any of its coverage points was hit in any of the given runs."""
import collections
import re
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")


def fields(key):
    # Keys are \x01name\x02value pairs
    return dict(part.split("\x02", 1) for part in key.split("\x01")[1:] if "\x02" in part)


def main():
    arguments = sys.argv[1:]
    minimum = None
    if arguments[:1] == ["--min"]:
        minimum = float(arguments[1])
        arguments = arguments[2:]
    files = arguments
    if not files:
        sys.exit("no coverage files given")
    hits = collections.defaultdict(int)
    for path in files:
        with open(path, errors="replace") as data:
            for line in data:
                match = POINT.match(line.rstrip("\n"))
                if not match:
                    continue
                point = fields(match.group(1))
                source = point.get("f", "")
                if "/rtl/" not in "/" + source and not source.startswith("rtl/"):
                    continue
                key = (source[source.index("rtl/"):], int(point.get("l", 0)))
                hits[key] = max(hits[key], int(match.group(2)))
    if not hits:
        sys.exit("no RTL coverage points found")
    per_file = collections.defaultdict(lambda: [0, 0])
    for (source, _), count in hits.items():
        per_file[source][1] += 1
        per_file[source][0] += count > 0
    covered = sum(c for c, _ in per_file.values())
    total = sum(t for _, t in per_file.values())
    print("| file | lines covered | lines | % |")
    print("|---|---|---|---|")
    for source in sorted(per_file):
        c, t = per_file[source]
        print(f"| {source} | {c} | {t} | {100 * c / t:.1f} |")
    print(f"| all RTL | {covered} | {total} | {100 * covered / total:.1f} |")
    if minimum is not None and 100 * covered / total < minimum:
        sys.exit(f"line coverage {100 * covered / total:.1f} % is below {minimum} %")


if __name__ == "__main__":
    main()
