# ==============================================================================
# readback_model.tcl                 Timing model against the flat netlist
# ==============================================================================

source $::env(DMEM_VIEWS_KIT)
source [file join [file dirname [info script]] readback.tcl]
set views  $::env(DMEM_VIEWS_DIR)
set checks $::env(DMEM_VIEWS_CHECKS)
set corner $::env(DMEM_VIEWS_CORNER)

open_report $checks/model_$corner.txt

# ==============================================================================
# Model in a one-instance top
# ==============================================================================

foreach file $kit([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_liberty $views/dmem_$corner.lib

set model [get_lib_cells -quiet dmem_$corner/dmem]
check [expr {[llength $model] == 1}] "liberty/cell" "cell dmem in library dmem_$corner"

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
check $linked "liberty/link" "one dmem instance linked to the $corner model"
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
check [expr {![llength $absent]}] "liberty/pins" \
    "[llength $bits] netlist port bits, [llength $absent] without a pin of the model [lrange $absent 0 9]"

# ==============================================================================
# Port timing against the clock port edge
# ==============================================================================

# The model's arcs count from the clock pin with the clock tree delay in
# them. For an ideal clock the timer takes that delay off again by the clock
# tree path arcs, so the clocks are propagated here as in the chip.
source [file join [file dirname [info script]] ports.sdc]
set_propagated_clock [all_clocks]

set flat {}
set table [open $checks/ports_flat_$corner.tsv]
while {[gets $table line] >= 0} {
    lassign [split $line \t] name direction setup hold
    dict set flat $name [list $direction $setup $hold]
}
close $table

set core_period [expr {[info exists ::env(CORE_CLK_PERIOD_PS)] ? $::env(CORE_CLK_PERIOD_PS) : 1156}]
set compared [open $checks/ports_$corner.tsv w]
puts $compared "port\tdirection\tgroup\tflat_setup_ps\tmodel_setup_ps\tflat_hold_ps\tmodel_hold_ps"
set unmatched {}
set groups {}
foreach bit $bits {
    lassign $bit name direction
    set group [port_group $name $direction]
    if {$group eq "clock"} {
        continue
    }
    set port [get_ports $name]
    set model_setup [picoseconds [get_property $port slack_max]]
    set model_hold  [picoseconds [get_property $port slack_min]]
    lassign [dict get $flat $name] flat_direction flat_setup flat_hold
    puts $compared "$name\t$direction\t$group\t$flat_setup\t$model_setup\t$flat_hold\t$model_hold"

    # A port timed in one view and not in the other is a missing arc.
    if {($flat_setup eq "") != ($model_setup eq "") || ($flat_hold eq "") != ($model_hold eq "")} {
        lappend unmatched $name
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

check [expr {![llength $unmatched]}] "liberty/arcs" \
    "[llength $unmatched] ports timed in only one of the flat netlist and the model [lrange $unmatched 0 9]"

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

close_report
