import sys
import time
from collections import Counter

import pya

EXIT_INPUT = 2
EXIT_FRONT_END = 3  # apart from the 1 that KLayout returns on a script error
TILE_UM = 400.0
THREADS = 4
TILED_SHARE = 0.10  # dirty area above this share of the die goes to the tiled comparison

# SKY130 GDS LAYERS
# Numbers from the PDK's KLayout layer properties. The PDK draws each via on the GDS layer of the
# metal below it, at datatype 44 with pin, net and boundary datatypes of its own.
VIA_DATATYPES = {41, 44, 48, 58, 60}
METAL_ONLY_METALS = {68: "met1", 69: "met2", 70: "met3", 71: "met4"}
METAL_ONLY_VIAS = {67: "mcon", 68: "via", 69: "via2", 70: "via3"}

LAYER_NAMES = {
    (64, 20): "nwell", (64, 18): "dnwell", (64, 16): "nwell.pin", (64, 5): "nwell.label",
    (64, 59): "pwell.label", (122, 16): "pwell.pin",
    (65, 20): "diff", (65, 44): "tap", (65, 5): "tap.label",
    (66, 20): "poly", (66, 5): "poly.label", (66, 15): "poly.short", (66, 83): "poly.model",
    (66, 44): "licon1", (95, 20): "npc",
    (93, 44): "nsdm", (94, 20): "psdm", (78, 44): "hvtp", (125, 44): "lvtn",
    (67, 20): "li1", (67, 16): "li1.pin", (67, 5): "li1.label",
    (67, 44): "mcon",
    (68, 20): "met1", (68, 16): "met1.pin", (68, 5): "met1.label", (68, 44): "via",
    (69, 20): "met2", (69, 16): "met2.pin", (69, 5): "met2.label", (69, 44): "via2",
    (70, 20): "met3", (70, 16): "met3.pin", (70, 5): "met3.label", (70, 44): "via3",
    (71, 20): "met4", (71, 16): "met4.pin", (71, 5): "met4.label", (71, 44): "via4",
    (72, 20): "met5", (72, 16): "met5.pin", (72, 5): "met5.label",
    (81, 2): "areaid.core", (81, 4): "areaid.standardc", (81, 23): "areaid.diode",
    (83, 44): "text", (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop",
    (33, 42): "cp1m.maskDrop", (33, 43): "cp1m.maskAdd",
    (235, 0): "prBoundary", (235, 4): "prBoundary.boundary", (236, 0): "boundary",
}


def may_differ(key):
    layer, datatype = key
    if datatype in VIA_DATATYPES:
        return layer in METAL_ONLY_VIAS
    return layer in METAL_ONLY_METALS


def layer_name(key):
    return LAYER_NAMES.get(key, "")


def fail_input(message):
    print(f"GDS COMPARE FAIL: {message}")
    sys.exit(EXIT_INPUT)


# INPUTS
def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail_input(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail_input(f"{path} has {len(tops)} top cells, expected one")
    if tops[0].bbox().empty():
        fail_input(f"{path} has an empty top cell {tops[0].name}")
    return layout, tops[0]


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def local_region(cell, index):
    return pya.Region(cell.shapes(index)) if index is not None else pya.Region()


def local_texts(cell, index):
    if index is None:
        return Counter()
    return Counter(str(shape.text) for shape in cell.shapes(index).each(pya.Shapes.STexts))


def instance_keys(cell):
    return Counter(instance_list(cell))


def instance_list(cell):
    return [instance.to_s(True) for instance in cell.each_inst()]


settings = globals()
for name in ("before", "after", "out"):
    if name not in settings:
        fail_input(f"no {name} file given (-rd {name}=PATH)")
# The tiled method XORs every layer flat over the whole die. It takes about ten minutes on this
# block and serves to cross-check the quick one.
method = settings.get("method", "quick")
if method not in ("quick", "tiled"):
    fail_input(f"unknown method {method}")

started = time.time()
before_layout, before_top = read_layout(before)
after_layout, after_top = read_layout(after)
if before_top.name != after_top.name:
    fail_input(f"top cells differ: {before_top.name} in {before}, {after_top.name} in {after}")
if abs(before_layout.dbu - after_layout.dbu) > 1e-9:
    fail_input(f"database units differ: {before_layout.dbu} and {after_layout.dbu} um")
dbu = before_layout.dbu
sides = ((before_layout, before_top, layer_indexes(before_layout)),
         (after_layout, after_top, layer_indexes(after_layout)))
all_layers = sorted(set(sides[0][2]) | set(sides[1][2]))
read_seconds = time.time() - started

# CELLS BELOW THE TOP
# A cell counts as unchanged when its own shapes and texts on every layer and its instance list
# match the cell of the same name in the other file, and every child is unchanged too.
unchanged_memo = {}


def cell_unchanged(name):
    if name in unchanged_memo:
        return unchanged_memo[name]
    unchanged_memo[name] = True
    cells = [layout.cell(name) for layout, _, _ in sides]
    same = all(cell is not None for cell in cells)
    if same:
        for key in all_layers:
            indexes = [side[2].get(key) for side in sides]
            if not (local_region(cells[0], indexes[0]) ^ local_region(cells[1], indexes[1])).is_empty():
                same = False
                break
            if local_texts(cells[0], indexes[0]) != local_texts(cells[1], indexes[1]):
                same = False
                break
    if same:
        same = instance_keys(cells[0]) == instance_keys(cells[1])
    if same:
        same = all(cell_unchanged(sides[0][0].cell(index).name) for index in cells[0].each_child_cell())
    unchanged_memo[name] = same
    return same


# TOP-CELL INSTANCES
# Instances are matched by cell name and transformation. An instance without a partner, or of a
# changed cell, marks its extent on each layer that its cell draws as dirty.
top_instances = [instance_list(top) for _, top, _ in sides]
counts = [Counter(keys) for keys in top_instances]
only = [counts[0] - counts[1], counts[1] - counts[0]]
children = [set(layout.cell(index).name for index in top.each_child_cell()) for layout, top, _ in sides]
changed_cells = sorted(name for name in children[0] & children[1] if not cell_unchanged(name))
dirty_boxes = {key: [] for key in all_layers}
for side, (layout, top, indexes) in enumerate(sides):
    drawn = {}
    for cell in layout.each_cell():
        drawn[cell.cell_index()] = [(key, index) for key, index in indexes.items() if not cell.bbox(index).empty()]
    changed = set(layout.cell(name).cell_index() for name in changed_cells)
    unmatched = Counter(only[side])
    for instance, key in zip(top.each_inst(), top_instances[side]):
        if unmatched[key] > 0:
            unmatched[key] -= 1
        elif instance.cell_index not in changed:
            continue
        for layer, index in drawn[instance.cell_index]:
            dirty_boxes[layer].append(instance.bbox(index))
instance_seconds = time.time() - started - read_seconds

# TOP-CELL SHAPES
for key in all_layers:
    indexes = [side[2].get(key) for side in sides]
    cells = [side[1] for side in sides]
    for polygon in (local_region(cells[0], indexes[0]) ^ local_region(cells[1], indexes[1])).each():
        dirty_boxes[key].append(polygon.bbox())
    texts = [local_texts(cells[0], indexes[0]), local_texts(cells[1], indexes[1])]
    if texts[0] != texts[1]:
        for index, cell in zip(indexes, cells):
            if index is not None:
                for shape in cell.shapes(index).each(pya.Shapes.STexts):
                    dirty_boxes[key].append(shape.bbox().enlarged(1, 1))


# FLAT COMPARISON
# Outside the dirty boxes both files hold the same instances and top shapes, so the flattened
# layers can differ only inside them. Both sides are clipped to the same boxes before the XOR.
# Every box grows by one unit, because a region drops the zero-area box of a lone label, and
# labels are searched for by touching, because their point boxes never overlap a search region.
def flat_region(side, key, clip):
    layout, top, indexes = sides[side]
    if key not in indexes:
        return pya.Region()
    iterator = pya.RecursiveShapeIterator(layout, top, indexes[key], clip, True)
    return pya.Region(iterator) & clip


def flat_texts(side, key, clip):
    layout, top, indexes = sides[side]
    if key not in indexes:
        return Counter()
    iterator = pya.RecursiveShapeIterator(layout, top, indexes[key], clip, False)
    iterator.shape_flags = pya.Shapes.STexts
    return Counter(str(text) for text in pya.Texts(iterator).interacting(clip).each())


def tiled_xor(key):
    receiver = pya.Region()
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    for side, name in ((0, "a"), (1, "b")):
        layout, top, indexes = sides[side]
        if key in indexes:
            processor.input(name, top.begin_shapes_rec(indexes[key]))
        else:
            processor.input(name, pya.Region())
    processor.output("o", receiver)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    receiver.merge()
    return receiver


die = before_top.bbox() + after_top.bbox()
rows = []
for key in all_layers:
    if method == "tiled":
        clip = pya.Region(die)
    else:
        clip = pya.Region()
        for box in dirty_boxes[key]:
            if not box.empty():
                clip.insert(box.enlarged(1, 1))
        clip.merge()
    if clip.is_empty():
        continue
    if method == "tiled" or clip.area() > TILED_SHARE * die.area():
        difference = tiled_xor(key)
        how = "tiled"
    else:
        difference = flat_region(0, key, clip) ^ flat_region(1, key, clip)
        how = "clipped"
    texts = [flat_texts(0, key, clip), flat_texts(1, key, clip)]
    labels = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    if difference.is_empty() and labels == 0:
        continue
    rows.append((key, difference.count(), difference.area() * dbu * dbu, labels, how))
total_seconds = time.time() - started

# TABLE
def layer_label(key):
    return layer_name(key) or f"{key[0]}/{key[1]}"


forbidden = [layer_label(row[0]) for row in rows if not may_differ(row[0])]
groups = []
for row in rows:
    group = layer_label(row[0]).split(".")[0]
    if group not in groups:
        groups.append(group)
lines = [
    f"before: {before}",
    f"after:  {after}",
    f"top cell: {before_top.name}",
    f"top-cell instances: {sum(only[0].values())} only in before, {sum(only[1].values())} only in after",
    f"cells of the same name that differ: {' '.join(changed_cells) or 'none'}",
    "",
    f"{'layer':<8} {'name':<20} {'allowed':<8} {'polygons':>9} {'area_um2':>12} {'labels':>7}  method",
]
for key, polygons, area, labels, how in rows:
    number = f"{key[0]}/{key[1]}"
    allowed = "yes" if may_differ(key) else "NO"
    lines.append(f"{number:<8} {layer_name(key):<20} {allowed:<8} {polygons:>9} {area:>12.3f} {labels:>7}  {how}")
if not rows:
    lines.append("no layer differs")
lines.append("")
lines.append(f"changed layers: {' '.join(groups) or 'none'}")
if forbidden:
    result = f"GDS COMPARE FAIL: layers that a metal-only revision must keep differ: {' '.join(forbidden)}"
else:
    result = "GDS COMPARE PASS: no layer differs outside mcon, met1 to met4 and via to via3"
lines.append(result)
lines.append(f"time: read {read_seconds:.1f} s, instances {instance_seconds:.1f} s, total {total_seconds:.1f} s")
text = "\n".join(lines) + "\n"
with open(out, "w") as table:
    table.write(text)
print(text, end="")
sys.exit(EXIT_FRONT_END if forbidden else 0)
