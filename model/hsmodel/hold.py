"""Programmable hold: whether the idle close may take an open cell."""

TS_MODULO = 1 << 16


def slack(deadline, now):
    """Ticks from now to the deadline, as the signed 16-bit difference of the time stamps."""
    difference = (deadline - now) % TS_MODULO
    return difference - TS_MODULO if difference >= TS_MODULO // 2 else difference


def eligible(fill, slack_ticks, threshold, hold, budget):
    """True when the idle close may take the cell.

    fill is the open cell's bytes including the header, threshold the fill
    threshold in force, hold the hold of the cell's class and budget the
    budget in force. The slack is reduced to a signed 16-bit value first. The
    age is budget - slack, so a budget write moves the hold of cells already
    open by the size of the change. A hold of 0 skips the age test."""
    if fill >= threshold or hold == 0:
        return True
    return slack(slack_ticks, 0) <= budget - hold
