#!/usr/bin/env bash
# ============================================================================
# clock_report_bad.sh  --  the clock report must reject clocks without a tree
# ============================================================================

# Run as: bash scripts/clock_report_bad.sh LEVEL PLACED_DB FOLDER [ROUTED_DB SPEF]
# The placed database has ideal clocks and must fail as having no tree. A
# copy of the routed database with the clock port cut from its tree must fail
# as a clock that reaches no register. Neither may leave a report behind.

set -uo pipefail
cd "$(dirname "$0")/.."
level=$1
placed=$2
folder=$3
routed=${4:-}
spef=${5:-}
mkdir -p "$folder"
failed=0

expect_failure() {
    local name=$1 database=$2 parasitics=$3 message=$4
    local report=$folder/$name/clock_tree.txt
    mkdir -p "$folder/$name"
    rm -f "$report"
    CLOCK_LEVEL=$level CLOCK_DB=$database CLOCK_SPEF=$parasitics CLOCK_CORNERS=slow CLOCK_REPORT=$report \
        openroad -exit -no_init -no_splash -threads "${NUM_CORES:-1}" scripts/clock_report.tcl \
        > "$folder/$name/run.log" 2>&1
    local status=$?
    grep -h '^clock_report:' "$folder/$name/run.log" "$folder/$name/clock_tree_slow.log"
    if [ $status -ne 0 ] && [ ! -e "$report" ] && grep -q "$message" "$folder/$name/clock_tree_slow.log"; then
        echo "$name rejected ($message), as it must be"
    else
        echo "the clock report did not reject $name"
        failed=1
    fi
}

# ----------------------------------------------------------------------------
# Placed database, ideal clocks
# ----------------------------------------------------------------------------

expect_failure placed "$placed" estimate "has no clock tree"

# ----------------------------------------------------------------------------
# Routed database, clock port cut from the tree
# ----------------------------------------------------------------------------

if [ -n "$routed" ]; then
    cat > "$folder/cut_clock.py" <<'PY'
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
net = block.findBTerm("clk").getNet()
cut = [iterm for iterm in net.getITerms()]
for iterm in cut:
    iterm.disconnect()
print(f"cut {len(cut)} pins from {net.getName()}")
odb.write_db(database, sys.argv[2])
PY
    if openroad -python -exit "$folder/cut_clock.py" "$routed" "$folder/cut_clock.odb" > "$folder/cut_clock.log" 2>&1; then
        grep '^cut' "$folder/cut_clock.log"
        expect_failure cut_clock "$folder/cut_clock.odb" "$spef" "clk reaches no register"
    else
        echo "could not cut the clock, see $folder/cut_clock.log"
        failed=1
    fi
fi

exit $failed
