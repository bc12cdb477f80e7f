#!/bin/bash
# ============================================================================
# run_models.sh : build and check the Murphi models
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD_DIR:-$root/build/model}
threads=4
limit=300

# ----------------------------------------------------------------------------
# Model checker
# ----------------------------------------------------------------------------

if ! command -v rumur > /dev/null; then
    apt-get install -y rumur
fi

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

status=0
for model in mklu_protocol mklu_bank_pipeline; do
    rumur --threads "$threads" --pack-state off \
        --output "$build/$model.c" "$here/$model.m"
    cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread

    set +e
    timeout "$limit" "$build/$model" > "$build/$model.log" 2>&1
    result=$?
    set -e

    # The verifier prints its summary after the progress lines.
    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$model.log" | tail -n 1 | sed 's/^[[:space:]]*//')
    if [ "$result" -eq 124 ]; then
        echo "$model: FAIL, not finished within $limit s"
        status=1
    elif [ "$result" -ne 0 ] || ! grep -q 'No error found' "$build/$model.log"; then
        echo "$model: FAIL, $summary"
        grep -A 2 'error trace for' "$build/$model.log" | tail -n 1 | sed 's/^[[:space:]]*/  /' || true
        echo "  trace in $build/$model.log"
        status=1
    else
        echo "$model: PASS, $summary"
    fi
done

exit $status
