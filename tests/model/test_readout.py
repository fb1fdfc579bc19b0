import numpy as np
import pytest

import jfmodel
from jfmodel import readout
from jfmodel.readout import Message, Run, Settings

ALL_GOOD = 0xFFFFF
ENABLED = Settings(readout_mode=1)


# RECORDS BY HAND

def ten_tick_record(header, jets):
    """jets: (slot, saturated, clipped, eta, phi, E_sub), slot i in bits 359-28i to 332-28i"""
    payload = 0
    for slot, saturated, clipped, eta, phi, energy in jets:
        word = (1 << 27) | (saturated << 26) | (clipped << 25) | (eta << 20) | (phi << 15) | energy
        payload |= word << (332 - 28 * slot)
    return [header] + [(payload >> (360 - 40 * tick)) & (2 ** 40 - 1) for tick in range(1, 10)]


def eleven_tick_record(header, jets):
    """the same jets in the 31-bit slots of the 400-bit payload, area class 3"""
    payload = 0
    for slot, saturated, clipped, eta, phi, energy in jets:
        word = ((1 << 30) | (saturated << 29) | (clipped << 28) | (3 << 25) | (eta << 20)
                | (phi << 15) | energy)
        payload |= word << (369 - 31 * slot)
    return [header] + [(payload >> (400 - 40 * tick)) & (2 ** 40 - 1) for tick in range(1, 11)]


def header_tick(bcn, rho, link_error=0, busy=0, seed_overflow=0, n_zero=0, sequence=0):
    return ((0xF0 << 32) | (bcn << 20) | (rho << 6) | (link_error << 5) | (busy << 4)
            | (seed_overflow << 3) | (n_zero << 2) | sequence)


def frames_of(towers, bcn):
    grid = np.zeros((20, 32), dtype=np.int64)
    for (row, phi), value in towers.items():
        grid[row, phi] = value
    return [jfmodel.link_frame(row, bcn, list(grid[row])) for row in range(20)]


def event_at(count, towers=None, ticks=None, row_good=ALL_GOOD, uncovered=600, seed_overflow=False):
    start = 24 * count
    bcn = start % 3564
    if ticks is None:
        ticks = ten_tick_record(header_tick(bcn, 0, sequence=count & 3), [])
    return readout.ReadoutEvent(count=count, start=start, bcn=bcn,
                                frames=frames_of(towers or {}, bcn), row_good=row_good,
                                uncovered=uncovered, seed_overflow=seed_overflow, ticks=ticks)


def run_of(events, messages, settings=ENABLED, **options):
    options.setdefault("l1id_valid", True)
    return readout.run_readout(Run(events=events, messages=messages, settings=settings, **options))


def accept_of(count, latency=100, offset=0):
    # an accept that selects the event that starts in crossing 24 * count
    return Message(24 * count + latency + offset, "accept")


# WORKED FRAGMENT

SMALL_TOWERS = {(3, 4): 0x20, (3, 5): 0x01, (19, 31): 0xFF}
SMALL_JETS = [(0, 0, 1, 3, 4, 0x1234)]
SMALL_WORDS = [
    0xEE1234EE, 9, 0x03000000,
    0x00000005,                # sub-detector 0, module geo_addr 5
    0x12345678,                # run type 0x12, run number 0x345678
    0x00000000,                # ECRID 0, L1ID 0
    0x00000018,                # BCID 24
    0x0000005A,                # trigger type
    0x00000010,                # orbit 0, event sequence 1, zero-suppressed
    0xF0000001,                # user header
    0xC2051018,                # format 1, zero-suppressed, geo 5, one jet, BCN 24
    0x40322001,                # q 2, eta 3: towers 0x20 and 0x01
    0x413F00FF,                # q 15, eta 19: towers 0x00 and 0xFF
    0x82321234,                # clipped, eta 3, phi 4, E_sub 0x1234
    0xA0960123,                # n 600, rho 0x123
    0x00000000,                # status 1
    0x00000011,                # one jet in the record, one written
    2, 6, 1,                   # trailer: six data words from the user header
]


