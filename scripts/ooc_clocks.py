#!/usr/bin/env python3
"""Clock constraints for an out-of-context run of one unit."""

import argparse
import csv
import sys

import flowlib

RELEASE_COLUMN = {"8": "release_1_mhz", "7": "release_2_mhz"}
HEADER = ["unit", "clock_port", "release_1_mhz", "release_2_mhz"]


def table_rows(path, unit):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != HEADER:
                sys.exit(f"ooc_clocks: {path}: header must be {','.join(HEADER)}")
            rows = []
            for number, row in enumerate(reader, 2):
                if not row:
                    continue
                if len(row) != len(HEADER):
                    sys.exit(f"ooc_clocks: {path}:{number}: expected {len(HEADER)} columns")
                if row[0] == unit:
                    rows.append(dict(zip(HEADER, row)))
            return rows
    except FileNotFoundError:
        sys.exit(f"ooc_clocks: {path}: file not found")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", required=True, help="table of unit clocks (CSV)")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--speed", required=True, choices=sorted(RELEASE_COLUMN))
    parser.add_argument("--freq", default="", help="MHz for every clock, instead of the table")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the table's frequencies")
    parser.add_argument("--netlist", required=True, help="yosys JSON of the unit")
    parser.add_argument("--sdc", required=True, help="SDC file to write")
    parser.add_argument("--clocks", required=True, help="list of constrained clocks to write")
    args = parser.parse_args()

    try:
        module = flowlib.top_module(flowlib.load_json(args.netlist), args.netlist, args.unit)
    except flowlib.FlowError as error:
        sys.exit(f"ooc_clocks: {error}")
    inputs = sorted(name for name, port in module.get("ports", {}).items() if port.get("direction") == "input")

    rows = table_rows(args.units, args.unit)
    if not rows and not args.freq:
        sys.exit(f"ooc_clocks: {args.unit} is not in {args.units}; add its clock ports there or give FREQ")
    clocks = []
    for row in rows:
        port = row["clock_port"]
        if port not in inputs:
            sys.exit(f"ooc_clocks: {args.units} names clock port {port}, which {args.unit} does not have "
                     f"(inputs: {', '.join(inputs)})")
        text = args.freq or row[RELEASE_COLUMN[args.speed]]
        try:
            mhz = float(text)
        except ValueError:
            sys.exit(f"ooc_clocks: {args.unit}.{port}: frequency '{text}' is not a number")
        if mhz <= 0 or args.scale <= 0:
            sys.exit(f"ooc_clocks: {args.unit}.{port}: frequency and scale must be positive")
        clocks.append((port, mhz if args.freq else mhz * args.scale))

    with open(args.sdc, "w") as handle:
        for port, mhz in clocks:
            handle.write(f"create_clock -period {1000.0 / mhz:.4f} -name {port} [get_nets {port}]\n")
    with open(args.clocks, "w") as handle:
        for port, _ in clocks:
            handle.write(f"{port}\n")
    if clocks:
        print("ooc_clocks: " + ", ".join(f"{port} {mhz:g} MHz" for port, mhz in clocks))
    else:
        print(f"ooc_clocks: {args.unit} is not in {args.units}, every clock at {args.freq} MHz")


if __name__ == "__main__":
    main()
