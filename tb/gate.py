#!/usr/bin/env python3
"""Run a scenario, smoke by default, on the synthesized netlist of holt_seg_top."""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import run

ROOT = run.ROOT
TOP = "holt_seg_top"
BUILD = ROOT / "build" / "gate"
GATE_MODELS = ["sim/gate/dp16kd.v", "sim/primitives/ecp5_models.v"]


def datdir():
    run.need_tool("yosys-config")
    return Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                               check=True).stdout.strip())


def write_netlist(json_path, directory):
    """Verilog of the synthesized top level, and its cell counts."""
    run.need_tool("yosys")
    if not json_path.is_file():
        raise run.BenchError(f"netlist {json_path} is missing, run make synth first")
    directory.mkdir(parents=True, exist_ok=True)
    verilog = directory / f"{TOP}.v"
    stat = directory / "stat.txt"
    script = (f"read_json {json_path}; hierarchy -top {TOP}; tee -q -o {stat} stat; "
              f"write_verilog -noattr {verilog}")
    if run.run_tool(["yosys", "-q", "-p", script], directory / "yosys.log") != 0:
        raise run.BenchError(f"Yosys could not write the netlist, see {directory / 'yosys.log'}")
    counts = {}
    for line in stat.read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+(\$?\w+)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    if not counts.get("LUT4") or not counts.get("TRELLIS_FF"):
        raise run.BenchError(f"{stat} has no LUT4 or TRELLIS_FF count")
    return verilog, counts


# A LUT4 as write_verilog prints it, with INIT ahead of the instance name
LUT_PATTERN = re.compile(r"(  LUT4 #\(\n    \.INIT\(16'h)([0-9a-f]{4})(\)\n  \) \\(\S+) )")


def plant(verilog, prefix):
    """Invert the INIT of the first LUT4, by name, whose name starts with prefix."""
    text = verilog.read_text()
    found = sorted((match.group(4), match.start()) for match in LUT_PATTERN.finditer(text)
                   if match.group(4).startswith(prefix))
    if not found:
        raise run.BenchError(f"no LUT4 in the netlist is named {prefix}...")
    name, start = found[0]
    match = LUT_PATTERN.match(text, start)
    old = int(match.group(2), 16)
    new = old ^ 0xFFFF
    text = text[:match.start(2)] + f"{new:04x}" + text[match.end(2):]
    verilog.write_text(text)
    return f"LUT4 {name} INIT 16'h{old:04x} changed to 16'h{new:04x}"


def cell_models(directory):
    """The ECP5 cell models of Yosys, less their empty DP16KD."""
    # cells_sim.v declares DP16KD as a blackbox with no behaviour, and
    # sim/gate/dp16kd.v models it, so the blackbox is dropped from a copy.
    source = datdir() / "ecp5" / "cells_sim.v"
    if not source.is_file():
        raise run.BenchError(f"{source} is missing")
    text = source.read_text()
    blackbox = re.search(r"\(\* blackbox \*\)\s*module DP16KD\b.*?endmodule\n", text, re.S)
    if blackbox is None:
        raise run.BenchError(f"{source} has no DP16KD blackbox; check whether it now models "
                             f"DP16KD and drop sim/gate/dp16kd.v")
    copy = directory / "cells_sim.v"
    copy.write_text(f"// {source} without its DP16KD blackbox, written by tb/gate.py\n" +
                     text[:blackbox.start()] + text[blackbox.end():])
    return copy


