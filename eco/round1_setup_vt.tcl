# ==============================================================================
# round1_setup_vt.tcl                Setup at 1.111 ns by faster twins
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco_lib.tcl]
eco_load

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Base figures
# ------------------------------------------------------------------------------

# Cells with a signal pin, the count that the ECO's 5% is taken of; taps,
# fillers and the SRAMs are left out.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr cells; break }
    }
}
eco_say "$cells standard cells with a signal pin"

eco_report "before the swaps, core_clk at $::env(CORE_CLK_PERIOD_PS) ps"

set setup_margin $::env(DMEM_ECO_SETUP_MARGIN)
set hold_margin  $::env(DMEM_ECO_HOLD_MARGIN)
eco_say "endpoints below $setup_margin ps of setup slack:"
eco_say "[eco_list_paths max $setup_margin] endpoints below $setup_margin ps of setup slack"

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# Registers, clock gates and the cells of the clock tree keep their
# masters, since the tree is frozen with its sinks and a register's flavor
# sets its own hold paths.
proc eco_may_swap {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    if {[regexp {^(ICG|DHL|DLL|SDF|DFF)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# Each failing path gives up its slowest stage that has a faster twin, RVT
# to LVT and LVT to SLVT, one stage a path in each pass, so that the next
# pass reads the paths again. A swap that leaves less than the hold margin
# at the cell's output is taken back. Paths under set_max_delay are left
# alone, because with scan_mode free the flow's mode bounds the reset
# bypass by one core_clk period, which neither sign-off mode does.
set faster {R L L SL}
set swaps 0
set swapped [dict create]
set refused 0
for {set pass 1} {$pass <= 12} {incr pass} {
    # Path ends die with the next timing update, so each path is first read
    # into names: its endpoint, slack and, for each output pin on it, the
    # delay of that stage.
    set paths {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
        if {[$end is_path_delay]} { continue }
        set stages {}
        set previous ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                lappend stages [list [get_full_name $pin] [expr {$arrival - $previous}]]
            }
            set previous $arrival
        }
        lappend paths [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $stages]
    }
    eco_say "pass $pass: [llength $paths] endpoints below $setup_margin ps"
    if {[llength $paths] == 0} { break }

    set changed 0
    foreach path $paths {
        lassign $path endpoint slack stages
        foreach stage [lsort -real -decreasing -index 1 $stages] {
            lassign $stage name delay
            set pin [get_pins $name]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![eco_may_swap $inst]} { continue }
            if {![regexp {_(R|L)$} [[$inst getMaster] getName] -> flavor]} { continue }
            set twin [eco_twin $inst [dict get $faster $flavor]]
            if {$twin eq ""} { continue }
            set old [$inst getMaster]
            $inst swapMaster $twin
            set hold [get_property $pin slack_min]
            if {$hold ne "INF" && $hold < $hold_margin} {
                $inst swapMaster $old
                incr refused
                eco_say [format "kept %s %s: hold %.1f ps at %s" [$inst getName] [$old getName] $hold $name]
                continue
            }
            incr swaps
            dict set swapped [$inst getName] [$twin getName]
            set changed 1
            eco_say [format "pass %d swap %s %s -> %s (stage %.1f ps, setup %.1f ps at %s, hold %.1f ps)" \
                $pass [$inst getName] [$old getName] [$twin getName] $delay $slack $endpoint $hold]
            break
        }
    }
    if {!$changed} { break }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set left [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
eco_say "[llength $left] setup endpoints below 0 after the swaps"
eco_say "hold endpoints below 0 after the swaps:"
eco_say "[eco_list_paths min 0] hold endpoints below 0 after the swaps"
eco_report "after the swaps"
eco_say "$swaps swaps on [dict size $swapped] cells, $refused swaps taken back for hold"

if {[info exists ::env(DMEM_ECO_DRY_RUN)] && $::env(DMEM_ECO_DRY_RUN)} {
    eco_say "dry run: nothing written"
    exit
}

# No wire moved, so the parasitics of the input stand for the output.
eco_write_unrouted
