"""Judges the latency and occupancy monitor from the monitor probe, the cell tap and the frames."""

import bisect
from collections import defaultdict, namedtuple

from hsmodel import monitor
from hsmodel.cell import decode_header, unpack_cell

import logs
import regmap

MIN_RESIDUAL = list(regmap.MIN_RESIDUAL)
OCCUPANCY_MAX = regmap.OCCUPANCY_MAX
LATE_CELLS = regmap.LATE_CELLS
READS = regmap.MONITOR_READS

CORE_CYCLE_NS = 1000.0 / 90.0

# A hold edge this close to an admission or a take may fall on either side of
# it in the design, because xoff_eff, the hold epoch and the tag are registered
# a cycle or two apart
EDGE_NS = 4 * CORE_CYCLE_NS

# The queue operation of an enqueue waits for its slot after the cell's second
# half is written, so tier-2 cells taken this close to it may or may not count
ENQUEUE_NS = 24 * CORE_CYCLE_NS

# Epoch aging turns a cell tier 2 after two boundary visits, 8,192 ticks apart
AGING_NS = 8192 * monitor.TICK_NS * 0.95

KEYS = {"judged_at_least", "excluded_at_least", "behind_at_least", "late",
        "occupancy_at_least", "maybe_at_most"}

Take = namedtuple("Take", "time dest now")
Admission = namedtuple("Admission", "time port ctx length ts budget")


def read_probe(path):
    log = dict(resets=[], held=[], admissions=[], drops=[], writes=[], releases=[], takes=[],
               count=None)
    events = 0
    for number, fields in logs.lines(path):
        try:
            kind, time = fields[0], logs._ns(fields[1]) if len(fields) > 1 else None
            if kind == "Z":
                log["resets"].append((time, fields[2] == "1"))
            elif kind == "X":
                log["held"].append((time, int(fields[2], 16)))
            elif kind == "F":
                log["admissions"].append(Admission(time, *map(int, fields[2:7])))
                events += 1
            elif kind == "D":
                log["drops"].append((time, int(fields[2])))
                events += 1
            elif kind == "W":
                log["writes"].append((time, int(fields[2]), fields[3] == "1"))
                events += 1
            elif kind == "R":
                log["releases"].append(time)
                events += 1
            elif kind == "T":
                log["takes"].append(Take(time, int(fields[2]), int(fields[3])))
                events += 1
            elif kind == "N":
                log["count"] = int(fields[1])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError, TypeError) as error:
            raise logs.LogError(f"monitor.log:{number}: cannot read ({error})") from None
    if log["count"] is None:
        raise logs.LogError("monitor.log has no summary line, so the run did not end cleanly")
    if log["count"] != events:
        raise logs.LogError(f"monitor.log lists {events} events but counted {log['count']}")
    return log


class Holds:
    """xoff_eff of each destination as the probe saw it change."""

    def __init__(self, changes):
        self.times = [time for time, _ in changes]
        self.vectors = [vector for _, vector in changes]

    def at(self, dest, time):
        index = bisect.bisect_right(self.times, time) - 1
        return index >= 0 and bool(self.vectors[index] >> dest & 1)

    def edges(self, dest, start, end):
        """Times in [start, end] at which the bit of dest changed."""
        first = bisect.bisect_left(self.times, start)
        last = bisect.bisect_right(self.times, end)
        found = []
        for index in range(max(first, 1), last):
            if (self.vectors[index] ^ self.vectors[index - 1]) >> dest & 1:
                found.append(self.times[index])
        return found

    def throughout(self, dest, start, end):
        """True only when dest was held from start to end with no edge near either."""
        return self.at(dest, start) and not self.edges(dest, start - EDGE_NS, end + EDGE_NS)

    def during(self, dest, start, end):
        """True, False or None (an edge too close to either end to tell)."""
        if self.edges(dest, start - EDGE_NS, start + EDGE_NS) or \
                self.edges(dest, end - EDGE_NS, end + EDGE_NS):
            return None
        return self.at(dest, start) or any(self.at(dest, time)
                                          for time in self.edges(dest, start, end))


