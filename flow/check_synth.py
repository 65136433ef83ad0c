#!/usr/bin/env python3
"""Reads Yosys's utilisation report: prints LUTs, flops and block RAMs, fails on multipliers or a missing report."""
import pathlib
import re
import sys

report = pathlib.Path(sys.argv[1]) / "utilisation.txt"
if not report.exists():
    sys.exit(f"missing {report}")
text = report.read_text()

# Cell counts of the flattened top, one "count name" line each after "cells"
cells_at = text.rfind(" cells\n")
if cells_at < 0:
    sys.exit(f"{report}: no cell list")
counts = {}
for match in re.finditer(r"^\s+(\d+)\s+(\$?\w+)\s*$", text[cells_at:], re.M):
    counts[match.group(2)] = int(match.group(1))

needed = ["LUT4", "TRELLIS_FF"]
missing = [name for name in needed if name not in counts]
if missing:
    sys.exit(f"{report}: no count for {', '.join(missing)}")

luts = counts.get("LUT4", 0)
ccu = counts.get("CCU2C", 0)
ram_luts = counts.get("TRELLIS_DPR16X4", 0)
ebr = counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)
multipliers = counts.get("MULT18X18D", 0) + counts.get("ALU54B", 0)
print(f"LUT4 {luts}, CCU2C {ccu} ({2 * ccu} LUTs), DPR16X4 {ram_luts}, "
      f"flops {counts['TRELLIS_FF']}, EBR {ebr}, multipliers {multipliers}")
if multipliers:
    sys.exit("the design must use no multipliers")
