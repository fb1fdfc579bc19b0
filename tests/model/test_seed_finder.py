import numpy as np
import pytest

import jfmodel
from spec_values import decode_header, empty, run, with_towers

GRID_ROWS = (1, 5, 9, 13, 17)


def positions(array):
    return sorted(zip(*[axis.tolist() for axis in np.nonzero(array)]))


def key(block_sum, et):
    return block_sum * 256 + et


# BLOCK SUMS AND KEYS

def test_block_sum_wraps_phi_at_zero():
    sums = jfmodel.block_sums(with_towers((0, 0, 10)))
    assert positions(sums) == [(0, 0), (0, 1), (0, 31), (1, 0), (1, 1), (1, 31)]
    assert set(sums[sums > 0].tolist()) == {10}


def test_block_sum_wraps_phi_at_31_and_clips_eta():
    sums = jfmodel.block_sums(with_towers((19, 31, 7)))
    assert positions(sums) == [(18, 0), (18, 30), (18, 31), (19, 0), (19, 30), (19, 31)]
    assert not sums[0].any()


def test_block_sums_of_uniform_event():
    sums = jfmodel.block_sums(np.ones((20, 32), dtype=np.int64))
    assert (sums[[0, 19]] == 6).all()
    assert (sums[1:19] == 9).all()


def test_block_sum_full_scale():
    sums = jfmodel.block_sums(np.full((20, 32), 255, dtype=np.int64))
    assert sums.max() == 2295 and sums[0, 0] == 6 * 255


def test_block_sums_by_definition():
    towers = np.random.default_rng(11).integers(0, 256, size=(20, 32))
    sums = jfmodel.block_sums(towers)
    for eta in range(20):
        for phi in range(32):
            expected = sum(int(towers[row, (phi + step) % 32])
                           for row in (eta - 1, eta, eta + 1) if 0 <= row < 20
                           for step in (-1, 0, 1))
            assert sums[eta, phi] == expected, (eta, phi)


def test_seed_key_puts_tower_below_block_sum():
    keys = jfmodel.seed_keys(with_towers((10, 5, 9)))
    assert keys[10, 5] == 9 * 256 + 9
    assert keys[10, 6] == keys[9, 4] == keys[11, 4] == 9 * 256
    assert keys[11, 7] == 0
    towers = np.random.default_rng(3).integers(0, 256, size=(20, 32))
    assert np.array_equal(jfmodel.seed_keys(towers),
                          jfmodel.block_sums(towers) * 256 + towers)


# LOCAL MAXIMA

def test_empty_event_has_one_maximum_at_origin():
    # every row is a closed ring of zero keys, and row 0 has no row below it
    assert positions(jfmodel.local_maxima(empty())) == [(0, 0)]


def test_lone_tower_is_a_maximum():
    assert positions(jfmodel.local_maxima(with_towers((10, 10, 50)))) == [(0, 0), (10, 10)]


@pytest.mark.parametrize("first, second, winner", [
    ((10, 5), (11, 5), (10, 5)),      # greater-or-equal upwards, strict downwards
    ((10, 5), (11, 6), (10, 5)),      # diagonal
    ((10, 6), (11, 5), (10, 6)),      # other diagonal
    ((10, 5), (10, 6), (10, 5)),      # greater-or-equal to phi + 1, strict to phi - 1
    ((10, 31), (10, 0), (10, 31)),    # same rule across the wrap
    ((0, 31), (1, 0), (0, 31)),
    ((18, 0), (19, 31), (18, 0)),
])
def test_equal_neighbours_give_one_maximum(first, second, winner):
    towers = with_towers((*first, 30), (*second, 30))
    maxima = jfmodel.local_maxima(towers)
    assert maxima[winner]
    loser = second if winner == first else first
    assert not maxima[loser]
    candidates, count = jfmodel.candidate_list(towers, 16)
    assert count == 1 and candidates[0][:2] == winner


