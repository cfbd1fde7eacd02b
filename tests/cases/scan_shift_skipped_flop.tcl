# ==============================================================================
# scan_shift_skipped_flop.tcl        Chain 3 stitched past its 1000th flop
# ==============================================================================

# Fails: chain 3
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set position 1} {$position <= 1001} {incr position} {
    set flop [lindex [lsearch -inline -exact -index 0 [scan_loads $net] flop] 1]
    if {$position == 1000} {
        set skipped_input [[$flop findITerm SI] getNet]
    }
    set net [[$flop findITerm QN] getNet]
}
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect $skipped_input
