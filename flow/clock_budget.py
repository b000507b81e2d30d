#!/usr/bin/env python3
# =============================================================================
# clock_budget.py    latency budget of the core clock by segment
# =============================================================================
"""Budget of the core clock's insertion delay at the slow corner, computed
from the Liberty tables and the wire lengths of the floorplan, and written as
a table for the plan."""

import argparse
import re
import sys
from bisect import bisect_left


# -----------------------------------------------------------------------------
# Liberty tables
# -----------------------------------------------------------------------------

def cell_block(text, name):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
    if not match:
        sys.exit(f"clock_budget: no cell {name}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():index]
    sys.exit(f"clock_budget: cell {name} is not closed")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def table(block, kind, pin, related):
    """Rise table of a timing arc from related to pin, as (slews, loads, rows)."""
    pin_match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), block)
    if not pin_match:
        sys.exit(f"clock_budget: no pin {pin}")
    rest = block[pin_match.end():]
    for arc in re.finditer(r'related_pin\s*:\s*"?(\w+)"?\s*;', rest):
        if arc.group(1) != related:
            continue
        body = rest[arc.end():]
        found = re.search(kind + r'\s*\([^)]*\)\s*\{(.*?)\}', body, re.S)
        if not found:
            break
        inner = found.group(1)
        slews = numbers(re.search(r'index_1\s*\(\s*"([^"]+)"', inner).group(1))
        loads = numbers(re.search(r'index_2\s*\(\s*"([^"]+)"', inner).group(1))
        values = numbers(re.search(r'values\s*\((.*)\)\s*;', inner, re.S).group(1))
        rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
        return slews, loads, rows
    sys.exit(f"clock_budget: no {kind} arc {related} -> {pin}")


def lookup(lut, slew, load):
    slews, loads, rows = lut

    def span(axis, value):
        index = min(max(bisect_left(axis, value), 1), len(axis) - 1)
        low, high = axis[index - 1], axis[index]
        return index, (value - low) / (high - low)

    i, fi = span(slews, slew)
    j, fj = span(loads, load)
    low = rows[i - 1][j - 1] + (rows[i - 1][j] - rows[i - 1][j - 1]) * fj
    high = rows[i][j - 1] + (rows[i][j] - rows[i][j - 1]) * fj
    return low + (high - low) * fi


def input_cap(block, pin):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.eE+-]+)' % re.escape(pin),
                      block, re.S)
    if not match:
        sys.exit(f"clock_budget: no capacitance on pin {pin}")
    return float(match.group(1))


class Cell:
    def __init__(self, text, name, input_pin, output_pin):
        block = cell_block(text, name)
        self.name = name
        self.delay = table(block, "cell_rise", output_pin, input_pin)
        self.slew = table(block, "rise_transition", output_pin, input_pin)
        self.cap = input_cap(block, input_pin)

    def stage(self, slew, load):
        return lookup(self.delay, slew, load), lookup(self.slew, slew, load)


