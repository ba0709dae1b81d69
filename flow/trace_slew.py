import argparse
import os
import re
import time
from collections import Counter, defaultdict

STAGES = ["3_3_repair", "3_4_place", "4_1_cts", "4_2_cts", "5_1_route", "5_2_eco", "6_final"]

# Output pins by name, for cells that the LEF does not cover
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "COUT", "SUM"}
MACRO_OUTPUT = re.compile(r"^dout\d\[")

# Instances named by the repairs, by family
REPAIR = re.compile(r"^(load_slew|rebuffer|split|wire|max_length|max_cap|clone|fanout|antload|"
                    r"antbuf|remap|sram_data|input|output|hold|clock_split)\d*$")
CHAIN_FAMILIES = {"load_slew", "rebuffer", "split", "wire", "max_length", "max_cap", "clone",
                  "fanout", "antload", "antbuf", "sram_data", "input", "output"}
TREE = re.compile(r"^(clkbuf_|clkload|clock_split|delaybuf)")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate\w*|"
                    r"clkdlybuf\w*|dlymetal\w*)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_")
DECAP = re.compile(r"^sky130_fd_sc_hd__decap_(\d+)$")
SPARE = re.compile(r"^spare_([a-z]+\d*_\d+)_")

TEST_PORTS = {"scan_en", "test_mode"}
CLOCK_PORTS = {"core_clk", "reg_clk", "fs_clk"}
RESET_PORTS = {"core_rst_n", "reg_rst_n", "fs_rst_n"}
RESET_PINS = {"RESET_B", "SET_B", "RESET", "SET"}

CLASSES = ["scan_en / test_mode", "hold-cell output", "clock gate / reset",
           "crosses spare or decap", "long (HPWL > 600 um)", "other"]
LONG_NET = 600.0
TILE = 20.0         # decap tile (um)
TILE_SHARE = 0.25   # part of a tile's area taken by decap for it to count
STEP = 5.0          # sampling step along a hop (um)
HPWL_BINS = [0, 100, 200, 300, 400, 600, 800, 1000, 1500, 2000]


def family_of(instance):
    match = REPAIR.match(instance)
    return match.group(1) if match else None


# LEF
def read_lef(paths):
    sizes = {}
    directions = {}
    offsets = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    directions[macro, pin] = words[1]
                elif pin and words[0] == "RECT" and len(words) >= 5 and (macro, pin) not in offsets:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    offsets[macro, pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", macro]:
                    macro = None
    return sizes, directions, offsets


# DEF
def read_components(path, places=False):
    components = {}
    inside = False
    with open(path) as design:
        for line in design:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) < 3 or words[0] != "-":
                continue
            if not places:
                components[words[1]] = words[2]
                continue
            if words[1].startswith(("FILLER_", "TAP_")):
                continue
            place = None
            if "(" in words:
                at = words.index("(")
                place = (int(words[at + 1]) / 1000.0, int(words[at + 2]) / 1000.0, words[at + 4])
            components[words[1]] = (words[2], place)
    if not components:
        raise SystemExit(f"trace slew: no component in {path}")
    return components


def read_connectivity(path):
    ports = {}
    nets = {}
    section = None
    port = None
    current = None
    with open(path) as design:
        for line in design:
            if line.startswith("PINS "):
                section = "pins"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue
            if section == "pins":
                words = line.split()
                if words[:1] == ["-"]:
                    port = words[1]
                    direction = None
                    if "DIRECTION" in words:
                        direction = words[words.index("DIRECTION") + 1]
                    ports[port] = [direction, None]
                elif "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    ports[port][1] = (int(words[at + 1]) / 1000.0, int(words[at + 2]) / 1000.0)
                continue
            if section != "nets":
                continue
            text = line.lstrip()
            if text.startswith("- "):
                name, _, text = text[2:].partition(" ")
                current = []
                nets[name] = current
            elif current is None:
                continue
            end = len(text)
            for mark in ("+", ";"):
                found = text.find(mark)
                if found >= 0:
                    end = min(end, found)
            words = text[:end].replace("(", " ( ").replace(")", " ) ").split()
            for index, word in enumerate(words):
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    current.append((words[index + 1], words[index + 2]))
            if end < len(text):
                current = None
    if not nets:
        raise SystemExit(f"trace slew: no net in {path}")
    return ports, nets


