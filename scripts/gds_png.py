# ==============================================================================
# gds_png.py                         Picture of a routed GDS
# ==============================================================================

# Run as: $PYTHON_EXE scripts/gds_png.py GDS LAYER_PROPERTIES PICTURE [WIDTH]
#
# Draws the whole top cell with the platform's layer colours, metal layers
# only, so that the picture shows the routing, the power grid and the SRAMs.

import sys

import klayout.db as db
import klayout.lay as lay

gds, properties, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 2000

view = lay.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(properties)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, width, width)
print(f"{picture}: {width} x {width} from {gds}")
