#!/usr/bin/env python3
"""Planted faults: draws rows into tests/mutants.tsv and checks that CI catches each.

  mutants.py draw --kind rtl|constraints --count N --seed S   add rows
             [--file PATH] [--check COMMAND]                  from one file, caught by another check
  mutants.py run                                              apply each row to a copy and run its check

A row names a file, the text of one line, an operator from the fixed list
below and the check that must fail. Rows are only ever added; a row whose line
is gone or whose mutant does not build is reported as such and stays until it
is removed by hand with that reason. Rows taken from a fault report are added
by hand with an operator of REPORTED, which draw never uses."""
import argparse
import concurrent.futures
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = pathlib.Path("tests/mutants.tsv")
HEADER = "id\tfile\toperator\tline\tcheck\tstate\n"

CHECKS = {
    "rtl": "python3 tb/run.py smoke",
    "constraints": "python3 flow/check_constraints.py constraints/holt_seg.lpf",
}


# Operators: each returns the mutated line or None when it does not apply
def negate_if(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match or line.count("(") != line.count(")"):
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def swap_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def swap_and_or(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def plus_to_minus(line):
    if "=" not in line or " + " not in line:
        return None
    return line.replace(" + ", " - ", 1)


def minus_to_plus(line):
    if "=" not in line or " - " not in line:
        return None
    return line.replace(" - ", " + ", 1)


def delete_statement(line):
    if not line.rstrip().endswith(";") or line.lstrip().startswith(("//", "localparam", "parameter")):
        return None
    return line[:len(line) - len(line.lstrip())] + ";"


def constant_plus_one(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match or line.lstrip().startswith(("//", "localparam", "parameter")):
        return None
    return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]


def hex_plus_one(line):
    match = re.search(r"\b(\d+)'h([0-9A-Fa-f_]+)\b", line)
    if not match or line.lstrip().startswith(("//", "localparam", "parameter")):
        return None
    digits = match.group(2).replace("_", "")
    value = (int(digits, 16) + 1) % (16 ** len(digits))
    return line[:match.start(2)] + f"{value:0{len(digits)}X}" + line[match.end(2):]


def move_site(line):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) + 1}"' + line[match.end():]


def swap_io_type(line):
    swaps = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVDS": "LVCMOS25"}
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match.group(1) not in swaps:
        return None
    return line.replace(match.group(0), "IO_TYPE=" + swaps[match.group(1)], 1)


def scale_frequency(line):
    match = re.search(r"FREQUENCY (?:PORT|NET) \"[^\"]+\" ([\d.]+) MHZ", line)
    if not match:
        return None
    value = float(match.group(1)) * 0.9
    return line[:match.start(1)] + f"{value:g}" + line[match.end(1):]


OPERATORS = {
    "rtl": [negate_if, swap_equality, swap_and_or, plus_to_minus, constant_plus_one, hex_plus_one],
    "constraints": [move_site, swap_io_type, scale_frequency],
}
FILES = {
    "rtl": ["rtl/ingress", "rtl/packer", "rtl/link"],
    "constraints": ["constraints/holt_seg.lpf"],
}
# Operators of rows taken from fault reports rather than drawn. They stay out of
# the lists above, so that a seed draws the same rows as before.
REPORTED = [minus_to_plus, delete_statement]
OPERATOR_BY_NAME = {op.__name__: op for ops in [*OPERATORS.values(), REPORTED] for op in ops}


def source_files(kind, only=None):
    if only:
        return [pathlib.Path(only)]
    files = []
    for entry in FILES[kind]:
        path = pathlib.Path(entry)
        files += sorted(path.glob("*.sv")) if path.is_dir() else [path]
    return files


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines()[1:]:
        if line.strip():
            rows.append(dict(zip(HEADER.strip().split("\t"), line.split("\t"))))
    return rows


def draw(kind, count, seed, only=None, check=None):
    rows = read_table()
    generator = random.Random(seed)
    candidates = []
    for path in source_files(kind, only):
        for text in path.read_text().splitlines():
            stripped = text.strip()
            if not stripped or stripped.startswith(("//", "#")):
                continue
            for operator in OPERATORS[kind]:
                if operator(text) is not None:
                    candidates.append((str(path), operator.__name__, text))
    taken = {(r["file"], r["line"]) for r in rows}
    fresh = [c for c in candidates if (c[0], c[2]) not in taken]
    next_id = len(rows) + 1
    if not TABLE.exists():
        TABLE.write_text(HEADER)
    with TABLE.open("a") as table:
        for path, operator, text in generator.sample(fresh, count):
            table.write(f"{next_id}\t{path}\t{operator}\t{text}\t{check or CHECKS[kind]}\tdrawn\n")
            next_id += 1


def plant(row, tracked):
    """Apply one row to a copy of the tree and run its check; returns (line, survived)."""
    if row["state"] in ("equivalent", "gone", "does-not-build"):
        return f"{row['id']:>3} {row['state']:>14}  {row['file']}: {row['line'].strip()}", False
    lines = pathlib.Path(row["file"]).read_text().split("\n")
    if row["line"] not in lines:
        return f"{row['id']:>3} {'line gone':>14}  {row['file']}: {row['line'].strip()}", True
    with tempfile.TemporaryDirectory(prefix="mutant") as copy:
        for name in tracked:
            target = pathlib.Path(copy, name)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(name, target)
        mutated = list(lines)
        index = lines.index(row["line"])
        mutated[index] = OPERATOR_BY_NAME[row["operator"]](row["line"])
        pathlib.Path(copy, row["file"]).write_text("\n".join(mutated))
        result = subprocess.run(row["check"], shell=True, cwd=copy,
                                capture_output=True, text=True)
    caught = result.returncode != 0
    return (f"{row['id']:>3} {'caught' if caught else 'SURVIVED':>14}  {row['file']}: "
            f"{row['operator']} on '{row['line'].strip()}'"), not caught


def run(jobs):
    rows = read_table()
    if not rows:
        sys.exit(f"{TABLE} has no rows")
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()

    # Rows run side by side, each in its own copy of the tree
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda row: plant(row, tracked), rows))
    survivors = 0
    for text, survived in results:
        print(text)
        survivors += survived
    print(f"{len(rows)} planted faults, {survivors} not caught")
    return 1 if survivors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["draw", "run"])
    parser.add_argument("--kind", choices=list(OPERATORS))
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--file", help="draw from this file only")
    parser.add_argument("--check", help="command that must fail on the mutant, instead of the kind's")
    parser.add_argument("--jobs", type=int, default=4, help="rows run side by side")
    args = parser.parse_args()
    if args.action == "draw":
        draw(args.kind, args.count, args.seed, args.file, args.check)
        return 0
    return run(args.jobs)


if __name__ == "__main__":
    sys.exit(main())
