# =============================================================================
# gds_pins.py
# Pin shapes of the lane copied onto drawn metal
# =============================================================================

# The merge writes the lane's pins on datatype 251 alone, so a wire of the
# tile that ends on a pin would meet no metal. Each pin shape is copied onto
# datatype 0 of its layer in the top cell.
#
#   klayout -zz -rd gds_file=FILE -r gds_pins.py

import pya

PIN_DATATYPE = 251
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

copied = 0
for layer in METAL_LAYERS:
    pins = layout.find_layer(layer, PIN_DATATYPE)
    if pins is None:
        continue
    shapes = pya.Region(top.shapes(pins))
    if shapes.is_empty():
        continue
    drawn = layout.layer(layer, 0)
    top.shapes(drawn).insert(shapes.merged())
    copied += shapes.count()

if copied == 0:
    raise SystemExit("gds_pins: no pin shapes found in " + gds_file)

layout.write(gds_file)
print("gds_pins: %d pin shapes copied onto drawn metal" % copied)
