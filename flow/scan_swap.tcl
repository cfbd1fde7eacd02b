# ==============================================================================
# scan_swap.tcl                      Plain flops to SDFH scan flops
# ==============================================================================

# scan_replace fails on ASAP7, so each DFFHQN is replaced by the SDFH of equal
# drive and threshold on the database. The masters differ in pins, which
# swapMaster refuses, so the flop is made again under its own name. SE joins
# scan_en here; SI is stitched after global placement. The reset
# synchronizer flops have an asynchronous reset, which no SDFH has, and stay.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 921 "scan_en drives no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        if {[$inst isCore] && [[$inst getMaster] isSequential]} {
            dict incr kept $master_name
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        utl::error FLW 922 "no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 923 "swapped $swapped flops to SDFH"
dict for {name count} $kept {
    utl::info FLW 924 "left $count $name"
}