def cell_size(sizes, master):
    if master in sizes:
        return sizes[master]
    decap = DECAP.match(master)
    if decap:
        return (int(decap.group(1)) * 0.46, 2.72)
    return (0.0, 0.0)


class Layout:
    def __init__(self, folder, lef):
        self.sizes, self.directions, self.offsets = lef
        path = os.path.join(folder, "6_final.def")
        self.components = read_components(path, places=True)
        self.ports, self.nets = read_connectivity(path)
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.by_name = 0
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.net_of[instance, pin] = net
                if self.is_output(instance, pin):
                    self.driver.setdefault(net, (instance, pin))
                else:
                    self.loads[net].append((instance, pin))
        self.trees = {}

    def master(self, instance):
        entry = self.components.get(instance)
        return entry[0] if entry else None

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin, [None])[0] == "INPUT"
        master = self.master(instance)
        direction = self.directions.get((master, pin))
        if direction:
            return direction == "OUTPUT"
        self.by_name += 1
        return pin in OUTPUT_PINS or bool(MACRO_OUTPUT.match(pin))

    def size(self, master):
        return cell_size(self.sizes, master)

    def position(self, instance, pin):
        if instance == "PIN":
            return self.ports[pin][1]
        master, place = self.components[instance]
        if place is None:
            return None
        x, y, orient = place
        width, height = self.size(master)
        dx, dy = self.offsets.get((master, pin), (width / 2, height / 2))
        if orient == "S":
            return (x + width - dx, y + height - dy)
        if orient == "FN":
            return (x + width - dx, y + dy)
        if orient == "FS":
            return (x + dx, y + height - dy)
        if orient == "W":
            return (x + height - dy, y + dx)
        if orient == "E":
            return (x + dy, y + width - dx)
        if orient == "N":
            return (x + dx, y + dy)
        return (x + width / 2, y + height / 2)

    def passes(self, instance):
        family = family_of(instance)
        return family in CHAIN_FAMILIES and bool(BUFFER.match(self.master(instance) or ""))

    def output_net(self, instance):
        for pin in ("X", "Y"):
            if (instance, pin) in self.net_of:
                return self.net_of[instance, pin]
        return None

    # Back through the chain of repair buffers to the driver of the net as synthesis left it
    def trace(self, buffer):
        instance = buffer
        depth = 0
        while True:
            net = self.net_of.get((instance, "A"))
            if net is None:
                return None, None, depth, f"{instance}/A unconnected"
            driver = self.driver.get(net)
            if driver is None:
                return None, net, depth, f"net {net} has no driver"
            depth += 1
            if depth > 500:
                return None, net, depth, "chain of more than 500 buffers"
            if driver[0] != "PIN" and self.passes(driver[0]):
                instance = driver[0]
                continue
            return driver, net, depth, None

    # Forward through the same chains to the pins that the net served before buffering
    def tree(self, root_net):
        if root_net in self.trees:
            return self.trees[root_net]
        leaves = []
        hops = []
        buffers = 0
        pending = [root_net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            start = self.position(*source) if source else None
            for instance, pin in self.loads[net]:
                end = self.position(instance, pin)
                if start and end:
                    hops.append((start, end))
                if instance != "PIN" and pin == "A" and self.passes(instance):
                    following = self.output_net(instance)
                    if following:
                        buffers += 1
                        pending.append(following)
                        continue
                leaves.append((instance, pin))
        points = [self.position(instance, pin) for instance, pin in leaves]
        source = self.driver.get(root_net)
        if source:
            points.append(self.position(*source))
        points = [point for point in points if point]
        hpwl = 0.0
        if points:
            hpwl = (max(p[0] for p in points) - min(p[0] for p in points)
                    + max(p[1] for p in points) - min(p[1] for p in points))
        result = {"leaves": leaves, "hops": hops, "hpwl": hpwl, "buffers": buffers}
        self.trees[root_net] = result
        return result


# REGIONS
def spare_boxes(components, sizes):
    boxes = {}
    for instance, (master, place) in components.items():
        match = SPARE.match(instance)
        if not match or place is None:
            continue
        width, height = cell_size(sizes, master)
        x, y, _ = place
        box = boxes.setdefault(match.group(1), [x, y, x + width, y + height])
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x + width)
        box[3] = max(box[3], y + height)
    return boxes


