"""Test frames and the receive checks of one port."""

from .crc import fcs32

TPID = 0x8100
MIN_FRAME = 64
MAX_UNTAGGED = 1518
MAX_TAGGED = 1522

# EtherType for frames whose payload is too long for an 802.3 length field
LOCAL_ETHERTYPE = 0x88B5


def _payload_bytes(count, seed):
    # xorshift32, so a bench in any language can regenerate the same bytes
    state = (seed * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF or 1
    out = bytearray()
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        out.append(state >> 24)
    return bytes(out)


def make_frame(dst, src, payload_len, vid=None, pcp=0, seed=0, total_len=None):
    if len(dst) != 6 or len(src) != 6:
        raise ValueError("addresses must be 6 bytes")

    header = bytearray(dst) + bytearray(src)
    if vid is not None:
        if not 0 <= vid < 4096 or not 0 <= pcp < 8:
            raise ValueError("vid or pcp out of range")
        header += TPID.to_bytes(2, "big") + ((pcp << 13) | vid).to_bytes(2, "big")
    ethertype = payload_len if payload_len <= 1500 else LOCAL_ETHERTYPE
    header += ethertype.to_bytes(2, "big")

    body_len = len(header) + payload_len if total_len is None else total_len - 4
    if body_len < 0:
        raise ValueError("total_len must be at least 4")
    payload = _payload_bytes(max(0, body_len - len(header)), seed)
    body = (bytes(header) + payload)[:body_len]
    return body + fcs32(body).to_bytes(4, "little")


def check_frame(frame):
    tagged = len(frame) >= 14 and int.from_bytes(frame[12:14], "big") == TPID
    vid = pcp = 0
    if tagged and len(frame) >= 16:
        tci = int.from_bytes(frame[14:16], "big")
        vid = tci & 0xFFF
        pcp = tci >> 13

    if len(frame) < MIN_FRAME:
        status = "runt"
    elif len(frame) > (MAX_TAGGED if tagged else MAX_UNTAGGED):
        status = "oversize"
    elif fcs32(frame[:-4]) != int.from_bytes(frame[-4:], "little"):
        status = "fcs"
    else:
        status = "good"
    return status, tagged, vid, pcp
