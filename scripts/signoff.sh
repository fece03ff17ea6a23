#!/usr/bin/env bash
# ============================================================================
# signoff.sh  --  every level to GDS, sign-off and the own checks
# ============================================================================

# Builds both levels from the checkout, runs signoff on the tile and then on
# the top (whose levels check reads the tile's run), each with --record so
# that runs/signoff.csv holds the figures of the databases that this run
# built (commit it with the run's record), and then the project's
# own checks on the final databases. Every step is logged under
# build/signoff_run, and the summary counts the steps.

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_run
mkdir -p "$out"
results="$out/results.txt"
: > "$results"

CPUS=${CPUS:-0-7}
CORES=${NUM_CORES:-8}

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)" >> "$results"
    else
        echo "FAIL  $name ($((SECONDS - start)) s), see $out/$name.log" >> "$results"
    fi
}

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

step flow make route views CPUS=$CPUS NUM_CORES=$CORES
step bumps make check-bumps

# ----------------------------------------------------------------------------
# Sign-off, tile first
# ----------------------------------------------------------------------------

step signoff_tile taskset -c $CPUS signoff run signoff/ddc_tile.toml -j $CORES --record
step signoff_top  taskset -c $CPUS signoff run signoff/ddc_top.toml -j $CORES --record

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

step floorplan       make check-floorplan
step keepout_lef     make check-keepout-lef
step keepout_lef_bad make check-keepout-lef-bad
step vt_share        make check-vt
step stage_balance   make stage-slack
step scan_flush      make scan-flush CPUS=$CPUS NUM_CORES=$CORES
step reset_x         make reset-x CPUS=$CPUS
step flat_timing     make flat-timing CPUS=$CPUS NUM_CORES=$CORES
step clock_tree      make clock-report CPUS=$CPUS

cat "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
