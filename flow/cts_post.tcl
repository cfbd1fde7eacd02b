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
# Register clock pins on tree branches
# ------------------------------------------------------------------------------

# The tree builder can leave a register on a net that also drives tree
# buffers, one stage ahead of the leaves. One such pin was clocked 79 ps
# before the mean of the port registers, against a port skew limit of
# 57.8 ps (run hold-count). Each goes onto a leaf buffer of its own.
source [file join [file dirname [info script]] clock_leaf.tcl]
set branch_radius  [expr {15 * [$block getDbUnitsPerMicron]}]
set branch_pins    0
set branch_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf* [$inst getName]]} {
            incr buffers
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend sinks [list {*}[dmem_pin_center $iterm] $iterm]
        }
    }
    if {$buffers == 0 || [llength $sinks] == 0} {
        continue
    }
    incr branch_pins [llength $sinks]
    incr branch_buffers [dmem_split_clock_sinks $net $sinks $branch_radius branch $sram_clock_buffer]
}
utl::info FLW 952 "$branch_pins register clock pins on tree branches moved to $branch_buffers leaf buffers"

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
