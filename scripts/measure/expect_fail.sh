#!/usr/bin/env bash
# Usage: scripts/measure/expect_fail.sh REPORT PATTERN... -- COMMAND...
set -uo pipefail
report=$1
shift
patterns=()
while [[ $# -gt 0 && $1 != -- ]]; do
  patterns+=("$1")
  shift
done
shift

rm -f "$report"
if "$@" > /dev/null 2>&1; then
  echo "FAIL: passed a bad input: $*"
  exit 1
fi
if [[ ! -s $report ]]; then
  echo "FAIL: failed without writing $report: $*"
  exit 1
fi
for pattern in "${patterns[@]}"; do
  if ! grep -q -E -- "$pattern" "$report"; then
    echo "FAIL: $report does not hold '$pattern'"
    exit 1
  fi
done
echo "PASS: failed as expected, $report holds: ${patterns[*]}"
