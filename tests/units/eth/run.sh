#!/usr/bin/env bash
# Usage: tests/units/eth/run.sh [-s "verilator icarus"] [-b build_dir] [-r rtl_dir] [-t "tests"] [-n]
#        [-D macro]...
# -D WITHOUT_FRAG_FLUSH builds the testbenches for an rtl/ from before the frag_flush port.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/eth
simulators="verilator icarus"
build=$root/build/eth_tests/eth
rtl=$root/rtl
only=
self_checks=1
defines=()

while getopts "s:b:r:t:nD:" option; do
  case $option in
    s) simulators=$OPTARG ;;
    b) build=$OPTARG ;;
    r) rtl=$(realpath "$OPTARG") ;;
    t) only=$OPTARG ;;
    n) self_checks=0 ;;
    D) defines+=("-D$OPTARG") ;;
    *) echo "usage: $0 [-s simulators] [-b build_dir] [-r rtl_dir] [-t tests] [-n] [-D macro]" >&2; exit 2 ;;
  esac
done
cd "$root" || exit 1

passed=0
failed=0
pass() { echo "PASS $*"; passed=$((passed + 1)); }
fail() { echo "FAIL $*"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ $failed -eq 0 ] && [ $passed -gt 0 ]; exit $?; }

# TOOLS AND FILES
for tool in python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for simulator in $simulators; do
  case $simulator in
    verilator) command -v verilator > /dev/null || fail "verilator not found" ;;
    icarus) { command -v iverilog > /dev/null && command -v vvp > /dev/null; } || fail "iverilog or vvp not found" ;;
    *) fail "unknown simulator $simulator" ;;
  esac
done
models=()
while read -r entry; do
  [ -n "$entry" ] || continue
  [ -f "$entry" ] || fail "missing model $entry"
  models+=("$root/$entry")
