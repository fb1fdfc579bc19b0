"""Events for the seed finder testbench, with seeds and overflow from the reference model."""

import argparse
import glob
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from jfmodel import candidate_list, select_seeds, process_event, read_case   # noqa: E402
from jfmodel.generator import merge_settings, generate_event                 # noqa: E402

ROWS, COLUMNS = 20, 32
MAX_SEEDS = 12
LAST_COLUMN_CYCLE = 77
PATTERNS = ("release1", "six_in_five_0", "six_in_five_1", "six_in_five_2")


class Stimulus:
    def __init__(self, name, towers, late=(), threshold=16, listed=None, count=None, seeds=None):
        self.name = name
        self.towers = np.asarray(towers, dtype=np.int64)
        self.late = np.zeros(ROWS, dtype=bool)
        for row in late:
            self.late[row] = True
        self.threshold = int(threshold)
        if self.towers.shape != (ROWS, COLUMNS) or self.towers.min() < 0 or self.towers.max() > 255:
            raise ValueError(f"{name}: towers must be a (20, 32) array of 8-bit values")

        # A hand-made event states what it is built to show, and the model must agree.
        found, found_count = candidate_list(self.towers, self.threshold)
        found = [(eta, phi) for eta, phi, _ in found]
        chosen = select_seeds(found, self.late)
        listed = None if listed is None else list(listed)
        seeds = None if seeds is None else list(seeds)
        for what, want, got in (("candidates", listed, found), ("candidate count", count, found_count),
                                ("seeds", seeds, chosen)):
            if want is not None and want != got:
                raise ValueError(f"{name}: {what} {got}, built for {list(want)}")


def blank():
    return np.zeros((ROWS, COLUMNS), dtype=np.int64)


def with_towers(entries, base=None):
    towers = blank() if base is None else base.copy()
    for eta, phi, value in entries:
        towers[eta, phi % COLUMNS] = value
    return towers


def lattice(rows, columns, values):
    towers = blank()
    cells = [(r, c) for r in rows for c in columns]
    for (r, c), value in zip(cells, np.broadcast_to(values, (len(cells),))):
        towers[r, c % COLUMNS] = value
    return towers


# HAND-MADE EVENTS

def plateaus():
    events = [Stimulus("uniform 2", np.full((ROWS, COLUMNS), 2)),
              Stimulus("uniform 255", np.full((ROWS, COLUMNS), 255)),
              Stimulus("uniform 0 at threshold 0", blank(), threshold=0)]
    ring = blank()
    ring[6:10, :] = 0x10
    events.append(Stimulus("ring plateau rows 6 to 9", ring))
    single_ring = blank()
    single_ring[0, :] = 0x20
    events.append(Stimulus("ring plateau row 0", single_ring))
    bottom_ring = blank()
    bottom_ring[19, :] = 0x20
    events.append(Stimulus("ring plateau row 19", bottom_ring))
    rectangle = blank()
    rectangle[5:9, 10:15] = 0x18
    events.append(Stimulus("rectangle plateau", rectangle))
    across = blank()
    across[6:10, [29, 30, 31, 0, 1, 2]] = 0x10
    events.append(Stimulus("plateau across the wrap", across))
    tail = blank()
    tail[:, 29:32] = 0x08
    tail[:, 0:2] = 0x08
    events.append(Stimulus("plateau over the tail columns", tail))
    return events


def lone_towers():
    events = []
    for eta, phi in ((0, 0), (0, 31), (19, 0), (19, 31), (9, 0), (10, 31), (0, 1), (19, 30),
                     (7, 29), (12, 2)):
        events.append(Stimulus(f"lone tower at eta {eta} phi {phi}",
                               with_towers([(eta, phi, 0x30)])))
    events.append(Stimulus("four corners", with_towers([(0, 0, 0x30), (0, 31, 0x31),
                                                        (19, 0, 0x32), (19, 31, 0x33)])))
    events.append(Stimulus("saturated lone tower", with_towers([(11, 17, 255)])))
    return events


