#!/usr/bin/env python3
"""RGMII capture budget from a routed run: checks the committed DELAYG taps.

Reads each receive clock's pin-to-DCC delay from the run's SDF, the taps and
PHY modes from holt_seg_top.sv and the figures of flow/io_budget.txt, and
prints setup and hold slack per port with the tap count that would centre
the sample. Fails when a port has negative slack or a figure is missing."""
import re
import sys


def figures(path):
    values = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            name, value = line.split()[:2]
            values[name] = float(value)
    return values


def main():
    sdf_path, top_path, budget_path = sys.argv[1], sys.argv[2], sys.argv[3]
    budget = figures(budget_path)
    top = open(top_path).read()
    taps_match = re.search(r"RGMII_DELAY_TAPS\s*=\s*\{([^}]*)\}", top)
    modes_match = re.search(r"RGMII_PHY_DELAY\s*=\s*8'b([01]{8})", top)
    if not taps_match or not modes_match:
        sys.exit(f"{top_path}: RGMII_DELAY_TAPS or RGMII_PHY_DELAY not found")
    taps = [int(t.split("'d")[1]) for t in taps_match.group(1).split(",")][::-1]
    phy_delay = [modes_match.group(1)[7 - port] == "1" for port in range(8)]

    insertion = {}
    for port, _, _, worst in re.findall(
            r"INTERCONNECT rgmii_rxc\\\[(\d)\\\]\\\$tr_io/O \S+/CLKI \((\d+):(\d+):(\d+)\)", open(sdf_path).read()):
        insertion[int(port)] = int(worst) / 1000.0
    missing = [p for p in range(8) if p not in insertion]
    if missing:
        sys.exit(f"{sdf_path}: no pin-to-DCC delay for ports {missing}")

    failures = 0
    print("| port | PHY delay | pin to DCC ns | taps | setup slack ns | hold slack ns | centring taps |")
    print("|---|---|---|---|---|---|---|")
    for port in range(8):
        start = budget["id_window_start"] if phy_delay[port] else budget["ea_window_start"]
        end = budget["id_window_end"] if phy_delay[port] else budget["ea_window_end"]
        spread = budget["pvt_fraction"] * insertion[port] + budget["board_skew"]
        clock = insertion[port] + budget["global_insertion"]
        data = taps[port] * budget["delay_step"]
        setup = clock - budget["iddr_setup"] - (start + data) - spread
        hold = (end + data) - clock - budget["iddr_hold"] - spread
        centre = round((clock - (start + end) / 2 + (budget["iddr_hold"] - budget["iddr_setup"]) / 2)
                       / budget["delay_step"])
        failures += setup < 0 or hold < 0
        print(f"| {port} | {'internal' if phy_delay[port] else 'none'} | {insertion[port]:.3f} | "
              f"{taps[port]} | {setup:.2f} | {hold:.2f} | {centre} |")
    print(f"{failures} ports with negative slack")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
