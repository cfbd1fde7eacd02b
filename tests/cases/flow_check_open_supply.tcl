# ==============================================================================
# flow_check_open_supply.tcl         One scan flop without its VDD connection
# ==============================================================================

# Fails: supply
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