def small_event(ticks_maker=ten_tick_record, **values):
    ticks = ticks_maker(header_tick(24, 0x123, sequence=1), SMALL_JETS)
    return event_at(1, SMALL_TOWERS, ticks, **values)


def small_run(event, settings=None, messages=None):
    settings = settings or Settings(readout_mode=1, run_number=0x12345678)
    messages = messages or [accept_of(1), Message(130, "ttype", 0x5A)]
    return run_of([event], messages, settings, geo_addr=5)


def test_zero_suppressed_fragment_by_hand():
    result = small_run(small_event())
    assert result.fragments == [SMALL_WORDS]


def test_eleven_tick_record_gives_the_same_fragment():
    result = small_run(small_event(eleven_tick_record))
    assert result.fragments == [SMALL_WORDS]


def test_record_layout_follows_the_record_model():
    ticks = jfmodel.record_ticks(jfmodel.process_event({"towers": np.zeros((20, 32), int)}))
    assert readout.record_format().ticks == len(ticks)


def test_fragment_length_is_17_plus_towers_jets_and_substatus():
    result = small_run(small_event())
    words = result.fragments[0]
    assert len(words) == 17 + 2 + 1 + 0
    assert words[-2] == len(words) - 9 - 2 - 3


def test_tower_pairs_follow_pair_index_then_eta():
    towers = {(19, 0): 1, (0, 1): 2, (5, 30): 3, (0, 31): 4}
    result = small_run(event_at(1, towers, ten_tick_record(header_tick(24, 0), [])))
    pairs = [word for word in result.fragments[0][11:] if word >> 28 == 0x4]
    assert pairs == [0x40000002, 0x41300100, 0x400F0004, 0x405F0300]


def test_failed_row_is_zero_in_towers_and_sets_substatus():
    # row 3 failed: its towers are left out, status 1 bit 0 and the sub-status mask bit 3
    ticks = ten_tick_record(header_tick(24, 0x123, link_error=1, sequence=1), SMALL_JETS)
    event = event_at(1, SMALL_TOWERS, ticks, row_good=ALL_GOOD & ~(1 << 3))
    words = small_run(event).fragments[0]
    assert 0x40322001 not in words and 0x413F00FF in words
    assert words[-6] == 0xD0000008
    assert words[-5] == 0x00000001
    assert words[-2] == 6
    assert len(words) == 17 + 1 + 1 + 1


def test_status_bits_from_the_record_header():
    ticks = ten_tick_record(header_tick(24, 0, busy=1, seed_overflow=1, n_zero=1, sequence=1), [])
    words = small_run(event_at(1, {}, ticks, uncovered=0)).fragments[0]
    assert words[-5] == (1 << 5) | (1 << 4) | (1 << 6)
    assert words[-6] == 0xA0000000
    assert words[-4] == 0
    assert not any(word >> 28 == 0xD for word in words[9:-5])


def test_jet_cap_writes_the_first_slots_and_sets_bit_3():
    jets = [(0, 1, 0, 10, 31, 0x7FFF), (1, 0, 0, 2, 0, 5), (2, 0, 1, 0, 1, 1)]
    ticks = ten_tick_record(header_tick(24, 0, sequence=1), jets)
    settings = Settings(readout_mode=1, jet_cap=2)
    words = small_run(event_at(1, {}, ticks), settings).fragments[0]
    assert [word for word in words if word >> 28 == 0x8] == [0x84AFFFFF, 0x80200005]
    assert words[10] == 0xC2053018
    assert words[-5] == 1 << 3
    assert words[-4] == 0x23


def test_jet_cap_zero_keeps_the_count():
    ticks = ten_tick_record(header_tick(24, 0, sequence=1), [(4, 0, 0, 9, 9, 9)])
    words = small_run(event_at(1, {}, ticks), Settings(readout_mode=1, jet_cap=0)).fragments[0]
    assert not any(word >> 28 == 0x8 for word in words[9:-5])
    assert words[-5] == 1 << 3 and words[-4] == 0x01


