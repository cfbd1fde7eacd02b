# ==============================================================================
# readback_model.tcl                 Timing model against the flat netlist
# ==============================================================================

source $::env(DMEM_VIEWS_KIT)
source [file join [file dirname [info script]] readback.tcl]
set views  $::env(DMEM_VIEWS_DIR)
set checks $::env(DMEM_VIEWS_CHECKS)
set corner $::env(DMEM_VIEWS_CORNER)

# The delivered model by default. The model as write_timing_model wrote it
# is read the same way, with DMEM_VIEWS_STAGE=written, for the comparison
# from which its margins are computed; only the delivered model is held to
# the flat netlist's slack.
# Each run times the ports under one set of port conditions of ports.sdc,
# DMEM_VIEWS_PORTS, and its files carry the condition's name but for the
# nominal one.
set stage     [expr {[info exists ::env(DMEM_VIEWS_STAGE)] ? $::env(DMEM_VIEWS_STAGE) : "delivered"}]
set condition [expr {[info exists ::env(DMEM_VIEWS_PORTS)] ? $::env(DMEM_VIEWS_PORTS) : "nominal"}]
set suffix    [expr {$condition eq "nominal" ? "" : "-$condition"}]
set tag       [expr {$condition eq "nominal" ? "" : "/$condition"}]
if {$stage eq "delivered"} {
    set library $views/dmem_$corner.lib
    set output  $checks/model_$corner$suffix.txt
    set compare $checks/ports_$corner$suffix.tsv
} else {
    set library $views/model/dmem_${corner}_$stage.lib
    set output  $views/model/${stage}_$corner$suffix.txt
    set compare $views/model/ports_${stage}_$corner$suffix.tsv
}
# A self-test reads a planted model and writes its report and table to a
# folder of its own.
if {[info exists ::env(DMEM_VIEWS_CASE_LIB)]} {
    set library $::env(DMEM_VIEWS_CASE_LIB)
    set output  $::env(DMEM_VIEWS_CASE_DIR)/model_$corner$suffix.txt
    set compare $::env(DMEM_VIEWS_CASE_DIR)/ports_$corner$suffix.tsv
}

open_report $output

# ==============================================================================
# Model in a one-instance top
# ==============================================================================

foreach file $kit([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_liberty $library

set model [get_lib_cells -quiet dmem_$corner/dmem]
check [expr {[llength $model] == 1}] "liberty/cell$tag" "cell dmem in library dmem_$corner"

# The top has the block's own port names, so ports.sdc serves it unchanged.
set wrapper [open $checks/model_top.v w]
set ports [netlist_ports $views/dmem.v]
set names {}
foreach port $ports {
    lappend names [lindex $port 0]
}
puts $wrapper "module dmem_model_top ([join $names {, }]);"
set connections {}
foreach port $ports {
    lassign $port name direction msb lsb
    puts $wrapper "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    lappend connections ".$name\($name\)"
}
puts $wrapper "  dmem block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $checks/model_top.v
set linked [expr {![catch {link_design dmem_model_top} message] && [llength [get_cells -quiet block]] == 1}]
check $linked "liberty/link$tag" "one dmem instance linked to the $corner model"
if {!$linked} {
    close_report
}

set model_pins {}
foreach pin [get_pins -of_objects [get_cells block]] {
    dict set model_pins [get_full_name $pin] 1
}
set bits [netlist_port_bits $views/dmem.v]
set absent {}
foreach bit $bits {
    set name [lindex $bit 0]
    if {![dict exists $model_pins "block/$name"]} {
        lappend absent $name
    }
}
check [expr {![llength $absent]}] "liberty/pins$tag" \
    "[llength $bits] netlist port bits, [llength $absent] without a pin of the model [lrange $absent 0 9]"

# ==============================================================================
# Port timing against the clock port edge
# ==============================================================================

# The model's arcs count from the clock pin with the clock tree delay in
# them. For an ideal clock the timer takes that delay off again by the clock
# tree path arcs, so the clocks are propagated here as in the chip.
source [file join [file dirname [info script]] ports.sdc]
set_propagated_clock [all_clocks]

# The flat netlist's slack of each port, worst and by edge of the data at
# the port: setup, hold, setup_rise, setup_fall, hold_rise, hold_fall
set kinds {setup hold setup_rise setup_fall hold_rise hold_fall}
set flat {}
set table [open $checks/ports_flat_$corner$suffix.tsv]
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 8} {
        error "ports_flat_$corner$suffix.tsv: unparsed line: $line"
    }
    dict set flat [lindex $fields 0] [lrange $fields 2 end]
}
close $table

