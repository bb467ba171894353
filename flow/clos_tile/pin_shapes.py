import pya

# The stream puts the tile's pins on datatype 251 alone. A wire of the top that ends on a pin reaches the
# tile's metal only if the pin is drawn, so each pin shape is copied to the drawn layer of its metal.
metals = [19, 20, 30, 40, 50, 60, 70]

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
for number in metals:
    pins = layout.find_layer(number, 251)
    if pins is None:
        continue
    top.shapes(layout.layer(number, 0)).insert(top.shapes(pins))
layout.write(out_gds)
