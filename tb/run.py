#!/usr/bin/env python3
"""Build the testbench and run scenarios from tests/cases."""

import argparse
import json
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path[:0] = [str(ROOT / "tb"), str(ROOT / "model")]

CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "tb"

# Second release pass: numbering for every destination and the largest hold,
# every open cell light
FEATURES = dict(fill_threshold=64, hold=511, seq_enable="0xFFFFFFFF")

VERILATOR_FLAGS = ["--binary", "--timing", "-j", "0", "-Wno-fatal", "-Wno-BLKSEQ",
                   "-Wno-ZERODLY", "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ps/1fs",
                   "-CFLAGS", "-O2"]
PIECES = ["tb/tb_pieces.sv", "tb/tb_rgmii_phy.sv", "tb/tb_rgmii_decoder.sv",
          "tb/tb_fabric_rx.sv", "tb/tb_lane_check.sv", "tb/tb_fc_tx.sv"]


class BenchError(Exception):
    pass


BUILD_PACKAGE = "build/gen/hs_build_pkg.sv"


def build_package():
    """Writes the identification package from the committed files, as the flow does."""
    result = subprocess.run([sys.executable, "flow/build_id.py", "--out", BUILD_PACKAGE], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise BenchError(f"flow/build_id.py failed: {(result.stderr or result.stdout).strip()}")
    return BUILD_PACKAGE


def sources():
    """The one list of files the full bench is built from."""
    package = ROOT / "rtl" / "pkg" / "hs_pkg.sv"
    packages = sorted(path for path in (ROOT / "rtl").rglob("*_pkg.sv") if path != package)
    rtl = sorted(path for path in (ROOT / "rtl").rglob("*.sv")
                 if path != package and path not in packages)
    files = [package] + packages + rtl + sorted((ROOT / "sim" / "primitives").glob("*.v")) + \
        sorted((ROOT / "tb").glob("*.sv"))
    return [build_package()] + [str(path.relative_to(ROOT)) for path in files]


def need_tool(name):
    if shutil.which(name) is None:
        raise BenchError(f"{name} is not installed")


def run_tool(command, log, timeout=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def build_verilator(top, files, directory, flags=()):
    need_tool("verilator")
    for name in files:
        if not (ROOT / name).is_file():
            raise BenchError(f"{name} is missing")
    directory.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *VERILATOR_FLAGS, *flags, "--top-module", top, "-Mdir",
               str(directory), "-o", top, *files]
    if run_tool(command, directory / "build.log") != 0:
        raise BenchError(f"Verilator build of {top} failed, see {directory / 'build.log'}")
    return directory / top


def build_icarus(top, files, directory):
    need_tool("iverilog")
    directory.mkdir(parents=True, exist_ok=True)
    output = directory / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-s", top, "-o", str(output), *files]
    if run_tool(command, directory / "build.log") != 0:
        raise BenchError(f"Icarus build of {top} failed, see {directory / 'build.log'}")
    return output


def seed_args(seed):
    """Verilator's random initial values, drawn from the scenario's seed so a run repeats."""
    if not isinstance(seed, int) or seed < 1:
        raise BenchError(f"seed {seed!r} must be a positive integer, because Verilator picks a "
                         f"seed of its own for 0")
    return ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]


def simulate(binary, directory, icarus=False, timeout=1800, extra=(), seed=None):
    if icarus:
        command = ["vvp", "-n", str(binary)]
    else:
        command = [str(binary)] + (seed_args(seed) if seed is not None else [])
    command += [f"+dir={directory}", *extra]
    code = run_tool(command, directory / "sim.log", timeout)
    if code is None:
        raise BenchError(f"simulation timed out after {timeout} s")
    if code != 0:
        first = next(iter(design_errors(directory)), "")
        raise BenchError(f"simulation exited with {code}, see {directory / 'sim.log'} {first}")


def cases():
    return {path.stem: path for path in sorted(CASES.glob("*.json"))}


# One test each

def run_pieces(name, directory, args):
    import pieces
    sent = pieces.generate(directory)
    binary = build_verilator("tb_pieces", PIECES, BUILD / "obj_pieces")
    simulate(binary, directory)
    failures = pieces.check(directory, sent)
    return failures, "models: PHY, decoder, fabric receiver, flow control"


