#!/usr/bin/env bash
# Usage: tests/units/readout/faults.sh [-s verilator|icarus] [-b build_dir]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/readout
simulator=verilator
build=$root/build/readout_tests/faults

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
missed=0
pass() { echo "PASS $*"; passed=$((passed + 1)); }
fail() { echo "FAIL $*"; failed=$((failed + 1)); }

# FAULTS
# Name, scenarios, file, text and replacement, split by @@, with \\n for a new line. Each
# fault is the one that the table of planned tests names for its test.
faults=(
  "publish_in_one_step@@fifo_pointer@@fragment_fifo.v@@            published           <= published + 12'd1;\\n            fragment_write_gray <= to_gray(published + 12'd1);@@            published           <= base;\\n            fragment_write_gray <= to_gray(base);"
  "copy_suppresses_zeros@@worst_zs worst_raw@@event_buffer.v@@                .write_enable (copy_write),@@                .write_enable (copy_write && copy_frame_data[9*block +: 9] != 9'd0),"
  "timeout_one_short@@trigger_type@@ttype_match.v@@    wire [17:0] push_deadline = crossing + {2'd0, ttype_timeout};@@    wire [17:0] push_deadline = crossing + {2'd0, ttype_timeout} - 18'd1;"
  "ecr_resets_published@@event_counter_reset@@fragment_fifo.v@@        end else if (published != base) begin@@        end else if (abort) begin\\n            published           <= 12'd0;\\n            fragment_write_gray <= 12'd0;\\n        end else if (published != base) begin"
  "word_flag_without_clear_level@@busy@@busy_control.v@@    wire word_off = fifo_words < busy_words_on && fifo_words < busy_words_off;@@    wire word_off = fifo_words < busy_words_on;"
  "write_side_left_out_of_eth_reset@@reset_eth@@fragment_fifo.v@@    wire write_reset_cause = rst | eth_reset_seen;@@    wire write_reset_cause = rst;"
  "queue_of_32_entries@@queue_depth@@accept_control.v@@            queue_full     <= build_depth == 7'd64;@@            queue_full     <= build_depth == 7'd32;"
  "room_for_the_whole_fragment@@slot_timing@@fragment_builder.v@@            TOWERS:  fits = raw ? above(space_raw, 4'd9) : above(space_next, 4'd1);@@            TOWERS:  fits = raw ? above(space_raw, 4'd9) : !space_next[12] && space_next > 13'd351;"
  "chain_with_a_busy_hold@@fifo_pointer@@fragment_builder.v@@    wire chain = !raw && state == TOWERS && !load_full && hold_words <= 5'd4 && room_far;@@    wire chain = !raw && state == TOWERS && !load_full && room_far;"
  "every_pair_index_read@@busy_words_zs@@fragment_builder.v@@                    group_pending <= raw ? 16'h01FF : frame_groups;@@                    group_pending <= raw ? 16'h01FF : 16'hFFFF;"
  "own_flag_without_bypass@@lost_types_foreign@@ttype_match.v@@    wire own_flag_now = flag_write_1 && flag_address_1 == read_address_2 ? flag_value_1 :\\n                        flag_write_2 && flag_address_2 == read_address_2 ? flag_value_2 :\\n                        own_read_last;@@    wire own_flag_now = own_read_last;"
  "own_flag_written_for_own_accepts_only@@lost_types_foreign@@ttype_match.v@@        if (accept)\\n            own_flag[push_l1id[13:0]] <= push;@@        if (push)\\n            own_flag[push_l1id[13:0]] <= push;"
  "flag_window_one_short@@own_window@@ttype_match.v@@            in_window    <= behind <= OWN_WINDOW;@@            in_window    <= behind < OWN_WINDOW;"
  "expiry_in_the_cycle_before_a_message@@lost_types_foreign trigger_type@@ttype_match.v@@    wire expire = head_present && head_late && head_checked == type_pointer && !message_delay[4];@@    wire expire = head_present && head_late && head_checked == type_pointer;"
  "head_never_expires@@no_types@@ttype_match.v@@    wire expire = head_present && head_late && head_checked == type_pointer && !message_delay[4];@@    wire expire = 1'b0;"
  "old_message_late_only_outside_the_window@@lost_types@@ttype_match.v@@&& (own_before || !in_window);@@&& !in_window;"
  "old_message_late_only_by_its_flag@@own_window@@ttype_match.v@@&& (own_before || !in_window);@@&& own_before;"
)

