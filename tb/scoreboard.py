"""Checks the logs of one top-level run against the scenario and the reference model."""

import json
from collections import defaultdict
from pathlib import Path

from hsmodel.cell import decode_header, unpack_cell
from hsmodel.classify import Classifier
from hsmodel.ethernet import check_frame
from hsmodel.packer import pack

import logs
import regmap

LATENCY_NS = 15_000.0
STOP_TO_LAST_CELL_NS = 1_000.0
DEFAULT_PCP_CLASS = [3, 3, 2, 2, 1, 1, 0, 0]

# Allowances around disturbances, in ns
XOFF_RELEASE = 1_000.0
RELINK = 30_000.0
CORRUPT_HOLD = 5_000.0
RESET_BEFORE = 30_000.0
RESET_AFTER = 2_000.0
PORT_RESET_MARGIN = 20_000.0

ALL_PORTS = frozenset(range(8))
STATUS_COUNTER = dict(fcs="fcs_errors", runt="runts", oversize="oversize", code="code_errors",
                      unmapped="unmapped_drops")


class Result:
    def __init__(self):
        self.failures = []
        self.figures = dict(frames=0, delivered=0, cells=0, drops=0, reset_losses=0,
                            damaged=0, worst_latency_us=None)

    def fail(self, text):
        self.failures.append(text)

    def summary(self):
        figures = self.figures
        worst = figures["worst_latency_us"]
        worst = "n/a" if worst is None else f"{worst:.2f} us"
        text = (f"frames {figures['frames']}, delivered {figures['delivered']}, "
                f"cells {figures['cells']}, drops {figures['drops']}, "
                f"reset losses {figures['reset_losses']}, worst latency {worst}")
        if figures.get("cell_rate"):
            text += f", {figures['cell_rate']:.2f} M cells/s"
        if figures["damaged"]:
            text += f", damaged by reset {figures['damaged']}"
        for what, last, relink in figures.get("link_loss", []):
            relink = "none" if relink is None else f"{relink / 1000:.2f} us"
            text += f"; {what}: last cell start +{last:.0f} ns, relink {relink}"
        return text


def overlaps(start, end, intervals):
    return any(low <= end and start <= high for low, high in intervals)


def read_bench(path):
    bench = dict(go=None, marks=[], pin=[], errors=[], unknown=[], counters={}, done=None)
    for number, fields in logs.lines(path):
        kind = fields[0]
        if kind == "G":
            bench["go"] = float(fields[1]) / 1000
        elif kind == "M":
            bench["marks"].append((float(fields[1]) / 1000, int(fields[2])))
        elif kind == "P":
            bench["pin"].append((float(fields[1]) / 1000, fields[2] == "1"))
        elif kind == "E":
            bench["errors"].append(" ".join(fields[1:]))
        elif kind == "Z":
            bench["unknown"].append(" ".join(fields[1:]))
        elif kind == "Q":
            bench["counters"][int(fields[1], 16)] = (fields[2], fields[3])
        elif kind == "DONE":
            bench["done"] = float(fields[1]) / 1000
        else:
            raise logs.LogError(f"bench.log:{number}: cannot read {kind}")
    return bench


