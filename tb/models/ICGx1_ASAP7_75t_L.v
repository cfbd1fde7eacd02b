// ============================================================================
// ICGx1_ASAP7_75t_L.v                   Behavioural model of the kit ICG
// ============================================================================

// Latch open while CLK is low, as in the kit cell, for the project's own
// simulations where the kit's primitive-based model cannot be read.
module ICGx1_ASAP7_75t_L (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg    enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
