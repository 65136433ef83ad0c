"""Pack a JSON list of events into cells, one "context hex" line per cell."""

import argparse
import json
import sys

from .packer import Packer


def _frame_bytes(data):
    # A bare length stands for a frame whose byte i is i modulo 256
    if isinstance(data, int):
        return bytes(i & 0xFF for i in range(data))
    return bytes.fromhex(data)


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="hsmodel",
        description='Events are ["frame", ctx, port, hex or length] and '
                    '["close", ctx]. Cells are printed in the order they close.')
    parser.add_argument("events", nargs="?", default="-",
                        help="JSON file, or - for standard input")
    parser.add_argument("--open", action="store_true",
                        help="also print the cells still open at the end, padded as a close would")
    args = parser.parse_args(argv)

    source = sys.stdin if args.events == "-" else open(args.events, encoding="utf-8")
    with source:
        events = json.load(source)

    packer = Packer()
    for number, event in enumerate(events):
        try:
            if event[0] == "frame":
                ctx, closed = event[1], packer.frame(event[1], event[2], _frame_bytes(event[3]))
            elif event[0] == "close":
                ctx, closed = event[1], packer.close(event[1])
            else:
                raise ValueError(f"unknown event {event[0]!r}")
        except (ValueError, IndexError, TypeError) as error:
            sys.exit(f"hsmodel: event {number}: {error}")
        for cell in closed:
            print(f"{ctx} {cell.hex()}")

    if args.open:
        for ctx in range(128):
            for cell in packer.close(ctx):
                print(f"{ctx} {cell.hex()}")


if __name__ == "__main__":
    main()
