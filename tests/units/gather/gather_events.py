#!/usr/bin/env python3
"""Events for the gather testbench, with disc sums, n and U from the reference model."""

import argparse
import glob
import os
import sys

import numpy as np

import jfmodel

ROWS = 20
COLUMNS = 32
SEEDS = 12
LAST_COLUMN_CYCLE = 77
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "cases")


def event(towers, seeds, good=None):
    good = np.ones(ROWS, dtype=bool) if good is None else np.asarray(good, dtype=bool)
    return {"towers": np.asarray(towers, dtype=np.int64), "seeds": list(seeds), "good": good}


def random_towers(rng, hot=6):
    towers = rng.integers(0, 12, size=(ROWS, COLUMNS))
    for _ in range(hot):
        eta, phi = rng.integers(0, ROWS), rng.integers(0, COLUMNS)
        towers[eta, phi] = rng.integers(60, 256)
    return towers


def failed_rows(rows):
    good = np.ones(ROWS, dtype=bool)
    good[list(rows)] = False
    return good


# EVENTS
def directed_events(rng):
    events = []

    # Every area class and the phi wrap: eta 0 to 5 and 14 to 19, phi 0, 1, 30 and 31.
    seeds = [(0, 0), (1, 1), (2, 30), (3, 31), (4, 15), (5, 7),
             (14, 0), (15, 31), (16, 1), (17, 30), (18, 16), (19, 2)]
    events.append(event(random_towers(rng, hot=30), seeds))

    # One seed at each corner of the wrap, the other slots empty.
    events.append(event(random_towers(rng), [(0, 31)]))
    events.append(event(random_towers(rng), [(19, 0), (10, 31)]))

    # Twelve seeds overlapping around (10, 16).
    seeds = [(10 + de, (16 + dp) % COLUMNS) for de, dp in
             [(0, 0), (1, 1), (-1, -1), (2, 0), (0, 2), (-2, 1), (1, -2), (3, 3), (-3, -3),
              (0, -4), (4, 0), (-1, 5)]]
    events.append(event(random_towers(rng, hot=20), seeds))

    # Failed rows inside and at the edges of discs, with saturated towers in them.
    towers = random_towers(rng, hot=12)
    towers[[0, 5, 10, 11, 19], 3] = 255
    good = failed_rows([0, 5, 10, 11, 19])
    events.append(event(towers, [(0, 3), (5, 3), (10, 20), (11, 9), (18, 28), (7, 3)], good))

    # Saturation inside, on the rim and just outside the disc of (9, 16).
    towers = random_towers(rng)
    towers[9, 21] = 255        # reach 5, inside
    towers[13, 19] = 255       # eta 4 phi 3, inside
    towers[13, 20] = 255       # eta 4 phi 4, outside (32 > 25)
    towers[14, 17] = 255       # eta 5 phi 1, outside
    seeds = [(9, 16), (13, 24), (4, 16), (9, 27)]
    events.append(event(towers, seeds))

    # Full coverage, n = 0: eta 3, 10 and 16 on phi 0, 8, 16 and 24.
    seeds = [(eta, phi) for eta in (3, 10, 16) for phi in (0, 8, 16, 24)]
    events.append(event(random_towers(rng, hot=10), seeds))

    # Three groups down and four seeds in row 17 cover the other 160 towers.
    towers = random_towers(rng)
    towers[:15] = 0
    events.append(event(towers, [(17, 0), (17, 8), (17, 16), (17, 24)], failed_rows(range(15))))

    # No seed, then all towers saturated without and with seeds (widest U and disc sums).
    events.append(event(random_towers(rng), []))
    events.append(event(np.full((ROWS, COLUMNS), 255), []))
    seeds = [(5 + k % 10, (7 * k) % COLUMNS) for k in range(SEEDS)]
    events.append(event(np.full((ROWS, COLUMNS), 255), seeds))

    # Two seeds at one position, and seeds whose rows are all failed.
    events.append(event(random_towers(rng), [(6, 6), (6, 6), (12, 25)]))
    events.append(event(random_towers(rng), [(2, 2), (3, 9)], failed_rows(range(8))))
    return events


def random_events(rng, count):
    events = []
    for _ in range(count):
        seeds = [(int(rng.integers(0, ROWS)), int(rng.integers(0, COLUMNS)))
                 for _ in range(int(rng.integers(0, SEEDS + 1)))]
        bad = rng.choice(ROWS, size=int(rng.integers(0, 4)), replace=False)
        towers = random_towers(rng, hot=int(rng.integers(0, 40)))
        saturated = rng.integers(0, ROWS, size=3), rng.integers(0, COLUMNS, size=3)
        towers[saturated] = 255
        events.append(event(towers, seeds, failed_rows(bad)))
    return events


def case_events():
    """The case files' events, with the model's seeds and row verdicts. The tb_ cases, written
    for the link faults of the top-level testbench, are left out to keep the run short."""
    events = []
    for path in sorted(glob.glob(os.path.join(CASES, "*.case"))):
        if os.path.basename(path).startswith("tb_"):
            continue
        for item in jfmodel.read_case(path).events:
            result = jfmodel.process_event(item)
            events.append(event(result.streamed, result.seeds, result.row_good))
    return events


# COLUMN CADENCE
# Release 1 presents column p in cycle 15 + 2p. The six-in-five pattern reads word k in cycle
# floor(5 (k + phase) / 6) from an origin that keeps column 31 in cycle 77, so columns come
# three in five cycles, two of them back to back.
def column_cycles(pattern, index):
    if pattern == "release1":
        return [15 + 2 * phi for phi in range(COLUMNS)]
    phase = 2 * (index % 3)

    def word_cycle(word):
        return (5 * (word + phase)) // 6

    return [LAST_COLUMN_CYCLE - word_cycle(67) + word_cycle(5 + 2 * phi) for phi in range(COLUMNS)]


# VECTORS
def expected(item):
    stored = np.where(item["good"][:, None], item["towers"], 0)
    discs = jfmodel.disc_sums(stored, item["seeds"])
    n, total = jfmodel.uncovered(stored, item["seeds"], item["good"])
    return discs, n, total


def write_vectors(events, path, plant, pattern):
    lines = []
    for index, item in enumerate(events):
        discs, n, total = expected(item)
        good = sum(1 << row for row in range(ROWS) if item["good"][row])
        lines.append(f"E {index:x} {good:05x}")
        lines.append("C " + " ".join(f"{cycle:x}" for cycle in column_cycles(pattern, index)))
        for slot in range(SEEDS):
            if slot < len(item["seeds"]):
                eta, phi = item["seeds"][slot]
                lines.append(f"S 1 {eta:x} {phi:x}")
            else:
                lines.append("S 0 0 0")
        for row in range(ROWS):
            lines.append(f"T {row:x} " + " ".join(f"{int(v):02x}" for v in item["towers"][row]))
        for slot in range(SEEDS):
            energy, saturated = discs[slot] if slot < len(discs) else (0, False)
            lines.append(f"J {energy:x} {int(saturated)}")
        if plant and index == len(events) // 2:
            total ^= 1
        lines.append(f"D {n:x} {total:x}")
    lines.append("Z")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=12, help="random events after the directed ones")
    parser.add_argument("--plant", action="store_true",
                        help="flip one bit of one expected U, which the testbench must report")
    parser.add_argument("--pattern", choices=["release1", "six_in_five"], default="release1")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    events = directed_events(rng) + random_events(rng, args.random) + case_events()
    write_vectors(events, args.output, args.plant, args.pattern)
    print(f"gather_events: {len(events)} events in {args.output}")


if __name__ == "__main__":
    sys.exit(main())
