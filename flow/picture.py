# -----------------------------------------------------------------------------
# picture.py : small PNG of the placed design by unit
# -----------------------------------------------------------------------------
# Usage: klayout -zz -rd map_path=MAP -rd png_path=PNG -r flow/picture.py
import os

import pya

# Units in drawing order, with their colours
units = [
    ("die", "#303030"),
    ("macro", "#7a8699"),
    ("other", "#b0b0b0"),
    ("channel_0", "#4e79a7"),
    ("channel_1", "#76b7b2"),
    ("branch_metric", "#f28e2b"),
    ("acs", "#e15759"),
    ("llr", "#59a14f"),
    ("reverse", "#edc948"),
    ("unit_control", "#b07aa1"),
    ("output", "#ff9da7"),
    ("spare", "#000000"),
    ("pin", "#d00000"),
    ("legend", "#000000"),
]
labels = {
    "macro": "SRAM",
    "channel_0": "channel 0",
    "channel_1": "channel 1",
    "branch_metric": "bm_gen",
    "acs": "acs_array",
    "llr": "llr_calc",
    "reverse": "llr_reverse",
    "unit_control": "fb_unit other",
    "output": "merge, FIFO",
    "spare": "spares",
    "pin": "pins",
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("demod")
layer = {name: layout.layer(index, 0) for index, (name, colour) in enumerate(units)}

# Map
pin_size = 12.0
die = None
for line in open(map_path):
    fields = line.split()
    kind = fields[0]
    values = [float(value) for value in fields[1:]]
    if kind == "pin":
        x, y = values
        box = pya.DBox(x - pin_size, y - pin_size, x + pin_size, y + pin_size)
    else:
        box = pya.DBox(*values)
    if kind == "die":
        die = box
        top.shapes(layer["die"]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                   pya.DPoint(box.left, box.top), box.p1], 4.0))
    else:
        top.shapes(layer.get(kind, layer["other"])).insert(box)

# Legend below the die
step = die.width() / len(labels)
for index, (kind, text) in enumerate(labels.items()):
    x = die.left + index * step
    y = die.bottom - 70.0
    top.shapes(layer[kind]).insert(pya.DBox(x, y, x + 40.0, y + 40.0))
    top.shapes(layer["legend"]).insert(pya.DText(text, pya.DTrans(pya.DVector(x + 55.0, y + 5.0))))

boxes = os.path.splitext(png_path)[0] + ".oas"
layout.write(boxes)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "30")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.load_layout(boxes, True)
colours = dict(units)
names = [name for name, colour in units]
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    name = names[props.source_layer]
    colour = int(colours[name][1:], 16)
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0
    props.width = 0 if name not in ("die",) else 1
    view.set_layer_properties(iterator, props)
    iterator.next()
view.max_hier()
view.zoom_box(pya.DBox(die.left - 20.0, die.bottom - 100.0, die.right + 20.0, die.top + 20.0))
view.save_image(png_path, 1800, 520)
os.remove(boxes)
