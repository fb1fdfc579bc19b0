#!/usr/bin/env bash
# Usage: tests/units/seed_finder/run.sh [--simulator verilator|icarus|both] [--build DIR] [--jobs N] [--no-faults] [--design FILE ...]
root=$(cd "$(dirname "$0")/../../.." && pwd)
exec python3 "$root/tests/units/seed_finder/run.py" "$@"
