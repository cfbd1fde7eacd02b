# ==============================================================================
# flow_check.tcl                     Landing check of the placed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL $message"
}

# ==============================================================================
# Constraints that match nothing
# ==============================================================================

# Each object query in the SDC must find something, so an empty answer is
# made an error while the flow's SDC is read again.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sta_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [sta_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

if {[catch {read_sdc $::env(DMEM_SDC)} message]} {
    fail "sdc: $message"
}

# DMEM_CHECK_CASE names a script of the check's own bad inputs, read here
# as if it were part of the SDC.
if {[info exists ::env(DMEM_CHECK_CASE)] && $::env(DMEM_CHECK_CASE) ne ""} {
    puts "case $::env(DMEM_CHECK_CASE)"
    if {[catch {source $::env(DMEM_CHECK_CASE)} message]} {
        fail "sdc: $message"
    }
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename sta_$command $command
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ==============================================================================
# Unconstrained endpoints
# ==============================================================================

sta::with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
    fail "check_setup:\n$setup_report"
}

# An endpoint with one constrained path is not reported unconstrained, so
# every port is also held to having its own delay, as written back by the
# timer.
set written [file join $::env(OBJECTS_DIR) flow_check.sdc]
write_sdc -no_timestamp $written
set delayed {}
set channel [open $written]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_(input|output)_delay} $line -> direction]} {
        foreach {-> name} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
            dict set delayed $direction,$name 1
        }
    }
}
close $channel
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
    }
}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name ni $clocks && ![dict exists $delayed input,$name]} {
        fail "unconstrained: input $name has no input delay"
    }
}
foreach port [all_outputs] {
    set name [get_name $port]
    if {![dict exists $delayed output,$name]} {
        fail "unconstrained: output $name has no output delay"
    }
}

sta::with_output_to_variable unconstrained {
    report_checks -unconstrained -path_delay max -format end -group_path_count 20
}
if {[regexp {group unconstrained} $unconstrained]} {
    fail "unconstrained: paths without a required time\n$unconstrained"
}

# ==============================================================================
# Macros
# ==============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is [$inst getOrient], so its pins leave the left or right edge"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
            [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Pins face a channel: the side with the pins must not be the core edge.
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0" && [$box xMin] == [$core xMin]} {
        fail "macro [$inst getName] faces its pins into the west core edge"
    }
    if {[$inst getOrient] eq "MY" && [$box xMax] == [$core xMax]} {
        fail "macro [$inst getName] faces its pins into the east core edge"
    }
}

# ==============================================================================
# Supplies
# ==============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply: pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "supply: $open_supplies pins in all are not on a supply net"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

# ==============================================================================
# Placement
# ==============================================================================

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures} {
    puts "flow-check: $failures failures"
    exit 1
}
puts "flow-check: passed"
