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
PATTERNS = ("release1", "six_in_five")


class Stimulus:
    def __init__(self, name, towers, late=(), threshold=16):
        self.name = name
        self.towers = np.asarray(towers, dtype=np.int64)
        self.late = np.zeros(ROWS, dtype=bool)
        for row in late:
            self.late[row] = True
        self.threshold = int(threshold)
        if self.towers.shape != (ROWS, COLUMNS) or self.towers.min() < 0 or self.towers.max() > 255:
            raise ValueError(f"{name}: towers must be a (20, 32) array of 8-bit values")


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
    events.append(Stimulus("equal lattice, 77 candidates",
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
    events.append(Stimulus("lattice of 77 random towers", lattice(range(0, 20, 3), range(0, 32, 3), values)))
    values = rng.integers(1, 40, size=77)
    events.append(Stimulus("lattice of 77 small towers at threshold 20",
                           lattice(range(0, 20, 3), range(0, 32, 3), values), threshold=20))
    # every lane of every pair holds a maximum, so each merge takes ten lanes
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
    events += thresholds(rng) + pileup(rng, random_count) + case_files()
    return events


# COLUMN CADENCE
# Release 1 reads one word per cycle and presents column p in cycle 15 + 2p. The six-in-five
# pattern reads word k in cycle floor(5 (k + phase) / 6) from some origin, so columns come three
# in five cycles and two of them back to back. The origin is set so that column 31, which
# follows word 67, is still presented in cycle 77. The phase moves from event to event.

def column_cycles(pattern, index):
    if pattern == "release1":
        return [15 + 2 * phi for phi in range(COLUMNS)]
    phase = 2 * (index % 3)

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
