# ==============================================================================
# check_floorplan.tcl                Floorplan, pin and scan targets
# ==============================================================================

# Run through the flow's 'run' target, so the flow's settings are in the
# environment. DMEM_CHECK_CASE names a script that alters the settings or the
# databases before the checks, for the check's own bad inputs.

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]

if {[info exists ::env(DMEM_CHECK_CASE)] && $::env(DMEM_CHECK_CASE) ne ""} {
    puts "case $::env(DMEM_CHECK_CASE)"
    source $::env(DMEM_CHECK_CASE)
}

# ==============================================================================
# Targets
# ==============================================================================

set target_utilization 0.56
set utilization_margin 0.01
set aspect_limit       1.2
set top_signal_layer   M7
set supply_pin_layer   M9
set supply_layers      {M8 M9}
set north_layer        M5
set south_layer        M5
set west_layer         M6
set sram_master        fakeram_256x64
set chain_count        8

set failures 0

proc result {item problems} {
    upvar #0 failures failures
    if {[llength $problems]} {
        incr failures
        foreach problem [lrange $problems 0 19] {
            puts "FAIL $item: $problem"
        }
        if {[llength $problems] > 20} {
            puts "FAIL $item: [expr {[llength $problems] - 20}] more"
        }
    } else {
        puts "PASS $item"
    }
}

proc microns {value} {
    upvar #0 dbu dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc master_area {inst} {
    upvar #0 dbu dbu
    set master [$inst getMaster]
    return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc box_area {box} {
    upvar #0 dbu dbu
    return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# ==============================================================================
# Utilization and outline
# ==============================================================================

# At floorplan the core holds the scan netlist, taps and SRAMs. The hold
# buffers and the repair allowance of the flow settings come on top, and the
# sum must be 56% within one point: the outline steps by 2.16 um in height and
# the tap count is estimated, which moves the figure by up to half a point,
# and a netlist grown by 2% since the outline was set must show.
set problems {}
set core [$floorplan getCoreArea]
set used 0.0
set flops 0
set sram_inputs 0
foreach inst [$floorplan getInsts] {
    set used [expr {$used + [master_area $inst]}]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
    if {[[$inst getMaster] getName] eq $sram_master} {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
                incr sram_inputs
            }
        }
    }
}
set buffer [$floorplan_db findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight]) / $dbu / $dbu}]
set hold [expr {($sram_inputs * $::env(DMEM_SRAM_HOLD_BUFFERS) + $flops * $::env(DMEM_SCAN_HOLD_BUFFERS)) * $buffer_area}]
set macro_area 0.0
foreach inst [$floorplan getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [master_area $inst]}]
    }
}
set cells [expr {$used - $macro_area}]
set planned [expr {($used + $hold + $::env(DMEM_REPAIR_ALLOWANCE) * ($cells + $hold)) / [box_area $core]}]
set measured [expr {$used / [box_area $core]}]
puts [format "utilization at floorplan %.1f%%, planned with hold buffers and repair %.1f%%" \
    [expr {100 * $measured}] [expr {100 * $planned}]]
if {abs($planned - $target_utilization) > $utilization_margin} {
    lappend problems [format "planned utilization %.1f%% is not within 1 point of 56%%" [expr {100 * $planned}]]
}

set placed_used 0.0
foreach inst [$block getInsts] {
    set placed_used [expr {$placed_used + [master_area $inst]}]
}
set placed [expr {$placed_used / [box_area [$block getCoreArea]]}]
puts [format "utilization after placement %.1f%%" [expr {100 * $placed}]]
if {$placed > $target_utilization + $utilization_margin} {
    lappend problems [format "placed utilization %.1f%% is above 57%%" [expr {100 * $placed}]]
}
result utilization $problems

set problems {}
set core [$block getCoreArea]
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set aspect [expr {max($width, $height) / double(min($width, $height))}]
puts [format "core %s x %s um, aspect ratio %.3f" [microns $width] [microns $height] $aspect]
if {$aspect > $aspect_limit} {
    lappend problems [format "aspect ratio %.3f is above 1.2" $aspect]
}
result aspect_ratio $problems

# ==============================================================================
# SRAM columns
# ==============================================================================

