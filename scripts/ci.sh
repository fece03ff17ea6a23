#!/usr/bin/env bash
# ============================================================================
# ci.sh  --  checks run on every landing
# ============================================================================

# Two groups run side by side on their own cores: the function checks of both
# levels, and the tile's flow through global placement with the checks that
# read it. Every step is logged under build/ci, and the summary line counts
# the steps.

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
results="$out/results.txt"
: > "$results"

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
# Function: model, vectors, benches, coverage, mutants
# ----------------------------------------------------------------------------

function_group() {
    step model          python3 model/test_model.py
    step vectors        bash -c "python3 model/make_vectors.py --out $out/vectors >/dev/null && diff -r -q tests/cases $out/vectors -x README.rst"
    step tile_function  taskset -c 8-14 signoff run signoff/ddc_tile.toml --only lock,design,bench,coverage,mutants --out $out/tile_function
    step top_function   taskset -c 8-14 signoff run signoff/ddc_top.toml --only lock,design,bench,coverage,mutants --out $out/top_function
}

# ----------------------------------------------------------------------------
# Flow: tile through global placement, top synthesis and floorplan, early sign-off

# The top's constraints read the tile views' hold ratios, which the tile's
# abstract writes, so the top's early sign-off follows its floorplan
# ----------------------------------------------------------------------------

TILE_PLACED=build/ddc_tile/stitch.odb
TOP_PLANNED=build/ddc_top/pins.odb

flow_group() {
    step tile_place          make ci-place CPUS=0-7 NUM_CORES=8
    step tile_floorplan      openroad -python -exit scripts/check_floorplan.py ddc_tile $TILE_PLACED
    step tile_floorplan_bad   bash scripts/check_floorplan_bad.sh ddc_tile $TILE_PLACED $out/bad_floorplan
    step tile_vt_share       openroad -python -exit scripts/check_vt_share.py $TILE_PLACED 28
    step tile_early          taskset -c 0-7 signoff run signoff/ddc_tile.toml --early $TILE_PLACED --out $out/tile_early
    step top_synth           make top-synth CPUS=0-7 NUM_CORES=8
    step top_floorplan       make top-floorplan TILE_VIEW=detail_place CPUS=0-7 NUM_CORES=8
    step top_early           taskset -c 0-7 signoff run signoff/ddc_top.toml --early build/ddc_top/synth.v --out $out/top_early
    step top_floorplan_check openroad -python -exit scripts/check_floorplan.py ddc_top $TOP_PLANNED --floorplan
    step top_floorplan_bad   bash scripts/check_floorplan_bad.sh ddc_top $TOP_PLANNED $out/bad_top_floorplan --floorplan
    step tile_limits_bad     bash scripts/tile_limits_bad.sh build/ddc_tile/ddc_tile_slow.lib $out/tile_limits_bad
}

function_group &
function_pid=$!
flow_group &
flow_pid=$!
wait $function_pid $flow_pid

cat "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