class Judge:
    def __init__(self, run, sent):
        self.run = run
        self.result = run.result
        self.wanted = run.scenario.get("monitor")
        self.probe = read_probe(run.directory / "monitor.log")
        self.holds = Holds(self.probe["held"])
        self.sent = sent
        self.by_data = {frame["data"]: frame for frame in sent}
        self.resets = [time for time, level in self.probe["resets"] if level]

    def segment(self, time):
        """Core resets before this time, so events of one reset epoch compare equal."""
        return bisect.bisect_right(self.resets, time)

    # Frames to admissions

    def match_admissions(self):
        """Each good frame's admission, from each port's admissions and drops in order.

        The classifier decides one frame of a port at a time, so its decisions
        follow the port's good frames one for one. A frame lost ahead of the
        classifier is passed over when an admission does not fit its frame."""
        per_port = defaultdict(list)
        for frame in self.sent:
            if frame["status"] == "good":
                per_port[frame["port"]].append(frame)
        decisions = defaultdict(list)
        for entry in self.probe["admissions"]:
            decisions[entry.port].append((entry.time, entry))
        for time, port in self.probe["drops"]:
            decisions[port].append((time, None))
        unmatched = 0
        for port in range(8):
            frames = sorted(per_port[port], key=lambda frame: frame["last_ns"])
            position = 0
            for time, entry in sorted(decisions[port], key=lambda decision: decision[0]):
                while position < len(frames):
                    frame = frames[position]
                    position += 1
                    if frame["last_ns"] >= time:
                        position -= 1
                        unmatched += 1
                        break
                    if entry is None:
                        if frame["delivered"] is not None:
                            self.result.fail(f"monitor: port {port} frame {frame['id']} was "
                                             f"delivered but the probe saw it dropped")
                        break
                    if entry.ctx in frame["contexts"] and entry.length == len(frame["data"]):
                        frame["admission"] = entry
                        break
                    if frame["delivered"] is not None:
                        self.result.fail(f"monitor: port {port} frame {frame['id']} was delivered "
                                         f"but the probe saw no admission for it")
                else:
                    unmatched += 1
        if unmatched:
            self.result.fail(f"monitor: {unmatched} admission decisions match no sent frame")

    # Takes to cells

    def match_takes(self):
        """The tap's cells with their take, enqueue and first frame, in take order."""
        tap = self.run.tap
        takes = defaultdict(list)
        for take in self.probe["takes"]:
            takes[self.segment(take.time)].append(take)
        cells = defaultdict(list)
        for cell in tap["cells"]:
            cells[self.segment(cell.offered_ns)].append(cell)

        enqueues = defaultdict(list)
        for time, ctx, half in self.probe["writes"]:
            if half:
                enqueues[(self.segment(time), ctx)].append(time)
        used = defaultdict(int)

        records = []
        self.lost_takes = []
        for segment in sorted(set(takes) | set(cells)):
            mine, offered = takes[segment], cells[segment]
            if len(offered) > len(mine):
                self.result.fail(f"monitor: {len(offered)} cells left the buffer between core "
                                 f"resets, but the probe saw {len(mine)} takes")
                continue

            # Takes beyond the offered cells were dropped by the core reset that follows
            self.lost_takes += mine[len(offered):]
            pending = {}
            for take, cell in zip(mine, offered):
                header = decode_header(cell.data)
                ctx = header["dest"] * 4 + header["cls"]
                if header["dest"] != take.dest:
                    self.result.fail(f"monitor: take at {take.time:.1f} ns names destination "
                                     f"{take.dest}, its cell {header['dest']}")
                key = (segment, ctx)
                enqueue = enqueues[key][used[key]] if used[key] < len(enqueues[key]) else None
                used[key] += 1
                record = dict(take=take, cell=cell, ctx=ctx, cls=header["cls"], dest=take.dest,
                              enqueue=enqueue, first=None)
                try:
                    segments = unpack_cell(cell.data)
                except ValueError:
                    segments = []
                for number, piece in enumerate(segments):
                    if piece.first:
                        holder = dict(data=b"", port=piece.port)
                    else:
                        holder = pending.get(ctx)
                        if holder is None or holder["port"] != piece.port:
                            holder = dict(data=None, port=piece.port)
                    if holder["data"] is not None:
                        holder["data"] += piece.data
                    if number == 0:
                        record["first"] = holder
                    record.setdefault("ends", [])
                    if piece.last:
                        record["ends"].append(holder)
                        pending.pop(ctx, None)
                    else:
                        pending[ctx] = holder
                records.append(record)

        for record in records:
            record["first"] = self.frame_of(record["first"])
            record["ends"] = [self.frame_of(holder) for holder in record.get("ends", [])]
        return records

    def frame_of(self, holder):
        if holder is None or holder["data"] is None:
            return None
        return self.by_data.get(holder["data"])

    # Tier 2

    def mark_tiers(self, records):
        """Whether each cell is certainly, or possibly, queued behind tier-2 cells of its context."""
        end = self.run.bench["done"] or float("inf")
        per_ctx = defaultdict(list)
        for record in records:
            per_ctx[(self.segment(record["take"].time), record["ctx"])].append(record)
        for (_, ctx), queue in per_ctx.items():
            dest = ctx >> 2
            held_enqueues = [record["enqueue"] for record in queue
                             if record["enqueue"] is not None and
                             self.holds.throughout(dest, record["enqueue"],
                                                   record["enqueue"] + ENQUEUE_NS)]
            certain_until = possible_until = float("-inf")
            for record in queue:
                enqueue, taken = record["enqueue"], record["take"].time
                if enqueue is None:
                    record["behind"] = None
                    continue
                if certain_until > enqueue + ENQUEUE_NS:
                    record["behind"] = True
                elif possible_until > enqueue - ENQUEUE_NS:
                    record["behind"] = None
                else:
                    record["behind"] = False

                # Tier 2 for certain when an enqueue while held found it queued
                index = bisect.bisect_left(held_enqueues, enqueue)
                certain = index < len(held_enqueues) and \
                    held_enqueues[index] + ENQUEUE_NS < taken
                possible = certain or self.holds.during(dest, enqueue, taken) is not False or \
                    taken - enqueue > AGING_NS
                if certain:
                    certain_until = max(certain_until, taken)
                if possible:
                    possible_until = max(possible_until, min(taken, end))

    # Judged cells

    def judge(self, records):
        for record in records:
            frame = record["first"]
            admission = frame.get("admission") if frame else None
            record["residual"] = None
            if admission is None:
                record["judged"] = None
                continue
            take = record["take"]
            record["admission"] = admission
            record["residual"] = monitor.residual(admission.ts + admission.budget, take.now)
            held = self.holds.during(record["dest"], admission.time, take.time)
            record["only_behind"] = held is False and record["behind"] is True
            if held is True or record["behind"] is True:
                record["judged"] = False
            elif held is False and record["behind"] is False:
                record["judged"] = True
            else:
                record["judged"] = None

    # Register reads

    def windows(self):
        """Clear windows: every CLEAR and every board reset, which clears the monitor too."""
        clears = list(self.run.mark_windows("clear"))
        clears += [(start, end) for domain, start, end in self.run.windows if domain == "pin"]
        return sorted(clears)

    def reads(self):
        """Recorded reads of the monitor registers with the times that bound them."""
        entries = []
        last_mark = 0.0
        waiting = []
        for _, fields in logs.lines(self.run.directory / "bench.log"):
            if fields[0] in ("M", "DONE"):
                time = float(fields[1]) / 1000
                for entry in waiting:
                    entry["before"] = time
                waiting = []
                last_mark = time
            elif fields[0] == "Q" and int(fields[1], 16) in READS:
                entry = dict(address=int(fields[1], 16), value=int(fields[2], 16),
                             status=fields[3], after=last_mark, before=None)
                entries.append(entry)
                waiting.append(entry)
        return entries

    def expected(self, records, address, after, before):
        """The range a read between two times may return, and what it rests on."""
        clears = [window for window in self.windows() if window[0] <= before]
        start, end = clears[-1] if clears else (float("-inf"), float("-inf"))
        if after < end and before > start:
            return None, "the read overlaps a clear"

        def within(low, high):
            return [record for record in records if low <= record["take"].time <= high]

        if address == OCCUPANCY_MAX:
            levels = self.levels
            high = max([level for time, level in levels if start <= time <= before] +
                       [self.level_at(start)])
            low = max([level for time, level in levels if end <= time <= after] +
                      [min([self.level_at(start)] +
                           [level for time, level in levels if start <= time <= end])])
            return (low, high), f"buffer level {low} to {high}"

        certain = [record for record in within(end, after) if record["judged"] is True]
        possible = [record for record in within(start, before) if record["judged"] is not False]
        if any(record["residual"] is None for record in possible):
            return None, "a take that the monitor may judge has no known residual"
        if any(take.time >= start for take in self.lost_takes):
            return None, "a core reset dropped taken cells whose residual is unknown"

        if address == LATE_CELLS:
            low = sum(1 for record in certain if monitor.late(record["residual"]))
            high = sum(1 for record in possible if monitor.late(record["residual"]))
            return (low, high), f"{low} to {high} judged late cells"

        cls = MIN_RESIDUAL.index(address)
        certain = [record for record in certain if record["cls"] == cls]
        possible = [record for record in possible if record["cls"] == cls]
        certain = [record["residual"] for record in certain]
        possible = [record["residual"] for record in possible]
        high = min(certain, default=monitor.NONE_JUDGED)
        low = min(possible, default=monitor.NONE_JUDGED)
        return (low, high), (f"least judged residual {high}" if certain
                             else "no cell certainly judged")

    def level_at(self, time):
        index = bisect.bisect_right(self.level_times, time) - 1
        return self.levels[index][1] if index >= 0 else 0

    def buffer_levels(self):
        """The buffer's level over time, from cell writes and releases."""
        events = [(time, 1) for time, _, half in self.probe["writes"] if not half]
        events += [(time, -1) for time in self.probe["releases"]]
        events += [(time, None) for time in self.resets]
        level = 0
        levels = [(float("-inf"), 0)]
        # A release is applied before a write of the same cycle, because the
        # design's counter takes both in one step and never shows the sum
        for time, step in sorted(events, key=lambda event: (event[0], event[1] or 0)):
            level = 0 if step is None else level + step
            levels.append((time, level))
        self.levels = levels
        self.level_times = [time for time, _ in levels]

    def check_reads(self, records):
        finals = {}
        for entry in self.reads():
            name = self.name(entry["address"])
            if entry["status"] != "a0":
                self.result.fail(f"monitor: {name} read with status {entry['status']}")
                continue
            value = entry["value"]
            if entry["address"] in MIN_RESIDUAL:
                if value >> 16:
                    self.result.fail(f"monitor: {name} read {value:08x}, bits 31:16 set")
                least = monitor.decode_min_residual(value & 0xFFFF)
                value = monitor.NONE_JUDGED if least is None else least
            bounds, basis = self.expected(records, entry["address"], entry["after"],
                                          entry["before"] or float("inf"))
            if bounds is None:
                self.result.fail(f"monitor: {name} read {entry['value']:08x} cannot be judged, "
                                 f"because {basis}")
                continue
            low, high = bounds
            if entry["address"] not in MIN_RESIDUAL:
                good = low <= value <= high
            elif value == monitor.NONE_JUDGED:
                good = high == monitor.NONE_JUDGED
            else:
                good = low != monitor.NONE_JUDGED and low <= value <= high
            if not good:
                self.result.fail(f"monitor: {name} read {self.show(entry['address'], value)} "
                                 f"between {entry['after']:.0f} and {entry['before'] or 0:.0f} ns, "
                                 f"expected {self.show(entry['address'], low)} to "
                                 f"{self.show(entry['address'], high)} ({basis})")
            finals[entry["address"]] = value
        return finals

    @staticmethod
    def name(address):
        if address in MIN_RESIDUAL:
            return f"MIN_RESIDUAL[{MIN_RESIDUAL.index(address)}]"
        return "OCCUPANCY_MAX" if address == OCCUPANCY_MAX else "LATE_CELLS"

    @staticmethod
    def show(address, value):
        if address in MIN_RESIDUAL and value == monitor.NONE_JUDGED:
            return "0x7FFF"
        return str(value)

    # Pin-to-pin latency

    def check_latency(self, records, finals):
        """Every judged frame against the stated arithmetic, per cell and per class."""
        wire = defaultdict(list)
        for slot in self.run.fabric["cells"] + self.run.fabric["dropped"]:
            wire[slot.data].append(slot.end_ns)
        clears = self.windows()
        since = clears[-1][1] if clears else float("-inf")
        worst = {}
        least = {}
        wrong = []
        self.held_after_take = 0
        for record in records:
            if record["judged"] is not True or record["take"].time < since:
                continue
            ends = wire.get(record["cell"].data)
            if not ends:
                continue
            end = ends.pop(0)

            # A cell taken just before a link loss waits in the transmit FIFO
            # until the relink. Its destination was held before the cell left,
            # so the contract does not cover its frames.
            if self.holds.during(record["dest"], record["take"].time, end) is not False:
                self.held_after_take += 1
                continue
            admission, residual = record["admission"], record["residual"]
            first = record["first"]["last_ns"]
            bound = monitor.bound_ns(admission.budget, residual)
            span = end - first
            cls = record["cls"]
            least[cls] = min(least.get(cls, residual), residual)

            # The take fell in tick T and the first frame became visible in tick S,
            # so the span lies between T - S - 1 ticks and the stated bound
            if not (admission.budget - residual - 1) * monitor.TICK_NS < span < bound:
                wrong.append(f"monitor: a cell of context {record['ctx']} taken at "
                             f"{record['take'].time:.1f} ns with residual {residual} spent "
                             f"{span / 1000:.3f} us from its first frame's last byte at the RGMII "
                             f"pins to its last bit on the fabric, outside the "
                             f"{(admission.budget - residual - 1) * monitor.TICK_NS / 1000:.3f} to "
                             f"{bound / 1000:.3f} us that the residual gives")
            for frame in record["ends"]:
                if frame is None:
                    continue
                latency = end - frame["last_ns"]
                if latency > worst.get(cls, (0.0, 0, 0))[0]:
                    worst[cls] = (latency, admission.budget, residual)
        for text in wrong[:5]:
            self.result.fail(text)
        if len(wrong) > 5:
            self.result.fail(f"monitor: {len(wrong) - 5} more cells outside their residual's span")

        for cls, (latency, budget, residual) in sorted(worst.items()):
            read = finals.get(MIN_RESIDUAL[cls])
            if read is None or read == monitor.NONE_JUDGED:
                continue
            bound = monitor.bound_ns(budget, read)
            if latency >= bound:
                self.result.fail(f"monitor: class {cls} worst judged latency "
                                 f"{latency / 1000:.3f} us is not below the "
                                 f"{bound / 1000:.3f} us of MIN_RESIDUAL {read}")
            self.result.figures["model"].append(
                f"monitor class {cls}: least residual {least[cls]}, MIN_RESIDUAL {read}, worst "
                f"judged latency {latency / 1000:.2f} us against {bound / 1000:.2f} us")

    def check(self):
        self.match_admissions()
        records = self.match_takes()
        self.mark_tiers(records)
        self.judge(records)
        self.buffer_levels()
        finals = self.check_reads(records)
        missing = [self.name(address) for address in READS if address not in finals]
        if missing:
            self.result.fail(f"monitor: {', '.join(missing)} not read at the end")
        self.check_latency(records, finals)

        clears = self.windows()
        since = clears[-1][1] if clears else float("-inf")
        recent = [record for record in records if record["take"].time > since]
        counts = dict(judged=sum(1 for record in recent if record["judged"] is True),
                      excluded=sum(1 for record in recent if record["judged"] is False),
                      maybe=sum(1 for record in recent if record["judged"] is None),
                      behind=sum(1 for record in recent if record.get("only_behind")),
                      late=sum(1 for record in recent if record["judged"] is True
                               and monitor.late(record["residual"])))
        late = finals.get(LATE_CELLS)
        occupancy = finals.get(OCCUPANCY_MAX)
        wanted = self.wanted
        for name in sorted(set(wanted) - KEYS):
            self.result.fail(f"monitor: unknown key {name!r}")
        if counts["judged"] < wanted.get("judged_at_least", 1):
            self.result.fail(f"monitor: {counts['judged']} takes judged for certain, the scenario "
                             f"needs {wanted.get('judged_at_least', 1)}")
        if counts["excluded"] < wanted.get("excluded_at_least", 0):
            self.result.fail(f"monitor: {counts['excluded']} takes left out by the rule, the "
                             f"scenario needs {wanted['excluded_at_least']}")
        if counts["behind"] < wanted.get("behind_at_least", 0):
            self.result.fail(f"monitor: {counts['behind']} takes left out only for the tier-2 "
                             f"cells ahead of them, the scenario needs "
                             f"{wanted['behind_at_least']}")
        if counts["maybe"] > wanted.get("maybe_at_most", float("inf")):
            self.result.fail(f"monitor: {counts['maybe']} takes on the edge of the rule, the "
                             f"scenario allows {wanted['maybe_at_most']}")
        bounds = wanted.get("late")
        if bounds is not None and late is not None and \
                not bounds.get("min", 0) <= late <= bounds.get("max", float("inf")):
            self.result.fail(f"monitor: LATE_CELLS {late}, the scenario needs {bounds}")
        least = wanted.get("occupancy_at_least")
        if least is not None and occupancy is not None and occupancy < least:
            self.result.fail(f"monitor: OCCUPANCY_MAX {occupancy}, the scenario needs {least}")
        peak = max(level for _, level in self.levels)
        self.result.figures["model"].append(
            f"monitor: judged {counts['judged']}, left out {counts['excluded']} "
            f"({counts['behind']} behind tier 2 only), on the edge "
            f"{counts['maybe']}, LATE_CELLS {late} against {counts['late']} judged late, "
            f"OCCUPANCY_MAX {occupancy}, probe peak {peak}, held between take and wire "
            f"{self.held_after_take}")


def check(run, sent):
    if run.scenario.get("monitor") is None:
        return
    if run.tap is None:
        run.result.fail("monitor: needs the monitor probe and the cell tap, which the gate-level "
                        "build leaves out")
        return
    Judge(run, sent).check()
