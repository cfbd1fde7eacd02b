# ==============================================================================
# flow_check_sram_outside_core.tcl   Bank 15 SRAM pushed past the core edge
# ==============================================================================

# Fails: macro
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {\[15\\?\]} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 2000}] $y
    }
}
