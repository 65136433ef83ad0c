"""CRCs of the Ethernet frame, the transmit slot and the flow-control word."""


def _crc_msb_first(data, width, poly, init):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    crc = init
    for byte in data:
        crc ^= byte << (width - 8)
        for _ in range(8):
            crc = ((crc << 1) ^ poly) if crc & top else (crc << 1)
            crc &= mask
    return crc


def fcs32(data):
    # Reflected CRC-32 as IEEE 802.3 sends it, so the value goes on the wire
    # least significant byte first.
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def crc24(data):
    return _crc_msb_first(data, 24, 0x864CFB, 0xB704CE)


def crc16(data):
    return _crc_msb_first(data, 16, 0x1021, 0xFFFF)
