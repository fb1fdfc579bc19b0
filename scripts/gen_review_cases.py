#!/usr/bin/env python3
"""Writes tests/cases/wrap_columns_seeds.case and tests/cases/late_fail_second_candidate.case."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import jfmodel                                                 # noqa: E402
from jfmodel.casefile import format_event                      # noqa: E402

ROWS, COLUMNS = 20, 32
WRAP_COLUMNS = (28, 29, 30, 31, 0, 1)
LIST_LENGTH = 16
TOWER = 0x0C                  # 2 x 12 = 24 passes the threshold of 16, a lone 12 does not
FAILED_ROW = 10


# WRAP COLUMNS
# Towers only in odd rows of every second column make every even row of the columns between
# them a maximum of ET 0 and key 4 x 12 x 256, so whole columns tie and the evaluation order
# alone decides where the list is cut. The first column left of the towers is a shoulder with
# half the key, and a shoulder outside the wrap columns never reaches the list.

WRAP_EVENTS = [
    ("towers in columns 29, 31 and 1, equal keys in columns 30 and 0, the list cut in column 0 "
     "behind all of column 30, every candidate in the wrap columns", (29, 31, 1), True),
    ("towers in columns 30, 0 and 2, equal keys in columns 31 and 1, the list cut in column 1 "
     "behind all of column 31, every candidate in the wrap columns", (30, 0, 2), True),
    ("towers in columns 27, 29, 31 and 1, equal keys in columns 28, 30 and 0, the list cut in "
     "column 30, column 0 left out", (27, 29, 31, 1), False),
    ("towers in columns 28, 30, 0 and 2, equal keys in columns 29, 31 and 1, the list cut in "
     "column 31, column 1 left out", (28, 30, 0, 2), False),
]


def odd_row_columns(columns):
    towers = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    for row in range(1, ROWS, 2):
        for column in columns:
            towers[row, column] = TOWER
    return towers


def check_wrap(result, all_inside):
    listed = [(eta, phi) for eta, phi, _ in result.candidates]
    keys = [key for _, _, key in result.candidates]
    found = [(int(eta), int(phi))
             for eta, phi in np.argwhere(result.maxima & (result.block_sums >= result.threshold))]
    assert result.candidate_count == len(found) > LIST_LENGTH
    assert all(phi in WRAP_COLUMNS for _, phi in (found if all_inside else listed))
    assert len(result.seeds) == 12 and result.seed_overflow
    assert all(phi in WRAP_COLUMNS for _, phi in result.seeds)

    # the whole list ties over two columns, and a candidate with the same key is left out
    assert keys[0] == keys[-1] and len({phi for _, phi in listed}) == 2
    assert any(result.keys[eta, phi] == keys[-1] for eta, phi in found if (eta, phi) not in listed)


# LATE FAIL NEXT TO THE SECOND CANDIDATE
# Lone towers three apart, each its own candidate with key 257 x ET, ranked by ET. Row 10 is
# cut after word 70, so every tower arrives and only the CRC is missing.

SPOTS = [(row, column) for row in (0, 3, 6, 13, 16, 19) for column in range(0, 30, 3)]
NEXT_TO_FAILED = [(FAILED_ROW - 1, column) for column in range(0, 30, 3)]


def lone_towers(count, beside):
    """count candidates, the ones whose rank is in beside placed next to the failed row."""
    towers = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    far = iter(SPOTS)
    near = iter(NEXT_TO_FAILED)
    for rank in range(count):
        eta, phi = next(near) if rank in beside else next(far)
        towers[eta, phi] = 0xF0 - 8 * rank
    return towers


LATE_EVENTS = [
    ("thirteen candidates, c1 next to the cut row, seeds c0 and c2 to c12", 13, {1}),
    ("eighteen candidates, c1 next to the cut row, seeds c0 and c2 to c12", 18, {1}),
    ("eighteen candidates, c1 to c5 next to the cut row, seeds c0 and c6 to c15, c16 stays out",
     18, {1, 2, 3, 4, 5}),
]


def check_late(result, count, beside):
    ranked = [(eta, phi) for eta, phi, _ in result.candidates]
    assert result.candidate_count == count and len(ranked) == min(count, LIST_LENGTH)
    assert list(np.nonzero(result.row_late_failed)[0]) == [FAILED_ROW]
    kept = [ranked[rank] for rank in range(len(ranked)) if rank not in beside]
    assert result.seeds == kept[:12], (result.seeds, kept)
    assert result.seed_overflow == (count > 12)


# CASE FILES

def event_lines(comment, towers, faults, check):
    event = jfmodel.Event(towers=towers, faults=faults)
    check(jfmodel.process_event(event))
    return [""] + format_event(event, [comment])


def wrap_case():
    lines = ["# written by scripts/gen_review_cases.py"]
    for comment, columns, all_inside in WRAP_EVENTS:
        lines += event_lines(comment, odd_row_columns(columns), [],
                             lambda result: check_wrap(result, all_inside))
    return "\n".join(lines) + "\n"


def late_case():
    lines = ["# written by scripts/gen_review_cases.py"]
    faults = [jfmodel.Fault(FAILED_ROW, "cut", word=71)]
    for comment, count, beside in LATE_EVENTS:
        lines += event_lines(comment, lone_towers(count, beside), faults,
                             lambda result: check_late(result, count, beside))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    args = parser.parse_args()

    status = 0
    for name, text in (("wrap_columns_seeds.case", wrap_case()),
                       ("late_fail_second_candidate.case", late_case())):
        path = os.path.join(args.output, name)
        if args.check:
            with open(path) as handle:
                if handle.read() != text:
                    print(f"{path} differs from its generator")
                    status = 1
        else:
            with open(path, "w") as handle:
                handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
