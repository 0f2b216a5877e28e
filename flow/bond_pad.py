import klayout.db as db
import pya

SIZE = 70.0
EXIT = 7.0
OVERLAP = 1.0                           # into the pad cell's own pin, past the outline
EXIT_LAYERS = [(126, 0), (134, 0)]      # TopMetal1, TopMetal2, as in bond_pad.lef

layout = db.Layout(True)
layout.dbu = 0.001
top = layout.create_cell("pectolite_bond_pad")

# KIT PAD

# The kit's square pad is drawn at the origin of our outline, and flattened so
# that the GDS holds one cell under the LEF's name.
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("bondpad")
variant = layout.add_pcell_variant(library, declaration.id(),
                                   {"diameter": f"{SIZE}u", "shape": "square"})
offset = db.DTrans(SIZE / 2, SIZE / 2)
top.insert(db.DCellInstArray(variant, offset))
top.flatten(True)

# EXIT METAL

# The exit metal runs 1 um past the outline onto the pad cell's pin, since
# shapes that only touch at the cell edge count as open in extraction.

for layer, datatype in EXIT_LAYERS:
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(db.DBox(0, SIZE, SIZE, SIZE + EXIT + OVERLAP))

# PIN

# The pin carries its name on TopMetal2's label layer, where the layout's
# extraction finds the port.
label = layout.layer(134, 25)
top.shapes(label).insert(db.DText("pad", db.DTrans(SIZE / 2, SIZE / 2)))

layout.write(output)
