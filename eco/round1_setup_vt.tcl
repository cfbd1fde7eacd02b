# ==============================================================================
# round1_setup_vt.tcl                Setup at 1.111 ns by faster twins
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DMEM_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(DMEM_ECO_SPEF)
read_spef -corner fast $::env(DMEM_ECO_SPEF)

# The SDC takes the core_clk period from CORE_CLK_PERIOD_PS, 1111 here. It
# is read in the flow's own mode, with scan_en and scan_mode free, so that
# the hold paths of both sign-off modes are timed in one session. Its port
# delays count from the mean clock arrival, so it comes after the
# parasitics, as in sign-off.
set ::clock_tree_built 1
source $::env(DMEM_SDC)

set block [ord::get_db_block]

proc eco_say {text} { puts "ECO: $text" }

# Slacks are read from a path search. The timer's running worst slack,
# read after a pass of swaps, gave -485 ps where no endpoint was below zero
# (run eco-trial).
proc eco_report {title} {
    set worst_setup INF
    set worst_hold INF
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {$worst_setup eq "INF" || [get_property $end slack] < $worst_setup} { set worst_setup [get_property $end slack] }
    }
    foreach end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        if {$worst_hold eq "INF" || [get_property $end slack] < $worst_hold} { set worst_hold [get_property $end slack] }
    }
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $end slack]}]
        incr failing
    }
    eco_say [format "timing %s: worst setup %.2f ps, total %.2f ps on %d endpoints, worst hold %.2f ps" \
        $title $worst_setup $total $failing $worst_hold]
    report_check_types -max_slew -max_capacitance -violators
}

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
set failing [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1]
eco_say "[llength $failing] endpoints below $setup_margin ps of setup slack"
foreach end $failing {
    eco_say [format "  %8.2f ps  %s from %s" [get_property $end slack] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# The twin of an instance's master in another flavor (suffix _R, _L or _SL).
proc eco_twin {inst flavor} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem old]} { return "" }
    if {$old eq $flavor} { return "" }
    set twin [[ord::get_db] findMaster ${stem}${flavor}]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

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
set left [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
eco_say "[llength $left] hold endpoints below 0 after the swaps"
foreach end $left {
    eco_say [format "  %8.2f ps  %s from %s" [get_property $end slack] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
eco_report "after the swaps"
eco_say "$swaps swaps on [dict size $swapped] cells, $refused swaps taken back for hold"

if {[info exists ::env(DMEM_ECO_DRY_RUN)] && $::env(DMEM_ECO_DRY_RUN)} {
    eco_say "dry run: nothing written"
    exit
}

# No wire moved, so the parasitics of the input stand for the output.
write_db $::env(DMEM_ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(DMEM_ECO_OUTPUT).sdc
file delete -force $::env(DMEM_ECO_OUTPUT).spef
file link -hard $::env(DMEM_ECO_OUTPUT).spef $::env(DMEM_ECO_SPEF)
eco_say "wrote $::env(DMEM_ECO_OUTPUT).odb"
