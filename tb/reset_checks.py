"""Checks of the reset tests on the logs of tb_reset_probe, the aligned models and the bridge bench."""

from collections import defaultdict
from pathlib import Path

import logs
import scoreboard

# Longest cycle of each clock at its tolerance, in ns
RX_PERIOD = 8.0 * (1 + 100e-6)
FC_PERIOD = 6.6667 * (1 + 100e-6)
TX_COUNTER_FC_BAD_WORDS = 0x201C
PROBE_KEYS = {"align_rx", "align_fc", "tx_first_cycle", "reset_mid_read", "phy_absent"}

# Bridge cases and the outcome of each, from the interface page
BRIDGE_DOMAINS = {0: "core", 1: "tx"}
POSITIONS = {-1: "one cycle before", 0: "in the first cycle", 1: "one cycle after"}
RESULT_OK = 0
RESULT_TIMEOUT = 1
STATUS_OK = "a0"
HOST_POSITIONS = {0: "in the first cycle", 1: "in the second cycle"}


def probe_problems(probes):
    """Keys and values of a scenario's probes entry that the bench does not implement."""
    if not isinstance(probes, dict):
        return ["probes must be an object"]
    problems = [f"unknown key probes.{key!r}" for key in sorted(set(probes) - PROBE_KEYS)]
    for key in ("align_rx", "reset_mid_read", "phy_absent"):
        if key in probes and probes[key] not in range(8):
            problems.append(f"probes.{key} must be a port number, not {probes[key]!r}")
    for key in ("align_fc", "tx_first_cycle"):
        if key in probes and not isinstance(probes[key], bool):
            problems.append(f"probes.{key} must be true or false")
    return problems


def plusargs(probes):
    args = []
    for key in ("align_rx", "reset_mid_read", "phy_absent"):
        if key in probes:
            args.append(f"+{key}={probes[key]}")
    if probes.get("align_fc"):
        args.append("+align_fc")
    return args


def read_align(path):
    records = dict(aligned=[], missed=[], probe_words=[])
    for number, fields in logs.lines(path):
        try:
            if fields[0] == "A" and len(fields) == 4:
                records["aligned"].append((int(fields[1]), float(fields[2]) / 1000,
                                           float(fields[3]) / 1000))
            elif fields[0] == "A" and len(fields) == 3:
                records["aligned"].append((None, float(fields[1]) / 1000, float(fields[2]) / 1000))
            elif fields[0] == "M":
                records["missed"].append((int(fields[1]), float(fields[2]) / 1000))
            elif fields[0] == "C":
                records["probe_words"].append(float(fields[1]) / 1000)
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError) as error:
            raise logs.LogError(f"{Path(path).name}:{number}: cannot read ({error})") from None
    return records


def falls(changes):
    return [time for time, level in changes if not level]


def level_at(changes, time):
    """Level of a logged net just before time, None when nothing was logged before it."""
    level = None
    for when, value in changes:
        if when >= time:
            break
        level = value
    return level


def host_reads(path):
    reads = {}
    for _, fields in logs.lines(path):
        if fields[0] == "R":
            reads[int(fields[2], 16)] = (int(fields[3], 16), fields[4])
    return reads


class ProbeRun(scoreboard.Run):
    """The scoreboard run, keeping the sent frames for the probe checks."""

    def sent_frames(self):
        self.sent = super().sent_frames()
        return self.sent