set core_period [expr {[info exists ::env(CORE_CLK_PERIOD_PS)] ? $::env(CORE_CLK_PERIOD_PS) : 1156}]
set compared [open $compare w]
puts $compared [join [concat {port direction group} [lmap kind $kinds {list flat_$kind}] [lmap kind $kinds {list model_$kind}]] \t]
set unmatched {}
set optimistic {}
set groups {}
set pessimism {}
foreach bit $bits {
    lassign $bit name direction
    set group [port_group $name $direction]
    if {$group eq "clock"} {
        continue
    }
    set port [get_ports $name]
    set model_values {}
    foreach property {slack_max slack_min slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend model_values [picoseconds [get_property $port $property]]
    }
    if {![dict exists $flat $name]} {
        error "ports_flat_$corner$suffix.tsv has no line for $name"
    }
    set flat_values [dict get $flat $name]
    puts $compared [join [concat [list $name $direction $group] $flat_values $model_values] \t]
    lassign $flat_values flat_setup flat_hold
    lassign $model_values model_setup model_hold

    # A port timed in one view and not in the other is a missing arc.
    if {($flat_setup eq "") != ($model_setup eq "") || ($flat_hold eq "") != ($model_hold eq "")} {
        lappend unmatched $name
    }

    # The model may read less slack than the flat netlist, never more: for
    # the port's worst slack of each kind and for each edge that both time.
    # An edge that only the model times is held to the port's worst flat
    # slack of that kind.
    foreach kind $kinds flat_value $flat_values model_value $model_values {
        if {$model_value eq ""} {
            continue
        }
        set bound $flat_value
        if {$bound eq ""} {
            set bound [lindex $flat_values [expr {[string match setup* $kind] ? 0 : 1}]]
        }
        if {$bound eq ""} {
            continue
        }
        if {$model_value > $bound} {
            lappend optimistic [format "%s %s %+.2f ps" $name $kind [expr {$model_value - $bound}]]
        }
    }

    # Pessimism of the port's worst slack of each kind, flat minus model
    if {$direction eq "input"} {
        set setup_kind [expr {$group in {core_rst_n csr_rst_n} ? "reset_recovery" : "input_setup"}]
        set hold_kind  input_hold
    } else {
        set setup_kind output_setup_max_clock_to_output
        set hold_kind  output_hold_min_clock_to_output
    }
    foreach {kind flat_value model_value} [list $setup_kind $flat_setup $model_setup $hold_kind $flat_hold $model_hold] {
        if {$flat_value eq "" || $model_value eq ""} {
            continue
        }
        set difference [expr {$flat_value - $model_value}]
        if {![dict exists $pessimism $kind] || $difference > [lindex [dict get $pessimism $kind] 0]} {
            dict set pessimism $kind [list $difference $name]
        }
        if {![dict exists $pessimism $kind/least] || $difference < [lindex [dict get $pessimism $kind/least] 0]} {
            dict set pessimism $kind/least [list $difference $name]
        }
    }

    foreach {kind flat_value model_value} [list setup $flat_setup $model_setup hold $flat_hold $model_hold] {
        if {$flat_value eq "" || $model_value eq ""} {
            continue
        }
        set key [list $group $kind]
        set difference [expr {$model_value - $flat_value}]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $flat_value $model_value $difference $difference $name 1]
            continue
        }
        lassign [dict get $groups $key] flat_worst model_worst low high worst_port count
        if {abs($difference) > max(abs($low), abs($high))} {
            set worst_port $name
        }
        dict set groups $key [list [expr {min($flat_worst, $flat_value)}] [expr {min($model_worst, $model_value)}] \
            [expr {min($low, $difference)}] [expr {max($high, $difference)}] $worst_port [incr count]]
    }
}
close $compared

if {$stage eq "delivered"} {
    check [expr {![llength $optimistic]}] "liberty/bound$tag" \
        "[llength $optimistic] port slacks of the model above the flat netlist's [lrange $optimistic 0 9]"
}
foreach kind [lsort [dict keys $pessimism]] {
    if {[string match */least $kind]} {
        continue
    }
    lassign [dict get $pessimism $kind] largest largest_port
    lassign [dict get $pessimism $kind/least] least least_port
    puts $report [format "FIGURE pessimism %-7s %-33s %-5s largest %7.2f at %-20s least %7.2f at %s" \
        $condition $kind $corner $largest $largest_port $least $least_port]
}

check [expr {![llength $unmatched]}] "liberty/arcs$tag" \
    "[llength $unmatched] ports timed in only one of the flat netlist and the model [lrange $unmatched 0 9]"

# The groups and the windows at the pins are given under the nominal port
# conditions only, those of the integration notes.
if {$condition eq "nominal"} {
    # Worst slack of each group in both views, and the spread of the
    # difference (model minus flat) over the group's ports.
    foreach key [lsort [dict keys $groups]] {
        lassign $key group kind
        lassign [dict get $groups $key] flat_worst model_worst low high worst_port count
        puts $report [format "FIGURE compare %-12s %-5s %-5s ports %3d flat %9.1f model %9.1f difference %6.1f to %6.1f largest at %s" \
            [string map {" " _} $group] $kind $corner $count $flat_worst $model_worst $low $high $worst_port]
    }

    # The window at the pins, from the worst slack of each group: an input's
    # setup and hold time and an output's longest and shortest clock-to-output
    # delay, each against the clock edge at the block's clock port.
    foreach key [lsort [dict keys $groups]] {
        lassign $key group kind
        lassign [dict get $groups $key] flat_worst model_worst
        set period [expr {[regexp {^csr|\[7\]$} $group] ? 10000 : $core_period}]
        set output [regexp {outputs$|^issue_stall$|^scan_out} $group]
        if {$kind eq "setup"} {
            set label [expr {$output ? "clock_to_output_max" : "setup_time"}]
            set flat_value  [expr {$period - $flat_worst}]
            set model_value [expr {$period - $model_worst}]
        } else {
            set label [expr {$output ? "clock_to_output_min" : "hold_time"}]
            set flat_value  [expr {$output ? $flat_worst : -$flat_worst}]
            set model_value [expr {$output ? $model_worst : -$model_worst}]
        }
        puts $report [format "FIGURE window %-12s %-19s %-5s flat %8.1f model %8.1f" \
            [string map {" " _} $group] $label $corner $flat_value $model_value]
    }
}

close_report
