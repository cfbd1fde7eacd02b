# ==============================================================================
# cts_post.tcl                       SRAM clocks, constraints and repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins onto the nearest register leaf
# ------------------------------------------------------------------------------

# A leaf is a tree buffer that drives flop clock pins only.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set sinks [$iterm getNet]
        set flops 1
        foreach load [$sinks getITerms] {
            if {[$load isInputSignal] && ![string match SDFH* [[[$load getInst] getMaster] getName]]} {
                set flops 0
            }
        }
        if {$flops} {
            lappend leaves [list {*}[$inst getLocation] $sinks]
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set pin [$inst findITerm clk]
    set x [[$pin getBBox] xCenter]
    set y [[$pin getBBox] yCenter]
    set best {}
    set best_distance Inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq {}} {
        utl::error FLW 951 "no register leaf for [$inst getName]"
    }
    $pin connect $best
}

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

set ::dmem_clock_tree_built 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port delays now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(DMEM_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
