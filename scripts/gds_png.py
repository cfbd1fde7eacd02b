# ==============================================================================
# gds_png.py                         Picture of a routed GDS
# ==============================================================================

# Run as: $PYTHON_EXE scripts/gds_png.py GDS LAYER_PROPERTIES PICTURE [WIDTH]
#
# Draws the whole top cell with the platform's layer colours, showing only
# the drawn shapes of M2 to M9 (GDS layers 20, 30, ..., 90, datatype 0), so
# that the picture shows the routing, the power grid and the SRAMs' metal
# rather than the cells' well, implant and M1 shapes that cover the core.

import sys

import klayout.db as db
import klayout.lay as lay

gds, properties, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 2000

view = lay.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(properties)
view.max_hier()

SHOWN = {20, 30, 40, 50, 60, 70, 80, 90}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = props.source_layer in SHOWN and props.source_datatype == 0
    node.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, width, width)
print(f"{picture}: {width} x {width} from {gds}")
