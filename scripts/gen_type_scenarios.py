#!/usr/bin/env python3
"""Writes tb_readout_lost_types.scn and tb_readout_no_types.scn in sim/tb/scenarios: own
accepts on about 40% of the events, no foreign accepts, and trigger type messages lost to
parity errors or never sent, with no ECR after the one of the setup."""

import argparse
import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCENARIOS = os.path.join(ROOT, "sim", "tb", "scenarios")

# seven small clean cases of tests/cases, 19 events a round
CASES = ("lone_towers two_tower_wrap crc_beside_jet crc_two_rows_from_jet rect_plateau "
         "ring_plateau plateau_across_wrap")
EVENTS_PER_ROUND = 19
ACCEPT_LATENCY = 100           # crossings from the event to its accept, the runner's default


def runs_of(numbers):
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return runs


def scenario(rounds, own_accepts, lost, typed, seed, comment):
    generator = random.Random(seed)
    own = sorted(generator.sample(range(EVENTS_PER_ROUND * rounds), own_accepts))
    lines = [f"# written by scripts/gen_type_scenarios.py"] + [f"# {line}" for line in comment]
    lines += [f"case {CASES}"] * rounds
    lines += ["short", f"seed {seed}", "warmup 100 8", "register TTYPE_TIMEOUT 33",
              "register READOUT_MODE 1", "register READOUT_PORT 50100", "check_timing_counters",
              "busy_low", "", "# OWN ACCEPTS"]
    for first, last in runs_of(own):
        lines.append(f"own_accept {first}" + (f" {last}" if last > first else ""))
    if typed:
        lines += ["", "# TYPE MESSAGES WITH A WRONG PARITY BIT"]
        for index, event in enumerate(own):
            offset = ACCEPT_LATENCY + generator.randint(1, 5)
            if index == lost:
                lines += ["", "# TYPE MESSAGES"]
            if index < lost:
                lines.append(f"bad_parity {event} 2 {offset}")
            else:
                lines.append(f"trigger_type {event} 0x{(0x40 + index) & 0xFF:02X} {offset}")
    return "\n".join(lines) + "\n"


def lost_types():
    return scenario(21, 160, 66, True, 66, [
        "Own accepts on 40% of the events and no foreign accepts, each followed 1 to 5 crossings",
        "later by its trigger type message. The first 66 messages fail their parity, so they are",
        "lost and every later message matches an accept whose type has timed out. No ECR follows",
        "the one of the setup, and 94 own accepts follow the loss. Every own accept must be taken",
        "and read out with TTYPE_DEFAULT, and BUSY must stay low."])


def no_types():
    return scenario(12, 91, 0, False, 67, [
        "Own accepts on 40% of the events, no trigger type message and no ECR after the one of the",
        "setup. Every own accept must be taken and read out with TTYPE_DEFAULT, and BUSY must stay",
        "low."])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=SCENARIOS)
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    args = parser.parse_args()

    status = 0
    for name, text in (("tb_readout_lost_types.scn", lost_types()),
                       ("tb_readout_no_types.scn", no_types())):
        path = os.path.join(args.output, name)
        if args.check:
            if not os.path.exists(path):
                print(f"{path} is missing")
                status = 1
            elif open(path).read() != text:
                print(f"{path} differs from its generator")
                status = 1
            else:
                print(f"{path} matches its generator")
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"wrote {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
