#!/bin/sh
# usage: run.sh [build folder]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/murphi}
mkdir -p "$build"
build=$(cd "$build" && pwd)

command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

time_limit=300
jobs=4

# name|model|expected result|rumur option|constants
# A run that expects a counterexample has one design rule turned off and
# runs on one thread, so that it reports the shortest trace. Pipeline runs
# that look for a safety counterexample skip the drain search, which only
# the liveness check needs.
checks='
messages_bias|messages.m|pass||
messages_filter|messages.m|pass||BIAS_SETS=2 DEVICE_SLOTS=1
pipeline_rmw|pipeline.m|pass||
pipeline_order|pipeline.m|pass||LINE_COUNT=1 LANE_DEPTH=2
pipeline_page|pipeline.m|pass||LINES_PER_PAGE=2 FILTER_SETS=2
pipeline_buffer|pipeline.m|pass||LINE_COUNT=1 BACKGROUND=true
pipeline_slots|pipeline.m|pass||LINE_COUNT=3 FILTER_SETS=3 TRACKER_ENTRIES=3 FLIP_SLOTS=2 DEVICE_LINES=0 HOST_EVICTS=false
pipeline_rmw_ahead|pipeline.m|pass||START_AHEAD=true
pipeline_slots_ahead|pipeline.m|pass||LINE_COUNT=3 FILTER_SETS=3 TRACKER_ENTRIES=3 FLIP_SLOTS=2 DEVICE_LINES=0 HOST_EVICTS=false START_AHEAD=true
pipeline_foreign_starts|pipeline.m|pass||LINES_PER_PAGE=2 FILTER_SETS=2 START_AHEAD=true FOREIGN_STARTS=true
messages_birsp_data|messages.m|device read returns stale data||RULE_BIRSP_DATA=false
messages_snoop_write_first|messages.m|device read returns stale data||RULE_SNOOP_WRITE_FIRST=false
messages_dirty_evict_no_write|messages.m|latest value of every line is kept||RULE_DIRTY_EVICT_NO_WRITE=false
messages_spine_order|messages.m|out of arrival order||RULE_SPINE_ORDER=false
messages_oldest_head|messages.m|out of arrival order||RULE_OLDEST_HEAD=false
messages_bisnp_behind_rsp|messages.m|neither holds nor evicts||RULE_BISNP_BEHIND_RSP=false
messages_victim_at_start|messages.m|lies in a host-bias page||RULE_VICTIM_AT_START=false
messages_one_flip_per_set|messages.m|lies in a host-bias page||RULE_ONE_FLIP_PER_SET=false
messages_skip_held_flip|messages.m|lies in a host-bias page||RULE_SKIP_HELD_FLIP=false
messages_two_phase_insert|messages.m|lies in a host-bias page||RULE_TWO_PHASE_INSERT=false
messages_eviction_guard|messages.m|lies in a host-bias page||RULE_EVICTION_GUARD=false BIAS_SETS=2 DEVICE_SLOTS=1
messages_flip_channel|messages.m|deadlock||RULE_FLIP_CHANNEL=false
messages_flip_channel_liveness|messages.m|liveness property|--deadlock-detection=off|RULE_FLIP_CHANNEL=false DEVICE_SLOTS=1
pipeline_set_conflict|pipeline.m|lookup read||RULE_SET_CONFLICT=false DRAIN_CYCLES=0
pipeline_buffer_hold|pipeline.m|write buffer overflow||RULE_BUFFER_HOLD=false LINE_COUNT=1 BACKGROUND=true DRAIN_CYCLES=0
pipeline_oldest_head|pipeline.m|out of arrival order||RULE_OLDEST_HEAD=false DRAIN_CYCLES=0
pipeline_replay_order|pipeline.m|out of arrival order||RULE_REPLAY_ORDER=false DRAIN_CYCLES=0
pipeline_eviction_compare|pipeline.m|second BISnp owed||RULE_EVICTION_COMPARE=false DRAIN_CYCLES=0
pipeline_page_compare|pipeline.m|lies in a host-bias page||RULE_PAGE_COMPARE=false LINES_PER_PAGE=2 FILTER_SETS=2 DRAIN_CYCLES=0
pipeline_flip_channel|pipeline.m|deadlock||RULE_FLIP_CHANNEL=false LINE_COUNT=1 LANE_DEPTH=2 DRAIN_CYCLES=0
pipeline_any_start|pipeline.m|flip slot only while every slot is held||RULE_ANY_START=false LINE_COUNT=3 FILTER_SETS=3 TRACKER_ENTRIES=3 FLIP_SLOTS=2 DEVICE_LINES=0 HOST_EVICTS=false DRAIN_CYCLES=0
pipeline_queued_start|pipeline.m|leaves a request of its page and direction held||RULE_QUEUED_START=false START_AHEAD=true FOREIGN_STARTS=true LINE_COUNT=1 DRAIN_CYCLES=0
pipeline_flip_channel_liveness|pipeline.m|liveness property|--deadlock-detection=off|RULE_FLIP_CHANNEL=false LINE_COUNT=1 LANE_DEPTH=2
'

