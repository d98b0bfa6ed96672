# Overview picture of the top from the shapes that overview_picture.tcl writes
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from klayout_view import show_layer, white_view  # noqa: E402

# Cell groups in legend order
# A group is a hub unit, found by its instance name prefix, or a kind of
# cell that the flow added. The lanes share one entry, a shade per lane.
GROUPS = [
    ("ingress", r"u_ingress/", [0x4e79a7]),
    ("normalizer", r"u_normalizer/", [0xf28e2b]),
    ("lanes 0 to 3", r"g_lane\\?\[(\d)\\?\]\.u_lane/", [0x2f7d32, 0x59a14f, 0x8cc665, 0xbfe3a0]),
    ("stage buffer", r"u_stage_buffer/", [0xedc948]),
    ("step router", r"u_step_router/", [0xb07aa1]),
    ("paging hub", r"u_paging_hub/", [0x2bb5c8]),
    ("event merge", r"u_event_merge/", [0x9c755f]),
    ("link repeaters", r"link_repeater", [0xe02020]),
    ("clock tree", None, [0x606060]),
    ("scan", r"scan_", [0x7a5cc0]),
    ("other", r"", [0xb8b0ac]),
]
MACRO = 0x9a9a9a
SLICE = 0xeeeeee
KEEPOUT = 0xd02020
WIRES = {"M6": 0xd4ddf0, "M7": 0xf0d4d4}
TEXT = 0x202020

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tsdf_top_overview")
layer = {}


def layer_of(name):
    if name not in layer:
        layer[name] = layout.layer(len(layer) + 1, 0)
    return layer[name]


def box(values):
    x1, y1, x2, y2 = (float(value) for value in values)
    return pya.DBox(x1, y1, x2, y2)


def group_of(name, kind):
    for group, pattern, colors in GROUPS:
        if pattern is None:
            if kind == "clock":
                return group
            continue
        found = re.match(pattern, name)
        if found:
            return group + (" " + found.group(1) if found.groups() else "")


# Shapes
slices = {}
macros = {}
corridors = {}
counts = {}
with open(shapes) as file:
    for line in file:
        words = line.split()
        if words[0] == "die":
            die = box(words[1:5])
        elif words[0] == "block" and words[2] == "tsdf_slice":
            slices[words[1]] = box(words[3:7])
        elif words[0] == "block":
            macros[words[1]] = box(words[3:7])
        elif words[0] == "keepout":
            keepout = box(words[1:5])
        elif words[0] == "corridor":
            corridors[words[1]] = box(words[2:6])
        elif words[0] == "cell":
            group = group_of(words[1], words[2])
            counts[group] = counts.get(group, 0) + 1
            top.shapes(layer_of(group)).insert(box(words[3:7]))
        elif words[0] == "wire":
            top.shapes(layer_of(words[1])).insert(box(words[2:6]))

for shape in slices.values():
    top.shapes(layer_of("slice")).insert(shape)
for shape in macros.values():
    top.shapes(layer_of("macro")).insert(shape)
top.shapes(layer_of("keepout")).insert(keepout)
for shape in corridors.values():
    top.shapes(layer_of("corridor")).insert(shape)
top.shapes(layer_of("die")).insert(die)
for group in sorted(counts):
    print("%-15s %6d cells" % (group, counts[group]))

# Labels
# KLayout draws every text at one size (text_um) in its sans font
# (text-font 2). A white plate under a label keeps it readable over cells.
text_um = 6.0


def label(text, x, y, align="center", plate=True):
    shape = pya.DText(text, pya.DTrans(pya.DVector(x, y)), text_um, -1)
    shape.halign = pya.HAlign.HAlignLeft if align == "left" else pya.HAlign.HAlignCenter
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(layer_of("text")).insert(shape)
    if plate:
        width = 0.9 * text_um * len(text) + 2
        left = x - width / 2 if align == "center" else x - 1
        top.shapes(layer_of("plate")).insert(pya.DBox(left, y - text_um, left + width, y + 0.8 * text_um))


for name, shape in slices.items():
    label(name, shape.center().x, shape.top - 12)
pair = pya.DBox()
for shape in macros.values():
    pair += shape
label("staging", pair.center().x, pair.top + 15)
label("SRAMs", pair.center().x, pair.top + 6)
label("monitor keep-out", keepout.center().x, keepout.bottom - 7)
if corridors:
    label("corridor (%s)" % ", ".join(sorted(corridors)), keepout.center().x, keepout.bottom - 16)

# Legend below the die, two rows
entries = [(group, colors) for group, pattern, colors in GROUPS] + [
    ("staging SRAM", [MACRO]), ("M6 signal", [WIRES["M6"]]), ("M7 signal", [WIRES["M7"]])]
per_row = (len(entries) + 1) // 2
column = die.width() / per_row
swatch = 6.0
for index, (text, colors) in enumerate(entries):
    x = die.left + (index % per_row) * column
    y = die.bottom - 8 - (index // per_row) * 12
    stripe = swatch / len(colors)
    for part, color in enumerate(colors):
        top.shapes(layer_of("swatch %06x" % color)).insert(
            pya.DBox(x + part * stripe, y - swatch / 2, x + (part + 1) * stripe, y + swatch / 2))
    top.shapes(layer_of("legend frame")).insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(text, x + swatch, y, align="left", plate=False)
legend = pya.DBox(die.left, die.bottom - 26, die.right, die.bottom)

# View
view = white_view(layout, text_um)


def show(name, color, dither=0, frame=None, width=1):
    if name not in layer:
        return
    info = layout.get_info(layer[name])
    show_layer(view, info.layer, info.datatype, color, dither, frame, width)


# Later entries are painted over earlier ones. The slice outlines go over
# the link wires, which cover most of the slices.
show("slice", SLICE)
show("die", 0xffffff, dither=1, frame=0x404040, width=1)
show("M6", WIRES["M6"])
show("M7", WIRES["M7"])
for group, pattern, colors in GROUPS:
    names = [group] if len(colors) == 1 else ["%s %d" % (group, index) for index in range(len(colors))]
    for name, color in zip(names, colors):
        show(name, color)
show("slice", SLICE, dither=1, frame=0x606060, width=2)
show("macro", MACRO, frame=0x202020)
show("corridor", KEEPOUT, dither=9, width=1)
show("keepout", KEEPOUT, dither=5, width=2)
show("plate", 0xffffff)
show("text", TEXT)

# KLayout marks a text's origin with a dot, which the swatch frame covers
for name in layer:
    if name.startswith("swatch "):
        show(name, int(name.split()[1], 16))
show("legend frame", 0x404040, dither=1)

view.max_hier()
span = (die + legend).enlarged(4, 4)
view.zoom_box(span)
view.save_image(out, int(width), int(int(width) * span.height() / span.width()))
