"""Picture of the ECO'd top with ECO 1's cells marked, whole and around the centre."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image, zoom_image = sys.argv[1:4]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vbe_top")
kinds = ["die", "macro", "cell", "eco_cell", "eco_flop"]
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
eco_boxes = []
with open(boxes_file) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()[:5]
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        top.shapes(layers[kind]).insert(box)
        if kind.startswith("eco"):
            eco_boxes.append(box)
if not eco_boxes:
    sys.exit(f"{boxes_file}: no ECO cell")

# New cells are drawn larger than they are, so that they show at this scale.
marks = layout.layer(6, 0)
for box in eco_boxes:
    top.shapes(marks).insert(box.enlarged(600, 600))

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
    3: (0xb9cbe6, 0xb9cbe6, 0),
    4: (0xd62020, 0xd62020, 0),
    5: (0x8a00b8, 0x8a00b8, 0),
    6: (0xd62020, 0xd62020, 0),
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
view.save_image(image, width, int(width * box.height() / box.width()) + 8)

# around the ECO's cells, 20 um beyond them on each side
region = db.Box()
for eco_box in eco_boxes:
    region += eco_box
region = region.enlarged(20000, 20000) & top.bbox()
view.zoom_box(db.DBox(region.left / 1000, region.bottom / 1000, region.right / 1000, region.top / 1000))
view.save_image(zoom_image, width, int(width * region.height() / region.width()) + 8)
os.remove(shapes)
for name in (image, zoom_image):
    print(f"{name}: {os.path.getsize(name)} bytes")
