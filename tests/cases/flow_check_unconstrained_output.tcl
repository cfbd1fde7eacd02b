# ==============================================================================
# flow_check_unconstrained_output.tcl  issue_stall without its output delay
# ==============================================================================

# Fails: unconstrained
unset_output_delay -clock core_clk [get_ports issue_stall]
