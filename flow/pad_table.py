# =============================================================================
# pad_table.py    pad ring table of the integration notes
# =============================================================================

# Usage: python3 flow/pad_table.py --run LABEL DEF LEF... > doc/pad_ring.rst

import argparse
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("def_file")
parser.add_argument("lef_files", nargs="+")
arguments = parser.parse_args()

# -----------------------------------------------------------------------------
# Macro sizes and classes
# -----------------------------------------------------------------------------

macros = {}
for lef_file in arguments.lef_files:
    name = None
    with open(lef_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None

# -----------------------------------------------------------------------------
# Final DEF
# -----------------------------------------------------------------------------

units = None
die = None
components = {}
net_of = {}
terminals = {}
section = None
net = None
connecting = False
terminal_net = None
terminal_rect = None

component_pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
rect_pattern = re.compile(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
place_pattern = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
rotate = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
connection_pattern = re.compile(r"\( (\S+) (\S+) \)")
digest = hashlib.sha256()

with open(arguments.def_file, "rb") as binary:
    for raw in binary:
        digest.update(raw)
        line = raw.decode()
        words = line.split()
        if not words:
            continue

        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS":
            found = component_pattern.match(line)
            if found and found.group(2) in macros:
                name, master, x, y, orient = found.groups()
                components[name] = (master, int(x), int(y), orient)

        # Terminal centres by net
        elif section == "PINS":
            if words[0] == "-":
                terminal_rect = None
            found = re.search(r"\+ NET (\S+)", line)
            if found:
                terminal_net = found.group(1)
            found = rect_pattern.search(line)
            if found:
                terminal_rect = [int(value) for value in found.groups()]
            found = place_pattern.search(line)
            if found and terminal_net and terminal_rect:
                x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
                offset = rotate[orient]((terminal_rect[0] + terminal_rect[2]) / 2,
                                        (terminal_rect[1] + terminal_rect[3]) / 2)
                terminals.setdefault(terminal_net, []).append(((x + offset[0]) / units, (y + offset[1]) / units))

        # Connections precede the first '+' of a net statement
        elif section in ("NETS", "SPECIALNETS"):
            if words[0] == "-":
                net = words[1]
                connecting = True
            if connecting:
                head = line.split("+")[0]
                for instance, pin in connection_pattern.findall(head):
                    if instance.startswith("IO_BOND_"):
                        net_of[instance] = net
                if "+" in line or ";" in line:
                    connecting = False

if units is None or die is None:
    sys.exit("pad_table: no UNITS or DIEAREA in " + arguments.def_file)

# -----------------------------------------------------------------------------
# Pads, bond pads and edges
# -----------------------------------------------------------------------------


def box(name):
    master, x, y, orient = components[name]
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def centre(name):
    left, bottom, right, top = box(name)
    return (left + right) / 2, (bottom + top) / 2


die_left, die_bottom, die_right, die_top = (value / units for value in die)
pads = []
for name, (master, x, y, orient) in components.items():
    kind = macros[master]["class"]
    if not kind.startswith("PAD") or kind == "PAD SPACER":
        continue
    bond = "IO_BOND_" + name
    if bond not in components:
        sys.exit(f"pad_table: pad {name} has no bond pad {bond}")
    if bond not in net_of:
        sys.exit(f"pad_table: bond pad {bond} is on no net")
    left, bottom, right, top = box(name)
    gaps = {"south": bottom - die_bottom, "east": die_right - right,
            "north": die_top - top, "west": left - die_left}
    edge = min(gaps, key=gaps.get)
    pad_centre = centre(name)
    bond_centre = centre(bond)
    outward = {"south": pad_centre[1] - bond_centre[1], "east": bond_centre[0] - pad_centre[0],
               "north": bond_centre[1] - pad_centre[1], "west": pad_centre[0] - bond_centre[0]}
    if outward[edge] <= 0:
        sys.exit(f"pad_table: bond pad {bond} is not outside its pad on the {edge} edge")
    if not any(abs(x - bond_centre[0]) < 0.001 and abs(y - bond_centre[1]) < 0.001
               for x, y in terminals.get(net_of[bond], [])):
        sys.exit(f"pad_table: no terminal of {net_of[bond]} at the centre of {bond}")
    pads.append({"name": name, "master": master, "edge": edge, "net": net_of[bond],
                 "centre": pad_centre, "bond": bond_centre, "bond_master": components[bond][0]})

bond_centres = [(pad["net"], pad["bond"]) for pad in pads]
for terminal_net, places in terminals.items():
    for x, y in places:
        if not any(net == terminal_net and abs(x - bx) < 0.001 and abs(y - by) < 0.001
                   for net, (bx, by) in bond_centres):
            sys.exit(f"pad_table: terminal of {terminal_net} at ({x}, {y}) is on no bond pad")

# Counterclockwise from the south-west corner, as package pins are numbered
edge_order = ["south", "east", "north", "west"]
along = {"south": lambda pad: pad["centre"][0], "east": lambda pad: pad["centre"][1],
         "north": lambda pad: -pad["centre"][0], "west": lambda pad: -pad["centre"][1]}
ring = []
for edge in edge_order:
    on_edge = sorted((pad for pad in pads if pad["edge"] == edge), key=along[edge])
    for position, pad in enumerate(on_edge, 1):
        pad["position"] = position
        ring.append(pad)

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

supply_nets = {"VDD": "core supply", "VSS": "core supply", "IOVDD": "I/O supply", "IOVSS": "I/O supply"}
bond_masters = sorted({pad["bond_master"] for pad in ring})
bond_sizes = {macros[master]["size"] for master in bond_masters}
bond_text = ", ".join(f"{width:g} x {height:g} um" for width, height in sorted(bond_sizes))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def literal(text):
    return f"``{text}``"


out = [
    ".. " + "=" * 76,
    ".. pad_ring.rst    pads and bond pads of the final layout",
    ".. " + "=" * 76,
    "",
    f".. Generated by flow/pad_table.py (make pad-table) from the final DEF of {arguments.run}.",
    ".. Regenerate it rather than editing it.",
    "",
    f"The pads below are read from the final DEF of {arguments.run} (SHA-256",
    f"``{digest.hexdigest()[:16]}...``). Coordinates are in um from the",
    f"die's south-west corner, on a die of {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um.",
    "Pads are numbered counterclockwise from the south-west corner, and the",
    "position counts along each edge in the same direction. Every pad carries",
    f"a bond pad of {bond_text} on its outer side, and each of the chip's",
    "terminals in the DEF stands at the centre of its bond pad.",
    "",
]

rows = []
for number, pad in enumerate(ring, 1):
    rows.append([number, pad["edge"], pad["position"], literal(pad["net"]), literal(pad["name"]),
                 literal(pad["master"]), f"{pad['centre'][0]:.1f}", f"{pad['centre'][1]:.1f}",
                 f"{pad['bond'][0]:.1f}", f"{pad['bond'][1]:.1f}"])
out += rst_table(["Pad", "Edge", "Position", "Net", "Instance", "Cell",
                  "Pad x", "Pad y", "Bond x", "Bond y"], rows)

out += ["", "The table below counts the pads on each edge.", ""]
rows = []
for edge in edge_order + ["total"]:
    chosen = [pad for pad in ring if edge in (pad["edge"], "total")]
    signal = sum(pad["net"] not in supply_nets for pad in chosen)
    core = sum(supply_nets.get(pad["net"]) == "core supply" for pad in chosen)
    io = sum(supply_nets.get(pad["net"]) == "I/O supply" for pad in chosen)
    rows.append([edge, signal, core, io, len(chosen)])
out += rst_table(["Edge", "Signal", "Core supply", "I/O supply", "Total"], rows)
out += ["", "The four ``scan_out`` pads carry the scan chains only while ``scan_mode``",
        "is high, and are held low in the functional and BIST modes (Interface",
        "description, section 1.2)."]

print("\n".join(out))
