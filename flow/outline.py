# =============================================================================
# outline.py    core outline from the measured cell area
# =============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Measured figures
# -----------------------------------------------------------------------------

# Cell area without fill cells, spare cells included (um2), at placement
# and in the final layout, from the last outline laid out. Runs 16 and 17
# grew by 7.6% (691,691 to 744,401 um2) and gave outline A. Its layout
# grew by 9.8% (691,980 to 759,971 um2, 53.12%) and gave outline B, whose
# layout with its own tree spacing grew by 8.6% (51.66%) and gives this one.
GROWTH_PLACED = 693_424
GROWTH_FINAL  = 752_873
GROWTH_RUN    = "run 18, outline B"

# Placement on the last outline laid out
PLACED_AREA = 693_424
PLACED_RUN  = "run 18, outline B"

TARGET    = 52.0
TOLERANCE = 0.5

# The channel that gives or takes the rows, and the one that keeps its height
VARIABLE_CHANNEL = "south"
REFERENCE_CHANNEL = 195.0

# -----------------------------------------------------------------------------
# Floorplan settings and macro sizes
# -----------------------------------------------------------------------------


def settings(paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^set\s+(\w+)\s+(-?[\d.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def macro_size(lef, name):
    text = Path(lef).read_text()
    match = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"outline: no SIZE of {name} in {lef}")
    return float(match.group(1)), float(match.group(2))


# -----------------------------------------------------------------------------
# Rows left by the macros, their halos and the keep-out
# -----------------------------------------------------------------------------

# Macros in core coordinates, placed as the floorplan stage places them
def macro_boxes(s, background, grid, south, north):
    bw, bh = background
    gw, gh = grid
    bottom = {1: 0.0}
    bottom[2] = bottom[1] + gh + south
    bottom[3] = bottom[2] + gh + s["halo"]
    bottom[4] = bottom[3] + gh + north
    bottom[5] = bottom[4] + gh + s["halo"]
    width = 2 * bw + s["halo"] + s["spine_width"] + gw
    stack = bottom[5] + bh + s["band_height"]
    height = math.ceil(round(stack / s["row_height"], 6)) * s["row_height"]
    boxes = []
    for row in (1, 2, 3, 4):
        boxes.append((width - gw, bottom[row], width, bottom[row] + gh))
    for index in range(10):
        row = index // 2 + 1
        column = index % 2
        x = column * (bw + s["halo"])
        y = bottom[row]
        if row in (1, 3) and row < 5:
            y += gh - bh
        boxes.append((x, y, x + bw, y + bh))
    return width, height, boxes


def free_area(s, width, height, boxes):
    site = s["site_width"]
    row_height = s["row_height"]
    halo = s["halo"]
    keepout_x = width - s["keepout_size"]
    keepout_y = height - s["keepout_size"]
    total = 0.0
    rows = round(height / row_height)
    for row in range(rows):
        y1 = row * row_height
        y2 = y1 + row_height
        blocked = sorted((x1 - halo, x2 + halo) for x1, b1, x2, b2 in boxes
                         if b1 - halo < y2 and b2 + halo > y1)
        segments = []
        start = 0.0
        for x1, x2 in blocked:
            if x1 > start:
                segments.append((start, x1))
            start = max(start, x2)
        if start < width:
            segments.append((start, width))
        for x1, x2 in segments:
            x1 = math.ceil(round(x1 / site, 6)) * site
            x2 = math.floor(round(x2 / site, 6)) * site
            if y2 > keepout_y and x2 > keepout_x:
                x2 = keepout_x
            if x2 > x1:
                total += (x2 - x1) * row_height
    return total


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl", "flow/settings_floorplan.tcl"])
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--placed", type=float, default=PLACED_AREA)
    parser.add_argument("--output")
    parser.add_argument("--check", help="committed outline that the derivation must give")
    args = parser.parse_args()

    s = settings(args.settings)
    for name in ("halo", "band_height", "keepout_size", "row_height", "site_width", "spine_width"):
        if name not in s:
            raise SystemExit(f"outline: no {name} in {' or '.join(args.settings)}")
    lef_dir = Path(args.lef_dir)
    background = macro_size(lef_dir / "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist")
    grid = macro_size(lef_dir / "RM_IHPSG13_2P_1024x32_c2_bm_bist.lef", "RM_IHPSG13_2P_1024x32_c2_bm_bist")

    growth = GROWTH_FINAL / GROWTH_PLACED
    final = args.placed * growth
    needed = final / (TARGET / 100.0)
    print(f"placed cell area          {args.placed:12,.0f} um2 ({PLACED_RUN})")
    print(f"growth to the final area  {growth:12.4f} ({GROWTH_RUN}: {GROWTH_PLACED:,} to {GROWTH_FINAL:,} um2)")
    print(f"predicted final area      {final:12,.0f} um2")
    print(f"free area for {TARGET:.1f}%        {needed:12,.0f} um2")
    print()
    print(f"{'rows':>5} {'south':>8} {'north':>8} {'width':>9} {'height':>9} {'free um2':>12} {'final %':>8}")

    best = None
    for rows in range(-6, 7):
        channel = REFERENCE_CHANNEL - rows * s["row_height"]
        south, north = (channel, REFERENCE_CHANNEL) if VARIABLE_CHANNEL == "south" else (REFERENCE_CHANNEL, channel)
        width, height, boxes = macro_boxes(s, background, grid, south, north)
        free = free_area(s, width, height, boxes)
        utilization = 100.0 * final / free
        print(f"{rows:5d} {south:8.2f} {north:8.2f} {width:9.2f} {height:9.2f} {free:12,.0f} {utilization:8.2f}")
        if best is None or abs(utilization - TARGET) < abs(best[-1] - TARGET):
            best = (rows, south, north, width, height, free, utilization)

    rows, south, north, width, height, free, utilization = best
    inside = abs(utilization - TARGET) <= TOLERANCE
    print()
    print(f"chosen: {rows} rows out of the {VARIABLE_CHANNEL} channel, core {width:.2f} x {height:.2f} um, "
          f"free {free:,.0f} um2, predicted {utilization:.2f}% ({'inside' if inside else 'OUTSIDE'} "
          f"{TARGET} +- {TOLERANCE})")

    text = (
        "# " + "=" * 77 + "\n"
        "# outline.tcl    channel heights of the core outline\n"
        "# " + "=" * 77 + "\n\n"
        "# Generated by flow/outline.py from the placed cell area of "
        f"{PLACED_RUN}\n"
        f"# ({args.placed:,.0f} um2), grown by {growth:.4f} to a predicted {final:,.0f} um2,\n"
        f"# over {free:,.0f} um2 of free rows: {utilization:.2f}%\n\n"
        f"set channel_south {south:.2f}\n"
        f"set channel_north {north:.2f}\n"
    )
    if args.output:
        Path(args.output).write_text(text)
    if args.check:
        committed = Path(args.check).read_text() if Path(args.check).is_file() else None
        if committed != text:
            print(f"FAIL: {args.check} is not what the derivation gives")
            sys.exit(1)
        print(f"PASS: {args.check} is the derivation's outline")
    if not inside:
        sys.exit(2)


if __name__ == "__main__":
    main()