class Checks:
    def __init__(self, directory, scenario):
        self.directory = Path(directory)
        self.probes = scenario.get("probes", {})
        self.failures = []
        self.figures = []

    def fail(self, text):
        self.failures.append(text)

    def check_alignment(self, what, records, releases, period):
        for _, release, edge in records["aligned"]:
            if not any(abs(release - fall) < 0.001 for fall in releases):
                self.fail(f"{what}: aligned start at {edge:.3f} ns follows no logged release "
                          f"({release:.3f} ns)")
            elif not 0 < edge - release <= period:
                self.fail(f"{what}: first edge {edge - release:.3f} ns after the release at "
                          f"{release:.3f} ns, not the next edge")

    def check_rx(self, probe, sent):
        port = self.probes["align_rx"]
        name = f"rx{port}"
        path = self.directory / f"port{port}.align"
        records = read_align(path)
        releases = falls(probe["resets"][name])
        self.check_alignment(f"port {port}", records, releases, RX_PERIOD)

        # Levels at time zero are start values, not writes of the bit
        soft = probe["soft"][name]
        if not any(level for time, level in soft if time > 0):
            self.fail(f"port {port}: its SOFT_RESET bit was never set")
        by_id = {frame["id"]: frame for frame in sent if frame["port"] == port}
        after_release = 0
        for frame_id, release, edge in records["aligned"]:
            if level_at(soft, release) is not False or not any(level for time, level in soft
                                                               if 0 < time < release):
                continue
            after_release += 1
            frame = by_id.get(frame_id)
            if frame is None:
                self.fail(f"port {port}: aligned frame {frame_id} is not in the PHY log")
            elif frame["status"] == "good" and frame["delivered"] is None:
                self.fail(f"port {port}: frame {frame_id}, whose first nibble met the first "
                          f"rx_clk edge after the release at {release:.1f} ns, was not delivered")
        if not after_release:
            self.fail(f"port {port}: no frame started on the first rx_clk edge after the port "
                      f"left reset with its SOFT_RESET bit clear")

        # The bit holds the port in reset, so no release may come while it is set
        held = [time for time in releases if level_at(soft, time)]
        if held:
            self.fail(f"port {port}: its receive side left reset {len(held)} times while its "
                      f"SOFT_RESET bit was set, first at {held[0]:.1f} ns")
        self.figures.append(f"rx{port}: {len(records['aligned'])} aligned frames, "
                            f"{after_release} after the bit cleared, {len(records['missed'])} "
                            f"missed, {len(held)} releases while held")

    def check_fc(self, probe):
        records = read_align(self.directory / "fc.align")
        releases = falls(probe["resets"]["fc"])
        self.check_alignment("fc", records, releases, FC_PERIOD)
        if not records["aligned"]:
            self.fail("fc: no word started on the first fc_clk edge after a release")

        # Counters restart at every tx release, so only probe words after the last count
        tx_releases = falls(probe["resets"]["tx"])
        start = max(tx_releases, default=0.0)
        expected = sum(1 for time in records["probe_words"] if time > start)
        reads = host_reads(self.directory / "host.log")
        if TX_COUNTER_FC_BAD_WORDS not in reads:
            self.fail("fc: FC_BAD_WORDS was not read, add it to final_reads")
        else:
            value, status = reads[TX_COUNTER_FC_BAD_WORDS]
            if status != "a0" or value != expected:
                self.fail(f"fc: FC_BAD_WORDS is {value} (status {status}), expected {expected}, "
                          f"one for each fifth word after an aligned release. A first word that "
                          f"the receiver missed leaves its fifth word outside word lock.")
        self.figures.append(f"fc: {len(records['aligned'])} aligned words, "
                            f"{expected} probe words counted")

    def check_tx(self, probe, run):
        go = run.bench["go"] or 0.0
        found = 0
        for release, edge, queued in probe["queued"]:
            if release < go:
                continue
            found += 1
            if queued <= 0:
                self.fail(f"tx: no cell waited in the buffer at the first tx_clk edge after the "
                          f"release at {release:.1f} ns")
            sent = sum(1 for slot in run.fabric["cells"] if slot.start_ns > edge)
            if sent < queued:
                self.fail(f"tx: {queued} cells waited at {edge:.1f} ns but only {sent} reached the "
                          f"fabric after it")
            self.figures.append(f"tx: {queued} cells waiting at the first tx_clk edge, "
                                f"{sent} sent after it")
        if not found:
            self.fail("tx: the tx domain was never released after go")

    def check_mid_read(self, probe):
        port = self.probes["reset_mid_read"]
        if probe["gave_up"] is not None:
            self.fail(f"port {port}: no frame of 800 bytes or more was read within 200 us of the "
                      f"held SOFT_RESET write, which went through at {probe['gave_up']:.1f} ns")
        elif not probe["gates"]:
            self.fail(f"port {port}: the SOFT_RESET write was never let through")
        if len(probe["landed"]) != 1:
            self.fail(f"port {port}: the reset request reached the port "
                      f"{len(probe['landed'])} times, expected once")
            return
        time, words, total, length = probe["landed"][0]
        if not 0 < words < total:
            self.fail(f"port {port}: the reset request landed at {time:.1f} ns with {words} of "
                      f"{total} words of a {length}-byte frame read, not inside the read")
            return
        end = next((when for when, _ in probe["read_ends"] if when >= time), None)
        rise = next((when for when, level in probe["resets"][f"rx{port}"]
                     if level and when > time), None)
        if end is None or rise is None:
            self.fail(f"port {port}: the frame read ended at {end} and the port reset at {rise}")
        elif rise < end:
            self.fail(f"port {port}: the receive side went into reset at {rise:.1f} ns, before "
                      f"the frame being read at the request ended at {end:.1f} ns")
        else:
            self.figures.append(f"rx{port} request landed at word {words} of {total}, read "
                                f"ended {end - time:.0f} ns later, port reset "
                                f"{rise - end:.0f} ns after that")

    def run(self, run):
        probe = logs.read_probe(self.directory / "probe.log")
        if "align_rx" in self.probes:
            self.check_rx(probe, run.sent)
        if self.probes.get("align_fc"):
            self.check_fc(probe)
        if self.probes.get("tx_first_cycle"):
            self.check_tx(probe, run)
        if "reset_mid_read" in self.probes:
            self.check_mid_read(probe)


