#!/usr/bin/env bash
# ==============================================================================
# ci_steps.sh : the checks that run on every landing
# ==============================================================================
# Each step runs even when an earlier one failed, so that one landing shows
# every fault. A step that can't run counts as failed.

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
passed=0
failed=0
failed_steps=""
log_dir=build/ci
mkdir -p "$log_dir"

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

# Required commands
for command in signoff make python3 verilator openroad; do
    if ! command -v "$command" > /dev/null; then
        echo "missing command: $command"
        failed=$((failed + 1))
        failed_steps="$failed_steps missing-$command"
    fi
done

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------
step model        make model
step cases        make cases-check

# ------------------------------------------------------------------------------
# Sign-off groups on the sources
# ------------------------------------------------------------------------------
step function-gemm signoff run signoff/lamphun_gemm.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_gemm
step function-tile signoff run signoff/lamphun_tile.toml --only lock,design --out build/signoff/ci_function_tile
step function-gemm-1200 signoff run signoff/lamphun_gemm_1200.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_gemm_1200
step function-tile-1200 signoff run signoff/lamphun_tile_1200.toml --only lock,design --out build/signoff/ci_function_tile_1200

# ------------------------------------------------------------------------------
# Tile flow through global placement at the 1.2 GHz grade, equivalence and
# early sign-off of both grades
# ------------------------------------------------------------------------------
step tile-place   make tile-place-global tile-flow-check tile-floorplan-check
step tile-spares  make spare-faults SPARE_FAULT_LEVEL=tile
step tile-scan-gates make scan-gate-faults SCAN_FAULT_LEVEL=tile
step tile-equiv   make tile-equiv tile-equiv-scan-out
step tile-early   signoff run signoff/lamphun_tile.toml --early build/lamphun_tile/results/asap7/lamphun_tile/base/3_3_place_gp.def --out build/signoff/ci_early_tile
step tile-early-1200 signoff run signoff/lamphun_tile_1200.toml --early build/lamphun_tile/results/asap7/lamphun_tile/base/3_3_place_gp.def --out build/signoff/ci_early_tile_1200
step gemm-synth   make tile-views-placed gemm-synth
step gemm-early   signoff run signoff/lamphun_gemm.toml --early build/lamphun_gemm/synth.v -D tile_views=build/lamphun_tile/views_placed --out build/signoff/ci_early_gemm
step gemm-early-1200 signoff run signoff/lamphun_gemm_1200.toml --early build/lamphun_gemm/synth.v -D tile_views=build/lamphun_tile/views_placed --out build/signoff/ci_early_gemm_1200

echo
echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
