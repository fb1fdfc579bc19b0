#!/usr/bin/env python3
"""Writes wrap_columns_seeds.case, late_fail_second_candidate.case and block_candidates.case
in tests/cases."""

import argparse
import itertools
import os
import sys

import numpy as np

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import jfmodel                                                 # noqa: E402
from jfmodel.casefile import format_event                      # noqa: E402

ROWS, COLUMNS = 20, 32
LIST_LENGTH = 16
MAX_SEEDS = 12
TAIL_COLUMNS = (26, 27, 28, 29, 30, 31, 0, 1)
SEED_COLUMNS = (28, 29, 30, 31, 0, 1)


# LONE TOWERS
# Every event is made of towers that no 3x3 window holds two of, so each tower is a local
# maximum whose block sum is its own ET, and the list order follows from the tower values.

def evaluation_column(phi):
    return (phi - 2) % COLUMNS


def block(eta, phi):
    return eta // 4, evaluation_column(phi) // 4


def layout(towers):
    for (eta, phi, _), (other_eta, other_phi, _) in itertools.combinations(towers, 2):
        phi_distance = min((phi - other_phi) % COLUMNS, (other_phi - phi) % COLUMNS)
        assert abs(eta - other_eta) >= 3 or phi_distance >= 3, ((eta, phi), (other_eta, other_phi))
    event = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    for eta, phi, value in towers:
        event[eta, phi] = value
    return event


def expected_seeds(towers, failed_rows=()):
    """Seeds and candidate count of a lone-tower event, worked from the candidate rule."""
    ordered = sorted(towers, key=lambda tower: (-tower[2], evaluation_column(tower[1]), tower[0]))
    taken = set()
    candidates = []
    for eta, phi, value in ordered:
        if value >= 16 and block(eta, phi) not in taken:
            taken.add(block(eta, phi))
            candidates.append((eta, phi))
    reach = {row + step for row in failed_rows for step in (-1, 0, 1)}
    kept = [(eta, phi) for eta, phi in candidates[:LIST_LENGTH] if eta not in reach]
    return kept[:MAX_SEEDS], len(candidates)


def check_event(result, towers, failed_rows):
    seeds, count = expected_seeds(towers, failed_rows)
    assert [eta for eta in range(ROWS) if result.row_late_failed[eta]] == sorted(failed_rows)
    assert result.candidate_count == count, (result.candidate_count, count)
    assert result.seeds == seeds, (result.seeds, seeds)
    assert result.seed_overflow == (count > MAX_SEEDS)


# WRAP COLUMNS
# Every seed is in columns 28 to 1, in the blocks of quads 26-29 and 30-1 that the finder
# decides last. Candidates elsewhere are only those of late-failed rows.

def equal_across_quads():
    towers = []
    for band in range(5):
        value = 0x40 + 8 * band
        towers += [(4 * band, 29, value), (4 * band, 0, value), (4 * band + 3, 26, 0x20)]
    return towers


def equal_across_wrap():
    return [(3, 31, 0x40), (0, 0, 0x40),
            (4, 28, 0x40), (7, 30, 0x40), (7, 1, 0x40),
            (11, 30, 0x30), (11, 1, 0x48),
            (14, 29, 0x40), (14, 0, 0x40),
            (17, 28, 0x40), (17, 31, 0x40)]


def last_column_wins():
    towers = []
    for band in range(5):
        towers += [(4 * band, 30, 0x30 + band), (4 * band, 1, 0x50 - 4 * band),
                   (4 * band + 2, 27, 0x0F)]
    return towers


# Twelve candidates of the streamed quads sit in the failed rows 9 and 13 and are dropped. They
# come first in the list, so the cut at 16 falls among the tail candidates and the seeds are
# the tail candidates left in the list.

STREAM_FAILED_ROWS = (9, 13)


def cut_in_tail(stream_value, tail_values):
    towers = [(eta, phi, stream_value) for eta in STREAM_FAILED_ROWS for phi in range(4, 25, 4)]
    for eta, value in zip((0, 4, 11, 15, 18), tail_values):
        towers += [(eta, 29, value), (eta, 0, value)]
    return towers


WRAP_EVENTS = [
    ("ten candidates, equal block sums in quads 26-29 and 30-1 of each band, seeds in columns "
     "29 and 0, second maxima in column 26", equal_across_quads(), ()),
    ("equal block sums across the wrap, column 31 ahead of column 0 and column 30 ahead of "
     "column 1, one block won by column 1, seeds in columns 28 to 1", equal_across_wrap(), ()),
    ("every block of quad 30-1 won in column 1 over column 30, quad 26-29 holds only maxima "
     "below the threshold in column 27",
     last_column_wins(), ()),
    ("22 candidates of equal block sum, the twelve streamed ones in late-failed rows 9 and 13, "
     "the list cut after four in column 29", cut_in_tail(0x40, [0x40] * 5), STREAM_FAILED_ROWS),
    ("22 candidates, the twelve streamed ones higher and in late-failed rows 9 and 13, the "
     "list cut after two tail pairs in columns 29 and 0",
     cut_in_tail(0x90, [0x40, 0x48, 0x50, 0x58, 0x60]), STREAM_FAILED_ROWS),
]


