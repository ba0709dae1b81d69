import pya

# PIN METAL
# The routed wires can stop short of a port's pin shape, which the merged layout carries on the
# pin datatype only, so a top's wire that ends on the block's edge would meet no metal. Each pin
# shape of the top cell is therefore drawn on its metal too. In the kit's GDS, layers 67 to 72 are
# li1 to met5, with drawing on datatype 20 and pins on 16.
layout = pya.Layout()
layout.read(source)
top = layout.cell(design)
added = 0
for number in range(67, 73):
    pins = top.shapes(layout.layer(number, 16))
    drawing = top.shapes(layout.layer(number, 20))
    for shape in pins.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            drawing.insert(shape)
            added += 1
layout.write(out)
print("wrote %s with %d pin shapes drawn" % (out, added))
