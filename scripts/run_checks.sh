#!/usr/bin/env bash
set -uo pipefail

passed=0
failed=0
failed_names=()

for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("$step")
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed checks: ${failed_names[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
