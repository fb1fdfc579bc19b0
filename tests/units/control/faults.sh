#!/usr/bin/env bash
# Usage: tests/units/control/faults.sh [-s simulator] [-b build_dir]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/control
# Verilator, because Icarus skips the PHY reset tests, which simulate up to 33 ms
simulator=verilator
build=$root/build/eth_tests/control_faults

while getopts "s:b:" option; do
  case $option in
    s) simulator=$OPTARG ;;
    b) build=$OPTARG ;;
    *) echo "usage: $0 [-s simulator] [-b build_dir]" >&2; exit 2 ;;
  esac
done
cd "$root" || exit 1

passed=0
failed=0
pass() { echo "PASS $*"; passed=$((passed + 1)); }
fail() { echo "FAIL $*"; failed=$((failed + 1)); }

# Each fault is the one that the test table of the specification names for the test, planted
# in a copy of rtl/: name, file, text, replacement, test that must fail.
faults=(
  "setting_before_tick_zero@@if (event_tick == LAST_TICK || (tick_zero && event_tick == 7'd0))@@if (1'b1)@@settings_event"
  "decoder_waits_two_crossings@@idle_run <= broadcast_bit ? idle_run + 4'd1 : 4'd0;@@idle_run <= idle_run + 4'd1;@@timing_restart"
  "protected_erase_runs@@if ((command == COMMAND_PROGRAM || command == COMMAND_ERASE) && protected_region) begin@@if (command == COMMAND_PROGRAM && protected_region) begin@@flash"
  "phy_control_holds_pin@@phy_reset_n <= phy_timer == 21'd0 && !phy_reset_pulse;@@phy_reset_n <= phy_timer == 21'd0 && !phy_reset_pulse && !phy_control;@@phy_reset_single"
  "selector_passed@@(new_value[20:16] == 5'd4 && new_value[4:0] != 5'b00001) ||@@1'b0 ||@@mdio_link_check"
  "group_mac_taken@@(index == MAC_HIGH && new_value[8]) ||@@1'b0 ||@@address_refusal"
)
# the decoder fault needs its second half, the arming count of two
second_half="decoder_waits_two_crossings@@wire      armed = idle_run == 4'd12;@@wire      armed = idle_run == 4'd2;"

rm -rf "$build"
mkdir -p "$build"

# CLEAN DESIGN
tests=$(for entry in "${faults[@]}"; do echo "${entry##*@@}"; done | sort -u | tr '\n' ' ')
"$here/run.sh" -s $simulator -n -t "$tests" -b "$build/clean" > "$build/clean.log" 2>&1
# A test run with several settings counts as passed only when every run passed.
declare -A clean
while read -r sim test verdict; do
  [ "${clean[$test]:-PASSED}" = PASSED ] && clean[$test]=$verdict
done < <(cat "$build/clean/results.txt" 2> /dev/null)

# The text must occur exactly once in all of rtl/, and the file that holds it is changed.
plant() {   # rtl folder, text, replacement
  python3 - "$@" <<'EOF'
import glob, os, sys
folder, old, new = sys.argv[1:]
hits = [(path, open(path).read()) for path in sorted(glob.glob(os.path.join(folder, "*.v")))]
hits = [(path, text) for path, text in hits if old in text]
count = sum(text.count(old) for path, text in hits)
if count != 1:
    sys.exit(f"'{old}' occurs {count} times in {folder}")
path, text = hits[0]
open(path, "w").write(text.replace(old, new))
print(f"planted in {os.path.basename(path)}")
EOF
}

# PLANTED FAULTS
for entry in "${faults[@]}"; do
  IFS=$'\x01' read -r name from to test <<< "${entry//@@/$'\x01'}"
  work=$build/$name
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  if ! plant "$work/rtl" "$from" "$to" > "$work/plant.log" 2>&1; then
    fail "$name not planted, see $work/plant.log"
    continue
  fi
  if [ "$name" = decoder_waits_two_crossings ]; then
    IFS=$'\x01' read -r _ from2 to2 <<< "${second_half//@@/$'\x01'}"
    if ! plant "$work/rtl" "$from2" "$to2" >> "$work/plant.log" 2>&1; then
      fail "$name not planted, see $work/plant.log"
      continue
    fi
  fi
  if [ "${clean[$test]:-missing}" != PASSED ]; then
    fail "$name not judged, the design itself gives ${clean[$test]:-no verdict} on $test, see $build/clean.log"
    continue
  fi
  "$here/run.sh" -s $simulator -n -t "$test" -r "$work/rtl" -b "$work/run" > "$work/run.log" 2>&1
  verdicts=$(awk -v t="$test" '$2 == t {print $3}' "$work/run/results.txt" 2> /dev/null | sort -u | tr '\n' ' ')
  if [[ "$verdicts" == *FAILED* ]] && [[ "$verdicts" != *BROKEN* ]]; then
    pass "$name caught by $test ($(cat "$work"/run/$simulator/$test*.log | grep -m 1 "^ERROR" | cut -c1-90))"
  else
    fail "$name: $test gives ${verdicts:-no verdict}, see $work/run.log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq ${#faults[@]} ]
