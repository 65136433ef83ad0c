#!/usr/bin/env python3
"""RGMII capture budget of every routed seed: checks the committed DELAYG taps.

usage: rgmii_budget.py holt_seg_top.sv io_budget.txt SEED_FOLDER...

Each port's pin-to-DCC delay comes from the seed's routed.sdf, its DCC site and
route strength from routed.json, the taps and PHY modes from holt_seg_top.sv
and the other figures from io_budget.txt. A seed that did not route is listed
with its reason. Fails when a routed seed has a port with negative slack, a
clock off the global network, no pin-to-DCC delay or a route from pin to DCC
that is not locked, when a port's delay or DCC differs between seeds, when a
figure is missing, or when no seed routed."""
import json
import pathlib
import re
import sys


def figures(path):
    values = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            name, value = line.split()[:2]
            values[name] = float(value)
    return values


def committed_taps(top_path):
    top = open(top_path).read()
    taps_match = re.search(r"RGMII_DELAY_TAPS\s*=\s*\{([^}]*)\}", top)
    modes_match = re.search(r"RGMII_PHY_DELAY\s*=\s*8'b([01]{8})", top)
    if not taps_match or not modes_match:
        sys.exit(f"{top_path}: RGMII_DELAY_TAPS or RGMII_PHY_DELAY not found")
    taps = [int(t.split("'d")[1]) for t in taps_match.group(1).split(",")][::-1]
    phy_delay = [modes_match.group(1)[7 - port] == "1" for port in range(8)]
    if len(taps) != 8:
        sys.exit(f"{top_path}: {len(taps)} RGMII_DELAY_TAPS entries, 8 expected")
    return taps, phy_delay


def pin_to_dcc(sdf_path):
    """Delay in ns from each clock input's pad to its DCC, by clock name."""
    insertion = {}
    pattern = r"INTERCONNECT (\S+)\\\$tr_io/O \S+/CLKI \((\d+):(\d+):(\d+)\)"
    for name, _, _, worst in re.findall(pattern, sdf_path.read_text()):
        insertion[name.replace("\\", "")] = int(worst) / 1000.0
    return insertion


# nextpnr's STRENGTH_LOCKED, as written in the ROUTING attribute
LOCKED = 5
NO_ROUTE = {"site": "none", "wires": [], "pips": 0, "locked": False}


def clock_routes(json_path):
    """DCC site, wires, pip count and lock of the route from pin to DCC, by clock name."""
    module = next(iter(json.loads(json_path.read_text())["modules"].values()))
    buffers = {}
    for cell in module["cells"].values():
        if cell["type"] == "DCCA":
            buffers[tuple(cell["connections"].get("CLKI", []))] = cell["attributes"].get("NEXTPNR_BEL", "unplaced")
    routes = {}
    for name, net in module["netnames"].items():
        if not name.endswith("$TRELLIS_IO_IN") or tuple(net["bits"]) not in buffers:
            continue
        fields = net["attributes"].get("ROUTING", "").split(";")
        strengths = [int(strength) for strength in fields[2::3]]
        routes[name.removesuffix("$TRELLIS_IO_IN")] = {
            "site": buffers[tuple(net["bits"])],
            "wires": fields[0::3],
            "pips": sum(1 for pip in fields[1::3] if pip),
            "locked": bool(strengths) and min(strengths) >= LOCKED,
        }
    return routes


def on_global(log_path):
    """Clock inputs that the global router gave a network, by clock name."""
    log = log_path.read_text(errors="replace")
    return set(re.findall(r"routing clock net \$glbnet\$(\S+)\$TRELLIS_IO_IN using global", log))


def routed_seed(folder):
    """Pin-to-DCC delays, routes and global clocks of a seed, or None after saying why it did not route."""
    status_file = folder / "status"
    if not status_file.exists():
        sys.exit(f"missing {status_file}")
    fields = status_file.read_text().split(maxsplit=1)
    if not fields or not fields[0].lstrip("-").isdigit():
        sys.exit(f"{status_file}: no exit status")
    sdf_path = folder / "routed.sdf"
    json_path = folder / "routed.json"
    log_path = folder / "nextpnr.log"
    if not log_path.exists():
        sys.exit(f"missing {log_path}")

    # A seed that misses its clock targets has still routed and written its SDF
    routed = "Info: Routing complete." in log_path.read_text(errors="replace")
    if int(fields[0]) != 0 and not routed:
        reason = fields[1].strip() if len(fields) > 1 else f"nextpnr exited with status {fields[0]}"
        print(f"{folder.name}: not routed, {reason}\n")
        return None
    for needed in (sdf_path, json_path):
        if not needed.exists():
            sys.exit(f"missing {needed}")
    return pin_to_dcc(sdf_path), clock_routes(json_path), on_global(log_path)


