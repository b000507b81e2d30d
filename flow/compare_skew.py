#!/usr/bin/env python3
# =============================================================================
# compare_skew.py    skew of the final layout against the routed layout's
# =============================================================================
"""Reads pairs of clock skew reports (flow/clock_skew.tcl), each pair the
routed layout's before the ECO rounds and the final layout's, for one mode
and corner. The ECO rounds add antenna diodes and bridges after the clock
tree was balanced, so the final skew of each clock may not exceed the
routed one's. Exits 1 on any rise, on any line that does not read as a skew
line, and on a clock that one report of a pair has and the other lacks."""

import re
import sys

LINE = re.compile(r"^skew (\S+)\s+(\S+)\s+(\S+)\s+(\d+\.\d+) ns \(limit \d+\.\d+\)\s+(ok|MISS)$")


def read(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"ECO SKEW CHECK FAILED: {error}")
    for line in lines:
        match = LINE.match(line)
        if not match:
            sys.exit(f"ECO SKEW CHECK FAILED: {path}: unread line: {line!r}")
        clock, mode, corner, value = match.group(1, 2, 3, 4)
        figures[(clock, mode, corner)] = value
    if not figures:
        sys.exit(f"ECO SKEW CHECK FAILED: {path}: no skew line")
    return figures


def main():
    paths = sys.argv[1:]
    if not paths or len(paths) % 2:
        sys.exit("usage: compare_skew.py ROUTED FINAL [ROUTED FINAL ...]")
    risen = 0
    for routed_path, final_path in zip(paths[0::2], paths[1::2]):
        routed, final = read(routed_path), read(final_path)
        if set(routed) != set(final):
            sys.exit(f"ECO SKEW CHECK FAILED: {routed_path} and {final_path} name different clocks")
        for key in sorted(final):
            # the reports print ps, and the figures compare as printed
            before, after = int(routed[key].replace(".", "")), int(final[key].replace(".", ""))
            verdict = "ok" if after <= before else "ROSE"
            risen += verdict != "ok"
            print(f"eco skew {key[0]:<8} {key[1]:<6} {key[2]:<5} routed {routed[key]} ns, final {final[key]} ns  {verdict}")
    if risen:
        sys.exit(f"ECO SKEW CHECK FAILED: the ECO rounds raised the skew of {risen} clock and corner pairs")
    print("ECO SKEW CHECK PASSED")


if __name__ == "__main__":
    main()
