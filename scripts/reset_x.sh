#!/usr/bin/env bash
# ============================================================================
# reset_x.sh  --  four-state reset simulation of one level in Icarus
# ============================================================================

# Usage: scripts/reset_x.sh LEVEL [SEED ...]
# LEVEL is ddc_tile or ddc_top. Seed 0 starts with every register X, and any
# other seed from a random start state. RESET_X_RTL names another RTL folder,
# RESET_X_OUT another build folder, RESET_X_PLUSARGS more bench plusargs
# (+x_apb, +window=N) and RESET_X_LIMIT the time-out of each step in seconds.

set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

level=${1:-}
shift || true
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
    seeds=(0 1 2 3)
fi

rtl=${RESET_X_RTL:-$root/rtl}
out=${RESET_X_OUT:-$root/build/reset_x}/$level
cell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
limit=${RESET_X_LIMIT:-60}
plusargs=${RESET_X_PLUSARGS:-}

fail() {
    echo "FAIL  $level  $1"
    echo "reset_x $level: FAIL"
    exit 1
}

case $level in
    ddc_tile) manifest=designs/ddc_tile.json; bench_level=tile ;;
    ddc_top)  manifest=design.json;           bench_level=top ;;
    *)        echo "usage: scripts/reset_x.sh ddc_tile|ddc_top [SEED ...]"; exit 2 ;;
esac

for tool in iverilog iverilog-vpi vvp timeout python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
version=$(iverilog -V 2>&1 | head -n 1)
case $version in
    *"version 13."*) ;;
    *) fail "needs Icarus Verilog 13, PATH gives: $version" ;;
esac

mkdir -p "$out"
rm -f "$out"/*.log "$out"/reset_x.vvp

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# RTL files come from the level's manifest, read from the RTL folder in use
sources=()
while read -r file; do
    case $file in
        rtl/*) sources+=("$rtl/${file#rtl/}") ;;
        *)     sources+=("$root/$file") ;;
    esac
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$manifest")
[ ${#sources[@]} -gt 0 ] || fail "no files in $manifest"

if [ "$level" = ddc_top ]; then
    sources=("$root/sim/fakeregfile_128x64.sv" "$root/sim/fakeram_256x64.sv" "${sources[@]}")
fi
sources=("$root/tb/reset_x_tb.sv" "${sources[@]}" "$cell")

for file in "${sources[@]}" "$root/tb/reset_x_state.c"; do
    [ -f "$file" ] || fail "missing file $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

(cd "$out" && timeout $limit iverilog-vpi --name=reset_x_state "$root/tb/reset_x_state.c") > "$out/vpi.log" 2>&1 \
    || fail "VPI module did not build, see $out/vpi.log"

# Concurrent assertions are parsed and skipped (-gsupported-assertions)
start=$SECONDS
timeout $limit iverilog -g2012 -gsupported-assertions -L "$out" -m reset_x_state \
    -s reset_x_tb -P"reset_x_tb.LEVEL=\"$bench_level\"" -o "$out/reset_x.vvp" "${sources[@]}" \
    > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile time-out after $limit s"
[ $status -eq 0 ] && [ -f "$out/reset_x.vvp" ] || fail "compile error, see $out/compile.log"

# Two kinds of sorry message are known and harmless: specify paths of a cell
# that the design does not use, and an always_ff process that wakes on a
# whole array. Any other unsupported construct fails the check.
unknown=$(grep -i 'sorry' "$out/compile.log" \
    | grep -v -E 'asap7sc7p5t_SEQ_RVT_TT_220101\.v:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.$' \
    | grep -v -E 'sorry: constant selects in always_\* processes are not fully supported')
[ -z "$unknown" ] || fail "unsupported construct: $(echo "$unknown" | head -n 1)"
echo "built $level in $((SECONDS - start)) s, $(grep -c -i 'sorry' "$out/compile.log") known sorry messages"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failures=0
for seed in "${seeds[@]}"; do
    log="$out/seed_$seed.log"
    start=$SECONDS
    timeout $limit vvp -n -M "$out" -m reset_x_state "$out/reset_x.vvp" +seed="$seed" $plusargs > "$log" 2>&1
    status=$?
    took=$((SECONDS - start))
    summary=$(grep '^reset_x level=' "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        echo "FAIL  $level  seed $seed  time-out after $limit s"
        failures=$((failures + 1))
    elif [ $status -eq 0 ] && grep -q '^RESULT PASS$' "$log" && ! grep -q '^RESULT FAIL$' "$log"; then
        echo "PASS  $level  seed $seed  $took s  ${summary#reset_x }"
    else
        echo "FAIL  $level  seed $seed  $took s  ${summary#reset_x }, see $log"
        grep -m 5 '^ERROR' "$log" | sed 's/^/      /'
        failures=$((failures + 1))
    fi
done

if [ $failures -ne 0 ]; then
    echo "reset_x $level: FAIL ($failures of ${#seeds[@]} runs)"
    exit 1
fi
echo "reset_x $level: PASS (${#seeds[@]} runs)"
