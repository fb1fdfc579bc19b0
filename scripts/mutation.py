#!/usr/bin/env python3
"""Planted-fault check: draw faults into a committed table, then prove the checks catch each."""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.path.join(ROOT, "tests", "mutations", "table.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutant", "check", "status", "note"]

# OPERATORS
# Each operator is (name, file kinds, pattern, replacement). The pattern must match the line
# exactly once for the line to be eligible, so a draw is never ambiguous.
OPERATORS = [
    ("equal_to_not_equal", "rtl", r"(?<![=!<>])==(?!=)", "!="),
    ("not_equal_to_equal", "rtl", r"!=(?!=)", "=="),
    ("greater_equal_to_greater", "rtl", r"(?<![>=])>=", ">"),
    ("greater_to_greater_equal", "rtl", r"(?<![->=])>(?![>=])", ">="),
    ("and_to_or", "rtl", r"&&", "||"),
    ("or_to_and", "rtl", r"\|\|", "&&"),
    ("constant_plus_one", "rtl", r"\b(\d+)'d(\d+)\b", None),
    ("invert_condition", "rtl", r"\bif \((.*)\)", None),
    ("io_type_single_ended", "lpf", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("frequency_halved", "lpf", r"FREQUENCY PORT \"([^\"]+)\" ([0-9.]+) MHz", None),
    ("site_moved", "lpf", r"SITE \"([A-Z]+)(\d+)\"", None),
]

CHECKS = {
    "rtl": "make -C {tree} tb-short",
    "lpf": "python3 {tree}/scripts/check_pinplan.py --lpf {tree}/constraints/jf_top.lpf",
}

# A fault in a unit that the top-level short set does not drive (the readout and control
# units have no traffic there) is also checked by that unit's own testbench.
UNIT_CHECKS = [
    (r"rtl/(eth_[a-z0-9_]+)\.v$", "tests/units/eth/run.sh -s verilator -n"),
    (r"rtl/(reg_file|delayed_pulse|reg_bunch_link|settings_link|status_link|mdio_master|flash_[a-z_]+)\.v$",
     "tests/units/control/run.sh -s verilator -n"),
    (r"rtl/(readout|accept_[a-z_]+|event_ring[a-z_]*|event_buffer|fragment_[a-z_]+|ttype_[a-z_]+|busy_[a-z_]+)\.v$",
     "tests/units/readout/run.sh -s verilator"),
    (r"rtl/(seed_[a-z_]+)\.v$", "tests/units/seed_finder/run.sh --simulator verilator --no-faults"),
    (r"rtl/(gather[a-z_]*|tower_store|store_bank)\.v$", "tests/units/gather/run.sh -s verilator"),
    (r"rtl/(jet_record|jet_output)\.v$", "tests/units/jet_output/run.sh -s verilator -n"),
    (r"rtl/event_scheduler\.v$", "tests/units/readout/run.sh -s verilator"),
    (r"rtl/timing_rx\.v$", "tests/units/control/run.sh -s verilator -n"),
]


def check_command(row):
    # The unit's own testbench runs first because it is the faster of the two, and the
    # chain stops at the first check that fails, which is all that a caught fault needs.
    command = CHECKS[row["check"]]
    for pattern, bench in UNIT_CHECKS:
        if re.match(pattern, row["file"]):
            return "{tree}/" + bench + " && " + command
    return command

# A fault that does not build is no test of the checks, so its row leaves the table.
BUILDS = {
    "rtl": "make -C {tree} lint BUILD={tree}/build",
    "lpf": None,
}


def kind_of(path):
    if path.startswith("rtl/") and path.endswith(".v"):
        return "rtl"
    if path.endswith(".lpf"):
        return "lpf"
    return None


def apply_operator(name, pattern, replacement, text):
    match = re.search(pattern, text)
    if name == "constant_plus_one":
        return text[:match.start()] + f"{match.group(1)}'d{int(match.group(2)) + 1}" + text[match.end():]
    if name == "invert_condition":
        return text[:match.start()] + f"if (!({match.group(1)}))" + text[match.end():]
    if name == "frequency_halved":
        value = float(match.group(2)) / 2
        return text[:match.start()] + f'FREQUENCY PORT "{match.group(1)}" {value:g} MHz' + text[match.end():]
    if name == "site_moved":
        return text[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) + 1}"' + text[match.end():]
    return text[:match.start()] + replacement + text[match.end():]


def tracked_files():
    output = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True, capture_output=True, text=True)
    return [path for path in output.stdout.split() if kind_of(path)]


