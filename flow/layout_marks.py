import re
import sys
import time
from collections import defaultdict

import pya

started = time.time()


def fail(message):
    # Under klayout, sys.exit with a message string ends with status 0, so the message is printed
    # and the status given apart.
    print(f"layout marks: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no value given for {name} (-rd {name}=...)")
    return value


# SETTINGS
mode = setting("mode")
def_file = setting("def_file")
out = setting("out")
lef_files = setting("lefs").split()
net_file = setting("nets", "")
width = int(setting("width", "1600"))
wire_width = float(setting("wire_width", "8"))   # um
marker_size = float(setting("marker", "60"))     # um, smallest spare marker
show_cells = setting("cells", "1") == "1"
show_macro_names = setting("macro_names", "1") == "1"
if mode not in ("spares", "nets"):
    fail(f"mode must be spares or nets, not {mode}")
if mode == "nets" and not net_file:
    fail("nets mode needs a net list (-rd nets=FILE)")

# CELL SIZES
sizes = {}
for lef in lef_files:
    try:
        with open(lef) as handle:
            lef_text = handle.read()
    except OSError as error:
        fail(f"cannot read LEF {lef}: {error}")
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", lef_text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
if not sizes:
    fail("no cell size read from the LEF files")

# DEF
try:
    with open(def_file) as handle:
        text = handle.read()
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read DEF {def_file}: {error}")


def section(name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"no {name} section in {def_file}")
    return text[start:end]


units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
die_points = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
if not units or not die_points:
    fail(f"no UNITS or DIEAREA in {def_file}")
scale = 1.0 / int(units.group(1))
coordinates = [int(value) for value in re.findall(r"-?\d+", die_points.group(1))]
die = pya.DBox(min(coordinates[0::2]) * scale, min(coordinates[1::2]) * scale,
               max(coordinates[0::2]) * scale, max(coordinates[1::2]) * scale)

# COMPONENTS
placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.M)
macros = []
decaps = []
cells = []
spares = {}
ties = set()
missing = set()
for name, master, x, y, orientation in placement.findall(section("COMPONENTS")):
    if "__fill_" in master or "__tapvpwrvgnd_" in master:
        continue
    if "__conb_" in master:
        ties.add(name)
    if master not in sizes:
        missing.add(master)
        continue
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.DBox(int(x) * scale, int(y) * scale, int(x) * scale + cell_width, int(y) * scale + cell_height)
    if master.startswith("sky130_sram_"):
        macros.append((name, box))
    elif name.startswith("spare_"):
        spares[name] = box
    elif master.startswith("sky130_fd_sc_hd__decap_"):
        decaps.append(box)
    else:
        cells.append(box)
if missing:
    fail(f"no LEF size for {len(missing)} masters, e.g. {' '.join(sorted(missing)[:3])}")


def group_of(name):
    match = re.match(r"spare_(.+?_\d+)_", name)
    return match.group(1) if match else name[len("spare_"):]


# NETS
wires = []
used_spares = set()
if mode == "nets":
    try:
        with open(net_file) as handle:
            wanted = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        fail(f"cannot read net list {net_file}: {error}")
    if not wanted:
        fail(f"the net list {net_file} is empty")
    nets_text = section("NETS")
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*-\s+(\S+)", nets_text, re.M)]
    starts.append((len(nets_text), None))
    found = set()
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for (start, name), (end, _) in zip(starts, starts[1:]):
        if name not in wanted:
            continue
        found.add(name)
        block = nets_text[start:end]
        head, _, routing = block.partition("+")

        # A tie net reaches every idle spare input of its group, so only the spare cells on the
        # other nets are marked as taken into use.
        instances = [instance for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if not ties.intersection(instances):
            used_spares.update(instance for instance in instances if instance.startswith("spare_"))

        # Each ROUTED or NEW statement is one wire on one layer. The li1 stubs and lone vias are skipped.
        for layer, statement in re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*?)(?=\bNEW\b|;|\+|$)",
                                           routing, re.S):
            if not re.fullmatch(r"met\d", layer):
                continue
            points = []
            for x, y in point.findall(statement):
                last = points[-1] if points else (None, None)
                x = last[0] if x == "*" else int(x) * scale
                y = last[1] if y == "*" else int(y) * scale
                points.append((x, y))
            if len(points) > 1:
                wires.append(points)
    absent = wanted - found
    if not found:
        fail(f"none of the {len(wanted)} listed nets is in {def_file}")
    if absent:
        print(f"layout marks: {len(absent)} listed nets are not in this DEF, "
              f"e.g. {' '.join(sorted(absent)[:3])}")
    print(f"layout marks: {len(found)} nets, {len(wires)} wires, {len(used_spares)} spare cells in use")
