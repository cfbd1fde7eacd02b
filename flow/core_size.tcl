# ==============================================================================
# core_size.tcl                      Core outline from the synthesized netlist
# ==============================================================================

# Run through the flow's 'run' target, so every setting is in the environment.
read_db $::env(RESULTS_DIR)/1_synth.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_of {master dbu} {
    return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

proc lcm {a b} {
    set x $a
    set y $b
    while {$y} {
        lassign [list $y [expr {$x % $y}]] x y
    }
    return [expr {$a / $x * $b}]
}

# ==============================================================================
# Cell area of the scan netlist
# ==============================================================================

set cell_area   0.0
set macro_area  0.0
set scan_delta  0.0
set flops       0
set cells       0
set sram_inputs 0
set sram        {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master $dbu]}]
        set sram $master
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
                incr sram_inputs
            }
        }
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [area_of $master $dbu]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set scan_delta [expr {$scan_delta + [area_of $scan $dbu] - [area_of $master $dbu]}]
        incr flops
    }
}

# ==============================================================================
# Allowances
# ==============================================================================

set buffer_area [area_of [$db findMaster $::env(HOLD_BUF_CELL)] $dbu]
set sram_hold   [expr {$sram_inputs * $::env(DMEM_SRAM_HOLD_BUFFERS) * $buffer_area}]
set shift_hold  [expr {$flops * $::env(DMEM_SCAN_HOLD_BUFFERS) * $buffer_area}]
set scan_cells  [expr {$cell_area + $scan_delta}]
set repair      [expr {$::env(DMEM_REPAIR_ALLOWANCE) * ($scan_cells + $sram_hold + $shift_hold)}]
set placed      [expr {$scan_cells + $sram_hold + $shift_hold + $repair}]

# ==============================================================================
# Outline
# ==============================================================================

# Height steps by the least common multiple of row height and M4 pitch, width
# by that of site width and M5 pitch, so the SRAM pins and the die edges lie
# on tracks. Taps follow from the outline, so it is sized twice.
set tech  [ord::get_db_tech]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set y_step [expr {[lcm [$site getHeight] [[$tech findLayer M4] getPitch]] / double($dbu)}]
set x_step [expr {[lcm [$site getWidth]  [[$tech findLayer M5] getPitch]] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set tap_area   [area_of [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set sram_width  [expr {[$sram getWidth]  / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set target     $::env(DMEM_TARGET_UTILIZATION)

# Four SRAMs and three gaps of two halos and 20 rows must fit in the height.
set least_height [expr {4 * $sram_height + 3 * (2 * $::env(MACRO_ROWS_HALO_Y) + 20 * $row_height)}]

set taps 0
foreach pass {1 2} {
    set core_area [expr {($placed + $taps * $tap_area + $macro_area) / $target}]
    set height [expr {max(sqrt($core_area), $least_height)}]
    set height [expr {ceil($height / $y_step - 1e-9) * $y_step}]
    set width  [expr {round($core_area / $height / $x_step) * $x_step}]

    # Taps stand 25 um apart, staggered over two rows, and each of the three
    # row segments beside the SRAM columns has two end caps.
    set rows [expr {round($height / $row_height)}]
    set taps [expr {int($rows * (ceil($width / 50.0) + 6))}]
}

set aspect [expr {$height / $width}]
if {$aspect > 1.2 || $aspect < 1 / 1.2} {
    utl::error FLW 941 [format "aspect ratio %.3f is beyond 1.2" $aspect]
}
set utilization [expr {($placed + $taps * $tap_area + $macro_area) / ($width * $height)}]

# The channels take the architecture's first share of the width beside the
# SRAM columns, 34 um of 126 um each, and the centre the rest.
set free_width    [expr {$width - 4 * $sram_width}]
set channel_width [expr {round($free_width * 34.0 / 126.0 / $x_step) * $x_step}]

set margin $y_step

# ==============================================================================
# Output
# ==============================================================================

set netlist [file join $::env(RESULTS_DIR) 1_2_yosys.v]
set digest  [lindex [exec sha1sum $netlist] 0]

set rule "# [string repeat = 78]"
set lines [list $rule [format "# %-34s %s" core_area.mk "Core outline, generated"] $rule ""]
lappend lines "# Written by flow/core_size.tcl from the synthesized netlist; rerun with 'make core-size'."
lappend lines "# Netlist sha1 [string range $digest 0 11], $cells cells, $flops flops."
lappend lines "#"
lappend lines [format "#   %-34s %10.1f um2" "cells as synthesized"            $cell_area]
lappend lines [format "#   %-34s %10.1f um2" "scan flop swap"                  $scan_delta]
lappend lines [format "#   %-34s %10.1f um2" "hold buffers at SRAM inputs"     $sram_hold]
lappend lines [format "#   %-34s %10.1f um2" "hold buffers on shift paths"     $shift_hold]
lappend lines [format "#   %-34s %10.1f um2" "repair allowance"                $repair]
lappend lines [format "#   %-34s %10.1f um2" "taps and end caps ($taps)"       [expr {$taps * $tap_area}]]
lappend lines [format "#   %-34s %10.1f um2" "SRAMs"                           $macro_area]
lappend lines [format "#   %-34s %10.1f um2" [format "core (%.3f x %.3f um)" $width $height]      [expr {$width * $height}]]
lappend lines [format "#   %-34s %10.1f %%"  "planned utilization"             [expr {100 * $utilization}]]
lappend lines ""
lappend lines [format "export DIE_AREA           = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
lappend lines [format "export CORE_AREA          = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
lappend lines [format "export DMEM_CHANNEL_WIDTH = %.3f" $channel_width]
lappend lines [format "export DMEM_PLANNED_AREA  = %.1f" [expr {$placed + $taps * $tap_area + $macro_area}]]

set output [open $::env(DMEM_CORE_AREA_MK) w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
