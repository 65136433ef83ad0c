"""Checks of the reset tests on the logs of tb_reset_probe, the aligned models and the bridge bench."""

from collections import defaultdict
from pathlib import Path

from hsmodel import seq
from hsmodel.cell import decode_header

import logs
import regmap
import scoreboard

# Longest cycle of each clock at its tolerance, in ns
RX_PERIOD = 8.0 * (1 + 100e-6)
FC_PERIOD = 6.6667 * (1 + 100e-6)
TX_COUNTER_FC_BAD_WORDS = 0x201C
PROBE_KEYS = {"align_rx", "align_fc", "tx_first_cycle", "reset_mid_read", "phy_absent",
              "port_flush", "board_reset_slots", "fc_slip"}
PORT_FLUSH_KEYS = {"port", "waiting", "forwarded_at_most"}
FC_SLIP_KEYS = {"at_us", "cycles"}

# A loss of word lock at the locked phase, from the formats page: three bad
# words in a row, one lock loss and one change from RUN to TRAIN
SLIP_BAD_WORDS = 3
SLIP_LOCK_LOSSES = 1
SLIP_LINK_DOWNS = 1
SLIP_COUNTERS = dict(link_down_events=SLIP_LINK_DOWNS, fc_bad_words=SLIP_BAD_WORDS,
                     word_lock_losses=SLIP_LOCK_LOSSES)
SLOT_TYPES = {0: "idle", 1: "cell"}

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
    for key in ("align_fc", "tx_first_cycle", "board_reset_slots"):
        if key in probes and not isinstance(probes[key], bool):
            problems.append(f"probes.{key} must be true or false")
    flush = probes.get("port_flush")
    if flush is not None:
        if not isinstance(flush, dict) or set(flush) != PORT_FLUSH_KEYS:
            problems.append(f"probes.port_flush needs exactly {', '.join(sorted(PORT_FLUSH_KEYS))}")
        elif flush["port"] not in range(8) or not all(isinstance(flush[key], int) and flush[key] > 0
                                                       for key in ("waiting", "forwarded_at_most")):
            problems.append("probes.port_flush needs a port number and two positive counts")
    slip = probes.get("fc_slip")
    if slip is not None:
        if not isinstance(slip, dict) or set(slip) != FC_SLIP_KEYS:
            problems.append(f"probes.fc_slip needs exactly {', '.join(sorted(FC_SLIP_KEYS))}")
        elif slip["cycles"] not in range(1, 16) or not isinstance(slip["at_us"], (int, float)):
            problems.append("probes.fc_slip needs at_us and 1 to 15 filler cycles")
    return problems


def plusargs(probes):
    args = []
    for key in ("align_rx", "reset_mid_read", "phy_absent"):
        if key in probes:
            args.append(f"+{key}={probes[key]}")
    if probes.get("align_fc"):
        args.append("+align_fc")
    if "port_flush" in probes:
        args.append(f"+port_flush={probes['port_flush']['port']}")
    if "fc_slip" in probes:
        args += [f"+fc_slip={probes['fc_slip']['cycles']}",
                 f"+fc_slip_at={round(probes['fc_slip']['at_us'] * 1000)}"]
    return args


def read_ended(path, take):
    """Feeds every line but the end line to take, and fails a log without one."""
    ended = False
    for number, fields in logs.lines(path):
        try:
            if fields[0] == "N":
                ended = True
            else:
                take(fields)
        except (ValueError, IndexError) as error:
            raise logs.LogError(f"{Path(path).name}:{number}: cannot read ({error})") from None
    if not ended:
        raise logs.LogError(f"{Path(path).name} has no end line, so the run did not end cleanly")


