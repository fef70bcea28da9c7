#!/bin/sh
# Run make targets in turn and count them
passed=0
failed=0
failures=""
for step in "$@"; do
  echo "== step $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "pass $step ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $step"
    echo "FAIL $step ($(( $(date +%s) - start )) s)"
  fi
done
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
