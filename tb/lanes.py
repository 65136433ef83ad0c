"""Lane test and lane check of the fabric link: scenario events and their checks."""

from collections import defaultdict, namedtuple
from pathlib import Path

import logs

# Transmit block registers of release 1.2
LINK_CTRL = 0x2000
LINK_STATUS = 0x2001
LANE_INJECT = 0x2002
LANE_STATUS = 0x2003
LANE_BITS = (0x2022, 0x2026)
LANE_ERRORS = (0x2024, 0x2028)
LANE_REGISTERS = (LINK_CTRL, LANE_INJECT, LANE_STATUS) + LANE_BITS + LANE_ERRORS
READ_ORDER = (LINK_CTRL, LINK_STATUS, LANE_STATUS, LANE_BITS[0], LANE_ERRORS[0], LANE_BITS[1],
              LANE_ERRORS[1])

LANE_TEST = 1 << 1
LANE_CHECK = 1 << 2
INJECT = 1 << 8
LOCK_LOST_SHIFT = 8
STATUS_RUN = 1 << 0
STATUS_LINK_UP = 1 << 1
STATUS_WORD_LOCK = 1 << 3
FAR_LANES = 17
FC_LANES = 2

KEYS = {"lanes"}
SETTINGS = {"events", "stop_within_us"}
ACTIONS = dict(link_ctrl=int, inject=int, far_check=bool, far_test=bool, far_inject=int,
               far_lock=int, read=bool, clear_lost=bool)

# Each flow-control lane checks 300 Mb/s
FC_BITS_PER_NS = 0.3
WINDOW_BITS = 32

# A checker locks 96 bits (320 ns on a flow-control lane) after its
# pattern starts, and a window report takes a few cycles to the register.
# Events closer than this to a read leave its value open.
SETTLE_NS = 1_000.0

# Bits a read of LANE_BITS may differ from the rate times the time between two
# reads: one window each way and the spread of a QSPI read
BITS_SLACK = 100

# A LANE_INJECT write reaches the lane two tx_clk cycles after it lands, and
# the far end's checker reports the window up to 32 bits later
INJECT_AFTER_NS = 300.0

# LANE_TEST set to the last cell start at the pins, from the stop budget of
# the link page
STOP_BUDGET_NS = 33.3

# The restart of the clock monitor is applied at the slot boundary where
# training resumes
RESTART_NS = 60.0

# Traffic must have reached the lanes this long before a LANE_TEST write, or
# the stop proves nothing
TRAFFIC_BEFORE_NS = 2_000.0

# A lane whose pattern ends loses its lock in the next window or two, and the
# losing windows are counted
LOSS_ERRORS = (8, 2 * WINDOW_BITS)

# A far-end window whose first mismatch is this close to the return of
# training is taken as the end of the pattern
SAMPLE_NS = 20.0


def _number(value):
    return int(str(value), 0)


def check_keys(scenario):
    """Problems with the lanes entry of a scenario."""
    entry = scenario.get("lanes")
    if entry is None:
        return []
    if not isinstance(entry, dict):
        return ["lanes must be an object"]
    problems = [f"unknown key lanes.{key!r}" for key in sorted(set(entry) - SETTINGS)]
    events = entry.get("events", [])
    if not isinstance(events, list) or not events:
        return problems + ["lanes.events must be a non-empty list"]
    for number, event in enumerate(events):
        where = f"lanes.events[{number}]"
        if not isinstance(event, dict) or "at_us" not in event:
            problems.append(f"{where} must be an object with 'at_us'")
            continue
        actions = [key for key in event if key != "at_us"]
        if len(actions) != 1 or actions[0] not in ACTIONS:
            problems.append(f"{where} needs exactly one of {', '.join(ACTIONS)}")
            continue
        action = actions[0]
        try:
            value = _number(event[action]) if ACTIONS[action] is int else event[action]
        except ValueError:
            problems.append(f"{where}.{action} must be a number")
            continue
        if ACTIONS[action] is bool and not isinstance(value, bool):
            problems.append(f"{where}.{action} must be true or false")
        elif action == "inject" and not 0 <= value < 32:
            problems.append(f"{where}.inject must be a LANE field value, 0 to 31")
        elif action == "far_inject" and value not in range(FC_LANES):
            problems.append(f"{where}.far_inject must be lane 0 or 1")
        elif action == "far_lock" and value not in range(3):
            problems.append(f"{where}.far_lock must be 0 (low), 1 (high) or 2 (the receiver's)")
        elif action == "link_ctrl" and value >> 3:
            problems.append(f"{where}.link_ctrl sets bits above 2")
        elif action in ("read", "clear_lost") and not value:
            problems.append(f"{where}.{action} must be true")
    return problems


