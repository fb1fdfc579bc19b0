import numpy as np

from .link import ROWS, COLUMNS

LIST_LENGTH = 16
MAX_SEEDS = 12
DISC_RADIUS_SQUARED = 25
AREAS = (46, 55, 64, 73, 80, 81)
SATURATED = 255
FULL_SCALE = 32767
RHO_MAX = 16383


def _as_towers(et):
    towers = np.asarray(et, dtype=np.int64)
    if towers.shape != (ROWS, COLUMNS):
        raise ValueError(f"towers must be a ({ROWS}, {COLUMNS}) array, not {towers.shape}")
    return towers


def _row_mask(rows):
    """Accept a boolean mask of 20 rows or an iterable of row numbers."""
    if rows is None:
        return np.zeros(ROWS, dtype=bool)
    values = np.asarray(list(rows) if not isinstance(rows, np.ndarray) else rows)
    if values.dtype == bool:
        if values.shape != (ROWS,):
            raise ValueError("a row mask has 20 entries")
        return values.copy()
    mask = np.zeros(ROWS, dtype=bool)
    for row in values.astype(np.int64).ravel():
        if not 0 <= row < ROWS:
            raise ValueError(f"row {row} is outside 0 to 19")
        mask[row] = True
    return mask


# BLOCK SUMS AND KEYS

_PHI = np.arange(COLUMNS)
_NEXT = (_PHI + 1) % COLUMNS
_PREVIOUS = (_PHI - 1) % COLUMNS


def block_sums(et):
    towers = _as_towers(et)
    padded = np.zeros((ROWS + 2, COLUMNS), dtype=np.int64)
    padded[1:-1] = towers
    vertical = padded[:-2] + padded[1:-1] + padded[2:]
    return vertical + vertical[:, _PREVIOUS] + vertical[:, _NEXT]


def seed_keys(et):
    return block_sums(et) * 256 + _as_towers(et)


# LOCAL MAXIMA

def maxima_from_keys(keys):
    padded = np.full((ROWS + 2, COLUMNS), -1, dtype=np.int64)
    padded[1:-1] = keys
    maxima = np.ones((ROWS, COLUMNS), dtype=bool)

    for row_step in (-1, 1):
        neighbour_row = padded[1 + row_step:ROWS + 1 + row_step]
        for columns in (_PREVIOUS, _PHI, _NEXT):
            neighbour = neighbour_row[:, columns]
            if row_step > 0:
                maxima &= keys >= neighbour
            else:
                maxima &= keys > neighbour

    # A row whose keys are all equal would give no maximum under the circular phi rule, so
    # phi 0 of such a row compares greater-or-equal with phi 31.
    right = keys[:, _NEXT]
    left = keys[:, _PREVIOUS]
    closed_ring = np.all(keys >= right, axis=1)
    maxima &= keys >= right
    left_passes = keys > left
    left_passes[:, 0] |= closed_ring
    maxima &= left_passes
    return maxima


def local_maxima(et):
    return maxima_from_keys(seed_keys(et))


# CANDIDATES AND SEEDS

_EVALUATION_COLUMN = (_PHI - 2) % COLUMNS
BLOCK_COLUMNS = 4
BLOCK_ROWS = 4


