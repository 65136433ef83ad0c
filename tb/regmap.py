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

# Core block
PORT_VID = 0x1000
PCP_CLASS = 0x1008
MAP_ADDR = 0x1010
MAP_DATA = 0x1011
MAP_CTRL = 0x1012
CORE_SETTINGS = dict(reserve=0x1020, dt_alpha=0x1021, backlog_limit=0x1022, budget=0x1030,
                     close_margin=0x1031, tier2_share=0x1032)
PORT_STATUS = 0x1042
XOFF_STATUS = 0x1043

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


def tx_counter(name):
    return 0x2010 + 2 * TX_COUNTERS.index(name)


def counters():
    """(name, address) of every counter read at the end."""
    table = []
    for port in range(8):
        table += [(f"port{port}.{name}", port_counter(port, name)) for name in PORT_READ]
    table += [(name, global_counter(name)) for name in GLOBAL_READ]
    table += [(f"tx.{name}", tx_counter(name)) for name in TX_READ]
    return table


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
        script.add("write", CORE_SETTINGS[name], value)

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


def reset_probe(domain, scenario):
    """A register whose value after the reset is known, read as soon as the reset is released."""
    if domain == "core":
        return PCP_CLASS, pcp_class_value(scenario.get("pcp_class", [3, 3, 2, 2, 1, 1, 0, 0]))
    if domain in ("tx", "fc"):
        return LINK_CTRL, 0
    port = int(domain[2:])
    return PORT_VID + port, scenario.get("port_vid", [1] * 8)[port]


def in_reset_probe(domain):
    """A register that must answer IN_RESET while the domain is held, or None."""
    if domain == "core":
        return PCP_CLASS
    if domain == "tx":
        return LINK_CTRL
    return None
