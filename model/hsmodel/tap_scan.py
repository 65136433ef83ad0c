"""Window scan of one port's capture taps: which taps are clean, and the tap to choose.

Run as a script on a scan file, it prints the chosen tap, the run and the rule, which is
how the testbench's host model makes its decision."""

import sys

TAPS = 128

# Half the predicted window width in taps: 1.4 ns for the top ports, whose PHYs
# delay RXC, and 2.4 ns for the bottom ports, at 25 ps a tap
HALF_WIDTH = (28, 28, 28, 28, 48, 48, 48, 48)

CENTRED = "centred"
CUT_LOW = "cut off at 0"
CUT_HIGH = "cut off at 127"
NO_EDGE = "no edge"


def clean(good, errors, elapsed_ns, frame_ns):
    """No error counter rose, and GOOD_FRAMES rose by the frames that the partner sent
    between the two reads, give or take one at each end."""
    return not any(errors) and abs(good * frame_ns - elapsed_ns) <= 2 * frame_ns


def runs(flags):
    """Every run of clean taps as (lo, hi)."""
    found = []
    start = None
    for tap, flag in enumerate(list(flags) + [False]):
        if flag and start is None:
            start = tap
        elif not flag and start is not None:
            found.append((start, tap - 1))
            start = None
    return found


def widest(flags, committed):
    """The widest run. Of two equal runs, the one that holds the committed tap, or else
    the lower."""
    best = None
    for lo, hi in runs(flags):
        if best is None or hi - lo > best[1] - best[0]:
            best = (lo, hi)
        elif hi - lo == best[1] - best[0] and lo <= committed <= hi:
            best = (lo, hi)
    return best


def choose(flags, committed, half_width):
    """The tap to set, the run it came from (or None) and the rule used."""
    if len(flags) != TAPS:
        raise ValueError(f"a scan covers all {TAPS} taps, not {len(flags)}")
    run = widest(flags, committed)
    if run is None or run == (0, TAPS - 1):
        return committed, run, NO_EDGE
    lo, hi = run
    if lo == 0:
        return max(0, hi - half_width), run, CUT_LOW
    if hi == TAPS - 1:
        return min(TAPS - 1, lo + half_width), run, CUT_HIGH
    return (lo + hi) // 2, run, CENTRED


def read_scan(path):
    """Port, committed tap, half width and, per tap, the clean flag, from a scan file.

    Lines: "P port committed half_width", then "T tap good fcs runts oversize code
    elapsed_ns frame_ns" for taps 0 to 127 in order."""
    header = None
    flags = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                if fields[0] == "P" and header is None:
                    header = tuple(int(field) for field in fields[1:4])
                elif fields[0] == "T" and len(fields) == 9 and int(fields[1]) == len(flags):
                    good, *errors, elapsed, frame = (int(field) for field in fields[2:])
                    flags.append(clean(good, errors, elapsed, frame))
                else:
                    raise ValueError(line.strip())
            except (IndexError, ValueError) as error:
                raise ValueError(f"{path}:{number}: cannot read ({error})") from None
    if header is None:
        raise ValueError(f"{path} has no P line")
    return header, flags


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: tap_scan.py SCAN_FILE")
    (port, committed, half_width), flags = read_scan(argv[1])
    tap, run, rule = choose(flags, committed, half_width)
    lo, hi = run if run is not None else (-1, -1)
    print(f"{tap} {lo} {hi} {rule}")


if __name__ == "__main__":
    main(sys.argv)
