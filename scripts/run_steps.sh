#!/bin/bash
# runs each make target, goes on after a failure, and ends with a count
passed=0
failed=0
failures=()
for step in "$@"; do
  echo "=== $step"
  start=$SECONDS
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "=== $step FAILED in $((SECONDS - start)) s"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