def test_only_valid_slots_are_jet_words():
    ticks = ten_tick_record(header_tick(24, 0, sequence=1), [(11, 0, 0, 19, 31, 1)])
    words = small_run(event_at(1, {}, ticks)).fragments[0]
    assert [word for word in words if word >> 28 == 0x8] == [0x813F8001]
    assert words[-4] == 0x11


def test_source_id_overrides_the_module_identifier():
    settings = Settings(readout_mode=1, source_id=0x80AB1234)
    words = small_run(small_event(), settings).fragments[0]
    assert words[3] == 0x00AB1234
    settings = Settings(readout_mode=1, source_id=0x00AB1234)
    assert small_run(small_event(), settings).fragments[0][3] == 0x00AB0005


def test_raw_mode_copies_the_frames():
    towers = {(0, 0): 0xA5, (19, 31): 0x3C}
    event = event_at(1, towers, ten_tick_record(header_tick(24, 0, sequence=1), []))
    words = small_run(event, Settings(readout_mode=3)).fragments[0]
    raw = words[11:11 + 180]
    # link 0: marker 101100, link 00000, bunch bits 11000, then tower 0 from bit 271
    assert raw[0] == (0x2C << 26) | (0 << 21) | (24 << 16) | (0xA5 << 8)
    # link 19, word 8: bits 31 to 0 hold tower 30, tower 31 and the CRC
    assert raw[179] >> 16 == 0x003C
    assert raw[9] >> 16 == (0x2C << 10) | (1 << 5) | 24
    assert words[8] & 0xF == 1
    assert words[10] >> 24 == 0xC3
    assert len(words) == 17 + 180


def test_raw_mode_keeps_failed_rows():
    towers = {(7, 3): 0x11}
    event = event_at(1, towers, ten_tick_record(header_tick(24, 0, link_error=1, sequence=1), []),
                     row_good=ALL_GOOD & ~(1 << 7))
    words = small_run(event, Settings(readout_mode=3)).fragments[0]
    raw = words[11:11 + 180]
    assert raw[7 * 9] == (0x2C << 26) | (7 << 21) | (24 << 16) | 0x00
    assert raw[7 * 9 + 1] == 0x00110000
    assert words[-6] == 0xD0000080


def test_overflow_fragment_by_hand():
    accept = readout.Accept(crossing=124, number=0, bcn=24, l1id=7, ecrid=2, orbit=3, period=2,
                            event=small_event(), taken=True,
                            settings=Settings(readout_mode=3, source_id=0x00110000),
                            trigger_type=0x42, overflow=True)
    words = readout.fragment_words(accept, geo_addr=9)
    assert words == [0xEE1234EE, 9, 0x03000000, 0x00110009, 0, 0x02000007, 24, 0x42,
                     0x00030012, 0xF0000001, 0xC3090018, 0xD0200000, 0x00000004, 0, 2, 3, 1]


# ACCEPTS AND EVENT NUMBERS

def test_accept_selects_the_bunch_crossing_by_latency():
    events = [event_at(1), event_at(2)]
    messages = [accept_of(2, 100), accept_of(1, 100, offset=1), accept_of(1, 37)]
    settings = Settings(readout_mode=1, accept_latency=37)
    result = run_of(events, [Message(24 + 37, "accept")], settings)
    assert [words[6] for words in result.fragments] == [24]
    result = run_of(events, messages[:2])
    # the second accept selects BCN 25, which no event of the board has
    assert [words[6] for words in result.fragments] == [48]
    assert result.counters["accept_count"] == 2
    assert result.counters["own_accept_count"] == 1


def test_foreign_accepts_are_numbered():
    events = [event_at(1), event_at(2)]
    messages = [Message(120, "accept"), accept_of(1), Message(130, "accept"), accept_of(2)]
    result = run_of(events, messages, ENABLED)
    assert [words[5] for words in result.fragments] == [1, 3]
    assert result.l1id == 4


def test_sequence_is_the_event_count_since_alignment():
    events = [event_at(1), event_at(4098)]
    messages = [accept_of(1), accept_of(4098)]
    result = run_of(events, messages, bunch_origin=(0, 0))
    assert [(words[8] >> 4) & 0xFFF for words in result.fragments] == [1, 2]


