"""Turns a scenario into stimulus files, a control script and the list of sent frames."""

import json
import random
import re
from pathlib import Path

from hsmodel import tap_scan
from hsmodel.ethernet import MAX_TAGGED, MAX_UNTAGGED, MIN_FRAME, make_frame

import lanes
import regmap
import rgmii_timing

ROOT = Path(__file__).resolve().parent.parent
NUM_PORTS = 8
MIN_GAP = 12
DOMAINS = ("core", "tx", "fc", "pin") + tuple(f"rx{port}" for port in range(NUM_PORTS))

# Control script operations, in the order tb_top decodes them
OPS = ("end", "wait", "at", "write", "read", "go", "xoff", "fc_stop", "fc_start",
       "fc_ppm", "fc_corrupt", "phy_stop", "phy_resume", "pin_reset", "poll",
       "wait_link", "drain", "counter", "far_lock", "mark", "in_reset", "far_reset",
       "fabric_corrupt", "expect", "bad_command", "cut_write", "deposit",
       "far_lane_check", "far_lane_test", "far_lane_inject")
OP = {name: code for code, name in enumerate(OPS)}
OP.update(tap_scan=64, tap_check=65)


class ScenarioError(Exception):
    pass


def load(path):
    try:
        scenario = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ScenarioError(f"{path}: {error}") from None
    problems = check_keys(scenario)
    if problems:
        raise ScenarioError(f"{path}: " + "; ".join(problems))
    scenario.setdefault("name", Path(path).stem)
    return scenario


# Scenario keys

EVENT_KEYS = dict(xoff={"at_us", "vector"}, fc_stops={"at_us", "for_us"}, fc_ppm={"at_us", "ppm"},
                  fc_corrupt={"at_us", "count"}, phy_stops={"at_us", "port"},
                  resets={"at_us", "domain", "hold_us"}, far_resets={"at_us"},
                  fabric_corrupt={"at_us", "slots"},
                  final_reads={"address", "value", "mask"},
                  setting_writes={"at_us", "settings"})
REQUIRED_EVENT_KEYS = dict(final_reads={"address", "value"}, resets={"at_us", "domain"})
TOP_KEYS = {"name", "description", "ci", "bench", "seed", "limit_us", "quiet_us", "clocks",
            "vlans", "port_vid", "pcp_class", "settings", "ports", "no_admission_drops",
            "no_admission_drops_after_us", "free_cells_at_most", "drop_destinations",
            "expect_bad_cells", "model",
            "known_miss", "accesses", "seq_take_spacing_at_most",
            "seq_late_restarts_at_least"} | set(EVENT_KEYS)
BENCHES = ("top", "pieces", "qspi", "scoreboard")

# Probe settings and repeat runs of the reset tests, and their boundary bench.
# tb/run.py checks the keys inside "probes".
TOP_KEYS |= {"probes", "repeat"}

# Bounds that the scoreboard puts on cells per frame and on the hold checker's counts
TOP_KEYS |= {"cells_per_frame", "hold_check"}

# Bounds on the counts of the range checker (tb/tb_range_check.sv)
TOP_KEYS |= {"range_check"}

# Wraps of a destination's sequence number that the far end must see
TOP_KEYS |= {"seq_wraps_at_least"}
BENCHES += ("bridge",)

# A frame cut by a reopen whose tail starts like a frame start, and a drain
# that the run must show
TOP_KEYS |= {"reopen_tail", "admission_drain"}
TAIL_PATTERNS = {"d5": "d5 0", "55d5": "55 1"}

# Release 1.2: identification reads judged by the scoreboard, and the
# per-destination cell counts read after the drain. A reset can name
# registers to read and record first after its release.
TOP_KEYS |= {"identification", "cell_counts"}

# The latency and occupancy monitor's registers, read after the drain and
# judged by tb/monitor_checks.py
TOP_KEYS |= {"monitor"}
EVENT_KEYS["resets"] = EVENT_KEYS["resets"] | {"record"}
IDENTIFICATION_KEYS = {"features", "reads"}
CELL_COUNT_KEYS = {"flushed_at_least"}

# Release 1.2: lane test and lane check at both ends of the fabric link, and
# the bench of the lane models alone
TOP_KEYS |= lanes.KEYS
BENCHES += ("lanes",)
# Release 1.2 capture adjust: how much later each port's RXC reaches its pin
# than the data, in ns
TOP_KEYS |= {"board_skew_ns"}

