"""Pin places by group, read from a DEF, for the integration notes.

usage: python3 flow/pin_table.py DEF
"""
import re
import sys

GROUPS = [
    ("pix_valid, pix_sof, pix_data[15:0], pix_ready", r"pix_"),
    ("fs_clk, fs_rst_n, fs_in[67:0]", r"fs_(clk|rst_n|in)"),
    ("fs_out[67:0]", r"fs_out"),
    ("stk_valid, stk_last, stk_data[31:0], stk_ready", r"stk_"),
    ("reg_req, reg_we, reg_addr[9:0], reg_wdata[31:0], reg_ack, reg_rdata[31:0]",
     r"reg_(req|we|addr|wdata|ack|rdata)"),
    ("core_clk", r"core_clk$"),
    ("core_rst_n", r"core_rst_n$"),
    ("reg_clk", r"reg_clk$"),
    ("reg_rst_n", r"reg_rst_n$"),
    ("test_mode, scan_en, scan_out[5:0]", r"(test_mode|scan_en|scan_out)"),
    ("scan_in[5:0]", r"scan_in"),
]


def fail(text):
    print(f"PINS FAIL: {text}")
    sys.exit(1)


text = open(sys.argv[1]).read() if len(sys.argv) == 2 else fail("usage: pin_table.py DEF")
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if not section:
    fail("no PINS section")
places = {}
for block in section[1].split("\n    - ")[1:]:
    name = block.split()[0]
    match = re.search(r"PLACED \( (\S+) (\S+) \) (\S+)", block)
    layer = re.search(r"LAYER (\S+)", block)
    if match and layer:
        places[name] = (float(match[1]) / units, float(match[2]) / units, layer[1])
if not places:
    fail("no placed pins")
seen = set()
print(f"die {die[2]:.2f} x {die[3]:.2f} um")
for label, pattern in GROUPS:
    found = {name: place for name, place in places.items() if re.match(pattern, name)}
    if not found:
        fail(f"no pin of {label}")
    seen.update(found)
    xs = sorted(place[0] for place in found.values())
    ys = sorted(place[1] for place in found.values())
    layers = sorted({place[2] for place in found.values()})
    if xs[0] <= 1:
        where = f"west, y {ys[0]:.0f} to {ys[-1]:.0f}"
    elif xs[-1] >= die[2] - 1:
        where = f"east, y {ys[0]:.0f} to {ys[-1]:.0f}"
    else:
        where = f"south, x {xs[0]:.0f} to {xs[-1]:.0f}" if len(xs) > 1 else f"south, x {xs[0]:.0f}"
    print(f"{label}: {len(found)} pins, {where}, {' '.join(layers)}")
rest = sorted(set(places) - seen)
if rest:
    fail(f"pins in no group: {' '.join(rest[:5])}")
print("PINS PASS")
