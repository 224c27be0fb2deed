#!/usr/bin/env bash
# ==============================================================================
# signoff_steps.sh : every level from the sources to GDS, and its sign-off
# ==============================================================================
# Each step runs even when an earlier one failed, so that one run shows all
# the next work. A step that can't run counts as failed.

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp

# SIGNOFF_FLAGS adds flags to both sign-off runs (--release for a release),
# SIGNOFF_JOBS sets their cores, CHECK_JOBS the sessions of the flat checks
# run side by side.
signoff_flags=${SIGNOFF_FLAGS:-}
signoff_jobs=${SIGNOFF_JOBS:-4}
check_jobs=${CHECK_JOBS:-1}
passed=0
failed=0
failed_steps=""
log_dir=build/signoff_steps
mkdir -p "$log_dir"

tile_placed=build/lamphun_tile/results/asap7/lamphun_tile/base/3_place
tile_final=build/lamphun_tile/results/asap7/lamphun_tile/base/6_final
gemm_final=build/lamphun_gemm/results/asap7/lamphun_gemm/base/6_final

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

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
step tile-layout       make tile-gds tile-views
step tile-signoff      signoff run signoff/lamphun_tile.toml -j $signoff_jobs $signoff_flags
step tile-placed       make tile-floorplan-check TILE_FLOORPLAN_DEF=$tile_placed.def
step tile-floorplan    make tile-floorplan-check TILE_FLOORPLAN_DEF=$tile_final.def
step tile-spares       make spare-faults SPARE_FAULT_LEVEL=tile SPARE_FAULT_DEF=$PWD/$tile_final.def
step tile-scan         make tile-scan-sim SCAN_TILE_ODB=$PWD/$tile_final.odb
step tile-equiv        make tile-equiv-final

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
step gemm-layout       make gemm-gds
step gemm-signoff      signoff run signoff/lamphun_gemm.toml -j $signoff_jobs $signoff_flags
step gemm-placed       make gemm-check
step gemm-floorplan    make gemm-check-final
step gemm-spares       make spare-faults SPARE_FAULT_LEVEL=gemm SPARE_FAULT_DEF=$PWD/$gemm_final.def
step gemm-scan         make gemm-scan-sim SCAN_GEMM_ODB=$PWD/$gemm_final.odb
step gemm-equiv        make gemm-equiv-final

# ------------------------------------------------------------------------------
# Across the levels
# ------------------------------------------------------------------------------
step x-check           make x-check
step flat-timing       make -j $check_jobs flat-timing
step skew              make -j $check_jobs skew-check
step ir-sum            make ir-sum

echo
echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
