# Placed layout picture

import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1], sys.argv[2]

# Draw order and colours, the first kinds underneath
styles = [
    ("die", 0xffffff, 0x000000, 1),
    ("band", 0xffe0a0, 0xffe0a0, 0),
    ("cell", 0x6080c0, 0x6080c0, 0),
    ("macro", 0xa0a0a0, 0x303030, 0),
    ("M5", 0xd07070, 0xd07070, 0),
    ("M6", 0x50a050, 0x50a050, 0),
    ("M8", 0x50a050, 0x50a050, 0),
    ("M9", 0xd07070, 0xd07070, 0),
    ("bump", 0x202020, 0x202020, 0),
    ("pin", 0xc00000, 0xc00000, 0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, (kind, fill, frame, dither) in enumerate(styles):
    layers[kind] = layout.layer(number + 1, 0)

for line in open(shapes_file):
    kind, x0, y0, x1, y1 = line.split()
    if kind in layers:
        top.shapes(layers[kind]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.show_layout(layout, True)
view.add_missing_layers()
kinds = {number + 1: style for number, style in enumerate(styles)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    kind, fill, frame, dither = kinds[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
view.set_config("cell-box-visible", "false")
view.zoom_fit()
box = top.dbbox()
scale = 900.0 / max(box.width(), box.height())
view.save_image(png_file, int(box.width() * scale), int(box.height() * scale))
print(f"picture: wrote {png_file}")
