#!/usr/bin/env bash
# Usage: tests/units/control/run.sh [-s "verilator icarus"] [-b build_dir] [-r rtl_dir] [-t "tests"] [-n]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/control
simulators="verilator icarus"
build=$root/build/eth_tests/control
rtl=$root/rtl
only=
self_checks=1

while getopts "s:b:r:t:n" option; do
  case $option in
    s) simulators=$OPTARG ;;
    b) build=$OPTARG ;;
    r) rtl=$(realpath "$OPTARG") ;;
    t) only=$OPTARG ;;
    n) self_checks=0 ;;
    *) echo "usage: $0 [-s simulators] [-b build_dir] [-r rtl_dir] [-t tests] [-n]" >&2; exit 2 ;;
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

control_rtl="$rtl/reset_sync.v $rtl/reg_file.v $rtl/delayed_pulse.v $rtl/settings_link.v $rtl/status_link.v $rtl/mdio_master.v"
control_rtl="$control_rtl $(ls "$rtl"/reg_*.v "$rtl"/flash_*.v 2> /dev/null | grep -v '/reg_file.v$' | tr '\n' ' ')"
timing_rtl="$rtl/reset_sync.v $rtl/timing_rx.v"
benches="$here/tb_reg_file.sv $here/control_tests.svh $here/spi_flash.sv $here/mdio_phy.sv $here/tb_timing_restart.v"
for file in $control_rtl $timing_rtl $benches flow/lint_waivers.vlt scripts/ecp5_stubs.py; do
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
   verilator --lint-only -Wall --default-language 1364-2005 -I"$rtl" --top-module reg_file \
     "$build/lint/ecp5_stubs.vlt" flow/lint_waivers.vlt $control_rtl -v "$build/lint/ecp5_stubs.v" \
     > "$build/lint/lint.log" 2>&1; then
  pass "lint reg_file"
else
  fail "lint reg_file, see $build/lint/lint.log"
fi

# TESTS
# bench, test name and plusargs. A run marked FAIL feeds a bad expectation into a test that
# the design passes, and passes only when the testbench reports it.
runs=(
  "tb_reg_file reset_values PASS"
  "tb_reg_file status_codes PASS"
  "tb_reg_file read_modify_write PASS"
  "tb_reg_file settings_event PASS"
  "tb_reg_file counter_clear PASS"
  "tb_reg_file clear_snapshot PASS"
  "tb_reg_file w1c PASS"
  "tb_reg_file first_access PASS"
  "tb_reg_file reset_in_acknowledge PASS"
  "tb_reg_file status_word PASS"
  "tb_reg_file addresses PASS"
  "tb_reg_file address_refusal PASS"
  "tb_reg_file flash PASS"
  "tb_reg_file mdio PASS"
  "tb_reg_file mdio_link_check PASS"
  "tb_reg_file reboot PASS"
  "tb_reg_file phy_reset PASS"
  "tb_reg_file phy_reset_single PASS"
  "tb_reg_file phy_reset_cancel PASS"
  "tb_reg_file phy_reset_after_commands PASS"
  "tb_reg_file phy_reset_again PASS"
  "tb_timing_restart timing_restart PASS"
  "tb_reg_file reset_values FAIL +wrong_reset_value"
  "tb_reg_file flash FAIL +wrong_identification"
  "tb_reg_file settings_event FAIL +wrong_tick"
  "tb_timing_restart timing_restart FAIL +expect_bcr"
  "tb_reg_file counter_clear FAIL +ignore_clear"
  "tb_reg_file clear_snapshot FAIL +ignore_clear"
  "tb_reg_file mdio FAIL +phy_address=4"
  "tb_reg_file mdio_link_check FAIL +phy_address=4"
  "tb_reg_file mdio_link_check FAIL +refuse_register_16"
  "tb_reg_file address_refusal FAIL +take_group_mac"
  "tb_reg_file address_refusal FAIL +refuse_ip_126"
  "tb_reg_file phy_reset FAIL +phy_length=1249998"
  "tb_reg_file phy_reset_single FAIL +phy_wait=125005"
  "tb_reg_file phy_reset_single FAIL +phy_length=1250003"
  "tb_reg_file phy_reset_cancel FAIL +no_cancel"
  "tb_reg_file phy_reset_after_commands FAIL +count_from_write"
)

build_bench() {   # simulator, bench, work folder
  mkdir -p "$3"
  local sources top=$2
  if [ "$2" = tb_timing_restart ]; then
    sources="$timing_rtl $here/tb_timing_restart.v"
  else
    sources="$control_rtl $here/spi_flash.sv $here/mdio_phy.sv $here/tb_reg_file.sv"
  fi
  if [ "$1" = verilator ]; then
    verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module $top -I"$here" -I"$rtl" -Mdir "$3" -o $top "${models[@]}" $sources \
      > "$3/build.log" 2>&1
  else
    iverilog -g2012 -I "$here" -I "$rtl" -s $top -o "$3/$top.vvp" "${models[@]}" $sources \
      > "$3/build.log" 2>&1
  fi
}

# prints PASSED, FAILED or BROKEN
run_bench() {     # simulator, work folder, bench, log, plusargs
  local command simulator=$1 work=$2 bench=$3 log=$4
  shift 4
  if [ "$simulator" = verilator ]; then
    command=("$work/$bench")
  else
    command=(vvp -n "$work/$bench.vvp")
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

for simulator in $simulators; do
  for bench in tb_reg_file tb_timing_restart; do
    build_bench $simulator $bench "$build/$simulator/$bench" ||
      fail "$simulator $bench build, see $build/$simulator/$bench/build.log"
  done

  for entry in "${runs[@]}"; do
    set -- $entry
    bench=$1
    test=$2
    expected=$3
    shift 3
    if [ -n "$only" ] && [[ " $only " != *" $test "* ]]; then
      continue
    fi
    [ $self_checks -eq 1 ] || [ $expected = PASS ] || continue
    # Icarus needs about 15 s per simulated ms, and every PHY reset test runs 22 ms or more.
    [[ "$simulator:$test" != icarus:phy_reset* ]] || continue
    work=$build/$simulator/$bench
    log=$build/$simulator/$test${1:+_${1#+}}.log
    verdict=$(run_bench $simulator "$work" $bench "$log" +test=$test "$@")
    summary=$(grep -m 1 "^checks:" "$log" 2> /dev/null)
    [ $expected = PASS ] && echo "$simulator $test $verdict" >> "$results"
    if [ "$verdict" = BROKEN ]; then
      fail "$simulator $test $*: no clean verdict, see $log"
    elif [ $expected = PASS ] && [ "$verdict" = PASSED ]; then
      pass "$simulator $test ($summary)"
    elif [ $expected = FAIL ] && [ "$verdict" = FAILED ]; then
      pass "$simulator $test $*, bad expectation caught ($(grep -m 1 "^ERROR" "$log" | cut -c1-90))"
    else
      fail "$simulator $test $*: expected $expected, see $log"
      grep -m 5 "^ERROR" "$log"
    fi
  done
done

finish