def timed_events(scenario):
    """(time after go in ns, order, kind, detail), in the form of stimgen.timed_events."""
    events = scenario.get("lanes", {}).get("events", [])
    return [(event["at_us"] * 1000, 10, "lanes", event) for event in events]


def add_ops(script, event):
    """Control script lines of one event, between two marks that name it."""
    action = next(key for key in event if key != "at_us")
    value = event[action]
    value = int(value) if isinstance(value, bool) else _number(value)
    script.mark(f"lanes {action} {value} start")
    if action == "link_ctrl":
        script.add("write", LINK_CTRL, value)
    elif action == "inject":
        script.add("write", LANE_INJECT, INJECT | value)
    elif action == "far_check":
        script.add("far_lane_check", value)
    elif action == "far_test":
        script.add("far_lane_test", value)
    elif action == "far_inject":
        script.add("far_lane_inject", value)
    elif action == "far_lock":
        script.add("far_lock", value)
    elif action == "read":
        for address in READ_ORDER:
            script.add("counter", address)
    elif action == "clear_lost":
        script.add("write", LANE_STATUS, ((1 << FC_LANES) - 1) << LOCK_LOST_SHIFT)
    script.mark(f"lanes {action} {value} end")


def pattern_spans(fc):
    """(start, end) of each spell in which the far end sent its pattern."""
    spans = []
    start = None
    for time, on in fc["pattern"]:
        if on and start is None:
            start = time
        elif not on and start is not None:
            spans.append((start, time))
            start = None
    if start is not None:
        spans.append((start, float("inf")))
    return spans


def read_lanes(path):
    log = dict(modes=[], locks=[], losses=[], errors=[], patterns=[], summaries=[], tests=[],
               windows=None)
    for number, fields in logs.lines(path):
        try:
            kind = fields[0]
            time = logs._ns(fields[1]) if kind != "N" else None
            if kind == "C":
                log["modes"].append((time, fields[2] == "1"))
            elif kind == "L":
                log["locks"].append((time, int(fields[2])))
            elif kind == "U":
                log["losses"].append((time, int(fields[2])))
            elif kind == "E":
                log["errors"].append((time, int(fields[2]), int(fields[3]), logs._ns(fields[4])))
            elif kind == "P":
                log["patterns"].append(time)
            elif kind == "K":
                log["tests"].append((time, fields[2] == "1"))
            elif kind == "S":
                log["summaries"].append((time, int(fields[2]), int(fields[3]), int(fields[4]),
                                         fields[5] == "1"))
            elif kind == "N":
                log["windows"] = int(fields[1])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError) as error:
            raise logs.LogError(f"{Path(path).name}:{number}: cannot read ({error})") from None
    if log["windows"] is None:
        raise logs.LogError(f"{Path(path).name} has no summary line, so the run did not end cleanly")
    return log


Event = namedtuple("Event", "action value start end reads")


def events(run):
    """Every lanes event of the run from its marks, with the reads that followed it."""
    found = []
    opened = {}
    for time, number in run.bench["marks"]:
        words = run.mark_names.get(number, "").split()
        if len(words) != 4 or words[0] != "lanes":
            continue
        if words[3] == "start":
            opened[number] = (words[1], int(words[2]), time)
        elif words[3] == "end":
            action, value, start = opened.pop(number - 1)
            reads = {address: (value_text, status) for address, value_text, status, mark
                     in run.bench["reads"] if mark == number - 1}
            found.append(Event(action, value, start, time, reads))
    if opened:
        raise logs.LogError("a lanes event in bench.log never ended")
    return found


