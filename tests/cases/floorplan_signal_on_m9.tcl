# ==============================================================================
# floorplan_signal_on_m9.tcl         Flow settings that route signals on M9
# ==============================================================================

# Fails: layers
set ::env(MAX_ROUTING_LAYER) M9
