"""Checks of the capture taps: windows at the committed taps, the host model's scans and
the TAP reads recorded after resets."""

from collections import defaultdict
from pathlib import Path

from hsmodel import tap_scan

import logs
import rgmii_timing

TAP_BASE = 0x0010

# Frames of a scanned port may be cut by the last step of the scan this long
# after its end mark (a 1,522-byte frame lasts 12.3 us)
AFTER_SCAN_NS = 20_000.0


def read_tap_log(path):
    log = dict(begins=[], scans=[], checks=[])
    if not Path(path).is_file():
        return log
    for number, fields in logs.lines(path):
        try:
            if fields[0] == "B":
                log["begins"].append((logs._ns(fields[1]), int(fields[2]), int(fields[3])))
            elif fields[0] == "S":
                log["scans"].append((logs._ns(fields[1]),) + tuple(int(field) for field in fields[2:6]))
            elif fields[0] == "C":
                log["checks"].append((logs._ns(fields[1]), int(fields[2]), int(fields[3], 16)))
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError) as error:
            raise logs.LogError(f"tap.log:{number}: cannot read ({error})") from None
    return log


class Taps:
    def __init__(self, run):
        self.run = run
        self.skews = {int(port): value
                      for port, value in run.scenario.get("board_skew_ns", {}).items()}
        self.committed, _ = rgmii_timing.committed()
        self.log = read_tap_log(run.directory / "tap.log")

        # Every TAP[n] write of the host model, the scan's own included, as (time, tap)
        self.writes = defaultdict(list)
        host = run.directory / "host.log"
        if host.is_file():
            for _, fields in logs.lines(host):
                port = int(fields[2], 16) - TAP_BASE if fields[0] == "W" else -1
                if 0 <= port < rgmii_timing.NUM_PORTS:
                    self.writes[port].append((logs._ns(fields[1]), int(fields[3], 16) & 0x7F))

        # Scans as marked by the control script, (port, start, end)
        self.scans = []
        opened = {}
        for time, number in run.bench["marks"]:
            words = run.mark_names.get(number, "").split()
            if words[:2] == ["tap", "scan"] and len(words) == 4:
                port = int(words[2])
                if words[3] == "start":
                    opened[port] = time
                elif port in opened:
                    self.scans.append((port, opened.pop(port), time))

    def window(self, port):
        return rgmii_timing.window(port, self.skews.get(port, 0.0))

    def outside(self, port):
        lo, hi = self.window(port)
        return not lo <= self.committed[port] <= hi

    def set_at(self, port):
        """When a port whose committed tap is outside its window was first set: the end of
        its first scan, or its first TAP[n] write outside a scan."""
        scans = [(start, end) for scanned, start, end in self.scans if scanned == port]
        times = [end for _, end in scans]
        times += [time for time, _ in self.writes[port]
                  if not any(start <= time <= end for start, end in scans)]
        return min(times, default=float("inf"))

    def exposure(self):
        """Per port, times in which frames may be lost to capture errors: from the start
        until a port whose committed tap is outside its window is first set, and during
        every scan."""
        ranges = defaultdict(list)
        for port in range(rgmii_timing.NUM_PORTS):
            if self.outside(port):
                ranges[port].append((0.0, self.set_at(port) + AFTER_SCAN_NS))
        for port, start, end in self.scans:
            ranges[port].append((start, end + AFTER_SCAN_NS))
        return ranges

    def check(self, sent):
        fail = self.run.result.fail
        figures = self.run.result.figures["model"]
        windows = []
        for port in range(rgmii_timing.NUM_PORTS):
            lo, hi = self.window(port)
            windows.append(f"{port}: {lo} to {hi} ({self.committed[port]})")
        figures.append("capture windows in taps (committed tap): " + ", ".join(windows))

        if len(self.log["scans"]) != len(self.scans) or len(self.log["begins"]) != len(self.scans):
            fail(f"{len(self.scans)} tap scans were marked, but tap.log has "
                 f"{len(self.log['begins'])} begun and {len(self.log['scans'])} ended")
        for (port, start, end), result in zip(self.scans, self.log["scans"]):
            self.check_scan(port, start, end, result, sent)
        for port in range(rgmii_timing.NUM_PORTS):
            if self.outside(port) and self.set_at(port) == float("inf"):
                fail(f"port {port}: its committed tap {self.committed[port]} is outside its "
                     f"window {self.window(port)} and it was never scanned or written")
        self.check_recorded()

    def check_scan(self, port, start, end, result, sent):
        fail = self.run.result.fail
        _, logged_port, lo, hi, chosen = result
        if logged_port != port:
            fail(f"tap scan of port {port} logged as one of port {logged_port}")
            return
        try:
            (_, committed, half_width), flags = tap_scan.read_scan(
                self.run.directory / f"scan{port}.txt")
        except (OSError, ValueError) as error:
            fail(f"tap scan of port {port}: {error}")
            return
        tap, run, rule = tap_scan.choose(flags, committed, half_width)
        if tap != chosen:
            fail(f"tap scan of port {port}: the bench set tap {chosen}, the model chooses {tap}")

        # The clean run must be the window that the bench's timing gives, within the range
        low, high = self.window(port)
        expected = (max(0, low), min(tap_scan.TAPS - 1, high))
        if run != expected:
            fail(f"tap scan of port {port}: clean run {run}, but the timing gives {expected} "
                 f"(window {low} to {high})")
        if not low <= tap <= high:
            fail(f"tap scan of port {port}: tap {tap} is outside the window {low} to {high}")
        if rule == tap_scan.CUT_LOW and run and tap > 0 and run[1] - tap != half_width:
            fail(f"tap scan of port {port}: tap {tap} is not {half_width} taps below the "
                 f"visible edge {run[1]}")
        if rule == tap_scan.CUT_HIGH and run and tap < 127 and tap - run[0] != half_width:
            fail(f"tap scan of port {port}: tap {tap} is not {half_width} taps above the "
                 f"visible edge {run[0]}")

        # A committed tap outside the window loses frames until the scan
        lost = None
        if self.outside(port):
            before = [frame for frame in sent if frame["port"] == port and
                      frame["status"] == "good" and frame["last_ns"] < start]
            lost = sum(1 for frame in before if frame["delivered"] is None)
            if not lost:
                fail(f"port {port}: its committed tap {committed} is outside the window, but all "
                     f"{len(before)} good frames before the scan were delivered")
        text = (f"scan of port {port}: clean {run[0]} to {run[1]}" if run else
                f"scan of port {port}: no clean tap")
        text += f", {rule}, tap {tap} (window {low} to {high}, committed {committed})"
        if lost is not None:
            text += f", {lost} good frames lost before it"
        self.run.result.figures["model"].append(text)

    def check_recorded(self):
        """A recorded read of TAP[n] shows, settled, the last tap written to the port before
        the mark ahead of the read, or the committed tap."""
        fail = self.run.result.fail
        mark_times = {number: time for time, number in self.run.bench["marks"]}
        count = 0
        for address, value, status, mark in self.run.bench["reads"]:
            port = address - TAP_BASE
            if not 0 <= port < rgmii_timing.NUM_PORTS:
                continue
            count += 1
            time = mark_times.get(mark, 0.0)
            tap = self.committed[port]
            for written, data in self.writes[port]:
                if written <= time:
                    tap = data
            expected = tap << 8 | tap
            if status != "a0" or int(value, 16) != expected:
                where = self.run.mark_names.get(mark, "the start")
                fail(f"TAP[{port}] read {value} with status {status} after '{where}', expected "
                     f"{expected:08x} with status a0")
        if count:
            self.run.result.figures["model"].append(f"{count} recorded TAP reads")
