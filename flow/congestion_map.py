# =============================================================================
# congestion_map.py    global routing congestion maps and counts
# =============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

import numpy as np

from ir_map import colour_of, draw_text, write_png

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

KIND = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"srcs:")
# The congestion figure is the GCell's overflow in tracks, summed over its
# layers, while capacity and usage are sums over the layers, so a cell can
# overflow with its usage below its capacity
COMMENT = re.compile(r"comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)$")
BOX = re.compile(r"bbox = \(([-.\d]+), ([-.\d]+)\) - \(([-.\d]+), ([-.\d]+)\) on Layer (\S+)$")


def read_report(path):
    if not Path(path).is_file():
        raise SystemExit(f"congestion_map: no report at {path}")
    entries = []
    entry = None
    number = 0
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            text = line.strip()
            if not text:
                continue
            kind = KIND.match(text)
            if kind:
                if entry is not None:
                    raise SystemExit(f"{path}:{number}: entry of line {entry['line']} has no bbox")
                entry = {"line": number, "direction": kind.group(1).lower()}
                continue
            if entry is None:
                raise SystemExit(f"{path}:{number}: unparsed line outside an entry: {text[:80]}")
            if SOURCES.match(text):
                continue
            comment = COMMENT.match(text)
            if comment:
                entry["capacity"], entry["usage"], entry["congestion"] = (int(value) for value in comment.groups())
                continue
            box = BOX.match(text)
            if box and "capacity" in entry:
                entry["box"] = tuple(float(value) for value in box.groups()[:4])
                entry["layer"] = box.group(5)
                entries.append(entry)
                entry = None
                continue
            raise SystemExit(f"{path}:{number}: unparsed line in the entry of line {entry['line']}: {text[:80]}")
    if entry is not None:
        raise SystemExit(f"{path}:{number}: report ends inside the entry of line {entry['line']}")
    if number and not entries:
        raise SystemExit(f"{path}: {number} lines but no congestion entry")
    return entries


# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------

def figures(entries):
    result = {"entries": len(entries), "gcells": len({entry["box"] for entry in entries})}
    for direction in ("horizontal", "vertical"):
        chosen = [entry for entry in entries if entry["direction"] == direction]
        result[direction] = len(chosen)
        result[direction + "_overflow"] = sum(entry["congestion"] for entry in chosen)
    result["overflow"] = result["horizontal_overflow"] + result["vertical_overflow"]
    result["peak"] = max((entry["congestion"] for entry in entries), default=0)
    ratios = [entry["usage"] / entry["capacity"] for entry in entries if entry["capacity"] > 0]
    result["peak_ratio"] = max(ratios, default=0.0)
    layers = {}
    for entry in entries:
        if entry["layer"] != "-":
            layers[entry["layer"]] = layers.get(entry["layer"], 0) + 1
    result["layers"] = layers
    return result


def summary_lines(runs):
    lines = []
    for label, path, entries, counts in runs:
        lines.append(f"congestion_map {label} report {path} sha256 {counts['sha256']}")
        lines.append(f"congestion_map {label} entries {counts['entries']} gcells {counts['gcells']} "
                     f"horizontal {counts['horizontal']} vertical {counts['vertical']}")
        lines.append(f"congestion_map {label} overflow {counts['overflow']} "
                     f"horizontal {counts['horizontal_overflow']} vertical {counts['vertical_overflow']} "
                     f"peak {counts['peak']} peak_usage_over_capacity {counts['peak_ratio']:.2f}")
        if counts["layers"]:
            for layer, count in sorted(counts["layers"].items()):
                lines.append(f"congestion_map {label} layer {layer} {count}")
        else:
            lines.append(f"congestion_map {label} layer none given")
    lines.append("")
    header = f"{'layout':<10} {'entries':>8} {'horizontal':>11} {'vertical':>9} {'gcells':>7} {'overflow':>9} {'peak':>5}"
    lines.append(header)
    lines.append("-" * len(header))
    for label, _, _, counts in runs:
        lines.append(f"{label:<10} {counts['entries']:>8} {counts['horizontal']:>11} {counts['vertical']:>9} "
                     f"{counts['gcells']:>7} {counts['overflow']:>9} {counts['peak']:>5}")
    return lines


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

DIE_FILL = np.array([236, 236, 236], float)


def pixel_span(low, high, scale, side):
    first = int(np.clip(low * scale, 0, side - 1))
    last = max(first + 1, int(np.clip(np.ceil(high * scale), 1, side)))
    return first, last


# Horizontal and vertical entries of one GCell add up, and where a pixel
# spans several GCells it shows the worst of them
def cell_map(entries, die, side):
    sums = {}
    for entry in entries:
        sums[entry["box"]] = sums.get(entry["box"], 0) + entry["congestion"]
    values = np.zeros((side, side))
    scale = side / die
    for (x1, y1, x2, y2), total in sums.items():
        column0, column1 = pixel_span(x1, x2, scale, side)
        row0, row1 = pixel_span(die - y2, die - y1, scale, side)
        values[row0:row1, column0:column1] = np.maximum(values[row0:row1, column0:column1], total)
    return values


