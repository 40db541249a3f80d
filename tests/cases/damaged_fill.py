# Damaged fill for the fill check
import os

import pya

design = os.environ["DESIGN"]
layout = pya.Layout()
layout.read(os.path.join(os.environ["BUILD_DIR"], "final", design + ".gds"))
top = layout.cell(design)
size = round(1.5 / layout.dbu)

# Put a Metal2 fill piece on a routed wire
wire = next(top.shapes(layout.find_layer(10, 0)).each()).bbox().center()
top.shapes(layout.layer(10, 22)).insert(pya.Box(wire.x, wire.y, wire.x + size, wire.y + size))
print(f"damage: Metal2 fill on the wire at {wire.to_dtype(layout.dbu)}")

# Put an Activ fill piece in a cell
outline = layout.find_layer(189, 4)
cell = next(instance for instance in top.each_inst() if not instance.cell.bbox(outline).empty())
middle = cell.bbox(outline).center()
top.shapes(layout.layer(1, 22)).insert(pya.Box(middle.x, middle.y, middle.x + size, middle.y + size))
print(f"damage: Activ fill in {cell.cell.name} at {middle.to_dtype(layout.dbu)}")

# Widen a TopMetal1 fill piece past 10 um
piece = next(top.shapes(layout.find_layer(126, 22)).each()).bbox()
top.shapes(layout.layer(126, 22)).insert(pya.Box(piece.left, piece.bottom, piece.left + round(12 / layout.dbu), piece.top))
print(f"damage: TopMetal1 fill 12 um wide at {piece.p1.to_dtype(layout.dbu)}")

layout.write(os.environ["FILL_OUTPUT"])
print(f"damage: wrote {os.environ['FILL_OUTPUT']}")
