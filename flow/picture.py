# klayout -zz -r flow/picture.py -rd gds=GDS -rd png=PNG -rd width=PIXELS
import pya

view = pya.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.min_hier_levels = 0
view.max_hier_levels = 1

# cell outlines as frames, Metal4 and Metal5 solid, TopMetal1 as frames
shown = {(189, 4): ("#c8c8c8", 1), (50, 0): ("#2e9e2e", 0), (67, 0): ("#2f5fc0", 0), (126, 0): ("#e06060", 1)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    if key in shown:
        colour, pattern = shown[key]
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
pixels = int(width)
view.save_image(png, pixels, int(pixels * 0.67))