def decap_tiles(components, sizes):
    area = Counter()
    cells = 0
    for instance, (master, place) in components.items():
        if not DECAP.match(master) or place is None:
            continue
        width, height = cell_size(sizes, master)
        x, y, _ = place
        cells += 1
        area[int((x + width / 2) // TILE), int((y + height / 2) // TILE)] += width * height
    tiles = {tile for tile, taken in area.items() if taken >= TILE_SHARE * TILE * TILE}
    return tiles, cells


def tile_regions(tiles):
    regions = []
    left = set(tiles)
    while left:
        seed = left.pop()
        region = [seed]
        pending = [seed]
        while pending:
            i, j = pending.pop()
            for di in (-1, 0, 1):
                for dj in (-1, 0, 1):
                    near = (i + di, j + dj)
                    if near in left:
                        left.remove(near)
                        region.append(near)
                        pending.append(near)
        xs = [i for i, _ in region]
        ys = [j for _, j in region]
        regions.append((len(region), min(xs) * TILE, min(ys) * TILE, (max(xs) + 1) * TILE,
                        (max(ys) + 1) * TILE))
    return sorted(regions, reverse=True)


def hop_meets_box(start, end, box):
    (x0, y0), (x1, y1) = start, end
    low, high = 0.0, 1.0
    axes = ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3]))
    for origin, delta, lower, upper in axes:
        if abs(delta) < 1e-9:
            if origin < lower or origin > upper:
                return False
            continue
        t0 = (lower - origin) / delta
        t1 = (upper - origin) / delta
        if t0 > t1:
            t0, t1 = t1, t0
        low = max(low, t0)
        high = min(high, t1)
        if low > high:
            return False
    return True


