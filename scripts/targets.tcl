# ==============================================================================
# targets.tcl                        SLVT share of the cells
# ==============================================================================

# Run as openroad -exit -no_init scripts/targets.tcl. DMEM_DATABASE names the
# database and DMEM_REPORT the report. DMEM_CHECK_CASE names a script that
# alters the database before counting, for the check's own bad inputs.

set database $::env(DMEM_DATABASE)
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]

if {[info exists ::env(DMEM_CHECK_CASE)] && $::env(DMEM_CHECK_CASE) ne ""} {
    puts "case $::env(DMEM_CHECK_CASE)"
    source $::env(DMEM_CHECK_CASE)
}

# ==============================================================================
# Count
# ==============================================================================

# Cells are the standard-cell instances with a signal pin, so taps, fillers,
# decaps and the SRAMs are left out. A cell is SLVT when its master ends in
# _SL.
set slvt_limit 0.35
set cells      0
set slvt       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

# ==============================================================================
# Report
# ==============================================================================

if {$cells == 0} {
    set line   [format "%-40s %10s %-3s %12s  FAIL no standard cells" "SLVT share" - "" ""]
    set failed 1
} else {
    set share  [expr {double($slvt) / $cells}]
    set failed [expr {$share > $slvt_limit}]
    set line   [format "%-40s %10.1f %-3s %12s  %s" "SLVT share, $slvt of $cells cells" \
        [expr {100 * $share}] % [format "<= %.0f" [expr {100 * $slvt_limit}]] [expr {$failed ? "FAIL" : "pass"}]]
}

set output [open $::env(DMEM_REPORT) w]
puts $output "SLVT share of $database"
puts $output "Cells are standard cells with a signal pin, so taps, fillers, decaps and SRAMs are left out.\n"
puts $output $line
close $output

if {$failed} {
    exit 1
}
