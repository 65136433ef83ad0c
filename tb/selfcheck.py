"""Scoreboard check on hand-made logs: a clean set must pass and a planted error must fail."""

import json
import shutil
from pathlib import Path

from hsmodel.cell import unpack_cell
from hsmodel.packer import Packer
from hsmodel import seq

import regmap
import scoreboard
import stimgen

# Destination 2 is numbered and destination 5 is not
SCENARIO = dict(name="selfcheck", vlans={"100": 2, "200": 5}, no_admission_drops=True,
                settings=dict(seq_enable="0x4"))

# port, length, vid, pcp, error
FRAMES = [(0, 64, 100, 0, None), (0, 113, 100, 0, None), (0, 114, 100, 0, None),
          (3, 300, 200, 7, None), (0, 115, 100, 0, None), (0, 200, 100, 0, "fcs"),
          (3, 64, 200, 7, None), (0, 65, 100, 0, None), (5, 90, None, 0, None),
          (5, 40, 100, 0, "runt"), (0, 1522, 100, 0, None), (3, 150, 200, 6, "rx_er")]

SLOT_NS = 53.333


def write_logs(directory):
    """Logs of a run in which the design did everything right."""
    directory.mkdir(parents=True, exist_ok=True)
    frames = []
    serial = [0] * 8
    for port, length, vid, pcp, error in FRAMES:
        data, rx_error_at = stimgen.frame_bytes(port, serial[port], length, vid, pcp, error, 5)
        frames.append(dict(port=port, id=serial[port], gap=12, error=error,
                           rx_error_at=rx_error_at, data=data.hex()))
        serial[port] += 1
    (directory / "frames.json").write_text(json.dumps(frames))
    (directory / "scenario.json").write_text(json.dumps(SCENARIO))
    (directory / "marks.json").write_text(json.dumps({1: "configure", 2: "link up", 3: "drained"}))

    # Each frame ends 2 us after the previous one, cells follow 1 us later
    packer = Packer()
    phy_lines = [[] for _ in range(8)]
    cells = []
    counts = {}
    time_ns = 10_000.0
    for number, frame in enumerate(frames):
        if number % 4 == 3:
            for ctx in range(128):
                cells += [(time_ns + 1_000.0, cell) for cell in packer.close(ctx)]
        port = frame["port"]
        data = bytes.fromhex(frame["data"])
        time_ns += 2_000.0
        phy_lines[port].append(f"F {frame['id']} {(time_ns - 8 * len(data)) * 1000:.3f} {time_ns * 1000:.3f}")
        status = "code" if frame["rx_error_at"] >= 0 else None
        kind = SCENARIO["vlans"].get(str(frame_vid(data)))
        if frame["error"] == "fcs":
            status = "fcs_errors"
        elif frame["error"] == "runt":
            status = "runts"
        elif status == "code":
            status = "code_errors"
        elif kind is None:
            status = "unmapped_drops"
        counts.setdefault((port, status or "delivered"), 0)
        counts[(port, status or "delivered")] += 1
        if status is None:
            pcp = data[14] >> 5
            ctx = kind * 4 + [3, 3, 2, 2, 1, 1, 0, 0][pcp]
            cells += [(time_ns + 1_000.0, cell) for cell in packer.frame(ctx, port, data)]
    for ctx in range(128):
        cells += [(time_ns + 5_000.0, cell) for cell in packer.close(ctx)]

    # Each cell is stamped as it leaves the buffer, 0.5 us before its slot
    stamper = seq.Stamper()
    stamper.set_enable(0x4)
    fabric = ["L 5000000.000"]
    tap = ["R 0.001 1", "S 0.001 00000000", "R 1500000.000 0", "S 2500000.000 00000004"]
    slot_start = 0.0
    for ready, cell in cells:
        slot_start = max(slot_start + SLOT_NS, ready)
        header = stamper.stamp(int.from_bytes(cell[:4], "big"), cell[0] >> 3)
        cell = header.to_bytes(4, "big") + cell[4:]
        fabric.append(f"C {slot_start * 1000:.3f} {(slot_start + 52.5) * 1000:.3f} 1 {cell.hex()}")
        offered = (slot_start - 500.0) * 1000
        tap.append(f"C {offered:.3f} {offered + 44_000:.3f} 0 {cell.hex()}")
    fabric.append(f"N 100 1000 {len(cells)} 0 0")
    tap.append(f"N {len(cells)}")
    (directory / "fabric.log").write_text("\n".join(fabric) + "\n")
    (directory / "cells.log").write_text("\n".join(tap) + "\n")
    for port in range(8):
        (directory / f"port{port}.log").write_text("\n".join(phy_lines[port] + ["D 1.0"]) + "\n")
    (directory / "fc.log").write_text("P 0.000 0\nX 0.000 00000000\nF 0.000 0\nF 5000000.000 1\nN 1000\n")
    count = len(cells)
    (directory / "slots.log").write_text(
        f"R 0.000 0\nN {count} {count} {count} {4 * count} 0 0 4 -1 0 0 1 0 0\n")
    (directory / "hold.log").write_text("N 0 0 0 0 0 0 0 0 0 0 0\n")
    (directory / "range.log").write_text("N 0 -1 0 -1 0 0\n")

    # Counters as the design would report them
    bench = ["P 1000000.000 1", "M 2000000.000 1", "M 9000000.000 2", "G 9000000.000"]
    values = {}
    for port in range(8):
        delivered = counts.get((port, "delivered"), 0)
        unmapped = counts.get((port, "unmapped_drops"), 0)
        values[regmap.port_counter(port, "good_frames")] = delivered + unmapped
        for name in ("fcs_errors", "runts", "oversize", "code_errors", "unmapped_drops"):
            values[regmap.port_counter(port, name)] = counts.get((port, name), 0)
    values[regmap.global_counter("dequeued")] = len(cells)
    values[regmap.tx_counter("cell_slots")] = len(cells)
    values[regmap.global_counter("enqueued")] = len(cells)
    closed_early = sum(1 for _, cell in cells if 64 - used_bytes(cell) >= 3)
    values[regmap.global_counter("closed_full")] = len(cells) - closed_early
    values[regmap.global_counter("closed_idle")] = closed_early
    bench.append(f"M {(time_ns + 40_000) * 1000:.3f} 3")
    for _, address in regmap.counters():
        bench.append(f"Q {address:04x} {values.get(address, 0):08x} a0")
    bench.append(f"DONE {(time_ns + 50_000) * 1000:.3f} 0")
    (directory / "bench.log").write_text("\n".join(bench) + "\n")