CLOCK_KEYS = {"rx_ppm", "drift_ppm", "drift_cycles", "fc_ppm"}
FRAME_KEYS = {"length", "vid", "pcp", "error", "gap", "repeat"}
GENERATOR_KEYS = {"count", "length", "pick", "vids", "pcps", "rate", "errors", "sequence"}
ERROR_KINDS = {"fcs", "runt", "oversize", "rx_er"}

# A generator with "turns" takes its VLAN and PCP pairs from one walk shared by
# every port, in order of frame start. "contexts": K restarts the walk after
# its first K pairs, for an even spread over fewer contexts than the pairs
GENERATOR_KEYS |= {"turns", "contexts"}

# A generator with "gap_walk": N lengthens the gap after its i-th frame by i
# modulo N byte times, so a periodic stream meets the core's own periodic
# logic (the flush scanner's sweep) at every phase instead of one
GENERATOR_KEYS |= {"gap_walk"}

# A generator with "start_us": T lengthens the gap before its first frame so
# that its preamble starts T us after go, to leave room for timed events
# ahead of the traffic
GENERATOR_KEYS |= {"start_us"}
BYTES_PER_US = 125

# Frames that must reach a given destination and class, whatever the
# reference model maps them to
EVENT_KEYS["expected_routes"] = {"port", "vid", "pcp", "destination", "class"}
REQUIRED_EVENT_KEYS["expected_routes"] = {"port", "vid", "destination", "class"}
TOP_KEYS |= {"expected_routes"}

# Bounds on the fabric link's cell rate over the traffic and on the sum of
# the ports' admission drops
BOUND_KEYS = dict(link_rate={"min", "max", "from_us"}, admission_drops={"max", "max_share"})
TOP_KEYS |= set(BOUND_KEYS)

MODEL_KEYS = {"file", "constant", "checks"}

# Register accesses: group keys, and per operation the keys it takes besides its own
ACCESS_GROUP_KEYS = {"at_us", "before", "ops"}
ACCESS_BEFORE = ("configure", "go")
ACCESS_OPS = dict(write={"data"}, read={"value", "mask", "status", "nonzero"},
                  poll={"value", "mask"},
                  wait_us=set(), bad_command={"address", "data"}, cut_write={"data", "clocks"},
                  deposit={"value"}, map=set(), swap=set(), clear=set(), mark=set(),
                  record=set(), tap_scan={"settle_us", "dwell_us"}, tap_check=set())
STATUS_CODES = dict(ok=0xA0, timeout=0xA1, in_reset=0xA2, refused=0xA3)

# Model checks and the type of their argument, None for a bare name
MODEL_CHECKS = dict(no_cell_to_unlocked_far_end=None, relink_fresh_words=None,
                    stop_within_us=float, xoff_skid_cells=int,
                    slot_not_written_before_drain_read=int, cells_match_model=None)


def unknown(where, given, known):
    return [f"unknown key {where}{key!r}" for key in sorted(set(given) - set(known))]


def optional_object(scenario, name, known):
    """The object under a top-level key, or None, and the problems of its keys."""
    value = scenario.get(name)
    if value is None:
        return None, []
    if not isinstance(value, dict):
        return None, [f"{name} must be an object"]
    return value, unknown(name + ".", value, known)


def bound_problems(scenario):
    """The problems of the link_rate and admission_drops entries."""
    problems = []
    for name, known in BOUND_KEYS.items():
        bound, found = optional_object(scenario, name, known)
        problems += found
        if bound is None:
            continue
        if not set(bound) & (known - {"from_us"}):
            problems.append(f"{name} needs one of {', '.join(sorted(known - {'from_us'}))}")
        for key, value in bound.items():
            if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0:
                problems.append(f"{name}.{key} must be a number of at least 0")
    return problems


def parse_check(text):
    """A model check as (name, argument); raises ScenarioError."""
    words = str(text).split()
    if not words or words[0] not in MODEL_CHECKS:
        raise ScenarioError(f"unknown model check {text!r}")
    kind = MODEL_CHECKS[words[0]]
    if kind is None:
        if len(words) != 1:
            raise ScenarioError(f"model check {words[0]} takes no argument")
        return words[0], None
    try:
        if len(words) != 2:
            raise ValueError
        return words[0], kind(words[1])
    except ValueError:
        raise ScenarioError(f"model check {words[0]} needs one {kind.__name__} argument") from None


