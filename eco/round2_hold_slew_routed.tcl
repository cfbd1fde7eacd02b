# ==============================================================================
# round2_hold_slew_routed.tcl        Hold, slew and port buffers, routed
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco_lib.tcl]
eco_load

set block [ord::get_db_block]
set db    [ord::get_db]

eco_report "before the edits, core_clk at $::env(CORE_CLK_PERIOD_PS) ps"

set before [eco_snapshot $block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# insert_buffer refuses a port's net (STA-0100), so the buffer is made in
# odb: it takes every load of the port's net and is placed at the pin, for
# legalisation. Clock ports already drive the root buffer of their tree.
set port_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_nets {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
    }
    if {!$direct} { continue }
    set buffer [odb::dbInst_create $block $port_master eco900_port_buffer_$count]
    set inner  [odb::dbNet_create $block eco900_port_net_$count]
    $inner setSigType SIGNAL
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend port_nets $net $inner
    eco_say "port buffer eco900_port_buffer_$count at [$bterm getName]"
    incr count
}
eco_say "$count port buffers"
global_connect

# ------------------------------------------------------------------------------
# Slew, hold and setup
# ------------------------------------------------------------------------------

# Clock nets are left to the tree, which is frozen. Setup repair runs only
# where the swaps of the round before left a miss, and removes no buffer.
repair_design -slew_margin $::env(DMEM_ECO_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(DMEM_ECO_ROUTED_HOLD_MARGIN) -verbose
if {[llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1]] > 0} {
    repair_timing -setup -setup_margin $::env(DMEM_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
}

eco_report "after repair, the changed nets without wires"

# ------------------------------------------------------------------------------
# Legalisation of the new and resized cells
# ------------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
    } else {
        incr changed
    }
}
eco_say "$changed new or resized cells"

# With no edit the input database is the round's result, and nothing is
# routed.
if {$changed == 0} {
    if {[info exists ::env(DMEM_ECO_DRY_RUN)] && $::env(DMEM_ECO_DRY_RUN)} {
        eco_say "dry run: no edit, nothing written"
        exit
    }
    file copy -force $::env(DMEM_ECO_INPUT) $::env(DMEM_ECO_OUTPUT).odb
    write_sdc -no_timestamp $::env(DMEM_ECO_OUTPUT).sdc
    file delete -force $::env(DMEM_ECO_OUTPUT).spef
    file link -hard $::env(DMEM_ECO_OUTPUT).spef $::env(DMEM_ECO_SPEF)
    eco_say "no edit: $::env(DMEM_ECO_OUTPUT).odb is the input"
    exit
}

# All fill cells are taken out before legalisation, since the die is
# routed again with no fill, as the flow routes it, and filled after
# routing. The placer reads its grid at legalisation: with the fill taken
# out after it, filler_placement saw only the holes left beside the new
# cells and placed 749 fill cells where 137,033 had stood (run
# round2-trial).
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
eco_say "$fill_removed fill cells taken out"

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Nets with a pin on a new, resized or moved cell lose their wires, as do
# the port nets split above.
set after [eco_snapshot $block]
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} { continue }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [lindex [dict get $after $name] 0]} { incr moved }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
        dict set touched [$net getName] $net
    }
}
foreach net $port_nets { dict set touched [$net getName] $net }
eco_say "$moved cells moved by legalisation, [dict size $touched] nets to route again"

if {[info exists ::env(DMEM_ECO_DRY_RUN)] && $::env(DMEM_ECO_DRY_RUN)} {
    eco_say "dry run: stopped before routing, nothing written"
    exit
}

foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

global_route -end_incremental

# The die is routed again from the global routes of this round, as the
# flow routes it: with no fill (taken out above) and no wire, bounded by
# the flow's 20 passes.
# Incremental detailed routing around the kept wires was tried on a real
# edit (run round2-trial): it stopped with DRT-1231 (a pin without an access
# point) on queue-slot flops that the edit did not touch, taking off the
# named nets' wires met a new such pin each attempt, and a second router run
# in the same session started from the 617 violations that the stopped one
# had counted and still counted 617 after its 20 passes. The router's log
# goes to a file while it runs, so that its last violation count can be read
# back; a route that ends with violations, or whose count cannot be read,
# stops the round, and its database is written beside the result for a look.
#
# Known to fail sign-off (run round2-trial, 44 cells edited): with the
# whole die routed again, hold at FF missed by 4.1 ps after the repair
# above, while equiv, frozen, electrical, drc and lvs passed. Not fit for
# use until a routed edit passes sign-off.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
eco_say "the wires of $destroyed signal and clock nets taken off"

set router_log $::env(DMEM_ECO_OUTPUT).drt.log
utl::redirectFileBegin $router_log
set failed [catch {detailed_route -output_drc $::env(DMEM_ECO_DRC) -droute_end_iter 20 -verbose 1} message]
utl::redirectFileEnd
set channel [open $router_log]
set text [read $channel]
close $channel
puts $text
if {$failed} { error "ECO: detailed routing stopped: $message" }
set counts [regexp -all -inline {Number of violations = (\d+)\.} $text]
if {[llength $counts] == 0} { error "ECO: the router's log gives no violation count" }
eco_say "detailed routing: [expr {[llength $counts] / 2}] passes, [lindex $counts end] violations left"
if {[lindex $counts end] != 0} {
    write_db $::env(DMEM_ECO_OUTPUT).unclean.odb
    error "ECO: detailed routing left [lindex $counts end] violations, database in $::env(DMEM_ECO_OUTPUT).unclean.odb"
}

filler_placement -prefix ECO900_FILL_ $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} { error "ECO: the design has unrouted nets" }

# ------------------------------------------------------------------------------
# Parasitics and result
# ------------------------------------------------------------------------------

# The database is written before extraction: extract_parasitics takes the
# router's patches (the small RECT pieces, such as M2 end caps beside V1)
# out of the wires in memory. Written after it, round 2's routed database
# held none of them, and sign-off's deck found 23,212 short V1 enclosures
# (run round2-trial); on the kit's gcd example the DEF held 507 patches
# before extraction and none after it.
write_db $::env(DMEM_ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(DMEM_ECO_OUTPUT).sdc
eco_say "wrote $::env(DMEM_ECO_OUTPUT).odb"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DMEM_ECO_OUTPUT).spef
read_spef -corner slow $::env(DMEM_ECO_OUTPUT).spef
read_spef -corner fast $::env(DMEM_ECO_OUTPUT).spef
eco_report "after routing and extraction"