def used_bytes(cell):
    return 4 + sum(2 + len(segment.data) for segment in unpack_cell(cell))


def frame_vid(data):
    if data[12:14] == b"\x81\x00":
        return int.from_bytes(data[14:16], "big") & 0xFFF
    return 1


def plant(directory):
    """Flip one payload byte of the third cell."""
    path = directory / "fabric.log"
    lines = path.read_text().splitlines()
    fields = lines[3].split()
    data = bytearray.fromhex(fields[4])
    data[30] ^= 0x01
    fields[4] = data.hex()
    lines[3] = " ".join(fields)
    path.write_text("\n".join(lines) + "\n")


def plant_slot_write(directory):
    """A write into a closed slot, as the slot probe reports it."""
    path = directory / "slots.log"
    lines = path.read_text().splitlines()
    fields = lines[-1].split()
    fields[9] = "1"
    lines[-1:] = ["W 20000000.000 1800 6 0 closed 3", " ".join(fields)]
    path.write_text("\n".join(lines) + "\n")


def numbered_lines(path):
    lines = path.read_text().splitlines()
    return lines, [index for index, line in enumerate(lines)
                   if line.startswith("C ") and line.split()[-1][0] == "1"]


def restamp(path, index, change):
    lines = path.read_text().splitlines()
    fields = lines[index].split()
    data = bytearray.fromhex(fields[-1])
    header = change(int.from_bytes(data[:4], "big"))
    fields[-1] = (header.to_bytes(4, "big") + data[4:]).hex()
    lines[index] = " ".join(fields)
    path.write_text("\n".join(lines) + "\n")


def plant_seq_skip(directory):
    """Destination 2's counter skips a number at its third cell, in the tap and on the wire."""
    for name in ("cells.log", "fabric.log"):
        _, numbered = numbered_lines(directory / name)
        for index in numbered[2:]:
            restamp(directory / name, index, lambda header: header + 1)


def plant_seq_loss(directory):
    """Destination 2's second cell leaves the buffer but never arrives, with nothing logged."""
    lines, numbered = numbered_lines(directory / "fabric.log")
    del lines[numbered[1]]
    (directory / "fabric.log").write_text("\n".join(lines) + "\n")


def plant_seq_flag(directory):
    """The restart flag is missing from destination 2's last cell."""
    for name in ("cells.log", "fabric.log"):
        _, numbered = numbered_lines(directory / name)
        restamp(directory / name, numbered[-1], lambda header: header & ~seq.RESTART)


def plant_seq_disabled(directory):
    """Destination 5, which is not numbered, gets a number in its first cell."""
    for name in ("cells.log", "fabric.log"):
        lines = (directory / name).read_text().splitlines()
        first = next(index for index, line in enumerate(lines)
                     if line.startswith("C ") and line.split()[-1][:2] == "28")
        restamp(directory / name, first, lambda header: header | 1)


def plant_seq_restart(directory):
    """A core reset between destination 2's third and fourth cells that does not restart it."""
    lines, numbered = numbered_lines(directory / "cells.log")
    time = float(lines[numbered[3]].split()[1])
    lines[-1:] = [f"R {time - 2000:.3f} 1", f"R {time - 1000:.3f} 0", lines[-1]]
    (directory / "cells.log").write_text("\n".join(lines) + "\n")


