# =============================================================================
# ir_map.py    IR drop pictures and the power summary
# =============================================================================

import argparse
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


def draw_map(arguments):
    xs, ys, volts = read_voltages(arguments.voltages)
    drops = arguments.supply - volts if arguments.net == "VDD" else volts
    drops_mv = drops * 1e3
    limit_mv = arguments.limit_pct / 100.0 * arguments.supply * 1e3
    worst = float(drops_mv.max())
    sources = read_sources(arguments.sources, arguments.net)

    # The scale ends at the worst drop rounded up to a whole mV, so the
    # pattern shows at any level. Pins over the limit are white.
    scale_mv = max(1.0, float(np.ceil(worst)))

    # Worst drop of each bin; bins with no pin (SRAMs, pads) stay grey
    points_x = list(xs) + [x for x, _ in sources]
    points_y = list(ys) + [y for _, y in sources]
    left, right = min(points_x) - 20.0, max(points_x) + 20.0
    bottom, top = min(points_y) - 20.0, max(points_y) + 20.0
    side = arguments.size
    scale = side / max(right - left, top - bottom)
    bins = np.full((side, side), np.nan)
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

    margin, title_height, bar_width = 10, 44, 90
    image = np.full((side + title_height + 2 * margin, side + bar_width + 2 * margin, 3), 255.0)
    plot = image[title_height + margin:title_height + margin + side, margin:margin + side]
    known = ~np.isnan(filled)
    plot[:] = EMPTY
    plot[known] = colour_of(filled[known] / scale_mv)
    plot[known & (filled > limit_mv)] = OVER

    for x, y in sources:
        column = int((x - left) * scale) + margin
        row = int((top - y) * scale) + title_height + margin
        image[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = (0, 0, 0)
        image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (255, 255, 255)

    draw_text(image, f"{arguments.net}  {arguments.title.upper()}", margin, 4, 18)
    draw_text(image, f"WORST {worst:.2f} mV  {100.0 * worst / (arguments.supply * 1e3):.2f} %  "
              f"LIMIT {limit_mv:.1f} mV", margin, 25, 15)

    # Colour bar
    bar_left = side + 2 * margin
    bar_top = title_height + margin
    for row in range(side):
        image[bar_top + row, bar_left:bar_left + 16] = colour_of(np.array(1.0 - row / (side - 1)))
    for step in range(5):
        value = scale_mv * (4 - step) / 4
        row = bar_top + int((side - 1) * step / 4)
        image[row, bar_left + 16:bar_left + 22] = (0, 0, 0)
        draw_text(image, f"{value:.1f}", bar_left + 24, max(row - 6, 0), 13)
    draw_text(image, "mV", bar_left + 24, bar_top + side - 30, 13)

    write_png(arguments.output, image)
    print(f"{arguments.output}: {arguments.net} worst {worst:.3f} mV over {len(volts)} nodes")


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


def summarize(arguments):
    rows, problems, results = [], [], {}
    for entry in arguments.runs:
        name, _, directory = entry.partition("=")
        fields, found = read_result(directory)
        problems += found
        if found:
            rows.append(f"{name:<10} {'no result':>22}  FAIL")
            continue
        results[name] = fields
        worst = max(fields["ir_VDD_pct"], fields["ir_VSS_pct"])
        verdict = "pass" if worst <= arguments.limit_pct else "FAIL"
        if verdict == "FAIL":
            problems.append(f"{name}: IR drop {worst:.3f} % exceeds {arguments.limit_pct} %")
        start, end = fields["window"]
        rows.append(f"{name:<10} {start:>10.0f} {end:>10.0f}  {float(fields['power_total_mw']):>8.2f}"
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

    limit_mv = arguments.limit_pct / 100.0 * arguments.supply * 1e3
    parts = [f"{name:<10}" + "".join(f"  {float(fields[key]):>9.2f}" for key in PARTS)
             for name, fields in results.items()]
    lines = [
        "Generated by flow/ir_map.py (make power-maps) from the final layout.",
        f"Static IR drop and power per window, typical corner, limit {arguments.limit_pct} % "
        f"({limit_mv:.1f} mV of {arguments.supply} V) per rail",
        "",
        f"{'run':<10} {'from ns':>10} {'to ns':>10}  {'total mW':>8}  {'SRAM mW':>8}"
        f"  {'VDD mV':>7} {'VDD %':>6}  {'VSS mV':>7} {'VSS %':>6}  verdict",
        *rows,
        "",
        "Power by kind and group (mW)",
        "",
        f"{'run':<10}" + "".join(f"  {label:>9}" for label in PARTS.values()),
        *parts,
        "",
        *[f"problem: {problem}" for problem in problems],
        check,
    ]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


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

    summary = commands.add_parser("summary", help="table of all runs with verdicts")
    summary.add_argument("output", help="report to write")
    summary.add_argument("runs", nargs="+", help="NAME=DIRECTORY with a result.txt")
    summary.add_argument("--supply", type=float, default=1.2)
    summary.add_argument("--limit-pct", type=float, default=1.6)

    arguments = parser.parse_args()
    if arguments.command == "map":
        draw_map(arguments)
        return 0
    return summarize(arguments)


if __name__ == "__main__":
    sys.exit(main())
