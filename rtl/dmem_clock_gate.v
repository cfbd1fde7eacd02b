// ============================================================================
// dmem_clock_gate.v                     Integrated clock gate
// ============================================================================
`default_nettype none

module dmem_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_L gate (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule

`default_nettype wire