def eligible(paths):
    for path in paths:
        kind = kind_of(path)
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().split("\n")
        for number, text in enumerate(lines, start=1):
            stripped = text.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            for name, kinds, pattern, replacement in OPERATORS:
                if kinds == kind and len(re.findall(pattern, text)) == 1:
                    yield path, number, name, text, apply_operator(name, pattern, replacement, text)


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def command_draw(args):
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    candidates = [c for c in eligible(tracked_files()) if (c[0], str(c[1])) not in taken]
    generator = random.Random(args.seed)
    wanted = [("rtl", args.rtl), ("lpf", args.constraints)]
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    for kind, count in wanted:
        pool = [c for c in candidates if kind_of(c[0]) == kind]
        if len(pool) < count:
            sys.exit(f"only {len(pool)} eligible {kind} lines for {count} faults")
        for path, number, name, original, mutant in generator.sample(pool, count):
            rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": name,
                         "original": original.strip(), "mutant": mutant.strip(), "check": kind,
                         "status": "drawn", "note": f"seed {args.seed}"})
            next_id += 1
    write_table(rows)
    print(f"{TABLE}: {len(rows)} rows")


def locate(path, row):
    """Find the row's original line, at its number or, if the file moved, uniquely elsewhere."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = int(row["line"])
    if 0 < number <= len(lines) and lines[number - 1].strip() == row["original"]:
        return lines, number - 1
    hits = [i for i, text in enumerate(lines) if text.strip() == row["original"]]
    if len(hits) == 1:
        return lines, hits[0]
    return lines, None



def plant_and_check(row, args):
    """Plant one fault in its own copy of the tree and run its check."""
    lines_out = []
    tree = os.path.join(args.workdir, f"fault_{row['id']}")
    if os.path.exists(tree):
        shutil.rmtree(tree)
    for path in subprocess.run(["git", "ls-files"], cwd=ROOT, check=True, capture_output=True,
                               text=True).stdout.split():
        target = os.path.join(tree, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target)

    target = os.path.join(tree, row["file"])
    lines, index = locate(target, row)
    if index is None:
        return False, [f"fault {row['id']}: line gone from {row['file']}, FAIL"]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutant"]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))

    build = BUILDS[row["check"]]
    if build:
        result = subprocess.run(build.format(tree=tree), shell=True, cwd=tree,
                                capture_output=True, text=True)
        if result.returncode != 0:
            return False, [f"fault {row['id']}: does not build, FAIL (remove the row and draw another)",
                           result.stdout[-1500:] + result.stderr[-1500:]]

    command = check_command(row).format(tree=tree)
    for word in command.split():
        if word.startswith(tree) and word.endswith(".sh") and not os.path.isfile(word):
            return False, [f"fault {row['id']}: check {word} is missing, FAIL"]
    try:
        result = subprocess.run(command, shell=True, cwd=tree, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return False, [f"fault {row['id']}: check timed out after {args.timeout} s, FAIL"]
    caught = result.returncode != 0
    lines_out.append(f"fault {row['id']} {row['operator']} {row['file']}:{index + 1}: "
                     f"{'caught' if caught else 'MISSED'} by {command.split()[0]} "
                     f"{' '.join(command.split()[1:4])}")
    if not caught:
        lines_out.append(result.stdout[-2000:])
    return caught, lines_out

def command_run(args):
    rows = [row for row in read_table() if not args.ids or row["id"] in args.ids]
    for row in rows:
        if row["status"].startswith("equivalent"):
            print(f"fault {row['id']}: listed as equivalent, not run ({row['note']})")
    rows = [row for row in rows if not row["status"].startswith("equivalent")]
    if not rows:
        sys.exit("no planted faults to run")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, (ok, lines) in zip(rows, pool.map(lambda row: plant_and_check(row, args), rows)):
            results[row["id"]] = ok
            print("\n".join(lines), flush=True)
    missed = sum(1 for ok in results.values() if not ok)
    print(f"{len(rows) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="command", required=True)
draw = sub.add_parser("draw", help="add faults to the table")
draw.add_argument("--seed", type=int, required=True)
draw.add_argument("--rtl", type=int, default=2)
draw.add_argument("--constraints", type=int, default=1)
draw.set_defaults(handler=command_draw)
run = sub.add_parser("run", help="plant each fault in a copy of the tree and run its check")
run.add_argument("--workdir", default=os.path.join(ROOT, "build", "mutation"))
run.add_argument("--timeout", type=int, default=1800)
run.add_argument("--jobs", type=int, default=4)
run.add_argument("ids", nargs="*")
run.set_defaults(handler=command_run)
args = parser.parse_args()
args.handler(args)
