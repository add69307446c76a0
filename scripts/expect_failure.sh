#!/usr/bin/env bash
set -uo pipefail

verdict=$1
detail=$2
shift 2

# The check must fail, and fail for the planted fault rather than for a
# missing tool or file.
output=$("$@" 2>&1)
status=$?
echo "$output" | tail -n 12
last=$(echo "$output" | grep -v "^make\(\[[0-9]*\]\)\?: " | grep -v "^\s*$" | tail -n 1)

if [ $status -eq 0 ]; then
  echo "FAULT NOT FOUND: the check passed on its bad input"
  exit 1
fi
if [[ $last != "$verdict"* ]]; then
  echo "FAULT NOT FOUND: the check stopped without its verdict ($last)"
  exit 1
fi
if ! echo "$output" | grep -Eq -- "$detail"; then
  echo "FAULT NOT FOUND: the check failed, but not with '$detail'"
  exit 1
fi
echo "FAULT FOUND: $verdict, as expected"
