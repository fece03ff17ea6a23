# ============================================================================
# check_floorplan.py  --  floorplan and scan rules on a placed database
# ============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE [CONFIG]
# Prints one line a rule and exits 1 when any rule fails or cannot be judged.

import re
import sys

import odb

# ----------------------------------------------------------------------------
# Rules by level
# ----------------------------------------------------------------------------

RULES = {
    "ddc_tile": {
        "outline_um":       (52.056, 102.060),
        "aspect":           (1.8, 2.2),
        "max_utilization":  60.0,
        "pin_edge":         {"*": "north"},
        "top_layer":        "M5",
        "top_supply_layer": "M5",
    },
    "ddc_top": {
        "outline_um":       (333.576, 218.700),
        "aspect":           (1.4, 1.6),
        "max_utilization":  None,
        "pin_edge": {
            "clk":      "west",
            "rst_n":    "west",
            "db_*":     "west",
            "cap_*":    "west",
            "defect_*": "east",
            "pclk":     "north",
            "presetn":  "north",
            "apb_*":    "north",
            "test_mode": "north",
            "scan_*":   "north",
        },
        "top_layer":        "M7",
        "top_supply_layer": "M9",
        "keepout_um":       24.0,
        "channel_um":       10.0,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def report(rule, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {rule:<22} {detail}")
    if not passed:
        failures.append(rule)


def matches(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

def edge_of(box, die, dbu):
    """The die edge that a pin box touches, or None."""
    tolerance = int(0.5 * dbu)
    if box.xMin() <= die.xMin() + tolerance:
        return "west"
    if box.xMax() >= die.xMax() - tolerance:
        return "east"
    if box.yMin() <= die.yMin() + tolerance:
        return "south"
    if box.yMax() >= die.yMax() - tolerance:
        return "north"
    return None


def pin_side_of_macro(inst):
    """Side of the macro's bounding box that its signal pins lie nearest."""
    box = box_of(inst.getBBox())
    sums = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        centre_x = (pin_box.xMin() + pin_box.xMax()) // 2
        centre_y = (pin_box.yMin() + pin_box.yMax()) // 2
        distances = {
            "west":  centre_x - box.xMin(),
            "east":  box.xMax() - centre_x,
            "south": centre_y - box.yMin(),
            "north": box.yMax() - centre_y,
        }
        sums[min(distances, key=distances.get)] += 1
    return max(sums, key=sums.get)


def box_of(shape):
    return odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def covers(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def via_metals(via):
    """Names of the two metal layers that a tech or block via joins."""
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()]


def wire_shapes(wire):
    """(metal layer names, box) of every segment and via of a routed wire."""
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                yield via_metals(via), box_of(shape)
            else:
                yield [shape.getTechLayer().getName()], box_of(shape)


def swire_shapes(swire):
    """(metal layer names, box) of every shape of a special wire."""
    for wire_box in swire.getWires():
        if wire_box.isVia():
            via = wire_box.getTechVia() if wire_box.getTechVia() is not None else wire_box.getBlockVia()
            yield via_metals(via), box_of(wire_box)
        else:
            yield [wire_box.getTechLayer().getName()], box_of(wire_box)


def rank(layer):
    """Height of a metal layer. An unknown layer ranks above them all."""
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

if len(sys.argv) < 3 or sys.argv[1] not in RULES or sys.argv[3:] not in ([], ["--floorplan"]):
    print("usage: check_floorplan.py ddc_tile|ddc_top DATABASE [--floorplan]")
    sys.exit(2)

# A floorplan has no cells yet, so the rules on cells are left out
level = sys.argv[1]
placed = sys.argv[3:] != ["--floorplan"]
rules = RULES[level]
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[2])
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    print(f"FAIL  read                   no block in {sys.argv[2]}")
    sys.exit(1)
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

width = die.dx() / dbu
height = die.dy() / dbu
if level == "ddc_tile":
    aspect = height / width
else:
    aspect = width / height
frozen_width, frozen_height = rules["outline_um"]
report("outline", round(width, 3) == frozen_width and round(height, 3) == frozen_height,
       f"{width:.3f} x {height:.3f} um (frozen at {frozen_width:.3f} x {frozen_height:.3f})")
low, high = rules["aspect"]
report("aspect", low <= aspect <= high, f"{width:.2f} x {height:.2f} um, ratio {aspect:.2f} (allowed {low} to {high})")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
unplaced = [inst.getName() for inst in (block.getInsts() if placed else macros) if not inst.isPlaced()]
if placed:
    report("placed", not unplaced and len(cells) > 0, f"{len(cells)} cells, {len(unplaced)} unplaced")
else:
    report("macros_placed", not unplaced, f"{len(macros)} macros, {len(unplaced)} unplaced")

# Fill and decap cells (CORE_SPACER) go in after routing, and taps are part
# of the rows, so neither is counted, as in the outline's derivation
logic = [inst for inst in cells if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic) / dbu / dbu
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu / dbu
core_area = core.dx() * core.dy() / dbu / dbu
utilization = 100.0 * cell_area / (core_area - macro_area)
if not placed:
    print(f"INFO  utilization            {utilization:.1f}% of the free core area before placement")
elif rules["max_utilization"] is not None:
    report("utilization", utilization <= rules["max_utilization"],
           f"{utilization:.1f}% of the free core area (at most {rules['max_utilization']}%)")
else:
    print(f"INFO  utilization            {utilization:.1f}% of the free core area")

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

top_index = LAYER_ORDER.index(rules["top_layer"])
wrong_side = []
too_high = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    base = re.sub(r"\[\d+\]$", "", name)
    wanted = None
    for pattern, side in rules["pin_edge"].items():
        if matches(pattern, base):
            wanted = side
            break
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            side = edge_of(box, die, dbu)
            if wanted is not None and side != wanted:
                wrong_side.append(f"{name} on {side}")
            layer = box.getTechLayer().getName()
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_index:
                too_high.append(f"{name} on {layer}")
report("pin_sides", not wrong_side, f"{len(wrong_side)} misplaced {wrong_side[:4]}")
report("pin_layers", not too_high, f"{len(too_high)} above {rules['top_layer']} {too_high[:4]}")

supply_index = LAYER_ORDER.index(rules["top_supply_layer"])
supply_layers = set()
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for wire_box in swire.getWires():
                layer = wire_box.getTechLayer()
                if layer is not None and layer.getName() in LAYER_ORDER:
                    supply_layers.add(layer.getName())
highest = max(supply_layers, key=LAYER_ORDER.index) if supply_layers else None
report("supply_layers", highest is not None and LAYER_ORDER.index(highest) <= supply_index
       and rules["top_supply_layer"] in supply_layers,
       f"grid on {sorted(supply_layers, key=LAYER_ORDER.index)} (top supply layer {rules['top_supply_layer']})")

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

flops = [inst for inst in cells if inst.getMaster().isSequential()]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(("SDF", "ICG"))]
if placed:
    report("scan_flops", flops and not plain, f"{len(flops)} sequential cells, {len(plain)} without scan {plain[:3]}")

# ----------------------------------------------------------------------------
# Top level: keep-out, macros, channels
# ----------------------------------------------------------------------------

if level == "ddc_top":
    size = int(rules["keepout_um"] * dbu)
    keepout = odb.Rect(die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax())

    inside = [inst.getName() for inst in block.getInsts() if overlaps(box_of(inst.getBBox()), keepout)]
    report("keepout_cells", not inside, f"{len(inside)} instances in the keep-out {inside[:3]}")

    covered = any(covers(box_of(blockage.getBBox()), keepout) for blockage in block.getBlockages())
    report("keepout_placement", covered, "placement blockage covers the keep-out" if covered else "no placement blockage covers it")

    missing = []
    for name in ["M1", "M2", "M3", "M4"]:
        if not any(obstruction.getBBox().getTechLayer() is not None
                   and obstruction.getBBox().getTechLayer().getName() == name
                   and covers(box_of(obstruction.getBBox()), keepout)
                   for obstruction in block.getObstructions()):
            missing.append(name)
    report("keepout_routing", not missing, f"layers without a routing blockage {missing}")

    rails = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire_box in swire.getWires():
                layer = wire_box.getTechLayer()
                if layer is not None and layer.getName() in ("M1", "M2", "M3", "M4") and overlaps(box_of(wire_box), keepout):
                    rails.append(f"{net.getName()} {layer.getName()}")
    report("keepout_rails", not rails, f"{len(rails)} supply shapes on M1 to M4 in the keep-out {rails[:3]}")

    centre_x = (die.xMin() + die.xMax()) // 2
    tiles = [inst for inst in macros if inst.getMaster().getName() == "ddc_tile"]
    srams = [inst for inst in macros if inst.getMaster().getName().startswith("fake")]
    report("macro_count", len(tiles) == 8 and len(srams) == 10, f"{len(tiles)} tiles, {len(srams)} SRAMs")

    wrong = []
    for inst in srams:
        box = box_of(inst.getBBox())
        west = (box.xMin() + box.xMax()) // 2 < centre_x
        facing = pin_side_of_macro(inst)
        flush = box.xMin() == core.xMin() if west else box.xMax() == core.xMax()
        if facing != ("east" if west else "west") or not flush:
            wrong.append(f"{inst.getName()} pins {facing} flush {flush}")
    report("sram_placement", not wrong, f"{len(wrong)} SRAMs not flush with pins to the logic {wrong[:3]}")

    rows = {}
    for inst in tiles:
        rows.setdefault(box_of(inst.getBBox()).yMin(), []).append(inst)
    channel_y = None
    if len(rows) == 2:
        south, north = [rows[key] for key in sorted(rows)]
        channel_y = (max(box_of(inst.getBBox()).yMax() for inst in south) + min(box_of(inst.getBBox()).yMin() for inst in north)) // 2
    wrong = []
    for inst in tiles:
        facing = pin_side_of_macro(inst)
        below = channel_y is not None and box_of(inst.getBBox()).yMax() <= channel_y
        orient = inst.getOrient()
        if channel_y is None or facing != ("north" if below else "south") or orient != ("R0" if below else "MX"):
            wrong.append(f"{inst.getName()} {orient} pins {facing}")
    report("tile_rows", len(rows) == 2 and not wrong, f"{len(rows)} rows, {len(wrong)} tiles misoriented {wrong[:3]}")

    gaps = []
    for row in rows.values():
        row.sort(key=lambda inst: box_of(inst.getBBox()).xMin())
        for left, right in zip(row, row[1:]):
            gaps.append((box_of(right.getBBox()).xMin() - box_of(left.getBBox()).xMax()) / dbu)
    if len(rows) == 2:
        gaps.append((min(box_of(inst.getBBox()).yMin() for inst in north) - max(box_of(inst.getBBox()).yMax() for inst in south)) / dbu)
    worst = max(gaps) if gaps else None
    report("channels", bool(gaps) and worst <= rules["channel_um"], f"widest channel {worst} um (at most {rules['channel_um']})")

    between = []
    if tiles:
        tile_span = odb.Rect(min(box_of(inst.getBBox()).xMin() for inst in tiles),
                             min(box_of(inst.getBBox()).yMin() for inst in tiles),
                             max(box_of(inst.getBBox()).xMax() for inst in tiles),
                             max(box_of(inst.getBBox()).yMax() for inst in tiles))
        between = [inst.getName() for inst in cells if overlaps(box_of(inst.getBBox()), tile_span)
                   and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST")]
    if placed:
        report("channels_plain", not between, f"{len(between)} cells between the tiles {between[:3]}")

    # Every tile pin must sit on the top's track of its layer, or the top
    # routes to it off grid
    off_track = []
    for inst in tiles:
        transform = inst.getTransform()
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    grid = block.findTrackGrid(layer) if layer is not None else None
                    if grid is None:
                        off_track.append(f"{inst.getName()}/{mterm.getName()} no track grid")
                        continue
                    centre = odb.Point((geometry.xMin() + geometry.xMax()) // 2,
                                       (geometry.yMin() + geometry.yMax()) // 2)
                    transform.apply(centre)
                    if layer.getDirection() == "VERTICAL":
                        tracks, centre = grid.getGridX(), centre.x()
                    else:
                        tracks, centre = grid.getGridY(), centre.y()
                    if centre not in set(tracks):
                        off_track.append(f"{inst.getName()}/{mterm.getName()} {layer.getName()} {centre / dbu:.4f}")
    report("tile_pin_tracks", bool(tiles) and not off_track,
           f"{len(off_track)} tile pins off the top's tracks {off_track[:3]}")

# ----------------------------------------------------------------------------
# Routed database: wire layers and the keep-out
# ----------------------------------------------------------------------------

# These rules need wires, so a placed database is only reported as such
signal_nets = [net for net in block.getNets() if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")]
routed = any(net.getWire() is not None for net in signal_nets)
if not routed:
    print("INFO  routed_rules           no signal wires, so wire layers and keep-out routing are not judged")
else:
    keepout_area = keepout if level == "ddc_top" else None
    lower_metals = {"M1", "M2", "M3", "M4"}

    signal_high = []
    signal_layers = set()
    in_keepout = []
    for net in block.getNets():
        supply = net.isSpecial() or net.getSigType() in ("POWER", "GROUND")
        wire = net.getWire()
        if wire is None:
            continue
        for layers, box in wire_shapes(wire):
            if not supply:
                signal_layers.update(layers)
                upper = max(layers, key=rank)
                if rank(upper) > top_index:
                    signal_high.append(f"{net.getName()} {upper}")
            if keepout_area is not None and lower_metals & set(layers) and overlaps(box, keepout_area):
                in_keepout.append(f"{net.getName()} {'/'.join(layers)}")
    report("signal_wire_layers", not signal_high,
           f"wires on {sorted(signal_layers, key=rank)}, {len(signal_high)} shapes above {rules['top_layer']} {signal_high[:3]}")

    supply_high = []
    supply_shapes = set()
    for net in block.getNets():
        if not (net.isSpecial() or net.getSigType() in ("POWER", "GROUND")):
            continue
        shapes = [shape for swire in net.getSWires() for shape in swire_shapes(swire)]
        if net.getWire() is not None:
            shapes += list(wire_shapes(net.getWire()))
        for layers, box in shapes:
            supply_shapes.update(layers)
            upper = max(layers, key=rank)
            if rank(upper) > supply_index:
                supply_high.append(f"{net.getName()} {upper}")
    report("supply_wire_layers", not supply_high,
           f"supply shapes and vias on {sorted(supply_shapes, key=rank)}, {len(supply_high)} above {rules['top_supply_layer']} {supply_high[:3]}")

    if keepout_area is not None:
        report("keepout_wires", not in_keepout,
               f"{len(in_keepout)} routed shapes on M1 to M4 in the keep-out {in_keepout[:3]}")

print(f"{'FLOORPLAN FAIL' if failures else 'FLOORPLAN PASS'} {level}: {len(failures)} rules failed {failures}")
sys.exit(1 if failures else 0)