def check_wrap(result, towers, failed_rows):
    check_event(result, towers, failed_rows)
    assert all(phi in TAIL_COLUMNS for _, phi, _ in result.candidates) or failed_rows
    assert result.seeds and all(phi in SEED_COLUMNS for _, phi in result.seeds)
    if failed_rows:
        listed = [phi for _, phi, _ in result.candidates]
        assert len(listed) == LIST_LENGTH and listed[-1] in SEED_COLUMNS
        assert result.candidate_count > LIST_LENGTH
    else:
        maxima = result.maxima & (result.block_sums >= result.threshold)
        assert maxima.sum() > result.candidate_count


# LATE FAIL NEXT TO THE SECOND CANDIDATE
# Candidate c(i) is a lone tower of ET 0xF0 - 8 i, each in its own block. Row 10 is cut after
# word 70, so every tower arrives and only the CRC is missing.

FAILED_ROW = 10
FAR = [(eta, phi) for eta in (1, 5, 13, 17) for phi in range(3, 32, 4)]
NEAR = [(FAILED_ROW - 1, phi) for phi in range(3, 32, 4)]


def ranked_towers(count, beside):
    far = iter(FAR)
    near = iter(NEAR)
    return [(*(next(near) if rank in beside else next(far)), 0xF0 - 8 * rank)
            for rank in range(count)]


def with_second_maximum(count):
    # c1 at (9, 2) and a second maximum of its block at (8, 5), two rows from the failed row
    towers = ranked_towers(count, set())
    towers[1] = (FAILED_ROW - 1, 2, towers[1][2])
    return towers + [(FAILED_ROW - 2, 5, 0xE4)]


LATE_EVENTS = [
    ("thirteen candidates, c1 next to the cut row, seeds c0 and c2 to c12",
     ranked_towers(13, {1})),
    ("eighteen candidates, c1 next to the cut row, seeds c0 and c2 to c12",
     ranked_towers(18, {1})),
    ("eighteen candidates, c1 to c5 next to the cut row, seeds c0 and c6 to c15, c16 stays out",
     ranked_towers(18, {1, 2, 3, 4, 5})),
    ("thirteen candidates, c1 next to the cut row and the second maximum of its block two rows "
     "from it, seeds c0 and c2 to c12", with_second_maximum(13)),
    ("twelve candidates and thirteen maxima, c1 next to the cut row, no seed overflow, seeds "
     "c0 and c2 to c11", with_second_maximum(12)),
]


def check_late(result, towers):
    check_event(result, towers, (FAILED_ROW,))
    assert result.candidate_count >= 12
    assert abs(result.candidates[1][0] - FAILED_ROW) == 1


# BLOCKS
# Maxima of one block, maxima on either side of a block border, a block whose maxima fail the
# threshold, and one lone tower in every block.

DENSE = [(eta, phi, 0x40) for eta in range(0, 20, 3) for phi in range(0, 30, 3)]

BLOCK_EVENTS = [
    ("two maxima in each of four blocks, the lower block sum loses, equal sums go to the "
     "earlier column in evaluation order",
     [(9, 10, 0x3C), (9, 13, 0x28), (11, 31, 0x32), (8, 0, 0x32), (1, 2, 0x32), (1, 5, 0x32),
      (16, 20, 0x1E), (19, 20, 0x46)]),
    ("maxima on either side of the borders between columns 5 and 6, 29 and 30, 1 and 2 and "
     "rows 3 and 4, all candidates",
     [(8, 5, 0x32), (11, 6, 0x28), (0, 29, 0x32), (3, 30, 0x28), (16, 1, 0x32), (19, 2, 0x28),
      (3, 14, 0x32), (4, 17, 0x28)]),
    ("a maximum below the threshold leaves its block to the next one, a block of failing "
     "maxima has no candidate", [(8, 2, 0x0A), (11, 5, 0x1E), (16, 20, 0x0C)]),
    ("70 lone towers of equal ET, 40 candidates, the first of each block in evaluation order",
     DENSE),
]


# CASE FILES

def event_lines(comment, towers, faults, check):
    event = jfmodel.Event(towers=layout(towers), faults=faults)
    check(jfmodel.process_event(event))
    return [""] + format_event(event, [comment])


def cut_faults(rows):
    return [jfmodel.Fault(row, "cut", word=71) for row in rows]


def wrap_case():
    lines = ["# written by scripts/gen_review_cases.py"]
    for comment, towers, failed_rows in WRAP_EVENTS:
        lines += event_lines(comment, towers, cut_faults(failed_rows),
                             lambda result: check_wrap(result, towers, failed_rows))
    return "\n".join(lines) + "\n"


def late_case():
    lines = ["# written by scripts/gen_review_cases.py"]
    for comment, towers in LATE_EVENTS:
        lines += event_lines(comment, towers, cut_faults([FAILED_ROW]),
                             lambda result: check_late(result, towers))
    return "\n".join(lines) + "\n"


def block_case():
    lines = ["# written by scripts/gen_review_cases.py"]
    for comment, towers in BLOCK_EVENTS:
        lines += event_lines(comment, towers, [], lambda result: check_event(result, towers, ()))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    args = parser.parse_args()

    status = 0
    for name, text in (("wrap_columns_seeds.case", wrap_case()),
                       ("late_fail_second_candidate.case", late_case()),
                       ("block_candidates.case", block_case())):
        path = os.path.join(args.output, name)
        if args.check:
            if not os.path.exists(path):
                print(f"{path} is missing")
                status = 1
                continue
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
