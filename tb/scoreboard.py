"""Checks the logs of one top-level run against the scenario and the reference model."""

import hashlib
import json
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

from hsmodel.cell import decode_header, unpack_cell
from hsmodel.classify import Classifier
from hsmodel.ethernet import check_frame
from hsmodel.packer import pack
from hsmodel import seq

import lanes
import logs
import monitor_checks
import regmap
import stimgen
import tap_checks

LATENCY_NS = 15_000.0
STOP_TO_LAST_CELL_NS = 1_000.0

# A cell may still reach an unlocked far end until this long after the end of
# the first good word that reports the loss, the budget for a lost word lock
REPORT_TO_LAST_CELL_NS = 80.0

# The fc_clk monitor takes a returning clock back after two good windows, and
# the first can be good with 28 edges in it, so no word that ends sooner
# reaches a fresh receiver
CLOCK_BACK_NS = 28 * 6.667 + 32 * 6.667
FORCED_LOSSES = ("reset", "corrupt", "lane")
DEFAULT_PCP_CLASS = [3, 3, 2, 2, 1, 1, 0, 0]

# Allowances around disturbances, in ns
XOFF_RELEASE = 1_000.0
RELINK = 30_000.0
CORRUPT_HOLD = 5_000.0
RESET_BEFORE = 30_000.0
RESET_AFTER = 2_000.0
PORT_RESET_MARGIN = 20_000.0

# A frame may be looked up this long after its last byte, and counted this
# long before a CLEAR sweep starts
LOOKUP_DELAY = 5_000.0
COUNT_DELAY = 2_000.0

# Frames routed by the old and the new map copy may overlap this much in
# last-byte time, because the ports are served round robin
SWAP_SKEW = 2_000.0

# An uncorrectable buffer word flips data bits 0 and 1 of cell word 0 or 4
INJECTED_BYTES = (7, 39)
INJECTED_MASK = 0x03

# A port that leaves reset inside a frame has not seen the line idle, so the
# rest of the frame is one code error, whatever its first bytes. Within two
# byte times of either end of the frame the outcome is left to the other checks.
REOPEN_MARGIN = 16.0

# An SEQ_ENABLE write reaches a cell offered up to this long after it, because
# the stamp comes ahead of the buffer's output
ENABLE_SKEW = 2_000.0

# A reset may flush cells that left the buffer this long before it started
FLUSH_BEFORE = 5_000.0
SEQ_REPORTS = 10
CORE_CYCLE_NS = 1000.0 / 90.0

ALL_PORTS = frozenset(range(8))

# Buffer cells, and the largest reservation, ceil(1,522 / 58) + 1
NUM_CELLS = 2048
MAX_RESERVATION = 28

STATUS_COUNTER = dict(fcs="fcs_errors", runt="runts", oversize="oversize", code="code_errors",
                      unmapped="unmapped_drops")

# Inputs of BUILD_ID after the RTL, in the order of the interface page
BUILD_ID_FILES = ("flow/synth.tcl", "constraints/holt_seg.lpf", "flow/floorplan.py",
                  "flow/pnr.sh", "flow/release.txt")


def build_id_files(root):
    """The files BUILD_ID covers: packages, the other RTL sorted by path, then the flow files."""
    shared = "rtl/pkg/hs_pkg.sv"
    packages = [shared] + sorted(str(path.relative_to(root)) for path in root.glob("rtl/*/*_pkg.sv")
                                 if str(path.relative_to(root)) != shared)
    others = sorted(str(path.relative_to(root)) for path in root.glob("rtl/*/*.sv")
                    if str(path.relative_to(root)) not in packages)
    return packages + others + list(BUILD_ID_FILES)


def build_id(root):
    """First four bytes of the SHA-256 of those files joined, as a big-endian word."""
    digest = hashlib.sha256()
    for name in build_id_files(root):
        digest.update((root / name).read_bytes())
    return int.from_bytes(digest.digest()[:4], "big")


def release_version(root):
    """VERSION from the release number in flow/release.txt, such as 1.2.0."""
    text = (root / "flow" / "release.txt").read_text().strip()
    parts = text.split(".")
    if len(parts) != 3 or not all(part.isdigit() and int(part) < 256 for part in parts):
        raise ValueError(f"flow/release.txt holds {text!r}, not a release number such as 1.2.0")
    major, minor, patch = map(int, parts)
    return major << 16 | minor << 8 | patch


class Result:
    def __init__(self):
        self.failures = []
        self.figures = dict(frames=0, delivered=0, cells=0, drops=0, reset_losses=0,
                            damaged=0, far_end_losses=0, worst_latency_us=None, model=[])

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
        if figures["far_end_losses"]:
            text += f", lost at the far end {figures['far_end_losses']}"
        for what, last, relink in figures.get("link_loss", []):
            relink = "none" if relink is None else f"{relink / 1000:.2f} us"
            text += f"; {what}: last cell start +{last:.0f} ns, relink {relink}"
        if figures.get("least_free"):
            least, time = figures["least_free"]
            text += f", least free {least} cells at {time / 1000:.1f} us"
        for number, (old, new) in enumerate(figures.get("swaps", []), 1):
            text += f"; swap {number}: {old} frames by the old copy and {new} by the new near it"
        for port, frame_id, into in figures.get("tails", []):
            text += f"; port {port} reopened {into / 1000:.2f} us into frame {frame_id}"
        for line in figures["model"]:
            text += f"; {line}"
        return text


def without_stamp(data):
    """The cell with header bits 22:0 cleared, as the packing model writes it."""
    return data[:1] + bytes([data[1] & 0x80]) + bytes(2) + data[4:]


def overlaps(start, end, intervals):
    return any(low <= end and start <= high for low, high in intervals)


def read_bench(path):
    bench = dict(go=None, marks=[], pin=[], errors=[], unknown=[], counters={}, deposits=[],
                 least_free=[], done=None, reads=[])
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

            # Every recorded read in order, with the mark before it
            last_mark = bench["marks"][-1][1] if bench["marks"] else None
            bench["reads"].append((int(fields[1], 16), fields[2], fields[3], last_mark))
        elif kind == "A":
            bench["least_free"].append((float(fields[1]) / 1000, int(fields[2])))
        elif kind == "K":
            bench["deposits"].append((float(fields[1]) / 1000, int(fields[2], 16), int(fields[3], 16)))
        elif kind == "DONE":
            bench["done"] = float(fields[1]) / 1000
        else:
            raise logs.LogError(f"bench.log:{number}: cannot read {kind}")
    return bench


TapCell = namedtuple("TapCell", "offered_ns taken_ns bad data")


def read_tap(path):
    """Cells as they left the buffer, core reset levels and SEQ_ENABLE values (None if unknown)."""
    log = dict(cells=[], resets=[], enables=[], broken=[], count=None)
    for number, fields in logs.lines(path):
        try:
            if fields[0] == "C":
                data = bytes.fromhex(fields[4])
                if len(data) != 64:
                    raise ValueError("cell is not 64 bytes")
                log["cells"].append(TapCell(logs._ns(fields[1]), logs._ns(fields[2]),
                                            fields[3] == "1", data))
            elif fields[0] == "R":
                log["resets"].append((logs._ns(fields[1]), fields[2] == "1"))
            elif fields[0] == "S":
                value = None if any(digit in "xXzZ" for digit in fields[2]) else int(fields[2], 16)
                log["enables"].append((logs._ns(fields[1]), value))
            elif fields[0] == "X":
                log["broken"].append((logs._ns(fields[1]), int(fields[2])))
            elif fields[0] == "N":
                log["count"] = int(fields[1])
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError) as error:
            raise logs.LogError(f"{Path(path).name}:{number}: cannot read ({error})") from None
    if log["count"] is None:
        raise logs.LogError(f"{Path(path).name} has no summary line, so the run did not end "
                            f"cleanly")
    if log["count"] != len(log["cells"]):
        raise logs.LogError(f"{Path(path).name} lists {len(log['cells'])} cells but counted "
                            f"{log['count']}")
    return log


