"""Inputs and checks for tb_pieces, which runs the bench models without the design."""

import random
from pathlib import Path

from hsmodel import link
from hsmodel.packer import Packer

import logs
import stimgen

NOMINAL_RX_PS = 8000.0

PHY_FRAMES = [
    [dict(length=64), dict(length=65, vid=100, pcp=5), dict(length=1522, vid=7),
     dict(length=40, error="runt"), dict(length=300, error="fcs", gap=40),
     dict(length=1519, error="oversize"), dict(length=200, vid=9, error="rx_er"),
     dict(length=114), dict(length=115)],
    [dict(length=1518), dict(length=64, repeat=6), dict(length=777, vid=3000, pcp=7),
     dict(length=513, error="rx_er"), dict(length=1518), dict(length=90)],
]
PHY_CLOCKS = [(90_000, 500, 200), (-60_000, -250, 150)]


def _lane_lines(slot_type, cell=None, bad=False):
    words = link.slot_words(cell, slot_type)
    frame = link.frame_word(cell, slot_type, bad=bad)
    for lanes in link.lane_bits(words, frame):
        values = []
        for j in range(4):
            values.append(sum(lanes[i][j] << i for i in range(18)))
        yield " ".join("%05x" % value for value in values)


def _cells(count, rng):
    packer = Packer()
    cells = []
    while len(cells) < count:
        length = rng.randint(64, 400)
        data = bytes(rng.randrange(256) for _ in range(length))
        cells += packer.frame(rng.randrange(128), rng.randrange(8), data)
    return cells[:count]


def fabric_plan(rng):
    """Slots fed to the fabric receiver, and what it must log for them."""
    cells = _cells(12, rng)
    plan = [("training", None, False)] * 20
    plan += [("idle", None, False)] * 3
    plan += [("cell", cell, False) for cell in cells[:5]]
    plan += [("cell", cells[5], True)]
    plan += [("idle", None, False), ("broken", None, False)]
    plan += [("cell", cell, False) for cell in cells[6:10]]
    plan += [("broken", None, False)] * 4
    plan += [("training", None, False)] * 18
    plan += [("cell", cell, False) for cell in cells[10:12]]
    plan += [("idle", None, False)] * 2
    return plan


def generate(directory, seed=11):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)

    # PHY stimuli
    sent = []
    for port in range(2):
        frames = []
        for item in PHY_FRAMES[port]:
            for spec in stimgen.expand_item(item, rng):
                data, rx_error_at = stimgen.frame_bytes(port, len(frames), spec["length"],
                                                        spec["vid"], spec["pcp"],
                                                        spec["error"], seed)
                frames.append(dict(id=len(frames), gap=spec["gap"], data=data.hex(),
                                   rx_error_at=rx_error_at))
        stimgen.write_port_stim(directory / f"port{port}.stim", PHY_CLOCKS[port], frames)
        sent.append(frames)

    # Fabric lanes, with a slot whose marker is broken
    lines = []
    for slot_type, cell, bad in fabric_plan(random.Random(seed)):
        if slot_type == "broken":
            slot = list(_lane_lines("idle"))
            for k in range(2):
                fields = slot[k].split()
                fields = ["%05x" % (int(field, 16) ^ (1 << 16)) for field in fields]
                slot[k] = " ".join(fields)
            lines += slot
        else:
            lines += _lane_lines(slot_type, cell, bad)
    (directory / "lanes.hex").write_text("\n".join(lines) + "\n")
    return sent


def check_phy(directory, sent):
    failures = []
    for port in range(2):
        phy = logs.read_phy(directory / f"port{port}.log")
        decoded = []
        period = None
        for number, fields in logs.lines(directory / f"decoded{port}.log"):
            if fields[0] == "P":
                period = (float(fields[1]), float(fields[2]))
                continue
            count = int(fields[5])
            decoded.append(dict(last_ns=float(fields[2]) / 1000, preamble=int(fields[3]),
                                error=fields[4] == "1", data=bytes.fromhex("".join(fields[6:6 + count]))))

        if len(decoded) != len(sent[port]) or len(phy["frames"]) != len(sent[port]):
            failures.append(f"port {port}: {len(sent[port])} frames sent, PHY log has "
                            f"{len(phy['frames'])}, decoder saw {len(decoded)}")
        for frame, seen, record in zip(sent[port], decoded, phy["frames"]):
            if seen["data"] != bytes.fromhex(frame["data"]):
                failures.append(f"port {port} frame {frame['id']}: bytes differ")
            if seen["preamble"] != 8:
                failures.append(f"port {port} frame {frame['id']}: preamble and SFD took {seen['preamble']} bytes")
            if seen["error"] != (frame["rx_error_at"] >= 0):
                failures.append(f"port {port} frame {frame['id']}: RX_ER seen {seen['error']}")
            if abs(seen["last_ns"] - record.last_ns) > 0.001:
                failures.append(f"port {port} frame {frame['id']}: last byte at {seen['last_ns']} ns, "
                                f"PHY logged {record.last_ns} ns")

        # Drift stays inside the 100 ppm band and does move
        if period is None:
            failures.append(f"port {port}: decoder wrote no clock summary")
        else:
            low, high = period
            if low < NOMINAL_RX_PS * (1 - 100e-6) or high > NOMINAL_RX_PS * (1 + 100e-6) or high - low < 0.02:
                failures.append(f"port {port}: RXC period {low} to {high} ps")
        if port == 1 and (len(phy["stops"]) != 1 or len(phy["resumes"]) != 1):
            failures.append("port 1: clock stop and restart not logged")
    return failures


