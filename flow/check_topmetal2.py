# =============================================================================
# check_topmetal2.py    TopMetal2 spacing of wide parallel lines
# =============================================================================

# Lines of TopMetal2 wider than 5 um keep 5 um from their neighbours where
# they run side by side for more than 50 um, straps and ring included.
# Usage: $PYTHON_EXE flow/check_topmetal2.py GDS [WIDE_UM]

import sys

import klayout.db as db

gds_file = sys.argv[1]
wide_um = float(sys.argv[2]) if len(sys.argv) > 2 else 5.0
space_um = 5.0
run_um = 50.0

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top is None:
    sys.exit("check_topmetal2: no top cell in " + gds_file)

# drawn TopMetal2
layer = layout.find_layer(134, 0)
if layer is None:
    sys.exit("check_topmetal2: no TopMetal2 shapes in " + gds_file)
dbu = layout.dbu
metal = db.Region(top.begin_shapes_rec(layer)).merged()
print(f"TopMetal2 shapes {metal.count()}")

# wide lines: what survives shrinking by half the width
half = int(round(wide_um / 2 / dbu))
wide = metal.sized(-half).sized(half) & metal
print(f"lines wider than {wide_um} um {wide.count()}")

# pairs closer than the space with a projection longer than the run
pairs = wide.separation_check(metal - wide, int(round(space_um / dbu)), False,
                              db.Metrics.Projection, None,
                              int(round(run_um / dbu)), None)
pairs += wide.space_check(int(round(space_um / dbu)), False,
                          db.Metrics.Projection, None,
                          int(round(run_um / dbu)), None)

count = pairs.count()
for pair in list(pairs.each())[:10]:
    box = pair.bbox()
    print(f"  at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
print(f"wide TopMetal2 pairs closer than {space_um} um over {run_um} um: {count}")
if count:
    print("TOPMETAL2 SPACING FAIL")
    sys.exit(1)
print("TOPMETAL2 SPACING PASS")