def check_keys(scenario):
    """Every key the scenario uses that the bench does not implement."""
    if not isinstance(scenario, dict):
        return ["a scenario must be a JSON object"]
    problems = unknown("", scenario, TOP_KEYS)
    if scenario.get("bench", "top") not in BENCHES:
        problems.append(f"unknown bench {scenario['bench']!r}")

    for key, known in EVENT_KEYS.items():
        entries = scenario.get(key, [])
        if not isinstance(entries, list):
            problems.append(f"{key} must be a list")
            continue
        for number, entry in enumerate(entries):
            if not isinstance(entry, dict):
                problems.append(f"{key}[{number}] must be an object")
                continue
            problems += unknown(f"{key}[{number}].", entry, known)
            missing = REQUIRED_EVENT_KEYS.get(key, known - {"hold_us", "mask"}) - set(entry)
            problems += [f"{key}[{number}] needs {name!r}" for name in sorted(missing)]

    problems += unknown("clocks.", scenario.get("clocks", {}), CLOCK_KEYS)
    problems += unknown("settings.", scenario.get("settings", {}), regmap.SETTING_NAMES)
    for number, entry in enumerate(scenario.get("setting_writes", [])):
        if isinstance(entry, dict):
            problems += unknown(f"setting_writes[{number}].settings.", entry.get("settings", {}),
                                regmap.SETTING_NAMES)

    for port, items in scenario.get("ports", {}).items():
        if port != "all" and port not in {str(number) for number in range(NUM_PORTS)}:
            problems.append(f"unknown key ports.{port!r}")
        for number, item in enumerate(items):
            where = f"ports.{port}[{number}]."
            if "count" in item:
                problems += unknown(where, item, GENERATOR_KEYS)
                problems += unknown(where + "errors.", item.get("errors", {}), ERROR_KINDS)
                walk = item.get("gap_walk", 1)
                if not isinstance(walk, int) or isinstance(walk, bool) or walk < 1:
                    problems.append(f"{where}gap_walk must be a whole number of at least 1")
                start = item.get("start_us", 0)
                if isinstance(start, bool) or not isinstance(start, (int, float)) or start < 0:
                    problems.append(f"{where}start_us must be a number of at least 0")
            else:
                problems += unknown(where, item, FRAME_KEYS)
                if "length" not in item:
                    problems.append(f"{where[:-1]} needs 'length'")

    tail, found = optional_object(scenario, "reopen_tail", {"port", "bytes"})
    problems += found
    if tail is not None:
        if tail.get("port") not in range(NUM_PORTS):
            problems.append("reopen_tail.port must be a port number")
        if tail.get("bytes") not in TAIL_PATTERNS:
            problems.append(f"reopen_tail.bytes must be one of {', '.join(TAIL_PATTERNS)}")

    drain, found = optional_object(scenario, "admission_drain", {"bursts_us", "recovery_us"})
    problems += found
    if drain is not None:
        bursts = drain.get("bursts_us")
        if not isinstance(bursts, list) or not bursts or \
                not all(isinstance(burst, list) and len(burst) == 2 for burst in bursts):
            problems.append("admission_drain.bursts_us must list [start, end] pairs")
        if not isinstance(drain.get("recovery_us"), (int, float)):
            problems.append("admission_drain needs a number 'recovery_us'")

    identification, found = optional_object(scenario, "identification", IDENTIFICATION_KEYS)
    problems += found
    if identification is not None:
        problems += [f"identification needs {name!r}"
                     for name in sorted(IDENTIFICATION_KEYS - set(identification))]

    problems += optional_object(scenario, "cell_counts", CELL_COUNT_KEYS)[1]
    problems += bound_problems(scenario)
    skews, found = optional_object(scenario, "board_skew_ns",
                                   {str(port) for port in range(NUM_PORTS)})
    problems += found
    if skews is not None and not all(isinstance(value, (int, float)) for value in skews.values()):
        problems.append("board_skew_ns must give a number of ns for each port it names")
    for number, entry in enumerate(scenario.get("resets", [])):
        if isinstance(entry, dict) and not isinstance(entry.get("record", []), list):
            problems.append(f"resets[{number}].record must be a list of addresses")

    problems += check_accesses(scenario.get("accesses", []))
    problems += lanes.check_keys(scenario)
    swaps = any("swap" in op for group in scenario.get("accesses", []) if isinstance(group, dict)
                for op in group.get("ops", []) if isinstance(op, dict))
    if swaps and any(entry.get("domain") == "pin" for entry in scenario.get("resets", [])
                     if isinstance(entry, dict)):
        problems.append("a map swap and a board reset in one scenario are not supported, "
                        "because the reset reloads the first map")

    model = scenario.get("model")
    if model is not None:
        problems += unknown("model.", model, MODEL_KEYS)
        missing = MODEL_KEYS - set(model)
        problems += [f"model needs {name!r}" for name in sorted(missing)]
        source = ROOT / str(model.get("file", ""))
        if "file" in model and not source.is_file():
            problems.append(f"model.file {model['file']!r} does not exist")
        elif "constant" in model and \
                re.search(rf"\b{re.escape(str(model['constant']))}\s*:", source.read_text()) is None:
            problems.append(f"model.constant {model['constant']!r} is not a constant of {model['file']}")
        checks = model.get("checks", [])
        if not checks:
            problems.append("model.checks is empty")
        for text in checks:
            try:
                name, argument = parse_check(text)
            except ScenarioError as error:
                problems.append(f"model.checks: {error}")
                continue
            if name == "slot_not_written_before_drain_read" and argument < 1:
                problems.append("model.checks: slot_not_written_before_drain_read needs at least "
                                "one wait, or the stall is never seen")
    return problems