# West to east: A1 mirrored, B1, A2 mirrored, B2, each of four SRAMs from the
# core's bottom edge to its top edge; banks 0 to 7 in A1 and B1, 8 to 15 in
# A2 and B2.
set problems {}
set columns [dict create]
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    incr srams
    dict lappend columns [[$inst getBBox] xMin] $inst
}
if {$srams != 16} {
    lappend problems "found $srams SRAMs, not 16"
}
if {[dict size $columns] != 4} {
    lappend problems "found [dict size $columns] SRAM columns, not 4"
} else {
    lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_step
    foreach x [lsort -integer [dict keys $columns]] name {A1 B1 A2 B2} orient {MY R0 MY R0} banks {{0 7} {0 7} {8 15} {8 15}} {
        set column [dict get $columns $x]
        if {[llength $column] != 4} {
            lappend problems "column $name holds [llength $column] SRAMs"
        }
        set low  [$core yMax]
        set high [$core yMin]
        foreach inst $column {
            set box [$inst getBBox]
            set low  [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
            if {[$inst getOrient] ne $orient} {
                lappend problems "[$inst getName] in column $name is [$inst getOrient], not $orient"
            }
            regexp {\\?\[(\d+)\\?\]} [$inst getName] -> bank
            lassign $banks first last
            if {$bank < $first || $bank > $last} {
                lappend problems "bank $bank stands in column $name"
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                    continue
                }
                set pin [$iterm getBBox]
                if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_step} {
                    lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
                    break
                }
            }
        }
        if {$low != [$core yMin] || $high != [$core yMax]} {
            lappend problems "column $name spans [microns $low] to [microns $high] um, not the core height"
        }
    }
    set west [lindex [lsort -integer [dict keys $columns]] 0]
    set east [[lindex [dict get $columns [lindex [lsort -integer [dict keys $columns]] end]] 0] getBBox]
    if {$west != [$core xMin] || [$east xMax] != [$core xMax]} {
        lappend problems "columns A1 and B2 are not on the core's west and east edges"
    }
}
result sram_columns $problems

# ==============================================================================
# Keep-outs
# ==============================================================================

set problems {}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
if {$halo_x < $dbu || $halo_y < $dbu} {
    lappend problems "SRAM halo of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um is under 1 um"
}
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout lx ly ux uy
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
            lappend problems "[$inst getName] lies in an SRAM keep-out"
            break
        }
    }
}
result keepouts $problems

# ==============================================================================
# Pins
# ==============================================================================

# North over the centre and both channels, south under the centre, west over
# column A1.
set problems {}
set die [$block getDieArea]
set sides {
    north {core_clk core_rst_n req0_* req1_* issue_stall ret0_* ret1_*}
    south {dma_*}
    west  {csr_* scan_*}
}
set column_x [lsort -integer [dict keys $columns]]
set channels_lx [[lindex [dict get $columns [lindex $column_x 0]] 0] getBBox]
set channels_lx [$channels_lx xMax]
set channels_ux [lindex $column_x 3]
set centre_lx [[lindex [dict get $columns [lindex $column_x 1]] 0] getBBox]
set centre_lx [$centre_lx xMax]
set centre_ux [lindex $column_x 2]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    dict for {candidate patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $candidate
            }
        }
    }
    if {$side eq ""} {
        lappend problems "$name has no side in the plan"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend problems "$name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
        north {
            if {[$box yMax] != [$die yMax] || $layer ne $north_layer || $x < $channels_lx || $x > $channels_ux} {
                lappend problems "$name at ([microns $x], [microns $y]) on $layer is not north over the centre and channels on $north_layer"
            }
        }
        south {
            if {[$box yMin] != [$die yMin] || $layer ne $south_layer || $x < $centre_lx || $x > $centre_ux} {
                lappend problems "$name at ([microns $x], [microns $y]) on $layer is not south under the centre on $south_layer"
            }
        }
        west {
            if {[$box xMin] != [$die xMin] || $layer ne $west_layer} {
                lappend problems "$name at ([microns $x], [microns $y]) on $layer is not west on $west_layer"
            }
        }
    }
}
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
if {$clock_x < $centre_lx || $clock_x > $centre_ux} {
    lappend problems "core_clk enters at x [microns $clock_x] um, outside the centre"
}
result pins $problems

# ==============================================================================
# Layers
# ==============================================================================

