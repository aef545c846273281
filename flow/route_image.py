# Small PNG of the routed GDS: the top cell's wires on met1 to met4 and each
# cell's outline, drawn by KLayout in batch mode (klayout -zz -rd gds=... -rd out=...)
import pya

layers = [
    ("met1", 68, 20, 0x4060ff),
    ("met2", 69, 20, 0xff4040),
    ("met3", 70, 20, 0x30b030),
    ("met4", 71, 20, 0xc0a000),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for name, layer, datatype, colour in layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

# Only the top cell's own shapes, which are the routing; cells show as outlines
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, int(width), int(height))
