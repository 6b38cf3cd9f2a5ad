"""Render a GDS of the block to a PNG with the platform's layer colors.

Usage: layout_picture.py GDS LYP PNG [WIDTH HEIGHT]
Cell rows and fill are drawn only to M1; the picture shows the routing
layers M2 to M7 and the macros' outlines.
"""
import sys

import klayout.lay as lay

gds, lyp, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600
height = int(sys.argv[5]) if len(sys.argv) > 5 else 1100

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
shown = 0
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    name = props.source_name if hasattr(props, "source_name") else ""
    layer = props.source_layer
    # ASAP7 GDS numbers: M2 20, M3 30, M4 40, M5 50, M6 60, M7 70, boundary 100 and 235.
    keep = layer in (20, 30, 40, 50, 60, 70, 235)
    props.visible = keep
    shown += keep
    it.next()
if not shown:
    sys.exit("layout_picture: no routing layer found in the layer properties")
view.save_image(png, width, height)
print(f"layout_picture: {png}, {shown} layers shown")
