"""Placed cell area and density by unit, read from a placed DEF in the open tool.

usage: TECH_LEF=... CELL_LEF=... SRAM_LEFS=... openroad -python -exit flow/unit_budget.py DEF [BIN_UM]

Registers keep their unit's instance name through synthesis; every other cell is given the unit
of the nearest register by a search along the nets, so that each unit's logic counts with it.
"""
import collections
import os
import re
import sys

import odb

HIGH_FANOUT = 24
SKIPPED = re.compile(r"^(TAP_|spare_|FILLER|DECAP|PHY_)|__(tapvpwrvgnd|fill|decap)")


def fail(text):
    print(f"UNITS FAIL: {text}")
    sys.exit(1)


if len(sys.argv) < 2:
    fail("usage: unit_budget.py DEF [BIN_UM]")
bin_um = float(sys.argv[2]) if len(sys.argv) > 2 else 50.0

# DESIGN
db = odb.dbDatabase.create()
odb.read_lef(db, os.environ["TECH_LEF"])
odb.read_lef(db, os.environ["CELL_LEF"])
for lef in os.environ["SRAM_LEFS"].split():
    odb.read_lef(db, lef)
chip = odb.read_def(db.getTech(), sys.argv[1])
if chip is None:
    fail(f"could not read {sys.argv[1]}")
block = chip.getBlock()
units = block.getDbUnitsPerMicron()

cells = []
macros = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        box = inst.getBBox()
        macros[inst.getName()] = [value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        continue
    if SKIPPED.search(inst.getName()) or SKIPPED.search(master.getName()):
        continue
    if not inst.isPlaced():
        fail(f"cell {inst.getName()} is not placed")
    cells.append(inst)
if not cells or "u_frontend.u_map_sram.u_macro" not in macros:
    fail("no cells or no map SRAM in the DEF")

# UNITS
# Multi-source search from every named cell along nets of modest fanout.
unit_of = {}
front = collections.deque()
for inst in cells:
    name = inst.getName()
    if "." in name:
        unit_of[name] = name.split(".")[0]
        front.append(inst)
while front:
    inst = front.popleft()
    unit = unit_of[inst.getName()]
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        terms = net.getITerms()
        if len(terms) > HIGH_FANOUT:
            continue
        for other in terms:
            neighbour = other.getInst()
            name = neighbour.getName()
            if name not in unit_of and not neighbour.getMaster().isBlock() and not SKIPPED.search(name):
                unit_of[name] = unit
                front.append(neighbour)

# AREA AND PLACE BY UNIT
area = collections.defaultdict(float)
count = collections.defaultdict(int)
xs = collections.defaultdict(list)
bins = collections.defaultdict(lambda: collections.defaultdict(float))
for inst in cells:
    unit = unit_of.get(inst.getName(), "(unreached)")
    master = inst.getMaster()
    cell_area = master.getWidth() * master.getHeight() / units ** 2
    x, y = [value / units for value in inst.getLocation()]
    area[unit] += cell_area
    count[unit] += 1
    xs[unit].append(x)
    bins[(int(x // bin_um), int(y // bin_um))][unit] += cell_area

# A bin belongs to the unit with most area in it; its room is the bin less any macro in it.
core = block.getCoreArea()
core_box = [value / units for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]


def free_area(column, row):
    left, bottom = column * bin_um, row * bin_um
    right, top = left + bin_um, bottom + bin_um
    left, bottom = max(left, core_box[0]), max(bottom, core_box[1])
    right, top = min(right, core_box[2]), min(top, core_box[3])
    room = max(0.0, right - left) * max(0.0, top - bottom)
    for box in macros.values():
        width = min(right, box[2]) - max(left, box[0])
        height = min(top, box[3]) - max(bottom, box[1])
        if width > 0 and height > 0:
            room -= width * height
    return max(room, 0.0)


room = collections.defaultdict(float)
held = collections.defaultdict(float)
dense = collections.defaultdict(list)
for (column, row), by_unit in bins.items():
    owner = max(by_unit, key=by_unit.get)
    free = free_area(column, row)
    room[owner] += free
    held[owner] += sum(by_unit.values())
    if free > 0.25 * bin_um ** 2:
        dense[owner].append(sum(by_unit.values()) / free)

map_box = macros["u_frontend.u_map_sram.u_macro"]
print(f"bins of {bin_um:.0f} um; map SRAM x {map_box[0]:.1f} to {map_box[2]:.1f} um")
print(f"{'unit':20s} {'cells':>6s} {'area_um2':>9s} {'x5_um':>7s} {'x95_um':>7s} {'side':>5s} "
      f"{'bins':>5s} {'room_um2':>9s} {'density':>7s} {'peak':>5s}")
for unit in sorted(area, key=area.get, reverse=True):
    ordered = sorted(xs[unit])
    x5 = ordered[int(0.05 * (len(ordered) - 1))]
    x95 = ordered[int(0.95 * (len(ordered) - 1))]
    if x95 <= map_box[2]:
        side = "west"
    elif x5 >= map_box[0]:
        side = "east"
    else:
        side = "both"
    unit_bins = dense[unit]
    density = held[unit] / room[unit] if room[unit] else 0.0
    peak = sorted(unit_bins)[int(0.95 * (len(unit_bins) - 1))] if unit_bins else 0.0
    print(f"{unit:20s} {count[unit]:6d} {area[unit]:9.0f} {x5:7.0f} {x95:7.0f} {side:>5s} "
          f"{len(unit_bins):5d} {room[unit]:9.0f} {100 * density:6.1f}% {100 * peak:4.0f}%")
total = sum(area.values())
print(f"{'total':20s} {sum(count.values()):6d} {total:9.0f}   rooms {sum(room.values()):.0f} um2")
if "(unreached)" in area and area["(unreached)"] > 0.02 * total:
    fail(f"{area['(unreached)']:.0f} um2 of cells reached no unit")
print("UNITS PASS")
