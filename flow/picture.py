# Draws macros, cells, supply straps, pins and blockages of a placed DEF
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = True
config.produce_blockages = True
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")


layout = view.cellview(0).layout()
layers = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}


def show(name, color, dither, width=1):
    if name not in layers:
        return
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (layers[name].layer, layers[name].datatype)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Macros and slice abstracts, standard cells
show("M4.OBS", 0xc4c4c4, 0)
show("OUTLINE", 0x4f6fa8, 1)
# Signal and clock wires of a routed level
if routed == "1":
    for name, color in (("M2", 0x7fa7d8), ("M3", 0x8cc084), ("M4", 0xe0b060), ("M5", 0xc080c0)):
        show(name, color, 1)
# Upper supply straps, pins and the keep-out
show("M8", 0x3c9a5a, 1)
show("M9", 0x8a5ab8, 1)
show("M4.PIN", 0xd02020, 1)
show("PLACEMENT_BLK", 0xe03030, 5, 2)

view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
