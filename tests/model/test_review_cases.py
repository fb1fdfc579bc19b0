from pathlib import Path

import numpy as np
import pytest

import jfmodel
from spec_values import (TICKS, area_class_of_eta, decode_header, decode_jet, empty, jets_by_seed,
                         record_crc, rho_by_formula, run, slot_word, spare_bits,
                         subtracted_by_formula, uncovered_by_definition, with_towers)


def record_jets(result):
    return [decode_jet(slot_word(result.ticks, slot)) for slot in range(12)]


def check_record(result):
    header = decode_header(result.ticks[0])
    assert header["rho"] == result.rho
    assert header["n_zero"] == int(result.n == 0)
    assert len(result.ticks) == TICKS
    assert spare_bits(result.ticks) == 0
    assert result.ticks[-1] & 0xFFFF == record_crc(result.ticks)
    words = record_jets(result)
    for jet in result.jets:
        word = words[jet.rank]
        assert (word["valid"], word["eta"], word["phi"], word["E_sub"]) == \
            (1, jet.eta, jet.phi, jet.E_sub)
    assert all(word["valid"] == 0 for word in words[len(result.jets):])


# AREA CLASSES

def area_event(etas, mirrored):
    # three lone towers with disjoint discs and one uncovered row of ET 3
    flip = (lambda eta: 19 - eta) if mirrored else (lambda eta: eta)
    towers = with_towers(*[(flip(eta), phi, value)
                           for eta, phi, value in zip(etas, (0, 11, 22), (100, 120, 90))])
    towers[flip(15)] = 3
    return towers, flip


@pytest.mark.parametrize("mirrored", [False, True])
@pytest.mark.parametrize("etas, areas, classes, E_sub", [
    ((0, 2, 4), (46, 64, 80), (0, 2, 4), (90, 106, 72)),
    ((1, 3, 5), (55, 73, 81), (1, 3, 5), (88, 104, 72)),
])
def test_every_area_class(etas, areas, classes, E_sub, mirrored):
    towers, flip = area_event(etas, mirrored)
    result = run(towers)

    # n is 640 minus the three areas, U is 32 x 3 = 96, and rho rounds 13.65 or 14.26 to 14
    assert (result.n, result.U) == (640 - sum(areas), 96)
    assert result.rho == 14
    seed_order = [1, 0, 2]
    assert result.seeds == [(flip(etas[index]), (0, 11, 22)[index]) for index in seed_order]
    assert [jet.area for jet in result.jets] == [areas[index] for index in seed_order]
    assert [jet.area_class for jet in result.jets] == [classes[index] for index in seed_order]
    assert [jet.E_sub for jet in result.jets] == [E_sub[index] for index in seed_order]
    for jet in result.jets:
        assert jet.E_sub == subtracted_by_formula(jet.E, jet.area, 14)

    words = record_jets(result)
    assert [area_class_of_eta(word["eta"]) for word in words[:3]] == \
        [classes[index] for index in seed_order]
    assert [word["clipped"] for word in words[:3]] == [int(classes[index] < 5)
                                                       for index in seed_order]
    check_record(result)


# PLATEAUS AND LONE TOWERS

def test_uniform_event():
    result = run(np.full((20, 32), 2, dtype=np.int64))
    assert result.seeds == [(1, 0)]
    # disc of 55 towers at ET 2, density exactly 2.0, so nothing is left
    assert jets_by_seed(result) == [(1, 0, 110, False, 0, 0)]
    assert (result.n, result.U, result.rho) == (585, 1170, 128)
    assert record_jets(result)[0]["clipped"] == 1
    check_record(result)


def test_ring_plateau():
    towers = empty()
    towers[10] = 6
    result = run(towers)
    assert result.seeds == [(10, 0)]
    assert (result.n, result.U, result.rho) == (559, 126, 14)
    # 11 disc towers at 6, minus (14 x 81 + 32) >> 6 = 18
    assert jets_by_seed(result) == [(10, 0, 66, False, 48, 0)]
    check_record(result)


@pytest.mark.parametrize("rows, phis, seed", [
    (range(8, 11), range(4, 8), (9, 5)),
    (range(9, 12), (30, 31, 0, 1), (10, 31)),
])
def test_rectangular_plateau(rows, phis, seed):
    towers = empty()
    towers[np.ix_(list(rows), list(phis))] = 20
    result = run(towers)
    assert result.seeds == [seed]
    assert jets_by_seed(result) == [(*seed, 240, False, 240, 0)]
    assert (result.n, result.U, result.rho) == (559, 0, 0)


