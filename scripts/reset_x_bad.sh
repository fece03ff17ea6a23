#!/usr/bin/env bash
# ============================================================================
# reset_x_bad.sh  --  the reset X check must reject an unreset ready
# ============================================================================

# Copies the RTL, deletes the reset of the database input's ready register
# and expects reset_x.sh to fail on an unknown db_ready from the X start.

set -uo pipefail
cd "$(dirname "$0")/.."

folder=${1:-build/reset_x/bad}
rm -rf "$folder"
mkdir -p "$folder/rtl"
cp rtl/*.sv "$folder/rtl/"

sed -i "/^ *ready *<= 1'b0;\$/d" "$folder/rtl/ddc_db_input.sv"
removed=$(diff rtl/ddc_db_input.sv "$folder/rtl/ddc_db_input.sv" | grep -c '^<')
if [ "$removed" != 1 ]; then
    echo "could not make the bad copy: $removed lines removed from ddc_db_input.sv"
    exit 1
fi
diff rtl/ddc_db_input.sv "$folder/rtl/ddc_db_input.sv"

RESET_X_RTL=$PWD/$folder/rtl RESET_X_OUT=$PWD/$folder bash scripts/reset_x.sh ddc_top 0 > "$folder/check.log" 2>&1
status=$?
cat "$folder/check.log"
if [ $status -ne 0 ] && grep -q 'ERROR .*: db_ready is x' "$folder/check.log"; then
    echo "RTL without the ready reset rejected on db_ready, as it must be"
    exit 0
fi
echo "the reset X check did not reject the RTL without the ready reset"
exit 1
