#!/usr/bin/env bash
# Bad-input run of a check

set -u
name=$1
log=$2
pattern=$3
shift 3

echo "$name: running the check on a bad input, log in $log"
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

if [ "$status" -eq 0 ]; then
  echo "$name: FAIL, the check passed a bad input"
  exit 1
fi
if ! grep -E -q -- "$pattern" "$log"; then
  echo "$name: FAIL, the check failed (exit $status) but not on the planted fault ('$pattern')"
  tail -5 "$log"
  exit 1
fi
grep -E -- "$pattern" "$log" | head -3
echo "$name: PASS, the check rejected the bad input (exit $status)"
