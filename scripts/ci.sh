#!/usr/bin/env bash
# Checks of every landing. A failed step does not stop the others, so each one reports.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${THREADS:-8}
config=${SIGNOFF_CONFIG:-signoff/wrc.toml}
only=${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}

if [ -z "${HOME:-}" ] || [ ! -w "${HOME}" ]; then
  HOME=$(mktemp -d)
fi
export HOME
export OMP_NUM_THREADS=$threads

logs=$build/ci
mkdir -p "$logs"
passed=0
failed=0

# A step that runs past its time fails.
run_step() {
  local name=$1 minutes=$2
  shift 2
  local log=$logs/$name.log
  local start=$SECONDS
  timeout --kill-after=30 $((minutes * 60)) "$@" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    tail -25 "$log" | sed 's/^/    /'
    if [ $status -eq 124 ]; then
      echo "FAIL $name (timed out after $seconds s, log $log)"
    else
      echo "FAIL $name (exit $status after $seconds s, log $log)"
    fi
  fi
}

run_step signoff 15 signoff run "$config" --only "$only" -j "$threads" --out "$build/signoff/wrc"
run_step flow 15 make ci-flow
run_step equiv 20 make equiv
run_step early 20 make early
run_step floorplan 5 make check-floorplan
run_step checks 15 make check-scan-shift check-x-reset check-slvt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