class Expected:
    """What the design's lane check registers must hold, as a range where a count is open."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.ctrl = 0
        self.lane = 0
        self.errors = [[0, 0] for _ in range(FC_LANES)]
        self.bits = [None] * FC_LANES
        self.lock_lost = [False] * FC_LANES
        self.lost_known = True


class LaneChecks:
    def __init__(self, run):
        self.run = run
        self.result = run.result
        self.scenario = run.scenario["lanes"]
        self.events = events(run)
        self.patterns = pattern_spans(run.fc)
        self.far = read_lanes(run.directory / "lanes.log")
        self.figures = []

    def fail(self, text):
        self.result.fail(f"lanes: {text}")

    # The design's transmit side

    def ctrl_writes(self):
        """(start, time it takes effect, value) of every LINK_CTRL write and clearing reset."""
        writes = [(event.start, event.end, event.value) for event in self.events
                  if event.action == "link_ctrl"]
        writes += [(start, start, 0) for domain, start, _ in self.run.windows
                   if domain in ("tx", "pin")]
        return sorted(writes)

    def test_changes(self, entering):
        """(start, effect) of the writes and resets that set LANE_TEST, or that clear it."""
        found = []
        previous = 0
        for start, effect, value in self.ctrl_writes():
            if (value ^ previous) & LANE_TEST and bool(value & LANE_TEST) == entering:
                found.append((start, effect))
            previous = value
        return found

    def check_stops(self):
        """Sends stop within the bound of each LANE_TEST write, and nothing starts in the pattern."""
        bound = self.scenario.get("stop_within_us")
        starts = self.run.cell_starts()
        modes = self.run.fabric["modes"]
        clears = [start for start, _ in self.test_changes(False)]
        for start, end in self.test_changes(True):
            clear = next((time for time in clears if time > start), float("inf"))

            # The register is loaded inside the QSPI frame, so the probe on it
            # times the stop, and without it only the end of the frame can
            loaded = next((time for time, on in self.far["tests"] if on and start <= time <= end),
                          None)
            if loaded is None and bound is not None:
                self.fail(f"stop_within_us: no probe of LANE_TEST during the write at "
                          f"{start:.0f} ns (it needs the RTL hierarchy)")
            since = end if loaded is None else loaded
            if bound is not None and \
                    not any(start - TRAFFIC_BEFORE_NS <= time < start for time in starts):
                self.fail(f"no cell started in the {TRAFFIC_BEFORE_NS / 1000:.0f} us before the "
                          f"LANE_TEST write at {start:.0f} ns, so the stop was not under traffic")
            late = [time for time in starts if bound is not None and
                    since + bound * 1000 < time < clear]
            if late:
                self.fail(f"stop_within_us {bound}: {len(late)} cells started later than that "
                          f"after LANE_TEST was set at {since:.0f} ns, the first "
                          f"{late[0] - since:.0f} ns after it")
            pattern = next((time for time in self.far["patterns"] if start <= time < clear), None)
            if pattern is None:
                self.fail(f"LANE_TEST written at {start:.0f} ns, but the far end saw no pattern")
                continue
            last = max((time for time in starts if time < pattern), default=None)
            if loaded is not None and last is not None and last - since > STOP_BUDGET_NS:
                self.fail(f"the last cell started {last - since:.1f} ns after LANE_TEST was set, "
                          f"beyond the {STOP_BUDGET_NS} ns of the stop budget")
            training = next((time for time, train in modes if time > pattern and train), float("inf"))
            inside = [time for time in starts if pattern <= time < training]
            if inside:
                self.fail(f"{len(inside)} cells started in the pattern, the first at "
                          f"{inside[0]:.0f} ns")
            text = f"pattern {pattern - since:+.0f} ns after LANE_TEST was set"
            if last is not None:
                text += f", last cell start {last - since:+.0f} ns"
            self.figures.append(text)

    def fc_resets_seen(self):
        """(assert, release) of the fc domain reset as the reset probe saw it, or None."""
        path = self.run.directory / "probe.log"
        if not path.is_file():
            return None
        spans = []
        for time, level in logs.read_probe(path)["resets"]["fc"]:
            if level and (not spans or spans[-1][1] is not None):
                spans.append([time, None])
            elif not level and spans and spans[-1][1] is None:
                spans[-1][1] = time
        return [(low, float("inf") if high is None else high) for low, high in spans]

    def check_relinks(self):
        """Leaving lane test resets the fc domain, and the link runs only on fresh words."""
        modes = self.run.fabric["modes"]
        resets = self.fc_resets_seen()
        for start, _ in self.test_changes(False):
            training = next((time for time, train in modes if time >= start and train), None)
            if training is None:
                self.fail(f"training never resumed after LANE_TEST cleared at {start:.0f} ns")
                continue
            relink = next((time for time, train in modes if time > training and not train), None)
            relock = next((time for time in self.run.fabric["locks"] if time > training), None)
            if resets is None:
                self.fail(f"the restart after LANE_TEST cleared at {start:.0f} ns needs the reset "
                          f"probe (RTL hierarchy)")
                continue
            restart = next(((low, high) for low, high in resets
                            if start <= low <= training + RESTART_NS), None)
            if restart is None:
                self.fail(f"the fc domain was not reset when training resumed at {training:.0f} ns")
                continue

            # Only words sent whole after the release can count
            fresh = [word for word in self.run.fc["sent"]
                     if word.good and word.start_ns >= restart[1]]
            far = next((word.end_ns for word in fresh
                        if relock is not None and word.far_lock and word.start_ns >= relock), None)
            if relink is None:
                self.fail(f"no relink after LANE_TEST cleared at {start:.0f} ns")
                continue
            if len(fresh) < 4 or far is None or relink < max(fresh[3].end_ns, far):
                self.fail(f"the link ran at {relink:.0f} ns, before four fresh words and a fresh "
                          f"far lock after the fc release at {restart[1]:.0f} ns")
            self.figures.append(f"fc domain reset {restart[0] - training:+.0f} ns and released "
                                f"{restart[1] - training:+.0f} ns from the return of training, "
                                f"relink +{(relink - training) / 1000:.2f} us")

    # The far end's lane check

    def lane_test_spans(self):
        """(pattern start, pattern end) of our lane test as the far end saw it."""
        spans = []
        modes = self.run.fabric["modes"]
        ends = [start for start, _, value in self.ctrl_writes() if not value & LANE_TEST]
        for pattern in self.far["patterns"]:
            end = next((time for time in ends if time > pattern), float("inf"))
            training = next((time for time, train in modes if time >= end and train), end)
            spans.append((pattern, training))
        return spans

    def check_far_end(self):
        spans = self.lane_test_spans()
        if not spans:
            return
        injects = [event for event in self.events if event.action == "inject"]
        matched = set()
        # Windows that lose the lock when training returns are left out
        for time, lane, count, first in self.far["errors"]:
            if not any(low <= first < high - SAMPLE_NS for low, high in spans):
                continue
            owner = next((event for event in injects if event.value == lane and
                          event.start <= first <= event.end + INJECT_AFTER_NS), None)
            if owner is None:
                self.fail(f"far end: lane {lane} counted {count} errors at {first:.0f} ns with no "
                          f"LANE_INJECT write of that lane just before")
            elif count != 1 or owner.start in matched:
                self.fail(f"far end: lane {lane} counted {count} errors at {first:.0f} ns for the "
                          f"injection written at {owner.start:.0f} ns, more than one")
            if owner is not None:
                matched.add(owner.start)

        for lane in range(FAR_LANES):
            for low, high in spans:
                locks = [time for time, which in self.far["locks"] if which == lane and low <= time < high]
                losses = [time for time, which in self.far["losses"]
                          if which == lane and low <= time < high - SAMPLE_NS]
                if len(locks) != 1:
                    self.fail(f"far end: lane {lane} locked {len(locks)} times in the pattern from "
                              f"{low:.0f} ns")
                if losses:
                    self.fail(f"far end: lane {lane} lost its lock at {losses[0]:.0f} ns in the "
                              f"pattern")
        counted = 0
        for event in injects:
            locked = [time for time, which in self.far["locks"] if which == event.value]
            inside = any(low <= event.start and event.end + INJECT_AFTER_NS < high and
                         any(low <= time < event.start for time in locked)
                         for low, high in spans)
            if event.value < FAR_LANES and inside and event.start not in matched:
                self.fail(f"far end: the injection on lane {event.value} written at "
                          f"{event.start:.0f} ns was not counted")
            counted += event.start in matched
        bits = [entry[2] for entry in self.far["summaries"]]
        self.figures.append(f"far end: {counted} of {len(injects)} injections counted once, "
                            f"least {min(bits, default=0)} bits a lane")
        for time, lane, bits_checked, errors, locked in self.far["summaries"]:
            if bits_checked == 0:
                self.fail(f"far end: lane {lane} checked no bits by {time:.0f} ns")

    # The design's lane check

    def timeline(self):
        """Everything that moves the lane check registers, in time order."""
        items = []
        for event in self.events:
            if event.action in ("link_ctrl", "inject", "clear_lost", "read"):
                items.append((event.end if event.action != "read" else event.start, event.action,
                              event))
        for domain, start, end in self.run.windows:
            if domain in ("tx", "fc", "pin"):
                items.append((start, "reset", (domain, start, end)))
        for time, lane in self.run.fc["injected"]:
            items.append((time, "far_inject", lane))
        for start, end in self.patterns:
            items.append((end, "pattern_end", (start, end)))
        return sorted(items, key=lambda item: item[0])

    def test_since(self, time, changes):
        """Time from which LANE_TEST has been set up to time, or None."""
        since = None
        for when, value in changes:
            if when > time:
                break
            if not value & LANE_TEST:
                since = None
            elif since is None:
                since = when
        return since

    def far_pattern(self, low, high):
        """True while the far end's pattern covered low to high, with time to lose word lock."""
        return any(start <= low - SETTLE_NS and high <= end for start, end in self.patterns)

    def reset_marks(self, domain, start):
        return {number for time, number in self.run.bench["marks"]
                if time == start and self.run.mark_names.get(number) == f"reset {domain} start"}

    def check_since(self, time, changes):
        """Time from which LANE_CHECK has been set without a break up to time, or None."""
        since = None
        for when, value in changes:
            if when > time:
                break
            if value & LANE_CHECK and since is None:
                since = when
            elif not value & LANE_CHECK:
                since = None
        return since

    def steady(self, low, high, changes, fc_resets):
        """True while the checkers were sure to be locked from low to high."""
        since = self.check_since(low, changes)
        if since is None or since > low - SETTLE_NS:
            return False
        if self.check_since(high, changes) != since:
            return False
        if not any(start <= low - SETTLE_NS and high <= end for start, end in self.patterns):
            return False
        return not any(start <= high and low <= end_of + SETTLE_NS for start, end_of in fc_resets)

    def idle(self, low, high, changes):
        """True while no checker could count from low to high."""
        check_off = self.check_since(low - SETTLE_NS, changes) is None and \
            self.check_since(high, changes) is None and \
            not any(low - SETTLE_NS <= when <= high for when, _ in changes)
        no_pattern = not any(start <= high + SETTLE_NS and low - SETTLE_NS <= end
                             for start, end in self.patterns)
        return check_off or no_pattern

    def check_registers(self):
        writes = self.ctrl_writes()
        changes = [(end, value) for _, end, value in writes]
        fc_resets = [(start, end) for domain, start, end in self.run.windows if domain == "fc"]

        # Leaving lane test restarts the clock monitor, which resets the fc domain
        fc_resets += [(effect, effect) for _, effect in self.test_changes(False)]
        expected = Expected()

        def restart(time):
            """An fc reset sets LOCK_LOST of a checker that was locked under LANE_CHECK."""
            if self.check_since(time, changes) is None:
                return
            others = [reset for reset in fc_resets if reset[0] != time]
            if self.steady(time - 1.0, time - 1.0, changes, others):
                expected.lock_lost = [True] * FC_LANES
            elif not self.idle(time, time, changes):
                expected.lost_known = False
        judged = 0
        last_bits = [None] * FC_LANES

        def judge(time, end, reads, where, cleared=False):
            nonlocal judged
            values = {}
            for address, (text, status) in reads.items():
                if status != "a0":
                    self.fail(f"{where}: register {address:04x} read with status {status}")
                    continue
                values[address] = int(text, 16)
            if LINK_CTRL in values and values[LINK_CTRL] & 0x7 != expected.ctrl:
                self.fail(f"{where}: LINK_CTRL read {values[LINK_CTRL]:08x}, expected "
                          f"{expected.ctrl:x} in bits 2:0")
            if LANE_INJECT in values and values[LANE_INJECT] & 0x1F != expected.lane:
                self.fail(f"{where}: LANE_INJECT read {values[LANE_INJECT]:08x}, expected LANE "
                          f"{expected.lane}")
            steady = self.steady(time, end, changes, fc_resets)
            idle = cleared or self.idle(time, end, changes)
            if LINK_STATUS in values:
                status = values[LINK_STATUS]
                testing = self.test_since(time, changes)
                if testing is not None and testing <= time and status & (STATUS_RUN | STATUS_LINK_UP):
                    self.fail(f"{where}: LINK_STATUS read {status:08x} in lane test, with RUN or "
                              f"link_up_tx set")
                if self.far_pattern(time, end) and status & (STATUS_WORD_LOCK | STATUS_LINK_UP):
                    self.fail(f"{where}: LINK_STATUS read {status:08x} while the far end sent its "
                              f"pattern, with word lock or link_up_tx set")
            if LANE_STATUS in values:
                status = values[LANE_STATUS]
                lock = status & 0x3
                if steady and lock != 0x3 or idle and lock != 0:
                    want = "3" if steady else "0"
                    self.fail(f"{where}: LOCK read {lock}, expected {want}")
                lost = [bool(status >> (LOCK_LOST_SHIFT + lane) & 1) for lane in range(FC_LANES)]
                if expected.lost_known and lost != expected.lock_lost:
                    self.fail(f"{where}: LOCK_LOST read {status >> LOCK_LOST_SHIFT & 3}, "
                              f"expected {sum(bit << lane for lane, bit in enumerate(expected.lock_lost))}")
                if status & ~0x303:
                    self.fail(f"{where}: LANE_STATUS read {status:08x}, with bits outside 9:8 and 1:0")
            for lane in range(FC_LANES):
                errors = values.get(LANE_ERRORS[lane])
                low, high = expected.errors[lane]
                if errors is not None and not low <= errors <= high:
                    want = str(low) if low == high else f"{low} to {high}"
                    self.fail(f"{where}: LANE_ERRORS[{lane}] read {errors}, expected {want}")
                if errors is not None:
                    expected.errors[lane] = [errors, errors]
                bits = values.get(LANE_BITS[lane])
                if bits is None:
                    continue
                if cleared and bits:
                    self.fail(f"{where}: LANE_BITS[{lane}] read {bits}, expected 0")
                if bits % WINDOW_BITS:
                    self.fail(f"{where}: LANE_BITS[{lane}] read {bits}, not whole windows")
                before = last_bits[lane]
                if before is not None:
                    then, old, was_steady = before
                    grown = bits - old
                    rate = FC_BITS_PER_NS * (time - then)
                    if grown < 0:
                        self.fail(f"{where}: LANE_BITS[{lane}] went back from {old} to {bits}")
                    elif was_steady and steady and self.steady(then, end, changes, fc_resets) and \
                            abs(grown - rate) > BITS_SLACK:
                        self.fail(f"{where}: LANE_BITS[{lane}] grew by {grown} in "
                                  f"{(time - then) / 1000:.2f} us, expected about {rate:.0f}")
                    elif self.idle(then, end, changes) and grown:
                        self.fail(f"{where}: LANE_BITS[{lane}] grew by {grown} while no checker "
                                  f"could count")
                last_bits[lane] = (time, bits, steady)
            judged += 1

        for time, kind, detail in self.timeline():
            if kind == "link_ctrl":
                if expected.ctrl & LANE_TEST and not detail.value & LANE_TEST:
                    restart(time)
                expected.ctrl = detail.value & 0x7
            elif kind == "inject":
                expected.lane = detail.value
            elif kind == "clear_lost":
                expected.lock_lost = [False] * FC_LANES
            elif kind == "far_inject":
                sure = self.steady(time, time, changes, fc_resets)
                counting = self.check_since(time, changes) is not None
                if counting:
                    expected.errors[detail][1] += 1
                    if sure:
                        expected.errors[detail][0] += 1
            elif kind == "pattern_end":
                start, end = detail
                if self.steady(end, end, changes, fc_resets):
                    for lane in range(FC_LANES):
                        expected.errors[lane][0] += LOSS_ERRORS[0]
                        expected.errors[lane][1] += LOSS_ERRORS[1]
                        expected.lock_lost[lane] = True
                elif self.check_since(end, changes) is not None:
                    for lane in range(FC_LANES):
                        expected.errors[lane][1] += LOSS_ERRORS[1]
                    expected.lost_known = False
            elif kind == "reset":
                domain, start, end = detail
                if domain in ("tx", "pin"):
                    expected.clear()
                    last_bits = [None] * FC_LANES
                else:
                    restart(start)
                recorded = {address: (text, status) for address, text, status, mark
                            in self.run.bench["reads"]
                            if address in LANE_REGISTERS and mark in self.reset_marks(domain, start)}
                if recorded:
                    judge(end, end, recorded, f"first access after the {domain} reset at "
                                              f"{start:.0f} ns", cleared=domain in ("tx", "pin"))
            elif kind == "read":
                judge(detail.start, detail.end, detail.reads, f"read at {detail.start:.0f} ns")

        errors = [low for low, _ in expected.errors]
        self.figures.append(f"{judged} lane register groups judged, LANE_ERRORS "
                            f"{errors[0]} and {errors[1]}")

    def check(self):
        self.check_stops()
        self.check_relinks()
        self.check_far_end()
        self.check_registers()
        self.result.figures["model"].append("lanes: " + "; ".join(self.figures))


