#!/usr/bin/env bash
# ============================================================================
# tile_limits_bad.sh  --  the limit writer must refuse views that it cannot read
# ============================================================================

# It writes the limits into the flow's view, and must stop on a view in ns,
# on one that already has its limits, and on one whose groups do not close.

set -uo pipefail
lib=$1
folder=$2
mkdir -p "$folder"

if ! python3 scripts/tile_limits.py "$lib" "$folder/limited.lib"; then
    echo "tile_limits_bad: the writer fails on the flow's view"
    exit 1
fi
if [ "$(grep -c 'max_transition : 320;' "$folder/limited.lib")" -lt 100 ]; then
    echo "tile_limits_bad: fewer than 100 inputs limited"
    exit 1
fi

sed 's/time_unit *: *"1ps"/time_unit : "1ns"/' "$lib" > "$folder/ns.lib"
if python3 scripts/tile_limits.py "$folder/ns.lib" "$folder/out.lib"; then
    echo "tile_limits_bad: a view in ns passed"
    exit 1
fi

if python3 scripts/tile_limits.py "$folder/limited.lib" "$folder/out.lib"; then
    echo "tile_limits_bad: a view that has its limits passed"
    exit 1
fi

head -n -3 "$lib" > "$folder/open.lib"
if python3 scripts/tile_limits.py "$folder/open.lib" "$folder/out.lib"; then
    echo "tile_limits_bad: a view cut short passed"
    exit 1
fi

echo "tile_limits_bad: the writer refused all three bad views"
