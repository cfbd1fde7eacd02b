# ==============================================================================
# scan_stitch.tcl                    Scan chains stitched by location
# ==============================================================================

# Chains 0 to 6 hold the core_clk flops in seven strips from west to east,
# chain 7 the csr_clk flops. Each chain snakes through its strip in bands, so
# every shift path is short. A synchronizer's first stage is followed straight
# by its second stage, so no chain ends on a first stage.
#
# The script runs twice. After global placement it stitches by location.
# After the clock tree it stitches again with the same strips, and inside a
# strip it keeps the flops of one clock leaf together, so most shift paths
# join two flops of one leaf and need no hold buffer.
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Driving instance of a net, or the port name where a port drives it
proc net_driver {net} {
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

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Root port of a clock pin, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind ne "inst"} {
            return $driver
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $driver]} {
            set net [input_net $driver]
        } else {
            return {}
        }
    }
    return {}
}

# Instance behind a net, past buffers and inverters
proc source_inst {net} {
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind ne "inst" || ![is_buffer $driver]} {
            return [list $kind $driver]
        }
        set net [input_net $driver]
    }
    return {none {}}
}

# Flop that a net alone feeds, through at most four single-fanout gates such
# as the synchronous reset of a synchronizer's second stage. Scan inputs do
# not count, so stitched chains are read the same way.
proc sole_successor_flop {net} {
    for {set depth 0} {$depth <= 4 && $net ne "NULL"} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return {}
        }
        set inst [[lindex $loads 0] getInst]
        if {[is_scan_flop $inst]} {
            return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : {}}]
        }
        if {[[$inst getMaster] isSequential]} {
            return {}
        }
        set net [output_net $inst]
    }
    return {}
}

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set root [clock_root $inst]
    if {$root ni {core_clk csr_clk}} {
        utl::error FLW 931 "[$inst getName] is clocked from '$root', not core_clk or csr_clk"
    }
    dict set domain $inst $root
    lappend flops $inst
}

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------

# A first stage takes its D from a flop of the other clock, past buffers only,
# and its output feeds nothing but one flop of its own clock.
set second_of [dict create]
set paired    [dict create]
foreach inst $flops {
    lassign [source_inst [[$inst findITerm D] getNet]] kind driver
    if {$kind ne "inst" || ![dict exists $domain $driver]} {
        continue
    }
    if {[dict get $domain $driver] eq [dict get $domain $inst]} {
        continue
    }
    set second [sole_successor_flop [[$inst findITerm QN] getNet]]
    if {$second eq {} || [dict get $domain $second] ne [dict get $domain $inst]} {
        continue
    }
    dict set second_of $inst $second
    dict set paired $second 1
}
utl::info FLW 932 "found [dict size $second_of] synchronizer pairs"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A unit is one flop, or a first stage with its second stage behind it.
proc units_of {flops domain clock second_of paired} {
    set units {}
    foreach inst $flops {
        if {[dict get $domain $inst] ne $clock || [dict exists $paired $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        set unit [list $inst]
        if {[dict exists $second_of $inst]} {
            lappend unit [dict get $second_of $inst]
        }
        lappend units [list $x $y $unit]
    }
    return [lsort -integer -index 0 $units]
}

# Bands of 20 rows, alternately west to east and east to west
proc snake {units band} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2 2]
    }
    return $ordered
}

# Leaves in the order in which the snake first meets them
proc leaf_groups {ordered} {
    set groups [dict create]
    foreach unit $ordered {
        set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
        dict lappend groups $leaf $unit
    }
    set regrouped {}
    dict for {leaf units} $groups {
        lappend regrouped {*}$units
    }
    return $regrouped
}

proc chain_order {units band} {
    set ordered [snake $units $band]
    if {[info exists ::dmem_clock_tree_built]} {
        set ordered [leaf_groups $ordered]
    }
    return $ordered
}

set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set core_units [units_of $flops $domain core_clk $second_of $paired]
set chains {}
set count [llength $core_units]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last  [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [chain_order [lrange $core_units $first $last] $band]
}
lappend chains [chain_order [units_of $flops $domain csr_clk $second_of $paired] $band]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Each scan port gets a buffer of its own beside the pin, as the flow's port
# buffering gives the other ports. That buffering runs before the chains
# exist, when the scan inputs drive nothing and the scan outputs are tied,
# so it passes them by. The buffers stand before the tree and its repair,
# so hold and slew repair see the port paths in both modes.
set ::dmem_port_buffer BUFx2_ASAP7_75t_R

proc place_beside_pin {inst bterm} {
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Net that the first flop of a chain reads: the output of the scan input's
# buffer, made on the first stitching and found again on the second
proc scan_input_net {block chain} {
    set name "scan_in\[$chain\]"
    set bterm [$block findBTerm $name]
    set port [$bterm getNet]
    if {$port eq "NULL"} {
        set port [odb::dbNet_create $block $name]
        $bterm connect $port
    }
    set buffer [$block findInst "scan_in_buffer_$chain"]
    if {$buffer ne "NULL"} {
        return [[$buffer findITerm Y] getNet]
    }
    set master [[ord::get_db] findMaster $::dmem_port_buffer]
    set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port
    [$buffer findITerm Y] connect $net
    place_beside_pin $buffer $bterm
    return $net
}

# Buffer between the last flop of a chain and its scan output
proc buffer_scan_output {block chain bterm previous} {
    set master [[ord::get_db] findMaster $::dmem_port_buffer]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $bterm connect $net
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    place_beside_pin $buffer $bterm
}

proc chain_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < 8} {incr chain} {
    set previous [scan_input_net $block $chain]
    set length 0
    foreach unit [lindex $chains $chain] {
        foreach inst $unit {
            [$inst findITerm SI] connect $previous
            set previous [chain_output_net $block $inst]
            incr length
        }
    }

    # On the second stitching the port's buffer (or a repair buffer after
    # it) drives the port. Its input moves to the new end of the chain, so
    # the port keeps its buffer and its net.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    lassign [net_driver [$bterm getNet]] kind driver
    if {$kind eq "inst" && [string match BUF* [[$driver getMaster] getName]]} {
        [$driver findITerm A] connect $previous
        utl::info FLW 934 "chain $chain: $length flops"
        continue
    }

    # The RTL ties each scan output low; the tie cell goes with its net.
    set tied [$bterm getNet]
    $bterm disconnect
    buffer_scan_output $block $chain $bterm $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set ties {}
        foreach iterm [$tied getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        }
        if {[llength $ties] == [llength [$tied getITerms]]} {
            odb::dbNet_destroy $tied
            foreach inst $ties {
                odb::dbInst_destroy $inst
            }
        }
    }
    utl::info FLW 933 "chain $chain: $length flops"
}