@pytest.mark.parametrize("first, second", [((0, 0), (19, 31)), ((0, 31), (19, 0))])
def test_lone_towers_at_the_edges(first, second):
    result = run(with_towers((*first, 40), (*second, 50)))
    assert result.seeds == [second, first]
    assert jets_by_seed(result) == [(*second, 50, False, 50, 0), (*first, 40, False, 40, 1)]
    assert [jet.area for jet in result.jets] == [46, 46]
    assert (result.n, result.U) == (548, 0)
    check_record(result)


# FULL COVERAGE

def test_full_coverage():
    cells = [(eta, phi) for eta in (3, 10, 16) for phi in (0, 8, 16, 24)]
    result = run(with_towers(*[(eta, phi, 100) for eta, phi in cells]))

    seed_order = [(eta, phi) for phi in (8, 16, 24, 0) for eta in (3, 10, 16)]
    assert result.seeds == seed_order
    assert (result.n, result.U, result.rho) == (0, 0, 0)
    assert not result.seed_overflow
    # all twelve jets are equal, so the ranks follow seed order
    assert [(jet.E, jet.E_sub, jet.rank) for jet in result.jets] == \
        [(100, 100, rank) for rank in range(12)]
    header = decode_header(result.ticks[0])
    assert (header["n_zero"], header["rho"], header["link_error"]) == (1, 0, 0)
    assert [(word["eta"], word["phi"]) for word in record_jets(result)] == seed_order
    check_record(result)


def test_three_groups_down():
    towers = np.random.default_rng(1).integers(0, 256, size=(20, 32))
    towers[15:] = 0
    for phi in (0, 8, 16, 24):
        towers[17, phi] = 80
    result = run(towers, [(row, "down") for row in range(15)])

    assert result.seeds == [(17, 8), (17, 16), (17, 24), (17, 0)]
    assert (result.n, result.U, result.rho) == (0, 0, 0)
    assert [(jet.E, jet.E_sub, jet.area, jet.rank) for jet in result.jets] == \
        [(80, 80, 64, rank) for rank in range(4)]
    header = decode_header(result.ticks[0])
    assert (header["n_zero"], header["link_error"]) == (1, 1)
    check_record(result)


# RANK COLLISIONS

def test_all_clamped_to_zero():
    towers = empty()
    towers[10:] = 3
    lone = [(1, 2), (5, 6), (1, 10), (5, 14), (1, 18), (5, 22), (1, 26)]
    for eta, phi in lone:
        towers[eta, phi] = 20
    result = run(towers)

    seeds = [(11, 0)] + lone
    assert result.seeds == seeds
    # the row-11 ring seed holds 55 towers of ET 3, and each row-5 disc reaches one of them
    assert [jet.E for jet in result.jets] == [165, 20, 23, 20, 23, 20, 23, 20]
    n, U = uncovered_by_definition(towers, seeds)
    assert (result.n, result.U) == (n, U)
    assert result.rho == rho_by_formula(n, U) > 0
    assert all((result.rho * jet.area + 32) >> 6 > jet.E for jet in result.jets)
    assert [(jet.E_sub, jet.rank) for jet in result.jets] == [(0, rank) for rank in range(8)]
    assert [word["E_sub"] for word in record_jets(result)[:8]] == [0] * 8
    assert [(word["eta"], word["phi"]) for word in record_jets(result)[:8]] == seeds
    check_record(result)


def test_all_saturated():
    cells = [(3, 3), (10, 13), (16, 23)]
    result = run(with_towers(*[(eta, phi, 255) for eta, phi in cells]))
    assert result.seeds == cells
    assert [(jet.E, jet.saturated, jet.E_sub, jet.rank) for jet in result.jets] == \
        [(255, True, 32767, rank) for rank in range(3)]
    words = record_jets(result)
    assert [(word["saturated"], word["E_sub"]) for word in words[:3]] == [(1, 32767)] * 3
    check_record(result)


def test_saturated_jet_ranks_above_a_larger_disc_sum():
    towers = with_towers((10, 13, 255), (3, 28, 200), (3, 29, 200), (3, 27, 200))
    result = run(towers)
    assert [(jet.eta, jet.phi) for jet in result.jets] == [(3, 28), (10, 13)]
    assert [(jet.E, jet.E_sub, jet.rank) for jet in result.jets] == \
        [(600, 600, 1), (255, 32767, 0)]


