# ==============================================================================
# io_pins.tcl                        Pin sides from the SRAM columns
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Column edges
# ------------------------------------------------------------------------------

# The SRAM columns are found from the placed macros, west to east A1, B1, A2
# and B2. The channels and the centre lie between them.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set box [$inst getBBox]
        dict set columns [$box xMin] [$box xMax]
    }
}
set column_lx [lsort -integer [dict keys $columns]]
if {[llength $column_lx] != 4} {
    utl::error FLW 911 "expected four SRAM columns, found [llength $column_lx]"
}
lassign $column_lx a1_lx b1_lx a2_lx b2_lx

proc span {from to dbu} {
    return [format "%.3f-%.3f" [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
}

set channel1 [span [dict get $columns $a1_lx] $b1_lx $dbu]
set centre   [span [dict get $columns $b1_lx] $a2_lx $dbu]
set channel2 [span [dict get $columns $a2_lx] $b2_lx $dbu]

# ------------------------------------------------------------------------------
# Ports by group
# ------------------------------------------------------------------------------

proc ports {block args} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set north_control [ports $block core_rst_n issue_stall req?_valid req?_op* req?_be* req?_tag* req?_addr* ret?_valid ret?_tag*]
set north_slot0   [ports $block req0_wdata* ret0_data*]
set north_slot1   [ports $block req1_wdata* ret1_data*]
set south         [ports $block dma_*]
set west          [ports $block csr_* scan_*]

# ------------------------------------------------------------------------------
# Clock entry
# ------------------------------------------------------------------------------

# core_clk enters at the middle of the north edge, on an M5 track.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_pitch  [$m5 getPitch]
set m5_offset [$m5 getOffset]
set centre_x  [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_x   [expr {$m5_offset + (($centre_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name core_clk -layer M5 \
    -location [list [expr {$clock_x / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -pin_size {0.024 0.240} -force_to_die_boundary

# ------------------------------------------------------------------------------
# Sides
# ------------------------------------------------------------------------------

# Requests and returns enter over the centre, where intake and reorder buffer
# sit; the wide data buses of slot 0 and slot 1 spread over the two channels to
# keep the north pins sparse on M5. DMA leaves south under the centre, and the
# register port and scan pins run west on M6 over column A1.
set west_top [expr {([$die yMin] + [$die yMax]) / 2}]

set_io_pin_constraint -pin_names $north_control -region top:$centre
set_io_pin_constraint -pin_names $north_slot0   -region top:$channel1
set_io_pin_constraint -pin_names $north_slot1   -region top:$channel2
set_io_pin_constraint -pin_names $south         -region bottom:$centre
set_io_pin_constraint -pin_names $west          -region left:[span [$die yMin] $west_top $dbu]