def check(run):
    if "lanes" in run.scenario:
        LaneChecks(run).check()


# Bench of the lane models alone (tb_lane_pieces)

PIECES_BITS = 3000


def pieces_inputs(seed=3):
    """Bits of the three checker lanes, one list per lane, and what each one shows."""
    from hsmodel import prbs
    import random
    rng = random.Random(seed)

    # Lane 0: errors alone and two in one window
    clean = prbs.lane_bits(5, 1000 + PIECES_BITS)[1000:]
    for where in (500, 1200, 1201, 2000):
        clean[where] ^= 1

    # Lane 1: the pattern, random data that loses the lock, the pattern again
    lost = prbs.lane_bits(16, 1500)
    lost += [rng.randrange(2) for _ in range(600)]
    lost += prbs.lane_bits(16, 5000 + PIECES_BITS - 2100)[5000:]

    # Lane 2: stuck at one, swapped polarity, then the pattern
    late = [1] * 400 + [1 - bit for bit in prbs.lane_bits(1, 600)]
    late += prbs.lane_bits(1, 700 + PIECES_BITS - 1000)[700:]
    return [clean, lost, late]


def reference_events(bits):
    """The lanes.log lines that one lane's checker must write, by bit index."""
    from hsmodel import prbs
    checker = prbs.Checker()
    found = []
    first = None
    for index, bit in enumerate(bits):
        was_locked = checker.locked
        errors_before = checker.window_errors if checker.position else 0
        checker.take(bit)
        if checker.window_errors > errors_before and first is None:
            first = index
        if checker.locked and not was_locked:
            found.append(("L", index))
        if checker.position == 0:
            started, errors = checker.windows[-1]
            if started and errors:
                found.append(("E", index, errors, first))
            if started and errors >= prbs.LOSS_ERRORS:
                found.append(("U", index))
            first = None
    return sorted(found, key=event_order), checker