def check_accesses(groups):
    if not isinstance(groups, list):
        return ["accesses must be a list"]
    problems = []
    for number, group in enumerate(groups):
        where = f"accesses[{number}]"
        if not isinstance(group, dict):
            problems.append(f"{where} must be an object")
            continue
        problems += unknown(where + ".", group, ACCESS_GROUP_KEYS)
        if ("at_us" in group) == ("before" in group):
            problems.append(f"{where} needs exactly one of 'at_us' and 'before'")
        if "before" in group and group["before"] not in ACCESS_BEFORE:
            problems.append(f"{where}.before must be one of {', '.join(ACCESS_BEFORE)}")
        ops = group.get("ops")
        if not isinstance(ops, list) or not ops:
            problems.append(f"{where}.ops must be a non-empty list")
            continue
        for index, op in enumerate(ops):
            place = f"{where}.ops[{index}]"
            kinds = [key for key in op if key in ACCESS_OPS] if isinstance(op, dict) else []
            if len(kinds) != 1:
                problems.append(f"{place} needs exactly one operation of {', '.join(ACCESS_OPS)}")
                continue
            problems += unknown(place + ".", op, ACCESS_OPS[kinds[0]] | {kinds[0]})
            if kinds[0] == "read" and op.get("status", "ok") not in STATUS_CODES:
                problems.append(f"{place}.status must be one of {', '.join(STATUS_CODES)}")
            if kinds[0] == "deposit":
                try:
                    regmap.counter_word(int(str(op["deposit"]), 0))
                except ValueError as error:
                    problems.append(f"{place}: {error}")
    return problems


# Frames

def frame_bytes(port, serial, length, vid, pcp, error, seed):
    """One frame as it leaves the PHY, and the byte index of RX_ER or -1."""
    dst = bytes([0x02, 0x48, 0x53, 0x00, port, serial & 0xFF])
    src = bytes([0x02, 0x48, 0x53, 0x10 + port, (serial >> 8) & 0xFF, serial & 0xFF])
    header = 18 if vid is not None else 14
    frame_seed = seed * 1_000_003 + port * 65_537 + serial

    if error == "runt" and length >= MIN_FRAME:
        raise ScenarioError(f"a runt must be shorter than {MIN_FRAME} bytes, not {length}")
    if error == "oversize" and length <= (MAX_TAGGED if vid is not None else MAX_UNTAGGED):
        raise ScenarioError(f"an oversize frame of {length} bytes is not over the limit")
    if length < header + 4:
        raise ScenarioError(f"a frame of {length} bytes cannot hold its header")

    data = bytearray(make_frame(dst, src, max(0, length - header - 4), vid, pcp,
                                seed=frame_seed, total_len=length))
    rx_error_at = -1
    if error == "fcs":
        data[-1] ^= 0x5A
    elif error == "rx_er":
        rx_error_at = length // 2
    elif error not in (None, "runt", "oversize"):
        raise ScenarioError(f"unknown error kind {error!r}")
    return bytes(data), rx_error_at


