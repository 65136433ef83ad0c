"""Register addresses and the accesses that set up and check a scenario."""

# Host block
ID = 0x0000
SCRATCH = 0x0001
SOFT_RESET = 0x0002
RESET_STATUS = 0x0003
BRIDGE_STATUS = 0x0004
INT_STATUS = 0x0005
INT_ENABLE = 0x0006
ID_VALUE = 0x48530001

# Identification, release 1.2
VERSION = 0x0008
BUILD_ID = 0x0009
FEATURES = 0x000A
IDENTIFICATION = dict(version=VERSION, build_id=BUILD_ID, features=FEATURES)

# Core block
PORT_VID = 0x1000
PCP_CLASS = 0x1008
MAP_ADDR = 0x1010
MAP_DATA = 0x1011
MAP_CTRL = 0x1012
CORE_SETTINGS = dict(reserve=0x1020, dt_alpha=0x1021, backlog_limit=0x1022, budget=0x1030,
                     close_margin=0x1031, tier2_share=0x1032, fill_threshold=0x1033,
                     hold0=0x1034, hold1=0x1035, hold2=0x1036, hold3=0x1037, seq_enable=0x1044)

# "hold" sets the hold of all four classes at once
HOLD = 0x1034
SETTING_NAMES = set(CORE_SETTINGS) | {"hold"}
ECC_INJECT = 0x1040
BUFFER_STATUS = 0x1041
PORT_STATUS = 0x1042
XOFF_STATUS = 0x1043
COUNTER_CTRL = 0x1050

# Latency and occupancy monitor, release 1.2, and its late count (global counter 9)
MIN_RESIDUAL = tuple(0x1060 + cls for cls in range(4))
OCCUPANCY_MAX = 0x1064
LATE_CELLS = 0x1212
MONITOR_READS = MIN_RESIDUAL + (OCCUPANCY_MAX, LATE_CELLS)

COUNTER_CLEAR = 1 << 0
COUNTER_CLEAR_BUSY = 1 << 1

MAP_SWAP = 1 << 0
MAP_BUSY = 1 << 1
MAP_VALID = 1 << 7

# Transmit block
LINK_CTRL = 0x2000
LINK_STATUS = 0x2001

PORT_COUNTERS = ("good_frames", "good_bytes", "fcs_errors", "runts", "oversize",
                 "code_errors", "lost_no_space", "unmapped_drops", "admission_drops",
                 "flushed")
GLOBAL_COUNTERS = ("closed_full", "closed_deadline", "closed_idle", "drain_stalls",
                   "enqueued", "dequeued", "ecc_corrected", "ecc_uncorrected", "ptr_parity")
DEST_COUNTERS = ("cells_sent", "flushed")
TX_COUNTERS = ("cell_slots", "idle_slots", "training_slots", "link_down_events",
               "bad_crc_cells", "fc_good_words", "fc_bad_words", "word_lock_losses",
               "fc_clock_losses")

# Counters the scoreboard reads at the end of a run. Only the low words are read,
# because a QSPI read costs 5 us of simulated time and no run counts past 2**32.
PORT_READ = ("fcs_errors", "runts", "oversize", "code_errors", "lost_no_space",
             "unmapped_drops", "admission_drops")
GLOBAL_READ = ("closed_full", "closed_deadline", "closed_idle", "enqueued", "dequeued",
               "ecc_uncorrected", "ptr_parity")
TX_READ = ("cell_slots", "bad_crc_cells")

DOMAIN_BITS = dict(core=0, tx=1, fc=2, **{f"rx{port}": 3 + port for port in range(8)})


def port_counter(port, name):
    return 0x1100 + 0x20 * port + 2 * PORT_COUNTERS.index(name)


def global_counter(name):
    return 0x1200 + 2 * GLOBAL_COUNTERS.index(name)


def dest_counter(dest, name):
    return 0x1300 + 4 * dest + 2 * DEST_COUNTERS.index(name)


def tx_counter(name):
    return 0x2010 + 2 * TX_COUNTERS.index(name)


# Word of a counter in the design's own storage, for a bench-side deposit. The
# core block keeps every counter in one RAM (hs_host_counters), events first
# in groups of eight per port, then the global events, then the byte and lost
# amounts of each port and the two ECC amounts. The tx block has one counter
# per register pair, and bit 31 of the target selects it.
CORE_PORT_WORDS = dict(good_frames=0, fcs_errors=1, runts=2, oversize=3, code_errors=4,
                       unmapped_drops=5, admission_drops=6, flushed=7)