def ties():
    """Equal keys in different columns and across the phi wrap."""
    events = []
    same = [(5, 2), (5, 30), (0, 31), (10, 0), (15, 1), (12, 16), (3, 28), (17, 29)]
    events.append(Stimulus("equal lone towers in order 2, 16, 28, 29, 30, 31, 0, 1",
                           with_towers([(eta, phi, 0x40) for eta, phi in same])))
    events.append(Stimulus("equal lattice of every third tower",
                           lattice(range(0, 20, 3), range(0, 32, 3), 0x25)))
    events.append(Stimulus("equal lattice in phi 1, 4, ..., 31",
                           lattice(range(1, 20, 3), range(1, 32, 3), 0x25)))
    events.append(Stimulus("equal lattice in phi 2, 5, ..., 29",
                           lattice(range(2, 20, 3), range(2, 32, 3), 0x25)))
    for row in (0, 7, 19):
        events.append(Stimulus(f"equal pair at phi 31 and 0, row {row}",
                               with_towers([(row, 31, 0x30), (row, 0, 0x30)])))
    events.append(Stimulus("equal pair at phi 30 and 31", with_towers([(8, 30, 0x30), (8, 31, 0x30)])))
    events.append(Stimulus("equal pair at phi 0 and 1", with_towers([(8, 0, 0x30), (8, 1, 0x30)])))
    events.append(Stimulus("equal diagonal across the wrap",
                           with_towers([(8, 31, 0x30), (9, 0, 0x30), (13, 0, 0x30), (14, 31, 0x30)])))
    events.append(Stimulus("equal vertical pair", with_towers([(4, 12, 0x30), (5, 12, 0x30)])))
    return events


def many_candidates(rng):
    events = []
    values = rng.integers(16, 256, size=77)
    events.append(Stimulus("lattice of random towers", lattice(range(0, 20, 3), range(0, 32, 3), values)))
    values = rng.integers(1, 40, size=77)
    events.append(Stimulus("lattice of small towers at threshold 20",
                           lattice(range(0, 20, 3), range(0, 32, 3), values), threshold=20))
    # a maximum in every lane of every pair, so four in every block
    dense = blank()
    for r in range(0, 20, 2):
        for c in range(0, 32, 2):
            dense[r, c] = rng.integers(100, 256)
    events.append(Stimulus("checkerboard of large towers", dense))
    tail = blank()
    for r in range(0, 20, 3):
        for c in (27, 29, 31, 1):
            tail[r, c] = rng.integers(60, 256)
    events.append(Stimulus("candidates packed into the tail columns", tail))
    rising = blank()
    for index, c in enumerate(range(0, 32, 3)):
        for r in range(0, 20, 3):
            rising[r, c] = 20 + 7 * index + r
    events.append(Stimulus("keys rising along the stream", rising))
    return events


def late_failures(rng):
    events = []
    base = lattice(range(0, 20, 3), range(0, 32, 3), rng.integers(30, 256, size=77))
    for rows in ((0,), (19,), (1,), (18,), (9,), (3, 4), (0, 19), (5, 6, 7, 8, 9),
                 (10, 11, 12, 13, 14), tuple(range(ROWS))):
        events.append(Stimulus(f"late-failed rows {','.join(map(str, rows))}", base, late=rows))
    edge = with_towers([(0, 5, 0x50), (2, 9, 0x48), (19, 20, 0x50), (17, 24, 0x48), (10, 3, 0x40)])
    events.append(Stimulus("late-failed row 0 beside a seed", edge, late=(0,)))
    events.append(Stimulus("late-failed row 19 beside a seed", edge, late=(19,)))
    events.append(Stimulus("late-failed row two rows from a seed", edge, late=(8,)))
    return events


# BLOCK RULE
# Quad q holds the columns 2 + 4q to 5 + 4q of the evaluation order, so quad 6 is 26 to 29
# and quad 7 is 30, 31, 0, 1. Lone towers at least three apart are all local maxima with
# block sum equal to their ET, which makes the expected list easy to state by hand.

def quad_column(quad, offset):
    return (2 + 4 * quad + offset) % COLUMNS


def stream_position(position):
    return (position[1] - 2) % COLUMNS, position[0]


def list_order(entries):
    """Lone towers in list order: block sum down, then evaluation order."""
    return [(eta, phi) for eta, phi, value in
            sorted(entries, key=lambda e: (-e[2],) + stream_position(e))]


def lone(name, entries, late=(), threshold=16, seeds=None):
    """Lone towers, one per block, which the model must list exactly as placed."""
    for index, first in enumerate(entries):
        for second in entries[index + 1:]:
            if not apart(first, second):
                raise ValueError(f"{name}: towers {first[:2]} and {second[:2]} are closer than three")
    ordered = list_order(entries)
    return Stimulus(name, with_towers(entries), late=late, threshold=threshold,
                    listed=ordered[:16], count=len(entries),
                    seeds=seeds if seeds is not None else select_seeds(ordered[:16], list(late)))