def test_readout_disabled_ignores_own_accepts():
    result = run_of([event_at(1)], [accept_of(1)], Settings(readout_mode=0))
    assert result.fragments == []
    assert result.counters["own_accept_ignored"] == 1
    assert result.counters["own_accept_count"] == 0
    assert result.counters["accept_count"] == 1


def test_invalid_l1id_until_a_bcr_and_then_an_ecr():
    events = [event_at(count) for count in range(1, 170)]
    # crossing 3563 is the last of the orbit, so this BCR does not move the bunch count
    messages = [Message(150, "ecr"), accept_of(8), Message(3563, "bcr"), accept_of(145),
                Message(3600, "ecr"), accept_of(160)]
    result = run_of(events, messages, l1id_valid=False)
    assert result.counters["own_accept_ignored"] == 2
    assert [words[5] for words in result.fragments] == [0x02000000]


def test_second_accept_of_one_event_is_ignored():
    events = [event_at(count) for count in range(1, 4)]
    messages = [accept_of(1, 100), Message(24 + 130, "accept")]
    changes = [(144, Settings(readout_mode=1, accept_latency=130))]
    result = readout.run_readout(Run(events=events, messages=messages, settings=ENABLED,
                                     changes=changes, l1id_valid=True))
    assert len(result.fragments) == 1
    assert result.counters["own_accept_ignored"] == 1


def test_orbit_count_is_bcrs_since_the_ecr():
    events = [event_at(count) for count in range(1, 450)]
    messages = [Message(3563, "bcr"), Message(3600, "ecr"), Message(2 * 3564 - 1, "bcr"),
                Message(3 * 3564 - 1, "bcr"), accept_of(445)]
    result = run_of(events, messages)
    assert result.fragments[0][8] >> 16 == 2
    assert result.fragments[0][5] == 0x01000000


def test_accept_in_the_crossing_of_the_ecr_belongs_before_it():
    events = [event_at(count) for count in range(1, 20)]
    ecr = 24 * 15 + 100
    messages = [accept_of(9), Message(24 * 9 + 104, "ttype", 1), Message(ecr, "accept"),
                Message(ecr, "ecr"), Message(ecr + 1, "accept")]
    result = run_of(events, messages, settings=Settings(readout_mode=1, accept_latency=100))
    # the accept in the parity crossing has L1ID 1 and is discarded, the one after has L1ID 0
    numbers = [(accept.ecrid, accept.l1id) for accept in result.accepts]
    assert numbers == [(0, 0), (0, 1), (1, 0)]
    assert result.accepts[1].discarded
    assert result.counters["ecr_discard_count"] == 1
    assert result.l1id == 0x01000001


# TRIGGER TYPE

def type_run(type_offsets, timeout=512, default=0x77, extra=()):
    settings = Settings(readout_mode=1, ttype_timeout=timeout, ttype_default=default)
    events = [event_at(count) for count in range(1, 4)]
    messages = [accept_of(1)] + [Message(124 + offset, "ttype", 0x10 + index)
                                 for index, offset in enumerate(type_offsets)]
    return run_of(events, messages + list(extra), settings)


def test_type_in_the_last_crossing_of_the_timeout_is_used():
    result = type_run([512])
    words = result.fragments[0]
    assert words[7] == 0x10
    assert words[-5] & 2 == 0
    assert result.counters["ttype_timeout_count"] == 0


def test_type_one_crossing_late_takes_the_default():
    result = type_run([513])
    words = result.fragments[0]
    assert words[7] == 0x77
    assert words[-5] == 1 << 1
    assert words[-6] == 0xD0100000
    assert result.counters["ttype_timeout_count"] == 1
    assert result.counters["ttype_late_count"] == 1
    assert {5, 6} <= result.sticky


def test_timeout_follows_the_setting():
    assert type_run([30], timeout=30).fragments[0][7] == 0x10
    assert type_run([31], timeout=30).fragments[0][7] == 0x77


def test_type_with_no_accept_waiting_is_spare():
    # two messages for one accept: the second has number 1 and no accept 1 exists
    result = type_run([5, 6])
    assert result.fragments[0][7] == 0x10
    assert result.counters["ttype_spare_count"] == 1
    assert result.counters["ttype_late_count"] == 0


