#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  --  flat timing of every mode and corner
# ============================================================================

# Run as: [CPUS=LIST] [NUM_CORES=N] [FLAT_CORNERS=...] [FLAT_MODES=...]
#         [FLAT_* inputs as in flat_timing.tcl] bash scripts/flat_timing.sh [OUT]
# Writes OUT/summary.txt (default build/flat_timing) and exits 1 on negative
# setup or hold slack, a missing input, an incomplete annotation or a failed
# session.

set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/flat_timing}
cpus=${CPUS:-0-7}
threads=${NUM_CORES:-8}
corners=${FLAT_CORNERS:-slow typical fast}
modes=${FLAT_MODES:-func shift}
placed_top=${FLAT_PLACED_TOP:-0}

export FLAT_TILE_NETLIST=${FLAT_TILE_NETLIST:-build/ddc_tile/final.v}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/ddc_top/final.v}
export FLAT_TILE_SPEF=${FLAT_TILE_SPEF:-build/ddc_tile/final.spef}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/ddc_top/final.spef}
export FLAT_PLACED_TOP=$placed_top

mkdir -p "$out"
summary=$out/summary.txt
problems=()
rows=()
notes=()

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

inputs=("$FLAT_TILE_NETLIST" "$FLAT_TOP_NETLIST" "$FLAT_TILE_SPEF")
if [ "$placed_top" = 1 ]; then
    top_parasitics="none (placed top, every clock ideal)"
else
    inputs+=("$FLAT_TOP_SPEF")
    top_parasitics=$FLAT_TOP_SPEF
fi
declare -A pvt=([slow]=SS [typical]=TT [fast]=FF)
declare -A missing=()
for file in "${inputs[@]}"; do
    for corner in $corners; do
        if [ -z "${pvt[$corner]:-}" ]; then
            missing["unknown corner $corner"]=1
            continue
        fi
        path=${file//\{corner\}/$corner}
        path=${path//\{pvt\}/${pvt[$corner]}}
        if [ ! -r "$path" ]; then
            missing["missing $path"]=1
        fi
    done
done
while read -r problem; do
    [ -n "$problem" ] && problems+=("$problem")
done < <(printf '%s\n' "${!missing[@]}" | sort)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

if [ ${#problems[@]} -eq 0 ]; then
    for mode in $modes; do
        for corner in $corners; do
            folder=$out/$mode/$corner
            mkdir -p "$folder"
            rm -f "$folder/result.txt"
            start=$SECONDS
            FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$folder \
                taskset -c "$cpus" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
                > "$folder/session.log" 2>&1
            status=$?
            seconds=$((SECONDS - start))
            if [ $status -ne 0 ] || [ ! -r "$folder/result.txt" ]; then
                problems+=("$mode $corner: session failed, see $folder/session.log")
                rows+=("$(printf '%-6s %-8s %12s %12s %12s %12s %11s %8s %7d s  FAIL' "$mode" "$corner" - - - - - - "$seconds")")
                continue
            fi
            read -r _ _ _ setup_wns _ setup_tns _ hold_wns _ hold_tns _ unannotated _ in_tiles _ unconstrained \
                _ mean_clk _ mean_pclk _ _ < "$folder/result.txt"
            verdict=PASS
            if awk -v s="$setup_wns" 'BEGIN { exit !(s < 0) }'; then
                problems+=("$mode $corner: setup WNS $setup_wns ps")
                verdict=FAIL
            fi
            if awk -v s="$hold_wns" 'BEGIN { exit !(s < 0) }'; then
                problems+=("$mode $corner: hold WNS $hold_wns ps")
                verdict=FAIL
            fi
            if [ "$unannotated" -ne 0 ]; then
                problems+=("$mode $corner: $unannotated drivers without full parasitics ($in_tiles in tiles), see $folder/annotation.rpt")
                verdict=FAIL
            fi
            rows+=("$(printf '%-6s %-8s %12.1f %12.1f %12.1f %12.1f %11d %8d %7d s  %s' "$mode" "$corner" \
                "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" "$unannotated" "$in_tiles" "$seconds" "$verdict")")
            notes+=("$(printf '%-6s %-8s %12s %12s %13s' "$mode" "$corner" "$mean_clk" "$mean_pclk" "$unconstrained")")
        done
    done
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

{
    echo "Flat timing of ddc_top with its eight ddc_tile copies"
    echo
    echo "The tiles' insides are timed flat from the tile's own netlist, and every"
    echo "copy carries the tile's own SPEF, read under its instance name. The top"
    echo "SDC is read for each mode with clock trees propagated, one corner per"
    echo "session, and its port budgets count from the mean clock arrival over all"
    echo "registers of the flat design, the tiles' included."
    if [ "$placed_top" = 1 ]; then
        echo
        echo "The top is placed only. Its nets carry no parasitics and every clock is"
        echo "ideal, the tiles' included, so these figures only try the script and"
        echo "are no timing of the design."
    fi
    echo
    printf '%-14s %s\n' "Top netlist" "$FLAT_TOP_NETLIST"
    printf '%-14s %s\n' "Top SPEF" "$top_parasitics"
    printf '%-14s %s\n' "Tile netlist" "$FLAT_TILE_NETLIST"
    printf '%-14s %s\n' "Tile SPEF" "$FLAT_TILE_SPEF"
    echo
    echo "Each line is one session, whose reports are in $out/MODE/CORNER."
    echo "Unannotated counts the drivers whose nets no SPEF covers, or covers only"
    echo "in part, and in tiles those inside a copy."
    echo
    printf '%-6s %-8s %12s %12s %12s %12s %11s %8s %9s  %s\n' mode corner "setup WNS ps" "setup TNS ps" \
        "hold WNS ps" "hold TNS ps" unannotated "in tiles" session result
    for row in "${rows[@]}"; do
        echo "$row"
    done
    if [ ${#rows[@]} -eq 0 ]; then
        echo "No session was run."
    fi
    if [ ${#notes[@]} -gt 0 ]; then
        echo
        echo "The mean clock arrivals that the port budgets count from, and the"
        echo "endpoints without a constraint, are listed below for each session."
        echo
        printf '%-6s %-8s %12s %12s %13s\n' mode corner "mean clk ps" "mean pclk ps" unconstrained
        for note in "${notes[@]}"; do
            echo "$note"
        done
    fi
    echo
    if [ ${#problems[@]} -eq 0 ]; then
        echo "FLAT TIMING PASS"
    else
        for problem in "${problems[@]}"; do
            echo "FAIL  $problem"
        done
        echo "FLAT TIMING FAIL: ${#problems[@]} problems"
    fi
} > "$summary"

cat "$summary"
[ ${#problems[@]} -eq 0 ]
