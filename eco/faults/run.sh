#!/usr/bin/env bash
# ==============================================================================
# run.sh : planted faults that the ECO's bench must catch
# ==============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/eco_faults
mkdir -p "$work"
missed=0

# One case: NAME TEST MESSAGE PATCH...
run_case() {
    local name=$1
    local test=$2
    local message=$3
    shift 3
    local log=$work/$name.log
    local status

    # Runs keep to the top's thread budget, as every build of the ECO does.
    make -C "$root" --no-print-directory eco-sim TEST="$test" SEED=1 \
        TOOL_THREADS='$(GEMM_THREADS)' ECO_BUILD="$work/$name" ECO_PATCHES="$*" > "$log" 2>&1
    status=$?

    # A run that stops before the bench, or fails on another error alone, is a miss.
    if [ "$status" -ne 0 ] && grep -q '^BENCH FAIL: ' "$log" &&
       grep -E '^ERROR [0-9.]+ ns, ' "$log" | grep -qF "$message"; then
        echo "caught: $name, $test fails with '$message'"
    else
        echo "MISSED: $name, $test exit $status without '$message' (log $log)"
        missed=$((missed + 1))
    fi
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# Release 1.3's RTL, ID 0x4C474D01
run_case release_1.3_rtl registers "ID reads 4c474d01, expected 4c474d02" \
    "$root/eco/bench.patch"

# DONE set one cfg_clk edge after BLOCKS counts up
run_case done_late interrupt "with DONE clear after every edge between" \
    "$root/eco/rtl.patch" "$root/eco/bench.patch" "$root/eco/faults/done_late.patch"

[ "$missed" -eq 0 ]
