#!/usr/bin/env bash
# Runs each CI step as its own make target, so that one failure does not hide
# the others, and closes with the count of passed and failed steps.
passed=0
failed=0
failures=()
for step in "$@"; do
  echo "=== $step"
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
