# ==============================================================================
# scan_shift.tcl                     Chain walk and netlist for the shift run
# ==============================================================================

# Started by scan_shift.sh. DMEM_DATABASE names the database, which is only
# read, and DMEM_SCAN_DIR the output folder. DMEM_CHECK_CASE names a script
# that breaks the stitching after the walk, for the check's own bad inputs.

read_db $::env(DMEM_DATABASE)
set block [ord::get_db_block]
set chain_count 8

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan inputs and output ports reached from a net past buffers and
# inverters, each with the number of inverters on the way
proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [output_net $inst] $inversions
            } elseif {[string match INV* $master]} {
                lappend pending [output_net $inst] [expr {$inversions + 1}]
            }
        }
    }
    return $found
}

# ==============================================================================
# Chains as stitched
# ==============================================================================

# Every SDFH stores the inverse of SI and drives it on QN, so a flop counts
# as one inversion.
set walk [open $::env(DMEM_SCAN_DIR)/chains.txt w]
set visited [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        utl::error FLW 951 "no port scan_in\[$chain\]"
    }
    set net [$bterm getNet]
    set from "scan_in\[$chain\]"
    set length 0
    set inversions 0
    while 1 {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -exact -index 0 $loads flop]
        if {[llength $flops] > 1} {
            utl::error FLW 952 "chain $chain forks after $from"
        }
        if {[llength $flops] == 0} {
            set ends [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $loads port] "scan_out\[$chain\]"]
            if {[llength $ends] != 1} {
                utl::error FLW 953 "chain $chain ends after $from without reaching scan_out\[$chain\]"
            }
            incr inversions [lindex $ends 0 2]
            break
        }
        lassign [lindex $flops 0] kind inst path_inversions
        if {[dict exists $visited $inst]} {
            utl::error FLW 954 "[$inst getName] is reached twice, on chain $chain and chain [dict get $visited $inst]"
        }
        dict set visited $inst $chain
        incr length
        incr inversions [expr {$path_inversions + 1}]
        set from [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    utl::info FLW 955 "chain $chain: $length flops, parity [expr {$inversions % 2}]"
    puts $walk "$chain $length [expr {$inversions % 2}]"
}
close $walk

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != [dict size $visited]} {
    utl::error FLW 957 "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops are on no chain"
}

# ==============================================================================
# Bad input
# ==============================================================================

if {[info exists ::env(DMEM_CHECK_CASE)] && $::env(DMEM_CHECK_CASE) ne ""} {
    utl::info FLW 956 "case $::env(DMEM_CHECK_CASE)"
    source $::env(DMEM_CHECK_CASE)
}

# ==============================================================================
# Netlist
# ==============================================================================

# Taps, fillers and decaps have no signal pins and no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
set written 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical} {
        incr written
    }
}
utl::info FLW 958 "netlist of $written instances"
write_verilog -remove_cells $physical $::env(DMEM_SCAN_DIR)/netlist.v
