# Draws the routing layers (M2 to M7) of the final layout to a PNG.
# klayout -zz -r scripts/gds_picture.py -rd gds=build/mcp/final.gds -rd png=doc/mcp_final.png
import pya

ROUTING_LAYERS = {20, 30, 40, 50, 60, 70}  # M2 to M7 in the kit's GDS layer map

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_layer in ROUTING_LAYERS and properties.source_datatype == 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.save_image(png, 800, 1200)
