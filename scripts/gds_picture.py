# Draws the final layout to a PNG with KLayout's default layer colours.
# klayout -zz -r scripts/gds_picture.py -rd gds=build/mcp/final.gds -rd png=doc/mcp_final.png
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(png, 800, 1200)
