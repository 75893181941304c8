#!/usr/bin/env bash
# runs each ci step as a make target and counts the results
set -u

passed=0
failed=0
failures=()

for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  echo "=== $step: $result in $(( $(date +%s) - start )) s"
done

for step in "${failures[@]}"; do
  echo "failed: $step"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
