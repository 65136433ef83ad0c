"""Readers for the logs that the bench models write."""

from collections import defaultdict, namedtuple
from pathlib import Path

SentFrame = namedtuple("SentFrame", "id first_ns last_ns")
Slot = namedtuple("Slot", "start_ns end_ns crc_good data")
Dropped = namedtuple("Dropped", "start_ns end_ns crc_good reason data")
Word = namedtuple("Word", "start_ns end_ns good far_lock xoff")


class LogError(Exception):
    pass


def lines(path):
    path = Path(path)
    if not path.is_file():
        raise LogError(f"{path.name} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields:
            yield number, fields


def _ns(text):
    return float(text) / 1000.0


def read_phy(path):
    log = dict(frames=[], stops=[], resumes=[], done_ns=None)
    for number, fields in lines(path):
        try:
            if fields[0] == "F":
                log["frames"].append(SentFrame(int(fields[1]), _ns(fields[2]), _ns(fields[3])))
            elif fields[0] == "S":
                log["stops"].append(_ns(fields[1]))
            elif fields[0] == "R":
                log["resumes"].append(_ns(fields[1]))
            elif fields[0] == "D":
                log["done_ns"] = _ns(fields[1])
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError) as error:
            raise LogError(f"{Path(path).name}:{number}: cannot read ({error})") from None
    return log


def read_fabric(path):
    log = dict(cells=[], bad=[], locks=[], unlocks=[], counts=None, dropped=[], damaged=[],
               modes=[], corrupt_requests=[])
    for number, fields in lines(path):
        try:
            if fields[0] == "C":
                data = bytes.fromhex(fields[4])
                if len(data) != 64:
                    raise ValueError("cell is not 64 bytes")
                log["cells"].append(Slot(_ns(fields[1]), _ns(fields[2]), fields[3] == "1", data))
            elif fields[0] == "V":
                data = bytes.fromhex(fields[5])
                if len(data) != 64 or fields[4] not in ("unlocked", "corrupt"):
                    raise ValueError("dropped cell")
                log["dropped"].append(Dropped(_ns(fields[1]), _ns(fields[2]), fields[3] == "1",
                                              fields[4], data))
            elif fields[0] == "D":
                log["damaged"].append((_ns(fields[1]), int(fields[2], 16)))
            elif fields[0] == "S":
                if fields[2] not in ("T", "R"):
                    raise ValueError(fields[2])
                log["modes"].append((_ns(fields[1]), fields[2] == "T"))
            elif fields[0] == "R":
                log["corrupt_requests"].append((_ns(fields[1]), int(fields[2])))
            elif fields[0] == "B":
                log["bad"].append((_ns(fields[1]), int(fields[2], 16)))
            elif fields[0] == "L":
                log["locks"].append(_ns(fields[1]))
            elif fields[0] == "U":
                log["unlocks"].append((_ns(fields[1]), fields[2]))
            elif fields[0] == "N":
                log["counts"] = dict(zip(("training", "idle", "cells", "bad", "inverted"),
                                         map(int, fields[1:6])))
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError) as error:
            raise LogError(f"{Path(path).name}:{number}: cannot read ({error})") from None
    if log["counts"] is None:
        raise LogError(f"{Path(path).name} has no summary line, so the run did not end cleanly")
    return log


