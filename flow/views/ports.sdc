# ==============================================================================
# ports.sdc                          Port timing against the clock port edge
# ==============================================================================

# Every data port is timed from or to its clock's edge at the block's clock
# port, with no budget and no uncertainty, so that a slack reads directly as a
# port's setup or hold time or its clock-to-output delay. The same file
# serves the flat netlist and the timing model.
if {[info exists ::env(CORE_CLK_PERIOD_PS)]} {
    set core_period $::env(CORE_CLK_PERIOD_PS)
} else {
    set core_period 1156
}

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name csr_clk  -period 10000        [get_ports csr_clk]
set_clock_groups -asynchronous -group core_clk -group csr_clk

# ==============================================================================
# Derates
# ==============================================================================

# Sign-off's 5% OCV and the SRAM's 10%, in both views. The timing model is
# written without derates, so the model's arcs get the chip's OCV like those
# of any other cell.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ==============================================================================
# Functional mode
# ==============================================================================

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk csr_clk scan_en scan_mode}} {
        lappend data_inputs $port
    }
}

# The timing model is held to the flat netlist under three sets of port
# conditions, DMEM_VIEWS_PORTS: nominal, the windows' conditions of the
# integration notes (a BUFx2 on each input, 4 fF on each output); strong,
# fast input edges from a BUFx12f and 32 fF on each output; and weak, slow
# input edges from a BUFx2 with 20 fF of wire on each input and 1 fF on each
# output.
set conditions {
    nominal {BUFx2_ASAP7_75t_L   0.0  4.0}
    strong  {BUFx12f_ASAP7_75t_L 0.0 32.0}
    weak    {BUFx2_ASAP7_75t_L  20.0  1.0}
}
set condition [expr {[info exists ::env(DMEM_VIEWS_PORTS)] ? $::env(DMEM_VIEWS_PORTS) : "nominal"}]
if {![dict exists $conditions $condition]} {
    error "unknown port conditions $condition"
}
lassign [dict get $conditions $condition] driver input_wire output_load
set_driving_cell -lib_cell $driver -pin Y $data_inputs
if {$input_wire > 0} {
    set_load $input_wire $data_inputs
}
set_load $output_load [all_outputs]

# ==============================================================================
# Port delays
# ==============================================================================

# The register port, its reset and the last scan chain are on csr_clk.
foreach port [concat $data_inputs [all_outputs]] {
    set name [get_full_name $port]
    set clock core_clk
    if {[regexp {^csr_|^scan_(in|out)\[7\]$} $name]} {
        set clock csr_clk
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# ==============================================================================
# Resets
# ==============================================================================

# The same bounds as the mode constraints: each reset is bounded to one
# period of its clock, and hold does not apply to its assertion.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000        -ignore_clock_latency -from [get_ports csr_rst_n]
set_false_path -hold -from [get_ports {core_rst_n csr_rst_n}]
