# ==============================================================================
# macro_place.tcl                    SRAM columns and bank channels
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
set core  [$block getCoreArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc on_grid {value step} {
    return [expr {round($value / $step) * $step}]
}

proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

# ------------------------------------------------------------------------------
# SRAMs by bank number
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        utl::error FLW 901 "SRAM [$inst getName] carries no bank number"
    }
    dict set srams $bank $inst
}
if {[lsort -integer [dict keys $srams]] ne [list 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15]} {
    utl::error FLW 902 "expected SRAMs of banks 0 to 15, found [lsort -integer [dict keys $srams]]"
}

set master [[dict get $srams 0] getMaster]
set sram_width  [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Column positions
# ------------------------------------------------------------------------------

# A1 and B2 sit on the core's west and east edges. The channels take the
# width written by the core sizing, and the centre takes what is left.
set channel_width [on_grid $::env(DMEM_CHANNEL_WIDTH) $site_width]

set column_x [dict create]
dict set column_x A1 $core_lx
dict set column_x B1 [expr {$core_lx + $sram_width + $channel_width}]
dict set column_x B2 [expr {$core_ux - $sram_width}]
dict set column_x A2 [expr {$core_ux - 2 * $sram_width - $channel_width}]

foreach column {B1 A2} {
    dict set column_x $column [expr {$core_lx + [on_grid [expr {[dict get $column_x $column] - $core_lx}] $site_width]}]
}

set centre_width [expr {[dict get $column_x A2] - [dict get $column_x B1] - $sram_width}]
utl::info FLW 903 [format "channels %.3f um, centre %.3f um" $channel_width $centre_width]

# Pins of an A column face east after mirroring, those of a B column west.
set column_orient {A1 MY B1 R0 A2 MY B2 R0}
set column_banks  {A1 {0 1 2 3} B1 {4 5 6 7} A2 {8 9 10 11} B2 {12 13 14 15}}

# ------------------------------------------------------------------------------
# Rows within a column
# ------------------------------------------------------------------------------

# Top and bottom SRAMs are flush with the core edges, the other two spread
# between them, lowest bank number to the north. The core edges and the
# middle two stand on a step that is both a row edge and an M4 track, and the
# SRAM is a whole number of M4 pitches high, so every pin lies on a track.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_pitch   [[[ord::get_db_tech] findLayer M4] getPitch]
set step [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch] / double($dbu)}]

set span [expr {($core_uy - $core_ly - $sram_height) / 3.0}]
set row_y [list [expr {$core_uy - $sram_height}]]
foreach slot {1 2} {
    lappend row_y [expr {$core_ly + [on_grid [expr {(3 - $slot) * $span}] $step]}]
}
lappend row_y $core_ly

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

foreach {column orient} $column_orient {
    foreach bank [dict get $column_banks $column] y $row_y {
        set inst [dict get $srams $bank]
        set x [on_grid [dict get $column_x $column] $grid]
        set y [on_grid $y $grid]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}