def check_top(directory, scenario):
    """The scoreboard and the probe checks of one top-level run."""
    run = None
    try:
        run = ProbeRun(directory)
        result = run.check()
    except (logs.LogError, OSError, ValueError, KeyError) as error:
        result = scoreboard.Result()
        result.fail(f"{type(error).__name__}: {error}")
    checks = Checks(directory, scenario)
    if run is not None and hasattr(run, "sent"):
        try:
            checks.run(run)
        except (logs.LogError, OSError, ValueError, KeyError) as error:
            checks.fail(f"{type(error).__name__}: {error}")
    else:
        checks.fail("the probe checks did not run, because the scoreboard could not read the logs")
    summary = result.summary()
    if checks.figures:
        summary += "; " + "; ".join(checks.figures)
    return result.failures + checks.failures, summary


def check_bridge(directory):
    """Outcome of every bridge case against the interface page."""
    failures = []
    accesses = defaultdict(list)
    cases = {}
    host = {}
    ended = False
    for number, fields in logs.lines(Path(directory) / "bridge.log"):
        try:
            if fields[0] == "A":
                accesses[(int(fields[1]), int(fields[4], 16))].append(float(fields[2]) / 1000)
            elif fields[0] == "C":
                cases[(int(fields[1]), int(fields[2]))] = (
                    float(fields[3]) / 1000, float(fields[4]) / 1000, float(fields[5]) / 1000,
                    int(fields[6]), int(fields[7], 16))
            elif fields[0] == "H":
                host[int(fields[1])] = (float(fields[2]) / 1000, float(fields[3]) / 1000,
                                        float(fields[4]) / 1000, fields[5], int(fields[6], 16),
                                        int(fields[7], 16))
            elif fields[0] == "N":
                ended = True
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError) as error:
            raise logs.LogError(f"bridge.log:{number}: cannot read ({error})") from None
    if not ended:
        failures.append("bridge.log has no end line, so the bench did not finish")

    figures = []
    for domain, name in BRIDGE_DOMAINS.items():
        for position, label in POSITIONS.items():
            case = cases.get((domain, position))
            if case is None:
                failures.append(f"{name}: no result for the request {label}")
                continue
            release, request, period, result, data = case
            address = 16 * domain + position + 1

            # The request must sit where the case says, counted in far cycles
            cycle = (request - release) / period
            if not position <= cycle < position + 1:
                failures.append(f"{name}: request {label} rose {cycle:+.2f} far cycles from the "
                                f"release, so the case was not set up")
            taken = accesses.get((domain, address), [])
            if position < 0:
                if taken:
                    failures.append(f"{name}: a request pending across the far reset was carried "
                                    f"out late, {taken[0] - release:.1f} ns after the release")
                if result != RESULT_TIMEOUT:
                    failures.append(f"{name}: the request {label} ended with result {result}, "
                                    f"expected TIMEOUT")
            else:
                if len(taken) != 1:
                    failures.append(f"{name}: the request {label} was carried out {len(taken)} "
                                    f"times, expected once")
                if result != RESULT_OK or data != (0xC0DE0 << 12 | address):
                    failures.append(f"{name}: the request {label} ended with result {result} and "
                                    f"data {data:08x}, expected OK and {0xC0DE0 << 12 | address:08x}")
            figures.append(f"{name} {position:+d}: result {result}, {len(taken)} access")

    # The slave takes a frame that starts after the release, with reset values
    for position, label in HOST_POSITIONS.items():
        case = host.get(position)
        if case is None:
            failures.append(f"host: no result for the frame {label}")
            continue
        release, start, period, status, data, address = case
        cycle = (start - release) / period
        if not position <= cycle < position + 1:
            failures.append(f"host: frame {label} started {cycle:+.2f} cycles from the release, "
                            f"so the case was not set up")
        if status != STATUS_OK or data != 0:
            failures.append(f"host: READ {address:04x} {label} gave status {status} and data "
                            f"{data:08x}, expected a0 and the reset value 0")
        figures.append(f"host {position:+d}: status {status}, data {data:08x}")
    return failures, "; ".join(figures)
