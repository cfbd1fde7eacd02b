# ==============================================================================
# readback.tcl                       Procedures of the read-back scripts
# ==============================================================================

# Ports of module dmem in the written netlist, as {name direction msb lsb}
# with msb and lsb empty for a scalar.
proc netlist_ports {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel

    if {![regexp {module dmem\s*\(([^;]*)\);} $text -> names]} {
        error "$file: no header of module dmem"
    }

    # The netlist is flat, so every declaration belongs to dmem.
    set ports {}
    foreach {match direction range msb lsb name} [regexp -all -line -inline \
            {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
        lappend ports [list $name $direction $msb $lsb]
    }
    if {[llength $ports] != [llength [split [regsub -all {\s} $names ""] ,]]} {
        error "$file: [llength $ports] port declarations for the names of the header"
    }
    return $ports
}

# Every bit, as {name direction}
proc netlist_port_bits {file} {
    set bits {}
    foreach port [netlist_ports $file] {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            lappend bits [list $name $direction]
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set index $msb} {$index != $lsb + $step} {incr index $step} {
            lappend bits [list "$name\[$index\]" $direction]
        }
    }
    return $bits
}

# Interface group of a port bit, as the integration notes list them
proc port_group {name direction} {
    switch -regexp -- $name {
        {^(core_clk|csr_clk)$}     { return "clock" }
        {^core_rst_n$}             { return "core_rst_n" }
        {^csr_rst_n$}              { return "csr_rst_n" }
        {^req[01]_}                { return "req inputs" }
        {^issue_stall$}            { return "issue_stall" }
        {^ret[01]_}                { return "ret outputs" }
        {^dma_}                    { return "dma [expr {$direction eq "input" ? "inputs" : "outputs"}]" }
        {^csr_}                    { return "csr [expr {$direction eq "input" ? "inputs" : "outputs"}]" }
        {^scan_(en|mode)$}         { return "scan enables" }
        {^scan_in\[7\]$}           { return "scan_in[7]" }
        {^scan_out\[7\]$}          { return "scan_out[7]" }
        {^scan_in}                 { return "scan_in" }
        {^scan_out}                { return "scan_out" }
    }
    return "other"
}

# A checked item, written to the report and the log
proc check {passed item text} {
    global report failures
    set line "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
    puts $report $line
    puts $line
    if {!$passed} {
        incr failures
    }
}

proc open_report {file} {
    global report failures
    set report [open $file w]
    set failures 0
}

# Any failed item fails the tool run, and so the make target.
proc close_report {} {
    global report failures
    close $report
    if {$failures} {
        puts "$failures items failed"
        exit 1
    }
}

# A time property of the session's user unit in ps, or "" when untimed
proc picoseconds {value} {
    if {$value eq "" || ![string is double $value]} {
        return ""
    }
    set seconds [sta::time_ui_sta $value]
    if {abs($seconds) > 1e-6} {
        return ""
    }
    return [format %.2f [expr {$seconds * 1e12}]]
}
