# =============================================================================
# ir_map.py    IR drop pictures and the power summary
# =============================================================================

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# -----------------------------------------------------------------------------
# PNG output
# -----------------------------------------------------------------------------


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Text
# -----------------------------------------------------------------------------

# KLayout's stroke font, rasterized by coverage, stands in for a font library.
# The font has capitals only, so a lower-case m (for mV) is drawn from boxes.
def small_m(db, offset):
    region = db.Region()
    for left in (0, 200, 400):
        region.insert(db.Box(offset + left, 0, offset + left + 90, 450))
    region.insert(db.Box(offset, 360, offset + 490, 450))
    return region


def text_mask(text, height):
    import klayout.db as db

    generator = db.TextGenerator.default_generator()
    region = db.Region()
    for index, character in enumerate(text):
        offset = index * 600
        if character == "m":
            region += small_m(db, offset)
        elif character != " ":
            region += generator.text(character, 0.001, 1.0).moved(offset, 0)
    box = db.Box(0, 0, max(len(text), 1) * 600, 700)
    pixel = max(1, box.height() // (height - 2))
    columns = box.width() // pixel + 2
    areas = region.rasterize(db.Point(box.left - pixel, box.bottom - pixel),
                             db.Vector(pixel, pixel), columns, height)
    mask = np.array(areas, dtype=float) / float(pixel * pixel)
    return np.clip(mask[::-1], 0.0, 1.0)


def draw_text(image, text, x, y, height, colour=(0, 0, 0)):
    mask = text_mask(text, height)
    rows, columns = mask.shape
    rows = min(rows, image.shape[0] - y)
    columns = min(columns, image.shape[1] - x)
    if rows <= 0 or columns <= 0:
        return
    mask = mask[:rows, :columns, None]
    area = image[y:y + rows, x:x + columns].astype(float)
    image[y:y + rows, x:x + columns] = area * (1.0 - mask) + np.array(colour, float) * mask


# -----------------------------------------------------------------------------
# Drop map
# -----------------------------------------------------------------------------

# Blue through green and yellow to red; white marks a drop over the limit
COLOURS = np.array([[48, 18, 59], [50, 101, 220], [27, 207, 212], [97, 252, 108],
                    [210, 233, 53], [254, 155, 45], [217, 56, 6], [122, 4, 3]], float)
EMPTY = np.array([200, 200, 200], float)
OVER = np.array([255, 255, 255], float)


def colour_of(fraction):
    fraction = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.floor(fraction).astype(int)
    high = np.minimum(low + 1, len(COLOURS) - 1)
    weight = (fraction - low)[..., None]
    return COLOURS[low] * (1.0 - weight) + COLOURS[high] * weight


def read_voltages(path):
    xs, ys, volts = [], [], []
    with open(path) as lines:
        header = lines.readline()
        if "Voltage" not in header:
            raise SystemExit(f"{path}: no voltage header")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                xs.append(float(fields[-3]))
                ys.append(float(fields[-2]))
                volts.append(float(fields[-1]))
            except (ValueError, IndexError):
                raise SystemExit(f"{path}:{number}: unreadable line")
    if not volts:
        raise SystemExit(f"{path}: no nodes")
    return np.array(xs), np.array(ys), np.array(volts)


def read_sources(path, net):
    if not path:
        return []
    text = Path(path).read_text()
    match = re.search(rf"^sources\.{net} = \[(.*)\]$", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"{path}: no sources.{net} line")
    return [(float(x), float(y)) for x, y in re.findall(r'\["\w+", ([-.0-9]+), ([-.0-9]+)\]', match.group(1))]


def read_macros(path):
    dbu, outlines, shapes = 1000, {}, []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "dbu":
            dbu = int(words[1])
        elif words and words[0] == "outline":
            outlines[words[1]] = tuple(float(value) for value in words[2:6])
        elif words and words[0] == "shape":
            shapes.append((words[1], words[2], words[3], words[4], *(float(value) for value in words[5:9])))
    if not outlines or not shapes:
        raise SystemExit(f"{path}: no SRAM outlines or pin shapes")
    return dbu, outlines, shapes


def frame_of(xs, ys, sources):
    points_x = list(xs) + [x for x, _ in sources]
    points_y = list(ys) + [y for _, y in sources]
    return min(points_x) - 20.0, max(points_x) + 20.0, min(points_y) - 20.0, max(points_y) + 20.0


def bin_drops(xs, ys, drops_mv, frame, side):
    left, right, bottom, top = frame
    scale = side / max(right - left, top - bottom)
    bins = np.full((side, side), np.nan)
    inside = (xs >= left) & (xs <= right) & (ys >= bottom) & (ys <= top)
    xs, ys, drops_mv = xs[inside], ys[inside], drops_mv[inside]
    columns = np.clip(((xs - left) * scale).astype(int), 0, side - 1)
    rows = np.clip(((top - ys) * scale).astype(int), 0, side - 1)
    order = np.argsort(drops_mv)
    bins[rows[order], columns[order]] = drops_mv[order]

    # One pass of a 3 x 3 maximum closes the gaps between cell rows
    padded = np.pad(bins, 1, constant_values=np.nan)
    stack = np.stack([padded[r:r + side, c:c + side] for r in range(3) for c in range(3)])
    with np.errstate(all="ignore"):
        filled = np.where(np.isnan(bins), np.nanmax(np.where(np.isnan(stack), -np.inf, stack), axis=0), bins)
    filled[np.isinf(filled)] = np.nan
    return filled


def paint(plot, filled, scale_mv, limit_mv):
    known = ~np.isnan(filled)
    plot[:] = EMPTY
    plot[known] = colour_of(filled[known] / scale_mv)
    plot[known & (filled > limit_mv)] = OVER


def draw_outlines(image, outlines, frame, side, origin):
    left, right, bottom, top = frame
    scale = side / max(right - left, top - bottom)
    row0, column0 = origin
    for x0, y0, x1, y1 in outlines:
        c0 = column0 + int(np.clip((x0 - left) * scale, 0, side - 1))
        c1 = column0 + int(np.clip((x1 - left) * scale, 0, side - 1))
        r0 = row0 + int(np.clip((top - y1) * scale, 0, side - 1))
        r1 = row0 + int(np.clip((top - y0) * scale, 0, side - 1))
        image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = (0, 0, 0)
        image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = (0, 0, 0)


def draw_sources(image, sources, frame, side, origin):
    left, right, bottom, top = frame
    scale = side / max(right - left, top - bottom)
    for x, y in sources:
        column = int((x - left) * scale) + origin[1]
        row = int((top - y) * scale) + origin[0]
        image[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = (0, 0, 0)
        image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (255, 255, 255)


def draw_bar(image, scale_mv, left, top, height):
    for row in range(height):
        image[top + row, left:left + 16] = colour_of(np.array(1.0 - row / (height - 1)))
    for step in range(5):
        value = scale_mv * (4 - step) / 4
        row = top + int((height - 1) * step / 4)
        image[row, left + 16:left + 22] = (0, 0, 0)
        draw_text(image, f"{value:.1f}", left + 24, max(row - 6, 0), 13)
    draw_text(image, "mV", left + 24, top + height - 30, 13)


def draw_map(arguments):
    xs, ys, volts = read_voltages(arguments.voltages)
    drops = arguments.supply - volts if arguments.net == "VDD" else volts
    drops_mv = drops * 1e3
    limit_mv = arguments.limit_pct / 100.0 * arguments.supply * 1e3
    worst = float(drops_mv.max())
    sources = read_sources(arguments.sources, arguments.net)
    frame = frame_of(xs, ys, sources)

    # SRAM pins take their Metal4 nodes from the grid solution, so that the
    # macro field shows its pins where the cells leave it empty
    outlines = []
    if arguments.grid:
        _, outline_map, shapes, nodes, _ = read_field(arguments.grid, arguments.net, arguments.supply)
        pin_x, pin_y, pin_mv = pin_nodes(nodes, shapes, arguments.net)
        xs, ys, drops_mv = np.concatenate([xs, pin_x]), np.concatenate([ys, pin_y]), np.concatenate([drops_mv, pin_mv])
        outlines = list(outline_map.values())

    # The scale ends at the worst drop rounded up to a whole mV, so the
    # pattern shows at any level. Pins over the limit are white.
    scale_mv = max(1.0, float(np.ceil(worst)))

    side = arguments.size
    filled = bin_drops(xs, ys, drops_mv, frame, side)
    margin, title_height, bar_width = 10, 44, 90
    image = np.full((side + title_height + 2 * margin, side + bar_width + 2 * margin, 3), 255.0)
    origin = (title_height + margin, margin)
    paint(image[origin[0]:origin[0] + side, margin:margin + side], filled, scale_mv, limit_mv)
    draw_outlines(image, outlines, frame, side, origin)
    draw_sources(image, sources, frame, side, origin)

    draw_text(image, f"{arguments.net}  {arguments.title.upper()}", margin, 4, 18)
    draw_text(image, f"WORST {worst:.2f} mV  {100.0 * worst / (arguments.supply * 1e3):.2f} %  "
              f"LIMIT {limit_mv:.1f} mV", margin, 25, 15)
    draw_bar(image, scale_mv, side + 2 * margin, title_height + margin, side)

    write_png(arguments.output, image)
    print(f"{arguments.output}: {arguments.net} worst {worst:.3f} mV over {len(volts)} nodes")


# -----------------------------------------------------------------------------
# Grid solution
# -----------------------------------------------------------------------------

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
NODE = re.compile(r"v\((itermnode|node)_([a-z0-9]+)_(-?\d+)_(-?\d+)\)")


def write_deck(arguments):
    # The router's deck ends with an operating point and a save card for
    # another simulator. Both give way to a control block that writes every
    # node voltage as text, and KLU solves the grid in seconds.
    lines = Path(arguments.deck).read_text().splitlines()
    kept = [line for line in lines
            if not line.strip() or line.split()[0].lower() not in (".option", ".options", ".op", ".save", ".end")]
    if not any(line.startswith("R") for line in kept) or not any(line.startswith("V") for line in kept):
        raise SystemExit(f"{arguments.deck}: no resistors or no sources")
    kept += [".options klu", ".control", "set filetype=ascii", "op", f"write {arguments.raw}", "quit",
             ".endc", ".end"]
    Path(arguments.output).write_text("\n".join(kept) + "\n")


def read_solution(path, net, supply):
    """Drops in mV of the grid nodes by layer, and voltages of the pin nodes by place."""
    lines = Path(path).read_text().splitlines()
    try:
        count = next(int(line.split(":")[1]) for line in lines if line.startswith("No. Variables"))
        names = [lines[lines.index("Variables:") + 1 + index].split()[1] for index in range(count)]
        start = lines.index("Values:") + 1
        values = [float(lines[start].split()[-1])] + [float(lines[start + index]) for index in range(1, count)]
    except (StopIteration, ValueError, IndexError):
        raise SystemExit(f"{path}: no operating point")
    layers = {name.lower(): name for name in LAYERS}
    found = {name: ([], [], []) for name in LAYERS}
    pins = {}
    for name, volts in zip(names, values):
        match = NODE.fullmatch(name)
        if not match or match.group(2) not in layers:
            continue
        if match.group(1) == "itermnode":
            pins[(int(match.group(3)), int(match.group(4)))] = volts
        else:
            xs, ys, drops = found[layers[match.group(2)]]
            xs.append(int(match.group(3)))
            ys.append(int(match.group(4)))
            drops.append((supply - volts if net == "VDD" else volts) * 1e3)
    nodes = {name: tuple(np.array(values, float) for values in columns) for name, columns in found.items()}
    if not pins or not len(nodes["Metal4"][0]):
        raise SystemExit(f"{path}: no pin nodes or no Metal4 nodes")
    return nodes, pins


def read_field(directory, net, supply):
    dbu, outlines, shapes = read_macros(Path(directory) / "macros.txt")
    nodes, pins = read_solution(Path(directory) / f"grid_{net}.raw", net, supply)
    nodes = {name: (xs / dbu, ys / dbu, drops) for name, (xs, ys, drops) in nodes.items()}
    return dbu, outlines, shapes, nodes, pins


def inside(xs, ys, box):
    x0, y0, x1, y1 = box
    return (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)


def pin_nodes(nodes, shapes, net):
    xs, ys, drops = nodes["Metal4"]
    chosen = np.zeros(len(xs), bool)
    for _, shape_net, _, layer, *box in shapes:
        if shape_net == net and layer == "Metal4":
            chosen |= inside(xs, ys, box)
    return xs[chosen], ys[chosen], drops[chosen]


def macro_figures(nodes, outlines, shapes, net):
    """Worst drop on each SRAM terminal's pins and on the straps over each SRAM."""
    terminals, straps = {}, {}
    for name, box in outlines.items():
        in_macro = {layer: inside(xs, ys, box) for layer, (xs, ys, _) in nodes.items()}
        for macro, shape_net, terminal, layer, *shape in shapes:
            if macro != name or shape_net != net or layer not in nodes:
                continue
            xs, ys, drops = nodes[layer]
            chosen = in_macro[layer] & inside(xs, ys, shape)
            if chosen.any():
                key = (name, terminal)
                terminals[key] = max(terminals.get(key, 0.0), float(drops[chosen].max()))
        for group, layers in (("Metal5", ("Metal5",)), ("TopMetal", ("TopMetal1", "TopMetal2"))):
            worst = [float(nodes[layer][2][in_macro[layer]].max()) for layer in layers if in_macro[layer].any()]
            straps[(name, group)] = max(worst) if worst else float("nan")
    return terminals, straps


def compare_pins(voltage_file, pins, dbu):
    """Largest difference between the deck's pin nodes and the router's voltage file, with the pins found."""
    deviation, matched, total = 0.0, 0, 0
    with open(voltage_file) as lines:
        lines.readline()
        for line in lines:
            fields = line.rstrip("\n").split(",")
            total += 1
            place = (round(float(fields[-3]) * dbu), round(float(fields[-2]) * dbu))
            if place in pins:
                matched += 1
                deviation = max(deviation, abs(pins[place] - float(fields[-1])))
    return deviation * 1e3, matched, total


def draw_field(arguments):
    directory = Path(arguments.directory)
    limit_mv = arguments.limit_pct / 100.0 * arguments.supply * 1e3
    dbu, outlines, shapes, nodes, pins = read_field(directory, arguments.net, arguments.supply)
    terminals, straps = macro_figures(nodes, outlines, shapes, arguments.net)
    deviation, matched, total = compare_pins(directory / f"ir_{arguments.net}.csv", pins, dbu)
    sources = read_sources(arguments.sources, arguments.net)
    xs, ys, _ = read_voltages(directory / f"ir_{arguments.net}.csv")
    frame = frame_of(xs, ys, sources)

    # Metal4 holds the SRAM pins, Metal5 the macro straps and the top metals
    # the core straps and the ring, all on one scale
    top_metal = tuple(np.concatenate([nodes["TopMetal1"][index], nodes["TopMetal2"][index]]) for index in range(3))
    panels = [("METAL4 SRAM PINS", pin_nodes(nodes, shapes, arguments.net)),
              ("METAL5 STRAPS", nodes["Metal5"]),
              ("TOPMETAL1 AND 2", top_metal)]
    worst = max(float(drops.max()) for _, (_, _, drops) in panels if len(drops))
    scale_mv = max(1.0, float(np.ceil(worst)))

    side, margin, title_height, label_height, bar_width = arguments.size, 10, 44, 22, 90
    image = np.full((side + title_height + label_height + 2 * margin, 3 * side + 4 * margin + bar_width, 3), 255.0)
    top = title_height + label_height + margin
    for index, (label, (panel_x, panel_y, panel_mv)) in enumerate(panels):
        left = margin + index * (side + margin)
        paint(image[top:top + side, left:left + side], bin_drops(panel_x, panel_y, panel_mv, frame, side),
              scale_mv, limit_mv)
        draw_outlines(image, list(outlines.values()), frame, side, (top, left))
        draw_sources(image, sources, frame, side, (top, left))
        panel_worst = float(panel_mv.max()) if len(panel_mv) else 0.0
        draw_text(image, f"{label}  {panel_worst:.2f} mV", left, title_height + 4, 14)

    pin_worst = max(terminals.values())
    draw_text(image, f"{arguments.net}  {arguments.title.upper()}  SRAM FIELD", margin, 4, 18)
    draw_text(image, f"SRAM PINS WORST {pin_worst:.2f} mV  {100.0 * pin_worst / (arguments.supply * 1e3):.2f} %  "
              f"LIMIT {limit_mv:.1f} mV", margin, 25, 15)
    draw_bar(image, scale_mv, 3 * side + 4 * margin, top, side)
    write_png(arguments.output, image)

    lines = [f"deck {arguments.net} matched {matched} of {total} deviation_mv {deviation:.5f}"]
    lines += [f"terminal {arguments.net} {name} {terminal} {drop:.4f}"
              for (name, terminal), drop in sorted(terminals.items())]
    lines += [f"strap {arguments.net} {name} {group} {drop:.4f}" for (name, group), drop in sorted(straps.items())]
    Path(arguments.figures).write_text("\n".join(lines) + "\n")
    print(f"{arguments.output}: {arguments.net} SRAM pins worst {pin_worst:.3f} mV, "
          f"deck against router {deviation:.4f} mV over {matched} of {total} pins")


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------


PARTS = {"power_internal_mw": "internal", "power_switching_mw": "switching",
         "power_leakage_mw": "leakage", "group_sequential_mw": "register",
         "group_combinational_mw": "logic", "group_clock_mw": "clock",
         "group_macro_mw": "SRAM", "group_pad_mw": "pad"}


def read_result(directory):
    path = Path(directory) / "result.txt"
    if not path.is_file() or path.stat().st_size == 0:
        return None, [f"{path} is missing or empty"]
    fields, problems = {}, []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "ir" and len(words) >= 6:
            fields[f"ir_{words[1]}_mv"] = float(words[3])
            fields[f"ir_{words[1]}_pct"] = float(words[5])
        elif words[0] == "window_ns" and len(words) == 3:
            fields["window"] = (float(words[1]), float(words[2]))
        elif words[0] == "pin" and len(words) == 5:
            fields.setdefault("pins", {})[(words[2], words[3])] = float(words[4])
        elif len(words) == 2:
            fields[words[0]] = words[1]
    for key in ("window", "power_total_mw", "power_macro_mw", "annotated_pins",
                "ir_VDD_mv", "ir_VDD_pct", "ir_VSS_mv", "ir_VSS_pct", *PARTS):
        if key not in fields:
            problems.append(f"{path}: no {key}")
    if not problems:
        if float(fields["power_total_mw"]) <= 0.0:
            problems.append(f"{path}: total power is zero")
        if int(fields["annotated_pins"]) == 0:
            problems.append(f"{path}: no pin annotated from the activity")
        if int(fields.get("unannotated_pins", "0")) != 0:
            problems.append(f"{path}: {fields['unannotated_pins']} pins without activity of their own")
    return fields, problems


# The deck is the router's own network, so its pin nodes and the Metal4
# pins of each SRAM terminal agree with the router's voltages to about a
# microvolt. A larger gap means that the deck or its solution is another grid.
DECK_TOLERANCE_MV = 0.01
DECK_MATCHED_SHARE = 0.99


def read_field_figures(directory, pins, limit_mv):
    terminals, straps, problems = {}, {}, []
    for net in ("VDD", "VSS"):
        path = Path(directory) / f"field_{net}.txt"
        if not path.is_file():
            problems.append(f"{path} is missing")
            continue
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "deck":
                matched, total, deviation = int(words[3]), int(words[5]), float(words[7])
                if matched < DECK_MATCHED_SHARE * total or deviation > DECK_TOLERANCE_MV:
                    problems.append(f"{path}: grid deck matches {matched} of {total} pins, "
                                    f"worst {deviation:.4f} mV from the router's voltages")
            elif words[0] == "terminal":
                terminals[(words[2], words[3])] = float(words[4])
            elif words[0] == "strap":
                straps[(words[2], net, words[3])] = float(words[4])
    for key, drop in pins.items():
        if key not in terminals:
            problems.append(f"{directory}: no Metal4 nodes on {key[1]} of {key[0]}")
        elif abs(terminals[key] - drop) > DECK_TOLERANCE_MV:
            problems.append(f"{directory}: {key[1]} of {key[0]} reads {terminals[key]:.4f} mV on its pins, "
                            f"{drop:.4f} mV in the router")
    for (name, terminal), drop in terminals.items():
        if drop > limit_mv:
            problems.append(f"{directory}: {terminal} of {name} drops {drop:.3f} mV, over {limit_mv:.1f} mV")
    return terminals, straps, problems


def short_name(instance):
    parts = [part for part in instance.split(".") if part not in ("u_macro", "u_store")]
    return parts[-1]


GRID_ORDER = ("u_height_a", "u_count_a", "u_height_b", "u_count_b")


def macro_order(name):
    match = re.search(r"g_store\[(\d+)\]", name)
    if match:
        return 0, int(match.group(1))
    short = short_name(name)
    return 1, GRID_ORDER.index(short) if short in GRID_ORDER else len(GRID_ORDER)


def field_tables(fields_by_run):
    columns = [("VDD!", None), ("VDDARRAY!", None), ("VSS!", None),
               ("VDD", "Metal5"), ("VDD", "TopMetal"), ("VSS", "Metal5"), ("VSS", "TopMetal")]
    labels = ["VDD!", "VDDARRAY!", "VSS!", "VDD M5", "VDD TM", "VSS M5", "VSS TM"]
    rows = []
    for run, (terminals, straps) in fields_by_run.items():
        for name in sorted({name for name, _ in terminals}, key=macro_order):
            values = [terminals.get((name, first), float("nan")) if second is None
                      else straps.get((name, first, second), float("nan")) for first, second in columns]
            rows.append(f"{run:<12} {short_name(name):<12}" + "".join(f" {value:>9.2f}" for value in values))
    return [
        "Worst drop per SRAM (mV): its supply pins on Metal4, and the Metal5 (M5) and",
        "TopMetal1 and 2 (TM) straps over it",
        "",
        f"{'run':<12} {'SRAM':<12}" + "".join(f" {label:>9}" for label in labels),
        *rows,
    ]


def summarize(arguments):
    rows, problems, results, fields_by_run = [], [], {}, {}
    limit_mv = arguments.limit_pct / 100.0 * arguments.supply * 1e3
    for entry in arguments.runs:
        name, _, directory = entry.partition("=")
        fields, found = read_result(directory)
        problems += found
        if found:
            rows.append(f"{name:<12} {'no result':>22}  FAIL")
            continue
        results[name] = fields
        worst = max(fields["ir_VDD_pct"], fields["ir_VSS_pct"])
        terminals, straps, found = read_field_figures(directory, fields.get("pins", {}), limit_mv)
        fields_by_run[name] = (terminals, straps)
        problems += found
        if len(fields.get("pins", {})) == 0:
            problems.append(f"{name}: the result lists no SRAM supply pin")
        verdict = "pass" if worst <= arguments.limit_pct and not found else "FAIL"
        if worst > arguments.limit_pct:
            problems.append(f"{name}: IR drop {worst:.3f} % exceeds {arguments.limit_pct} %")
        start, end = fields["window"]
        rows.append(f"{name:<12} {start:>10.0f} {end:>10.0f}  {float(fields['power_total_mw']):>8.2f}"
                    f"  {float(fields['power_macro_mw']):>8.2f}"
                    f"  {fields['ir_VDD_mv']:>7.2f} {fields['ir_VDD_pct']:>6.3f}"
                    f"  {fields['ir_VSS_mv']:>7.2f} {fields['ir_VSS_pct']:>6.3f}  {verdict}")

    if "virus" in results and "workload" in results:
        virus = float(results["virus"]["power_total_mw"])
        workload = float(results["workload"]["power_total_mw"])
        larger = virus > workload
        check = (f"virus {virus:.2f} mW against workload {workload:.2f} mW: "
                 f"{'virus is larger, pass' if larger else 'virus is NOT larger, FAIL'}")
        if not larger:
            problems.append("the virus does not draw more than the workload")
    else:
        check = "virus against workload: a run is missing, FAIL"
        problems.append("virus or workload result missing")

    scaled = [f"{name}: every load scaled by {fields['power_scale']}, "
              f"{fields['power_unscaled_mw']} mW to {fields['power_total_mw']} mW"
              for name, fields in results.items() if "power_scale" in fields]
    parts = [f"{name:<12}" + "".join(f"  {float(fields[key]):>9.2f}" for key in PARTS)
             for name, fields in results.items()]
    lines = [
        "Generated by flow/ir_map.py (make power-maps) from the final layout.",
        f"Static IR drop and power per window, typical corner, limit {arguments.limit_pct} % "
        f"({limit_mv:.1f} mV of {arguments.supply} V) per rail",
        "",
        f"{'run':<12} {'from ns':>10} {'to ns':>10}  {'total mW':>8}  {'SRAM mW':>8}"
        f"  {'VDD mV':>7} {'VDD %':>6}  {'VSS mV':>7} {'VSS %':>6}  verdict",
        *rows,
        *scaled,
        "",
        "Power by kind and group (mW)",
        "",
        f"{'run':<12}" + "".join(f"  {label:>9}" for label in PARTS.values()),
        *parts,
        "",
        *field_tables(fields_by_run),
        "",
        *[f"problem: {problem}" for problem in problems],
        check,
    ]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


# The factor must raise the power, and one over 2 means that the figure
# and the run are not of the same window or layout
SCALE_RANGE = (1.0, 2.0)


def scale_factor(arguments):
    with open(arguments.figures, newline="") as lines:
        values = [row[2] for row in csv.reader(lines)
                  if len(row) == 3 and row[0] == arguments.name and row[1] == arguments.figure]
    if len(values) != 1:
        raise SystemExit(f"{arguments.figures}: {len(values)} rows of {arguments.name},{arguments.figure}, "
                         f"one expected")
    try:
        target = float(values[0])
    except ValueError:
        raise SystemExit(f"{arguments.figures}: {arguments.name},{arguments.figure} is '{values[0]}', no number")
    fields, problems = read_result(arguments.run)
    if problems:
        raise SystemExit("\n".join(problems))
    own = float(fields["power_total_mw"])
    factor = target / own
    low, high = SCALE_RANGE
    if not math.isfinite(factor) or not low <= factor <= high:
        raise SystemExit(f"power scale {factor:.6f} ({target} mW over {own} mW) is outside {low} to {high}")
    Path(arguments.output).write_text(f"{factor:.6f}\n")
    print(f"power scale {factor:.6f}: {target} mW of {arguments.figures} over {own} mW of {arguments.run}")
    return 0


def compare_timed(arguments):
    zero, problems = read_result(arguments.zero_delay)
    timed, found = read_result(arguments.timed)
    problems += found
    if not problems and zero["window"] != timed["window"]:
        problems.append(f"windows differ: {zero['window']} without delays, {timed['window']} with them")
    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        return 1
    keys = {"power_total_mw": "total", **PARTS, "ir_VDD_mv": "VDD drop", "ir_VSS_mv": "VSS drop"}
    rows = []
    for key, label in keys.items():
        before, after = float(zero[key]), float(timed[key])
        share = f"{100.0 * (after - before) / before:>+8.1f}" if before else f"{'':>8}"
        rows.append(f"{label:<12} {before:>10.2f} {after:>10.2f} {after - before:>+9.2f} {share}")
    start, end = zero["window"]
    lines = [
        "Generated by flow/ir_map.py (make power-timed) from the final layout.",
        f"Virus window {start:.0f} to {end:.0f} ns, typical corner, activity without and with the layout's delays",
        "",
        f"{'figure':<12} {'zero-delay':>10} {'timed':>10} {'change':>9} {'%':>8}",
        *rows,
        "",
        "Power in mW, drops in mV. The change is what glitches and delayed edges add.",
    ]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="IR drop maps and power summary")
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("map", help="picture of one rail's drop")
    drawing.add_argument("voltages", help="voltage file of the power grid analysis")
    drawing.add_argument("output", help="PNG to write")
    drawing.add_argument("--net", choices=("VDD", "VSS"), required=True)
    drawing.add_argument("--title", default="")
    drawing.add_argument("--sources", help="feed point list, drawn as squares")
    drawing.add_argument("--supply", type=float, default=1.2)
    drawing.add_argument("--limit-pct", type=float, default=1.6)
    drawing.add_argument("--size", type=int, default=480)
    drawing.add_argument("--grid", help="run folder with the grid solution, for the SRAM pins")

    deck = commands.add_parser("deck", help="circuit simulator deck of the router's grid deck")
    deck.add_argument("deck", help="deck written by write_pg_spice")
    deck.add_argument("output", help="deck to write")
    deck.add_argument("raw", help="node voltage file that the deck writes")

    field = commands.add_parser("field", help="pictures and figures of the SRAM pins and straps")
    field.add_argument("directory", help="run folder with macros.txt, the voltage file and the grid solution")
    field.add_argument("output", help="PNG to write")
    field.add_argument("figures", help="figures to write")
    field.add_argument("--net", choices=("VDD", "VSS"), required=True)
    field.add_argument("--title", default="")
    field.add_argument("--sources", help="feed point list, drawn as squares")
    field.add_argument("--supply", type=float, default=1.2)
    field.add_argument("--limit-pct", type=float, default=1.6)
    field.add_argument("--size", type=int, default=400)

    summary = commands.add_parser("summary", help="table of all runs with verdicts")
    summary.add_argument("output", help="report to write")
    summary.add_argument("runs", nargs="+", help="NAME=DIRECTORY with a result.txt")
    summary.add_argument("--supply", type=float, default=1.2)
    summary.add_argument("--limit-pct", type=float, default=1.6)

    timed = commands.add_parser("compare", help="virus power without and with the layout's delays")
    timed.add_argument("output", help="report to write")
    timed.add_argument("zero_delay", help="run folder of the zero-delay virus")
    timed.add_argument("timed", help="run folder of the timed virus")

    scaling = commands.add_parser("scale", help="factor from a run's power to a recorded figure")
    scaling.add_argument("figures", help="csv of name, figure and value")
    scaling.add_argument("run", help="run folder with a result.txt")
    scaling.add_argument("output", help="file to write the factor to")
    scaling.add_argument("--name", default="occupancy_chip")
    scaling.add_argument("--figure", default="power_mw")

    arguments = parser.parse_args()
    if arguments.command == "map":
        draw_map(arguments)
    elif arguments.command == "deck":
        write_deck(arguments)
    elif arguments.command == "field":
        draw_field(arguments)
    elif arguments.command == "compare":
        return compare_timed(arguments)
    elif arguments.command == "scale":
        return scale_factor(arguments)
    else:
        return summarize(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
