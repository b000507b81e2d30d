# =============================================================================
# base_layers.py    layers outside the metal stack compared between GDS files
# =============================================================================

import os
import re
import sys

import klayout.db as db

if len(sys.argv) not in (3, 4):
    sys.exit("usage: base_layers.py REFERENCE.gds CHANGED.gds [LAYER_PROPERTIES.lyp]")
reference_file, changed_file = sys.argv[1:3]
properties_file = sys.argv[3] if len(sys.argv) == 4 else os.path.join(
    os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# -----------------------------------------------------------------------------
# Layer table
# -----------------------------------------------------------------------------

# The kit's layer properties name each GDS layer and datatype as
# LAYER.PURPOSE. Every purpose of the metal stack below may change in a
# metal-only edit, and so may the TEXT layer. Every other layer must stay
# exactly as it was: the layers below Metal1 (Activ, GatPoly, Cont, the
# implants and wells, their fill) and the rest outside the stack (Passiv,
# dfpad, boundaries, recognition and blockage layers).
metal_stack = {
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
    "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
}
text_layers = {"TEXT"}

with open(properties_file) as text:
    properties = text.read()
layer_names = {}
for entry in re.findall(r"<properties>(.*?)</properties>", properties, re.S):
    name = re.search(r"<name>\s*([^<\s]+)\s*</name>", entry)
    source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
    if name and source:
        layer_names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
if not layer_names:
    sys.exit(f"no layers read from {properties_file}")


def layer_class(number, datatype):
    name = layer_names.get((number, datatype))
    if name is None:
        return f"{number}/{datatype}", "base"
    family = name.split(".")[0]
    if family in metal_stack:
        return name, "metal"
    if family in text_layers:
        return name, "text"
    return name, "base"


base_in_table = sorted(key for key in layer_names if layer_class(*key)[1] == "base")
print(f"layer table {properties_file}: {len(layer_names)} layers, "
      f"{len(base_in_table)} outside the metal stack")

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------


def read_top(path):
    if not os.path.isfile(path):
        sys.exit(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


reference, reference_top = read_top(reference_file)
changed, changed_top = read_top(changed_file)
if abs(reference.dbu - changed.dbu) > 1e-12:
    sys.exit(f"database units differ: {reference.dbu} and {changed.dbu}")
dbu = reference.dbu
print(f"reference {reference_file}, top {reference_top.name}")
print(f"changed   {changed_file}, top {changed_top.name}")


def flat_counts(layout, top):
    """Flat shape count of every layer, from each cell's shapes and uses,
    and the layers that hold texts."""
    uses = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = uses.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            copies = instance.na * instance.nb if instance.is_regular_array() else 1
            uses[instance.cell_index] = uses.get(instance.cell_index, 0) + count * copies
    counts = {}
    with_texts = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        counts[key] = 0
        for cell_index, count in uses.items():
            if count == 0:
                continue
            shapes = layout.cell(cell_index).shapes(index)
            counts[key] += shapes.size() * count
            if any(True for _ in shapes.each(db.Shapes.STexts)):
                with_texts.add(key)
    return counts, with_texts


def flat_texts(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return set()
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}


present = set()
for layout in (reference, changed):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        present.add((info.layer, info.datatype))
present = sorted(present)

reference_counts, reference_texts = flat_counts(reference, reference_top)
changed_counts, changed_texts = flat_counts(changed, changed_top)

# -----------------------------------------------------------------------------
# Comparison by layer
# -----------------------------------------------------------------------------

# The flat layers run to tens of millions of shapes (Cont about 32 million,
# most of it in the SRAM arrays), so the XOR runs in tiles on four threads
# over both layouts at once, each tile's result clipped to the tile
processor = db.TilingProcessor()
processor.dbu = dbu
processor.threads = 4
processor.tile_size(250.0, 250.0)
differences = {}
for position, key in enumerate(present):
    for label, layout, top in (("r", reference, reference_top), ("c", changed, changed_top)):
        index = layout.find_layer(*key)
        if index is None:
            processor.input(f"{label}{position}", db.Region())
        else:
            processor.input(f"{label}{position}", top.begin_shapes_rec(index))
    differences[key] = db.Region()
    processor.output(f"d{position}", differences[key])
    processor.queue(f"_output(d{position}, (r{position} ^ c{position}) & _tile)")
processor.execute("XOR by layer")

print(f"{'layer':<24} {'gds':>7} {'class':<6} {'reference':>10} {'changed':>10} "
      f"{'differing':>10} {'area um2':>12}  verdict")
differing = {"base": [], "metal": [], "text": []}
compared = {"base": 0, "metal": 0, "text": 0}
base_shapes = 0
for key in present:
    name, kind = layer_class(*key)
    difference = differences[key].merged()
    old_count = reference_counts.get(key, 0)
    new_count = changed_counts.get(key, 0)
    changes = difference.count()
    # Texts are no polygons and take no part in the XOR
    if key in reference_texts or key in changed_texts:
        changes += len(flat_texts(reference, reference_top, key) ^ flat_texts(changed, changed_top, key))
    compared[kind] += 1
    if kind == "base":
        base_shapes += old_count
    if changes:
        differing[kind].append(name)
    if kind == "base":
        verdict = "DIFFERS" if changes else "same"
    else:
        verdict = "changed" if changes else "same"
    print(f"{name:<24} {f'{key[0]}/{key[1]}':>7} {kind:<6} {old_count:>10} {new_count:>10} "
          f"{changes:>10} {difference.area() * dbu * dbu:>12.3f}  {verdict}", flush=True)

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

print(f"metal and via layers {compared['metal']} compared, {len(differing['metal'])} changed: "
      f"{' '.join(differing['metal']) or 'none'}")
print(f"text layers {compared['text']} compared, {len(differing['text'])} changed")
if compared["base"] == 0 or base_shapes == 0:
    sys.exit("FAIL: no shapes outside the metal stack in the reference, nothing compared")
if differing["base"]:
    sys.exit(f"FAIL: {len(differing['base'])} of {compared['base']} layers outside the metal stack "
             f"differ: {' '.join(differing['base'])}")
print(f"PASS: {compared['base']} layers outside the metal stack identical, "
      f"{base_shapes} shapes in the reference")
