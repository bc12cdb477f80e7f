#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous integration steps, with a pass/fail count
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Runs one step, keeps its log, and stops at the first failure, since the
# later steps build on the earlier ones.
step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 30 "$log"
    summary
    exit 1
  fi
}

summary() {
  echo "ci: ${failures[*]:-no failure}"
  echo "ci: $passed passed, $failed failed"
}

mkdir -p build/ci

# function checks
step test            make test
step mutants         make mutants

# partition: synthesis to GDS
step synth-part      make synth-part
step place-part      make place-part
step early-part      make early-part
step route-part      make final-part
step check-route     make check-route-part
step conformance     make conformance
step scan-part       make scan-part
step equiv-part      make equiv-part-final
step abstract-part   make abstract-part

# reset behaviour of the RTL in four states
step four-state      make four-state

# top: synthesis to GDS
step synth-top       make synth-top
step early-top       make early-top
step place-top       make place-top
step cts-top         make cts-top
step route-global-top make route-global-top
step route-top       make final-top
step check-route-top make check-route-top
step equiv-top       make equiv-top-final
step conformance-top make conformance
step slvt-share      make slvt-share
step slvt-selftest   make slvt-selftest
step check-floorplan make check-floorplan

summary
