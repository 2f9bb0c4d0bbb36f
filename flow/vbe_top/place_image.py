"""Picture of the placed top from a list of instance boxes."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image = sys.argv[1:3]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vbe_top")
layers = {
    "die": layout.layer(1, 0),
    "macro": layout.layer(2, 0),
    "cell": layout.layer(3, 0),
    "flop": layout.layer(4, 0),
}

with open(boxes_file) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()[:5]
        top.shapes(layers[kind]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

shapes = os.path.splitext(image)[0] + ".oas"
layout.write(shapes)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(shapes, True)
view.max_hier()
style = {
    1: (0x000000, 0x000000, 1),
    2: (0x9aa7b8, 0x2f3e52, 0),
    3: (0x5b8fd4, 0x5b8fd4, 0),
    4: (0xd46b2a, 0xd46b2a, 0),
}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    fill, frame, dither = style[props.source_layer]
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    view.set_layer_properties(iterator, props)
    iterator.next()

view.zoom_fit()
box = top.dbbox()
width = 1600
height = int(width * box.height() / box.width()) + 8
view.save_image(image, width, height)
os.remove(shapes)
print(f"{image}: {os.path.getsize(image)} bytes")
