# ==============================================================================
# final_pre.tcl                      Upper supply layer resistance
# ==============================================================================

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on that (PSM-0021). The values are those of the kit's
# extraction rules. Both layers carry supply only, so no capacitance is set.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