def block_of(eta, phi):
    """Block number of a tower, quads of columns in evaluation order by bands of four rows."""
    return (np.asarray(eta) // BLOCK_ROWS) * (COLUMNS // BLOCK_COLUMNS) + \
        _EVALUATION_COLUMN[np.asarray(phi)] // BLOCK_COLUMNS


def candidates_from(keys, sums, maxima, threshold):
    eta, phi = np.nonzero(maxima & (sums >= threshold))
    order = np.lexsort((eta, _EVALUATION_COLUMN[phi], -sums[eta, phi]))
    blocks = block_of(eta, phi)

    # One candidate per block, the first of its block in list order
    taken = set()
    ranked = []
    for i in order:
        if int(blocks[i]) not in taken:
            taken.add(int(blocks[i]))
            ranked.append((int(eta[i]), int(phi[i]), int(keys[eta[i], phi[i]])))
    return ranked[:LIST_LENGTH], len(ranked)


def candidate_list(et, threshold=16):
    sums = block_sums(et)
    keys = sums * 256 + _as_towers(et)
    return candidates_from(keys, sums, maxima_from_keys(keys), int(threshold))


def select_seeds(candidates, late_failed_rows):
    failed = _row_mask(late_failed_rows)
    reach = failed.copy()
    reach[1:] |= failed[:-1]
    reach[:-1] |= failed[1:]
    kept = [(int(c[0]), int(c[1])) for c in candidates if not reach[int(c[0])]]
    return kept[:MAX_SEEDS]


# DISC AND AREA

def _build_discs():
    eta = np.arange(ROWS)[:, None]
    phi = np.arange(COLUMNS)[None, :]
    discs = np.zeros((ROWS * COLUMNS, ROWS, COLUMNS), dtype=bool)
    for seed_eta in range(ROWS):
        for seed_phi in range(COLUMNS):
            phi_distance = (phi - seed_phi + COLUMNS // 2) % COLUMNS - COLUMNS // 2
            discs[seed_eta * COLUMNS + seed_phi] = \
                (eta - seed_eta) ** 2 + phi_distance ** 2 <= DISC_RADIUS_SQUARED
    return discs


_DISCS = _build_discs()
_DISCS_FLAT = _DISCS.reshape(ROWS * COLUMNS, ROWS * COLUMNS)


def _seed_index(eta, phi):
    eta, phi = int(eta), int(phi)
    if not (0 <= eta < ROWS and 0 <= phi < COLUMNS):
        raise ValueError(f"seed ({eta}, {phi}) is outside the 20 x 32 towers")
    return eta * COLUMNS + phi


def disc_mask(eta, phi):
    return _DISCS[_seed_index(eta, phi)].copy()


def area_class(eta):
    eta = int(eta)
    if not 0 <= eta < ROWS:
        raise ValueError(f"eta {eta} is outside 0 to 19")
    return min(eta, ROWS - 1 - eta, 5)


def area(eta):
    return AREAS[area_class(eta)]


def _seed_indices(seeds):
    return np.array([_seed_index(eta, phi) for eta, phi in seeds], dtype=np.int64)


def disc_sums(stored_et, seeds):
    towers = _as_towers(stored_et).ravel()
    if not seeds:
        return []
    masks = _DISCS_FLAT[_seed_indices(seeds)]
    sums = masks.astype(np.int64) @ towers
    saturated = (masks & (towers == SATURATED)).any(axis=1)
    return [(int(e), bool(s)) for e, s in zip(sums, saturated)]


def uncovered(stored_et, seeds, good_rows):
    towers = _as_towers(stored_et)
    counted = np.repeat(_row_mask(good_rows)[:, None], COLUMNS, axis=1)
    if seeds:
        covered = _DISCS_FLAT[_seed_indices(seeds)].any(axis=0).reshape(ROWS, COLUMNS)
        counted &= ~covered
    return int(counted.sum()), int(towers[counted].sum())


# DENSITY AND SUBTRACTION

def reciprocal(n):
    n = int(n)
    if n == 0:
        return 0
    if not 0 < n <= ROWS * COLUMNS:
        raise ValueError(f"n = {n} is outside 0 to 640")
    s = n.bit_length() - 1
    return ((1 << (17 + s)) + n // 2) // n


def density(n, U):
    n, U = int(n), int(U)
    if n == 0:
        return 0
    s = n.bit_length() - 1
    return min(RHO_MAX, (U * reciprocal(n) + (1 << (10 + s))) >> (11 + s))


def subtract(E, saturated, area, rho):
    if saturated:
        return FULL_SCALE
    return max(0, int(E) - ((int(rho) * int(area) + 32) >> 6))


def ranks(keys):
    keys = [int(k) for k in keys]
    return [sum(1 for other in keys if other > key) + sum(1 for other in keys[:j] if other == key)
            for j, key in enumerate(keys)]