def read_flush(path):
    """flush.log of tb_reset_probe, times in ns."""
    log = dict(soft=[], request=[], pops=[], taken=[], flushed=[], port_reset=[], open=[])
    names = dict(S="soft", Q="request", R="port_reset", O="open")

    def take(fields):
        kind = fields[0]
        if kind in names:
            log[names[kind]].append((float(fields[1]) / 1000, fields[2] == "1"))
        elif kind == "P":
            log["pops"].append(float(fields[1]) / 1000)
        elif kind == "H":
            log["taken"].append((float(fields[1]) / 1000, int(fields[2])))
        elif kind == "F":
            log["flushed"].append(float(fields[1]) / 1000)
        else:
            raise ValueError(kind)
    read_ended(path, take)
    return log


def read_restarts(path):
    """restart.log of tb_fabric_rx: one entry per return of the forwarded clock."""
    watches = []

    def take(fields):
        kind = fields[0]
        if kind == "R":
            watches.append(dict(still=float(fields[1]) / 1000, back=float(fields[2]) / 1000,
                                training=None, slots=[], locked=None, cut=None))
        elif not watches:
            raise ValueError(f"{kind} before the first restart")
        elif kind == "T":
            watches[-1]["training"] = float(fields[1]) / 1000
        elif kind == "C":
            watches[-1]["slots"].append((float(fields[1]) / 1000, int(fields[3]),
                                         fields[4] == "1", bytes.fromhex(fields[5])))
        elif kind == "L":
            watches[-1]["locked"] = float(fields[1]) / 1000
        elif kind == "X":
            watches[-1]["cut"] = float(fields[1]) / 1000
        else:
            raise ValueError(kind)
    read_ended(path, take)
    return watches


def read_slips(path):
    slips = []

    def take(fields):
        if fields[0] != "S":
            raise ValueError(fields[0])
        slips.append((float(fields[1]) / 1000, float(fields[2]) / 1000, int(fields[3])))
    read_ended(path, take)
    return slips