def gap_for_rate(length, rate):
    if not 0 < rate <= 1:
        raise ScenarioError(f"rate {rate} is not in (0, 1]")
    return max(MIN_GAP, round((length + 8 + MIN_GAP) / rate - length - 8))


def expand_item(item, rng):
    """A port item is one frame (with an optional repeat) or a generator."""
    if "count" in item:
        lengths = item.get("length", [MIN_FRAME, MAX_TAGGED])
        vids = item.get("vids", [None])
        pcps = item.get("pcps", [0])
        errors = item.get("errors", {})
        rate = item.get("rate", 1.0)
        for number in range(item["count"]):
            if isinstance(lengths, list) and len(lengths) == 2 and not item.get("pick"):
                length = rng.randint(lengths[0], lengths[1])
            else:
                length = rng.choice(lengths)

            # A sequence walks every VLAN and PCP pair in turn
            if item.get("sequence"):
                vid = vids[(number // len(pcps)) % len(vids)]
                pcp = pcps[number % len(pcps)]
            else:
                vid = rng.choice(vids)
                pcp = rng.choice(pcps)
            error = None
            draw = rng.random()
            for kind, share in errors.items():
                if draw < share:
                    error = kind
                    break
                draw -= share
            if error == "runt":
                length = rng.randint(24, MIN_FRAME - 1)
            elif error == "oversize":
                length = rng.randint((MAX_TAGGED if vid is not None else MAX_UNTAGGED) + 1, 1600)
            elif vid is None and length > MAX_UNTAGGED:
                length = MAX_UNTAGGED
            yield dict(length=length, vid=vid, pcp=pcp, error=error,
                       gap=gap_for_rate(length, rate) + number % item.get("gap_walk", 1))
    else:
        for _ in range(item.get("repeat", 1)):
            yield dict(length=item["length"], vid=item.get("vid"), pcp=item.get("pcp", 0),
                       error=item.get("error"), gap=max(MIN_GAP, item.get("gap", MIN_GAP)))


def port_items(scenario, port):
    ports = scenario.get("ports", {})
    return ports.get("all", []) + ports.get(str(port), [])


def build_frames(scenario):
    seed = scenario.get("seed", 1)
    frames = []
    for port in range(NUM_PORTS):
        rng = random.Random(seed * 100 + port)
        serial = 0
        now = 0
        for item in port_items(scenario, port):
            for number, spec in enumerate(expand_item(item, rng)):
                if number == 0 and "start_us" in item:
                    start = round(item["start_us"] * BYTES_PER_US)
                    if start - now < spec["gap"]:
                        raise ScenarioError(f"port {port}: a generator cannot start at "
                                            f"{item['start_us']} us, its frames before end later")
                    spec["gap"] = start - now
                now += spec["gap"] + 8 + spec["length"]
                data, rx_error_at = frame_bytes(port, serial, spec["length"], spec["vid"],
                                                spec["pcp"], spec["error"], seed)
                frames.append(dict(port=port, id=serial, gap=spec["gap"], error=spec["error"],
                                   rx_error_at=rx_error_at, data=data.hex()))
                serial += 1
    take_turns(scenario, frames)
    return frames


def start_times(frames, offset):
    """Byte time at which each frame's preamble starts, on a clock offset by that many
    milli-ppm. The phase at go and the drift are left out, which with the default drift
    moves a start by less than 25 ns in the first millisecond."""
    scale = 1.0 + offset * 1.0e-9
    starts = []
    now = 0
    for frame in frames:
        now += frame["gap"]
        starts.append(now * scale)
        now += 8 + len(frame["data"]) // 2
    return starts


def take_turns(scenario, frames):
    """Gives the frames of "turns" generators their VLAN and PCP pairs in one walk over
    all ports, so that each next frame to start on any port takes the next pair."""
    seed = scenario.get("seed", 1)
    clocks = port_clocks(scenario)
    turns = []
    for port in range(NUM_PORTS):
        mine = [frame for frame in frames if frame["port"] == port]
        items = []
        for item in port_items(scenario, port):
            count = item["count"] if "count" in item else item.get("repeat", 1)
            items += [item if "count" in item and item.get("turns") else None] * count
        for frame, start, item in zip(mine, start_times(mine, clocks[port][0]), items):
            if item is not None:
                turns.append((start, port, frame, item))

    for number, (_, port, frame, item) in enumerate(sorted(turns, key=lambda turn: turn[:2])):
        vids = item.get("vids", [None])
        pcps = item.get("pcps", [0])
        number %= item.get("contexts", len(vids) * len(pcps))
        vid = vids[(number // len(pcps)) % len(vids)]
        pcp = pcps[number % len(pcps)]
        data, rx_error_at = frame_bytes(port, frame["id"], len(frame["data"]) // 2, vid, pcp,
                                        frame["error"], seed)
        frame.update(data=data.hex(), rx_error_at=rx_error_at)


# Clocks

def port_clocks(scenario):
    clocks = scenario.get("clocks", {})
    rng = random.Random(scenario.get("seed", 1) * 7 + 3)
    offsets = clocks.get("rx_ppm") or [rng.uniform(-90, 90) for _ in range(NUM_PORTS)]
    step = clocks.get("drift_ppm", 0.5)
    cycles = clocks.get("drift_cycles", 2500)
    result = []
    for port in range(NUM_PORTS):
        if abs(offsets[port]) > 100:
            raise ScenarioError(f"port {port} clock offset {offsets[port]} ppm is over 100")
        direction = 1 if rng.random() < 0.5 else -1
        result.append((round(offsets[port] * 1000), direction * round(step * 1000), cycles))
    return result


def write_port_stim(path, clock, frames):
    with open(path, "w") as out:
        out.write("%d %d %d\n" % clock)
        for frame in frames:
            data = bytes.fromhex(frame["data"])
            out.write("%d %d %d %d\n" % (frame["id"], frame["gap"], len(data), frame["rx_error_at"]))
            for start in range(0, len(data), 32):
                out.write(" ".join("%02x" % byte for byte in data[start:start + 32]) + "\n")


# Control script

class Script:
    def __init__(self):
        self.lines = []
        self.marks = {}

    def add(self, op, a=0, b=0, c=0):
        self.lines.append("%x %x %x %x" % (OP[op], a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def mark(self, text):
        number = len(self.marks) + 1
        self.marks[number] = text
        self.add("mark", number)

    def write(self, path):
        Path(path).write_text("\n".join(self.lines + ["0 0 0 0"]) + "\n")


def timed_events(scenario):
    """Scenario events as (time after go in ns, order, kind, detail)."""
    events = []
    for entry in scenario.get("xoff", []):
        events.append((entry["at_us"] * 1000, 0, "xoff", int(str(entry["vector"]), 0)))
    for entry in scenario.get("fc_stops", []):
        events.append((entry["at_us"] * 1000, 1, "fc_stop", None))
        events.append(((entry["at_us"] + entry["for_us"]) * 1000, 1, "fc_start", None))
    for entry in scenario.get("fc_ppm", []):
        events.append((entry["at_us"] * 1000, 2, "fc_ppm", round(entry["ppm"] * 1000)))
    for entry in scenario.get("fc_corrupt", []):
        events.append((entry["at_us"] * 1000, 3, "fc_corrupt", entry["count"]))
    for entry in scenario.get("phy_stops", []):
        events.append((entry["at_us"] * 1000, 4, "phy_stop", entry["port"]))
    for entry in scenario.get("resets", []):
        if entry["domain"] not in DOMAINS:
            raise ScenarioError(f"unknown reset domain {entry['domain']!r}")
        events.append((entry["at_us"] * 1000, 5, "reset", entry))
    for entry in scenario.get("far_resets", []):
        events.append((entry["at_us"] * 1000, 6, "far_reset", None))
    for entry in scenario.get("fabric_corrupt", []):
        if int(entry["slots"]) < 1:
            raise ScenarioError(f"fabric_corrupt needs at least one slot, not {entry['slots']}")
        events.append((entry["at_us"] * 1000, 7, "fabric_corrupt", int(entry["slots"])))
    for group in scenario.get("accesses", []):
        if "at_us" in group:
            events.append((group["at_us"] * 1000, 8, "accesses", group["ops"]))
    for entry in scenario.get("setting_writes", []):
        events.append((entry["at_us"] * 1000, 9, "settings", entry["settings"]))
    events += lanes.timed_events(scenario)
    return sorted(events, key=lambda event: (event[0], event[1]))


def soft_reset(script, scenario, entry):
    domain = entry["domain"]
    bit = 1 << regmap.DOMAIN_BITS[domain]
    script.mark(f"reset {domain} start")
    script.add("write", regmap.SOFT_RESET, bit)
    probe = regmap.in_reset_probe(domain)
    if probe is not None:
        script.add("in_reset", probe)
    script.add("wait", round(entry.get("hold_us", 5) * 1000))

    # Release, then the earliest access the QSPI timing allows
    script.add("write", regmap.SOFT_RESET, 0)
    for address in entry.get("record", []):
        script.add("counter", number(address))
    address, value = regmap.reset_probe(domain, scenario)
    script.add("read", address, value, regmap.RESET_PROBE_MASK.get(domain, 0xFFFFFFFF))
    script.add("poll", regmap.RESET_STATUS, bit, 0)
    script.mark(f"reset {domain} end")


def pin_reset(script, scenario, entry):
    script.mark("reset pin start")
    script.add("pin_reset", round(entry.get("hold_us", 1) * 1000))
    if entry.get("record"):
        script.add("poll", regmap.ID, 0xFFFFFFFF, regmap.ID_VALUE)
        for address in entry["record"]:
            script.add("counter", number(address))
    regmap.setup(script, scenario)
    script.add("wait_link", 300_000)
    script.mark("reset pin end")


def number(value):
    return int(str(value), 0)


class Maps:
    """The VLAN map as the host has written it, and the active copy after every swap."""

    def __init__(self, scenario):
        self.active = {int(vid): dest for vid, dest in scenario.get("vlans", {}).items()}
        self.shadow = dict(self.active)
        self.history = []


def scan_partner(scenario, port):
    """Frame period of a port's partner in byte times. A scan needs it to send one frame
    length at a constant rate."""
    items = port_items(scenario, port)
    if len(items) != 1 or "count" in items[0]:
        raise ScenarioError(f"a tap scan of port {port} needs exactly one frame item on the "
                            f"port, with a length and a repeat, so that its rate is known")
    return items[0]["length"] + 8 + max(MIN_GAP, items[0].get("gap", MIN_GAP))


def access_ops(script, ops, maps, scenario=None):
    for op in ops:
        if "write" in op:
            script.add("write", number(op["write"]), number(op["data"]))
        elif "read" in op:
            status = STATUS_CODES[op.get("status", "ok")]
            nonzero = 1 << 24 if op.get("nonzero") else 0
            script.add("expect", number(op["read"]) | status << 16 | nonzero,
                       number(op.get("value", 0)), number(op.get("mask", "0xFFFFFFFF")))
        elif "poll" in op:
            script.add("poll", number(op["poll"]), number(op.get("mask", "0xFFFFFFFF")),
                       number(op["value"]))
        elif "wait_us" in op:
            script.add("wait", round(float(op["wait_us"]) * 1000))
        elif "bad_command" in op:
            script.add("bad_command", number(op["bad_command"]), number(op.get("address", 0)),
                       number(op.get("data", 0)))
        elif "cut_write" in op:
            clocks = number(op["clocks"])
            if not 1 <= clocks < 20:
                raise ScenarioError(f"a cut WRITE stops after 1 to 19 clocks, not {clocks}")
            script.add("cut_write", number(op["cut_write"]) | clocks << 16, number(op["data"]))
        elif "deposit" in op:
            target = regmap.counter_word(number(op["deposit"]))
            value = number(op["value"])
            script.add("deposit", target, value & 0xFFFFFFFF, value >> 32)
        elif "map" in op:
            previous = None
            for vid, dest in sorted((number(vid), dest) for vid, dest in op["map"].items()):
                if previous is None or vid != previous + 1:
                    script.add("write", regmap.MAP_ADDR, vid)
                script.add("write", regmap.MAP_DATA, 0 if dest is None else regmap.MAP_VALID | dest)
                if dest is None:
                    maps.shadow.pop(vid, None)
                else:
                    maps.shadow[vid] = dest
                previous = vid
        elif "swap" in op:
            swap = len(maps.history) + 1
            script.mark(f"swap {swap} start")
            script.add("write", regmap.MAP_CTRL, regmap.MAP_SWAP)
            script.mark(f"swap {swap} end")
            maps.active = dict(maps.shadow)
            maps.history.append(dict(maps.active))
        elif "clear" in op:
            script.mark("clear start")
            script.add("write", regmap.COUNTER_CTRL, regmap.COUNTER_CLEAR)
            script.add("poll", regmap.COUNTER_CTRL, regmap.COUNTER_CLEAR_BUSY, 0)
            script.mark("clear end")
        elif "mark" in op:
            script.mark(str(op["mark"]))

        # A read whose data and status go to bench.log for the scoreboard
        elif "record" in op:
            script.add("counter", number(op["record"]))

        # Steps 1 to 11 of the scan in the bench, then the CLEAR of step 12
        elif "tap_scan" in op:
            port = number(op["tap_scan"])
            period = scan_partner(scenario or {}, port)
            script.mark(f"tap scan {port} start")
            script.add("tap_scan", port | tap_scan.HALF_WIDTH[port] << 8 | period << 16,
                       round(float(op.get("settle_us", 2)) * 1000),
                       round(float(op.get("dwell_us", 5)) * 1000))
            script.mark(f"tap scan {port} end")
            access_ops(script, [{"clear": True}], maps)
        elif "tap_check" in op:
            script.add("tap_check", number(op["tap_check"]))


def build_script(scenario):
    script = Script()
    maps = Maps(scenario)
    limit_ns = round(scenario.get("limit_us", 1000) * 1000)
    fc_ppm = scenario.get("clocks", {}).get("fc_ppm", 0)
    if abs(fc_ppm) > 100:
        raise ScenarioError(f"fc_clk offset {fc_ppm} ppm is over 100, use fc_ppm events for a wrong clock")
    groups = scenario.get("accesses", [])

    # Bring-up
    script.add("fc_ppm", round(fc_ppm * 1000))
    early = [group for group in groups if group.get("before") == "configure"]
    if early:
        script.add("poll", regmap.ID, 0xFFFFFFFF, regmap.ID_VALUE)
        script.mark("reset values")
        for group in early:
            access_ops(script, group["ops"], maps, scenario)
    script.mark("configure")
    regmap.setup(script, scenario)
    script.add("wait_link", 300_000)
    script.mark("link up")
    for group in groups:
        if group.get("before") == "go":
            access_ops(script, group["ops"], maps, scenario)
    script.add("go")

    # Timed events after go
    for at_ns, _, kind, detail in timed_events(scenario):
        script.add("at", round(at_ns))
        if kind in ("xoff", "fc_ppm", "fc_corrupt", "phy_stop", "fabric_corrupt"):
            script.add(kind, detail)
        elif kind in ("fc_stop", "fc_start", "far_reset"):
            script.add(kind)
        elif kind == "accesses":
            access_ops(script, detail, maps, scenario)
        elif kind == "settings":
            script.mark("settings start")
            for name, value in detail.items():
                for address, data in regmap.setting_writes(name, value):
                    script.add("write", address, data)
            script.mark("settings end")
        elif kind == "lanes":
            lanes.add_ops(script, detail)
        elif detail["domain"] == "pin":
            pin_reset(script, scenario, detail)
        else:
            soft_reset(script, scenario, detail)

    # Drain, then counters
    script.add("drain", round(scenario.get("quiet_us", 30) * 1000), limit_ns)
    script.mark("drained")
    for entry in scenario.get("final_reads", []):
        script.add("read", int(str(entry["address"]), 0), int(str(entry["value"]), 0),
                   int(str(entry.get("mask", "0xFFFFFFFF")), 0))
    for _, address in regmap.counters():
        script.add("counter", address)
    if "cell_counts" in scenario:
        for _, address in regmap.dest_counters():
            script.add("counter", address)
    if "monitor" in scenario:
        for address in regmap.MONITOR_READS:
            script.add("counter", address)
    script.add("end")
    return script, maps.history


def generate(scenario, directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    frames = build_frames(scenario)
    clocks = port_clocks(scenario)
    for port in range(NUM_PORTS):
        write_port_stim(directory / f"port{port}.stim", clocks[port],
                        [frame for frame in frames if frame["port"] == port])

    skews = {int(port): value for port, value in scenario.get("board_skew_ns", {}).items()}
    rgmii_timing.write_files(directory, skews)

    tail = scenario.get("reopen_tail")
    if tail is not None:
        (directory / f"port{tail['port']}_tail.txt").write_text(TAIL_PATTERNS[tail["bytes"]] + "\n")

    script, maps = build_script(scenario)
    script.write(directory / "ctrl.txt")
    (directory / "maps.json").write_text(json.dumps(
        [{str(vid): dest for vid, dest in sorted(table.items())} for table in maps]))
    (directory / "scenario.json").write_text(json.dumps(scenario, indent=1))
    (directory / "frames.json").write_text(json.dumps(frames))
    (directory / "marks.json").write_text(json.dumps(script.marks, indent=1))
    return frames
