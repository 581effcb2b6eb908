#!/bin/bash
# Continuous integration sequence: function checks, long bench runs, four-state reset simulation, slice flow to placement, early sign-off, floorplan check.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_CORES:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
        tail -n 40 "$out/$name.log"
    fi
}

# FUNCTION
step top_function signoff run -j "$jobs" signoff/pessac_lsu.toml --only lock,design,bench,mutants,coverage --out "$out/top_function"
step slice_function signoff run -j "$jobs" signoff/lsu_slice.toml --only lock,design,bench,mutants,coverage --out "$out/slice_function"

# LONG BENCH RUNS
step bench_long make -j 2 -O sim-mixes sim-depth2

# FOUR-STATE RESET SIMULATION
step xcheck_rtl make xcheck-sim-rtl

# SLICE FLOW TO PLACEMENT
step slice_place make slice-place NUM_CORES="$jobs"
step slice_early signoff run -j "$jobs" signoff/lsu_slice.toml --early build/lsu_slice/4_place.odb --out "$out/slice_early"
step slice_floorplan_check make slice-check

# TOP SYNTHESIS
step top_synth make top-synth NUM_CORES="$jobs"
step top_early signoff run -j "$jobs" signoff/pessac_lsu.toml --early build/pessac_lsu/1_synth.v --out "$out/top_early"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