def number_text(data):
    """Number and restart flag of a cell header, for a report."""
    try:
        restart, number = seq.split(seq.low_bits(data))
    except ValueError:
        return "reserved header bits set"
    return f"number {number}" + (" with the restart flag" if restart else "")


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

    def recorded(self, run, address):
        """(time of the mark before it, mark name, value) of every good recorded read of address."""
        times = dict((number, time) for time, number in run.bench["marks"])
        found = []
        for where, text, status, mark in run.bench["reads"]:
            if where != address:
                continue
            if status != STATUS_OK:
                self.fail(f"the recorded read of {address:04x} ended with status {status}")
                continue
            found.append((times.get(mark, 0.0), run.mark_names.get(mark, ""), int(text, 16)))
        return found

    def check_port_flush(self, run):
        wanted = self.probes["port_flush"]
        port = wanted["port"]
        log = read_flush(self.directory / "flush.log")
        go = run.bench["go"] or 0.0
        sets = [time for time, level in log["soft"] if level and time > go]
        if not sets:
            self.fail(f"port {port}: its SOFT_RESET bit was never set after go")
            return
        held_from = sets[0]
        held_to = next((time for time, level in log["soft"] if not level and time > held_from),
                       float("inf"))

        # The case: every frame of the port that ended before the write still waits
        waiting = [frame for frame in run.sent if frame["port"] == port and
                   frame["status"] == "good" and go < frame["last_ns"] < held_from]
        taken_before = [time for time, _ in log["taken"] if go < time < held_from]
        if len(waiting) != wanted["waiting"] or taken_before:
            self.fail(f"port {port}: {len(waiting)} good frames ended before its SOFT_RESET bit "
                      f"rose and {len(taken_before)} of them were taken before it, the case needs "
                      f"{wanted['waiting']} frames all waiting, so it was not reached")
            return

        forwarded = [frame for frame in waiting if frame["delivered"] is not None]
        flushed = len(waiting) - len(forwarded)
        address = regmap.port_counter(port, "flushed")
        reads = self.recorded(run, address)
        before = [value for time, _, value in reads if time < held_from]
        after = [value for time, _, value in reads if time > held_to]
        if not before or not after:
            self.fail(f"port {port}: FLUSHED ({address:04x}) needs a recorded read before the "
                      f"SOFT_RESET write and one after the bit cleared")
            return
        rise = after[0] - before[-1]
        if len(forwarded) > wanted["forwarded_at_most"]:
            self.fail(f"port {port}: {len(forwarded)} of the {len(waiting)} waiting frames were "
                      f"forwarded, at most {wanted['forwarded_at_most']} may be (the frame being "
                      f"read and those already handed on to the classifier)")
        if rise != flushed:
            self.fail(f"port {port}: FLUSHED rose by {rise}, but {flushed} of the {len(waiting)} "
                      f"waiting frames were not forwarded")
        held_taken = [time for time, _ in log["taken"] if held_from <= time < held_to]
        if len(held_taken) > wanted["forwarded_at_most"]:
            self.fail(f"port {port}: the packer took {len(held_taken)} frames of the port while "
                      f"its SOFT_RESET bit was set, the last {held_taken[-1] - held_from:.0f} ns "
                      f"after the bit rose")
        entered = next((time for time, level in log["port_reset"]
                        if level and held_from < time < held_to), None)
        reopened = next((time for time, level in log["open"] if level and time > held_to), None)
        if entered is None:
            self.fail(f"port {port}: its receive side never went into reset while the bit was set")
        if reopened is None:
            self.fail(f"port {port}: open[{port}] did not rise after the bit cleared")

        ends = sorted(frame["delivered"] - held_from for frame in forwarded)
        last_end = max(frame["last_ns"] for frame in waiting)
        text = f"rx{port}: bit set {(held_from - last_end) / 1000:.2f} us after the last waiting " \
               f"frame ended and held {(held_to - held_from) / 1000:.2f} us, {len(waiting)} " \
               f"frames waiting, {len(forwarded)} forwarded"
        if ends:
            text += f" (ending {ends[0] / 1000:+.2f} to {ends[-1] / 1000:+.2f} us from the bit)"
        text += f", FLUSHED +{rise}, {len(log['flushed'])} ev_flushed pulses, " \
                f"{len(held_taken)} taken by the packer while held"
        if entered is not None:
            text += f", port reset {(entered - held_from) / 1000:+.2f} us"
        self.figures.append(text)

    def check_board_resets(self, run):
        watches = read_restarts(self.directory / "restart.log")
        go = run.bench["go"] or 0.0
        lows = [time for time, level in run.bench["pin"] if not level and time > go]
        if not lows:
            self.fail("board_reset_slots: the scenario has no board reset after go")
            return
        cells = run.fabric["cells"]
        for number, low in enumerate(lows, 1):
            where = f"board reset {number} at {low:.0f} ns"
            high = next((time for time, level in run.bench["pin"] if level and time > low), None)
            following = lows[number] if number < len(lows) else float("inf")

            # The PLL model may give the lanes a few edges before it locks, so
            # every return up to the next reset is judged
            spell = [entry for entry in watches if low < entry["back"] < following]
            if not spell or high is None:
                self.fail(f"{where}: the lanes never started again")
                continue
            if spell[0]["still"] > low + 1000.0:
                self.fail(f"{where}: the lanes ran on for {spell[0]['still'] - low:.0f} ns after "
                          f"rst_n fell")
            slots = 0
            for watch in spell:
                for start, kind, good, data in watch["slots"]:
                    slots += 1
                    ahead = watch["training"] is None or start < watch["training"]
                    text = f"{where}: a whole {SLOT_TYPES.get(kind, f'type {kind}')} slot with a " \
                           f"{'good' if good else 'inverted'} CRC started " \
                           f"{start - watch['back']:.1f} ns after the lanes resumed, before " \
                           f"{'the first training slot' if ahead else 'the far end locked'}"
                    if kind == 1:
                        dest = decode_header(data)["dest"]
                        last = next((slot for slot in reversed(cells) if slot.start_ns < low and
                                     decode_header(slot.data)["dest"] == dest), None)
                        text += f", a cell to destination {dest} with {number_text(data)}, where " \
                                f"the last whole cell to it before the reset had " \
                                f"{'none' if last is None else number_text(last.data)}"
                    self.fail(text)
            watch = spell[-1]
            if watch["training"] is None or watch["locked"] is None:
                self.fail(f"{where}: no training slot and lock after the lanes last resumed")
                continue

            # After the far end locks, the first running slot must come after the lock
            unlocked = [slot for slot in run.fabric["dropped"] if slot.reason == "unlocked" and
                        watch["back"] <= slot.start_ns < watch["locked"]]
            if unlocked:
                self.fail(f"{where}: {len(unlocked)} cells reached the far end before it locked "
                          f"again")
            running = next((time for time, train in run.fabric["modes"]
                            if not train and time > watch["back"]), None)
            if running is not None and running < watch["locked"]:
                self.fail(f"{where}: running slots {running - watch['back']:.0f} ns after the lanes "
                          f"resumed, before the far end locked")
            self.figures.append(f"pin {number}: held {(high - low) / 1000:.2f} us, lanes back "
                                f"{(watch['back'] - high) / 1000:.2f} us after rst_n rose, "
                                f"{slots} cell or idle slots ahead of training")

    def check_fc_slip(self, run):
        wanted = self.probes["fc_slip"]
        slips = read_slips(self.directory / "fc_slip.log")
        if len(slips) != 1 or slips[0][2] != wanted["cycles"]:
            self.fail(f"fc slip: the far end slipped {[slip[2] for slip in slips]} cycles, the "
                      f"scenario asked for one slip of {wanted['cycles']}")
            return
        start, end, cycles = slips[0]
        modes = run.fabric["modes"]
        before = next((train for time, train in reversed(modes) if time < start), None)
        if before is not False:
            self.fail(f"fc slip: the link was not running when the far end slipped at {start:.0f} ns")
        training = next((time for time, train in modes if train and time > start), None)
        running = next((time for time, train in modes
                        if not train and training is not None and time > training), None)
        if training is None or running is None:
            self.fail(f"fc slip: no relink after the slip at {start:.0f} ns (training at "
                      f"{training}, running at {running})")

        # Each counter read before and after, counted from the slip
        rises = {}
        for name, expected in SLIP_COUNTERS.items():
            reads = self.recorded(run, regmap.tx_counter(name))
            first = [value for _, mark, value in reads if mark == "slip counters before"]
            last = [value for _, mark, value in reads if mark == "slip counters after"]
            if len(first) != 1 or len(last) != 1:
                self.fail(f"fc slip: {name.upper()} needs one recorded read under each of the "
                          f"marks 'slip counters before' and 'slip counters after'")
                continue
            rises[name] = last[0] - first[0]
            if rises[name] != expected:
                self.fail(f"fc slip: {name.upper()} rose by {rises[name]} over the slip of "
                          f"{cycles} cycles, expected {expected}")
        marks = {run.mark_names.get(number): time for time, number in run.bench["marks"]}
        if marks.get("slip counters before", float("inf")) > start or \
                marks.get("slip counters after", 0.0) < (running or float("inf")):
            self.fail("fc slip: the counters must be read before the slip and after the relink")
        text = f"slip of {cycles} cycles: " + ", ".join(f"{name.upper()} +{rise}"
                                                         for name, rise in rises.items())
        if running is not None:
            text += f", training {training - start:.0f} ns and running {(running - start) / 1000:.2f}" \
                    f" us after the slip"
        self.figures.append(text)

    def run(self, run):
        if "port_flush" in self.probes:
            self.check_port_flush(run)
        if self.probes.get("board_reset_slots"):
            self.check_board_resets(run)
        if "fc_slip" in self.probes:
            self.check_fc_slip(run)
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
