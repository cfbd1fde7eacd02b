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

# ==============================================================================
# Clock gates in shift
# ==============================================================================

# The kit's clock gate describes its rising clock edge only in its
# unconditional CLK to GCLK arc; the arc whose condition is ENA + SE (the
# gate open) is a falling arc alone. OpenSTA disables an unconditional arc
# as soon as a conditional arc between the same pins has a condition that
# case analysis makes true, so with scan_en held at 1 on the gates' SE no
# rising edge passes a gate, and the registers behind the 81 gates and the
# scan ports they feed are left untimed. The block's sign-off times them,
# since its timer keeps that arc.
#
# The written view therefore holds scan_en at 1 where the mode needs it, on
# every other load of its buffer tree, and leaves SE of the clock gates
# undecided, so that OpenSTA keeps the gate's unconditional arc and times
# the clock through it. The gates' SE checks are then the only paths from
# scan_en, which does not change while the mode holds it, and they are
# false paths. Each hold is on the highest pin of the tree whose fanout
# reaches no gate, so that the file stays short.
proc views_gate_pin {pin} {
    return [string match ICG* [[[$pin instance] cell] name]]
}

proc views_buffer_pin {pin} {
    return [regexp {^(BUF|INV|HB)} [[[$pin instance] cell] name]]
}

proc views_net_loads {net} {
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc views_buffer_output {pin} {
    return [get_nets -quiet -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
}

# 1 when the fanout of a net through buffers and inverters reaches a gate
proc views_reaches_gate {net} {
    foreach pin [views_net_loads $net] {
        if {[views_gate_pin $pin]} {
            return 1
        }
        if {[views_buffer_pin $pin] && [views_reaches_gate [views_buffer_output $pin]]} {
            return 1
        }
    }
    return 0
}

if {$mode eq "shift"} {
    set held {}
    set gates {}
    set nets [list [get_nets scan_en]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [views_net_loads $net] {
                if {[views_gate_pin $pin]} {
                    lappend gates $pin
                } elseif {[views_buffer_pin $pin] && [views_reaches_gate [views_buffer_output $pin]]} {
                    lappend next [views_buffer_output $pin]
                } else {
                    set value [sta::pin_sim_logic_value $pin]
                    if {$value ni {0 1}} {
                        error "scan_en reaches [get_full_name $pin] with the value $value in shift"
                    }
                    lappend held [list $pin $value]
                }
            }
        }
        set nets $next
    }
    if {![llength $gates]} {
        error "no clock gate found on the scan_en tree"
    }
    unset_case_analysis [get_ports scan_en]
    foreach item $held {
        lassign $item pin value
        set_case_analysis $value $pin
    }
    set_false_path -to $gates
    puts "shift: scan_en held on [llength $held] pins of its tree, SE of [llength $gates] clock gates left undecided with false paths"

    # The port references of the mode's constraints were chosen while
    # scan_en was held on the gates' SE, so the registers behind the gates
    # were left out of each clock's mean arrival. With SE undecided they are
    # clocked again: the reference is chosen anew from every register, as
    # the block's sign-off chooses it, and the written file names it.
    set chosen [array get ::clock_arrival::chosen]
    array unset ::clock_arrival::chosen
    set references {}
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        set words [at_mean_arrival $name]
        if {[lindex $words 2] ne "-reference_pin"} {
            error "shift: no reference register for $name with the clock gates open"
        }
        set before {}
        foreach {key pin} $chosen {
            if {[string match "$name,*" $key]} {
                lappend before [get_full_name $pin]
            }
        }
        if {[llength $before] != 1} {
            error "shift: [llength $before] references of $name chosen by the mode's constraints, one expected: $before"
        }
        set after [get_full_name [lindex $words 3]]
        dict set references $name [list [lindex $before 0] $after]
        puts "shift: reference of $name [lindex $before 0] with the gates held, $after with every register"
    }
}

write_sdc -no_timestamp -digits 4 $views/dmem_$mode.sdc

# The reason for the holds of shift heads the written file, and the
# references chosen from every register replace those of the held gates.
if {$mode eq "shift"} {
    set channel [open $views/dmem_$mode.sdc]
    set text [read $channel]
    close $channel
    dict for {name pair} $references {
        lassign $pair before after
        set old "-reference_pin \[get_pins {$before}\]"
        set new "-reference_pin \[get_pins {$after}\]"
        set count 0
        set start 0
        while {[set start [string first $old $text $start]] >= 0} {
            incr count
            incr start [string length $old]
        }
        set text [string map [list $old $new] $text]
        if {!$count} {
            error "shift: the written constraints name no reference $before of $name"
        }
        puts "shift: $count port delays of $name now count from $after"
    }
    set channel [open $views/dmem_$mode.sdc w]
    puts $channel "# Scan shift of dmem. scan_en is held at 1 on the scan flops through the
# loads of its buffer tree, not on its port: the kit's clock gate describes its
# rising clock edge only in an unconditional arc, which OpenSTA disables when
# case analysis makes the condition ENA + SE of the gate's falling arc true.
# SE of the clock gates is therefore left undecided and its paths are false,
# since scan_en does not change while shift holds it."
    puts -nonewline $channel $text
    close $channel
}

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
