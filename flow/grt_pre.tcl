# ==============================================================================
# grt_pre.tcl                        Global-route derating by layer
# ==============================================================================

# The floorplan's stock derating (0.25 on M2 to M7) stays in force for the
# placer. Global routing alone takes more off the two lowest signal layers:
# M2 carries a supply rail every row and the cells' pin access, M3 the via
# stacks from M2 to the M5 straps, and with the stock figure the detailed
# router's first pass left 36,504 violations, a third of them M2 end-of-line
# keep-outs, while M7 carried under 1% of the wire. Wires that leave M2 and
# M3 go to M4 to M7, which keep the stock figure.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