def ranked(positions, first=0xF0, step=8):
    return [(eta, phi, first - step * index) for index, (eta, phi) in enumerate(positions)]


def apart(first, second):
    phi = (first[1] - second[1]) % COLUMNS
    return max(abs(first[0] - second[0]), min(phi, COLUMNS - phi)) >= 3


def every_block(rng, value, spread=False):
    """One lone tower in each of the 40 blocks, each at least three from every other."""
    for _ in range(100):
        entries = []
        for band in range(5):
            for quad in range(8):
                for _ in range(50 if spread else 1):
                    row, column = (int(rng.integers(0, 4)), int(rng.integers(0, 4))) if spread else (1, 1)
                    spot = (4 * band + row, quad_column(quad, column))
                    if all(apart(spot, other) for other in entries):
                        break
                else:
                    break
                entries.append(spot)
        if len(entries) == 40:
            return [(eta, phi, value(band, quad)) for (eta, phi), (band, quad) in
                    zip(entries, [(b, q) for b in range(5) for q in range(8)])]
    raise ValueError("no spread of 40 lone towers found")


def block_rule(rng):
    events = []

    # Two maxima in one block
    events.append(Stimulus("two maxima in one block, the later one higher",
                           with_towers([(5, 6, 0x40), (5, 9, 0x50)]), listed=[(5, 9)], count=1))
    events.append(Stimulus("two maxima in one block, the earlier one higher",
                           with_towers([(5, 6, 0x50), (5, 9, 0x40)]), listed=[(5, 6)], count=1))
    events.append(Stimulus("two maxima in one block, equal block sums, the later key higher",
                           with_towers([(5, 6, 0x30), (4, 5, 0x10), (5, 9, 0x40)]),
                           listed=[(5, 6)], count=1))
    events.append(Stimulus("two maxima in one block, rows 4 and 7",
                           with_towers([(4, 7, 0x40), (7, 8, 0x48), (12, 20, 0x30)]),
                           listed=[(7, 8), (12, 20)], count=2))
    wrap = [(0, 30, 0x40), (0, 1, 0x48), (4, 31, 0x40), (7, 0, 0x40), (10, 30, 0x44), (10, 1, 0x44),
            (13, 30, 0x30), (13, 1, 0x50), (16, 0, 0x20), (19, 31, 0x20)]
    events.append(Stimulus("quad 30 to 1 is one block across the wrap", with_towers(wrap),
                           listed=[(13, 1), (0, 1), (10, 30), (4, 31), (19, 31)], count=5))

    # Every pairing of even and odd lanes between columns 30, 31 and columns 0, 1
    pairing = [(0, 30), (1, 1), (6, 30), (7, 1), (9, 30), (10, 1), (14, 30), (13, 1), (17, 30), (17, 1)]
    events.append(Stimulus("equal block sums in both pairs of quad 30 to 1, every lane pairing",
                           with_towers([(eta, phi, 0x40) for eta, phi in pairing]),
                           listed=[(0, 30), (6, 30), (9, 30), (14, 30), (17, 30)], count=5))

    # Equal block sums within one pair of columns, where the lower row can come later
    lanes = [(3, 6), (0, 7), (4, 16), (7, 16), (12, 22), (15, 23), (19, 30), (16, 31), (11, 0), (8, 1)]
    events.append(Stimulus("equal block sums in one column pair, the lower row sometimes later",
                           with_towers([(eta, phi, 0x40) for eta, phi in lanes]),
                           listed=[(3, 6), (4, 16), (12, 22), (19, 30), (11, 0)], count=5))

    # Block winner and threshold
    pair = with_towers([(5, 6, 0x20), (5, 9, 0x18), (9, 14, 0x40)])
    events.append(Stimulus("block winner at the threshold", pair, threshold=0x20,
                           listed=[(9, 14), (5, 6)], count=2))
    events.append(Stimulus("block winner one below the threshold", pair, threshold=0x21,
                           listed=[(9, 14)], count=1))
    events.append(Stimulus("second maximum of a block at the threshold", pair, threshold=0x18,
                           listed=[(9, 14), (5, 6)], count=2))
    beside = with_towers([(5, 10, 0x80), (5, 6, 0x20)])
    events.append(Stimulus("block beside a large tower, its maximum below the threshold", beside,
                           threshold=0x30, listed=[(5, 10)], count=1))
    events.append(Stimulus("block beside a large tower, its maximum at the threshold", beside,
                           threshold=0x20, listed=[(5, 10), (5, 6)], count=2))

    # A dropped block winner takes the other maxima of its block with it
    shadow = with_towers([(4, 6, 0x50), (7, 9, 0x40), (12, 20, 0x30)])
    for late in (3, 5):
        events.append(Stimulus(f"block winner beside late-failed row {late}, the second maximum stays out",
                               shadow, late=(late,), listed=[(4, 6), (12, 20)], count=2, seeds=[(12, 20)]))

    # Maxima three apart on both sides of a block border
    borders = {
        "columns 5 and 6": [(1, 4, 0x40), (1, 7, 0x48), (6, 5, 0x40), (6, 8, 0x40), (10, 3, 0x50),
                            (11, 6, 0x50), (17, 5, 0x44), (16, 8, 0x48)],
        "columns 29 and 30": [(1, 28, 0x40), (1, 31, 0x48), (6, 29, 0x40), (6, 0, 0x40), (10, 27, 0x50),
                              (11, 30, 0x50), (17, 29, 0x44), (16, 0, 0x48)],
        "columns 1 and 2": [(1, 0, 0x40), (1, 3, 0x48), (6, 1, 0x40), (6, 4, 0x40), (10, 31, 0x50),
                            (11, 2, 0x50), (17, 1, 0x44), (16, 4, 0x48)],
        "rows 3 and 4, 7 and 8, 11 and 12, 15 and 16": [
            (3, 10, 0x40), (6, 10, 0x40), (2, 14, 0x44), (5, 15, 0x48), (7, 20, 0x40), (10, 20, 0x40),
            (11, 24, 0x50), (14, 25, 0x50), (15, 28, 0x30), (18, 28, 0x34)],
    }
    for border, entries in borders.items():
        events.append(lone(f"maxima three apart across {border}", entries))

    # Forty candidates
    events.append(lone("40 candidates, equal block sums", every_block(rng, lambda band, quad: 0x30)))
    events.append(lone("40 candidates, random block sums",
                       every_block(rng, lambda band, quad: int(rng.integers(16, 256)), spread=True)))
    events.append(lone("40 candidates, block sums rising along the stream",
                       every_block(rng, lambda band, quad: 0x20 + 0x1A * quad + band, spread=True)))
    events.append(lone("40 candidates, random block sums, rows 2 and 17 fail late",
                       every_block(rng, lambda band, quad: int(rng.integers(16, 256)), spread=True),
                       late=(2, 17)))

    # Equal block sums whose keys run against the evaluation order: a centre tower and a
    # diagonal neighbour that brings its block sum to 0x60.
    entries, centres = [], []
    for band in range(5):
        for quad in range(8):
            centre = int(rng.integers(0x31, 0x60))
            row, column = 4 * band + 1, quad_column(quad, 1)
            entries += [(row, column, centre), (row + 1, (column + 1) % COLUMNS, 0x60 - centre)]
            centres.append((row, column))
    centres.sort(key=stream_position)
    events.append(Stimulus("40 candidates, equal block sums, keys against the evaluation order",
                           with_towers(entries), listed=centres[:16], count=40))

    # Equal block sums in the last quads and in the stream quads around them
    tail = [(9, 3), (1, 5), (13, 22), (5, 23), (6, 26), (17, 26), (14, 27), (10, 28), (1, 29),
            (5, 30), (18, 30), (14, 31), (9, 0), (2, 1)]
    events.append(lone("equal block sums in quads 22 to 25, 26 to 29, 30 to 1 and 2 to 5",
                       [(e, p, 0x40) for e, p in tail]))
    events.append(lone("equal block sums in quads 22 to 25, 26 to 29, 30 to 1 and 2 to 5, row 5 fails late",
                       [(e, p, 0x40) for e, p in tail], late=(5,)))
    events.append(lone("equal block sums in quads 26 to 29 and 30 to 1 only, row 9 fails late",
                       [(e, p, 0x40) for e, p in tail[4:]], late=(9,)))
    return events


