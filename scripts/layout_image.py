# ============================================================================
# layout_image.py : PNG picture of a placed or routed DEF
# ============================================================================
# usage: klayout -zz -r scripts/layout_image.py -rd def_file=FILE -rd png=FILE
#        -rd lefs=LEF1,LEF2,... [-rd width=700]

import pya

lef_files = lefs.split(",")
width = int(globals().get("width", "700"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True

view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# cell outlines and macros stand out, the supply straps of M8 and M9 stay faint
layout = view.cellview(0).layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    name = str(info) if info is not None else ""
    layer.visible = True
    if "M8" in name or "M9" in name:
        layer.transparent = True
        layer.dither_pattern = 3

box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
