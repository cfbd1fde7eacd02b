# ==============================================================================
# base_eco.tcl                       Closing ECO on the routed base database
# ==============================================================================

# Reads the final database of the base variant with the final report's
# extraction at both corners and mends slew, clock slew and hold by swapping
# cells for their twins of another threshold voltage. A twin has the same
# footprint and pins, so every wire stays as it is and no routing is run;
# the final report and the GDS are then made again. It writes DMEM_ECO_ODB
# (the base_eco variant's 6_1_fill.odb):
#   1. the driver of each net with a pin over its slew limit less
#      DMEM_ECO_SLEW_MARGIN percent becomes SLVT;
#   2. the driver of each clock net whose register or SRAM clock pins see
#      more than DMEM_ECO_CLOCK_SLEW_PS at the slow corner becomes SLVT;
#   3. cells on the data path of each endpoint with less than
#      DMEM_ECO_HOLD_MARGIN ps of hold slack, the launching register
#      included, step to a slower flavor (SLVT to LVT, LVT to RVT) while the
#      setup slack at their output stays above DMEM_ECO_SETUP_GUARD ps.
# Edits that need new cells or wires, such as a port buffer, are not made
# here: the flow buffers the ports, and the 900 MHz rounds in eco/ route
# their new cells incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

proc eco_say {text} { puts "ECO: $text" }

proc eco_report {title} {
    eco_say "timing $title"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# The twin of an instance's master in another flavor (suffix _R, _L or _SL).
proc eco_twin {inst flavor} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem old]} { return "" }
    if {$old eq $flavor} { return "" }
    set twin [[ord::get_db] findMaster ${stem}${flavor}]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

proc eco_flavor {inst} {
    if {[regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} { return $flavor }
    return ""
}

set ::eco_swaps 0
proc eco_swap {inst twin why} {
    set from [[$inst getMaster] getName]
    # The timer follows a swap in the database through its callbacks. Its
    # worst setup slack is read after each swap: in a trial without these
    # reads, the report after all swaps gave -1,636 ps of setup slack, and
    # +35.1 ps with them, for the same swaps.
    $inst swapMaster $twin
    incr ::eco_swaps
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    eco_say "swap [$inst getName] $from -> [$twin getName] ($why); worst setup slack [format %.2f $worst] ps"
}

proc eco_driver {pin} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
    return ""
}

# Pins over the slew limit, read from the timer's own report.
proc eco_slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}

eco_report "before the edits"

# ------------------------------------------------------------------------------
# 1. Slew
# ------------------------------------------------------------------------------

# The limit is lowered for this session only, so that the margin is kept;
# the SDC of the result is the base's.
set slew_limit [expr {320.0 * (1.0 - $::env(DMEM_ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $slew_limit [current_design]
foreach pin [eco_slew_pins] {
    set driver [eco_driver [get_pins $pin]]
    if {$driver eq ""} { eco_say "slew at $pin: no cell drives it"; continue }
    set twin [eco_twin $driver SL]
    if {$twin eq ""} { continue }
    eco_swap $driver $twin "slew [format %.1f [get_property [get_pins $pin] slew_max]] ps at $pin"
}
set left [eco_slew_pins]
eco_say "[llength $left] pins over $slew_limit ps after the swaps: [lrange $left 0 9]"

# ------------------------------------------------------------------------------
# 2. Clock slew
# ------------------------------------------------------------------------------

# Sign-off holds register clock pins to 60 ps at the typical corner. On the
# worst leaf of run gds-first the typical slew was 0.73 of the slow one, so
# DMEM_ECO_CLOCK_SLEW_PS at the slow corner stands for about 0.73 of it at
# the typical one. Liberty's time unit is the picosecond.
proc eco_clock_worst {net} {
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} { set driver $inst; continue }
        # Only register, clock gate and SRAM clock pins count; a buffer's
        # input inside the tree does not.
        if {[string match "BUF*" [[$inst getMaster] getName]]} { continue }
        set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return [list $driver $worst]
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    lassign [eco_clock_worst $net] driver worst
    if {$driver eq "" || $worst <= $::env(DMEM_ECO_CLOCK_SLEW_PS)} { continue }
    set twin [eco_twin $driver SL]
    if {$twin eq ""} { eco_say "clock net [$net getName]: [format %.1f $worst] ps, no faster twin"; continue }
    eco_swap $driver $twin "clock pins up to [format %.1f $worst] ps"
    lassign [eco_clock_worst $net] driver worst
    eco_say "clock net [$net getName]: [format %.1f $worst] ps after the swap"
}

# ------------------------------------------------------------------------------
# 3. Hold
# ------------------------------------------------------------------------------

set slower {SL L L R}
set hold_margin $::env(DMEM_ECO_HOLD_MARGIN)
set setup_guard $::env(DMEM_ECO_SETUP_GUARD)
for {set round 1} {$round <= 8} {incr round} {
    # Path ends die with the next timing update, so each path is first read
    # into names: its endpoint, slack and the pins of its data path, from the
    # launching register's output on. The data cells of the reorder buffer's
    # misses in run gds-first are RVT already, so the launching register,
    # with hundreds of ps of setup slack, is the cell that can step.
    set paths {}
    foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
        set outputs {}
        foreach point [get_property $end points] {
            lappend outputs [get_full_name [get_property $point pin]]
        }
        lappend paths [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $outputs]
    }
    if {[llength $paths] == 0} { break }
    set changed 0
    foreach path $paths {
        lassign $path endpoint slack names
        foreach name $names {
            # A port is no cell's pin.
            if {[llength [get_ports -quiet $name]]} { continue }
            set pin [get_pins $name]
            if {[get_property $pin direction] ne "output"} { continue }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[regexp {^(DHL|DLL|ICG)} [[$inst getMaster] getName]]} { continue }
            set flavor [eco_flavor $inst]
            if {$flavor eq "" || $flavor eq "R"} { continue }
            set setup [get_property $pin slack_max]
            if {$setup eq "INF" || $setup < $setup_guard} { continue }
            set twin [eco_twin $inst [dict get $slower $flavor]]
            if {$twin eq ""} { continue }
            eco_swap $inst $twin "hold [format %.1f $slack] ps at $endpoint, setup [format %.1f $setup] ps"
            # One cell a path a round, so that the slack is read again.
            set changed 1
            break
        }
    }
    if {!$changed} { break }
}
set left [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
eco_say "[llength $left] hold endpoints below 0 after the swaps"

eco_report "after the swaps"
eco_say "$::eco_swaps cells swapped"

if {[info exists ::env(DMEM_ECO_DRY_RUN)] && $::env(DMEM_ECO_DRY_RUN)} {
    eco_say "dry run: nothing written"
    exit
}
write_db $::env(DMEM_ECO_ODB)
eco_say "wrote $::env(DMEM_ECO_ODB)"
