#!/usr/bin/env bash
# ============================================================================
# signoff.sh : full rebuild of every level and the whole sign-off
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

build=${BUILD:-build}
mkdir -p "$build/signoff_logs"
rm -f "$build"/signoff_logs/*.result

names=()

# Runs one item and goes on after a failure, so that one run lists every
# miss of the rebuild. Its verdict goes to a file of its own, since the
# sign-off runs go on beside the other items.
item() {
  local name=$1
  shift
  local log="$build/signoff_logs/$name.log"
  local result="$build/signoff_logs/$name.result"
  local start=$SECONDS
  rm -f "$result"
  echo "signoff: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name  $((SECONDS - start)) s" > "$result"
  else
    echo "FAIL  $name  $((SECONDS - start)) s, see $log" > "$result"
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
# Layout of both levels and the sign-off command at each
# ----------------------------------------------------------------------------

# Each level's sign-off starts once its layout stands and runs beside the
# rest: the partition's beside the top's layout, the top's beside the
# project's own checks.
names+=(build-part signoff-part build-top handoff signoff-top)
item build-part   make synth-part final-part abstract-part
item signoff-part verdict signoff/mklu_part.toml "$build/signoff/mklu_part" -j 4 &
part_job=$!
item build-top    make synth-top final-top
item handoff      make handoff
wait $part_job
item signoff-top  verdict signoff/mklu.toml "$build/signoff/mklu" -j 4 &
top_job=$!

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------

names+=(route-part route-top floorplan conformance slvt-share scan-part scan-top four-state equiv-part equiv-top flat-timing)
item route-part   make check-route-part
item route-top    make check-route-top
item floorplan    make check-floorplan
item conformance  make conformance
item slvt-share   make slvt-share
item scan-part    make scan-part
item scan-top     make scan-top
item four-state   make four-state
item equiv-part   make equiv-part-final
item equiv-top    make equiv-top-final
item flat-timing  make flat-timing
wait $top_job

echo
failed=0
for name in "${names[@]}"; do
  result="$build/signoff_logs/$name.result"
  if [ -f "$result" ]; then
    cat "$result"
    grep -q '^PASS' "$result" || failed=1
  else
    echo "FAIL  $name  left no verdict"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "signoff: not signed off"
  exit 1
fi
echo "signoff: every level and check passed"
