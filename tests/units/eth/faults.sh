#!/usr/bin/env bash
# Usage: tests/units/eth/faults.sh [-s simulator] [-b build_dir]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/eth
simulator=icarus
build=$root/build/eth_tests/eth_faults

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
  "readout_ahead_of_response@@winner             <= arp_request ? ARP : response_request ? RESPONSE@@winner             <= arp_request ? ARP : readout_ready ? READOUT : response_request ? RESPONSE@@arbitration"
  "receive_buffer_read_side_alone@@.read_rst    (buffer_reset),@@.read_rst    (rst_eth),@@rx_reset"
  "port_tested_before_request@@wire readout_ready = readout_request && readout_port != 16'd0;@@wire readout_ready = readout_request;@@readout_port"
  "held_request_kept@@if (frag_flush && readout_port == 16'd0 && port_was_zero && !tx_grant) begin@@if (1'b0) begin@@readout_hold"

  # further faults, not from the table: a request exactly 32768 ahead is dropped, and a flush
  # withdraws a readout request that the transmitter has already chosen
  "sequence_window_short@@distance <= 16'd32768@@distance < 16'd32768@@sequence"
  "flush_after_choice@@frag_flush && readout_port == 16'd0 && port_was_zero && !tx_grant@@frag_flush && readout_port == 16'd0@@frag_flush"
)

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