elif not spares:
    fail(f"no spare cell (spare_*) in {def_file}")

marked = spares if mode == "spares" else {name: spares[name] for name in used_spares if name in spares}
groups = defaultdict(list)
for name, box in marked.items():
    groups[group_of(name)].append(box)
print(f"layout marks: {len(macros)} macros, {len(cells)} cells, {len(decaps)} decaps, "
      f"{len(marked)} spare cells in {len(groups)} groups ({time.time() - started:.1f} s read)")

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("marks")
layers = {}
style = {}


def layer(name, color, fill=True, line=1):
    layers[name] = layout.layer(len(layers) + 1, 0, name)
    style[name] = (color, fill, line)
    return top.shapes(layers[name])


label_height = die.width() / 80
legend_height = die.width() / 60
frame = die.enlarged(die.width() * 0.015, die.width() * 0.015)
pixel = frame.width() / width
line = max(2, round(width / 500))


# Labels use the view's scalable font, which keeps lower case. Its strokes are one pixel wide, so
# each label is drawn four times, shifted by under a pixel, to stay legible when the picture is
# shown smaller. Label layers get no frame width, which drops the dot at each text origin.
def label(shapes, string, x, y, height):
    for dx, dy in ((0, 0), (0.7, 0), (0, 0.7), (0.7, 0.7)):
        position = pya.DTrans(pya.DVector(x + dx * pixel, y + dy * pixel))
        shapes.insert(pya.DText(string, position, height, 2))
    return pya.DBox(x, y - 0.35 * height, x + text_length(string, height), y + height)


def text_length(string, height):
    return 0.9 * height * len(string)


die_shapes = layer("die", 0x000000, fill=False, line=line)
die_shapes.insert(die)
if show_cells:
    cell_shapes = layer("cells", 0xd4d4d4)
    for box in cells:
        cell_shapes.insert(box)
if mode == "spares":
    decap_shapes = layer("decap", 0x2b8cbe)
    for box in decaps:
        decap_shapes.insert(box)
macro_shapes = layer("macros", 0x9a9a9a)
macro_frames = layer("macro frames", 0x555555, fill=False)
macro_names = layer("macro names", 0x202020, line=0)
placed = []
for name, box in macros:
    macro_shapes.insert(box)
    macro_frames.insert(box)
    if show_macro_names:
        # A wrapper name wider than its macro is split at the hierarchy dots.
        macro_name = name.rpartition(".")[0] or name
        lines = [macro_name]
        if text_length(macro_name, label_height) > box.width() - label_height * 1.2:
            lines = re.findall(r"[^.]+\.?", macro_name)
        for index, text_line in enumerate(lines):
            placed.append(label(macro_names, text_line, box.left + label_height * 0.6,
                                box.top - label_height * (1.8 + 1.5 * index), label_height))
# The marker fill goes below the wires, which stay visible up to the cells.
marker_fills = layer("marker fills", 0xffc8c8)
wire_boxes = []
if mode == "nets":
    wire_shapes = layer("wires", 0x0050e0)
    for points in wires:
        path = pya.DPath([pya.DPoint(x, y) for x, y in points], wire_width, wire_width / 2, wire_width / 2)
        wire_shapes.insert(path)
        for first, second in zip(points, points[1:]):
            wire_boxes.append(pya.DBox(*first, *second).enlarged(wire_width / 2, wire_width / 2))

# SPARE MARKERS
spare_shapes = layer("spares", 0xe01010)
# A white edge keeps each marker apart from the wires that run into it.
if mode == "nets":
    marker_halos = layer("marker halos", 0xffffff, fill=False, line=line * 3)
marker_shapes = layer("markers", 0xe01010, fill=False, line=line)
spare_names = layer("spare names", 0xa00000, line=0)
outlines = {}
for group in sorted(groups):
    outline = pya.DBox()
    for box in groups[group]:
        spare_shapes.insert(box)
        outline += box
    grow_x = max(label_height * 0.3, (marker_size - outline.width()) / 2)
    grow_y = max(label_height * 0.3, (marker_size - outline.height()) / 2)
    outlines[group] = outline.enlarged(grow_x, grow_y)
    marker_fills.insert(outlines[group])
    if mode == "nets":
        marker_halos.insert(outlines[group])
    marker_shapes.insert(outlines[group])


def overlap(first, second):
    common = first & second
    return 0.0 if common.empty() else common.area()


