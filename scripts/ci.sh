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
results=$logs/results.txt
: > "$results"

# A step that runs past its time fails. Steps may run side by side, so each
# writes its verdict to the results file.
run_step() {
  local name=$1 minutes=$2
  shift 2
  local log=$logs/$name.log
  local start=$SECONDS
  timeout --kill-after=30 $((minutes * 60)) "$@" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  if [ $status -eq 0 ]; then
    echo "PASS $name ($seconds s)" | tee -a "$results"
  else
    tail -25 "$log" | sed 's/^/    /'
    if [ $status -eq 124 ]; then
      echo "FAIL $name (timed out after $seconds s, log $log)" | tee -a "$results"
    else
      echo "FAIL $name (exit $status after $seconds s, log $log)" | tee -a "$results"
    fi
  fi
}

# wrc20: the sign-off groups that need only the sources, beside the wrc steps
wrc20_threads=$(( threads / 2 ))
run_step signoff-wrc20 15 signoff run signoff/wrc20.toml --only "$only" -j "$wrc20_threads" --out "$build/signoff/wrc20" &
wrc20_job=$!

# wrc
run_step signoff 15 signoff run "$config" --only "$only" -j "$threads" --out "$build/signoff/wrc"
run_step flow 15 make ci-flow
run_step equiv 20 make equiv
run_step early 20 make early
run_step floorplan 5 make check-floorplan
run_step checks 15 make check-scan-shift check-x-reset check-slvt
run_step equiv-release-2.1 10 make equiv-release-2.1
run_step equiv-wrc20-synth 10 make BLOCK=wrc20 equiv-synth

wait $wrc20_job
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 9 ]
