# ==============================================================================
# cts_post.tcl                       SRAM clocks, constraints and repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

# Port that drives a net through buffers only, or nothing when a clock gate
# or other cell lies on the way
proc buffered_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# A leaf is a tree buffer of the ungated core_clk tree that drives flop
# clock pins only. Leaves of csr_clk and of the gated entry clocks are left
# out, since an SRAM must run on the free-running core clock.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    if {[buffered_root [[$inst findITerm A] getNet]] ne "core_clk"} {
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

set sram_clock_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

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
    if {!$::env(DMEM_SRAM_CLOCK_LEAVES)} {
        $pin connect $best
        continue
    }

    # Own leaf buffer beside the pin, driven by the parent of the nearest
    # register leaf. The pin's 25 fF at the end of a register leaf took that
    # leaf's far pins to 75 ps at TT against a limit of 60 (run base-rebuild).
    set parent [[[$best getFirstDriverInst] findITerm A] getNet]
    regexp {\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set buffer [odb::dbInst_create $block $sram_clock_buffer clkbuf_sram_$bank]
    set net [odb::dbNet_create $block clknet_sram_$bank]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Far leaf sinks on buffers of their own
# ------------------------------------------------------------------------------

# The builder's leaves under the entry clock gates keep a few registers up
# to 36 um from the leaf buffer, beyond the cluster diameter. The global
# router lays leaf nets on the low layers like signals, and such a branch on
# M2 read 114 to 126 ps at TT against a limit of 60 (run clock-wide). Sinks
# farther than DMEM_CLOCK_LEAF_RADIUS from their leaf buffer move, in groups
# of that radius, to a new buffer at the group's centre, driven by the leaf
# buffer's own parent net, so the long span becomes a tree net on the clock
# layers.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_radius [expr {int($::env(DMEM_CLOCK_LEAF_RADIUS) * [$block getDbUnitsPerMicron])}]
set far_buffers 0
set far_sinks 0

if {$leaf_radius > 0} {
    set far_leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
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
            lappend far_leaves $inst
        }
    }

    foreach inst $far_leaves {
        set net [[$inst findITerm Y] getNet]
        lassign [pin_center [$inst findITerm Y]] driver_x driver_y
        set far {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [string match clkload* [[$load getInst] getName]]} {
                continue
            }
            lassign [pin_center $load] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $leaf_radius} {
                lappend far [list $distance $x $y $load]
            }
        }

        set parent [[$inst findITerm A] getNet]
        set far [lsort -integer -decreasing -index 0 $far]
        while {[llength $far] > 0} {
            lassign [lindex $far 0] -> seed_x seed_y
            set group {}
            set rest {}
            foreach sink $far {
                lassign $sink -> x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_radius} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set far $rest

            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink -> x y
                incr sum_x $x
                incr sum_y $y
            }
            set buffer [odb::dbInst_create $block $sram_clock_buffer clkbuf_far_$far_buffers]
            set branch [odb::dbNet_create $block clknet_far_$far_buffers]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $branch
            foreach sink $group {
                [lindex $sink 3] connect $branch
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr far_buffers
            incr far_sinks [llength $group]
        }
    }
}
utl::info FLW 952 "$far_sinks far clock sinks moved to $far_buffers leaf buffers"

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
