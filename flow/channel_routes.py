"""Vertical routes through the channels of the accumulator field, read from a routed DEF.

usage: python3 flow/channel_routes.py DEF SRAM_LEF... > report
"""
import re
import sys
from collections import defaultdict

# Vertical routing layers and their pitches (um), as the flow's tracks
VERTICAL = {"met2": 0.46, "met4": 0.92}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(text):
    print(f"CHANNELS FAIL: {text}")
    sys.exit(1)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no macro sizes in the LEFs")
    return sizes


def sections(path):
    """Yield (section, statement) for the COMPONENTS and NETS sections, one statement per ';'."""
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[0] in ("DIEAREA", "UNITS", "ROW") and section is None:
            yield words[0], line
            continue
        if section is None:
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield section, " ".join(statement)
            statement = []


def main():
    if len(sys.argv) < 3:
        fail("usage: channel_routes.py DEF SRAM_LEF...")
    sizes = macro_sizes(sys.argv[2:])
    units = None
    rows = []
    macros = {}
    masters = {}
    routes = {}
    pins = {}
    for section, text in sections(sys.argv[1]):
        if section == "UNITS":
            units = float(text.split()[3])
        elif section == "ROW":
            words = text.split()
            left, count, step = float(words[3]), int(words[7]), float(words[11])
            rows.append((left, left + count * step))
        elif section == "COMPONENTS":
            words = text.split()
            masters[words[1]] = words[2]
            if words[2] in sizes:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text)
                if not match:
                    fail(f"macro {words[1]} is not placed")
                macros[words[1]] = (float(match[1]) / units, float(match[2]) / units, sizes[words[2]])
        elif section == "NETS":
            name = text.split()[1]
            pins[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            segments = []
            for part in re.split(r"\bNEW\b|\+ ROUTED\b", text)[1:]:
                words = part.split()
                if not words or words[0] not in VERTICAL:
                    continue
                points = POINT.findall(part)
                if len(points) != 2:
                    continue
                (x0, y0), (x1, y1) = points
                if x1 != "*":
                    continue
                segments.append((words[0], float(x0) / units, float(y0) / units, float(y1) / units))
            routes[name] = segments
    if units is None or not rows or not any(routes.values()):
        fail("no units or no routed nets in the DEF")

    field = {}
    for name, (x, y, (width, height)) in macros.items():
        match = re.match(r"u_bank(\d)\.u_acc_([ns])\.u_macro$", name)
        if match:
            field[(int(match[1]), match[2])] = (x, y, x + width, y + height)
    if len(field) != 8:
        fail(f"found {len(field)} accumulator macros, not 8")
    # The outer channels run from the core's edge, where the rows end.
    left_edge = min(row[0] for row in rows) / units
    right_edge = max(row[1] for row in rows) / units
    channels = []
    for channel in range(5):
        left = field[(channel - 1, "n")][2] if channel > 0 else left_edge
        right = field[(channel, "n")][0] if channel < 4 else right_edge
        channels.append((left, right))
    cuts = {row: (field[(0, row)][1] + field[(0, row)][3]) / 2 for row in "ns"}

    # Read data: the nets on an accumulator macro's read pins, and those that buffers and
    # inverters pass them on to
    outputs = {}
    for net, connections in pins.items():
        for inst, pin in connections:
            if pin in ("X", "Y"):
                outputs[inst] = net
    kinds = {}
    for net, connections in pins.items():
        for inst, pin in connections:
            if inst == "PIN" and pin.startswith("fs_") or inst.startswith("u_fs_stage"):
                kinds[net] = "pass"
    front = [net for net, connections in pins.items()
             if any(re.match(r"u_bank\d\.u_acc_[ns]\.u_macro$", inst) and pin.startswith("dout")
                    for inst, pin in connections)]
    while front:
        net = front.pop()
        if kinds.get(net) == "read":
            continue
        kinds[net] = "read"
        for inst, pin in pins[net]:
            if pin == "A" and re.search(r"__(buf|clkbuf|inv|clkinv)_\d+$", masters.get(inst, "")) \
                    and inst in outputs:
                front.append(outputs[inst])

    print("channel  row  width_um  nets  read  pass  other  met2  met4  tracks_um")
    for channel, (left, right) in enumerate(channels):
        for row, cut in cuts.items():
            crossing = defaultdict(lambda: defaultdict(int))
            for net, segments in routes.items():
                for layer, x, y0, y1 in segments:
                    if left < x < right and min(y0, y1) <= cut <= max(y0, y1):
                        crossing[net][layer] += 1
            counts = defaultdict(int)
            layers = defaultdict(int)
            for net, count in crossing.items():
                counts[kinds.get(net, 'other')] += 1
                for layer, number in count.items():
                    layers[layer] += number
            width = right - left
            tracks_um = max(layers[layer] * pitch for layer, pitch in VERTICAL.items())
            print(f"{channel:7d}  {row:>3}  {width:8.1f}  {len(crossing):4d}  {counts['read']:4d}  "
                  f"{counts['pass']:4d}  {counts['other']:5d}  {layers['met2']:4d}  {layers['met4']:4d}  {tracks_um:9.1f}")
    print("CHANNELS PASS")


main()