# Faults that no scenario can catch, with the same fields. Each is run all the same and
# reported as a miss when it passes. Accepts and messages reach ttype_match at one phase of
# the crossing, so an own flag is written two cycles plus a whole number of crossings before
# a message, never three cycles, and the older bypass never decides a message.
misses=(
  "own_flag_without_older_bypass@@lost_types_foreign own_window@@ttype_match.v@@                        flag_write_2 && flag_address_2 == read_address_2 ? flag_value_2 :@@                        1'b0 ? flag_value_2 :"
)

# CLEAN DESIGN
# A test judges its fault only when the unchanged design passes it.
scenarios=$(for entry in "${faults[@]}" "${misses[@]}"; do rest=${entry#*@@}; echo "${rest%%@@*}"; done | tr ' ' '\n' | sort -u | tr '\n' ' ')
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
"$here/run.sh" -s $simulator -b "$build/clean" -r "$build/rtl" -t "$scenarios" > "$build/clean.log" 2>&1
declare -A clean
for scenario in $scenarios; do
  if grep -q "^PASS $simulator $scenario " "$build/clean.log"; then
    clean[$scenario]=1
  else
    clean[$scenario]=0
  fi
done

for entry in "${faults[@]}" "${misses[@]/#/miss@@}"; do
  listed_miss=0
  if [[ $entry == miss@@* ]]; then
    listed_miss=1
    entry=${entry#miss@@}
  fi
  name=${entry%%@@*}; rest=${entry#*@@}
  tests=${rest%%@@*}; rest=${rest#*@@}
  file=${rest%%@@*}; rest=${rest#*@@}
  text=${rest%%@@*}; replacement=${rest#*@@}
  work=$build/$name
  mkdir -p "$work"
  cp -r "$build/rtl" "$work/rtl"
  if ! python3 - "$work/rtl/$file" "$text" "$replacement" > "$work/plant.log" 2>&1 <<'EOF'
import re
import sys
path, old, new = sys.argv[1:]
old, new = old.replace("\\n", "\n"), new.replace("\\n", "\n")
source = open(path).read()
# spacing inside a line may differ from the table, line breaks may not
pattern = re.compile(r"[ \t]+".join(re.escape(part) for part in re.split(r"[ \t]+", old)))
found = pattern.findall(source)
if len(found) != 1:
    sys.exit(f"the text occurs {len(found)} times in {path}")
open(path, "w").write(pattern.sub(lambda match: new, source))
EOF
  then
    fail "$name not planted, see $work/plant.log"
    continue
  fi
  diff "$build/rtl/$file" "$work/rtl/$file" >> "$work/plant.log"
  judged=""
  for scenario in $tests; do
    [ "${clean[$scenario]}" = 1 ] && judged="$judged $scenario"
  done
  if [ -z "$judged" ]; then
    fail "$name not judged, the design itself fails $tests"
    continue
  fi
  "$here/run.sh" -s $simulator -b "$work/run" -r "$work/rtl" -t "${judged# }" > "$work/run.log" 2>&1
  caught=$(grep -o "^FAIL $simulator [a-z_]*, see" "$work/run.log" | awk '{print $3}' | tr -d , | tr '\n' ' ')
  if grep -q "build, see" "$work/run.log"; then
    fail "$name does not build, see $work/run.log"
  elif [ -n "$caught" ]; then
    pass "$name caught by ${caught% }: $(grep -m 1 "ERROR" "$work/run.log" | sed 's/^ *ERROR //' | cut -c1-90)"
  elif [ $listed_miss = 1 ]; then
    echo "MISS $name passed${judged}, listed as a miss"
    missed=$((missed + 1))
  else
    fail "$name passed${judged}"
  fi
done

echo "$passed passed, $failed failed, $missed listed misses not caught"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
