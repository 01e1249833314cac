#!/usr/bin/env bash
# Own checks

set -u -o pipefail
cd "$(dirname "$0")/.."

# Run each check on the design, or with --faults on its injected fault, where it must fail
if [ "${1:-}" = --faults ]; then
  shift
  RUNS=${*:-"clock_stop:truncated_gate clock_stop:corrupt_word clock_stop:restart_limit clock_stop:few_restarts four_state:undriven_irq
    cholesky_latency:short_limit"}
else
  RUNS=${*:-"clock_stop four_state cholesky_latency"}
fi
failed=""

for run in $RUNS; do
  check=${run%%:*}
  fault=""
  [ "$check" != "$run" ] && fault=${run#*:}
  echo "== check $check${fault:+ with fault $fault}"
  if [ ! -x "tests/$check/run.sh" ]; then
    echo "FAIL $check: tests/$check/run.sh missing"
    failed="$failed $run"
    continue
  fi
  log=$(mktemp)
  FAULT=$fault "tests/$check/run.sh" 2>&1 | tee "$log"
  status=$?
  if [ -z "$fault" ] && [ $status -ne 0 ]; then
    failed="$failed $run"
  elif [ -n "$fault" ] && { [ $status -eq 0 ] || ! grep -Eq "^FAIL $check: [0-9]+ errors" "$log"; }; then
    echo "FAIL $check did not fail on its verdict with fault $fault"
    failed="$failed $run"
  fi
  rm -f "$log"
done

# Summarize
if [ -n "$failed" ]; then
  echo "FAIL own checks:$failed"
  exit 1
fi
echo "PASS own checks: "$RUNS