def hop_meets_tiles(start, end, tiles, envelope):
    if not hop_meets_box(start, end, envelope):
        return False
    (x0, y0), (x1, y1) = start, end
    steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / STEP))
    for k in range(steps + 1):
        x = x0 + (x1 - x0) * k / steps
        y = y0 + (y1 - y0) * k / steps
        if (int(x // TILE), int(y // TILE)) in tiles:
            return True
    return False


# CLASSES
def classify_root(layout, driver, root_net, spares, tiles, envelope):
    tree = layout.tree(root_net)
    instance, pin = driver
    leaf_pins = Counter(pin for _, pin in tree["leaves"])
    gate_loads = sum(1 for leaf, pin in tree["leaves"]
                     if pin == "GATE" and CLOCK_GATE.match(layout.master(leaf) or ""))
    reset_loads = sum(count for pin, count in leaf_pins.items() if pin in RESET_PINS)
    matches = set()
    if instance == "PIN" and pin in TEST_PORTS:
        matches.add(CLASSES[0])
    if instance != "PIN" and family_of(instance) == "hold":
        matches.add(CLASSES[1])
    if instance == "PIN":
        clock_root = pin in CLOCK_PORTS | RESET_PORTS
    else:
        clock_root = TREE.match(instance) or CLOCK_GATE.match(layout.master(instance) or "")
    if clock_root or gate_loads or reset_loads * 2 >= max(1, len(tree["leaves"])):
        matches.add(CLASSES[2])
    crossed = []
    for start, end in tree["hops"]:
        for group, box in spares.items():
            if hop_meets_box(start, end, box):
                crossed.append("spare_" + group)
        if tiles and hop_meets_tiles(start, end, tiles, envelope):
            crossed.append("decap")
    if crossed:
        matches.add(CLASSES[3])
    if tree["hpwl"] > LONG_NET:
        matches.add(CLASSES[4])
    first = next((name for name in CLASSES[:-1] if name in matches), CLASSES[-1])
    return first, matches, Counter(crossed)


def stage_presence(folder):
    presence = {}
    for stage in STAGES:
        path = os.path.join(folder, stage + ".def")
        if not os.path.exists(path):
            raise SystemExit(f"trace slew: no {path}")
        presence[stage] = read_components(path)
    return presence


def first_stage(name, presence):
    first = None
    for stage in reversed(STAGES):
        if name not in presence[stage]:
            break
        first = stage
    return first


def analyse(folder, lef, regions_folder=None):
    started = time.time()
    presence = stage_presence(folder)
    layout = Layout(folder, lef)
    final = presence["6_final"]

    # Stage of each repair instance
    origin = {}
    reused = Counter()
    for name in final:
        family = family_of(name)
        if not family:
            continue
        origin[name] = first_stage(name, presence)
        earlier = STAGES.index(origin[name])
        if any(name in presence[stage] for stage in STAGES[:earlier]):
            reused[family] += 1
    present = {stage: Counter(family_of(name) for name in presence[stage] if family_of(name))
               for stage in STAGES}

    # Cells whose master changed since the stage before
    resized = {}
    for before, stage in zip(STAGES, STAGES[1:]):
        resized[stage] = Counter()
        for name, master in presence[stage].items():
            if presence[before].get(name, master) != master:
                family = family_of(name)
                if family in ("load_slew", "hold"):
                    resized[stage][family] += 1
                elif family:
                    resized[stage]["other repair cells"] += 1
                elif TREE.match(name):
                    resized[stage]["clock tree"] += 1
                else:
                    resized[stage]["logic"] += 1

    # Regions
    components = layout.components
    if regions_folder:
        components = read_components(os.path.join(regions_folder, "6_final.def"), places=True)
    spares = spare_boxes(components, lef[0])
    tiles, decap_cells = decap_tiles(components, lef[0])
    envelope = None
    if tiles:
        envelope = (min(i for i, _ in tiles) * TILE, min(j for _, j in tiles) * TILE,
                    (max(i for i, _ in tiles) + 1) * TILE, (max(j for _, j in tiles) + 1) * TILE)

    # Load_slew buffers to their roots
    buffers = sorted(name for name in final if family_of(name) == "load_slew")
    roots = {}
    results = {}
    untraced = []
    for buffer in buffers:
        driver, root_net, depth, problem = layout.trace(buffer)
        if problem:
            untraced.append((buffer, problem))
            continue
        if root_net not in roots:
            roots[root_net] = classify_root(layout, driver, root_net, spares, tiles, envelope)
        results[buffer] = (driver, root_net, depth)

    return {
        "folder": folder, "regions_folder": regions_folder or folder, "presence": presence,
        "origin": origin, "reused": reused, "present": present, "resized": resized,
        "layout": layout, "spares": spares, "tiles": tiles, "decap_cells": decap_cells,
        "buffers": buffers, "roots": roots, "results": results,
        "untraced": untraced, "seconds": time.time() - started,
    }


# TABLES
def table(title, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    print(title)
    for index, row in enumerate([header] + rows):
        cells = [str(cell).ljust(widths[0]) if k == 0 else str(cell).rjust(widths[k])
                 for k, cell in enumerate(row)]
        print("  " + "  ".join(cells).rstrip())
        if index == 0:
            print("  " + "  ".join("-" * width for width in widths))
    print()


def name_of(folder):
    return os.path.basename(os.path.normpath(folder))


# Synthesis renumbers its own nets, so only nets named after registers, ports and spares are
# matched from one build to the other.
def root_group(net):
    if re.match(r"^_\d+_$", net):
        return "synthesis nets _N_"
    if re.match(r"^net\d+$", net):
        return "repair nets netN"
    if "." in net:
        return net.split(".")[0]
    return "ports and top"


def compare(runs, names, examples):
    counts = [Counter(net for _, net, _ in run["results"].values()) for run in runs]
    groups = sorted({root_group(net) for count in counts for net in count})
    rows = []
    for group in groups:
        rows.append([group] + [sum(value for net, value in count.items()
                                   if root_group(net) == group) for count in counts])
    rows.sort(key=lambda row: row[-1] - row[1], reverse=True)
    table("LOAD_SLEW BUFFERS BY ROOT-NET GROUP", ["group"] + names, rows)

    first, last = runs[0], runs[-1]
    unmatched = ("synthesis nets _N_", "repair nets netN")
    named = [net for net in counts[-1]
             if root_group(net) not in unmatched and net in first["layout"].nets]
    longer = 0
    pairs = []
    for net in named:
        before = first["layout"].tree(net)["hpwl"]
        after = last["layout"].trees[net]["hpwl"]
        pairs.append((counts[-1][net] - counts[0][net], net, before, after))
        longer += after > before + 50
    pairs.sort(reverse=True)
    print(f"NAMED ROOT NETS OF {names[-1]} ALSO IN {names[0]}")
    print(f"  {len(named)} nets with {sum(counts[-1][net] for net in named)} buffers in {names[-1]}"
          f" and {sum(counts[0][net] for net in named)} in {names[0]};"
          f" {longer} are more than 50 um longer (HPWL) in {names[-1]}")
    rows = [[net, counts[0][net], counts[-1][net], f"{before:.0f}", f"{after:.0f}",
             last["roots"][net][0]] for _, net, before, after in pairs[:examples]]
    table("  largest increases", ["root net", names[0], names[-1], f"HPWL {names[0]}",
                                  f"HPWL {names[-1]}", f"class {names[-1]}"], rows)


def report(runs, examples):
    names = [name_of(run["folder"]) for run in runs]

    # Load_slew by first stage
    rows = []
    for stage in STAGES:
        row = [stage]
        for run in runs:
            row.append(sum(1 for name in run["buffers"] if run["origin"][name] == stage))
            row.append(run["present"][stage]["load_slew"])
        rows.append(row)
    rows.append(["all in 6_final"] + [value for run in runs for value in (len(run["buffers"]), "")])
    header = ["stage"] + [f"{label} {name}" for name in names for label in ("first", "present")]
    table("LOAD_SLEW BUFFERS OF 6_FINAL BY THE STAGE THAT FIRST HAS THEM", header, rows)
    print("  'first' is the earliest stage from which the name is in every later DEF;"
          " 'present' counts the stage's own load_slew instances.")
    for name, run in zip(names, runs):
        if run["reused"]["load_slew"]:
            print(f"  {name}: {run['reused']['load_slew']} load_slew names were gone at some stage"
                  " and back later, counted from their return")
    print()

    # Classes
    rows = []
    for label in CLASSES:
        row = [label]
        for run in runs:
            ordered = sum(1 for buffer, (_, net, _) in run["results"].items()
                          if run["roots"][net][0] == label)
            matching = sum(1 for buffer, (_, net, _) in run["results"].items()
                           if label in run["roots"][net][1] or
                           (label == CLASSES[-1] and run["roots"][net][0] == label))
            row += [ordered, matching]
        rows.append(row)
    rows.append(["untraced"] + [value for run in runs for value in (len(run["untraced"]), "")])
    rows.append(["all"] + [value for run in runs for value in (len(run["buffers"]), "")])
    header = ["class"] + [f"{label} {name}" for name in names for label in ("first", "any")]
    table("LOAD_SLEW BUFFERS BY THE NET THAT THEY SERVE", header, rows)
    print("  'first' takes the first class in the order listed, 'any' counts every buffer whose net"
          " matches the class.")
    print()

    # Class by stage
    for name, run in zip(names, runs):
        rows = []
        stages = [stage for stage in STAGES
                  if any(run["origin"][buffer] == stage for buffer in run["buffers"])]
        for label in CLASSES:
            row = [label]
            for stage in stages:
                row.append(sum(1 for buffer, (_, net, _) in run["results"].items()
                               if run["roots"][net][0] == label and run["origin"][buffer] == stage))
            rows.append(row)
        table(f"LOAD_SLEW CLASS BY FIRST STAGE ({name})", ["class"] + stages, rows)

    # Root net lengths
    rows = []
    for low, high in zip(HPWL_BINS, HPWL_BINS[1:] + [None]):
        label = f"{low}-{high}" if high else f">{low}"
        row = [label]
        for run in runs:
            nets = [net for net in run["roots"]
                    if low <= run["layout"].trees[net]["hpwl"] < (high or 1e12)]
            row.append(sum(1 for _, (_, net, _) in run["results"].items() if net in nets))
            row.append(len(nets))
        rows.append(row)
    header = ["root HPWL um"] + [f"{label} {name}" for name in names
                                 for label in ("buffers", "nets")]
    table("ROOT-NET HALF-PERIMETER (DRIVER AND THE PINS IT SERVED BEFORE BUFFERING)", header, rows)

    # Regions
    for name, run in zip(names, runs):
        regions = tile_regions(run["tiles"])
        print(f"REGIONS ({name}, from {name_of(run['regions_folder'])}/6_final.def)")
        print(f"  {len(run['spares'])} spare groups; {run['decap_cells']} decap cells, "
              f"{len(run['tiles'])} decap tiles of {TILE:.0f} um in {len(regions)} regions")
        for tiles, x0, y0, x1, y1 in regions[:5]:
            print(f"    decap region {x0:.0f},{y0:.0f} to {x1:.0f},{y1:.0f} um: {tiles} tiles")
        crossed = Counter()
        for buffer, (_, net, _) in run["results"].items():
            for region in run["roots"][net][2]:
                crossed[region] += 1
        for region, count in crossed.most_common(8):
            print(f"    {region}: crossed by the nets of {count} buffers")
        print()

    # Roots with most buffers
    for name, run in zip(names, runs):
        per_root = Counter(net for _, net, _ in run["results"].values())
        rows = []
        for net, count in per_root.most_common(examples):
            driver = next(d for d, n, _ in run["results"].values() if n == net)
            tree = run["layout"].trees[net]
            master = "port" if driver[0] == "PIN" else (run["layout"].master(driver[0]) or "")
            rows.append([net, count, f"{driver[0]}/{driver[1]}",
                         master.replace("sky130_fd_sc_hd__", ""), len(tree["leaves"]),
                         f"{tree['hpwl']:.0f}", run["roots"][net][0]])
        table(f"ROOT NETS WITH MOST LOAD_SLEW BUFFERS ({name})",
              ["root net", "buffers", "driver", "cell", "pins", "HPWL", "class"], rows)

    # Examples by class
    for name, run in zip(names, runs):
        print(f"EXAMPLES ({name})")
        for label in CLASSES:
            shown = 0
            for buffer in run["buffers"]:
                if buffer not in run["results"]:
                    continue
                driver, net, depth = run["results"][buffer]
                if run["roots"][net][0] != label:
                    continue
                tree = run["layout"].trees[net]
                print(f"  {label}: {buffer} ({run['origin'][buffer]}, {depth} deep) on {net} from "
                      f"{driver[0]}/{driver[1]}, {len(tree['leaves'])} pins, {tree['hpwl']:.0f} um")
                shown += 1
                if shown >= 3:
                    break
        for buffer, problem in run["untraced"][:examples]:
            print(f"  untraced: {buffer}: {problem}")
        print()

    if len(runs) > 1:
        compare(runs, names, examples)

    # Other repair cells
    families = sorted({family for run in runs for family in run["reused"]} |
                      {family_of(name) for run in runs for name in run["origin"]} - {"load_slew"})
    for name, run in zip(names, runs):
        rows = []
        for family in families:
            row = [family]
            for stage in STAGES:
                first = sum(1 for item, stage_name in run["origin"].items()
                            if stage_name == stage and family_of(item) == family)
                row.append(f"{first}/{run['present'][stage][family]}")
            rows.append(row)
        table(f"OTHER REPAIR CELLS BY STAGE ({name}): first in 6_final / present in the stage",
              ["family"] + STAGES, rows)

    kinds = ["logic", "load_slew", "hold", "other repair cells", "clock tree"]
    for name, run in zip(names, runs):
        rows = [[kind] + [run["resized"][stage][kind] for stage in STAGES[1:]] for kind in kinds]
        table(f"CELLS RESIZED SINCE THE STAGE BEFORE ({name}): same name, other master",
              ["cells"] + STAGES[1:], rows)

    for run in runs:
        layout = run["layout"]
        unsized = {master for master, _ in layout.components.values() if master not in layout.sizes}
        print(f"{name_of(run['folder'])}: read in {run['seconds']:.1f} s; {len(layout.nets)} nets,"
              f" {layout.by_name} pin directions taken from pin names,"
              f" {len(unsized)} cell masters without a LEF size (placed by their origin)")


def main():
    parser = argparse.ArgumentParser(
        description="Trace the load_slew buffers and other repair cells of build folders.")
    parser.add_argument("folders", nargs="+", help="build folders with the stage DEFs")
    parser.add_argument("--lef", nargs="*", default=[],
                        help="cell and macro LEF files for pin directions, places and sizes")
    parser.add_argument("--regions", metavar="FOLDER",
                        help="take spare groups and decap from this folder's 6_final.def")
    parser.add_argument("--examples", type=int, default=12)
    args = parser.parse_args()
    lef = read_lef(args.lef)
    runs = [analyse(folder, lef, args.regions) for folder in args.folders]
    report(runs, args.examples)


if __name__ == "__main__":
    main()
