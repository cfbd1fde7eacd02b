# ==============================================================================
# reset_cone.tcl                     Asynchronous reset fanout check
# ==============================================================================

# Design under check, or a bad case from tests/cases
set top     dmem
set sources [lsort [glob rtl/*.v]]
if {[info exists ::env(RESET_CONE_TOP)]} {
    set top $::env(RESET_CONE_TOP)
}
if {[info exists ::env(RESET_CONE_SOURCES)]} {
    set sources $::env(RESET_CONE_SOURCES)
}

# ==============================================================================
# Gate-level netlist in functional mode
# ==============================================================================

yosys read_verilog -lib tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v
foreach file $sources {
    yosys read_verilog -sv $file
}
yosys hierarchy -check -top $top
yosys proc
yosys flatten

# scan_mode is held low outside test, which removes the reset bypass
yosys delete -port $top/scan_mode
yosys cd $top
yosys connect -nounset -set scan_mode 1'b0
yosys cd ..
yosys opt_expr
yosys opt_clean

# Single-bit gates and nets, so the cone holds only the bits a reset reaches
yosys techmap
yosys opt_expr
yosys opt_clean
yosys splitnets

# ==============================================================================
# Fanout of the asynchronous signals
# ==============================================================================

# The sources are the flops with an asynchronous reset and the ports that
# drive their reset pins.
yosys select -set async {t:$_DFF_???_}
yosys select -set reset_ports {*}{@async %x:+[R] w:* %i %ci*:-$_DFF_P_,$_DFF_N_,$_DFF_PN0_,$_DFF_PN1_,$_DFF_NN0_,$_DFF_NN1_[D,C] i:* %i}

# The cone stops at every flop and macro. Only the Q of an asynchronous
# flop leads on, since it is a source itself.
yosys select -set cone {*}{@async @reset_ports %u %co*:-$_DFF_P_,$_DFF_N_[Q]:-fakeram_256x64[rd_out]:-ICGx1_ASAP7_75t_L[GCLK]}

# A plain flop whose D is the Q of an asynchronous flop, with nothing in
# between, is the stage that samples the reset assertion.
yosys select -set assertion_stages {*}{@async %x:+[Q] w:* %i %x:+$_DFF_P_,$_DFF_N_[D] t:$_DFF_P_ t:$_DFF_N_ %u %i}

# ==============================================================================
# Results
# ==============================================================================

# Every flop, latch or macro that the cone reaches fails the check, other
# than the sources and the assertion stages
set sequential {t:$_DFF_* t:$_DFFE_* t:$_SDFF* t:$_DLATCH* t:$_SR_* t:$_ALDFF* t:fakeram_256x64 t:ICGx1_ASAP7_75t_L}

proc listed {selection} {
    return [split [string trim [yosys tee -q -s result.string select -list {*}$selection]] "\n"]
}

# Cells are listed by the nets they drive, which keep the RTL names
proc driven {selection} {
    return [listed [concat $selection {%x:+[Q,GCLK,rd_out] w:* %i}]]
}

set reached_cells [concat @cone $sequential [lrepeat [expr {[llength $sequential] - 1}] %u] %i @async %d @assertion_stages %d]

set ports   [listed {@reset_ports}]
set async   [driven {@async}]
set stages  [driven {@assertion_stages}]
set reached [listed $reached_cells]
set outputs [listed {@cone o:* %i}]

puts "reset-cone: top $top, reset ports: [join $ports { }]"
puts "reset-cone: [llength $async] flops with an asynchronous reset: [join $async { }]"
puts "reset-cone: [llength $stages] assertion stages: [join $stages { }]"

set failed 0
foreach {item what list} [list flops "flops or macros reached past the assertion stages, driving" [driven $reached_cells] \
                               outputs "output ports reached" $outputs] {
    if {[llength $list] == 0} {
        continue
    }
    set failed 1
    puts "FAIL $item: [llength $list] $what"
    foreach name [lrange $list 0 19] {
        puts "  $name"
    }
    if {[llength $list] > 20} {
        puts "  ..."
    }
}

if {[llength $ports] == 0 || [llength $async] == 0 || [llength $stages] == 0} {
    puts "FAIL sources: no reset ports, asynchronous flops or assertion stages found"
    set failed 1
}

if {$failed} {
    exit 1
}
puts "PASS: the asynchronous resets reach no logic past their assertion stages"
