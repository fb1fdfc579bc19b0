#!/usr/bin/env python3
"""Builds the seed finder testbench with Verilator and Icarus and runs it on the model's events."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
RESULT = re.compile(r"^RESULT (PASS|FAIL)(.*)$", re.M)
PATTERNS = ("release1", "six_in_five")

# runs of every build and pattern: name, plusargs, resets applied, events lost
RUNS = [("stream", [], 0, 0),
        ("resets", ["+reset_mid=20", "+reset_edge=41"], 2, 1)]

# Copies of the design with one schedule fault. Each must fail the pattern named.
FAULTS = [("seeds_late", "FAULT_SEEDS_LATE", "release1"),
          ("back_to_back", "FAULT_BACK_TO_BACK", "six_in_five"),
          ("no_verdict", "FAULT_NO_VERDICT", "release1")]


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout)
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {timeout} s\n")
            return 124
    return done.returncode


def outcome(log, events, resets=0, lost=0):
    """PASS, FAIL (the testbench found mismatches) or BROKEN, with a detail line."""
    with open(log) as handle:
        text = handle.read()
    found = RESULT.findall(text)
    if len(found) != 1:
        return "BROKEN", f"no result line in {log}"
    status, detail = found[0]
    applied = len(re.findall(r"^RESET cycle", text, re.M))
    if applied != resets:
        return "BROKEN", f"{applied} resets applied, {resets} asked for"
    if status == "FAIL":
        mismatched = sorted({int(e) for e in re.findall(r"^MISMATCH cycle \d+ event (-?\d+)", text, re.M)})
        events_named = " ".join(map(str, mismatched[:20]))
        return "FAIL", f"{detail.strip()}" + (f", events with wrong seeds: {events_named}" if mismatched else "")
    counted = re.search(r"events (\d+) lost (\d+)", detail)
    if not counted or int(counted.group(1)) != events - lost or int(counted.group(2)) != lost:
        return "BROKEN", f"event count wrong in '{detail.strip()}', {events} events, {lost} lost"
    return "PASS", detail.strip()


def build(simulator, sources, work, log, defines=()):
    os.makedirs(work, exist_ok=True)
    if simulator == "verilator":
        tool = shutil.which("verilator")
        if tool is None:
            return None, "verilator is not installed"
        status = run([tool, "--binary", "-j", "4", "-Wall", "-Wno-fatal", "--top-module", "tb_seed_finder",
                      "-Mdir", work, "-o", "tb_seed_finder", *[f"-D{name}" for name in defines],
                      os.path.join(HERE, "tb_seed_finder.vlt")] + sources, log)
        command = [os.path.join(work, "tb_seed_finder")]
    else:
        compiler, runtime = shutil.which("iverilog"), shutil.which("vvp")
        if compiler is None or runtime is None:
            return None, "iverilog or vvp is not installed"
        image = os.path.join(work, "tb_seed_finder.vvp")
        status = run([compiler, "-g2005", "-Wall", "-Wno-timescale", "-o", image,
                      *[f"-D{name}" for name in defines]] + sources, log)
        command = [runtime, "-n", image]
    if status != 0:
        return None, f"build failed, see {log}"
    return command, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "seed", "test"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=24, help="random pileup events")
    parser.add_argument("--simulator", choices=["verilator", "icarus", "both"], default="both")
    parser.add_argument("--no-faults", action="store_true", help="skip the schedule-fault copies")
    parser.add_argument("--design", nargs="+", help="design files in place of rtl/seed_*.v")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    results = []
    rtl = [os.path.abspath(path) for path in args.design] if args.design else \
        sorted(glob.glob(os.path.join(ROOT, "rtl", "seed_*.v")))
    if not rtl or not all(os.path.exists(path) for path in rtl):
        print("seed_finder: FAIL, design files missing")
        return 1
    bench = os.path.join(HERE, "tb_seed_finder.v")

    # VECTORS
    vectors = {}
    for pattern in PATTERNS:
        vectors[pattern] = os.path.join(args.build, f"seed_events_{pattern}.vec")
        names = os.path.join(args.build, "seed_events.txt")
        if run([sys.executable, os.path.join(HERE, "seed_vectors.py"), "--output", vectors[pattern],
                "--names", names, "--seed", str(args.seed), "--random", str(args.random),
                "--pattern", pattern], os.path.join(args.build, f"vectors_{pattern}.log")) != 0:
            print(f"vectors {pattern}: FAIL, not written, see {args.build}/vectors_{pattern}.log")
            print("seed_finder: 0 passed, 1 failed")
            return 1
    with open(vectors[PATTERNS[0]]) as handle:
        events = int(handle.readline())

    # DESIGN AS IT IS
    simulators = ["verilator", "icarus"] if args.simulator == "both" else [args.simulator]
    for simulator in simulators:
        work = os.path.join(args.build, simulator)
        command, problem = build(simulator, [bench] + rtl, work,
                                 os.path.join(args.build, f"{simulator}_build.log"))
        for pattern in PATTERNS:
            for name, extra, resets, lost in RUNS:
                label = f"{simulator} {pattern} {name}"
                if command is None:
                    print(f"{label}: FAIL, {problem}")
                    results.append(False)
                    continue
                log = os.path.join(args.build, f"{simulator}_{pattern}_{name}.log")
                run(command + [f"+vectors={vectors[pattern]}"] + extra, log, timeout=3000)
                status, detail = outcome(log, events, resets, lost)
                print(f"{label}: {'PASS' if status == 'PASS' else 'FAIL'}, {detail}")
                results.append(status == "PASS")

    # SCHEDULE FAULTS
    # The copy renames the design's top to seed_finder_core, and seed_faults.v wraps it.
    if not args.no_faults:
        simulator = simulators[0]
        work = os.path.join(args.build, "faults")
        os.makedirs(work, exist_ok=True)
        copies = []
        renamed = 0
        for path in rtl:
            with open(path) as handle:
                text, found = re.subn(r"\bmodule\s+seed_finder\b", "module seed_finder_core", handle.read())
            renamed += found
            copies.append(os.path.join(work, os.path.basename(path)))
            with open(copies[-1], "w") as handle:
                handle.write(text)
        for name, define, pattern in FAULTS:
            label = f"fault {name} on {pattern}"
            if renamed != 1:
                print(f"{label}: FAIL, module seed_finder not found exactly once in the design")
                results.append(False)
                continue
            command, problem = build(simulator, [bench, os.path.join(HERE, "seed_faults.v")] + copies,
                                     os.path.join(work, name), os.path.join(work, f"{name}_build.log"),
                                     [define])
            if command is None:
                print(f"{label}: FAIL, {problem}")
                results.append(False)
                continue
            log = os.path.join(work, f"{name}.log")
            run(command + [f"+vectors={vectors[pattern]}"], log, timeout=3000)
            status, detail = outcome(log, events)
            caught = status == "FAIL"
            print(f"{label}: {'PASS, caught' if caught else 'FAIL, not caught'} ({detail[:100]})")
            results.append(caught)

    print(f"events of every run: {events}, listed in {args.build}/seed_events.txt")
    print(f"seed_finder: {results.count(True)} passed, {results.count(False)} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