def build(verilog, directory):
    """Verilator build of tb_top around the netlist, skipped when its inputs are unchanged."""
    library = datdir()
    models = [cell_models(directory), library / "simcells.v"]
    # The identification package goes in for the bench, which can compare the
    # netlist's VERSION and BUILD_ID with the files of this checkout.
    bench = [ROOT / run.build_package()] + sorted((ROOT / "tb").glob("*.sv"))
    files = [str(path) for path in [verilog, *models, *(ROOT / name for name in GATE_MODELS),
                                    *bench]]
    # The flat netlist gives C++ functions of over a megabyte, and the compiler
    # had not finished one after 40 minutes at -O2, so they are split.
    flags = ["+define+GATE_LEVEL", "+define+NO_INCLUDES", f"+incdir+{library / 'ecp5'}",
             "--output-split-cfuncs", "2000", "-Wno-SPECIFYIGN", "-Wno-lint", "-Wno-style"]

    digest = hashlib.sha256(" ".join(run.VERILATOR_FLAGS + flags + files).encode())
    for name in files:
        path = Path(name)
        if not path.is_file():
            raise run.BenchError(f"{name} is missing")
        digest.update(path.read_bytes())
    obj = directory / "obj"
    stamp = obj / "inputs.sha256"
    binary = obj / "tb_top"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary, "reused"

    if obj.exists():
        shutil.rmtree(obj)
    started = time.time()
    binary = run.build_verilator("tb_top", files, obj, flags)
    stamp.write_text(digest.hexdigest())
    return binary, f"{time.time() - started:.0f} s"


def simulation_only_checks():
    """RTL files whose own checks synthesis leaves out."""
    return sorted(path.name for path in (ROOT / "rtl").rglob("*.sv")
                  if "`ifndef SYNTHESIS" in path.read_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist from make synth")
    parser.add_argument("--scenario", default="smoke", help="scenario from tests/cases")
    parser.add_argument("--plant", nargs="?", const="main.tx_link.fifo.crc_mem", metavar="PREFIX",
                        help="invert one LUT4, the first named PREFIX... "
                             "(default main.tx_link.fifo.crc_mem)")
    parser.add_argument("--timeout", type=int, default=14400, help="seconds for the simulation")
    parser.add_argument("--build", default=str(BUILD), help="folder for the build and the run")
    args = parser.parse_args()

    directory = Path(args.build).resolve() / ("plant" if args.plant else "clean")
    label = f"gate {args.scenario}" + (" planted" if args.plant else "")
    started = time.time()
    try:
        import scoreboard
        import stimgen

        scenario_file = run.CASES / f"{args.scenario}.json"
        if not scenario_file.is_file():
            raise run.BenchError(f"no scenario {args.scenario} in tests/cases")
        scenario = stimgen.load(scenario_file)
        if "probes" in scenario:
            raise run.BenchError(f"{args.scenario} needs the reset probe, which the gate-level "
                                 f"build leaves out")

        verilog, counts = write_netlist(Path(args.netlist).resolve(), directory / "netlist")
        print("netlist  " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())),
              flush=True)
        if args.plant:
            print(f"planted  {plant(verilog, args.plant)}", flush=True)

        binary, took = build(verilog, directory)
        print(f"build    Verilator, {took}", flush=True)

        rundir = directory / args.scenario
        if rundir.exists():
            shutil.rmtree(rundir)
        rundir.mkdir(parents=True)
        stimgen.generate(scenario, rundir)
        simulated = time.time()
        run.simulate(binary, rundir, timeout=args.timeout, seed=scenario.get("seed", 1))
        print(f"run      {time.time() - simulated:.0f} s", flush=True)

        result = scoreboard.check(rundir, gate_level=True)
        failures = run.design_errors(rundir) + result.failures
        summary = result.summary()
    except Exception as error:
        failures, summary = [f"{type(error).__name__}: {error}"], "did not run"

    verdict = "FAIL" if failures else "PASS"
    if failures and (directory / args.scenario).is_dir():
        (directory / args.scenario / "failures.txt").write_text("\n".join(failures) + "\n")
    print(f"{verdict} {label:20} {summary} ({time.time() - started:.0f} s)")
    for failure in failures[:20]:
        print(f"     {failure}")
    if len(failures) > 20:
        print(f"     ... {len(failures) - 20} more")
    print(f"     not run at gate level: the slot and reset probes, the hold and range checkers, "
          f"and the simulation-only checks of {', '.join(simulation_only_checks())}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