CORE_GLOBAL_WORDS = dict(closed_full=64, closed_deadline=65, closed_idle=66, drain_stalls=67,
                         enqueued=68, dequeued=69, ptr_parity=70)
CORE_AMOUNT_WORDS = 71
TX_TARGET = 1 << 31


def counter_word(address):
    if address & 1:
        raise ValueError(f"a deposit names the low word of a counter, not {address:04x}")
    if 0x1100 <= address < 0x1200:
        port, name = (address - 0x1100) >> 5, PORT_COUNTERS[((address - 0x1100) & 0x1F) >> 1]
        if name == "good_bytes":
            return CORE_AMOUNT_WORDS + port
        if name == "lost_no_space":
            return CORE_AMOUNT_WORDS + 8 + port
        return 8 * port + CORE_PORT_WORDS[name]
    if 0x1200 <= address < 0x1200 + 2 * len(GLOBAL_COUNTERS):
        name = GLOBAL_COUNTERS[(address - 0x1200) >> 1]
        if name.startswith("ecc_"):
            return CORE_AMOUNT_WORDS + (16 if name == "ecc_corrected" else 17)
        return CORE_GLOBAL_WORDS[name]
    if 0x2010 <= address < 0x2010 + 2 * len(TX_COUNTERS):
        return TX_TARGET | (address - 0x2010) >> 1
    raise ValueError(f"{address:04x} is not the low word of a counter")


def counters():
    """(name, address) of every counter read at the end."""
    table = []
    for port in range(8):
        table += [(f"port{port}.{name}", port_counter(port, name)) for name in PORT_READ]
    table += [(name, global_counter(name)) for name in GLOBAL_READ]
    table += [(f"tx.{name}", tx_counter(name)) for name in TX_READ]
    return table


def dest_counters():
    """(name, address) of CELLS_SENT and FLUSHED of every destination."""
    return [(f"{name}[{dest}]", dest_counter(dest, name))
            for dest in range(32) for name in DEST_COUNTERS]


def pcp_class_value(pcp_class):
    return sum((cls & 3) << (2 * pcp) for pcp, cls in enumerate(pcp_class))


def setup(script, scenario):
    """Board-reset configuration: port VLANs, classes, settings and the VLAN map."""
    script.add("poll", ID, 0xFFFFFFFF, ID_VALUE)
    for port, vid in enumerate(scenario.get("port_vid", [1] * 8)):
        if vid != 1:
            script.add("write", PORT_VID + port, vid)
    if "pcp_class" in scenario:
        script.add("write", PCP_CLASS, pcp_class_value(scenario["pcp_class"]))
    for name, value in scenario.get("settings", {}).items():
        for address, data in setting_writes(name, value):
            script.add("write", address, data)

    # Map into the shadow copy, then swap
    script.add("poll", MAP_CTRL, MAP_BUSY, 0)
    previous = None
    for vid, dest in sorted((int(vid), dest) for vid, dest in scenario.get("vlans", {}).items()):
        if previous is None or vid != previous + 1:
            script.add("write", MAP_ADDR, vid)
        script.add("write", MAP_DATA, MAP_VALID | dest)
        previous = vid
    script.add("write", MAP_CTRL, MAP_SWAP)
    script.add("poll", MAP_CTRL, MAP_BUSY, 0)


def setting_writes(name, value):
    """(address, data) of the writes that set one named core setting."""
    value = int(str(value), 0)
    if name == "hold":
        return [(HOLD + cls, value) for cls in range(4)]
    return [(CORE_SETTINGS[name], value)]


def reset_probe(domain, scenario):
    """A register whose value after the reset is known, read as soon as the reset is released."""
    if domain == "core":
        return PCP_CLASS, pcp_class_value(scenario.get("pcp_class", [3, 3, 2, 2, 1, 1, 0, 0]))
    if domain in ("tx", "fc"):
        return LINK_CTRL, 0
    port = int(domain[2:])
    return PORT_VID + port, scenario.get("port_vid", [1] * 8)[port]


# LANE_TEST and LANE_CHECK survive an fc reset, so that probe leaves them to
# the lane checks
RESET_PROBE_MASK = dict(fc=0xFFFFFFF9)


def in_reset_probe(domain):
    """A register that must answer IN_RESET while the domain is held, or None."""
    if domain == "core":
        return PCP_CLASS
    if domain == "tx":
        return LINK_CTRL
    return None