@pytest.mark.parametrize("row", [0, 10, 19])
def test_closed_ring_seeds_at_phi_zero(row):
    towers = empty()
    towers[row] = 6
    candidates, count = jfmodel.candidate_list(towers, 16)
    assert count == 1
    assert candidates == [(row, 0, key(18, 6))]


def test_uniform_event_gives_one_seed():
    # rows 1 to 18 have key 18 * 256 + 2, and row 1 is the lowest of them
    towers = np.full((20, 32), 2, dtype=np.int64)
    assert positions(jfmodel.local_maxima(towers)) == [(1, 0)]
    assert jfmodel.candidate_list(towers, 16) == ([(1, 0, key(18, 2))], 1)


def test_rectangular_plateau_gives_one_seed():
    towers = empty()
    towers[8:11, 4:8] = 20
    assert jfmodel.candidate_list(towers, 16) == ([(9, 5, key(180, 20))], 1)


def test_plateau_across_wrap_gives_one_seed():
    towers = empty()
    towers[10, [30, 31, 0, 1]] = 20
    assert jfmodel.candidate_list(towers, 16) == ([(10, 31, key(60, 20))], 1)
    towers = empty()
    towers[np.ix_(range(9, 12), [30, 31, 0, 1])] = 20
    assert jfmodel.candidate_list(towers, 16) == ([(10, 31, key(180, 20))], 1)


def test_concave_plateau_can_give_two_seeds():
    # Keys at (10, 9), (11, 10) and (10, 11) are all 30 * 256 + 10. The two ends do not
    # touch, and each wins against the middle from below.
    towers = with_towers((9, 8, 10), (10, 9, 10), (11, 10, 10), (10, 11, 10), (9, 12, 10))
    keys = jfmodel.seed_keys(towers)
    assert keys[10, 9] == keys[11, 10] == keys[10, 11] == key(30, 10)
    candidates, count = jfmodel.candidate_list(towers, 16)
    assert count == 2
    assert candidates == [(10, 9, key(30, 10)), (10, 11, key(30, 10))]


@pytest.mark.parametrize("tower", [(0, 0), (0, 31), (19, 0), (19, 31), (10, 0), (10, 31),
                                   (0, 15), (19, 15)])
def test_lone_tower_at_edge_seeds_on_itself(tower):
    towers = with_towers((*tower, 40))
    assert jfmodel.candidate_list(towers, 16) == ([(*tower, key(40, 40))], 1)


# THRESHOLD

@pytest.mark.parametrize("value, threshold, count", [
    (15, 16, 0), (16, 16, 1), (5, 5, 1), (4, 5, 0), (200, 201, 0), (200, 200, 1)])
def test_threshold_on_block_sum(value, threshold, count):
    assert jfmodel.candidate_list(with_towers((7, 7, value)), threshold)[1] == count


def test_default_threshold_is_16():
    assert run(with_towers((7, 7, 16))).seeds == [(7, 7)]
    assert run(with_towers((7, 7, 15))).seeds == []
    assert run(with_towers((7, 7, 15)), threshold=15).seeds == [(7, 7)]


# CANDIDATE ORDER

def test_candidates_ordered_by_key_then_column_then_eta():
    towers = with_towers((16, 2, 50), (8, 2, 50), (10, 31, 50), (3, 1, 50), (12, 20, 60),
                         (1, 25, 40))
    candidates, count = jfmodel.candidate_list(towers, 16)
    assert count == 6
    assert [entry[:2] for entry in candidates] == [(12, 20), (8, 2), (16, 2), (10, 31),
                                                    (3, 1), (1, 25)]
    assert [entry[2] for entry in candidates] == [key(60, 60)] + [key(50, 50)] * 4 + [key(40, 40)]


def grid(phis, values):
    cells = [(eta, phi) for phi in phis for eta in GRID_ROWS]
    return with_towers(*[(eta, phi, value) for (eta, phi), value in zip(cells, values)]), cells


def test_list_holds_first_16_of_equal_keys_in_evaluation_order():
    towers, _ = grid((1, 9, 17, 25), [40] * 20)
    candidates, count = jfmodel.candidate_list(towers, 16)
    expected = [(eta, phi) for phi in (9, 17, 25, 1) for eta in GRID_ROWS][:16]
    assert count == 20
    assert [entry[:2] for entry in candidates] == expected


