# =============================================================================
# gds.py    GDS merge, metal fill and seal ring
# =============================================================================

import os
import re
import subprocess
import sys
import time

import klayout.db as db

layout_dir = sys.argv[1] if len(sys.argv) > 1 else "build/layout"
def_file = os.path.join(layout_dir, "final.def")
gds_file = os.path.join(layout_dir, "final.gds")
seal_file = os.path.join(layout_dir, "sealring.gds")

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
libs = os.path.join(kit, "libs.ref")
klayout_tech = os.path.join(kit, "libs.tech", "klayout")

macro_masters = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(libs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(libs, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(libs, "sg13g2_sram", "lef", name + ".lef") for name in macro_masters]

cell_gds = [
    os.path.join(libs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(libs, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
] + [os.path.join(libs, "sg13g2_sram", "gds", name + ".gds") for name in macro_masters]

started = time.time()


def note(text):
    print(f"{text}  ({time.time() - started:.0f} s)", flush=True)


# -----------------------------------------------------------------------------
# DEF and cell layouts
# -----------------------------------------------------------------------------

# LEF and map paths are given in full, since the .lyt would look for them
# beside the DEF and drop the vias with only a warning
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
# Macros and cells stay empty here and take their drawn layout from the GDS
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
note(f"read {def_file}, top cell {top.name}")

for path in cell_gds:
    layout.read(path)
note(f"read {len(cell_gds)} cell libraries")

# Library cells that the design does not use are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(
    cell.name for cell in layout.each_cell()
    if cell.is_ghost_cell() and cell.parent_cells() > 0)
if missing:
    sys.exit(f"cells without layout: {' '.join(missing)}")

# -----------------------------------------------------------------------------
# Pin shapes
# -----------------------------------------------------------------------------

# Port and pin shapes of the top cell are copied from the pin datatype to
# the drawn one, so the decks see them as metal
metal_layers = (8, 10, 30, 50, 67, 126, 134)
copied = 0
for number in metal_layers:
    pin_layer = layout.find_layer(number, 2)
    if pin_layer is None:
        continue
    drawn_layer = layout.layer(number, 0)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawn_layer).insert(shape)
        copied += 1
note(f"pins copied {copied}")

# -----------------------------------------------------------------------------
# Seal ring
# -----------------------------------------------------------------------------

die = top.bbox()
dbu = layout.dbu
die_um = die.width() * dbu

# The kit's seal ring script needs its PCell library, which only the KLayout
# application loads, so it runs there and the ring is read back
seal_env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_tech)
if os.path.exists(seal_file):
    os.remove(seal_file)
seal_run = subprocess.run(
    ["klayout", "-n", "sg13g2", "-zz", "-r",
     os.path.join(klayout_tech, "tech", "scripts", "sealring.py"),
     "-rd", f"width={die_um:.3f}", "-rd", f"height={die_um:.3f}",
     "-rd", f"output={seal_file}"],
    env=seal_env, capture_output=True, text=True)
if not os.path.exists(seal_file):
    sys.exit(f"no seal ring:\n{seal_run.stdout}{seal_run.stderr}")
seal_layout = db.Layout()
seal_layout.read(seal_file)
seal_top = seal_layout.top_cell()
seal_cell = layout.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))
print(f"seal ring {die_um:.2f} x {die_um:.2f} um")

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

def um(value):
    return int(round(value / dbu))


# Fill stays this far inside the die edge, 8.6 um clear of the seal ring
# sides, and 3.0 um clear of any seal ring shape, whose corners reach in
# further (TMnFil.c 3.0 um, GFil.d 1.1 um)
edge_margin = 45.0
seal_clearance = 3.0
seal_shapes = db.Region()
for layer in layout.layer_indexes():
    # Drawn layers only, the boundary layer covers the whole die
    if layout.get_info(layer).datatype == 0:
        seal_shapes.insert(seal_cell.begin_shapes_rec(layer))
