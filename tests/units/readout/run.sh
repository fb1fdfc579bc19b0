#!/usr/bin/env bash
# Usage: tests/units/readout/run.sh [-s "verilator icarus"] [-b build_dir] [-r rtl_dir] [-t "scenarios"]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/readout
simulators="verilator icarus"
build=$root/build/readout_tests/run
rtl=$root/rtl
scenarios=

while getopts "s:b:r:t:" option; do
  case $option in
    s) simulators=$OPTARG ;;
    b) build=$OPTARG ;;
    r) rtl=$(realpath "$OPTARG") ;;
    t) scenarios=$OPTARG ;;
    *) echo "usage: $0 [-s simulators] [-b build_dir] [-r rtl_dir] [-t scenarios]" >&2; exit 2 ;;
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
for file in "$here/tb_readout.v" "$here/readout_dut.vh" "$here/readout_bench.py" rtl/event_scheduler.v \
            sim/ecp5/models.f; do
  [ -f "$file" ] || fail "missing $file"
done
[ $failed -eq 0 ] || finish

models=()
while read -r entry; do
  [ -n "$entry" ] || continue
  [ -f "$entry" ] || fail "missing model $entry"
  models+=("$root/$entry")
done < sim/ecp5/models.f
[ -n "$scenarios" ] || scenarios=$(python3 "$here/readout_bench.py" list)

# Both simulators build from one copy of the design, taken now.
rm -rf "$build"
mkdir -p "$build/stimulus" "$build/rtl"
cp "$rtl"/*.v "$rtl"/*.vh "$build/rtl/" 2> /dev/null
cp rtl/event_scheduler.v "$build/event_scheduler.v"
rtl=$build/rtl
design=$(python3 "$here/readout_bench.py" files --rtl "$rtl") || { fail "readout design files in $rtl"; finish; }

# STIMULUS
for scenario in $scenarios; do
  python3 "$here/readout_bench.py" stimulus $scenario --stimulus "$build/stimulus/$scenario.stim" \
    > "$build/stimulus/$scenario.log" 2>&1 || fail "stimulus $scenario, see $build/stimulus/$scenario.log"
done

build_bench() {   # simulator, work folder
  mkdir -p "$2"
  if [ "$1" = verilator ]; then
    verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
      -I"$here" -I"$rtl" --top-module tb_readout -Mdir "$2" -o tb_readout "${models[@]}" $design \
      "$build/event_scheduler.v" "$here/tb_readout.v" > "$2/build.log" 2>&1
  else
    iverilog -g2012 -I"$here" -I"$rtl" -s tb_readout -o "$2/tb_readout.vvp" "${models[@]}" $design \
      "$build/event_scheduler.v" "$here/tb_readout.v" > "$2/build.log" 2>&1
  fi
}

run_bench() {     # simulator, work folder, scenario
  local command
  if [ "$1" = verilator ]; then
    command=("$2/tb_readout")
  else
    command=(vvp -n "$2/tb_readout.vvp")
  fi
  [ -e "${command[-1]}" ] || return 1
  timeout 1800 "${command[@]}" +stimulus="$build/stimulus/$3.stim" +dump="$2/$3.dump" > "$2/$3.sim.log" 2>&1
}

# SCENARIOS
for simulator in $simulators; do
  work=$build/$simulator
  if ! build_bench $simulator "$work"; then
    fail "$simulator build, see $work/build.log"
    continue
  fi
  for scenario in $scenarios; do
    [ -f "$build/stimulus/$scenario.stim" ] || continue
    if ! run_bench $simulator "$work" $scenario; then
      fail "$simulator $scenario: simulation did not finish, see $work/$scenario.sim.log"
      continue
    fi
    if python3 "$here/readout_bench.py" check $scenario --dump "$work/$scenario.dump" \
         --stimulus "$build/stimulus/$scenario.stim" > "$work/$scenario.check" 2>&1; then
      pass "$simulator $scenario ($(grep -m 1 "info:" "$work/$scenario.check" | sed 's/^ *info: //'))"
    else
      fail "$simulator $scenario, see $work/$scenario.check"
      grep -m 6 "ERROR" "$work/$scenario.check"
    fi
  done
done

# CHECKER SELF-TEST
# A dump that passed is spoiled in four ways, and the check must refuse each copy.
first=${scenarios%% *}
for simulator in $simulators; do
  dump=$build/$simulator/$first.dump
  grep -q "^PASS" "$build/$simulator/$first.check" 2>/dev/null || continue
  for spoil in word fragment counter busy; do
    python3 - "$dump" "$dump.$spoil" $spoil <<'EOF'
import sys
source, target, spoil = sys.argv[1:]
lines = open(source).read().splitlines()
data = [index for index, line in enumerate(lines) if line.startswith("D ")]
if spoil == "word":
    fields = lines[data[0]].split()
    fields[-3] = f"{int(fields[-3], 16) ^ 0x10:08x}"
    lines[data[0]] = " ".join(fields)
elif spoil == "fragment":
    del lines[data[-1]]
elif spoil == "counter":
    lines = [line if not line.startswith("C ttype_late_count") else
             f"C ttype_late_count {int(line.split()[2], 16) + 1:x}" for line in lines]
else:
    busy = [index for index, line in enumerate(lines) if line.startswith("U ")]
    cycle = int(lines[busy[-1]].split()[1], 16) + 3000
    lines[busy[-1] + 1:busy[-1] + 1] = [f"U {cycle:x} 1", f"U {cycle + 400:x} 0"]
open(target, "w").write("\n".join(lines) + "\n")
EOF
    if python3 "$here/readout_bench.py" check $first --dump "$dump.$spoil" > "$dump.$spoil.check" 2>&1; then
      fail "$simulator check of $first takes a dump with a spoiled $spoil"
    else
      pass "$simulator check of $first refuses a spoiled $spoil ($(grep -m 1 ERROR "$dump.$spoil.check" | sed 's/^ *ERROR //' | cut -c1-70))"
    fi
  done
done

finish
