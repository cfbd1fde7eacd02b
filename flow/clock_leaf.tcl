# ==============================================================================
# clock_leaf.tcl                     Clock sinks onto new leaf buffers
# ==============================================================================

# Each sink is a list {x y iterm}. Sinks within radius of the one listed
# first go onto a new leaf buffer clkbuf_NAME_N of the given master at
# their centre, driven by parent, and so on until none is left. Returns the
# number of buffers added.
proc dmem_split_clock_sinks {parent sinks radius name master} {
    set block  [ord::get_db_block]
    set added 0
    while {[llength $sinks] > 0} {
        lassign [lindex $sinks 0] seed_x seed_y
        set group {}
        set rest {}
        foreach sink $sinks {
            lassign $sink x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set sinks $rest

        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        set index 0
        while {[$block findInst clkbuf_${name}_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master clkbuf_${name}_$index]
        set net [odb::dbNet_create $block clknet_${name}_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            [lindex $sink 2] connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr added
    }
    return $added
}

proc dmem_pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tree buffers whose output drives no other buffer
proc dmem_clock_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set leaf 1
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {$leaf} {
            lappend leaves $inst
        }
    }
    return $leaves
}
