#!/bin/sh
# ==============================================================================
# stage.sh  --  run one flow stage when its inputs changed
# ==============================================================================
#
# stage.sh LEVEL STAGE PREVIOUS COMMAND -- INPUT...
#
# The key of a stage is a hash of its input files, its settings and the key of
# the stage before it, so a change reruns that stage and every later one.
# Files are named relative to the project, in the settings too (the tile's
# RTL list), so that a copy of the project and its build in another folder
# keeps its keys.

set -e

level=$1
stage=$2
previous=$3
command=$4
shift 4
test "$1" = "--"
shift

folder=$BUILD/$level
mkdir -p "$folder/logs"

key=$(
    {
        for file in "$@"; do
            printf '%s\n' "${file#"$PROJECT"/}"
            cat "$file"
        done
        if [ "$previous" != "-" ]; then
            cat "$folder/$previous.key"
        fi
        env | grep -E '^(TAPS|TILE_RTL|DONT_USE_CELLS|FLOW_[A-Z_]+)=' | sed "s|$PROJECT/||g" | sort
    } | sha256sum | cut -d' ' -f1
)

if [ -f "$folder/$stage.key" ] && [ "$(cat "$folder/$stage.key")" = "$key" ]; then
    echo "$level $stage: up to date"
    exit 0
fi

rm -f "$folder/$stage.key"
echo "$level $stage: running, log in $folder/logs/$stage.log"
start=$(date +%s)
if ! sh -c "$command" >"$folder/logs/$stage.log" 2>&1; then
    tail -n 20 "$folder/logs/$stage.log"
    echo "$level $stage: failed"
    exit 1
fi
echo "$key" >"$folder/$stage.key"
echo "$level $stage: done in $(( $(date +%s) - start )) s"
