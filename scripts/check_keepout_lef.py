# ============================================================================
# check_keepout_lef.py  --  the top's LEF leaves the monitor site free
# ============================================================================

# Run as: python3 scripts/check_keepout_lef.py LEF [KEEPOUT_UM]
# Fails when an obstruction on M1 to M4 or the cuts between them overlaps the
# northeast keep-out, or when a layer above them is obstructed over the whole
# keep-out. Exits 1 on any line of the OBS section it cannot read.

import sys

FREE_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}

lef_path = sys.argv[1]
keepout_size = float(sys.argv[2]) if len(sys.argv) > 2 else 24.0

with open(lef_path) as lef:
    lines = [line.strip() for line in lef]

size = None
obstructions = {}
in_obs = False
layer = None
for line in lines:
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
        size = (float(words[1]), float(words[3]))
    elif words == ["OBS"]:
        in_obs = True
    elif in_obs and words == ["END"]:
        in_obs = False
    elif in_obs and words[0] == "LAYER" and len(words) == 2:
        layer = words[1]
        obstructions.setdefault(layer, [])
    elif in_obs and words[0] == "RECT" and len(words) == 5 and layer is not None:
        obstructions[layer].append(tuple(float(word) for word in words[1:]))
    elif in_obs:
        print(f"FAIL  read            unparsed OBS line: {line}")
        sys.exit(1)

if size is None or not obstructions:
    print(f"FAIL  read            no SIZE or no OBS section in {lef_path}")
    sys.exit(1)

keepout = (size[0] - keepout_size, size[1] - keepout_size, size[0], size[1])


def overlap(rect):
    return rect[0] < keepout[2] and keepout[0] < rect[2] and rect[1] < keepout[3] and keepout[1] < rect[3]


def covers(rect):
    return rect[0] <= keepout[0] and rect[1] <= keepout[1] and rect[2] >= keepout[2] and rect[3] >= keepout[3]


blocked = sorted(name for name, rects in obstructions.items()
                 if name in FREE_LAYERS and any(overlap(rect) for rect in rects))
covered = sorted(name for name, rects in obstructions.items()
                 if name not in FREE_LAYERS and any(covers(rect) for rect in rects))
upper = sorted(name for name in obstructions if name not in FREE_LAYERS)

failed = False
if blocked:
    print(f"FAIL  keepout_free    obstructions over the keep-out on {', '.join(blocked)}")
    failed = True
else:
    print(f"PASS  keepout_free    no obstruction over the keep-out on {', '.join(sorted(FREE_LAYERS))}")
if covered:
    print(f"FAIL  keepout_upper   the whole keep-out obstructed on {', '.join(covered)}")
    failed = True
else:
    print(f"PASS  keepout_upper   {', '.join(upper)} obstructed only in part over the keep-out")
sys.exit(1 if failed else 0)
