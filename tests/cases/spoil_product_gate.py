#!/usr/bin/env python3
import re
import sys

netlist, copy = sys.argv[1], sys.argv[2]
register = sys.argv[3] if len(sys.argv) > 3 else "u_bank0.issue_weight[10]"

# Each swap keeps the pins, so only the cell name and at most one output pin change.
SWAPS = {
    "nand2": ("nor2", None),
    "nor2": ("nand2", None),
    "and2": ("or2", None),
    "or2": ("and2", None),
    "a21oi": ("o21ai", None),
    "o21ai": ("a21oi", None),
    "a21o": ("o21a", None),
    "o21a": ("a21o", None),
    "xor2": ("xnor2", ("X", "Y")),
    "xnor2": ("xor2", ("Y", "X")),
}
OUTPUTS = ("X", "Y", "Q", "Q_N", "SUM", "COUT")
SINGLE_INPUT = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate\w*)_\d+$")
CELL = re.compile(r"\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# NETLIST STATEMENTS
statements = open(netlist).read().split(";")
cells = []
driver = {}
for index, statement in enumerate(statements):
    match = CELL.match(statement)
    if not match:
        continue
    cell, instance, pins = match.groups()
    connections = dict(PIN.findall(pins))
    cells.append((index, cell, instance, connections))
    for pin in OUTPUTS:
        if pin in connections:
            driver[connections[pin]] = (index, cell, instance, connections)

# REGISTER
flops = [c for c in cells if c[2].lstrip("\\").startswith(register + "$") and "D" in c[3]]
if len(flops) != 1:
    sys.exit(f"spoil: {len(flops)} flops named {register} in {netlist}")
net = flops[0][3]["D"]
held = flops[0][3].get("Q")

# FIRST GATE OF THE CONE
# Buffers and inverters are passed, because a changed buffer only moves the fault, and so is a
# load-enable multiplexer that takes the register's own output on one input.
while net in driver:
    cell_name, pins_of = driver[net][1], driver[net][3]
    if SINGLE_INPUT.match(cell_name):
        net = pins_of["A"]
    elif re.match(r"sky130_fd_sc_hd__mux2i?_\d+$", cell_name) and held in (pins_of.get("A0"), pins_of.get("A1")):
        net = pins_of["A1"] if pins_of.get("A0") == held else pins_of["A0"]
    else:
        break
if net not in driver:
    sys.exit(f"spoil: no gate drives {net} in the cone of {register}")
index, cell, instance, connections = driver[net]
kind = re.match(r"sky130_fd_sc_hd__(\w+?)_\d+$", cell).group(1)

# A multiplexer keeps its cell and takes its two data inputs the other way round.
if kind in ("mux2", "mux2i"):
    first, second = connections["A0"], connections["A1"]
    spoiled = re.sub(r"\.A0\(\s*%s\s*\)" % re.escape(first), ".A0(@SECOND@)", statements[index], count=1)
    spoiled = re.sub(r"\.A1\(\s*%s\s*\)" % re.escape(second), ".A1(%s)" % first.replace("\\", "\\\\"), spoiled, count=1)
    statements[index] = spoiled.replace("@SECOND@", second)
    open(copy, "w").write(";".join(statements))
    print(f"spoil: {instance} ({cell}) driving {net} of {register} with A0 and A1 swapped")
    sys.exit(0)

# A gate with no swap (a full adder, say) is passed by its first driven input, so the spoiled
# gate lies deeper in the same cone.
passed = []
while kind not in SWAPS and kind not in ("mux2", "mux2i") and len(passed) < 20:
    passed.append(f"{instance} ({cell})")
    inputs = [connections[pin] for pin in sorted(connections) if pin not in OUTPUTS]
    driven = [pin_net for pin_net in inputs if pin_net in driver]
    if not driven:
        break
    net = driven[0]
    index, cell, instance, connections = driver[net]
    kind = re.match(r"sky130_fd_sc_hd__(\w+?)_\d+$", cell).group(1)
if passed:
    print(f"spoil: passed {', '.join(passed)}, which have no swap")
if kind in ("mux2", "mux2i"):
    sys.exit(f"spoil: {instance} ({cell}) in the cone of {register} is a multiplexer behind a gate with no swap")
if kind not in SWAPS:
    sys.exit(f"spoil: {instance} ({cell}) in the cone of {register} has no swap")

# SWAP
other, rename = SWAPS[kind]
spoiled = statements[index].replace(cell, f"sky130_fd_sc_hd__{other}_1", 1)
if rename:
    output = re.compile(r"\.%s\((\s*%s\s*)\)" % (rename[0], re.escape(net)))
    spoiled = output.sub(r".%s(\1)" % rename[1], spoiled, count=1)
statements[index] = spoiled
open(copy, "w").write(";".join(statements))
print(f"spoil: {instance} ({cell}) driving {net} of {register} made {other}_1")
