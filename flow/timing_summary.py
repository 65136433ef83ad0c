#!/usr/bin/env python3
"""Per-clock timing of nextpnr runs, from each run's report.json and log."""
import argparse
import json
import pathlib
import re
import sys


def clock_name(net):
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)


def read_run(folder, whole_device=True):
    folder = pathlib.Path(folder)
    status_file = folder / "status"
    report_file = folder / "report.json"
    log_file = folder / "nextpnr.log"
    for needed in (status_file, log_file):
        if not needed.exists():
            raise SystemExit(f"missing {needed}")
    fields = status_file.read_text().split(maxsplit=1)
    if not fields or not fields[0].lstrip("-").isdigit():
        raise SystemExit(f"{status_file}: no exit status")
    status = int(fields[0])
    reasons = [fields[1].strip()] if len(fields) > 1 else []
    if status != 0 and not reasons:
        reasons.append(f"nextpnr exited with status {status}")
    log = log_file.read_text(errors="replace")
    hold_failures = len(re.findall(r"Hold/min time violation for", log))
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]

    # nextpnr gives fabric loads (block RAM clock pins among them) only globals
    # 0 to 7. A promoted clock that finds none of them left is skipped by the
    # global router and by router1 alike, so it ends up driving nothing.
    if whole_device and "Routing globals..." in log:
        promoted = re.findall(r"promoting clock net (\S+) to global network", log)
        routed = set(re.findall(r"routing clock net \$glbnet\$(\S+) using global", log))
        for net in promoted:
            if net not in routed:
                reasons.append(f"clock {clock_name(net)} got no global and is left unrouted")

    clocks = {}
    if report_file.exists():
        report = json.loads(report_file.read_text())
        if "fmax" not in report:
            raise SystemExit(f"{report_file} has no fmax section")
        for net, entry in report["fmax"].items():
            clocks[clock_name(net)] = (entry["achieved"], entry["constraint"])
    return status, clocks, hold_failures, errors, reasons


def run_met(status, clocks, hold_failures, errors, reasons):
    return bool(status == 0 and not reasons and clocks and hold_failures == 0
            and all(achieved >= constraint for achieved, constraint in clocks.values()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--committed", help="seed that must meet timing")
    parser.add_argument("--ooc", action="store_true", help="one out-of-context run")
    parser.add_argument("--met-list", help="file to take the folders of the seeds that met timing")
    args = parser.parse_args()

    results = {}
    for folder in args.runs:
        results[folder] = read_run(folder, whole_device=not args.ooc)

    names = sorted({name for _, clocks, _, _, _ in results.values() for name in clocks})
    print("| clock | target MHz | " + " | ".join(pathlib.Path(f).name for f in results) + " |")
    print("|---|---|" + "---|" * len(results))
    for name in names:
        target = next(clocks[name][1] for _, clocks, _, _, _ in results.values() if name in clocks)
        cells = []
        for _, clocks, _, _, _ in results.values():
            achieved = clocks.get(name, (None, None))[0]
            cells.append("-" if achieved is None else
                         f"{achieved:.1f}" + ("" if achieved >= target else " FAIL"))
        print(f"| {name} | {target:.1f} | " + " | ".join(cells) + " |")
    print("| hold violations | | " + " | ".join(str(r[2]) for r in results.values()) + " |")
    print("| nextpnr exit | | " + " | ".join(str(r[0]) for r in results.values()) + " |")

    met = {folder: run_met(*results[folder]) for folder in results}
    print("| met | | " + " | ".join("yes" if met[f] else "no" for f in results) + " |")
    met_folders = [folder for folder in results if met[folder]]
    if args.met_list:
        with open(args.met_list, "w") as listing:
            listing.writelines(folder + "\n" for folder in met_folders)
        checked = ", ".join(pathlib.Path(f).name for f in met_folders) or "none"
        print(f"crossings to be checked on the seeds that met: {checked}")

    for folder, (status, clocks, hold_failures, errors, reasons) in results.items():
        stated = {" ".join(reason.split()) for reason in reasons}
        for line in reasons + [e for e in errors[:5] if " ".join(e[6:].split()) not in stated]:
            print(f"{pathlib.Path(folder).name}: {line}")

    if args.ooc:
        return 0 if all(met.values()) else 1
    committed = [f for f in results if pathlib.Path(f).name == f"seed{args.committed}"]
    others = [f for f in results if f not in committed]
    ok = bool(committed) and met[committed[0]] and any(met[f] for f in others)
    print("timing sign-off:", "met" if ok else "NOT met",
          f"(committed seed {'met' if committed and met[committed[0]] else 'not met'}, "
          f"{sum(met[f] for f in others)} of {len(others)} other seeds met)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
