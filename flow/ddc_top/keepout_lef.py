# ============================================================================
# keepout_lef.py  --  the top's abstract LEF opened over the keep-out
# ============================================================================

# Run as: openroad -python -exit keepout_lef.py DATABASE LEF
#
# write_abstract_lef -bloat_occupied_layers obstructs the whole outline on
# every layer that has a shape anywhere, the monitor keep-out included. The
# keep-out is found as the database's obstructions on the routing layers, and
# the LEF is rewritten in place: those layers (and the cuts between them) are
# left free over it, and every other layer is obstructed there only where the
# block has a shape. Any step that cannot be done stops with an error.

import re
import sys

import odb

database_path, lef_path = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

keepout_layers = set()
keepout_boxes = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    if layer is None or layer.getType() != "ROUTING":
        continue
    keepout_layers.add(layer.getName())
    keepout_boxes.add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

if len(keepout_boxes) != 1:
    sys.exit(f"keepout_lef: expected one keep-out box, found {sorted(keepout_boxes)}")
keepout = keepout_boxes.pop()


def cut_is_free(layer):
    below = layer.getLowerLayer()
    above = layer.getUpperLayer()
    return below is not None and above is not None \
        and below.getName() in keepout_layers and above.getName() in keepout_layers


free_layers = set(keepout_layers)
for layer in tech.getLayers():
    if layer.getType() == "CUT" and cut_is_free(layer):
        free_layers.add(layer.getName())

# ----------------------------------------------------------------------------
# The block's own shapes over the keep-out
# ----------------------------------------------------------------------------

def clip(rect):
    x0, y0, x1, y1 = rect
    x0, y0 = max(x0, keepout[0]), max(y0, keepout[1])
    x1, y1 = min(x1, keepout[2]), min(y1, keepout[3])
    if x0 >= x1 or y0 >= y1:
        return None
    return (x0, y0, x1, y1)


inside = {}


def add_shape(layer, rect):
    if layer is None:
        return
    clipped = clip(rect)
    if clipped is not None:
        inside.setdefault(layer.getName(), set()).add(clipped)


def add_via(via, box):
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    bottom = via.getBottomLayer()
    add_shape(bottom, rect)
    add_shape(bottom.getUpperLayer(), rect)
    add_shape(via.getTopLayer(), rect)


def add_box(box):
    if box.isVia():
        add_via(box.getTechVia() if box.getTechVia() is not None else box.getBlockVia(), box)
    else:
        add_shape(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# A via counts on both its metals and its cut, over its whole extent
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            add_box(box)
    wire = net.getWire()
    if wire is None:
        continue
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                add_via(shape.getTechVia() if shape.getTechVia() is not None else shape.getVia(), shape)
            else:
                add_shape(shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            add_box(box)

for instance in block.getInsts():
    box = instance.getBBox()
    if clip((box.xMin(), box.yMin(), box.xMax(), box.yMax())) is not None:
        sys.exit(f"keepout_lef: instance {instance.getName()} lies in the keep-out")

for name in sorted(inside):
    if name in free_layers:
        sys.exit(f"keepout_lef: the block has {len(inside[name])} shapes on {name} in the keep-out")

# ----------------------------------------------------------------------------
# LEF rewrite
# ----------------------------------------------------------------------------

def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    h0, h1, h2, h3 = max(hole[0], x0), max(hole[1], y0), min(hole[2], x1), min(hole[3], y1)
    if h0 >= h2 or h1 >= h3:
        return [rect]
    pieces = [(x0, y0, x1, h1), (x0, h3, x1, y1), (x0, h1, h0, h3), (h2, h1, x1, h3)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def microns(value):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


with open(lef_path) as lef:
    lines = lef.read().split("\n")

start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
if start is None:
    sys.exit("keepout_lef: the LEF has no OBS section")
end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == "END"), None)
if end is None:
    sys.exit("keepout_lef: the LEF's OBS section has no END")

obstructions = {}
order = []
layer_name = None
for line in lines[start + 1:end]:
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "LAYER" and len(words) == 2:
        layer_name = words[1]
        if layer_name not in obstructions:
            obstructions[layer_name] = []
            order.append(layer_name)
    elif words[0] == "RECT" and len(words) == 5 and layer_name is not None:
        obstructions[layer_name].append(tuple(int(round(float(word) * dbu)) for word in words[1:]))
    else:
        sys.exit(f"keepout_lef: unparsed OBS line: {line.strip()}")

if not keepout_layers <= set(order):
    sys.exit(f"keepout_lef: no obstruction on {sorted(keepout_layers - set(order))} to open")

section = ["  OBS"]
for name in order:
    rects = []
    for rect in obstructions[name]:
        rects.extend(subtract(rect, keepout))
    if name not in free_layers:
        rects.extend(sorted(inside.get(name, ())))
    section.append(f"    LAYER {name} ;")
    for rect in rects:
        section.append("      RECT " + " ".join(microns(value) for value in rect) + " ;")
section.append("  END")

with open(lef_path, "w") as lef:
    lef.write("\n".join(lines[:start] + section + lines[end + 1:]))

print(f"Keep-out {' '.join(microns(value) for value in keepout)} left free on "
      f"{', '.join(sorted(free_layers))}; own shapes kept over it: "
      + ", ".join(f"{name} {len(inside.get(name, ()))} shapes" for name in order if name not in free_layers))