def list_cut():
    """The cut at 16 entries, placed at the two last quads by six candidates in failed rows."""
    events = []
    failed = [(8, 4), (10, 8), (8, 12), (10, 16), (8, 20), (10, 24)]
    others = [(1, 4), (5, 8), (14, 12), (17, 16), (1, 12), (5, 20), (14, 4), (17, 8)]
    quad_26 = [(5, 26), (17, 26), (14, 27), (11, 28), (1, 29)]
    quad_30 = [(5, 30), (18, 30), (14, 31), (11, 0), (1, 1)]
    for high, where in ((11, "between quads 26 to 29 and 30 to 1"), (9, "inside quad 30 to 1"),
                        (13, "inside quad 26 to 29")):
        entries = ranked(failed + others[:high - len(failed)], step=6)
        entries += [(e, p, 0x30) for e, p in quad_26 + quad_30]
        events.append(lone(f"list cut at 16 {where}, row 9 fails late", entries, late=(9,)))
        if high == 11:
            events.append(lone(f"list cut at 16 {where}, no late failure", entries))

    # The two last quads ahead of the stream quads, six of them dropped
    tail = [(eta, phi) for quad in (6, 7) for eta in (1, 5, 9, 13, 17) for phi in [quad_column(quad, 1)]]
    stream = [(eta, quad_column(quad, 1)) for quad in range(4) for eta in (5, 13)]
    events.append(lone("list cut at 16 among stream quads behind the two last quads, "
                       "rows 1, 9 and 17 fail late", ranked(tail + stream, step=6), late=(1, 9, 17)))
    return events


