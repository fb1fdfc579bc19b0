import dataclasses

import numpy as np
import pytest

import jfmodel

AREAS = [46, 55, 64, 73, 80, 81]
EDGE_CLASSES = {0: 0, 19: 0, 1: 1, 18: 1, 2: 2, 17: 2, 3: 3, 16: 3, 4: 4, 15: 4}


# CRC, BIT BY BIT

def crc16(bits):
    crc = 0xFFFF
    for bit in bits:
        feedback = ((crc >> 15) ^ bit) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def bits_of(value, high, low):
    return [(value >> position) & 1 for position in range(high, low - 1, -1)]


def payload_of(ticks):
    payload = 0
    for tick in ticks[1:]:
        payload = (payload << 40) | tick
    return payload


def record_crc(ticks):
    # The header goes in from bit 39, most significant first as on the links.
    return crc16(bits_of(ticks[0], 39, 0) + bits_of(payload_of(ticks), 359, 16))


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def slot_word(ticks, slot):
    return field(payload_of(ticks), 359 - 28 * slot, 332 - 28 * slot)


# RECORDS

def empty_result(**values):
    result = jfmodel.process_event({"towers": np.zeros((20, 32), dtype=np.int64)})
    return dataclasses.replace(result, **values)


def jet(eta, phi, E_sub, rank, saturated=False):
    area_class = EDGE_CLASSES.get(eta, 5)
    return jfmodel.Jet(eta=eta, phi=phi, E=E_sub, saturated=saturated, area_class=area_class,
                       area=AREAS[area_class], clipped=area_class < 5, E_sub=E_sub, rank=rank)


# Twelve jets, one per slot, with every area class, both eta edges, phi 0 and 31, full scale
# and zero E_sub. Each expected word is worked from the jet word table: the top hex digit is
# valid, saturated, clipped and eta bit 4, the next one eta bits 3 to 0, and the low five
# digits are phi * 0x8000 + E_sub.
TWELVE = [
    # eta, phi, E_sub, saturated, word
    (19, 0, 0x7FFF, True, 0xF307FFF),
    (0, 31, 0x5A5A, False, 0xA0FDA5A),
    (10, 17, 0x4321, False, 0x8A8C321),
    (4, 5, 0x3000, False, 0xA42B000),
    (5, 6, 0x2FFF, False, 0x8532FFF),
    (14, 30, 0x1234, False, 0x8EF1234),
    (15, 1, 0x0800, False, 0xAF08800),
    (16, 2, 0x0400, False, 0xB010400),
    (17, 3, 0x0100, False, 0xB118100),
    (18, 4, 0x0010, False, 0xB220010),
    (1, 9, 0x0001, False, 0xA148001),
    (7, 16, 0x0000, False, 0x8780000),
]
SEED_ORDER = [3, 11, 0, 7, 1, 10, 5, 2, 9, 4, 8, 6]

# The slots are whole hex digits of the payload, so the ticks are cut from the string of
# words above: F307FFF A0FDA5A 8A8C321 ... 8780000, then 00 for bits 23 to 16 and the CRC.
TWELVE_TICKS = [0xF307FFFA0F, 0xDA5A8A8C32, 0x1A42B00085, 0x32FFF8EF12, 0x34AF08800B,
                0x010400B118, 0x100B220010, 0xA148001878]

WORKED_HEADER = dict(bcn=0xABC, rho=0x2A5B, link_error=True, busy=False, seed_overflow=True,
                     n_zero=False, sequence=2)


def twelve_jets():
    jets = [jet(eta, phi, E_sub, rank, saturated)
            for rank, (eta, phi, E_sub, saturated, _) in enumerate(TWELVE)]
    return [jets[rank] for rank in SEED_ORDER]


def cleared_header():
    return dict(bcn=0, rho=0, link_error=False, busy=False, seed_overflow=False, n_zero=False,
                sequence=0)


# CRC REFERENCE

def test_crc_reference_check_value():
    assert crc16(bits_of(int.from_bytes(b"123456789", "big"), 71, 0)) == 0x29B1


# TICK COUNT AND ORDER

def test_ten_ticks_of_40_bits():
    ticks = jfmodel.record_ticks(empty_result(jets=twelve_jets(), **WORKED_HEADER))
    assert len(ticks) == 10
    assert all(0 <= tick < 1 << 40 for tick in ticks)


def test_header_leads_and_payload_follows_most_significant_first():
    ticks = jfmodel.record_ticks(empty_result(jets=twelve_jets(), **WORKED_HEADER))

    # 0xABC << 20, then 0x2A5B << 6 = 0xA96C0, then link error, seed_overflow and sequence 2
    assert ticks[0] == 0xF0ABCA96EA
    assert ticks[1:9] == TWELVE_TICKS
    assert ticks[9] == record_crc(ticks)


def test_last_slot_straddles_ticks_8_and_9():
    # eta 9, phi 21, E_sub 0x1357 gives 0x89A9357 in payload bits 51 to 24
    jets = [jet(eta, phi, E_sub, rank, saturated)
            for rank, (eta, phi, E_sub, saturated, _) in enumerate(TWELVE[:11])]
    ticks = jfmodel.record_ticks(empty_result(jets=jets + [jet(9, 21, 0x1357, 11)]))
    assert field(ticks[8], 11, 0) == 0x89A
    assert field(ticks[9], 39, 24) == 0x9357


# HEADER TICK

HEADER_FIELDS = [
    # field, value, header tick
    ("bcn", 0xFFF, 0xF0FFF00000),
    ("rho", 0x3FFF, 0xF0000FFFC0),
    ("link_error", True, 0xF000000020),
    ("busy", True, 0xF000000010),
    ("seed_overflow", True, 0xF000000008),
    ("n_zero", True, 0xF000000004),
    ("sequence", 3, 0xF000000003),
]


