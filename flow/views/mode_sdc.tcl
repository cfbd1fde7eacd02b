# ==============================================================================
# mode_sdc.tcl                       Mode constraints as written after the tree
# ==============================================================================

source $::env(DMEM_VIEWS_KIT)
set views $::env(DMEM_VIEWS_DIR)
set mode  $::env(DMEM_VIEWS_MODE)

# ==============================================================================
# Design, both corners and their parasitics
# ==============================================================================

define_corners slow fast
foreach corner {slow fast} {
    set key [string toupper $corner]_LIB_FILES
    foreach file $kit($key) {
        read_liberty -corner $corner $file
    }
}

read_db $::env(DMEM_VIEWS_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner $views/dmem_$corner.spef
}

# ==============================================================================
# Mode constraints
# ==============================================================================

# The port budgets count from the register nearest the mean clock arrival,
# which the project's SDC finds on the propagated tree. The timer writes the
# result as plain commands with that register's clock pin as reference.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints $mode.sdc]
write_sdc -no_timestamp -digits 4 $views/dmem_$mode.sdc

# ==============================================================================
# Constraints for the timing model
# ==============================================================================

# write_timing_model counts an input's driving cell into that port's arcs,
# and the chip adds its own driver again (25 ps at a clock port, 70 ps at a
# scan input), so the model is written without any. Each data input gets
# instead the transition that the BUFx2 of the constraints gives it at the
# model's corner.
if {$mode eq "func"} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    set input [open $views/dmem_$mode.sdc]
    set common {}
    set driven {}
    while {[gets $input line] >= 0} {
        if {[string match "set_driving_cell *" $line]} {
            if {![regexp {\[get_ports \{([^\}]*)\}\]\s*$} $line -> ports]} {
                error "unparsed driving cell line: $line"
            }
            lappend driven {*}$ports
            continue
        }
        lappend common $line
    }
    close $input

    set missing {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $driven} {
            lappend missing [get_full_name $port]
        }
    }
    if {[llength $missing]} {
        error "inputs without a driving cell in the functional constraints: $missing"
    }

    # Slews at the port pins, rise and fall as min:max in ps
    set pattern {^\s*(\S+)\s+\^\s+([-0-9.]+):([-0-9.]+)\s+v\s+([-0-9.]+):([-0-9.]+)\s*$}
    foreach corner {slow fast} {
        set output [open $views/dmem_model_$corner.sdc w]
        puts $output [join $common \n]
        puts $output "# Input transitions of the $corner corner, from the driving cells of dmem_func.sdc"
        set count 0
        foreach port $driven {
            if {$port in $clock_ports} {
                continue
            }
            sta::with_output_to_variable slews [list report_slews -scenes $corner -digits 3 $port]
            if {![regexp $pattern [string trim $slews] -> name rise_min rise_max fall_min fall_max] || $name ne $port} {
                error "unparsed slew report of $port at the $corner corner: $slews"
            }
            foreach {edge bound value} [list rise min $rise_min rise max $rise_max fall min $fall_min fall max $fall_max] {
                puts $output "set_input_transition -$edge -$bound $value \[get_ports {$port}\]"
            }
            incr count
        }
        close $output
        puts "model constraints of the $corner corner: driving cells removed from [llength $driven] inputs, transitions set on $count"
    }
}
