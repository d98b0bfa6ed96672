# Slice links and clock trunks of the routed top, drawn by layer from the wires that bus_plan.tcl writes
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from klayout_view import show_layer, white_view  # noqa: E402

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tsdf_top_buses")

LAYERS = {
    "die": (1, 0), "slice": (5, 0), "keepout": (2, 0), "cell": (3, 0), "clock": (4, 0),
    "M2": (12, 0), "M3": (13, 0), "M4": (14, 0), "M5": (15, 0), "M6": (16, 0), "M7": (17, 0),
    "power M6": (26, 0), "power M7": (27, 0),
}
index = {name: layout.layer(*numbers) for name, numbers in LAYERS.items()}


def box(values):
    x1, y1, x2, y2 = (float(value) for value in values)
    return pya.DBox(x1, y1, x2, y2)


slices = {}
pads = []
with open(wires) as file:
    for line in file:
        words = line.split()
        if words[0] == "die":
            die = box(words[1:5])
        elif words[0] == "slice":
            slices[words[1]] = box(words[2:6])
            top.shapes(index["slice"]).insert(slices[words[1]])
        elif words[0] == "keepout":
            top.shapes(index["keepout"]).insert(box(words[1:5]))
        elif words[0] == "wire":
            name = "clock" if words[1] == "clock" else words[2]
            if name in index:
                top.shapes(index[name]).insert(box(words[3:7]))
        elif words[0] == "cell":
            top.shapes(index["cell"]).insert(box(words[1:5]))
        elif words[0] == "power":
            shape = box(words[2:6])
            top.shapes(index["power " + words[1]]).insert(shape)
            if words[1] == "M6":
                pads.append(shape)
top.shapes(index["die"]).insert(die)

view = white_view(layout)


def show(name, color, dither, width=1):
    show_layer(view, *LAYERS[name], color, dither, width=width)


# Lower layers first, so that M6 and M7 stay in view over them
show("slice", 0xe4e4e4, 0)
show("die", 0x606060, 1)
for name, color in (("M2", 0xa8c8e8), ("M3", 0x8cc084), ("M4", 0xe0b060), ("M5", 0xc080c0),
                    ("M6", 0x2050c0), ("M7", 0xd02020)):
    show(name, color, 0)
show("power M6", 0x102060, 0)
show("power M7", 0x701010, 0)
show("cell", 0x303030, 0)
show("clock", 0x000000, 0, 2)
show("keepout", 0xe03030, 5, 2)

# Whole die
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(int(width) * die.height() / die.width()) + 40)

# Detail over the first far slice: the M6 pad nearest its middle, where the
# links cross the via stacks under an M8 strap
far = slices[sorted(slices)[1]]
middle = far.center()
pad = min((shape for shape in pads if far.contains(shape.center())),
          key=lambda shape: abs(shape.center().x - middle.x) + abs(shape.center().y - middle.y))
span = float(detail_um)
view.zoom_box(pya.DBox(pad.center().x - span, pad.center().y - span / 2, pad.center().x + span, pad.center().y + span / 2))
view.save_image(os.path.splitext(out)[0] + "_detail.png", int(width) // 2, int(width) // 4)