def distance(first, second):
    dx = max(0.0, first.left - second.right, second.left - first.right)
    dy = max(0.0, first.bottom - second.top, second.bottom - first.top)
    return (dx * dx + dy * dy) ** 0.5


# Groups can sit a few microns apart. Each label takes the place around its marker that covers the
# least of the other markers, labels and wires (a macro counts far less), and is not nearer to
# another marker than to its own. A label set further out gets a leader line. The crowded groups
# choose first.
def crowding(group):
    center = outlines[group].center()
    return -sum(1 for other in outlines.values() if center.distance(other.center()) < label_height * 12)


def clamp(point, box):
    return pya.DPoint(min(max(point.x, box.left), box.right), min(max(point.y, box.bottom), box.top))


gap = label_height * 0.4
leader_width = 1.5 * pixel
for group in sorted(groups, key=lambda name: (crowding(name), name)):
    outline = outlines[group]
    others = [box for name, box in outlines.items() if name != group]
    length = text_length(group, label_height)
    middle = outline.center()
    best = None
    for ring, offset in enumerate((gap, gap + label_height * 2, gap + label_height * 4)):
        right = outline.right + offset
        left = outline.left - offset - length
        above = outline.top + offset + 0.35 * label_height
        below = outline.bottom - offset - label_height
        sides = [(right, middle.y - label_height / 2), (left, middle.y - label_height / 2),
                 (middle.x - length / 2, above), (middle.x - length / 2, below),
                 (right, outline.top - label_height), (right, outline.bottom),
                 (left, outline.top - label_height), (left, outline.bottom),
                 (outline.left, above), (outline.right - length, above),
                 (outline.left, below), (outline.right - length, below),
                 (right, above), (right, below), (left, above), (left, below)]
        for x, y in sides:
            text_box = pya.DBox(x, y - 0.35 * label_height, x + length, y + label_height)
            candidate = text_box.enlarged(gap, gap)
            cost = ring * 0.3 * text_box.area()
            cost += sum(overlap(candidate, box) for box in placed)
            cost += sum(overlap(candidate, box) for box in others)
            cost += 0.05 * sum(overlap(candidate, box) for _, box in macros)
            cost += 0.5 * sum(overlap(candidate, box) for box in wire_boxes)
            cost += 10 * (candidate.area() - overlap(candidate, die))
            if ring == 0:
                own = distance(text_box, outline)
                cost += sum(0.5 * text_box.area() for box in others if distance(text_box, box) < own + gap)
            else:
                end = clamp(middle, text_box)
                leader = pya.DBox(clamp(end, outline), end).enlarged(gap / 2, gap / 2)
                cost += sum(0.5 * text_box.area() for box in others + placed if leader.overlaps(box))
            if best is None or cost < best[0]:
                best = (cost, ring, x, y)
    _, ring, x, y = best
    text_box = label(spare_names, group, x, y, label_height)
    placed.append(text_box)
    if ring > 0:
        end = clamp(middle, text_box)
        spare_names.insert(pya.DPath([clamp(end, outline), end], leader_width))

# LEGEND
legend_shapes = layer("legend", 0x000000, line=0)
entries = [("macros", "SRAM macro")]
if show_cells:
    entries.append(("cells", "standard cell"))
if mode == "spares":
    entries.append(("decap", f"decap cell ({len(decaps)})"))
    entries.append(("spares", f"spare group ({len(groups)} groups, {len(marked)} cells)"))
else:
    entries.append(("wires", f"touched net ({len(found)})"))
    entries.append(("spares", f"spare cells in use ({len(marked)} in {len(groups)} groups)"))
x = die.left
y = die.bottom - legend_height * 2.2
for name, caption in entries:
    step = legend_height * 2.1 + text_length(caption, legend_height) + legend_height * 1.5
    if x > die.left and x + step > die.right:
        x = die.left
        y -= legend_height * 1.8
    swatch = pya.DBox(x, y, x + legend_height * 1.6, y + legend_height)
    for swatch_layer in (("marker fills", "markers") if name == "spares" else (name,)):
        top.shapes(layers[swatch_layer]).insert(swatch)
    label(legend_shapes, caption, swatch.right + legend_height * 0.5, y, legend_height)
    x += step

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.clear_layers()
for name, index in layers.items():
    color, fill, frame_width = style[name]
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if fill else 1
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame.bottom = y - legend_height * 0.8
height = round(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 0, 0, 0, frame, False)
print(f"layout marks: wrote {out} ({width} x {height} px, {time.time() - started:.1f} s)")
