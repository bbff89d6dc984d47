#!/usr/bin/env bash
# runs every landing check and prints one line per check
# the function checks take most of the time and run beside the others
set -u
cd "$(dirname "$0")/.."
mkdir -p build/tests
rm -f build/tests/*.result

check() {
  local name=$1
  shift
  local log=build/tests/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" > build/tests/$name.result
  else
    { echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"; tail -20 "$log" | sed 's/^/    /'; } > build/tests/$name.result
  fi
  cat build/tests/$name.result
}

names=(function model cases periods unit-call-queue unit-control unit-counters unit-emission unit-hmm unit-smoke layout floorplan-bad-input equivalence early
  compact-layout compact-floorplan-bad-input compact-equivalence compact-early)
check function make function &
function_job=$!

# both outlines lay out the same synthesized netlist, so it is made once before the compact placement starts
make synth > build/tests/synth.log 2>&1 || { echo "FAIL synthesis, last lines of build/tests/synth.log:"; tail -20 build/tests/synth.log; }
compact() {
  check compact-layout make OUTLINE=compact CPUS=8-14 layout
  check compact-floorplan-bad-input make OUTLINE=compact CPUS=8-14 check-floorplan-fails
  check compact-equivalence make OUTLINE=compact CPUS=8-14 equivalence
  check compact-early make OUTLINE=compact CPUS=8-14 early
}
compact &
compact_job=$!
check model make model-test
check cases make cases-check
check periods make periods-check periods-check-fails
check unit-call-queue make unit-call-queue
check unit-control make unit-control
check unit-counters make unit-counters
check unit-emission make unit-emission
check unit-hmm make unit-hmm
check unit-smoke make unit-smoke
check layout make layout
check floorplan-bad-input make check-floorplan-fails
check equivalence make equivalence
check early make early
wait $function_job $compact_job

passed=0
failed=0
for name in "${names[@]}"; do
  if [ ! -f build/tests/$name.result ]; then
    echo "FAIL $name: no result"
    failed=$((failed + 1))
  elif grep -q '^PASS' build/tests/$name.result; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
