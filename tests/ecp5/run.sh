#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/sim/ecp5
simulators="verilator icarus"
build=${ECP5_BUILD:-$root/build/ecp5/run}

while getopts "m:s:b:" option; do
  case $option in
    m) models=$(cd "$OPTARG" && pwd) || exit 2 ;;
    s) simulators=$OPTARG ;;
    b) build=$OPTARG ;;
    *) echo "usage: $0 [-m model_dir] [-s simulators] [-b build_dir] [testbench ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(tb_ehxplll tb_eclksyncb tb_eclkbridgecs tb_clkdivf tb_delayf tb_iddrx1f tb_oddrx1f tb_iddrx2f tb_oddrx2f
         tb_gearbox_loopback tb_dp16kd tb_dp16kd_narrow tb_mult18x18d tb_usrmclk tb_ccu2c)
fi

# TOOLS AND FILES
failed=0
for simulator in $simulators; do
  case $simulator in
    verilator) command -v verilator >/dev/null || { echo "FAIL verilator not found"; failed=1; } ;;
    icarus) command -v iverilog >/dev/null && command -v vvp >/dev/null || { echo "FAIL iverilog or vvp not found"; failed=1; } ;;
    *) echo "FAIL unknown simulator $simulator"; failed=1 ;;
  esac
done

files=()
while read -r entry; do
  [ -n "$entry" ] || continue
  file=$models/$(basename "$entry")
  [ -f "$file" ] || { echo "FAIL missing model $file"; failed=1; }
  files+=("$file")
done < "$root/sim/ecp5/models.f"
[ ${#files[@]} -gt 0 ] || { echo "FAIL empty model list"; failed=1; }
[ $failed -eq 0 ] || exit 1

mkdir -p "$build"
passed=0
total=0

for test in "${tests[@]}"; do
  source_file=$root/tests/ecp5/$test.v
  for simulator in $simulators; do
    total=$((total + 1))
    work=$build/$simulator/$test
    rm -rf "$work"
    mkdir -p "$work"
    log=$work/run.log

    if [ ! -f "$source_file" ]; then
      echo "FAIL $simulator $test: no testbench $source_file"
      failed=1
      continue
    fi

    # BUILD
    if [ "$simulator" = verilator ]; then
      verilator --binary --timing --build-jobs 2 -Wno-ZERODLY -I"$root/tests/ecp5" \
        --top-module "$test" -Mdir "$work" -o "$test" "${files[@]}" "$source_file" > "$work/build.log" 2>&1
      built=$?
      command=("$work/$test")
    else
      iverilog -g2005 -I"$root/tests/ecp5" -s "$test" -o "$work/$test.vvp" \
        "${files[@]}" "$source_file" > "$work/build.log" 2>&1
      built=$?
      command=(vvp -n "$work/$test.vvp")
    fi
    if [ $built -ne 0 ]; then
      echo "FAIL $simulator $test: build failed, see $work/build.log"
      failed=1
      continue
    fi

    # RUN AND JUDGE
    timeout 600 "${command[@]}" > "$log" 2>&1
    status=$?
    result=$(grep -E "^RESULT $test (PASS|FAIL)" "$log")
    if [ $status -ne 0 ]; then
      echo "FAIL $simulator $test: exit status $status, see $log"
      failed=1
    elif [ "$(grep -c "^RESULT " "$log")" -ne 1 ] || ! echo "$result" | grep -qE "^RESULT $test PASS checks=[1-9][0-9]*$"; then
      echo "FAIL $simulator $test: ${result:-no result line}, see $log"
      grep -m 5 "^FAIL" "$log"
      failed=1
    elif grep -q "^FAIL" "$log"; then
      echo "FAIL $simulator $test: failed checks after the result line, see $log"
      failed=1
    else
      echo "PASS $simulator $test (${result##* })"
      passed=$((passed + 1))
    fi
  done
done

echo "$passed of $total runs passed"
[ $failed -eq 0 ] && [ $passed -eq $total ]