def draw_panel(image, values, top_value, origin, side):
    row0, column0 = origin
    plot = image[row0:row0 + side, column0:column0 + side]
    plot[:] = DIE_FILL
    congested = values > 0
    plot[congested] = colour_of((values[congested] - 1.0) / max(top_value - 1.0, 1.0))
    image[row0 - 1, column0 - 1:column0 + side + 1] = (0, 0, 0)
    image[row0 + side, column0 - 1:column0 + side + 1] = (0, 0, 0)
    image[row0 - 1:row0 + side + 1, column0 - 1] = (0, 0, 0)
    image[row0 - 1:row0 + side + 1, column0 + side] = (0, 0, 0)


def draw_scale(image, top_value, left, top, height):
    for row in range(height):
        image[top + row, left:left + 16] = colour_of(np.array(1.0 - row / (height - 1)))
    for value in sorted({int(round(value)) for value in np.linspace(1.0, top_value, 5)}):
        row = top + int(round((height - 1) * (top_value - value) / max(top_value - 1.0, 1.0)))
        image[row, left + 16:left + 22] = (0, 0, 0)
        draw_text(image, f"{value}", left + 26, max(row - 7, 0), 15)


def draw_map(runs, output, die, side, title, source):
    slots = len(runs) + 1
    columns = min(slots, 3)
    rows = -(-slots // columns)
    margin, label_height, title_height, line_height = 16, 48, 34, 18
    foot_height = (len(runs) + len(source) + 1) * line_height
    cell_width = side + 2 * margin
    cell_height = side + label_height + margin
    width = columns * cell_width
    height = title_height + rows * cell_height + foot_height
    image = np.full((height, width, 3), 255.0)

    maps = [cell_map(entries, die, side) for _, _, entries, _ in runs]
    top_value = max(1.0, max(float(values.max()) for values in maps))

    draw_text(image, title, margin, 8, 20)
    for index, ((label, _, _, counts), values) in enumerate(zip(runs, maps)):
        row, column = divmod(index, columns)
        left = column * cell_width + margin
        top = title_height + row * cell_height
        draw_text(image, f"{label}  OVERFLOW {counts['overflow']}", left, top + 2, 16)
        draw_text(image, f"CELLS H {counts['horizontal']}  V {counts['vertical']}", left, top + 24, 13)
        draw_panel(image, values, top_value, (top + label_height - 4, left), side)

    # colour scale in the last slot
    row, column = divmod(len(runs), columns)
    left = column * cell_width + margin
    top = title_height + row * cell_height
    bar = min(side, 260)
    draw_text(image, "OVERFLOW PER GCELL", left, top + 2, 14)
    draw_text(image, "TRACKS, H + V", left, top + 24, 13)
    draw_scale(image, top_value, left, top + label_height - 4, bar)
    draw_text(image, f"DIE 0..{die:g} UM", left, top + label_height + bar + 10, 13)
    draw_text(image, "GREY = NOT CONGESTED", left, top + label_height + bar + 30, 13)
    foot = [f"{label}  {path}  SHA256 {counts['sha256'][:16]}".upper() for label, path, _, counts in runs]
    for index, line in enumerate(foot + list(source)):
        draw_text(image, line, margin, height - foot_height + line_height // 2 + index * line_height, 13)

    write_png(output, image)
    return image.shape[1], image.shape[0]


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="congestion maps and counts of global routing reports")
    parser.add_argument("reports", nargs="+", help="LABEL=PATH of a congestion report")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--summary", help="text summary to write, besides standard output")
    parser.add_argument("--die", type=float, default=3137.4, help="die side in um")
    parser.add_argument("--size", type=int, default=436, help="panel side in pixels")
    parser.add_argument("--title", default="GLOBAL ROUTING CONGESTION")
    parser.add_argument("--source", action="append", default=[], help="line for the picture's foot")
    arguments = parser.parse_args()

    runs = []
    for item in arguments.reports:
        label, separator, path = item.partition("=")
        if not separator or not label or not path:
            raise SystemExit(f"congestion_map: expected LABEL=PATH, got {item}")
        entries = read_report(path)
        counts = figures(entries)
        counts["sha256"] = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        runs.append((label, path, entries, counts))

    lines = summary_lines(runs)
    width, height = draw_map(runs, arguments.png, arguments.die, arguments.size,
                             arguments.title, arguments.source)
    lines.append("")
    lines.append(f"congestion_map picture {arguments.png} {width} x {height}")
    text = "\n".join(lines) + "\n"
    if arguments.summary:
        Path(arguments.summary).write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