done < sim/ecp5/models.f
[ ${#models[@]} -gt 0 ] || fail "empty model list sim/ecp5/models.f"

eth_rtl="$rtl/reset_sync.v $rtl/clock_watchdog.v $(ls "$rtl"/eth_*.v 2> /dev/null | tr '\n' ' ')"
fifo_rtl="$rtl/fragment_fifo.v $rtl/event_ring_ram.v"
benches="$root/sim/tb/rgmii_host.sv $here/tb_eth_port.sv $here/eth_tests.svh $here/tb_readout_hold.sv"
for file in $eth_rtl $fifo_rtl $rtl/eth_port.v $benches flow/lint_waivers.vlt scripts/ecp5_stubs.py; do
  [ -f "$file" ] || fail "missing $file"
done
[ $failed -eq 0 ] || finish

rm -rf "$build"
mkdir -p "$build/lint"
results=$build/results.txt
: > "$results"

# LINT
if python3 scripts/ecp5_stubs.py --output "$build/lint/ecp5_stubs.v" --config "$build/lint/ecp5_stubs.vlt" \
     > "$build/lint/stubs.log" 2>&1 &&
   verilator --lint-only -Wall --default-language 1364-2005 -I"$rtl" --top-module eth_port \
     "$build/lint/ecp5_stubs.vlt" flow/lint_waivers.vlt $eth_rtl -v "$build/lint/ecp5_stubs.v" \
     > "$build/lint/lint.log" 2>&1; then
  pass "lint eth_port"
else
  fail "lint eth_port, see $build/lint/lint.log"
fi

# TESTS
# test name, simulators and plusargs. A run marked FAIL feeds a bad input into a test that the
# design passes, and passes only when the testbench reports it.
runs=(
  "arp PASS"
  "echo PASS"
  "bad_fcs PASS"
  "wrong_mac PASS"
  "ip_checks PASS"
  "udp_port PASS"
  "malformed PASS"
  "sequence PASS"
  "two_commands PASS"
  "two_commands PASS +skew_ps=1200"
  "two_commands PASS +skew_ps=2800"
  "retry PASS"
  "order PASS +slow_host"
  "order PASS +gap_bytes=200"
  "readout PASS +fast_host"
  "readout_port PASS"
  "frag_flush PASS"
  "readout_hold PASS"
  "arbitration PASS"
  "rx_reset PASS"
  "eth_reset PASS"
  "address PASS"
  "flood PASS"
  "readout FAIL +corrupt_fragment"
  "readout_port FAIL +wrong_readout_port"
  "frag_flush FAIL +stale_after_flush"
  "readout_hold FAIL +wrong_fragment"
  "arp FAIL +wrong_board_ip"
  "sequence FAIL +wrong_rule"
  "udp_port FAIL +lose_frame_counts"
)

# readout_hold runs on its own testbench with the real fragment FIFO
bench_of() {      # test
  if [ "$1" = readout_hold ]; then echo tb_readout_hold; else echo tb_eth_port; fi
}

build_bench() {   # simulator, work folder, top module
  local sources=("${models[@]}" $eth_rtl "$root/sim/tb/rgmii_host.sv" "$here/$3.sv")
  [ "$3" = tb_eth_port ] || sources+=($fifo_rtl)
  mkdir -p "$2"
  if [ "$1" = verilator ]; then
    verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      "${defines[@]}" --top-module $3 -I"$here" -I"$rtl" -Mdir "$2" -o $3 "${sources[@]}" > "$2/build.log" 2>&1
  else
    iverilog -g2012 "${defines[@]}" -I "$here" -I "$rtl" -s $3 -o "$2/$3.vvp" "${sources[@]}" > "$2/build.log" 2>&1
  fi
}

# prints PASSED, FAILED or BROKEN
run_bench() {     # simulator, work folder, top module, log, plusargs
  local command simulator=$1 work=$2 top=$3 log=$4
  shift 4
  if [ "$simulator" = verilator ]; then
    command=("$work/$top")
  else
    command=(vvp -n "$work/$top.vvp")
  fi
  if [ ! -e "${command[-1]}" ]; then
    echo BROKEN
    return
  fi
  timeout 1800 "${command[@]}" "$@" > "$log" 2>&1
  local status=$? verdicts
  verdicts=$(grep -c "^TEST \(PASSED\|FAILED\)" "$log")
  if [ $status -ne 0 ] || [ "$verdicts" -ne 1 ]; then
    echo BROKEN
  elif grep -q "^TEST PASSED" "$log" && ! grep -q "^ERROR" "$log"; then
    echo PASSED
  elif grep -q "^TEST FAILED" "$log"; then
    echo FAILED
  else
    echo BROKEN
  fi
}

declare -A built
for simulator in $simulators; do
  work=$build/$simulator
  built=()

  for entry in "${runs[@]}"; do
    set -- $entry
    test=$1
    expected=$2
    shift 2
    if [ -n "$only" ] && [[ " $only " != *" $test "* ]]; then
      continue
    fi
    [ $self_checks -eq 1 ] || [ $expected = PASS ] || continue
    top=$(bench_of $test)
    bench_work=$work/$top
    if [ -z "${built[$top]:-}" ]; then
      built[$top]=1
      build_bench $simulator "$bench_work" $top || fail "$simulator build of $top, see $bench_work/build.log"
    fi
    log=$work/$test${1:+_${1#+}}.log
    verdict=$(run_bench $simulator "$bench_work" $top "$log" +test=$test "$@")
    summary=$(grep -m 1 "^checks:" "$log" 2> /dev/null)
    [ $expected = PASS ] && echo "$simulator $test $verdict" >> "$results"
    if [ "$verdict" = BROKEN ]; then
      fail "$simulator $test $*: no clean verdict, see $log"
    elif [ $expected = PASS ] && [ "$verdict" = PASSED ]; then
      pass "$simulator $test $* ($summary)"
    elif [ $expected = FAIL ] && [ "$verdict" = FAILED ]; then
      pass "$simulator $test $*, bad input caught ($(grep -m 1 "^ERROR" "$log" | cut -c1-90))"
    else
      fail "$simulator $test $*: expected $expected, see $log"
      grep -m 5 "^ERROR" "$log"
    fi
  done
done

finish
