# ==============================================================================
# physical.tcl                       Parasitics, abstract and netlist views
# ==============================================================================

source $::env(DMEM_VIEWS_KIT)
set views $::env(DMEM_VIEWS_DIR)

# The slow libraries only set the units and find the cells with no timing.
foreach file $kit(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(DMEM_VIEWS_ODB)

# ==============================================================================
# Parasitics
# ==============================================================================

# Via resistance from the platform, M8 and M9 from the flow's final step, so
# that the extraction is the one the flow's final report makes.
source $kit(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. final_pre.tcl]

# The kit's rules hold one process corner, so the slow and fast views carry
# the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(RCX_RULES)
write_spef $views/dmem_slow.spef
write_spef $views/dmem_fast.spef

# ==============================================================================
# Abstract
# ==============================================================================

write_abstract_lef -bloat_occupied_layers $views/dmem.lef

# ==============================================================================
# Netlist
# ==============================================================================

# Taps, fillers and decaps have supply pins only and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $views/dmem.v
puts "physical-only masters left out of the netlist: [lsort $physical_only]"
