# ==============================================================================
# scan_shift_crossed_outputs.tcl     Outputs of chains 1 and 2 swapped
# ==============================================================================

# Fails: chain 1
set first  [$block findBTerm "scan_out\[1\]"]
set second [$block findBTerm "scan_out\[2\]"]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
