"""Pin timing of the RGMII PHY models, and the capture window that it gives each port."""

import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from rgmii_budget import committed_taps, figures  # noqa: E402

NUM_PORTS = 8

# nextpnr's pin-to-DCC delays of the locked RXC routes in ns, as on the pins page
PIN_TO_DCC = (0.250, 0.250, 0.250, 0.946, 1.067, 1.975, 2.107, 1.889)

# A capture edge within this much of a window boundary counts as inside, as in the
# IDDRX1F model, for the rounding of real-valued times
ROUNDING_NS = 0.001


def budget():
    return figures(ROOT / "flow" / "io_budget.txt")


def committed():
    """Committed tap and PHY delay setting of each port."""
    return committed_taps(ROOT / "rtl" / "top" / "holt_seg_top.sv")


def port_figures(port, skew_ns=0.0):
    """Stable window at the pins, RXC delay from pin to capture cells, and skew, in ns."""
    values = budget()
    _, phy_delay = committed()
    prefix = "id" if phy_delay[port] else "ea"
    return dict(start=values[f"{prefix}_window_start"], end=values[f"{prefix}_window_end"],
                insertion=PIN_TO_DCC[port] + values["global_insertion"], skew=skew_ns)


def window(port, skew_ns=0.0):
    """Lowest and highest clean tap, unclamped: the pins page's predicted window, moved
    up by a board skew that makes RXC later than the data."""
    values = budget()
    timing = port_figures(port, skew_ns)
    clock = timing["insertion"] + skew_ns
    step = values["delay_step"]
    lowest = (clock + values["iddr_hold"] - timing["end"] - ROUNDING_NS) / step
    highest = (clock - values["iddr_setup"] - timing["start"] + ROUNDING_NS) / step
    return math.ceil(lowest), math.floor(highest)


def write_files(directory, skews):
    """port<n>_timing.txt for every port, in integer ps, for tb_rgmii_phy."""
    for port in range(NUM_PORTS):
        timing = port_figures(port, skews.get(port, 0.0))
        line = " ".join(str(round(timing[key] * 1000))
                        for key in ("start", "end", "insertion", "skew"))
        (Path(directory) / f"port{port}_timing.txt").write_text(line + "\n")
