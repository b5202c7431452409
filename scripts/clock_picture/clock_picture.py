# The top's clock tree picture from clock_dump.tcl's table (klayout -zz -r):
# partitions in grey, the tree's nets as thin blue lines, the port registers'
# branches as thick red lines, branch repeaters as red squares, leaf buffers
# as green squares, other tree buffers as blue squares, port registers as
# small black squares.
#   -rd table=...   the table      -rd image=...   the PNG written
import pya

rows = [line.rstrip("\n").split("\t") for line in open(table) if line.strip()]
kinds = {row[0] for row in rows}
for needed in ("die", "block", "tree", "branch", "repeater", "leaf", "port"):
    if needed not in kinds:
        raise RuntimeError("clock picture: no %s rows in %s" % (needed, table))

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock_tree")
style = {
    "die": (0, 0x000000, 0.0), "block": (1, 0xc8c8c8, 0.0), "tree": (2, 0x3050d0, 0.6),
    "branch": (3, 0xe02020, 2.0), "buffer": (4, 0x3050d0, 3.0), "leaf": (5, 0x20a020, 3.0),
    "repeater": (6, 0xe02020, 6.0), "port": (7, 0x000000, 1.6),
}
layers = {kind: layout.layer(number, 0) for kind, (number, colour, size) in style.items()}

def box(x0, y0, x1, y1):
    return pya.DBox(float(x0), float(y0), float(x1), float(y1))

for row in rows:
    kind = row[0]
    shapes = top.shapes(layers[kind])
    size = style[kind][2]
    if kind == "die":
        x0, y0, x1, y1 = (float(value) for value in row[1:5])
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0)]
        shapes.insert(pya.DPath([pya.DPoint(x, y) for x, y in corners], 1.0))
    elif kind == "block":
        shapes.insert(box(*row[1:5]))
    elif kind in ("tree", "branch"):
        x0, y0, x1, y1 = (float(value) for value in row[1:5])
        shapes.insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1)], size))
    else:
        x, y = float(row[1]), float(row[2])
        shapes.insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
for kind in ("block", "die", "tree", "buffer", "leaf", "port", "branch", "repeater"):
    number, colour, size = style[kind]
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 520)
print("clock picture: %s" % image)
