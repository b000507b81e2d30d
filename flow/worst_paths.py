#!/usr/bin/env python3
# =============================================================================
# worst_paths.py    worst paths of a timing report as a table
# =============================================================================

import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = block.split("\n", 1)[0].split()[1]
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M).group(1).strip()
        slack = float(re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M).group(1))
        arrival_part, required_part = block.split("data arrival time", 1)

        # clock pins of the launch and capture registers or macros
        clock_pins = re.findall(r"^\s.*?(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+/(?:CLK|A_CLK|B_CLK|A_BIST_CLK|B_BIST_CLK)) ", block, re.M)
        launch = ""
        capture = ""
        for delay, time, pin in clock_pins:
            if block.index(pin) < len(arrival_part) and not launch:
                launch = time
            elif block.index(pin) >= len(arrival_part):
                capture = time
        capture_pins = re.findall(r"^\s.*?(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+/(?:CLK|A_CLK|B_CLK|A_BIST_CLK|B_BIST_CLK)) ", required_part, re.M)
        if capture_pins:
            capture = capture_pins[-1][1]

        # largest stage delays after the launch
        data_part = arrival_part
        if launch:
            data_part = arrival_part[arrival_part.index(clock_pins[0][2]):]
        stages = []
        for line in data_part.splitlines():
            match = re.search(r"(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+) \((\S+)\)", line)
            if match and "/CLK" not in match.group(3):
                stages.append((float(match.group(1)), match.group(3).split("/")[0], match.group(4)))
        stages.sort(reverse=True)
        largest = ", ".join(f"{name} {cell} {delay:.3f}" for delay, name, cell in stages[:3])
        yield slack, start, end, group, launch, capture, largest


def main():
    report, count = sys.argv[1], int(sys.argv[2])
    found = sorted(paths(open(report).read()))
    if not found:
        sys.exit(f"worst_paths: no path in {report}")
    for slack, start, end, group, launch, capture, largest in found[:count]:
        print(f"{slack:8.3f} | {group} | {start} | {end} | {launch or '-'} | {capture or '-'} | {largest}")


if __name__ == "__main__":
    main()
