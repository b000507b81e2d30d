#!/usr/bin/env python3
# =============================================================================
# antenna_ratios.py    gate pins near the antenna limit in a verbose report
# =============================================================================
#
# Reads the router's verbose antenna report (every gate pin, every layer, the
# cumulative area ratio and the ratio it is held to) and prints each pin whose
# largest share of its limit on a metal layer passes the given share, as
# "pin share layer". The report counts an SRAM pin's own wire from the
# abstract's ANTENNAPARTIALMETALAREA, so every gate is held to one share.
#
#   antenna_ratios.py REPORT SHARE

import sys

# Limits that the report gives besides the cumulative area's, read past
KINDS = ("(Gate area)", "(Side area)", "(Cumulative side area)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_ratios.py REPORT SHARE")
    report, share = sys.argv[1], float(sys.argv[2])
    worst = {}
    pins = 0
    ratio = None
    pin = layer = None
    with open(report) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            text = line.strip()
            if words[0] == "Net:":
                pin = None
            elif words[0] == "Pin:":
                pin = words[1]
                pins += 1
            elif words[0] == "Layer:":
                layer, ratio = words[1], None
            elif text.startswith("Cumulative area ratio:") or text.startswith("Partial area ratio:"):
                ratio = float(words[-1])
            elif text.startswith("Required ratio:") and not text.endswith("(Cumulative area)"):
                if not any(text.endswith(kind) for kind in KINDS):
                    sys.exit(f"antenna ratios: an unknown limit: {text}")
                ratio = None
            elif text.startswith("Required ratio:"):
                if ratio is None or pin is None:
                    sys.exit(f"antenna ratios: a limit without its ratio: {line.strip()}")
                limit = float(words[2])
                if limit > 0:
                    value = ratio / limit
                    if value > worst.get(pin, (0.0, ""))[0]:
                        worst[pin] = (value, layer)
                ratio = None
            else:
                sys.exit(f"antenna ratios: an unknown line: {text}")
    if pins == 0:
        sys.exit(f"antenna ratios: no pin in {report}")
    over = 0
    for pin in sorted(worst, key=lambda name: -worst[name][0]):
        value, layer = worst[pin]
        if value > share:
            print(f"{pin} {value:.3f} {layer}")
            over += 1
    print(f"# {pins} pins read, {over} over {share:.2f} of their limit", file=sys.stderr)


if __name__ == "__main__":
    main()