# Signals on M1 to M7; M8 and M9 carry supply only, and the supply pins are
# on M9.
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
    lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_signal_layer"
}
foreach layer [list $::env(IO_PLACER_H) $::env(IO_PLACER_V)] {
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        lappend problems "pins are placed on $layer"
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        lappend problems "no $supply net"
        continue
    }
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {[dict keys $layers] ne [list $supply_pin_layer]} {
        lappend problems "$supply pins are on [dict keys $layers], not $supply_pin_layer only"
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {!$supply && $layer in $supply_layers} {
                lappend problems "signal net [$net getName] has a special wire on $layer"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {!$supply && [$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
                    lappend problems "pin [$bterm getName] is on [$layer getName]"
                }
            }
        }
    }
}
foreach supply {VDD VSS} {
    set found {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            dict set found [[$wire getTechLayer] getName] 1
        }
    }
    foreach layer {M7 M8 M9} {
        if {![dict exists $found $layer]} {
            lappend problems "$supply has no straps on $layer"
        }
    }
}
result layers $problems

# ==============================================================================
# Scan
# ==============================================================================

# Every flop but the reset synchronizer stages is an SDFH on one of eight
# chains from scan_in to scan_out: chains 0 to 6 of core_clk flops, chain 7 of
# csr_clk flops, none ending on a synchronizer's first stage.
set problems {}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    return {none {}}
}

proc pin_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Port or instance that drives a pin, past buffers and inverters; clock gates
# are passed too when following a clock.
proc origin_of {iterm {through_gates 0}} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind ne "inst"} {
            return [list $kind $driver]
        }
        if {$through_gates && [string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $driver]} {
            set net [pin_net $driver in]
        } else {
            return [list inst $driver]
        }
    }
    return {none {}}
}

# Scan inputs and ports reached from a net, past buffers and inverters
proc scan_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list inst $inst]
            } elseif {[is_buffer $inst]} {
                lappend pending [pin_net $inst out]
            }
        }
    }
    return $found
}

set clock_of [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        if {![string match DFFASR* $master]} {
            lappend problems "[$inst getName] is a $master, not a scan flop"
        }
        continue
    }
    if {![string match SDFH* $master]} {
        continue
    }
    lassign [origin_of [$inst findITerm CLK] 1] kind root
    dict set clock_of $inst $root
    lassign [origin_of [$inst findITerm SE]] kind enable
    if {$kind ne "port" || $enable ne "scan_en"} {
        lappend problems "[$inst getName]/SE is not driven from scan_en"
    }
}

set reset_stages 0
foreach inst [$block getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
        incr reset_stages
    }
}
if {$reset_stages != 4} {
    lappend problems "found $reset_stages unscanned reset synchronizer stages, not 4"
}

# A first stage takes D from a flop of the other clock, past buffers only.
proc first_stage {inst clock_of} {
    lassign [origin_of [$inst findITerm D]] kind source
    return [expr {$kind eq "inst" && [dict exists $clock_of $source] &&
        [dict get $clock_of $source] ne [dict get $clock_of $inst]}]
}

set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain == 7 ? "csr_clk" : "core_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last {}
    set length 0
    while 1 {
        set sinks [scan_sinks $net]
        set next [lsearch -all -inline -index 0 $sinks inst]
        if {[llength $next] > 1} {
            lappend problems "chain $chain forks after [expr {$last eq {} ? "scan_in\[$chain\]" : [$last getName]}]"
            break
        }
        if {[llength $next] == 0} {
            if {[lsearch -exact $sinks [list port "scan_out\[$chain\]"]] < 0} {
                lappend problems "chain $chain does not reach scan_out\[$chain\]"
            } elseif {$last ne {} && [first_stage $last $clock_of]} {
                lappend problems "chain $chain ends on synchronizer first stage [$last getName]"
            }
            break
        }
        set inst [lindex $next 0 1]
        if {[dict exists $on_chain $inst]} {
            lappend problems "[$inst getName] is on chain $chain and chain [dict get $on_chain $inst]"
            break
        }
        dict set on_chain $inst $chain
        if {[dict get $clock_of $inst] ne $clock} {
            lappend problems "[$inst getName] on chain $chain is clocked by [dict get $clock_of $inst]"
        }
        set last $inst
        incr length
        set net [pin_net $inst out]
    }
    puts "chain $chain: $length flops"
}
if {[dict size $on_chain] != [dict size $clock_of]} {
    lappend problems "[expr {[dict size $clock_of] - [dict size $on_chain]}] scan flops are on no chain"
}
result scan $problems

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures} {
    puts "check-floorplan: $failures targets missed"
    exit 1
}
puts "check-floorplan: every target met"
