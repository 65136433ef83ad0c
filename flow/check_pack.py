#!/usr/bin/env python3
"""Checks that nextpnr packed the design for the device: utilisation printed and no error."""
import re
import sys

log = open(sys.argv[1], errors="replace").read()
errors = [line for line in log.splitlines() if line.startswith("ERROR")]
if errors:
    sys.exit("\n".join(errors))
block = re.search(r"Device utilisation:\n((?:Info:\s+\S+:\s+\d+/\s*\d+\s+\d+%\n)+)", log)
if not block:
    sys.exit("nextpnr printed no device utilisation")
for line in block.group(1).splitlines():
    name, used, available = re.match(r"Info:\s+(\S+):\s+(\d+)/\s*(\d+)", line).groups()
    if int(used):
        print(f"{name:>16} {used:>6} / {available}")
    if int(used) > int(available):
        sys.exit(f"{name} over capacity")
