#!/usr/bin/env bash
# Runs each CI step as its own make target, so that one failure does not hide
# the others, and closes with the count of passed and failed steps. A step
# that passes with a miss listed in signoff/pending (a line that starts with
# OPEN) is counted as passed and named among the open steps.
passed=0
failed=0
failures=()
open_steps=()
log=$(mktemp)
trap 'rm -f "$log"' EXIT
for step in "$@"; do
  echo "=== $step"
  if make --no-print-directory "$step" 2>&1 | tee "$log"; [ "${PIPESTATUS[0]}" -eq 0 ]; then
    passed=$((passed + 1))
    if grep -q '^OPEN ' "$log"; then
      open_steps+=("$step")
    fi
  else
    failed=$((failed + 1))
    failures+=("$step")
  fi
done
if [ "${#open_steps[@]}" -ne 0 ]; then
  echo "steps with misses listed in signoff/pending: ${open_steps[*]}"
fi
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed (${#open_steps[@]} with listed misses), $failed failed"
[ "$failed" -eq 0 ]