def promotion():
    """More than twelve candidates, the second one beside a late-failed row."""
    events = []
    spots = [(5, 7), (14, 11), (17, 15), (1, 19), (5, 23), (1, 7), (5, 11), (14, 15), (17, 19),
             (1, 23), (14, 27), (17, 31)]
    for second, late, where in (((9, 15), 8, "13 candidates"), ((7, 15), 8, "14 candidates"),
                                ((9, 31), 10, "14 candidates, the second in quad 30 to 1")):
        count = int(where.split()[0])
        positions = [(1, 3), second] + spots[:count - 2]
        events.append(lone(f"{where}, row {late} fails late beside the second", ranked(positions),
                           late=(late,), seeds=[positions[0]] + positions[2:13]))
    return events


def late_edges():
    events = []
    for late, positions in ((0, [(0, 3), (1, 7), (2, 11), (3, 15), (4, 19), (5, 23)]),
                            (19, [(19, 3), (18, 7), (17, 11), (16, 15), (15, 19), (14, 23)]),
                            (4, [(1, 3), (2, 7), (3, 11), (4, 15), (5, 19), (6, 23), (7, 27)])):
        want = [p for p in positions if abs(p[0] - late) > 1]
        events.append(lone(f"row {late} fails late, candidates in the rows around it",
                           ranked(positions), late=(late,), seeds=want))
    return events


def back_to_back(rng):
    """Consecutive frames that each leave a different list behind."""
    full = every_block(rng, lambda band, quad: int(rng.integers(16, 256)), spread=True)
    shifted = [(eta, (phi + 1) % COLUMNS, value) for eta, phi, value in
               every_block(rng, lambda band, quad: int(rng.integers(16, 256)))]
    return [lone("back to back, 40 candidates", full),
            Stimulus("back to back, no candidate", blank(), listed=[], count=0),
            lone("back to back, 40 candidates in other columns", shifted),
            lone("back to back, one candidate in quad 30 to 1", [(19, 0, 0x20)]),
            lone("back to back, one candidate in quad 26 to 29", [(0, 29, 0x20)])]


# RESET TARGETS
# The reset runs lose the first event of a pair and check the second in full. run.py finds
# these events by name.
RESET_MID = "lost to a reset in mid-event in the reset runs"
RESET_TAIL = "lost to a reset in the tail in the reset runs"
RESET_EDGE = "40 candidates, column 0 in the first cycle after a reset in the reset runs"


def reset_pairs(rng):
    events = []
    for name in (RESET_MID, RESET_TAIL):
        entries = every_block(rng, lambda band, quad: int(rng.integers(16, 256)), spread=True)
        events.append(lone(name, entries))
        events.append(lone(f"40 candidates after the event {name}", every_block(
            rng, lambda band, quad: int(rng.integers(16, 256)), spread=True)))
    events.append(lone(RESET_EDGE, every_block(rng, lambda band, quad: int(rng.integers(16, 256)),
                                               spread=True)))
    return events


def thresholds(rng):
    towers = with_towers([(4, 4, 0x10), (9, 9, 0x11), (14, 20, 0x0F), (2, 30, 0x40)])
    events = [Stimulus("threshold equal to a block sum", towers, threshold=0x10),
              Stimulus("threshold one above a block sum", towers, threshold=0x11),
              Stimulus("threshold 4095", np.full((ROWS, COLUMNS), 255), threshold=4095),
              Stimulus("threshold 2295", np.full((ROWS, COLUMNS), 255), threshold=2295),
              Stimulus("threshold 1", with_towers([(6, 6, 1)]), threshold=1)]
    return events


