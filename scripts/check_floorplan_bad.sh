#!/usr/bin/env bash
# ============================================================================
# check_floorplan_bad.sh  --  the floorplan check must reject a bad database
# ============================================================================

# Makes two bad copies of the database and expects check_floorplan.py to fail
# each on the rule that was broken, which must not fail on the original:
#   pin_sides           one signal pin moved to the south edge
#   keepout_wires       (top) one M3 wire added inside the keep-out
#   signal_wire_layers  (tile) one M6 wire added above the top routing layer
#   tile_pin_tracks     (top) one tile moved by 18 nm, half an M3 pitch
# The added wire makes a placed database count as routed. A fourth argument,
# --floorplan, judges a database before placement.

set -uo pipefail
level=$1
database=$2
folder=$3
mode=${4:-}
mkdir -p "$folder"

cat > "$folder/move_tile.py" <<'PY'
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "ddc_tile"]
if not tiles:
    sys.exit(2)
x, y = tiles[1].getLocation()
tiles[1].setPlacementStatus("PLACED")
tiles[1].setLocation(x + 18, y)
tiles[1].setPlacementStatus("LOCKED")
print(f"moved {tiles[1].getName()} east by 18 nm")
odb.write_db(database, sys.argv[2])
PY

cat > "$folder/move_pin.py" <<'PY'
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
moved = None
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            width = box.xMax() - box.xMin()
            height = box.yMax() - box.yMin()
            layer = box.getTechLayer()
            odb.dbBox.destroy(box)
            odb.dbBox_create(bpin, layer, die.xMin() + 2000, die.yMin(), die.xMin() + 2000 + width, die.yMin() + height)
            moved = bterm.getName()
            break
        break
    if moved:
        break
if moved is None:
    sys.exit(2)
print(f"moved {moved} to the south edge")
odb.write_db(database, sys.argv[2])
PY

cat > "$folder/add_wire.py" <<'PY'
import sys
import odb

level = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[2])
block = database.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

# Top: 8 um of M3 in the middle of the 24 um keep-out. Tile: 8 um of M6.
if level == "ddc_top":
    layer = database.getTech().findLayer("M3")
    x = die.xMax() - 12 * dbu
    y = die.yMax() - 16 * dbu
else:
    layer = database.getTech().findLayer("M6")
    x = (die.xMin() + die.xMax()) // 2
    y = (die.yMin() + die.yMax()) // 2
net = odb.dbNet_create(block, "routed_rule_probe")
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + 8 * dbu)
encoder.end()
print(f"added {net.getName()} on {layer.getName()} at ({x / dbu:.1f}, {y / dbu:.1f}) um")
odb.write_db(database, sys.argv[3])
PY

# ----------------------------------------------------------------------------
# Original
# ----------------------------------------------------------------------------

openroad -python -exit scripts/check_floorplan.py "$level" "$database" $mode > "$folder/original.log" 2>&1
grep -E '^(PASS|FAIL|INFO)  ' "$folder/original.log"

# ----------------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------------

failed=0

expect_failure() {
    local rule=$1 bad=$2 log=$3
    openroad -python -exit scripts/check_floorplan.py "$level" "$bad" $mode > "$log" 2>&1
    local status=$?
    grep -E '^(FAIL)  |^FLOORPLAN ' "$log"
    if grep -q "^FAIL  $rule " "$folder/original.log"; then
        echo "$rule already fails on the original, so the bad copy shows nothing"
        failed=1
    elif [ $status -ne 0 ] && grep -q "^FAIL  $rule " "$log"; then
        echo "bad database rejected on $rule, as it must be"
    else
        echo "the floorplan check did not reject the bad database on $rule"
        failed=1
    fi
}

if openroad -python -exit "$folder/move_pin.py" "$database" "$folder/bad_pin.odb" > "$folder/move_pin.log" 2>&1; then
    expect_failure pin_sides "$folder/bad_pin.odb" "$folder/bad_pin.log"
else
    echo "could not make the database with a moved pin, see $folder/move_pin.log"
    failed=1
fi

if [ "$level" = ddc_top ]; then
    wire_rule=keepout_wires
else
    wire_rule=signal_wire_layers
fi
if openroad -python -exit "$folder/add_wire.py" "$level" "$database" "$folder/bad_wire.odb" > "$folder/add_wire.log" 2>&1; then
    grep '^added' "$folder/add_wire.log"
    expect_failure $wire_rule "$folder/bad_wire.odb" "$folder/bad_wire.log"
else
    echo "could not make the database with an added wire, see $folder/add_wire.log"
    failed=1
fi

if [ "$level" = ddc_top ]; then
    if openroad -python -exit "$folder/move_tile.py" "$database" "$folder/bad_tile.odb" > "$folder/move_tile.log" 2>&1; then
        grep '^moved' "$folder/move_tile.log"
        expect_failure tile_pin_tracks "$folder/bad_tile.odb" "$folder/bad_tile.log"
    else
        echo "could not make the database with a moved tile, see $folder/move_tile.log"
        failed=1
    fi
fi

exit $failed
