# ==============================================================================
# views_shift_scan_en_port.tcl       scan_en held on its port in shift
# ==============================================================================

# Fails: sdc/shift/endpoints
# Sourced after the written shift constraints: scan_en held at 1 on its
# port, as the block's own constraints hold it, decides the condition of the
# clock gates' falling arc, so that OpenSTA passes no rising edge through
# the gates and the registers behind them go untimed.
set_case_analysis 1 [get_ports scan_en]
