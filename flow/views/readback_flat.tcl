# ==============================================================================
# readback_flat.tcl                  Netlist, SPEF and SDC read in OpenSTA
# ==============================================================================

source $::env(DMEM_VIEWS_KIT)
source [file join [file dirname [info script]] readback.tcl]
set views  $::env(DMEM_VIEWS_DIR)
set checks $::env(DMEM_VIEWS_CHECKS)
set corner $::env(DMEM_VIEWS_CORNER)
set view   $::env(DMEM_VIEWS_TIMING)

open_report $checks/flat_${corner}_$view.txt

# ==============================================================================
# Netlist and parasitics of one corner
# ==============================================================================

foreach file $kit([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_verilog $views/dmem.v
set linked [expr {![catch {link_design dmem} message] && [llength [all_inputs]]}]
check $linked "netlist/link" "dmem linked with the $corner libraries, [llength [get_cells -quiet *]] instances"
if {!$linked} {
    close_report
}

read_spef $views/dmem_$corner.spef

# A driver whose net has no load (an unread input, the output of a clock
# load cell) has no parasitics, so only loaded nets are held to it.
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> none partial]} {
    error "unparsed parasitic annotation report"
}
set loaded {}
set unresolved {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[string first / $name] >= 0} {
        set driver [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set driver [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    }
    if {![llength $driver]} {
        lappend unresolved $name
        continue
    }
    if {![llength $net]} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend loaded $name
    }
}
check [expr {![llength $loaded] && ![llength $unresolved] && !$partial}] "spef/annotated" \
    "$none drivers without parasitics, [llength $loaded] of them with a load [lrange $loaded 0 9],\
    [llength $unresolved] not found [lrange $unresolved 0 9], $partial partially annotated"

# The driver of a pin or port, traced back through buffers and inverters
# (hold buffers included): the pin of a cell of another kind, or "" at a port
proc source_pin {endpoint} {
    if {[string first / $endpoint] >= 0} {
        set pin [get_pins -quiet $endpoint]
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $endpoint]
    }
    for {set level 0} {$level < 32 && [llength $net] == 1} {incr level} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        if {![regexp {^(BUF|INV|HB)} [[[$driver instance] cell] name]]} {
            return $driver
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]]
    }
    return ""
}

# The clock gate that clocks a register through the clock buffers after it,
# or "" when none does
proc clock_gate_of {instance} {
    set source [source_pin [get_full_name $instance]/CLK]
    if {$source ne "" && [string match ICG* [[[$source instance] cell] name]]} {
        return [get_full_name [$source instance]]
    }
    return ""
}

# An endpoint that OpenSTA leaves untimed because of a clock gate: on a
# register behind one, or fed by such a register
proc gated_endpoint {endpoint} {
    if {[string first / $endpoint] >= 0} {
        set pin [get_pins -quiet $endpoint]
        if {[llength $pin] == 1 && [clock_gate_of [$pin instance]] ne ""} {
            return 1
        }
    }
    set source [source_pin $endpoint]
    return [expr {$source ne "" && [clock_gate_of [$source instance]] ne ""}]
}

# ==============================================================================
# Mode constraints, or the port timing
# ==============================================================================

if {$view ne "ports"} {
    read_sdc $views/dmem_$view.sdc

    sta::with_output_to_variable setup_problems {
        check_setup -multiple_clock -no_clock -loops -generated_clocks
    }
    check [expr {[string trim $setup_problems] eq ""}] "sdc/$view/check_setup" \
        [expr {[string trim $setup_problems] eq "" ? "no unclocked register, register on two clocks, loop or generated clock fault" \
            : [join [lrange [split [string trim $setup_problems] \n] 0 5] {; }]}]

    # OpenSTA passes no rising edge through a clock gate whose test enable
    # is held at 1, as in shift, so the registers behind the gates neither
    # launch nor capture there. Every other unconstrained endpoint fails.
    sta::with_output_to_variable unconstrained {
        check_setup -verbose -unconstrained_endpoints
    }
    set gated 0
    set other {}
    foreach line [split $unconstrained \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
            continue
        }
        if {[gated_endpoint $endpoint]} {
            incr gated
        } else {
            lappend other $endpoint
        }
    }
    set reported [expr {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count] ? $count : 0}]
    check [expr {![llength $other] && $gated == $reported}] "sdc/$view/endpoints" \
        "$reported unconstrained endpoints, $gated of them on or fed by registers behind a clock gate whose test enable is held at 1,\
        [llength $other] others [lrange $other 0 9]"
    puts $report "FIGURE gated_untimed $view $corner $gated"

    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    check [expr {$setup < 1e29 && $hold < 1e29}] "sdc/$view/timed" \
        [format "worst setup slack %.1f ps, worst hold slack %.1f ps at the %s corner" \
            [expr {$setup * 1e12}] [expr {$hold * 1e12}] $corner]
    puts $report [format "FIGURE slack %s %s setup %.1f hold %.1f" $view $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

    # Insertion delay: the arrival of the rising edge at the register clock
    # pins, midway between early and late, with clock gates and SRAM clock
    # pins left out as in the port budgets.
    foreach clock [expr {$view eq "func" ? {core_clk csr_clk} : {}}] {
        set arrivals {}
        foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
            if {[regexp {^(ICG|fakeram)} [[[$pin instance] cell] name]]} {
                continue
            }
            set late  [picoseconds [get_property $pin arrival_max_rise]]
            set early [picoseconds [get_property $pin arrival_min_rise]]
            if {$late eq "" || $early eq ""} {
                continue
            }
            lappend arrivals [expr {($late + $early) / 2.0}]
        }
        if {[llength $arrivals]} {
            set arrivals [lsort -real $arrivals]
            puts $report [format "FIGURE insertion %s %s mean %.1f earliest %.1f latest %.1f registers %d" \
                $corner $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
        }
    }
} else {

    # Port timing against the clock port edge
    source [file join [file dirname [info script]] ports.sdc]
    set_propagated_clock [all_clocks]

    set table [open $checks/ports_flat_$corner.tsv w]
    set timed 0
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in {core_clk csr_clk}} {
            continue
        }
        # An unread input has no load on its net, and so no timing.
        set direction [get_property $port direction]
        set net [get_nets -quiet $name]
        set connected [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net \
            -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"]] : 0}]
        set setup ""
        set hold  ""
        if {$connected} {
            set setup [picoseconds [get_property $port slack_max]]
            set hold  [picoseconds [get_property $port slack_min]]
        }
        puts $table "$name\t$direction\t$setup\t$hold"
        if {$setup ne ""} {
            incr timed
        }
    }
    close $table
    check [expr {$timed > 0}] "ports/flat" "$timed ports timed, in [file tail $checks/ports_flat_$corner.tsv]"
}

close_report
