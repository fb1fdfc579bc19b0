import os
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import jfmodel
from spec_values import (PAYLOAD_BITS, TICKS, crc_by_division, decode_header, decode_jet, field,
                         slot_word)

PACKAGE_ROOT = Path(jfmodel.__file__).resolve().parents[1]

ALL_LINES = """\
# every kind of line
config SEED_THRESHOLD 20   # decimal

first_bcn 3550
event
row 10 00 01 02 03 04 05 06 07 08 09 0a 0b 0c 0d 0e 0f 10 11 12 13 14 15 16 17 18 19 1a 1b 1c 1d 1e 1f
tower 3 12 1f
tower 4 10 10
fault 2 crc 5 80
fault 7 cut 40
fault 9 down
fault 11 header
end

event
tower 15 5 12
end
event
end
"""


def run_cli(*args):
    environment = dict(os.environ, PYTHONPATH=str(PACKAGE_ROOT))
    return subprocess.run([sys.executable, "-m", "jfmodel", *map(str, args)],
                          capture_output=True, text=True, env=environment, timeout=120)


# CASE FILES

def test_every_line_type():
    case = jfmodel.parse_case(ALL_LINES)
    assert case.config == {"SEED_THRESHOLD": 20}
    assert len(case.events) == 3

    towers = np.asarray(case.events[0].towers)
    assert list(towers[10]) == list(range(32))
    assert towers[3, 12] == 0x1F and towers[4, 10] == 0x10
    assert int(towers.sum()) == sum(range(32)) + 0x1F + 0x10

    result = jfmodel.process_event(case.events[0])
    states = {row: state for row, state in enumerate(result.row_states) if state}
    assert states == {2: 3, 7: 4, 9: 1, 11: 2}
    assert result.cut_words[7] == 40
    assert result.streamed[2][5] == 0x80


def test_config_applies_to_every_event():
    case = jfmodel.parse_case(ALL_LINES)
    # tower 0x12 makes a block sum of 18, under the threshold of 20 set by the case
    assert jfmodel.process_event(case.events[1]).seeds == []
    default = jfmodel.parse_case(ALL_LINES.replace("config SEED_THRESHOLD 20", ""))
    assert jfmodel.process_event(default.events[1]).seeds == [(15, 5)]


@pytest.mark.parametrize("first_bcn, expected", [
    (3550, [3550, 10, 34]), (None, [0, 24, 48]), (3563, [3563, 23, 47]), (0, [0, 24, 48])])
def test_event_bcn(first_bcn, expected):
    line = "" if first_bcn is None else f"first_bcn {first_bcn}"
    case = jfmodel.parse_case(ALL_LINES.replace("first_bcn 3550", line))
    assert [jfmodel.process_event(event).bcn for event in case.events] == expected


def test_event_bcn_over_an_orbit():
    case = jfmodel.parse_case("first_bcn 3500\n" + "event\nend\n" * 160)
    bcns = [jfmodel.process_event(event).bcn for event in case.events]
    assert bcns == [(3500 + 24 * index) % 3564 for index in range(160)]


def test_read_case_from_file(tmp_path):
    path = tmp_path / "lines.case"
    path.write_text(ALL_LINES)
    assert len(jfmodel.read_case(path).events) == 3


PARSE_ERRORS = [
    ("event\nrow 3 00\nend\n", 2),
    ("event\nrow 20 " + "00 " * 32 + "\nend\n", 2),
    ("event\ntower 3 32 01\nend\n", 2),
    ("event\ntower 3 4 100\nend\n", 2),
    ("event\ntower 3 4 zz\nend\n", 2),
    ("event\ntower 3.5 4 01\nend\n", 2),
    ("\n# comment\nevent\nfault 3 cut 0\nend\n", 4),
    ("event\nfault 3 cut 72\nend\n", 2),
    ("event\nfault 3 crc 4\nend\n", 2),
    ("event\nfault 3 melt\nend\n", 2),
    ("event\nfault 20 down\nend\n", 2),
    ("event\nbogus 1\nend\n", 2),
    ("tower 3 4 01\n", 1),
    ("end\n", 1),
    ("event\nevent\n", 2),
    ("config SEED_THRESHOLD\n", 1),
    ("first_bcn x\n", 1),
]


@pytest.mark.parametrize("text, line", PARSE_ERRORS)
def test_parse_error_names_the_line(text, line):
    with pytest.raises(jfmodel.CaseError, match=rf"\bline {line}\b"):
        jfmodel.parse_case(text)


def test_missing_end_is_an_error():
    with pytest.raises(jfmodel.CaseError):
        jfmodel.parse_case("event\ntower 1 1 01\n")


