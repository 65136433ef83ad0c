#!/usr/bin/env python3
"""Per-unit LUTs, flops and EBR from the hierarchical synthesis (flow/unit_synth.tcl)."""
import argparse
import json
import re
import sys

UNITS = [
    ("hs_rx_port", "Receive port"),
    ("hs_classifier", "Classifier and admission"),
    ("hs_packer", "Packing engine"),
    ("hs_buffer", "Cell buffer and queue manager"),
    ("hs_buffer_sched", "Fabric scheduler"),
    ("hs_tx_link", "Transmit link"),
    ("hs_fc_rx", "Flow-control receive link"),
    ("hs_host", "Host port"),
]
TOP = "holt_seg_top"
COUNTED = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "PDPW16KD",
           "MULT18X18D", "ALU54B")


def base_name(module):
    """hs_rx_port for \\hs_rx_port$holt_seg_top.main.port[3].rx_port, as read_slang names them."""
    return module.lstrip("\\").split("$")[0]


def rollup(modules, separate=()):
    """Cell counts of every module with its submodules, leaving out those named in separate."""
    # Cell types name a submodule without the leading backslash of its key
    modules = {name.lstrip("\\"): value for name, value in modules.items()}
    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        counts = dict.fromkeys(COUNTED, 0)
        for cell, number in modules[name].get("num_cells_by_type", {}).items():
            if cell in modules:
                if base_name(cell) in separate:
                    continue
                for key, value in total(cell).items():
                    counts[key] += number * value
            elif cell in counts:
                counts[cell] += number
        totals[name] = counts
        return counts

    for name in modules:
        total(name)
    return totals


def resources(counts):
    luts = counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]
    return luts, counts["TRELLIS_FF"], counts["DP16KD"] + counts["PDPW16KD"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="hierarchy.json written by flow/unit_synth.tcl")
    parser.add_argument("--flat", help="utilisation.txt of the flat synthesis, for comparison")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
        modules = json.loads(text[text.index("{"):])["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{args.report}: no module statistics ({error})")

    modules = {name.lstrip("\\"): value for name, value in modules.items()}
    totals = rollup(modules)

    # A unit instanced inside another one, such as the scheduler inside the
    # buffer, gets its own row and is left out of its parent's
    own_totals = rollup(modules, separate={unit for unit, _ in UNITS})
    tops = [name for name in modules if base_name(name) == TOP]
    if len(tops) != 1:
        sys.exit(f"{args.report}: expected one {TOP}, found {len(tops)}")
    whole = resources(totals[tops[0]])

    rows = []
    unit_sum = [0, 0, 0]
    for unit, title in UNITS:
        instances = sorted(name for name in modules if base_name(name) == unit)
        if not instances:
            sys.exit(f"{args.report}: no module {unit}")
        for name in instances:
            label = title
            port = re.search(r"\[(\d+)\]\.rx_port$", name)
            if port:
                label = f"{title} {port.group(1)}"
            figures = resources(own_totals[name])
            rows.append((label, unit, *figures))
            unit_sum = [a + b for a, b in zip(unit_sum, figures)]
    if sum(1 for row in rows if row[1] == "hs_rx_port") != 8:
        sys.exit(f"{args.report}: expected eight receive ports")
    rows.append(("Top level (clocks, resets, slices)", TOP,
                 *[a - b for a, b in zip(whole, unit_sum)]))

    multipliers = totals[tops[0]]["MULT18X18D"] + totals[tops[0]]["ALU54B"]
    width = max(len(row[0]) for row in rows) + 2
    print(f"{'Unit':{width}}{'Module':16}{'LUTs':>8}{'Flops':>8}{'EBR':>6}")
    for label, unit, luts, flops, ebr in rows:
        print(f"{label:{width}}{unit:16}{luts:8d}{flops:8d}{ebr:6d}")
    print(f"{'Whole design':{width}}{TOP:16}{whole[0]:8d}{whole[1]:8d}{whole[2]:6d}")
    if args.flat:
        try:
            text = open(args.flat).read()
        except OSError as error:
            sys.exit(f"{args.flat}: {error}")
        flat = dict.fromkeys(COUNTED, 0)
        for count, cell in re.findall(r"^\s+(\d+)\s+(\w+)\s*$", text[text.rfind(" cells\n"):], re.M):
            if cell in flat:
                flat[cell] = int(count)
        if not flat["LUT4"] or not flat["TRELLIS_FF"]:
            sys.exit(f"{args.flat}: no LUT4 or TRELLIS_FF count")
        figures = resources(flat)
        print(f"{'Flat synthesis':{width}}{TOP:16}{figures[0]:8d}{figures[1]:8d}{figures[2]:6d}")
    print("LUTs count LUT4, two per CCU2C and four per TRELLIS_DPR16X4 (distributed RAM).")
    if multipliers:
        sys.exit("the design must use no multipliers")


if __name__ == "__main__":
    main()
