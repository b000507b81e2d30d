# =============================================================================
# scan_tails.py    last flop of each scan chain, from the netlist
# =============================================================================

# Usage: python3 tb/gate/scan_tails.py NETLIST OUTPUT.sv CELL_MODEL...

import re
import sys

CHAINS = 4
TOP = "scan_out_tb.dut"
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
INPUT_PAD = re.compile(r"^sg13g2_IOPad(In|Bi)")
MOST_CELLS = 40

if len(sys.argv) < 4:
    sys.exit("usage: scan_tails.py NETLIST OUTPUT.sv CELL_MODEL...")
netlist_file, output_file = sys.argv[1:3]
model_files = sys.argv[3:]


def fail(reason):
    print(f"TAILS FAIL {reason}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Output pins of the cells
# -----------------------------------------------------------------------------

outputs = {}
for path in model_files:
    with open(path) as text:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", source, re.S):
        pins = set()
        for names in re.findall(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*"
                                r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*[;,)]", body):
            pins.update(pin.strip() for pin in names.split(","))
        outputs[name] = pins
if not any(FLOP.match(cell) for cell in outputs):
    fail(f"no flop models in {' '.join(model_files)}")

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Escaped names end at white space and may hold brackets, dots and dollars
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

with open(netlist_file) as text:
    source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
tokens = TOKEN.findall(source)


def statements(tokens):
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ";":
            yield statement
            statement = []


def net_names(part):
    """Nets of a connection, each a name with its bit, constants left out."""
    if part[:1] == ["{"] and part[-1:] == ["}"]:
        elements, element = [], []
        for token in part[1:-1] + [","]:
            if token == ",":
                elements.append(element)
                element = []
            else:
                element.append(token)
        return [net for element in elements for net in net_names(element)]
    if not part:
        return []
    if re.match(r"\d", part[0]):
        return []
    name = part[0][1:] if part[0].startswith("\\") else part[0]
    if len(part) == 4 and part[1] == "[" and part[3] == "]":
        name += f"[{part[2]}]"
    elif len(part) != 1:
        fail(f"connection {' '.join(part)} not understood")
    return [name]


drivers = {}
instances = {}
inputs = set()
modules = 0
for statement in statements(tokens):
    if statement[0] == "endmodule":
        statement = statement[1:]
    head = statement[0] if statement else ""
    if head == "module":
        modules += 1
        continue
    if head in ("input", "inout"):
        names = [token for token in statement if token not in (",", ";", "input", "inout")]
        ranged = "[" in names
        base = [name for name in names if re.match(r"[A-Za-z_\\]", name)]
        if ranged:
            high, low = int(names[1]), int(names[3])
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.update(f"{name}[{bit}]" for name in base)
        else:
            inputs.update(base)
        continue
    if head in ("output", "wire", "") or head == ";":
        continue
    if head == "assign":
        equals = statement.index("=")
        for target in net_names(statement[1:equals]):
            drivers[target] = ("assign", "assign", {"A": net_names(statement[equals + 1:-1])}, "Y")
        continue

    # Instance: cell name ( .pin ( net ) , ... ) ;
    cell, name = statement[0], statement[1]
    name = name[1:] if name.startswith("\\") else name
    if statement[2] != "(" or statement[-2] != ")":
        fail(f"statement at {cell} {name} not understood")
    pins = {}
    index = 3
    while index < len(statement) - 2:
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != "." or statement[index + 2] != "(":
            fail(f"pin list of {name} not understood")
        pin = statement[index + 1]
        close = statement.index(")", index + 3)
        pins[pin] = net_names(statement[index + 3:close])
        index = close + 1
    instances[name] = (cell, pins)
    for pin, nets in pins.items():
        for net in nets:
            if cell in outputs and pin in outputs[cell]:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, cell, pins, pin)
if modules != 1:
    fail(f"{modules} modules in {netlist_file}, expected one flat module")

# -----------------------------------------------------------------------------
# Cone of each scan output
# -----------------------------------------------------------------------------

# Every cell between the chain's last flop and the pad is combinational, and
# exactly one flop may feed it. The only other input allowed is the scan_mode
# pad, which gates the output from release 1.2 on.
MODE_PAD = "u_pad_scan_mode"
tails = []
for chain in range(CHAINS):
    pad = f"u_pad_scan_out_{chain}"
    if pad not in instances or "c2p" not in instances[pad][1]:
        fail(f"no pad {pad} with a c2p pin")
    start = instances[pad][1]["c2p"]
    if len(start) != 1:
        fail(f"{pad} is tied")
    flops, sources, cells = set(), set(), []
    pending, seen = list(start), set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            if net in inputs:
                sources.add(net)
                continue
            fail(f"chain {chain}: net {net} has no driver")
        name, cell, pins, pin = drivers[net]
        if FLOP.match(cell) or LATCH.match(cell):
            flops.add((name, cell, pin))
            continue
        if INPUT_PAD.match(cell):
            sources.add(name)
            continue
        if cell != "assign" and cell not in outputs:
            fail(f"chain {chain}: cell {cell} of {name} has no model")
        cells.append(f"{name} ({cell})")
        if len(cells) > MOST_CELLS:
            fail(f"chain {chain}: more than {MOST_CELLS} cells before {pad}")
        pending.extend(net for input_pin, nets in pins.items() if input_pin != pin for net in nets)
    if len(flops) != 1:
        fail(f"chain {chain}: {len(flops)} flops drive {pad}: "
             f"{' '.join(sorted(flop[0] for flop in flops)) or 'none'}")
    if sources - {MODE_PAD}:
        fail(f"chain {chain}: {pad} depends on {' '.join(sorted(sources - {MODE_PAD}))}")
    name, cell, pin = flops.pop()
    if not SCAN_FLOP.match(cell) or pin != "Q":
        fail(f"chain {chain}: {name} ({cell}) drives {pad} from pin {pin}, expected a scan flop's Q")
    print(f"TAILS chain {chain} {name} ({cell}) through {len(cells)} cells, "
          f"other sources: {' '.join(sorted(sources)) or 'none'}")
    tails.append((chain, name))

# -----------------------------------------------------------------------------
# Testbench module
# -----------------------------------------------------------------------------

# The flops are reached by absolute names. Each one's Q is read, and while
# hold is high it is forced from drive.
def reference(name):
    local = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "
    return f"{TOP}.{local}.Q"


lines = [
    "// " + "=" * 76,
    f"// scan_out_tails.sv    last chain flops of {netlist_file}",
    "// " + "=" * 76,
    "",
    "module scan_out_tails (",
    f"  output wire [{CHAINS - 1}:0] q,",
    f"  input  wire [{CHAINS - 1}:0] drive,",
    "  input  wire       hold",
    ");",
    "",
]
for chain, name in tails:
    lines.append(f"  assign q[{chain}] = {reference(name)};")
lines += ["", "  always @(hold) begin", "    if (hold) begin"]
for chain, name in tails:
    lines.append(f"      force {reference(name)} = drive[{chain}];")
lines += ["    end else begin"]
for chain, name in tails:
    lines.append(f"      release {reference(name)};")
lines += ["    end", "  end", "", "endmodule", ""]
with open(output_file, "w") as text:
    text.write("\n".join(lines))
