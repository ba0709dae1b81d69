import pya

SITE = 460  # unithd site width in database units
SITES = 3
PHYSICAL = ("fill", "decap", "tapvpwrvgnd", "diode")

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# LOGIC CELL NEAREST THE DIE CENTRE
center = top.bbox().center()
chosen = None
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sky130_fd_sc_hd__"):
        continue
    if name.split("__")[1].startswith(PHYSICAL):
        continue
    distance = instance.bbox().center().distance(center)
    if chosen is None or distance < chosen[0]:
        chosen = (distance, instance, name)
if chosen is None:
    raise RuntimeError(f"no standard-cell instance in the top cell of {source}")

_, instance, name = chosen
before = instance.trans
instance.transform(pya.Trans(SITES * SITE, 0))
print(f"moved {name} from {before} to {instance.trans}")
layout.write(out)
print(f"wrote {out}")
