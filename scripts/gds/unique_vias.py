import pya

# The top's GDS merge adds cells of the same name together, and both levels'
# grids generate vias under the same names, so the partition's get a prefix.
layout = pya.Layout()
layout.read(gds)
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
layout.write(gds)