QSPI_CHECK = ["rtl/top/hs_sync.sv", "rtl/host/hs_host_qspi.sv", "tb/tb_qspi_host.sv",
              "tb/tb_qspi_check.sv"]


def run_qspi(name, directory, args):
    import pieces
    binary = build_verilator("tb_qspi_check", QSPI_CHECK, BUILD / "obj_qspi")
    simulate(binary, directory)
    return pieces.check_qspi(directory), "QSPI host model against hs_host_qspi"


def run_scoreboard_check(name, directory, args):
    import selfcheck
    return selfcheck.run(directory)


def run_bridge(name, directory, args):
    import reset_checks

    # The whole RTL, of which the bench takes the host modules it names
    files = [name for name in sources() if name.startswith(("rtl/", BUILD_PACKAGE))] + \
        ["tb/tb_qspi_host.sv", "tb/tb_first_cycle_bridge.sv"]
    binary = build_verilator("tb_first_cycle_bridge", files, BUILD / "obj_bridge")
    simulate(binary, directory)
    return reset_checks.check_bridge(directory)


LANE_PIECES = ["tb/tb_lane_pieces.sv", "tb/tb_fc_tx.sv", "tb/tb_lane_check.sv"]


def run_lane_pieces(name, directory, args):
    import lanes
    sent = lanes.pieces_generate(directory)
    binary = build_verilator("tb_lane_pieces", LANE_PIECES, BUILD / "obj_lanes")
    simulate(binary, directory)
    return lanes.pieces_check(directory, sent)


def build_top(args):
    if args.icarus:
        return build_icarus("tb_top", sources(), BUILD / "icarus")
    if args.coverage:
        return build_verilator("tb_top", sources(), BUILD / "obj_cov", ["--coverage-line"])
    return build_verilator("tb_top", sources(), BUILD / "obj")


def run_top(name, directory, args):
    import reset_checks
    import scoreboard
    import stimgen
    scenario = stimgen.load(CASES / f"{name}.json")
    if args.features:
        scenario["settings"] = {**scenario.get("settings", {}), **FEATURES}
    probes = scenario.get("probes", {})
    problems = reset_checks.probe_problems(probes)
    if problems:
        raise BenchError(f"{name}: " + "; ".join(problems))
    stimgen.generate(scenario, directory)
    extra = [f"+verilator+coverage+file+{directory / 'coverage.dat'}"] if args.coverage else []
    extra += reset_checks.plusargs(probes)
    seed = scenario.get("seed", 1)
    simulate(args.binary, directory, icarus=args.icarus, timeout=args.timeout, extra=extra,
             seed=seed)
    if "probes" in scenario:
        failures, summary = reset_checks.check_top(directory, scenario)
    else:
        result = scoreboard.check(directory)
        failures, summary = result.failures, result.summary()
    failures = design_errors(directory) + failures

    # A second run from the same files must write the same logs
    if scenario.get("repeat") and not args.icarus:
        again = directory / "repeat"
        again.mkdir()
        for path in directory.iterdir():
            if path.suffix in (".stim", ".txt") or path.name == "scenario.json":
                shutil.copy(path, again / path.name)
        simulate(args.binary, again, timeout=args.timeout, extra=extra, seed=seed)
        differ = compare_logs(directory, again)
        failures += [f"repeat run: {text}" for text in differ]
        summary += f"; repeat run: {'logs differ' if differ else 'every log byte for byte equal'}"
    return failures, summary


def compare_logs(first, second):
    """Logs of two runs that differ. sim.log is left out, as it holds wall-clock figures."""
    names = sorted(path.name for path in first.iterdir()
                   if path.suffix in (".log", ".align") and path.name != "sim.log")
    if not names:
        return ["no logs to compare"]
    differ = []
    for name in names:
        other = second / name
        if not other.is_file():
            differ.append(f"{name} is missing from the second run")
        elif (first / name).read_bytes() != other.read_bytes():
            differ.append(f"{name} differs")
    return differ


def design_errors(directory):
    """Assertion and $error messages of the design in the simulation log."""
    lines = (directory / "sim.log").read_text(errors="replace").splitlines()
    return [f"simulation: {line.strip()}" for line in lines
            if "%Error" in line or "ERROR" in line or "Assertion" in line][:20]


