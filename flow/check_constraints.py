#!/usr/bin/env python3
"""Checks the pin constraints against the pin and bank plan and the clock targets.

Every top-level port bit needs a LOCATE and an IO_TYPE; each group must sit in
its planned banks with its standard; LVDS outputs must be on the true side of
an A/B pair; top-bank RGMII clocks on PCLKT pins; clock frequencies as
specified. Pin data comes from the Trellis database's iodb.json."""
import json
import os
import pathlib
import re
import sys

TRELLIS = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
IODB = f"{TRELLIS}/ECP5/LFE5U-85F/iodb.json"

# port pattern, banks, standard
PLAN = [
    (r"rgmii_(rxc|rx_ctl|rxd)\[\d+\]", None, "LVCMOS25"),
    (r"fab_tx_(d\[\d+\]|frame|clk)", {2, 3}, "LVDS"),
    (r"fc_rx_(d\[\d+\]|clk)", {2}, "LVDS"),
    (r"ref_clk_25", {2, 3}, "LVCMOS25"),
    (r"(qspi_\w+(\[\d+\])?|rst_n|host_irq_n)", {7}, "LVCMOS33"),
]
PORT_BITS = {"rgmii_rxc": 8, "rgmii_rx_ctl": 8, "rgmii_rxd": 32, "fab_tx_d": 16,
             "fab_tx_frame": 0, "fab_tx_clk": 0, "fc_rx_d": 2, "fc_rx_clk": 0,
             "qspi_sck": 0, "qspi_cs_n": 0, "qspi_io": 4, "host_irq_n": 0,
             "ref_clk_25": 0, "rst_n": 0}
CLOCKS = {("PORT", "ref_clk_25"): 25, ("NET", "core_clk"): 90, ("NET", "host_clk"): 50,
          ("NET", "tx_clk"): 150, ("PORT", "fc_rx_clk"): 150}
CLOCKS.update({("PORT", f"rgmii_rxc[{n}]"): 125 for n in range(8)})


def rgmii_bank_ok(port, bank):
    index = int(re.search(r"\[(\d+)\]", port).group(1))
    number = index // 4 if port.startswith("rgmii_rxd") else index
    return bank in ({0, 1} if number < 4 else {4})


def main():
    lpf = open(sys.argv[1] if len(sys.argv) > 1 else "constraints/holt_seg.lpf").read()
    iodb = json.load(open(IODB))
    package = iodb["packages"]["CABGA756"]
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}

    sites = dict(re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', lpf))
    types = dict(re.findall(r'IOBUF\s+PORT\s+"([^"]+)"\s+IO_TYPE=(\w+)', lpf))
    frequencies = {(kind, name): float(value) for kind, name, value in
                   re.findall(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ', lpf)}
    errors = []

    expected = []
    for port, width in PORT_BITS.items():
        expected += [f"{port}[{i}]" for i in range(width)] if width else [port]
    for port in expected:
        if port not in sites:
            errors.append(f"{port}: no LOCATE")
        if port not in types:
            errors.append(f"{port}: no IO_TYPE")
    for port in set(sites) - set(expected):
        errors.append(f"{port}: not a top-level port")
    used = {}
    for port, site in sites.items():
        if site in used:
            errors.append(f"{port}: site {site} also used by {used[site]}")
        used[site] = port

    for port in expected:
        site = sites.get(port)
        if site is None:
            continue
        if site not in package:
            errors.append(f"{port}: site {site} not in the package")
            continue
        location = package[site]
        info = meta[(location["row"], location["col"], location["pio"])]
        bank = info["bank"]
        function = info.get("function", "")
        rule = next((r for r in PLAN if re.fullmatch(r[0], port)), None)
        if rule is None:
            errors.append(f"{port}: no plan entry")
            continue
        pattern, banks, standard = rule
        if banks is None and not rgmii_bank_ok(port, bank):
            errors.append(f"{port}: bank {bank} is off the plan")
        if banks is not None and bank not in banks:
            errors.append(f"{port}: bank {bank}, planned {sorted(banks)}")
        if types.get(port) != standard:
            errors.append(f"{port}: IO_TYPE {types.get(port)}, planned {standard}")
        if standard == "LVDS" and location["pio"] not in ("A", "C"):
            errors.append(f"{port}: LVDS needs the true pin of a pair")
        if port.startswith("fab_tx") and location["pio"] != "A":
            errors.append(f"{port}: LVDS outputs need the A pin of an A/B pair")
        if re.fullmatch(r"rgmii_rxc\[[0-3]\]", port) and not function.startswith("PCLKT"):
            errors.append(f"{port}: top-bank receive clock not on a PCLKT pin")
        if port == "fc_rx_clk" and not function.startswith("PCLKT"):
            errors.append(f"{port}: flow-control clock not on a PCLKT pin")
        if port == "ref_clk_25" and "GPLL" not in function:
            errors.append(f"{port}: reference not on a PLL input pin")

    # The published pin table is the board's contract
    table = pathlib.Path(__file__).resolve().parent.parent / "doc" / "pin_table.inc"
    published = dict(re.findall(r"^   ([a-z_0-9]+(?:\[\d+\])?)\s+(?:in|out|inout)\s+([A-Z]+\d+)\s", table.read_text(), re.M))
    if not published:
        errors.append(f"{table}: no pin rows")
    for port in expected:
        if port in sites and published.get(port) != sites[port]:
            errors.append(f"{port}: site {sites[port]}, published pin {published.get(port)}")

    for key, target in CLOCKS.items():
        if frequencies.get(key) != target:
            errors.append(f"FREQUENCY {key[0]} {key[1]}: {frequencies.get(key)} MHz, specified {target}")

    for error in errors:
        print(error)
    print(f"{len(expected)} port bits, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
