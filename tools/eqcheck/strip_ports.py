# =============================================================================
# strip_ports.py    turn top-level outputs of a netlist into wires
# =============================================================================

import re
import sys

TOP = "occupancy_chip"


def drop_port(text, port):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % TOP, text, re.S)
    if not header:
        sys.exit("strip_ports: no module %s in the netlist" % TOP)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit("strip_ports: no port %s on %s" % (port, TOP))
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # A netlist that already declares the port as a wire keeps that line
    declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port), re.M)
    wire = re.compile(r"^\s*wire\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port), re.M)
    replacement = "" if wire.search(text) else r"\1wire \2%s;" % port
    text, count = declaration.subn(replacement, text, count=1)
    if count != 1:
        sys.exit("strip_ports: no output declaration of %s" % port)
    return text


text = sys.stdin.read()
for port in sys.argv[1:]:
    text = drop_port(text, port)
sys.stdout.write(text)
