#!/usr/bin/env bash
# runs every landing check in order and prints one line per check
set -u
cd "$(dirname "$0")/.."
mkdir -p build/tests
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local log=build/tests/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -20 "$log" | sed 's/^/    /'
  fi
}

check model make model-test
check cases make cases-check
check function make function
check unit-call-queue make unit-call-queue
check layout make layout
check floorplan-bad-input make check-floorplan-fails
check equivalence make equivalence
check early make early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
