#!/usr/bin/env bash
set -uo pipefail

# With --parallel every step starts at once and its output is shown when all
# have ended; otherwise the steps run in turn.
parallel=0
if [ "${1:-}" = "--parallel" ]; then
  parallel=1
  shift
fi

log_dir=${CHECK_LOG_DIR:-build/check-logs}
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

run_step() {
  local step=$1
  local start
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    echo "=== $step passed in $(( $(date +%s) - start )) s"
    return 0
  fi
  echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  return 1
}

count() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names+=("$1")
  fi
}

if [ "$parallel" -eq 1 ]; then
  declare -A pids
  for step in "$@"; do
    run_step "$step" > "$log_dir/$step.log" 2>&1 &
    pids[$step]=$!
  done
  for step in "$@"; do
    wait "${pids[$step]}"
    status=$?
    echo "=== $step"
    cat "$log_dir/$step.log"
    count "$step" "$status"
  done
else
  for step in "$@"; do
    echo "=== $step"
    run_step "$step"
    count "$step" $?
  done
fi

if [ "$failed" -gt 0 ]; then
  echo "failed checks: ${failed_names[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