def test_spare_type_before_the_accept_shifts_the_match():
    result = type_run([-10, 5])
    assert result.fragments[0][7] == 0x77
    assert result.counters["ttype_spare_count"] == 2
    assert result.counters["ttype_timeout_count"] == 1


def test_types_across_an_ecr():
    events = [event_at(count) for count in range(1, 40)]
    ecr = 24 * 20
    messages = [accept_of(1), Message(150, "ttype", 0x21), accept_of(2), accept_of(3),
                Message(ecr, "ecr"), accept_of(30), Message(ecr + 40, "ttype", 0x22),
                Message(ecr + 520, "ttype", 0x23)]
    result = run_of(events, messages)
    # Two types are owed at the ECR. The first message after it is taken for one of them,
    # the other is written off 512 crossings after the ECR, and only then does a message
    # match the new L1ID 0.
    assert [words[7] for words in result.fragments] == [0x21, 0x23]
    assert [words[5] for words in result.fragments] == [0x00000000, 0x01000000]
    assert result.counters["ttype_late_count"] == 1
    assert result.counters["ttype_lost_count"] == 1
    assert result.counters["ecr_discard_count"] == 2
    assert {6, 8} <= result.sticky


def test_foreign_accept_consumes_its_type():
    events = [event_at(1)]
    messages = [Message(110, "accept"), accept_of(1), Message(126, "ttype", 0x31),
                Message(138, "ttype", 0x32)]
    result = run_of(events, messages)
    assert result.fragments[0][7] == 0x32
    assert result.counters["ttype_spare_count"] == 0


# LOST TRIGGER TYPES

LATE_DEFAULT = Settings(readout_mode=1, ttype_default=0x77)


def counters_of(result, expected):
    return {name: result.counters[name] for name in expected}


def test_own_accepts_after_66_lost_types_are_all_taken():
    # Own accepts on events 1 to 136, the types of the first 66 lost and the others sent 12
    # crossings after their accept. Message i then carries the type of L1ID 66 + i and reaches
    # accept i 66 * 24 + 12 = 1596 crossings after it, far past the timeout.
    events = [event_at(count) for count in range(1, 137)]
    messages = [accept_of(count) for count in range(1, 137)]
    messages += [Message(accept_of(l1id + 1).crossing + 12, "ttype", l1id)
                 for l1id in range(66, 136)]
    result = run_of(events, messages, LATE_DEFAULT)

    assert [words[5] for words in result.fragments] == list(range(136))
    assert {(words[7], words[-5], words[-6]) for words in result.fragments} == {
        (0x77, 1 << 1, 0xD0100000)}
    expected = {"own_accept_count": 136, "own_accept_ignored": 0, "fragment_count": 136,
                "overflow_count": 0, "ttype_timeout_count": 136, "ttype_late_count": 70,
                "ttype_spare_count": 0}
    assert counters_of(result, expected) == expected


def test_own_accepts_without_any_type_are_all_taken():
    events = [event_at(count) for count in range(1, 101)]
    result = run_of(events, [accept_of(count) for count in range(1, 101)], LATE_DEFAULT)

    assert [words[5] for words in result.fragments] == list(range(100))
    assert {(words[7], words[-5]) for words in result.fragments} == {(0x77, 1 << 1)}
    expected = {"own_accept_count": 100, "own_accept_ignored": 0, "fragment_count": 100,
                "overflow_count": 0, "ttype_timeout_count": 100, "ttype_late_count": 0,
                "ttype_spare_count": 0}
    assert counters_of(result, expected) == expected


def test_late_type_counts_only_for_an_own_accept():
    # L1ID 0 is foreign (BCN 3474), its type 78 crossings late. L1ID 1 (crossing 124) gets its
    # type 4 crossings late, L1ID 2 (crossing 148) in time.
    events = [event_at(1), event_at(2)]
    messages = [Message(10, "accept"), accept_of(1), accept_of(2), Message(600, "ttype", 0x20),
                Message(640, "ttype", 0x21), Message(652, "ttype", 0x22)]
    result = run_of(events, messages, LATE_DEFAULT)

    assert [(words[5], words[7], words[-5]) for words in result.fragments] == [
        (1, 0x77, 1 << 1), (2, 0x22, 0)]
    expected = {"ttype_late_count": 1, "ttype_spare_count": 0, "ttype_timeout_count": 1}
    assert counters_of(result, expected) == expected


