#!/usr/bin/env bash
# ============================================================================
# flat_timing_bad.sh  --  flat timing must reject bad inputs
# ============================================================================

# Run as: [CPUS=LIST] [NUM_CORES=N] [FLAT_* inputs] bash scripts/flat_timing_bad.sh [FOLDER]
# Each case runs flat_timing.sh for func mode at the fast corner and must
# fail on the fault that it brings in:
#   tile_spef     one loaded net taken out of the tile SPEF, which must leave
#                 one driver more unannotated in each of the eight copies
#   tile_netlist  a tile netlist without the tile module
#   missing       a top netlist that does not exist

set -uo pipefail
cd "$(dirname "$0")/.."

folder=${1:-build/flat_timing/bad}
mkdir -p "$folder"
export FLAT_MODES=func FLAT_CORNERS=fast
tile_spef=${FLAT_TILE_SPEF:-build/ddc_tile/final.spef}
failed=0

in_tiles() {
    sed -n 's/.* in_tiles \([0-9]*\) .*/\1/p' "$1/func/fast/result.txt" 2>/dev/null
}

# ----------------------------------------------------------------------------
# Tile SPEF with a net taken out
# ----------------------------------------------------------------------------

python3 - "$tile_spef" "$folder/tile_short.spef" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
for block in re.finditer(r"\*D_NET (\S+) .*?\*END\n", text, re.S):
    connections = re.search(r"\*CONN\n(.*?)\*CAP", block.group(0), re.S).group(1).splitlines()
    drivers = [line for line in connections if line.startswith("*I ") and line.split()[2] == "O"]
    loads = [line for line in connections if line.startswith("*I ") and line.split()[2] == "I"]
    if len(drivers) == 1 and loads and not any(line.startswith("*P ") for line in connections):
        open(sys.argv[2], "w").write(text[:block.start()] + text[block.end():])
        print(f"took net {block.group(1)} out of the tile SPEF")
        break
else:
    sys.exit("no internal net found in the tile SPEF")
PY

bash scripts/flat_timing.sh "$folder/given" > "$folder/given.log" 2>&1
FLAT_TILE_SPEF=$folder/tile_short.spef bash scripts/flat_timing.sh "$folder/tile_spef" > "$folder/tile_spef.log" 2>&1
status=$?
given=$(in_tiles "$folder/given")
short=$(in_tiles "$folder/tile_spef")
grep '^FAIL' "$folder/tile_spef.log"
if [ $status -ne 0 ] && [ -n "$given" ] && [ -n "$short" ] && [ "$short" -eq $((given + 8)) ]; then
    echo "tile_spef rejected: $short unannotated drivers in the tiles, $given with the SPEF as given"
else
    echo "tile_spef not rejected as it must be (in tiles: given '$given', short '$short')"
    failed=1
fi

# ----------------------------------------------------------------------------
# Tile netlist without the tile module
# ----------------------------------------------------------------------------

echo "// no tile module" > "$folder/no_tile.v"
FLAT_TILE_NETLIST=$folder/no_tile.v bash scripts/flat_timing.sh "$folder/tile_netlist" > "$folder/tile_netlist.log" 2>&1
status=$?
grep -h 'flat_timing: FAIL' "$folder/tile_netlist/func/fast/session.log"
if [ $status -ne 0 ] && grep -q 'no Liberty or module for .*ddc_tile' "$folder/tile_netlist/func/fast/session.log"; then
    echo "tile_netlist rejected, as it must be"
else
    echo "tile_netlist not rejected as it must be"
    failed=1
fi

# ----------------------------------------------------------------------------
# Missing top netlist
# ----------------------------------------------------------------------------

FLAT_TOP_NETLIST=$folder/absent.v bash scripts/flat_timing.sh "$folder/missing" > "$folder/missing.log" 2>&1
status=$?
grep '^FAIL' "$folder/missing.log"
if [ $status -ne 0 ] && grep -q "^FAIL  missing $folder/absent.v" "$folder/missing.log"; then
    echo "missing rejected, as it must be"
else
    echo "missing not rejected as it must be"
    failed=1
fi

exit $failed
