# ==============================================================================
# dmem.sdc                           Rothesay-DMEM timing constraints
# ==============================================================================

# Mode and period, in ps. The flow reads this file alone and leaves scan_en
# and scan_mode free, so shift paths are timed and repaired too. func.sdc and
# shift.sdc set ::dmem_mode before they source it.
if {![info exists ::dmem_mode]} {
    set ::dmem_mode flow
}

if {[info exists ::CORE_CLK_PERIOD_PS]} {
    set core_period $::CORE_CLK_PERIOD_PS
} elseif {[info exists ::env(CORE_CLK_PERIOD_PS)]} {
    set core_period $::env(CORE_CLK_PERIOD_PS)
} else {
    set core_period 1156
}

set csr_period   10000
set shift_period 10000

if {$::dmem_mode eq "shift"} {
    set core_period $shift_period
    set csr_period  $shift_period
}

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name csr_clk  -period $csr_period  [get_ports csr_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ==============================================================================
# Test mode
# ==============================================================================

# Functional mode holds scan shift and the reset bypass off.
if {$::dmem_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Shift mode holds every flop in shift and the synchronized resets on their ports.
if {$::dmem_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# ==============================================================================
# Port drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

# ==============================================================================
# Port delays
# ==============================================================================

source /opt/signoff/sdc.tcl

set core_reference [at_mean_arrival core_clk]
set csr_reference  [at_mean_arrival csr_clk]

set core_resets    [get_ports core_rst_n]
set csr_resets     [get_ports csr_rst_n]
set request_ports  [get_ports {req0_* req1_*}]
set stall_ports    [get_ports issue_stall]
set return_ports   [get_ports {ret0_* ret1_*}]
set dma_inputs     [get_ports -filter "direction == input" dma_*]
set dma_outputs    [get_ports -filter "direction == output" dma_*]
set csr_inputs     [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs    [get_ports {csr_ack csr_rdata*}]
set core_scan_in   [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set csr_scan_in    [get_ports {scan_in[7]}]
set csr_scan_out   [get_ports {scan_out[7]}]

if {$::dmem_mode ne "shift"} {

    # ----------------------------------------------------------------------
    # core_clk, north request and stall
    # ----------------------------------------------------------------------

    set_input_delay  {*}$core_reference -max [expr {0.50 * $core_period}] $request_ports
    set_input_delay  {*}$core_reference -min 0 $request_ports
    set_output_delay {*}$core_reference -max [expr {0.55 * $core_period}] $stall_ports
    set_output_delay {*}$core_reference -min 0 $stall_ports

    # ----------------------------------------------------------------------
    # core_clk, north load returns
    # ----------------------------------------------------------------------

    set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $return_ports
    set_output_delay {*}$core_reference -min 0 $return_ports

    # ----------------------------------------------------------------------
    # core_clk, south DMA port
    # ----------------------------------------------------------------------

    set_input_delay  {*}$core_reference -max [expr {0.40 * $core_period}] $dma_inputs
    set_input_delay  {*}$core_reference -min 0 $dma_inputs
    set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $dma_outputs
    set_output_delay {*}$core_reference -min 0 $dma_outputs

    # ----------------------------------------------------------------------
    # csr_clk, west register port
    # ----------------------------------------------------------------------

    set_input_delay  {*}$csr_reference  -max 4000 $csr_inputs
    set_input_delay  {*}$csr_reference  -min 0 $csr_inputs
    set_output_delay {*}$csr_reference  -max 4000 $csr_outputs
    set_output_delay {*}$csr_reference  -min 0 $csr_outputs

    # ----------------------------------------------------------------------
    # Scan ports, static outside shift
    # ----------------------------------------------------------------------

    set_input_delay  {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_in
    set_input_delay  {*}$core_reference -min 0 $core_scan_in
    set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_out
    set_output_delay {*}$core_reference -min 0 $core_scan_out
    set_input_delay  {*}$csr_reference  -max [expr {0.40 * $csr_period}] $csr_scan_in
    set_input_delay  {*}$csr_reference  -min 0 $csr_scan_in
    set_output_delay {*}$csr_reference  -max [expr {0.40 * $csr_period}] $csr_scan_out
    set_output_delay {*}$csr_reference  -min 0 $csr_scan_out

    # ----------------------------------------------------------------------
    # Asynchronous resets
    # ----------------------------------------------------------------------

    set_input_delay {*}$core_reference 0 $core_resets
    set_input_delay {*}$csr_reference  0 $csr_resets

} else {

    # ----------------------------------------------------------------------
    # Shift, every port at 40% of the shift period
    # ----------------------------------------------------------------------

    set shift_delay [expr {0.40 * $shift_period}]
    set core_side_inputs  [concat $request_ports $dma_inputs $core_scan_in $core_resets]
    set core_side_outputs [concat $stall_ports $return_ports $dma_outputs $core_scan_out]
    set csr_side_inputs   [concat $csr_inputs $csr_scan_in $csr_resets]
    set csr_side_outputs  [concat $csr_outputs $csr_scan_out]

    set_input_delay  {*}$core_reference -max $shift_delay $core_side_inputs
    set_input_delay  {*}$core_reference -min 0 $core_side_inputs
    set_output_delay {*}$core_reference -max $shift_delay $core_side_outputs
    set_output_delay {*}$core_reference -min 0 $core_side_outputs
    set_input_delay  {*}$csr_reference  -max $shift_delay $csr_side_inputs
    set_input_delay  {*}$csr_reference  -min 0 $csr_side_inputs
    set_output_delay {*}$csr_reference  -max $shift_delay $csr_side_outputs
    set_output_delay {*}$csr_reference  -min 0 $csr_side_outputs
}

# ==============================================================================
# Exceptions
# ==============================================================================

# The resets are asserted asynchronously and released through each domain's
# reset synchronizer. Their paths are bounded to one period of their clock
# instead of a recovery check against a clock they do not follow.
set_max_delay $core_period -ignore_clock_latency -from $core_resets
set_max_delay $csr_period  -ignore_clock_latency -from $csr_resets

# Hold does not apply to an asynchronous reset assertion.
set_false_path -hold -from [concat $core_resets $csr_resets]

# core_clk and csr_clk are asynchronous. Crossings go through two-flop
# synchronizers with the data held, so each path is bounded to one core_clk
# period, which keeps held data settled before its flag is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks core_clk]

# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks core_clk]

# scan_en and scan_mode change only in test, where shift runs at 10 ns. With
# both free in the flow, their paths are bounded by what shift mode leaves
# after its 40% port budget, not by one core_clk period.
if {$::dmem_mode eq "flow"} {
    set_max_delay [expr {0.60 * $shift_period}] -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
}
