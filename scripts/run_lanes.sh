#!/bin/bash
# Runs each argument, a list of make targets with optional NAME=value settings, as a lane
# of scripts/run_steps.sh beside the others. Each lane's log is printed when all have
# ended, and the run fails if any lane failed. LANE_LOGS names the folder of the logs.
logs=${LANE_LOGS:-build/lanes}
mkdir -p "$logs"
pids=()
lane=0
for steps in "$@"; do
  lane=$((lane + 1))
  # shellcheck disable=SC2086
  scripts/run_steps.sh $steps > "$logs/lane$lane.log" 2>&1 &
  pids+=($!)
  echo "lane $lane: $steps"
done

failed=0
lane=0
for pid in "${pids[@]}"; do
  lane=$((lane + 1))
  if ! wait "$pid"; then
    failed=$((failed + 1))
  fi
done

lane=0
for pid in "${pids[@]}"; do
  lane=$((lane + 1))
  echo "##### lane $lane"
  cat "$logs/lane$lane.log"
done
echo "##### summary"
grep -h "^=== .* in [0-9]* s$" "$logs"/lane*.log
grep -h "passed, .* failed$" "$logs"/lane*.log
echo "$failed of $lane lanes failed"
[ "$failed" -eq 0 ]