def test_list_holds_16_highest_keys():
    values = [20 + 3 * index for index in range(20)]
    towers, cells = grid((2, 10, 18, 26), values)
    candidates, count = jfmodel.candidate_list(towers, 16)
    ranked = sorted(zip(values, cells), reverse=True)[:16]
    assert count == 20
    assert candidates == [(eta, phi, key(value, value)) for value, (eta, phi) in ranked]


# DROP AND SEEDS

def listed(rows):
    return [(eta, 3 * index % 32, 5000 - index) for index, eta in enumerate(rows)]


@pytest.mark.parametrize("failed, dropped", [
    ([10], {9, 10, 11}), ([0], {0, 1}), ([19], {18, 19}), ([5, 6], {4, 5, 6, 7}),
    ([3, 15], {2, 3, 4, 14, 15, 16}), ([], set())])
def test_drop_at_distance_zero_and_one_only(failed, dropped):
    candidates = listed([19, 18, 0, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 14, 15, 16])
    seeds = jfmodel.select_seeds(candidates, failed)
    kept = [(eta, phi) for eta, phi, _ in candidates if eta not in dropped][:12]
    assert seeds == kept


def test_row_two_away_is_kept():
    candidates = listed([8, 12, 9, 11, 10])
    assert jfmodel.select_seeds(candidates, [10]) == [(8, 0), (12, 3)]


def test_refill_from_the_list():
    rows = [10, 11, 9, 2, 3, 4, 5, 6, 7, 13, 14, 15, 16, 17, 18, 19]
    candidates = listed(rows)
    seeds = jfmodel.select_seeds(candidates, [10])
    assert len(seeds) == 12
    assert [eta for eta, _ in seeds] == [2, 3, 4, 5, 6, 7, 13, 14, 15, 16, 17, 18]
    assert jfmodel.select_seeds(candidates, []) == [entry[:2] for entry in candidates[:12]]


def test_late_failed_rows_as_mask():
    mask = np.zeros(20, dtype=bool)
    mask[10] = True
    candidates = listed([8, 9, 10, 11, 12])
    assert jfmodel.select_seeds(candidates, mask) == [(8, 0), (12, 12)]


def test_seed_overflow_counts_candidates_before_the_drop():
    values = [40 + index for index in range(20)]
    towers, cells = grid((2, 10, 18, 26), values)

    def first(count):
        kept = towers.copy()
        for eta, phi in cells[count:]:
            kept[eta, phi] = 0
        return kept

    twelve = run(first(12))
    thirteen = run(first(13))
    assert twelve.candidate_count == 12 and not twelve.seed_overflow
    assert thirteen.candidate_count == 13 and thirteen.seed_overflow
    assert len(twelve.seeds) == len(thirteen.seeds) == 12

    # a late fault in row 17 drops (17, 2) and (17, 10) and leaves exactly 12
    faulted = run(first(14), [(17, "crc", 30, 0x01)])
    assert faulted.candidate_count == 14 and faulted.seed_overflow
    assert sorted(faulted.seeds) == sorted(cell for cell in cells[:14] if cell[0] != 17)


def test_event_keeps_first_twelve_of_twenty():
    towers, _ = grid((1, 9, 17, 25), [40] * 20)
    result = run(towers)
    assert result.candidate_count == 20 and len(result.candidates) == 16
    assert result.seed_overflow
    assert result.seeds == [(eta, phi) for phi in (9, 17) for eta in GRID_ROWS] + [(1, 25),
                                                                                   (5, 25)]


# BLOCKS

def block(eta, phi):
    # four columns of the evaluation order 2, 3, ..., 31, 0, 1 by four rows
    return eta // 4, ((phi - 2) % 32) // 4


def passing(towers, threshold=16):
    return jfmodel.local_maxima(towers) & (jfmodel.block_sums(towers) >= threshold)