def check_fabric(directory, plan):
    failures = []
    fabric = logs.read_fabric(directory / "fabric.log")
    good_cells = [cell for kind, cell, bad in plan if kind == "cell" and not bad]
    bad_cells = [cell for kind, cell, bad in plan if kind == "cell" and bad]
    logged_good = [slot.data for slot in fabric["cells"] if slot.crc_good]
    logged_bad = [slot.data for slot in fabric["cells"] if not slot.crc_good]

    if logged_good != good_cells:
        failures.append(f"fabric: {len(logged_good)} good cells logged, {len(good_cells)} sent, or contents differ")
    if logged_bad != bad_cells:
        failures.append("fabric: the inverted-CRC cell was not logged as bad")
    if len(fabric["locks"]) != 2:
        failures.append(f"fabric: {len(fabric['locks'])} locks, expected 2")
    reasons = [reason for _, reason in fabric["unlocks"]]
    if reasons != ["slots", "clock"]:
        failures.append(f"fabric: unlocks {reasons}, expected one on bad slots and one on the stopped clock")
    if len(fabric["bad"]) != 5:
        failures.append(f"fabric: {len(fabric['bad'])} bad slots, expected 5")
    counts = fabric["counts"]
    if counts["idle"] != 6 or counts["training"] != 6:
        failures.append(f"fabric: counts {counts}")
    for slot in fabric["cells"]:
        if abs(slot.end_ns - slot.start_ns - 31 * 1.666667 - 0.833) > 0.01:
            failures.append(f"fabric: slot at {slot.start_ns} ns spans {slot.end_ns - slot.start_ns} ns")
            break
    return failures


def check_fc(directory):
    failures = []
    fc = logs.read_fc(directory / "fc.log")
    nibbles = [int(fields[0], 16) for _, fields in logs.lines(directory / "fc_capture.log")]

    # Word phase is the one where most words check
    best = None
    for phase in range(16):
        words = []
        for start in range(phase, len(nibbles) - 15, 16):
            word = 0
            for nibble in nibbles[start:start + 16]:
                word = (word << 4) | nibble
            words.append(word)
        good = sum(link.fc_word_check(word)[0] for word in words)
        if best is None or good > best[0]:
            best = (good, phase, words)
    _, phase, words = best

    checked = [link.fc_word_check(word) for word in words]
    bad = sum(1 for good, _, _ in checked if not good)
    if bad != len(fc["corrupt"]):
        failures.append(f"fc: {bad} bad words captured, {len(fc['corrupt'])} corrupted on purpose")

    # Lane order against the model
    for word, (good, xoff, far_lock) in zip(words, checked):
        if good and link.fc_lane_bits(link.fc_word(xoff, far_lock)) != \
                [tuple((nibble >> (3 - b)) & 1 for b in range(4))
                 for nibble in [(word >> (60 - 4 * j)) & 15 for j in range(16)]]:
            failures.append("fc: captured lane bits differ from fc_lane_bits")
            break

    sequence = []
    for good, xoff, _ in checked:
        if good and (not sequence or sequence[-1] != xoff):
            sequence.append(xoff)
    expected = [xoff for _, xoff in fc["xoff"]]
    if sequence != expected:
        failures.append(f"fc: XOFF sequence {[hex(x) for x in sequence]}, sent {[hex(x) for x in expected]}")
    changes = []
    for good, _, far_lock in checked:
        if good and (not changes or changes[-1] != far_lock):
            changes.append(far_lock)
    if changes != [far_lock for _, far_lock in fc["far_lock"]] or changes[:2] != [False, True]:
        failures.append(f"fc: far_lock changes {changes} differ from the receiver's lock")
    if len(fc["clock"]) != 2 or len(fc["ppm"]) != 2:
        failures.append("fc: clock stop or frequency change not logged")
    return failures


def check(directory, sent, seed=11):
    directory = Path(directory)
    plan = fabric_plan(random.Random(seed))
    failures = []
    for part in (lambda: check_phy(directory, sent), lambda: check_fabric(directory, plan),
                 lambda: check_fc(directory)):
        try:
            failures += part()
        except logs.LogError as error:
            failures.append(str(error))
    return failures


QSPI_EXPECTED = [("W", 0x1030, 0x000000A4, None), ("R", 0x1140, 0x1140EEBF, 0xA0),
                 ("R", 0x2001, 0, 0xA2), ("W", 0x0001, 0xDEADBEEF, None),
                 ("R", 0xABCD, 0xABCD5432, 0xA0)]


def check_qspi(directory):
    """Host log and the slave's accesses against the sequence in tb_qspi_check."""
    failures = []
    host = []
    for _, fields in logs.lines(Path(directory) / "host.log"):
        status = int(fields[4], 16) if fields[0] == "R" else None
        host.append((fields[0], int(fields[2], 16), int(fields[3], 16), status))
    if host != QSPI_EXPECTED:
        failures.append(f"qspi: host saw {host}")
    accesses = [(fields[1], int(fields[2], 16), int(fields[3], 16))
                for _, fields in logs.lines(Path(directory) / "access.log")]
    expected = [("1" if kind == "W" else "0", address, data if kind == "W" else None)
                for kind, address, data, _ in QSPI_EXPECTED]
    if [(we, address) for we, address, _ in accesses] != [(we, address) for we, address, _ in expected] \
            or any(want is not None and seen != want
                   for (_, _, seen), (_, _, want) in zip(accesses, expected)):
        failures.append(f"qspi: slave accesses {accesses}")
    return failures
