#!/usr/bin/env bash
# ============================================================================
# signoff.sh : full rebuild of every level and the whole sign-off
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

build=${BUILD:-build}
mkdir -p "$build/signoff_logs"

results=()
failed=0

# Runs one item and goes on after a failure, so that one run lists every
# miss of the rebuild.
item() {
  local name=$1
  shift
  local log="$build/signoff_logs/$name.log"
  local start=$SECONDS
  echo "signoff: $name: $*"
  if "$@" > "$log" 2>&1; then
    results+=("PASS  $name  $((SECONDS - start)) s")
  else
    results+=("FAIL  $name  $((SECONDS - start)) s, see $log")
    failed=1
    tail -n 20 "$log"
  fi
}

# A sign-off run passes here only with SIGNOFF PASS as its verdict. The
# levels named in SIGNOFF_RECORD write their figures to runs/signoff.csv in
# place of comparing them, as a level's first run must.
verdict() {
  local config=$1
  local out=$2
  shift 2
  local level
  level=$(basename "$config" .toml)
  if [[ " ${SIGNOFF_RECORD:-} " == *" $level "* ]]; then
    set -- "$@" --record
  fi
  signoff run "$config" --out "$out" "$@"
  python3 - "$out/report.json" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
print(f"verdict {report['name']}: {report['verdict']}")
sys.exit(0 if report["verdict"] == "PASS" else 1)
PYTHON
}

# ----------------------------------------------------------------------------
# Layout of both levels, hand-off views
# ----------------------------------------------------------------------------

item build-part   make synth-part final-part abstract-part
item build-top    make synth-top final-top
item handoff      make handoff

# ----------------------------------------------------------------------------
# Sign-off command at each level
# ----------------------------------------------------------------------------

item signoff-part verdict signoff/mklu_part.toml "$build/signoff/mklu_part" -j 4
item signoff-top  verdict signoff/mklu.toml "$build/signoff/mklu" -j 4

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------

item route-part   make check-route-part
item route-top    make check-route-top
item conformance  make conformance
item scan-part    make scan-part
item scan-top     make scan-top
item four-state   make four-state
item equiv-part   make equiv-part-final
item flat-timing  make flat-timing

echo
printf '%s\n' "${results[@]}"
if [ $failed -ne 0 ]; then
  echo "signoff: not signed off"
  exit 1
fi
echo "signoff: every level and check passed"