@pytest.mark.parametrize("value, U, rho", [(0, 0, 0), (15, 15, 2)])
def test_no_seed(value, U, rho):
    result = run(with_towers((9, 9, value)), bcn=123)
    assert result.seeds == [] and result.jets == []
    assert (result.n, result.U, result.rho) == (640, U, rho)
    assert result.ticks[0] == (0xF0 << 32) | (123 << 20) | (rho << 6)
    assert result.ticks[1:TICKS - 1] == [0] * (TICKS - 2)
    assert result.ticks[TICKS - 1] == record_crc(result.ticks)


# LINK FAULTS

CRC_BESIDE_JET = [(8, 11, 100), (7, 10, 5), (14, 25, 48)]


def test_crc_error_beside_a_jet():
    clean = run(with_towers(*CRC_BESIDE_JET))
    assert clean.seeds == [(8, 11), (14, 25)]

    result = run(with_towers(*CRC_BESIDE_JET), [(7, "crc", 10, 0x80)])
    assert result.streamed[7, 10] == 0x85 and not result.stored[7].any()
    assert any(eta in (6, 7, 8) for eta, _, _ in result.candidates)
    assert result.seeds == [(14, 25)]
    # row 7 is not counted, the tower at (8, 11) stays in U
    assert (result.n, result.U) == (640 - 32 - 81, 100)
    assert result.rho == rho_by_formula(527, 100)
    assert result.jets[0].E_sub == subtracted_by_formula(48, 81, result.rho)
    assert decode_header(result.ticks[0])["link_error"] == 1
    check_record(result)


def test_clock_stopped_at_word_40():
    towers = with_towers((7, 5, 80), (7, 25, 80), (13, 16, 60), (11, 28, 40), (10, 20, 50))
    result = run(towers, [(row, "cut", 40) for row in range(5, 10)])

    assert [result.row_states[row] for row in range(5, 10)] == [4] * 5
    assert result.streamed[7, 5] == 80 and result.streamed[7, 25] == 0
    assert not result.stored[5:10].any()
    assert sorted(entry[:2] for entry in result.candidates) == [(7, 5), (10, 20), (11, 28),
                                                                 (13, 16)]
    # (7, 5) and (10, 20) are within one row of a cut row, (11, 28) is two rows away
    assert result.seeds == [(13, 16), (11, 28)]
    assert [jet.E for jet in result.jets] == [110, 40]
    good = [row for row in range(20) if not 5 <= row <= 9]
    assert (result.n, result.U) == uncovered_by_definition(result.stored, result.seeds, good)
    assert result.U == 0 and result.rho == 0
    assert decode_header(result.ticks[0])["link_error"] == 1
    check_record(result)


@pytest.mark.parametrize("fault", [(5, "crc", 14, 0x01), (5, "cut", 71), (9, "cut", 71),
                                   (9, "crc", 0, 0x40)])
def test_jet_two_rows_from_late_failed_row_is_kept(fault):
    towers = with_towers((7, 10, 200), (fault[0], 14, 30))
    result = run(towers, [fault])
    assert result.seeds == [(7, 10)]
    # the failed row holds 9 towers of the disc, among them the tower of 30
    assert jets_by_seed(result) == [(7, 10, 200, False, 200, 0)]
    assert (result.n, result.U) == (640 - 32 - 72, 0)

    clean = run(towers)
    assert clean.seeds == [(7, 10), (fault[0], 14)]
    assert [jet.E for jet in clean.jets] == [230, 230]


# SCHEDULE REVIEW CASES

CASES = Path(__file__).resolve().parents[1] / "cases"


def case_results(name):
    return [jfmodel.process_event(event) for event in jfmodel.read_case(CASES / name).events]


# The seeds below follow from the towers of each event alone. Every tower is a lone tower, so
# its block sum is its ET, and the list order is by ET, then evaluation column, then eta.

