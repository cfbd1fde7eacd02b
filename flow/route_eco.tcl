# ==============================================================================
# route_eco.tcl                      Routed ECO on the base database (attempt)
# ==============================================================================

# Not part of make signoff: its one full run (run base-eco) stopped in the
# router's third pass with DRT-1231 on pins of nets that it had not touched,
# after 2 h 38 min, and wrote nothing. The next run has to take the wires
# off such nets as well. Only its dry run is a target (make route-eco-dry).
#
# Reads the final database of the base variant with the final report's
# extraction at both corners, mends what the routed timing shows, and writes
# DMEM_ECO_ODB:
#   1. a buffer between each input port and the logic where the port's net
#      reaches a cell that is not a buffer (sign-off's port buffer rule);
#   2. a BUFx24 for each clock driver whose register or SRAM clock pins see
#      more than DMEM_ECO_CLOCK_SLEW_PS at the slow corner;
#   3. slew repair with DMEM_ECO_SLEW_MARGIN percent of margin;
#   4. hold repair with DMEM_ECO_HOLD_MARGIN ps of margin;
#   5. legalisation of the new and resized cells only, the others locked;
#   6. incremental global routing and detailed routing of each net whose pins
#      changed or moved, with the other wires kept, and fill.
# With DMEM_ECO_DRY_RUN = 1 it stops before routing and writes nothing, so
# that the edits can be judged in a few minutes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set db    [ord::get_db]

proc eco_say {text} { puts "ECO: $text" }

proc eco_snapshot {block} {
    set result [dict create]
    foreach inst [$block getInsts] {
        dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $result
}

# Worst slacks, total negative slack and the electrical violators.
proc eco_report {title} {
    eco_say "timing $title"
    foreach command {{report_worst_slack -max} {report_worst_slack -min} {report_tns}
                     {report_check_types -max_slew -max_capacitance -violators}} {
        {*}$command
    }
}

eco_report "before the edits"

remove_fillers
set before [eco_snapshot $block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ------------------------------------------------------------------------------
# 1. Port buffers on inputs
# ------------------------------------------------------------------------------

# Clock inputs already drive the root buffer of their tree. insert_buffer
# refuses a port's net (STA-0100), so the buffer is made in odb: it takes
# every load of the port's net and is placed at the port, for legalisation.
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
    set buffer [odb::dbInst_create $block $port_master eco_port_buffer_$count]
    set inner  [odb::dbNet_create $block eco_port_net_$count]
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
    eco_say "port buffer eco_port_buffer_$count at [$bterm getName]"
    incr count
}
eco_say "$count port buffers"
global_connect

# ------------------------------------------------------------------------------
# 2. Clock drivers of slow register and SRAM clock pins
# ------------------------------------------------------------------------------

# Sign-off holds register clock pins to 60 ps at the typical corner. On the
# worst leaf of run gds-first the typical slew was 0.73 of the slow one, so
# 75 ps at the slow corner stands for about 55 ps at the typical one.
# Liberty's time unit is the picosecond, so slews read in ps.
set clock_limit $::env(DMEM_ECO_CLOCK_SLEW_PS)
set clock_master [$db findMaster BUFx24_ASAP7_75t_L]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal]} { set driver $inst; continue }
        # Only register, clock gate and SRAM clock pins count; a buffer's
        # input inside the tree does not.
        if {[string match "BUF*" [$master getName]]} { continue }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    if {$driver eq "" || $worst <= $clock_limit} { continue }
    if {![string match "BUF*" [[$driver getMaster] getName]]} { continue }
    eco_say [format "clock driver %s (%s) to BUFx24: worst clock pin %.1f ps" \
        [$driver getName] [[$driver getMaster] getName] $worst]
    $driver swapMaster $clock_master
    incr count
}
eco_say "$count clock drivers upsized"

# ------------------------------------------------------------------------------
# 3. and 4. Slew and hold
# ------------------------------------------------------------------------------

repair_design -slew_margin $::env(DMEM_ECO_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(DMEM_ECO_HOLD_MARGIN) -verbose

eco_report "after repair, the changed nets without wires"

# ------------------------------------------------------------------------------
# 5. Legalise the new and changed cells only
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
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Nets with a pin on a new, resized or moved cell lose their wires, as do the
# port nets split above.
set after [eco_snapshot $block]
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
        dict set touched [$net getName] $net
    }
}
foreach net $port_nets { dict set touched [$net getName] $net }
eco_say "[dict size $touched] nets to route again"

if {[info exists ::env(DMEM_ECO_DRY_RUN)] && $::env(DMEM_ECO_DRY_RUN)} {
    eco_say "dry run: stopped before routing, nothing written"
    exit
}

foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ------------------------------------------------------------------------------
# 6. Routing and fill
# ------------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $::env(DMEM_ECO_DRC) -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} { error "ECO: the design has unrouted nets" }

write_db $::env(DMEM_ECO_ODB)
eco_say "wrote $::env(DMEM_ECO_ODB)"