def test_lost_type_shifts_late_messages_onto_own_and_foreign_accepts():
    # L1ID 1 is foreign (BCN 30), the others own. The type of L1ID 0 is lost, so the types of
    # L1ID 1 to 4 go to L1ID 0 to 3. Message 0 comes after the timeout of L1ID 0 (crossing 636)
    # and message 1 after that of L1ID 1 (642). Messages 2 and 3 are in time, and L1ID 4 gets
    # none.
    events = [event_at(count) for count in (1, 3, 4, 5)]
    messages = [accept_of(1), Message(130, "accept"), accept_of(3), accept_of(4), accept_of(5)]
    messages += [Message(640 + 12 * index, "ttype", 0x31 + index) for index in range(4)]
    result = run_of(events, messages, LATE_DEFAULT)

    assert [(words[5], words[7], words[-5]) for words in result.fragments] == [
        (0, 0x77, 1 << 1), (2, 0x33, 0), (3, 0x34, 0), (4, 0x77, 1 << 1)]
    expected = {"own_accept_count": 4, "ttype_late_count": 1, "ttype_spare_count": 0,
                "ttype_timeout_count": 2}
    assert counters_of(result, expected) == expected


def test_ecr_ends_the_shift():
    # The type of L1ID 0 is lost, so before the ECR every type goes one accept early. The type
    # owed at the ECR is written off 512 crossings after it, and from then on message 0 of the
    # new period goes to L1ID 0.
    events = [event_at(count) for count in (1, 2, 3, 40, 41)]
    ecr = 800
    messages = [accept_of(1), accept_of(2), Message(160, "ttype", 0x41), accept_of(3),
                Message(184, "ttype", 0x42), Message(ecr, "ecr"), accept_of(40), accept_of(41),
                Message(ecr + 520, "ttype", 0x50), Message(ecr + 532, "ttype", 0x51)]
    result = run_of(events, messages, LATE_DEFAULT)

    assert [(words[5], words[7]) for words in result.fragments] == [
        (0x00000000, 0x41), (0x00000001, 0x42), (0x00000002, 0x77),
        (0x01000000, 0x50), (0x01000001, 0x51)]
    expected = {"ecr_discard_count": 0, "ttype_timeout_count": 1, "ttype_late_count": 0,
                "ttype_lost_count": 1, "ttype_spare_count": 0}
    assert counters_of(result, expected) == expected


# OWN FLAGS

@pytest.fixture(scope="module")
def past_the_window():
    # L1ID 0 and 1 are foreign, 2 (crossing 124) and 3 (crossing 3940) own. A burst of foreign
    # accepts with lost types follows, one per crossing, and messages 0 to 3 come with 16,384,
    # then 16,385 accepts of the period at or above their number. The timeout of 20,000
    # crossings has passed for L1ID 2 by message 2 but not for L1ID 3 by message 3.
    burst = accept_of(160).crossing + 1
    first_type = burst + 16380
    messages = [Message(10, "accept"), Message(11, "accept"), accept_of(1), accept_of(160)]
    messages += [Message(crossing, "accept") for crossing in range(burst, first_type)]
    messages += [Message(first_type, "ttype", 0x60),
                 Message(first_type + 1, "accept"), Message(first_type + 2, "accept"),
                 Message(first_type + 12, "ttype", 0x61),
                 Message(first_type + 13, "accept"),
                 Message(first_type + 24, "ttype", 0x62),
                 Message(first_type + 25, "accept"),
                 Message(first_type + 36, "ttype", 0x63)]
    settings = Settings(readout_mode=1, ttype_timeout=20000, ttype_default=0x77)
    return run_of([event_at(1), event_at(160)], messages, settings)


