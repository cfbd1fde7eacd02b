# ==============================================================================
# core_area.mk                       Core outline, generated
# ==============================================================================

# Written by flow/core_size.tcl from the synthesized netlist; rerun with 'make core-size'.
# Netlist sha1 37bb13f06b8c, 76390 cells, 14410 flops.
#
#   cells as synthesized                  10298.3 um2
#   scan flop swap                         1050.5 um2
#   hold buffers at SRAM inputs             431.6 um2
#   hold buffers on shift paths             315.1 um2
#   repair allowance                       1209.6 um2
#   taps and end caps (8624)                251.5 um2
#   SRAMs                                 11235.8 um2
#   core (209.088 x 211.680 um)           44259.7 um2
#   planned utilization                      56.0 %

export DIE_AREA           = 0 0 213.408 216.000
export CORE_AREA          = 2.160 2.160 211.248 213.840
export DMEM_CHANNEL_WIDTH = 38.448
export DMEM_PLANNED_AREA  = 24792.4