def main():
    global BUILD
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="scenario names from tests/cases")
    parser.add_argument("--list", action="store_true", help="list the scenarios")
    parser.add_argument("--ci", action="store_true", help="run every scenario marked for CI")
    parser.add_argument("--release", action="store_true", help="run every full-rate scenario")
    parser.add_argument("--icarus", action="store_true", help="run under Icarus instead")
    parser.add_argument("--coverage", action="store_true", help="build with line coverage")
    parser.add_argument("--features", action="store_true",
                        help="set FILL_THRESHOLD 64, every HOLD 511 and SEQ_ENABLE all ones in "
                             "every top-level scenario")
    parser.add_argument("--jobs", type=int, default=1, help="scenarios run in parallel")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per simulation")
    parser.add_argument("--build", help="folder for the builds and the runs (build/tb, or "
                                            "build/tb-features with --features)")
    args = parser.parse_args()

    BUILD = Path(args.build or ROOT / "build" / ("tb-features" if args.features else "tb")).resolve()

    available = cases()
    if args.list:
        for name, path in available.items():
            scenario = json.loads(path.read_text())
            tag = "ci" if scenario.get("ci") else "release"
            print(f"{name:24} {tag:8} {scenario.get('description', '')}")
        return 0

    names = list(args.tests)
    for name, path in available.items():
        ci = bool(json.loads(path.read_text()).get("ci"))
        if name not in names and ((args.ci and ci) or (args.release and not ci)):
            names.append(name)
    if not names:
        parser.error("name at least one scenario, or use --ci, --release or --list")

    # One build serves every top-level scenario
    args.binary = None
    kinds = {}
    for name in names:
        kinds[name] = json.loads(available[name].read_text()).get("bench", "top") \
            if name in available else None
    if "top" in kinds.values():
        try:
            args.binary = build_top(args)
        except BenchError as error:
            print(f"FAIL build                {error}")
            return 1

    def one(name):
        started = time.time()
        directory = BUILD / name
        try:
            if kinds[name] is None:
                raise BenchError(f"no scenario {name} in tests/cases")

            # Unknown keys fail here, before anything runs
            import stimgen
            stimgen.load(available[name])
            if kinds[name] == "top" and args.binary is None:
                raise BenchError("the bench was not built")
            runner = dict(pieces=run_pieces, qspi=run_qspi, scoreboard=run_scoreboard_check,
                          bridge=run_bridge, lanes=run_lane_pieces, top=run_top)[kinds[name]]
            if directory.exists():
                shutil.rmtree(directory)
            directory.mkdir(parents=True)
            failures, summary = runner(name, directory, args)
        except Exception as error:
            failures, summary = [f"{type(error).__name__}: {error}"], "did not run"
        if failures:
            directory.mkdir(parents=True, exist_ok=True)
            (directory / "failures.txt").write_text("\n".join(failures) + "\n")
        return name, failures, summary, time.time() - started

    # A scenario listed as a known miss still runs and still fails; it is
    # reported as MISS with its reason and does not fail the set. One that
    # passes fails the set until it is taken off the list.
    def known_miss(name):
        if name not in available or not available[name].suffix == ".json":
            return None
        reason = json.loads(available[name].read_text()).get("known_miss")

        # A miss of one simulator or of one release pass only is keyed by it
        if isinstance(reason, dict):
            reason = (reason.get("icarus" if args.icarus else "verilator")
                      or reason.get("features" if args.features else "reset values"))
        return reason

    failed = 0
    missed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, failures, summary, seconds in pool.map(one, names):
            reason = known_miss(name)
            if reason and failures:
                verdict = "MISS"
                missed += 1
                failures = [f"known miss: {reason}"] + failures
            elif reason:
                verdict = "FAIL"
                failures = ["listed as a known miss but passed; take it off the list"]
            else:
                verdict = "FAIL" if failures else "PASS"
            failed += verdict == "FAIL"
            print(f"{verdict} {name:20} {summary} ({seconds:.0f} s)", flush=True)
            for failure in failures[:20]:
                print(f"     {failure}")
            if len(failures) > 20:
                print(f"     ... {len(failures) - 20} more, see {BUILD / name / 'failures.txt'}")
    if missed:
        print(f"{missed} known misses, listed in the README")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
