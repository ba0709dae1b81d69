import pya

MET2 = pya.LayerInfo(69, 20)
WIDTH = 280
LENGTH = 2000
STEP = 5000

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
met2 = layout.find_layer(MET2)
if met2 is None:
    raise RuntimeError(f"{source} has no met2 layer")

# FREE SPOT NEAR THE DIE CENTRE
# The new wire must stand clear of every met2 shape, or the flattened layer would not change.
center = top.bbox().center()
offsets = sorted(((x, y) for x in range(-20, 21) for y in range(-20, 21)), key=lambda o: o[0] ** 2 + o[1] ** 2)
wire = None
for x, y in offsets:
    box = pya.Box(0, 0, WIDTH, LENGTH).moved(center.x + x * STEP, center.y + y * STEP)
    if pya.RecursiveShapeIterator(layout, top, met2, box.enlarged(WIDTH, WIDTH), True).at_end():
        wire = box
        break
if wire is None:
    raise RuntimeError("no free spot for a met2 wire near the die centre")

top.shapes(met2).insert(wire)
print(f"added met2 box {wire}")
layout.write(out)
print(f"wrote {out}")