# write each variant
echo "$checks" | while IFS='|' read -r name model expect option constants; do
  [ -n "$name" ] || continue
  cp "$here/$model" "$build/$name.m"
  for setting in $constants; do
    constant=${setting%%=*}
    grep -q "^  $constant: .*;" "$build/$name.m" || { echo "$name: no constant $constant"; exit 1; }
    sed -i "s/^  $constant: .*;/  $constant: ${setting#*=};/" "$build/$name.m"
  done
  threads=4
  [ "$expect" = pass ] || threads=1
  echo "--threads $threads $option" > "$build/$name.options"
  rm -f "$build/$name"
done

# generate and compile four at a time
echo "$checks" | cut -d'|' -f1 | grep . | xargs -P "$jobs" -I NAME sh -c '
  rumur $(cat "$1/NAME.options") --output "$1/NAME.c" "$1/NAME.m" > "$1/NAME.build.log" 2>&1 &&
  cc -O2 -mcx16 -o "$1/NAME" "$1/NAME.c" -lpthread >> "$1/NAME.build.log" 2>&1 ||
  echo "NAME: build failed, see $1/NAME.build.log"
' sh "$build"

# run
failures=0
summary="$build/summary.txt"
: > "$summary"
printf '%-34s %10s %6s  %s\n' check states seconds result | tee -a "$summary"
while IFS='|' read -r name model expect option constants; do
  [ -n "$name" ] || continue
  status=0
  start=$(date +%s)
  if [ -x "$build/$name" ]; then
    timeout "$time_limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  else
    echo "not built" > "$build/$name.log"
    status=127
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")
  found=$(grep -A2 'error trace for' "$build/$name.log" | grep -v '^[[:space:]]*$' | sed -n 2p | sed 's/^[[:space:]]*//')
  if grep -q 'liveness property' "$build/$name.log"; then
    found=$(grep -m1 'liveness property' "$build/$name.log" | sed 's/^[[:space:]]*//')
  fi

  if [ "$status" -eq 124 ]; then
    result="FAIL, over $time_limit s"
  elif [ "$status" -eq 127 ]; then
    result="FAIL, not built"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
      result=pass
    else
      result="FAIL, $found"
    fi
  elif [ "$status" -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
    result="counterexample, $found"
  else
    result="FAIL, expected $expect"
  fi

  case "$result" in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  printf '%-34s %10s %6s  %s\n' "$name" "${states:-?}" "$seconds" "$result" | tee -a "$summary"
done <<EOF
$checks
EOF

if [ "$failures" -ne 0 ]; then
  echo "$failures model checks failed, logs in $build"
  exit 1
fi
echo "all model checks passed, logs in $build"
