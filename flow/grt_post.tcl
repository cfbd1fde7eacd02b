# ==============================================================================
# grt_post.tcl                       Clock leaves over their slew budget
# ==============================================================================

source [file join [file dirname [info script]] clock_leaf.tcl]

# Which leaf nets the router lays on M2 for a long span changes from run to
# run, and such a net takes its far clock pins over the limit (60 ps at TT,
# from 60 to 126 ps in the variants of run clock-wide). Here the clock pins
# are timed on the global routes at the slow corner, where their slew reads
# 1.10 to 1.19 times that at TT, and the pins over DMEM_CLOCK_LEAF_SLEW go,
# in groups of 15 um, onto leaf buffers of their own beside the leaf.
set budget $::env(DMEM_CLOCK_LEAF_SLEW)
set block  [ord::get_db_block]
set radius [expr {15 * [$block getDbUnitsPerMicron]}]

proc dmem_worst_clock_slew {} {
    set worst 0
    foreach inst [dmem_clock_leaves] {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} {
                set worst [expr {max($worst, [get_property [get_pins [$load getName]] slew_max])}]
            }
        }
    }
    return $worst
}

if {$budget > 0} {
    for {set round 1} {$round <= 2} {incr round} {
        estimate_parasitics -global_routing
        set edits {}
        foreach inst [dmem_clock_leaves] {
            set over {}
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {![$load isInputSignal] || [string match clkload* [[$load getInst] getName]]} {
                    continue
                }
                set slew [get_property [get_pins [$load getName]] slew_max]
                if {$slew > $budget} {
                    lappend over [list {*}[dmem_pin_center $load] $load $slew]
                }
            }
            if {[llength $over] > 0} {
                lappend edits [list [[$inst findITerm A] getNet] [lsort -real -decreasing -index 3 $over] [$inst getMaster]]
            }
        }
        if {[llength $edits] == 0} {
            break
        }

        global_route -start_incremental
        set added 0
        set moved 0
        foreach edit $edits {
            lassign $edit parent over master
            incr added [dmem_split_clock_sinks $parent $over $radius slew $master]
            incr moved [llength $over]
        }
        detailed_placement
        global_route -end_incremental
        utl::info FLW 971 "round $round: $moved clock pins over $budget ps moved to $added leaf buffers"
    }

    # Hold and setup again, for the registers on the new leaves. Repair
    # stops on the estimate of the edited nets (EST-0104) unless it is
    # built from the placement first.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    repair_timing_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    utl::info FLW 972 "worst clock pin slew [format %.1f [dmem_worst_clock_slew]] ps at the slow corner"
}
