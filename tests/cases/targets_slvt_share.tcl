# ==============================================================================
# targets_slvt_share.tcl             Two cells in five swapped to SLVT
# ==============================================================================

# Fails: SLVT share
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[incr count] % 5 > 1} {
        continue
    }
    set name [[$inst getMaster] getName]
    if {[regsub {_(L|R)$} $name _SL slvt_name]} {
        set slvt_master [$db findMaster $slvt_name]
        if {$slvt_master ne "NULL"} {
            $inst swapMaster $slvt_master
        }
    }
}
