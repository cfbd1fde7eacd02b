# ==============================================================================
# flow_check_unknown_port.tcl        A constraint on a port that does not exist
# ==============================================================================

# Fails: sdc
set_input_delay 100 -clock core_clk [get_ports req2_valid]
