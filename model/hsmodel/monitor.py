"""Latency monitor: residuals, the late test and the pin-to-pin bound of a class."""

from hsmodel.hold import slack

TICK_NS = 8 * 1000.0 / 90.0
INGRESS_NS = 300.0
EGRESS_NS = 444.0
LATE_BELOW = 6
CONTRACT_NS = 15_000.0

# MIN_RESIDUAL after a clear, before any cell is judged
NONE_JUDGED = 0x7FFF


def residual(deadline, now):
    """Deadline less the take tick, as the buffer forms it in the cycle of the take."""
    return slack(deadline, now)


def late(residual_ticks):
    return residual_ticks < LATE_BELOW


def decode_min_residual(word):
    """A MIN_RESIDUAL read as signed ticks, or None when no cell was judged."""
    low = word & 0xFFFF
    if word >> 16:
        raise ValueError(f"MIN_RESIDUAL {word:#x} has bits 31:16 set")
    if low == NONE_JUDGED:
        return None
    return low - 0x10000 if low & 0x8000 else low


def bound_ns(budget, residual_ticks):
    """Upper bound on the pin-to-pin latency of every frame that ends in a cell
    taken with this residual under this budget.

    The take falls in tick T = S + budget - residual. The descriptor of the
    earliest frame became visible in tick S, at most INGRESS_NS after its last
    byte at the RGMII pins, and the last bit reaches the LVDS pins at most
    EGRESS_NS after the end of tick T."""
    return (budget - residual_ticks + 1) * TICK_NS + EGRESS_NS + INGRESS_NS


def worst_ns(budget, word):
    """The host's bound for a class from its MIN_RESIDUAL read, or None."""
    least = decode_min_residual(word)
    return None if least is None else bound_ns(budget, least)
