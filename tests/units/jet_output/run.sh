#!/usr/bin/env bash
# Usage: tests/units/jet_output/run.sh [-s "verilator icarus"] [-b build_dir] [-d design.v] [-n]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/jet_output
simulators="verilator icarus"
build=$root/build/jetout/run
design=
mutants_on=1

while getopts "s:b:d:n" option; do
  case $option in
    s) simulators=$OPTARG ;;
    b) build=$OPTARG ;;
    d) design=$(realpath "$OPTARG") ;;
    n) mutants_on=0 ;;
    *) echo "usage: $0 [-s simulators] [-b build_dir] [-d design.v] [-n]" >&2; exit 2 ;;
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
for file in ${design:-rtl/jet_record.v rtl/jet_output.v} rtl/recip_table.vh scripts/gen_recip_table.py scripts/ecp5_stubs.py \
            "$here/tb_jet_output.v" "$here/jet_output_events.py"; do
  [ -f "$file" ] || fail "missing $file"
done
[ $failed -eq 0 ] || finish

rm -rf "$build"
mkdir -p "$build/cases" "$build/lint"

# The record logic and its lane wrapper are tested as one source, so that a planted fault can
# land in either file.
if [ -z "$design" ]; then
  design=$build/jet_output_design.v
  cat rtl/jet_record.v rtl/jet_output.v > "$design"
fi

# RECIPROCAL TABLE AGAINST THE MODEL
if python3 scripts/gen_recip_table.py -o "$build/recip_table.vh" > "$build/recip_table.log" 2>&1 &&
   cmp -s "$build/recip_table.vh" rtl/recip_table.vh; then
  pass "rtl/recip_table.vh matches the model's reciprocal"
else
  fail "rtl/recip_table.vh differs from scripts/gen_recip_table.py output, see $build/recip_table.log"
fi

# LINT
if python3 scripts/ecp5_stubs.py --output "$build/lint/ecp5_stubs.v" --config "$build/lint/ecp5_stubs.vlt" \
     > "$build/lint/stubs.log" 2>&1 &&
   verilator --lint-only -Wall -Wno-DECLFILENAME --default-language 1364-2005 -Irtl --top-module jet_output \
     "$build/lint/ecp5_stubs.vlt" "$design" -v "$build/lint/ecp5_stubs.v" > "$build/lint/lint.log" 2>&1; then
  pass "lint $design"
else
  fail "lint $design, see $build/lint/lint.log"
fi

# SCHEDULES
# A run marked FAIL feeds a bad expectation into a copy of a suite that the design passes.
# It passes only when the testbench reports the planted error kind. Suites ending in _93 take
# the jets from the gather in cycle 93 and n from cycle 88, the other end of what it may do.
suites="directed model random reset stop0 stop1 directed_93 model_93 random_93"
suites="$suites bad_lane bad_pins bad_stop bad_entry bad_density"
for suite in $suites; do
  case $suite in
    *_93) arguments="${suite%_93} --jets-cycle 93" ;;
    *) arguments=$suite ;;
  esac
  python3 "$here/jet_output_events.py" $arguments -o "$build/cases/$suite.vec" > "$build/cases/$suite.log" 2>&1 \
    || fail "schedule $suite, see $build/cases/$suite.log"
done

runs=(
  "directed PASS"
  "model PASS"
  "random PASS"
  "reset PASS"
  "stop0 PASS"
  "stop1 PASS"
  "directed_93 PASS"
  "model_93 PASS"
  "random_93 PASS"
  "bad_lane FAIL lane_word directed"
  "bad_pins FAIL pins directed"
  "bad_stop FAIL frozen stop1"
  "bad_entry FAIL entry directed"
  "bad_density FAIL density directed"
)

build_bench() {   # simulator, work folder, jet_output source
  mkdir -p "$2"
  if [ "$1" = verilator ]; then
    verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -Irtl --top-module tb_jet_output -Mdir "$2" -o tb_jet_output "${models[@]}" "$3" \
      "$here/tb_jet_output.v" > "$2/build.log" 2>&1
  else
    iverilog -g2012 -Irtl -s tb_jet_output -o "$2/tb_jet_output.vvp" "${models[@]}" "$3" \
      "$here/tb_jet_output.v" > "$2/build.log" 2>&1
  fi
}

run_bench() {     # simulator, work folder, suite, log; prints PASSED, FAILED or BROKEN
  local command
  if [ "$1" = verilator ]; then
    command=("$2/tb_jet_output")
  else
    command=(vvp -n "$2/tb_jet_output.vvp")
  fi
  if [ ! -e "${command[-1]}" ] || [ ! -f "$build/cases/$3.vec" ]; then
    echo BROKEN
    return
  fi
  timeout 900 "${command[@]}" +schedule="$build/cases/$3.vec" > "$4" 2>&1
  local status=$? verdicts
  verdicts=$(grep -c "^TEST \(PASSED\|FAILED\)" "$4")
  if [ $status -ne 0 ] || [ "$verdicts" -ne 1 ]; then
    echo BROKEN
  elif grep -q "^TEST PASSED" "$4" && ! grep -q "^ERROR" "$4"; then
    echo PASSED
  elif grep -q "^TEST FAILED" "$4"; then
    echo FAILED
  else
    echo BROKEN
  fi
}

