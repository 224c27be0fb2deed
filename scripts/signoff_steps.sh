#!/usr/bin/env bash
# ==============================================================================
# signoff_steps.sh : every level from the sources to GDS, and its sign-off
# ==============================================================================
# Each step runs even when an earlier one failed, so that one run shows all
# the next work. A step that can't run counts as failed.

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp

# SIGNOFF_FLAGS adds flags to every sign-off run (--release for a release),
# SIGNOFF_JOBS sets the cores of each, CHECK_JOBS the sessions of the flat checks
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

# Both speed grades' configurations of a level judge the same layout, so they
# run side by side, each with its own log; the step fails if either fails.
signoff_grades() {
    local level=$1
    local pids=()
    local config
    for config in $level ${level}_1200; do
        signoff run signoff/$config.toml -j $signoff_jobs $signoff_flags > "$log_dir/signoff_$config.log" 2>&1 &
        pids+=($!)
    done
    local status=0
    local pid
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    for config in $level ${level}_1200; do
        echo "$config: $(tail -n 1 "$log_dir/signoff_$config.log")"
    done
    return $status
}

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
step tile-layout       make tile-gds tile-views
step tile-signoff      signoff_grades lamphun_tile
step tile-placed       make tile-floorplan-check TILE_FLOORPLAN_DEF=$tile_placed.def
step tile-floorplan    make tile-floorplan-check TILE_FLOORPLAN_DEF=$tile_final.def
step tile-spares       make spare-faults SPARE_FAULT_LEVEL=tile SPARE_FAULT_DEF=$PWD/$tile_final.def
step tile-scan-gates   make scan-gate-faults SCAN_FAULT_LEVEL=tile SCAN_FAULT_DEF=$PWD/$tile_final.def
step tile-scan         make tile-scan-sim tile-scan-sim-fault SCAN_TILE_ODB=$PWD/$tile_final.odb
step tile-equiv        make tile-equiv-final tile-equiv-final-scan-out
step tile-opcode       make tile-opcode-check tile-opcode-fault tile-opcode-def-fault

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
step gemm-layout       make gemm-gds
step gemm-signoff      signoff_grades lamphun_gemm
step gemm-placed       make gemm-check
step gemm-floorplan    make gemm-check-final
step gemm-spares       make spare-faults SPARE_FAULT_LEVEL=gemm SPARE_FAULT_DEF=$PWD/$gemm_final.def
step gemm-scan-gates   make scan-gate-faults SCAN_FAULT_LEVEL=gemm SCAN_FAULT_DEF=$PWD/$gemm_final.def
step gemm-scan         make gemm-scan-sim gemm-scan-sim-fault SCAN_GEMM_ODB=$PWD/$gemm_final.odb
step gemm-equiv        make gemm-equiv-final gemm-equiv-final-scan-out

# ------------------------------------------------------------------------------
# Across the levels
# ------------------------------------------------------------------------------
step x-check           make x-check
step x-check-routed    make x-check-routed
for grade in 1067 1200; do
    step flat-timing-$grade make -j $check_jobs flat-timing CHECK_GRADE=$grade
    step skew-$grade        make -j $check_jobs skew-check CHECK_GRADE=$grade
    step ir-sum-$grade      make ir-sum CHECK_GRADE=$grade
done
step clock-alignment   make -j 2 clock-alignment
for grade in 1067 1200; do
    step shift-$grade   make shift-power shift-ir SHIFT_GRADE=$grade SHIFT_BUILD=$PWD/build/shift/$grade
done
step shift-faults      make shift-faults SHIFT_BUILD=$PWD/build/shift/1067
step pins              make views-top-lef pins-check pins-fault
step vt-leakage        make vt-leakage

echo
echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
