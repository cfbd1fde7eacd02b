# ==============================================================================
# readback_flat.tcl                  Netlist, SPEF and SDC read in OpenSTA
# ==============================================================================

source $::env(DMEM_VIEWS_KIT)
source [file join [file dirname [info script]] readback.tcl]
set views  $::env(DMEM_VIEWS_DIR)
set checks $::env(DMEM_VIEWS_CHECKS)
set corner $::env(DMEM_VIEWS_CORNER)
set view   $::env(DMEM_VIEWS_TIMING)

# A self-test sources a bad case after the mode's constraints and writes
# its report to a folder of its own.
if {[info exists ::env(DMEM_VIEWS_CASE)]} {
    open_report $::env(DMEM_VIEWS_CASE_DIR)/flat_${corner}_$view.txt
} else {
    open_report $checks/flat_${corner}_$view.txt
}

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

# ==============================================================================
# Mode constraints, or the port timing
# ==============================================================================

if {![string match ports* $view]} {
    read_sdc $views/dmem_$view.sdc
    if {[info exists ::env(DMEM_VIEWS_CASE)]} {
        source $::env(DMEM_VIEWS_CASE)
    }

    sta::with_output_to_variable setup_problems {
        check_setup -multiple_clock -no_clock -loops -generated_clocks
    }
    check [expr {[string trim $setup_problems] eq ""}] "sdc/$view/check_setup" \
        [expr {[string trim $setup_problems] eq "" ? "no unclocked register, register on two clocks, loop or generated clock fault" \
            : [join [lrange [split [string trim $setup_problems] \n] 0 5] {; }]}]

    # Every endpoint is timed in both modes, the registers behind the clock
    # gates in shift among them.
    sta::with_output_to_variable unconstrained {
        check_setup -verbose -unconstrained_endpoints
    }
    set endpoints {}
    foreach line [split $unconstrained \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
            lappend endpoints $endpoint
        }
    }
    set reported [expr {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count] ? $count : 0}]
    check [expr {!$reported && ![llength $endpoints]}] "sdc/$view/endpoints" \
        "$reported unconstrained endpoints [lrange $endpoints 0 9]"
    puts $report "FIGURE unconstrained $view $corner $reported"

    # Worst slack of the mode against the whole sign-off of the same
    # database, which times the block flat with its own reading of the kit
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    check [expr {$setup < 1e29 && $hold < 1e29}] "sdc/$view/timed" \
        [format "worst setup slack %.1f ps, worst hold slack %.1f ps at the %s corner" \
            [expr {$setup * 1e12}] [expr {$hold * 1e12}] $corner]
    puts $report [format "FIGURE slack %s %s setup %.1f hold %.1f" $view $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

    package require json
    set signoff_report $::env(DMEM_VIEWS_SIGNOFF)
    set scene [dict get {slow SS fast FF} $corner]
    set figures {}
    if {![catch {open $signoff_report} channel]} {
        set text [read $channel]
        close $channel
        if {[catch {::json::json2dict $text} parsed] == 0 && [dict exists $parsed figures]} {
            set figures [dict get $parsed figures]
        }
    }
    set setup_key setup_slack_${view}_${scene}_ns
    set hold_key  hold_slack_${view}_${scene}_ns
    if {![dict exists $figures $setup_key] || ![dict exists $figures $hold_key]} {
        check 0 "sdc/$view/signoff" "no $setup_key and $hold_key in $signoff_report"
    } else {
        set signoff_setup [expr {[dict get $figures $setup_key] * 1000.0}]
        set signoff_hold  [expr {[dict get $figures $hold_key] * 1000.0}]
        set setup_ps [expr {$setup * 1e12}]
        set hold_ps  [expr {$hold * 1e12}]
        check [expr {abs($setup_ps - $signoff_setup) <= 2.0 && abs($hold_ps - $signoff_hold) <= 2.0}] "sdc/$view/signoff" \
            [format "worst setup %.2f ps against sign-off's %.2f ps, worst hold %.2f ps against %.2f ps at %s, within 2 ps each" \
                $setup_ps $signoff_setup $hold_ps $signoff_hold $scene]
        puts $report [format "FIGURE signoff %s %s setup %.2f %.2f hold %.2f %.2f" $view $corner \
            $setup_ps $signoff_setup $hold_ps $signoff_hold]
    }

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

    # Port timing against the clock port edge, under the port conditions
    # that the view names: ports (nominal), ports-strong or ports-weak
    set condition [expr {$view eq "ports" ? "nominal" : [string range $view 6 end]}]
    set suffix    [expr {$condition eq "nominal" ? "" : "-$condition"}]
    set ::env(DMEM_VIEWS_PORTS) $condition
    source [file join [file dirname [info script]] ports.sdc]
    set_propagated_clock [all_clocks]

    set table [open $checks/ports_flat_$corner$suffix.tsv w]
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
        # The port's worst slack of each kind, then that of each edge of the
        # data at the port, rising and falling
        set values {}
        foreach property {slack_max slack_min slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend values [expr {$connected ? [picoseconds [get_property $port $property]] : ""}]
        }
        set setup [lindex $values 0]
        puts $table [join [concat [list $name $direction] $values] \t]
        if {$setup ne ""} {
            incr timed
        }
    }
    close $table
    check [expr {$timed > 0}] "ports/flat[expr {$suffix eq "" ? "" : "/$condition"}]" \
        "$timed ports timed, in [file tail $checks/ports_flat_$corner$suffix.tsv]"
}

close_report
