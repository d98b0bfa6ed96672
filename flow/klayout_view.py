# Shared view set-up of the project's KLayout pictures: a white view of a
# layout with no grid, and one layer's colours and pattern
import pya


def white_view(layout, text_um=None):
    """A view of the layout on white, with texts of text_um um or none."""
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false" if text_um is None else "true")
    if text_um is not None:
        view.set_config("text-font", "2")
        view.set_config("default-text-size", str(text_um))
        view.set_config("apply-text-trans", "true")
    return view


def show_layer(view, number, datatype, color, dither=0, frame=None, width=1):
    """Shows layer number/datatype of the first layout, filled in color with
    a dither pattern, framed in frame (color if None), lines width pixels."""
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (number, datatype)
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
