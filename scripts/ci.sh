#!/usr/bin/env bash
# Runs make targets and counts the results. Each argument is a group of
# steps joined by '+', run in order; the groups run side by side, each
# into a log of its own, which is printed once every group has ended.
set -u

logs=${CI_LOGS:-build/ci}
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result

run_group() {
  local group=$1 log=$2 step start result
  for step in ${group//+/ }; do
    echo "=== $step"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
      result=pass
    else
      result=FAIL
    fi
    echo "=== $step: $result in $(( $(date +%s) - start )) s"
    echo "$step $result" >> "$log.result"
  done > "$log" 2>&1
}

start=$(date +%s)
index=0
pids=()
for group in "$@"; do
  index=$((index + 1))
  : > "$logs/group$index.log.result"
  run_group "$group" "$logs/group$index.log" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

passed=0
failed=0
failures=()
for index in $(seq 1 $#); do
  cat "$logs/group$index.log"
  while read -r step result; do
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$step")
    fi
  done < "$logs/group$index.log.result"
done

grep -h '^=== .* in [0-9]* s$' "$logs"/group*.log
for step in "${failures[@]}"; do
  echo "failed: $step"
done
expected=0
for group in "$@"; do
  expected=$((expected + $(echo "${group//+/ }" | wc -w)))
done
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) of $expected steps reported a result"
  failed=$((failed + 1))
fi
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