@pytest.mark.parametrize("first, second, winner", [
    ((9, 10, 60), (9, 13, 40), (9, 10)),       # lower block sum loses
    ((9, 10, 40), (9, 13, 60), (9, 13)),
    ((9, 10, 50), (9, 13, 50), (9, 10)),       # equal sums, earlier column
    ((11, 10, 50), (8, 10, 50), (8, 10)),      # equal sums in one column, lower eta
    ((11, 10, 50), (8, 13, 50), (11, 10)),     # column decides before eta
    ((11, 31, 50), (8, 0, 50), (11, 31)),      # column 31 is evaluated before column 0
    ((9, 30, 50), (9, 1, 50), (9, 30)),
    ((8, 0, 60), (11, 31, 40), (8, 0)),
])
def test_two_maxima_in_one_block_give_one_candidate(first, second, winner):
    towers = with_towers(first, second)
    assert block(*first[:2]) == block(*second[:2])
    assert positions(passing(towers)) == sorted([first[:2], second[:2]])
    value = max(first[2], second[2])
    assert jfmodel.candidate_list(towers, 16) == ([(*winner, key(value, value))], 1)


def test_equal_block_sums_in_one_block_ignore_the_tower_et():
    # (9, 10) has 30 of its own and 20 at (8, 9), so its key is below that of the lone 50 at
    # (9, 13), but the block sums are equal and column 10 comes first
    towers = with_towers((9, 10, 30), (8, 9, 20), (9, 13, 50))
    assert positions(passing(towers)) == [(9, 10), (9, 13)]
    assert jfmodel.candidate_list(towers, 16) == ([(9, 10, key(50, 30))], 1)


@pytest.mark.parametrize("first, second, count", [
    ((8, 5), (11, 6), 2),      # columns 5 and 6
    ((3, 6), (4, 9), 2),       # rows 3 and 4
    ((8, 1), (11, 2), 2),      # columns 1 and 2
    ((8, 29), (11, 30), 2),    # columns 29 and 30
    ((8, 2), (11, 5), 1),
    ((4, 6), (7, 9), 1),
    ((8, 30), (11, 1), 1),     # 30, 31, 0 and 1 form one block
    ((16, 26), (19, 29), 1),
])
def test_block_boundaries(first, second, count):
    towers = with_towers((*first, 50), (*second, 40))
    assert positions(passing(towers)) == sorted([first, second])
    candidates, found = jfmodel.candidate_list(towers, 16)
    assert found == count
    assert candidates == [(*first, key(50, 50)), (*second, key(40, 40))][:count]


@pytest.mark.parametrize("values, threshold, expected", [
    ((10, 30), 16, [(11, 5, key(30, 30))]),
    ((15, 16), 16, [(11, 5, key(16, 16))]),
    ((50, 30), 40, [(8, 2, key(50, 50))]),
    ((39, 30), 40, []),
])
def test_maximum_below_threshold_does_not_take_its_block(values, threshold, expected):
    # (8, 2) comes first in evaluation order
    towers = with_towers((8, 2, values[0]), (11, 5, values[1]))
    assert positions(jfmodel.local_maxima(towers)) == [(0, 0), (8, 2), (11, 5)]
    assert jfmodel.candidate_list(towers, threshold) == (expected, len(expected))


def test_list_order_by_block_sum_not_key():
    # both block sums are 50, and column 6 comes before column 10 although (9, 10) has the
    # larger key
    towers = with_towers((5, 6, 30), (6, 7, 20), (9, 10, 50))
    assert positions(passing(towers)) == [(5, 6), (9, 10)]
    candidates, count = jfmodel.candidate_list(towers, 16)
    assert count == 2
    assert candidates == [(5, 6, key(50, 30)), (9, 10, key(50, 50))]


def test_list_order_by_block_sum_across_the_wrap():
    # the lone 50 at (9, 1) has the larger key, (5, 30) is earlier in evaluation order
    towers = with_towers((5, 30, 30), (6, 31, 20), (9, 1, 50))
    assert positions(passing(towers)) == [(5, 30), (9, 1)]
    assert jfmodel.candidate_list(towers, 16) == ([(5, 30, key(50, 30)), (9, 1, key(50, 50))], 2)