def pileup(rng, count):
    settings = merge_settings({"jets_per_event": [0, 4]})
    events = []
    for index in range(count):
        mean = (0.5, 2.0, 6.0, 12.0)[index % 4]
        event, _ = generate_event(settings, rng, pileup_mean=mean)
        late = [row for row in range(ROWS) if rng.uniform() < 0.05]
        threshold = int(rng.choice([8, 16, 16, 16, 40, 100]))
        events.append(Stimulus(f"pileup {mean} jets, random {index}", event.towers, late=late,
                               threshold=threshold))
    for index in range(count // 2):
        towers = rng.integers(0, 256, size=(ROWS, COLUMNS))
        events.append(Stimulus(f"random towers {index}", towers,
                               late=[row for row in range(ROWS) if rng.uniform() < 0.1],
                               threshold=int(rng.integers(0, 2400))))
    return events


def case_files():
    """The events of the committed case files, as the seed finder sees them."""
    events = []
    for path in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.case"))):
        case = read_case(path)
        for index, event in enumerate(case.events):
            result = process_event(event)
            events.append(Stimulus(f"{os.path.basename(path)} event {index}", result.streamed,
                                   late=np.nonzero(result.row_late_failed)[0],
                                   threshold=result.threshold))
    return events


def all_events(seed, random_count):
    rng = np.random.default_rng(seed)
    events = plateaus() + lone_towers() + ties() + many_candidates(rng) + late_failures(rng)
    events += thresholds(rng) + block_rule(rng) + list_cut() + promotion() + late_edges()
    events += back_to_back(rng) + reset_pairs(rng) + pileup(rng, random_count) + case_files()
    return events


# COLUMN CADENCE
# Release 1 reads one word per cycle and presents column p in cycle 15 + 2p. The six-in-five
# pattern reads word k in cycle floor(5 (k + phase) / 6) from some origin, so columns come three
# in five cycles and two of them back to back. The origin is set so that column 31, which
# follows word 67, is still presented in cycle 77. The phase moves from event to event, and
# the three patterns start it at 0, 2 and 4, so that every event sees columns 28 and 29, 29
# and 30, and 30 and 31 back to back in one of them.

def column_cycles(pattern, index):
    if pattern == "release1":
        return [15 + 2 * phi for phi in range(COLUMNS)]
    phase = 2 * ((index + int(pattern[-1])) % 3)

    def word_cycle(word):
        return (5 * (word + phase)) // 6

    return [LAST_COLUMN_CYCLE - word_cycle(67) + word_cycle(5 + 2 * phi) for phi in range(COLUMNS)]


# VECTOR FILE

def expected(stimulus):
    candidates, count = candidate_list(stimulus.towers, stimulus.threshold)
    seeds = select_seeds(candidates, stimulus.late)
    return seeds, count > MAX_SEEDS, count


def column_word(towers, phi):
    word = 0
    for row in range(ROWS):
        word |= int(towers[row, phi]) << (8 * row)
    return word


def write(events, path, pattern):
    with open(path, "w") as out:
        out.write(f"{len(events)}\n")
        for index, stimulus in enumerate(events):
            seeds, overflow, _ = expected(stimulus)
            late = sum(1 << row for row in range(ROWS) if stimulus.late[row])
            out.write(f"{stimulus.threshold} {late:05x} {len(seeds)} {int(overflow)}\n")
            out.write(" ".join(str(cycle) for cycle in column_cycles(pattern, index)) + "\n")
            for phi in range(COLUMNS):
                out.write(f"{column_word(stimulus.towers, phi):040x}\n")
            for eta, phi in seeds:
                out.write(f"{eta} {phi}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, help="vector file to write")
    parser.add_argument("--names", help="list of event names to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=24, help="number of random pileup events")
    parser.add_argument("--pattern", choices=PATTERNS, default="release1")
    args = parser.parse_args()

    events = all_events(args.seed, args.random)
    write(events, args.output, args.pattern)
    if args.names:
        with open(args.names, "w") as out:
            for index, stimulus in enumerate(events):
                seeds, overflow, count = expected(stimulus)
                out.write(f"{index} {stimulus.name}: {count} candidates, {len(seeds)} seeds\n")
    print(f"seed_vectors: {len(events)} events written to {args.output}")


if __name__ == "__main__":
    main()