def test_command_reports_parse_error(tmp_path):
    case = tmp_path / "bad.case"
    case.write_text("event\ntower 3 4 100\nend\n")
    output = tmp_path / "bad.vec"
    completed = run_cli("vectors", case, "-o", output)
    assert completed.returncode != 0
    assert "line 2" in completed.stderr
    assert "Traceback" not in completed.stderr
    assert not output.exists()


# VECTOR FILES

VECTOR_CASE = """\
config SEED_THRESHOLD 20
first_bcn 3560
event
tower 10 16 64
fault 3 cut 40
end
event
end
"""


@pytest.fixture(scope="module")
def vector_lines(tmp_path_factory):
    directory = tmp_path_factory.mktemp("vectors")
    case = directory / "small.case"
    case.write_text(VECTOR_CASE)
    output = directory / "small.vec"
    completed = run_cli("vectors", case, "-o", output)
    assert completed.returncode == 0, completed.stderr
    return [line.split() for line in output.read_text().splitlines() if line.strip()]


def events_of(lines):
    events = []
    for words in lines:
        if words[0] == "E":
            events.append([words])
        elif events:
            events[-1].append(words)
    return events


def numbers(words):
    return [int(word, 16) for word in words[1:]]


def test_vector_register_lines_come_first(vector_lines):
    first_event = next(index for index, words in enumerate(vector_lines) if words[0] == "E")
    assert vector_lines[:first_event] == [["C", "SEED_THRESHOLD", "14"]]


def test_vector_events(vector_lines):
    events = events_of(vector_lines)
    assert [numbers(block[0]) for block in events] == [[0, 3560], [1, 20]]
    for block in events:
        assert block[-1] == ["Z"]
        tags = [words[0] for words in block[1:-1]]
        assert tags.count("L") == 20 and tags.count("R") == TICKS and tags.count("D") == 1
        assert set(tags) <= {"L", "R", "J", "D"}
        assert sorted(numbers(words)[0] for words in block if words[0] == "L") == list(range(20))
        assert sorted(numbers(words)[0] for words in block if words[0] == "R") == \
            list(range(TICKS))


def test_vector_link_lines(vector_lines):
    block = events_of(vector_lines)[0]
    links = {numbers(words)[0]: numbers(words)[1:] for words in block if words[0] == "L"}
    for row, (state, cut, frame) in links.items():
        assert (state, cut) == ((4, 40) if row == 3 else (0, 0)), row
        assert frame >> 288 == 0
        assert field(frame, 287, 282) == 0b101100 and field(frame, 281, 277) == row
        assert field(frame, 276, 272) == 3560 % 32
        assert field(frame, 15, 0) == crc_by_division(frame >> 16, 272)
        towers = [field(frame, 271 - 8 * phi, 264 - 8 * phi) for phi in range(32)]
        assert towers == [0x64 if (row, phi) == (10, 16) else 0 for phi in range(32)]


def test_vector_jet_density_and_record(vector_lines):
    first, second = events_of(vector_lines)
    jets = [numbers(words) for words in first if words[0] == "J"]
    assert jets == [[0, 10, 16, 100, 0, 100, 0]]
    # row 3 is failed and 81 towers are covered
    assert [numbers(words) for words in first if words[0] == "D"] == [[640 - 32 - 81, 0, 0]]
    assert [words for words in second if words[0] == "J"] == []
    assert [numbers(words) for words in second if words[0] == "D"] == [[640, 0, 0]]

    ticks = [0] * TICKS
    for words in first:
        if words[0] == "R":
            tick, word = numbers(words)
            ticks[tick] = word
    header = decode_header(ticks[0])
    assert (header["bcn"], header["link_error"], header["rho"]) == (3560, 1, 0)
    assert decode_jet(slot_word(ticks, 0))["E_sub"] == 100
    assert (decode_jet(slot_word(ticks, 0))["eta"], decode_jet(slot_word(ticks, 0))["phi"]) == \
        (10, 16)
    payload_crc = ticks[TICKS - 1] & 0xFFFF
    covered = ticks[0]
    for word in ticks[1:TICKS]:
        covered = (covered << 40) | word
    assert field(covered, 23, 16) == 0
    assert payload_crc == crc_by_division(covered >> 16, 40 + PAYLOAD_BITS - 16)


def test_review_cases_match_their_generator():
    completed = subprocess.run([sys.executable, str(PACKAGE_ROOT.parent / "scripts" /
                                                    "gen_review_cases.py"), "--check"],
                               capture_output=True, text=True, timeout=120)
    assert completed.returncode == 0, completed.stdout + completed.stderr


def test_type_scenarios_match_their_generator():
    completed = subprocess.run([sys.executable, str(PACKAGE_ROOT.parent / "scripts" /
                                                    "gen_type_scenarios.py"), "--check"],
                               capture_output=True, text=True, timeout=120)
    assert completed.returncode == 0, completed.stdout + completed.stderr
