#!/usr/bin/env python3
import argparse
import os
import random

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")
ROWS, COLUMNS = 20, 32


def jet(towers, chooser, energy):
    eta, phi = chooser.randrange(ROWS), chooser.randrange(COLUMNS)
    for row in range(max(0, eta - 2), min(ROWS, eta + 3)):
        for step in range(-2, 3):
            share = energy >> (2 * (abs(row - eta) + abs(step)))
            column = (phi + step) % COLUMNS
            towers[row][column] = min(255, towers[row][column] + share)
    return eta, phi


def event_lines(towers, notes, faults):
    lines = ["event"] + [f"# {note}" for note in notes]
    for row in range(ROWS):
        lines.append(f"row {row} " + " ".join(f"{value:02x}" for value in towers[row]))
    lines += [f"fault {fault}" for fault in faults]
    return lines + ["end", ""]


def mix_case(chooser):
    """Empty, sparse, dense and full events, some with one failed row."""
    kinds = ["sparse", "full", "empty", "dense", "sparse", "full", "sparse", "dense",
             "full", "sparse", "empty", "full", "dense", "sparse", "full", "sparse",
             "dense", "full", "sparse", "empty", "full", "sparse", "dense", "full"]
    faults = {3: "7 crc 12 21", 7: "12 down", 11: "4 header", 16: "18 cut 40", 21: "0 crc 31 80"}
    lines = ["# events for the readout scenarios, one failed row in some of them", ""]
    for index, kind in enumerate(kinds):
        towers = [[0] * COLUMNS for _ in range(ROWS)]
        if kind == "sparse":
            for _ in range(chooser.randrange(3, 30)):
                towers[chooser.randrange(ROWS)][chooser.randrange(COLUMNS)] = chooser.randrange(1, 40)
        elif kind == "dense":
            for row in range(ROWS):
                for column in range(COLUMNS):
                    if chooser.random() < 0.4:
                        towers[row][column] = chooser.randrange(1, 8)
        elif kind == "full":
            towers = [[chooser.randrange(1, 6) for _ in range(COLUMNS)] for _ in range(ROWS)]
        notes = [kind]
        if kind != "empty":
            for _ in range(chooser.randrange(1, 5)):
                eta, phi = jet(towers, chooser, chooser.randrange(40, 400))
                notes.append(f"jet eta {eta} phi {phi}")
        lines += event_lines(towers, notes, [faults[index]] if index in faults else [])
    return lines


def rate_case(chooser, events):
    """Every tower non-zero, so every fragment is of the largest zero-suppressed size."""
    lines = ["# every tower non-zero, for the readout rate run", ""]
    for _ in range(events):
        towers = [[chooser.randrange(1, 10) for _ in range(COLUMNS)] for _ in range(ROWS)]
        notes = []
        for _ in range(chooser.randrange(2, 8)):
            eta, phi = jet(towers, chooser, chooser.randrange(60, 500))
            notes.append(f"jet eta {eta} phi {phi}")
        lines += event_lines(towers, notes, [])
    return lines


def main():
    parser = argparse.ArgumentParser(description="writes the case files of the readout scenarios")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--rate-events", type=int, default=44)
    args = parser.parse_args()
    command = (f"# python3 sim/tb/readout_cases.py --seed {args.seed} "
               f"--rate-events {args.rate_events}")
    chooser = random.Random(args.seed)
    outputs = {"tb_readout_mix": mix_case(chooser),
               "tb_readout_rate": rate_case(chooser, args.rate_events)}
    for name, lines in outputs.items():
        with open(os.path.join(CASES, name + ".case"), "w") as handle:
            handle.write("\n".join([command] + lines))
        print(f"wrote tests/cases/{name}.case")


if __name__ == "__main__":
    main()