seal_shapes.merge()
seal_keepout = seal_shapes.sized(um(seal_clearance))
fill_area = db.Region(die.enlarged(-um(edge_margin), -um(edge_margin))) - seal_keepout

# Fill lands on the 5 nm drawing grid: the region shrinks by one grid step,
# so an instance may move up to half a step onto the grid
grid = um(0.005)

# Keep-out corner of the core, read from the DEF's routing blockages
keepout = db.Region()
with open(def_file) as text:
    for line in text:
        found = re.match(r"\s*- LAYER Metal1 .*RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if found:
            x1, y1, x2, y2 = (int(value) for value in found.groups())
            keepout.insert(db.Box(x1, y1, x2, y2))

cell_outlines = db.Region()
macro_outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or instance.cell_index == seal_cell.cell_index():
        continue
    cell_outlines.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        macro_outlines.insert(instance.bbox())
cell_outlines.merge()

# Layer, datatype, fill size (x, y), space between fills, space to other
# shapes. Sizes follow the kit's fill rules, spaces keep clear of the
# minimum spacing of fill (0.42 um, MnFil.b and MFil.c) and of TopMetal fill
# (3.0 um, TMnFil.b and TMnFil.c).
fill_rules = [
    ("Metal1",    8,   (2.0, 5.0),  0.8, 0.6),
    ("Metal2",    10,  (5.0, 2.0),  0.8, 0.6),
    ("Metal3",    30,  (2.0, 5.0),  0.8, 0.6),
    ("Metal4",    50,  (5.0, 2.0),  0.8, 0.6),
    ("Metal5",    67,  (5.0, 5.0),  0.8, 0.6),
    ("TopMetal1", 126, (10.0, 5.0), 3.0, 3.0),
    ("TopMetal2", 134, (5.0, 10.0), 3.0, 3.0),
]
below_topmetal = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
sram_layers = ("Metal1", "Metal2", "Metal3", "Metal4")


def grown_shapes(layers, space, skip_cells):
    """Shapes of the given layers, grown by space and merged in tiles."""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = 4
    processor.tile_size(400.0, 400.0)
    processor.tile_border(space + 1.0, space + 1.0)
    names = []
    for number, datatype in layers:
        layer = layout.find_layer(number, datatype)
        if layer is None:
            continue
        shapes = top.begin_shapes_rec(layer)
        for pattern in skip_cells:
            shapes.unselect_cells(pattern)
        names.append(f"layer{len(names)}")
        processor.input(names[-1], shapes)
    result = db.Region()
    if not names:
        return result
    processor.output("result", result)
    processor.var("grow", um(space))
    union = " + ".join(names)
    processor.queue(f"_output(result, ({union}).sized(grow) & _tile)")
    processor.execute("fill keep-out")
    result.merge()
    return result


def snap(value):
    return int(round(value / grid)) * grid


def fill_on_grid(region, fill_cell, pitch):
    """Fills region with fill_cell at pitch, every instance on the grid."""
    scratch = layout.create_cell(f"{fill_cell.name}_scratch")
    scratch.fill_region(region.sized(-grid), fill_cell.cell_index(), pitch, None)
    for instance in scratch.each_inst():
        array = instance.cell_inst
        moved = db.Vector(snap(array.trans.disp.x), snap(array.trans.disp.y))
        array.trans = db.Trans(array.trans.rot, array.trans.is_mirror(), moved)
        top.insert(array)
    layout.delete_cell(scratch.cell_index())


def instance_count(cell_index):
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == cell_index:
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    return count


def place_fill(free, blocked, fill_cell, pitch):
    fill_on_grid(free, fill_cell, pitch)


# -----------------------------------------------------------------------------
# Activ and GatPoly fill
# -----------------------------------------------------------------------------

# Global Activ needs 35% and GatPoly 15%, and neither may lie over a cell, so
# both go in one tile outside the cells: a 4.0 um Activ square and a
# 4.0 x 3.4 um GatPoly bar, 1.1 um apart (GFil.d), on a 5.0 x 9.6 um pitch
device_clearance = 1.1
blocked = cell_outlines.sized(um(device_clearance))
blocked += grown_shapes([(1, 0), (5, 0)], device_clearance,
                        ["sg13g2_*", "RM_IHPSG13*", seal_cell.name])
blocked += keepout.sized(um(device_clearance))
device_free = fill_area - blocked

device_cell = layout.create_cell("fill_Activ_GatPoly")
device_cell.shapes(layout.layer(1, 22)).insert(db.Box(um(0.5), um(0.55), um(4.5), um(4.55)))
device_cell.shapes(layout.layer(5, 22)).insert(db.Box(um(0.5), um(5.65), um(4.5), um(9.05)))
place_fill(device_free, blocked, device_cell, db.Box(0, 0, um(5.0), um(9.6)))
count = instance_count(device_cell.cell_index())
note(f"fill Activ and GatPoly {count} tiles, "
     f"{count * 16.0 / 1e6:.3f} mm2 Activ, {count * 13.6 / 1e6:.3f} mm2 GatPoly")

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# SRAM outlines stand in for their own metal, where no fill can go
for name, number, (width, height), space, clearance in fill_rules:
    if name in sram_layers:
        skip_cells = ["RM_IHPSG13*", seal_cell.name]
        blocked = macro_outlines.sized(um(clearance))
        blocked += grown_shapes([(number, 0), (number, 2), (number, 23)], clearance, skip_cells)
    else:
        blocked = grown_shapes([(number, 0), (number, 2), (number, 23)], clearance, [seal_cell.name])
    if name in below_topmetal:
        blocked += keepout.sized(um(clearance))
    free = fill_area - blocked

    fill_layer = layout.layer(number, 22)
    fill_cell = layout.create_cell(f"fill_{name}")
    half_space = um(space / 2)
    fill_cell.shapes(fill_layer).insert(
        db.Box(half_space, half_space, half_space + um(width), half_space + um(height)))
    pitch = db.Box(0, 0, um(width) + 2 * half_space, um(height) + 2 * half_space)
    place_fill(free, blocked, fill_cell, pitch)
    count = instance_count(fill_cell.cell_index())
    note(f"fill {name} {count} shapes of {width} x {height} um, "
         f"{count * width * height / 1e6:.3f} mm2")

# -----------------------------------------------------------------------------
# Fill check
# -----------------------------------------------------------------------------

# Every fill shape on the grid and clear of the seal ring
fill_cells = [cell for cell in layout.each_cell() if cell.name.startswith("fill_")]
fill_indexes = {cell.cell_index() for cell in fill_cells}
faults = []
for cell in fill_cells:
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each():
            box = shape.bbox()
            if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
                faults.append(f"{cell.name} shape {box} off grid")
for instance in top.each_inst():
    if instance.cell_index not in fill_indexes:
        continue
    array = instance.cell_inst
    vectors = [array.trans.disp]
    if array.is_regular_array():
        vectors += [array.a, array.b]
    if any(vector.x % grid or vector.y % grid for vector in vectors):
        faults.append(f"{instance.cell.name} at {array.trans.disp} off grid")
for cell in fill_cells:
    for layer in layout.layer_indexes():
        if cell.shapes(layer).is_empty():
            continue
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells(cell.name)
        close = db.Region(shapes).interacting(seal_keepout)
        if not close.is_empty():
            faults.append(f"{cell.name} {close.count()} shapes within "
                          f"{seal_clearance} um of the seal ring")
if faults:
    sys.exit("fill faults:\n" + "\n".join(faults[:20]))
note(f"fill check {len(fill_cells)} cells on the grid and clear of the seal ring")

# No time stamps, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
note(f"wrote {gds_file}")
