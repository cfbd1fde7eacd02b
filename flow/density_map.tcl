# ==============================================================================
# density_map.tcl                    Cell area and pin density by bin
# ==============================================================================

# Reads DMEM_DENSITY_DB and writes DMEM_DENSITY_CSV: for each bin of
# DMEM_DENSITY_BIN um (default 10.8, forty rows) inside the core, the share of
# the bin's free area (outside SRAMs) taken by standard cells, the number of
# standard-cell pins on signal nets, and the free area in um2. It serves to
# compare the router's violations with local density; it checks nothing.
read_db $::env(DMEM_DENSITY_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set bin   [expr {round([expr {[info exists ::env(DMEM_DENSITY_BIN)] ? $::env(DMEM_DENSITY_BIN) : 10.8}] * $dbu)}]
set core  [$block getCoreArea]
set x0 [$core xMin]; set y0 [$core yMin]
set nx [expr {([$core xMax] - $x0 + $bin - 1) / $bin}]
set ny [expr {([$core yMax] - $y0 + $bin - 1) / $bin}]

# Overlap of a box with each bin it touches, added to an array.
proc spread {name xl yl xh yh amount_per_area} {
    upvar 1 $name acc
    global x0 y0 bin nx ny
    set ixl [expr {max(0, ($xl - $x0) / $bin)}]
    set ixh [expr {min($nx - 1, ($xh - 1 - $x0) / $bin)}]
    set iyl [expr {max(0, ($yl - $y0) / $bin)}]
    set iyh [expr {min($ny - 1, ($yh - 1 - $y0) / $bin)}]
    for {set i $ixl} {$i <= $ixh} {incr i} {
        set bxl [expr {$x0 + $i * $bin}]
        set ox [expr {min($xh, $bxl + $bin) - max($xl, $bxl)}]
        if {$ox <= 0} continue
        for {set j $iyl} {$j <= $iyh} {incr j} {
            set byl [expr {$y0 + $j * $bin}]
            set oy [expr {min($yh, $byl + $bin) - max($yl, $byl)}]
            if {$oy <= 0} continue
            set key "$i,$j"
            if {![info exists acc($key)]} { set acc($key) 0.0 }
            set acc($key) [expr {$acc($key) + double($ox) * $oy * $amount_per_area}]
        }
    }
}

array set cell {}
array set macro {}
array set pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
    if {[$master isBlock]} {
        # SRAM with its halo counted as blocked
        spread macro $xl $yl $xh $yh 1.0
        continue
    }
    if {[string match "FILLER*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} {
        continue
    }
    spread cell $xl $yl $xh $yh 1.0
    set n 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { incr n }
    }
    set key "[expr {min($nx - 1, (($xl + $xh) / 2 - $x0) / $bin)}],[expr {min($ny - 1, (($yl + $yh) / 2 - $y0) / $bin)}]"
    if {![info exists pins($key)]} { set pins($key) 0 }
    incr pins($key) $n
}

set out [open $::env(DMEM_DENSITY_CSV) w]
puts $out "ix,iy,x_um,y_um,free_um2,cell_share,signal_pins"
set area [expr {double($bin) * $bin}]
for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
        set key "$i,$j"
        set blocked [expr {[info exists macro($key)] ? $macro($key) : 0.0}]
        set free [expr {max(0.0, $area - $blocked)}]
        set used [expr {[info exists cell($key)] ? $cell($key) : 0.0}]
        set share [expr {$free > 0 ? $used / $free : 0.0}]
        set npin [expr {[info exists pins($key)] ? $pins($key) : 0}]
        puts $out [format "%d,%d,%.3f,%.3f,%.2f,%.4f,%d" $i $j \
            [expr {double($x0 + $i * $bin) / $dbu}] [expr {double($y0 + $j * $bin) / $dbu}] \
            [expr {$free / $dbu / $dbu}] $share $npin]
    }
}
close $out
