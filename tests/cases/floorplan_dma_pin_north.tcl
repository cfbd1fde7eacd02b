# ==============================================================================
# floorplan_dma_pin_north.tcl        DMA request valid moved to the north edge
# ==============================================================================

# Fails: pins
set block [ord::get_db_block]
set die   [$block getDieArea]
set bpin  [lindex [[$block findBTerm dma_req_valid] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x     [$box xMin]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