@pytest.mark.parametrize("name, value, header", HEADER_FIELDS,
                         ids=[name for name, _, _ in HEADER_FIELDS])
def test_header_field_alone(name, value, header):
    values = cleared_header()
    values[name] = value
    assert jfmodel.record_ticks(empty_result(**values))[0] == header


def test_header_of_cleared_fields_is_the_marker():
    assert jfmodel.record_ticks(empty_result(**cleared_header()))[0] == 0xF000000000


def test_header_all_fields_set():
    ticks = jfmodel.record_ticks(empty_result(bcn=0xFFF, rho=0x3FFF, link_error=True, busy=True,
                                              seed_overflow=True, n_zero=True, sequence=3))
    assert ticks[0] == 0xF0FFFFFFFF


# PAYLOAD

def test_every_slot_holds_its_rank():
    ticks = jfmodel.record_ticks(empty_result(jets=twelve_jets(), **WORKED_HEADER))
    assert [slot_word(ticks, slot) for slot in range(12)] == [word for *_, word in TWELVE]


def test_empty_slots_are_zero():
    jets = [jet(12, 8, 0x0123, 1), jet(3, 27, 0x0456, 0)]
    ticks = jfmodel.record_ticks(empty_result(jets=jets))

    # eta 3 is class 3 (clipped), eta 12 is class 5
    assert slot_word(ticks, 0) == 0xA3D8456
    assert slot_word(ticks, 1) == 0x8C40123
    assert all(slot_word(ticks, slot) == 0 for slot in range(2, 12))
    assert field(payload_of(ticks), 303, 16) == 0


def test_event_without_jets_has_an_all_zero_payload():
    ticks = jfmodel.record_ticks(empty_result(jets=[], **cleared_header()))
    assert ticks[1:9] == [0] * 8
    assert field(ticks[9], 39, 16) == 0
    assert ticks[9] == record_crc(ticks)


@pytest.mark.parametrize("jets", [[], twelve_jets()], ids=["no jets", "twelve jets"])
def test_bits_23_to_16_are_zero(jets):
    ticks = jfmodel.record_ticks(empty_result(jets=jets, bcn=0xFFF, rho=0x3FFF, link_error=True,
                                              busy=True, seed_overflow=True, n_zero=True,
                                              sequence=3))
    assert field(ticks[9], 23, 16) == 0


@pytest.mark.parametrize("eta, clipped", [(0, 1), (4, 1), (5, 0), (14, 0), (15, 1), (19, 1)])
def test_clipped_follows_area_class(eta, clipped):
    ticks = jfmodel.record_ticks(empty_result(jets=[jet(eta, 0, 0, 0)]))
    assert field(slot_word(ticks, 0), 25, 25) == clipped


# CRC

def test_crc_over_header_and_payload():
    ticks = jfmodel.record_ticks(empty_result(jets=twelve_jets(), **WORKED_HEADER))
    assert field(ticks[9], 15, 0) == record_crc(ticks)


@pytest.mark.parametrize("change", [
    dict(bcn=0xABD), dict(sequence=3), dict(busy=True),
    dict(jets=[jet(19, 0, 0x7FFF, 0, True)]),
], ids=["bcn", "sequence", "busy", "E_sub"])
def test_crc_follows_every_covered_change(change):
    plain = empty_result(jets=[jet(19, 0, 0x7FFE, 0, True)], **WORKED_HEADER)
    first = jfmodel.record_ticks(plain)
    second = jfmodel.record_ticks(dataclasses.replace(plain, **change))
    assert field(first[9], 15, 0) == record_crc(first)
    assert field(second[9], 15, 0) == record_crc(second)
    assert field(second[9], 15, 0) != field(first[9], 15, 0)


# RECORDS OF EVENTS

def test_record_of_three_lone_towers():
    # Three lone towers seed on themselves. Every tower with ET lies in a disc, so U = 0,
    # rho = 0 and E_sub = E, and the 255 tower makes its jet saturated at full scale.
    towers = np.zeros((20, 32), dtype=np.int64)
    towers[0, 31] = 200
    towers[10, 16] = 90
    towers[19, 5] = 255
    result = jfmodel.process_event({"towers": towers, "bcn": 77, "sequence": 1})
    ticks = result.ticks
    assert ticks == jfmodel.record_ticks(result)
    assert ticks[0] == 0xF004D00001
    assert ticks[1] == 0xF32FFFFA0F
    assert ticks[2] == 0x80C88A8005
    assert ticks[3] == 0xA000000000
    assert ticks[4:9] == [0] * 5
    assert ticks[9] == record_crc(ticks)


def test_record_of_a_down_row():
    towers = np.zeros((20, 32), dtype=np.int64)
    towers[5, 5] = 30
    result = jfmodel.process_event({"towers": towers, "faults": [(12, "down")], "bcn": 3563,
                                    "sequence": 3, "busy": True})

    # 3563 is 0xDEB, and link error, BUSY and sequence 3 make 0x33
    assert result.ticks[0] == 0xF0DEB00033
    assert slot_word(result.ticks, 0) == 0x852801E


def test_record_with_every_row_down():
    towers = np.full((20, 32), 40, dtype=np.int64)
    faults = [(row, "down") for row in range(20)]
    result = jfmodel.process_event({"towers": towers, "faults": faults})
    assert result.ticks[0] == 0xF000000024
    assert result.ticks[1:9] == [0] * 8
    assert result.ticks[9] == record_crc(result.ticks)


# IDLE

def test_idle_word_repeats_1100_on_every_lane():
    assert jfmodel.record.IDLE_WORD == 0xCCCCCCCCCC