DENSE_ROWS = range(0, 20, 3)
DENSE_COLUMNS = range(0, 30, 3)


def test_dense_event_has_40_candidates():
    # 70 lone towers, at least one in every block
    values = np.random.default_rng(5).permutation(np.arange(40, 250))[:70]
    cells = [(eta, phi) for eta in DENSE_ROWS for phi in DENSE_COLUMNS]
    towers = with_towers(*[(eta, phi, int(value)) for (eta, phi), value in zip(cells, values)])
    assert passing(towers).sum() == 70

    best = {}
    for (eta, phi), value in zip(cells, values):
        if value > best.get(block(eta, phi), (0,))[0]:
            best[block(eta, phi)] = (int(value), eta, phi)
    assert len(best) == 40
    ranked = sorted(best.values(), reverse=True)[:16]

    candidates, count = jfmodel.candidate_list(towers, 16)
    assert count == 40
    assert candidates == [(eta, phi, key(value, value)) for value, eta, phi in ranked]
    assert run(towers).seed_overflow


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_event_has_one_candidate_per_block_at_most(seed):
    towers = np.random.default_rng(seed).integers(0, 256, size=(20, 32))
    blocks = {block(eta, phi) for eta, phi in positions(passing(towers))}
    candidates, count = jfmodel.candidate_list(towers, 16)
    assert passing(towers).sum() > count == len(blocks) <= 40
    assert len({block(eta, phi) for eta, phi, _ in candidates}) == len(candidates) == 16


def paired_blocks(count):
    # two lone maxima in each of the first count blocks of quads 2-5, 10-13, 18-21 and 26-29
    towers = []
    for eta, phi in [(eta, phi) for eta in (1, 5, 9, 13, 17) for phi in (2, 10, 18, 26)][:count]:
        towers += [(eta, phi, 40), (eta, phi + 3, 30)]
    return with_towers(*towers)


def test_seed_overflow_counts_block_winners():
    twelve = run(paired_blocks(12))
    thirteen = run(paired_blocks(13))
    assert passing(paired_blocks(12)).sum() == 24
    assert twelve.candidate_count == 12 and not twelve.seed_overflow
    assert thirteen.candidate_count == 13 and thirteen.seed_overflow
    assert decode_header(twelve.ticks[0])["seed_overflow"] == 0
    assert decode_header(thirteen.ticks[0])["seed_overflow"] == 1
    assert len(twelve.seeds) == 12
    assert all(phi in (2, 10, 18, 26) for _, phi in twelve.seeds)


def test_drop_does_not_bring_back_the_second_maximum_of_a_block():
    # (9, 10) wins its block over (8, 13), row 10 fails late, and (8, 13), two rows away,
    # stays out
    towers = with_towers((9, 10, 60), (8, 13, 40), (2, 20, 50))
    result = run(towers, [(10, "cut", 71)])
    assert list(np.nonzero(result.row_late_failed)[0]) == [10]
    assert [entry[:2] for entry in result.candidates] == [(9, 10), (2, 20)]
    assert result.candidate_count == 2
    assert result.seeds == [(2, 20)]


RANKED_FAR = [(eta, phi) for eta in (1, 5, 13, 17) for phi in range(3, 32, 4)]


def test_drop_acts_after_the_cut_to_16():
    # 17 candidates of falling ET, c0 to c4 next to the failed row 10, and c16 is outside the
    # list, so only c5 to c15 are left
    cells = [(9, phi) for phi in (3, 7, 11, 15, 19)] + RANKED_FAR[:12]
    towers = with_towers(*[(eta, phi, 0xF0 - 8 * rank) for rank, (eta, phi) in enumerate(cells)])
    result = run(towers, [(10, "cut", 71)])
    assert result.candidate_count == 17 and result.seed_overflow
    assert [entry[:2] for entry in result.candidates] == cells[:16]
    assert result.seeds == cells[5:16]
