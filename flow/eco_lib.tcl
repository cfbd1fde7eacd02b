# ==============================================================================
# eco_lib.tcl                        Procedures shared by the ECO rounds
# ==============================================================================

# Sourced by each round in eco/. A round reads DMEM_ECO_INPUT with the
# parasitics DMEM_ECO_SPEF at both corners, then the SDC.

proc eco_say {text} { puts "ECO: $text" }

# The input database with its parasitics and constraints. The SDC takes the
# core_clk period from CORE_CLK_PERIOD_PS. It is read in the flow's own
# mode, with scan_en and scan_mode free, so that the hold paths of both
# sign-off modes are timed in one session. Its port delays count from the
# mean clock arrival, so it comes after the parasitics, as in sign-off.
# The flow's scripts are read at the top level, as in a stage of the flow.
proc eco_load {} {
    uplevel #0 {
        source $::env(SCRIPTS_DIR)/load.tcl
        source_env_var_if_exists PLATFORM_TCL
        source $::env(SCRIPTS_DIR)/read_liberty.tcl
        read_db $::env(DMEM_ECO_INPUT)
        source $::env(PLATFORM_DIR)/setRC.tcl
        read_spef -corner slow $::env(DMEM_ECO_SPEF)
        read_spef -corner fast $::env(DMEM_ECO_SPEF)
        set ::clock_tree_built 1
        source $::env(DMEM_SDC)
    }
}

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

# Each endpoint below a slack in ps, with its slack and start point
proc eco_list_paths {delay below} {
    set ends [find_timing_paths -path_delay $delay -slack_max $below -group_path_count 1000 -endpoint_path_count 1]
    foreach end $ends {
        eco_say [format "  %8.2f ps  %s from %s" [get_property $end slack] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
    return [llength $ends]
}

# Master, location and orientation of every instance, by name
proc eco_snapshot {block} {
    set result [dict create]
    foreach inst [$block getInsts] {
        dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $result
}

# The twin of an instance's master in another flavor (suffix _R, _L or _SL)
proc eco_twin {inst flavor} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem old]} { return "" }
    if {$old eq $flavor} { return "" }
    set twin [[ord::get_db] findMaster ${stem}${flavor}]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

# A round that moves no wire: its output's parasitics are its input's.
proc eco_write_unrouted {} {
    write_db $::env(DMEM_ECO_OUTPUT).odb
    write_sdc -no_timestamp $::env(DMEM_ECO_OUTPUT).sdc
    file delete -force $::env(DMEM_ECO_OUTPUT).spef
    file link -hard $::env(DMEM_ECO_OUTPUT).spef $::env(DMEM_ECO_SPEF)
    eco_say "wrote $::env(DMEM_ECO_OUTPUT).odb"
}
