# The monitor's corridor before and after the ECO, drawn by KLayout from
# the two top GDS files: M5, M7 and M9 in a window round the keep-out
# and the corridor, the released top on the left and the ECO on the right.
# M7 is red, M5 light blue, and the M9 straps are outlined; M8 is left out.
# Run: klayout -zz -r flow/corridor_picture.py -rd before=GDS -rd after=GDS
#      -rd keepout="x1 y1 x2 y2" -rd corridor="x1 y1 x2 y2" -rd out=PNG
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from klayout_view import show_layer, white_view  # noqa: E402

LAYERS = [("M5", 50, 0xc6dbef, 0), ("M9", 90, 0xbdbdbd, 1), ("M7", 70, 0xd7301f, 0)]
MARGIN_UM = 9.0
GAP_UM = 6.0


def box_of(text):
    values = [float(value) for value in text.split()]
    if len(values) != 4:
        raise SystemExit(f"CORRIDOR PICTURE FAILED: a box needs four values, not '{text}'")
    return pya.DBox(*values)


keepout = box_of(keepout)
corridor = box_of(corridor)
window = (keepout + corridor).enlarged(MARGIN_UM, 0)
window = pya.DBox(window.left, 0, window.right, keepout.top + MARGIN_UM)

options = pya.LoadLayoutOptions()
options.create_other_layers = False
for index, (_, number, _, _) in enumerate(LAYERS):
    options.layer_map.map(pya.LayerInfo(number, 0), index)

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("corridor")
frames = picture.layer(pya.LayerInfo(1000, 0, "frame"))
texts = picture.layer(pya.LayerInfo(1001, 0, "text"))
shifts = []
for panel, (source, title) in enumerate([(before, "release 1.0"), (after, "release 1.1 (ECO)")]):
    layout = pya.Layout()
    layout.read(source, options)
    cell = layout.top_cell()
    clip = pya.Box.from_dbox(window * (1 / layout.dbu))
    shift = pya.DVector(panel * (window.width() + GAP_UM) - window.left, -window.bottom)
    shifts.append(shift)
    count = 0
    for name, number, _, _ in LAYERS:
        source_layer = layout.find_layer(pya.LayerInfo(number, 0))
        target = picture.layer(pya.LayerInfo(number, 0, name))
        if source_layer is None:
            continue
        region = pya.Region(cell.begin_shapes_rec_overlapping(source_layer, clip)) & pya.Region(clip)
        for polygon in region.each():
            top.shapes(target).insert(polygon.to_dtype(layout.dbu).transformed(pya.DCplxTrans(shift)))
            count += 1
    if count == 0:
        raise SystemExit(f"CORRIDOR PICTURE FAILED: no shape of M5 to M9 in the window of {source}")
    for region_box in (keepout, corridor):
        top.shapes(frames).insert(pya.DPath([pya.DPoint(x, y) + shift for x, y in [
            (region_box.left, region_box.bottom), (region_box.left, region_box.top),
            (region_box.right, region_box.top), (region_box.right, region_box.bottom),
            (region_box.left, region_box.bottom)]], 0.3))
    for text, x, y in [(title, window.center().x, window.top - 3), ("keep-out", keepout.center().x, keepout.center().y),
                       ("corridor", corridor.center().x, corridor.center().y)]:
        label = pya.DText(text, pya.DTrans(pya.DVector(x, y) + shift))
        label.halign = pya.HAlign.HAlignCenter
        top.shapes(texts).insert(label)
    layout._destroy()

view = white_view(picture, 2.5)
for name, number, color, dither in LAYERS:
    show_layer(view, number, 0, color, dither)
for number in (1000, 1001):
    show_layer(view, number, 0, 0x000000, dither=1, width=2)
view.max_hier()
full = pya.DBox(0, 0, 2 * window.width() + GAP_UM, window.height())
view.zoom_box(full.enlarged(1, 1))
width = 1200
view.save_image(out, width, int(width * (full.height() + 2) / (full.width() + 2)))
print(f"corridor picture: {out}, window {window.left:.3f} {window.bottom:.3f} {window.right:.3f} {window.top:.3f} um")
