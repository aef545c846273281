# Small PNG of a placed DEF, for the run records
#
# klayout -zz -r flow/layout_image.py -rd layout_def=FILE -rd lefs=TECH,CELLS,... -rd image=FILE

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True
config.produce_blockages = True
config.produce_regions = False
config.produce_via_geometry = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell and macro outlines, blockages and pins, without the supply grid
shown = ("OUTLINE", "PLACEMENT_BLK", "met4.BLK", "met2.PIN", "met3.PIN")
layout = view.active_cellview().layout()
for properties in view.each_layer():
    name = layout.get_info(properties.layer_index()).name
    properties.visible = name in shown
    if name == "OUTLINE":
        properties.frame_color = 0x404040
    if name == "PLACEMENT_BLK":
        properties.fill_color = 0xd04040
        properties.frame_color = 0xd04040

view.save_image(image, 1000, 720)