def read_fc(path):
    log = dict(xoff=[], far_lock=[], corrupt=[], clock=[], ppm=[], words=None, sent=[],
               pattern=[], injected=[])
    for number, fields in lines(path):
        try:
            if fields[0] == "W":
                log["sent"].append(Word(_ns(fields[1]), _ns(fields[2]), fields[3] == "1",
                                        fields[4] == "1", int(fields[5], 16)))
            elif fields[0] == "X":
                log["xoff"].append((_ns(fields[1]), int(fields[2], 16)))
            elif fields[0] == "F":
                log["far_lock"].append((_ns(fields[1]), fields[2] == "1"))
            elif fields[0] == "E":
                log["corrupt"].append(_ns(fields[1]))
            elif fields[0] == "K":
                log["clock"].append((_ns(fields[1]), fields[2] == "1"))
            elif fields[0] == "P":
                log["ppm"].append((_ns(fields[1]), int(fields[2]) / 1000.0))
            elif fields[0] == "T":
                log["pattern"].append((_ns(fields[1]), fields[2] == "1"))
            elif fields[0] == "I":
                log["injected"].append((_ns(fields[1]), int(fields[2])))
            elif fields[0] == "N":
                log["words"] = int(fields[1])
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError) as error:
            raise LogError(f"{Path(path).name}:{number}: cannot read ({error})") from None
    if log["words"] is None:
        raise LogError(f"{Path(path).name} has no summary line, so the run did not end cleanly")
    return log


SLOT_COUNTS = ("closes", "half0_reads", "half1_reads", "writes", "reuses", "quick_reuses",
               "reuse_cycles", "min_gap", "violations", "order_errors", "resets", "stalls",
               "waits")


def read_slots(path):
    log = dict(violations=[], order=[], resets=[], waits=[], counts=None)
    for number, fields in lines(path):
        try:
            if fields[0] == "W":
                log["violations"].append(dict(ns=_ns(fields[1]), cycle=int(fields[2]),
                                              slot=int(fields[3]), half=int(fields[4]),
                                              state=fields[5], since_close=int(fields[6])))
            elif fields[0] == "X":
                log["order"].append(dict(ns=_ns(fields[1]), cycle=int(fields[2]),
                                         slot=int(fields[3]), event=fields[4], state=fields[5]))
            elif fields[0] == "R":
                log["resets"].append(_ns(fields[1]))
            elif fields[0] == "S":
                log["waits"].append(dict(ns=_ns(fields[1]), cycle=int(fields[2]),
                                         cycles=int(fields[3])))
            elif fields[0] == "N":
                if len(fields) != len(SLOT_COUNTS) + 1:
                    raise ValueError("summary")
                log["counts"] = dict(zip(SLOT_COUNTS, map(int, fields[1:])))
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError) as error:
            raise LogError(f"{Path(path).name}:{number}: cannot read ({error})") from None
    if log["counts"] is None:
        raise LogError(f"{Path(path).name} has no summary line, so the run did not end cleanly")
    return log


def read_probe(path):
    probe = dict(resets=defaultdict(list), soft=defaultdict(list), queued=[], gates=[], landed=[],
                 read_ends=[], gave_up=None, ended=False)
    for number, fields in lines(path):
        try:
            kind = fields[0]
            if kind == "R":
                probe["resets"][fields[1]].append((float(fields[2]) / 1000, fields[3] == "1"))
            elif kind == "S":
                probe["soft"][fields[1]].append((float(fields[2]) / 1000, fields[3] == "1"))
            elif kind == "Q":
                probe["queued"].append((float(fields[1]) / 1000, float(fields[2]) / 1000,
                                        int(fields[3])))
            elif kind == "G":
                probe["gates"].append((float(fields[1]) / 1000, int(fields[2])))
            elif kind == "L":
                probe["landed"].append((float(fields[1]) / 1000, int(fields[2]), int(fields[3]),
                                        int(fields[4])))
            elif kind == "E":
                probe["read_ends"].append((float(fields[1]) / 1000, int(fields[2])))
            elif kind == "T":
                probe["gave_up"] = float(fields[1]) / 1000
            elif kind == "N":
                probe["ended"] = True
            else:
                raise ValueError(kind)
        except (ValueError, IndexError) as error:
            raise LogError(f"{Path(path).name}:{number}: cannot read ({error})") from None
    if not probe["ended"]:
        raise LogError(f"{Path(path).name} has no end line, so the run did not end cleanly")
    return probe