def port_slack(budget, phy_delay, taps, insertion):
    start = budget["id_window_start"] if phy_delay else budget["ea_window_start"]
    end = budget["id_window_end"] if phy_delay else budget["ea_window_end"]
    spread = budget["pvt_fraction"] * insertion + budget["board_skew"]
    clock = insertion + budget["global_insertion"]
    data = taps * budget["delay_step"]
    setup = clock - budget["iddr_setup"] - (start + data) - spread
    hold = (end + data) - clock - budget["iddr_hold"] - spread
    centre = round((clock - (start + end) / 2 + (budget["iddr_hold"] - budget["iddr_setup"]) / 2)
                   / budget["delay_step"])
    return setup, hold, centre


def seed_table(folder, budget, taps, phy_delay):
    """Prints one seed's table and returns its failure count and delays, or None if it did not route."""
    seed = routed_seed(folder)
    if seed is None:
        return None
    delays, clock_route, global_clocks = seed
    clocks = {port: f"rgmii_rxc[{port}]" for port in range(8)}
    insertion = {port: delays[clock] for port, clock in clocks.items() if clock in delays}
    routes = {port: clock_route[clock] for port, clock in clocks.items() if clock in clock_route}
    global_ports = {port for port, clock in clocks.items() if clock in global_clocks}

    failures = 0
    print(f"{folder.name}\n")
    print("| port | PHY delay | DCC | route | pin to DCC ns | taps | setup slack ns | hold slack ns | centring taps |")
    print("|---|---|---|---|---|---|---|---|---|")
    for port in range(8):
        mode = "internal" if phy_delay[port] else "none"
        site, pips, locked = (routes.get(port, NO_ROUTE)[key] for key in ("site", "pips", "locked"))
        route = f"{pips} pips, {'locked' if locked else 'NOT LOCKED'}"
        if not locked:
            failures += 1
        if port not in insertion:
            failures += 1
            print(f"| {port} | {mode} | {site} | {route} | MISSING | {taps[port]} | - | - | - |")
            continue
        setup, hold, centre = port_slack(budget, phy_delay[port], taps[port], insertion[port])
        note = ""
        if port not in global_ports:
            note = " (no global, clock unrouted)"
            failures += 1
        elif setup < 0 or hold < 0:
            failures += 1
        print(f"| {port} | {mode} | {site} | {route} | {insertion[port]:.3f}{note} | "
              f"{taps[port]} | {setup:.2f} | {hold:.2f} | {centre} |")
    print(f"\n{failures} failures on {folder.name}\n")
    return failures, insertion, routes


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.split("\n\n")[1])
    top_path, budget_path = sys.argv[1], sys.argv[2]
    budget = figures(budget_path)
    taps, phy_delay = committed_taps(top_path)

    folders = [pathlib.Path(folder) for folder in sys.argv[3:]]
    results = {folder.name: seed_table(folder, budget, taps, phy_delay) for folder in folders}
    routed = {name: result for name, result in results.items() if result is not None}

    # The taps assume one delay per port, so neither it nor the DCC may move
    # with the seed, and a missing delay counts as a move
    moving = []
    print("| port | " + " | ".join(routed) + " | same on every seed |")
    print("|---|" + "---|" * (len(routed) + 1))
    for port in range(8):
        delays = [insertion.get(port) for _, insertion, _ in routed.values()]
        sites = [routes.get(port, NO_ROUTE)["site"] for _, _, routes in routed.values()]
        same = None not in delays and len(set(delays)) <= 1 and len(set(sites)) <= 1
        if not same:
            moving.append(port)
        print(f"| {port} | " + " | ".join("missing" if delay is None else f"{delay:.3f} {site}"
                                          for delay, site in zip(delays, sites))
              + f" | {'yes' if same else 'NO'} |")
    print()

    failing = sum(count > 0 for count, _, _ in routed.values())
    print(f"RGMII budget: {len(routed)} of {len(results)} seeds routed, {failing} of them with a failing port "
          "or an unlocked route, "
          + (f"pin-to-DCC delay or DCC differs between seeds or is missing on ports {moving}" if moving
             else "pin-to-DCC delays and DCCs the same on every routed seed"))
    return 1 if not routed or failing or moving else 0


if __name__ == "__main__":
    sys.exit(main())
