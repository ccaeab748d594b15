# Usage: klayout -zz -r scripts/layout_picture.py with BOXES, OUT, WIDTH and HEIGHT set.
import os
import re

import pya

# Units in the order of the data flow, then the flow's own cells
UNIT_COLORS = {
    "u_stats": 0x1F77B4,
    "u_solver": 0xFF7F0E,
    "u_outlier": 0x2CA02C,
    "u_smoother": 0xD62728,
    "u_params": 0x9467BD,
    "u_correct": 0x17BECF,
    "u_control": 0xBCBD22,
    "other": 0xC9C0B0,
}
STYLE = {
    "die": (0x000000, False),
    **{unit: (color, True) for unit, color in UNIT_COLORS.items()},
    "macro": (0x9A9A9A, True),
    "pin": (0xCC0000, True),
    # KLayout marks each text's origin with a dot in the layer's colour, so the labels' layer is
    # white and the text colour is set on the view.
    "label": (0xFFFFFF, False),
}
LEGEND_NAMES = {"macro": "SRAM"}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("deflicker")
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLE)}


def label(text, x, y, halign, valign):
    shape = pya.Text(text, pya.Trans(pya.Trans.R0, int(x), int(y)))
    shape.halign = halign
    shape.valign = valign
    top.shapes(layers["label"]).insert(shape)


# BOXES
die = None
pins = {}
with open(os.environ["BOXES"]) as boxes:
    for number, line in enumerate(boxes, 1):
        fields = line.split()
        if len(fields) not in (5, 6) or not all(re.fullmatch(r"-?\d+", value) for value in fields[-4:]):
            raise SystemExit(f"{os.environ['BOXES']}:{number}: unreadable line: {line.strip()}")
        kind, name, corners = fields[0], fields[1] if len(fields) == 6 else "", fields[-4:]
        box = pya.Box(*(int(value) for value in corners))
        if kind == "die":
            die = box
            top.shapes(layers["die"]).insert(box)
        elif kind == "cell":
            if name not in UNIT_COLORS:
                raise SystemExit(f"{os.environ['BOXES']}:{number}: no colour for unit {name}")
            top.shapes(layers[name]).insert(box)
        elif kind == "macro":
            top.shapes(layers["macro"]).insert(box)
            label(name, box.center().x, box.center().y, pya.Text.HAlignCenter, pya.Text.VAlignCenter)
        elif kind == "pin":
            pins.setdefault(re.split(r"[_\[]", name)[0], []).append((name, box))
        else:
            raise SystemExit(f"{os.environ['BOXES']}:{number}: unknown kind {kind}")
if die is None:
    raise SystemExit(f"{os.environ['BOXES']}: no die line")

# PINS
# Pins are a few microns wide, so they are drawn larger to be seen at this scale. Each interface
# gets one label beside its pins, outside the die, and labels on one edge are pushed apart where
# they would overlap.
margin = die.width() // 40
width = int(os.environ["WIDTH"])
height = int(os.environ["HEIGHT"])
legend_y = die.bottom - 2 * margin
view_box = pya.Box(die.left - 2 * margin, legend_y - 2 * margin, die.right + 2 * margin, die.top + 2 * margin)
character = 12 * view_box.width() / width
text_height = 18 * view_box.width() / width

sides = {"west": [], "east": [], "south": [], "north": []}
for interface, shapes in sorted(pins.items()):
    found = {}
    for name, box in shapes:
        top.shapes(layers["pin"]).insert(box.enlarged(4000, 4000))
        center = box.center()
        distances = {
            "west": center.x - die.left,
            "east": die.right - center.x,
            "south": center.y - die.bottom,
            "north": die.top - center.y,
        }
        found.setdefault(min(distances, key=distances.get), []).append(center)
    text = f"{interface}_*" if len(shapes) > 1 else shapes[0][0]
    for side, centers in found.items():
        along = [point.y for point in centers] if side in ("west", "east") else [point.x for point in centers]
        sides[side].append((sum(along) / len(along), text))

for side, wanted in sides.items():
    wanted.sort()
    places = []
    for position, text in wanted:
        size = text_height if side in ("west", "east") else (len(text) + 2) * character
        if places:
            previous, previous_size = places[-1]
            position = max(position, previous + (previous_size + size) / 2)
        places.append((position, size))
    shift = sum(wanted[i][0] - places[i][0] for i in range(len(places))) / max(len(places), 1)
    for (position, size), (_, text) in zip(places, wanted):
        position += shift
        if side == "west":
            label(text, die.left - margin / 3, position, pya.Text.HAlignRight, pya.Text.VAlignCenter)
        elif side == "east":
            label(text, die.right + margin / 3, position, pya.Text.HAlignLeft, pya.Text.VAlignCenter)
        elif side == "south":
            label(text, position, die.bottom - margin / 3, pya.Text.HAlignCenter, pya.Text.VAlignTop)
        else:
            label(text, position, die.top + margin / 3, pya.Text.HAlignCenter, pya.Text.VAlignBottom)

# LEGEND
swatch = margin // 2
x = die.left
for name in list(UNIT_COLORS) + ["macro"]:
    text = LEGEND_NAMES.get(name, name)
    top.shapes(layers[name]).insert(pya.Box(x, legend_y - swatch, x + swatch, legend_y))
    label(text, x + 1.5 * swatch, legend_y - swatch / 2, pya.Text.HAlignLeft, pya.Text.VAlignCenter)
    x += int(2 * swatch + (len(text) + 3) * character)

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", "2")
view.set_config("text-color", "#000000")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

for number, (name, (color, filled)) in enumerate(STYLE.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = color
    # A dark frame keeps neighbouring SRAMs apart.
    properties.frame_color = 0x404040 if name == "macro" else color
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(pya.DBox(view_box) * layout.dbu)
view.save_image(os.environ["OUT"], width, height)
