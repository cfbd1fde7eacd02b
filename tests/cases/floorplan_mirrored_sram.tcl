# ==============================================================================
# floorplan_mirrored_sram.tcl        Bank 5 SRAM turned away from channel 1
# ==============================================================================

# Fails: sram_columns
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {\[5\\?\]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}
