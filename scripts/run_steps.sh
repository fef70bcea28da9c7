#!/bin/sh
# Run make targets in turn and count them
# Targets joined by + run side by side, each into a log of its own that
# is printed once all of them have ended.
passed=0
failed=0
failures=""
mkdir -p build/ci_steps
for group in "$@"; do
  steps=$(echo "$group" | tr '+' ' ')
  start=$(date +%s)
  pids=""
  for step in $steps; do
    make --no-print-directory "$step" > "build/ci_steps/$step.log" 2>&1 &
    pids="$pids $!"
  done
  set -- $pids
  for step in $steps; do
    wait "$1"
    status=$?
    shift
    echo "== step $step"
    cat "build/ci_steps/$step.log"
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "pass $step ($(( $(date +%s) - start )) s)"
    else
      failed=$((failed + 1))
      failures="$failures $step"
      echo "FAIL $step ($(( $(date +%s) - start )) s)"
    fi
  done
done
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