@pytest.mark.parametrize("event, seeds, count", [
    # equal sums in columns 29 and 0 of a band, bands from 16 down, column 26 loses its block
    (0, [(16, 29), (16, 0), (12, 29), (12, 0), (8, 29), (8, 0), (4, 29), (4, 0), (0, 29),
         (0, 0)], 10),
    # 0x48 at (11, 1) first, then the 0x40 winners by evaluation column, (3, 31) ahead of
    # (0, 0) and (7, 30) ahead of (7, 1) in their blocks
    (1, [(11, 1), (4, 28), (17, 28), (14, 29), (7, 30), (3, 31), (17, 31), (14, 0)], 8),
    # column 1 beats column 30 in each block, ET 0x50 down to 0x40 with eta
    (2, [(0, 1), (4, 1), (8, 1), (12, 1), (16, 1)], 5),
    # twelve equal streamed candidates come first and are dropped, four of column 29 follow
    (3, [(0, 29), (4, 29), (11, 29), (15, 29)], 22),
    # the two highest tail pairs fill the list behind the twelve dropped ones
    (4, [(18, 29), (18, 0), (15, 29), (15, 0)], 22),
])
def test_seeds_in_the_wrap_columns(event, seeds, count):
    result = case_results("wrap_columns_seeds.case")[event]
    assert result.seeds == seeds
    assert result.candidate_count == count
    assert result.seed_overflow == (count > 12)
    assert all(phi in (28, 29, 30, 31, 0, 1) for _, phi in result.seeds)
    assert decode_header(result.ticks[0])["seed_overflow"] == int(count > 12)
    check_record(result)


def test_wrap_column_list_cut_falls_in_the_tail():
    results = case_results("wrap_columns_seeds.case")
    for result in results[3:]:
        listed = [(eta, phi) for eta, phi, _ in result.candidates]
        assert len(listed) == 16
        assert [eta for eta, _ in listed[:12]] == [9, 13] * 6
        assert listed[12:] == result.seeds
        assert [row for row in range(20) if result.row_late_failed[row]] == [9, 13]


def far(index):
    return [(eta, phi) for eta in (1, 5, 13, 17) for phi in range(3, 32, 4)][index]


def near(index):
    return (9, 3 + 4 * index)


# c0 is far[0], the candidates next to row 10 take near[0], near[1] and so on, and the others
# take far[1], far[2] in rank order. In events 3 and 4, c1 is at (9, 2) with its block's second
# maximum at (8, 5), and c(i) for i >= 2 is far[i].

@pytest.mark.parametrize("event, count, seeds", [
    (0, 13, [far(0)] + [far(index) for index in range(1, 12)]),
    (1, 18, [far(0)] + [far(index) for index in range(1, 12)]),
    (2, 18, [far(0)] + [far(index) for index in range(1, 11)]),
    (3, 13, [far(0)] + [far(index) for index in range(2, 13)]),
    (4, 12, [far(0)] + [far(index) for index in range(2, 12)]),
])
def test_late_fail_beside_the_second_candidate(event, count, seeds):
    result = case_results("late_fail_second_candidate.case")[event]
    assert [row for row in range(20) if result.row_late_failed[row]] == [10]
    assert result.candidate_count == count
    assert result.seeds == seeds
    assert result.seed_overflow == (count > 12)
    listed = [(eta, phi) for eta, phi, _ in result.candidates]
    assert listed[1] == (near(0) if event < 3 else (9, 2))
    assert (8, 5) not in listed and (8, 5) not in result.seeds
    check_record(result)


def test_late_fail_five_dropped_leaves_eleven():
    result = case_results("late_fail_second_candidate.case")[2]
    listed = [(eta, phi) for eta, phi, _ in result.candidates]
    assert listed[1:6] == [near(index) for index in range(5)]
    # c16 and c17 are beyond the list and never refill it
    assert len(result.seeds) == 11
    assert far(11) not in result.seeds and far(12) not in result.seeds


# BLOCK CASES

@pytest.mark.parametrize("event, seeds, count", [
    # 0x46, 0x3C, then the two 0x32 winners, column 2 before column 31
    (0, [(19, 20), (9, 10), (1, 2), (11, 31)], 4),
    # the four 0x32 in evaluation order, then the four 0x28 with column 2 first
    (1, [(8, 5), (3, 14), (0, 29), (16, 1), (19, 2), (11, 6), (4, 17), (3, 30)], 8),
    (2, [(11, 5)], 1),
    # columns 3, 6 and 12 of the evaluation order, the lowest eta of each block
    (3, [(eta, phi) for phi in (3, 6) for eta in (0, 6, 9, 12, 18)] + [(0, 12), (6, 12)], 40),
])
def test_block_candidates(event, seeds, count):
    result = case_results("block_candidates.case")[event]
    assert result.candidate_count == count
    assert result.seeds == seeds
    assert result.seed_overflow == (count > 12)
    check_record(result)


def test_forty_candidates_list():
    result = case_results("block_candidates.case")[3]
    assert [(eta, phi) for eta, phi, _ in result.candidates] == \
        [(eta, phi) for phi in (3, 6, 12) for eta in (0, 6, 9, 12, 18)] + [(0, 15)]