declare -A clean
for simulator in $simulators; do
  work=$build/$simulator
  build_bench $simulator "$work" "$design" || fail "$simulator build, see $work/build.log"

  for entry in "${runs[@]}"; do
    set -- $entry
    suite=$1
    expected=$2
    kind=${3:-}
    base=${4:-}
    log=$work/$suite.log
    if [ -n "$base" ] && [ "${clean[$simulator:$base]}" != PASSED ]; then
      fail "$simulator $suite not judged, the design fails $base"
      continue
    fi
    verdict=$(run_bench $simulator "$work" $suite "$log")
    clean[$simulator:$suite]=$verdict
    summary=$(grep -m 1 "^checks:" "$log" 2>/dev/null)
    if [ "$verdict" = BROKEN ]; then
      fail "$simulator $suite: no clean verdict, see $log"
    elif [ $expected = PASS ] && [ "$verdict" = PASSED ]; then
      pass "$simulator $suite ($summary)"
    elif [ $expected = FAIL ] && [ "$verdict" = FAILED ] && grep -q "^ERROR $kind\$" "$log"; then
      pass "$simulator $suite, bad expectation caught ($(grep -m 1 -A 1 "^ERROR $kind\$" "$log" | tail -1 | cut -c1-80))"
    else
      fail "$simulator $suite: expected $expected${kind:+ with $kind}, see $log"
      grep -m 6 -A 1 "^ERROR" "$log"
    fi
  done
done

# PLANTED FAULTS
# Each copy of the design carries one fault and must fail a suite that the design passes.
# The first two move a step of the schedule by one cycle.
mutants=(
  "record_late@@parameter HEADER_TICK = 7'd35@@parameter HEADER_TICK = 7'd36"
  "sum_load_late@@if (uncovered_sum_load)@@if (stage[0])"
  "product_input_late@@.CE0(uncovered_sum_load),@@.CE0(stage[0]),"
  "entry_count@@event_uncovered_count <= uncovered_count;@@event_uncovered_count <= uncovered_count - 10'd1;"
  "density_rounding@@+ {24'd0, scaled[0]};@@+ 25'd0;"
  "rank_tie@@subtracted[other] >= subtracted[rank_jet]@@subtracted[other] > subtracted[rank_jet]"
  "pileup_rounding@@sum_jet[subtract_jet], 6'd31}@@sum_jet[subtract_jet], 6'd32}"
  "zero_clamp@@else if (difference[21])@@else if (1'b0)"
  "density_clamp@@rounded[24:14] != 11'd0@@rounded[24:15] != 10'd0"
  "busy_sample@@busy_event       <= busy_current;@@busy_event       <= busy_level;"
  "area_class_4@@5'd4,  5'd15: area_class = 3'd4;@@5'd4,  5'd15: area_class = 3'd5;"
  "area_80@@5'd4,  5'd15: area_value = 7'd80;@@5'd4,  5'd15: area_value = 7'd81;"
  "lane_order@@.D0(lane_word[4*lane + 3]), .D1(lane_word[4*lane + 2]),@@.D0(lane_word[4*lane + 2]), .D1(lane_word[4*lane + 3]),"
  "group_clock@@.ECLK(tx_eclk[lane / 5])@@.ECLK(tx_eclk[0])"
)
case " $simulators " in
  *" icarus "*) mutant_simulator=icarus ;;
  *) mutant_simulator=verilator ;;
esac
[ $mutants_on -eq 1 ] || mutants=()

for entry in "${mutants[@]}"; do
  name=${entry%%@@*}
  rest=${entry#*@@}
  from=${rest%%@@*}
  to=${rest#*@@}
  work=$build/mutants/$name
  mkdir -p "$work"
  if ! python3 - "$design" "$work/jet_output.v" "$from" "$to" > "$work/plant.log" 2>&1 <<'EOF'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"'{old}' occurs {text.count(old)} times")
open(target, "w").write(text.replace(old, new))
EOF
  then
    fail "mutant $name not planted, see $work/plant.log"
    continue
  fi
  build_bench $mutant_simulator "$work" "$work/jet_output.v" || { fail "mutant $name build, see $work/build.log"; continue; }
  caught=""
  judged=0
  for suite in directed random reset stop0 stop1; do
    [ "${clean[$mutant_simulator:$suite]:-}" = PASSED ] || continue
    judged=1
    verdict=$(run_bench $mutant_simulator "$work" $suite "$work/$suite.log")
    if [ "$verdict" = BROKEN ]; then
      caught=""
      fail "mutant $name $suite: no clean verdict, see $work/$suite.log"
      break
    elif [ "$verdict" = FAILED ]; then
      caught=$suite
      break
    fi
  done
  if [ -n "$caught" ]; then
    pass "mutant $name caught by $caught ($(grep -m 1 "^errors:" "$work/$caught.log"))"
  elif [ $judged -eq 0 ]; then
    fail "mutant $name not judged, the design itself fails every suite in $mutant_simulator"
  elif [ "$verdict" != BROKEN ]; then
    fail "mutant $name passed every suite"
  fi
done

finish
