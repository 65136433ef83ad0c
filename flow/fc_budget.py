#!/usr/bin/env python3
"""Flow-control capture budget of every routed seed, for the committed DELAYG taps.

usage: fc_budget.py holt_seg_top.sv io_budget.txt SEED_FOLDER..."""
import pathlib
import re
import sys

from rgmii_budget import NO_ROUTE, figures, routed_seed

CLOCK = "fc_rx_clk"


def committed_taps(top_path):
    match = re.search(r"FC_DELAY_TAPS\s*=\s*(\d+)\s*;", open(top_path).read())
    if not match:
        sys.exit(f"{top_path}: FC_DELAY_TAPS not found")
    return int(match.group(1))


def margins(budget, taps, pin_to_dcc):
    """Clock delay to the IDDRX1F, and setup and hold margins that a late clock moves from hold to setup."""
    clock = pin_to_dcc + budget["global_insertion"]
    offset = clock - taps * budget["delay_step"]
    eye = (budget["fc_unit_interval"] / 2 - budget["fc_far_end_skew"] - budget["fc_tap_error"]
           - budget["fc_board_skew"])
    return clock, eye - budget["iddr_setup"] + offset, eye - budget["iddr_hold"] - offset


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.split("\n\n")[1])
    top_path, budget_path = sys.argv[1], sys.argv[2]
    budget = figures(budget_path)
    taps = committed_taps(top_path)
    needed = ["fc_unit_interval", "fc_far_end_skew", "fc_tap_error", "fc_board_skew",
              "iddr_setup", "iddr_hold", "global_insertion", "delay_step"]
    missing = [name for name in needed if name not in budget]
    if missing:
        sys.exit(f"{budget_path}: no figure for {', '.join(missing)}")

    print(f"{CLOCK}, data taps {taps} ({taps * budget['delay_step']:.3f} ns)\n")
    print("| seed | DCC | route | pin to DCC ns | clock at cell ns | setup margin ns | hold margin ns | failures |")
    print("|---|---|---|---|---|---|---|---|")
    seeds = {}
    failing = 0
    for folder in map(pathlib.Path, sys.argv[3:]):
        seed = routed_seed(folder)
        if seed is None:
            continue
        delays, routes, global_clocks = seed
        route = routes.get(CLOCK, NO_ROUTE)
        delay = delays.get(CLOCK)
        seeds[folder.name] = (delay, route["site"])

        # The taps are set for the pin's own wire into the mux, so a locked
        # route through fabric fails as well
        problems = []
        if not route["locked"]:
            problems.append("route not locked")
        dedicated = any("_JPCLK" in wire for wire in route["wires"])
        if not dedicated:
            problems.append("not on the pin's clock wire")
        if CLOCK not in global_clocks:
            problems.append("no global network")
        path = f"{'dedicated' if dedicated else 'fabric'}, {route['pips']} pips, " \
               f"{'locked' if route['locked'] else 'NOT LOCKED'}"
        if delay is None:
            problems.append("no pin-to-DCC delay")
            figures_text = "MISSING | - | - | -"
        else:
            clock, setup, hold = margins(budget, taps, delay)
            if setup < 0 or hold < 0:
                problems.append("negative margin")
            figures_text = f"{delay:.3f} | {clock:.3f} | {setup:.2f} | {hold:.2f}"
        failing += bool(problems)
        print(f"| {folder.name} | {route['site']} | {path} | {figures_text} | "
              f"{', '.join(problems) or 'none'} |")

    # One delay and one DCC on every seed, since the taps are set for one
    delays = {delay for delay, _ in seeds.values()}
    sites = {site for _, site in seeds.values()}
    same = bool(seeds) and None not in delays and len(delays) == 1 and len(sites) == 1
    if same:
        verdict = f"pin-to-DCC delay {delays.pop():.3f} ns and DCC {sites.pop()} the same on every routed seed"
    elif None in delays:
        verdict = "pin-to-DCC delay missing on a seed"
    else:
        verdict = "pin-to-DCC delay or DCC differs between seeds" if seeds else "no seed routed"
    print(f"\nFlow-control budget: {len(seeds)} of {len(sys.argv) - 3} seeds routed, {failing} of them failing, "
          f"{verdict}")
    return 0 if same and not failing else 1


if __name__ == "__main__":
    sys.exit(main())
