# Layout picture
#
# Writes doc/layout.png, a generated file, from the final GDS. Run as:
# klayout -zz -r flow/layout_image.py -rd gds=FINAL.gds -rd png=doc/layout.png -rd platform=ASAP7_PLATFORM

import os

import pya

# Show the top cell's wires over the cell outlines, in the platform's colours
view = pya.LayoutView()
view.load_layout(os.path.abspath(gds), False)
view.load_layer_props(os.path.join(os.path.abspath(platform), "KLayout", "asap7.lyp"))
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1

# Hide the supply straps on M5, M6, M8 and M9 and their vias, which
# would cover the signal wires
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if node.source_layer in (50, 55, 60, 65, 80, 85, 90, 95, 235):
        node.visible = False
    layer.next()
view.zoom_fit()

# Keep the outline's aspect at about 800 px wide
box = view.active_cellview().cell.bbox()
width = 800
height = int(round(width * box.height() / box.width()))
view.save_image(os.path.abspath(png), width, height)
print(f"wrote {png}, {width} x {height}")
