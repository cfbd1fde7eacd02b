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
