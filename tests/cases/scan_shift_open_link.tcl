# ==============================================================================
# scan_shift_open_link.tcl           Scan input of one chain 5 flop left open
# ==============================================================================

# Fails: chain 5
set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set position 1} {$position <= 500} {incr position} {
    set flop [lindex [lsearch -inline -exact -index 0 [scan_loads $net] flop] 1]
    set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