# -----------------------------------------------------------------------------
# Budget
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="standard cell Liberty, slow corner")
    parser.add_argument("--pads", required=True, help="I/O Liberty, slow corner")
    parser.add_argument("--core-width", type=float, required=True, help="um")
    parser.add_argument("--core-height", type=float, required=True, help="um")
    parser.add_argument("--ribs", type=int, required=True, help="rib cells on the spine")
    parser.add_argument("--taps-per-rib", type=int, required=True)
    parser.add_argument("--tap-cell", required=True, help="buffer of the taps")
    parser.add_argument("--leaf-cell", required=True, help="buffer that models the leaf trees' cells")
    parser.add_argument("--leaf-levels", type=int, required=True,
                        help="cells below a tap on the slowest way, clock gate included")
    parser.add_argument("--tap-sinks", type=int, required=True, help="most sinks of a region")
    parser.add_argument("--tap-span", type=float, required=True,
                        help="um, half the perimeter of a region's box at most")
    parser.add_argument("--delay-step", type=float, required=True,
                        help="ns, the balance's delay cell step")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = open(args.cells).read()
    pads = open(args.pads).read()
    pad = Cell(pads, "sg13g2_IOPadIn", "pad", "p2c")
    top = Cell(cells, "sg13g2_buf_16", "A", "X")
    tap = Cell(cells, args.tap_cell, "A", "X")
    leaf = Cell(cells, args.leaf_cell, "A", "Y" if "_inv_" in args.leaf_cell else "X")
    gate = Cell(cells, "sg13g2_slgcp_1", "CLK", "GCLK")
    flop_cap = input_cap(cell_block(cells, "sg13g2_sdfrbpq_1"), "CLK")

    # Wire per um (pF, kOhm): TopMetal1 up the spine, TopMetal2 along a rib
    # (technology LEF), and the lower metals of the leaf trees (the
    # platform's clock wire)
    spine_c, spine_r = 5.64e-6 * 1.64 + 2 * 5.08e-5, 0.021 / 1.64 / 1000
    rib_c, rib_r = 3.23e-6 * 2.0 + 2 * 4.18e-5, 0.0145 / 2.0 / 1000
    leaf_c, leaf_r = 1.44812e-4, 2.48603e-3

    rows = []
    arrival = 0.0

    # Pad: the pin wire to the root at the spine's south end, about 200 um
    pad_load = 200 * leaf_c + top.cap
    delay, slew = pad.stage(0.1, pad_load)
    arrival += delay
    rows.append(("pad", "sg13g2_IOPadIn into 200 um and the root", delay))

    # Root: the spine, one core height of TopMetal1, and the rib inputs
    spine_load = args.core_height * spine_c + args.ribs * top.cap
    delay, slew = top.stage(slew, spine_load)
    wire = spine_r * args.core_height * (args.core_height * spine_c / 2 + args.ribs * top.cap)
    arrival += delay + wire
    rows.append(("root and spine", f"sg13g2_buf_16 into {spine_load * 1000:.0f} fF", delay + wire))

    # Rib: one core width of TopMetal2 and the taps
    rib_load = args.core_width * rib_c + args.taps_per_rib * tap.cap
    delay, slew = top.stage(slew, rib_load)
    wire = rib_r * args.core_width * (args.core_width * rib_c / 2 + args.taps_per_rib * tap.cap)
    arrival += delay + wire
    rows.append(("rib", f"sg13g2_buf_16 into {rib_load * 1000:.0f} fF", delay + wire))

    # Below the top level the budget follows the plan's leaf trees: a region
    # of at most tap_sinks sinks within tap_span (half the perimeter of its
    # box), nets of eight pins, and each net's pins spread over the square
    # that its sinks cover, a share of the region's area by their count. An
    # 8-pin net over a square of side a is taken as the usual estimate of a
    # rectilinear Steiner tree over n random pins, 0.75 * sqrt(n * a^2).
    # Nets that reach no register or macro pin lie on the top metals, as the
    # plan routes them; those into the flops on the lower metals.
    region_side = args.tap_span / 2
    tm1_c = 5.64e-6 * 1.64 + 2 * 5.08e-5

    def side(count):
        return region_side * (count / args.tap_sinks) ** 0.5

    def steiner(a, pins=8):
        return 0.75 * (pins * a * a) ** 0.5

    # Tap: eight cells over the region
    wire = steiner(side(args.tap_sinks))
    tap_load = 8 * leaf.cap + wire * tm1_c
    delay, slew = tap.stage(slew, tap_load)
    arrival += delay
    rows.append(("tap", f"{args.tap_cell} into {tap_load * 1000:.0f} fF ({wire:.0f} um)", delay))

    # Leaf: the slowest way of the deepest region, whose sinks sit behind one
    # gate. A cell over the gates drives eight gates over an eighth of the
    # region, the gate one cell beside it, that cell eight over the whole
    # region, the next level eight over an eighth, and the last cell eight
    # flops over a sixty-fourth (leaf_levels cells in all).
    if args.leaf_levels < 3:
        sys.exit("clock_budget: a leaf way needs a cell over the gates, the gate and a cell into the flops")
    leaf_total = 0.0
    delay, slew = leaf.stage(slew, 8 * gate.cap + steiner(side(args.tap_sinks / 8)) * tm1_c)
    leaf_total += delay
    delay, slew = gate.stage(slew, leaf.cap + 10 * leaf_c)
    leaf_total += delay
    share = args.tap_sinks
    for level in range(args.leaf_levels - 3):
        delay, slew = leaf.stage(slew, 8 * leaf.cap + steiner(side(share)) * tm1_c)
        leaf_total += delay
        share /= 8
    delay, slew = leaf.stage(slew, 8 * flop_cap + steiner(side(share)) * leaf_c)
    leaf_total += delay
    arrival += leaf_total
    rows.append(("leaf", f"{args.leaf_levels} cells, a clock gate among them", leaf_total))

    # Balance: every tap but the latest gets delay cells only short of the
    # latest tap's mean, by up to one cell's step and half a step on average,
    # and the measured latency is the mean over all taps' registers
    balance = -args.delay_step / 2
    arrival += balance
    rows.append(("balance", f"half of a delay cell's step of {args.delay_step:.3f} ns", balance))

    with open(args.out, "w") as output:
        output.write("# Generated by flow/clock_budget.py from the slow-corner Liberty and the\n")
        output.write(f"# floorplan's core ({args.core_width:.0f} x {args.core_height:.0f} um), "
                     f"{args.ribs} ribs of {args.taps_per_rib} taps, {args.leaf_levels} leaf cells "
                     f"({args.leaf_cell})\n")
        output.write(f"# and regions of at most {args.tap_sinks} sinks within {args.tap_span:.0f} um\n")
        for name, basis, delay in rows:
            output.write(f"budget {name:<15} {delay:6.3f} ns  {basis}\n")
        output.write(f"budget {'total':<15} {arrival:6.3f} ns  mean over the registers, rising edge, no derates, "
                     f"slew at the pins {slew * 1000:.0f} ps\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
