# =============================================================================
# check_keepout.py    no cell or low metal in the keep-out
# =============================================================================

# The 300 x 300 um corner at the core's north-east holds no device layer and
# no metal or via below TopMetal1, fill included. The corner is taken from
# the rows of the final DEF, never from the blockage that the flow drew, so
# a lost blockage cannot hide a fault.
# Usage: $PYTHON_EXE flow/check_keepout.py DEF GDS [SIZE_UM]

import re
import sys

import klayout.db as db

def_file = sys.argv[1]
gds_file = sys.argv[2]
size_um = float(sys.argv[3]) if len(sys.argv) > 3 else 300.0

# Layers below TopMetal1, by GDS number
checked_layers = {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19,
    "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50,
    "Via4": 66, "Metal5": 67, "TopVia1": 125,
}

# Core corner from the rows, the top one closed by the row pitch
units = None
core_right = None
row_bottoms = set()
row_pattern = re.compile(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+")
with open(def_file) as text:
    for line in text:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = row_pattern.search(line)
        if found:
            x, y, count, step = (int(value) for value in found.groups())
            core_right = x + count * step if core_right is None else max(core_right, x + count * step)
            row_bottoms.add(y)
if units is None or len(row_bottoms) < 2:
    sys.exit("check_keepout: no units or rows in " + def_file)
highest = sorted(row_bottoms)[-2:]
right_um = core_right / units
top_um = (2 * highest[1] - highest[0]) / units

layout = db.Layout()
layout.read(gds_file)
top_cell = layout.top_cell()
if top_cell is None:
    sys.exit("check_keepout: no top cell in " + gds_file)

box = db.DBox(right_um - size_um, top_um - size_um, right_um, top_um)
print(f"keep-out ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um")
probe = db.Region(box.to_itype(layout.dbu))

# Shapes of every datatype on each checked layer
found_layers = 0
intruders = 0
for name, number in checked_layers.items():
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            found_layers += 1
            region += db.Region(top_cell.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
    inside = (region & probe).merged()
    if inside.count():
        intruders += inside.count()
        first = inside.bbox()
        print(f"  {name}: {inside.count()} shapes, first at ({first.left * layout.dbu:.2f}, "
              f"{first.bottom * layout.dbu:.2f})")
if found_layers == 0:
    sys.exit("check_keepout: none of the checked layers is in " + gds_file)

print(f"shapes below TopMetal1 in the keep-out: {intruders}")
if intruders:
    print("KEEP-OUT FAIL")
    sys.exit(1)
print("KEEP-OUT PASS")
