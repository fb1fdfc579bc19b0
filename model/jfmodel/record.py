from .link import crc16_value

RECORD_MARKER = 0xF0
IDLE_WORD = 0xCCCCCCCCCC
PAYLOAD_BITS = 360
JET_BITS = 28
SLOTS = 12
TICKS = 10


def jet_word(jet):
    return ((1 << 27)
            | (int(bool(jet.saturated)) << 26)
            | (int(jet.area_class < 5) << 25)
            | ((jet.eta & 0x1F) << 20)
            | ((jet.phi & 0x1F) << 15)
            | (jet.E_sub & 0x7FFF))


def header_word(result):
    return ((RECORD_MARKER << 32)
            | ((result.bcn & 0xFFF) << 20)
            | ((result.rho & 0x3FFF) << 6)
            | (int(bool(result.link_error)) << 5)
            | (int(bool(result.busy)) << 4)
            | (int(bool(result.seed_overflow)) << 3)
            | (int(bool(result.n_zero)) << 2)
            | (result.sequence & 0x3))


def record_ticks(result):
    slots = [0] * SLOTS
    for jet in result.jets:
        if slots[jet.rank]:
            raise ValueError(f"two jets share rank {jet.rank}")
        slots[jet.rank] = jet_word(jet)

    payload = 0
    for word in slots:
        payload = (payload << JET_BITS) | word
    payload <<= PAYLOAD_BITS - JET_BITS * SLOTS

    header = header_word(result)
    crc = crc16_value((header << (PAYLOAD_BITS - 16)) | (payload >> 16), 40 + PAYLOAD_BITS - 16)
    payload |= crc

    ticks = [header]
    for tick in range(1, TICKS):
        ticks.append((payload >> (PAYLOAD_BITS - 40 * tick)) & ((1 << 40) - 1))
    return ticks