def event_order(entry):
    return entry[1], entry[0] != "E"


def pieces_generate(directory):
    lanes = pieces_inputs()
    with open(Path(directory) / "checker.txt", "w") as out:
        for sample in zip(*lanes):
            out.write("%d%d%d\n" % (sample[2], sample[1], sample[0]))
    return lanes


def pieces_check(directory, lanes):
    from hsmodel import prbs
    directory = Path(directory)
    failures = []

    # The checker, its events by bit index from the start of the check
    log = read_lanes(directory / "lanes.log")
    if not log["modes"]:
        return ["lanes.log: the check never started"], "did not run"
    origin = log["modes"][0][0]
    index = lambda time: round(time - origin)
    seen = defaultdict(list)
    for time, lane in log["locks"]:
        seen[lane].append(("L", index(time)))
    for time, lane, count, first in log["errors"]:
        seen[lane].append(("E", index(time), count, index(first)))
    for time, lane in log["losses"]:
        seen[lane].append(("U", index(time)))
    texts = []
    for lane, bits in enumerate(lanes):
        wanted, checker = reference_events(bits)
        got = sorted(seen[lane], key=event_order)
        if got != wanted:
            failures.append(f"checker lane {lane}: logged {got[:6]}, the model gives {wanted[:6]}")
        summary = next((entry for entry in log["summaries"] if entry[1] == lane), None)
        if summary is None or summary[2:4] != (checker.bits, checker.errors):
            failures.append(f"checker lane {lane}: summary {summary}, the model counts "
                            f"{checker.bits} bits and {checker.errors} errors")
        texts.append(f"lane {lane} {checker.bits} bits {checker.errors} errors")

    # The far end's pattern on both flow-control lanes, injections included
    fc = logs.read_fc(directory / "fc.log")
    spans = pattern_spans(fc)
    if len(spans) != 1:
        return failures + [f"fc.log has {len(spans)} pattern spells, expected 1"], "; ".join(texts)
    start, end = spans[0]
    edges = []
    for _, fields in logs.lines(directory / "edges.log"):
        edges.append((logs._ns(fields[0]), fields[1] == "1", int(fields[2]), int(fields[3])))
    inside = [edge for edge in edges if start < edge[0] <= end]
    while inside and not inside[0][1]:
        inside.pop(0)
    if len(inside) % 2:
        inside.pop()
    for lane in range(FC_LANES):
        sent = [edge[2 + lane] for edge in inside]
        wanted = prbs.lane_bits(lane, len(sent))
        for time, which in fc["injected"]:
            if which == lane:
                rising = next(number for number, edge in enumerate(inside)
                              if edge[0] > time and edge[1])
                wanted[rising] ^= 1
        if len(sent) < 1000 or sent != wanted:
            first = next((number for number, (a, b) in enumerate(zip(sent, wanted)) if a != b), None)
            failures.append(f"fc lane {lane}: {len(sent)} pattern bits, first difference from the "
                            f"model at bit {first}")
        texts.append(f"fc lane {lane} {len(sent)} pattern bits, "
                     f"{sum(1 for _, which in fc['injected'] if which == lane)} injected")
    if len(fc["injected"]) != 3:
        failures.append(f"{len(fc['injected'])} injections sent, the bench asked for 3")
    return failures, "; ".join(texts)