class Run:
    def __init__(self, directory):
        self.directory = Path(directory)
        self.result = Result()
        self.scenario = json.loads((self.directory / "scenario.json").read_text())
        self.frames = json.loads((self.directory / "frames.json").read_text())
        self.mark_names = {int(key): text for key, text in
                           json.loads((self.directory / "marks.json").read_text()).items()}
        self.bench = read_bench(self.directory / "bench.log")
        self.fabric = logs.read_fabric(self.directory / "fabric.log")
        self.fc = logs.read_fc(self.directory / "fc.log")
        self.phy = [logs.read_phy(self.directory / f"port{port}.log") for port in range(8)]

    # Disturbances

    def reset_windows(self):
        """(domain, start, end) from the marks around every reset."""
        opened = {}
        windows = []
        for time, number in self.bench["marks"]:
            words = self.mark_names.get(number, "").split()
            if len(words) == 3 and words[0] == "reset":
                if words[2] == "start":
                    opened[words[1]] = time
                elif words[1] in opened:
                    windows.append((words[1], opened.pop(words[1]), time))
        for domain, start in opened.items():
            self.result.fail(f"reset of {domain} at {start:.0f} ns never ended")
            windows.append((domain, start, float("inf")))
        return windows

    def exposure(self):
        """Per port, time ranges in which a frame may be lost to a reset."""
        ranges = defaultdict(list)
        for domain, start, end in self.windows:
            if domain in ("core", "tx", "pin"):
                ports = ALL_PORTS
                low, high = start - RESET_BEFORE, end + RESET_AFTER
            elif domain.startswith("rx"):
                ports = {int(domain[2:])}
                low, high = start - PORT_RESET_MARGIN, end + PORT_RESET_MARGIN
            else:
                continue
            for port in ports:
                ranges[port].append((low, high))
        return ranges

    def held(self):
        """Per destination, time ranges in which it was flow-controlled or the link was down."""
        held = defaultdict(list)
        everyone = []

        changes = self.fc["xoff"]
        for index, (time, vector) in enumerate(changes):
            until = changes[index + 1][0] if index + 1 < len(changes) else float("inf")
            for dest in range(32):
                if vector >> dest & 1:
                    held[dest].append((time, until + XOFF_RELEASE))

        stopped = None
        for time, running in self.fc["clock"]:
            if not running:
                stopped = time
            elif stopped is not None:
                everyone.append((stopped, time + RELINK))
                stopped = None
        if stopped is not None:
            everyone.append((stopped, float("inf")))

        wrong = None
        for time, ppm in self.fc["ppm"]:
            if abs(ppm) > 1000 and wrong is None:
                wrong = time
            elif abs(ppm) <= 1000 and wrong is not None:
                everyone.append((wrong, time + RELINK))
                wrong = None
        if wrong is not None:
            everyone.append((wrong, float("inf")))

        everyone += [(time, time + CORRUPT_HOLD) for time in self.fc["corrupt"]]
        everyone += [(start, end + RELINK) for domain, start, end in self.windows
                     if not domain.startswith("rx")]
        for dest in range(32):
            held[dest] += everyone
        return held

    # Checks

    def check_bench(self):
        if self.bench["done"] is None:
            self.result.fail("the bench did not finish (no DONE line in bench.log)")
        if self.bench["go"] is None:
            self.result.fail("traffic never started")
        for text in self.bench["errors"]:
            self.result.fail(f"bench: {text}")
        for text in self.bench["unknown"]:
            self.result.fail(f"unknown value on an output: {text}")

    def sent_frames(self):
        """Every frame the PHYs put on the wire, with its expected outcome."""
        vlans = {int(vid): dest for vid, dest in self.scenario.get("vlans", {}).items()}
        classifier = Classifier(vlans, self.scenario.get("port_vid", [1] * 8),
                                self.scenario.get("pcp_class", DEFAULT_PCP_CLASS))
        by_key = {(frame["port"], frame["id"]): frame for frame in self.frames}
        sent = []
        for port in range(8):
            for record in self.phy[port]["frames"]:
                frame = by_key.get((port, record.id))
                if frame is None:
                    self.result.fail(f"port {port} sent frame {record.id}, which is not in frames.json")
                    continue
                data = bytes.fromhex(frame["data"])
                status, ctx = classifier.classify(port, data)
                if frame["rx_error_at"] >= 0:
                    status, ctx = "code", None
                sent.append(dict(port=port, id=record.id, data=data, status=status, ctx=ctx,
                                 last_ns=record.last_ns, delivered=None))
        self.result.figures["frames"] = len(sent)
        return sent

    def check_slots(self):
        tolerated = [(start, end + PORT_RESET_MARGIN) for domain, start, end in self.windows
                     if domain in ("tx", "pin")]
        for time, frame_word in self.fabric["bad"]:
            if not overlaps(time, time, tolerated):
                self.result.fail(f"bad slot at {time:.1f} ns (frame lane {frame_word:08x})")
        for time, reason in self.fabric["unlocks"]:
            if not overlaps(time, time, tolerated) and time < (self.bench["done"] or float("inf")):
                self.result.fail(f"fabric receiver lost lock at {time:.1f} ns ({reason})")
        allowed = self.scenario.get("expect_bad_cells", 0)
        bad = [slot for slot in self.fabric["cells"] if not slot.crc_good]
        if len(bad) != allowed:
            self.result.fail(f"{len(bad)} cells with an inverted CRC, expected {allowed}")

    def recover(self):
        """Unpack cells per context, reassemble frames, record close points."""
        truncating = [(start, end + RELINK) for domain, start, end in self.windows
                      if domain in ("core", "tx", "pin")]
        streams = defaultdict(list)
        partial = {}
        cut_starts = sorted(start for start, _ in truncating)
        passed = defaultdict(int)
        last_cell = {}
        delivered = []
        cells = [slot for slot in self.fabric["cells"] if slot.crc_good]
        self.result.figures["cells"] = len(cells)

        for slot in cells:
            header = decode_header(slot.data)
            if header["type"] or header["reserved"] or header["seq"]:
                self.result.fail(f"cell at {slot.start_ns:.1f} ns has header {slot.data[:4].hex()}")
            ctx = header["dest"] * 4 + header["cls"]
            try:
                segments = unpack_cell(slot.data)
            except ValueError as error:
                self.result.fail(f"cell at {slot.start_ns:.1f} ns, context {ctx}: {error}")
                continue
            in_reset = overlaps(slot.start_ns, slot.start_ns, truncating)
            last_cell[ctx] = slot.start_ns

            # A reset may discard queued and open cells anywhere in its window
            behind = sum(1 for start in cut_starts if start <= slot.start_ns)
            if behind > passed[ctx]:
                passed[ctx] = behind
                partial.pop(ctx, None)
            if in_reset:
                streams[ctx].append(("cut", slot.start_ns))

            for segment in segments:
                pending = partial.get(ctx)
                if segment.first:
                    if pending is not None:
                        if not in_reset:
                            self.result.fail(f"context {ctx}: frame from port {pending[0]} cut "
                                             f"at {slot.start_ns:.1f} ns")
                        streams[ctx].append(("cut", slot.start_ns))
                    pending = (segment.port, b"")
                elif pending is None or pending[0] != segment.port:
                    if not in_reset:
                        self.result.fail(f"context {ctx}: continuation from port {segment.port} "
                                         f"without its start at {slot.start_ns:.1f} ns")
                    partial.pop(ctx, None)
                    streams[ctx].append(("cut", slot.start_ns))
                    continue
                pending = (pending[0], pending[1] + segment.data)
                if segment.last:
                    delivered.append(dict(ctx=ctx, port=pending[0], data=pending[1],
                                          end_ns=slot.end_ns, in_reset=in_reset))
                    partial.pop(ctx, None)
                else:
                    partial[ctx] = pending
            used = 4 + sum(2 + len(segment.data) for segment in segments)
            if not in_reset:
                streams[ctx].append(("cell", slot.data, 64 - used >= 3, segments, slot.start_ns))

        for ctx, pending in partial.items():
            if not any(start > last_cell[ctx] for start in cut_starts):
                self.result.fail(f"context {ctx}: frame from port {pending[0]} never finished")
        return delivered, streams

    def check_model(self, streams):
        """The cells of each context against the packing model, between cuts."""
        resets = [start for domain, start, _ in self.windows if domain in ("core", "tx", "pin")]
        for ctx, stream in streams.items():
            epochs = [[]]
            for entry in stream:
                if entry[0] == "cut":
                    epochs.append([])
                else:
                    epochs[-1].append(entry)

            for number, epoch in enumerate(epochs):
                # An epoch followed by a reset may have lost its open cell
                truncated = number + 1 < len(epochs) or \
                    any(start > epoch[-1][4] for start in resets if epoch)
                if number > 0:
                    # Resume where a cell opens with the start of a frame
                    while epoch and not (epoch[0][3] and epoch[0][3][0].first):
                        epoch = epoch[1:]
                events = []
                frame = None
                for _, data, closed_early, segments, _ in epoch:
                    for segment in segments:
                        frame = (segment.port, b"") if segment.first else frame
                        frame = (frame[0], frame[1] + segment.data)
                        if segment.last:
                            events.append(("frame", ctx, frame[0], frame[1]))
                    if closed_early:
                        events.append(("close", ctx))
                expected = pack(events).get(ctx, [])
                observed = [entry[1] for entry in epoch]
                if truncated:
                    observed = observed[:len(expected)]
                if observed != expected:
                    for index, (seen, model) in enumerate(zip(observed, expected)):
                        if seen != model:
                            break
                    else:
                        index = min(len(observed), len(expected))
                    self.result.fail(f"context {ctx}: cell {index} of epoch {number} differs from "
                                     f"the model ({len(observed)} cells seen, {len(expected)} expected)")

    def match(self, sent, delivered):
        queues = defaultdict(dict)
        for index, frame in enumerate(sent):
            if frame["status"] == "good":
                queues[(frame["port"], frame["ctx"])][frame["data"]] = index
        position = defaultdict(lambda: -1)
        by_data = {frame["data"]: frame for frame in sent}

        for frame in delivered:
            key = (frame["port"], frame["ctx"])
            index = queues[key].get(frame["data"])
            if index is None:
                origin = by_data.get(frame["data"])
                if origin is None and frame["in_reset"] and check_frame(frame["data"])[0] != "good":
                    # Cells flushed by a reset can join the head and tail of
                    # two frames, which the far end drops on the FCS.
                    self.result.figures["damaged"] += 1
                    continue
                if origin is None:
                    self.result.fail(f"context {frame['ctx']}: unknown {len(frame['data'])}-byte "
                                     f"frame from port {frame['port']}")
                elif origin["status"] != "good":
                    self.result.fail(f"port {frame['port']} frame {origin['id']} ({origin['status']}) "
                                     f"was delivered")
                else:
                    self.result.fail(f"port {frame['port']} frame {origin['id']} arrived in context "
                                     f"{frame['ctx']}, expected {origin['ctx']}")
                continue
            if sent[index]["delivered"] is not None:
                self.result.fail(f"port {frame['port']} frame {sent[index]['id']} delivered twice")
                continue
            if index < position[key]:
                self.result.fail(f"port {frame['port']} frame {sent[index]['id']} out of order in "
                                 f"context {frame['ctx']}")
            position[key] = max(position[key], index)
            sent[index]["delivered"] = frame["end_ns"]
        self.result.figures["delivered"] = sum(1 for frame in sent if frame["delivered"] is not None)

    def check_latency(self, sent):
        held = self.held()
        worst = None
        for frame in sent:
            if frame["delivered"] is None:
                continue
            latency = frame["delivered"] - frame["last_ns"]
            if latency < 0:
                self.result.fail(f"port {frame['port']} frame {frame['id']} left before it arrived")
            dest = frame["ctx"] >> 2
            if overlaps(frame["last_ns"], frame["last_ns"] + LATENCY_NS, held[dest]):
                continue
            worst = latency if worst is None else max(worst, latency)
            if latency > LATENCY_NS:
                self.result.fail(f"port {frame['port']} frame {frame['id']} took {latency / 1000:.2f} us")
        if worst is not None:
            self.result.figures["worst_latency_us"] = worst / 1000

    def counter(self, name, address):
        entry = self.bench["counters"].get(address)
        if entry is None:
            self.result.fail(f"counter {name} was not read")
            return None
        value, status = entry
        if status != "a0":
            self.result.fail(f"counter {name} read with status {status}")
            return None
        return int(value, 16)

    def check_counters(self, sent):
        exposed = self.exposure()

        # A board reset clears the counters, so only later frames count
        pin = [(start, end) for domain, start, end in self.windows if domain == "pin"]
        cleared = max(pin) if pin else None

        def bounds(frames):
            low = high = 0
            for frame in frames:
                if cleared is not None and frame["last_ns"] < cleared[0]:
                    continue
                risky = overlaps(frame["last_ns"], frame["last_ns"], exposed[frame["port"]])
                high += 1
                low += not risky
            return low, high

        def compare(name, address, frames, spare=0):
            value = self.counter(name, address)
            if value is None:
                return None
            low, high = bounds(frames)
            high += spare
            if not low <= value <= high:
                expected = str(low) if low == high else f"{low} to {high}"
                self.result.fail(f"{name} is {value}, expected {expected}")
            return value

        drops = 0
        for port in range(8):
            mine = [frame for frame in sent if frame["port"] == port]
            # A good frame cut by a reset may be counted as an error instead
            cut = bounds([frame for frame in mine if frame["status"] == "good"])
            cut = cut[1] - cut[0]
            for status, name in STATUS_COUNTER.items():
                compare(f"port{port}.{name}", regmap.port_counter(port, name),
                        [frame for frame in mine if frame["status"] == status], cut)

            lost = self.counter(f"port{port}.lost_no_space", regmap.port_counter(port, "lost_no_space"))
            if lost:
                self.result.fail(f"port {port} lost {lost} frames for lack of FIFO space")

            # Every good frame that is missing must be an admission drop or a reset loss
            missing = [frame for frame in mine if frame["status"] == "good" and frame["delivered"] is None]
            value = compare(f"port{port}.admission_drops", regmap.port_counter(port, "admission_drops"),
                            missing)
            risky = [frame for frame in missing
                     if overlaps(frame["last_ns"], frame["last_ns"], exposed[port])]
            self.result.figures["reset_losses"] += len(risky)
            if value is not None:
                drops += value
            if self.scenario.get("no_admission_drops") and value:
                self.result.fail(f"port {port} dropped {value} frames at admission")
            allowed = self.scenario.get("drop_destinations")
            if allowed is not None:
                for frame in missing:
                    if frame not in risky and frame["ctx"] >> 2 not in allowed:
                        self.result.fail(f"port {port} frame {frame['id']} to destination "
                                         f"{frame['ctx'] >> 2} was dropped")
        self.result.figures["drops"] = drops

        # Cell counts, when nothing was reset
        if not self.windows:
            cells = self.result.figures["cells"]
            for name in ("dequeued",):
                value = self.counter(name, regmap.global_counter(name))
                if value is not None and value != cells:
                    self.result.fail(f"{name} is {value}, but {cells} cells reached the fabric")
            value = self.counter("tx.cell_slots", regmap.tx_counter("cell_slots"))
            if value is not None and value != cells:
                self.result.fail(f"tx.cell_slots is {value}, but {cells} cells reached the fabric")
            closed = [self.counter(name, regmap.global_counter(name))
                      for name in ("closed_full", "closed_deadline", "closed_idle")]
            enqueued = self.counter("enqueued", regmap.global_counter("enqueued"))
            if None not in closed and enqueued is not None and sum(closed) != enqueued:
                self.result.fail(f"closed cells {closed} do not add up to {enqueued} enqueued")
        for name in ("ecc_uncorrected", "ptr_parity"):
            value = self.counter(name, regmap.global_counter(name))
            if value:
                self.result.fail(f"{name} is {value}")

    def check_link_loss(self):
        """Time from a lost fc_clk or a wrong frequency to the last cell that started."""
        events = []
        clock = self.fc["clock"]
        for index, (time, running) in enumerate(clock):
            if not running:
                back = next((t for t, up in clock[index + 1:] if up), float("inf"))
                events.append((time, back, "fc_clk stop"))
        ppm = self.fc["ppm"]
        for index, (time, value) in enumerate(ppm):
            if abs(value) > 1000:
                back = next((t for t, v in ppm[index + 1:] if abs(v) <= 1000), float("inf"))
                events.append((time, back, f"fc_clk at {value:+.0f} ppm"))

        starts = sorted(slot.start_ns for slot in self.fabric["cells"])
        self.result.figures["link_loss"] = []
        for time, back, what in events:
            during = [start for start in starts if time <= start < back]
            last = max(during) - time if during else 0.0
            after = [start for start in starts if start >= back]
            relink = after[0] - back if after and back != float("inf") else None
            self.result.figures["link_loss"].append((what, last, relink))
            if last >= STOP_TO_LAST_CELL_NS:
                self.result.fail(f"{what} at {time:.0f} ns: a cell started {last:.0f} ns later")

    def measure_rate(self, sent):
        """Cells per second while the ports were sending, in millions."""
        ends = [frame["last_ns"] for frame in sent]
        if len(ends) < 2:
            return
        first, last = min(ends), max(ends)
        cells = sum(1 for slot in self.fabric["cells"] if first <= slot.start_ns <= last)
        if last - first > 10_000:
            self.result.figures["cell_rate"] = cells / (last - first) * 1000

    def check(self):
        self.check_bench()
        self.windows = self.reset_windows()
        sent = self.sent_frames()
        self.check_slots()
        delivered, streams = self.recover()
        self.check_model(streams)
        self.match(sent, delivered)
        self.check_latency(sent)
        self.check_counters(sent)
        self.check_link_loss()
        self.measure_rate(sent)
        return self.result


def check(directory):
    try:
        return Run(directory).check()
    except (logs.LogError, OSError, ValueError, KeyError) as error:
        result = Result()
        result.fail(f"{type(error).__name__}: {error}")
        return result