SEQ_PLANTS = dict(skip=plant_seq_skip, loss=plant_seq_loss, flag=plant_seq_flag,
                  disabled=plant_seq_disabled, restart=plant_seq_restart)

# Routes for port 0's VLAN 100 frames, which reach destination 2 class 3: the
# true one, a wrong destination, and a VLAN that port 0 never sends
ROUTES = dict(right=(2, 100, True), wrong=(3, 100, False), unsent=(2, 300, False))


def check_routes(clean, directory):
    """expected_routes on the clean logs: the true route passes, the others fail."""
    failures = []
    texts = []
    for name, (destination, vid, passes) in ROUTES.items():
        routed = directory / f"routes_{name}"
        shutil.copytree(clean, routed)
        scenario = dict(SCENARIO, expected_routes=[
            dict(port=0, vid=vid, destination=destination, **{"class": 3})])
        (routed / "scenario.json").write_text(json.dumps(scenario))
        caught = [text for text in scoreboard.check(routed).failures if "VID" in text]
        if passes and caught:
            failures += [f"route {name}: {text}" for text in caught]
        elif not passes and not caught:
            failures.append(f"the {name} route was not caught")
        elif caught:
            texts.append(f"{name} route caught: {caught[0]}")
    return failures, texts


# Bounds on the clean logs (1.40 M cells/s from go, no drop) and whether each
# must pass. The third field makes port 0's ADMISSION_DROPS read 1.
BOUNDS = dict(
    rate_met=("link_rate", dict(min=0.5, from_us=0), False, True),
    rate_missed=("link_rate", dict(min=1000, from_us=0), False, False),
    rate_unknown_key=("link_rate", dict(min=0.5, least=1), False, False),
    drops_met=("admission_drops", dict(max=0, max_share=0.0), False, True),
    drops_missed=("admission_drops", dict(max=0), True, False),
    share_missed=("admission_drops", dict(max_share=0.05), True, False),
    drops_unknown_key=("admission_drops", dict(max=5, share=0.5), False, False))


def add_drop(directory):
    """ADMISSION_DROPS of port 0 reads 1."""
    path = directory / "bench.log"
    address = f"Q {regmap.port_counter(0, 'admission_drops'):04x} "
    lines = [f"{address}00000001 a0" if line.startswith(address) else line
             for line in path.read_text().splitlines()]
    path.write_text("\n".join(lines) + "\n")


def check_bounds(clean, directory):
    """link_rate and admission_drops on the clean logs: bounds met pass, the others fail."""
    failures = []
    texts = []
    for name, (key, bound, drop, passes) in BOUNDS.items():
        bounded = directory / f"bounds_{name}"
        shutil.copytree(clean, bounded)
        if drop:
            add_drop(bounded)
        (bounded / "scenario.json").write_text(json.dumps({**SCENARIO, key: bound}))
        outcome = scoreboard.check(bounded)
        caught = [text for text in outcome.failures
                  if text.startswith(f"{key}:") or text.startswith("scenario:") and key in text]
        if passes and outcome.failures:
            failures += [f"bound {name}: {text}" for text in outcome.failures]
        elif not passes and not caught:
            failures.append(f"the bound {name} was not caught")
        elif caught:
            texts.append(f"{name} caught: {caught[0]}")
        else:
            texts.append(f"{name} met: {outcome.figures['model'][-1]}")
    return failures, texts


def run(directory):
    directory = Path(directory)
    clean = directory / "clean"
    planted = directory / "planted"
    write_logs(clean)
    shutil.copytree(clean, planted)
    plant(planted)

    failures = []
    first = scoreboard.check(clean)
    if first.failures:
        failures += [f"clean logs: {text}" for text in first.failures]
    second = scoreboard.check(planted)
    if not second.failures:
        failures.append("the planted error was not caught")
    caught = "; ".join(second.failures[:3])

    slot_write = directory / "planted_slot"
    shutil.copytree(clean, slot_write)
    plant_slot_write(slot_write)
    third = scoreboard.check(slot_write)
    if not third.failures:
        failures.append("the planted slot write was not caught")
    caught_slot = "; ".join(third.failures[:3])
    texts = []
    for name, plant_seq in SEQ_PLANTS.items():
        planted_seq = directory / f"planted_seq_{name}"
        shutil.copytree(clean, planted_seq)
        plant_seq(planted_seq)
        outcome = scoreboard.check(planted_seq)
        caught_seq = [text for text in outcome.failures if "destination" in text]
        if not caught_seq:
            failures.append(f"the planted sequence fault {name} was not caught")
        texts.append(f"planted sequence fault {name} caught: {'; '.join(caught_seq[:2])}")
    found, routes = check_routes(clean, directory)
    failures += found
    texts += routes
    found, bounds = check_bounds(clean, directory)
    failures += found
    texts += bounds
    return failures, (f"clean: {first.summary()}; planted error caught: {caught}; "
                      f"planted slot write caught: {caught_slot}; " + "; ".join(texts))