def test_own_flag_kept_for_16384_accepts(past_the_window):
    # Message 0 finds the flag of a foreign accept and is consumed. Messages 1 and 2 find no
    # flag and count late, foreign and own alike.
    expected = {"accept_count": 16388, "own_accept_count": 2, "ttype_late_count": 2,
                "ttype_spare_count": 0, "ttype_timeout_count": 1}
    assert counters_of(past_the_window, expected) == expected


def test_waiting_own_accept_takes_its_type_past_the_window(past_the_window):
    assert [(words[5], words[7], words[-5]) for words in past_the_window.fragments] == [
        (2, 0x77, 1 << 1), (3, 0x63, 0)]


# TIMING

def full_event(count, generator):
    towers = {(row, phi): int(generator.integers(1, 256)) for row in range(20) for phi in range(32)}
    jets = [(slot, 0, 0, slot, 2 * slot, 100 + slot) for slot in range(12)]
    ticks = ten_tick_record(header_tick((24 * count) % 3564, 0x40, sequence=count & 3), jets)
    return event_at(count, towers, ticks)


@pytest.fixture(scope="module")
def worst_case():
    generator = np.random.default_rng(3)
    events = [full_event(count, generator) for count in range(1, 25)]
    messages = []
    for count in range(1, 25):
        messages.append(accept_of(count, 256))
        messages.append(Message(24 * count + 256 + 12, "ttype", count))
    return Run(events=events, messages=messages,
               settings=Settings(readout_mode=1, accept_latency=256), l1id_valid=True)


def test_worst_case_zero_suppressed_sizes(worst_case):
    result = readout.run_readout(worst_case)
    sizes = {len(words) for words in result.fragments}
    # 17 + 320 tower pairs + 12 jets, and 17 for an overflow
    assert sizes <= {349, 17}
    assert len(result.fragments) == 24
    assert result.counters["overflow_count"] == sum(len(words) == 17 for words in result.fragments)


def test_worst_case_overflows_but_no_copy_after_cycle_1152(worst_case):
    for result in readout.run_all(worst_case, {"accept": (9,), "ecr": (9,), "build_gap": (0, 8),
                                               "copy_start": (0,), "commit": (0,)}):
        assert result.counters["overflow_count"] >= 1
        for accept in result.accepts:
            if accept.copy_start is not None:
                start = accept.copy_start - 3 * accept.event.start
                assert 118 <= start <= 1152
            else:
                assert accept.overflow


def test_first_sixteen_accepts_never_overflow(worst_case):
    # sixteen buffer slots take the first sixteen copies whatever the builder does
    result = readout.run_readout(worst_case, readout.Latency(build_gap=12))
    assert not any(accept.overflow for accept in result.accepts[:16])


def test_ecr_discards_the_fragment_being_built():
    generator = np.random.default_rng(5)
    # The accept reaches proc near cycle 383, its copy ends near 455 and 350 words take until
    # about cycle 810, so an ECR at crossing 200 (cycle 600) lands in the build.
    events = [full_event(count, generator) for count in range(1, 6)]
    messages = [accept_of(1), Message(130, "ttype", 1), Message(200, "ecr"), accept_of(5),
                Message(230, "ttype", 2)]
    result = run_of(events, messages)
    assert [words[5] for words in result.fragments] == [0x01000000]
    assert result.fragments[0][7] == 2
    assert result.counters["ecr_discard_count"] == 1
    assert result.counters["fragment_count"] == 1


def test_committed_fragment_survives_a_later_ecr():
    events = [event_at(1), event_at(2)]
    messages = [accept_of(1), Message(130, "ttype", 1), Message(600, "ecr")]
    result = run_of(events, messages)
    assert len(result.fragments) == 1
    assert result.counters["ecr_discard_count"] == 0


def test_busy_event_count_rises_and_falls():
    events = [event_at(count) for count in range(1, 6)]
    messages = [accept_of(count) for count in range(1, 6)]
    result = run_of(events, messages, Settings(readout_mode=1, ttype_timeout=2000))
    levels = [level for _, level in result.event_level]
    assert max(levels) == 5 and levels[-1] == 0
    words = [level for _, level in result.word_level]
    assert max(words) >= 18 and words[-1] == 0