class Run:
    def __init__(self, directory, gate_level=False):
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
        # The gate-level bench has no slot probe, because the netlist is flat
        self.slots = None if gate_level else logs.read_slots(self.directory / "slots.log")
        self.tap = None if gate_level else read_tap(self.directory / "cells.log")
        maps = self.directory / "maps.json"
        self.maps = [{int(vid): dest for vid, dest in table.items()}
                     for table in json.loads(maps.read_text())] if maps.is_file() else []
        self.taps = tap_checks.Taps(self)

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

    def mark_windows(self, kind):
        """(start, end) between the marks "<kind> ... start" and "<kind> ... end"."""
        opened = None
        windows = []
        for time, number in self.bench["marks"]:
            words = self.mark_names.get(number, "").split()
            if not words or words[0] != kind:
                continue
            if words[-1] == "start":
                opened = time
            elif words[-1] == "end" and opened is not None:
                windows.append((opened, time))
                opened = None
        if opened is not None:
            self.result.fail(f"{kind} at {opened:.0f} ns never ended")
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
        for port, captures in self.taps.exposure().items():
            ranges[port] += captures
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
        everyone += [(start, end + RELINK) for start, end in lanes.pattern_spans(self.fc)]
        for time in self.forced_losses():
            relock = next((lock for lock in self.fabric["locks"] if lock > time), float("inf"))
            everyone.append((time, relock + RELINK))
        everyone += [(start, end + RELINK) for domain, start, end in self.windows
                     if not domain.startswith("rx")]

        # Forced training (LINK_CTRL) sends no cell either
        training = None
        for time, train in self.fabric["modes"]:
            if train and training is None:
                training = time
            elif not train and training is not None:
                everyone.append((training, time))
                training = None
        if training is not None:
            everyone.append((training, float("inf")))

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
        swaps = self.mark_windows("swap")
        if len(swaps) != len(self.maps):
            self.result.fail(f"{len(self.maps)} map swaps were written but {len(swaps)} were marked")
            swaps = swaps[:len(self.maps)]
        epochs = [classifier]
        for table in self.maps:
            epochs.append(Classifier(table, self.scenario.get("port_vid", [1] * 8),
                                     self.scenario.get("pcp_class", DEFAULT_PCP_CLASS)))
        sent = []
        for port in range(8):
            for record in self.phy[port]["frames"]:
                frame = by_key.get((port, record.id))
                if frame is None:
                    self.result.fail(f"port {port} sent frame {record.id}, which is not in frames.json")
                    continue
                data = bytes.fromhex(frame["data"])

                # Maps the lookup may have used: the one in force at the last
                # byte, and the next one too when a swap was close
                epoch = sum(1 for _, end in swaps if end <= record.last_ns)
                options = [epochs[epoch].classify(port, data)]
                if epoch < len(swaps) and record.last_ns + LOOKUP_DELAY >= swaps[epoch][0]:
                    options.append(epochs[epoch + 1].classify(port, data))
                status, ctx = options[0]
                if any(option[0] != status for option in options):
                    self.result.fail(f"port {port} frame {record.id} is mapped in one copy and "
                                     f"unmapped in the other near a swap, which the scoreboard "
                                     f"cannot judge")
                if frame["rx_error_at"] >= 0:
                    status, ctx, options = "code", None, [("code", None)]
                sent.append(dict(port=port, id=record.id, data=data, status=status, ctx=ctx,
                                 contexts=list(dict.fromkeys(option[1] for option in options)),
                                 epoch=epoch, last_ns=record.last_ns, delivered=None))
        self.result.figures["frames"] = len(sent)
        return sent

    def check_slots(self):
        tolerated = [(start, end + PORT_RESET_MARGIN) for domain, start, end in self.windows
                     if domain in ("tx", "pin")]
        for time, frame_word in self.fabric["bad"]:
            if not overlaps(time, time, tolerated):
                self.result.fail(f"bad slot at {time:.1f} ns (frame lane {frame_word:08x})")
        for time, reason in self.fabric["unlocks"]:
            if reason in FORCED_LOSSES:
                continue
            if not overlaps(time, time, tolerated) and time < (self.bench["done"] or float("inf")):
                self.result.fail(f"fabric receiver lost lock at {time:.1f} ns ({reason})")
        requested = sum(count for _, count in self.fabric["corrupt_requests"])
        if requested != len(self.fabric["damaged"]):
            self.result.fail(f"{requested} fabric slots were to be corrupted, "
                             f"{len(self.fabric['damaged'])} were")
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

        # A tx reset drops only taken cells that the transmit FIFO held, so
        # with the cell tap it cuts only the contexts that lost one
        losing = self.losing_contexts()
        cuts = sorted((start, domain) for domain, start, _ in self.windows
                      if domain in ("core", "tx", "pin"))
        cut_starts = [start for start, _ in cuts]
        passed = defaultdict(int)
        last_cell = {}
        delivered = []
        cells = [(slot, False) for slot in self.fabric["cells"] if slot.crc_good]
        cells += [(slot, True) for slot in self.fabric["dropped"] if slot.crc_good]
        for slot in self.fabric["cells"]:
            if not slot.crc_good:
                repaired = self.repair(slot)
                if repaired is not None:
                    cells.append((repaired, True))
        cells.sort(key=lambda entry: entry[0].start_ns)
        self.result.figures["cells"] = len(cells)

        for slot, lost in cells:
            header = decode_header(slot.data)
            if header["type"] or header["reserved"] >> 1:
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
            behind = sum(1 for start, domain in cuts if start <= slot.start_ns and
                         (domain != "tx" or losing is None or ctx in losing))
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
                    pending = (segment.port, b"", lost)
                elif pending is None or pending[0] != segment.port:
                    if not in_reset:
                        self.result.fail(f"context {ctx}: continuation from port {segment.port} "
                                         f"without its start at {slot.start_ns:.1f} ns")
                    partial.pop(ctx, None)
                    streams[ctx].append(("cut", slot.start_ns))
                    continue
                pending = (pending[0], pending[1] + segment.data, pending[2] or lost)
                if segment.last:
                    delivered.append(dict(ctx=ctx, port=pending[0], data=pending[1],
                                          end_ns=slot.end_ns, in_reset=in_reset,
                                          far_lost=pending[2]))
                    partial.pop(ctx, None)
                else:
                    partial[ctx] = pending
            used = 4 + sum(2 + len(segment.data) for segment in segments)
            if not in_reset:
                streams[ctx].append(("cell", without_stamp(slot.data), 64 - used >= 3, segments,
                                     slot.start_ns))

        # The start mark comes before the reset's QSPI write lands, so a frame whose
        # last cell arrived inside the window may have lost its tail to it as well
        for ctx, pending in partial.items():
            if not any(start > last_cell[ctx] or start <= last_cell[ctx] <= end
                       for start, end in truncating):
                self.result.fail(f"context {ctx}: frame from port {pending[0]} never finished")
        return delivered, streams

    def losing_contexts(self):
        """Contexts with a taken cell that never reached the fabric, or None without the tap."""
        if self.tap is None:
            return None
        arrived = Counter(slot.data for slot in self.fabric["cells"] + self.fabric["dropped"])
        losing = set()
        for cell in self.tap["cells"]:
            if arrived[cell.data]:
                arrived[cell.data] -= 1
            else:
                header = decode_header(cell.data)
                losing.add(header["dest"] * 4 + header["cls"])
        return losing

    def repair(self, slot):
        """The cell as it was before the injected two-bit error, or None."""
        sources = defaultdict(list)
        for frame in self.frames:
            sources[frame["port"]].append(bytes.fromhex(frame["data"]))
        for offset in INJECTED_BYTES:
            data = bytearray(slot.data)
            data[offset] ^= INJECTED_MASK
            try:
                segments = unpack_cell(bytes(data))
            except ValueError:
                continue
            if segments and all(any(segment.data in frame for frame in sources[segment.port])
                                for segment in segments):
                return slot._replace(data=bytes(data))
        self.result.fail(f"cell with an inverted CRC at {slot.start_ns:.1f} ns is not a sent cell "
                         f"with bits 0 and 1 of byte {' or '.join(map(str, INJECTED_BYTES))} flipped")
        return None

    def check_model(self, streams):
        """The cells of each context against the packing model, between cuts."""
        resets = [start for domain, start, _ in self.windows if domain in ("core", "tx", "pin")]
        self.compared = dict(cells=0, closes=0, mismatches=0)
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
                self.compared["cells"] += len(observed)
                self.compared["closes"] += sum(1 for event in events if event[0] == "close")
                if observed != expected:
                    self.compared["mismatches"] += 1
                    for index, (seen, model) in enumerate(zip(observed, expected)):
                        if seen != model:
                            break
                    else:
                        index = min(len(observed), len(expected))
                    self.result.fail(f"context {ctx}: cell {index} of epoch {number} differs from "
                                     f"the model ({len(observed)} cells seen, {len(expected)} expected)")

    def mark_reopen_tails(self, sent, delivered):
        """Frames on the wire when their port left reset: a code error each, never delivered."""
        if not self.windows:
            return
        resets = logs.read_probe(self.directory / "probe.log")["resets"]
        releases = {port: [time for time, asserted in resets[f"rx{port}"] if not asserted]
                    for port in range(8)}
        records = {(port, record.id): record for port in range(8)
                   for record in self.phy[port]["frames"]}
        tails = []
        for frame in sent:
            record = records[(frame["port"], frame["id"])]
            release = next((time for time in releases[frame["port"]]
                            if record.first_ns + REOPEN_MARGIN <= time
                            <= record.last_ns - REOPEN_MARGIN), None)
            if release is None:
                continue
            frame.update(status="code", ctx=None, contexts=[None])
            tails.append((frame["port"], frame["id"], release - record.first_ns))
            for entry in delivered:
                if entry["port"] == frame["port"] and frame["data"].endswith(entry["data"]):
                    self.result.fail(f"port {frame['port']} frame {frame['id']}: its tail after "
                                     f"the port left reset at {release:.1f} ns was delivered")
        self.result.figures["tails"] = tails

    def place_reopen_pattern(self, sent):
        """The frame that the PHY cut with a tail pattern, with its bytes as they went on the wire."""
        wanted = self.scenario.get("reopen_tail")
        if wanted is None:
            return
        port = wanted["port"]
        cuts = []
        ended = False
        for number, fields in logs.lines(self.directory / f"port{port}_tail.log"):
            if fields[0] == "T" and len(fields) == 6:
                cuts.append(tuple(int(field) for field in fields[1:5]) + (int(fields[5], 16),))
            elif fields[0] == "N":
                ended = True
            else:
                raise logs.LogError(f"port{port}_tail.log:{number}: cannot read {fields[0]}")
        if not ended:
            raise logs.LogError(f"port{port}_tail.log has no end line, so the run did not end "
                                f"cleanly")

        # The MAC's first byte after its reset is the one before the release byte
        placed = 0
        for frame_id, filled_from, release_at, sfd_at, fill in cuts:
            frame = next((entry for entry in sent
                          if entry["port"] == port and entry["id"] == frame_id), None)
            if frame is None or release_at < 0:
                continue
            data = bytearray(frame["data"])
            data[filled_from:release_at + 1] = bytes([fill]) * (release_at + 1 - filled_from)
            if sfd_at >= 0:
                data[sfd_at] = 0xD5
            frame["data"] = bytes(data)
            seen = data[release_at - 1:release_at + 3]
            if release_at - 1 < filled_from or len(data) - release_at < 64 or \
                    (wanted["bytes"] == "55d5") != (sfd_at == release_at + 1):
                continue
            placed += 1
            self.result.figures["model"].append(
                f"port {port} frame {frame_id} cut at byte {release_at}, the MAC's first bytes "
                f"after the reopen {seen.hex(' ')}")
        if not placed:
            self.result.fail(f"reopen_tail: no frame of port {port} was cut with the "
                             f"{wanted['bytes']} pattern at least one byte before the release "
                             f"and 64 bytes before its end, so the case was not reached")

    def match(self, sent, delivered):
        queues = defaultdict(dict)
        for index, frame in enumerate(sent):
            if frame["status"] == "good":
                for ctx in frame["contexts"]:
                    queues[(frame["port"], ctx)][frame["data"]] = index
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
            if sent[index]["delivered"] is not None or sent[index].get("far_lost"):
                self.result.fail(f"port {frame['port']} frame {sent[index]['id']} delivered twice")
                continue
            if len(sent[index]["contexts"]) > 1:
                sent[index]["routed"] = sent[index]["contexts"].index(frame["ctx"])
                sent[index]["ctx"] = frame["ctx"]
            if index < position[key]:
                self.result.fail(f"port {frame['port']} frame {sent[index]['id']} out of order in "
                                 f"context {frame['ctx']}")
            position[key] = max(position[key], index)
            if frame["far_lost"]:
                sent[index]["far_lost"] = True
                continue
            sent[index]["delivered"] = frame["end_ns"]
        self.result.figures["delivered"] = sum(1 for frame in sent if frame["delivered"] is not None)
        self.check_swaps(sent)
        self.result.figures["far_end_losses"] = sum(1 for frame in sent if frame.get("far_lost"))

    def check_routes(self, sent, delivered):
        """Frames whose destination and class the scenario gives, judged by where they
        arrived and not by the reference model's mapping."""
        arrivals = defaultdict(list)
        for frame in delivered:
            arrivals[(frame["port"], frame["data"])].append(frame["ctx"])

        for route in self.scenario.get("expected_routes", []):
            port, vid, pcp = route["port"], route["vid"], route.get("pcp")
            wanted = route["destination"] * 4 + route["class"]
            where = f"port {port} VID {vid}" + ("" if pcp is None else f" PCP {pcp}")
            seen = Counter()
            for frame in sent:
                status, tagged, tag_vid, tag_pcp = check_frame(frame["data"])
                if frame["port"] != port or not tagged or tag_vid != vid or status != "good" \
                        or frame["status"] == "code" or pcp not in (None, tag_pcp):
                    continue
                contexts = arrivals[(port, frame["data"])]
                seen.update(f"destination {ctx >> 2} class {ctx & 3}" for ctx in contexts)
                if not contexts:
                    seen["not delivered"] += 1
                    self.result.fail(f"{where}: frame {frame['id']} was not delivered, expected "
                                     f"destination {route['destination']} class {route['class']}")
                elif len(contexts) > 1:
                    self.result.fail(f"{where}: frame {frame['id']} was delivered {len(contexts)} "
                                     f"times")
                elif contexts[0] != wanted:
                    self.result.fail(f"{where}: frame {frame['id']} arrived at destination "
                                     f"{contexts[0] >> 2} class {contexts[0] & 3}, expected "
                                     f"destination {route['destination']} class {route['class']}")
            if not seen:
                self.result.fail(f"expected_routes: {where} sent no good frame, so the route "
                                 f"was not tested")
            self.result.figures["model"].append(
                f"{where}: " + ", ".join(f"{count} {name}" for name, count in sorted(seen.items())))

    def check_swaps(self, sent):
        """Every frame near a swap went by one copy, and the copies took turns once."""
        for number in range(len(self.maps)):
            near = [frame for frame in sent if frame["epoch"] == number and "routed" in frame]
            old = [frame["last_ns"] for frame in near if frame["routed"] == 0]
            new = [frame["last_ns"] for frame in near if frame["routed"] == 1]
            self.result.figures.setdefault("swaps", []).append((len(old), len(new)))
            if old and new and max(old) > min(new) + SWAP_SKEW:
                self.result.fail(f"swap {number + 1}: a frame ending at {max(old):.0f} ns went by the "
                                 f"old copy after one ending at {min(new):.0f} ns went by the new")

    def check_free_cells(self):
        """The admission units came down to the scenario's edge at least once."""
        bound = self.scenario.get("free_cells_at_most")
        if bound is None:
            return
        if not self.bench["least_free"]:
            self.result.fail("free_cells_at_most: the bench logged no free count after go")
            return
        time, least = self.bench["least_free"][-1]
        self.result.figures["least_free"] = (least, time - (self.bench["go"] or 0.0))
        if least > bound:
            self.result.fail(f"free_cells_at_most {bound}: the free count never went below {least}")

    def check_drain(self, sent):
        """Bursts that must each start an admission drain, shown by drops that only rule (c) makes."""
        if not self.scenario.get("admission_drain"):
            return
        disturbed = [key for key in ("xoff", "fc_stops", "fc_ppm", "fc_corrupt", "far_resets",
                                     "fabric_corrupt", "resets", "phy_stops")
                     if self.scenario.get(key)]
        if disturbed:
            self.result.fail(f"admission_drain: {', '.join(disturbed)} can hold a destination, "
                             f"so a drop would not show a drain")
            return

        # No destination is held, so rule (d) never drops. Rules (a) and (b) cannot
        # drop while free stays at or above this floor, because one destination
        # then holds at most 2,048 - free units.
        alpha = int(str(self.scenario.get("settings", {}).get("dt_alpha", 8)), 0)
        floor = -(-(NUM_CELLS + MAX_RESERVATION) * 8 // (8 + alpha))
        if not self.bench["least_free"]:
            self.result.fail("admission_drain: the bench logged no free count after go")
            return
        least = self.bench["least_free"][-1][1]
        if least < floor:
            self.result.fail(f"admission_drain: the free count fell to {least} cells, below "
                             f"{floor}, so rules (a) and (b) may have dropped")
            return

        # Each burst must start a drain, and no frame may be dropped once its
        # recovery time has passed
        wanted = self.scenario["admission_drain"]
        recovery = wanted["recovery_us"] * 1000
        go = self.bench["go"] or 0.0
        dropped = sorted((frame["last_ns"] - go, frame["port"], frame["id"]) for frame in sent
                         if frame["status"] == "good" and frame["delivered"] is None
                         and not frame.get("far_lost"))
        windows = [(start * 1000, end * 1000) for start, end in wanted["bursts_us"]]
        for number, (start, end) in enumerate(windows, 1):
            mine = [time for time, _, _ in dropped if start <= time <= end + recovery]
            if not mine:
                self.result.fail(f"admission_drain: no frame was dropped after burst {number}, so "
                                 f"rule (c) never failed and no drain started")
                continue
            self.result.figures["model"].append(
                f"drain after burst {number}: {len(mine)} frames dropped by rule (c), ending "
                f"{(mine[0] - end) / 1000:.2f} to {(mine[-1] - end) / 1000:.2f} us after its end")
        late = [entry for entry in dropped
                if not any(start <= entry[0] <= end + recovery for start, end in windows)]
        for time, port, frame_id in late[:5]:
            self.result.fail(f"admission_drain: port {port} frame {frame_id} ended {time / 1000:.2f} us "
                             f"after go and was dropped, outside every burst and its "
                             f"{wanted['recovery_us']} us of recovery")
        if len(late) > 5:
            self.result.fail(f"admission_drain: {len(late) - 5} more frames dropped outside the "
                             f"recovery times")
        self.result.figures["model"].append(f"least free {least} cells")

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

        # A board reset or a CLEAR zeroes the counters, so only later frames
        # count, and those close to a CLEAR may or may not
        pin = [(start, end) for domain, start, end in self.windows if domain == "pin"]
        clears = [(start - COUNT_DELAY, end) for start, end in self.mark_windows("clear")]
        cleared = max(pin + clears) if pin or clears else None

        def bounds(frames):
            low = high = 0
            for frame in frames:
                if cleared is not None and frame["last_ns"] < cleared[0]:
                    continue
                risky = overlaps(frame["last_ns"], frame["last_ns"], exposed[frame["port"]]) or \
                    (cleared is not None and frame["last_ns"] <= cleared[1])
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
            missing = [frame for frame in mine if frame["status"] == "good" and
                       frame["delivered"] is None and not frame.get("far_lost")]
            value = compare(f"port{port}.admission_drops", regmap.port_counter(port, "admission_drops"),
                            missing)
            risky = [frame for frame in missing
                     if overlaps(frame["last_ns"], frame["last_ns"], exposed[port])]
            self.result.figures["reset_losses"] += len(risky)
            if value is not None:
                drops += value
            if self.scenario.get("no_admission_drops") and value:
                self.result.fail(f"port {port} dropped {value} frames at admission")
            after = self.scenario.get("no_admission_drops_after_us")
            if after is not None and self.bench["go"] is not None:
                late = [frame for frame in missing if frame not in risky and
                        frame["last_ns"] - self.bench["go"] > after * 1000]
                for frame in late[:5]:
                    self.result.fail(f"port {port} frame {frame['id']} ended "
                                     f"{(frame['last_ns'] - self.bench['go']) / 1000:.2f} us after go "
                                     f"and was dropped, after the {after} us of "
                                     f"no_admission_drops_after_us")
                if len(late) > 5:
                    self.result.fail(f"port {port}: {len(late) - 5} more frames dropped after "
                                     f"{after} us")
            allowed = self.scenario.get("drop_destinations")
            if allowed is not None:
                for frame in missing:
                    if frame not in risky and frame["ctx"] >> 2 not in allowed:
                        self.result.fail(f"port {port} frame {frame['id']} to destination "
                                         f"{frame['ctx'] >> 2} was dropped")
        self.result.figures["drops"] = drops

        # Cell counts, when nothing was reset. Inverted-CRC cells count as
        # sent, and a CLEAR leaves DEQUEUED between the cells after it and
        # those from its start. The tx counters are not cleared by it.
        inverted = sum(1 for slot in self.fabric["cells"] if not slot.crc_good)
        if not self.windows:
            cells = len(self.fabric["cells"]) + sum(1 for slot in self.fabric["dropped"]
                                                    if slot.crc_good)
            starts = self.cell_starts()
            low = high = cells
            if clears:
                low = sum(1 for start in starts if start > clears[-1][1])
                high = sum(1 for start in starts if start >= clears[-1][0])
            value = self.counter("dequeued", regmap.global_counter("dequeued"))
            if value is not None and not low <= value <= high:
                expected = str(low) if low == high else f"{low} to {high}"
                self.result.fail(f"dequeued is {value}, expected {expected} from the cells seen")
            value = self.counter("tx.cell_slots", regmap.tx_counter("cell_slots"))
            if value is not None and value != cells:
                self.result.fail(f"tx.cell_slots is {value}, but {cells} cells reached the fabric")
            value = self.counter("tx.bad_crc_cells", regmap.tx_counter("bad_crc_cells"))
            if value is not None and value != inverted:
                self.result.fail(f"tx.bad_crc_cells is {value}, but {inverted} cells arrived with "
                                 f"an inverted CRC")
            closed = [self.counter(name, regmap.global_counter(name))
                      for name in ("closed_full", "closed_deadline", "closed_idle")]
            enqueued = self.counter("enqueued", regmap.global_counter("enqueued"))
            if not clears and None not in closed and enqueued is not None and \
                    sum(closed) != enqueued:
                self.result.fail(f"closed cells {closed} do not add up to {enqueued} enqueued")

        # Every inverted-CRC cell is one uncorrectable buffer word
        value = self.counter("ecc_uncorrected", regmap.global_counter("ecc_uncorrected"))
        if value is not None and value != inverted and not clears:
            self.result.fail(f"ecc_uncorrected is {value}, but {inverted} cells arrived with an "
                             f"inverted CRC")
        value = self.counter("ptr_parity", regmap.global_counter("ptr_parity"))
        if value:
            self.result.fail(f"ptr_parity is {value}")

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

        starts = self.cell_starts()
        self.result.figures["link_loss"] = []
        for time, back, what in events:
            during = [start for start in starts if time <= start < back]
            last = max(during) - time if during else 0.0
            after = [start for start in starts if start >= back]
            relink = after[0] - back if after and back != float("inf") else None
            self.result.figures["link_loss"].append((what, last, relink))
            if last >= STOP_TO_LAST_CELL_NS:
                self.result.fail(f"{what} at {time:.0f} ns: a cell started {last:.0f} ns later")

    # Sequence numbers

    def seq_fail(self, counts, key, text):
        counts[key] = counts.get(key, 0) + 1
        if counts[key] <= SEQ_REPORTS:
            self.result.fail(text)

    def stamp_tapped(self, counts):
        """Every cell that left the buffer, with the stamp it must carry."""
        stampers = [seq.Stamper() for _ in range(seq.NUM_DESTS)]
        epochs = [0] * seq.NUM_DESTS
        pending = {}
        enable = 0
        events = [(time, 0, "reset", level) for time, level in self.tap["resets"]]
        events += [(time, 1, "enable", value) for time, value in self.tap["enables"]]
        events += [(cell.offered_ns, 2, "cell", cell) for cell in self.tap["cells"]]
        tapped = []

        def commit(dest):
            bit = pending.pop(dest)[0]
            if bit and not stampers[dest].enable:
                epochs[dest] += 1
            stampers[dest].set_enable(bit << dest)

        for time, _, kind, detail in sorted(events, key=lambda event: (event[0], event[1])):
            if kind == "reset":
                if detail:
                    for dest in list(pending):
                        commit(dest)
                    for dest in range(seq.NUM_DESTS):
                        stampers[dest].core_reset()
                        epochs[dest] += 1
                continue
            if kind == "enable":
                if detail is None:
                    enable = None
                    continue
                # A change that meets one still pending completes the first
                for dest in range(seq.NUM_DESTS):
                    bit = detail >> dest & 1
                    if pending.get(dest, (stampers[dest].enable >> dest & 1,))[0] != bit:
                        if dest in pending:
                            commit(dest)
                        pending[dest] = (bit, time + ENABLE_SKEW)
                enable = detail
                continue

            cell = detail
            dest = cell.data[0] >> 3
            low = seq.low_bits(cell.data)
            if enable is None:
                self.seq_fail(counts, "unknown", f"cell to destination {dest} left the buffer at "
                              f"{time:.1f} ns while SEQ_ENABLE was unknown")
            if dest in pending and time >= pending[dest][1]:
                commit(dest)
            if dest in pending:
                # Inside the skew either value may be in force, and the new one stays
                trial = seq.Stamper()
                trial.set_enable(pending[dest][0] << dest)
                if low == trial.take(dest) and low != self.peek(stampers[dest], dest):
                    commit(dest)
            numbered = bool(stampers[dest].enable)
            expected = stampers[dest].take(dest)
            if low != expected:
                self.seq_fail(counts, "stamp", f"cell to destination {dest} left the buffer at "
                              f"{time:.1f} ns with header bits 22:0 {low:06x}, expected "
                              f"{expected:06x}")
            tapped.append(dict(time=time, dest=dest, low=low, numbered=numbered,
                               epoch=epochs[dest], bad=cell.bad, data=cell.data))
        for time, words in self.tap["broken"]:
            self.result.fail(f"the buffer ended a cell after {words} words at {time:.1f} ns")
        return tapped

    @staticmethod
    def peek(stamper, dest):
        low = stamper.count[dest] | (seq.RESTART if stamper.restart[dest] else 0)
        return low if stamper.enable >> dest & 1 else 0

    def lost_explained(self, cell, dropped):
        """Why a cell that left the buffer never reached the destination card, or None."""
        if cell["bad"]:
            return "bad CRC"
        if cell["data"] in dropped:
            return "dropped at the far end"
        if overlaps(cell["time"], cell["time"], self.flush_windows):
            return "flushed by a reset"
        return None

    def check_sequence(self):
        counts = {}
        if self.tap is None:
            self.check_sequence_received()
            return
        tapped = self.stamp_tapped(counts)
        dropped = {slot.data for slot in self.fabric["dropped"]}
        self.flush_windows = [(start - FLUSH_BEFORE, end + RESET_AFTER)
                              for domain, start, end in self.windows
                              if domain in ("core", "tx", "pin")]
        by_dest = defaultdict(list)
        for cell in tapped:
            by_dest[cell["dest"]].append(cell)
        positions = {dest: defaultdict(list) for dest in by_dest}
        for dest, cells in by_dest.items():
            for index, cell in enumerate(cells):
                positions[dest][cell["data"]].append(index)

        received = defaultdict(list)
        for slot in self.fabric["cells"]:
            if slot.crc_good:
                received[slot.data[0] >> 3].append(slot)

        figures = dict(numbered=0, lost=0, restarts=0, expected=0)
        late = []
        for dest in sorted(set(received) | set(by_dest)):
            cells = by_dest.get(dest, [])
            receiver = seq.Receiver()
            next_index = 0
            previous_epoch = None
            skipped = 0
            for slot in sorted(received.get(dest, []), key=lambda slot: slot.start_ns):
                index = next((number for number in positions.get(dest, {}).get(slot.data, [])
                              if number >= next_index), None)
                if index is None:
                    self.seq_fail(counts, "unknown cell", f"destination {dest} received a cell at "
                                  f"{slot.start_ns:.1f} ns that did not leave the buffer in this "
                                  f"order (header {slot.data[:4].hex()})")
                    continue
                for lost in cells[next_index:index]:
                    skipped += self.count_lost(counts, lost, dropped)
                next_index = index + 1
                cell = cells[index]
                if not cell["numbered"]:
                    receiver.unnumbered()
                    previous_epoch = None
                    skipped = 0
                    continue

                figures["numbered"] += 1
                if cell["low"] >> 17:
                    continue
                expected = previous_epoch != cell["epoch"]
                arrival = receiver.arrive(cell["low"])
                figures["expected"] += expected
                figures["restarts"] += arrival.restart
                if arrival.restart and cell["low"] & 0xFFFF:
                    late.append(f"{dest} at {cell['low'] & 0xFFFF}")
                if arrival.restart != expected:
                    what = "missed the restart" if expected else "read a restart where none was"
                    self.seq_fail(counts, "restart", f"destination card {dest} {what} at "
                                  f"{slot.start_ns:.1f} ns (header {slot.data[:4].hex()})")
                elif not arrival.restart and arrival.lost != skipped:
                    self.seq_fail(counts, "gap", f"destination card {dest} counted "
                                  f"{arrival.lost} lost cells before the one at "
                                  f"{slot.start_ns:.1f} ns, but {skipped} were lost")
                figures["lost"] += arrival.lost or 0
                previous_epoch = cell["epoch"]
                skipped = 0
            for lost in cells[next_index:]:
                self.count_lost(counts, lost, dropped)

        self.check_take_spacing(tapped)
        if late:
            self.result.figures["model"].append("restarts read after lost cells: destination " +
                                                ", ".join(late))
        bound = self.scenario.get("seq_late_restarts_at_least")
        if bound is not None and len(late) < bound:
            self.result.fail(f"seq_late_restarts_at_least {bound}: {len(late)} restarts were read "
                             f"from a cell numbered above 0")
        for key, count in counts.items():
            if count > SEQ_REPORTS:
                self.result.fail(f"{count - SEQ_REPORTS} more sequence failures of kind {key}")
        self.result.figures["model"].append(
            f"sequence: {len(tapped)} cells left the buffer, {figures['numbered']} numbered "
            f"received, {figures['lost']} counted lost, {figures['restarts']} restarts read of "
            f"{figures['expected']}")

    def check_take_spacing(self, tapped):
        """Shortest time between two cells of one numbered destination leaving the buffer."""
        bound = self.scenario.get("seq_take_spacing_at_most")
        last = {}
        shortest = None
        for cell in tapped:
            if cell["numbered"] and cell["dest"] in last:
                spacing = (cell["time"] - last[cell["dest"]]) / CORE_CYCLE_NS
                shortest = spacing if shortest is None else min(shortest, spacing)
            last[cell["dest"]] = cell["time"]
        if shortest is not None:
            self.result.figures["model"].append(f"closest cells of one numbered destination "
                                                f"{shortest:.1f} core cycles apart")
        if bound is not None and (shortest is None or shortest > bound + 0.5):
            self.result.fail(f"seq_take_spacing_at_most {bound}: no two cells of one numbered "
                             f"destination left the buffer that close")

    def count_lost(self, counts, cell, dropped):
        """1 for a lost numbered cell and 0 for an unnumbered one. A loss with no known cause fails."""
        if self.lost_explained(cell, dropped) is None:
            self.seq_fail(counts, "loss", f"cell to destination {cell['dest']} left the buffer at "
                          f"{cell['time']:.1f} ns (header {cell['data'][:4].hex()}) and never "
                          f"arrived, with no loss logged")
        return 1 if cell["numbered"] else 0

    def check_sequence_received(self):
        """Without the tap (gate level): settings from the start, no reset and no write."""
        if any(self.scenario.get(key) for key in ("setting_writes", "resets")):
            self.result.fail("the sequence check needs the cell tap for resets and setting "
                             "writes, which the gate-level build leaves out")
            return
        enable = int(str(self.scenario.get("settings", {}).get("seq_enable", 0)), 0)
        lost = defaultdict(int)
        for slot in self.fabric["dropped"] + [slot for slot in self.fabric["cells"]
                                              if not slot.crc_good]:
            lost[slot.data[0] >> 3] += 1
        receivers = defaultdict(seq.Receiver)
        numbered = 0
        for slot in self.fabric["cells"]:
            if not slot.crc_good:
                continue
            dest = slot.data[0] >> 3
            low = seq.low_bits(slot.data)
            if not enable >> dest & 1:
                if low:
                    self.result.fail(f"cell at {slot.start_ns:.1f} ns to destination {dest}, "
                                     f"which is not numbered, has header {slot.data[:4].hex()}")
                continue
            numbered += 1
            first = receivers[dest].last is None
            try:
                arrival = receivers[dest].arrive(low)
            except ValueError as error:
                self.result.fail(f"cell at {slot.start_ns:.1f} ns: {error}")
                continue
            if arrival.restart != first:
                self.result.fail(f"destination card {dest} read a restart at {slot.start_ns:.1f} ns "
                                 f"where none was" if arrival.restart else
                                 f"destination card {dest} saw no restart at its first cell")
        for dest, receiver in receivers.items():
            if receiver.lost != lost[dest]:
                self.result.fail(f"destination card {dest} counted {receiver.lost} lost cells, "
                                 f"but {lost[dest]} were dropped or bad")
        self.result.figures["model"].append(
            f"sequence (no tap): {numbered} numbered cells received over {len(receivers)} "
            f"destinations, {sum(receiver.lost for receiver in receivers.values())} counted lost")

    def check_wraps(self):
        """Wraps of a destination's number seen at the far end: 65,535 flagged, then 0 clear."""
        bound = self.scenario.get("seq_wraps_at_least")
        if bound is None:
            return
        last = {}
        flagged = defaultdict(int)
        wraps = []
        for slot in sorted(self.fabric["cells"], key=lambda slot: slot.start_ns):
            if not slot.crc_good:
                continue
            dest = slot.data[0] >> 3
            low = seq.low_bits(slot.data)
            if low & seq.RESTART:
                flagged[dest] += 1
            if last.get(dest) == seq.RESTART | (seq.SEQ_MODULO - 1) and low == 0:
                wraps.append((dest, slot.start_ns, flagged[dest]))
                flagged[dest] = 0
            last[dest] = low
        go = self.bench["go"] or 0.0
        for dest, time, count in wraps:
            self.result.figures["model"].append(
                f"destination {dest} wrapped {(time - go) / 1000:.1f} us after go, after {count} "
                f"flagged cells")
        if len(wraps) < bound:
            received = max(flagged.values(), default=0)
            self.result.fail(f"seq_wraps_at_least {bound}: {len(wraps)} wraps from 65,535 "
                             f"flagged to 0 clear were received (at most {received} flagged "
                             f"cells of one destination since its last wrap)")

    # Release 1.2 registers

    def check_identification(self):
        """Every recorded read of VERSION, BUILD_ID and FEATURES against this checkout."""
        wanted = self.scenario.get("identification")
        names = {address: name for name, address in regmap.IDENTIFICATION.items()}
        reads = [entry for entry in self.bench["reads"] if entry[0] in names]
        if wanted is None:
            if reads:
                self.result.fail("identification registers were read and recorded, but the "
                                 "scenario has no identification entry to judge them by")
            return
        try:
            expected = dict(version=release_version(stimgen.ROOT), build_id=build_id(stimgen.ROOT),
                            features=int(str(wanted["features"]), 0))
        except (OSError, ValueError) as error:
            self.result.fail(f"identification: no expected value ({error})")
            return

        seen = Counter()
        wrong = 0
        for address, value, status, mark in reads:
            name = names[address]
            seen[name] += 1
            try:
                good = status == "a0" and int(value, 16) == expected[name]
            except ValueError:
                good = False
            if not good:
                wrong += 1
                where = f"after mark '{self.mark_names.get(mark, mark)}'" if mark else "first"
                if wrong <= SEQ_REPORTS:
                    self.result.fail(f"{name.upper()} read {value} with status {status} {where}, "
                                     f"expected {expected[name]:08x} with status a0")
        if wrong > SEQ_REPORTS:
            self.result.fail(f"{wrong - SEQ_REPORTS} more identification reads were wrong")
        for name in regmap.IDENTIFICATION:
            if seen[name] < wanted["reads"]:
                self.result.fail(f"identification: {seen[name]} reads of {name.upper()} were "
                                 f"recorded, the scenario needs {wanted['reads']}")
        self.result.figures["model"].append(
            "identification: " + ", ".join(f"{name.upper()} {expected[name]:08x}"
                                           for name in regmap.IDENTIFICATION) +
            f" read {min(seen.values(), default=0)} times each")

    def check_cell_counts(self):
        """CELLS_SENT and FLUSHED of every destination against the tap and the fabric receiver."""
        wanted = self.scenario.get("cell_counts")
        if wanted is None:
            return
        if self.tap is None:
            self.result.fail("cell_counts: needs the cell tap, which the gate-level build leaves out")
            return
        if any(domain in ("core", "pin") for domain, _, _ in self.windows):
            self.result.fail("cell_counts: a core or board reset drops cells that no counter "
                             "records, so the counts cannot be judged in this scenario")
            return
        sent = [self.counter(f"cells_sent[{dest}]", regmap.dest_counter(dest, "cells_sent"))
                for dest in range(32)]
        flushed = [self.counter(f"flushed[{dest}]", regmap.dest_counter(dest, "flushed"))
                   for dest in range(32)]
        dequeued = self.counter("dequeued", regmap.global_counter("dequeued"))
        if None in sent or None in flushed or dequeued is None:
            return

        # Match the cells that left the buffer with those on the wire. A cell
        # that never got there must have been flushed by a tx reset.
        wire = defaultdict(Counter)
        for slot in self.fabric["cells"] + self.fabric["dropped"]:
            wire[slot.data[0] >> 3][slot.data] += 1
        taken = defaultdict(list)
        lost = defaultdict(list)
        for cell in self.tap["cells"]:
            dest = cell.data[0] >> 3
            taken[dest].append(cell.offered_ns)
            if wire[dest][cell.data]:
                wire[dest][cell.data] -= 1
            else:
                lost[dest].append(cell.offered_ns)
        for dest in sorted(wire):
            extra = sum(wire[dest].values())
            if extra:
                self.result.fail(f"cell_counts: destination {dest} received {extra} cells that "
                                 f"the tap never saw leave the buffer")

        resets = [(start, end) for domain, start, end in self.windows if domain == "tx"]
        per_reset = [0] * len(resets)
        flushed_in = defaultdict(list)
        for dest in sorted(lost):
            for time in lost[dest]:
                index = next((number for number, (start, end) in enumerate(resets)
                              if start - FLUSH_BEFORE <= time <= end + RESET_AFTER), None)
                if index is None:
                    self.result.fail(f"cell_counts: a cell of destination {dest} left the buffer "
                                     f"at {time:.1f} ns and never reached the fabric, outside "
                                     f"every tx reset")
                    continue
                per_reset[index] += 1
                flushed_in[dest].append(resets[index])

        clears = self.mark_windows("clear")
        if not clears:
            for dest in range(32):
                on_wire = len(taken[dest]) - len(lost[dest])
                if sent[dest] != len(taken[dest]):
                    self.result.fail(f"CELLS_SENT[{dest}] is {sent[dest]}, but "
                                     f"{len(taken[dest])} cells of destination {dest} left the "
                                     f"buffer")
                if sent[dest] - flushed[dest] != on_wire:
                    self.result.fail(f"CELLS_SENT[{dest}] less FLUSHED[{dest}] is "
                                     f"{sent[dest] - flushed[dest]} ({sent[dest]} less "
                                     f"{flushed[dest]}), but the fabric received {on_wire}")
            if sum(sent) != dequeued:
                self.result.fail(f"CELLS_SENT adds up to {sum(sent)} over the destinations, but "
                                 f"DEQUEUED is {dequeued}")
        else:
            # Takes up to the start of the last CLEAR are zeroed and those after
            # its end are counted. A flush counts when its reset ends, after the
            # FIFO handshake.
            start, end = clears[-1]
            low_total = high_total = 0
            for dest in range(32):
                low = sum(1 for time in taken[dest] if time > end)
                high = sum(1 for time in taken[dest] if time >= start)
                low_total += low
                high_total += high
                if not low <= sent[dest] <= high:
                    self.result.fail(f"CELLS_SENT[{dest}] is {sent[dest]} after the CLEAR, "
                                     f"expected {low} to {high}")
                low = sum(1 for reset_start, _ in flushed_in[dest] if reset_start > end)
                high = sum(1 for _, reset_end in flushed_in[dest]
                           if reset_end + RESET_AFTER >= start)
                if not low <= flushed[dest] <= high:
                    self.result.fail(f"FLUSHED[{dest}] is {flushed[dest]} after the CLEAR, "
                                     f"expected {low} to {high}")
            for name, value in (("the sum of CELLS_SENT", sum(sent)), ("DEQUEUED", dequeued)):
                if not low_total <= value <= high_total:
                    self.result.fail(f"{name} is {value} after the CLEAR, expected {low_total} "
                                     f"to {high_total}")

            # Only a take during the sweep can land in one count and not the other
            if low_total == high_total and sum(sent) != dequeued:
                self.result.fail(f"CELLS_SENT adds up to {sum(sent)} over the destinations, but "
                                 f"DEQUEUED is {dequeued}")

        least = wanted.get("flushed_at_least")
        if least is not None:
            if not resets:
                self.result.fail("cell_counts: flushed_at_least needs a tx reset")
            for number, count in enumerate(per_reset, 1):
                if count < least:
                    self.result.fail(f"cell_counts: tx reset {number} flushed {count} taken "
                                     f"cells, the scenario needs at least {least}")
            if not clears and sum(flushed) < least * len(resets):
                self.result.fail(f"cell_counts: FLUSHED adds up to {sum(flushed)}, the scenario "
                                 f"needs at least {least} for each of {len(resets)} tx resets")
        flushed_dests = [dest for dest in range(32) if flushed[dest]]
        self.result.figures["model"].append(
            f"cell counts: CELLS_SENT {sum(sent)}, DEQUEUED {dequeued}, FLUSHED {sum(flushed)}"
            + (f" (destinations {', '.join(map(str, flushed_dests))})" if flushed_dests else "")
            + "".join(f", tx reset {number} flushed {count}"
                      for number, count in enumerate(per_reset, 1))
            + (", after a CLEAR" if clears else ""))

    # Far end and model checks

    def forced_losses(self):
        return [time for time, reason in self.fabric["unlocks"] if reason in FORCED_LOSSES]

    def cell_starts(self, dest=None):
        slots = self.fabric["cells"] + self.fabric["dropped"]
        return sorted(slot.start_ns for slot in slots
                      if dest is None or decode_header(slot.data)["dest"] == dest)

    def loss_report(self, loss):
        """End of the first good word that tells the design of a far-end loss."""
        return next((word.end_ns for word in self.fc["sent"]
                     if word.start_ns >= loss and word.good and not word.far_lock), None)

    def mode_at(self, time):
        """True for training, False for running, None when the receiver had no slot phase."""
        mode = None
        for start, train in self.fabric["modes"]:
            if start > time:
                break
            mode = train
        return mode

    def training_from(self, time):
        """Start of training at or after time, while the link was running at time."""
        if self.mode_at(time):
            return time
        return next((start for start, train in self.fabric["modes"] if start >= time and train), None)

    def relink_after(self, time):
        train = self.training_from(time)
        if train is None:
            return None
        return next((start for start, train_mode in self.fabric["modes"]
                     if start > train and not train_mode), None)

    def check_far_end(self):
        """Cells that reached an unlocked far end must have left before the design could know."""
        losses = self.forced_losses()
        for slot in self.fabric["dropped"]:
            if slot.reason != "unlocked":
                continue
            loss = max((time for time in losses if time <= slot.start_ns), default=None)
            if loss is None:
                self.result.fail(f"cell at {slot.start_ns:.1f} ns reached the far end before it "
                                 f"had locked")
                continue
            report = self.loss_report(loss)
            if report is not None and slot.start_ns > report + REPORT_TO_LAST_CELL_NS:
                self.result.fail(f"cell at {slot.start_ns:.1f} ns reached the unlocked far end "
                                 f"{slot.start_ns - report:.0f} ns after the word reporting the "
                                 f"loss at {loss:.1f} ns ended")

    def check_unlocked_far_end(self, _):
        losses = self.forced_losses()
        if not losses:
            self.result.fail("no_cell_to_unlocked_far_end: the far end never lost lock")
            return "far end never lost lock"
        texts = []
        for number, loss in enumerate(losses):
            end = losses[number + 1] if number + 1 < len(losses) else float("inf")
            cells = [slot.start_ns for slot in self.fabric["dropped"]
                     if slot.reason == "unlocked" and loss <= slot.start_ns < end]
            report = self.loss_report(loss)
            report = "no report" if report is None else f"report +{report - loss:.0f} ns"
            latest = f", latest +{max(cells) - loss:.0f} ns" if cells else ""
            texts.append(f"{len(cells)} cells to the unlocked far end after the loss at "
                         f"{loss / 1000:.2f} us ({report}{latest})")
        return "; ".join(texts)

    def check_stop(self, bound_us):
        events = [(time, "far-end loss") for time in self.forced_losses()]
        events += [(time, "fc_clk stop") for time, running in self.fc["clock"] if not running]
        events += [(time, "wrong fc_clk") for time, ppm in self.fc["ppm"] if abs(ppm) > 1000]
        if not events:
            self.result.fail("stop_within_us: the scenario has no loss to stop on")
            return "no loss"
        texts = []
        for time, what in sorted(events):
            if self.mode_at(time) is None:
                self.result.fail(f"stop_within_us: the link state at the {what} at {time:.0f} ns "
                                 f"is not known, because the fabric receiver had no slot phase")
                continue
            train = self.training_from(time)
            if train is None:
                self.result.fail(f"stop_within_us: the link never returned to training after the "
                                 f"{what} at {time:.0f} ns")
                texts.append(f"{what}: no return to training")
                continue
            during = [start for start in self.cell_starts() if time <= start < train]
            last = max(during) - time if during else 0.0
            texts.append(f"{what}: last cell +{last:.0f} ns, training +{train - time:.0f} ns")
            if last >= bound_us * 1000:
                self.result.fail(f"stop_within_us {bound_us}: a cell started {last:.0f} ns after "
                                 f"the {what} at {time:.0f} ns")
        return "; ".join(texts)

    def check_relink(self, _):
        texts = []
        restarts = [time for time, running in self.fc["clock"] if running]
        for back in restarts:
            fresh = [word for word in self.fc["sent"]
                     if word.end_ns >= back + CLOCK_BACK_NS and word.good]
            far = next((word.end_ns for word in fresh if word.far_lock), None)
            needed = None
            if len(fresh) >= 4 and far is not None:
                needed = max(fresh[3].end_ns, far)
            texts.append(self.relink_text("clock return", back, needed))
        for loss in self.forced_losses():
            relock = next((time for time in self.fabric["locks"] if time > loss), None)
            needed = None if relock is None else next(
                (word.end_ns for word in self.fc["sent"]
                 if word.start_ns >= relock and word.good and word.far_lock), None)
            texts.append(self.relink_text("far-end loss", loss, needed))
        if not texts:
            self.result.fail("relink_fresh_words: the scenario has no clock return or far-end loss")
            return "nothing to relink"
        return "; ".join(texts)

    def relink_text(self, what, time, needed):
        if self.mode_at(time) is None:
            self.result.fail(f"relink_fresh_words: the link state at the {what} at {time:.0f} ns "
                             f"is not known")
            return f"{what}: not measured"
        relink = self.relink_after(time)
        if relink is None:
            self.result.fail(f"relink_fresh_words: no relink after the {what} at {time:.0f} ns")
            return f"{what}: no relink"
        if needed is None or relink < needed:
            self.result.fail(f"relink_fresh_words: training left at {relink:.0f} ns after the {what} "
                             f"at {time:.0f} ns, before the fresh words and far lock")
        needed = "never" if needed is None else f"+{(needed - time) / 1000:.2f} us"
        return f"{what}: relink +{(relink - time) / 1000:.2f} us, fresh words and far lock {needed}"

    def check_skid(self, bound):
        changes = self.fc["xoff"]
        texts = []
        for dest in range(32):
            for index, (time, vector) in enumerate(changes):
                before = changes[index - 1][1] if index else 0
                if not (vector >> dest & 1) or before >> dest & 1:
                    continue
                clear = next((later for later, value in changes[index + 1:] if not value >> dest & 1),
                             float("inf"))
                held = next((word.end_ns for word in self.fc["sent"]
                             if word.start_ns >= time and word.good and word.xoff >> dest & 1), None)
                if held is None:
                    self.result.fail(f"xoff_skid_cells: no good word carried the XOFF of "
                                     f"destination {dest} set at {time:.0f} ns")
                    continue
                release = next((word.end_ns for word in self.fc["sent"]
                                if word.start_ns >= clear and word.good and
                                not word.xoff >> dest & 1), float("inf"))
                starts = self.cell_starts(dest)
                if not any(held - 2_000.0 <= start < held for start in starts):
                    self.result.fail(f"xoff_skid_cells: destination {dest} sent no cell in the 2 us "
                                     f"before its XOFF at {held:.0f} ns, so the skid was not exercised")
                skid = sum(1 for start in starts if held < start < release)
                texts.append(f"destination {dest} skid {skid} cells (bound {bound})")
                if skid > bound:
                    self.result.fail(f"xoff_skid_cells {bound}: destination {dest} started {skid} "
                                     f"cells after its XOFF word ended at {held:.0f} ns")
        if not texts:
            self.result.fail("xoff_skid_cells: the scenario sets no XOFF")
            return "no XOFF"
        return "; ".join(texts)

    def check_cells_model(self, _):
        compared = self.compared
        if not compared["cells"]:
            self.result.fail("cells_match_model: no cell was compared with the model")
        if not compared["closes"]:
            self.result.fail("cells_match_model: no cell was closed early, so no close met a frame")
        return (f"{compared['cells']} cells compared with the model, {compared['closes']} early "
                f"closes, {compared['mismatches']} contexts differ")

    def check_slot_probe(self):
        """Slot writes and drain reads that the bench probe saw out of turn, in every run."""
        if self.slots is None:
            self.result.figures["model"].append("slot probe: not run at gate level")
            return
        counts = self.slots["counts"]
        for entry in self.slots["violations"]:
            self.result.fail(f"slot {entry['slot']} half {entry['half']} written in cycle "
                             f"{entry['cycle']} ({entry['ns']:.1f} ns) while {entry['state']}, "
                             f"{entry['since_close']} cycles after its close")
        if counts["violations"] > len(self.slots["violations"]):
            self.result.fail(f"{counts['violations']} column writes into closed slots in all")
        for entry in self.slots["order"]:
            self.result.fail(f"slot {entry['slot']}: {entry['event']} in cycle {entry['cycle']} "
                             f"({entry['ns']:.1f} ns) while {entry['state']}")
        if counts["order_errors"] > len(self.slots["order"]):
            self.result.fail(f"{counts['order_errors']} slot closes and reads out of order in all")

    def check_slot_drain(self, least_waits):
        if self.slots is None:
            self.result.fail("slot_not_written_before_drain_read: needs the slot probe, which "
                             "the gate-level build leaves out")
            return "not run"
        counts = self.slots["counts"]
        name = "slot_not_written_before_drain_read"
        window = counts["reuse_cycles"]
        if not counts["closes"] or not counts["half1_reads"]:
            self.result.fail(f"{name}: the probe saw {counts['closes']} closes and "
                             f"{counts['half1_reads']} drain reads, so nothing was measured")
        if not self.windows and counts["closes"] != counts["half1_reads"]:
            self.result.fail(f"{name}: {counts['closes']} slots closed but "
                             f"{counts['half1_reads']} drained")
        if not counts["quick_reuses"]:
            shortest = "never" if counts["min_gap"] < 0 else f"{counts['min_gap']} cycles"
            self.result.fail(f"{name}: no slot was written again within {window} cycles of its "
                             f"drain (shortest {shortest}), so reuse under load was not seen")
        if not counts["stalls"]:
            self.result.fail(f"{name}: no beat ever waited for a slot, so the drain never held "
                             f"a reuse back and a missing slot stall would pass unseen")
        elif counts["waits"] < least_waits:
            self.result.fail(f"{name}: {counts['waits']} beats waited for a slot, fewer than "
                             f"the {least_waits} the scenario needs")
        if counts["violations"]:
            self.result.fail(f"{name}: {counts['violations']} writes into closed slots")
        return (f"{counts['closes']} closes, {counts['half0_reads']} + {counts['half1_reads']} "
                f"half reads, {counts['quick_reuses']} of {counts['reuses']} reuses within "
                f"{window} cycles of the drain (shortest {counts['min_gap']}), "
                f"{counts['stalls']} slot-stall cycles in {counts['waits']} waits, "
                f"{counts['violations']} violations")

    def check_model_entries(self):
        model = self.scenario.get("model")
        if model is None:
            return
        checks = dict(no_cell_to_unlocked_far_end=self.check_unlocked_far_end,
                      relink_fresh_words=self.check_relink, stop_within_us=self.check_stop,
                      xoff_skid_cells=self.check_skid, cells_match_model=self.check_cells_model,
                      slot_not_written_before_drain_read=self.check_slot_drain)
        for text in model["checks"]:
            name, argument = stimgen.parse_check(text)
            self.result.figures["model"].append(f"{name}: {checks[name](argument)}")

    def checker_counts(self, key, log_name, names):
        """Findings and counts of a checker's log, bounded by the scenario's key: a number is
        the least count the scenario needs, {"max": n} a most."""
        wanted = self.scenario.get(key, {})
        label = key.replace("_", " ")
        if self.slots is None:
            self.result.figures["model"].append(f"{label}: not run at gate level")
            if wanted:
                self.result.fail(f"{key}: needs the checker, which the gate-level build leaves out")
            return
        counts = None
        for number, fields in logs.lines(self.directory / log_name):
            if fields[0] == "E" and len(fields) > 3:
                self.result.fail(f"{label} at {float(fields[1]) / 1000:.1f} ns: "
                                 f"{' '.join(fields[3:])}")
            elif fields[0] == "N" and len(fields) == len(names) + 1:
                counts = dict(zip(names, map(int, fields[1:])))
            else:
                raise logs.LogError(f"{log_name}:{number}: cannot read {fields[0]}")
        if counts is None:
            raise logs.LogError(f"{log_name} has no summary line, so the run did not end cleanly")
        if counts["errors"] > 20:
            self.result.fail(f"{label}: {counts['errors']} findings in all")
        for name, bound in wanted.items():
            least, most = (bound.get("min", 0), bound.get("max")) if isinstance(bound, dict) \
                else (bound, None)
            if name not in counts or name == "errors":
                self.result.fail(f"{key}: unknown count {name!r}")
            elif counts[name] < least or (most is not None and counts[name] > most):
                self.result.fail(f"{key}: {name} is {counts[name]}, outside {bound}")
        self.result.figures["model"].append(
            f"{label}: " + ", ".join(f"{name} {counts[name]}" for name in names))

    def check_hold(self):
        """Findings of the hold checker, its counts against the scenario, and cells per frame."""
        self.checker_counts("hold_check", "hold.log",
                            ("takes", "closes", "aged", "dropped", "races", "compared", "watched",
                             "held", "settings", "errors", "shared"))
        bounds = self.scenario.get("cells_per_frame")
        if bounds is None:
            return
        for name in set(bounds) - {"min", "max"}:
            self.result.fail(f"cells_per_frame: unknown bound {name!r}")
        delivered = self.result.figures["delivered"]
        if not delivered:
            self.result.fail("cells_per_frame: no frame was delivered")
            return
        ratio = self.result.figures["cells"] / delivered
        self.result.figures["model"].append(f"{ratio:.3f} cells per frame")
        if ratio < bounds.get("min", 0.0) or ratio > bounds.get("max", float("inf")):
            self.result.fail(f"cells_per_frame: {ratio:.3f} cells per delivered frame, "
                             f"bounds {bounds}")

    def check_range(self):
        """Findings of the range checker (tb/tb_range_check.sv) and its counts."""
        self.checker_counts("range_check", "range.log",
                            ("ahead", "farthest_ahead", "behind", "farthest_behind", "guards",
                             "errors"))

    def cells_between(self, start, end):
        """Fabric cells whose slot starts from start to end, both in ns."""
        return sum(1 for slot in self.fabric["cells"] if start <= slot.start_ns <= end)

    def measure_rate(self, sent):
        """Cells per second while the ports were sending, in millions."""
        ends = [frame["last_ns"] for frame in sent]
        if len(ends) < 2:
            return
        first, last = min(ends), max(ends)
        cells = self.cells_between(first, last)
        if last - first > 10_000:
            self.result.figures["cell_rate"] = cells / (last - first) * 1000

    def check_link_rate(self, sent):
        """Cells on the fabric link from from_us after go to the last byte of the traffic."""
        bound = self.scenario["link_rate"]
        go = self.bench["go"]
        if go is None or not sent:
            self.result.fail("link_rate: no traffic to measure")
            return
        start = go + bound.get("from_us", 0) * 1000
        end = max(frame["last_ns"] for frame in sent)
        if end - start < 10_000:
            self.result.fail(f"link_rate: the traffic ended {(end - go) / 1000:.2f} us after go, "
                             f"less than 10 us after from_us")
            return
        rate = self.cells_between(start, end) / (end - start) * 1000
        self.result.figures["model"].append(
            f"link rate {rate:.2f} M cells/s from {(start - go) / 1000:.0f} to "
            f"{(end - go) / 1000:.1f} us")
        if rate < bound.get("min", 0.0) or rate > bound.get("max", float("inf")):
            self.result.fail(f"link_rate: {rate:.2f} M cells/s, bounds {bound}")

    def check_admission_drops(self):
        """The ports' ADMISSION_DROPS summed, against a count and a share of the frames sent."""
        bound = self.scenario["admission_drops"]
        drops = self.result.figures["drops"]
        frames = self.result.figures["frames"]
        if not frames:
            self.result.fail("admission_drops: no frame was sent")
            return
        share = drops / frames
        self.result.figures["model"].append(
            f"admission drops {drops} of {frames} ({share * 100:.1f} %)")
        if drops > bound.get("max", float("inf")) or share > bound.get("max_share", 1.0):
            self.result.fail(f"admission_drops: {drops} of {frames} frames ({share * 100:.1f} %), "
                             f"bounds {bound}")

    def check_bounds(self, sent):
        problems = stimgen.bound_problems(self.scenario)
        for text in problems:
            self.result.fail(f"scenario: {text}")
        if problems:
            return
        if "link_rate" in self.scenario:
            self.check_link_rate(sent)
        if "admission_drops" in self.scenario:
            self.check_admission_drops()

    def check(self):
        self.check_bench()
        self.windows = self.reset_windows()
        sent = self.sent_frames()
        self.check_slots()
        delivered, streams = self.recover()
        self.check_model(streams)
        self.place_reopen_pattern(sent)
        self.mark_reopen_tails(sent, delivered)
        self.match(sent, delivered)
        self.check_routes(sent, delivered)
        self.check_latency(sent)
        self.check_counters(sent)
        self.check_identification()
        self.taps.check(sent)
        self.check_cell_counts()
        lanes.check(self)
        monitor_checks.check(self, sent)
        self.check_free_cells()
        self.check_drain(sent)
        self.check_link_loss()
        self.check_far_end()
        self.check_slot_probe()
        self.check_sequence()
        self.check_wraps()
        self.check_model_entries()
        self.check_hold()
        self.check_range()
        self.measure_rate(sent)
        self.check_bounds(sent)
        return self.result


def check(directory, gate_level=False):
    try:
        return Run(directory, gate_level).check()
    except (logs.LogError, OSError, ValueError, KeyError, stimgen.ScenarioError) as error:
        result = Result()
        result.fail(f"{type(error).__name__}: {error}")
        return result
