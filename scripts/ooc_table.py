#!/usr/bin/env python3
"""Table of out-of-context results, one row per unit, grade and clock."""

import argparse
import csv
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", required=True, help="table of unit clocks (CSV)")
    parser.add_argument("--build", required=True, help="folder with <unit>_<speed>/summary.json")
    parser.add_argument("--speeds", default="8 7")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.units, newline="") as handle:
        units = list(dict.fromkeys(row["unit"] for row in csv.DictReader(handle)))

    lines = [f"{'unit':<16} {'grade':>5} {'clock':<12} {'target MHz':>10} {'achieved MHz':>12} "
             f"{'status':<12} {'LUT+carry':>9} {'FF':>6} {'DP16KD':>6} {'MULT':>4}"]
    missed = []
    for speed in args.speeds.split():
        for unit in units:
            path = os.path.join(args.build, f"{unit}_{speed}", "summary.json")
            try:
                with open(path) as handle:
                    summary = json.load(handle)
            except (OSError, ValueError) as error:
                lines.append(f"{unit:<16} {speed:>5} {'-':<12} {'':>10} {'':>12} {'NO RESULT':<12}")
                missed.append(f"{unit} grade {speed}: {error}")
                continue
            use = summary.get("utilisation", {})
            counts = [use.get(name, {}).get("used", 0) for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")]
            if not summary.get("clocks"):
                missed.append(f"{unit} grade {speed}: no clock in the report")
            for clock in summary.get("clocks", []):
                achieved = clock.get("achieved_mhz")
                target = clock.get("constraint_mhz")
                status = "met" if achieved is not None and target is not None and achieved >= target else "MISSED"
                if status != "met":
                    missed.append(f"{unit} grade {speed} {clock['clock']}: {achieved} MHz against {target}")
                lines.append(f"{unit:<16} {speed:>5} {clock['clock']:<12} {target or 0:>10.1f} {achieved or 0:>12.1f} "
                             f"{status:<12} {counts[0]:>9} {counts[1]:>6} {counts[2]:>6} {counts[3]:>4}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missed:
        print("ooc_table: FAIL, " + "; ".join(missed))
        sys.exit(1)
    print("ooc_table: PASS, every unit met its scaled clocks")


if __name__ == "__main__":
    main()
