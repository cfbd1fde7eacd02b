# ==============================================================================
# place_report.tcl                   Timing and area of the placed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# CORE_CLK_PERIOD_PS in the environment sets the period, as for the SDC.
read_sdc $::env(DMEM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block  [ord::get_db_block]
set output [open $::env(DMEM_REPORT) w]

proc section {output title body} {
    sta::with_output_to_variable text {
        uplevel 1 $body
    }
    puts $output "# [string repeat - 76]"
    puts $output "# $title"
    puts $output "# [string repeat - 76]\n"
    puts $output $text
}

puts $output "Placed database [file join $::env(RESULTS_DIR) 3_place.odb]"
puts $output [format "core_clk period %s ps\n" [get_property [get_clocks core_clk] period]]

# ==============================================================================
# Slack
# ==============================================================================

section $output "Setup and hold, worst over both corners" {
    report_wns -max
    report_tns -max
    report_wns -min
    report_tns -min
}

section $output "Worst slack by group, slow corner" {
    report_checks -path_delay max -scenes slow -format slack_only
}

section $output "Worst slack by group, fast corner" {
    report_checks -path_delay min -scenes fast -format slack_only
}

section $output "Twenty worst setup endpoints, slow corner" {
    report_checks -path_delay max -scenes slow -group_path_count 20 -format end
}

section $output "Five worst setup paths, slow corner" {
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1
}

section $output "Worst setup path into each unit, slow corner" {
    foreach unit {intake store_buffer request_xbar bank return_xbar reorder dma csr} {
        set cells [get_cells -quiet "$unit*"]
        if {[llength $cells]} {
            puts "Unit $unit"
            report_checks -path_delay max -scenes slow -to $cells -fields {fanout} -digits 1
        }
    }
}

# ==============================================================================
# Area
# ==============================================================================

section $output "Area" {
    report_design_area
}

set counts [dict create cells 0 scan_flops 0 buffers 0 slvt 0 lvt 0 rvt 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    dict incr counts cells
    if {[string match SDFH* $master]} {
        dict incr counts scan_flops
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
        dict incr counts buffers
    }
    switch -glob $master {
        *_SL { dict incr counts slvt }
        *_L  { dict incr counts lvt }
        *_R  { dict incr counts rvt }
    }
}
puts $output "# [string repeat - 76]"
puts $output "# Cells, taps excluded"
puts $output "# [string repeat - 76]\n"
dict for {key value} $counts {
    puts $output [format "%-12s %8d" $key $value]
}
puts $output [format "%-12s %8.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $output

puts [exec cat $::env(DMEM_REPORT)]
