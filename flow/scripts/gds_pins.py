# ============================================================================
# gds_pins.py -- block pin shapes copied onto their drawn metal
# ============================================================================

import re

import klayout.db as db

# Layer numbers by name from the platform's technology file, such as
# 'M4 : 40/0' and 'M4.PIN : 40/251'
with open(layer_map) as tech:
    entries = re.findall(r"'(\w+)(\.PIN)? : (\d+)/(\d+)'", tech.read())
drawn = {name: (int(layer), int(datatype)) for name, pin, layer, datatype in entries if not pin}
pins = {name: (int(layer), int(datatype)) for name, pin, layer, datatype in entries if pin}

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()

# The stream puts the top cell's pins on the pin datatype alone, where the
# kit's decks do not see them as metal.
copied = 0
for name, (layer, datatype) in sorted(pins.items()):
    source = layout.find_layer(layer, datatype)
    if source is None or name not in drawn:
        continue
    target = layout.layer(*drawn[name])
    shapes = top.shapes(source)
    for shape in shapes.each():
        top.shapes(target).insert(shape)
    copied += shapes.size()

layout.write(gds_out)
print(f"gds_pins: {copied} pin shapes copied onto drawn metal in {gds_out}")
