# Usage: klayout -zz -r scripts/layout_picture.py with BOXES, OUT, WIDTH and HEIGHT set.
import os

import pya

STYLE = {
    "die": 0x000000,
    "core": 0x888888,
    "cell": 0x7FBF7F,
    "macro": 0x3355CC,
    "pin": 0xDD0000,
}
FILLED = {"cell", "macro", "pin"}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("deflicker")
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLE)}

with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.Box(*(int(value) for value in corners[:4]))
        # Pins are a few microns wide, so draw them larger to be seen at this scale.
        if kind == "pin":
            box = box.enlarged(4000, 4000)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

for number, (name, color) in enumerate(STYLE.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if name in FILLED else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["OUT"], int(os.environ["WIDTH"]), int(os.environ["HEIGHT"]))
